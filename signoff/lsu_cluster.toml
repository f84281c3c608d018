# lsu_cluster: configuration that follows the implementation

include = "signoff/lsu_cluster.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/lsu_cluster/results/asap7/lsu_cluster/base/1_2_yosys.v"
odb   = "build/flow/lsu_cluster/results/asap7/lsu_cluster/base/6_final.odb"
gds   = "build/flow/lsu_cluster/results/asap7/lsu_cluster/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/lsu_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lsu_cluster.shift.sdc"]

[[macro]]
name  = "lsu_bank"
lef   = "build/flow/lsu_bank/abstract/lsu_bank.lef"
gds   = "build/flow/lsu_bank/results/asap7/lsu_bank/base/6_final.gds"
lib   = { slow = "build/flow/lsu_bank/abstract/lsu_bank_slow.lib", typical = "build/flow/lsu_bank/abstract/lsu_bank_typical.lib", fast = "build/flow/lsu_bank/abstract/lsu_bank_fast.lib" }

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

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func"]
reason = "both reset inputs are asynchronous and pass two-flop reset synchronizers"
