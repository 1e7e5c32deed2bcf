# ==============================================================================
# run_record.tcl : run record excerpts from the sign-off run
# ==============================================================================
# One job a session, named by BCS_RECORD_JOB, with BCS_ROOT, PLATFORM_DIR and
# BCS_RECORD_DIR (intermediate files) in the environment:
#   sta:      holds LEVEL MODE, flat MODE CORNER, write LEVEL FILE
#   openroad: cells LEVEL
# BCS_SIGNOFF_DIR and BCS_FLOW_DIR default to build/signoff and build/flow.
# BCS_SIGNOFF_PANEL, BCS_SIGNOFF_TOP and BCS_PANEL_VIEWS default to the
# levels' folders in them. BCS_ECO_PANEL and BCS_ECO_TOP name the ECO levels'
# folders, whose final database is counted after the frozen stages.

proc stop {message} {
  puts "ERROR run-record: $message"
  exit 1
}

foreach name {BCS_RECORD_JOB BCS_ROOT PLATFORM_DIR BCS_RECORD_DIR} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set job     $::env(BCS_RECORD_JOB)
set root    $::env(BCS_ROOT)
set kit     $::env(PLATFORM_DIR)
set records $::env(BCS_RECORD_DIR)
set signoff [expr {[info exists ::env(BCS_SIGNOFF_DIR)] ? $::env(BCS_SIGNOFF_DIR) : "$root/build/signoff"}]
set flow    [expr {[info exists ::env(BCS_FLOW_DIR)] ? $::env(BCS_FLOW_DIR) : "$root/build/flow"}]
set step    [lindex $job 0]
set spef_corner {slow SS typical TT fast FF}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set runs [dict create \
  bcs_panel [setting BCS_SIGNOFF_PANEL $signoff/bcs_panel] \
  bcs_top   [setting BCS_SIGNOFF_TOP $signoff/bcs_top]]
set panel_views [setting BCS_PANEL_VIEWS $flow/bcs_panel/abstract]
set eco_levels [dict create \
  bcs_panel [setting BCS_ECO_PANEL ""] \
  bcs_top   [setting BCS_ECO_TOP ""]]

# A path as the record shows it, from the checkout's root
proc shown {path} {
  if {[string first $::root/ $path] == 0} {
    return [string range $path [string length $::root/] end]
  }
  return $path
}

proc need_file {file} {
  if {![file isfile $file]} {
    stop "no file $file"
  }
  return $file
}

# Intermediate files hold one Tcl list a line and end with "done".
proc open_result {name} {
  set ::result_file [file join $::records $name.txt]
  file delete -force $::result_file
  set ::result [open $::result_file.part w]
}
proc emit {args} {
  puts $::result $args
}
proc close_result {} {
  puts $::result done
  close $::result
  file rename -force $::result_file.part $::result_file
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# ------------------------------------------------------------------------------
# Flat timing and hold cell sessions
# ------------------------------------------------------------------------------
# Worst paths of one check type in the flat session. The points come from the
# timer's text report with input pins, which holds the launch clock pin and
# gives times to 0.001 ps; each path is matched to its path end by end point
# and slack. The dominant stage runs from a cell's input (a register's clock
# pin) to the next cell's input, so it holds the cell and the wire it drives.
proc worst_paths {side count} {
  set ends {}
  foreach end [lrange [find_timing_paths -path_delay $side -group_path_count $count -sort_by_slack] 0 [expr {$count - 1}]] {
    set launch [get_property $end startpoint_clock]
    set capture [$end target_clk]
    lappend ends [list [get_full_name [$end pin]] [get_property $end slack] [get_full_name [get_property $end startpoint]] \
      [expr {$launch in {NULL ""} ? "-" : [get_name $launch]}] [expr {$capture in {NULL ""} ? "-" : [get_name $capture]}]]
  }
  if {[llength $ends] == 0} {
    stop "no $side paths"
  }

  # Points of each reported path by its end point
  sta::redirect_string_begin
  report_checks -path_delay $side -group_path_count $count -sort_by_slack -format full -digits 3 \
    -fields {input_pin} -no_line_splits
  set lines [split [sta::redirect_string_end] \n]
  set at 0
  while {$at < [llength $lines]} {
    while {$at < [llength $lines] && ![string match "Startpoint: *" [lindex $lines $at]]} {
      incr at
    }
    if {$at >= [llength $lines]} {
      break
    }
    while {$at < [llength $lines] && ![regexp {^-+$} [lindex $lines $at]]} {
      incr at
    }
    set points {}
    for {incr at} {$at < [llength $lines]} {incr at} {
      set line [lindex $lines $at]
      if {[regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)$} $line -> time pin master]} {
        lappend points [list $time $pin $master]
      } elseif {[regexp {^\s+-?[\d.]+\s+data arrival time$} $line]} {
        break
      } elseif {![regexp {^\s*-?[\d.]+\s+-?[\d.]+\s+([\^v]\s+)?[a-z][a-z_0-9 ]*(\([a-z ]+\))?$} $line]} {
        stop "unparsed line of the $side path report: $line"
      }
    }
    while {$at < [llength $lines] && ![regexp {^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$} [lindex $lines $at] -> slack]} {
      incr at
    }
    if {$at >= [llength $lines] || [llength $points] < 2} {
      stop "unparsed $side path report"
    }
    set reported([lindex $points end 1]) [list $slack $points]
    incr at
  }

  set rank 0
  foreach end $ends {
    lassign $end end_pin end_slack start launch capture
    if {![info exists reported($end_pin)] || abs([lindex $reported($end_pin) 0] - $end_slack) > 0.002} {
      stop "the $side path report does not match the path to $end_pin"
    }
    set points [lindex $reported($end_pin) 1]
    set stage {"" "" -1}
    for {set index 0} {$index + 1 < [llength $points]} {incr index} {
      lassign [lindex $points $index] time pin master
      if {$master in {in out} || [lindex $points $index+1 2] in {in out}
          || [file dirname [lindex $points $index+1 1]] ne [file dirname $pin]} {
        continue
      }
      set far [lindex $points [expr {min($index + 2, [llength $points] - 1)}]]
      set delay [expr {[lindex $far 0] - $time}]
      if {$delay > [lindex $stage 2]} {
        set stage [list [file dirname $pin] $master $delay]
      }
    }
    if {[lindex $stage 0] eq ""} {
      stop "no cell stage on the $side path to $end_pin"
    }
    emit path $side [incr rank] [format %.1f $end_slack] $start $end_pin $launch $capture \
      {*}[lrange $stage 0 1] [format %.1f [lindex $stage 2]]
  }
}

