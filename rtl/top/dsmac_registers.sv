// AXI4-Lite register block on the ctl clock. One access is served at a time, a write before a read.
// Group and all-groups window accesses are handed to the configuration bridge on the core clock and
// the response waits for it. Counters, pool and context state are read straight from core registers,
// because the two clocks are synchronous.
module dsmac_registers #(
  parameter int CONTEXTS = 16
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [15:0]                  s_axil_awaddr,
  input  logic [2:0]                   s_axil_awprot,
  input  logic                         s_axil_awvalid,
  output logic                         s_axil_awready,
  input  logic [31:0]                  s_axil_wdata,
  input  logic [3:0]                   s_axil_wstrb,
  input  logic                         s_axil_wvalid,
  output logic                         s_axil_wready,
  output logic [1:0]                   s_axil_bresp,
  output logic                         s_axil_bvalid,
  input  logic                         s_axil_bready,
  input  logic [15:0]                  s_axil_araddr,
  input  logic [2:0]                   s_axil_arprot,
  input  logic                         s_axil_arvalid,
  output logic                         s_axil_arready,
  output logic [31:0]                  s_axil_rdata,
  output logic [1:0]                   s_axil_rresp,
  output logic                         s_axil_rvalid,
  input  logic                         s_axil_rready,

  output logic                         pass_unknown,
  output logic [14:0]                  skew_wait,
  output logic [11:0]                  tick_divider,
  output logic [CONTEXTS-1:0]          context_enable,
  output logic [CONTEXTS-1:0][19:0]    context_dsid,
  input  logic [CONTEXTS-1:0][31:0]    context_state,
  input  logic [8:0]                   free_pages,
  input  logic [9:0][31:0]             counters,

  output logic                         config_request,
  output logic [3:0]                   config_targets,
  output logic                         config_write,
  output logic [9:0]                   config_address,
  output logic [31:0]                  config_write_data,
  input  logic                         config_done,
  input  logic [31:0]                  config_read_data
);

  localparam logic [31:0] BLOCK_ID = 32'h4453_4D30;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WRITE_ACCEPT,
    STATE_READ_ACCEPT,
    STATE_ACCESS,
    STATE_CONFIG_WAIT,
    STATE_CONFIG_CLOSE,
    STATE_RESPOND
  } state_t;

  state_t      state;
  logic        access_write;
  logic [13:0] access_word;
  logic [31:0] access_data;
  logic [31:0] read_value;

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // Address decode, on the byte address without its two low bits
  logic [3:0]  window;
  logic        group_window;
  logic        all_groups_window;
  localparam int SLOT_BITS = $clog2(CONTEXTS);

  logic [4:0]  context_index;
  logic [SLOT_BITS-1:0] context_slot;
  logic        context_hit;
  logic [3:0]  counter_index;
  logic        counter_hit;

  assign window = access_word[13:10];
  assign group_window = (window >= 4'd1) & (window <= 4'd4);
  assign all_groups_window = (window == 4'd8);
  assign context_index = access_word[5:1];
  assign context_slot = context_index[SLOT_BITS-1:0];
  assign context_hit = (access_word[13:6] == 8'h01) & (32'(access_word[5:1]) < CONTEXTS);
  assign counter_index = access_word[3:0];
  assign counter_hit = (access_word[13:4] == 10'h008) & (access_word[3:0] < 4'd10);

  always_comb begin
    read_value = '0;
    case (access_word)
      14'h0000: read_value = BLOCK_ID;
      14'h0001: read_value = {31'd0, pass_unknown};
      14'h0002: read_value = {17'd0, skew_wait};
      14'h0003: read_value = {20'd0, tick_divider};
      14'h0004: read_value = {23'd0, free_pages};
      14'h0005: read_value = 32'(CONTEXTS);
      default: read_value = '0;
    endcase
    if (context_hit) begin
      if (access_word[0]) begin
        read_value = context_state[context_slot];
      end else begin
        read_value = {context_enable[context_slot], 11'd0, context_dsid[context_slot]};
      end
    end
    if (counter_hit) begin
      read_value = counters[counter_index];
    end
  end

  // Partition request, held until the bridge is done
  assign config_address = access_word[9:0];
  assign config_write_data = access_data;
  assign config_write = access_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rdata <= '0;
      access_write <= 1'b0;
      access_word <= '0;
      access_data <= '0;
      config_request <= 1'b0;
      config_targets <= '0;
      pass_unknown <= 1'b0;
      skew_wait <= 15'd1000;
      tick_divider <= 12'd120;
      context_enable <= '0;
      context_dsid <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (s_axil_awvalid && s_axil_wvalid) begin
            s_axil_awready <= 1'b1;
            s_axil_wready <= 1'b1;
            access_write <= 1'b1;
            access_word <= s_axil_awaddr[15:2];
            access_data <= s_axil_wdata;
            state <= STATE_WRITE_ACCEPT;
          end else if (s_axil_arvalid) begin
            s_axil_arready <= 1'b1;
            access_write <= 1'b0;
            access_word <= s_axil_araddr[15:2];
            state <= STATE_READ_ACCEPT;
          end
        end
        STATE_WRITE_ACCEPT, STATE_READ_ACCEPT: begin
          s_axil_awready <= 1'b0;
          s_axil_wready <= 1'b0;
          s_axil_arready <= 1'b0;
          state <= STATE_ACCESS;
        end
        STATE_ACCESS: begin
          if (group_window || (all_groups_window && access_write)) begin
            config_request <= 1'b1;
            if (all_groups_window) begin
              config_targets <= 4'b1111;
            end else begin
              config_targets <= 4'b0001 << (window - 4'd1);
            end
            state <= STATE_CONFIG_WAIT;
          end else begin
            if (access_write) begin
              if (access_word == 14'h0001) begin
                pass_unknown <= access_data[0];
              end
              if (access_word == 14'h0002) begin
                skew_wait <= access_data[14:0];
              end
              if (access_word == 14'h0003) begin
                tick_divider <= access_data[11:0];
              end
              if (context_hit && !access_word[0]) begin
                context_enable[context_slot] <= access_data[31];
                context_dsid[context_slot] <= access_data[19:0];
              end
              s_axil_bvalid <= 1'b1;
            end else begin
              s_axil_rdata <= read_value;
              s_axil_rvalid <= 1'b1;
            end
            state <= STATE_RESPOND;
          end
        end
        STATE_CONFIG_WAIT: begin
          if (config_done) begin
            config_request <= 1'b0;
            state <= STATE_CONFIG_CLOSE;
          end
        end
        STATE_CONFIG_CLOSE: begin
          if (!config_done) begin
            if (access_write) begin
              s_axil_bvalid <= 1'b1;
            end else begin
              s_axil_rdata <= config_read_data;
              s_axil_rvalid <= 1'b1;
            end
            state <= STATE_RESPOND;
          end
        end
        default: begin
          if (s_axil_bvalid && s_axil_bready) begin
            s_axil_bvalid <= 1'b0;
            state <= STATE_IDLE;
          end
          if (s_axil_rvalid && s_axil_rready) begin
            s_axil_rvalid <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
