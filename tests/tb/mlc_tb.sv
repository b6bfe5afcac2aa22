module mlc_tb;

  // SIZES AND ADDRESSES
  localparam int GROUPS = 7;
  localparam int CONFIGS = 6;
  localparam int GROUP_SAMPLES = 8192;
  localparam int EAST_SAMPLES = 4096;
  localparam int CONFIG_WORDS = 27;
  localparam int ERROR_LIMIT = 20;
  localparam int PERIODS = 6;                   // groups after the first in the AHB reset run
  localparam int COMMIT_WATCH = 200;             // COMMIT reads after each refused COMMIT write
  localparam real HCLK_PERIOD_NS = 16.0;
  localparam real DRIVE_DELAY_NS = 1.0;          // inputs change this long after the sampling edge
  localparam bit [7:0] BASIS_LAST_ADDRESS = 8'h5C;
  localparam bit [7:0] ORDER_ADDRESS = 8'h60;
  localparam bit [7:0] COMMIT_ADDRESS = 8'h6C;
  localparam bit [7:0] STATUS_ADDRESS = 8'h70;
  localparam bit [1:0] IDLE = 2'b00;
  localparam bit [1:0] NONSEQ = 2'b10;
  localparam bit [1:0] SEQ = 2'b11;

  typedef enum int {OKAY, ERROR, EITHER} response_t;

  typedef struct {
    bit        write;
    bit [7:0]  address;
    bit [2:0]  size;
    bit [31:0] data;
    bit        select;
    bit [1:0]  trans;
    response_t response;
    int        other_wait;                        // wait states of another slave, for hsel low
  } bus_op_t;

  typedef struct {
    bit        done;
    bit        error;
    bit [31:0] data;
  } bus_result_t;

  typedef struct {
    int group;
    int count;
    int first_at;
    int last_at;
    bit good;                                     // the writer must store it as a good group
    int configs;                                  // configurations the group may use, one bit each
    bit or_previous;                              // the previous group's configuration is also accepted
    int gap_percent;
  } west_job_t;

  typedef struct {
    int     job;
    longint last_cycle;
  } stored_group_t;

  // CLOCKS AND RESETS
  real clk_period_ns = 8.695;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 8.695;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #5.3;
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  end

  // DEVICE UNDER TEST
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [17:0] scan_in = '0;
  wire  [17:0] scan_out;
  logic        w_valid = 1'b0;
  wire         w_ready;
  logic [15:0] w_i = '0;
  logic [15:0] w_q = '0;
  logic        w_first = 1'b0;
  logic        w_last = 1'b0;
  wire         e_valid;
  logic        e_ready = 1'b0;
  wire  [15:0] e_i;
  wire  [15:0] e_q;
  wire         e_first;
  wire         e_last;
  logic        hsel = 1'b0;
  logic        hwrite = 1'b0;
  wire         hready;
  logic [7:0]  haddr = '0;
  logic [1:0]  htrans = IDLE;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;

  // The bus ready comes from whichever slave is in its data phase. Transfers with hsel low go
  // to another slave that can insert wait states.
  logic other_phase = 1'b0;
  logic other_ready = 1'b1;

  assign hready = other_phase ? other_ready : hreadyout;

  mlc_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .w_valid   (w_valid),
    .w_ready   (w_ready),
    .w_i       (w_i),
    .w_q       (w_q),
    .w_first   (w_first),
    .w_last    (w_last),
    .e_valid   (e_valid),
    .e_ready   (e_ready),
    .e_i       (e_i),
    .e_q       (e_q),
    .e_first   (e_first),
    .e_last    (e_last),
    .hsel      (hsel),
    .hwrite    (hwrite),
    .hready    (hready),
    .haddr     (haddr),
    .htrans    (htrans),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  // VECTORS
  logic [31:0] west_vectors [GROUPS * GROUP_SAMPLES];
  logic [31:0] east_vectors [GROUPS * CONFIGS * EAST_SAMPLES];
  logic [31:0] config_vectors [CONFIGS * CONFIG_WORDS];
  int vectors_missing = 0;

  // A missing or short file must fail the run, and $readmemh alone only warns, so the last
  // word of each file's range is preset to a marker that the file must overwrite.
  localparam bit [31:0] UNREAD = 32'hDEAD_BEEF;

  function automatic void read_vectors(string name, int first, int last, int kind);
    bit [31:0] word;
    case (kind)
      0: begin
        west_vectors[last] = UNREAD;
        $readmemh(name, west_vectors, first, last);
        word = west_vectors[last];
      end
      1: begin
        east_vectors[last] = UNREAD;
        $readmemh(name, east_vectors, first, last);
        word = east_vectors[last];
      end
      default: begin
        config_vectors[last] = UNREAD;
        $readmemh(name, config_vectors, first, last);
        word = config_vectors[last];
      end
    endcase
    if (word == UNREAD) begin
      $display("ERROR %s is missing or short", name);
      vectors_missing++;
    end
  endfunction

  task automatic load_vectors();
    int first;
    for (int g = 0; g < GROUPS; g++) begin
      first = g * GROUP_SAMPLES;
      read_vectors($sformatf("tests/cases/groups/g%0d_in.hex", g), first, first + GROUP_SAMPLES - 1, 0);
      for (int c = 0; c < CONFIGS; c++) begin
        first = (g * CONFIGS + c) * EAST_SAMPLES;
        read_vectors($sformatf("tests/cases/expect/g%0d_c%0d.hex", g, c), first, first + EAST_SAMPLES - 1, 1);
      end
    end
    for (int c = 0; c < CONFIGS; c++) begin
      first = c * CONFIG_WORDS;
      read_vectors($sformatf("tests/cases/configs/c%0d.hex", c), first, first + CONFIG_WORDS - 1, 2);
    end
  endtask

  // BENCH STATE
  string test_name = "";
  int seed = 1;
  int error_count = 0;
  bit armed = 1'b0;
  longint clk_cycle = 0;

  always @(posedge clk) clk_cycle <= clk_cycle + 1;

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

  // REGISTER MAP
  function automatic bit [15:0] register_mask(int word);
    if (word == 24) return 16'h0003;
    return 16'hFFFF;
  endfunction

  function automatic bit [15:0] default_word(int word);
    if (word < 8) return 16'h2D41;
    if (word == 26) return 16'h2000;
    return 16'h0000;
  endfunction

  function automatic bit [15:0] config_word(int config_index, int word);
    return config_vectors[config_index * CONFIG_WORDS + word][15:0] & register_mask(word);
  endfunction

  function automatic response_t map_response(bit [7:0] address, bit [2:0] size);
    if (size > 3'd2) return ERROR;
    if (size == 3'd1 && address[0]) return ERROR;
    if (size == 3'd2 && address[1:0] != 2'b00) return ERROR;
    if (address > STATUS_ADDRESS + 8'd3) return ERROR;
    return OKAY;
  endfunction

  bit [15:0] shadow [CONFIG_WORDS];

  function automatic void shadow_defaults();
    for (int w = 0; w < CONFIG_WORDS; w++) shadow[w] = default_word(w);
  endfunction

  // AHB MASTER
  bus_op_t bus_ops[$];
  bus_result_t bus_results[$];
  int bus_completed = 0;

  function automatic bus_op_t bus_op(bit write, bit [7:0] address, bit [31:0] data = 32'h0,
                                     bit [2:0] size = 3'd2, response_t response = OKAY);
    bus_op_t op;
    op.write = write;
    op.address = address;
    op.size = size;
    op.data = data;
    op.select = 1'b1;
    op.trans = NONSEQ;
    op.response = response;
    op.other_wait = 0;
    return op;
  endfunction

  function automatic void bus_drive_address(int index);
    if (index < bus_ops.size()) begin
      hsel = bus_ops[index].select;
      htrans = bus_ops[index].trans;
      haddr = bus_ops[index].address;
      hwrite = bus_ops[index].write;
      hsize = bus_ops[index].size;
    end else begin
      hsel = 1'b0;
      htrans = IDLE;
      hwrite = 1'b0;
    end
  endfunction

  function automatic void bus_check_response(int index);
    string kind;
    if (!bus_ops[index].select) return;
    kind = bus_ops[index].write ? "write" : "read";
    if (bus_ops[index].response == OKAY && bus_results[index].error)
      report_error($sformatf("AHB %s 0x%02h size %0d: ERROR response, OKAY expected",
                             kind, bus_ops[index].address, bus_ops[index].size));
    if (bus_ops[index].response == ERROR && !bus_results[index].error)
      report_error($sformatf("AHB %s 0x%02h size %0d: OKAY response, ERROR expected",
                             kind, bus_ops[index].address, bus_ops[index].size));
  endfunction

  // The master runs as one process serving requests, because Verilator would otherwise copy its
  // loop into every caller. A request made at a drive point starts in the same cycle.
  bit bus_start = 1'b0;
  bit bus_at_drive_point = 1'b0;
  bit bus_watch = 1'b0;                          // watch the load instead of running bus_ops
  int watch_after_open = 0;
  int watch_limit = 0;
  int watch_open_at = -1;
  int watch_open_cycles = 0;

  initial begin : ahb_master
    int address_index;
    int data_index;
    int n;
    int other_left;
    bit [31:0] next_data;
    bus_result_t empty;
    empty.done = 1'b0;
    empty.error = 1'b0;
    empty.data = 32'h0;
    forever begin
      wait (bus_start);
      if (!bus_at_drive_point) begin
        @(posedge hclk);
        #(DRIVE_DELAY_NS);
      end
      if (bus_watch) begin

        // COMMIT read every cycle until the load has been open watch_after_open cycles, or has
        // closed again when that is negative, or has not opened within watch_limit cycles.
        watch_open_at = -1;
        watch_open_cycles = 0;
        hsel = 1'b1;
        htrans = NONSEQ;
        haddr = COMMIT_ADDRESS;
        hwrite = 1'b0;
        hsize = 3'd2;
        n = 0;
        forever begin
          @(posedge hclk);
          if (n > 0) begin
            if (hrdata[1]) begin
              if (watch_open_at < 0) watch_open_at = n;
              watch_open_cycles++;
            end
            if (watch_after_open >= 0 && watch_open_at >= 0 && n - watch_open_at >= watch_after_open) break;
            if (watch_after_open < 0 && watch_open_at >= 0 && !hrdata[1]) break;
            if (watch_open_at < 0 && n >= watch_limit) break;
          end
          n++;
          #(DRIVE_DELAY_NS);
        end
        #(DRIVE_DELAY_NS);
        hsel = 1'b0;
        htrans = IDLE;
      end else begin

        // bus_ops back to back, pipelined
        bus_results.delete();
        for (int k = 0; k < bus_ops.size(); k++) bus_results.push_back(empty);
        bus_completed = 0;
        address_index = 0;
        data_index = -1;
        next_data = 32'h0;
        other_left = 0;
        bus_drive_address(address_index);
        while (data_index >= 0 || address_index < bus_ops.size()) begin
          @(posedge hclk);
          if (!hresetn) begin
            #(DRIVE_DELAY_NS);
            bus_drive_address(bus_ops.size());
            other_phase = 1'b0;
            other_ready = 1'b1;
            break;
          end
          if (hready) begin
            if (data_index >= 0) begin
              bus_results[data_index].done = 1'b1;
              bus_results[data_index].error = hresp;
              bus_results[data_index].data = hrdata;
              bus_check_response(data_index);
              bus_completed++;
            end
            data_index = -1;
            if (address_index < bus_ops.size()) begin
              if (bus_ops[address_index].trans[1]) begin
                data_index = address_index;
              end else begin
                bus_results[address_index].done = 1'b1;
                bus_completed++;
              end
              next_data = bus_ops[address_index].data;
              address_index++;
            end
            other_left = data_index >= 0 && !bus_ops[data_index].select ? bus_ops[data_index].other_wait : 0;
            #(DRIVE_DELAY_NS);
            if (data_index >= 0) hwdata = next_data;
            other_phase = data_index >= 0 && !bus_ops[data_index].select;
            other_ready = other_left == 0;
            bus_drive_address(address_index);
          end else if (other_phase) begin
            other_left--;
            #(DRIVE_DELAY_NS);
            other_ready = other_left == 0;
          end
        end
        other_phase = 1'b0;
        other_ready = 1'b1;
      end
      bus_start = 1'b0;
    end
  end

  task automatic bus_run(bit at_drive_point = 1'b0);
    bus_at_drive_point = at_drive_point;
    bus_watch = 1'b0;
    bus_start = 1'b1;
    wait (!bus_start);
  endtask

  task automatic watch_load(int after_open, int limit, bit at_drive_point = 1'b1);
    watch_after_open = after_open;
    watch_limit = limit;
    bus_at_drive_point = at_drive_point;
    bus_watch = 1'b1;
    bus_start = 1'b1;
    wait (!bus_start);
  endtask

  task automatic bus_read(bit [7:0] address, output bit [31:0] data, input response_t response = OKAY);
    bus_ops.delete();
    bus_ops.push_back(bus_op(1'b0, address, 32'h0, 3'd2, response));
    bus_run();
    data = bus_results[0].data;
  endtask

  // AHB PROTOCOL CHECKS
  bit bus_data_phase = 1'b0;
  bit bus_error_first = 1'b0;

  always @(posedge hclk) begin
    if (armed) begin
      if (!hresetn) begin
        if (!hreadyout || hresp) report_error("AHB: hreadyout low or hresp high in reset");
        bus_data_phase = 1'b0;
        bus_error_first = 1'b0;
      end else begin
        if (!hreadyout && !hresp) report_error("AHB: wait state without an ERROR response");
        if (!hreadyout && bus_error_first) report_error("AHB: first ERROR cycle repeated");
        if (hreadyout && hresp && !bus_error_first) report_error("AHB: ERROR ends without its first cycle");
        if (hreadyout && !hresp && bus_error_first) report_error("AHB: ERROR response cut after one cycle");
        if ((!hreadyout || hresp) && !bus_data_phase) report_error("AHB: response with no transfer in its data phase");
        bus_error_first = !hreadyout && hresp;
        if (hready) bus_data_phase = hsel && htrans[1];
      end
    end
  end

  // REGISTER ACCESS
  task automatic program_config(int config_index);
    bus_ops.delete();
    for (int w = 0; w < CONFIG_WORDS; w++) begin
      bus_ops.push_back(bus_op(1'b1, 8'(4 * w), {16'h0, config_word(config_index, w)}));
      shadow[w] = config_word(config_index, w);
    end
    bus_run();
  endtask

  // COMMIT is refused while a load is open, so it is repeated until taken.
  task automatic commit_config(output int refused);
    refused = 0;
    forever begin
      bus_ops.delete();
      bus_ops.push_back(bus_op(1'b1, COMMIT_ADDRESS, 32'h1, 3'd2, EITHER));
      bus_run();
      if (!bus_results[0].error) return;
      refused++;
      if (refused > 200) give_up("COMMIT refused for 200 attempts");
    end
  endtask

  // poll COMMIT
  task automatic poll_commit(bit [31:0] mask, bit [31:0] match, int limit, string what);
    int cycles;
    cycles = 0;
    forever begin
      bus_ops.delete();
      for (int n = 0; n < 4; n++) bus_ops.push_back(bus_op(1'b0, COMMIT_ADDRESS));
      bus_run();
      foreach (bus_results[n]) begin
        if ((bus_results[n].data & mask) == match) return;
      end
      cycles += 5;
      if (cycles > limit) give_up($sformatf("timeout waiting for %s", what));
    end
  endtask

  // A pending COMMIT clears when the load opens, so COMMIT reading 0 means the load is over.
  task automatic wait_load_closed();
    poll_commit(32'h3, 32'h0, 2000, "the configuration load to close");
  endtask

  task automatic wait_load_after_reset();
    poll_commit(32'h2, 32'h2, 2000, "the configuration load after core reset");
    poll_commit(32'h3, 32'h0, 2000, "the configuration load after core reset to close");
  endtask

  task automatic check_status(bit expected, string when);
    bit [31:0] data;
    bus_read(STATUS_ADDRESS, data);
    if (data !== {31'h0, expected})
      report_error($sformatf("%s: STATUS reads 0x%08h, expected TAG_ERROR %0d", when, data, expected));
  endtask

  // read back every register
  task automatic check_registers(string when, bit pending, bit tag_error);
    bus_ops.delete();
    for (int w = 0; w < CONFIG_WORDS; w++) bus_ops.push_back(bus_op(1'b0, 8'(4 * w)));
    bus_ops.push_back(bus_op(1'b0, COMMIT_ADDRESS));
    bus_ops.push_back(bus_op(1'b0, STATUS_ADDRESS));
    bus_run();
    for (int w = 0; w < CONFIG_WORDS; w++) begin
      if (bus_results[w].data !== {16'h0, shadow[w]})
        report_error($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h",
                               when, 4 * w, bus_results[w].data, {16'h0, shadow[w]}));
    end
    if (bus_results[CONFIG_WORDS].data[31:2] != 0 || bus_results[CONFIG_WORDS].data[0] != pending)
      report_error($sformatf("%s: COMMIT reads 0x%08h, expected pending %0d",
                             when, bus_results[CONFIG_WORDS].data, pending));
    if (bus_results[CONFIG_WORDS + 1].data !== {31'h0, tag_error})
      report_error($sformatf("%s: STATUS reads 0x%08h, expected 0x%08h",
                             when, bus_results[CONFIG_WORDS + 1].data, tag_error));
  endtask

  // WEST SOURCE
  west_job_t jobs[$];
  int job_accepted[$];
  bit job_stored[$];
  longint job_last_cycle[$];
  int west_queue[$];
  int source_tag_job = -1;                         // job and index of the sample on the port
  int source_tag_index = 0;
  bit source_busy = 1'b0;

  function automatic int queue_job(int group, int configs, int count = GROUP_SAMPLES, int first_at = 0,
                                   int last_at = GROUP_SAMPLES - 1, bit good = 1'b1,
                                   bit or_previous = 1'b0, int gap_percent = 0);
    west_job_t job;
    job.group = group;
    job.count = count;
    job.first_at = first_at;
    job.last_at = last_at;
    job.good = good;
    job.configs = configs;
    job.or_previous = or_previous;
    job.gap_percent = gap_percent;
    jobs.push_back(job);
    job_accepted.push_back(0);
    job_stored.push_back(1'b0);
    job_last_cycle.push_back(0);
    west_queue.push_back(jobs.size() - 1);
    return jobs.size() - 1;
  endfunction

  initial begin : west_source
    int job;
    int index;
    int gap_left;
    bit accepted;
    job = -1;
    index = 0;
    gap_left = 0;
    forever begin
      @(posedge clk);
      accepted = w_valid && w_ready;
      if (accepted) index++;
      if (job >= 0 && index >= jobs[job].count) job = -1;
      if (job < 0 && west_queue.size() > 0) begin
        job = west_queue.pop_front();
        index = 0;
      end
      source_busy = job >= 0;
      #(DRIVE_DELAY_NS);
      if (job < 0) begin
        w_valid = 1'b0;
        w_first = 1'b0;
        w_last = 1'b0;
      end else if (!w_valid || accepted) begin
        if (gap_left == 0 && jobs[job].gap_percent > 0 && $urandom_range(2999) == 0)
          gap_left = $urandom_range(200, 40);
        if (gap_left == 0 && $urandom_range(99) < jobs[job].gap_percent) gap_left = 1;
        if (gap_left > 0) begin
          gap_left--;
          w_valid = 1'b0;
        end else begin
          w_valid = 1'b1;
          {w_q, w_i} = west_vectors[jobs[job].group * GROUP_SAMPLES + index];
          w_first = index == jobs[job].first_at;
          w_last = index == jobs[job].last_at;
          source_tag_job = job;
          source_tag_index = index;
        end
      end
    end
  end

  // WRITER MODEL
  stored_group_t stored_groups[$];
  bit writer_in_group = 1'b0;
  int writer_count = 0;
  int writer_job = -1;
  int writer_start = 0;
  bit writer_mixed = 1'b0;
  bit expected_tag_error = 1'b0;
  int discards = 0;
  longint west_stall_cycles = 0;

  function automatic void writer_discard(string reason);
    expected_tag_error = 1'b1;
    writer_in_group = 1'b0;
    discards++;
    $display("[%0.1f ns] west: group discarded (%s)", $realtime, reason);
  endfunction

  function automatic void writer_accept(int job, int index, bit first, bit last);
    stored_group_t entry;
    job_accepted[job] = index + 1;
    if (first) begin
      if (writer_in_group) writer_discard($sformatf("w_first at count %0d", writer_count + 1));
      writer_in_group = 1'b1;
      writer_count = 0;
      writer_job = job;
      writer_start = index;
      writer_mixed = 1'b0;
      if (last) writer_discard("w_first with w_last");
    end else if (writer_in_group) begin
      writer_count++;
      if (job != writer_job || index != writer_start + writer_count) writer_mixed = 1'b1;
      if (last && writer_count < GROUP_SAMPLES - 1) begin
        writer_discard($sformatf("w_last at count %0d", writer_count));
      end else if (writer_count == GROUP_SAMPLES - 1) begin
        writer_in_group = 1'b0;
        if (!last) begin
          writer_discard("no w_last at count 8191");
        end else if (writer_mixed || writer_start != 0) begin
          report_error("bench: a good group does not come from one whole vector file");
        end else begin
          if (!jobs[job].good) report_error($sformatf("bench: job %0d stored although planned as bad", job));
          job_stored[job] = 1'b1;
          job_last_cycle[job] = clk_cycle;
          entry.job = job;
          entry.last_cycle = clk_cycle;
          stored_groups.push_back(entry);
        end
      end
    end
  endfunction

  always @(posedge clk) begin
    if (armed && w_valid && w_ready) writer_accept(source_tag_job, source_tag_index, w_first, w_last);
    if (armed && rst_n && w_valid && !w_ready) west_stall_cycles++;
  end

  // EAST SINK
  int east_ready_percent = 100;
  bit east_hold = 1'b0;

  always @(posedge clk) e_ready <= !east_hold && ($urandom_range(99) < east_ready_percent);

  // EAST SCOREBOARD
  bit east_active = 1'b0;
  int east_job = -1;
  int east_index = 0;
  int east_candidates = 0;                         // configurations that still match
  int east_offered = 0;
  longint east_last_cycle = 0;
  bit east_reported = 1'b0;
  bit east_tag_reported = 1'b0;
  int previous_configs = 0;
  int groups_started = 0;
  int groups_done = 0;
  longint worst_group_cycles = 0;
  int bad_index [CONFIGS];
  bit [31:0] bad_got [CONFIGS];
  bit [31:0] bad_expected [CONFIGS];

  function automatic string config_list(int configs);
    string text;
    text = "";
    for (int c = 0; c < CONFIGS; c++) if (configs[c]) text = {text, $sformatf(" c%0d", c)};
    return text;
  endfunction

  function automatic void east_accept(bit [31:0] value, bit first, bit last);
    stored_group_t entry;
    bit [31:0] expected;
    string text;
    if (!east_active) begin
      if (!first) begin
        report_error($sformatf("east sample 0x%08h outside a group without e_first", value));
        return;
      end
      east_active = 1'b1;
      east_index = 0;
      east_reported = 1'b0;
      east_tag_reported = 1'b0;
      groups_started++;
      for (int c = 0; c < CONFIGS; c++) bad_index[c] = -1;
      if (stored_groups.size() == 0) begin
        report_error("east group starts although no good group is stored");
        east_job = -1;
        east_candidates = 0;
      end else begin
        entry = stored_groups.pop_front();
        east_job = entry.job;
        east_last_cycle = entry.last_cycle;
        east_candidates = jobs[east_job].configs;
        if (jobs[east_job].or_previous) east_candidates |= previous_configs;
      end
      east_offered = east_candidates;
    end else if (first && !east_tag_reported) begin
      report_error($sformatf("e_first on east sample %0d", east_index));
      east_tag_reported = 1'b1;
    end
    if (last != (east_index == EAST_SAMPLES - 1) && !east_tag_reported) begin
      report_error($sformatf("e_last is %0d on east sample %0d", last, east_index));
      east_tag_reported = 1'b1;
    end
    if (east_job >= 0) begin
      for (int c = 0; c < CONFIGS; c++) begin
        if (east_candidates[c]) begin
          expected = east_vectors[(jobs[east_job].group * CONFIGS + c) * EAST_SAMPLES + east_index];
          if (expected != value) begin
            east_candidates[c] = 1'b0;
            bad_index[c] = east_index;
            bad_got[c] = value;
            bad_expected[c] = expected;
          end
        end
      end
      if (east_candidates == 0 && !east_reported) begin
        east_reported = 1'b1;
        text = "";
        for (int c = 0; c < CONFIGS; c++)
          if (east_offered[c])
            text = {text, $sformatf(" [c%0d: sample %0d is 0x%08h, expected 0x%08h]",
                                    c, bad_index[c], bad_got[c], bad_expected[c])};
        report_error($sformatf("east group %0d (g%0d) matches none of%s:%s",
                               groups_started - 1, jobs[east_job].group, config_list(east_offered), text));
      end
    end
    east_index++;
    if (east_index == EAST_SAMPLES) begin
      east_active = 1'b0;
      groups_done++;
      if (east_job >= 0 && east_candidates != 0) begin
        if (clk_cycle - east_last_cycle > worst_group_cycles) worst_group_cycles = clk_cycle - east_last_cycle;
        $display("[%0.1f ns] east group %0d (g%0d) matches%s, %0d cycles from w_last to e_last",
                 $realtime, groups_started - 1, jobs[east_job].group, config_list(east_candidates),
                 clk_cycle - east_last_cycle);
      end
      previous_configs = east_candidates;
    end
  endfunction

  always @(posedge clk) begin
    if (armed && rst_n && e_valid && e_ready) east_accept({e_q, e_i}, e_first, e_last);
  end

  // CORE RESET EFFECTS
  bit core_reset_seen = 1'b0;

  always @(negedge rst_n) begin
    if (armed) begin
      if (east_active) $display("[%0.1f ns] core reset drops east group %0d at sample %0d",
                                $realtime, groups_started - 1, east_index);
      if (stored_groups.size() > 0) $display("[%0.1f ns] core reset drops %0d stored groups",
                                             $realtime, stored_groups.size());
      east_active = 1'b0;
      stored_groups.delete();
      writer_in_group = 1'b0;
      expected_tag_error = 1'b0;
      core_reset_seen = 1'b1;
    end
  end

  // PORT PROTOCOL CHECKS
  bit east_stalled = 1'b0;
  bit [33:0] east_stalled_value = '0;

  always @(posedge clk) begin
    if (armed) begin
      if (!rst_n && w_ready) report_error("w_ready high in core reset");
      if (!rst_n && e_valid) report_error("e_valid high in core reset");
      if (east_stalled && rst_n && !core_reset_seen) begin
        if (!e_valid) report_error("e_valid dropped before its transfer");
        else if ({e_first, e_last, e_q, e_i} != east_stalled_value) report_error("east outputs changed while stalled");
      end
      east_stalled = rst_n && e_valid && !e_ready;
      east_stalled_value = {e_first, e_last, e_q, e_i};
      core_reset_seen = 1'b0;
    end
  end

  // WAITS
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_accepted(int job, int count, int limit);
    int n;
    n = 0;
    while (job_accepted[job] < count) begin
      @(posedge clk);
      n++;
      if (n > limit) give_up($sformatf("timeout waiting for sample %0d of job %0d", count, job));
    end
  endtask

  task automatic wait_started(int count, int limit);
    int n;
    n = 0;
    while (groups_started < count) begin
      @(posedge clk);
      n++;
      if (n > limit) give_up($sformatf("timeout waiting for east group %0d to start", count - 1));
    end
  endtask

  task automatic wait_done(int count, int limit);
    int n;
    n = 0;
    while (groups_done < count) begin
      @(posedge clk);
      n++;
      if (n > limit) give_up($sformatf("timeout waiting for east group %0d to finish", count - 1));
    end
  endtask

  task automatic wait_east_sample(int number, int index, int limit);
    int n;
    n = 0;
    while (!(groups_done > number || (east_active && groups_started == number + 1 && east_index >= index))) begin
      @(posedge clk);
      n++;
      if (n > limit) give_up($sformatf("timeout waiting for sample %0d of east group %0d", index, number));
    end
  endtask

  // all sent and all out
  task automatic wait_idle(int limit);
    int n;
    int quiet;
    n = 0;
    quiet = 0;
    while (quiet < 4) begin
      @(posedge clk);
      if (west_queue.size() == 0 && !source_busy && stored_groups.size() == 0 && !east_active) quiet++;
      else quiet = 0;
      n++;
      if (n > limit) begin
        give_up($sformatf("timeout with %0d jobs queued, %0d groups stored, east %s",
                          west_queue.size(), stored_groups.size(), east_active ? "in a group" : "idle"));
      end
    end
    for (int j = 0; j < jobs.size(); j++)
      if (jobs[j].good && !job_stored[j]) report_error($sformatf("job %0d (g%0d) was never stored as a good group", j, jobs[j].group));
  endtask

  // RESET SEQUENCES
  task automatic assert_core_reset();
    @(posedge clk);
    #(clk_period_ns * 0.4);
    rst_n = 1'b0;
    #0.1;
    if (w_ready || e_valid) report_error("w_ready or e_valid still high just after rst_n falls");
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #(DRIVE_DELAY_NS);
    rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset(int cycles);
    assert_core_reset();
    repeat (cycles - 1) @(posedge clk);
    release_core_reset();
  endtask

  // Both resets together; the registers are programmed and committed while the core is still in
  // reset, so the first load after the core reset already carries that configuration.
  task automatic bring_up(int config_index);
    int refused;
    shadow_defaults();
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (2) @(posedge clk);
    armed = 1'b1;
    repeat (3) @(posedge hclk);
    #(DRIVE_DELAY_NS);
    hresetn = 1'b1;
    if (config_index != 0) begin
      program_config(config_index);
      commit_config(refused);
      if (refused != 0) report_error("COMMIT refused while the core is in reset");
    end
    release_core_reset();
    wait_load_after_reset();
  endtask

  // WORKLOAD
  task automatic test_workload();
    int job;
    bring_up(1);
    for (int n = 0; n < 4; n++) job = queue_job(n, 1 << 1);
    wait_idle(6 * GROUP_SAMPLES);
    $display("west stall cycles %0d", west_stall_cycles);
    $display("FIGURE group_cycles %0d", worst_group_cycles);
    if (worst_group_cycles > longint'(GROUP_SAMPLES))
      report_error($sformatf("group_cycles %0d exceeds %0d", worst_group_cycles, GROUP_SAMPLES));
    check_status(1'b0, "after the workload");
  endtask

  // BACK-PRESSURE
  // The east hold starts while the first group is still being read and covers the second
  // group's w_last, so both buffers are taken and w_ready must stay low.
  task automatic test_backpressure();
    int first;
    int second;
    int job;
    bring_up(3);
    east_ready_percent = 35;
    first = queue_job(3, 1 << 3, .gap_percent(25));
    second = queue_job(4, 1 << 3, .gap_percent(25));
    job = queue_job(5, 1 << 3, .gap_percent(25));
    job = queue_job(0, 1 << 3, .gap_percent(5));
    wait_accepted(second, 7000, 4 * GROUP_SAMPLES);
    if (!(east_active && east_job == first))
      report_error("bench: the east hold does not overlap the first group's output");
    east_hold = 1'b1;
    for (int n = 0; n < 3000; n++) begin
      @(posedge clk);
      if (job_stored[second] && clk_cycle > job_last_cycle[second] + 8 && w_ready) begin
        report_error("w_ready high while one group is stored and the other is being read");
        break;
      end
    end
    if (!job_stored[second]) report_error("bench: the second group's w_last fell outside the east hold");
    east_hold = 1'b0;
    east_ready_percent = 70;
    wait_started(3, 6 * GROUP_SAMPLES);
    east_ready_percent = 95;
    wait_idle(8 * GROUP_SAMPLES);
    check_status(1'b0, "after back-pressure");
  endtask

  // CORE RESET
  task automatic test_core_reset();
    int job;
    int cut;
    bring_up(2);
    job = queue_job(0, 1 << 2);
    cut = queue_job(1, 0, .good(1'b0));
    job = queue_job(2, 1 << 2);

    // mid-fill
    wait_accepted(cut, 7000, 3 * GROUP_SAMPLES);
    if (east_active) $display("note: the mid-fill reset also lands in an east group");
    pulse_core_reset(4);

    // mid-read, next group offered at release
    wait_east_sample(1, 2000, 4 * GROUP_SAMPLES);
    if (source_busy) report_error("bench: west still busy at the mid-read reset");
    assert_core_reset();
    job = queue_job(3, 1 << 2);
    repeat (5) @(posedge clk);
    release_core_reset();
    wait_idle(4 * GROUP_SAMPLES);

    // short pulses during the load
    pulse_core_reset(3);
    wait_cycles(12);
    pulse_core_reset(1);
    wait_cycles(40);
    assert_core_reset();
    job = queue_job(4, 1 << 2);
    repeat (1) @(posedge clk);
    release_core_reset();
    wait_idle(4 * GROUP_SAMPLES);
    check_status(1'b0, "after core resets");
  endtask

  // AHB RESET
  int sweep_repeats = 0;
  int sweep_open = 0;

  // hresetn comes after write cut_after of the programming, or after_open cycles into the load,
  // or before_open cycles after the COMMIT. When no load opens at all, a kept copy is still
  // waiting for the next group and staging_waiting is set.
  task automatic ahb_reset_repeat(int config_index, int cut_after, int after_open, int before_open,
                                  int width, bit mid_cycle, bit first_write, output bit staging_waiting);
    int refused;
    bit [15:0] value;
    string place;
    sweep_repeats++;
    staging_waiting = 1'b0;
    if (cut_after >= 0) begin
      bus_ops.delete();
      for (int w = 0; w <= cut_after; w++) bus_ops.push_back(bus_op(1'b1, 8'(4 * w), {16'h0, config_word(config_index, w)}));
      bus_run();
      place = $sformatf("after write %0d", cut_after);
    end else begin
      program_config(config_index);
      commit_config(refused);
      if (after_open >= 0) begin
        watch_load(after_open, 24);
        staging_waiting = watch_open_at < 0;
        if (!staging_waiting) sweep_open++;
        place = staging_waiting ? "with no load opening" : $sformatf("%0d cycles into the load", after_open);
      end else begin
        repeat (before_open) @(posedge hclk);
        #(DRIVE_DELAY_NS);
        place = $sformatf("%0d cycles after COMMIT", before_open);
      end
    end
    if (mid_cycle) #($urandom_range(12000, 500) * 0.001);
    hresetn = 1'b0;
    repeat (width) @(posedge hclk);
    #(DRIVE_DELAY_NS);
    hresetn = 1'b1;
    shadow_defaults();
    bus_ops.delete();
    if (first_write) begin
      value = 16'($urandom);
      bus_ops.push_back(bus_op(1'b1, BASIS_LAST_ADDRESS, {16'($urandom), value}));
      shadow[23] = value;
    end else begin
      bus_ops.push_back(bus_op(1'b0, 8'h00));
    end
    bus_run(1'b1);
    if (!first_write && bus_results[0].data != 32'h2D41)
      report_error($sformatf("first read after hresetn returns 0x%08h", bus_results[0].data));
    $display("[%0.1f ns] AHB reset %0d: %s, %0d hclk cycles wide", $realtime, sweep_repeats, place, width);
    check_registers($sformatf("after AHB reset %0d", sweep_repeats), 1'b0, 1'b0);
  endtask

  // Group 1 follows a plain load, which also measures how long the load stays open. Groups 2 to 5
  // follow resets at every cycle of a load, from its first cycle until one load is kept. Group 6
  // follows resets between COMMIT and the load opening, which may leave the defaults loaded.
  task automatic test_ahb_reset();
    int job [PERIODS + 1];
    int config_index;
    int last;
    int refused;
    int open_at;
    int open_cycles;
    bit staging_waiting;
    bring_up(1);
    job[0] = queue_job(0, 1 << 1);
    job[1] = queue_job(1, 1 << 2);
    for (int k = 2; k <= PERIODS; k++) begin
      config_index = (k % 2 == 1) ? 2 : 3;
      job[k] = queue_job(k % GROUPS, 1 << config_index, .or_previous(1'b1));
      if (k == PERIODS) jobs[job[k]].configs |= 1;
    end

    // plain load, then an idle reset
    wait_started(1, 3 * GROUP_SAMPLES);
    program_config(2);
    commit_config(refused);
    watch_load(-1, 40);
    open_at = watch_open_at;
    open_cycles = watch_open_cycles;
    if (open_at < 0) give_up("no load opens after COMMIT");
    $display("load seen open %0d hclk cycles after COMMIT, for %0d cycles", open_at, open_cycles);
    ahb_reset_repeat(3, CONFIG_WORDS - 1, -1, -1, 2, 1'b1, 1'b1, staging_waiting);

    // resets inside the load
    for (int k = 2; k < PERIODS; k++) begin
      config_index = (k % 2 == 1) ? 2 : 3;
      wait_started(k, 3 * GROUP_SAMPLES);
      ahb_reset_repeat(config_index, (k * 7) % CONFIG_WORDS, -1, -1, 1, 1'b0, 1'b0, staging_waiting);
      for (int offset = 0; offset <= open_cycles + 2 && job_accepted[job[k]] < 5000; offset++) begin
        ahb_reset_repeat(config_index, -1, offset, -1, 1 + (k % 3), offset % 2 == 1, (offset / 2) % 2 == 1,
                         staging_waiting);
        if (staging_waiting) break;
      end
    end

    // resets before the load opens
    wait_started(PERIODS, 3 * GROUP_SAMPLES);
    for (int cycles = 0; cycles <= open_at + 1 && job_accepted[job[PERIODS]] < 5000; cycles++)
      ahb_reset_repeat(3, -1, -1, cycles, 1 + cycles % 2, 1'b1, cycles % 2 == 1, staging_waiting);
    wait_done(PERIODS + 1, 3 * GROUP_SAMPLES);
    $display("AHB resets: %0d, %0d of them inside a load", sweep_repeats, sweep_open);

    // clean COMMIT afterwards
    config_index = 1;
    for (int n = 0; n < CONFIGS && previous_configs[config_index]; n++) config_index = (config_index + 1) % CONFIGS;
    program_config(config_index);
    commit_config(refused);
    wait_load_closed();
    last = queue_job(5, 1 << config_index);
    wait_idle(3 * GROUP_SAMPLES);
    check_registers("at the end", 1'b0, 1'b0);
  endtask

  // TAG ERRORS
  task automatic wait_tag_error(bit expected, string when);
    wait_cycles(40);
    check_status(expected, when);
  endtask

  task automatic test_tag_errors();
    int job;
    bring_up(0);
    check_status(1'b0, "after reset");

    // w_first at a wrong count
    job = queue_job(1, 0, .count(3000), .last_at(-1), .good(1'b0));
    job = queue_job(2, 1 << 0);
    wait_idle(3 * GROUP_SAMPLES);
    wait_tag_error(1'b1, "after w_first at count 3000");
    pulse_core_reset(3);
    wait_load_after_reset();
    wait_tag_error(1'b0, "after core reset");

    // early w_last, then untagged samples
    job = queue_job(3, 0, .count(5000), .last_at(4999), .good(1'b0));
    job = queue_job(4, 0, .count(300), .first_at(-1), .last_at(-1), .good(1'b0));
    wait_idle(GROUP_SAMPLES);
    wait_tag_error(1'b1, "after w_last at count 4999");
    job = queue_job(5, 1 << 0);
    wait_idle(3 * GROUP_SAMPLES);
    pulse_core_reset(2);
    wait_load_after_reset();
    wait_tag_error(1'b0, "after core reset");

    // missing w_last, then untagged samples ending in w_last
    job = queue_job(1, 0, .last_at(-1), .good(1'b0));
    job = queue_job(2, 0, .count(300), .first_at(-1), .last_at(299), .good(1'b0));
    wait_idle(3 * GROUP_SAMPLES);
    wait_tag_error(1'b1, "after a missing w_last");
    job = queue_job(3, 1 << 0);
    wait_idle(3 * GROUP_SAMPLES);
    pulse_core_reset(1);
    wait_load_after_reset();
    wait_tag_error(1'b0, "after core reset");

    // w_first with w_last where the group expects its w_last, then w_first while dropping
    job = queue_job(1, 0, .count(GROUP_SAMPLES - 1), .last_at(-1), .good(1'b0));
    job = queue_job(4, 0, .count(1), .last_at(0), .good(1'b0));
    job = queue_job(0, 1 << 0);
    wait_idle(3 * GROUP_SAMPLES);
    wait_tag_error(1'b1, "after w_first with w_last at count 8191");
    if (discards != 5) report_error($sformatf("bench: %0d discards planned 5", discards));
  endtask

  // COMMIT UNDER BACK-PRESSURE
  // The COMMIT lands while group 0 is in output. East back-pressure then holds group 0's last
  // results in the lanes while group 1 waits with the new configuration.
  task automatic test_commit_under_backpressure();
    int job;
    int refused;
    bring_up(2);
    job = queue_job(1, 1 << 2);
    job = queue_job(2, 1 << 3);
    job = queue_job(3, 1 << 0);
    wait_started(1, 2 * GROUP_SAMPLES);
    east_ready_percent = 50;
    program_config(3);
    commit_config(refused);
    wait_load_closed();
    wait_east_sample(0, 4000, 3 * GROUP_SAMPLES);
    east_hold = 1'b1;
    wait_cycles(3000);
    east_hold = 1'b0;
    east_ready_percent = 80;

    wait_started(2, 3 * GROUP_SAMPLES);
    program_config(0);
    commit_config(refused);
    wait_load_closed();
    wait_east_sample(1, 4000, 3 * GROUP_SAMPLES);
    east_hold = 1'b1;
    wait_cycles(3000);
    east_hold = 1'b0;
    east_ready_percent = 100;
    wait_idle(4 * GROUP_SAMPLES);
  endtask

  // CORE RESET DURING BASIS WRITES
  task automatic test_core_reset_during_basis_writes();
    int positions [3] = '{1, 6, 12};
    int job;
    int refused;
    bring_up(1);
    for (int n = 0; n < 3; n++) begin
      bus_completed = 0;
      fork
        program_config(n == 1 ? 3 : 2);
        begin
          while (bus_completed < positions[n]) @(posedge hclk);
          pulse_core_reset(3);
        end
      join
      check_registers("after writes across a core reset", 1'b0, 1'b0);
      job = queue_job(n, 1 << 1);
      wait_idle(3 * GROUP_SAMPLES);
    end
    commit_config(refused);
    wait_load_closed();
    job = queue_job(3, 1 << 2);
    wait_idle(3 * GROUP_SAMPLES);
  endtask

  // AHB ERRORS
  task automatic expect_read(bit [7:0] address, bit [2:0] size, bit [31:0] expected, bit [31:0] lanes, string what);
    bus_ops.delete();
    bus_ops.push_back(bus_op(1'b0, address, 32'h0, size));
    bus_run();
    if ((bus_results[0].data & lanes) != (expected & lanes))
      report_error($sformatf("%s: read 0x%02h size %0d returns 0x%08h, expected 0x%08h on lanes 0x%08h",
                             what, address, size, bus_results[0].data, expected, lanes));
  endtask

  task automatic test_ahb_errors();
    bus_op_t op;
    int word;
    bit [31:0] expected;
    bit [31:0] lanes;
    bit [31:0] data;
    int refused;
    int job;
    shadow_defaults();
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (2) @(posedge clk);
    armed = 1'b1;
    repeat (2) @(posedge hclk);
    #(DRIVE_DELAY_NS);
    hresetn = 1'b1;
    check_registers("after hresetn", 1'b0, 1'b0);

    // every address and size
    bus_ops.delete();
    for (int address = 0; address < 256; address++)
      for (int size = 0; size < 8; size++)
        if (size < 4 || address % 4 == 0)
          bus_ops.push_back(bus_op(1'b0, 8'(address), 32'h0, 3'(size), map_response(8'(address), 3'(size))));
    bus_run();
    foreach (bus_ops[n]) begin
      if (bus_ops[n].response == OKAY) begin
        word = bus_ops[n].address >> 2;
        expected = word < CONFIG_WORDS ? {16'h0, shadow[word]} : 32'h0;
        lanes = bus_ops[n].size == 3'd0 ? 32'hFF << (8 * bus_ops[n].address[1:0]) :
                bus_ops[n].size == 3'd1 ? 32'hFFFF << (8 * bus_ops[n].address[1:0]) : 32'hFFFF_FFFF;
        if ((bus_results[n].data & lanes) != (expected & lanes))
          report_error($sformatf("read 0x%02h size %0d returns 0x%08h, expected 0x%08h",
                                 bus_ops[n].address, bus_ops[n].size, bus_results[n].data, expected));
      end
    end
    bus_ops.delete();
    for (int address = 0; address < 256; address++)
      for (int size = 0; size < 8; size++)
        if ((size < 4 || address % 4 == 0) && map_response(8'(address), 3'(size)) == ERROR)
          bus_ops.push_back(bus_op(1'b1, 8'(address), $urandom, 3'(size), ERROR));
    bus_run();
    check_registers("after refused accesses", 1'b0, 1'b0);

    // narrow writes change only their own byte lanes
    bus_ops.delete();
    bus_ops.push_back(bus_op(1'b1, 8'h0C, 32'h0000_005A, 3'd0));
    bus_ops.push_back(bus_op(1'b1, 8'h0D, 32'h0000_A500, 3'd0));
    bus_ops.push_back(bus_op(1'b1, 8'h0E, 32'h00FF_0000, 3'd0));
    bus_ops.push_back(bus_op(1'b1, 8'h0F, 32'hFF00_0000, 3'd0));
    bus_ops.push_back(bus_op(1'b1, 8'h10, 32'hDEAD_1234, 3'd1));
    bus_ops.push_back(bus_op(1'b1, 8'h16, 32'hBEEF_0000, 3'd1));
    bus_ops.push_back(bus_op(1'b1, 8'h01, 32'h0000_7700, 3'd0));
    bus_ops.push_back(bus_op(1'b1, ORDER_ADDRESS, 32'h0000_00FE, 3'd0));
    bus_ops.push_back(bus_op(1'b1, 8'h61, 32'h0000_FF00, 3'd0));
    bus_ops.push_back(bus_op(1'b1, 8'h67, 32'h8000_0000, 3'd0));
    bus_ops.push_back(bus_op(1'b1, 8'h64, 32'h5555_0011, 3'd1));
    bus_ops.push_back(bus_op(1'b1, 8'h65, 32'h0000_8000, 3'd0));
    bus_ops.push_back(bus_op(1'b1, 8'h5C, 32'hFFFF_8001, 3'd2));
    bus_run();
    shadow[3] = 16'hA55A;
    shadow[4] = 16'h1234;
    shadow[0] = 16'h7741;
    shadow[24] = 16'h0002;
    shadow[25] = 16'h8011;
    shadow[23] = 16'h8001;
    check_registers("after narrow writes", 1'b0, 1'b0);

    // narrow reads
    expect_read(8'h0C, 3'd0, 32'h0000_005A, 32'h0000_00FF, "byte read");
    expect_read(8'h0D, 3'd0, 32'h0000_A500, 32'h0000_FF00, "byte read");
    expect_read(8'h0E, 3'd0, 32'h0000_0000, 32'h00FF_0000, "byte read");
    expect_read(8'h0F, 3'd0, 32'h0000_0000, 32'hFF00_0000, "byte read");
    expect_read(8'h10, 3'd1, 32'h0000_1234, 32'h0000_FFFF, "halfword read");
    expect_read(8'h12, 3'd1, 32'h0000_0000, 32'hFFFF_0000, "halfword read");
    expect_read(ORDER_ADDRESS, 3'd0, 32'h0000_0002, 32'h0000_00FF, "byte read");
    expect_read(8'h68, 3'd1, 32'h0000_2000, 32'h0000_FFFF, "halfword read");

    // ignored writes
    bus_ops.delete();
    bus_ops.push_back(bus_op(1'b1, STATUS_ADDRESS, 32'hFFFF_FFFF));
    bus_ops.push_back(bus_op(1'b1, COMMIT_ADDRESS, 32'hFFFF_FFFE));
    op = bus_op(1'b1, 8'h1C, 32'h0000_4444);
    op.select = 1'b0;
    bus_ops.push_back(op);
    op = bus_op(1'b1, 8'h20, 32'h0000_5555);
    op.trans = IDLE;
    bus_ops.push_back(op);
    bus_run();
    check_registers("after ignored writes", 1'b0, 1'b0);

    // wait states of another slave
    bus_ops.delete();
    op = bus_op(1'b1, 8'h1C, 32'h0000_4444);
    op.select = 1'b0;
    op.other_wait = 3;
    bus_ops.push_back(op);
    bus_ops.push_back(bus_op(1'b1, 8'h1C, 32'h0000_3C3C));
    op = bus_op(1'b0, 8'h1C);
    op.select = 1'b0;
    op.other_wait = 2;
    bus_ops.push_back(op);
    bus_ops.push_back(bus_op(1'b0, 8'h1C));
    bus_run();
    shadow[7] = 16'h3C3C;
    if (bus_results[3].data != 32'h3C3C)
      report_error($sformatf("read held by wait states returns 0x%08h", bus_results[3].data));
    check_registers("after wait states of another slave", 1'b0, 1'b0);

    // burst and read after write
    bus_ops.delete();
    for (int w = 8; w < 12; w++) begin
      op = bus_op(1'b1, 8'(4 * w), 32'h0000_1000 + w);
      if (w > 8) op.trans = SEQ;
      bus_ops.push_back(op);
      shadow[w] = 16'h1000 + 16'(w);
    end
    bus_ops.push_back(bus_op(1'b1, 8'h30, 32'h0000_6666));
    bus_ops.push_back(bus_op(1'b0, 8'h30));
    bus_ops.push_back(bus_op(1'b1, 8'h30, 32'h0000_7777, 3'd2, ERROR));
    bus_ops[bus_ops.size() - 1].size = 3'd3;
    bus_ops.push_back(bus_op(1'b0, 8'h30));
    bus_run();
    shadow[12] = 16'h6666;
    if (bus_results[5].data != 32'h6666) report_error($sformatf("read behind a write returns 0x%08h", bus_results[5].data));
    if (bus_results[7].data != 32'h6666) report_error($sformatf("read behind a refused write returns 0x%08h", bus_results[7].data));
    check_registers("after a burst", 1'b0, 1'b0);

    // Word 5 holds its c2 value only until the transfer after COMMIT, which checks that the
    // committed set is taken at the end of the COMMIT's data phase.
    program_config(2);
    bus_ops.delete();
    bus_ops.push_back(bus_op(1'b1, 8'h14, 32'h0000_0BAD));
    bus_ops.push_back(bus_op(1'b1, 8'h14, {16'h0, config_word(2, 5)}));
    bus_ops.push_back(bus_op(1'b1, COMMIT_ADDRESS, 32'h1));
    bus_ops.push_back(bus_op(1'b1, 8'h14, 32'h0000_0BAD));
    bus_ops.push_back(bus_op(1'b1, COMMIT_ADDRESS, 32'h0));
    bus_ops.push_back(bus_op(1'b0, COMMIT_ADDRESS));
    bus_run();
    shadow[5] = 16'h0BAD;
    if (bus_results[5].data != 32'h1) report_error($sformatf("COMMIT reads 0x%08h after a COMMIT in core reset", bus_results[5].data));

    // COMMIT refused while the load is open
    release_core_reset();
    watch_load(0, 100, 1'b0);
    if (watch_open_at < 0) report_error("no load opens after core reset");
    bus_ops.delete();
    bus_ops.push_back(bus_op(1'b1, COMMIT_ADDRESS, 32'h1, 3'd2, ERROR));
    bus_ops.push_back(bus_op(1'b1, 8'h00, 32'h0000_0123));
    bus_ops.push_back(bus_op(1'b0, STATUS_ADDRESS));
    bus_run(1'b1);
    shadow[0] = 16'h0123;
    wait_load_closed();
    check_registers("after a refused COMMIT", 1'b0, 1'b0);
    job = queue_job(5, 1 << 2);
    wait_idle(3 * GROUP_SAMPLES);
    check_registers("after the AHB error checks", 1'b0, 1'b0);
  endtask

  // SECOND COMMIT
  // Two COMMITs while group 0 drains under a long east hold. The second is first tried while
  // the first load is open (refused), then taken once it has closed, while the first set still
  // waits for the lanes. The first set must reach group 1 whole and the second group 2.
  task automatic test_second_commit();
    int job;
    int refused;
    bit [31:0] data;
    bring_up(1);
    job = queue_job(2, 1 << 1);
    job = queue_job(3, 1 << 2);
    job = queue_job(4, 1 << 3);
    wait_started(1, 2 * GROUP_SAMPLES);
    east_hold = 1'b1;
    program_config(2);
    commit_config(refused);
    watch_load(0, 40);
    if (watch_open_at < 0) report_error("no load opens after the first COMMIT");
    bus_ops.delete();
    bus_ops.push_back(bus_op(1'b1, COMMIT_ADDRESS, 32'h1, 3'd2, ERROR));
    bus_run(1'b1);
    program_config(3);
    commit_config(refused);
    wait_cycles(200);
    bus_read(COMMIT_ADDRESS, data);
    if (data[0] != 1'b1 || data[1] != 1'b0)
      report_error($sformatf("COMMIT reads 0x%08h while the first set waits for the lanes", data));
    wait_cycles(3000);
    east_hold = 1'b0;
    east_ready_percent = 60;
    wait_idle(5 * GROUP_SAMPLES);
  endtask

  // COMMIT BYTE LANES
  // c2 is programmed but not committed while COMMIT gets writes that leave out byte lane 0. None
  // may commit, so g0 must still run with c1. A byte write to lane 0 then commits c2 for g1.
  // This runs in the ahb_errors run once its own checks are idle, and bring_up resets both
  // domains first. The bench counts east groups over the whole run, so g0 and g1 come out as
  // east groups 1 and 2.
  task automatic test_commit_lanes();
    bit [7:0] addresses [4] = '{8'h6D, 8'h6E, 8'h6F, 8'h6E};
    bit [2:0] sizes [4] = '{3'd0, 3'd0, 3'd0, 3'd1};
    bit [31:0] patterns [2] = '{32'h0101_0101, 32'hFFFF_FFFF};
    int job;
    int seen;
    bring_up(1);
    check_registers("after bring-up", 1'b0, 1'b0);
    program_config(2);

    // writes without lane 0
    foreach (patterns[p]) begin
      foreach (addresses[a]) begin
        bus_ops.delete();
        bus_ops.push_back(bus_op(1'b1, addresses[a], patterns[p], sizes[a]));
        for (int n = 0; n < COMMIT_WATCH; n++) bus_ops.push_back(bus_op(1'b0, COMMIT_ADDRESS));
        bus_run();
        seen = 0;
        for (int n = 1; n <= COMMIT_WATCH && seen == 0; n++) if (bus_results[n].data != 32'h0) seen = n;
        if (seen != 0)
          report_error($sformatf("COMMIT write 0x%08h to 0x%02h size %0d: COMMIT reads 0x%08h on read %0d after it",
                                 patterns[p], addresses[a], sizes[a], bus_results[seen].data, seen));
      end
    end
    check_registers("after COMMIT writes without lane 0", 1'b0, 1'b0);

    // A core reset reloads the committed set, so g0 shows it even if pending was never set.
    pulse_core_reset(2);
    wait_load_after_reset();
    job = queue_job(0, 1 << 1);
    wait_idle(3 * GROUP_SAMPLES);

    // byte COMMIT on lane 0
    bus_ops.delete();
    bus_ops.push_back(bus_op(1'b1, COMMIT_ADDRESS, 32'h0000_0001, 3'd0));
    bus_ops.push_back(bus_op(1'b0, COMMIT_ADDRESS));
    bus_run();
    if (bus_results[1].data != 32'h1)
      report_error($sformatf("COMMIT reads 0x%08h just after a byte COMMIT to 0x6C", bus_results[1].data));
    watch_load(0, 40);
    if (watch_open_at < 0) report_error("no load opens after a byte COMMIT to 0x6C");
    wait_load_closed();
    job = queue_job(1, 1 << 2);
    wait_idle(3 * GROUP_SAMPLES);
    check_registers("after the byte COMMIT to 0x6C", 1'b0, 1'b0);
  endtask

  // TEST MODE
  // With test_mode high and scan_en low the core reset skips its synchronizer, and the
  // datapath must still work, through a core reset in mid-read. That reset falls between two
  // clock edges while the east hold has stopped the lanes, so every flop must clear from the
  // reset alone and all four lanes must restart in the same cycle. c5 sets every basis row
  // with order 0, so rows 1 and 2 must play no part.
  task automatic test_test_mode();
    int job;
    int cut;
    test_mode = 1'b1;
    bring_up(5);
    job = queue_job(1, 1 << 5);
    cut = queue_job(2, 0, .good(1'b0));
    wait_east_sample(0, 1000, 3 * GROUP_SAMPLES);
    east_hold = 1'b1;
    wait_cycles(100);
    @(posedge clk);
    #(DRIVE_DELAY_NS);
    rst_n = 1'b0;
    #0.1;
    if (w_ready || e_valid) report_error("w_ready or e_valid still high just after rst_n falls");
    #(DRIVE_DELAY_NS);
    rst_n = 1'b1;
    east_hold = 1'b0;
    job = queue_job(3, 1 << 5);
    wait_idle(4 * GROUP_SAMPLES);
  endtask

  // TEST MODE, TWO-CYCLE RESET
  // With test_mode high a core reset of two clock cycles in mid-group, from the pin straight to
  // every register: the group in flight is lost and the next one comes out whole.
  task automatic test_test_mode_reset();
    int job;
    int cut;
    test_mode = 1'b1;
    bring_up(2);
    job = queue_job(1, 1 << 2);
    cut = queue_job(2, 0, .good(1'b0));
    wait_east_sample(0, 1000, 3 * GROUP_SAMPLES);
    pulse_core_reset(2);
    job = queue_job(3, 1 << 2);
    wait_idle(4 * GROUP_SAMPLES);
  endtask

  // PROJECTION LIMITS
  // c4 drives both 18-bit limits of every projection in every lane on g6, and the residual
  // of pulse 7 carries each limit to the east port.
  task automatic test_projection_limits();
    int job;
    bring_up(4);
    job = queue_job(6, 1 << 4);
    wait_idle(3 * GROUP_SAMPLES);
  endtask

  // WATCHDOG AND RUN SELECTION
  initial begin
    #1;
    #(600000.0 * clk_period_ns);
    give_up("watchdog: the run did not finish");
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    load_vectors();
    if (vectors_missing != 0) give_up($sformatf("%0d vector files missing or short", vectors_missing));
    for (int w = 0; w < CONFIG_WORDS; w++)
      if (config_word(0, w) != default_word(w)) report_error($sformatf("bench: c0 word %0d differs from the reset value", w));
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "ahb_reset": test_ahb_reset();
      "tag_errors": test_tag_errors();
      "commit_under_backpressure": test_commit_under_backpressure();
      "core_reset_during_basis_writes": test_core_reset_during_basis_writes();
      "ahb_errors": begin
        test_ahb_errors();
        test_commit_lanes();
      end
      "second_commit": test_second_commit();
      "test_mode": test_test_mode();
      "test_mode_reset": test_test_mode_reset();
      "projection_limits": test_projection_limits();
      default: report_error($sformatf("unknown test '%s'", test_name));
    endcase
    wait_cycles(300);
    if (east_active || stored_groups.size() != 0) report_error("groups left in the device at the end");
    end_bench();
  end

endmodule
