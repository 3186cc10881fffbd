// Spectrum store, sixteen window slots
module eq_spec_store
  import eq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic w_en,
  input  logic [2:0] w_addr,
  input  logic w_sub,
  input  logic [PAR*28-1:0] w_data,
  input  logic r_en,
  input  logic [2:0] r_addr,
  input  logic r_sub,
  output logic [PAR*28-1:0] r_data
);

  localparam logic [2:0] LAST_COLUMN = COL_ORDER[7];

  logic w_last;
  logic r_last;
  logic [3:0] w_slot;
  logic [3:0] r_slot;
  logic r_half_q;
  logic [63:0] macro_rdata [8][2];

  // Detect the last column of a window
  assign w_last = w_en && w_addr == LAST_COLUMN && ((S == 1) || w_sub);
  assign r_last = r_en && r_addr == LAST_COLUMN && ((S == 1) || r_sub);

  // Count windows on each side
  always_ff @(posedge clk) begin
    if (rst) begin
      w_slot <= '0;
      r_slot <= '0;
    end else begin
      if (w_last) begin
        w_slot <= w_slot + 4'd1;
      end
      if (r_last) begin
        r_slot <= r_slot + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r_en) begin
      r_half_q <= r_slot[3];
    end
  end

  // Two macros a lane, slots 0 to 7 and 8 to 15
  for (genvar r = 0; r < 8; r++) begin : lane
    localparam int LANE = r % PAR;
    localparam int SUB = r / PAR;

    logic sub_w;
    logic sub_r;
    logic [13:0] x_re;
    logic [13:0] x_im;
    logic [63:0] w_word;

    assign sub_w = (S == 1) || (w_sub == SUB[0]);
    assign sub_r = (S == 1) || (r_sub == SUB[0]);
    assign x_re = w_data[LANE*28 +: 14];
    assign x_im = w_data[LANE*28 + 14 +: 14];
    assign w_word = {32'd0, {2{x_im[13]}}, x_im, {2{x_re[13]}}, x_re};

    for (genvar h = 0; h < 2; h++) begin : half
      eq_sram_2p_64x64 u_sram (
        .clk(clk),
        .r_en(r_en && sub_r && r_slot[3] == h[0]),
        .r_addr({r_slot[2:0], r_addr}),
        .r_data(macro_rdata[r][h]),
        .w_en(w_en && sub_w && w_slot[3] == h[0]),
        .w_addr({w_slot[2:0], w_addr}),
        .w_data(w_word)
      );
    end
  end

  // Steer macros to lanes
  if (S == 1) begin : direct
    for (genvar l = 0; l < PAR; l++) begin : lane
      logic [63:0] word;

      assign word = macro_rdata[l][r_half_q];
      assign r_data[l*28 +: 28] = {word[29:16], word[13:0]};
    end
  end else begin : by_sub
    logic r_sub_q;

    always_ff @(posedge clk) begin
      if (r_en) begin
        r_sub_q <= r_sub;
      end
    end

    for (genvar l = 0; l < PAR; l++) begin : lane
      logic [63:0] word;

      assign word = macro_rdata[r_sub_q ? PAR + l : l][r_half_q];
      assign r_data[l*28 +: 28] = {word[29:16], word[13:0]};
    end
  end

endmodule
