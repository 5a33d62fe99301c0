// Transport stream ingest of one channel. A channel locks when two packet starts lie 188 bytes apart and unlocks after
// three missing starts. Each kept packet (PID 0x1FFE, clean sync byte, room for 47 words at its start) leaves as 47
// words: a header word that carries bytes 1 to 3 and the loss flags since the previous kept packet, then 46 payload
// words. Packing works on the pin registers, so a finished word is offered to the buffer writer one cycle after its
// last byte is registered.
module ingest (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        core_reset_seen,
  input  logic [7:0]  demod_data,
  input  logic        demod_valid,
  input  logic        demod_sync,
  input  logic        demod_error,
  input  logic        room,
  output logic        word_valid,
  output logic [31:0] word_data
);

  localparam logic [12:0] DOCSIS_PID = 13'h1FFE;
  localparam logic [7:0]  PACKET_LAST = 8'd187;
  localparam logic [7:0]  SPACING = 8'd188;

  localparam logic [1:0] MODE_DISCARD = 2'd0;
  localparam logic [1:0] MODE_PENDING = 2'd1;
  localparam logic [1:0] MODE_KEEP = 2'd2;
  localparam logic [1:0] MODE_FULL = 2'd3;

  // Pin registers
  logic [7:0] pin_data;
  logic       pin_valid;
  logic       pin_sync;
  logic       pin_error;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pin_data <= 8'd0;
      pin_valid <= 1'b0;
      pin_sync <= 1'b0;
      pin_error <= 1'b0;
    end else begin
      pin_data <= demod_data;
      pin_valid <= demod_valid;
      pin_sync <= demod_sync;
      pin_error <= demod_error;
    end
  end

  // Packet sync
  logic       locked;
  logic [7:0] position;
  logic       candidate;
  logic [7:0] candidate_count;
  logic [1:0] missing_starts;
  logic       is_start;
  logic       at_start;

  assign is_start = pin_sync && pin_data == 8'h47;
  assign at_start = locked && position == 8'd0;

  // Packet state
  logic [1:0]  mode;
  logic        room_at_start;
  logic        early_error;
  logic        cut;
  logic [7:0]  byte1;
  logic [12:0] pid;
  logic        pid_match;

  assign pid = {byte1[4:0], pin_data};
  assign pid_match = pid == DOCSIS_PID;

  // Loss flags since the previous kept packet
  logic [2:0] full_drops;
  logic [2:0] uncorrectable_drops;
  logic       previous_cut;
  logic       loss;
  logic       continuity_known;
  logic [3:0] last_continuity;

  // Current byte after error replacement
  logic       replace;
  logic [7:0] packet_byte;
  logic [3:0] continuity;
  logic       continuity_break;
  logic [7:0] flags;

  assign replace = mode == MODE_KEEP && (cut || pin_error);
  assign packet_byte = replace ? 8'hFF : pin_data;
  assign continuity = pin_data[3:0];
  assign continuity_break = continuity_known && !pin_error && continuity != last_continuity + 4'd1;
  assign flags = {loss || continuity_break, previous_cut, uncorrectable_drops, full_drops};

  // Word packing
  logic [23:0] lanes;

  assign word_valid = pin_valid && mode == MODE_KEEP && position[1:0] == 2'd3 && !core_reset_seen;

  always_comb begin
    word_data = {packet_byte, lanes};
    if (position == 8'd3) begin
      word_data[7:0] = flags;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lanes <= 24'd0;
    end else if (pin_valid) begin
      case (position[1:0])
        2'd0: lanes[7:0] <= packet_byte;
        2'd1: lanes[15:8] <= packet_byte;
        2'd2: lanes[23:16] <= packet_byte;
        default: lanes <= lanes;
      endcase
    end
  end

  // Lock and position
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      locked <= 1'b0;
      position <= 8'd0;
      candidate <= 1'b0;
      candidate_count <= 8'd0;
      missing_starts <= 2'd0;
    end else if (pin_valid) begin
      if (!locked) begin
        if (is_start && !pin_error && candidate && candidate_count == SPACING) begin
          locked <= 1'b1;
          position <= 8'd1;
          missing_starts <= 2'd0;
        end else if (is_start && !pin_error) begin
          candidate <= 1'b1;
          candidate_count <= 8'd1;
        end else if (candidate && candidate_count == SPACING) begin
          candidate <= 1'b0;
        end else if (candidate) begin
          candidate_count <= candidate_count + 8'd1;
        end
      end else begin
        position <= position == PACKET_LAST ? 8'd0 : position + 8'd1;
        if (at_start && !pin_error && !is_start) begin
          missing_starts <= missing_starts + 2'd1;
          if (missing_starts == 2'd2) begin
            locked <= 1'b0;
            candidate <= 1'b0;
          end
        end else if (at_start) begin
          missing_starts <= 2'd0;
        end
      end
    end
  end

  // Packet filter and flags. A start byte received with an error is taken as a present but uncorrectable start, so it
  // does not count towards losing lock. An error on byte 1 or 2 leaves the PID unknown, and the packet is dropped as
  // uncorrectable.
  logic lock_now;

  assign lock_now = !locked && is_start && !pin_error && candidate && candidate_count == SPACING;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      mode <= MODE_DISCARD;
      room_at_start <= 1'b0;
      early_error <= 1'b0;
      cut <= 1'b0;
      byte1 <= 8'd0;
      full_drops <= 3'd0;
      uncorrectable_drops <= 3'd0;
      previous_cut <= 1'b0;
      loss <= 1'b0;
      continuity_known <= 1'b0;
      last_continuity <= 4'd0;
    end else if (core_reset_seen) begin
      mode <= MODE_DISCARD;
      full_drops <= 3'd0;
      uncorrectable_drops <= 3'd0;
      previous_cut <= 1'b0;
      loss <= 1'b0;
      continuity_known <= 1'b0;
    end else if (pin_valid) begin
      if (lock_now || at_start) begin
        mode <= MODE_DISCARD;
        if (pin_error) begin
          if (uncorrectable_drops != 3'd7) begin
            uncorrectable_drops <= uncorrectable_drops + 3'd1;
          end
          continuity_known <= 1'b0;
        end else if (is_start) begin
          mode <= MODE_PENDING;
          room_at_start <= room;
          early_error <= 1'b0;
          cut <= 1'b0;
        end else begin
          loss <= 1'b1;
          continuity_known <= 1'b0;
        end
      end else if (!locked) begin
        mode <= MODE_DISCARD;
      end else begin
        case (position)
          8'd1: begin
            byte1 <= pin_data;
            early_error <= pin_error;
          end
          8'd2: begin
            if (mode == MODE_PENDING) begin
              if (early_error || pin_error) begin
                mode <= MODE_DISCARD;
                if (uncorrectable_drops != 3'd7) begin
                  uncorrectable_drops <= uncorrectable_drops + 3'd1;
                end
                continuity_known <= 1'b0;
              end else if (!pid_match) begin
                mode <= MODE_DISCARD;
              end else if (!room_at_start) begin
                mode <= MODE_FULL;
                if (full_drops != 3'd7) begin
                  full_drops <= full_drops + 3'd1;
                end
              end else begin
                mode <= MODE_KEEP;
              end
            end
          end
          8'd3: begin
            if (mode == MODE_KEEP || mode == MODE_FULL) begin
              last_continuity <= continuity;
              continuity_known <= !pin_error;
            end
            if (mode == MODE_FULL) begin
              mode <= MODE_DISCARD;
            end
            if (mode == MODE_KEEP) begin
              full_drops <= 3'd0;
              uncorrectable_drops <= 3'd0;
              previous_cut <= 1'b0;
              loss <= 1'b0;
              cut <= pin_error;
            end
          end
          PACKET_LAST: begin
            if (mode == MODE_KEEP) begin
              previous_cut <= cut || pin_error;
            end
          end
          default: begin
            if (mode == MODE_KEEP && pin_error) begin
              cut <= 1'b1;
            end
          end
        endcase
      end
    end
  end

endmodule
