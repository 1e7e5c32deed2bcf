# ==============================================================================
# top_open.tcl : both corners with panel views, database and constraints
# ==============================================================================

set kit $::env(PLATFORM_DIR)
source $kit/liberty_suppressions.tcl
source [file join [file dirname [info script]] corner_libs.tcl]
set stage_in  $::env(BCS_IN)
set stage_out $::env(BCS_OUT)
set views     $::env(BCS_PANEL_VIEWS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# Setup is repaired at SS and hold at FF in one session. The panel's views are
# read ahead of the database, because read later they leave the forwarded
# clocks with no path through the panels and the fe_ outputs untimed.
define_corners slow fast
foreach corner {slow fast} {
  read_corner_libs $kit $corner $corner
  read_liberty -corner $corner $views/bcs_panel_$corner.lib
}

# ------------------------------------------------------------------------------
# Database and constraints
# ------------------------------------------------------------------------------
# The port budgets count from the mean register clock arrival, so the
# constraints are read with the tree marked as built. They are read with both
# test enables free. test_mode is held at its functional value, because with
# the test clock mux open clk would also reach the panels' clk_lane pins.
# scan_en stays free so that the shift paths get hold repair, but its own
# paths are not timed, since sign-off holds it constant in both modes.
set ::clock_tree_built 1
read_db $stage_in
set block [ord::get_db_block]
read_sdc $::env(BCS_SDC)
set_case_analysis 0 [get_ports test_mode]
set_false_path -from [get_ports scan_en]

# With both corners in one session, clk_lane and the forwarded clocks take a
# latency through the divider register that mixes the corners (at SS the lane
# clock came out with FF delays up to the divider), so every path on them is
# mistimed here, by up to 60 ps. Those paths, into the panels' lane pins and
# out of the fe_ ports, are left out of repair and of the figures; sign-off
# times them one corner a session.
set_false_path -from [get_clocks {clk_lane fclk*}]
set_false_path -to   [get_clocks {clk_lane fclk*}]

# The trees route on M4 to M7 and are estimated on M5; the kit's clock wire
# figure averages all layers.
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(BCS_DONT_USE)
