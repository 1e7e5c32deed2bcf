# ============================================================================
# Makefile : beam command sequencer checks, flow and hand-off views
# ============================================================================

SHELL   := /bin/bash
JOBS    ?= 8
SIGNOFF := signoff
CI_OUT  := build/signoff_ci

include flow/flow.mk
-include flow/backend.mk
-include flow/backend_top.mk
-include scripts/own_checks.mk
-include flow/eco.mk

.DEFAULT_GOAL := help

.PHONY: help ci ci-function ci-kit ci-gates ci-early ci-early-panel ci-early-top ci-eco ci-clock-gating bench \
        eco-bench-frozen

help:
	@echo "make ci           continuous integration: sign-off function checks, flow of"
	@echo "                  bcs_panel through global placement with its gates, early"
	@echo "                  sign-off of both levels, clock gating of both netlists"
	@echo "make bench        testbench runs under the sign-off command"
	@echo "make eco-bench-frozen"
	@echo "                  the ECO's testbench on the frozen RTL, which must fail"
	@echo "make place-panel  bcs_panel from synthesis through detailed placement"
	@echo "make place-top    bcs_top from synthesis through detailed placement"
	@echo "make signoff      both levels from synthesis to GDS, the ECO on them, the"
	@echo "                  sign-off command on each, the own checks and the hand-off"
	@echo "                  views"
	@echo "make handoff      hand-off views of the ECO design from its signed-off layouts"
	@echo "make layer-rc     layer capacitance of the global-route estimate, fitted to"
	@echo "                  the extraction of both routed levels"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: ci-function ci-kit ci-gates ci-early ci-eco ci-clock-gating

# Lock, design description, bench, coverage and mutants of the top. The panel
# is tested where it stands, in the top's bench. Then the ECO patch is applied
# to a copy and the panel's bench runs on the patched RTL.
ci-function:
	$(SIGNOFF) run signoff/bcs_top.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(CI_OUT)/bcs_top
	$(SIGNOFF) run signoff/bcs_panel.toml --only lock,design,bench -j $(JOBS) --out $(CI_OUT)/bcs_panel
	$(MAKE) eco-src
	$(SIGNOFF) run signoff/bcs_panel_eco.toml --only lock,design,bench -j $(JOBS) --out $(CI_OUT)/bcs_panel_eco

# The ECO's patch: its bench seen failing on the released RTL, its gate change
# derived from the patched synthesis, and that derivation seen refusing bad
# netlists
ci-eco: ci-flow
	$(MAKE) --no-print-directory eco-bench-frozen
	$(MAKE) --no-print-directory synth-panel-eco
	$(MAKE) --no-print-directory $(FLOW_BUILD)/bcs_panel_eco/eco_gates.tcl
	tail -1 $(FLOW_BUILD)/bcs_panel_eco/eco_gates.txt
	tests/cases/eco_gates_cases.sh

# The clock gating check seen passing and failing on its own cases, then on
# both synthesized levels. The top runs even when the panel fails, so that
# both tables are shown.
ci-clock-gating: ci-flow synth-top
	tests/cases/clock_gating_cases.sh
	@status=0; \
	$(MAKE) --no-print-directory clock-gating-panel || status=1; \
	$(MAKE) --no-print-directory clock-gating-top || status=1; \
	exit $$status

# The stripped kit refuses the withdrawn 256x128 shape
ci-kit: test-withdrawn

# Flow of bcs_panel through global placement with its gates and the
# floorplan check, then each gate seen failing on its bad input
ci-gates: ci-flow
	tests/cases/ci_cases.sh

# Constraints and taps before routing: the panel on the database that CI
# placed, the top on its synthesized netlist
ci-early: ci-early-panel ci-early-top

ci-early-panel: ci-flow
	$(SIGNOFF) run signoff/bcs_panel.toml --early $(PANEL)/3_2_ci_legalized.odb -j $(JOBS) --out $(CI_OUT)/bcs_panel_early

