.. ===========================================================================
.. make_signoff.rst : make signoff from clean checkouts
.. ===========================================================================

=====================================
Run Record: make signoff and Panel P3
=====================================

1 Runs
======

Each run cloned the repository into an empty folder with an empty build/
and ran `make signoff`, which builds both levels from synthesis to GDS, runs
the sign-off command on each level, then the own checks and `make handoff`.
R1 ran on eight threads, R2 on six, both beside other work on the same 15
cores. The steps and their results are given in the following table, as
build/signoff/steps.txt lists them.

.. list-table:: Steps of make signoff
   :header-rows: 1

   * - Step
     - R1 (0c252bc)
     - R2 (0c1bbcc)
   * - flow-panel
     - PASS, 2,633 s
     - PASS, 3,235 s
   * - flow-top
     - PASS, 2,006 s
     - PASS, 2,967 s
   * - signoff-run-panel
     - FAIL, 700 s (slack)
     - PASS, 899 s (OPEN: slack listed)
   * - signoff-run-top
     - FAIL, 909 s (stopped, see below)
     - FAIL, 1,429 s (record)
   * - power-sources
     - PASS
     - PASS
   * - floorplan-panel
     - PASS (52,748 checks)
     - PASS
   * - floorplan-top
     - PASS (92,186 checks)
     - PASS
   * - scan-flush-panel
     - PASS
     - PASS
   * - scan-flush-top
     - PASS, 569 s
     - PASS, 515 s
   * - four-state
     - PASS (12 outputs, 200 cycles)
     - PASS
   * - vt-share-panel, vt-share-top
     - PASS
     - PASS
   * - clock-slew-panel
     - FAIL (81.3 ps at typical)
     - FAIL (81.3 ps at typical)
   * - sta-flat
     - FAIL (clock skew at SS)
     - FAIL (clock skew at SS)
   * - handoff
     - FAIL (no report of the top)
     - PASS, 60 s

2 Run R1
========

The panel built from the clean checkout has the same final netlist at six
and eight threads, and differs from the panel of run S5 in its clock tree, which was
built with the final constraints. Its sign-off run passed 26 checks and
failed slack on one endpoint:

.. code-block:: text

   fail hold/shift/FF: -0.00601 ns (at least 0), u_latch/latch_armed$_SDFF_PN0_/QN
        to u_panel_in/frame_request$_SDFF_PN0_/D; 1 of 7457 endpoints miss

The path is clk_lane to clk in shift mode and already holds four RVT hold
buffers. It misses because the panel's shift constraints let clk_lane lead
clk by 200 ps more than in functional mode (258 ps of hold uncertainty),
while flat timing at the top reads at most 48 ps either way. The panel's own
clock-slew check failed at the typical corner on two pins of the tree's
first level, both driven by the clock port's buffer:

.. code-block:: text

   FAIL clock-slew func typical: 81.3 ps at clkbuf_regs_0_/A, driven by clkbuf_pin6222/Y, over 60.0 ps (kit)
   FAIL clock-slew func typical: 70.2 ps at clkbuf_0_clk/A, driven by clkbuf_pin6222/Y, over 60.0 ps (kit)

The top's sign-off run was stopped after 909 s by a kill command meant for
another run, so its verdict is missing, and handoff then failed for want of
its report. The three steps were run again in the same clone after the loop
(section 4). Flat timing read the clk to clk_lane skew at panels 0, 1 and 3
up to 55.8 ps against 50 ps. The ECO of that commit matched each half of the
tree on its mean, and the flat check still counted the OCV of the clock path
that both clocks share (fixed in e9f36c2 and 3f59197).

3 Run R2
========

