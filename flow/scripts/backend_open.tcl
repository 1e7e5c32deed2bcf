# ==============================================================================
# backend_open.tcl : slow and fast corners, database and constraints
# ==============================================================================

set kit $::env(PLATFORM_DIR)
source $kit/liberty_suppressions.tcl
source [file join [file dirname [info script]] corner_libs.tcl]
set stage_in  $::env(BCS_IN)
set stage_out $::env(BCS_OUT)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# Setup is repaired at SS and hold at FF in one session.
define_corners slow fast
read_corner_libs $kit slow slow
read_corner_libs $kit fast fast

# ------------------------------------------------------------------------------
# Database and constraints
# ------------------------------------------------------------------------------
# A stage after the tree sets ::clock_tree_built before this file is sourced,
# so the port budgets are read once, against the built tree.
read_db $stage_in
set block [ord::get_db_block]

read_sdc $::env(BCS_SDC)

# The constraints are read with the test enables free, so that shift paths get
# hold repair. Both enables are constant in functional mode and switch only in
# shift at 100 MHz, where sign-off checks their setup, so their setup at the
# functional period is cut here.
set_false_path -setup -from [get_ports -quiet {scan_en test_mode}]

# In shift the top's test multiplexer drives the lane tree from clk past the
# divider, so clk_lane can lead clk by 30 ps more than in functional mode
# (shift constraints, section Margins). The lane to core paths, scan_out[7]
# among them, get that hold margin here, so one repair closes both modes.
# The budget is summed from the constraint files. read_sdc leaves lane_skew
# as a global variable, and the hold uncertainty and the lane_lead of the
# shift file beside the functional one are read from their text.
proc sdc_value {file pattern} {
  if {![file readable $file]} {
    error "backend_open: no file $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line $pattern $text -> value] || ![string is double -strict $value]} {
    error "backend_open: no value for {$pattern} in $file"
  }
  return $value
}
if {![info exists ::lane_skew] || ![string is double -strict $::lane_skew]} {
  error "backend_open: $::env(BCS_SDC) sets no lane_skew"
}
set hold_uncertainty [sdc_value $::env(BCS_SDC) {^set_clock_uncertainty\s+-hold\s+(\S+)\s+\[all_clocks\]}]
set lane_lead [sdc_value [file join [file dirname $::env(BCS_SDC)] bcs_panel_shift.sdc] {^set\s+lane_lead\s+(\S+)}]
set_clock_uncertainty -from clk_lane -to clk -hold [expr {$hold_uncertainty + $::lane_skew + $lane_lead}]

# ------------------------------------------------------------------------------
# Parasitic estimates
# ------------------------------------------------------------------------------
# The kit's clock wire figure (51 ohm/um) averages all layers. The trees route
# on M4 to M6, so they are estimated on M5.
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(BCS_DONT_USE)

# ------------------------------------------------------------------------------
# Stage figures
# ------------------------------------------------------------------------------
# Each stage ends with the same figures in its log and report, in ps and um.
proc stage_figures {stage} {
  set block [ord::get_db_block]
  set lines {}

  # Cells and utilization
  set cells 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  lappend lines [list cells $cells]
  lappend lines [list slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]]
  lappend lines [list utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]]

  # Slack, setup at SS and hold at FF
  foreach {name scene side} {setup_wns slow max hold_wns fast min} {
    lappend lines [list ${name}_ps [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene $side]}]]]
  }
  lappend lines [list setup_tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd slow max]}]]]
  lappend lines [list hold_tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd fast min]}]]]
  lappend lines [list hold_wns_slow_ps [format %.1f [expr {1e12 * [sta::worst_slack_scene slow min]}]]]

  # Hold at register and macro pins alone, apart from the output ports
  set worst ""
  foreach end [sta::find_timing_paths -path_delay min -scenes fast -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
    if {![[$end pin] is_top_level_port]} {
      set worst [$end slack]
      break
    }
  }
  if {$worst ne ""} {
    lappend lines [list hold_wns_internal_ps [format %.1f [expr {1e12 * $worst}]]]
  }

  # Register clock arrival by clock and corner, macros left out
  if {[llength [sta::all_clocks]] && [[lindex [sta::all_clocks] 0] is_propagated]} {
    set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
    foreach clock {clk clk_lane} {
      foreach corner {slow fast} {
        set times {}
        dict for {pin corners} [dict get $arrivals $clock] {
          lappend times [expr {1e12 * [dict get $corners $corner]}]
        }
        set times [lsort -real $times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        lappend lines [list ${clock}_latency_${corner}_ps \
          [format "mean %.1f min %.1f max %.1f spread %.1f" \
            $mean [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]]
      }
    }
  }

  set out [open $::env(BCS_REPORT) w]
  foreach line $lines {
    puts [format "%s: %-24s %s" $stage {*}$line]
    puts $out [format "%-24s %s" {*}$line]
  }
  close $out
}
