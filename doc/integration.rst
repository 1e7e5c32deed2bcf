.. ===========================================================================
.. integration.rst : what chip integration needs from the block
.. ===========================================================================

=========================
BCS Integration Notes
=========================

1 Design
========

The beam command sequencer (BCS) is delivered as one hard block,
``bcs_top``, for ASAP7 at 1.0 GHz. It contains four copies of the hardened
partition ``bcs_panel`` and 24 SRAM macros, and is about 235 x 470 um
(estimate). Its ports, registers and behaviour are defined in the BCS
Interface Specification, and its structure, floorplan and budgets in the BCS
Design Specification. This document lists what the chip needs in order to
place, connect, time and power the block.

2 Hand-off Views
================

The repository's Makefile builds every view from a clean checkout. The views
of both levels are listed in the following table. The panel's views are
needed only to rebuild or analyse the top, because the top's views include
the panels.

.. table:: Hand-off views

   ================ =================================== ===============================================
   View             Levels                              Variants
   ================ =================================== ===============================================
   GDS              ``bcs_top`` (panels merged),         one
                    ``bcs_panel``
   LEF              ``bcs_top``, ``bcs_panel``           one
   Liberty          ``bcs_top``, ``bcs_panel``           one file per corner: SS, TT, FF
   netlist          ``bcs_top`` with panel instances,    one, Verilog
                    ``bcs_panel``
   SPEF             ``bcs_top``, ``bcs_panel``           one per corner
   SDC              ``bcs_top``, ``bcs_panel``           one per mode: ``func``, ``shift``
   ================ =================================== ===============================================

The corners are those of the kit, as given in the following table. Setup is
closed at SS and hold at FF, with 5% OCV derates.

.. table:: Corners

   ====== ========= ============= ===================
   Corner Supply    Temperature   Use
   ====== ========= ============= ===================
   SS     0.63 V    100 C         setup
   TT     0.70 V    25 C          power and IR drop
   FF     0.77 V    0 C           hold
   ====== ========= ============= ===================

Each Liberty file holds one corner and is written from constraints that put
no driving cell on the clock ports, so that its arcs carry no input slew of
the block's own choosing. The SDC of each mode is the one the block was
signed off with. The clock uncertainty in it (30 ps setup, 8 ps hold)
includes the jitter of the chip's PLL.

3 Kit Set-up
============

This memory release withdraws the 256x128 single-port shape
(``fakeram_256x128``). ``scripts/kit_setup.sh`` makes a stripped copy of the
installed ASAP7 platform in which every view of that shape, and every line of
a list or configuration that names it, is removed. Every step of the flow
reads only that copy, so any instance of the withdrawn shape fails the build.
The script stops with an error if the copy still names the shape or lacks
one of the views that the block uses. The macros used are given in the
following table.

.. table:: Macros in the block

   ===================== =========== ============================================
   Macro                 Instances   Use
   ===================== =========== ============================================
   ``fakeram_256x64``    20          four codebook banks per panel, two schedule banks and two library points in the top
   ``fakeram7_64x256``   4           calibration store of each panel
   ===================== =========== ============================================

The chip must be built against the same release. Its own use of the
withdrawn shape would fail in the same way.

4 Clocks and Resets at the Pins
===============================

The clock and reset pins have the requirements in the following table.

.. table:: Clock and reset pins

   ================== ============================================================================
   Pin                Requirement
   ================== ============================================================================
   ``clk``            1.0 GHz from the PLL, running whenever a reset is applied
   ``s_axi_aclk``     500 MHz from the same PLL, rising edges aligned with those of ``clk``
   ``rst_n``          asynchronous, active low, minimum low time in section 7.2 of the BCS Interface Specification
   ``s_axi_aresetn``  asynchronous, active low, minimum low time in the same section
   ``test_mode``      0 in functional operation
   ``scan_en``        0 in functional operation
   ================== ============================================================================

