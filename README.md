# Meerane BCS: Beam Command Sequencer

The beam command sequencer turns the per-symbol beam schedule of an FR2-2 radio
unit into weight frames for the 32 front-end chips of four antenna panels. It
is one top level, `bcs_top`, and one partition, `bcs_panel`, hardened once and
placed four times, on ASAP7 at 1.0 GHz with 24 SRAMs (four 256x64 in the top;
four 256x64 and one 64x256 in each panel). The memory release withdraws the
256x128 shape: the codebook of each panel uses four 256x64 macros, and the
kit set-up script removes the withdrawn views, so that any instance of the old
shape fails the build.

![bcs_top after routing, with the four panels (run R15)](runs/images/bcs_top_routed_r15.png)

The RTL of both levels clocks every register group that loads under a common
enable and is 5 bits wide or more through a clock gate (BCS Design
Specification, section 3.5), and it carries the symmetric saturation of the
weight words to [-31, +31] that release 1.3 made by ECO. Both levels are
built with it from synthesis. The design is signed off: run R15, a `make
signoff` from a clean checkout of commit 5ddd13f with the locked limits,
printed `SIGNOFF PASS bcs_panel: 29 passed` and `SIGNOFF PASS bcs_top: 30
passed`, and every own check step passed in that run. The commits after
5ddd13f change only documents and run records, except 35311fb, which draws
the placement pictures on Qt's offscreen platform in place of `xvfb-run` and
adds `make tools`. Run R16, a `make signoff` from a clean checkout of 35311fb
on a machine without `xvfb-run`, printed `SIGNOFF PASS bcs_panel: 29 passed`
and `SIGNOFF PASS bcs_top: 30 passed`, and every own check step passed
(build/signoff/steps.txt of that run). Its panel has R15's recorded sign-off
figures (runs/signoff.csv) and routed picture; its top departs from R15's (setup +32.6 ps, worst hold
+5.5 ps, 18,230 placed cells, 160.39 mW, IR drop 1.085%; where this stage
first differs from R15 was not looked into). The table below gives R15's
figures. Release 1.3
is commit fae3e91: it made the saturation change as a functional ECO on release 1.2's routed database.
Its patch and scripts stay in the tree outside the build and CI (eco/,
flow/eco.mk, flow/bcs_panel_eco/, flow/bcs_top_eco/, flow/scripts/eco_*,
designs/bcs_*_eco*.json, signoff/bcs_*_eco.toml,
tests/cases/eco_gates_cases.sh) and run at fae3e91, since the RTL and the
testbench now hold the change. `make signoff` signs off bcs_panel and
bcs_top only; runs/signoff.csv, the sign-off record, also keeps the figures
of the ECO levels bcs_panel-eco and bcs_top-eco from run E3, which no target
of this commit builds again. Release 1.2 is commit c6af73c (run R12),
release 1.1 is a812f53 (run R9). The runs are recorded in
[runs/gated_signoff.rst](runs/gated_signoff.rst),
[runs/clock_gating.rst](runs/clock_gating.rst),
[runs/eco_saturation.rst](runs/eco_saturation.rst),
[runs/make_signoff.rst](runs/make_signoff.rst) and
[runs/hold_recovery.rst](runs/hold_recovery.rst).

## Targets and Results

