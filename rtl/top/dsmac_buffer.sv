// Packet buffer of the top: partition input buffers, writer, page pool, the four packet banks, the
// descriptor store with its arbiter, and the release engine with the AXI4-Stream output.
module dsmac_buffer (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       frm_valid,
  output logic [3:0]       frm_ready,
  input  logic [3:0][63:0] frm_data,
  input  logic [3:0][1:0]  frm_channel,
  input  logic [3:0]       frm_first,
  input  logic [3:0]       frm_last,
  input  logic [3:0][1:0]  frm_status,

  output logic             arrival_valid,
  input  logic             arrival_ready,
  output logic [7:0]       arrival_page,
  output logic [19:0]      arrival_dsid,
  output logic             arrival_dsid_present,
  output logic [15:0]      arrival_seq,
  output logic             arrival_seq_present,
  output logic             arrival_scc,
  output logic             arrival_failed,

  input  logic             desc_request,
  output logic             desc_grant,
  input  logic             desc_write,
  input  logic [7:0]       desc_page,
  input  logic [63:0]      desc_write_data,
  input  logic [63:0]      desc_write_mask,
  output logic [63:0]      desc_read_data,

  input  logic             release_valid,
  output logic             release_ready,
  input  logic [7:0]       release_page,
  input  logic             release_discard,

  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,
  output logic [63:0]      m_axis_tdata,
  output logic [7:0]       m_axis_tkeep,
  output logic             m_axis_tlast,
  output logic [3:0]       m_axis_tuser,

  output logic [8:0]       free_pages,
  output logic             frame_sent_event,
  output logic             no_page_event,
  output logic             partition_failed_event
);

  localparam int SKID_DEPTH = 6;

  // Partition input buffers
  logic [3:0]       word_valid;
  logic [3:0][63:0] word_data;
  logic [3:0][1:0]  word_channel;
  logic [3:0]       word_first;
  logic [3:0]       word_last;
  logic [3:0][1:0]  word_status;
  logic [3:0]       word_take;

  for (genvar g = 0; g < 4; g++) begin : gen_input
    dsmac_input_buffer #(
      .WIDTH(70)
    ) u_input (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(frm_valid[g]),
      .in_ready(frm_ready[g]),
      .in_data({frm_data[g], frm_channel[g], frm_first[g], frm_last[g], frm_status[g]}),
      .out_valid(word_valid[g]),
      .out_data({word_data[g], word_channel[g], word_first[g], word_last[g], word_status[g]}),
      .out_take(word_take[g])
    );
  end

  // Writer
  logic            page_available;
  logic [7:0]      page_next;
  logic            page_take;
  logic            plan_valid;
  logic [1:0]      plan_bank;
  logic [3:0]      readback_busy;
  logic [3:0]      bank_busy;
  logic            write_valid;
  logic [1:0]      write_bank;
  logic [8:0]      write_address;
  logic [63:0]     write_data;
  logic            queue_space;
  logic            push;
  logic            push_frame_end;
  logic            push_close;
  logic            push_close_head;
  logic [7:0]      push_close_page;
  logic [7:0]      push_page;
  logic [7:0]      push_head_page;
  logic [2:0]      push_used;
  logic [1:0]      push_status;

  // Banks that a read takes in the next cycle
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_busy[b] = (plan_valid & (plan_bank == 2'(b))) | readback_busy[b];
    end
  end

  dsmac_writer u_writer (
    .clk(clk),
    .rst_n(rst_n),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_channel(word_channel),
    .word_first(word_first),
    .word_last(word_last),
    .word_status(word_status),
    .word_take(word_take),
    .page_available(page_available),
    .page_next(page_next),
    .free_pages(free_pages),
    .page_take(page_take),
    .bank_busy(bank_busy),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_address(write_address),
    .write_data(write_data),
    .queue_space(queue_space),
    .push(push),
    .push_frame_end(push_frame_end),
    .push_close(push_close),
    .push_close_head(push_close_head),
    .push_close_page(push_close_page),
    .push_page(push_page),
    .push_head_page(push_head_page),
    .push_used(push_used),
    .push_status(push_status),
    .no_page_event(no_page_event),
    .partition_failed_event(partition_failed_event)
  );

  // Page pool
  logic [1:0]      free_valid;
  logic [1:0][7:0] free_page;

  dsmac_page_pool u_pool (
    .clk(clk),
    .rst_n(rst_n),
    .page_available(page_available),
    .page_next(page_next),
    .page_take(page_take),
    .free_valid(free_valid),
    .free_page(free_page),
    .free_pages(free_pages)
  );

  // Frame queue to the resequencer
  logic             writer_desc_request;
  logic             writer_desc_grant;
  logic [7:0]       writer_desc_page;
  logic [63:0]      writer_desc_data;
  logic [63:0]      writer_desc_mask;
  logic             read_valid;
  logic [1:0]       read_bank;
  logic [8:0]       read_address;
  logic             readback_valid;
  logic [1:0]       readback_bank;
  logic [8:0]       readback_address;
  logic [3:0][63:0] bank_read_data;

  dsmac_frame_queue #(
    .DEPTH(16)
  ) u_frame_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(push),
    .push_frame_end(push_frame_end),
    .push_close(push_close),
    .push_close_head(push_close_head),
    .push_close_page(push_close_page),
    .push_page(push_page),
    .push_head_page(push_head_page),
    .push_used(push_used),
    .push_status(push_status),
    .space(queue_space),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .readback_valid(readback_valid),
    .readback_bank(readback_bank),
    .readback_address(readback_address),
    .readback_busy(readback_busy),
    .bank_read_data(bank_read_data),
    .desc_request(writer_desc_request),
    .desc_grant(writer_desc_grant),
    .desc_page(writer_desc_page),
    .desc_write_data(writer_desc_data),
    .desc_write_mask(writer_desc_mask),
    .arrival_valid(arrival_valid),
    .arrival_ready(arrival_ready),
    .arrival_page(arrival_page),
    .arrival_dsid(arrival_dsid),
    .arrival_dsid_present(arrival_dsid_present),
    .arrival_seq(arrival_seq),
    .arrival_seq_present(arrival_seq_present),
    .arrival_scc(arrival_scc),
    .arrival_failed(arrival_failed)
  );

  // Descriptor store
  logic        release_desc_request;
  logic        release_desc_grant;
  logic [7:0]  release_desc_page;
  logic        store_select;
  logic        store_write;
  logic [7:0]  store_address;
  logic [63:0] store_data;
  logic [63:0] store_mask;

  dsmac_descriptor_arbiter u_descriptor_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .release_request(release_desc_request),
    .release_page(release_desc_page),
    .release_grant(release_desc_grant),
    .writer_request(writer_desc_request),
    .writer_page(writer_desc_page),
    .writer_data(writer_desc_data),
    .writer_mask(writer_desc_mask),
    .writer_grant(writer_desc_grant),
    .reseq_request(desc_request),
    .reseq_write(desc_write),
    .reseq_page(desc_page),
    .reseq_data(desc_write_data),
    .reseq_mask(desc_write_mask),
    .reseq_grant(desc_grant),
    .store_select(store_select),
    .store_write(store_write),
    .store_address(store_address),
    .store_data(store_data),
    .store_mask(store_mask)
  );

  sram_1p_256x64 u_descriptors (
    .clk(clk),
    .select(store_select),
    .write(store_write),
    .address(store_address),
    .write_data(store_data),
    .write_mask(store_mask),
    .read_data(desc_read_data)
  );

  // Packet banks: page p is in bank p[1:0] at words {p[7:2], word}. The release reads first, then the
  // read-back of a frame descriptor, and the writer only ever takes a bank that neither holds.
  logic [3:0]      bank_select;
  logic [3:0]      bank_write;
  logic [3:0][8:0] bank_address;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic read_here;
      logic readback_here;
      read_here = read_valid & (read_bank == 2'(b));
      readback_here = readback_valid & (readback_bank == 2'(b));
      bank_write[b] = write_valid & (write_bank == 2'(b));
      bank_select[b] = read_here | readback_here | bank_write[b];
      if (read_here) begin
        bank_address[b] = read_address;
      end else if (readback_here) begin
        bank_address[b] = readback_address;
      end else begin
        bank_address[b] = write_address;
      end
    end
  end

  sram_1p_512x64 u_bank0 (
    .clk(clk),
    .select(bank_select[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(write_data),
    .write_mask('1),
    .read_data(bank_read_data[0])
  );

  sram_1p_512x64 u_bank1 (
    .clk(clk),
    .select(bank_select[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(write_data),
    .write_mask('1),
    .read_data(bank_read_data[1])
  );

  sram_1p_512x64 u_bank2 (
    .clk(clk),
    .select(bank_select[2]),
    .write(bank_write[2]),
    .address(bank_address[2]),
    .write_data(write_data),
    .write_mask('1),
    .read_data(bank_read_data[2])
  );

  sram_1p_512x64 u_bank3 (
    .clk(clk),
    .select(bank_select[3]),
    .write(bank_write[3]),
    .address(bank_address[3]),
    .write_data(write_data),
    .write_mask('1),
    .read_data(bank_read_data[3])
  );

  // Release and stream output
  logic [$clog2(SKID_DEPTH+1)-1:0] occupancy;
  logic                            push_valid;
  logic [63:0]                     push_data;
  logic [7:0]                      push_keep;
  logic                            push_last;
  logic                            push_header;

  dsmac_release #(
    .SKID_DEPTH(SKID_DEPTH)
  ) u_release (
    .clk(clk),
    .rst_n(rst_n),
    .release_valid(release_valid),
    .release_ready(release_ready),
    .release_page(release_page),
    .release_discard(release_discard),
    .desc_request(release_desc_request),
    .desc_grant(release_desc_grant),
    .desc_page(release_desc_page),
    .desc_read_data(desc_read_data),
    .plan_valid(plan_valid),
    .plan_bank(plan_bank),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_address(read_address),
    .bank_read_data(bank_read_data),
    .free_valid(free_valid),
    .free_page(free_page),
    .occupancy(occupancy),
    .push_valid(push_valid),
    .push_data(push_data),
    .push_keep(push_keep),
    .push_last(push_last),
    .push_header(push_header)
  );

  dsmac_stream_out #(
    .DEPTH(SKID_DEPTH)
  ) u_stream_out (
    .clk(clk),
    .rst_n(rst_n),
    .push_valid(push_valid),
    .push_data(push_data),
    .push_keep(push_keep),
    .push_last(push_last),
    .push_header(push_header),
    .occupancy(occupancy),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .frame_sent(frame_sent_event)
  );

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_valid && read_valid && write_bank == read_bank));
      assert (!(write_valid && readback_valid && write_bank == readback_bank));
    end
  end

endmodule
