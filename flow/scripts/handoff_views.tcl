# ==============================================================================
# handoff_views.tcl : one corner's Liberty view and the LEF of a level
# ==============================================================================

set kit    $::env(PLATFORM_DIR)
set corner $::env(BCS_CORNER)
set folder $::env(BCS_OUT)
source $kit/liberty_suppressions.tcl
source [file join [file dirname [info script]] corner_libs.tcl]
file mkdir $folder

# ------------------------------------------------------------------------------
# One corner
# ------------------------------------------------------------------------------
# With several corners loaded, the view would get the slow clock to output
# delay at every corner.
read_corner_libs $kit $corner
if {[info exists ::env(BCS_PANEL_VIEWS)]} {
  read_liberty $::env(BCS_PANEL_VIEWS)/bcs_panel_$corner.lib
}

# ------------------------------------------------------------------------------
# Design, constraints and parasitics
# ------------------------------------------------------------------------------
# With BCS_TIMING_VIEW set, the constraints leave out the port drivers,
# because the model would count their delay into every arc. A set_drive
# after read_sdc would not serve: the timer keeps a driving cell once set.
# With the drivers in, the top's fast view of run R7 read the clock tree
# path 9.4 ps longer, and its values moved by up to 10.1 ps.
read_db $::env(BCS_IN)
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::env(BCS_TIMING_VIEW) 1
read_sdc $::env(BCS_SDC)
read_spef $::env(BCS_SPEF)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
set name [$block getName]
write_timing_model -library_name ${name}_$corner -cell_name $name $folder/${name}_$corner.lib
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $folder/$name.lef
}
puts "handoff: $name $corner view in $folder"