# The netlist instantiates the black-boxed panel with the parameters that
# synthesis elaborated, which the timer cannot read, so they are dropped. The
# panel's default LANES is the one synthesized.
$(FLOW_BUILD)/bcs_top/1_2_yosys_early.v: $(FLOW_BUILD)/bcs_top/1_2_yosys.v
	perl -0pe 's/bcs_panel #\((?:\s*\.\w+\([^)]*\),?)*\s*\)/bcs_panel/g' $< > $@
	grep -q "bcs_panel u_panel3" $@

ci-early-top: synth-top
	$(MAKE) $(FLOW_BUILD)/bcs_top/1_2_yosys_early.v
	$(SIGNOFF) run signoff/bcs_top.toml --early $(FLOW_BUILD)/bcs_top/1_2_yosys_early.v -j $(JOBS) --out $(CI_OUT)/bcs_top_early

# ----------------------------------------------------------------------------
# Local runs
# ----------------------------------------------------------------------------
bench:
	$(SIGNOFF) run signoff/bcs_top.toml --only design,bench -j $(JOBS) --out build/signoff_bench

# ----------------------------------------------------------------------------
# ECO testbench on the frozen RTL
# ----------------------------------------------------------------------------
# The patched testbench with the release 1.2 lanes, which still give -32. The
# target passes only when the sign-off command fails the saturation run on its
# check of the code -32.
ECO_FROZEN_OUT := build/signoff_eco_frozen

eco-bench-frozen: eco-src
	@rm -rf $(ECO_FROZEN_OUT) $(ECO_FROZEN_OUT).log
	@status=0; \
	$(SIGNOFF) run signoff/bcs_panel_eco.toml -D design_file=designs/bcs_panel_eco_frozen.json --only bench \
	  -j $(JOBS) --out $(ECO_FROZEN_OUT) > $(ECO_FROZEN_OUT).log 2>&1 || status=$$?; \
	cat $(ECO_FROZEN_OUT).log; \
	log="$(ECO_FROZEN_OUT)/bench/run.test=saturation.log"; \
	if [ $$status -ne 1 ]; then \
	  echo "FAIL eco-bench-frozen: signoff exit status $$status, expected 1 from a failing bench"; exit 1; \
	fi; \
	python3 -c 'import json,sys; bench=json.load(open(sys.argv[1]))["checks"].get("bench",{}); \
	  items={item["name"]: item["status"] for item in bench.get("items",[])}; \
	  sys.exit(0 if bench.get("status")=="fail" and items.get("run/test=saturation")=="fail" else 1)' \
	  $(ECO_FROZEN_OUT)/report.json \
	  || { echo "FAIL eco-bench-frozen: the saturation run was not failed by the bench"; exit 1; }; \
	grep -q "weight fields hold 6'b100000 (-32)" "$$log" \
	  || { echo "FAIL eco-bench-frozen: $$log has no failure of the -32 check"; exit 1; }; \
	echo "PASS eco-bench-frozen: $$(grep -m1 "weight fields hold 6'b100000" "$$log")"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Both levels from synthesis to GDS, the panel first, since the top is built
# on the routed panel's abstract, and then the ECO on the routed levels.
# While the top is built, the panel's sign-off and own checks run beside it
# on fewer threads, followed by the ECO panel, its sign-off and its checks.
# The frozen top's sign-off then runs beside the ECO top and its sign-off,
# and the remaining checks of the ECO design and its hand-off views close the
# run. Every step runs even when an earlier one fails, and the target fails
# at the end if any step did. The steps and their results are listed in
# build/signoff/steps.txt, and the steps that run beside others write their
# output to build/signoff/panel.log and build/signoff/frozen_top.log.
#
# The frozen top keeps its sign-off and the short checks. Its scan flush,
# clock slew, flat timing, run record and hand-off run on the ECO design
# only, because the ECO top holds the same database and these steps take
# about half an hour.
SIGNOFF_BUILD  := build/signoff
ROUTED_VIEWS   := $(FLOW_BUILD)/bcs_panel/abstract
SIGNOFF_FIRST  := flow-panel
SIGNOFF_TOP    := flow-top
SIGNOFF_PANEL  := signoff-run-panel floorplan-panel scan-flush-panel vt-share-panel clock-slew-panel \
                  flow-panel-eco signoff-run-panel-eco floorplan-panel-eco scan-flush-panel-eco vt-share-panel-eco \
                  clock-slew-panel-eco
