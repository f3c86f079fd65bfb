Mutants
=======

``signoff run signoff/qnt.toml --only mutants`` draws 30 mutants over all
modules and 20 more in control logic; the bars are 85% and 70%.

The first run, on the testbench of commit 7f033d8 with the directed QP cases
not yet written, caught 25 of 30 (83.3%) and 15 of 20 in control logic. Its
survivors over all modules were an inverted ``armed`` bit in the crossing
receiver, the sign bit of an above-neighbour QP read from the map, bit 2 of
a lambda multiple in selection, bit 16 of a stored partial cost, and one
error bit of lane 4. The last three change a cost by a few units, which is
visible only when two candidates' costs nearly tie.

The directed QP cases and the generator change of commit 64139ee (fewer
error blocks, so more levels compared) caught the partial-cost and lane
survivors. The CI run on a clean clone then gave:

.. code-block:: text

   PASS  bench        13 of 13 items passed, 171 s
   survivor 0 (all): rtl/qnt_cfg_rx.sv:40: u_cfg_rx.armed inverted in 'req_sync & armed'
   survivor 1 (all): rtl/qnt_qp_tracker.sv:61: bit 6 of 'qp_map[r][c] & ...' stuck at 0
   survivor 22 (all): bit 0 of a constant inverted in 'memwr_v2' (u_select.u_tracker.qp_map)
   survivor 27 (all): bit 2 of 'RATE_W'(cfg_lambda) * RATE_W'(CLASS_BITS[n])' stuck at 1
   survivor 92 (control): rtl/qnt_cfg_rx.sv:53: u_cfg_rx.xfer_ack stuck at 0
   survivor 95 (control): rtl/qnt_select.sv:365: u_select.valid_2 stuck at 1
   survivor 100 (control): rtl/qnt_lane.sv:32: lane reset stuck at 0 for valid_q
   survivor 108 (control): rtl/qnt_sync2.sv:15: u_ring.u_sync_ack.stage1 stuck at 0
   survivor 109 (control): rtl/qnt_qp_tracker.sv:159: write_columns[3] stuck at 1

That is 26 of 30 (86.7%) and 15 of 20 (75%), both over their bars.

Better tests followed for every survivor (commit of the ties run): a run
that sets lambda so the two cheapest candidates of a block lie within 2
cost units of each other, CTUs of negative QPs and a CU order that shows a
spill into a map column, short core resets while a weight word crosses,
and a bound on how long the crossing stays busy. On a copy of the
configuration with the ties run listed, the check gave 30 of 30 over all
modules and 18 of 20 in control logic (935 s). Two survive:

* ``valid_2`` stuck at 1 in the QP map's write enable rewrites the last
  decided CU's area with the same group QP, which changes nothing at the
  ports, and a core reset clears both the QP and the map.
* The lane's ``valid_q`` losing its reset leaves stale valids in the lane
  pipeline, but they drain within about 12 cycles, while ``coef_ready``
  stays low far longer after a core reset until the configuration has
  crossed again.
