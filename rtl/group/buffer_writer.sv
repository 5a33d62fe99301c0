// Write side of the channel buffer. The four ingests share port A round-robin, each behind a one-word holding register,
// and channel c writes words 128c to 128c+127. A channel's write pointer moves one cycle after the write edge of its
// word and is published in Gray code. The pointer flops have no asynchronous reset. They hold through a group reset and
// clear only while both resets are seen, so the core side never sees them jump.
module buffer_writer (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             group_reset_seen,
  input  logic             core_reset_seen,
  input  logic [3:0]       word_valid,
  input  logic [3:0][31:0] word_data,
  input  logic [3:0][7:0]  read_gray,
  output logic [3:0]       room,
  output logic             write_enable,
  output logic [8:0]       write_address,
  output logic [31:0]      write_data,
  output logic [3:0][7:0]  write_gray
);

  localparam logic [7:0] ROOM_LIMIT = 8'd81;

  // Read pointers from the core side
  logic [3:0][7:0] read_gray_sync;
  logic [3:0][7:0] read_binary;

  for (genvar c = 0; c < 4; c++) begin : g_read_sync
    sync_2ff #(.WIDTH(8)) u_read_sync (
      .clk(clk),
      .reset_n(1'b1),
      .data_in(read_gray[c]),
      .data_out(read_gray_sync[c])
    );
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      read_binary[c][7] = read_gray_sync[c][7];
      for (int i = 6; i >= 0; i--) begin
        read_binary[c][i] = read_binary[c][i + 1] ^ read_gray_sync[c][i];
      end
    end
  end

  // Word holding registers. A channel offers a word at most every fourth cycle and the round-robin grants it within
  // three more cycles, so one register a channel is enough.
  logic [3:0][31:0] held_word;
  logic [3:0]       held;
  logic [3:0]       request;
  logic [3:0]       grant;
  logic [1:0]       priority_channel;
  logic             grant_found;
  logic [1:0]       grant_channel;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      request[c] = !core_reset_seen && (held[c] || word_valid[c]);
    end
  end

  always_comb begin
    grant_found = 1'b0;
    grant_channel = priority_channel;
    for (int offset = 3; offset >= 0; offset--) begin
      if (request[2'(priority_channel + 2'(offset))]) begin
        grant_found = 1'b1;
        grant_channel = 2'(priority_channel + 2'(offset));
      end
    end
    grant = grant_found ? 4'(1) << grant_channel : 4'd0;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      held_word <= '0;
      held <= '0;
      priority_channel <= 2'd0;
    end else begin
      if (grant_found) begin
        priority_channel <= grant_channel + 2'd1;
      end
      for (int c = 0; c < 4; c++) begin
        if (core_reset_seen) begin
          held[c] <= 1'b0;
        end else if (word_valid[c] && (held[c] || !grant[c])) begin
          held[c] <= 1'b1;
          held_word[c] <= word_data[c];
        end else if (grant[c]) begin
          held[c] <= 1'b0;
        end
      end
    end
  end

  // A word may never arrive while the previous one of its channel still waits
  for (genvar c = 0; c < 4; c++) begin : g_no_overrun
    no_overrun: assert property (@(posedge clk) !reset_n || !(word_valid[c] && held[c] && !grant[c]));
  end

  // Port A request register
  logic [3:0][7:0] next_address;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
      write_address <= 9'd0;
      write_data <= 32'd0;
    end else begin
      write_enable <= grant_found;
      if (grant_found) begin
        write_address <= {grant_channel, next_address[grant_channel][6:0]};
        write_data <= held[grant_channel] ? held_word[grant_channel] : word_data[grant_channel];
      end
    end
  end

  // Pointers, without reset
  logic [3:0]      written;
  logic [3:0][7:0] write_pointer;
  logic [3:0][7:0] write_pointer_next;
  logic            both_seen;

  assign both_seen = group_reset_seen && core_reset_seen;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      write_pointer_next[c] = both_seen ? 8'd0 : write_pointer[c] + 8'(written[c]);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      written[c] <= write_enable && write_address[8:7] == 2'(c);
      write_pointer[c] <= write_pointer_next[c];
      write_gray[c] <= write_pointer_next[c] ^ (write_pointer_next[c] >> 1);
      if (group_reset_seen || core_reset_seen) begin
        next_address[c] <= write_pointer_next[c];
      end else if (grant[c]) begin
        next_address[c] <= next_address[c] + 8'd1;
      end
    end
  end

  // Room for a whole packet, counting a word still held
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      room[c] = 8'(next_address[c] + 8'(held[c]) - read_binary[c]) <= ROOM_LIMIT;
    end
  end

endmodule
