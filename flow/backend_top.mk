# ==============================================================================
# backend_top.mk : top clock tree, routing, final views and sign-off
# ==============================================================================

TOP_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_BUILD     := $(TOP_ROOT)/build/flow/bcs_top
TOP_KIT       := $(TOP_ROOT)/build/kit/asap7
TOP_SCRIPTS   := $(TOP_ROOT)/flow/scripts
TOP_SDC       := $(TOP_ROOT)/constraints/bcs_top_func.sdc
TOP_CORES     ?= 8
TOP_SIGNOFF   := $(TOP_ROOT)/build/signoff/bcs_top

# Views of the routed panel; the placed panel's views serve until it lands.
PANEL_BUILD   := $(TOP_ROOT)/build/flow/bcs_panel
PANEL_VIEWS   ?= $(PANEL_BUILD)/abstract
PANEL_GDS     ?= $(PANEL_BUILD)/6_final.gds
PANEL_LIBS     = $(foreach corner,slow typical fast,$(PANEL_VIEWS)/bcs_panel_$(corner).lib)

# Synthesis never picks scan flops, but the stages may size them.
TOP_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*
TOP_OPENROAD   = openroad -exit -no_init -threads $(TOP_CORES)

export TMPDIR ?= /tmp

.PHONY: cts-top route-top final-top signoff-top

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
# script, input database, output database and optionally more environment;
# the log and report take the output's name, and the stage's time and memory
# close the log.
top_log = $(TOP_BUILD)/logs/$(basename $(notdir $(3))).log
top_env = PLATFORM_DIR=$(TOP_KIT) BCS_SDC=$(TOP_SDC) BCS_DONT_USE="$(TOP_DONT_USE)" \
          BCS_PANEL_VIEWS=$(PANEL_VIEWS) BCS_PANEL_GDS=$(PANEL_GDS)
define top_stage
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(top_env) $(4) BCS_TEST_FREE=1 BCS_IN=$(2) BCS_OUT=$(3) \
	BCS_REPORT=$(TOP_BUILD)/reports/$(basename $(notdir $(3))).txt \
	  /usr/bin/time -f "stage time %e s, peak memory %M kB" \
	  $(TOP_OPENROAD) $(TOP_SCRIPTS)/$(1).tcl > $(top_log) 2>&1 \
	  || { tail -40 $(top_log); exit 1; }
	@grep -E "^[a-z_]+: |^stage time" $(top_log) | tail -30
endef

# Clock arrivals of a built database in a session of one corner, with the
# functional constraints as sign-off reads them: database, corner, and
# optionally the environment setting of extracted parasitics
define top_clock_figures
	$(top_env) $(3) BCS_CLOCK_FIGURES=1 BCS_CLOCK_CORNER=$(2) BCS_IN=$(1) BCS_OUT=$(1) \
	BCS_REPORT=$(TOP_BUILD)/reports/$(basename $(notdir $(1)))_$(2).txt \
	  $(TOP_OPENROAD) $(TOP_SCRIPTS)/top_cts.tcl > $(TOP_BUILD)/logs/$(basename $(notdir $(1)))_$(2).log 2>&1 \
	  || { tail -40 $(TOP_BUILD)/logs/$(basename $(notdir $(1)))_$(2).log; exit 1; }
	@grep -E "^cts: " $(TOP_BUILD)/logs/$(basename $(notdir $(1)))_$(2).log
endef

# The trees are built at SS and then measured at FF.
$(TOP_BUILD)/4_1_cts.odb: $(TOP_BUILD)/3_3_place.odb $(call script_stamp,top_cts.tcl) $(PANEL_LIBS) \
                          $(call setting_stamp,TOP_DONT_USE)
	$(call top_stage,top_cts,$<,$@)
	$(call top_clock_figures,$@,fast)

$(TOP_BUILD)/4_2_cts_repair.odb: $(TOP_BUILD)/4_1_cts.odb $(call script_stamp,top_cts_repair.tcl)
	$(call top_stage,top_cts_repair,$<,$@)

# The stage also writes 5_1_grt.odb, after global routing and its repair.
$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/4_2_cts_repair.odb $(call script_stamp,top_route.tcl)
	$(call top_stage,top_route,$<,$@)

