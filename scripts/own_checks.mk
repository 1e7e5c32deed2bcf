# ==============================================================================
# own_checks.mk : scan, four-state, Vt, clock slew, timing, gating checks
# ==============================================================================

OWN_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OWN_OUT     := $(OWN_ROOT)/build/own
OWN_KIT     := $(OWN_ROOT)/build/kit/asap7
OWN_PANEL   := $(OWN_ROOT)/build/flow/bcs_panel
OWN_TOP     := $(OWN_ROOT)/build/flow/bcs_top
OWN_SCRIPTS := $(OWN_ROOT)/scripts
OWN_OPENROAD = openroad -exit -no_init

.PHONY: own-checks scan-flush-panel scan-flush-top four-state vt-share-panel vt-share-top \
        clock-slew-panel clock-slew-top sta-flat sta-flat-dry test-own-cases clock-gating-panel clock-gating-top

# ------------------------------------------------------------------------------
# Databases
# ------------------------------------------------------------------------------
# The furthest stage of a level whose database was written after the one
# before it, so that a stage left from an earlier placement is not taken.
own_latest = $(shell latest=""; for stage in $(2); do file=$(1)/$$stage.odb; \
               [ -f $$file ] || break; [ -z "$$latest" ] || [ $$file -nt $$latest ] || break; \
               latest=$$file; done; echo $$latest)
OWN_STAGES      = 3_3_place 4_1_cts 4_2_cts_repair 5_1_grt 5_2_route 6_final
OWN_PANEL_DB   ?= $(call own_latest,$(OWN_PANEL),$(OWN_STAGES))
OWN_TOP_DB     ?= $(call own_latest,$(OWN_TOP),$(OWN_STAGES))

# Clock slew needs a built tree: the first database after it that is current.
OWN_CTS_STAGES  = 4_2_cts_repair 5_1_grt 5_2_route 6_final
OWN_PANEL_CTS_DB ?= $(call own_latest,$(OWN_PANEL),$(OWN_CTS_STAGES))
OWN_TOP_CTS_DB   ?= $(call own_latest,$(OWN_TOP),$(OWN_CTS_STAGES))

own_need = @[ -n "$(1)" ] && [ -f "$(1)" ] || { echo "FAIL $@: no $(2) database in $(3)"; exit 1; }

own-checks: scan-flush-panel scan-flush-top four-state vt-share-panel vt-share-top clock-slew-panel \
            clock-slew-top sta-flat clock-gating-panel clock-gating-top

# ------------------------------------------------------------------------------
# Scan flush
# ------------------------------------------------------------------------------
own_netlist = BCS_DB=$(1) BCS_NETLIST=$(2) $(OWN_OPENROAD) $(OWN_SCRIPTS)/check_scan_flush.tcl \
                > $(dir $(2))/netlist_$(notdir $(basename $(2))).log 2>&1 \
                || { tail -20 $(dir $(2))/netlist_$(notdir $(basename $(2))).log; exit 1; }

scan-flush-panel:
	$(call own_need,$(OWN_PANEL_DB),placed panel,$(OWN_PANEL))
	@mkdir -p $(OWN_OUT)/scan_panel
	@echo "$@: $(OWN_PANEL_DB)"
	$(call own_netlist,$(OWN_PANEL_DB),$(OWN_OUT)/scan_panel/bcs_panel.v)
	python3 $(OWN_SCRIPTS)/check_scan_flush.py $(OWN_OUT)/scan_panel/bcs_panel.v --top bcs_panel --chains 8 \
	  --clocks clk,clk_lane --set rst_n=1 --out $(OWN_OUT)/scan_panel

# Chain k runs through the top's segment and then panels 0 to 3.
scan-flush-top:
	$(call own_need,$(OWN_TOP_DB),placed top,$(OWN_TOP))
	$(call own_need,$(OWN_PANEL_DB),placed panel,$(OWN_PANEL))
	@mkdir -p $(OWN_OUT)/scan_top
	@echo "$@: $(OWN_TOP_DB) with $(OWN_PANEL_DB)"
	$(call own_netlist,$(OWN_TOP_DB),$(OWN_OUT)/scan_top/bcs_top.v)
	$(call own_netlist,$(OWN_PANEL_DB),$(OWN_OUT)/scan_top/bcs_panel.v)
	python3 $(OWN_SCRIPTS)/check_scan_flush.py $(OWN_OUT)/scan_top/bcs_top.v $(OWN_OUT)/scan_top/bcs_panel.v \
	  --top bcs_top --chains 8 --clocks clk,s_axi_aclk --set rst_n=1 --set s_axi_aresetn=1 \
	  --out $(OWN_OUT)/scan_top

