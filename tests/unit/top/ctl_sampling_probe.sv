// Registers on dsmac's ctl clock that copy core state, bound into dsmac by tb_ctl_sampling
module ctl_sampling_probe #(
  parameter int CONTEXTS = 8,
  parameter int MAX_LISTED = 3
) (
  input  logic                        core_clk,
  input  logic                        ctl_clk,
  input  logic                        core_reset_n,
  input  logic                        ctl_phase,
  input  logic                        config_done,
  input  logic [31:0]                 config_read_data,
  input  logic [8:0]                  free_pages,
  input  logic [9:0][31:0]            counters,
  input  logic [CONTEXTS-1:0][31:0]   context_state
);

  // ctl registers under test
  logic                       sampled_phase;
  logic                       sampled_done;
  logic [31:0]                sampled_read_data;
  logic [8:0]                 sampled_free_pages;
  logic [9:0][31:0]           sampled_counters;
  logic [CONTEXTS-1:0][31:0]  sampled_context_state;
  int unsigned                ctl_edges = 0;

  always_ff @(posedge ctl_clk) begin
    sampled_phase <= ctl_phase;
    sampled_done <= config_done;
    sampled_read_data <= config_read_data;
    sampled_free_pages <= free_pages;
    sampled_counters <= counters;
    sampled_context_state <= context_state;
    ctl_edges <= ctl_edges + 1;
  end

  // Reference and results
  logic                       held_phase;
  logic                       held_done;
  logic [31:0]                held_read_data;
  logic [8:0]                 held_free_pages;
  logic [9:0][31:0]           held_counters;
  logic [CONTEXTS-1:0][31:0]  held_context_state;
  logic                       held_reset_n = 1'b1;
  bit                         released = 1'b0;
  int unsigned                edges_seen = 0;

  localparam int PHASE = 0;
  localparam int DONE = 1;
  localparam int READ_DATA = 2;
  localparam int OTHER = 3;

  int edges_checked = 0;
  int extra_edges = 0;
  int phase_errors = 0;
  int mismatches [4] = '{default: 0};
  int changes [4] = '{default: 0};

  task automatic mismatch(int kind, string name, logic [31:0] sampled, logic [31:0] previous, logic [31:0] next);
    mismatches[kind]++;
    if (mismatches[kind] <= MAX_LISTED) begin
      $display("ERROR %0t: ctl register took %s = %h at a ctl edge, the value before the edge was %h (after %h)",
               $time, name, sampled, previous, next);
    end
  endtask

  // Core registers change only at rising edges of core_clk, so the value at a falling edge is the one held before
  // the next rising edge. A ctl edge that came between two falling edges is checked at the second one.
  always @(negedge core_clk) begin
    if (ctl_edges - edges_seen > 1) begin
      extra_edges++;
      $display("ERROR %0t: %0d ctl edges within one core cycle", $time, ctl_edges - edges_seen);
    end

    if (ctl_edges != edges_seen && released) begin
      edges_checked++;

      if (sampled_phase !== 1'b1) begin
        phase_errors++;
        if (phase_errors <= MAX_LISTED) begin
          $display("ERROR %0t: ctl_phase sampled as %b at a ctl edge", $time, sampled_phase);
        end
      end
      if (sampled_phase !== held_phase) begin
        mismatch(PHASE, "ctl_phase", 32'(sampled_phase), 32'(held_phase), 32'(ctl_phase));
      end
      if (sampled_done !== held_done) begin
        mismatch(DONE, "config_done", 32'(sampled_done), 32'(held_done), 32'(config_done));
      end
      if (sampled_read_data !== held_read_data) begin
        mismatch(READ_DATA, "config_read_data", sampled_read_data, held_read_data, config_read_data);
      end
      if (sampled_free_pages !== held_free_pages) begin
        mismatch(OTHER, "free_pages", 32'(sampled_free_pages), 32'(held_free_pages), 32'(free_pages));
      end
      for (int k = 0; k < 10; k++) begin
        if (sampled_counters[k] !== held_counters[k]) begin
          mismatch(OTHER, $sformatf("counters[%0d]", k), sampled_counters[k], held_counters[k], counters[k]);
        end
      end
      for (int i = 0; i < CONTEXTS; i++) begin
        if (sampled_context_state[i] !== held_context_state[i]) begin
          mismatch(OTHER, $sformatf("context_state[%0d]", i), sampled_context_state[i], held_context_state[i],
                   context_state[i]);
        end
      end

      // Edges at which the core value changed, the only ones that tell before from after
      if (ctl_phase !== held_phase) begin
        changes[PHASE]++;
      end
      if (config_done !== held_done) begin
        changes[DONE]++;
      end
      if (config_read_data !== held_read_data) begin
        changes[READ_DATA]++;
      end
      if (free_pages !== held_free_pages || counters !== held_counters || context_state !== held_context_state) begin
        changes[OTHER]++;
      end
    end

    held_phase = ctl_phase;
    held_done = config_done;
    held_read_data = config_read_data;
    held_free_pages = free_pages;
    held_counters = counters;
    held_context_state = context_state;

    // Nothing is known before the first reset ends
    if (core_reset_n && !held_reset_n) begin
      released = 1'b1;
    end
    held_reset_n = core_reset_n;
    edges_seen = ctl_edges;
  end

  // Summary
  task automatic report(output bit good);
    string names [4] = '{"ctl_phase", "config_done", "config_read_data", "other core state"};
    int wrong;
    wrong = 0;
    $display("tb_ctl_sampling: %0d ctl edges checked, ctl_phase not 1 at %0d of them", edges_checked, phase_errors);
    for (int kind = 0; kind < 4; kind++) begin
      $display("tb_ctl_sampling: %0s changed at %0d ctl edges, sampled wrong at %0d", names[kind], changes[kind],
               mismatches[kind]);
      wrong += mismatches[kind];
    end
    good = (wrong == 0) && (phase_errors == 0) && (extra_edges == 0);

    // A run in which done never changed at a ctl edge cannot tell the two orders apart
    if (changes[DONE] == 0 || changes[READ_DATA] == 0) begin
      $display("ERROR: done or the read data never changed at a ctl edge, so nothing was checked");
      good = 1'b0;
    end
  endtask

endmodule
