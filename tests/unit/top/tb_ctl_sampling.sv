// Unit testbench of the top: ctl registers take core state from before the common core and ctl edge
`timescale 1ns / 1ps

module tb_ctl_sampling;

  localparam int ACCESSES = 24;
  localparam int AXI_TIMEOUT = 200;
  localparam int RESET_CYCLES = 40;
  localparam real GRP_PERIOD = 17.98;
  localparam logic [31:0] GROUP_ID = 32'h4752_5030;

  // SAID 15 of a partition, written with its valid bit clear so that no frame ever uses it
  localparam logic [9:0] SAID_WORD = 10'h10F;
  localparam logic [9:0] GROUP_ID_WORD = 10'h1A0;

  // Clocks
  logic core_clk = 1'b0;
  logic grp0_clk = 1'b0;
  logic grp1_clk = 1'b0;
  logic grp2_clk = 1'b0;
  logic grp3_clk = 1'b0;

  always #4.1665 core_clk = ~core_clk;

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

  // Device under test
  logic         core_rst_n = 1'b1;
  logic         grp0_rst_n = 1'b1;
  logic         grp1_rst_n = 1'b1;
  logic         grp2_rst_n = 1'b1;
  logic         grp3_rst_n = 1'b1;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [59:0]  scan_in = '0;
  logic [59:0]  scan_out;
  logic [31:0]  demod0_data = '0;
  logic [3:0]   demod0_valid = '0;
  logic [3:0]   demod0_sync = '0;
  logic [3:0]   demod0_error = '0;
  logic [31:0]  demod1_data = '0;
  logic [3:0]   demod1_valid = '0;
  logic [3:0]   demod1_sync = '0;
  logic [3:0]   demod1_error = '0;
  logic [31:0]  demod2_data = '0;
  logic [3:0]   demod2_valid = '0;
  logic [3:0]   demod2_sync = '0;
  logic [3:0]   demod2_error = '0;
  logic [31:0]  demod3_data = '0;
  logic [3:0]   demod3_valid = '0;
  logic [3:0]   demod3_sync = '0;
  logic [3:0]   demod3_error = '0;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [63:0]  m_axis_tdata;
  logic [7:0]   m_axis_tkeep;
  logic         m_axis_tlast;
  logic [3:0]   m_axis_tuser;
  logic [15:0]  s_axil_awaddr = '0;
  logic [2:0]   s_axil_awprot = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = 4'hF;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [15:0]  s_axil_araddr = '0;
  logic [2:0]   s_axil_arprot = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic         ctl_phase;

  dsmac dut (.*);

  bind dsmac ctl_sampling_probe #(
    .CONTEXTS(DSID_CONTEXTS)
  ) u_ctl_sampling_probe (
    .core_clk(core_root_clk),
    .ctl_clk(ctl_clk),
    .core_reset_n(core_reset_n),
    .ctl_phase(ctl_phase),
    .config_done(config_done),
    .config_read_data(config_read_data),
    .free_pages(free_pages),
    .counters(counters),
    .context_state(context_state)
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // AXI4-Lite master on core_clk, qualified by ctl_phase as the Interface chapter allows. It drives and samples at
  // the falling edge of core_clk before a ctl edge, so a handshake completes at the rising edge that follows.
  task automatic ctl_cycle();
    do begin
      @(negedge core_clk);
    end while (ctl_phase !== 1'b1);
  endtask

  task automatic wait_for(ref logic signal, input string name);
    int waited;
    waited = 0;
    while (signal !== 1'b1) begin
      ctl_cycle();
      waited++;
      if (waited > AXI_TIMEOUT) begin
        $fatal(1, "tb_ctl_sampling FAIL: no %s within %0d ctl cycles", name, AXI_TIMEOUT);
      end
    end
  endtask

  task automatic axi_write(logic [15:0] address, logic [31:0] data);
    ctl_cycle();
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    wait_for(s_axil_awready, "awready");
    ctl_cycle();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    wait_for(s_axil_bvalid, "bvalid");
    if (s_axil_bresp !== 2'b00) begin
      fail($sformatf("write to %h answered %b", address, s_axil_bresp));
    end
    ctl_cycle();
    s_axil_bready = 1'b0;
  endtask

  task automatic axi_read(logic [15:0] address, output logic [31:0] data);
    ctl_cycle();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    wait_for(s_axil_arready, "arready");
    ctl_cycle();
    s_axil_arvalid = 1'b0;
    wait_for(s_axil_rvalid, "rvalid");
    data = s_axil_rdata;
    if (s_axil_rresp !== 2'b00) begin
      fail($sformatf("read of %h answered %b", address, s_axil_rresp));
    end
    ctl_cycle();
    s_axil_rready = 1'b0;
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s at %h read %h, expected %h", name, address, data, expected));
    end
  endtask

  function automatic logic [15:0] group_address(int group, logic [9:0] word);
    return 16'h1000 + 16'(4096 * group) + 16'(4 * word);
  endfunction

  // A write and two reads in one partition window and a POOL read, with idle gaps of 0 to 3 ctl cycles
  task automatic partition_accesses(int n);
    int group;
    logic [31:0] value;
    group = n % 4;
    value = 32'((n * 2731 + 5) & 16'h3FFF);
    axi_write(group_address(group, SAID_WORD), value | 32'hFFFE_0000);
    repeat ($urandom_range(3)) ctl_cycle();
    expect_read(group_address(group, SAID_WORD), value, "SAID 15");
    repeat ($urandom_range(3)) ctl_cycle();
    expect_read(group_address(group, GROUP_ID_WORD), GROUP_ID, "GROUP_ID");
    expect_read(16'h0010, 32'd256, "POOL");
  endtask

  // A hung run fails
  initial begin
    #200us;
    $fatal(1, "tb_ctl_sampling FAIL: timeout");
  end

  initial begin
    bit probe_good;

    // Power-up reset, with the core reset given twice. ctl_clk stops in reset, so in a two-state simulation a ctl
    // reset synchronizer that starts at 0 never resets the ctl registers, and their random values (a request to the
    // bridge among them) outlive the first reset. The resets start high so that each one has a falling edge.
    #1;
    core_rst_n = 1'b0;
    grp0_rst_n = 1'b0;
    grp1_rst_n = 1'b0;
    grp2_rst_n = 1'b0;
    grp3_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (8) ctl_cycle();
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    grp0_rst_n = 1'b1;
    grp1_rst_n = 1'b1;
    grp2_rst_n = 1'b1;
    grp3_rst_n = 1'b1;
    repeat (8) ctl_cycle();

    expect_read(16'h0000, 32'h4453_4D30, "ID");
    for (int n = 0; n < ACCESSES / 2; n++) begin
      partition_accesses(n);
    end

    // Core reset in the middle of a partition write, with a write offered from inside the reset
    ctl_cycle();
    s_axil_awaddr = group_address(2, SAID_WORD);
    s_axil_wdata = 32'h0000_2222;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    wait_for(s_axil_awready, "awready");
    ctl_cycle();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    ctl_cycle();
    #1.3;
    core_rst_n = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    repeat (4) @(negedge core_clk);
    s_axil_awaddr = group_address(3, SAID_WORD);
    s_axil_wdata = 32'h0000_3333;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_for(s_axil_awready, "awready after reset");
    ctl_cycle();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    wait_for(s_axil_bvalid, "bvalid after reset");
    ctl_cycle();
    s_axil_bready = 1'b0;
    expect_read(group_address(3, SAID_WORD), 32'h0000_3333, "SAID 15 written in the first cycle after reset");

    for (int n = ACCESSES / 2; n < ACCESSES; n++) begin
      partition_accesses(n);
    end
    repeat (4) ctl_cycle();

    // Verdict
    dut.u_ctl_sampling_probe.report(probe_good);
    if (errors != 0) begin
      $fatal(1, "tb_ctl_sampling FAIL: %0d errors in the accesses", errors);
    end
    if (!probe_good) begin
      $fatal(1, "tb_ctl_sampling FAIL: a ctl register sampled core state from after the edge, or nothing was checked");
    end
    $display("tb_ctl_sampling PASS");
    $finish;
  end

endmodule
