// Last-in first-out store of lane values
module eq_mlse_lifo #(
  parameter int WIDTH = 20,
  parameter int DEPTH = 5
) (
  input  logic clk,
  input  logic push,
  input  logic [WIDTH-1:0] in_data,
  input  logic [WIDTH-1:0] fill_data,
  output logic [WIDTH-1:0] out_data,
  output logic [DEPTH*WIDTH-1:0] all_data
);

  logic [WIDTH-1:0] entry [DEPTH];

  // Shift down on a push and up otherwise; the top is read. The entries that
  // a pop frees take fill_data at the bottom, so after DEPTH pops they hold
  // the fills in arrival order from the top.
  always_ff @(posedge clk) begin
    if (push) begin
      entry[0] <= in_data;
      for (int i = 1; i < DEPTH; i++) begin
        entry[i] <= entry[i-1];
      end
    end else begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        entry[i] <= entry[i+1];
      end
      entry[DEPTH-1] <= fill_data;
    end
  end

  assign out_data = entry[0];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      all_data[WIDTH*i +: WIDTH] = entry[i];
    end
  end

endmodule
