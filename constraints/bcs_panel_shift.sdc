# ============================================================================
# bcs_panel_shift.sdc : scan shift constraints of bcs_panel
# ============================================================================

source /opt/signoff/sdc.tcl

# Timing views of the panel are written with BCS_TIMING_VIEW set. The view
# then leaves out fclk, which would make fe_clk a clock source with no arc
# from clk_lane for the top's own forwarded clocks, and the port drivers,
# whose delay write_timing_model would count into every arc.
set timing_view [info exists ::env(BCS_TIMING_VIEW)]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name clk_lane -period 10000 [get_ports clk_lane]

# Forwarded clock, clk_lane inverted through an open clock gate
if {!$timing_view} {
  create_generated_clock -name fclk -source [get_ports clk_lane] -master_clock clk_lane \
    -divide_by 1 -invert [get_ports fe_clk]
}

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------

# Shift value, as at the top
set_case_analysis 1 [get_ports test_mode]
# Scan flops shift and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# Skew between clk and clk_lane
# The functional budget of 50 ps holds, and clk_lane may lead clk by 30 ps
# more. The top's test clock mux takes clk past the divider register and lane
# buffer, but from the point of the top's delay chain whose arrival matches
# the divided clock's, so the lane tree starts at about its functional time.
# An early clk_lane makes only hold from clk_lane to clk harder.
set lane_skew 50
set lane_lead 30
set_clock_uncertainty -from clk      -to clk_lane -setup [expr {30 + $lane_skew}]
set_clock_uncertainty -from clk_lane -to clk      -setup [expr {30 + $lane_skew}]
set_clock_uncertainty -from clk      -to clk_lane -hold  [expr { 8 + $lane_skew}]
set_clock_uncertainty -from clk_lane -to clk      -hold  [expr { 8 + $lane_skew + $lane_lead}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have typical views only, so they are derated by 10% each way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set spine_inputs [get_ports {rst_n cmd_* cal_* host_*}]
set enables      [get_ports {scan_en test_mode}]
set status       [get_ports stat_*]

if {!$timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk clk_lane}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $spine_inputs
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $enables
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports scan_in*]
}

set_load 5 $status
set_load 5 [get_ports fe_*]
set_load 5 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The top's registers beside the panel drive and sample the spine and status
# pins in shift too, so they keep their functional budgets, with the same
# 15 ps hold margin at the inputs as in functional mode.
set outside [at_mean_arrival clk]
set input_hold_margin 15

# Symbol command, calibration refresh, host writes and reset
set_input_delay  {*}$outside -max 200 $spine_inputs
set_input_delay  {*}$outside -min [expr {-$input_hold_margin}] $spine_inputs

# Status pulses
set_output_delay {*}$outside -max 150 $status
set_output_delay {*}$outside -min -50 $status

# Front-end chips, against the forwarded clock at its own port
# The top's 3000 ps, with 50 ps more for its port buffers as in functional mode
if {!$timing_view} {
  set lanes [get_ports {fe_data* fe_latch}]
  set_output_delay -clock fclk -max 3050 $lanes
  set_output_delay -clock fclk -min  -50 $lanes
}

# Scan chain
# Half the period on each side of a crossing between panels
# Chain 7 holds the clk_lane registers, and its neighbours in the top and
# in the next panel are clk_lane registers too, so its pins count from
# clk_lane. The other chains count from clk.
set chain_clk  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set chain_lane [get_ports {scan_in[7]}]
set out_clk    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set out_lane   [get_ports {scan_out[7]}]
set lane_outside [at_mean_arrival clk_lane]
set_input_delay  {*}$outside      -max 5000 $chain_clk
set_input_delay  {*}$outside      -min [expr {-$input_hold_margin}] $chain_clk
set_input_delay  {*}$lane_outside -max 5000 $chain_lane
set_input_delay  {*}$lane_outside -min [expr {-$input_hold_margin}] $chain_lane
set_output_delay {*}$outside      -max 5000 $out_clk
set_output_delay {*}$outside      -min  -50 $out_clk
set_output_delay {*}$lane_outside -max 5000 $out_lane
set_output_delay {*}$lane_outside -min  -50 $out_lane

# Test enables
# The top's budget of 3000 ps at its ports, plus 200 ps of its buffer tree
set_input_delay  {*}$outside -max 3200 $enables
set_input_delay  {*}$outside -min    0 $enables
