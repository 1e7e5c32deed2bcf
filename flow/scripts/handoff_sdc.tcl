# ==============================================================================
# handoff_sdc.tcl : stand-alone hand-off constraints of one level and mode
# ==============================================================================

proc stop {message} {
  puts "ERROR handoff-sdc: $message"
  exit 1
}

foreach name {PLATFORM_DIR BCS_LEVEL BCS_CORNER BCS_NETLIST BCS_SPEF BCS_SDC BCS_OUT} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set kit    $::env(PLATFORM_DIR)
set level  $::env(BCS_LEVEL)
set corner $::env(BCS_CORNER)
foreach name {BCS_NETLIST BCS_SPEF BCS_SDC} {
  if {![file exists $::env($name)]} {
    stop "no file $::env($name) ($name)"
  }
}

# ------------------------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------------------------
# The kit's warning about a timing group from an output port is kept out, as in
# its own flow.
suppress_msg 1212
source [file join [file dirname [info script]] corner_libs.tcl]
if {[catch {read_corner_libs $kit $corner} message]} {
  stop $message
}
if {[info exists ::env(BCS_PANEL_VIEWS)]} {
  set view $::env(BCS_PANEL_VIEWS)/bcs_panel_$corner.lib
  if {![file exists $view]} {
    stop "no file $view"
  }
  read_liberty $view
}
if {abs([sta::unit_scale time] - 1e-12) > 1e-15 || abs([sta::unit_scale capacitance] - 1e-15) > 1e-18} {
  stop "the library units are not ps and fF"
}

# ------------------------------------------------------------------------------
# Netlist, parasitics and constraints
# ------------------------------------------------------------------------------
# The file is written by sta from the netlist, the timer and files that its
# check reads, because openroad on the database can pick another register as
# nearest the mean, as it did on one panel layout.
# The parasitics are read ahead of the constraints, so that the register is
# found on the extracted wires. The flow's switches for timing views and free
# test enables are cleared, since the hand-off holds the constraints as
# sign-off reads them.
read_verilog $::env(BCS_NETLIST)
if {![link_design $level]} {
  stop "$level does not link"
}
read_spef $::env(BCS_SPEF)

unset -nocomplain ::env(BCS_TIMING_VIEW) ::env(BCS_TEST_FREE)
set ::clock_tree_built 1
read_sdc $::env(BCS_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Written constraints
# ------------------------------------------------------------------------------
set out $::env(BCS_OUT)
file mkdir [file dirname $out]
write_sdc -no_timestamp -digits 4 $out.written
set channel [open $out.written]
set body [read $channel]
close $channel
file delete $out.written

# The header that write_sdc puts ahead of current_design is replaced.
set start [string first "current_design $level" $body]
if {$start < 0} {
  stop "no current_design $level in the written constraints"
}
set body [string range $body $start end]

# Reference pin of each clock, as at_mean_arrival picked it in this session
proc reference_pins {text} {
  set pins {}
  foreach line [split $text "\n"] {
    if {![regexp {^set_(input|output)_delay } $line] || ![string match *-reference_pin* $line]} {
      continue
    }
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      stop "unparsed delay line: $line"
    }
    if {[dict exists $pins $clock] && [dict get $pins $clock] ne $pin} {
      stop "clock $clock has two reference pins, [dict get $pins $clock] and $pin"
    }
    dict set pins $clock $pin
  }
  return $pins
}
set pins [reference_pins $body]

