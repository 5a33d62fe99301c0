// Cipher cores and key store with free outputs, for the key cache proofs
module aes_core (
  input clk, input rst_n, input start_ahead, input [31:0] start_word_ahead, input start, input start_decrypt,
  input start_expand, input [127:0] start_text, input [127:0] start_key, input [127:0] output_mask, input hold,
  input abort, output busy, output expanding, output last_cycle, output [127:0] result, output [127:0] next_key);
  assign busy = $anyseq;
  assign expanding = $anyseq;
  assign last_cycle = $anyseq;
  assign result = $anyseq;
  assign next_key = $anyseq;
endmodule

module des_core (
  input clk, input rst_n, input start, input start_decrypt, input start_keep_key, input [63:0] start_text,
  input [63:0] start_key, input hold, output busy, output last_cycle, output [63:0] result);
  assign busy = $anyseq;
  assign last_cycle = $anyseq;
  assign result = $anyseq;
endmodule

module sram_1p_256x32 (
  input clk, input select, input write, input [7:0] address, input [31:0] write_data, input [31:0] write_mask,
  output [31:0] read_data);
  assign read_data = $anyseq;
endmodule
