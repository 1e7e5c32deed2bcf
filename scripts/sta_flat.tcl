# ==============================================================================
# sta_flat.tcl : flat timing of bcs_top with its four panels
# ==============================================================================
# sta -no_init -no_splash -exit scripts/sta_flat.tcl, one mode and one corner a
# session, with PLATFORM_DIR, BCS_TOP_NETLIST, BCS_PANEL_NETLIST, BCS_TOP_SPEF,
# BCS_PANEL_SPEF, BCS_SDC (the top's), BCS_MODE and BCS_CORNER in the
# environment. Under openroad with BCS_ESTIMATE_DB set, it writes the netlist
# and estimated parasitics of a placed database instead, for a dry run.

proc stop {message} {
  puts "ERROR sta-flat: $message"
  exit 1
}

foreach name {PLATFORM_DIR BCS_CORNER} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set kit $::env(PLATFORM_DIR)
set corner $::env(BCS_CORNER)
if {![dict exists {slow SS typical TT fast FF} $corner]} {
  stop "unknown corner $corner"
}

# ------------------------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------------------------
# With several corners loaded, a generated clock's latency mixes them.
# The kit's warning about a timing group from an output port is kept out, as in
# its own flow.
if {[info commands suppress_message] ne ""} {
  source $kit/liberty_suppressions.tcl
} else {
  suppress_msg 1212
}
source [file join [file dirname [info script]] .. flow scripts flat_design.tcl]

# ------------------------------------------------------------------------------
# Dry run inputs
# ------------------------------------------------------------------------------
# A placed database gives its netlist and placement estimates of its wires.
# The top's database holds the panels as abstracts, whose view is read here
# only to estimate the nets to their pins.
if {[info exists ::env(BCS_ESTIMATE_DB)]} {
  foreach name {BCS_ESTIMATE_NETLIST BCS_ESTIMATE_SPEF} {
    if {![info exists ::env($name)]} {
      stop "$name is not set"
    }
  }
  if {[catch {read_corner_libs $kit $corner} message]} {
    stop $message
  }
  if {[info exists ::env(BCS_ESTIMATE_LIBS)]} {
    foreach lib $::env(BCS_ESTIMATE_LIBS) {
      read_liberty $lib
    }
  }
  read_db $::env(BCS_ESTIMATE_DB)
  source $kit/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $::env(BCS_ESTIMATE_SPEF)
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {([$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]])
        && [$master getName] ni $physical} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells $physical $::env(BCS_ESTIMATE_NETLIST)
  puts "sta-flat: wrote $::env(BCS_ESTIMATE_NETLIST) and $::env(BCS_ESTIMATE_SPEF)"
  exit 0
}

foreach name {BCS_TOP_NETLIST BCS_PANEL_NETLIST BCS_TOP_SPEF BCS_PANEL_SPEF BCS_SDC BCS_MODE} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
  if {$name ne "BCS_MODE" && ![file exists $::env($name)]} {
    stop "no file $::env($name) ($name)"
  }
}
set mode $::env(BCS_MODE)

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------
if {[catch {read_flat_design $kit $corner $::env(BCS_TOP_NETLIST) $::env(BCS_PANEL_NETLIST) \
              $::env(BCS_TOP_SPEF) $::env(BCS_PANEL_SPEF)} panels]} {
  stop $panels
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(BCS_SDC)
set_propagated_clock [all_clocks]

# In functional mode scan_en holds every scan flop on its D input, so the
# paths into SI pins (from the scan_in ports and along the chains) are not
# functional paths. Each level's own sign-off times them in shift mode.
if {$mode eq "func"} {
  set_false_path -to [get_pins -hierarchical */SI]
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
set failures {}
foreach {check side} {setup max hold min} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  set figures($check) [format "WNS %8.1f ps  TNS %10.1f ps" $wns $tns]
  if {$wns < 0} {
    lappend failures [format "%s WNS %.1f ps, TNS %.1f ps" $check $wns $tns]
  }
}
report_checks -path_delay max -format end -group_path_count 5 -digits 1
report_checks -path_delay min -format end -group_path_count 5 -digits 1

# ------------------------------------------------------------------------------
# Skew between clk and clk_lane at each panel
# ------------------------------------------------------------------------------
# The panel's constraints give the two pins 50 ps either way, from late on one
# branch to early on the other. In shift, clk_lane may lead clk by 30 ps more.
set lane_after 50.0
set lane_before [expr {$mode eq "shift" ? 80.0 : 50.0}]

# Arrivals of the leaf pins inside the panel on each clock pin's net
proc pin_arrivals {panel port} {
  set net [get_nets $panel/$port]
  set early ""
  set late ""
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
      continue
    }
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {$early eq "" || $min < $early} {
      set early $min
    }
    if {$late eq "" || $max > $late} {
      set late $max
    }
  }
  if {$early eq ""} {
    stop "no load of $panel/$port inside the panel"
  }
  return [list $early $late]
}

# Both clocks reach the panels from one buffer, whose OCV up to its output is
# common to the two and is removed. A netlist without the tree (placement
# estimates) has no such buffer, and nothing is removed.
lassign [clock_split_pessimism] common split
if {$split ne ""} {
  puts [format "sta-flat %s %s: common path pessimism %.1f ps at %s removed" $mode $corner $common $split]
} else {
  puts "sta-flat $mode $corner: no common clock pin, no common path pessimism removed"
}

set skew_lines {}
foreach panel $panels {
  lassign [pin_arrivals $panel clk] clk_early clk_late
  lassign [pin_arrivals $panel clk_lane] lane_early lane_late
  set lane_late_by [expr {$lane_late - $clk_early - $common}]
  set lane_early_by [expr {$clk_late - $lane_early - $common}]
  set mean [expr {($lane_early + $lane_late - $clk_early - $clk_late) / 2.0}]
  lappend skew_lines [format "  %-8s clk %7.1f to %7.1f  clk_lane %7.1f to %7.1f  clk_lane later by up to %6.1f, earlier by up to %6.1f, mean %6.1f ps" \
    $panel $clk_early $clk_late $lane_early $lane_late $lane_late_by $lane_early_by $mean]
  if {$lane_late_by > $lane_after} {
    lappend failures [format "%s: clk_lane up to %.1f ps after clk, budget %.0f ps" $panel $lane_late_by $lane_after]
  }
  if {$lane_early_by > $lane_before} {
    lappend failures [format "%s: clk_lane up to %.1f ps before clk, budget %.0f ps" $panel $lane_early_by $lane_before]
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
puts "sta-flat $mode $corner: setup $figures(setup)"
puts "sta-flat $mode $corner: hold  $figures(hold)"
puts "sta-flat $mode $corner: clk to clk_lane at the panels' pins"
foreach line $skew_lines {
  puts $line
}
foreach failure $failures {
  puts "FAIL sta-flat $mode $corner: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "PASS sta-flat $mode $corner"
