// Multiline ensemble combiner top level.
module mlc_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out,

  input  logic        w_valid,
  output logic        w_ready,
  input  logic [15:0] w_i,
  input  logic [15:0] w_q,
  input  logic        w_first,
  input  logic        w_last,

  output logic        e_valid,
  input  logic        e_ready,
  output logic [15:0] e_i,
  output logic [15:0] e_q,
  output logic        e_first,
  output logic        e_last,

  input  logic        hsel,
  input  logic        hwrite,
  input  logic        hready,
  input  logic [7:0]  haddr,
  input  logic [1:0]  htrans,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp
);

  // RESETS
  logic core_rst_n;
  logic partition_rst_n;

  mlc_reset_sync u_reset_sync (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .partition_rst_n (partition_rst_n)
  );

  // REGISTERS AND CONFIGURATION
  logic         load_req;
  logic         load_ack;
  logic         commit_pending;
  logic         tag_error;
  logic [383:0] committed_basis;
  logic [1:0]   committed_order;
  logic [15:0]  committed_offset_a;
  logic [15:0]  committed_offset_b;
  logic         staging_new;
  logic         configured;
  logic         apply;
  logic         apply_busy;
  logic         cfg_en;
  logic [4:0]   cfg_addr;
  logic [15:0]  cfg_data_a;
  logic [15:0]  cfg_data_b;

  mlc_ahb_regs u_ahb_regs (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .hsel               (hsel),
    .hwrite             (hwrite),
    .hready             (hready),
    .haddr              (haddr),
    .htrans             (htrans),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hrdata             (hrdata),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .load_req           (load_req),
    .load_ack           (load_ack),
    .commit_pending     (commit_pending),
    .tag_error          (tag_error),
    .committed_basis    (committed_basis),
    .committed_order    (committed_order),
    .committed_offset_a (committed_offset_a),
    .committed_offset_b (committed_offset_b)
  );

  mlc_config_load u_config_load (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .load_ack           (load_ack),
    .commit_pending     (commit_pending),
    .committed_basis    (committed_basis),
    .committed_order    (committed_order),
    .committed_offset_a (committed_offset_a),
    .committed_offset_b (committed_offset_b),
    .load_req           (load_req),
    .staging_new        (staging_new),
    .configured         (configured),
    .apply              (apply),
    .apply_busy         (apply_busy),
    .cfg_en             (cfg_en),
    .cfg_addr           (cfg_addr),
    .cfg_data_a         (cfg_data_a),
    .cfg_data_b         (cfg_data_b)
  );

  // WRITE DISTRIBUTOR
  logic [3:0]  wr_en;
  logic        wr_buf;
  logic        wr_half;
  logic [8:0]  wr_addr;
  logic [63:0] wr_data;
  logic [1:0]  buffer_full;
  logic        read_take;
  logic        read_release;
  logic        read_buffer;

  mlc_write_dist u_write_dist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .w_valid      (w_valid),
    .w_ready      (w_ready),
    .w_i          (w_i),
    .w_q          (w_q),
    .w_first      (w_first),
    .w_last       (w_last),
    .read_take    (read_take),
    .read_release (read_release),
    .read_buffer  (read_buffer),
    .buffer_full  (buffer_full),
    .tag_error    (tag_error),
    .wr_en        (wr_en),
    .wr_buf       (wr_buf),
    .wr_half      (wr_half),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data)
  );

  // SEQUENCER
  logic            rd_en;
  logic            rd_buf;
  logic            rd_half;
  logic [3:0][8:0] rd_addr;
  logic            read_line_pair;
  logic [2:0]      read_pulse;
  logic [3:0]      lane_need;
  logic            group_done;

  mlc_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .buffer_full    (buffer_full),
    .read_take      (read_take),
    .read_release   (read_release),
    .read_buffer    (read_buffer),
    .lane_need      (lane_need),
    .group_done     (group_done),
    .configured     (configured),
    .staging_new    (staging_new),
    .apply_busy     (apply_busy),
    .apply          (apply),
    .rd_en          (rd_en),
    .rd_buf         (rd_buf),
    .rd_half        (rd_half),
    .rd_addr        (rd_addr),
    .read_line_pair (read_line_pair),
    .read_pulse     (read_pulse)
  );

  // CROSSBAR
  logic [3:0]       rd_valid;
  logic [3:0][63:0] rd_data;
  logic [3:0]       lane_in_valid;
  logic [3:0][2:0]  lane_in_pulse;
  logic [3:0][63:0] lane_in_data;

  mlc_crossbar u_crossbar (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .read_line_pair (read_line_pair),
    .read_pulse     (read_pulse),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .lane_in_valid  (lane_in_valid),
    .lane_in_pulse  (lane_in_pulse),
    .lane_in_data   (lane_in_data)
  );

  // MERGE AND EAST OUTPUT
  logic [3:0]       lane_out_valid;
  logic [3:0][15:0] lane_out_i;
  logic [3:0][15:0] lane_out_q;
  logic             lane_hold;

  mlc_merge u_merge (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .lane_out_valid (lane_out_valid),
    .lane_out_i     (lane_out_i),
    .lane_out_q     (lane_out_q),
    .lane_hold      (lane_hold),
    .group_done     (group_done),
    .e_valid        (e_valid),
    .e_ready        (e_ready),
    .e_i            (e_i),
    .e_q            (e_q),
    .e_first        (e_first),
    .e_last         (e_last)
  );

  // PARTITIONS
  // Partitions 0 and 2 take transmit A's offset, 1 and 3 transmit B's.
  mlc_bank_lane u_bank_lane0 (
    .clk            (clk),
    .rst_n          (partition_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .wr_en          (wr_en[0]),
    .wr_buf         (wr_buf),
    .wr_half        (wr_half),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .rd_en          (rd_en),
    .rd_buf         (rd_buf),
    .rd_half        (rd_half),
    .rd_addr        (rd_addr[0]),
    .rd_valid       (rd_valid[0]),
    .rd_data        (rd_data[0]),
    .lane_in_valid  (lane_in_valid[0]),
    .lane_in_pulse  (lane_in_pulse[0]),
    .lane_in_data   (lane_in_data[0]),
    .lane_hold      (lane_hold),
    .lane_pair      (1'b0),
    .lane_need      (lane_need[0]),
    .cfg_en         (cfg_en),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data_a),
    .lane_out_valid (lane_out_valid[0]),
    .lane_out_i     (lane_out_i[0]),
    .lane_out_q     (lane_out_q[0])
  );

  mlc_bank_lane u_bank_lane1 (
    .clk            (clk),
    .rst_n          (partition_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .wr_en          (wr_en[1]),
    .wr_buf         (wr_buf),
    .wr_half        (wr_half),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .rd_en          (rd_en),
    .rd_buf         (rd_buf),
    .rd_half        (rd_half),
    .rd_addr        (rd_addr[1]),
    .rd_valid       (rd_valid[1]),
    .rd_data        (rd_data[1]),
    .lane_in_valid  (lane_in_valid[1]),
    .lane_in_pulse  (lane_in_pulse[1]),
    .lane_in_data   (lane_in_data[1]),
    .lane_hold      (lane_hold),
    .lane_pair      (1'b0),
    .lane_need      (lane_need[1]),
    .cfg_en         (cfg_en),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data_b),
    .lane_out_valid (lane_out_valid[1]),
    .lane_out_i     (lane_out_i[1]),
    .lane_out_q     (lane_out_q[1])
  );

  mlc_bank_lane u_bank_lane2 (
    .clk            (clk),
    .rst_n          (partition_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .wr_en          (wr_en[2]),
    .wr_buf         (wr_buf),
    .wr_half        (wr_half),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .rd_en          (rd_en),
    .rd_buf         (rd_buf),
    .rd_half        (rd_half),
    .rd_addr        (rd_addr[2]),
    .rd_valid       (rd_valid[2]),
    .rd_data        (rd_data[2]),
    .lane_in_valid  (lane_in_valid[2]),
    .lane_in_pulse  (lane_in_pulse[2]),
    .lane_in_data   (lane_in_data[2]),
    .lane_hold      (lane_hold),
    .lane_pair      (1'b1),
    .lane_need      (lane_need[2]),
    .cfg_en         (cfg_en),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data_a),
    .lane_out_valid (lane_out_valid[2]),
    .lane_out_i     (lane_out_i[2]),
    .lane_out_q     (lane_out_q[2])
  );

  mlc_bank_lane u_bank_lane3 (
    .clk            (clk),
    .rst_n          (partition_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .wr_en          (wr_en[3]),
    .wr_buf         (wr_buf),
    .wr_half        (wr_half),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .rd_en          (rd_en),
    .rd_buf         (rd_buf),
    .rd_half        (rd_half),
    .rd_addr        (rd_addr[3]),
    .rd_valid       (rd_valid[3]),
    .rd_data        (rd_data[3]),
    .lane_in_valid  (lane_in_valid[3]),
    .lane_in_pulse  (lane_in_pulse[3]),
    .lane_in_data   (lane_in_data[3]),
    .lane_hold      (lane_hold),
    .lane_pair      (1'b1),
    .lane_need      (lane_need[3]),
    .cfg_en         (cfg_en),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data_b),
    .lane_out_valid (lane_out_valid[3]),
    .lane_out_i     (lane_out_i[3]),
    .lane_out_q     (lane_out_q[3])
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched after synthesis.
  assign scan_out[17:16] = 2'b00;

endmodule
