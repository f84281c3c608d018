# lsu_bank: one load bank partition, placed eight times in lsu_cluster

kind = "block"
kit = "asap7"
cells = 40000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_128x64 = 1.2
macro_mw.fakeregfile_32x46 = 0.8

# Outline fixed at RTL freeze: the bank die that 52% partition utilization
# gives for the frozen RTL at 26 queue entries is 12,366 um2; this bounds it
# with 2% for track and site alignment. The aspect of the bank is free.

[[goal]]
figure = "die_area_um2"
max = 12600
