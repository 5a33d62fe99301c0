// Key load time of the decryption engine, for the latency bound (a measurement, outside CI)
`timescale 1ns/1ps
module key_load_probe;
  logic clk = 0, rst_n = 0;
  always #4.1665 clk = ~clk;
  logic [3:0] block_valid = 0, block_ready;
  logic [3:0][127:0] block_data = '0;
  logic [3:0][4:0] block_bytes = '0;
  logic [3:0] block_first = 0, block_last = 0;
  logic [3:0][1:0] block_mode = '0;
  logic [3:0][4:0] block_key = '0;
  logic result_valid, result_ready = 1, result_last;
  logic [1:0] result_channel; logic [127:0] result_data; logic [4:0] result_bytes;
  logic key_write = 0; logic [7:0] key_address = 0; logic [31:0] key_data = 0;
  bpi_decrypt dut(.*);
  int t0, cycle = 0;
  always @(posedge clk) cycle++;
  task automatic write_entry(input logic [4:0] entry);
    for (int w = 0; w < 8; w++) begin
      @(posedge clk); #1; key_write = 1; key_address = {entry, 3'(w)}; key_data = 32'h01234567 * (w + 1) + entry;
    end
    @(posedge clk); #1; key_write = 0;
  endtask
  task automatic send(input int channel, input logic [1:0] mode, input logic [4:0] key, input int bytes, output int latency);
    @(posedge clk); #1;
    block_valid[channel] = 1; block_first[channel] = 1; block_last[channel] = 1; block_mode[channel] = mode;
    block_key[channel] = key; block_bytes[channel] = 5'(bytes); block_data[channel] = {4{32'hA5A55A5A}};
    do @(posedge clk); while (!block_ready[channel]);
    t0 = cycle;
    #1 block_valid[channel] = 0;
    do @(posedge clk); while (!result_valid);
    latency = cycle - t0;
  endtask
  // A hang must not pass for a figure
  initial begin
    #20000;
    $display("key_load_probe FAIL: time-out");
    $fatal(1);
  end

  int l_miss, l_hit, d_miss, d_hit, l_restart, gap;
  initial begin
    repeat (4) @(posedge clk); rst_n = 1; repeat (4) @(posedge clk);
    write_entry(5'd2);
    write_entry(5'd4);
    repeat (10) @(posedge clk);
    send(0, 2'd2, 5'd2, 16, l_miss); repeat (5) @(posedge clk);
    send(0, 2'd2, 5'd2, 16, l_hit);  repeat (5) @(posedge clk);
    send(1, 2'd1, 5'd4, 16, d_miss); repeat (5) @(posedge clk);
    send(1, 2'd1, 5'd4, 16, d_hit);  repeat (5) @(posedge clk);
    $display("AES first block: key miss %0d cycles, key hit %0d cycles, key load %0d", l_miss, l_hit, l_miss - l_hit);
    $display("DES first block: key miss %0d cycles, key hit %0d cycles, key load %0d", d_miss, d_hit, d_miss - d_hit);
    // key rewritten just before the frame, entry 2 on channel 0 (its cache goes stale)
    for (gap = 0; gap < 12; gap++) begin
      write_entry(5'd2);
      repeat (gap) @(posedge clk);
      send(0, 2'd2, 5'd2, 16, l_restart);
      $display("AES after rewrite, gap %0d: %0d cycles", gap, l_restart);
      repeat (5) @(posedge clk);
    end
    $display("key_load_probe done");
    $finish;
  end
endmodule
