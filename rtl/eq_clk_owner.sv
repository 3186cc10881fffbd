// Clock source owner
module eq_clk_owner #(
  parameter logic [1:0] SOURCE = 2'd0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic rate_sel,
  input  logic test_mode,
  input  logic [1:0] req_in,
  input  logic [1:0] ack_in,
  output logic [1:0] req_out,
  output logic [1:0] ack_out,
  output logic gclk
);

  // Peer k is source (SOURCE + 1 + k) mod 3
  localparam logic [1:0] PEER0 = (SOURCE == 2'd2) ? 2'd0 : SOURCE + 2'd1;
  localparam logic [1:0] PEER1 = (PEER0 == 2'd2) ? 2'd0 : PEER0 + 2'd1;

  typedef enum logic [1:0] {
    START,
    IDLE,
    OWN,
    CLOSE
  } state_t;

  logic rst_sync_n;
  logic rate_sel_sync;
  logic test_mode_sync;
  logic [1:0] req_sync;
  logic [1:0] ack_sync;
  logic [1:0] target;
  logic selected;
  logic [1:0] take;
  logic acked;
  logic hand_over;
  state_t state;
  logic [1:0] count;
  logic gate_en;
  logic [1:0] target_last;
  logic [1:0] steady;
  logic target_stable;

  // Synchronize reset, select, grants and acknowledges
  eq_sync u_rst_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(rst_sync_n)
  );

  eq_sync u_rate_sel_sync (
    .clk(clk),
    .rst_n(rst_sync_n),
    .d(rate_sel),
    .q(rate_sel_sync)
  );

  eq_sync u_test_mode_sync (
    .clk(clk),
    .rst_n(rst_sync_n),
    .d(test_mode),
    .q(test_mode_sync)
  );

  for (genvar k = 0; k < 2; k++) begin : g_peer
    eq_sync u_req_sync (
      .clk(clk),
      .rst_n(rst_sync_n),
      .d(req_in[k]),
      .q(req_sync[k])
    );

    eq_sync u_ack_sync (
      .clk(clk),
      .rst_n(rst_sync_n),
      .d(ack_in[k]),
      .q(ack_sync[k])
    );
  end

  // Decode target source
  assign target = test_mode_sync ? 2'd2 : (rate_sel_sync ? 2'd0 : 2'd1);
  assign selected = (target == SOURCE);

  // Count the cycles that the target has held
  // The two selects are synchronized apart, so a change of both can show a
  // third target for a cycle. The grant waits for a steady target, so it never
  // goes to a source that was selected only in passing and may be stopped.
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      target_last <= 2'd0;
      steady <= 2'd0;
    end else begin
      target_last <= target;
      if (target != target_last) begin
        steady <= 2'd0;
      end else if (steady != 2'd2) begin
        steady <= steady + 2'd1;
      end
    end
  end

  assign target_stable = (steady == 2'd2) && (target == target_last);

  // Detect grants and acknowledges
  assign acked = |(ack_sync & req_out);
  assign hand_over = (state == IDLE) && ((req_out == 2'b00) || acked);
  assign take = req_sync & ~ack_out;

  // Own, close, wait two cycles, grant
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      state <= START;
      count <= 2'd0;
      gate_en <= 1'b0;
    end else begin
      case (state)
        START: begin
          count <= count + 2'd1;
          if (count == 2'd2) begin
            state <= selected ? OWN : IDLE;
          end
        end
        IDLE: begin
          if (hand_over && (|take)) begin
            state <= OWN;
          end
        end
        OWN: begin
          count <= 2'd0;
          gate_en <= selected;
          if (!selected) begin
            state <= CLOSE;
          end
        end
        CLOSE: begin
          if (count != 2'd1) begin
            count <= count + 2'd1;
          end
          if ((count == 2'd1) && target_stable) begin
            state <= selected ? OWN : IDLE;
          end
        end
      endcase
    end
  end

  // Raise a grant after the wait, drop it when acknowledged
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      req_out <= 2'b00;
    end else if ((state == CLOSE) && (count == 2'd1) && target_stable && !selected) begin
      req_out <= {target == PEER1, target == PEER0};
    end else if (acked) begin
      req_out <= 2'b00;
    end
  end

  // Acknowledge a grant once taken, release it when it falls
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      ack_out <= 2'b00;
    end else if (hand_over) begin
      ack_out <= req_sync & (ack_out | take);
    end else begin
      ack_out <= req_sync & ack_out;
    end
  end

  eq_clk_gate u_gate (
    .clk(clk),
    .en(gate_en),
    .test_en(1'b0),
    .gclk(gclk)
  );

endmodule
