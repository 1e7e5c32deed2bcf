.. ===========================================================================
.. integration.rst : what chip integration needs from the block
.. ===========================================================================

=========================
BCS Integration Notes
=========================

1 Design
========

The beam command sequencer (BCS) is delivered as one hard block,
``bcs_top``, for ASAP7 at 1.0 GHz on the new memory release. It contains four
copies of the hardened partition ``bcs_panel`` and 24 SRAM macros. Its ports,
registers and behaviour are defined in the BCS Interface Specification, and
its structure and budgets in the BCS Design Specification. The panel's data
are given here for a rebuild or an analysis of the top, because the top's
views already contain the panels.

Both levels are built from synthesis from an RTL that clocks every register
group of 5 bits or more through a clock gate and saturates the weight words
to the symmetric range of release 1.3. Every figure names the run that made
it, as listed in the BCS Runs table. The views and figures of both levels
come from run R15, a ``make signoff`` from a clean checkout of commit
5ddd13f that signed off both levels. Its sign-off results are given in
Meerane BCS: Beam Command Sequencer, section Targets and Results. The kit
gives the SRAMs one timing view, which is derated by 10% each way at every
corner, so every timing figure below is an estimate in that respect. What
changed at the pins against releases 1.2 and 1.3 is given in section 11.

2 Outline and Pins
==================

The outlines of both levels are given in the following table.

.. table:: Outlines

   ============= ================= ================= ============= ============= =====
   Level         Die (um)          Core (um)         Die area      Goal          Run
   ============= ================= ================= ============= ============= =====
   ``bcs_top``   227.34 x 454.68   227.34 x 450.36   103,367 um2   105,000 um2   R15
   ``bcs_panel`` 157.14 x 104.76   157.14 x 100.44   16,462 um2    16,500 um2    R15
   ============= ================= ================= ============= ============= =====

The four panels stand in R0 in one column at x = 66.20 um, with ``u_panel0``
at the north (y = 347.76 um), then ``u_panel1`` (232.56 um), ``u_panel2``
(117.36 um) and ``u_panel3`` (2.16 um), and channels of 10.44 um between
them. The top's four ``fakeram_256x64`` stand at x = 38.48 um in the west
strip.

After routing the panel holds 25,361 cells without taps and fill, 1,521 of
them hold cells (``HB4xp67_ASAP7_75t_R``), at 50.1% utilization (R15). The
top holds 18,226 cells, 1,628 of them hold cells, at 69.9% utilization (R15).

Every signal pin of both levels is on M4, on the west or east edge. The pins
of the top are given in the following table, with y measured from the south
edge of the die (run R15, from the pin shapes of its routed layout).

.. table:: Pins of bcs_top

   ====  ===========================================================  =====  ==============
   Edge  Pins                                                         Count  y (um)
   ====  ===========================================================  =====  ==============
   west  ``tu_strobe``, ``tu_slot``, ``tu_temp[9:0]``                 12     225.2 to 226.3
   west  ``s_axi_*``, including ``s_axi_aclk`` and ``s_axi_aresetn``  122    226.4 to 302.2
   west  ``rst_n``                                                    1      237.1
   west  ``clk``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``        11     301.2 to 303.1
   west  ``scan_out[7:0]``                                            8      61.5 to 62.2
   east  panel 0: ``fe_data[7:0]``, ``fe_clk[0]``, ``fe_latch[0]``    10     399.6 to 400.5
   east  panel 1: ``fe_data[15:8]``, ``fe_clk[1]``, ``fe_latch[1]``   10     284.4 to 285.3
   east  panel 2: ``fe_data[23:16]``, ``fe_clk[2]``, ``fe_latch[2]``  10     169.2 to 170.1
   east  panel 3: ``fe_data[31:24]``, ``fe_clk[3]``, ``fe_latch[3]``  10     54.0 to 54.9
   ====  ===========================================================  =====  ==============

The top's pin placement stage keeps the AXI, clock, reset and ``scan_in`` pins
in the middle third of the west edge (y = 151.6 to 303.1 um) and the ``tu_``
pins within 3 um of its mid-height, beside the walker. ``scan_out`` lies level
with panel 3's chain outputs, and each panel's ten ``fe_`` ports lie level
with that panel's own ``fe_`` pins. A rebuild can move pins within these
regions. The timing unit should be placed next to the ``tu_`` pins, because
its inputs have only 0.45 ns of input delay.

The pins of the panel are given in the following table (run R15, from its
LEF).

.. table:: Pins of bcs_panel

   ====  ===============================================================================  =====  ============
   Edge  Pins                                                                             Count  y (um)
   ====  ===============================================================================  =====  ============
   west  ``clk``, ``clk_lane``, ``rst_n``, ``cmd_*``, ``cal_*``, ``host_*``, ``stat_*``,  168    50.7 to 60.3
         ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
   east  ``fe_data[7:0]``, ``fe_clk``, ``fe_latch``                                       10     52.1 to 52.6
   ====  ===============================================================================  =====  ============

