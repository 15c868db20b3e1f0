# Sign-off of the bank partition
include = ["signoff/stlb_bank.limits.toml", "signoff/stlb_bank.budget.toml"]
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

# Partition ports in func are in signoff/stlb_bank.budget.toml, generated with the SDC's budgets; in shift
# every scan port has 2 ns outside of 10 ns.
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

# Beat bits 127:110 are zero in every beat format, so the bank reads none of them
[[allow]]
what = "unread_input"
names = ["req_fill_data[110]", "req_fill_data[111]", "req_fill_data[112]", "req_fill_data[113]", "req_fill_data[114]", "req_fill_data[115]", "req_fill_data[116]", "req_fill_data[117]", "req_fill_data[118]", "req_fill_data[119]", "req_fill_data[120]", "req_fill_data[121]", "req_fill_data[122]", "req_fill_data[123]", "req_fill_data[124]", "req_fill_data[125]", "req_fill_data[126]", "req_fill_data[127]"]
reason = "bits 127:110 of a walker beat carry no field in any beat kind"

# The walk request's entry field is four bits wide for up to 12 miss-queue entries
[[allow]]
what = "constant_output"
names = ["walk_entry[3]"]
reason = "with MQ_ENTRIES at 7 the top bit of the four-bit entry number is always 0"

# The bank's own bench, for rules at the bank's ports that the top never exercises
[[extra_bench]]
top = "stlb_bank_tb"
files = ["tb/stlb_tb_pkg.sv", "tb/stlb_bank_tb.sv"]
plusargs = ["+test=sweep_fields", "+test=retry_limit"]
