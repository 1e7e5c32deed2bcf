# ==============================================================================
# top_cts_repair.tcl : setup and hold repair on the built tree
# ==============================================================================

source [file join [file dirname [info script]] top_open.tcl]

# The port buffers of each panel's fe_ outputs stay as placed, the same cell
# for data and forwarded clock, so that the two paths keep their match.
foreach bterm [$block getBTerms] {
  if {[string match fe_* [$bterm getName]]} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 1
      }
    }
  }
}

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# test_mode is held constant here, so neither the port buffering of the
# placement nor repair_design drives its net, which reaches all four panels.
# Its slew and load are repaired with the case analysis lifted.
unset_case_analysis [get_ports test_mode]

# A signal net of 78 loads in u_regs, driven from 30 um away, read 326 ps of
# slew at its far loads after extraction, over the kit's 320 ps, while the
# estimates kept it inside the margin. Nets are split to at most 32 loads, so
# that no driver reaches a large cluster through the lower layers'
# resistance.
set_max_fanout 32 [current_design]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]

# Setup keeps 10 ps for routing. Hold gets 4 ps on placement estimates and
# the rest of its margin at global route. The kit's delay cells are freed for
# hold, as in the panel.
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 4 -max_buffer_percent 20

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

set report [open $::env(BCS_REPORT) w]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr cells
  }
}
foreach line [list \
  [format "cells            %8d" $cells] \
  [format "setup_wns_ps     %8.1f" [expr {1e12 * [sta::worst_slack_scene slow max]}]] \
  [format "setup_tns_ps     %8.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd slow max]}]] \
  [format "hold_wns_ps      %8.1f" [expr {1e12 * [sta::worst_slack_scene fast min]}]] \
  [format "hold_tns_ps      %8.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd fast min]}]]] {
  puts "cts_repair: $line"
  puts $report $line
}
close $report

write_db $stage_out
