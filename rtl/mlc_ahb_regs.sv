// AHB-Lite register slave with the programming registers, the committed set and the load handshake.
module mlc_ahb_regs (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic         hwrite,
  input  logic         hready,
  input  logic [7:0]   haddr,
  input  logic [1:0]   htrans,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  input  logic         load_req,
  output logic         load_ack,
  output logic         commit_pending,
  input  logic         tag_error,
  output logic [383:0] committed_basis,
  output logic [1:0]   committed_order,
  output logic [15:0]  committed_offset_a,
  output logic [15:0]  committed_offset_b
);

  // WORD INDEX AND RESET VALUES
  localparam logic [4:0] BASIS_COUNT = 5'd24;
  localparam logic [4:0] ORDER_INDEX = 5'd24;
  localparam logic [4:0] OFFSET_A_INDEX = 5'd25;
  localparam logic [4:0] OFFSET_B_INDEX = 5'd26;
  localparam logic [4:0] COMMIT_INDEX = 5'd27;
  localparam logic [4:0] STATUS_INDEX = 5'd28;
  localparam logic [383:0] BASIS_RESET = {{16{16'h0000}}, {8{16'h2D41}}};
  localparam logic [15:0] OFFSET_B_RESET = 16'h2000;

  logic              transfer;
  logic              size_legal;
  logic              aligned;
  logic              mapped;
  logic              legal;
  logic [1:0]        lanes;                // enables of bytes 1 and 0 (bytes 3 and 2 hold no bits)
  logic              write_active;
  logic              error_first;
  logic              error_second;
  logic [4:0]        data_index;
  logic [1:0]        data_lanes;
  logic              commit_write;
  logic              commit_refuse;
  logic              commit_accept;
  logic              hold;
  logic              settled;
  logic [1:0]        settle_count;
  logic              load_req_sync;
  logic              tag_error_sync;
  logic [15:0]       selected;
  logic [15:0]       write_value;
  logic [23:0][15:0] basis;
  logic [1:0]        order;
  logic [15:0]       offset_a;
  logic [15:0]       offset_b;

  // ADDRESS PHASE DECODE
  assign transfer = hsel & hready & htrans[1];
  assign size_legal = hsize <= 3'd2;
  assign mapped = haddr[7:2] <= {1'b0, STATUS_INDEX};
  assign legal = size_legal & aligned & mapped;

  always_comb begin
    aligned = 1'b1;
    lanes = 2'b11;
    case (hsize)
      3'd0: lanes = {haddr[1:0] == 2'd1, haddr[1:0] == 2'd0};
      3'd1: begin
        aligned = !haddr[0];
        lanes = haddr[1] ? 2'b00 : 2'b11;
      end
      default: aligned = haddr[1:0] == 2'b00;
    endcase
  end

  // DATA PHASE
  // Transfers are taken only with hready high, so the flags clear after the first ERROR cycle.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_active <= 1'b0;
      error_first <= 1'b0;
      error_second <= 1'b0;
      data_index <= 5'd0;
      data_lanes <= 2'd0;
    end else begin
      write_active <= transfer & hwrite & legal;
      error_first <= transfer & !legal;
      error_second <= error_first | commit_refuse;
      if (transfer) begin
        data_index <= haddr[6:2];
        data_lanes <= lanes;
      end
    end
  end

  // COMMIT
  // Any write to COMMIT is refused while the load is open, whatever its data, so that the
  // response comes from flops alone and hwdata never reaches hreadyout or hresp. Otherwise a
  // write commits only when it writes byte lane 0 with bit 0 set.
  assign commit_write = write_active & (data_index == COMMIT_INDEX);
  assign commit_refuse = commit_write & hold;
  assign commit_accept = commit_write & !hold & data_lanes[0] & hwdata[0];

  // RESPONSE
  assign hreadyout = !(error_first | commit_refuse);
  assign hresp = error_first | commit_refuse | error_second;

  // PROGRAMMING REGISTERS
  // A write merges its byte lanes into the addressed register as read back by the data phase mux.
  assign write_value[15:8] = data_lanes[1] ? hwdata[15:8] : selected[15:8];
  assign write_value[7:0] = data_lanes[0] ? hwdata[7:0] : selected[7:0];

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      basis <= BASIS_RESET;
      order <= 2'd0;
      offset_a <= 16'd0;
      offset_b <= OFFSET_B_RESET;
    end else if (write_active) begin
      for (int word = 0; word < BASIS_COUNT; word++) begin
        if (data_index == 5'(word)) begin
          basis[word] <= write_value;
        end
      end
      if (data_index == ORDER_INDEX) begin
        order <= write_value[1:0];
      end
      if (data_index == OFFSET_A_INDEX) begin
        offset_a <= write_value;
      end
      if (data_index == OFFSET_B_INDEX) begin
        offset_b <= write_value;
      end
    end
  end

  // COMMITTED SET
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      committed_basis <= BASIS_RESET;
      committed_order <= 2'd0;
      committed_offset_a <= 16'd0;
      committed_offset_b <= OFFSET_B_RESET;
    end else if (commit_accept) begin
      committed_basis <= basis;
      committed_order <= order;
      committed_offset_a <= offset_a;
      committed_offset_b <= offset_b;
    end
  end

  // LOAD HANDSHAKE
  mlc_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (load_req),
    .q     (load_req_sync)
  );

  // Until the second hclk edge after hresetn rises the synchronizer still shows its reset value,
  // so a COMMIT whose address phase is in the first hclk cycle after the release is refused in
  // its data phase. A COMMIT taken then could be cleared by a stale request that the core has
  // already abandoned.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      settle_count <= 2'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  assign settled = settle_count == 2'd2;
  assign hold = load_req_sync | !settled;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      load_ack <= 1'b0;
      commit_pending <= 1'b0;
    end else begin
      load_ack <= load_req_sync;
      if (commit_accept) begin
        commit_pending <= 1'b1;
      end else if (load_req_sync && !load_ack) begin
        commit_pending <= 1'b0;
      end
    end
  end

  // STATUS
  mlc_sync #(
    .WIDTH (1)
  ) u_tag_error_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (tag_error),
    .q     (tag_error_sync)
  );

  // READ DATA
  always_comb begin
    selected = 16'd0;
    case (data_index)
      ORDER_INDEX: selected[1:0] = order;
      OFFSET_A_INDEX: selected = offset_a;
      OFFSET_B_INDEX: selected = offset_b;
      COMMIT_INDEX: selected[1:0] = {load_ack, commit_pending};
      STATUS_INDEX: selected[0] = tag_error_sync;
      default: begin
        if (data_index < BASIS_COUNT) begin
          selected = basis[data_index];
        end
      end
    endcase
  end

  assign hrdata = {16'd0, selected};

endmodule
