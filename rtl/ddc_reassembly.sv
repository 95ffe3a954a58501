// ----------------------------------------------------------------------------
// ddc_reassembly.sv : group scheduler, read issue and crossbar sequencer
// ----------------------------------------------------------------------------

module ddc_reassembly #(
  parameter int STAGE_DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // provisioning
  input  logic [11:0]  ts_active,
  input  logic [35:0]  ts_group,

  // alignment, positions as {frame pair, word in pair}
  input  logic [5:0]   group_any,
  input  logic [5:0]   group_reading,
  input  logic [113:0] group_lowest,
  input  logic [113:0] group_lowest_next,
  input  logic [113:0] group_highest,
  input  logic         view_change,

  // member configuration in force at the read position
  input  logic [11:0]  payload,
  input  logic [47:0]  member_rank,
  input  logic [23:0]  group_count,
  input  logic         config_settling,
  input  logic [11:0]  pending_valid,
  input  logic [131:0] pending_pair,
  output logic [11:0]  apply_request,

  // read issue to the banks
  output logic         read_valid,
  output logic [11:0]  read_member,
  output logic [9:0]   read_address,
  output logic [47:0]  read_rank,

  // crossbar sequencer
  input  logic [11:0]  stage_ready,
  input  logic         advance,
  output logic         round_valid,
  output logic [2:0]   round_group,
  output logic [11:0]  round_member,
  output logic         round_claim,
  output logic         round_last,
  output logic [31:0]  round_rank,
  output logic [23:0]  round_lane,

  // status
  output logic [5:0]   overrun_event,
  output logic         busy
);

  // Rounds waiting for the crossbar, two per staged word, rounded to a power of two
  localparam int QUEUE_WIDTH     = $clog2(2 * STAGE_DEPTH);
  localparam int QUEUE_DEPTH     = 2 ** QUEUE_WIDTH;
  localparam int OCCUPANCY_WIDTH = $clog2(STAGE_DEPTH + 1);

  function automatic logic [18:0] position_increment(input logic [18:0] position);
    if (position[7:0] == 8'd188)
      return {position[18:8] + 11'd1, 8'd0};
    return {position[18:8], position[7:0] + 8'd1};
  endfunction

  logic [2:0] member_group [12];

  always_comb begin
    for (int t = 0; t < 12; t++)
      member_group[t] = ts_group[3*t +: 3];
  end

  // Bank word address of the word after a position, (189 * pair + word + 1) mod 1024
  function automatic logic [9:0] address_after(input logic [18:0] position);
    return 10'(position[18:8]) * 10'd189 + 10'(position[7:0]) + 10'd1;
  endfunction

  // ==========================================================================
  // Read position against the read limit
  // ==========================================================================

  // Each group keeps RP, the position after it and RP's bank address. The
  // compares that decide a grant are made one cycle ahead for both RP and
  // the position after it, against the lowest position in force in the
  // next cycle, and the one that applies is registered. So a grant is
  // always judged against the read limit of its own cycle, also in the
  // cycle after a result update. After a load of RP the group waits a
  // cycle.
  logic [18:0] read_position [6];
  logic [18:0] read_next     [6];
  logic [9:0]  read_word     [6];
  logic [18:0] lowest        [6];
  logic [18:0] lowest_next   [6];
  logic [18:0] highest       [6];
  logic [5:0]  available_here;
  logic [5:0]  available_next;
  logic [5:0]  overrun;
  logic [5:0]  available_q;
  logic [5:0]  overrun_q;
  logic [5:0]  loaded_q;
  logic [5:0]  step;
  logic [5:0]  load;
  logic [5:0]  reading;
  logic [5:0]  was_reading;

  for (genvar g = 0; g < 6; g++) begin : g_group_compare
    assign lowest[g]      = group_lowest[19*g +: 19];
    assign lowest_next[g] = group_lowest_next[19*g +: 19];
    assign highest[g]     = group_highest[19*g +: 19];

    // Word RP is readable when every counted member has written it, that
    // is when lowest - RP > -1 (-1 = 189 * -1 + 188)
    ddc_position_compare #(
      .PAIRS (-1),
      .WORDS (188)
    ) u_available_here (
      .position_a (lowest_next[g]),
      .position_b (read_position[g]),
      .greater    (available_here[g])
    );

    ddc_position_compare #(
      .PAIRS (-1),
      .WORDS (188)
    ) u_available_next (
      .position_a (lowest_next[g]),
      .position_b (read_next[g]),
      .greater    (available_next[g])
    );

    // Overrun when the latest member is more than 960 words (189 * 5 + 15)
    // ahead of the read position
    ddc_position_compare #(
      .PAIRS (5),
      .WORDS (15)
    ) u_overrun (
      .position_a (highest[g]),
      .position_b (read_position[g]),
      .greater    (overrun[g])
    );
  end

  // ==========================================================================
  // Change boundaries
  // ==========================================================================

  // A pending change is due while its group does not read, and once the
  // read position has reached the first word of its frame pair. The group
  // issues nothing while a change is due, and the registered request
  // applies it in the member state. Each member takes its group's pair
  // index into a register first, so the group pauses for two cycles
  // whenever its read position enters a new pair or is loaded.
  logic [11:0] due;
  logic [5:0]  group_due;
  logic [10:0] member_pair [12];
  logic [5:0]  pair_entered;
  logic [5:0]  pair_settling;

  logic [11:0] due_next;
  logic [5:0]  group_due_next;

  // Occupancy and the issue register are declared here for the enable
  logic [OCCUPANCY_WIDTH-1:0] occupancy [12];
  logic                       issue_valid;
  logic [11:0]                issue_member;

  // A member's registers load while it is in service, while a change is
  // pending or due, or while it holds staging entries or is being issued.
  // Outside these they load zero into zero, except member_pair, which is
  // read only under pending_valid. A change can only become pending in
  // service, so member_pair is loaded in the cycle before it is read.
  logic [11:0] member_enable;

  always_comb begin
    for (int t = 0; t < 12; t++)
      member_enable[t] = ts_active[t] | pending_valid[t] | due[t] | apply_request[t]
                       | (occupancy[t] != '0) | (issue_valid & issue_member[t]);
  end

  always_comb begin
    group_due_next = '0;
    for (int t = 0; t < 12; t++) begin
      logic [2:0]  group;
      logic [10:0] pair_delta;
      group       = (member_group[t] < 3'd6) ? member_group[t] : 3'd0;
      pair_delta  = member_pair[t] - pending_pair[11*t +: 11];
      due_next[t] = pending_valid[t] & (member_group[t] < 3'd6)
                  & (~reading[group] | ~was_reading[group] | ($signed(pair_delta) >= 0));
      for (int g = 0; g < 6; g++) begin
        if (member_group[t] == 3'(g))
          group_due_next[g] = group_due_next[g] | due_next[t];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due       <= '0;
      group_due <= '0;
      for (int t = 0; t < 12; t++)
        member_pair[t] <= '0;
    end else begin
      group_due <= group_due_next;
      for (int t = 0; t < 12; t++) begin
        if (member_enable[t]) begin
          due[t]         <= due_next[t];
          member_pair[t] <= read_position[(member_group[t] < 3'd6) ? member_group[t] : 3'd0][18:8];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_request <= '0;
    end else begin
      for (int t = 0; t < 12; t++) begin
        if (member_enable[t])
          apply_request[t] <= due[t] & ~apply_request[t];
      end
    end
  end

  // ==========================================================================
  // Round robin over groups with a readable round
  // ==========================================================================

  logic [5:0]                 group_free;
  logic [QUEUE_WIDTH:0]       queue_count;
  logic [11:0]                group_members [6];
  logic [5:0]                 ready_to_step;
  logic [5:0]                 candidate;
  logic [5:0]                 skip;
  logic [2:0]                 grant;
  logic                       grant_valid;
  logic                       queue_room;

  // A grant issues its read at once, and its bookkeeping is registered and
  // done in the next cycle: the group's read position steps, its staging
  // entries are taken and the round is queued. The granted group is passed
  // over in that cycle, and the queue keeps room for the round in flight.
  logic [5:0]                 issue_select;
  logic [2:0]                 issue_group;
  logic [3:0]                 issue_size;

  assign queue_room = (queue_count + (QUEUE_WIDTH+1)'(issue_valid)) < (QUEUE_WIDTH+1)'(QUEUE_DEPTH);

  // The members of each group are registered. A timeslot that changes
  // group or leaves service stops every grant for two cycles, after which
  // config_settling holds them until the payload flags agree.
  logic view_change_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      view_change_held <= 1'b0;
      for (int g = 0; g < 6; g++)
        group_members[g] <= '0;
    end else begin
      view_change_held <= view_change;
      for (int g = 0; g < 6; g++) begin
        logic [11:0] members;
        for (int t = 0; t < 12; t++)
          members[t] = payload[t] & (member_group[t] == 3'(g));
        // Loaded only while the group has or had a payload member
        if ((members != 12'd0) || (group_members[g] != 12'd0))
          group_members[g] <= members;
      end
    end
  end

  always_comb begin
    for (int g = 0; g < 6; g++) begin
      ready_to_step[g] = reading[g] & was_reading[g] & ~loaded_q[g] & ~pair_settling[g] & available_q[g]
                       & ~overrun_q[g] & ~group_due[g] & ~config_settling & ~view_change & ~view_change_held;
      candidate[g]     = ready_to_step[g] & ~issue_select[g] & (group_count[4*g +: 4] != 4'd0)
                       & group_free[g] & queue_room;
      // A word with no payload member is passed over
      skip[g]          = ready_to_step[g] & ~issue_select[g] & (group_count[4*g +: 4] == 4'd0);
    end
  end

  // The groups after the last grant come first; the mask is kept as a
  // register so that the arbiter is two priority picks and a select
  logic [5:0] after_last;
  logic [5:0] grant_select;

  always_comb begin
    logic [5:0] preferred;
    logic [5:0] pool;
    preferred    = candidate & after_last;
    pool         = (preferred != 6'd0) ? preferred : candidate;
    grant_select = pool & (~pool + 6'd1);
    grant_valid  = pool != 6'd0;
    grant        = '0;
    for (int g = 0; g < 6; g++) begin
      if (grant_select[g])
        grant = 3'(g);
    end
  end

  // ==========================================================================
  // Read positions
  // ==========================================================================

  logic [5:0] overrun_held;

  logic [5:0] entering;

  always_comb begin
    for (int g = 0; g < 6; g++) begin
      entering[g] = read_position[g][7:0] == 8'd188;
      // RP follows RL while the group does not read, so that it starts at RL
      load[g] = ~reading[g] | ~was_reading[g] | overrun_q[g];
      step[g] = ~load[g] & (issue_select[g] | skip[g]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_last    <= '0;
      reading       <= '0;
      was_reading   <= '0;
      overrun_held  <= '0;
      overrun_event <= '0;
      available_q   <= '0;
      overrun_q     <= '0;
      loaded_q      <= '0;
      pair_entered  <= '0;
      pair_settling <= '0;
      for (int g = 0; g < 6; g++) begin
        read_position[g] <= '0;
        read_next[g]     <= '0;
        read_word[g]     <= '0;
      end
    end else begin
      if (grant_valid)
        after_last <= ~((grant_select << 1) - 6'd1);
      // The scheduler takes the reading flags through its own register,
      // since they reach every group's decision
      reading       <= group_reading;
      was_reading   <= reading;
      overrun_held  <= reading & overrun_q;
      overrun_event <= reading & overrun_q & ~overrun_held;
      overrun_q     <= overrun;
      loaded_q      <= load;
      pair_entered  <= load | (step & entering);
      pair_settling <= load | (step & entering) | pair_entered;
      for (int g = 0; g < 6; g++) begin
        available_q[g] <= ~load[g] & (step[g] ? available_next[g] : available_here[g]);
        if (load[g]) begin
          if (group_any[g]) begin
            read_position[g] <= position_increment(lowest[g]);
            read_next[g]     <= position_increment(position_increment(lowest[g]));
            read_word[g]     <= address_after(lowest[g]);
          end
        end else if (step[g]) begin
          read_position[g] <= read_next[g];
          read_next[g]     <= position_increment(read_next[g]);
          read_word[g]     <= read_word[g] + 10'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Read issue
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid  <= 1'b0;
      issue_select <= '0;
      issue_group  <= '0;
      issue_member <= '0;
      issue_size   <= '0;
    end else begin
      issue_valid  <= grant_valid;
      issue_select <= grant_select;
      if (grant_valid) begin
        issue_group  <= grant;
        issue_member <= grant_member;
        issue_size   <= group_count[4*grant +: 4];
      end
    end
  end

  logic [9:0]  grant_word;
  logic [11:0] grant_member;

  always_comb begin
    grant_word   = '0;
    grant_member = '0;
    for (int g = 0; g < 6; g++) begin
      grant_word   = grant_word   | (read_word[g]     & {10{grant_select[g]}});
      grant_member = grant_member | (group_members[g] & {12{grant_select[g]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      read_member  <= '0;
      read_address <= '0;
      read_rank    <= '0;
    end else begin
      read_valid <= grant_valid;
      if (grant_valid) begin
        read_member  <= grant_member;
        read_address <= grant_word;
        read_rank    <= member_rank;
      end
    end
  end

  // ==========================================================================
  // Round queue, in issue order
  // ==========================================================================

  logic [2:0]             queue_group  [QUEUE_DEPTH];
  logic [11:0]            queue_member [QUEUE_DEPTH];
  logic [3:0]             queue_size   [QUEUE_DEPTH];
  logic [QUEUE_WIDTH-1:0] queue_head;
  logic [QUEUE_WIDTH-1:0] queue_tail;
  logic                   queue_pop;
  logic                   start_ok;

  assign start_ok = (queue_count != '0) & (&(stage_ready | ~queue_member[queue_head]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_group[i]  <= '0;
        queue_member[i] <= '0;
        queue_size[i]   <= '0;
      end
    end else begin
      if (issue_valid) begin
        queue_group[queue_tail]  <= issue_group;
        queue_member[queue_tail] <= issue_member;
        queue_size[queue_tail]   <= issue_size;
        queue_tail               <= queue_tail + 1'b1;
      end
      if (queue_pop)
        queue_head <= queue_head + 1'b1;
      queue_count <= queue_count + (QUEUE_WIDTH+1)'(issue_valid) - (QUEUE_WIDTH+1)'(queue_pop);
    end
  end

  // ==========================================================================
  // Crossbar sequencer
  // ==========================================================================

  // Byte j of output word k comes from rank (8k + j) mod X, lane (8k + j)
  // div X. The pair is stepped by 8 from word to word.
  logic [3:0] round_size;
  logic [3:0] round_word;
  logic [3:0] start_rank [8];
  logic [2:0] start_lane [8];
  logic [3:0] step_rank;
  logic [2:0] step_lane;
  logic [3:0] next_rank  [8];
  logic [2:0] next_lane  [8];
  logic [3:0] head_size;

  assign head_size = queue_size[queue_head];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      start_rank[j] = '0;
      start_lane[j] = '0;
    end
    step_rank = '0;
    step_lane = '0;
    for (int size = 1; size <= 12; size++) begin
      if (head_size == 4'(size)) begin
        for (int j = 0; j < 8; j++) begin
          start_rank[j] = 4'(j % size);
          start_lane[j] = 3'(j / size);
        end
      end
      if (round_size == 4'(size)) begin
        step_rank = 4'(8 % size);
        step_lane = 3'(8 / size);
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [4:0] sum;
      logic       wrap;
      sum          = {1'b0, round_rank[4*j +: 4]} + {1'b0, step_rank};
      wrap         = sum >= {1'b0, round_size};
      next_rank[j] = wrap ? 4'(sum - {1'b0, round_size}) : sum[3:0];
      next_lane[j] = round_lane[3*j +: 3] + step_lane + 3'(wrap);
    end
  end

  logic round_more;

  assign round_more = round_valid & ~round_last;
  assign queue_pop  = advance & ~round_more & start_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid  <= 1'b0;
      round_group  <= '0;
      round_member <= '0;
      round_claim  <= 1'b0;
      round_last   <= 1'b0;
      round_size   <= '0;
      round_word   <= '0;
      round_rank   <= '0;
      round_lane   <= '0;
    end else begin
      round_claim <= queue_pop;
      if (advance) begin
        if (round_more) begin
          round_word <= round_word + 4'd1;
          round_last <= (round_word + 4'd2) == round_size;
          for (int j = 0; j < 8; j++) begin
            round_rank[4*j +: 4] <= next_rank[j];
            round_lane[3*j +: 3] <= next_lane[j];
          end
        end else if (start_ok) begin
          round_valid  <= 1'b1;
          round_group  <= queue_group[queue_head];
          round_member <= queue_member[queue_head];
          round_size   <= head_size;
          round_word   <= '0;
          round_last   <= head_size == 4'd1;
          for (int j = 0; j < 8; j++) begin
            round_rank[4*j +: 4] <= start_rank[j];
            round_lane[3*j +: 3] <= start_lane[j];
          end
        end else begin
          round_valid <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Staging occupancy per bank
  // ==========================================================================

  // An entry is taken at the grant and given back when the round's last
  // word passes the bank's lane select
  logic        pop_valid;
  logic [11:0] pop_member;
  logic        pop_now;

  assign pop_now = advance & pop_valid;

  // Whether every member of a group has a free entry is registered from the
  // next occupancy, so that it holds exactly in the cycle it is used
  logic [OCCUPANCY_WIDTH-1:0] occupancy_next [12];
  logic [11:0]                slot_next_free;

  always_comb begin
    for (int t = 0; t < 12; t++) begin
      occupancy_next[t] = occupancy[t]
                        + OCCUPANCY_WIDTH'(issue_valid & issue_member[t])
                        - OCCUPANCY_WIDTH'(pop_now & pop_member[t]);
      slot_next_free[t] = occupancy_next[t] < OCCUPANCY_WIDTH'(STAGE_DEPTH);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_valid  <= 1'b0;
      pop_member <= '0;
      group_free <= '1;
      for (int t = 0; t < 12; t++)
        occupancy[t] <= '0;
    end else begin
      if (advance) begin
        pop_valid  <= round_valid & round_last;
        pop_member <= round_member;
      end
      for (int t = 0; t < 12; t++) begin
        if (member_enable[t])
          occupancy[t] <= occupancy_next[t];
      end
      for (int g = 0; g < 6; g++)
        group_free[g] <= &(slot_next_free | ~group_members[g]);
    end
  end

  assign busy = issue_valid | read_valid | (queue_count != '0) | round_valid | pop_valid;

endmodule
