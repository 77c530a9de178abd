include = ["signoff/tillite_l1.limits.toml", "signoff/tillite_l1_feed_points.toml"]
design = "designs/tillite_l1.json"

[files]
synth = "build/tillite_l1/synth.v"
odb = "build/tillite_l1/final.odb"
gds = "build/tillite_l1/final.gds"

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "l1_bank"
lef = "build/views/l1_bank.lef"
gds = "build/l1_bank/final.gds"
lib = { slow = "build/views/l1_bank_SS.lib", typical = "build/views/l1_bank_TT.lib", fast = "build/views/l1_bank_FF.lib" }
report = "build/signoff_bank/report.json"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/tillite_l1_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/tillite_l1_shift.sdc"]

# SCAN
# The chain ends have no budget of their own in func. They carry no data there
# and are held to the SDC's loose 0.5 ns, so that they stay constrained.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[inserted]]
hold = { scan_en = 0, "u_bank*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement, while the RTL ties scan_out and the banks' scan inputs low; the banks' scan inputs are read only while scan_en is high"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every AXI response is OKAY"

[[allow]]
what = "unread_input"
names = ["req*_addr[0]", "req*_addr[1]", "req*_addr[2]", "req*_addr[3]", "req*_addr[4]"]
reason = "the byte offset within a sector is ignored, since a whole 32 B sector is returned"

[[allow]]
what = "unread_input"
names = ["axi_wstrb"]
reason = "write strobes are ignored and every write takes the whole word"

[[allow]]
what = "unread_input"
names = [
  "axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]",
  "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]",
  "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]",
  "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
]
reason = "no writable register field lies above bit 3"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_axi_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and pass two-flop synchronizers on core_clk"

# POWER
[power]
workload = "test=workload"
