// Sum of two Booth products in carry-save form
module eq_cmul_dot #(
  parameter int WM = 18,
  parameter int WX = 14,
  parameter int W = 33,
  parameter int EXTRA = 1,
  parameter int OUT = 2,
  parameter logic [W-1:0] OFFSET = '0
) (
  input  logic [1:0][WM-1:0] m,
  input  logic [1:0][WX/2-1:0] one,
  input  logic [1:0][WX/2-1:0] two,
  input  logic [1:0][WX/2-1:0] neg,
  input  logic [EXTRA-1:0][W-1:0] extra,
  output logic [OUT-1:0][W-1:0] reduced
);

  localparam int D = WX / 2;
  localparam int FIRST = 3;
  localparam int ROWS = FIRST + 2 * D + EXTRA;

  // Rows carry their top bit inverted, which needs no sign extension; subtract that bit's weight once here
  function automatic logic [W-1:0] sign_constant();
    logic [W-1:0] value;
    value = OFFSET;
    for (int k = 0; k < D; k++) begin
      value = value - (W'(1) << (2 * k + WM + 1));
    end
    return value;
  endfunction

  logic [ROWS-1:0][W-1:0] rows;

  // Select partial products, the two products interleaved by weight; rows are ordered by arrival, the
  // negation rows and the constant first and the extra rows last
  for (genvar p = 0; p < 2; p++) begin : product
    logic [WM:0] single;
    logic [WM:0] double;
    logic [W-1:0] neg_row;

    assign single = {m[p][WM-1], m[p]};
    assign double = {m[p], 1'b0};

    for (genvar k = 0; k < D; k++) begin : digit
      logic [WM:0] multiple;
      logic [WM:0] bits;

      assign multiple = ({(WM+1){one[p][k]}} & single) | ({(WM+1){two[p][k]}} & double);
      assign bits = multiple ^ {(WM+1){neg[p][k]}};
      assign rows[FIRST+2*k+p] = W'({~bits[WM], bits[WM-1:0]}) << (2 * k);
    end

    for (genvar i = 0; i < W; i++) begin : neg_bit
      if (i % 2 == 0 && i / 2 < D) begin : used
        assign neg_row[i] = neg[p][i/2];
      end else begin : unused
        assign neg_row[i] = 1'b0;
      end
    end

    assign rows[p] = neg_row;
  end

  // Add the constant and the extra rows
  assign rows[2] = sign_constant();

  for (genvar e = 0; e < EXTRA; e++) begin : extra_row
    assign rows[FIRST+2*D+e] = extra[e];
  end

  eq_cmul_csa #(
    .ROWS(ROWS),
    .OUT(OUT),
    .W(W)
  ) u_csa (
    .rows(rows),
    .reduced(reduced)
  );

endmodule