The west pins fill the gap between the codebook pairs and the east pins lie
within 10 um of mid-height (the panel's pin placement stage). The top routes
signals on M2 to M7 and clocks on M4 to M7, and M8 and M9 carry its power grid
only. Its LEF obstructs M1 to M9 over the whole die, so chip signals must
route around the block. The panel's LEF obstructs M1 to M6.

3 Clocks
========

The clock pins of the block are given in the following table.

.. table:: Clock pins of bcs_top

   ================ ========== ========== =================================================
   Pin              ``func``   ``shift``  Source
   ================ ========== ========== =================================================
   ``clk``          1.0 GHz    100 MHz    PLL, running whenever a reset is applied
   ``s_axi_aclk``   500 MHz    100 MHz    the same PLL, rising edges aligned with ``clk``
   ================ ========== ========== =================================================

The block has no synchronizer between ``clk`` and ``s_axi_aclk``. It times
every path between them as synchronous with 1.0 ns between the closest
edges, so the chip must deliver the two clocks to the pins with their rising
edges aligned, and any offset comes out of the chip's own clock budget. The
lane clock ``clk_lane`` (250 MHz) and the four forwarded clocks on
``fe_clk[3:0]`` are made inside the block. The clock uncertainty of the
block's constraints (30 ps setup, 8 ps hold) includes the PLL's jitter.

Inside both levels every register group of 5 bits or more that loads under a
common enable is clocked through a clock gate (BCS Design Specification,
section 3.5). The gates are kit ICG cells with their test enable on
``scan_en``, and the clock tree stage of each level splits a gate into copies
that drive at most 12 registers each. The routed panel holds 259 gates, one
of which gates ``fe_clk``, and the top 291 (R15). The gates add no port.
``fe_clk`` was gated in release 1.2 as well, and no other gated clock and no
gate enable reaches a pin, so the clock pins, their frequencies and the port
budgets are unchanged by the gates. While ``scan_en`` is 1 every gate is
open, so a shift clocks every scan flop. In capture and in functional mode
the gates follow their enables. The chip sees the gates only in the clock
arrivals at the registers. The Liberty views give each clock pin a min and a
max clock tree path arc, which are listed below.

Setup is closed at SS and hold at FF, with 5% OCV derates. The corners are
given in the following table.

.. table:: Corners

   ====== ========= ============= ===================
   Corner Supply    Temperature   Use
   ====== ========= ============= ===================
   SS     0.63 V    100 C         setup
   TT     0.70 V    25 C          power and IR drop
   FF     0.77 V    0 C           hold
   ====== ========= ============= ===================

The insertion delay of each clock pin, as the mean arrival at the registers
of its level, is given in the following table.

.. table:: Clock insertion delays in functional mode

   ============= ================ ========= ========= ========= =====
   Level         Pin              SS (ps)   TT (ps)   FF (ps)   Run
   ============= ================ ========= ========= ========= =====
   ``bcs_top``   ``clk``          532.7     407.0     336.0     R15
   ``bcs_top``   ``s_axi_aclk``   540.6     414.8     344.7     R15
   ``bcs_panel`` ``clk``          163.6     127.7     108.8     R15
   ``bcs_panel`` ``clk_lane``     173.9     133.9     112.1     R15
   ============= ================ ========= ========= ========= =====

The top's figures come from the sign-off command with the driving cell of the
constraints on the clock port (``BUFx4_ASAP7_75t_L``). The panel's come from
the sessions that wrote its Liberty views, with no driving cell, because the
top drives those pins from its own tree.

The clock tree path arcs of the Liberty views are given in the following
table, as rising arrivals in ps, earliest to latest (run R15).

.. table:: Clock tree path arcs of the Liberty views

   ============= ================ ================= ================= =================
   Level         Pin              SS                TT                FF
   ============= ================ ================= ================= =================
   ``bcs_top``   ``clk``          79.7 to 396.9     64.9 to 297.9     57.4 to 243.5
   ``bcs_top``   ``s_axi_aclk``   519.8 to 539.1    400.7 to 415.6    333.9 to 347.6
   ``bcs_panel`` ``clk``          119.2 to 187.2    96.1 to 144.7     84.3 to 121.6
   ``bcs_panel`` ``clk_lane``     159.5 to 200.0    122.9 to 155.3    102.9 to 130.9
   ============= ================ ================= ================= =================

The panel's arcs cover the arrivals at its registers. The top's ``clk`` arcs
run from the lane divider's register, which the tree clocks first, to the
panels' ``clk`` pins. The timer that writes the view picks the panels as the
latest sinks because of their own insertion, but leaves that insertion out
of the arc. The latest registers inside the block, in the panels, are
therefore clocked about one panel max arc (187.2 ps at SS) after the top's
max arc, at about 585 ps at SS, and the top's max arc is no bound on the
block's internal arrivals.

The panel's ``clk`` reaches its 3,194 registers with a spread of 60.8 ps at
SS, and ``clk_lane`` its 216 registers with 32.7 ps (R15). The top's own
``clk`` registers arrive between 510.6 and 548.7 ps at SS, a spread of
38.1 ps, and 15.2 ps on average ahead of the panels' registers (R15, the
tree stage's figures on the routed top). The top's tree brings ``clk`` to
the panels' pins between 366.9 and 425.2 ps at SS and between 227.0 and
260.1 ps at FF, early and late arrivals with OCV (R15, flat timing). Every pin
of the top's clock network reads at most 49.6 ps of slew at TT and 65.0 ps
at SS (R15, own check ``clock-slew-top``), and every pin of the panel's at
most 48.9 ps at TT and 66.0 ps at SS (R15, own check ``clock-slew-panel``),
against the kit's 60 ps at TT.

Each panel receives ``clk`` and ``clk_lane`` on separate pins, and paths
between the two clocks are closed inside the panel against a skew budget at
those pins. The budget includes OCV on both branches, which must stay under
400 ps from their split at SS, and the mean arrivals of the two pins must lie
within 10 ps of each other. The skew budget is given in the following table
(BCS Design Specification, section 11.3).

.. table:: Skew budget between clk and clk_lane at each panel's pins

   ======== ===================================== =====================================
   Mode     ``clk_lane`` later than ``clk``       ``clk_lane`` earlier than ``clk``
   ======== ===================================== =====================================
   func     50 ps                                 50 ps
   shift    50 ps                                 80 ps
   ======== ===================================== =====================================

The skew that flat timing reads at each panel is given in the following
table, as the largest lead of ``clk_lane`` after ``clk`` (+) and before it
(-), in ps.

.. table:: Skew between clk and clk_lane at the panel pins (R15)

   ============ ================ ================ ================ ================
   Panel        func, SS         func, FF         shift, SS        shift, FF
   ============ ================ ================ ================ ================
   ``u_panel0`` +42.7 / -41.7    +27.7 / -21.1    +32.2 / -16.7    +19.9 / -9.7
   ``u_panel1`` +40.4 / -41.9    +27.8 / -20.1    +29.9 / -16.9    +20.1 / -8.8
   ``u_panel2`` +38.8 / -44.2    +19.5 / -28.4    +28.3 / -19.1    +11.8 / -17.1
   ``u_panel3`` +40.4 / -42.0    +20.5 / -27.1    +29.9 / -17.0    +12.8 / -15.8
   ============ ================ ================ ================ ================

The skew was read by the flat timing step of R15 on the routed netlists and
parasitics of both levels, and every panel is within the budget in both modes
at both corners. The step removes the common path pessimism up to the last
pin the two clocks share: in functional mode the split buffer's output
(``clk_split/Y``), 12.1 ps at SS and 8.0 ps at FF, and in shift mode the
output of the delay chain buffer that feeds the test clock multiplexer
(``clk_panel_chain_22218/Y``), 27.2 ps at SS and 15.7 ps at FF. In functional
mode the mean arrivals of ``clk`` and ``clk_lane`` at each panel lie within
2.7 ps of each other at SS and 4.4 ps at FF, so about 42 ps of the reading at
SS is OCV on the two branches from their split, which are 305 to 314 ps long
at SS (R15, the tree stage's figures on the routed top). In shift mode
``clk_lane`` arrives 4.6 to 7.8 ps later on average at SS, and its largest
lead after ``clk``, 32.2 ps, is inside the 50 ps that the shift budget allows
that direction.

4 Resets
========

Both resets are asserted asynchronously and are synchronized inside the
block in assertion and in release, by two flip-flops in their own domain.
They may come from any source and need no timing at the pins beyond their
minimum low time. Both clocks must run while a reset is applied. The pins
are given in the following table (BCS Interface Specification, section 7.2).

.. table:: Reset pins

   ==================== ======== ============================ ==================================================
   Pin                  Active   Minimum low time             Resets
   ==================== ======== ============================ ==================================================
   ``rst_n``            low      4 ``clk`` cycles             core and lane domains of the top and every panel
   ``s_axi_aresetn``    low      4 ``s_axi_aclk`` cycles      the AXI slave alone
   ==================== ======== ============================ ==================================================

The sequence of ``rst_n`` is given in the following table, in core cycles,
where A is the first ``clk`` edge that samples ``rst_n`` low.

.. table:: Reset sequence of rst_n

   ========================================== ===================================================================================
   Time                                       Event
   ========================================== ===================================================================================
   2 cycles after ``rst_n`` falls             synchronizer output low, the AXI ready outputs fall at the next ``s_axi_aclk``
                                              edge, so the last handshake is at edge A + 2 or A + 3
   4 cycles after ``rst_n`` falls             core reset asserted, acting from edge A + 4
   first ``clk_lane`` edge from edge A + 4    lane reset asserted, acting from the next ``clk_lane`` edge
   by edge A + 13                             every ``fe_`` output low, ``fe_clk`` stopped, at every reset length
   while ``rst_n`` is low                     lane divider running
   2 cycles after the first high sample       synchronized release
   the next cycle                             lane divider loaded with its fixed phase
   18 cycles after the first high sample      core and lane domains leave reset, strobes are taken from here
   at most 4 cycles later                     the AXI slave accepts transfers again
   ========================================== ===================================================================================

After ``s_axi_aresetn`` rises, the AXI ready outputs can be high from the
third ``s_axi_aclk`` edge that samples it high, so a transfer presented at
once completes its handshake at the fourth edge. Memories keep their contents
through both resets. In test mode the reset synchronizers are bypassed, and
while ``scan_en`` is 1 every scan flop takes its scan input, so neither reset
acts during a shift. Test mode must end under reset. ``scan_en`` falls, then
``rst_n`` and ``s_axi_aresetn`` are held low for at least 4 cycles of their
clocks while ``test_mode`` is still 1, and only then does ``test_mode`` fall.
Software then writes every register again (BCS Interface Specification,
section 7.3).

The lane divider's count has no reset and is loaded with its fixed phase on
the first cycle after the synchronized release. In a four-state simulation
it therefore stays unknown until the first release of ``rst_n``, and the
``fe_`` outputs read unknown from power-up until the second ``clk_lane`` edge
after the load, 8 core cycles after the first ``clk`` edge that samples
``rst_n`` high. In silicon the count runs from any state, so the outputs
follow the sequence above from the first reset on. In a zero-delay simulation
of the RTL a ``clk_lane`` edge that falls on edge A + 3 takes the panel reset
launched by that same edge, one lane period earlier than the timed design, so
there the ``fe_`` outputs are low from edge A + 12 at the latest, and the lane
cycle that the phase load changes falls in the frame that the reset cuts only
at R = A + 4 to A + 8 (3 core cycles to A + 5, 5 to A + 7, 6 to A + 8).

5 Port Budgets
==============

The budgets at the ports are the specification's, and the sign-off runs time
the block with them. Except for the ``fe_`` outputs, they count from the clock
as it arrives at the block's registers (at the register nearest the mean
arrival), not from the clock pin. The chip therefore adds the insertion delay
of section 3 when it times these ports against its own clock. The Liberty
views give the arcs at the pins, with the insertion delay included. The
functional budgets are given in the following table, where reset and scan
stand for the ``rst_n``, ``scan_en``, ``test_mode`` and ``scan_in`` inputs and
the ``scan_out`` outputs.

.. table:: Port budgets of bcs_top in functional mode

   ===================  =======  ============  ============  =====================  =====
   Ports                Clock    Input delay   Output delay  Driver                 Load
   ===================  =======  ============  ============  =====================  =====
   ``s_axi_*``          clk_axi  0 to 1.0 ns   0 to 0.9 ns   ``BUFx4_ASAP7_75t_L``  10 fF
   ``tu_*``             clk      0 to 0.45 ns                ``BUFx2_ASAP7_75t_L``  4 fF
   ``fe_*`` of panel p  fclk p                 0 to 1.4 ns                          20 fF
   reset and scan       clk      0 to 0.5 ns   0 to 0.5 ns   ``BUFx4_ASAP7_75t_L``  10 fF
   ===================  =======  ============  ============  =====================  =====

The ``fe_`` outputs of panel p are timed against the forwarded clock on
``fe_clk[p]`` at its port. That clock is ``clk_lane`` inverted and gated in
the panel. It has one rising edge in the middle of each of the 216 lane
cycles of a frame and none between frames. ``fe_data`` changes on the rising
edge of ``clk_lane``, 2 ns before the rising edge of ``fe_clk``, where the
front-end chip samples. ``fe_latch`` is high for one lane cycle while
``fe_clk`` is low, so no ``fe_clk`` edge samples it, and its output budget
keeps it aligned with ``fe_data``. The output delay of 1.4 ns is the set-up
time that the front-end chips need. The board or package must keep each
panel's ten lines matched so that this relation holds at the chips.

In shift mode every clock port runs at 100 MHz and every port has the budget
in the following table.

.. table:: Port budgets of bcs_top in shift mode

   ===================  =======  ===========  ============  =====================  =====
   Ports                Clock    Input delay  Output delay  Driver                 Load
   ===================  =======  ===========  ============  =====================  =====
   ``s_axi_*``          clk_axi  0 to 3.0 ns  0 to 3.0 ns   ``BUFx4_ASAP7_75t_L``  10 fF
   ``fe_*`` of panel p  fclk p                0 to 3.0 ns                          20 fF
   every other port     clk      0 to 3.0 ns  0 to 3.0 ns   ``BUFx4_ASAP7_75t_L``  10 fF
   ===================  =======  ===========  ============  =====================  =====

The values are set in the functional and shift mode constraints of
``bcs_top``, section Port budgets. The panel's budgets are the part of each
boundary path that lies in the top, from registers placed within 20 um of
the panel's pins. They are given in the following table (BCS Design
Specification, sections 11.2 and 11.4).