The table gives each target of the specification against run R15, a `make
signoff` from a clean checkout of 5ddd13f. Runs are recorded in
[runs/](runs/README.rst), and the generated run records of R15 (five worst
paths per mode, hold cells by cause, cells by stage, flat timing) in
[runs/records/](runs/records/).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | panel +6.9 ps, top +31.2 ps, flat +7.0 ps | R15 |
| Hold at FF, 8 ps uncertainty | met | panel +7.8 ps, top +5.6 ps (+7.5 ps at SS), flat +7.9 ps in functional mode and +8.5 ps in shift | R15 |
| Strobe to first weight in every serializer | at most 14 cycles | 12 cycles on every panel and symbol | R15 (bench) |
| Sweep of 128 weights | at most 32 cycles | 32 cycles at LANES = 4 | R15 (bench) |
| Strobe to last frame bit | inside the 1,116-cycle symbol | 871 cycles | R15 (bench) |
| Weight words | yI and yQ saturated to [-31, +31] | no weight field 6'b100000 in the saturation run, every lane of four panels, backoff 0 and 2 | R15 (bench) |
| Full scan | every flop a scan flop but the synchronizers' first stages | eight chains a level, flushed through every chain of the final netlists | R15 (scan-flush) |
| Clock gating throughout | every register group that loads under a common enable, of 5 bits or more (BCS Design Specification, section 3.5) | 13,511 of 16,236 flop bits (83.2%) behind a gate, against 37.8% in release 1.3; no group of 5 bits or more on an enable multiplexer at either level | R15 (clock-gating) |
| Cells | about 118,000 (26,000 per panel, 14,000 top); synthesized at most 52,000 and 28,000 | 102,752 logic cells at all levels (sign-off's count); 119,670 cells after routing without taps and fill (4 x 25,361 + 18,226); synthesized 23,233 and 15,341 | R15 |
| Die area | panel at most 16,500 um2, top at most 105,000 um2 | panel 16,462 um2, top 103,367 um2 | R15 |
| SRAMs | 24, no 256x128 | 24; the kit test stops a 256x128 instance | R15, CI |
| SLVT share | at most 32% of cells | panel 28.5%, top 19.9%, all levels 27.2% of logic cells | R15 (vt-share) |
| Panel utilization | 53% routed | 50.1% | R15 |
| Channels between panels | at most 12 um | 10.44 um | R15 (floorplan-top) |
| Routing layers | panel M1 to M6, top M1 to M7, M8 and M9 power | no router or DRC violation at either level | R15 |
| Static IR drop | 2% (0.5% panel, 1.5% top) | panel 0.341%, top 1.077% | R15 |
| Clock slew | within the kit's limits | sign-off, at register and SRAM pins: panel 48.9 ps, top 49.1 ps; own checks at every pin of the clock networks: panel 48.9 ps at TT (66.0 ps at SS), top 49.6 ps at TT (65.0 ps at SS) | R15 |
| Power, typical, workload | not given | panel 33.66 mW (release 1.3: 35.27 mW); top 160.39 mW with the four panels (170.71 mW) | R15 |
| Port budgets, both modes | requirements' I/O delays | sdc, constrained and slack checks of both levels | R15 |

## Closed and Open

Closed (figures from R15 unless named):

- Specification (doc/specification.rst, doc/interface.rst) with clock gating
  throughout (section 3.5) and the symmetric saturation, the reset timing at
  the AXI slave and the rules that the BCS Interface Specification now states;
  design review with the closure findings C1 to C11 and the clock gating
  findings G1 to G4 (doc/design_review.rst); integration notes
  (doc/integration.rst) with the figures of R15.
- Reference model and all RTL at full size, LANES = 4, with every register
  group of 5 bits or more behind a clock gate.
- Top-level testbench: twelve runs, all passing at RTL and on both levels'
  synthesized and final netlists; line coverage 100% and branch coverage
  99.4%; mutants 26 of 30 and control mutants 20 of 20 caught, the four left
  listed in tb/SURVIVORS.rst with the reason that no port-level test reaches
  them.
- Kit set-up script and the test that the withdrawn shape fails the build.
- Constraints by mode (`func`, `shift`) for both levels, with panel budgets
  derived from the top's crossing, a 15 ps hold margin at the panel's inputs
  and a 50 ps clk-to-clk_lane skew budget.
- Floorplan, macros, pins, power grid with bump sites, scan (eight chains a
  panel; chains 0 to 6 through the top's segment and then panels 0 to 3,
  chain 7 on clk_lane), clock trees with every gate split to at most 12
  registers, routing, ECO and GDS of both levels, all from `make signoff`.
- Sign-off of both levels by one run of one commit: R15, a `make signoff`
  from a clean checkout of 5ddd13f, printed `SIGNOFF PASS bcs_panel: 29
  passed` and `SIGNOFF PASS bcs_top: 30 passed` (runs/gated_signoff.rst).
  signoff/pending is empty.
- Own checks run by `make signoff`: scan flush of the final netlists,
  four-state simulation, SLVT share, floorplan (utilization, channels),
  clock slew at every clock network pin of each level, clock gating of both
  synthesized netlists, the power-source table and flat timing of both levels
  in both modes at SS and FF, every one PASS in R15. The clock gating check
  fails the release netlists and its bad cases (CI); the other checks fail on
  their bad inputs in tests/cases/own_checks.sh, the script of `make
  test-own-cases`, which passed all 20 cases on R15's databases after the
  run (row OC15 of the BCS Runs table).
- Run records (`make run-record` in R15): the five worst
  setup and hold paths of each level, mode and corner, hold cells by cause,
  cells by stage and flat timing, in runs/records/bcs_panel.rst and
  bcs_top.rst.
- Hand-off views: `make handoff` writes each level's GDS, LEF, Liberty (one
  session a corner), netlist, SPEF for each corner and SDC for each mode and
  corner, each compared with its source constraints at its corner, with the
  kit set-up script and the latency figures (R15: all four level and mode
  pairs pass setup and hold at SS and FF, largest difference 0.0000 ps).
