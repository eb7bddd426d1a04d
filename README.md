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
commit `a4b46e6`). The top is not signed off. Its latest run, T7f, is the
ECO stage of commit `7112dc9` run by hand twice on T7's routed database (T7e,
then T7f on T7e's result) and the final stage. Its full `signoff run` gave
SIGNOFF FAIL with 28 checks passed: setup +8.0 ps, hold +4.3 ps, DRC, LVS,
IR drop, data slew, gatesim and equivalence pass, and clocks failed on 5 of
7,779 clock pins at 72.5 ps at TT (bar 60 ps), now a pending row; the record
stays open until the top passes (runs T7f). Flat timing passes on T7f.
`make final-cancrinite_bf` on the same flow stopped at the route stage's
timing gate (setup -36.4 ps on the global route, runs T8), so these figures
come from stages run by hand on committed scripts, not from `make`. The RTL
was frozen at commit `7b76c1d`, and two assertions were armed with reset
afterwards for gate-level simulation (runs, RTL freeze). `make ci` passed on
a clean clone of commit `8a81394` with HOME unset (12 checks passed, 0
failed); the later commits add the layout picture and this line. Figures of the
SRAMs rest on their typical-only views and are estimates. The closure note
(`doc/closure.rst`) gives every figure by level.

| target | limit | measured | run |
|---|---|---|---|
| fingerprints per 1000 cycles, random digests, cleared filter | at least 750 | 985 | bench `+test=workload`, commit `c3977b8` |
| uncontended latency | at most 14 cycles | 11 | bench `+test=latency`, commit `c3977b8` |
| throughput at `QUEUE_DEPTH` 8 | at least 750 | 915 | `make own-depth8` |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30 and 19 of 20 | commit `c3977b8` |
| coverage over all bench runs: lines, branches | at least 90% each | 99.6%, 99.5% | commit `c3977b8` |
| partition sign-off | SIGNOFF PASS | PASS, 29 checks | runs P9 |
| partition setup, hold, clock slew at TT | 0 ps, 0 ps, 60 ps | +6.0 ps SS, +9.8 ps FF, 40.5 ps | runs P9 |
| partition IR drop, port skew | 0.5%, 58.8 ps | 0.15%, 29.0 ps | runs P9 |
| partition die area, utilization | at most 15,700 um2, 54% | 15,685 um2, 54.0% | runs P9 |
| partition cells | 17,000 | 17,084 at synthesis, 18,003 placed | runs P9 |
| top sign-off | SIGNOFF PASS | FAIL: 28 passed, clocks failed, record open | runs T7f |
| top setup and hold, both modes | 0 ps | +8.0 ps, +4.3 ps TT | runs T7f |
| top port skew, clock slew at TT | 58.8 ps, 60 ps | 28.7 ps; 72.5 ps on 5 of 7,779 pins (42.3 ps on T7e) | runs T7f, T7e |
| top data slew at SS | 150 ps | 0 pins over | runs T7f |
| top DRC, LVS | no class beyond a stock block's | none beyond stock; LVS pass | runs T7f |
| top static IR drop | 2.0% | 1.58% VDD, 1.47% VSS | runs T7f |
| top die area | at most 100,000 um2 | 98,446 um2 | runs T7r |
| top cells of its own | 46,500 | 45,821 at synthesis, 58,807 final | runs T7f |
| power on the workload | | 15.08 mW partition; 106.1 mW top with the partitions | runs P9, T7f |
| idle over full-load cell power | 15% | 0.14% partition; 2.49% top | runs P9, T7e |
| SLVT share | 25% | 0% at both levels | runs P9, T7f |
| scan shift through every chain, final netlists | all chains | 4 of 4 partition; 21 of 21 top, 23,158 bits | runs P9, T7r |
| clock slew at SS, own script | 80 ps | 62.5 ps partition; 84.4 ps top (FAIL) | runs P9, T7f |
| trunks off their layer pair | none | 68.05 um partition; 690.41 um top (both FAIL) | runs P9, T7f |
| flat timing across the hierarchy | 0 ps | +14.4 ps setup, +8.1 ps hold; +35.7 and +26.6 ps across the partition pins | runs T7f |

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

Every item below is a row of `signoff/pending` or a failing check.

- Top clock slew at TT: 5 of 7,779 clock pins at up to 72.5 ps against
  60 ps on T7f, after the second ECO's full reroute slowed the builder's net
  that feeds a slew buffer of the first (42.3 ps on T7e). The own script
  reads 84.4 ps at SS against 80 ps there, and 96.0 ps on two head nets on
  T7e, which the ECO cannot split.
- The top's ECO reroutes every net from a fresh global route, so each ECO
  moves slack and slew by 10 to 20 ps (runs T7e, T7f).
- `make final-cancrinite_bf` stops at the route stage's gate (setup -36.4 ps
  on the global route, runs T8); `make signoff` routes on with
  `ROUTE_OPEN_TIMING=1`, and runs one ECO where T7f needed two.
- Trunks leave their layer pair: 68.05 um in the partition, mostly pin
  jogs, and 690.41 um at the top, on the builder's nets above the leaf
  level.
- The top's record in `runs/signoff.csv` waits for a passing run.
- `make signoff` has not been run from a clean checkout, and release 1.0
  waits for it.
- The partition's setup margin fell to +6.0 ps, because two hold buffers on
  `req_valid[1]` stand ahead of its fork to the root clock gate (runs P9).
- Mutant 102 survives: it corrupts queue slot 20, which the credit loop
  never fills (design review I3).
