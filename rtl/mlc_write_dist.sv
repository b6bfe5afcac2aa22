// West write distributor: group tags, gate pairing and bank mapping into the buffer SRAMs.
module mlc_write_dist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        w_valid,
  output logic        w_ready,
  input  logic [15:0] w_i,
  input  logic [15:0] w_q,
  input  logic        w_first,
  input  logic        w_last,

  input  logic        read_take,             // reader takes read_buffer, FULL to READING
  input  logic        read_release,          // reader returns read_buffer, READING to EMPTY
  input  logic        read_buffer,
  output logic [1:0]  buffer_full,
  output logic        tag_error,

  output logic [3:0]  wr_en,
  output logic        wr_buf,
  output logic        wr_half,
  output logic [8:0]  wr_addr,
  output logic [63:0] wr_data
);

  // Bit 1 of a buffer state marks the reader's side, so the writer may fill a buffer while it is low.
  localparam logic [1:0] EMPTY = 2'b00;
  localparam logic [1:0] FILLING = 2'b01;
  localparam logic [1:0] FULL = 2'b10;
  localparam logic [1:0] READING = 2'b11;

  // WEST INPUT REGISTER
  // The sample bits are loaded every cycle and read only in the cycle after an accept, so the
  // accept drives the valid flag alone.
  logic        accept;
  logic        sample_valid;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic        sample_first;
  logic        sample_last;

  assign accept = w_valid & w_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_i <= '0;
      sample_q <= '0;
      sample_first <= 1'b0;
      sample_last <= 1'b0;
    end else begin
      sample_valid <= accept;
      sample_i <= w_i;
      sample_q <= w_q;
      sample_first <= w_first;
      sample_last <= w_last;
    end
  end

  // WRITER STATE
  logic [1:0][1:0] buffer_state;
  logic            write_buffer;               // buffer held by the writer
  logic            group_open;                 // low in the drop state
  logic [12:0]     count;                      // count of the next sample of the open group
  logic            count_final;                // next sample must carry w_last

  // TAG CHECKS
  // The checks run on the input register, one cycle after the accept.
  logic start;
  logic follow;
  logic follow_good;
  logic complete;
  logic discard;
  logic store;

  assign start = sample_valid & sample_first;
  assign follow = sample_valid & ~sample_first & group_open;
  assign follow_good = follow & (sample_last == count_final);
  assign complete = follow_good & sample_last;
  assign discard = (start & (group_open | sample_last)) | (follow & ~follow_good);
  assign store = (start & ~sample_last) | follow_good;

  // BUFFER STATES
  logic [1:0][1:0] buffer_state_next;
  logic            write_buffer_next;

  always_comb begin
    buffer_state_next = buffer_state;
    write_buffer_next = write_buffer;

    if (complete) begin
      buffer_state_next[write_buffer] = FULL;
      write_buffer_next = ~write_buffer;
    end else if (store & sample_first) begin
      buffer_state_next[write_buffer] = FILLING;
    end else if (discard) begin
      buffer_state_next[write_buffer] = EMPTY;
    end

    if (read_take) begin
      buffer_state_next[read_buffer] = READING;
    end
    if (read_release) begin
      buffer_state_next[read_buffer] = EMPTY;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_state <= {EMPTY, EMPTY};
      write_buffer <= 1'b0;
    end else begin
      buffer_state <= buffer_state_next;
      write_buffer <= write_buffer_next;
    end
  end

  assign buffer_full[0] = (buffer_state[0] == FULL);
  assign buffer_full[1] = (buffer_state[1] == FULL);

  // SAMPLE COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_open <= 1'b0;
      count <= '0;
      count_final <= 1'b0;
      tag_error <= 1'b0;
    end else begin
      if (sample_valid) begin
        group_open <= store & ~sample_last;
      end
      if (start) begin
        count <= 13'd1;
        count_final <= 1'b0;
      end else if (follow_good) begin
        count <= count + 13'd1;
        count_final <= (count == 13'd8190);
      end
      if (discard) begin
        tag_error <= 1'b1;
      end
    end
  end

  // WEST READY
  // The buffer states trail the port by one sample, so w_ready is predicted. An accepted sample
  // with w_last and without w_first, where the group expects its last sample once the input
  // register is counted, turns the writer to the other buffer. w_ready then falls right after it
  // if the reader still holds that buffer.
  logic final_counted;
  logic final_next;
  logic ready_stay;
  logic ready_turn;
  logic complete_next;

  assign final_counted = follow_good & ~sample_last & (count == 13'd8190);
  assign final_next = sample_valid ? final_counted : (group_open & count_final);
  assign ready_stay = write_buffer_next ? ~buffer_state_next[1][1] : ~buffer_state_next[0][1];
  assign ready_turn = write_buffer_next ? ~buffer_state_next[0][1] : ~buffer_state_next[1][1];
  assign complete_next = accept & w_last & ~w_first & final_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_ready <= 1'b0;
    end else begin
      w_ready <= complete_next ? ready_turn : ready_stay;
    end
  end

  // SAMPLE POSITION
  logic [12:0] sample_count;

  assign sample_count = sample_first ? 13'd0 : count;

  // BANK MAPPING
  logic [1:0] receive_line;
  logic [6:0] gate;
  logic       transmit;
  logic [2:0] pulse;
  logic [1:0] partition;

  assign receive_line = sample_count[1:0];
  assign gate = sample_count[8:2];
  assign transmit = sample_count[9];
  assign pulse = sample_count[12:10];
  assign partition = receive_line + pulse[1:0] + {transmit, 1'b0};

  // GATE PAIRING
  logic [3:0][15:0] even_i;
  logic [3:0][15:0] even_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_i <= '0;
      even_q <= '0;
    end else if (store & ~gate[0]) begin
      even_i[receive_line] <= sample_i;
      even_q[receive_line] <= sample_q;
    end
  end

  // DISTRIBUTOR REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= '0;
      wr_buf <= 1'b0;
      wr_half <= 1'b0;
      wr_addr <= '0;
      wr_data <= '0;
    end else begin
      wr_en <= '0;
      if (store & gate[0]) begin
        wr_en[partition] <= 1'b1;
        wr_buf <= write_buffer;
        wr_half <= pulse[2];
        wr_addr <= {transmit, receive_line, gate[6:1]};
        wr_data <= {sample_q, sample_i, even_q[receive_line], even_i[receive_line]};
      end
    end
  end

endmodule
