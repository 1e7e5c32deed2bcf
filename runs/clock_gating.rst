.. ===========================================================================
.. clock_gating.rst : clock gating of both levels, rebuilt from synthesis
.. ===========================================================================

===================================
Run Record: Clock Gating Throughout
===================================

1 Change
========

Up to release 1.3 only the frame buffer's weight words (one gate for each
12-bit word) and ``fe_clk`` were behind clock gates. Every other register
group that loads under an enable held its value through a multiplexer on the
free-running clock, and the top had no gate at all. The RTL of both levels now
clocks every register group that loads under a common enable and is 5 bits
wide or more through ``bcs_clock_gate``, with the test enable on ``scan_en``
(BCS Design Specification, section 3.5). A group of 4 bits or fewer keeps its
multiplexer. The RTL also carries the symmetric saturation of the weight
words that release 1.3 made by ECO (``eco/saturation.patch``, commit 2df2d1e),
so the ECO's stages leave the build and both levels are built again from
synthesis. The saturation ECO's patch and scripts stay in the tree and run at
the release 1.3 commit fae3e91.

The gates added are given in the following table, with the synthesized
netlists of the release RTL (before) and of commit 694383c (after). Before is
the RTL of 2df2d1e, which already carries the saturation.

.. list-table:: Gates and synthesized size
   :header-rows: 1

   * - Figure
     - Panel, before
     - Panel, after
     - Top, before
     - Top, after
   * - Clock gates (RTL instances)
     - 129
     - 149
     - 0
     - 78
   * - Flop bits behind a gate (clock-gating check)
     - 1,536 of 3,412
     - 2,771 of 3,410
     - 0 of 2,598
     - 2,427 of 2,596
   * - Synthesized cells
     - 25,644
     - 23,233
     - 21,638
     - 15,099
   * - Synthesized area (um2, macros included)
     - 7,437.0
     - 7,228.7
     - 5,360.7
     - 4,785.6

Over the whole design (four panels and the top) 13,511 of 16,236 flop bits,
83.2%, are behind a gate, against 6,144 of 16,246 (37.8%) before. The
widest groups are the 320-bit row register shared by the codebook and the
calibration store, the calibration store's refresh row (197 bits) and the
interpolator's third stage (284 bits). The testbench passes all its runs
unchanged on the gated RTL, with the same latency (12), sweep (32) and frame
(871) cycles. The mutant draw changed with the RTL: its first run on 694383c
missed the bar of 85% (25 of 30), and three directed cases were added to the
bench (BCS Runs, tb/SURVIVORS.rst), after which 26 of 30 and 20 of 20
control mutants are caught.

2 Clock Gating Check
====================

``scripts/check_clock_gating.py`` reads a level's synthesized netlist,
flattens it with Yosys, traces every flop's clock to a clock gate or to a
free-running source and, for each flop on a free-running clock, evaluates
its private input cone exhaustively over its leaves. A flop holds under an
enable when a literal of a leaf, or two (an enable beside a synchronous
reset), force its next state to its present one. Flops are grouped by clock
and by those literals, and a group of 5 bits or more fails the check. Run on
the release netlists it fails both levels:

.. code-block:: text

   clock-gating bcs_panel: .../bcs_panel/1_2_yosys.v
     flop bits                                      3416
     behind a clock gate                            1536
     holding under an enable, free-running clock    1243   in 66 groups
       in groups of 5 bits or more                  1190   in 19 groups
       in groups under 5 bits                         53   in 47 groups
     without enable                                  637
        197  clk       refresh_pair[0] & refresh_pair[1] & refresh_valid   u_calstore.refresh_row[0]$_DFFE_PP_
        192  clk       !u_calstore._0008_                                  u_calstore.correction_row[0]$_DFFE_PP_
        128  clk       !u_codebook._0008_                                  u_codebook.weight_row[0]$_DFFE_PP_
   FAIL clock-gating bcs_panel: 1190 bits in 19 groups of 5 bits or more load through an
   enable multiplexer on a free-running clock

   clock-gating bcs_top: .../bcs_top/1_2_yosys.v
     flop bits                                      2598
     behind a clock gate                               0
     holding under an enable, free-running clock    2465   in 175 groups
       in groups of 5 bits or more                  2337   in 77 groups
        246  clk       !u_calinterp._00087_                                u_calinterp.g_field[0].base_3[0]$_DFFE_PP_
        152  clk       !core_rst_n | host_valid                            g_panel[0].host_addr_q[0]$_SDFFE_PN0P_
   FAIL clock-gating bcs_top: 2337 bits in 77 groups of 5 bits or more load through an
   enable multiplexer on a free-running clock

On the gated netlists it passes:

.. code-block:: text

   PASS clock-gating bcs_panel: no group of 5 bits or more loads through an enable
   multiplexer on a free-running clock (3410 flop bits, 2771 behind gates, 9 holding
   under an enable, 630 without enable)
   PASS clock-gating bcs_top: no group of 5 bits or more loads through an enable
   multiplexer on a free-running clock (2596 flop bits, 2427 behind gates, 43 holding
   under an enable, 126 without enable)

