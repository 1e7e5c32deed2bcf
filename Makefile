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

.DEFAULT_GOAL := help

.PHONY: help ci ci-function ci-kit ci-gates ci-early ci-early-panel ci-early-top ci-clock-gating bench

help:
	@echo "make ci           continuous integration: sign-off function checks, flow of"
	@echo "                  bcs_panel through global placement with its gates, early"
	@echo "                  sign-off of both levels, clock gating of both netlists"
	@echo "make bench        testbench runs under the sign-off command"
	@echo "make place-panel  bcs_panel from synthesis through detailed placement"
	@echo "make place-top    bcs_top from synthesis through detailed placement"
	@echo "make signoff      both levels from synthesis to GDS, the sign-off command on"
	@echo "                  each, the own checks and the hand-off views"
	@echo "make handoff      hand-off views from the signed-off layouts"
	@echo "make tools        the commands that make signoff needs, before its first step"
	@echo "make layer-rc     layer capacitance of the global-route estimate, fitted to"
	@echo "                  the extraction of both routed levels"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: ci-function ci-kit ci-gates ci-early ci-clock-gating

# Lock, design description, bench, coverage and mutants of the top. The panel
# is tested where it stands, in the top's bench.
ci-function:
	$(SIGNOFF) run signoff/bcs_top.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(CI_OUT)/bcs_top
	$(SIGNOFF) run signoff/bcs_panel.toml --only lock,design,bench -j $(JOBS) --out $(CI_OUT)/bcs_panel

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
# Sign-off
# ----------------------------------------------------------------------------
# Both levels from synthesis to GDS, the panel first, since the top is built
# on the routed panel's abstract. While the top is built, the panel's sign-off
# and own checks run beside it on fewer threads. Then the top's sign-off, the
# remaining checks and the hand-off views. Every step runs even when an
# earlier one fails, and the target fails at the end if any step did. The
# steps and their results are listed in build/signoff/steps.txt, and the
# panel's steps beside the top write their output to build/signoff/panel.log.
SIGNOFF_BUILD  := build/signoff
ROUTED_VIEWS   := $(FLOW_BUILD)/bcs_panel/abstract
SIGNOFF_FIRST  := flow-panel
SIGNOFF_TOP    := flow-top
SIGNOFF_PANEL  := signoff-run-panel floorplan-panel scan-flush-panel vt-share-panel clock-slew-panel clock-gating-panel
SIGNOFF_LAST   := signoff-run-top power-sources floorplan-top scan-flush-top four-state vt-share-top clock-slew-top \
                  clock-gating-top sta-flat run-record handoff
SIGNOFF_STEPS  := $(SIGNOFF_FIRST) $(SIGNOFF_TOP) $(SIGNOFF_PANEL) $(SIGNOFF_LAST)
PANEL_JOBS     ?= 6

.PHONY: signoff $(SIGNOFF_STEPS) handoff tools

# The commands that make signoff runs, checked before its first step, so that
# a missing one stops the run at once with its name. The layout pictures need
# OpenROAD's GUI, which renders on Qt's offscreen platform without an X server.
SIGNOFF_TOOLS := $(SIGNOFF) openroad sta yosys verilator iverilog klayout python3 perl patch cmp timeout /usr/bin/time

tools:
	@missing=""; \
	for tool in $(SIGNOFF_TOOLS); do command -v $$tool > /dev/null || missing="$$missing $$tool"; done; \
	[ -n "$(FLOW_HOME)" ] && [ -f "$(FLOW_HOME)/Makefile" ] && [ -d "$(FLOW_HOME)/platforms/asap7" ] \
	  || missing="$$missing OpenROAD-flow-scripts with the ASAP7 platform (FLOW_HOME=$(FLOW_HOME))"; \
	mkdir -p $(SIGNOFF_BUILD); echo "module tools_probe; endmodule" > $(SIGNOFF_BUILD)/tools_probe.sv; \
	yosys -q -p "read_slang $(SIGNOFF_BUILD)/tools_probe.sv" > /dev/null 2>&1 || missing="$$missing yosys's read_slang"; \
	echo "puts gui_probe" > $(SIGNOFF_BUILD)/tools_probe.tcl; \
	QT_QPA_PLATFORM=offscreen timeout 120 openroad -gui -no_splash -exit $(SIGNOFF_BUILD)/tools_probe.tcl 2>&1 | grep -qx gui_probe \
	  || missing="$$missing OpenROAD's GUI on Qt's offscreen platform"; \
	if [ -n "$$missing" ]; then echo "FAIL tools: missing$$missing"; exit 1; fi; \
	echo "PASS tools: $(words $(SIGNOFF_TOOLS)) commands, OpenROAD-flow-scripts in $(FLOW_HOME), read_slang, OpenROAD's GUI offscreen"

