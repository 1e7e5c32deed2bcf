# ==============================================================================
# top_route.tcl : global route, repair, detailed route
# ==============================================================================

source [file join [file dirname [info script]] top_open.tcl]

set reports [file dirname $::env(BCS_REPORT)]
set stage_grt [file join [file dirname $stage_out] 5_1_grt.odb]

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry power
# only. The panels block M1 to M6 over their area.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

proc grt_figures {stage} {
  set line [format "setup %.1f ps, TNS %.1f ps at SS, hold %.1f ps, TNS %.1f ps at FF" \
    [expr {1e12 * [sta::worst_slack_scene slow max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd slow max]}] \
    [expr {1e12 * [sta::worst_slack_scene fast min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd fast min]}]]
  puts "$stage: $line"
  return $line
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# Without -allow_congestion the router stops on any overflow, so a database
# past this point has none.
pin_access
global_route \
  -congestion_iterations  50 \
  -congestion_report_file $reports/5_1_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
set figures [list "global route   [grt_figures global_route]"]

# ------------------------------------------------------------------------------
# Repair on routed parasitics
# ------------------------------------------------------------------------------
# Extraction after detailed routing read slews up to half as much again as
# the global route's estimate on two-pin nets of 120 to 160 um, so such nets
# get repeaters here.
repair_design -slew_margin 30 -cap_margin 20 -max_wire_length 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_design.rpt

# Setup is repaired on the kit's layer figures and hold on the capacitance
# fitted to extraction, as in the panel's route stage. On the kit's figures
# extraction read the hold of one path in a hundred 14 ps worse than the
# estimate, on the fitted ones 11.5 ps, and no path more than 16 ps. The top
# adds no buffers after routing, so hold keeps 12 ps here, and the Vt swaps
# of the hold ECO take up the rest.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10
source [file join [file dirname [info script]] layer_rc.tcl]
estimate_parasitics -global_routing
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 12 -max_buffer_percent 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt
estimate_parasitics -global_routing

# Legalizing the new cells can move a repaired path's cells far enough for
# it to miss hold again; with the lower margin such a path is repaired once
# more.
if {[sta::worst_slack_scene fast min] < 0.0} {
  repair_timing -hold -hold_margin 12 -max_buffer_percent 20
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/5_1_congestion_hold.rpt
  estimate_parasitics -global_routing
}

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
lappend figures "after repair   [grt_figures global_route_repair]"
write_db $stage_grt

# Detailed routing starts only from a database that is close to closing:
# setup within 20 ps at SS and hold met at FF.
set setup_wns [expr {1e12 * [sta::worst_slack_scene slow max]}]
set hold_wns  [expr {1e12 * [sta::worst_slack_scene fast min]}]
if {$setup_wns < -20.0 || $hold_wns < 0.0} {
  error [format "top_route: setup %.1f ps, hold %.1f ps after global route; not detail routed" $setup_wns $hold_wns]
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
detailed_route \
  -output_drc           $reports/5_2_route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose              1

set antennas [check_antennas -report_file $reports/5_2_antennas.rpt]
report_design_area

set report [open $::env(BCS_REPORT) w]
foreach line $figures {
  puts $report $line
}
puts $report "antenna violations $antennas"
close $report

write_db $stage_out
