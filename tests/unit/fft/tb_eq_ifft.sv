// Unit bench of the inverse transform
module tb_eq_ifft;

  import eq_pkg::*;

  localparam int WD = PAR * 32;
  localparam int WS = 5 + WD;
  localparam int WY = 96 * 12;
  localparam int WE = 10 + WY;
  localparam int MAX_CYCLES = 8192;
  localparam int MAX_WINDOWS = 256;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic in_valid;
  logic [2:0] in_step;
  logic in_sub;
  logic [WD-1:0] in_data;
  logic out_valid;
  logic [WY-1:0] out_y;

  logic [WS-1:0] stim [MAX_CYCLES];
  logic [WE-1:0] expect_word [MAX_CYCLES];
  logic [31:0] size [2];
  string folder;
  int cycles;
  int windows;
  int cycle;
  int window_errors [MAX_WINDOWS];
  int window_pulses [MAX_WINDOWS];
  int idle_errors;
  int passed;
  int failed;

  eq_ifft dut (
    .clk(clk),
    .rst(rst),
    .in_valid(in_valid),
    .in_step(in_step),
    .in_sub(in_sub),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_y(out_y)
  );

  always #5 clk = ~clk;

  // Report the first outputs that differ
  task automatic show_difference(input int window, input int c, input logic [WY-1:0] want);
    int shown;
    shown = 0;
    for (int i = 0; i < 96; i++) begin
      if (out_y[12*i +: 12] !== want[12*i +: 12] && shown < 4) begin
        $display("tb_eq_ifft: window %0d cycle %0d y[%0d] = %h, expected %h", window, c, i, out_y[12*i +: 12], want[12*i +: 12]);
        shown++;
      end
    end
  endtask

  // Check one cycle: the pulse, and the outputs for P cycles from it
  task automatic check_cycle(input int c);
    logic [WE-1:0] word;
    int window;
    word = expect_word[c];
    window = int'(word[WY +: 8]);
    if (word[WY+9]) begin
      window_pulses[window]++;
    end
    if (out_valid !== word[WY+9]) begin
      if (word[WY+9]) begin
        window_errors[window]++;
        $display("tb_eq_ifft: window %0d cycle %0d: no output pulse", window, c);
      end else begin
        idle_errors++;
        if (idle_errors <= 2) begin
          $display("tb_eq_ifft: cycle %0d: output pulse where none is due", c);
        end
      end
    end
    if (word[WY+9] || word[WY+8]) begin
      if (out_y !== word[WY-1:0]) begin
        window_errors[window]++;
        if (window_errors[window] <= 2) begin
          show_difference(window, c, word[WY-1:0]);
        end
      end
      if (word[WY+8] && !expect_word[c+1][WY+8]) begin
        $display("tb_eq_ifft: window %0d %s", window, (window_errors[window] == 0) ? "passed" : "FAILED");
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("tb_eq_ifft: no +vectors=FOLDER given");
      $display("tb_eq_ifft: 0 passed, 1 failed");
      $fatal(1);
    end
    $readmemh({folder, "/size.hex"}, size);
    $readmemh({folder, "/stim.hex"}, stim);
    $readmemh({folder, "/expect.hex"}, expect_word);
    cycles = int'(size[0]);
    windows = int'(size[1]);
    $display("tb_eq_ifft: PAR=%0d, %0d windows, %0d cycles from %s", PAR, windows, cycles, folder);
    for (int w = 0; w < MAX_WINDOWS; w++) begin
      window_errors[w] = 0;
      window_pulses[w] = 0;
    end
    idle_errors = 0;
    in_valid = 1'b0;
    in_step = 3'd0;
    in_sub = 1'b0;
    in_data = '0;
    repeat (3) @(posedge clk);
    #1;
    rst = 1'b0;

    // Apply each cycle's inputs after the edge and look at the outputs before the next
    for (cycle = 0; cycle < cycles; cycle++) begin
      in_valid = stim[cycle][WS-1];
      in_step = stim[cycle][WD+1 +: 3];
      in_sub = stim[cycle][WD];
      in_data = stim[cycle][WD-1:0];
      #4;
      check_cycle(cycle);
      @(posedge clk);
      #1;
    end

    passed = 0;
    failed = 0;
    for (int w = 0; w < windows; w++) begin
      if (window_errors[w] == 0 && window_pulses[w] == 1) begin
        passed++;
      end else begin
        failed++;
      end
    end
    if (idle_errors == 0) begin
      passed++;
      $display("tb_eq_ifft: no pulse outside the due cycles: passed");
    end else begin
      failed++;
      $display("tb_eq_ifft: %0d pulses outside the due cycles: FAILED", idle_errors);
    end
    $display("tb_eq_ifft: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("tb_eq_ifft: failures");
    end
    $finish;
  end

endmodule
