# ==============================================================================
# panel_route.tcl : global route, repair, detailed route
# ==============================================================================

set ::clock_tree_built 1
source [file dirname [info script]]/backend_open.tcl

set reports [file dirname $::env(BCS_REPORT)]
set stage_grt [file join [file dirname $stage_out] 5_1_grt.odb]

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# Signals route on M2 to M6 and clocks on M4 to M6. M7 and above belong to the
# top, which passes over the panel there.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# Without -allow_congestion the router stops on any overflow, so a database
# past this point has none.
pin_access
global_route \
  -congestion_iterations   50 \
  -congestion_report_file  $reports/5_1_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
stage_figures global_route

# ------------------------------------------------------------------------------
# Repair on routed parasitics
# ------------------------------------------------------------------------------
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_design.rpt

# Setup is repaired on the kit's layer figures, which read it about 20 ps
# worse than extraction does after routing. Hold is repaired on the layer
# capacitance fitted to extraction: on the kit's figures, extraction read the
# hold of one path in a hundred more than 12 ps worse than the estimate, on
# the fitted ones 9 ps. The fitted figures alone read setup some 25 ps better
# than extraction on a wire-heavy path, for a reason not yet found, so setup
# keeps the kit's. Hold gets 8 ps here, and the ECO stage repairs the few
# paths that extraction still reads short.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10
source [file join [file dirname [info script]] layer_rc.tcl]
estimate_parasitics -global_routing
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 8 -max_buffer_percent 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
stage_figures global_route_repair
write_db $stage_grt

# Detailed routing takes most of the run, so it starts only from a database
# that is close to closing, with setup within 20 ps at SS.
set setup_wns [expr {1e12 * [sta::worst_slack_scene slow max]}]
if {$setup_wns < -20.0} {
  error [format "panel_route: setup %.1f ps after global route; not detail routed" $setup_wns]
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
set_propagated_clock [all_clocks]
detailed_route \
  -output_drc           $reports/5_2_route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose              1

check_antennas -report_file $reports/5_2_antennas.rpt
report_design_area

write_db $stage_out

# ------------------------------------------------------------------------------
# Extraction for the ECO
# ------------------------------------------------------------------------------
# Extraction drops the router's patches, so it follows the database write.
define_process_corner -ext_model_index 0 $kit/rcx_patterns.rules
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef [file rootname $stage_out].spef
read_spef -corner slow [file rootname $stage_out].spef
read_spef -corner fast [file rootname $stage_out].spef
stage_figures route
