// Queue between the packet writer and the resequencer. It holds page closes and frame ends in writer
// order and writes their descriptors through the descriptor store arbiter. For a frame end we read
// the frame descriptor back from word 0 of the head page, so that no channel has to keep its DSID and
// sequence fields, and we offer the arrival only after the descriptors are written. A frame can
// therefore never be released before its chain is complete in the store.
module dsmac_frame_queue #(
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic             push_frame_end,
  input  logic             push_close,
  input  logic             push_close_head,
  input  logic [7:0]       push_close_page,
  input  logic [7:0]       push_page,
  input  logic [7:0]       push_head_page,
  input  logic [2:0]       push_used,
  input  logic [1:0]       push_status,
  output logic             space,

  input  logic             read_valid,
  input  logic [1:0]       read_bank,
  output logic             readback_valid,
  output logic [1:0]       readback_bank,
  output logic [8:0]       readback_address,
  output logic [3:0]       readback_busy,
  input  logic [3:0][63:0] bank_read_data,

  output logic             desc_request,
  input  logic             desc_grant,
  output logic [7:0]       desc_page,
  output logic [63:0]      desc_write_data,
  output logic [63:0]      desc_write_mask,

  output logic             arrival_valid,
  input  logic             arrival_ready,
  output logic [7:0]       arrival_page,
  output logic [19:0]      arrival_dsid,
  output logic             arrival_dsid_present,
  output logic [15:0]      arrival_seq,
  output logic             arrival_seq_present,
  output logic             arrival_scc,
  output logic             arrival_failed
);

  typedef struct packed {
    logic        frame_end;
    logic        close;
    logic        close_head;
    logic [7:0]  close_page;
    logic [7:0]  page;
    logic [7:0]  head_page;
    logic [2:0]  used;
    logic [1:0]  status;
  } entry_t;

  localparam int POINTER_BITS = $clog2(DEPTH);

  // Writer fields, which leave out the link and context of the resequencer
  localparam logic [63:0] WRITER_MASK = 64'hFFFF_FFFF_F000_7FFF;
  localparam logic [63:0] CHAIN_MASK = 64'h0000_0000_0000_1FFF;
  localparam logic [63:0] FRAME_MASK = 64'hFFFF_FFFF_F000_6000;

  entry_t [DEPTH-1:0]      entries;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    pending;
  entry_t                  pending_entry;
  entry_t                  head;
  logic                    pop;

  // One entry in the input register and one decided in this cycle
  assign space = ((count + (POINTER_BITS+1)'(pending)) < (POINTER_BITS+1)'(DEPTH));

  // Input register, which keeps the writer's pick out of the entry write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= push;
    end
  end

  always_ff @(posedge clk) begin
    pending_entry.frame_end <= push_frame_end;
    pending_entry.close <= push_close;
    pending_entry.close_head <= push_close_head;
    pending_entry.close_page <= push_close_page;
    pending_entry.page <= push_page;
    pending_entry.head_page <= push_head_page;
    pending_entry.used <= push_used;
    pending_entry.status <= push_status;
    if (pending) begin
      entries[write_pointer] <= pending_entry;
    end
  end

  // Work left on the queue head
  logic head_valid;
  logic single_page;
  logic close_done;
  logic last_done;
  logic head_done;
  logic readback_done;
  logic need_close;
  logic need_last;
  logic need_head;
  logic write_close;
  logic write_last;
  logic write_head;

  assign head = entries[read_pointer];
  assign head_valid = (count != '0);
  assign single_page = (head.page == head.head_page);
  assign need_close = head.close & ~close_done;
  assign need_last = head.frame_end & ~last_done;
  assign need_head = head.frame_end & ~single_page & ~head_done;

  // Closes go first, and the writes that carry the sequence fields wait for the read-back
  assign write_close = head_valid & need_close;
  assign write_last = head_valid & ~need_close & need_last & (readback_done | ~single_page);
  assign write_head = head_valid & ~need_close & ~need_last & need_head & readback_done;
  assign desc_request = write_close | write_last | write_head;

  // Frame descriptor read back from the head page
  logic        readback_start;
  logic        readback_started;
  logic        readback_armed;
  logic        readback_flight_1;
  logic        readback_flight_2;
  logic        readback_served;
  logic [38:0] frame_word;

  assign readback_start = head_valid & head.frame_end & ~readback_started;
  assign readback_served = readback_valid & ~(read_valid & (read_bank == readback_bank));

  // The read-back is armed a cycle before it goes to the bank, so that the writer can keep the bank
  // clear from registers alone
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      readback_busy[b] = (readback_armed | readback_valid) & (readback_bank == 2'(b));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_valid <= 1'b0;
      readback_bank <= '0;
      readback_address <= '0;
      readback_started <= 1'b0;
      readback_armed <= 1'b0;
      readback_flight_1 <= 1'b0;
      readback_flight_2 <= 1'b0;
      readback_done <= 1'b0;
    end else begin
      readback_armed <= readback_start;
      if (readback_start) begin
        readback_bank <= head.head_page[1:0];
        readback_address <= {head.head_page[7:2], 3'd0};
        readback_started <= 1'b1;
      end
      if (readback_armed) begin
        readback_valid <= 1'b1;
      end else if (readback_served) begin
        readback_valid <= 1'b0;
      end
      readback_flight_1 <= readback_served;
      readback_flight_2 <= readback_flight_1;
      if (readback_flight_2) begin
        readback_done <= 1'b1;
      end
      if (pop) begin
        readback_started <= 1'b0;
        readback_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (readback_flight_2) begin
      frame_word <= bank_read_data[readback_bank][38:0];
    end
  end

  // Descriptor writes
  always_comb begin
    desc_write_data = '0;
    desc_write_mask = WRITER_MASK;
    if (write_close) begin
      desc_page = head.close_page;
      desc_write_data[7:0] = head.page;
      desc_write_data[11:9] = 3'd7;
      desc_write_data[12] = head.close_head;
      // A head page keeps its status and sequence fields for the frame end
      if (head.close_head) begin
        desc_write_mask = CHAIN_MASK;
      end
    end else if (write_last) begin
      desc_page = head.page;
      desc_write_data[8] = 1'b1;
      desc_write_data[11:9] = head.used;
      desc_write_data[12] = single_page;
      desc_write_data[14:13] = head.status;
    end else begin
      desc_page = head.head_page;
      desc_write_data[14:13] = head.status;
      desc_write_mask = FRAME_MASK;
    end
    if (write_head || (write_last && single_page)) begin
      desc_write_data[43:28] = frame_word[35:20];
      desc_write_data[44] = frame_word[36];
      desc_write_data[45] = frame_word[38];
      desc_write_data[46] = frame_word[37];
    end
  end

  logic grant_close;
  logic grant_last;
  logic grant_head;

  assign grant_close = desc_grant & write_close;
  assign grant_last = desc_grant & write_last;
  assign grant_head = desc_grant & write_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_done <= 1'b0;
      last_done <= 1'b0;
      head_done <= 1'b0;
    end else begin
      if (grant_close) begin
        close_done <= 1'b1;
      end
      if (grant_last) begin
        last_done <= 1'b1;
      end
      if (grant_head) begin
        head_done <= 1'b1;
      end
      if (pop) begin
        close_done <= 1'b0;
        last_done <= 1'b0;
        head_done <= 1'b0;
      end
    end
  end

  // Arrival
  assign arrival_valid = head_valid & head.frame_end & ~need_close & ~need_last & ~need_head & readback_done;
  assign arrival_page = head.head_page;
  assign arrival_dsid = frame_word[19:0];
  assign arrival_dsid_present = frame_word[37];
  assign arrival_seq = frame_word[35:20];
  assign arrival_seq_present = frame_word[38];
  assign arrival_scc = frame_word[36];
  assign arrival_failed = (head.status != 2'd0);

  assign pop = (arrival_valid & arrival_ready) | (grant_close & ~head.frame_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (pending) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(pending) - (POINTER_BITS+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(desc_grant && !desc_request));
      assert (!(pending && count == (POINTER_BITS+1)'(DEPTH)));
    end
  end

endmodule
