# ==============================================================================
# eco_hold.tcl : Vt swaps for hold on a routed level at FF
# ==============================================================================

set kit $::env(PLATFORM_DIR)
source $kit/liberty_suppressions.tcl
set stage_in  $::env(BCS_IN)
set stage_out $::env(BCS_OUT)

# ------------------------------------------------------------------------------
# Swap lists applied
# ------------------------------------------------------------------------------
# A database written after extraction loses the router's patches from its
# DEF and GDS, so the swaps are chosen in sessions of their own and applied
# to the routed database in this one.
if {[info exists ::env(BCS_ECO_APPLY)]} {
  read_db $stage_in
  set block [ord::get_db_block]
  foreach list $::env(BCS_ECO_APPLY) {
    source $list
  }
  write_db $stage_out
  exit
}

# ------------------------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------------------------
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {LVT RVT SLVT} {
  dict for {group release} $releases {
    read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_${release}.lib*]
  }
}
foreach macro {fakeram_256x64 fakeram7_64x256} {
  read_liberty $kit/lib/NLDM/$macro.lib
}
if {[info exists ::env(BCS_PANEL_VIEWS)]} {
  read_liberty $::env(BCS_PANEL_VIEWS)/bcs_panel_fast.lib
}

# ------------------------------------------------------------------------------
# Database, earlier swaps, constraints and parasitics
# ------------------------------------------------------------------------------
# The wires are those of the last extraction, since a swap of the same
# footprint moves none. Sign-off holds scan_en constant in both modes, so
# its own paths are not repaired here.
set ::clock_tree_built 1
read_db $stage_in
set block [ord::get_db_block]
foreach list [expr {[info exists ::env(BCS_ECO_SWAPS)] ? $::env(BCS_ECO_SWAPS) : ""}] {
  source $list
}
read_sdc $::env(BCS_SDC)
if {[info exists ::env(BCS_FUNCTIONAL)]} {
  set_case_analysis 0 [get_ports test_mode]
}
set_propagated_clock [all_clocks]
set_false_path -from [get_ports scan_en]
read_spef $::env(BCS_SPEF)

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------
# A data path that misses hold at FF, or holds by less than 3 ps, takes RVT
# cells from its capture end backwards until it holds by 3 ps. A path into a
# panel pin needs 12 ps there, since flat timing read hold at the registers
# behind those pins up to 7 ps worse than the panel's timing view. The gates of
# the path between the two registers change first, at most six of them, and
# then the launching flop, whose slower clock to output also serves a path
# with no gate (a spine register into a panel pin). The paths found so far
# (core registers into the AXI slave's read data, spine registers into the
# panels) have setup slack to spare at SS.
# Slack reads in seconds, while the search limit takes the Liberty unit (ps).
set margin       3e-12
set margin_block 12e-12
set swaps        {}
set fixed        0
set ends [find_timing_paths -path_delay min -group_path_count 400 -endpoint_path_count 1 \
  -slack_max [expr {$margin_block * 1e12}]]

# Paths are read in full before the first swap, which invalidates them.
set paths {}
foreach end $ends {
  set cells {}
  set launch {}
  foreach pin [lrange [[$end path] pins] 1 end] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      break
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential]} {
      set launch [list [[$iterm getInst] getName]]
      break
    }
    if {[$master isBlock]} {
      break
    }
    if {[$iterm isOutputSignal]} {
      lappend cells [[$iterm getInst] getName]
    }
  }
  set cells [concat [lrange $cells 0 5] $launch]
  set target $margin
  set capture [sta::sta_to_db_pin [$end pin]]
  if {$capture ne "NULL" && [[[$capture getInst] getMaster] isBlock]} {
    set target $margin_block
  }
  if {[$end slack] < $target} {
    lappend paths [list [get_full_name [$end pin]] [$end slack] $cells $target]
  }
}
puts "eco_hold: [llength $paths] endpoints under their hold margin at FF"

foreach path $paths {
  lassign $path endpoint slack cells target
  foreach name $cells {
    if {$slack >= $target} {
      break
    }
    set inst   [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|SL)$} $master _ASAP7_75t_R slower]} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $slower]
    lappend swaps [list $name $slower]
    set slack [[lindex [find_timing_paths -path_delay min -to [get_pins $endpoint]] 0] slack]
  }
  puts [format "eco_hold: %s hold %.1f ps" $endpoint [expr {1e12 * $slack}]]
  if {$slack >= 0} {
    incr fixed
  }
}
puts "eco_hold: [llength $swaps] cells to RVT, $fixed of [llength $paths] endpoints hold"

# ------------------------------------------------------------------------------
# Swap list
# ------------------------------------------------------------------------------
set channel [open $stage_out w]
foreach swap $swaps {
  lassign $swap name master
  puts $channel "\[\$block findInst [list $name]\] swapMaster \[\[ord::get_db\] findMaster $master\]"
}
close $channel
set report [open $::env(BCS_REPORT) w]
puts $report "hold cells to RVT [llength $swaps], endpoints [llength $paths], holding after $fixed"
close $report
