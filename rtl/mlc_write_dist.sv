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

  // WRITER STATE
  logic [1:0][1:0] buffer_state;
  logic            write_buffer;               // buffer held by the writer
  logic            group_open;                 // low in the drop state
  logic [12:0]     count;                      // count of the next sample of the open group
  logic            count_final;                // next sample must carry w_last

  // TAG CHECKS
  logic accept;
  logic start;
  logic follow;
  logic follow_good;
  logic complete;
  logic discard;
  logic store;

  assign accept = w_valid & w_ready;
  assign start = accept & w_first;
  assign follow = accept & ~w_first & group_open;
  assign follow_good = follow & (w_last == count_final);
  assign complete = follow_good & w_last;
  assign discard = (start & (group_open | w_last)) | (follow & ~follow_good);
  assign store = (start & ~w_last) | follow_good;

  // BUFFER STATES
  logic [1:0][1:0] buffer_state_next;
  logic            write_buffer_next;
  logic [1:0]      writer_state_next;

  always_comb begin
    buffer_state_next = buffer_state;
    write_buffer_next = write_buffer;

    if (complete) begin
      buffer_state_next[write_buffer] = FULL;
      write_buffer_next = ~write_buffer;
    end else if (store & w_first) begin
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

  // w_ready is loaded from this cycle's accept so that it falls in the cycle after a completing
  // w_last whenever the other buffer is not yet empty.
  assign writer_state_next = buffer_state_next[write_buffer_next];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_state <= {EMPTY, EMPTY};
      write_buffer <= 1'b0;
      w_ready <= 1'b0;
    end else begin
      buffer_state <= buffer_state_next;
      write_buffer <= write_buffer_next;
      w_ready <= ~writer_state_next[1];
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
      if (accept) begin
        group_open <= store & ~w_last;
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

  // WEST INPUT REGISTER
  logic        sample_valid;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic [12:0] sample_count;
  logic        sample_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_i <= '0;
      sample_q <= '0;
      sample_count <= '0;
      sample_buffer <= 1'b0;
    end else begin
      sample_valid <= store;
      if (accept) begin
        sample_i <= w_i;
        sample_q <= w_q;
        sample_count <= w_first ? 13'd0 : count;
        sample_buffer <= write_buffer;
      end
    end
  end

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
    end else if (sample_valid & ~gate[0]) begin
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
      if (sample_valid & gate[0]) begin
        wr_en[partition] <= 1'b1;
        wr_buf <= sample_buffer;
        wr_half <= pulse[2];
        wr_addr <= {transmit, receive_line, gate[6:1]};
        wr_data <= {sample_q, sample_i, even_q[receive_line], even_i[receive_line]};
      end
    end
  end

endmodule
