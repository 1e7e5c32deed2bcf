# ==============================================================================
# net_rc.tcl : wire RC of each net, global-route estimate and extraction
# ==============================================================================

set kit $::env(PLATFORM_DIR)
source $kit/liberty_suppressions.tcl
source [file join [file dirname [info script]] corner_libs.tcl]

read_corner_libs $kit slow
if {[info exists ::env(BCS_PANEL_VIEWS)]} {
  read_liberty $::env(BCS_PANEL_VIEWS)/bcs_panel_slow.lib
}
read_db $::env(BCS_IN)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Estimate
# ------------------------------------------------------------------------------
# The kit's layer figures, with the router's layers and adjustment of the
# level's route stage
source $kit/setRC.tcl
set_routing_layers -signal $::env(BCS_SIGNAL_LAYERS) -clock $::env(BCS_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(BCS_SIGNAL_LAYERS) 0.25
pin_access
global_route -congestion_iterations 50
estimate_parasitics -global_routing

foreach net [get_nets *] {
  set estimate([get_full_name $net]) [$net wire_capacitance [sta::cmd_scene] max]
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
read_spef $::env(BCS_SPEF)

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
# Wire capacitance in fF and the global route's length on each routing layer
# in um, for every routed signal and clock net
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] > 0} {
    lappend layers [$layer getName]
  }
}
set out [open $::env(BCS_OUT) w]
puts $out "net,type,estimate_ff,extracted_ff,[join $layers ,]"
set count 0
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  set type [$db_net getSigType]
  if {$type ni {SIGNAL CLOCK} || [$db_net getWire] eq "NULL"} {
    continue
  }
  set name [get_full_name $net]
  set lengths {}
  foreach length [grt::route_layer_lengths $db_net] layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] > 0} {
      lappend lengths [format %.3f [ord::dbu_to_microns $length]]
    }
  }
  puts $out [format "%s,%s,%.4f,%.4f,%s" $name [string tolower $type] \
    [expr {1e15 * $estimate($name)}] [expr {1e15 * [$net wire_capacitance [sta::cmd_scene] max]}] [join $lengths ,]]
  incr count
}
close $out
puts "net_rc: $count nets in $::env(BCS_OUT)"
