// Two-port 64x64 register file
module eq_sram_2p_64x64 (
  input  logic clk,
  input  logic r_en,
  input  logic [5:0] r_addr,
  output logic [63:0] r_data,
  input  logic w_en,
  input  logic [5:0] w_addr,
  input  logic [63:0] w_data
);

  fakeregfile_64x64 u_macro (
    .rdata_out(r_data),
    .raddr_in(r_addr),
    .ren_in(r_en),
    .rclk(clk),
    .wdata_in(w_data),
    .waddr_in(w_addr),
    .wen_in(w_en),
    .wmask_in({64{1'b1}}),
    .wclk(clk)
  );

endmodule
