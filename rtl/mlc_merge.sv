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
  // The east output register is the head and a 15-entry ring holds the rest. Every merged
  // sample is written into the ring, and the head also takes it straight from the merge
  // register when the ring holds nothing older. This keeps e_ready away from the ring's
  // storage, which it would otherwise reach through the push decision.
  localparam int BODY = 15;

  logic [33:0] body [BODY];           // {first, last, q, i}
  logic [33:0] body_head;
  logic [33:0] merge_entry;
  logic [33:0] head_next;
  logic [3:0]  body_read;
  logic [3:0]  body_write;
  logic [3:0]  body_count;             // entries written and not yet taken by the head
  logic        body_waiting;
  logic        head_free;
  logic        head_take;
  logic [3:0]  count_kept;
  logic [3:0]  count_taken;

  assign merge_entry = {merge_first, merge_last, merge_q, merge_i};
  assign body_head = body[body_read];
  assign body_waiting = (body_count != 4'd0);
  assign head_next = body_waiting ? body_head : merge_entry;

  assign head_free = ~e_valid | e_ready;
  assign head_take = head_free & (body_waiting | merge_valid);

  assign count_kept = body_count + {3'd0, merge_valid};
  assign count_taken = count_kept - {3'd0, body_waiting | merge_valid};

  // ring storage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < BODY; entry++) begin
        body[entry] <= '0;
      end
      body_write <= '0;
    end else if (merge_valid) begin
      body[body_write] <= merge_entry;
      body_write <= ring_next(body_write);
    end
  end

  // head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
      e_i <= '0;
      e_q <= '0;
      e_first <= 1'b0;
      e_last <= 1'b0;
    end else if (head_free) begin
      e_valid <= body_waiting | merge_valid;
      e_first <= head_next[33];
      e_last <= head_next[32];
      e_q <= head_next[31:16];
      e_i <= head_next[15:0];
    end
  end

  // read pointer and count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      body_read <= '0;
      body_count <= '0;
    end else begin
      if (head_take) begin
        body_read <= ring_next(body_read);
      end
      body_count <= head_free ? count_taken : count_kept;
    end
  end

  function automatic logic [3:0] ring_next(input logic [3:0] pointer);
    return (pointer == 4'(BODY - 1)) ? 4'd0 : pointer + 4'd1;
  endfunction

  // LANE HOLD
  // The occupancy (head plus ring) grows by one an edge at most. If lane_hold rises at edge X,
  // the occupancy after X-2 was 11 or less, else it would have risen at X-1. The hold stops
  // pushes from X+4 on (partition port register, lane result register, merge register), so
  // the pushes at X-1 to X+3 leave at most 11 + 5 = 16, the queue's size.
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
