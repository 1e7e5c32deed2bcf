.. ===========================================================================
.. interface.rst : ports, registers and behaviour at the boundary
.. ===========================================================================

===========================
BCS Interface Specification
===========================

The beam command sequencer (BCS) turns a per-symbol beam schedule into weight
frames for 32 front-end chips on four antenna panels. This document gives what
is seen at the ports of ``bcs_top`` and ``bcs_panel`` and in the register map,
fully enough to verify the design from it. The architecture, floorplan and
clocking are in the BCS Design Specification.

1 Conventions
=============

Cycle numbers count core clock (``clk``) cycles. Cycle 0 of a symbol is the core
cycle in which ``tu_strobe`` is high at the input of ``bcs_top``, and edge n is
the rising edge of ``clk`` that ends cycle n-1. All multi-bit fields are two's
complement where called signed and unsigned otherwise. "Round" means round half
up, that is floor(x + 1/2). "Saturate to N bits" clamps a signed value to the
symmetric range [-(2^(N-1)-1), 2^(N-1)-1], so the code -2^(N-1) is never
produced. For the 6-bit weights of the design the range is [-31, +31].

2 Top-Level Ports
=================

The ``s_axi_`` inputs are sampled on the rising edge of ``s_axi_aclk``, and
the inputs marked "core" on the rising edge of ``clk``. The ports of
``bcs_top`` are listed in the following table.

.. list-table:: Ports of bcs_top
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - core and lane reset, active low (section 7)
   * - ``s_axi_aclk``
     - in
     - 1
     - AXI clock, 500 MHz, rising edges aligned with ``clk``
   * - ``s_axi_aresetn``
     - in
     - 1
     - AXI reset, active low (section 7)
   * - ``s_axi_aw*``
     - in/out
     - 
     - write address channel: ``awvalid``, ``awready``, ``awaddr[15:0]``, ``awprot[2:0]``
   * - ``s_axi_w*``
     - in/out
     - 
     - write data channel: ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``
   * - ``s_axi_b*``
     - in/out
     - 
     - write response: ``bvalid``, ``bready``, ``bresp[1:0]``
   * - ``s_axi_ar*``
     - in/out
     - 
     - read address channel: ``arvalid``, ``arready``, ``araddr[15:0]``, ``arprot[2:0]``
   * - ``s_axi_r*``
     - in/out
     - 
     - read data channel: ``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``
   * - ``tu_strobe``
     - in
     - 1
     - symbol strobe, one core cycle wide (core)
   * - ``tu_slot``
     - in
     - 1
     - marks the strobe of symbol 0 of a slot (core)
   * - ``tu_temp``
     - in
     - 10
     - die temperature code, unsigned (core)
   * - ``fe_data``
     - out
     - 32
     - serial data, chip 8p+c of panel p on bit 8p+c
   * - ``fe_clk``
     - out
     - 4
     - forwarded clock of panel p on bit p
   * - ``fe_latch``
     - out
     - 4
     - latch pulse of panel p on bit p
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, opens every clock gate and holds every SRAM enable inactive, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - test clocking, reset bypass and SRAM enable hold, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs


``tu_slot`` is read only in a cycle with ``tu_strobe`` high, and ``tu_temp``
only in the cycle of a strobe with ``tu_slot``. Strobes must be at least
64 core cycles apart. ``awprot`` and ``arprot`` are accepted and ignored.

3 Panel Ports
=============

``bcs_panel`` is the partition placed four times (``u_panel0`` to
``u_panel3``). The command, refresh, host and reset inputs are synchronous to
``clk`` and are launched by registers of the top placed next to the panel.
``scan_en`` and ``test_mode`` come from the top's ports through a buffer
tree. ``scan_in[7]`` and ``scan_out[7]`` are synchronous to ``clk_lane``, and
the other scan pins to ``clk``. The ports are listed in the following table.

