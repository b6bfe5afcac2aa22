// Core reset synchronizer and the reset pipeline register to the partitions.
module mlc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic core_rst_n,
  output logic partition_rst_n
);

  logic sync_first;
  logic sync_second;
  logic partition_stage;

  // SYNCHRONIZER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_first <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first <= 1'b1;
      sync_second <= sync_first;
    end
  end

  // PARTITION PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partition_stage <= 1'b0;
    end else begin
      partition_stage <= sync_second;
    end
  end

  // Scan controls every reset straight from the rst_n pin, so test_mode bypasses both stages.
  assign core_rst_n = test_mode ? rst_n : sync_second;
  assign partition_rst_n = test_mode ? rst_n : partition_stage;

endmodule
