// Core clock source mux
module eq_clk_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic scan_clk,
  input  logic rate_sel,
  input  logic test_mode,
  input  logic rst_n,
  output logic clk_core
);

  logic [2:0] source_clk;
  logic [2:0] gated_clk;
  logic [1:0] req [3];
  logic [1:0] ack [3];
  logic [1:0] req_in [3];
  logic [1:0] ack_in [3];
  logic [2:0] owned;
  logic [1:0] owned_in [3];
  logic [2:0] released;
  logic [1:0] released_in [3];
  logic [1:0] hold [3];
  logic [1:0] hold_in [3];

  assign source_clk = {scan_clk, clk_b, clk_a};

  // Route grant k of source i to peer 1 - k of source (i + 1 + k) mod 3
  for (genvar i = 0; i < 3; i++) begin : g_route
    for (genvar k = 0; k < 2; k++) begin : g_peer
      assign req_in[(i + 1 + k) % 3][1 - k] = req[i][k];
      assign ack_in[(i + 1 + k) % 3][1 - k] = ack[i][k];
      assign owned_in[i][k] = owned[(i + 1 + k) % 3];
      assign released_in[i][k] = released[(i + 1 + k) % 3];
      assign hold_in[(i + 1 + k) % 3][1 - k] = hold[i][k];
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_source
    eq_clk_owner #(
      .SOURCE(2'(i))
    ) u_owner (
      .clk(source_clk[i]),
      .rst_n(rst_n),
      .rate_sel(rate_sel),
      .test_mode(test_mode),
      .req_in(req_in[i]),
      .ack_in(ack_in[i]),
      .owned_in(owned_in[i]),
      .released_in(released_in[i]),
      .hold_in(hold_in[i]),
      .req_out(req[i]),
      .ack_out(ack[i]),
      .owned(owned[i]),
      .released(released[i]),
      .hold_out(hold[i]),
      .gclk(gated_clk[i])
    );
  end

  // Combine the gated clocks in a NOR3 and an inverter, kept as kit cells.
  // Both stages pass rising and falling edges within a few ps of each other;
  // an OR3 lets the falling edge through about 15 ps late at the slow corner
  // and shortens the low phase of the core clock by that much.
  logic clk_core_n;

  NOR3x2_ASAP7_75t_SL u_clk_nor (
    .A(gated_clk[0]),
    .B(gated_clk[1]),
    .C(gated_clk[2]),
    .Y(clk_core_n)
  );

  INVx8_ASAP7_75t_SL u_clk_out (
    .A(clk_core_n),
    .Y(clk_core)
  );

endmodule
