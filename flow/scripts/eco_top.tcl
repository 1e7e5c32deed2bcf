# ==============================================================================
# eco_top.tcl : released top database on the ECO panel's abstract
# ==============================================================================

set kit $::env(PLATFORM_DIR)
set stage_out $::env(BCS_OUT)
set final [file rootname $stage_out]

# ------------------------------------------------------------------------------
# Panel master
# ------------------------------------------------------------------------------
# The released top's final database keeps its netlist, hierarchy, placement,
# clock tree, wires and grid. The ECO panel's LEF is read as a library of its
# own, named after a copy of the file, and the four panels take its master.
read_db $::env(BCS_IN)
set db [ord::get_db]
set block [ord::get_db_block]

set lef [file dirname $stage_out]/bcs_panel_eco.lef
file copy -force $::env(BCS_PANEL_LEF) $lef
read_lef -library $lef
set master [[$db findLib bcs_panel_eco] findMaster bcs_panel]
if {$master eq "NULL"} {
  error "eco_top: no bcs_panel in $lef"
}

set panels 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bcs_panel"} {
    continue
  }
  if {![$inst swapMaster $master]} {
    error "eco_top: [$inst getName] does not take the ECO panel's master"
  }
  incr panels
}
if {$panels != 4} {
  error "eco_top: $panels panel instances, expected 4"
}
puts "eco-top: [llength [$block getInsts]] cells, [llength [$block getNets]] nets, $panels panels on $lef"

write_db $stage_out
write_def $final.def
write_verilog $final.v

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
define_process_corner -ext_model_index 0 $kit/rcx_patterns.rules
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $final.spef