.. table:: Port budgets of bcs_panel

   ===========================================  ========  =========  ===============  ===============
   Ports                                        Clock     Direction  ``func``         ``shift``
   ===========================================  ========  =========  ===============  ===============
   ``cmd_*``, ``cal_*``, ``host_*``, ``rst_n``  clk       input      -15 to 200 ps    -15 to 200 ps
   ``stat_*``                                   clk       output     -50 to 150 ps    -50 to 150 ps
   ``fe_*``                                     fclk      output     -50 to 1,450 ps  -50 to 3,050 ps
   ``scan_in[6:0]``                             clk       input      -15 to 500 ps    -15 to 5,000 ps
   ``scan_out[6:0]``                            clk       output     -50 to 500 ps    -50 to 5,000 ps
   ``scan_in[7]``                               clk_lane  input      -15 to 500 ps    -15 to 5,000 ps
   ``scan_out[7]``                              clk_lane  output     -50 to 500 ps    -50 to 5,000 ps
   ``scan_en``, ``test_mode``                   clk       input      0 to 700 ps      0 to 3,200 ps
   ===========================================  ========  =========  ===============  ===============


The minimum input delay of the spine and scan inputs stands 15 ps below zero,
so that the panel pads its own inputs for hold, because the top cannot add
buffers inside a panel (BCS Design Specification, section 11.2). With it,
flat timing of R15 reads a worst hold slack of +7.9 ps at FF in functional
mode and +8.5 ps in shift mode, and a worst setup slack of +7.0 ps at SS in
functional mode.

