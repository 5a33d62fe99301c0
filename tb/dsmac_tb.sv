`timescale 1ns/1ps

// Self-checking testbench of dsmac, played from a case folder under tests/cases
module dsmac_tb;

  // Case memories
  localparam int MAX_STREAM = 1 << 21;
  localparam int MAX_EVENTS = 1 << 15;
  localparam int MAX_BEATS = 1 << 19;
  localparam int MAX_FRAMES = 1 << 16;
  localparam int MAX_CLASSES = 1024;
  localparam int MAX_FRAME_BEATS = 264;
  localparam int WALK_DEPTH = 256;

  // Limits
  localparam int MAX_ERRORS = 10;
  localparam int MAX_LISTED = 8;
  localparam int AXI_TIMEOUT = 4000;
  localparam int WAIT_TIMEOUT = 250000;
  localparam int TAIL_CYCLES = 2000;
  localparam int RELEASE_CYCLES = 2;
  localparam int INITIAL_RESET_GRP_CYCLES = 20;
  localparam int MIN_GRP_RESET_CYCLES = 16;
  localparam real MIN_RESET_NS = 288.0;
  localparam real GRP_PERIOD = 17.98;
  localparam real SCAN_PERIOD = 40.0;

  // AXI4-Lite master states
  localparam int AXI_IDLE = 0;
  localparam int AXI_WRITE_REQUEST = 1;
  localparam int AXI_WRITE_RESPONSE = 2;
  localparam int AXI_READ_REQUEST = 3;
  localparam int AXI_READ_RESPONSE = 4;

  real core_period = 8.333;
  bit scan_clock = 1'b0;
  string case_name = "";
  int unsigned seed = 1;
  bit latency_case = 1'b0;

  // Clocks
  logic core_clk = 1'b0;
  logic grp0_clk = 1'b0;
  logic grp1_clk = 1'b0;
  logic grp2_clk = 1'b0;
  logic grp3_clk = 1'b0;
  wire [3:0] grp_clk = {grp3_clk, grp2_clk, grp1_clk, grp0_clk};

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The group clocks get different phases so that no two groups share an edge.
  initial begin
    #1.1;
    forever #(GRP_PERIOD / 2.0) grp0_clk = ~grp0_clk;
  end

  initial begin
    #3.7;
    forever #(GRP_PERIOD / 2.0) grp1_clk = ~grp1_clk;
  end

  initial begin
    #6.2;
    forever #(GRP_PERIOD / 2.0) grp2_clk = ~grp2_clk;
  end

  initial begin
    #8.1;
    forever #(GRP_PERIOD / 2.0) grp3_clk = ~grp3_clk;
  end

  // With +scan_clock, scan_mode is 1 and every clock root of the design takes scan_clk, so the bench drives and
  // samples both sides on scan_clk. The functional clocks keep running and must have no effect.
  logic scan_clk = 1'b0;

  initial begin
    scan_clock = $test$plusargs("scan_clock");
    if (scan_clock) begin
      #2.3;
      forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
    end
  end

  wire bench_clk = scan_clock ? scan_clk : core_clk;

  function automatic real bench_period();
    return scan_clock ? SCAN_PERIOD : core_period;
  endfunction

  // Design ports
  logic core_rst_n;
  logic [3:0] grp_rst_n;
  logic [31:0] demod_data [4];
  logic [3:0] demod_valid [4];
  logic [3:0] demod_sync [4];
  logic [3:0] demod_error [4];

  wire [63:0] m_axis_tdata;
  wire [7:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire [3:0] m_axis_tuser;
  wire m_axis_tvalid;
  logic m_axis_tready;

  logic [15:0] s_axil_awaddr;
  logic [2:0] s_axil_awprot;
  logic s_axil_awvalid;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready;
  logic [15:0] s_axil_araddr;
  logic [2:0] s_axil_arprot;
  logic s_axil_arvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready;

  wire ctl_phase;
  logic scan_mode;
  logic scan_en;
  logic [59:0] scan_in;
  wire [59:0] scan_out;

  dsmac dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .grp0_clk(grp0_clk),
    .grp0_rst_n(grp_rst_n[0]),
    .demod0_data(demod_data[0]),
    .demod0_valid(demod_valid[0]),
    .demod0_sync(demod_sync[0]),
    .demod0_error(demod_error[0]),
    .grp1_clk(grp1_clk),
    .grp1_rst_n(grp_rst_n[1]),
    .demod1_data(demod_data[1]),
    .demod1_valid(demod_valid[1]),
    .demod1_sync(demod_sync[1]),
    .demod1_error(demod_error[1]),
    .grp2_clk(grp2_clk),
    .grp2_rst_n(grp_rst_n[2]),
    .demod2_data(demod_data[2]),
    .demod2_valid(demod_valid[2]),
    .demod2_sync(demod_sync[2]),
    .demod2_error(demod_error[2]),
    .grp3_clk(grp3_clk),
    .grp3_rst_n(grp_rst_n[3]),
    .demod3_data(demod_data[3]),
    .demod3_valid(demod_valid[3]),
    .demod3_sync(demod_sync[3]),
    .demod3_error(demod_error[3]),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awprot(s_axil_awprot),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arprot(s_axil_arprot),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .ctl_phase(ctl_phase)
  );

  // Run state
  int error_count = 0;
  int cycle = 0;
  bit started = 1'b0;
  bit release_pending = 1'b0;
  int watchdog_limit = 0;

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;

    // $finish ends the run only at the end of the time step, so the calling
    // process must not go on and print more.
    wait (1'b0);
  endtask

  task automatic fail(input string message);
    error_count++;
    $display("ERROR %0.3f ns, core cycle %0d: %0s", $realtime, cycle, message);
    if (error_count >= MAX_ERRORS)
      finish_run();
  endtask

  function automatic int unsigned next_random(input int unsigned state);
    int unsigned value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Reduction XOR instead of $isunknown, which one four-state simulator gets
  // wrong on a concatenation that holds a net.
  function automatic bit has_unknown(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic logic [63:0] keep_mask(input logic [7:0] keep);
    logic [63:0] mask;
    for (int i = 0; i < 8; i++)
      mask[8 * i +: 8] = {8{keep[i]}};
    return mask;
  endfunction

  function automatic logic [7:0] last_keep(input int length);
    if (length % 8 == 0)
      return 8'hFF;
    return 8'((1 << (length % 8)) - 1);
  endfunction

  function automatic string describe(input logic [63:0] descriptor);
    string text;
    text = $sformatf("group %0d channel %0d DSID 0x%05h", descriptor[59:58], descriptor[57:56], descriptor[19:0]);
    if (descriptor[38])
      text = {text, $sformatf(" seq %0d", descriptor[35:20])};
    text = {text, $sformatf(" L %0d", descriptor[50:40])};
    if (descriptor[39])
      text = {text, " encrypted"};
    return text;
  endfunction

  // Case data
  logic [31:0] count_mem [18];
  logic [23:0] stream_mem [MAX_STREAM];
  logic [131:0] event_mem [MAX_EVENTS];
  logic [131:0] expect_mem [MAX_BEATS];
  int stream_first [16];
  int stream_end [16];
  int event_count = 0;
  int beat_count = 0;

  // Expected frames, linked per ordering class in file order
  int frame_count = 0;
  int class_count = 0;
  int frame_first [MAX_FRAMES];
  int frame_beats [MAX_FRAMES];
  int frame_next [MAX_FRAMES];
  bit frame_done [MAX_FRAMES];
  int frame_class [MAX_FRAMES];
  bit frame_optional [MAX_FRAMES];
  logic [3:0] frame_tag [MAX_FRAMES];
  logic [15:0] class_value [MAX_CLASSES];
  int class_head [MAX_CLASSES];
  int class_tail [MAX_CLASSES];
  int required_left = 0;
  int tag_required_left [16];
  int tag_total [16];

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // Fills entries first to last of a memory from one file; the last entry is
  // preset to a value no file line can hold, to catch a short file.
  task automatic load_stream(input string path, input int first, input int count);
    stream_mem[first + count - 1] = '1;
    $readmemh(path, stream_mem, first, first + count - 1);
    if (stream_mem[first + count - 1][23:20] != 4'h0)
      fail({path, " has fewer lines than count.hex gives"});
  endtask

  task automatic load_case();
    string folder;
    string path;
    int offset;

    folder = {"tests/cases/", case_name, "/"};
    path = {folder, "count.hex"};
    if (!file_exists(path)) begin
      fail({"cannot open ", path});
      finish_run();
    end
    for (int i = 0; i < 18; i++)
      count_mem[i] = '1;
    $readmemh(path, count_mem);
    if (count_mem[17] == '1)
      fail({path, " has fewer than 18 lines"});

    // Channel streams
    offset = 0;
    for (int channel = 0; channel < 16; channel++) begin
      path = $sformatf("%0schannel_%0d%0d.hex", folder, channel / 4, channel % 4);
      if (!file_exists(path)) begin
        fail({"cannot open ", path});
        finish_run();
      end
      if (count_mem[channel] == 0 || offset + count_mem[channel] > MAX_STREAM) begin
        fail($sformatf("%0s: %0d entries, outside 1 to the bench's room", path, count_mem[channel]));
        finish_run();
      end
      load_stream(path, offset, count_mem[channel]);
      stream_first[channel] = offset;
      offset += count_mem[channel];
      stream_end[channel] = offset;
    end

    // Events
    path = {folder, "events.hex"};
    event_count = count_mem[16];
    if (!file_exists(path) || event_count == 0 || event_count > MAX_EVENTS) begin
      fail($sformatf("%0s missing or with %0d events", path, event_count));
      finish_run();
    end
    event_mem[event_count - 1] = '1;
    $readmemh(path, event_mem, 0, event_count - 1);
    if (event_mem[event_count - 1][131:128] != 4'h0)
      fail({path, " has fewer lines than count.hex gives"});

    // Expected beats
    path = {folder, "expect.hex"};
    beat_count = count_mem[17];
    if (!file_exists(path) || beat_count > MAX_BEATS) begin
      fail($sformatf("%0s missing or with %0d beats", path, beat_count));
      finish_run();
    end
    if (beat_count > 0) begin
      expect_mem[beat_count - 1] = '1;
      $readmemh(path, expect_mem, 0, beat_count - 1);
      if (expect_mem[beat_count - 1][131:128] != 4'h0)
        fail({path, " has fewer lines than count.hex gives"});
    end
    build_frames();
  endtask

  task automatic build_frames();
    int beat;
    int first;
    int frame;
    int slot;
    logic [15:0] order_class;

    for (int t = 0; t < 16; t++) begin
      tag_required_left[t] = 0;
      tag_total[t] = 0;
    end
    beat = 0;
    while (beat < beat_count) begin
      first = beat;
      while (beat < beat_count && !expect_mem[beat][64])
        beat++;
      if (beat == beat_count) begin
        fail("expect.hex ends inside a frame");
        break;
      end
      beat++;
      if (frame_count == MAX_FRAMES) begin
        fail("expect.hex holds more frames than the bench has room for");
        break;
      end
      frame = frame_count;
      frame_count++;
      frame_first[frame] = first;
      frame_beats[frame] = beat - first;
      frame_optional[frame] = expect_mem[first][107];
      frame_tag[frame] = expect_mem[first][111:108];
      frame_next[frame] = -1;
      frame_done[frame] = 1'b0;
      if (expect_mem[first][100] != 1'b1)
        fail($sformatf("expect.hex line %0d: frame does not start with a header beat", first + 1));

      // Ordering class
      order_class = expect_mem[first][127:112];
      slot = -1;
      for (int k = 0; k < class_count; k++)
        if (class_value[k] == order_class)
          slot = k;
      if (slot < 0) begin
        if (class_count == MAX_CLASSES) begin
          fail("expect.hex holds more ordering classes than the bench has room for");
          break;
        end
        slot = class_count;
        class_count++;
        class_value[slot] = order_class;
        class_head[slot] = frame;
      end else begin
        frame_next[class_tail[slot]] = frame;
      end
      class_tail[slot] = frame;
      frame_class[frame] = slot;
      tag_total[frame_tag[frame]]++;
      if (!frame_optional[frame]) begin
        required_left++;
        tag_required_left[frame_tag[frame]]++;
      end
    end
    $display("case %0s: %0d events, %0d expected frames (%0d required) in %0d ordering classes",
             case_name, event_count, frame_count, required_left, class_count);
  endtask

  task automatic list_missing();
    int listed;
    int frame;
    listed = 0;
    for (int k = 0; k < class_count; k++) begin
      frame = class_head[k];
      while (frame >= 0 && listed < MAX_LISTED) begin
        if (!frame_optional[frame]) begin
          $display("  missing: expected frame %0d (expect.hex line %0d, class %0d): %0s",
                   frame, frame_first[frame] + 1, class_value[k],
                   describe(expect_mem[frame_first[frame]][63:0]));
          listed++;
        end
        frame = frame_next[frame];
      end
    end
  endtask

  // Frame being received
  logic [63:0] rx_data [MAX_FRAME_BEATS];
  logic [7:0] rx_keep [MAX_FRAME_BEATS];
  logic rx_last [MAX_FRAME_BEATS];
  logic [3:0] rx_user [MAX_FRAME_BEATS];
  int rx_cycle [MAX_FRAME_BEATS];
  int rx_count = 0;
  int rx_length = 0;
  int rx_data_beats = 0;
  int rx_offered = 0;
  bit rx_overflow = 1'b0;
  int frames_received = 0;
  int frames_dropped = 0;
  int beats_received = 0;
  int last_beat_cycle = 0;

  // Figures
  int decrypt_first = -1;
  int decrypt_last = -1;
  int decrypt_blocks = 0;
  int stream_first_offer = -1;
  int stream_last = -1;
  int stream_beats = 0;
  bit figure_printed [16];

  function automatic bit frame_matches(input int frame);
    logic [131:0] line;
    if (frame_beats[frame] != rx_count)
      return 1'b0;
    for (int i = 0; i < rx_count; i++) begin
      line = expect_mem[frame_first[frame] + i];
      if (rx_keep[i] != line[99:92] || rx_last[i] != line[64] || rx_user[i] != line[103:100])
        return 1'b0;
      if (((rx_data[i] ^ line[63:0]) & keep_mask(line[99:92])) != 64'd0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int leading_match(input int frame);
    logic [131:0] line;
    int beats;
    beats = frame_beats[frame] < rx_count ? frame_beats[frame] : rx_count;
    for (int i = 0; i < beats; i++) begin
      line = expect_mem[frame_first[frame] + i];
      if (rx_keep[i] != line[99:92] || rx_last[i] != line[64] || rx_user[i] != line[103:100]
          || ((rx_data[i] ^ line[63:0]) & keep_mask(line[99:92])) != 64'd0)
        return i;
    end
    return beats;
  endfunction

  // Names the candidate that agrees longest with an unmatched frame, and its first difference
  task automatic report_unmatched();
    int best;
    int best_beats;
    int beats;
    int frame;
    logic [131:0] line;

    best = -1;
    best_beats = -1;
    for (int k = 0; k < class_count; k++) begin
      frame = class_head[k];
      while (frame >= 0) begin
        beats = leading_match(frame);
        if (beats > best_beats) begin
          best = frame;
          best_beats = beats;
        end
        if (!frame_optional[frame])
          break;
        frame = frame_next[frame];
      end
    end
    fail($sformatf("received frame matches no expected frame: %0s, %0d beats",
                   describe(rx_data[0]), rx_count));

    // An identical frame further down its class arrived out of order
    for (int f = 0; f < frame_count; f++) begin
      if (!frame_done[f] && frame_matches(f)) begin
        $display("  it equals expected frame %0d (expect.hex line %0d, class %0d), which is not due yet: %0s is first",
                 f, frame_first[f] + 1, class_value[frame_class[f]],
                 describe(expect_mem[frame_first[class_head[frame_class[f]]]][63:0]));
        return;
      end
    end
    if (best < 0) begin
      $display("  no expected frame is outstanding");
    end else if (best_beats >= frame_beats[best] || best_beats >= rx_count) begin
      $display("  closest: expected frame %0d (expect.hex line %0d), %0d beats against %0d received",
               best, frame_first[best] + 1, frame_beats[best], rx_count);
    end else begin
      line = expect_mem[frame_first[best] + best_beats];
      $display("  closest: expected frame %0d (expect.hex line %0d), beat %0d differs:",
               best, frame_first[best] + best_beats + 1, best_beats);
      $display("    received tdata %016h tkeep %02h tlast %0d tuser %0d",
               rx_data[best_beats], rx_keep[best_beats], rx_last[best_beats], rx_user[best_beats]);
      $display("    expected tdata %016h tkeep %02h tlast %0d tuser %0d",
               line[63:0], line[99:92], line[64], line[103:100]);
    end
  endtask

  task automatic complete_frame();
    int found;
    int found_class;
    int frame;

    found = -1;
    found_class = -1;
    for (int k = 0; k < class_count && found < 0; k++) begin
      frame = class_head[k];
      while (frame >= 0) begin
        if (frame_matches(frame)) begin
          found = frame;
          found_class = k;
          break;
        end
        if (!frame_optional[frame])
          break;
        frame = frame_next[frame];
      end
    end
    if (found < 0) begin
      report_unmatched();
      rx_count = 0;
      return;
    end

    // Optional frames passed over were dropped
    frame = class_head[found_class];
    while (frame != found) begin
      frame_done[frame] = 1'b1;
      frames_dropped++;
      frame = frame_next[frame];
    end
    frame_done[found] = 1'b1;
    class_head[found_class] = frame_next[found];
    if (!frame_optional[found]) begin
      required_left--;
      tag_required_left[frame_tag[found]]--;
    end
    frames_received++;

    take_figures(frame_tag[found]);
    if (latency_case)
      check_latency();
    rx_count = 0;
  endtask

  task automatic take_figures(input logic [3:0] tag);
    int blocks;
    if (tag == 4'd1 && rx_data[0][39] && rx_length > 12) begin
      if ((rx_length - 12) % 16 != 0)
        fail($sformatf("segment 1 frame of length %0d is not 16 k + 12 bytes long", rx_length));
      blocks = (rx_length - 12) / 16;
      if (decrypt_first < 0 || rx_cycle[2] < decrypt_first)
        decrypt_first = rx_cycle[2];
      if (rx_cycle[rx_count - 1] > decrypt_last)
        decrypt_last = rx_cycle[rx_count - 1];
      decrypt_blocks += blocks;
    end
    if (tag == 4'd2) begin
      if (stream_first_offer < 0 || rx_offered < stream_first_offer)
        stream_first_offer = rx_offered;
      if (rx_cycle[rx_count - 1] > stream_last)
        stream_last = rx_cycle[rx_count - 1];
      stream_beats += rx_count;
    end
  endtask

  task automatic take_beat(input logic [63:0] data, input logic [7:0] keep, input logic last,
                           input logic [3:0] user, input int offered);
    int index;
    beats_received++;
    last_beat_cycle = cycle;

    // Header beat
    if (user[0]) begin
      if (rx_count != 0)
        fail($sformatf("header beat after %0d beats of a frame without tlast", rx_count));
      if (last)
        fail("tlast on a header beat");
      if (keep != 8'hFF)
        fail($sformatf("header beat with tkeep %02h", keep));
      if (user[3:1] != 3'd0)
        fail($sformatf("header beat with tuser %0d", user));
      if (data[63:60] != 4'd0)
        fail($sformatf("descriptor bits 63:60 are %0h", data[63:60]));
      rx_length = int'(data[50:40]);
      if (rx_length == 0)
        fail("descriptor with length 0");
      rx_data_beats = (rx_length + 7) / 8;
      rx_offered = offered;
      rx_overflow = 1'b0;
      rx_count = 0;
    end else begin
      if (rx_count == 0) begin
        fail("data beat outside a frame");
        return;
      end
      index = rx_count - 1;
      if (user != 4'd0)
        fail($sformatf("data beat %0d with tuser %0d", index, user));
      if (keep == 8'h00 || ((keep + 8'd1) & keep) != 8'h00)
        fail($sformatf("data beat %0d with tkeep %02h, not contiguous from byte 0", index, keep));
      if (last && index != rx_data_beats - 1)
        fail($sformatf("tlast on data beat %0d, length %0d gives %0d data beats", index, rx_length, rx_data_beats));
      if (!last && index == rx_data_beats - 1)
        fail($sformatf("no tlast on data beat %0d, the last for length %0d", index, rx_length));
      if (!last && keep != 8'hFF)
        fail($sformatf("data beat %0d with tkeep %02h before the last beat", index, keep));
      if (last && keep != last_keep(rx_length))
        fail($sformatf("last beat with tkeep %02h, length %0d gives %02h", keep, rx_length, last_keep(rx_length)));
    end

    if (rx_count == MAX_FRAME_BEATS) begin
      if (!rx_overflow)
        fail("frame longer than any descriptor allows");
      rx_overflow = 1'b1;
    end else begin
      rx_data[rx_count] = data;
      rx_keep[rx_count] = keep;
      rx_last[rx_count] = last;
      rx_user[rx_count] = user;
      rx_cycle[rx_count] = cycle;
      rx_count++;
    end
    if (last && !rx_overflow)
      complete_frame();
    else if (last)
      rx_count = 0;
  endtask

  // Transport stream walker. It finds where each MAC frame ends on a channel's
  // pins, for the latency bound, and follows the sync, filter and pointer
  // field rules of the interface without checking HCS or CRC. Each end keeps
  // the pin time of the frame's last byte and of the last byte of its word.
  bit walk_locked [16];
  bit walk_candidate [16];
  int walk_since [16];
  int walk_position [16];
  int walk_missing [16];
  bit walk_kept [16];
  bit walk_pusi [16];
  logic [4:0] walk_pid_high [16];
  logic [3:0] walk_cc [16];
  bit walk_cc_valid [16];
  int walk_state [16];
  int walk_skip [16];
  int walk_header_index [16];
  logic [7:0] walk_fc [16];
  logic [7:0] walk_parm [16];
  logic [7:0] walk_length_high [16];
  int walk_remaining [16];
  int walk_pdu [16];
  int walk_word_end [16];
  int walk_word_entry [16];
  int walk_ring_length [16][WALK_DEPTH];
  real walk_ring_time [16][WALK_DEPTH];
  real walk_ring_word_time [16][WALK_DEPTH];
  int walk_head [16];
  int walk_tail [16];

  task automatic walk_reset(input int channel);
    walk_locked[channel] = 1'b0;
    walk_candidate[channel] = 1'b0;
    walk_since[channel] = 0;
    walk_position[channel] = 0;
    walk_missing[channel] = 0;
    walk_kept[channel] = 1'b0;
    walk_pusi[channel] = 1'b0;
    walk_cc_valid[channel] = 1'b0;
    walk_state[channel] = 0;
    walk_skip[channel] = 0;
    walk_word_end[channel] = -1;
  endtask

  task automatic walk_push(input int channel, input int length, input real pin_time);
    walk_ring_length[channel][walk_tail[channel]] = length;
    walk_ring_time[channel][walk_tail[channel]] = pin_time;
    walk_ring_word_time[channel][walk_tail[channel]] = pin_time;
    walk_word_entry[channel] = walk_tail[channel];
    walk_tail[channel] = (walk_tail[channel] + 1) % WALK_DEPTH;
    if (walk_tail[channel] == walk_head[channel])
      walk_head[channel] = (walk_head[channel] + 1) % WALK_DEPTH;
  endtask

  task automatic walk_payload(input int channel, input logic [7:0] value, input int position,
                              input real pin_time);
    int length;
    int extended;

    // Pointer field
    if (walk_pusi[channel] && position == 4) begin
      if (walk_state[channel] <= 1) begin
        walk_skip[channel] = int'(value);
        walk_state[channel] = 1;
      end
      return;
    end
    if (walk_state[channel] == 0)
      return;
    if (walk_skip[channel] > 0) begin
      walk_skip[channel]--;
      return;
    end

    case (walk_state[channel])
      1: begin
        if (value != 8'hFF) begin
          walk_fc[channel] = value;
          walk_header_index[channel] = 1;
          walk_state[channel] = 2;
        end
      end
      2: begin
        if (walk_header_index[channel] == 1)
          walk_parm[channel] = value;
        else if (walk_header_index[channel] == 2)
          walk_length_high[channel] = value;
        else begin
          length = int'({walk_length_high[channel], value});
          extended = walk_fc[channel][0] ? int'(walk_parm[channel]) : 0;
          walk_pdu[channel] = length - extended;
          walk_remaining[channel] = length + 2;
          walk_state[channel] = (walk_pdu[channel] <= 0 || walk_pdu[channel] > 2047) ? 0 : 3;
        end
        walk_header_index[channel]++;
      end
      default: begin
        walk_remaining[channel]--;
        if (walk_remaining[channel] == 0) begin
          walk_state[channel] = 1;
          walk_push(channel, walk_pdu[channel], pin_time);
          if ((position | 3) != position)
            walk_word_end[channel] = position | 3;
        end
      end
    endcase
  endtask

  task automatic walk_byte(input int channel, input logic [7:0] value, input logic sync,
                           input logic error, input real pin_time);
    bit packet_start;
    int position;

    packet_start = sync && value == 8'h47;
    if (!walk_locked[channel]) begin
      if (walk_candidate[channel])
        walk_since[channel]++;
      if (!packet_start)
        return;
      if (!(walk_candidate[channel] && walk_since[channel] == 188)) begin
        walk_candidate[channel] = 1'b1;
        walk_since[channel] = 0;
        return;
      end
      walk_locked[channel] = 1'b1;
      walk_missing[channel] = 0;
      walk_position[channel] = 187;
    end
    walk_position[channel] = (walk_position[channel] + 1) % 188;
    position = walk_position[channel];

    // Last byte of the word in which a frame ended
    if (walk_word_end[channel] == position) begin
      walk_ring_word_time[channel][walk_word_entry[channel]] = pin_time;
      walk_word_end[channel] = -1;
    end

    if (position == 0) begin
      walk_kept[channel] = 1'b0;
      if (!packet_start) begin
        walk_missing[channel]++;
        walk_state[channel] = 0;
        if (walk_missing[channel] == 3) begin
          walk_locked[channel] = 1'b0;
          walk_candidate[channel] = 1'b0;
        end
        return;
      end
      walk_missing[channel] = 0;
      if (error) begin
        walk_state[channel] = 0;
        return;
      end
      walk_kept[channel] = 1'b1;
      return;
    end
    if (!walk_kept[channel])
      return;
    if (error) begin
      walk_kept[channel] = 1'b0;
      walk_state[channel] = 0;
      return;
    end

    case (position)
      1: begin
        walk_pusi[channel] = value[6];
        walk_pid_high[channel] = value[4:0];
      end
      2: begin
        if ({walk_pid_high[channel], value} != 13'h1FFE)
          walk_kept[channel] = 1'b0;
      end
      3: begin
        if (walk_cc_valid[channel] && value[3:0] != 4'(walk_cc[channel] + 4'd1))
          walk_state[channel] = 0;
        walk_cc[channel] = value[3:0];
        walk_cc_valid[channel] = 1'b1;
      end
      default: walk_payload(channel, value, position, pin_time);
    endcase
  endtask

  // Latency bound of the interface, from the pin time of the frame's last byte
  // to the transfer of its last beat. The time from the last byte of that
  // byte's 32-bit word is printed beside it, since the ingest forwards whole
  // words and cannot act on a frame's last byte before its word is complete.
  task automatic check_latency();
    int channel;
    int skipped;
    real measured;
    real from_word;
    real bound;
    real accept_time;
    int core_cycles;

    channel = 4 * int'(rx_data[0][59:58]) + int'(rx_data[0][57:56]);
    skipped = 0;
    while (walk_head[channel] != walk_tail[channel]
           && walk_ring_length[channel][walk_head[channel]] != rx_length) begin
      walk_head[channel] = (walk_head[channel] + 1) % WALK_DEPTH;
      skipped++;
    end
    if (walk_head[channel] == walk_tail[channel]) begin
      fail($sformatf("latency: no frame of length %0d ended on group %0d channel %0d",
                     rx_length, channel / 4, channel % 4));
      return;
    end
    accept_time = $realtime - bench_period() / 2.0;
    measured = accept_time - walk_ring_time[channel][walk_head[channel]];
    from_word = accept_time - walk_ring_word_time[channel][walk_head[channel]];
    walk_head[channel] = (walk_head[channel] + 1) % WALK_DEPTH;
    core_cycles = 7 + 40 + rx_data_beats + 1;
    if (rx_data[0][39])
      core_cycles += 44 * ((rx_length + 15) / 16);
    bound = 4.0 * GRP_PERIOD + real'(core_cycles) * bench_period();
    $display("LATENCY %0s: %0.1f ns from its last byte, %0.1f ns from the end of that word, bound %0.1f ns",
             describe(rx_data[0]), measured, from_word, bound);
    if (skipped > 0)
      $display("  %0d earlier frame ends on that channel had no frame on m_axis_", skipped);
    if (measured > bound)
      fail($sformatf("latency %0.1f ns above the bound of %0.1f ns", measured, bound));
  endtask

  // Group side: resets, byte drivers and walkers
  logic [3:0] grp_level = 4'b0000;
  bit grp_started [4];
  bit grp_reset_request [4];
  int grp_reset_length [4];
  int grp_reset_left [4];
  bit grp_reset_done [4];
  int stream_index [16];
  int stream_idle [16];
  bit stream_loaded [16];
  int unsigned junk_random = 32'h1234_5678;
  int core_reset_count = 0;
  int grp_core_reset_seen [4];

  task automatic drive_channel(input int group, input int channel_in_group);
    int channel;
    logic [23:0] entry;
    int unsigned junk;

    channel = 4 * group + channel_in_group;

    // Idle cycles carry junk, which the block must ignore because valid is 0.
    junk_random = next_random(junk_random);
    junk = junk_random;
    demod_valid[group][channel_in_group] = 1'b0;
    demod_sync[group][channel_in_group] = junk[8];
    demod_error[group][channel_in_group] = junk[9];
    demod_data[group][8 * channel_in_group +: 8] = junk[7:0];

    while (stream_index[channel] < stream_end[channel]) begin
      entry = stream_mem[stream_index[channel]];
      if (!stream_loaded[channel]) begin
        stream_idle[channel] = int'(entry[19:12]);
        stream_loaded[channel] = 1'b1;
      end
      if (stream_idle[channel] > 0) begin
        stream_idle[channel]--;
        break;
      end
      stream_loaded[channel] = 1'b0;
      stream_index[channel]++;
      if (entry[9:8] == 2'd0) begin
        demod_valid[group][channel_in_group] = 1'b1;
        demod_sync[group][channel_in_group] = entry[10];
        demod_error[group][channel_in_group] = entry[11];
        demod_data[group][8 * channel_in_group +: 8] = entry[7:0];
        walk_byte(channel, entry[7:0], entry[10], entry[11], $realtime + GRP_PERIOD / 2.0);
        break;
      end
      if (entry[9:8] != 2'd3)
        fail($sformatf("channel_%0d%0d.hex entry %0d has kind %0d", group, channel_in_group,
                       stream_index[channel] - 1 - stream_first[channel], entry[9:8]));
    end
  endtask

  task automatic group_step(input int group);
    if (!grp_started[group]) begin
      if (!started)
        return;
      grp_rst_n[group] = 1'b1;
      grp_started[group] = 1'b1;
      grp_core_reset_seen[group] = core_reset_count;
    end

    // Group reset events
    if (grp_reset_request[group]) begin
      grp_reset_request[group] = 1'b0;
      grp_rst_n[group] = 1'b0;
      grp_reset_left[group] = grp_reset_length[group];
      for (int c = 0; c < 4; c++)
        walk_reset(4 * group + c);
    end else if (grp_reset_left[group] > 0) begin
      grp_reset_left[group]--;
      if (grp_reset_left[group] == 0) begin
        grp_rst_n[group] = 1'b1;
        grp_reset_done[group] = 1'b1;
      end
    end
    if (grp_core_reset_seen[group] != core_reset_count) begin
      grp_core_reset_seen[group] = core_reset_count;
      for (int c = 0; c < 4; c++)
        walk_reset(4 * group + c);
    end

    for (int c = 0; c < 4; c++)
      drive_channel(group, c);
  endtask

  // Every group edge lands here; a falling edge of group g drives group g.
  always @(grp_clk) begin
    for (int g = 0; g < 4; g++) begin
      if (grp_level[g] && !grp_clk[g] && !scan_clock)
        group_step(g);
      grp_level[g] = grp_clk[g];
    end
  end

  always @(negedge scan_clk) begin
    if (scan_clock)
      for (int g = 0; g < 4; g++)
        group_step(g);
  end

  // Core side: everything is sampled and driven on the falling edge of
  // core_clk (scan_clk with +scan_clock). Values sampled there are the ones the design and the bench see
  // at the next rising edge, so the handshake of a rising edge is decided by
  // the samples of the falling edge before it.
  logic seen_tvalid;
  logic [63:0] seen_tdata;
  logic [7:0] seen_tkeep;
  logic seen_tlast;
  logic [3:0] seen_tuser;
  logic seen_ctl_phase;
  logic seen_awready;
  logic seen_wready;
  logic seen_arready;
  logic seen_bvalid;
  logic [1:0] seen_bresp;
  logic seen_rvalid;
  logic [31:0] seen_rdata;
  logic [1:0] seen_rresp;
  bit seen_in_effect;
  int seen_offered;
  int release_left = 0;

  int tready_mode = 0;
  int tready_probability = 256;
  int unsigned tready_random = 32'h0BAD_5EED;
  int unsigned axi_random = 32'h1357_9BDF;

  bit core_reset_request = 1'b0;
  int core_reset_length = 0;
  int core_reset_left = 0;

  // Core reset placed a number of core cycles behind a write's address and data handshake
  bit cut_armed = 1'b0;
  bit cut_counting = 1'b0;
  int cut_delay = 0;
  int cut_length = 0;
  int cut_left = 0;

  int axi_state = AXI_IDLE;
  bit axi_request = 1'b0;
  bit axi_request_write = 1'b0;
  logic [15:0] axi_request_address;
  logic [31:0] axi_request_data;
  bit axi_done = 1'b0;
  bit axi_error = 1'b0;
  logic [31:0] axi_read_data;
  int axi_wait = 0;
  int axi_ready_delay = 0;

  task automatic sample_outputs();
    seen_tvalid = m_axis_tvalid;
    seen_tdata = m_axis_tdata;
    seen_tkeep = m_axis_tkeep;
    seen_tlast = m_axis_tlast;
    seen_tuser = m_axis_tuser;
    seen_ctl_phase = ctl_phase;
    seen_awready = s_axil_awready;
    seen_wready = s_axil_wready;
    seen_arready = s_axil_arready;
    seen_bvalid = s_axil_bvalid;
    seen_bresp = s_axil_bresp;
    seen_rvalid = s_axil_rvalid;
    seen_rdata = s_axil_rdata;
    seen_rresp = s_axil_rresp;
  endtask

  task automatic core_step();
    bit reset_at_edge;
    bit in_effect;
    bit ctl_edge;
    bit may_drive;
    bit beat_taken;
    bit aw_fire;
    bit w_fire;
    bit ar_fire;
    bit b_fire;
    bit r_fire;

    cycle++;

    // Reset window, including the synchronous release
    reset_at_edge = !core_rst_n;
    if (reset_at_edge) begin
      in_effect = 1'b1;
      release_left = RELEASE_CYCLES;
    end else if (release_left > 0) begin
      in_effect = 1'b1;
      release_left--;
    end else begin
      in_effect = 1'b0;
    end

    // Unknown outputs
    if (!in_effect) begin
      if (has_unknown({m_axis_tvalid, s_axil_awready, s_axil_wready, s_axil_arready,
                      s_axil_bvalid, s_axil_rvalid, ctl_phase}))
        fail("unknown value on a valid or ready output or on ctl_phase");
      if (m_axis_tvalid === 1'b1 && has_unknown({m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser}))
        fail("unknown value on m_axis_ while tvalid is 1");
      if (s_axil_bvalid === 1'b1 && has_unknown(s_axil_bresp))
        fail("unknown bresp while bvalid is 1");
      if (s_axil_rvalid === 1'b1 && has_unknown({s_axil_rdata, s_axil_rresp}))
        fail("unknown rdata or rresp while rvalid is 1");
    end

    // Nothing is offered while the core reset is in effect
    if (in_effect) begin
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid is not 0 while core_rst_n is in effect");
      if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'd0)
        fail("an AXI4-Lite ready or valid output is not 0 while core_rst_n is in effect");
    end

    // ctl phase, and AXI4-Lite outputs moving only on ctl edges. On scan_clk the ctl root runs at the core rate.
    if (!in_effect && !seen_in_effect) begin
      if (ctl_phase === seen_ctl_phase)
        fail("ctl_phase did not alternate");
      if (!seen_ctl_phase && !scan_clock
          && {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_bresp, s_axil_rvalid, s_axil_rdata,
              s_axil_rresp}
             !== {seen_awready, seen_wready, seen_arready, seen_bvalid, seen_bresp, seen_rvalid, seen_rdata,
                  seen_rresp})
        fail("an AXI4-Lite output changed on a core edge that is not a ctl edge");
    end

    // AXI4-Stream beat of the rising edge just passed
    beat_taken = seen_tvalid && m_axis_tready && !reset_at_edge;
    if (seen_tvalid && !m_axis_tready && !reset_at_edge) begin
      if (m_axis_tvalid !== 1'b1)
        fail("m_axis_tvalid fell before its beat was accepted");
      else if ({m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser}
               !== {seen_tdata, seen_tkeep, seen_tlast, seen_tuser})
        fail("m_axis_ beat changed before it was accepted");
    end
    if (reset_at_edge && rx_count > 0) begin
      $display("note %0.3f ns: core reset cut a frame after %0d beats: %0s", $realtime, rx_count,
               describe(rx_data[0]));
      rx_count = 0;
    end
    if (beat_taken)
      take_beat(seen_tdata, seen_tkeep, seen_tlast, seen_tuser, seen_offered);
    if (m_axis_tvalid === 1'b1 && !(seen_tvalid && !beat_taken))
      seen_offered = cycle + 1;

    // AXI4-Lite handshakes of the rising edge just passed
    ctl_edge = (seen_ctl_phase || scan_clock) && !reset_at_edge;
    may_drive = (seen_ctl_phase || scan_clock) && !in_effect;
    aw_fire = ctl_edge && s_axil_awvalid && seen_awready;
    w_fire = ctl_edge && s_axil_wvalid && seen_wready;
    ar_fire = ctl_edge && s_axil_arvalid && seen_arready;
    b_fire = ctl_edge && seen_bvalid && s_axil_bready;
    r_fire = ctl_edge && seen_rvalid && s_axil_rready;
    if (ctl_edge && s_axil_awvalid && s_axil_wvalid && seen_awready !== seen_wready)
      fail("awready and wready differ at a ctl edge with a write waiting");
    if (seen_bvalid && !b_fire && !reset_at_edge && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== seen_bresp))
      fail("write response changed or withdrawn before bready");
    if (seen_rvalid && !r_fire && !reset_at_edge
        && (s_axil_rvalid !== 1'b1 || {s_axil_rdata, s_axil_rresp} !== {seen_rdata, seen_rresp}))
      fail("read response changed or withdrawn before rready");

    // AXI4-Lite master
    case (axi_state)
      AXI_WRITE_REQUEST: begin
        if (aw_fire)
          s_axil_awvalid = 1'b0;
        if (w_fire)
          s_axil_wvalid = 1'b0;
        if (!s_axil_awvalid && !s_axil_wvalid) begin
          axi_state = AXI_WRITE_RESPONSE;
          axi_random = next_random(axi_random);
          axi_ready_delay = int'(axi_random % 3);
          if (cut_armed) begin
            cut_armed = 1'b0;
            cut_counting = 1'b1;
            cut_left = cut_delay;
          end
        end
      end
      AXI_WRITE_RESPONSE: begin
        if (b_fire) begin
          if (cut_counting) begin
            fail($sformatf("write to 0x%04h answered before the core reset %0d cycles behind its handshake",
                           axi_request_address, cut_delay));
            cut_counting = 1'b0;
          end
          if (seen_bresp != 2'b00)
            fail($sformatf("write to 0x%04h answered with bresp %0d", axi_request_address, seen_bresp));
          s_axil_bready = 1'b0;
          axi_state = AXI_IDLE;
          axi_done = 1'b1;
        end else if (may_drive && !s_axil_bready) begin
          if (axi_ready_delay == 0)
            s_axil_bready = 1'b1;
          else
            axi_ready_delay--;
        end
      end
      AXI_READ_REQUEST: begin
        if (ar_fire) begin
          s_axil_arvalid = 1'b0;
          axi_state = AXI_READ_RESPONSE;
          axi_random = next_random(axi_random);
          axi_ready_delay = int'(axi_random % 3);
        end
      end
      AXI_READ_RESPONSE: begin
        if (r_fire) begin
          if (seen_rresp != 2'b00)
            fail($sformatf("read of 0x%04h answered with rresp %0d", axi_request_address, seen_rresp));
          axi_read_data = seen_rdata;
          s_axil_rready = 1'b0;
          axi_state = AXI_IDLE;
          axi_done = 1'b1;
        end else if (may_drive && !s_axil_rready) begin
          if (axi_ready_delay == 0)
            s_axil_rready = 1'b1;
          else
            axi_ready_delay--;
        end
      end
      default: ;
    endcase
    if (s_axil_bvalid === 1'b1 && axi_state != AXI_WRITE_RESPONSE)
      fail("bvalid without an accepted write");
    if (s_axil_rvalid === 1'b1 && axi_state != AXI_READ_RESPONSE)
      fail("rvalid without an accepted read");
    if (axi_state != AXI_IDLE) begin
      axi_wait++;
      if (axi_wait > AXI_TIMEOUT) begin
        fail($sformatf("AXI4-Lite %0s of 0x%04h not completed in %0d core cycles",
                       axi_request_write ? string'("write") : string'("read"), axi_request_address, AXI_TIMEOUT));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_arvalid = 1'b0;
        s_axil_bready = 1'b0;
        s_axil_rready = 1'b0;
        axi_state = AXI_IDLE;
        axi_error = 1'b1;
        axi_done = 1'b1;
      end
    end

    // The reset cuts the write, whose response is then never given.
    if (cut_counting) begin
      if (cut_left > 0) begin
        cut_left--;
      end else begin
        cut_counting = 1'b0;
        core_reset_length = cut_length;
        core_reset_request = 1'b1;
        s_axil_bready = 1'b0;
        axi_state = AXI_IDLE;
        axi_done = 1'b1;
      end
    end

    // Core reset events. The read that follows starts in the first cycle after release.
    if (core_reset_request) begin
      core_reset_request = 1'b0;
      core_rst_n = 1'b0;
      core_reset_left = core_reset_length;
      core_reset_count++;
    end else if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        core_rst_n = 1'b1;
        may_drive = 1'b1;
      end
    end

    // New AXI4-Lite transaction
    if (axi_request && axi_state == AXI_IDLE && core_rst_n && !core_reset_request && may_drive) begin
      axi_request = 1'b0;
      axi_wait = 0;
      if (axi_request_write) begin
        s_axil_awaddr = axi_request_address;
        s_axil_awvalid = 1'b1;
        s_axil_wdata = axi_request_data;
        s_axil_wstrb = 4'hF;
        s_axil_wvalid = 1'b1;
        axi_state = AXI_WRITE_REQUEST;
      end else begin
        s_axil_araddr = axi_request_address;
        s_axil_arvalid = 1'b1;
        axi_state = AXI_READ_REQUEST;
      end
    end

    // tready pattern
    case (tready_mode)
      0: m_axis_tready = 1'b1;
      1: begin
        tready_random = next_random(tready_random);
        m_axis_tready = (tready_random & 32'hFF) < tready_probability;
      end
      default: m_axis_tready = 1'b0;
    endcase

    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: core cycle %0d passed without the run ending", watchdog_limit));
      finish_run();
    end

    sample_outputs();
    seen_in_effect = in_effect;
  endtask

  always @(negedge bench_clk) begin
    if (started) begin
      core_step();
    end else if (release_pending) begin
      release_pending = 1'b0;
      core_rst_n = 1'b1;
      cycle = 0;
      release_left = RELEASE_CYCLES;
      sample_outputs();
      seen_tvalid = 1'b0;
      seen_bvalid = 1'b0;
      seen_rvalid = 1'b0;
      seen_in_effect = 1'b1;
      started = 1'b1;
    end
  end

  // Event helpers, run on rising edges
  task automatic axi_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit ok);
    axi_request_write = write;
    axi_request_address = address;
    axi_request_data = data;
    axi_done = 1'b0;
    axi_error = 1'b0;
    axi_request = 1'b1;
    do
      @(posedge bench_clk);
    while (!axi_done);
    read_data = axi_read_data;
    ok = !axi_error;
  endtask

  task automatic wait_for_frames(input int tag, input string reason);
    int start;
    int quiet;
    start = cycle;
    while ((tag == 0 ? required_left : tag_required_left[tag]) > 0) begin
      @(posedge bench_clk);
      quiet = cycle - (last_beat_cycle > start ? last_beat_cycle : start);
      if (quiet > WAIT_TIMEOUT) begin
        fail($sformatf("watchdog: %0s, no beat for %0d core cycles with %0d required frames missing",
                       reason, WAIT_TIMEOUT, tag == 0 ? required_left : tag_required_left[tag]));
        list_missing();
        finish_run();
      end
    end
  endtask

  task automatic print_figure(input int segment);
    real value;
    if (segment == 1) begin
      if (decrypt_blocks == 0 || decrypt_last <= decrypt_first) begin
        fail("segment 1 ended without encrypted frames to measure");
        return;
      end
      value = real'(decrypt_last - decrypt_first) / real'(decrypt_blocks);
      $display("segment 1: %0d blocks from core cycle %0d to %0d", decrypt_blocks, decrypt_first, decrypt_last);
      $display("FIGURE decrypt_cycles_per_block %0.2f", value);
    end else begin
      if (stream_beats == 0) begin
        fail("segment 2 ended without frames to measure");
        return;
      end
      value = real'(stream_beats) / real'(stream_last - stream_first_offer + 1);
      $display("segment 2: %0d beats from core cycle %0d to %0d", stream_beats, stream_first_offer, stream_last);
      $display("FIGURE stream_words_per_cycle %0.3f", value);
    end
    figure_printed[segment] = 1'b1;
  endtask

  task automatic end_run();
    int tail;

    // A frame still arriving is finished first, so that its check runs.
    tail = 0;
    while (rx_count > 0 && tail < TAIL_CYCLES) begin
      @(posedge bench_clk);
      tail++;
    end
    if (rx_count > 0)
      fail($sformatf("frame unfinished at the end of the run after %0d beats: %0s", rx_count, describe(rx_data[0])));
    if (required_left > 0) begin
      fail($sformatf("%0d required frames missing at the end of the run", required_left));
      list_missing();
    end
    for (int t = 1; t <= 2; t++)
      if (tag_total[t] > 0 && !figure_printed[t])
        fail($sformatf("segment %0d has expected frames but no end mark", t));
    $display("%0d frames received, %0d optional frames dropped, %0d beats, %0d core cycles",
             frames_received, frames_dropped, beats_received, cycle);
    finish_run();
  endtask

  // Main sequence
  initial begin
    logic [131:0] line;
    int event_cycle;
    int kind;
    int argument;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] second;
    logic [31:0] read_data;
    bit ok;
    int last_event_cycle;
    int waits;

    // Pins in reset. The resets start high and fall at 0.5 ns, so every asynchronous reset sees its falling edge
    // even in a two-state simulator, where a reset that is low from time zero never triggers.
    core_rst_n = 1'b1;
    grp_rst_n = 4'b1111;
    #0.5;
    core_rst_n = 1'b0;
    grp_rst_n = 4'b0000;
    scan_mode = scan_clock;
    scan_en = 1'b0;
    scan_in = '0;
    for (int g = 0; g < 4; g++) begin
      demod_data[g] = '0;
      demod_valid[g] = '0;
      demod_sync[g] = '0;
      demod_error[g] = '0;
      grp_started[g] = 1'b0;
      grp_reset_request[g] = 1'b0;
      grp_reset_left[g] = 0;
      grp_reset_done[g] = 1'b0;
      grp_core_reset_seen[g] = 0;
    end
    m_axis_tready = 1'b1;
    s_axil_awaddr = '0;
    s_axil_awprot = 3'b000;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arprot = 3'b000;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    for (int channel = 0; channel < 16; channel++) begin
      stream_index[channel] = 0;
      stream_end[channel] = 0;
      stream_idle[channel] = 0;
      stream_loaded[channel] = 1'b0;
      walk_head[channel] = 0;
      walk_tail[channel] = 0;
      walk_reset(channel);
    end
    for (int t = 0; t < 16; t++)
      figure_printed[t] = 1'b0;

    // Plusargs and case
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("ERROR: no +case=<run> given");
      error_count++;
      finish_run();
    end
    void'($value$plusargs("seed=%d", seed));
    if (seed == 0)
      seed = 1;
    tready_random = tready_random ^ (seed * 32'h9E37_79B9);
    axi_random = axi_random ^ (seed * 32'h85EB_CA6B);
    junk_random = junk_random ^ (seed * 32'hC2B2_AE35);
    latency_case = case_name == "latency";
    load_case();
    for (int channel = 0; channel < 16; channel++)
      stream_index[channel] = stream_first[channel];
    // Absolute watchdog at the latest event time plus one quiet spell for every wait
    waits = 1;
    last_event_cycle = 0;
    for (int e = 0; e < event_count; e++) begin
      if (event_mem[e][95:92] == 4'd8 || event_mem[e][95:92] == 4'd7)
        waits++;
      if (int'(event_mem[e][127:96]) > last_event_cycle)
        last_event_cycle = int'(event_mem[e][127:96]);
    end
    watchdog_limit = last_event_cycle + waits * WAIT_TIMEOUT + 100000;

    // Initial reset of all five domains
    #(INITIAL_RESET_GRP_CYCLES * (scan_clock ? SCAN_PERIOD : GRP_PERIOD));
    @(posedge bench_clk);
    release_pending = 1'b1;
    wait (started);

    // Events
    for (int e = 0; e < event_count; e++) begin
      line = event_mem[e];
      event_cycle = int'(line[127:96]);
      kind = int'(line[95:92]);
      argument = int'(line[91:80]);
      address = line[79:64];
      data = line[63:32];
      second = line[31:0];
      while (cycle < event_cycle)
        @(posedge bench_clk);

      case (kind)
        1: begin
          axi_access(1'b1, address, data, read_data, ok);
        end
        2: begin
          axi_access(1'b0, address, 32'd0, read_data, ok);
          if (ok && (read_data & second) != (data & second))
            fail($sformatf("event %0d: read of 0x%04h gave 0x%08h, expected 0x%08h under mask 0x%08h",
                           e, address, read_data, data, second));
        end
        3: begin
          axi_access(1'b0, address, 32'd0, read_data, ok);
          if (ok && (read_data < data || read_data > second))
            fail($sformatf("event %0d: read of 0x%04h gave %0d, expected %0d to %0d",
                           e, address, read_data, data, second));
        end
        4: begin
          tready_mode = argument;
          tready_probability = int'(data);
          if (argument > 2)
            fail($sformatf("event %0d: tready pattern %0d is not defined", e, argument));
        end
        5: begin
          if (real'(data) * bench_period() < MIN_RESET_NS)
            fail($sformatf("event %0d: core reset of %0d cycles is shorter than the 288 ns minimum", e, data));
          core_reset_length = int'(data) > 0 ? int'(data) : 1;
          core_reset_request = 1'b1;
          axi_access(1'b0, address, 32'd0, read_data, ok);
          if (ok && argument[0] && read_data != second)
            fail($sformatf("event %0d: read of 0x%04h after the core reset gave 0x%08h, expected 0x%08h",
                           e, address, read_data, second));
        end
        6: begin
          if (argument > 3 || data < MIN_GRP_RESET_CYCLES) begin
            fail($sformatf("event %0d: group reset of group %0d for %0d cycles is not allowed", e, argument, data));
          end else begin
            grp_reset_done[argument] = 1'b0;
            grp_reset_length[argument] = int'(data);
            grp_reset_request[argument] = 1'b1;
            do
              @(posedge bench_clk);
            while (!grp_reset_done[argument]);
            // The argument holds the group here, so this read is always checked.
            axi_access(1'b0, address, 32'd0, read_data, ok);
            if (ok && read_data != second)
              fail($sformatf("event %0d: read of 0x%04h after the group reset gave 0x%08h, expected 0x%08h",
                             e, address, read_data, second));
          end
        end
        7: begin
          if (argument == 3) begin
            if (data[0])
              $display("FIGURE power_start_ns %0.1f", $realtime);
            else
              $display("FIGURE power_end_ns %0.1f", $realtime);
          end else if ((argument == 1 || argument == 2) && !data[0]) begin
            wait_for_frames(argument, $sformatf("segment %0d end", argument));
            print_figure(argument);
          end
        end
        8: begin
          wait_for_frames(0, $sformatf("event %0d", e));
        end
        9: begin
          if (real'(second) * bench_period() < MIN_RESET_NS)
            fail($sformatf("event %0d: core reset of %0d cycles is shorter than the 288 ns minimum", e, second));
          cut_delay = argument;
          cut_length = int'(second) > 0 ? int'(second) : 1;
          cut_armed = 1'b1;
          axi_access(1'b1, address, data, read_data, ok);
          if (cut_armed || cut_counting)
            fail($sformatf("event %0d: no core reset cut the write to 0x%04h", e, address));
          cut_armed = 1'b0;
          cut_counting = 1'b0;
        end
        15: begin
          end_run();
        end
        default: begin
          fail($sformatf("event %0d has kind %0d", e, kind));
        end
      endcase
    end
    fail("events.hex has no end of run");
    finish_run();
  end

endmodule