SIGNOFF_FROZEN := signoff-run-top power-sources floorplan-top four-state vt-share-top
SIGNOFF_ECO    := flow-top-eco signoff-run-top-eco
SIGNOFF_LAST   := power-sources-eco floorplan-top-eco scan-flush-top-eco four-state-eco vt-share-top-eco \
                  clock-slew-top-eco sta-flat-eco run-record-eco handoff
SIGNOFF_STEPS  := $(SIGNOFF_FIRST) $(SIGNOFF_TOP) $(SIGNOFF_PANEL) $(SIGNOFF_FROZEN) $(SIGNOFF_ECO) $(SIGNOFF_LAST)
PANEL_JOBS     ?= 6

.PHONY: signoff $(SIGNOFF_STEPS) handoff

signoff_steps = for step in $(1); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory OWN_PANEL_SPEF=$(PANEL)/6_final.spef OWN_TOP_SPEF=$(TOP)/6_final.spef $(2) $$step; then result=PASS; else result=FAIL; fi; \
	  printf "%-21s %s %6d s\n" $$step $$result $$(( $$(date +%s) - start )) | tee -a $(SIGNOFF_BUILD)/steps.txt; \
	done

signoff:
	@mkdir -p $(SIGNOFF_BUILD); : > $(SIGNOFF_BUILD)/steps.txt
	@$(call signoff_steps,$(SIGNOFF_FIRST))
	@{ $(call signoff_steps,$(SIGNOFF_PANEL),JOBS=$(PANEL_JOBS)); } > $(SIGNOFF_BUILD)/panel.log 2>&1 & \
	$(call signoff_steps,$(SIGNOFF_TOP)); wait
	@{ $(call signoff_steps,$(SIGNOFF_FROZEN),JOBS=$(PANEL_JOBS)); } > $(SIGNOFF_BUILD)/frozen_top.log 2>&1 & \
	$(call signoff_steps,$(SIGNOFF_ECO)); wait
	@$(call signoff_steps,$(SIGNOFF_LAST))
	@echo "make signoff at commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown):"; \
	cat $(SIGNOFF_BUILD)/steps.txt; ! grep -q " FAIL " $(SIGNOFF_BUILD)/steps.txt

flow-panel:
	$(MAKE) --no-print-directory place-panel
	$(MAKE) --no-print-directory final-panel abstract-panel

flow-top:
	$(MAKE) --no-print-directory PANEL_VIEWS=$(ROUTED_VIEWS) place-top
	$(MAKE) --no-print-directory PANEL_VIEWS=$(ROUTED_VIEWS) final-top

# The top's levels check reads the panel's run in build/signoff/bcs_panel.
signoff-run-panel:
	$(SIGNOFF) run signoff/bcs_panel.toml -j $(JOBS) --out $(SIGNOFF_BUILD)/bcs_panel

signoff-run-top:
	$(SIGNOFF) run signoff/bcs_top.toml -j $(JOBS) --out $(SIGNOFF_BUILD)/bcs_top

# ----------------------------------------------------------------------------
# ECO design
# ----------------------------------------------------------------------------
# The ECO stages are made on the frozen levels. Each step fails unless every
# file of its ECO level is there, with the layout files no older than the
# frozen level's final database. PANEL_VIEWS is passed as flow-top passes it,
# because a make run with another value would redo the frozen top from its
# floorplan.
PANEL_ECO       := $(FLOW_BUILD)/bcs_panel_eco
TOP_ECO         := $(FLOW_BUILD)/bcs_top_eco
ECO_VIEWS       := $(PANEL_ECO)/abstract
PANEL_ECO_FILES := $(addprefix $(PANEL_ECO)/,6_final.odb 6_final.def 6_final.v 6_final.gds 6_final.spef 6_final.png) \
                   $(addprefix $(ECO_VIEWS)/,bcs_panel.lef bcs_panel_slow.lib bcs_panel_typical.lib bcs_panel_fast.lib)
TOP_ECO_FILES   := $(addprefix $(TOP_ECO)/,6_final.odb 6_final.def 6_final.v 6_final.gds 6_final.spef)

