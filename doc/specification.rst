.. ===========================================================================
.. specification.rst : architecture, clocking, floorplan and budgets
.. ===========================================================================

===========================
BCS Design Specification
===========================

1 Design
========

The beam command sequencer (BCS) turns the radio unit's per-symbol beam
schedule into weight frames for the 32 front-end chips of four antenna
panels. It runs at 1.0 GHz on ASAP7 and is built as one top level,
``bcs_top``, and one partition, ``bcs_panel``, which is hardened once and
placed four times (``u_panel0`` to ``u_panel3``). Panel p drives front-end
chips 8p to 8p + 7, and each chip has 16 channels.

At every symbol strobe the top reads the symbol's schedule entry and sends
each panel a beam index and a gain backoff. The panel reads the beam's 128
weights from its codebook and the matching corrections from the active
calibration set. Its lanes multiply each weight by its correction, shift by
the backoff, round and saturate I and Q to 6 bits in the symmetric range
[-31, +31], and write the result into the frame buffer of its chip. Eight
serializers then send one 216-bit frame each on the lane clock, and a latch
pulse at the cyclic-prefix boundary makes the chips apply the new weights.
Once per slot the top interpolates the calibration library at the die
temperature and rewrites the shadow calibration set of every panel, which
becomes active at the next symbol 0.
The AXI4-Lite slave writes every memory and register.

What is seen at the ports and in the register map is defined in the BCS
Interface Specification. This document gives the structure that implements
it, with its clocks, floorplan and budgets.

2 Units
=======

2.1 Top Level
-------------

The top contains the units in the following table.

.. table:: Units of bcs_top

   ======================= ==================================================================
   Unit                    Function
   ======================= ==================================================================
   ``bcs_clkgen``          lane clock divider, test clock multiplexer, reset synchronizers
   ``bcs_axi_slave``       AXI4-Lite protocol on ``clk_axi``, one transfer at a time
   ``bcs_regs``            registers on ``clk``, 64-bit word assembly for the memory windows
   ``bcs_walker``          symbol and slot counters, schedule pointer, bank select, panel commands
   ``bcs_calinterp``       slot refresh engine and temperature interpolator
   ``bcs_latmon``          latency and sweep monitor of each panel
   4 x ``bcs_sram_256x64`` schedule banks 0 and 1, calibration library points T0 and T1
   ======================= ==================================================================

The top keeps the readable copy of every panel register and forwards each
write to its panel as a host write. Each panel's command, refresh, host and
reset signals leave the top from a register placed beside that panel, so that
every panel input is a register-to-register path of a few micrometres.

2.2 Panel
---------

The panel contains the units in the following table.

.. table:: Units of bcs_panel

   ======================== ===================================================================
   Unit                     Function
   ======================== ===================================================================
   ``bcs_panel_in``         input registers of ``cmd_``, ``cal_`` and ``host_``, panel registers
   ``bcs_sweep``            row sequencer, 16 rows per beam
   ``bcs_codebook``         4 x ``bcs_sram_256x64``, bank multiplexers, row register
   ``bcs_calstore``         1 x ``bcs_sram_64x256``, active and shadow sets, row assembly
   ``bcs_lane`` (LANES)     complex multiply, backoff shift, round and saturate
   ``bcs_framebuf``         8 x 16 weight words of 12 bits on ``clk``, clock-gated by word
   ``bcs_serializer`` (8)   frame shifter and CRC-8 on ``clk_lane``
   ``bcs_latch``            latch pulse timing and ``fe_clk`` gate enable
   ======================== ===================================================================

A row is the eight channels of one weight index k, one per chip. Row k of a
beam is held in two codebook banks, banks 0 and 1 for even k and banks 2 and
3 for odd k, so a row read clocks one bank of each pair. Bank 2k[0] + h holds
the half h (chips 4h to 4h + 3). Each half passes a 64-bit 2:1 bank
multiplexer and is registered in the read cycle. The calibration store keeps
set 0 in rows 0 to 15 and set 1 in rows 16 to 31. Its 256-bit row holds the
corrections of all eight chips for one k and is registered beside the
codebook row.