- Stages redone by content, not by date (content stamps).
- `.ci/run` from a fresh clone with an empty HOME: passed in 850 s at
  a36b6bd (CI17; the commits after it change only the run table and this
  line), as it did at c607a5b (CI13), 22c4d82 (CI14), 8b38867 (CI15) and
  29a20cc (CI16).

Open:

- Results repeat exactly at fixed thread counts at every stage of the
  panel (R15 equals R14 in every database) and at the top up to its clock
  tree stage. The top's tree repair does not repeat: its mirroring step
  (`optimize_mirroring`) mirrored 5,409 cells in R14 and 5,407 in R15 on the
  same database at the same thread count, and the top's later stages differ
  by that (R15's top held +7.5 ps of hold at SS where R14's missed by
  0.66 ps). The cause inside the step was not looked into. R16's top, on
  another machine, mirrored 5,407 cells as R15's did and still came out
  different (its ECO stage found 5 functional endpoints under 3 ps of hold
  at SS, worst -0.7 ps, and repaired them to +5.5 ps); where it first
  departs from R15 was not looked into.
- The panel's setup margin at SS fell from +18.9 ps (release 1.3) to +6.9 ps.
  The worst path starts at the codebook row register, which its gate clocks
  26 ps after the lane register that captures the product; the tree builder
  balances the gates' clock pins, not the registers behind them, so the
  panel's clk registers now spread over 60.8 ps at SS (31.6 ps before), and
  the hold repair needs 1,521 cells (1,301 before).
- The hand-off SDC check and the flow's own timing sessions, in plain
  OpenSTA, give the registers behind a clock gate no check in shift mode,
  where `scan_en` holds the gates' test enables at 1 (BCS Integration Notes,
  section 10.1). Sign-off's shift timing checks them, and its worst shift hold
  paths of both levels end at gated registers.
- The panel's clk to clk_lane skew budget stays at 50 ps: flat timing reads
  clk_lane later by up to 42.7 ps and earlier by up to 44.2 ps at SS in
  functional mode.
- The top's IR drop is 1.077%, within the top's 1.5%.
- The scan chains are stitched by placement, not by clock gate.
- The clock gating check can miss a group whose enable needs more than four
  literals or lies beyond its cone limits, splits the bits of some counters
  into groups of their own, and does not check that a gate's enable is its
  group's (runs/clock_gating.rst, section 2).
- Noticed in the documents' review and not changed: the
  testbench's lane phase run checks the lane outputs from A + 16, not from
  the A + 13 that the BCS Interface Specification, section 7.2, now gives; no
  test checks which shadow rows a cleared CAL_EN leaves written (the
  reference model marks the whole set unknown); the panel's own design
  description leaves out the run `+test=collisions`, which the top's runs.
