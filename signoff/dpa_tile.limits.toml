# dpa_tile: limits from the ISOBAR-DPA specification

kind = "block"
kit  = "asap7"

# Planned size is about 16,000 cells; the ceiling is twice that
cells = 32000

[limits]
# Tile share of the 3% static drop budget; the top takes 2.0%
ir_drop_pct = 1.0

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

# Core clock, functional
[[timing.clock]]
name           = "*"
modes          = ["func"]
period_ns      = 0.952
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: the tile's core sized for its cells at 68%, shaped for 1.1:1 (60.102 x 55.080 um)
[[goal]]
figure = "die_area_um2"
max    = 3311.0

# Area and power recovery of release 1.1: hold buffering at the pins and on chain links (1.0: 2,274.6 um2, 3.587 mW)
[[goal]]
figure = "cell_area_um2"
max    = 2200.0

[[goal]]
figure = "power_mw"
max    = 3.50