R2 is the commit after the fixes of runs S6 and S7 to the top (hold ECO,
lockup latch and panel scan inputs in the configuration, the bench's reset
bounds after shift mode, the per-panel clock match). Its panel has the same
final netlist as R1's, and its sign-off printed `SIGNOFF OPEN bcs_panel: 26
passed; open: slack`, with the shift-mode hold miss of 6.0 ps on its
pending row. The top's run passed 27 checks, left levels open with the panel,
and failed only the record check, since runs/signoff.csv then held the
figures of run S6:

.. code-block:: text

   fail setup_slack_ns: 0.062879, recorded as 0.040207 (within 0.02)
   SIGNOFF FAIL bcs_top (not signed off): 27 passed; failed: record; open: levels

The top's figures are setup +62.9 ps at SS, hold +2.9 ps at FF, static drop
1.07%, clock slew 52.9 ps, 170.6 mW, 25,942 placed cells (18,930 logic
cells), 70.5% utilization, no router or DRC violation. A second run of the
top in the same clone with ``--record`` (out folder bcs_top_record) printed
`SIGNOFF OPEN bcs_top: 27 passed; open: levels` and wrote the figures that
runs/signoff.csv now holds.

Flat timing passed hold (+2.9 ps at FF) and failed the clock skew at SS,
up to 53.9 ps against 50 ps. The same netlists and parasitics read with the
flat script of 3f59197, which removes the 7.9 ps of common path pessimism
at ``clk_split/Y``, pass in both modes at SS and FF. The panel's clock-slew
check failed as in R1. The hand-off step wrote every view.

The routed top of R2, with the four panels' GDS merged, is
``images/bcs_top_routed_r2.png``.

4 R1, Top Steps Run Again
=========================

The top's sign-off, flat timing and hand-off steps of R1 were run again in
the same clone and build folder, on the same layout. The results are given
in the following table.

.. list-table:: Top steps of R1, run again
   :header-rows: 1

   * - Step
     - Result
   * - signoff-run-top
     - FAIL, 1,295 s, 19 passed
   * - sta-flat
     - FAIL, 229 s
   * - handoff
     - PASS, 62 s

The top's layout itself met its figures: setup +68.2 ps at SS, hold +2.9 ps
at FF, static drop 1.07%, clock slew 52.9 ps, no router or DRC violation,
170.6 mW. The checks failed on what the commits after 0c252bc fixed or
removed: the lockup latch not yet allowed (structure), panel 0's rewired
scan inputs (equiv and rtl), the pending rows of run S2 that nothing failed
under any more (electrical, slack, clocks, ir, routing), no recorded figures
of the top (record), and the panel's failed run (levels). Flat timing failed
on the clock skew only:

.. code-block:: text

   FAIL sta-flat func slow: u_panel0: clk_lane up to 54.7 ps before clk, budget 50 ps
   FAIL sta-flat func slow: u_panel1: clk_lane up to 54.8 ps after clk, budget 50 ps
   FAIL sta-flat func slow: u_panel3: clk_lane up to 50.1 ps after clk, budget 50 ps
   FAIL sta-flat shift slow: u_panel1: clk_lane up to 55.8 ps after clk, budget 50 ps
   FAIL sta-flat shift slow: u_panel3: clk_lane up to 51.1 ps after clk, budget 50 ps

The hand-off folder then held, for each level, the GDS, LEF, Liberty at the
slow, typical and fast corners, netlist, SPEF at SS, TT and FF and both
modes' SDC, with the kit set-up script and the latency figures (12 cycles
from strobe to first weight, 32 cycles a sweep, 871 cycles to the last frame
bit).

5 Panel P3
==========

The panel's shift-mode hold miss of R1 came from the 200 ps lead of clk_lane
that its shift constraints allowed. The top takes its test clock from the
point of its delay chain whose arrival matches the divided clock's, and flat
timing read clk_lane at most 48 ps ahead of clk in shift mode (S8), so the
lead was cut to 30 ps (commit 56cf881). The panel was rebuilt with it from
the clock tree on, in the clone of R0 whose placement equals that of R1 and
R2, and the sign-off command was run on it:

.. code-block:: text

   SIGNOFF PASS bcs_panel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

Setup is +18.8 ps at SS, hold +4.7 ps at FF in both modes, the drop 0.373%,
30,281 placed cells at 52.9% utilization. The lock check had nothing to
compare in that clone. The own clock-slew check still fails at the typical
corner (78.3 ps at ``clkbuf_regs_0_/A``, 68.0 ps at ``clkbuf_0_clk/A``,
against 60 ps). The top has not been rebuilt on this panel, and no clean
`make signoff` of 56cf881 has been run.

The routed panel of P3 is ``images/bcs_panel_routed_p3.png``.

6 Run R3
========

R3 ran `make signoff` from a clean checkout of 7f89092, the first commit with
the RTL changes after the freeze (SRAM enables held by ``scan_en``, one lane
count, the library write under reset), the repeaters to the panel's clock
roots, the flat hold ECO of the top and the content stamps. The panel's flow
passed in 2,371 s and gave the same final netlist as the working build. Its
own checks passed, among them clock slew at every tree pin (58.6 ps at TT
against 60 ps, 60.9 ps at SS with no limit). Its sign-off failed one check:

.. code-block:: text

   FAIL  gatesim      19 of 20 items passed, 1327 s
         fail final/test=lanephase: fails from seed1, seed2, seed3, ones: BENCH FAIL (64 errors),
         after: ERROR edge 60000: panel 0 chip 0 frame at edge 59138: first wrong bit 112 (weight word 8)
   SIGNOFF FAIL bcs_panel (not signed off): 27 passed; failed: gatesim

The bench's new shift case passed at RTL and on the synthesized netlist, and
failed on the final netlist, which holds the scan chains. The chains of SDFH
flops invert at every stage, so a shift of zeros leaves the registers in no
reset state, and the ``clk`` edges after ``scan_en`` fell, before the reset
took effect, drove the codebook's enables from that state and wrote it. The
fix (955b7c7) holds the SRAM enables in the whole of test mode, and the bench
ends test mode with a capture phase under both resets, which the bypassed
synchronizers apply at once. The bench also writes every kind of memory in a
capture phase before the shift, so the new term is tested at RTL.

The top's flow stopped in its ECO stage, where the session that applies the
swap lists did not find ``g_panel[1].host_data_q[9]$_SDFFE_PN0P_``: the flat
timer's names carry no escapes, and the database escapes a bus bit's
brackets. The fix (00c8619) looks the escaped name up as well. The remaining
steps of R3 failed for want of the top's layout and were stopped.

7 Run R4
========

R4 ran `make signoff` from a clean checkout of 955b7c7, with the SRAM enables
held in the whole of test mode. The fix of the ECO's name lookup (00c8619)
was pulled into its clone while the panel was being built and before the
top's first stage ran. No input of a stage differs between the two commits
other than ``eco_hold.tcl``, which only the top's ECO stage reads, so R4 is
the build of 00c8619, but not from a clean checkout of it.

The panel's flow passed in 2,278 s. Its gate-level bench passed every run,
``lanephase`` among them, so the exit from test mode under reset keeps every
memory. Its sign-off failed one check, the clock slew at the frame buffer's
registers:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 435 s
         fail slew/func/TT: 88.689 ps (at most 60), u_framebuf/g_chip[2].g_word[15].word_register[2]$_DFF_P_/CLK; 134 of 3416 pins over
   SIGNOFF FAIL bcs_panel (not signed off): 27 passed; failed: clocks

The placer had left the 16 clock gates of chip 2 at about (52, 64) um, up to
58 um from their registers, and each gate drives its 12 registers without a
buffer. With the smaller RTL change the placement moved, and the worst pin
went from 59.0 ps in R3 to 88.7 ps. The clock tree stage now moves every
frame buffer gate to the centre of its registers before the tree is built
(53d7558). On R4's placement the estimate after the tree reads 40.2 ps at the
worst register pin and 47.6 ps at the worst tree pin, against 88.0 and 58.8
ps without the move, and the spread of the clk arrivals falls from 41.3 to
31.0 ps at SS.

The panel's other figures in R4: setup +18.9 ps at SS, hold +1.1 ps at FF in
both modes, static drop 0.345%, 29,981 placed cells at 52.7% utilization,
35.3 mW.

8 Run R5
========

R5 ran `make signoff` from a clean checkout of 53d7558, with the clock gates
moved to their registers. The steps read at the time of this record are
given in the following table.

.. list-table:: Steps of R5
   :header-rows: 1

   * - Step
     - Result
   * - flow-panel
     - PASS, 2,436 s
   * - signoff-run-panel
     - PASS, 943 s: ``SIGNOFF PASS bcs_panel: 28 passed``
   * - floorplan-panel, scan-flush-panel, vt-share-panel, clock-slew-panel
     - PASS
   * - flow-top
     - PASS, 3,294 s
   * - signoff-run-top
     - clocks FAIL (below); every other check read so far passes
   * - scan-flush-top, four-state, vt-share-top (run by hand in the clone)
     - PASS
   * - sta-flat (run by hand in the clone)
     - func SS and shift SS PASS, func FF FAIL (below)

The panel reads setup +20.9 ps at SS and hold +6.3 ps at FF, 0.369% static
drop, 43.4 ps of clock slew in sign-off and 42.0 ps at the worst tree pin in
its own check at TT (62.1 ps at SS), 29,996 placed cells at 52.8%
utilization and 35.3 mW. The top's sign-off failed one check:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 592 s
         fail slew/func/TT: 60.276 ps (at most 60), g_panel[3].host_data_q[26]$_SDFFE_PN0P_/CLK; 1 of 2599 pins over

The top's hold ECO, now driven by flat timing, found 21 endpoints under its
3 ps margin in functional mode, the worst at -7.1 ps, and raised 20 of them
with 18 RVT swaps. The last, into panel 2, has no top cell left to slow:

.. code-block:: text

   eco_hold: func 18 cells to RVT, 20 of 21 endpoints hold, worst -0.0 ps
   FAIL sta-flat func fast: hold WNS -0.0 ps, TNS -0.0 ps

Both misses stand in signoff/pending. The top's remaining sign-off checks,
the run records and the hand-off views of R5 were still running when this
record was written, and are not part of it.

9 Run R6
========

R6 ran `make signoff` from a clean checkout of b8f449f, on the default
thread counts. That commit fixes the two misses of R5 at their causes. The
panel's minimum input delay on its spine and scan inputs went from 0 to
-15 ps in both modes, so that the panel pads its own inputs for hold instead
of leaving the top to do it with Vt swaps. The top's clock tree stage moves
every register that the tree builder hung on a net feeding leaf buffers to
the nearest leaf net. In R5 one such register read 60.28 ps at TT, and in R6
that stage moved two:

.. code-block:: text

   cts: g_panel\[3\].host_data_q\[26\]$_SDFFE_PN0P_ moved from clknet_4_5_0_clk to clknet_leaf_192_clk, 2.8 um away
   cts: g_panel\[3\].stat_first_q$_SDFF_PN0_ moved from clknet_4_4_0_clk to clknet_leaf_189_clk, 32.3 um away
   cts: 2 registers moved from trunk nets to leaf nets

The steps of R6 are given in the following table.

.. list-table:: Steps of R6
   :header-rows: 1

   * - Step
     - Result
   * - flow-panel
     - PASS, 1,907 s
   * - signoff-run-panel
     - PASS, 865 s: ``SIGNOFF PASS bcs_panel: 28 passed``
   * - floorplan-panel, scan-flush-panel, vt-share-panel, clock-slew-panel
     - PASS
   * - flow-top
     - PASS, 2,943 s
   * - signoff-run-top
     - FAIL, 1,422 s: every check passes but clocks, which fails on its
       stale pending row (below)
   * - power-sources, floorplan-top, scan-flush-top, four-state,
       vt-share-top, sta-flat
     - PASS
   * - run-record, handoff
     - written (runs/records; the hand-off folder)

The top's sign-off printed:

.. code-block:: text

   FAIL  clocks       16 of 17 items passed, 445 s
         fail pending/*: nothing fails under the pending row bcs_top:clocks: remove the row
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL bcs_top (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults

The top's worst register clock pin reads 25.0 ps at TT (60.28 ps in R5).
With the panels padding their inputs, the top's flat hold ECO found 4
endpoints under its 3 ps margin at FF, the worst at -0.1 ps, against 21 down
to -7.1 ps in R5, and raised all four with three RVT swaps:

.. code-block:: text

   eco_hold: func 4 endpoints under 3 ps of hold at FF, worst -0.1 ps
   eco_hold: func 3 cells to RVT, 4 of 4 endpoints hold, worst 3.3 ps
   eco_hold: shift 0 endpoints under 3 ps of hold at FF, worst 3.3 ps

The figures before and after the two fixes are given in the following table.

.. list-table:: R5 against R6
   :header-rows: 1

   * - Figure
     - R5 (53d7558)
     - R6 (b8f449f)
   * - top clock slew at register pins, TT (sign-off)
     - 60.28 ps, fail
     - 25.0 ps
   * - flat hold at FF, func, before the top's ECO
     - -7.1 ps, 21 endpoints under 3 ps
     - -0.1 ps, 4 endpoints under 3 ps
   * - flat hold at FF, func and shift, final
     - -0.0 ps, fail
     - +3.3 ps
   * - flat setup at SS, func
     - +20.9 ps
     - +23.4 ps
   * - panel setup at SS / hold at FF (sign-off)
     - +20.9 / +6.3 ps
     - +23.4 / +2.9 ps
   * - top setup at SS / hold at FF (sign-off)
     - +31.1 / +3.8 ps
     - +45.3 / +9.9 ps
   * - panel cells after routing
     - 29,996
     - 30,047
   * - top cells after routing
     - 25,945
     - 26,172
   * - static drop, panel / top
     - 0.369% / not read
     - 0.370% / 1.093%
   * - power at TT, panel / top
     - 35.3 mW / not read
     - 35.3 / 170.8 mW

The panel's hold at FF fell from +6.3 to +2.9 ps. Its worst paths now start
at its ``host_data`` inputs, whose budget holds the 15 ps margin, so the
panel's own figure no longer shows that margin; the margin added 54 cells at
the panel's clock tree repair. Flat timing passed in both modes at SS and FF,
with the clk to clk_lane skew at every panel within its budget, and its
worst paths are in the run records.

The same commit's `make ci` was run from a second clone as a new user would,
with an empty HOME, and passed in 862 s (CI4 in the BCS Runs table).

10 Release Run R7 and Release Check
===================================

R7 ran `make signoff` from a clean checkout of 660adc7, the release commit,
on the default thread counts. That commit differs from R6's only in
signoff/pending, which it empties, and in documents, so no build input
changed. R7's final netlists and DEF files of both levels have the same
checksums as R6's, and the panel's sign-off figures are R6's to the last
digit (only the simulator's run time differs). The steps of R7 are given in
the following table.

.. list-table:: Steps of R7
   :header-rows: 1

   * - Step
     - Result
   * - flow-panel
     - PASS, 2,375 s
   * - signoff-run-panel
     - PASS, 891 s: ``SIGNOFF PASS bcs_panel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - floorplan-panel, scan-flush-panel, vt-share-panel, clock-slew-panel
     - PASS
   * - flow-top
     - PASS, 3,028 s
   * - signoff-run-top
     - PASS, 1,468 s: ``SIGNOFF PASS bcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
   * - power-sources, floorplan-top, scan-flush-top, four-state,
       vt-share-top, sta-flat
     - PASS
   * - run-record, handoff
     - PASS (runs/records; the hand-off folder)

R7 ran in a checkout beside the locked limits, so its lock check compared
them (2 of 2 files) and passed at both levels, which R6's clone could not
do. The whole run took 2 hours 19 minutes, beside the release check below.
The run records committed in runs/records are R7's.

The release check ran `signoff run --release` on both levels in a checkout
of 660adc7 beside the locked limits, so that the lock check compared them,
with R6's build folder, whose layouts R7 reproduced:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS bcs_panel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

`.ci/run` passed from a fresh clone of c3fab0a with an empty HOME in 786 s
(CI5 in the BCS Runs table).
