Four-state reset check on the netlists
======================================

The four-state reset check of run 009 simulated the RTL with idle inputs.
An ``if`` on an unknown value takes one branch in simulation instead of
spreading the unknown, so the check passed on a copy of the RTL with a reset
removed, and it could not fail on the faults that it exists for.

Cause and fix
-------------

Commit d034ed6 runs the check on the synthesized netlist and on the routed
netlist, each from an unknown state with the kit's cell models, where every
unknown reaches the outputs as gates carry it. It offers traffic on every
input during each reset and from the first cycle after it: coefficient
beats with ``coef_valid`` high, ring packets at 80% valid, configuration and
weight writes. Its 64 rounds reset the core alone, the ring alone and both,
in several orders and in mid-traffic. It fails when ``coef_ready``,
``res_valid``, ``lvl_valid`` or ``ring_out_valid`` is unknown once its reset
has acted or offers a transfer while its logic is in reset, when
``scan_en_out`` or ``test_mode_out`` differs from its input, or when the
data under a valid is unknown. ``make check-reset-x-fault`` rewrites a copy
of the synthesized netlist so that the ``phase`` flop of the core loads its
D input without the core reset, and passes only if the check fails on it.

Both runs below come from run 012 (commit 9cec535, ``make own-checks``
inside ``make signoff``), on the netlists of the signed-off layout.

Passing run, synthesized and routed netlists
--------------------------------------------

.. code-block:: text

   check: 321 core reset entries, 181 in a level stream, 263 within a block
   check: east: 1237 records (836 coded, 39 with res_error), 6294 level beats in 773 streams
   check: ring: 7711 packets in, 6999 out, 477 configuration writes and 57 weight words accepted
   check: ring: 257 ring reset entries, 204 with a packet leaving, ring_out_valid 1 in 0 first reset cycles
   check: PASS no control output is unknown once its reset has acted, none offers a transfer in reset
   check: PASS synthesized netlist
   check: PASS routed netlist

Each netlist took 4 to 6 s of simulation, and both gave the same counts.

Failing run, a copy without one reset
-------------------------------------

.. code-block:: text

   check: fault: AND2x2_ASAP7_75t_R _098880_ pin B tied to 1'b1 (was _030538_, inverted core reset)
   check: fault: phase$_DFF_P_ loads its D input without the core reset
   check: res_valid is unknown (x) at 78.858 ns, first case
   check: lvl_valid is unknown (x) at 81.554 ns, first case
   check: coef_ready is unknown (x) at 142.888 ns, first case
   check: FAIL 9724 failed samples of control outputs, the traffic stalled, so not every reset came in mid-traffic
   check: PASS the reset check fails on the copy without the reset of phase

.. list-table::
   :header-rows: 1

   * - Check
     - Run 009 (RTL)
     - This run (netlists)
   * - Good design
     - PASS
     - PASS on both netlists
   * - Copy with one reset removed
     - PASS (could not fail)
     - FAIL, 9,724 failed samples

What it does not cover
----------------------

* Some removed resets cannot be seen at the ports. Without their reset,
  ``u_east.res_valid_q``, ``u_coef_in.ready_q`` and ``u_ring.in_valid``
  still pass, because their D inputs come from logic that is itself reset,
  so they clear in any reset of two cycles or more. That is why the failing
  case uses ``phase``. Removing the reset of ``cfg_taken``,
  ``u_east.queue_wp[0]``, ``u_east.cur_used[0]``, ``u_coef_in.in_block``,
  ``u_ring.state[0]`` or ``u_ring.bank_reg`` was caught in trial runs;
  ``u_ring.state[1]`` was not, most likely because the rewrite removed only
  part of its reset.
* The simulation has no delays (``-nospecify``), and the LVT and SLVT cells
  take the RVT cells' models, which have the same function.
* The SRAM contents are loaded by the testbench once both domains are in
  reset, so their power-up contents are outside the check.
* ``scan_out`` and ``scan_out_ring`` are printed only, data outputs are
  checked only under their valid, ``test_mode`` at 1 is not run, and blocks
  go up to 16x16.