6 Power
=======

The block has one supply, VDD and VSS, at 0.70 V typical. The top's power
pins are its M9 straps and the panel's are its M6 straps. The grid layers of
both levels are given in the following table (the power grid stages of the
top and the panel).

.. table:: Power grid layers

   ======== =========================================== ===========================================================
   Layer    ``bcs_panel``                               ``bcs_top``
   ======== =========================================== ===========================================================
   M1, M2   rails of 0.018 um on every row              rails of 0.018 um on every row
   M5       straps of 0.12 um at 5.4 um pitch           straps of 0.12 um at 2.7 um pitch where the top has rows
   M6       straps of 0.288 um at 5.4 um pitch, pins    straps of 0.288 um at 5.4 um pitch where the top has rows
   M7       none                                        straps of 0.544 um at 10.8 um pitch, on the panels' M6 pins
   M8       none                                        straps of 2.0 um at 10.8 um pitch
   M9       none                                        straps of 2.0 um at 10.8 um pitch, pins and bump sites
   ======== =========================================== ===========================================================

The chip feeds the block at bump sites on M9. Each rail has its own array of 5
columns by 9 rows, 45.5 um by 50.5 um apart, with the first VDD site at (11.4,
12.6) um and the VSS array offset by half a pitch in both directions. Each
site feeds the M9 straps of its net under a 16 um pad at five points 3 um
apart, 315 points on each rail. The grid stage writes these points from the
die and its straps, and the sign-off configuration reads them from the top's
power-source table, which ``make signoff`` compares with the layout (step
power-sources). Any drop up to the bump sites belongs to the chip's own
budget.