# Start and end kinds of a hold path, for its cause
proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set master [get_property [$pin instance] ref_name]
  if {[string match fakeram* $master]} {
    return sram
  }
  if {$master eq "bcs_panel"} {
    return panel
  }
  return cell
}

# Registers, latches and macros end a walk through the logic.
proc stops_walk {cell} {
  set master [get_property $cell ref_name]
  expr {$master eq "bcs_panel" || [string match fakeram* $master]
        || [llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]] > 0}
}

# Cells in the logic cone of a panel pin: back from each input pin and on
# from each output pin, through cells that are neither registers nor macros.
proc panel_cone {} {
  set cone [dict create]
  set todo {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] ne "bcs_panel"} {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      set direction [get_property $pin direction]
      if {$direction in {input output}} {
        lappend todo [list $pin [expr {$direction eq "input" ? "output" : "input"}]]
      }
    }
  }
  while {[llength $todo] > 0} {
    set todo [lassign $todo item]
    lassign $item pin toward
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      continue
    }
    foreach other [get_pins -quiet -of_objects $net -filter "direction == $toward"] {
      set cell [get_cells -of_objects $other]
      set name [get_full_name $cell]
      if {[dict exists $cone $name] || [stops_walk $cell]} {
        continue
      }
      dict set cone $name 1
      foreach next [get_pins -of_objects $cell -filter "direction == [expr {$toward eq "output" ? "input" : "output"}]"] {
        lappend todo [list $next $toward]
      }
    }
  }
  return $cone
}

