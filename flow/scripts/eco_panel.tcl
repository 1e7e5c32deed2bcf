# ==============================================================================
# eco_panel.tcl : functional ECO on the routed panel
# ==============================================================================

set ::clock_tree_built 1
source [file dirname [info script]]/backend_open.tcl

set reports [file dirname $::env(BCS_REPORT)]
set final   [file rootname $stage_out]
source $::env(BCS_ECO_GATES)

read_spef -corner slow $::env(BCS_SPEF)
read_spef -corner fast $::env(BCS_SPEF)
set_propagated_clock [all_clocks]
stage_figures eco_before

# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------
# The database keeps the hierarchical names of synthesis with escaped
# brackets; new cells and nets take the prefix eco_ inside their module.
proc db_name {text} {
  return [string map {[ \\[ ] \\]} $text]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco_panel: no cell $name in the routed panel"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_panel: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc eco_name {prefix name} {
  return "$prefix/eco[string map {[ _ ] {}} $name]"
}

# ------------------------------------------------------------------------------
# Slack through the changed outputs
# ------------------------------------------------------------------------------
proc output_slack {names} {
  set pins {}
  foreach name $names {
    lappend pins [get_pins $name]
  }
  set lines {}
  foreach {side scene} {max slow min fast} {
    set worst ""
    foreach path [sta::find_timing_paths -through $pins -path_delay $side -scenes $scene \
                    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
      set worst [$path slack]
    }
    if {$worst eq ""} {
      error "eco_panel: no $side path through the changed outputs"
    }
    lappend lines [format "%s %s %.1f ps" $side $scene [expr {1e12 * $worst}]]
  }
  return $lines
}

set driver_pins {}
foreach change $eco_changes {
  set driver [dict get $change driver]
  lappend driver_pins [[find_inst "[dict get $change prefix]/[lindex $driver 0]"] getName]/[lindex $driver 1]
}
foreach line [output_slack $driver_pins] {
  puts "eco: slack through the released outputs, $line"
}

# ------------------------------------------------------------------------------
# Start
# ------------------------------------------------------------------------------
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
                                      [$inst getPlacementStatus]]
}
global_route -start_incremental

# The detailed router also reroutes nets that the ECO leaves alone, the clock
# port and root nets among them. Every routed net's wires are copied here, so
# that such a net takes its released wires again after routing.
suppress_message ODB 62
set released_wires {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set copy [odb::dbWire_create $block]
  $copy append [$net getWire]
  dict set released_wires [$net getName] $copy
}

# ------------------------------------------------------------------------------
# Released cells out
# ------------------------------------------------------------------------------
# Each changed output keeps its net, now driven by the patched cone. A removed
# cell may drive only other removed cells or that net.
set touched {}
set removed {}
set freed {}
set targets {}
foreach change $eco_changes {
  set prefix [dict get $change prefix]
  set driver [find_inst "$prefix/[lindex [dict get $change driver] 0]"]
  set output [pin_net $driver [lindex [dict get $change driver] 1]]
  dict set touched [$output getName] $output

  set names {}
  foreach name [dict get $change remove] {
    lappend names [[find_inst "$prefix/$name"] getName]
  }
  set x 0
  set y 0
  foreach name $names {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal] && $net ne $output} {
        foreach load [$net getITerms] {
          if {[lsearch -exact $names [[$load getInst] getName]] < 0} {
            error "eco_panel: $name drives [[$load getInst] getName], which stays"
          }
        }
      }
      dict set touched [$net getName] $net
    }
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    lappend removed $name [[$inst getMaster] getName]
    lappend freed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$inst getMaster] getName] [$inst getOrient]]
  }
  dict set targets $change [list $output [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
  foreach name $names {
    odb::dbInst_destroy [$block findInst $name]
  }
}

# Nets left without a cell
foreach {name net} $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
  }
}
puts "eco: [expr {[llength $removed] / 2}] cells removed"

