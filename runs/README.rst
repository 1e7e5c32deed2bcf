.. ===========================================================================
.. README.rst : table of runs
.. ===========================================================================

===========
BCS Runs
===========

Each run that decided something has a record in this folder, and the main
figures of every run are collected in the following table. Timing is setup at
SS with 5% OCV and 30 ps uncertainty (ideal clocks before the clock tree) and
hold at FF. A dash marks a figure that the stage does not give.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - Cells
     - Area (um2, cells / core)
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Record
   * - P1
     - 132faea RTL
     - bcs_panel
     - detailed placement
     - 27,336
     - 3,566 / 16,455
     - +3.7
     - 0
     - -
     - -
     - -
     - panel_placement.rst
   * - P2
     - ee6d391
     - bcs_panel
     - detailed placement
     - 26,997
     - 3,537 / 15,783
     - +2.5
     - 0
     - -
     - -
     - -
     - panel_placement.rst
   * - T1
     - ee6d391
     - bcs_top
     - detailed placement
     - 20,251
     - 2,694 / 102,385
     - +74.1
     - 0
     - -
     - -
     - -
     - top_placement.rst
   * - T2
     - d63eedc
     - bcs_top
     - detailed placement
     - 20,198
     - 2,690 / 102,385
     - +85.9
     - 0
     - -
     - -
     - -
     - top_placement.rst
   * - S1
     - 44fb4c6 RTL
     - bcs_panel
     - full sign-off run
     - 29,461
     - 3,792 / 15,783
     - +39.0
     - 0
     - -184 (shift), -1.1 (func)
     - 0
     - 0
     - panel_signoff_1.rst
   * - S3
     - 70e88a2
     - bcs_panel
     - full sign-off run
     - 30,411
     - 3,922 / 15,783
     - +19.8
     - 0
     - +7.2
     - 0
     - 0
     - panel_signoff_2.rst
   * - S4
     - 70e88a2, with --record
     - bcs_panel
     - full sign-off run
     - 30,411
     - 3,922 / 15,783
     - +19.8
     - 0
     - +7.2
     - 0
     - 0
     - panel_signoff_2.rst
   * - S5
     - fdf5015
     - bcs_panel
     - full sign-off run, SIGNOFF PASS
     - 30,411
     - 3,922 / 15,783
     - +19.8
     - 0
     - +7.2
     - 0
     - 0
     - panel_signoff_2.rst
   * - S2
     - before 30fc230
     - bcs_top
     - routed, layout and timing checks
     - 21,634
     - - / 102,385
     - +31.7
     - -
     - -10.5
     - 0
     - 2 router
     - top_signoff_1.rst
   * - B1
     - 358ef7b
     - bench
     - 10 runs
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - bench_frame_start.rst
   * - G1
     - f402f14 layout
     - bcs_top
     - grid variants on the routed layout
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - top_power_grid.rst
   * - S6
     - 12db3fd
     - bcs_top
     - routed, SIGNOFF PASS (29 passed)
     - 25,878
     - 3,196 / 102,385
     - +40.2
     - 0
     - +0.2
     - 0
     - 0
     - top_signoff_2.rst
   * - S7
     - 3f59197
     - bcs_top
     - routed, flat timing
     - 25,878
     - -
     - +21.2 flat
     - 0
     - -3.4 flat
     - 0
     - 0
     - top_signoff_2.rst
   * - S8
     - 03b7cc5
     - bcs_top
     - routed, SIGNOFF PASS (30 passed), flat timing passes
     - 25,878
     - 3,196 / 102,385
     - +40.1 (+21.2 flat)
     - 0
     - +3.6 (0.0 flat)
     - 0
     - 0
     - top_signoff_2.rst
   * - R1
     - 0c252bc
     - both
     - make signoff, clean checkout
     - 30,292 panel
     - 3,909 / 15,783 panel
     - +18.9 panel
     - 0
     - -6.0 panel
     - 0
     - 0
     - make_signoff.rst
   * - R2
     - 0c1bbcc
     - both
     - make signoff, clean checkout
     - 30,292 panel, 25,942 top
     - -
     - +18.9 panel, +62.9 top
     - 0
     - -6.0 panel, +2.9 top
     - 0
     - 0
     - make_signoff.rst
   * - P3
     - 56cf881
     - bcs_panel
     - routed, SIGNOFF PASS (27 passed)
     - 30,281
     - -
     - +18.8
     - 0
     - +4.7
     - 0
     - 0
     - make_signoff.rst
   * - P4
     - 2ac90de, 7f89092
     - bcs_panel
     - routed (flow only, old RTL, scratch)
     - 30,312
     - -
     - +10.4
     - 0
     - +10.1
     - 0
     - 0
     - panel_clock_slew.rst
   * - R3
     - 7f89092
     - both
     - make signoff: panel FAIL (gatesim), top stopped in its ECO
     - 30,483 (panel)
     - -
     - +31.5 (panel)
     - 0
     - +10.2 (panel)
     - 0
     - 0
     - make_signoff.rst
   * - R4
     - 955b7c7, 00c8619
     - both
     - make signoff: panel FAIL (clock slew), stopped in the top's routing
     - 29,981 (panel)
     - -
     - +18.9 (panel)
     - 0
     - +1.1 (panel)
     - 0
     - 0
     - make_signoff.rst
   * - R5
     - 53d7558
     - both
     - make signoff: panel SIGNOFF PASS (28 passed); top clocks FAIL (60.28 ps), flat hold -0.0 ps
     - 29,996 / 25,945
     - -
     - +20.9 / +31.1
     - 0
     - +6.3 / +3.8
     - 0
     - 0 (panel)
     - make_signoff.rst
   * - R6
     - b8f449f
     - both
     - make signoff: panel SIGNOFF PASS (28 passed); top every check but clocks, failed on its stale pending row; flat timing passes
     - 30,047 / 26,172
     - -
     - +23.4 / +45.3
     - 0
     - +2.9 / +9.9
     - 0
     - 0
     - make_signoff.rst
   * - R7
     - 660adc7
     - both
     - release run, make signoff: SIGNOFF PASS bcs_panel (29 passed) and bcs_top (30 passed), every own check passes; netlists and DEF equal to R6's
     - 30,047 / 26,172
     - -
     - +23.4 / +45.3
     - 0
     - +2.9 / +9.9
     - 0
     - 0
     - make_signoff.rst
   * - R8
     - 09e156a
     - both
     - make signoff: SIGNOFF PASS bcs_panel (29 passed); bcs_top failed only record (setup +30.1 ps against 62.9 recorded); sta-flat failed in shift at SS without common path pessimism removal; then --record on the top
     - 30,047 / 25,948
     - -
     - +23.4 / +30.1
     - 0
     - +2.9 / +16.7
     - 0
     - 0
     - make_signoff.rst
   * - R9
     - a812f53
     - both
     - release run of release 1.1, make signoff: SIGNOFF PASS bcs_panel (29 passed) and bcs_top (30 passed), every own check passes; netlists and DEF equal to R8's; signoff run --release passes on both levels
     - 30,047 / 25,948
     - -
     - +23.4 / +30.1
     - 0
     - +2.9 / +16.7
     - 0
     - 0
     - make_signoff.rst
   * - R10
     - b99641d
     - both
     - flow-panel and flow-top only, the base of the hold and clock tree trials; netlists equal to R9's
     - 30,047 / 25,948
     - -
     - -
     - -
     - -
     - 0
     - -
     - hold_recovery.rst
   * - pA, pB
     - e1b4ea8 with trial margins
     - bcs_panel
     - repair, route and ECO from R10's tree, hold on fitted layer capacitance (4/8 and 0/6 ps)
     - 28,107 / 28,001
     - -
     - -2.7 / +8.1
     - -
     - +7.9 / +6.6
     - 0
     - -
     - hold_recovery.rst
   * - tv
     - bfeb0f9
     - bcs_top
     - tree, repair and global route from R10's placed top
     - -
     - -
     - +51.6 (estimate)
     - 0
     - +11.8 (estimate)
     - 0
     - -
     - hold_recovery.rst
   * - R11
     - bfeb0f9
     - both
     - make signoff: every own check passes; sign-off fails only record on both levels (and the top's levels with the panel's verdict); then --record on both levels (c6af73c) and signoff run --release at c6af73c: SIGNOFF PASS bcs_panel (29 passed) and bcs_top (30 passed)
     - 28,117 / 22,035
     - 3,700 / 15,783; 2,943 / 102,385
     - +18.6 / +50.5
     - 0
     - +0.2 / +3.3
     - 0
     - 0
     - hold_recovery.rst
   * - R12
     - c6af73c
     - both
     - make signoff from a clean checkout: SIGNOFF PASS bcs_panel (29 passed) and bcs_top (30 passed), every own check passes; netlists and DEF equal to R11's; then signoff run --release at c6af73c on both levels: SIGNOFF PASS (29, 30)
     - 28,117 / 22,035
     - 3,700 / 15,783; 2,943 / 102,385
     - +18.6 / +50.5
     - 0
     - +0.2 / +3.3
     - 0
     - 0
     - hold_recovery.rst
   * - E3
     - f801b26, 7ef9d10
     - both ECO levels
     - ECO on R12's routed databases in a working build, sign-off of bcs_panel-eco (--record) and bcs_top-eco (--record): SIGNOFF PASS (29, 30)
     - 28,165 / 22,035
     - 3,703 / 15,783; 2,943 / 102,385
     - +18.9 / +50.5
     - 0
     - +0.227 / +3.3
     - 0
     - 0
     - eco_saturation.rst
   * - R15
     - 5ddd13f
     - both levels
     - make signoff from a clean checkout: SIGNOFF PASS bcs_panel (29), bcs_top (30); every own check passes; the panel equals R14's, the top departs from R14's at its tree repair
     - 25,361 / 18,226
     - 3,468 / 15,783; 2,629 / 102,385
     - +6.9 / +31.2
     - 0
     - +7.8 / +5.6 (FF), +7.5 (SS)
     - 0
     - 0
     - gated_signoff.rst
   * - RC15
     - 5ddd13f
     - both levels
     - signoff run --record on R15's layouts, each level into a folder of its own: runs/signoff.csv
     - 25,361 / 18,226
     - 3,468 / 15,783; 2,629 / 102,385
     - +6.9 / +31.2
     - 0
     - +7.8 / +5.6
     - 0
     - 0
     - gated_signoff.rst
   * - OC15
     - 5ddd13f
     - both levels
     - tests/cases/own_checks.sh (make test-own-cases) on R15's databases: every own check fails on each of its bad inputs
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - gated_signoff.rst
   * - Q5
     - 7337a06
     - bcs_top
     - the top's ECO stage with the hold pass at SS and its finish on R14's routed top, full sign-off run: SIGNOFF PASS bcs_top (30); clock slew, scan flush, flat timing, run records and hand-off PASS
     - 18,230
     - 2,630 / 102,385
     - +32.6
     - 0
     - +5.7 (FF), +5.5 (SS)
     - 0
     - 0
     - clock_gating.rst
   * - R14
     - 63a03b8
     - both levels
     - make signoff from a clean checkout: SIGNOFF PASS bcs_panel (29); bcs_top FAIL on hold at SS (-0.66 ps, one endpoint); every own check passes
     - 25,361 / 18,228
     - 3,468 / 15,783; 2,629 / 102,385
     - +6.9 / +32.6
     - 0
     - +7.8 / -0.66 (SS)
     - 0
     - 0
     - clock_gating.rst
   * - Q4
     - afd5354
     - bcs_top
     - from the tree stage on Q3's placement, Q2's views, full sign-off run: every check passes but levels (a panel run of another checkout)
     - 18,228
     - 2,629 / 102,385
     - +32.5
     - 0
     - +5.1
     - 0
     - 0
     - clock_gating.rst
   * - Q3
     - db6687b
     - bcs_top
     - from synthesis on Q2's views, full sign-off run: hold at SS -1.3 ps, clock slew 71.2 ps at TT, 15 pins over the slew limit at FF
     - 17,887
     - 2,593 / 102,385
     - +16.0
     - 0
     - -1.3 (SS)
     - 0
     - 0
     - clock_gating.rst
   * - Q2
     - 001ae1e with 336e431's tree stage
     - bcs_panel
     - from the tree stage on Q1's placement, full sign-off run with --record: SIGNOFF PASS (28)
     - 25,361
     - 3,468 / 15,783
     - +6.9
     - 0
     - +7.8
     - 0
     - 0
     - clock_gating.rst
   * - Q1
     - 001ae1e
     - bcs_panel
     - gated RTL from synthesis, full sign-off run: IR drop 0.67%, record; clock slew 98.3 ps at TT (fe_clk gate)
     - 25,651
     - 3,498 / 15,783
     - +11.7
     - 0
     - +8.0
     - 0
     - 0
     - clock_gating.rst
   * - R13
     - d4f7d03
     - all four
     - make signoff from a clean checkout: SIGNOFF PASS bcs_panel (29), bcs_top (30), bcs_panel-eco (30); bcs_top-eco killed by the out-of-memory killer; own checks pass but clock-slew-top-eco, run-record-eco and the latency step of handoff
     - 28,165 / 22,035
     - 3,703 / 15,783; 2,943 / 102,385
     - +18.9 / +50.5
     - 0
     - +0.227 / +3.3
     - 0
     - 0
     - eco_saturation.rst
   * - R13-rel
     - fae3e91
     - both ECO levels
     - signoff run --release on R13's layouts, the ECO top's database written again by fae3e91: SIGNOFF PASS bcs_panel-eco (30), bcs_top-eco (31); clock-slew-top-eco PASS
     - 28,165 / 22,035
     - 3,703 / 15,783; 2,943 / 102,385
     - +18.9 / +50.5
     - 0
     - +0.227 / +3.3
     - 0
     - 0
     - eco_saturation.rst
   * - CI17
     - a36b6bd
     - CI
     - bcs_panel global placement, both levels early, clock gating of both netlists and its cases
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - this table
   * - CI16
     - 29a20cc
     - CI
     - bcs_panel global placement, both levels early, clock gating of both netlists and its cases
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - this table
   * - CI15
     - 8b38867
     - CI
     - bcs_panel global placement, both levels early, clock gating of both netlists and its cases
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - this table
   * - CI14
     - 22c4d82
     - CI
     - bcs_panel global placement, both levels early, clock gating of both netlists and its cases
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - this table
   * - CI13
     - c607a5b
     - CI
     - bcs_panel global placement, both levels early, clock gating of both netlists and its cases
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - this table
   * - CI11
     - fae3e91
     - CI
     - bcs_panel global placement, both levels early, ECO patch checks
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - this table
   * - CI10
     - 9c4fa5c
     - CI
     - bcs_panel global placement, both levels early, ECO patch checks
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - this table
   * - CI9
     - 479f33a
     - CI
     - bcs_panel global placement, both levels early
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - this table
   * - CI7
     - bfeb0f9
     - CI
     - bcs_panel global placement, both levels early
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - this table
   * - CI6
     - a812f53
     - CI
     - bcs_panel global placement, both levels early
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - this table
   * - CI5
     - c3fab0a
     - CI
     - bcs_panel global placement, both levels early
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - this table
   * - CI4
     - b8f449f
     - CI
     - new-user clone, make ci
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - this table
   * - CI1
     - aa85b27
     - CI
     - bcs_panel global placement, both levels early
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - this table
   * - CI2
     - 4274dbc
     - CI
     - bcs_panel global placement, both levels early
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - this table
   * - CI3
     - e0345fc
     - CI
     - bcs_panel global placement, both levels early
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - this table