The lanes take the entries n = 8k + c in order, LANES entries per cycle
(section 7). At LANES = 4, lane j serves chips j and j + 4. A LANES value
that does not divide 8 uses a window of two rows. Each lane saturates I and Q
to the symmetric range [-31, +31] of the BCS Interface Specification,
section 10.2, where releases up to 1.2 clamp to -32 (6'h20). The frame
buffer is written on ``clk`` and read by the serializers on ``clk_lane``. A
frame reads weight word k of its chip from lane cycle 16 + 12k after the
frame start, long after the sweep has written it, so the serializer never
waits on the lanes.

Each macro stands behind a wrapper (``bcs_sram_256x64``,
``bcs_sram_64x256``) with the project's own behavioural model, because the
kit's model of the 256x64 merges a write into the old word and the 64x256 has
no model. Read data is used only in the cycle after the read. How the reader
and the writers of each macro are ordered is given in the BCS Interface
Specification, section 10.4. A reader always wins the macro, so no write can
delay a sweep or the walker.

3 Clocks
========

3.1 Clock Domains
-----------------

All clocks come from one PLL and are synchronous, so no crossing between
them needs a synchronizer. The design has the clocks in the following table.

.. table:: Clocks

   ============== ====================== ========= ==================================================
   SDC name       Source                 Period    Use
   ============== ====================== ========= ==================================================
   ``clk``        port ``clk``           1.000 ns  core logic of both levels
   ``clk_axi``    port ``s_axi_aclk``    2.000 ns  AXI slave, rising edges aligned with ``clk``
   ``clk_lane``   divider in the top     4.000 ns  serializers and latch timing in every panel
   ``fclk``       panel port ``fe_clk``  4.000 ns  forwarded clock of the panel, inverted ``clk_lane``
   ``fclk0-3``    top ports ``fe_clk``   4.000 ns  forwarded clock of panel p on ``fe_clk[p]``
   ============== ====================== ========= ==================================================

Paths between ``clk`` and ``clk_axi`` and between ``clk`` and ``clk_lane``
are timed as ordinary synchronous paths. Their closest edges are 1.0 ns
apart in both directions, so every crossing gets one core cycle. No
multicycle path is planned between these clocks.

3.2 Lane Clock
--------------

A divide-by-4 counter in ``bcs_clkgen`` makes ``clk_lane`` from ``clk``. The
counter's output register drives a clock buffer, on whose output the
generated clock is defined, and then the test clock multiplexer, which
selects ``clk`` in shift mode. The counter and the multiplexer are placed in
the spine column west of the panels at its mid-height, so that the
``clk_lane`` tree to the four panels is short and can be built like the
``clk`` tree beside it. This keeps the two clock pins of every panel within
the skew budget of section 11.3.

The counter keeps running while ``rst_n`` is asserted. On the first core
cycle after the synchronized release it is loaded with a fixed phase, so
after every reset the rising edges of ``clk_lane`` fall on the same edges of
``clk`` relative to the end of reset. The load is synchronous, so it can
change one lane period to 3, 5 or 6 core cycles but never produces a pulse
shorter than one core cycle. At resets of up to 9 cycles the load can come
before the lane reset acts, so that period can fall in the frame that the
reset cuts (BCS Interface Specification, section 7.2). After longer resets it
falls while the lane domain is still held in reset and every lane flop keeps
its reset value.

3.3 Forwarded Clock
-------------------

Each panel drives ``fe_clk`` from ``clk_lane`` through a clock inverter and a
clock gate (ICG cell). The gate is enabled for exactly the 216 lane cycles
that carry frame bits, so the front-end chip sees one rising edge of
``fe_clk`` in the middle of each such cycle and none while idle or in reset.
The gate enable is launched on the rising edge of ``clk_lane`` and is
captured at the falling edge, half a lane period (2 ns) later. ``fe_data``
and ``fe_latch`` are launched on the rising edge of ``clk_lane``, so
``fe_data`` changes 2 ns ahead of the sampling edge, and the pulse of
``fe_latch`` lies in a lane cycle in which the gate is closed (BCS Interface
Specification, section 10.3). The output budget of 1.4 ns ahead of the
sampling edge leaves 0.6 ns for skew between the data and clock paths, which
is shared between the levels in section 11.4.

3.4 Shift Mode
--------------

The design has two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0,
held by case analysis. In ``shift`` both are 1, every clock port runs at
100 MHz, the multiplexer passes ``clk`` as ``clk_lane``, the reset
synchronizers are bypassed and every clock gate is opened through its test
enable, including the ``fe_clk`` gate. ``clk_lane`` is then ``clk`` through
the multiplexer, at the same period. It is still constrained as a clock of
its own, so that its branch to the panels is timed and reported apart
(section 11.3). ``clk_axi`` stays a clock of its own port.

3.5 Clock Gating
----------------

Every register group that loads under a common enable and is 5 bits wide or
more is clocked through a clock gate (``bcs_clock_gate``, a kit ICG cell). The
gate's enable is the group's load condition, together with the reset for a
group that has a synchronous reset, and its test enable is ``scan_en``. A
group of 4 bits or fewer keeps its enable multiplexer on the free-running
clock, and so do registers that load in every cycle, the reset synchronizers
and the lane clock divider. A group may span several units when their load
conditions are the same signal, as the codebook and calibration row registers
do.

The width is set by the clock load that the gate adds, using the cells in the
following table (ASAP7 LVT, TT Liberty).

.. table:: Cells of a gated group

   ======================== =========== ===================== ===============================
   Cell                     Area        Clock pin capacitance Role
   ======================== =========== ===================== ===============================
   ``ICGx4_ASAP7_75t_L``    0.306 um2   2.27 fF               clock gate as placed
   ``SDFHx1_ASAP7_75t_L``   0.365 um2   0.49 fF               register
   ``AO22x1_ASAP7_75t_L``   0.131 um2   none                  enable multiplexer of one bit
   ======================== =========== ===================== ===============================

A gate loads the free-running tree like 4.6 register clock pins, so a group
behind a gate lowers the clock load of a cycle in which it does not load only
from 5 registers on. The gate's area is that of 2.3 enable multiplexers, which
a group repays from 3 bits, so the clock load sets the width.

The enable is timed at the gate's clock pin, which the clock reaches ahead of
the registers behind the gate. The clock tree stage splits every gate that
drives more than 12 registers into copies on the same clock, enable and test
enable, each at the centre of its part, because a gate drives its registers
without a buffer. The check ``clock-gating`` reads each level's
synthesized netlist and fails when a group of 5 bits or more loads through an
enable multiplexer on a free-running clock.

4 Resets
========

``rst_n`` resets the core and lane domains of the top and of every panel.
``s_axi_aresetn`` resets the AXI slave alone. Both pins are asynchronous.
Each is synchronized in assertion and in release by two flip-flops
(``bcs_sync``) in its own domain, and only the synchronized signal resets
logic. Every flop that has a reset uses a synchronous one, because the kit's
scan flops have no asynchronous reset. Every reset flop of a domain
therefore enters and leaves reset on the same clock edge. Datapath flops,
such as the lane pipeline and the frame buffer's word registers, have no
reset. A reset that reached the flops asynchronously could clear part of a
transfer one edge before the rest and let the core perform a write that was
never requested (finding S3 of the BCS Design Review).

The top sends its synchronized core reset to each panel through a register
beside that panel, so ``rst_n`` of ``bcs_panel`` is a synchronous input. The
panel registers it again in the lane domain to make its lane reset. The
minimum low times and the behaviour of the AXI slave are given in the BCS
Interface Specification, section 7.2. The sequence after ``rst_n`` falls is
given in core cycles in the following table, where A is the first ``clk``
edge that samples ``rst_n`` low.

.. table:: Reset sequence of rst_n

   ======================================== ===================================================================================
   Time                                     Event
   ======================================== ===================================================================================
   2 cycles after ``rst_n`` falls           synchronizer output low, the AXI ready outputs fall at the next ``s_axi_aclk``
                                            edge, so the last handshake is at edge A + 2 or A + 3
   4 cycles after ``rst_n`` falls           core reset and panel resets asserted, acting from edge A + 4
   first ``clk_lane`` edge from edge A + 4  lane reset asserted, acting from the next ``clk_lane`` edge
   by edge A + 13                           every lane-domain output low, ``fe_clk`` gated off, at every reset length
   while ``rst_n`` is low                   divider running
   2 cycles after the first high sample     synchronized release
   first cycle after release                divider loaded with its fixed phase
   18 cycles after the first high sample    core and lane domains leave reset, at least three lane edges later than the load
   ======================================== ===================================================================================

Memories keep their contents through both resets. Both clocks must run while
a reset is applied.

5 Scan
======

Every flop is a scan flop except the first stage of each reset
synchronizer. Synthesis never picks a scan flop or an ICG cell, because both
stay on its list of cells not to use. The plain flops are replaced by their
SDFH twins before placement. Clock gates are kit ICG cells, instantiated in
the clock-cell wrappers, whose test enable is driven by ``scan_en``.

A shift fills the registers that drive the SRAM pins with scan data, which
would read and write all 24 macros at random addresses at the shift rate, and
a capture cycle clocks the macros from that data. Each SRAM wrapper
therefore gates the macro's chip enable and write enable with the inverse of
``scan_en`` or ``test_mode``, in plain logic beside the macro, so the
memories keep their contents through test mode when it ends under reset (BCS
Interface Specification, section 7.3). Gating on ``scan_en`` alone was not
enough: after a shift the chains, which invert at every SDFH stage, leave the
registers in no reset state, and the ``clk`` edges before the reset took
effect wrote the codebook in the gate-level run of the testbench (run R3).

Each panel has eight chains, declared in its RTL with ``scan_out`` tied low
until insertion. The top has eight ``scan_in`` and ``scan_out`` ports. Chain
k, for k from 0 to 6, runs from ``scan_in[k]`` through its segment of the top
and then through panels 0 to 3 in turn to ``scan_out[k]``. Chain 0 holds the
top's ``clk_axi`` flops and passes a lockup latch before panel 0, the only
place where a chain changes clock domain. The top's ``clk`` flops are shared
by location among chains 1 to 6. Chain 7 holds the ``clk_lane`` flops of
every panel and has no segment in the top. Every other hop between the top
and panel 0, and every hop between panels, is therefore on one clock,
``clk`` for chains 0 to 6 and ``clk_lane`` for chain 7, and is checked for
hold in the top's shift-mode timing.

The chain lengths are estimated from about 3,500 flops per panel and 2,500 in
the top. The chains then average about 2,100 flops, and one load of that
length at 100 MHz takes about 21 us. Because the chains are split by clock
domain, their lengths differ. The chains as built are given in the BCS
Integration Notes, section 7.

6 Latency and Throughput
========================

6.1 Latency Budget
------------------

Cycle 0 is the core cycle in which ``tu_strobe`` is high at the input of
``bcs_top``, and edge n is the rising edge of ``clk`` that ends cycle n - 1.
The latency of a panel is the edge at which the last of its eight
serializers holds its first corrected weight. Its budget at LANES = 4 is
given in the following table.

.. table:: Latency budget at LANES = 4

   ======== ======= ==============================================================
   Edge     Level   Step
   ======== ======= ==============================================================
   1        top     strobe input register
   2        top     schedule macro clocked, address held in the pointer register
   3        top     command register beside each panel, bank and field select
   4        panel   command input register
   5        panel   row address register at each bank pair
   6        panel   codebook pair and calibration macro clocked
   7        panel   codebook row register after the bank multiplexers, calibration row register
   8 to 10  lane    multiply, complex sum, backoff shift and round
   11       lane    saturate, write chips 0 to 3
   12       lane    write chips 4 to 7
   ======== ======= ==============================================================

Every step from edge 1 to edge 7 is one register stage. Both sides of the
panel boundary are registered (edges 3 and 4), and the boundary path carries
only wire. For other LANES values the first weights reach all eight
serializers at edge 11 + ceil(8 / LANES) - 1. The results are shown in the
following table against the limit of 14.

.. table:: Latency and sweep length by LANES

   ======= ================= =================== ============
   LANES   Latency (edge)    Sweep (cycles)      Within 14
   ======= ================= =================== ============
   2       14                64                  yes, no margin
   3       13                43                  yes
   4       12                32                  yes
   5       12                26                  yes
   6       12                22                  yes
   ======= ================= =================== ============

The sweep length is ceil(128 / LANES). Two reserves remain if a stage has to
be added. Prefetching the next schedule entry saves two edges, and driving
the first row address straight from the command register saves one.

6.2 Throughput
--------------

Strobes arrive every 1116.07 ns (14 symbols per 15.625 us slot), that is
1116 or 1117 core cycles and about 279 lane cycles. The command is registered
in the panel at edge 4, and the frame starts at the next rising edge of
``clk_lane``, at edge 5 to 8. The frame lasts 216 lane cycles (864 ns), so
its last bit leaves at most 872 ns after the strobe. The sweep of 32 cycles
ends at edge 42 at LANES = 4 and never limits throughput.

A panel accepts a new sweep only if the latch pulse of its previous frame
rose by edge 3 of the new command's symbol (BCS Interface Specification,
section 10.1). With the pulse at LATCH_OFFSET lane cycles after the frame
start, one frame per symbol is kept for offsets up to about 277 lane cycles.
The exact bound depends on the divider phase at the strobe. A larger offset
is legal and drops the sweep of every second symbol as an overrun. The reset
value of 240 leaves about 150 ns.

