# isobar_dpa: limits from the ISOBAR-DPA specification

kind = "block"
kit  = "asap7"

# Planned size of the control top alone is about 27,000 cells; the ceiling is twice that
cells = 54000

[limits]
# Top share of the 3% static drop budget; each tile takes 1.0%
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# AXI4-Lite clock, 525 MHz, divided outside the block from the core clock's source
[[timing.clock]]
name      = ["axi_clk"]
modes     = ["func"]
period_ns = 1.904

# Core clock, 1.05 GHz
[[timing.clock]]
name           = "*"
modes          = ["func"]
period_ns      = 0.952
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz, both clocks
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# A and B operand streams: the operand buffers adjoin the block
[[timing.port]]
name     = ["a_valid", "a_data", "b_valid", "b_data"]
modes    = ["func"]
input_ns = [0.0, 0.430]

# Operand ready: the sequencer sits across the core
[[timing.port]]
name      = ["a_ready", "b_ready"]
modes     = ["func"]
output_ns = [0.0, 0.500]

# Result port
[[timing.port]]
name      = ["res_valid", "res_last", "res_data"]
modes     = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name     = ["res_ready"]
modes    = ["func"]
input_ns = [0.0, 0.400]

# AXI4-Lite, against axi_clk
[[timing.port]]
name      = ["s_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.950]
output_ns = [0.0, 0.950]

# Clocks, resets and scan in functional mode: half the period of their clock
[[timing.port]]
name       = "*"
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4.0

# Every port in scan shift
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4.0

# Sustained FP8 throughput at 16 slots: 16 tiles x 16 products a cycle
[[goal]]
figure = "bench_fp8_macs_per_cycle"
min    = 253.0

# Outline at RTL freeze: 16 tiles at 68%, channels within 10 um, the south strip, 1.1:1 (295.812 x 268.920 um)
[[goal]]
figure = "die_area_um2"
max    = 79550.0

# Area recovery of release 1.4: hold cells ahead of the FIFO issue registers and the tile pins (1.0: 5,577.8 um2; 1.1: 4,538.7; 1.2: 4,775.8)
[[goal]]
figure = "cell_area_um2"
max    = 4650.0

# Power recovery of release 1.1 (1.0: 69.95 mW)
[[goal]]
figure = "power_mw"
max    = 67.0
