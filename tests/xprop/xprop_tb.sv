`timescale 1ns/1ps

// Four-state reset check of dsmac: no control output is unknown once reset has acted
module xprop_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real GRP_PERIOD = 17.98;
  localparam real RESET_NS = 400.0;
  localparam real CHECK_FROM_NS = 200.0;
  localparam real GROUP_RESET_AT_NS = 10000.0;
  localparam real CORE_RESET_AT_NS = 14000.0;
  localparam real END_NS = 26000.0;
  localparam int PACKET_BYTES = 188;

  // Clocks
  logic core_clk = 1'b0;
  logic [3:0] grp_clk = 4'b0000;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // Each group clock starts at its own phase, so that no two groups share an edge.
  for (genvar g = 0; g < 4; g++) begin : g_clock
    initial begin
      #(1.1 + 2.5 * g);
      forever #(GRP_PERIOD / 2.0) grp_clk[g] = ~grp_clk[g];
    end
  end

  // Design ports
  logic core_rst_n = 1'b1;
  logic [3:0] grp_rst_n = 4'b1111;
  logic [31:0] demod_data [4];
  logic [3:0] demod_valid [4];
  logic [3:0] demod_sync [4];
  logic [3:0] demod_error [4];

  wire [63:0] m_axis_tdata;
  wire [7:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire [3:0] m_axis_tuser;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;

  logic [15:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [15:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;

  wire ctl_phase;
  wire [59:0] scan_out;

  dsmac dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_clk(1'b0),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(60'd0),
    .scan_out(scan_out),
    .grp0_clk(grp_clk[0]),
    .grp0_rst_n(grp_rst_n[0]),
    .demod0_data(demod_data[0]),
    .demod0_valid(demod_valid[0]),
    .demod0_sync(demod_sync[0]),
    .demod0_error(demod_error[0]),
    .grp1_clk(grp_clk[1]),
    .grp1_rst_n(grp_rst_n[1]),
    .demod1_data(demod_data[1]),
    .demod1_valid(demod_valid[1]),
    .demod1_sync(demod_sync[1]),
    .demod1_error(demod_error[1]),
    .grp2_clk(grp_clk[2]),
    .grp2_rst_n(grp_rst_n[2]),
    .demod2_data(demod_data[2]),
    .demod2_valid(demod_valid[2]),
    .demod2_sync(demod_sync[2]),
    .demod2_error(demod_error[2]),
    .grp3_clk(grp_clk[3]),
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
    .s_axil_awprot(3'b000),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(4'b1111),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arprot(3'b000),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .ctl_phase(ctl_phase)
  );

  // Resets
  // All five are asserted together at power-up for longer than 16 group cycles.
  // Later, one group reset and then the core reset are pulsed alone in traffic.
  // The power-up assertion is a falling edge at 1 ns, because a flop with an
  // asynchronous reset in a simulator acts only on that edge, and the ctl clock
  // stands still in reset.
  initial begin
    #1;
    core_rst_n = 1'b0;
    grp_rst_n = 4'b0000;
    #(RESET_NS);
    core_rst_n = 1'b1;
    grp_rst_n = 4'b1111;
    #(GROUP_RESET_AT_NS - RESET_NS);
    grp_rst_n[1] = 1'b0;
    #(RESET_NS);
    grp_rst_n[1] = 1'b1;
    #(CORE_RESET_AT_NS - GROUP_RESET_AT_NS - RESET_NS);
    core_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
  end

  // CRCs of the MAC layer
  function automatic logic [15:0] crc16_step(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] value;
    value = crc ^ {8'h00, data};
    for (int i = 0; i < 8; i++)
      value = value[0] ? (value >> 1) ^ 16'h8408 : value >> 1;
    return value;
  endfunction

  function automatic logic [31:0] crc32_step(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'h000000, data};
    for (int i = 0; i < 8; i++)
      value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
    return value;
  endfunction

  // Transport packets
  // Every packet carries PID 0x1FFE, a pointer field of 0 and one clear MAC
  // frame without an extended header, so frames reach m_axis_ without any
  // register set up. The rest of the payload is stuffing.
  logic [7:0] packet [16][PACKET_BYTES];
  int packet_count [16];
  int byte_index [16];

  task automatic build_packet(input int channel);
    int length;
    int position;
    logic [15:0] hcs;
    logic [31:0] fcs;
    logic [7:0] data;

    length = 24 + 8 * channel + packet_count[channel] % 13;
    packet[channel][0] = 8'h47;
    packet[channel][1] = 8'h5F;
    packet[channel][2] = 8'hFE;
    packet[channel][3] = {4'h1, 4'(packet_count[channel])};
    packet[channel][4] = 8'h00;

    packet[channel][5] = 8'h00;
    packet[channel][6] = 8'h00;
    packet[channel][7] = 8'(length >> 8);
    packet[channel][8] = 8'(length);
    hcs = 16'hFFFF;
    for (int i = 5; i < 9; i++)
      hcs = crc16_step(hcs, packet[channel][i]);
    hcs = ~hcs;
    packet[channel][9] = hcs[7:0];
    packet[channel][10] = hcs[15:8];

    position = 11;
    fcs = 32'hFFFFFFFF;
    for (int i = 0; i < length - 4; i++) begin
      data = 8'(37 * i + 11 * channel + 5 * packet_count[channel]);
      packet[channel][position] = data;
      fcs = crc32_step(fcs, data);
      position++;
    end
    fcs = ~fcs;
    for (int i = 0; i < 4; i++) begin
      packet[channel][position] = fcs[8 * i +: 8];
      position++;
    end
    while (position < PACKET_BYTES) begin
      packet[channel][position] = 8'hFF;
      position++;
    end
    packet_count[channel]++;
  endtask

  // Demodulator inputs
  // A channel sends a byte every other group cycle, four times its line rate.
  // Inputs change on the falling edge and stay known through every reset.
  for (genvar g = 0; g < 4; g++) begin : g_demod
    int phase = 0;

    initial begin
      demod_data[g] = '0;
      demod_valid[g] = '0;
      demod_sync[g] = '0;
      demod_error[g] = '0;
      for (int c = 0; c < 4; c++) begin
        packet_count[4 * g + c] = 0;
        byte_index[4 * g + c] = 0;
        build_packet(4 * g + c);
      end
    end

    always @(negedge grp_clk[g]) begin
      phase <= phase + 1;
      for (int c = 0; c < 4; c++) begin
        int channel;
        channel = 4 * g + c;
        if (grp_rst_n[g] && phase % 2 == c % 2) begin
          demod_valid[g][c] <= 1'b1;
          demod_sync[g][c] <= byte_index[channel] == 0;
          demod_data[g][8 * c +: 8] <= packet[channel][byte_index[channel]];
          if (byte_index[channel] == PACKET_BYTES - 1) begin
            byte_index[channel] = 0;
            build_packet(channel);
          end else begin
            byte_index[channel]++;
          end
        end else begin
          demod_valid[g][c] <= 1'b0;
          demod_sync[g][c] <= 1'b0;
          demod_data[g][8 * c +: 8] <= 8'h00;
        end
      end
    end
  end

  // Stream backpressure
  logic [15:0] lfsr = 16'hACE1;

  always @(negedge core_clk) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    m_axis_tready <= lfsr[3:0] != 4'd0;
  end

  // AXI4-Lite master
  // The port runs on the ctl clock, which rises on the core edges that end a
  // cycle with ctl_phase at 1. Inputs change 1 ns after such an edge, so the
  // ctl flops, clocked a few deltas after the core edge, never race them.
  // After each reset the first access starts on the first ctl edge.
  localparam int ACCESSES = 8;
  logic [15:0] access_address [ACCESSES] = '{16'h0000, 16'h0004, 16'h1680, 16'h8400, 16'h0010,
                                             16'h1604, 16'h0200, 16'h0104};
  logic access_write [ACCESSES] = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0};
  logic [31:0] access_data [ACCESSES] = '{32'h0, 32'h1, 32'h0, 32'h0001_8123, 32'h0,
                                          32'h0000_4321, 32'h0, 32'h0};
  int access_index = 0;
  int access_wait = 0;
  int access_busy = 0;
  int responses = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      access_busy = 0;
      access_wait = 0;
      s_axil_awvalid <= #1 1'b0;
      s_axil_wvalid <= #1 1'b0;
      s_axil_arvalid <= #1 1'b0;
      s_axil_bready <= #1 1'b0;
      s_axil_rready <= #1 1'b0;
    end else if (ctl_phase) begin
      if (s_axil_awvalid && s_axil_awready) begin
        s_axil_awvalid <= #1 1'b0;
        s_axil_wvalid <= #1 1'b0;
        s_axil_bready <= #1 1'b1;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        s_axil_arvalid <= #1 1'b0;
        s_axil_rready <= #1 1'b1;
      end
      if ((s_axil_bvalid && s_axil_bready) || (s_axil_rvalid && s_axil_rready)) begin
        s_axil_bready <= #1 1'b0;
        s_axil_rready <= #1 1'b0;
        access_busy = 0;
        access_wait = 40;
        responses++;
      end else if (!access_busy && access_wait > 0) begin
        access_wait--;
      end else if (!access_busy) begin
        access_busy = 1;
        if (access_write[access_index]) begin
          s_axil_awaddr <= #1 access_address[access_index];
          s_axil_wdata <= #1 access_data[access_index];
          s_axil_awvalid <= #1 1'b1;
          s_axil_wvalid <= #1 1'b1;
        end else begin
          s_axil_araddr <= #1 access_address[access_index];
          s_axil_arvalid <= #1 1'b1;
        end
        access_index = (access_index + 1) % ACCESSES;
      end
    end
  end

  // Unknown checks
  // Outputs are sampled on the falling core edge from CHECK_FROM_NS on, halfway
  // into the power-up reset. Data buses are judged only while their valid is 1.
  int unknown_count = 0;
  int samples = 0;
  int beats = 0;
  int frames = 0;
  int frames_after_reset = 0;

  // The first unknown sample of every output is listed, later ones only counted.
  string listed [$];

  task automatic judge(input string name, input logic unknown);
    bit seen;
    if (unknown) begin
      unknown_count++;
      seen = 1'b0;
      foreach (listed[i])
        seen |= listed[i] == name;
      if (!seen) begin
        listed.push_back(name);
        $display("UNKNOWN %0.3f ns: %0s", $realtime, name);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if ($realtime >= CHECK_FROM_NS) begin
      samples++;
      judge("m_axis_tvalid", (^m_axis_tvalid) === 1'bx);
      judge("m_axis_tlast", (^m_axis_tlast) === 1'bx);
      judge("m_axis_tkeep", (^m_axis_tkeep) === 1'bx);
      judge("m_axis_tuser", (^m_axis_tuser) === 1'bx);
      judge("m_axis_tdata", m_axis_tvalid === 1'b1 && (^m_axis_tdata) === 1'bx);
      judge("s_axil_awready", (^s_axil_awready) === 1'bx);
      judge("s_axil_wready", (^s_axil_wready) === 1'bx);
      judge("s_axil_bvalid", (^s_axil_bvalid) === 1'bx);
      judge("s_axil_bresp", (^s_axil_bresp) === 1'bx);
      judge("s_axil_arready", (^s_axil_arready) === 1'bx);
      judge("s_axil_rvalid", (^s_axil_rvalid) === 1'bx);
      judge("s_axil_rresp", (^s_axil_rresp) === 1'bx);
      judge("s_axil_rdata", s_axil_rvalid === 1'b1 && (^s_axil_rdata) === 1'bx);
      judge("ctl_phase", (^ctl_phase) === 1'bx);
      judge("scan_out", (^scan_out) === 1'bx);
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        beats++;
        if (m_axis_tlast === 1'b1) begin
          frames++;
          if ($realtime > CORE_RESET_AT_NS)
            frames_after_reset++;
        end
      end
    end
  end

  // Partition ports, seen from the top on all four instances
  `define PARTITION_CHECKS(unit) \
    judge({`"unit`", ".frm_valid"}, (^dut.unit.frm_valid) === 1'bx); \
    judge({`"unit`", ".frm_first"}, (^dut.unit.frm_first) === 1'bx); \
    judge({`"unit`", ".frm_last"}, (^dut.unit.frm_last) === 1'bx); \
    judge({`"unit`", ".frm_status"}, (^dut.unit.frm_status) === 1'bx); \
    judge({`"unit`", ".frm_data"}, dut.unit.frm_valid === 1'b1 && (^dut.unit.frm_data) === 1'bx); \
    judge({`"unit`", ".frm_channel"}, dut.unit.frm_valid === 1'b1 && (^dut.unit.frm_channel) === 1'bx); \
    judge({`"unit`", ".frm_bytes"}, dut.unit.frm_valid === 1'b1 && (^dut.unit.frm_bytes) === 1'bx); \
    judge({`"unit`", ".cfg_ready"}, (^dut.unit.cfg_ready) === 1'bx); \
    judge({`"unit`", ".cfg_read_valid"}, (^dut.unit.cfg_read_valid) === 1'bx); \
    judge({`"unit`", ".cfg_read_data"}, dut.unit.cfg_read_valid === 1'b1 && (^dut.unit.cfg_read_data) === 1'bx); \
    judge({`"unit`", ".scan_out"}, (^dut.unit.scan_out) === 1'bx);

  int partition_words = 0;

  always @(negedge core_clk) begin
    if ($realtime >= CHECK_FROM_NS) begin
      `PARTITION_CHECKS(u_group0)
      `PARTITION_CHECKS(u_group1)
      `PARTITION_CHECKS(u_group2)
      `PARTITION_CHECKS(u_group3)
      partition_words += (dut.u_group0.frm_valid === 1'b1) + (dut.u_group1.frm_valid === 1'b1)
                       + (dut.u_group2.frm_valid === 1'b1) + (dut.u_group3.frm_valid === 1'b1);
    end
  end

  // Result
  initial begin
    #(END_NS);
    $display("samples %0d, partition words %0d, stream beats %0d, frames %0d (%0d after the core reset), AXI4-Lite responses %0d",
             samples, partition_words, beats, frames, frames_after_reset, responses);
    if (unknown_count == 0 && samples > 0 && frames_after_reset > 0 && responses > 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL (%0d unknown samples, %0d frames, %0d responses)", unknown_count, frames,
               responses);
    end
    $finish;
  end

endmodule