7 Size
======

The panel's size is set by LANES, the package constant
``bcs_lane_pkg::LANES``, which every panel and the latency monitor read, so
the two cannot differ. It is not a parameter of ``bcs_top``, because the
hardened panel is instantiated without a parameter override. Placement adds
hold, scan and repair buffers to the synthesized cells. The estimates at
LANES = 4, as synthesized cells and as cells after placement, are given in
the following table.

.. table:: Cell estimates of the panel at LANES = 4

   ================================= ================= ===============
   Group                             Synthesized       Placed
   ================================= ================= ===============
   lanes                             13,000            13,600
   frame buffers and serializers     5,000             5,200
   memories, sweep and control       3,000             3,100
   hold buffers at macro inputs      0                 2,800
   other repair and scan buffers     0                 1,300
   total                             21,000            26,000
   ================================= ================= ===============

The hold buffers follow from the macros' 50 ps hold time at every input,
about five at each of the 560 macro inputs of a panel. Each lane beyond four
adds about 3,300 synthesized cells. The top is estimated at 14,000 placed
cells, so the four panels and the top come to about 118,000 cells with 24
macros.

The requirement of 26,000 cells per panel is a placed count. LANES is
therefore chosen, within 2 to 6, as the value whose placed count is nearest
26,000, where the placed count is the synthesized count of that value plus
the growth measured at the first placement. Choosing by the synthesized count
alone would pick LANES = 6 and give over 30,000 placed cells per panel
(finding R10 of the BCS Design Review). The estimate of the placed count for
each value is given in the following table.

