# ==============================================================================
# top_eco_hold.tcl : Vt swaps for hold on the routed top at FF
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
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {LVT RVT SLVT} {
  dict for {group release} $releases {
    read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_${release}.lib*]
  }
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
read_liberty $views/bcs_panel_fast.lib

# ------------------------------------------------------------------------------
# Database, SS swaps, constraints and parasitics
# ------------------------------------------------------------------------------
# The wires are those of the SS session's extraction, since a swap of the
# same footprint moves none.
set ::clock_tree_built 1
read_db $stage_in
set block [ord::get_db_block]
source $::env(BCS_ECO_SWAPS)
read_sdc $::env(BCS_SDC)
set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]

# Sign-off holds scan_en constant in both modes, so its own paths are not
# repaired here.
set_false_path -from [get_ports scan_en]
read_spef $reports/5_3_eco.spef

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------
# A data path that misses hold at FF, or holds by less than 3 ps, takes RVT
# cells from its capture end backwards until it holds by 3 ps. Only the gates
# of the path between the two registers change, at most six of them, since
# those paths (core registers into the AXI slave's read data) have setup slack
# to spare at SS.
set margin 3e-12
set swaps  {}
set fixed  0
set ends   [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]
puts "eco_hold: [llength $ends] endpoints under $margin s of hold slack at FF"

# Paths are read in full before the first swap, which invalidates them.
set paths {}
foreach end $ends {
  set cells {}
  foreach pin [lrange [[$end path] pins] 1 end] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      break
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      break
    }
    if {[$iterm isOutputSignal]} {
      lappend cells [[$iterm getInst] getName]
    }
  }
  lappend paths [list [get_full_name [$end pin]] [$end slack] $cells]
}

foreach path $paths {
  lassign $path endpoint slack cells
  foreach name [lrange $cells 0 5] {
    if {$slack >= $margin} {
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
puts "eco_hold: [llength $swaps] cells to RVT, $fixed of [llength $ends] endpoints hold"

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
puts $report "hold cells to RVT [llength $swaps], endpoints [llength $ends], holding after $fixed"
close $report