On the release netlists its count of enable bits (7,437 over the design)
lies within 0.4% of Yosys's own enable inference on the elaborated RTL
(7,463). Its nine cases in tests/cases (``clock_gating_cases.sh``) give the
expected result: a 5-bit enable group and the same with a synchronous reset
fail, the group behind a gate, a 4-bit group and a counter pass, and an
unknown cell, a netlist without flops, a missing netlist and a missing Liberty
file stop it as unable to run. The check can miss a group whose enable needs
more than four literals or a cone beyond 12 leaves (16 on the path back to the
flop), and counts each bit of a counter as a group of its own; it does not
check that a gate's enable matches its group's.

3 Layout Runs
=============

Run Q1 built the gated panel from synthesis at 001ae1e. Its clock tree stage
split the 148 gates that drive registers into 258 (at most 12 registers
each), and the panel routed clean and met timing (setup +11.7 ps at SS, hold
+8.0 ps at FF after its ECO stage). It failed two checks:

.. code-block:: text

   abstract typical: clock slew max 68.3 ps at register pins, u_calstore/u_store/u_macro/clk
   abstract typical: clock slew max 98.3 ps at tree pins, output218/A
   FAIL  ir           1 of 2 items passed, 950 s
           fail drop/VDD: 0.67 % (at most 0.5), 4.69 mV at clkbuf_leaf_33_clk_regs (50.922, 36.45)

``output218`` is the ``fe_clk`` port buffer, whose gate the placer had left
130 um west of it. The calibration store's clock buffer stood beside a
register leaf 50 um from the macro's pin, because the row registers around
the macro are now gated and their leaves feed gates. The worst IR point lay
on one row end at a codebook SRAM's clock buffer and the leaf buffer beside
it. Commit 336e431 stands the ``fe_clk`` gate and its inverter beside the port
buffer and lets an SRAM's buffer stand beside a leaf of gates too. Run Q2
repeated the panel from the tree stage with that script on Q1's placement.

The top's tree stage stopped on a first build of the top on Q1's views: the
tree builder takes the clock gates for macros and gives them a tree of their
own beside the register tree, and the stage found two roots on ``clk``.
Commit 73f1c39 clusters the gate tree like the register tree, joins both roots
of each clock behind one buffer and moves the divider's scan delay behind its
scan buffer (BCS Design Review, findings G3 and G4). Commit db6687b lets the
top's SRAM buffers stand beside leaves of gates (finding G1). Run Q3 built the
top from its floorplan on Q2's views with those scripts.

The panel's figures before (R13, release 1.3) and after (Q2) are given in
the following table, from sign-off's own reports.

.. list-table:: bcs_panel, release 1.3 (R13) and gated (Q2)
   :header-rows: 1

   * - Figure
     - R13
     - Q2
   * - Setup at SS / hold at FF
     - +18.9 / +0.227 ps
     - +6.9 / +7.8 ps
   * - Clock slew, sign-off at sinks
     - 42.5 ps
     - 48.9 ps
   * - Typical power, workload (clock part)
     - 35.27 mW
     - 33.66 mW (1.54 mW)
   * - IR drop
     - 0.374%
     - 0.341%
   * - Cell area (logic, um2)
     - 3,703
     - 3,468
   * - Placed cells (sign-off)
     - 28,165
     - 25,361
   * - Wire length
     - 146,217 um
     - 137,749 um
   * - Hold buffers inserted at the tree and at global route
     - 678 and 510
     - 822 and 561

Run Q3 signed off everything at the top but four checks (its levels check read
a panel run of another checkout, which fails it by design):

.. code-block:: text

   FAIL  slack        hold/func/SS: -0.001349 ns, g_panel[2].stat_overrun_q$_SDFF_PN0_/QN
                      to u_latmon/g_panel[2].sweep_last_q[6]$_SDFF_PN0_/SI
   FAIL  clocks       slew/func/TT: 71.193 ps (at most 60), u_regs/overrun_clear[3]$_SDFF_PN0_/CLK;
                      6 of 2597 pins over
   FAIL  electrical   slew/func/FF: 15 pins over; worst u_regs/_5255_/B 0.3265 ns (at most 0.32)

With most of the top's registers behind gates, the 150 left on the register
tree got an H-tree whose leaf nets the builder names ``clknet_L_N__leaf``,
which the stage's split of long leaves did not match: one leaf spread 13
registers over 56 um, and the top's clk registers spread over 80.1 ps at SS
at the tree stage. The slew at FF lay on a 78-load net of ``u_regs`` driven
from 30 um away, whose far loads read 302 ps at the lower layers' resistance
after extraction, while the global-route estimate had kept it inside the
margin. Commit 50ec957 splits every leaf net of the builder, and afd5354
splits signal nets to at most 32 loads in the top's tree repair. Run Q4
repeated the top from its tree stage with both on Q3's placement; at the tree
stage its clk registers spread over 32.4 ps. Its sign-off passed every check
but levels (for the reason above):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   figures: synth_cells=15341 cell_area_um2=2629.5 wire_length_um=1.6494e+05 power_mw=160.38
            setup_slack_ns=0.032455 hold_slack_ns=0.005115

