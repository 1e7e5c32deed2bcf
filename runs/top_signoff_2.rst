.. ===========================================================================
.. top_signoff_2.rst : routed bcs_top from the frozen RTL
.. ===========================================================================

==========================================
Run Record: bcs_top Routed Passes S6 to S8
==========================================

1 Runs
======

The top was synthesized from the frozen RTL and taken through floorplan,
placement, clock tree, routing, the Vt-swap ECO stages and finishing, on the
views and GDS of the routed panel of run S5 (build/flow/bcs_panel/abstract).
Against run S2 the top has the new power grid and bump sites (record G1),
the SRAM pairs two rows apart, routing with 30% slew margin, 30 ps hold
margin and 100 um wire limit, and an ECO on the extracted layout. The ECO
matches clk_lane to clk at each panel by RVT swaps on the tree nodes, drives
the slew misses with SLVT cells, and works the hold misses at FF with RVT
swaps. The sign-off command then ran every check on the routed top, with the
panel's run S5 for the levels check. The following table gives the main
figures.

.. list-table:: Figures of runs S6 and S8
   :header-rows: 1

   * - Figure
     - S6 (scripts of 12db3fd)
     - S8 (scripts of 03b7cc5)
   * - Verdict
     - SIGNOFF PASS bcs_top, 29 passed
     - SIGNOFF PASS bcs_top, 30 passed
   * - Setup slack, SS
     - +40.2 ps
     - +40.1 ps
   * - Hold slack, FF
     - +0.2 ps
     - +3.6 ps
   * - Flat timing (make sta-flat)
     - not run
     - setup +21.2 ps at SS, hold +0.0 ps at FF, clock skew within budget
   * - Static IR drop (share 1.5%)
     - 1.14% (8.0 mV)
     - 1.14%
   * - Clock slew
     - 53.3 ps
     - 53.3 ps
   * - Power, typical, workload
     - 170.6 mW
     - 170.6 mW
   * - Placed cells (logic cells)
     - 25,878 (18,930)
     - 25,878 (18,930)
   * - Utilization with macros
     - 70.4%
     - 70.4%
   * - Router and DRC violations
     - 0 and 0
     - 0 and 0
   * - Cells at all levels
     - 115,786
     - 115,786

2 Failures and Fixes
====================

The first full run on this layout (scripts of 0c252bc) failed eight checks.
Each was traced and fixed as the following table shows.

.. list-table:: Failures of the first run and their fixes
   :header-rows: 1

   * - Check
     - Report line
     - Fix
   * - structure
     - 1 latches not listed: scan_lockup_0
     - the lockup latch of chain 0 is allowed with its reason
   * - equiv, rtl
     - 7 of 936 macro inputs differ: u_panel0/scan_in[1] ...
     - panel 0's scan inputs, rewired through the top's chain segments and
       read only in shift, are held at 0 with scan_en
   * - gatesim
     - final/test=lanephase: AXI slave drives a ready or valid while
       s_axi_aresetn is low
     - the bench counts the reset bounds from the return to functional
       mode, since scan flops shift rather than reset in shift mode
   * - slack
     - hold -0.5 ps at FF, u_regs/rdata[9] to u_axi_slave/s_axi_rdata[9]
     - hold ECO at FF (two gates to RVT), +3.6 ps in the ECO session
   * - routing, ir, clocks, electrical
     - nothing fails under the pending rows
     - the rows of run S2 go

Flat timing of the layout of e9f36c2 (make sta-flat) then failed in two
places. At SS, clk_lane reached panel 2 up to 52.7 ps before clk against the
budget of 50 ps, with the mean at -2.5 ps and OCV counted on the clock path
that both clocks share. At FF, registers inside panel 2 missed hold by up to
3.4 ps from the top's spine registers (g_panel[2].host_data_q[9] to
u_panel2/u_panel_in/chip_address[9]), which the top's own run passed at the
panel's pins with the panel's timing view. The flat check now removes the
common path pessimism up to clk_split/Y, and the hold ECO works paths into a
panel pin to 12 ps.

3 Runs S7 and S8
================

S7 is the same layout after the ECO changes of e9f36c2 and 3f59197: the
clock match minimizes the worst difference at each panel rather than a
half's mean, and the hold pass also swaps the launching flop. Its top run
passed every check that had ended when it was stopped for the next change,
and flat timing then passed the clock skew (with the common path removed)
and missed hold at FF by 3.4 ps inside panel 2, as before.

The hold pass had searched only endpoints at or below zero, since its limit
was given in seconds where the command takes ps. With the limit in ps (S8,
03b7cc5) it worked 38 endpoints, among them u_panel2/host_data[9] from 1.3
to 8.7 ps at the pin. The top's full run printed `SIGNOFF PASS bcs_top: 30
passed`, and flat timing passed in both modes at SS and FF:

.. code-block:: text

   sta-flat func fast: setup WNS    261.8 ps  TNS        0.0 ps
   sta-flat func fast: hold  WNS      0.0 ps  TNS        0.0 ps
   u_panel2/u_panel_in/latch_offset[1]$_SDFFE_PN0P_/D  380.1  380.1  0.0 (MET)
   PASS sta-flat

The worst flat hold path has no margin left, so a rebuild that moves it by a
picosecond can fail. These layouts use the panel of run S5, which is not the
panel that `make signoff` builds (runs/make_signoff.rst).
