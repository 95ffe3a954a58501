// ----------------------------------------------------------------------------
// bist_tb.sv : memory BIST of all banks on the netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module bist_tb;

  localparam real CLK_NS       = 9.708;
  localparam real BUS_NS       = 12.860;
  localparam real BUS_PHASE_NS = 3.1;
  localparam real RESET_NS     = 52.0;
  localparam int  BANKS        = 12;
  localparam int  WORDS        = 1024;
  localparam int  CYCLE_LIMIT  = 40000;

  localparam logic [11:0] BIST_STATUS    = 12'h008;
  localparam logic [11:0] BIST_FAIL_BANK = 12'h00C;

  // ==========================================================================
  // Netlist
  // ==========================================================================
  logic        clk         = 1'b0;
  logic        clk_bus     = 1'b0;
  logic        rst_n       = 1'b1;
  logic        rst_bus_n   = 1'b1;
  logic        mbist_start = 1'b0;
  logic        ahb_hsel    = 1'b0;
  logic [11:0] ahb_haddr   = 12'h000;
  logic [1:0]  ahb_htrans  = 2'b00;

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

  // Single slave on the fabric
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
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .lcas_mst      (lcas_mst),
    .lcas_rs_ack   (lcas_rs_ack),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial forever #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #(BUS_PHASE_NS);
    forever #(BUS_NS / 2.0) clk_bus = ~clk_bus;
  end

  longint core_cycle = 0;

  always @(posedge clk)
    core_cycle <= core_cycle + 1;

  // ==========================================================================
  // AHB read
  // ==========================================================================
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge clk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    @(negedge clk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    for (int wait_cycle = 0; ahb_hreadyout !== 1'b1; wait_cycle++) begin
      if (wait_cycle == 8)
        $fatal(1, "no AHB response at 0x%03h", address);
      @(negedge clk);
    end
    if (ahb_hresp !== 1'b0)
      $fatal(1, "AHB error response at 0x%03h", address);
    data = ahb_hrdata;
  endtask

  // ==========================================================================
  // Bank contents
  // ==========================================================================

  // The macro instances keep the names of the RTL hierarchy
  function automatic logic [63:0] bank_word(int bank, int address);
    case (bank)
      0:  return dut.\g_bank[0].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
      1:  return dut.\g_bank[1].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
      2:  return dut.\g_bank[2].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
      3:  return dut.\g_bank[3].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
      4:  return dut.\g_bank[4].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
      5:  return dut.\g_bank[5].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
      6:  return dut.\g_bank[6].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
      7:  return dut.\g_bank[7].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
      8:  return dut.\g_bank[8].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
      9:  return dut.\g_bank[9].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
      10: return dut.\g_bank[10].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
      11: return dut.\g_bank[11].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
      default: return 'x;
    endcase
  endfunction

  // The model's words start unknown, so a bank that the run left out keeps
  // unknown words. After the last element every word holds the last
  // background: solid or checkerboard, repeating every two addresses.
  function automatic int background_words(int bank);
    logic [63:0] even;
    logic [63:0] odd;
    logic [63:0] word;
    int          count;
    even  = bank_word(bank, 0);
    odd   = bank_word(bank, 1);
    count = 0;
    if (!(even === '0 || even === '1 || even === {32{2'b01}} || even === {32{2'b10}}))
      return 0;
    if (!(odd === even || odd === ~even))
      return 0;
    for (int address = 0; address < WORDS; address++) begin
      word = bank_word(bank, address);
      if (word === (address[0] ? odd : even))
        count++;
    end
    return count;
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================
  int fault_bank;
  int fault_bit;

  initial begin
    real         release_ns;
    longint      start_cycle;
    longint      cycles;
    logic [31:0] status;
    logic [31:0] fail_bank;
    logic [11:0] expect_fail;
    int          errors;
    int          full_banks;

    fault_bank = -1;
    fault_bit  = -1;
    void'($value$plusargs("fault_bank=%d", fault_bank));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    expect_fail = (fault_bank >= 0) ? 12'(1 << fault_bank) : 12'h000;
    errors      = 0;

    // Both resets for the minimum length, nothing provisioned
    repeat (5) @(posedge clk);
    release_ns = $realtime + 1.0 + CLK_NS * $ceil(RESET_NS / CLK_NS);
    #(release_ns - RESET_NS - $realtime);
    rst_n     = 1'b0;
    rst_bus_n = 1'b0;
    #(RESET_NS);
    rst_n     = 1'b1;
    rst_bus_n = 1'b1;
    repeat (20) @(negedge clk);

    // Start from the pin, and confirm that the run is active
    mbist_start = 1'b1;
    @(posedge clk);
    start_cycle = core_cycle;
    repeat (4) @(negedge clk);
    mbist_start = 1'b0;
    ahb_read(BIST_STATUS, status);
    if (status[3:0] !== 4'h1) begin
      $display("Error: BIST_STATUS 0x%08h after the start, 0x00000001 expected", status);
      errors++;
    end

    while (mbist_done !== 1'b1 && core_cycle - start_cycle < CYCLE_LIMIT)
      @(negedge clk);
    if (mbist_done !== 1'b1)
      $fatal(1, "mbist_done not high %0d cycles after the start", CYCLE_LIMIT);
    cycles = core_cycle - start_cycle;

    // ========================================================================
    // Result pins and registers
    // ========================================================================
    ahb_read(BIST_STATUS, status);
    ahb_read(BIST_FAIL_BANK, fail_bank);
    $display("BIST: %0d cycles from the start edge to mbist_done, mbist_fail %b, BIST_STATUS 0x%08h, BIST_FAIL_BANK 0x%03h",
             cycles, mbist_fail, status, fail_bank[11:0]);
    if (mbist_fail !== (fault_bank >= 0)) begin
      $display("Error: mbist_fail %b, %b expected", mbist_fail, fault_bank >= 0);
      errors++;
    end
    if (status !== {28'h0, 1'b0, fault_bank >= 0, 2'b10}) begin
      $display("Error: BIST_STATUS 0x%08h, 0x%08h expected", status, {28'h0, 1'b0, fault_bank >= 0, 2'b10});
      errors++;
    end
    if (fail_bank !== {20'h0, expect_fail}) begin
      $display("Error: BIST_FAIL_BANK 0x%08h, 0x%08h expected", fail_bank, {20'h0, expect_fail});
      errors++;
    end

    // ========================================================================
    // Every bank written in full
    // ========================================================================
    full_banks = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      int words;
      if (bank == fault_bank)
        continue;
      words = background_words(bank);
      if (words == WORDS)
        full_banks++;
      else begin
        $display("Error: bank %0d holds the last background in %0d of %0d words", bank, words, WORDS);
        errors++;
      end
    end
    $display("Banks: %0d of %0d fault-free banks hold the last background in all %0d words",
             full_banks, BANKS - (fault_bank >= 0), WORDS);

    if (fault_bank < 0)
      $display("NETLIST BIST %s: %0d banks at once, March C- in %0d cycles, mbist_fail %b, BIST_FAIL_BANK 0x%03h",
               errors ? "FAIL" : "PASS", BANKS, cycles, mbist_fail, fail_bank[11:0]);
    else
      $display("NETLIST BIST FAULT %s: bit %0d of bank %0d stuck at 0 %s, mbist_fail %b, BIST_FAIL_BANK 0x%03h after %0d cycles",
               errors ? "FAIL" : "PASS", fault_bit, fault_bank, errors ? "missed" : "caught", mbist_fail,
               fail_bank[11:0], cycles);
    if (errors)
      $fatal(1, "%0d errors", errors);
    $finish;
  end

endmodule
