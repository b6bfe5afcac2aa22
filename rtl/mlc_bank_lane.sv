// Bank-and-lane partition: four buffer SRAMs, their read pipeline and one lane.
module mlc_bank_lane #(
  parameter int M = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        wr_en,
  input  logic        wr_buf,
  input  logic        wr_half,
  input  logic [8:0]  wr_addr,
  input  logic [63:0] wr_data,

  input  logic        rd_en,
  input  logic        rd_buf,
  input  logic        rd_half,
  input  logic [8:0]  rd_addr,
  output logic        rd_valid,
  output logic [63:0] rd_data,

  input  logic        lane_in_valid,
  input  logic [2:0]  lane_in_pulse,
  input  logic [63:0] lane_in_data,
  input  logic        lane_hold,
  input  logic        lane_pair,
  output logic        lane_need,

  input  logic        cfg_en,
  input  logic [4:0]  cfg_addr,
  input  logic [15:0] cfg_data,

  output logic        lane_out_valid,
  output logic [15:0] lane_out_i,
  output logic [15:0] lane_out_q
);

  // RESET STAGE
  // The partition's reset ends in a register of its own: the port asserts it at once and its
  // release reaches the partition's registers one clock later, through a tree that has the
  // whole cycle. The path from the top's reset register then ends at this one register. The
  // stage is itself a scan register, so shift holds every register out of reset.
  logic reset_stage;
  logic local_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reset_stage <= 1'b0;
    else
      reset_stage <= 1'b1;
  end

  assign local_rst_n = reset_stage | scan_en;

  // The clock gates also open while the partition is in reset. A register behind a gate that
  // does not open then would clear only on a falling edge of the reset, which a simulation that
  // starts with the reset already low never sees (gate-level runs from random starts). The
  // lane's run gate is left out: it opens in reset anyway, and with its test input on this net
  // the RTL check no longer paired the registers behind it that synthesis merges.
  logic gates_open;

  assign gates_open = scan_en | !reset_stage;

  // PORT REGISTERS
  logic        wr_en_q;
  logic        wr_buf_q;
  logic        wr_half_q;
  logic [8:0]  wr_addr_q;
  logic [63:0] wr_data_q;
  logic        rd_en_q;
  logic        rd_buf_q;
  logic        rd_half_q;
  logic [8:0]  rd_addr_q;
  logic        lane_in_valid_q;
  logic [2:0]  lane_in_pulse_q;
  logic [63:0] lane_in_data_q;
  logic        lane_hold_q;
  logic        lane_pair_q;
  logic        cfg_en_q;
  logic [4:0]  cfg_addr_q;
  logic [15:0] cfg_data_q;

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      wr_en_q <= 1'b0;
      wr_buf_q <= 1'b0;
      wr_half_q <= 1'b0;
      wr_addr_q <= '0;
      wr_data_q <= '0;
      rd_en_q <= 1'b0;
      rd_buf_q <= 1'b0;
      rd_half_q <= 1'b0;
      rd_addr_q <= '0;
      lane_in_valid_q <= 1'b0;
      lane_in_pulse_q <= '0;
      lane_in_data_q <= '0;
      lane_hold_q <= 1'b0;
      lane_pair_q <= 1'b0;
      cfg_en_q <= 1'b0;
      cfg_addr_q <= '0;
      cfg_data_q <= '0;
    end else begin
      wr_en_q <= wr_en;
      wr_buf_q <= wr_buf;
      wr_half_q <= wr_half;
      wr_addr_q <= wr_addr;
      wr_data_q <= wr_data;
      rd_en_q <= rd_en;
      rd_buf_q <= rd_buf;
      rd_half_q <= rd_half;
      rd_addr_q <= rd_addr;
      lane_in_valid_q <= lane_in_valid;
      lane_in_pulse_q <= lane_in_pulse;
      lane_in_data_q <= lane_in_data;
      lane_hold_q <= lane_hold;
      lane_pair_q <= lane_pair;
      cfg_en_q <= cfg_en;
      cfg_addr_q <= cfg_addr;
      cfg_data_q <= cfg_data;
    end
  end

  // SRAM ACCESS SELECT
  logic [3:0]       write_select;
  logic [3:0]       read_select;
  logic [3:0]       sram_enable;
  logic [3:0][8:0]  sram_address;
  logic [3:0][63:0] sram_read_data;

  for (genvar index = 0; index < 4; index++) begin : gen_access
    assign write_select[index] = wr_en_q & ({wr_buf_q, wr_half_q} == index);
    assign read_select[index] = rd_en_q & ({rd_buf_q, rd_half_q} == index);
    assign sram_enable[index] = write_select[index] | read_select[index];
    assign sram_address[index] = write_select[index] ? wr_addr_q : rd_addr_q;
  end

  // BUFFER 0 SRAMS
  mlc_sram u_sram0 (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (write_select[0]),
    .read       (read_select[0]),
    .address    (sram_address[0]),
    .write_data (wr_data_q),
    .read_data  (sram_read_data[0])
  );

  mlc_sram u_sram1 (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (write_select[1]),
    .read       (read_select[1]),
    .address    (sram_address[1]),
    .write_data (wr_data_q),
    .read_data  (sram_read_data[1])
  );

  // BUFFER 1 SRAMS
  mlc_sram u_sram2 (
    .clk        (clk),
    .enable     (sram_enable[2]),
    .write      (write_select[2]),
    .read       (read_select[2]),
    .address    (sram_address[2]),
    .write_data (wr_data_q),
    .read_data  (sram_read_data[2])
  );

  mlc_sram u_sram3 (
    .clk        (clk),
    .enable     (sram_enable[3]),
    .write      (write_select[3]),
    .read       (read_select[3]),
    .address    (sram_address[3]),
    .write_data (wr_data_q),
    .read_data  (sram_read_data[3])
  );

  // READ CAPTURE
  logic [3:0]       capture_enable;          // SRAM read at this edge
  logic [3:0]       capture_select;          // capture register loaded at this edge
  logic [3:0]       capture_clock;
  logic [3:0][63:0] capture_data;

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      capture_enable <= '0;
      capture_select <= '0;
    end else begin
      capture_enable <= read_select;
      capture_select <= capture_enable;
    end
  end

  // The read stage leaves about 1 ns for the wire, so each capture register takes A_DOUT
  // with no gate in front of D and is loaded through its own clock gate instead.
  for (genvar index = 0; index < 4; index++) begin : gen_capture
    mlc_clock_gate u_gate (
      .clk       (clk),
      .enable    (capture_enable[index]),
      .scan_en   (gates_open),
      .gated_clk (capture_clock[index])
    );

    logic [63:0] captured;

    always_ff @(posedge capture_clock[index] or negedge local_rst_n) begin
      if (!local_rst_n) begin
        captured <= '0;
      end else begin
        captured <= sram_read_data[index];
      end
    end

    assign capture_data[index] = captured;
  end

  // BANK OUTPUT REGISTER
  logic [63:0] capture_mux;

  always_comb begin
    capture_mux = '0;
    for (int index = 0; index < 4; index++) begin
      capture_mux = capture_mux | ({64{capture_select[index]}} & capture_data[index]);
    end
  end

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      rd_valid <= 1'b0;
      rd_data <= '0;
    end else begin
      rd_valid <= |capture_select;
      if (|capture_select) begin
        rd_data <= capture_mux;
      end
    end
  end

  // LANE
  mlc_lane #(.M(M)) u_lane (
    .clk       (clk),
    .rst_n     (local_rst_n),
    .scan_en   (scan_en),
    .gates_open (gates_open),
    .hold      (lane_hold_q),
    .pair      (lane_pair_q),
    .in_valid  (lane_in_valid_q),
    .in_pulse  (lane_in_pulse_q),
    .in_data   (lane_in_data_q),
    .cfg_en    (cfg_en_q),
    .cfg_addr  (cfg_addr_q),
    .cfg_data  (cfg_data_q),
    .need      (lane_need),
    .out_valid (lane_out_valid),
    .out_i     (lane_out_i),
    .out_q     (lane_out_q)
  );

  // SCAN
  // Chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
