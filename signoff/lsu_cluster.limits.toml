# lsu_cluster: load address-generation and L1 data-access cluster, top level

kind = "block"
kit = "asap7"
cells = 24000

[timing]
max_delay_ns = 1.25

# Clocks

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Ports in functional mode

[[timing.port]]
name = "is*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "wb*"
modes = ["func"]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "wk*"
modes = ["func"]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "tg*"
modes = ["func"]
input_ns = [0.0, 0.810]
output_ns = [0.0, 0.810]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "fl*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "st*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ahb*"
modes = ["func"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Ports in scan shift

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Bench figures

[[goal]]
figure = "bench_loads_per_cycle"
min = 3.0

[[goal]]
figure = "bench_max_load_to_use_cycles"
max = 10

[[goal]]
figure = "bench_min_wakeup_lead_min_cycles"
min = 2

[[goal]]
figure = "bench_max_wakeup_lead_max_cycles"
max = 2

# Outline fixed at RTL freeze: eight banks of the frozen outline (12,366 um2
# each), three 12 um channels a row, the spine and the edge strips, at a
# 2.5:1 rectangle, come to about 155,000 um2; this bounds it with about 1%
# for track and site alignment. The 2.5:1 ratio itself is checked by the
# floorplan check of the project.

[[goal]]
figure = "die_area_um2"
max = 157000
