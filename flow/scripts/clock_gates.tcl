# ==============================================================================
# clock_gates.tcl : clock gates split and placed beside their registers
# ==============================================================================

# A clock gate drives its registers without a buffer. The frame buffer's
# gates of 12 registers, as ICGx4 at the centre of their registers, gave at
# most 42.5 ps of clock slew at TT after extraction, against the kit's 60 ps.
# Every gate that drives more registers is split: its registers are halved
# along the longer side of their box until no part holds more than
# max_registers, and each part gets a copy of the gate on the same clock,
# enable and test enable. Each gate then stands at the centre of its part.
# The test enable of the copies stays on scan_en, so shift still opens them.

proc gate_sinks {gate} {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![regexp {^(SDF|DFF|DLL)} [[[$iterm getInst] getMaster] getName]]} {
      return {}
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  return $sinks
}

proc halve_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$height > $width ? 2 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [halve_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [halve_sinks [lrange $sorted $half end] $limit]]
}

proc place_at_centre {inst sinks} {
  set x [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double([llength $sinks]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / double([llength $sinks]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc split_clock_gates {master_name max_registers} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock_gates: no master $master_name"
  }
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [llength [gate_sinks $inst]] > 0} {
      lappend gates $inst
    }
  }

  set copies 0
  set widest 0
  foreach gate $gates {
    set sinks [gate_sinks $gate]
    set widest [expr {max($widest, [llength $sinks])}]
    set parts [halve_sinks $sinks $max_registers]
    $gate swapMaster $master
    place_at_centre $gate [lindex $parts 0]
    set gate_net [[$gate findITerm GCLK] getNet]
    set index 0
    foreach part [lrange $parts 1 end] {
      incr index
      set copy [odb::dbInst_create $block $master [$gate getName]_part$index]
      set net [odb::dbNet_create $block [$gate_net getName]_part$index]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach sink $part {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      place_at_centre $copy $part
      incr copies
    }
  }
  puts [format "clock_gates: %d gates as %s, %d copies added, widest gate had %d registers, at most %d a gate now" \
    [llength $gates] $master_name $copies $widest $max_registers]
  return [expr {[llength $gates] + $copies}]
}
