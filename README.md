# Meerane BCS: Beam Command Sequencer

The beam command sequencer turns the per-symbol beam schedule of an FR2-2 radio
unit into weight frames for the 32 front-end chips of four antenna panels. It
is one top level, `bcs_top`, and one partition, `bcs_panel`, hardened once and
placed four times, on ASAP7 at 1.0 GHz with 24 SRAMs (four 256x64 in the top;
four 256x64 and one 64x256 in each panel). The memory release withdraws the
256x128 shape: the codebook of each panel uses four 256x64 macros, and the
kit set-up script removes the withdrawn views, so that any instance of the old
shape fails the build.

![bcs_top after routing, with the four panels (runs R11 and R12, whose pictures are identical)](runs/images/bcs_top_routed_r11.png)

Release 1.3 is commit fae3e91 (section Release 1.3 below). It changes the
lanes' saturation to the symmetric range [-31, +31] by a functional ECO on
the routed database of release 1.2: the RTL, testbench, constraints and flow
of release 1.2 stay committed as they are and still build its layouts, and
the change is made by scripted stages on them (eco/, flow/eco.mk). Run R13, a
`make signoff` from a clean checkout of d4f7d03 beside the locked limits,
rebuilt release 1.2's netlists and DEF exactly, printed SIGNOFF PASS for
`bcs_panel`, `bcs_top` and `bcs_panel-eco`, and passed every own check of the
ECO design but one. Its run of `bcs_top-eco` was killed by the kernel when
memory ran out, and `clock-slew-top-eco` failed on the ECO top's database,
which d4f7d03 read back flat from DEF. fae3e91 writes that database from the
released one instead; at fae3e91 on R13's layouts, `signoff run --release`
passed on `bcs_panel-eco` and `bcs_top-eco` and `clock-slew-top-eco` passed.
A clean `make signoff` of fae3e91 has not been run. Release 1.2 is commit
c6af73c (run R12), release 1.1 is a812f53 (run R9). The runs are recorded in
[runs/eco_saturation.rst](runs/eco_saturation.rst),
[runs/make_signoff.rst](runs/make_signoff.rst) and
[runs/hold_recovery.rst](runs/hold_recovery.rst).

## Targets and Results

