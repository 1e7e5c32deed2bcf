# ==============================================================================
# top_eco.tcl : Vt swaps on the routed top at SS
# ==============================================================================

set kit $::env(PLATFORM_DIR)
source $kit/liberty_suppressions.tcl
set stage_in  $::env(BCS_IN)
set stage_out $::env(BCS_OUT)
set views     $::env(BCS_PANEL_VIEWS)
set reports   [file dirname $::env(BCS_REPORT)]

# ------------------------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------------------------
# The lane clock is timed right only in a session of one corner. Only cells
# of the same footprint are swapped, so the routing stands as it is.
source [file join [file dirname [info script]] corner_libs.tcl]
read_corner_libs $kit slow
read_liberty $views/bcs_panel_slow.lib

# ------------------------------------------------------------------------------
# Database, constraints and extracted parasitics
# ------------------------------------------------------------------------------
# A database written after extraction loses the router's patches from its
# DEF and GDS, so the swaps are written to a list, which eco_hold.tcl applies
# to the routed database with the hold swaps chosen at FF.
set ::clock_tree_built 1
read_db $stage_in
set block [ord::get_db_block]
read_sdc $::env(BCS_SDC)
set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 $kit/rcx_patterns.rules
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $reports/5_3_eco.spef
read_spef $reports/5_3_eco.spef

proc arrival {pin clock} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  return [expr {1e12 * [lindex [dict get [::clock_arrival::at_vertex $vertex rise] $clock] 1]}]
}

set swaps {}
proc swap_vt {inst vt} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R|SL)$} $name "_ASAP7_75t_$vt" swapped] || $swapped eq $name} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster $swapped]
  lappend ::swaps [list [$inst getName] $swapped]
  return 1
}

set panels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bcs_panel"} {
    lappend panels $inst
  }
}
set panels [lsort -command {apply {{a b} {
  expr {[lindex [$b getLocation] 1] - [lindex [$a getLocation] 1]}
}}} $panels]

# ------------------------------------------------------------------------------
# clk against clk_lane at the panels
# ------------------------------------------------------------------------------
# The routed trees keep their shape but not their match: the router took one
# half of a tree partly on M3 and the other on M5 and M7, and the panels of
# one half read 16 to 20 ps apart. The three nodes of each branch in a half
# (its root and the leaf to each of its two panels) can take their RVT cells.
# Every combination of those six swaps is timed at SS, and the one with the
# smallest worst difference at the half's panels is kept. Flat timing allows
# 50 ps between the two clocks with OCV, of which OCV takes about 46 ps at SS.
proc panel_gaps {half} {
  set gaps {}
  foreach panel $half {
    set name [$panel getName]
    lappend gaps [expr {[arrival $name/clk_lane clk_lane] - [arrival $name/clk clk]}]
  }
  return $gaps
}

proc worst_gap {gaps} {
  return [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
}

proc set_master {inst master} {
  $inst swapMaster [[ord::get_db] findMaster $master]
}

set middle [expr {[llength $panels] / 2}]
foreach side {n s} half [list [lrange $panels 0 [expr {$middle - 1}]] [lrange $panels $middle end]] {
  set gaps [panel_gaps $half]
  puts [format "eco: half %s, clk_lane after clk by %s ps" $side [join [lmap gap $gaps {format %.1f $gap}] ", "]]
  set nodes {}
  foreach tree {clk_lane_tree clk_panel_tree} {
    foreach node [list ${tree}_$side ${tree}_${side}_n ${tree}_${side}_s] {
      set inst [$block findInst $node]
      if {$inst eq "NULL"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regsub {_ASAP7_75t_(L|SL)$} $master _ASAP7_75t_R slower]} {
        lappend nodes [list $inst $master $slower]
      }
    }
  }

  set best_worst [worst_gap $gaps]
  set best_mask  0
  for {set mask 1} {$mask < (1 << [llength $nodes])} {incr mask} {
    for {set index 0} {$index < [llength $nodes]} {incr index} {
      lassign [lindex $nodes $index] inst master slower
      set_master $inst [expr {$mask & (1 << $index) ? $slower : $master}]
    }
    set worst [worst_gap [panel_gaps $half]]
    if {$worst < $best_worst} {
      set best_worst $worst
      set best_mask  $mask
    }
  }

  set names {}
  for {set index 0} {$index < [llength $nodes]} {incr index} {
    lassign [lindex $nodes $index] inst master slower
    if {$best_mask & (1 << $index)} {
      set_master $inst $slower
      lappend swaps [list [$inst getName] $slower]
      lappend names [$inst getName]
    } else {
      set_master $inst $master
    }
  }
  set gaps [panel_gaps $half]
  puts [format "eco: half %s kept with %s to RVT, clk_lane after clk by %s ps" $side \
    [expr {[llength $names] ? [join $names ", "] : "no node"}] [join [lmap gap $gaps {format %.1f $gap}] ", "]]
}

# ------------------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------------------
# The driver of a net with a pin over 300 ps at SS, 20 ps inside the limit,
# takes its SLVT cell.
set_max_transition 300 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set lines [split [sta::redirect_string_end] "\n"]
set drivers {}
foreach line $lines {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [sta::sta_to_db_pin [get_pins $name]]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [lsearch -exact $drivers [$iterm getInst]] < 0} {
      lappend drivers [$iterm getInst]
    }
  }
}
set swapped 0
foreach inst $drivers {
  incr swapped [swap_vt $inst SL]
}
puts "eco: [llength $drivers] drivers of nets over 300 ps, $swapped swapped to SLVT"
sta::redirect_string_begin
report_check_types -max_slew -violators
set after [regexp -all {VIOLATED} [sta::redirect_string_end]]
puts "eco: $after pins over 300 ps after the swaps"

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
set report [open $::env(BCS_REPORT) w]
foreach panel $panels {
  set name [$panel getName]
  set clk_time  [arrival $name/clk clk]
  set lane_time [arrival $name/clk_lane clk_lane]
  set line [format "%-8s slow  clk %6.1f  clk_lane %6.1f  difference %5.1f ps" \
    $name $clk_time $lane_time [expr {$lane_time - $clk_time}]]
  puts "eco: $line"
  puts $report $line
}
puts $report "slew drivers swapped $swapped, pins over 300 ps after $after"
close $report

# The swap list, and the netlist with the swaps, which the hold ECO times flat
# with the panels
set channel [open $stage_out w]
foreach swap $swaps {
  puts $channel $swap
}
close $channel

set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {([$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]])
      && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $reports/5_3_eco.v
