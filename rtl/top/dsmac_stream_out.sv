// AXI4-Stream output with m_axis_tready registered at the pin. The beat shown in one cycle is known to
// have left only in the next, through the registered tready, so the pins show the second entry in the
// cycle that learns the first one was taken. Entries shift down one cycle later.
module dsmac_stream_out #(
  parameter int DEPTH = 5
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push_valid,
  input  logic [63:0]                push_data,
  input  logic [7:0]                 push_keep,
  input  logic                       push_last,
  input  logic                       push_header,
  output logic [$clog2(DEPTH+1)-1:0] occupancy,

  output logic                       m_axis_tvalid,
  input  logic                       m_axis_tready,
  output logic [63:0]                m_axis_tdata,
  output logic [7:0]                 m_axis_tkeep,
  output logic                       m_axis_tlast,
  output logic [3:0]                 m_axis_tuser,
  output logic                       frame_sent
);

  localparam int COUNT_BITS = $clog2(DEPTH+1);

  localparam int SIDE_BITS = 10;

  logic [DEPTH-1:0][63:0]        entry_data;
  logic [DEPTH-1:0][SIDE_BITS-1:0] entry_side;
  logic [SIDE_BITS-1:0]          push_side;
  logic [SIDE_BITS-1:0]          shown_side;
  logic [COUNT_BITS-1:0]         count;
  logic                          ready_pin;
  logic                          shown_valid;
  logic                          shown_last;
  logic                          taken;

  // Beat of the last cycle accepted
  assign taken = shown_valid & ready_pin;
  assign occupancy = count - COUNT_BITS'(taken);
  assign frame_sent = taken & shown_last;

  assign push_side = {push_keep, push_last, push_header};
  assign shown_side = taken ? entry_side[1] : entry_side[0];
  assign m_axis_tvalid = (occupancy != '0);
  assign m_axis_tdata = taken ? entry_data[1] : entry_data[0];
  assign m_axis_tkeep = shown_side[9:2];
  assign m_axis_tlast = shown_side[1];
  assign m_axis_tuser = {3'b000, shown_side[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      ready_pin <= 1'b0;
      shown_valid <= 1'b0;
      shown_last <= 1'b0;
    end else begin
      count <= occupancy + COUNT_BITS'(push_valid);
      ready_pin <= m_axis_tready;
      shown_valid <= m_axis_tvalid;
      shown_last <= m_axis_tlast;
    end
  end

  // Shift and fill. Sideband bits are reset so that the pins are never unknown after reset.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_valid && occupancy == COUNT_BITS'(i)) begin
        entry_data[i] <= push_data;
      end else if (taken && i < DEPTH - 1) begin
        entry_data[i] <= entry_data[(i + 1) % DEPTH];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_side <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push_valid && occupancy == COUNT_BITS'(i)) begin
          entry_side[i] <= push_side;
        end else if (taken && i < DEPTH - 1) begin
          entry_side[i] <= entry_side[(i + 1) % DEPTH];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push_valid && occupancy == COUNT_BITS'(DEPTH)));
    end
  end

endmodule