signoff_steps = for step in $(1); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory OWN_PANEL_SPEF=$(PANEL)/6_final.spef OWN_TOP_SPEF=$(TOP)/6_final.spef $(2) $$step; then result=PASS; else result=FAIL; fi; \
	  printf "%-21s %s %6d s\n" $$step $$result $$(( $$(date +%s) - start )) | tee -a $(SIGNOFF_BUILD)/steps.txt; \
	done

signoff: tools
	@mkdir -p $(SIGNOFF_BUILD); : > $(SIGNOFF_BUILD)/steps.txt
	@$(call signoff_steps,$(SIGNOFF_FIRST))
	@{ $(call signoff_steps,$(SIGNOFF_PANEL),JOBS=$(PANEL_JOBS)); } > $(SIGNOFF_BUILD)/panel.log 2>&1 & \
	$(call signoff_steps,$(SIGNOFF_TOP)); wait
	@$(call signoff_steps,$(SIGNOFF_LAST))
	@echo "make signoff at commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown):"; \
	cat $(SIGNOFF_BUILD)/steps.txt; ! grep -q " FAIL " $(SIGNOFF_BUILD)/steps.txt

flow-panel:
	$(MAKE) --no-print-directory place-panel
	$(MAKE) --no-print-directory final-panel abstract-panel

flow-top:
	@[ -f $(ROUTED_VIEWS)/bcs_panel.lef ] || { echo "FAIL flow-top: no routed panel views in $(ROUTED_VIEWS), which flow-panel writes"; exit 1; }
	$(MAKE) --no-print-directory PANEL_VIEWS=$(ROUTED_VIEWS) place-top
	$(MAKE) --no-print-directory PANEL_VIEWS=$(ROUTED_VIEWS) final-top

# The top's levels check reads the panel's run in build/signoff/bcs_panel.
signoff-run-panel:
	$(SIGNOFF) run signoff/bcs_panel.toml -j $(JOBS) --out $(SIGNOFF_BUILD)/bcs_panel

signoff-run-top:
	$(SIGNOFF) run signoff/bcs_top.toml -j $(JOBS) --out $(SIGNOFF_BUILD)/bcs_top

# ----------------------------------------------------------------------------
# Power sources and floorplan
# ----------------------------------------------------------------------------
# The power sources that the top's configuration includes must be those that
# the top's grid stage wrote from the layout.
POWER_TABLE   ?= $(FLOW_BUILD)/bcs_top/2_5_grid_power.toml
POWER_SOURCES ?= signoff/bcs_top.power.toml
POWER_CONFIG  ?= signoff/bcs_top.toml

power-sources:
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
# placed level
FLOORPLAN_PANEL_DB ?= $(PANEL)/3_3_place.odb
FLOORPLAN_TOP_DB   ?= $(TOP)/3_3_place.odb

floorplan-panel:
	@[ -f $(FLOORPLAN_PANEL_DB) ] || { echo "FAIL $@: no $(FLOORPLAN_PANEL_DB)"; exit 1; }
	$(call CHECK_FLOORPLAN,bcs_panel,$(FLOORPLAN_PANEL_DB))

floorplan-top:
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
# the routed levels and their sign-off runs. The Liberty views are written
# one corner a session; the SPEF files are those that sign-off extracted.
HANDOFF        := build/handoff
HANDOFF_WORK   := build/handoff_sdc
HANDOFF_PANEL  ?= $(PANEL)
HANDOFF_TOP    ?= $(TOP)
HANDOFF_VIEWS  ?= $(ROUTED_VIEWS)
HANDOFF_RUNS   ?= $(SIGNOFF_BUILD)/bcs_panel $(SIGNOFF_BUILD)/bcs_top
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
