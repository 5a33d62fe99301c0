// Unit testbench for the resequencer
`timescale 1ns / 1ps

module reseq_tb;

  localparam int CONTEXTS = 16;
  localparam int SKEW = 200;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic        arrival_valid = 1'b0;
  logic        arrival_ready;
  logic [7:0]  arrival_page = '0;
  logic [19:0] arrival_dsid = '0;
  logic        arrival_dsid_present = 1'b0;
  logic [15:0] arrival_seq = '0;
  logic        arrival_seq_present = 1'b0;
  logic        arrival_scc = 1'b0;
  logic        arrival_failed = 1'b0;

  logic        desc_request;
  logic        desc_grant;
  logic        desc_write;
  logic [7:0]  desc_page;
  logic [63:0] desc_write_data;
  logic [63:0] desc_write_mask;
  logic [63:0] desc_read_data;

  logic        release_valid;
  logic        release_ready;
  logic [7:0]  release_page;
  logic        release_discard;

  logic [CONTEXTS-1:0]       context_enable = '1;
  logic [CONTEXTS-1:0][19:0] context_dsid;
  logic                      pass_unknown = 1'b0;
  logic [15:0]               skew_wait = 16'(SKEW);
  logic [11:0]               tick_divider = 12'd1;
  logic [CONTEXTS-1:0][31:0] context_state;
  logic [7:0]                event_pulse;

  always #5 clk = ~clk;

  reseq #(
    .CONTEXTS(CONTEXTS)
  ) dut (
    .*
  );

  initial begin
    for (int i = 0; i < CONTEXTS; i++) begin
      context_dsid[i] = 20'h100 + 20'(i);
    end
  end

  // Descriptor store behind an arbiter that grants at random
  logic [63:0] store [256];
  logic [63:0] read_pipe;
  int          grant_percent = 60;

  assign desc_grant = desc_request && ($urandom_range(99) < grant_percent);

  always_ff @(posedge clk) begin
    read_pipe <= 64'hx;
    if (desc_request && desc_grant) begin
      if (desc_write) begin
        store[desc_page] <= (store[desc_page] & ~desc_write_mask) | (desc_write_data & desc_write_mask);
      end else begin
        read_pipe <= store[desc_page];
      end
    end
    desc_read_data <= read_pipe;
  end

  // Release sink
  int ready_percent = 80;
  int released_page[$];
  int released_discard[$];
  int release_cycle[$];
  int cycle = 0;
  int event_count [8];

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    release_ready <= ($urandom_range(99) < ready_percent);
    if (release_valid && release_ready) begin
      released_page.push_back(int'(release_page));
      released_discard.push_back(int'(release_discard));
      release_cycle.push_back(cycle);
    end
    for (int i = 0; i < 8; i++) begin
      if (event_pulse[i]) begin
        event_count[i] <= event_count[i] + 1;
      end
    end
  end

  // Bookkeeping
  int failures = 0;
  int checks = 0;
  int next_page = 0;
  int wanted_page[$];
  int wanted_discard[$];

  function automatic int take_page();
    int page;
    page = next_page;
    next_page = (next_page + 1) % 256;
    return page;
  endfunction

  task automatic send(input int ctx, input int seq, input int scc, input int failed, output int page,
                      input int seq_present = 1, input int dsid_present = 1, input int dsid = -1);
    page = take_page();
    store[page] = {$urandom(), $urandom()};
    store[page][63:47] = '0;
    store[page][46] = dsid_present[0];
    store[page][45] = seq_present[0];
    store[page][44] = scc[0];
    store[page][43:28] = 16'(seq);
    store[page][14:13] = failed != 0 ? 2'd1 : 2'd0;
    store[page][12] = 1'b1;
    @(negedge clk);
    arrival_valid = 1'b1;
    arrival_page = 8'(page);
    arrival_dsid = dsid >= 0 ? 20'(dsid) : context_dsid[ctx];
    arrival_dsid_present = dsid_present[0];
    arrival_seq = 16'(seq);
    arrival_seq_present = seq_present[0];
    arrival_scc = scc[0];
    arrival_failed = failed[0];
    @(posedge clk);
    while (!arrival_ready) begin
      @(posedge clk);
    end
    @(negedge clk);
    arrival_valid = 1'b0;
  endtask

  task automatic want(input int page, input int discard);
    wanted_page.push_back(page);
    wanted_discard.push_back(discard);
  endtask

  // Wait until every wanted release is in, then compare in order.
  task automatic check(input string name, input int timeout = 5000);
    int waited;
    waited = 0;
    while (released_page.size() < wanted_page.size() && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    repeat (20) @(posedge clk);
    checks++;
    if (released_page.size() != wanted_page.size()) begin
      failures++;
      $display("FAIL %s: %0d releases, %0d wanted", name, released_page.size(), wanted_page.size());
      for (int i = 0; i < released_page.size(); i++) begin
        $display("  got page %0d discard %0d", released_page[i], released_discard[i]);
      end
    end else begin
      for (int i = 0; i < wanted_page.size(); i++) begin
        if (released_page[i] != wanted_page[i] || released_discard[i] != wanted_discard[i]) begin
          failures++;
          $display("FAIL %s: release %0d is page %0d discard %0d, wanted page %0d discard %0d",
                   name, i, released_page[i], released_discard[i], wanted_page[i], wanted_discard[i]);
        end
      end
    end
    released_page.delete();
    released_discard.delete();
    release_cycle.delete();
    wanted_page.delete();
    wanted_discard.delete();
  endtask

  task automatic expect_state(input string name, input int ctx, input int held, input int expected);
    checks++;
    if (int'(context_state[ctx][31:23]) != held || int'(context_state[ctx][15:0]) != expected) begin
      failures++;
      $display("FAIL %s: context %0d holds %0d expects %0d, wanted %0d and %0d", name, ctx,
               context_state[ctx][31:23], context_state[ctx][15:0], held, expected);
    end
  endtask

  task automatic expect_event(input string name, input int bit_index, input int count);
    checks++;
    if (event_count[bit_index] != count) begin
      failures++;
      $display("FAIL %s: event %0d counted %0d, wanted %0d", name, bit_index, event_count[bit_index], count);
    end
  endtask

  task automatic resync(input int ctx);
    @(negedge clk);
    context_enable[ctx] = 1'b0;
    repeat (40) @(posedge clk);
    @(negedge clk);
    context_enable[ctx] = 1'b1;
    repeat (5) @(posedge clk);
  endtask

  int p [16];
  int q [8];
  int base_skip;
  int first;
  int last;
  int late_events;

  initial begin
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (600) @(posedge clk);

    // in order after sync
    send(0, 10, 0, 0, p[0]);
    send(0, 11, 0, 0, p[1]);
    send(0, 12, 0, 0, p[2]);
    want(p[0], 0);
    want(p[1], 0);
    want(p[2], 0);
    check("in order");
    expect_state("in order", 0, 0, 13);

    // hold of 14 then release of 13 in the next cycle
    send(0, 14, 0, 0, p[0]);
    send(0, 13, 0, 0, p[1]);
    want(p[1], 0);
    want(p[0], 0);
    check("hold then release next cycle");
    expect_state("hold then release next cycle", 0, 0, 15);

    // reorder with drain, duplicate, late
    send(0, 17, 0, 0, p[0]);
    send(0, 16, 0, 0, p[1]);
    send(0, 17, 0, 0, p[2]);
    send(0, 3, 0, 0, p[3]);
    send(0, 15, 0, 0, p[4]);
    want(p[2], 1);
    want(p[3], 1);
    want(p[4], 0);
    want(p[1], 0);
    want(p[0], 0);
    check("drain, duplicate and late");
    expect_event("duplicate", 2, 1);
    expect_event("late", 1, 1);

    // loss of sequence flushes held frames in order
    send(0, 20, 0, 0, p[0]);
    send(0, 19, 0, 0, p[1]);
    send(0, 500, 0, 0, p[2]);
    want(p[1], 0);
    want(p[0], 0);
    want(p[2], 0);
    check("loss");
    expect_state("loss", 0, 0, 501);
    expect_event("loss", 3, 1);

    // timer expiry skips the gap
    send(0, 503, 0, 0, p[0]);
    send(0, 504, 0, 0, p[1]);
    send(0, 506, 0, 0, p[2]);
    want(p[0], 0);
    want(p[1], 0);
    want(p[2], 0);
    check("timer expiry", 3 * SKEW + 500);
    expect_state("timer expiry", 0, 0, 507);
    expect_event("skip", 4, 2);

    // failed frame consumes its number
    send(0, 508, 0, 0, p[0]);
    send(0, 507, 0, 1, p[1]);
    want(p[1], 1);
    want(p[0], 0);
    check("failed frame");
    expect_state("failed frame", 0, 0, 509);

    // collision: context 0 holding 1033 and context 1 holding 489 share slot 9
    resync(0);
    send(0, 1031, 0, 0, p[0]);
    send(1, 487, 0, 0, p[1]);
    send(0, 1033, 0, 0, p[2]);
    send(1, 489, 0, 0, p[3]);
    send(1, 488, 0, 0, p[4]);
    send(0, 1032, 0, 0, p[5]);
    want(p[0], 0);
    want(p[1], 0);
    want(p[4], 0);
    want(p[3], 0);
    want(p[5], 0);
    want(p[2], 0);
    check("slot collision");

    // collision, the other way round, and a duplicate behind the head
    send(1, 491, 0, 0, p[0]);
    send(0, 1035, 0, 0, p[1]);
    send(1, 491, 0, 0, p[2]);
    send(0, 1035, 0, 0, p[3]);
    send(0, 1034, 0, 0, p[4]);
    send(1, 490, 0, 0, p[5]);
    want(p[2], 1);
    want(p[3], 1);
    want(p[4], 0);
    want(p[1], 0);
    want(p[5], 0);
    want(p[0], 0);
    check("slot collision behind the head");

    // three contexts in slot 14, removed from the middle and from the tail
    send(2, 460, 0, 0, p[0]);
    send(0, 1036, 0, 0, p[1]);
    send(1, 492, 0, 0, p[2]);
    send(2, 462, 0, 0, p[3]);
    send(0, 1038, 0, 0, p[4]);
    send(1, 494, 0, 0, p[5]);
    send(0, 1037, 0, 0, p[6]);
    send(2, 461, 0, 0, p[7]);
    send(1, 493, 0, 0, p[8]);
    want(p[0], 0);
    want(p[1], 0);
    want(p[2], 0);
    want(p[6], 0);
    want(p[4], 0);
    want(p[7], 0);
    want(p[3], 0);
    want(p[8], 0);
    want(p[5], 0);
    check("three in one slot");

    // sequence wrap
    send(3, 65533, 0, 0, p[0]);
    send(3, 1, 0, 0, p[1]);
    send(3, 65535, 0, 0, p[2]);
    send(3, 0, 0, 0, p[3]);
    send(3, 65534, 0, 0, p[4]);
    want(p[0], 0);
    want(p[4], 0);
    want(p[2], 0);
    want(p[3], 0);
    want(p[1], 0);
    check("wrap");
    expect_state("wrap", 3, 0, 2);

    // count change with channel skew gives 100, 101, 0, 1, 2
    send(4, 99, 0, 0, p[0]);
    send(4, 0, 1, 0, p[1]);
    send(4, 1, 1, 0, p[2]);
    send(4, 100, 0, 0, p[3]);
    send(4, 2, 1, 0, p[4]);
    send(4, 101, 0, 0, p[5]);
    want(p[0], 0);
    want(p[3], 0);
    want(p[5], 0);
    want(p[1], 0);
    want(p[2], 0);
    want(p[4], 0);
    check("count change with skew", 3 * SKEW + 2000);
    expect_state("count change with skew", 4, 0, 3);
    expect_event("count change", 7, 1);

    // straggler of the old count is discarded
    send(4, 102, 0, 0, p[0]);
    send(4, 3, 1, 0, p[1]);
    want(p[0], 1);
    want(p[1], 0);
    check("straggler");
    expect_event("straggler", 5, 1);

    // old count 2 held behind new count 2 in the same slot
    send(5, 0, 0, 0, p[0]);
    send(5, 2, 0, 0, p[1]);
    send(5, 2, 1, 0, p[2]);
    send(5, 1, 0, 0, p[3]);
    want(p[0], 0);
    want(p[3], 0);
    want(p[1], 0);
    want(p[2], 0);
    check("old and new count in one slot", 3 * SKEW + 2000);

    // disable flushes held frames in order, enable resyncs
    send(6, 200, 0, 0, p[0]);
    send(6, 203, 0, 0, p[1]);
    send(6, 202, 0, 0, p[2]);
    want(p[0], 0);
    check("before disable");
    resync(6);
    want(p[2], 0);
    want(p[1], 0);
    check("disable flush");
    send(6, 40000, 0, 0, p[0]);
    send(6, 40001, 0, 0, p[1]);
    want(p[0], 0);
    want(p[1], 0);
    check("enable at 40000");

    // unknown DSID, pass_unknown, frames without a number
    // pass_unknown is taken when the frame is decided, two cycles after it is accepted
    send(0, 0, 0, 0, p[0], 1, 1, 20'h9999);
    repeat (10) @(posedge clk);
    pass_unknown = 1'b1;
    send(0, 0, 0, 0, p[1], 1, 1, 20'h9999);
    repeat (10) @(posedge clk);
    pass_unknown = 1'b0;
    send(0, 77, 0, 0, p[2], 0, 1);
    send(0, 77, 0, 1, p[3], 1, 0);
    want(p[0], 1);
    want(p[1], 0);
    want(p[2], 0);
    want(p[3], 1);
    check("bypass and unknown");
    expect_event("unknown", 0, 1);

    // backlog of 200 frames behind a gap streams fast enough
    ready_percent = 100;
    grant_percent = 100;
    send(7, 1000, 0, 0, first);
    want(first, 0);
    check("backlog sync");
    for (int i = 2; i <= 200; i++) begin
      send(7, 1000 + i, 0, 0, last);
      if (i == 2) begin
        base_skip = last;
      end
    end
    send(7, 1001, 0, 0, first);
    want(first, 0);
    for (int i = 0; i < 199; i++) begin
      want((base_skip + i) % 256, 0);
    end
    while (released_page.size() < 200) begin
      @(posedge clk);
    end
    $display("FIGURE reseq_drain_cycles_per_frame %0.2f", real'(release_cycle[199] - release_cycle[1]) / 198.0);
    checks++;
    if (release_cycle[199] - release_cycle[1] > 198 * 9) begin
      failures++;
      $display("FAIL backlog: drain slower than 9 cycles a frame");
    end
    check("backlog", 20000);
    expect_state("backlog", 7, 0, 1201);
    ready_percent = 80;
    grant_percent = 60;

    // expiry and a gap-filling arrival near the same cycle: either the
    // arrival fills the gap, or the expiry came first and it is late
    for (int offset = -3; offset <= 3; offset++) begin
      resync(8);
      send(8, 3000, 0, 0, p[0]);
      send(8, 3002, 0, 0, p[1]);
      repeat (SKEW + offset) @(posedge clk);
      send(8, 3001, 0, 0, p[2]);
      repeat (SKEW + 100) @(posedge clk);
      checks++;
      if (released_page.size() != 3 || released_page[0] != p[0]
          || !((released_page[1] == p[2] && released_discard[1] == 0 && released_page[2] == p[1])
               || (released_page[1] == p[1] && released_page[2] == p[2] && released_discard[2] == 1))) begin
        failures++;
        $display("FAIL expiry against arrival at offset %0d", offset);
      end
      released_page.delete();
      released_discard.delete();
      release_cycle.delete();
      expect_state("expiry against arrival", 8, 0, 3003);
    end

    // a context disabled in its straggle phase must not hold up another
    // context's expiry
    send(9, 50, 0, 0, p[0]);
    send(9, 0, 1, 0, p[1]);
    want(p[0], 0);
    want(p[1], 0);
    check("straggle phase entered", 3 * SKEW + 2000);
    send(10, 70, 0, 0, p[2]);
    send(10, 72, 0, 0, p[3]);
    resync(9);
    want(p[2], 0);
    want(p[3], 0);
    check("expiry after a disable in straggle", 3 * SKEW + 2000);
    expect_state("expiry after a disable in straggle", 10, 0, 73);

    repeat (100) @(posedge clk);
    for (int i = 0; i < CONTEXTS; i++) begin
      expect_state("nothing held at the end", i, 0, int'(context_state[i][15:0]));
    end

    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
