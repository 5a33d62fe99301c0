// End-to-end unit testbench of dsmac_group, driven by one case folder of gen_cases.py (+case=PATH)
`timescale 1ps / 1ps
module dsmac_group_tb;

  localparam int  CORE_HALF = 4167;
  localparam int  GRP_HALF = 8990;
  localparam int  RESET_TIME = 400000;
  localparam int  MAX_BYTES = 65536;
  localparam int  MAX_WORDS = 16384;
  localparam int  MAX_FRAME = 260;
  localparam real LATENCY_LIMIT = 4 * 17.98 + 7 * 8.333;

  logic        grp_clk;
  logic        grp_rst_n;
  logic [31:0] demod_data;
  logic [3:0]  demod_valid;
  logic [3:0]  demod_sync;
  logic [3:0]  demod_error;
  logic        core_clk;
  logic        core_rst_n;
  logic [7:0]  scan_out;
  logic        frm_valid;
  logic        frm_ready;
  logic [63:0] frm_data;
  logic [1:0]  frm_channel;
  logic        frm_first;
  logic        frm_last;
  logic [2:0]  frm_bytes;
  logic [1:0]  frm_status;
  logic        cfg_valid;
  logic        cfg_ready;
  logic        cfg_write;
  logic [9:0]  cfg_address;
  logic [31:0] cfg_write_data;
  logic        cfg_read_valid;
  logic [31:0] cfg_read_data;

  dsmac_group dut (
    .grp_clk(grp_clk),
    .grp_rst_n(grp_rst_n),
    .demod_data(demod_data),
    .demod_valid(demod_valid),
    .demod_sync(demod_sync),
    .demod_error(demod_error),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_clk(1'b0),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .frm_valid(frm_valid),
    .frm_ready(frm_ready),
    .frm_data(frm_data),
    .frm_channel(frm_channel),
    .frm_first(frm_first),
    .frm_last(frm_last),
    .frm_bytes(frm_bytes),
    .frm_status(frm_status),
    .cfg_valid(cfg_valid),
    .cfg_ready(cfg_ready),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_write_data(cfg_write_data),
    .cfg_read_valid(cfg_read_valid),
    .cfg_read_data(cfg_read_data)
  );

  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    grp_clk = 1'b0;
    #1234;
    forever #(GRP_HALF) grp_clk = ~grp_clk;
  end

  // Case
  string       folder;
  int          rate;
  int          ready_percent;
  int          strict;
  int          group_reset_ns;
  int          core_reset_ns;
  int          calm_ns;
  int          errors;
  bit          in_reset_window;
  logic [11:0] stream [4][MAX_BYTES];
  int          stream_length [4];
  logic [79:0] expect_word [4][MAX_WORDS];
  logic [11:0] load_bytes [MAX_BYTES];
  logic [79:0] load_words [MAX_WORDS];
  int          expect_length [4];
  logic [41:0] config_entry [256];
  int          config_length;
  logic [15:0] expect_counter [32];

  function automatic int count_entries(string path);
    int    handle;
    int    lines;
    string text;
    lines = 0;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("dsmac_group_tb ERROR cannot open %s", path);
      $finish;
    end
    while ($fgets(text, handle) > 0) begin
      lines++;
    end
    $fclose(handle);
    return lines;
  endfunction

  task automatic load_case();
    int handle;
    int fields;
    if (!$value$plusargs("case=%s", folder)) begin
      $display("dsmac_group_tb ERROR no +case=");
      $finish;
    end
    handle = $fopen({folder, "/case.txt"}, "r");
    if (handle == 0) begin
      $display("dsmac_group_tb ERROR cannot open %s/case.txt", folder);
      $finish;
    end
    fields = $fscanf(handle, "%d %d %d %d %d %d", rate, ready_percent, strict, group_reset_ns, core_reset_ns, calm_ns);
    $fclose(handle);
    if (fields != 6) begin
      $display("dsmac_group_tb ERROR bad case.txt");
      $finish;
    end
    for (int c = 0; c < 4; c++) begin
      stream_length[c] = count_entries($sformatf("%s/channel_%0d.hex", folder, c));
      expect_length[c] = count_entries($sformatf("%s/expect_%0d.hex", folder, c));
      if (stream_length[c] > 0) begin
        $readmemh($sformatf("%s/channel_%0d.hex", folder, c), load_bytes, 0, stream_length[c] - 1);
        for (int i = 0; i < stream_length[c]; i++) begin
          stream[c][i] = load_bytes[i];
        end
      end
      if (expect_length[c] > 0) begin
        $readmemh($sformatf("%s/expect_%0d.hex", folder, c), load_words, 0, expect_length[c] - 1);
        for (int i = 0; i < expect_length[c]; i++) begin
          expect_word[c][i] = load_words[i];
        end
      end
    end
    config_length = count_entries({folder, "/config.hex"});
    if (config_length > 0) begin
      $readmemh({folder, "/config.hex"}, config_entry, 0, config_length - 1);
    end
    $readmemh({folder, "/counters.hex"}, expect_counter);
  endtask

  // Random source shared by the drivers
  int unsigned seed;

  // Configuration port
  task automatic cfg_access(input logic write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] read_value);
    @(negedge core_clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_address = address;
    cfg_write_data = data;
    @(posedge core_clk);
    while (!cfg_ready) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    cfg_valid = 1'b0;
    read_value = 32'd0;
    if (!write) begin
      for (int wait_cycles = 0; wait_cycles < 6; wait_cycles++) begin
        @(posedge core_clk);
        if (cfg_read_valid) begin
          read_value = cfg_read_data;
          if (wait_cycles < 1 || wait_cycles > 3) begin
            $display("dsmac_group_tb ERROR read data %0d cycles after the request", wait_cycles + 1);
            errors++;
          end
          break;
        end
        if (wait_cycles == 5) begin
          $display("dsmac_group_tb ERROR no cfg_read_valid for address %03x", address);
          errors++;
        end
      end
    end
  endtask

  task automatic configure();
    logic [31:0] unused;
    for (int i = 0; i < config_length; i++) begin
      cfg_access(1'b1, config_entry[i][41:32], config_entry[i][31:0], unused);
    end
  endtask

  // Demodulator drivers
  int  sent [4];
  bit  traffic_on;

  always @(posedge grp_clk) begin
    #100;
    for (int c = 0; c < 4; c++) begin
      if (traffic_on && sent[c] < stream_length[c] && ($urandom() % 100) < rate) begin
        demod_valid[c] <= 1'b1;
        demod_data[8 * c +: 8] <= stream[c][sent[c]][7:0];
        demod_sync[c] <= stream[c][sent[c]][8];
        demod_error[c] <= stream[c][sent[c]][9];
        sent[c] <= sent[c] + 1;
      end else begin
        demod_valid[c] <= 1'b0;
        demod_data[8 * c +: 8] <= 8'hXX;
        demod_sync[c] <= 1'b0;
        demod_error[c] <= 1'b0;
      end
    end
  end

  // frm_ready
  always @(posedge core_clk) begin
    #100;
    frm_ready <= ($urandom() % 100) < ready_percent;
  end

  // Output checker
  int          taken [4];
  int          frames_good [4];
  int          frames_failed [4];
  int          frames_aborted [4];
  logic [79:0] received [4][MAX_FRAME];
  int          received_length [4];
  bit          in_frame [4];

  function automatic bit word_matches(logic [79:0] expected, logic [79:0] got);
    logic [63:0] mask;
    if (expected[79] != got[79] || expected[78] != got[78]) begin
      return 1'b0;
    end
    if (expected[79]) begin
      return expected[63:0] == got[63:0];
    end
    if (expected[78] && (expected[77:76] != got[77:76] || expected[74:72] != got[74:72])) begin
      return 1'b0;
    end
    if (!expected[75]) begin
      return 1'b1;
    end
    mask = expected[78] ? 64'hFFFF_FFFF_FFFF_FFFF >> (8 * (7 - expected[74:72])) : 64'hFFFF_FFFF_FFFF_FFFF;
    return (expected[63:0] & mask) == (got[63:0] & mask);
  endfunction

  // Loose checking: a good frame must be one of the expected frames at or after the current position
  task automatic check_frame(int c);
    int  position;
    bit  found;
    logic [79:0] last_word;
    last_word = received[c][received_length[c] - 1];
    if (last_word[77:76] == 2'd2) begin
      frames_aborted[c]++;
      return;
    end
    if (last_word[77:76] == 2'd1) begin
      frames_failed[c]++;
      return;
    end
    frames_good[c]++;
    position = taken[c];
    found = 1'b0;
    while (!found && position < expect_length[c]) begin
      if (expect_word[c][position][79] && expect_word[c][position][77:76] == 2'd0) begin
        found = 1'b1;
        for (int w = 0; w < received_length[c]; w++) begin
          if (position + w >= expect_length[c] || !word_matches(expect_word[c][position + w], received[c][w])) begin
            found = 1'b0;
          end
        end
        if (found) begin
          taken[c] = position + received_length[c];
        end
      end
      position++;
    end
    if (!found) begin
      $display("dsmac_group_tb ERROR channel %0d good frame of %0d words matches no expected frame",
               c, received_length[c]);
      errors++;
    end
  endtask

  always @(posedge core_clk) begin
    if (core_rst_n && frm_valid && frm_ready) begin
      automatic int c = frm_channel;
      automatic logic [79:0] got = {frm_first, frm_last, frm_status, 1'b0, frm_bytes, 8'd0, frm_data};
      if (frm_first && in_frame[c]) begin
        $display("dsmac_group_tb ERROR channel %0d descriptor inside a frame", c);
        errors++;
      end
      if (!frm_first && !in_frame[c]) begin
        $display("dsmac_group_tb ERROR channel %0d data word outside a frame", c);
        errors++;
      end
      if (strict) begin
        if (taken[c] >= expect_length[c]) begin
          $display("dsmac_group_tb ERROR channel %0d word beyond the expected %0d", c, expect_length[c]);
          errors++;
        end else if (!word_matches(expect_word[c][taken[c]], got)) begin
          $display("dsmac_group_tb ERROR channel %0d word %0d: got %h expected %h", c, taken[c], got,
                   expect_word[c][taken[c]]);
          errors++;
        end
        taken[c]++;
        if (frm_last) begin
          case (frm_status)
            2'd0: frames_good[c]++;
            2'd1: frames_failed[c]++;
            default: frames_aborted[c]++;
          endcase
        end
      end else begin
        if (frm_first) begin
          received_length[c] = 0;
        end
        if (received_length[c] < MAX_FRAME) begin
          received[c][received_length[c]] = got;
          received_length[c]++;
        end
        if (frm_last) begin
          check_frame(c);
        end
      end
      in_frame[c] = frm_first || (in_frame[c] && !frm_last);
    end
  end

  // Gray pointers as seen by the other side move by at most one bit a cycle. The read pointer is set to the write
  // pointer while either reset is seen in core and may then jump, which the group side ignores in that window.
  logic [3:0][7:0] write_seen_previous;
  logic [3:0][7:0] read_seen_previous;
  int              read_jumps;

  always @(posedge core_clk) begin
    for (int c = 0; c < 4; c++) begin
      if ($countones(dut.u_buffer_reader.write_gray_sync[c] ^ write_seen_previous[c]) > 1 && $time > RESET_TIME) begin
        $display("dsmac_group_tb ERROR channel %0d write pointer moved by more than one Gray step", c);
        errors++;
      end
      write_seen_previous[c] = dut.u_buffer_reader.write_gray_sync[c];
    end
  end

  always @(posedge grp_clk) begin
    for (int c = 0; c < 4; c++) begin
      if ($countones(dut.u_buffer_writer.read_gray_sync[c] ^ read_seen_previous[c]) > 1 && $time > RESET_TIME) begin
        read_jumps++;
        if (!in_reset_window) begin
          $display("dsmac_group_tb ERROR channel %0d read pointer moved by more than one Gray step", c);
          errors++;
        end
      end
      read_seen_previous[c] = dut.u_buffer_writer.read_gray_sync[c];
    end
  end

  // Word latency from the last byte at the pin to the deframer capture register. Both ends are sampled on the falling
  // edge: a word offered then had its last byte registered at the last rising edge and driven after the one before.
  realtime pin_time [4][$];
  realtime worst_latency;
  realtime grp_edge [2];
  realtime core_edge;

  always @(posedge grp_clk) begin
    grp_edge[1] = grp_edge[0];
    grp_edge[0] = $realtime;
  end

  always @(posedge core_clk) begin
    core_edge = $realtime;
  end

  function automatic bit word_offered(int c);
    case (c)
      0: return dut.g_ingest[0].u_ingest.word_valid;
      1: return dut.g_ingest[1].u_ingest.word_valid;
      2: return dut.g_ingest[2].u_ingest.word_valid;
      default: return dut.g_ingest[3].u_ingest.word_valid;
    endcase
  endfunction

  always @(negedge grp_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (word_offered(c)) begin
        pin_time[c].push_back(grp_edge[1]);
      end
    end
  end

  always @(negedge core_clk) begin
    if (dut.u_buffer_reader.data_valid && core_rst_n && grp_rst_n) begin
      automatic int c = dut.u_buffer_reader.data_channel;
      if (pin_time[c].size() > 0) begin
        automatic realtime latency = (core_edge - pin_time[c].pop_front()) / 1000.0;
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        if (trace && latency > LATENCY_LIMIT) begin
          $display("dsmac_group_tb trace %0t latency %0.1f ns on channel %0d", $time, latency, c);
        end
      end
    end
  end

  // Resets in mid-traffic

  task automatic reset_pulse(input bit group);
    if (group) begin
      grp_rst_n = 1'b0;
    end else begin
      core_rst_n = 1'b0;
    end
    in_reset_window = 1'b1;
    #(RESET_TIME);
    if (group) begin
      grp_rst_n = 1'b1;
    end else begin
      core_rst_n = 1'b1;
    end
    for (int c = 0; c < 4; c++) begin
      pin_time[c].delete();
      if (!group) begin
        in_frame[c] = 1'b0;
      end
    end
  endtask

  task automatic after_core_reset();
    logic [31:0] value;
    // An access in the first cycle after the reset ends waits for cfg_ready
    cfg_access(1'b1, 10'h105, 32'h0001_4321, value);
    cfg_access(1'b0, 10'h105, 32'd0, value);
    if (value != 32'h0001_4321) begin
      $display("dsmac_group_tb ERROR SAID entry after core reset reads %h", value);
      errors++;
    end
    cfg_access(1'b0, 10'h1A0, 32'd0, value);
    if (value != 32'h4752_5030) begin
      $display("dsmac_group_tb ERROR GROUP_ID reads %h", value);
      errors++;
    end
    #(50000);
    in_reset_window = 1'b0;
  endtask

  int total_expected;
  int total_taken;

  // Trace of the output stage with +trace
  bit trace;

  always @(posedge core_clk) begin
    if (trace && dut.u_frame_output.result_valid && dut.u_frame_output.result_ready) begin
      $display("dsmac_group_tb trace %0t result ch %0d bytes %0d last %0d data %h", $time,
               dut.u_frame_output.result_channel, dut.u_frame_output.result_bytes, dut.u_frame_output.result_last,
               dut.u_frame_output.result_data);
    end
    for (int c = 0; c < 4; c++) begin
      if (trace && dut.engine_block_valid[c] && dut.engine_block_ready[c]) begin
        $display("dsmac_group_tb trace %0t block ch %0d bytes %0d first %0d last %0d mode %0d data %h", $time, c,
                 dut.engine_block_bytes[c], dut.engine_block_first[c], dut.engine_block_last[c],
                 dut.engine_block_mode[c], dut.engine_block_data[c]);
      end
    end
    if (trace && dut.u_buffer_reader.read_enable) begin
      $display("dsmac_group_tb trace %0t read issue %h", $time, dut.u_buffer_reader.read_address);
    end
    if (trace && dut.u_buffer_reader.write_gray_sync[0] != write_seen_previous[0]) begin
      $display("dsmac_group_tb trace %0t write pointer seen %h", $time, dut.u_buffer_reader.write_gray_sync[0]);
    end
    if (trace && dut.u_frame_output.step) begin
      $display("dsmac_group_tb trace %0t step ch %0d block left %0d frame left %0d fill %0d wide %0d", $time,
               dut.u_frame_output.channel, dut.u_frame_output.hold_block_left, dut.u_frame_output.hold_frame_left,
               dut.u_frame_output.hold_fill, dut.u_frame_output.wide);
    end
  end

  // Watchdog, so that a hang fails the case
  initial begin
    #(64'd50_000_000_000);
    $display("dsmac_group_tb ERROR timeout, bytes sent %0d %0d %0d %0d of %0d %0d %0d %0d", sent[0], sent[1], sent[2],
             sent[3], stream_length[0], stream_length[1], stream_length[2], stream_length[3]);
    $display("dsmac_group_tb FAIL");
    $finish;
  end

  initial begin
    forever begin
      #(64'd100_000_000);
      $display("dsmac_group_tb progress %0t ps: sent %0d %0d %0d %0d taken %0d %0d %0d %0d", $time, sent[0], sent[1],
               sent[2], sent[3], taken[0], taken[1], taken[2], taken[3]);
    end
  end

  initial begin
    logic [31:0] value;
    errors = 0;
    seed = $urandom(1);
    traffic_on = 1'b0;
    in_reset_window = 1'b0;
    worst_latency = 0.0;
    read_jumps = 0;
    grp_rst_n = 1'b0;
    core_rst_n = 1'b0;
    demod_valid = 4'd0;
    demod_sync = 4'd0;
    demod_error = 4'd0;
    demod_data = 32'd0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_address = 10'd0;
    cfg_write_data = 32'd0;
    frm_ready = 1'b0;
    for (int c = 0; c < 4; c++) begin
      sent[c] = 0;
      taken[c] = 0;
      in_frame[c] = 1'b0;
      received_length[c] = 0;
    end
    load_case();
    trace = $test$plusargs("trace");
    #(RESET_TIME);
    grp_rst_n = 1'b1;
    core_rst_n = 1'b1;
    configure();
    traffic_on = 1'b1;

    fork
      begin
        if (calm_ns > 0) begin
          #(calm_ns * 1000);
          rate = 12;
          ready_percent = 100;
        end
      end
      begin
        if (group_reset_ns > 0) begin
          #(group_reset_ns * 1000);
          reset_pulse(1'b1);
          #(50000);
          in_reset_window = 1'b0;
        end
      end
      begin
        if (core_reset_ns > 0) begin
          #(core_reset_ns * 1000);
          reset_pulse(1'b0);
          after_core_reset();
        end
      end
    join

    // Run until every byte is in and the output has been quiet for a while
    for (int c = 0; c < 4; c++) begin
      while (sent[c] < stream_length[c]) begin
        @(posedge grp_clk);
      end
    end
    begin
      int quiet;
      quiet = 0;
      while (quiet < 20000) begin
        @(posedge core_clk);
        quiet = frm_valid ? 0 : quiet + 1;
      end
    end

    total_expected = 0;
    total_taken = 0;
    for (int c = 0; c < 4; c++) begin
      total_expected += expect_length[c];
      total_taken += taken[c];
      if (strict && taken[c] != expect_length[c]) begin
        $display("dsmac_group_tb ERROR channel %0d took %0d of %0d expected words", c, taken[c], expect_length[c]);
        errors++;
      end
      $display("dsmac_group_tb channel %0d: %0d good, %0d failed, %0d aborted frames, %0d of %0d expected words",
               c, frames_good[c], frames_failed[c], frames_aborted[c], taken[c], expect_length[c]);
    end

    // Counters
    for (int k = 0; k < 32; k++) begin
      cfg_access(1'b0, 10'h180 + 10'(k), 32'd0, value);
      if (strict && value[15:0] != expect_counter[k]) begin
        $display("dsmac_group_tb ERROR channel %0d counter %0d reads %0d, expected %0d", k / 8, k % 8, value[15:0],
                 expect_counter[k]);
        errors++;
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (!strict && taken[c] != expect_length[c]) begin
        $display("dsmac_group_tb ERROR channel %0d did not recover: last good frame ends at word %0d of %0d", c,
                 taken[c], expect_length[c]);
        errors++;
      end
    end

    $display("dsmac_group_tb worst word latency %0.1f ns (limit %0.1f), %0d read pointer jumps in resets",
             worst_latency, LATENCY_LIMIT, read_jumps);
    // The bound holds without contention, so it is checked when a single channel carries traffic
    if ((stream_length[1] + stream_length[2] + stream_length[3]) == 0 && worst_latency > LATENCY_LIMIT) begin
      $display("dsmac_group_tb ERROR word latency above the limit");
      errors++;
    end
    $display("dsmac_group_tb %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