.. list-table:: Ports of bcs_panel
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``clk_lane``
     - in
     - 1
     - lane clock, ``clk`` divided by 4 in the top
   * - ``rst_n``
     - in
     - 1
     - synchronous reset of the core and lane domains
   * - ``cmd_valid``
     - in
     - 1
     - one-cycle command strobe
   * - ``cmd_beam``
     - in
     - 5
     - beam index
   * - ``cmd_backoff``
     - in
     - 4
     - gain backoff, arithmetic right shift of 0 to 15
   * - ``cmd_sweep``
     - in
     - 1
     - 1: sweep and send frames; 0: swap only
   * - ``cmd_swap``
     - in
     - 1
     - make the shadow calibration set active
   * - ``cal_valid``
     - in
     - 1
     - one refresh pair is present
   * - ``cal_pair``
     - in
     - 6
     - pair number q
   * - ``cal_data``
     - in
     - 48
     - {odd chip {I,Q}, even chip {I,Q}}, 12-bit signed fields
   * - ``host_valid``
     - in
     - 1
     - one host write is present
   * - ``host_space``
     - in
     - 2
     - 0 panel register, 1 codebook, 2 calibration store
   * - ``host_addr``
     - in
     - 10
     - register index, or 64-bit word address in the window
   * - ``host_data``
     - in
     - 64
     - write data (registers use bits 31:0)
   * - ``stat_first``
     - out
     - 1
     - one-cycle pulse: first weights held by all eight serializers
   * - ``stat_last``
     - out
     - 1
     - one-cycle pulse: last weight of the sweep written
   * - ``stat_overrun``
     - out
     - 1
     - one-cycle pulse: a sweep command was dropped
   * - ``fe_data``
     - out
     - 8
     - serial data of chips 0 to 7
   * - ``fe_clk``
     - out
     - 1
     - forwarded clock
   * - ``fe_latch``
     - out
     - 1
     - latch pulse
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, opens every clock gate and holds every SRAM enable inactive
   * - ``test_mode``
     - in
     - 1
     - test mode, holds every SRAM enable inactive (0 in functional mode)
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs


A panel register write carries the register index (byte offset divided by 4)
in ``host_addr[3:0]``. A codebook write carries the word address w (0 to 1023)
and a calibration store write the word address 4r + j of word j of row r
(0 to 255). The top sends at most one host write every 8 core cycles and at
most one refresh pair per cycle.

4 Address Map
=============

The AXI4-Lite slave decodes a 16-bit byte address. Every access is a 32-bit
word; bits 1:0 of the address are ignored. The map is shown in the following
table.

.. list-table:: Address map
   :header-rows: 1

   * - Range
     - Content
     - Access
   * - 0x0000 - 0x00FF
     - top registers (section 5)
     - read/write
   * - 0x0100 - 0x01FF
     - panel registers, 0x40 per panel (section 6)
     - read/write
   * - 0x1000 - 0x17FF
     - schedule bank 0, 256 words of 64 bits
     - write only
   * - 0x1800 - 0x1FFF
     - schedule bank 1
     - write only
   * - 0x2000 - 0x27FF
     - calibration library T0, 256 words
     - write only
   * - 0x2800 - 0x2FFF
     - calibration library T1
     - write only
   * - 0x4000 - 0x5FFF
     - calibration store of panel p at 0x4000 + 0x800p, 256 words
     - write only
   * - 0x8000 - 0xFFFF
     - codebook of panel p at 0x8000 + 0x2000p, 1024 words
     - write only


Any address outside these ranges, and a register offset that the tables
below do not list, answers SLVERR to a read and to a write, and a write there
changes nothing. A read of a memory window answers SLVERR as well. A read
answered SLVERR returns ``rdata`` 0.

4.1 Memory Words
----------------

A 64-bit memory word at byte offset 8m of its window is written as two 32-bit
transfers: the low half (bits 31:0) at offset 8m, then the high half
(bits 63:32) at offset 8m + 4. The low half is held with its address, and a
valid bit, in the top. The high half commits the word when the held half is
valid and has the same window and word address. Both halves must have
``wstrb`` = 4'b1111. The outcomes are given in the following table.

.. list-table:: Memory word writes
   :header-rows: 1

   * - Transfer
     - Outcome
   * - low half, ``wstrb`` all ones
     - held (replacing any held half), OKAY
   * - high half matching the held half
     - word committed, held half cleared, OKAY
   * - high half with no held half, or another address
     - SLVERR, held half cleared, nothing written
   * - any half with ``wstrb`` not all ones
     - SLVERR, held half cleared, nothing written
   * - any access outside the memory windows, or any read
     - held half kept


Either reset clears the held half. The response to a committing write is sent
only after the word is written into the memory, or into the panel's host
buffer for panel memories.

4.2 Calibration Store Rows
--------------------------

