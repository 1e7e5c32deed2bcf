# ==============================================================================
# check_handoff_sdc.tcl : endpoint slacks of one level, mode, corner and SDC
# ==============================================================================

proc stop {message} {
  puts "ERROR check-handoff-sdc: $message"
  exit 1
}

foreach name {PLATFORM_DIR BCS_LEVEL BCS_CORNER BCS_NETLIST BCS_SPEF BCS_SDC BCS_ROLE BCS_SETUP_SLACKS BCS_HOLD_SLACKS} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set kit    $::env(PLATFORM_DIR)
set level  $::env(BCS_LEVEL)
set corner $::env(BCS_CORNER)
set role   $::env(BCS_ROLE)
set sdc    $::env(BCS_SDC)
if {$role ni {source handoff}} {
  stop "unknown role $role"
}
foreach name {BCS_NETLIST BCS_SPEF BCS_SDC} {
  if {![file exists $::env($name)]} {
    stop "no file $::env($name) ($name)"
  }
}

# ------------------------------------------------------------------------------
# Standard commands only
# ------------------------------------------------------------------------------
# A hand-off file must read in any timer, so every command must be an SDC
# command and every bracket an object query, with no variable, no procedure
# and no file of this machine.
set sdc_commands {
  create_clock create_generated_clock current_design group_path set_case_analysis set_clock_gating_check
  set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty set_data_check
  set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load set_ideal_latency
  set_ideal_network set_ideal_transition set_input_delay set_input_transition set_load set_max_capacitance
  set_max_delay set_max_fanout set_max_time_borrow set_max_transition set_min_delay set_min_pulse_width
  set_multicycle_path set_output_delay set_propagated_clock set_sense set_timing_derate set_units
}
set queries {get_cells get_clocks get_lib_cells get_lib_pins get_nets get_pins get_ports all_clocks all_inputs
  all_outputs all_registers}
if {$role eq "handoff"} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set number 0
  set foreign {}
  foreach line [split [string map [list "\\\n" " "] $text] "\n"] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set command [lindex [split $line] 0]
    regsub -all {\{[^\{\}]*\}} $line {} bare
    set bad [expr {$command ni $sdc_commands || [string first "\$" $bare] >= 0 || [string first ";" $bare] >= 0}]
    foreach {-> query} [regexp -all -inline {\[\s*(\S+)} $bare] {
      if {$query ni $queries} {
        set bad 1
      }
    }
    if {$bad} {
      lappend foreign "line $number: $line"
    }
  }
  if {[llength $foreign] > 0} {
    puts [join [lrange $foreign 0 4] "\n"]
    stop "[llength $foreign] lines of $sdc are not standard SDC"
  }
}

# ------------------------------------------------------------------------------
# Libraries, netlist and parasitics
# ------------------------------------------------------------------------------
suppress_msg 1212
source [file join [file dirname [info script]] .. flow scripts corner_libs.tcl]
if {[catch {read_corner_libs $kit $corner} message]} {
  stop $message
}
if {[info exists ::env(BCS_PANEL_LIB)]} {
  if {![file exists $::env(BCS_PANEL_LIB)]} {
    stop "no file $::env(BCS_PANEL_LIB) (BCS_PANEL_LIB)"
  }
  read_liberty $::env(BCS_PANEL_LIB)
}
read_verilog $::env(BCS_NETLIST)
if {![link_design $level]} {
  stop "$level does not link"
}
read_spef $::env(BCS_SPEF)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The sources are read as sign-off reads them, with the tree built and the
# clocks propagated. The hand-off file must carry both itself. Any warning or
# error while it is read fails, since a name that matches nothing drops its
# constraint.
if {$role eq "source"} {
  unset -nocomplain ::env(BCS_TIMING_VIEW) ::env(BCS_TEST_FREE)
  set ::clock_tree_built 1
}
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
  stop "reading $sdc: $message"
}
set complaints [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
foreach complaint [lrange $complaints 0 4] {
  puts "sdc: $complaint"
}
if {[llength $complaints] > 0} {
  stop "[llength $complaints] warnings or errors while reading $sdc"
}
if {$role eq "source"} {
  set_propagated_clock [all_clocks]
}
if {[llength [all_clocks]] == 0} {
  stop "$sdc defines no clock"
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
set setup [worst_slack -max]
set hold [worst_slack -min]
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
  stop "no slack figures"
}

# ------------------------------------------------------------------------------
# Endpoint slacks
# ------------------------------------------------------------------------------
# Setup and hold, one list each with a line per endpoint that has the check.
# The timer's own endpoint set is read, so clock gating and macro pins are
# listed beside register inputs and outputs, and a pin's slack is its worst
# over every path group and edge. Endpoints that no constraint reaches read
# INF and are left out, so a constraint dropped or added shows as an endpoint
# in one list only.
set endpoints [sta::endpoints]
foreach {check analysis worst file} [list max setup $setup $::env(BCS_SETUP_SLACKS) min hold $hold $::env(BCS_HOLD_SLACKS)] {
  set lines {}
  set slacks {}
  set unconstrained 0
  foreach pin $endpoints {
    set slack [get_property $pin slack_$check]
    if {$slack eq "INF"} {
      incr unconstrained
    } elseif {[string is double -strict $slack]} {
      lappend lines [format "%s %.4f" [get_full_name $pin] $slack]
      lappend slacks $slack
    } else {
      stop "$analysis slack $slack of [get_full_name $pin]"
    }
  }
  if {[llength $lines] == 0} {
    stop "no endpoint has a $analysis check"
  }

  # The list must reach the design's worst slack, or endpoints are missing.
  set least [tcl::mathfunc::min {*}$slacks]
  if {abs($least - $worst) > 0.0001} {
    stop [format "worst %s endpoint slack %.4f is not the worst %s slack %.4f" $analysis $least $analysis $worst]
  }
  set channel [open $file w]
  puts $channel [join [lsort $lines] "\n"]
  close $channel
  puts [format "check-handoff-sdc: %d endpoints with a %s check, %d without" [llength $lines] $analysis $unconstrained]
}
puts [format "check-handoff-sdc: %s %s %s %s setup %.4f hold %.4f" $level $role $corner [file tail $sdc] $setup $hold]
