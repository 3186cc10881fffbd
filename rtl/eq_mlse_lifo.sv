// Last-in first-out store of lane values
module eq_mlse_lifo #(
  parameter int WIDTH = 20,
  parameter int DEPTH = 5
) (
  input  logic clk,
  input  logic push,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] entry [DEPTH];

  // Shift down on a push and up otherwise; the top is read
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
    end
  end

  assign out_data = entry[0];

endmodule