- The lane cycle of 3, 5 or 6 core cycles that the divider's phase load can
  put in the frame that a short reset cuts (BCS Interface Specification,
  section 7.2) has no testbench check. Its ranges of reset lengths come from
  a simulation of the reset path alone (divider, per-panel reset register,
  lane reset and the `fe_clk` gate) at every divider phase, once with zero
  delay and once with the panel reset arriving after the lane edge, as in
  the timed design; that simulation is not in the repository.
- No testbench check says which response a transfer gets that the AXI slave
  holds through `rst_n` and passes to the core only after the core has left
  reset (OKAY, by the BCS Interface Specification, section 7.2). The
  testbench's pass-end reset case accepts OKAY or SLVERR for its write and
  checks only that CAL_SLOPE agrees with the response, and its
  held-response case with `rst_n` expects SLVERR for its write. Which of
  them gives the order above was not worked out.

## Clock Gating

Up to release 1.3 only the frame buffer's word registers and `fe_clk` were
behind clock gates, 37.8% of the design's flop bits. The RTL now clocks every
register group that loads under a common enable and is 5 bits wide or more
through `bcs_clock_gate`, with the test enable on `scan_en` and the reset in
the enable of a group that has one; a narrower group keeps its enable
multiplexer. The width of 5 bits is where a gate, whose clock pin loads the
free-running tree like 4.6 register clock pins, starts to lower the clock
load (BCS Design Specification, section 3.5). The change, against release
1.3 (fae3e91):

- RTL: 149 gates in each panel (from 129) and 78 in the top (from none);
  13,511 of 16,236 flop bits, 83.2%, behind a gate. The RTL also carries the
  saturation change of release 1.3, and the testbench its saturation run.
- `scripts/check_clock_gating.py` (`make clock-gating-panel`,
  `make clock-gating-top`, a step of CI and of `make signoff`) reads each
  level's synthesized netlist and fails on a group of 5 bits or more that
  loads through an enable multiplexer on a free-running clock. It fails both
  release netlists (1,190 bits in 19 groups in the panel, 2,337 bits in 77
  groups in the top) and passes the gated ones.
- Clock trees: every gate is split to at most 12 registers (copies on the
  same clock, enable and test enable, each at the centre of its part); the
  fe_clk gate stands beside its port buffer; an SRAM's clock buffer goes
  beside the nearest leaf of registers or gates; the top joins the tree
  builder's two roots of each clock, clusters the gate tree like the register
  tree, splits every long leaf and keeps the divider's output load; the
  top's tree repair splits signal nets to at most 32 loads (BCS Design
  Review, section 5, findings G1 to G4).
- Testbench: three directed cases for mutants that the new draw found
  (tb/SURVIVORS.rst lists the four that no port-level test can catch).
- Documents: the gating rule and its width (BCS Design Specification,
  section 3.5), the review findings G1 to G4, and the reset timing and rules
  of the BCS Interface Specification that the RTL already had.

The figures of the gated design are given in the following table, from R15
against release 1.3 (R13, its ECO top from R13-rel).