The block has no synchronizer between ``clk`` and ``s_axi_aclk``. It times
every path between them as synchronous with 1.0 ns between the closest
edges, so the chip must deliver the two clocks to the block pins with their
rising edges aligned. Any offset between them comes out of the chip's own
clock budget. The lane clock (250 MHz) and the four forwarded clocks are made
inside the block. Both resets are synchronized inside the block in assertion
and in release, so they may come from any source and need no timing at the
pins beyond their minimum low time.

5 Port Budgets
==============

The budgets at the ports are the specification's, and the block is signed
off with them. They are given in the following table.

.. table:: Port budgets in functional mode

   ================ ======== ============== ============= ============================ ========
   Ports            Clock    Input delay    Output delay  Driver                       Load
   ================ ======== ============== ============= ============================ ========
   ``s_axi_*``      clk_axi  0.0 to 1.0 ns  0.0 to 0.9 ns ``BUFx4_ASAP7_75t_L``        10 fF
   ``tu_*``         clk      0.0 to 0.45 ns                ``BUFx2_ASAP7_75t_L``        4 fF
   ``fe_*``         fclk0-3                 0.0 to 1.4 ns                              20 fF
   other ports      clk      0.0 to 0.5 ns  0.0 to 0.5 ns ``BUFx4_ASAP7_75t_L``        10 fF
   ================ ======== ============== ============= ============================ ========

The ``fe_`` outputs of panel p are timed against the forwarded clock on
``fe_clk[p]`` at the port. ``fe_data`` and ``fe_latch`` change 2 ns before
the rising edge of ``fe_clk`` and again 2 ns after it. The output delay of
1.4 ns is the set-up time that the front-end chips need. The
board or package must keep each panel's ten lines matched so that this
relation holds at the chips. In shift mode every port has up to 3.0 ns of
input and output delay at 100 MHz. The values are set in the functional and
shift mode constraints of ``bcs_top``, section Port budgets.

6 Placement and Pins
====================

The block is a rectangle about twice as tall as wide. The ``s_axi_`` pins lie
in the middle third of the west edge with the ``tu_`` pins at its centre,
and ``clk``, ``rst_n`` and the scan pins are also on the west edge. The 32
``fe_data``, four ``fe_clk`` and four ``fe_latch`` pins lie on the east edge,
each panel's ten pins level with that panel. The timing unit should be
placed next to the west edge, because its inputs have only 0.45 ns of input
delay.

7 Power
=======

The block has one supply, VDD and VSS. Its signal routing uses M1 to M7,
and M8 and M9 carry its power grid only, so the block occupies every layer
over its area and chip signals must route around it. The chip feeds the
block's power on M9, at bump sites about 50 um apart for each rail, with the
VSS sites offset from the VDD sites by half a pitch in both directions. The
static IR-drop limit of 2% of the supply is shared between the block's
levels (0.5% in each panel and 1.5% in the top) and counts from those feed
points, so any drop up to them belongs to the chip's own budget. The grid is
sized for the 171 mW that the sign-off command's power analysis gives the
top's workload at the typical corner, of which the four panels take about
141 mW. The measured power and IR drop are recorded under ``runs/`` and in
the README.

8 Scan
======

The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``.
Chain k runs through the top's own flops and then through panels 0 to 3 in
turn. For shift, ``test_mode`` and ``scan_en`` are both 1 and every clock
port runs at 100 MHz. The block then clocks its lane domain from ``clk``,
opens every clock gate and bypasses its reset synchronizers, so ``rst_n`` and
``s_axi_aresetn`` act directly. A chain holds about 2,100 flops (estimate),
so one load takes about 21 us at 100 MHz.

9 Latency
=========

The latency from a strobe at the ``tu_strobe`` pin to the first corrected
weight in every serializer of every panel is 12 core cycles at LANES = 4,
against the limit of 14. It is counted from the cycle in which ``tu_strobe``
is high at the pin (cycle 0) to the clock edge at which the last serializer
holds its weight (edge 12). The timing unit's strobe lead must cover it. The
frame of each chip starts at edge 5 to 8 and its last bit leaves within
872 ns of the strobe. The figure measured by the testbench on every panel and
symbol of its sustained run is recorded under ``runs/`` and in the README,
with the LANES value of the release.
