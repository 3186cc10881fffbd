// Packet handler and configuration
module eq_cfg
  import eq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic pkt_valid,
  input  logic [95:0] pkt_data,
  input  logic [PHIW-1:0] phi,
  output logic [3:0] step,
  output logic freeze,
  output logic ovr_en,
  output logic [7:0] ovr_val,
  output logic pl_en,
  output logic [6:0] pl_bin,
  output logic [45:0] pl_data,
  output logic rr_en,
  output logic [6:0] rr_bin,
  input  logic [45:0] rr_data,
  output logic rsp_valid,
  output logic [43:0] rsp_data
);

  logic [3:0] opcode;
  logic bin_ok;
  logic pl_take;
  logic rr_take;
  logic pkt_step;
  logic pkt_freeze;
  logic pkt_ovr;
  logic pkt_pl;
  logic pkt_rr;
  logic [8:0] pkt_field;
  logic [6:0] pkt_bin;
  logic [22:0] pkt_i;
  logic [22:0] pkt_q;
  logic pl_pend;
  logic rr_pend;
  logic read_d1;
  logic read_d2;
  logic [6:0] read_bin_d1;
  logic [6:0] read_bin_d2;
  logic [45:0] read_data;
  logic [17:0] read_i;
  logic [17:0] read_q;

  // Decode the packet beat; a preload or read-back that finds one of its
  // kind pending in the beat cycle, or one a cycle ahead of it, is dropped
  assign opcode = pkt_data[95:92];
  assign bin_ok = (pkt_data[6:0] <= 7'd64);
  assign pl_take = pkt_valid && (opcode == OP_PRELOAD) && bin_ok && !pl_pend && !pkt_pl;
  assign rr_take = pkt_valid && (opcode == OP_READBACK) && bin_ok && !rr_pend && !pkt_rr;

  always_ff @(posedge clk) begin
    if (rst) begin
      pkt_step <= 1'b0;
      pkt_freeze <= 1'b0;
      pkt_ovr <= 1'b0;
      pkt_pl <= 1'b0;
      pkt_rr <= 1'b0;
    end else begin
      pkt_step <= pkt_valid && (opcode == OP_STEP);
      pkt_freeze <= pkt_valid && (opcode == OP_FREEZE);
      pkt_ovr <= pkt_valid && (opcode == OP_OVERRIDE);
      pkt_pl <= pl_take;
      pkt_rr <= rr_take;
    end
  end

  always_ff @(posedge clk) begin
    pkt_field <= pkt_data[8:0];
    pkt_bin <= pkt_data[6:0];
    pkt_i <= pkt_data[38:16];
    pkt_q <= pkt_data[70:48];
  end

  // Apply configuration two cycles after the beat
  always_ff @(posedge clk) begin
    if (rst) begin
      step <= STEP_RESET;
      freeze <= 1'b1;
      ovr_en <= 1'b0;
      ovr_val <= 8'd0;
    end else begin
      if (pkt_step) begin
        step <= pkt_field[3:0];
      end
      if (pkt_freeze) begin
        freeze <= pkt_field[0];
      end
      if (pkt_ovr) begin
        ovr_en <= pkt_field[8];
        ovr_val <= pkt_field[7:0];
      end
    end
  end

  // Hold one preload and one read-back until their slots
  always_ff @(posedge clk) begin
    if (rst) begin
      pl_pend <= 1'b0;
      rr_pend <= 1'b0;
    end else begin
      if (pkt_pl) begin
        pl_pend <= 1'b1;
      end else if (pl_en) begin
        pl_pend <= 1'b0;
      end
      if (pkt_rr) begin
        rr_pend <= 1'b1;
      end else if (rr_en) begin
        rr_pend <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pkt_pl) begin
      pl_bin <= pkt_bin;
      pl_data <= {pkt_q, pkt_i};
    end
    if (pkt_rr) begin
      rr_bin <= pkt_bin;
    end
  end

  // Use the preload and read-back slots of the period
  assign pl_en = pl_pend && (phi == PHIW'(PHI_PL));
  assign rr_en = rr_pend && (phi == PHIW'(PHI_RB));

  // Capture the read word, then round and saturate it
  always_ff @(posedge clk) begin
    if (rst) begin
      read_d1 <= 1'b0;
      read_d2 <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      read_d1 <= rr_en;
      read_d2 <= read_d1;
      rsp_valid <= read_d2;
    end
  end

  always_ff @(posedge clk) begin
    read_bin_d1 <= rr_bin;
    read_bin_d2 <= read_bin_d1;
    read_data <= rr_data;
  end

  eq_cfg_round u_round_i (
    .value(read_data[22:0]),
    .rounded(read_i)
  );

  eq_cfg_round u_round_q (
    .value(read_data[45:23]),
    .rounded(read_q)
  );

  always_ff @(posedge clk) begin
    rsp_data <= {1'b1, read_bin_d2, read_i, read_q};
  end

endmodule
