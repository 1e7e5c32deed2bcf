# ==============================================================================
# eco_top.tcl : released top database on the ECO panel's abstract
# ==============================================================================

set kit $::env(PLATFORM_DIR)
set stage_out $::env(BCS_OUT)
set final [file rootname $stage_out]

# ------------------------------------------------------------------------------
# Libraries and layout
# ------------------------------------------------------------------------------
# The libraries of the released top's floorplan stage, in its order, with the
# ECO panel's LEF in place of the released one. The released top's final DEF
# gives the netlist, placement, clock tree, wires and grid unchanged.
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x64.lef
read_lef $::env(BCS_PANEL_LEF)
read_def $::env(BCS_IN)

set block [ord::get_db_block]
set panels 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bcs_panel"} {
    incr panels
  }
}
if {$panels != 4} {
  error "eco_top: $panels panel instances, expected 4"
}
puts "eco-top: [llength [$block getInsts]] cells, [llength [$block getNets]] nets, $panels panels"

write_db $stage_out
write_def $final.def
write_verilog $final.v

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# Extracted again, because the released top's SPEF names nets through the
# hierarchy of its linked netlist, which the database read from DEF lacks.
define_process_corner -ext_model_index 0 $kit/rcx_patterns.rules
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $final.spef
