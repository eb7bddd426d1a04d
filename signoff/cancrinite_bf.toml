include = "signoff/cancrinite_bf.limits.toml"
design = "design.json"
patience = 4

# the partition's views: CI's early run takes the ones from its placed database
[vars]
views = "build/bank_partition/views"

[files]
synth = "build/cancrinite_bf/synth.v"
odb = "build/cancrinite_bf/final.odb"
gds = "build/cancrinite_bf/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "bank_partition"
lef = "$views/bank_partition.lef"
gds = "build/bank_partition/final.gds"
lib = { slow = "$views/bank_partition_ss.lib", typical = "$views/bank_partition_tt.lib", fast = "$views/bank_partition_ff.lib" }

[[mode]]
name = "func"
sdc = ["flow/cancrinite_bf/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cancrinite_bf/shift.sdc"]

# clocks, resets and scan ports in func: quiet inputs driven from the package
# pins, and scan ports held to the shift budget
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_reset_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through the reset synchronizers"
