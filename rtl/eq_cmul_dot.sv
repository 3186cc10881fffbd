// Sum of two Booth products in carry-save form
module eq_cmul_dot #(
  parameter int WM = 18,
  parameter int WX = 14,
  parameter int W = 33,
  parameter int EXTRA = 1,
  parameter int OUT = 2,
  parameter int LATE = 0,
  parameter int EXTRA_WIDTH = W,
  parameter bit REGISTER = 1'b0,
  parameter logic [W-1:0] OFFSET = '0,
  localparam int EXTRA_PORT = EXTRA > 0 ? EXTRA : 1
) (
  input  logic clk,
  input  logic [1:0][WM-1:0] m,
  input  logic [1:0][WX/2-1:0] one,
  input  logic [1:0][WX/2-1:0] two,
  input  logic [1:0][WX/2-1:0] neg,
  input  logic [EXTRA_PORT-1:0][W-1:0] extra,
  output logic [OUT-1:0][W-1:0] reduced
);

  localparam int D = WX / 2;

  // Rows carry their top bit inverted, which needs no sign extension; subtract that bit's weight once here
  function automatic logic [W-1:0] sign_constant();
    logic [W-1:0] value;
    value = OFFSET;
    for (int k = 0; k < D; k++) begin
      value = value - (W'(1) << (2 * k + WM + 1));
    end
    return value;
  endfunction

  // Split the constant at the top of the first row: the high part rides above that row, the low part joins the
  // last negation bits
  localparam logic [W-1:0] CONSTANT = sign_constant();
  localparam logic [W-1:0] HIGH = CONSTANT & ~((W'(1) << (WM + 1)) - W'(1));
  localparam logic [W-1:0] LOW = CONSTANT & ((W'(1) << (WM + 1)) - W'(1));
  localparam int ROWS = 1 + 2 * D + EXTRA;

  // Mark the row bits that can change, and give the value of the others
  function automatic logic [2*ROWS*W-1:0] row_constants();
    logic [ROWS-1:0][W-1:0] variable;
    logic [ROWS-1:0][W-1:0] value;
    variable = '0;
    value = '0;
    value[0] = LOW;
    variable[0] = (LOW ^ (LOW + (W'(1) << (2 * D - 2)))) | (LOW ^ (LOW + (W'(1) << (2 * D - 1))));
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < D; k++) begin
        variable[1+2*k+p] = ((W'(1) << (WM + 1)) - W'(1)) << (2 * k);
        if (k == 0 && p == 0) begin
          value[1] = HIGH;
        end else if (k > 0) begin
          variable[1+2*k+p][2*k-2] = 1'b1;
        end
      end
    end
    for (int e = 0; e < EXTRA; e++) begin
      variable[ROWS-EXTRA+e] = (W'(1) << EXTRA_WIDTH) - W'(1);
    end
    return {value, variable};
  endfunction

  localparam logic [2*ROWS*W-1:0] ROW_MASKS = row_constants();

  logic [2*D-1:0][W-1:0] products;
  logic [ROWS-1:0][W-1:0] rows;

  // Select partial products, the two products interleaved by weight; the negation bit of each digit rides in a
  // free column below the next row of its product
  for (genvar p = 0; p < 2; p++) begin : product
    logic [WM:0] single;
    logic [WM:0] double;

    assign single = {m[p][WM-1], m[p]};
    assign double = {m[p], 1'b0};

    for (genvar k = 0; k < D; k++) begin : digit
      logic [WM:0] multiple;
      logic [WM:0] bits;
      logic [W-1:0] carry_in;

      assign multiple = ({(WM+1){one[p][k]}} & single) | ({(WM+1){two[p][k]}} & double);
      assign bits = multiple ^ {(WM+1){neg[p][k]}};

      if (k == 0) begin : none
        assign carry_in = p == 0 ? HIGH : '0;
      end else begin : below
        assign carry_in = W'(neg[p][k-1]) << (2 * k - 2);
      end

      assign products[2*k+p] = (W'({~bits[WM], bits[WM-1:0]}) << (2 * k)) | carry_in;
    end
  end

  // Add the last two negation bits to the low part of the constant
  assign rows[0] = LOW + (W'(neg[0][D-1]) << (2 * D - 2)) + (W'(neg[1][D-1]) << (2 * D - 2));
  assign rows[2*D:1] = products;

  for (genvar e = 0; e < EXTRA; e++) begin : extra_row
    assign rows[ROWS-EXTRA+e] = extra[e];
  end

  eq_cmul_csa #(
    .ROWS(ROWS),
    .OUT(OUT),
    .W(W),
    .LATE(LATE),
    .REGISTER(REGISTER),
    .IN_VARIABLE(ROW_MASKS[ROWS*W-1:0]),
    .IN_VALUE(ROW_MASKS[2*ROWS*W-1:ROWS*W])
  ) u_csa (
    .clk(clk),
    .rows(rows),
    .reduced(reduced)
  );

endmodule
