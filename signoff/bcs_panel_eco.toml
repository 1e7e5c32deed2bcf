# ============================================================================
# bcs_panel_eco.toml : sign-off configuration of the bcs_panel saturation ECO
# ============================================================================

include = "signoff/bcs_panel.limits.toml"
name    = "bcs_panel-eco"
design  = "$design_file"

# Both clock pins are fed from the top's clk, clk_lane through its divide by 4
related_clocks = [["clk", "clk_lane"]]

# make eco-bench-frozen runs the patched bench on the frozen RTL with
# -D design_file=designs/bcs_panel_eco_frozen.json
[vars]
design_file = "designs/bcs_panel_eco.json"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Derived from the top's side of each crossing in the panel's functional
# constraints, section Port budgets.

[[timing.port]]
name   = ["clk", "clk_lane"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "fe_*"
modes     = ["func"]
output_ns = [-0.05, 1.45]
against   = "pin"
load_ff   = 5

[[timing.port]]
name      = "fe_*"
modes     = ["shift"]
output_ns = [-0.05, 3.05]
against   = "pin"
load_ff   = 5

[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [-0.05, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [-0.05, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name     = ["scan_en", "test_mode"]
modes    = ["func"]
input_ns = [0.0, 0.7]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = ["scan_en", "test_mode"]
modes    = ["shift"]
input_ns = [0.0, 3.2]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.2]
output_ns = [-0.05, 0.15]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bcs_panel_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bcs_panel_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
lef   = "build/kit/asap7/lef/fakeram_256x64.lef"
lib   = "build/kit/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
lef   = "build/kit/asap7/lef/fakeram7_64x256.lef"
lib   = "build/kit/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["model/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains after floorplan, so the functional netlist is compared with both enables low"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/flow/bcs_panel_eco/1_2_yosys.v"
odb   = "build/flow/bcs_panel_eco/6_final.odb"
gds   = "build/flow/bcs_panel_eco/6_final.gds"

# ----------------------------------------------------------------------------
# ECO on the release 1.2 layout
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/bcs_panel/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["g_lane[0].u_lane._5953_",
          "g_lane[0].u_lane._5954_",
          "g_lane[0].u_lane._5955_",
          "g_lane[0].u_lane._5973_",
          "g_lane[0].u_lane._5974_",
          "g_lane[0].u_lane._5975_",
          "g_lane[1].u_lane._5953_",
          "g_lane[1].u_lane._5954_",
          "g_lane[1].u_lane._5955_",
          "g_lane[1].u_lane._5973_",
          "g_lane[1].u_lane._5974_",
          "g_lane[1].u_lane._5975_",
          "g_lane[2].u_lane._5953_",
          "g_lane[2].u_lane._5954_",
          "g_lane[2].u_lane._5955_",
          "g_lane[2].u_lane._5973_",
          "g_lane[2].u_lane._5974_",
          "g_lane[2].u_lane._5975_",
          "g_lane[3].u_lane._5953_",
          "g_lane[3].u_lane._5954_",
          "g_lane[3].u_lane._5955_",
          "g_lane[3].u_lane._5973_",
          "g_lane[3].u_lane._5974_",
          "g_lane[3].u_lane._5975_"]
reason = "release 1.3 changes only the saturation of the lanes, so the new lane gates are placed and routed in the routed release 1.2 panel; its ports, pin shapes and order, outline, clock tree and the places of the cells that stay are kept, and the cells that the ECO removes are listed in except"

# Bounds on the change. The patched synthesis differs from the released one
# in the cones of result[0] and result[6] of each lane: 3 released cells out
# and 9 patched cells in for each, so 24 and 72 in the panel's four lanes.
# signoff counts no fill cells, so the fill that the new cells displace adds
# nothing here.
[[goal]]
figure = "cells_added"
max    = 72

[[goal]]
figure = "cells_removed"
max    = 24

[[goal]]
figure = "cells_moved"
max    = 0
