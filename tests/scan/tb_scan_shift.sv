// Scan shift through every chain
`timescale 1ps/1ps
module tb_scan_shift;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int SCAN_HALF = 2500;
  localparam int A_HALF = 354;
  localparam int B_HALF = 683;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic scan_clk = 1'b0;
  logic rate_sel = 1'b1;
  logic test_mode = 1'b1;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [95:0] w_data = '0;
  logic w_valid = 1'b0;
  logic w_pkt = 1'b0;
  logic [43:0] e_data;
  logic e_valid;

  int length [CHAINS];
  int longest;
  int errors [CHAINS];
  int checked [CHAINS];
  bit pattern [CHAINS][2 * MAX_LENGTH];
  int seed;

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

  initial begin
    int cycles;

    // Read the chain lengths
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1 || length[c] > MAX_LENGTH) begin
        $display("scan: FAIL no valid +length%0d", c);
        $finish;
      end
      if (length[c] > longest) longest = length[c];
      errors[c] = 0;
      checked[c] = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    cycles = longest + 256;
    for (int c = 0; c < CHAINS; c++) begin
      for (int t = 0; t < cycles; t++) begin
        pattern[c][t] = 1'($urandom(seed + 7919 * c + t) % 2);
      end
    end

    // Reset with the scan clock selected, then wait for the mux and the core reset
    repeat (8) @(posedge scan_clk);
    rst_n = 1'b1;
    repeat (64) @(posedge scan_clk);

    // Shift: each chain must show its input after its length, inverted once a stage
    $display("scan: shifting %0d cycles, chains of up to %0d flops", cycles, longest);
    @(negedge scan_clk);
    scan_en = 1'b1;
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern[c][t];
      end
      @(posedge scan_clk);
      #1;
      for (int c = 0; c < CHAINS; c++) begin
        int source;
        bit expected;
        source = t + 1 - length[c];
        if (source >= 0) begin
          expected = pattern[c][source] ^ bit'(length[c] % 2);
          checked[c]++;
          if (scan_out[c] !== expected) begin
            if (errors[c] < 4) begin
              $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", c, t, scan_out[c], expected);
            end
            errors[c]++;
          end
        end
      end
      @(negedge scan_clk);
    end

    // Report each chain
    begin
      int failed;
      failed = 0;
      for (int c = 0; c < CHAINS; c++) begin
        $display("scan: chain %0d length %0d: %0d bits checked, %0d wrong", c, length[c], checked[c], errors[c]);
        if (errors[c] != 0 || checked[c] < 2 * CHAINS) failed++;
      end
      if (failed == 0) $display("SCAN PASS %0d chains", CHAINS);
      else $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
