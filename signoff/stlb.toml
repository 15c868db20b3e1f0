# Sign-off of the top level with its four banks
include = "signoff/stlb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/stlb/1_synth.v"
odb = "build/stlb/6_final.odb"
gds = "build/stlb/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "stlb_bank"
lef = "build/stlb_bank/stlb_bank.lef"
gds = "build/stlb_bank/6_final.gds"
lib = { slow = "build/stlb_bank/stlb_bank_slow.lib", typical = "build/stlb_bank/stlb_bank_typical.lib", fast = "build/stlb_bank/stlb_bank_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/stlb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stlb.shift.sdc"]

# APB domain
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.csr_req*", "u_csr.csr_ack*"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.csr_addr*", "u_apb.csr_write*", "u_apb.csr_wdata*", "u_csr.csr_rdata*", "u_csr.csr_error*"]
reason = "held stable while the request or acknowledge that qualifies them is high"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through two-flop reset synchronizers"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are stitched into chains after placement"
