// Slice testbench
`timescale 1ns / 1ps

module eq_slice_tb;
  import eq_pkg::*;

  localparam int STEP_MAX = 32768;
  localparam int ENTRY_MAX = 1024;
  localparam int WID_MAX = 4096;
  localparam int ERROR_PRINT_MAX = 30;

  // case record fields, shared with the case generator
  localparam int CHK_QUIET = 1;
  localparam int CHK_EXACT = 2;
  localparam int CHK_SEQ = 3;
  localparam int ENTRY_MUST = 1;
  localparam int ENTRY_STEADY = 2;
  localparam int ENTRY_B2B = 4;
  localparam int ENTRY_SPARE = 8;
  localparam int ENTRY_RESPONSE = 16;
  localparam int META_CPW = 1;
  localparam int META_ULAT = 2;
  localparam int META_LAT = 4;
  localparam int META_INFO = 8;
  localparam int SOURCE_START = 1;
  localparam int SOURCE_STOP_LOW = 2;
  localparam int SOURCE_STOP_HIGH = 3;
  localparam int POWER_UP_LOW = 1;
  localparam int POWER_UP_HIGH = 2;
  localparam logic [31:0] MAGIC = 32'h4551_0001;
  localparam int READBACK_DELAY = 4;

  typedef logic [2:0][31:0] edge_set_t;

  logic clk_a;
  logic clk_b;
  logic scan_clk;
  logic rate_sel;
  logic test_mode;
  logic rst_n;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [95:0] w_data;
  logic w_valid;
  logic w_pkt;
  logic [43:0] e_data;
  logic e_valid;

  eq_slice dut (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .scan_clk(scan_clk),
    .rate_sel(rate_sel),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .w_data(w_data),
    .w_valid(w_valid),
    .w_pkt(w_pkt),
    .e_data(e_data),
    .e_valid(e_valid)
  );

  // case data
  logic [175:0] stim [STEP_MAX];
  logic [383:0] entry [ENTRY_MAX];
  logic [31:0] meta [16];
  string test;
  int step_count;
  int entry_count;
  bit loaded;

  // run state
  int errors;
  int checks;
  int step_index;
  int check_index;
  bit checking;
  bit seq_active;
  logic [44:0] seq_last;
  int unsigned edges_a;
  int unsigned edges_b;
  int unsigned edges_scan;
  real source_period [3];
  logic [2:0] halted;
  logic [2:0] stopping;
  logic [2:0] rest_level;
  int rises_left [3];
  realtime rise_time [3];
  int unsigned w_edge [WID_MAX];
  int unsigned e_edge [WID_MAX];
  bit answered [WID_MAX];
  logic [43:0] group_beat [8];
  int group_len;
  int unsigned group_edge [3];
  int entry_ptr;
  int response_ptr;
  int responses_matched;
  int windows_answered;
  int lat_count;
  int lat_value;
  int lat_max;
  int cpw_count;
  int cpw_min;
  bit probe_armed;
  int probe_dom;
  int unsigned probe_edge;
  int probe_reads;
  logic [35:0] probe_base;
  int unsigned probe_last_same;
  bit ulat_found;
  int ulat_value;
  int ulat_lower;

  // east port watch
  bit east_armed;
  bit east_pending;
  bit east_in_reset;
  realtime east_time;
  logic [44:0] east_seen;
  logic [44:0] east_settled;
  edge_set_t east_edges;
  int run_mask;
  int prior_mask;
  realtime run_first;
  realtime run_last;
  int east_changes;
  int handovers;

  // Report a failed check
  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINT_MAX)
      $display("bench: error at %0t, step %0d: %s", $realtime, check_index, message);
    if (errors == ERROR_PRINT_MAX)
      $display("bench: further errors are counted but not printed");
  endfunction

  // Clock sources; each edge time is accumulated so the mean period is exact
  // A source halts at the first edge time at which a pending stop is due and
  // takes up its own period again half a period after it is started.
  function automatic logic source_level(int dom);
    case (dom)
      0: return clk_a;
      1: return clk_b;
      default: return scan_clk;
    endcase
  endfunction

  function automatic void set_source(int dom, logic level);
    case (dom)
      0: clk_a = level;
      1: clk_b = level;
      default: scan_clk = level;
    endcase
  endfunction

  task automatic run_source(input int dom, input real first_ns, input real period_ns);
    real edge_time;
    edge_time = first_ns;
    forever begin
      edge_time += period_ns / 2.0;
      #(edge_time - $realtime);
      if (!halted[dom] && stopping[dom] && rises_left[dom] == 0 && source_level(dom) == rest_level[dom]) begin
        halted[dom] = 1'b1;
        stopping[dom] = 1'b0;
      end
      if (halted[dom]) begin
        wait (!halted[dom]);
        edge_time = $realtime;
      end else begin
        set_source(dom, !source_level(dom));
        if (source_level(dom) && stopping[dom] && rises_left[dom] > 0) rises_left[dom]--;
      end
    end
  endtask

  initial begin : source_a
    real period_ns;
    period_ns = 0.70731;
    void'($value$plusargs("period_ns=%f", period_ns));
    run_source(0, 0.0, period_ns);
  end

  initial run_source(1, 0.1, 1.36533);
  initial run_source(2, 0.2, 5.0);

  // Count rising edges of each source
  always @(posedge clk_a) edges_a <= edges_a + 1;
  always @(posedge clk_b) edges_b <= edges_b + 1;
  always @(posedge scan_clk) edges_scan <= edges_scan + 1;

  always @(posedge clk_a) rise_time[0] = $realtime;
  always @(posedge clk_b) rise_time[1] = $realtime;
  always @(posedge scan_clk) rise_time[2] = $realtime;

  function automatic int unsigned edges(int dom);
    case (dom)
      0: return edges_a;
      1: return edges_b;
      default: return edges_scan;
    endcase
  endfunction

  // Record fields
  function automatic bit f_end(logic [175:0] r);        return r[175]; endfunction
  function automatic bit f_probe(logic [175:0] r);      return r[174]; endfunction
  function automatic bit f_win0(logic [175:0] r);       return r[173]; endfunction
  function automatic int f_dom(logic [175:0] r);        return int'(r[172:171]); endfunction
  function automatic int f_chk(logic [175:0] r);        return int'(r[165:164]); endfunction
  function automatic bit f_rst_n(logic [175:0] r);      return r[170]; endfunction
  function automatic bit f_rate_sel(logic [175:0] r);   return r[169]; endfunction
  function automatic bit f_test_mode(logic [175:0] r);  return r[168]; endfunction
  function automatic bit f_valid(logic [175:0] r);      return r[167]; endfunction
  function automatic bit f_pkt(logic [175:0] r);        return r[166]; endfunction
  function automatic int f_source_op(logic [175:0] r);  return int'(r[163:162]); endfunction
  function automatic int f_source(logic [175:0] r);     return int'(r[161:160]); endfunction
  function automatic int f_source_rises(logic [175:0] r); return int'(r[159:156]); endfunction
  function automatic int f_wid(logic [175:0] r);        return int'(r[155:144]); endfunction

  function automatic int e_flags(int i);                return int'(entry[i][375:368]); endfunction
  function automatic bit e_has(int i, int flag);        return (e_flags(i) & flag) != 0; endfunction
  function automatic int e_dom(int i);                  return int'(entry[i][377:376]); endfunction
  function automatic int e_wid(int i);                  return int'(entry[i][367:352]); endfunction
  function automatic logic [43:0] e_beat(int i, int b); return entry[i][44 * b +: 44]; endfunction

  function automatic string source_name(int mask);
    string name;
    name = "";
    for (int d = 0; d < 3; d++) begin
      if (((mask >> d) & 1) == 0) continue;
      if (name != "") name = {name, "/"};
      name = {name, d == 0 ? "clk_a" : (d == 1 ? "clk_b" : "scan_clk")};
    end
    return name == "" ? "no source" : name;
  endfunction

  // Wait for the falling edge of a step's domain, which must not be stopped
  task automatic wait_source(input int dom);
    if (!halted[dom]) begin
      case (dom)
        0: @(negedge clk_a or posedge halted[0]);
        1: @(negedge clk_b or posedge halted[1]);
        default: @(negedge scan_clk or posedge halted[2]);
      endcase
    end
    if (halted[dom]) begin
      fail($sformatf("step %0d is in the domain of %s, which is stopped", step_index, source_name(1 << dom)));
      finish_run();
    end
  endtask

  // Load the case files named by +test
  task automatic load_case();
    string base;
    if (!$value$plusargs("test=%s", test)) begin
      $display("bench: no +test=NAME given");
      test = "none";
      fail("no test named");
      return;
    end
    base = {"tests/cases/", test};
    for (int i = 0; i < 16; i++) meta[i] = '0;
    $readmemh({base, ".meta.hex"}, meta);
    $readmemh({base, ".stim.hex"}, stim);
    if (meta[0] !== MAGIC) begin
      fail($sformatf("case %s: meta file missing or unreadable", test));
      return;
    end
    step_count = int'(meta[2]);
    entry_count = int'(meta[3]);
    if (entry_count > 0) $readmemh({base, ".win.hex"}, entry);
    if (int'(meta[1]) != PAR) begin
      fail($sformatf("case %s was generated for PAR %0d, the design has PAR %0d", test, meta[1], PAR));
      return;
    end
    if (step_count > STEP_MAX || entry_count > ENTRY_MAX) begin
      fail($sformatf("case %s: %0d steps or %0d windows exceed the bench", test, step_count, entry_count));
      return;
    end
    if (!f_end(stim[step_count - 1])) begin
      fail($sformatf("case %s: step file is shorter than %0d records", test, step_count));
      return;
    end
    loaded = 1'b1;
  endtask

  // Drive one step's inputs at the falling edge before its rising edge
  task automatic apply(input logic [175:0] r);
    int dom;
    dom = f_dom(r);
    if (f_rst_n(r) !== rst_n)
      $display("bench: step %0d: rst_n %0d", step_index, f_rst_n(r));
    rst_n = f_rst_n(r);
    rate_sel = f_rate_sel(r);
    test_mode = f_test_mode(r);
    w_valid = f_valid(r);
    w_pkt = f_pkt(r);
    w_data = r[143:48];
    control_source(r);

    // Settle the east port before the sequence check starts or stops
    east_flush();
    if (f_chk(r) == CHK_SEQ && !seq_active) begin
      seq_active = 1'b1;
      seq_sample(east_settled, east_edges_now());
    end
    seq_active = (f_chk(r) == CHK_SEQ);
    if (f_win0(r)) w_edge[f_wid(r)] = edges(dom) + 1;
    if (f_probe(r)) begin
      probe_armed = 1'b1;
      probe_dom = dom;
      probe_edge = edges(dom) + 1;
      probe_reads = 0;
    end
  endtask

  // Start or stop a source as the step asks
  task automatic control_source(input logic [175:0] r);
    int dom;
    int op;
    dom = f_source(r);
    op = f_source_op(r);
    if (op == 0) return;
    if (dom > 2) begin
      fail($sformatf("step %0d controls source %0d, which does not exist", step_index, dom));
      return;
    end
    if (op == SOURCE_START) begin
      $display("bench: step %0d: %s starts", step_index, source_name(1 << dom));
      stopping[dom] = 1'b0;
      halted[dom] = 1'b0;
      return;
    end
    if (halted[dom]) begin
      fail($sformatf("step %0d stops %s, which is already stopped", step_index, source_name(1 << dom)));
      return;
    end
    rest_level[dom] = (op == SOURCE_STOP_HIGH);
    rises_left[dom] = f_source_rises(r);
    stopping[dom] = 1'b1;
    $display("bench: step %0d: %s stops after %0d more rising edges, resting %0d", step_index,
             source_name(1 << dom), rises_left[dom], rest_level[dom]);
  endtask

  // Check the outputs of a step's cycle
  task automatic check(input logic [175:0] r);
    logic exp_valid;
    logic [43:0] exp_data;
    exp_valid = r[44];
    exp_data = r[43:0];
    case (f_chk(r))
      CHK_QUIET: begin
        checks++;
        if (e_valid !== 1'b0 || e_data !== '0)
          fail($sformatf("east %b %011h in reset or before the first accepted edge", e_valid, e_data));
        group_len = 0;
      end
      CHK_EXACT: begin
        checks++;
        if (e_valid !== exp_valid || e_data !== exp_data)
          fail($sformatf("east %b %011h, expected %b %011h", e_valid, e_data, exp_valid, exp_data));
        east_sample(e_valid, e_data, f_dom(r), east_edges_now());
      end
      default: ;
    endcase
  endtask

  // Sample east beats as a sequence while the core clock may stop
  function automatic void seq_sample(logic [44:0] value, edge_set_t at);
    checks++;
    if ($isunknown(value)) begin
      fail($sformatf("east %b %011h has unknown bits", value[44], value[43:0]));
      return;
    end
    if (!value[44] && !value[43] && value[42:0] != '0) fail($sformatf("e_data %011h outside a beat", value[43:0]));
    if (value == seq_last) return;
    seq_last = value;
    if (!value[44] && value[43]) match_response(value[43:0]);
    east_sample(value[44], value[43:0], -1, at);
  endfunction

  function automatic edge_set_t east_edges_now();
    edge_set_t at;
    for (int d = 0; d < 3; d++) at[d] = edges(d);
    return at;
  endfunction

  // Gather east beats into windows
  function automatic void east_sample(logic valid, logic [43:0] data, int dom, edge_set_t at);
    if (valid === 1'b1) begin
      if (group_len == 0)
        for (int d = 0; d < 3; d++) group_edge[d] = at[d];
      if (group_len < 8) group_beat[group_len] = data;
      group_len++;
      return;
    end
    if (group_len == 8) match_group(dom >= 0);
    else if (group_len != 0) begin
      if (dom < 0) fail($sformatf("%0d consecutive east beats, not 8", group_len));
    end
    group_len = 0;
    if (valid === 1'b0 && data[43] === 1'b1 && dom >= 0) probe_response(data, dom);
  endfunction

  // Match a read-back response against the expected ones in order, skipping optional ones
  function automatic void match_response(logic [43:0] data);
    int found;
    found = -1;
    for (int i = response_ptr; i < entry_count; i++) begin
      if (!e_has(i, ENTRY_RESPONSE)) continue;
      if (e_beat(i, 0) == data) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("read-back response %011h matches no expected response", data));
      return;
    end
    for (int i = response_ptr; i < found; i++)
      if (e_has(i, ENTRY_RESPONSE) && e_has(i, ENTRY_MUST))
        fail($sformatf("read-back response %011h was not seen", e_beat(i, 0)));
    response_ptr = found + 1;
    responses_matched++;
  endfunction

  function automatic bit entry_matches(int i);
    for (int b = 0; b < 8; b++)
      if (group_beat[b] !== e_beat(i, b)) return 1'b0;
    return 1'b1;
  endfunction

  // Match a complete window against the expected list, skipping optional ones
  function automatic void match_group(bit in_order);
    int found;
    int spare;
    bit must_seen;

    // Take windows strictly in order where the cycle check runs
    if (in_order) begin
      while (entry_ptr < entry_count && e_has(entry_ptr, ENTRY_RESPONSE)) entry_ptr++;
      if (entry_ptr >= entry_count) begin
        fail($sformatf("east window %011h.. with no expected window", group_beat[0]));
        return;
      end
      if (!entry_matches(entry_ptr)) begin
        fail($sformatf("east window %011h.. does not match window %0d", group_beat[0], e_wid(entry_ptr)));
        entry_ptr++;
        return;
      end
      entry_ptr++;
      windows_answered++;
      record_window(entry_ptr - 1);
      return;
    end
    found = -1;
    spare = -1;
    must_seen = 1'b0;
    for (int i = entry_ptr; i < entry_count; i++) begin
      if (e_has(i, ENTRY_RESPONSE)) continue;
      if (e_has(i, ENTRY_SPARE)) begin
        if (spare < 0 && !must_seen) spare = i;
        continue;
      end
      if (entry_matches(i)) begin
        found = i;
        break;
      end
      if (e_has(i, ENTRY_MUST)) must_seen = 1'b1;
    end

    // A window cut by a clock switch may come out with the wrong samples
    if (spare >= 0 && found < 0) begin
      $display("bench: an east window matches no expected window; taken as a window cut by a clock switch");
      entry_ptr = spare + 1;
      return;
    end
    if (found < 0) begin
      fail($sformatf("east window %011h.. matches no expected window", group_beat[0]));
      return;
    end
    for (int i = entry_ptr; i < found; i++)
      if (e_has(i, ENTRY_MUST) && !e_has(i, ENTRY_SPARE | ENTRY_RESPONSE))
        fail($sformatf("window %0d was not answered", e_wid(i)));
    entry_ptr = found + 1;
    windows_answered++;
    record_window(found);
  endfunction

  // Measure latency and spacing of an answered window
  function automatic void record_window(int i);
    int wid;
    int dom;
    int latency;
    int spacing;
    wid = e_wid(i);
    dom = e_dom(i);
    answered[wid] = 1'b1;
    e_edge[wid] = group_edge[dom];
    if (!e_has(i, ENTRY_STEADY)) return;
    latency = int'(group_edge[dom] - w_edge[wid]);
    if (lat_count == 0) begin
      lat_value = latency;
      lat_max = latency;
      $display("bench: window %0d answered %0d cycles after its first beat", wid, latency);
    end else if (latency != lat_value) begin
      fail($sformatf("window %0d answered after %0d cycles, earlier windows after %0d", wid, latency, lat_value));
    end
    if (latency > lat_max) lat_max = latency;
    lat_count++;
    if (e_has(i, ENTRY_B2B) && wid > 0 && answered[wid - 1]) begin
      spacing = int'(e_edge[wid] - e_edge[wid - 1]);
      if (cpw_count == 0 || spacing < cpw_min) cpw_min = spacing;
      cpw_count++;
    end
  endfunction

  // Bracket the bin 64 update of the probe window with read-back
  function automatic void probe_response(logic [43:0] data, int dom);
    int unsigned read_edge;
    if (!probe_armed || data[42:36] != 7'd64 || dom != probe_dom) return;
    read_edge = edges(dom) - READBACK_DELAY;
    if (probe_reads == 0) begin
      probe_base = data[35:0];
      probe_last_same = read_edge;
    end else if (data[35:0] == probe_base) begin
      probe_last_same = read_edge;
    end else begin
      ulat_found = 1'b1;
      ulat_value = int'(read_edge - probe_edge);
      ulat_lower = int'(probe_last_same - probe_edge);
      probe_armed = 1'b0;
      $display("bench: bin 64 read at t+%0d shows the old value, at t+%0d the update", ulat_lower, ulat_value);
    end
    probe_reads++;
  endfunction

  // Reset falls: the east port must clear at once, with the clock stopped
  always @(negedge rst_n) begin
    if (checking) begin
      #0.001;
      checks++;
      if (e_valid !== 1'b0 || e_data !== '0)
        fail($sformatf("east %b %011h just after rst_n fell", e_valid, e_data));
    end
  end

  // Watch the east port and attribute each change to the sources that rose
  // in its time step. A change is taken as settled at the next event of a
  // later time step, because a gate netlist can reach its value in steps.
  always @(clk_a or clk_b or scan_clk or rst_n or e_valid or e_data) begin
    if ($realtime > 0) east_watch();
  end

  function automatic void east_watch();
    if (east_pending && $realtime != east_time) east_commit();
    if (rst_n !== 1'b1) begin
      east_armed = 1'b0;
      run_mask = 0;
      prior_mask = 0;
    end else if (!east_armed) begin
      east_armed = 1'b1;
      run_mask = 0;
      prior_mask = 0;
    end
    if ({e_valid, e_data} !== east_seen) begin
      east_seen = {e_valid, e_data};
      if (!east_pending) begin
        east_pending = 1'b1;
        east_time = $realtime;
        east_in_reset = 1'b0;
        east_edges = east_edges_now();
      end
      if (!east_armed) east_in_reset = 1'b1;
    end
  endfunction

  function automatic void east_flush();
    if (east_pending && $realtime != east_time) east_commit();
  endfunction

  function automatic void east_commit();
    int mask;
    east_pending = 1'b0;
    if (east_seen === east_settled) return;
    east_settled = east_seen;
    if (!east_in_reset) begin
      mask = 0;
      for (int d = 0; d < 3; d++)
        if (rise_time[d] == east_time) mask |= 1 << d;
      attribute(east_time, mask);
    end
    if (seq_active) seq_sample(east_settled, east_edges);
  endfunction

  function automatic real shortest_period(int mask);
    real period;
    period = 0.0;
    for (int d = 0; d < 3; d++)
      if (((mask >> d) & 1) != 0 && (period == 0.0 || source_period[d] < period)) period = source_period[d];
    return period;
  endfunction

  // Check that no two sources clock the core together
  // A legal hand-over from X to Y leaves the core without a clock for more
  // than a period of X and two of Y, because X closes and grants at its next
  // edge, and Y synchronizes the grant in two of its edges before it opens.
  // Two open gates give the core the OR of their sources in zero-delay
  // simulation, so its edges alternate between them.
  function automatic void attribute(realtime now, int mask);
    real limit;
    east_changes++;
    if (mask == 0) begin
      fail("east port changed with no source rising in its time step");
      return;
    end
    if ((mask & run_mask) != 0) begin
      run_mask &= mask;
      run_last = now;
      return;
    end
    if (run_mask != 0) begin
      handovers++;
      limit = shortest_period(run_mask) + 2.0 * shortest_period(mask);
      if (now - run_last < limit)
        fail($sformatf("east port changed on %s %0.3f ns after its last change on %s, under a period of %s and two of %s",
                       source_name(mask), now - run_last, source_name(run_mask), source_name(run_mask),
                       source_name(mask)));
      if ((mask & prior_mask) != 0 && now - run_first < limit)
        fail($sformatf("east port changed on %s, on %s for %0.3f ns, then on %s again",
                       source_name(prior_mask), source_name(run_mask), now - run_first, source_name(mask)));
    end
    prior_mask = run_mask;
    run_mask = mask;
    run_first = now;
    run_last = now;
  endfunction

  // Watchdog
  initial begin : watchdog
    real limit_ns;
    wait (loaded);
    limit_ns = real'(meta[4]);
    #(limit_ns);
    fail($sformatf("watchdog: run did not end within %0.0f ns", limit_ns));
    $display("BENCH FAIL");
    $error("bench: watchdog expired");
    $finish;
  end

  // Main sequence
  initial begin : main
    logic [175:0] r;
    rst_n = 1'b0;
    rate_sel = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    w_valid = 1'b0;
    w_pkt = 1'b0;
    w_data = '0;
    errors = 0;
    checks = 0;
    step_index = 0;
    check_index = 0;
    checking = 1'b0;
    seq_active = 1'b0;
    seq_last = '0;
    group_len = 0;
    entry_ptr = 0;
    response_ptr = 0;
    responses_matched = 0;
    windows_answered = 0;
    lat_count = 0;
    cpw_count = 0;
    probe_armed = 1'b0;
    probe_reads = 0;
    ulat_found = 1'b0;
    loaded = 1'b0;
    for (int i = 0; i < WID_MAX; i++) answered[i] = 1'b0;
    east_armed = 1'b0;
    east_pending = 1'b0;
    east_in_reset = 1'b0;
    east_seen = '0;
    east_settled = '0;
    run_mask = 0;
    prior_mask = 0;
    east_changes = 0;
    handovers = 0;
    source_period[0] = 0.70731;
    void'($value$plusargs("period_ns=%f", source_period[0]));
    source_period[1] = 1.36533;
    source_period[2] = 5.0;
    for (int d = 0; d < 3; d++) begin
      rise_time[d] = -1.0;
      rises_left[d] = 0;
    end
    stopping = '0;
    rest_level = '0;
    $timeformat(-9, 3, " ns", 0);
    load_case();

    // Set the power-up levels. A resting source does not toggle until a step starts it.
    for (int d = 0; d < 3; d++) begin
      case ((meta[6] >> (2 * d)) & 32'd3)
        POWER_UP_LOW: begin
          halted[d] = 1'b1;
          set_source(d, 1'b0);
        end
        POWER_UP_HIGH: begin
          halted[d] = 1'b1;
          set_source(d, 1'b1);
        end
        default: begin
          halted[d] = 1'b0;
          set_source(d, 1'b0);
        end
      endcase
      if (halted[d]) $display("bench: %s rests %0d from power-up", source_name(1 << d), source_level(d));
    end
    if (!loaded) begin
      finish_run();
      step_count = 0;
    end
    rate_sel = f_rate_sel(stim[0]);
    test_mode = f_test_mode(stim[0]);
    $display("bench: run %s, PAR %0d, %0d steps, %0d expected windows", test, PAR, step_count - 1, entry_count);
    for (step_index = 0; step_index < step_count; step_index++) begin
      r = stim[step_index];
      wait_source(f_dom(r));
      check_index = step_index - 1;
      if (step_index > 0) check(stim[step_index - 1]);
      if (f_end(r)) break;
      apply(r);
      check_index = step_index;
      checking = 1'b1;
      if (step_index % 1000 == 999)
        $display("bench: step %0d of %0d, %0d windows answered, %0d errors", step_index + 1, step_count - 1,
                 windows_answered, errors);
    end
    finish_run();
  end

  // Final checks, figures and verdict
  task automatic finish_run();
    east_flush();
    seq_active = 1'b0;
    for (int i = entry_ptr; i < entry_count; i++)
      if (e_has(i, ENTRY_MUST) && !e_has(i, ENTRY_SPARE | ENTRY_RESPONSE))
        fail($sformatf("window %0d was not answered", e_wid(i)));
    for (int i = response_ptr; i < entry_count; i++)
      if (e_has(i, ENTRY_RESPONSE) && e_has(i, ENTRY_MUST))
        fail($sformatf("read-back response %011h was not seen", e_beat(i, 0)));
    if (group_len != 0) fail($sformatf("run ended inside an east window (%0d beats)", group_len));
    $display("bench: %0d east port changes attributed to their sources, %0d hand-overs between sources",
             east_changes, handovers);
    if (responses_matched > 0) $display("bench: %0d read-back responses matched in sequence", responses_matched);
    $display("bench: %0d checks, %0d windows answered, %0d errors", checks, windows_answered, errors);
    $display("FIGURE parallelism %0d", PAR);
    if ((meta[5] & META_CPW) != 0) begin
      if (cpw_count > 0) $display("FIGURE cycles_per_window %0d", cpw_min);
      else fail("no back-to-back windows answered to measure the window spacing");
    end
    if (lat_count > 0) $display("FIGURE output_latency_cycles %0d", lat_max);
    else if ((meta[5] & META_LAT) != 0) fail("no window answered to measure the output latency");
    if ((meta[5] & META_ULAT) != 0) begin
      if (ulat_found) $display("FIGURE update_latency_cycles %0d", ulat_value);
      else fail("the bin 64 update of the probe window was not seen in read-back");
    end
    if ((meta[5] & META_INFO) != 0)
      $display("bench: squared error per released sample (information): first windows %0.2f, steady state %0.2f, constrained-gradient variant %0.2f over the last %0d windows",
               real'(meta[8]) / 1000.0, real'(meta[9]) / 1000.0, real'(meta[10]) / 1000.0, meta[11]);
    if (errors == 0 && loaded) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("bench: %0d checks failed", errors);
    end
    $finish;
  endtask

endmodule
