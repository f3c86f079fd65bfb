CI run on a clean clone
=======================

The CI run on a clean clone of commit 7232999 (``make ci``) ran
``signoff run signoff/qnt.toml --only lock,design,bench,mutants``. The
testbench runs under Verilator as sign-off builds it, ten runs with
``+period_ns`` of the core clock:

.. code-block:: text

   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        14 of 14 items passed, 531 s
   PASS  mutants      2 of 2 items passed, 872 s
   survivor 95 (control): rtl/qnt_select.sv:365: u_select.valid_2 stuck at 1 in 'valid_2 & cu_last_2'
   survivor 100 (control): rtl/qnt_lane.sv:32: g_lane[0].u_lane.rst stuck at 0 as the condition of 'valid_q <= '0;'
   figures: bench_cycles_per_candidate=128 bench_4x4_one_cycles_per_block=5 bench_4x4_four_cycles_per_block=17
            bench_8x8_one_cycles_per_block=8 bench_8x8_four_cycles_per_block=32 bench_16x16_one_cycles_per_block=32

Every run passes, so every directed case and review scenario that the runs
hold passes on the RTL. Mutants: 30 of 30 over all modules and 18 of 20 in
control logic. Run 005 gives why the two survivors are hard to reach. The
bench build takes most of the 531 s, because Verilator builds the larger
ties run slowly on a loaded machine. Coverage was not run.

The rest of ``make ci`` on the same clone took the design through synthesis
(70,593 cells), its proof, the flow to placement with the port buffers and
pin widths of commit 054c5e0, the proof of the placed netlist, the floorplan
check, the slack check and the early sign-off checks, 25 min 47 s in all:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 18
   check: pass utilization: 61.78 % of the core at the start (target 62 +- 1)
   check: placed utilization 62.46 %
   check: pass aspect: die 265.572 x 166.050 um, 1.599 to 1 (target 1.60 +- 0.05)
   check: pass macro_rows: pairs in MY/R0 south and R180/MX north, pins facing 10.80 um channels
   report: 77183 logic cells, LVT 29910, RVT 43402, SLVT 3871 (5.0 %)
   check_slack: place_setup slack 19.3 ps, met
   check_slack: place_hold slack 20.5 ps, met
   PASS  exceptions   3 of 3 items passed, 367 s
   PASS  constrained  19 of 19 items passed, 368 s
   PASS  sdc          23 of 23 items passed, 369 s

The placed setup slack was +29.2 ps before global routing; the check reads
the global-route figure, which comes last. In shift mode the same placement
gave +414.5 ps (``FLOW_SDC=constraints/qnt_shift.sdc``,
``flow/report_place.tcl``).
