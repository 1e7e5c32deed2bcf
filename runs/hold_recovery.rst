.. ===========================================================================
.. hold_recovery.rst : hold repair and clock tree recovery, release 1.2
.. ===========================================================================

================================================
Run Record: Hold Repair and Clock Tree Recovery
================================================

1 Starting Point
================

Release 1.1 (run R9) signed off with 3,232 hold cells in each panel and 4,946
at the top, 17,874 of the design's 146,136 cells. Run R10, the flow of
b99641d from a clean checkout (flow-panel and flow-top only), gave R9's
netlists again and served as the base of the trials below. The trials ran
stage scripts by hand on R10's databases, in folders of their own.

2 Why the Hold Cells Were There
===============================

2.1 The Paths
-------------

The hold cells sit mostly on the scan chains. The run record's cause table
now counts the cells whose worst path ends at an SI pin, and on the results
of an earlier layout of the top 3,780 of the 3,842 cells of class Other did.
On R10's panel after the tree and before any repair, 3,380 of the 4,267
endpoints under 30 ps of hold slack at FF were SI pins (3,166 on clk, 214 on
clk_lane). A typical chain path met hold before any margin:

.. code-block:: text

   u_framebuf/g_chip[3].g_word[11].word_register[11]/QN
     to u_framebuf/g_chip[3].g_word[9].word_register[11]/SI, FF, placement estimate
   launch clock 104.91, capture clock 123.46, common path pessimism -13.19
   QN delay 30.59, library hold time 7.27, uncertainty 8.00
   slack 10.01 (MET)

Both flops hang on one leaf buffer behind two clock gates, and the 5.4 ps
left of the 18.6 ps clock skew after common path pessimism removal is OCV
and load on the gates' outputs. Such paths got hold cells only from the
repair margins: 10 ps on placement estimates and 18 ps at global route in
the panel, 10 and 30 ps at the top. The repair inserts whole delay cells
wherever a path misses the margin, so the repaired paths held far more than
needed: R9's smallest slack through a hold cell of class Other was 30.6 ps
in the panel and 25.9 ps at the top.

Reordering the chains by clock gate or leaf would gain at most those 5 ps of
skew on a path that already meets hold, so the chains were left as stitched.

2.2 The Estimate
----------------

