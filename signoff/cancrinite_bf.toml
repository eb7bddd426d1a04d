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
    ["M9", 27.840, 7.560], ["M9", 27.840, 11.560], ["M9", 27.840, 15.560], ["M9", 27.840, 19.560], ["M9", 27.840, 23.560],
    ["M9", 27.840, 57.560], ["M9", 27.840, 61.560], ["M9", 27.840, 65.560], ["M9", 27.840, 69.560], ["M9", 27.840, 73.560],
    ["M9", 27.840, 107.560], ["M9", 27.840, 111.560], ["M9", 27.840, 115.560], ["M9", 27.840, 119.560], ["M9", 27.840, 123.560],
    ["M9", 27.840, 157.560], ["M9", 27.840, 161.560], ["M9", 27.840, 165.560], ["M9", 27.840, 169.560], ["M9", 27.840, 173.560],
    ["M9", 27.840, 207.560], ["M9", 27.840, 211.560], ["M9", 27.840, 215.560], ["M9", 27.840, 219.560], ["M9", 27.840, 223.560],
    ["M9", 77.600, 7.560], ["M9", 77.600, 11.560], ["M9", 77.600, 15.560], ["M9", 77.600, 19.560], ["M9", 77.600, 23.560],
    ["M9", 77.600, 57.560], ["M9", 77.600, 61.560], ["M9", 77.600, 65.560], ["M9", 77.600, 69.560], ["M9", 77.600, 73.560],
    ["M9", 77.600, 107.560], ["M9", 77.600, 111.560], ["M9", 77.600, 115.560], ["M9", 77.600, 119.560], ["M9", 77.600, 123.560],
    ["M9", 77.600, 157.560], ["M9", 77.600, 161.560], ["M9", 77.600, 165.560], ["M9", 77.600, 169.560], ["M9", 77.600, 173.560],
    ["M9", 77.600, 207.560], ["M9", 77.600, 211.560], ["M9", 77.600, 215.560], ["M9", 77.600, 219.560], ["M9", 77.600, 223.560],
    ["M9", 127.360, 7.560], ["M9", 127.360, 11.560], ["M9", 127.360, 15.560], ["M9", 127.360, 19.560], ["M9", 127.360, 23.560],
    ["M9", 127.360, 57.560], ["M9", 127.360, 61.560], ["M9", 127.360, 65.560], ["M9", 127.360, 69.560], ["M9", 127.360, 73.560],
    ["M9", 127.360, 107.560], ["M9", 127.360, 111.560], ["M9", 127.360, 115.560], ["M9", 127.360, 119.560], ["M9", 127.360, 123.560],
    ["M9", 127.360, 157.560], ["M9", 127.360, 161.560], ["M9", 127.360, 165.560], ["M9", 127.360, 169.560], ["M9", 127.360, 173.560],
    ["M9", 127.360, 207.560], ["M9", 127.360, 211.560], ["M9", 127.360, 215.560], ["M9", 127.360, 219.560], ["M9", 127.360, 223.560],
    ["M9", 177.120, 7.560], ["M9", 177.120, 11.560], ["M9", 177.120, 15.560], ["M9", 177.120, 19.560], ["M9", 177.120, 23.560],
    ["M9", 177.120, 57.560], ["M9", 177.120, 61.560], ["M9", 177.120, 65.560], ["M9", 177.120, 69.560], ["M9", 177.120, 73.560],
    ["M9", 177.120, 107.560], ["M9", 177.120, 111.560], ["M9", 177.120, 115.560], ["M9", 177.120, 119.560], ["M9", 177.120, 123.560],
    ["M9", 177.120, 157.560], ["M9", 177.120, 161.560], ["M9", 177.120, 165.560], ["M9", 177.120, 169.560], ["M9", 177.120, 173.560],
    ["M9", 177.120, 207.560], ["M9", 177.120, 211.560], ["M9", 177.120, 215.560], ["M9", 177.120, 219.560], ["M9", 177.120, 223.560],
    ["M9", 226.880, 7.560], ["M9", 226.880, 11.560], ["M9", 226.880, 15.560], ["M9", 226.880, 19.560], ["M9", 226.880, 23.560],
    ["M9", 226.880, 57.560], ["M9", 226.880, 61.560], ["M9", 226.880, 65.560], ["M9", 226.880, 69.560], ["M9", 226.880, 73.560],
    ["M9", 226.880, 107.560], ["M9", 226.880, 111.560], ["M9", 226.880, 115.560], ["M9", 226.880, 119.560], ["M9", 226.880, 123.560],
    ["M9", 226.880, 157.560], ["M9", 226.880, 161.560], ["M9", 226.880, 165.560], ["M9", 226.880, 169.560], ["M9", 226.880, 173.560],
    ["M9", 226.880, 207.560], ["M9", 226.880, 211.560], ["M9", 226.880, 215.560], ["M9", 226.880, 219.560], ["M9", 226.880, 223.560],
    ["M9", 276.640, 7.560], ["M9", 276.640, 11.560], ["M9", 276.640, 15.560], ["M9", 276.640, 19.560], ["M9", 276.640, 23.560],
    ["M9", 276.640, 57.560], ["M9", 276.640, 61.560], ["M9", 276.640, 65.560], ["M9", 276.640, 69.560], ["M9", 276.640, 73.560],
    ["M9", 276.640, 107.560], ["M9", 276.640, 111.560], ["M9", 276.640, 115.560], ["M9", 276.640, 119.560], ["M9", 276.640, 123.560],
    ["M9", 276.640, 157.560], ["M9", 276.640, 161.560], ["M9", 276.640, 165.560], ["M9", 276.640, 169.560], ["M9", 276.640, 173.560],
    ["M9", 276.640, 207.560], ["M9", 276.640, 211.560], ["M9", 276.640, 215.560], ["M9", 276.640, 219.560], ["M9", 276.640, 223.560],
    ["M9", 326.400, 7.560], ["M9", 326.400, 11.560], ["M9", 326.400, 15.560], ["M9", 326.400, 19.560], ["M9", 326.400, 23.560],
    ["M9", 326.400, 57.560], ["M9", 326.400, 61.560], ["M9", 326.400, 65.560], ["M9", 326.400, 69.560], ["M9", 326.400, 73.560],
    ["M9", 326.400, 107.560], ["M9", 326.400, 111.560], ["M9", 326.400, 115.560], ["M9", 326.400, 119.560], ["M9", 326.400, 123.560],
    ["M9", 326.400, 157.560], ["M9", 326.400, 161.560], ["M9", 326.400, 165.560], ["M9", 326.400, 169.560], ["M9", 326.400, 173.560],
    ["M9", 326.400, 207.560], ["M9", 326.400, 211.560], ["M9", 326.400, 215.560], ["M9", 326.400, 219.560], ["M9", 326.400, 223.560],
    ["M9", 376.160, 7.560], ["M9", 376.160, 11.560], ["M9", 376.160, 15.560], ["M9", 376.160, 19.560], ["M9", 376.160, 23.560],
    ["M9", 376.160, 57.560], ["M9", 376.160, 61.560], ["M9", 376.160, 65.560], ["M9", 376.160, 69.560], ["M9", 376.160, 73.560],
    ["M9", 376.160, 107.560], ["M9", 376.160, 111.560], ["M9", 376.160, 115.560], ["M9", 376.160, 119.560], ["M9", 376.160, 123.560],
    ["M9", 376.160, 157.560], ["M9", 376.160, 161.560], ["M9", 376.160, 165.560], ["M9", 376.160, 169.560], ["M9", 376.160, 173.560],
    ["M9", 376.160, 207.560], ["M9", 376.160, 211.560], ["M9", 376.160, 215.560], ["M9", 376.160, 219.560], ["M9", 376.160, 223.560],
    ["M9", 425.920, 7.560], ["M9", 425.920, 11.560], ["M9", 425.920, 15.560], ["M9", 425.920, 19.560], ["M9", 425.920, 23.560],
    ["M9", 425.920, 57.560], ["M9", 425.920, 61.560], ["M9", 425.920, 65.560], ["M9", 425.920, 69.560], ["M9", 425.920, 73.560],
    ["M9", 425.920, 107.560], ["M9", 425.920, 111.560], ["M9", 425.920, 115.560], ["M9", 425.920, 119.560], ["M9", 425.920, 123.560],
    ["M9", 425.920, 157.560], ["M9", 425.920, 161.560], ["M9", 425.920, 165.560], ["M9", 425.920, 169.560], ["M9", 425.920, 173.560],
    ["M9", 425.920, 207.560], ["M9", 425.920, 211.560], ["M9", 425.920, 215.560], ["M9", 425.920, 219.560], ["M9", 425.920, 223.560],
]
sources.VSS = [
    ["M9", 2.960, 7.246], ["M9", 2.960, 11.246], ["M9", 2.960, 15.246], ["M9", 2.960, 19.246], ["M9", 2.960, 23.246],
    ["M9", 2.960, 57.246], ["M9", 2.960, 61.246], ["M9", 2.960, 65.246], ["M9", 2.960, 69.246], ["M9", 2.960, 73.246],
    ["M9", 2.960, 107.246], ["M9", 2.960, 111.246], ["M9", 2.960, 115.246], ["M9", 2.960, 119.246], ["M9", 2.960, 123.246],
    ["M9", 2.960, 157.246], ["M9", 2.960, 161.246], ["M9", 2.960, 165.246], ["M9", 2.960, 169.246], ["M9", 2.960, 173.246],
    ["M9", 2.960, 207.246], ["M9", 2.960, 211.246], ["M9", 2.960, 215.246], ["M9", 2.960, 219.246], ["M9", 2.960, 223.246],
    ["M9", 52.720, 7.246], ["M9", 52.720, 11.246], ["M9", 52.720, 15.246], ["M9", 52.720, 19.246], ["M9", 52.720, 23.246],
    ["M9", 52.720, 57.246], ["M9", 52.720, 61.246], ["M9", 52.720, 65.246], ["M9", 52.720, 69.246], ["M9", 52.720, 73.246],
    ["M9", 52.720, 107.246], ["M9", 52.720, 111.246], ["M9", 52.720, 115.246], ["M9", 52.720, 119.246], ["M9", 52.720, 123.246],
    ["M9", 52.720, 157.246], ["M9", 52.720, 161.246], ["M9", 52.720, 165.246], ["M9", 52.720, 169.246], ["M9", 52.720, 173.246],
    ["M9", 52.720, 207.246], ["M9", 52.720, 211.246], ["M9", 52.720, 215.246], ["M9", 52.720, 219.246], ["M9", 52.720, 223.246],
    ["M9", 102.480, 7.246], ["M9", 102.480, 11.246], ["M9", 102.480, 15.246], ["M9", 102.480, 19.246], ["M9", 102.480, 23.246],
    ["M9", 102.480, 57.246], ["M9", 102.480, 61.246], ["M9", 102.480, 65.246], ["M9", 102.480, 69.246], ["M9", 102.480, 73.246],
    ["M9", 102.480, 107.246], ["M9", 102.480, 111.246], ["M9", 102.480, 115.246], ["M9", 102.480, 119.246], ["M9", 102.480, 123.246],
    ["M9", 102.480, 157.246], ["M9", 102.480, 161.246], ["M9", 102.480, 165.246], ["M9", 102.480, 169.246], ["M9", 102.480, 173.246],
    ["M9", 102.480, 207.246], ["M9", 102.480, 211.246], ["M9", 102.480, 215.246], ["M9", 102.480, 219.246], ["M9", 102.480, 223.246],
    ["M9", 152.240, 7.246], ["M9", 152.240, 11.246], ["M9", 152.240, 15.246], ["M9", 152.240, 19.246], ["M9", 152.240, 23.246],
    ["M9", 152.240, 57.246], ["M9", 152.240, 61.246], ["M9", 152.240, 65.246], ["M9", 152.240, 69.246], ["M9", 152.240, 73.246],
    ["M9", 152.240, 107.246], ["M9", 152.240, 111.246], ["M9", 152.240, 115.246], ["M9", 152.240, 119.246], ["M9", 152.240, 123.246],
    ["M9", 152.240, 157.246], ["M9", 152.240, 161.246], ["M9", 152.240, 165.246], ["M9", 152.240, 169.246], ["M9", 152.240, 173.246],
    ["M9", 152.240, 207.246], ["M9", 152.240, 211.246], ["M9", 152.240, 215.246], ["M9", 152.240, 219.246], ["M9", 152.240, 223.246],
    ["M9", 202.000, 7.246], ["M9", 202.000, 11.246], ["M9", 202.000, 15.246], ["M9", 202.000, 19.246], ["M9", 202.000, 23.246],
    ["M9", 202.000, 57.246], ["M9", 202.000, 61.246], ["M9", 202.000, 65.246], ["M9", 202.000, 69.246], ["M9", 202.000, 73.246],
    ["M9", 202.000, 107.246], ["M9", 202.000, 111.246], ["M9", 202.000, 115.246], ["M9", 202.000, 119.246], ["M9", 202.000, 123.246],
    ["M9", 202.000, 157.246], ["M9", 202.000, 161.246], ["M9", 202.000, 165.246], ["M9", 202.000, 169.246], ["M9", 202.000, 173.246],
    ["M9", 202.000, 207.246], ["M9", 202.000, 211.246], ["M9", 202.000, 215.246], ["M9", 202.000, 219.246], ["M9", 202.000, 223.246],
    ["M9", 251.760, 7.246], ["M9", 251.760, 11.246], ["M9", 251.760, 15.246], ["M9", 251.760, 19.246], ["M9", 251.760, 23.246],
    ["M9", 251.760, 57.246], ["M9", 251.760, 61.246], ["M9", 251.760, 65.246], ["M9", 251.760, 69.246], ["M9", 251.760, 73.246],
    ["M9", 251.760, 107.246], ["M9", 251.760, 111.246], ["M9", 251.760, 115.246], ["M9", 251.760, 119.246], ["M9", 251.760, 123.246],
    ["M9", 251.760, 157.246], ["M9", 251.760, 161.246], ["M9", 251.760, 165.246], ["M9", 251.760, 169.246], ["M9", 251.760, 173.246],
    ["M9", 251.760, 207.246], ["M9", 251.760, 211.246], ["M9", 251.760, 215.246], ["M9", 251.760, 219.246], ["M9", 251.760, 223.246],
    ["M9", 301.520, 7.246], ["M9", 301.520, 11.246], ["M9", 301.520, 15.246], ["M9", 301.520, 19.246], ["M9", 301.520, 23.246],
    ["M9", 301.520, 57.246], ["M9", 301.520, 61.246], ["M9", 301.520, 65.246], ["M9", 301.520, 69.246], ["M9", 301.520, 73.246],
    ["M9", 301.520, 107.246], ["M9", 301.520, 111.246], ["M9", 301.520, 115.246], ["M9", 301.520, 119.246], ["M9", 301.520, 123.246],
    ["M9", 301.520, 157.246], ["M9", 301.520, 161.246], ["M9", 301.520, 165.246], ["M9", 301.520, 169.246], ["M9", 301.520, 173.246],
    ["M9", 301.520, 207.246], ["M9", 301.520, 211.246], ["M9", 301.520, 215.246], ["M9", 301.520, 219.246], ["M9", 301.520, 223.246],
    ["M9", 351.280, 7.246], ["M9", 351.280, 11.246], ["M9", 351.280, 15.246], ["M9", 351.280, 19.246], ["M9", 351.280, 23.246],
    ["M9", 351.280, 57.246], ["M9", 351.280, 61.246], ["M9", 351.280, 65.246], ["M9", 351.280, 69.246], ["M9", 351.280, 73.246],
    ["M9", 351.280, 107.246], ["M9", 351.280, 111.246], ["M9", 351.280, 115.246], ["M9", 351.280, 119.246], ["M9", 351.280, 123.246],
    ["M9", 351.280, 157.246], ["M9", 351.280, 161.246], ["M9", 351.280, 165.246], ["M9", 351.280, 169.246], ["M9", 351.280, 173.246],
    ["M9", 351.280, 207.246], ["M9", 351.280, 211.246], ["M9", 351.280, 215.246], ["M9", 351.280, 219.246], ["M9", 351.280, 223.246],
    ["M9", 401.040, 7.246], ["M9", 401.040, 11.246], ["M9", 401.040, 15.246], ["M9", 401.040, 19.246], ["M9", 401.040, 23.246],
    ["M9", 401.040, 57.246], ["M9", 401.040, 61.246], ["M9", 401.040, 65.246], ["M9", 401.040, 69.246], ["M9", 401.040, 73.246],
    ["M9", 401.040, 107.246], ["M9", 401.040, 111.246], ["M9", 401.040, 115.246], ["M9", 401.040, 119.246], ["M9", 401.040, 123.246],
    ["M9", 401.040, 157.246], ["M9", 401.040, 161.246], ["M9", 401.040, 165.246], ["M9", 401.040, 169.246], ["M9", 401.040, 173.246],
    ["M9", 401.040, 207.246], ["M9", 401.040, 211.246], ["M9", 401.040, 215.246], ["M9", 401.040, 219.246], ["M9", 401.040, 223.246],
]
# end of bumps
