// Testbench clocks, resets and run control

  // run state
  int mismatches;
  bit run_over = 1'b0;
  bit verbose = 1'b0;
  longint core_cycle;
  longint ring_cycle;
  longint last_activity;
  real timeout_us;

  // read run settings
  initial begin : settings
    mismatches = 0;
    core_cycle = 0;
    ring_cycle = 0;
    last_activity = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("timeout_us=%f", timeout_us)) begin
      timeout_us = 300.0;
    end
    gen.seed(seed);
    drive_noise.seed(seed ^ 32'h5A5A_0001);
    ring_noise.seed(seed ^ 32'hA5A5_0002);
  end

  // generate core clock
  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.6734;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // generate ring clock with an unrelated phase
  initial begin : ring_clock
    ring_period_ns = 4.0;
    ring_clk = 1'b0;
    #1.303;
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // tie off scan
  initial begin : scan_tie
    scan_in = '0;
    scan_in_ring = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  // stop a hung run
  initial begin : watchdog
    #1;
    #(timeout_us * 1000.0);
    bench_fail($sformatf("watchdog: run %s passed %0.1f us", test_name, timeout_us));
  end

  // stop a run that makes no progress
  always @(posedge clk) begin : progress_watch
    if (core_cycle - last_activity > 60000) begin
      bench_fail("watchdog: no transfer, record, beat or packet for 60000 cycles");
    end
  end

  // random numbers from the generator's sequence
  tb_generator gen = new();

  // Draw the driver's and the ring's noise from sequences of their own, because
  // processes that wake at one edge run in an order that differs between simulators.
  tb_generator drive_noise = new();
  tb_generator ring_noise = new();

  function automatic int unsigned random32();
    return gen.random32();
  endfunction

  function automatic int random_range(int low, int high);
    return gen.random_range(low, high);
  endfunction

  function automatic bit random_percent(int percent);
    return gen.random_percent(percent);
  endfunction

  // report mismatches
  function automatic void mismatch(string text);
    mismatches++;
    $display("[%0t] MISMATCH %s", $time, text);
    if (mismatches >= 12) begin
      bench_fail("too many mismatches");
    end
  endfunction

  function automatic void check(bit condition, string text);
    if (!condition) begin
      mismatch(text);
    end
  endfunction

  function automatic void bench_fail(string text);
    if (run_over) begin
      return;
    end
    run_over = 1'b1;
    $display("BENCH FAIL: %s (%0d mismatches)", text, mismatches);
    $error("run %s failed", test_name);
    $finish;
  endfunction

  function automatic void note(string text);
    $display("[%0t] %s: %s", $time, test_name, text);
  endfunction

  // wait on core and ring clocks
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // check pass-through pins
  always @(posedge ring_clk) begin : pass_through_check
    if (scan_en_out !== scan_en) begin
      mismatch("scan_en_out differs from scan_en");
    end
    if (test_mode_out !== test_mode) begin
      mismatch("test_mode_out differs from test_mode");
    end
  end

  // bench copy of the core reset synchronizer
  logic core_sync = 1'b1;
  logic core_rst_q = 1'b0;
  bit core_reset_seen = 1'b0;

  // reference models shared by every part of the bench
  qnt_core_model core_model;
  qnt_ring_model dut_registers;
  initial begin : model_setup
    core_model = new();
    dut_registers = new();
  end
