// Gate clock input watch for the mux check
module tb_mux_clear_check #(
  parameter real SETTLE = 1.0
) (
  input logic clk,
  input logic rst_sync_n,
  input logic enable,
  input logic gate_en,
  input logic gclk,
  input logic [1:0] source
);

  realtime gclk_change = -1.0;
  realtime clk_rise = -1.0;
  logic last = 1'bx;

  initial begin
    tb_mux_check.clear_bound++;
  end

  always @(gclk) begin
    gclk_change = $realtime;
  end

  always @(posedge clk) begin
    clk_rise = $realtime;
  end

  // The clock-gating check on the AND input in front of the gate is disabled,
  // so the input may change while the source clock is high. Such a change must
  // find the enable low and the gate output low and leave it low. The one
  // change allowed to end a gate pulse is the fall that closes a gate left
  // open under a source resting high, high for longer than its half period,
  // while the domain is in reset.
  always @(enable) begin
    realtime at;
    bit enable_low;
    bit falling;
    bit in_reset;
    bit resting_high;
    bit known;
    at = $realtime;
    known = !$isunknown(last) && !$isunknown(enable);
    last = enable;
    enable_low = (gate_en === 1'b0);
    falling = (enable === 1'b0);
    in_reset = (rst_sync_n === 1'b0);
    resting_high = (clk === 1'b1) && (clk_rise >= 0.0) && ($realtime - clk_rise > tb_mux_check.HALF[source]);
    #(SETTLE);
    if (known) begin
      tb_mux_check.clear_changes++;
      if (enable_low && (gate_en === 1'b0) && (gclk === 1'b0) && (gclk_change < at)) begin
      end else if (enable_low && falling && in_reset && resting_high && (gclk === 1'b0)) begin
        tb_mux_check.clear_closings++;
      end else begin
        tb_mux_check.clear_errors++;
        $error("gate clock input of source %0d went to %b at %0.2f ps with the enable %b, the gate output %b after it, last changed at %0.2f ps",
               source, enable, at, gate_en, gclk, gclk_change);
      end
    end
  end

endmodule
