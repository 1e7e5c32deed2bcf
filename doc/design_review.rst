.. ===========================================================================
.. design_review.rst : review findings, fixes and coverage
.. ===========================================================================

==================
BCS Design Review
==================

1 Findings
==========

The BCS architecture was checked against its requirements before design work
began, by working concrete cases through it and recomputing its budgets. Each
fault below is shown by a failing case. Findings R1 to R11 and the note N1 on
the SRAM models come from the first check, and S1 to S6 from the second. Every
fix is now part of the BCS Interface Specification or the BCS Design
Specification. The findings C1 to C11 made while closing the design are in
section 3, the limits changed then in section 4, and the findings G1 to G4 on
the clock gating of both levels in section 5. A finding is rated high
where the design would fail its function or sign-off, medium where a
particular sequence gives a wrong result or a figure that cannot be trusted,
and low where nothing fails but the repository is harder to keep correct. The
findings are listed in the following table.

.. table:: Findings

   ==== ============================================== ========= ============================================ ============================================
   No   Failing case                                   Severity  Fix                                          Covered by
   ==== ============================================== ========= ============================================ ============================================
   R1   The symbol-0 entry clears panel 2's enable     high      Every panel receives a command at symbol 0,  A panel disabled at symbol 0, and an overrun
        bit. The swap flag travelled only on commands            with its sweep suppressed when disabled, and at symbol 0, each followed by a check that
        to enabled panels, so panel 2 never swapped              a panel applies the swap even when it drops  the next slot's frames use the new
        and kept its power-on corrections. A symbol-0            the sweep.                                   corrections.
        command dropped as an overrun lost the swap in
        the same way.

   R2   The calibration store has no write mask, so    high      A row is written whole as four words in      Rows written word by word with all eight
        committing one 64-bit host word wrote the                order, and the fourth commits it. A word out chips checked in the frames, one word out of
        whole 256-bit row and lost the other six                 of order answers SLVERR. The store refuses   order, and one write during a refresh.
        chips' corrections. A read-modify-write could            host writes while the refresh is enabled or
        also undo a refresh row written in between.              busy.

   R3   At LANES = 4 the calibration macro is read     medium    The calibration row is registered at edge 7  Distinct corrections for every chip and row,
        every other cycle. Without a row register                beside the codebook row.                     checked in every frame.
        chips 4 to 7 took the next row's correction.

   R4   A latency monitor counting from the sampling   medium    The monitor counts in the edge numbers of    The sustained run asserts the exact latency
        edge read 11 for a true 12, so a slip to 15 at           the latency budget, from cycle 0.            on every panel and symbol.
        LANES = 2 would read 14 and pass.

   R5   A fraction f clamped to 1.0 is 0x10000, which  medium    f is held in Q1.16.                          Temperature codes below T0, at T0, between
        a Q0.16 field holds as 0, so above T1 every                                                           the points, at T1 and above T1.
        channel fell back to its T0 correction.

   R6   The core reset held the divider, so            high      The divider keeps running during reset, and  A reset in mid-frame at each divider phase,
        ``clk_lane`` stopped and no lane flop saw                the lane reset lasts 16 cycles beyond the    and the four-state simulation showing every
        reset. After a reset in mid-frame the                    synchronized release. S6 completes this fix. ``fe_`` output known after reset.
        serializer finished the old frame and could
        latch it.

   R7   A low half of word A, then an AXI reset or a   medium    The held half carries its word address and a One case for each of these sequences.
        write elsewhere, then the high half of word B            valid bit that either reset clears. Only a
        committed a mixed word with OKAY. A write                matching high half commits, anything else
        waiting behind a refresh at a core reset was             answers SLVERR, and a transfer whose turn
        lost while answered OKAY, or never answered.             comes while the core is in reset is answered
                                                                 SLVERR.

   R8   With one length register, shortening it below  medium    The schedule is kept in slots with a length  The inactive bank's length changed and
        the current pointer ran the walker through               per bank, read at each slot wrap. The symbol swapped while running, one strobe dropped,
        unwritten entries and delayed the swap by most           counter realigns at every ``tu_slot`` and a  and one early ``tu_slot``.
        of the schedule. A missed strobe shifted every           sticky SLOT_ERR records a misaligned one.
        later entry without a flag.

   R9   Codebook pairs flush north and south take 2 x  high      The calibration macro lies east of the pairs The first placed floorplan, its picture and
        42 um of a 107 um panel, which left 23 um for            at mid-height with its pins east. The gap    the floorplan check of the flow in CI.
        the 46.8 um calibration macro between them.              between the pairs holds the spine pins and
                                                                 input registers.

   R10  Choosing LANES by the synthesized count        high      LANES is chosen from the first synthesis and A run record with the synthesized and placed
        (21,000) picks 6. Hold, scan and repair                  the growth measured at the first placement,  counts of each LANES value considered.
        buffers then take the panel past 30,000 placed           against the placed 26,000. The outline
        cells and the block to 130,000 or more against           follows from the first placed cell area.
        118,000, and an outline sized for it is used
        to about 47% (estimate).

   R11  The panel alone reads about 0.2% of IR drop,   medium    The 2% limit is shared as 0.5% in the panel  Static IR drop at both levels in the first
        while the top, fed at bump sites and carrying            and 1.5% in the top, and the top is fed at   full run.
        about 1.3 W/mm2 under the panel column, reads            bump sites on M9.
        about 1.05% against a 1.0% share (estimate).

   N1   The kit's model of the 256x64 merges a write   medium    The project keeps its own behavioural models A schedule entry and a codebook word
        into the old word and drives unknown read data           of both macros behind the wrappers, with     rewritten with values that clear bits.
        while idle, and the 64x256 has no model, so              whole-word writes and a read of the old
        writes that clear bits could not be simulated            word.
        correctly.

   S1   With ``fe_clk`` running freely a chip sees     high      ``fe_clk`` is gated so that it has exactly   The bench counts ``fe_clk`` edges in every
        only data, clock and latch. At latch offset              216 rising edges per frame and none while    frame and between frames, and its chip
        217 it shifts 216 frame bits and one idle 0              idle or in reset.                            model, which sees only the ``fe_`` pins,
        before ``fe_latch``, so the first bit is lost                                                         decodes every frame at offsets 217 and 270.
        (54 bits at offset 270). Frames lie 279 or 280
        lane cycles apart, idle looks like leading
        address zeros, and the CRC with initial value
        0 passes a frame shifted by a leading 0.

   S2   The panel is closed with 8 ps of hold          high      A skew budget of 50 ps between ``clk`` and   The panel's functional constraints, the
        uncertainty on its ``clk`` to ``clk_lane``               ``clk_lane`` at the panel pins, OCV          top's skew check at all four panels and the
        crossings, while in the top ``clk_lane``                 included, is added to the panel's            flat timing run across both levels.
        passes the divider register, a buffer and a              uncertainty between the two clocks and
        multiplexer. With 300 ps branches, 5% OCV on             checked against the top's tree at all four
        one adds 15 ps of skew, so a crossing closed             panels.
        at zero slack fails hold after the panel is
        frozen.

   S3   ``s_axi_aresetn`` falls just before an edge of high      Both resets are synchronized in assertion    Each reset applied alone in every cycle of a
        ``clk_axi`` while a write is passing to the              and release by two flops in their own        write and of a read, with a check that only
        registers. Passed on asynchronously it is                domain, and only that output resets logic.   completed transfers change state, and an
        plain data to synchronous-reset flops, so some           The minimum reset lengths include the added  access in the first cycle after each reset.
        clear on one edge and some on the next. With             delay.
        the address cleared and the request still set,
        the core performs a write to address 0.

   S4   Set 0 is active, set 1 is filled and a swap is medium    Clearing CAL_EN stops the pass and cancels a Refresh disabled with a swap pending, then
        pending when software disables the refresh and           pending swap. Host writes to the store       CAL_SET and the frames checked after the
        writes rows 0 to 15. Whether the swap still              answer SLVERR until STATUS.CAL_BUSY clears,  next symbol 0. Refresh disabled in mid-pass,
        happens was open and no status showed the                and STATUS.CAL_SET shows the active set.     with SLVERR checked until CAL_BUSY clears
        active set. A pass stopped in mid-run could                                                           and the host's rows then checked in the
        still overwrite rows the host had just written                                                        frames.
        with OKAY.

   S5   The latch offset is 270 and the lane count has high      The panel samples the latch offset, chip     LATCH_OFFSET lowered below the current
        reached 240 when the host writes 220. A direct           address and register base bytes at frame     count, and chip address bytes rewritten, in
        comparison has already passed 220, so the                start, and a write applies from the next     mid-frame, with the old values checked in
        latch pulse is never sent and every later                frame.                                       that frame, the new ones in the next, and no
        command is dropped as an overrun until reset.                                                         overrun.

   S6   ``rst_n`` falls while ``fe_latch`` is high.    high      The divider keeps running during reset and   In the testbench, resets of 24 and of 4
        With the divider held in reset ``clk_lane``              is loaded with a fixed phase on the first    cycles in mid-frame and with ``fe_latch``
        stops, so the synchronous-reset ``fe_latch``             cycle after the synchronized release. Every  high at each divider phase, checking every
        flop stays high for the whole reset and is               lane output is low by edge A + 13 at every   ``fe_`` output low from edge A + 16, three
        unknown at power-up, and the chips can apply             reset length. After a reset shorter than 12  cycles after the bound. The four-state
        random weights. An asynchronous divider clear            cycles that can be later than the rise of    simulation checks every output after reset.
        can also cut a ``clk_lane`` high phase to 0.2            ``rst_n``.
        ns.
   ==== ============================================== ========= ============================================ ============================================

