// Unit testbench of the packet buffer: writer, page pool, descriptor store, release and stream output
`timescale 1ns / 1ps

module tb_buffer;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  longint cycle = 0;

  always #4.1665 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Device under test
  logic [3:0]       frm_valid;
  logic [3:0]       frm_ready;
  logic [3:0][63:0] frm_data;
  logic [3:0][1:0]  frm_channel;
  logic [3:0]       frm_first;
  logic [3:0]       frm_last;
  logic [3:0][1:0]  frm_status;
  logic             arrival_valid;
  logic             arrival_ready;
  logic [7:0]       arrival_page;
  logic [19:0]      arrival_dsid;
  logic             arrival_dsid_present;
  logic [15:0]      arrival_seq;
  logic             arrival_seq_present;
  logic             arrival_scc;
  logic             arrival_failed;
  logic             desc_request;
  logic             desc_grant;
  logic             desc_write;
  logic [7:0]       desc_page;
  logic [63:0]      desc_write_data;
  logic [63:0]      desc_write_mask;
  logic [63:0]      desc_read_data;
  logic             release_valid;
  logic             release_ready;
  logic [7:0]       release_page;
  logic             release_discard;
  logic             m_axis_tvalid;
  logic             m_axis_tready;
  logic [63:0]      m_axis_tdata;
  logic [7:0]       m_axis_tkeep;
  logic             m_axis_tlast;
  logic [3:0]       m_axis_tuser;
  logic [8:0]       free_pages;
  logic             frame_sent_event;
  logic             no_page_event;
  logic             partition_failed_event;

  dsmac_buffer dut (.*);

  // Frame table
  localparam int MAX_FRAMES = 1 << 16;

  int          frame_length [MAX_FRAMES];
  int          frame_words [MAX_FRAMES];
  logic [1:0]  frame_status [MAX_FRAMES];
  int          frame_group [MAX_FRAMES];
  int          frame_channel [MAX_FRAMES];
  int          next_id = 1;
  int          channel_queue [16][$];
  bit          frame_seen [MAX_FRAMES];

  function automatic logic [63:0] descriptor_word(int id);
    logic [63:0] word;
    word = '0;
    word[19:0] = 20'(id);
    word[35:20] = 16'(id * 3);
    word[36] = id[0];
    word[37] = id[1] | id[2];
    word[38] = ~id[3];
    word[50:40] = 11'(frame_length[id]);
    word[55:54] = 2'(id);
    return word;
  endfunction

  function automatic logic [63:0] data_word(int id, int k);
    return {16'(id), 16'(k), 16'(id ^ (k * 40503)), 16'hC0DE};
  endfunction

  // Queue a frame of length bytes on channel {group, channel}. An aborted frame is cut to words_sent words.
  function automatic int add_frame(int group, int channel, int length, logic [1:0] status, int words_sent);
    int id;
    id = next_id;
    next_id++;
    frame_length[id] = length;
    frame_words[id] = 1 + (length + 7) / 8;
    if (words_sent > 0 && words_sent < frame_words[id]) begin
      frame_words[id] = words_sent;
    end
    frame_status[id] = status;
    frame_group[id] = group;
    frame_channel[id] = channel;
    channel_queue[group * 4 + channel].push_back(id);
    return id;
  endfunction

  // Test controls
  int  idle_percent = 0;
  int  tready_mode = 0;
  int  arrival_ready_percent = 100;
  bit  hold_release = 1'b0;
  bit  offer_during_reset = 1'b0;
  int  errors = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // Partition models. A script, when present, gives the channel order of a partition's words, and an
  // entry of -1 holds the partition until heads_open is set.
  int words_accepted = 0;
  int script [4][$];
  bit heads_open = 1'b0;

  for (genvar g = 0; g < 4; g++) begin : gen_partition
    int current_channel = -1;
    int word_index [4] = '{0, 0, 0, 0};

    always @(posedge clk) begin
      int choices [$];
      int pick;
      int id;
      if (!rst_n && !offer_during_reset) begin
        frm_valid[g] <= 1'b0;
        current_channel = -1;
        word_index = '{0, 0, 0, 0};
      end else begin
        if (rst_n && frm_valid[g] && frm_ready[g]) begin
          id = channel_queue[g * 4 + current_channel][0];
          word_index[current_channel]++;
          words_accepted++;
          if (word_index[current_channel] == frame_words[id]) begin
            void'(channel_queue[g * 4 + current_channel].pop_front());
            word_index[current_channel] = 0;
          end
        end
        if (script[g].size() != 0 && script[g][0] == -1 && heads_open) begin
          void'(script[g].pop_front());
        end
        if (!frm_valid[g] || frm_ready[g]) begin
          choices.delete();
          for (int c = 0; c < 4; c++) begin
            if (channel_queue[g * 4 + c].size() != 0) begin
              choices.push_back(c);
            end
          end
          if (script[g].size() != 0 && script[g][0] == -1) begin
            frm_valid[g] <= 1'b0;
          end else if (script[g].size() == 0 && (choices.size() == 0 || ($urandom_range(99) < idle_percent))) begin
            frm_valid[g] <= 1'b0;
          end else begin
            if (script[g].size() != 0) begin
              pick = script[g].pop_front();
            end else begin
              pick = choices[$urandom_range(choices.size() - 1)];
            end
            current_channel = pick;
            id = channel_queue[g * 4 + pick][0];
            frm_valid[g] <= 1'b1;
            frm_channel[g] <= 2'(pick);
            frm_first[g] <= (word_index[pick] == 0);
            frm_last[g] <= (word_index[pick] == frame_words[id] - 1);
            frm_status[g] <= (word_index[pick] == frame_words[id] - 1) ? frame_status[id] : 2'd0;
            if (word_index[pick] == 0) begin
              frm_data[g] <= descriptor_word(id) | (64'(pick) << 56);
            end else begin
              frm_data[g] <= data_word(id, word_index[pick]);
            end
          end
        end
      end
    end
  end

  // Resequencer model: checks each arrival, writes and reads back its descriptor, then releases it
  typedef struct {
    int         id;
    logic [7:0] page;
    bit         failed;
    int         step;
  } arrival_t;

  arrival_t arrivals [$];
  arrival_t releases [$];
  int       expected_out [$];
  int       arrival_count = 0;
  int       failed_arrivals = 0;
  int       no_page_arrivals = 0;
  int       no_page_events = 0;
  int       partition_failed_events = 0;
  int       frame_sent_events = 0;
  int       read_wait = 0;

  always @(posedge clk) begin
    arrival_t item;
    logic [63:0] expect_word;
    if (!rst_n) begin
      arrival_ready <= 1'b0;
      release_valid <= 1'b0;
      desc_request <= 1'b0;
      arrivals.delete();
      releases.delete();
      read_wait = 0;
    end else begin
      if (no_page_event) begin
        no_page_events++;
      end
      if (partition_failed_event) begin
        partition_failed_events++;
      end
      if (frame_sent_event) begin
        frame_sent_events++;
      end

      // Arrival
      if (arrival_valid && arrival_ready) begin
        item.id = int'(arrival_dsid);
        item.page = arrival_page;
        item.failed = arrival_failed;
        item.step = 0;
        arrival_count++;
        expect_word = descriptor_word(item.id);
        if (arrival_seq != expect_word[35:20] || arrival_scc != expect_word[36] || arrival_dsid_present != expect_word[37] || arrival_seq_present != expect_word[38]) begin
          fail($sformatf("arrival fields of frame %0d", item.id));
        end
        if (frame_status[item.id] != 2'd0 && !arrival_failed) begin
          fail($sformatf("frame %0d sent with status %0d arrived good", item.id, frame_status[item.id]));
        end
        if (arrival_failed) begin
          failed_arrivals++;
        end
        arrivals.push_back(item);
      end
      arrival_ready <= ($urandom_range(99) < arrival_ready_percent);

      // Descriptor read data, two cycles after the grant
      if (read_wait > 0) begin
        read_wait--;
        if (read_wait == 0) begin
          item = arrivals[0];
          expect_word = descriptor_word(item.id);
          if (desc_read_data[22:15] != (item.page ^ 8'h5A) || desc_read_data[27:23] != 5'(item.id)) begin
            fail($sformatf("link or context of frame %0d", item.id));
          end
          if (desc_read_data[12] != 1'b1) begin
            fail($sformatf("head flag of frame %0d", item.id));
          end
          if (desc_read_data[43:28] != expect_word[35:20] || desc_read_data[44] != expect_word[36] || desc_read_data[45] != expect_word[38] || desc_read_data[46] != expect_word[37] || desc_read_data[63:47] != '0) begin
            fail($sformatf("sequence fields of frame %0d: %h", item.id, desc_read_data));
          end
          if (item.failed && frame_status[item.id] == 2'd0) begin
            no_page_arrivals++;
            if (desc_read_data[14:13] != 2'd3) begin
              fail($sformatf("no-page status of frame %0d", item.id));
            end
          end else if (desc_read_data[14:13] != frame_status[item.id] && !(frame_status[item.id] != 2'd0 && desc_read_data[14:13] == 2'd3)) begin
            fail($sformatf("status of frame %0d", item.id));
          end
          releases.push_back(arrivals.pop_front());
        end
      end

      // Descriptor port: a masked write of link and context, then a read that checks both owners' fields
      if (desc_request && desc_grant) begin
        if (desc_write) begin
          arrivals[0].step = 1;
        end else begin
          arrivals[0].step = 2;
          read_wait = 2;
        end
      end
      desc_request <= 1'b0;
      if (arrivals.size() != 0 && arrivals[0].step < 2) begin
        desc_request <= 1'b1;
        desc_page <= arrivals[0].page;
        desc_write <= (arrivals[0].step == 0);
        desc_write_data <= (64'(arrivals[0].page ^ 8'h5A) << 15) | (64'(5'(arrivals[0].id)) << 23) | 64'hFFFF_7FFF_F000_7FFF;
        desc_write_mask <= 64'h0000_0000_0FFF_8000;
      end

      // Release in arrival order, failed frames as discards
      if (release_valid && release_ready) begin
        item = releases.pop_front();
        if (!item.failed) begin
          expected_out.push_back(item.id);
        end
      end
      if (!hold_release && releases.size() != 0) begin
        release_valid <= 1'b1;
        release_page <= releases[0].page;
        release_discard <= releases[0].failed;
      end else begin
        release_valid <= 1'b0;
      end
    end
  end

  // Stream monitor
  int          beat_index = 0;
  int          frames_out = 0;
  int          beats_out = 0;
  longint      first_valid_cycle = -1;
  longint      last_tlast_cycle = -1;
  bit          shown_valid = 1'b0;
  bit          shown_ready = 1'b0;
  logic [77:0] shown_beat;

  always @(posedge clk) begin
    int id;
    logic [63:0] expect_data;
    logic [7:0] expect_keep;
    bit expect_last;
    if (!rst_n) begin
      m_axis_tready <= 1'b0;
      shown_valid = 1'b0;
      beat_index = 0;
      expected_out.delete();
      if (m_axis_tvalid) begin
        fail("tvalid in reset");
      end
    end else begin
      if (shown_valid && !shown_ready) begin
        if (!m_axis_tvalid || shown_beat != {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser, 1'b1}) begin
          fail("beat changed or tvalid fell before the beat was taken");
        end
      end
      shown_valid = m_axis_tvalid;
      shown_ready = m_axis_tready;
      shown_beat = {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser, 1'b1};
      if (m_axis_tvalid && first_valid_cycle < 0) begin
        first_valid_cycle = cycle;
      end
      if (m_axis_tvalid && m_axis_tready) begin
        beats_out++;
        if (expected_out.size() == 0) begin
          fail("beat with no frame released");
        end else begin
          id = expected_out[0];
          expect_last = (beat_index == frame_words[id] - 1);
          expect_keep = 8'hFF;
          if (beat_index == 0) begin
            expect_data = descriptor_word(id) | (64'(frame_channel[id]) << 56) | (64'(frame_group[id]) << 58);
          end else begin
            expect_data = data_word(id, beat_index);
          end
          if (expect_last && frame_length[id] % 8 != 0) begin
            expect_keep = 8'((1 << (frame_length[id] % 8)) - 1);
          end
          if (m_axis_tdata != expect_data || m_axis_tkeep != expect_keep || m_axis_tlast != expect_last || m_axis_tuser != {3'b000, beat_index == 0}) begin
            fail($sformatf("frame %0d beat %0d: %h %h %b %h, expected %h %h %b", id, beat_index, m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser, expect_data, expect_keep, expect_last));
          end
          beat_index++;
          if (expect_last) begin
            beat_index = 0;
            frames_out++;
            frame_seen[id] = 1'b1;
            last_tlast_cycle = cycle;
            void'(expected_out.pop_front());
          end
        end
      end
      case (tready_mode)
        0: m_axis_tready <= 1'b1;
        1: m_axis_tready <= ($urandom_range(99) < 60);
        2: m_axis_tready <= ~m_axis_tready;
        default: m_axis_tready <= ($urandom_range(199) < 2) ? ~m_axis_tready : m_axis_tready;
      endcase
    end
  end

  // Bank conflicts seen by the writer
  int conflict_cycles = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int g = 0; g < 4; g++) begin
        if (dut.u_writer.word_valid[g] && dut.u_writer.candidate_write[g] && dut.bank_busy[dut.u_writer.target_page[g][1:0]]) begin
          conflict_cycles++;
        end
      end
    end
  end

  // Helpers
  function automatic int pending_words();
    int total;
    total = 0;
    for (int c = 0; c < 16; c++) begin
      total += channel_queue[c].size();
    end
    return total;
  endfunction

  task automatic run_until_idle(int limit);
    longint start;
    longint last_progress;
    int last_words;
    int last_beats;
    start = cycle;
    last_progress = cycle;
    last_words = words_accepted;
    last_beats = beats_out;
    while (pending_words() != 0 || arrivals.size() != 0 || releases.size() != 0 || expected_out.size() != 0 || free_pages != 9'd256) begin
      @(posedge clk);
      if (words_accepted != last_words || beats_out != last_beats) begin
        last_progress = cycle;
        last_words = words_accepted;
        last_beats = beats_out;
      end
      if (cycle - last_progress > 20000 || cycle - start > limit) begin
        $display("stalled: pending words %0d arrivals %0d releases %0d expected %0d free pages %0d", pending_words(), arrivals.size(), releases.size(), expected_out.size(), free_pages);
        $fatal(1, "no progress: deadlock or lost frame");
      end
    end
    repeat (10) @(posedge clk);
  endtask

  task automatic check_counts(string phase);
    if (no_page_events + partition_failed_events != failed_arrivals) begin
      fail($sformatf("%s: %0d failed arrivals but %0d no-page and %0d partition events", phase, failed_arrivals, no_page_events, partition_failed_events));
    end
    if (free_pages != 9'd256) begin
      fail($sformatf("%s: %0d pages free at the end", phase, free_pages));
    end
    if (frame_sent_events != frames_out) begin
      fail($sformatf("%s: %0d frames out but %0d sent events", phase, frames_out, frame_sent_events));
    end
    $display("%s: frames %0d arrivals %0d failed %0d (no page %0d) out %0d beats %0d conflicts %0d", phase, next_id - 1, arrival_count, failed_arrivals, no_page_events, frames_out, beats_out, conflict_cycles);
  endtask

  int sent_frames = 0;
  int no_page_before;
  int words_before;
  int reserve_frames [4];

  // A hung phase fails the run
  initial begin
    #20ms;
    $fatal(1, "FAIL: timeout");
  end

  // Phases
  initial begin
    int length;
    int id;
    logic [1:0] status;
    int good_before;
    frm_valid = '0;
    m_axis_tready = 1'b0;
    #1;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    if (free_pages != 9'd256) begin
      fail("pool not full after reset");
    end

    // Mixed traffic with random tready
    tready_mode = 1;
    idle_percent = 30;
    arrival_ready_percent = 70;
    for (int i = 0; i < 400; i++) begin
      length = (i % 5 == 0) ? $urandom_range(1, 56) : $urandom_range(1, 2047);
      status = 2'd0;
      if (i % 13 == 0) begin
        status = 2'd1;
      end
      if (i % 17 == 0) begin
        status = 2'd2;
      end
      id = add_frame($urandom_range(3), $urandom_range(3), length, status, (status == 2'd2) ? $urandom_range(1, 4) : 0);
    end
    run_until_idle(2000000);
    check_counts("mixed");
    if (frames_out + failed_arrivals != next_id - 1) begin
      fail("mixed: frames lost");
    end

    // Page exhaustion: maximum-length frames started on all 16 channels together, then ordinary traffic
    idle_percent = 0;
    tready_mode = 0;
    arrival_ready_percent = 100;
    for (int round = 0; round < 3; round++) begin
      for (int c = 0; c < 16; c++) begin
        id = add_frame(c / 4, c % 4, 2047, 2'd0, 0);
      end
    end
    run_until_idle(2000000);
    check_counts("exhaustion");
    if (no_page_events == 0) begin
      fail("exhaustion: no frame failed for lack of a page");
    end
    good_before = frames_out;
    for (int i = 0; i < 64; i++) begin
      id = add_frame(i % 4, (i / 4) % 2, 1518, 2'd0, 0);
      if (i % 8 == 7) begin
        run_until_idle(200000);
      end
    end
    run_until_idle(2000000);
    check_counts("recovery");
    if (frames_out - good_before != 64) begin
      fail($sformatf("recovery: %0d of 64 frames delivered", frames_out - good_before));
    end

    // Page reserve. Twelve chains of unfinished frames take exactly the whole pool (22 + 21 + 21 pages
    // in every partition) while each partition holds a head word on its fourth channel behind them.
    // Without the reserve no page is ever freed and the head words wait forever.
    good_before = frames_out;
    no_page_before = no_page_events;
    for (int g = 0; g < 4; g++) begin
      for (int c = 0; c < 3; c++) begin
        id = add_frame(g, c, 2047, 2'd0, 0);
      end
      reserve_frames[g] = add_frame(g, 3, 60, 2'd0, 0);
      for (int k = 0; k < 176; k++) begin
        script[g].push_back(0);
        if (k < 168) begin
          script[g].push_back(1);
          script[g].push_back(2);
        end
      end
      script[g].push_back(-1);
      script[g].push_back(3);
    end
    words_before = words_accepted;
    while (words_accepted - words_before < 2048) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);
    $display("reserve: %0d pages free with every chain word taken, %0d frames failed for lack of a page", free_pages, no_page_events - no_page_before);
    heads_open = 1'b1;
    run_until_idle(2000000);
    heads_open = 1'b0;
    check_counts("reserve");
    if (no_page_events == no_page_before) begin
      fail("reserve: no chain was ended for lack of a page");
    end
    for (int g = 0; g < 4; g++) begin
      if (!frame_seen[reserve_frames[g]]) begin
        fail($sformatf("reserve: head frame of partition %0d not delivered", g));
      end
    end

    // Backlog: frames held, then released back to back with tready high
    hold_release = 1'b1;
    for (int i = 0; i < 60; i++) begin
      case (i % 4)
        0: length = $urandom_range(1, 8);
        1: length = $urandom_range(9, 56);
        2: length = $urandom_range(57, 64);
        default: length = $urandom_range(65, 300);
      endcase
      id = add_frame(i % 4, $urandom_range(3), length, 2'd0, 0);
    end
    while (pending_words() != 0 || arrivals.size() != 0) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    good_before = beats_out;
    first_valid_cycle = -1;
    hold_release = 1'b0;
    run_until_idle(200000);
    $display("backlog: %0d beats from cycle %0d to %0d, %.3f words per cycle", beats_out - good_before, first_valid_cycle, last_tlast_cycle, real'(beats_out - good_before) / real'(last_tlast_cycle - first_valid_cycle + 1));
    if (beats_out - good_before != last_tlast_cycle - first_valid_cycle + 1) begin
      fail("backlog did not stream at one beat per cycle");
    end
    check_counts("backlog");

    // Backpressure: tready toggling and in long runs, while the writer meets the release at the banks
    for (int mode = 2; mode <= 3; mode++) begin
      tready_mode = mode;
      hold_release = 1'b0;
      idle_percent = 0;
      for (int i = 0; i < 120; i++) begin
        id = add_frame(i % 4, $urandom_range(3), $urandom_range(1, 700), 2'd0, 0);
      end
      run_until_idle(2000000);
      check_counts($sformatf("tready mode %0d", mode));
    end
    if (conflict_cycles == 0) begin
      fail("no bank conflict was exercised");
    end

    // Reset in mid-traffic, then a frame offered in the first cycle after the reset
    tready_mode = 1;
    for (int i = 0; i < 200; i++) begin
      id = add_frame($urandom_range(3), $urandom_range(3), $urandom_range(1, 2047), 2'd0, 0);
    end
    repeat (3000) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    for (int c = 0; c < 16; c++) begin
      channel_queue[c].delete();
    end
    repeat (20) @(posedge clk);
    if (frm_ready != '0 || m_axis_tvalid || arrival_valid) begin
      fail("a port is open in reset");
    end
    arrival_count = 0;
    failed_arrivals = 0;
    no_page_events = 0;
    partition_failed_events = 0;
    frame_sent_events = 0;
    frames_out = 0;
    good_before = next_id;
    id = add_frame(2, 1, 100, 2'd0, 0);
    for (int i = 0; i < 40; i++) begin
      id = add_frame($urandom_range(3), $urandom_range(3), $urandom_range(1, 2047), 2'd0, 0);
    end
    offer_during_reset = 1'b1;
    repeat (2) @(posedge clk);
    if (frm_valid[2] !== 1'b1 || frm_ready[2] !== 1'b0) begin
      fail("frame not offered and held in reset");
    end
    rst_n <= 1'b1;
    @(posedge clk);
    offer_during_reset = 1'b0;
    run_until_idle(2000000);
    check_counts("after reset");
    if (frames_out + failed_arrivals != next_id - good_before) begin
      fail($sformatf("after reset: %0d of %0d frames delivered", frames_out, next_id - good_before));
    end

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
