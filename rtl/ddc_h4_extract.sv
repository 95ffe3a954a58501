// ----------------------------------------------------------------------------
// ddc_h4_extract.sv : SPE position, H4 fields, multiframe lock, bank address
// ----------------------------------------------------------------------------

module ddc_h4_extract (
  input  logic         clk,
  input  logic [11:0]  timeslot_clk,
  input  logic         rst_n,

  // provisioning and write permission
  input  logic [11:0]  ts_active,
  input  logic [11:0]  write_allow,
  input  logic         bus_reset,

  // bytes from the bus FIFO
  input  logic         in_valid,
  input  logic [7:0]   in_data,
  input  logic         in_j1,
  input  logic [3:0]   in_ts,

  // byte bus to the banks
  output logic         write_valid,
  output logic [3:0]   write_timeslot,
  output logic         write_first,
  output logic [7:0]   write_data,
  output logic [9:0]   write_address,
  output logic [2:0]   write_lane,

  // per timeslot, positions as {frame pair, word in pair}
  output logic [11:0]  locked,
  output logic [11:0]  written_valid,
  output logic [227:0] written_position,

  // control packets
  output logic         packet_valid,
  output logic [3:0]   packet_timeslot,
  output logic         packet_good,
  output logic [3:0]   packet_ctrl,
  output logic [7:0]   packet_sq,
  output logic [10:0]  packet_pair,

  // loss of multiframe
  output logic [11:0]  lom_event
);

  typedef struct packed {
    logic        started;
    logic [3:0]  row;
    logic [6:0]  column;
    logic        h4_seen;
    logic        h4_previous;
    logic [3:0]  last_mfi1;
    logic [1:0]  run;
    logic [3:0]  mfi2_high;
    logic        in_lock;
    logic        writing;
    logic [11:0] mfi;
    logic        packet_open;
    logic [7:0]  crc;
    logic [3:0]  crc_high;
    logic [3:0]  ctrl;
    logic [7:0]  sq;
    logic        session;
    logic        position_valid;
    logic [18:0] position;
  } timeslot_state_t;

  // CRC-8, x^8 + x^2 + x + 1, one nibble MSB first
  function automatic logic [7:0] crc_nibble(input logic [7:0] crc, input logic [3:0] nibble);
    logic [7:0] value;
    value = crc;
    for (int i = 3; i >= 0; i--) begin
      if (value[7] ^ nibble[i])
        value = {value[6:0], 1'b0} ^ 8'h07;
      else
        value = {value[6:0], 1'b0};
    end
    return value;
  endfunction

  timeslot_state_t state [12];

  // ==========================================================================
  // Stage 1: input register
  // ==========================================================================

  logic       byte1_valid;
  logic [7:0] byte1_data;
  logic       byte1_j1;
  logic [3:0] byte1_ts;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte1_valid <= 1'b0;
      byte1_data  <= '0;
      byte1_j1    <= 1'b0;
      byte1_ts    <= '0;
    end else begin
      byte1_valid <= in_valid & (in_ts < 4'd12);
      if (in_valid) begin
        byte1_data <= in_data;
        byte1_j1   <= in_j1;
        byte1_ts   <= in_ts;
      end
    end
  end

  // ==========================================================================
  // Stage 2: state read
  // ==========================================================================

  // A timeslot's bytes are at least 15 cycles apart and its state is written
  // back two stages after it is read, so no bypass is needed. A byte whose
  // state is cleared while it is in flight is dropped.
  logic            byte2_valid;
  logic [7:0]      byte2_data;
  logic            byte2_j1;
  logic [3:0]      byte2_ts;
  logic            byte2_allow;
  timeslot_state_t current;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte2_valid <= 1'b0;
      byte2_data  <= '0;
      byte2_j1    <= 1'b0;
      byte2_ts    <= '0;
      byte2_allow <= 1'b0;
      current     <= '0;
    end else begin
      byte2_valid <= byte1_valid & ts_active[byte1_ts] & ~bus_reset;
      if (byte1_valid) begin
        byte2_data  <= byte1_data;
        byte2_j1    <= byte1_j1;
        byte2_ts    <= byte1_ts;
        byte2_allow <= write_allow[byte1_ts];
        current     <= state[byte1_ts];
      end
    end
  end

  // ==========================================================================
  // Stage 3: frame position
  // ==========================================================================

  logic [3:0]  row;
  logic [6:0]  column;
  logic        in_spe;
  logic        is_payload;
  logic        is_h4;
  logic [9:0]  payload_index;
  logic [10:0] byte_in_pair;
  logic [3:0]  mfi1;
  logic [3:0]  nibble;

  assign row    = byte2_j1 ? 4'd0 : current.row;
  assign column = byte2_j1 ? 7'd0 : current.column;
  assign in_spe = (byte2_j1 | current.started) & (row < 4'd9);
  assign mfi1   = byte2_data[3:0];
  assign nibble = byte2_data[7:4];

  // Column 0 is the path overhead, columns 29 and 58 are fixed stuff
  assign is_payload = in_spe & (column != 7'd0) & (column != 7'd29) & (column != 7'd58);
  assign is_h4      = in_spe & ~byte2_j1 & (row == 4'd5) & (column == 7'd0);

  assign payload_index = 10'(row) * 10'd84 + 10'(column) - 10'd1
                       - 10'(column > 7'd29) - 10'(column > 7'd58);
  assign byte_in_pair  = 11'(payload_index) + (current.mfi[0] ? 11'd756 : 11'd0);

  // ==========================================================================
  // Stage 3: H4, lock and control packet
  // ==========================================================================

  timeslot_state_t next;
  logic            lom;
  logic            emit;
  logic            first;
  logic            packet_end;
  logic            crc_match;

  always_comb begin
    logic chained;
    logic mismatch;
    logic write_on;

    next       = current;
    lom        = 1'b0;
    packet_end = 1'b0;
    chained    = 1'b0;
    mismatch   = 1'b0;

    // Position in the SPE
    if (in_spe) begin
      if (column == 7'd86) begin
        next.column = 7'd0;
        next.row    = row + 4'd1;
      end else begin
        next.column = column + 7'd1;
        next.row    = row;
      end
    end

    // J1: a new SPE starts, and the frame's MFI is predicted in lock
    if (byte2_j1) begin
      next.started     = 1'b1;
      next.h4_seen     = 1'b0;
      next.h4_previous = current.started & current.h4_seen;
      if (current.in_lock) begin
        if (current.started && !current.h4_seen) begin
          lom               = 1'b1;
          next.in_lock      = 1'b0;
          next.writing      = 1'b0;
          next.packet_open  = 1'b0;
        end else begin
          next.mfi     = current.mfi + 12'd1;
          next.writing = 1'b1;
        end
      end
    end

    // H4: acquisition, lock check and the control packet
    if (is_h4) begin
      chained        = current.h4_previous & (mfi1 == current.last_mfi1 + 4'd1);
      next.h4_seen   = 1'b1;
      next.last_mfi1 = mfi1;
      next.run       = chained ? ((current.run == 2'd3) ? 2'd3 : current.run + 2'd1) : 2'd1;
      if (mfi1 == 4'd0)
        next.mfi2_high = nibble;

      if (current.in_lock) begin
        mismatch = (mfi1 != current.mfi[3:0])
                 | ((mfi1 == 4'd1) & ({current.mfi2_high, nibble} != current.mfi[11:4]));
        if (mismatch) begin
          // Acquisition starts again from this H4
          lom              = 1'b1;
          next.in_lock     = 1'b0;
          next.writing     = 1'b0;
          next.packet_open = 1'b0;
          next.run         = 2'd1;
        end
      end else if (mfi1 == 4'd1 && chained && current.run >= 2'd2) begin
        next.in_lock = 1'b1;
        next.writing = 1'b0;
        next.mfi     = {current.mfi2_high, nibble, 4'd1};
      end

      // A packet is checked only when all 16 of its H4s arrived in lock
      if (current.in_lock && !mismatch) begin
        if (mfi1 == 4'd8) begin
          next.packet_open = 1'b1;
          next.crc         = crc_nibble(8'd0, nibble);
        end else if (current.packet_open) begin
          if (mfi1 != 4'd6 && mfi1 != 4'd7)
            next.crc = crc_nibble(current.crc, nibble);
          if (mfi1 == 4'd2)
            next.ctrl = nibble;
          if (mfi1 == 4'd6)
            next.crc_high = nibble;
          if (mfi1 == 4'd14)
            next.sq[7:4] = nibble;
          if (mfi1 == 4'd15)
            next.sq[3:0] = nibble;
          if (mfi1 == 4'd7) begin
            packet_end       = 1'b1;
            next.packet_open = 1'b0;
          end
        end
      end
    end

    // Payload write and written word position
    write_on = current.in_lock & current.writing & byte2_allow;
    emit     = byte2_valid & is_payload & write_on;
    first    = emit & ~current.session;
    if (emit) begin
      next.session = 1'b1;
      if (byte_in_pair[2:0] == 3'd7) begin
        next.position_valid = 1'b1;
        next.position       = {current.mfi[11:1], byte_in_pair[10:3]};
      end
    end else if (!(next.in_lock && next.writing && byte2_allow)) begin
      next.session        = 1'b0;
      next.position_valid = 1'b0;
    end
  end

  assign crc_match = current.crc == {current.crc_high, nibble};

  // ==========================================================================
  // Stage 3: state write-back, one register set per timeslot
  // ==========================================================================

  for (genvar t = 0; t < 12; t++) begin : g_state
    logic update;

    assign update = byte2_valid & (byte2_ts == 4'(t)) & (byte2_j1 | current.started);

    timeslot_state_t stored;

    // Leaving service clears only the flags that qualify the other fields,
    // which are all written again before they are next used. This keeps the
    // load of ts_active and bus_reset to a few flops per timeslot.
    always_ff @(posedge timeslot_clk[t] or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else if (!ts_active[t] || bus_reset) begin
        stored.started        <= 1'b0;
        stored.h4_seen        <= 1'b0;
        stored.h4_previous    <= 1'b0;
        stored.run            <= '0;
        stored.in_lock        <= 1'b0;
        stored.writing        <= 1'b0;
        stored.packet_open    <= 1'b0;
        stored.session        <= 1'b0;
        stored.position_valid <= 1'b0;
      end else if (update) begin
        stored <= next;
      end
    end

    assign state[t] = stored;

    assign locked[t]                     = state[t].in_lock;
    assign written_valid[t]              = state[t].position_valid;
    assign written_position[19*t +: 19]  = state[t].position;
  end

  // ==========================================================================
  // Stage 3: events
  // ==========================================================================

  logic        emit3;
  logic        first3;
  logic [3:0]  timeslot3;
  logic [7:0]  data3;
  logic [9:0]  pair3;
  logic [10:0] byte3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit3           <= 1'b0;
      first3          <= 1'b0;
      timeslot3       <= '0;
      data3           <= '0;
      pair3           <= '0;
      byte3           <= '0;
      packet_valid    <= 1'b0;
      packet_timeslot <= '0;
      packet_good     <= 1'b0;
      packet_ctrl     <= '0;
      packet_sq       <= '0;
      packet_pair     <= '0;
      lom_event       <= '0;
    end else begin
      emit3        <= emit & ~bus_reset;
      packet_valid <= byte2_valid & packet_end & ~bus_reset;
      if (emit) begin
        first3    <= first;
        timeslot3 <= byte2_ts;
        data3     <= byte2_data;
        pair3     <= current.mfi[10:1];
        byte3     <= byte_in_pair;
      end
      if (byte2_valid && packet_end) begin
        packet_timeslot <= byte2_ts;
        packet_good     <= crc_match;
        packet_ctrl     <= current.ctrl;
        packet_sq       <= current.sq;
        // The change takes effect from the next frame, MFI1 = 8, the first of a pair
        packet_pair     <= 11'(current.mfi[11:1] + 11'd1);
      end
      // Loaded only when an event is raised or cleared
      if (bus_reset || (byte2_valid && lom) || lom_event != 12'd0) begin
        for (int t = 0; t < 12; t++)
          lom_event[t] <= bus_reset ? ts_active[t] : (byte2_valid & lom & (byte2_ts == 4'(t)));
      end
    end
  end

  // ==========================================================================
  // Stage 4: byte bus with the bank word address
  // ==========================================================================

  // Bank word address = (189 * pair + word in pair) mod 1024
  logic [9:0] pair_base;

  assign pair_base = pair3 * 10'd189;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid    <= 1'b0;
      write_timeslot <= '0;
      write_first    <= 1'b0;
      write_data     <= '0;
      write_address  <= '0;
      write_lane     <= '0;
    end else begin
      write_valid <= emit3;
      if (emit3) begin
        write_timeslot <= timeslot3;
        write_first    <= first3;
        write_data     <= data3;
        write_address  <= pair_base + 10'(byte3[10:3]);
        write_lane     <= byte3[2:0];
      end
    end
  end

endmodule
