# ==============================================================================
# top_cts.tcl : clk, clk_axi and clk_lane trees of bcs_top
# ==============================================================================

set kit $::env(PLATFORM_DIR)
source $kit/liberty_suppressions.tcl
source [file join [file dirname [info script]] corner_libs.tcl]
set stage_in     $::env(BCS_IN)
set stage_out    $::env(BCS_OUT)
set views        $::env(BCS_PANEL_VIEWS)
set corner       [expr {[info exists ::env(BCS_CLOCK_CORNER)] ? $::env(BCS_CLOCK_CORNER) : "slow"}]
set figures_only [info exists ::env(BCS_CLOCK_FIGURES)]

# ------------------------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------------------------
# The trees are built and measured in a session of one corner. With two
# corners loaded, clk_lane takes a latency through the divider register that
# belongs to neither, which was 38 ps short at SS. With BCS_CLOCK_FIGURES set,
# a built database is only measured, at BCS_CLOCK_CORNER, with the parasitics
# of BCS_SPEF where it is given.
read_corner_libs $kit $corner
read_liberty $views/bcs_panel_$corner.lib

# ------------------------------------------------------------------------------
# Database and constraints
# ------------------------------------------------------------------------------
# test_mode is held at its functional value, because with the test clock mux
# open clk would also reach the panels' clk_lane pins.
read_db $stage_in
set block [ord::get_db_block]
if {$figures_only} {
  set ::clock_tree_built 1
}
read_sdc $::env(BCS_SDC)
set_case_analysis 0 [get_ports test_mode]

# The trees route on M4 to M7 and are estimated on M5; the kit's clock wire
# figure averages all layers.
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(BCS_DONT_USE)

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------
# Clock arrival at a pin in ps, midway between early and late, as sign-off
# measures it
proc arrival {pin clock} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  return [expr {1e12 * [lindex [dict get [::clock_arrival::at_vertex $vertex rise] $clock] 1]}]
}

# Mean register arrival of a clock in ps, macros left out
proc register_mean {clock} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    lappend times [lindex $corners 1]
  }
  return [expr {1e12 * [tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc buffer_at {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $net
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The panel's registers are clocked its insertion delay after its clk pin, as
# its timing view states (clock tree path arcs, rise, midway between min and
# max).
proc insertion_delay {lib_file pin} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  set times {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $text $start]
    if {$start < 0 || $at < 0 || ![regexp {cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} [string range $text $at end] -> time]} {
      error "top_cts: no $kind on pin $pin in $lib_file"
    }
    lappend times $time
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}
set panel_insertion [insertion_delay $views/bcs_panel_$corner.lib clk]

# Panels, north to south
set panels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bcs_panel"} {
    lappend panels $inst
  }
}
set panels [lsort -command {apply {{a b} {
  expr {[lindex [$b getLocation] 1] - [lindex [$a getLocation] 1]}
}}} $panels]

proc panel_mean {pin clock} {
  set times {}
  foreach panel $::panels {
    lappend times [arrival [$panel getName]/$pin $clock]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Arrival of clk and clk_lane at every panel's pins, the branches from the
# split point, the mean register arrivals against the panels' registers, and
# the earliest and latest register of each register tree
proc clock_figures {report_file} {
  set report [open $report_file w]
  set split [arrival clk_split/Y clk]
  foreach panel $::panels {
    set name [$panel getName]
    set clk_time  [arrival $name/clk clk]
    set lane_time [arrival $name/clk_lane clk_lane]
    set line [format "%-8s %-5s clk %6.1f  clk_lane %6.1f  difference %5.1f  branches from split %6.1f %6.1f ps" \
      $name $::corner $clk_time $lane_time [expr {$lane_time - $clk_time}] \
      [expr {$clk_time - $split}] [expr {$lane_time - $split}]]
    puts "cts: $line"
    puts $report $line
  }
  set pins [panel_mean clk clk]
  set line [format "%-5s registers clk %6.1f  clk_axi %6.1f  panel registers %6.1f ps (pins %6.1f + insertion %6.1f)" \
    $::corner [register_mean clk] [register_mean clk_axi] [expr {$pins + $::panel_insertion}] $pins $::panel_insertion]
  puts "cts: $line"
  puts $report $line

  # The divider register hangs on the split point by design and is left out.
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach clock {clk clk_axi} {
    set times {}
    dict for {pin corners} [dict get $latencies $clock] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getNet] getName] ne "clk_split_net"} {
        lappend times [expr {1e12 * [lindex $corners 1]}]
      }
    }
    set line [format "%-5s registers %-7s from %6.1f to %6.1f ps, spread %5.1f ps" $::corner $clock \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    puts "cts: $line"
    puts $report $line
  }
  close $report
}

