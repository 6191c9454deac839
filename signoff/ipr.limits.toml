# ipr: limits from the specification

kind = "block"
kit  = "asap7"

# Planned cells at 8 lanes, as corrected at the first synthesis from the
# first estimate of 50,000
cells = 100000

[limits]
ir_drop_pct = 3

# Core clock, SS 0.63 V 100 C, hold also at FF
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.1574
uncertainty_ns = [0.008, 0.035]

# Register port clock, asynchronous to clk
[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.008, 0.035]

# Scan shift, 16 chains
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# Coefficients in, west edge
[[timing.port]]
name      = "coef_*"
modes     = ["func"]
input_ns  = [0.0, 0.465]
output_ns = [0.0, 0.465]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Inter samples in, north edge
[[timing.port]]
name      = "inter_*"
modes     = ["func"]
input_ns  = [0.0, 0.580]
output_ns = [0.0, 0.580]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Reconstructed blocks out, east edge
[[timing.port]]
name      = "recon_*"
modes     = ["func"]
input_ns  = [0.0, 0.465]
output_ns = [0.0, 0.465]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Register port, south edge, on cfg_clk
[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Signals on M1 to M7, M8 and M9 for power only
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# 3 mW assumed for each macro
[power]
macro_mw.fakeram7_128x64     = 3.0
macro_mw.fakeregfile_128x64  = 3.0

# Sustained throughput at 8 lanes, from the workload's FIGURE mb_cycles
[[goal]]
figure = "bench_mb_cycles"
max    = 64

# Outline fixed at RTL freeze from 52% utilization, 241 x 151 um
[[goal]]
figure = "die_area_um2"
max    = 36391
