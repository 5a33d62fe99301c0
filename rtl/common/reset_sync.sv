// Reset synchronizer: asynchronous assertion, release two clocks later
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic sync_reset_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Pass the raw reset in scan mode, so that shifting through a chain can never reset a domain.
  // Both flops stay out of the chains for the same reason.
  assign sync_reset_n = scan_mode ? reset_n : second_stage;

endmodule
