# ==============================================================================
# panel_cts_repair.tcl : setup and hold repair on the built tree
# ==============================================================================

# The port budgets count from the mean register clock arrival, which exists
# only now, so the constraints are read once with the tree marked as built.
set ::clock_tree_built 1
source [file dirname [info script]]/backend_open.tcl

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Scan inputs that had no load at placement were stitched straight to their
# first flop. Every input that switches gets a buffer beside its pin.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  regsub -all {[^A-Za-z0-9]+} [$bterm getName] _ name
  insert_buffer \
    -net         [$net getName] \
    -buffer_cell BUFx4_ASAP7_75t_L \
    -location    [list [expr {[ord::dbu_to_microns [$box xMin]] + 1.0}] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name port_buffer_$name \
    -net_name    port_net_$name
  puts "cts_repair: port buffer on [$bterm getName]"
}

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
stage_figures before_repair

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Setup keeps 10 ps for routing. Hold gets 4 ps on placement estimates, and
# the rest of its margin at global route, where the estimate is closer to
# extraction.
# The kit's delay cells (HB*), which the platform bars with every *xp* cell,
# are freed for hold: the lane to core paths need up to 190 ps at FF, which
# plain buffers gave only at the cost of the setup slack that the repair
# keeps, so it stopped short.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 4 -max_buffer_percent 30

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
stage_figures cts_repair

write_db $stage_out
