# ==============================================================================
# top_grid.tcl : bcs_top power grid, M1 to M9
# ==============================================================================

source [file dirname [info script]]/open.tcl

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# Rails on M1 and M2 and straps on M5 and M6 where the top has rows. The M1
# and M2 rails read about 28 ohm/um together, so the M5 straps stand 2.7 um
# apart, which keeps every cell within 1.4 um of a via stack, including the
# rows that end at a macro's keep-out. Vertical M7 straps run over the panels
# and land on their M6 pins. M8 and M9 carry power only, with the block's pins
# on M9, and stand twice as dense as M7, since the four panels draw most of
# the current through them. The M6 to M7 and M8 to M9 vias keep the deck's
# cut spacing through their cut pitch, and the M8 and M9 straps keep the
# 1.0 um spacing of wide metal.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.300 -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513 -extend_to_boundary
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0   -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 10.8 -offset 4.0   -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 10.8 -offset 4.0   -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Panels and SRAMs
# ------------------------------------------------------------------------------
# A panel's supply pins are its M6 straps, joined from the M7 straps above.
# The SRAMs' M4 bars are joined from the M5 straps, as in the panel.
define_pdn_grid -name panels -voltage_domains CORE -macro -cells bcs_panel \
  -orient {R0} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid panels -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ------------------------------------------------------------------------------
# Bump sites
# ------------------------------------------------------------------------------
# The top is fed at bump sites on M9. Each rail has its own array of sites
# about 50 um apart, on the nearest whole numbers of columns and rows, and the
# VSS array is offset from the VDD array by half a pitch in both directions.
# A site feeds every M9 strap of its net under its 16 um pad, at five points
# 3 um apart along the strap. The table is written for the power sources of
# the sign-off configuration.
set die     [$block getDieArea]
set width   [ord::dbu_to_microns [$die dx]]
set height  [ord::dbu_to_microns [$die dy]]
set columns [expr {max(1, round($width / 50.0))}]
set rows    [expr {max(1, round($height / 50.0))}]
set pitch_x [expr {$width / $columns}]
set pitch_y [expr {$height / $rows}]
set pad     16.0
set phase   {VDD 0.25 VSS 0.75}

foreach name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2.0}]
      }
    }
  }
  set sources($name) {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set site_x [expr {($column + [dict get $phase $name]) * $pitch_x}]
      set site_y [expr {($row + [dict get $phase $name]) * $pitch_y}]
      set fed 0
      foreach x [lsort -real -unique $straps] {
        if {abs($x - $site_x) > $pad / 2.0} {
          continue
        }
        incr fed
        foreach offset {-6 -3 0 3 6} {
          lappend sources($name) [format {["M9", %.3f, %.3f]} $x [expr {$site_y + $offset}]]
        }
      }
      if {$fed == 0} {
        error "top_grid: no $name M9 strap under the bump site at $site_x $site_y"
      }
    }
  }
}
set power_table [file rootname $stage_out]_power.toml
set channel [open $power_table w]
puts $channel "# Written by flow/scripts/top_grid.tcl (section Bump sites) from the die and its M9 straps"
puts $channel "\[power\]"
foreach name {VDD VSS} {
  puts $channel "sources.$name = \["
  puts $channel "  [join $sources($name) ",\n  "],"
  puts $channel "\]"
}
close $channel
puts [format "grid: %d x %d bump sites a rail, %.1f x %.1f um apart, %d VDD and %d VSS points, in %s" \
  $columns $rows $pitch_x $pitch_y [llength $sources(VDD)] [llength $sources(VSS)] $power_table]

write_db $stage_out
