# ============================================================================
# bcs_panel_func.sdc : functional mode constraints of bcs_panel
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

create_clock -name clk      -period 1000 [get_ports clk]
create_clock -name clk_lane -period 4000 [get_ports clk_lane]

# Forwarded clock, clk_lane inverted and gated, rising mid lane cycle
if {!$timing_view} {
  create_generated_clock -name fclk -source [get_ports clk_lane] -master_clock clk_lane \
    -divide_by 1 -invert [get_ports fe_clk]
}

# ----------------------------------------------------------------------------
# Functional mode
# ----------------------------------------------------------------------------

# The flow reads this file with BCS_TEST_FREE set, so that the enables stay
# free there and shift paths also get hold repair.
if {![info exists ::env(BCS_TEST_FREE)]} {
  # Functional value, as at the top
  set_case_analysis 0 [get_ports test_mode]
  # Scan flops capture functional data and clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# Skew between clk and clk_lane
# The top drives the two clock pins from branches that split at one buffer,
# so their skew adds to the uncertainty on paths between the two clocks.
#   OCV, 5% late on one branch and 5% early on the other,
#   with up to 400 ps from the split to the pins at SS        40 ps
#   mean clk_lane arrival against clk at the panel's pins     10 ps
#   budget, either clock first, setup and hold                50 ps
# The top's tree must keep both branches under 400 ps from the split and
# the two pins of every panel within 10 ps of each other.
set lane_skew 50
set_clock_uncertainty -from clk      -to clk_lane -setup [expr {30 + $lane_skew}]
set_clock_uncertainty -from clk_lane -to clk      -setup [expr {30 + $lane_skew}]
set_clock_uncertainty -from clk      -to clk_lane -hold  [expr { 8 + $lane_skew}]
set_clock_uncertainty -from clk_lane -to clk      -hold  [expr { 8 + $lane_skew}]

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

# The top registers every spine input and every stat_ output in a register
# within 20 um of the panel's pins. At SS, with DFFHQNx1 and BUFx2 into 5 fF
# and the top's registers within 30 ps of the panel's mean clock, that side
# of the boundary takes
#   input max     clock to output 100 + buffer and wire 60 + skew 30    200 ps
#   input min     clock to output at FF 45 - skew 30, taken as            0 ps
#                 less the margin below                                 -15 ps
#   output max    buffer and wire 60 + setup 30 + skew 30, rounded      150 ps
#   output hold   hold 12 + skew 30, rounded                             50 ps
# The minimum input delay lets the panel close hold at its inputs whatever
# the top's placement, since the top cannot add buffers inside the panel.
# It stands 15 ps below zero: in run R5, with 0 ps here, flat timing at FF
# (the top's netlist with the four routed panels) read hold down to -7.1 ps
# on paths from the top's host registers into panel 2 before the top's hold
# ECO and -0.0 ps after it, while the panel's own sign-off passed. The top
# has no room to pad those paths beyond Vt swaps, so the panel pads them.
set outside [at_mean_arrival clk]
set input_hold_margin 15

# Symbol command, calibration refresh, host writes and reset
set_input_delay  {*}$outside -max 200 $spine_inputs
set_input_delay  {*}$outside -min [expr {-$input_hold_margin}] $spine_inputs

# Status pulses
set_output_delay {*}$outside -max 150 $status
set_output_delay {*}$outside -min -50 $status

# Front-end chips, against the forwarded clock at its own port
# Data and clock each pass one port buffer of the top (about 80 ps into
# 20 fF) to ports 4 um away. The top's 1400 ps gets 50 ps more here for a
# mismatch between the two buffers, and its hold of 0 a hold of 50 ps.
if {!$timing_view} {
  set lanes [get_ports {fe_data* fe_latch}]
  set_output_delay -clock fclk -max 1450 $lanes
  set_output_delay -clock fclk -min  -50 $lanes
}

# Scan chain
# The chain runs from the top's segment through the panels in turn, so the
# budgets on the two sides of each crossing add up to the period.
# Chain 7 holds the clk_lane registers, and its neighbours in the top and
# in the next panel are clk_lane registers too, so its pins count from
# clk_lane. The other chains count from clk.
set chain_clk  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set chain_lane [get_ports {scan_in[7]}]
set out_clk    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set out_lane   [get_ports {scan_out[7]}]
set lane_outside [at_mean_arrival clk_lane]
set_input_delay  {*}$outside      -max 500 $chain_clk
set_input_delay  {*}$outside      -min [expr {-$input_hold_margin}] $chain_clk
set_input_delay  {*}$lane_outside -max 500 $chain_lane
set_input_delay  {*}$lane_outside -min [expr {-$input_hold_margin}] $chain_lane
set_output_delay {*}$outside      -max 500 $out_clk
set_output_delay {*}$outside      -min -50 $out_clk
set_output_delay {*}$lane_outside -max 500 $out_lane
set_output_delay {*}$lane_outside -min -50 $out_lane

# Test enables
# The top's budget of 500 ps at its ports, plus 200 ps of its buffer tree
set_input_delay  {*}$outside -max 700 $enables
set_input_delay  {*}$outside -min   0 $enables
