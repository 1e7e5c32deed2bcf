# Meerane BCS: Beam Command Sequencer

The beam command sequencer turns the per-symbol beam schedule of an FR2-2 radio
unit into weight frames for the 32 front-end chips of four antenna panels. It
is one top level, `bcs_top`, and one partition, `bcs_panel`, hardened once and
placed four times, on ASAP7 at 1.0 GHz with 24 SRAMs (four 256x64 in the top;
four 256x64 and one 64x256 in each panel). The memory release withdraws the
256x128 shape: the codebook of each panel uses four 256x64 macros, and the
kit set-up script removes the withdrawn views, so that any instance of the old
shape fails the build.

![bcs_top after routing, with the four panels (run R5)](runs/images/bcs_top_routed_r5.png)

The design is **not signed off**. Run R5, a `make signoff` from a clean
checkout of 53d7558, built both levels from synthesis to GDS. The panel
prints `SIGNOFF PASS bcs_panel: 28 passed`, and its own checks pass. The top
fails sign-off's clocks check by 0.28 ps of clock slew at TT on one register
clock pin (60.28 ps against 60 ps), and flat timing across both levels
misses hold at FF by less than 0.05 ps on one path into panel 2. Both stand
in signoff/pending with their causes. R5's step list and the runs before it
(R3 and R4, each stopped by a failure that the next commit fixed) are in
[runs/make_signoff.rst](runs/make_signoff.rst).

## Targets and Results

The table gives each target of the specification against the result of run
R5, a `make signoff` from a clean checkout of 53d7558, unless another run is
named. Runs are recorded in [runs/](runs/README.rst), R5 in
[runs/make_signoff.rst](runs/make_signoff.rst). The run records of
`make run-record` (five worst paths, hold cells by cause, cells by class)
were not generated from R5 at this commit.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | panel +20.9 ps, top +31.1 ps, flat +20.9 ps | R5, 53d7558 |
| Hold at FF, 8 ps uncertainty | met | panel +6.3 ps, top +3.8 ps, flat -0.0 ps (one endpoint, functional mode) | R5 |
| Strobe to first weight in every serializer | at most 14 cycles | 12 cycles on every panel and symbol | R5 (bench) |
| Sweep of 128 weights | at most 32 cycles | 32 cycles at LANES = 4 | R5 (bench) |
| Strobe to last frame bit | inside the 1,116-cycle symbol | 871 cycles | R5 (bench) |
| Cells | about 118,000 (26,000 per panel, 14,000 top); synthesized at most 52,000 and 28,000 | 145,929 cells at all levels after routing, without taps and fill (4 x 29,996 + 25,945, the vt-share count); synthesized 25,827 and 21,638 | R5 |
| Die area | panel at most 16,500 um2, top at most 105,000 um2 | panel 16,462 um2; top outline unchanged at 103,367 um2 (S8) | R5, S8 |
| SRAMs | 24, no 256x128 | 24; the kit test stops a 256x128 instance | R5, CI |
| SLVT share | at most 32% of cells | panel 24.1%, top 21.7%, all levels 23.7% of logic cells | R5 (vt-share) |
| Panel utilization | 53% routed | 52.8% | R5 |
| Channels between panels | at most 12 um | 10.44 um | R2 (floorplan-top; the outline is unchanged) |
| Routing layers | panel M1 to M6, top M1 to M7, M8 and M9 power | panel: no router or DRC violation; top: routing and DRC not read at this commit | R5 |
| Static IR drop | 2% (0.5% panel, 1.5% top) | panel 0.369%, top within its 1.5% share (sign-off ir check passes; figure not read at this commit) | R5 |
| Clock slew | within the kit's limits | sign-off: panel 43.4 ps, top 60.3 ps (one pin over 60 ps); own check at every panel tree pin 42.0 ps at TT (62.1 ps at SS) | R5 |
| Power, typical, workload | not given | panel 35.3 mW; top not read at this commit | R5 |
| Port budgets, both modes | requirements' I/O delays | sdc, constrained and slack checks of both levels | R5 |

## Closed and Open

Closed (figures from R5 unless named):

- Specification (doc/specification.rst, doc/interface.rst), design review
  with the closure findings C1 to C8 (doc/design_review.rst), integration
  notes (doc/integration.rst).
- Reference model and all RTL at full size, LANES = 4, with the two changes
  after the freeze described below.
- Top-level testbench: eleven runs, all passing at RTL and on both levels'
  netlists, about 19 s together at RTL; line coverage 99.9% and branch
  coverage 99.2%; mutant checks pass in CI. Survivors and uncovered lines
  that no port-level test can reach are listed with their reasons in
  tb/SURVIVORS.rst.
- Kit set-up script and the test that the withdrawn shape fails the build.
- Constraints by mode (`func`, `shift`) for both levels, with panel budgets
  derived from the top's crossing and a 50 ps clk-to-clk_lane skew budget.
- Floorplan, macros, pins, power grid with bump sites, scan (eight chains a
  panel, chain k through the top's segment and then panels 0 to 3), clock
  trees, routing, ECO and GDS of both levels, all from `make signoff`.
- `bcs_panel`: `SIGNOFF PASS bcs_panel: 28 passed`, and its own checks
  (floorplan, scan flush, SLVT share, clock slew at every tree pin) pass.
- `bcs_top`: every sign-off check but clocks passes in R5 (setup, hold in
  both modes, gate-level bench, equivalence, crossings, LVS, IR drop, power,
  constraints); the power-source table and the floorplan check pass.
- Hand-off views: `make handoff` writes each level's GDS, LEF, Liberty (one
  session a corner), netlist, SPEF for each corner and SDC, with the kit
  set-up script and the latency figures.
- Own checks run by `make signoff`: scan flush of the final netlists, four-
  state simulation, SLVT share, floorplan (utilization, channels), clock slew
  of the panel, the power-source table and flat timing. Each is seen failing
  on a bad input (`make test-own-cases`).
- Stages redone by content, not by date (content stamps), and the flow
  scripts share their corner loading, the top's preamble and the panel's
  hold budget with the constraints.

Open:

- Top clock slew (`bcs_top:clocks`): 60.28 ps at TT at
  `g_panel[3].host_data_q[26]/CLK`, 0.28 ps over the kit's limit, on one of
  2,599 register clock pins. The top's clock tree stage gives its leaf nets no
  slew margin; a margin in the tree builder or a larger leaf buffer at the
  ECO is the next step.
- Flat hold (`sta_flat`): -0.0 ps at FF in functional mode on
  `u_panel2/u_panel_in/host_write_data[48]`. The flat hold ECO (C2) raised 20
  of the 21 endpoints under its 3 ps margin, from as low as -7.1 ps; this one
  has no top cell left that a Vt swap can slow. The cause is the panel's
  input budget, which takes the top's minimum arrival as 0 ps against the
  panel's mean clock; a negative minimum input delay in the panel's
  constraints, so that the panel pads its own inputs, is the fix at the
  cause. Setup (+20.9 ps at SS) and the clk to clk_lane skew pass.
- Run R5's own-check steps after the top's sign-off (scan flush and SLVT
  share of the top, four-state, run records, hand-off views) were still
  running when this commit was made; their results are not part of it.
  Flat timing was run by hand in R5's clone on its layouts (func at SS and
  FF and shift at SS read; shift at FF not yet read).
- The flat check finds no common clock pin in shift mode, so there it
  removes no common path pessimism (pessimistic).
- No confirming `make signoff` and no `signoff run --release` of a release
  commit: release 1.0 is not declared.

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
