// Scan capture testbench

`timescale 1ns/1ps

module scan_capture_tb;

  // chain order, polarities, clock gates and directed loads of this netlist
  `include "scan_capture_chains.svh"

  localparam int SHIFT = 0;
  localparam int CORE_CAPTURE = 1;
  localparam int RING_CAPTURE = 2;

  // Stop aiming at a flop that was clocked this often without D != SI.
  localparam int ENOUGH_CLOCKS = 24;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic scan_in_ring = 1'b0;
  logic [FUNCTIONAL_BITS-1:0] functional_inputs = '0;
  wire [15:0] scan_out;
  wire scan_out_ring;

  `include "scan_capture_dut.svh"

  // Pins of every scan flop, in chain order from the scan input, and the
  // enables of the clock gates. The simulation slows down with every net
  // read by name, so SI comes from the previous QN through the chain's
  // known inversions and CLK from the clock tree's leaf nets.
  logic [FLOPS-1:0] flop_d;
  logic [FLOPS-1:0] flop_si;
  logic [FLOPS-1:0] flop_clk;
  logic [FLOPS-1:0] flop_qn;
  logic [CLOCK_NETS-1:0] clock_net;
  logic [GATES-1:0] gate_enable;
  `include "scan_capture_pins.svh"

  function automatic bit chain_in(int chain);
    return chain < 16 ? scan_in[chain] : scan_in_ring;
  endfunction

  function automatic bit chain_out(int chain);
    return chain < 16 ? scan_out[chain] : scan_out_ring;
  endfunction

  task automatic sample_flops();
    read_pins();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        // Declared in a static block, so each is set here, not at declaration.
        int flop;
        flop = FIRST[chain] + position;
        flop_si[flop] = (position == 0 ? chain_in(chain) : flop_qn[flop - 1]) ^ SI_POLARITY[flop];
      end
    end
    for (int flop = 0; flop < FLOPS; flop++) begin
      flop_clk[flop] = clock_net[CLOCK_OF[flop]];
    end
  endtask

  // clock edges of each cycle kind
  int phase = SHIFT;
  int core_edges [3];
  int ring_edges [3];

  always @(posedge clk) begin
    core_edges[phase]++;
  end

  always @(posedge ring_clk) begin
    ring_edges[phase]++;
  end

  int least_patterns = 16;
  int most_patterns = 160;
  bit hold_scan_en = 1'b0;
  int dump;
  string dump_path;

  logic [FLOPS-1:0] target;
  logic [FLOPS-1:0] forced;
  logic [FLOPS-1:0] forced_value;
  logic [FLOPS-1:0] loaded;
  logic [FLOPS-1:0] core_d;
  logic [FLOPS-1:0] core_si;
  logic [FLOPS-1:0] ring_d;
  logic [FLOPS-1:0] ring_si;
  logic [FLOPS-1:0] after_core;
  logic [FLOPS-1:0] after_ring;
  logic [FLOPS-1:0] expected_core;
  logic [FLOPS-1:0] expected;
  logic [FLOPS-1:0] differ;
  logic [FLOPS-1:0] gated;
  logic [FLOPS-1:0] core_clocked;
  logic [FLOPS-1:0] ring_clocked;
  logic [FLOPS-1:0] clock_stuck;
  logic [GATES-1:0] core_enable;
  logic [GATES-1:0] ring_enable;
  logic [GROUPS-1:0] directed;
  bit driven [CHAINS][SHIFTS];
  int gate_opened [GATES];
  int group_used [GROUPS];
  int group_missed [GROUPS];

  int pulsed_count [FLOPS];
  int differ_count [FLOPS];
  int gated_count [FLOPS];
  int load_wrong [FLOPS];
  int capture_wrong [FLOPS];
  int unload_wrong [FLOPS];
  int twice_count [FLOPS];
  int stuck_count [FLOPS];
  int pass_wrong = 0;
  int unload_checked = 0;
  int details = 0;

  task automatic note(string kind, int pattern, int flop, string text);
    if (details < 200) begin
      $fdisplay(dump, "mismatch %s %0d %0d %s", kind, pattern, flop, text);
      details++;
    end
  endtask

  // Pulse the chosen clocks at the start of the next cycle. It is called at
  // 3.5 ns into a cycle and returns at the same point of the next one.
  task automatic cycle(bit core, bit ring);
    #1.5;
    clk = core;
    ring_clk = ring;
    #2.5;
    clk = 1'b0;
    ring_clk = 1'b0;
    #1.0;
  endtask

  // Tell whether a flop that never captured D != SI can still get there,
  // by chance or by a directed load that has not failed twice.
  function automatic bit pending(int flop);
    return differ_count[flop] == 0 && pulsed_count[flop] < ENOUGH_CLOCKS
           && (GROUP_OF[flop] < 0 || group_missed[GROUP_OF[flop]] < 2);
  endfunction

  // Pick the directed loads for the next pattern. Groups with pending flops
  // go first, those directed least often ahead, each as long as its values
  // agree with the ones already taken.
  task automatic direct();
    logic [GROUPS-1:0] needed;
    needed = '0;
    forced = '0;
    forced_value = '0;
    directed = '0;
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (GROUP_OF[flop] >= 0 && pending(flop)) begin
        needed[GROUP_OF[flop]] = 1'b1;
      end
    end
    for (int uses = 0; uses <= most_patterns; uses++) begin
      for (int group = 0; group < GROUPS; group++) begin
        // Declared in a static block, so each is set here, not at declaration.
        bit agrees;
        if (needed[group] && !directed[group] && group_used[group] == uses) begin
          agrees = 1'b1;
          for (int entry = GROUP_FIRST[group]; entry < GROUP_FIRST[group + 1]; entry++) begin
            if (forced[GROUP_FLOP[entry]] && forced_value[GROUP_FLOP[entry]] != GROUP_VALUE[entry]) begin
              agrees = 1'b0;
            end
          end
          if (agrees) begin
            for (int entry = GROUP_FIRST[group]; entry < GROUP_FIRST[group + 1]; entry++) begin
              forced[GROUP_FLOP[entry]] = 1'b1;
              forced_value[GROUP_FLOP[entry]] = GROUP_VALUE[entry];
            end
            directed[group] = 1'b1;
            group_used[group]++;
          end
        end
      end
    end
  endtask

  // Shift the next load in and the last capture out, at the tester rate.
  task automatic shift(int pattern, bit unload);
    for (int index = 0; index < FUNCTIONAL_BITS; index++) begin
      functional_inputs[index] = 1'($urandom);
    end
    for (int step = 0; step < SHIFTS; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        // Declared in a static block, so each is set here, not at declaration.
        int length;
        int position;
        int flop;
        bit seen;
        length = LENGTH[chain];
        seen = chain_out(chain);

        // compare what leaves the chain
        if (step < length) begin
          if (unload) begin
            flop = FIRST[chain] + length - 1 - step;
            unload_checked++;
            if (seen != (expected[flop] ^ UNLOAD_POLARITY[flop])) begin
              unload_wrong[flop]++;
              note("unload", pattern - 1, flop, $sformatf("expected=%b unloaded=%b", expected[flop],
                                                          seen ^ UNLOAD_POLARITY[flop]));
            end
          end
        end else if (seen != (driven[chain][step - length] ^ PASS_POLARITY[chain])) begin
          pass_wrong++;
        end

        // drive the bit that ends at its place after the last shift
        position = SHIFTS - 1 - step;
        flop = FIRST[chain] + position;
        if (position < length && forced[flop]) begin
          driven[chain][step] = forced_value[flop] ^ LOAD_POLARITY[flop];
        end else begin
          driven[chain][step] = 1'($urandom);
        end
        if (chain < 16) begin
          scan_in[chain] = driven[chain][step];
        end else begin
          scan_in_ring = driven[chain][step];
        end
        if (position < length) begin
          target[flop] = driven[chain][step] ^ LOAD_POLARITY[flop];
        end
      end
      cycle(1'b1, 1'b1);
    end
  endtask

  // Capture with clk alone, then with ring_clk alone, with scan_en low.
  task automatic capture(int pattern, bit core_reset, bit ring_reset);
    string resets;
    int core_pulsed;
    int ring_pulsed;
    int differ_total;
    int gated_total;
    int wrong;

    scan_en = hold_scan_en;
    rst_n = !core_reset;
    ring_rst_n = !ring_reset;
    core_edges = '{0, 0, 0};
    ring_edges = '{0, 0, 0};

    // Sample the flop pins half a nanosecond before each capture edge and
    // in the middle of each clock pulse. A clock pin that is high between
    // the pulses is stuck.
    #1.0;
    sample_flops();
    sample_gates();
    loaded = flop_qn;
    core_d = flop_d;
    core_si = flop_si;
    core_enable = gate_enable;
    clock_stuck = flop_clk;

    // first capture cycle, clk only
    phase = CORE_CAPTURE;
    #0.5;
    clk = 1'b1;
    #1.25;
    sample_flops();
    core_clocked = flop_clk;
    #1.25;
    clk = 1'b0;
    #1.0;
    sample_flops();
    clock_stuck |= flop_clk;
    #1.0;

    // second capture cycle, ring_clk only
    sample_flops();
    sample_gates();
    after_core = flop_qn;
    ring_d = flop_d;
    ring_si = flop_si;
    ring_enable = gate_enable;
    clock_stuck |= flop_clk;
    phase = RING_CAPTURE;
    #0.5;
    ring_clk = 1'b1;
    #1.25;
    sample_flops();
    ring_clocked = flop_clk;
    #1.25;
    ring_clk = 1'b0;
    #0.5;
    phase = SHIFT;
    sample_flops();
    after_ring = flop_qn;
    clock_stuck |= flop_clk;
    scan_en = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #0.5;

    if (core_edges[CORE_CAPTURE] != 1 || core_edges[RING_CAPTURE] != 0
        || ring_edges[CORE_CAPTURE] != 0 || ring_edges[RING_CAPTURE] != 1) begin
      $display("scan_capture: FAIL pattern %0d, clk rose %0d and %0d times, ring_clk %0d and %0d times in the two capture cycles",
               pattern, core_edges[CORE_CAPTURE], core_edges[RING_CAPTURE], ring_edges[CORE_CAPTURE],
               ring_edges[RING_CAPTURE]);
      $fatal(1, "scan_capture: capture clocks out of order");
    end

    // A clocked flop shows its D inverted on QN, a flop behind a closed
    // gate keeps its loaded value.
    expected_core = (core_clocked & ~core_d) | (~core_clocked & loaded);
    expected = (ring_clocked & ~ring_d) | (~ring_clocked & expected_core);
    differ = (core_clocked & (core_d ^ core_si)) | (ring_clocked & (ring_d ^ ring_si));
    gated = ~(core_clocked | ring_clocked);
    core_pulsed = $countones(core_clocked);
    ring_pulsed = $countones(ring_clocked);
    differ_total = $countones(differ);
    gated_total = $countones(gated);

    // count the gates that opened
    for (int gate = 0; gate < GATES; gate++) begin
      gate_opened[gate] += int'(GATE_RING[gate] ? ring_enable[gate] : core_enable[gate]);
    end

    // A directed load misses when its gate stays closed, or its flop
    // captures D == SI. Resets in capture void the prediction.
    for (int group = 0; group < GROUPS; group++) begin
      // Declared in a static block, so each is set here, not at declaration.
      int gate;
      bit hit;
      gate = GROUP_GATE[group];
      if (gate >= 0) begin
        hit = GATE_RING[gate] ? ring_enable[gate] : core_enable[gate];
      end else begin
        hit = differ[GROUP_MEMBER[group]];
      end
      if (directed[group] && !hit && !core_reset && !ring_reset) begin
        group_missed[group]++;
        $display("scan_capture: pattern %0d, directed load %0d missed", pattern, group);
      end
    end

    wrong = 0;
    for (int flop = 0; flop < FLOPS; flop++) begin
      pulsed_count[flop] += int'(!gated[flop]);
      differ_count[flop] += int'(differ[flop]);
      gated_count[flop] += int'(gated[flop]);
      twice_count[flop] += int'(core_clocked[flop] & ring_clocked[flop]);
      stuck_count[flop] += int'(clock_stuck[flop]);
      if (loaded[flop] != target[flop]) begin
        load_wrong[flop]++;
        note("load", pattern, flop, $sformatf("target=%b loaded=%b", target[flop], loaded[flop]));
      end
      if (after_core[flop] != expected_core[flop] || after_ring[flop] != expected[flop]) begin
        capture_wrong[flop]++;
        wrong++;
        note("capture", pattern, flop,
             $sformatf("D=%b SI=%b at the clk edge, D=%b SI=%b at the ring_clk edge, clocked=%b%b, QN loaded=%b expected=%b got=%b",
                       core_d[flop], core_si[flop], ring_d[flop], ring_si[flop], core_clocked[flop],
                       ring_clocked[flop], loaded[flop], expected[flop], after_ring[flop]));
      end
    end

    resets = "";
    if (core_reset) begin
      resets = {resets, ", rst_n low"};
    end
    if (ring_reset) begin
      resets = {resets, ", ring_rst_n low"};
    end
    $display("scan_capture: pattern %0d%s, %0d directed loads, %0d flops clocked by clk and %0d by ring_clk, %0d with D != SI, %0d behind closed gates, %0d wrong",
             pattern, resets, $countones(directed), core_pulsed, ring_pulsed, differ_total, gated_total, wrong);
  endtask

  function automatic bit any_pending();
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (pending(flop)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    int patterns;

    if ($value$plusargs("least_patterns=%d", least_patterns)) begin
    end
    if ($value$plusargs("most_patterns=%d", most_patterns)) begin
    end
    hold_scan_en = $test$plusargs("hold_scan_en");
    if (!$value$plusargs("dump=%s", dump_path)) begin
      $fatal(1, "scan_capture: no +dump file");
    end
    dump = $fopen(dump_path, "w");
    $display("scan_capture: %0d flops, %0d clock gates, %0d shifts per load, %0d to %0d patterns", FLOPS, GATES,
             SHIFTS, least_patterns, most_patterns);

    // Every fourth pattern has both resets low in capture, and two in eight
    // have one of them low. Patterns go on until no flop that never
    // captured D != SI can get there.
    // groups without a directed load rely on chance
    for (int group = 0; group < GROUPS; group++) begin
      if (GROUP_FIRST[group] == GROUP_FIRST[group + 1]) begin
        group_missed[group] = 2;
      end
    end

    patterns = 0;
    while (patterns < least_patterns || (patterns < most_patterns && any_pending())) begin
      direct();
      shift(patterns, patterns > 0);
      capture(patterns, patterns % 4 == 1 || patterns % 8 == 3, patterns % 4 == 1 || patterns % 8 == 7);
      patterns++;
    end

    // unload the last capture
    forced = '0;
    shift(patterns, 1'b1);
    $display("scan_capture: %0d patterns, %0d bits unloaded, %0d wrong bits passed through the chains",
             patterns, unload_checked, pass_wrong);
    if (pass_wrong != 0) begin
      $display("scan_capture: FAIL %0d bits passed through a chain changed", pass_wrong);
    end

    $fdisplay(dump, "patterns %0d", patterns);
    for (int gate = 0; gate < GATES; gate++) begin
      $fdisplay(dump, "gate %0d %0d", gate, gate_opened[gate]);
    end
    for (int group = 0; group < GROUPS; group++) begin
      $fdisplay(dump, "group %0d %0d %0d", group, group_used[group], group_missed[group]);
    end
    for (int flop = 0; flop < FLOPS; flop++) begin
      $fdisplay(dump, "flop %0d %0d %0d %0d %0d %0d %0d %0d %0d", flop, pulsed_count[flop], differ_count[flop],
                gated_count[flop], load_wrong[flop], capture_wrong[flop], unload_wrong[flop], twice_count[flop],
                stuck_count[flop]);
    end
    $fclose(dump);
    $display("scan_capture: simulation done");
    $finish;
  end

endmodule
