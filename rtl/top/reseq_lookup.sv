// Parallel DSID compare over the context table
module reseq_lookup #(
  parameter int CONTEXTS = 16,
  parameter int INDEX_BITS = 4
) (
  input  logic [19:0]               dsid,
  input  logic [CONTEXTS-1:0]       context_enable,
  input  logic [CONTEXTS-1:0]       context_blocked,
  input  logic [CONTEXTS-1:0][19:0] context_dsid,
  output logic                      hit,
  output logic [INDEX_BITS-1:0]     index
);

  logic [CONTEXTS-1:0] match;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      match[i] = context_enable[i] & ~context_blocked[i] & (context_dsid[i] == dsid);
    end
  end

  // lowest matching context wins
  always_comb begin
    hit = 1'b0;
    index = '0;
    for (int i = CONTEXTS - 1; i >= 0; i--) begin
      if (match[i]) begin
        hit = 1'b1;
        index = INDEX_BITS'(i);
      end
    end
  end

endmodule
