include = "signoff/cancrinite_bf.limits.toml"
design = "design.json"
patience = 4

# the partition's views (CI's early run takes the ones from its placed database) and the top's build folder
[vars]
views = "build/bank_partition/views"
top = "build/cancrinite_bf"

[files]
synth = "$top/synth.v"
odb = "$top/final.odb"
gds = "$top/final.gds"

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

# APB bits that no register reads
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned, and no register has a writable bit above bit 1"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_reset_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through the reset synchronizers"

# single-bit controls and acknowledges, each through a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["clear_ack", "clear_request", "count_enable", "intake_enable", "snapshot_ack", "snapshot_request", "core_reset_sync_n"]
reason = "CTRL bits and the clear and snapshot handshakes, and the core's reset state for STATUS, each a level held until acknowledged"

# counter snapshot, loaded on the edge before the acknowledge and held until the request drops
[[crossing]]
scheme = "qualified"
from = ["snapshot_accepted", "snapshot_returned", "snapshot_duplicates", "snapshot_stalls"]
reason = "the APB copies load only on an edge that sees the synchronized snapshot acknowledge with the request high; the core stops loading its snapshot on the edge before the one that raises the acknowledge, loads only out of reset, raises the acknowledge only out of reset so that a load that an asserting reset may have cut is never acknowledged, and the acknowledge has no reset and falls only after the request, so the snapshot is unchanged from before the first synchronizer stage samples the acknowledge until after the copy (assertions in apb_registers and event_counters check this in simulation)"

# scan inputs to the partitions in function mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan_in is quiet in function mode; in shift mode it is timed against the shift clock"

