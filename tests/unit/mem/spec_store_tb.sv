// Spectrum store unit test
module spec_store_tb;
  import eq_pkg::*;

  localparam int WINDOWS = 40;
  localparam int RESET_AFTER = 20;
  localparam int MAX_CYCLES = 8192;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic w_en;
  logic [2:0] w_addr;
  logic w_sub;
  logic [PAR*28-1:0] w_data;
  logic r_en;
  logic [2:0] r_addr;
  logic r_sub;
  logic [PAR*28-1:0] r_data;

  logic [27:0] x_word [WINDOWS][64];
  int slot [WINDOWS];
  int write_start [WINDOWS];
  int read_start [WINDOWS];
  int write_window [MAX_CYCLES];
  int read_window [MAX_CYCLES];
  int element_step [2][MAX_CYCLES];
  int element_sub [2][MAX_CYCLES];
  int reset_cycle;
  int last_cycle;
  int cycle = 0;
  int errors = 0;
  int window_errors [WINDOWS];
  int checks = 0;
  logic [63:0] macro_word [8][2][64];
  logic read_seen;
  int read_seen_window;
  int read_seen_step;
  int read_seen_sub;

  eq_spec_store dut (
    .clk(clk),
    .rst(rst),
    .w_en(w_en),
    .w_addr(w_addr),
    .w_sub(w_sub),
    .w_data(w_data),
    .r_en(r_en),
    .r_addr(r_addr),
    .r_sub(r_sub),
    .r_data(r_data)
  );

  always #5 clk = ~clk;

  // Look into the macros
  for (genvar r = 0; r < 8; r++) begin : peek_lane
    for (genvar h = 0; h < 2; h++) begin : peek_half
      for (genvar a = 0; a < 64; a++) begin : peek_word
        assign macro_word[r][h][a] = dut.lane[r].half[h].u_sram.u_macro.mem[a];
      end
    end
  end

  function automatic int bin_of(int step, int sub, int lane);
    return int'(COL_ORDER[step]) + 8 * (sub * PAR + lane);
  endfunction

  // Place writes and reads; reads lag by 1 cycle to 15 periods and end before the slot is written again
  task automatic plan();
    int start;
    int read_free;
    int first;
    for (int c = 0; c < MAX_CYCLES; c++) begin
      write_window[c] = -1;
      read_window[c] = -1;
    end
    start = 6;
    read_free = 0;
    first = 0;
    for (int w = 0; w < WINDOWS; w++) begin
      int lag;
      if (w == RESET_AFTER) begin
        reset_cycle = read_free + 4;
        start = reset_cycle + 4;
        first = w;
      end
      start += $urandom_range(3) == 0 ? $urandom_range(1, 9) : 0;
      if (w - first >= 16 && start < read_start[w-16] + 8 * S) begin
        start = read_start[w-16] + 8 * S;
      end
      write_start[w] = start;
      slot[w] = (w - first) % 16;
      case (w % 4)
        0: lag = 1;
        1: lag = 15 * P;
        2: lag = 66;
        default: lag = $urandom_range(1, 14 * P);
      endcase
      read_start[w] = write_start[w] + lag > read_free ? write_start[w] + lag : read_free;
      read_free = read_start[w] + 8 * S;
      start += P;
    end

    // Mark the cycle line
    for (int w = 0; w < WINDOWS; w++) begin
      for (int j = 0; j < 8; j++) begin
        for (int u = 0; u < S; u++) begin
          int at;
          at = write_start[w] + S * j + u;
          write_window[at] = w;
          element_step[0][at] = j;
          element_sub[0][at] = u;
          at = read_start[w] + S * j + u;
          if (read_window[at] >= 0) begin
            $fatal(1, "spec_store_tb: reads of windows %0d and %0d meet", read_window[at], w);
          end
          read_window[at] = w;
          element_step[1][at] = j;
          element_sub[1][at] = u;
        end
      end
      if (read_start[w] <= write_start[w]) begin
        $fatal(1, "spec_store_tb: window %0d read before it is written", w);
      end
    end
    last_cycle = read_free + 4;
  endtask

  // Drive the next cycle
  always @(posedge clk) begin
    int next;
    int w;
    next = cycle + 1;
    cycle <= next;
    rst <= next < 3 || next == reset_cycle;
    w = write_window[next];
    w_en <= w >= 0;
    w_addr <= w >= 0 ? COL_ORDER[element_step[0][next]] : 3'($urandom);
    w_sub <= w >= 0 ? 1'(element_sub[0][next]) : 1'($urandom);
    for (int l = 0; l < PAR; l++) begin
      w_data[l*28 +: 28] <= w >= 0 ? x_word[w][bin_of(element_step[0][next], element_sub[0][next], l)] : 28'($urandom);
    end
    w = read_window[next];
    r_en <= w >= 0;
    r_addr <= w >= 0 ? COL_ORDER[element_step[1][next]] : 3'($urandom);
    r_sub <= w >= 0 ? 1'(element_sub[1][next]) : 1'($urandom);
  end

  // Check the read data of the last cycle's read
  always @(negedge clk) begin
    if (read_seen) begin
      for (int l = 0; l < PAR; l++) begin
        int bin;
        bin = bin_of(read_seen_step, read_seen_sub, l);
        checks++;
        if (r_data[l*28 +: 28] !== x_word[read_seen_window][bin]) begin
          $display("spec_store_tb: ERROR cycle %0d window %0d bin %0d: %h, expected %h", cycle, read_seen_window, bin,
                   r_data[l*28 +: 28], x_word[read_seen_window][bin]);
          window_errors[read_seen_window]++;
          errors++;
        end
      end
      if (read_seen_step == 7 && read_seen_sub == S - 1) begin
        $display("spec_store_tb: window %0d read from slot %0d, %0d errors", read_seen_window, slot[read_seen_window],
                 window_errors[read_seen_window]);
      end
    end
    read_seen <= read_window[cycle] >= 0;
    read_seen_window <= read_window[cycle];
    read_seen_step <= element_step[1][cycle];
    read_seen_sub <= element_sub[1][cycle];
  end

  // Compare the macro words of windows still in their slots
  task automatic check_macros(int first, int last);
    for (int w = first; w <= last; w++) begin
      int start_errors;
      start_errors = errors;
      for (int k = 0; k < 64; k++) begin
        logic [63:0] want;
        logic [13:0] re;
        logic [13:0] im;
        int lane;
        re = x_word[w][k][13:0];
        im = x_word[w][k][27:14];
        want = {32'd0, {2{im[13]}}, im, {2{re[13]}}, re};
        lane = k / 8;
        checks++;
        if (macro_word[lane][slot[w] / 8][8 * (slot[w] % 8) + k % 8] !== want) begin
          $display("spec_store_tb: ERROR window %0d bin %0d not at slot %0d", w, k, slot[w]);
          window_errors[w]++;
          errors++;
        end
      end
      $display("spec_store_tb: window %0d in slot %0d macro words, %0d errors", w, slot[w], errors - start_errors);
    end
  endtask

  initial begin
    int passed;
    int failed;
    for (int w = 0; w < WINDOWS; w++) begin
      window_errors[w] = 0;
      for (int k = 0; k < 64; k++) begin
        x_word[w][k] = 28'($urandom);
      end
    end
    read_seen = 1'b0;
    plan();
    $display("spec_store_tb: PAR %0d, %0d windows, reset before window %0d", PAR, WINDOWS, RESET_AFTER);

    // Windows before the reset
    wait (cycle == reset_cycle - 1);
    @(negedge clk);
    check_macros(RESET_AFTER - 16, RESET_AFTER - 1);

    // Windows after the reset
    wait (cycle == last_cycle);
    @(negedge clk);
    check_macros(WINDOWS - 16, WINDOWS - 1);

    passed = 0;
    failed = 0;
    for (int w = 0; w < WINDOWS; w++) begin
      if (window_errors[w] == 0) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $display("spec_store_tb: %0d checks", checks);
    $display("spec_store_tb: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "spec_store_tb: failed");
    end
    $finish;
  end

endmodule