if {$step in {holds flat}} {
  if {$step eq "holds"} {
    lassign $job step level mode
    set corner fast
    set name ${level}_${mode}_holds
  } else {
    lassign $job step mode corner
    set level bcs_top
    set name flat_${mode}_$corner
  }
  if {$level ni {bcs_panel bcs_top} || $mode ni {func shift} || $corner ni {slow fast}} {
    stop "bad job $job"
  }
  suppress_msg 1212
  source $root/flow/scripts/flat_design.tcl
  set suffix [dict get $spef_corner $corner]
  set sdc [need_file $root/constraints/${level}_$mode.sdc]
  set top_netlist [need_file [dict get $runs $level]/layout/final.v]
  set top_spef [need_file [dict get $runs $level]/parasitics/$suffix.spef]
  open_result $name

  # Netlist, libraries and parasitics
  if {$step eq "flat"} {
    set panel_netlist [need_file [dict get $runs bcs_panel]/layout/final.v]
    set panel_spef [need_file [dict get $runs bcs_panel]/parasitics/$suffix.spef]
    if {[catch {read_flat_design $kit $corner $top_netlist $panel_netlist $top_spef $panel_spef} message]} {
      stop $message
    }
    emit source $top_netlist $top_spef $panel_netlist $panel_spef $sdc
  } else {
    if {[catch {read_corner_libs $kit $corner} message]} {
      stop $message
    }
    set sources [list $top_netlist $top_spef $sdc]
    if {$level eq "bcs_top"} {
      set view [need_file $panel_views/bcs_panel_$corner.lib]
      read_liberty $view
      lappend sources $view
    }
    read_verilog $top_netlist
    if {![link_design $level]} {
      stop "$level does not link"
    }
    if {[catch {read_flat_parasitics $top_spef; check_flat_annotation} message]} {
      stop $message
    }
    emit source {*}$sources
  }

  # Constraints, read as in sta_flat.tcl. They set the 5% OCV derates.
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # The flat check cuts the scan paths in functional mode, where scan_en holds
  # every scan flop on D, and so does its section here.
  if {$step eq "flat" && $mode eq "func"} {
    set_false_path -to [get_pins -hierarchical */SI]
  }

  if {$step eq "flat"} {
    set side [expr {$corner eq "slow" ? "max" : "min"}]
    emit worst $side [format %.1f [worst_slack -$side]]
    worst_paths $side 5
    close_result
    exit 0
  }

  # Each hold cell by the worst hold path through its output, and whether the
  # cell lies in the logic cone of a panel pin
  set cone [expr {$level eq "bcs_top" ? [panel_cone] : [dict create]}]
  set holds 0
  foreach cell [get_cells *] {
    if {![regexp {(^|/)hold\d+$} [get_full_name $cell]]} {
      continue
    }
    incr holds
    set master [get_property $cell ref_name]
    set touches [dict exists $cone [get_full_name $cell]]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $output] != 1} {
      stop "hold cell [get_full_name $cell] ($master) has [llength $output] outputs"
    }
    set ends [find_timing_paths -path_delay min -through $output -sort_by_slack]
    if {[llength $ends] == 0} {
      emit hold [get_full_name $cell] $master - - - - - - - $touches
      continue
    }
    set end [lindex $ends 0]
    set start [get_property $end startpoint]
    set launch [get_property $end startpoint_clock]
    set capture [$end target_clk]
    emit hold [get_full_name $cell] $master [ps [$end slack]] \
      [get_full_name $start] [get_full_name [$end pin]] [pin_kind $start] [pin_kind [$end pin]] \
      [expr {$launch eq "NULL" || $launch eq "" ? "-" : [get_name $launch]}] \
      [expr {$capture eq "NULL" || $capture eq "" ? "-" : [get_name $capture]}] $touches
  }
  emit holds $holds
  emit cone [dict size $cone]
  close_result
  exit 0
}

# ------------------------------------------------------------------------------
# Cell classes of each stage database
# ------------------------------------------------------------------------------
# Classes go by master and instance name, the first that matches: physical
# only, macros, hold repair, the top's scan delay on the lane divider, repair
# buffers and port buffers, cells that drive a clock net, and the rest, which
# must already be in the placed database. On the ECO's final database (stage
# eco_final), logic cells that the placed database lacks are the ECO's own.
set stages {3_3_place 4_1_cts 4_2_cts_repair 5_1_grt 5_2_route 5_3_eco 6_final}
set classes {logic hold scan_delay clock repeater physical macro}

proc cell_class {inst} {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isFiller] || $type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    return physical
  }
  if {[$master isBlock]} {
    return macro
  }
  set leaf [lindex [split [$inst getName] /] end]
  if {[regexp {^hold\d+$} $leaf]} {
    return hold
  }
  if {[regexp {^divider_scan(_delay_\d+)?$} $leaf]} {
    return scan_delay
  }
  if {[regexp {^(input|output|place|wire|load_slew|rebuffer|clone|split|max_cap|max_length|fanout|port_buffer_)\d*} $leaf]} {
    return repeater
  }
  if {[regexp {^(clkbuf_|clknet_|clk_|lane_delay_)} $leaf]} {
    return clock
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return clock
    }
  }
  return logic
}

if {$step eq "cells"} {
  lassign $job step level
  if {$level ni {bcs_panel bcs_top}} {
    stop "bad job $job"
  }
  set eco [dict get $eco_levels $level]
  if {$eco ne ""} {
    lappend stages eco_final
    lappend classes eco
  }
  open_result ${level}_cells
  set previous 0
  foreach stage $stages {
    set file [expr {$stage eq "eco_final" ? "$eco/6_final.odb" : "$flow/$level/$stage.odb"}]
    if {![file isfile $file]} {
      if {$stage in {3_3_place 6_final eco_final}} {
        stop "no file $file"
      }
      emit missing $stage
      continue
    }
    if {[file mtime $file] < $previous} {
      stop "$file is older than the stage before it, so it is left from an earlier run"
    }
    set previous [file mtime $file]

    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $file} message] || [$db getChip] eq "NULL"} {
      stop "cannot read $file: $message"
    }
    foreach class $classes {
      set count($class) 0
    }
    set masters [dict create]
    set new {}
    foreach inst [[[$db getChip] getBlock] getInsts] {
      set class [cell_class $inst]
      if {$class eq "logic" && $stage eq "eco_final" && ![info exists placed_logic([$inst getName])]} {
        set class eco
      }
      incr count($class)
      if {$class eq "hold"} {
        dict incr masters [[$inst getMaster] getName]
      }
      if {$class eq "logic"} {
        if {$stage eq "3_3_place"} {
          set placed_logic([$inst getName]) 1
        } elseif {![info exists placed_logic([$inst getName])]} {
          lappend new "[$inst getName] ([[$inst getMaster] getName])"
        }
      }
    }
    odb::dbDatabase_destroy $db
    if {[llength $new] > 0} {
      stop "$stage holds [llength $new] cells of no known class that the placed database lacks: [join [lrange $new 0 7] {, }]"
    }
    emit stage $stage [clock format [file mtime $file] -format {%Y-%m-%d %H:%M}]
    foreach class $classes {
      emit count $stage $class $count($class)
    }
    dict for {master number} $masters {
      emit hold_master $stage $master $number
    }
  }
  close_result
  exit 0
}

