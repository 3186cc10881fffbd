// Clock mux RTL for the mux check
module mux_dut #(
  parameter int PINS = 1
) (
  input  logic clk_a,
  input  logic clk_b,
  input  logic scan_clk,
  input  logic rate_sel,
  input  logic test_mode,
  input  logic rst_n,
  output logic [PINS-1:0] core_clk,
  output logic mux_clk
);

  logic clk_core;

  eq_clk_mux u_mux (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .scan_clk(scan_clk),
    .rate_sel(rate_sel),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .clk_core(clk_core)
  );

  assign core_clk = {PINS{clk_core}};
  assign mux_clk = clk_core;

endmodule