The static IR-drop limit of 2% of the supply is shared between the levels,
because their drops add. The shares and the measured drops at the typical
corner are given in the following table, for the power of the testbench's
sustained workload, with 3 mW per 256x64 and 5 mW per 64x256 at full
activity.

.. table:: Static IR drop

   ============= ========= ===================== ========================== =======
   Level         Share     Worst drop            Power                      Run
   ============= ========= ===================== ========================== =======
   ``bcs_panel`` 0.5%      0.341% (2.39 mV)      33.7 mW                    R15
   ``bcs_top``   1.5%      1.077% (7.54 mV)      160.4 mW with four panels  R15
   sum           2.0%      1.418%                                           R15
   ============= ========= ===================== ========================== =======

The sum adds the worst drop of each level, and the two lie at different
places, so the sum is conservative. The panel's worst drop is on VDD at the
codebook macro ``u_codebook/g_pair[0].g_half[0].u_bank/u_macro`` near its
north-west corner (8.4, 81.4 um), and the top's on VSS at the clock tree
buffer ``clk_panel_tree_n_s`` in the spine column west of the panels (64.6,
293.2 um), as the sign-off command's IR reports of R15 give them.

7 Scan
======

The block has eight scan chains. Chain k runs from ``scan_in[k]`` through the
top's own segment k and then through panels 0 to 3 in turn, to
``scan_out[k]``. The chains are given in the following table (run R15, scan
stages of both levels).

.. table:: Scan chains

   ======== ================================== ========================= ============ ========
   Chain    Clock                              Top segment               Each panel   Length
   ======== ================================== ========================= ============ ========
   0        ``s_axi_aclk``, then ``clk``       114 flops, lockup latch   457          1,942
   1 to 5   ``clk``                            414 flops                 457          2,242
   6        ``clk``                            410 flops                 452          2,218
   7        ``clk_lane``                       none                      216          864
   ======== ================================== ========================= ============ ========

The 16,234 scan flops are every flop of the block except the first stages of
the two reset synchronizers. Segment 0 holds every ``s_axi_aclk`` flop of the
top and ends at the lockup latch ``scan_lockup_0``, which is clocked by
``s_axi_aclk`` and open while that clock is low, ahead of panel 0's ``clk``
flops. It is the only lockup latch. The top's ``clk`` flops are shared by
location among segments 1 to 6, and chain 7 holds each panel's ``clk_lane``
flops with no top segment. The hops from the top to panel 0 and between panels
stay on one clock and are timed for hold in the top's shift mode. At 100 MHz
one load of the longest chain takes 22.4 us.

The two test pins select the modes in the following table.

.. table:: Test modes

   ============= =========== =====================================================================
   ``test_mode`` ``scan_en`` Operation
   ============= =========== =====================================================================
   0             0           functional
   1             1           shift: ``clk_lane`` is ``clk`` through the test clock multiplexer,
                             the reset synchronizers are bypassed, every clock gate is open, and
                             every SRAM's chip enable and write enable are held inactive
   1             0           capture: ``clk_lane`` is ``clk`` through the test clock multiplexer,
                             the reset synchronizers are bypassed, clock gates follow their
                             enables, and every SRAM's chip enable and write enable are held
                             inactive
   ============= =========== =====================================================================

Because the SRAM enables are held inactive while ``scan_en`` or
``test_mode`` is 1, neither a shift nor a capture reads or writes any memory.
The ``clk`` edges after ``test_mode`` falls without the reset of section 4
can write any word (BCS Interface Specification, section 7.3).

8 Memory Release and Kit Set-up
===============================

This memory release withdraws the 256x128 single-port shape
(``fakeram_256x128``). The codebook of each panel uses four 256x64 macros
instead of two 256x128, with the same capacity and read width. The macros of
the block are given in the following table.

.. table:: Macros in the block

   ===================== =========== ============================================
   Macro                 Instances   Use
   ===================== =========== ============================================
   ``fakeram_256x64``    20          four codebook banks per panel, two schedule
                                     banks and two library points in the top
   ``fakeram7_64x256``   4           calibration store of each panel
   ===================== =========== ============================================

``scripts/kit_setup.sh`` makes a stripped copy of the installed ASAP7
platform, from which every view of the withdrawn shape and every line of a
list or configuration that names it are removed. Every step of the flow reads
only that copy, so any instance of the withdrawn shape fails the build. The
script is run as follows, with ``FLOW_HOME`` set to the ``flow`` folder of the
installed OpenROAD-flow-scripts::

   FLOW_HOME=/path/to/OpenROAD-flow-scripts/flow KIT_HOME=/path/to/kits scripts/kit_setup.sh