if {$step ne "write"} {
  stop "bad job $job"
}

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------
lassign $job step level record
if {$level ni {bcs_panel bcs_top} || $record eq ""} {
  stop "bad job $job"
}
package require json

# Intermediate files, every line of a known kind
proc read_result {name kinds} {
  set file [file join $::records $name.txt]
  if {![file isfile $file]} {
    stop "no file $file: its session failed or did not run"
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $lines end] ne "done"} {
    stop "$file is incomplete"
  }
  set entries {}
  foreach line [lrange $lines 0 end-1] {
    if {[catch {lindex $line 0} kind] || $kind ni $kinds} {
      stop "unparsed line in $file: $line"
    }
    lappend entries $line
  }
  return $entries
}

# reStructuredText list table, the first row as header
proc table {widths rows} {
  set text ".. list-table::\n   :header-rows: 1\n   :widths: $widths\n\n"
  foreach row $rows {
    set mark "*"
    foreach cell $row {
      append text "   $mark - $cell\n"
      set mark " "
    }
  }
  return $text
}
proc literal {name} {
  return "``$name``"
}
proc grouped {number} {
  regsub -all {\d(?=(\d{3})+$)} $number {&,} number
  return $number
}

# Sign-off report
set run [dict get $runs $level]
set eco [dict get $eco_levels $level]
set final_stage [expr {$eco eq "" ? "6_final" : "eco_final"}]
set report_file [need_file $run/report.json]
set channel [open $report_file]
if {[catch {json::json2dict [read $channel]} report]} {
  stop "unparsed $report_file"
}
close $channel
foreach key {name verdict version checks figures} {
  if {![dict exists $report $key]} {
    stop "$report_file has no $key"
  }
}
set figures [dict get $report figures]
set statuses [dict create]
dict for {check entry} [dict get $report checks] {
  if {![dict exists $entry status]} {
    stop "check $check of $report_file has no status"
  }
  dict incr statuses [dict get $entry status]
}
set status_text [join [lmap {status number} $statuses {format "%d %s" $number $status}] ", "]
set run_folder [file tail [file dirname [file normalize $report_file]]]

set text ".. [string repeat = 75]\n"
append text ".. [file tail $record] : generated timing and cell record of $level\n"
append text ".. [string repeat = 75]\n"
append text ".. Written by scripts/run_record.tcl (make run-record). Edits are lost\n"
append text ".. when it runs again.\n\n"
set title "Run Record Excerpt: [dict get $report name]"
append text "[string repeat = [string length $title]]\n$title\n[string repeat = [string length $title]]\n\n"

append text "1 Source Run\n============\n\n"
append text "The figures below were generated by scripts/run_record.tcl from the sign-off\n"
append text "run in [shown $run] (folder $run_folder), whose report gives the verdict\n"
append text "[dict get $report verdict] for [dict get $report name] with its checks at $status_text (report version\n"
append text "[dict get $report version]), and from the stage databases in [shown $flow/$level]"
if {$eco ne ""} {
  append text "\nand the ECO's final database [shown $eco/6_final.odb]"
}
append text ".\n\n"

# Path report of sign-off: report_checks -format full_clock_expanded in ns,
# five paths a path group. Every line must be of a known kind, and every path
# block complete. A group with fewer than five paths is taken as a cut report.
set point_texts {^(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((ideal|propagated)\)|(input|output) external delay|(inter-)?clock uncertainty|clock reconvergence pessimism|(library|clock gating) (setup|hold) time|time borrowed from endpoint|time given to startpoint)$}
set number {-?\d+\.\d+}

