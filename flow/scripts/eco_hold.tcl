# ==============================================================================
# eco_hold.tcl : Vt swaps for hold on the routed top, from flat timing
# ==============================================================================

set kit       $::env(PLATFORM_DIR)
set stage_out $::env(BCS_OUT)

# ------------------------------------------------------------------------------
# Swap lists applied
# ------------------------------------------------------------------------------
# A database written after extraction loses the router's patches from its
# DEF and GDS, so the swaps are chosen in sessions of their own and applied
# to the routed database in this one, under openroad. Each line of a list
# holds an instance and its new master. The timer's names carry no escapes,
# while the database escapes the brackets of a bus bit.
if {[info exists ::env(BCS_ECO_APPLY)]} {
  read_db $::env(BCS_IN)
  set block [ord::get_db_block]
  set applied 0
  foreach list $::env(BCS_ECO_APPLY) {
    set channel [open $list]
    foreach line [split [read $channel] "\n"] {
      if {[llength $line] == 0} {
        continue
      }
      lassign $line name master
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        regsub -all {([][])} $name {\\\1} escaped
        set inst [$block findInst $escaped]
      }
      set cell [[ord::get_db] findMaster $master]
      if {$inst eq "NULL" || $cell eq "NULL"} {
        error "eco_hold: no instance $name or master $master in the database ($list)"
      }
      $inst swapMaster $cell
      incr applied
    }
    close $channel
  }
  puts "eco_hold: $applied swaps applied"
  write_db $stage_out
  exit
}

# ------------------------------------------------------------------------------
# Flat design at one corner
# ------------------------------------------------------------------------------
# The choice runs under sta, on the top's netlist with the four routed panels
# and both levels' parasitics, as flat timing reads them, at FF unless
# BCS_CORNER names another corner. Earlier lists are applied first. Only the
# top's own cells can change.
set corner [expr {[info exists ::env(BCS_CORNER)] ? $::env(BCS_CORNER) : "fast"}]
set label  [dict get {fast FF slow SS typical TT} $corner]
suppress_msg 1212
source [file join [file dirname [info script]] flat_design.tcl]
set panels [read_flat_design $kit $corner $::env(BCS_TOP_NETLIST) $::env(BCS_PANEL_NETLIST) \
              $::env(BCS_SPEF) $::env(BCS_PANEL_SPEF)]

foreach list [expr {[info exists ::env(BCS_ECO_SWAPS)] ? $::env(BCS_ECO_SWAPS) : ""}] {
  set channel [open $list]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 2} {
      replace_cell [get_cells [lindex $line 0]] [lindex $line 1]
    }
  }
  close $channel
}

set mode $::env(BCS_MODE)
set ::clock_tree_built 1
read_sdc $::env(BCS_SDC)
set_propagated_clock [all_clocks]

# The scan inputs are left to the shift session at FF. At SS the functional
# session keeps them, because the timer gives the registers behind a gate no
# check in shift mode, where scan_en holds the gates' test enables at 1, so
# the scan paths into gated registers are timed there only in this mode.
if {$mode eq "func" && $corner eq "fast"} {
  set_false_path -to [get_pins -hierarchical */SI]
}

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------
# A data path that misses hold at the session's corner, or holds by less than
# 3 ps, takes RVT cells from its capture end backwards until it holds by 3 ps.
# The top's gates of the path between the two registers change first, at most
# six of them, and then the launching flop, if it is the top's, whose slower
# clock to output also serves a path with no gate (a spine register into a
# panel). The paths found so far (core registers into the AXI slave's read
# data, spine registers into the panels, and at SS scan paths into gated
# registers) have setup slack to spare at SS.
# Path slacks read in seconds, the search limit and worst slack in ps.
set margin 3.0
set before_wns [worst_slack -min]
set ends [find_timing_paths -path_delay min -group_path_count 400 -endpoint_path_count 1 -slack_max $margin]

proc top_cell {pin} {
  set cell [get_cells -of_objects $pin]
  if {[regexp {^u_panel[0-9]+/} [get_full_name $cell]]} {
    return ""
  }
  return $cell
}

proc is_register {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      return 1
    }
  }
  return 0
}

# Paths are read in full before the first swap, which invalidates them.
set paths {}
foreach end $ends {
  set slack [expr {1e12 * [$end slack]}]
  if {$slack >= $margin} {
    continue
  }
  set cells {}
  set launch {}
  foreach pin [lrange [[$end path] pins] 1 end] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[is_register $cell]} {
      if {[top_cell $pin] ne ""} {
        set launch [list [get_full_name $cell]]
      }
      break
    }
    if {[top_cell $pin] ne ""} {
      lappend cells [get_full_name $cell]
    }
  }
  lappend paths [list [get_full_name [$end pin]] $slack [concat [lrange $cells 0 5] $launch]]
}
puts [format "eco_hold: %s %d endpoints under %.0f ps of hold at %s, worst %.1f ps" \
  $mode [llength $paths] $margin $label $before_wns]

set swaps {}
set fixed 0
foreach path $paths {
  lassign $path endpoint slack cells
  foreach name $cells {
    if {$slack >= $margin} {
      break
    }
    set cell   [get_cells $name]
    set master [get_property $cell ref_name]
    if {![regsub {_ASAP7_75t_(L|SL)$} $master _ASAP7_75t_R slower]} {
      continue
    }
    replace_cell $cell $slower
    lappend swaps [list $name $slower]
    set slack [expr {1e12 * [[lindex [find_timing_paths -path_delay min -to [get_pins $endpoint]] 0] slack]}]
  }
  puts [format "eco_hold: %s hold %.1f ps" $endpoint $slack]
  if {$slack >= 0} {
    incr fixed
  }
}
set after_wns [worst_slack -min]
puts [format "eco_hold: %s %d cells to RVT, %d of %d endpoints hold, worst %.1f ps" \
  $mode [llength $swaps] $fixed [llength $paths] $after_wns]

# ------------------------------------------------------------------------------
# Swap list
# ------------------------------------------------------------------------------
set channel [open $stage_out w]
foreach swap $swaps {
  puts $channel $swap
}
close $channel
set report [open $::env(BCS_REPORT) w]
puts $report [format "%s flat hold at %s before %.1f ps, after %.1f ps; cells to RVT %d, endpoints %d, holding after %d" \
  $mode $label $before_wns $after_wns [llength $swaps] [llength $paths] $fixed]
close $report
