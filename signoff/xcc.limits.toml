# Ameiva-XCC exchange and login context cache: the specification's limits

kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000 standard cells

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "M7"                   # signal routing on M1 to M7

[power.macro_mw]                   # assumed power of each SRAM macro
fakeram7_64x256 = 4
fakeregfile_128x64 = 2             # tags and data
fakeram7_2048x39 = 3

# Clocks: core 966.8 MHz, ring 200 MHz; scan shift at 100 MHz

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0343
uncertainty_ns = [0.008, 0.031]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.031]

[[timing.clock]]
name = ["core_clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.031]

# Port budgets, as shares of the clock of each port's delay

[[timing.port]]
name = ["rx*"]                     # receive ports, west edge
modes = ["func", "shift"]
input_pct = [0, 42]
output_pct = [0, 40]

[[timing.port]]
name = ["tx*"]                     # transmit ports, east edge
modes = ["func", "shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["dma*"]                    # DMA bus, north edge
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["abt*", "ring*", "core_rst_n", "scan*"]   # abort queue, ring, reset and test ports, south edge
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Throughput and latency, from the testbench's hit-stream run

[[goal]]
figure = "bench_hit_lookups_per_kcycle"   # FIGURE hit_lookups_per_kcycle: lookups answered per 1,000 cycles on hits
min = 1000

[[goal]]
figure = "bench_hit_latency_cycles"       # FIGURE hit_latency_cycles: request accepted to response valid, no contention
max = 7

# Outline at 54% starting utilization, 3:2 taller than wide: a die of
# 163.782 x 245.97 um from the synthesis of the frozen RTL, scan flops and
# macros included

[[goal]]
figure = "die_area_um2"
max = 40286
