// Read crossbar: static rotation from the four banks to the four lanes.
module mlc_crossbar (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             read_line_pair,  // s, from the sequencer address registers
  input  logic [2:0]       read_pulse,      // p, from the sequencer address registers

  input  logic [3:0]       rd_valid,
  input  logic [3:0][63:0] rd_data,

  output logic [3:0]       lane_in_valid,
  output logic [3:0][2:0]  lane_in_pulse,
  output logic [3:0][63:0] lane_in_data
);

  // READ TAG DELAY
  // (s, p) travel beside the bank read so that they reach the output stage with their data.
  localparam int DELAY = 5;

  logic [DELAY-1:0]      delay_line_pair;
  logic [DELAY-1:0][2:0] delay_pulse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_line_pair <= '0;
      delay_pulse <= '0;
    end else begin
      delay_line_pair[0] <= read_line_pair;
      delay_pulse[0] <= read_pulse;
      for (int stage = 1; stage < DELAY; stage++) begin
        delay_line_pair[stage] <= delay_line_pair[stage-1];
        delay_pulse[stage] <= delay_pulse[stage-1];
      end
    end
  end

  // INPUT REGISTERS
  logic [3:0]       input_valid;
  logic [3:0][63:0] input_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= '0;
      input_data <= '0;
    end else begin
      input_valid <= rd_valid;
      for (int bank = 0; bank < 4; bank++) begin
        if (rd_valid[bank]) begin
          input_data[bank] <= rd_data[bank];
        end
      end
    end
  end

  // OUTPUT REGISTERS
  // Lane j takes bank (2s + (0, 2, 1, 3)[j] + p) mod 4.
  logic       tag_line_pair;
  logic [2:0] tag_pulse;
  logic [3:0][1:0] select;

  assign tag_line_pair = delay_line_pair[DELAY-1];
  assign tag_pulse = delay_pulse[DELAY-1];

  for (genvar lane = 0; lane < 4; lane++) begin : gen_select
    assign select[lane] = {tag_line_pair, 1'b0} + lane_offset(lane) + tag_pulse[1:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_in_valid <= '0;
      lane_in_pulse <= '0;
      lane_in_data <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_in_valid[lane] <= input_valid[select[lane]];
        lane_in_pulse[lane] <= tag_pulse;
        if (input_valid[select[lane]]) begin
          lane_in_data[lane] <= input_data[select[lane]];
        end
      end
    end
  end

  function automatic logic [1:0] lane_offset(input int lane);
    case (lane)
      1: return 2'd2;
      2: return 2'd1;
      3: return 2'd3;
      default: return 2'd0;
    endcase
  endfunction

endmodule