if {$figures_only} {
  set_propagated_clock [all_clocks]
  if {[info exists ::env(BCS_SPEF)]} {
    read_spef $::env(BCS_SPEF)
  } else {
    estimate_parasitics -placement
  }
  clock_figures $::env(BCS_REPORT)
  report_clock_skew -setup
  exit
}

# ------------------------------------------------------------------------------
# Sinks kept off the register tree
# ------------------------------------------------------------------------------
# The tree builder would put the SRAMs and panels on a macro tree of their
# own, clocked well ahead of the registers. The SRAMs join the register tree
# after it is built. The panels get two matched trees of their own, for clk
# and clk_lane, and the registers are delayed by the panel's own insertion
# delay behind them.
set clk_net  [[$block findBTerm clk] getNet]
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match fakeram* [$master getName]]} {
    [$inst findITerm clk] disconnect
    lappend srams $inst
  }
}
foreach panel $panels {
  [$panel findITerm clk] disconnect
  [$panel findITerm clk_lane] disconnect
}

# The divider register is clocked from the split point, ahead of the other
# registers, so that the lane branch stays short.
set lane_buffer [sta::sta_to_db_inst [get_cells -of_objects [clock_cell_output u_clkgen/u_lane_buf]]]
set lane_mux    [sta::sta_to_db_inst [get_cells -of_objects [clock_cell_output u_clkgen/u_lane_mux]]]
set divider [driver_inst [[$lane_buffer findITerm A] getNet]]
while {[regexp {^(INV|BUF)} [[$divider getMaster] getName]]} {
  set divider [driver_inst [[$divider findITerm A] getNet]]
}
[$divider findITerm CLK] disconnect

# Clocked that early, the divider launches its scan output about 400 ps ahead
# of the next flop of its chain, which needs as much hold delay. The repair
# adds no buffers on the divider's output net, which lies on the lane clock's
# source path, so a buffer takes that pin off it here and is delayed below.
set divider_scan_pin ""
foreach output [$divider getITerms] {
  if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[[$iterm getMTerm] getName] ne "SI"} {
      continue
    }
    if {$divider_scan_pin ne ""} {
      error "top_cts: the divider drives more than one scan input"
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] divider_scan]
    set scan_net [odb::dbNet_create $block divider_scan_net]
    [$buffer findITerm A] connect [$output getNet]
    [$buffer findITerm Y] connect $scan_net
    $iterm disconnect
    $iterm connect $scan_net
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
    set divider_scan_pin [$iterm getInst]
  }
}

set test_clock ""
foreach iterm [$lane_mux getITerms] {
  if {[$iterm getNet] eq $clk_net} {
    set test_clock $iterm
    $iterm disconnect
  }
}
if {$test_clock eq ""} {
  error "top_cts: no clk input on [$lane_mux getName]"
}
puts "cts: divider [$divider getName], test clock [$lane_mux getName]/[[$test_clock getMTerm] getName]"

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------
# Each gate drives at most 12 registers, unbuffered, from their centre, as in
# the panel.
source [file join [file dirname [info script]] clock_gates.tcl]
split_clock_gates ICGx4_ASAP7_75t_L 12
detailed_placement

# ------------------------------------------------------------------------------
# Register trees
# ------------------------------------------------------------------------------
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# The builder takes the clock gates for macros and gives them a tree of their
# own, clustered four to 314 um by default, beside the register tree. Their
# clusters are set like the registers'.
clock_tree_synthesis \
  -clk_nets                      {clk s_axi_aclk} \
  -root_buf                      BUFx12f_ASAP7_75t_SL \
  -buf_list                      $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size          12 \
  -sink_clustering_max_diameter  20 \
  -macro_clustering_size         12 \
  -macro_clustering_max_diameter 20 \
  -dont_use_dummy_load

