// Clock mux unit test
module tb_clk_mux;

  localparam real HALF [3] = '{353.7, 682.7, 2500.0};
  localparam real MIN_PHASE = 353.7;
  localparam real TOLERANCE = 0.05;
  localparam int OLD_CYCLES = 8;
  localparam int NEW_CYCLES = 12;
  localparam int ACQUIRE_EDGE = 7;
  localparam int SWITCH_TRIALS = 240;
  localparam int DOUBLE_TRIALS = 90;
  localparam int RESET_TRIALS = 45;
  localparam string NAME [3] = '{"clk_a", "clk_b", "scan_clk"};

  logic [2:0] run = 3'b111;
  logic rate_sel = 1'b1;
  logic test_mode = 1'b0;
  logic rst_n = 1'b1;
  logic clk_a;
  logic clk_b;
  logic scan_clk;
  logic clk_core;

  int passed = 0;
  int failed = 0;
  int owner = 0;
  int worst_old = 0;
  int worst_new = 0;
  int worst_double = 0;
  int worst_grant = 0;
  int worst_middle = 0;
  int grant_index [3] = '{0, 0, 0};
  int close_index [3] = '{0, 0, 0};

  // Core edge monitor state
  realtime core_rise_time = -1.0;
  realtime core_fall_time = -1.0;
  int core_source = 0;
  int core_count [3] = '{0, 0, 0};
  int core_index [3] = '{0, 0, 0};
  int short_phases = 0;
  int partial_pulses = 0;
  int stray_edges = 0;
  int reset_edges = 0;
  int overlaps = 0;

  tb_clock_source #(.HALF(HALF[0])) u_src_a (.run(run[0]), .clk(clk_a));
  tb_clock_source #(.HALF(HALF[1])) u_src_b (.run(run[1]), .clk(clk_b));
  tb_clock_source #(.HALF(HALF[2])) u_src_s (.run(run[2]), .clk(scan_clk));

  eq_clk_mux dut (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .scan_clk(scan_clk),
    .rate_sel(rate_sel),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .clk_core(clk_core)
  );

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

  // Attribute each core rising edge to one open gate and one source edge
  always @(posedge clk_core) begin
    int source;
    source = -1;
    for (int i = 0; i < 3; i++) begin
      if (dut.gated_clk[i]) begin
        source = i;
      end
    end
    if (($countones(dut.gated_clk) != 1) || (last_rise(source) != $realtime)) begin
      stray_edges++;
      $error("core edge at %0.1f ps is not a source edge", $realtime);
    end
    if ((core_fall_time >= 0.0) && ($realtime - core_fall_time < MIN_PHASE - TOLERANCE)) begin
      short_phases++;
      $error("core low phase of %0.1f ps at %0.1f ps", $realtime - core_fall_time, $realtime);
    end
    if (!rst_n) begin
      reset_edges++;
      $error("core edge at %0.1f ps during reset", $realtime);
    end
    if (source >= 0) begin
      core_source = source;
      core_count[source]++;
      core_index[source] = rises(source);
    end
    core_rise_time = $realtime;
  end

  // Check the high phase is one whole source half period
  always @(negedge clk_core) begin
    realtime high;
    high = $realtime - core_rise_time;
    if (core_rise_time < 0.0) begin
      high = HALF[core_source];
    end
    if (high < MIN_PHASE - TOLERANCE) begin
      short_phases++;
      $error("core high phase of %0.1f ps at %0.1f ps", high, $realtime);
    end
    if ((high > HALF[core_source] + TOLERANCE) || (high < HALF[core_source] - TOLERANCE)) begin
      partial_pulses++;
      $error("core high phase of %0.1f ps from %s", high, NAME[core_source]);
    end
    core_fall_time = $realtime;
  end

  // Note the old source's edges at which it closes its gate and raises a grant
  always @(negedge dut.g_source[0].u_owner.gate_en) begin
    close_index[0] = rises(0);
  end

  always @(negedge dut.g_source[1].u_owner.gate_en) begin
    close_index[1] = rises(1);
  end

  always @(negedge dut.g_source[2].u_owner.gate_en) begin
    close_index[2] = rises(2);
  end

  always @(posedge (|dut.g_source[0].u_owner.req_out)) begin
    grant_index[0] = rises(0);
  end

  always @(posedge (|dut.g_source[1].u_owner.req_out)) begin
    grant_index[1] = rises(1);
  end

  always @(posedge (|dut.g_source[2].u_owner.req_out)) begin
    grant_index[2] = rises(2);
  end

  always @(dut.gated_clk) begin
    if ($countones(dut.gated_clk) > 1) begin
      overlaps++;
      $error("two gated clocks high at %0.1f ps", $realtime);
    end
  end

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

  // Wait for the first core edge from a source; return its index among the source's edges
  task automatic wait_core_from(input int source, input int base, input realtime limit, output int index);
    int count0;
    realtime deadline;
    count0 = core_count[source];
    deadline = $realtime + limit;
    while ((core_count[source] == count0) && ($realtime < deadline)) begin
      #10;
    end
    index = (core_count[source] == count0) ? -1 : core_index[source] - base;
  endtask

  task automatic random_delay(input real span);
    #(0.1 * real'($urandom_range(1, int'(10.0 * span))));
  endtask

  function automatic int other_source(input int source);
    return (source + 1 + $urandom_range(0, 1)) % 3;
  endfunction

  // Release reset and check the selected source reaches the core at its edge 7
  task automatic reset_to(input int source, input int label);
    int base;
    int index;
    rst_n = 1'b0;
    select_source(source);
    #(4.0 * 2.0 * HALF[2] + 16.0 * 2.0 * HALF[source]);
    random_delay(2.0 * HALF[source]);
    rst_n = 1'b1;
    base = rises(source);
    wait_core_from(source, base, 40.0 * 2.0 * HALF[source], index);
    check(index == ACQUIRE_EDGE, $sformatf("reset %0d: %s reached the core at its edge %0d, not %0d",
                                         label, NAME[source], index, ACQUIRE_EDGE));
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
    third_count = core_count[third];
    random_delay(2.0 * HALF[old]);
    old_base = rises(old);
    select_source(target);
    wait_source_edges(old, OLD_CYCLES);
    if (stop) begin
      run[old] = 1'b0;
    end
    new_base = rises(target);
    wait_core_from(target, new_base, 30.0 * 2.0 * HALF[target], index);
    check((index >= 1) && (index <= NEW_CYCLES),
          $sformatf("switch %0d: %s reached the core at its edge %0d after %s's edge %0d",
                    trial, NAME[target], index, NAME[old], OLD_CYCLES));
    check(core_index[old] - old_base <= OLD_CYCLES,
          $sformatf("switch %0d: %s drove the core at its edge %0d after the change",
                    trial, NAME[old], core_index[old] - old_base));
    check(core_count[third] == third_count, $sformatf("switch %0d: %s drove the core", trial, NAME[third]));
    check(grant_index[old] - old_base <= OLD_CYCLES - 1,
          $sformatf("switch %0d: %s raised its grant at its edge %0d", trial, NAME[old], grant_index[old] - old_base));
    check(grant_index[old] - close_index[old] >= 2,
          $sformatf("switch %0d: %s raised its grant %0d edges after closing", trial, NAME[old],
                    grant_index[old] - close_index[old]));
    if (grant_index[old] - old_base > worst_grant) begin
      worst_grant = grant_index[old] - old_base;
    end
    if (core_index[old] - old_base > worst_old) begin
      worst_old = core_index[old] - old_base;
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
    middle_count = core_count[middle];
    middle_base = rises(middle);
    select_source(target);
    base = rises(target);
    wait_core_from(target, base, 40.0 * 2.0 * HALF[2], index);
    check(index >= 1, $sformatf("double switch %0d: %s never reached the core", trial, NAME[target]));
    if (core_count[middle] != middle_count) begin
      check(core_index[middle] - middle_base <= 4,
            $sformatf("double switch %0d: %s drove the core at its edge %0d after the second change",
                      trial, NAME[middle], core_index[middle] - middle_base));
      if (core_index[middle] - middle_base > worst_middle) begin
        worst_middle = core_index[middle] - middle_base;
      end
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

  // Give the asynchronous resets a falling edge before the first source edge
  initial begin
    int seed;
    #1;
    rst_n = 1'b0;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("clock mux: reset acquisition of each source");
    for (int i = 0; i < 6; i++) begin
      reset_to(i % 3, i);
    end
    $display("clock mux: %0d single switches", SWITCH_TRIALS);
    for (int i = 0; i < SWITCH_TRIALS; i++) begin
      single_switch(i);
      if (i % 40 == 39) begin
        $display("  %0d switches, %0d passed, %0d failed", i + 1, passed, failed);
      end
    end
    $display("clock mux: %0d double switches", DOUBLE_TRIALS);
    for (int i = 0; i < DOUBLE_TRIALS; i++) begin
      double_switch(i);
    end
    $display("clock mux: %0d stopped sources recovered by reset", RESET_TRIALS);
    for (int i = 0; i < RESET_TRIALS; i++) begin
      stop_and_reset(i);
    end
    check(short_phases == 0, $sformatf("%0d core phases shorter than %0.1f ps", short_phases, MIN_PHASE));
    check(partial_pulses == 0, $sformatf("%0d partial core pulses", partial_pulses));
    check(stray_edges == 0, $sformatf("%0d core edges not from one open source", stray_edges));
    check(reset_edges == 0, $sformatf("%0d core edges during reset", reset_edges));
    check(overlaps == 0, $sformatf("%0d overlaps of gated clocks", overlaps));
    $display("clock mux: core edges %0d clk_a, %0d clk_b, %0d scan_clk", core_count[0], core_count[1], core_count[2]);
    $display("clock mux: old source drove the core up to its edge %0d after a change (limit %0d)", worst_old, OLD_CYCLES);
    $display("clock mux: old source raised its grant by its edge %0d after a change (limit %0d)",
             worst_grant, OLD_CYCLES - 1);
    $display("clock mux: new source reached the core by its edge %0d after the old edge %0d (limit %0d)",
             worst_new, OLD_CYCLES, NEW_CYCLES);
    $display("clock mux: after a second change the target reached the core by its edge %0d", worst_double);
    $display("clock mux: after a second change the first target drove the core up to its edge %0d (limit 4)",
             worst_middle);
    $display("clock mux: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
