# ============================================================================
# isobar_dpa_eco.toml : sign-off of the top's release 1.3 metal change
# ============================================================================

include = "signoff/isobar_dpa.limits.toml"
design  = "eco/result_held/design.json"

related_clocks = [["clk", "axi_clk"]]

# The patched RTL resynthesized, and the changed layout
[files]
synth = "build/isobar_dpa_eco/synth/isobar_dpa.v"
def   = "build/isobar_dpa_eco/final/isobar_dpa.def"
gds   = "build/isobar_dpa_eco/final/isobar_dpa.gds"

# ----------------------------------------------------------------------------
# Metal-only change of the release 1.2 top: base layers, placement, ports,
# pins and outline stay, and so do M5 to M9 with their vias
# ----------------------------------------------------------------------------
[frozen]
start  = "build/isobar_dpa/final/isobar_dpa.def"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "release 1.3 changes the top in metal only, on release 1.2's spare cells; its new connections lie on M1 to M4 with V1 to V3"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/isobar_dpa.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/isobar_dpa.shift.sdc"]

# ----------------------------------------------------------------------------
# Power: the chip's bumps land on the M9 straps, 50 um apart for each rail
# ----------------------------------------------------------------------------
[power]
sources.VDD = [
    ["M9", 23.780, 25.000], ["M9", 23.780, 75.000], ["M9", 23.780, 125.000], ["M9", 23.780, 175.000],
    ["M9", 23.780, 225.000], ["M9", 77.780, 25.000], ["M9", 77.780, 75.000], ["M9", 77.780, 125.000],
    ["M9", 77.780, 175.000], ["M9", 77.780, 225.000], ["M9", 125.780, 25.000], ["M9", 125.780, 75.000],
    ["M9", 125.780, 125.000], ["M9", 125.780, 175.000], ["M9", 125.780, 225.000], ["M9", 173.780, 25.000],
    ["M9", 173.780, 75.000], ["M9", 173.780, 125.000], ["M9", 173.780, 175.000], ["M9", 173.780, 225.000],
    ["M9", 227.780, 25.000], ["M9", 227.780, 75.000], ["M9", 227.780, 125.000], ["M9", 227.780, 175.000],
    ["M9", 227.780, 225.000], ["M9", 275.780, 25.000], ["M9", 275.780, 75.000], ["M9", 275.780, 125.000],
    ["M9", 275.780, 175.000], ["M9", 275.780, 225.000],
]
sources.VSS = [
    ["M9", 50.780, 50.000], ["M9", 50.780, 100.000], ["M9", 50.780, 150.000], ["M9", 50.780, 200.000],
    ["M9", 50.780, 250.000], ["M9", 98.780, 50.000], ["M9", 98.780, 100.000], ["M9", 98.780, 150.000],
    ["M9", 98.780, 200.000], ["M9", 98.780, 250.000], ["M9", 152.780, 50.000], ["M9", 152.780, 100.000],
    ["M9", 152.780, 150.000], ["M9", 152.780, 200.000], ["M9", 152.780, 250.000], ["M9", 200.780, 50.000],
    ["M9", 200.780, 100.000], ["M9", 200.780, 150.000], ["M9", 200.780, 200.000], ["M9", 200.780, 250.000],
    ["M9", 248.780, 50.000], ["M9", 248.780, 100.000], ["M9", 248.780, 150.000], ["M9", 248.780, 200.000],
    ["M9", 248.780, 250.000],
]

# ----------------------------------------------------------------------------
# Hardened tile, as the copy of its views that the top was built on
# ----------------------------------------------------------------------------
[[macro]]
name = "dpa_tile"
lef  = "build/isobar_dpa/tile/dpa_tile.lef"
gds  = "build/isobar_dpa/tile/dpa_tile.gds"
lib  = { slow = "build/isobar_dpa/tile/dpa_tile_SS.lib", typical = "build/isobar_dpa/tile/dpa_tile_TT.lib", fast = "build/isobar_dpa/tile/dpa_tile_FF.lib" }

# ----------------------------------------------------------------------------
# Scan, added by the flow
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where chain 15 passes from the clk flops to the axi_clk flops; transparent while clk is low, so the chain shifts one bit a cycle across the change of clock"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words: the byte offset within a word is not decoded (the interface specification, section 5.3)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "no register has writable bits above bit 15 (the interface specification, section 5.4), so the upper half of the write data and its strobes are not read"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]", "s_axi_rresp[1]"]
reason = "writes answer OKAY or SLVERR and reads always OKAY, so these response bits are 0 (the interface specification, section 5.3)"

# ----------------------------------------------------------------------------
# Goals of the metal-only change: no cell touched, and no net rerouted that
# the patch does not plan (20 patch nets, 20 existing nets that gain a pin,
# 6 spare tie nets and 3 chain links that lose one, 3 nets left without a
# load; the specification, section 13)
# ----------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 52
