# ==============================================================================
# backend.mk : panel clock tree, routing, final views and sign-off
# ==============================================================================

BACKEND_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BACKEND_PANEL    := $(BACKEND_ROOT)/build/flow/bcs_panel
BACKEND_KIT      := $(BACKEND_ROOT)/build/kit/asap7
BACKEND_SCRIPTS  := $(BACKEND_ROOT)/flow/scripts
BACKEND_SDC      := $(BACKEND_ROOT)/constraints/bcs_panel_func.sdc
BACKEND_CORES    ?= 8
BACKEND_SIGNOFF  := $(BACKEND_ROOT)/build/signoff/bcs_panel

# Synthesis never picks scan flops, but the stages may size them.
BACKEND_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*
BACKEND_OPENROAD  = openroad -exit -no_init -threads $(BACKEND_CORES)

export TMPDIR ?= /tmp

.PHONY: cts-panel route-panel final-panel abstract-panel signoff-panel

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
# script, input database, output database, more environment; the log and
# report take the output's name, and the stage's time and memory close the log.
backend_log = $(BACKEND_PANEL)/logs/$(basename $(notdir $(3))).log
define backend_stage
	mkdir -p $(BACKEND_PANEL)/logs $(BACKEND_PANEL)/reports
	$(4) PLATFORM_DIR=$(BACKEND_KIT) BCS_TEST_FREE=1 BCS_IN=$(2) BCS_OUT=$(3) BCS_SDC=$(BACKEND_SDC) \
	BCS_DONT_USE="$(BACKEND_DONT_USE)" \
	BCS_REPORT=$(BACKEND_PANEL)/reports/$(basename $(notdir $(3))).txt \
	  /usr/bin/time -f "stage time %e s, peak memory %M kB" \
	  $(BACKEND_OPENROAD) $(BACKEND_SCRIPTS)/$(1).tcl > $(backend_log) 2>&1 \
	  || { tail -40 $(backend_log); exit 1; }
	@grep -E "^[a-z_]+: |^stage time" $(backend_log) | tail -16
endef

BACKEND_DEPS = $(call source_stamp,$(BACKEND_SDC) $(BACKEND_ROOT)/constraints/bcs_panel_shift.sdc) $(call setting_stamp,BACKEND_DONT_USE)

$(BACKEND_PANEL)/4_1_cts.odb: $(BACKEND_PANEL)/3_3_place.odb $(call script_stamp,panel_cts.tcl) $(BACKEND_DEPS)
	$(call backend_stage,panel_cts,$<,$@)

$(BACKEND_PANEL)/4_2_cts_repair.odb: $(BACKEND_PANEL)/4_1_cts.odb $(call script_stamp,panel_cts_repair.tcl)
	$(call backend_stage,panel_cts_repair,$<,$@)

# The stage also writes 5_1_grt.odb, after global routing and its repair,
# and the extracted 5_2_route.spef.
$(BACKEND_PANEL)/5_2_route.odb: $(BACKEND_PANEL)/4_2_cts_repair.odb $(call script_stamp,panel_route.tcl)
	$(call backend_stage,panel_route,$<,$@)

$(BACKEND_PANEL)/5_3_eco.odb: $(BACKEND_PANEL)/5_2_route.odb $(call script_stamp,panel_eco.tcl)
	$(call backend_stage,panel_eco,$<,$@,BCS_SPEF=$(BACKEND_PANEL)/5_2_route.spef)

# Also 6_final.def, .v, .gds and .spef
$(BACKEND_PANEL)/6_final.odb: $(BACKEND_PANEL)/5_3_eco.odb $(call script_stamp,panel_finish.tcl)
	$(call backend_stage,panel_finish,$<,$@)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
$(BACKEND_PANEL)/6_final.png: $(BACKEND_PANEL)/6_final.odb $(call script_stamp,panel_picture.py)
	klayout -zz -rd gds=$(BACKEND_PANEL)/6_final.gds -rd layers=$(BACKEND_KIT)/KLayout/asap7.lyp \
	  -rd picture=$@ -rd width=1800 -r $(BACKEND_SCRIPTS)/panel_picture.py

# ------------------------------------------------------------------------------
# Abstract views
# ------------------------------------------------------------------------------
# One session per corner; the typical one also writes the LEF.
BACKEND_ABSTRACT = $(BACKEND_PANEL)/abstract

$(BACKEND_ABSTRACT)/bcs_panel_%.lib: $(BACKEND_PANEL)/6_final.odb $(call script_stamp,panel_abstract.tcl)
	mkdir -p $(BACKEND_ABSTRACT) $(BACKEND_PANEL)/logs
	PLATFORM_DIR=$(BACKEND_KIT) BCS_TEST_FREE=1 BCS_CORNER=$* BCS_IN=$< BCS_OUT=$(BACKEND_ABSTRACT) \
	BCS_SDC=$(BACKEND_SDC) BCS_SPEF=$(BACKEND_PANEL)/6_final.spef \
	  $(BACKEND_OPENROAD) $(BACKEND_SCRIPTS)/panel_abstract.tcl > $(BACKEND_PANEL)/logs/7_abstract_$*.log 2>&1 \
	  || { tail -40 $(BACKEND_PANEL)/logs/7_abstract_$*.log; exit 1; }
	@grep "^abstract" $(BACKEND_PANEL)/logs/7_abstract_$*.log

$(BACKEND_ABSTRACT)/bcs_panel.lef: $(BACKEND_ABSTRACT)/bcs_panel_typical.lib

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
cts-panel: $(BACKEND_PANEL)/4_2_cts_repair.odb

route-panel: $(BACKEND_PANEL)/5_3_eco.odb

final-panel: $(BACKEND_PANEL)/6_final.odb $(BACKEND_PANEL)/6_final.png

abstract-panel: $(foreach corner,slow typical fast,$(BACKEND_ABSTRACT)/bcs_panel_$(corner).lib) \
                $(BACKEND_ABSTRACT)/bcs_panel.lef

# Every sign-off check of the panel on the final layout
signoff-panel: final-panel
	cd $(BACKEND_ROOT) && signoff run signoff/bcs_panel.toml --out $(BACKEND_SIGNOFF) -j $(BACKEND_CORES)
