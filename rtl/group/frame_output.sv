// Frame output. Results of the decryption engine are taken one at a time into a holding register, together with the
// output state of their channel, and cut into 8-byte words, four bytes a step where the word position allows it and one
// byte otherwise, while the CRC-32 of the channel runs over the same bytes. A frame starts with its descriptor word and
// ends with its status on the last word, and a frame cut short by missing data is padded with zeros to its length. On a
// group reset every frame that has started ends with an aborted last word, and results still in the engine are dropped.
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

  // The group reset indicator is registered here once more, so that its large fanout elsewhere does not reach the
  // step logic. The output stage then sees a group reset one cycle after the deframer and the block queues.
  logic flush_late;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      flush_late <= 1'b0;
    end else begin
      flush_late <= flush;
    end
  end

  // Holding register and the working copy of its channel's state
  logic         hold_valid;
  logic [1:0]   hold_channel;
  logic [127:0] hold_data;
  logic [4:0]   hold_block_left;
  logic         hold_last;
  logic         hold_started;
  logic [10:0]  hold_frame_left;
  logic [2:0]   hold_fill;
  logic [55:0]  hold_word;
  logic         hold_left_one;
  logic         hold_left_four;
  logic [31:0]  hold_crc;

  // Last word of a frame, sent a cycle after its final step with the CRC-32 result of that step
  logic         final_valid;
  logic [1:0]   final_channel;
  logic [63:0]  final_data;
  logic [2:0]   final_bytes;
  logic         final_failed;
  logic [31:0]  final_crc;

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

  assign result_ready = flush_late || !hold_valid;
  assign result_take = result_valid && result_ready;
  assign result_drop = flush_late || discard[result_channel] != 4'd0;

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
        if (flush_late) begin
          discard[c] <= in_flight_next[c];
        end else if (result_take && result_channel == 2'(c) && discard[c] != 4'd0) begin
          discard[c] <= discard[c] - 4'd1;
        end
      end
    end
  end

  // Channel state between blocks
  logic [3:0]       started;
  logic [3:0][10:0] frame_left;
  logic [3:0][2:0]  fill;
  logic [3:0][55:0] partial_word;
  logic [3:0]       abort_pending;

  // Step
  logic [1:0]  channel;
  logic        in_block;
  logic        wide;
  logic [4:0]  step_bytes;
  logic [31:0] step_data;
  logic [3:0]  fill_sum;
  logic        complete;
  logic        block_done;
  logic        emit;
  logic [63:0] shifted;
  logic [7:0]  byte_mask;
  logic [63:0] merged;
  logic        crc_match;
  logic        failed_other;
  logic [1:0]  frame_status;

  assign channel = hold_channel;
  assign in_block = hold_block_left != 5'd0;
  assign wide = hold_fill[1:0] == 2'd0 && (in_block ? hold_block_left >= 5'd4 : hold_frame_left >= 11'd4);
  assign step_bytes = wide ? 5'd4 : 5'd1;
  assign step_data = wide ? hold_data[31:0] : {24'd0, hold_data[7:0]};
  assign fill_sum = {1'b0, hold_fill} + step_bytes[3:0];
  assign complete = wide ? hold_left_four : hold_left_one;
  assign block_done = in_block && hold_block_left == step_bytes && !hold_last;
  assign emit = fill_sum == 4'd8 || complete;
  assign failed_other = info_key_missing[channel] || info_data_missing[channel] || !in_block;
  assign frame_status = (final_failed || !crc_match) ? STATUS_FAILED : STATUS_GOOD;

  assign shifted = {32'd0, step_data} << (8 * hold_fill);
  assign byte_mask = (wide ? 8'h0F : 8'h01) << hold_fill;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (byte_mask[i]) begin
        merged[8 * i +: 8] = shifted[8 * i +: 8];
      end else if (i < 7) begin
        merged[8 * i +: 8] = hold_word[8 * i +: 8];
      end else begin
        merged[8 * i +: 8] = 8'd0;
      end
    end
  end

  // Actions of this cycle, aborts first
  logic       abort_found;
  logic [1:0] abort_channel;
  logic       send_abort;
  logic       send_final;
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
  assign send_final = !flush_late && !abort_found && final_valid && out_free;
  assign send_descriptor = !flush_late && !abort_found && !final_valid && hold_valid && !hold_started && out_free;
  assign step = !flush_late && !abort_found && !final_valid && hold_valid && hold_started && out_free;

  // Every frame that reaches the output has its information entry
  descriptor_present: assert property (@(posedge clk) !reset_n || !send_descriptor || info_valid[channel]);

  // CRC-32 over the PDU, a state a channel. A good frame with its own CRC leaves the state at the residue.
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  logic [3:0][31:0] crc_state;
  logic [31:0]      crc_next;

  crc32_step u_crc32_step (
    .crc(hold_crc),
    .wide(wide),
    .data(hold_data[31:0]),
    .next(crc_next)
  );

  assign crc_match = final_crc == CRC_RESIDUE;

  always_comb begin
    info_pop = 4'd0;
    info_pop[final_channel] = send_final;
  end

  // Remaining bytes after a step, with the two counts that end a frame
  logic [10:0] left_next;

  assign left_next = hold_frame_left - 11'(step_bytes);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      final_valid <= 1'b0;
      final_channel <= 2'd0;
      final_data <= 64'd0;
      final_bytes <= 3'd0;
      final_failed <= 1'b0;
      final_crc <= 32'd0;
    end else if (flush_late) begin
      final_valid <= 1'b0;
    end else if (step && complete) begin
      final_valid <= 1'b1;
      final_channel <= channel;
      final_data <= merged;
      final_bytes <= 3'(fill_sum - 4'd1);
      final_crc <= crc_next;
      final_failed <= failed_other;
    end else if (send_final) begin
      final_valid <= 1'b0;
    end
  end

  // Bytes past the end of a result are cleared, so that the held block reads zeros once it is used up and padding
  // needs no select of its own
  logic [127:0] result_mask;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      result_mask[8 * i +: 8] = 5'(i) < result_bytes ? 8'hFF : 8'h00;
    end
  end

  // Holding register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      hold_valid <= 1'b0;
      hold_channel <= 2'd0;
      hold_data <= '0;
      hold_block_left <= 5'd0;
      hold_last <= 1'b0;
      hold_started <= 1'b0;
      hold_frame_left <= 11'd0;
      hold_fill <= 3'd0;
      hold_word <= 56'd0;
      hold_left_one <= 1'b0;
      hold_left_four <= 1'b0;
      hold_crc <= 32'd0;
    end else if (flush_late) begin
      hold_valid <= 1'b0;
    end else if (send_descriptor) begin
      hold_started <= 1'b1;
      hold_frame_left <= info_descriptor[channel][50:40];
      hold_left_one <= info_descriptor[channel][50:40] == 11'd1;
      hold_left_four <= info_descriptor[channel][50:40] == 11'd4;
      hold_fill <= 3'd0;
      hold_word <= 56'd0;
      hold_crc <= '1;
    end else if (step) begin
      hold_crc <= crc_next;
      if (in_block) begin
        hold_data <= wide ? {32'd0, hold_data[127:32]} : {8'd0, hold_data[127:8]};
        hold_block_left <= hold_block_left - step_bytes;
      end
      hold_frame_left <= left_next;
      hold_left_one <= left_next == 11'd1;
      hold_left_four <= left_next == 11'd4;
      hold_fill <= emit ? 3'd0 : fill_sum[2:0];
      hold_word <= emit ? 56'd0 : merged[55:0];
      if (complete || block_done) begin
        hold_valid <= 1'b0;
      end
    end else if (result_take && !result_drop) begin
      hold_valid <= 1'b1;
      hold_channel <= result_channel;
      hold_data <= result_data & result_mask;
      hold_block_left <= result_bytes;
      hold_last <= result_last;
      hold_started <= started[result_channel];
      hold_frame_left <= frame_left[result_channel];
      hold_left_one <= frame_left[result_channel] == 11'd1;
      hold_left_four <= frame_left[result_channel] == 11'd4;
      hold_fill <= fill[result_channel];
      hold_word <= partial_word[result_channel];
      hold_crc <= crc_state[result_channel];
    end
  end

  // Channel state, stored when a block is used up
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      started <= '0;
      frame_left <= '0;
      fill <= '0;
      partial_word <= '0;
      crc_state <= '0;
      abort_pending <= '0;
    end else begin
      if (flush_late) begin
        for (int c = 0; c < 4; c++) begin
          if (started[c] || (hold_valid && hold_started && hold_channel == 2'(c))
              || (final_valid && final_channel == 2'(c))) begin
            abort_pending[c] <= 1'b1;
          end
        end
        started <= '0;
      end else if (step && (complete || block_done)) begin
        started[channel] <= !complete;
        frame_left[channel] <= left_next;
        fill[channel] <= emit ? 3'd0 : fill_sum[2:0];
        partial_word[channel] <= emit ? 56'd0 : merged[55:0];
        crc_state[channel] <= crc_next;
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
    end else if (send_final) begin
      out_word = {final_data, final_channel, 1'b0, 1'b1, final_bytes, frame_status};
    end else if (step && emit && !complete) begin
      out_word = {merged, channel, 1'b0, 1'b0, 3'd0, STATUS_GOOD};
    end else begin
      out_push = 1'b0;
      out_word = 73'd0;
    end
  end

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
  assign event_valid = send_abort || send_final;
  assign event_channel = send_abort ? abort_channel : final_channel;
  assign event_good = !send_abort && !final_failed && crc_match;
  assign event_crc_error = !send_abort && !final_failed && !crc_match;
  assign event_failed = send_abort || final_failed;

endmodule
