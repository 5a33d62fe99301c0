// Frame output. Results of the decryption engine are taken one at a time into a holding register and cut into 8-byte
// words of their channel, four bytes a step where the word position allows it and one byte otherwise, while the CRC-32
// of the channel runs over the same bytes. A frame starts with its descriptor word and ends with its status on the
// last word; a frame cut short by missing data is padded with zeros to its length. On a group reset every frame that
// has started ends with an aborted last word, and results still in the engine are dropped by channel.
module frame_output (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                flush,

  input  logic                result_valid,
  output logic                result_ready,
  input  logic [1:0]          result_channel,
  input  logic [127:0]        result_data,
  input  logic [4:0]          result_bytes,
  input  logic                result_last,
  input  logic [3:0]          block_accepted,

  input  logic [3:0]          info_valid,
  input  logic [3:0][55:0]    info_descriptor,
  input  logic [3:0]          info_key_missing,
  input  logic [3:0]          info_data_missing,
  output logic [3:0]          info_pop,

  output logic                frm_valid,
  input  logic                frm_ready,
  output logic [63:0]         frm_data,
  output logic [1:0]          frm_channel,
  output logic                frm_first,
  output logic                frm_last,
  output logic [2:0]          frm_bytes,
  output logic [1:0]          frm_status,

  output logic                event_valid,
  output logic [1:0]          event_channel,
  output logic                event_good,
  output logic                event_crc_error,
  output logic                event_failed
);

  localparam logic [1:0] STATUS_GOOD = 2'd0;
  localparam logic [1:0] STATUS_FAILED = 2'd1;
  localparam logic [1:0] STATUS_ABORTED = 2'd2;

  // Holding register
  logic         hold_valid;
  logic [1:0]   hold_channel;
  logic [127:0] hold_data;
  logic [4:0]   hold_bytes;
  logic         hold_last;
  logic [4:0]   hold_offset;

  // Two-word output queue. frm_ready only moves the queue, so that its late arrival never reaches the step logic.
  logic        out_free;
  logic        out_push;
  logic [72:0] out_word;
  logic [72:0] queue_head;
  logic [72:0] queue_next;
  logic        queue_next_valid;
  logic        out_pop;

  assign out_free = !queue_next_valid;
  assign out_pop = frm_valid && frm_ready;
  assign {frm_data, frm_channel, frm_first, frm_last, frm_bytes, frm_status} = queue_head;

  // Results still in the engine when a group reset is seen are dropped as they come out
  logic [3:0][3:0] in_flight;
  logic [3:0][3:0] in_flight_next;
  logic [3:0][3:0] discard;
  logic            result_take;
  logic            result_drop;

  assign result_ready = flush || !hold_valid;
  assign result_take = result_valid && result_ready;
  assign result_drop = flush || discard[result_channel] != 4'd0;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      in_flight_next[c] = in_flight[c] + 4'(block_accepted[c]) - 4'(result_take && result_channel == 2'(c));
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_flight <= '0;
      discard <= '0;
    end else begin
      in_flight <= in_flight_next;
      for (int c = 0; c < 4; c++) begin
        if (flush) begin
          discard[c] <= in_flight_next[c];
        end else if (result_take && result_channel == 2'(c) && discard[c] != 4'd0) begin
          discard[c] <= discard[c] - 4'd1;
        end
      end
    end
  end

  // Channel state
  logic [3:0]       started;
  logic [3:0][10:0] byte_count;
  logic [3:0][55:0] word_bytes;
  logic [3:0][2:0]  word_fill;
  logic [3:0]       abort_pending;

  // Step on the held result
  logic [1:0]  channel;
  logic [10:0] length;
  logic [10:0] count;
  logic [2:0]  fill;
  logic        in_block;
  logic [4:0]  block_left;
  logic [10:0] frame_left;
  logic        wide;
  logic [3:0]  step_bytes;
  logic [31:0] step_data;
  logic [10:0] count_next;
  logic [3:0]  fill_sum;
  logic        complete;
  logic        emit;
  logic [63:0] shifted;
  logic [7:0]  byte_mask;
  logic [63:0] merged;
  logic        crc_match;
  logic        failed_other;
  logic [1:0]  frame_status;

  assign channel = hold_channel;
  assign length = info_descriptor[channel][50:40];
  assign count = byte_count[channel];
  assign fill = word_fill[channel];
  assign in_block = hold_offset < hold_bytes;
  assign block_left = hold_bytes - hold_offset;
  assign frame_left = length - count;
  assign wide = fill[1:0] == 2'd0 && (in_block ? block_left >= 5'd4 : frame_left >= 11'd4);
  assign step_bytes = wide ? 4'd4 : 4'd1;
  assign count_next = count + 11'(step_bytes);
  assign fill_sum = {1'b0, fill} + step_bytes;
  assign complete = count_next == length;
  assign emit = fill_sum == 4'd8 || complete;
  assign failed_other = info_key_missing[channel] || info_data_missing[channel] || !in_block;

  always_comb begin
    step_data = 32'd0;
    if (in_block && wide) begin
      step_data = hold_data[32 * hold_offset[3:2] +: 32];
    end else if (in_block) begin
      step_data[7:0] = hold_data[8 * hold_offset[3:0] +: 8];
    end
  end

  assign shifted = {32'd0, step_data} << (8 * fill);
  assign byte_mask = (wide ? 8'h0F : 8'h01) << fill;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (byte_mask[i]) begin
        merged[8 * i +: 8] = shifted[8 * i +: 8];
      end else if (i < 7) begin
        merged[8 * i +: 8] = word_bytes[channel][8 * i +: 8];
      end else begin
        merged[8 * i +: 8] = 8'd0;
      end
    end
  end

  // Actions of this cycle, aborts first
  logic       abort_found;
  logic [1:0] abort_channel;
  logic       send_abort;
  logic       send_descriptor;
  logic       step;

  always_comb begin
    abort_found = 1'b0;
    abort_channel = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (abort_pending[c]) begin
        abort_found = 1'b1;
        abort_channel = 2'(c);
      end
    end
  end

  assign send_abort = abort_found && out_free;
  assign send_descriptor = !flush && !abort_found && hold_valid && !started[channel] && out_free;
  assign step = !flush && !abort_found && hold_valid && started[channel] && out_free;

  // Every frame that reaches the output has its information entry
  descriptor_present: assert property (@(posedge clk) !reset_n || !send_descriptor || info_valid[channel]);

  crc32_check u_crc32 (
    .clk(clk),
    .reset_n(reset_n),
    .channel(channel),
    .start(send_descriptor),
    .update(step),
    .wide(wide),
    .data(step_data),
    .match(crc_match)
  );

  always_comb begin
    info_pop = 4'd0;
    info_pop[channel] = step && complete;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      hold_valid <= 1'b0;
      hold_channel <= 2'd0;
      hold_data <= '0;
      hold_bytes <= 5'd0;
      hold_last <= 1'b0;
      hold_offset <= 5'd0;
    end else if (flush) begin
      hold_valid <= 1'b0;
    end else if (step) begin
      if (in_block) begin
        hold_offset <= hold_offset + 5'(step_bytes);
      end
      if (complete || (in_block && block_left == 5'(step_bytes) && !hold_last)) begin
        hold_valid <= 1'b0;
      end
    end else if (result_take && !result_drop) begin
      hold_valid <= 1'b1;
      hold_channel <= result_channel;
      hold_data <= result_data;
      hold_bytes <= result_bytes;
      hold_last <= result_last;
      hold_offset <= 5'd0;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      started <= '0;
      byte_count <= '0;
      word_bytes <= '0;
      word_fill <= '0;
      abort_pending <= '0;
    end else begin
      if (flush) begin
        for (int c = 0; c < 4; c++) begin
          if (started[c]) begin
            abort_pending[c] <= 1'b1;
          end
        end
        started <= '0;
      end else if (send_descriptor) begin
        started[channel] <= 1'b1;
        byte_count[channel] <= 11'd0;
        word_bytes[channel] <= 56'd0;
        word_fill[channel] <= 3'd0;
      end else if (step) begin
        byte_count[channel] <= count_next;
        word_bytes[channel] <= emit ? 56'd0 : merged[55:0];
        word_fill[channel] <= emit ? 3'd0 : fill_sum[2:0];
        if (complete) begin
          started[channel] <= 1'b0;
        end
      end
      if (send_abort) begin
        abort_pending[abort_channel] <= 1'b0;
      end
    end
  end

  // Word to send this cycle
  always_comb begin
    out_push = 1'b1;
    if (send_abort) begin
      out_word = {64'd0, abort_channel, 1'b0, 1'b1, 3'd0, STATUS_ABORTED};
    end else if (send_descriptor) begin
      out_word = {4'd0, 2'd0, channel, info_descriptor[channel], channel, 1'b1, 1'b0, 3'd7, STATUS_GOOD};
    end else if (step && emit) begin
      out_word = {merged, channel, 1'b0, complete, 3'(fill_sum - 4'd1), frame_status};
    end else begin
      out_push = 1'b0;
      out_word = 73'd0;
    end
  end

  assign frame_status = !complete ? STATUS_GOOD : (failed_other || !crc_match) ? STATUS_FAILED : STATUS_GOOD;

  // Output queue, reset by the core reset only
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frm_valid <= 1'b0;
      queue_head <= 73'd0;
      queue_next_valid <= 1'b0;
      queue_next <= 73'd0;
    end else begin
      if (out_pop) begin
        frm_valid <= queue_next_valid || out_push;
        queue_head <= queue_next_valid ? queue_next : out_word;
        queue_next_valid <= queue_next_valid && out_push;
        if (queue_next_valid && out_push) begin
          queue_next <= out_word;
        end
      end else if (out_push) begin
        if (!frm_valid) begin
          frm_valid <= 1'b1;
          queue_head <= out_word;
        end else begin
          queue_next_valid <= 1'b1;
          queue_next <= out_word;
        end
      end
    end
  end

  // Counter events
  assign event_valid = send_abort || (step && complete);
  assign event_channel = send_abort ? abort_channel : channel;
  assign event_good = !send_abort && !failed_other && crc_match;
  assign event_crc_error = !send_abort && !failed_other && !crc_match;
  assign event_failed = send_abort || failed_other;

endmodule
