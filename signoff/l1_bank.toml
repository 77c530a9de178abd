include = "signoff/l1_bank.limits.toml"
design = "designs/l1_bank.json"

[files]
synth = "build/l1_bank/synth.v"
odb = "build/l1_bank/final.odb"
gds = "build/l1_bank/final.gds"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["sdc/l1_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/l1_bank_shift.sdc"]

# PARTITION BUDGETS
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 12.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement, while the RTL ties scan_out low"

# POWER
[power]
workload = "test=workload"
