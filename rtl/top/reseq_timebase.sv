// Skew time base: a tick every tick_divider core cycles and a free-running tick count
module reseq_timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] tick_divider,
  output logic [15:0] now
);

  logic [11:0] divider_count;
  logic        tick;

  // a divider of 0 or 1 ticks every cycle
  assign tick = (12'(divider_count + 12'd1) >= tick_divider);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider_count <= '0;
      now <= '0;
    end else if (tick) begin
      divider_count <= '0;
      now <= now + 16'd1;
    end else begin
      divider_count <= divider_count + 12'd1;
    end
  end

endmodule