| Figure | Release 1.3 (R13) | Gated (R15) |
|---|---|---|
| Flop bits behind a clock gate, design | 6,144 of 16,246 (37.8%) | 13,511 of 16,236 (83.2%) |
| Clock gates, panel / top (after the tree stage's split) | 129 / 0 | 259 / 291 |
| Synthesized cells, panel / top | 25,639 / 21,630 | 23,233 / 15,341 |
| Cell area after routing, panel / top | 3,703 / 2,943 um2 | 3,468 / 2,629 um2 |
| Typical power, panel / top with four panels | 35.27 / 170.71 mW | 33.66 / 160.39 mW |
| Clock power, panel / top (sign-off's clock part) | | 1.54 / 2.05 mW |
| Setup at SS, panel / top / flat | +18.9 / +50.5 / +18.9 ps | +6.9 / +31.2 / +7.0 ps |
| Hold at FF, panel / top / flat | +0.227 / +3.3 / +3.3 ps | +7.8 / +5.6 / +7.9 ps |
| Register spread at SS, panel clk / top clk | 31.6 / 30.4 ps | 60.8 / 38.1 ps |
| IR drop, panel / top | 0.374% / 1.199% | 0.341% / 1.077% |
| Wire length, panel / top | 146,217 / 186,760 um | 137,749 / 164,909 um |

## Release 1.3

Release 1.3 is commit fae3e91. It changes one function against release 1.2
(c6af73c): the lanes saturate yI and yQ to [-31, +31], so that the code -32
never appears in a weight word (BCS Interface Specification, section 10.2).
Everything else (rounding, backoff, frame format, CRC, latency, register
map, ports, pins and the LEF) is as in release 1.2. The change was made as a
functional ECO on the routed release 1.2 database, with the files below as
they are at fae3e91 (the RTL and testbench now carry the change, so the
patch applies only there):

- eco/saturation.patch changes `bcs_lane`, the reference model's `saturate6`
  and adds the testbench run `+test=saturation`. rtl/ and tb/ stay those of
  release 1.2, held by the sign-off lock; `make eco-src` patches a copy in
  build/eco/src.
- flow/eco.mk synthesizes the patched copy with each level's settings, and
  flow/scripts/eco_gates.py compares the two syntheses: of the lane outputs
  only result[0] and result[6] (bit 0 of yQ and yI) change, in each of the
  four lanes.
- flow/scripts/eco_panel.tcl removes the 24 released cells that feed only
  those outputs and places the 72 cells of the patched cones in free sites
  beside them, with every other cell locked, routes the changed nets, gives
  the released wires back to the nets outside the change that the router
  rerouted, fills, extracts, and writes the panel's views again.
- flow/scripts/eco_top.tcl keeps the released top's database and gives its
  four panels the master of the ECO panel's LEF (equal to release 1.2's), and
  eco_top_gds.py merges the ECO panel into the released top's GDS. At
  d4f7d03, the commit of run R13, the top's database was read back from the
  released DEF instead, which lost the hierarchy of its names.
- signoff/bcs_panel_eco.toml and bcs_top_eco.toml hold the ECO to the locked
  limits of each level, with `[frozen]` against the released databases.
- `make signoff` builds release 1.2's levels, signs them off, makes the ECO,
  signs off the ECO levels and runs every own check and the hand-off on the
  ECO design.

The ECO's figures are given in the following table, from R13 (the ECO top's
from its release run at fae3e91 on R13's layouts) against R12.

| Figure | Release 1.2 (R12) | Release 1.3 (R13) | Goal |
|---|---|---|---|
| Panel cells added / removed (sign-off, no fill counted) | | 72 / 24 | at most 72 / 24 |
| Panel cells resized / moved | | 0 / 0 | moved 0 |
| Panel nets rerouted | | 184 | reported |
| Top cells added, removed, resized, moved; nets rerouted | | 0 | 0 |
| Setup at SS, panel / top / flat | +18.6 / +50.5 / +18.6 ps | +18.9 / +50.5 / +18.9 ps | limits met |
| Hold at FF, panel / top / flat | +0.157 / +3.3 / +3.3 ps | +0.227 / +3.3 / +3.3 ps | limits met |
| Worst slack through the changed lane outputs, setup at SS / hold at FF | +474.7 / +75.0 ps | +507.0 / +78.1 ps | |
| Typical power, panel / top with four panels | 35.268 / 170.70 mW | 35.269 / 170.71 mW | |
| Panel utilization | 51.54% | 51.56% | |

The release checks are given in the following table.

| Check | Run | Result |
|---|---|---|
| `make signoff` from a clean checkout of d4f7d03 (2 h 30 min) | R13 | `SIGNOFF PASS bcs_panel: 29 passed`, `SIGNOFF PASS bcs_top: 30 passed`, `SIGNOFF PASS bcs_panel-eco: 30 passed`; `signoff-run-top-eco` killed by the out-of-memory killer after 602 s; every own check of the ECO design passes but `clock-slew-top-eco` (flat database) and `run-record-eco` and the latency step of `handoff`, which read the killed run's report; the hand-off SDC check passes all four pairs |
| Release 1.2's levels rebuilt by R13 | R13 | netlists and DEF of both levels equal to R12's (md5) |
| `signoff run --release`, `bcs_panel-eco` and `bcs_top-eco`, at fae3e91 on R13's layouts (the ECO top's database written again by fae3e91's eco_top.tcl) | R13-rel | `SIGNOFF PASS bcs_panel-eco: 30 passed`, `SIGNOFF PASS bcs_top-eco: 31 passed` |
| `make clock-slew-top-eco` at fae3e91 on the same layouts | R13-rel | PASS, TT 46.5 ps at `clk_lane_tree_nr/A` |
| `make run-record-eco` and `make handoff` at fae3e91 on the same layouts, with the release runs as sign-off folders | R13-rel | PASS; the hand-off SDC check passes all four level and mode pairs in all four analyses |
| `make test-own-cases` with the scripts of fae3e91 | working build of E3 | all 20 cases fail their checks as they should |
| `.ci/run` from a fresh clone with an empty HOME | CI10 (9c4fa5c), CI11 (fae3e91) | passed in 1,150 s and 1,245 s |

Open in this release: the points listed under Open in the section Closed
and Open.

## Release 1.2

Release 1.2 is commit c6af73c. It takes the block through the area
recovery that follows a first sign-off: the causes of the hold repair and of
the top's clock skew are removed, and every sign-off limit that release 1.1
met stays met. It differs from release 1.1 (a812f53) in these changes:

- Hold is repaired at global route on layer capacitance fitted to this
  design's extraction, with margins that the measured difference between
  estimate and extraction justifies: 4 and 8 ps in the panel (were 10 and
  18), 4 and 12 ps at the top (were 10 and 30), setup still on the kit's
  figures (cbdb1a2, bfeb0f9). The panel's ECO stage repairs what extraction
  still reads short (106 cells in R11). The top frees the kit's delay cells
  for hold, as the panel did.
- The top's register trees are balanced by pad buffers at early subtrees
  (ee4476b, 83 pads).
- `make handoff` writes stand-alone SDC files with the timer and times them
  against their sources (2427ad1 and the commits after it).
- The run record counts hold cells whose worst path ends at a scan input;
  `make layer-rc` refits the layer capacitance; top_cts.tcl and
  flat_design.tcl were tidied without a change of result (e1b4ea8).

The targets of this release are given in the following table, from R12,
whose figures equal R11's.

| Target | Release 1.1 (R9) | Release 1.2 (R12) | Met |
|---|---|---|---|
| Hold cells, panel | 3,232 | 1,301 | yes (at most 1,600) |
| Hold cells, top | 4,946 | 943 | yes (at most 2,400) |
| Setup at SS, top | +30.1 ps | +50.5 ps | yes (at least +45 ps) |
| Setup at SS, panel | +23.4 ps | +18.6 ps | yes (at least +3.4 ps) |
| Typical power, panel | 35.268 mW | 35.268 mW | yes (not higher) |
| Typical power, top with four panels | 170.84 mW | 170.70 mW | yes (not higher) |
| Cells after routing, design | 146,136 | 134,503 | |
| Register spread of the top's clk at SS, routed | 69.9 ps (R10, measured outside the flow) | 30.4 ps (the tree stage's figures on 6_final) | |
| Hold at FF, panel / top / flat | +2.9 / +16.7 / +12.3 ps | +0.2 / +3.3 / +3.3 ps | met, smaller |

