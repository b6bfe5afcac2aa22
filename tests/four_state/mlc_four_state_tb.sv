// Four-state check that no control output of the top is unknown once the resets have acted.
`timescale 1ns/1ps
module mlc_four_state_tb;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;
  logic w_valid = 1'b0;
  logic w_ready;
  logic [15:0] w_i = 'x;
  logic [15:0] w_q = 'x;
  logic w_first = 1'b0;
  logic w_last = 1'b0;
  logic e_valid;
  logic e_ready = 1'b1;
  logic [15:0] e_i;
  logic [15:0] e_q;
  logic e_first;
  logic e_last;
  logic hsel = 1'b0;
  logic hwrite = 1'b0;
  logic hready = 1'b1;
  logic [7:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = 'x;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;

  mlc_top dut (.*);

  always #4.3475 clk = ~clk;
  always #8.0 hclk = ~hclk;

  // CONTROL OUTPUTS
  int checked = 0;
  int unknown = 0;
  logic watching = 1'b0;

  task automatic look(string name, logic value);
    checked++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 10) $display("unknown %s at %0t", name, $time);
    end
  endtask

  always @(negedge clk) begin
    if (watching) begin
      look("w_ready", w_ready);
      look("e_valid", e_valid);
      look("e_first", e_first);
      look("e_last", e_last);
    end
  end

  always @(negedge hclk) begin
    if (watching) begin
      look("hreadyout", hreadyout);
      look("hresp", hresp);
    end
  end

  // STIMULUS
  // Data inputs stay unknown while invalid, so only the tags and handshakes are defined.
  initial begin
    repeat (3) @(posedge hclk);
    watching = 1'b1;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;

    // A read of STATUS, then the start of a group with e_ready toggling. Icarus takes about
    // 40 ms a cycle on this design, so the run stops after a few hundred cycles.
    @(posedge hclk);
    hsel <= 1'b1;
    htrans <= 2'b10;
    haddr <= 8'h70;
    @(posedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    repeat (40) @(posedge clk);
    for (int sample = 0; sample < 300; sample++) begin
      w_valid <= 1'b1;
      w_i <= 16'(sample);
      w_q <= 16'(sample * 3);
      w_first <= sample == 0;
      w_last <= sample == 8191;
      @(posedge clk);
      while (!w_ready) @(posedge clk);
    end
    w_valid <= 1'b0;
    w_i <= 'x;
    w_q <= 'x;
    repeat (200) begin
      e_ready <= $urandom_range(0, 3) != 0;
      @(posedge clk);
    end
    $display("%0d control samples checked, %0d unknown", checked, unknown);
    if (checked > 0 && unknown == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    $finish;
  end

endmodule
