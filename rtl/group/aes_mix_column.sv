// AES MixColumns of one column plus a round key word, row r in bits [8r+7:8r]
module aes_mix_column (
  input  logic [31:0] column_in,
  input  logic [31:0] key_in,
  output logic [31:0] column_out
);

  function automatic logic [7:0] times(input logic [7:0] value, input int factor);
    logic [7:0] product;
    logic [7:0] power;
    product = 8'h00;
    power = value;
    for (int b = 0; b < 2; b++) begin
      if (factor[b]) begin
        product ^= power;
      end
      power = {power[6:0], 1'b0} ^ (power[7] ? 8'h1b : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [31:0] mix(input logic [31:0] column);
    for (int r = 0; r < 4; r++) begin
      mix[8 * r +: 8] = times(column[8 * r +: 8], 2) ^ times(column[8 * ((r + 1) % 4) +: 8], 3)
                        ^ column[8 * ((r + 2) % 4) +: 8] ^ column[8 * ((r + 3) % 4) +: 8];
    end
  endfunction

  // Inputs of each output bit, so that it becomes one balanced XOR tree with the key bit
  function automatic logic [31:0] row(input logic [4:0] out_bit);
    logic [31:0] unit;
    logic [31:0] image;
    for (int j = 0; j < 32; j++) begin
      unit = 32'd1 << j;
      image = mix(unit);
      row[j] = image[out_bit];
    end
  endfunction

  for (genvar i = 0; i < 32; i++) begin : g_bit
    localparam logic [31:0] ROW = row(5'(i));
    assign column_out[i] = ^{column_in & ROW, key_in[i]};
  end

endmodule
