// Ethernet CRC-32 over the decrypted PDU, one state a channel, four bytes or one byte a step
module crc32_check (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [1:0]  channel,
  input  logic        start,
  input  logic        update,
  input  logic        wide,
  input  logic [31:0] data,
  output logic        match
);

  // State after a good frame with its own CRC, before the final inversion
  localparam logic [31:0] RESIDUE = 32'hDEBB20E3;

  function automatic logic [31:0] crc32_shift8(input logic [31:0] crc);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++) begin
      value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
    end
    return value;
  endfunction

  function automatic logic [31:0] crc32_shift32(input logic [31:0] crc);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 32; i++) begin
      value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
    end
    return value;
  endfunction

  logic [3:0][31:0] state;
  logic [31:0]      current;
  logic [31:0]      wide_next;
  logic [31:0]      narrow_next;
  logic [31:0]      next;

  assign current = state[channel];
  assign wide_next = crc32_shift32(current ^ data);
  assign narrow_next = crc32_shift8(current ^ {24'd0, data[7:0]});
  assign next = wide ? wide_next : narrow_next;
  assign match = next == RESIDUE;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= '0;
    end else if (start) begin
      state[channel] <= '1;
    end else if (update) begin
      state[channel] <= next;
    end
  end

endmodule
