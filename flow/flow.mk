# ==============================================================================
# flow.mk : kit, synthesis, placement and CI flow targets
# ==============================================================================

BCS_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD := $(BCS_ROOT)/build/flow
NUM_CORES  ?= 4

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------
# The platform overwrites DONT_USE_CELLS from the config, so the list goes on
# the command line. DFFHQx4 has no scan twin.
DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
# The own stages may size scan flops, which synthesis must never pick.
STAGE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*
ORFS        = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"
OPENROAD    = openroad -exit -no_init -threads $(NUM_CORES)

export TMPDIR ?= /tmp

include $(BCS_ROOT)/flow/stamps.mk

.PHONY: kit synth-panel place-panel synth-top place-top ci-flow test-withdrawn test-ci-cases \
        check-floorplan-panel check-floorplan-top abstract-panel-early

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------
kit:
	$(BCS_ROOT)/scripts/kit_setup.sh

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# ORFS keeps its own work tree under each level; the synthesized database is
# copied beside the stage databases.
ORFS_LEVEL = $(ORFS) DESIGN_CONFIG=$(BCS_ROOT)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1)/orfs
KIT_STAMP  = $(BCS_ROOT)/build/kit/asap7.stamp

# Synthesis inputs. The constraints directory wins over the temporary
# constraints.
level_sdc         = $(firstword $(wildcard $(BCS_ROOT)/constraints/$(1)_func.sdc) $(FLOW_BUILD)/sdc/$(1)_func.sdc)
SYNTH_SOURCES     = $(sort $(wildcard $(BCS_ROOT)/rtl/*.sv $(BCS_ROOT)/flow/cells/*)) $(BCS_ROOT)/flow/common.mk
SYNTH_SDC_bcs_top = $(BCS_ROOT)/constraints/bcs_clock_cells.tcl
synth_inputs      = $(call source_stamp,$(SYNTH_SOURCES) $(BCS_ROOT)/flow/$(1)/config.mk $(call level_sdc,$(1)) \
                      $(SYNTH_SDC_$(1))) $(foreach name,SYNTH_SOURCES DONT_USE,$(call setting_stamp,$(name))) \
                    $(KIT_STAMP)

$(KIT_STAMP):
	$(BCS_ROOT)/scripts/kit_setup.sh

# ORFS runs only when an input stamp is newer than the copied results, and
# then from a clean synthesis, because its own checks go by the dates of
# the sources. The copies keep its times.
define synth_level
	mkdir -p $(FLOW_BUILD)/$(1)
	$(call ORFS_LEVEL,$(1)) clean_synth
	$(call ORFS_LEVEL,$(1)) synth
	cp -p $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_synth.odb \
	  $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v \
	  $(FLOW_BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(FLOW_BUILD)/$(1)/
endef

synth-panel: kit
	$(MAKE) -f $(BCS_ROOT)/flow/flow.mk $(FLOW_BUILD)/bcs_panel/1_synth.odb

$(FLOW_BUILD)/bcs_panel/1_synth.odb: $(call synth_inputs,bcs_panel)
	$(call synth_level,bcs_panel)

# The top stops at the netlist, which needs no panel views; its floorplan
# stage links the netlist to the panel abstract.
TOP_ORFS = $(FLOW_BUILD)/bcs_top/orfs/results/asap7/bcs_top/base

synth-top: kit
	$(MAKE) -f $(BCS_ROOT)/flow/flow.mk $(FLOW_BUILD)/bcs_top/1_2_yosys.v

$(FLOW_BUILD)/bcs_top/1_2_yosys.v: $(call synth_inputs,bcs_top)
	mkdir -p $(FLOW_BUILD)/bcs_top
	$(call ORFS_LEVEL,bcs_top) clean_synth
	$(call ORFS_LEVEL,bcs_top) $(TOP_ORFS)/1_2_yosys.v
	cp -p $(TOP_ORFS)/1_2_yosys.v $(FLOW_BUILD)/bcs_top/orfs/reports/asap7/bcs_top/base/synth_stat.txt \
	  $(FLOW_BUILD)/bcs_top/

# ------------------------------------------------------------------------------
# Own stages
# ------------------------------------------------------------------------------
# Each stage reads the previous database and writes its own, with a log of the
# same name.
KIT          = $(BCS_ROOT)/build/kit/asap7

# Settings that every stage of a level takes
stage_settings = $(foreach name,STAGE_DONT_USE ROW_HALO_$(1),$(call setting_stamp,$(name)))

# level, script, input database, output database or report, more environment
stage_log    = $(FLOW_BUILD)/$(1)/logs/$(basename $(notdir $(2))).log
define run_stage
	mkdir -p $(FLOW_BUILD)/$(1)/logs $(FLOW_BUILD)/$(1)/reports
	$(5) PLATFORM_DIR=$(KIT) BCS_IN=$(3) BCS_OUT=$(4) BCS_SDC=$(call level_sdc,$(1)) \
	BCS_DONT_USE="$(STAGE_DONT_USE)" BCS_LIBS="$(BCS_LIBS_$(1))" BCS_ROW_HALO="$(ROW_HALO_$(1))" \
	BCS_REPORT=$(FLOW_BUILD)/$(1)/reports/$(basename $(notdir $(4))).txt \
	  $(OPENROAD) $(BCS_ROOT)/flow/scripts/$(2).tcl > $(call stage_log,$(1),$(4)) 2>&1 \
	  || { tail -40 $(call stage_log,$(1),$(4)); exit 1; }
	@grep -E "^(floorplan|macros|pins|taps|scan|spine|place): " $(call stage_log,$(1),$(4)) || true
endef

# Macro keep-outs in x and y (um), cut from the rows at the taps
ROW_HALO_bcs_panel = 3.0 2.0
ROW_HALO_bcs_top   = 1.0 1.0

PANEL = $(FLOW_BUILD)/bcs_panel

$(PANEL)/2_1_floorplan.odb: $(PANEL)/1_synth.odb $(call script_stamp,panel_floorplan.tcl) $(call stage_settings,bcs_panel)
	$(call run_stage,bcs_panel,panel_floorplan,$<,$@)
$(PANEL)/2_2_macros.odb: $(PANEL)/2_1_floorplan.odb $(call script_stamp,panel_macros.tcl)
	$(call run_stage,bcs_panel,panel_macros,$<,$@)
$(PANEL)/2_3_pins.odb: $(PANEL)/2_2_macros.odb $(call script_stamp,panel_pins.tcl)
	$(call run_stage,bcs_panel,panel_pins,$<,$@)
$(PANEL)/2_4_taps.odb: $(PANEL)/2_3_pins.odb $(call script_stamp,taps.tcl)
	$(call run_stage,bcs_panel,taps,$<,$@)
$(PANEL)/2_5_grid.odb: $(PANEL)/2_4_taps.odb $(call script_stamp,panel_grid.tcl)
	$(call run_stage,bcs_panel,panel_grid,$<,$@)
$(PANEL)/2_6_scan.odb: $(PANEL)/2_5_grid.odb $(call script_stamp,scan_swap.tcl)
	$(call run_stage,bcs_panel,scan_swap,$<,$@)
$(PANEL)/3_1_global_place.odb: $(PANEL)/2_6_scan.odb $(call script_stamp,global_place.tcl)
	$(call run_stage,bcs_panel,global_place,$<,$@)
$(PANEL)/3_2_scan_chains.odb: $(PANEL)/3_1_global_place.odb $(call script_stamp,scan_stitch.tcl)
	$(call run_stage,bcs_panel,scan_stitch,$<,$@)
$(PANEL)/3_3_place.odb: $(PANEL)/3_2_scan_chains.odb $(call script_stamp,place_repair.tcl)
	$(call run_stage,bcs_panel,place_repair,$<,$@)
$(PANEL)/reports/3_place.txt: $(PANEL)/3_3_place.odb $(call script_stamp,report_place.tcl)
	$(call run_stage,bcs_panel,report_place,$<,$@)

place-panel: synth-panel
	$(MAKE) -f $(BCS_ROOT)/flow/flow.mk $(PANEL)/reports/3_place.txt $(PANEL)/3_3_place.png

# ------------------------------------------------------------------------------
# Withdrawn SRAM
# ------------------------------------------------------------------------------
# A design that instantiates the withdrawn 256x128 shape must stop in
# synthesis against the stripped kit, with the elaborator naming the shape.
test-withdrawn: kit
	$(BCS_ROOT)/tests/cases/withdrawn_sram.sh

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
# The GUI renders on Qt's offscreen platform, which needs no X server.
$(FLOW_BUILD)/%.png: $(FLOW_BUILD)/%.odb $(call script_stamp,save_image.tcl)
	BCS_IN=$< BCS_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash -exit $(BCS_ROOT)/flow/scripts/save_image.tcl > $(basename $@)_image.log 2>&1 \
	  || { tail -20 $(basename $@)_image.log; exit 1; }

# ------------------------------------------------------------------------------
# CI flow
# ------------------------------------------------------------------------------
# Kit, synthesis, floorplan, macros, pins, taps, grid, scan and global
# placement of the panel from a clean checkout, then the CI gates and the
# floorplan check on the placed database.
CHECK_FLOORPLAN = BCS_LEVEL=$(1) BCS_CHECK_DB=$(2) openroad -exit -no_init \
                    $(BCS_ROOT)/scripts/check_floorplan.tcl

ci-flow: synth-panel
	$(MAKE) -f $(BCS_ROOT)/flow/flow.mk $(PANEL)/3_2_scan_chains.odb
	$(call run_stage,bcs_panel,ci_checks,$(PANEL)/3_2_scan_chains.odb,$(PANEL)/3_2_ci_legalized.odb)
	@grep -E "^CI-(PASS|FAIL)" $(PANEL)/logs/3_2_ci_legalized.log
	$(call CHECK_FLOORPLAN,bcs_panel,$(PANEL)/3_2_ci_legalized.odb) > $(PANEL)/logs/check_floorplan.log 2>&1 \
	  || { grep -E "^(FAIL|Error)" $(PANEL)/logs/check_floorplan.log; exit 1; }
	@grep -E "^(PASS|check_floorplan:)" $(PANEL)/logs/check_floorplan.log

check-floorplan-panel: place-panel
	$(call CHECK_FLOORPLAN,bcs_panel,$(PANEL)/3_3_place.odb)

# Each deliberate bad input must fail its gate, with the gate's own reason.
test-ci-cases: ci-flow
	$(BCS_ROOT)/tests/cases/ci_cases.sh

# ------------------------------------------------------------------------------
# Early panel abstract
# ------------------------------------------------------------------------------
# LEF and one timing view per corner, each in its own session, from the placed
# panel, so that the top can start before the panel is routed.
ABSTRACT_EARLY = $(PANEL)/abstract_placed

$(ABSTRACT_EARLY)/bcs_panel_%.lib: $(PANEL)/3_3_place.odb $(call script_stamp,abstract_placed.tcl)
	mkdir -p $(ABSTRACT_EARLY) $(PANEL)/logs
	PLATFORM_DIR=$(KIT) BCS_TEST_FREE=1 BCS_CORNER=$* BCS_IN=$< BCS_OUT=$(ABSTRACT_EARLY) \
	BCS_SDC=$(call level_sdc,bcs_panel) \
	  $(OPENROAD) $(BCS_ROOT)/flow/scripts/abstract_placed.tcl > $(PANEL)/logs/4_abstract_placed_$*.log 2>&1 \
	  || { tail -40 $(PANEL)/logs/4_abstract_placed_$*.log; exit 1; }

$(ABSTRACT_EARLY)/bcs_panel.lef: $(ABSTRACT_EARLY)/bcs_panel_slow.lib

abstract-panel-early: $(foreach corner,slow typical fast,$(ABSTRACT_EARLY)/bcs_panel_$(corner).lib) \
                      $(ABSTRACT_EARLY)/bcs_panel.lef

# ------------------------------------------------------------------------------
# Top stages
# ------------------------------------------------------------------------------
# The panel's views come from the placed panel (estimates); give PANEL_VIEWS
# the routed panel's abstract folder once it matches the current floorplan.
# A change of PANEL_VIEWS redoes the top from its floorplan.
TOP           = $(FLOW_BUILD)/bcs_top
PANEL_VIEWS  ?= $(ABSTRACT_EARLY)
PANEL_LEF     = $(PANEL_VIEWS)/bcs_panel.lef
PANEL_SLOW    = $(PANEL_VIEWS)/bcs_panel_slow.lib
BCS_LIBS_bcs_top = $(PANEL_SLOW)

$(TOP)/2_1_floorplan.odb: $(TOP)/1_2_yosys.v $(PANEL_LEF) $(PANEL_SLOW) $(call script_stamp,top_floorplan.tcl) \
                          $(call stage_settings,bcs_top) $(call setting_stamp,PANEL_VIEWS)
	$(call run_stage,bcs_top,top_floorplan,$<,$@,BCS_PANEL_LEF=$(PANEL_LEF) BCS_PANEL_LIB=$(PANEL_SLOW))
$(TOP)/2_2_macros.odb: $(TOP)/2_1_floorplan.odb $(call script_stamp,top_macros.tcl)
	$(call run_stage,bcs_top,top_macros,$<,$@)
$(TOP)/2_3_pins.odb: $(TOP)/2_2_macros.odb $(call script_stamp,top_pins.tcl)
	$(call run_stage,bcs_top,top_pins,$<,$@)
$(TOP)/2_4_taps.odb: $(TOP)/2_3_pins.odb $(call script_stamp,taps.tcl)
	$(call run_stage,bcs_top,taps,$<,$@)
$(TOP)/2_5_grid.odb: $(TOP)/2_4_taps.odb $(call script_stamp,top_grid.tcl)
	$(call run_stage,bcs_top,top_grid,$<,$@)
$(TOP)/2_6_scan.odb: $(TOP)/2_5_grid.odb $(call script_stamp,scan_swap.tcl)
	$(call run_stage,bcs_top,scan_swap,$<,$@)
$(TOP)/2_7_spine.odb: $(TOP)/2_6_scan.odb $(call script_stamp,top_spine.tcl)
	$(call run_stage,bcs_top,top_spine,$<,$@)
$(TOP)/3_1_global_place.odb: $(TOP)/2_7_spine.odb $(call script_stamp,global_place.tcl)
	$(call run_stage,bcs_top,global_place,$<,$@)
$(TOP)/3_2_scan_chains.odb: $(TOP)/3_1_global_place.odb $(call script_stamp,top_scan_stitch.tcl)
	$(call run_stage,bcs_top,top_scan_stitch,$<,$@)
$(TOP)/3_3_place.odb: $(TOP)/3_2_scan_chains.odb $(call script_stamp,place_repair.tcl)
	$(call run_stage,bcs_top,place_repair,$<,$@)
$(TOP)/reports/3_place.txt: $(TOP)/3_3_place.odb $(call script_stamp,report_place.tcl)
	$(call run_stage,bcs_top,report_place,$<,$@)

place-top: synth-top
	$(MAKE) -f $(BCS_ROOT)/flow/flow.mk $(TOP)/reports/3_place.txt $(TOP)/3_3_place.png

check-floorplan-top: place-top
	$(call CHECK_FLOORPLAN,bcs_top,$(TOP)/3_3_place.odb)
