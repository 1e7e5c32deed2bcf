# ==============================================================================
# abstract_placed.tcl : early panel abstract, one corner per session
# ==============================================================================
# The top starts from the placed panel. Wires are estimated from placement and
# the clock is ideal, so these views are estimates; the routed panel's views
# replace them.

set kit $::env(PLATFORM_DIR)
source $kit/liberty_suppressions.tcl
source [file join [file dirname [info script]] corner_libs.tcl]
set corner $::env(BCS_CORNER)
set folder $::env(BCS_OUT)
file mkdir $folder

# ------------------------------------------------------------------------------
# One corner
# ------------------------------------------------------------------------------
# With several corners loaded, every view would get the slow corner's clock to
# output delay.
read_corner_libs $kit $corner

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------
# The view constraints leave out the port drivers, whose delay the model would
# count into every arc; the test enables stay free for the shift arcs.
read_db $::env(BCS_IN)
set block [ord::get_db_block]
set ::env(BCS_TIMING_VIEW) 1
read_sdc $::env(BCS_SDC)
source $kit/setRC.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
write_timing_model -library_name bcs_panel_$corner -cell_name [$block getName] \
  $folder/[$block getName]_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/[$block getName].lef
}
