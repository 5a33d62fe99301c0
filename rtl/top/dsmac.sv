// Top of the downstream deframer and resequencer. Four channel-group partitions deliver decrypted
// frames on their frm_ streams; the packet buffer stores them in a shared page pool, the resequencer
// puts each DSID's frames back in order, and the release engine streams them to m_axis_. The ctl
// clock for the AXI4-Lite registers is divided from the core root, and both share one reset pin.
module dsmac #(
  parameter int DSID_CONTEXTS = 8
) (
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       scan_clk,
  input  logic                       scan_mode,
  input  logic                       scan_en,
  input  logic [59:0]                scan_in,
  output logic [59:0]                scan_out,

  input  logic                       grp0_clk,
  input  logic                       grp0_rst_n,
  input  logic [31:0]                demod0_data,
  input  logic [3:0]                 demod0_valid,
  input  logic [3:0]                 demod0_sync,
  input  logic [3:0]                 demod0_error,
  input  logic                       grp1_clk,
  input  logic                       grp1_rst_n,
  input  logic [31:0]                demod1_data,
  input  logic [3:0]                 demod1_valid,
  input  logic [3:0]                 demod1_sync,
  input  logic [3:0]                 demod1_error,
  input  logic                       grp2_clk,
  input  logic                       grp2_rst_n,
  input  logic [31:0]                demod2_data,
  input  logic [3:0]                 demod2_valid,
  input  logic [3:0]                 demod2_sync,
  input  logic [3:0]                 demod2_error,
  input  logic                       grp3_clk,
  input  logic                       grp3_rst_n,
  input  logic [31:0]                demod3_data,
  input  logic [3:0]                 demod3_valid,
  input  logic [3:0]                 demod3_sync,
  input  logic [3:0]                 demod3_error,

  output logic                       m_axis_tvalid,
  input  logic                       m_axis_tready,
  output logic [63:0]                m_axis_tdata,
  output logic [7:0]                 m_axis_tkeep,
  output logic                       m_axis_tlast,
  output logic [3:0]                 m_axis_tuser,

  input  logic [15:0]                s_axil_awaddr,
  input  logic [2:0]                 s_axil_awprot,
  input  logic                       s_axil_awvalid,
  output logic                       s_axil_awready,
  input  logic [31:0]                s_axil_wdata,
  input  logic [3:0]                 s_axil_wstrb,
  input  logic                       s_axil_wvalid,
  output logic                       s_axil_wready,
  output logic [1:0]                 s_axil_bresp,
  output logic                       s_axil_bvalid,
  input  logic                       s_axil_bready,
  input  logic [15:0]                s_axil_araddr,
  input  logic [2:0]                 s_axil_arprot,
  input  logic                       s_axil_arvalid,
  output logic                       s_axil_arready,
  output logic [31:0]                s_axil_rdata,
  output logic [1:0]                 s_axil_rresp,
  output logic                       s_axil_rvalid,
  input  logic                       s_axil_rready,

  output logic                       ctl_phase
);

  // Clock roots
  logic core_root_clk;
  logic ctl_divider;
  logic ctl_clk;
  logic core_reset_n;
  logic ctl_reset_n;

  clock_mux u_core_root (
    .clk0(core_clk),
    .clk1(scan_clk),
    .select(scan_mode),
    .clk(core_root_clk)
  );

  reset_sync u_core_reset (
    .clk(core_root_clk),
    .reset_n(core_rst_n),
    .scan_mode(scan_mode),
    .sync_reset_n(core_reset_n)
  );

  // The divider stops low in reset, so the first ctl edge after reset is known to ctl_phase.
  // It is assigned with '=' so that in simulation ctl_clk rises before any core register
  // takes its new value, as in the hardware: every ctl register then samples core state
  // from before the common edge. ctl_divider must drive nothing but the ctl root.
  always_ff @(posedge core_root_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      ctl_divider = 1'b0;
    end else begin
      ctl_divider = ~ctl_divider;
    end
  end

  clock_mux u_ctl_root (
    .clk0(ctl_divider),
    .clk1(scan_clk),
    .select(scan_mode),
    .clk(ctl_clk)
  );

  reset_sync u_ctl_reset (
    .clk(ctl_clk),
    .reset_n(core_rst_n),
    .scan_mode(scan_mode),
    .sync_reset_n(ctl_reset_n)
  );

  // Port register, toggling against the divider rather than taken from it
  always_ff @(posedge core_root_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      ctl_phase <= 1'b1;
    end else begin
      ctl_phase <= ~ctl_phase;
    end
  end

  // Partitions
  logic [3:0]        frm_valid;
  logic [3:0]        frm_ready;
  logic [3:0][63:0]  frm_data;
  logic [3:0][1:0]   frm_channel;
  logic [3:0]        frm_first;
  logic [3:0]        frm_last;
  logic [3:0][2:0]   frm_bytes;
  logic [3:0][1:0]   frm_status;
  logic [3:0]        cfg_valid;
  logic [3:0]        cfg_ready;
  logic [3:0]        cfg_read_valid;
  logic [3:0][31:0]  cfg_read_data;
  logic              config_write;
  logic [9:0]        config_address;
  logic [31:0]       config_write_data;

  dsmac_group u_group0 (
    .grp_clk(grp0_clk),
    .grp_rst_n(grp0_rst_n),
    .demod_data(demod0_data),
    .demod_valid(demod0_valid),
    .demod_sync(demod0_sync),
    .demod_error(demod0_error),
    .core_clk(core_root_clk),
    .core_rst_n(core_rst_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:0]),
    .scan_out(scan_out[11:0]),
    .frm_valid(frm_valid[0]),
    .frm_ready(frm_ready[0]),
    .frm_data(frm_data[0]),
    .frm_channel(frm_channel[0]),
    .frm_first(frm_first[0]),
    .frm_last(frm_last[0]),
    .frm_bytes(frm_bytes[0]),
    .frm_status(frm_status[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_ready(cfg_ready[0]),
    .cfg_write(config_write),
    .cfg_address(config_address),
    .cfg_write_data(config_write_data),
    .cfg_read_valid(cfg_read_valid[0]),
    .cfg_read_data(cfg_read_data[0])
  );

  dsmac_group u_group1 (
    .grp_clk(grp1_clk),
    .grp_rst_n(grp1_rst_n),
    .demod_data(demod1_data),
    .demod_valid(demod1_valid),
    .demod_sync(demod1_sync),
    .demod_error(demod1_error),
    .core_clk(core_root_clk),
    .core_rst_n(core_rst_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[23:12]),
    .scan_out(scan_out[23:12]),
    .frm_valid(frm_valid[1]),
    .frm_ready(frm_ready[1]),
    .frm_data(frm_data[1]),
    .frm_channel(frm_channel[1]),
    .frm_first(frm_first[1]),
    .frm_last(frm_last[1]),
    .frm_bytes(frm_bytes[1]),
    .frm_status(frm_status[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_ready(cfg_ready[1]),
    .cfg_write(config_write),
    .cfg_address(config_address),
    .cfg_write_data(config_write_data),
    .cfg_read_valid(cfg_read_valid[1]),
    .cfg_read_data(cfg_read_data[1])
  );

  dsmac_group u_group2 (
    .grp_clk(grp2_clk),
    .grp_rst_n(grp2_rst_n),
    .demod_data(demod2_data),
    .demod_valid(demod2_valid),
    .demod_sync(demod2_sync),
    .demod_error(demod2_error),
    .core_clk(core_root_clk),
    .core_rst_n(core_rst_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[35:24]),
    .scan_out(scan_out[35:24]),
    .frm_valid(frm_valid[2]),
    .frm_ready(frm_ready[2]),
    .frm_data(frm_data[2]),
    .frm_channel(frm_channel[2]),
    .frm_first(frm_first[2]),
    .frm_last(frm_last[2]),
    .frm_bytes(frm_bytes[2]),
    .frm_status(frm_status[2]),
    .cfg_valid(cfg_valid[2]),
    .cfg_ready(cfg_ready[2]),
    .cfg_write(config_write),
    .cfg_address(config_address),
    .cfg_write_data(config_write_data),
    .cfg_read_valid(cfg_read_valid[2]),
    .cfg_read_data(cfg_read_data[2])
  );

  dsmac_group u_group3 (
    .grp_clk(grp3_clk),
    .grp_rst_n(grp3_rst_n),
    .demod_data(demod3_data),
    .demod_valid(demod3_valid),
    .demod_sync(demod3_sync),
    .demod_error(demod3_error),
    .core_clk(core_root_clk),
    .core_rst_n(core_rst_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[47:36]),
    .scan_out(scan_out[47:36]),
    .frm_valid(frm_valid[3]),
    .frm_ready(frm_ready[3]),
    .frm_data(frm_data[3]),
    .frm_channel(frm_channel[3]),
    .frm_first(frm_first[3]),
    .frm_last(frm_last[3]),
    .frm_bytes(frm_bytes[3]),
    .frm_status(frm_status[3]),
    .cfg_valid(cfg_valid[3]),
    .cfg_ready(cfg_ready[3]),
    .cfg_write(config_write),
    .cfg_address(config_address),
    .cfg_write_data(config_write_data),
    .cfg_read_valid(cfg_read_valid[3]),
    .cfg_read_data(cfg_read_data[3])
  );

  assign scan_out[59:48] = 12'h000;

  // Packet buffer and release
  logic              arrival_valid;
  logic              arrival_ready;
  logic [7:0]        arrival_page;
  logic [19:0]       arrival_dsid;
  logic              arrival_dsid_present;
  logic [15:0]       arrival_seq;
  logic              arrival_seq_present;
  logic              arrival_scc;
  logic              arrival_failed;
  logic              desc_request;
  logic              desc_grant;
  logic              desc_write;
  logic [7:0]        desc_page;
  logic [63:0]       desc_write_data;
  logic [63:0]       desc_write_mask;
  logic [63:0]       desc_read_data;
  logic              release_valid;
  logic              release_ready;
  logic [7:0]        release_page;
  logic              release_discard;
  logic [8:0]        free_pages;
  logic              frame_sent_event;
  logic              no_page_event;
  logic              partition_failed_event;

  dsmac_buffer u_buffer (
    .clk(core_root_clk),
    .rst_n(core_reset_n),
    .frm_valid(frm_valid),
    .frm_ready(frm_ready),
    .frm_data(frm_data),
    .frm_channel(frm_channel),
    .frm_first(frm_first),
    .frm_last(frm_last),
    .frm_status(frm_status),
    .arrival_valid(arrival_valid),
    .arrival_ready(arrival_ready),
    .arrival_page(arrival_page),
    .arrival_dsid(arrival_dsid),
    .arrival_dsid_present(arrival_dsid_present),
    .arrival_seq(arrival_seq),
    .arrival_seq_present(arrival_seq_present),
    .arrival_scc(arrival_scc),
    .arrival_failed(arrival_failed),
    .desc_request(desc_request),
    .desc_grant(desc_grant),
    .desc_write(desc_write),
    .desc_page(desc_page),
    .desc_write_data(desc_write_data),
    .desc_write_mask(desc_write_mask),
    .desc_read_data(desc_read_data),
    .release_valid(release_valid),
    .release_ready(release_ready),
    .release_page(release_page),
    .release_discard(release_discard),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .free_pages(free_pages),
    .frame_sent_event(frame_sent_event),
    .no_page_event(no_page_event),
    .partition_failed_event(partition_failed_event)
  );

  // Resequencer
  logic                             pass_unknown;
  logic [14:0]                      skew_wait;
  logic [11:0]                      tick_divider;
  logic [11:0]                      tick_cycles;
  logic [DSID_CONTEXTS-1:0]         context_enable;
  logic [DSID_CONTEXTS-1:0][19:0]   context_dsid;
  logic [DSID_CONTEXTS-1:0][31:0]   context_state;
  logic [7:0]                       event_pulse;

  // A tick divider of 0 counts as 1
  assign tick_cycles = (tick_divider == 12'd0) ? 12'd1 : tick_divider;

  reseq #(
    .CONTEXTS(DSID_CONTEXTS)
  ) u_reseq (
    .clk(core_root_clk),
    .rst_n(core_reset_n),
    .arrival_valid(arrival_valid),
    .arrival_ready(arrival_ready),
    .arrival_page(arrival_page),
    .arrival_dsid(arrival_dsid),
    .arrival_dsid_present(arrival_dsid_present),
    .arrival_seq(arrival_seq),
    .arrival_seq_present(arrival_seq_present),
    .arrival_scc(arrival_scc),
    .arrival_failed(arrival_failed),
    .desc_request(desc_request),
    .desc_grant(desc_grant),
    .desc_write(desc_write),
    .desc_page(desc_page),
    .desc_write_data(desc_write_data),
    .desc_write_mask(desc_write_mask),
    .desc_read_data(desc_read_data),
    .release_valid(release_valid),
    .release_ready(release_ready),
    .release_page(release_page),
    .release_discard(release_discard),
    .context_enable(context_enable),
    .context_dsid(context_dsid),
    .pass_unknown(pass_unknown),
    .skew_wait({1'b0, skew_wait}),
    .tick_divider(tick_cycles),
    .context_state(context_state),
    .event_pulse(event_pulse)
  );

  // Counters, in the order of the register map. Both kinds of discard around a count change share
  // counter 7, and they never come in the same cycle.
  logic [9:0]       counter_events;
  logic [9:0][31:0] counters;

  assign counter_events[0] = frame_sent_event;
  assign counter_events[1] = event_pulse[1];
  assign counter_events[2] = event_pulse[2];
  assign counter_events[3] = event_pulse[4];
  assign counter_events[4] = event_pulse[3];
  assign counter_events[5] = event_pulse[7];
  assign counter_events[6] = event_pulse[0];
  assign counter_events[7] = event_pulse[5] | event_pulse[6];
  assign counter_events[8] = no_page_event;
  assign counter_events[9] = partition_failed_event;

  dsmac_counters #(
    .COUNT(10)
  ) u_counters (
    .clk(core_root_clk),
    .rst_n(core_reset_n),
    .events(counter_events),
    .counts(counters)
  );

  // Registers on ctl, partition words on core
  logic        config_request;
  logic [3:0]  config_targets;
  logic        config_done;
  logic [31:0] config_read_data;

  dsmac_registers #(
    .CONTEXTS(DSID_CONTEXTS)
  ) u_registers (
    .clk(ctl_clk),
    .rst_n(ctl_reset_n),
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
    .pass_unknown(pass_unknown),
    .skew_wait(skew_wait),
    .tick_divider(tick_divider),
    .context_enable(context_enable),
    .context_dsid(context_dsid),
    .context_state(context_state),
    .free_pages(free_pages),
    .counters(counters),
    .config_request(config_request),
    .config_targets(config_targets),
    .config_write(config_write),
    .config_address(config_address),
    .config_write_data(config_write_data),
    .config_done(config_done),
    .config_read_data(config_read_data)
  );

  dsmac_config_bridge u_config_bridge (
    .clk(core_root_clk),
    .rst_n(core_reset_n),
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

endmodule
