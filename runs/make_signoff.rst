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

11 Top Clock Tree Slew and the Top's Timing Views
=================================================

Two findings on R7's layouts led to the commits 0330ed5 and 09e156a.

The top's timing views kept the driving cells of its constraints. The
hand-off step removed them with ``set_drive 0`` after reading the
constraints, but the timer keeps a driving cell once one is set. A fast
view written from R7's top with the ``set_driving_cell`` lines taken out of
a copy of the constraints differs from the one that R7 wrote in 1,096 values:
the clock tree path of ``clk`` reads 40.3 ps against 49.7 ps, and the values
move by -6.6 to +10.1 ps. The top's constraints now leave the drivers out when
``BCS_TIMING_VIEW`` is set, as the panel's already did (0330ed5).

The top's clock network reads more slew at its tree pins than its register
pins show. ``check_clock_slew.tcl`` with the panel's routed views, on R7's
routed top and sign-off parasitics, gave:

.. code-block:: text

   clock-slew func   typical  tree 149.4 ps at clk_panel_tree_s/A (648 pins), sinks  44.7 ps at u_cal_lib_t0/u_macro/clk (2611 pins); kit 60.0 ps, SDC sets no clock path limit; parasitics SPEF 6_final.spef
   FAIL clock-slew func typical: 73 pins over their limit
   FAIL clock-slew func typical: 149.4 ps at clk_panel_tree_s/A, driven by clk_panel_tree/Y, over 60.0 ps (kit)
   FAIL clock-slew func typical: 131.2 ps at clkbuf_leaf_107_clk/A, driven by clkbuf_4_15_0_clk/Y, over 60.0 ps (kit)
   clock-slew func   slow     tree 155.0 ps at clk_panel_tree_s/A (648 pins), sinks  52.5 ps at u_cal_lib_t0/u_macro/clk (2611 pins); no kit limit, SDC sets no clock path limit; parasitics SPEF 6_final.spef

Three causes stand behind the 73 pins. The root of the panels' clk tree
drives two branches of 115 um, under the 150 um at which the tree stage put
a repeater (149.4 ps, and 104 to 107 ps on the clk_lane tree and the other
branch). The builder's level buffers stand at the branch points of an H-tree
drawn over the logic column, 66 um wide and 454 um tall, not at their loads:
``clkbuf_4_15_0_clk`` at (37, 302) drives twelve leaf buffers around
(60, 402) and an SRAM's buffer (131.2 ps), and ``clkbuf_4_8_0_clk`` drives 25
leaf buffers (69 ps once the long nets had repeaters). And the ``clk`` pin on
the west edge drives about 150 um of wire to the split point from the
constraints' BUFx4 (99.3 ps).

The clock tree stage was run again from R7's placed top, in a scratch folder
outside the repository, with its slew read at TT from placement estimates
(R7's own tree there: 149.8 ps, 87 pins over). Options of the builder changed
nothing at the level nets: ``configure_cts_characterization -max_slew 40``,
``-sink_clustering_levels 2`` and ``-distance_between_buffers 40`` left
149.8, 149.8 and 157.8 ps. Repeaters every 50 um alone left 20 pins over, on
the net with 25 loads (68.9 ps); repeaters every 70 um left 60 pins over
(93.2 ps). Halving every tree net with more than twelve buffer inputs, each
half driven by a copy of the driver at its centre, then repeaters every
50 um, a root buffer at the ``clk`` pin with repeaters to the split point,
and a repeater on every panel tree branch over 50 um, met the kit's 60 ps
at every tree pin: 39.5 ps at TT and 56.2 ps at SS, the worst at the
clk_lane tree's root input, with 60 um repeaters 56.1 ps at TT. Timing
repair on that tree left setup at +38.3 ps and hold at +9.1 ps (R7's stage:
+23.5 and +8.7 ps) with 22,090 cells (22,169). The panels' pins are clocked
15.6 ps later at SS than with R7's tree (381.8 against 366.2 ps at the tree
stage's estimate), and the mean register arrival 22.2 ps later (540.2
against 518.0 ps).

The own check ``clock-slew-top`` now runs that script on the routed top in
both modes at every corner, and ``make signoff`` fails where a tree pin of
the top is over the kit's 60 ps at TT. On R7's layout it fails as above.

12 Run R8
=========

R8 ran ``make signoff`` from a clean checkout of 09e156a beside the locked
limits, on the default thread counts. The panel's inputs are those of R7, and
its final netlist and DEF have R7's checksums. The top was built again from
synthesis, because its constraints changed (0330ed5), and its clock tree
stage built the new trees of section 11. The steps of R8 are given in the
following table.

.. list-table:: Steps of R8
   :header-rows: 1

   * - Step
     - Result
   * - flow-panel
     - PASS, 1,842 s
   * - signoff-run-panel
     - PASS, 871 s: ``SIGNOFF PASS bcs_panel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - floorplan-panel, scan-flush-panel, vt-share-panel, clock-slew-panel
     - PASS
   * - flow-top
     - PASS, 2,932 s
   * - signoff-run-top
     - FAIL, 1,440 s: ``SIGNOFF FAIL bcs_top (not signed off): 29 passed; failed: record``
   * - power-sources, floorplan-top, scan-flush-top, four-state,
       vt-share-top, clock-slew-top
     - PASS
   * - sta-flat
     - FAIL in shift mode at SS, at panels 0 and 1
   * - run-record, handoff
     - PASS

