// ----------------------------------------------------------------------------
// ddc_lcas_sink.sv : LCAS member states, ranks, MST and RS-Ack
// ----------------------------------------------------------------------------

module ddc_lcas_sink (
  input  logic         clk,
  input  logic [11:0]  timeslot_clk,
  input  logic         rst_n,

  // provisioning
  input  logic [11:0]  ts_active,
  input  logic [35:0]  ts_group,
  input  logic [5:0]   group_lcas,
  input  logic [11:0]  ts_lcas,

  // control packets and lock from the H4 extractor
  input  logic         packet_valid,
  input  logic [3:0]   packet_timeslot,
  input  logic         packet_good,
  input  logic [3:0]   packet_ctrl,
  input  logic [7:0]   packet_sq,
  input  logic [10:0]  packet_pair,
  input  logic [11:0]  lom_event,
  input  logic [11:0]  locked,

  // alignment and read position
  input  logic [11:0]  held_out,
  input  logic [11:0]  counted,
  input  logic [5:0]   group_reading,
  input  logic [11:0]  apply_request,

  // member configuration in force at the read position
  output logic [11:0]  pending_valid,
  output logic [131:0] pending_pair,
  output logic [11:0]  payload,
  output logic [47:0]  member_rank,
  output logic [23:0]  group_count,
  output logic         config_settling,

  // write and count conditions
  output logic [11:0]  write_allow,
  output logic [11:0]  counted_base,
  output logic [11:0]  sq_known,

  // LCAS return
  output logic [71:0]  lcas_mst,
  output logic [5:0]   lcas_rs_ack,
  output logic         mst_all_fail,

  // status and events
  output logic [11:0]  crc_error_event,
  output logic [47:0]  status_ctrl,
  output logic [95:0]  status_sq,
  output logic [47:0]  status_applied
);

  localparam logic [3:0] CTRL_FIXED = 4'b0000;
  localparam logic [3:0] CTRL_ADD   = 4'b0001;
  localparam logic [3:0] CTRL_NORM  = 4'b0010;
  localparam logic [3:0] CTRL_EOS   = 4'b0011;
  localparam logic [3:0] CTRL_IDLE  = 4'b0101;
  localparam logic [3:0] CTRL_DNU   = 4'b1111;

  // Cycles that the rank sweep needs after a change, with margin for the
  // registered payload flags
  localparam logic [3:0] SETTLE_CYCLES = 4'd15;

  function automatic logic carries_payload(input logic [3:0] ctrl);
    return (ctrl == CTRL_NORM) | (ctrl == CTRL_EOS);
  endfunction

  function automatic logic sends_sq(input logic [3:0] ctrl);
    return (ctrl == CTRL_NORM) | (ctrl == CTRL_EOS) | (ctrl == CTRL_DNU);
  endfunction

  function automatic logic ctrl_known(input logic [3:0] ctrl);
    return (ctrl == CTRL_FIXED) | (ctrl == CTRL_ADD) | (ctrl == CTRL_NORM) | (ctrl == CTRL_EOS)
         | (ctrl == CTRL_IDLE) | (ctrl == CTRL_DNU);
  endfunction

  // ==========================================================================
  // Member mode
  // ==========================================================================

  // A timeslot outside groups 0 to 5 is monitored, with its CRC checked
  logic [2:0]  member_group [12];
  logic [11:0] in_group;
  logic [11:0] lcas_mode;

  always_comb begin
    for (int t = 0; t < 12; t++) begin
      member_group[t] = ts_group[3*t +: 3];
      in_group[t]     = member_group[t] < 3'd6;
      lcas_mode[t]    = ts_lcas[t];
    end
  end

  logic [11:0] member_enable;
  logic [5:0]  group_enable;

  // Packets are registered once more, so that the check of the code and the
  // timeslot decode drive the member states from flops
  logic        packet_accepted;
  logic        packet_seen;
  logic [11:0] packet_member;
  logic [3:0]  packet_ctrl_q;
  logic [7:0]  packet_sq_q;
  logic [10:0] packet_pair_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_seen     <= 1'b0;
      packet_member   <= '0;
      packet_accepted <= 1'b0;
      packet_ctrl_q   <= '0;
      packet_sq_q     <= '0;
      packet_pair_q   <= '0;
    end else begin
      packet_seen   <= packet_valid;
      for (int t = 0; t < 12; t++) begin
        if (member_enable[t])
          packet_member[t] <= packet_valid & (packet_timeslot == 4'(t));
      end
      if (packet_valid) begin
        packet_accepted <= packet_good & ctrl_known(packet_ctrl);
        packet_ctrl_q   <= packet_ctrl;
        packet_sq_q     <= packet_sq;
        packet_pair_q   <= packet_pair;
      end
    end
  end

  // ==========================================================================
  // Member and group enables
  // ==========================================================================

  // The per-member registers on the shared clock load only while their
  // member is in service, a packet for it is on its way, or one of them has
  // not yet returned to zero. Out of service they would load zero into
  // zero, so the enable changes no value and holds a short pipe open for
  // exactly as many edges as it needs.
  logic [11:0] payload_stage;
  logic [11:0] packet_fresh;

  always_comb begin
    for (int t = 0; t < 12; t++)
      member_enable[t] = ts_active[t] | (packet_valid & (packet_timeslot == 4'(t)))
                       | packet_member[t] | payload_stage[t] | payload[t] | write_allow[t]
                       | packet_fresh[t] | crc_error_event[t];
  end

  // ==========================================================================
  // Member state, one set per timeslot behind its gate
  // ==========================================================================

  logic [3:0]  decoded_ctrl [12];
  logic [7:0]  accepted_sq  [12];
  logic        last_good    [12];
  logic        has_sq       [12];
  logic [3:0]  pending_ctrl [12];
  logic [7:0]  pending_sq   [12];
  logic [3:0]  applied_ctrl [12];
  logic [7:0]  applied_sq   [12];
  logic        failed       [12];
  logic        good_lock    [12];
  logic [11:0] rank_change;
  logic [11:0] renumber;

  for (genvar t = 0; t < 12; t++) begin : g_member
    logic packet_here;
    logic apply_now;
    logic apply_old;
    logic pending_differs;

    assign packet_here = packet_member[t];
    assign apply_now   = apply_request[t] & pending_valid[t];

    // A newer change while one is still pending applies the older one at
    // once, which only happens while the group does not read
    assign apply_old   = packet_here & pending_valid[t] & in_group[t] & (lcas_mode[t] ? packet_accepted : has_sq[t]);

    assign pending_differs = (carries_payload(pending_ctrl[t]) != (carries_payload(applied_ctrl[t]) & ~failed[t]))
                           | (pending_sq[t] != applied_sq[t]);

    assign rank_change[t] = (apply_now | apply_old) & pending_differs;

    // The applied code of a member that lost lock is kept, so a failure alone
    // is no renumbering
    assign renumber[t] = (apply_now | apply_old)
                       & ((sends_sq(pending_ctrl[t]) != sends_sq(applied_ctrl[t]))
                          | (sends_sq(pending_ctrl[t]) & (pending_sq[t] != applied_sq[t])));

    logic [3:0]  decoded_ctrl_q;
    logic [7:0]  accepted_sq_q;
    logic        last_good_q;
    logic        has_sq_q;
    logic        pending_valid_q;
    logic [3:0]  pending_ctrl_q;
    logic [7:0]  pending_sq_q;
    logic [10:0] pending_pair_q;
    logic [3:0]  applied_ctrl_q;
    logic [7:0]  applied_sq_q;
    logic        failed_q;
    logic        good_lock_q;

    always_ff @(posedge timeslot_clk[t] or negedge rst_n) begin
      if (!rst_n) begin
        decoded_ctrl_q  <= '0;
        accepted_sq_q   <= '0;
        last_good_q     <= 1'b0;
        has_sq_q        <= 1'b0;
        pending_valid_q <= 1'b0;
        pending_ctrl_q  <= '0;
        pending_sq_q    <= '0;
        pending_pair_q  <= '0;
        applied_ctrl_q  <= '0;
        applied_sq_q    <= '0;
        failed_q        <= 1'b0;
        good_lock_q     <= 1'b0;
      end else if (!ts_active[t]) begin
        decoded_ctrl_q  <= '0;
        accepted_sq_q   <= '0;
        last_good_q     <= 1'b0;
        has_sq_q        <= 1'b0;
        pending_valid_q <= 1'b0;
        pending_ctrl_q  <= '0;
        pending_sq_q    <= '0;
        pending_pair_q  <= '0;
        applied_ctrl_q  <= '0;
        applied_sq_q    <= '0;
        failed_q        <= 1'b0;
        good_lock_q     <= 1'b0;
      end else if (lom_event[t]) begin
        // Failed: no payload until a change decoded after relock applies
        failed_q        <= 1'b1;
        good_lock_q     <= 1'b0;
        pending_valid_q <= 1'b0;
        if (!lcas_mode[t])
          has_sq_q <= 1'b0;
      end else begin
        if (apply_now || apply_old) begin
          applied_ctrl_q  <= pending_ctrl_q;
          applied_sq_q    <= pending_sq_q;
          pending_valid_q <= 1'b0;
          failed_q        <= 1'b0;
        end
        if (packet_here && lcas_mode[t]) begin
          last_good_q <= packet_accepted;
          if (packet_accepted) begin
            good_lock_q     <= 1'b1;
            decoded_ctrl_q  <= packet_ctrl_q;
            accepted_sq_q   <= packet_sq_q;
            has_sq_q        <= 1'b1;
            pending_valid_q <= in_group[t];
            pending_ctrl_q  <= packet_ctrl_q;
            pending_sq_q    <= packet_sq_q;
            pending_pair_q  <= packet_pair_q;
          end
        end else if (packet_here) begin
          // Without LCAS the first SQ after lock applies at once
          accepted_sq_q <= packet_sq_q;
          has_sq_q      <= 1'b1;
          if (!has_sq_q) begin
            applied_ctrl_q <= CTRL_NORM;
            applied_sq_q   <= packet_sq_q;
            failed_q       <= 1'b0;
          end else begin
            pending_valid_q <= 1'b1;
            pending_ctrl_q  <= CTRL_NORM;
            pending_sq_q    <= packet_sq_q;
            pending_pair_q  <= packet_pair_q;
          end
        end
      end
    end

    assign decoded_ctrl[t]          = decoded_ctrl_q;
    assign accepted_sq[t]           = accepted_sq_q;
    assign last_good[t]             = last_good_q;
    assign has_sq[t]                = has_sq_q;
    assign pending_valid[t]         = pending_valid_q;
    assign pending_ctrl[t]          = pending_ctrl_q;
    assign pending_sq[t]            = pending_sq_q;
    assign pending_pair[11*t +: 11] = pending_pair_q;
    assign applied_ctrl[t]          = applied_ctrl_q;
    assign applied_sq[t]            = applied_sq_q;
    assign failed[t]                = failed_q;
    assign good_lock[t]             = good_lock_q;
  end

  // ==========================================================================
  // Conditions for writing, counting and payload
  // ==========================================================================

  logic [11:0] payload_now;
  logic [11:0] first_sq_change;
  logic [11:0] write_allow_now;

  always_comb begin
    for (int t = 0; t < 12; t++) begin
      logic group_uses_lcas;
      logic applied_payload;
      logic decoded_counts;
      group_uses_lcas = in_group[t] & lcas_mode[t];
      applied_payload = carries_payload(applied_ctrl[t]);
      decoded_counts  = (decoded_ctrl[t] == CTRL_ADD) | (decoded_ctrl[t] == CTRL_NORM)
                      | (decoded_ctrl[t] == CTRL_EOS) | (decoded_ctrl[t] == CTRL_DNU);

      write_allow_now[t] = ts_active[t] & in_group[t]
                         & (~group_uses_lcas | (decoded_ctrl[t] != CTRL_IDLE) | applied_payload);
      counted_base[t] = ts_active[t] & in_group[t]
                      & (~group_uses_lcas | decoded_counts | applied_payload);
      payload_now[t]  = ts_active[t] & in_group[t]
                      & (group_uses_lcas ? (applied_payload & ~failed[t] & ~held_out[t]) : has_sq[t]);
      // An LCAS group starts reading once every counted member has had a
      // good packet since it locked
      sq_known[t]     = lcas_mode[t] ? good_lock[t] : has_sq[t];

      // The first SQ of a group without LCAS is taken straight into the ranks
      first_sq_change[t] = packet_member[t] & ~lcas_mode[t] & ~has_sq[t];
    end
  end

  // A control packet of a timeslot is at least 15 cycles after its last
  // payload byte, so the registered permission is in time for the next byte
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_allow <= '0;
    end else begin
      for (int t = 0; t < 12; t++) begin
        if (member_enable[t])
          write_allow[t] <= write_allow_now[t];
      end
    end
  end

  // ==========================================================================
  // Ranks and X, one member per cycle
  // ==========================================================================

  // After any change the scheduler waits until a whole sweep has passed, so
  // that the ranks, X and payload flags that a round takes agree
  logic [3:0]  sweep;
  logic [3:0]  settle_count;
  logic        settle_trigger;
  logic        change_seen;
  logic [3:0]  sweep_rank;
  logic [3:0]  member_rank_q [12];

  // A change is registered before it starts the wait, and the payload flags
  // take one more stage so that they change together with config_settling.
  // A new packet also waits a sweep, so that the scheduler sees its
  // registered boundary before the next grant.
  assign settle_trigger = change_seen | packet_seen;

  // The swept member's SQ and group are registered first, so that its rank
  // is counted from flops and written one cycle later
  logic [3:0] rank_slot;
  logic [7:0] rank_sq;
  logic [2:0] rank_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rank_slot  <= '0;
      rank_sq    <= '0;
      rank_group <= '0;
    end else begin
      rank_slot  <= sweep;
      rank_sq    <= applied_sq[sweep];
      rank_group <= member_group[sweep];
    end
  end

  always_comb begin
    sweep_rank = '0;
    for (int u = 0; u < 12; u++) begin
      if (4'(u) != rank_slot && payload[u] && member_group[u] == rank_group) begin
        if (applied_sq[u] < rank_sq || (applied_sq[u] == rank_sq && 4'(u) < rank_slot))
          sweep_rank = sweep_rank + 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep        <= '0;
      settle_count  <= '0;
      change_seen   <= 1'b0;
      payload_stage <= '0;
      payload       <= '0;
      group_count  <= '0;
      for (int t = 0; t < 12; t++)
        member_rank_q[t] <= '0;
    end else begin
      sweep   <= (sweep == 4'd11) ? 4'd0 : sweep + 4'd1;
      change_seen   <= (|rank_change) | (|first_sq_change) | (payload_now != payload_stage);
      for (int t = 0; t < 12; t++) begin
        if (member_enable[t]) begin
          payload_stage[t] <= payload_now[t];
          payload[t]       <= payload_stage[t];
        end
      end
      member_rank_q[rank_slot] <= sweep_rank;
      if (settle_trigger)
        settle_count <= SETTLE_CYCLES;
      else if (settle_count != 4'd0)
        settle_count <= settle_count - 4'd1;
      for (int g = 0; g < 6; g++) begin
        logic [3:0] count;
        count = '0;
        for (int t = 0; t < 12; t++)
          count = count + 4'(payload[t] & (member_group[t] == 3'(g)));
        if (group_enable[g])
          group_count[4*g +: 4] <= count;
      end
    end
  end

  assign config_settling = settle_count != 4'd0;

  always_comb begin
    for (int t = 0; t < 12; t++)
      member_rank[4*t +: 4] = member_rank_q[t];
  end

  // ==========================================================================
  // MST, gathered over one sweep
  // ==========================================================================

  logic [71:0] mst_ok;
  logic [71:0] mst_sweep_bit;
  logic        sweep_ok;

  // A counted member of an LCAS group is OK only once the alignment unit
  // has counted it, which it does after its delay check on a valid position
  always_comb begin
    sweep_ok = ts_active[sweep] & in_group[sweep] & locked[sweep] & ~held_out[sweep] & has_sq[sweep]
             & (~lcas_mode[sweep] | last_good[sweep]) & (accepted_sq[sweep] < 8'd12)
             & (~lcas_mode[sweep] | ~counted_base[sweep] | counted[sweep]);
    for (int g = 0; g < 6; g++)
      for (int s = 0; s < 12; s++)
        mst_sweep_bit[12*g + s] = sweep_ok & (member_group[sweep] == 3'(g)) & (accepted_sq[sweep][3:0] == 4'(s));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mst_ok   <= '0;
      lcas_mst <= '1;
    end else begin
      if (sweep == 4'd11)
        lcas_mst <= ~(mst_ok | mst_sweep_bit);
      for (int g = 0; g < 6; g++) begin
        if (group_enable[g])
          mst_ok[12*g +: 12] <= (sweep == 4'd11) ? 12'd0 : (mst_ok[12*g +: 12] | mst_sweep_bit[12*g +: 12]);
      end
    end
  end

  // Registered, since it is gathered into the shared gate's enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      mst_all_fail <= 1'b1;
    else
      mst_all_fail <= &lcas_mst;
  end

  // ==========================================================================
  // RS-Ack
  // ==========================================================================

  // A reading group is evaluated once every locked member that is not IDLE
  // has had a good packet since the last evaluation, with no CRC error or
  // loss of multiframe after it, and none of its members has a change
  // pending, so that a change is acknowledged once it applies at the read
  // position, and no RS-Ack hold runs. The first evaluation after the group
  // starts takes X and the ranks as the reference. A later one toggles
  // RS-Ack when they differ from the reference, which it then updates, or
  // when a renumbering has applied since the last evaluation. Ranks and X
  // are taken only while they are settled.
  logic [11:0] acked_payload;
  logic [3:0]  acked_rank  [12];
  logic [3:0]  acked_count [6];
  logic [5:0]  present_now;
  logic [5:0]  pending_now;
  logic [5:0]  complete_now;
  logic [5:0]  differs_now;
  logic [5:0]  group_present;
  logic [5:0]  group_pending;
  logic [5:0]  group_complete;
  logic [5:0]  group_differs;
  logic [5:0]  renumber_now;
  logic [5:0]  group_renumbered;
  logic [5:0]  evaluated;
  logic        lom_seen;
  logic [5:0]  evaluate;
  logic [5:0]  acked_valid;
  logic [11:0] member_evaluate;
  logic [11:0] member_snapshot;
  logic [5:0]  ack_toggle;
  logic [5:0]  ack_held;

  // A group's registers load while one of its members is in service, a
  // member's payload flag or pending change is still set, or one of them
  // has not returned to its value at rest. group_differs and
  // group_renumbered can be left stale. The first is read only under
  // group_present, which loads with it, and the second clears while the
  // group does not read, which it does before it can read again.
  // group_complete is 0 only while group_present is 1, so it is at rest
  // whenever the group stops loading.
  always_comb begin
    for (int g = 0; g < 6; g++) begin
      group_enable[g] = (group_count[4*g +: 4] != 4'd0) | (|mst_ok[12*g +: 12])
                      | group_present[g] | group_pending[g] | evaluated[g];
      for (int t = 0; t < 12; t++) begin
        if (member_group[t] == 3'(g))
          group_enable[g] = group_enable[g] | ts_active[t] | payload[t] | pending_valid[t];
      end
    end
  end

  // The group flags are registered before the evaluation, which is
  // therefore not repeated in the cycle after it
  always_comb begin
    for (int g = 0; g < 6; g++) begin
      present_now[g]  = 1'b0;
      pending_now[g]  = 1'b0;
      complete_now[g] = 1'b1;
      renumber_now[g] = 1'b0;
      differs_now[g]  = acked_count[g] != group_count[4*g +: 4];
      for (int t = 0; t < 12; t++) begin
        if (member_group[t] == 3'(g)) begin
          pending_now[g]  = pending_now[g] | pending_valid[t];
          renumber_now[g] = renumber_now[g] | renumber[t];
        end
        if (ts_active[t] && member_group[t] == 3'(g) && decoded_ctrl[t] != CTRL_IDLE) begin
          differs_now[g]  = differs_now[g] | (payload[t] != acked_payload[t])
                          | (payload[t] & (member_rank_q[t] != acked_rank[t]));
          // A member out of lock gets no packet, so it must not hold the group
          if (locked[t]) begin
            present_now[g]  = 1'b1;
            complete_now[g] = complete_now[g] & packet_fresh[t];
          end
        end
      end
      evaluate[g] = group_present[g] & group_complete[g] & ~group_pending[g] & group_lcas[g] & group_reading[g]
                  & ~evaluated[g] & ~lom_seen & ~settle_trigger & ~config_settling & ~ack_held[g];
      ack_toggle[g] = evaluate[g] & acked_valid[g] & (group_differs[g] | group_renumbered[g]);
    end
    for (int t = 0; t < 12; t++) begin
      member_evaluate[t] = 1'b0;
      member_snapshot[t] = 1'b0;
      for (int g = 0; g < 6; g++) begin
        if (member_group[t] == 3'(g)) begin
          member_evaluate[t] = evaluate[g];
          member_snapshot[t] = evaluate[g] & (group_differs[g] | group_renumbered[g] | ~acked_valid[g]);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lcas_rs_ack    <= '0;
      group_present  <= '0;
      group_pending  <= '0;
      group_complete <= '1;
      group_differs  <= '0;
      group_renumbered <= '0;
      evaluated      <= '0;
      lom_seen       <= 1'b0;
      acked_valid   <= '0;
      packet_fresh  <= '0;
      acked_payload <= '0;
      for (int t = 0; t < 12; t++)
        acked_rank[t] <= '0;
      for (int g = 0; g < 6; g++)
        acked_count[g] <= '0;
    end else begin
      lom_seen       <= |lom_event;
      for (int g = 0; g < 6; g++) begin
        if (group_enable[g]) begin
          group_present[g]  <= present_now[g];
          group_pending[g]  <= pending_now[g];
          group_complete[g] <= complete_now[g];
          group_differs[g]  <= differs_now[g];
          evaluated[g]      <= evaluate[g];
          group_renumbered[g] <= group_reading[g] & (renumber_now[g] | (group_renumbered[g] & ~evaluate[g]));
        end
      end
      for (int t = 0; t < 12; t++) begin
        // Written as logic rather than a hold, so that it shares the
        // member's gate instead of taking an enable of its own
        if (member_enable[t])
          packet_fresh[t] <= ts_active[t] & ~lom_event[t]
                           & (packet_member[t] ? packet_accepted : (packet_fresh[t] & ~member_evaluate[t]));

        // Cleared once on leaving service, so that the gate stays shut
        // while the timeslot is out of service
        if (!ts_active[t]) begin
          if (acked_payload[t] || acked_rank[t] != 4'd0) begin
            acked_payload[t] <= 1'b0;
            acked_rank[t]    <= '0;
          end
        end else if (member_snapshot[t]) begin
          acked_payload[t] <= payload[t];
          acked_rank[t]    <= member_rank_q[t];
        end
      end
      for (int g = 0; g < 6; g++) begin
        if (!group_reading[g]) begin
          acked_valid[g] <= 1'b0;
        end else if (evaluate[g] && !acked_valid[g]) begin
          acked_valid[g] <= 1'b1;
          acked_count[g] <= group_count[4*g +: 4];
        end else if (ack_toggle[g]) begin
          acked_count[g] <= group_count[4*g +: 4];
          lcas_rs_ack[g] <= ~lcas_rs_ack[g];
        end
      end
    end
  end

  // ==========================================================================
  // RS-Ack hold
  // ==========================================================================

  // A toggle holds the group's next evaluation for 3,221 ticks of 64
  // cycles. The first tick can come one cycle after the toggle, so the hold
  // lasts 206,081 to 206,144 cycles, at least a multiframe (2.0 ms) for a
  // clock of up to 103 MHz. Without it, an evaluation could follow the previous one by
  // less than a multiframe when the member whose packets come last leaves
  // the freshness, or when the previous one was held past the packets.
  localparam logic [5:0]  HOLD_TICK_LAST = 6'd63;
  localparam logic [11:0] HOLD_TICKS     = 12'd3221;

  logic [5:0]  hold_prescale;
  logic        hold_tick;
  logic [11:0] ack_hold [6];

  assign hold_tick = hold_prescale == HOLD_TICK_LAST;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      hold_prescale <= '0;
    else if (|ack_held)
      hold_prescale <= hold_tick ? 6'd0 : hold_prescale + 6'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < 6; g++)
        ack_hold[g] <= '0;
    end else begin
      for (int g = 0; g < 6; g++) begin
        if (ack_toggle[g])
          ack_hold[g] <= HOLD_TICKS;
        else if (hold_tick && ack_held[g])
          ack_hold[g] <= ack_hold[g] - 12'd1;
      end
    end
  end

  always_comb begin
    for (int g = 0; g < 6; g++)
      ack_held[g] = ack_hold[g] != 12'd0;
  end

  // ==========================================================================
  // CRC errors
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_error_event <= '0;
    end else begin
      for (int t = 0; t < 12; t++) begin
        if (member_enable[t])
          crc_error_event[t] <= packet_member[t] & ts_active[t] & lcas_mode[t] & ~packet_accepted;
      end
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  always_comb begin
    for (int t = 0; t < 12; t++) begin
      status_ctrl[4*t +: 4]    = decoded_ctrl[t];
      status_sq[8*t +: 8]      = accepted_sq[t];
      status_applied[4*t +: 4] = applied_ctrl[t];
    end
  end

endmodule