# The two roots of each clock, on its port net, go behind one buffer, which
# is the tree root of the steps below. The buffer of clk stands at the
# divider, where the split point will be, so that the split buffer does not
# drive the wire to the roots; driven from there, that wire slowed the
# divider's clock against the panel chain's by 17 ps.
foreach port {clk s_axi_aclk} {
  set port_net [[$block findBTerm $port] getNet]
  set roots {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend roots $iterm
    }
  }
  if {[llength $roots] < 2} {
    continue
  }
  lassign [[lindex $roots 0] getAvgXY] found x y
  if {$port eq "clk"} {
    lassign [$divider getLocation] x y
  }
  set join_net [buffer_at ${port}_join BUFx12f_ASAP7_75t_SL $port_net [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  foreach iterm $roots {
    $iterm disconnect
    $iterm connect $join_net
  }
  puts "cts: [llength $roots] tree roots of $port joined behind ${port}_join"
}

# The builder also hangs a few registers directly on a net that feeds leaf
# buffers. Such a register sees the slew of that longer, heavier net: in run
# R5, g_panel[3].host_data_q[26] sat on a net with seven BUFx8 leaf buffers
# over 45 um and read 60.3 ps at TT against the kit's 60 ps, where the leaf
# nets read 27 ps at most. Each such register moves to the net of the
# nearest leaf buffer fed from the same net, one buffer later, like its
# neighbours, before the leaves are split below.
proc leaf_net {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return $net
    }
  }
  return ""
}
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} {
    continue
  }
  set registers {}
  set leaf_buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $name] && [leaf_net [$iterm getInst]] ne ""} {
      lappend leaf_buffers [$iterm getInst]
    } elseif {[regexp {^(SDF|DFF)} $name]} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] == 0 || [llength $leaf_buffers] == 0} {
    continue
  }
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach buffer $leaf_buffers {
      lassign [$buffer getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect [leaf_net $best]
    puts [format "cts: %s moved from %s to %s, %.1f um away" [[$iterm getInst] getName] \
      [$net getName] [[leaf_net $best] getName] [ord::dbu_to_microns $best_distance]]
    incr moved
  }
}
puts "cts: $moved registers moved from trunk nets to leaf nets"

# The driver of a clock net gets a copy fed from the same net, named with the
# given suffix. The sinks from the cut on, sorted along one axis, move to the
# copy's new net, and the driver and its copy stand at the centres of their
# parts.
proc copy_and_split {net driver sinks cut suffix} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_$suffix]
  set copy_net [odb::dbNet_create $block [$net getName]_$suffix]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach part [list [lrange $sinks 0 [expr {$cut - 1}]] [lrange $sinks $cut end]] inst [list $driver $copy] {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 2}]] / [llength $part]}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
  }
  foreach sink [lrange $sinks $cut end] {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
}

# Sinks, each a list of iterm, x and y, sorted along the longer side of their
# box; the index of that coordinate in a sink comes first.
proc long_axis_sort {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] >= [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] ? 2 : 1}]
  return [list $axis [lsort -real -index $axis $sinks]]
}

