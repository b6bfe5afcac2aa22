// Merge of the two transmits and the east output queue.
module mlc_merge (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       lane_out_valid,
  input  logic [3:0][15:0] lane_out_i,
  input  logic [3:0][15:0] lane_out_q,
  output logic             lane_hold,
  output logic             group_done,      // pulse, the group's last sample was merged

  output logic             e_valid,
  input  logic             e_ready,
  output logic [15:0]      e_i,
  output logic [15:0]      e_q,
  output logic             e_first,
  output logic             e_last
);

  // PAIR SUMS
  // Lanes 0 and 1 drain eight slots ahead of lanes 2 and 3, so the pairs never meet.
  logic        pair_low;
  logic        pair_high;
  logic [15:0] transmit_a_i;
  logic [15:0] transmit_a_q;
  logic [15:0] transmit_b_i;
  logic [15:0] transmit_b_q;
  logic [16:0] sum_i;
  logic [16:0] sum_q;

  assign pair_low = lane_out_valid[0] & lane_out_valid[1];
  assign pair_high = lane_out_valid[2] & lane_out_valid[3];

  assign transmit_a_i = pair_high ? lane_out_i[2] : lane_out_i[0];
  assign transmit_a_q = pair_high ? lane_out_q[2] : lane_out_q[0];
  assign transmit_b_i = pair_high ? lane_out_i[3] : lane_out_i[1];
  assign transmit_b_q = pair_high ? lane_out_q[3] : lane_out_q[1];

  assign sum_i = {transmit_a_i[15], transmit_a_i} + {transmit_b_i[15], transmit_b_i} + 17'd1;
  assign sum_q = {transmit_a_q[15], transmit_a_q} + {transmit_b_q[15], transmit_b_q} + 17'd1;

  // MERGE REGISTER
  logic        merge_valid;
  logic [15:0] merge_i;
  logic [15:0] merge_q;
  logic        merge_first;
  logic        merge_last;
  logic [11:0] sample_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_i <= '0;
      merge_q <= '0;
      merge_first <= 1'b0;
      merge_last <= 1'b0;
      sample_index <= '0;
      group_done <= 1'b0;
    end else begin
      merge_valid <= pair_low | pair_high;
      group_done <= (pair_low | pair_high) & (&sample_index);
      if (pair_low | pair_high) begin
        merge_i <= sum_i[16:1];
        merge_q <= sum_q[16:1];
        merge_first <= (sample_index == 12'd0);
        merge_last <= &sample_index;
        sample_index <= sample_index + 12'd1;
      end
    end
  end

  // OUTPUT QUEUE
  // The east output register is the head and a 15-entry ring holds the rest.
  localparam int BODY = 15;

  logic [33:0]           body [BODY];           // {first, last, q, i}
  logic [33:0]           body_head;
  logic [3:0]            body_read;
  logic [3:0]            body_write;
  logic [3:0]            body_count;
  logic                  head_free;
  logic                  body_pop;
  logic                  body_push;

  assign body_head = body[body_read];
  assign head_free = ~e_valid | e_ready;
  assign body_pop = head_free & (body_count != 4'd0);
  assign body_push = merge_valid & ~(head_free & (body_count == 4'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
      e_i <= '0;
      e_q <= '0;
      e_first <= 1'b0;
      e_last <= 1'b0;
    end else if (head_free) begin
      if (body_count != 4'd0) begin
        e_valid <= 1'b1;
        e_first <= body_head[33];
        e_last <= body_head[32];
        e_q <= body_head[31:16];
        e_i <= body_head[15:0];
      end else begin
        e_valid <= merge_valid;
        e_first <= merge_first;
        e_last <= merge_last;
        e_q <= merge_q;
        e_i <= merge_i;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < BODY; entry++) begin
        body[entry] <= '0;
      end
      body_read <= '0;
      body_write <= '0;
      body_count <= '0;
    end else begin
      if (body_push) begin
        body[body_write] <= {merge_first, merge_last, merge_q, merge_i};
        body_write <= ring_next(body_write);
      end
      if (body_pop) begin
        body_read <= ring_next(body_read);
      end
      if (body_push & ~body_pop) begin
        body_count <= body_count + 4'd1;
      end else if (body_pop & ~body_push) begin
        body_count <= body_count - 4'd1;
      end
    end
  end

  function automatic logic [3:0] ring_next(input logic [3:0] pointer);
    return (pointer == 4'(BODY - 1)) ? 4'd0 : pointer + 4'd1;
  endfunction

  // LANE HOLD
  // lane_hold set at edge X stops queue pushes from X+4 on (port register, lane result, merge register),
  // and it sees the occupancy after X-1, which grows by one an edge at most, so 12 bounds it at 11 + 5 = 16.
  localparam int HOLD_THRESHOLD = 12;

  logic [4:0] occupancy;

  assign occupancy = {4'd0, e_valid} + {1'b0, body_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_hold <= 1'b0;
    end else begin
      lane_hold <= (occupancy >= 5'(HOLD_THRESHOLD));
    end
  end

endmodule
