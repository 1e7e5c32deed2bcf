# ==============================================================================
# flat_design.tcl : bcs_top with its four panels in one timer
# ==============================================================================

source [file join [file dirname [info script]] corner_libs.tcl]

# Netlists, one corner's Liberty and each level's parasitics, the panel's read
# under each instance. Returns the panel instances; stops with an error on a
# name of the parasitics that is not in the netlist or on a driver without
# parasitics, since either means a wrong file or instance path.
proc read_flat_design {kit corner top_netlist panel_netlist top_spef panel_spef} {
  foreach file [list $top_netlist $panel_netlist $top_spef $panel_spef] {
    if {![file exists $file]} {
      error "no file $file"
    }
  }
  read_corner_libs $kit $corner

  read_verilog $panel_netlist
  read_verilog $top_netlist
  if {![link_design bcs_top]} {
    error "bcs_top does not link"
  }

  set panels {}
  foreach cell [get_cells u_panel*] {
    if {[get_property $cell ref_name] eq "bcs_panel" && [get_property $cell is_hierarchical]} {
      lappend panels [get_full_name $cell]
    }
  }
  if {[lsort $panels] ne {u_panel0 u_panel1 u_panel2 u_panel3}} {
    error "bcs_top holds [llength $panels] hierarchical bcs_panel instances ([join $panels {, }]), not u_panel0 to u_panel3"
  }

  read_flat_parasitics $top_spef
  foreach panel $panels {
    read_flat_parasitics $panel_spef $panel
  }
  check_flat_annotation
  return $panels
}

proc read_flat_parasitics {file {path ""}} {
  sta::redirect_string_begin
  if {$path eq ""} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
  set messages [sta::redirect_string_end]
  set unmatched [regexp -all -inline -line {^Warning \d+: .* not found\.$} $messages]
  if {[llength $unmatched] > 0} {
    puts [join [lrange $unmatched 0 4] "\n"]
    error "[llength $unmatched] names of $file[expr {$path eq "" ? "" : " under $path"}] are not in the netlist"
  }
  puts -nonewline $messages
}

# Drivers of unloaded nets (unused SRAM outputs and inputs) have no
# parasitics in an estimate, and are let pass.
proc check_flat_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    puts $annotation
    error "unparsed parasitic annotation report"
  }
  set missing {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^ +(\S+)$} $line -> name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {[llength $driver] == 1} {
      set net [get_nets -quiet -of_objects $driver]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
      set driver [get_ports $name]
      set net [get_nets -quiet $name]
    } else {
      error "unannotated driver $name is not found"
    }
    if {[llength $net] == 0} {
      continue
    }
    set others [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength [lsearch -all -inline -not -exact $others $driver]] > 0} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] drivers with loads have no parasitics: [join [lrange $missing 0 7] {, }]"
  }
}

# The names of the driver pins met walking back from a pin towards its
# clock's port, nearest first. The walk ends where a net has no driver or
# several, and gives nothing back where a cell has several clock inputs.
proc clock_walk {pin} {
  set walk {}
  while {[llength $walk] < 500} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      return $walk
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return $walk
    }
    set driver [lindex $drivers 0]
    lappend walk [get_full_name $driver]
    set all_inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    set inputs {}
    foreach input $all_inputs {
      if {[llength [get_property $input clocks]] > 0} {
        lappend inputs $input
      }
    }

    # Between a divider register and the generated clock's pin the clock
    # travels as data: through a single-input cell, and from a register's
    # clock pin.
    if {[llength $inputs] == 0} {
      if {[llength $all_inputs] == 1} {
        set inputs $all_inputs
      } else {
        foreach input $all_inputs {
          if {[get_property $input is_register_clock]} {
            lappend inputs $input
          }
        }
      }
    }
    if {[llength $inputs] != 1} {
      return [expr {[llength $inputs] == 0 ? $walk : {}}]
    }
    set pin [lindex $inputs 0]
  }
  return {}
}

# Both clocks reach the panels from one buffer. Walking back from panel 0's
# clk pin and from the lane clock's source to the clk port, the last pin that
# the two walks share is that buffer's output. The OCV of the path up to it is
# common to both clocks and is returned with the pin's name. A walk that meets
# a cell with more than one clock input, or no shared pin, removes nothing.
# The lane clock's source cell is the divider's clock buffer in functional
# mode and the test clock multiplexer in shift mode, where test_mode selects
# the input from the clk chain: the walk goes on from its one input, or from
# the one input that carries a clock. Up to run R8 the walk stopped at the
# multiplexer, and shift mode removed no common path pessimism.
proc clock_split_pessimism {} {
  set panel_walk [clock_walk [get_pins u_panel0/clk]]
  set lane_source [get_property [get_clocks clk_lane] sources]
  set lane_cell [get_cells -of_objects $lane_source]
  set lane_inputs [get_pins -of_objects $lane_cell -filter "direction == input"]
  set clocked {}
  foreach input $lane_inputs {
    if {[llength [get_property $input clocks]] > 0} {
      lappend clocked $input
    }
  }
  set lane_walk [list [get_full_name $lane_source]]
  if {[llength $lane_inputs] == 1} {
    set lane_walk [concat $lane_walk [clock_walk [lindex $lane_inputs 0]]]
  } elseif {[llength $clocked] == 1} {
    set lane_walk [concat $lane_walk [clock_walk [lindex $clocked 0]]]
  }
  set split ""
  foreach name [lreverse $panel_walk] {
    if {$name ni $lane_walk} {
      break
    }
    set split $name
  }
  if {$split eq ""} {
    return [list 0.0 ""]
  }
  set pin [get_pins $split]
  set common [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
  return [list $common $split]
}