# Vt swaps of the same footprint, which need no new routing: clock match and
# slew at SS on the top's extraction, then hold at FF in flat timing with the
# routed panels, in each mode, then hold at SS in functional mode with the
# scan inputs timed, and all lists applied to the routed database. Run R14
# missed hold at SS by 0.66 ps on a scan path into a gated register
# (u_regs/lat_max_clear[1] to u_latmon/g_panel[0].lat_max_q[6]/SI), which its
# gate clocks late.
TOP_FLAT_ECO = $(TOP_BUILD)/5_3_eco_hold_func.txt $(TOP_BUILD)/5_3_eco_hold_shift.txt \
               $(TOP_BUILD)/5_3_eco_hold_func_slow.txt

# mode, corner, name of the list, earlier swap lists
define top_flat_hold
	PLATFORM_DIR=$(TOP_KIT) BCS_MODE=$(1) BCS_CORNER=$(2) BCS_SDC=$(TOP_ROOT)/constraints/bcs_top_$(1).sdc \
	BCS_TOP_NETLIST=$(TOP_BUILD)/reports/5_3_eco.v BCS_SPEF=$(TOP_BUILD)/reports/5_3_eco.spef \
	BCS_PANEL_NETLIST=$(PANEL_BUILD)/6_final.v BCS_PANEL_SPEF=$(PANEL_BUILD)/6_final.spef \
	BCS_ECO_SWAPS="$(4)" BCS_OUT=$(TOP_BUILD)/5_3_eco_hold_$(3).txt BCS_REPORT=$(TOP_BUILD)/reports/5_3_eco_hold_$(3).txt \
	  /usr/bin/time -f "stage time %e s, peak memory %M kB" \
	  sta -no_init -no_splash -exit $(TOP_SCRIPTS)/eco_hold.tcl > $(TOP_BUILD)/logs/5_3_eco_hold_$(3).log 2>&1 \
	  || { tail -40 $(TOP_BUILD)/logs/5_3_eco_hold_$(3).log; exit 1; }
	@grep -E "^eco_hold: $(1) |^stage time" $(TOP_BUILD)/logs/5_3_eco_hold_$(3).log
endef

$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/5_2_route.odb $(call script_stamp,top_eco.tcl) $(call script_stamp,eco_hold.tcl) \
                          $(PANEL_BUILD)/6_final.v $(PANEL_BUILD)/6_final.spef
	$(call top_stage,top_eco,$<,$(TOP_BUILD)/5_3_eco_swaps.txt)
	$(call top_flat_hold,func,fast,func,)
	$(call top_flat_hold,shift,fast,shift,$(TOP_BUILD)/5_3_eco_hold_func.txt)
	$(call top_flat_hold,func,slow,func_slow,$(TOP_BUILD)/5_3_eco_hold_func.txt $(TOP_BUILD)/5_3_eco_hold_shift.txt)
	$(call top_stage,eco_hold,$<,$@,BCS_ECO_APPLY="$(TOP_BUILD)/5_3_eco_swaps.txt $(TOP_FLAT_ECO)")

# Also 6_final.def, .v, .gds and .spef
# The clock arrivals at the panels' pins are measured again on the
# extracted parasitics.
$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/5_3_eco.odb $(call script_stamp,top_finish.tcl) $(PANEL_GDS) \
                           $(call setting_stamp,PANEL_GDS)
	$(call top_stage,top_finish,$<,$@)
	$(call top_clock_figures,$@,slow,BCS_SPEF=$(TOP_BUILD)/6_final.spef)
	$(call top_clock_figures,$@,fast,BCS_SPEF=$(TOP_BUILD)/6_final.spef)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
$(TOP_BUILD)/6_final.png: $(TOP_BUILD)/6_final.odb $(call script_stamp,panel_picture.py)
	klayout -zz -rd gds=$(TOP_BUILD)/6_final.gds -rd layers=$(TOP_KIT)/KLayout/asap7.lyp \
	  -rd picture=$@ -rd width=1200 -r $(TOP_SCRIPTS)/panel_picture.py

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
cts-top: $(TOP_BUILD)/4_2_cts_repair.odb

route-top: $(TOP_BUILD)/5_3_eco.odb

final-top: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.png

# Every sign-off check of the top on the final layout. The levels check needs
# the panel's own run under build/signoff.
signoff-top: final-top
	cd $(TOP_ROOT) && signoff run signoff/bcs_top.toml --out $(TOP_SIGNOFF) -j $(TOP_CORES)
