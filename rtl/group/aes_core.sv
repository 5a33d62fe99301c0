// AES-128 with a 32-bit round datapath, one column a cycle and four cycles a round in either direction, after a load
// cycle and a first key step. We rotate the state by a column every cycle, so ShiftRows is fixed wiring, and collect
// the new columns in a shift register until the round ends. The round key rotates with the state and steps once a
// round, backward from round key 10 to decrypt and forward from round key 0 to encrypt or to expand a cipher key into
// round key 10. The forward S-boxes, idle while we decrypt, make SubWord a cycle ahead of each step, so encryption
// takes one more cycle a round.
module aes_core (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start_ahead,
  input  logic [31:0]  start_word_ahead,
  input  logic         start,
  input  logic         start_decrypt,
  input  logic         start_expand,
  input  logic [127:0] start_text,
  input  logic [127:0] start_key,
  input  logic [127:0] output_mask,
  input  logic         hold,
  input  logic         abort,

  output logic         busy,
  output logic         expanding,
  output logic         last_cycle,
  output logic [127:0] result,
  output logic [127:0] next_key
);

  logic         preparing;
  logic         substituting;
  logic         decrypting;
  logic [3:0]   round;
  logic [1:0]   column;
  logic [127:0] state;
  logic [95:0]  partial;
  logic [127:0] round_key;
  logic         advance;
  logic         last_round;

  logic         key_turn;
  logic         key_turn_next;

  assign last_round = round == 4'd9;
  assign last_cycle = busy && !preparing && !substituting && last_round && (expanding || column == 2'd3);
  assign advance = busy && !preparing && !hold;

  // Round constant of the next step
  logic [3:0] constant_index;
  logic [7:0] round_constant;

  always_comb begin
    if (start) begin
      constant_index = (start_decrypt && !start_expand) ? 4'd10 : 4'd1;
    end else if (expanding) begin
      constant_index = round + 4'd1;
    end else if (decrypting) begin
      constant_index = 4'd9 - round;
    end else begin
      constant_index = round + 4'd2;
    end
  end

  always_comb begin
    case (constant_index)
      4'd1: round_constant = 8'h01;
      4'd2: round_constant = 8'h02;
      4'd3: round_constant = 8'h04;
      4'd4: round_constant = 8'h08;
      4'd5: round_constant = 8'h10;
      4'd6: round_constant = 8'h20;
      4'd7: round_constant = 8'h40;
      4'd8: round_constant = 8'h80;
      4'd9: round_constant = 8'h1b;
      4'd10: round_constant = 8'h36;
      default: round_constant = 8'h00;
    endcase
  end

  // SubWord(RotWord(w)) for the next step, w being word 3 of the key the step starts from, or word 3 xor word 2 going
  // backward. It is made in the start cycle, every other expansion cycle, column 2 of a decryption round and the cycle
  // that encryption inserts before column 3. The turn and w are registered a cycle ahead because they select the S-box
  // inputs. The key turns a word every column, so seen from column 1 its words 2 and 1 are words 3 and 2 of the round
  // key, and seen from column 2 its word 1 is word 3.
  logic [31:0] last_word;
  logic [31:0] last_word_next;
  logic [31:0] rotated_last_word;
  logic [31:0] substituted_word;

  always_comb begin
    key_turn_next = 1'b0;
    last_word_next = round_key[63:32];
    if (start_ahead) begin
      key_turn_next = 1'b1;
      last_word_next = start_word_ahead;
    end else if (advance && !substituting && !last_cycle) begin
      if (expanding) begin
        key_turn_next = 1'b1;
        last_word_next = next_key[127:96];
      end else if (decrypting) begin
        key_turn_next = column == 2'd1;
        last_word_next = round_key[95:64] ^ round_key[63:32];
      end else begin
        key_turn_next = column == 2'd2 && !last_round;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_turn <= 1'b0;
      last_word <= '0;
    end else begin
      key_turn <= key_turn_next && !abort;
      last_word <= last_word_next;
    end
  end

  assign rotated_last_word = {last_word[7:0], last_word[31:8]};

  // Key schedule. Within a round the key is rotated one word a cycle, so the key word of a column is always word 0
  // and the schedule sees the key back in order in the last cycle of the round.
  logic [127:0] rotated_key;
  logic [127:0] step_input;

  assign rotated_key = {round_key[31:0], round_key[127:32]};
  assign step_input = (preparing || expanding) ? round_key : rotated_key;

  aes_key_step u_key_step (
    .key_in(step_input),
    .backward(decrypting),
    .substituted(substituted_word),
    .key_out(next_key)
  );

  // Column selection, ShiftRows forward and inverse
  logic [31:0] forward_column;
  logic [31:0] inverse_column;
  logic [31:0] key_word;

  assign forward_column = {state[127:120], state[87:80], state[47:40], state[7:0]};
  assign inverse_column = {state[63:56], state[87:80], state[111:104], state[7:0]};
  assign key_word = round_key[31:0];

  // Forward round: SubBytes, MixColumns, AddRoundKey
  logic [31:0] forward_input;
  logic [31:0] forward_substituted;
  logic [31:0] forward_mixed;

  assign forward_input = key_turn ? rotated_last_word : forward_column;

  for (genvar i = 0; i < 4; i++) begin : g_forward_sbox
    aes_sbox u_sbox (
      .data_in(forward_input[8 * i +: 8]),
      .data_out(forward_substituted[8 * i +: 8])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      substituted_word <= '0;
    end else if (key_turn) begin
      substituted_word <= forward_substituted ^ {24'h000000, round_constant};
    end
  end

  aes_mix_column u_mix (
    .column_in(forward_substituted),
    .key_in(key_word),
    .column_out(forward_mixed)
  );

  // Inverse round: InvSubBytes, AddRoundKey, InvMixColumns. InvMixColumns is linear, so we add InvMixColumns of the
  // key word, made off the critical path, inside the XOR trees of the data.
  logic [31:0] inverse_substituted;
  logic [31:0] inverse_keyed;
  logic [31:0] inverse_mixed;
  logic [31:0] mixed_key_word;

  for (genvar i = 0; i < 4; i++) begin : g_inverse_sbox
    aes_inverse_sbox u_sbox (
      .data_in(inverse_column[8 * i +: 8]),
      .data_out(inverse_substituted[8 * i +: 8])
    );
  end

  assign inverse_keyed = inverse_substituted ^ key_word;

  aes_inverse_mix_column u_key_mix (
    .column_in(key_word),
    .key_in(32'd0),
    .column_out(mixed_key_word)
  );

  aes_inverse_mix_column u_inverse_mix (
    .column_in(inverse_substituted),
    .key_in(mixed_key_word),
    .column_out(inverse_mixed)
  );

  // The selects come straight from registers, so the mux adds one level after MixColumns
  logic [31:0] column_out;

  always_comb begin
    case ({decrypting, last_round})
      2'b11: column_out = inverse_keyed;
      2'b10: column_out = inverse_mixed;
      2'b01: column_out = forward_substituted ^ key_word;
      default: column_out = forward_mixed;
    endcase
  end

  assign result = {column_out, partial};

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      preparing <= 1'b0;
      substituting <= 1'b0;
      expanding <= 1'b0;
      decrypting <= 1'b0;
      round <= 4'd0;
      column <= 2'd0;
    end else if (start) begin
      busy <= 1'b1;
      preparing <= !start_expand;
      substituting <= 1'b0;
      expanding <= start_expand;
      decrypting <= start_decrypt && !start_expand;
      round <= 4'd0;
      column <= 2'd0;
    end else if (abort) begin
      busy <= 1'b0;
      preparing <= 1'b0;
      substituting <= 1'b0;
      expanding <= 1'b0;
    end else if (preparing) begin
      preparing <= 1'b0;
    end else if (advance) begin
      if (last_cycle) begin
        busy <= 1'b0;
        expanding <= 1'b0;
      end
      if (expanding) begin
        substituting <= !substituting;
        if (!substituting) begin
          round <= round + 4'd1;
        end
      end else if (substituting) begin
        substituting <= 1'b0;
      end else begin
        if (column == 2'd3) begin
          round <= round + 4'd1;
        end
        column <= column + 2'd1;
        if (!decrypting && column == 2'd2 && !last_round) begin
          substituting <= 1'b1;
        end
      end
    end
  end

  // Datapath
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
      partial <= '0;
      round_key <= '0;
    end else if (start) begin
      if (!start_expand) begin
        state <= start_text ^ start_key;
      end
      round_key <= start_key;
    end else if (preparing) begin
      round_key <= next_key;
    end else if (advance) begin
      if (expanding) begin
        if (!substituting) begin
          round_key <= next_key;
        end
      end else if (!substituting) begin
        if (column == 2'd3) begin
          state <= {column_out, partial};
          // The last round key also carries the output mask (the CBC chaining value, or the residual ciphertext),
          // so the last round delivers the result without another XOR behind it.
          round_key <= (round == 4'd8) ? next_key ^ output_mask : next_key;
        end else begin
          state <= {state[31:0], state[127:32]};
          partial <= {column_out, partial[95:32]};
          round_key <= rotated_key;
        end
      end
    end
  end

endmodule
