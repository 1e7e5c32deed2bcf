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

Release 1.2 is commit c6af73c (section Release 1.2 below). Run R12, a
`make signoff` from a clean checkout of c6af73c beside the locked limits,
printed `SIGNOFF PASS bcs_panel: 29 passed` and `SIGNOFF PASS bcs_top: 30
passed`, and every own check passed, flat timing and the hand-off constraint
check among them. `signoff run --release` at c6af73c on R12's layouts
passed on both levels. R12's netlists and DEF of both levels equal those of
run R11 (bfeb0f9), from which c6af73c records its figures. Release 1.1
(a812f53, run R9) is the release before it. The runs are recorded in
[runs/make_signoff.rst](runs/make_signoff.rst) and
[runs/hold_recovery.rst](runs/hold_recovery.rst).

## Targets and Results

The table gives each target of the specification against the result of run
R12, a `make signoff` from a clean checkout of c6af73c, unless another run is
named. R12 rebuilt R11's netlists and DEF exactly, and the figures of its
sign-off reports and the output of its own checks equal R11's (compared
apart from paths, run times and the record verdicts). Runs are recorded in
[runs/](runs/README.rst), and R12's generated run records (five worst paths
per mode, hold cells by cause, cells by stage, flat timing) in
[runs/records/](runs/records/).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | panel +18.6 ps, top +50.5 ps, flat +18.6 ps | R12, c6af73c |
| Hold at FF, 8 ps uncertainty | met | panel +0.2 ps, top +3.3 ps, flat +3.3 ps, in both modes | R12 |
| Strobe to first weight in every serializer | at most 14 cycles | 12 cycles on every panel and symbol | R12 (bench) |
| Sweep of 128 weights | at most 32 cycles | 32 cycles at LANES = 4 | R12 (bench) |
| Strobe to last frame bit | inside the 1,116-cycle symbol | 871 cycles | R12 (bench) |
| Cells | about 118,000 (26,000 per panel, 14,000 top); synthesized at most 52,000 and 28,000 | 115,859 logic cells at all levels (sign-off's count); 134,503 cells after routing without taps and fill (4 x 28,117 + 22,035); synthesized 25,827 and 21,630 | R12 |
| Die area | panel at most 16,500 um2, top at most 105,000 um2 | panel 16,462 um2, top 103,367 um2 | R12 |
| SRAMs | 24, no 256x128 | 24; the kit test stops a 256x128 instance | R12, CI |
| SLVT share | at most 32% of cells | panel 25.7%, top 26.1%, all levels 25.8% of logic cells | R12 (vt-share) |
| Panel utilization | 53% routed | 51.5% | R12 |
| Channels between panels | at most 12 um | 10.44 um | R12 (floorplan-top) |
| Routing layers | panel M1 to M6, top M1 to M7, M8 and M9 power | no router or DRC violation at either level | R12 |
| Static IR drop | 2% (0.5% panel, 1.5% top) | panel 0.374%, top 1.199% | R12 |
| Clock slew | within the kit's limits | sign-off, at register and SRAM pins: panel 42.5 ps, top 24.3 ps; own checks at every pin of the clock networks at TT: panel 42.5 ps, top 46.5 ps (62.0 and 52.6 ps at SS) | R12 |
| Power, typical, workload | not given | panel 35.3 mW; top 170.7 mW with the four panels | R12 |
| Port budgets, both modes | requirements' I/O delays | sdc, constrained and slack checks of both levels | R12 |

## Closed and Open

Closed (figures from R12 unless named; they equal R11's):

- Specification (doc/specification.rst, doc/interface.rst), design review
  with the closure findings C1 to C11 (doc/design_review.rst), integration
  notes (doc/integration.rst) with R11's figures.
- Reference model and all RTL at full size, LANES = 4, with the two changes
  after the freeze described below.
- Top-level testbench: eleven runs, all passing at RTL and on both levels'
  netlists; line coverage 99.9% and branch coverage 99.2%; mutant checks
  pass. Survivors and uncovered lines that no port-level test can reach are
  listed with their reasons in tb/SURVIVORS.rst.
- Kit set-up script and the test that the withdrawn shape fails the build.
- Constraints by mode (`func`, `shift`) for both levels, with panel budgets
  derived from the top's crossing, a 15 ps hold margin at the panel's inputs
  and a 50 ps clk-to-clk_lane skew budget.
- Floorplan, macros, pins, power grid with bump sites, scan (eight chains a
  panel; chains 0 to 6 through the top's segment and then panels 0 to 3,
  chain 7 on clk_lane), clock trees, routing, ECO and GDS of both levels, all
  from `make signoff`.
- The top's clock trees meet the kit's 60 ps at every tree pin at TT (46.5
  ps; 149.4 ps in R7): tree nets with more than twelve buffer inputs are
  halved, long nets get repeaters every 50 um, the panel trees repeat every
  branch over 50 um, and a root buffer stands at the `clk` pin (09e156a).
  Early subtrees of the register trees are padded to the latest leaf
  (ee4476b): the routed top's clk registers arrive within 30.4 ps at SS
  (69.9 ps in R10), and the top's setup rose from +30.1 to +50.5 ps.
- Hold repair with the margins that extraction justifies: global-route
  estimates of hold use layer capacitance fitted to this design's extraction
  (`make layer-rc`, flow/scripts/layer_rc.tcl), and the hold cells fell from
  3,232 to 1,301 a panel and from 4,946 to 943 at the top, 17,874 to 6,147
  in the design (runs/hold_recovery.rst).
- `bcs_panel`: `SIGNOFF PASS bcs_panel: 29 passed` in R12, the clean
  `make signoff` of c6af73c, and again with `--release` at c6af73c on R12's
  layout.
- `bcs_top`: `SIGNOFF PASS bcs_top: 30 passed` in R12 and again with
  `--release` at c6af73c on R12's layout (setup, hold in both modes, clocks,
  gate-level bench, equivalence, crossings, LVS, DRC, routing, IR drop,
  power, constraints, levels, goals, record).
- Own checks run by `make signoff`, all passing in R12: scan flush of the
  final netlists, four-state simulation, SLVT share, floorplan (utilization,
  channels), clock slew at every clock tree pin of each level, the
  power-source table and flat timing of both levels in both modes at SS and
  FF, with the common clock path pessimism removed in both modes (b2468a0).
  Each is seen failing on a bad input (`make test-own-cases`, all 18 cases at
  bf5f815 on R12's build), the hand-off constraint check among them.
- Run records of R12 (`make run-record`): the five worst setup and hold
  paths of each level, mode and corner from sign-off's reports, hold cells
  by cause (with the cells whose worst path ends at a scan input), cells by
  stage and flat timing, in runs/records.
- Hand-off views: `make handoff` writes each level's GDS, LEF, Liberty (one
  session a corner, without the constraints' port drivers), netlist, SPEF for
  each corner and SDC, with the kit set-up script and the latency figures.
  The SDC of each mode is written by the timer from the final netlist, in
  standard commands only, and is timed against its source at SS and FF. In
  R12 all four level and mode pairs gave worst slacks equal to 0.0001 ps.
  Since d4ce3bf (after the release) the check compares the slack of every
  timing endpoint, not only the worst. On R12's hand-off folder it compared
  7,477 and 4,334 endpoints of the panel (func, shift) and 6,186 and 6,178
  of the top, and found no difference above 0.0001 ps.
- Stages redone by content, not by date (content stamps), and the flow
  scripts share their corner loading, the top's preamble and the panel's
  hold budget with the constraints.
- A second clone, used as a new user would from this file alone, ran
  `make ci` with an empty HOME and passed (862 s, at b8f449f).

Open:

- signoff/pending is empty, and no sign-off check is open.
- Hold margins are small: the panel's hold at FF is +0.2 ps (R12) on paths
  from its `cal_data` and `host_data` inputs, whose budget already holds the
  15 ps input margin; the top's and flat timing's are +3.3 ps.
- The top's IR drop rose from 1.019% (R9) to 1.199% (R11, R12), within the
  1.5% of the top. The worst point is R9's, on VSS at the panel tree's buffer
  `clk_panel_tree_nr` (64.6, 292.7 um), which now has the leaf buffer
  `clkbuf_leaf_128_clk` beside it; the cells were not moved apart.
- The panel's clk to clk_lane skew budget stays at 50 ps: flat timing reads
  up to 43.2 ps, of which at most 1.8 ps is mean skew at SS
  (runs/hold_recovery.rst, section 6).
- The scan chains are stitched by placement as before; reordering by clock
  gate would gain about 5 ps on paths that already meet hold.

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

Open in this release: the points listed under Open in the section Closed
and Open.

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
- the kit test (a 256x128 instance must stop synthesis);
- the flow of `bcs_panel` through global placement, which fails on an
  unconstrained endpoint, a constraint that matches nothing, an illegal macro
  or an unconnected supply, then the floorplan and scan check, then each of
  those gates on its deliberate bad input;
- `signoff run --early` on the placed panel and on the top's synthesized
  netlist.

`make signoff` takes both levels from synthesis to GDS (the panel first,
since the top is built on its routed abstract), runs `signoff run` on each
level into build/signoff/bcs_panel and build/signoff/bcs_top, then the own
checks, the run records (`make run-record`, into runs/records) and `make
handoff`. The panel's sign-off and own checks run beside the top's flow.
Every step runs even when an earlier one fails; the steps and their results
are listed in build/signoff/steps.txt, and the target fails if any step did.
It takes about two and a quarter hours on eight threads (NUM_CORES,
BACKEND_CORES, TOP_CORES, JOBS and PANEL_JOBS set the threads; results repeat
exactly at fixed thread counts).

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
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | behavioural models of the two SRAM macros |
| tb/ | reference model and top-level testbench |
| constraints/ | SDC by level and mode |
| flow/ | ORFS synthesis settings and the own Tcl stages |
| scripts/ | kit set-up, floorplan check and own sign-off checks |
| signoff/ | sign-off configurations, locked limits and open items |
| doc/ | specification, interface, review and integration notes |
| runs/ | table of runs and run records |
| tests/cases/ | test inputs written by the project |
