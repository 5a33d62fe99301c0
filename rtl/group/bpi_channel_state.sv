// Per-channel registers of the decryption engine: CBC chaining value, cipher key, AES round key 10 and the cache tag
module bpi_channel_state (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         word_write,
  input  logic [2:0]   word_index,
  input  logic [31:0]  word_data,

  input  logic         tag_write,
  input  logic [4:0]   tag,
  input  logic         tag_des,
  input  logic         key_done,
  input  logic         expansion_done,
  input  logic [127:0] expanded_key,

  input  logic         chain_write_low,
  input  logic         chain_write_high,
  input  logic [127:0] chain_data,

  input  logic         store_write,
  input  logic [4:0]   store_index,

  output logic [127:0] chain_value,
  output logic [127:0] cipher_key,
  output logic [127:0] last_round_key,
  output logic [4:0]   key_tag,
  output logic         key_is_des,
  output logic         key_valid
);

  // Key store words: 0 to 3 the key, 4 to 7 the IV
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_value <= '0;
      cipher_key <= '0;
    end else begin
      for (int w = 0; w < 4; w++) begin
        if (word_write && word_index == 3'(w)) begin
          cipher_key[32 * w +: 32] <= word_data;
        end
        if (word_write && word_index == 3'(4 + w)) begin
          chain_value[32 * w +: 32] <= word_data;
        end
      end
      if (chain_write_low) begin
        chain_value[63:0] <= chain_data[63:0];
      end
      if (chain_write_high) begin
        chain_value[127:64] <= chain_data[127:64];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_round_key <= '0;
    end else if (expansion_done) begin
      last_round_key <= expanded_key;
    end
  end

  // Cache tag. A key store write to the cached entry makes it stale, even in the cycle that completes a load.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_tag <= '0;
      key_is_des <= 1'b0;
      key_valid <= 1'b0;
    end else begin
      if (tag_write) begin
        key_tag <= tag;
        key_is_des <= tag_des;
        key_valid <= 1'b0;
      end
      if (key_done || expansion_done) begin
        key_valid <= 1'b1;
      end
      if (store_write && store_index == key_tag) begin
        key_valid <= 1'b0;
      end
    end
  end

endmodule