The margins at global route covered the difference between the global
route's parasitic estimate and extraction after detailed routing. The
difference was measured on R10: every endpoint under 60 ps of hold slack at
FF was timed on the global-route database with the estimate and on the
routed database with the extracted SPEF (one sta session each, the flow's
constraints), and the slacks of the same endpoints compared. The kit's layer
figures (the platform's setRC.tcl) estimated the signal wires' capacitance a
fifth to a third high:

.. list-table:: Signal wire capacitance of R10, fF
   :header-rows: 1

   * - Level
     - Extracted
     - Kit's figures
     - Fitted figures
   * - bcs_panel
     - 21,607
     - 28,980
     - 22,474 (panel alone)
   * - both levels
     - 53,705
     - 64,412
     - 55,527

Global routing on the panel also drew 20% more wire than the detailed
router laid (63% more on nets under 5 um), and on M2 0.185 fF/um against
0.157 fF/um extracted. make layer-rc fits the capacitance per um of each
layer to extraction by least squares (flow/scripts/net_rc.tcl,
scripts/fit_layer_rc.py) and writes flow/scripts/layer_rc.tcl. With the
fitted figures the hold difference shrank:

.. list-table:: Extracted hold slack less estimated, endpoints under 40 ps, R10
   :header-rows: 1

   * - Level, figures
     - Endpoints
     - Mean (ps)
     - 5% below (ps)
     - 1% below (ps)
     - Least (ps)
   * - bcs_panel, kit's
     - 1,930
     - -1.64
     - -6.41
     - -12.14
     - -20.78
   * - bcs_panel, fitted
     - 1,930
     - -0.28
     - -3.99
     - -9.11
     - -19.30
   * - bcs_top, kit's
     - 2,757
     - -1.47
     - -5.32
     - -14.30
     - -20.44
   * - bcs_top, fitted
     - 2,757
     - -0.35
     - -3.43
     - -11.49
     - -16.26

A first fit wrote set_layer_rc with the capacitance alone. With that file
the estimated clock arrivals came out 14 to 26 ps early against
extraction, where the same capacitance with the kit's resistance left them
5 to 20 ps late, so set_layer_rc evidently clears a resistance that it is
not given. The fit writes the kit's resistance with each layer since.

The fitted figures read setup too well. Trial pA repaired both setup and
hold on them: the estimate at global route read +30.4 ps and repaired
nothing, and extraction read +3.0 ps on a path whose AO21x2 drives 28.8 fF
at 166 ps of slew. The cause was not isolated: the resistance of estimated
nets could not be compared, since the timer's resistance sum read zero for
every estimated net in the session that compared them, and the kit's layer
resistance times the global route's lengths, without vias, came to 1.83
Mohm on R10's two-pin signal nets against 2.39 Mohm extracted. Setup is
therefore still repaired on the kit's figures, which read it about 20 ps
worse than extraction, and only hold on the fitted ones.

3 Trials
========

The panel trials repaired from R10's 4_1_cts.odb with the fitted figures
for setup and hold, the top trial ran the tree, its repair and global route
from R10's placed top with the scripts of bfeb0f9. The following table gives
their figures.

.. list-table:: Trials on R10's databases
   :header-rows: 1

   * - Trial
     - Margins (ps), placement / global route
     - Hold cells after global route
     - ECO hold cells
     - Final setup, hold (ps)
   * - pA, panel
     - 4 / 8
     - about 1,190
     - 102 (91 endpoints)
     - -2.7, +7.9 (extracted, after the ECO)
   * - pB, panel
     - 0 / 6
     - about 870
     - 315 (296 endpoints)
     - +8.1, +6.6 (extracted, after the ECO)
   * - tv, top
     - 4 / 12
     - 942 (336 + 606)
     - -
     - +51.6, +11.8 at global route (fitted estimate)

pA's margins were kept, since its ECO had a third of pB's work for a hundred
cells more. The top keeps 12 ps at global route, because it adds no buffers
after routing and its ECO only swaps threshold voltages.

4 The Top's Clock Tree
======================

The repeaters of the top's register tree stood on some branches and not on
their siblings, so its registers were clocked from 520.3 to 575.7 ps at SS
(R10, placement estimates). The tree stage now pads early subtrees: a
subtree whose leaves all arrive 9 ps or more ahead of the latest leaf gets
a buffer at its input, as high in the tree as the early part reaches, sized
for the nearest arrival, and the leaf buffers are then sized about the mean
leaf. On R10's placed top the registers then arrived from 543.5 to 552.1 ps
at SS (spread 8.6 against 55.4 ps) and within 11.0 against 41.2 ps at FF,
with 83 pad buffers (461 tree cells against 379). After the repair stage,
setup at SS read +56.7 against +38.4 ps, and hold at FF repaired with 992
against 1,367 cells at the old margins.

5 Release Run
=============

Run R11 was a ``make signoff`` of bfeb0f9 from a clean checkout beside the
locked limits. Every own check passed. The sign-off command passed every
check of both levels but record, which compares the main figures with those
recorded from release 1.1's layouts, and the top's levels check, which
follows the panel's verdict:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail cell_area_um2: 3700.1, recorded as 3921.6 (within 78.4)
   SIGNOFF FAIL bcs_panel (not signed off): 28 passed; failed: record
   FAIL  levels       0 of 1 items passed, 0 s
           fail bcs_panel: build/signoff/bcs_panel/report.json says FAIL
   FAIL  record       15 of 18 items passed, 0 s
           fail cell_area_um2: 2942.7, recorded as 3208 (within 64.2)
           fail setup_slack_ns: 0.050532, recorded as 0.030095 (within 0.02)
           fail wire_length_um: 1.8676e+05, recorded as 1.9615e+05 (within 3.92e+03)
   SIGNOFF FAIL bcs_top (not signed off): 28 passed; failed: levels, record

The steps of R11 are given below, as build/signoff/steps.txt lists them.

.. code-block:: text

   flow-panel         PASS   2442 s
   signoff-run-panel  FAIL   1010 s
   floorplan-panel    PASS      1 s
   scan-flush-panel   PASS     22 s
   vt-share-panel     PASS      3 s
   clock-slew-panel   PASS    124 s
   flow-top           PASS   2464 s
   signoff-run-top    FAIL   1594 s
   power-sources      PASS      0 s
   floorplan-top      PASS      2 s
   scan-flush-top     PASS    739 s
   four-state         PASS      1 s
   vt-share-top       PASS     18 s
   clock-slew-top     PASS    166 s
   sta-flat           PASS    306 s
   run-record         PASS    149 s
   handoff            PASS    426 s

``signoff run --record`` then ran on R11's layouts, the panel's in R11's
checkout and the top's in a second checkout of bfeb0f9 whose build folder
linked R11's flow results and took the panel's --record run as the panel's
sign-off (SIGNOFF PASS bcs_panel, 28 passed, and SIGNOFF PASS bcs_top, 29
passed, record not applicable in both); c6af73c commits the figures.
``signoff run --release`` then ran at c6af73c in R11's checkout, the panel's
first, into build/signoff/bcs_panel (R11's own panel run kept beside it),
and then the top's, which read the panel's release run for its levels
check:

.. code-block:: text

   SIGNOFF PASS bcs_panel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Run R12 was a ``make signoff`` of c6af73c from a clean checkout beside the
locked limits, on the same machine, in 2 h 9 min. It rebuilt R11's netlists
and DEF files of both levels exactly (equal checksums), and the routed
pictures are byte for byte R11's. The GDS files differ in their date stamps,
and KLayout's layout comparison found them identical. Every step passed, and the sign-off
command signed off both levels with the record check passing:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bcs_panel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The steps of R12 are given below, as build/signoff/steps.txt lists them.

.. code-block:: text

   flow-panel         PASS   2323 s
   signoff-run-panel  PASS    866 s
   floorplan-panel    PASS      3 s
   scan-flush-panel   PASS     34 s
   vt-share-panel     PASS      5 s
   clock-slew-panel   PASS    117 s
   flow-top           PASS   2146 s
   signoff-run-top    PASS   1530 s
   power-sources      PASS      0 s
   floorplan-top      PASS      3 s
   scan-flush-top     PASS    720 s
   four-state         PASS      1 s
   vt-share-top       PASS     14 s
   clock-slew-top     PASS    156 s
   sta-flat           PASS    299 s
   run-record         PASS    140 s
   handoff            PASS    386 s

The figures of R12's sign-off reports equal R11's. Read from both reports,
they differ only in file paths, the bench's simulation time, the input
checksums of the GDS and database files, and the verdicts. The output of
R12's own checks equals R11's apart from paths and run times, and R12's run
records differ from R11's only in the sign-off verdict that they quote.
``signoff run --release`` then ran at c6af73c on R12's layouts, each level
into a folder of its own, the top's levels check reading R12's panel run:

.. code-block:: text

   SIGNOFF PASS bcs_panel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At bf5f815, which compares every endpoint in the hand-off constraint check,
``make handoff-sdc`` on R12's hand-off views passed all four level and mode
pairs (largest difference 0.0001 ps, 313 s) and wrote SDC files equal to
R12's. ``make test-own-cases`` then saw all 18 own cases fail their checks
as they should (422 s). It first stopped, because the flat timing cases read
the panel's placed views, which ``make signoff`` does not write. They were
written by ``make abstract-panel-early``, which test-own-cases now names as
a prerequisite.

The figures of both levels are compared in the following tables (R9 from
its sign-off reports and run records, R11 from its own, which R12
repeats).

.. list-table:: bcs_panel, release 1.1 (R9) and 1.2 (R11)
   :header-rows: 1

   * - Figure
     - R9
     - R11
   * - Hold cells: SRAM inputs, ports, crossings, other, untimed
     - 378, 176, 326, 2,350, 2
     - 352, 138, 227, 582, 2
   * - Hold cells in all, on scan inputs
     - 3,232, -
     - 1,301, 585 (func) and 57 (shift)
   * - Cells: logic, hold, clock tree, repeaters and port buffers
     - 24,178, 3,232, 293, 2,344
     - 24,178, 1,301, 293, 2,345
   * - Cells in all, cell area, utilization
     - 30,047, 3,897 um2, 52.8%
     - 28,117, 3,700 um2, 51.5%
   * - Setup at SS, TT, FF, func (ps)
     - +23.4, +260.6, +307.1
     - +18.6, +254.8, +305.9
   * - Setup at SS, TT, FF, shift (ps)
     - +1,759.1, +1,814.0, +1,840.4
     - +1,756.0, +1,811.8, +1,838.5
   * - Hold at SS, TT, FF, both modes (ps)
     - +10.0, +7.6, +2.9
     - +11.8, +7.6, +0.2
   * - clk insertion at SS, TT, FF; register spread at SS (ps)
     - 162.0, 127.5, 109.3; 27.2
     - 161.8, 127.3, 109.2; 31.6
   * - Typical power, IR drop
     - 35.268 mW, 0.370%
     - 35.268 mW, 0.374%

.. list-table:: bcs_top, release 1.1 (R9) and 1.2 (R11)
   :header-rows: 1

   * - Figure
     - R9
     - R11
   * - Hold cells: SRAM inputs, panel pins, ports, crossings, other
     - 740, 0, 397, 201, 3,608
     - 143, 0, 121, 81, 598
   * - Hold cells in all, on scan inputs
     - 4,946, -
     - 943, 598 (both modes)
   * - Cells: logic, hold, clock tree, repeaters and port buffers
     - 18,952, 4,946, 363, 1,669
     - 18,952, 943, 447, 1,675
   * - Cells in all, cell area, utilization
     - 25,948, 3,208 um2, 70.5%
     - 22,035, 2,943 um2, 70.2%
   * - Setup at SS, TT, FF, func (ps)
     - +30.1, +165.7, +220.2
     - +50.5, +191.9, +238.4
   * - Setup at SS, TT, FF, shift (ps)
     - +1,533.7, +1,659.7, +1,725.9
     - +1,532.2, +1,658.3, +1,724.8
   * - Hold at SS, TT, FF, both modes (ps)
     - +56.8, +34.8, +16.7
     - +26.6, +16.4, +3.3
   * - clk insertion at SS, TT, FF (ps)
     - 512.7, 393.1, 324.7
     - 522.3, 400.9, 331.6
   * - Flat timing: setup at SS, hold at FF (ps)
     - +23.4, +12.3
     - +18.6, +3.3
   * - Flat clk to clk_lane skew, func, SS (ps): later, earlier, largest mean
     - 42.8, 42.1, 1.7
     - 43.2, 42.0, 1.8
   * - Typical power with four panels, IR drop
     - 170.84 mW, 1.019%
     - 170.70 mW, 1.199%

The top's clk registers arrive from 509.2 to 539.6 ps at SS on the routed
top (the tree stage's figures on 6_final with its SPEF), against a spread of
69.9 ps that a session outside the flow read on R10's routed top. The panel
registers are clocked at 550.8 ps there, so the top's registers lead them by
28.5 ps on average, where the placement estimate had matched them within
1 ps. R9's per-mode counts of scan inputs were not taken.

6 Not Done
==========

- The panel's skew budget between ``clk`` and ``clk_lane`` stays at 50 ps.
  Flat timing of R11 reads ``clk_lane`` up to 43.2 ps after ``clk`` and
  up to 42.0 ps before it at SS in functional mode, with mean arrivals
  within 1.8 ps of each other at SS and 6.9 ps at FF. Of the 50 ps budget,
  about 41 ps is therefore OCV on the two branches from their split
  (301 to 307 ps each at SS), and the mean skew that the tree leaves is a
  few ps. The branches cannot share more of their path, since the lane
  clock is made by the divider at the split point, so narrowing the budget
  would gain at most the 5 ps above the flat reading and was not tried. In
  shift mode the mean arrivals lie up to 10.7 ps apart at SS (clk_lane
  first), inside the 80 ps that the shift budget allows for it.
- The chains were not reordered (section 2.1).
- The census sessions read the flow's constraints (test enables free) in
  mode func only, outside sign-off.
