.. ===========================================================================
.. eco_saturation.rst : functional ECO of release 1.3
.. ===========================================================================

==============================================
Run Record: Release 1.3, Symmetric Saturation
==============================================

1 Change
========

Release 1.3 saturates the lanes' yI and yQ to [-31, +31] (BCS Interface
Specification, section 10.2). The RTL and the testbench of release 1.2 stay
committed as they are, and ``eco/saturation.patch`` holds the change:
``bcs_lane`` compares against -31 and writes 6'h21, the reference model's
``saturate6`` does the same, and the testbench gains the run
``+test=saturation``. ``make eco-src`` applies the patch to a copy in
``build/eco/src``, and the flow synthesizes that copy with the settings of
each level (``flow/bcs_panel_eco/config.mk``, ``flow/bcs_top_eco/config.mk``).

The patched bench was run once on the released RTL (``make
eco-bench-frozen``, also a step of CI). It fails in the saturation run with
``panel 0 chip 0 frame at edge 17235: 13 weight fields hold 6'b100000 (-32),
the first yI of word 0``, beside the model comparison (``first wrong bit 21
(weight word 0)``), 128 errors in all. At backoff 2 every rounded product lies
in [-32, +32], so the case below -32 is driven at backoff 0 only, and the
other four cases at both.

2 Gate Difference
=================

Synthesis keeps the lanes as modules of their own, so the two netlists can be
compared module by module. ``flow/scripts/eco_gates.py`` takes every module
whose text differs (the four lanes), evaluates each output bit and each
register input of both netlists as a function of its leaves (register
outputs and module inputs, matched by name), and keeps those whose function
differs. It evaluates exhaustively up to 16 leaves and on 4,096 random
vectors above. ABC had mapped the patched lanes anew (3,068 cells released,
3,021 patched in each lane), but only two outputs of each lane changed:

.. code-block:: text

   changed output result[0]: 9 leaves, exhaustive
     remove 3: _5953_ (AO21x1_ASAP7_75t_R), _5954_ (OA21x2_ASAP7_75t_R), _5955_ (AOI21x1_ASAP7_75t_R)
     add 9: _5864_ (INVx1_ASAP7_75t_R), _5865_ (AND3x1_ASAP7_75t_R), _5866_ (OR2x2_ASAP7_75t_SL),
            _5867_ (AND5x1_ASAP7_75t_R), _5868_ (OR3x1_ASAP7_75t_R), _5869_ (OA21x2_ASAP7_75t_L),
            _5874_ (INVx1_ASAP7_75t_R), _5875_ (INVx1_ASAP7_75t_R), _5876_ (OR3x1_ASAP7_75t_R)
   changed output result[6]: 9 leaves, exhaustive
     remove 3: _5973_, _5974_, _5975_ (the same three kinds)
     add 9: _5877_ to _5882_, _5887_ to _5889_ (the same nine kinds)
   total: 8 changed outputs, 24 cells removed, 72 cells added

Output 0 and 6 are bit 0 of yQ and yI, the only bit whose value differs
between -32 (6'b100000) and -31 (6'b100001). The removed cells are those of
the released cone that feed nothing else; the added cells are the patched
cone whole, with its inputs taken from the ``rounded_i`` and ``rounded_q``
registers. The released lanes hold a register, ``sum_q[10]``, that the
patched synthesis drops, since a shift of 11 or more never reads it. It
stays; the register inputs that read it have the same function on both
sides.

The comparison is a search, not a proof. ``equiv`` of ``bcs_panel-eco``
proves the ECO netlist against the patched synthesis, and ``rtl`` against the
patched RTL. ``tests/cases/eco_gates_cases.sh`` shows the script refusing the
released netlist as its own patch and a patch whose lane register input
changed.

3 ECO Script
============

``flow/scripts/eco_panel.tcl`` works on the released panel's final database
and its extracted parasitics, and finds every object by name from the gate
list that ``eco_gates.py`` writes. Its main tool lines are these.

