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

  // one data line of a case file, split into words
  class tb_case_line;
    string file;
    int number;
    string words [$];

    // join the words from one column on, for a label or a note
    function string rest(int first);
      string text;
      text = "";
      /*verilator unroll_disable*/
      for (int i = first; i < words.size(); i++) begin
        text = (i == first) ? words[i] : {text, " ", words[i]};
      end
      return text;
    endfunction
  endclass

  // split a line at spaces and tabs, dropping a comment from # on
  function automatic void case_split(string text, ref string words [$]);
    string word;
    byte character;
    words.delete();
    word = "";
    /*verilator unroll_disable*/
    for (int i = 0; i <= text.len(); i++) begin
      character = (i < text.len()) ? text.getc(i) : 8'h20;
      if (character == "#") begin
        character = 8'h20;
        i = text.len();
      end
      if (character == 8'h20 || character == 8'h09 || character == 8'h0A || character == 8'h0D) begin
        if (word.len() > 0) begin
          words.push_back(word);
        end
        word = "";
      end else begin
        word = $sformatf("%s%c", word, character);
      end
    end
  endfunction

  // read the data lines of a case file, the run failing if it is missing or empty
  // The runs start in the project's root, so the path is taken from there.
  function automatic void case_load(string name, ref tb_case_line lines [$]);
    tb_case_line line;
    string path;
    string text;
    int handle;
    int number;
    lines.delete();
    path = {"tests/cases/", name};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      bench_fail($sformatf("case file %s is missing", path));
      return;
    end
    number = 0;
    while ($fgets(text, handle) > 0) begin
      number++;
      line = new();
      line.file = path;
      line.number = number;
      case_split(text, line.words);
      if (line.words.size() > 0) begin
        lines.push_back(line);
      end
    end
    $fclose(handle);
    if (lines.size() == 0) begin
      bench_fail($sformatf("case file %s holds no data lines", path));
      return;
    end
    note($sformatf("read %0d lines of %s", lines.size(), path));
  endfunction

  // fail the run on a line that does not parse
  function automatic void case_fail(tb_case_line line, string text);
    bench_fail($sformatf("%s line %0d does not parse: %s", line.file, line.number, text));
  endfunction

  // check the number of columns of a line without a label
  function automatic bit case_columns(tb_case_line line, int count);
    if (line.words.size() != count) begin
      case_fail(line, $sformatf("%0d columns, expected %0d", line.words.size(), count));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // read one column as a decimal or 0x hexadecimal integer
  function automatic bit case_int(tb_case_line line, int column, output longint value);
    string word;
    byte character;
    int position;
    int base;
    int digit;
    bit negative;
    value = 0;
    if (column >= line.words.size()) begin
      case_fail(line, $sformatf("column %0d is missing", column + 1));
      return 1'b0;
    end
    word = line.words[column];
    position = 0;
    negative = 1'b0;
    base = 10;
    if (word.getc(0) == "-") begin
      negative = 1'b1;
      position = 1;
    end
    if (word.len() > position + 2 && word.getc(position) == "0" && word.getc(position + 1) == "x") begin
      base = 16;
      position += 2;
    end
    if (position >= word.len() || word.len() > position + 12) begin
      case_fail(line, $sformatf("column %0d (%s) is not a number", column + 1, word));
      return 1'b0;
    end
    /*verilator unroll_disable*/
    for (int i = position; i < word.len(); i++) begin
      character = word.getc(i);
      if (character >= "0" && character <= "9") begin
        digit = int'(character) - 48;
      end else if (base == 16 && character >= "a" && character <= "f") begin
        digit = int'(character) - 87;
      end else if (base == 16 && character >= "A" && character <= "F") begin
        digit = int'(character) - 55;
      end else begin
        case_fail(line, $sformatf("column %0d (%s) is not a number", column + 1, word));
        return 1'b0;
      end
      value = value * base + digit;
    end
    if (negative) begin
      value = -value;
    end
    return 1'b1;
  endfunction

  // read several integer columns in a row
  function automatic bit case_ints(tb_case_line line, int first, int count, ref longint values [$]);
    longint value;
    values.delete();
    /*verilator unroll_disable*/
    for (int i = 0; i < count; i++) begin
      if (!case_int(line, first + i, value)) begin
        return 1'b0;
      end
      values.push_back(value);
    end
    return 1'b1;
  endfunction

  // check a separator column
  function automatic bit case_separator(tb_case_line line, int column);
    if (column >= line.words.size() || line.words[column] != ":") begin
      case_fail(line, $sformatf("expected ':' in column %0d", column + 1));
      return 1'b0;
    end
    return 1'b1;
  endfunction