The top's figures before and after are given in the following table.

.. list-table:: bcs_top, release 1.3 (R13-rel) and gated (Q4)
   :header-rows: 1

   * - Figure
     - R13-rel
     - Q4
   * - Setup at SS / hold at FF
     - +50.5 / +3.3 ps
     - +32.5 / +5.1 ps
   * - clk registers at SS, routed (tree stage's figures)
     - 509.2 to 539.6 ps, spread 30.4 ps
     - 509.7 to 547.9 ps, spread 38.2 ps
   * - clk_lane against clk at the panels' pins, SS
     - 
     - -2.7 to +0.7 ps
   * - Typical power with four panels (top's clock part)
     - 170.71 mW
     - 160.38 mW (2.05 mW)
   * - IR drop
     - 1.199%
     - 1.076%
   * - Cell area (um2)
     - 2,943
     - 2,629
   * - Placed cells (sign-off)
     - 22,035
     - 18,228
   * - Wire length
     - 186,760 um
     - 164,942 um

4 Run R14
=========

R14 is a ``make signoff`` from a clean checkout of 63a03b8 (2 h 27 min on
eight threads, beside CI13 and the runs Q4 and Q5). Its panel equals Q2's
(synthesized and final netlists, DEF and timing views, md5), and its top
equals Q4's up to the tree stage; the tree repair placed its buffers
differently from Q4's on the same input, and the routed top held +1.1 ps of
hold in the flow's own report against Q4's +5.1 ps. The steps and their
results:

.. code-block:: text

   make signoff at commit 63a03b8:
   flow-panel            PASS   3804 s
   signoff-run-panel     PASS   1102 s
   floorplan-panel       PASS      1 s
   scan-flush-panel      PASS     25 s
   vt-share-panel        PASS      4 s
   clock-slew-panel      PASS    112 s
   clock-gating-panel    PASS      6 s
   flow-top              PASS   1865 s
   signoff-run-top       FAIL   1374 s
   power-sources         PASS      0 s
   floorplan-top         PASS      3 s
   scan-flush-top        PASS    734 s
   four-state            PASS      2 s
   vt-share-top          PASS     22 s
   clock-slew-top        PASS    222 s
   clock-gating-top      PASS      6 s
   sta-flat              PASS    281 s
   run-record            PASS    151 s
   handoff               PASS    337 s

.. code-block:: text

   SIGNOFF PASS bcs_panel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  slack        34 of 36 items passed
           fail hold/func/SS: -0.000661 ns (at least 0), u_regs/lat_max_clear[1]$_SDFF_PN0_/QN
           to u_latmon/g_panel[0].lat_max_q[6]$_SDFF_PN0_/SI; 1 of 6390 endpoints miss
           fail hold/shift/SS: the same endpoint
   SIGNOFF FAIL bcs_top (not signed off): 29 passed; failed: slack

The path is a scan path into a register behind a gate, which its gate clocks
late. The top's hold ECO worked hold at FF only, with the scan inputs left to
its shift session, and the timer gives the registers behind a gate no check
in shift mode, where ``scan_en`` holds their gates' test enables at 1, so the
stage never saw the path. Its flat session at SS in functional mode, with the
scan inputs timed, reads it at -0.7 ps. Commit 7337a06 adds that session to
the ECO stage. Run Q5 ran the stage of 7337a06 and the top's finish on R14's
routed top: five launching flops went to RVT, the five endpoints under 3 ps
moved to +21.1 to +31.0 ps, and the flow's report read setup +32.6 ps and hold
+5.7 ps. Its sign-off passed:

.. code-block:: text

   eco_hold: func 5 endpoints under 3 ps of hold at SS, worst -0.7 ps
   eco_hold: u_latmon/g_panel[0].lat_max_q[6]$_SDFF_PN0_/SI hold 21.1 ps
   eco_hold: func 5 cells to RVT, 5 of 5 endpoints hold, worst 5.5 ps
   SIGNOFF PASS bcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

On Q5 the top's own checks passed as well: clock slew at every clock network
pin (49.9 ps at TT, 65.4 ps at SS), scan flush of the final netlists, flat
timing in both modes at SS and FF (setup +7.0 ps at SS, hold +7.5 ps at FF in
functional mode and +8.5 ps in shift), the run records and the hand-off
views. The figures in runs/signoff.csv are those of Q2 and Q3, written by
``signoff run --record``; R14's panel and Q5's top pass the record check
against them (within 2%). The clean ``make signoff`` of 5ddd13f that
followed, R15, is given in Run Record: Sign-off of the Gated RTL.

5 Not Run
=========

``make test-own-cases`` (each own check on its bad input) was not run on
the gated design; its 20 cases last ran at fae3e91. The clock gating check's
nine cases run in CI. The top's sign-off at Q5 ran on R14's panel run, from a
checkout whose RTL equals R14's.
