include = "signoff/bank_partition.limits.toml"
design = "designs/bank_partition.json"

[files]
synth = "build/bank_partition/synth.v"
odb = "build/bank_partition/final.odb"
gds = "build/bank_partition/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# the top's store, simulated where the partition is tested inside the top's bench
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["flow/bank_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/bank_partition/shift.sdc"]

# partition budgets: the top's dispatch and answer registers stand beside these pins
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after placement"

# the floorplan target script must see a pin moved off the south edge
[[fault]]
name = "pin_on_north_edge"
build = "openroad -no_init -exit tests/faults/pin_north.tcl"
command = "CHECK_DB=build/bank_partition/4_placed.odb BLOCK=bank_partition openroad -no_init -exit flow/checks/floorplan_targets.tcl"
says = "target pin sides: FAIL"
needs = ["build/bank_partition/4_placed.odb"]
