// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  // chain lengths and cycle count of this netlist
  `include "scan_shift_chains.svh"

  localparam int CHAINS = 17;
  localparam real HALF_PERIOD = 2.5;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic scan_in_ring = 1'b0;
  wire [15:0] scan_out;
  wire scan_out_ring;

  // the stitched netlist, every other input held low
  `include "scan_shift_dut.svh"

  // both clocks at the shift rate, in phase
  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) ring_clk = ~ring_clk;

  bit pattern [CHAINS][CYCLES];
  bit observed [CHAINS][CYCLES];
  int failures = 0;

  function automatic bit chain_out(int chain);
    return chain < 16 ? scan_out[chain] : scan_out_ring;
  endfunction

  initial begin
    // draw a pattern for every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = 1'($urandom);
      end
    end
    $display("scan_shift: shifting %0d cycles through %0d chains", CYCLES, CHAINS);

    // Drive and sample while the clocks are low. The lockup latches open
    // then, so the outputs show the last flop of each chain.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = chain_out(chain);
      end
      for (int chain = 0; chain < 16; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      scan_in_ring = pattern[16][cycle];
      if (cycle % 1000 == 0) begin
        $display("scan_shift: cycle %0d", cycle);
      end
    end

    // Each flop has only QN and the next takes it on SI, so a chain of L
    // flops gives its input back L cycles later, inverted when L is odd.
    for (int chain = 0; chain < CHAINS; chain++) begin
      // Declared in a static block, so each is set here, not at declaration.
      int length;
      int wrong;
      int first_wrong;
      bit expected;
      length = LENGTH[chain];
      wrong = 0;
      first_wrong = -1;
      for (int cycle = length; cycle < CYCLES; cycle++) begin
        expected = pattern[chain][cycle - length] ^ length[0];
        if (observed[chain][cycle] !== expected) begin
          wrong++;
          if (first_wrong < 0) begin
            first_wrong = cycle;
          end
        end
      end
      if (wrong == 0) begin
        $display("scan_shift: pass %s, %0d flops, %0d bits compared", NAME[chain], length, CYCLES - length);
      end else begin
        $display("scan_shift: FAIL %s, %0d flops, %0d of %0d bits wrong, first at cycle %0d",
                 NAME[chain], length, wrong, CYCLES - length, first_wrong);
        failures++;
      end
    end

    if (failures != 0) begin
      $fatal(1, "scan_shift: %0d chains do not shift", failures);
    end
    $display("scan_shift: PASS every chain shifts");
    $finish;
  end

endmodule