The release checks are given in the following table.

| Check | Run | Result |
|---|---|---|
| `make signoff` from a clean checkout of bfeb0f9 | R11 | every own check passes; sign-off fails only record (and the top's levels with the panel's verdict) |
| `signoff run --record` on R11's layouts, both levels | R11 | c6af73c |
| `signoff run --release`, `bcs_panel`, at c6af73c on R11's layout, locked limits compared | R11 | `SIGNOFF PASS bcs_panel: 29 passed` |
| `signoff run --release`, `bcs_top`, the same | R11 | `SIGNOFF PASS bcs_top: 30 passed` |
| `make test-own-cases` on R11's build, at c6af73c | R11 | all 17 cases fail their checks as they should (402 s) |
| `make signoff` from a clean checkout of c6af73c | R12 | `SIGNOFF PASS bcs_panel: 29 passed`, `SIGNOFF PASS bcs_top: 30 passed`, every own check passes; netlists and DEF equal to R11's |
| `signoff run --release`, both levels, at c6af73c on R12's layouts | R12 | `SIGNOFF PASS bcs_panel: 29 passed`, `SIGNOFF PASS bcs_top: 30 passed` (the top's levels check read R12's panel run) |
| `make handoff-sdc` at bf5f815 (every endpoint compared) on R12's hand-off views | R12 | all four level and mode pairs pass, largest difference 0.0001 ps (313 s) |
| `make test-own-cases` at bf5f815 on R12's build | R12 | all 18 cases fail their checks as they should (422 s) |
| `.ci/run` from a fresh clone with an empty HOME | CI7 (bfeb0f9), CI8 (c6af73c), CI9 (479f33a) | passed in 877 s, 823 s and 762 s |

