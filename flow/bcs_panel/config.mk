# ==============================================================================
# config.mk : ORFS synthesis settings of bcs_panel
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME     = bcs_panel
export DESIGN_NICKNAME = bcs_panel

BCS_MACROS             = fakeram_256x64 fakeram7_64x256

# Constraints of the functional mode; a temporary file stands in until the
# constraints directory holds the panel's own.
BCS_SDC                = $(firstword $(wildcard $(BCS_ROOT)/constraints/bcs_panel_func.sdc) \
                           $(BCS_BUILD)/sdc/bcs_panel_func.sdc)
export SDC_FILE        = $(BCS_SDC)

# Signals route on M2 to M6; the top passes over the panel on M7 and above.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6
