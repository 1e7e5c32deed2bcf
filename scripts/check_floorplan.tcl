# ==============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ==============================================================================
# openroad -exit -no_init scripts/check_floorplan.tcl, with BCS_LEVEL (bcs_panel
# or bcs_top) and BCS_CHECK_DB (a placed database) in the environment.

set level    $::env(BCS_LEVEL)
set root     [file normalize [file dirname [info script]]/..]
read_db $::env(BCS_CHECK_DB)
set block    [ord::get_db_block]
set tech     [[ord::get_db] getTech]
set failures {}
set passes   0

proc check {condition message} {
  global failures passes
  if {[uplevel 1 [list expr $condition]]} {
    incr passes
  } else {
    lappend failures $message
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

set die     [$block getDieArea]
set core    [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set grid    [$tech getManufacturingGrid]

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
# Utilization is judged at placement, below the routed target of 53%. Fill
# cells are left out, so that a final database is judged as placed.
if {$level eq "bcs_panel"} {
  set aspect          1.5
  set util_range      {45.0 53.0}
  set top_layer       M6
  set power_layer     M6
  set halo            {3.0 2.0}
} elseif {$level eq "bcs_top"} {
  set aspect          0.5
  set util_range      {40.0 75.0}
  set top_layer       M7
  set power_layer     M9
  set halo            {1.0 1.0}
} else {
  error "check_floorplan: unknown level $level"
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------
set die_ratio [expr {double([$die dx]) / [$die dy]}]
check {abs($die_ratio - $aspect) <= 0.02 * $aspect} \
  [format "outline: width to height %.3f, target %.3f" $die_ratio $aspect]

set area_cells  0.0
set area_macros 0.0
set area_fill   0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isFiller]} {
    set area_fill [expr {$area_fill + $area}]
    lappend cells $inst
  } elseif {[$master isBlock]} {
    set area_macros [expr {$area_macros + $area}]
    lappend macros $inst
  } else {
    set area_cells [expr {$area_cells + $area}]
    lappend cells $inst
  }
  check {[$inst isPlaced]} "placement: [$inst getName] is not placed"
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($area_cells + $area_macros) / $core_area}]
lassign $util_range util_min util_max
check {$utilization >= $util_min && $utilization <= $util_max} \
  [format "utilization: %.1f%%, expected %.0f to %.0f%% at placement" $utilization $util_min $util_max]
if {$area_fill > 0.0} {
  puts [format "check_floorplan: utilization %.1f%% without %.1f um2 of fill" $utilization $area_fill]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Inside the core, on the manufacturing grid, apart from each other, and flush
# with each core edge or at least 14 um from it, so that every row keeps taps.
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  check {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
         [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} \
    "macro: $name lies outside the core"
  lassign [$inst getOrigin] origin_x origin_y
  check {$origin_x % $grid == 0 && $origin_y % $grid == 0} \
    "macro: $name is off the manufacturing grid"
  # The top's panels are held to their own column and 4 um east strip below.
  if {[[$inst getMaster] getName] eq "bcs_panel"} {
    set edges {}
  } else {
    set edges [list \
      west  [expr {[um [$box xMin]] - $core_x0}] \
      east  [expr {$core_x1 - [um [$box xMax]]}] \
      south [expr {[um [$box yMin]] - $core_y0}] \
      north [expr {$core_y1 - [um [$box yMax]]}]]
  }
  foreach {edge distance} $edges {
    check {abs($distance) < 0.001 || $distance >= 14.0} \
      [format "macro: %s is %.3f um from the %s core edge, neither flush nor 14 um" $name $distance $edge]
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set touch [expr {[$box xMax] <= [[$other getBBox] xMin] || [[$other getBBox] xMax] <= [$box xMin] ||
                     [$box yMax] <= [[$other getBBox] yMin] || [[$other getBBox] yMax] <= [$box yMin]}]
    check {$touch} "macro: $name overlaps [$other getName]"
  }
}

# Keep-outs: a hard blockage over each macro's halo, and no cell inside it
foreach inst $macros {
  set box [$inst getBBox]
  set halo_x [ord::microns_to_dbu [lindex $halo 0]]
  set halo_y [ord::microns_to_dbu [lindex $halo 1]]
  set keep_x0 [expr {max([$box xMin] - $halo_x, [$core xMin])}]
  set keep_y0 [expr {max([$box yMin] - $halo_y, [$core yMin])}]
  set keep_x1 [expr {min([$box xMax] + $halo_x, [$core xMax])}]
  set keep_y1 [expr {min([$box yMax] + $halo_y, [$core yMax])}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    if {![$blockage isSoft] && [$b xMin] <= $keep_x0 && [$b yMin] <= $keep_y0 &&
        [$b xMax] >= $keep_x1 && [$b yMax] >= $keep_y1} {
      set covered 1
    }
  }
  check {$covered} "keep-out: no hard blockage covers the [join $halo { x }] um halo of [$inst getName]"
  set intruders 0
  foreach cell $cells {
    set c [$cell getBBox]
    if {[$c xMax] > $keep_x0 && [$c xMin] < $keep_x1 && [$c yMax] > $keep_y0 && [$c yMin] < $keep_y1} {
      incr intruders
    }
  }
  check {$intruders == 0} "keep-out: $intruders cells inside the halo of [$inst getName]"
}

# ------------------------------------------------------------------------------
# Pins and layers
# ------------------------------------------------------------------------------
set layer_order {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layer_order [$layer getName]
  }
}
set top_index [lsearch $layer_order $top_layer]

