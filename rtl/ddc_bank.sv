// ----------------------------------------------------------------------------
// ddc_bank.sv : SRAM bank packer, writer, staging and lane select
// ----------------------------------------------------------------------------

module ddc_bank #(
  parameter int         STAGE_DEPTH = 2,
  parameter logic [3:0] TIMESLOT    = 4'd0
) (
  input  logic        clk,
  input  logic        macro_clk,
  input  logic        rst_n,

  // byte bus from the H4 extractor
  input  logic        write_valid,
  input  logic [3:0]  write_timeslot,
  input  logic        write_first,
  input  logic [7:0]  write_data,
  input  logic [9:0]  write_address,
  input  logic [2:0]  write_lane,

  // read issue from the scheduler
  input  logic        read_valid,
  input  logic        read_member,
  input  logic [9:0]  read_address,
  input  logic [3:0]  read_rank,

  // crossbar sequencer
  input  logic        advance,
  input  logic        round_valid,
  input  logic        round_member,
  input  logic        round_claim,
  input  logic        round_last,
  input  logic [31:0] round_rank,
  input  logic [23:0] round_lane,
  output logic        stage_ready,
  output logic [63:0] lane_data,
  output logic        busy,

  // memory BIST
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  input  logic        bist_cmp_valid,
  input  logic [63:0] bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  localparam int POINTER_WIDTH = (STAGE_DEPTH > 1) ? $clog2(STAGE_DEPTH) : 1;

  typedef enum logic [1:0] {
    ENTRY_FREE,
    ENTRY_RESERVED,
    ENTRY_FILLED,
    ENTRY_CLAIMED
  } entry_state_t;

  function automatic logic [POINTER_WIDTH-1:0] next_pointer(input logic [POINTER_WIDTH-1:0] pointer);
    if (pointer == POINTER_WIDTH'(STAGE_DEPTH - 1))
      return '0;
    return pointer + 1'b1;
  endfunction

  // ==========================================================================
  // Packer
  // ==========================================================================

  // The byte bus is registered in every bank, so that the broadcast from
  // the H4 extractor has a whole cycle to reach the far columns
  logic        write_hit;
  logic        byte_first;
  logic [7:0]  byte_data;
  logic [9:0]  byte_address;
  logic [2:0]  byte_lane;
  logic        write_word;
  logic [7:0]  lane_bit;
  logic [7:0]  lanes_held;
  logic [7:0]  lanes_received;
  logic [63:0] assembly;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_hit    <= 1'b0;
      byte_first   <= 1'b0;
      byte_data    <= '0;
      byte_address <= '0;
      byte_lane    <= '0;
    end else begin
      write_hit <= write_valid & (write_timeslot == TIMESLOT);
      if (write_valid && write_timeslot == TIMESLOT) begin
        byte_first   <= write_first;
        byte_data    <= write_data;
        byte_address <= write_address;
        byte_lane    <= write_lane;
      end
    end
  end

  assign write_word = write_hit & (byte_lane == 3'd7);
  assign lane_bit   = 8'd1 << byte_lane;
  assign lanes_held = byte_first ? 8'd0 : lanes_received;

  // The assembly register drives A_DIN directly: the next byte of this
  // timeslot comes at least 15 cycles after the write, so it is stable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly       <= '0;
      lanes_received <= '0;
    end else if (write_hit) begin
      // Constant lane indices, because a variable part-select on the left
      // becomes a negative-offset shift in netlists that Verilator misreads
      for (int lane = 0; lane < 8; lane++)
        if (byte_lane == 3'(lane))
          assembly[8*lane +: 8] <= byte_data;
      lanes_received <= write_word ? 8'd0 : (lanes_held | lane_bit);
    end
  end

  // ==========================================================================
  // Staging entries
  // ==========================================================================

  entry_state_t             entry_state   [STAGE_DEPTH];
  logic                     entry_issued  [STAGE_DEPTH];
  logic [9:0]               entry_address [STAGE_DEPTH];
  logic [3:0]               entry_rank    [STAGE_DEPTH];
  logic [63:0]              entry_data    [STAGE_DEPTH];

  logic [POINTER_WIDTH-1:0] head_pointer;
  logic [POINTER_WIDTH-1:0] tail_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] claim_pointer;

  logic                     reserve;
  logic                     read_waiting;
  logic                     read_direct;
  logic                     read_request;
  logic                     read_go;
  logic                     write_pending;
  logic                     write_go;
  logic                     claim;
  logic                     pop;
  logic                     pop_pending;
  logic [3:0]               round_rank_held;
  logic [3:0]               round_rank_now;

  logic                     fill_stage1;
  logic                     fill_stage2;
  logic [POINTER_WIDTH-1:0] fill_slot1;
  logic [POINTER_WIDTH-1:0] fill_slot2;
  logic [63:0]              mem_dout;

  assign reserve = read_valid & read_member;
  // A reservation that finds no read waiting goes to the macro at once
  assign read_waiting = (entry_state[read_pointer] == ENTRY_RESERVED) & ~entry_issued[read_pointer];
  assign read_direct  = reserve & ~read_waiting;
  assign read_request = read_waiting | read_direct;

  // A read goes ahead of the write of a word completed in its cycle, and the
  // pending write wins the next cycle. The write therefore reaches the macro
  // one edge late, long before the next byte of the timeslot, at least 15
  // cycles on, can change A_DIN, byte_address or the mask. The read that
  // passes it is never of that word, because the H4 extractor stores the
  // written position two edges before the byte reaches write_word, and the
  // read limit takes five more edges to issue a read (alignment visit, sums,
  // results, the scheduler's compare and read issue).
  assign read_go      = read_request & ~write_pending;
  assign write_go     = write_pending | (write_word & ~read_request);

  assign claim   = round_claim & round_member;
  assign pop     = advance & pop_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_pointer  <= '0;
      tail_pointer  <= '0;
      read_pointer  <= '0;
      claim_pointer <= '0;
      for (int i = 0; i < STAGE_DEPTH; i++) begin
        entry_state[i]   <= ENTRY_FREE;
        entry_issued[i]  <= 1'b0;
        entry_address[i] <= '0;
        entry_rank[i]    <= '0;
      end
    end else begin
      for (int i = 0; i < STAGE_DEPTH; i++) begin
        if (reserve && tail_pointer == POINTER_WIDTH'(i)) begin
          entry_state[i]   <= ENTRY_RESERVED;
          entry_issued[i]  <= read_direct & ~write_pending;
          entry_address[i] <= read_address;
          entry_rank[i]    <= read_rank;
        end else if (pop && head_pointer == POINTER_WIDTH'(i)) begin
          entry_state[i] <= ENTRY_FREE;
        end else if (fill_stage2 && fill_slot2 == POINTER_WIDTH'(i)) begin
          entry_state[i] <= ENTRY_FILLED;
        end else if (claim && claim_pointer == POINTER_WIDTH'(i)) begin
          entry_state[i] <= ENTRY_CLAIMED;
        end
        if (read_go && read_waiting && read_pointer == POINTER_WIDTH'(i))
          entry_issued[i] <= 1'b1;
      end
      if (reserve)
        tail_pointer <= next_pointer(tail_pointer);
      if (read_go)
        read_pointer <= next_pointer(read_pointer);
      if (claim)
        claim_pointer <= next_pointer(claim_pointer);
      if (pop)
        head_pointer <= next_pointer(head_pointer);
    end
  end

  // Staged words, and the BIST compare, which reuses entry 0 to register
  // the difference between A_DOUT and the expected word. The bank's own
  // copy of BIST_EN selects the compare, so that no strobe from the
  // controller fans out to the 64 data flops of every bank.
  logic bist_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bist_mode <= 1'b0;
    else
      bist_mode <= bist_en;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < STAGE_DEPTH; i++)
        entry_data[i] <= '0;
    end else begin
      for (int i = 0; i < STAGE_DEPTH; i++) begin
        if (i == 0 && bist_mode)
          entry_data[i] <= mem_dout ^ bist_expect;
        else if (fill_stage2 && fill_slot2 == POINTER_WIDTH'(i))
          entry_data[i] <= mem_dout;
      end
    end
  end

  // ==========================================================================
  // Macro interface
  // ==========================================================================

  logic       mem_men;
  logic       mem_wen;
  logic       mem_ren;
  logic [9:0] mem_addr;
  logic [7:0] mem_mask;
  logic [63:0] mem_bm;

  // The mask is taken when the word completes, also for a pending write,
  // since a read ignores A_BM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      mem_men       <= 1'b0;
      mem_wen       <= 1'b0;
      mem_ren       <= 1'b0;
      mem_addr      <= '0;
      mem_mask      <= '0;
    end else begin
      write_pending <= write_word & read_request;
      mem_men       <= write_go | read_go;
      mem_wen       <= write_go;
      mem_ren       <= read_go;
      if (write_pending)
        mem_addr <= byte_address;
      else if (read_waiting)
        mem_addr <= entry_address[read_pointer];
      else if (read_direct)
        mem_addr <= read_address;
      else if (write_word)
        mem_addr <= byte_address;
      if (write_word)
        mem_mask <= lanes_held | lane_bit;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++)
      mem_bm[8*lane +: 8] = {8{mem_mask[lane]}};
  end

  ddc_sram u_sram (
    .clk       (macro_clk),
    .men       (mem_men),
    .wen       (mem_wen),
    .ren       (mem_ren),
    .addr      (mem_addr),
    .din       (assembly),
    .bm        (mem_bm),
    .dout      (mem_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  // Read data is on A_DOUT in the second cycle after the read is registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_stage1 <= 1'b0;
      fill_stage2 <= 1'b0;
      fill_slot1  <= '0;
      fill_slot2  <= '0;
    end else begin
      fill_stage1 <= read_go;
      fill_stage2 <= fill_stage1;
      fill_slot1  <= read_pointer;
      fill_slot2  <= fill_slot1;
    end
  end

  // ==========================================================================
  // Round claim and lane selects
  // ==========================================================================

  // With a claim in this cycle the next round's word is one entry further on
  always_comb begin
    if (claim)
      stage_ready = (STAGE_DEPTH > 1) && (entry_state[next_pointer(claim_pointer)] == ENTRY_FILLED);
    else
      stage_ready = entry_state[claim_pointer] == ENTRY_FILLED;
  end

  assign round_rank_now = claim ? entry_rank[claim_pointer] : round_rank_held;

  logic [7:0] select_enable;
  logic [2:0] select_lane [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_rank_held <= '0;
      pop_pending     <= 1'b0;
      select_enable   <= '0;
      for (int j = 0; j < 8; j++)
        select_lane[j] <= '0;
    end else begin
      if (claim)
        round_rank_held <= entry_rank[claim_pointer];
      if (advance) begin
        pop_pending <= round_valid & round_member & round_last;
        for (int j = 0; j < 8; j++) begin
          select_enable[j] <= round_valid & round_member & (round_rank[4*j +: 4] == round_rank_now);
          select_lane[j]   <= round_lane[3*j +: 3];
        end
      end
    end
  end

  // ==========================================================================
  // Lane outputs to the OR chain
  // ==========================================================================

  logic [63:0] head_data;

  assign head_data = entry_data[head_pointer];

  always_comb begin
    for (int j = 0; j < 8; j++)
      lane_data[8*j +: 8] = select_enable[j] ? head_data[8*select_lane[j] +: 8] : 8'd0;
  end

  // ==========================================================================
  // Gate request and BIST result
  // ==========================================================================

  logic entries_busy;

  always_comb begin
    entries_busy = 1'b0;
    for (int i = 0; i < STAGE_DEPTH; i++)
      entries_busy = entries_busy | (entry_state[i] != ENTRY_FREE);
  end

  // A pending write follows the read that passed it, so mem_men holds the
  // request while it waits
  assign busy = entries_busy | (|select_enable) | pop_pending | mem_men | fill_stage1 | fill_stage2;

  logic bist_check;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_check <= 1'b0;
      bist_fail  <= 1'b0;
    end else begin
      bist_check <= bist_cmp_valid;
      if (bist_clear)
        bist_fail <= 1'b0;
      else if (bist_check && (|entry_data[0]))
        bist_fail <= 1'b1;
    end
  end

endmodule
