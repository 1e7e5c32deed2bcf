# ==============================================================================
# top_finish.tcl : antennas, fill, final database, DEF, GDS
# ==============================================================================

source [file join [file dirname [info script]] top_open.tcl]

set folder  [file dirname $stage_out]
set reports [file dirname $::env(BCS_REPORT)]
set final   [file rootname $stage_out]

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The kit's technology LEF carries no antenna rules and the kit has no diode
# cell, so a violation here cannot be repaired and stops the stage.
set antennas [check_antennas -report_file $reports/6_antennas.rpt]
puts "final: antenna violations $antennas"
if {$antennas > 0} {
  error "top_finish: $antennas antenna violations"
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Plain fillers only, because decaps placed after routing can break spacing
# to the wires over them.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $stage_out
write_def $final.def
write_verilog $final.v

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# The platform's KLayout technology maps LEF and DEF layers to GDS layers. Its
# LEF list is replaced by absolute paths, so the stream keeps its vias
# wherever the DEF lies. The SRAMs have no layout and stay empty cells, and
# the panels stay empty until their own GDS is merged below.
set lefs [list $kit/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $kit/lef/fakeram_256x64.lef $views/bcs_panel.lef
set channel [open $kit/KLayout/asap7.lyt]
set technology [read $channel]
close $channel
regsub {<lef-files>[^<]*</lef-files>} $technology \
  [join [lmap lef $lefs {string cat <lef-files> $lef </lef-files>}] ""] technology
set channel [open $folder/klayout.lyt w]
puts -nonewline $channel $technology
close $channel

set cell_gds {}
foreach vt {L R SL} {
  lappend cell_gds $kit/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fakeram.*|bcs_panel}
exec klayout -zz \
  -rd design_name=[$block getName] \
  -rd in_def=$final.def \
  -rd in_files=[join $cell_gds] \
  -rd seal_file= \
  -rd out_file=${final}_cells.gds \
  -rd tech_file=$folder/klayout.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# The panel's GDS holds its own copies of the kit cells and vias. Read on top
# of the stream, they would be added to the same cells a second time, so cells
# that exist already are kept and only the panel's own cell is taken. KLayout
# runs a script, which is written here beside the GDS.
set merge $folder/6_final_merge.py
set channel [open $merge w]
puts $channel {import pya

layout = pya.Layout()
layout.read(top_gds)
top = layout.cell(design_name)
placeholder = layout.cell("bcs_panel")
placeholder.name = "bcs_panel_abstract"

options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
layout.read(panel_gds, options)
panel = layout.cell("bcs_panel")
if panel is None or panel.is_empty():
    raise RuntimeError("no layout of bcs_panel in " + panel_gds)

placed = 0
for instance in list(top.each_inst()):
    if instance.cell_index == placeholder.cell_index():
        instance.cell_index = panel.cell_index()
        placed += 1
layout.delete_cell(placeholder.cell_index())
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        raise RuntimeError("orphan cell " + cell.name)
print("final: %d panel instances take %s" % (placed, panel_gds))
layout.write(out_gds)
}
close $channel
exec klayout -zz \
  -rd top_gds=${final}_cells.gds \
  -rd panel_gds=$::env(BCS_PANEL_GDS) \
  -rd design_name=[$block getName] \
  -rd out_gds=$final.gds \
  -r $merge >@ stdout 2>@ stderr
file delete ${final}_cells.gds

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------
# The kit has one set of extraction rules, read for both corners.
define_process_corner -ext_model_index 0 $kit/rcx_patterns.rules
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $final.spef
read_spef -corner slow $final.spef
read_spef -corner fast $final.spef

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_design_area

set report [open $::env(BCS_REPORT) w]
foreach line [list \
  [format "antenna_violations %6d" $antennas] \
  [format "setup_wns_ps       %8.1f" [expr {1e12 * [sta::worst_slack_scene slow max]}]] \
  [format "setup_tns_ps       %8.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd slow max]}]] \
  [format "hold_wns_ps        %8.1f" [expr {1e12 * [sta::worst_slack_scene fast min]}]] \
  [format "hold_tns_ps        %8.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd fast min]}]]] {
  puts "final: $line"
  puts $report $line
}
close $report
