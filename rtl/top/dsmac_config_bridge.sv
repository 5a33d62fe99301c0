// Core side of a partition configuration access. The register block raises request and holds it with
// the address and data until done is seen; done stays high until request falls.
module dsmac_config_bridge (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            request,
  input  logic [3:0]      targets,
  input  logic            write,
  output logic            done,
  output logic [31:0]     read_data,

  output logic [3:0]      cfg_valid,
  input  logic [3:0]      cfg_ready,
  input  logic [3:0]      cfg_read_valid,
  input  logic [3:0][31:0] cfg_read_data
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_SEND,
    STATE_READ,
    STATE_DONE
  } state_t;

  state_t      state;
  logic [3:0]  remaining;
  logic        returned;
  logic [31:0] returned_data;

  assign cfg_valid = remaining;
  assign done = (state == STATE_DONE);

  // Only the target of a read answers
  always_comb begin
    returned = 1'b0;
    returned_data = '0;
    for (int g = 0; g < 4; g++) begin
      if (targets[g] && cfg_read_valid[g]) begin
        returned = 1'b1;
        returned_data = returned_data | cfg_read_data[g];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      remaining <= '0;
      read_data <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (request) begin
            remaining <= targets;
            state <= STATE_SEND;
          end
        end
        STATE_SEND: begin
          remaining <= remaining & ~cfg_ready;
          if ((remaining & ~cfg_ready) == 4'b0000) begin
            if (write) begin
              state <= STATE_DONE;
            end else begin
              state <= STATE_READ;
            end
          end
        end
        STATE_READ: begin
          if (returned) begin
            read_data <= returned_data;
            state <= STATE_DONE;
          end
        end
        default: begin
          if (!request) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