# Pin side and layer of each signal port: {name side y layer}
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  check {[llength $bpins] > 0} "pin: [$bterm getName] has no shape"
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      check {[lsearch $layer_order $layer] <= $top_index} \
        "layers: pin [$bterm getName] on $layer, above $top_layer"
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set side [expr {$x <= [$die xMin] + 1000 ? "west" : ($x >= [$die xMax] - 1000 ? "east" :
                ([$box yMin] <= [$die yMin] + 1000 ? "south" : "north"))}]
      lappend pins [list [$bterm getName] $side $y $layer]
    }
  }
}

# Supply wiring stays at or below the level's supply layer
set power_index [lsearch $layer_order $power_layer]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      check {[lsearch $layer_order $layer] <= $power_index} \
        "layers: supply wire of [$net getName] on $layer, above $power_layer"
    }
  }
}

# Routing layer settings of the flow
set config [open $root/flow/$level/config.mk]
set settings [read $config]
close $config
check {[regexp -line "^export MAX_ROUTING_LAYER +=? *$top_layer\\s*$" $settings]} \
  "layers: flow/$level/config.mk does not set MAX_ROUTING_LAYER = $top_layer"

# ------------------------------------------------------------------------------
# Panel floorplan
# ------------------------------------------------------------------------------
# Codebook bank 2p + h is g_pair[p].g_half[h]. Banks 0 and 2 face each other
# across the north channel, 1 and 3 across the south one, with the west banks
# mirrored to face east and the north pair flipped in y.
if {$level eq "bcs_panel"} {
  set orientation_of {0 R180 2 MX 1 MY 3 R0}
  set bank_box {}
  set calibration ""
  foreach inst $macros {
    set name [$inst getName]
    if {[regexp {g_pair\\?\[(\d)\\?\]\.g_half\\?\[(\d)\\?\]} $name -> pair half]} {
      set bank [expr {2 * $pair + $half}]
      dict set bank_box $bank [$inst getBBox]
      check {[$inst getOrient] eq [dict get $orientation_of $bank]} \
        "macro orientation: bank $bank is [$inst getOrient], expected [dict get $orientation_of $bank]"
    } elseif {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
      set calibration $inst
    }
  }
  check {[lsort [dict keys $bank_box]] eq {0 1 2 3}} "macro: codebook banks found: [dict keys $bank_box]"
  check {$calibration ne ""} "macro: no calibration macro"

  if {[llength [dict keys $bank_box]] == 4 && $calibration ne ""} {
    foreach bank {0 1} {
      check {abs([um [[dict get $bank_box $bank] xMin]] - $core_x0) < 0.001} "macro: bank $bank not at the west core edge"
    }
    foreach bank {0 2} {
      check {abs([um [[dict get $bank_box $bank] yMax]] - $core_y1) < 0.001} "macro: bank $bank not at the north core edge"
    }
    foreach bank {1 3} {
      check {abs([um [[dict get $bank_box $bank] yMin]] - $core_y0) < 0.001} "macro: bank $bank not at the south core edge"
    }
    foreach {west east} {0 2 1 3} {
      set channel [um [expr {[[dict get $bank_box $east] xMin] - [[dict get $bank_box $west] xMax]}]]
      check {$channel >= 8.0 && $channel <= 16.0} \
        [format "macro: channel between banks %d and %d is %.2f um, expected 8 to 16" $west $east $channel]
    }
    set cal_box [$calibration getBBox]
    check {[$calibration getOrient] in {MY R180}} \
      "macro orientation: calibration macro is [$calibration getOrient], its pins must face east"
    check {[$cal_box xMin] >= [[dict get $bank_box 2] xMax] && [$cal_box xMin] >= [[dict get $bank_box 3] xMax]} \
      "macro: calibration macro is not east of the codebook pairs"
    set cal_middle [um [expr {([$cal_box yMin] + [$cal_box yMax]) / 2}]]
    check {abs($cal_middle - ($core_y0 + $core_y1) / 2.0) <= 2.0} \
      [format "macro: calibration macro centre at y = %.2f, not at mid-height" $cal_middle]

    # Spine pins in the gap between the pairs, front-end pins on the east edge
    set gap_y0 [um [[dict get $bank_box 1] yMax]]
    set gap_y1 [um [[dict get $bank_box 0] yMin]]
    foreach pin $pins {
      lassign $pin name side y layer
      if {[string match fe_* $name]} {
        check {$side eq "east"} "pin side: $name on the $side edge, expected east"
      } else {
        check {$side eq "west" && $y > $gap_y0 && $y < $gap_y1} \
          [format "pin side: %s on the %s edge at y = %.2f, expected west between %.2f and %.2f" \
             $name $side $y $gap_y0 $gap_y1]
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Top floorplan
# ------------------------------------------------------------------------------
# Four panel abstracts in R0 in one column, east edges 4 um inside the core
# edge, channels of at most 12 um. AXI pins in the middle third of the west
# edge, timing-unit pins on the west edge, each panel's fe_ ports level with it.
if {$level eq "bcs_top"} {
  set panels {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "bcs_panel" && [regexp {u_panel(\d)} [$inst getName] -> index]} {
      dict set panels $index $inst
    }
  }
  check {[lsort [dict keys $panels]] eq {0 1 2 3}} "panels: found [dict keys $panels], expected u_panel0 to u_panel3"
  set column {}
  dict for {index inst} $panels {
    set box [$inst getBBox]
    check {[$inst getOrient] eq "R0"} "panels: u_panel$index is [$inst getOrient], expected R0"
    set inset [expr {$core_x1 - [um [$box xMax]]}]
    check {abs($inset - 4.0) <= 0.5} [format "panels: u_panel%d east edge %.2f um inside the core, expected 4" $index $inset]
    lappend column [list $index [um [$box yMin]] [um [$box yMax]] [um [$box xMin]]]
  }
  set column [lsort -real -index 1 $column]
  for {set i 1} {$i < [llength $column]} {incr i} {
    set below [lindex $column [expr {$i - 1}]]
    set above [lindex $column $i]
    set channel [expr {[lindex $above 1] - [lindex $below 2]}]
    check {$channel >= 0.0 && $channel <= 12.0} \
      [format "channels: %.2f um between u_panel%d and u_panel%d, limit 12" $channel [lindex $below 0] [lindex $above 0]]
    check {abs([lindex $above 3] - [lindex $below 3]) < 0.001} "panels: u_panel[lindex $above 0] is not in the column"
  }
  set die_y0 [um [$die yMin]]
  set die_y1 [um [$die yMax]]
  set third [expr {($die_y1 - $die_y0) / 3.0}]
  foreach pin $pins {
    lassign $pin name side y layer
    if {[string match s_axi_* $name]} {
      check {$side eq "west" && $y >= $die_y0 + $third && $y <= $die_y1 - $third} \
        [format "pin side: %s at %s y = %.2f, expected the middle third of the west edge" $name $side $y]
    } elseif {[string match tu_* $name]} {
      check {$side eq "west"} "pin side: $name on the $side edge, expected west"
    } elseif {[regexp {^fe_(data|clk|latch)\[(\d+)\]$} $name -> kind bit]} {
      set index [expr {$kind eq "data" ? $bit / 8 : $bit}]
      check {$side eq "east"} "pin side: $name on the $side edge, expected east"
      if {[dict exists $panels $index]} {
        set box [[dict get $panels $index] getBBox]
        check {$y >= [um [$box yMin]] && $y <= [um [$box yMax]]} \
          [format "pin side: %s at y = %.2f, not level with u_panel%d" $name $y $index]
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# Every flop is a scan flop except a synchronizer's first stage. Each chain
# runs from scan_in[k] to scan_out[k] through SI and QN, with buffers allowed
# between, in one clock domain. Scan enables and clock-gate test enables come
# from scan_en.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Sinks of a net past buffers: instance pins and output ports
proc sinks {net} {
  set result {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend result [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      } else {
        lappend result [list pin $iterm]
      }
    }
  }
  return $result
}

# Source of a net back through buffers: {port NAME}, {pin ITERM} or {}
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [list pin $driver]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

# Clock port of a register, through clock gates and clock wrapper cells
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [source_of $net] kind object
    if {$kind ne "pin"} {
      return $object
    }
    set inst [$object getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set term [$inst findITerm $input]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      return ""
    }
    set net [$term getNet]
  }
  return ""
}

set scan_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
    set se [[$inst findITerm SE] getNet]
    check {$se ne "NULL" && [source_of $se] eq {port scan_en}} "scan: SE of [$inst getName] is not driven by scan_en"
    check {[[$inst findITerm SI] getNet] ne "NULL"} "scan: SI of [$inst getName] is unconnected"
  } elseif {[regexp {^(DLL)} $master] && [string match scan_lockup_* [$inst getName]]} {
    continue
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    check {[string match */meta* [$inst getName]]} "scan: [$inst getName] ($master) is not a scan flop"
  } elseif {[string match ICG* $master]} {
    set se [[$inst findITerm SE] getNet]
    check {$se ne "NULL" && [source_of $se] eq {port scan_en}} "scan: test enable of clock gate [$inst getName] is not scan_en"
  }
}

# A chain may pass a lockup latch (D to Q) where its clock changes, and at the
# top it passes each panel from scan_in[k] to scan_out[k], panels 0 to 3.
set chains 8
for {set k 0} {$k < $chains} {incr k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  if {$port eq "NULL"} {
    check 0 "scan: no port scan_in\[$k\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set domains {}
  set domain ""
  set panels_passed {}
  set ended ""
  set steps 0
  while {$net ne "NULL" && $steps <= [dict size $scan_flops] + 16} {
    incr steps
    set next ""
    set through ""
    foreach sink [sinks $net] {
      lassign $sink kind object
      if {$kind eq "port"} {
        set ended $object
        continue
      }
      set inst [$object getInst]
      set pin [[$object getMTerm] getName]
      if {$pin eq "SI"} {
        set next $inst
      } elseif {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
        set through [[$inst findITerm Q] getNet]
        set domain ""
      } elseif {$pin eq "scan_in\[$k\]" && [[$inst getMaster] getName] eq "bcs_panel"} {
        lappend panels_passed [$inst getName]
        set through [[$inst findITerm "scan_out\[$k\]"] getNet]
      }
    }
    if {$next ne ""} {
      set name [$next getName]
      check {[dict exists $scan_flops $name] && [dict get $scan_flops $name] == 0} \
        "scan: chain $k reaches $name twice or off the list"
      dict set scan_flops $name 1
      set clock [clock_port [[$next findITerm CLK] getNet]]
      dict set domains $clock 1
      check {$domain eq "" || $domain eq $clock} \
        "scan: chain $k changes from $domain to $clock at $name without a lockup latch"
      set domain $clock
      incr length
      set net [[$next findITerm QN] getNet]
    } elseif {$through ne ""} {
      set net $through
    } else {
      break
    }
  }
  check {$ended eq "scan_out\[$k\]"} \
    "scan: chain $k from scan_in\[$k\] ends at '$ended' after $length flops, expected scan_out\[$k\]"
  if {$level eq "bcs_top"} {
    check {$panels_passed eq {u_panel0 u_panel1 u_panel2 u_panel3}} \
      "scan: chain $k passes panels '$panels_passed', expected u_panel0 to u_panel3 in turn"
  } else {
    check {$length > 0} "scan: chain $k is empty"
  }
  puts [format "check_floorplan: chain %d, %4d flops, clock %s%s" $k $length [join [dict keys $domains] ,] \
    [expr {[llength $panels_passed] ? ", through [join $panels_passed { }]" : ""}]]
}
set unchained 0
dict for {name seen} $scan_flops {
  if {!$seen} {
    incr unchained
  }
}
check {$unchained == 0} "scan: $unchained scan flops are in no chain"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
puts [format "check_floorplan: %s, %d checks passed, %d failed" $level $passes [llength $failures]]
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "PASS check_floorplan $level"