proc report_paths {file side} {
  global number point_texts
  set channel [open [need_file $file]]
  set lines [split [read $channel] \n]
  close $channel
  set paths {}
  set state idle
  set line_number 0
  foreach line $lines {
    incr line_number
    set where "line $line_number of $file"
    switch $state {
      idle - borrow {
        if {[regexp {^Startpoint: (\S+)} $line -> start_name]} {
          set path [dict create start_name $start_name]
          set points {}
          set launch ""
          set capture ""
          set state header
        } elseif {$line eq "" || [regexp {^-+$} $line]} {
        } elseif {$state eq "idle" && $line eq "Time Borrowing Information" && [llength $paths] > 0} {
          set state borrow
        } elseif {$state eq "borrow" && [regexp "^\[a-z_0-9' \]+\\s+$number\$" $line]} {
        } else {
          stop "unparsed $where: $line"
        }
      }
      header {
        if {[regexp {^Path Group: (\S+)$} $line -> group]} {
          dict set path group $group
        } elseif {[regexp {^Path Type: (max|min)$} $line -> type]} {
          if {$type ne $side} {
            stop "path type $type, not $side, at $where"
          }
        } elseif {[regexp {^-+$} $line]} {
          if {![dict exists $path group]} {
            stop "path without a group before $where"
          }
          set state arrival
        } elseif {!([regexp {^Endpoint: \S+} $line] || [regexp {^\s+\(.*\)$} $line] || $line eq ""
                    || [regexp {^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$} $line])} {
          stop "unparsed $where: $line"
        }
      }
      arrival - required {
        if {[regexp "^\\s*(\\d+)\\s+$number\\s+$number\\s+($number)\\s+($number) \[\\^v\] (\\S+) \\((\\S+)\\)\$" $line -> - delay time pin master]} {
          if {$state eq "arrival"} {
            lappend points [list 1 $delay $time $pin $master]
          }
        } elseif {[regexp "^\\s*$number\\s+($number)\\s+($number) \[\\^v\] (\\S+) \\((\\S+)\\)\$" $line -> delay time pin master]} {
          if {$state eq "arrival"} {
            lappend points [list 0 $delay $time $pin $master]
          }
        } elseif {[regexp "^\\s*$number\\s+($number)( \[\\^v\])? +(.+)\$" $line -> time - text] && [regexp $point_texts $text]} {
          if {[regexp {^clock (\S+) \((rise|fall) edge\)$} $text -> clock]} {
            if {$state eq "arrival" && $launch eq ""} {
              set launch $clock
            } elseif {$state eq "required" && $capture eq ""} {
              set capture $clock
            }
          }
        } elseif {$state eq "arrival" && [regexp "^\\s*($number)\\s+data arrival time\$" $line -> arrival]} {
          dict set path arrival $arrival
          set state required
        } elseif {$state eq "required" && [regexp "^\\s*($number)\\s+data required time\$" $line -> required]} {
          dict set path required $required
          set state summary
        } elseif {!($state eq "required" && $line eq "")} {
          stop "unparsed $where: $line"
        }
      }
      summary {
        if {[regexp "^\\s*($number)\\s+slack \\((MET|VIOLATED)\\)\$" $line -> slack]} {
          set check [expr {$side eq "max" ? [dict get $path required] - [dict get $path arrival]
                                          : [dict get $path arrival] - [dict get $path required]}]
          if {abs($check - $slack) > 0.00015} {
            stop "slack $slack at $where is not required less arrival time"
          }

          # The data path starts at the launch pin: the start point's input port,
          # or else the clock pin of the start point's instance. A clock made by
          # a divider register passes another register's clock pin before it.
          set first -1
          set index 0
          foreach point $points {
            lassign $point driver - - pin master
            if {($master eq "in" && $pin eq [dict get $path start_name])
                || (!$driver && [file dirname $pin] eq [dict get $path start_name])} {
              set first $index
            }
            incr index
          }
          if {$launch eq "" || $capture eq "" || $first < 0 || $first + 1 >= [llength $points]} {
            stop "path block ending at $where has no launch clock, capture clock or data path"
          }
          set data [lrange $points $first end]
          set stage {}
          foreach point $data {
            lassign $point driver delay time pin master
            if {$driver && $master ni {in out} && ($stage eq "" || $delay > [lindex $stage 2])} {
              set stage [list [file dirname $pin] $master $delay]
            }
          }
          if {$stage eq ""} {
            stop "no cell on the data path of the block ending at $where"
          }
          lappend paths [list [expr {$slack * 1000.0}] [lindex $data 0 3] [lindex $data end 3] $launch $capture \
            [lindex $stage 0] [lindex $stage 1] [expr {[lindex $stage 2] * 1000.0}] [dict get $path group]]
          set state idle
        } elseif {!($line eq "" || [regexp {^-+$} $line] || [regexp "^\\s*$number\\s+data (required|arrival) time\$" $line])} {
          stop "unparsed $where: $line"
        }
      }
    }
  }
  if {$state ni {idle borrow}} {
    stop "$file ends inside a path block"
  }
  if {[llength $paths] == 0} {
    stop "$file holds no path"
  }
  foreach path $paths {
    dict incr groups [lindex $path end]
  }
  dict for {group count} $groups {
    if {$count != 5} {
      stop "$file holds $count paths of group $group, not 5"
    }
  }
  return [lsort -real -index 0 $paths]
}