The calibration store macro has no write mask, so a row is written whole. Rows
0 to 15 hold calibration set 0 and rows 16 to 31 set 1, row k of a set serving
weight index k. Row r of panel p is the four 64-bit words 4r to 4r + 3, and word j holds chips 2j
(bits 31:0) and 2j + 1 (bits 63:32), each as ``{8'b0, I[11:0], Q[11:0]}``.
The words must be committed in the order j = 0, 1, 2, 3 of one row and panel;
the fourth writes the row. A committed word that is not the next in this
order answers SLVERR and restarts the sequence (a word with j = 0 answers
OKAY and starts a new row). A write of either half to any calibration store
while ``CTRL.CAL_EN`` is 1 or ``STATUS.CAL_BUSY`` is 1 answers SLVERR, clears
the sequence and the held half, and changes nothing. A half that commits no
word leaves the sequence as it is, unless it is refused for CAL_EN or
CAL_BUSY, and so does a word committed to a schedule bank, a library point or
a codebook. Either reset clears the sequence.

4.3 Codebook Words
------------------

Word w (0 to 1023) of a panel's codebook window is weight row k = w[4:1] of
beam b = w[9:5], half h = w[0]. Bits 16i+15 to 16i hold ``{I[7:0], Q[7:0]}``
of chip 4h + i for channel 16(4h+i) + k, signed. The word is stored in bank
2k[0] + h at address {b, k[3:1]}.

4.4 Schedule Entries
--------------------

A schedule entry is 64 bits, with the 16 bits of panel p in bits 16p+15 to
16p. The fields of one panel are given in the following table.

.. list-table:: Schedule entry field of one panel
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 4:0
     - beam
     - beam index
   * - 8:5
     - backoff
     - arithmetic right shift of the corrected weight
   * - 14:9
     - reserved
     - written as 0, ignored
   * - 15
     - enable
     - 1: sweep this panel at this symbol


Symbol s of slot n of a bank is at word address 14n + s of that bank.

4.5 Calibration Library Words
-----------------------------

Word a of library point T0 (and likewise T1) is refresh pair q = a[5:0] of
panel p = a[7:6]. It holds the even chip 2q[1:0] in bits 31:0 and the odd chip
2q[1:0] + 1 in bits 63:32, each as ``{8'b0, I[11:0], Q[11:0]}``, for
calibration row q[5:2]. Bits 31:24 and 63:56 are ignored.

5 Top Registers
===============

All registers are 32 bits and reset by ``rst_n``. Bits not listed read 0 and
ignore writes. A write to a read-only register answers OKAY and changes
nothing, and register writes honour ``wstrb`` byte by byte. The top registers
are given in the following table.

.. list-table:: Top registers
   :header-rows: 1

   * - Offset
     - Name
     - Reset
     - Fields
   * - 0x000
     - ID
     - 0x42435301
     - read only
   * - 0x004
     - CTRL
     - 0
     - 0 RUN, 1 SWAP_REQ, 2 CAL_EN
   * - 0x008
     - STATUS
     - 0
     - 0 RUNNING, 1 ACTIVE_BANK, 2 SWAP_PENDING, 3 SLOT_ERR, 4 CAL_SET, 5 CAL_BUSY, 6 CAL_SWAP_PENDING, 11:8 OVERRUN[3:0]
   * - 0x00C
     - SCHED_LEN
     - 0x0101
     - 4:0 LEN0, 12:8 LEN1 (slots, 1 to 18)
   * - 0x010
     - CAL_T0
     - 0
     - 9:0 temperature code of library point T0
   * - 0x014
     - CAL_SLOPE
     - 0
     - 16:0 unsigned Q1.16 fraction per temperature code
   * - 0x018
     - POSITION
     - 0
     - read only: 3:0 symbol, 12:8 slot, 16 bank of the last command
   * - 0x040
     - LAT_LAST0
     - 0
     - read only: 7:0 latency of panel 0 at its last sweep
   * - 0x044
     - LAT_MAX0
     - 0
     - 7:0 largest latency of panel 0; any write clears it
   * - 0x048
     - SWEEP_LAST0
     - 0
     - read only: 7:0 sweep length of panel 0 at its last sweep
   * - 0x04C
     - SWEEP_MAX0
     - 0
     - 7:0 largest sweep length of panel 0; any write clears it
   * - 0x050
     - ...
     - 
     - the same four registers of panel 1, then 0x060 panel 2, 0x070 panel 3


CTRL.RUN
   Takes effect at the next strobe with ``tu_slot``. STATUS.RUNNING shows the
   effective state. While RUNNING is 1 every strobe issues commands (section 8).
SWAP_REQ
   Writing 1 requests a schedule bank swap at the next slot wrap; writing 0
   withdraws a request that has not yet taken effect. It reads as
   STATUS.SWAP_PENDING and clears when the swap happens.
CAL_EN
   Enables the calibration refresh (section 9). Writing 0 stops a pass in
   progress and cancels a pending calibration swap.
STATUS.SLOT_ERR, OVERRUN
   Sticky. Writing 1 to a bit clears it; writing 0 leaves it. The other STATUS
   bits are read only.
SCHED_LEN
   A write whose LEN0 or LEN1 lies outside 1 to 18 answers SLVERR and changes
   nothing. The range is checked on the value after the byte strobes are
   applied.
   The length of the active bank is read at each slot wrap, so a new length of
   the inactive bank applies from the first slot after a swap.
CAL_SLOPE
   f = clamp((``tu_temp`` - CAL_T0) x CAL_SLOPE, 0, 1), held in Q1.16, so that
   1.0 is exactly representable.

The latency and sweep registers are described in section 10.

6 Panel Registers
=================

Panel p's registers lie at 0x100 + 0x40p. The top keeps the readable copy of
each and forwards every write to its panel. They are given in the following
table.

.. list-table:: Panel registers
   :header-rows: 1

   * - Offset
     - Name
     - Reset
     - Fields
   * - 0x00
     - CHIP_ADDR_LO
     - 0x03020100
     - chip address byte of chip c in bits 8c+7:8c, chips 0 to 3
   * - 0x04
     - CHIP_ADDR_HI
     - 0x07060504
     - chips 4 to 7 in bits 8(c-4)+7:8(c-4)
   * - 0x08
     - REG_BASE_LO
     - 0
     - register base byte of chips 0 to 3
   * - 0x0C
     - REG_BASE_HI
     - 0
     - register base byte of chips 4 to 7
   * - 0x10
     - LATCH_OFFSET
     - 240
     - 9:0 latch offset in lane cycles, 217 to 1023


A write of LATCH_OFFSET below 217 answers SLVERR and changes nothing. The
range is checked on the value after the byte strobes are applied. A panel
register write reaches its panel before its response is sent. The panel
samples all five registers at the start of each frame, so a write during a
frame applies from the next frame.

7 Clocks, Resets and Modes
==========================

7.1 Clocks
----------

``clk`` and ``s_axi_aclk`` come from one PLL with rising edges aligned, so the
two domains are synchronous and no synchronizer stands between them. The lane
clock ``clk_lane`` is ``clk`` divided by 4 in the top and drives every panel.
Its rising edges fall on rising edges of ``clk``. ``fe_clk`` of a panel is
``clk_lane`` inverted and gated: it has exactly one rising edge in the middle
of each lane cycle that carries a frame bit, 216 per frame, and is low
otherwise. The front-end chip samples ``fe_data`` on the rising edge of
``fe_clk``. ``fe_data`` changes on rising edges of ``clk_lane``, half a lane
period (2 ns) before that sampling edge. ``fe_latch`` also changes on rising
edges of ``clk_lane``, and its pulse lies in a lane cycle without an
``fe_clk`` edge (section 10.3).

7.2 Resets
----------

Both resets are active low and asynchronous at their pins. Each is synchronized
in assertion and release by two flip-flops in its own domain, and only the
synchronized signal resets logic, so every flip-flop of a domain enters and
leaves reset on the same clock edge. Both clocks must run while a reset is
applied. The effect of each reset is given in the following table.

.. list-table:: Reset effects
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n``
     - 4 ``clk`` cycles
     - core and lane domains of the top and every panel. The AXI slave refuses new transfers and answers SLVERR to each transfer whose turn comes while the core is in reset.
   * - ``s_axi_aresetn``
     - 4 ``s_axi_aclk`` cycles
     - AXI slave only; clears the held half of a memory word and the calibration row sequence


After ``rst_n`` is synchronized low, the core reset stays asserted while it is
low and for 16 core cycles after its synchronized release. The lane clock
keeps running during reset. On the first cycle after the synchronized release
the lane divider is set to a fixed phase, and the lane domain then sees at
least three lane clock edges before its reset ends. Memories keep their
contents through both resets.

Below, A is the first ``clk`` edge that samples ``rst_n`` low and R the
first that samples it high. The core reset acts from edge A + 4, and the core
leaves reset 18 core cycles after R (two synchronizer stages and 16 more
cycles). While the core is in reset the walker ignores strobes and each panel
ignores its inputs.

Every lane-domain output (``fe_clk``, ``fe_data`` and ``fe_latch``) is low
from edge A + 13 at the latest, at every reset length from the minimum up and
at every divider phase, and stays low until the first frame after the reset.
Each panel takes its reset into the lane domain at the first ``clk_lane``
edge from edge A + 4 on, and its lane flops are reset at the next
``clk_lane`` edge. Without the phase load these two edges come by edge A + 11.
The load at edge R + 2 can lengthen one lane period to 5 or 6 core cycles,
which delays the second edge to A + 13 at R = A + 5 and at R = A + 9.
Before then the frame that the reset cuts can carry one lane cycle of 3, 5 or
6 core cycles: of 3 at R = A + 4 to A + 6, in which ``fe_clk`` is low for one
core cycle and ``fe_data`` can change 1 ns before an ``fe_clk`` rise, of 5 at
R = A + 4 to A + 8 and of 6 at R = A + 4 to A + 9, in which ``fe_clk`` is
high for 3 or 4 core cycles. That frame is never followed by a latch pulse.
At the minimum length (R = A + 4) the outputs are low from edge A + 12 at the
latest, after ``rst_n`` has risen. A reset with R at least A + 12 clears
them while ``rst_n`` is still low, and a shorter one can clear them after it
has risen.

The AXI slave sees the synchronized ``rst_n`` fall two cycles before the core.
It holds ``awready``, ``wready`` and ``arready`` low from the first
``s_axi_aclk`` edge after edge A + 1, so the last handshake is at edge A + 2
or A + 3, and it accepts transfers again at most 4 core cycles after the core
leaves reset. A transfer presented in between waits, and is accepted then.
The slave holds at most one write and one read and passes them to the core
one at a time. Every transfer whose turn comes from edge A + 2 until the core
leaves reset is answered SLVERR, whether the slave held it already or
accepted it up to edge A + 3, and one that had reached the core may have taken
effect. A transfer whose response the slave or the core had already
formed keeps it, and one whose turn comes after the core has left reset is
served normally.

The ``s_axi_aclk`` edges that sample ``s_axi_aresetn`` at a new level are
counted from 1. From the third edge that samples it low until its release,
the slave holds every ready and valid output low. Every transfer that the
slave holds then is dropped without a response, also one whose address or
data handshake fell on one of the first three edges. A request that had
already reached the core still completes there, but its response is not
sent. After the release the ready outputs can be high from the third edge
that samples ``s_axi_aresetn`` high, so a transfer presented at once
completes its handshake at the fourth edge.

A calibration library write that ``rst_n`` ends is written whole or not at
all, and no other library word changes. A write that waits for a refresh pass
(section 9) is made in cycle 384 of the symbol whose strobe started the pass,
right after the last read of the pass. It is written if A is edge 381 of
that symbol or later, and it is lost if A is earlier. This holds whether the
write is answered SLVERR or its response was dropped by ``s_axi_aresetn``, so
an SLVERR response does not tell whether the word was written.

7.3 Modes
---------

In functional mode ``test_mode`` and ``scan_en`` are 0. In shift mode both are
1: every clock port runs at 100 MHz, ``clk_lane`` is ``clk`` through a clock
multiplexer, the reset synchronizers are bypassed and every clock gate is open.

Every SRAM has its chip enable and write enable held inactive while
``test_mode`` or ``scan_en`` is 1, so no memory is read or written in test
mode, in shift or capture. Memory contents are kept through test mode when
it ends under reset: ``scan_en`` falls, ``rst_n`` and ``s_axi_aresetn`` are
held low for at least 4 cycles of each clock while ``test_mode`` is still 1,
so that through the bypassed synchronizers every register with a reset is
reset at once, and only then does ``test_mode`` fall. The ``clk`` edges after ``test_mode`` falls
without such a reset clock the memories from whatever the scan registers
hold, and can write any word.

The state of every register is undefined after test mode. Functional
operation resumes only after ``rst_n`` has been applied, and software then
writes every register again.

8 Schedule Walker
=================

The walker keeps a symbol counter s (0 to 13), a slot counter n and the active
bank. Reset sets s to 13, so the first strobe with ``tu_slot`` after a reset
is aligned. At each strobe the symbol counter becomes 0 if ``tu_slot`` is 1, and
s + 1 otherwise, wrapping from 13 to 0. A strobe with ``tu_slot`` when s is not
13, and a wrap from 13 without ``tu_slot``, set STATUS.SLOT_ERR. Each time the
symbol counter becomes 0 the slot counter advances, wrapping from the active
bank's length minus 1 to 0. At that wrap the other bank becomes active if
SWAP_REQ is set, and the new slot 0 is read from it. When RUN takes effect at a
strobe with ``tu_slot``, that strobe reads slot 0, symbol 0 of the active bank
and takes that bank's length. It is not a slot wrap and never swaps the bank,
so a pending swap waits for the next wrap. When RUN is cleared, the strobe
with ``tu_slot`` at which it takes effect and every later one issue no
command. While RUNNING is 0 the symbol and slot counters still follow the
strobes, and a requested bank swap still happens at a slot wrap.

While RUNNING is 1, each strobe reads entry 14n + s of the active bank. For each
panel whose enable bit is 1 it sends a command with that beam and backoff and
``cmd_sweep`` = 1. At symbol 0 every panel receives a command, with
``cmd_sweep`` = 0 for a disabled panel, and ``cmd_swap`` = 1 on all four if a
calibration swap is pending (section 9). The commands leave the top at edge 3.

A host write to a schedule bank in the cycle in which the walker reads that
bank waits one cycle. The walker reads the entry as it was before the write.

9 Calibration Refresh
=====================

A strobe with ``tu_slot`` starts a pass if CTRL.CAL_EN is 1 in cycle 1 of
its symbol and stays 1 until the pass starts. The temperature code is sampled
with that strobe, and the fraction f (section 5) is formed from CAL_T0 and
CAL_SLOPE as they are in cycle 1. The pass starts 128 core cycles after the
strobe, after every sweep of the symbol. In each of 256 cycles it reads word
a = 0 to 255 of both library points, word a in cycle 128 + a, and sends panel
a[7:6] pair a[5:0], with c = c0 + round(f x (c1 - c0)) for the I and Q field
of both chips, where c0 and c1 are the signed 12-bit fields of T0 and T1. The
result lies between c0 and c1, so no saturation is needed. A strobe with
``tu_slot`` while a pass waits or runs moves the start to 128 cycles after
that strobe, and a pass still running then starts again from pair 0 with the
new f.

Pair q goes to the shadow set of the panel, row q[5:2], chips 2q[1:0] and
2q[1:0] + 1. A row of the shadow set is written whole when its fourth pair
arrives, and the pairs of a row whose fourth pair never arrives are never
written. When a pass has sent all 256 pairs, STATUS.CAL_SWAP_PENDING is set
and the next command with symbol 0 carries ``cmd_swap`` to all four panels.
CAL_SWAP_PENDING clears when that command is sent, at edge 3. A panel toggles
its active set when it registers ``cmd_swap``, also when it drops that
command's sweep, and STATUS.CAL_SET follows. A pass that starts clears
CAL_SWAP_PENDING, so that a swap never makes a partly rewritten set active.
The flag is set again when that pass completes.

Clearing CAL_EN stops the pass. If the write that clears it takes effect at
edge E of the symbol whose strobe started the pass, so that CAL_EN is 0 from
cycle E on, no library word is read from cycle E on, and the pairs of the
words read in cycles E - 4 to E - 1 are discarded in the interpolation
pipeline. The pairs of words read in cycle E - 5 or earlier reach their
panels. Row r of panel p, whose last pair is word 64p + 4r + 3, is therefore
written if E is edge 136 + 64p + 4r or later. A sweep read can delay that
write but never cancels it. At an earlier E the row keeps its old contents.

STATUS.CAL_BUSY is 1 from the start of a pass until 16 cycles after its last
pair is sent or it is stopped. The library is read only by the refresh: a host
write to the library during a pass waits until the pass ends, and the pass
reads the old contents.

``rst_n`` stops a pass, and set 0 is active after the reset, even if the pass
was rewriting it. Row r of panel p, whose last pair is word 64p + 4r + 3, is
written if that word was read in cycle A - 6 or earlier, that is if A
(section 7.2) is edge 137 + 64p + 4r of the symbol whose strobe started the
pass or later. If A is edge 136 + 64p + 4r, the row is written unless a sweep
read of that panel's calibration store takes the macro in cycle A + 3. At an
earlier A the row keeps its old contents.

10 Panel Operation
==================

10.1 Sweep and Latency
----------------------

A panel accepts a command with ``cmd_sweep`` = 1 if the latch pulse of its
previous frame rose at edge 3 of the command's symbol or earlier, or if the
panel has sent no frame since reset. Otherwise it drops the sweep (also for a
pulse that rises at edge 4), sets STATUS.OVERRUN of that panel through
``stat_overrun``, and lets the frame in flight complete. An accepted command
reads the 16 rows of its beam from the codebook and the active calibration
set, and corrects the 128 weights in ceil(128 / LANES) cycles, where LANES,
the lane count of every panel, is the package constant ``bcs_lane_pkg::LANES``
and is 4. The sweep uses the calibration set that is active when it starts.

The latency of a panel is the edge at which the last of its eight serializers
holds its first corrected weight. At LANES = 4 it is edge 12: chips 0 to 3 are
written at edge 11 and chips 4 to 7 at edge 12. The sweep length is the number
of cycles from the first weight write to the last, inclusive (32 at
LANES = 4). LAT_LAST and SWEEP_LAST of a panel are updated at each accepted
sweep, and LAT_MAX and SWEEP_MAX hold their largest values.

10.2 Lane Arithmetic
--------------------

For chip c and channel k the lane takes the weight w = wI + j wQ (8-bit signed,
Q1.7) and the correction g = gI + j gQ (12-bit signed, Q2.10), and forms

   pI = wI gI - wQ gQ,   pQ = wI gQ + wQ gI   (21-bit signed, Q4.17)

   yI = saturate6(floor((pI + 2^(11+b)) / 2^(12+b)))

and yQ likewise, with backoff b from 0 to 15. The result is 6-bit signed
(Q1.5), and yI and yQ each lie in [-31, +31]. A rounded value of exactly -32,
and every value below it, gives -31 (6'h21), so no weight field is ever
6'b100000. Releases up to 1.2 clamp to -32 (6'h20) instead. Because the range
is symmetric, every weight word has a negation that can be represented, as a
180 degree turn of a beam or a conjugate needs, and a saturated weight keeps
the symmetry of its quadrant. For example, a weight saturated in the second
quadrant is (-31, +31) at 135 degrees, not (-32, +31) at 135.9 degrees.

The weight word of the frame is ``{yI[5:0], yQ[5:0]}``.

10.3 Frame
----------

Each chip's frame is 216 bits, sent MSB first: chip address byte, register
base byte, the 16 weight words for k = 0 to 15, and a CRC-8 of the first
208 bits (polynomial x^8 + x^2 + x + 1, initial value 0, no final XOR, MSB
first). The frame starts at the first ``clk_lane`` edge after the command is
registered in the panel: from that edge ``fe_data`` carries bit 0 for one lane
cycle, then bit 1, and so on. ``fe_clk`` rises in the middle of each of these
216 lane cycles. ``fe_latch`` is high for exactly one lane cycle, starting
LATCH_OFFSET lane cycles after the frame start. Because LATCH_OFFSET is at
least 217, that cycle lies after the last frame bit, and the next frame can
start only after it. Outside a frame ``fe_data`` is 0 and ``fe_clk`` is low,
and ``fe_latch`` is 0 except for its pulse. All eight chips of a panel share
the frame timing.

10.4 Shared Memories
--------------------

Each macro is shared by a reader of fixed latency and writers that wait. The
order at each is given in the following table.

.. list-table:: Order at shared memories
   :header-rows: 1

   * - Memory
     - Requests that can meet
     - Outcome
   * - schedule bank
     - walker read, host write
     - walker first; write one cycle later
   * - calibration library
     - refresh read, host write
     - refresh first; write after the pass
   * - calibration store
     - sweep read, refresh row, host row
     - sweep first; then the older of the two writes
   * - codebook bank
     - sweep read, host write
     - sweep first; write in the next free cycle


A write that waits is committed before the next write of its kind can arrive,
and a read in the same cycle returns the old contents.