# bumps: written by signoff/bumps.py
[power]
sources.VDD = [
    ["M9", 27.660, 7.560], ["M9", 27.660, 11.560], ["M9", 27.660, 15.560], ["M9", 27.660, 19.560], ["M9", 27.660, 23.560],
    ["M9", 27.660, 57.560], ["M9", 27.660, 61.560], ["M9", 27.660, 65.560], ["M9", 27.660, 69.560], ["M9", 27.660, 73.560],
    ["M9", 27.660, 107.560], ["M9", 27.660, 111.560], ["M9", 27.660, 115.560], ["M9", 27.660, 119.560], ["M9", 27.660, 123.560],
    ["M9", 27.660, 157.560], ["M9", 27.660, 161.560], ["M9", 27.660, 165.560], ["M9", 27.660, 169.560], ["M9", 27.660, 173.560],
    ["M9", 27.660, 207.560], ["M9", 27.660, 211.560], ["M9", 27.660, 215.560], ["M9", 27.660, 219.560], ["M9", 27.660, 223.560],
    ["M9", 77.060, 7.560], ["M9", 77.060, 11.560], ["M9", 77.060, 15.560], ["M9", 77.060, 19.560], ["M9", 77.060, 23.560],
    ["M9", 77.060, 57.560], ["M9", 77.060, 61.560], ["M9", 77.060, 65.560], ["M9", 77.060, 69.560], ["M9", 77.060, 73.560],
    ["M9", 77.060, 107.560], ["M9", 77.060, 111.560], ["M9", 77.060, 115.560], ["M9", 77.060, 119.560], ["M9", 77.060, 123.560],
    ["M9", 77.060, 157.560], ["M9", 77.060, 161.560], ["M9", 77.060, 165.560], ["M9", 77.060, 169.560], ["M9", 77.060, 173.560],
    ["M9", 77.060, 207.560], ["M9", 77.060, 211.560], ["M9", 77.060, 215.560], ["M9", 77.060, 219.560], ["M9", 77.060, 223.560],
    ["M9", 126.460, 7.560], ["M9", 126.460, 11.560], ["M9", 126.460, 15.560], ["M9", 126.460, 19.560], ["M9", 126.460, 23.560],
    ["M9", 126.460, 57.560], ["M9", 126.460, 61.560], ["M9", 126.460, 65.560], ["M9", 126.460, 69.560], ["M9", 126.460, 73.560],
    ["M9", 126.460, 107.560], ["M9", 126.460, 111.560], ["M9", 126.460, 115.560], ["M9", 126.460, 119.560], ["M9", 126.460, 123.560],
    ["M9", 126.460, 157.560], ["M9", 126.460, 161.560], ["M9", 126.460, 165.560], ["M9", 126.460, 169.560], ["M9", 126.460, 173.560],
    ["M9", 126.460, 207.560], ["M9", 126.460, 211.560], ["M9", 126.460, 215.560], ["M9", 126.460, 219.560], ["M9", 126.460, 223.560],
    ["M9", 175.860, 7.560], ["M9", 175.860, 11.560], ["M9", 175.860, 15.560], ["M9", 175.860, 19.560], ["M9", 175.860, 23.560],
    ["M9", 175.860, 57.560], ["M9", 175.860, 61.560], ["M9", 175.860, 65.560], ["M9", 175.860, 69.560], ["M9", 175.860, 73.560],
    ["M9", 175.860, 107.560], ["M9", 175.860, 111.560], ["M9", 175.860, 115.560], ["M9", 175.860, 119.560], ["M9", 175.860, 123.560],
    ["M9", 175.860, 157.560], ["M9", 175.860, 161.560], ["M9", 175.860, 165.560], ["M9", 175.860, 169.560], ["M9", 175.860, 173.560],
    ["M9", 175.860, 207.560], ["M9", 175.860, 211.560], ["M9", 175.860, 215.560], ["M9", 175.860, 219.560], ["M9", 175.860, 223.560],
    ["M9", 225.260, 7.560], ["M9", 225.260, 11.560], ["M9", 225.260, 15.560], ["M9", 225.260, 19.560], ["M9", 225.260, 23.560],
    ["M9", 225.260, 57.560], ["M9", 225.260, 61.560], ["M9", 225.260, 65.560], ["M9", 225.260, 69.560], ["M9", 225.260, 73.560],
    ["M9", 225.260, 107.560], ["M9", 225.260, 111.560], ["M9", 225.260, 115.560], ["M9", 225.260, 119.560], ["M9", 225.260, 123.560],
    ["M9", 225.260, 157.560], ["M9", 225.260, 161.560], ["M9", 225.260, 165.560], ["M9", 225.260, 169.560], ["M9", 225.260, 173.560],
    ["M9", 225.260, 207.560], ["M9", 225.260, 211.560], ["M9", 225.260, 215.560], ["M9", 225.260, 219.560], ["M9", 225.260, 223.560],
    ["M9", 274.660, 7.560], ["M9", 274.660, 11.560], ["M9", 274.660, 15.560], ["M9", 274.660, 19.560], ["M9", 274.660, 23.560],
    ["M9", 274.660, 57.560], ["M9", 274.660, 61.560], ["M9", 274.660, 65.560], ["M9", 274.660, 69.560], ["M9", 274.660, 73.560],
    ["M9", 274.660, 107.560], ["M9", 274.660, 111.560], ["M9", 274.660, 115.560], ["M9", 274.660, 119.560], ["M9", 274.660, 123.560],
    ["M9", 274.660, 157.560], ["M9", 274.660, 161.560], ["M9", 274.660, 165.560], ["M9", 274.660, 169.560], ["M9", 274.660, 173.560],
    ["M9", 274.660, 207.560], ["M9", 274.660, 211.560], ["M9", 274.660, 215.560], ["M9", 274.660, 219.560], ["M9", 274.660, 223.560],
    ["M9", 324.060, 7.560], ["M9", 324.060, 11.560], ["M9", 324.060, 15.560], ["M9", 324.060, 19.560], ["M9", 324.060, 23.560],
    ["M9", 324.060, 57.560], ["M9", 324.060, 61.560], ["M9", 324.060, 65.560], ["M9", 324.060, 69.560], ["M9", 324.060, 73.560],
    ["M9", 324.060, 107.560], ["M9", 324.060, 111.560], ["M9", 324.060, 115.560], ["M9", 324.060, 119.560], ["M9", 324.060, 123.560],
    ["M9", 324.060, 157.560], ["M9", 324.060, 161.560], ["M9", 324.060, 165.560], ["M9", 324.060, 169.560], ["M9", 324.060, 173.560],
    ["M9", 324.060, 207.560], ["M9", 324.060, 211.560], ["M9", 324.060, 215.560], ["M9", 324.060, 219.560], ["M9", 324.060, 223.560],
    ["M9", 373.460, 7.560], ["M9", 373.460, 11.560], ["M9", 373.460, 15.560], ["M9", 373.460, 19.560], ["M9", 373.460, 23.560],
    ["M9", 373.460, 57.560], ["M9", 373.460, 61.560], ["M9", 373.460, 65.560], ["M9", 373.460, 69.560], ["M9", 373.460, 73.560],
    ["M9", 373.460, 107.560], ["M9", 373.460, 111.560], ["M9", 373.460, 115.560], ["M9", 373.460, 119.560], ["M9", 373.460, 123.560],
    ["M9", 373.460, 157.560], ["M9", 373.460, 161.560], ["M9", 373.460, 165.560], ["M9", 373.460, 169.560], ["M9", 373.460, 173.560],
    ["M9", 373.460, 207.560], ["M9", 373.460, 211.560], ["M9", 373.460, 215.560], ["M9", 373.460, 219.560], ["M9", 373.460, 223.560],
    ["M9", 422.860, 7.560], ["M9", 422.860, 11.560], ["M9", 422.860, 15.560], ["M9", 422.860, 19.560], ["M9", 422.860, 23.560],
    ["M9", 422.860, 57.560], ["M9", 422.860, 61.560], ["M9", 422.860, 65.560], ["M9", 422.860, 69.560], ["M9", 422.860, 73.560],
    ["M9", 422.860, 107.560], ["M9", 422.860, 111.560], ["M9", 422.860, 115.560], ["M9", 422.860, 119.560], ["M9", 422.860, 123.560],
    ["M9", 422.860, 157.560], ["M9", 422.860, 161.560], ["M9", 422.860, 165.560], ["M9", 422.860, 169.560], ["M9", 422.860, 173.560],
    ["M9", 422.860, 207.560], ["M9", 422.860, 211.560], ["M9", 422.860, 215.560], ["M9", 422.860, 219.560], ["M9", 422.860, 223.560],
]
sources.VSS = [
    ["M9", 2.960, 7.246], ["M9", 2.960, 11.246], ["M9", 2.960, 15.246], ["M9", 2.960, 19.246], ["M9", 2.960, 23.246],
    ["M9", 2.960, 57.246], ["M9", 2.960, 61.246], ["M9", 2.960, 65.246], ["M9", 2.960, 69.246], ["M9", 2.960, 73.246],
    ["M9", 2.960, 107.246], ["M9", 2.960, 111.246], ["M9", 2.960, 115.246], ["M9", 2.960, 119.246], ["M9", 2.960, 123.246],
    ["M9", 2.960, 157.246], ["M9", 2.960, 161.246], ["M9", 2.960, 165.246], ["M9", 2.960, 169.246], ["M9", 2.960, 173.246],
    ["M9", 2.960, 207.246], ["M9", 2.960, 211.246], ["M9", 2.960, 215.246], ["M9", 2.960, 219.246], ["M9", 2.960, 223.246],
    ["M9", 52.360, 7.246], ["M9", 52.360, 11.246], ["M9", 52.360, 15.246], ["M9", 52.360, 19.246], ["M9", 52.360, 23.246],
    ["M9", 52.360, 57.246], ["M9", 52.360, 61.246], ["M9", 52.360, 65.246], ["M9", 52.360, 69.246], ["M9", 52.360, 73.246],
    ["M9", 52.360, 107.246], ["M9", 52.360, 111.246], ["M9", 52.360, 115.246], ["M9", 52.360, 119.246], ["M9", 52.360, 123.246],
    ["M9", 52.360, 157.246], ["M9", 52.360, 161.246], ["M9", 52.360, 165.246], ["M9", 52.360, 169.246], ["M9", 52.360, 173.246],
    ["M9", 52.360, 207.246], ["M9", 52.360, 211.246], ["M9", 52.360, 215.246], ["M9", 52.360, 219.246], ["M9", 52.360, 223.246],
    ["M9", 101.760, 7.246], ["M9", 101.760, 11.246], ["M9", 101.760, 15.246], ["M9", 101.760, 19.246], ["M9", 101.760, 23.246],
    ["M9", 101.760, 57.246], ["M9", 101.760, 61.246], ["M9", 101.760, 65.246], ["M9", 101.760, 69.246], ["M9", 101.760, 73.246],
    ["M9", 101.760, 107.246], ["M9", 101.760, 111.246], ["M9", 101.760, 115.246], ["M9", 101.760, 119.246], ["M9", 101.760, 123.246],
    ["M9", 101.760, 157.246], ["M9", 101.760, 161.246], ["M9", 101.760, 165.246], ["M9", 101.760, 169.246], ["M9", 101.760, 173.246],
    ["M9", 101.760, 207.246], ["M9", 101.760, 211.246], ["M9", 101.760, 215.246], ["M9", 101.760, 219.246], ["M9", 101.760, 223.246],
    ["M9", 151.160, 7.246], ["M9", 151.160, 11.246], ["M9", 151.160, 15.246], ["M9", 151.160, 19.246], ["M9", 151.160, 23.246],
    ["M9", 151.160, 57.246], ["M9", 151.160, 61.246], ["M9", 151.160, 65.246], ["M9", 151.160, 69.246], ["M9", 151.160, 73.246],
    ["M9", 151.160, 107.246], ["M9", 151.160, 111.246], ["M9", 151.160, 115.246], ["M9", 151.160, 119.246], ["M9", 151.160, 123.246],
    ["M9", 151.160, 157.246], ["M9", 151.160, 161.246], ["M9", 151.160, 165.246], ["M9", 151.160, 169.246], ["M9", 151.160, 173.246],
    ["M9", 151.160, 207.246], ["M9", 151.160, 211.246], ["M9", 151.160, 215.246], ["M9", 151.160, 219.246], ["M9", 151.160, 223.246],
    ["M9", 200.560, 7.246], ["M9", 200.560, 11.246], ["M9", 200.560, 15.246], ["M9", 200.560, 19.246], ["M9", 200.560, 23.246],
    ["M9", 200.560, 57.246], ["M9", 200.560, 61.246], ["M9", 200.560, 65.246], ["M9", 200.560, 69.246], ["M9", 200.560, 73.246],
    ["M9", 200.560, 107.246], ["M9", 200.560, 111.246], ["M9", 200.560, 115.246], ["M9", 200.560, 119.246], ["M9", 200.560, 123.246],
    ["M9", 200.560, 157.246], ["M9", 200.560, 161.246], ["M9", 200.560, 165.246], ["M9", 200.560, 169.246], ["M9", 200.560, 173.246],
    ["M9", 200.560, 207.246], ["M9", 200.560, 211.246], ["M9", 200.560, 215.246], ["M9", 200.560, 219.246], ["M9", 200.560, 223.246],
    ["M9", 249.960, 7.246], ["M9", 249.960, 11.246], ["M9", 249.960, 15.246], ["M9", 249.960, 19.246], ["M9", 249.960, 23.246],
    ["M9", 249.960, 57.246], ["M9", 249.960, 61.246], ["M9", 249.960, 65.246], ["M9", 249.960, 69.246], ["M9", 249.960, 73.246],
    ["M9", 249.960, 107.246], ["M9", 249.960, 111.246], ["M9", 249.960, 115.246], ["M9", 249.960, 119.246], ["M9", 249.960, 123.246],
    ["M9", 249.960, 157.246], ["M9", 249.960, 161.246], ["M9", 249.960, 165.246], ["M9", 249.960, 169.246], ["M9", 249.960, 173.246],
    ["M9", 249.960, 207.246], ["M9", 249.960, 211.246], ["M9", 249.960, 215.246], ["M9", 249.960, 219.246], ["M9", 249.960, 223.246],
    ["M9", 299.360, 7.246], ["M9", 299.360, 11.246], ["M9", 299.360, 15.246], ["M9", 299.360, 19.246], ["M9", 299.360, 23.246],
    ["M9", 299.360, 57.246], ["M9", 299.360, 61.246], ["M9", 299.360, 65.246], ["M9", 299.360, 69.246], ["M9", 299.360, 73.246],
    ["M9", 299.360, 107.246], ["M9", 299.360, 111.246], ["M9", 299.360, 115.246], ["M9", 299.360, 119.246], ["M9", 299.360, 123.246],
    ["M9", 299.360, 157.246], ["M9", 299.360, 161.246], ["M9", 299.360, 165.246], ["M9", 299.360, 169.246], ["M9", 299.360, 173.246],
    ["M9", 299.360, 207.246], ["M9", 299.360, 211.246], ["M9", 299.360, 215.246], ["M9", 299.360, 219.246], ["M9", 299.360, 223.246],
    ["M9", 348.760, 7.246], ["M9", 348.760, 11.246], ["M9", 348.760, 15.246], ["M9", 348.760, 19.246], ["M9", 348.760, 23.246],
    ["M9", 348.760, 57.246], ["M9", 348.760, 61.246], ["M9", 348.760, 65.246], ["M9", 348.760, 69.246], ["M9", 348.760, 73.246],
    ["M9", 348.760, 107.246], ["M9", 348.760, 111.246], ["M9", 348.760, 115.246], ["M9", 348.760, 119.246], ["M9", 348.760, 123.246],
    ["M9", 348.760, 157.246], ["M9", 348.760, 161.246], ["M9", 348.760, 165.246], ["M9", 348.760, 169.246], ["M9", 348.760, 173.246],
    ["M9", 348.760, 207.246], ["M9", 348.760, 211.246], ["M9", 348.760, 215.246], ["M9", 348.760, 219.246], ["M9", 348.760, 223.246],
    ["M9", 398.160, 7.246], ["M9", 398.160, 11.246], ["M9", 398.160, 15.246], ["M9", 398.160, 19.246], ["M9", 398.160, 23.246],
    ["M9", 398.160, 57.246], ["M9", 398.160, 61.246], ["M9", 398.160, 65.246], ["M9", 398.160, 69.246], ["M9", 398.160, 73.246],
    ["M9", 398.160, 107.246], ["M9", 398.160, 111.246], ["M9", 398.160, 115.246], ["M9", 398.160, 119.246], ["M9", 398.160, 123.246],
    ["M9", 398.160, 157.246], ["M9", 398.160, 161.246], ["M9", 398.160, 165.246], ["M9", 398.160, 169.246], ["M9", 398.160, 173.246],
    ["M9", 398.160, 207.246], ["M9", 398.160, 211.246], ["M9", 398.160, 215.246], ["M9", 398.160, 219.246], ["M9", 398.160, 223.246],
]
# end of bumps