2 Coverage
==========

Each case in the last column is a directed case of the top-level testbench,
a timing check or a layout run. Cases of the testbench run against the
reference model, and a case that fails stays in the testbench as a listed
miss. The results of the runs are recorded in the BCS Runs table and its run
records. Runs are named with the word run, as in run R2, and a bare name such
as R2 is a finding.

The runs and checks that hold each case are given in the following table,
with their state at run R5 (commit 53d7558) unless another run is named.

.. list-table:: Runs and checks of each finding
   :header-rows: 1

   * - No
     - Run or check
     - State
   * - R1
     - ``+test=swap``
     - passes
   * - R2
     - ``+test=calstore``, ``+test=swap``
     - passes
   * - R3
     - ``+test=calstore``
     - passes
   * - R4
     - ``+test=workload`` (latency 12 asserted on every panel and symbol)
     - passes
   * - R5
     - ``+test=temperature``
     - passes
   * - R6
     - ``+test=lanephase``; four-state simulation (``make four-state``)
     - bench passes. The four-state simulation of the RTL passes in runs R2
       and R5 and was not run on the final netlist.
   * - R7
     - ``+test=registers``, ``+test=resets`` at three seeds
     - passes
   * - R8
     - ``+test=schedule``
     - passes
   * - R9
     - floorplan check in CI, run P2
     - passes
   * - R10
     - run record of the panel's placement and LANES
     - LANES = 4, 26,997 placed cells (run P2)
   * - R11
     - ``ir`` of the full sign-off run at both levels
     - passes: panel 0.369% of 0.5% (run R5), top 1.07% of 1.5% (run R2).
       The top's ``ir`` check passes in run R5, where its figure was not read.
   * - N1
     - ``+test=registers`` (rewrites that clear bits)
     - passes
   * - S1
     - every run (216 ``fe_clk`` edges per frame, none between frames)
     - passes
   * - S2
     - panel functional constraints (50 ps budget); flat timing at all four
       panels (``make sta-flat``)
     - constraints in place; flat timing passes on the layouts of runs S8
       and R2 (the latter read with the flat script of 3f59197), after run
       R2's own step had failed at 53.9 ps, and the skew passes in both
       modes in run R5
   * - S3
     - ``+test=resets`` at three seeds
     - passes
   * - S4
     - ``+test=swap``
     - passes
   * - S5
     - ``+test=schedule``
     - passes
   * - S6
     - ``+test=lanephase`` (a reset with ``fe_latch`` high at each divider
       phase); four-state simulation (every output from the cycle in which the
       core leaves reset, after the power-up reset)
     - bench passes. The four-state simulation of the RTL passes in runs R2
       and R5 and was not run on the final netlist.

