// Fixed delay line
module eq_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic clk,
  input  logic rst,
  input  logic in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic out_valid,
  output logic [WIDTH-1:0] out_data
);

  if (DEPTH == 0) begin : g_wire
    assign out_valid = in_valid;
    assign out_data = in_data;
  end else begin : g_line
    logic valid_line [DEPTH];
    logic [WIDTH-1:0] data_line [DEPTH];

    // Clear the valid bits on reset only
    always_ff @(posedge clk) begin
      if (rst) begin
        for (int i = 0; i < DEPTH; i++) begin
          valid_line[i] <= 1'b0;
        end
      end else begin
        valid_line[0] <= in_valid;
        for (int i = 1; i < DEPTH; i++) begin
          valid_line[i] <= valid_line[i-1];
        end
      end
    end

    always_ff @(posedge clk) begin
      data_line[0] <= in_data;
      for (int i = 1; i < DEPTH; i++) begin
        data_line[i] <= data_line[i-1];
      end
    end

    assign out_valid = valid_line[DEPTH-1];
    assign out_data = data_line[DEPTH-1];
  end

endmodule
