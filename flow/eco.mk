# ==============================================================================
# eco.mk : release 1.3, a functional ECO on the routed release 1.2 database
# ==============================================================================
# The committed RTL and testbench stay those of release 1.2, and the stages of
# flow.mk, backend.mk and backend_top.mk keep building its layouts. The change
# (eco/saturation.patch) is applied to a copy in build/eco/src, synthesized
# with the panel's settings, and made on the routed panel by a scripted ECO.

ECO_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_SRC     := $(ECO_ROOT)/build/eco/src
ECO_PATCH   := $(ECO_ROOT)/eco/saturation.patch
ECO_PANEL   := $(ECO_ROOT)/build/flow/bcs_panel_eco
ECO_TOP     := $(ECO_ROOT)/build/flow/bcs_top_eco

.PHONY: eco-src synth-panel-eco synth-top-eco

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------
# rtl/ and tb/ copied and patched; patch must apply without fuzz or offset
# warnings being taken as success: any reject stops the build.
ECO_SRC_INPUTS = $(call source_stamp,$(sort $(wildcard $(ECO_ROOT)/rtl/*.sv $(ECO_ROOT)/tb/*.sv)) $(ECO_PATCH))

$(ECO_SRC)/applied: $(ECO_SRC_INPUTS)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -p -r $(ECO_ROOT)/rtl $(ECO_ROOT)/tb $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH) > patch.log 2>&1 \
	  || { cat $(ECO_SRC)/patch.log; exit 1; }
	@! grep -Ei "offset|fuzz|reject|fail" $(ECO_SRC)/patch.log || { echo "FAIL eco-src: the patch did not apply cleanly"; exit 1; }
	cat $(ECO_SRC)/patch.log
	touch $@

eco-src: $(ECO_SRC)/applied

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------
# The settings of each level, sources from the patched copy. The panel's
# netlist gives the ECO its gates and is files.synth of bcs_panel-eco; the
# top's is files.synth of bcs_top-eco.
eco_synth_inputs = $(ECO_SRC)/applied $(call source_stamp,$(sort $(wildcard $(ECO_ROOT)/flow/cells/*)) \
                     $(ECO_ROOT)/flow/common.mk $(ECO_ROOT)/flow/$(1)/config.mk $(ECO_ROOT)/flow/$(1)_eco/config.mk \
                     $(call level_sdc,$(1)) $(SYNTH_SDC_$(1))) $(call setting_stamp,DONT_USE) $(KIT_STAMP)

# A netlist equal to the one before keeps its date, so that a change of the
# testbench alone does not make the ECO again.
define eco_synth
	mkdir -p $(2)
	$(ORFS) DESIGN_CONFIG=$(ECO_ROOT)/flow/$(1)_eco/config.mk WORK_HOME=$(2)/orfs clean_synth
	$(ORFS) DESIGN_CONFIG=$(ECO_ROOT)/flow/$(1)_eco/config.mk WORK_HOME=$(2)/orfs \
	  $(2)/orfs/results/asap7/$(1)/base/1_2_yosys.v
	cmp -s $(2)/orfs/results/asap7/$(1)/base/1_2_yosys.v $(2)/1_2_yosys.v \
	  || cp -p $(2)/orfs/results/asap7/$(1)/base/1_2_yosys.v $(2)/1_2_yosys.v
	cp -p $(2)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(2)/
	touch $(2)/synth.done
endef

$(ECO_PANEL)/synth.done: $(call eco_synth_inputs,bcs_panel)
	$(call eco_synth,bcs_panel,$(ECO_PANEL))

$(ECO_TOP)/synth.done: $(call eco_synth_inputs,bcs_top)
	$(call eco_synth,bcs_top,$(ECO_TOP))

$(ECO_PANEL)/1_2_yosys.v: $(ECO_PANEL)/synth.done
	@test -f $@

$(ECO_TOP)/1_2_yosys.v: $(ECO_TOP)/synth.done
	@test -f $@

synth-panel-eco: kit
	$(MAKE) -f $(ECO_ROOT)/flow/flow.mk -f $(ECO_ROOT)/flow/eco.mk $(ECO_PANEL)/1_2_yosys.v

synth-top-eco: kit
	$(MAKE) -f $(ECO_ROOT)/flow/flow.mk -f $(ECO_ROOT)/flow/eco.mk $(ECO_TOP)/1_2_yosys.v

# ------------------------------------------------------------------------------
# Gate change
# ------------------------------------------------------------------------------
# Changed outputs of the panel's modules, the released cells that feed only
# them, and the patched cones that replace them.
ECO_KIT    := $(ECO_ROOT)/build/kit/asap7
ECO_PANEL_FROZEN := $(ECO_ROOT)/build/flow/bcs_panel

$(ECO_PANEL)/eco_gates.tcl: $(ECO_PANEL_FROZEN)/1_2_yosys.v $(ECO_PANEL)/1_2_yosys.v \
                            $(call source_stamp,$(ECO_ROOT)/flow/scripts/eco_gates.py)
	python3 $(ECO_ROOT)/flow/scripts/eco_gates.py --released $(ECO_PANEL_FROZEN)/1_2_yosys.v \
	  --patched $(ECO_PANEL)/1_2_yosys.v --liberty $(ECO_KIT)/lib/NLDM \
	  --tcl $@ --report $(ECO_PANEL)/eco_gates.txt

# ------------------------------------------------------------------------------
# ECO on the routed panel
# ------------------------------------------------------------------------------
# The released panel's final database and parasitics are the start. The stage
# writes 6_final.odb, .def, .v, .gds and .spef.
ECO_OPENROAD  = openroad -exit -no_init -threads $(BACKEND_CORES)
ECO_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*

$(ECO_PANEL)/6_final.odb: $(ECO_PANEL_FROZEN)/6_final.odb $(ECO_PANEL)/eco_gates.tcl \
                          $(call script_stamp,eco_panel.tcl) $(BACKEND_DEPS)
	mkdir -p $(ECO_PANEL)/logs $(ECO_PANEL)/reports
	PLATFORM_DIR=$(ECO_KIT) BCS_TEST_FREE=1 BCS_IN=$(ECO_PANEL_FROZEN)/6_final.odb BCS_OUT=$@ \
	BCS_SDC=$(BACKEND_SDC) BCS_SPEF=$(ECO_PANEL_FROZEN)/6_final.spef BCS_ECO_GATES=$(ECO_PANEL)/eco_gates.tcl \
	BCS_DONT_USE="$(ECO_DONT_USE)" BCS_REPORT=$(ECO_PANEL)/reports/6_eco.txt \
	  /usr/bin/time -f "stage time %e s, peak memory %M kB" \
	  $(ECO_OPENROAD) $(ECO_ROOT)/flow/scripts/eco_panel.tcl > $(ECO_PANEL)/logs/6_eco.log 2>&1 \
	  || { tail -40 $(ECO_PANEL)/logs/6_eco.log; exit 1; }
	@grep -E "^eco|^stage time" $(ECO_PANEL)/logs/6_eco.log | tail -40

$(ECO_PANEL)/6_final.gds $(ECO_PANEL)/6_final.spef: $(ECO_PANEL)/6_final.odb
	@test -f $@

$(ECO_PANEL)/6_final.png: $(ECO_PANEL)/6_final.gds $(call script_stamp,panel_picture.py)
	klayout -zz -rd gds=$< -rd layers=$(ECO_KIT)/KLayout/asap7.lyp \
	  -rd picture=$@ -rd width=1800 -r $(ECO_ROOT)/flow/scripts/panel_picture.py

# The change against the released panel, drawn in red over the ECO layout
$(ECO_PANEL)/6_eco_change.png: $(ECO_PANEL)/6_final.gds $(ECO_PANEL_FROZEN)/6_final.gds \
                               $(call source_stamp,$(ECO_ROOT)/flow/scripts/eco_picture.py)
	klayout -zz -rd released=$(ECO_PANEL_FROZEN)/6_final.gds -rd eco=$(ECO_PANEL)/6_final.gds \
	  -rd layers=$(ECO_KIT)/KLayout/asap7.lyp -rd picture=$@ -rd width=1800 \
	  -r $(ECO_ROOT)/flow/scripts/eco_picture.py > $(ECO_PANEL)/logs/6_eco_picture.log 2>&1 \
	  || { tail -20 $(ECO_PANEL)/logs/6_eco_picture.log; exit 1; }
	cat $(ECO_PANEL)/logs/6_eco_picture.log
	rm -f $@.gds

# ------------------------------------------------------------------------------
# Abstract views of the ECO panel
# ------------------------------------------------------------------------------
# One session per corner, as for the released panel.
ECO_ABSTRACT = $(ECO_PANEL)/abstract

$(ECO_ABSTRACT)/bcs_panel_%.lib: $(ECO_PANEL)/6_final.odb $(call script_stamp,panel_abstract.tcl)
	mkdir -p $(ECO_ABSTRACT) $(ECO_PANEL)/logs
	PLATFORM_DIR=$(ECO_KIT) BCS_TEST_FREE=1 BCS_CORNER=$* BCS_IN=$< BCS_OUT=$(ECO_ABSTRACT) \
	BCS_SDC=$(BACKEND_SDC) BCS_SPEF=$(ECO_PANEL)/6_final.spef \
	  $(ECO_OPENROAD) $(ECO_ROOT)/flow/scripts/panel_abstract.tcl > $(ECO_PANEL)/logs/7_abstract_$*.log 2>&1 \
	  || { tail -40 $(ECO_PANEL)/logs/7_abstract_$*.log; exit 1; }
	@grep "^abstract" $(ECO_PANEL)/logs/7_abstract_$*.log

$(ECO_ABSTRACT)/bcs_panel.lef: $(ECO_ABSTRACT)/bcs_panel_typical.lib

# ------------------------------------------------------------------------------
# Top on the ECO panel
# ------------------------------------------------------------------------------
# The top keeps its released netlist, placement, tree and wires, which is
# only sound while the ECO panel's LEF equals the released one: the
# recipe stops otherwise. Its panels take the ECO panel's LEF master in the
# released database, and its GDS takes the ECO panel in place of the released
# one.
ECO_TOP_FROZEN := $(ECO_ROOT)/build/flow/bcs_top

$(ECO_TOP)/6_final.odb: $(ECO_TOP_FROZEN)/6_final.odb $(ECO_ABSTRACT)/bcs_panel.lef $(call script_stamp,eco_top.tcl)
	mkdir -p $(ECO_TOP)/logs
	cmp $(ECO_ABSTRACT)/bcs_panel.lef $(ECO_PANEL_FROZEN)/abstract/bcs_panel.lef \
	  || { echo "FAIL eco-top: the ECO panel's LEF differs from the released panel's"; exit 1; }
	PLATFORM_DIR=$(ECO_KIT) BCS_IN=$(ECO_TOP_FROZEN)/6_final.odb BCS_OUT=$@ BCS_PANEL_LEF=$(ECO_ABSTRACT)/bcs_panel.lef \
	  $(ECO_OPENROAD) $(ECO_ROOT)/flow/scripts/eco_top.tcl > $(ECO_TOP)/logs/6_eco.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/logs/6_eco.log; exit 1; }
	grep "^eco-top" $(ECO_TOP)/logs/6_eco.log

$(ECO_TOP)/6_final.def $(ECO_TOP)/6_final.v $(ECO_TOP)/6_final.spef: $(ECO_TOP)/6_final.odb
	@test -f $@

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.odb $(ECO_TOP_FROZEN)/6_final.gds $(ECO_PANEL)/6_final.gds \
                        $(call source_stamp,$(ECO_ROOT)/flow/scripts/eco_top_gds.py)
	klayout -zz -rd top_gds=$(ECO_TOP_FROZEN)/6_final.gds -rd panel_gds=$(ECO_PANEL)/6_final.gds -rd out_gds=$@ \
	  -r $(ECO_ROOT)/flow/scripts/eco_top_gds.py > $(ECO_TOP)/logs/6_eco_gds.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/logs/6_eco_gds.log; exit 1; }
	cat $(ECO_TOP)/logs/6_eco_gds.log

$(ECO_TOP)/6_final.png: $(ECO_TOP)/6_final.gds $(call script_stamp,panel_picture.py)
	klayout -zz -rd gds=$< -rd layers=$(ECO_KIT)/KLayout/asap7.lyp \
	  -rd picture=$@ -rd width=1800 -r $(ECO_ROOT)/flow/scripts/panel_picture.py

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
.PHONY: eco-panel eco-top

eco-panel: synth-panel-eco
	$(MAKE) --no-print-directory $(ECO_PANEL)/6_final.gds $(ECO_PANEL)/6_final.png $(ECO_PANEL)/6_eco_change.png \
	  $(foreach corner,slow typical fast,$(ECO_ABSTRACT)/bcs_panel_$(corner).lib) $(ECO_ABSTRACT)/bcs_panel.lef

# The released top's stages are judged with the routed panel's views, as
# make signoff builds them; with the placed views they would be built again.
eco-top: eco-panel synth-top-eco
	$(MAKE) --no-print-directory PANEL_VIEWS=$(ECO_PANEL_FROZEN)/abstract $(ECO_TOP)/6_final.gds
