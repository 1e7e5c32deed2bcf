.. ===========================================================================
.. top_placement.rst : first placement of bcs_top
.. ===========================================================================

===========================================
Run Record: bcs_top Floorplan and Placement
===========================================

1 Run
=====

The top was synthesized with the panel as a black box and placed on an
abstract of the placed panel (``flow/scripts/abstract_placed.tcl``: LEF and
one Liberty view per corner, written from the panel's placement with ideal
clocks and estimated wires). Timing is at SS with 5% OCV, 30 ps setup
uncertainty and ideal clocks; the forwarded clocks are propagated. The figures
of the clean run at commit ee6d391 are given in the following table.

.. list-table:: bcs_top at placement, commit ee6d391
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 227.34 x 450.36 um (102,385 um2)
   * - Panels
     - four R0 copies in one column at x = 66.20 um, channels 10.44 um
   * - Top SRAMs
     - four fakeram_256x64 at x = 38.48 um
   * - Placed top cells
     - 20,251 (2,596 scan flops)
   * - Utilization (panels and SRAMs count as macros)
     - 70.0%
   * - SLVT
     - 26.8%
   * - Setup WNS / TNS
     - +74.1 ps / 0

The worst path lies inside ``u_calinterp`` (fraction times difference). The
580 registers beside the panels (command, refresh pair, host write, reset and
status return) are placed next to their panel's west pins before global
placement and held there.

Run T2 repeated the flow at commit d63eedc, after the two RTL changes of
the top (the kept reset registers below, and the lane divider behind its own
wrapper): 20,198 cells, 70.0% utilization, SLVT 26.4% and setup WNS +85.9 ps
with TNS 0, on the same outline.

2 Finding and Fix
=================

In the first placement the ``rst_n`` pins of panels 1 to 3 were driven by one
register near panel 0, 120 to 350 um away, because synthesis merged the four
equal per-panel reset registers. The slack was +117 ps, but the placement rule
of the plan (each panel's registers within 20 um of its pins) was broken.
Commit b14923c keeps the four registers apart with a ``keep`` attribute, and
the run above has four of them.

3 Open Points
=============

The top's own cell count is 20,198 (T2) against the requirements' estimate of
14,000, and the whole design comes to 20,198 + 4 x 26,997 = 128,186 placed
cells against about 118,000. The top figures rest on the placed panel's
abstract and are estimates until the routed panel's views replace it.