.. table:: Placed panel size by LANES (estimate)

   ======= ================= ===============
   LANES   Synthesized       Placed
   ======= ================= ===============
   2       14,400            18,900
   3       17,700            22,400
   4       21,000            26,000
   5       24,300            29,500
   6       27,600            33,000
   ======= ================= ===============

LANES is 4. Run P2 measured 25,816 synthesized and 26,997 placed cells at
that value, the nearest of the five to 26,000. The placed counts of the other
values, taken from their synthesized counts with the growth of 1.046 measured
in P2, lie between 20,900 and 36,700 (Run Record: bcs_panel Synthesis,
Placement and LANES, section 2).

8 Floorplan
===========

8.1 Macros
----------

Both macro shapes have every signal pin on one edge, on M4, and block M1 to
M4 over their whole area, so M5 and above pass over them. Their data are
given in the following table.

.. table:: Macros

   =================== ================ ========== =========== =============== =========
   Macro               Size (um)        Area (um2) Signal pins Pin pitch (um)  Per panel
   =================== ================ ========== =========== =============== =========
   ``fakeram_256x64``  16.72 x 42.00    702.2      139         0.288           4
   ``fakeram7_64x256`` 33.25 x 46.80    1556.1     521         0.048           1
   =================== ================ ========== =========== =============== =========

In the 256x64 the read data occupy the lower 18.2 um of the pin edge, the
write data the next 18.2 um, and address and control the top 4 um. The
64x256 has a pin on every M4 track of its edge, with read data in the lower
12.3 um, write data from 19.5 to 31.8 um and address and control above. The
kit gives each macro one timing view for every corner, with 218 ps from
clock to read data and 50 ps setup and hold at every input.

8.2 Panel
---------

The panel is a 3:2 rectangle, wide east to west, of 157.14 x 104.76 um. Its
utilization, standard cells and macros over the core as OpenROAD reports it,
is 53% at the routed stage. The core area is divided as shown in the
following table.

.. table:: Panel area

   ========================================= ============
   Item                                      Area (um2)
   ========================================= ============
   core, 157.14 x 100.44 um                  15,783
   cells and macros at 53%                   8,365
   macros, 4 x 702.2 + 1556.1                4,365
   standard cells                            4,000
   ========================================= ============

At 26,000 placed cells this allows 0.154 um2 per cell, about 10.5 sites of
0.054 x 0.270 um, which suits a design with about one cell in seven a scan
flop (estimate).

