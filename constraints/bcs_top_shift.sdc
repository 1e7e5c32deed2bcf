# ============================================================================
# bcs_top_shift.sdc : scan shift constraints of bcs_top
# ============================================================================

source [file join [file dirname [info script]] bcs_clock_cells.tcl]
source /opt/signoff/sdc.tcl

# Hand-off timing views of the top are written with BCS_TIMING_VIEW set. The
# view then leaves out the port drivers, whose delay write_timing_model would
# count into every arc.
set timing_view [info exists ::env(BCS_TIMING_VIEW)]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name clk_axi -period 10000 [get_ports s_axi_aclk]

# Lane clock, which in test mode is clk through the test clock mux, named
# apart so that its branch to the panels reports on its own
set lane_root [clock_cell_output u_clkgen/u_lane_mux]
create_generated_clock -name clk_lane -source [get_ports clk] -divide_by 1 $lane_root

# Forwarded clocks, one per panel
# The clock gates are open in shift, so each is clk_lane inverted.
foreach panel {0 1 2 3} {
  create_generated_clock -name fclk$panel -source $lane_root -master_clock clk_lane \
    -divide_by 1 -invert [get_ports "fe_clk\[$panel\]"]
}

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------

# Test clock mux passes clk and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]
# Scan flops shift and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has a typical view only, so it is derated by 10% each way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set axi_inputs   [get_ports -filter "direction == input" {s_axi_aresetn s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}]
set axi_outputs  [get_ports -filter "direction == output" s_axi_*]
set core_inputs  [get_ports {rst_n tu_* scan_en test_mode scan_in*}]
set scan_outputs [get_ports scan_out*]

if {!$timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk s_axi_aclk}]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $axi_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $core_inputs
}

set_load 10 $axi_outputs
set_load 20 [get_ports fe_*]
set_load 10 $scan_outputs

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

set outside     [at_mean_arrival clk]
set outside_axi [at_mean_arrival clk_axi]

# AXI4-Lite slave
set_input_delay  {*}$outside_axi -max 3000 $axi_inputs
set_input_delay  {*}$outside_axi -min    0 $axi_inputs
set_output_delay {*}$outside_axi -max 3000 $axi_outputs
set_output_delay {*}$outside_axi -min    0 $axi_outputs

# Timing unit, reset and scan
set_input_delay  {*}$outside -max 3000 $core_inputs
set_input_delay  {*}$outside -min    0 $core_inputs
set_output_delay {*}$outside -max 3000 $scan_outputs
set_output_delay {*}$outside -min    0 $scan_outputs

# Front-end chips, against the forwarded clock at its own port
foreach panel {0 1 2 3} {
  set names [list "fe_latch\[$panel\]"]
  for {set chip 0} {$chip < 8} {incr chip} {
    lappend names "fe_data\[[expr {8 * $panel + $chip}]\]"
  }
  set lanes [get_ports $names]
  set_output_delay -clock fclk$panel -max 3000 $lanes
  set_output_delay -clock fclk$panel -min    0 $lanes
}