# The builder groups some of the registers beside the panels, which stand in
# short runs down the spine column, into leaves that stretch over 100 um, and
# their far pins then see up to 86 ps of slew at TT. Such a leaf is split at
# the widest gap between its pins, the far part moving to a copy of the leaf
# buffer fed from the same net, until no leaf spans more than 50 um. With
# most registers behind gates, the few left on the register tree get an
# H-tree whose leaf nets are named clknet_L_N__leaf, and one of them spread
# 13 registers over 56 um (71.2 ps at TT on the routed top).
proc split_leaf {net} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$driver eq "" || [llength $sinks] < 2 || $span <= 50.0} {
    return 0
  }
  lassign [long_axis_sort $sinks] axis sinks
  set cut 1
  set widest -1.0
  for {set k 1} {$k < [llength $sinks]} {incr k} {
    set gap [expr {[lindex $sinks $k $axis] - [lindex $sinks [expr {$k - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $k
    }
  }
  copy_and_split $net $driver $sinks $cut split_$::splits
  return 1
}

set splits 0
for {set pass 0} {$pass < 4} {incr pass} {
  set found 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [string match clknet_*leaf* [$net getName]] && [split_leaf $net]} {
      incr splits
      incr found
    }
  }
  if {$found == 0} {
    break
  }
}
puts "cts: $splits leaves split"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAMs on the register tree
# ------------------------------------------------------------------------------
# An SRAM clock pin loads as much as 40 register clock pins, so each SRAM gets
# a buffer of its own fed from the net of the nearest leaf buffer. A leaf is a
# net that feeds registers or clock gates: the interpolator's registers beside
# the library macros sit behind gates, and with register leaves alone the
# buffer of u_cal_lib_t0 stood 44.9 um from its pin, which then read 83.7 ps
# of slew at TT after the tree's repair.
set leaves {}
set pending [list $clk_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    } elseif {[regexp {^(SDF|DFF|ICG)} [$master getName]]} {
      incr registers
    }
  }
  if {$registers > 0 && [driver_inst $net] ne ""} {
    lappend leaves [driver_inst $net]
  }
}

foreach sram $srams {
  lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  regsub -all {[^A-Za-z0-9]+} [$sram getName] _ name
  lassign [$best getLocation] x y
  set net [buffer_at clkbuf_sram_$name BUFx8_ASAP7_75t_SL [[$best findITerm A] getNet] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  [$sram findITerm clk] connect $net
  puts [format "cts: %s beside %s, %.1f um from its pin" \
    [$sram getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# ------------------------------------------------------------------------------
# Long and heavy tree nets
# ------------------------------------------------------------------------------
# The builder's tree stands its level buffers at the branch points of an
# H-tree drawn over the whole logic column, 66 um wide and 454 um tall, and
# not at their loads. In run R6 one level buffer drove twelve leaf buffers
# 100 um to its north, another drove 25 leaf buffers, and their inputs read
# up to 149 ps of slew at TT against the kit's 60 ps, at the register pins
# 25 ps. Two repairs follow, on every net of the clk and clk_axi trees that
# drives buffers, until neither finds work: a net that drives more than
# twelve buffer inputs, as many as a leaf drives registers, is halved across
# its longer side, each half driven by a copy of the driver at the half's
# centre; and inputs more than 50 um from their driver get repeaters, as
# many as keep every wire under 50 um, towards each group of them.
set tree_fanout 12
set tree_reach  50.0

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Every net of the trees behind the given nets, the nets themselves first
proc tree_nets {root_nets} {
  set nets {}
  set pending $root_nets
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

set fanout_splits 0
proc split_fanout {net} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        return 0
      }
      lappend sinks [list $iterm {*}[pin_xy $iterm]]
    }
  }
  if {$driver eq "" || [llength $sinks] <= $::tree_fanout} {
    return 0
  }
  lassign [long_axis_sort $sinks] axis sinks
  copy_and_split $net $driver $sinks [expr {[llength $sinks] / 2}] fanout_$::fanout_splits
  incr ::fanout_splits
  puts "cts: [$net getName] halved, [llength $sinks] buffer inputs"
  return 1
}

# Inputs beyond the reach are grouped by their main direction from the
# driver. Each group gets evenly spaced repeaters, the last one reach short
# of the group's centre, or one buffer at the centre of a group that lies
# within reach but spreads beyond it.
set repeaters 0
proc repeat_net {net} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[pin_xy $iterm]]
    }
  }
  if {$driver eq ""} {
    return 0
  }
  lassign [pin_xy $driver] driver_x driver_y
  set groups {}
  foreach sink $sinks {
    lassign $sink iterm x y
    set dx [expr {$x - $driver_x}]
    set dy [expr {$y - $driver_y}]
    if {abs($dx) + abs($dy) <= $::tree_reach} {
      continue
    }
    if {abs($dx) > abs($dy)} {
      dict lappend groups [expr {$dx > 0 ? "east" : "west"}] $sink
    } else {
      dict lappend groups [expr {$dy > 0 ? "north" : "south"}] $sink
    }
  }
  set added 0
  dict for {side group} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    set segments [expr {int(ceil($distance / $::tree_reach))}]
    set count [expr {max(1, $segments - 1)}]
    set step [expr {$segments >= 2 ? 1.0 / $segments : 1.0}]
    set input $net
    for {set k 1} {$k <= $count} {incr k} {
      set input [buffer_at clk_repeater_$::repeaters BUFx12f_ASAP7_75t_SL $input \
        [expr {$driver_x + ($x - $driver_x) * $k * $step}] [expr {$driver_y + ($y - $driver_y) * $k * $step}]]
      incr ::repeaters
      incr added
    }
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $input
    }
    puts [format "cts: %d repeaters from %s to %d inputs %.1f um %s" $count [$net getName] [llength $group] $distance $side]
  }
  return $added
}

