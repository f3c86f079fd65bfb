// Workload activity window

`timescale 1ns/1ps

module power_tb;

  qnt_tb bench ();

  string saif_file;
  realtime window_start;

  // Dump from the first measured beat. The simulator's SAIF counts toggles
  // from here on but credits the time before it to each net's first value,
  // and it ignores $dumpoff, so the run's own end closes the window.
  initial begin : window
    if (!$value$plusargs("saif=%s", saif_file)) begin
      saif_file = "activity.saif";
    end
    @(posedge bench.measure_beats);
    window_start = $realtime;
    $display("power: window start %0.3f ns", window_start);
    $dumpfile(saif_file);
    $dumpvars(0, bench.dut);
    @(negedge bench.measure_beats);
    $display("power: window end %0.3f ns, %0d core cycles", $realtime, bench.core_cycle);
  end

  final begin
    $display("power: run end %0.3f ns", $realtime);
  end

endmodule
