// Read side of the channel buffer. Port B is shared round-robin by the channels that have a word waiting and that the
// deframer can take, with at most one word of a channel in flight, so the deframer context is current when the next
// read of that channel issues. A word lands in its channel's slot two cycles after the request. The read pointer moves
// one cycle after the read edge and is published in Gray code. While either reset is seen, both read pointers follow
// the synchronized write pointer.
module buffer_reader (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             group_reset_seen,
  input  logic             core_reset_seen,
  input  logic [3:0][7:0]  write_gray,
  input  logic [3:0]       channel_ready,
  input  logic [3:0]       word_done,
  output logic             read_enable,
  output logic [8:0]       read_address,
  input  logic [31:0]      read_data,
  output logic [3:0][7:0]  read_gray,
  output logic [3:0]       slot_valid,
  output logic [3:0][31:0] slot_data
);

  logic follow;

  assign follow = group_reset_seen || core_reset_seen;

  // Write pointers from the group side
  logic [3:0][7:0] write_gray_sync;
  logic [3:0][7:0] write_binary;

  for (genvar c = 0; c < 4; c++) begin : g_write_sync
    sync_2ff #(.WIDTH(8)) u_write_sync (
      .clk(clk),
      .reset_n(1'b1),
      .data_in(write_gray[c]),
      .data_out(write_gray_sync[c])
    );
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      write_binary[c][7] = write_gray_sync[c][7];
      for (int i = 6; i >= 0; i--) begin
        write_binary[c][i] = write_binary[c][i + 1] ^ write_gray_sync[c][i];
      end
    end
  end

  // Issue
  logic [3:0][7:0] issue_pointer;
  logic [3:0][7:0] issue_gray;
  logic [3:0]      busy;
  logic [3:0]      eligible;
  logic [1:0]      priority_channel;
  logic            grant_found;
  logic [1:0]      grant_channel;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      eligible[c] = !follow && !busy[c] && channel_ready[c] && issue_gray[c] != write_gray_sync[c];
    end
  end

  always_comb begin
    grant_found = 1'b0;
    grant_channel = priority_channel;
    for (int offset = 3; offset >= 0; offset--) begin
      if (eligible[2'(priority_channel + 2'(offset))]) begin
        grant_found = 1'b1;
        grant_channel = 2'(priority_channel + 2'(offset));
      end
    end
  end

  // Request register and the tags of reads in flight
  logic       tag_valid;
  logic [1:0] tag_channel;
  logic       data_valid;
  logic [1:0] data_channel;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_enable <= 1'b0;
      read_address <= 9'd0;
      priority_channel <= 2'd0;
      tag_valid <= 1'b0;
      tag_channel <= 2'd0;
      data_valid <= 1'b0;
      data_channel <= 2'd0;
      busy <= 4'd0;
      slot_valid <= 4'd0;
      slot_data <= '0;
    end else begin
      read_enable <= grant_found;
      if (grant_found) begin
        read_address <= {grant_channel, issue_pointer[grant_channel][6:0]};
        priority_channel <= grant_channel + 2'd1;
      end
      tag_valid <= read_enable && !group_reset_seen;
      tag_channel <= read_address[8:7];
      data_valid <= tag_valid && !group_reset_seen;
      data_channel <= tag_channel;
      for (int c = 0; c < 4; c++) begin
        if (group_reset_seen) begin
          busy[c] <= 1'b0;
          slot_valid[c] <= 1'b0;
        end else begin
          if (grant_found && grant_channel == 2'(c)) begin
            busy[c] <= 1'b1;
          end else if (word_done[c]) begin
            busy[c] <= 1'b0;
          end
          if (data_valid && data_channel == 2'(c)) begin
            slot_valid[c] <= 1'b1;
            slot_data[c] <= read_data;
          end else if (word_done[c]) begin
            slot_valid[c] <= 1'b0;
          end
        end
      end
    end
  end

  // Pointers, without reset. The published pointer moves one cycle after the read edge, as tag_valid marks.
  logic [3:0][7:0] release_pointer;
  logic [3:0][7:0] release_next;
  logic [3:0][7:0] issue_next;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (follow) begin
        issue_next[c] = write_binary[c];
        release_next[c] = write_binary[c];
      end else begin
        issue_next[c] = issue_pointer[c] + 8'(grant_found && grant_channel == 2'(c));
        release_next[c] = release_pointer[c] + 8'(tag_valid && tag_channel == 2'(c));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      issue_pointer[c] <= issue_next[c];
      issue_gray[c] <= issue_next[c] ^ (issue_next[c] >> 1);
      release_pointer[c] <= release_next[c];
      read_gray[c] <= release_next[c] ^ (release_next[c] >> 1);
    end
  end

endmodule
