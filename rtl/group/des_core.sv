// DES engine, one round a cycle. Blocks and keys use the byte order of the engine (byte 0 in bits [7:0]), and inside
// we number bits as the standard does, bit 1 being the most significant. We make round keys on the fly, rotating C and
// D left before each round to encrypt, and using them first and rotating right to decrypt. After sixteen rounds C and D
// are back where they started, so a second block with the same key can start in the last cycle.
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

  // Permutation tables as printed in the standard, entry 1 first and bit numbers counted from 1
  localparam logic [447:0] INITIAL = {
    7'd58, 7'd50, 7'd42, 7'd34, 7'd26, 7'd18, 7'd10, 7'd2, 7'd60, 7'd52, 7'd44, 7'd36, 7'd28, 7'd20, 7'd12, 7'd4,
    7'd62, 7'd54, 7'd46, 7'd38, 7'd30, 7'd22, 7'd14, 7'd6, 7'd64, 7'd56, 7'd48, 7'd40, 7'd32, 7'd24, 7'd16, 7'd8,
    7'd57, 7'd49, 7'd41, 7'd33, 7'd25, 7'd17, 7'd9, 7'd1, 7'd59, 7'd51, 7'd43, 7'd35, 7'd27, 7'd19, 7'd11, 7'd3,
    7'd61, 7'd53, 7'd45, 7'd37, 7'd29, 7'd21, 7'd13, 7'd5, 7'd63, 7'd55, 7'd47, 7'd39, 7'd31, 7'd23, 7'd15, 7'd7
  };

  localparam logic [447:0] FINAL = {
    7'd40, 7'd8, 7'd48, 7'd16, 7'd56, 7'd24, 7'd64, 7'd32, 7'd39, 7'd7, 7'd47, 7'd15, 7'd55, 7'd23, 7'd63, 7'd31,
    7'd38, 7'd6, 7'd46, 7'd14, 7'd54, 7'd22, 7'd62, 7'd30, 7'd37, 7'd5, 7'd45, 7'd13, 7'd53, 7'd21, 7'd61, 7'd29,
    7'd36, 7'd4, 7'd44, 7'd12, 7'd52, 7'd20, 7'd60, 7'd28, 7'd35, 7'd3, 7'd43, 7'd11, 7'd51, 7'd19, 7'd59, 7'd27,
    7'd34, 7'd2, 7'd42, 7'd10, 7'd50, 7'd18, 7'd58, 7'd26, 7'd33, 7'd1, 7'd41, 7'd9, 7'd49, 7'd17, 7'd57, 7'd25
  };

  localparam logic [287:0] EXPANSION = {
    6'd32, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5, 6'd4, 6'd5, 6'd6, 6'd7, 6'd8, 6'd9,
    6'd8, 6'd9, 6'd10, 6'd11, 6'd12, 6'd13, 6'd12, 6'd13, 6'd14, 6'd15, 6'd16, 6'd17,
    6'd16, 6'd17, 6'd18, 6'd19, 6'd20, 6'd21, 6'd20, 6'd21, 6'd22, 6'd23, 6'd24, 6'd25,
    6'd24, 6'd25, 6'd26, 6'd27, 6'd28, 6'd29, 6'd28, 6'd29, 6'd30, 6'd31, 6'd32, 6'd1
  };

  localparam logic [191:0] PERMUTATION = {
    6'd16, 6'd7, 6'd20, 6'd21, 6'd29, 6'd12, 6'd28, 6'd17, 6'd1, 6'd15, 6'd23, 6'd26, 6'd5, 6'd18, 6'd31, 6'd10,
    6'd2, 6'd8, 6'd24, 6'd14, 6'd32, 6'd27, 6'd3, 6'd9, 6'd19, 6'd13, 6'd30, 6'd6, 6'd22, 6'd11, 6'd4, 6'd25
  };

  localparam logic [391:0] KEY_CHOICE_1 = {
    7'd57, 7'd49, 7'd41, 7'd33, 7'd25, 7'd17, 7'd9, 7'd1, 7'd58, 7'd50, 7'd42, 7'd34, 7'd26, 7'd18,
    7'd10, 7'd2, 7'd59, 7'd51, 7'd43, 7'd35, 7'd27, 7'd19, 7'd11, 7'd3, 7'd60, 7'd52, 7'd44, 7'd36,
    7'd63, 7'd55, 7'd47, 7'd39, 7'd31, 7'd23, 7'd15, 7'd7, 7'd62, 7'd54, 7'd46, 7'd38, 7'd30, 7'd22,
    7'd14, 7'd6, 7'd61, 7'd53, 7'd45, 7'd37, 7'd29, 7'd21, 7'd13, 7'd5, 7'd28, 7'd20, 7'd12, 7'd4
  };

  localparam logic [287:0] KEY_CHOICE_2 = {
    6'd14, 6'd17, 6'd11, 6'd24, 6'd1, 6'd5, 6'd3, 6'd28, 6'd15, 6'd6, 6'd21, 6'd10,
    6'd23, 6'd19, 6'd12, 6'd4, 6'd26, 6'd8, 6'd16, 6'd7, 6'd27, 6'd20, 6'd13, 6'd2,
    6'd41, 6'd52, 6'd31, 6'd37, 6'd47, 6'd55, 6'd30, 6'd40, 6'd51, 6'd45, 6'd33, 6'd48,
    6'd44, 6'd49, 6'd39, 6'd56, 6'd34, 6'd53, 6'd46, 6'd42, 6'd50, 6'd36, 6'd29, 6'd32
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
    assign permuted_text[63 - j] = text_bits[64 - INITIAL[7 * (63 - j) +: 7]];
  end

  for (genvar j = 0; j < 56; j++) begin : g_choice_1
    assign chosen_key[55 - j] = key_bits[64 - KEY_CHOICE_1[7 * (55 - j) +: 7]];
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
  logic [47:0] round_key;

  assign schedule_round = decrypting ? 4'd15 - round : round;
  assign single_shift = schedule_round == 4'd0 || schedule_round == 4'd1
                        || schedule_round == 4'd8 || schedule_round == 4'd15;

  assign left_c = single_shift ? {key_halves[54:28], key_halves[55]} : {key_halves[53:28], key_halves[55:54]};
  assign left_d = single_shift ? {key_halves[26:0], key_halves[27]} : {key_halves[25:0], key_halves[27:26]};
  assign right_c = single_shift ? {key_halves[28], key_halves[55:29]} : {key_halves[29:28], key_halves[55:30]};
  assign right_d = single_shift ? {key_halves[0], key_halves[27:1]} : {key_halves[1:0], key_halves[27:2]};

  assign shifted_key = decrypting ? {right_c, right_d} : {left_c, left_d};
  assign used_key = decrypting ? key_halves : shifted_key;

  for (genvar j = 0; j < 48; j++) begin : g_choice_2
    assign round_key[47 - j] = used_key[56 - KEY_CHOICE_2[6 * (47 - j) +: 6]];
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
    assign expanded[47 - j] = right[32 - EXPANSION[6 * (47 - j) +: 6]];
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
    assign feistel[31 - j] = substituted[32 - PERMUTATION[6 * (31 - j) +: 6]];
  end

  assign new_right = left ^ feistel;

  // Output after the last round: swap the halves, then the final permutation
  logic [63:0] preoutput;
  logic [63:0] output_bits;

  assign preoutput = {new_right, right};

  for (genvar j = 0; j < 64; j++) begin : g_final
    assign output_bits[63 - j] = preoutput[64 - FINAL[7 * (63 - j) +: 7]];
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
        key_halves <= shifted_key;
      end
    end
  end

endmodule
