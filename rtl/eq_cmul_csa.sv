// Carry-save reduction of rows
module eq_cmul_csa #(
  parameter int ROWS = 3,
  parameter int OUT = 2,
  parameter int W = 8,
  parameter int LATE = 0,
  parameter bit REGISTER = 1'b0,
  parameter logic [ROWS*W-1:0] IN_VARIABLE = '1,
  parameter logic [ROWS*W-1:0] IN_VALUE = '0
) (
  input  logic clk,
  input  logic [ROWS-1:0][W-1:0] rows,
  output logic [OUT-1:0][W-1:0] reduced
);

  // Late rows, the last ones, join at the second level
  function automatic int groups_at(int level, int count);
    return level == 0 ? (count - LATE) / 3 : count / 3;
  endfunction

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++) begin
      count = count - groups_at(i, count);
    end
    return count;
  endfunction

  function automatic int levels();
    int count;
    int depth;
    count = ROWS;
    depth = 0;
    while (count > OUT) begin
      count = count - groups_at(depth, count);
      depth++;
    end
    return depth;
  endfunction

  localparam int LEVELS = levels();
  localparam int LEFT = rows_at(LEVELS);

  // Follow the bits that are constant for every input through the tree, so that the output register can leave
  // them out; a majority of two equal constants is constant too
  function automatic logic [2*OUT*W-1:0] constants();
    logic [ROWS-1:0][W-1:0] variable;
    logic [ROWS-1:0][W-1:0] value;
    logic [ROWS-1:0][W-1:0] next_variable;
    logic [ROWS-1:0][W-1:0] next_value;
    logic [OUT-1:0][W-1:0] out_variable;
    logic [OUT-1:0][W-1:0] out_value;
    logic [2:0] in_variable;
    logic [2:0] in_value;
    int count;
    int groups;
    variable = IN_VARIABLE;
    value = IN_VALUE;
    count = ROWS;
    for (int level = 0; level < LEVELS; level++) begin
      groups = groups_at(level, count);
      next_variable = '0;
      next_value = '0;
      for (int g = 0; g < groups; g++) begin
        for (int i = 0; i < W; i++) begin
          in_variable = {variable[3*g+2][i], variable[3*g+1][i], variable[3*g][i]};
          in_value = {value[3*g+2][i], value[3*g+1][i], value[3*g][i]};
          next_variable[2*g][i] = |in_variable;
          next_value[2*g][i] = ^in_value;
          if (i < W - 1) begin
            if (in_variable == 3'b000) begin
              next_value[2*g+1][i+1] = (in_value[0] & in_value[1]) | (in_value[0] & in_value[2])
                  | (in_value[1] & in_value[2]);
            end else if (in_variable == 3'b100 && in_value[0] == in_value[1]) begin
              next_value[2*g+1][i+1] = in_value[0];
            end else if (in_variable == 3'b010 && in_value[0] == in_value[2]) begin
              next_value[2*g+1][i+1] = in_value[0];
            end else if (in_variable == 3'b001 && in_value[1] == in_value[2]) begin
              next_value[2*g+1][i+1] = in_value[1];
            end else begin
              next_variable[2*g+1][i+1] = 1'b1;
            end
          end
        end
      end
      for (int r = 3 * groups; r < count; r++) begin
        next_variable[r-groups] = variable[r];
        next_value[r-groups] = value[r];
      end
      count = count - groups;
      variable = next_variable;
      value = next_value;
    end
    for (int r = 0; r < OUT; r++) begin
      out_variable[r] = r < count ? variable[r] : '0;
      out_value[r] = r < count ? value[r] : '0;
    end
    return {out_value, out_variable};
  endfunction

  localparam logic [2*OUT*W-1:0] MASKS = constants();
  localparam logic [OUT*W-1:0] OUT_VARIABLE = MASKS[OUT*W-1:0];
  localparam logic [OUT*W-1:0] OUT_VALUE = MASKS[2*OUT*W-1:OUT*W];

  logic [ROWS-1:0][W-1:0] stage [LEVELS+1];
  logic [OUT-1:0][W-1:0] sum;

  assign stage[0] = rows;

  // Add rows three at a time
  for (genvar level = 0; level < LEVELS; level++) begin : tree
    localparam int N = rows_at(level);
    localparam int GROUPS = groups_at(level, N);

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
      assign sum[r] = stage[LEVELS][r];
    end else begin : empty
      assign sum[r] = '0;
    end
  end

  // Register the bits that can change, if asked
  if (REGISTER) begin : registered
    for (genvar i = 0; i < OUT * W; i++) begin : bit_q
      if (OUT_VARIABLE[i]) begin : held
        always_ff @(posedge clk) begin
          reduced[i/W][i%W] <= sum[i/W][i%W];
        end
      end else begin : fixed
        assign reduced[i/W][i%W] = OUT_VALUE[i];
      end
    end
  end else begin : direct
    assign reduced = sum;
  end

endmodule