R16 is a ``make signoff`` from a clean checkout of 35311fb, with an empty
build folder, on a machine without ``xvfb-run``. Every step passed
(flow-panel 7,559 s, signoff-run-panel 2,124 s, flow-top 4,704 s,
signoff-run-top 2,820 s, handoff 517 s): ``SIGNOFF PASS bcs_panel: 29
passed`` with the figures that runs/signoff.csv records equal to R15's, and ``SIGNOFF PASS
bcs_top: 30 passed`` with setup +32.6 ps, worst hold +5.5 ps, 18,230 placed
cells, 160.39 mW and an IR drop of 1.085%. Its panel picture is byte for
byte R14's; the top's is ``images/bcs_top_routed_r16.png``.

CI18 ran ``.ci/run`` in a fresh clone of 35311fb with an empty HOME in
28 min 5 s, beside R16, and exited with status 0.

CI17 ran ``.ci/run`` in a fresh clone of a36b6bd, whose changes after CI16
are to the README and this table, with an empty HOME in 850 s, and it exited
with status 0.

CI16 ran ``.ci/run`` in a fresh clone of 29a20cc, whose changes after CI15
are to two documents, the README and this table, with an empty HOME in
840 s, and every step passed. Its log holds the same lines as CI15's apart
from times, paths, log hashes and the order of checks that run side by side.

