module mlc_bank_lane_tb;

  // SIZES AND LIMITS
  localparam int PULSES = 8;
  localparam int CONFIG_WORDS = 26;
  localparam int BATCHES = 12;
  localparam int DRAIN_NEEDS = 10;                 // lane_need pulses after the last batch, 20 periods
  localparam int SRAM_WORDS = 512;
  localparam int ERROR_LIMIT = 20;
  localparam int PASS_CYCLES = 20000;
  localparam real DRIVE_DELAY_NS = 1.0;           // inputs change this long after the sampling edge
  localparam int READ_LATENCY = 4;                // edges from the driving edge to rd_valid
  localparam int ANSWER_DELAY = 7;                // top's bank read, lane_need edge to pulse 0 driven
  localparam int PAIR_SHIFT = 8;                  // drain slots 12 + p against 4 + p

  localparam int ANGLES [14] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};

  // Q1.15 polynomial basis of order 2 over 8 pulses
  localparam bit [15:0] BASIS [24] = '{
    16'h2D41, 16'h2D41, 16'h2D41, 16'h2D41, 16'h2D41, 16'h2D41, 16'h2D41, 16'h2D41,
    16'hBADF, 16'hCE9F, 16'hE260, 16'hF620, 16'h09E0, 16'h1DA0, 16'h3161, 16'h4521,
    16'h4521, 16'h09E0, 16'hE260, 16'hCE9F, 16'hCE9F, 16'hE260, 16'h09E0, 16'h4521};

  typedef bit [33:0] trace_t [$];                 // {lane_need, lane_out_valid, lane_out_q, lane_out_i}

  // CLOCK
  real clk_period_ns = 8.695;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 8.695;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // DEVICE UNDER TEST
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  wire  [3:0]  scan_out;
  logic        wr_en = 1'b0;
  logic        wr_buf = 1'b0;
  logic        wr_half = 1'b0;
  logic [8:0]  wr_addr = '0;
  logic [63:0] wr_data = '0;
  logic        rd_en = 1'b0;
  logic        rd_buf = 1'b0;
  logic        rd_half = 1'b0;
  logic [8:0]  rd_addr = '0;
  wire         rd_valid;
  wire  [63:0] rd_data;
  logic        lane_in_valid = 1'b0;
  logic [2:0]  lane_in_pulse = '0;
  logic [63:0] lane_in_data = '0;
  logic        lane_hold = 1'b0;
  logic        lane_pair = 1'b0;
  wire         lane_need;
  logic        cfg_en = 1'b0;
  logic [4:0]  cfg_addr = '0;
  logic [15:0] cfg_data = '0;
  wire         lane_out_valid;
  wire  [15:0] lane_out_i;
  wire  [15:0] lane_out_q;

  mlc_bank_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .wr_en          (wr_en),
    .wr_buf         (wr_buf),
    .wr_half        (wr_half),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .rd_en          (rd_en),
    .rd_buf         (rd_buf),
    .rd_half        (rd_half),
    .rd_addr        (rd_addr),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .lane_in_valid  (lane_in_valid),
    .lane_in_pulse  (lane_in_pulse),
    .lane_in_data   (lane_in_data),
    .lane_hold      (lane_hold),
    .lane_pair      (lane_pair),
    .lane_need      (lane_need),
    .cfg_en         (cfg_en),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .lane_out_valid (lane_out_valid),
    .lane_out_i     (lane_out_i),
    .lane_out_q     (lane_out_q)
  );

  // BENCH STATE
  string test_name = "";
  int seed = 1;
  int error_count = 0;
  longint edge_count = 0;

  always @(posedge clk) edge_count++;

  function automatic void report_error(string message);
    error_count++;
    $display("[%0.1f ns] ERROR %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("error limit reached");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic end_bench();
    if (error_count == 0) begin
      $display("%s: no errors", test_name);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic give_up(string message);
    report_error(message);
    end_bench();
  endtask

  // Every step ends just after a rising edge, where the outputs of that edge are settled and
  // the inputs for the next edge are driven.
  task automatic step();
    @(posedge clk);
    #(DRIVE_DELAY_NS);
  endtask

  // RESET
  // rst_n falls between edges and rises just after an edge, as the top's reset pipeline register
  // drives it.
  task automatic reset_partition(int cycles);
    @(posedge clk);
    #(clk_period_ns * 0.4);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(DRIVE_DELAY_NS);
    rst_n = 1'b1;
  endtask

  // RESET VALUES
  // lane_out_i and lane_out_q have no asynchronous clear, so the check starts after the first
  // rising edge in reset.
  int edges_in_reset = 0;

  always @(posedge clk) edges_in_reset = rst_n ? 0 : edges_in_reset + 1;

  always @(negedge clk) begin
    if (!rst_n && edges_in_reset > 0 && (rd_valid || rd_data != '0 || lane_need || lane_out_valid || lane_out_i != '0 || lane_out_q != '0))
      report_error($sformatf("outputs in reset: rd_valid %0d rd_data 0x%016h lane_need %0d lane_out_valid %0d I %0d Q %0d",
                             rd_valid, rd_data, lane_need, lane_out_valid, $signed(lane_out_i), $signed(lane_out_q)));
  end

  // BANK READ CHECK
  // A read driven after edge e is sampled at e + 1 and shows after e + 4. rd_data keeps the
  // last word read in every other cycle, and the reset value until the first read.
  typedef struct {
    longint    due;
    bit [63:0] word;
    bit [1:0]  sram;
    bit [8:0]  address;
  } read_t;

  read_t pending_reads [$];
  bit [63:0] last_read = '0;
  int reads_checked = 0;
  int holds_checked = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      pending_reads.delete();
      last_read = '0;
    end else if (pending_reads.size() != 0 && pending_reads[0].due == edge_count) begin
      if (!rd_valid)
        report_error($sformatf("rd_valid low for the read of SRAM %0d address 0x%03h", pending_reads[0].sram, pending_reads[0].address));
      if (rd_data !== pending_reads[0].word)
        report_error($sformatf("SRAM %0d address 0x%03h reads 0x%016h, expected 0x%016h",
                               pending_reads[0].sram, pending_reads[0].address, rd_data, pending_reads[0].word));
      last_read = pending_reads[0].word;
      reads_checked++;
      void'(pending_reads.pop_front());
    end else begin
      if (rd_valid) report_error("rd_valid high with no read due");
      if (rd_data !== last_read)
        report_error($sformatf("rd_data is 0x%016h between reads, expected the last word read 0x%016h", rd_data, last_read));
      holds_checked++;
    end
  end

  // BANK ACCESS
  bit [63:0] shadow [4][SRAM_WORDS];
  bit        written [4][SRAM_WORDS];
  int        written_list [4][$];

  task automatic drive_write(int sram, int address, bit [63:0] word);
    wr_en = 1'b1;
    {wr_buf, wr_half} = 2'(sram);
    wr_addr = 9'(address);
    wr_data = word;
    shadow[sram][address] = word;
    if (!written[sram][address]) written_list[sram].push_back(address);
    written[sram][address] = 1'b1;
  endtask

  task automatic drive_read(int sram, int address);
    read_t read;
    rd_en = 1'b1;
    {rd_buf, rd_half} = 2'(sram);
    rd_addr = 9'(address);
    read.due = edge_count + READ_LATENCY;
    read.word = shadow[sram][address];
    read.sram = 2'(sram);
    read.address = 9'(address);
    pending_reads.push_back(read);
  endtask

  function automatic int random_written(int sram);
    return written_list[sram][$urandom_range(written_list[sram].size() - 1)];
  endfunction

  // Writes and reads in one cycle always go to different SRAMs, as the top sends them. Reads
  // come in bursts and alone, with gaps of 0 to 12 cycles, so that rd_data is seen holding.
  task automatic test_banks();
    int sram;
    int other;
    int gap;
    reset_partition(3);
    repeat (3) step();

    for (int n = 0; n < 48; n++)
      for (sram = 0; sram < 4; sram++) begin
        drive_write(sram, $urandom_range(SRAM_WORDS - 1), {$urandom, $urandom});
        step();
      end
    wr_en = 1'b0;

    for (int n = 0; n < 1500; n++) begin
      wr_en = 1'b0;
      rd_en = 1'b0;
      sram = $urandom_range(3);
      if ($urandom_range(99) < 40) drive_write(sram, $urandom_range(SRAM_WORDS - 1), {$urandom, $urandom});
      if ($urandom_range(99) < 50) begin
        other = $urandom_range(3);
        if (wr_en && other == sram) other = (other + 1 + $urandom_range(2)) % 4;
        drive_read(other, random_written(other));
      end
      step();
      if ($urandom_range(99) < 10) begin
        wr_en = 1'b0;
        rd_en = 1'b0;
        gap = $urandom_range(12);
        repeat (gap) step();
      end
    end
    wr_en = 1'b0;
    rd_en = 1'b0;

    for (sram = 0; sram < 4; sram++) begin
      foreach (written_list[sram][index]) begin
        drive_read(sram, written_list[sram][index]);
        step();
        rd_en = 1'b0;
        repeat ($urandom_range(2)) step();
      end
    end
    repeat (20) step();
    if (pending_reads.size() != 0) report_error($sformatf("%0d reads never shown", pending_reads.size()));
    $display("reads checked %0d, cycles between reads checked %0d", reads_checked, holds_checked);
  endtask

  // REFERENCE ARITHMETIC
  function automatic longint saturate(longint value, int bits);
    longint high = (longint'(1) <<< (bits - 1)) - 1;
    longint low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint wrap16(longint value);
    return longint'(16'(value) ^ 16'h8000) - 32768;
  endfunction

  function automatic longint coefficient(int k, int p, int order);
    if (k > order) return 0;
    return longint'($signed(BASIS[8 * k + p]));
  endfunction

  task automatic lane_pixel(input longint x_i [PULSES], input longint x_q [PULSES], input int order,
                            input longint offset, output bit [31:0] result [PULSES]);
    longint proj_i [3];
    longint proj_q [3];
    longint y_i [PULSES];
    longint y_q [PULSES];
    longint acc_i;
    longint acc_q;
    longint real_part;
    longint imag_part;
    longint x;
    longint y;
    longint z;
    longint next_x;
    longint theta;
    longint cs;
    longint sn;

    // filter
    for (int k = 0; k < 3; k++) begin
      acc_i = 0;
      acc_q = 0;
      for (int p = 0; p < PULSES; p++) begin
        acc_i += coefficient(k, p, order) * x_i[p];
        acc_q += coefficient(k, p, order) * x_q[p];
      end
      proj_i[k] = saturate((acc_i + 16384) >>> 15, 18);
      proj_q[k] = saturate((acc_q + 16384) >>> 15, 18);
    end
    for (int p = 0; p < PULSES; p++) begin
      acc_i = x_i[p] <<< 15;
      acc_q = x_q[p] <<< 15;
      for (int k = 0; k < 3; k++) begin
        acc_i -= coefficient(k, p, order) * proj_i[k];
        acc_q -= coefficient(k, p, order) * proj_q[k];
      end
      y_i[p] = saturate((acc_i + 16384) >>> 15, 16);
      y_q[p] = saturate((acc_q + 16384) >>> 15, 16);
    end

    // phase
    real_part = 0;
    imag_part = 0;
    for (int p = 0; p < PULSES - 1; p++) begin
      real_part += y_i[p] * y_i[p + 1] + y_q[p] * y_q[p + 1];
      imag_part += y_i[p] * y_q[p + 1] - y_q[p] * y_i[p + 1];
    end
    x = saturate(real_part >>> 16, 20);
    y = saturate(imag_part >>> 16, 20);
    z = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 32768;
    end
    for (int i = 0; i < 14; i++) begin
      next_x = (y >= 0) ? x + (y >>> i) : x - (y >>> i);
      if (y >= 0) begin
        y = y - (x >>> i);
        z = z + ANGLES[i];
      end else begin
        y = y + (x >>> i);
        z = z - ANGLES[i];
      end
      x = next_x;
    end

    // offset and rotation
    theta = wrap16((wrap16(z) * offset) >>> 14);
    if (theta >= 16384 || theta < -16384) begin
      z = wrap16(theta - 32768);
      x = -19896;
    end else begin
      z = theta;
      x = 19896;
    end
    y = 0;
    for (int i = 0; i < 14; i++) begin
      next_x = (z >= 0) ? x - (y >>> i) : x + (y >>> i);
      if (z >= 0) begin
        y = y + (x >>> i);
        z = wrap16(z - ANGLES[i]);
      end else begin
        y = y - (x >>> i);
        z = wrap16(z + ANGLES[i]);
      end
      x = next_x;
    end
    cs = saturate(x, 16);
    sn = saturate(y, 16);

    for (int p = 0; p < PULSES; p++)
      result[p] = {16'(saturate((y_q[p] * cs - y_i[p] * sn + 16384) >>> 15, 16)),
                   16'(saturate((y_i[p] * cs + y_q[p] * sn + 16384) >>> 15, 16))};
  endtask

  // LANE STIMULUS
  bit [63:0] batch_words [BATCHES][PULSES];
  int        config_order = 2;
  bit [15:0] config_offset = 16'h1000;
  bit [31:0] expected_results [$];
  bit        hold_pattern [PASS_CYCLES];

  function automatic longint half_word(bit [63:0] word, int index);
    return longint'($signed(word[16 * index +: 16]));
  endfunction

  // Batches mix full-scale noise, slow phasors with clutter and small values near zero.
  task automatic make_batches();
    real angle;
    real step_angle;
    real amplitude;
    bit [15:0] values [4];
    for (int b = 0; b < BATCHES; b++) begin
      for (int gate = 0; gate < 2; gate++) begin
        amplitude = (b % 3 == 0) ? 30000.0 : (b % 3 == 1) ? 8000.0 : 60.0;
        angle = $urandom_range(6283) / 1000.0;
        step_angle = ($urandom_range(2000) - 1000) / 1000.0;
        for (int p = 0; p < PULSES; p++) begin
          if (b % 4 == 3) begin
            values[2 * gate] = 16'($urandom);
            values[2 * gate + 1] = 16'($urandom);
          end else begin
            values[2 * gate] = 16'($rtoi(amplitude * $cos(angle + step_angle * p)) + 900 * gate);
            values[2 * gate + 1] = 16'($rtoi(amplitude * $sin(angle + step_angle * p)) - 400);
          end
          batch_words[b][p][32 * gate +: 32] = {values[2 * gate + 1], values[2 * gate]};
        end
      end
    end
  endtask

  // Gate 0 (low half of each word) is taken first, then gate 1.
  task automatic make_expected();
    longint x_i [PULSES];
    longint x_q [PULSES];
    bit [31:0] result [PULSES];
    expected_results.delete();
    for (int b = 0; b < BATCHES; b++)
      for (int gate = 0; gate < 2; gate++) begin
        for (int p = 0; p < PULSES; p++) begin
          x_i[p] = half_word(batch_words[b][p], 2 * gate);
          x_q[p] = half_word(batch_words[b][p], 2 * gate + 1);
        end
        lane_pixel(x_i, x_q, config_order, longint'($signed(config_offset)), result);
        foreach (result[p]) expected_results.push_back(result[p]);
      end
  endtask

  task automatic make_hold_pattern(int percent);
    int length;
    int cycle = 0;
    while (cycle < PASS_CYCLES) begin
      length = $urandom_range(1, 24);
      for (int n = 0; n < length && cycle < PASS_CYCLES; n++)
        hold_pattern[cycle++] = ($urandom_range(99) < percent);
    end
  endtask

  // LANE PASS
  // One pass from reset: the configuration, then one batch for each lane_need until the
  // batches run out, each in the given word order. The top answers a need with pulse 0 at the
  // lane port ANSWER_DELAY + 1 edges later, and the pass ends DRAIN_NEEDS needs after the last
  // batch. Every cycle's lane outputs go into the trace.
  task automatic lane_pass(input bit pair, input bit use_hold, input int order [BATCHES][PULSES],
                           output trace_t trace);
    int cycle = 0;
    int batch = 0;
    int word = PULSES;
    int feed_cycle = 0;
    int needs_after = 0;
    int results_seen = 0;
    int run_length = 0;
    int wrong_results = 0;
    bit need_before = 1'b0;
    bit strict = !use_hold;

    trace.delete();
    lane_pair = pair;
    lane_hold = 1'b0;
    reset_partition(3);
    repeat (3) step();

    for (int w = 0; w < CONFIG_WORDS; w++) begin
      cfg_en = 1'b1;
      cfg_addr = 5'(w);
      cfg_data = (w < 24) ? BASIS[w] : (w == 24) ? 16'(config_order) : config_offset;
      step();
    end
    cfg_en = 1'b0;
    cfg_addr = '0;
    cfg_data = '0;

    while (needs_after < DRAIN_NEEDS) begin
      step();
      cycle++;
      if (cycle >= PASS_CYCLES) give_up($sformatf("lane pass did not finish, %0d of %0d batches sent", batch, BATCHES));
      trace.push_back({lane_need, lane_out_valid, lane_out_q, lane_out_i});

      // outputs
      if (lane_need && need_before && strict) report_error("lane_need high for two cycles");
      if (lane_out_valid) begin
        if (results_seen >= expected_results.size())
          report_error($sformatf("lane result %0d beyond the %0d expected", results_seen, expected_results.size()));
        else if ({lane_out_q, lane_out_i} != expected_results[results_seen]) begin
          if (wrong_results < 5)
            report_error($sformatf("lane result %0d (batch %0d gate %0d pulse %0d) is I %0d Q %0d, expected I %0d Q %0d",
                                   results_seen, results_seen / 16, (results_seen / 8) % 2, results_seen % 8,
                                   $signed(lane_out_i), $signed(lane_out_q),
                                   $signed(expected_results[results_seen][15:0]), $signed(expected_results[results_seen][31:16])));
          wrong_results++;
        end
        results_seen++;
        run_length++;
      end else begin
        if (strict && run_length != 0 && run_length != PULSES)
          report_error($sformatf("lane results come in a run of %0d cycles, not 8", run_length));
        run_length = 0;
      end

      // answers
      if (lane_need && !need_before) begin
        if (batch < BATCHES && word == PULSES) begin
          feed_cycle = cycle + ANSWER_DELAY;
          word = 0;
        end else if (batch == BATCHES && word == PULSES) begin
          needs_after++;
        end
      end
      need_before = lane_need;

      lane_in_valid = 1'b0;
      if (word < PULSES && cycle >= feed_cycle) begin
        lane_in_valid = 1'b1;
        lane_in_pulse = 3'(order[batch][word]);
        lane_in_data = batch_words[batch][order[batch][word]];
        word++;
        if (word == PULSES) batch++;
      end
      lane_hold = use_hold && hold_pattern[cycle];
    end
    lane_in_valid = 1'b0;
    lane_hold = 1'b0;
    if (wrong_results > 5) report_error($sformatf("%0d lane results differ from the reference arithmetic", wrong_results));
    if (results_seen != expected_results.size())
      report_error($sformatf("%0d lane results, expected %0d", results_seen, expected_results.size()));
  endtask

  // TRACE COMPARISON
  // Same inputs in another word order must give the same outputs in every cycle. Lane pair 1
  // drains 8 cycles later than lane pair 0 and is compared only where a result is valid.
  function automatic void compare_traces(string what, trace_t expected, trace_t actual, int shift);
    int differences = 0;
    bit [33:0] reference;
    if (expected.size() != actual.size())
      report_error($sformatf("%s: pass lengths differ, %0d and %0d cycles", what, expected.size(), actual.size()));
    for (int t = 0; t < expected.size() && t < actual.size(); t++) begin
      reference = (t >= shift) ? expected[t - shift] : '0;
      if (shift == 0 ? actual[t] != expected[t]
                     : actual[t][33] != expected[t][33] || actual[t][32] != reference[32] ||
                       (reference[32] && actual[t][31:0] != reference[31:0])) begin
        if (differences < 5)
          report_error($sformatf("%s: cycle %0d gives need %0d valid %0d I %0d Q %0d, the reference need %0d valid %0d I %0d Q %0d",
                                 what, t, actual[t][33], actual[t][32], $signed(actual[t][15:0]), $signed(actual[t][31:16]),
                                 expected[t][33], reference[32], $signed(reference[15:0]), $signed(reference[31:16])));
        differences++;
      end
    end
    if (differences != 0) $display("%s: %0d cycles differ", what, differences);
  endfunction

  // LANE TESTS
  // The first pass sends every batch in pulse order. The others send the same batches with
  // pulse 7 never last (batch 0 reversed, the rest shuffled), which the spec allows because the
  // buffer is written at lane_in_pulse and taken only at the boundary.
  task automatic test_lane(bit use_hold);
    int in_order [BATCHES][PULSES];
    int shuffled [BATCHES][PULSES];
    int words [$];
    trace_t first;
    trace_t second;
    trace_t third;

    for (int b = 0; b < BATCHES; b++) begin
      words = {0, 1, 2, 3, 4, 5, 6, 7};
      if (b == 0) words.reverse();
      else begin
        words.shuffle();
        if (words[PULSES - 1] == 7) begin
          words[PULSES - 1] = words[0];
          words[0] = 7;
        end
      end
      for (int p = 0; p < PULSES; p++) begin
        in_order[b][p] = p;
        shuffled[b][p] = words[p];
      end
    end
    make_batches();
    make_expected();
    if (use_hold) make_hold_pattern(35);

    lane_pass(1'b0, use_hold, in_order, first);
    lane_pass(1'b0, use_hold, shuffled, second);
    compare_traces("pulse order against shuffled order", first, second, 0);
    if (!use_hold) begin
      lane_pass(1'b1, use_hold, shuffled, third);
      compare_traces("lane pair 1 against lane pair 0", second, third, PAIR_SHIFT);
    end
    $display("lane passes of %0d cycles, order %0d, offset %0d", first.size(), config_order, $signed(config_offset));
  endtask

  // WATCHDOG AND RUN SELECTION
  initial begin
    #1;
    #(200000.0 * clk_period_ns);
    give_up("watchdog: the run did not finish");
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("order=%d", config_order));
    void'($value$plusargs("offset=%h", config_offset));
    void'($urandom(seed));
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);

    #1;
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    case (test_name)
      "banks": test_banks();
      "lane": test_lane(1'b0);
      "lane_hold": test_lane(1'b1);
      default: report_error($sformatf("unknown test '%s'", test_name));
    endcase
    repeat (10) step();
    end_bench();
  end

endmodule