.PHONY: flow-panel-eco flow-top-eco signoff-run-panel-eco signoff-run-top-eco power-sources-eco floorplan-panel-eco \
        floorplan-top-eco

# synthesized netlist, layout files, frozen final database
define eco_outputs
	@status=0; \
	for file in $(1) $(2); do \
	  [ -f $$file ] || { echo "FAIL $@: no $$file"; status=1; }; \
	done; \
	for file in $(2); do \
	  [ ! -f $$file ] || [ ! $$file -ot $(3) ] || { echo "FAIL $@: $$file is older than $(3)"; status=1; }; \
	done; \
	[ $$status -eq 0 ] && echo "PASS $@: $(words $(1) $(2)) files"
endef

flow-panel-eco:
	$(MAKE) --no-print-directory PANEL_VIEWS=$(ROUTED_VIEWS) eco-panel
	$(call eco_outputs,$(PANEL_ECO)/1_2_yosys.v,$(PANEL_ECO_FILES),$(PANEL)/6_final.odb)

flow-top-eco:
	$(MAKE) --no-print-directory PANEL_VIEWS=$(ROUTED_VIEWS) eco-top
	$(call eco_outputs,$(TOP_ECO)/1_2_yosys.v,$(TOP_ECO_FILES),$(TOP)/6_final.odb)

# The ECO top's levels check reads the ECO panel's run.
signoff-run-panel-eco:
	$(SIGNOFF) run signoff/bcs_panel_eco.toml -j $(JOBS) --out $(SIGNOFF_BUILD)/bcs_panel-eco

signoff-run-top-eco:
	$(SIGNOFF) run signoff/bcs_top_eco.toml -j $(JOBS) --out $(SIGNOFF_BUILD)/bcs_top-eco

# ----------------------------------------------------------------------------
# Power sources and floorplan
# ----------------------------------------------------------------------------
# The power sources that a top configuration includes must be those that the
# top's grid stage wrote from the layout. The ECO leaves the top's grid as it
# is, so both configurations are held to the same table.
POWER_TABLE   ?= $(FLOW_BUILD)/bcs_top/2_5_grid_power.toml
POWER_SOURCES ?= signoff/bcs_top.power.toml
POWER_CONFIG  ?= signoff/bcs_top.toml

power-sources-eco: POWER_CONFIG = signoff/bcs_top_eco.toml

power-sources power-sources-eco:
	@for file in $(POWER_TABLE) $(POWER_CONFIG) $(POWER_SOURCES); do \
	  [ -f $$file ] || { echo "FAIL $@: no $$file"; exit 1; }; \
	done
	@grep -Eq '^include *=.*"$(POWER_SOURCES)"' $(POWER_CONFIG) || { echo "FAIL $@: $(POWER_CONFIG) does not include $(POWER_SOURCES)"; exit 1; }
	@mkdir -p $(SIGNOFF_BUILD)
	@if diff <(grep -v "^#" $(POWER_SOURCES)) <(grep -v "^#" $(POWER_TABLE)) > $(SIGNOFF_BUILD)/$(subst -,_,$@).diff; then \
	  echo "PASS $@: $(POWER_SOURCES) matches $(POWER_TABLE)"; \
	else \
	  echo "FAIL $@: $(POWER_SOURCES) differs from $(POWER_TABLE) in $$(grep -c '^[<>]' $(SIGNOFF_BUILD)/$(subst -,_,$@).diff) lines"; exit 1; \
	fi

# Outline, utilization, macros, channels, layers and scan chains of each
# placed level, and of each ECO level on its final database, whose fill the
# check leaves out
FLOORPLAN_PANEL_DB ?= $(PANEL)/3_3_place.odb
FLOORPLAN_TOP_DB   ?= $(TOP)/3_3_place.odb

floorplan-panel-eco: FLOORPLAN_PANEL_DB = $(PANEL_ECO)/6_final.odb
floorplan-top-eco:   FLOORPLAN_TOP_DB   = $(TOP_ECO)/6_final.odb

floorplan-panel floorplan-panel-eco:
	@[ -f $(FLOORPLAN_PANEL_DB) ] || { echo "FAIL $@: no $(FLOORPLAN_PANEL_DB)"; exit 1; }
	$(call CHECK_FLOORPLAN,bcs_panel,$(FLOORPLAN_PANEL_DB))

