// ----------------------------------------------------------------------------
// ddc_xbar_out.sv : lane OR reduction, output register and skid buffer
// ----------------------------------------------------------------------------

module ddc_xbar_out (
  input  logic         clk,
  input  logic         rst_n,

  // lane outputs of the twelve banks
  input  logic [767:0] lane_data,

  // crossbar sequencer
  input  logic         round_valid,
  input  logic [2:0]   round_group,
  output logic         advance,

  // output stream
  output logic [63:0]  out_data,
  output logic [2:0]   out_group,
  output logic         out_valid,
  input  logic         out_ready,

  // status
  output logic [5:0]   word_event,
  output logic         busy
);

  // ==========================================================================
  // Lane select stage
  // ==========================================================================

  // The group of the word held in the banks' lane selects
  logic       stage_valid;
  logic [2:0] stage_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_group <= '0;
    end else if (advance) begin
      stage_valid <= round_valid;
      stage_group <= round_group;
    end
  end

  // ==========================================================================
  // OR reduction
  // ==========================================================================

  // The lanes are merged along each channel from west to east, a column of
  // banks at a time, so that a channel's word passes each column once and
  // only one word a channel crosses the macro rows. Banks of rows 1 and 2
  // (bank % 4 below 2) face channel A, those of rows 3 and 4 channel B. The
  // partial words are kept, so that synthesis cannot rebalance the OR
  // across columns or channels.
  (* keep *) logic [2:0][63:0] channel_a;
  (* keep *) logic [2:0][63:0] channel_b;
  logic [63:0] merged;

  for (genvar column = 0; column < 3; column++) begin : g_column
    logic [63:0] column_a;
    logic [63:0] column_b;

    assign column_a = lane_data[64*(4*column)     +: 64] | lane_data[64*(4*column + 1) +: 64];
    assign column_b = lane_data[64*(4*column + 2) +: 64] | lane_data[64*(4*column + 3) +: 64];

    if (column == 0) begin : g_first
      assign channel_a[column] = column_a;
      assign channel_b[column] = column_b;
    end else begin : g_next
      assign channel_a[column] = channel_a[column-1] | column_a;
      assign channel_b[column] = channel_b[column-1] | column_b;
    end
  end

  assign merged = channel_a[2] | channel_b[2];

  // ==========================================================================
  // Output register and skid entry
  // ==========================================================================

  // advance is registered, so a word can arrive in the cycle after the
  // output stalls; the skid entry takes it and advance falls
  logic        incoming;
  logic        take;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [2:0]  skid_group;
  logic        skid_valid_next;

  assign incoming = advance & stage_valid;
  assign take     = out_valid & out_ready;

  always_comb begin
    if (!out_valid || take)
      skid_valid_next = skid_valid & incoming;
    else
      skid_valid_next = skid_valid | incoming;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_data   <= '0;
      out_group  <= '0;
      skid_valid <= 1'b0;
      skid_data  <= '0;
      skid_group <= '0;
      advance    <= 1'b1;
    end else begin
      skid_valid <= skid_valid_next;
      advance    <= ~skid_valid_next;
      if (!out_valid || take) begin
        if (skid_valid) begin
          out_valid <= 1'b1;
          out_data  <= skid_data;
          out_group <= skid_group;
          if (incoming) begin
            skid_data  <= merged;
            skid_group <= stage_group;
          end
        end else begin
          out_valid <= incoming;
          if (incoming) begin
            out_data  <= merged;
            out_group <= stage_group;
          end
        end
      end else if (incoming) begin
        skid_data  <= merged;
        skid_group <= stage_group;
      end
    end
  end

  // ==========================================================================
  // Word events
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      word_event <= '0;
    else if (take || word_event != 6'd0)
      word_event <= take ? (6'd1 << out_group) : 6'd0;
  end

  assign busy = stage_valid | out_valid | skid_valid;

endmodule
