module mlc_latency_probe;

  localparam int GROUPS = 2;
  localparam int GROUP_SAMPLES = 8192;
  localparam int EAST_SAMPLES = 4096;
  localparam int BANK_WORDS = 1024;             // reads of one partition in one group
  localparam int BANK_LIMIT = 8;
  localparam int EAST_LIMIT = 5;
  localparam longint TIMEOUT_EDGES = 100000;
  localparam real CLK_PERIOD_NS = 8.695;
  localparam real HCLK_PERIOD_NS = 16.0;

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  initial begin
    forever begin
      #(CLK_PERIOD_NS / 2.0);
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
  logic        w_valid = 1'b0;
  wire         w_ready;
  logic [15:0] w_i = '0;
  logic [15:0] w_q = '0;
  logic        w_first = 1'b0;
  logic        w_last = 1'b0;
  wire         e_valid;
  wire  [15:0] e_i;
  wire  [15:0] e_q;
  wire         e_first;
  wire         e_last;
  wire  [17:0] scan_out;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;

  mlc_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (18'd0),
    .scan_out  (scan_out),
    .w_valid   (w_valid),
    .w_ready   (w_ready),
    .w_i       (w_i),
    .w_q       (w_q),
    .w_first   (w_first),
    .w_last    (w_last),
    .e_valid   (e_valid),
    .e_ready   (1'b1),
    .e_i       (e_i),
    .e_q       (e_q),
    .e_first   (e_first),
    .e_last    (e_last),
    .hsel      (1'b0),
    .hwrite    (1'b0),
    .hready    (1'b1),
    .haddr     (8'd0),
    .htrans    (2'b00),
    .hsize     (3'd2),
    .hwdata    (32'd0),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  // PROBE POINTS
  logic [3:0]       lane_input_valid;
  logic [3:0][63:0] lane_input_data;
  logic [3:0]       lane_result_valid;
  logic [3:0][15:0] lane_result_i;
  logic [3:0][15:0] lane_result_q;

  assign lane_input_valid = {dut.u_bank_lane3.lane_in_valid_q, dut.u_bank_lane2.lane_in_valid_q,
                             dut.u_bank_lane1.lane_in_valid_q, dut.u_bank_lane0.lane_in_valid_q};
  assign lane_input_data = {dut.u_bank_lane3.lane_in_data_q, dut.u_bank_lane2.lane_in_data_q,
                            dut.u_bank_lane1.lane_in_data_q, dut.u_bank_lane0.lane_in_data_q};
  assign lane_result_valid = {dut.u_bank_lane3.lane_out_valid, dut.u_bank_lane2.lane_out_valid,
                              dut.u_bank_lane1.lane_out_valid, dut.u_bank_lane0.lane_out_valid};
  assign lane_result_i = {dut.u_bank_lane3.lane_out_i, dut.u_bank_lane2.lane_out_i,
                          dut.u_bank_lane1.lane_out_i, dut.u_bank_lane0.lane_out_i};
  assign lane_result_q = {dut.u_bank_lane3.lane_out_q, dut.u_bank_lane2.lane_out_q,
                          dut.u_bank_lane1.lane_out_q, dut.u_bank_lane0.lane_out_q};

  // SAMPLE CONTENT
  // Each sample carries {group, count} scrambled by an odd multiplier, which keeps every word
  // unique and makes the pulses of a line differ from gate to gate, so lane results differ too.
  function automatic logic [31:0] sample_value(input int group, input int count);
    logic [13:0] code;
    logic [13:0] scrambled_i;
    logic [13:0] scrambled_q;
    code = {group[0], count[12:0]};
    scrambled_i = code * 14'h1A5B;
    scrambled_q = (code ^ 14'h2C95) * 14'h0E27;
    return {{2{scrambled_q[13]}}, scrambled_q, {2{scrambled_i[13]}}, scrambled_i};
  endfunction

  // Stored word of partition bank at {buffer, half, address}, following the bank mapping.
  function automatic logic [63:0] stored_word(input int bank, input logic buffer, input logic half,
                                              input logic [8:0] address);
    logic [2:0] line;
    logic [5:0] pair;
    logic [1:0] low_pulse;
    int         firing;
    int         count;
    line = address[8:6];
    pair = address[5:0];
    low_pulse = 2'(bank) - line[1:0] - {line[2], 1'b0};
    firing = 2 * int'({half, low_pulse}) + int'(line[2]);
    count = 512 * firing + 8 * int'(pair) + int'(line[1:0]);
    return {sample_value(int'(buffer), count + 4), sample_value(int'(buffer), count)};
  endfunction

  // EDGE COUNT
  // Monitors sample at the falling edge, so edge_count names the rising edge that loaded what they see.
  longint edge_count = 0;

  always @(posedge clk) edge_count <= edge_count + 1;

  // BANK READ ISSUE AND ARRIVAL
  longint     issue_edge [logic [63:0]];
  int         issue_bank [logic [63:0]];
  int         issued [4];
  int         arrived [4];
  int         read_latency_min [4];
  int         read_latency_max [4];
  int         duplicate_issues = 0;
  int         unmatched_arrivals = 0;

  initial begin
    for (int bank = 0; bank < 4; bank++) begin
      issued[bank] = 0;
      arrived[bank] = 0;
      read_latency_min[bank] = 1 << 30;
      read_latency_max[bank] = -1;
    end
  end

  always @(negedge clk) begin
    logic [63:0] word;
    int          bank;
    int          latency;

    if (rst_n && dut.u_sequencer.rd_en) begin
      for (bank = 0; bank < 4; bank++) begin
        word = stored_word(bank, dut.u_sequencer.rd_buf, dut.u_sequencer.rd_half, dut.u_sequencer.rd_addr[bank]);
        if (issue_edge.exists(word)) begin
          duplicate_issues++;
        end else begin
          issue_edge[word] = edge_count;
          issue_bank[word] = bank;
        end
        issued[bank]++;
      end
    end

    for (int lane = 0; lane < 4; lane++) begin
      if (rst_n && lane_input_valid[lane]) begin
        word = lane_input_data[lane];
        if (issue_edge.exists(word)) begin
          bank = issue_bank[word];
          latency = int'(edge_count - issue_edge[word]);
          arrived[bank]++;
          if (latency < read_latency_min[bank]) read_latency_min[bank] = latency;
          if (latency > read_latency_max[bank]) read_latency_max[bank] = latency;
          issue_edge.delete(word);
          issue_bank.delete(word);
        end else begin
          unmatched_arrivals++;
        end
      end
    end
  end

  // LANE RESULT TO EAST
  logic [31:0] result_value [$];
  longint      result_edge [$];
  int          east_samples = 0;
  int          east_matched = 0;
  int          east_unmatched = 0;
  int          east_skipped = 0;
  int          unpaired_results = 0;
  int          east_registers_min = 1 << 30;
  int          east_registers_max = -1;

  function automatic logic [15:0] merged(input logic [15:0] transmit_a, input logic [15:0] transmit_b);
    logic [16:0] sum;
    sum = {transmit_a[15], transmit_a} + {transmit_b[15], transmit_b} + 17'd1;
    return sum[16:1];
  endfunction

  always @(negedge clk) begin
    int found;
    int registers;

    for (int pair = 0; pair < 2; pair++) begin
      if (rst_n && lane_result_valid[2*pair] && lane_result_valid[2*pair+1]) begin
        result_value.push_back({merged(lane_result_q[2*pair], lane_result_q[2*pair+1]),
                                merged(lane_result_i[2*pair], lane_result_i[2*pair+1])});
        result_edge.push_back(edge_count);
      end else if (rst_n && (lane_result_valid[2*pair] != lane_result_valid[2*pair+1])) begin
        unpaired_results++;
      end
    end

    // e_ready is held high, so every cycle with e_valid carries a new east sample.
    if (rst_n && e_valid) begin
      east_samples++;
      found = -1;
      for (int entry = 0; entry < result_value.size(); entry++) begin
        if (found < 0 && result_value[entry] == {e_q, e_i}) found = entry;
      end
      if (found >= 0) begin
        registers = int'(edge_count - result_edge[found]) + 1;
        if (registers < east_registers_min) east_registers_min = registers;
        if (registers > east_registers_max) east_registers_max = registers;
        east_matched++;
        east_skipped += found;
        result_value.delete(found);
        result_edge.delete(found);
      end else begin
        east_unmatched++;
      end
    end
  end

  // WEST SOURCE
  task automatic send_groups();
    @(negedge clk);
    for (int group = 0; group < GROUPS; group++) begin
      for (int count = 0; count < GROUP_SAMPLES; count++) begin
        w_valid = 1'b1;
        {w_q, w_i} = sample_value(group, count);
        w_first = (count == 0);
        w_last = (count == GROUP_SAMPLES - 1);
        while (!w_ready) @(negedge clk);
        @(negedge clk);
      end
    end
    w_valid = 1'b0;
    w_first = 1'b0;
    w_last = 1'b0;
  endtask

  // REPORT
  function automatic void check(input string name, input bit good, input string detail);
    $display("%s %s %s", good ? "PASS" : "FAIL", name, detail);
  endfunction

  function automatic string range_text(input int low, input int high);
    if (high < 0) return "none";
    if (low == high) return $sformatf("%0d", low);
    return $sformatf("%0d..%0d spread", low, high);
  endfunction

  task automatic report();
    bit    banks_equal;
    bit    uniform;
    string text;

    for (int bank = 0; bank < 4; bank++) begin
      uniform = (read_latency_max[bank] >= 0) && (read_latency_min[bank] == read_latency_max[bank]);
      $display("bank_read_latency bank=%0d edges=%s", bank, range_text(read_latency_min[bank], read_latency_max[bank]));
      check($sformatf("bank%0d", bank),
            uniform && (read_latency_max[bank] <= BANK_LIMIT) && (issued[bank] == GROUPS * BANK_WORDS) &&
            (arrived[bank] == issued[bank]),
            $sformatf("issued %0d of %0d, arrived %0d, edges %s, limit %0d", issued[bank], GROUPS * BANK_WORDS,
                      arrived[bank], range_text(read_latency_min[bank], read_latency_max[bank]), BANK_LIMIT));
    end

    banks_equal = (read_latency_max[0] >= 0);
    text = "";
    for (int bank = 0; bank < 4; bank++) begin
      if (read_latency_min[bank] != read_latency_min[0] || read_latency_max[bank] != read_latency_max[0]) banks_equal = 1'b0;
      text = {text, $sformatf(" bank%0d=%s", bank, range_text(read_latency_min[bank], read_latency_max[bank]))};
    end
    check("banks_equal", banks_equal, {"edges", text});
    check("read_matching", (duplicate_issues == 0) && (unmatched_arrivals == 0),
          $sformatf("duplicate issues %0d, arrivals without an issue %0d", duplicate_issues, unmatched_arrivals));

    uniform = (east_registers_max >= 0) && (east_registers_min == east_registers_max);
    $display("lane_to_east_registers %s", range_text(east_registers_min, east_registers_max));
    check("lane_to_east",
          uniform && (east_registers_max <= EAST_LIMIT) && (east_samples == GROUPS * EAST_SAMPLES) &&
          (east_matched == east_samples) && (east_skipped == 0) && (result_value.size() == 0) && (unpaired_results == 0),
          $sformatf("east samples %0d of %0d, matched %0d, skipped %0d, left %0d, unpaired %0d, registers %s, limit %0d",
                    east_samples, GROUPS * EAST_SAMPLES, east_matched, east_skipped, result_value.size(),
                    unpaired_results, range_text(east_registers_min, east_registers_max), EAST_LIMIT));
  endtask

  // MAIN
  initial begin
    repeat (3) @(posedge hclk);
    hresetn = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    fork
      send_groups();
    join_none

    while (east_samples < GROUPS * EAST_SAMPLES && edge_count < TIMEOUT_EDGES) @(negedge clk);
    repeat (64) @(negedge clk);
    $display("probe stopped at edge %0d", edge_count);
    report();
    $display("probe done");
    $finish;
  end

endmodule
