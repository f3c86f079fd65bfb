Runs
====

One row for each run that decided something. Slacks are in ps at SS in the
``func`` mode with the 5% derate; placement runs use ideal clocks and the
placement estimate, with the global-route estimate in brackets. Area is the
placed standard-cell area without macros, taps or fill. Sign-off rows give
the worst hold slack over every corner.

``signoff.csv`` is generated: the whole sign-off writes it when run with
``make signoff SIGNOFF_ARGS=--record``, and later runs compare their main
figures with it. Run 014 wrote the rows of release 1.1 (``qnt-eco``), run
018 those of release 1.2 (``qnt-1.2``), run 020 those of release 1.0
(``qnt``) and release 1.3 (``qnt-1.3``), run 023 those of release 1.4
(``qnt-1.4``), with release 1.0's rows unchanged, and run 026 those of
release 2.0 (``qnt-fast``), with the rows of releases 1.0 and 1.4
unchanged, and run 028 those of release 2.1 (``qnt-2.1``), with release
1.0's rows unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 001
     - synthesis
     - -57 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 24,908 (with macros)
     - ``001-first-synthesis.rst``
   * - 002
     - placement
     - -1297
     - -227,151
     - -6.7
     - 0
     - not routed
     - n/a
     - ``002-first-placement.rst``
   * - 003
     - placement
     - -2.0 (-6.0)
     - -3.5
     - -7.6
     - 1 track
     - not routed
     - n/a
     - ``003-reset-path.rst``
   * - 004
     - placement
     - +29.5 (+21.3)
     - 0
     - +0.1
     - 0
     - not routed
     - 12,575
     - ``004-placement-repair.rst``
   * - 005
     - function (mutants)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``005-mutants.rst``
   * - 006
     - GDS
     - +1.7 (extracted)
     - 0
     - +32.9 SS, +9.6 FF
     - 0
     - 0 router markers
     - see record
     - ``006-first-routing.rst``
   * - 007
     - placement (CI)
     - +29.2 (+19.3)
     - 0
     - +20.5
     - 0
     - not routed
     - n/a
     - ``007-function-signoff.rst``
   * - 008
     - sign-off
     - +8.5
     - 0
     - +0.04
     - 0
     - 0 judged
     - 13,027
     - ``008-first-signoff.rst``
   * - 009
     - sign-off (SIGNOFF PASS)
     - +22.3
     - 0
     - +12.0 (FF)
     - 3 tracks, each edge with free tracks
     - 0 judged, 0 router violations
     - 13,226
     - ``009-signoff-pass.rst``
   * - 010
     - routed, sign-off slack and electrical only
     - +15.7
     - 0
     - +13.7 (FF)
     - 1 track, each edge with free tracks
     - 0 router violations
     - not measured
     - ``010-ring-output-register.rst``
   * - 011
     - four-state reset check of the netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``011-four-state-netlists.rst``
   * - 012
     - sign-off (SIGNOFF PASS), release 1.0
     - +17.2
     - 0
     - +14.2 (FF)
     - 1 track, each edge with free tracks
     - 0 judged, 0 router violations
     - 13,185
     - ``012-release-1.0.rst``
   * - 013
     - release 1.1 ECO on release 1.0's routed layout, layout sign-off
       checks (22 pass, goals open for want of the testbench)
     - +17.2
     - 0
     - +14.2 (FF)
     - n/a (incremental)
     - 0 judged, 0 router violations
     - 13,188
     - ``013-eco-trials.rst``
   * - 014
     - sign-off (SIGNOFF PASS) of release 1.0 and of the ECO layout,
       release 1.1
     - +17.2
     - 0
     - +14.2 (FF)
     - n/a (incremental)
     - 0 judged, 0 router violations
     - 13,188
     - ``014-release-1.1.rst``
   * - 015
     - release 1.1 timed in ``capture`` (hold -18.4 ps at SS, -22.2 ps at
       FF, on the first draft of the constraints), second ECO trials
     - +17.2
     - 0
     - -22.2 (FF, capture)
     - n/a (incremental)
     - 0 router violations
     - 13,188
     - ``015-capture-timing.rst``
   * - 016
     - CI on a clean clone, 605 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``016-ci-time.rst``
   * - 017
     - first release run of release 1.2: release 1.0 SIGNOFF PASS, release
       1.2 failed crossings only
     - +17.2
     - 0
     - +14.0 (FF, capture)
     - n/a (incremental)
     - 0 judged, 0 router violations
     - 13,189
     - ``017-release-1.2-first.rst``
   * - 018
     - sign-off (SIGNOFF PASS) of release 1.0 and release 1.2
     - +17.2
     - 0
     - +14.0 (FF, capture)
     - n/a (incremental)
     - 0 judged, 0 router violations
     - 13,189
     - ``018-release-1.2.rst``
   * - 019
     - release 1.3's ECO trials and first sign-off of release 1.3 (30
       checks pass, record waits for the release run)
     - +17.2
     - 0
     - +14.0 (FF, capture)
     - n/a (incremental)
     - 0 judged, 0 router violations
     - 13,281
     - ``019-release-1.3-trials.rst``
   * - 020
     - sign-off (SIGNOFF PASS) of release 1.0 and release 1.3
     - +17.2
     - 0
     - +14.0 (FF, capture)
     - n/a (incremental)
     - 0 judged, 0 router violations
     - 13,281
     - ``020-release-1.3.rst``
   * - 021
     - detour trial through a spare cell into the QP tracker's tightest
       input, on a copy of release 1.4's layout, timing at sign-off only
       (never shipped)
     - -28.7 (at that input)
     - n/a
     - +14.0 (FF)
     - n/a (incremental)
     - 0 router violations
     - 13,281
     - ``021-qp-tracker-detour.rst``
   * - 022
     - release 1.4's metal-only change: trials and two whole sign-offs
       (SIGNOFF FAIL on frozen, goals and record)
     - +17.2
     - 0
     - +14.0 (FF, capture)
     - n/a (incremental)
     - 0 judged, 0 router violations
     - 13,281
     - ``022-release-1.4-trials.rst``
   * - 023
     - sign-off of release 1.0 (SIGNOFF PASS) and release 1.4 (SIGNOFF
       OPEN on three tool rows)
     - +17.2
     - 0
     - +14.0 (FF, capture)
     - n/a (incremental)
     - 0 judged, 0 router violations
     - 13,281
     - ``023-release-1.4.rst``
   * - 024
     - release 2.0 trial at 612.1 ps in release 1.4's die, layout to GDS
       with sign-off's slack and electrical checks only (capture hold and
       the ``scan_en`` port buffer fail)
     - +11.5 (+9.1 flow)
     - 0
     - -68.4 (SS, capture)
     - 3 tracks, no edge short
     - 0 router violations
     - 13,113
     - ``024-fast-trial.rst``
   * - 025
     - release 2.0 development: flow with the capture-mode hold stage and
       the spare groups, whole sign-off (29 checks pass, record waits for
       the release run), own checks and views
     - +11.5 (+9.1 flow)
     - 0
     - +11.6 (FF)
     - 3 tracks, no edge short
     - 0 judged, 0 router violations
     - 13,207
     - ``025-fast-development.rst``
   * - 026
     - release run of every release from a clean checkout: release 1.0
       (SIGNOFF PASS), release 1.4 (SIGNOFF OPEN on three tool rows, tried
       again), release 2.0 (SIGNOFF PASS, record written), own checks and
       views of each
     - +11.5 (release 2.0)
     - 0
     - +11.6 (FF)
     - 3 tracks, no edge short
     - 0 judged, 0 router violations
     - 13,207
     - ``026-release-2.0.rst``
   * - 027
     - release 2.1 development: the two mends and their tests, two layout
       stages changed, sign-off without ``--record`` (26 checks pass; the
       testbench checks passed again after a testbench change), own checks
       and views
     - +12.4 (+9.0 flow)
     - 0
     - +12.5 (FF)
     - 3 tracks, no edge short
     - 0 judged, 0 router violations
     - 13,162
     - ``027-release-2.1-development.rst``
   * - 028
     - release run of release 1.0 and release 2.1 from a clean checkout:
       release 1.0 (SIGNOFF PASS) with its views, release 2.1 (SIGNOFF
       PASS, record written), own checks and views
     - +12.4 (release 2.1)
     - 0
     - +12.5 (FF)
     - 3 tracks, no edge short
     - 0 judged, 0 router violations
     - 13,162
     - ``028-release-2.1.rst``
   * - 029
     - simulation only: latency at the ports and the matrix fetch on
       releases 1.0 and 2.1, no layout; release 1.4's ``frozen`` and
       ``goals`` tried again (same counts)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``029-latency.rst``
