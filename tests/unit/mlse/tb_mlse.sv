// MLSE and correlator against model vectors
module tb_mlse;

  import eq_pkg::*;

  localparam int WORDS_PER_WINDOW = 20;
  localparam int MAX_WINDOWS = 400;
  localparam int MAX_CYCLES = 40000;
  localparam int T_DEC = T_EAST - 1 - T_YOUT;
  localparam int T_COR = T_EAST - 2 - T_YOUT;
  localparam int SHOW_FAILS = 20;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic gate = 1'b0;
  logic en_mlse = 1'b1;
  logic en_corr = 1'b1;
  logic clk_mlse;
  logic clk_corr;
  logic in_valid = 1'b0;
  logic [96*12-1:0] in_y = '0;
  logic [7:0] in_p = '0;
  logic dec_valid;
  logic [2:0] dec_beat;
  logic [43:0] dec_data;
  logic cor_valid;
  logic [88*8-1:0] cor_err;
  logic [18:0] cor_sum;
  logic err_valid;
  logic [2:0] err_beat;
  logic [16*8-1:0] err_data;
  logic err_keep;
  logic [7:0] p_est;

  logic [1151:0] vectors [1 + WORDS_PER_WINDOW * MAX_WINDOWS];
  int windows;
  int start [MAX_WINDOWS];
  int dec_at [MAX_CYCLES];
  int cor_at [MAX_CYCLES];
  int err_at [MAX_CYCLES];
  int keep_at [MAX_CYCLES];
  int input_at [MAX_CYCLES];
  int mlse_open [MAX_CYCLES];
  int corr_open [MAX_CYCLES];
  logic [7:0] p_expected [MAX_CYCLES];
  int window_fails [MAX_WINDOWS];
  int cycle = 0;
  int last_cycle;
  int passed = 0;
  int failed = 0;
  int reported = 0;
  string path;

  always #500 clk = ~clk;

  // Gate the unit clocks as the slice does, when asked
  always @(negedge clk) begin
    en_mlse <= !gate || rst || mlse_open[cycle] > 0;
    en_corr <= !gate || rst || corr_open[cycle] > 0;
  end

  assign clk_mlse = clk & en_mlse;
  assign clk_corr = clk & en_corr;

  eq_mlse u_mlse (
    .clk(clk_mlse),
    .rst(rst),
    .in_valid(in_valid),
    .in_y(in_y),
    .in_p(in_p),
    .dec_valid(dec_valid),
    .dec_beat(dec_beat),
    .dec_data(dec_data),
    .cor_valid(cor_valid),
    .cor_err(cor_err),
    .cor_sum(cor_sum)
  );

  eq_corr u_corr (
    .clk(clk_corr),
    .rst(rst),
    .cor_valid(cor_valid),
    .cor_err(cor_err),
    .cor_sum(cor_sum),
    .p_hold(1'b0),
    .err_valid(err_valid),
    .err_beat(err_beat),
    .err_data(err_data),
    .err_keep(err_keep),
    .p_est(p_est)
  );

  function automatic logic [1151:0] word(input int w, input int k);
    return vectors[1 + WORDS_PER_WINDOW * w + k];
  endfunction

  task automatic check(input int w, input string what, input logic [1151:0] got, input logic [1151:0] want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      if (w >= 0) begin
        window_fails[w]++;
      end
      if (reported < SHOW_FAILS) begin
        reported++;
        $display("tb_mlse: FAIL cycle %0d window %0d %s: got %h want %h", cycle, w, what, got, want);
      end
    end
  endtask

  // Build the schedule of every expected event
  task automatic plan();
    logic [7:0] p_now;
    for (int c = 0; c < MAX_CYCLES; c++) begin
      dec_at[c] = -1;
      cor_at[c] = -1;
      err_at[c] = -1;
      keep_at[c] = -1;
      input_at[c] = -1;
      mlse_open[c] = 0;
      corr_open[c] = 0;
    end
    for (int w = 0; w < windows; w++) begin
      int t;
      start[w] = int'(word(w, 0)[31:0]);
      t = start[w];
      for (int k = 0; k < P; k++) begin
        input_at[t+k] = w;
      end
      for (int i = 0; i < 8; i++) begin
        dec_at[t+T_DEC+i] = 8 * w + i;
        err_at[t+T_COR+2+i] = 8 * w + i;
      end
      cor_at[t+T_COR] = w;
      keep_at[t+T_COR+10] = w;
      for (int c = t - 2; c <= t + T_EAST - T_YOUT + 8; c++) begin
        mlse_open[c]++;
      end
      for (int c = t + T_COR - 2; c <= t + T_COR + 12; c++) begin
        corr_open[c]++;
      end
    end
    last_cycle = start[windows-1] + T_COR + 20;
    p_now = '0;
    for (int c = 0; c < MAX_CYCLES; c++) begin
      for (int w = 0; w < windows; w++) begin
        if (c == start[w] + T_COR + 6) begin
          p_now = word(w, 19)[7:0];
        end
      end
      p_expected[c] = p_now;
    end
  endtask

  // Drive the inputs of cycle c
  task automatic drive(input int c);
    int w;
    w = input_at[c];
    in_valid = 1'b0;
    if (w >= 0) begin
      in_y = word(w, 1);
      if (c == start[w]) begin
        in_valid = 1'b1;
        in_p = word(w, 0)[39:32];
      end else begin
        in_p = 8'($urandom);
      end
    end else begin
      for (int i = 0; i < 36; i++) begin
        in_y[32*i +: 32] = $urandom;
      end
      in_p = 8'($urandom);
    end
  endtask

  // Compare every output of cycle c
  task automatic compare(input int c);
    int w;
    w = dec_at[c];
    if (w >= 0) begin
      check(w / 8, "dec_valid", 1152'(dec_valid), 1152'(1));
      check(w / 8, "dec_beat", 1152'(dec_beat), 1152'(w % 8));
      check(w / 8, "dec_data", 1152'(dec_data), 1152'(word(w / 8, 2 + w % 8)[43:0]));
    end else begin
      check(-1, "dec_valid idle", 1152'(dec_valid), 1152'(0));
      check(-1, "dec_data idle", 1152'(dec_data), 1152'(0));
    end
    w = cor_at[c];
    if (w >= 0) begin
      check(w, "cor_valid", 1152'(cor_valid), 1152'(1));
    end else begin
      check(-1, "cor_valid idle", 1152'(cor_valid), 1152'(0));
    end
    w = err_at[c];
    if (w >= 0) begin
      check(w / 8, "err_valid", 1152'(err_valid), 1152'(1));
      check(w / 8, "err_beat", 1152'(err_beat), 1152'(w % 8));
      check(w / 8, "err_data", 1152'(err_data), 1152'(word(w / 8, 11 + w % 8)[127:0]));
    end else begin
      check(-1, "err_valid idle", 1152'(err_valid), 1152'(0));
    end
    check(keep_at[c], "err_keep", 1152'(err_keep), 1152'(keep_at[c] >= 0));
    check(-1, "p_est", 1152'(p_est), 1152'(p_expected[c]));
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $error("tb_mlse: no +vectors=FILE");
      $finish;
    end
    gate = $test$plusargs("gate");
    $readmemh(path, vectors);
    windows = int'(vectors[0][31:0]);
    if (windows <= 0 || windows > MAX_WINDOWS) begin
      $error("tb_mlse: %0d windows in %s", windows, path);
      $finish;
    end
    plan();
    if (last_cycle >= MAX_CYCLES) begin
      $error("tb_mlse: schedule of %0d cycles is too long", last_cycle);
      $finish;
    end
    $display("tb_mlse: PAR %0d, %0d windows from %s, clock gating %s", PAR, windows, path, gate ? "on" : "off");
    for (int w = 0; w < MAX_WINDOWS; w++) begin
      window_fails[w] = 0;
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    cycle = 0;
    while (cycle <= last_cycle) begin
      @(posedge clk);
      cycle++;
      #1;
      drive(cycle);
      @(negedge clk);
      compare(cycle);
      for (int w = 0; w < windows; w++) begin
        if (cycle == start[w] + T_COR + 12) begin
          $display("tb_mlse: window %0d at cycle %0d %s", w, start[w], window_fails[w] == 0 ? "ok" : "FAILED");
        end
      end
    end
    $display("tb_mlse: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("tb_mlse: %0d checks failed", failed);
    end
    $finish;
  end

endmodule
