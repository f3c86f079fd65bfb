Release 1.4
===========

Run 023 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
commit 6adfb8d, with an empty build folder, started 03:45 and ended with
exit 0 after 7,043 s (117.4 min). It rebuilt release 1.0 from its frozen RTL and
scripts and signed it off again with its released configuration (``func``
and ``shift``), ran the project's own checks on it, made the ECOs of
releases 1.1 to 1.4 in turn, each on the routed layout of the one before,
signed release 1.4 off in ``func``, ``shift`` and ``capture`` with
``signoff/qnt_1_4.toml``, ran the project's own checks on it, and built the
views of release 1.0 and of release 1.4 with their checks. CI on the same
commit ran beside its first 16 minutes and passed in 971 s.

.. code-block:: text

   SIGNOFF PASS qnt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN qnt-1.4 (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, record

Release 1.4's verdict is open on the three rows of ``signoff/pending``, each
a count of the command that is not the layout's: the frozen check takes the
72 new V1 vias as changes of M1, and the goals count the three tie cells of
the revision field that gain a net as added and the three that lose one as
removed. ``make eco14-masks`` stands in for both and passes: the GDS
comparison finds V1 to M7 changed and M1, M8, M9 and every base layer
unchanged, and all 583,927 placed cells keep their name, master, place and
orientation. Release 1.4 is therefore not signed off in full.

The layout is byte-identical to run 022's final one (final.def md5
56c8434e), and its start to run 020's release 1.3 (md5 d20e90aa). Every
figure of sign-off's report equals run 022's but the simulation time.
``runs/signoff.csv`` gains the rows of ``qnt-1.4``; release 1.0's rows are
written again unchanged.

.. list-table::
   :header-rows: 1

   * - Step
     - Started
     - Took
   * - Synthesis and layout of release 1.0
     - 03:45
     - 4.3 min
   * - Sign-off of release 1.0 (``qnt``) and its own checks
     - 03:50
     - 24 min
   * - Syntheses of releases 1.1 and 1.4, the four ECOs
     - 04:13
     - 1 min (release 1.4's ECO 14 s)
   * - Sign-off of release 1.4 (``qnt-1.4``)
     - 04:15
     - 21.6 min
   * - Own checks on release 1.4
     - 04:36
     - 12 min
   * - Views of release 1.0 and their checks
     - 04:48
     - 25 min
   * - Views of release 1.4 and their checks
     - 05:13
     - 32 min

.. list-table:: Release 1.4 against release 1.3 (run 020), ps at SS / TT / FF
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - func setup
     - +17.2 / +132.0 / +172.0
     - +17.2 / +131.6 / +171.3
   * - func and shift hold
     - +34.0 / +21.3 / +14.2
     - +34.0 / +21.3 / +14.2
   * - shift setup
     - +354.1 / +466.9 / +524.0
     - +354.0 / +466.8 / +524.0
   * - capture setup
     - +61.1 / +109.9 / +135.4
     - +61.1 / +109.9 / +135.4
   * - capture hold
     - +34.0 / +21.3 / +14.0
     - +34.0 / +21.3 / +14.0
   * - ``ring_clk`` insertion and skew at SS (own check)
     - 171.3, 12.2 over 1,565 registers
     - 171.4, 12.3 over 1,573 registers
   * - Boundary, worst arc in ``capture``
     - 9.6 / 6.3 / 4.8
     - 8.9 / 6.3 / 4.8
   * - Placed cells, cell area, utilization
     - 86,540, 13,280.9 um2, 64.19%
     - the same
   * - Power, IR drop at SS
     - 141.65 mW, 1.63%
     - 141.66 mW, 1.63%

The worst paths are release 1.3's in every mode and corner. The two that
lose margin, ``u_reset_core.stage2_n`` to ``lvl_valid`` at TT and FF and
``u_ring.xfer_is_weight`` to ``u_cfg_rx.wt_valid`` in shift at SS, pass
beside new wires and are listed in run 022.

.. list-table:: Own checks of release 1.4 in run 023
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset, synthesized and routed netlists
     - both pass; 257 reads of 0x03 right after a ring release return 0;
       the copy without one reset fails
   * - clock tree, ``clk`` and ``ring_clk``
     - 218.2 ps and 26.8 ps; 171.4 ps and 12.3 ps, within 380 and 60 ps
   * - pass-through
     - ``scan_en_out`` 170.9 ps, ``test_mode_out`` 97.3 ps, within 250 ps;
       fails at 150 ps
   * - scan shift, scan capture
     - every chain shifts; 17,887 flops in 29 patterns; both capture
       fault cases fail
   * - spare check
     - 42 cells used as planned, revision 0x14; six failing cases fail
       where they must
   * - testbench on the routed netlist
     - ``malformed`` and ``error_addr`` pass, ID 514e5414; on release
       1.3's netlist both fail on the ID and ``ERROR_ADDR`` alone
   * - masks, cells, nets
     - V1 to M7 change, base layers and M1, M8, M9 do not; 583,927 cells
       unchanged; 82 nets differ, exactly the change's list; every
       failing case fails
   * - views
     - models within 10 ps of flat timing at every corner (worst 3.3 /
       1.9 / 1.6 ps in ``func``, 8.9 / 6.3 / 4.8 ps in ``capture``), and a
       model with one arc moved 20 ps fails; the views' netlist and SPEF
       within 1 ps of sign-off's 18 figures; abstract against the GDS and
       its failing case; two copies abutted, seam hold +159.1 ps at FF;
       chain description as the netlist, 8 non-scan cells, three failing
       cases

Not run here: the proof of release 1.4's routed netlist (``make
eco14-equiv``), which runs in CI and passed there, and the detour trial of
run 021.
