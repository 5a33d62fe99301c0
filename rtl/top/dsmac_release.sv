// Release engine. Frames to stream and frames to discard come from the resequencer into two small
// queues. For a streamed frame we prefetch the head page's descriptor, follow the chain one page ahead
// of the reads, and read one word a cycle into the output buffer, freeing each page with its last read.
// Every read is planned one cycle before it reaches the bank, so the writer can keep that bank clear.
// A discarded frame is walked through its descriptors and its pages are freed, alongside the stream.
module dsmac_release #(
  parameter int SKID_DEPTH = 5
) (
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            release_valid,
  output logic                            release_ready,
  input  logic [7:0]                      release_page,
  input  logic                            release_discard,

  output logic                            desc_request,
  input  logic                            desc_grant,
  output logic [7:0]                      desc_page,
  input  logic [63:0]                     desc_read_data,

  output logic                            plan_valid,
  output logic [1:0]                      plan_bank,
  output logic                            read_valid,
  output logic [1:0]                      read_bank,
  output logic [8:0]                      read_address,
  input  logic [3:0][63:0]                bank_read_data,

  output logic [1:0]                      free_valid,
  output logic [1:0][7:0]                 free_page,

  input  logic [$clog2(SKID_DEPTH+1)-1:0] occupancy,
  output logic                            push_valid,
  output logic [63:0]                     push_data,
  output logic [7:0]                      push_keep,
  output logic                            push_last,
  output logic                            push_header
);

  localparam int HEAD_DEPTH = 4;
  localparam int CHAIN_DEPTH = 2;
  localparam logic [1:0] FETCH_HEAD = 2'd0;
  localparam logic [1:0] FETCH_CHAIN = 2'd1;
  localparam logic [1:0] FETCH_DISCARD = 2'd2;

  // Request queues
  logic       stream_empty;
  logic       stream_full;
  logic [7:0] stream_page;
  logic       stream_pop;
  logic       discard_empty;
  logic       discard_full;
  logic [7:0] discard_page;
  logic       discard_pop;

  assign release_ready = ~stream_full & ~discard_full;

  dsmac_fifo #(
    .WIDTH(8),
    .DEPTH(4)
  ) u_stream_requests (
    .clk(clk),
    .rst_n(rst_n),
    .push(release_valid & release_ready & ~release_discard),
    .push_data(release_page),
    .pop(stream_pop),
    .pop_data(stream_page),
    .empty(stream_empty),
    .full(stream_full),
    .count()
  );

  dsmac_fifo #(
    .WIDTH(8),
    .DEPTH(4)
  ) u_discard_requests (
    .clk(clk),
    .rst_n(rst_n),
    .push(release_valid & release_ready & release_discard),
    .push_data(release_page),
    .pop(discard_pop),
    .pop_data(discard_page),
    .empty(discard_empty),
    .full(discard_full),
    .count()
  );

  // Descriptor returns, as {page, next, last, used}
  logic        fetch_valid_1;
  logic [1:0]  fetch_kind_1;
  logic [7:0]  fetch_page_1;
  logic        fetch_valid_2;
  logic [1:0]  fetch_kind_2;
  logic [7:0]  fetch_page_2;
  logic [7:0]  return_next;
  logic        return_last;
  logic [2:0]  return_used;
  logic [19:0] return_item;

  assign return_next = desc_read_data[7:0];
  assign return_last = desc_read_data[8];
  assign return_used = desc_read_data[11:9];
  assign return_item = {fetch_page_2, return_next, return_last, return_used};

  // Head and chain page queues
  logic        head_push;
  logic        head_pop;
  logic [19:0] head_item;
  logic        head_empty;
  logic [2:0]  head_count;
  logic        chain_push;
  logic        chain_pop;
  logic [19:0] chain_item;
  logic        chain_empty;
  logic [1:0]  chain_count;

  assign head_push = fetch_valid_2 & (fetch_kind_2 == FETCH_HEAD);
  assign chain_push = fetch_valid_2 & (fetch_kind_2 == FETCH_CHAIN);

  dsmac_fifo #(
    .WIDTH(20),
    .DEPTH(HEAD_DEPTH)
  ) u_head_pages (
    .clk(clk),
    .rst_n(rst_n),
    .push(head_push),
    .push_data(return_item),
    .pop(head_pop),
    .pop_data(head_item),
    .empty(head_empty),
    .full(),
    .count(head_count)
  );

  dsmac_fifo #(
    .WIDTH(20),
    .DEPTH(CHAIN_DEPTH)
  ) u_chain_pages (
    .clk(clk),
    .rst_n(rst_n),
    .push(chain_push),
    .push_data(return_item),
    .pop(chain_pop),
    .pop_data(chain_item),
    .empty(chain_empty),
    .full(),
    .count(chain_count)
  );

  // Descriptor fetch: chain first, then head prefetch, then discard walk
  logic       follow_pending;
  logic [7:0] follow_page;
  logic       walk_pending;
  logic       walk_busy;
  logic [7:0] walk_page;
  logic [1:0] head_outstanding;
  logic       want_chain;
  logic       want_head;
  logic       want_discard;
  logic [1:0] fetch_kind;
  logic       fetch_issue;
  logic       follow_start;
  logic [7:0] follow_start_page;

  assign head_outstanding = 2'(fetch_valid_1 && fetch_kind_1 == FETCH_HEAD) + 2'(fetch_valid_2 && fetch_kind_2 == FETCH_HEAD);
  assign want_chain = follow_pending & (chain_count < 2'(CHAIN_DEPTH));
  assign want_head = ~stream_empty & ((head_count + 3'(head_outstanding)) < 3'(HEAD_DEPTH));
  assign want_discard = walk_pending | (~walk_busy & ~discard_empty);

  always_comb begin
    if (want_chain) begin
      fetch_kind = FETCH_CHAIN;
      desc_page = follow_page;
    end else if (want_head) begin
      fetch_kind = FETCH_HEAD;
      desc_page = stream_page;
    end else begin
      fetch_kind = FETCH_DISCARD;
      desc_page = walk_pending ? walk_page : discard_page;
    end
  end

  assign desc_request = want_chain | want_head | want_discard;
  assign fetch_issue = desc_request & desc_grant;
  assign stream_pop = fetch_issue & (fetch_kind == FETCH_HEAD);
  assign discard_pop = fetch_issue & (fetch_kind == FETCH_DISCARD) & ~walk_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid_1 <= 1'b0;
      fetch_valid_2 <= 1'b0;
      fetch_kind_1 <= FETCH_HEAD;
      fetch_kind_2 <= FETCH_HEAD;
      fetch_page_1 <= '0;
      fetch_page_2 <= '0;
      follow_pending <= 1'b0;
      follow_page <= '0;
      walk_pending <= 1'b0;
      walk_busy <= 1'b0;
      walk_page <= '0;
    end else begin
      fetch_valid_1 <= fetch_issue;
      fetch_kind_1 <= fetch_kind;
      fetch_page_1 <= desc_page;
      fetch_valid_2 <= fetch_valid_1;
      fetch_kind_2 <= fetch_kind_1;
      fetch_page_2 <= fetch_page_1;

      // Chain follower
      if (fetch_issue && fetch_kind == FETCH_CHAIN) begin
        follow_pending <= 1'b0;
      end
      if (chain_push && !return_last) begin
        follow_pending <= 1'b1;
        follow_page <= return_next;
      end
      if (follow_start) begin
        follow_pending <= 1'b1;
        follow_page <= follow_start_page;
      end

      // Discard walk
      if (fetch_issue && fetch_kind == FETCH_DISCARD) begin
        walk_pending <= 1'b0;
        walk_busy <= 1'b1;
      end
      if (fetch_valid_2 && fetch_kind_2 == FETCH_DISCARD) begin
        walk_busy <= 1'b0;
        walk_pending <= ~return_last;
        walk_page <= return_next;
      end
    end
  end

  // Word reads
  logic                            page_active;
  logic [7:0]                      page;
  logic [2:0]                      word;
  logic [2:0]                      used;
  logic                            last_page;
  logic [2:0]                      reads_in_flight;
  logic                            credit;
  logic                            page_done;
  logic                            continue_page;
  logic                            take_chain;
  logic                            take_head;
  logic                            issue;
  logic [7:0]                      issue_page;
  logic [2:0]                      issue_word;
  logic [2:0]                      issue_used;
  logic                            issue_last_page;
  logic [8:0]                      plan_address;
  logic                            plan_header;
  logic                            plan_last;
  logic                            read_header;
  logic                            read_last;
  logic                            read_valid_2;
  logic [1:0]                      read_bank_2;
  logic                            read_header_2;
  logic                            read_last_2;
  logic                            read_valid_3;
  logic [1:0]                      read_bank_3;
  logic                            read_header_3;
  logic                            read_last_3;

  assign reads_in_flight = 3'(plan_valid) + 3'(read_valid) + 3'(read_valid_2) + 3'(read_valid_3);
  assign credit = ({2'b00, occupancy} + ($clog2(SKID_DEPTH+1)+2)'(reads_in_flight)) < ($clog2(SKID_DEPTH+1)+2)'(SKID_DEPTH);
  assign page_done = ~page_active | (word == used);
  assign continue_page = credit & ~page_done;
  assign take_chain = credit & page_done & page_active & ~last_page & ~chain_empty;
  assign take_head = credit & page_done & (~page_active | last_page) & ~head_empty;
  assign issue = continue_page | take_chain | take_head;
  assign chain_pop = take_chain;
  assign head_pop = take_head;
  assign follow_start = take_head & ~head_item[3];
  assign follow_start_page = head_item[11:4];

  always_comb begin
    if (continue_page) begin
      issue_page = page;
      issue_word = word + 3'd1;
      issue_used = used;
      issue_last_page = last_page;
    end else if (take_chain) begin
      issue_page = chain_item[19:12];
      issue_word = 3'd0;
      issue_used = chain_item[2:0];
      issue_last_page = chain_item[3];
    end else begin
      issue_page = head_item[19:12];
      issue_word = 3'd0;
      issue_used = head_item[2:0];
      issue_last_page = head_item[3];
    end
  end

  // A page is freed while its last read is one cycle from the bank. The writer can take the page in
  // the next cycle and writes it a cycle later, so the read always comes first.
  logic       read_free;
  logic [7:0] read_free_page;

  assign free_valid = {fetch_valid_2 & (fetch_kind_2 == FETCH_DISCARD), read_free};
  assign free_page = {fetch_page_2, read_free_page};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_active <= 1'b0;
      page <= '0;
      word <= '0;
      used <= '0;
      last_page <= 1'b0;
      read_free <= 1'b0;
      read_free_page <= '0;
      plan_valid <= 1'b0;
      plan_bank <= '0;
      plan_address <= '0;
      plan_header <= 1'b0;
      plan_last <= 1'b0;
      read_valid <= 1'b0;
      read_bank <= '0;
      read_address <= '0;
      read_header <= 1'b0;
      read_last <= 1'b0;
      read_valid_2 <= 1'b0;
      read_bank_2 <= '0;
      read_header_2 <= 1'b0;
      read_last_2 <= 1'b0;
      read_valid_3 <= 1'b0;
      read_bank_3 <= '0;
      read_header_3 <= 1'b0;
      read_last_3 <= 1'b0;
    end else begin
      if (issue) begin
        page_active <= 1'b1;
        page <= issue_page;
        word <= issue_word;
        used <= issue_used;
        last_page <= issue_last_page;
      end
      read_free <= issue & (issue_word == issue_used);
      read_free_page <= issue_page;
      plan_valid <= issue;
      plan_bank <= issue_page[1:0];
      plan_address <= {issue_page[7:2], issue_word};
      plan_header <= take_head;
      plan_last <= issue_last_page & (issue_word == issue_used);
      read_valid <= plan_valid;
      read_bank <= plan_bank;
      read_address <= plan_address;
      read_header <= plan_header;
      read_last <= plan_last;
      read_valid_2 <= read_valid;
      read_bank_2 <= read_bank;
      read_header_2 <= read_header;
      read_last_2 <= read_last;
      read_valid_3 <= read_valid_2;
      read_bank_3 <= read_bank_2;
      read_header_3 <= read_header_2;
      read_last_3 <= read_last_2;
    end
  end

  // Output words, with tkeep of the last beat from the PDU length in the header
  logic [2:0] tail_bytes;

  assign push_valid = read_valid_3;
  assign push_data = bank_read_data[read_bank_3];
  assign push_last = read_last_3;
  assign push_header = read_header_3;

  always_comb begin
    push_keep = 8'hFF;
    if (read_last_3 && !read_header_3) begin
      case (tail_bytes)
        3'd1: push_keep = 8'h01;
        3'd2: push_keep = 8'h03;
        3'd3: push_keep = 8'h07;
        3'd4: push_keep = 8'h0F;
        3'd5: push_keep = 8'h1F;
        3'd6: push_keep = 8'h3F;
        3'd7: push_keep = 8'h7F;
        default: push_keep = 8'hFF;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_bytes <= '0;
    end else if (read_valid_3 && read_header_3) begin
      tail_bytes <= push_data[42:40];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(follow_start && follow_pending));
      assert (!(follow_start && chain_push));
    end
  end

endmodule
