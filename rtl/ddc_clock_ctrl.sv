// ----------------------------------------------------------------------------
// ddc_clock_ctrl.sv : root clock gates and their registered enables
// ----------------------------------------------------------------------------

module ddc_clock_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // provisioning
  input  logic [11:0] cfg_ts_enable,
  input  logic [35:0] cfg_ts_group,
  input  logic [5:0]  cfg_grp_lcas,
  input  logic        bist_active,

  // activity
  input  logic [11:0] bank_want,
  input  logic [11:0] bank_busy,
  input  logic        read_busy,
  input  logic        mst_all_fail,

  // provisioning mask to clk_bus, provisioning as the units see it, gated clocks
  output logic [11:0] ts_active,
  output logic [11:0] ts_service,
  output logic [35:0] ts_group,
  output logic [5:0]  group_lcas,
  output logic [11:0] ts_lcas,
  output logic        view_change,
  output logic [11:0] timeslot_clk,
  output logic [11:0] bank_clk,
  output logic [11:0] macro_clk,
  output logic        shared_clk
);

  // ==========================================================================
  // Provisioning seen by the units
  // ==========================================================================

  // A change of group or of the group's LCAS mode takes the timeslot out of
  // service for one cycle, which clears its state as an unprovisioning would.
  // A timeslot provisioned during BIST starts when the run ends. The units
  // see the registered group and mode, which change in the cycle that the
  // timeslot leaves service.
  //
  // The bus side takes its own mask (ts_active), which follows provisioning
  // and BIST alone, because a one-cycle drop is shorter than a clk_bus cycle
  // and its synchronizer would catch it in some phases only.
  logic [2:0] group_seen [12];
  logic [5:0] lcas_seen;
  logic       any_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lcas_seen  <= '0;
      ts_active  <= '0;
      ts_service <= '0;
      ts_lcas    <= '0;
      any_active  <= 1'b0;
      view_change <= 1'b0;
      for (int t = 0; t < 12; t++)
        group_seen[t] <= '0;
    end else begin
      lcas_seen  <= cfg_grp_lcas;
      any_active  <= |ts_service;
      // Any timeslot leaving or entering service, for the scheduler
      view_change <= (cfg_ts_enable != ts_service) | (cfg_grp_lcas != lcas_seen) | (cfg_ts_group != ts_group);
      for (int t = 0; t < 12; t++) begin
        logic [2:0] group;
        logic       mode_kept;
        group         = cfg_ts_group[3*t +: 3];
        mode_kept     = (group >= 3'd6) || (cfg_grp_lcas[group] == lcas_seen[group]);
        ts_active[t]  <= cfg_ts_enable[t] & ~bist_active;
        ts_service[t] <= cfg_ts_enable[t] & ~bist_active & (group == group_seen[t]) & mode_kept;
        group_seen[t] <= group;
        // A timeslot outside groups 0 to 5 is monitored as an LCAS member
        ts_lcas[t]    <= (group >= 3'd6) || cfg_grp_lcas[group];
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 12; t++)
      ts_group[3*t +: 3] = group_seen[t];
  end

  assign group_lcas = lcas_seen;

  // ==========================================================================
  // Enable registers on the ungated root
  // ==========================================================================

  // Each gate passes one more edge after its condition falls, in which the
  // state behind it is cleared
  logic [11:0] timeslot_enable;
  logic [11:0] bank_enable;
  logic        shared_enable;
  logic        shared_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeslot_enable <= '0;
      bank_enable     <= '0;
      shared_enable   <= 1'b0;
      shared_hold     <= 1'b0;
    end else begin
      timeslot_enable <= cfg_ts_enable | ts_service | {12{bist_active}};
      bank_enable     <= bank_want | bank_busy | {12{bist_active}};
      // Activity that keeps the shared gate open is gathered from across the
      // block a cycle ahead. It only holds the gate, which provisioning opens.
      shared_hold     <= any_active | (|bank_enable) | read_busy | ~mst_all_fail;
      shared_enable   <= (|cfg_ts_enable) | shared_hold;
    end
  end

  // ==========================================================================
  // Gates
  // ==========================================================================

  for (genvar t = 0; t < 12; t++) begin : g_gate
    ddc_clock_gate u_timeslot_gate (
      .clk     (clk),
      .enable  (timeslot_enable[t]),
      .scan_en (scan_en),
      .gclk    (timeslot_clk[t])
    );

    ddc_clock_gate u_bank_gate (
      .clk     (clk),
      .enable  (bank_enable[t]),
      .scan_en (scan_en),
      .gclk    (bank_clk[t])
    );

    // The macro clock is taken straight from its own gate so that it leads
    // the bank's interface registers, which closes the macro's input hold
    ddc_clock_gate u_macro_gate (
      .clk     (clk),
      .enable  (bank_enable[t]),
      .scan_en (scan_en),
      .gclk    (macro_clk[t])
    );
  end

  ddc_clock_gate u_shared_gate (
    .clk     (clk),
    .enable  (shared_enable),
    .scan_en (scan_en),
    .gclk    (shared_clk)
  );

endmodule
