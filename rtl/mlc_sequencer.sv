// Corner-turn sequencer: group start, batch reads and buffer return.
module mlc_sequencer (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [1:0]      buffer_full,
  output logic            read_take,       // pulse, read_buffer goes to READING
  output logic            read_release,    // pulse, read_buffer goes to EMPTY
  output logic            read_buffer,

  input  logic [3:0]      lane_need,
  input  logic            group_done,      // merge took a group's last sample

  input  logic            configured,
  input  logic            staging_new,
  input  logic            apply_busy,
  output logic            apply,

  output logic            rd_en,
  output logic            rd_buf,
  output logic            rd_half,
  output logic [3:0][8:0] rd_addr,
  output logic            read_line_pair,  // s of the read in the address registers
  output logic [2:0]      read_pulse       // p of the read in the address registers
);

  // GROUP CONTROL
  logic       group_active;                     // batches of the group still to be issued
  logic [6:0] batch;                            // {q, s}
  logic [1:0] groups_in_flight;
  logic       start_group;
  logic       batch_done;
  logic       group_issued;

  assign start_group = ~group_active & buffer_full[read_buffer] & configured & ~staging_new & ~apply_busy & ~apply;
  assign batch_done = rd_en & (read_pulse == 3'd7);
  assign group_issued = batch_done & (batch == 7'd127);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_active <= 1'b0;
      read_buffer <= 1'b0;
      batch <= '0;
      read_take <= 1'b0;
      read_release <= 1'b0;
      apply <= 1'b0;
    end else begin
      read_take <= start_group;
      read_release <= group_issued;
      apply <= ~group_active & staging_new & (groups_in_flight == 2'd0) & ~apply_busy & ~apply;

      if (start_group) begin
        group_active <= 1'b1;
        batch <= '0;
      end else if (group_issued) begin
        group_active <= 1'b0;
      end else if (batch_done) begin
        batch <= batch + 7'd1;
      end

      // The release pulse still names the buffer just read, so the toggle waits one cycle.
      if (read_release) begin
        read_buffer <= ~read_buffer;
      end
    end
  end

  // GROUPS IN FLIGHT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      groups_in_flight <= '0;
    end else if (start_group & ~group_done) begin
      groups_in_flight <= groups_in_flight + 2'd1;
    end else if (group_done & ~start_group) begin
      groups_in_flight <= groups_in_flight - 2'd1;
    end
  end

  // BATCH ISSUE
  logic       answer;
  logic       issue;
  logic [2:0] pulse_next;

  assign answer = (&lane_need) & group_active & ~rd_en;
  assign issue = answer | (rd_en & (read_pulse != 3'd7));
  assign pulse_next = answer ? 3'd0 : read_pulse + 3'd1;

  // ADDRESS REGISTERS
  // Partition b holds the line of offset d = (b - 2s - p) mod 4, which is line {d[1], s, d[0]}.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_buf <= 1'b0;
      rd_half <= 1'b0;
      rd_addr <= '0;
      read_line_pair <= 1'b0;
      read_pulse <= '0;
    end else begin
      rd_en <= issue;
      if (issue) begin
        rd_buf <= read_buffer;
        rd_half <= pulse_next[2];
        read_line_pair <= batch[0];
        read_pulse <= pulse_next;
        for (int index = 0; index < 4; index++) begin
          rd_addr[index] <= {line_of(2'(index), batch[0], pulse_next[1:0]), batch[6:1]};
        end
      end
    end
  end

  function automatic logic [2:0] line_of(input logic [1:0] bank, input logic line_pair, input logic [1:0] pulse);
    logic [1:0] offset;
    offset = bank - {line_pair, 1'b0} - pulse;
    return {offset[1], line_pair, offset[0]};
  endfunction

endmodule
