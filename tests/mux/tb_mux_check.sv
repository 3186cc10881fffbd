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

  logic [2:0] run = 3'b000;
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
  real reset_grace = 0.0;
  real acquire_window = 0.0;
  bit expect_latencies = 1'b0;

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
  int core_source [PROBES];
  int core_count [PROBES][3];
  int core_index [PROBES][3];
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

  tb_mux_source #(.HALF(HALF[0])) u_src_a (.run(run[0]), .clk(clk_a));
  tb_mux_source #(.HALF(HALF[1])) u_src_b (.run(run[1]), .clk(clk_b));
  tb_mux_source #(.HALF(HALF[2])) u_src_s (.run(run[2]), .clk(scan_clk));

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

  // Watch every kept core register pin and the mux output
  for (genvar pin = 0; pin < PROBES; pin++) begin : g_pin
    initial begin
      for (int source = 0; source < 3; source++) begin
        rise_latency[pin][source] = -1.0;
        fall_latency[pin][source] = -1.0;
        core_count[pin][source] = 0;
        core_index[pin][source] = 0;
      end
      core_rise_time[pin] = -1.0;
      core_fall_time[pin] = -1.0;
      source_rise_time[pin] = -1.0;
      source_fall_time[pin] = -1.0;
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
      if (watching && !$isunknown(probe_clk[pin])) begin
        if ((learn_source >= 0) && (rise_latency[pin][learn_source] < 0.0)) begin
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
          core_index[pin][source] = rises(source);

          // Gap between the source edges behind the last fall and this rise
          if (source_fall_time[pin] >= 0.0) begin
            low = last_rise(source) - source_fall_time[pin];
            shortest_source_phase = (low < shortest_source_phase) ? low : shortest_source_phase;
            if (low < MIN_PHASE - TOLERANCE) begin
              short_phases++;
              $error("%s low for %0.2f ps at the sources at %0.2f ps", place(pin), low, $realtime);
            end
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
    end

    // Check the high phase is one whole pulse of the source that rose
    always @(negedge probe_clk[pin]) begin
      int source;
      realtime error;
      realtime high;
      if (watching && !$isunknown(probe_clk[pin]) && (core_rise_time[pin] >= 0.0) && (core_source[pin] >= 0)) begin
        if ((learn_source >= 0) && (fall_latency[pin][learn_source] < 0.0) && (core_source[pin] == learn_source)) begin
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
              core_index[pin][other] = candidate_index[pin][other];
              source_rise_time[pin] = candidate_time[pin][other];
              core_source[pin] = other;
              source = other;
              error = magnitude($realtime - last_fall(source) - fall_latency[pin][source]);
              reassigned_edges++;
            end
          end
        end
        if ((error > MATCH) || (magnitude(last_fall(source) - source_rise_time[pin] - HALF[source]) > MATCH)) begin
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

  task automatic wait_source_edges(input int source, input int count);
    int target;
    target = rises(source) + count;
    while (rises(source) < target) begin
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

  task automatic random_delay(input real span);
    #(0.1 * real'($urandom_range(1, int'(10.0 * span))));
  endtask

  function automatic int other_source(input int source);
    return (source + 1 + $urandom_range(0, 1)) % 3;
  endfunction

  // Release reset and check the selected source reaches the core at its edge 7.
  // A release within the window of a source edge can move that by one edge.
  task automatic reset_to(input int source, input int label);
    int base;
    int index;
    int slack;
    realtime release_time;
    realtime since_edge;
    rst_n = 1'b0;
    reset_fall = $realtime;
    select_source(source);
    #(4.0 * 2.0 * HALF[2] + 16.0 * 2.0 * HALF[source]);
    random_delay(2.0 * HALF[source]);
    if (rise_latency[0][source] < 0.0) begin
      learn_source = source;
    end
    rst_n = 1'b1;
    release_time = $realtime;
    since_edge = release_time - last_rise(source);
    base = rises(source);
    while (rises(source) == base) begin
      #1;
    end
    slack = ((since_edge < acquire_window) || (last_rise(source) - release_time < acquire_window)) ? 1 : 0;
    wait_core_from(source, base, 40.0 * 2.0 * HALF[source], index);
    if (index != ACQUIRE_EDGE) begin
      acquire_moved++;
    end
    check((index >= ACQUIRE_EDGE - slack) && (index <= ACQUIRE_EDGE + slack),
          $sformatf("reset %0d: %s reached the core at its edge %0d, not %0d", label, NAME[source], index,
                    ACQUIRE_EDGE));
    wait_source_edges(source, 2);
    learn_source = -1;
    owner = source;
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
      run[old] = 1'b0;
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
    run[old] = 1'b0;
    wait_source_edges(target, 40);
    reset_to(target, trial);
    wait_source_edges(target, $urandom_range(0, 30));
    run[old] = 1'b1;
    wait_source_edges(target, 4);
  endtask

  // Give the asynchronous resets a falling edge before the first source edge.
  // The sources start 1 ns later, so that the reset has passed its buffers and
  // cleared every gate enable on the routed netlist too.
  initial begin
    int seed;
    realtime error;
    #1;
    rst_n = 1'b0;
    reset_fall = $realtime;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("switches=%d", switch_trials));
    void'($value$plusargs("doubles=%d", double_trials));
    void'($value$plusargs("resets=%d", reset_trials));
    void'($value$plusargs("reset_grace=%f", reset_grace));
    void'($value$plusargs("acquire_window=%f", acquire_window));
    expect_latencies = $test$plusargs("sdf_latencies");
    #999;
    run = 3'b111;
    watching = 1'b1;
    $display("clock mux: seed %0d, %0d core pins and the mux output, reset acquisition of each source", seed, PINS);
    for (int i = 0; i < 6; i++) begin
      reset_to(i % 3, i);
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
             ACQUIRE_EDGE, acquire_moved, 6 + reset_trials, acquire_window);
    $display("clock mux: latest source edge through the mux after rst_n fell: %0.2f ps (grace %0.1f ps)",
             latest_in_reset, reset_grace);
    $display("clock mux: %0d core edges near two source edges, %0d of them placed by their fall", ambiguous_edges,
             reassigned_edges);
    $display("clock mux: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("MUX PASS");
    end else begin
      $display("MUX FAIL");
    end
    $finish;
  end

endmodule
