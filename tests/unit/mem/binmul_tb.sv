// Bin multiply unit test
module binmul_tb;
  import eq_pkg::*;

  localparam int MAX_WINDOWS = 64;
  localparam int MAX_CYCLES = 4096;
  localparam int FIRST_CYCLE = 6;
  localparam int READ_DELAY = T_CA_READ - T_X;
  localparam int Y_DELAY = READ_DELAY + D_BINMUL;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic x_valid;
  logic [2:0] x_step;
  logic x_sub;
  logic [PAR*28-1:0] x_data;
  logic ca_ren;
  logic [2:0] ca_addr;
  logic ca_sub;
  logic [PAR*46-1:0] ca_rdata;
  logic [45:0] h64a;
  logic y_valid;
  logic [2:0] y_step;
  logic y_sub;
  logic [PAR*32-1:0] y_data;

  int windows;
  int gap [MAX_WINDOWS];
  logic [45:0] coef [MAX_WINDOWS][65];
  logic [27:0] x_word [MAX_WINDOWS][64];
  logic [31:0] y_word [MAX_WINDOWS][64];
  int event_window [MAX_CYCLES];
  int event_step [MAX_CYCLES];
  int event_sub [MAX_CYCLES];
  int cycle = 0;
  int last_cycle;
  int schedule_errors = 0;
  int window_errors [MAX_WINDOWS];
  int checked_windows = 0;
  int checked_words = 0;
  int saturated = 0;
  int read_window = -1;
  logic read_seen;
  logic [2:0] read_addr;
  logic read_sub;

  eq_binmul dut (
    .clk(clk),
    .rst(rst),
    .x_valid(x_valid),
    .x_step(x_step),
    .x_sub(x_sub),
    .x_data(x_data),
    .ca_ren(ca_ren),
    .ca_addr(ca_addr),
    .ca_sub(ca_sub),
    .ca_rdata(ca_rdata),
    .h64a(h64a),
    .y_valid(y_valid),
    .y_step(y_step),
    .y_sub(y_sub),
    .y_data(y_data)
  );

  always #5 clk = ~clk;

  function automatic int bin_of(int step, int sub, int lane);
    return int'(COL_ORDER[step]) + 8 * (sub * PAR + lane);
  endfunction

  function automatic logic [PAR*46-1:0] random_coefs();
    logic [PAR*46-1:0] value;
    for (int i = 0; i < PAR * 46; i += 32) begin
      value[i +: 32] = $urandom;
    end
    return value;
  endfunction

  // Count windows and the schedule as checks
  task automatic report();
    int passed;
    int failed;
    passed = schedule_errors == 0 ? 1 : 0;
    failed = 1 - passed;
    for (int w = 0; w < windows; w++) begin
      if (window_errors[w] == 0) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $display("binmul_tb: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "binmul_tb: failed");
    end
  endtask

  // Read the vectors
  task automatic load(string path);
    int file;
    int count;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "binmul_tb: cannot open %s", path);
    end
    count = $fscanf(file, "%h", windows);
    if (count != 1 || windows < 1 || windows > MAX_WINDOWS) begin
      $fatal(1, "binmul_tb: bad window count in %s", path);
    end
    for (int w = 0; w < windows; w++) begin
      count = $fscanf(file, "%h", gap[w]);
      for (int k = 0; k < 65; k++) begin
        count += $fscanf(file, "%h", coef[w][k]);
      end
      for (int k = 0; k < 64; k++) begin
        count += $fscanf(file, "%h", x_word[w][k]);
      end
      for (int k = 0; k < 64; k++) begin
        count += $fscanf(file, "%h", y_word[w][k]);
      end
      if (count != 1 + 65 + 64 + 64) begin
        $fatal(1, "binmul_tb: short vector file at window %0d", w);
      end
    end
    $fclose(file);
  endtask

  // Place the steps of every window on the cycle line
  task automatic plan();
    int start;
    for (int c = 0; c < MAX_CYCLES; c++) begin
      event_window[c] = -1;
    end
    start = FIRST_CYCLE;
    for (int w = 0; w < windows; w++) begin
      start += gap[w];
      for (int j = 0; j < 8; j++) begin
        for (int u = 0; u < S; u++) begin
          event_window[start + S * j + u] = w;
          event_step[start + S * j + u] = j;
          event_sub[start + S * j + u] = u;
        end
      end
      last_cycle = start + 8 * S + Y_DELAY + 3;
      start += P;
    end
    if (last_cycle >= MAX_CYCLES) begin
      $fatal(1, "binmul_tb: too many cycles");
    end
  endtask

  // Drive the inputs of the next cycle
  always @(posedge clk) begin
    int next;
    int w;
    next = cycle + 1;
    cycle <= next;
    rst <= next < 3;
    w = event_window[next];
    x_valid <= w >= 0;
    x_step <= w >= 0 ? 3'(event_step[next]) : 3'($urandom);
    x_sub <= w >= 0 ? 1'(event_sub[next]) : 1'($urandom);
    for (int l = 0; l < PAR; l++) begin
      x_data[l*28 +: 28] <= w >= 0 ? x_word[w][bin_of(event_step[next], event_sub[next], l)] : 28'($urandom);
    end

    // Sample bin 64 only in the step-0 read cycle; offer a wrong value elsewhere
    if (next >= READ_DELAY && event_window[next-READ_DELAY] >= 0 && event_step[next-READ_DELAY] == 0
        && event_sub[next-READ_DELAY] == 0) begin
      h64a <= coef[event_window[next-READ_DELAY]][64];
    end else begin
      h64a <= 46'({$urandom, $urandom});
    end

    // Answer the copy-A read of the last cycle
    if (read_seen && read_window >= 0) begin
      for (int l = 0; l < PAR; l++) begin
        ca_rdata[l*46 +: 46] <= coef[read_window][int'(read_addr) + 8 * (int'(read_sub) * PAR + l)];
      end
    end else begin
      ca_rdata <= random_coefs();
    end
  end

  // Check the outputs of this cycle
  always @(negedge clk) begin
    int w;
    read_seen <= 1'b0;
    read_window <= -1;
    if (!rst) begin
      w = cycle >= READ_DELAY ? event_window[cycle-READ_DELAY] : -1;
      if (ca_ren !== (w >= 0)) begin
        $display("binmul_tb: ERROR cycle %0d: ca_ren %b, expected %b", cycle, ca_ren, w >= 0);
        schedule_errors++;
      end else if (w >= 0) begin
        if (ca_addr !== COL_ORDER[event_step[cycle-READ_DELAY]] || ca_sub !== 1'(event_sub[cycle-READ_DELAY])) begin
          $display("binmul_tb: ERROR cycle %0d: read address %0d sub %0d, expected %0d sub %0d", cycle, ca_addr, ca_sub,
                 COL_ORDER[event_step[cycle-READ_DELAY]], event_sub[cycle-READ_DELAY]);
          schedule_errors++;
        end
        read_seen <= 1'b1;
        read_window <= w;
        read_addr <= ca_addr;
        read_sub <= ca_sub;
      end

      w = cycle >= Y_DELAY ? event_window[cycle-Y_DELAY] : -1;
      if (y_valid !== (w >= 0)) begin
        $display("binmul_tb: ERROR cycle %0d: y_valid %b, expected %b", cycle, y_valid, w >= 0);
        schedule_errors++;
      end else if (w >= 0) begin
        if (y_step !== 3'(event_step[cycle-Y_DELAY]) || y_sub !== 1'(event_sub[cycle-Y_DELAY])) begin
          $display("binmul_tb: ERROR cycle %0d: y step %0d sub %0d, expected %0d sub %0d", cycle, y_step, y_sub,
                 event_step[cycle-Y_DELAY], event_sub[cycle-Y_DELAY]);
          schedule_errors++;
        end
        for (int l = 0; l < PAR; l++) begin
          int bin;
          bin = bin_of(event_step[cycle-Y_DELAY], event_sub[cycle-Y_DELAY], l);
          checked_words++;
          for (int h = 0; h < 2; h++) begin
            if (y_word[w][bin][h*16 +: 16] == 16'h7fff || y_word[w][bin][h*16 +: 16] == 16'h8000) begin
              saturated++;
            end
          end
          if (y_data[l*32 +: 32] !== y_word[w][bin]) begin
            $display("binmul_tb: ERROR window %0d bin %0d: Y %h, expected %h", w, bin, y_data[l*32 +: 32], y_word[w][bin]);
            window_errors[w]++;
          end
        end
        if (event_step[cycle-Y_DELAY] == 7 && event_sub[cycle-Y_DELAY] == S - 1) begin
          checked_windows++;
          $display("binmul_tb: window %0d checked, %0d word errors", w, window_errors[w]);
        end
      end
    end
  end

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "binmul_tb: +vectors=FILE missing");
    end
    load(path);
    plan();
    for (int w = 0; w < MAX_WINDOWS; w++) begin
      window_errors[w] = 0;
    end
    $display("binmul_tb: PAR %0d, %0d windows from %s", PAR, windows, path);
    wait (cycle == last_cycle);
    @(negedge clk);
    if (checked_windows != windows) begin
      $display("binmul_tb: ERROR %0d of %0d windows came out", checked_windows, windows);
      schedule_errors++;
    end
    $display("binmul_tb: %0d words checked, %0d saturated components, %0d schedule errors", checked_words,
             saturated, schedule_errors);
    report();
    $finish;
  end

endmodule
