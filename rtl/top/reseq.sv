// Bonding resequencer. Each arrival is looked up by DSID and decided in one
// cycle against its context: released, held in the shared reorder window, or
// discarded. Holds, drains, flushes, skew timer expiries, count changes and
// disable flushes run as walks on one engine that owns the window and the
// descriptor port, and the context stage stalls while a walk runs.
module reseq #(
  parameter int CONTEXTS = 16
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       arrival_valid,
  output logic                       arrival_ready,
  input  logic [7:0]                 arrival_page,
  input  logic [19:0]                arrival_dsid,
  input  logic                       arrival_dsid_present,
  input  logic [15:0]                arrival_seq,
  input  logic                       arrival_seq_present,
  input  logic                       arrival_scc,
  input  logic                       arrival_failed,

  output logic                       desc_request,
  input  logic                       desc_grant,
  output logic                       desc_write,
  output logic [7:0]                 desc_page,
  output logic [63:0]                desc_write_data,
  output logic [63:0]                desc_write_mask,
  input  logic [63:0]                desc_read_data,

  output logic                       release_valid,
  input  logic                       release_ready,
  output logic [7:0]                 release_page,
  output logic                       release_discard,

  input  logic [CONTEXTS-1:0]        context_enable,
  input  logic [CONTEXTS-1:0][19:0]  context_dsid,
  input  logic                       pass_unknown,
  input  logic [15:0]                skew_wait,
  input  logic [11:0]                tick_divider,
  output logic [CONTEXTS-1:0][31:0]  context_state,
  output logic [7:0]                 event_pulse
);

  localparam int INDEX_BITS = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1;

  localparam logic [1:0] NORMAL = 2'd0;
  localparam logic [1:0] CHANGE = 2'd1;
  localparam logic [1:0] STRAGGLE = 2'd2;

  // new-count frames are held from 31 below the first one to 223 above it
  localparam logic [15:0] CHANGE_BELOW = 16'd32;

  localparam int EVENT_UNKNOWN = 0;
  localparam int EVENT_LATE = 1;
  localparam int EVENT_DUPLICATE = 2;
  localparam int EVENT_LOSS = 3;
  localparam int EVENT_SKIP = 4;
  localparam int EVENT_STRAGGLER = 5;
  localparam int EVENT_OUT_OF_RANGE = 6;
  localparam int EVENT_SWITCH = 7;

  typedef struct packed {
    logic        in_sync;
    logic        scc;
    logic [15:0] expected;
    logic [7:0]  held;
    logic [7:0]  new_held;
    logic [1:0]  phase;
    logic        timer;
    logic [15:0] deadline;
    logic [15:0] aux;
  } context_entry_t;

  typedef enum logic [4:0] {
    CLEAR,
    IDLE,
    READ,
    WAIT,
    CAPTURE,
    EXAMINE,
    DESC_READ,
    DESC_WAIT,
    DESC_CAPTURE,
    DESC_EXAMINE,
    REMOVE,
    NEXT_READ,
    NEXT_WAIT,
    NEXT_CAPTURE,
    NEXT_EXAMINE,
    LINK_WRITE,
    TAKE,
    INSERT,
    HOLD_WRITE,
    DUPLICATE,
    FINISH
  } walk_state_t;

  typedef enum logic [1:0] {
    MODE_HOLD,
    MODE_DRAIN,
    MODE_SEEK,
    MODE_FLUSH
  } walk_mode_t;

  typedef enum logic [2:0] {
    FOLLOW_DONE,
    FOLLOW_LOSS,
    FOLLOW_SWITCH,
    FOLLOW_DISABLE_OLD,
    FOLLOW_DISABLE_NEW
  } follow_t;

  // time base
  logic [15:0] now;

  reseq_timebase u_timebase (
    .clk(clk),
    .rst_n(rst_n),
    .tick_divider(tick_divider),
    .now(now)
  );

  // context table
  context_entry_t      table_q [CONTEXTS];
  logic                update_valid;
  logic [INDEX_BITS-1:0] update_index;
  context_entry_t      update_entry;
  logic [CONTEXTS-1:0] disable_pending;
  logic [CONTEXTS-1:0] enable_q;
  logic                disable_done;
  logic [INDEX_BITS-1:0] disable_done_index;

  // lookup register
  logic        lookup_valid;
  logic [7:0]  lookup_page;
  logic        lookup_dsid_present;
  logic [15:0] lookup_seq;
  logic        lookup_seq_present;
  logic        lookup_scc;
  logic        lookup_failed;
  logic        arrival_hit;
  logic [INDEX_BITS-1:0] arrival_index;
  logic        lookup_hit;
  logic [INDEX_BITS-1:0] lookup_index;
  logic        lookup_move;

  // context stage register
  logic        decide_valid;
  logic [7:0]  decide_page;
  logic [INDEX_BITS-1:0] decide_index;
  logic        decide_hit;
  logic        decide_dsid_present;
  logic        decide_seq_present;
  logic [15:0] decide_seq;
  logic        decide_scc;
  logic        decide_failed;
  logic        decide_fire;

  // walk engine
  walk_state_t    walk_state;
  walk_mode_t     walk_mode;
  follow_t        walk_follow;
  logic [INDEX_BITS-1:0] walk_index;
  context_entry_t walk_entry;
  logic           walk_scc;
  logic [15:0]    position;
  logic [7:0]     left;
  logic [7:0]     walk_page;
  logic [15:0]    walk_seq;
  logic           walk_failed;
  logic [15:0]    entry;
  logic [7:0]     current;
  logic           current_head;
  logic [7:0]     previous;
  logic           previous_head;
  logic [7:0]     found_link;
  logic           found_tail;
  logic           found_failed;
  logic [7:0]     link_target;
  logic [7:0]     desc_link;
  logic [4:0]     desc_context;
  logic           desc_scc;
  logic           desc_failed;

  // release register
  logic release_free;
  logic release_load;
  logic [7:0] release_load_page;
  logic release_load_discard;
  logic [7:0] event_set;

  // engine start selection
  logic        sweep_hit;
  logic        sweep_straggle;
  logic [INDEX_BITS-1:0] sweep_index;
  logic [INDEX_BITS-1:0] sweep_at;
  logic        pending_any;
  logic        start_disable;
  logic        start_sweep;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] engine_index;
  context_entry_t read_entry;
  context_entry_t fresh_entry;
  context_entry_t decide_entry_q;

  assign release_free = !release_valid || release_ready;

  // Lookup register

  assign arrival_ready = (!lookup_valid || !decide_valid) && walk_state != CLEAR;
  assign lookup_move = lookup_valid && (!decide_valid || decide_fire);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else if (arrival_valid && arrival_ready) begin
      lookup_valid <= 1'b1;
    end else if (lookup_move) begin
      lookup_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_valid && arrival_ready) begin
      lookup_page <= arrival_page;
      lookup_dsid_present <= arrival_dsid_present;
      lookup_seq <= arrival_seq;
      lookup_seq_present <= arrival_seq_present;
      lookup_scc <= arrival_scc;
      lookup_failed <= arrival_failed;
      lookup_hit <= arrival_hit;
      lookup_index <= arrival_index;
    end
  end

  reseq_lookup #(
    .CONTEXTS(CONTEXTS),
    .INDEX_BITS(INDEX_BITS)
  ) u_lookup (
    .dsid(arrival_dsid),
    .context_enable(context_enable),
    .context_blocked(disable_pending),
    .context_dsid(context_dsid),
    .hit(arrival_hit),
    .index(arrival_index)
  );

  // Context stage register

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else if (lookup_move) begin
      decide_valid <= 1'b1;
    end else if (decide_fire) begin
      decide_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_move) begin
      decide_page <= lookup_page;
      decide_index <= lookup_index;
      decide_hit <= lookup_hit;
      decide_dsid_present <= lookup_dsid_present;
      decide_seq_present <= lookup_seq_present;
      decide_seq <= lookup_seq;
      decide_scc <= lookup_scc;
      decide_failed <= lookup_failed;
    end
  end

  // Context table read

  // The frame's entry is read while it sits in the lookup register and kept
  // up to date from the write port, so the context loop starts from a flop.
  // The same read serves the engine when both stages are empty.
  assign read_index = lookup_valid ? lookup_index : engine_index;
  assign read_entry = table_q[read_index];
  assign fresh_entry = (update_valid && update_index == read_index) ? update_entry : read_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_entry_q <= '0;
    end else if (lookup_move) begin
      decide_entry_q <= fresh_entry;
    end else if (update_valid && update_index == decide_index) begin
      decide_entry_q <= update_entry;
    end
  end

  for (genvar i = 0; i < CONTEXTS; i++) begin : g_state
    context_entry_t state_entry;
    assign state_entry = table_q[i];
    assign context_state[i] = {9'(state_entry.held) + 9'(state_entry.new_held),
                               state_entry.in_sync,
                               state_entry.scc,
                               state_entry.timer,
                               state_entry.phase,
                               2'b00,
                               state_entry.expected};
  end

  // Context stage decision

  logic           decide_release;
  logic           decide_discard;
  logic           decide_walk;
  walk_mode_t     decide_mode;
  follow_t        decide_follow;
  logic [15:0]    decide_position;
  context_entry_t decide_entry;
  logic [7:0]     decide_event;
  logic [15:0]    distance;
  logic [15:0]    base_distance;
  logic [15:0]    next_seq;

  assign decide_fire = decide_valid && walk_state == IDLE && release_free;
  assign distance = decide_seq - decide_entry_q.expected;
  assign base_distance = decide_seq - decide_entry_q.aux;
  assign next_seq = decide_seq + 16'd1;

  always_comb begin
    decide_release = 1'b0;
    decide_discard = decide_failed;
    decide_walk = 1'b0;
    decide_mode = MODE_HOLD;
    decide_follow = FOLLOW_DONE;
    decide_position = decide_seq;
    decide_entry = decide_entry_q;
    decide_event = '0;

    if (!decide_dsid_present || !decide_seq_present) begin
      decide_release = 1'b1;
    end else if (!decide_hit) begin
      decide_release = 1'b1;
      if (!pass_unknown) begin
        decide_discard = 1'b1;
        decide_event[EVENT_UNKNOWN] = 1'b1;
      end
    end else if (!decide_entry_q.in_sync) begin
      decide_release = 1'b1;
      decide_entry.in_sync = 1'b1;
      decide_entry.scc = decide_scc;
      decide_entry.expected = next_seq;
    end else if (decide_scc != decide_entry_q.scc) begin
      // frame of another count
      if (decide_entry_q.phase == NORMAL) begin
        decide_walk = 1'b1;
        decide_entry.phase = CHANGE;
        decide_entry.aux = decide_seq - CHANGE_BELOW;
        decide_entry.timer = 1'b1;
        decide_entry.deadline = now + skew_wait;
      end else if (decide_entry_q.phase == CHANGE && base_distance != 16'd0 && base_distance < 16'd256) begin
        decide_walk = 1'b1;
      end else if (decide_entry_q.phase == CHANGE) begin
        decide_release = 1'b1;
        decide_discard = 1'b1;
        decide_event[EVENT_OUT_OF_RANGE] = 1'b1;
      end else begin
        decide_release = 1'b1;
        decide_discard = 1'b1;
        decide_event[EVENT_STRAGGLER] = 1'b1;
      end
    end else if (distance == 16'd0) begin
      decide_release = 1'b1;
      decide_entry.expected = next_seq;
      if (decide_entry_q.held != 8'd0) begin
        decide_walk = 1'b1;
        decide_mode = MODE_DRAIN;
        decide_position = next_seq;
      end
    end else if (distance < 16'd256) begin
      decide_walk = 1'b1;
      if (decide_entry_q.held == 8'd0 && decide_entry_q.phase != CHANGE) begin
        decide_entry.timer = 1'b1;
        decide_entry.deadline = now + skew_wait;
      end
    end else if (distance < 16'd32768) begin
      decide_event[EVENT_LOSS] = 1'b1;
      if (decide_entry_q.held != 8'd0) begin
        decide_walk = 1'b1;
        decide_mode = MODE_FLUSH;
        decide_follow = FOLLOW_LOSS;
        decide_position = decide_entry_q.expected + 16'd1;
      end else begin
        decide_release = 1'b1;
        decide_entry.expected = next_seq;
      end
    end else begin
      decide_release = 1'b1;
      decide_discard = 1'b1;
      decide_event[EVENT_LATE] = 1'b1;
    end
  end

  // Engine start selection

  // Sweep one context a cycle for an expired timer or a finished straggle
  // wait, in two stages: the entry is read in the first and compared in the
  // second, and the result is used a cycle later. A result is dropped when
  // its context was written in any of those cycles.
  logic                  sweep_timer;
  logic [1:0]            sweep_phase;
  logic [15:0]           sweep_deadline;
  logic [15:0]           sweep_aux;
  logic [INDEX_BITS-1:0] sweep_read_at;
  logic                  sweep_written;
  context_entry_t        sweep_entry;

  assign sweep_entry = table_q[sweep_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_index <= '0;
      sweep_read_at <= '0;
      sweep_timer <= 1'b0;
      sweep_phase <= NORMAL;
      sweep_deadline <= '0;
      sweep_aux <= '0;
      sweep_written <= 1'b0;
      sweep_at <= '0;
      sweep_hit <= 1'b0;
      sweep_straggle <= 1'b0;
    end else begin
      sweep_index <= (32'(sweep_index) == CONTEXTS - 1) ? '0 : sweep_index + 1'b1;
      sweep_read_at <= sweep_index;
      sweep_timer <= sweep_entry.timer;
      sweep_phase <= sweep_entry.phase;
      sweep_deadline <= sweep_entry.deadline;
      sweep_aux <= sweep_entry.aux;
      sweep_written <= update_valid && update_index == sweep_index;
      sweep_at <= sweep_read_at;
      sweep_hit <= sweep_timer
                   && !(16'(now - sweep_deadline) >= 16'd32768)
                   && !sweep_written
                   && !(update_valid && update_index == sweep_read_at);
      sweep_straggle <= sweep_phase == STRAGGLE
                        && !(16'(now - sweep_aux) >= 16'd32768)
                        && !sweep_written
                        && !(update_valid && update_index == sweep_read_at);
    end
  end

  // The engine's candidate context is registered so that it never lies in
  // the select path of the context table read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_any <= 1'b0;
      engine_index <= '0;
    end else begin
      pending_any <= |disable_pending;
      engine_index <= sweep_read_at;
      for (int i = CONTEXTS - 1; i >= 0; i--) begin
        if (disable_pending[i]) begin
          engine_index <= INDEX_BITS'(i);
        end
      end
    end
  end

  assign start_disable = pending_any && disable_pending[engine_index];
  assign start_sweep = !pending_any && (sweep_hit || sweep_straggle);

  // Disable requests

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= '0;
      disable_pending <= '0;
    end else begin
      enable_q <= context_enable;
      for (int i = 0; i < CONTEXTS; i++) begin
        if (enable_q[i] && !context_enable[i]) begin
          disable_pending[i] <= 1'b1;
        end else if (disable_done && 32'(disable_done_index) == i) begin
          disable_pending[i] <= 1'b0;
        end
      end
    end
  end

  // Walk engine

  logic [8:0]  slot;
  logic        window_select;
  logic        window_write;
  logic [15:0] window_write_data;
  logic [15:0] window_read_data;
  logic        fast_match;
  logic        examine_candidate;
  logic        chain_more;
  logic        chain_match;
  logic        walk_count_zero_after;
  logic [7:0]  walk_count;
  context_entry_t finish_entry;

  assign slot = position[8:0] + {4'(walk_index), 5'd0};
  assign fast_match = entry[15] && entry[12:8] == 5'(walk_index) && walk_entry.phase != CHANGE && !entry[14];
  assign examine_candidate = entry[15] && (entry[12:8] == 5'(walk_index) || entry[14]);
  assign chain_more = current_head ? entry[14] : (desc_link != current);
  assign chain_match = desc_context == 5'(walk_index) && desc_scc == walk_scc;
  assign walk_count = (walk_scc == walk_entry.scc) ? walk_entry.held : walk_entry.new_held;
  assign walk_count_zero_after = (walk_mode == MODE_FLUSH) ? (left == 8'd1) : (walk_count == 8'd1);

  sram_1p_512x16 u_window (
    .clk(clk),
    .select(window_select),
    .write(window_write),
    .address(slot),
    .write_data(window_write_data),
    .write_mask(16'hffff),
    .read_data(window_read_data)
  );

  always_comb begin
    window_select = 1'b0;
    window_write = 1'b0;
    window_write_data = '0;
    case (walk_state)
      CLEAR: begin
        window_select = 1'b1;
        window_write = 1'b1;
      end
      READ: begin
        window_select = 1'b1;
      end
      REMOVE: begin
        if (walk_mode != MODE_HOLD && current_head && found_tail) begin
          window_select = 1'b1;
          window_write = 1'b1;
        end else if (walk_mode != MODE_HOLD && !current_head && previous_head && found_tail) begin
          window_select = 1'b1;
          window_write = 1'b1;
          window_write_data = {entry[15], 1'b0, entry[13:0]};
        end
      end
      NEXT_EXAMINE: begin
        window_select = 1'b1;
        window_write = 1'b1;
        window_write_data = {1'b1, desc_link != found_link, desc_failed, desc_context, found_link};
      end
      INSERT: begin
        window_select = 1'b1;
        window_write = 1'b1;
        window_write_data = {1'b1, entry[15], walk_failed, 5'(walk_index), walk_page};
      end
      default: begin
      end
    endcase
  end

  // Descriptor port
  always_comb begin
    desc_request = 1'b0;
    desc_write = 1'b0;
    desc_page = current;
    desc_write_data = '0;
    desc_write_mask = '0;
    case (walk_state)
      DESC_READ: begin
        desc_request = 1'b1;
      end
      NEXT_READ: begin
        desc_request = 1'b1;
        desc_page = found_link;
      end
      LINK_WRITE: begin
        desc_request = 1'b1;
        desc_write = 1'b1;
        desc_page = previous;
        desc_write_data[22:15] = link_target;
        desc_write_mask[22:15] = 8'hff;
      end
      HOLD_WRITE: begin
        desc_request = 1'b1;
        desc_write = 1'b1;
        desc_page = walk_page;
        desc_write_data[22:15] = entry[15] ? entry[7:0] : walk_page;
        desc_write_data[27:23] = 5'(walk_index);
        desc_write_mask[27:15] = 13'h1fff;
      end
      default: begin
      end
    endcase
  end

  // End of a walk
  always_comb begin
    finish_entry = walk_entry;
    case (walk_mode)
      MODE_DRAIN, MODE_SEEK: begin
        finish_entry.expected = position;
        if (walk_entry.phase != CHANGE) begin
          finish_entry.timer = walk_entry.held != 8'd0;
          finish_entry.deadline = now + skew_wait;
        end
      end
      MODE_FLUSH: begin
        if (walk_follow == FOLLOW_LOSS) begin
          finish_entry.expected = walk_seq + 16'd1;
          if (walk_entry.phase != CHANGE) begin
            finish_entry.timer = 1'b0;
          end
        end
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    update_valid = 1'b0;
    update_index = walk_index;
    update_entry = finish_entry;
    disable_done = 1'b0;
    disable_done_index = walk_index;
    // The entry is written back on every decision, changed or not, so that
    // the late compare result steers only the data and not the write enables.
    if (decide_fire) begin
      update_valid = 1'b1;
      update_index = decide_index;
      update_entry = decide_entry;
    end else if (walk_state == IDLE && !decide_valid && !lookup_valid && start_sweep && !sweep_hit) begin
      update_valid = 1'b1;
      update_index = sweep_at;
      update_entry = read_entry;
      update_entry.phase = NORMAL;
    end else if (walk_state == FINISH) begin
      case (walk_mode)
        MODE_HOLD, MODE_DRAIN, MODE_SEEK: begin
          update_valid = 1'b1;
        end
        default: begin
          if (walk_follow == FOLLOW_LOSS) begin
            update_valid = release_free;
          end else if (walk_follow == FOLLOW_DISABLE_NEW
                       || (walk_follow == FOLLOW_DISABLE_OLD
                           && !(walk_entry.phase == CHANGE && walk_entry.new_held != 8'd0))) begin
            update_valid = 1'b1;
            update_entry = '0;
            disable_done = 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < CONTEXTS; i++) begin
        table_q[i] <= '0;
      end
    end else if (update_valid) begin
      table_q[update_index] <= update_entry;
    end
  end

  // Release register and event pulses
  always_comb begin
    release_load = 1'b0;
    release_load_page = decide_page;
    release_load_discard = decide_discard;
    event_set = '0;
    if (decide_fire) begin
      release_load = decide_release;
      event_set = decide_event;
    end else if (walk_state == DUPLICATE && release_free) begin
      release_load = 1'b1;
      release_load_page = walk_page;
      release_load_discard = 1'b1;
      event_set[EVENT_DUPLICATE] = 1'b1;
    end else if (walk_state == TAKE && release_free) begin
      release_load = 1'b1;
      release_load_page = current;
      release_load_discard = found_failed;
    end else if (walk_state == FINISH && walk_mode == MODE_FLUSH && walk_follow == FOLLOW_LOSS && release_free) begin
      release_load = 1'b1;
      release_load_page = walk_page;
      release_load_discard = walk_failed;
    end else if (walk_state == FINISH && walk_mode == MODE_FLUSH && walk_follow == FOLLOW_SWITCH) begin
      event_set[EVENT_SWITCH] = 1'b1;
    end else if (walk_state == IDLE && !decide_valid && !lookup_valid && start_sweep && sweep_hit
                 && read_entry.phase != CHANGE) begin
      event_set[EVENT_SKIP] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_page <= '0;
      release_discard <= 1'b0;
      event_pulse <= '0;
    end else begin
      event_pulse <= event_set;
      if (release_load) begin
        release_valid <= 1'b1;
        release_page <= release_load_page;
        release_discard <= release_load_discard;
      end else if (release_ready) begin
        release_valid <= 1'b0;
      end
    end
  end

  // Walk state machine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_state <= CLEAR;
      walk_mode <= MODE_HOLD;
      walk_follow <= FOLLOW_DONE;
      walk_index <= '0;
      walk_entry <= '0;
      walk_scc <= 1'b0;
      position <= '0;
      left <= '0;
      walk_page <= '0;
      walk_seq <= '0;
      walk_failed <= 1'b0;
      entry <= '0;
      current <= '0;
      current_head <= 1'b0;
      previous <= '0;
      previous_head <= 1'b0;
      found_link <= '0;
      found_tail <= 1'b0;
      found_failed <= 1'b0;
      link_target <= '0;
      desc_link <= '0;
      desc_context <= '0;
      desc_scc <= 1'b0;
      desc_failed <= 1'b0;
    end else begin
      case (walk_state)
        // The window SRAM powers up with random contents, so every slot is
        // written empty before the first arrival is taken.
        CLEAR: begin
          position <= position + 16'd1;
          if (position[8:0] == 9'd511) begin
            position <= '0;
            walk_state <= IDLE;
          end
        end

        IDLE: begin
          if (decide_fire) begin
            if (decide_walk) begin
              walk_state <= READ;
            end
            walk_mode <= decide_mode;
            walk_follow <= decide_follow;
            walk_index <= decide_index;
            walk_entry <= decide_entry;
            walk_scc <= decide_scc;
            position <= decide_position;
            left <= decide_entry_q.held;
            walk_page <= decide_page;
            walk_seq <= decide_seq;
            walk_failed <= decide_failed;
          end else if (!decide_valid && !lookup_valid && start_disable) begin
            walk_mode <= MODE_FLUSH;
            walk_follow <= FOLLOW_DISABLE_OLD;
            walk_index <= engine_index;
            walk_entry <= read_entry;
            walk_scc <= read_entry.scc;
            position <= read_entry.expected + 16'd1;
            left <= read_entry.held;
            if (read_entry.in_sync && read_entry.held != 8'd0) begin
              walk_state <= READ;
            end else begin
              walk_state <= FINISH;
            end
          end else if (!decide_valid && !lookup_valid && start_sweep && sweep_hit) begin
            walk_index <= sweep_at;
            walk_entry <= read_entry;
            walk_scc <= read_entry.scc;
            position <= read_entry.expected + 16'd1;
            left <= read_entry.held;
            if (read_entry.phase == CHANGE) begin
              walk_mode <= MODE_FLUSH;
              walk_follow <= FOLLOW_SWITCH;
              if (read_entry.held != 8'd0) begin
                walk_state <= READ;
              end else begin
                walk_state <= FINISH;
              end
            end else begin
              walk_mode <= MODE_SEEK;
              walk_follow <= FOLLOW_DONE;
              walk_state <= READ;
            end
          end
        end

        READ: begin
          walk_state <= WAIT;
        end

        WAIT: begin
          walk_state <= CAPTURE;
        end

        CAPTURE: begin
          entry <= window_read_data;
          walk_state <= EXAMINE;
        end

        EXAMINE: begin
          current <= entry[7:0];
          current_head <= 1'b1;
          if (fast_match) begin
            found_link <= entry[7:0];
            found_tail <= 1'b1;
            found_failed <= entry[13];
            if (walk_mode == MODE_HOLD) begin
              walk_state <= DUPLICATE;
            end else begin
              walk_state <= REMOVE;
            end
          end else if (examine_candidate) begin
            walk_state <= DESC_READ;
          end else begin
            case (walk_mode)
              MODE_HOLD: walk_state <= INSERT;
              MODE_DRAIN: walk_state <= FINISH;
              default: begin
                position <= position + 16'd1;
                walk_state <= READ;
              end
            endcase
          end
        end

        DESC_READ: begin
          if (desc_grant) begin
            walk_state <= DESC_WAIT;
          end
        end

        DESC_WAIT: begin
          walk_state <= DESC_CAPTURE;
        end

        DESC_CAPTURE: begin
          desc_link <= desc_read_data[22:15];
          desc_context <= desc_read_data[27:23];
          desc_scc <= desc_read_data[44];
          desc_failed <= desc_read_data[14:13] != 2'd0;
          walk_state <= DESC_EXAMINE;
        end

        DESC_EXAMINE: begin
          if (chain_match) begin
            found_link <= desc_link;
            found_tail <= !chain_more;
            found_failed <= desc_failed;
            if (walk_mode == MODE_HOLD) begin
              walk_state <= DUPLICATE;
            end else begin
              walk_state <= REMOVE;
            end
          end else if (chain_more) begin
            previous <= current;
            previous_head <= current_head;
            current <= desc_link;
            current_head <= 1'b0;
            walk_state <= DESC_READ;
          end else begin
            case (walk_mode)
              MODE_HOLD: walk_state <= INSERT;
              MODE_DRAIN: walk_state <= FINISH;
              default: begin
                position <= position + 16'd1;
                walk_state <= READ;
              end
            endcase
          end
        end

        REMOVE: begin
          if (current_head && found_tail) begin
            walk_state <= TAKE;
          end else if (current_head) begin
            walk_state <= NEXT_READ;
          end else begin
            link_target <= found_tail ? previous : found_link;
            walk_state <= LINK_WRITE;
          end
        end

        NEXT_READ: begin
          if (desc_grant) begin
            walk_state <= NEXT_WAIT;
          end
        end

        NEXT_WAIT: begin
          walk_state <= NEXT_CAPTURE;
        end

        NEXT_CAPTURE: begin
          desc_link <= desc_read_data[22:15];
          desc_context <= desc_read_data[27:23];
          desc_failed <= desc_read_data[14:13] != 2'd0;
          walk_state <= NEXT_EXAMINE;
        end

        NEXT_EXAMINE: begin
          walk_state <= TAKE;
        end

        LINK_WRITE: begin
          if (desc_grant) begin
            walk_state <= TAKE;
          end
        end

        TAKE: begin
          if (release_free) begin
            position <= position + 16'd1;
            if (walk_scc == walk_entry.scc) begin
              walk_entry.held <= walk_entry.held - 8'd1;
            end else begin
              walk_entry.new_held <= walk_entry.new_held - 8'd1;
            end
            if (walk_mode == MODE_SEEK) begin
              walk_mode <= MODE_DRAIN;
            end
            left <= left - 8'd1;
            if (walk_count_zero_after) begin
              walk_state <= FINISH;
            end else begin
              walk_state <= READ;
            end
          end
        end

        INSERT: begin
          walk_state <= HOLD_WRITE;
        end

        HOLD_WRITE: begin
          if (desc_grant) begin
            if (walk_scc == walk_entry.scc) begin
              walk_entry.held <= walk_entry.held + 8'd1;
            end else begin
              walk_entry.new_held <= walk_entry.new_held + 8'd1;
            end
            walk_state <= FINISH;
          end
        end

        DUPLICATE: begin
          if (release_free) begin
            walk_state <= FINISH;
          end
        end

        FINISH: begin
          walk_state <= IDLE;
          if (walk_mode == MODE_FLUSH) begin
            case (walk_follow)
              FOLLOW_LOSS: begin
                if (!release_free) begin
                  walk_state <= FINISH;
                end
              end
              FOLLOW_SWITCH: begin
                walk_entry.scc <= !walk_entry.scc;
                walk_entry.held <= walk_entry.new_held;
                walk_entry.new_held <= 8'd0;
                walk_entry.expected <= walk_entry.aux + 16'd1;
                walk_entry.phase <= STRAGGLE;
                walk_entry.aux <= now + skew_wait;
                walk_scc <= !walk_entry.scc;
                position <= walk_entry.aux + 16'd1;
                walk_mode <= MODE_SEEK;
                walk_follow <= FOLLOW_DONE;
                walk_state <= READ;
              end
              FOLLOW_DISABLE_OLD: begin
                if (walk_entry.phase == CHANGE && walk_entry.new_held != 8'd0) begin
                  walk_follow <= FOLLOW_DISABLE_NEW;
                  walk_scc <= !walk_entry.scc;
                  position <= walk_entry.aux + 16'd1;
                  left <= walk_entry.new_held;
                  walk_state <= READ;
                end
              end
              default: begin
              end
            endcase
          end
        end

        default: begin
          walk_state <= IDLE;
        end
      endcase
    end
  end

endmodule