3 Closure Findings
==================

The findings below were made while closing the design, on the layouts of
runs R1 to R5, P3 and S8 and on the repository's flow, and closed in run R6,
except C10 and C11, which were made on the layouts of the release run R7 and
closed in run R8. Each has its failing case, its fix, the test or run that
covers it and the commit and run that close it. They are listed in the
following table.

.. list-table:: Closure findings
   :header-rows: 1

   * - No
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Closed by
   * - C1
     - In the panel that ``make signoff`` built in runs R1 and R2, the clock port's
       buffer drove the wires to both roots of the ``clk`` tree, 70 and 95 um
       away and about 170 um together. The panel's own clock-slew check read
       81.3 ps at TT at ``clkbuf_regs_0_/A`` against the kit's 60 ps (78.3 ps
       in run P3), so ``make signoff`` failed.
     - high
     - The clock tree stage places a repeater half way to every tree root
       that lies more than 30 um from its driver, on both ``clk`` roots and
       on the ``clk_lane`` root. Run R4 then failed at the frame buffer's
       registers (88.7 ps at TT), whose clock gates the placer had left up to
       58 um away, so each of those gates is moved to the centre of its
       registers before the tree is built.
     - own check ``clock-slew-panel`` at every tree pin, in both modes and at
       every corner
     - commits 2ac90de and 53d7558; run R5 (42.0 ps at the worst tree pin and 43.4 ps at the worst register pin at TT, 62.1 and 63.0 ps at SS), run R6 (41.8 and 43.3 ps at TT, 61.9 and 62.8 ps at SS)
   * - C2
     - Flat timing of run S8 held by 0.0 ps at FF
       (``u_panel2/u_panel_in/latch_offset[1]``), so a rebuild that moved
       that path by a picosecond would fail. The top's hold ECO worked
       against the panel's timing view, which passed paths into panel 2 that
       flat timing of the same layout missed by up to 3.4 ps (run S7), and a
       12 ps pad at the panel pins made up for it.
     - high
     - The ECO chooses its Vt swaps from flat timing, on the top's netlist
       with the four routed panels' netlists and both levels' parasitics, in
       each mode, at a uniform margin of 3 ps, and the pad goes. Only the
       top's own cells can be swapped, so a path with no swappable top cell
       cannot be fixed this way, and a hold miss on it stays a failure of
       flat timing. The panel's minimum input delay on its spine and scan
       inputs is set to -15 ps (b8f449f), so that the panel pads its own
       inputs.
     - flat timing (``make sta-flat``) in both modes at SS and FF; the top's
       slack check
     - commits c44fd1f, 00c8619 and b8f449f; run R6 (before the ECO 4
       endpoints under 3 ps at FF, the worst at -0.1 ps, against 21 down to
       -7.1 ps in run R5; after three RVT swaps flat hold +3.3 ps at FF in
       both modes)
   * - C3
     - A shift loads scan data into the registers that drive the SRAMs'
       enables, addresses and data, so all 24 macros were read and written at
       random addresses at the shift rate, and every memory lost its contents
       in test mode.
     - medium
     - Each SRAM wrapper holds the macro's chip enable and write enable
       inactive while ``scan_en`` or ``test_mode`` is 1 (f71ed32, 955b7c7).
       Gating on ``scan_en`` alone failed the gate-level bench of run R3:
       the inverting chains left the registers in no reset state after the
       shift, and the ``clk`` edges before the reset took effect wrote the
       codebook. Test mode now ends with a capture phase under both resets,
       which the bypassed synchronizers apply at once. The BCS Interface
       Specification, section 7.3, gives that sequence.
     - ``+test=lanephase``, at RTL and on both levels' netlists: memories
       loaded, the bus writing the inverse of loaded words in a capture
       phase and during a 2,500-cycle shift, the exit under reset, and
       every loaded word then read back through the frames
     - commits f71ed32 and 955b7c7; run R5 (gate-level ``lanephase`` passes on both levels)
   * - C4
     - ``bcs_latmon`` had its own LANES, which had to equal the panels'. A
       build that set LANES = 2 on the panels alone would leave the monitor
       adding two write steps instead of four, so SWEEP_LAST and SWEEP_MAX
       would read 62 for a sweep of 64 cycles.
     - medium
     - LANES is one package constant, ``bcs_lane_pkg::LANES``, which the
       panel and the latency monitor both take (BCS Design Specification,
       section 7). It is not a parameter of ``bcs_top``, because the
       hardened panel must be instantiated without a parameter override,
       which the sign-off command's design check refuses.
     - one definition left in the RTL; ``+test=workload`` checks the sweep
       of 32 cycles at LANES = 4
     - commit f71ed32; run R5
   * - C5
     - A calibration library write waiting for a refresh pass when ``rst_n``
       falls could land or be lost, and the specification did not say which,
       so the testbench could not check that word. An SLVERR answer does not
       tell either.
     - medium
     - The BCS Interface Specification, section 7.2, states the outcome. The
       word is written whole or not at all, in cycle 384 of the symbol whose
       strobe started the pass, and it lands if the first ``clk`` edge that
       samples ``rst_n`` low is edge 381 or later.
     - ``+test=temperature``: ``rst_n`` at several offsets around the end
       of a pass with a library write waiting, among them first low samples
       at edges 381 and 380
     - commit f71ed32; run R5
   * - C6
     - The Liberty loading of each corner stood in every stage, view and
       check script, the top's three back-end stages began with the same
       54-line preamble, the panel's 88 ps lane-to-core hold budget was typed
       again beside the constraint files, and flat timing named the clock
       split point by instance. A change to one copy would leave the others
       behind with no check failing.
     - low
     - ``corner_libs.tcl`` loads one corner's Liberty for every script,
       ``top_open.tcl`` opens the top for its back-end stages, the budget is
       summed from the constraint files, and the split point is found by
       walking both clocks back to the ``clk`` port. Timing reports and
       written constraints are identical before and after on the databases
       of the working build (no run record).
     - the final ``make signoff``, which builds every stage with them
     - commits 2a8ab2a and c44fd1f; run R5
   * - C7
     - Stages depended on file times. A build folder brought into a new
       checkout, where every file has a new time, redid every stage, and
       ORFS synthesis judges its inputs by time as well.
     - low
     - Each stage depends on content stamps of its sources and settings. A
       build folder that comes back in a new checkout
       redoes no stage, synthesis runs only on changed inputs and then from
       a clean ORFS synthesis, and a changed script redoes its stage and the
       later ones.
     - the final ``make signoff``
     - commit 8ea67e0; run R5
   * - C8
     - The figures of the repository description (Meerane BCS: Beam Command
       Sequencer) and of the BCS Integration Notes come from different runs
       (bench of run S6, top of runs S8 and R2, panel of run P3), and no
       ``make signoff`` of one commit has built both levels and passed.
     - medium
     - The final ``make signoff`` is recorded in the BCS Runs table and its
       run record, with its steps, the tools' own lines and its figures,
       which replace those of earlier runs in the repository description,
       the BCS Runs table and the BCS Integration Notes.
     - run table and record of the final run
     - run R6 (b8f449f) and the release run R7 (660adc7), which gave the
       same layouts and printed SIGNOFF PASS at both levels; the five worst
       paths, hold cells by cause and cells by class of each level are in
       R7's run records (Run Record Excerpt: bcs_panel and Run Record
       Excerpt: bcs_top)
   * - C9
     - In run R5 the top's sign-off read 60.28 ps of clock slew at TT at
       ``g_panel[3].host_data_q[26]/CLK``, one of 2,599 register clock
       pins, against the kit's 60 ps. The tree builder had hung that
       register directly on a net that feeds seven BUFx8 leaf buffers over
       45 um, where no leaf net read more than 27 ps.
     - high
     - After the tree is built, every register on a net that also feeds
       leaf buffers moves to the nearest leaf buffer's net, one buffer
       later like its neighbours, before long leaves are split (two
       registers in run R6).
     - the top's clocks check
     - commit b8f449f; run R6 (worst register clock pin 25.0 ps at TT)
   * - C10
     - The top's clock tree pins read up to 149.4 ps of slew at TT in runs
       R6 and R7 (73 tree pins over the kit's 60 ps), while the register
       pins read 25.0 ps. The panels' clk tree root drove two branches of
       115 um with no repeater, the builder's level buffers stood at H-tree
       branch points up to 100 um from their loads or drove up to 25 leaf
       buffers, and the ``clk`` pin drove 150 um of wire to the split point.
     - medium
     - The top's clock tree stage halves every tree net with more than
       twelve buffer inputs, puts repeaters every 50 um on longer nets and
       on every panel tree branch over 50 um, and stands a root buffer at
       the ``clk`` pin (BCS Runs, make signoff record, section 11).
     - own check ``clock-slew-top`` at every clock network pin of the routed
       top, in both modes at every corner; it fails on R7's layout
     - commit 09e156a; run R8 (worst tree pin 48.6 ps at TT, 54.5 ps at SS)
   * - C11
     - The top's hand-off timing views of runs R6 and R7 counted the
       constraints' port driver into their arcs: ``set_drive 0`` after the
       constraints does not remove a driving cell. The fast view's clock
       tree path read 49.7 ps against 40.3 ps without the driver, and its
       values moved by up to 10.1 ps.
     - medium
     - The top's constraints leave out the port drivers when a timing view
       is written, as the panel's already did.
     - the fast view written from R7's top with and without the drivers,
       compared value by value
     - commit 0330ed5; run R8 (hand-off views)

4 Changed Limits
================

Two die area goals were added and the sweep goal was tightened while the
design was closed. The limits are given in the following table, with the
latest figure of each and its run.

.. table:: Changed limits

   =========================  =================  ===================  =========================================================  ==================================================
   Limit                      Before             Now                  Reason                                                     Latest figure
   =========================  =================  ===================  =========================================================  ==================================================
   die area of ``bcs_panel``  none               at most 16,500 um2   outline at RTL freeze, 53% utilization of the routed core  16,462 um2 (run R5)
   die area of ``bcs_top``    none               at most 105,000 um2  four panels stacked with channels of at most 12 um         103,367 um2 (run R2, outline unchanged in run R5)
   sweep of the testbench     at most 64 cycles  at most 32 cycles    four lanes correct 128 weights in 32 core cycles           32 cycles (run R5)
   =========================  =================  ===================  =========================================================  ==================================================

The cell settings of the sign-off configurations, 52,000 for the panel and
28,000 for the top, set the ceiling on the synthesized size, which may reach
1.5 times the setting. They are twice the specification's estimates of 26,000
and 14,000 cells, because the synthesis settings move the count by about
half. Run R5 synthesized 25,827 cells in the panel and 21,638 in the top.

5 Clock Gating
==============

The clock gating of every register group of 5 bits or more (BCS Design
Specification, section 3.5) changes the clock structure of both levels, so it
was checked in the same way before its layout was signed off. The check
worked resets of every allowed length from random and unknown power-up
states, the test mode exit, shift, enables launched on another clock than
their gate's, the gate split and hold between gated and ungated registers
through the RTL, the synthesized netlists and the placed top's tree stage.
It found G1. The first layouts of the gated levels found G2 to G4. They are
listed in the following table.

.. list-table:: Clock gating findings
   :header-rows: 1

   * - No
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Closed by
   * - G1
     - The top's clock tree stage gives each SRAM a clock buffer beside the
       nearest leaf buffer that feeds registers. The interpolator's
       registers beside the library macros are gated, so for
       ``u_cal_lib_t0`` the nearest such leaf stood 44.9 um from its pin,
       which read 83.7 ps of slew at TT after the tree's repair on the
       placed top, over the kit's 60 ps, and setup at SS fell to +13.6 ps on
       the library's read data.
     - medium
     - A leaf is a net that feeds registers or clock gates, in both levels'
       tree stages. On the same placement the buffer stands 19.0 um from
       the pin, the worst sink reads 49.4 ps and setup +44.5 ps.
     - own check ``clock-slew-top`` at every clock network pin
     - commit db6687b
   * - G2
     - The placer left the panel's ``fe_clk`` gate 130 um west of the
       ``fe_clk`` port buffer, whose input read 98.3 ps of slew at TT on the
       routed panel (run Q1), and the calibration store's clock buffer
       50 um from its pin (68.3 ps at TT), since the row registers beside it
       are gated.
     - medium
     - The gate and its clock inverter stand beside the port buffer, and an
       SRAM's buffer goes beside the nearest leaf of registers or gates. At
       the tree stage on the same placement the tree reads 49.5 ps and the
       sinks 54.9 ps at TT, from 124.5 and 93.6 ps.
     - own check ``clock-slew-panel``
     - commit 336e431
   * - G3
     - The tree builder takes clock gates for macros and builds them a tree
       of their own, clustered four to 314 um by default, beside the
       register tree, each with its root on the clock port's net. The top's
       tree stage expected one root and stopped ("more than one register
       tree root on clk").
     - high
     - The top clusters the gate tree like the register tree and puts both
       roots of ``clk`` and of ``s_axi_aclk`` behind one buffer, ``clk``'s
       at the divider, where the split point stands.
     - the top's tree stage, which stops on a second root
     - commit 73f1c39
   * - G4
     - The gated top's registers are clocked later than before, so the
       divider's scan output needs 18 delay buffers of hold delay, which the
       stage put ahead of the divider's scan buffer. The divider's output
       net, which lies on the lane clock's source path, then carried its
       load 20 um further, and ``clk_lane`` reached the panels 29.6 to
       30.2 ps after ``clk`` at SS against the 50 ps budget, where the match
       had left 7.0 ps.
     - medium
     - The delay stands between the scan buffer and the scan input, so the
       divider's output keeps its load (6.7 to 7.3 ps at the placed top's
       tree stage).
     - the tree stage's panel pin figures; flat timing's skew check
     - commit 73f1c39
