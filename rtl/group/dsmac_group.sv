// Channel-group partition: four transport stream channels in on the group clock, decrypted MAC frames out on the core
// clock. The ingests write a two-port channel buffer that the deframer reads across the clock boundary behind Gray
// pointers, and frames then pass the block queues, the BPI+ engine, the CRC-32 check and the frame output. Each reset
// pin also reaches the other domain through a synchronizer, so that the pointer logic of both sides sees both resets.
module dsmac_group (
  input  logic        grp_clk,
  input  logic        grp_rst_n,
  input  logic [31:0] demod_data,
  input  logic [3:0]  demod_valid,
  input  logic [3:0]  demod_sync,
  input  logic [3:0]  demod_error,

  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out,

  output logic        frm_valid,
  input  logic        frm_ready,
  output logic [63:0] frm_data,
  output logic [1:0]  frm_channel,
  output logic        frm_first,
  output logic        frm_last,
  output logic [2:0]  frm_bytes,
  output logic [1:0]  frm_status,

  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_address,
  input  logic [31:0] cfg_write_data,
  output logic        cfg_read_valid,
  output logic [31:0] cfg_read_data
);

  // Chains are stitched by the implementation flow
  assign scan_out = 12'd0;

  // Group clock root
  logic grp_root_clk;

  clock_mux u_grp_clock_mux (
    .clk0(grp_clk),
    .clk1(scan_clk),
    .select(scan_mode),
    .clk(grp_root_clk)
  );

  // Resets
  logic grp_reset_n;
  logic core_reset_n;

  reset_sync u_grp_reset_sync (
    .clk(grp_root_clk),
    .reset_n(grp_rst_n),
    .scan_mode(scan_mode),
    .sync_reset_n(grp_reset_n)
  );

  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .reset_n(core_rst_n),
    .scan_mode(scan_mode),
    .sync_reset_n(core_reset_n)
  );

  // Reset pins as seen by the pointer logic of each domain
  logic grp_pin_in_grp;
  logic core_pin_in_grp;
  logic grp_pin_in_core;
  logic core_pin_in_core;

  sync_2ff #(.WIDTH(1)) u_grp_seen_grp (
    .clk(grp_root_clk),
    .reset_n(1'b1),
    .data_in(grp_rst_n),
    .data_out(grp_pin_in_grp)
  );

  sync_2ff #(.WIDTH(1)) u_core_seen_grp (
    .clk(grp_root_clk),
    .reset_n(1'b1),
    .data_in(core_rst_n),
    .data_out(core_pin_in_grp)
  );

  sync_2ff #(.WIDTH(1)) u_grp_seen_core (
    .clk(core_clk),
    .reset_n(1'b1),
    .data_in(grp_rst_n),
    .data_out(grp_pin_in_core)
  );

  sync_2ff #(.WIDTH(1)) u_core_seen_core (
    .clk(core_clk),
    .reset_n(1'b1),
    .data_in(core_rst_n),
    .data_out(core_pin_in_core)
  );

  // Ingest
  logic [3:0]       word_valid;
  logic [3:0][31:0] word_data;
  logic [3:0]       room;

  for (genvar c = 0; c < 4; c++) begin : g_ingest
    ingest u_ingest (
      .clk(grp_root_clk),
      .reset_n(grp_reset_n),
      .core_reset_seen(!core_pin_in_grp),
      .demod_data(demod_data[8 * c +: 8]),
      .demod_valid(demod_valid[c]),
      .demod_sync(demod_sync[c]),
      .demod_error(demod_error[c]),
      .room(room[c]),
      .word_valid(word_valid[c]),
      .word_data(word_data[c])
    );
  end

  // Channel buffer
  logic            buffer_write_enable;
  logic [8:0]      buffer_write_address;
  logic [31:0]     buffer_write_data;
  logic            buffer_read_enable;
  logic [8:0]      buffer_read_address;
  logic [31:0]     buffer_read_data;
  logic [3:0][7:0] write_gray;
  logic [3:0][7:0] read_gray;

  buffer_writer u_buffer_writer (
    .clk(grp_root_clk),
    .reset_n(grp_reset_n),
    .group_reset_seen(!grp_pin_in_grp),
    .core_reset_seen(!core_pin_in_grp),
    .word_valid(word_valid),
    .word_data(word_data),
    .read_gray(read_gray),
    .room(room),
    .write_enable(buffer_write_enable),
    .write_address(buffer_write_address),
    .write_data(buffer_write_data),
    .write_gray(write_gray)
  );

  sram_2p_512x32 u_channel_buffer (
    .write_clk(grp_root_clk),
    .write_enable(buffer_write_enable),
    .write_address(buffer_write_address),
    .write_data(buffer_write_data),
    .read_clk(core_clk),
    .read_enable(buffer_read_enable),
    .read_address(buffer_read_address),
    .read_data(buffer_read_data)
  );

  logic [3:0]       channel_ready;
  logic [3:0]       word_done;
  logic [3:0]       slot_valid;
  logic [3:0][31:0] slot_data;
  logic             group_flush;

  assign group_flush = !grp_pin_in_core;

  buffer_reader u_buffer_reader (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .group_reset_seen(group_flush),
    .core_reset_seen(!core_pin_in_core),
    .write_gray(write_gray),
    .channel_ready(channel_ready),
    .word_done(word_done),
    .read_enable(buffer_read_enable),
    .read_address(buffer_read_address),
    .read_data(buffer_read_data),
    .read_gray(read_gray),
    .slot_valid(slot_valid),
    .slot_data(slot_data)
  );

  // Deframer
  logic [15:0]       said_valid;
  logic [15:0][1:0]  said_mode;
  logic [15:0][13:0] said_value;
  logic [3:0]        queue_waiting;
  logic [3:0]        queue_tail_busy;
  logic              block_write;
  logic              block_close;
  logic [1:0]        block_channel;
  logic [3:0]        block_lane;
  logic [7:0]        block_byte;
  logic [4:0]        block_bytes;
  logic              block_first;
  logic              block_last;
  logic [1:0]        block_mode;
  logic [4:0]        block_key;
  logic [3:0]        info_valid;
  logic [3:0][55:0]  info_descriptor;
  logic [3:0]        info_key_missing;
  logic [3:0]        info_data_missing;
  logic [3:0]        info_pop;
  logic              deframer_event_valid;
  logic [1:0]        deframer_event_channel;
  logic              deframer_event_packet;
  logic [2:0]        deframer_event_uncorrectable;
  logic [2:0]        deframer_event_full;
  logic              deframer_event_loss;
  logic              deframer_event_header_error;

  deframer u_deframer (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .flush(group_flush),
    .slot_valid(slot_valid),
    .slot_data(slot_data),
    .word_done(word_done),
    .channel_ready(channel_ready),
    .said_valid(said_valid),
    .said_mode(said_mode),
    .said_value(said_value),
    .queue_waiting(queue_waiting),
    .queue_tail_busy(queue_tail_busy),
    .block_write(block_write),
    .block_close(block_close),
    .block_channel(block_channel),
    .block_lane(block_lane),
    .block_byte(block_byte),
    .block_bytes(block_bytes),
    .block_first(block_first),
    .block_last(block_last),
    .block_mode(block_mode),
    .block_key(block_key),
    .info_valid(info_valid),
    .info_descriptor(info_descriptor),
    .info_key_missing(info_key_missing),
    .info_data_missing(info_data_missing),
    .info_pop(info_pop),
    .event_valid(deframer_event_valid),
    .event_channel(deframer_event_channel),
    .event_packet(deframer_event_packet),
    .event_uncorrectable(deframer_event_uncorrectable),
    .event_full(deframer_event_full),
    .event_loss(deframer_event_loss),
    .event_header_error(deframer_event_header_error)
  );

  // Block queues
  logic [3:0]        engine_block_valid;
  logic [3:0]        engine_block_ready;
  logic [3:0][127:0] engine_block_data;
  logic [3:0][4:0]   engine_block_bytes;
  logic [3:0]        engine_block_first;
  logic [3:0]        engine_block_last;
  logic [3:0][1:0]   engine_block_mode;
  logic [3:0][4:0]   engine_block_key;

  for (genvar c = 0; c < 4; c++) begin : g_block_queue
    block_queue u_block_queue (
      .clk(core_clk),
      .reset_n(core_reset_n),
      .flush(group_flush),
      .write(block_write && block_channel == 2'(c)),
      .lane(block_lane),
      .write_byte(block_byte),
      .close(block_close && block_channel == 2'(c)),
      .bytes(block_bytes),
      .first(block_first),
      .last(block_last),
      .mode(block_mode),
      .key(block_key),
      .waiting(queue_waiting[c]),
      .tail_busy(queue_tail_busy[c]),
      .out_valid(engine_block_valid[c]),
      .out_ready(engine_block_ready[c]),
      .out_data(engine_block_data[c]),
      .out_bytes(engine_block_bytes[c]),
      .out_first(engine_block_first[c]),
      .out_last(engine_block_last[c]),
      .out_mode(engine_block_mode[c]),
      .out_key(engine_block_key[c])
    );
  end

  // Decryption
  logic         result_valid;
  logic         result_ready;
  logic [1:0]   result_channel;
  logic [127:0] result_data;
  logic [4:0]   result_bytes;
  logic         result_last;
  logic         key_write;
  logic [7:0]   key_address;
  logic [31:0]  key_data;

  bpi_decrypt u_bpi_decrypt (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .block_valid(engine_block_valid),
    .block_ready(engine_block_ready),
    .block_data(engine_block_data),
    .block_bytes(engine_block_bytes),
    .block_first(engine_block_first),
    .block_last(engine_block_last),
    .block_mode(engine_block_mode),
    .block_key(engine_block_key),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_channel(result_channel),
    .result_data(result_data),
    .result_bytes(result_bytes),
    .result_last(result_last),
    .key_write(key_write),
    .key_address(key_address),
    .key_data(key_data)
  );

  // Frame output
  logic       output_event_valid;
  logic [1:0] output_event_channel;
  logic       output_event_good;
  logic       output_event_crc_error;
  logic       output_event_failed;

  frame_output u_frame_output (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .flush(group_flush),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_channel(result_channel),
    .result_data(result_data),
    .result_bytes(result_bytes),
    .result_last(result_last),
    .block_accepted(engine_block_valid & engine_block_ready),
    .info_valid(info_valid),
    .info_descriptor(info_descriptor),
    .info_key_missing(info_key_missing),
    .info_data_missing(info_data_missing),
    .info_pop(info_pop),
    .frm_valid(frm_valid),
    .frm_ready(frm_ready),
    .frm_data(frm_data),
    .frm_channel(frm_channel),
    .frm_first(frm_first),
    .frm_last(frm_last),
    .frm_bytes(frm_bytes),
    .frm_status(frm_status),
    .event_valid(output_event_valid),
    .event_channel(output_event_channel),
    .event_good(output_event_good),
    .event_crc_error(output_event_crc_error),
    .event_failed(output_event_failed)
  );

  // Configuration
  group_config u_group_config (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .cfg_valid(cfg_valid),
    .cfg_ready(cfg_ready),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_write_data(cfg_write_data),
    .cfg_read_valid(cfg_read_valid),
    .cfg_read_data(cfg_read_data),
    .key_write(key_write),
    .key_address(key_address),
    .key_data(key_data),
    .said_valid(said_valid),
    .said_mode(said_mode),
    .said_value(said_value),
    .deframer_event_valid(deframer_event_valid),
    .deframer_event_channel(deframer_event_channel),
    .deframer_event_packet(deframer_event_packet),
    .deframer_event_uncorrectable(deframer_event_uncorrectable),
    .deframer_event_full(deframer_event_full),
    .deframer_event_loss(deframer_event_loss),
    .deframer_event_header_error(deframer_event_header_error),
    .output_event_valid(output_event_valid),
    .output_event_channel(output_event_channel),
    .output_event_good(output_event_good),
    .output_event_crc_error(output_event_crc_error),
    .output_event_failed(output_event_failed)
  );

endmodule