set tree_roots [list $clk_net [[$block findBTerm s_axi_aclk] getNet]]
for {set pass 0} {$pass < 4} {incr pass} {
  set found 0
  foreach net [tree_nets $tree_roots] {
    incr found [split_fanout $net]
  }
  foreach net [tree_nets $tree_roots] {
    # The ports' own nets are left to the root buffers below.
    if {[llength [$net getBTerms]] == 0} {
      incr found [repeat_net $net]
    }
  }
  puts "cts: tree repair pass $pass, $found changes"
  if {$found == 0} {
    break
  }
}
puts "cts: $fanout_splits nets halved, $repeaters repeaters"

# ------------------------------------------------------------------------------
# Split point
# ------------------------------------------------------------------------------
# clk and clk_lane part at one buffer beside the divider, in the spine column
# at mid-height. From there the divider, the test clock input of the lane mux,
# the panels' clk tree and the register tree are fed.
set panel_x [ord::dbu_to_microns [lindex [[lindex $panels 0] getLocation] 0]]
set spine_x [expr {$panel_x - 3.0}]
lassign [$divider getLocation] x y
set split_y [ord::dbu_to_microns $y]
set split_net [buffer_at clk_split BUFx12f_ASAP7_75t_SL $clk_net $spine_x $split_y]
[$divider findITerm CLK] connect $split_net

# The clk pin on the west edge lies about 150 um from the split point. Driven
# from the port, that wire read 99 ps of slew at TT in run R6. A root buffer
# stands at the pin, with repeaters towards the split point.
set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set split_input [[driver_inst $split_net] findITerm A]
$split_input disconnect
set root_net [buffer_at clk_root BUFx12f_ASAP7_75t_SL $clk_net [expr {$pin_x + 1.0}] $pin_y]
$split_input connect $root_net
repeat_net $root_net

# ------------------------------------------------------------------------------
# Panel trees
# ------------------------------------------------------------------------------
# Each tree is a binary tree down the spine column with one node at the mean
# height of the pins below it and a repeater halfway along any branch over
# 50 um, so that every path to a pin has the same cells and wire lengths.
# With 150 um, as up to run R7, the root drove two branches of 115 um, and
# the inputs at their ends read 149 ps of slew at TT.
# The two trees run side by side and differ only in their last buffer, sized
# for the pin: clk loads 22 fF and clk_lane under 1 fF.
proc tree_node {name input pins x size leaf} {
  set ys {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    lappend ys [ord::dbu_to_microns $pin_y]
  }
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  if {[llength $pins] == 1} {
    [lindex $pins 0] connect [buffer_at $name $leaf $input $x $y]
    return
  }
  set net [buffer_at $name $size $input $x $y]
  set half [expr {[llength $pins] / 2}]
  foreach part [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] side {n s} {
    set part_ys {}
    foreach pin $part {
      lassign [$pin getAvgXY] found pin_x pin_y
      lappend part_ys [ord::dbu_to_microns $pin_y]
    }
    set child_y [expr {[tcl::mathop::+ {*}$part_ys] / [llength $part_ys]}]
    set branch $net
    if {abs($child_y - $y) > 50.0} {
      set branch [buffer_at ${name}_${side}r $size $net $x [expr {($y + $child_y) / 2}]]
    }
    tree_node ${name}_$side $branch $part $x $size $leaf
  }
}

