# Sign-off of the bank partition
include = "signoff/stlb_bank.limits.toml"
design = "designs/stlb_bank.json"
patience = 3

[files]
synth = "build/stlb_bank/1_synth.v"
odb = "build/stlb_bank/6_final.odb"
gds = "build/stlb_bank/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/stlb_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stlb_bank.shift.sdc"]

# Partition ports, one set for all four copies. A top flop beside the west
# strip drives each input over at most about 450 um of buffered M7 (about
# 300 ps at SS with its clock-to-output), and each output reaches a top flop
# over the same distance, so 600 ps of the 1,111 ps period is given to the
# outside and every port is registered at the bank's edge.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are stitched into chains after placement"
