// Coefficient store, two copies
module eq_coef_store
  import eq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic a_ren,
  input  logic [2:0] a_addr,
  input  logic a_sub,
  output logic [PAR*46-1:0] a_rdata,
  input  logic b_ren,
  input  logic [2:0] b_addr,
  input  logic b_sub,
  output logic [PAR*46-1:0] b_rdata,
  input  logic w_en,
  input  logic [2:0] w_addr,
  input  logic w_sub,
  input  logic [PAR*46-1:0] w_data,
  input  logic w64_en,
  input  logic [45:0] w64_data,
  input  logic pl_en,
  input  logic [6:0] pl_bin,
  input  logic [45:0] pl_data,
  input  logic rr_en,
  input  logic [6:0] rr_bin,
  output logic [45:0] rr_data,
  output logic [45:0] h64a,
  output logic [45:0] h64b
);

  localparam logic [4:0] ADDR_BIN64 = 5'd8;

  // A preload falls at PHI_PL. At PAR = 4 the copy-A reads (phi 2 to 17) and read-back (PHI_RB) never meet it, so
  // only copy B forwards, and the assertions below hold the rest to that.
  localparam bit FORWARD_A = S == 1;
  localparam bit FORWARD_RR = PHI_RB == PHI_PL;

  logic rr_macro;
  logic pl_bin64;
  logic pl_macro;
  logic [4:0] a_port_addr;
  logic [4:0] w_port_addr;
  logic [45:0] single_word;
  logic [45:0] bank_rdata [16];
  logic [45:0] a_word [PAR];
  logic [45:0] pl_data_q;
  logic [PAR-1:0] a_forward_q;
  logic [PAR-1:0] b_forward_q;
  logic rr_forward_q;
  logic rr_bin64_q;
  logic [2:0] rr_bank_q;
  logic [45:0] h64_next;
  logic [45:0] h64a_q;
  logic [45:0] h64b_q;

  assign rr_macro = rr_en && !rr_bin[6];
  assign pl_bin64 = pl_bin[6];
  assign pl_macro = pl_en && !pl_bin64;

  // Share the copy-A read address with read-back
  assign a_port_addr = rr_macro ? {2'b00, rr_bin[2:0]} : {2'b00, a_addr};

  // Select the write address and the single-word source
  always_comb begin
    if (w_en) begin
      w_port_addr = {2'b00, w_addr};
    end else if (w64_en || pl_bin64) begin
      w_port_addr = ADDR_BIN64;
    end else begin
      w_port_addr = {2'b00, pl_bin[2:0]};
    end
  end

  assign single_word = w64_en ? w64_data : pl_data;

  // Banks 0 to 7 copy A, 8 to 15 copy B
  for (genvar b = 0; b < 16; b++) begin : bank
    localparam int ROW = b % 8;
    localparam int LANE = ROW % PAR;
    localparam int SUB = ROW / PAR;
    localparam bit COPY_A = (b < 8);

    logic sub_hit;
    logic col_hit;
    logic single_hit;
    logic r_en;
    logic [4:0] r_addr;
    logic w_en_bank;
    logic [45:0] w_word;

    assign sub_hit = (S == 1) || (w_sub == SUB[0]);
    assign col_hit = w_en && sub_hit;
    assign single_hit = (w64_en && ROW == 0) || (pl_en && (pl_bin64 ? ROW == 0 : pl_bin[5:3] == ROW[2:0]));
    assign w_en_bank = col_hit || single_hit;
    assign w_word = w_en ? w_data[LANE*46 +: 46] : single_word;

    if (COPY_A) begin : read_a
      assign r_en = (a_ren && ((S == 1) || (a_sub == SUB[0]))) || (rr_macro && rr_bin[5:3] == ROW[2:0]);
      assign r_addr = a_port_addr;
    end else begin : read_b
      assign r_en = b_ren && ((S == 1) || (b_sub == SUB[0]));
      assign r_addr = {2'b00, b_addr};
    end

    eq_sram_2p_32x46 u_sram (
      .clk(clk),
      .r_en(r_en),
      .r_addr(r_addr),
      .r_data(bank_rdata[b]),
      .w_en(w_en_bank),
      .w_addr(w_port_addr),
      .w_data(w_word)
    );
  end

  // Forward a preload to a read of the same word in its cycle, since the macro returns an unknown word
  always_ff @(posedge clk) begin
    if (pl_macro) begin
      pl_data_q <= pl_data;
    end
  end

  if (FORWARD_RR) begin : forward_rr
    always_ff @(posedge clk) begin
      rr_forward_q <= rr_macro && pl_macro && pl_bin == rr_bin;
    end
  end else begin : no_forward_rr
    assign rr_forward_q = 1'b0;
  end

  for (genvar l = 0; l < PAR; l++) begin : forward
    logic [2:0] a_row;
    logic [2:0] b_row;

    assign a_row = 3'(l) + (a_sub && S == 2 ? 3'(PAR) : 3'd0);
    assign b_row = 3'(l) + (b_sub && S == 2 ? 3'(PAR) : 3'd0);

    always_ff @(posedge clk) begin
      b_forward_q[l] <= b_ren && pl_macro && pl_bin[2:0] == b_addr && pl_bin[5:3] == b_row;
    end

    if (FORWARD_A) begin : copy_a
      always_ff @(posedge clk) begin
        a_forward_q[l] <= a_ren && pl_macro && pl_bin[2:0] == a_addr && pl_bin[5:3] == a_row;
      end
    end else begin : no_copy_a
      assign a_forward_q[l] = 1'b0;
    end
  end

  // Steer banks to lanes
  if (S == 1) begin : direct
    for (genvar l = 0; l < PAR; l++) begin : lane
      assign a_word[l] = bank_rdata[l];
      assign a_rdata[l*46 +: 46] = a_forward_q[l] ? pl_data_q : bank_rdata[l];
      assign b_rdata[l*46 +: 46] = b_forward_q[l] ? pl_data_q : bank_rdata[8 + l];
    end
  end else begin : by_sub
    logic a_sub_q;
    logic b_sub_q;

    // Read-back takes its bank through the copy-A lanes, so it sets their sub-step as well
    always_ff @(posedge clk) begin
      if (a_ren) begin
        a_sub_q <= a_sub;
      end else if (rr_macro) begin
        a_sub_q <= rr_bin[5:3] >= 3'(PAR);
      end
      if (b_ren) begin
        b_sub_q <= b_sub;
      end
    end

    for (genvar l = 0; l < PAR; l++) begin : lane
      logic [45:0] b_word;

      assign a_word[l] = a_sub_q ? bank_rdata[PAR + l] : bank_rdata[l];
      assign b_word = b_sub_q ? bank_rdata[8 + PAR + l] : bank_rdata[8 + l];
      assign a_rdata[l*46 +: 46] = a_forward_q[l] ? pl_data_q : a_word[l];
      assign b_rdata[l*46 +: 46] = b_forward_q[l] ? pl_data_q : b_word;
    end
  end

  // Read back copy A
  always_ff @(posedge clk) begin
    if (rr_en) begin
      rr_bin64_q <= rr_bin[6];
      rr_bank_q <= rr_bin[5:3];
    end
  end

  always_comb begin
    if (rr_bin64_q) begin
      rr_data = h64a_q;
    end else if (rr_forward_q) begin
      rr_data = pl_data_q;
    end else begin
      rr_data = a_word[int'(rr_bank_q) % PAR];
    end
  end

  // Bin 64 registers; their outputs show a write of the same cycle at once
  always_comb begin
    if (w64_en) begin
      h64_next = w64_data;
    end else if (pl_en && pl_bin64) begin
      h64_next = pl_data;
    end else begin
      h64_next = h64a_q;
    end
  end

  always_ff @(posedge clk) begin
    if (w64_en || (pl_en && pl_bin64)) begin
      h64a_q <= h64_next;
      h64b_q <= h64_next;
    end
  end

  assign h64a = h64_next;
  assign h64b = (w64_en || (pl_en && pl_bin64)) ? h64_next : h64b_q;

  // Schedule contract
  a_rr_apart: assert property (@(posedge clk) disable iff (rst) !(a_ren && rr_macro))
    else $error("copy-A read and read-back of a bin below 64 in one cycle");
  writes_apart: assert property (@(posedge clk) disable iff (rst) $onehot0({w_en, w64_en, pl_en}))
    else $error("column write, bin 64 write and preload overlap");
  column_write_apart: assert property (@(posedge clk) disable iff (rst)
      !(w_en && ((a_ren && a_addr == w_addr && (S == 1 || a_sub == w_sub))
              || (b_ren && b_addr == w_addr && (S == 1 || b_sub == w_sub))
              || (rr_macro && rr_bin[2:0] == w_addr && (S == 1 || (rr_bin[5:3] >= 3'(PAR)) == w_sub)))))
    else $error("column write meets a read of the same word");
  a_preload_apart: assert property (@(posedge clk) disable iff (rst) FORWARD_A || !(a_ren && pl_macro))
    else $error("copy-A read and preload of a bin below 64 in one cycle");
  rr_preload_apart: assert property (@(posedge clk) disable iff (rst) FORWARD_RR || !(rr_macro && pl_macro))
    else $error("read-back and preload of a bin below 64 in one cycle");
  bins_in_range: assert property (@(posedge clk) disable iff (rst)
      (!pl_en || pl_bin <= 7'd64) && (!rr_en || rr_bin <= 7'd64))
    else $error("preload or read-back of a bin above 64");

endmodule
