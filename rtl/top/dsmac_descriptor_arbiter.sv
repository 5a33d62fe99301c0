// Descriptor store port arbiter: release first, then the writer and the resequencer in turn
module dsmac_descriptor_arbiter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        release_request,
  input  logic [7:0]  release_page,
  output logic        release_grant,

  input  logic        writer_request,
  input  logic [7:0]  writer_page,
  input  logic [63:0] writer_data,
  input  logic [63:0] writer_mask,
  output logic        writer_grant,

  input  logic        reseq_request,
  input  logic        reseq_write,
  input  logic [7:0]  reseq_page,
  input  logic [63:0] reseq_data,
  input  logic [63:0] reseq_mask,
  output logic        reseq_grant,

  output logic        store_select,
  output logic        store_write,
  output logic [7:0]  store_address,
  output logic [63:0] store_data,
  output logic [63:0] store_mask
);

  logic reseq_turn;

  assign release_grant = release_request;
  assign writer_grant = ~release_request & writer_request & (~reseq_request | ~reseq_turn);
  assign reseq_grant = ~release_request & reseq_request & (~writer_request | reseq_turn);

  assign store_select = release_request | writer_request | reseq_request;
  assign store_write = writer_grant | (reseq_grant & reseq_write);

  always_comb begin
    if (release_grant) begin
      store_address = release_page;
    end else if (writer_grant) begin
      store_address = writer_page;
    end else begin
      store_address = reseq_page;
    end
    if (writer_grant) begin
      store_data = writer_data;
      store_mask = writer_mask;
    end else begin
      store_data = reseq_data;
      store_mask = reseq_mask;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reseq_turn <= 1'b0;
    end else if (writer_grant) begin
      reseq_turn <= 1'b1;
    end else if (reseq_grant) begin
      reseq_turn <= 1'b0;
    end
  end

endmodule
