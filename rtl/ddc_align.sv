// ----------------------------------------------------------------------------
// ddc_align.sv : read limit, spread and loss of alignment per group
// ----------------------------------------------------------------------------

module ddc_align (
  input  logic         clk,
  input  logic         rst_n,

  // provisioning
  input  logic [35:0]  ts_group,
  input  logic [11:0]  ts_lcas,
  input  logic [11:0]  ts_active,

  // member state
  input  logic [11:0]  counted_base,
  input  logic [11:0]  sq_known,
  input  logic [11:0]  locked,
  input  logic [11:0]  written_valid,
  input  logic [227:0] written_position,

  // results, positions as {frame pair, word in pair}
  output logic [11:0]  held_out,
  output logic [11:0]  counted,
  output logic [5:0]   group_any,
  output logic [5:0]   group_reading,
  output logic [113:0] group_lowest,
  output logic [113:0] group_lowest_next,
  output logic [113:0] group_highest,
  output logic [5:0]   group_loa,
  output logic [5:0]   loa_event,
  output logic         result_update
);

  // One frame of 12,876 cycles is 1073 sweeps of 12 cycles
  localparam logic [10:0] LOA_SWEEPS = 11'd1073;

  // ==========================================================================
  // Stage 1: member visited in this cycle
  // ==========================================================================

  // The members are visited one per cycle. Each visit is registered first,
  // then compared with its group's running lowest and highest position, and
  // the sums of a whole sweep are taken as the results.
  logic [3:0]  sweep;
  logic [11:0] counted_last;

  logic [3:0]  visit_slot;
  logic [2:0]  visit_index;
  logic [5:0]  visit_select;
  logic        visit_in_group;
  logic        visit_lcas;
  logic        visit_active;
  logic        visit_known;
  logic        visit_eligible;
  logic        visit_writing;
  logic        visit_joining;
  logic [18:0] visit_position;
  logic        any_last;
  logic [18:0] lowest_last;
  logic [18:0] highest_last;
  logic [18:0] lowest_result  [6];
  logic [18:0] highest_result [6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep          <= '0;
      visit_slot     <= '0;
      visit_index    <= '0;
      visit_select   <= '0;
      visit_in_group <= 1'b0;
      visit_lcas     <= 1'b0;
      visit_active   <= 1'b0;
      visit_known    <= 1'b0;
      visit_eligible <= 1'b0;
      visit_writing  <= 1'b0;
      visit_joining  <= 1'b0;
      visit_position <= '0;
      any_last       <= 1'b0;
      lowest_last    <= '0;
      highest_last   <= '0;
    end else begin
      logic [2:0] group;
      group          = ts_group[3*sweep +: 3];
      sweep          <= (sweep == 4'd11) ? 4'd0 : sweep + 4'd1;
      visit_slot     <= sweep;
      visit_active   <= ts_active[sweep];
      visit_eligible <= counted_base[sweep] & locked[sweep] & written_valid[sweep];

      // The rest of a visit is read only under visit_active or
      // visit_eligible, and both imply that the member was in service
      if (ts_active[sweep]) begin
        visit_in_group <= group < 3'd6;
        visit_index    <= (group < 3'd6) ? group : 3'd0;
        visit_select   <= 6'd1 << ((group < 3'd6) ? group : 3'd0);
        visit_lcas     <= (group < 3'd6) & ts_lcas[sweep];
        visit_known    <= sq_known[sweep];
        visit_writing  <= locked[sweep] & written_valid[sweep];
        visit_joining  <= ~counted_last[sweep] | held_out[sweep];
        visit_position <= written_position[19*sweep +: 19];
        // The results for the delay check are taken together, so that the
        // member visited as they update sees one sweep in all three
        any_last       <= group_any[(group < 3'd6) ? group : 3'd0];
        lowest_last    <= lowest_result[(group < 3'd6) ? group : 3'd0];
        highest_last   <= highest_result[(group < 3'd6) ? group : 3'd0];
      end
    end
  end

  // ==========================================================================
  // Stage 2: delay check and sweep sums
  // ==========================================================================

  logic [18:0] lowest_sum     [6];
  logic [18:0] highest_sum    [6];
  logic [5:0]  any_sum;
  logic [5:0]  blocked_sum;
  logic [5:0]  waiting_sum;
  logic [5:0]  ready_result;

  logic        behind_highest;
  logic        ahead_lowest;
  logic        visit_hold;
  logic        visit_counted;

  // Every group compares the visit with its own sums, so that no select
  // lies between the visit register and the sums
  logic [5:0]  below_lowest_group;
  logic [5:0]  above_highest_group;

  for (genvar g = 0; g < 6; g++) begin : g_sum_compare
    ddc_position_compare #(
      .PAIRS (0),
      .WORDS (0)
    ) u_below_lowest (
      .position_a (lowest_sum[g]),
      .position_b (visit_position),
      .greater    (below_lowest_group[g])
    );

    ddc_position_compare #(
      .PAIRS (0),
      .WORDS (0)
    ) u_above_highest (
      .position_a (visit_position),
      .position_b (highest_sum[g]),
      .greater    (above_highest_group[g])
    );
  end

  // Spread limit of 6048 bytes, 756 words (189 * 4)
  ddc_position_compare #(
    .PAIRS (4),
    .WORDS (0)
  ) u_behind_highest (
    .position_a (highest_last),
    .position_b (visit_position),
    .greater    (behind_highest)
  );

  ddc_position_compare #(
    .PAIRS (4),
    .WORDS (0)
  ) u_ahead_lowest (
    .position_a (visit_position),
    .position_b (lowest_last),
    .greater    (ahead_lowest)
  );

  // A joining member of an LCAS group is held out while it is more than a
  // spread behind or ahead of the counted members of the last sweep
  logic visit_far;

  assign visit_far     = any_last & (behind_highest | ahead_lowest);
  assign visit_hold    = visit_eligible & visit_lcas & visit_joining & visit_far;
  assign visit_counted = visit_eligible & ~visit_hold & visit_in_group;

  logic [18:0] lowest_next  [6];
  logic [18:0] highest_next [6];
  logic [5:0]  any_next;
  logic [5:0]  blocked_next;
  logic [5:0]  waiting_next;

  // A sweep's sums are taken as the results as the next sweep starts with
  // its first visit, so that no compare lies before the result registers
  assign result_update = visit_slot == 4'd0;

  always_comb begin
    for (int g = 0; g < 6; g++) begin
      lowest_next[g]  = lowest_sum[g];
      highest_next[g] = highest_sum[g];
      any_next[g]     = any_sum[g] & ~result_update;
      blocked_next[g] = blocked_sum[g] & ~result_update;
      waiting_next[g] = waiting_sum[g] & ~result_update;
    end
    for (int g = 0; g < 6; g++) begin
      if (visit_counted && visit_select[g]) begin
        if (!any_next[g] || below_lowest_group[g])
          lowest_next[g] = visit_position;
        if (!any_next[g] || above_highest_group[g])
          highest_next[g] = visit_position;
        any_next[g] = 1'b1;
      end
    end
    // A group without LCAS reads only while every member is locked and has an SQ
    if (visit_active && visit_in_group && !visit_lcas && !(visit_eligible && visit_known))
      blocked_next[visit_index] = 1'b1;
    // An LCAS group starts only when every member that is locked, writing and
    // within the delay window had a good packet since lock, so that all of
    // their first packets apply
    if (visit_active && visit_in_group && visit_lcas && visit_writing && !visit_known && !visit_far)
      waiting_next[visit_index] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      any_sum      <= '0;
      blocked_sum  <= '0;
      waiting_sum  <= '0;
      counted_last <= '0;
      held_out     <= '0;
      for (int g = 0; g < 6; g++) begin
        lowest_sum[g]  <= '0;
        highest_sum[g] <= '0;
      end
    end else begin
      counted_last[visit_slot] <= visit_counted;
      held_out[visit_slot]     <= visit_hold;
      any_sum                  <= any_next;
      blocked_sum              <= blocked_next;
      waiting_sum              <= waiting_next;
      for (int g = 0; g < 6; g++) begin
        lowest_sum[g]  <= lowest_next[g];
        highest_sum[g] <= highest_next[g];
      end
    end
  end

  // ==========================================================================
  // Stage 3: results at the end of a sweep
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_any    <= '0;
      ready_result <= '0;
      for (int g = 0; g < 6; g++) begin
        lowest_result[g]  <= '0;
        highest_result[g] <= '0;
      end
    end else if (result_update) begin
      group_any    <= any_sum;
      ready_result <= any_sum & ~blocked_sum & ((ready_result & ~group_loa) | ~waiting_sum);
      for (int g = 0; g < 6; g++) begin
        lowest_result[g]  <= lowest_sum[g];
        highest_result[g] <= highest_sum[g];
      end
    end
  end

  // A group without LCAS stops as soon as a member loses lock or its SQ.
  // The sweep sees the loss only up to two sweeps later, while the member
  // leaves X within three cycles, so rounds would be issued without it.
  logic [5:0] fixed_lost_now;
  logic [5:0] fixed_lost;

  always_comb begin
    for (int g = 0; g < 6; g++) begin
      fixed_lost_now[g] = 1'b0;
      for (int t = 0; t < 12; t++) begin
        if (ts_active[t] && !ts_lcas[t] && ts_group[3*t +: 3] == 3'(g) && !(locked[t] && sq_known[t]))
          fixed_lost_now[g] = 1'b1;
      end
    end
  end

  // Registered, since it fans out to every group's scheduling decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fixed_lost    <= '0;
      group_reading <= '0;
    end else begin
      fixed_lost    <= fixed_lost_now;
      group_reading <= ready_result & ~group_loa & ~fixed_lost;
    end
  end

  assign counted = counted_last;

  always_comb begin
    for (int g = 0; g < 6; g++) begin
      group_lowest[19*g +: 19]  = lowest_result[g];
      group_highest[19*g +: 19] = highest_result[g];
      // The lowest position in force in the next cycle, for compares that
      // are registered
      group_lowest_next[19*g +: 19] = result_update ? lowest_sum[g] : lowest_result[g];
    end
  end

  // ==========================================================================
  // Stage 4: spread, and loss of alignment once a sweep
  // ==========================================================================

  logic [5:0]  spread_large;
  logic [5:0]  spread_over;
  logic        spread_taken;
  logic        loa_tick;
  logic [10:0] loa_count [6];

  for (genvar g = 0; g < 6; g++) begin : g_spread
    ddc_position_compare #(
      .PAIRS (4),
      .WORDS (0)
    ) u_spread (
      .position_a (highest_result[g]),
      .position_b (lowest_result[g]),
      .greater    (spread_large[g])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spread_over  <= '0;
      spread_taken <= 1'b0;
      loa_tick     <= 1'b0;
      group_loa    <= '0;
      loa_event    <= '0;
      for (int g = 0; g < 6; g++)
        loa_count[g] <= '0;
    end else begin
      spread_taken <= result_update;
      loa_tick     <= spread_taken;
      loa_event    <= '0;
      if (spread_taken)
        spread_over <= group_any & spread_large;
      if (loa_tick) begin
        for (int g = 0; g < 6; g++) begin
          // LOA changes when the spread has been on the other side for a frame
          if (spread_over[g] == group_loa[g]) begin
            loa_count[g] <= '0;
          end else if (loa_count[g] == LOA_SWEEPS - 11'd1) begin
            loa_count[g] <= '0;
            group_loa[g] <= spread_over[g];
            loa_event[g] <= spread_over[g];
          end else begin
            loa_count[g] <= loa_count[g] + 11'd1;
          end
        end
      end
    end
  end

endmodule
