# ==============================================================================
# top_spine.tcl : panel input registers placed beside their pins
# ==============================================================================

source [file dirname [info script]]/open.tcl

set core [$block getCoreArea]
set halo 1.0
set panels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bcs_panel" && [regexp {u_panel(\d)$} [$inst getName] -> index]} {
    dict set panels $index $inst
  }
}

# ------------------------------------------------------------------------------
# Registers beside each panel
# ------------------------------------------------------------------------------
# The registers that drive a panel's command, refresh, host and reset pins are
# placed within 20 um of those pins, which the panel's 200 ps input budget
# assumes. Each register is found as the one that drives its pin, and is put
# in the row level with that pin, filling westward from the panel's keep-out.
# They stay fixed through global placement, whose regions diverge at this
# size (GPL-0304), and are released for legalization after it. This runs after
# the taps, so that the row cut sees only the macros.
set site     [ord::microns_to_dbu 0.054]
set row      [ord::microns_to_dbu 0.270]
set per_row  4
set placed   0
dict for {index inst} $panels {
  lassign [$inst getLocation] panel_x0 panel_y0
  set edge [expr {$panel_x0 - [ord::microns_to_dbu $halo]}]
  set used {}
  foreach iterm [$inst getITerms] {
    if {![regexp {^(cmd_|cal_|host_|rst_n)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }

    # The flops drive QN, so an inverter or buffer may stand between.
    set register ""
    set net [$iterm getNet]
    for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
      set source ""
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          set source [$driver getInst]
        }
      }
      if {$source eq ""} {
        break
      }
      set master [[$source getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master]} {
        set register $source
        break
      }
      if {![regexp {^(INV|BUF)} $master]} {
        break
      }
      set net [[$source findITerm A] getNet]
    }
    if {$register eq "" || [$register getPlacementStatus] eq "FIRM"} {
      continue
    }

    # Nearest row to the pin with a free slot, searching up and down
    set pin_y [expr {$panel_y0 + ([[[$iterm getMTerm] getBBox] yMin] + [[[$iterm getMTerm] getBBox] yMax]) / 2}]
    set home [expr {($pin_y - [$core yMin]) / $row}]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
      set r [expr {$home + $step}]
      set n [expr {[dict exists $used $r] ? [dict get $used $r] : 0}]
      if {$n < $per_row} {
        break
      }
    }
    dict set used $r [expr {$n + 1}]
    set width [[$register getMaster] getWidth]
    set x [expr {$edge - ($n + 1) * [ord::microns_to_dbu 1.62]}]
    $register setLocation [expr {$x - $x % $site}] [expr {[$core yMin] + $r * $row}]
    $register setOrient [expr {$r % 2 ? "MX" : "R0"}]
    $register setPlacementStatus FIRM
    odb::dbIntProperty_create $register bcs_released_after_global_place 1
    incr placed
  }
}
puts "spine: $placed registers placed beside the panels' spine pins"

write_db $stage_out