The table gives each target of the specification against the ECO design of
run R13, a `make signoff` from a clean checkout of d4f7d03, unless another
run is named; the ECO top's figures are those of `signoff run --release` at
fae3e91 on R13's layouts (R13-rel). The ECO design is what ships: the ECO panel (`bcs_panel-eco`)
and the released top on its views (`bcs_top-eco`). Runs are recorded in
[runs/](runs/README.rst), and R13's generated run records of the ECO design
(five worst paths per mode, hold cells by cause, cells by stage, flat timing)
in [runs/records/](runs/records/).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | panel +18.9 ps, top +50.5 ps, flat +18.9 ps | R13, d4f7d03; top R13-rel |
| Hold at FF, 8 ps uncertainty | met | panel +0.2 ps, top +3.3 ps, flat +3.3 ps, in both modes | R13 |
| Strobe to first weight in every serializer | at most 14 cycles | 12 cycles on every panel and symbol | R13 (bench) |
| Sweep of 128 weights | at most 32 cycles | 32 cycles at LANES = 4 | R13 (bench) |
| Strobe to last frame bit | inside the 1,116-cycle symbol | 871 cycles | R13 (bench) |
| Weight words | yI and yQ saturated to [-31, +31] (release 1.3) | no weight field 6'b100000 in the saturation run, every lane of four panels, backoff 0 and 2 | R13 (bench) |
| Cells | about 118,000 (26,000 per panel, 14,000 top); synthesized at most 52,000 and 28,000 | 115,363 logic cells at all levels (sign-off's count, from the patched synthesis); 134,695 cells after routing without taps and fill (4 x 28,165 + 22,035); synthesized 25,639 and 21,630 | R13 |
| Die area | panel at most 16,500 um2, top at most 105,000 um2 | panel 16,462 um2, top 103,367 um2 | R13 |
| SRAMs | 24, no 256x128 | 24; the kit test stops a 256x128 instance | R13, CI |
| SLVT share | at most 32% of cells | panel 25.7%, top 26.1%, all levels 25.7% of logic cells | R13 (vt-share) |
| Panel utilization | 53% routed | 51.6% | R13 |
| Channels between panels | at most 12 um | 10.44 um | R13 (floorplan-top-eco) |
| Routing layers | panel M1 to M6, top M1 to M7, M8 and M9 power | no router or DRC violation at either level | R13 |
| Static IR drop | 2% (0.5% panel, 1.5% top) | panel 0.374%, top 1.199% | R13 |
| Clock slew | within the kit's limits | sign-off, at register and SRAM pins: panel 42.5 ps, top 24.3 ps; own checks at every pin of the clock networks at TT: panel 42.5 ps (sinks), top 46.5 ps (62.0 and 52.6 ps at SS) | R13; top at fae3e91 on R13's layouts |
| Power, typical, workload | not given | panel 35.27 mW; top 170.71 mW with the four panels | R13 |
| Port budgets, both modes | requirements' I/O delays | sdc, constrained and slack checks of both levels | R13 |

## Closed and Open

Closed (figures from R13 unless named):

- Specification (doc/specification.rst, doc/interface.rst) with the
  symmetric saturation of release 1.3, design review with the closure
  findings C1 to C11 (doc/design_review.rst), integration notes
  (doc/integration.rst) with R11's figures and a section on release 1.3.
- Reference model and all RTL at full size, LANES = 4, as released in 1.2;
  the saturation change of release 1.3 in eco/saturation.patch, applied to a
  copy by `make eco-src`.
- Top-level testbench: eleven runs on release 1.2, all passing at RTL and on
  both levels' netlists; line coverage 99.9% and branch coverage 99.2%;
  mutant checks pass (tb/SURVIVORS.rst). The patched testbench adds the run
  `+test=saturation`. It passed the eleven runs of `bcs_panel-eco`'s
  configuration at RTL and on its synthesized and final netlists (R13), and
  the twelve of `bcs_top-eco`'s likewise, with its coverage and mutant checks
  (release run at fae3e91 on R13's layouts). On the released RTL its
  saturation run fails (`make eco-bench-frozen`, a CI step).
- Kit set-up script and the test that the withdrawn shape fails the build.
- Constraints by mode (`func`, `shift`) for both levels, with panel budgets
  derived from the top's crossing, a 15 ps hold margin at the panel's inputs
  and a 50 ps clk-to-clk_lane skew budget.
- Floorplan, macros, pins, power grid with bump sites, scan (eight chains a
  panel; chains 0 to 6 through the top's segment and then panels 0 to 3,
  chain 7 on clk_lane), clock trees, routing, ECO and GDS of both levels, all
  from `make signoff`.
- Release 1.3's ECO: the gate change derived from the patched synthesis
  (eight lane outputs, 24 cells out and 72 in), made on the routed panel with
  no cell moved or resized, the clock tree and every net outside the change
  on their released wires, and the top rebuilt on the ECO panel's views with
  its netlist, placement, tree and wires unchanged (runs/eco_saturation.rst).
- `bcs_panel` and `bcs_top` (release 1.2's layouts, rebuilt by R13):
  `SIGNOFF PASS bcs_panel: 29 passed`, `SIGNOFF PASS bcs_top: 30 passed`.
- `bcs_panel-eco`: `SIGNOFF PASS bcs_panel-eco: 30 passed` in R13 and with
  `--release` at fae3e91 on R13's layout, `[frozen]` within its goals and
  `equiv` and `rtl` proving the ECO netlist against the patched RTL.
- `bcs_top-eco`: `SIGNOFF PASS bcs_top-eco: 31 passed` with `--release` at
  fae3e91 on R13's layouts, `[frozen]` with nothing added, removed, resized,
  moved or rerouted (R13's own run of it was killed, see Open).
- Own checks run by `make signoff` on the ECO design, all passing in R13
  but `clock-slew-top-eco`, which passed at fae3e91 on R13's layouts: scan
  flush of the final netlists, four-state simulation of the patched RTL,
  SLVT share, floorplan (utilization, channels), clock slew at every clock
  tree pin of each level, the power-source table and flat timing of both
  levels in both modes at SS and FF, with the common clock path pessimism
  removed in both modes. Each is seen failing on a bad input (`make
  test-own-cases`, all 20 cases on the working build of run E3 with the
  scripts of fae3e91).
- Run records of R13's ECO design (`make run-record-eco`): the five worst
  setup and hold paths of each level, mode and corner from sign-off's
  reports, hold cells by cause, cells by stage and flat timing, in
  runs/records/bcs_panel_eco.rst and bcs_top_eco.rst; the records of release
  1.2 (R12) stay beside them.
- Hand-off views of the ECO design: `make handoff` writes each level's GDS,
  LEF, Liberty (one session a corner, without the constraints' port
  drivers), netlist, SPEF for each corner and SDC, with the kit set-up
  script and the latency figures. The SDC is written for each level, mode
  and corner at that corner, and every endpoint's setup and hold is compared
  with the source constraints at that corner (all four level and mode pairs
  passed all four analyses on R12's views and again in R13 and at fae3e91
  on R13's layouts, no endpoint differing by 0.0001 ps; 7,477, 4,334, 6,186
  and 6,178 endpoints).
- Stages redone by content, not by date (content stamps).
- `.ci/run` from a fresh clone with an empty HOME passed (CI10, 1,150 s at
  9c4fa5c; CI11, 1,245 s at fae3e91, both beside other runs).

Open:

- signoff/pending is empty, and no sign-off check is open.
- No clean `make signoff` of the release commit fae3e91 has been run. R13
  ran d4f7d03, whose ECO top's database was read back flat from the released
  DEF: `clock-slew-top-eco` failed there (the timer found none of the
  hierarchical net names of any SPEF), and fae3e91 writes that database from
  the released one. R13's `signoff-run-top-eco` was killed by the kernel's
  out-of-memory killer after 602 s (its DRC process held 10.7 GB), while the
  frozen top's sign-off and a `--release` run of the ECO panel shared the
  machine; `make signoff` runs the two top sign-offs side by side, which is
  close to the machine's 47 GB.
- Hold margins are small: the ECO panel's hold at FF is +0.227 ps (+0.157 ps
  in release 1.2) on paths from its `cal_data` and `host_data` inputs, whose
  budget already holds the 15 ps input margin; the top's and flat timing's
  are +3.3 ps.
- The top's IR drop is 1.199%, within the 1.5% of the top. The worst point is
  on VSS at the panel tree's buffer `clk_panel_tree_nr` (64.6, 292.7 um),
  which has the leaf buffer `clkbuf_leaf_128_clk` beside it; the top is
  frozen in release 1.3, so the cells were not moved apart.
- The panel's clk to clk_lane skew budget stays at 50 ps: flat timing reads
  up to 43.2 ps in release 1.2, of which at most 1.8 ps is mean skew at SS
  (runs/hold_recovery.rst, section 6).
- The scan chains are stitched by placement as before; reordering by clock
  gate would gain about 5 ps on paths that already meet hold.
- The ECO's detailed route reruns every net of the panel; the 15 nets outside
  the change that it rerouted are given their released wires afterwards, and
  sign-off's routing, DRC and LVS checks pass on the result. Sign-off counts
  184 nets rerouted, all of them nets whose pins the ECO changed (104 kept,
  64 new, 16 removed; runs/eco_saturation.rst, section 5).
- The ECO panel's timing views differ from release 1.2's in their figures
  (extraction of the changed nets), not in their arcs or pins; the LEF is
  equal.

## Release 1.3

Release 1.3 is commit fae3e91. It changes one function against release 1.2
(c6af73c): the lanes saturate yI and yQ to [-31, +31], so that the code -32
never appears in a weight word (BCS Interface Specification, section 10.2).
Everything else (rounding, backoff, frame format, CRC, latency, register
map, ports, pins and the LEF) is as in release 1.2. The change is made as a
functional ECO on the routed release 1.2 database:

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
1.37 ps, runs/eco_saturation.rst and BCS Integration Notes, section 10.1).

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
Notes describe them with R9's figures.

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

## Using the Repository

The test command is `make ci` (run by `.ci/run`). It runs:

- `signoff run signoff/bcs_top.toml --only lock,design,bench,coverage,mutants`
  and the panel's `--only lock,design,bench`;
- `make eco-src` and `signoff run signoff/bcs_panel_eco.toml --only
  lock,design,bench`, so that the patch still applies and its bench passes;
- the kit test (a 256x128 instance must stop synthesis);
- the flow of `bcs_panel` through global placement, which fails on an
  unconstrained endpoint, a constraint that matches nothing, an illegal macro
  or an unconnected supply, then the floorplan and scan check, then each of
  those gates on its deliberate bad input;
- `signoff run --early` on the placed panel and on the top's synthesized
  netlist;
- the ECO's patch checks (`ci-eco`): the patched bench seen failing on the
  released RTL (`make eco-bench-frozen`), the patched panel synthesized and
  its gate change derived, and that derivation seen refusing two bad
  netlists (tests/cases/eco_gates_cases.sh).

`make signoff` takes both levels of release 1.2 from synthesis to GDS (the
panel first, since the top is built on its routed abstract) and runs
`signoff run` on each into build/signoff/bcs_panel and build/signoff/bcs_top.
It then makes the ECO of release 1.3 (`make eco-panel`, `make eco-top`), runs
`signoff run` on `bcs_panel-eco` and `bcs_top-eco`, the own checks of the ECO
design, its run records (into runs/records) and `make handoff`, which writes
the ECO design's views into build/handoff. Steps run beside each other where
they can; every step runs even when an earlier one fails, the steps and their
results are listed in build/signoff/steps.txt, and the target fails if any
step did. R13 took 2 h 30 min on eight threads (NUM_CORES, BACKEND_CORES,
TOP_CORES, JOBS and PANEL_JOBS set the threads; results repeat exactly at
fixed thread counts).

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
read_slang, Verilator, Icarus Verilog, KLayout, ImageMagick and `xvfb-run`
(Debian package xvfb) for layout pictures. `make layer-rc` also needs
Python's numpy (Debian package python3-numpy); no other target does.

## Layout

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL of release 1.2, one module per file |
| eco/ | the change of release 1.3, as a patch to rtl/ and tb/ |
| designs/ | design descriptions of the panel and of the ECO levels |
| model/ | behavioural models of the two SRAM macros |
| tb/ | reference model and top-level testbench |
| constraints/ | SDC by level and mode |
| flow/ | ORFS synthesis settings and the own Tcl stages |
| scripts/ | kit set-up, floorplan check and own sign-off checks |
| signoff/ | sign-off configurations, locked limits and open items |
| doc/ | specification, interface, review and integration notes |
| runs/ | table of runs and run records |
| tests/cases/ | test inputs written by the project |
