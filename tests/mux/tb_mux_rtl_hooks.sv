// Clock mux RTL probes for the mux check
module tb_mux_hooks;

  logic [2:0] latch_value;
  logic [2:0] gclk;
  int overlaps = 0;
  int latches_set = 0;

  assign gclk = {tb_mux_check.u_dut.u_mux.g_source[2].u_owner.gclk, tb_mux_check.u_dut.u_mux.g_source[1].u_owner.gclk,
                 tb_mux_check.u_dut.u_mux.g_source[0].u_owner.gclk};

  // Set a gate latch as a power-up would leave it, where the latch is closed
  task automatic set_latch(input int source, input logic value);
    latch_value[source] = value;
    case (source)
      0: begin
        if (tb_mux_check.u_dut.u_mux.g_source[0].u_owner.u_gate.u_icg.CLK === 1'b1) begin
          force tb_mux_check.u_dut.u_mux.g_source[0].u_owner.u_gate.u_icg.enable_latch = latch_value[0];
          release tb_mux_check.u_dut.u_mux.g_source[0].u_owner.u_gate.u_icg.enable_latch;
          latches_set++;
        end
      end
      1: begin
        if (tb_mux_check.u_dut.u_mux.g_source[1].u_owner.u_gate.u_icg.CLK === 1'b1) begin
          force tb_mux_check.u_dut.u_mux.g_source[1].u_owner.u_gate.u_icg.enable_latch = latch_value[1];
          release tb_mux_check.u_dut.u_mux.g_source[1].u_owner.u_gate.u_icg.enable_latch;
          latches_set++;
        end
      end
      default: begin
        if (tb_mux_check.u_dut.u_mux.g_source[2].u_owner.u_gate.u_icg.CLK === 1'b1) begin
          force tb_mux_check.u_dut.u_mux.g_source[2].u_owner.u_gate.u_icg.enable_latch = latch_value[2];
          release tb_mux_check.u_dut.u_mux.g_source[2].u_owner.u_gate.u_icg.enable_latch;
          latches_set++;
        end
      end
    endcase
  endtask

  // Count a gate that opens while another is open
  for (genvar source = 0; source < 3; source++) begin : g_gate
    always @(posedge gclk[source]) begin
      if (tb_mux_check.watching && !tb_mux_check.powering_up && ((gclk & ~(3'b001 << source)) != 3'b000)) begin
        overlaps++;
        $error("gate %0d opened at %0.2f ps with the gates at %b", source, $realtime, gclk);
      end
    end
  end

endmodule

bind eq_clk_owner tb_mux_clear_check u_clear_check (
  .clk(clk),
  .rst_sync_n(rst_sync_n),
  .enable(u_clear.B),
  .gate_en(gate_en),
  .gclk(gclk),
  .source(SOURCE)
);