Open in this release: the panel's hold at FF of +0.157 ps at the
`cal_data` and `host_data` inputs, the top's IR drop point beside
`clkbuf_leaf_128_clk`, the 50 ps clk to clk_lane skew budget and the scan
chain order, as listed under Open in the section Closed and Open; the
hand-off SDC of each mode was written at SS only, and hold at SS and setup at
FF of those files were not compared (they differed from the sources by up to
1.37 ps, runs/eco_saturation.rst).

## Release 1.1

Release 1.1 is commit a812f53. It contains the RTL of both levels, the
reference model and testbench, the constraints of both modes, the flow that
builds both levels from synthesis to GDS, the sign-off configurations, the
kit set-up script for the stripped memory release, and the documents
(BCS Design Specification, BCS Interface Specification, BCS Integration
Notes, BCS Design Review). The hand-off views are built, not committed:
`make signoff` ends with `make handoff`, which writes into build/handoff each
level's GDS, LEF abstract, Liberty at SS, TT and FF (one session a corner),
final netlist, SPEF at each corner and SDC of each mode, with the clock cell
file, the kit set-up script and the latency figures. The BCS Integration
Notes of that release described them with R9's figures.

Release 1.1 differs from release 1.0 (660adc7) in the top's clock tree
stage (09e156a), in the top's constraints, which leave out the port drivers
when a timing view is written (0330ed5), in the flat timing check, which
removes the common clock path pessimism in shift mode too (b2468a0), in the
new own check of the top's clock tree pins, and in the top's recorded
figures (a812f53). The panel is unchanged: its netlist and DEF equal
release 1.0's.

The release checks are given in the following table.

| Check | Run | Result |
|---|---|---|
| `make signoff` from a clean checkout of a812f53 | R9 | `SIGNOFF PASS bcs_panel: 29 passed`, `SIGNOFF PASS bcs_top: 30 passed`, every own check passes; netlists and DEF equal to R8's |
| `signoff run --release`, `bcs_panel`, at a812f53 with the locked limits compared | R9 | `SIGNOFF PASS bcs_panel: 29 passed` |
| `signoff run --release`, `bcs_top`, the same | R9 | `SIGNOFF PASS bcs_top: 30 passed` |
| `.ci/run` from a fresh clone with an empty HOME | CI6 (a812f53) | passed in 743 s |
| `make ci` from a second clone used as a new user would | CI4 (b8f449f) | passed in 862 s |

Closed in this release: both levels sign off (`SIGNOFF PASS` at both levels
with `--release`), every own check passes, signoff/pending is empty, and the
targets table gives R9's figures. Open: the points listed under Open in the
section Closed and Open, none of which is a sign-off check.

## RTL Freeze

