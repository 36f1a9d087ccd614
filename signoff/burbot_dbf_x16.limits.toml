kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 1.5 }

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.712
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.424
uncertainty_ns = [0.008, 0.021]

# SCAN SHIFT CLOCKS
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# SAMPLE INPUT
[[timing.port]]
name = "smp_in_*"
modes = ["func"]
input_ns = [0.0, 0.463]
output_ns = [0.0, 0.463]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# PARAMETER INPUT
[[timing.port]]
name = "prm_in_*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# FILTERED OUTPUT
[[timing.port]]
name = "flt_out_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# AXI4-LITE
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.712]
output_ns = [0.0, 0.712]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# CLOCK, RESET AND TEST PORTS IN FUNCTIONAL MODE
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# THROUGHPUT
# The 96-channel part runs 16 lanes per engine, one macroblock pair every 12
# cycles in the workload's steady state. The engines are hardened blocks, so
# the macro area counts them and has no goal here.
[[goal]]
figure = "bench_lanes"
min = 16
max = 16

[[goal]]
figure = "pair_cycles_at_16_lanes"
value = "bench_pair_cycles * bench_lanes / 16"
max = 12.0

# OUTLINE
# Fixed at the RTL freeze of the 96-channel part: 362 x 226 um, the 1.6:1
# rectangle at 60% of the first-synthesis cells of all three levels and the
# 36 SRAMs.
[[goal]]
figure = "die_area_um2"
min = 81811.0
max = 81813.0
