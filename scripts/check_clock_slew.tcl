# ==============================================================================
# check_clock_slew.tcl : slew at every clock network pin
# ==============================================================================
# openroad -exit -no_init scripts/check_clock_slew.tcl, one mode and one corner
# a session, with BCS_DB, BCS_SDC, BCS_MODE and BCS_CORNER (slow, typical or
# fast) in the environment; BCS_SPEF names extracted parasitics if there are,
# and BCS_PANEL_VIEWS the folder of the panel's timing views for the top.

set kit_limit_ps 60.0
set kit_limit_corner typical

proc stop {message} {
  puts "ERROR clock-slew: $message"
  exit 1
}

foreach name {PLATFORM_DIR BCS_DB BCS_SDC BCS_MODE BCS_CORNER} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set kit $::env(PLATFORM_DIR)
set mode $::env(BCS_MODE)
set corner $::env(BCS_CORNER)
if {![dict exists {slow SS typical TT fast FF} $corner]} {
  stop "unknown corner $corner"
}
foreach path [list $::env(BCS_DB) $::env(BCS_SDC)] {
  if {![file exists $path]} {
    stop "no file $path"
  }
}

# ------------------------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------------------------
source $kit/liberty_suppressions.tcl
source [file join [file dirname [info script]] .. flow scripts corner_libs.tcl]
if {[catch {read_corner_libs $kit $corner} message]} {
  stop $message
}

if {[info exists ::env(BCS_PANEL_VIEWS)] && $::env(BCS_PANEL_VIEWS) ne ""} {
  set view [file join $::env(BCS_PANEL_VIEWS) bcs_panel_$corner.lib]
  if {![file exists $view]} {
    stop "no file $view"
  }
  read_liberty $view
}

read_db $::env(BCS_DB)
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $macros} {
    lappend macros [$master getName]
  }
}
if {[sta::unit_scale time] < 0.99e-12 || [sta::unit_scale time] > 1.01e-12} {
  stop "the time unit is not 1 ps"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# Clock path limits of the SDC are recorded as it is read, since STA gives no
# query for them.
set clock_limits {}
rename set_max_transition bcs_sdc_set_max_transition
proc set_max_transition {args} {
  global clock_limits
  if {"-clock_path" in $args} {
    set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
    set objects [lindex [lsearch -all -inline -not -glob $args -*] 1]
    foreach clock [get_clocks $objects] {
      set name [get_name $clock]
      if {![dict exists $clock_limits $name] || $value < [dict get $clock_limits $name]} {
        dict set clock_limits $name $value
      }
    }
  }
  uplevel 1 [list bcs_sdc_set_max_transition {*}$args]
}

set ::clock_tree_built 1
read_sdc $::env(BCS_SDC)
set_propagated_clock [all_clocks]
if {[llength [all_clocks]] == 0} {
  stop "$::env(BCS_SDC) defines no clock"
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(BCS_SPEF)] && $::env(BCS_SPEF) ne ""} {
  if {![file exists $::env(BCS_SPEF)]} {
    stop "no file $::env(BCS_SPEF)"
  }
  read_spef $::env(BCS_SPEF)
  set parasitics "SPEF [file tail $::env(BCS_SPEF)]"
} elseif {$routed} {
  # Extraction fills the database only, so its SPEF is written and read back
  # for the timer.
  set scratch [file normalize [file join [file dirname [info script]] .. build own clock_slew]]
  file mkdir $scratch
  set spef [file join $scratch [file rootname [file tail $::env(BCS_DB)]]_${mode}_${corner}.spef]
  define_process_corner -ext_model_index 0 $kit/rcx_patterns.rules
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set parasitics "extracted from the routing"
} else {
  # Placement estimate, with the flow's M5 clock wire figure
  source $kit/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ------------------------------------------------------------------------------
# Clock network pins
# ------------------------------------------------------------------------------
set checked {tree 0 sink 0}
set worst {tree {0.0 ""} sink {0.0 ""}}
set over {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set slew [get_property $pin slew_max]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set kind tree
  if {$master in $macros || [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master]} {
    set kind sink
  }
  dict incr checked $kind
  if {$slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew [get_full_name $pin]]
  }

  # Limits at this pin
  set limit ""
  set source ""
  if {$corner eq $kit_limit_corner} {
    set limit $kit_limit_ps
    set source "kit"
  }
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {[dict exists $clock_limits $name] && ($limit eq "" || [dict get $clock_limits $name] < $limit)} {
      set limit [dict get $clock_limits $name]
      set source "SDC $name"
    }
  }
  if {$limit ne "" && $slew > $limit} {
    lappend over [list $slew [get_full_name $pin] $limit $source]
  }
}
if {[dict get $checked tree] + [dict get $checked sink] == 0} {
  stop "no pin of the clock network found"
}

# Every clock net must carry parasitics, or its slew is that of a bare pin.
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  puts $annotation
  stop "unparsed parasitic annotation report"
}
set bare {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ +(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {([llength $pin] == 1 && [sta::is_clock $pin]) || $name in $sources} {
    lappend bare $name
  }
}
if {[llength $bare] > 0} {
  stop "[llength $bare] clock network drivers have no parasitics: [join [lrange $bare 0 5] {, }]"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set limit_text [expr {$corner eq $kit_limit_corner ? "kit $kit_limit_ps ps" : "no kit limit"}]
if {[dict size $clock_limits] > 0} {
  append limit_text ", SDC clock path [join [lmap {name value} $clock_limits {format %s=%s $name $value}] {, }]"
} else {
  append limit_text ", SDC sets no clock path limit"
}
puts [format "clock-slew %-6s %-8s tree %5.1f ps at %s (%d pins), sinks %5.1f ps at %s (%d pins); %s; parasitics %s" \
  $mode $corner {*}[dict get $worst tree] [dict get $checked tree] {*}[dict get $worst sink] [dict get $checked sink] \
  $limit_text $parasitics]

set over [lsort -real -decreasing -index 0 $over]
if {[llength $over] > 0} {
  puts "FAIL clock-slew $mode $corner: [llength $over] pins over their limit"
}
foreach item [lrange $over 0 19] {
  lassign $item slew pin limit source
  if {[get_property [get_pins $pin] direction] eq "output"} {
    set place "output $pin"
  } else {
    set net [get_nets -of_objects [get_pins $pin]]
    set drivers [concat [lmap driver [get_pins -quiet -of_objects $net -filter "direction == output"] {get_full_name $driver}] \
                        [lmap port [get_ports -quiet -of_objects $net] {format "port %s" [get_full_name $port]}]]
    set place "$pin, driven by [join $drivers {, }]"
  }
  puts [format "FAIL clock-slew %s %s: %.1f ps at %s, over %s ps (%s)" $mode $corner $slew $place $limit $source]
}
if {[llength $over] > 0} {
  exit 1
}
puts "PASS clock-slew $mode $corner"
