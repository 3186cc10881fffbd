// Unit bench of the forward transform
module tb_eq_fft;

  import eq_pkg::*;

  parameter int WI = 6;
  parameter int ZERO_BEATS = 0;

  localparam int WO = WI + 8;
  localparam int WS = 6 + 16 * WI;
  localparam int WD = PAR * 2 * WO;
  localparam int WE = 13 + WD;
  localparam int MAX_CYCLES = 8192;
  localparam int MAX_WINDOWS = 256;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic in_valid;
  logic [2:0] in_beat;
  logic [16*WI-1:0] in_data;
  logic in_keep;
  logic in_drop;
  logic out_valid;
  logic [2:0] out_step;
  logic out_sub;
  logic [WD-1:0] out_data;

  logic [WS-1:0] stim [MAX_CYCLES];
  logic [WE-1:0] expect_word [MAX_CYCLES];
  logic [31:0] size [3];
  string folder;
  int cycles;
  int windows;
  int kept;
  int cycle;
  int window_errors [MAX_WINDOWS];
  int window_steps [MAX_WINDOWS];
  int idle_errors;
  int drain_errors;
  bit drain_due [MAX_CYCLES];
  int passed;
  int failed;

  eq_fft #(
    .WI(WI),
    .ZERO_BEATS(ZERO_BEATS)
  ) dut (
    .clk(clk),
    .rst(rst),
    .in_valid(in_valid),
    .in_beat(in_beat),
    .in_data(in_data),
    .in_keep(in_keep),
    .in_drop(in_drop),
    .out_valid(out_valid),
    .out_step(out_step),
    .out_sub(out_sub),
    .out_data(out_data)
  );

  always #5 clk = ~clk;

  // Check one cycle of the outputs against the model
  task automatic check_cycle(input int c);
    logic [WE-1:0] word;
    int window;
    word = expect_word[c];
    window = int'(word[WD+4 +: 8]);
    if (word[WD+12]) begin
      window_steps[window]++;
      if (out_valid !== 1'b1 || out_step !== word[WD+1 +: 3] || out_sub !== word[WD] || out_data !== word[WD-1:0]) begin
        window_errors[window]++;
        if (window_errors[window] <= 2) begin
          $display("tb_eq_fft: window %0d cycle %0d step %0d sub %0d: got valid %b step %0d sub %b data %h, expected %h",
                   window, c, word[WD+1 +: 3], word[WD], out_valid, out_step, out_sub, out_data, word[WD-1:0]);
        end
      end
      if (word[WD+1 +: 3] == 3'd7 && word[WD] == 1'(S - 1)) begin
        $display("tb_eq_fft: window %0d %s", window, (window_errors[window] == 0) ? "passed" : "FAILED");
      end
    end else if (out_valid !== 1'b0) begin
      idle_errors++;
      if (idle_errors <= 2) begin
        $display("tb_eq_fft: cycle %0d: output valid where none is due", c);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("tb_eq_fft: no +vectors=FOLDER given");
      $display("tb_eq_fft: 0 passed, 1 failed");
      $fatal(1);
    end
    $readmemh({folder, "/size.hex"}, size);
    $readmemh({folder, "/stim.hex"}, stim);
    $readmemh({folder, "/expect.hex"}, expect_word);
    cycles = int'(size[0]);
    windows = int'(size[1]);
    kept = int'(size[2]);
    $display("tb_eq_fft: WI=%0d ZERO_BEATS=%0d PAR=%0d, %0d windows (%0d kept), %0d cycles from %s",
             WI, ZERO_BEATS, PAR, windows, kept, cycles, folder);
    for (int w = 0; w < MAX_WINDOWS; w++) begin
      window_errors[w] = 0;
      window_steps[w] = 0;
    end
    idle_errors = 0;
    drain_errors = 0;

    // Mark the cycles in which the beat transform drains a kept window: the 13 after its decision
    for (int c = 0; c < MAX_CYCLES; c++) begin
      drain_due[c] = 1'b0;
    end
    for (int c = 0; c < cycles; c++) begin
      if (stim[c][16*WI+1]) begin
        for (int k = 1; k <= 13 && c + k < MAX_CYCLES; k++) begin
          drain_due[c+k] = 1'b1;
        end
      end
    end
    in_valid = 1'b0;
    in_beat = 3'd0;
    in_data = '0;
    in_keep = 1'b0;
    in_drop = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst = 1'b0;

    // Apply each cycle's inputs after the edge and look at the outputs before the next
    for (cycle = 0; cycle < cycles; cycle++) begin
      in_valid = stim[cycle][WS-1];
      in_beat = stim[cycle][WS-2 -: 3];
      in_keep = stim[cycle][16*WI+1];
      in_drop = stim[cycle][16*WI];
      in_data = stim[cycle][16*WI-1:0];
      #4;
      check_cycle(cycle);
      if (dut.drain_run !== drain_due[cycle]) begin
        drain_errors++;
        if (drain_errors <= 2) begin
          $display("tb_eq_fft: cycle %0d: drain %b, expected %b", cycle, dut.drain_run, drain_due[cycle]);
        end
      end
      @(posedge clk);
      #1;
    end

    passed = 0;
    failed = 0;
    for (int w = 0; w < windows; w++) begin
      if (window_steps[w] > 0) begin
        if (window_errors[w] == 0 && window_steps[w] == 8 * S) begin
          passed++;
        end else begin
          failed++;
        end
      end
    end
    if (idle_errors == 0) begin
      passed++;
      $display("tb_eq_fft: no output outside the due cycles: passed");
    end else begin
      failed++;
      $display("tb_eq_fft: %0d outputs outside the due cycles: FAILED", idle_errors);
    end
    if (drain_errors == 0) begin
      passed++;
      $display("tb_eq_fft: drain only for kept windows: passed");
    end else begin
      failed++;
      $display("tb_eq_fft: %0d cycles with a wrong drain: FAILED", drain_errors);
    end
    if (passed + failed != kept + 2) begin
      failed++;
      $display("tb_eq_fft: %0d kept windows in the vectors but %0d checked", kept, passed + failed - 2);
    end
    $display("tb_eq_fft: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("tb_eq_fft: failures");
    end
    $finish;
  end

endmodule
