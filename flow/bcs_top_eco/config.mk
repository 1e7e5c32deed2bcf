# ==============================================================================
# config.mk : ORFS synthesis settings of bcs_top, patched RTL of the ECO
# ==============================================================================
# The settings of bcs_top, with the sources taken from the patched copy that
# flow/eco.mk writes (the committed RTL with eco/saturation.patch applied).

include $(dir $(lastword $(MAKEFILE_LIST)))../bcs_top/config.mk

BCS_ECO_RTL          = $(BCS_ROOT)/build/eco/src/rtl
export VERILOG_FILES = $(patsubst $(BCS_ROOT)/rtl/%,$(BCS_ECO_RTL)/%,$(BCS_RTL)) \
                       $(foreach cell,$(BCS_CLOCK_CELLS),$(BCS_ROOT)/flow/cells/$(cell).v)