The RTL was frozen at commit 30fc230. Two changes followed, each for a reason
from a finding or a failing run: f71ed32 holds the SRAM enables while
`scan_en` is 1, takes the lane count of the panels and of the latency monitor
from one package constant, and specifies the outcome of a library write cut
off by `rst_n`; 955b7c7 holds the SRAM enables in the whole of test mode,
because the gate-level bench of run R3 showed the codebook written on the
clock edges after a shift. At the freeze the panel's outline is 157.14 x
104.76 um (core 157.14 x 100.44 um) at 50.5% utilization placed and 52.9%
routed (runs P2 and S3), and the top's core is 227.34 x 450.36 um at 70.0%
utilization placed, with the panels and SRAMs counted as macros (run T2).
After release 1.3 the RTL changed again for the clock gating target and
took in the saturation change of release 1.3 (commits 2df2d1e to 694383c,
runs/clock_gating.rst); the outlines are unchanged.

## Using the Repository

The test command is `make ci` (run by `.ci/run`). It runs:

- `signoff run signoff/bcs_top.toml --only lock,design,bench,coverage,mutants`
  and the panel's `--only lock,design,bench`;
- the kit test (a 256x128 instance must stop synthesis);
- the flow of `bcs_panel` through global placement, which fails on an
  unconstrained endpoint, a constraint that matches nothing, an illegal macro
  or an unconnected supply, then the floorplan and scan check, then each of
  those gates on its deliberate bad input;
- `signoff run --early` on the placed panel and on the top's synthesized
  netlist;
- the clock gating check (`ci-clock-gating`): its nine cases
  (tests/cases/clock_gating_cases.sh), then both levels' synthesized netlists.

`make signoff` takes both levels from synthesis to GDS (the panel first,
since the top is built on its routed abstract) and runs `signoff run` on each
into build/signoff/bcs_panel and build/signoff/bcs_top, then the own checks
(scan flush, four-state simulation, SLVT share, floorplan, clock slew at
every clock network pin, clock gating, power sources, flat timing), the run
records (into runs/records) and `make handoff`, which writes the views into
build/handoff. Steps run beside each other where they can; every step runs
even when an earlier one fails, the steps and their results are listed in
build/signoff/steps.txt, and the target fails if any step did. R15 took 2 h 50 min on eight threads
(NUM_CORES, BACKEND_CORES, TOP_CORES, JOBS and PANEL_JOBS set the threads;
results repeat exactly at fixed thread counts but for the top's tree repair,
whose mirroring step did not repeat between R14 and R15).

Each stage depends on content stamps in build/stamps rather than on the dates
of the committed files. A stamp holds the checksum of one source (RTL,
configuration, constraints, a stage script and the scripts it sources) or the
value of one make setting, and is rewritten only when that changes. A build
folder that comes back in a new checkout therefore redoes no stage, an edit
redoes the stage that reads the file and every later one, and synthesis runs
only when one of its inputs changes. The databases are compared by date among
themselves, and an empty build folder builds everything.

Other targets: `make place-panel`, `make place-top` (synthesis through
detailed placement), `make handoff` (views from the signed-off layouts into
build/handoff), `make layer-rc` (layer capacitance of the global-route
estimate fitted to the routed levels' extraction, written to
flow/scripts/layer_rc.tcl), `make test-own-cases` (each own check on its bad
input),
`make bench`, and the back-end and own-check targets listed by `make help`.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off: only SIGNOFF PASS is signed off. It also needs OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform ($FLOW_HOME), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3, Perl, patch and GNU
time. OpenROAD's GUI draws the placement pictures on Qt's offscreen platform,
and KLayout the routed ones, so no X server is needed. `make tools` checks
these and is the first thing that `make signoff` runs: a missing tool stops
the run at once with its name. `make layer-rc` also needs Python's numpy
(Debian package python3-numpy); no other target does.

## Layout

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| eco/ | the change of release 1.3, as a patch to the RTL and testbench of release 1.2 (runs at fae3e91) |
| designs/ | design descriptions of the panel and of release 1.3's ECO levels |
| model/ | behavioural models of the two SRAM macros |
| tb/ | reference model and top-level testbench |
| constraints/ | SDC by level and mode |
| flow/ | ORFS synthesis settings and the own Tcl stages |
| scripts/ | kit set-up, floorplan check and own sign-off checks |
| signoff/ | sign-off configurations, locked limits and open items |
| doc/ | specification, interface, review and integration notes |
| runs/ | table of runs and run records |
| tests/cases/ | test inputs written by the project |
