// MAC frame deframer shared by the four channels. It takes one word at a time from the channel slots and works through
// it a byte per cycle (a packet header word in one cycle) with that channel's context, so channels interleave by word.
// Header fields go straight into the channel's frame information queue, and PDU bytes fill its block queue as 16-byte
// clear blocks, or as a 12-byte clear block and then encrypted blocks for a frame with a key. Data missing at a packet
// header ends the frame in progress with a short last block marked as failed, and the channel hunts for a pointer
// field.
module deframer (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                flush,

  input  logic [3:0]          slot_valid,
  input  logic [3:0][31:0]    slot_data,
  output logic [3:0]          word_done,
  output logic [3:0]          channel_ready,

  input  logic [15:0]         said_valid,
  input  logic [15:0][1:0]    said_mode,
  input  logic [15:0][13:0]   said_value,

  input  logic [3:0]          queue_waiting,
  input  logic [3:0]          queue_tail_busy,
  output logic                block_write,
  output logic                block_close,
  output logic [1:0]          block_channel,
  output logic [3:0]          block_lane,
  output logic [7:0]          block_byte,
  output logic [4:0]          block_bytes,
  output logic                block_first,
  output logic                block_last,
  output logic [1:0]          block_mode,
  output logic [4:0]          block_key,

  output logic [3:0]          info_valid,
  output logic [3:0][55:0]    info_descriptor,
  output logic [3:0]          info_key_missing,
  output logic [3:0]          info_data_missing,
  input  logic [3:0]          info_pop,

  output logic                event_valid,
  output logic [1:0]          event_channel,
  output logic                event_packet,
  output logic [2:0]          event_uncorrectable,
  output logic [2:0]          event_full,
  output logic                event_loss,
  output logic                event_header_error
);

  localparam logic [2:0] HUNT = 3'd0;
  localparam logic [2:0] SKIP = 3'd1;
  localparam logic [2:0] IDLE = 3'd2;
  localparam logic [2:0] HEADER = 3'd3;
  localparam logic [2:0] PDU = 3'd4;

  localparam logic [5:0]  PACKET_WORDS_LAST = 6'd46;
  localparam logic [7:0]  POINTER_LIMIT = 8'd182;
  localparam logic [15:0] HCS_RESIDUE = 16'hF0B8;
  localparam logic [11:0] CLEAR_PREFIX = 12'd12;

  function automatic logic [15:0] crc16_step(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] value;
    value = crc ^ {8'd0, data};
    for (int i = 0; i < 8; i++) begin
      value = value[0] ? (value >> 1) ^ 16'h8408 : value >> 1;
    end
    return value;
  endfunction

  // Channel contexts
  logic [3:0][2:0]  context_state;
  logic [3:0][5:0]  context_packet_word;
  logic [3:0]       context_pusi;
  logic [3:0][11:0] context_count;
  logic [3:0]       context_ehdr_on;
  logic [3:0][7:0]  context_mac_parm;
  logic [3:0][8:0]  context_hcs_start;
  logic [3:0][15:0] context_length;
  logic [3:0][15:0] context_hcs;
  logic [3:0]       context_header_bad;
  logic [3:0][3:0]  context_element_type;
  logic [3:0][3:0]  context_element_length;
  logic [3:0][3:0]  context_element_left;
  logic [3:0][2:0]  context_element_position;
  logic [3:0]       context_bpi_enable;
  logic [3:0]       context_key_sequence;
  logic [3:0][13:0] context_said;
  logic [3:0][3:0]  context_key_index;
  logic [3:0][1:0]  context_key_mode;
  logic [3:0]       context_key_ok;
  logic [3:0]       context_encrypt;
  logic [3:0]       context_first_pending;
  logic [3:0][4:0]  context_block_fill;

  // Frame information queues, two entries a channel
  logic [3:0][1:0][55:0] info_entry;
  logic [3:0][1:0]       info_entry_key_missing;
  logic [3:0][1:0]       info_entry_data_missing;
  logic [3:0]            info_write_index;
  logic [3:0]            info_read_index;
  logic [3:0][1:0]       info_count;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      info_valid[c] = info_count[c] != 2'd0;
      info_descriptor[c] = info_entry[c][info_read_index[c]];
      info_key_missing[c] = info_entry_key_missing[c][info_read_index[c]];
      info_data_missing[c] = info_entry_data_missing[c][info_read_index[c]];
    end
  end

  // A read may issue for a channel only if its next word cannot stall the byte pipeline: no block waits in its
  // queue, and a full information queue is only allowed inside a PDU that the word cannot finish.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      channel_ready[c] = !queue_waiting[c]
                         && (context_packet_word[c] == 6'd0
                             || info_count[c] != 2'd2
                             || (context_state[c] == PDU && context_length[c][11:0] - context_count[c] >= 12'd4));
    end
  end

  // Word in progress
  logic       active;
  logic [1:0] channel;
  logic [1:0] byte_index;

  // Context of the word in progress, loaded when the word starts and stored when it ends
  logic [2:0]  state;
  logic [5:0]  packet_word;
  logic        pusi;
  logic [11:0] count;
  logic        ehdr_on;
  logic [7:0]  mac_parm;
  logic [8:0]  hcs_start;
  logic [15:0] length;
  logic [15:0] hcs;
  logic        header_bad;
  logic [3:0]  element_type;
  logic [3:0]  element_length;
  logic [3:0]  element_left;
  logic [2:0]  element_position;
  logic        bpi_enable;
  logic        key_sequence;
  logic [13:0] said;
  logic [3:0]  key_index;
  logic [1:0]  key_mode;
  logic        key_ok;
  logic        encrypt;
  logic        first_pending;
  logic [4:0]  block_fill;


  // Current word, copied from its slot when it starts and shifted a byte per step
  logic [31:0] word;
  logic [7:0]  data;
  logic        header_word;
  logic        pointer_byte;
  logic [7:0]  flags;

  assign data = word[7:0];
  assign header_word = packet_word == 6'd0;
  assign pointer_byte = pusi && packet_word == 6'd1 && byte_index == 2'd0;
  assign flags = word[7:0];

  // SAID lookup, lowest matching valid entry
  logic       lookup_hit;
  logic [3:0] lookup_index;
  logic [1:0] lookup_mode;

  always_comb begin
    lookup_hit = 1'b0;
    lookup_index = 4'd0;
    lookup_mode = 2'd0;
    for (int s = 15; s >= 0; s--) begin
      if (said_valid[s] && said_value[s] == said) begin
        lookup_hit = 1'b1;
        lookup_index = 4'(s);
        lookup_mode = said_mode[s];
      end
    end
  end

  // Header positions
  logic [8:0]  header_index;
  logic [8:0]  ehdr_length;
  logic [15:0] hcs_next;
  logic [16:0] pdu_length;
  logic        header_ok;

  assign header_index = state == IDLE ? 9'd0 : count[8:0];
  assign ehdr_length = ehdr_on ? {1'b0, mac_parm} : 9'd0;
  assign hcs_next = crc16_step(hcs, data);
  assign pdu_length = {1'b0, length} - {8'd0, ehdr_length};
  assign header_ok = hcs_next == HCS_RESIDUE && !header_bad;

  // PDU positions
  logic [11:0] offset_next;
  logic [4:0]  fill_next;
  logic        frame_end;
  logic        block_end;
  logic        block_encrypted;
  logic        cut_encrypted;

  assign offset_next = count + 12'd1;
  assign fill_next = block_fill + 5'd1;
  assign frame_end = offset_next == length[11:0];
  assign block_end = fill_next == 5'd16 || (encrypt && offset_next == CLEAR_PREFIX);
  assign block_encrypted = encrypt && offset_next > CLEAR_PREFIX;
  assign cut_encrypted = encrypt && (block_fill != 5'd0 ? count > CLEAR_PREFIX : count >= CLEAR_PREFIX);

  // Byte step
  logic        advance;
  logic        last_step;
  logic [2:0]  state_next;
  logic [5:0]  packet_word_next;
  logic        pusi_next;
  logic [11:0] count_next;
  logic        ehdr_on_next;
  logic [7:0]  mac_parm_next;
  logic [8:0]  hcs_start_next;
  logic [15:0] length_next;
  logic [15:0] hcs_store;
  logic        header_bad_next;
  logic [3:0]  element_type_next;
  logic [3:0]  element_length_next;
  logic [3:0]  element_left_next;
  logic [2:0]  element_position_next;
  logic        bpi_enable_next;
  logic        key_sequence_next;
  logic [13:0] said_next;
  logic [3:0]  key_index_next;
  logic [1:0]  key_mode_next;
  logic        key_ok_next;
  logic        encrypt_next;
  logic        first_pending_next;
  logic [4:0]  block_fill_next;

  logic        write_request;
  logic        close_request;
  logic        info_write;
  logic [55:0] info_value;
  logic [55:0] info_mask;
  logic        info_commit;
  logic        info_missing;
  logic        header_error;

  always_comb begin
    state_next = state;
    packet_word_next = packet_word;
    pusi_next = pusi;
    count_next = count;
    ehdr_on_next = ehdr_on;
    mac_parm_next = mac_parm;
    hcs_start_next = hcs_start;
    length_next = length;
    hcs_store = hcs;
    header_bad_next = header_bad;
    element_type_next = element_type;
    element_length_next = element_length;
    element_left_next = element_left;
    element_position_next = element_position;
    bpi_enable_next = bpi_enable;
    key_sequence_next = key_sequence;
    said_next = said;
    key_index_next = key_index;
    key_mode_next = key_mode;
    key_ok_next = key_ok;
    encrypt_next = encrypt;
    first_pending_next = first_pending;
    block_fill_next = block_fill;

    info_write = 1'b0;
    info_value = 56'd0;
    info_mask = 56'd0;
    info_commit = 1'b0;
    info_missing = 1'b0;
    header_error = 1'b0;
    write_request = 1'b0;
    close_request = 1'b0;
    block_bytes = 5'd0;
    block_first = 1'b0;
    block_last = 1'b0;
    block_mode = 2'd0;

    if (header_word) begin
      // Packet header word: flags, payload unit start
      pusi_next = word[14];
      packet_word_next = 6'd1;
      // A cut packet alone (bit 6) loses no bytes, so the frame runs on and fails its CRC-32.
      if (flags[7] || flags[5:0] != 6'd0) begin
        if (state == PDU) begin
          close_request = 1'b1;
          block_bytes = block_fill != 5'd0 ? block_fill : 5'd1;
          block_last = 1'b1;
          block_mode = cut_encrypted ? key_mode : 2'd0;
          block_first = cut_encrypted && first_pending;
          info_missing = 1'b1;
        end
        state_next = HUNT;
      end
    end else begin
      if (byte_index == 2'd3) begin
        packet_word_next = packet_word == PACKET_WORDS_LAST ? 6'd0 : packet_word + 6'd1;
      end

      if (pointer_byte) begin
        // Pointer field: only a hunting channel uses it
        if (state == HUNT && data <= POINTER_LIMIT) begin
          state_next = data == 8'd0 ? IDLE : SKIP;
          count_next = {4'd0, data};
          hcs_store = 16'hFFFF;
        end
      end else begin
        case (state)
          SKIP: begin
            count_next = count - 12'd1;
            if (count == 12'd1) begin
              state_next = IDLE;
            end
          end

          IDLE, HEADER: begin
            if (state == HEADER || data != 8'hFF) begin
              state_next = HEADER;
              count_next = {3'd0, header_index + 9'd1};
              hcs_store = hcs_next;

              if (header_index == 9'd0) begin
                // Frame control
                ehdr_on_next = data[0];
                header_bad_next = 1'b0;
                element_left_next = 4'd0;
                bpi_enable_next = 1'b0;
                info_write = 1'b1;
                info_mask = '1;
                info_value = {data[7:6], 54'd0};
              end else if (header_index == 9'd1) begin
                mac_parm_next = data;
                hcs_start_next = 9'd4 + (ehdr_on ? {1'b0, data} : 9'd0);
              end else if (header_index == 9'd2) begin
                length_next[15:8] = data;
              end else if (header_index == 9'd3) begin
                length_next[7:0] = data;
              end else if (header_index < hcs_start) begin
                // Extended header
                if (element_left == 4'd0) begin
                  element_type_next = data[7:4];
                  element_length_next = data[3:0];
                  element_left_next = data[3:0];
                  element_position_next = 3'd0;
                end else begin
                  element_left_next = element_left - 4'd1;
                  element_position_next = element_position + 3'd1;
                  if (element_type == 4'd4 && element_length == 4'd4) begin
                    case (element_position)
                      3'd0: key_sequence_next = data[4];
                      3'd1: begin
                        bpi_enable_next = data[7];
                        said_next[13:8] = data[5:0];
                      end
                      3'd2: said_next[7:0] = data;
                      default: said_next = said;
                    endcase
                  end
                  if (element_type == 4'd8 && element_length[0] && element_length <= 4'd5) begin
                    info_write = 1'b1;
                    case (element_position)
                      3'd0: begin
                        info_mask[53:51] = 3'b111;
                        info_value[53:51] = data[7:5];
                        if (element_length != 4'd1) begin
                          info_mask[19:16] = 4'hF;
                          info_value[19:16] = data[3:0];
                          info_mask[38:36] = 3'b111;
                          info_value[36] = element_length == 4'd5 && data[4];
                          info_value[37] = 1'b1;
                          info_value[38] = element_length == 4'd5;
                        end
                      end
                      3'd1: begin
                        info_mask[15:8] = 8'hFF;
                        info_value[15:8] = data;
                      end
                      3'd2: begin
                        info_mask[7:0] = 8'hFF;
                        info_value[7:0] = data;
                      end
                      3'd3: begin
                        info_mask[35:28] = 8'hFF;
                        info_value[35:28] = data;
                      end
                      default: begin
                        info_mask[27:20] = 8'hFF;
                        info_value[27:20] = data;
                      end
                    endcase
                  end
                end
              end else if (header_index == hcs_start) begin
                // First HCS byte: elements must end with the extended header, and the PDU length is checked
                header_bad_next = element_left != 4'd0 || pdu_length == 17'd0 || pdu_length > 17'd2047;
                length_next = pdu_length[15:0];
                key_index_next = lookup_index;
                key_mode_next = lookup_mode;
                key_ok_next = lookup_hit && (lookup_mode == 2'd1 || lookup_mode == 2'd2);
              end else begin
                // Second HCS byte. Length and encryption are written either way, and only a good header commits.
                info_write = 1'b1;
                info_mask[50:39] = 12'hFFF;
                info_value[50:40] = length[10:0];
                info_value[39] = bpi_enable;
                if (header_ok) begin
                  info_commit = 1'b1;
                  state_next = PDU;
                  count_next = 12'd0;
                  block_fill_next = 5'd0;
                  encrypt_next = bpi_enable && key_ok;
                  first_pending_next = 1'b1;
                end else begin
                  header_error = 1'b1;
                  state_next = HUNT;
                end
              end
            end
          end

          PDU: begin
            write_request = 1'b1;
            count_next = offset_next;
            block_fill_next = fill_next;
            if (frame_end || block_end) begin
              close_request = 1'b1;
              block_bytes = fill_next;
              block_last = frame_end;
              block_mode = block_encrypted ? key_mode : 2'd0;
              block_first = block_encrypted && first_pending;
              block_fill_next = 5'd0;
              if (block_encrypted) begin
                first_pending_next = 1'b0;
              end
            end
            if (frame_end) begin
              state_next = IDLE;
              hcs_store = 16'hFFFF;
            end
          end

          default: begin
            state_next = state;
          end
        endcase
      end
    end
  end

  assign block_write = advance && write_request;
  assign block_close = advance && close_request;
  assign block_channel = channel;
  assign block_lane = block_fill[3:0];
  assign block_byte = data;
  assign block_key = {key_index, key_sequence};

  // Stall on registered state only, so that the byte decode does not steer every context flop. Inside a PDU the
  // block queue must have a free tail, and outside it the information queue a free entry. The read issue rule avoids
  // both stalls except after a frame of two bytes or fewer, and the check stays so that a stall never loses data.
  assign advance = active
                   && !(state == PDU && queue_tail_busy[channel])
                   && !(state != PDU && !header_word && info_count[channel] == 2'd2);
  assign last_step = advance && (header_word || byte_index == 2'd3);

  always_comb begin
    word_done = 4'd0;
    word_done[channel] = last_step;
  end

  // Next word, round-robin over the filled slots
  logic [3:0] candidates;
  logic       pick_found;
  logic [1:0] pick_channel;
  logic [1:0] priority_channel;

  always_comb begin
    candidates = slot_valid;
    if (active) begin
      candidates[channel] = 1'b0;
    end
    pick_found = 1'b0;
    pick_channel = priority_channel;
    for (int offset = 3; offset >= 0; offset--) begin
      if (candidates[2'(priority_channel + 2'(offset))]) begin
        pick_found = 1'b1;
        pick_channel = 2'(priority_channel + 2'(offset));
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
      channel <= 2'd0;
      byte_index <= 2'd0;
      priority_channel <= 2'd0;
      word <= 32'd0;
    end else if (flush) begin
      active <= 1'b0;
      byte_index <= 2'd0;
    end else if (!active || last_step) begin
      active <= pick_found;
      byte_index <= 2'd0;
      if (pick_found) begin
        channel <= pick_channel;
        priority_channel <= pick_channel + 2'd1;
        word <= slot_data[pick_channel];
      end
    end else if (advance) begin
      byte_index <= byte_index + 2'd1;
      word <= {8'd0, word[31:8]};
    end
  end

  // Context store, written when a word ends
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      context_state <= '0;
      context_packet_word <= '0;
      context_pusi <= '0;
      context_count <= '0;
      context_ehdr_on <= '0;
      context_mac_parm <= '0;
      context_hcs_start <= '0;
      context_length <= '0;
      context_hcs <= '0;
      context_header_bad <= '0;
      context_element_type <= '0;
      context_element_length <= '0;
      context_element_left <= '0;
      context_element_position <= '0;
      context_bpi_enable <= '0;
      context_key_sequence <= '0;
      context_said <= '0;
      context_key_index <= '0;
      context_key_mode <= '0;
      context_key_ok <= '0;
      context_encrypt <= '0;
      context_first_pending <= '0;
      context_block_fill <= '0;
    end else if (flush) begin
      context_state <= '0;
      context_packet_word <= '0;
      context_block_fill <= '0;
    end else if (last_step) begin
        context_state[channel] <= state_next;
        context_packet_word[channel] <= packet_word_next;
        context_pusi[channel] <= pusi_next;
        context_count[channel] <= count_next;
        context_ehdr_on[channel] <= ehdr_on_next;
        context_mac_parm[channel] <= mac_parm_next;
        context_hcs_start[channel] <= hcs_start_next;
        context_length[channel] <= length_next;
        context_hcs[channel] <= hcs_store;
        context_header_bad[channel] <= header_bad_next;
        context_element_type[channel] <= element_type_next;
        context_element_length[channel] <= element_length_next;
        context_element_left[channel] <= element_left_next;
        context_element_position[channel] <= element_position_next;
        context_bpi_enable[channel] <= bpi_enable_next;
        context_key_sequence[channel] <= key_sequence_next;
        context_said[channel] <= said_next;
        context_key_index[channel] <= key_index_next;
        context_key_mode[channel] <= key_mode_next;
        context_key_ok[channel] <= key_ok_next;
        context_encrypt[channel] <= encrypt_next;
        context_first_pending[channel] <= first_pending_next;
        context_block_fill[channel] <= block_fill_next;
    end
  end

  // Working context
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= '0;
      packet_word <= '0;
      pusi <= '0;
      count <= '0;
      ehdr_on <= '0;
      mac_parm <= '0;
      hcs_start <= '0;
      length <= '0;
      hcs <= '0;
      header_bad <= '0;
      element_type <= '0;
      element_length <= '0;
      element_left <= '0;
      element_position <= '0;
      bpi_enable <= '0;
      key_sequence <= '0;
      said <= '0;
      key_index <= '0;
      key_mode <= '0;
      key_ok <= '0;
      encrypt <= '0;
      first_pending <= '0;
      block_fill <= '0;
    end else if (flush) begin
      state <= HUNT;
      packet_word <= 6'd0;
      block_fill <= 5'd0;
    end else if ((!active || last_step) && pick_found) begin
        state <= context_state[pick_channel];
        packet_word <= context_packet_word[pick_channel];
        pusi <= context_pusi[pick_channel];
        count <= context_count[pick_channel];
        ehdr_on <= context_ehdr_on[pick_channel];
        mac_parm <= context_mac_parm[pick_channel];
        hcs_start <= context_hcs_start[pick_channel];
        length <= context_length[pick_channel];
        hcs <= context_hcs[pick_channel];
        header_bad <= context_header_bad[pick_channel];
        element_type <= context_element_type[pick_channel];
        element_length <= context_element_length[pick_channel];
        element_left <= context_element_left[pick_channel];
        element_position <= context_element_position[pick_channel];
        bpi_enable <= context_bpi_enable[pick_channel];
        key_sequence <= context_key_sequence[pick_channel];
        said <= context_said[pick_channel];
        key_index <= context_key_index[pick_channel];
        key_mode <= context_key_mode[pick_channel];
        key_ok <= context_key_ok[pick_channel];
        encrypt <= context_encrypt[pick_channel];
        first_pending <= context_first_pending[pick_channel];
        block_fill <= context_block_fill[pick_channel];
    end else if (advance) begin
        state <= state_next;
        packet_word <= packet_word_next;
        pusi <= pusi_next;
        count <= count_next;
        ehdr_on <= ehdr_on_next;
        mac_parm <= mac_parm_next;
        hcs_start <= hcs_start_next;
        length <= length_next;
        hcs <= hcs_store;
        header_bad <= header_bad_next;
        element_type <= element_type_next;
        element_length <= element_length_next;
        element_left <= element_left_next;
        element_position <= element_position_next;
        bpi_enable <= bpi_enable_next;
        key_sequence <= key_sequence_next;
        said <= said_next;
        key_index <= key_index_next;
        key_mode <= key_mode_next;
        key_ok <= key_ok_next;
        encrypt <= encrypt_next;
        first_pending <= first_pending_next;
        block_fill <= block_fill_next;
    end
  end

  // Frame information queues
  logic [3:0] commit;

  always_comb begin
    commit = 4'd0;
    commit[channel] = advance && info_commit;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      info_entry <= '0;
      info_entry_key_missing <= '0;
      info_entry_data_missing <= '0;
      info_write_index <= '0;
      info_read_index <= '0;
      info_count <= '0;
    end else if (flush) begin
      info_write_index <= '0;
      info_read_index <= '0;
      info_count <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (advance && info_write && channel == 2'(c)) begin
          info_entry[c][info_write_index[c]] <= (info_entry[c][info_write_index[c]] & ~info_mask)
                                                | (info_value & info_mask);
        end
        if (commit[c]) begin
          info_entry_key_missing[c][info_write_index[c]] <= bpi_enable && !key_ok;
          info_entry_data_missing[c][info_write_index[c]] <= 1'b0;
          info_write_index[c] <= !info_write_index[c];
        end
        if (advance && info_missing && channel == 2'(c)) begin
          info_entry_data_missing[c][!info_write_index[c]] <= 1'b1;
        end
        if (info_pop[c]) begin
          info_read_index[c] <= !info_read_index[c];
        end
        if (commit[c] && !info_pop[c]) begin
          info_count[c] <= info_count[c] + 2'd1;
        end else if (!commit[c] && info_pop[c]) begin
          info_count[c] <= info_count[c] - 2'd1;
        end
      end
    end
  end

  // Counter events
  always_comb begin
    event_valid = advance;
    event_channel = channel;
    event_packet = header_word;
    event_uncorrectable = header_word ? flags[5:3] : 3'd0;
    event_full = header_word ? flags[2:0] : 3'd0;
    event_loss = header_word && flags[7];
    event_header_error = header_error;
  end

endmodule
