// Carry-save reduction of rows
module eq_cmul_csa #(
  parameter int ROWS = 3,
  parameter int OUT = 2,
  parameter int W = 8
) (
  input  logic [ROWS-1:0][W-1:0] rows,
  output logic [OUT-1:0][W-1:0] reduced
);

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int levels();
    int count;
    int depth;
    count = ROWS;
    depth = 0;
    while (count > OUT) begin
      count = count - count / 3;
      depth++;
    end
    return depth;
  endfunction

  localparam int LEVELS = levels();
  localparam int LEFT = rows_at(LEVELS);

  logic [ROWS-1:0][W-1:0] stage [LEVELS+1];

  assign stage[0] = rows;

  // Add rows three at a time
  for (genvar level = 0; level < LEVELS; level++) begin : tree
    localparam int N = rows_at(level);
    localparam int GROUPS = N / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : adder
      logic [W-1:0] a;
      logic [W-1:0] b;
      logic [W-1:0] c;
      logic [W-2:0] majority;

      assign a = stage[level][3*g];
      assign b = stage[level][3*g+1];
      assign c = stage[level][3*g+2];
      assign majority = (a[W-2:0] & b[W-2:0]) | (a[W-2:0] & c[W-2:0]) | (b[W-2:0] & c[W-2:0]);
      assign stage[level+1][2*g] = a ^ b ^ c;
      assign stage[level+1][2*g+1] = {majority, 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < N; r++) begin : pass
      assign stage[level+1][r-GROUPS] = stage[level][r];
    end

    for (genvar r = N - GROUPS; r < ROWS; r++) begin : idle
      assign stage[level+1][r] = '0;
    end
  end

  // Fill outputs that the tree leaves empty
  for (genvar r = 0; r < OUT; r++) begin : result
    if (r < LEFT) begin : row
      assign reduced[r] = stage[LEVELS][r];
    end else begin : empty
      assign reduced[r] = '0;
    end
  end

endmodule