# Timing of each mode
set timing_rows [list [list Mode Check "Path report (ps)" "report.json (ps)" Difference]]
set path_text ""
set section 1
foreach mode {func shift} {
  foreach {check side kit_corner} {setup max SS hold min FF} {
    set file $run/timing/$mode/$kit_corner/$check.rpt
    set paths [report_paths $file $side]
    set key ${check}_slack_${mode}_${kit_corner}_ns
    if {![dict exists $figures $key]} {
      stop "$report_file has no figure $key"
    }
    set worst [lindex $paths 0 0]
    set figure [expr {[dict get $figures $key] * 1000.0}]
    if {abs($worst - $figure) > 0.1} {
      stop [format "worst %s slack %.1f ps of %s differs from %s, %.3f ps, by more than 0.1 ps" $check $worst $file $key $figure]
    }
    lappend timing_rows [list $mode "$check at $kit_corner" [format %.1f $worst] [format %.3f $figure] \
      [format %.2f [expr {$worst - $figure}]]]

    set rows [list [list "Slack (ps)" "Start point" "End point" "Clocks" "Dominant stage" "Stage delay (ps)"]]
    foreach path [lrange $paths 0 4] {
      lassign $path slack start end launch capture instance master delay
      lappend rows [list [format %.1f $slack] [literal $start] [literal $end] "$launch to $capture" \
        "[literal $instance] ([literal $master])" [format %.1f $delay]]
    }
    set heading "2.[incr section] [string totitle $check] at $kit_corner, $mode"
    append path_text "$heading\n[string repeat - [string length $heading]]\n\n"
    append path_text "The following table gives the five worst $check paths of mode $mode at $kit_corner\n"
    append path_text "from timing/$mode/$kit_corner/$check.rpt.\n\n"
    append path_text "[table {8 26 26 10 22 8} $rows]\n"
  }
}

append text "2 Timing\n========\n\n"
append text "The paths below are read from sign-off's own path reports in\n"
append text "[shown $run]/timing/MODE/CORNER (setup.rpt and hold.rpt, five paths\n"
append text "of each path group), so they are the paths that sign-off timed. Setup is\n"
append text "taken at SS and hold at FF, and the paths of all groups are ranked by slack.\n"
append text "The start point is the launching register's clock pin or the input port,\n"
append text "and the end point the last pin of the data path.\n\n"
append text "The dominant stage of a path is the data-path cell whose output line in the\n"
append text "report has the largest Delay increment. The report prints no input pins, so\n"
append text "this increment holds the wire into the cell as well as the cell's arc, and\n"
append text "for the launching register it is the clock-to-output delay. Ports are not\n"
append text "stages.\n\n"
append text "2.1 Worst Slack\n---------------\n\n"
append text "The worst slack of each report must equal the figure of the same mode and\n"
append text "corner in report.json within 0.1 ps, or no record is written. The following\n"
append text "table compares them.\n\n"
append text "[table {10 20 20 20 20} $timing_rows]\n"
append text $path_text

# Hold cells by cause
set cause_names {sram "SRAM input pins" panel "Panel pins" port "Level ports" crossing "Clock crossings" other Other none "No timed path"}
if {$level eq "bcs_top"} {
  set causes {sram panel port crossing other none}
} else {
  set causes {sram port crossing other none}
}
foreach cause $causes {
  set cause_count($cause) 0
  set scan_count($cause) 0
}
foreach mode {func shift} {
  foreach entry [read_result ${level}_${mode}_holds {source hold holds cone}] {
    switch [lindex $entry 0] {
      hold {
        lappend holds($mode) [lrange $entry 1 end]
      }
      holds {
        set hold_total($mode) [lindex $entry 1]
      }
      cone {
        set cone_size($mode) [lindex $entry 1]
      }
    }
  }
  if {![info exists holds($mode)] || ![info exists hold_total($mode)] || ![info exists cone_size($mode)]
      || [llength $holds($mode)] != $hold_total($mode)} {
    stop "hold cells of mode $mode are incomplete"
  }
  foreach entry $holds($mode) {
    set name [lindex $entry 0]
    set slack [lindex $entry 2]
    if {$slack eq "-"} {
      if {![info exists worst_hold($name)]} {
        set worst_hold($name) [concat $entry $mode]
      }
    } elseif {![info exists worst_hold($name)] || [lindex $worst_hold($name) 2] eq "-"
              || $slack < [lindex $worst_hold($name) 2]} {
      set worst_hold($name) [concat $entry $mode]
    }
  }
}
set touching 0
foreach name [array names worst_hold] {
  lassign $worst_hold($name) - master slack start end start_kind end_kind launch capture touches mode
  incr touching $touches
  if {$slack eq "-"} {
    set cause none
  } elseif {$end_kind eq "sram"} {
    set cause sram
  } elseif {$level eq "bcs_top" && "panel" in [list $start_kind $end_kind]} {
    set cause panel
  } elseif {"port" in [list $start_kind $end_kind]} {
    set cause port
  } elseif {$launch ne $capture} {
    set cause crossing
  } else {
    set cause other
  }
  if {$cause eq "panel" && !$touches} {
    stop "hold cell $name has its worst path at a panel pin but is not in the logic of any panel pin"
  }
  incr cause_count($cause)
  if {[string match */SI $end]} {
    incr scan_count($cause)
  }
  if {$cause ne "none"} {
    set pair "$launch to $capture"
    dict incr pairs($cause) $pair
    if {![info exists cause_worst($cause)] || $slack < [lindex $cause_worst($cause) 0]} {
      set cause_worst($cause) [list $slack $name $start $end $mode]
    }
  }
}
set hold_rows [list [list Cause Cells "On scan inputs" "Clocks (cells)" "Worst slack (ps)" "Its path"]]
foreach cause $causes {
  set clocks {}
  if {[info exists pairs($cause)]} {
    foreach pair [lsort -stride 2 -index 1 -integer -decreasing $pairs($cause)] {
      lappend clocks $pair
    }
    set clocks [lmap {pair number} $clocks {format "%s (%s)" $pair [grouped $number]}]
  }
  if {[info exists cause_worst($cause)]} {
    lassign $cause_worst($cause) slack name start end mode
    set example "[literal $start] to [literal $end] through [literal $name], $mode"
  } else {
    set slack -
    set example -
  }
  lappend hold_rows [list [dict get $cause_names $cause] [grouped $cause_count($cause)] [grouped $scan_count($cause)] \
    [expr {[llength $clocks] ? [join $clocks ", "] : "-"}] $slack $example]
}
set hold_count [array size worst_hold]

