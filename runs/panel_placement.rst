.. ===========================================================================
.. panel_placement.rst : first synthesis and placement of bcs_panel
.. ===========================================================================

=====================================================
Run Record: bcs_panel Synthesis, Placement and LANES
=====================================================

1 Runs
======

The panel was synthesized by ORFS with the settings of ``flow/bcs_panel/config.mk``
(CORNER = WC, LVT RVT SLVT, empty adder map, ``-noabc``, hierarchical) and
placed by the own stages of ``flow/flow.mk`` against the stripped kit. Timing
is at SS with 5% OCV derates, 30 ps setup uncertainty and ideal clocks, with
scan flops and clock gates in.

The runs are listed in the following table.

.. list-table:: Panel synthesis and placement runs
   :header-rows: 1

   * - Run
     - Tree
     - Core (um)
     - Synthesized cells
     - Placed cells
     - Utilization
     - Setup WNS
   * - P1, first outline
     - RTL of 132faea
     - 160.38 x 102.60
     - 25,791
     - 27,336
     - 48.6%
     - +3.7 ps
   * - P2, outline from P1
     - ee6d391, clean clone
     - 157.14 x 100.44
     - 25,816
     - 26,997
     - 50.5%
     - +2.5 ps

P1 sized the core from the synthesized standard-cell area (3,192 um2) with
estimates for scan, port buffers, taps and repair. The clock tree and repair
run on P1 then reached 49.9% of the core, which points to about 8,290 um2 of
cells and macros at routing, so P2 shrank the core to 8,290 / 0.53 um2. The
53% routed figure is still a projection until the routed run measures it.

2 LANES
=======

The placed panel must come nearest 26,000 cells, with LANES from 2 to 6. The
other values were synthesized with the same script, and their placed counts
use the growth of 1.046 measured in P2, as the following table shows.

.. list-table:: Cell counts by LANES
   :header-rows: 1

   * - LANES
     - Synthesized
     - Placed
   * - 2
     - 19,983
     - about 20,900 (estimate)
   * - 3
     - 27,123
     - about 28,400 (estimate)
   * - 4
     - 25,816
     - 26,997 (P2)
   * - 5
     - 34,947
     - about 36,600 (estimate)
   * - 6
     - 35,133
     - about 36,700 (estimate)

LANES = 3 is larger than LANES = 4 because a lane count that does not divide 8
needs the two-row window. LANES stays at 4, 997 cells above the placed target.

3 Worst Paths
=============

At P2 the worst endpoints were the lane product registers, at +2.5 ps on
158 endpoints::

   u_sweep/select_step -> lane operand multiplexers -> 8x12 multiply
                       -> g_lane[*].u_lane/product_*

``select_step`` fans out to about 160 multiplexer selects through roughly
180 ps of buffering before the multiply. The codebook read (macro, bank
multiplexer, row register) has +564 ps and the calibration read +671 ps, so
risk 1 of the BCS Design Specification, section 12, does not bind at
placement. The backoff path into the rounding stage has +45.9 ps.

4 Open Points
=============

SLVT is 33.0% of cells at synthesis and 25.8% after placement, against the
specification's 32%. The flow now reads the functional constraints at
placement, with ``test_mode`` and ``scan_en`` held at 0; with both left free,
the scan enable tree read -64 ps at 1 GHz, so shift-mode hold is left to the
repair after the clock tree.
