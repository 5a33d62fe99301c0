// Event counters, 32 bits, wrapping
module dsmac_counters #(
  parameter int COUNT = 10
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [COUNT-1:0]            events,
  output logic [COUNT-1:0][31:0]      counts
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counts <= '0;
    end else begin
      for (int k = 0; k < COUNT; k++) begin
        if (events[k]) begin
          counts[k] <= counts[k] + 32'd1;
        end
      end
    end
  end

endmodule
