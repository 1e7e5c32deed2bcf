.. ===========================================================================
.. panel_clock_slew.rst : panel clock root slew, run P4
.. ===========================================================================

==================================
Run Record: Panel Clock Slew (P4)
==================================

1 Cause
=======

The panel built by make signoff in runs R1 and R2 failed its own clock-slew
check at the typical corner on the first level of the clk tree:

.. code-block:: text

   FAIL clock-slew func typical: 81.3 ps at clkbuf_regs_0_/A, driven by clkbuf_pin6222/Y, over 60.0 ps (kit)
   FAIL clock-slew func typical: 70.2 ps at clkbuf_0_clk/A, driven by clkbuf_pin6222/Y, over 60.0 ps (kit)

clk has two roots, one for the register tree and one for the tree of clock
gates, which the tree builder placed at (95.9, 47.5) and (69.2, 78.0) um. The
buffer that the clock tree stage puts beside the clk pin, at (1.1, 58.3) um,
drove both over about 170 um of wire. The lane root, 84 um from its pin,
was driven by the first lane delay buffer, a BUFx4.

2 Fix
=====

The clock tree stage (2ac90de) now puts a BUFx12f half way from its driver to
every tree root that lies more than 30 um away, ahead of the lane delay
buffers, so that each wire is at most about 45 um long. The lane delay loop
then matches the two clocks as before, with three delay buffers.

.. code-block:: text

   cts: repeater half way to clkbuf_regs_0_, 90.0 um from its driver
   cts: repeater half way to clkbuf_0_clk, 80.7 um from its driver
   cts: repeater half way to clkbuf_0_clk_lane, 84.3 um from its driver

Run P4 took the panel's placement of the working build (the RTL of 30fc230)
through the new clock tree stage, repair, routing, ECO and the final stage on
eight threads, in a scratch folder. Its ECO stopped once in the router
(DRT-0206, the routed clk port net read as broken), and the ECO stage now
routes the two clock port nets again with the changed nets (7f89092), after
which the stage routed clean in 15 minutes.

3 Results
=========

The own check on the final panel, with the flow's extraction, is compared
with the panel of R2 in the following table.

.. list-table:: Clock slew of the panel, own check (func mode)
   :header-rows: 1

   * - Figure
     - Before (R2, 0c1bbcc)
     - After (P4, 2ac90de and 7f89092)
   * - Worst tree pin, TT
     - 81.3 ps at ``clkbuf_regs_0_/A``
     - 41.4 ps at clkbuf_leaf_51_clk_regs/A
   * - Worst register clock pin, TT
     - not printed
     - 43.8 ps
   * - Worst tree pin, SS
     - 84.1 ps at ``clkbuf_regs_0_/A`` (placement estimate after the old tree)
     - 54.1 ps at a frame buffer clock gate
   * - Worst register clock pin, SS
     - 59.1 ps (placement estimate after the old tree)
     - 58.0 ps
   * - Setup at SS and hold at FF
     - +18.9 and +7.2 ps (sign-off)
     - +10.4 and +10.1 ps (flow's final stage)
   * - Cells, utilization
     - 30,411, 52.9%
     - 30,312, 52.9%

The kit's 60 ps applies at the typical corner only. P4 was not run through
sign-off, since the RTL change that followed rebuilds the panel; run R3
gives the figures of the released panel.