set lane_pins {}
set clk_pins {}
foreach panel $panels {
  lappend lane_pins [$panel findITerm clk_lane]
  lappend clk_pins  [$panel findITerm clk]
}
set lane_net [[$lane_mux findITerm Y] getNet]
tree_node clk_lane_tree $lane_net $lane_pins [expr {$spine_x - 1.0}] BUFx12f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL

# The clk tree starts behind a delay chain, which is lengthened below until
# the two pins of each panel are clocked together. The chain is RVT, whose
# delay changes from SS to FF about as that of the divider register's path
# does; an LVT chain left clk_lane 10 ps early at FF when matched at SS.
set chain_net [buffer_at clk_panel_chain BUFx4_ASAP7_75t_R $split_net $spine_x $split_y]
tree_node clk_panel_tree $chain_net $clk_pins [expr {$spine_x + 1.0}] BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL

detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Matching clk to clk_lane at the panels
# ------------------------------------------------------------------------------
set chain 0
set step 20.0
while {$chain < 12} {
  set gap [expr {[panel_mean clk_lane clk_lane] - [panel_mean clk clk]}]
  puts [format "cts: clk_lane %.1f ps after clk at the panels with %d chain buffers" $gap [expr {$chain + 1}]]
  if {$gap < $step / 2} {
    break
  }
  insert_buffer \
    -net         [$chain_net getName] \
    -buffer_cell BUFx4_ASAP7_75t_R \
    -location    [list $spine_x [expr {$split_y - 1.08 * ($chain + 1)}]] \
    -buffer_name clk_panel_chain_$chain \
    -net_name    clk_panel_chain_net_$chain
  estimate_parasitics -placement
  set step [expr {$gap - ([panel_mean clk_lane clk_lane] - [panel_mean clk clk])}]
  incr chain
}

# The test clock input joins the chain where clk arrives as late as the
# divided clock at the other mux input, so that in shift mode the panels' two
# pins are also clocked together.
set divided_net [[$lane_buffer findITerm Y] getNet]
foreach iterm [$lane_mux getITerms] {
  if {[$iterm getNet] eq $divided_net} {
    set divided [arrival [$lane_mux getName]/[[$iterm getMTerm] getName] clk_lane]
  }
}
set net $split_net
set tap ""
while {$net ne ""} {
  set next ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match clk_panel_chain* [$inst getName]]} {
      set time [arrival [$inst getName]/A clk]
      if {$tap eq "" || abs($time - $divided) < abs($tap_time - $divided)} {
        set tap $net
        set tap_time $time
      }
      set next [[$inst findITerm Y] getNet]
    }
  }
  set net $next
}
$test_clock connect $tap
puts [format "cts: test clock on %s at %.1f ps, divided clock at %.1f ps" [$tap getName] $tap_time $divided]

# The register tree root moves behind the split point before the fine match,
# because its input loads the split net.
# It is the one input on the port's net besides the root buffer.
set register_root ""
foreach iterm [$clk_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clk_root"} {
    if {$register_root ne ""} {
      error "top_cts: more than one register tree root on clk"
    }
    set register_root [$iterm getInst]
  }
}
[$register_root findITerm A] disconnect
[$register_root findITerm A] connect $split_net
estimate_parasitics -placement

# The first chain buffer is sized for the closest match at SS.
set best ""
foreach cell {BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R
              BUFx5_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R} {
  replace_cell clk_panel_chain $cell
  estimate_parasitics -placement
  set gap [expr {[panel_mean clk_lane clk_lane] - [panel_mean clk clk]}]
  puts [format "cts: clk_lane %.1f ps after clk at the panels with %s first in the chain" $gap $cell]
  if {$best eq "" || abs($gap) < abs($best_gap)} {
    set best $cell
    set best_gap $gap
  }
}
replace_cell clk_panel_chain $best
estimate_parasitics -placement
puts "cts: $best first in the chain"

