// ----------------------------------------------------------------------------
// reset_tb.sv : four-state reset check of the netlist outputs
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_tb;

  localparam real CLK_NS       = 9.708;
  localparam real BUS_NS       = 12.860;
  localparam real BUS_PHASE_NS = 3.1;
  localparam real RESET_NS     = 52.0;
  localparam int  BEFORE_RESET = 5;
  localparam int  CHECK_CYCLES = 1000;

  // ==========================================================================
  // Netlist with idle inputs
  // ==========================================================================
  logic clk       = 1'b0;
  logic clk_bus   = 1'b0;
  logic rst_n     = 1'b1;
  logic rst_bus_n = 1'b1;

  wire [63:0] out_data;
  wire [2:0]  out_group;
  wire        out_valid;
  wire        ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire        ahb_hresp;
  wire        irq;
  wire [71:0] lcas_mst;
  wire [5:0]  lcas_rs_ack;
  wire        mbist_done;
  wire        mbist_fail;
  wire [7:0]  scan_out;

  vcat_ddc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .clk_bus       (clk_bus),
    .rst_bus_n     (rst_bus_n),
    .bus_data      (8'h00),
    .bus_spe       (1'b0),
    .bus_j1        (1'b0),
    .bus_c1        (1'b0),
    .out_data      (out_data),
    .out_group     (out_group),
    .out_valid     (out_valid),
    .out_ready     (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h000),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .lcas_mst      (lcas_mst),
    .lcas_rs_ack   (lcas_rs_ack),
    .mbist_start   (1'b0),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Output classes
  // ==========================================================================

  // Control outputs are read by the neighbours in every cycle. out_data and
  // out_group count only with out_valid, ahb_hrdata only in the last cycle
  // of a read, and scan_out only in the shift mode.
  localparam int CONTROLS = 8;

  function automatic string control_name(int index);
    case (index)
      0:       return "out_valid";
      1:       return "ahb_hreadyout";
      2:       return "ahb_hresp";
      3:       return "irq";
      4:       return "lcas_mst";
      5:       return "lcas_rs_ack";
      6:       return "mbist_done";
      7:       return "mbist_fail";
      default: return "none";
    endcase
  endfunction

  function automatic int control_unknown(int index);
    case (index)
      0:       return unknown_bits(out_valid);
      1:       return unknown_bits(ahb_hreadyout);
      2:       return unknown_bits(ahb_hresp);
      3:       return unknown_bits(irq);
      4:       return unknown_bits(lcas_mst);
      5:       return unknown_bits(lcas_rs_ack);
      6:       return unknown_bits(mbist_done);
      7:       return unknown_bits(mbist_fail);
      default: return 0;
    endcase
  endfunction

  function automatic int unknown_bits(logic [71:0] value);
    int count = 0;
    for (int i = 0; i < 72; i++)
      if (value[i] !== 1'b0 && value[i] !== 1'b1)
        count++;
    return count;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial forever #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #(BUS_PHASE_NS);
    forever #(BUS_NS / 2.0) clk_bus = ~clk_bus;
  end

  // ==========================================================================
  // Reset and check
  // ==========================================================================

  // Both resets are asserted together for exactly the minimum length. rst_n
  // is released 1 ns after a rising edge of clk, as the fabric releases
  // HRESETn, and rst_bus_n with it, out of step with clk_bus.
  int first_unknown [CONTROLS];
  int worst_bits [CONTROLS];

  initial begin
    real release_ns;
    int  failed;
    int  control_bits;

    repeat (BEFORE_RESET) @(posedge clk);
    release_ns = $realtime + 1.0 + CLK_NS * $ceil(RESET_NS / CLK_NS);
    #(release_ns - RESET_NS - $realtime);
    rst_n     = 1'b0;
    rst_bus_n = 1'b0;
    #(RESET_NS);
    rst_n     = 1'b1;
    rst_bus_n = 1'b1;
    $display("Reset: both asserted at %.3f ns for %.3f ns, all flops starting unknown", $realtime - RESET_NS, RESET_NS);

    for (int i = 0; i < CONTROLS; i++) begin
      first_unknown[i] = -1;
      worst_bits[i]    = 0;
    end

    // Sampled in the middle of each clk cycle
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < CONTROLS; i++) begin
        int bits;
        bits = control_unknown(i);
        if (bits > 0 && first_unknown[i] < 0)
          first_unknown[i] = cycle;
        if (bits > worst_bits[i])
          worst_bits[i] = bits;
      end
    end

    // ========================================================================
    // Results
    // ========================================================================
    failed = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (first_unknown[i] < 0)
        $display("Control %-14s known in all %0d cycles", control_name(i), CHECK_CYCLES);
      else begin
        $display("Control %-14s unknown from cycle %0d after release, up to %0d bits, FAIL",
                 control_name(i), first_unknown[i], worst_bits[i]);
        failed++;
      end
    end
    control_bits = $bits(out_valid) + $bits(ahb_hreadyout) + $bits(ahb_hresp) + $bits(irq) +
                   $bits(lcas_mst) + $bits(lcas_rs_ack) + $bits(mbist_done) + $bits(mbist_fail);
    $display("Data    out_data %0d, out_group %0d, ahb_hrdata %0d, scan_out %0d bits unknown at the end (not judged)",
             unknown_bits(out_data), unknown_bits(out_group), unknown_bits(ahb_hrdata), unknown_bits(scan_out));
    $display("RESET FOUR-STATE %s: %0d of %0d control outputs (%0d bits) known in every cycle of %0d after a %.0f ns reset",
             failed ? "FAIL" : "PASS", CONTROLS - failed, CONTROLS, control_bits, CHECK_CYCLES, RESET_NS);
    if (failed)
      $fatal(1, "%0d control outputs unknown after reset", failed);
    $finish;
  end

endmodule