append text "3 Hold Cells by Cause\n=====================\n\n"
append text "Hold repair names its cells hold followed by a number. Each such cell of the\n"
append text "final netlist is given the worst hold path through its output at FF, in\n"
append text "either mode, from an sta session per mode that reads the final netlist,\n"
append text "FF.spef and the mode's constraints"
if {$level eq "bcs_top"} {
  append text ", with the panel timed by its FF view\n"
  append text "([shown $panel_views]/bcs_panel_fast.lib)"
}
append text ". Its cause is the first of\n"
append text "the following that the path meets: an end point on an SRAM input pin,"
if {$level eq "bcs_top"} {
  append text " a start or\nend point on a pin of a panel instance (u_panel0 to u_panel3, master\n"
  append text "bcs_panel), a start or end point at a port of the top,"
} else {
  append text " a start\nor end point at a port of the panel,"
}
append text " launch and capture on\ndifferent clocks, or none of these.\n"
if {$level eq "bcs_top"} {
  append text "\nThe panel class is checked on the netlist as well. The logic cone of every\n"
  append text "panel pin is walked back from each input pin and on from each output pin\n"
  append text "through cells that are neither registers nor macros, and a hold cell of\n"
  append text "the panel class must lie in such a cone. The cones hold $cone_size(func) cells, and\n"
  append text "[grouped $touching] of the hold cells are among them.\n"
}
append text "\nThese sessions read the constraints outside sign-off, and in mode shift\n"
append text "their slacks are known to differ from sign-off's (the forwarded clock's\n"
append text "latency among them). The slacks below rank the paths and are not sign-off's\n"
append text "figures. A cell is counted on scan inputs where that path ends at a scan\n"
append text "flop's SI pin.\n"
append text "The following table gives the [grouped $hold_count] hold cells by cause.\n\n"
append text "[table {14 8 8 24 10 36} $hold_rows]\n"

# Cell count of each stage
set entries [read_result ${level}_cells {stage count hold_master missing}]
set stage_list {}
set hold_masters {}
foreach entry $entries {
  switch [lindex $entry 0] {
    stage {
      lappend stage_list [lindex $entry 1]
    }
    count {
      set cells([lindex $entry 1],[lindex $entry 2]) [lindex $entry 3]
    }
    hold_master {
      if {[lindex $entry 1] eq $final_stage} {
        lappend hold_masters "[literal [lindex $entry 2]] [grouped [lindex $entry 3]]"
      }
    }
  }
}
if {[lindex $stage_list 0] ne "3_3_place" || [lindex $stage_list end] ne $final_stage} {
  stop "the cell count lacks the placed or the final database"
}
set cell_classes {logic "Logic (synthesis, scan, ties)" hold "Hold cells (hold repair)" scan_delay "Scan delay at the lane divider"
  clock "Clock tree" repeater "Repeaters and port buffers"}
if {$eco ne ""} {
  lappend cell_classes eco "ECO logic (not in the placed database)"
}
foreach stage $stage_list {
  set total($stage) 0
  foreach {class label} $cell_classes {
    incr total($stage) $cells($stage,$class)
  }
}
set final_total $total($final_stage)
set final_file [expr {$eco eq "" ? "6_final.odb" : "[shown $eco]/6_final.odb"}]
set final_name [expr {$eco eq "" ? "6_final" : "the ECO's final database"}]
if {![dict exists $figures placed_cells] || [dict get $figures placed_cells] != $final_total} {
  stop "$final_file holds $final_total cells, sign-off's report [expr {[dict exists $figures placed_cells] ? [dict get $figures placed_cells] : "none"}], so the database is not the one that was signed off"
}
if {$cells($final_stage,hold) != $hold_count} {
  stop "$final_file holds $cells($final_stage,hold) hold cells and the final netlist $hold_count"
}

