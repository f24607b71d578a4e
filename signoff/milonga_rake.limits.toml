kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3.0

[timing]
max_delay_ns = 6.993

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 6.993
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 45.45
uncertainty_ns = [0.05, 1.364]

[[timing.clock]]
name = ["clk_mac"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["clk_core", "clk_smp", "clk_mac", "clk_ring"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["smp_valid", "smp_data*"]
modes = ["func"]
input_ns = [2.0, 20.0]
against = "pin"

[[timing.port]]
name = ["seed_valid", "seed_addr*", "seed_data*"]
modes = ["func"]
input_ns = [0.0, 3.1]
against = "mean"

[[timing.port]]
name = ["dec_valid", "dec_data*", "dec_quality*"]
modes = ["func"]
output_ns = [0.0, 12.5]
against = "mean"

[[timing.port]]
name = ["ring_in", "ring_shift", "ring_update", "ring_out"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
against = "mean"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_cycles_per_codeword"
max = 104

[[goal]]
figure = "bench_latency_cycles"
max = 240

# outline fixed at RTL freeze: die 1300.32 by 2600.64 um
[[goal]]
figure = "die_area_um2"
max = 3381665
