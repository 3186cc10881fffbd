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
  input  logic [1:0] owned_in,
  input  logic [1:0] released_in,
  input  logic [1:0] hold_in,
  output logic [1:0] req_out,
  output logic [1:0] ack_out,
  output logic owned,
  output logic released,
  output logic [1:0] hold_out,
  output logic gclk
);

  // Peer k is source (SOURCE + 1 + k) mod 3
  localparam logic [1:0] PEER0 = (SOURCE == 2'd2) ? 2'd0 : SOURCE + 2'd1;
  localparam logic [1:0] PEER1 = (PEER0 == 2'd2) ? 2'd0 : PEER0 + 2'd1;

  // Peers with a shorter period than this source (clk_a, clk_b, scan_clk in that order)
  localparam logic [1:0] FASTER = (SOURCE == 2'd0) ? 2'b00 : ((SOURCE == 2'd1) ? 2'b10 : 2'b11);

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
  logic [1:0] owned_sync;
  logic [1:0] target;
  logic [1:0] target_peer;
  logic selected;
  logic [1:0] take;
  logic acked;
  logic hand_over;
  logic holding;
  logic pass_on;
  logic withdraw;
  state_t state;
  logic [1:0] count;
  logic gate_en;
  logic [1:0] target_last;
  logic target_settled;
  logic [1:0] armed;
  logic gate_run;
  logic gate_clk;

  // Synchronize reset, select, grants, acknowledges and the peers' ownership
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

  // A grant or an acknowledge clears its synchronizer as it falls, so a
  // source that stops keeps no sample of a grant that was withdrawn or of a
  // hand-over that ended meanwhile, and takes neither when it starts again.
  for (genvar k = 0; k < 2; k++) begin : g_peer
    eq_sync u_req_sync (
      .clk(clk),
      .rst_n(rst_sync_n & req_in[k]),
      .d(1'b1),
      .q(req_sync[k])
    );

    eq_sync u_ack_sync (
      .clk(clk),
      .rst_n(rst_sync_n & ack_in[k]),
      .d(1'b1),
      .q(ack_sync[k])
    );

    eq_sync u_owned_sync (
      .clk(clk),
      .rst_n(rst_sync_n),
      .d(owned_in[k]),
      .q(owned_sync[k])
    );
  end

  // Decode target source
  assign target = test_mode_sync ? 2'd2 : (rate_sel_sync ? 2'd0 : 2'd1);
  assign selected = (target == SOURCE);
  assign target_peer = {target == PEER1, target == PEER0};

  // Filter the target
  // The two selects are synchronized apart, so a change of both can show a
  // third target for one cycle. A grant or an own waits for two equal samples,
  // so it never goes to a source that was selected only in passing and may be
  // stopped.
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      target_last <= 2'd0;
    end else begin
      target_last <= target;
    end
  end

  assign target_settled = (target == target_last);

  // Arm each grant once its peer's acknowledge is seen low
  // A peer that stopped before it saw the last grant fall still holds its
  // acknowledge high, and it drops it only when it starts again.
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      armed <= 2'b00;
    end else begin
      armed <= req_out & (armed | ~ack_sync);
    end
  end

  // Detect grants and acknowledges
  assign acked = |(ack_sync & req_out & armed);
  assign take = req_sync & ~ack_out;

  // Take a grant only with no grant of its own out. An acknowledged grant
  // falls first, for a cycle: a grant raised again to the same peer at once
  // would never fall, and the peer, which still holds its acknowledge of the
  // first, would take it for that one.
  assign hand_over = (state == IDLE) && (req_out == 2'b00);
  assign holding = (state == OWN) || (state == CLOSE);

  // A source that takes a grant after it was deselected never opens its gate,
  // so it passes the grant on in the same cycle. It may stop 8 of its cycles
  // after the change that deselected it, and the grant can reach it late.
  assign pass_on = hand_over && (|take) && !selected && target_settled;

  // Take back a grant that a faster source has not acknowledged once the
  // target has moved on and two samples agree, and own or grant again at
  // once. A slower owner sees a change up to two of its cycles late, so its
  // grant can go to a source that is already deselected and stops before the
  // grant arrives. Waiting for two equal samples keeps a slow owner whose
  // target changes on every sample from taking back a grant that the peer
  // has already acknowledged.
  assign withdraw = (state == IDLE) && (|(req_out & FASTER)) && !acked && target_settled &&
                    ((req_out & target_peer) == 2'b00);

  // Own, close, grant at the next edge once two samples agree
  // The gate's last pulse ends half a cycle after the close, so the grant
  // finds the gated clock low. An owner sees a change at its third edge and
  // grants at its fourth, which leaves a withdrawal one edge to spare within
  // the old source's 8 cycles when a sample resolves one edge late.
  // After reset the selected domain owns without a grant, unless a peer has
  // owned since the reset: a source that was stopped when rst_n rose leaves
  // reset only at its first edges.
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
            state <= (selected && (owned_sync == 2'b00)) ? OWN : IDLE;
          end
        end
        IDLE: begin
          if (hand_over && (|take)) begin
            if (selected) begin
              state <= OWN;
            end else if (!target_settled) begin
              state <= CLOSE;
            end
          end else if (withdraw && selected) begin
            state <= OWN;
          end
        end
        OWN: begin
          gate_en <= selected;
          if (!selected) begin
            state <= CLOSE;
          end
        end
        CLOSE: begin
          if (target_settled) begin
            state <= selected ? OWN : IDLE;
          end
        end
      endcase
    end
  end

  // Record ownership since reset for the peers
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      owned <= 1'b0;
    end else if (state == OWN) begin
      owned <= 1'b1;
    end
  end

  // Raise a grant on closing, on passing or on withdrawing, drop it when acknowledged or withdrawn
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      req_out <= 2'b00;
    end else if (pass_on || (withdraw && !selected) || ((state == CLOSE) && target_settled && !selected)) begin
      req_out <= target_peer;
    end else if (acked || withdraw) begin
      req_out <= 2'b00;
    end
  end

  // Acknowledge a grant once taken, release it when it falls
  // An owner acknowledges any grant, which can only be a second one that a
  // withdrawal left in flight.
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      ack_out <= 2'b00;
    end else if (holding) begin
      ack_out <= req_sync;
    end else if (hand_over) begin
      ack_out <= req_sync & (ack_out | take);
    end else begin
      ack_out <= req_sync & ack_out;
    end
  end

  // Hold a peer's gate clock low while the peer is in reset and this domain
  // is not. The kit gate's latch follows its enable only while its clock is
  // low, so a source that rests high keeps an open gate through a reset. The
  // hold opens the latch, which takes the cleared enable. It rises three edges
  // after this domain has left reset with the peer still in it, so the skew of
  // rst_n between the domains, under one clk_a period, never lets it cut a
  // core pulse short when rst_n falls.
  assign released = rst_sync_n;

  for (genvar k = 0; k < 2; k++) begin : g_hold
    logic hold_clear_n;
    logic [2:0] hold_stage;

    assign hold_clear_n = rst_sync_n & ~released_in[k];

    always_ff @(posedge clk or negedge hold_clear_n) begin
      if (!hold_clear_n) begin
        hold_stage <= 3'b000;
      end else begin
        hold_stage <= {hold_stage[1:0], 1'b1};
      end
    end

    assign hold_out[k] = hold_stage[2];
  end

  // Gate the source, held low by either peer
  assign gate_run = ~|hold_in;

  AND2x2_ASAP7_75t_SL u_clear (
    .A(clk),
    .B(gate_run),
    .Y(gate_clk)
  );

  eq_clk_gate u_gate (
    .clk(gate_clk),
    .en(gate_en),
    .test_en(1'b0),
    .gclk(gclk)
  );

endmodule
