// Transfer log of m_axis_ for the output and latency measurements of doc_figures_probe.py (a measurement, outside
// CI). Bound into dsmac, it writes one line per transfer ("B <core cycle> <tlast>") and per change of tready
// ("R <core cycle> <tready>") to beats.txt in the run folder.
module beat_monitor_probe (
  input logic core_clk,
  input logic m_axis_tvalid,
  input logic m_axis_tready,
  input logic m_axis_tlast
);
  longint cycle = 0;
  int fd;
  logic last_ready = 1'bx;
  initial fd = $fopen("beats.txt", "w");
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (m_axis_tready !== last_ready) begin
      $fdisplay(fd, "R %0d %0b", cycle, m_axis_tready);
      last_ready <= m_axis_tready;
    end
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
      $fdisplay(fd, "B %0d %0b", cycle, m_axis_tlast);
  end
endmodule

bind dsmac beat_monitor_probe u_beat_monitor_probe (
  .core_clk(core_clk),
  .m_axis_tvalid(m_axis_tvalid),
  .m_axis_tready(m_axis_tready),
  .m_axis_tlast(m_axis_tlast)
);
