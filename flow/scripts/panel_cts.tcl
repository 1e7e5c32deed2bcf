# ==============================================================================
# panel_cts.tcl : clk and clk_lane trees, SRAM clock pins
# ==============================================================================

source [file dirname [info script]]/backend_open.tcl

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. They are taken off clk here and joined to the
# register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_clocks [list $inst [[$pin getNet] getName]]
    $pin disconnect
  }
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------
# As the RTL's ICGx2, a gate of 12 registers gave them up to 70 ps of clock
# slew at TT after extraction, over the kit's 60 ps, and a gate left 50 um
# from its registers by the placer gave 89 ps. Every gate that drives
# registers is made an ICGx4 with at most 12 of them, at their centre.
source [file dirname [info script]]/clock_gates.tcl
split_clock_gates ICGx4_ASAP7_75t_L 12

# The placer left the fe_clk gate 130 um west of the fe_clk port buffer, whose
# input then saw 98 ps of clock slew at TT. The gate and the clock inverter
# ahead of it stand beside the port buffer, so the lane tree reaches the
# inverter as one more sink and the gate drives a short wire.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "panel_cts: no driver on [$net getName]"
}
set fe_buffer [driver_of [[$block findBTerm fe_clk] getNet]]
set fe_gate   [driver_of [[$fe_buffer findITerm A] getNet]]
set fe_inv    [driver_of [[$fe_gate findITerm CLK] getNet]]
if {![string match ICG* [[$fe_gate getMaster] getName]] || [llength [[[$fe_inv findITerm Y] getNet] getITerms]] != 2} {
  error "panel_cts: fe_clk is not driven through one inverter and a clock gate"
}
lassign [$fe_buffer getLocation] fe_x fe_y
foreach inst [list $fe_gate $fe_inv] {
  $inst setLocation $fe_x $fe_y
  $inst setPlacementStatus PLACED
}
puts "cts: [$fe_inv getName] and [$fe_gate getName] beside [$fe_buffer getName]"
detailed_placement

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
# Only the two port nets get a tree. The clock gates drive their registers
# unbuffered. Dummy loads are not used.
# The branch points of the west quadrants fall on the codebook banks. Moved
# around them, as the builder does by default, they ended 50 um east and the
# input registers in the gap between the pairs were clocked 50 ps after the
# mean. Left on the banks, they are legalized into the nearest rows.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis \
  -clk_nets                     {clk clk_lane} \
  -root_buf                     BUFx12f_ASAP7_75t_SL \
  -buf_list                     $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size         20 \
  -sink_clustering_max_diameter 30 \
  -no_obstruction_aware \
  -dont_use_dummy_load

# ------------------------------------------------------------------------------
# SRAMs on the register tree
# ------------------------------------------------------------------------------
# An SRAM clock pin loads as much as 40 register clock pins, so each SRAM gets
# a buffer of its own beside the leaf buffer nearest its pin, fed from the same
# net. It is then clocked with the registers around it. A leaf is a net that
# feeds registers or clock gates, since the row registers beside the
# calibration store sit behind gates, and with register leaves alone its
# buffer stood 50 um from its pin and gave it 68 ps of slew at TT.
set leaves {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match BUF* [$master getName]]} {
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    } elseif {[regexp {^(SDFH|ICG)} [$master getName]]} {
      incr registers
    }
  }
  if {$registers > 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaves [$iterm getInst]
      }
    }
  }
}

set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
foreach pair $macro_clocks {
  lassign $pair inst old_net
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "panel_cts: no register leaf of clk for [$inst getName]"
  }
  set parent [[$best findITerm A] getNet]
  regsub -all {[^A-Za-z0-9]+} [$inst getName] _ name
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on %s beside %s, %.1f um from its pin" \
    [$inst getName] [$buffer getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# ------------------------------------------------------------------------------
# Root buffer at the clk pin
# ------------------------------------------------------------------------------
# The tree's root lies at the centre of its registers, 70 um from the pin, and
# a port buffer at the top drove that wire with 111 ps of slew at TT. A buffer
# beside the pin drives it instead.
set clk_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
insert_buffer \
  -net         clk \
  -buffer_cell BUFx12f_ASAP7_75t_SL \
  -location    [list [expr {[ord::dbu_to_microns [$clk_box xMax]] + 1.0}] [ord::dbu_to_microns [$clk_box yMin]]] \
  -buffer_name clkbuf_pin \
  -net_name    clknet_pin

# ------------------------------------------------------------------------------
# Repeaters to the tree roots
# ------------------------------------------------------------------------------
# clk has two roots, of the register tree and of the gate tree, 70 and 95 um
# from the pin, and the pin buffer drove both wires with 81 ps of slew at TT.
# Each root farther than 30 um from its driver gets a repeater half way. The
# lane root gets one too, ahead of the lane delay buffers.
proc split_root_wire {net} {
  set block [ord::get_db_block]
  set driver_x ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found driver_x driver_y
    }
  }
  if {$driver_x eq ""} {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set roots {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend roots $iterm
    }
  }
  foreach iterm $roots {
    lassign [$iterm getAvgXY] found x y
    set distance [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    set load [[$iterm getInst] getName]
    if {$distance <= 30.0} {
      puts [format "cts: %s %.1f um from its driver, no repeater" $load $distance]
      continue
    }
    insert_buffer \
      -net         [$net getName] \
      -load_pins   [list $load/[[$iterm getMTerm] getName]] \
      -buffer_cell BUFx12f_ASAP7_75t_SL \
      -location    [list [ord::dbu_to_microns [expr {($x + $driver_x) / 2}]] \
                         [ord::dbu_to_microns [expr {($y + $driver_y) / 2}]]] \
      -buffer_name clkbuf_root \
      -net_name    clknet_root
    puts [format "cts: repeater half way to %s, %.1f um from its driver" $load $distance]
  }
}

foreach inst [$block getInsts] {
  if {[string match clkbuf_pin* [$inst getName]]} {
    split_root_wire [[$inst findITerm Y] getNet]
  }
}
split_root_wire [[$block findBTerm clk_lane] getNet]

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Lane tree delay
# ------------------------------------------------------------------------------
# clk reaches its 3,200 registers later than clk_lane its 200, and the gap
# would count as skew on every crossing between the two. Buffers at the lane
# root, beside the clk_lane pin, bring the mean arrivals together at SS. The
# forwarded clock leaves from a lane leaf, so it keeps its data's delay.
set lane_pin [lindex [[$block findBTerm clk_lane] getBPins] 0]
set lane_box [$lane_pin getBBox]
set lane_x [expr {[ord::dbu_to_microns [$lane_box xMax]] + 1.0}]
set lane_y [ord::dbu_to_microns [$lane_box yMin]]
set step 15.0
for {set k 0} {$k < 12} {incr k} {
  set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival clk_lane slow]}]
  puts [format "cts: clk_lane %.1f ps ahead of clk with %d delay buffers" $gap $k]
  if {$gap < $step / 2} {
    break
  }
  insert_buffer \
    -net         clk_lane \
    -buffer_cell BUFx4_ASAP7_75t_SL \
    -location    [list $lane_x $lane_y] \
    -buffer_name lane_delay_$k \
    -net_name    lane_delay_net_$k
  estimate_parasitics -placement
  set step [expr {$gap - ([mean_clock_arrival clk slow] - [mean_clock_arrival clk_lane slow])}]
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
report_clock_skew -setup
report_clock_latency
stage_figures cts

write_db $stage_out
