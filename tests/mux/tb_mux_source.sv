// Stoppable source clock for the mux check
module tb_mux_source #(
  parameter real HALF = 500.0
) (
  input  logic run,
  input  logic rest,
  output logic clk
);

  int rises = 0;
  realtime last_rise = -1.0;
  realtime last_fall = -1.0;

  // Sit at the rest level from power-up and toggle while running. A stop takes
  // effect at the next edge to the rest level, so a source resting high stops
  // right after a rising edge. Every phase lasts a half period at least.
  initial begin
    #0;
    clk = rest;
    forever begin
      wait (run || (clk !== rest));
      clk = !clk;
      if (clk) begin
        rises = rises + 1;
        last_rise = $realtime;
      end else begin
        last_fall = $realtime;
      end
      #(HALF);
    end
  end

endmodule
