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

define eco_synth
	mkdir -p $(2)
	$(ORFS) DESIGN_CONFIG=$(ECO_ROOT)/flow/$(1)_eco/config.mk WORK_HOME=$(2)/orfs clean_synth
	$(ORFS) DESIGN_CONFIG=$(ECO_ROOT)/flow/$(1)_eco/config.mk WORK_HOME=$(2)/orfs \
	  $(2)/orfs/results/asap7/$(1)/base/1_2_yosys.v
	cp -p $(2)/orfs/results/asap7/$(1)/base/1_2_yosys.v $(2)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(2)/
endef

$(ECO_PANEL)/1_2_yosys.v: $(call eco_synth_inputs,bcs_panel)
	$(call eco_synth,bcs_panel,$(ECO_PANEL))

$(ECO_TOP)/1_2_yosys.v: $(call eco_synth_inputs,bcs_top)
	$(call eco_synth,bcs_top,$(ECO_TOP))

synth-panel-eco: kit
	$(MAKE) -f $(ECO_ROOT)/flow/flow.mk -f $(ECO_ROOT)/flow/eco.mk $(ECO_PANEL)/1_2_yosys.v

synth-top-eco: kit
	$(MAKE) -f $(ECO_ROOT)/flow/flow.mk -f $(ECO_ROOT)/flow/eco.mk $(ECO_TOP)/1_2_yosys.v
