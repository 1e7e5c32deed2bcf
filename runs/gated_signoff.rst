.. ===========================================================================
.. gated_signoff.rst : sign-off run R15 of the clock-gated design
.. ===========================================================================

=====================================
Run Record: Sign-off of the Gated RTL
=====================================

1 Run
=====

R15 is a ``make signoff`` from a clean checkout of commit 5ddd13f, with an
empty build folder and the locked limits, on eight threads (NUM_CORES 4,
BACKEND_CORES and TOP_CORES 8). It took 2 h 50 min, beside the own checks'
bad cases on R14's databases (about 15 minutes of one thread). Both levels
were built from synthesis, and every step passed:

.. code-block:: text

   make signoff at commit 5ddd13f:
   flow-panel            PASS   3811 s
   signoff-run-panel     PASS   1401 s
   floorplan-panel       PASS      3 s
   scan-flush-panel      PASS     59 s
   vt-share-panel        PASS      7 s
   clock-slew-panel      PASS    215 s
   clock-gating-panel    PASS     10 s
   flow-top              PASS   2761 s
   signoff-run-top       PASS   1754 s
   power-sources         PASS      0 s
   floorplan-top         PASS      4 s
   scan-flush-top        PASS    841 s
   four-state            PASS      1 s
   vt-share-top          PASS     15 s
   clock-slew-top        PASS    141 s
   clock-gating-top      PASS      4 s
   sta-flat              PASS    268 s
   run-record            PASS    174 s
   handoff               PASS    458 s

.. code-block:: text

   SIGNOFF PASS bcs_panel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

2 Repeated Results
==================

The panel repeated R14 (63a03b8) exactly. Its synthesized netlist and every
stage database through routing, the final netlist, DEF and database, the
timing views and the LEF are equal to R14's (md5), and so is every figure of
its sign-off report but the simulation time. Its routed picture is byte for
byte R14's, so ``images/bcs_panel_routed_r14.png`` shows R15 as well.

The top repeated R14 through its clock tree stage (``4_1_cts.odb`` equal) and
departed from it in the tree repair stage. Every line of that stage's log up
to the mirroring step is the same, and there the two runs differ on the same
database at the same thread count:

.. code-block:: text

   R14  [INFO DPL-0020] Mirrored 5409 instances
   R15  [INFO DPL-0020] Mirrored 5407 instances

``optimize_mirroring`` therefore does not repeat exactly on the top, while it
did on the panel (7,082 and 7,825 instances in both runs). Everything after
it differs slightly. At the ECO stage R15's top held +7.5 ps of hold at SS
in functional mode, where R14's missed by 0.66 ps, so the stage's hold
passes found no endpoint under their 3 ps threshold:

.. code-block:: text

   eco_hold: func 0 endpoints under 3 ps of hold at FF, worst 7.9 ps
   eco_hold: func 0 endpoints under 3 ps of hold at SS, worst 7.5 ps
   eco_hold: shift 0 endpoints under 3 ps of hold at FF, worst 8.5 ps

The cause of the difference in the mirroring step was not looked into
further. The step's gain is a few um of wire, and it stays in the flow.

3 Figures
=========

The top's figures against Q5 (R14's routed top after 7337a06's ECO stage) are
given in the following table. The panel's are R14's.

.. list-table:: bcs_top, Q5 and R15
   :header-rows: 1

   * - Figure
     - Q5
     - R15
   * - Setup at SS (sign-off)
     - +32.6 ps
     - +31.2 ps
   * - Hold at FF / at SS (sign-off)
     - +5.7 / +5.5 ps
     - +5.6 / +7.5 ps
   * - Flat setup at SS, hold at FF in func / shift
     - +7.0, +7.5 / +8.5 ps
     - +7.0, +7.9 / +8.5 ps
   * - clk_lane against clk at the panels' pins, func, SS
     - +44.8 / -43.1 ps
     - +42.7 / -44.2 ps
   * - Hold ECO swaps to RVT
     - 5
     - 0
   * - Placed cells (sign-off) / hold cells
     - 18,230 / 1,632
     - 18,226 / 1,628
   * - Cell area
     - 2,629.6 um2
     - 2,629.3 um2
   * - Wire length
     - 165,086 um
     - 164,909 um
   * - Typical power with four panels
     - 160.39 mW
     - 160.39 mW
   * - IR drop
     - 1.085%
     - 1.077%
   * - Clock slew at TT (sign-off / own check, every pin)
     - 42.7 / 49.9 ps
     - 49.1 / 49.6 ps
   * - Clock slew at SS (own check, every pin)
     - 65.4 ps
     - 65.0 ps

Sign-off's clock slew figure of the top, read at register and SRAM clock
pins, rose from 42.7 ps (at ``u_regs/sweep_max_clear[3]``) to 49.1 ps, at
``g_panel[0].stat_overrun_q`` beside panel 0. The own check reads that pin at
49.1 ps too, the worst of its sinks (43.1 ps in Q5), and the tree's own pins
at up to 49.6 ps, against the kit's 60 ps. Why that leaf got slower was not
looked into.

4 After the Run
===============

``signoff run --record`` on R15's layouts, into folders of their own, wrote
the figures of runs/signoff.csv for both levels (row RC15 of the BCS Runs
table). ``tests/cases/own_checks.sh``, the script of ``make
test-own-cases``, ran on R15's databases after the run, with the placed
panel's views written by the rule of ``abstract-panel-early``. Every own
check failed on each of its bad inputs with the expected report, all 20
cases in 11 min 26 s (row OC15 of the BCS Runs table):

.. code-block:: text

   PASS scan_broken            PASS sta_flat_skew
   PASS scan_missing           PASS sta_flat_paths
   PASS four_state_unknown     PASS power_sources
   PASS four_state_missing     PASS handoff_source
   PASS vt_share_slvt          PASS handoff_unmatched
   PASS vt_share_missing       PASS handoff_budget
   PASS clock_slew_limit       PASS handoff_endpoint
   PASS clock_slew_foreign     PASS handoff_corner_pin
   PASS clock_slew_missing     PASS handoff_wrong_corner
   PASS clock_slew_no_views    PASS handoff_missing

During the run the same script passed all 20 cases on R14's databases and
hand-off views as well. Its first try there had no hand-off views beside it,
and its hand-off cases failed for that reason, as the script reports.