.. code-block:: tcl

   global_route -start_incremental
   odb::dbInst_destroy ...                 ;# 24 released cells
   odb::dbInst_create / $iterm connect ... ;# 72 patched cells, at the middle of the cells they replace
   detailed_placement -max_displacement {20 2}   ;# every other cell LOCKED
   odb::dbWire_destroy ...                 ;# wires of every net whose pins changed
   global_route -end_incremental
   detailed_route
   extract_parasitics

Fill is taken out only within 3 um and two rows of a new cell; fill that no
new cell overlaps goes back with its own name and place, and the sites left
free take new fill of the threshold voltage that stood there. Before routing,
the wires of every net are copied; after routing, each net that the ECO did
not touch but the router changed takes its released wires again.

4 Attempts
==========

The ECO was judged on R12's routed databases, copied into a working build,
before any clean run. The attempts are listed in the following table.

.. list-table:: ECO attempts on R12's databases
   :header-rows: 1

   * - Attempt
     - Commit
     - What failed or changed
     - Result
   * - E1
     - before bb81f24, not committed
     - New fill by ``filler_placement`` for the gaps: it fills over the fill
       that stays (DPL-0033, FILLER_83_1988 overlaps ECO_FILLER_83_1988 and
       many more)
     - stopped; the gaps are now filled by the script, two-site cells first
   * - E1
     - bb81f24
     - GDS streamed with the released panel's technology file from another
       folder: KLayout warned of invalid vias (VIA12 to VIA56), and sign-off's
       ``lvs`` found 564,844 shapes missing and every cell out of place
     - the stage writes its own technology file beside the DEF (e023c02)
   * - E2
     - e023c02
     - ``bcs_panel-eco`` passed every check but ``record``; the router had
       rerouted 15 nets outside the change (the clock port nets, the clock
       root and lane delay nets, ``net5333``, ``u_calstore/u_store/net4936``,
       ``u_latch/_015_``), and the panel's hold at FF fell from +0.157 to
       +0.058 ps
     - the wires of those nets are given back (f801b26)
   * - E3
     - f801b26
     - 15 nets take their released wires again; only nets whose pins changed
       differ from the released DEF (104 changed, 64 new, 16 gone)
     - ``SIGNOFF PASS bcs_panel-eco: 29 passed`` with ``--record``
   * - E3
     - 7ef9d10
     - the top's database was a byte copy of the released one, which
       ``[frozen]`` refuses as its own start (``frozen.start is the final
       layout itself``)
     - the top's database is read again from its DEF with the ECO panel's LEF;
       all 26 ``[frozen]`` items pass

A ``make eco-top`` without the routed panel's views on the command line also
redid the released top from its floorplan, since the flow's setting stamp
changed; it was stopped and the released top copied back from R12. The
target now passes the routed views as ``make signoff`` does.

5 Frozen Figures
================

Sign-off's ``[frozen]`` check of each ECO level compares its final database
with the released level's (run E3). It counts no fill cell. The ECO stage's
own count, fill included, is given beside it.

.. list-table:: Change against release 1.2, run E3
   :header-rows: 1

   * - Figure
     - bcs_panel-eco, sign-off
     - bcs_panel-eco, ECO stage
     - bcs_top-eco, sign-off
     - Goal
   * - cells_added
     - 72
     - 100 (72 logic, 28 fill in the gaps)
     - 0
     - panel at most 72, top 0
   * - cells_removed
     - 24
     - 153 (24 logic, 129 fill displaced)
     - 0
     - panel at most 24, top 0
   * - cells_resized
     - 0
     - 0
     - 0
     - top 0, panel reported
   * - cells_moved
     - 0
     - 0
     - 0
     - 0
   * - nets_rerouted
     - 184 (104 kept, 64 new, 16 removed)
     - 160 nets whose pins changed lost their wires
     - 0
     - top 0, panel reported