# ------------------------------------------------------------------------------
# Leaf balance
# ------------------------------------------------------------------------------
# The repeaters stand on some branches and not on their siblings, so the
# registers behind one or two of them were clocked about 23 and 40 ps after
# the others at SS. Early subtrees get pad buffers at their input, as high in
# the tree as the early part reaches, until every subtree lies within
# pad_least of the latest leaf. The leaf buffers are then sized about the
# mean leaf.
set pad_cells  {BUFx6f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set leaf_cells {BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set pad_least  9.0

# Leaf arrivals in ps, the mean over the registers on each net. A gated
# register counts on the net of its gate's clock input, so that the gate's
# delay is part of its leaf.
proc leaf_arrivals {clock} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set net [$iterm getNet]
    set driver [driver_inst $net]
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    }
    dict lappend times [$net getName] [expr {1e12 * [lindex $corners 1]}]
  }
  return [dict map {net values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# Latest leaf arrival behind every net of a tree
proc latest_arrivals {clock root_net} {
  set leaves [leaf_arrivals $clock]
  set latest {}
  foreach net [lreverse [tree_nets [list $root_net]]] {
    set times {}
    if {[dict exists $leaves [$net getName]]} {
      lappend times [dict get $leaves [$net getName]]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set child [[[$iterm getInst] findITerm Y] getNet]
        if {$child ne "NULL" && [dict exists $latest [$child getName]]} {
          lappend times [dict get $latest [$child getName]]
        }
      }
    }
    if {[llength $times]} {
      dict set latest [$net getName] [tcl::mathfunc::max {*}$times]
    }
  }
  return $latest
}

# Buffers whose subtree is early, the highest on each branch
proc early_buffers {net target latest} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set child [[[$iterm getInst] findITerm Y] getNet]
    if {$child eq "NULL" || ![dict exists $latest [$child getName]]} {
      continue
    }
    if {$target - [dict get $latest [$child getName]] >= $::pad_least} {
      lappend found [$iterm getInst]
    } else {
      lappend found {*}[early_buffers $child $target $latest]
    }
  }
  return $found
}