The copy is written to ``$KIT_HOME/asap7``. When ``KIT_HOME`` is not set, it
goes to ``build/kit/asap7`` under the folder above the script's own folder,
which for ``scripts/kit_setup.sh`` is the repository. The repository's own
build reads only ``build/kit/asap7``, so ``KIT_HOME`` must stay unset for
``make kit`` and the flow. It must be set when the copy in the hand-off
folder is run, because that copy would otherwise write into a ``build``
folder beside the hand-off folder.
``make kit`` runs the script, and every synthesis target runs it first. A
stamp beside the copy holds a listing of the source and of the copy, so an
updated installation, a changed list of withdrawn shapes or a damaged copy
makes the script rebuild it, and an unchanged copy is left as it is. The
script stops with an error if the new copy still names the withdrawn shape or
lacks the LEF, the NLDM Liberty view of either macro used, or the platform's
``config.mk``. ``make test-withdrawn`` checks that a 256x128 instance stops
synthesis, and runs in ``make ci``.

The chip must be built against the same release. Its own use of the
withdrawn shape would fail in the same way.


9 Latency
=========

The latency figures were read by the sign-off command from the testbench's
sustained workload and written to the hand-off folder. They are given in the
following table, against the targets of the sign-off configuration.

.. table:: Latency figures

   ================================================== ============ =============== =====
   Figure                                             Limit        Measured        Run
   ================================================== ============ =============== =====
   strobe to first corrected weight, each panel       14 cycles    12 cycles       R15
   sweep of 128 weights                               32 cycles    32 cycles       R15
   strobe to last frame bit at the ports              1,116 cycles 871 cycles      R15
   ================================================== ============ =============== =====

The latency is counted from the cycle in which ``tu_strobe`` is high at the
pin (cycle 0) to the clock edge at which the last of a panel's eight
serializers holds its first weight. The testbench asserts 12 on each of the
four panels on every symbol of the run, and the figure is the largest over
panels and symbols. The frame of each chip starts at edge 5 to 8, depending
on the lane divider's phase at the strobe, and its last bit leaves within 872
ns of the strobe.

The timing unit's strobe lead is the previous radio's, and the requirements
give it no value of its own. They allow 14 core cycles (14 ns at 1.0 GHz) from
the strobe at the pin to the first corrected weight to fit that lead. The
figures above assume it and use 12 of the 14 cycles, which leaves 2 ns. The
weights take effect at ``fe_latch``, which rises 4 x LATCH_OFFSET core cycles
after the frame start, at edge 965 to 968 with the reset value of 240.
Software sets LATCH_OFFSET (217 to 1023 lane cycles) so that the pulse meets
the cyclic-prefix boundary for the strobe lead in use. Strobes must be at
least 64 core cycles apart.

10 Hand-off Views
=================

``make handoff`` writes the views of both levels into ``build/handoff``, from
the routed layouts and the sign-off runs of ``make signoff``. The panel's
views are needed only to rebuild or analyse the top. The files are given in
the following table.

.. table:: Hand-off views

   ============  ==============================================  ==================================================
   View          ``bcs_top/``                                    ``bcs_panel/``
   ============  ==============================================  ==================================================
   GDS           ``bcs_top.gds``, with the panels merged         ``bcs_panel.gds``
   LEF abstract  ``bcs_top.lef``                                 ``bcs_panel.lef``
   Liberty       ``bcs_top_slow.lib``, ``bcs_top_typical.lib``,  ``bcs_panel_slow.lib``, ``bcs_panel_typical.lib``,
                 ``bcs_top_fast.lib``                            ``bcs_panel_fast.lib``
   netlist       ``bcs_top.v``, panels as ``bcs_panel``          ``bcs_panel.v``
   SPEF          ``6_final_SS.spef``, ``6_final_TT.spef``,       the same names
                 ``6_final_FF.spef``
   SDC           ``bcs_top_func_slow.sdc``,                      ``bcs_panel_func_slow.sdc``,
                 ``bcs_top_func_fast.sdc``,                      ``bcs_panel_func_fast.sdc``,
                 ``bcs_top_shift_slow.sdc``,                     ``bcs_panel_shift_slow.sdc``,
                 ``bcs_top_shift_fast.sdc``                      ``bcs_panel_shift_fast.sdc``
   ============  ==============================================  ==================================================

The folder also holds ``kit_setup.sh`` (section 8) and ``latency.txt``, which
lists the testbench figures of the top's sign-off report (section 9). The
top's folder also holds ``views_slow.log``, ``views_typical.log`` and
``views_fast.log``, the logs of its view sessions.

Each Liberty view holds one corner and is written in an OpenROAD session of
its own, because with several corners loaded the view would take the slow
clock-to-output delay at every corner. Every view is written with the clocks
propagated and no driving cell on the inputs, so that its arcs carry no input
slew of the block's own choosing. The top's views are written from its
functional constraints with ``test_mode`` and ``scan_en`` at 0, so they model
functional mode only, and with the sign-off parasitics of their corner. The
top's session links the panel's view of the same corner. The panel's views
are the ones the top was built on. They are written from the panel's
functional constraints with the test enables free, so they also hold the scan
arcs, and with the routed panel's own extracted parasitics. The LEF of each
level is written in its typical session.