# ------------------------------------------------------------------------------
# Four-state simulation
# ------------------------------------------------------------------------------
# The pattern goes to the shell unexpanded, so that an empty or missing
# folder fails the check.
OWN_FOUR_STATE_RTL ?= rtl

four-state:
	cd $(OWN_ROOT) && BCS_OWN_OUT=$(OWN_OUT)/four_state scripts/sim_four_state.sh '$(OWN_FOUR_STATE_RTL)'/*.sv model/*.sv

# ------------------------------------------------------------------------------
# Vt share
# ------------------------------------------------------------------------------
vt-share-panel:
	$(call own_need,$(OWN_PANEL_DB),placed panel,$(OWN_PANEL))
	BCS_VT_INPUTS="$(OWN_PANEL_DB)" $(OWN_OPENROAD) $(OWN_SCRIPTS)/check_vt_share.tcl

vt-share-top:
	$(call own_need,$(OWN_TOP_DB),placed top,$(OWN_TOP))
	$(call own_need,$(OWN_PANEL_DB),placed panel,$(OWN_PANEL))
	BCS_VT_INPUTS="$(OWN_TOP_DB):1 $(OWN_PANEL_DB):4" $(OWN_OPENROAD) $(OWN_SCRIPTS)/check_vt_share.tcl

# ------------------------------------------------------------------------------
# Clock slew
# ------------------------------------------------------------------------------
# One session a mode and corner; OWN_PANEL_SPEF and OWN_TOP_SPEF may name
# extracted parasitics. The top reads the routed panel's timing views.
OWN_MODES       = func shift
OWN_CORNERS     = slow typical fast
OWN_PANEL_SPEF ?=
OWN_TOP_SPEF   ?=
OWN_TOP_VIEWS  ?= $(OWN_PANEL)/abstract

# level, database, parasitics, output folder and more environment
define own_clock_slew
	@mkdir -p $(4)
	@echo "$@: $(2)"
	@status=0; \
	for mode in $(OWN_MODES); do for corner in $(OWN_CORNERS); do \
	  log=$(4)/$${mode}_$${corner}.log; \
	  PLATFORM_DIR=$(OWN_KIT) BCS_DB=$(2) BCS_SDC=$(OWN_ROOT)/constraints/$(1)_$$mode.sdc \
	  BCS_MODE=$$mode BCS_CORNER=$$corner BCS_SPEF="$(3)" $(5) \
	    timeout 1800 $(OWN_OPENROAD) $(OWN_SCRIPTS)/check_clock_slew.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(clock-slew|ERROR|Error)" $$log || { echo "FAIL clock-slew $$mode $$corner: no result in $$log"; status=1; }; \
	  grep -E "^FAIL" $$log | head -5; \
	done; done; \
	[ $$status -eq 0 ] && echo "PASS $@" || { echo "FAIL $@ (logs in $(4))"; exit 1; }
endef

clock-slew-panel:
	$(call own_need,$(OWN_PANEL_CTS_DB),clock tree,$(OWN_PANEL))
	$(call own_clock_slew,bcs_panel,$(OWN_PANEL_CTS_DB),$(OWN_PANEL_SPEF),$(OWN_OUT)/clock_slew)

clock-slew-top:
	$(call own_need,$(OWN_TOP_CTS_DB),clock tree,$(OWN_TOP))
	$(call own_clock_slew,bcs_top,$(OWN_TOP_CTS_DB),$(OWN_TOP_SPEF),$(OWN_OUT)/clock_slew_top,BCS_PANEL_VIEWS=$(OWN_TOP_VIEWS))

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------
# The final netlists and per-corner parasitics that signoff writes for each
# level. sta-flat-dry runs the same script on placed databases with
# placement estimates.
OWN_SIGNOFF_PANEL ?= $(OWN_ROOT)/build/signoff/bcs_panel
OWN_SIGNOFF_TOP   ?= $(OWN_ROOT)/build/signoff/bcs_top
OWN_FLAT_CORNERS  ?= slow fast
OWN_PANEL_VIEWS   ?= $(OWN_PANEL)/abstract_placed

# top netlist, panel netlist, top parasitics folder or file, panel's, output folder
define own_flat
	@mkdir -p $(5); status=0; \
	for mode in $(OWN_MODES); do for corner in $(OWN_FLAT_CORNERS); do \
	  kit_corner=$$(case $$corner in slow) echo SS;; fast) echo FF;; *) echo TT;; esac); \
	  spef() { if [ -d "$$1" ]; then ls "$$1"/$$kit_corner*.spef 2>/dev/null; else echo "$$1"; fi; }; \
	  top_spef=$$(spef $(3)); panel_spef=$$(spef $(4)); \
	  log=$(5)/$${mode}_$${corner}.log; \
	  if [ $$(echo "$$top_spef" | wc -w) -ne 1 ] || [ $$(echo "$$panel_spef" | wc -w) -ne 1 ]; then \
	    echo "FAIL sta-flat $$mode $$corner: no single $$kit_corner parasitics file in $(3) and $(4)"; status=1; continue; \
	  fi; \
	  PLATFORM_DIR=$(OWN_KIT) BCS_MODE=$$mode BCS_CORNER=$$corner BCS_SDC=$(OWN_ROOT)/constraints/bcs_top_$$mode.sdc \
	  BCS_TOP_NETLIST=$(1) BCS_PANEL_NETLIST=$(2) BCS_TOP_SPEF=$$top_spef BCS_PANEL_SPEF=$$panel_spef \
	    timeout 3600 sta -no_init -no_splash -exit $(OWN_SCRIPTS)/sta_flat.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(sta-flat|  u_panel|FAIL|PASS|ERROR|Error)" $$log || { echo "FAIL sta-flat $$mode $$corner: no result in $$log"; status=1; }; \
	done; done; \
	[ $$status -eq 0 ] && echo "PASS $@" || { echo "FAIL $@ (logs in $(5))"; exit 1; }
endef

sta-flat:
	@for file in $(OWN_SIGNOFF_TOP)/layout/final.v $(OWN_SIGNOFF_PANEL)/layout/final.v; do \
	  [ -f $$file ] || { echo "FAIL $@: no $$file; signoff writes it from the routed level"; exit 1; }; \
	done
	$(call own_flat,$(OWN_SIGNOFF_TOP)/layout/final.v,$(OWN_SIGNOFF_PANEL)/layout/final.v,$(OWN_SIGNOFF_TOP)/parasitics,$(OWN_SIGNOFF_PANEL)/parasitics,$(OWN_OUT)/flat)

OWN_DRY = $(OWN_OUT)/flat_dry
OWN_PANEL_FLAT_DB ?= $(or $(OWN_PANEL_CTS_DB),$(OWN_PANEL_DB))

sta-flat-dry:
	$(call own_need,$(OWN_TOP_DB),placed top,$(OWN_TOP))
	$(call own_need,$(OWN_PANEL_FLAT_DB),placed panel,$(OWN_PANEL))
	@mkdir -p $(OWN_DRY)
	@echo "sta-flat-dry: $(OWN_TOP_DB) with $(OWN_PANEL_FLAT_DB), placement estimates"
	PLATFORM_DIR=$(OWN_KIT) BCS_CORNER=slow BCS_ESTIMATE_DB=$(OWN_PANEL_FLAT_DB) \
	BCS_ESTIMATE_NETLIST=$(OWN_DRY)/bcs_panel.v BCS_ESTIMATE_SPEF=$(OWN_DRY)/bcs_panel.spef \
	  $(OWN_OPENROAD) $(OWN_SCRIPTS)/sta_flat.tcl > $(OWN_DRY)/estimate_panel.log 2>&1 || { tail -20 $(OWN_DRY)/estimate_panel.log; exit 1; }
	PLATFORM_DIR=$(OWN_KIT) BCS_CORNER=slow BCS_ESTIMATE_DB=$(OWN_TOP_DB) BCS_ESTIMATE_LIBS=$(OWN_PANEL_VIEWS)/bcs_panel_slow.lib \
	BCS_ESTIMATE_NETLIST=$(OWN_DRY)/bcs_top.v BCS_ESTIMATE_SPEF=$(OWN_DRY)/bcs_top.spef \
	  $(OWN_OPENROAD) $(OWN_SCRIPTS)/sta_flat.tcl > $(OWN_DRY)/estimate_top.log 2>&1 || { tail -20 $(OWN_DRY)/estimate_top.log; exit 1; }
	$(call own_flat,$(OWN_DRY)/bcs_top.v,$(OWN_DRY)/bcs_panel.v,$(OWN_DRY)/bcs_top.spef,$(OWN_DRY)/bcs_panel.spef,$(OWN_DRY))

# ------------------------------------------------------------------------------
# Clock gating
# ------------------------------------------------------------------------------
# Each level's synthesized netlist with the Liberty files that synthesis read
# at its corner (WC, the SS files of the three Vt flavours) and the macros'.
# The top reads the panel's netlist for the ports of its black box.
CLOCK_GATING_PANEL_NETLIST ?= $(OWN_PANEL)/1_2_yosys.v
CLOCK_GATING_TOP_NETLIST   ?= $(OWN_TOP)/1_2_yosys.v
CLOCK_GATING_KIT           ?= $(OWN_KIT)
CLOCK_GATING_NLDM           = $(CLOCK_GATING_KIT)/lib/NLDM
CLOCK_GATING_LIBERTY        = $(foreach vt,LVT RVT SLVT,$(addprefix $(CLOCK_GATING_NLDM)/asap7sc7p5t_, \
                                AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                                OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib \
                                SIMPLE_$(vt)_SS_nldm_211120.lib.gz)) \
                              $(CLOCK_GATING_NLDM)/fakeram_256x64.lib $(CLOCK_GATING_NLDM)/fakeram7_64x256.lib

# netlist, level, more options
own_clock_gating = python3 $(OWN_SCRIPTS)/check_clock_gating.py $(1) --top $(2) $(3) \
                     --liberty $(CLOCK_GATING_LIBERTY) --out $(OWN_OUT)/clock_gating

clock-gating-panel:
	$(call own_clock_gating,$(CLOCK_GATING_PANEL_NETLIST),bcs_panel)

clock-gating-top:
	$(call own_clock_gating,$(CLOCK_GATING_TOP_NETLIST),bcs_top,--blackbox $(CLOCK_GATING_PANEL_NETLIST))

# ------------------------------------------------------------------------------
# Deliberate bad inputs
# ------------------------------------------------------------------------------
# The flat timing cases read the panel's placed views, which make signoff
# does not write.
test-own-cases: abstract-panel-early
	$(OWN_ROOT)/tests/cases/own_checks.sh

# ------------------------------------------------------------------------------
# Run record
# ------------------------------------------------------------------------------
# Worst paths come from sign-off's own path reports, read when the record is
# written. The sessions here time the hold cells at FF, count cells by class
# and time the top flat, one a job with OWN_RECORD_JOBS at a time, longest
# first. OWN_RECORD_FLAT=0 leaves out the top's flat section.
OWN_RECORD       = $(OWN_OUT)/record
OWN_RECORDS     ?= $(OWN_ROOT)/runs/records
OWN_RECORD_JOBS ?= 4
OWN_RECORD_FLAT ?= 1
OWN_RECORD_SIGNOFF ?= $(OWN_ROOT)/build/signoff
OWN_RECORD_RUNS    ?= $(OWN_RECORD_SIGNOFF)/bcs_panel $(OWN_RECORD_SIGNOFF)/bcs_top
OWN_RECORD_VIEWS   ?= $(OWN_PANEL)/abstract
OWN_RECORD_LIST  = $(if $(filter 1,$(OWN_RECORD_FLAT)),flat:func:slow flat:func:fast flat:shift:slow flat:shift:fast) \
                   $(foreach level,bcs_top bcs_panel,$(foreach mode,$(OWN_MODES),holds:$(level):$(mode))) \
                   cells:bcs_top cells:bcs_panel
OWN_RECORD_ENV   = BCS_ROOT=$(OWN_ROOT) PLATFORM_DIR=$(OWN_KIT) BCS_RECORD_DIR=$(OWN_RECORD) \
                   BCS_SIGNOFF_DIR=$(OWN_RECORD_SIGNOFF) BCS_FLOW_DIR=$(OWN_ROOT)/build/flow BCS_RECORD_FLAT=$(OWN_RECORD_FLAT) \
                   BCS_SIGNOFF_PANEL=$(word 1,$(OWN_RECORD_RUNS)) BCS_SIGNOFF_TOP=$(word 2,$(OWN_RECORD_RUNS)) \
                   BCS_PANEL_VIEWS=$(OWN_RECORD_VIEWS)

.PHONY: run-record

run-record:
	@rm -rf $(OWN_RECORD); mkdir -p $(OWN_RECORD) $(OWN_RECORDS)
	@echo "run-record: $(words $(OWN_RECORD_LIST)) sessions, $(OWN_RECORD_JOBS) at a time, logs in $(OWN_RECORD)"
	@printf '%s\n' $(OWN_RECORD_LIST) | xargs -P $(OWN_RECORD_JOBS) -I{} sh -c ' \
	  job=$$(echo {} | tr : " "); log=$(OWN_RECORD)/$$(echo {} | tr : _).log; \
	  case {} in cells*) tool="openroad -exit -no_init -threads 1";; *) tool="sta -threads 1 -no_init -no_splash -exit";; esac; \
	  $(OWN_RECORD_ENV) BCS_RECORD_JOB="$$job" timeout 3600 $$tool $(OWN_SCRIPTS)/run_record.tcl > $$log 2>&1 \
	    || { echo "FAIL run-record $$job:"; grep -E "^(ERROR|Error)" $$log | head -3; tail -3 $$log; exit 1; }' \
	  || { echo "FAIL run-record: a session failed (logs in $(OWN_RECORD))"; exit 1; }
	@for level in bcs_panel bcs_top; do \
	  $(OWN_RECORD_ENV) BCS_RECORD_JOB="write $$level $(OWN_RECORDS)/$${level}.rst" \
	    sta -threads 1 -no_init -no_splash -exit $(OWN_SCRIPTS)/run_record.tcl || exit 1; \
	done
	@echo "PASS $@"