floorplan-top floorplan-top-eco:
	@[ -f $(FLOORPLAN_TOP_DB) ] || { echo "FAIL $@: no $(FLOORPLAN_TOP_DB)"; exit 1; }
	$(call CHECK_FLOORPLAN,bcs_top,$(FLOORPLAN_TOP_DB))

# ----------------------------------------------------------------------------
# Layer capacitance
# ----------------------------------------------------------------------------
# The global-route estimate's layer capacitance, fitted to the extraction of
# both routed levels, is written to flow/scripts/layer_rc.tcl, which is
# committed. The target is run by hand on a routed build and is no step of
# make signoff.
LAYER_RC        := build/layer_rc
LAYER_RC_SOURCE ?= a build of commit $(shell git rev-parse --short HEAD)

.PHONY: layer-rc

layer-rc:
	mkdir -p $(LAYER_RC)
	PLATFORM_DIR=$(KIT) BCS_IN=$(PANEL)/5_2_route.odb BCS_SPEF=$(PANEL)/5_2_route.spef \
	BCS_SIGNAL_LAYERS=M2-M6 BCS_CLOCK_LAYERS=M4-M6 BCS_OUT=$(LAYER_RC)/bcs_panel.csv \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/net_rc.tcl > $(LAYER_RC)/bcs_panel.log 2>&1 \
	  || { tail -20 $(LAYER_RC)/bcs_panel.log; exit 1; }
	PLATFORM_DIR=$(KIT) BCS_IN=$(TOP)/5_2_route.odb BCS_SPEF=$(TOP)/reports/5_3_eco.spef \
	BCS_SIGNAL_LAYERS=M2-M7 BCS_CLOCK_LAYERS=M4-M7 BCS_OUT=$(LAYER_RC)/bcs_top.csv BCS_PANEL_VIEWS=$(ROUTED_VIEWS) \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/net_rc.tcl > $(LAYER_RC)/bcs_top.log 2>&1 \
	  || { tail -20 $(LAYER_RC)/bcs_top.log; exit 1; }
	python3 scripts/fit_layer_rc.py flow/scripts/layer_rc.tcl "$(LAYER_RC_SOURCE)" $(KIT)/setRC.tcl \
	  $(LAYER_RC)/bcs_panel.csv $(LAYER_RC)/bcs_top.csv

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each level's GDS, LEF, netlist, constraints, and Liberty and SPEF for each
# corner, with the kit set-up script and the bench's latency figures, from
# the ECO design and its sign-off runs. The Liberty views are written one
# corner a session; the SPEF files are those that sign-off extracted.
# The frozen levels' views are written with HANDOFF_PANEL, HANDOFF_TOP,
# HANDOFF_VIEWS and HANDOFF_RUNS set to their folders.
HANDOFF        := build/handoff
HANDOFF_WORK   := build/handoff_sdc
HANDOFF_PANEL  ?= $(PANEL_ECO)
HANDOFF_TOP    ?= $(TOP_ECO)
HANDOFF_VIEWS  ?= $(ECO_VIEWS)
HANDOFF_RUNS   ?= $(SIGNOFF_BUILD)/bcs_panel-eco $(SIGNOFF_BUILD)/bcs_top-eco
HANDOFF_LIBS    = $(foreach corner,slow typical fast,$(HANDOFF_VIEWS)/bcs_panel_$(corner).lib)

.PHONY: handoff-sdc

