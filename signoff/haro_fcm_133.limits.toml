# Haro-FCM 133 MHz grade sign-off limits: the specification's targets with clk_vec at 7.50 ns
kind = "block"
kit = "ihp-sg13g2"

# planned 30,000 cells; synthesis settings alone move the count by half
cells = 60000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks by mode
[[timing.clock]]
name = "clk_vec"
modes = ["func"]
period_ns = 7.50
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# functional port budgets by interface
[[timing.port]]
name = "pch_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "vec_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "frec_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# throughput of the workload run
[[goal]]
figure = "bench_vectors_per_cycle"
min = 1.0

[[goal]]
figure = "bench_compares_per_cycle"
min = 1.0

[[goal]]
figure = "bench_records_per_cycle"
min = 1.0

[[goal]]
figure = "bench_bitmap_updates_per_cycle"
min = 1.0

# outline fixed at RTL freeze: die 1,988.16 x 1,334.34 um, from 56% utilization at 3:2
[[goal]]
figure = "die_area_um2"
min = 2652000
max = 2653700

[[goal]]
figure = "die_width_um"
min = 1988.0
max = 1988.4
