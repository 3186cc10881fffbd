// Clock mux check
module tb_mux_check #(
  parameter int PINS = 1
);

  localparam real HALF [3] = '{353.7, 682.7, 2500.0};
  localparam real MIN_PHASE = 353.7;
  localparam real TOLERANCE = 0.05;
  localparam real MATCH = 0.2;
  localparam int OLD_CYCLES = 8;
  localparam int NEW_CYCLES = 12;
  localparam int ACQUIRE_EDGE = 7;
  localparam int NEVER = -1000;
  localparam int PROBES = PINS + 1;
  localparam int MUX_OUTPUT = PINS;
  localparam string NAME [3] = '{"clk_a", "clk_b", "scan_clk"};
  localparam string SELECT [2] = '{"rate_sel", "test_mode"};
  localparam real LATE_SPAN = 20.0;

  // Keep the latest late change and its 1 ps margin within a clk_a half
  // period, because no longer span after another source's edge is ever free
  // of clk_a's edges while it runs
  localparam real OFFSET_LIMIT = HALF[0] - LATE_SPAN - 1.0;

  logic [2:0] run = 3'b000;
  logic [2:0] rest = 3'b111;
  logic rate_sel = 1'b1;
  logic test_mode = 1'b0;
  logic rst_n = 1'b1;
  logic clk_a;
  logic clk_b;
  logic scan_clk;
  logic [PINS-1:0] core_clk;
  logic mux_clk;
  logic [PROBES-1:0] probe_clk;

  // Options
  int switch_trials = 240;
  int double_trials = 90;
  int reset_trials = 45;
  int power_up_trials = 12;
  int stop_high_trials = 30;
  int fresh_rounds = 2;
  int chain_steps = 8;
  int first_stop_steps = 16;
  int grant_fine_steps = 20;
  int late_rounds = 3;
  int late_steps = 20;
  int late_fine_steps = 10;
  real reset_grace = 0.0;
  real acquire_window = 0.0;
  bit expect_latencies = 1'b0;
  real sample_offset [3][2];

  int passed = 0;
  int failed = 0;
  int owner = 0;
  int learn_source = -1;
  bit watching = 1'b0;
  realtime reset_fall = -1.0;
  int worst_old = 0;
  int worst_new = 0;
  int worst_double = 0;
  int worst_middle = 0;
  int acquire_moved = 0;
  int latency_matches = 0;
  int returns = 0;
  realtime latest_in_reset = -1.0;
  int resets = 0;
  realtime release_time = -1.0;
  int release_source = -1;
  int release_base = 0;
  bit powering_up = 1'b0;
  int power_up_rises = 0;
  int power_up_closings = 0;
  int held_closings = 0;

  // Watch on the AND ahead of each gate, counted by its checkers
  int clear_bound = 0;
  int clear_changes = 0;
  int clear_errors = 0;
  int clear_closings = 0;

  // Directed items: runs and passes
  localparam int POWER_UP = 0;
  localparam int STOP_HIGH = 1;
  localparam int FRESH = 2;
  localparam int CHAIN = 3;
  localparam int FIRST_STOPPED = 4;
  localparam int RESELECT = 5;
  localparam int LATE_FIRST = 6;
  localparam int ITEMS = 7;
  localparam string ITEM [ITEMS] = '{"power-up resets", "owners stopped high, then a reset",
                                     "sources fresh from reset", "double changes with the middle source stopped",
                                     "double changes with the first source stopped",
                                     "rate clock stopped after leaving test mode, then selected again",
                                     "double changes with a late first sample"};
  int item_runs [ITEMS] = '{0, 0, 0, 0, 0, 0, 0};
  int item_passes [ITEMS] = '{0, 0, 0, 0, 0, 0, 0};
  int trial_failed = 0;
  int trial_problems = 0;
  int fresh_backs = 0;
  int worst_fresh = 0;
  int worst_fresh_old = 0;
  int worst_back = 0;
  int worst_chain = 0;
  int worst_first_stopped = 0;
  int first_stopped_hangs = 0;
  int middle_stops = 0;
  int worst_leave = 0;
  int worst_reselect = 0;
  int reselect_hangs = 0;
  int worst_late = 0;
  int late_hangs = 0;
  int late_middles = 0;
  int late_runs [6] = '{0, 0, 0, 0, 0, 0};
  int late_passes [6] = '{0, 0, 0, 0, 0, 0};
  int late_triple_hangs [6] = '{0, 0, 0, 0, 0, 0};

  // Monitor state, one row a core register pin and the last for the mux output
  realtime rise_latency [PROBES][3];
  realtime fall_latency [PROBES][3];
  realtime core_rise_time [PROBES];
  realtime core_fall_time [PROBES];
  realtime source_rise_time [PROBES];
  bit rise_candidate [PROBES][3];
  int candidate_index [PROBES][3];
  realtime candidate_time [PROBES][3];
  int reassigned_edges = 0;
  realtime source_fall_time [PROBES];
  logic prior_level [PROBES];
  int core_source [PROBES];
  int core_count [PROBES][3];
  int core_index [PROBES][3];
  int replaced_index [PROBES][3];
  realtime behind_fall [PROBES];
  bit deferred_low [PROBES];
  realtime shortest_high [PROBES];
  realtime shortest_low [PROBES];
  realtime worst_error [PROBES];
  realtime shortest_source_phase = 1.0e9;
  int short_phases = 0;
  int short_pin_phases = 0;
  int short_output_phases = 0;
  int partial_pulses = 0;
  int stray_edges = 0;
  int unknown_edges = 0;
  int reset_edges = 0;
  int ambiguous_edges = 0;

  tb_mux_source #(.HALF(HALF[0])) u_src_a (.run(run[0]), .rest(rest[0]), .clk(clk_a));
  tb_mux_source #(.HALF(HALF[1])) u_src_b (.run(run[1]), .rest(rest[1]), .clk(clk_b));
  tb_mux_source #(.HALF(HALF[2])) u_src_s (.run(run[2]), .rest(rest[2]), .clk(scan_clk));

  mux_dut #(.PINS(PINS)) u_dut (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .scan_clk(scan_clk),
    .rate_sel(rate_sel),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .core_clk(core_clk),
    .mux_clk(mux_clk)
  );

  tb_mux_hooks u_hooks ();

  assign probe_clk = {mux_clk, core_clk};

  function automatic int rises(int source);
    case (source)
      0: return u_src_a.rises;
      1: return u_src_b.rises;
      default: return u_src_s.rises;
    endcase
  endfunction

  function automatic realtime last_rise(int source);
    case (source)
      0: return u_src_a.last_rise;
      1: return u_src_b.last_rise;
      default: return u_src_s.last_rise;
    endcase
  endfunction

  function automatic realtime last_fall(int source);
    case (source)
      0: return u_src_a.last_fall;
      1: return u_src_b.last_fall;
      default: return u_src_s.last_fall;
    endcase
  endfunction

  function automatic logic level(int source);
    case (source)
      0: return clk_a;
      1: return clk_b;
      default: return scan_clk;
    endcase
  endfunction

  function automatic realtime magnitude(realtime value);
    return (value < 0.0) ? -value : value;
  endfunction

  function automatic string place(int pin);
    return (pin == MUX_OUTPUT) ? "mux output" : $sformatf("core pin %0d", pin);
  endfunction

  // Count a high or low phase shorter than the limit where it was seen
  function automatic void count_phase(int pin, realtime phase);
    if (phase < MIN_PHASE - TOLERANCE) begin
      if (pin == MUX_OUTPUT) begin
        short_output_phases++;
      end else begin
        short_pin_phases++;
      end
    end
  endfunction

  // Check the low phase between the source edges behind a core fall and the next rise
  function automatic void source_low(int pin, realtime rise);
    realtime low;
    if (behind_fall[pin] >= 0.0) begin
      low = rise - behind_fall[pin];
      shortest_source_phase = (low < shortest_source_phase) ? low : shortest_source_phase;
      if (low < MIN_PHASE - TOLERANCE) begin
        short_phases++;
        $error("%s low for %0.2f ps at the sources at %0.2f ps", place(pin), low, $realtime);
      end
    end
  endfunction

  // Find the source whose edge, after its learned latency, lands nearest this core edge
  function automatic int match_edge(int pin, output realtime error);
    int found;
    int count;
    realtime latency;
    realtime delay;
    found = -1;
    count = 0;
    error = 0.0;
    for (int source = 0; source < 3; source++) begin
      latency = rise_latency[pin][source];
      delay = $realtime - last_rise(source);
      rise_candidate[pin][source] = 1'b0;
      if ((latency >= 0.0) && (magnitude(delay - latency) <= MATCH)) begin
        count++;
        rise_candidate[pin][source] = 1'b1;
        candidate_index[pin][source] = rises(source);
        candidate_time[pin][source] = last_rise(source);
        if ((found < 0) || (magnitude(delay - latency) < error) ||
            ((magnitude(delay - latency) == error) && (source == core_source[pin]))) begin
          found = source;
          error = magnitude(delay - latency);
        end
      end
    end
    if (count > 1) begin
      ambiguous_edges++;
    end
    return found;
  endfunction

  // Owner and target of the stop-high trials, every ordered pair in a cycle
  localparam int STOP_PAIRS [6] = '{1, 0, 2, 1, 2, 0};
  localparam int STOP_FROM [6] = '{0, 1, 0, 2, 1, 2};

  // Owner, fresh source and rate_sel under test mode of the fresh-source trials
  localparam int FRESH_PAIRS [10][3] = '{'{0, 1, 0}, '{1, 0, 0}, '{0, 2, 0}, '{0, 2, 1}, '{1, 2, 0}, '{1, 2, 1},
                                         '{2, 0, 0}, '{2, 0, 1}, '{2, 1, 0}, '{2, 1, 1}};

  // First, middle and final source of the double changes, every triple in a
  // cycle whose final source is the next one's first
  localparam int CHAINS [12][3] = '{'{0, 1, 0}, '{0, 2, 0}, '{0, 2, 1}, '{1, 0, 1}, '{1, 2, 1}, '{1, 0, 2},
                                    '{2, 0, 2}, '{2, 1, 2}, '{2, 1, 0}, '{0, 1, 2}, '{2, 0, 1}, '{1, 2, 0}};

  function automatic int pair_from(int source);
    for (int i = 0; i < 6; i++) begin
      if (STOP_FROM[i] == source) begin
        return i;
      end
    end
    return 0;
  endfunction

  // Owner, middle and final source of the late-sample trials, every triple of
  // distinct sources in a cycle whose final source is the next one's owner
  localparam int LATE_CHAINS [6][3] = '{'{0, 1, 2}, '{2, 0, 1}, '{1, 0, 2}, '{2, 1, 0}, '{0, 2, 1}, '{1, 2, 0}};

  function automatic int late_from(int source);
    for (int i = 0; i < 6; i++) begin
      if (LATE_CHAINS[i][0] == source) begin
        return i;
      end
    end
    return 0;
  endfunction

  function automatic int chain_from(int source);
    for (int i = 0; i < 12; i++) begin
      if (CHAINS[i][0] == source) begin
        return i;
      end
    end
    return 0;
  endfunction

  // A core high phase that a reset found under a source resting high may end
  // after the release, once another domain has left reset and closed that gate,
  // and before the selected source's acquisition edge. The source has not fallen
  // since the rise behind the phase, so no source edge explains the fall.
  function automatic bit held_through_reset(int pin, int source);
    return rst_n && (reset_fall > core_rise_time[pin]) && (release_time > reset_fall) &&
           (last_fall(source) < source_rise_time[pin]) && (release_source >= 0) &&
           (rises(release_source) - release_base < ACQUIRE_EDGE);
  endfunction

  // The smallest learned fall latency at a pin, which places a fall with no
  // source edge behind it as late as it can be at the sources
  function automatic realtime shortest_fall_latency(int pin);
    realtime shortest;
    shortest = 0.0;
    for (int source = 0; source < 3; source++) begin
      if ((fall_latency[pin][source] >= 0.0) && ((shortest == 0.0) || (fall_latency[pin][source] < shortest))) begin
        shortest = fall_latency[pin][source];
      end
    end
    return shortest;
  endfunction

  // Watch every kept core register pin and the mux output
  for (genvar pin = 0; pin < PROBES; pin++) begin : g_pin
    initial begin
      for (int source = 0; source < 3; source++) begin
        rise_latency[pin][source] = -1.0;
        fall_latency[pin][source] = -1.0;
        core_count[pin][source] = 0;
        core_index[pin][source] = 0;
        replaced_index[pin][source] = 0;
      end
      core_rise_time[pin] = -1.0;
      core_fall_time[pin] = -1.0;
      source_rise_time[pin] = -1.0;
      source_fall_time[pin] = -1.0;
      behind_fall[pin] = -1.0;
      deferred_low[pin] = 1'b0;
      core_source[pin] = -1;
      shortest_high[pin] = 1.0e9;
      shortest_low[pin] = 1.0e9;
      worst_error[pin] = 0.0;
    end

    always @(probe_clk[pin]) begin
      if (watching && $isunknown(probe_clk[pin])) begin
        unknown_edges++;
        $error("%s unknown at %0.2f ps", place(pin), $realtime);
      end
    end

    // Attribute each rising edge to one source edge at its learned latency
    always @(posedge probe_clk[pin]) begin
      int source;
      realtime error;
      realtime low;
      if (watching && !$isunknown(probe_clk[pin]) && powering_up) begin
        power_up_rises += (pin == 0) ? 1 : 0;
        core_source[pin] = -1;
      end else if (watching && !$isunknown(probe_clk[pin])) begin
        if ((learn_source >= 0) && (rise_latency[pin][learn_source] < 0.0) && (prior_level[pin] === 1'b0)) begin
          rise_latency[pin][learn_source] = $realtime - last_rise(learn_source);
          $display("clock mux: %s learned %s rise latency %0.2f ps", place(pin), NAME[learn_source],
                   rise_latency[pin][learn_source]);
        end
        source = match_edge(pin, error);
        if (source < 0) begin
          stray_edges++;
          $error("%s rose at %0.2f ps at no source edge", place(pin), $realtime);
        end else begin
          if (error > worst_error[pin]) begin
            worst_error[pin] = error;
          end
          if (!rst_n && (last_rise(source) > reset_fall + reset_grace)) begin
            reset_edges++;
            $error("%s rose at %0.2f ps from a %s edge during reset", place(pin), $realtime, NAME[source]);
          end
          if (!rst_n && (last_rise(source) >= reset_fall) && (last_rise(source) - reset_fall > latest_in_reset)) begin
            latest_in_reset = last_rise(source) - reset_fall;
          end
          core_source[pin] = source;
          core_count[pin][source]++;
          replaced_index[pin][source] = core_index[pin][source];
          core_index[pin][source] = rises(source);

          // Gap between the source edges behind the last fall and this rise.
          // A rise that two sources explain is measured at its fall, once the
          // fall has placed it, because the wrong source's edge can be a few
          // ps off and give a short phase that the core never saw.
          behind_fall[pin] = source_fall_time[pin];
          deferred_low[pin] = (rise_candidate[pin][0] + rise_candidate[pin][1] + rise_candidate[pin][2] > 1);
          if (!deferred_low[pin]) begin
            source_low(pin, last_rise(source));
          end
          source_rise_time[pin] = last_rise(source);
        end

        // Gap at the pin itself
        if (core_fall_time[pin] >= 0.0) begin
          low = $realtime - core_fall_time[pin];
          shortest_low[pin] = (low < shortest_low[pin]) ? low : shortest_low[pin];
          count_phase(pin, low);
        end
      end
      core_rise_time[pin] = $realtime;
      prior_level[pin] = probe_clk[pin];
    end

    // Check the high phase is one whole pulse of the source that rose
    always @(negedge probe_clk[pin]) begin
      int source;
      realtime error;
      realtime high;

      // End a high phase that a power-up state of a gate latch began
      if (watching && !$isunknown(probe_clk[pin]) && (core_rise_time[pin] >= 0.0) && (core_source[pin] < 0)) begin
        if (pin == 0) begin
          power_up_closings++;
        end
        source_fall_time[pin] = $realtime - shortest_fall_latency(pin);
      end

      if (watching && !$isunknown(probe_clk[pin]) && (core_rise_time[pin] >= 0.0) && (core_source[pin] >= 0)) begin
        if ((learn_source >= 0) && (fall_latency[pin][learn_source] < 0.0) && (core_source[pin] == learn_source) &&
            (prior_level[pin] === 1'b1)) begin
          fall_latency[pin][learn_source] = $realtime - last_fall(learn_source);
          $display("clock mux: %s learned %s fall latency %0.2f ps", place(pin), NAME[learn_source],
                   fall_latency[pin][learn_source]);
        end
        high = $realtime - core_rise_time[pin];
        shortest_high[pin] = (high < shortest_high[pin]) ? high : shortest_high[pin];
        count_phase(pin, high);
        source = core_source[pin];
        error = magnitude($realtime - last_fall(source) - fall_latency[pin][source]);

        // Give a rise that two sources could explain to the one whose fall fits
        if ((error > MATCH) || (magnitude(last_fall(source) - source_rise_time[pin] - HALF[source]) > MATCH)) begin
          for (int other = 0; other < 3; other++) begin
            if (rise_candidate[pin][other] && (other != source) && (fall_latency[pin][other] >= 0.0) &&
                (magnitude($realtime - last_fall(other) - fall_latency[pin][other]) <= MATCH) &&
                (magnitude(last_fall(other) - candidate_time[pin][other] - HALF[other]) <= MATCH)) begin
              core_count[pin][source]--;
              core_count[pin][other]++;
              core_index[pin][source] = replaced_index[pin][source];
              replaced_index[pin][other] = core_index[pin][other];
              core_index[pin][other] = candidate_index[pin][other];
              source_rise_time[pin] = candidate_time[pin][other];
              core_source[pin] = other;
              source = other;
              error = magnitude($realtime - last_fall(source) - fall_latency[pin][source]);
              reassigned_edges++;
            end
          end
        end
        if (deferred_low[pin]) begin
          source_low(pin, source_rise_time[pin]);
          deferred_low[pin] = 1'b0;
        end
        if (((error > MATCH) || (magnitude(last_fall(source) - source_rise_time[pin] - HALF[source]) > MATCH)) &&
            held_through_reset(pin, source)) begin
          if (pin == 0) begin
            held_closings++;
          end
          source_fall_time[pin] = $realtime - shortest_fall_latency(pin);
        end else if ((error > MATCH) || (magnitude(last_fall(source) - source_rise_time[pin] - HALF[source]) > MATCH)) begin
          partial_pulses++;
          $error("%s high for %0.2f ps from %s, not one whole pulse", place(pin), high, NAME[source]);
          source_fall_time[pin] = $realtime - fall_latency[pin][source];
          high = source_fall_time[pin] - source_rise_time[pin];
          shortest_source_phase = (high < shortest_source_phase) ? high : shortest_source_phase;
          if (high < MIN_PHASE - TOLERANCE) begin
            short_phases++;
          end
        end else begin
          worst_error[pin] = (error > worst_error[pin]) ? error : worst_error[pin];
          shortest_source_phase = (HALF[source] < shortest_source_phase) ? HALF[source] : shortest_source_phase;
          source_fall_time[pin] = last_fall(source);
        end
      end
      core_fall_time[pin] = $realtime;
      prior_level[pin] = probe_clk[pin];
    end
  end

  // Shortest high or low phase over a range of monitored places, and which it was
  function automatic string shortest_phase(int first, int last);
    realtime shortest;
    string kind;
    shortest = 1.0e9;
    kind = "none";
    for (int pin = first; pin < last; pin++) begin
      if (shortest_high[pin] < shortest) begin
        shortest = shortest_high[pin];
        kind = "high";
      end
      if (shortest_low[pin] < shortest) begin
        shortest = shortest_low[pin];
        kind = "low";
      end
    end
    return $sformatf("%0.2f ps (%s)", shortest, kind);
  endfunction

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endtask

  task automatic select_source(input int source);
    case (source)
      0: begin
        test_mode = 1'b0;
        rate_sel = 1'b1;
      end
      1: begin
        test_mode = 1'b0;
        rate_sel = 1'b0;
      end
      default: begin
        test_mode = 1'b1;
        rate_sel = 1'($urandom_range(0, 1));
      end
    endcase
  endtask

  // Select a source with a given rate_sel under test mode
  task automatic select_rate(input int source, input bit rate);
    select_source(source);
    if (source == 2) begin
      rate_sel = rate;
    end
  endtask

  task automatic wait_source_edges(input int source, input int count);
    int target;
    target = rises(source) + count;
    while (rises(source) < target) begin
      if (!run[source] && (level(source) === rest[source])) begin
        $fatal(1, "waiting at %0.2f ps for edges of %s, which is stopped", $realtime, NAME[source]);
      end
      #10;
    end
  endtask

  // Wait until a source has made a number of rising edges since a base count
  task automatic wait_source_count(input int source, input int base, input int count);
    if (rises(source) - base < count) begin
      wait_source_edges(source, count - (rises(source) - base));
    end
  endtask

  // Stop a source at a rest level, right after its next edge to that level
  task automatic stop_source(input int source, input logic rest_level);
    rest[source] = rest_level;
    run[source] = 1'b0;
  endtask

  task automatic stop_at_random(input int source);
    stop_source(source, 1'($urandom_range(0, 1)));
  endtask

  task automatic wait_rest(input int source);
    while (level(source) !== rest[source]) begin
      #10;
    end
  endtask

  // Wait for the first core edge from a source; return its index among the source's edges.
  // With delays the first edge can come from the source edge just before the base (index 0).
  task automatic wait_core_from(input int source, input int base, input realtime limit, output int index);
    int count0;
    realtime deadline;
    count0 = core_count[0][source];
    deadline = $realtime + limit;
    while ((core_count[0][source] == count0) && ($realtime < deadline)) begin
      #10;
    end
    index = (core_count[0][source] == count0) ? NEVER : core_index[0][source] - base;
  endtask

  // Check that the core takes every edge of a source for a while. With
  // delays the edge in flight at either end can be missed, so one is spared.
  task automatic check_stays(input int source, input int count, input string label);
    int start;
    start = core_count[0][source];
    wait_source_edges(source, count);
    check(core_count[0][source] - start >= count - 1,
          $sformatf("%s: the core took %0d of %0d %s edges", label, core_count[0][source] - start, count,
                    NAME[source]));
  endtask

  function automatic string reached(input int index);
    return (index == NEVER) ? "never reached the core" : $sformatf("reached the core at its edge %0d", index);
  endfunction

  task automatic random_delay(input real span);
    #(0.1 * real'($urandom_range(1, int'(10.0 * span))));
  endtask

  function automatic int other_source(input int source);
    return (source + 1 + $urandom_range(0, 1)) % 3;
  endfunction

  // Count a directed trial as passed when it adds no failed check and no
  // monitor or gate error
  function automatic int problems();
    return short_phases + partial_pulses + stray_edges + unknown_edges + reset_edges + u_hooks.overlaps +
           clear_errors;
  endfunction

  task automatic begin_trial();
    trial_failed = failed;
    trial_problems = problems();
  endtask

  task automatic end_trial(input int item, output bit ok);
    ok = (failed == trial_failed) && (problems() == trial_problems);
    item_runs[item]++;
    if (ok) begin
      item_passes[item]++;
    end
  endtask

  // Release reset and check the selected source reaches the core at its edge 7.
  // A release within the window of a source edge can move that by one edge.
  task automatic release_to(input int source, input string label, output int index);
    int base;
    int slack;
    realtime since_edge;
    random_delay(2.0 * HALF[source]);
    if ((rise_latency[0][source] < 0.0) || (fall_latency[0][source] < 0.0)) begin
      learn_source = source;
    end
    rst_n = 1'b1;
    release_time = $realtime;
    release_source = source;
    since_edge = release_time - last_rise(source);
    base = rises(source);
    release_base = base;
    while (rises(source) == base) begin
      #1;
    end
    slack = ((since_edge < acquire_window) || (last_rise(source) - release_time < acquire_window)) ? 1 : 0;
    wait_core_from(source, base, 40.0 * 2.0 * HALF[source], index);
    resets++;
    if (index != ACQUIRE_EDGE) begin
      acquire_moved++;
    end
    check((index >= ACQUIRE_EDGE - slack) && (index <= ACQUIRE_EDGE + slack),
          $sformatf("%s: %s reached the core at its edge %0d, not %0d", label, NAME[source], index,
                    ACQUIRE_EDGE));
    wait_source_edges(source, 2);
    learn_source = -1;
    owner = source;
  endtask

  // Hold reset with the selects on a source, then release into it. A rate
  // of 0 or 1 sets rate_sel under test mode, and a negative one draws it.
  task automatic reset_to(input int source, input string label, input int rate = -1);
    int index;
    rst_n = 1'b0;
    reset_fall = $realtime;
    if (rate < 0) begin
      select_source(source);
    end else begin
      select_rate(source, 1'(rate));
    end
    #(4.0 * 2.0 * HALF[2] + 16.0 * 2.0 * HALF[source]);
    release_to(source, label, index);
  endtask

  // Switch once, stopping the old source after its eighth edge in some trials
  task automatic single_switch(input int trial);
    int old;
    int target;
    int third;
    int old_base;
    int new_base;
    int third_count;
    int index;
    bit stop;
    old = owner;
    target = other_source(old);
    third = 3 - old - target;
    stop = ($urandom_range(0, 1) == 1);
    third_count = core_count[0][third];
    random_delay(2.0 * HALF[old]);
    old_base = rises(old);
    select_source(target);
    wait_source_edges(old, OLD_CYCLES);
    if (stop) begin
      stop_at_random(old);
    end
    new_base = rises(target);
    wait_core_from(target, new_base, 30.0 * 2.0 * HALF[target], index);
    check((index >= 0) && (index <= NEW_CYCLES),
          $sformatf("switch %0d: %s reached the core at its edge %0d after %s's edge %0d",
                    trial, NAME[target], index, NAME[old], OLD_CYCLES));
    check(core_index[0][old] - old_base <= OLD_CYCLES,
          $sformatf("switch %0d: %s drove the core at its edge %0d after the change",
                    trial, NAME[old], core_index[0][old] - old_base));
    check(core_count[0][third] == third_count, $sformatf("switch %0d: %s drove the core", trial, NAME[third]));
    if (index >= 0) begin
      returns++;
    end
    if (core_index[0][old] - old_base > worst_old) begin
      worst_old = core_index[0][old] - old_base;
    end
    if (index > worst_new) begin
      worst_new = index;
    end
    owner = target;
    wait_source_edges(target, 4 + $urandom_range(0, 20));
    run[old] = 1'b1;
  endtask

  // Change the select twice within one hand-over, all sources running
  task automatic double_switch(input int trial);
    int old;
    int middle;
    int target;
    int base;
    int index;
    int middle_count;
    int middle_base;
    old = owner;
    middle = other_source(old);
    target = other_source(middle);
    random_delay(2.0 * HALF[old]);
    select_source(middle);
    wait_source_edges(old, $urandom_range(0, 10));
    random_delay(2.0 * HALF[old]);
    middle_count = core_count[0][middle];
    middle_base = rises(middle);
    select_source(target);
    base = rises(target);
    wait_core_from(target, base, 40.0 * 2.0 * HALF[2], index);
    check(index >= 0, $sformatf("double switch %0d: %s never reached the core", trial, NAME[target]));
    if (core_count[0][middle] != middle_count) begin
      check(core_index[0][middle] - middle_base <= 4,
            $sformatf("double switch %0d: %s drove the core at its edge %0d after the second change",
                      trial, NAME[middle], core_index[0][middle] - middle_base));
      if (core_index[0][middle] - middle_base > worst_middle) begin
        worst_middle = core_index[0][middle] - middle_base;
      end
    end
    if (index >= 0) begin
      returns++;
    end
    if (index > worst_double) begin
      worst_double = index;
    end
    owner = target;
    wait_source_edges(target, 4 + $urandom_range(0, 20));
  endtask

  // Stop the old source too early, then recover with a reset
  task automatic stop_and_reset(input int trial);
    int old;
    int target;
    old = owner;
    target = other_source(old);
    random_delay(2.0 * HALF[old]);
    select_source(target);
    wait_source_edges(old, $urandom_range(0, 5));
    stop_at_random(old);
    wait_source_edges(target, 40);
    reset_to(target, $sformatf("reset %0d", trial));
    wait_source_edges(target, $urandom_range(0, 30));
    run[old] = 1'b1;
    wait_source_edges(target, 4);
  endtask

  // Power-up under a reset: every unselected source rests high and never
  // toggles until the selected one has reached the core, and each gate under
  // a high source holds a drawn latch state. After the first power-up of a run
  // only the latches are drawn again.
  task automatic power_up(input int trial, input int source, input bit at_start);
    int index;
    bit ok;
    begin_trial();
    if (!at_start) begin
      rst_n = 1'b0;
      reset_fall = $realtime;
      select_source(source);
      #(2.0 * 2.0 * HALF[2]);
      for (int other = 0; other < 3; other++) begin
        stop_source(other, (other == source) ? 1'($urandom_range(0, 1)) : 1'b1);
      end
      for (int other = 0; other < 3; other++) begin
        wait_rest(other);
      end
      #(2.0 * 2.0 * HALF[2]);
      powering_up = 1'b1;
      for (int other = 0; other < 3; other++) begin
        if (rest[other]) begin
          u_hooks.set_latch(other, 1'($urandom_range(0, 1)));
        end
      end
      #2000;
      powering_up = 1'b0;
    end
    random_delay(2.0 * HALF[source]);
    run[source] = 1'b1;
    #(4.0 * 2.0 * HALF[source] + 16.0 * 2.0 * HALF[source]);
    release_to(source, $sformatf("power-up reset %0d", trial), index);

    // Start the others, from high
    for (int other = 0; other < 3; other++) begin
      if (other != source) begin
        random_delay(2.0 * HALF[other]);
        run[other] = 1'b1;
      end
    end
    wait_source_edges(source, 4);
    end_trial(POWER_UP, ok);
  endtask

  // The owner stops right after a rising edge with its gate open, the selects
  // move on, and a reset with the selects stable must recover the mux
  task automatic stop_high(input int trial, input int target);
    int old;
    bit ok;
    old = owner;
    begin_trial();
    wait_source_edges(old, $urandom_range(1, 10));
    stop_source(old, 1'b1);
    wait_source_edges(target, 10);
    random_delay(2.0 * HALF[target]);
    select_source(target);
    wait_source_edges(target, 40);
    reset_to(target, $sformatf("stopped high %0d", trial));
    wait_source_edges(target, $urandom_range(0, 10));
    run[old] = 1'b1;
    wait_source_edges(target, 4);
    end_trial(STOP_HIGH, ok);
  endtask

  // A source stopped since reset is selected before its first edge or at its
  // edge 1 to 3. The owner hands over under the rule, and a change back to
  // the owner must succeed too. Every source that runs keeps running.
  task automatic fresh_source(input int trial, input int old, input int fresh, input int first_edge, input bit rate);
    int third;
    bit third_stopped;
    int old_base;
    int new_base;
    int third_count;
    int index;
    int back;
    bit ok;
    string label;
    third = 3 - old - fresh;
    label = $sformatf("fresh %0d (%s to %s at its edge %0d, rate_sel %0d)", trial, NAME[old], NAME[fresh], first_edge,
                      rate);
    begin_trial();

    // Reset into the owner and stop the fresh source once every gate has closed
    rst_n = 1'b0;
    reset_fall = $realtime;
    select_rate(old, rate);
    #(2.0 * 2.0 * HALF[2]);
    stop_at_random(fresh);
    third_stopped = ($urandom_range(0, 1) == 1);
    if (third_stopped) begin
      stop_at_random(third);
    end
    wait_rest(fresh);
    wait_rest(third);
    #(4.0 * 2.0 * HALF[2] + 16.0 * 2.0 * HALF[old]);
    release_to(old, label, index);
    wait_source_edges(old, $urandom_range(2, 10));
    third_count = core_count[0][third];

    // Select it before its first rising edge or at one of its first three
    if (first_edge == 0) begin
      random_delay(2.0 * HALF[old]);
      old_base = rises(old);
      select_rate(fresh, rate);
      random_delay(rest[fresh] ? HALF[fresh] : 2.0 * HALF[fresh]);
      run[fresh] = 1'b1;
    end else begin
      random_delay(2.0 * HALF[old]);
      run[fresh] = 1'b1;
      wait_source_edges(fresh, first_edge);
      old_base = rises(old);
      select_rate(fresh, rate);
    end
    wait_source_edges(old, OLD_CYCLES);
    new_base = rises(fresh);
    wait_core_from(fresh, new_base, 30.0 * 2.0 * HALF[fresh], index);
    check((index >= 0) && (index <= NEW_CYCLES),
          $sformatf("%s: %s reached the core at its edge %0d after %s's edge %0d", label, NAME[fresh], index,
                    NAME[old], OLD_CYCLES));
    check(core_index[0][old] - old_base <= OLD_CYCLES,
          $sformatf("%s: %s drove the core at its edge %0d after the change", label, NAME[old],
                    core_index[0][old] - old_base));
    worst_fresh = (index > worst_fresh) ? index : worst_fresh;
    worst_fresh_old = (core_index[0][old] - old_base > worst_fresh_old) ? core_index[0][old] - old_base :
                      worst_fresh_old;

    // Change back to the owner
    wait_source_edges(fresh, 4 + $urandom_range(0, 20));
    random_delay(2.0 * HALF[fresh]);
    old_base = rises(fresh);
    select_rate(old, rate);
    wait_source_edges(fresh, OLD_CYCLES);
    new_base = rises(old);
    wait_core_from(old, new_base, 30.0 * 2.0 * HALF[old], back);
    check((back >= 0) && (back <= NEW_CYCLES),
          $sformatf("%s: after the change back %s reached the core at its edge %0d after %s's edge %0d", label,
                    NAME[old], back, NAME[fresh], OLD_CYCLES));
    check(core_index[0][fresh] - old_base <= OLD_CYCLES,
          $sformatf("%s: %s drove the core at its edge %0d after the change back", label, NAME[fresh],
                    core_index[0][fresh] - old_base));
    check(core_count[0][third] == third_count, $sformatf("%s: %s drove the core", label, NAME[third]));
    if ((back >= 0) && (back <= NEW_CYCLES)) begin
      fresh_backs++;
    end
    worst_back = (back > worst_back) ? back : worst_back;
    owner = old;
    if (third_stopped) begin
      random_delay(2.0 * HALF[third]);
      run[third] = 1'b1;
    end
    wait_source_edges(old, 4);
    end_trial(FRESH, ok);

    // Recover a hung mux for the next trial
    if (back < 0) begin
      reset_to(old, $sformatf("%s, recovery", label));
    end
  endtask

  // Change to a middle source and on to a final one, a gap after the first
  // change. The middle source stops after 8 of its cycles from the second
  // change and the first keeps running. The final source must reach the core
  // within 12 of its cycles after the later of the middle edge 8 and the
  // first source's edge 8 from the first change.
  task automatic chain(input int trial, input int middle, input int last, input real gap);
    int first;
    int third;
    int first_base;
    int third_count;
    int new_base;
    int index;
    bit ok;
    string label;
    first = owner;
    third = 3 - first - middle;
    label = $sformatf("chain %0d (%s, %s, %s, gap %0.2f cycles)", trial, NAME[first], NAME[middle], NAME[last],
                      gap);
    begin_trial();
    third_count = core_count[0][third];
    random_delay(2.0 * HALF[first]);
    first_base = rises(first);
    select_source(middle);
    #(gap * 2.0 * HALF[first]);
    select_source(last);
    wait_source_edges(middle, OLD_CYCLES);
    stop_at_random(middle);
    wait_source_count(first, first_base, OLD_CYCLES);
    new_base = rises(last);
    wait_core_from(last, new_base, 60.0 * 2.0 * HALF[2], index);
    check((index != NEVER) && (index <= NEW_CYCLES),
          $sformatf("%s: %s %s after the middle edge 8 and the first edge 8", label, NAME[last], reached(index)));
    if (last == first) begin
      check(core_count[0][third] == third_count, $sformatf("%s: %s drove the core", label, NAME[third]));
    end
    worst_chain = (index > worst_chain) ? index : worst_chain;
    owner = last;
    if (index != NEVER) begin
      wait_source_edges(last, 4 + $urandom_range(0, 10));
    end
    run[middle] = 1'b1;
    wait_source_edges(last, 4);
    end_trial(CHAIN, ok);

    // Recover a hung mux for the next trial
    if (index == NEVER) begin
      reset_to(last, $sformatf("%s, recovery", label));
    end
  endtask

  // Change to a middle source and on to a final one, a gap after the first
  // change. The first source stops at a drawn level right after its 8th edge
  // from the first change unless it is the final one too, and in some trials
  // the middle source stops in the same way after its 8th edge from the
  // second change. The final source must reach the core within 12 of its
  // cycles after the later of the two, before either is started again.
  task automatic first_stopped_chain(input int trial, input int middle, input int last, input real gap,
                                     input bit stop_middle);
    int first;
    int third;
    int middle_base;
    int third_count;
    int new_base;
    int index;
    bit stop_first;
    bit ok;
    string label;
    first = owner;
    third = 3 - first - middle;
    stop_first = (last != first);
    label = $sformatf("first stopped %0d (%s, %s, %s, gap %0.2f cycles%s)", trial, NAME[first], NAME[middle],
                      NAME[last], gap, stop_middle ? ", middle stopped" : "");
    begin_trial();
    third_count = core_count[0][third];
    random_delay(2.0 * HALF[first]);
    select_source(middle);

    // Stop each source once it has run its 8 cycles
    fork
      begin
        wait_source_edges(first, OLD_CYCLES);
        if (stop_first) begin
          stop_at_random(first);
        end
      end
      begin
        #(gap * 2.0 * HALF[first]);
        middle_base = rises(middle);
        select_source(last);
        wait_source_edges(middle, OLD_CYCLES);
        if (stop_middle) begin
          stop_at_random(middle);
        end
      end
    join
    new_base = rises(last);
    wait_core_from(last, new_base, 60.0 * 2.0 * HALF[2], index);
    check((index != NEVER) && (index <= NEW_CYCLES),
          $sformatf("%s: %s %s after the first edge 8 and the middle edge 8", label, NAME[last], reached(index)));
    check(core_index[0][middle] - middle_base <= OLD_CYCLES,
          $sformatf("%s: %s drove the core at its edge %0d after the second change", label, NAME[middle],
                    core_index[0][middle] - middle_base));
    if (last == first) begin
      check(core_count[0][third] == third_count, $sformatf("%s: %s drove the core", label, NAME[third]));
    end
    worst_first_stopped = (index > worst_first_stopped) ? index : worst_first_stopped;
    middle_stops += stop_middle ? 1 : 0;
    first_stopped_hangs += (index == NEVER) ? 1 : 0;
    owner = last;
    if (index != NEVER) begin
      check_stays(last, 4 + $urandom_range(0, 10), label);
    end

    // Start the stopped sources again, each at a drawn time
    if (stop_first) begin
      random_delay(2.0 * HALF[first]);
      run[first] = 1'b1;
    end
    if (stop_middle) begin
      random_delay(2.0 * HALF[middle]);
      run[middle] = 1'b1;
    end
    if (index != NEVER) begin
      check_stays(last, 4, label);
    end
    end_trial(FIRST_STOPPED, ok);

    // Recover a hung mux for the next trial
    if (index == NEVER) begin
      reset_to(last, $sformatf("%s, recovery", label));
    end
  endtask

  // Leave test mode for one rate clock and change rate_sel a gap later. The
  // rate clock named first stops at a drawn level right after its 8th edge
  // from the rate change while scan_clk keeps running. Once the core runs on
  // the other rate clock, the stopped one is selected again and started a
  // drawn delay later.
  task automatic reselect(input int trial, input int middle, input real gap, input real start_delay);
    int last;
    int scan_base;
    int scan_count;
    int middle_base;
    int last_base;
    int start_base;
    int edge_base;
    int new_base;
    int index;
    int back;
    realtime start_time;
    realtime edge_time;
    bit ok;
    string label;
    last = 1 - middle;
    label = $sformatf("reselect %0d (scan_clk, %s, %s, gap %0.3f ns, %s started %0.3f ns after)", trial,
                      NAME[middle], NAME[last], gap / 1000.0, NAME[middle], start_delay / 1000.0);
    begin_trial();
    back = NEVER;

    // Reset into scan_clk with rate_sel naming the middle source
    reset_to(2, $sformatf("%s, reset", label), (middle == 0) ? 1 : 0);
    wait_source_edges(2, $urandom_range(1, 4));

    // Leave test mode, then change the rate
    random_delay(2.0 * HALF[2]);
    scan_base = rises(2);
    test_mode = 1'b0;
    #(gap);
    rate_sel = !rate_sel;
    wait_source_edges(middle, OLD_CYCLES);
    stop_at_random(middle);
    wait_source_count(2, scan_base, OLD_CYCLES);
    new_base = rises(last);
    wait_core_from(last, new_base, 60.0 * 2.0 * HALF[2], index);
    check((index != NEVER) && (index <= NEW_CYCLES),
          $sformatf("%s: %s %s after the scan_clk edge 8 and the %s edge 8", label, NAME[last], reached(index),
                    NAME[middle]));
    check(core_index[0][2] - scan_base <= OLD_CYCLES,
          $sformatf("%s: scan_clk drove the core at its edge %0d after test mode was left", label,
                    core_index[0][2] - scan_base));
    worst_leave = (index > worst_leave) ? index : worst_leave;

    // Select the stopped source again and start it
    if (index != NEVER) begin
      check_stays(last, 4 + $urandom_range(0, 10), label);
      scan_count = core_count[0][2];
      random_delay(2.0 * HALF[last]);
      last_base = rises(last);
      rate_sel = !rate_sel;
      fork
        begin
          #(start_delay);
          start_base = rises(middle);
          start_time = $realtime;
          run[middle] = 1'b1;
        end
        begin
          wait_source_edges(last, OLD_CYCLES);
          edge_base = rises(middle);
          edge_time = $realtime;
        end
      join
      new_base = (start_time >= edge_time) ? start_base : edge_base;
      wait_core_from(middle, new_base, 60.0 * 2.0 * HALF[2], back);
      check((back != NEVER) && (back <= NEW_CYCLES),
            $sformatf("%s: after the change back %s %s after the %s edge 8 and its start", label, NAME[middle],
                      reached(back), NAME[last]));
      check(core_index[0][last] - last_base <= OLD_CYCLES,
            $sformatf("%s: %s drove the core at its edge %0d after the change back", label, NAME[last],
                      core_index[0][last] - last_base));
      check(core_count[0][2] == scan_count, $sformatf("%s: scan_clk drove the core after the change back", label));
      worst_reselect = (back > worst_reselect) ? back : worst_reselect;
      if (back != NEVER) begin
        check_stays(middle, 4 + $urandom_range(0, 10), label);
      end
    end
    reselect_hangs += ((index == NEVER) || (back == NEVER)) ? 1 : 0;
    run[middle] = 1'b1;
    owner = middle;
    wait_source_edges(middle, 4);
    end_trial(RESELECT, ok);

    // Recover a hung mux for the next trial
    if ((index == NEVER) || (back == NEVER)) begin
      reset_to(middle, $sformatf("%s, recovery", label));
    end
  endtask

  // Time of the next edge of a source at or after a given time, or NO_EDGE
  // once it has stopped. Every source toggles a half period after its last
  // edge while it runs.
  localparam realtime NO_EDGE = 1.0e12;

  function automatic realtime next_edge(int source, realtime from);
    realtime toggle;
    realtime edge_time;
    toggle = (last_rise(source) > last_fall(source)) ? last_rise(source) : last_fall(source);
    if ((toggle < 0.0) || (!run[source] && (level(source) === rest[source]))) begin
      return NO_EDGE;
    end
    edge_time = toggle + HALF[source] * $ceil((from - toggle) / HALF[source] - 1.0e-6);
    if (!run[source] && (edge_time > toggle + HALF[source] + 0.001)) begin
      return NO_EDGE;
    end
    return edge_time;
  endfunction

  // Time from now to the next edge of any source but one
  function automatic realtime quiet_after(int source);
    realtime gap;
    gap = NO_EDGE;
    for (int other = 0; other < 3; other++) begin
      if ((other != source) && (next_edge(other, $realtime) - $realtime < gap)) begin
        gap = next_edge(other, $realtime) - $realtime;
      end
    end
    return gap;
  endfunction

  task automatic wait_rise(input int source);
    if (!run[source]) begin
      $fatal(1, "waiting at %0.2f ps for a rising edge of %s, which is stopped", $realtime, NAME[source]);
    end
    case (source)
      0: @(posedge clk_a);
      1: @(posedge clk_b);
      default: @(posedge scan_clk);
    endcase
  endtask

  // Largest sample offset of the selects that a change to these values moves
  function automatic realtime late_offset(int source, logic to_test_mode, logic to_rate_sel);
    realtime offset;
    offset = 0.0;
    if ((to_rate_sel !== rate_sel) && (sample_offset[source][0] > offset)) begin
      offset = sample_offset[source][0];
    end
    if ((to_test_mode !== test_mode) && (sample_offset[source][1] > offset)) begin
      offset = sample_offset[source][1];
    end
    return offset;
  endfunction

  // Wait for a rising edge of a source that no other source's edge follows
  // within the offset and 3 ps, then the offset and 2 to 20 ps more, short of
  // that other edge. The offset is the time by which the source's clock
  // reaches its first synchronizer stage after the select, so a select change
  // placed there reaches that stage 2 to 20 ps after the clock and stands for
  // one that the stage resolved to the old value at that edge.
  task automatic past_edge(input int source, input realtime offset, output realtime edge_time,
                           output realtime delay);
    realtime gap;
    realtime span;
    do begin
      wait_rise(source);
      gap = quiet_after(source);
    end while (gap < offset + 3.0);
    edge_time = $realtime;
    span = (gap - 1.0 - offset < LATE_SPAN) ? gap - 1.0 - offset : LATE_SPAN;
    delay = offset + 2.0 + 0.01 * real'($urandom_range(0, int'(100.0 * (span - 2.0))));
    #(delay);

    // Confirm that no other source toggled meanwhile
    for (int other = 0; other < 3; other++) begin
      if (other != source) begin
        check((last_rise(other) < edge_time) && (last_fall(other) < edge_time),
              $sformatf("%s toggled between the %s edge at %0.3f ns and %0.2f ps after it", NAME[other], NAME[source],
                        edge_time / 1000.0, delay));
      end
    end
  endtask

  // Change to a middle source 2 to 20 ps after an owner edge, which counts as
  // the owner's first of its 8 cycles, and on to the final source a position
  // later, across the owner's edges 4 to 6. In some trials the second change
  // is placed 2 to 20 ps after the middle source's rising edge nearest that
  // position instead, and that edge counts as the middle source's first. The
  // owner stops after its 8th edge and the middle source after its 8th from
  // the second change, and the final source must reach the core within 12 of
  // its cycles after the later of the two.
  task automatic late_first_chain(input int trial, input int triple, input real position, input bit rest_high,
                                  input bit middle_late, input bit rate);
    int first;
    int middle;
    int last;
    int first_base;
    int middle_base;
    int new_base;
    int index;
    realtime first_edge;
    realtime first_offset;
    realtime first_delay;
    realtime middle_edge;
    realtime middle_offset;
    realtime middle_delay;
    realtime second_time;
    realtime first_end;
    realtime middle_end;
    realtime later;
    bit test_rate;
    bit ok;
    string label;
    first = LATE_CHAINS[triple][0];
    middle = LATE_CHAINS[triple][1];
    last = LATE_CHAINS[triple][2];
    middle_edge = -1.0;
    middle_offset = 0.0;
    middle_delay = 0.0;
    begin_trial();
    random_delay(2.0 * HALF[first]);

    // First change, sampled late by the owner
    first_offset = late_offset(first, middle == 2, (middle == 2) ? rate_sel : (middle == 0));
    past_edge(first, first_offset, first_edge, first_delay);
    first_base = rises(first) - 1;
    test_rate = (last == 2) ? rate : rate_sel;
    if (middle == 2) begin
      select_rate(2, rate_sel);
    end else begin
      select_source(middle);
    end

    fork
      begin
        wait_source_count(first, first_base, OLD_CYCLES);
        first_end = last_rise(first);
        stop_source(first, rest_high);
      end
      begin
        second_time = first_edge + position;

        // Move the second change next to the middle source's nearest rising edge
        if (middle_late) begin
          middle_edge = last_rise(middle) + 2.0 * HALF[middle] *
                        $floor((second_time - last_rise(middle)) / (2.0 * HALF[middle]) + 0.5);
          if (middle_edge - HALF[middle] > $realtime) begin
            #(middle_edge - HALF[middle] - $realtime);
          end
          middle_offset = late_offset(middle, last == 2, (last == 2) ? rate : (last == 0));
          past_edge(middle, middle_offset, middle_edge, middle_delay);
          middle_base = rises(middle) - 1;
        end else begin
          #(second_time - $realtime);

          // Step off an edge in this time step, where the sample order is a race
          for (int source = 0; source < 3; source++) begin
            if (next_edge(source, $realtime) - $realtime < 0.5) begin
              #1;
            end
          end
          middle_base = rises(middle);
        end
        second_time = $realtime;
        if (last == 2) begin
          select_rate(2, rate);
        end else begin
          select_source(last);
        end
        wait_source_count(middle, middle_base, OLD_CYCLES);
        middle_end = last_rise(middle);
        stop_at_random(middle);
      end
    join
    label = $sformatf("late first sample %0d (%s, %s, %s; first change %0.2f ps after the %s edge at %0.3f ns, sample offset %0.2f ps, counted as its edge 1; second change at %0.3f ns, %0.3f %s cycles after that edge%s; %s rests %s; rate_sel %0d under test mode)",
                      trial, NAME[first], NAME[middle], NAME[last], first_delay, NAME[first], first_edge / 1000.0,
                      first_offset, second_time / 1000.0, (second_time - first_edge) / (2.0 * HALF[first]),
                      NAME[first],
                      middle_late ? $sformatf(", %0.2f ps after the %s edge at %0.3f ns, sample offset %0.2f ps, counted as its edge 1",
                                              middle_delay, NAME[middle], middle_edge / 1000.0, middle_offset) : "",
                      NAME[first], rest_high ? "high" : "low", test_rate);

    // Count the final source's edges from the later edge 8
    later = (first_end > middle_end) ? first_end : middle_end;
    new_base = rises(last) - ((last_rise(last) > later) ? 1 : 0);
    wait_core_from(last, new_base, 60.0 * 2.0 * HALF[2], index);
    check((index != NEVER) && (index <= NEW_CYCLES),
          $sformatf("%s: %s %s after the later of the %s edge 8 at %0.3f ns and the %s edge 8 at %0.3f ns", label,
                    NAME[last], reached(index), NAME[first], first_end / 1000.0, NAME[middle], middle_end / 1000.0));
    check(core_index[0][first] - first_base <= OLD_CYCLES,
          $sformatf("%s: %s drove the core at its edge %0d after the first change", label, NAME[first],
                    core_index[0][first] - first_base));
    check(core_index[0][middle] - middle_base <= OLD_CYCLES,
          $sformatf("%s: %s drove the core at its edge %0d after the second change", label, NAME[middle],
                    core_index[0][middle] - middle_base));
    worst_late = (index > worst_late) ? index : worst_late;
    late_middles += middle_late ? 1 : 0;
    late_hangs += (index == NEVER) ? 1 : 0;
    late_triple_hangs[triple] += (index == NEVER) ? 1 : 0;
    owner = last;
    if (index != NEVER) begin
      check_stays(last, 4 + $urandom_range(0, 10), label);
    end

    // Start the stopped sources again, each at a drawn time
    random_delay(2.0 * HALF[first]);
    run[first] = 1'b1;
    random_delay(2.0 * HALF[middle]);
    run[middle] = 1'b1;
    if (index != NEVER) begin
      check_stays(last, 4, label);
    end
    end_trial(LATE_FIRST, ok);
    late_runs[triple]++;
    late_passes[triple] += ok ? 1 : 0;

    // Recover a hung mux for the next trial
    if (index == NEVER) begin
      reset_to(last, $sformatf("%s, recovery", label), (last == 2) ? int'(rate) : -1);
    end
  endtask

  // Power up with every unselected source high and a drawn latch state in
  // each gate under a high source, and give the asynchronous resets a falling
  // edge before the first source edge. The selected source starts 1 ns later,
  // so that the reset has passed its buffers and cleared every gate enable on
  // the routed netlist too.
  initial begin
    int seed;
    int first;
    realtime error;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("switches=%d", switch_trials));
    void'($value$plusargs("doubles=%d", double_trials));
    void'($value$plusargs("resets=%d", reset_trials));
    void'($value$plusargs("power_ups=%d", power_up_trials));
    void'($value$plusargs("stop_highs=%d", stop_high_trials));
    void'($value$plusargs("fresh_rounds=%d", fresh_rounds));
    void'($value$plusargs("chain_steps=%d", chain_steps));
    void'($value$plusargs("first_stop_steps=%d", first_stop_steps));
    void'($value$plusargs("grant_fine_steps=%d", grant_fine_steps));
    void'($value$plusargs("reset_grace=%f", reset_grace));
    void'($value$plusargs("acquire_window=%f", acquire_window));
    void'($value$plusargs("late_rounds=%d", late_rounds));
    void'($value$plusargs("late_steps=%d", late_steps));
    void'($value$plusargs("late_fine_steps=%d", late_fine_steps));
    expect_latencies = $test$plusargs("sdf_latencies");

    // Read the sample offsets of the late changes, and refuse a run that
    // cannot place them
    for (int source = 0; source < 3; source++) begin
      for (int select = 0; select < 2; select++) begin
        real offset;
        if (!$value$plusargs($sformatf("sample_offset_%s_%s=%%f", NAME[source], SELECT[select]), offset)) begin
          $display("clock mux: no +sample_offset_%s_%s", NAME[source], SELECT[select]);
          $fatal(1, "no sample offset for %s and %s", NAME[source], SELECT[select]);
        end
        sample_offset[source][select] = offset;
      end
    end
    $display("clock mux: sample offsets, rate_sel/test_mode: clk_a %0.2f/%0.2f, clk_b %0.2f/%0.2f, scan_clk %0.2f/%0.2f ps (usable 0 to %0.1f ps)",
             sample_offset[0][0], sample_offset[0][1], sample_offset[1][0], sample_offset[1][1], sample_offset[2][0],
             sample_offset[2][1], OFFSET_LIMIT);
    for (int source = 0; source < 3; source++) begin
      for (int select = 0; select < 2; select++) begin
        if ((sample_offset[source][select] < 0.0) || (sample_offset[source][select] > OFFSET_LIMIT)) begin
          $display("clock mux: the sample offset of %s and %s is outside 0 to %0.1f ps, which the late-sample item cannot use",
                   NAME[source], SELECT[select], OFFSET_LIMIT);
          $fatal(1, "sample offset of %s and %s outside 0 to %0.1f ps", NAME[source], SELECT[select], OFFSET_LIMIT);
        end
      end
    end
    first = $urandom_range(0, 2);
    select_source(first);
    for (int source = 0; source < 3; source++) begin
      rest[source] = (source == first) ? 1'($urandom_range(0, 1)) : 1'b1;
    end
    #0.5;
    for (int source = 0; source < 3; source++) begin
      if (rest[source]) begin
        u_hooks.set_latch(source, 1'($urandom_range(0, 1)));
      end
    end
    #0.5;
    rst_n = 1'b0;
    reset_fall = $realtime;
    #999;
    watching = 1'b1;
    $display("clock mux: seed %0d, %0d core pins and the mux output, power-up into %s with the others high",
             seed, PINS, NAME[first]);
    power_up(0, first, 1'b1);
    $display("clock mux: reset acquisition of each source");
    for (int i = 0; i < 6; i++) begin
      reset_to(i % 3, $sformatf("reset acquisition %0d", i));
    end
    $display("clock mux: %0d single switches", switch_trials);
    for (int i = 0; i < switch_trials; i++) begin
      single_switch(i);
      if (i % 40 == 39) begin
        $display("  %0d switches, %0d passed, %0d failed", i + 1, passed, failed);
      end
    end
    $display("clock mux: %0d double switches", double_trials);
    for (int i = 0; i < double_trials; i++) begin
      double_switch(i);
    end
    $display("clock mux: %0d stopped sources recovered by reset", reset_trials);
    for (int i = 0; i < reset_trials; i++) begin
      stop_and_reset(i);
    end

    // Directed items
    $display("clock mux: %0d power-up resets after the first", power_up_trials);
    for (int i = 1; i <= power_up_trials; i++) begin
      power_up(i, i % 3, 1'b0);
    end
    $display("clock mux: %0d owners stopped high, then a reset", stop_high_trials);
    first = pair_from(owner);
    for (int i = 0; i < stop_high_trials; i++) begin
      stop_high(i, STOP_PAIRS[(first + i) % 6]);
    end
    $display("clock mux: %0d rounds of sources fresh from reset", fresh_rounds);
    for (int round = 0; round < fresh_rounds; round++) begin
      for (int pair = 0; pair < 10; pair++) begin
        for (int first_edge = 0; first_edge < 4; first_edge++) begin
          fresh_source(item_runs[FRESH], FRESH_PAIRS[pair][0], FRESH_PAIRS[pair][1], first_edge,
                       1'(FRESH_PAIRS[pair][2]));
        end
      end
      $display("  round %0d, %0d of %0d passed", round + 1, item_passes[FRESH], item_runs[FRESH]);
    end
    $display("clock mux: double changes at gaps up to 16 cycles, %0d steps a cycle", chain_steps);
    for (int step = 0; step < 16 * chain_steps; step++) begin
      int start;
      start = chain_from(owner);
      for (int i = 0; i < 12; i++) begin
        chain(item_runs[CHAIN], CHAINS[(start + i) % 12][1], CHAINS[(start + i) % 12][2],
              (real'(step) + 0.001 * real'($urandom_range(0, 999))) / real'(chain_steps));
      end
      if (step % 8 == 7) begin
        $display("  %0d gaps, %0d of %0d passed", step + 1, item_passes[CHAIN], item_runs[CHAIN]);
      end
    end
    $display("clock mux: double changes with the first source stopped, gaps up to 16 cycles, %0d steps a cycle",
             first_stop_steps);
    for (int step = 0; step < 16 * first_stop_steps; step++) begin
      int start;
      start = chain_from(owner);
      for (int i = 0; i < 12; i++) begin
        first_stopped_chain(item_runs[FIRST_STOPPED], CHAINS[(start + i) % 12][1], CHAINS[(start + i) % 12][2],
                            (real'(step) + 0.001 * real'($urandom_range(0, 999))) / real'(first_stop_steps),
                            1'((step + i) % 2));
      end
      if (step % 16 == 15) begin
        $display("  %0d gaps, %0d of %0d passed", step + 1, item_passes[FIRST_STOPPED], item_runs[FIRST_STOPPED]);
      end
    end

    // Sweep the rate change after leaving test mode, finely from 20 to 30 ns
    $display("clock mux: rate clock stopped after leaving test mode, gaps of 20 to 30 ns in %0d steps a ns, 0 to 80 ns in 1 ns steps",
             grant_fine_steps);
    for (int middle = 0; middle < 2; middle++) begin
      for (int step = 0; step < 70 + 10 * grant_fine_steps; step++) begin
        real gap;
        real width;
        width = 1000.0;
        if (step < 20) begin
          gap = 1000.0 * real'(step);
        end else if (step < 20 + 10 * grant_fine_steps) begin
          width = 1000.0 / real'(grant_fine_steps);
          gap = 20000.0 + width * real'(step - 20);
        end else begin
          gap = 1000.0 * real'(step - 10 * grant_fine_steps + 10);
        end
        gap += width * 0.001 * real'($urandom_range(0, 999));
        reselect(item_runs[RESELECT], middle, gap, real'($urandom_range(0, 40000)));
      end
      $display("  %s in the middle, %0d of %0d passed", NAME[middle], item_passes[RESELECT], item_runs[RESELECT]);
    end

    // Sweep the second change from a quarter cycle before the owner's edge 4
    // to a quarter cycle after its edge 6, then from 0 to 1.5 ns after its
    // edge 5. Under test mode rate_sel names the next middle source in half
    // the steps, so that leaving test mode changes test_mode alone.
    $display("clock mux: double changes with a late first sample, %0d rounds of %0d positions across the owner's edges 4 to 6 and %0d from 0 to 1.5 ns after its edge 5",
             late_rounds, late_steps, late_fine_steps);
    for (int round = 0; round < late_rounds; round++) begin
      for (int step = 0; step < late_steps + late_fine_steps; step++) begin
        int start;
        start = late_from(owner);
        for (int i = 0; i < 6; i++) begin
          int triple;
          int next_middle;
          real period;
          real spread;
          real position;
          triple = (start + i) % 6;
          next_middle = LATE_CHAINS[(triple + 1) % 6][1];
          period = 2.0 * HALF[LATE_CHAINS[triple][0]];
          spread = 0.001 * real'($urandom_range(0, 999));
          if (step < late_steps) begin
            position = period * (2.75 + 2.5 * (real'(step) + spread) / real'(late_steps));
          end else begin
            position = 4.0 * period + 1500.0 * (real'(step - late_steps) + spread) / real'(late_fine_steps);
          end
          late_first_chain(item_runs[LATE_FIRST], triple, position, 1'((step + i + round) % 2),
                           ((step + i) % 3 == 2), ((step / 2 + round) % 2 == 0) ? (next_middle == 0) :
                           (LATE_CHAINS[triple][1] == 0));
        end
      end
      $display("  round %0d, %0d of %0d passed, %0d hung", round + 1, item_passes[LATE_FIRST], item_runs[LATE_FIRST],
               late_hangs);
    end

    // Figures
    error = 0.0;
    for (int pin = 0; pin < PROBES; pin++) begin
      $display("clock mux: %s latency, rise/fall: clk_a %0.2f/%0.2f, clk_b %0.2f/%0.2f, scan_clk %0.2f/%0.2f ps",
               place(pin), rise_latency[pin][0], fall_latency[pin][0], rise_latency[pin][1], fall_latency[pin][1],
               rise_latency[pin][2], fall_latency[pin][2]);
      $display("clock mux: %s shortest high %0.2f ps, shortest low %0.2f ps, edges %0d/%0d/%0d",
               place(pin), shortest_high[pin], shortest_low[pin], core_count[pin][0], core_count[pin][1],
               core_count[pin][2]);
      error = (worst_error[pin] > error) ? worst_error[pin] : error;
      for (int source = 0; source < 3; source++) begin
        check((rise_latency[pin][source] >= 0.0) && (fall_latency[pin][source] >= 0.0),
              $sformatf("%s: no latency learned for %s", place(pin), NAME[source]));
        check(core_count[pin][source] == core_count[0][source],
              $sformatf("%s: %0d %s edges against %0d at core pin 0", place(pin), core_count[pin][source],
                        NAME[source], core_count[0][source]));
      end
    end

    // Compare the learned latencies with the SDF's sums along each path
    if (expect_latencies) begin
      for (int pin = 0; pin < PROBES; pin++) begin
        for (int source = 0; source < 3; source++) begin
          real rise_sum;
          real fall_sum;
          bit found;
          found = $value$plusargs($sformatf("rise_latency_%0d_%0d=%%f", pin, source), rise_sum) &&
                  $value$plusargs($sformatf("fall_latency_%0d_%0d=%%f", pin, source), fall_sum);
          check(found && (magnitude(rise_latency[pin][source] - rise_sum) <= TOLERANCE) &&
                (magnitude(fall_latency[pin][source] - fall_sum) <= TOLERANCE),
                $sformatf("%s: %s latency %0.2f/%0.2f ps against %0.2f/%0.2f ps in the SDF", place(pin),
                          NAME[source], rise_latency[pin][source], fall_latency[pin][source], rise_sum, fall_sum));
          if (found) begin
            latency_matches++;
          end
        end
      end
      $display("clock mux: %0d of %0d learned latencies checked against the SDF's path sums", latency_matches,
               3 * PROBES);
    end
    check(short_phases == 0, $sformatf("%0d core phases shorter than %0.1f ps at the sources", short_phases,
                                       MIN_PHASE));
    check(short_output_phases == 0, $sformatf("%0d core phases shorter than %0.1f ps at the mux output",
                                              short_output_phases, MIN_PHASE));
    check(short_pin_phases == 0, $sformatf("%0d core phases shorter than %0.1f ps at the register pins",
                                           short_pin_phases, MIN_PHASE));
    check(partial_pulses == 0, $sformatf("%0d partial core pulses", partial_pulses));
    check(stray_edges == 0, $sformatf("%0d core edges at no source edge and latency", stray_edges));
    check(unknown_edges == 0, $sformatf("%0d unknown values at the core pins", unknown_edges));
    check(reset_edges == 0, $sformatf("%0d core edges during reset", reset_edges));
    check(u_hooks.overlaps == 0, $sformatf("%0d gates opened while another was open", u_hooks.overlaps));
    for (int item = 0; item < ITEMS; item++) begin
      check((item_runs[item] > 0) && (item_passes[item] == item_runs[item]),
            $sformatf("%s: %0d of %0d passed", ITEM[item], item_passes[item], item_runs[item]));
    end

    // Gate clock input: every change with the enable low and the gate closed
    check(clear_bound == 3, $sformatf("gate clock input watched in %0d of 3 owners", clear_bound));
    check((clear_bound != 3) || (clear_changes > 0), "no change of a gate clock input seen");
    check(clear_errors == 0, $sformatf("%0d changes of a gate clock input with the enable high or the gate open",
                                       clear_errors));
    $display("clock mux: shortest phase at the mux output %s, at the register pins %s, at the sources %0.2f ps (limit %0.1f)",
             shortest_phase(MUX_OUTPUT, MUX_OUTPUT + 1), shortest_phase(0, PINS), shortest_source_phase, MIN_PHASE);
    $display("clock mux: latency returned after %0d of %0d changes, every core edge within %0.2f ps of its source's latency",
             returns, switch_trials + double_trials, error);
    $display("clock mux: old source drove the core up to its edge %0d after a change (limit %0d)", worst_old, OLD_CYCLES);
    $display("clock mux: new source reached the core by its edge %0d after the old edge %0d (limit %0d)",
             worst_new, OLD_CYCLES, NEW_CYCLES);
    $display("clock mux: after a second change the target reached the core by its edge %0d", worst_double);
    $display("clock mux: after a second change the first target drove the core up to its edge %0d (limit 4)",
             worst_middle);
    $display("clock mux: reset acquisition moved off edge %0d in %0d of %0d resets (window %0.1f ps)",
             ACQUIRE_EDGE, acquire_moved, resets, acquire_window);
    $display("clock mux: latest source edge through the mux after rst_n fell: %0.2f ps (grace %0.1f ps)",
             latest_in_reset, reset_grace);
    $display("clock mux: %0d core edges near two source edges, %0d of them placed by their fall", ambiguous_edges,
             reassigned_edges);
    $display("clock mux: core high phases from a power-up state: %0d began, %0d ended, %0d gate latches drawn closed; held through a reset under a high source and ended after the release: %0d",
             power_up_rises, power_up_closings, u_hooks.latches_set, held_closings);
    $display("clock mux: gates opened while another was open: %0d", u_hooks.overlaps);
    if (clear_bound == 3) begin
      $display("clock mux: gate clock input changes: %0d, %0d with the enable high or the gate open, %0d closing a gate left open under a high source in reset",
               clear_changes, clear_errors, clear_closings);
    end else begin
      $display("clock mux: gate clock input changes: not watched (%0d of 3 owners)", clear_bound);
    end
    $display("clock mux: item %s: %0d of %0d passed", ITEM[POWER_UP], item_passes[POWER_UP], item_runs[POWER_UP]);
    $display("clock mux: item %s: %0d of %0d passed", ITEM[STOP_HIGH], item_passes[STOP_HIGH], item_runs[STOP_HIGH]);
    $display("clock mux: item %s: %0d of %0d passed, %0d changes back within the rule; new source by its edge %0d after the old edge %0d, old source up to its edge %0d, back by edge %0d",
             ITEM[FRESH], item_passes[FRESH], item_runs[FRESH], fresh_backs, worst_fresh, OLD_CYCLES,
             worst_fresh_old, worst_back);
    $display("clock mux: item %s: %0d of %0d passed; final source by its edge %0d after the later of the middle and the first edge %0d (limit %0d)",
             ITEM[CHAIN], item_passes[CHAIN], item_runs[CHAIN], worst_chain, OLD_CYCLES, NEW_CYCLES);
    $display("clock mux: item %s: %0d of %0d passed, %0d with the middle source stopped too, %0d hung; final source by its edge %0d after the later of the first and the middle edge %0d (limit %0d)",
             ITEM[FIRST_STOPPED], item_passes[FIRST_STOPPED], item_runs[FIRST_STOPPED], middle_stops,
             first_stopped_hangs, worst_first_stopped, OLD_CYCLES, NEW_CYCLES);
    $display("clock mux: item %s: %0d of %0d passed, %0d hung; other rate clock by its edge %0d, stopped one back by its edge %0d after the later of its start and the old edge %0d (limit %0d)",
             ITEM[RESELECT], item_passes[RESELECT], item_runs[RESELECT], reselect_hangs, worst_leave, worst_reselect,
             OLD_CYCLES, NEW_CYCLES);
    $display("clock mux: item %s: %0d of %0d passed, %0d hung, %0d with the second change sampled late by the middle source; final source by its edge %0d after the later of the first and the middle edge %0d (limit %0d)",
             ITEM[LATE_FIRST], item_passes[LATE_FIRST], item_runs[LATE_FIRST], late_hangs, late_middles, worst_late,
             OLD_CYCLES, NEW_CYCLES);
    for (int triple = 0; triple < 6; triple++) begin
      $display("clock mux: late first sample, %s, %s, %s: %0d of %0d passed, %0d hung", NAME[LATE_CHAINS[triple][0]],
               NAME[LATE_CHAINS[triple][1]], NAME[LATE_CHAINS[triple][2]], late_passes[triple], late_runs[triple],
               late_triple_hangs[triple]);
    end
    $display("clock mux: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("MUX PASS");
    end else begin
      $display("MUX FAIL");
    end
    $finish;
  end

endmodule
