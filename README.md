# Meerane BCS: Beam Command Sequencer

The beam command sequencer turns the per-symbol beam schedule of an FR2-2 radio
unit into weight frames for the 32 front-end chips of four antenna panels. It
is one top level, `bcs_top`, and one partition, `bcs_panel`, hardened once and
placed four times, on ASAP7 at 1.0 GHz with 24 SRAMs (four 256x64 in the top;
four 256x64 and one 64x256 in each panel). The memory release withdraws the
256x128 shape: the codebook of each panel uses four 256x64 macros, and the
kit set-up script removes the withdrawn views, so that any instance of the old
shape fails the build.

![bcs_top after routing, with the four panels (run S6)](runs/images/bcs_top_routed.png)

The design is **not signed off**. `make signoff` rebuilds both levels from a
clean checkout, runs the sign-off command on each and the project's own
checks, and writes the hand-off views. It has run end to end from clean
checkouts of 0c252bc (run R1) and 0c1bbcc (run R2); their step lists and
verdicts are in [runs/make_signoff.rst](runs/make_signoff.rst). The panel
that those runs built missed hold in shift mode by 6.0 ps on one endpoint.
With the shift-mode budget corrected (56cf881), the panel rebuilt from the
same placement prints `SIGNOFF PASS bcs_panel: 27 passed` (run P3). The top
built on the routed panel of run S5 prints `SIGNOFF PASS bcs_top: 30 passed`
(run S8), and flat timing across both levels passes on that pair of layouts,
with no hold margin left at FF. Those layouts were not built by one
`make signoff` run, the panel's own clock-slew check still fails, and no
clean run of the latest commit has been made. Everything open is listed
below and in signoff/pending.

## Targets and Results

The table gives each target of the specification against the measured
result, with the run and commit that made it. Runs are recorded in
[runs/](runs/README.rst). Runs S6 to S8 are the top on the routed panel of
run S5; runs R1 and R2 are `make signoff` from a clean checkout.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | panel +18.9 ps (R2); top +62.9 ps (R2), +40.1 ps (S8); flat +18.9 ps (R2), +21.2 ps (S8) | R2, 0c1bbcc; S8, 03b7cc5 |
| Hold at FF, 8 ps uncertainty | met | panel -6.0 ps in shift (R1, R2), +4.7 ps in every mode with the corrected shift budget (P3); top +2.9 ps (R2), +3.6 ps (S8); flat +2.9 ps (R2), +0.0 ps (S8) | R2; P3, 56cf881; S8 |
| Strobe to first weight in every serializer | at most 14 cycles | 12 cycles on every panel and symbol | bench workload, S6 |
| Sweep of 128 weights | at most 64 cycles (LANES 2) | 32 cycles at LANES = 4 | bench workload, S6 |
| Strobe to last frame bit | inside the 1,116-cycle symbol | 871 cycles | bench workload, S6 |
| LANES | 2 to 6, placed panel nearest 26,000 cells | 4: 26,997 placed cells | P2, ee6d391 |
| Cells | about 118,000 (26,000 per panel, 14,000 top) | 115,786 logic cells at all levels (4 x 24,214 + 18,930) | S6 |
| SRAMs | 24, no 256x128 | 24; the kit test stops a 256x128 instance | CI1 |
| SLVT share | at most 32% of cells | panel 23.8% of logic cells routed (R1, make vt-share-panel), top 26.4% at placement (T2) | R1, T2 |
| Panel utilization | 53% routed | 52.9% routed | R1 |
| Channels between panels | at most 12 um | 10.44 um | R1 (floorplan-top) |
| Routing layers | panel M1 to M6, top M1 to M7, M8 and M9 power | panel on M2 to M6, top on M2 to M7, no router or DRC violation | R1, S6 |
| Static IR drop | 2% (0.5% panel, 1.5% top) | panel 0.372% (R2); top 1.07% (R2), 1.14% (S8) | R2, S8 |
| Clock slew | within the kit's limits | sign-off: panel 44.3 ps, top 52.9 ps (R2); own check at every tree pin: panel 81.3 ps at typical against 60 ps (R2) | R2 |
| Power, typical, workload | not given | panel 35.2 mW, top with four panels 170.6 mW | R1, S6 |
| Port budgets, both modes | requirements' I/O delays | early sign-off of both levels passes; full runs pass the sdc and constrained checks | CI1, S6 |

## Closed and Open

Closed at this commit:

- Specification (doc/specification.rst, doc/interface.rst), design review
  table (doc/design_review.rst), integration notes (doc/integration.rst).
- Reference model and all RTL at full size, LANES = 4.
- Top-level testbench: eleven runs, all passing, about 17 s together; line
  coverage 99.9% and branch coverage 99.2% (S6); mutant checks pass in CI.
  Survivors and uncovered lines that no port-level test can reach are listed
  with their reasons in tb/SURVIVORS.rst.
- Kit set-up script and the test that the withdrawn shape fails the build.
- Constraints by mode (`func`, `shift`) for both levels, with panel budgets
  derived from the top's crossing and a 50 ps clk-to-clk_lane skew budget.
- Floorplan, macros, pins, power grid, scan (eight chains a panel, chain k
  through the top's segment and then panels 0 to 3), clock trees, routing,
  ECO and GDS of both levels, all from `make signoff`.
- The top's power grid and bump sites (run G1): 1.14% static drop against
  its 1.5% share (S6).
- Hand-off views: `make handoff` writes each level's GDS, LEF, Liberty (one
  session a corner), netlist, SPEF for each corner and SDC, with the kit
  set-up script and the latency figures.
- Own checks run by `make signoff`: scan flush of the final netlists, four-
  state simulation, SLVT share, floorplan (utilization, channels), clock slew
  of the panel, the power-source table and flat timing. Each is seen failing
  on a bad input (`make test-own-cases`).

Open:

- The panel built by `make signoff` at 0c252bc and 0c1bbcc missed hold at
  FF in shift mode by 6.0 ps on one endpoint (u_latch/latch_armed to
  u_panel_in/frame_request, clk_lane to clk), because its shift constraints
  let clk_lane lead clk by 200 ps. The top's tree keeps that lead within
  48 ps (S8), so the budget is now 30 ps; the panel rebuilt with it passes
  every sign-off check (P3). The top has not been rebuilt on that panel.
- Flat timing failed in R1 and R2 on the clk to clk_lane skew at SS (up to
  55.8 and 53.9 ps against 50 ps). The check now removes the common path
  pessimism at the split buffer (3f59197), and with it R2's netlists and
  parasitics pass in every mode and corner. The top on the panel of S5
  passes too (S8), with 0.0 ps of hold left at FF. A clean `make signoff`
  of the latest commit has not been run.
- The panel built by `make signoff` reads 81.3 ps of clock slew at the
  typical corner (78.3 ps in P3) on the two tree roots that its clock port's
  buffer drives, against the kit's 60 ps (own check clock-slew-panel). The
  panel of run S5 read 52.7 ps; sign-off's own clocks check passes.
- The locked planned cell counts are twice the specification's figures; the
  item stands in signoff/pending.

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