The outline was fixed from run P1, whose clock tree and repair reached 49.9%
of its core, about 8,290 um2 of cells and macros at routing. The core was
therefore set to 8,290 / 0.53 um2, rounded up to 2,910 sites by 372 rows
(157.14 x 100.44 um, 15,783 um2, run P2). The row count is 4 mod 8, so that
the pins of the flipped north banks lie on M4 tracks. The die adds 2.16 um
north and south for the edge rails, which gives 157.14 x 104.76 um. Run R6
measured 52.8% utilization at the routed stage.

The codebook banks form two facing pairs. Banks 0 and 2 (half 0) lie in the
north-west corner and banks 1 and 3 (half 1) in the south-west corner, each
pair with its pin edges toward a vertical channel between its two banks. The
banks at the west edge are mirrored so that their pins face east. The north
pair is also flipped north to south, so that in both pairs the read data
pins lie at the outer edge of the panel and the address and write-data pins
face the gap between the pairs. Because the two banks of a pair face each
other, bit i of both read ports lies at the same height, and the bank
multiplexer and row register of that bit sit between them with no vertical
wiring. The codebook rows leave eastward above and below the calibration
macro.

The calibration macro lies east of the pairs at mid-height, mirrored so that
its pins face east toward the lanes. Its row register sits in a band in
front of its read pins, behind a keep-out of 3 um that leaves every M4
track free for pin access. The lanes start east of that band, and the frame
buffers and serializers fill the east edge. Macros are flush with the core
edge or at least 14 um from it, so that every row keeps its taps. The
positions that the macro placement step requests, as lower-left corners in
die coordinates before they are snapped to the grid, are given in the
following table.

.. table:: Macro positions in the panel

   =============== ========== ============= ================ ====================
   Instance        Bank       x, y (um)     Orientation      Pins face
   =============== ========== ============= ================ ====================
   codebook        0          0.0, 60.60    R180             east, into channel
   codebook        2          30.72, 60.60  MX               west, into channel
   codebook        1          0.0, 2.16     MY               east, into channel
   codebook        3          30.72, 2.16   R0               west, into channel
   calibration     store      59.44, 28.98  MY               east, toward lanes
   =============== ========== ============= ================ ====================

The widths and heights between these objects are derived in the following
table.

.. table:: Panel channels and gaps

   ============================== ======== ================================================================
   Space                          Size     Derivation
   ============================== ======== ================================================================
   channel inside each pair       14 um    3 um keep-out at each pin edge, 8 um of rows holding about 2.1 um of cells per row (mux, scan flop, buffer), and 80 vertical nets on their 222 M3 and 166 M5 tracks
   gap between the pairs          16.44 um 100.44 um minus 2 x 42 um, holds the spine pins and input registers
   pairs to calibration macro     12 um    backs without pins, 3 um keep-out each side and 6 um of rows
   calibration macro to core edge 26.82 um north and south, above the 14 um needed for taps
   keep-out east and west         3 um     at every macro, pin escape for the 521 pins of the calibration macro on every M4 track
   keep-out north and south       2 um     at every macro, the same as the row cut at the taps
   ============================== ======== ================================================================

8.3 Panel Pins
--------------

Spine signals enter on the west edge and the ``fe_`` outputs leave on the
east edge. Every west pin lies in the gap between the codebook pairs,
because the banks are flush with the west edge above and below it. The pin
counts are checked against the edge length in the following table.

.. table:: Panel pins per edge

   ====== ======= ====================================================== ============ ============== ======
   Edge   Pins    Signals                                                Length used  Slots          Use
   ====== ======= ====================================================== ============ ============== ======
   west   168     ``clk``, ``clk_lane``, ``rst_n``, ``cmd_`` (12),        gap between  330 on M4      51%
                  ``cal_`` (55), ``host_`` (77), ``stat_`` (3),           the pairs
                  ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   east   10      ``fe_data`` (8), ``fe_clk``, ``fe_latch``               20 um        over 200       5%
   ====== ======= ====================================================== ============ ============== ======

The west pins lie in the gap between the codebook pairs, 0.3 um clear of each
pair, on M4 only, so that the M6 power straps keep their tracks. They take
about half of the 330 M4 tracks in the gap (y = 50.7 to 60.3 um in run R2).
The east pins lie within 10 um of the middle of the east edge, level with
the lanes, in the order that the pin placer chooses.

8.4 Top
-------

The top's die is 227.34 x 454.68 um (core 227.34 x 450.36 um), twice as tall
as wide. The four panels, all in R0, form one column on the east edge with
panel 0 at the north. The top's dimensions are derived in the following
table.

.. table:: Top dimensions

   ====================================== ============ ==========================================================
   Item                                   Size         Derivation
   ====================================== ============ ==========================================================
   panel column height                    450.36 um    4 x 104.76 um + 3 channels of 10.44 um, the core's 1,668 rows
   channel between panels                 10.44 um     core height left by four panels flush north and south, limit 12 um
   north and south margins                0            panels flush with the core, die 2.16 um beyond it for the edge rails
   strip east of the panels               4 um         40 port buffers of the ``fe_`` outputs
   spine column west of the panels        11 um        registers beside each panel, divider, clock trees
   west strip                             55.2 um      227.34 um minus 157.14, 11 and 4 um
   ====================================== ============ ==========================================================

The width follows from the 2:1 outline and the panel column's height, so the
west strip is wider than its contents need. The top's area is shown in the
following table.

