// Known control outputs after reset
`timescale 1ps/1ps
module tb_reset_x;

  localparam int A_HALF = 354;
  localparam int B_HALF = 683;
  localparam int SCAN_HALF = 2500;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic scan_clk = 1'b0;
  logic rate_sel;
  logic test_mode = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [95:0] w_data = '0;
  logic w_valid = 1'b0;
  logic w_pkt = 1'b0;
  logic [43:0] e_data;
  logic e_valid;
  int unknown;
  int checked;

  eq_slice dut (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .scan_clk(scan_clk),
    .rate_sel(rate_sel),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .w_data(w_data),
    .w_valid(w_valid),
    .w_pkt(w_pkt),
    .e_data(e_data),
    .e_valid(e_valid)
  );

  always #(A_HALF) clk_a = !clk_a;
  always #(B_HALF) clk_b = !clk_b;
  always #(SCAN_HALF) scan_clk = !scan_clk;

  // Check e_valid in the middle of every clk_a cycle, away from the edges at
  // which a zero-delay netlist settles. scan_out carries the last flop of each
  // chain, whose datapath registers have no reset, so it is not a control output.
  task automatic watch(input int edges);
    repeat (edges) begin
      @(negedge clk_a);
      checked++;
      if ($isunknown(e_valid)) begin
        if (unknown < 8) $display("xcheck: unknown e_valid at %0t", $time);
        unknown++;
      end
    end
  endtask

  initial begin
    unknown = 0;
    checked = 0;
    if (!$value$plusargs("rate=%d", rate_sel)) rate_sel = 1'b1;

    // Reset from an unknown state: outputs must be known from the first edges on
    $display("xcheck: reset at rate_sel %0d", rate_sel);
    repeat (4) @(posedge scan_clk);
    watch(8);
    rst_n = 1'b1;
    watch(400);

    // Traffic-free running and a second reset
    rst_n = 1'b0;
    watch(40);
    rst_n = 1'b1;
    watch(200);

    $display("xcheck: %0d edges checked, %0d with an unknown control output", checked, unknown);
    if (unknown == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule
