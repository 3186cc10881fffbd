// Reset timing of the clock mux, core reset and ports
module tb_reset;

  localparam real HALF [3] = '{353.7, 682.7, 2500.0};
  localparam int FIRST_EDGE = 32;
  localparam int PHASES = 12;
  localparam string NAME [3] = '{"clk_a", "clk_b", "scan_clk"};

  logic [2:0] run = 3'b111;
  logic rate_sel = 1'b1;
  logic test_mode = 1'b0;
  logic rst_n = 1'b1;
  logic clk_a;
  logic clk_b;
  logic scan_clk;
  logic clk_core;
  logic selected_clk;
  logic rst;
  logic rst_async_n;
  logic [95:0] w_data = '0;
  logic w_valid = 1'b0;
  logic ingress_valid;
  logic beat_valid;
  logic [2:0] beat_idx;
  logic [95:0] beat_data;
  logic win_start;
  logic win_keep;
  logic win_drop;
  logic [eq_pkg::PHIW-1:0] phi;
  logic pkt_valid;
  logic [95:0] pkt_data;
  logic dec_valid = 1'b0;
  logic [2:0] dec_beat = 3'd0;
  logic [43:0] dec_data = '0;
  logic e_valid;
  logic [43:0] e_data;

  int passed = 0;
  int failed = 0;
  int source = 0;
  int edges = 0;
  int core_edges_in_reset = 0;
  int east_errors = 0;
  int east_beats = 0;
  logic expect_valid = 1'b0;
  logic [43:0] expect_data = '0;

  tb_clock_source #(.HALF(HALF[0])) u_src_a (.run(run[0]), .clk(clk_a));
  tb_clock_source #(.HALF(HALF[1])) u_src_b (.run(run[1]), .clk(clk_b));
  tb_clock_source #(.HALF(HALF[2])) u_src_s (.run(run[2]), .clk(scan_clk));

  eq_clk_mux u_clk_mux (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .scan_clk(scan_clk),
    .rate_sel(rate_sel),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .clk_core(clk_core)
  );

  eq_rst_sync u_rst_sync (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .rst(rst),
    .rst_async_n(rst_async_n)
  );

  eq_ingress u_ingress (
    .clk(clk_core),
    .rst(rst),
    .w_data(w_data),
    .w_valid(w_valid),
    .w_pkt(1'b0),
    .ingress_valid(ingress_valid),
    .beat_valid(beat_valid),
    .beat_idx(beat_idx),
    .beat_data(beat_data),
    .win_start(win_start),
    .win_keep(win_keep),
    .win_drop(win_drop),
    .phi(phi),
    .pkt_valid(pkt_valid),
    .pkt_data(pkt_data)
  );

  eq_egress u_egress (
    .clk(clk_core),
    .rst(rst),
    .rst_async_n(rst_async_n),
    .dec_valid(dec_valid),
    .dec_beat(dec_beat),
    .dec_data(dec_data),
    .rsp_valid(1'b0),
    .rsp_data(44'd0),
    .e_valid(e_valid),
    .e_data(e_data)
  );

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endtask

  // Number the selected source's edges after reset and put the number on w_data
  assign selected_clk = (source == 0) ? clk_a : ((source == 1) ? clk_b : scan_clk);

  always @(posedge selected_clk) begin
    if (rst_n) begin
      edges = edges + 1;
      w_data <= 96'(edges + 1);
    end
  end

  // Send decision beats in bursts of eight and predict the east register
  always @(posedge clk_core) begin
    if (rst_async_n && (e_valid !== expect_valid || e_data !== expect_data)) begin
      east_errors++;
      $error("east port %0b %0h, expected %0b %0h", e_valid, e_data, expect_valid, expect_data);
    end
    expect_valid = dec_valid && !rst;
    expect_data = (dec_valid && !rst) ? dec_data : 44'd0;
    east_beats += int'(dec_valid);
    dec_valid <= !rst && (dec_beat != 3'd7 || $urandom_range(0, 2) == 0);
    dec_beat <= dec_valid ? dec_beat + 3'd1 : 3'd0;
    dec_data <= {1'b1, 43'($urandom())};
  end

  always @(posedge clk_core) begin
    if (!rst_n) begin
      core_edges_in_reset++;
    end
  end

  task automatic select_source(input int index);
    test_mode = (index == 2);
    rate_sel = (index == 0) || ((index == 2) && ($urandom_range(0, 1) == 1));
  endtask

  // Release reset at a random phase and find the first beat the ingress register takes
  task automatic release_and_check(input int index, input int trial);
    int first;
    int waited;
    source = index;
    select_source(index);
    #(4.0 * 2.0 * HALF[2] + 16.0 * 2.0 * HALF[index]);
    #(0.1 * real'($urandom_range(20, int'(20.0 * HALF[index]) - 20)));
    edges = 0;
    w_valid = 1'b1;
    w_data = 96'd1;
    rst_n = 1'b1;
    first = 0;
    waited = 0;
    while ((first == 0) && (waited < 100)) begin
      @(negedge clk_core);
      waited++;
      if (ingress_valid) begin
        first = int'(beat_data[31:0]);
        check(win_start && beat_valid && (beat_idx == 3'd0),
              $sformatf("reset %0d: first beat on %s does not start a window", trial, NAME[index]));
      end
    end
    check(first == FIRST_EDGE, $sformatf("reset %0d: first beat on %s taken at edge %0d, not %0d",
                                         trial, NAME[index], first, FIRST_EDGE));
    w_valid = 1'b0;
  endtask

  // Assert reset while beats flow; the east port must clear with the clock stopped
  task automatic assert_and_check(input int index, input int trial);
    int count;
    repeat ($urandom_range(20, 60)) @(posedge clk_core);
    do begin
      @(negedge clk_core);
    end while (!e_valid);
    #(0.1 * real'($urandom_range(1, int'(10.0 * HALF[index]) - 10)));
    check(e_valid && e_data[43], $sformatf("reset %0d: no east beat before reset", trial));
    count = core_edges_in_reset;
    rst_n = 1'b0;
    #1;
    check(!e_valid && (e_data == 44'd0), $sformatf("reset %0d: e_valid %0b e_data %h 1 ps after rst_n fell on %s",
                                                 trial, e_valid, e_data, NAME[index]));
    #(4.0 * 2.0 * HALF[2]);
    check(!e_valid && (e_data == 44'd0), $sformatf("reset %0d: east port not clear during reset", trial));
    check(core_edges_in_reset == count, $sformatf("reset %0d: core clock ran during reset", trial));
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    #1;
    rst_n = 1'b0;
    for (int trial = 0; trial < 3 * PHASES; trial++) begin
      release_and_check(trial % 3, trial);
      assert_and_check(trial % 3, trial);
      if (trial % 6 == 5) begin
        $display("reset: %0d trials, %0d passed, %0d failed", trial + 1, passed, failed);
      end
    end
    check(east_errors == 0, $sformatf("%0d east register errors", east_errors));
    check(east_beats > 0, "no decision beats sent");
    check(core_edges_in_reset == 0, $sformatf("%0d core edges during reset", core_edges_in_reset));
    $display("reset: %0d east beats checked", east_beats);
    $display("reset: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
