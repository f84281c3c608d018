# lsu_bank: configuration that follows the implementation

include = "signoff/lsu_bank.limits.toml"
design  = "designs/lsu_bank.json"

[files]
synth = "build/flow/lsu_bank/results/asap7/lsu_bank/base/1_synth.v"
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

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
