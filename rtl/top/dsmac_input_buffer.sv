// Two-word buffer on one partition's frm_ stream, so that frm_ready comes from a flop. A take only
// moves the read pointer, which keeps the writer's pick off the data registers.
module dsmac_input_buffer #(
  parameter int WIDTH = 70
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take
);

  logic [1:0][WIDTH-1:0] entries;
  logic                  write_pointer;
  logic                  read_pointer;
  logic [1:0]            count;
  logic                  accept;
  logic [1:0]            count_next;

  assign accept = in_valid & in_ready;
  assign count_next = count + 2'(accept) - 2'(out_take);
  assign out_valid = (count != 2'd0);
  assign out_data = entries[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
      in_ready <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer <= ~write_pointer;
      end
      if (out_take) begin
        read_pointer <= ~read_pointer;
      end
      count <= count_next;
      in_ready <= (count_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      entries[write_pointer] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(out_take && !out_valid));
    end
  end

endmodule
