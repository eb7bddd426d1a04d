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

# counter snapshot, held by the core while its acknowledge is high
[[crossing]]
scheme = "qualified"
from = ["snapshot_accepted", "snapshot_returned", "snapshot_duplicates", "snapshot_stalls"]
reason = "the APB copies load only when the synchronized snapshot acknowledge is seen, and the core holds its snapshot until the request drops"

# scan inputs to the partitions in function mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan_in is quiet in function mode; in shift mode it is timed against the shift clock"

# bumps: written by signoff/bumps.py
[power]
sources.VDD = [
    ["M9", 37.16, 7.0], ["M9", 37.16, 11.0], ["M9", 37.16, 15.0], ["M9", 37.16, 19.0], ["M9", 37.16, 23.0],
    ["M9", 37.16, 57.0], ["M9", 37.16, 61.0], ["M9", 37.16, 65.0], ["M9", 37.16, 69.0], ["M9", 37.16, 73.0],
    ["M9", 37.16, 107.0], ["M9", 37.16, 111.0], ["M9", 37.16, 115.0], ["M9", 37.16, 119.0], ["M9", 37.16, 123.0],
    ["M9", 37.16, 157.0], ["M9", 37.16, 161.0], ["M9", 37.16, 165.0], ["M9", 37.16, 169.0], ["M9", 37.16, 173.0],
    ["M9", 37.16, 207.0], ["M9", 37.16, 211.0], ["M9", 37.16, 215.0], ["M9", 37.16, 219.0], ["M9", 37.16, 223.0],
    ["M9", 87.16, 7.0], ["M9", 87.16, 11.0], ["M9", 87.16, 15.0], ["M9", 87.16, 19.0], ["M9", 87.16, 23.0],
    ["M9", 87.16, 57.0], ["M9", 87.16, 61.0], ["M9", 87.16, 65.0], ["M9", 87.16, 69.0], ["M9", 87.16, 73.0],
    ["M9", 87.16, 107.0], ["M9", 87.16, 111.0], ["M9", 87.16, 115.0], ["M9", 87.16, 119.0], ["M9", 87.16, 123.0],
    ["M9", 87.16, 157.0], ["M9", 87.16, 161.0], ["M9", 87.16, 165.0], ["M9", 87.16, 169.0], ["M9", 87.16, 173.0],
    ["M9", 87.16, 207.0], ["M9", 87.16, 211.0], ["M9", 87.16, 215.0], ["M9", 87.16, 219.0], ["M9", 87.16, 223.0],
    ["M9", 137.16, 7.0], ["M9", 137.16, 11.0], ["M9", 137.16, 15.0], ["M9", 137.16, 19.0], ["M9", 137.16, 23.0],
    ["M9", 137.16, 57.0], ["M9", 137.16, 61.0], ["M9", 137.16, 65.0], ["M9", 137.16, 69.0], ["M9", 137.16, 73.0],
    ["M9", 137.16, 107.0], ["M9", 137.16, 111.0], ["M9", 137.16, 115.0], ["M9", 137.16, 119.0], ["M9", 137.16, 123.0],
    ["M9", 137.16, 157.0], ["M9", 137.16, 161.0], ["M9", 137.16, 165.0], ["M9", 137.16, 169.0], ["M9", 137.16, 173.0],
    ["M9", 137.16, 207.0], ["M9", 137.16, 211.0], ["M9", 137.16, 215.0], ["M9", 137.16, 219.0], ["M9", 137.16, 223.0],
    ["M9", 187.16, 7.0], ["M9", 187.16, 11.0], ["M9", 187.16, 15.0], ["M9", 187.16, 19.0], ["M9", 187.16, 23.0],
    ["M9", 187.16, 57.0], ["M9", 187.16, 61.0], ["M9", 187.16, 65.0], ["M9", 187.16, 69.0], ["M9", 187.16, 73.0],
    ["M9", 187.16, 107.0], ["M9", 187.16, 111.0], ["M9", 187.16, 115.0], ["M9", 187.16, 119.0], ["M9", 187.16, 123.0],
    ["M9", 187.16, 157.0], ["M9", 187.16, 161.0], ["M9", 187.16, 165.0], ["M9", 187.16, 169.0], ["M9", 187.16, 173.0],
    ["M9", 187.16, 207.0], ["M9", 187.16, 211.0], ["M9", 187.16, 215.0], ["M9", 187.16, 219.0], ["M9", 187.16, 223.0],
    ["M9", 237.16, 7.0], ["M9", 237.16, 11.0], ["M9", 237.16, 15.0], ["M9", 237.16, 19.0], ["M9", 237.16, 23.0],
    ["M9", 237.16, 57.0], ["M9", 237.16, 61.0], ["M9", 237.16, 65.0], ["M9", 237.16, 69.0], ["M9", 237.16, 73.0],
    ["M9", 237.16, 107.0], ["M9", 237.16, 111.0], ["M9", 237.16, 115.0], ["M9", 237.16, 119.0], ["M9", 237.16, 123.0],
    ["M9", 237.16, 157.0], ["M9", 237.16, 161.0], ["M9", 237.16, 165.0], ["M9", 237.16, 169.0], ["M9", 237.16, 173.0],
    ["M9", 237.16, 207.0], ["M9", 237.16, 211.0], ["M9", 237.16, 215.0], ["M9", 237.16, 219.0], ["M9", 237.16, 223.0],
    ["M9", 287.16, 7.0], ["M9", 287.16, 11.0], ["M9", 287.16, 15.0], ["M9", 287.16, 19.0], ["M9", 287.16, 23.0],
    ["M9", 287.16, 57.0], ["M9", 287.16, 61.0], ["M9", 287.16, 65.0], ["M9", 287.16, 69.0], ["M9", 287.16, 73.0],
    ["M9", 287.16, 107.0], ["M9", 287.16, 111.0], ["M9", 287.16, 115.0], ["M9", 287.16, 119.0], ["M9", 287.16, 123.0],
    ["M9", 287.16, 157.0], ["M9", 287.16, 161.0], ["M9", 287.16, 165.0], ["M9", 287.16, 169.0], ["M9", 287.16, 173.0],
    ["M9", 287.16, 207.0], ["M9", 287.16, 211.0], ["M9", 287.16, 215.0], ["M9", 287.16, 219.0], ["M9", 287.16, 223.0],
    ["M9", 337.16, 7.0], ["M9", 337.16, 11.0], ["M9", 337.16, 15.0], ["M9", 337.16, 19.0], ["M9", 337.16, 23.0],
    ["M9", 337.16, 57.0], ["M9", 337.16, 61.0], ["M9", 337.16, 65.0], ["M9", 337.16, 69.0], ["M9", 337.16, 73.0],
    ["M9", 337.16, 107.0], ["M9", 337.16, 111.0], ["M9", 337.16, 115.0], ["M9", 337.16, 119.0], ["M9", 337.16, 123.0],
    ["M9", 337.16, 157.0], ["M9", 337.16, 161.0], ["M9", 337.16, 165.0], ["M9", 337.16, 169.0], ["M9", 337.16, 173.0],
    ["M9", 337.16, 207.0], ["M9", 337.16, 211.0], ["M9", 337.16, 215.0], ["M9", 337.16, 219.0], ["M9", 337.16, 223.0],
    ["M9", 387.16, 7.0], ["M9", 387.16, 11.0], ["M9", 387.16, 15.0], ["M9", 387.16, 19.0], ["M9", 387.16, 23.0],
    ["M9", 387.16, 57.0], ["M9", 387.16, 61.0], ["M9", 387.16, 65.0], ["M9", 387.16, 69.0], ["M9", 387.16, 73.0],
    ["M9", 387.16, 107.0], ["M9", 387.16, 111.0], ["M9", 387.16, 115.0], ["M9", 387.16, 119.0], ["M9", 387.16, 123.0],
    ["M9", 387.16, 157.0], ["M9", 387.16, 161.0], ["M9", 387.16, 165.0], ["M9", 387.16, 169.0], ["M9", 387.16, 173.0],
    ["M9", 387.16, 207.0], ["M9", 387.16, 211.0], ["M9", 387.16, 215.0], ["M9", 387.16, 219.0], ["M9", 387.16, 223.0],
]
sources.VSS = [
    ["M9", 12.16, 7.0], ["M9", 12.16, 11.0], ["M9", 12.16, 15.0], ["M9", 12.16, 19.0], ["M9", 12.16, 23.0],
    ["M9", 12.16, 57.0], ["M9", 12.16, 61.0], ["M9", 12.16, 65.0], ["M9", 12.16, 69.0], ["M9", 12.16, 73.0],
    ["M9", 12.16, 107.0], ["M9", 12.16, 111.0], ["M9", 12.16, 115.0], ["M9", 12.16, 119.0], ["M9", 12.16, 123.0],
    ["M9", 12.16, 157.0], ["M9", 12.16, 161.0], ["M9", 12.16, 165.0], ["M9", 12.16, 169.0], ["M9", 12.16, 173.0],
    ["M9", 12.16, 207.0], ["M9", 12.16, 211.0], ["M9", 12.16, 215.0], ["M9", 12.16, 219.0], ["M9", 12.16, 223.0],
    ["M9", 62.16, 7.0], ["M9", 62.16, 11.0], ["M9", 62.16, 15.0], ["M9", 62.16, 19.0], ["M9", 62.16, 23.0],
    ["M9", 62.16, 57.0], ["M9", 62.16, 61.0], ["M9", 62.16, 65.0], ["M9", 62.16, 69.0], ["M9", 62.16, 73.0],
    ["M9", 62.16, 107.0], ["M9", 62.16, 111.0], ["M9", 62.16, 115.0], ["M9", 62.16, 119.0], ["M9", 62.16, 123.0],
    ["M9", 62.16, 157.0], ["M9", 62.16, 161.0], ["M9", 62.16, 165.0], ["M9", 62.16, 169.0], ["M9", 62.16, 173.0],
    ["M9", 62.16, 207.0], ["M9", 62.16, 211.0], ["M9", 62.16, 215.0], ["M9", 62.16, 219.0], ["M9", 62.16, 223.0],
    ["M9", 112.16, 7.0], ["M9", 112.16, 11.0], ["M9", 112.16, 15.0], ["M9", 112.16, 19.0], ["M9", 112.16, 23.0],
    ["M9", 112.16, 57.0], ["M9", 112.16, 61.0], ["M9", 112.16, 65.0], ["M9", 112.16, 69.0], ["M9", 112.16, 73.0],
    ["M9", 112.16, 107.0], ["M9", 112.16, 111.0], ["M9", 112.16, 115.0], ["M9", 112.16, 119.0], ["M9", 112.16, 123.0],
    ["M9", 112.16, 157.0], ["M9", 112.16, 161.0], ["M9", 112.16, 165.0], ["M9", 112.16, 169.0], ["M9", 112.16, 173.0],
    ["M9", 112.16, 207.0], ["M9", 112.16, 211.0], ["M9", 112.16, 215.0], ["M9", 112.16, 219.0], ["M9", 112.16, 223.0],
    ["M9", 162.16, 7.0], ["M9", 162.16, 11.0], ["M9", 162.16, 15.0], ["M9", 162.16, 19.0], ["M9", 162.16, 23.0],
    ["M9", 162.16, 57.0], ["M9", 162.16, 61.0], ["M9", 162.16, 65.0], ["M9", 162.16, 69.0], ["M9", 162.16, 73.0],
    ["M9", 162.16, 107.0], ["M9", 162.16, 111.0], ["M9", 162.16, 115.0], ["M9", 162.16, 119.0], ["M9", 162.16, 123.0],
    ["M9", 162.16, 157.0], ["M9", 162.16, 161.0], ["M9", 162.16, 165.0], ["M9", 162.16, 169.0], ["M9", 162.16, 173.0],
    ["M9", 162.16, 207.0], ["M9", 162.16, 211.0], ["M9", 162.16, 215.0], ["M9", 162.16, 219.0], ["M9", 162.16, 223.0],
    ["M9", 212.16, 7.0], ["M9", 212.16, 11.0], ["M9", 212.16, 15.0], ["M9", 212.16, 19.0], ["M9", 212.16, 23.0],
    ["M9", 212.16, 57.0], ["M9", 212.16, 61.0], ["M9", 212.16, 65.0], ["M9", 212.16, 69.0], ["M9", 212.16, 73.0],
    ["M9", 212.16, 107.0], ["M9", 212.16, 111.0], ["M9", 212.16, 115.0], ["M9", 212.16, 119.0], ["M9", 212.16, 123.0],
    ["M9", 212.16, 157.0], ["M9", 212.16, 161.0], ["M9", 212.16, 165.0], ["M9", 212.16, 169.0], ["M9", 212.16, 173.0],
    ["M9", 212.16, 207.0], ["M9", 212.16, 211.0], ["M9", 212.16, 215.0], ["M9", 212.16, 219.0], ["M9", 212.16, 223.0],
    ["M9", 262.16, 7.0], ["M9", 262.16, 11.0], ["M9", 262.16, 15.0], ["M9", 262.16, 19.0], ["M9", 262.16, 23.0],
    ["M9", 262.16, 57.0], ["M9", 262.16, 61.0], ["M9", 262.16, 65.0], ["M9", 262.16, 69.0], ["M9", 262.16, 73.0],
    ["M9", 262.16, 107.0], ["M9", 262.16, 111.0], ["M9", 262.16, 115.0], ["M9", 262.16, 119.0], ["M9", 262.16, 123.0],
    ["M9", 262.16, 157.0], ["M9", 262.16, 161.0], ["M9", 262.16, 165.0], ["M9", 262.16, 169.0], ["M9", 262.16, 173.0],
    ["M9", 262.16, 207.0], ["M9", 262.16, 211.0], ["M9", 262.16, 215.0], ["M9", 262.16, 219.0], ["M9", 262.16, 223.0],
    ["M9", 312.16, 7.0], ["M9", 312.16, 11.0], ["M9", 312.16, 15.0], ["M9", 312.16, 19.0], ["M9", 312.16, 23.0],
    ["M9", 312.16, 57.0], ["M9", 312.16, 61.0], ["M9", 312.16, 65.0], ["M9", 312.16, 69.0], ["M9", 312.16, 73.0],
    ["M9", 312.16, 107.0], ["M9", 312.16, 111.0], ["M9", 312.16, 115.0], ["M9", 312.16, 119.0], ["M9", 312.16, 123.0],
    ["M9", 312.16, 157.0], ["M9", 312.16, 161.0], ["M9", 312.16, 165.0], ["M9", 312.16, 169.0], ["M9", 312.16, 173.0],
    ["M9", 312.16, 207.0], ["M9", 312.16, 211.0], ["M9", 312.16, 215.0], ["M9", 312.16, 219.0], ["M9", 312.16, 223.0],
    ["M9", 362.16, 7.0], ["M9", 362.16, 11.0], ["M9", 362.16, 15.0], ["M9", 362.16, 19.0], ["M9", 362.16, 23.0],
    ["M9", 362.16, 57.0], ["M9", 362.16, 61.0], ["M9", 362.16, 65.0], ["M9", 362.16, 69.0], ["M9", 362.16, 73.0],
    ["M9", 362.16, 107.0], ["M9", 362.16, 111.0], ["M9", 362.16, 115.0], ["M9", 362.16, 119.0], ["M9", 362.16, 123.0],
    ["M9", 362.16, 157.0], ["M9", 362.16, 161.0], ["M9", 362.16, 165.0], ["M9", 362.16, 169.0], ["M9", 362.16, 173.0],
    ["M9", 362.16, 207.0], ["M9", 362.16, 211.0], ["M9", 362.16, 215.0], ["M9", 362.16, 219.0], ["M9", 362.16, 223.0],
    ["M9", 412.16, 7.0], ["M9", 412.16, 11.0], ["M9", 412.16, 15.0], ["M9", 412.16, 19.0], ["M9", 412.16, 23.0],
    ["M9", 412.16, 57.0], ["M9", 412.16, 61.0], ["M9", 412.16, 65.0], ["M9", 412.16, 69.0], ["M9", 412.16, 73.0],
    ["M9", 412.16, 107.0], ["M9", 412.16, 111.0], ["M9", 412.16, 115.0], ["M9", 412.16, 119.0], ["M9", 412.16, 123.0],
    ["M9", 412.16, 157.0], ["M9", 412.16, 161.0], ["M9", 412.16, 165.0], ["M9", 412.16, 169.0], ["M9", 412.16, 173.0],
    ["M9", 412.16, 207.0], ["M9", 412.16, 211.0], ["M9", 412.16, 215.0], ["M9", 412.16, 219.0], ["M9", 412.16, 223.0],
]
# end of bumps
