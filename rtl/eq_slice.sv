// Receive equalizer slice
module eq_slice
  import eq_pkg::*;
(
  input  logic clk_a,
  input  logic clk_b,
  input  logic scan_clk,
  input  logic rate_sel,
  input  logic test_mode,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic [95:0] w_data,
  input  logic w_valid,
  input  logic w_pkt,
  output logic [43:0] e_data,
  output logic e_valid
);

  // Token ages that open each gate, two cycles ahead of a unit's first
  // scheduled cycle to two after its last (a token of age k marks cycle t + 1 + k)
  localparam int TOKEN_LEN = T_BUSY + 1;
  localparam int KEEP_MASK = T_KEEP + 1;
  localparam int FFT_IN_LAST = T_X + 8 * S - 1;
  localparam int BINMUL_FIRST = T_X - 4;
  localparam int BINMUL_LAST = T_Y + 8 * S;
  localparam int IFFT_FIRST = T_Y - 4;
  localparam int IFFT_LAST = T_YOUT;
  localparam int MLSE_FIRST = T_YOUT - 4;
  localparam int MLSE_LAST = T_EAST + 6;
  localparam int CORR_FIRST = T_EAST - 6;
  localparam int CORR_LAST = T_EAST + 8;
  localparam int FFT_ERR_FIRST = T_EAST - 4;
  localparam int FFT_ERR_LAST = T_EE + 8 * S - 1;
  localparam int LMS_FIRST = T_EE - 4;
  localparam int LMS_LAST = T_W64;

  // Clocks and resets
  logic clk_core;
  logic rst;
  logic rst_async_n;

  // Ingress and configuration
  logic ingress_valid;
  logic beat_valid;
  logic [2:0] beat_idx;
  logic [95:0] beat_data;
  logic win_start;
  logic win_keep;
  logic win_drop;
  logic [PHIW-1:0] phi;
  logic pkt_valid;
  logic [95:0] pkt_data;
  logic [3:0] step;
  logic freeze;
  logic ovr_en;
  logic [7:0] ovr_val;
  logic pl_en;
  logic [6:0] pl_bin;
  logic [45:0] pl_data;
  logic rr_en;
  logic [6:0] rr_bin;
  logic [45:0] rr_data;
  logic rsp_valid;
  logic [43:0] rsp_data;

  // Forward path
  logic x_valid;
  logic [2:0] x_step;
  logic x_sub;
  logic [PAR*28-1:0] x_data;
  logic ca_ren;
  logic [2:0] ca_addr;
  logic ca_sub;
  logic [PAR*46-1:0] ca_rdata;
  logic [45:0] h64a;
  logic y_valid;
  logic [2:0] y_step;
  logic y_sub;
  logic [PAR*32-1:0] y_data;
  logic yd_valid;
  logic [2:0] yd_step;
  logic yd_sub;
  logic [PAR*32-1:0] yd_data;
  logic yo_valid;
  logic [96*12-1:0] yo_data;
  logic [7:0] p_use;
  logic dec_valid;
  logic [2:0] dec_beat;
  logic [43:0] dec_data;

  // Error and update path
  logic cor_valid;
  logic [88*8-1:0] cor_err;
  logic [18:0] cor_sum;
  logic err_valid;
  logic [2:0] err_beat;
  logic [16*8-1:0] err_data;
  logic err_keep;
  logic ed_valid;
  logic [2:0] ed_beat;
  logic [16*8-1:0] ed_data;
  logic ed_keep;
  logic ed_keep_data;
  logic [7:0] p_est;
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
  logic cw_en;
  logic [2:0] cw_addr;
  logic cw_sub;
  logic [PAR*46-1:0] cw_data;
  logic w64_en;
  logic [45:0] w64_data;

  // Clock gating
  logic [TOKEN_LEN-1:0] token;
  logic drop_d1;
  logic en_fft_in;
  logic en_binmul;
  logic en_ifft;
  logic en_mlse;
  logic en_corr;
  logic en_fft_err;
  logic en_lms;
  logic gate_fft_in;
  logic gate_binmul;
  logic gate_ifft;
  logic gate_mlse;
  logic gate_corr;
  logic gate_fft_err;
  logic gate_lms;
  logic gclk_fft_in;
  logic gclk_binmul;
  logic gclk_ifft;
  logic gclk_mlse;
  logic gclk_corr;
  logic gclk_fft_err;
  logic gclk_lms;

  assign scan_out = 16'd0;

  // Select the core clock and synchronize reset
  eq_clk_mux u_clk_mux (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .scan_clk(scan_clk),
    .rate_sel(rate_sel),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .clk_core(clk_core)
  );

  eq_rst_sync u_rst_sync (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .rst(rst),
    .rst_async_n(rst_async_n)
  );

  // Move window tokens, dropping candidates after their decision
  always_ff @(posedge clk_core) begin
    if (rst) begin
      token <= '0;
      drop_d1 <= 1'b0;
    end else begin
      token <= {token[TOKEN_LEN-2:0], win_start};
      token[KEEP_MASK] <= token[KEEP_MASK-1] && !drop_d1;
      drop_d1 <= win_drop;
    end
  end

  // Open each gate over its unit's share of the schedule
  always_ff @(posedge clk_core) begin
    if (rst) begin
      en_fft_in <= 1'b0;
      en_binmul <= 1'b0;
      en_ifft <= 1'b0;
      en_mlse <= 1'b0;
      en_corr <= 1'b0;
      en_fft_err <= 1'b0;
      en_lms <= 1'b0;
    end else begin
      en_fft_in <= |token[FFT_IN_LAST:0];
      en_binmul <= |token[BINMUL_LAST:BINMUL_FIRST];
      en_ifft <= |token[IFFT_LAST:IFFT_FIRST];
      en_mlse <= |token[MLSE_LAST:MLSE_FIRST];
      en_corr <= |token[CORR_LAST:CORR_FIRST];
      en_fft_err <= |token[FFT_ERR_LAST:FFT_ERR_FIRST];
      en_lms <= |token[LMS_LAST:LMS_FIRST];
    end
  end

  // Open the input transform in the cycles of beats 0 and 1 too, and every
  // gate during reset
  assign gate_fft_in = ingress_valid | token[0] | en_fft_in | rst;
  assign gate_binmul = en_binmul | rst;
  assign gate_ifft = en_ifft | rst;
  assign gate_mlse = en_mlse | rst;
  assign gate_corr = en_corr | rst;
  assign gate_fft_err = en_fft_err | rst;
  assign gate_lms = en_lms | rst;

  eq_clk_gate u_cg_fft_in (
    .clk(clk_core),
    .en(gate_fft_in),
    .test_en(scan_en),
    .gclk(gclk_fft_in)
  );

  eq_clk_gate u_cg_binmul (
    .clk(clk_core),
    .en(gate_binmul),
    .test_en(scan_en),
    .gclk(gclk_binmul)
  );

  eq_clk_gate u_cg_ifft (
    .clk(clk_core),
    .en(gate_ifft),
    .test_en(scan_en),
    .gclk(gclk_ifft)
  );

  eq_clk_gate u_cg_mlse (
    .clk(clk_core),
    .en(gate_mlse),
    .test_en(scan_en),
    .gclk(gclk_mlse)
  );

  eq_clk_gate u_cg_corr (
    .clk(clk_core),
    .en(gate_corr),
    .test_en(scan_en),
    .gclk(gclk_corr)
  );

  eq_clk_gate u_cg_fft_err (
    .clk(clk_core),
    .en(gate_fft_err),
    .test_en(scan_en),
    .gclk(gclk_fft_err)
  );

  eq_clk_gate u_cg_lms (
    .clk(clk_core),
    .en(gate_lms),
    .test_en(scan_en),
    .gclk(gclk_lms)
  );

  // West port, framing and packets
  eq_ingress u_ingress (
    .clk(clk_core),
    .rst(rst),
    .w_data(w_data),
    .w_valid(w_valid),
    .w_pkt(w_pkt),
    .ingress_valid(ingress_valid),
    .beat_valid(beat_valid),
    .beat_idx(beat_idx),
    .beat_data(beat_data),
    .win_start(win_start),
    .win_keep(win_keep),
    .win_drop(win_drop),
    .phi(phi),
    .pkt_valid(pkt_valid),
    .pkt_data(pkt_data)
  );

  eq_cfg u_cfg (
    .clk(clk_core),
    .rst(rst),
    .pkt_valid(pkt_valid),
    .pkt_data(pkt_data),
    .phi(phi),
    .step(step),
    .freeze(freeze),
    .ovr_en(ovr_en),
    .ovr_val(ovr_val),
    .pl_en(pl_en),
    .pl_bin(pl_bin),
    .pl_data(pl_data),
    .rr_en(rr_en),
    .rr_bin(rr_bin),
    .rr_data(rr_data),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data)
  );

  // Forward transform, spectrum store and multiply
  eq_fft #(
    .WI(6)
  ) u_fft_in (
    .clk(gclk_fft_in),
    .rst(rst),
    .in_valid(beat_valid),
    .in_beat(beat_idx),
    .in_data(beat_data),
    .in_keep(win_keep),
    .in_drop(win_drop),
    .out_valid(x_valid),
    .out_step(x_step),
    .out_sub(x_sub),
    .out_data(x_data)
  );

  eq_spec_store u_spec_store (
    .clk(clk_core),
    .rst(rst),
    .w_en(x_valid),
    .w_addr(COL_ORDER[x_step]),
    .w_sub(x_sub),
    .w_data(x_data),
    .r_en(sr_en),
    .r_addr(sr_addr),
    .r_sub(sr_sub),
    .r_data(sr_rdata)
  );

  eq_binmul u_binmul (
    .clk(gclk_binmul),
    .rst(rst),
    .x_valid(x_valid),
    .x_step(x_step),
    .x_sub(x_sub),
    .x_data(x_data),
    .ca_ren(ca_ren),
    .ca_addr(ca_addr),
    .ca_sub(ca_sub),
    .ca_rdata(ca_rdata),
    .h64a(h64a),
    .y_valid(y_valid),
    .y_step(y_step),
    .y_sub(y_sub),
    .y_data(y_data)
  );

  eq_coef_store u_coef_store (
    .clk(clk_core),
    .rst(rst),
    .a_ren(ca_ren),
    .a_addr(ca_addr),
    .a_sub(ca_sub),
    .a_rdata(ca_rdata),
    .b_ren(cb_ren),
    .b_addr(cb_addr),
    .b_sub(cb_sub),
    .b_rdata(cb_rdata),
    .w_en(cw_en),
    .w_addr(cw_addr),
    .w_sub(cw_sub),
    .w_data(cw_data),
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

  // Pad the product stream to the schedule
  eq_delay #(
    .WIDTH(4 + PAR * 32),
    .DEPTH(PAD_Y)
  ) u_pad_y (
    .clk(gclk_binmul),
    .rst(rst),
    .in_valid(y_valid),
    .in_data({y_step, y_sub, y_data}),
    .out_valid(yd_valid),
    .out_data({yd_step, yd_sub, yd_data})
  );

  // Inverse transform and detection
  eq_ifft u_ifft (
    .clk(gclk_ifft),
    .rst(rst),
    .in_valid(yd_valid),
    .in_step(yd_step),
    .in_sub(yd_sub),
    .in_data(yd_data),
    .out_valid(yo_valid),
    .out_y(yo_data)
  );

  assign p_use = ovr_en ? ovr_val : p_est;

  eq_mlse u_mlse (
    .clk(gclk_mlse),
    .rst(rst),
    .in_valid(yo_valid),
    .in_y(yo_data),
    .in_p(p_use),
    .dec_valid(dec_valid),
    .dec_beat(dec_beat),
    .dec_data(dec_data),
    .cor_valid(cor_valid),
    .cor_err(cor_err),
    .cor_sum(cor_sum)
  );

  // Error, error transform and update
  eq_corr u_corr (
    .clk(gclk_corr),
    .rst(rst),
    .cor_valid(cor_valid),
    .cor_err(cor_err),
    .cor_sum(cor_sum),
    .p_hold(ovr_en),
    .err_valid(err_valid),
    .err_beat(err_beat),
    .err_data(err_data),
    .err_keep(err_keep),
    .p_est(p_est)
  );

  // Pad the error beats to the schedule; the keep pulse travels as a valid of its own
  eq_delay #(
    .WIDTH(3 + 16 * 8),
    .DEPTH(PAD_E)
  ) u_pad_err (
    .clk(gclk_fft_err),
    .rst(rst),
    .in_valid(err_valid),
    .in_data({err_beat, err_data}),
    .out_valid(ed_valid),
    .out_data({ed_beat, ed_data})
  );

  eq_delay #(
    .WIDTH(1),
    .DEPTH(PAD_E)
  ) u_pad_keep (
    .clk(gclk_fft_err),
    .rst(rst),
    .in_valid(err_keep),
    .in_data(1'b0),
    .out_valid(ed_keep),
    .out_data(ed_keep_data)
  );

  eq_fft #(
    .WI(8),
    .ZERO_BEATS(2)
  ) u_fft_err (
    .clk(gclk_fft_err),
    .rst(rst),
    .in_valid(ed_valid),
    .in_beat(ed_beat),
    .in_data(ed_data),
    .in_keep(ed_keep),
    .in_drop(1'b0),
    .out_valid(ee_valid),
    .out_step(ee_step),
    .out_sub(ee_sub),
    .out_data(ee_data)
  );

  eq_lms u_lms (
    .clk(gclk_lms),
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
    .w_en(cw_en),
    .w_addr(cw_addr),
    .w_sub(cw_sub),
    .w_data(cw_data),
    .w64_en(w64_en),
    .w64_data(w64_data)
  );

  // Check that every gate is open while its unit's inputs or outputs are valid
  a_gate_fft_in: assert property (@(posedge clk_core)
    beat_valid || win_keep || win_drop || x_valid |-> gate_fft_in);
  a_gate_binmul: assert property (@(posedge clk_core)
    x_valid || ca_ren || y_valid || yd_valid |-> gate_binmul);
  a_gate_ifft: assert property (@(posedge clk_core)
    yd_valid || yo_valid |-> gate_ifft);
  a_gate_mlse: assert property (@(posedge clk_core)
    yo_valid || dec_valid || cor_valid |-> gate_mlse);
  a_gate_corr: assert property (@(posedge clk_core)
    cor_valid || err_valid || err_keep |-> gate_corr);
  a_gate_fft_err: assert property (@(posedge clk_core)
    err_valid || err_keep || ed_valid || ed_keep || ee_valid |-> gate_fft_err);
  a_gate_lms: assert property (@(posedge clk_core)
    ee_valid || sr_en || cb_ren || cw_en || w64_en |-> gate_lms);

  // East port
  eq_egress u_egress (
    .clk(clk_core),
    .rst(rst),
    .rst_async_n(rst_async_n),
    .dec_valid(dec_valid),
    .dec_beat(dec_beat),
    .dec_data(dec_data),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .e_valid(e_valid),
    .e_data(e_data)
  );

endmodule