The SPEF files are those that the sign-off command extracted. The kit has one
set of extraction rules, so the three files of a level are identical. The SDC
files are written from the final netlists, one for each mode at SS and at FF,
as described in section 10.1.

10.1 Hand-off Constraints
-------------------------

The SDC files of the hand-off are written by the timer, not copied from the
constraint sources. The sources read the sign-off command's ``sdc.tcl``, and
the top's also read the procedures of ``bcs_clock_cells.tcl`` and switches of
the flow, none of which the chip's tools have. For each level, mode and
corner (SS and FF), ``make handoff`` opens an OpenSTA (``sta``) session on
the level's hand-off netlist, the kit's Liberty of that corner, for the top
the panel's view of that corner as a black box, and the sign-off parasitics
of that corner. The session marks the clock tree as built, reads the source
constraints, propagates the clocks and writes the constraints back with
``write_sdc`` (``flow/scripts/handoff_sdc.tcl``). The written file holds
standard SDC commands only. Clock and generated clock sources are pin names
(the top's ``clk_lane`` is defined on ``u_clkgen/u_lane_buf/u_cell/Y`` in
``func`` and on ``u_clkgen/u_lane_mux/u_cell/Y`` in ``shift``), every budget
is a number in ps, and every clock carries ``set_propagated_clock``, which
the sources leave to the flow. The file states its units (``set_units -time
ps -capacitance fF``), because ``write_sdc`` writes the library's units
without naming them. Case analysis, clock uncertainty, derates, drivers and
loads are kept as the sources set them.

