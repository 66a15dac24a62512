kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 1.6

[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 7.2087

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0

[[timing.clock]]
name = "smp_clk"
modes = ["func", "bist"]
period_ns = 122.549

[[timing.clock]]
name = "host_clk"
modes = ["func", "bist"]
period_ns = 20.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = ["b0_*", "b1_*"]
modes = ["func", "bist"]
input_ns = [5.0, 60.0]
against = "pin"

[[timing.port]]
name = ["hi_*", "ho_*"]
modes = ["func", "bist"]
input_ns = [2.0, 9.0]
output_ns = [0.0, 8.0]
against = "pin"

[[goal]]
figure = "bench_cycles_per_sample"
max = 17

[[goal]]
figure = "bench_decode_cycles"
max = 4096

[[goal]]
figure = "die_area_um2"
max = 6996100
