# Cancrinite-BF

Cancrinite-BF is the fingerprint Bloom filter of an inline-dedup storage
controller. It accepts a 256-bit digest and a 64-bit descriptor a cycle, tests
and sets four bits of a 512 Kbit filter held in sixteen 256x128 SRAM banks, and
returns each fingerprint with a maybe-duplicate flag in acceptance order. It is
built in ASAP7 for 850 MHz at SS, 0.63 V, 100 C under a long-life timing grade,
as a top level `cancrinite_bf` with four copies of the hardened partition
`bank_partition`.

![routed top](runs/cancrinite_bf_routed.png)

The design is described in the Cancrinite-BF specification, and everything
seen at its ports and registers in the Cancrinite-BF interface note, both in
`doc/`.

## Status

The partition is signed off: SIGNOFF PASS with 29 checks (runs P9, flow of
commit `a4b46e6`). The top is not signed off. Its clock tree, power grid,
two-mode hold repair and ECO stage were rebuilt in this round (runs K1, K2,
G1 to G6, E1 to E8), and its full run on the rebuilt flow (runs T7) is
recorded in `runs/`. The last full sign-off of the top is T6, made with the
flow of commit `311a64e`. The RTL was frozen at commit `7b76c1d`, and two
assertions were armed with reset afterwards for gate-level simulation (runs,
RTL freeze). `make ci` passed on a clean clone of commit `d415b88` with HOME
unset (12 checks passed, 0 failed). Figures of the SRAMs rest on their
typical-only views and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| fingerprints per 1000 cycles, random digests, cleared filter | at least 750 | 985 | bench `+test=workload`, commit `c3977b8` |
| uncontended latency | at most 14 cycles | 11 | bench `+test=latency`, commit `c3977b8` |
| throughput at `QUEUE_DEPTH` 8 | at least 750 | 915 | `make own-depth8` |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30 and 19 of 20 | commit `c3977b8` |
| coverage over all bench runs: lines, branches | at least 90% each | 99.6%, 99.5% | commit `c3977b8` |
| partition sign-off | SIGNOFF PASS | PASS, 29 checks | runs P9 |
| partition setup, hold, clock slew at TT (sign-off) | 0 ps, 0 ps, 60 ps | +6.0 ps SS, +9.8 ps FF, 40.5 ps | runs P9 |
| partition IR drop, port skew | 0.5%, 58.8 ps | 0.15%, 29.0 ps | runs P9 |
| partition die area, utilization | at most 15,700 um2, 54% | 15,685 um2, 54.0% | runs P9 |
| partition cells | 17,000 | 17,084 at synthesis, 18,003 placed | runs P9 |
| partition idle over full-load cell power, SLVT share | 15%, 25% | 0.14%, 0% | `make own-physical-bank_partition`, runs P9 |
| partition scan shift | all chains | 4 of 4 chains of 665 | `make own-scan-bank_partition`, runs P9 |
| partition trunks off M5-M6 | none | 68.05 um on 34 of 39 nets (FAIL) | `make own-trunks-bank_partition`, runs P9 |
| top sign-off | SIGNOFF PASS | not passed (last full run T6: 22 checks passed) | runs T6 |
| top die area | at most 100,000 um2 | 98,447 um2 | runs T7 floorplan |
| top cells of its own | 46,500 | 45,821 at synthesis | runs T7 |
| top static IR drop on the new grid | 2.0% | 1.56% VDD, 1.49% VSS on the T6 database | runs G5 |
| power on the workload | | 15.08 mW partition; 104.3 mW top with the partitions | runs P9, T6 |

## Using it

Tools the project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout, the ASAP7 platform files of OpenROAD-flow-scripts in
`$FLOW_HOME`, and `rumur` (Debian package) for `make model`.

| command | what it does |
|---|---|
| `make ci` | the landing checks, run by `.ci/run`: lock, design, bench and mutants through `signoff`, the partition's flow through placement with its constraint, macro and supply checks, the floorplan target script, and the early sign-off of both levels |
| `make model` | the two protocol model checks (a few minutes) |
| `make place` | both levels through placement |
| `make views-bank_partition` | the partition's abstract and timing views, from its routed database |
| `make final-bank_partition`, `make final-cancrinite_bf` | a level to its final database and GDS |
| `make signoff` | every level to GDS, `signoff run` on each level, and the project's own scripts, with a summary in `build/signoff/summary.txt`; it takes hours and runs outside CI |
| `make own-physical-LEVEL` | the project's physical checks of a level: SLVT share, utilization, clock tree, trunk layers, flat timing, idle power |
| `make own-scan-LEVEL`, `make own-four-state`, `make own-depth8` | scan shift simulation, four-state simulation, throughput at depth 8 |
| `make own-fault-CHECK-LEVEL` | one of those checks on a bad input, which must make it fail |
| `make handoff` | each level's views for chip integration in `build/handoff/LEVEL/`, from its final database |
| `make handoff-check` | reads every level's views into a fresh OpenSTA session for each mode and corner |
| `make handoff-fault` | the views' check on bad SDC, SPEF and netlist inputs, each of which must make it fail |

The test command is `make ci`. It takes about 12 minutes on 8 threads and
closes with a count of the sign-off checks that it ran. Build results go to
`build/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | behavioural models of the kit's SRAM macros |
| `tb/` | the self-checking top-level bench |
| `model/` | the reference model and the generator of `tests/cases/` |
| `tests/` | directed cases and the own simulation scripts |
| `protocol/` | the rumur models of the ordering protocol |
| `flow/` | the Tcl flow library, per-block set-up, floorplan and constraints |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `doc/` | specification, interface, design review, floorplan, protocol check, integration |
| `runs/` | the runs table, run records and layout pictures |

## Open

Every item below is also a row of `signoff/pending` or of the closure note.

- The top has no full sign-off on the rebuilt flow. Runs T7 records how far
  it got.
- Trunks leave their layer pair at cell pins by short jogs, in the partition
  (68.05 um) and at the top, which the trunk report counts.
- `make signoff` has not been run from a clean checkout. Release 1.0 waits
  for it.
- The partition's setup margin fell to +6.0 ps (runs P9), because two hold
  buffers on `req_valid[1]` stand ahead of its fork to the root clock gate.
- The tree's balance between the band and the partitions stops within 15.5
  ps, since its delay step is 28 ps (runs T7, tree stage).
- Mutant 102 survives: it corrupts queue slot 20, which the credit loop
  never fills (design review I3).
