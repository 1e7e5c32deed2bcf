# ==============================================================================
# top_macros.tcl : panel column and top SRAM placement
# ==============================================================================

source [file dirname [info script]]/open.tcl

set core    [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# ------------------------------------------------------------------------------
# Panels
# ------------------------------------------------------------------------------
# One column of R0 panels on the east edge, panel 0 at the north. East edges
# 4 um inside the core leave room for the fe_ port buffers; the column is flush
# north and south, so the three channels share what is left.
set east_gap 4.0
set panels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bcs_panel" && [regexp {u_panel(\d)$} [$inst getName] -> index]} {
    dict set panels $index $inst
  }
}
if {[lsort [dict keys $panels]] ne {0 1 2 3}} {
  error "top_macros: expected u_panel0 to u_panel3, found [dict keys $panels]"
}
set panel_master [[dict get $panels 0] getMaster]
set panel_width  [ord::dbu_to_microns [$panel_master getWidth]]
set panel_height [ord::dbu_to_microns [$panel_master getHeight]]
set channel      [expr {($core_y1 - $core_y0 - 4 * $panel_height) / 3.0}]
set panel_x      [expr {$core_x1 - $east_gap - $panel_width}]

dict for {index inst} $panels {
  set y [expr {$core_y0 + (3 - $index) * ($panel_height + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $panel_x $y] -orientation R0
}

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------
# The schedule banks sit at mid-height on the east side of the west strip,
# pins east toward the walker and the command registers beside the panels.
# The library pair sits north of them beside the refresh engine. The spine
# column between the banks and the panels holds each panel's input registers.
# The two macros of a pair stand two rows apart, since a pin 0.048 um above a
# macro's lower edge cannot keep its M4 spacing to a blockage abutting it.
set spine_column 11.0
set sram_master  [[ord::get_db] findMaster fakeram_256x64]
set sram_width   [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height  [ord::dbu_to_microns [$sram_master getHeight]]
set sram_x       [expr {$panel_x - $spine_column - $sram_width}]
set middle       [expr {($core_y0 + $core_y1) / 2.0}]
set pair_gap     20.0
set stack_gap    0.54

set sram_y [dict create \
  u_sched_bank1 [expr {$middle - $sram_height - $stack_gap / 2.0}] \
  u_sched_bank0 [expr {$middle + $stack_gap / 2.0}] \
  u_cal_lib_t1  [expr {$middle + $sram_height + $pair_gap}] \
  u_cal_lib_t0  [expr {$middle + 2 * $sram_height + $pair_gap + $stack_gap}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set wrapper [lindex [split [$inst getName] /] 0]
  if {![dict exists $sram_y $wrapper]} {
    error "top_macros: unexpected SRAM [$inst getName]"
  }
  place_macro -macro_name [$inst getName] -location [list $sram_x [dict get $sram_y $wrapper]] -orientation MY
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
# 1 um around every macro, the row cut at the taps, which keeps the 4 um east
# strip for port buffers.
set halo 1.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - [ord::microns_to_dbu $halo], [$core xMin])}] \
    [expr {max([$box yMin] - [ord::microns_to_dbu $halo], [$core yMin])}] \
    [expr {min([$box xMax] + [ord::microns_to_dbu $halo], [$core xMax])}] \
    [expr {min([$box yMax] + [ord::microns_to_dbu $halo], [$core yMax])}]
}

puts [format "macros: panels at x = %.2f, channel %.2f um, SRAMs at x = %.2f" $panel_x $channel $sram_x]

write_db $stage_out