# ------------------------------------------------------------------------------
# Patched cones in
# ------------------------------------------------------------------------------
# New cells start at the middle of the cells that they replace; the legalizer
# moves them to the nearest free sites.
set db [ord::get_db]
set added {}
foreach change $eco_changes {
  set prefix [db_name [dict get $change prefix]]
  lassign [dict get $targets $change] output x y
  set locals {}
  foreach cell [dict get $change add] {
    lassign $cell name master_name connections
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco_panel: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master [eco_name $prefix $name]]
    if {$inst eq "NULL"} {
      error "eco_panel: cell [eco_name $prefix $name] exists already"
    }
    foreach {pin source} $connections {
      switch -- [lindex $source 0] {
        output {
          set net $output
        }
        register {
          set net [pin_net [find_inst "[dict get $change prefix]/[lindex $source 1]"] [lindex $source 2]]
          dict set touched [$net getName] $net
        }
        local {
          set net_name [eco_name $prefix [lindex $source 1]]
          if {![dict exists $locals $net_name]} {
            dict set locals $net_name [odb::dbNet_create $block $net_name]
          }
          set net [dict get $locals $net_name]
        }
        default {
          error "eco_panel: unknown source $source"
        }
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco_panel: $master_name has no pin $pin"
      }
      $iterm connect $net
    }
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend added [$inst getName] $master_name
  }
}
global_connect
puts "eco: [expr {[llength $added] / 2}] cells added"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Fill near the new cells is taken out, every other cell is locked, and the
# new cells are legalized. Fill that no new cell overlaps goes back with its
# own name, and the gaps that remain get new fill.
set margin_x [ord::microns_to_dbu 3.0]
set margin_y [ord::microns_to_dbu 0.54]
set windows {}
foreach {name master_name} $added {
  set box [[$block findInst $name] getBBox]
  lappend windows [list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
                        [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
}
set lifted {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend lifted [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
      break
    }
  }
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {20 2}

set new_boxes {}
foreach {name master_name} $added {
  lappend new_boxes [[$block findInst $name] getBBox]
}
set displaced {}
foreach filler $lifted {
  lassign $filler name master_name location orient
  set master [$db findMaster $master_name]
  lassign $location x y
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  set overlap 0
  foreach box $new_boxes {
    if {$x1 > [$box xMin] && $x < [$box xMax] && $y1 > [$box yMin] && $y < [$box yMax]} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    lappend displaced $name $master_name
    lappend freed [list $x $y $x1 $y1 $master_name $orient]
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
}

# Sites of removed cells and displaced fill that no new cell took are filled
# with the threshold voltage of what stood there, two-site fill first.
set site [[$db findMaster FILLERxp5_ASAP7_75t_R] getWidth]
set gap_fill 0
foreach area $freed {
  lassign $area x0 y0 x1 y1 master_name orient
  regexp {_(L|R|SL)$} $master_name -> vt
  set spans [list [list $x0 $x1]]
  foreach box $new_boxes {
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span a b
      if {[$box xMax] <= $a || [$box xMin] >= $b} {
        lappend cut $span
        continue
      }
      if {[$box xMin] > $a} {
        lappend cut [list $a [$box xMin]]
      }
      if {[$box xMax] < $b} {
        lappend cut [list [$box xMax] $b]
      }
    }
    set spans $cut
  }
  foreach span $spans {
    lassign $span a b
    while {$a < $b} {
      set master_name [expr {$b - $a >= 2 * $site ? "FILLER_ASAP7_75t_$vt" : "FILLERxp5_ASAP7_75t_$vt"}]
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ECO_FILLER_[incr gap_fill]]
      $inst setOrient $orient
      $inst setLocation $a $y0
      $inst setPlacementStatus LOCKED
      set a [expr {$a + [$master getWidth]}]
    }
  }
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    $inst setPlacementStatus [lindex [dict get $start $name] 3]
  } elseif {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect
check_placement -verbose
puts "eco: [expr {[llength $displaced] / 2}] fill cells displaced, $gap_fill fill cells in the gaps left"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Nets whose pins changed lose their wires; new nets have none.
foreach net [$block getNets] {
  if {[string match *eco_* [$net getName]]} {
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

# The router can stop on a pin of an untouched net that a new neighbour has
# left without an access point (DRT-1231). That net then loses its wires too
# and the route starts again.
for {set attempt 1} {1} {incr attempt} {
  utl::redirectStringBegin
  set failed [catch {
    detailed_route \
      -output_drc           $reports/6_eco_drc.rpt \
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
  dict set touched [$net getName] $net
  puts "eco: [$net getName] routed again for $inst_name/$pin_name"
}

# Nets outside the change whose wires the router changed take their released
# wires again.
proc same_wire {wire copy} {
  if {[$wire length] != [$copy length]} {
    return 0
  }
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {[$wire getOpcode $index] != [$copy getOpcode $index] || [$wire getData $index] != [$copy getData $index]} {
      return 0
    }
  }
  return 1
}

set restored {}
dict for {name copy} $released_wires {
  if {[dict exists $touched $name]} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    odb::dbWire_destroy $copy
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || ![same_wire $wire $copy]} {
    lappend restored $name
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    [odb::dbWire_create $net] append $copy
  }
  odb::dbWire_destroy $copy
}
puts "eco: [llength $restored] nets outside the change take their released wires again"
set channel [open $reports/6_eco_restored.txt w]
puts $channel [join $restored \n]
close $channel

set antennas [check_antennas -report_file $reports/6_eco_antennas.rpt]
puts "eco: antenna violations $antennas"
if {$antennas > 0} {
  error "eco_panel: $antennas antenna violations"
}

# ------------------------------------------------------------------------------
# Change against the start
# ------------------------------------------------------------------------------
set counts [dict create added 0 removed 0 resized 0 moved 0]
set final_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set final_names $name 1
  if {![dict exists $start $name]} {
    dict incr counts added
    continue
  }
  lassign [dict get $start $name] master_name location orient
  if {[[$inst getMaster] getName] ne $master_name} {
    dict incr counts resized
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    dict incr counts moved
  }
}
set removed_names {}
foreach name [dict keys $start] {
  if {![dict exists $final_names $name]} {
    dict incr counts removed
    lappend removed_names $name
  }
}
dict for {kind count} $counts {
  puts "eco: cells_$kind $count"
}
set channel [open $reports/6_eco_removed.txt w]
puts $channel [join [lsort $removed_names] \n]
close $channel

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------
write_db $stage_out
write_def $final.def
write_verilog $final.v

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# As in the released panel's final stage: the technology file lies beside the
# DEF and names its LEFs by absolute path, or the stream loses its vias.
set folder [file dirname $stage_out]
set lefs [list $kit/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_64x256} {
  lappend lefs $kit/lef/$macro.lef
}
set channel [open $kit/KLayout/asap7.lyt]
set technology [read $channel]
close $channel
regsub {<lef-files>[^<]*</lef-files>} $technology \
  [join [lmap lef $lefs {string cat <lef-files> $lef </lef-files>}] ""] technology
set channel [open $folder/klayout.lyt w]
puts -nonewline $channel $technology
close $channel

set cell_gds {}
foreach vt {L R SL} {
  lappend cell_gds $kit/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz \
  -rd design_name=[$block getName] \
  -rd in_def=$final.def \
  -rd in_files=[join $cell_gds] \
  -rd seal_file= \
  -rd out_file=$final.gds \
  -rd tech_file=$folder/klayout.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

define_process_corner -ext_model_index 0 $kit/rcx_patterns.rules
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $final.spef
read_spef -corner slow $final.spef
read_spef -corner fast $final.spef

set output_pins {}
foreach change $eco_changes {
  set prefix [db_name [dict get $change prefix]]
  foreach cell [dict get $change add] {
    foreach {pin source} [lindex $cell 2] {
      if {$source eq "output"} {
        lappend output_pins [eco_name $prefix [lindex $cell 0]]/$pin
      }
    }
  }
}
foreach line [output_slack $output_pins] {
  puts "eco: slack through the patched outputs, $line"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
stage_figures eco
