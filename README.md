# Meerane BCS: Beam Command Sequencer

The beam command sequencer turns the per-symbol beam schedule of an FR2-2 radio
unit into weight frames for the 32 front-end chips of four antenna panels. It
is one top level, `bcs_top`, and one partition, `bcs_panel`, hardened once and
placed four times, on ASAP7 at 1.0 GHz with 24 SRAMs (four 256x64 in the top;
four 256x64 and one 64x256 in each panel). The memory release withdraws the
256x128 shape: the codebook of each panel uses four 256x64 macros, and the
kit set-up script removes the withdrawn views, so that any instance of the old
shape fails the build.

![bcs_top after routing, with the four panels (release run R9)](runs/images/bcs_top_routed_r9.png)

The design is signed off at release 1.1 (commit a812f53). Run R9, a `make
signoff` from a clean checkout of that commit, built both levels from
synthesis to GDS and printed `SIGNOFF PASS bcs_panel: 29 passed` and
`SIGNOFF PASS bcs_top: 30 passed`, with the locked limits compared, and every
own check passed, flat timing of both levels and the clock slew at every tree
pin of both levels among them. Its layouts are those of run R8 (09e156a), and
`signoff run --release` passes on both levels. Release 1.1 replaces release
1.0 (660adc7, run R7), whose top had clock tree pins at up to 149 ps of slew
at TT and whose hand-off timing views of the top counted the constraints'
port drivers into every arc (findings C10 and C11 of doc/design_review.rst).
The runs are recorded in [runs/make_signoff.rst](runs/make_signoff.rst).

## Targets and Results

The table gives each target of the specification against the result of run
R9, a `make signoff` from a clean checkout of a812f53, unless another run is
named. R9 gave every sign-off figure of R8 again. Runs are recorded in
[runs/](runs/README.rst), R8 and R9 in
[runs/make_signoff.rst](runs/make_signoff.rst), and R9's generated run
records (five worst paths per mode, hold cells by cause, cells by stage,
flat timing) in [runs/records/](runs/records/).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | panel +23.4 ps, top +30.1 ps, flat +23.4 ps | R9, a812f53 |
| Hold at FF, 8 ps uncertainty | met | panel +2.9 ps, top +16.7 ps, flat +12.3 ps, in both modes | R9 |
| Strobe to first weight in every serializer | at most 14 cycles | 12 cycles on every panel and symbol | R9 (bench) |
| Sweep of 128 weights | at most 32 cycles | 32 cycles at LANES = 4 | R9 (bench) |
| Strobe to last frame bit | inside the 1,116-cycle symbol | 871 cycles | R9 (bench) |
| Cells | about 118,000 (26,000 per panel, 14,000 top); synthesized at most 52,000 and 28,000 | 115,859 logic cells at all levels (sign-off's count); 146,136 cells after routing without taps and fill (4 x 30,047 + 25,948); synthesized 25,827 and 21,630 | R9 |
| Die area | panel at most 16,500 um2, top at most 105,000 um2 | panel 16,462 um2, top 103,367 um2 | R9 |
| SRAMs | 24, no 256x128 | 24; the kit test stops a 256x128 instance | R9, CI |
| SLVT share | at most 32% of cells | panel 24.0%, top 21.9%, all levels 23.7% of logic cells | R9 (vt-share) |
| Panel utilization | 53% routed | 52.8% | R9 |
| Channels between panels | at most 12 um | 10.44 um | R9 (floorplan-top) |
| Routing layers | panel M1 to M6, top M1 to M7, M8 and M9 power | no router or DRC violation at either level | R9 |
| Static IR drop | 2% (0.5% panel, 1.5% top) | panel 0.370%, top 1.019% | R9 |
| Clock slew | within the kit's limits | sign-off, at register and SRAM pins: panel 43.3 ps, top 24.1 ps; own checks at every clock tree pin at TT: panel 41.8 ps, top 48.6 ps (61.9 and 54.5 ps at SS) | R9 |
| Power, typical, workload | not given | panel 35.3 mW; top 170.8 mW with the four panels | R9 |
| Port budgets, both modes | requirements' I/O delays | sdc, constrained and slack checks of both levels | R9 |

## Closed and Open

Closed (figures from R9 unless named):

- Specification (doc/specification.rst, doc/interface.rst), design review
  with the closure findings C1 to C11 (doc/design_review.rst), integration
  notes (doc/integration.rst), read once more against the final design.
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
- The top's clock trees meet the kit's 60 ps at every tree pin at TT (48.6
  ps; 149.4 ps in R7): tree nets with more than twelve buffer inputs are
  halved, long nets get repeaters every 50 um, the panel trees repeat every
  branch over 50 um, and a root buffer stands at the `clk` pin (09e156a).
- `bcs_panel`: `SIGNOFF PASS bcs_panel: 29 passed` in R9.
- `bcs_top`: `SIGNOFF PASS bcs_top: 30 passed` in R9 (setup, hold in both
  modes, clocks, gate-level bench, equivalence, crossings, LVS, DRC,
  routing, IR drop, power, constraints, levels, goals, record). In R8 the
  same layout failed sign-off's record check, on the setup figure recorded
  from an earlier layout, which a812f53 records again, and the own flat
  timing check in shift mode at SS, which then removed no common clock path
  pessimism in shift mode and read clk_lane up to 52.3 ps after clk at
  panel 1 against the 50 ps budget (26.2 ps with it removed, b2468a0).
- Own checks run by `make signoff`, all passing in R9: scan flush of the
  final netlists, four-state simulation, SLVT share, floorplan (utilization,
  channels), clock slew at every clock tree pin of each level, the
  power-source table and flat timing of both levels in both modes at SS and
  FF, with the common clock path pessimism removed in both modes (b2468a0).
  Each is seen failing on a bad input (`make test-own-cases`).
- Run records of R9 (`make run-record`): the five worst setup and hold paths
  of each level, mode and corner from sign-off's reports, hold cells by
  cause, cells by stage and flat timing, in runs/records.
- Hand-off views: `make handoff` writes each level's GDS, LEF, Liberty (one
  session a corner, without the constraints' port drivers), netlist, SPEF for
  each corner and SDC, with the kit set-up script and the latency figures.
  The SDC of each mode is written by the timer from the final netlist, in
  standard commands only, and is timed against its source at SS and FF.
- Stages redone by content, not by date (content stamps), and the flow
  scripts share their corner loading, the top's preamble and the panel's
  hold budget with the constraints.
- A second clone, used as a new user would from this file alone, ran
  `make ci` with an empty HOME and passed (862 s, at b8f449f).

Open:

- signoff/pending is empty, and no sign-off check is open.
- The panel's hold at FF passes with +2.9 ps (R9), on paths from its
  `host_data` inputs, whose budget already holds the 15 ps margin; flat
  timing reads hold at +12.3 ps or more.
- The top's setup margin fell from +45.3 ps (R7) to +30.1 ps (R8). Its
  worst path, inside `u_calinterp`, is launched through one of the new
  repeaters (`clk_repeater_2`) and captured on a sibling branch without one:
  at SS the launch clock arrives 555.5 ps and the capture clock 471.1 ps
  after the edge, 31.7 ps of skew once 52.7 ps of common path pessimism is
  removed. The repeaters are not balanced across branches.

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
build/handoff), `make test-own-cases` (each own check on its bad input),
`make bench`, and the back-end and own-check targets listed by `make help`.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off: only SIGNOFF PASS is signed off. It also needs OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform ($FLOW_HOME), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, ImageMagick and `xvfb-run`
(Debian package xvfb) for layout pictures.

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
