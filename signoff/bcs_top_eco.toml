# ============================================================================
# bcs_top_eco.toml : sign-off configuration of the bcs_top saturation ECO
# ============================================================================

include = ["signoff/bcs_top.limits.toml", "signoff/bcs_top.power.toml"]
name    = "bcs_top-eco"
design  = "designs/bcs_top_eco.json"

# clk_axi and clk_lane come from the same PLL as clk, with rising edges
# aligned, and every path between them is timed.
related_clocks = [["clk", "clk_axi", "clk_lane"]]

# Views of the panel after its ECO
[vars]
panel_views = "build/flow/bcs_panel_eco/abstract"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bcs_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bcs_top_shift.sdc"]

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

[[macro]]
name   = "bcs_panel"
lef    = "$panel_views/bcs_panel.lef"
gds    = "build/flow/bcs_panel_eco/6_final.gds"
report = "build/signoff/bcs_panel-eco/report.json"
lib    = { slow = "$panel_views/bcs_panel_slow.lib", typical = "$panel_views/bcs_panel_typical.lib", fast = "$panel_views/bcs_panel_fast.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_panel0/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains after floorplan, so the functional netlist is compared with both enables low; each chain runs through the top's own flops before panel 0, whose scan inputs are rewired and are read only while scan_en is high"

[[allow]]
what   = "latch"
names  = ["scan_lockup_0"]
reason = "lockup latch of scan chain 0, where the chain passes from the s_axi_aclk flops to the clk flops; it is clocked by s_axi_aclk, transparent while that clock is low, and lies on the scan path only"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous at its pin, synchronized in assertion and release by two clk flops in u_clkgen"

[[crossing]]
scheme = "reset"
from   = ["s_axi_aresetn"]
modes  = ["func"]
reason = "asynchronous at its pin, synchronized in assertion and release by two s_axi_aclk flops in u_clkgen"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axi_awprot", "s_axi_arprot", "s_axi_awaddr[1]", "s_axi_awaddr[0]", "s_axi_araddr[1]", "s_axi_araddr[0]"]
reason = "AXI4-Lite protection bits are accepted and ignored, and every access is a 32-bit word, so address bits 1 and 0 are ignored"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY or SLVERR, so bit 0 of each response is always 0"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The power sources stand in signoff/bcs_top.power.toml, as written from the
# die and its M9 straps by flow/scripts/top_grid.tcl (section Bump sites).
# Each rail is fed at its own bump sites about 50 um apart, each feeding the
# M9 straps of its net under a 16 um pad. Fed over every top strap instead,
# the grid would read far less drop than the package gives it.

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/flow/bcs_top_eco/1_2_yosys.v"
odb   = "build/flow/bcs_top_eco/6_final.odb"
gds   = "build/flow/bcs_top_eco/6_final.gds"

# ----------------------------------------------------------------------------
# ECO on the release 1.2 layout
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/bcs_top/6_final.odb"
keep   = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "the saturation change lies inside bcs_panel, whose views change beneath an unchanged top, so every top cell, connection, place and wire on M1 to M9 stays that of release 1.2"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0
