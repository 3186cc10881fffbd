// Coefficient store unit test
module coef_store_tb;
  import eq_pkg::*;

  localparam int RANDOM_CYCLES = 3000;
  localparam int PRELOAD_START = 4;
  localparam int CONFLICT_CYCLE = PRELOAD_START + 65 + 2;
  localparam int RANDOM_START = CONFLICT_CYCLE + 1;
  localparam int RANDOM_END = RANDOM_START + RANDOM_CYCLES;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic a_ren;
  logic [2:0] a_addr;
  logic a_sub;
  logic [PAR*46-1:0] a_rdata;
  logic b_ren;
  logic [2:0] b_addr;
  logic b_sub;
  logic [PAR*46-1:0] b_rdata;
  logic w_en;
  logic [2:0] w_addr;
  logic w_sub;
  logic [PAR*46-1:0] w_data;
  logic w64_en;
  logic [45:0] w64_data;
  logic pl_en;
  logic [6:0] pl_bin;
  logic [45:0] pl_data;
  logic rr_en;
  logic [6:0] rr_bin;
  logic [45:0] rr_data;
  logic [45:0] h64a;
  logic [45:0] h64b;

  logic [45:0] model [65];
  logic [45:0] macro_word [16][9];
  logic a_expected;
  logic b_expected;
  logic rr_expected;
  logic [PAR*46-1:0] a_want;
  logic [PAR*46-1:0] b_want;
  logic [45:0] rr_want;
  int cycle = 0;
  int checks = 0;
  int errors = 0;
  int rr_after_w64 = 0;
  int rr_after_preload64 = 0;
  int forwarded = 0;
  int reads_a = 0;
  int reads_b = 0;
  int readbacks = 0;
  string conflict;
  logic known64 = 1'b0;

  eq_coef_store dut (
    .clk(clk),
    .rst(rst),
    .a_ren(a_ren),
    .a_addr(a_addr),
    .a_sub(a_sub),
    .a_rdata(a_rdata),
    .b_ren(b_ren),
    .b_addr(b_addr),
    .b_sub(b_sub),
    .b_rdata(b_rdata),
    .w_en(w_en),
    .w_addr(w_addr),
    .w_sub(w_sub),
    .w_data(w_data),
    .w64_en(w64_en),
    .w64_data(w64_data),
    .pl_en(pl_en),
    .pl_bin(pl_bin),
    .pl_data(pl_data),
    .rr_en(rr_en),
    .rr_bin(rr_bin),
    .rr_data(rr_data),
    .h64a(h64a),
    .h64b(h64b)
  );

  always #5 clk = ~clk;

  // Look into the macros
  for (genvar b = 0; b < 16; b++) begin : peek
    for (genvar a = 0; a < 9; a++) begin : word
      assign macro_word[b][a] = dut.bank[b].u_sram.u_macro.mem[a];
    end
  end

  function automatic logic [45:0] random_word();
    return 46'({$urandom, $urandom});
  endfunction

  function automatic int bin_of(logic [2:0] column, logic sub, int lane);
    return int'(column) + 8 * (int'(sub) * PAR + lane);
  endfunction

  task automatic check(logic condition, string text);
    checks++;
    if (!condition) begin
      errors++;
      $display("coef_store_tb: ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // Drive one cycle of random traffic within the schedule contract; half the preloads hit a word being read
  task automatic drive_random();
    int choice;
    logic read_a;
    logic read_b;
    logic read_back;
    logic [6:0] bin;
    logic [2:0] column_a;
    logic [2:0] column_b;
    logic [2:0] column_w;
    logic sub_a;
    logic sub_b;
    logic sub_w;
    logic [6:0] preload_bin;
    choice = $urandom_range(99);
    read_back = $urandom_range(2) == 0;
    bin = $urandom_range(2) == 0 ? 7'd64 : 7'($urandom_range(63));
    read_a = 1'($urandom) && !(read_back && bin != 7'd64);
    read_b = 1'($urandom);
    column_a = 3'($urandom);
    column_b = 3'($urandom);
    sub_a = S == 2 ? 1'($urandom) : 1'b0;
    sub_b = S == 2 ? 1'($urandom) : 1'b0;
    case ($urandom_range(5))
      0: preload_bin = 7'd64;
      1: preload_bin = 7'(bin_of(column_a, sub_a, $urandom_range(PAR - 1)));
      2: preload_bin = 7'(bin_of(column_b, sub_b, $urandom_range(PAR - 1)));
      3: preload_bin = bin;
      default: preload_bin = 7'($urandom_range(63));
    endcase

    // Keep copy-A reads and read-back off the preload phase where the store does not forward them
    if (choice >= 45 && choice < 65 && preload_bin != 7'd64) begin
      read_a = read_a && S == 1;
      read_back = read_back && PHI_RB == PHI_PL;
    end

    // Keep the column write off every word being read
    do begin
      column_w = 3'($urandom);
      sub_w = S == 2 ? 1'($urandom) : 1'b0;
    end while ((read_a && column_w == column_a && sub_w == sub_a) || (read_b && column_w == column_b && sub_w == sub_b)
               || (read_back && bin != 7'd64 && int'(column_w) == int'(bin) % 8
                   && (int'(bin) / 8) / PAR == int'(sub_w)));

    w_en <= choice < 35;
    w64_en <= choice >= 35 && choice < 45;
    pl_en <= choice >= 45 && choice < 65;
    w_addr <= column_w;
    w_sub <= sub_w;
    for (int i = 0; i < PAR; i++) begin
      w_data[i*46 +: 46] <= random_word();
    end
    w64_data <= random_word();
    pl_data <= random_word();
    pl_bin <= preload_bin;
    a_ren <= read_a;
    a_addr <= column_a;
    a_sub <= sub_a;
    b_ren <= read_b;
    b_addr <= column_b;
    b_sub <= sub_b;
    rr_en <= read_back;
    rr_bin <= bin;
  endtask

  // Sequence preload, the optional conflict and random traffic
  always @(posedge clk) begin
    int next;
    next = cycle + 1;
    cycle <= next;
    rst <= next < 3;
    {a_ren, b_ren, w_en, w64_en, pl_en, rr_en} <= '0;
    if (next >= PRELOAD_START && next < PRELOAD_START + 65) begin
      pl_en <= 1'b1;
      pl_bin <= 7'(next - PRELOAD_START);
      pl_data <= random_word();
    end else if (next == CONFLICT_CYCLE && conflict == "read") begin
      a_ren <= 1'b1;
      rr_en <= 1'b1;
      rr_bin <= 7'd5;
      $display("coef_store_tb: copy-A read and read-back of bin 5 in one cycle");
    end else if (next == CONFLICT_CYCLE && conflict == "write") begin
      w_en <= 1'b1;
      pl_en <= 1'b1;
      pl_bin <= 7'd64;
      $display("coef_store_tb: column write and preload in one cycle");
    end else if (next == CONFLICT_CYCLE && conflict == "column") begin
      w_en <= 1'b1;
      w_addr <= 3'd3;
      w_sub <= 1'b0;
      b_ren <= 1'b1;
      b_addr <= 3'd3;
      b_sub <= 1'b0;
      $display("coef_store_tb: column write and copy-B read of the same words in one cycle");
    end else if (next == CONFLICT_CYCLE && conflict == "preload") begin
      pl_en <= 1'b1;
      pl_bin <= 7'd2;
      pl_data <= random_word();
      a_ren <= 1'b1;
      a_addr <= 3'd2;
      a_sub <= 1'b0;
      $display("coef_store_tb: copy-A read and preload of bin 2 in one cycle");
    end else if (next == CONFLICT_CYCLE && conflict == "readback") begin
      pl_en <= 1'b1;
      pl_bin <= 7'd5;
      pl_data <= random_word();
      rr_en <= 1'b1;
      rr_bin <= 7'd5;
      $display("coef_store_tb: read-back and preload of bin 5 in one cycle");
    end else if (next == CONFLICT_CYCLE && conflict == "bin") begin
      pl_en <= 1'b1;
      pl_bin <= 7'd100;
      $display("coef_store_tb: preload of bin 100");
    end else if (next >= RANDOM_START && next < RANDOM_END) begin
      drive_random();
    end
  end

  // Check this cycle, then record what the next cycle returns
  always @(negedge clk) begin
    if (!rst) begin
      if (a_expected) begin
        check(a_rdata === a_want, $sformatf("a_rdata %h, expected %h", a_rdata, a_want));
      end
      if (b_expected) begin
        check(b_rdata === b_want, $sformatf("b_rdata %h, expected %h", b_rdata, b_want));
      end
      if (rr_expected) begin
        check(rr_data === rr_want, $sformatf("rr_data %h, expected %h", rr_data, rr_want));
      end
      // Apply this cycle's write; every read sees it
      if (w_en) begin
        for (int l = 0; l < PAR; l++) begin
          model[bin_of(w_addr, w_sub, l)] = w_data[l*46 +: 46];
        end
      end else if (w64_en) begin
        model[64] = w64_data;
        known64 = 1'b1;
      end else if (pl_en) begin
        model[pl_bin] = pl_data;
        known64 = known64 || pl_bin == 7'd64;
      end
      if (known64) begin
        check(h64a === model[64] && h64b === model[64], $sformatf("h64a %h h64b %h, expected %h", h64a, h64b,
                                                                  model[64]));
      end

      // Note what the reads of this cycle return in the next
      a_expected <= a_ren;
      b_expected <= b_ren;
      rr_expected <= rr_en;
      for (int l = 0; l < PAR; l++) begin
        a_want[l*46 +: 46] <= model[bin_of(a_addr, a_sub, l)];
        b_want[l*46 +: 46] <= model[bin_of(b_addr, b_sub, l)];
        forwarded += a_ren && pl_en && pl_bin == 7'(bin_of(a_addr, a_sub, l));
        forwarded += b_ren && pl_en && pl_bin == 7'(bin_of(b_addr, b_sub, l));
      end
      reads_a += a_ren;
      reads_b += b_ren;
      if (rr_en) begin
        readbacks++;
        rr_want <= model[rr_bin];
        forwarded += pl_en && pl_bin == rr_bin && rr_bin != 7'd64;
        rr_after_w64 += rr_bin == 7'd64 && w64_en;
        rr_after_preload64 += rr_bin == 7'd64 && pl_en && pl_bin == 7'd64;
      end
    end
  end

  // Compare every macro word with the organisation of the store
  task automatic check_macros();
    for (int b = 0; b < 16; b++) begin
      for (int a = 0; a < 8; a++) begin
        check(macro_word[b][a] === model[8 * (b % 8) + a], $sformatf("bank %0d address %0d holds %h, expected bin %0d",
                                                                     b, a, macro_word[b][a], 8 * (b % 8) + a));
      end
    end
    check(macro_word[0][8] === model[64] && macro_word[8][8] === model[64], "bin 64 macro words");
  endtask

  initial begin
    int phase_errors;
    int passed;
    int failed;
    if (!$value$plusargs("conflict=%s", conflict)) begin
      conflict = "";
    end
    for (int k = 0; k < 65; k++) begin
      model[k] = 46'bx;
    end
    a_expected = 1'b0;
    b_expected = 1'b0;
    rr_expected = 1'b0;
    {a_ren, b_ren, w_en, w64_en, pl_en, rr_en} = '0;
    $display("coef_store_tb: PAR %0d", PAR);
    passed = 0;
    failed = 0;

    // Preload every bin
    wait (cycle == CONFLICT_CYCLE - 1);
    @(negedge clk);
    check_macros();
    $display("coef_store_tb: preload of 65 bins, %0d errors", errors);
    if (errors == 0) passed++; else failed++;

    // Random traffic
    phase_errors = errors;
    for (int i = 1000; i <= RANDOM_CYCLES; i += 1000) begin
      wait (cycle == RANDOM_START + i);
      $display("coef_store_tb: %0d random cycles, %0d errors", i, errors - phase_errors);
    end
    wait (cycle == RANDOM_END + 3);
    @(negedge clk);
    $display("coef_store_tb: %0d copy-A reads, %0d copy-B reads, %0d read-backs", reads_a, reads_b, readbacks);
    $display("coef_store_tb: read-back of bin 64 beside a bin 64 write %0d times, beside its preload %0d times",
             rr_after_w64, rr_after_preload64);
    $display("coef_store_tb: %0d reads of a word preloaded in the same cycle", forwarded);
    if (errors == phase_errors) passed++; else failed++;

    // Macro contents
    phase_errors = errors;
    check_macros();
    $display("coef_store_tb: macro contents, %0d errors", errors - phase_errors);
    if (errors == phase_errors) passed++; else failed++;

    $display("coef_store_tb: %0d checks", checks);
    $display("coef_store_tb: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "coef_store_tb: failed");
    end
    $finish;
  end

endmodule
