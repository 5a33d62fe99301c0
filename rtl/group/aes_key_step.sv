// One step of the AES-128 key schedule, forward (round key i to i+1) or backward (i+1 to i). The caller supplies
// SubWord(RotWord(w)) with the round constant added, w being word 3 of the earlier key.
module aes_key_step (
  input  logic [127:0] key_in,
  input  logic         backward,
  input  logic [31:0]  substituted,
  output logic [127:0] key_out
);

  logic [31:0] w0;
  logic [31:0] w1;
  logic [31:0] w2;
  logic [31:0] w3;

  assign w0 = key_in[31:0];
  assign w1 = key_in[63:32];
  assign w2 = key_in[95:64];
  assign w3 = key_in[127:96];

  always_comb begin
    if (backward) begin
      key_out[31:0] = w0 ^ substituted;
      key_out[63:32] = w1 ^ w0;
      key_out[95:64] = w2 ^ w1;
      key_out[127:96] = w3 ^ w2;
    end else begin
      key_out[31:0] = w0 ^ substituted;
      key_out[63:32] = w1 ^ w0 ^ substituted;
      key_out[95:64] = w2 ^ w1 ^ w0 ^ substituted;
      key_out[127:96] = w3 ^ w2 ^ w1 ^ w0 ^ substituted;
    end
  end

endmodule
