// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shift test of every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS       = 8;
  localparam real PERIOD_NS    = 40.0;
  localparam int  PATTERN_BITS = 160;

  // ==========================================================================
  // Netlist in shift mode
  // ==========================================================================
  logic              shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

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

  // Both clock ports carry the shift clock, and the resets stay released
  vcat_ddc dut (
    .clk           (shift_clk),
    .rst_n         (1'b1),
    .clk_bus       (shift_clk),
    .rst_bus_n     (1'b1),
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
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Chain lengths from the trace of the netlist
  // ==========================================================================
  int length [CHAINS];

  task automatic read_lengths();
    string  path;
    string  line;
    int     file;
    int     chain;
    int     flops;
    int     found;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no chain report given (+chains=FILE)");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open chain report %s", path);
    for (int c = 0; c < CHAINS; c++)
      length[c] = 0;
    found = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%d %d", chain, flops) != 2 || chain < 0 || chain >= CHAINS || flops <= 0)
        $fatal(1, "unreadable line in %s: %s", path, line);
      length[chain] = flops;
      found++;
    end
    $fclose(file);
    if (found != CHAINS)
      $fatal(1, "%s lists %0d chains, %0d expected", path, found, CHAINS);
  endtask

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Bits 0 to 31 alternate, 32 to 63 walk a one through zeros, 64 to 95 a
  // zero through ones, and the rest come from an LFSR seeded by the chain
  // number, so that two crossed chains differ.
  logic [PATTERN_BITS-1:0] pattern [CHAINS];

  task automatic make_patterns();
    logic [15:0] lfsr;
    for (int c = 0; c < CHAINS; c++) begin
      lfsr = 16'hACE1 ^ 16'(c * 16'h1357);
      for (int k = 0; k < PATTERN_BITS; k++) begin
        if (k < 32)
          pattern[c][k] = k[0];
        else if (k < 64)
          pattern[c][k] = (k == 32);
        else if (k < 96)
          pattern[c][k] = (k != 64);
        else begin
          pattern[c][k] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  // A bit applied before rising edge j reaches scan_out after edge
  // j + length - 1, so it is sampled before edge j + length.
  int mismatches [CHAINS];
  int first_miss [CHAINS];

  initial begin
    int longest;
    int shortest;
    int total;
    int cycles;
    int failed;
    read_lengths();
    make_patterns();

    longest  = 0;
    shortest = length[0];
    total    = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest  = (length[c] > longest) ? length[c] : longest;
      shortest = (length[c] < shortest) ? length[c] : shortest;
      total   += length[c];
      mismatches[c] = 0;
      first_miss[c] = -1;
    end
    cycles = longest + PATTERN_BITS;

    for (int j = 0; j < cycles; j++) begin
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = (j < PATTERN_BITS) ? pattern[c][j] : 1'b0;
      #(PERIOD_NS / 4.0);
      for (int c = 0; c < CHAINS; c++)
        if (j >= length[c] && j < length[c] + PATTERN_BITS)
          if (scan_out[c] !== pattern[c][j - length[c]]) begin
            mismatches[c]++;
            if (first_miss[c] < 0)
              first_miss[c] = j - length[c];
          end
      #(PERIOD_NS / 4.0);
      shift_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      shift_clk = 1'b0;
    end

    // ========================================================================
    // Results
    // ========================================================================
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] == 0)
        $display("Chain %0d: %0d flops, %0d bits out after %0d cycles, PASS", c, length[c], PATTERN_BITS, length[c]);
      else begin
        $display("Chain %0d: %0d flops, %0d of %0d bits wrong, first at pattern bit %0d, FAIL",
                 c, length[c], mismatches[c], PATTERN_BITS, first_miss[c]);
        failed++;
      end
    end
    $display("SCAN SHIFT %s: %0d of %0d chains, %0d flops, lengths %0d to %0d, %0d shift cycles at %.0f MHz",
             failed ? "FAIL" : "PASS", CHAINS - failed, CHAINS, total, shortest, longest, cycles, 1000.0 / PERIOD_NS);
    if (failed)
      $fatal(1, "%0d chains failed", failed);
    $finish;
  end

endmodule