# ------------------------------------------------------------------------------
# Minimum budgets at the hold corner
# ------------------------------------------------------------------------------
# A budget counts from the mean register clock arrival at the corner being
# timed, and the register nearest that mean differs between SS and FF. A port
# holds one reference pin for both its minimum and maximum delay, so the file
# keeps the pin found at SS, where setup is signed off, and every minimum delay
# is shifted by the arrival of the pin found at FF less that of the SS pin, as
# timed here at FF. Setup at SS and hold at FF then read as with the sources.
# The timer takes the early arrival of the reference pin for every minimum
# delay, so an input delay moves by that difference and an output delay by
# its negative.
set notes {}
if {[info exists ::env(BCS_SETUP_SDC)]} {
  if {![info exists ::env(BCS_SETUP_CORNER)]} {
    stop "BCS_SETUP_CORNER is not set"
  }
  set setup_file $::env(BCS_SETUP_SDC)
  if {![file exists $setup_file]} {
    stop "no file $setup_file (BCS_SETUP_SDC)"
  }
  set channel [open $setup_file]
  set setup_text [read $channel]
  close $channel
  set start [string first "current_design $level" $setup_text]
  if {$start < 0} {
    stop "no current_design $level in $setup_file"
  }
  set setup_body [string range $setup_text $start end]
  set setup_pins [reference_pins $setup_body]

  # Nothing but the reference pins may depend on the corner.
  set pattern {-reference_pin \[get_pins \{[^\}]+\}\]}
  if {[regsub -all -- $pattern $setup_body {}] ne [regsub -all -- $pattern $body {}]} {
    stop "$setup_file differs from the constraints written at $corner in more than the reference pins"
  }
  if {[lsort [dict keys $setup_pins]] ne [lsort [dict keys $pins]]} {
    stop "reference clocks differ: [dict keys $setup_pins] at the setup corner, [dict keys $pins] here"
  }

  set shifts {}
  dict for {clock pin} $pins {
    set setup_pin [get_pins [dict get $setup_pins $clock]]
    set hold_pin [get_pins $pin]
    set shift [expr {[get_property $hold_pin arrival_min_rise] - [get_property $setup_pin arrival_min_rise]}]
    dict set shifts $clock $shift
    lappend notes [format "%-10s %-60s %8.4f" $clock [dict get $setup_pins $clock] $shift]
    puts [format "handoff-sdc: %s reference %s at %s, %s here, minimum delays shifted by %+.4f ps" \
            $clock [dict get $setup_pins $clock] $::env(BCS_SETUP_CORNER) $pin $shift]
  }

  # A line without -min or -max sets both, and is split.
  set lines {}
  foreach line [split $setup_body "\n"] {
    if {![regexp {^set_(input|output)_delay (\S+) (.*-reference_pin .*)$} $line -> direction value rest]} {
      lappend lines $line
      continue
    }
    regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $rest -> clock
    set shift [dict get $shifts $clock]
    if {$direction eq "output"} {
      set shift [expr {-$shift}]
    }
    if {[regexp { -min } $line]} {
      lappend lines [format "set_%s_delay %.4f %s" $direction [expr {$value + $shift}] $rest]
    } elseif {[regexp { -max } $line]} {
      lappend lines $line
    } else {
      regsub { -add_delay} $rest {} rest
      lappend lines "set_${direction}_delay $value -max -add_delay $rest"
      lappend lines [format "set_%s_delay %.4f -min -add_delay %s" $direction [expr {$value + $shift}] $rest]
    }
  }
  set body [join $lines "\n"]
}

# ------------------------------------------------------------------------------
# Header
# ------------------------------------------------------------------------------
set name [file tail $out]
set rule "# [string repeat = 78]"
set header [list $rule "# $name : generated by flow/scripts/handoff_sdc.tcl" $rule ""]
set kit_corners {slow SS typical TT fast FF}
set here [dict get $kit_corners $corner]
set sessions $here
if {[llength $notes] > 0} {
  set sessions "[dict get $kit_corners $::env(BCS_SETUP_CORNER)] and $here"
}
lappend header \
  "# Written by write_sdc from [file tail $::env(BCS_SDC)] in timing sessions at $sessions" \
  "# on the final netlist and extracted parasitics of $level, with the clock tree" \
  "# built. Each port budget counts from the reference pin of its clock, the" \
  "# register clock pin nearest the mean register clock arrival."
if {[llength $notes] > 0} {
  lappend header \
    "#" \
    "# The pins are those found at [lindex $sessions 0]. At $here another register lies nearest" \
    "# the mean, so the shift (its early arrival less that of the pin kept) is" \
    "# added to every minimum input delay on a reference pin and subtracted from" \
    "# every minimum output delay." \
    "#" \
    [format "# %-10s %-60s %8s" clock "reference pin" "shift"]
  foreach note $notes {
    lappend header "# $note"
  }
}
lappend header "" "set_units -time ps -capacitance fF" ""

set channel [open $out w]
puts -nonewline $channel "[join $header "\n"]\n$body"
close $channel
puts "handoff-sdc: $level [file tail $::env(BCS_SDC)] at $corner, wrote $out"
