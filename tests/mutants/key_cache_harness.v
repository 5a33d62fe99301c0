// Decryption engine with free inputs after a reset in the first cycle
module key_cache_harness (
  input clk, input rst_n,
  input [3:0] block_valid, input [511:0] block_data, input [19:0] block_bytes, input [3:0] block_first,
  input [3:0] block_last, input [7:0] block_mode, input [19:0] block_key, input result_ready,
  input key_write, input [7:0] key_address, input [31:0] key_data);

  reg first = 1'b1;

  always @(posedge clk)
    first <= 1'b0;

  always @*
    if (first)
      assume (!rst_n);

  wire [3:0] block_ready;
  wire result_valid;
  wire [1:0] result_channel;
  wire [127:0] result_data;
  wire [4:0] result_bytes;
  wire result_last;

  bpi_decrypt dut (
    .clk(clk), .rst_n(rst_n), .block_valid(block_valid), .block_ready(block_ready), .block_data(block_data),
    .block_bytes(block_bytes), .block_first(block_first), .block_last(block_last), .block_mode(block_mode),
    .block_key(block_key), .result_valid(result_valid), .result_ready(result_ready),
    .result_channel(result_channel), .result_data(result_data), .result_bytes(result_bytes),
    .result_last(result_last), .key_write(key_write), .key_address(key_address), .key_data(key_data));

endmodule
