# ============================================================================
# isobar_dpa.toml : sign-off configuration of the control top
# ============================================================================

include = "signoff/isobar_dpa.limits.toml"
design  = "design.json"

related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/isobar_dpa/synth/isobar_dpa.v"
def   = "build/isobar_dpa/final/isobar_dpa.def"
gds   = "build/isobar_dpa/final/isobar_dpa.gds"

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
# Hardened tile
# ----------------------------------------------------------------------------
[[macro]]
name = "dpa_tile"
lef  = "build/dpa_tile/views/dpa_tile.lef"
gds  = "build/dpa_tile/final/dpa_tile.gds"
lib  = { slow = "build/dpa_tile/views/dpa_tile_SS.lib", typical = "build/dpa_tile/views/dpa_tile_TT.lib", fast = "build/dpa_tile/views/dpa_tile_FF.lib" }

# ----------------------------------------------------------------------------
# Scan, added by the flow
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"
