// Slice ports, packets and clock gates
module tb_slice_ports;

  localparam real HALF [3] = '{353.7, 682.7, 2500.0};
  localparam int FIRST_EDGE = 32;
  localparam int C_MAX = (1 << 22) - 1;
  localparam int C_MIN = -(1 << 22);

  logic [2:0] run = 3'b111;
  logic rate_sel = 1'b1;
  logic test_mode = 1'b0;
  logic rst_n = 1'b1;
  logic clk_a;
  logic clk_b;
  logic scan_clk;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [95:0] w_data = '0;
  logic w_valid = 1'b0;
  logic w_pkt = 1'b0;
  logic [43:0] e_data;
  logic e_valid;

  int passed = 0;
  int failed = 0;
  int source = 0;
  int edges = 0;
  int gated_edges = 0;
  logic selected_clk;
  logic [45:0] coef [65];

  tb_clock_source #(.HALF(HALF[0])) u_src_a (.run(run[0]), .clk(clk_a));
  tb_clock_source #(.HALF(HALF[1])) u_src_b (.run(run[1]), .clk(clk_b));
  tb_clock_source #(.HALF(HALF[2])) u_src_s (.run(run[2]), .clk(scan_clk));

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

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endtask

  // Count the selected source's edges after reset
  assign selected_clk = (source == 0) ? clk_a : ((source == 1) ? clk_b : scan_clk);

  always @(posedge selected_clk) begin
    if (rst_n) begin
      edges = edges + 1;
    end
  end

  // Count gated clock edges outside reset
  always @(posedge dut.gclk_fft_in or posedge dut.gclk_binmul or posedge dut.gclk_ifft or posedge dut.gclk_mlse
           or posedge dut.gclk_corr or posedge dut.gclk_fft_err or posedge dut.gclk_lms) begin
    if (!dut.rst) begin
      gated_edges++;
    end
  end

  function automatic logic [17:0] readback_field(input logic [22:0] value);
    logic signed [23:0] sum;
    logic signed [18:0] shifted;
    sum = $signed({value[22], value}) + 24'sd16;
    shifted = 19'(sum >>> 5);
    if (shifted > 19'sd131071) begin
      return 18'h1FFFF;
    end
    return shifted[17:0];
  endfunction

  task automatic packet(input logic [95:0] word);
    @(negedge dut.clk_core);
    w_pkt = 1'b1;
    w_data = word;
    @(negedge dut.clk_core);
    w_pkt = 1'b0;
    w_data = '0;
  endtask

  // Read back one bin and wait for its response
  task automatic read_back(input int k);
    logic [43:0] expected;
    int waited;
    expected = {1'b1, 7'(k), readback_field(coef[k][22:0]), readback_field(coef[k][45:23])};
    packet({4'd5, 85'd0, 7'(k)});
    waited = 0;
    while (!e_data[43] && waited < 40) begin
      @(negedge dut.clk_core);
      waited++;
      check(!e_valid, "e_valid without windows");
    end
    check(e_data == expected, $sformatf("read-back of bin %0d: %h, expected %h", k, e_data, expected));
  endtask

  task automatic release_reset(input int index);
    int first;
    int waited;
    source = index;
    test_mode = (index == 2);
    rate_sel = (index == 0);
    #(4.0 * 2.0 * HALF[2] + 16.0 * 2.0 * HALF[index]);
    #(0.1 * real'($urandom_range(20, int'(20.0 * HALF[index]) - 20)));
    edges = 0;
    rst_n = 1'b1;
    first = 0;
    waited = 0;
    while ((first == 0) && (waited < 60)) begin
      @(negedge dut.clk_core);
      waited++;
      if (!dut.rst && (first == 0)) begin
        first = edges + 1;
      end
    end
    check(first == FIRST_EDGE, $sformatf("first beat can be taken at edge %0d of source %0d, not %0d",
                                         first, index, FIRST_EDGE));
  endtask

  initial begin
    logic [22:0] i_value;
    logic [22:0] q_value;
    #1;
    rst_n = 1'b0;
    for (int index = 0; index < 3; index++) begin
      $display("slice ports: reset on source %0d", index);
      rst_n = 1'b0;
      release_reset(index);
      gated_edges = 0;

      // Preload every bin, edge values first
      // Space the packets by more than a period, since a second preload in one period is dropped
      for (int k = 0; k < 65; k++) begin
        i_value = (k == 0) ? 23'(C_MAX) : ((k == 1) ? 23'(C_MIN) : 23'($urandom()));
        q_value = (k == 0) ? 23'(C_MAX - 15) : 23'($urandom());
        coef[k] = {q_value, i_value};
        packet({4'd4, 21'd0, q_value, 9'd0, i_value, 9'd0, 7'(k)});
        repeat (eq_pkg::P + 1) @(negedge dut.clk_core);
      end
      $display("slice ports: 65 bins preloaded, reading back");
      for (int k = 0; k < 65; k++) begin
        read_back(k);
      end
      check(gated_edges == 0, $sformatf("%0d gated clock edges without windows", gated_edges));
      check(scan_out == 16'd0, "scan_out not 0");
      $display("slice ports: %0d passed, %0d failed so far", passed, failed);
    end
    $display("slice ports: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