# Each cell is tried on all the given buffers at once, and every buffer keeps
# the one that brings its arrival nearest the target without passing it, if
# one does. A subtree hardly sees the cells tried in the others. Buffers come
# as pairs of instance and the net whose arrival counts.
proc size_for_arrival {buffers cells target arrival_command} {
  set tried {}
  foreach cell $cells {
    foreach pair $buffers {
      replace_cell [lindex $pair 0] $cell
    }
    estimate_parasitics -placement
    set times [uplevel #0 $arrival_command]
    foreach pair $buffers {
      dict set tried [lindex $pair 0] $cell [dict get $times [lindex $pair 1]]
    }
  }
  foreach pair $buffers {
    set best ""
    dict for {cell time} [dict get $tried [lindex $pair 0]] {
      set over [expr {max($time - $target, 0.0)}]
      if {$best eq "" || $over < $best_over || ($over == $best_over && abs($time - $target) < abs($best_time - $target))} {
        set best $cell
        set best_over $over
        set best_time $time
      }
    }
    replace_cell [lindex $pair 0] $best
  }
  estimate_parasitics -placement
}

set axi_net [[$block findBTerm s_axi_aclk] getNet]
foreach iterm [$axi_net getITerms] {
  if {[$iterm isInputSignal]} {
    set axi_root [$iterm getInst]
  }
}

set pads 0
foreach clock {clk clk_axi} root [list $register_root $axi_root] {
  set root_net [[$root findITerm Y] getNet]
  set target [dict get [latest_arrivals $clock $root_net] [$root_net getName]]
  for {set pass 0} {$pass < 6} {incr pass} {
    set latest [latest_arrivals $clock $root_net]
    set early [early_buffers $root_net $target $latest]
    puts [format "cts: %s latest leaf %.1f ps, %d subtrees %.0f ps early or more" \
      $clock [dict get $latest [$root_net getName]] [llength $early] $pad_least]
    if {[llength $early] == 0} {
      break
    }
    set new {}
    foreach buffer $early {
      lassign [$buffer getLocation] x y
      set pad [insert_buffer \
        -load_pins   [get_pins [$buffer getName]/A] \
        -buffer_cell [lindex $pad_cells 0] \
        -location    [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clk_pad_$pads \
        -net_name    clk_pad_net_$pads]
      lappend new [list [get_full_name $pad] [[[$buffer findITerm Y] getNet] getName]]
      incr pads
    }
    size_for_arrival $new $pad_cells $target [list latest_arrivals $clock $root_net]
  }

  set leaves [leaf_arrivals $clock]
  set buffers {}
  set times {}
  foreach net [lrange [tree_nets [list $root_net]] 1 end] {
    if {[dict exists $leaves [$net getName]]} {
      lappend buffers [list [[driver_inst $net] getName] [$net getName]]
      lappend times [dict get $leaves [$net getName]]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  size_for_arrival $buffers $leaf_cells $mean [list leaf_arrivals $clock]
  set leaves [leaf_arrivals $clock]
  set times [lmap pair $buffers {dict get $leaves [lindex $pair 1]}]
  puts [format "cts: %s leaves from %.1f to %.1f ps after sizing %d leaf buffers about %.1f ps" $clock \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $buffers] $mean]
}
puts "cts: $pads pad buffers"

# ------------------------------------------------------------------------------
# Register tree delay
# ------------------------------------------------------------------------------
# The register tree is delayed until its mean arrival matches that of the
# panel's registers, so that the registers on both sides of the panel
# boundary are clocked together. The chain cells are chosen so that the
# paths keep their match from SS to FF: LVT behind the wire-heavy clk tree to
# scale like the panel's pins and tree, SLVT for the short clk_axi tree to
# scale like the clk registers.

# Buffers are added ahead of a tree root until less than half a buffer's delay
# is left, as many at a time as the last step says will fit. They stand four
# rows apart, because stacked at one spot they made the worst IR drop of the
# top.
proc delay_root {load_pin cell prefix gap_command} {
  lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $load_pin]]] getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set load $load_pin
  set count 0
  set batch 1
  set gap [uplevel #0 $gap_command]
  while {$count < 60} {
    puts [format "cts: %s %.1f ps early with %d delay buffers" $prefix $gap $count]
    for {set k 0} {$k < $batch} {incr k} {
      set head [get_full_name [insert_buffer \
        -load_pins   [get_pins $load] \
        -buffer_cell $cell \
        -location    [list $x [expr {$y + 1.08 * ($count + 1)}]] \
        -buffer_name ${prefix}_delay_$count \
        -net_name    ${prefix}_delay_net_$count]]
      set load $head/A
      incr count
    }
    estimate_parasitics -placement
    set before $gap
    set gap [uplevel #0 $gap_command]
    set step [expr {($before - $gap) / $batch}]
    if {$gap < $step / 2} {
      break
    }
    set batch [expr {max(1, int($gap / $step) - 1)}]
  }
  puts [format "cts: %s %.1f ps early with %d delay buffers" $prefix $gap $count]
}

delay_root [$register_root getName]/A BUFx4_ASAP7_75t_L clk_register \
  {expr {[panel_mean clk clk] + $panel_insertion - [register_mean clk]}}

# clk_axi has its own port with edges aligned to clk, so its registers are
# delayed to the same mean.
delay_root [$axi_root getName]/A BUFx4_ASAP7_75t_SL clk_axi_register \
  {expr {[register_mean clk] - [register_mean clk_axi]}}

# The divider's scan output is delayed until its hold slack at SS has 20 ps
# to spare. The delay stands between the scan buffer and the scan input, so
# that the divider's output net, on the lane clock's source path, keeps its
# load: ahead of the scan buffer, the 18 delay buffers that the gated top
# needs moved that load 20 um and left clk_lane 22 ps later at the panels.
if {$divider_scan_pin ne ""} {
  set divider_scan_pin [get_full_name [get_pins -of_objects [get_cells [$divider_scan_pin getName]] -filter "name == SI"]]
  delay_root $divider_scan_pin BUFx2_ASAP7_75t_R divider_scan \
    {expr {20.0 - [get_property [get_pins $divider_scan_pin] slack_min]}}
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
clock_figures $::env(BCS_REPORT)
report_clock_skew -setup

write_db $stage_out