Except for the ``fe_`` outputs, the port budgets count from the mean clock
arrival at the level's registers (BCS Design Specification, section 11.2),
which the sources take from the layout as they are read. The written file
gives each such budget with ``-reference_pin`` on the clock pin of the
register nearest that mean, so that a timer adds that register's insertion
delay at the corner it times. The register nearest the mean can differ
between SS and FF (in R15 it does for every clock of both levels and
modes but the panel's ``clk_lane`` in shift mode), and a port can hold only
one reference pin for its minimum and maximum delay, so no single file serves
both corners. Each level and mode therefore has one file written at SS, with
the pins found at SS, and one written at FF, with the pins found at FF. The
two differ only in these pins and their headers, and each header lists its
pins.

The written files and the analyses that each one serves are given in the
following table. A file must be read with the Liberty and SPEF of its own
corner, because timed at the other corner its budgets count from a register
off the mean. No file is written for TT, since sign-off times SS and FF only.

.. table:: Hand-off constraints

   ========================================  =========  ======  ====================  ===================================
   File                                      Level      Mode    Analyses              Source
   ========================================  =========  ======  ====================  ===================================
   ``bcs_top/bcs_top_func_slow.sdc``         bcs_top    func    setup and hold at SS  ``constraints/bcs_top_func.sdc``
   ``bcs_top/bcs_top_func_fast.sdc``         bcs_top    func    setup and hold at FF  ``constraints/bcs_top_func.sdc``
   ``bcs_top/bcs_top_shift_slow.sdc``        bcs_top    shift   setup and hold at SS  ``constraints/bcs_top_shift.sdc``
   ``bcs_top/bcs_top_shift_fast.sdc``        bcs_top    shift   setup and hold at FF  ``constraints/bcs_top_shift.sdc``
   ``bcs_panel/bcs_panel_func_slow.sdc``     bcs_panel  func    setup and hold at SS  ``constraints/bcs_panel_func.sdc``
   ``bcs_panel/bcs_panel_func_fast.sdc``     bcs_panel  func    setup and hold at FF  ``constraints/bcs_panel_func.sdc``
   ``bcs_panel/bcs_panel_shift_slow.sdc``    bcs_panel  shift   setup and hold at SS  ``constraints/bcs_panel_shift.sdc``
   ``bcs_panel/bcs_panel_shift_fast.sdc``    bcs_panel  shift   setup and hold at FF  ``constraints/bcs_panel_shift.sdc``
   ========================================  =========  ======  ====================  ===================================

``make handoff`` then checks every file (``scripts/check_handoff_sdc.sh``).
Each file is read in a fresh ``sta`` session at its own corner, on the
hand-off netlist, Liberty and SPEF of that corner, and the check fails on a
command that is not SDC, a Tcl variable or procedure, and any warning or
error while the file is read, such as a name that matches nothing. The setup
and hold slacks of every timing endpoint are compared with those of the
source constraints at the same corner, read in the same kind of session with
the tree marked as built and the clocks propagated. Four analyses are
compared for each level and mode: setup and hold of the SS file at SS, and
setup and hold of the FF file at FF. Each session lists every endpoint that
has a setup or a hold check (register data and scan inputs, clock gate
enables, macro and, at the top, panel inputs, and outputs) with its slack to
0.0001 ps, one list for each check, and each list must hold the design's
worst slack of its check. The lists of the source and the hand-off file must
name the same endpoints, and each slack must agree within 0.1 ps, in all
four analyses. Both files give their values to 0.0001 ps, so an exact copy
agrees to 0.001 ps, and a budget moved by 0.1 ps or more is a change. A
missing, empty or unreadable list fails the check, and so does a missing
file of either corner. The check prints one PASS or FAIL line per level and
mode, naming the two files, then one line per analysis with its own verdict,
the worst slacks, the number of endpoints compared and the largest
difference, names the worst differing endpoints of each failing analysis,
and fails ``make handoff``.

The own cases (``make test-own-cases``) show the check failing on the
panel's two functional files, each changed in the same way: with the
``sdc.tcl`` line left in, with a port name that the netlist lacks, with the
spine inputs' minimum budget moved from -15 to -35 ps, and with the maximum
budget of ``stat_last`` moved from 150 to 170 ps. The ``stat_last`` change
leaves the worst slacks as they were, since the worst setup paths end at a
lane register at SS and at ``scan_out[6]`` at FF. One more case moves the
reference pin of ``stat_first`` in each file to the first pin after the
``clk`` port, with its minimum budget corrected by the early arrivals at FF
and its maximum budget by the late arrivals at SS. Setup at SS and hold at
FF then read as before, and only hold at SS and setup at FF see the move. A
further case gives the SS file for FF, which passes at SS and fails setup
and hold at FF, and the last leaves out the FF file. The logs of the writing
sessions, and in ``check/`` the logs and endpoint lists of the check, are
kept in ``build/handoff_sdc``.

The files were written and checked by ``make handoff`` on the hand-off views
of R15. In every analysis the source and the hand-off file gave the same worst
slack, and no endpoint differed by 0.0001 ps or more. The worst slacks and the
largest difference at any endpoint are given in the following table, in ps.

.. table:: Hand-off constraint check, R15's views

   =========  ======  =========  ===========  ==========  ===========  ==========  ==========
   Level      Mode    Endpoints  Setup at SS  Hold at SS  Setup at FF  Hold at FF  Largest
                                                                                   difference
   =========  ======  =========  ===========  ==========  ===========  ==========  ==========
   bcs_panel  func    7,595      +6.9353      +18.1807    +310.6253    +7.8224     0.0000
   bcs_panel  shift   1,716      +1538.4646   +29.5310    +1704.7831   +8.5086     0.0000
   bcs_top    func    6,473      +31.1789     +7.4770     +255.5392    +5.5588     0.0000
   bcs_top    shift   649        +1596.5254   +36.3888    +1758.4221   +12.2498    0.0000
   =========  ======  =========  ===========  ==========  ===========  ==========  ==========

Note that in shift mode these sessions give no setup or hold check to any
register behind a clock gate, with the source constraints as with the
hand-off files. None of the 5,542 data and scan inputs of the panel's 2,771
gated registers, and none of the inputs of the top's gated registers, is in
the shift lists, while the functional lists hold them. The shift rows
therefore cover the ungated registers, the gate enables, the ports and the
macro and panel pins only. The sign-off command's own shift timing does reach
the gated registers, since the worst shift hold paths of both levels end at
gated registers (in R15 a frame buffer word in the panel, and in the top a
sweep maximum register of ``u_latmon`` at SS and a host data register of
panel 2's spine at FF). A chip-level analysis of shift mode that reads these
files must check that it times the gated registers.

11 Changes from Releases 1.2 and 1.3
====================================

Release 1.3 made the symmetric saturation as a functional ECO on the routed
database of release 1.2, and its panel views were written from that ECO
database. Those views are superseded. The current views of section 10 come
from layouts of both levels built from synthesis, with the saturation in the
RTL and the clock gating of section 3, and views of releases 1.2 and 1.3
should be replaced by them.

At the pins the function differs from release 1.2 only in the weight words
of the frames on ``fe_data``, as in release 1.3. The clock gating changes no
function at the pins, and the testbench passes all its runs unchanged on the
gated RTL (Run Record: Clock Gating Throughout, section 1). The lanes clamp
I and Q to the symmetric range [-31, +31] (BCS Interface Specification,
section 10.2). A weight field that release 1.2 sent as -32 (6'b100000), for a
rounded value of -32 or below, is sent as -31 (6'b100001), and no weight field
is ever 6'b100000. Every other weight field is sent as before. The CRC-8
follows the same rule over the frame as sent, so a frame that holds a changed
field also carries a different CRC byte. A model or a set of expected frames
made for release 1.2 must take the new saturation before it is compared with
the current design.

The ports, pin names and pin order, the outline and the LEF obstructions are
those of release 1.2. The pins of R15's layouts lie at the positions of
section 2, which are those of release 1.2, because the pin placement stages of
both levels are unchanged. The frame format, the CRC-8 rule, the latency of
section 9 and the register map are unchanged as well. The Liberty views are
written by the same sessions from the same constraints and hold the same pins,
with the values of the new layouts. The clock figures that changed most are
given in the following table, against release 1.2 (run R11), whose clock trees
release 1.3 left as they were.

.. table:: Clock figures against release 1.2

   ==================================================== ==================== ==================== =====
   Figure                                               Release 1.2 (R11)    Current              Run
   ==================================================== ==================== ==================== =====
   ``bcs_top`` ``clk`` insertion delay, SS              522.3 ps             532.7 ps             R15
   ``bcs_top`` ``s_axi_aclk`` insertion delay, SS       526.4 ps             540.6 ps             R15
   ``bcs_panel`` ``clk`` insertion delay, SS / FF       161.8 / 109.2 ps     163.6 / 108.8 ps     R15
   ``bcs_panel`` ``clk_lane`` insertion delay, SS / FF  176.5 / 115.9 ps     173.9 / 112.1 ps     R15
   ``bcs_panel`` ``clk`` register spread, SS            31.6 ps              60.8 ps              R15
   ``bcs_panel`` ``clk_lane`` register spread, SS       37.1 ps              32.7 ps              R15
   ==================================================== ==================== ==================== =====
