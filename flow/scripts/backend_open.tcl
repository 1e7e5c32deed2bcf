# ==============================================================================
# backend_open.tcl : slow and fast corners, database and constraints
# ==============================================================================

set kit $::env(PLATFORM_DIR)
source $kit/liberty_suppressions.tcl
set stage_in  $::env(BCS_IN)
set stage_out $::env(BCS_OUT)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# Setup is repaired at SS and hold at FF in one session. Files are named by
# release, as in the platform's own lists.
define_corners slow fast
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach {corner suffix} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    dict for {group release} $releases {
      read_liberty -corner $corner [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_${release}.lib*]
    }
  }
  foreach macro {fakeram_256x64 fakeram7_64x256} {
    read_liberty -corner $corner $kit/lib/NLDM/$macro.lib
  }
}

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
set_clock_uncertainty -from clk_lane -to clk -hold [expr {8 + 50 + 30}]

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