handoff:
	rm -rf $(HANDOFF); mkdir -p $(HANDOFF)/bcs_panel $(HANDOFF)/bcs_top
	cp $(HANDOFF_PANEL)/6_final.gds $(HANDOFF_PANEL)/6_final.v $(HANDOFF)/bcs_panel/
	cp $(HANDOFF_VIEWS)/bcs_panel.lef $(HANDOFF_LIBS) $(HANDOFF)/bcs_panel/
	cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF_TOP)/6_final.v $(HANDOFF)/bcs_top/
	for level in bcs_panel bcs_top; do \
	  run=$$(case $$level in bcs_panel) echo $(word 1,$(HANDOFF_RUNS));; *) echo $(word 2,$(HANDOFF_RUNS));; esac); \
	  for corner in SS TT FF; do \
	    cp $$run/parasitics/$$corner.spef $(HANDOFF)/$$level/6_final_$$corner.spef || exit 1; \
	  done; \
	  mv $(HANDOFF)/$$level/6_final.gds $(HANDOFF)/$$level/$$level.gds; \
	  mv $(HANDOFF)/$$level/6_final.v $(HANDOFF)/$$level/$$level.v; \
	done
	for index in 1 2 3; do \
	  corner=$$(echo slow typical fast | cut -d" " -f$$index); spef=$$(echo SS TT FF | cut -d" " -f$$index); \
	  PLATFORM_DIR=$(KIT) BCS_CORNER=$$corner BCS_IN=$(HANDOFF_TOP)/6_final.odb BCS_OUT=$(HANDOFF)/bcs_top \
	  BCS_SDC=constraints/bcs_top_func.sdc BCS_SPEF=$(word 2,$(HANDOFF_RUNS))/parasitics/$$spef.spef \
	  BCS_PANEL_VIEWS=$(HANDOFF_VIEWS) \
	    openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/handoff_views.tcl \
	    > $(HANDOFF)/bcs_top/views_$$corner.log 2>&1 || { tail -20 $(HANDOFF)/bcs_top/views_$$corner.log; exit 1; }; \
	done
	$(MAKE) --no-print-directory handoff-sdc
	cp scripts/kit_setup.sh $(HANDOFF)/
	python3 -c 'import json,sys; r=json.load(open(sys.argv[1])); f=r.get("figures",{}); \
	  names=[n for n in sorted(f) if n.startswith("bench_")]; \
	  names or sys.exit("no bench figures in "+sys.argv[1]); \
	  [print(n, f[n]) for n in names]' $(word 2,$(HANDOFF_RUNS))/report.json > $(HANDOFF)/latency.txt
	cat $(HANDOFF)/latency.txt
	ls -l $(HANDOFF)/*

# Stand-alone constraints of each level, mode and corner, written by the timer
# from the hand-off netlist and the parasitics of that corner, with the
# reference pins found there. Each file is then timed against its source at
# its own corner. A file without a corner in its name, as earlier releases
# wrote, is removed so that it is not handed over by mistake.
handoff-sdc:
	@rm -rf $(HANDOFF_WORK); mkdir -p $(HANDOFF_WORK)
	@for level in bcs_panel bcs_top; do for mode in func shift; do \
	  views=""; [ $$level = bcs_top ] && views=$(HANDOFF)/bcs_panel; \
	  rm -f $(HANDOFF)/$$level/$${level}_$$mode.sdc; \
	  for corner in slow fast; do \
	    spef=$$(case $$corner in slow) echo SS;; fast) echo FF;; esac); \
	    log=$(HANDOFF_WORK)/$${level}_$${mode}_$$corner.log; \
	    out=$(HANDOFF)/$$level/$${level}_$${mode}_$$corner.sdc; \
	    rm -f $$out; \
	    env PLATFORM_DIR=$(KIT) BCS_LEVEL=$$level BCS_CORNER=$$corner BCS_NETLIST=$(HANDOFF)/$$level/$$level.v \
	    BCS_SPEF=$(HANDOFF)/$$level/6_final_$$spef.spef BCS_SDC=constraints/$${level}_$$mode.sdc BCS_OUT=$$out \
	    $${views:+BCS_PANEL_VIEWS=$$views} \
	      sta -threads $(NUM_CORES) -no_init -no_splash -exit flow/scripts/handoff_sdc.tcl > $$log 2>&1 \
	      && [ -f $$out ] || { tail -20 $$log; echo "FAIL handoff-sdc: $$out not written"; exit 1; }; \
	    grep -E "^handoff-sdc: [a-z_]+ reference" $$log | sed "s|^handoff-sdc:|handoff-sdc: $$level $$mode|"; \
	  done; \
	done; done
	BCS_HANDOFF=$(abspath $(HANDOFF)) PLATFORM_DIR=$(abspath $(KIT)) BCS_CHECK_OUT=$(abspath $(HANDOFF_WORK))/check \
	  scripts/check_handoff_sdc.sh