set header [list Class]
foreach stage $stage_list {
  lappend header $stage
}
lappend header "Growth"
set count_rows [list $header]
set growth {}
foreach {class label} [concat $cell_classes {total "Cells" physical "Taps and fill" macro "Macros"}] {
  set row [list $label]
  foreach stage $stage_list {
    lappend row [grouped [expr {$class eq "total" ? $total($stage) : $cells($stage,$class)}]]
  }
  set first [expr {$class eq "total" ? $total(3_3_place) : $cells(3_3_place,$class)}]
  set last [expr {$class eq "total" ? $total($final_stage) : $cells($final_stage,$class)}]
  set difference [expr {$last - $first}]
  lappend row [expr {$difference > 0 ? "+[grouped $difference]" : [grouped $difference]}]
  lappend count_rows $row
  if {$class in {hold scan_delay clock repeater logic eco} && $difference != 0} {
    lappend growth [list $difference [string tolower $label]]
  }
}
set growth [lsort -index 0 -integer -decreasing $growth]
set growth_text [join [lmap item $growth {
  format "%s %s%s" [lindex $item 1] [expr {[lindex $item 0] > 0 ? "+" : ""}] [grouped [lindex $item 0]]}] ", "]

append text "4 Cells by Stage\n================\n\n"
append text "Cells are counted on each stage database in [shown $flow/$level]"
if {$eco ne ""} {
  append text ",\nthen on the ECO's final database (stage eco_final),"
}
append text " by master and\n"
append text "instance name, in this order: taps and fill (TAPCELL, FILLER, DECAP, end\n"
append text "caps), macros, hold cells (hold repair), the lane divider's scan delay\n"
append text "buffers (divider_scan), repeaters and port buffers (input, output, place,\n"
append text "wire, load_slew, rebuffer, clone, split and port_buffer), the clock tree\n"
append text "(CTS names and every other cell that drives a clock net, clock gates among\n"
append text "them), and logic. Every logic cell of a later stage is also in the placed\n"
if {$eco ne ""} {
  append text "database, except the cells that the ECO added, which are counted as ECO\n"
  append text "logic. The cell total leaves out taps, fill and macros, as sign-off's\n"
} else {
  append text "database. The cell total leaves out taps, fill and macros, as sign-off's\n"
}
append text "placed count does, and is [grouped $final_total] on $final_name as in its report.\n"
append text "The following table gives the count of each class.\n\n"
append text "[table [join [concat 24 [lrepeat [llength $stage_list] 9] 8]] $count_rows]\n"
append text "From placement to the final database the level grows from\n"
append text "[grouped $total(3_3_place)] to [grouped $final_total] cells, and the change is made of $growth_text.\n"
append text "The hold cells of $final_name are [expr {[llength $hold_masters] ? [join $hold_masters ", "] : "none"}].\n\n"

# Flat timing of the top
if {$level eq "bcs_top" && [info exists ::env(BCS_RECORD_FLAT)] && $::env(BCS_RECORD_FLAT)} {
  append text "5 Flat Timing\n=============\n\n"
  append text "The top was also timed flat, with the final netlists of both levels and\n"
  append text "their parasitics read by read_flat_design (flow/scripts/flat_design.tcl), the\n"
  append text "top's constraints with their derates and propagated clocks, as\n"
  append text "scripts/sta_flat.tcl (make sta-flat) reads it. In mode func the paths into\n"
  append text "scan inputs are cut, as in that check. The dominant stage here runs from a\n"
  append text "cell's input to the next cell's input.\n\n"
  set section 0
  foreach mode {func shift} {
    foreach {corner side check kit_corner} {slow max setup SS fast min hold FF} {
      set rows [list [list "Slack (ps)" "Start point" "End point" "Clocks" "Dominant stage" "Stage delay (ps)"]]
      foreach entry [read_result flat_${mode}_$corner {source worst path}] {
        if {[lindex $entry 0] eq "worst"} {
          set worst [lindex $entry 2]
        } elseif {[lindex $entry 0] eq "path"} {
          lassign $entry - - rank slack start end launch capture instance master delay
          lappend rows [list $slack [literal $start] [literal $end] "$launch to $capture" \
            "[literal $instance] ([literal $master])" $delay]
        }
      }
      if {![info exists worst] || [llength $rows] < 2} {
        stop "no timing result in flat_${mode}_$corner"
      }
      set heading "5.[incr section] Flat [string totitle $check] at $kit_corner, $mode"
      append text "$heading\n[string repeat - [string length $heading]]\n\n"
      append text "The worst flat $check slack of mode $mode at $kit_corner is $worst ps, and the\n"
      append text "following table gives its five worst paths.\n\n"
      append text "[table {8 26 26 10 22 8} $rows]\n"
      unset worst
    }
  }
}

set channel [open $record.part w]
puts -nonewline $channel $text
close $channel
file rename -force $record.part $record
puts "run-record: wrote $record"
