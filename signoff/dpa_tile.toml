# ============================================================================
# dpa_tile.toml : sign-off configuration of the hardened tile
# ============================================================================

include = "signoff/dpa_tile.limits.toml"
design  = "designs/dpa_tile.json"

[files]
synth = "build/dpa_tile/synth/dpa_tile.v"
def   = "build/dpa_tile/final/dpa_tile.def"
gds   = "build/dpa_tile/final/dpa_tile.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dpa_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dpa_tile.shift.sdc"]

# ----------------------------------------------------------------------------
# Scan, added by the flow
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# ----------------------------------------------------------------------------
# Port budgets, derived from the top's timing (the specification, section 11.2)
# ----------------------------------------------------------------------------
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
against = "mean"

# Operands and control from the top's issue register, across the die; the
# top's tree holds them 40 ps past the mean arrival at FF, in both modes
[[timing.port]]
name     = ["a_data", "b_data", "ctl"]
modes    = ["func"]
input_ns = [0.040, 0.700]

[[timing.port]]
name     = ["a_data", "b_data", "ctl"]
modes    = ["shift"]
input_ns = [0.040, 4.0]

# Stall from stall_q through the 16-way tree
[[timing.port]]
name     = ["stall"]
modes    = ["func"]
input_ns = [0.0, 0.700]

# Reset from the top's core reset register
[[timing.port]]
name     = ["rst"]
modes    = ["func"]
input_ns = [0.0, 0.700]

# Result register to the drain at the east edge
[[timing.port]]
name      = ["c_data"]
modes     = ["func"]
output_ns = [0.0, 0.700]

# Scan ports in functional mode: half the period
[[timing.port]]
name      = ["scan_en", "scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.476]
output_ns = [0.0, 0.476]

# Every port in scan shift
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