The removed cells are ``_5953_``, ``_5954_``, ``_5955_``, ``_5973_``,
``_5974_`` and ``_5975_`` in each of ``g_lane[0].u_lane`` to
``g_lane[3].u_lane``, as listed under ``except`` in
``signoff/bcs_panel_eco.toml``. The goals of the panel are the patched
synthesis's difference (72 cells added, 24 removed); the fill that the new
cells displace would add to both, but sign-off counts none.

6 Slack and Power
=================

The figures before the ECO are those of release 1.2 (R12); after it, those of
run E3, the sign-off runs of ``bcs_panel-eco`` and ``bcs_top-eco`` with
``--record`` on the working build. The ECO stage's own session read the
slack through the changed lane outputs on each side, with the released
parasitics before and the ECO's extraction after.

.. list-table:: Before and after the ECO
   :header-rows: 1

   * - Figure
     - Release 1.2 (R12)
     - ECO (E3)
   * - Panel setup at SS, WNS
     - +18.6 ps
     - +18.9 ps
   * - Panel hold at FF, WNS (``cal_data[3]`` to ``u_panel_in/refresh_data[3]``)
     - +0.157 ps
     - +0.227 ps
   * - Panel hold at SS, WNS
     - +11.8 ps
     - +10.9 ps
   * - Top setup at SS / hold at FF
     - +50.5 / +3.3 ps
     - +50.5 / +3.3 ps
   * - Worst setup at SS through the changed lane outputs
     - +474.7 ps
     - +507.0 ps
   * - Worst hold at FF through the changed lane outputs
     - +75.0 ps
     - +78.1 ps
   * - Panel clk arrival at SS, mean
     - 171.06 ps
     - 171.14 ps
   * - Typical power of the workload, panel
     - 35.268 mW
     - 35.269 mW
   * - Typical power of the workload, top with four panels
     - 170.704 mW
     - 170.709 mW
   * - Panel wire length
     - 146,217 um
     - 146,343 um

The paths through the changed outputs end at the frame buffer's word
registers and keep half a cycle to spare, so the patched cones, two gates
deeper than the released ones, cost no slack that matters. The panel's
worst hold stays on the ``cal_data`` input, whose budget holds the 15 ps
input margin; the clock trees and their wires are those of release 1.2, and
the mean clock arrival moved by 0.08 ps with the extraction of the changed
nets beside them.

7 Timing Views
==============

The ECO panel's LEF equals release 1.2's byte for byte, which is the
condition under which the top keeps its database. Its Liberty views differ in
values only, in about 710 of 4,520 lines each: cell area rose by 3.15 um2,
and the largest change of an arc at SS is 1.17 ps (``fe_data[1]`` from
``clk_lane``). At FF the arc of ``fe_clk`` from the falling edge of
``clk_lane``, whose fall delay the model writer gives as about -2,000 ps for
the inverted generated clock, moved by 39.4 ps; every other arc at FF moved
by at most 0.72 ps. The top's sign-off on the ECO views passes with the same
setup and hold as on release 1.2's.

8 Hand-off Constraints
======================

The hand-off constraint check of release 1.2 compared setup at SS and hold
at FF only. Compared also for hold at SS and setup at FF on R12's hand-off
views, every level and mode failed, by 0.60 to 1.03 ps in hold at SS and
0.92 to 1.37 ps in setup at FF, at the ports whose budgets count from a
reference pin. A port carries one reference pin for its minimum and maximum
delay, and the single file of each mode kept the pin found at SS, while the
source constraints take the pin nearest the mean at each corner. No register
pin served all four analyses within the 0.1 ps tolerance.

``make handoff`` now writes one file per level, mode and corner
(``bcs_panel_func_slow.sdc``, ``bcs_panel_func_fast.sdc`` and so on), each
in a session at its corner, and checks each file at its corner for setup and
hold. On R12's views all four level and mode pairs passed all four analyses
and no endpoint differed by 0.0001 ps or more (261 s at two threads). The
own cases of the check were adapted to the files of both corners, and a new
case times the SS file at FF, which passes at SS and fails at FF by 0.92 ps
(setup) and 0.87 ps (hold).

