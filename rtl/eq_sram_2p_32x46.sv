// Two-port 32x46 register file
module eq_sram_2p_32x46 (
  input  logic clk,
  input  logic r_en,
  input  logic [4:0] r_addr,
  output logic [45:0] r_data,
  input  logic w_en,
  input  logic [4:0] w_addr,
  input  logic [45:0] w_data
);

  fakeregfile_32x46 u_macro (
    .rdata_out(r_data),
    .raddr_in(r_addr),
    .ren_in(r_en),
    .rclk(clk),
    .wdata_in(w_data),
    .waddr_in(w_addr),
    .wen_in(w_en),
    .wmask_in({46{1'b1}}),
    .wclk(clk)
  );

endmodule
