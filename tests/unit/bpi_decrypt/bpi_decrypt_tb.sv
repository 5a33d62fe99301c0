// Unit testbench of bpi_decrypt, driven by one case file of gen_vectors.py (+vectors=PATH)
module bpi_decrypt_tb;

  localparam int STALL_LIMIT = 20000;
  localparam int RESET_CYCLES = 4;
  // A waiting channel sees at most one grant already decided and three more in round-robin order
  localparam int FAIR_GRANTS = 4;

  logic              clk;
  logic              rst_n;
  logic [3:0]        block_valid;
  logic [3:0]        block_ready;
  logic [3:0][127:0] block_data;
  logic [3:0][4:0]   block_bytes;
  logic [3:0]        block_first;
  logic [3:0]        block_last;
  logic [3:0][1:0]   block_mode;
  logic [3:0][4:0]   block_key;
  logic              result_valid;
  logic              result_ready;
  logic [1:0]        result_channel;
  logic [127:0]      result_data;
  logic [4:0]        result_bytes;
  logic              result_last;
  logic              key_write;
  logic [7:0]        key_address;
  logic [31:0]       key_data;

  bpi_decrypt dut (
    .clk(clk),
    .rst_n(rst_n),
    .block_valid(block_valid),
    .block_ready(block_ready),
    .block_data(block_data),
    .block_bytes(block_bytes),
    .block_first(block_first),
    .block_last(block_last),
    .block_mode(block_mode),
    .block_key(block_key),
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

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Vectors
  typedef struct {
    int           phase;
    int           channel;
    int           mode;
    int           bytes;
    int           first;
    int           last;
    int           key;
    int           gate;
    logic [127:0] data;
  } block_entry_t;

  typedef struct {
    int          phase;
    byte         kind;
    int          channel;
    int          count;
    int          delay;
    logic [7:0]  address;
    logic [31:0] data;
  } write_entry_t;

  typedef struct {
    byte kind;
    int  channel;
    int  count;
  } reset_entry_t;

  block_entry_t blocks[$];
  block_entry_t expected[$];
  write_entry_t writes[$];
  reset_entry_t resets[$];
  string        required[$];
  int           key_read_limit;
  real          cycle_limit;
  int           ready_percent;
  int           gap_percent;
  int unsigned  random_state;
  string        case_name;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic read_vectors(input string path);
    int           file;
    int           count;
    string        line;
    string        tag;
    string        kind;
    string        event_name;
    int           phase;
    int           seed;
    block_entry_t block;
    write_entry_t write;
    reset_entry_t reset;
    phase = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "bpi_decrypt_tb: cannot open %s", path);
    end
    while ($fgets(line, file) > 0) begin
      count = $sscanf(line, "%s", tag);
      if (count < 1) begin
        continue;
      end
      if (tag == "C") begin
        count = $sscanf(line, "C %d %d %d", ready_percent, gap_percent, seed);
        random_state = 32'(seed) * 32'd2654435761 + 32'd1;
      end else if (tag == "W") begin
        count = $sscanf(line, "W %s %d %d %d %h %h", kind, write.channel, write.count, write.delay, write.address,
                        write.data);
        write.kind = kind.getc(0);
        write.phase = phase;
        writes.push_back(write);
      end else if (tag == "B") begin
        count = $sscanf(line, "B %d %d %d %d %d %h %d %h", block.channel, block.mode, block.bytes, block.first,
                        block.last, block.key, block.gate, block.data);
        block.phase = phase;
        blocks.push_back(block);
      end else if (tag == "E") begin
        count = $sscanf(line, "E %d %d %d %d %h", block.channel, block.mode, block.bytes, block.last, block.data);
        block.phase = phase;
        expected.push_back(block);
      end else if (tag == "V") begin
        count = $sscanf(line, "V %s", event_name);
        required.push_back(event_name);
      end else if (tag == "K") begin
        count = $sscanf(line, "K %d", key_read_limit);
      end else if (tag == "T") begin
        count = $sscanf(line, "T %f", cycle_limit);
      end else if (tag == "R") begin
        count = $sscanf(line, "R %s %d %d", kind, reset.channel, reset.count);
        reset.kind = kind.getc(0);
        resets.push_back(reset);
        phase++;
      end else begin
        $fatal(1, "bpi_decrypt_tb: bad line in %s: %s", path, line);
      end
    end
    $fclose(file);
  endtask

  // Run state
  int phase;
  int block_head [4];
  int expect_head [4];
  int write_head;
  int writes_done;
  int accepted [4];
  int received [4];
  int checks;
  int errors;
  int cycle;
  int last_progress;
  int reset_left;
  int first_cipher_cycle;
  int last_cipher_cycle;
  int cipher_results;
  int write_wait;
  int key_reads;
  int other_grants [4];
  bit seen_restart;
  bit seen_abort;
  bit seen_hold;
  bit finished;

  function automatic int find_block(input int channel, input int from);
    for (int i = from; i < blocks.size(); i++) begin
      if (blocks[i].channel == channel && blocks[i].phase == phase) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int find_expected(input int channel, input int from);
    for (int i = from; i < expected.size(); i++) begin
      if (expected[i].channel == channel && expected[i].phase == phase) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic bit triggered(input byte kind, input int channel, input int count);
    if (kind == "i") begin
      return 1'b1;
    end
    if (kind == "r") begin
      return received[channel] >= count;
    end
    return accepted[channel] >= count;
  endfunction

  function automatic bit phase_complete();
    for (int c = 0; c < 4; c++) begin
      if (block_head[c] >= 0 || expect_head[c] >= 0) begin
        return 1'b0;
      end
    end
    return write_head >= writes.size() || writes[write_head].phase != phase;
  endfunction

  task automatic start_phase();
    for (int c = 0; c < 4; c++) begin
      block_head[c] = find_block(c, 0);
      expect_head[c] = find_expected(c, 0);
      accepted[c] = 0;
      received[c] = 0;
    end
    while (write_head < writes.size() && writes[write_head].phase < phase) begin
      write_head++;
    end
    writes_done = 0;
    write_wait = -1;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", case_name)) begin
      $fatal(1, "bpi_decrypt_tb: no +vectors=PATH");
    end
    key_read_limit = -1;
    cycle_limit = 0.0;
    read_vectors(case_name);
    if (expected.size() == 0) begin
      $fatal(1, "bpi_decrypt_tb: %s holds no expected results", case_name);
    end
    phase = 0;
    write_head = 0;
    checks = 0;
    errors = 0;
    cycle = 0;
    last_progress = 0;
    reset_left = RESET_CYCLES;
    first_cipher_cycle = -1;
    last_cipher_cycle = 0;
    cipher_results = 0;
    write_wait = -1;
    key_reads = 0;
    other_grants = '{default: 0};
    seen_restart = 1'b0;
    seen_abort = 1'b0;
    seen_hold = 1'b0;
    finished = 1'b0;
    start_phase();
    rst_n = 1'b0;
    block_valid = '0;
    block_data = '0;
    block_bytes = '0;
    block_first = '0;
    block_last = '0;
    block_mode = '0;
    block_key = '0;
    result_ready = 1'b0;
    key_write = 1'b0;
    key_address = '0;
    key_data = '0;
  end

  // Bench step: sample the handshakes of this edge, then drive the next cycle
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (reset_left > 0) begin
      if (block_ready != 4'd0 || result_valid) begin
        $display("bpi_decrypt_tb: ERROR cycle %0d: block_ready %b result_valid %b in reset", cycle, block_ready,
                 result_valid);
        errors++;
      end
      checks++;
    end

    // accepted blocks, and round-robin fairness towards the channels left waiting
    for (int c = 0; c < 4; c++) begin
      if (!block_valid[c] || block_ready[c]) begin
        other_grants[c] = 0;
      end else if ((block_valid & block_ready) != 4'd0) begin
        other_grants[c]++;
        if (other_grants[c] > FAIR_GRANTS) begin
          $display("bpi_decrypt_tb: ERROR cycle %0d: channel %0d waits past %0d grants to others", cycle, c,
                   FAIR_GRANTS);
          errors++;
        end
      end
      if (block_valid[c] && block_ready[c]) begin
        accepted[c]++;
        last_progress = cycle;
        block_head[c] = find_block(c, block_head[c] + 1);
      end
    end

    // events the case asks to see inside the engine
    if (dut.restart) begin
      seen_restart = 1'b1;
    end
    if (dut.aes_abort) begin
      seen_abort = 1'b1;
    end
    if (dut.aes_hold || dut.des_hold) begin
      seen_hold = 1'b1;
    end
    if (dut.u_key_store.select && !dut.u_key_store.write && !dut.u_key_store.address[2]) begin
      key_reads++;
    end

    // results
    if (result_valid && result_ready && reset_left == 0) begin
      last_progress = cycle;
      if (expect_head[result_channel] < 0) begin
        $display("bpi_decrypt_tb: ERROR cycle %0d: unexpected result on channel %0d", cycle, result_channel);
        errors++;
      end else begin
        automatic block_entry_t want = expected[expect_head[result_channel]];
        checks++;
        if (result_data !== want.data || result_bytes !== 5'(want.bytes) || result_last !== 1'(want.last)) begin
          $display("bpi_decrypt_tb: ERROR cycle %0d channel %0d result %0d: got %h bytes %0d last %0d, want %h bytes %0d last %0d",
                   cycle, result_channel, received[result_channel], result_data, result_bytes, result_last,
                   want.data, want.bytes, want.last);
          errors++;
        end
        if (want.mode == 2) begin
          if (first_cipher_cycle < 0) begin
            first_cipher_cycle = cycle;
          end
          last_cipher_cycle = cycle;
          cipher_results++;
        end
        received[result_channel]++;
        expect_head[result_channel] = find_expected(32'(result_channel), expect_head[result_channel] + 1);
      end
    end

    // key write taken in this edge
    if (key_write) begin
      writes_done++;
      write_head++;
    end

    // reset of this phase
    if (reset_left > 0) begin
      reset_left--;
    end else if (phase < resets.size() && triggered(resets[phase].kind, resets[phase].channel, resets[phase].count)) begin
      phase++;
      start_phase();
      reset_left = RESET_CYCLES;
    end

    rst_n <= reset_left == 0;
    result_ready <= (next_random() % 100) < ready_percent;

    // next key write, once its trigger holds and its delay has passed
    key_write <= 1'b0;
    if (reset_left == 0 && write_head < writes.size() && writes[write_head].phase == phase
        && triggered(writes[write_head].kind, writes[write_head].channel, writes[write_head].count)) begin
      if (write_wait < 0) begin
        write_wait = writes[write_head].delay;
      end
      if (write_wait == 0) begin
        key_write <= 1'b1;
        key_address <= writes[write_head].address;
        key_data <= writes[write_head].data;
        write_wait = -1;
      end else begin
        write_wait--;
      end
    end

    // next blocks: a valid block stays offered until it is taken
    for (int c = 0; c < 4; c++) begin
      automatic int head = block_head[c];
      automatic bit keep = block_valid[c] && !block_ready[c] && reset_left == 0;
      automatic bit offer = head >= 0 && blocks[head].gate <= writes_done && (next_random() % 100) >= gap_percent;
      if (keep || offer) begin
        block_valid[c] <= 1'b1;
        block_data[c] <= blocks[head].data;
        block_bytes[c] <= 5'(blocks[head].bytes);
        block_first[c] <= 1'(blocks[head].first);
        block_last[c] <= 1'(blocks[head].last);
        block_mode[c] <= 2'(blocks[head].mode);
        block_key[c] <= 5'(blocks[head].key);
      end else begin
        block_valid[c] <= 1'b0;
      end
    end

    if (!finished && reset_left == 0 && phase >= resets.size() && phase_complete()) begin
      finished = 1'b1;
      foreach (required[i]) begin
        checks++;
        if ((required[i] == "restart" && !seen_restart) || (required[i] == "abort" && !seen_abort)
            || (required[i] == "hold" && !seen_hold)
            || (required[i] != "restart" && required[i] != "abort" && required[i] != "hold")) begin
          $display("bpi_decrypt_tb: ERROR: the case needs a %s and the engine showed none", required[i]);
          errors++;
        end
      end
      if (cipher_results > 1) begin
        automatic real per_block = real'(last_cipher_cycle - first_cipher_cycle) / real'(cipher_results - 1);
        $display("bpi_decrypt_tb: %s: %0d AES results, %0.2f cycles per block", case_name, cipher_results, per_block);
        if (cycle_limit > 0.0) begin
          checks++;
          if (per_block > cycle_limit) begin
            $display("bpi_decrypt_tb: ERROR: %0.2f cycles per block, the limit is %0.2f", per_block, cycle_limit);
            errors++;
          end
        end
      end
      $display("bpi_decrypt_tb: %s: %0d key words read", case_name, key_reads);
      if (key_read_limit >= 0) begin
        checks++;
        if (key_reads > key_read_limit) begin
          $display("bpi_decrypt_tb: ERROR: %0d key words read, the limit is %0d", key_reads, key_read_limit);
          errors++;
        end
      end
      $display("bpi_decrypt_tb: %s: %0d checks, %0d errors, %0d cycles", case_name, checks, errors, cycle);
      if (errors != 0) begin
        $fatal(1, "bpi_decrypt_tb: FAIL");
      end
      $display("bpi_decrypt_tb: PASS");
      $finish;
    end

    if (cycle - last_progress > STALL_LIMIT) begin
      $fatal(1, "bpi_decrypt_tb: FAIL, no progress for %0d cycles at cycle %0d", STALL_LIMIT, cycle);
    end
  end

endmodule