The record check compares the run's main figures with runs/signoff.csv:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: 0.030095, recorded as 0.062879 (within 0.02)

Every other check of the top passed, among them setup at +30.1 ps (R7:
+45.3), hold at +16.7 ps (R7: +9.9), IR drop 1.019% (1.093%), the clock
slew at register and SRAM pins 24.1 ps (25.0) and 25,948 routed cells
(26,172). The worst setup path lies inside ``u_calinterp``, from
``fraction[1]`` to ``g_field[0].part_low[16]``. Its launch clock passes the
new repeater ``clk_repeater_2`` on its way to ``clkbuf_4_10_0_clk`` and
arrives 555.5 ps after the edge at SS, and its capture clock, through the
sibling ``clkbuf_4_9_0_clk`` without a repeater, at 471.1 ps with the early
derate; less 52.7 ps of common path pessimism, that is 31.7 ps of skew. The
repeaters of section 11 are not balanced across branches, and this path
carries the cost.

The flat timing step failed in shift mode at SS:

.. code-block:: text

   sta-flat shift slow: no common clock pin, no common path pessimism removed
     u_panel0 clk   364.6 to   414.9  clk_lane   365.3 to   416.6  clk_lane later by up to   52.0, earlier by up to   49.5, mean    1.2 ps
     u_panel1 clk   365.9 to   416.2  clk_lane   366.8 to   418.2  clk_lane later by up to   52.3, earlier by up to   49.4, mean    1.4 ps
   FAIL sta-flat shift slow: u_panel0: clk_lane up to 52.0 ps after clk, budget 50 ps
   FAIL sta-flat shift slow: u_panel1: clk_lane up to 52.3 ps after clk, budget 50 ps

In shift mode the lane clock is ``clk`` through the test clock multiplexer,
and the step's walk back from that clock's source stopped at the multiplexer,
which has two inputs, so it removed no common path pessimism, as the open
list of release 1.0 said. The skew budget of the BCS Design Specification,
section 11.3, counts OCV on the branches from the split only. The clock's
new root buffer and repeaters lengthen the common path, and with it the
pessimism the step left in; the mean offset also moved from -4.4 to +1.2 ps
at panel 0. Commit b2468a0 lets the walk go on through the multiplexer's one
input that carries a clock, the output of the delay chain buffer that feeds
it. The same step on R8's layout then removes 26.1 ps at SS and 15.0 ps at FF
in shift mode, reads clk_lane at most 26.2 ps after and 26.2 ps before clk,
and passes; the functional figures are unchanged. The step's bad input (a
1000 ps source latency on clk_lane at every panel, ``make test-own-cases``)
still fails it.

The figures of the top were then recorded by ``signoff run
signoff/bcs_top.toml --record`` in R8's checkout on R8's layout, which
printed ``SIGNOFF PASS bcs_top: 29 passed; not applicable: frozen, antenna,
rebuilt, faults, record``, and committed as a812f53.

13 Release Run R9 and Release Check
===================================

R9 ran ``make signoff`` from a clean checkout of a812f53, the commit of
release 1.1, beside the locked limits and on the default thread counts.
a812f53 differs from R8's commit in the flat timing step (b2468a0) and in
runs/signoff.csv, so no flow input changed. R9's final netlists and DEF
files of both levels have R8's checksums, and its sign-off figures are R8's
to the last digit at both levels (only the simulator's run time differs),
as are its flat timing and clock slew figures. The steps of R9 are given in
the following table.

.. list-table:: Steps of R9
   :header-rows: 1

   * - Step
     - Result
   * - flow-panel
     - PASS, 1,788 s
   * - signoff-run-panel
     - PASS, 826 s: ``SIGNOFF PASS bcs_panel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - floorplan-panel, scan-flush-panel, vt-share-panel, clock-slew-panel
     - PASS
   * - flow-top
     - PASS, 2,857 s
   * - signoff-run-top
     - PASS, 1,728 s: ``SIGNOFF PASS bcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
   * - power-sources, floorplan-top, scan-flush-top, four-state,
       vt-share-top, clock-slew-top, sta-flat
     - PASS
   * - run-record, handoff
     - PASS, 196 s and 67 s (runs/records; the hand-off folder)

The whole run took about 2 hours 15 minutes. The run records committed in
runs/records are R9's; the panel's is unchanged from R7's.

The release check ran ``signoff run --release`` on both levels in R9's
checkout, on R9's build folder, each into a folder of its own, started once
R9's two sign-off steps had ended and beside its remaining own checks:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bcs_panel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``.ci/run`` passed from a fresh clone of a812f53 with an empty HOME in 743 s
(CI6 in the BCS Runs table).
