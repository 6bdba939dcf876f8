# Pathankot-CPMD detector, flat block on sky130hd

kind = "block"
kit = "sky130hd"
# planned size 37,000 cells, doubled as a ceiling for synthesis settings
cells = 74000

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# each SRAM counts 4 mW in the drop analysis
[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.8
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.38]

# scan shift at 25 MHz on both clocks
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.38]

# interface budgets, from the mean clock arrival
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# one symbol every four cycles, from the workload run
[[goal]]
figure = "bench_cycles_per_symbol"
max = 4.0

# decision latency from a symbol's second sample
[[goal]]
figure = "bench_latency_cycles"
max = 2600

# eight 256x32 macros of 190,712.55 um2
[[goal]]
figure = "macro_area_um2"
min = 1525000
max = 1526500

# outline at RTL freeze: 45% starting utilization of a 1.6:1 core, die 2,796.22 x 1,758.96 um
[[goal]]
figure = "die_area_um2"
max = 4925000
