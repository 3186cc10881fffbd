// Updater unit test
module lms_tb;
  import eq_pkg::*;

  localparam int MAX_WINDOWS = 64;
  localparam int MAX_CYCLES = 4096;
  localparam int FIRST_CYCLE = 6;
  localparam int SPECTRUM_DELAY = D_SR_READ;
  localparam int READ_DELAY = T_CB_READ - T_EE;
  localparam int WRITE_DELAY = T_CWRITE - T_EE;
  localparam int W64_DELAY = T_W64 - T_EE;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic ee_valid;
  logic [2:0] ee_step;
  logic ee_sub;
  logic [PAR*32-1:0] ee_data;
  logic sr_en;
  logic [2:0] sr_addr;
  logic sr_sub;
  logic [PAR*28-1:0] sr_rdata;
  logic cb_ren;
  logic [2:0] cb_addr;
  logic cb_sub;
  logic [PAR*46-1:0] cb_rdata;
  logic [45:0] h64b;
  logic [3:0] step;
  logic freeze;
  logic w_en;
  logic [2:0] w_addr;
  logic w_sub;
  logic [PAR*46-1:0] w_data;
  logic w64_en;
  logic [45:0] w64_data;

  int windows;
  int gap [MAX_WINDOWS];
  int window_step [MAX_WINDOWS];
  int frozen [MAX_WINDOWS];
  logic [45:0] coef [MAX_WINDOWS][65];
  logic [31:0] ee_word [MAX_WINDOWS][64];
  logic [27:0] x_word [MAX_WINDOWS][64];
  logic [45:0] new_word [MAX_WINDOWS][65];
  int event_window [MAX_CYCLES];
  int event_step [MAX_CYCLES];
  int event_sub [MAX_CYCLES];
  int cycle = 0;
  int current = -1;
  int last_cycle;
  int schedule_errors = 0;
  int window_errors [MAX_WINDOWS];
  int window_writes [MAX_WINDOWS];
  int checked_words = 0;
  int spectrum_window = -1;
  logic [2:0] spectrum_addr;
  logic spectrum_sub;
  int coef_window = -1;
  logic [2:0] coef_addr;
  logic coef_sub;

  eq_lms dut (
    .clk(clk),
    .rst(rst),
    .ee_valid(ee_valid),
    .ee_step(ee_step),
    .ee_sub(ee_sub),
    .ee_data(ee_data),
    .sr_en(sr_en),
    .sr_addr(sr_addr),
    .sr_sub(sr_sub),
    .sr_rdata(sr_rdata),
    .cb_ren(cb_ren),
    .cb_addr(cb_addr),
    .cb_sub(cb_sub),
    .cb_rdata(cb_rdata),
    .h64b(h64b),
    .step(step),
    .freeze(freeze),
    .w_en(w_en),
    .w_addr(w_addr),
    .w_sub(w_sub),
    .w_data(w_data),
    .w64_en(w64_en),
    .w64_data(w64_data)
  );

  always #5 clk = ~clk;

  function automatic int bin_of(int column, int sub, int lane);
    return column + 8 * (sub * PAR + lane);
  endfunction

  function automatic int window_at(int at);
    return at >= 0 && at < MAX_CYCLES ? event_window[at] : -1;
  endfunction

  function automatic logic first_at(int at);
    return window_at(at) >= 0 && event_step[at] == 0 && event_sub[at] == 0;
  endfunction

  function automatic logic [PAR*46-1:0] random_coefs();
    logic [PAR*46-1:0] value;
    for (int i = 0; i < PAR * 46; i += 32) begin
      value[i +: 32] = $urandom;
    end
    return value;
  endfunction

  task automatic schedule_error(string text);
    $display("lms_tb: ERROR cycle %0d: %s", cycle, text);
    schedule_errors++;
  endtask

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
    $display("lms_tb: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "lms_tb: failed");
    end
  endtask

  // Read the vectors
  task automatic load(string path);
    int file;
    int count;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "lms_tb: cannot open %s", path);
    end
    count = $fscanf(file, "%h", windows);
    if (count != 1 || windows < 1 || windows > MAX_WINDOWS) begin
      $fatal(1, "lms_tb: bad window count in %s", path);
    end
    for (int w = 0; w < windows; w++) begin
      count = $fscanf(file, "%h", gap[w]);
      count += $fscanf(file, "%h", window_step[w]);
      count += $fscanf(file, "%h", frozen[w]);
      for (int k = 0; k < 65; k++) begin
        count += $fscanf(file, "%h", coef[w][k]);
      end
      for (int k = 0; k < 64; k++) begin
        count += $fscanf(file, "%h", ee_word[w][k]);
      end
      for (int k = 0; k < 64; k++) begin
        count += $fscanf(file, "%h", x_word[w][k]);
      end
      for (int k = 0; k < 65; k++) begin
        count += $fscanf(file, "%h", new_word[w][k]);
      end
      if (count != 3 + 65 + 64 + 64 + 65) begin
        $fatal(1, "lms_tb: short vector file at window %0d", w);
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
      last_cycle = start + W64_DELAY + 4;
      start += P;
    end
    if (last_cycle >= MAX_CYCLES) begin
      $fatal(1, "lms_tb: too many cycles");
    end
  endtask

  // Drive the inputs of the next cycle
  always @(posedge clk) begin
    int next;
    int w;
    next = cycle + 1;
    cycle <= next;
    rst <= next < 3;
    w = window_at(next);
    ee_valid <= w >= 0;
    ee_step <= w >= 0 ? 3'(event_step[next]) : 3'($urandom);
    ee_sub <= w >= 0 ? 1'(event_sub[next]) : 1'($urandom);
    for (int l = 0; l < PAR; l++) begin
      ee_data[l*32 +: 32] <= w >= 0 ? ee_word[w][bin_of(int'(COL_ORDER[event_step[next]]), event_sub[next], l)] : $urandom;
    end

    // Offer step and freeze only in the sampling cycle; elsewhere the opposite
    if (first_at(next)) begin
      current <= w;
      step <= 4'(window_step[w]);
      freeze <= frozen[w] != 0;
    end else if (current >= 0) begin
      step <= ~4'(window_step[current]);
      freeze <= frozen[current] == 0;
    end else begin
      step <= 4'($urandom);
      freeze <= 1'($urandom);
    end

    // Offer bin 64 only in the cycle before its write
    if (first_at(next - W64_DELAY + 1)) begin
      h64b <= coef[window_at(next - W64_DELAY + 1)][64];
    end else begin
      h64b <= 46'({$urandom, $urandom});
    end

    // Answer the reads of the last cycle
    for (int l = 0; l < PAR; l++) begin
      sr_rdata[l*28 +: 28] <= spectrum_window >= 0 ?
          x_word[spectrum_window][bin_of(int'(spectrum_addr), int'(spectrum_sub), l)] : 28'($urandom);
    end
    cb_rdata <= random_coefs();
    if (coef_window >= 0) begin
      for (int l = 0; l < PAR; l++) begin
        cb_rdata[l*46 +: 46] <= coef[coef_window][bin_of(int'(coef_addr), int'(coef_sub), l)];
      end
    end
  end

  // Check the outputs of this cycle
  always @(negedge clk) begin
    int w;
    spectrum_window <= -1;
    coef_window <= -1;
    if (!rst) begin

      // Spectrum read
      w = window_at(cycle - SPECTRUM_DELAY);
      if (sr_en !== (w >= 0)) begin
        schedule_error($sformatf("sr_en %b", sr_en));
      end else if (w >= 0) begin
        if (sr_addr !== COL_ORDER[event_step[cycle-SPECTRUM_DELAY]]
            || sr_sub !== 1'(event_sub[cycle-SPECTRUM_DELAY])) begin
          schedule_error($sformatf("spectrum read %0d sub %0d", sr_addr, sr_sub));
        end
        spectrum_window <= w;
        spectrum_addr <= sr_addr;
        spectrum_sub <= sr_sub;
      end

      // Copy-B read
      w = window_at(cycle - READ_DELAY);
      if (cb_ren !== (w >= 0)) begin
        schedule_error($sformatf("cb_ren %b", cb_ren));
      end else if (w >= 0) begin
        if (cb_addr !== COL_ORDER[event_step[cycle-READ_DELAY]] || cb_sub !== 1'(event_sub[cycle-READ_DELAY])) begin
          schedule_error($sformatf("copy-B read %0d sub %0d", cb_addr, cb_sub));
        end
        coef_window <= w;
        coef_addr <= cb_addr;
        coef_sub <= cb_sub;
      end

      // Column write
      w = window_at(cycle - WRITE_DELAY);
      if (w >= 0 && frozen[w] != 0) begin
        w = -1;
      end
      if (w_en !== (w >= 0)) begin
        schedule_error($sformatf("w_en %b", w_en));
      end else if (w >= 0) begin
        int column;
        column = int'(COL_ORDER[event_step[cycle-WRITE_DELAY]]);
        if (w_addr !== 3'(column) || w_sub !== 1'(event_sub[cycle-WRITE_DELAY])) begin
          schedule_error($sformatf("write %0d sub %0d", w_addr, w_sub));
        end
        window_writes[w]++;
        for (int l = 0; l < PAR; l++) begin
          int bin;
          bin = bin_of(column, event_sub[cycle-WRITE_DELAY], l);
          checked_words++;
          if (w_data[l*46 +: 46] !== new_word[w][bin]) begin
            $display("lms_tb: ERROR window %0d bin %0d: %h, expected %h", w, bin, w_data[l*46 +: 46], new_word[w][bin]);
            window_errors[w]++;
          end
        end
      end

      // Bin 64 write
      w = first_at(cycle - W64_DELAY) ? window_at(cycle - W64_DELAY) : -1;
      if (w >= 0 && frozen[w] != 0) begin
        w = -1;
      end
      if (w64_en !== (w >= 0)) begin
        schedule_error($sformatf("w64_en %b", w64_en));
      end else if (w >= 0) begin
        window_writes[w]++;
        checked_words++;
        if (w64_data !== new_word[w][64]) begin
          $display("lms_tb: ERROR window %0d bin 64: %h, expected %h", w, w64_data, new_word[w][64]);
          window_errors[w]++;
        end
      end
      if (first_at(cycle - W64_DELAY)) begin
        w = window_at(cycle - W64_DELAY);
        $display("lms_tb: window %0d step %0d frozen %0d: %0d writes, %0d word errors", w, window_step[w], frozen[w],
                 window_writes[w], window_errors[w]);
        if (window_writes[w] != (frozen[w] != 0 ? 0 : 8 * S + 1)) begin
          schedule_error($sformatf("window %0d made %0d writes", w, window_writes[w]));
        end
      end
    end
  end

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "lms_tb: +vectors=FILE missing");
    end
    load(path);
    plan();
    for (int w = 0; w < MAX_WINDOWS; w++) begin
      window_errors[w] = 0;
      window_writes[w] = 0;
    end
    $display("lms_tb: PAR %0d, %0d windows from %s", PAR, windows, path);
    wait (cycle == last_cycle);
    @(negedge clk);
    $display("lms_tb: %0d words checked, %0d schedule errors", checked_words, schedule_errors);
    report();
    $finish;
  end

endmodule
