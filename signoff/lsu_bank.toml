# lsu_bank: configuration that follows the implementation

include = "signoff/lsu_bank.limits.toml"
design  = "designs/lsu_bank.json"

[files]
synth = "build/flow/lsu_bank/results/asap7/lsu_bank/base/1_2_yosys.v"
odb   = "build/flow/lsu_bank/results/asap7/lsu_bank/base/6_final.odb"
gds   = "build/flow/lsu_bank/results/asap7/lsu_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/lsu_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lsu_bank.shift.sdc"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

# Bank bench at the bank's own ports, beside the cluster bench
[[extra_bench]]
top       = "lsu_bank_tb"
files     = ["tb/lsu_bank_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=loads", "+test=stores", "+test=ecc", "+test=mixed +seed=1", "+test=mixed +seed=2", "+test=reset"]

# Port budgets of the bank: every input is captured and every output driven
# by a register at the bank edge, so the top's wire and logic get the rest of
# the cycle (constraints/lsu_bank.func.sdc gives the derivation)

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.875]
output_ns = [0.0, 0.875]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# The buses whose top side the eight placed contexts showed longer get a
# larger top part, and every output changes no earlier than 30 ps after the
# bank's mean arrival (Ambergris-LSU bank port budgets, section 2)

[[timing.port]]
name      = "al_*"
modes     = ["func"]
input_ns  = [0.0, 1.0]

[[timing.port]]
name      = "el_*"
modes     = ["func"]
output_ns = [-0.030, 1.0]

[[timing.port]]
name      = "rt_*"
modes     = ["func"]
output_ns = [-0.030, 0.925]

[[timing.port]]
name      = "pk_*"
modes     = ["func"]
output_ns = [-0.030, 0.875]

[[timing.port]]
name      = "rd_*"
modes     = ["func"]
output_ns = [-0.030, 0.875]

[[timing.port]]
name      = "ev_*"
modes     = ["func"]
output_ns = [-0.030, 0.875]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
