// Packet writer. Each cycle it takes one word from the four partition buffers, round-robin among the
// words that can be written now, and places it in the open page chain of its channel (16 chains).
// Every candidate looks up its own channel among the four of its partition before the pick, so only
// a 4-way select follows it, and the bank write leaves from a register in the next cycle.
// A head page may take any free page, but a later page is taken only while more than RESERVED_PAGES
// are free. Otherwise the frame fails and its pages go on for freeing. The reserve keeps one page for
// every channel, so a head word that waits for a page always has a held page on its way back.
module dsmac_writer #(
  parameter int RESERVED_PAGES = 16
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       word_valid,
  input  logic [3:0][63:0] word_data,
  input  logic [3:0][1:0]  word_channel,
  input  logic [3:0]       word_first,
  input  logic [3:0]       word_last,
  input  logic [3:0][1:0]  word_status,
  output logic [3:0]       word_take,

  input  logic             page_available,
  input  logic [7:0]       page_next,
  input  logic [8:0]       free_pages,
  output logic             page_take,

  input  logic [3:0]       bank_busy,
  output logic             write_valid,
  output logic [1:0]       write_bank,
  output logic [8:0]       write_address,
  output logic [63:0]      write_data,

  input  logic             queue_space,
  output logic             push,
  output logic             push_frame_end,
  output logic             push_close,
  output logic             push_close_head,
  output logic [7:0]       push_close_page,
  output logic [7:0]       push_page,
  output logic [7:0]       push_head_page,
  output logic [2:0]       push_used,
  output logic [1:0]       push_status,

  output logic             no_page_event,
  output logic             partition_failed_event
);

  localparam logic [1:0] STATUS_GOOD = 2'd0;
  localparam logic [1:0] STATUS_FAILED = 2'd1;
  localparam logic [1:0] STATUS_ABORTED = 2'd2;
  localparam logic [1:0] STATUS_NO_PAGE = 2'd3;

  // Channel state, indexed {partition, channel}
  logic [15:0]       channel_open;
  logic [15:0]       channel_discard;
  logic [15:0][7:0]  channel_page;
  logic [15:0][2:0]  channel_word;
  logic [15:0][7:0]  channel_head;

  // Candidate words
  logic            later_page_allowed;
  logic [3:0]      candidate_drop;
  logic [3:0]      candidate_head;
  logic [3:0]      candidate_alloc;
  logic [3:0]      candidate_fail;
  logic [3:0]      candidate_write;
  logic [3:0]      candidate_close_head;
  logic [3:0][7:0] candidate_page;
  logic [3:0][7:0] candidate_head_page;
  logic [3:0][7:0] target_page;
  logic [3:0][2:0] target_word;
  logic [3:0]      eligible;

  // free_pages can be one high for a cycle after a take, hence the extra page in the test
  assign later_page_allowed = (free_pages > 9'(RESERVED_PAGES + 1));

  // Per channel, from registers only: page full, and its bank read in the next cycle
  logic [15:0] channel_full;
  logic [15:0] channel_blocked;
  logic        next_page_blocked;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      channel_full[c] = (channel_word[c] == 3'd0);
      channel_blocked[c] = bank_busy[channel_page[c][1:0]];
    end
    next_page_blocked = ~page_available | bank_busy[page_next[1:0]];
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic [3:0] index;
      logic       open;
      logic       need_page;
      index = {2'(g), word_channel[g]};
      open = channel_open[index];
      candidate_page[g] = channel_page[index];
      candidate_head_page[g] = channel_head[index];
      candidate_close_head[g] = (channel_page[index] == channel_head[index]);
      candidate_drop[g] = channel_discard[index] | (~open & ~word_first[g]);
      candidate_head[g] = ~channel_discard[index] & ~open & word_first[g];
      need_page = candidate_head[g] | (open & channel_full[index]);
      candidate_fail[g] = need_page & ~candidate_head[g] & ~later_page_allowed;
      candidate_alloc[g] = need_page & ~candidate_fail[g];
      candidate_write[g] = ~candidate_drop[g] & ~candidate_fail[g];
      target_page[g] = candidate_alloc[g] ? page_next : candidate_page[g];
      target_word[g] = candidate_alloc[g] ? 3'd0 : channel_word[index];
      eligible[g] = word_valid[g] & queue_space;
      if (candidate_alloc[g] && next_page_blocked) begin
        eligible[g] = 1'b0;
      end
      if (candidate_write[g] && !candidate_alloc[g] && channel_blocked[index]) begin
        eligible[g] = 1'b0;
      end
    end
  end

  // Round-robin pick
  logic [1:0] turn;
  logic [1:0] chosen;
  logic       any;

  always_comb begin
    any = 1'b0;
    chosen = turn;
    for (int k = 0; k < 4; k++) begin
      logic [1:0] candidate;
      candidate = turn + 2'(k);
      if (!any && eligible[candidate]) begin
        any = 1'b1;
        chosen = candidate;
      end
    end
  end

  always_comb begin
    word_take = '0;
    word_take[chosen] = any;
  end

  // Chosen word
  logic [3:0]  selected_channel;
  logic        selected_drop;
  logic        selected_head;
  logic        selected_alloc;
  logic        selected_fail;
  logic        selected_write;
  logic        selected_last;
  logic [1:0]  selected_status;
  logic [7:0]  selected_target_page;
  logic [2:0]  selected_target_word;
  logic [7:0]  selected_page;

  assign selected_channel = {chosen, word_channel[chosen]};
  assign selected_drop = candidate_drop[chosen];
  assign selected_head = candidate_head[chosen];
  assign selected_alloc = candidate_alloc[chosen];
  assign selected_fail = candidate_fail[chosen];
  assign selected_write = candidate_write[chosen];
  assign selected_last = word_last[chosen];
  assign selected_status = word_status[chosen];
  assign selected_target_page = target_page[chosen];
  assign selected_target_word = target_word[chosen];
  assign selected_page = candidate_page[chosen];

  assign page_take = any & selected_alloc;

  // Bank write, one cycle after the pick, with the partition number put into the descriptor word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= any & selected_write;
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= selected_target_page[1:0];
    write_address <= {selected_target_page[7:2], selected_target_word};
    write_data <= word_data[chosen];
    if (selected_head) begin
      write_data[59:58] <= chosen;
    end
  end

  // Queue entry: a page close, a frame end, or a frame end whose last word opened a new page
  assign push_close = any & selected_alloc & ~selected_head;
  assign push_frame_end = any & (selected_fail | (~selected_drop & selected_last));
  assign push = push_close | push_frame_end;
  assign push_close_head = candidate_close_head[chosen];
  assign push_close_page = selected_page;
  assign push_page = selected_fail ? selected_page : selected_target_page;
  assign push_head_page = selected_head ? page_next : candidate_head_page[chosen];
  assign push_used = selected_fail ? 3'd7 : selected_target_word;

  always_comb begin
    if (selected_fail) begin
      push_status = STATUS_NO_PAGE;
    end else if (selected_status == STATUS_GOOD) begin
      push_status = STATUS_GOOD;
    end else if (selected_status == STATUS_ABORTED) begin
      push_status = STATUS_ABORTED;
    end else begin
      push_status = STATUS_FAILED;
    end
  end

  // Events, registered on their way to the counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      no_page_event <= 1'b0;
      partition_failed_event <= 1'b0;
    end else begin
      no_page_event <= any & selected_fail;
      partition_failed_event <= any & ~selected_drop & ~selected_fail & selected_last & (selected_status != STATUS_GOOD);
    end
  end

  // Channel state update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= '0;
      channel_open <= '0;
      channel_discard <= '0;
      channel_page <= '0;
      channel_word <= '0;
      channel_head <= '0;
    end else if (any) begin
      turn <= chosen + 2'd1;
      if (selected_drop) begin
        if (selected_last) begin
          channel_discard[selected_channel] <= 1'b0;
        end
      end else if (selected_fail) begin
        channel_open[selected_channel] <= 1'b0;
        channel_discard[selected_channel] <= ~selected_last;
      end else begin
        channel_open[selected_channel] <= ~selected_last;
        channel_page[selected_channel] <= selected_target_page;
        channel_word[selected_channel] <= selected_target_word + 3'd1;
        if (selected_head) begin
          channel_head[selected_channel] <= page_next;
        end
      end
    end
  end

endmodule
