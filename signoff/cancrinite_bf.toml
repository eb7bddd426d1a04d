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
    ["M9", 27.840, 3.151], ["M9", 27.840, 7.151], ["M9", 27.840, 11.151], ["M9", 27.840, 15.151], ["M9", 27.840, 19.151],
    ["M9", 27.840, 44.915], ["M9", 27.840, 48.915], ["M9", 27.840, 52.915], ["M9", 27.840, 56.915], ["M9", 27.840, 60.915],
    ["M9", 27.840, 86.678], ["M9", 27.840, 90.678], ["M9", 27.840, 94.678], ["M9", 27.840, 98.678], ["M9", 27.840, 102.678],
    ["M9", 27.840, 128.442], ["M9", 27.840, 132.442], ["M9", 27.840, 136.442], ["M9", 27.840, 140.442], ["M9", 27.840, 144.442],
    ["M9", 27.840, 170.205], ["M9", 27.840, 174.205], ["M9", 27.840, 178.205], ["M9", 27.840, 182.205], ["M9", 27.840, 186.205],
    ["M9", 27.840, 211.969], ["M9", 27.840, 215.969], ["M9", 27.840, 219.969], ["M9", 27.840, 223.969], ["M9", 27.840, 227.969],
    ["M9", 77.600, 3.151], ["M9", 77.600, 7.151], ["M9", 77.600, 11.151], ["M9", 77.600, 15.151], ["M9", 77.600, 19.151],
    ["M9", 77.600, 44.915], ["M9", 77.600, 48.915], ["M9", 77.600, 52.915], ["M9", 77.600, 56.915], ["M9", 77.600, 60.915],
    ["M9", 77.600, 86.678], ["M9", 77.600, 90.678], ["M9", 77.600, 94.678], ["M9", 77.600, 98.678], ["M9", 77.600, 102.678],
    ["M9", 77.600, 128.442], ["M9", 77.600, 132.442], ["M9", 77.600, 136.442], ["M9", 77.600, 140.442], ["M9", 77.600, 144.442],
    ["M9", 77.600, 170.205], ["M9", 77.600, 174.205], ["M9", 77.600, 178.205], ["M9", 77.600, 182.205], ["M9", 77.600, 186.205],
    ["M9", 77.600, 211.969], ["M9", 77.600, 215.969], ["M9", 77.600, 219.969], ["M9", 77.600, 223.969], ["M9", 77.600, 227.969],
    ["M9", 127.360, 3.151], ["M9", 127.360, 7.151], ["M9", 127.360, 11.151], ["M9", 127.360, 15.151], ["M9", 127.360, 19.151],
    ["M9", 127.360, 44.915], ["M9", 127.360, 48.915], ["M9", 127.360, 52.915], ["M9", 127.360, 56.915], ["M9", 127.360, 60.915],
    ["M9", 127.360, 86.678], ["M9", 127.360, 90.678], ["M9", 127.360, 94.678], ["M9", 127.360, 98.678], ["M9", 127.360, 102.678],
    ["M9", 127.360, 128.442], ["M9", 127.360, 132.442], ["M9", 127.360, 136.442], ["M9", 127.360, 140.442], ["M9", 127.360, 144.442],
    ["M9", 127.360, 170.205], ["M9", 127.360, 174.205], ["M9", 127.360, 178.205], ["M9", 127.360, 182.205], ["M9", 127.360, 186.205],
    ["M9", 127.360, 211.969], ["M9", 127.360, 215.969], ["M9", 127.360, 219.969], ["M9", 127.360, 223.969], ["M9", 127.360, 227.969],
    ["M9", 177.120, 3.151], ["M9", 177.120, 7.151], ["M9", 177.120, 11.151], ["M9", 177.120, 15.151], ["M9", 177.120, 19.151],
    ["M9", 177.120, 44.915], ["M9", 177.120, 48.915], ["M9", 177.120, 52.915], ["M9", 177.120, 56.915], ["M9", 177.120, 60.915],
    ["M9", 177.120, 86.678], ["M9", 177.120, 90.678], ["M9", 177.120, 94.678], ["M9", 177.120, 98.678], ["M9", 177.120, 102.678],
    ["M9", 177.120, 128.442], ["M9", 177.120, 132.442], ["M9", 177.120, 136.442], ["M9", 177.120, 140.442], ["M9", 177.120, 144.442],
    ["M9", 177.120, 170.205], ["M9", 177.120, 174.205], ["M9", 177.120, 178.205], ["M9", 177.120, 182.205], ["M9", 177.120, 186.205],
    ["M9", 177.120, 211.969], ["M9", 177.120, 215.969], ["M9", 177.120, 219.969], ["M9", 177.120, 223.969], ["M9", 177.120, 227.969],
    ["M9", 226.880, 3.151], ["M9", 226.880, 7.151], ["M9", 226.880, 11.151], ["M9", 226.880, 15.151], ["M9", 226.880, 19.151],
    ["M9", 226.880, 44.915], ["M9", 226.880, 48.915], ["M9", 226.880, 52.915], ["M9", 226.880, 56.915], ["M9", 226.880, 60.915],
    ["M9", 226.880, 86.678], ["M9", 226.880, 90.678], ["M9", 226.880, 94.678], ["M9", 226.880, 98.678], ["M9", 226.880, 102.678],
    ["M9", 226.880, 128.442], ["M9", 226.880, 132.442], ["M9", 226.880, 136.442], ["M9", 226.880, 140.442], ["M9", 226.880, 144.442],
    ["M9", 226.880, 170.205], ["M9", 226.880, 174.205], ["M9", 226.880, 178.205], ["M9", 226.880, 182.205], ["M9", 226.880, 186.205],
    ["M9", 226.880, 211.969], ["M9", 226.880, 215.969], ["M9", 226.880, 219.969], ["M9", 226.880, 223.969], ["M9", 226.880, 227.969],
    ["M9", 276.640, 3.151], ["M9", 276.640, 7.151], ["M9", 276.640, 11.151], ["M9", 276.640, 15.151], ["M9", 276.640, 19.151],
    ["M9", 276.640, 44.915], ["M9", 276.640, 48.915], ["M9", 276.640, 52.915], ["M9", 276.640, 56.915], ["M9", 276.640, 60.915],
    ["M9", 276.640, 86.678], ["M9", 276.640, 90.678], ["M9", 276.640, 94.678], ["M9", 276.640, 98.678], ["M9", 276.640, 102.678],
    ["M9", 276.640, 128.442], ["M9", 276.640, 132.442], ["M9", 276.640, 136.442], ["M9", 276.640, 140.442], ["M9", 276.640, 144.442],
    ["M9", 276.640, 170.205], ["M9", 276.640, 174.205], ["M9", 276.640, 178.205], ["M9", 276.640, 182.205], ["M9", 276.640, 186.205],
    ["M9", 276.640, 211.969], ["M9", 276.640, 215.969], ["M9", 276.640, 219.969], ["M9", 276.640, 223.969], ["M9", 276.640, 227.969],
    ["M9", 326.400, 3.151], ["M9", 326.400, 7.151], ["M9", 326.400, 11.151], ["M9", 326.400, 15.151], ["M9", 326.400, 19.151],
    ["M9", 326.400, 44.915], ["M9", 326.400, 48.915], ["M9", 326.400, 52.915], ["M9", 326.400, 56.915], ["M9", 326.400, 60.915],
    ["M9", 326.400, 86.678], ["M9", 326.400, 90.678], ["M9", 326.400, 94.678], ["M9", 326.400, 98.678], ["M9", 326.400, 102.678],
    ["M9", 326.400, 128.442], ["M9", 326.400, 132.442], ["M9", 326.400, 136.442], ["M9", 326.400, 140.442], ["M9", 326.400, 144.442],
    ["M9", 326.400, 170.205], ["M9", 326.400, 174.205], ["M9", 326.400, 178.205], ["M9", 326.400, 182.205], ["M9", 326.400, 186.205],
    ["M9", 326.400, 211.969], ["M9", 326.400, 215.969], ["M9", 326.400, 219.969], ["M9", 326.400, 223.969], ["M9", 326.400, 227.969],
    ["M9", 376.160, 3.151], ["M9", 376.160, 7.151], ["M9", 376.160, 11.151], ["M9", 376.160, 15.151], ["M9", 376.160, 19.151],
    ["M9", 376.160, 44.915], ["M9", 376.160, 48.915], ["M9", 376.160, 52.915], ["M9", 376.160, 56.915], ["M9", 376.160, 60.915],
    ["M9", 376.160, 86.678], ["M9", 376.160, 90.678], ["M9", 376.160, 94.678], ["M9", 376.160, 98.678], ["M9", 376.160, 102.678],
    ["M9", 376.160, 128.442], ["M9", 376.160, 132.442], ["M9", 376.160, 136.442], ["M9", 376.160, 140.442], ["M9", 376.160, 144.442],
    ["M9", 376.160, 170.205], ["M9", 376.160, 174.205], ["M9", 376.160, 178.205], ["M9", 376.160, 182.205], ["M9", 376.160, 186.205],
    ["M9", 376.160, 211.969], ["M9", 376.160, 215.969], ["M9", 376.160, 219.969], ["M9", 376.160, 223.969], ["M9", 376.160, 227.969],
    ["M9", 425.920, 3.151], ["M9", 425.920, 7.151], ["M9", 425.920, 11.151], ["M9", 425.920, 15.151], ["M9", 425.920, 19.151],
    ["M9", 425.920, 44.915], ["M9", 425.920, 48.915], ["M9", 425.920, 52.915], ["M9", 425.920, 56.915], ["M9", 425.920, 60.915],
    ["M9", 425.920, 86.678], ["M9", 425.920, 90.678], ["M9", 425.920, 94.678], ["M9", 425.920, 98.678], ["M9", 425.920, 102.678],
    ["M9", 425.920, 128.442], ["M9", 425.920, 132.442], ["M9", 425.920, 136.442], ["M9", 425.920, 140.442], ["M9", 425.920, 144.442],
    ["M9", 425.920, 170.205], ["M9", 425.920, 174.205], ["M9", 425.920, 178.205], ["M9", 425.920, 182.205], ["M9", 425.920, 186.205],
    ["M9", 425.920, 211.969], ["M9", 425.920, 215.969], ["M9", 425.920, 219.969], ["M9", 425.920, 223.969], ["M9", 425.920, 227.969],
]
sources.VSS = [
    ["M9", 2.960, 2.704], ["M9", 2.960, 6.704], ["M9", 2.960, 10.704], ["M9", 2.960, 14.704], ["M9", 2.960, 18.704],
    ["M9", 2.960, 44.557], ["M9", 2.960, 48.557], ["M9", 2.960, 52.557], ["M9", 2.960, 56.557], ["M9", 2.960, 60.557],
    ["M9", 2.960, 86.410], ["M9", 2.960, 90.410], ["M9", 2.960, 94.410], ["M9", 2.960, 98.410], ["M9", 2.960, 102.410],
    ["M9", 2.960, 128.263], ["M9", 2.960, 132.263], ["M9", 2.960, 136.263], ["M9", 2.960, 140.263], ["M9", 2.960, 144.263],
    ["M9", 2.960, 170.116], ["M9", 2.960, 174.116], ["M9", 2.960, 178.116], ["M9", 2.960, 182.116], ["M9", 2.960, 186.116],
    ["M9", 2.960, 211.969], ["M9", 2.960, 215.969], ["M9", 2.960, 219.969], ["M9", 2.960, 223.969], ["M9", 2.960, 227.969],
    ["M9", 52.720, 2.704], ["M9", 52.720, 6.704], ["M9", 52.720, 10.704], ["M9", 52.720, 14.704], ["M9", 52.720, 18.704],
    ["M9", 52.720, 44.557], ["M9", 52.720, 48.557], ["M9", 52.720, 52.557], ["M9", 52.720, 56.557], ["M9", 52.720, 60.557],
    ["M9", 52.720, 86.410], ["M9", 52.720, 90.410], ["M9", 52.720, 94.410], ["M9", 52.720, 98.410], ["M9", 52.720, 102.410],
    ["M9", 52.720, 128.263], ["M9", 52.720, 132.263], ["M9", 52.720, 136.263], ["M9", 52.720, 140.263], ["M9", 52.720, 144.263],
    ["M9", 52.720, 170.116], ["M9", 52.720, 174.116], ["M9", 52.720, 178.116], ["M9", 52.720, 182.116], ["M9", 52.720, 186.116],
    ["M9", 52.720, 211.969], ["M9", 52.720, 215.969], ["M9", 52.720, 219.969], ["M9", 52.720, 223.969], ["M9", 52.720, 227.969],
    ["M9", 102.480, 2.704], ["M9", 102.480, 6.704], ["M9", 102.480, 10.704], ["M9", 102.480, 14.704], ["M9", 102.480, 18.704],
    ["M9", 102.480, 44.557], ["M9", 102.480, 48.557], ["M9", 102.480, 52.557], ["M9", 102.480, 56.557], ["M9", 102.480, 60.557],
    ["M9", 102.480, 86.410], ["M9", 102.480, 90.410], ["M9", 102.480, 94.410], ["M9", 102.480, 98.410], ["M9", 102.480, 102.410],
    ["M9", 102.480, 128.263], ["M9", 102.480, 132.263], ["M9", 102.480, 136.263], ["M9", 102.480, 140.263], ["M9", 102.480, 144.263],
    ["M9", 102.480, 170.116], ["M9", 102.480, 174.116], ["M9", 102.480, 178.116], ["M9", 102.480, 182.116], ["M9", 102.480, 186.116],
    ["M9", 102.480, 211.969], ["M9", 102.480, 215.969], ["M9", 102.480, 219.969], ["M9", 102.480, 223.969], ["M9", 102.480, 227.969],
    ["M9", 152.240, 2.704], ["M9", 152.240, 6.704], ["M9", 152.240, 10.704], ["M9", 152.240, 14.704], ["M9", 152.240, 18.704],
    ["M9", 152.240, 44.557], ["M9", 152.240, 48.557], ["M9", 152.240, 52.557], ["M9", 152.240, 56.557], ["M9", 152.240, 60.557],
    ["M9", 152.240, 86.410], ["M9", 152.240, 90.410], ["M9", 152.240, 94.410], ["M9", 152.240, 98.410], ["M9", 152.240, 102.410],
    ["M9", 152.240, 128.263], ["M9", 152.240, 132.263], ["M9", 152.240, 136.263], ["M9", 152.240, 140.263], ["M9", 152.240, 144.263],
    ["M9", 152.240, 170.116], ["M9", 152.240, 174.116], ["M9", 152.240, 178.116], ["M9", 152.240, 182.116], ["M9", 152.240, 186.116],
    ["M9", 152.240, 211.969], ["M9", 152.240, 215.969], ["M9", 152.240, 219.969], ["M9", 152.240, 223.969], ["M9", 152.240, 227.969],
    ["M9", 202.000, 2.704], ["M9", 202.000, 6.704], ["M9", 202.000, 10.704], ["M9", 202.000, 14.704], ["M9", 202.000, 18.704],
    ["M9", 202.000, 44.557], ["M9", 202.000, 48.557], ["M9", 202.000, 52.557], ["M9", 202.000, 56.557], ["M9", 202.000, 60.557],
    ["M9", 202.000, 86.410], ["M9", 202.000, 90.410], ["M9", 202.000, 94.410], ["M9", 202.000, 98.410], ["M9", 202.000, 102.410],
    ["M9", 202.000, 128.263], ["M9", 202.000, 132.263], ["M9", 202.000, 136.263], ["M9", 202.000, 140.263], ["M9", 202.000, 144.263],
    ["M9", 202.000, 170.116], ["M9", 202.000, 174.116], ["M9", 202.000, 178.116], ["M9", 202.000, 182.116], ["M9", 202.000, 186.116],
    ["M9", 202.000, 211.969], ["M9", 202.000, 215.969], ["M9", 202.000, 219.969], ["M9", 202.000, 223.969], ["M9", 202.000, 227.969],
    ["M9", 251.760, 2.704], ["M9", 251.760, 6.704], ["M9", 251.760, 10.704], ["M9", 251.760, 14.704], ["M9", 251.760, 18.704],
    ["M9", 251.760, 44.557], ["M9", 251.760, 48.557], ["M9", 251.760, 52.557], ["M9", 251.760, 56.557], ["M9", 251.760, 60.557],
    ["M9", 251.760, 86.410], ["M9", 251.760, 90.410], ["M9", 251.760, 94.410], ["M9", 251.760, 98.410], ["M9", 251.760, 102.410],
    ["M9", 251.760, 128.263], ["M9", 251.760, 132.263], ["M9", 251.760, 136.263], ["M9", 251.760, 140.263], ["M9", 251.760, 144.263],
    ["M9", 251.760, 170.116], ["M9", 251.760, 174.116], ["M9", 251.760, 178.116], ["M9", 251.760, 182.116], ["M9", 251.760, 186.116],
    ["M9", 251.760, 211.969], ["M9", 251.760, 215.969], ["M9", 251.760, 219.969], ["M9", 251.760, 223.969], ["M9", 251.760, 227.969],
    ["M9", 301.520, 2.704], ["M9", 301.520, 6.704], ["M9", 301.520, 10.704], ["M9", 301.520, 14.704], ["M9", 301.520, 18.704],
    ["M9", 301.520, 44.557], ["M9", 301.520, 48.557], ["M9", 301.520, 52.557], ["M9", 301.520, 56.557], ["M9", 301.520, 60.557],
    ["M9", 301.520, 86.410], ["M9", 301.520, 90.410], ["M9", 301.520, 94.410], ["M9", 301.520, 98.410], ["M9", 301.520, 102.410],
    ["M9", 301.520, 128.263], ["M9", 301.520, 132.263], ["M9", 301.520, 136.263], ["M9", 301.520, 140.263], ["M9", 301.520, 144.263],
    ["M9", 301.520, 170.116], ["M9", 301.520, 174.116], ["M9", 301.520, 178.116], ["M9", 301.520, 182.116], ["M9", 301.520, 186.116],
    ["M9", 301.520, 211.969], ["M9", 301.520, 215.969], ["M9", 301.520, 219.969], ["M9", 301.520, 223.969], ["M9", 301.520, 227.969],
    ["M9", 351.280, 2.704], ["M9", 351.280, 6.704], ["M9", 351.280, 10.704], ["M9", 351.280, 14.704], ["M9", 351.280, 18.704],
    ["M9", 351.280, 44.557], ["M9", 351.280, 48.557], ["M9", 351.280, 52.557], ["M9", 351.280, 56.557], ["M9", 351.280, 60.557],
    ["M9", 351.280, 86.410], ["M9", 351.280, 90.410], ["M9", 351.280, 94.410], ["M9", 351.280, 98.410], ["M9", 351.280, 102.410],
    ["M9", 351.280, 128.263], ["M9", 351.280, 132.263], ["M9", 351.280, 136.263], ["M9", 351.280, 140.263], ["M9", 351.280, 144.263],
    ["M9", 351.280, 170.116], ["M9", 351.280, 174.116], ["M9", 351.280, 178.116], ["M9", 351.280, 182.116], ["M9", 351.280, 186.116],
    ["M9", 351.280, 211.969], ["M9", 351.280, 215.969], ["M9", 351.280, 219.969], ["M9", 351.280, 223.969], ["M9", 351.280, 227.969],
    ["M9", 401.040, 2.704], ["M9", 401.040, 6.704], ["M9", 401.040, 10.704], ["M9", 401.040, 14.704], ["M9", 401.040, 18.704],
    ["M9", 401.040, 44.557], ["M9", 401.040, 48.557], ["M9", 401.040, 52.557], ["M9", 401.040, 56.557], ["M9", 401.040, 60.557],
    ["M9", 401.040, 86.410], ["M9", 401.040, 90.410], ["M9", 401.040, 94.410], ["M9", 401.040, 98.410], ["M9", 401.040, 102.410],
    ["M9", 401.040, 128.263], ["M9", 401.040, 132.263], ["M9", 401.040, 136.263], ["M9", 401.040, 140.263], ["M9", 401.040, 144.263],
    ["M9", 401.040, 170.116], ["M9", 401.040, 174.116], ["M9", 401.040, 178.116], ["M9", 401.040, 182.116], ["M9", 401.040, 186.116],
    ["M9", 401.040, 211.969], ["M9", 401.040, 215.969], ["M9", 401.040, 219.969], ["M9", 401.040, 223.969], ["M9", 401.040, 227.969],
]
# end of bumps