CI15 ran ``.ci/run`` in a fresh clone of 8b38867, the head after the
sign-off run R15 and its records, with an empty HOME in 749 s, and every step
passed.

CI10 and CI11 ran ``.ci/run`` in fresh clones of 9c4fa5c and fae3e91 with
an empty HOME, in 1,150 s and 1,245 s beside other runs, with the ECO's
patch checks (``ci-eco``) and the ECO panel's bench; every step passed.

The routed picture of the ECO panel in R13 is
``images/bcs_panel_eco_routed_r13.png``, and
``images/bcs_panel_eco_change_r13.png`` draws its change against release 1.2
in red (``flow/scripts/eco_picture.py``, run at fae3e91 on R13's GDS files),
both reduced as R9's. R13's pictures of release 1.2's levels are byte for
byte R12's.

CI9 ran ``.ci/run`` in a fresh clone of 479f33a, the head after release
1.2's clean run R12, with an empty HOME in 762 s, and every step passed.

CI7 and CI8 ran ``.ci/run`` in fresh clones of bfeb0f9 and c6af73c with an
empty HOME in 877 s and 823 s, and every step passed.

CI6 ran ``.ci/run`` in a fresh clone of a812f53 with an empty HOME in 743 s,
and every step passed.

CI5 ran ``.ci/run`` in a fresh clone of c3fab0a with an empty HOME in 786 s,
and every step passed.

CI4 was a second clone of b8f449f used as a new user would, from the
repository description alone: ``make ci`` with an empty HOME and only the
machine's tool paths set passed in 862 s.

CI2 and CI3 ran ``.ci/run`` in fresh clones of 4274dbc and e0345fc with an
empty HOME in 12 and 10 minutes, and every step passed.

CI1 ran ``.ci/run`` in a fresh clone with an empty HOME in 16 minutes. Every
step passed: the bench, coverage and mutants of the top, the bench of the
panel, the kit test, the panel's flow through global placement with its gates
and the floorplan check, each gate on its bad input, and the early sign-off
of both levels. The lock check had nothing to compare there, since the clone
had no locked files beside it.

The routed pictures of run R11 are ``images/bcs_panel_routed_r11.png`` and
``images/bcs_top_routed_r11.png``, reduced in the same way as R9's. The
flow's pictures of the release run R12 (``6_final.png`` of each level) are
byte for byte those of R11, so the same files show release 1.2.

The routed pictures of the release run R9, whose layouts are R8's, are
``images/bcs_panel_routed_r9.png`` and ``images/bcs_top_routed_r9.png``,
reduced from the flow's ``6_final.png`` of each level with ImageMagick
(``convert -resize 900x -colors 32`` for the panel, ``-resize 700x`` for the
top). The panel's layout is release 1.0's. The placement pictures of runs P2 and T2 are ``images/bcs_panel_placed.png``
and ``images/bcs_top_placed.png``.
