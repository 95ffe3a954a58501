// ----------------------------------------------------------------------------
// vcat_ddc.sv : STS-12 VCAT differential delay compensator top
// ----------------------------------------------------------------------------

module vcat_ddc #(
  parameter int STAGE_DEPTH = 2
) (
  // core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // telecom bus
  input  logic        clk_bus,
  input  logic        rst_bus_n,
  input  logic [7:0]  bus_data,
  input  logic        bus_spe,
  input  logic        bus_j1,
  input  logic        bus_c1,

  // output stream
  output logic [63:0] out_data,
  output logic [2:0]  out_group,
  output logic        out_valid,
  input  logic        out_ready,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,

  // LCAS return
  output logic [71:0] lcas_mst,
  output logic [5:0]  lcas_rs_ack,

  // memory BIST
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Core reset
  // ==========================================================================

  logic rst_core_n;

  ddc_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [11:0]  cfg_ts_enable;
  logic [35:0]  cfg_ts_group;
  logic [5:0]   cfg_grp_lcas;
  logic         reg_bist_start;

  logic [11:0]  ts_locked;
  logic [11:0]  ts_held_out;
  logic [11:0]  ts_counted;
  logic [47:0]  ts_status_ctrl;
  logic [95:0]  ts_status_sq;
  logic [47:0]  ts_status_applied;
  logic [5:0]   group_reading;
  logic [5:0]   group_loa;
  logic [23:0]  group_count;

  logic         bist_active;
  logic         bist_done;
  logic         bist_result_fail;
  logic [11:0]  bist_fail_bank;
  logic         bist_done_event;
  logic         bist_refused_event;

  logic [11:0]  lom_event;
  logic [11:0]  crc_error_event;
  logic [5:0]   loa_event;
  logic [5:0]   overrun_event;
  logic [5:0]   word_event;

  ddc_regs u_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .cfg_ts_enable     (cfg_ts_enable),
    .cfg_ts_group      (cfg_ts_group),
    .cfg_grp_lcas      (cfg_grp_lcas),
    .reg_bist_start    (reg_bist_start),
    .st_ts_lock        (ts_locked),
    .st_ts_holdout     (ts_held_out),
    .st_ts_ctrl        (ts_status_ctrl),
    .st_ts_sq          (ts_status_sq),
    .st_ts_applied     (ts_status_applied),
    .st_grp_reading    (group_reading),
    .st_grp_loa        (group_loa),
    .st_grp_x          (group_count),
    .st_bist_active    (bist_active),
    .st_bist_done      (bist_done),
    .st_bist_fail      (bist_result_fail),
    .st_bist_fail_bank (bist_fail_bank),
    .ev_ts_lom         (lom_event),
    .ev_ts_crc_err     (crc_error_event),
    .ev_grp_loa        (loa_event),
    .ev_grp_overrun    (overrun_event),
    .ev_grp_word       (word_event),
    .ev_bist_done      (bist_done_event),
    .ev_bist_refused   (bist_refused_event),
    .irq               (irq)
  );

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic [11:0] ts_active;
  logic [11:0] ts_service;
  logic [35:0] ts_group;
  logic [5:0]  group_lcas;
  logic [11:0] ts_lcas;
  logic        view_change;
  logic [11:0] timeslot_clk;
  logic [11:0] bank_clk;
  logic [11:0] macro_clk;
  logic        shared_clk;
  logic [11:0] write_allow;
  logic [11:0] bank_busy;
  logic        reassembly_busy;
  logic        output_busy;
  logic        mst_all_fail;

  ddc_clock_ctrl u_clock_ctrl (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .cfg_ts_enable (cfg_ts_enable),
    .cfg_ts_group  (cfg_ts_group),
    .cfg_grp_lcas  (cfg_grp_lcas),
    .bist_active   (bist_active),
    .bank_want     (write_allow),
    .bank_busy     (bank_busy),
    .read_busy     (reassembly_busy | output_busy),
    .mst_all_fail  (mst_all_fail),
    .ts_active     (ts_active),
    .ts_service    (ts_service),
    .ts_group      (ts_group),
    .group_lcas    (group_lcas),
    .ts_lcas       (ts_lcas),
    .view_change   (view_change),
    .timeslot_clk  (timeslot_clk),
    .bank_clk      (bank_clk),
    .macro_clk     (macro_clk),
    .shared_clk    (shared_clk)
  );

  // ==========================================================================
  // Bus FIFO
  // ==========================================================================

  logic       fifo_valid;
  logic [7:0] fifo_data;
  logic       fifo_j1;
  logic [3:0] fifo_ts;
  logic       bus_reset_seen;

  // The read side runs on the ungated root, so that bytes written after the
  // shared gate closes are still drained and none is left stale in the FIFO
  ddc_bus_fifo u_bus_fifo (
    .clk_bus        (clk_bus),
    .rst_bus_n      (rst_bus_n),
    .bus_data       (bus_data),
    .bus_spe        (bus_spe),
    .bus_j1         (bus_j1),
    .bus_c1         (bus_c1),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .ts_enable      (ts_active),
    .out_valid      (fifo_valid),
    .out_data       (fifo_data),
    .out_j1         (fifo_j1),
    .out_ts         (fifo_ts),
    .bus_reset_seen (bus_reset_seen)
  );

  // ==========================================================================
  // H4 extractor
  // ==========================================================================

  logic         write_valid;
  logic [3:0]   write_timeslot;
  logic         write_first;
  logic [7:0]   write_data;
  logic [9:0]   write_address;
  logic [2:0]   write_lane;
  logic [11:0]  written_valid;
  logic [227:0] written_position;
  logic         packet_valid;
  logic [3:0]   packet_timeslot;
  logic         packet_good;
  logic [3:0]   packet_ctrl;
  logic [7:0]   packet_sq;
  logic [10:0]  packet_pair;

  ddc_h4_extract u_h4_extract (
    .clk              (shared_clk),
    .timeslot_clk     (timeslot_clk),
    .rst_n            (rst_core_n),
    .ts_active        (ts_service),
    .write_allow      (write_allow),
    .bus_reset        (bus_reset_seen),
    .in_valid         (fifo_valid),
    .in_data          (fifo_data),
    .in_j1            (fifo_j1),
    .in_ts            (fifo_ts),
    .write_valid      (write_valid),
    .write_timeslot   (write_timeslot),
    .write_first      (write_first),
    .write_data       (write_data),
    .write_address    (write_address),
    .write_lane       (write_lane),
    .locked           (ts_locked),
    .written_valid    (written_valid),
    .written_position (written_position),
    .packet_valid     (packet_valid),
    .packet_timeslot  (packet_timeslot),
    .packet_good      (packet_good),
    .packet_ctrl      (packet_ctrl),
    .packet_sq        (packet_sq),
    .packet_pair      (packet_pair),
    .lom_event        (lom_event)
  );

  // ==========================================================================
  // LCAS sink
  // ==========================================================================

  logic [11:0]  pending_valid;
  logic [131:0] pending_pair;
  logic [11:0]  apply_request;
  logic [11:0]  payload;
  logic [47:0]  member_rank;
  logic         config_settling;
  logic [11:0]  counted_base;
  logic [11:0]  sq_known;

  ddc_lcas_sink u_lcas_sink (
    .clk             (shared_clk),
    .timeslot_clk    (timeslot_clk),
    .rst_n           (rst_core_n),
    .ts_active       (ts_service),
    .ts_group        (ts_group),
    .group_lcas      (group_lcas),
    .ts_lcas         (ts_lcas),
    .packet_valid    (packet_valid),
    .packet_timeslot (packet_timeslot),
    .packet_good     (packet_good),
    .packet_ctrl     (packet_ctrl),
    .packet_sq       (packet_sq),
    .packet_pair     (packet_pair),
    .lom_event       (lom_event),
    .locked          (ts_locked),
    .held_out        (ts_held_out),
    .counted         (ts_counted),
    .group_reading   (group_reading),
    .apply_request   (apply_request),
    .pending_valid   (pending_valid),
    .pending_pair    (pending_pair),
    .payload         (payload),
    .member_rank     (member_rank),
    .group_count     (group_count),
    .config_settling (config_settling),
    .write_allow     (write_allow),
    .counted_base    (counted_base),
    .sq_known        (sq_known),
    .lcas_mst        (lcas_mst),
    .lcas_rs_ack     (lcas_rs_ack),
    .mst_all_fail    (mst_all_fail),
    .crc_error_event (crc_error_event),
    .status_ctrl     (ts_status_ctrl),
    .status_sq       (ts_status_sq),
    .status_applied  (ts_status_applied)
  );

  // ==========================================================================
  // Alignment
  // ==========================================================================

  logic [5:0]   group_any;
  logic [113:0] group_lowest;
  logic [113:0] group_lowest_next;
  logic [113:0] group_highest;
  logic         result_update;

  ddc_align u_align (
    .clk              (shared_clk),
    .rst_n            (rst_core_n),
    .ts_group         (ts_group),
    .ts_lcas          (ts_lcas),
    .ts_active        (ts_service),
    .counted_base     (counted_base),
    .sq_known         (sq_known),
    .locked           (ts_locked),
    .written_valid    (written_valid),
    .written_position (written_position),
    .held_out         (ts_held_out),
    .counted          (ts_counted),
    .group_any        (group_any),
    .group_reading    (group_reading),
    .group_lowest     (group_lowest),
    .group_lowest_next(group_lowest_next),
    .group_highest    (group_highest),
    .group_loa        (group_loa),
    .loa_event        (loa_event),
    .result_update    (result_update)
  );

  // ==========================================================================
  // Reassembly scheduler and crossbar sequencer
  // ==========================================================================

  logic         read_valid;
  logic [11:0]  read_member;
  logic [9:0]   read_address;
  logic [47:0]  read_rank;
  logic [11:0]  stage_ready;
  logic         advance;
  logic         round_valid;
  logic [2:0]   round_group;
  logic [11:0]  round_member;
  logic         round_claim;
  logic         round_last;
  logic [31:0]  round_rank;
  logic [23:0]  round_lane;

  ddc_reassembly #(
    .STAGE_DEPTH (STAGE_DEPTH)
  ) u_reassembly (
    .clk             (shared_clk),
    .rst_n           (rst_core_n),
    .ts_active       (ts_service),
    .ts_group        (ts_group),
    .group_any       (group_any),
    .group_reading   (group_reading),
    .group_lowest    (group_lowest),
    .group_lowest_next(group_lowest_next),
    .group_highest   (group_highest),
    .view_change     (view_change),
    .payload         (payload),
    .member_rank     (member_rank),
    .group_count     (group_count),
    .config_settling (config_settling),
    .pending_valid   (pending_valid),
    .pending_pair    (pending_pair),
    .apply_request   (apply_request),
    .read_valid      (read_valid),
    .read_member     (read_member),
    .read_address    (read_address),
    .read_rank       (read_rank),
    .stage_ready     (stage_ready),
    .advance         (advance),
    .round_valid     (round_valid),
    .round_group     (round_group),
    .round_member    (round_member),
    .round_claim     (round_claim),
    .round_last      (round_last),
    .round_rank      (round_rank),
    .round_lane      (round_lane),
    .overrun_event   (overrun_event),
    .busy            (reassembly_busy)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [9:0]  bist_addr;
  logic [63:0] bist_din;
  logic [63:0] bist_bm;
  logic        bist_cmp_valid;
  logic [63:0] bist_expect;
  logic        bist_clear;
  logic [11:0] bank_fail;

  ddc_mbist u_mbist (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .start_pin       (mbist_start),
    .start_reg       (reg_bist_start),
    .any_provisioned (|cfg_ts_enable),
    .bank_fail       (bank_fail),
    .bist_active     (bist_active),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_din        (bist_din),
    .bist_bm         (bist_bm),
    .bist_cmp_valid  (bist_cmp_valid),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .done            (bist_done),
    .fail            (bist_result_fail),
    .fail_bank       (bist_fail_bank),
    .ev_done         (bist_done_event),
    .ev_refused      (bist_refused_event)
  );

  assign mbist_done = bist_done;
  assign mbist_fail = bist_result_fail;

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [767:0] lane_data;

  for (genvar t = 0; t < 12; t++) begin : g_bank
    ddc_bank #(
      .STAGE_DEPTH (STAGE_DEPTH),
      .TIMESLOT    (4'(t))
    ) u_bank (
      .clk            (bank_clk[t]),
      .macro_clk      (macro_clk[t]),
      .rst_n          (rst_core_n),
      .write_valid    (write_valid),
      .write_timeslot (write_timeslot),
      .write_first    (write_first),
      .write_data     (write_data),
      .write_address  (write_address),
      .write_lane     (write_lane),
      .read_valid     (read_valid),
      .read_member    (read_member[t]),
      .read_address   (read_address),
      .read_rank      (read_rank[4*t +: 4]),
      .advance        (advance),
      .round_valid    (round_valid),
      .round_member   (round_member[t]),
      .round_claim    (round_claim),
      .round_last     (round_last),
      .round_rank     (round_rank),
      .round_lane     (round_lane),
      .stage_ready    (stage_ready[t]),
      .lane_data      (lane_data[64*t +: 64]),
      .busy           (bank_busy[t]),
      .bist_en        (bist_en),
      .bist_men       (bist_men),
      .bist_wen       (bist_wen),
      .bist_ren       (bist_ren),
      .bist_addr      (bist_addr),
      .bist_din       (bist_din),
      .bist_bm        (bist_bm),
      .bist_cmp_valid (bist_cmp_valid),
      .bist_expect    (bist_expect),
      .bist_clear     (bist_clear),
      .bist_fail      (bank_fail[t])
    );
  end

  // ==========================================================================
  // Output
  // ==========================================================================

  ddc_xbar_out u_xbar_out (
    .clk         (shared_clk),
    .rst_n       (rst_core_n),
    .lane_data   (lane_data),
    .round_valid (round_valid),
    .round_group (round_group),
    .advance     (advance),
    .out_data    (out_data),
    .out_group   (out_group),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .word_event  (word_event),
    .busy        (output_busy)
  );

  // Chains are stitched in the flow
  assign scan_out = 8'd0;

endmodule
