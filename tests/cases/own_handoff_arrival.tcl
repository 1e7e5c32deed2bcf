# Deliberate test input: clock arrivals from which own_checks.sh moves a hand-off reference pin to the clock root.
# ==============================================================================
# own_handoff_arrival.tcl : reference and root clock arrivals
# ==============================================================================
# sta -no_init -no_splash -exit tests/cases/own_handoff_arrival.tcl, with
# PLATFORM_DIR, BCS_LEVEL, BCS_CORNER, BCS_NETLIST, BCS_SPEF, BCS_SDC (a hand-off
# file), BCS_CLOCK and BCS_PINS (reference pins of that clock) in the
# environment. Prints one line per pin, the clock root last: arrival PIN EARLY
# LATE.

proc stop {message} {
  puts "ERROR own-handoff-arrival: $message"
  exit 1
}

foreach name {PLATFORM_DIR BCS_LEVEL BCS_CORNER BCS_NETLIST BCS_SPEF BCS_SDC BCS_CLOCK BCS_PINS} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}

# Hand-off views of one corner
suppress_msg 1212
source [file join [file dirname [info script]] .. .. flow scripts corner_libs.tcl]
if {[catch {read_corner_libs $::env(PLATFORM_DIR) $::env(BCS_CORNER)} message]} {
  stop $message
}
read_verilog $::env(BCS_NETLIST)
if {![link_design $::env(BCS_LEVEL)]} {
  stop "$::env(BCS_LEVEL) does not link"
}
read_spef $::env(BCS_SPEF)
read_sdc $::env(BCS_SDC)

# The pin properties read no arrival until the timing has been updated.
worst_slack -max

# First pin after the clock port
set clock [get_clocks $::env(BCS_CLOCK)]
set sources [get_property $clock sources]
if {[llength $sources] != 1} {
  stop "clock $::env(BCS_CLOCK) has [llength $sources] sources"
}
set roots [get_pins -quiet -of_objects [get_nets [get_full_name [lindex $sources 0]]] -filter "direction == input"]
if {[llength $roots] != 1} {
  stop "the port of clock $::env(BCS_CLOCK) drives [llength $roots] pins"
}

set pins {}
foreach name $::env(BCS_PINS) {
  lappend pins [get_pins $name]
}
lappend pins [lindex $roots 0]
foreach pin $pins {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    stop "no arrival at [get_full_name $pin]"
  }
  puts [format "arrival %s %.4f %.4f" [get_full_name $pin] $early $late]
}
