// DES engine, one round a cycle. Blocks and keys use the block byte order of the engine (byte 0 in bits [7:0]), and
// inside we number bits as the standard does, bit 1 being the most significant. Round keys are made on the fly:
// encryption rotates C and D left before each round, decryption uses them first and rotates right. After sixteen
// rounds C and D are back where they started, so a second block with the same key can start in the last cycle.
module des_core (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        start_decrypt,
  input  logic        start_keep_key,
  input  logic [63:0] start_text,
  input  logic [63:0] start_key,
  input  logic        hold,

  output logic        busy,
  output logic        last_cycle,
  output logic [63:0] result
);

  localparam int INITIAL [64] = '{
    58, 50, 42, 34, 26, 18, 10, 2, 60, 52, 44, 36, 28, 20, 12, 4,
    62, 54, 46, 38, 30, 22, 14, 6, 64, 56, 48, 40, 32, 24, 16, 8,
    57, 49, 41, 33, 25, 17, 9, 1, 59, 51, 43, 35, 27, 19, 11, 3,
    61, 53, 45, 37, 29, 21, 13, 5, 63, 55, 47, 39, 31, 23, 15, 7
  };

  localparam int FINAL [64] = '{
    40, 8, 48, 16, 56, 24, 64, 32, 39, 7, 47, 15, 55, 23, 63, 31,
    38, 6, 46, 14, 54, 22, 62, 30, 37, 5, 45, 13, 53, 21, 61, 29,
    36, 4, 44, 12, 52, 20, 60, 28, 35, 3, 43, 11, 51, 19, 59, 27,
    34, 2, 42, 10, 50, 18, 58, 26, 33, 1, 41, 9, 49, 17, 57, 25
  };

  localparam int EXPANSION [48] = '{
    32, 1, 2, 3, 4, 5, 4, 5, 6, 7, 8, 9,
    8, 9, 10, 11, 12, 13, 12, 13, 14, 15, 16, 17,
    16, 17, 18, 19, 20, 21, 20, 21, 22, 23, 24, 25,
    24, 25, 26, 27, 28, 29, 28, 29, 30, 31, 32, 1
  };

  localparam int PERMUTATION [32] = '{
    16, 7, 20, 21, 29, 12, 28, 17, 1, 15, 23, 26, 5, 18, 31, 10,
    2, 8, 24, 14, 32, 27, 3, 9, 19, 13, 30, 6, 22, 11, 4, 25
  };

  localparam int KEY_CHOICE_1 [56] = '{
    57, 49, 41, 33, 25, 17, 9, 1, 58, 50, 42, 34, 26, 18,
    10, 2, 59, 51, 43, 35, 27, 19, 11, 3, 60, 52, 44, 36,
    63, 55, 47, 39, 31, 23, 15, 7, 62, 54, 46, 38, 30, 22,
    14, 6, 61, 53, 45, 37, 29, 21, 13, 5, 28, 20, 12, 4
  };

  localparam int KEY_CHOICE_2 [48] = '{
    14, 17, 11, 24, 1, 5, 3, 28, 15, 6, 21, 10,
    23, 19, 12, 4, 26, 8, 16, 7, 27, 20, 13, 2,
    41, 52, 31, 37, 47, 55, 30, 40, 51, 45, 33, 48,
    44, 49, 39, 56, 34, 53, 46, 42, 50, 36, 29, 32
  };

  function automatic logic [63:0] reverse_bytes(input logic [63:0] value);
    for (int i = 0; i < 8; i++) begin
      reverse_bytes[8 * i +: 8] = value[8 * (7 - i) +: 8];
    end
  endfunction

  logic        decrypting;
  logic [3:0]  round;
  logic [63:0] halves;
  logic [55:0] key_halves;
  logic        advance;

  assign last_cycle = busy && round == 4'd15;
  assign advance = busy && !hold;

  // Initial permutation and key choice 1
  logic [63:0] text_bits;
  logic [63:0] key_bits;
  logic [63:0] permuted_text;
  logic [55:0] chosen_key;

  assign text_bits = reverse_bytes(start_text);
  assign key_bits = reverse_bytes(start_key);

  for (genvar j = 0; j < 64; j++) begin : g_initial
    assign permuted_text[63 - j] = text_bits[64 - INITIAL[j]];
  end

  for (genvar j = 0; j < 56; j++) begin : g_choice_1
    assign chosen_key[55 - j] = key_bits[64 - KEY_CHOICE_1[j]];
  end

  // Round key, shifts of one in rounds 1, 2, 9 and 16
  logic [3:0]  schedule_round;
  logic        single_shift;
  logic [27:0] left_c;
  logic [27:0] left_d;
  logic [27:0] right_c;
  logic [27:0] right_d;
  logic [55:0] shifted_key;
  logic [55:0] used_key;
  logic [55:0] key_halves_next;
  logic [47:0] round_key;

  assign schedule_round = decrypting ? 4'd15 - round : round;
  assign single_shift = schedule_round == 4'd0 || schedule_round == 4'd1 || schedule_round == 4'd8 || schedule_round == 4'd15;

  assign left_c = single_shift ? {key_halves[54:28], key_halves[55]} : {key_halves[53:28], key_halves[55:54]};
  assign left_d = single_shift ? {key_halves[26:0], key_halves[27]} : {key_halves[25:0], key_halves[27:26]};
  assign right_c = single_shift ? {key_halves[28], key_halves[55:29]} : {key_halves[29:28], key_halves[55:30]};
  assign right_d = single_shift ? {key_halves[0], key_halves[27:1]} : {key_halves[1:0], key_halves[27:2]};

  assign shifted_key = decrypting ? {right_c, right_d} : {left_c, left_d};
  assign used_key = decrypting ? key_halves : shifted_key;
  assign key_halves_next = shifted_key;

  for (genvar j = 0; j < 48; j++) begin : g_choice_2
    assign round_key[47 - j] = used_key[56 - KEY_CHOICE_2[j]];
  end

  // Cipher function f(R, K)
  logic [31:0] left;
  logic [31:0] right;
  logic [47:0] expanded;
  logic [47:0] keyed;
  logic [31:0] substituted;
  logic [31:0] feistel;
  logic [31:0] new_right;

  assign left = halves[63:32];
  assign right = halves[31:0];

  for (genvar j = 0; j < 48; j++) begin : g_expansion
    assign expanded[47 - j] = right[32 - EXPANSION[j]];
  end

  assign keyed = expanded ^ round_key;

  for (genvar b = 0; b < 8; b++) begin : g_sbox
    des_sbox #(
      .BOX(b + 1)
    ) u_sbox (
      .data_in(keyed[47 - 6 * b -: 6]),
      .data_out(substituted[31 - 4 * b -: 4])
    );
  end

  for (genvar j = 0; j < 32; j++) begin : g_permutation
    assign feistel[31 - j] = substituted[32 - PERMUTATION[j]];
  end

  assign new_right = left ^ feistel;

  // Output after the last round: swap the halves, then the final permutation
  logic [63:0] preoutput;
  logic [63:0] output_bits;

  assign preoutput = {new_right, right};

  for (genvar j = 0; j < 64; j++) begin : g_final
    assign output_bits[63 - j] = preoutput[64 - FINAL[j]];
  end

  assign result = reverse_bytes(output_bits);

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      decrypting <= 1'b0;
      round <= 4'd0;
    end else if (start) begin
      busy <= 1'b1;
      decrypting <= start_decrypt;
      round <= 4'd0;
    end else if (advance) begin
      if (last_cycle) begin
        busy <= 1'b0;
      end
      round <= round + 4'd1;
    end
  end

  // Datapath. A start that keeps the key still takes the last rotation of the block that ends in this cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halves <= '0;
      key_halves <= '0;
    end else begin
      if (start) begin
        halves <= permuted_text;
      end else if (advance) begin
        halves <= {right, new_right};
      end
      if (start && !start_keep_key) begin
        key_halves <= chosen_key;
      end else if (advance) begin
        key_halves <= key_halves_next;
      end
    end
  end

endmodule
