// ----------------------------------------------------------------------------
// clock_gate_cell.sv : sg13g2_slgcp_1 model for netlist simulation
// ----------------------------------------------------------------------------

// Yosys read_liberty leaves out cells described by a statetable, so this
// model follows the Liberty statetable: the latch is open while CLK is low.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);

  logic enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