.. table:: Top area

   ========================================= ============
   Item                                      Area (um2)
   ========================================= ============
   core, 227.34 x 450.36 um                  102,385
   four panels, 157.14 x 104.76 um each      65,848
   four 256x64 macros                        2,809
   top standard cells (run T2)               2,690
   utilization at placement (run T2)         70.0%
   ========================================= ============

The west strip of about 24,860 um2 holds the four macros and most of the
top's cells, so at most 22% of it is used. This leaves its tracks to the wide
buses that run north and south to the panels (up to 336 nets in each
direction from mid-height). The schedule banks sit at mid-height on the east
side of the strip with their pins east, between the walker and the command
registers. The library pair sits north of them beside the refresh engine.
Each panel's command, refresh, host and reset registers are placed within
20 um of that panel's west pins. The pins of the top are checked in the
following table.

.. table:: Top pins per edge

   ====== ======= ================================================================ ============
   Edge   Pins    Signals                                                          Edge length
   ====== ======= ================================================================ ============
   west   154     ``s_axi_`` (122), ``tu_`` (12), ``clk``, ``rst_n``, scan (18)     454.68 um
   east   40      ``fe_data`` (32), ``fe_clk`` (4), ``fe_latch`` (4)                454.68 um
   ====== ======= ================================================================ ============

The AXI pins share the middle third of the west edge (151.6 um, about 1.0 um
per pin) with ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and ``scan_in``,
and the ``tu_`` pins lie at its centre, beside the walker. ``scan_out`` lies
on the west edge level with panel 3's chain outputs, where the chains leave
the panels. Each panel's ten ``fe_`` ports lie level with that panel's east
pins.

9 Power Grid and IR Drop
========================

The 2% static IR-drop limit is shared as 0.5% in the panel and 1.5% in the
top, because the top carries the panels' current on M7 to M9 and its drop
adds to theirs. At the typical corner (0.70 V) the shares are 3.5 mV and
10.5 mV. Macro power is taken at full activity. The power estimates that the
grid is sized for are given in the following table.

.. table:: Power for grid sizing (estimate)

   ================================== =========== ============================
   Item                               Power (mW)  Basis
   ================================== =========== ============================
   panel macros, 4 x 3 + 5            17          required figures
   panel logic                        3           estimate
   panel total                        20          1.3 W/mm2 over 0.016 mm2
   top macros, 4 x 3                  12          required figures
   top logic                          2           estimate
   block total                        94          about 134 mA at 0.70 V
   ================================== =========== ============================

The panel's grid has M1 and M2 rails on every row, vertical M5 straps and
horizontal M6 straps at a pitch of 5.4 um. The M5 pitch puts at least three
straps across every 256x64 (16.72 um wide), where they connect to the
macro's M4 power rails. The panel's power pins are on M6.

The top has its own M1, M2, M5 and M6 grid in the west strip, vertical M7
straps (0.544 um wide, 10.8 um pitch) that land on the panels' M6 pins, and
horizontal M8 and vertical M9 straps (2.0 um wide, 10.8 um pitch), which
carry power only. Its M5 straps stand 2.7 um apart, because the M1 and M2
rails together read about 28 ohm/um and a cell at the end of a row beside a
macro's keep-out would otherwise lie 5 um from the nearest via stack. Each
rail is fed at its own bump sites about 50 um apart on M9, in 5 columns and
9 rows, with the VSS sites offset from the VDD sites by half a pitch in both
directions. Each site feeds the M9 straps of its net under a 16 um pad.

Sign-off power analysis of the top's workload at the typical corner gives
171 mW, of which the four panels draw 141 mW (35.2 mW each) through M7 to M9
(run G1). This is more than the estimate above and sets the density of the
M8 and M9 straps. With clock gating throughout, run R15 reads 33.7 mW for the
panel and 160.4 mW for the top with its four panels. The estimated drops
before layout were about 0.2% in the panel and about 1.05% in the top
(finding R11 of the BCS Design Review). The measured drops are 0.341% in the
panel and 1.077% in the top (run R15).

10 Routing Layers
=================

The use of each layer is given in the following table.

.. table:: Layer use

   ======== ====================================== ============================================
   Layer    Panel                                  Top
   ======== ====================================== ============================================
   M1       cell pins, power rails                 cell pins, power rails
   M2       signals, power rails                   signals, power rails
   M3, M4   signals, macro pins on M4              signals, macro pins on M4
   M5       signals, power straps                  signals, power straps in the west strip
   M6       signals, power straps, power pins      signals, power straps in the west strip
   M7       not used                               signals, power straps over the panels
   M8, M9   not used                               power only, bumps on M9
   ======== ====================================== ============================================

Clock nets route on M4 and above. Because the panel uses every layer up to
M6, top-level nets cannot pass over a panel below M7. No top net needs to
cross a panel, since every panel pin faces the spine column or the east
edge.

11 Timing Budgets
=================

11.1 Corners and Uncertainty
----------------------------

Setup closes at SS (0.63 V, 100 C) and hold at FF (0.77 V, 0 C), with 5%
OCV derates on cells and nets, extracted parasitics and clocks propagated.
The macros have only one timing view, so their delays are derated by 10%
each way.
The uncertainty is 30 ps for setup and 8 ps for hold on every clock. LVT
and RVT cells can be used freely, and SLVT cells make up at most 32% of the
cell count.

11.2 Panel Boundary
-------------------

