// Ethernet CRC-32 update by four bytes or by one byte, state kept uninverted
module crc32_step (
  input  logic [31:0] crc,
  input  logic        wide,
  input  logic [31:0] data,
  output logic [31:0] next
);

  function automatic logic [31:0] shift_bits(input logic [31:0] value, input int bits);
    logic [31:0] result;
    result = value;
    for (int i = 0; i < bits; i++) begin
      result = result[0] ? (result >> 1) ^ 32'hEDB88320 : result >> 1;
    end
    return result;
  endfunction

  logic [31:0] wide_next;
  logic [31:0] narrow_next;

  assign wide_next = shift_bits(crc ^ data, 32);
  assign narrow_next = shift_bits(crc ^ {24'd0, data[7:0]}, 8);
  assign next = wide ? wide_next : narrow_next;

endmodule
