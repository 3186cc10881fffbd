// West ingress and window framing
module eq_ingress
  import eq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [95:0] w_data,
  input  logic w_valid,
  input  logic w_pkt,
  output logic ingress_valid,
  output logic beat_valid,
  output logic [2:0] beat_idx,
  output logic [95:0] beat_data,
  output logic win_start,
  output logic win_keep,
  output logic win_drop,
  output logic [PHIW-1:0] phi,
  output logic pkt_valid,
  output logic [95:0] pkt_data
);

  localparam int BUSY_AFTER_KEEP = T_BUSY - T_KEEP - 1;
  localparam int REMAIN_W = $clog2(BUSY_AFTER_KEEP + 1);
  localparam int PHASE_W = $clog2(P);

  logic [95:0] data_q;
  logic valid_q;
  logic pkt_q;
  logic idle_q;
  logic [3:0] offset;
  logic run;
  logic [REMAIN_W-1:0] remain;
  logic [PHASE_W-1:0] phase;
  logic active;
  logic busy;
  logic start;
  logic restart;
  logic accept;
  logic decide;

  // Register the west port
  always_ff @(posedge clk) begin
    data_q <= w_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      pkt_q <= 1'b0;
      idle_q <= 1'b1;
    end else begin
      valid_q <= w_valid;
      pkt_q <= w_pkt;
      idle_q <= !valid_q;
    end
  end

  assign ingress_valid = valid_q;

  // Accept a start after an idle cycle, at phase 0 while a kept window is in flight
  assign active = (offset != 4'd0);
  assign busy = (remain != '0);
  assign start = valid_q && idle_q && !active;
  assign restart = start && !busy;
  assign accept = start && (!busy || (phase == '0));
  assign decide = (offset == 4'(T_KEEP));

  // Count offsets of the accepted candidate and check its beats
  always_ff @(posedge clk) begin
    if (rst) begin
      offset <= 4'd0;
      run <= 1'b0;
    end else if (accept) begin
      offset <= 4'd1;
      run <= 1'b1;
    end else if (active) begin
      offset <= decide ? 4'd0 : offset + 4'd1;
      run <= run && valid_q;
    end
  end

  // Count down the busy time of the last kept window
  always_ff @(posedge clk) begin
    if (rst) begin
      remain <= '0;
    end else if (win_keep) begin
      remain <= REMAIN_W'(BUSY_AFTER_KEEP);
    end else if (busy) begin
      remain <= remain - REMAIN_W'(1);
    end
  end

  // Count the period phase, restarting at a window with nothing in flight.
  // Reset it to P - 1 so that it reads 0 in the first cycle in which the
  // ingress register can hold a beat, one cycle after rst falls.
  assign phi = restart ? '0 : PHIW'(phase);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_W'(P - 1);
    end else if (phi == PHIW'(P - 1)) begin
      phase <= '0;
    end else begin
      phase <= PHASE_W'(phi + PHIW'(1));
    end
  end

  // Drive beats, decisions and packets
  assign beat_valid = accept || (active && !decide && run && valid_q);
  assign beat_idx = accept ? 3'd0 : offset[2:0];
  assign beat_data = data_q;
  assign win_start = accept;
  assign win_keep = decide && run && !valid_q;
  assign win_drop = decide && !(run && !valid_q);
  assign pkt_valid = pkt_q && !valid_q;
  assign pkt_data = data_q;

endmodule
