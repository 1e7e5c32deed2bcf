# bcs_top: beam command sequencer top level with four bcs_panel partitions
kind = "block"
kit = "asap7"
cells = 28000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_lane"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fclk*"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# AXI4-Lite slave: far interconnect at 500 MHz
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Timing unit strobe and temperature: adjacent block
[[timing.port]]
name = "tu_*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Serial lanes and latch pulses against their forwarded clock
[[timing.port]]
name = "fe_*"
modes = ["func"]
output_ns = [0.0, 1.4]
against = "pin"
load_ff = 20

# Core clock, reset and scan pins in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Every pin in scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 3.0 }

[[goal]]
figure = "bench_latency_cycles"
max = 14

# Four lanes correct 128 weights in 32 core cycles
[[goal]]
figure = "bench_sweep_cycles"
max = 32

[[goal]]
figure = "bench_frame_cycles"
max = 1116

# Outline at RTL freeze: four panels stacked with channels of at most 12 um,
# about twice as tall as wide
[[goal]]
figure = "die_area_um2"
max = 105000