9 Clean Run R13
===============

R13 cloned d4f7d03 into an empty folder beside the locked limits and ran
``make signoff`` (2 h 30 min, eight threads and six beside them). The steps
and results are given in the following table, as build/signoff/steps.txt
lists them.

.. list-table:: Steps of R13
   :header-rows: 1

   * - Steps
     - Result
   * - flow-panel, flow-top (release 1.2's layouts)
     - PASS, 2,461 s and 2,294 s; netlists and DEF of both levels equal to
       R12's (md5)
   * - signoff-run-panel, signoff-run-top
     - ``SIGNOFF PASS bcs_panel: 29 passed``, ``SIGNOFF PASS bcs_top: 30
       passed``
   * - flow-panel-eco
     - PASS, 947 s; the ECO stage gave E3's figures (72 added, 24 removed,
       15 nets given their released wires)
   * - signoff-run-panel-eco
     - ``SIGNOFF PASS bcs_panel-eco: 30 passed`` (record compared with E3's
       figures)
   * - flow-top-eco
     - PASS, 96 s
   * - signoff-run-top-eco
     - FAIL after 602 s: the kernel's out-of-memory killer stopped its DRC
       process (10.7 GB), while the frozen top's sign-off and a ``--release``
       run of ``bcs_panel-eco``, started beside R13, shared the
       machine; every check that had finished by then had passed
   * - floorplan, scan flush, four-state, SLVT share, clock slew of the panel,
       power sources (both designs), frozen checks of the top
     - PASS
   * - floorplan-top-eco, scan-flush-top-eco, four-state-eco, vt-share-top-eco,
       sta-flat-eco
     - PASS; flat timing setup +18.9 ps at SS and hold +3.3 ps at FF in both
       modes
   * - clock-slew-top-eco
     - FAIL: 2,204 clock drivers without parasitics, since d4f7d03 read the
       ECO top's database back flat from the released DEF and the timer found
       none of the hierarchical net names of its SPEF
   * - run-record-eco, handoff
     - FAIL, both on the missing report of the killed top run; the hand-off
       SDC check had passed all four level and mode pairs before

fae3e91 writes the ECO top's database from the released one, its panels
given the ECO panel's LEF master, so that it keeps the hierarchy, and its DEF
and netlist equal the released top's byte for byte. On R13's layouts, with
the ECO top's database written again by fae3e91's ``eco_top.tcl``:

- ``signoff run --release`` at fae3e91: ``SIGNOFF PASS bcs_panel-eco: 30
  passed`` and ``SIGNOFF PASS bcs_top-eco: 31 passed``;
- ``make clock-slew-top-eco``: PASS, 46.5 ps at ``clk_lane_tree_nr/A`` at TT
  and 51.9 ps at SS;
- ``make run-record-eco`` and ``make handoff`` with the top's release run as
  its sign-off folder: PASS; the records of both ECO levels are those in
  runs/records, and the hand-off SDC check passed all four level and mode
  pairs in all four analyses (7,477, 4,334, 6,186 and 6,178 endpoints, no
  difference of 0.0001 ps or more).

No clean ``make signoff`` of fae3e91 was run. The two top sign-offs that
``make signoff`` runs side by side reached the machine's 47 GB only with the
third run beside them, but the margin was not measured.

10 Not Checked
==============

- A clean ``make signoff`` of the release commit fae3e91.
- The wires of the ECO top are compared by ``[frozen]`` layer by layer, not
  the GDS: the ECO top's GDS is the released one with the panel cell
  replaced, and sign-off's ``drc`` and ``lvs`` ran on it.
- The gate comparison of ``eco_gates.py`` evaluates register inputs with more
  than 16 leaves on random vectors; the proofs are sign-off's ``equiv`` and
  ``rtl``.
- ``make test-own-cases`` ran on the working build of E3 with the scripts of
  fae3e91 (all 20 cases fail their checks as they should), not on R13's.
