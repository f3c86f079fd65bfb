Capture mode on release 1.1, and the second ECO
===============================================

Run 015 timed release 1.1's routed layout in the new ``capture`` mode,
found why it missed, and built and tried the second ECO that release 1.2
ships. It is a set of sign-off runs with ``--only`` and of ECO trials on a
development build, not a release run.

Capture on release 1.1 as it stood
----------------------------------

``signoff run --only timing,crossings`` with the first draft of
``constraints/qnt_capture.sdc`` on release 1.1's layout (the capture mode
added to a copy of release 1.1's configuration; 1,199 s, SIGNOFF FAIL).
The draft timed ``scan_en`` and ``rst_n`` against ``clk`` alone and checked
the crossings' hold at the shared edge, with no exception.

.. code-block:: text

   FAIL  crossings    7 of 8 items passed
         fail unlisted/capture: rst_n (clk) to u_ring.u_sync_core_reset.stage1 (ring_clk)
   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   FAIL  slack        51 of 54 items passed
         fail hold/capture/SS: -0.018377 ns, scan_en to g_lane[0].u_lane.product_high_2[21]$_DFF_P_/SE; 71 of 55419 endpoints miss
         fail hold/capture/TT: -0.015294 ns, u_ring.g_weight[1].sub_word[10]$_DFF_P_/QN to u_cfg_rx.wt_data[42]$_DFF_P_/D; 253 miss
         fail hold/capture/FF: -0.022178 ns, u_ring.g_weight[1].sub_word[10]$_DFF_P_/QN to u_cfg_rx.wt_data[42]$_DFF_P_/D; 685 miss
   FAIL  sdc          31 of 33 items passed
         fail input_delay/capture: ring_rst_n, rst_n, scan_en: no [[timing.port]] gives input_ns
         fail output_delay/capture: scan_en_out: no [[timing.port]] gives output_ns
   PASS  parasitics, corners, exceptions, constrained, clocks

Worst slack of the capture mode, ps, sign-off extraction:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - +55.2, ``scan_en`` to ``scan_en_out``
     - -18.4, ``scan_en`` to the SE of ``g_lane[0].u_lane.product_high_2[21]``
   * - TT
     - +102.3, the same
     - -15.3, ``u_ring.g_weight[1].sub_word[10]`` to ``u_cfg_rx.wt_data[42]``
   * - FF
     - +128.2, the same
     - -22.2, the same

The hold misses by startpoint:

.. list-table::
   :header-rows: 1

   * - Corner
     - Crossing registers of the ring
     - ``scan_en``
     - ``ring_rst_n``
   * - SS
     - 69 (``g_weight`` sub-words)
     - 1, -18.4 ps
     - 1, -5.2 ps
   * - TT
     - 251
     - 1, -12.7 ps
     - 1, -5.9 ps
   * - FF
     - 683 (``xfer_config`` 422, sub-words 254, ``xfer_weight_addr`` 6,
       ``xfer_req`` 1)
     - 1, -11.2 ps
     - 1, -8.8 ps

Diagnosis:

* The crossings' misses are at the edge that both clocks share in the
  timer's waveform. The procedure never pulses the two clocks in one cycle
  with ``scan_en`` at 0, so the source's launching edge is, for the
  receiver, the last load edge, at which it takes its scan input. The
  constraints now say so with a hold multicycle from the listed crossing
  registers (specification, section Timing exceptions); setup keeps the
  one period. Not a layout fault.
* ``scan_en`` hangs straight on one scan enable: the port's net drives a
  ``BUFx3`` of the enable tree, the two cells toward ``scan_en_out`` and
  the SE pin of ``g_lane[0].u_lane.product_high_2[21]``, left there when a
  repair of the flow split the net. Every other scan enable has at least
  +113.2 ps of hold at SS. The same pin fails the port buffer rule, which
  applies because ``scan_en`` switches in ``capture``.
* ``u_reset_ring.stage1_n`` stands beside its pin, as a first stage should,
  and ``capture`` times the pin as data. ``u_reset_core.stage1_n`` kept
  only +4.0 ps at FF.
* ``rst_n`` reaches the ring's synchronizer of the core reset through the
  bypass: a reset crossing in ``capture``, listed with modes
  ``["capture"]``.
* The sdc check needs a budget entry for each port that only ``capture``
  times; the configuration states the specification's budgets.

The second ECO
--------------

``eco/eco_1_2.tcl`` puts a hold cell in front of the three pins. Its
targets (3 cells, 6 nets, none moved or removed) were set from this plan
in ``signoff/qnt_1_2.toml`` before its first sign-off run. Trials on a
development build, each from release 1.1's routed database:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Cells chosen
     - Outcome
   * - 1
     - each cell at the mean of all pins of its input net
     - ``HB1xp67``, ``HB2xp67``, ``HB1xp67``
     - 2 slew violations of 409 and 412 ps (limit 320): the scan enable's
       cell stood halfway to the port and drove the long wire itself
   * - 2
     - each cell at the middle of its loads, so the port's driver drives
       the long wire
     - ``HB2xp67``, ``HB3xp67``, ``HB2xp67``
     - 0 slew violations, 0 router violations; capture hold on the three
       pins +48.9 / +68.2 / +83.9 ps at SS and +18.4 / +24.1 / +32.6 ps at
       FF on the ECO's own extraction
   * - 3
     - ``scan_en`` and ``rst_n`` timed against both clocks (review
       finding RR-12-1)
     - ``HB4xp67``, ``HB3xp67``, ``HB4xp67``
     - +57.7 / +68.2 / +93.5 ps at SS, +15.8 / +24.1 / +30.8 ps at FF;
       capture setup +28.3 ps at SS on the ECO's extraction
       (``scan_en`` to ``scan_en_out``)

Each trial took 13 s. A comparison of the routed DEFs of trial 2 with
release 1.1's found exactly the six planned nets changed: the three new
ones, ``scan_en``, ``net5464`` and ``net5465``.

A sign-off run of release 1.2's configuration on trial 2 (``-j 6``,
development build) passed lock, size, structure, design, frozen, grid,
LVS, placement, parasitics, equiv, electrical, slack (54 of 54, all three
modes), corners, crossings, rtl, power, bench, exceptions, constrained,
clocks, coverage, macros and routing, and failed sdc on the budget entries
above, which the configuration then gained. It was stopped before mutants,
gatesim, DRC, goals and faults to free the machine for a CI run; run 018
runs them all on the final ECO.

The constraints' split
----------------------

The crossing and reset bounds of ``func`` and ``shift`` moved from the
shared port constraints into ``constraints/qnt_async.sdc``, which
``capture`` does not read. Release 1.0 and release 1.1 rebuilt from the
split constraints on a clean build gave routed DEFs byte-identical to the
build before the split (SHA-256 ``192ce70c...`` and ``3167be7e...``).
