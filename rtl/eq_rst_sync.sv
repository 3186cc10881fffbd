// Core reset synchronizer
module eq_rst_sync (
  input  logic clk_core,
  input  logic rst_n,
  output logic rst,
  output logic rst_async_n
);

  // Release rst after core edge 25 so that the first west beat is taken at
  // source edge 32: the mux needs six source edges before core edge 1, and
  // the two synchronizer stages, the 22-cycle count and the rst flop take 25
  localparam int HOLD = 22;

  logic stage2;
  logic [4:0] count;
  logic counted;

  assign counted = (count == 5'(HOLD));

  // Clear asynchronously, release on the core clock
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      rst_async_n <= 1'b0;
      stage2 <= 1'b0;
      rst <= 1'b1;
    end else begin
      rst_async_n <= 1'b1;
      stage2 <= rst_async_n;
      rst <= !(stage2 && counted);
    end
  end

  // Count on the core clock once the second stage is high. The count has no
  // asynchronous clear, so that rst_n reaches no flop but the synchronizer
  // stages and rst; it is cleared in the two cycles in which stage2 is still low.
  always_ff @(posedge clk_core) begin
    if (!stage2) begin
      count <= 5'd0;
    end else if (!counted) begin
      count <= count + 5'd1;
    end
  end

endmodule