The command, refresh, host and reset inputs come from registers of the top
placed within 20 um of the panel's pins and go to input registers of the
panel. Every ``stat_`` output leaves a panel register and goes to a register
of the top. ``scan_en`` and ``test_mode`` reach the panel through the top's
buffer tree. The scan pins of chain 7 count from ``clk_lane`` and those of
chains 0 to 6 from ``clk``. The budgets count from the mean clock arrival at
the panel's registers and allow the top's registers 30 ps of skew against
that mean. The part of the 1.0 ns cycle that lies outside the panel is given
in the following table.

.. table:: Panel boundary budgets

   ======================================== ================= ================= ===============================================
   Ports                                    Outside, max      Outside, min      Made up of
   ======================================== ================= ================= ===============================================
   ``cmd_``, ``cal_``, ``host_``, ``rst_n`` 200 ps input      -15 ps input      clock to output 100 ps, buffer and wire 60 ps, skew 30 ps
   ``stat_``                                150 ps output     50 ps hold        buffer and wire 60 ps, setup 30 ps, skew 30 ps
   ``scan_in``, ``scan_out``                500 ps            -15 ps and 50 ps  half of the cycle on each side of a hop, chain 7 on ``clk_lane``
   ``scan_en``, ``test_mode``               700 ps input      0 ps input        the top's 500 ps at its ports and 200 ps of tree
   ======================================== ================= ================= ===============================================

An input thus leaves the panel 770 ps, after setup uncertainty, from its pin
to its first register. The minimum input delay is -15 ps on the spine and
scan inputs in both modes. The panel therefore closes hold at its own inputs
with 15 ps to spare whatever the top's placement, because the top cannot add
hold buffers inside a hardened panel. The margin covers the difference
between the panel's own timing and flat timing of the routed design. In run
R5, with a zero minimum, flat timing read hold into panel 2's host inputs
down to -7.1 ps before the top's hold ECO and -0.0 ps after it. The top's
clock tree must also absorb the panel's own insertion delay, which the
panel's Liberty view gives at its clock pins, so that the registers on both
sides of the boundary are clocked together. The values are set in the
functional and shift mode constraints of ``bcs_panel``, section Port budgets.

11.3 Skew between clk and clk_lane
----------------------------------

The panel receives ``clk`` and ``clk_lane`` on separate pins, and the frame
start and the weights cross from ``clk`` to ``clk_lane`` inside it. Any skew
between the two pins adds directly to those crossings. In the top the two
branches part at one buffer beside the divider, in the spine column at
mid-height. ``clk_lane`` then passes the divider register, a clock buffer and
the test multiplexer, and the ``clk`` branch to the panels passes a delay
chain that is lengthened until the two pins of every panel are clocked
together. The budget at every panel is made up as shown in the following
table.

.. table:: Skew budget between clk and clk_lane at the panel pins

   ===================================================================== ========
   Part                                                                  Budget
   ===================================================================== ========
   OCV, 5% late and 5% early on branches of up to 400 ps at SS           40 ps
   mean arrival of ``clk_lane`` against ``clk`` at the panel's pins      10 ps
   total, either clock first, for setup and hold                         50 ps
   ===================================================================== ========

The panel adds the 50 ps to its uncertainty on every path between ``clk``
and ``clk_lane`` in both directions, which gives 80 ps for setup and 58 ps
for hold on those paths. The top's tree must keep both branches under 400 ps
from the split and the two pins of every panel within 10 ps of each other.
The top checks its tree against these figures at all four panels, at the
slow and fast corners, and the flat timing run across both levels checks the
crossings inside each panel with the top's real tree. Without the budget, a
300 ps branch with 5% OCV alone would cost 15 ps of hold margin that a panel
closed at zero slack does not have (finding S2 of the BCS Design Review). The
values are set in the functional mode constraints of ``bcs_panel``, section
Margins.

In shift mode the test multiplexer drives the lane tree from ``clk`` past the
divider register and clock buffer. The top takes that clock from the point of
its panel delay chain whose arrival matches the divided clock's, so the lane
tree starts at about its functional time. The shift constraints of
``bcs_panel`` therefore allow ``clk_lane`` to lead ``clk`` by 30 ps more
than the functional budget (88 ps for hold from ``clk_lane`` to ``clk``), and
the flat timing run checks 80 ps in that direction at every panel.

11.4 Forwarded Clock Outputs
----------------------------

The ``fe_`` outputs are timed against the forwarded clock at the port, with
an output delay of 1.4 ns before its rising edge. That edge comes 2 ns after
the launching edge of ``clk_lane``, so the data and clock paths may differ by
0.6 ns. The share of each level is given in the following table.

.. table:: Forwarded clock budget

   ============ ============ ====================================================================
   Level        Skew share   Paths
   ============ ============ ====================================================================
   panel        550 ps       ``clk_lane`` tree, serializer flop and buffer against inverter, gate and buffer
   top          50 ps        mismatch between the port buffers of data and clock, 4 um of wire each
   ============ ============ ====================================================================

The panel is constrained with an output delay of 1.45 ns against ``fclk``,
which holds back the top's 50 ps, and with a hold of 50 ps. Hold at the chip
has the whole 2 ns from the sampling edge to the next data change.

11.5 Top Ports
--------------

The AXI4-Lite interconnect is far, so its ports take 1.0 ns of input delay
and 0.9 ns of output delay. The timing unit is adjacent, so the ``tu_``
inputs take 0.45 ns. The top's port budgets are given in the following
table.

