// Unit testbench of the channel buffer crossing: buffer_writer, the two-port SRAM and buffer_reader under each reset
`timescale 1ps / 1ps
module pointer_crossing_tb;

  localparam int CORE_HALF = 4167;
  localparam int GRP_HALF = 8990;
  localparam int RESET_TIME = 400000;

  logic             grp_clk;
  logic             core_clk;
  logic             grp_rst_n;
  logic             core_rst_n;
  logic             grp_reset_n;
  logic             core_reset_n;
  logic             grp_pin_in_grp;
  logic             core_pin_in_grp;
  logic             grp_pin_in_core;
  logic             core_pin_in_core;
  logic [3:0]       word_valid;
  logic [3:0][31:0] word_data;
  logic [3:0]       room;
  logic             write_enable;
  logic [8:0]       write_address;
  logic [31:0]      write_data;
  logic [3:0][7:0]  write_gray;
  logic [3:0][7:0]  read_gray;
  logic             read_enable;
  logic [8:0]       read_address;
  logic [31:0]      read_data;
  logic [3:0]       channel_ready;
  logic [3:0]       word_done;
  logic [3:0]       slot_valid;
  logic [3:0][31:0] slot_data;

  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    grp_clk = 1'b0;
    #777;
    forever #(GRP_HALF) grp_clk = ~grp_clk;
  end

  reset_sync u_grp_reset_sync (.clk(grp_clk), .reset_n(grp_rst_n), .scan_mode(1'b0), .sync_reset_n(grp_reset_n));
  reset_sync u_core_reset_sync (.clk(core_clk), .reset_n(core_rst_n), .scan_mode(1'b0), .sync_reset_n(core_reset_n));
  sync_2ff u_grp_seen_grp (.clk(grp_clk), .reset_n(1'b1), .data_in(grp_rst_n), .data_out(grp_pin_in_grp));
  sync_2ff u_core_seen_grp (.clk(grp_clk), .reset_n(1'b1), .data_in(core_rst_n), .data_out(core_pin_in_grp));
  sync_2ff u_grp_seen_core (.clk(core_clk), .reset_n(1'b1), .data_in(grp_rst_n), .data_out(grp_pin_in_core));
  sync_2ff u_core_seen_core (.clk(core_clk), .reset_n(1'b1), .data_in(core_rst_n), .data_out(core_pin_in_core));

  buffer_writer u_writer (
    .clk(grp_clk),
    .reset_n(grp_reset_n),
    .group_reset_seen(!grp_pin_in_grp),
    .core_reset_seen(!core_pin_in_grp),
    .word_valid(word_valid),
    .word_data(word_data),
    .read_gray(read_gray),
    .room(room),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .write_gray(write_gray)
  );

  sram_2p_512x32 u_sram (
    .write_clk(grp_clk),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .read_clk(core_clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data)
  );

  buffer_reader u_reader (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .group_reset_seen(!grp_pin_in_core),
    .core_reset_seen(!core_pin_in_core),
    .write_gray(write_gray),
    .channel_ready(channel_ready),
    .word_done(word_done),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .read_gray(read_gray),
    .slot_valid(slot_valid),
    .slot_data(slot_data)
  );

  // Source: bursts of 47 numbered words a channel, admitted only with room, as the ingest does. A word carries
  // {channel, epoch, number}, and the epoch changes with every reset so that stale words can be told apart.
  int          errors;
  int          epoch;
  int          position [4];
  int          next_number [4];
  bit          admitted [4];
  int          delivered [4];
  int          last_number [4];
  int          last_epoch [4];
  bit          reset_window;
  int          gap_cycles;
  int          cooldown [4];

  always @(posedge grp_clk) begin
    #100;
    for (int c = 0; c < 4; c++) begin
      word_valid[c] <= 1'b0;
      if (!grp_reset_n || !core_pin_in_grp) begin
        admitted[c] = 1'b0;
        position[c] = 0;
      end else if (cooldown[c] > 0) begin
        cooldown[c]--;
      end else if (($urandom() % 4) == 0 || gap_cycles == 0) begin
        // an ingest finishes a word every fourth byte at most
        cooldown[c] = 3;
        if (position[c] == 0) begin
          admitted[c] = room[c];
        end
        if (admitted[c]) begin
          word_valid[c] <= 1'b1;
          word_data[c] <= {2'(c), 6'(epoch), 24'(next_number[c])};
          next_number[c]++;
        end
        position[c] = position[c] == 46 ? 0 : position[c] + 1;
      end
    end
  end

  // Sink: takes a slot some cycles after it fills, sometimes holding channels back
  always @(posedge core_clk) begin
    #100;
    for (int c = 0; c < 4; c++) begin
      channel_ready[c] <= ($urandom() % 8) != 0;
      word_done[c] <= slot_valid[c] && !word_done[c] && ($urandom() % 3) == 0;
    end
  end

  // Words of one channel arrive in order, once each, and without gaps outside a reset
  always @(posedge core_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (word_done[c] && slot_valid[c]) begin
        automatic int channel = slot_data[c][31:30];
        automatic int word_epoch = slot_data[c][29:24];
        automatic int number = slot_data[c][23:0];
        delivered[c]++;
        if (channel != c) begin
          $display("pointer_crossing_tb ERROR channel %0d got a word of channel %0d", c, channel);
          errors++;
        end else if (word_epoch == last_epoch[c] && number <= last_number[c]) begin
          $display("pointer_crossing_tb ERROR channel %0d word %0d read again or out of order after %0d", c, number,
                   last_number[c]);
          errors++;
        end else if (word_epoch == last_epoch[c] && number != last_number[c] + 1 && !reset_window) begin
          $display("pointer_crossing_tb ERROR channel %0d lost words %0d to %0d", c, last_number[c] + 1, number - 1);
          errors++;
        end else if (word_epoch < epoch) begin
          // a reset empties the buffer, so no word written before it may come out after it
          $display("pointer_crossing_tb ERROR channel %0d word of epoch %0d delivered after the reset of epoch %0d", c,
                   word_epoch, epoch);
          errors++;
        end else if (word_epoch < last_epoch[c]) begin
          $display("pointer_crossing_tb ERROR channel %0d stale word of epoch %0d after epoch %0d", c, word_epoch,
                   last_epoch[c]);
          errors++;
        end
        last_number[c] = number;
        last_epoch[c] = word_epoch;
      end
    end
  end

  // Pointers seen by the other side move by one Gray step at most, except the read pointer while the core side
  // follows the write pointer in a reset
  logic [3:0][7:0] write_previous;
  logic [3:0][7:0] read_previous;
  int              read_jumps;

  always @(posedge core_clk) begin
    for (int c = 0; c < 4; c++) begin
      if ($countones(u_reader.write_gray_sync[c] ^ write_previous[c]) > 1 && $time > 2 * RESET_TIME) begin
        $display("pointer_crossing_tb ERROR channel %0d write pointer moved by more than one Gray step", c);
        errors++;
      end
      write_previous[c] = u_reader.write_gray_sync[c];
    end
  end

  always @(posedge grp_clk) begin
    for (int c = 0; c < 4; c++) begin
      if ($countones(u_writer.read_gray_sync[c] ^ read_previous[c]) > 1 && $time > 2 * RESET_TIME) begin
        read_jumps++;
        if (!reset_window) begin
          $display("pointer_crossing_tb ERROR channel %0d read pointer moved by more than one Gray step", c);
          errors++;
        end
      end
      read_previous[c] = u_writer.read_gray_sync[c];
    end
  end

  // The write side never overruns unread words: the fill level stays within the 128 words of a channel
  always @(posedge grp_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (grp_reset_n && core_pin_in_grp && grp_pin_in_grp
          && 8'(u_writer.next_address[c] - u_writer.read_binary[c]) > 8'd128) begin
        $display("pointer_crossing_tb ERROR channel %0d holds more than 128 words", c);
        errors++;
      end
    end
  end

  task automatic pulse(input bit group);
    reset_window = 1'b1;
    if (group) begin
      grp_rst_n = 1'b0;
    end else begin
      core_rst_n = 1'b0;
    end
    #(RESET_TIME);
    epoch++;
    if (group) begin
      grp_rst_n = 1'b1;
    end else begin
      core_rst_n = 1'b1;
    end
    #(RESET_TIME);
    reset_window = 1'b0;
  endtask

  initial begin
    errors = 0;
    epoch = 0;
    read_jumps = 0;
    reset_window = 1'b1;
    gap_cycles = 1;
    word_valid = 4'd0;
    word_data = '0;
    channel_ready = 4'd0;
    word_done = 4'd0;
    for (int c = 0; c < 4; c++) begin
      position[c] = 0;
      cooldown[c] = 0;
      next_number[c] = 0;
      admitted[c] = 1'b0;
      delivered[c] = 0;
      last_number[c] = -1;
      last_epoch[c] = 0;
    end
    grp_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #(RESET_TIME);
    grp_rst_n = 1'b1;
    core_rst_n = 1'b1;
    #(RESET_TIME);
    reset_window = 1'b0;

    // Each reset alone in mid-traffic, several times, with the buffer at different fill levels
    for (int round = 0; round < 6; round++) begin
      gap_cycles = round % 2;
      #(64'd20_000_000 + 64'($urandom() % 3_000_000));
      pulse(round % 2 == 0);
    end
    #(64'd20_000_000);

    $display("pointer_crossing_tb delivered %0d %0d %0d %0d words, %0d read pointer jumps inside resets", delivered[0],
             delivered[1], delivered[2], delivered[3], read_jumps);
    for (int c = 0; c < 4; c++) begin
      if (delivered[c] < 1000) begin
        $display("pointer_crossing_tb ERROR channel %0d delivered only %0d words", c, delivered[c]);
        errors++;
      end
    end
    $display("pointer_crossing_tb %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
