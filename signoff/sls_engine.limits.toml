kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 10

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20
uncertainty_ns = [0.05, 0.6]

# scan shift at 25 MHz on both clock pins
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.6]

# load stream
[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

# bus and interrupt
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# scan ports, 40% of the shift period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 20

# clocks, resets and every port in a mode without a budget
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# sustained flip rate on 480-variable random 3-SAT at 4.2 clauses per variable
[[goal]]
figure = "bench_kflips_per_s"
min = 3000

# fixed latencies
[[goal]]
figure = "bench_pick_cycles_max"
max = 12

[[goal]]
figure = "bench_write_cycles_max"
max = 7

# outline fixed at RTL freeze: 1.6:1 core at 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 4632000
max = 4632700

[[goal]]
figure = "core_aspect"
value = "core_width_um / core_height_um"
min = 1.59
max = 1.61
