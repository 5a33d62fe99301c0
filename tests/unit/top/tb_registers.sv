// Unit testbench of the AXI4-Lite registers, the partition configuration bridge and the counters
`timescale 1ns / 1ps

module tb_registers;

  localparam int CONTEXTS = 16;

  // Clocks: ctl is core divided by two, as in the top
  logic core_clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic rst_n = 1'b1;

  always #4.1665 core_clk = ~core_clk;

  always @(posedge core_clk) begin
    ctl_clk <= ~ctl_clk;
  end

  // Device under test
  logic [15:0]                 s_axil_awaddr;
  logic [2:0]                  s_axil_awprot;
  logic                        s_axil_awvalid;
  logic                        s_axil_awready;
  logic [31:0]                 s_axil_wdata;
  logic [3:0]                  s_axil_wstrb;
  logic                        s_axil_wvalid;
  logic                        s_axil_wready;
  logic [1:0]                  s_axil_bresp;
  logic                        s_axil_bvalid;
  logic                        s_axil_bready;
  logic [15:0]                 s_axil_araddr;
  logic [2:0]                  s_axil_arprot;
  logic                        s_axil_arvalid;
  logic                        s_axil_arready;
  logic [31:0]                 s_axil_rdata;
  logic [1:0]                  s_axil_rresp;
  logic                        s_axil_rvalid;
  logic                        s_axil_rready;
  logic                        pass_unknown;
  logic [14:0]                 skew_wait;
  logic [11:0]                 tick_divider;
  logic [CONTEXTS-1:0]         context_enable;
  logic [CONTEXTS-1:0][19:0]   context_dsid;
  logic [CONTEXTS-1:0][31:0]   context_state;
  logic [8:0]                  free_pages;
  logic [9:0][31:0]            counters;
  logic [9:0]                  events;
  logic                        config_request;
  logic [3:0]                  config_targets;
  logic                        config_write;
  logic [9:0]                  config_address;
  logic [31:0]                 config_write_data;
  logic                        config_done;
  logic [31:0]                 config_read_data;
  logic [3:0]                  cfg_valid;
  logic [3:0]                  cfg_ready;
  logic [3:0]                  cfg_read_valid;
  logic [3:0][31:0]            cfg_read_data;

  dsmac_registers #(
    .CONTEXTS(CONTEXTS)
  ) u_registers (
    .clk(ctl_clk),
    .rst_n(rst_n),
    .*
  );

  dsmac_config_bridge u_bridge (
    .clk(core_clk),
    .rst_n(rst_n),
    .request(config_request),
    .targets(config_targets),
    .write(config_write),
    .done(config_done),
    .read_data(config_read_data),
    .cfg_valid(cfg_valid),
    .cfg_ready(cfg_ready),
    .cfg_read_valid(cfg_read_valid),
    .cfg_read_data(cfg_read_data)
  );

  dsmac_counters #(
    .COUNT(10)
  ) u_counters (
    .clk(core_clk),
    .rst_n(rst_n),
    .events(events),
    .counts(counters)
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // Partition models: a word store each, ready most of the time, reads answered 2 to 4 cycles later
  logic [31:0] partition_words [4][1024];
  int          partition_writes [4];
  int          partition_reads [4];

  for (genvar g = 0; g < 4; g++) begin : gen_partition
    int countdown = 0;
    logic [9:0] read_address;

    always @(posedge core_clk) begin
      if (!rst_n) begin
        cfg_ready[g] <= 1'b0;
        cfg_read_valid[g] <= 1'b0;
        countdown = 0;
      end else begin
        cfg_read_valid[g] <= 1'b0;
        if (countdown > 0) begin
          countdown--;
          if (countdown == 0) begin
            cfg_read_valid[g] <= 1'b1;
            cfg_read_data[g] <= partition_words[g][read_address];
          end
        end
        if (cfg_valid[g] && cfg_ready[g]) begin
          if (config_write) begin
            partition_words[g][config_address] = config_write_data;
            partition_writes[g]++;
          end else begin
            if (countdown != 0) begin
              fail("read issued while a read is outstanding");
            end
            read_address = config_address;
            countdown = $urandom_range(1, 3);
            partition_reads[g]++;
          end
        end
        cfg_ready[g] <= ($urandom_range(3) != 0);
      end
    end
  end

  // AXI4-Lite master. It drives and samples at the falling edge of ctl, so a handshake is complete at
  // the rising edge after a falling edge that sees valid and ready both high.
  task automatic axi_write(logic [15:0] address, logic [31:0] data);
    @(negedge ctl_clk);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'($urandom_range(15));
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    while (!(s_axil_awready && s_axil_wready)) begin
      @(negedge ctl_clk);
    end
    @(negedge ctl_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    while (!s_axil_bvalid) begin
      @(negedge ctl_clk);
    end
    if (s_axil_bresp != 2'b00) begin
      fail("write response not OKAY");
    end
    @(negedge ctl_clk);
    s_axil_bready = 1'b0;
  endtask

  task automatic axi_read(logic [15:0] address, output logic [31:0] data);
    @(negedge ctl_clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    while (!s_axil_arready) begin
      @(negedge ctl_clk);
    end
    @(negedge ctl_clk);
    s_axil_arvalid = 1'b0;
    while (!s_axil_rvalid) begin
      @(negedge ctl_clk);
    end
    data = s_axil_rdata;
    if (s_axil_rresp != 2'b00) begin
      fail("read response not OKAY");
    end
    @(negedge ctl_clk);
    s_axil_rready = 1'b0;
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s at %h read %h, expected %h", name, address, data, expected));
    end
  endtask

  // AXI protocol: ready signals low in reset, responses held until taken
  always @(posedge ctl_clk) begin
    if (!rst_n && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)) begin
      fail("AXI4-Lite port active in reset");
    end
    if (s_axil_awready != s_axil_wready) begin
      fail("awready and wready apart");
    end
  end

  // A hung access fails the run
  initial begin
    #2ms;
    $fatal(1, "FAIL: timeout");
  end

  initial begin
    logic [31:0] data;
    logic [31:0] previous [4];
    int reads_before;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    s_axil_awprot = '0;
    s_axil_arprot = '0;
    events = '0;
    free_pages = 9'd256;
    for (int i = 0; i < CONTEXTS; i++) begin
      context_state[i] = 32'h1000_0000 * 32'(i % 8) + 32'(i * 7);
    end
    for (int g = 0; g < 4; g++) begin
      partition_writes[g] = 0;
      partition_reads[g] = 0;
      for (int a = 0; a < 1024; a++) begin
        partition_words[g][a] = {8'(g), 14'd0, 10'(a)};
      end
    end
    #1;
    rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge ctl_clk);
    if (config_targets !== 4'b0000) begin
      fail("partition targets after reset");
    end

    // Reset values and the read-only registers
    expect_read(16'h0000, 32'h4453_4D30, "ID");
    expect_read(16'h0004, 32'd0, "CONTROL");
    expect_read(16'h0008, 32'd1000, "SKEW_WAIT");
    expect_read(16'h000C, 32'd120, "TICK_DIVIDER");
    expect_read(16'h0010, 32'd256, "POOL");
    expect_read(16'h0014, 32'(CONTEXTS), "CONTEXTS");
    for (int i = 0; i < CONTEXTS; i++) begin
      expect_read(16'h0100 + 16'(8 * i), 32'd0, "CONTEXT_DSID");
      expect_read(16'h0104 + 16'(8 * i), context_state[i], "CONTEXT_STATE");
    end
    for (int k = 0; k < 10; k++) begin
      expect_read(16'h0200 + 16'(4 * k), 32'd0, "COUNTER");
    end
    if (pass_unknown !== 1'b0 || skew_wait !== 15'd1000 || tick_divider !== 12'd120 || context_enable !== '0) begin
      fail("register outputs after reset");
    end

    // Read-write registers keep only their fields; strobes are ignored
    axi_write(16'h0004, 32'hFFFF_FFFF);
    expect_read(16'h0004, 32'd1, "CONTROL");
    axi_write(16'h0008, 32'hFFFF_1234);
    expect_read(16'h0008, 32'h0000_1234 & 32'h7FFF, "SKEW_WAIT");
    axi_write(16'h000C, 32'hABCD_E005);
    expect_read(16'h000C, 32'h0000_0005, "TICK_DIVIDER");
    if (pass_unknown !== 1'b1 || skew_wait !== 15'h1234 || tick_divider !== 12'h005) begin
      fail("register outputs after writes");
    end
    for (int i = 0; i < CONTEXTS; i++) begin
      axi_write(16'h0100 + 16'(8 * i), {i[0], 11'h7FF, 20'(i * 4099 + 1)});
    end
    for (int i = 0; i < CONTEXTS; i++) begin
      expect_read(16'h0100 + 16'(8 * i), {i[0], 11'd0, 20'(i * 4099 + 1)}, "CONTEXT_DSID");
      if (context_enable[i] !== i[0] || context_dsid[i] !== 20'(i * 4099 + 1)) begin
        fail($sformatf("context %0d outputs", i));
      end
    end

    // Writes to read-only and unmapped addresses change nothing, and unmapped reads return 0
    axi_write(16'h0000, 32'h0);
    axi_write(16'h0010, 32'h0);
    axi_write(16'h0104, 32'h0);
    axi_write(16'h0200, 32'h55);
    axi_write(16'h0018, 32'h55);
    axi_write(16'h0100 + 16'(8 * CONTEXTS), 32'h8000_0001);
    expect_read(16'h0000, 32'h4453_4D30, "ID after write");
    expect_read(16'h0010, 32'd256, "POOL after write");
    expect_read(16'h0104, context_state[0], "CONTEXT_STATE after write");
    expect_read(16'h0200, 32'd0, "COUNTER after write");
    expect_read(16'h0018, 32'd0, "unmapped");
    expect_read(16'h0100 + 16'(8 * CONTEXTS), 32'd0, "context beyond CONTEXTS");
    expect_read(16'h0228, 32'd0, "counter 10");
    expect_read(16'h0300, 32'd0, "unmapped");
    expect_read(16'h5000, 32'd0, "unmapped window");
    expect_read(16'h9000, 32'd0, "unmapped window");
    expect_read(16'hFFFC, 32'd0, "unmapped");

    // Pool and context state follow their inputs
    free_pages = 9'd77;
    context_state[3] = 32'hDEAD_BEEF;
    expect_read(16'h0010, 32'd77, "POOL");
    expect_read(16'h011C, 32'hDEAD_BEEF, "CONTEXT_STATE 3");

    // Counters
    for (int n = 0; n < 37; n++) begin
      @(posedge core_clk);
      events <= 10'(n * 613) | 10'b10_0000_0001;
      @(posedge core_clk);
      events <= '0;
    end
    repeat (4) @(posedge core_clk);
    for (int k = 0; k < 10; k++) begin
      int expected;
      expected = 0;
      for (int n = 0; n < 37; n++) begin
        if (((n * 613) | 32'h201) & (1 << k)) begin
          expected++;
        end
      end
      expect_read(16'h0200 + 16'(4 * k), 32'(expected), $sformatf("COUNTER %0d", k));
    end

    // Group windows
    for (int g = 0; g < 4; g++) begin
      for (int n = 0; n < 6; n++) begin
        int a;
        a = (n * 211 + g * 37) % 1024;
        for (int h = 0; h < 4; h++) begin
          previous[h] = partition_words[h][a];
        end
        axi_write(16'h1000 + 16'(4096 * g) + 16'(4 * a), 32'hC0DE_0000 + 32'(g * 1024 + a));
        for (int h = 0; h < 4; h++) begin
          if (h == g && partition_words[h][a] !== 32'hC0DE_0000 + 32'(g * 1024 + a)) begin
            fail($sformatf("group %0d word %0d not written", g, a));
          end
          if (h != g && partition_words[h][a] !== previous[h]) begin
            fail($sformatf("group %0d write reached group %0d", g, h));
          end
        end
        expect_read(16'h1000 + 16'(4096 * g) + 16'(4 * a), 32'hC0DE_0000 + 32'(g * 1024 + a), "group word");
        expect_read(16'h1000 + 16'(4096 * ((g + 1) % 4)) + 16'(4 * a), partition_words[(g + 1) % 4][a], "other group word");
      end
    end

    // All-groups window
    for (int n = 0; n < 6; n++) begin
      int a;
      a = (n * 173 + 5) % 1024;
      axi_write(16'h8000 + 16'(4 * a), 32'hA11A_0000 + 32'(a));
      for (int h = 0; h < 4; h++) begin
        if (partition_words[h][a] !== 32'hA11A_0000 + 32'(a)) begin
          fail($sformatf("all-groups word %0d missed group %0d", a, h));
        end
      end
      reads_before = partition_reads[0] + partition_reads[1] + partition_reads[2] + partition_reads[3];
      expect_read(16'h8000 + 16'(4 * a), 32'd0, "all-groups read");
      if (partition_reads[0] + partition_reads[1] + partition_reads[2] + partition_reads[3] != reads_before) begin
        fail("all-groups read reached a partition");
      end
    end

    // A write and a read waiting together: the write goes first
    @(negedge ctl_clk);
    s_axil_awaddr = 16'h0008;
    s_axil_wdata = 32'd4321;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_araddr = 16'h0008;
    s_axil_arvalid = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    begin
      bit write_done;
      bit read_done;
      bit drop_write;
      bit drop_read;
      write_done = 1'b0;
      read_done = 1'b0;
      while (!(write_done && read_done)) begin
        drop_write = s_axil_awvalid && s_axil_awready;
        drop_read = s_axil_arvalid && s_axil_arready;
        if (s_axil_arready && !write_done) begin
          fail("read accepted before the waiting write");
        end
        if (s_axil_bvalid) begin
          write_done = 1'b1;
        end
        if (s_axil_rvalid) begin
          read_done = 1'b1;
          if (s_axil_rdata !== 32'd4321) begin
            fail("read after the waiting write");
          end
        end
        @(negedge ctl_clk);
        if (drop_write) begin
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
        end
        if (drop_read) begin
          s_axil_arvalid = 1'b0;
        end
      end
      s_axil_bready = 1'b0;
      s_axil_rready = 1'b0;
    end

    // Reset in the middle of a partition access, then a write offered in the first cycle after it
    @(negedge ctl_clk);
    s_axil_awaddr = 16'h2010;
    s_axil_wdata = 32'h1111_2222;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    repeat (3) @(negedge ctl_clk);
    rst_n = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    repeat (10) @(negedge core_clk);
    if (cfg_valid !== 4'b0000 || config_request !== 1'b0) begin
      fail("partition request in reset");
    end
    s_axil_awaddr = 16'h0004;
    s_axil_wdata = 32'd1;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    repeat (4) @(posedge core_clk);
    rst_n <= 1'b1;
    @(negedge ctl_clk);
    while (!(s_axil_awready && s_axil_wready)) begin
      @(negedge ctl_clk);
    end
    @(negedge ctl_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    while (!s_axil_bvalid) begin
      @(negedge ctl_clk);
    end
    @(negedge ctl_clk);
    s_axil_bready = 1'b0;
    expect_read(16'h0004, 32'd1, "CONTROL written in the first cycle after reset");
    expect_read(16'h0008, 32'd1000, "SKEW_WAIT after reset");
    expect_read(16'h0200, 32'd0, "COUNTER after reset");
    expect_read(16'h2010, partition_words[1][4], "group read after reset");

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
