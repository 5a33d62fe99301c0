// Configuration port of the partition: key store writes, SAID table, channel counters and GROUP_ID
module group_config (
  input  logic              clk,
  input  logic              reset_n,

  input  logic              cfg_valid,
  output logic              cfg_ready,
  input  logic              cfg_write,
  input  logic [9:0]        cfg_address,
  input  logic [31:0]       cfg_write_data,
  output logic              cfg_read_valid,
  output logic [31:0]       cfg_read_data,

  output logic              key_write,
  output logic [7:0]        key_address,
  output logic [31:0]       key_data,

  output logic [15:0]       said_valid,
  output logic [15:0][1:0]  said_mode,
  output logic [15:0][13:0] said_value,

  input  logic              deframer_event_valid,
  input  logic [1:0]        deframer_event_channel,
  input  logic              deframer_event_packet,
  input  logic [2:0]        deframer_event_uncorrectable,
  input  logic [2:0]        deframer_event_full,
  input  logic              deframer_event_loss,
  input  logic              deframer_event_header_error,

  input  logic              output_event_valid,
  input  logic [1:0]        output_event_channel,
  input  logic              output_event_good,
  input  logic              output_event_crc_error,
  input  logic              output_event_failed
);

  localparam logic [31:0] GROUP_ID = 32'h47525030;

  logic take;

  assign take = cfg_valid && cfg_ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_ready <= 1'b0;
    end else begin
      cfg_ready <= 1'b1;
    end
  end

  // Key store writes
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      key_write <= 1'b0;
      key_address <= 8'd0;
      key_data <= 32'd0;
    end else begin
      key_write <= take && cfg_write && cfg_address[9:8] == 2'd0;
      if (take && cfg_write && cfg_address[9:8] == 2'd0) begin
        key_address <= cfg_address[7:0];
        key_data <= cfg_write_data;
      end
    end
  end

  // SAID table
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      said_valid <= '0;
      said_mode <= '0;
      said_value <= '0;
    end else if (take && cfg_write && cfg_address[9:4] == 6'h10) begin
      said_value[cfg_address[3:0]] <= cfg_write_data[13:0];
      said_mode[cfg_address[3:0]] <= cfg_write_data[15:14];
      said_valid[cfg_address[3:0]] <= cfg_write_data[16];
    end
  end

  // Counter events, registered once
  logic [3:0]       deframer_hit;
  logic [3:0]       output_hit;
  logic [3:0][7:0]  increment;
  logic [3:0][2:0]  uncorrectable_increment;
  logic [3:0][2:0]  full_increment;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      deframer_hit[c] = deframer_event_valid && deframer_event_channel == 2'(c);
      output_hit[c] = output_event_valid && output_event_channel == 2'(c);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      increment <= '0;
      uncorrectable_increment <= '0;
      full_increment <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        increment[c][0] <= deframer_hit[c] && deframer_event_packet;
        increment[c][1] <= 1'b0;
        increment[c][2] <= 1'b0;
        increment[c][3] <= deframer_hit[c] && deframer_event_loss;
        increment[c][4] <= deframer_hit[c] && deframer_event_header_error;
        increment[c][5] <= output_hit[c] && output_event_crc_error;
        increment[c][6] <= output_hit[c] && output_event_good;
        increment[c][7] <= output_hit[c] && output_event_failed;
        uncorrectable_increment[c] <= deframer_hit[c] ? deframer_event_uncorrectable : 3'd0;
        full_increment[c] <= deframer_hit[c] ? deframer_event_full : 3'd0;
      end
    end
  end

  // Counters, 16 bits wrapping
  logic [3:0][7:0][15:0] counter;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      counter <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        for (int k = 0; k < 8; k++) begin
          if (k == 1) begin
            counter[c][k] <= counter[c][k] + 16'(uncorrectable_increment[c]);
          end else if (k == 2) begin
            counter[c][k] <= counter[c][k] + 16'(full_increment[c]);
          end else begin
            counter[c][k] <= counter[c][k] + 16'(increment[c][k]);
          end
        end
      end
    end
  end

  // Reads, data two cycles after the request
  logic       read_pending;
  logic [9:0] read_address;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
      read_address <= 10'd0;
      cfg_read_valid <= 1'b0;
      cfg_read_data <= 32'd0;
    end else begin
      read_pending <= take && !cfg_write;
      if (take && !cfg_write) begin
        read_address <= cfg_address;
      end
      cfg_read_valid <= read_pending;
      if (read_pending) begin
        if (read_address[9:4] == 6'h10) begin
          cfg_read_data <= {15'd0, said_valid[read_address[3:0]], said_mode[read_address[3:0]],
                            said_value[read_address[3:0]]};
        end else if (read_address[9:5] == 5'h0C) begin
          cfg_read_data <= {16'd0, counter[read_address[4:3]][read_address[2:0]]};
        end else if (read_address == 10'h1A0) begin
          cfg_read_data <= GROUP_ID;
        end else begin
          cfg_read_data <= 32'd0;
        end
      end
    end
  end

endmodule