.. table:: Top port budgets

   ==================================================== ============ ============ ============ ========
   Ports                                                Clock        Functional   Shift        Minimum
   ==================================================== ============ ============ ============ ========
   ``s_axi_`` inputs, ``s_axi_aresetn``                 ``clk_axi``  1.0 ns       3.0 ns       0
   ``s_axi_`` outputs                                   ``clk_axi``  0.9 ns       3.0 ns       0
   ``tu_``                                              ``clk``      0.45 ns      3.0 ns       0
   ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``   ``clk``      0.5 ns       3.0 ns       0
   ``scan_out``                                         ``clk``      0.5 ns       3.0 ns       0
   ``fe_data``, ``fe_latch``                            ``fclk0-3``  1.4 ns       3.0 ns       0
   ==================================================== ============ ============ ============ ========

The ``fe_`` budgets count back from the rising edge of the forwarded clock
of panel p at its port. The values are set in the functional and shift mode
constraints of ``bcs_top``, section Port budgets, and are listed with drivers
and loads in the BCS Integration Notes, section 5.

12 Risks
========

The risks of the implementation and how each is handled are given in the
following table.

.. table:: Risks

   === ============================================================== ==========================================================================
   No  Risk                                                           Handling
   === ============================================================== ==========================================================================
   1   The 64-bit codebook half comes from one of two macros through  Facing pairs with bit-aligned pins put the multiplexer and register between
       the bank multiplexer and must be registered in the read cycle  the banks. The path is 218 ps of macro plus about 12 um and one AO22 cell.
   2   The 128-bit codebook row and the 256-bit calibration row       Codebook rows leave north and south of the calibration macro and its row
       compete for tracks under M6                                    leaves from its east face at mid-height. The two meet only at the lanes.
   3   The 14-cycle bound spans the schedule read and both sides of   Every stage is one register and the boundary is registered on both sides.
       the panel crossing, so wire cannot be pipelined away           Edge 12 leaves two spare, and section 6.1 names two further reserves.
   4   32 lanes must meet their output budgets against the forwarded  Shared budget of section 11.4, ``fe_clk`` pin between its data pins, one
       clocks on one edge                                             port buffer per net at the top.
   5   The panel's clock insertion delay must be balanced by the      The top's tree absorbs the panel's insertion delay, and the spine and scan
       top's tree, or crossings fail hold                             inputs in section 11.2 have a minimum input delay of -15 ps, so the panel
                                                                      pads its own inputs for hold.
   6   Skew between ``clk`` and ``clk_lane`` at the panel pins        Budget of section 11.3, added to the panel's uncertainty and checked
       breaks crossings closed inside the panel                       against the top's tree.
   7   Each single-port macro is shared by a reader of fixed latency  The reader always wins and writers wait, in the order of the BCS Interface
       and writers                                                    Specification, section 10.4.
   8   The 64x256 has a pin on every M4 track of its edge             A keep-out of 3 um in front of the pins and the row register
                                                                      beyond it.
   9   The macros have a 50 ps hold time at every input               About 2,800 hold buffers per panel are counted in the placed size.
   10  An instance of the withdrawn 256x128 shape left in a netlist   The build reads only the stripped kit made by the kit set-up script, so
                                                                      such an instance fails the build.
   11  The top's logic column is 66 um wide and 454 um tall, so the   The top's clock tree stage halves tree nets with more than twelve buffer
       tree builder's level buffers stand far from their loads and    inputs, puts repeaters every 50 um on longer nets and panel tree branches,
       long clock nets exceed the kit's slew                          and stands a root buffer at the ``clk`` pin. An own check reads the slew
                                                                      at every clock tree pin (BCS Design Review, finding C10).
   === ============================================================== ==========================================================================

13 Verification and Results
===========================

A SystemVerilog reference model is written from the BCS Interface
Specification ahead of the RTL. The self-checking testbench of ``bcs_top``
compares every frame bit, latch pulse and register read with the model. Its
sustained run covers several slots with all panels enabled and AXI traffic,
reads the latency registers of all four panels after every symbol, and
reports the largest latency, the largest sweep length and the largest number
of cycles from a strobe to the last frame bit at the ports. The panel is
tested where it stands, by the top's testbench. Each finding of the BCS
Design Review names the test or run that covers it.

The sign-off targets of each level are given in the following table.

.. table:: Sign-off targets

   ================================ ================ ================
   Target                           ``bcs_panel``    ``bcs_top``
   ================================ ================ ================
   synthesized cells, at most       52,000           28,000
   die area, at most                16,500 um2       105,000 um2
   static IR drop, at most          0.5%             1.5%
   highest signal layer             M6               M7
   strobe to first weight           --               14 cycles
   sweep of 128 weights             --               32 cycles
   strobe to last frame bit         --               1,116 cycles
   ================================ ================ ================

The size limits are ceilings on the synthesized cell count, set at twice the
estimates of section 7 (26,000 placed cells a panel, 14,000 at the top),
because synthesis settings alone move the count by about half. The planned
sizes stay those estimates, and the table of targets and results in Meerane
BCS: Beam Command Sequencer, section Targets and Results, compares the placed
counts with them. The outlines are those of section 8.

The panel is tested where it stands, in the top's testbench, so the latency
targets are set on the top. The panel's die is 157.14 x 104.76 um
(16,462 um2), with a core of 15,783 um2 sized for 53% routed utilization
(section 8.2). The top's die is 227.34 x 454.68 um (103,367 um2), with the
four panels stacked with channels of 10.44 um (section 8.4).

A figure in this document that names a run was measured in that run. Every
other figure is a design value or an estimate. The main figures of every run
are collected in the BCS Runs table, and its run records give the rest.
