// Ingress, packet handler and egress against model vectors
module tb_ctrl;

  import eq_pkg::*;

  localparam int MAX_LINES = 200000;
  localparam int SHOW_FAILS = 20;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [95:0] w_data = '0;
  logic w_valid = 1'b0;
  logic w_pkt = 1'b0;
  logic ingress_valid;
  logic beat_valid;
  logic [2:0] beat_idx;
  logic [95:0] beat_data;
  logic win_start;
  logic win_keep;
  logic win_drop;
  logic [PHIW-1:0] phi;
  logic pkt_valid;
  logic [95:0] pkt_data;
  logic [3:0] step;
  logic freeze;
  logic ovr_en;
  logic [7:0] ovr_val;
  logic pl_en;
  logic [6:0] pl_bin;
  logic [45:0] pl_data;
  logic rr_en;
  logic [6:0] rr_bin;
  logic [45:0] rr_data;
  logic rsp_valid;
  logic [43:0] rsp_data;
  logic e_valid;
  logic [43:0] e_data;
  logic [45:0] coef [65];

  logic [255:0] vectors [MAX_LINES];
  int lines;
  int passed = 0;
  int failed = 0;
  int checked = 0;
  int responses = 0;

  always #500 clk = ~clk;

  eq_ingress u_ingress (
    .clk(clk),
    .rst(rst),
    .w_data(w_data),
    .w_valid(w_valid),
    .w_pkt(w_pkt),
    .ingress_valid(ingress_valid),
    .beat_valid(beat_valid),
    .beat_idx(beat_idx),
    .beat_data(beat_data),
    .win_start(win_start),
    .win_keep(win_keep),
    .win_drop(win_drop),
    .phi(phi),
    .pkt_valid(pkt_valid),
    .pkt_data(pkt_data)
  );

  eq_cfg u_cfg (
    .clk(clk),
    .rst(rst),
    .pkt_valid(pkt_valid),
    .pkt_data(pkt_data),
    .phi(phi),
    .step(step),
    .freeze(freeze),
    .ovr_en(ovr_en),
    .ovr_val(ovr_val),
    .pl_en(pl_en),
    .pl_bin(pl_bin),
    .pl_data(pl_data),
    .rr_en(rr_en),
    .rr_bin(rr_bin),
    .rr_data(rr_data),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data)
  );

  eq_egress u_egress (
    .clk(clk),
    .rst(rst),
    .rst_async_n(!rst),
    .dec_valid(1'b0),
    .dec_beat(3'd0),
    .dec_data(44'd0),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .e_valid(e_valid),
    .e_data(e_data)
  );

  // Stand in for the coefficient store's preload and read-back ports
  always @(posedge clk) begin
    if (pl_en) begin
      coef[pl_bin] <= pl_data;
    end
    if (rr_en) begin
      rr_data <= coef[rr_bin];
    end
  end

  // Compare one cycle with its vector
  task automatic check_line(input int index, input logic [255:0] v);
    string diff;
    diff = "";
    if (phi != v[103:99]) diff = {diff, $sformatf(" phi %0d/%0d", phi, v[103:99])};
    if (win_start != v[104]) diff = {diff, $sformatf(" win_start %0b/%0b", win_start, v[104])};
    if (win_keep != v[105]) diff = {diff, $sformatf(" win_keep %0b/%0b", win_keep, v[105])};
    if (win_drop != v[106]) diff = {diff, $sformatf(" win_drop %0b/%0b", win_drop, v[106])};
    if (beat_valid != v[107]) diff = {diff, $sformatf(" beat_valid %0b/%0b", beat_valid, v[107])};
    if (v[107] && (beat_idx != v[110:108])) diff = {diff, $sformatf(" beat_idx %0d/%0d", beat_idx, v[110:108])};
    if (v[107] && (beat_data != v[98:3])) diff = {diff, " beat_data"};
    if (pkt_valid != v[111]) diff = {diff, $sformatf(" pkt_valid %0b/%0b", pkt_valid, v[111])};
    if (step != v[115:112]) diff = {diff, $sformatf(" step %0d/%0d", step, v[115:112])};
    if (freeze != v[116]) diff = {diff, $sformatf(" freeze %0b/%0b", freeze, v[116])};
    if (ovr_en != v[117]) diff = {diff, $sformatf(" ovr_en %0b/%0b", ovr_en, v[117])};
    if (ovr_val != v[125:118]) diff = {diff, $sformatf(" ovr_val %0h/%0h", ovr_val, v[125:118])};
    if (pl_en != v[126]) diff = {diff, $sformatf(" pl_en %0b/%0b", pl_en, v[126])};
    if (v[126] && (pl_bin != v[133:127])) diff = {diff, $sformatf(" pl_bin %0d/%0d", pl_bin, v[133:127])};
    if (v[126] && (pl_data != v[179:134])) diff = {diff, $sformatf(" pl_data %0h/%0h", pl_data, v[179:134])};
    if (rr_en != v[180]) diff = {diff, $sformatf(" rr_en %0b/%0b", rr_en, v[180])};
    if (v[180] && (rr_bin != v[187:181])) diff = {diff, $sformatf(" rr_bin %0d/%0d", rr_bin, v[187:181])};
    if (v[188] && (e_valid !== v[189])) diff = {diff, $sformatf(" e_valid %0b/%0b", e_valid, v[189])};
    if (v[188] && (e_data !== v[233:190])) diff = {diff, $sformatf(" e_data %0h/%0h", e_data, v[233:190])};
    checked++;
    if (v[188] && v[233]) begin
      responses++;
    end
    if (diff == "") begin
      passed++;
    end else begin
      failed++;
      if (failed <= SHOW_FAILS) begin
        $error("cycle %0d:%s (got/expected)", index, diff);
      end
    end
  endtask

  initial begin
    string path;
    int count_file;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    count_file = $fopen({path, ".count"}, "r");
    if (count_file == 0) begin
      $fatal(1, "cannot open %s.count", path);
    end
    void'($fscanf(count_file, "%d", lines));
    $fclose(count_file);
    $readmemh(path, vectors, 0, lines - 1);
    $display("ctrl: PAR %0d, %0d cycles from %s", PAR, lines, path);

    // Drive each line at the falling edge; check the previous line's cycle there too
    for (int i = 0; i <= lines; i++) begin
      @(negedge clk);
      if ((i > 0) && !vectors[i - 1][0]) begin
        check_line(i - 1, vectors[i - 1]);
      end
      if (i < lines) begin
        rst = vectors[i][0];
        w_valid = vectors[i][1];
        w_pkt = vectors[i][2];
        w_data = vectors[i][98:3];
      end
      if ((i % 5000 == 4999) || (i == lines)) begin
        $display("  %0d cycles, %0d passed, %0d failed", i, passed, failed);
      end
    end
    $display("ctrl: %0d read-back responses compared", responses);
    if (checked == 0) begin
      failed++;
      $error("no cycle checked");
    end
    $display("ctrl: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("ctrl: vectors failed");
    end
    $finish;
  end

endmodule
