// Two-block queue of one channel in front of the decryption engine, filled a byte at a time
module block_queue (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         flush,

  input  logic         write,
  input  logic [3:0]   lane,
  input  logic [7:0]   write_byte,
  input  logic         close,
  input  logic [4:0]   bytes,
  input  logic         first,
  input  logic         last,
  input  logic [1:0]   mode,
  input  logic [4:0]   key,
  output logic         waiting,
  output logic         tail_busy,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [4:0]   out_bytes,
  output logic         out_first,
  output logic         out_last,
  output logic [1:0]   out_mode,
  output logic [4:0]   out_key
);

  logic [1:0][127:0] entry_data;
  logic [1:0][4:0]   entry_bytes;
  logic [1:0]        entry_first;
  logic [1:0]        entry_last;
  logic [1:0][1:0]   entry_mode;
  logic [1:0][4:0]   entry_key;
  logic [1:0]        entry_valid;
  logic              head;
  logic              tail;

  assign waiting = entry_valid != 2'd0;
  assign tail_busy = entry_valid[tail];
  assign out_valid = entry_valid[head];
  assign out_data = entry_data[head];
  assign out_bytes = entry_bytes[head];
  assign out_first = entry_first[head];
  assign out_last = entry_last[head];
  assign out_mode = entry_mode[head];
  assign out_key = entry_key[head];

  // Byte lanes have no reset, since an entry is read only after its bytes are written. Every byte is
  // written at a constant position, because Yosys turns a variable part-select write into a shift
  // by a negative offset, which Verilator reads back as zeros for every lane but the first.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      for (int k = 0; k < 16; k++) begin
        if (write && tail == 1'(e) && lane == 4'(k)) begin
          entry_data[e][8 * k +: 8] <= write_byte;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      entry_bytes <= '0;
      entry_first <= '0;
      entry_last <= '0;
      entry_mode <= '0;
      entry_key <= '0;
      entry_valid <= '0;
      head <= 1'b0;
      tail <= 1'b0;
    end else if (flush) begin
      entry_valid <= '0;
      head <= 1'b0;
      tail <= 1'b0;
    end else begin
      if (close) begin
        entry_valid[tail] <= 1'b1;
        entry_bytes[tail] <= bytes;
        entry_first[tail] <= first;
        entry_last[tail] <= last;
        entry_mode[tail] <= mode;
        entry_key[tail] <= key;
        tail <= !tail;
      end
      if (out_valid && out_ready) begin
        entry_valid[head] <= 1'b0;
        head <= !head;
      end
    end
  end

endmodule
