// BPI+ decryption engine shared by the four channels of a group. A round-robin arbiter takes one block at a time into
// a stage register, where the first block of a frame loads its IV and, on a key change, its key from the key store
// while the cipher cores still work on the previous block. Each channel keeps its CBC chaining value, its key and its
// last AES round key in registers, so a block starts in the cycle after the previous one ends. Full blocks are
// decrypted, and a short final block is the XOR of its bytes with the forward cipher of the last full ciphertext block.
module bpi_decrypt (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [3:0]        block_valid,
  output logic [3:0]        block_ready,
  input  logic [3:0][127:0] block_data,
  input  logic [3:0][4:0]   block_bytes,
  input  logic [3:0]        block_first,
  input  logic [3:0]        block_last,
  input  logic [3:0][1:0]   block_mode,
  input  logic [3:0][4:0]   block_key,

  output logic              result_valid,
  input  logic              result_ready,
  output logic [1:0]        result_channel,
  output logic [127:0]      result_data,
  output logic [4:0]        result_bytes,
  output logic              result_last,

  input  logic              key_write,
  input  logic [7:0]        key_address,
  input  logic [31:0]       key_data
);

  localparam logic [1:0] MODE_DES = 2'd1;
  localparam logic [1:0] MODE_AES = 2'd2;

  localparam logic [2:0] STAGE_EMPTY = 3'd0;
  localparam logic [2:0] STAGE_CHECK = 3'd1;
  localparam logic [2:0] STAGE_READ = 3'd2;
  localparam logic [2:0] STAGE_EXPAND = 3'd3;
  localparam logic [2:0] STAGE_READY = 3'd4;

  // Key store write, registered at the port
  logic        write_pending;
  logic [7:0]  write_address;
  logic [31:0] write_word;

  // Blocks offered by the channels
  logic [127:0] offered_data [4];
  logic [4:0]   offered_bytes [4];
  logic [1:0]   offered_mode [4];
  logic [4:0]   offered_key [4];

  // Per-channel state
  logic [127:0] chain_value [4];
  logic [127:0] cipher_key [4];
  logic [127:0] last_round_key [4];
  logic [4:0]   key_tag [4];
  logic [3:0]   key_is_des;
  logic [3:0]   key_valid;
  logic [127:0] chain_data;
  logic         chain_write_low;
  logic         chain_write_high;
  logic         key_done;
  logic         expansion_done;

  // Stage
  logic [2:0]   stage_state;
  logic [1:0]   stage_channel;
  logic [127:0] stage_data;
  logic [4:0]   stage_bytes;
  logic         stage_last;
  logic [1:0]   stage_mode;
  logic [4:0]   stage_key;
  logic         stage_encrypted;
  logic         stage_des;
  logic         stage_full_aes;
  logic         stage_des_one;
  logic         stage_des_two;
  logic         stage_leaving;

  // Arbiter
  logic [3:0] grant;
  logic [1:0] priority_channel;
  logic       transfer;
  logic [1:0] transfer_channel;
  logic       grant_found;
  logic [1:0] grant_channel;

  // Key and IV load
  logic        restart;
  logic        stage_hit;
  logic        need_key;
  logic        read_issuing;
  logic [2:0]  read_word;
  logic        read_request;
  logic [2:0]  key_last_word;
  logic [2:0]  iv_last_word;
  logic        return_valid_1;
  logic        return_valid_2;
  logic [2:0]  return_word_1;
  logic [2:0]  return_word_2;
  logic        load_done;
  logic [31:0] store_read_data;

  // Cores
  logic         aes_start;
  logic         aes_start_decrypt;
  logic         aes_start_expand;
  logic         aes_hold;
  logic         aes_abort;
  logic         aes_busy;
  logic         aes_expanding;
  logic         aes_last;
  logic [127:0] aes_result;
  logic [127:0] aes_next_key;
  logic         des_start;
  logic         des_start_decrypt;
  logic         des_start_keep_key;
  logic [63:0]  des_start_text;
  logic         des_hold;
  logic         des_busy;
  logic         des_last;
  logic [63:0]  des_result;

  // Block in the cores
  logic [1:0]   block_channel;
  logic [4:0]   block_bytes_held;
  logic         block_last_held;
  logic         des_second;
  logic         des_second_decrypt;
  logic         des_in_second;
  logic [63:0]  des_pending;
  logic [127:0] mask;
  logic [127:0] byte_mask;

  // Start control
  logic         aes_write;
  logic         des_write;
  logic         clear_write;
  logic         core_available;
  logic         block_start;
  logic         expand_start;
  logic         block_start_next;
  logic         expand_start_next;
  logic [3:0]   stage_select;
  logic         uses_last_round_key;
  logic         text_from_chain;
  logic         mask_low_from_chain;
  logic         mask_high_from_chain;
  logic [3:0]   select_last_round_key;
  logic [3:0]   select_cipher_key;
  logic [3:0]   select_chain_text;
  logic         select_stage_text;
  logic [3:0]   select_chain_mask_low;
  logic [3:0]   select_chain_mask_high;
  logic [127:0] start_key;
  logic [127:0] start_text;
  logic [127:0] chain_mask;
  logic         aes_start_next;
  logic [63:0]  start_key_top;
  logic [31:0]  start_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_address <= '0;
      write_word <= '0;
    end else begin
      write_pending <= key_write;
      write_address <= key_address;
      write_word <= key_data;
    end
  end

  // Stage block kind. A DES block of b bytes holds b/8 full blocks and then b mod 8 residual bytes.
  assign stage_encrypted = stage_mode == MODE_DES || stage_mode == MODE_AES;
  assign stage_des = stage_mode == MODE_DES;
  assign stage_full_aes = stage_bytes[4];
  assign stage_des_one = stage_bytes[4] || stage_bytes[3];
  assign stage_des_two = stage_bytes[4];

  for (genvar c = 0; c < 4; c++) begin : g_offered
    assign offered_data[c] = block_data[c];
    assign offered_bytes[c] = block_bytes[c];
    assign offered_mode[c] = block_mode[c];
    assign offered_key[c] = block_key[c];
  end

  // Arbiter. The grant is registered, so a channel must hold block_valid until it sees block_ready.
  assign block_ready = grant;
  assign transfer = |(grant & block_valid);

  always_comb begin
    transfer_channel = 2'd0;
    for (int c = 0; c < 4; c++) begin
      if (grant[c]) begin
        transfer_channel = 2'(c);
      end
    end
  end

  always_comb begin
    grant_found = 1'b0;
    grant_channel = priority_channel;
    for (int offset = 3; offset >= 0; offset--) begin
      if (block_valid[2'(priority_channel + 2'(offset))]) begin
        grant_found = 1'b1;
        grant_channel = 2'(priority_channel + 2'(offset));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant <= '0;
      priority_channel <= 2'd0;
    end else if (grant != 4'd0) begin
      grant <= '0;
    end else if ((stage_state == STAGE_EMPTY || stage_leaving) && grant_found) begin
      grant <= 4'(1) << grant_channel;
      priority_channel <= grant_channel + 2'd1;
    end
  end

  // Key and IV load. A key store write wins over our read, which is repeated in the next cycle. A write to the key
  // index being loaded restarts the load, so a frame never mixes old and new words. Once loaded, a frame keeps its
  // key and chaining value to its end, and the write only marks the cached key of every channel on that index stale.
  assign restart = write_pending && write_address[7:3] == stage_key
                   && (stage_state == STAGE_CHECK || stage_state == STAGE_READ || stage_state == STAGE_EXPAND);

  assign stage_hit = key_valid[stage_channel] && key_tag[stage_channel] == stage_key
                     && key_is_des[stage_channel] == stage_des;
  assign key_last_word = stage_des ? 3'd1 : 3'd3;
  assign iv_last_word = stage_des ? 3'd5 : 3'd7;
  assign read_request = stage_state == STAGE_READ && read_issuing && !write_pending;
  assign load_done = return_valid_2 && return_word_2 == iv_last_word;

  sram_1p_256x32 u_key_store (
    .clk(clk),
    .select(write_pending || read_request),
    .write(write_pending),
    .address(write_pending ? write_address : {stage_key, read_word}),
    .write_data(write_word),
    .write_mask('1),
    .read_data(store_read_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      need_key <= 1'b0;
      read_issuing <= 1'b0;
      read_word <= 3'd0;
      return_valid_1 <= 1'b0;
      return_valid_2 <= 1'b0;
      return_word_1 <= 3'd0;
      return_word_2 <= 3'd0;
    end else begin
      return_valid_1 <= read_request;
      return_valid_2 <= return_valid_1;
      return_word_1 <= read_word;
      return_word_2 <= return_word_1;
      if (restart) begin
        read_issuing <= 1'b0;
      end else if (stage_state == STAGE_CHECK) begin
        need_key <= !stage_hit;
        read_issuing <= 1'b1;
        read_word <= stage_hit ? 3'd4 : 3'd0;
      end else if (read_request) begin
        if (read_word == key_last_word) begin
          read_word <= 3'd4;
        end else if (read_word == iv_last_word) begin
          read_issuing <= 1'b0;
        end else begin
          read_word <= read_word + 3'd1;
        end
      end
    end
  end

  // Output register writes. The cores wait in their last cycle while it is full, and a clear block waits for the
  // cores to finish the block of its own channel ahead of it.
  assign aes_write = aes_last && !aes_expanding && !result_valid;
  assign des_write = des_last && !des_second && !result_valid;
  assign aes_hold = aes_last && !aes_expanding && result_valid;
  assign des_hold = des_last && !des_second && result_valid;
  assign core_available = (!aes_busy && !des_busy) || aes_write || des_write;

  assign clear_write = stage_state == STAGE_READY && !stage_encrypted && !result_valid && !aes_write && !des_write
                       && !((aes_busy || des_busy) && block_channel == stage_channel);

  // Starts are decided a cycle ahead and registered, so the wide start muxes see early selects. A block thus starts
  // in the cycle after the previous one ends.
  assign block_start_next = stage_state == STAGE_READY && stage_encrypted && core_available && !block_start;
  assign expand_start_next = stage_state == STAGE_EXPAND && !aes_busy && !expand_start && !restart;
  assign stage_leaving = block_start || clear_write;

  // Start operands come from the per-channel registers through AND-OR muxes. Their selects are one-hot, one set per
  // operand, so that no select drives more than one operand.
  assign stage_select = 4'(1) << stage_channel;
  assign uses_last_round_key = !stage_des && stage_full_aes;
  assign text_from_chain = stage_des ? !stage_des_one : !stage_full_aes;
  assign mask_low_from_chain = stage_des ? stage_des_one : stage_full_aes;
  assign mask_high_from_chain = !stage_des && stage_full_aes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_start <= 1'b0;
      expand_start <= 1'b0;
      aes_start <= 1'b0;
      select_last_round_key <= '0;
      select_cipher_key <= '0;
      select_chain_text <= '0;
      select_stage_text <= 1'b0;
      select_chain_mask_low <= '0;
      select_chain_mask_high <= '0;
    end else begin
      block_start <= block_start_next;
      expand_start <= expand_start_next;
      aes_start <= aes_start_next;
      select_last_round_key <= stage_select & {4{block_start_next && uses_last_round_key}};
      select_cipher_key <= stage_select & {4{expand_start_next || (block_start_next && !uses_last_round_key)}};
      select_chain_text <= stage_select & {4{block_start_next && text_from_chain}};
      select_stage_text <= block_start_next && !text_from_chain;
      select_chain_mask_low <= stage_select & {4{block_start_next && mask_low_from_chain}};
      select_chain_mask_high <= stage_select & {4{block_start_next && mask_high_from_chain}};
    end
  end

  always_comb begin
    start_key = '0;
    start_text = stage_data & {128{select_stage_text}};
    chain_mask = '0;
    for (int c = 0; c < 4; c++) begin
      start_key |= last_round_key[c] & {128{select_last_round_key[c]}};
      start_key |= cipher_key[c] & {128{select_cipher_key[c]}};
      start_text |= chain_value[c] & {128{select_chain_text[c]}};
      chain_mask[63:0] |= chain_value[c][63:0] & {64{select_chain_mask_low[c]}};
      chain_mask[127:64] |= chain_value[c][127:64] & {64{select_chain_mask_high[c]}};
    end
  end

  // The AES core registers word 3 of the start key (xor word 2 to decrypt) a cycle ahead, for its first SubWord
  assign aes_start_next = expand_start_next || (block_start_next && !stage_des);
  assign start_key_top = (uses_last_round_key && !expand_start_next) ? last_round_key[stage_channel][127:64]
                                                                       : cipher_key[stage_channel][127:64];
  assign start_word = (uses_last_round_key && !expand_start_next) ? start_key_top[63:32] ^ start_key_top[31:0]
                                                                    : start_key_top[63:32];

  // An expansion whose load restarted is dropped, even one that starts in the cycle of the restart
  assign aes_abort = aes_expanding && stage_state != STAGE_EXPAND;
  assign aes_start_expand = expand_start;
  assign aes_start_decrypt = stage_full_aes;

  always_comb begin
    des_start = 1'b0;
    des_start_decrypt = stage_des_one;
    des_start_keep_key = 1'b0;
    des_start_text = start_text[63:0];
    if (block_start && stage_des) begin
      des_start = 1'b1;
    end else if (des_last && des_second) begin
      des_start = 1'b1;
      des_start_decrypt = des_second_decrypt;
      des_start_keep_key = 1'b1;
      des_start_text = des_pending;
    end
  end

  // Cores
  aes_core u_aes (
    .clk(clk),
    .rst_n(rst_n),
    .start_ahead(aes_start_next),
    .start_word_ahead(start_word),
    .start(aes_start),
    .start_decrypt(aes_start_decrypt),
    .start_expand(aes_start_expand),
    .start_text(start_text),
    .start_key(start_key),
    .output_mask(mask),
    .hold(aes_hold),
    .abort(aes_abort),
    .busy(aes_busy),
    .expanding(aes_expanding),
    .last_cycle(aes_last),
    .result(aes_result),
    .next_key(aes_next_key)
  );

  des_core u_des (
    .clk(clk),
    .rst_n(rst_n),
    .start(des_start),
    .start_decrypt(des_start_decrypt),
    .start_keep_key(des_start_keep_key),
    .start_text(des_start_text),
    .start_key(start_key[63:0]),
    .hold(des_hold),
    .busy(des_busy),
    .last_cycle(des_last),
    .result(des_result)
  );

  // Block in the cores
  for (genvar k = 0; k < 16; k++) begin : g_byte_mask
    assign byte_mask[8 * k +: 8] = {8{block_bytes_held > 5'(k)}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_channel <= 2'd0;
      block_bytes_held <= 5'd0;
      block_last_held <= 1'b0;
      des_second <= 1'b0;
      des_second_decrypt <= 1'b0;
      des_in_second <= 1'b0;
      des_pending <= '0;
      mask <= '0;
    end else if (block_start) begin
      block_channel <= stage_channel;
      block_bytes_held <= stage_bytes;
      block_last_held <= stage_last;
      des_in_second <= 1'b0;
      if (stage_des) begin
        des_second <= stage_bytes > 5'd8;
        des_second_decrypt <= stage_des_two;
        des_pending <= stage_des_two ? stage_data[127:64] : stage_data[63:0];
        mask[63:0] <= stage_des_one ? chain_mask[63:0] : stage_data[63:0];
        mask[127:64] <= stage_des_two ? stage_data[63:0] : stage_data[127:64];
      end else begin
        des_second <= 1'b0;
        mask <= stage_full_aes ? chain_mask : stage_data;
      end
    end else if (des_last && des_second) begin
      des_second <= 1'b0;
      des_in_second <= 1'b1;
      mask[63:0] <= des_result ^ mask[63:0];
    end
  end

  // Stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_state <= STAGE_EMPTY;
      stage_channel <= 2'd0;
      stage_data <= '0;
      stage_bytes <= 5'd0;
      stage_last <= 1'b0;
      stage_mode <= 2'd0;
      stage_key <= 5'd0;
    end else if (transfer) begin
      stage_channel <= transfer_channel;
      stage_data <= offered_data[transfer_channel];
      stage_bytes <= offered_bytes[transfer_channel];
      stage_last <= block_last[transfer_channel];
      stage_mode <= offered_mode[transfer_channel];
      stage_key <= offered_key[transfer_channel];
      if (block_first[transfer_channel]
          && (offered_mode[transfer_channel] == MODE_DES || offered_mode[transfer_channel] == MODE_AES)) begin
        stage_state <= STAGE_CHECK;
      end else begin
        stage_state <= STAGE_READY;
      end
    end else if (restart) begin
      stage_state <= STAGE_CHECK;
    end else begin
      case (stage_state)
        STAGE_CHECK: begin
          stage_state <= STAGE_READ;
        end
        STAGE_READ: begin
          if (load_done) begin
            stage_state <= (need_key && !stage_des) ? STAGE_EXPAND : STAGE_READY;
          end
        end
        STAGE_EXPAND: begin
          if (aes_expanding && aes_last) begin
            stage_state <= STAGE_READY;
          end
        end
        STAGE_READY: begin
          if (stage_leaving) begin
            stage_state <= STAGE_EMPTY;
          end
        end
        default: begin
          stage_state <= stage_state;
        end
      endcase
    end
  end

  // Channel registers
  assign key_done = load_done && !restart && need_key && stage_des;
  assign expansion_done = aes_expanding && aes_last && stage_state == STAGE_EXPAND && !restart;
  assign chain_write_low = block_start && (stage_des ? stage_des_one : stage_full_aes);
  assign chain_write_high = block_start && !stage_des && stage_full_aes;
  assign chain_data = {stage_data[127:64], (stage_des && stage_des_two) ? stage_data[127:64] : stage_data[63:0]};

  // Words still on their way when a load restarts land before the new load starts, which overwrites them
  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic selected;

    assign selected = stage_channel == 2'(c);

    bpi_channel_state u_state (
      .clk(clk),
      .rst_n(rst_n),
      .word_write(selected && return_valid_2),
      .word_index(return_word_2),
      .word_data(store_read_data),
      .tag_write(selected && stage_state == STAGE_CHECK && !restart && !stage_hit),
      .tag(stage_key),
      .tag_des(stage_des),
      .key_done(selected && key_done),
      .expansion_done(selected && expansion_done),
      .expanded_key(aes_next_key),
      .chain_write_low(selected && chain_write_low),
      .chain_write_high(selected && chain_write_high),
      .chain_data(chain_data),
      .store_write(write_pending),
      .store_index(write_address[7:3]),
      .chain_value(chain_value[c]),
      .cipher_key(cipher_key[c]),
      .last_round_key(last_round_key[c]),
      .key_tag(key_tag[c]),
      .key_is_des(key_is_des[c]),
      .key_valid(key_valid[c])
    );
  end

  // Result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_channel <= 2'd0;
      result_data <= '0;
      result_bytes <= 5'd0;
      result_last <= 1'b0;
    end else if (aes_write) begin
      result_valid <= 1'b1;
      result_channel <= block_channel;
      result_data <= aes_result & byte_mask;
      result_bytes <= block_bytes_held;
      result_last <= block_last_held;
    end else if (des_write) begin
      result_valid <= 1'b1;
      result_channel <= block_channel;
      if (des_in_second) begin
        result_data <= {des_result ^ mask[127:64], mask[63:0]} & byte_mask;
      end else begin
        result_data <= {64'd0, des_result ^ mask[63:0]} & byte_mask;
      end
      result_bytes <= block_bytes_held;
      result_last <= block_last_held;
    end else if (clear_write) begin
      result_valid <= 1'b1;
      result_channel <= stage_channel;
      result_data <= stage_data;
      result_bytes <= stage_bytes;
      result_last <= stage_last;
    end else if (result_ready) begin
      result_valid <= 1'b0;
    end
  end

endmodule
