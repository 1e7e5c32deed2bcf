# ==============================================================================
# panel_eco.tcl : timing ECO on the routed panel, extracted parasitics
# ==============================================================================

set ::clock_tree_built 1
source [file dirname [info script]]/backend_open.tcl

read_spef -corner slow $::env(BCS_SPEF)
read_spef -corner fast $::env(BCS_SPEF)
stage_figures eco_before

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------
# The routed panel is checked once more on extracted parasitics, and repaired
# only where setup at SS or hold at FF (registers and macros, 4 ps kept for
# flat timing at the top) is missed. An unchanged panel is passed on as it is.
set hold_internal 1.0
foreach end [sta::find_timing_paths -path_delay min -scenes fast -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
  if {![[$end pin] is_top_level_port]} {
    set hold_internal [$end slack]
    break
  }
}
if {[sta::worst_slack_scene slow max] >= 0.0 && $hold_internal >= 4e-12} {
  puts "eco: no edit needed"
  write_db $stage_out
  exit
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------
# Cells placed before this stage are locked, so only new and resized cells
# move.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 5
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 8 -max_buffer_percent 5
detailed_placement

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Nets of new, moved and resized cells lose their wires and are routed again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
# The router's incremental run read the routed clk port net as broken
# (DRT-0206, the pin not reached by its own wires), so both clock port nets,
# each a few um from pin to buffer, are routed again with the changed nets.
foreach port {clk clk_lane} {
  set net [[$block findBTerm $port] getNet]
  dict set changed [$net getName] $net
}
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $changed] nets rerouted"
global_route -end_incremental

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
# The router can stop on a pin of an untouched net that a new neighbour has
# left without an access point (DRT-1231). That net then loses its wires too
# and the route starts again.
set reports [file dirname $::env(BCS_REPORT)]
set_propagated_clock [all_clocks]
for {set attempt 1} {1} {incr attempt} {
  utl::redirectStringBegin
  set failed [catch {
    detailed_route \
      -output_drc           $reports/5_3_eco_drc.rpt \
      -drc_report_iter_step 10 \
      -verbose              1
  } message]
  set output [utl::redirectStringEnd]
  puts -nonewline $output
  if {!$failed} {
    break
  }
  if {$attempt >= 4 || ![regexp {Pin (\S+)/([^/\s]+) does not have access point} $output -> inst_name pin_name]} {
    error $message
  }
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: [$net getName] rerouted for $inst_name/$pin_name"
}
check_antennas -report_file $reports/5_3_antennas.rpt

write_db $stage_out

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
define_process_corner -ext_model_index 0 $kit/rcx_patterns.rules
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef [file rootname $stage_out].spef
read_spef -corner slow [file rootname $stage_out].spef
read_spef -corner fast [file rootname $stage_out].spef
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
stage_figures eco
