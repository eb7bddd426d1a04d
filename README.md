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

Both levels pass sign-off. The partition: SIGNOFF PASS with 29 checks (runs
P9, flow of commit `a4b46e6`; a rerun of its ECO on commit `4ac677f`
reproduced its database byte for byte). The top: SIGNOFF PASS with 29 checks,
recorded in `runs/signoff.csv` (runs T7g). T7g is the ECO of commit `71b6be5`
run by hand on T7f's database, itself two ECOs by hand on T7's routed
database, then the final stage; so the top's signed-off database comes from
stages run by hand on committed scripts, not from one `make`. `make
final-cancrinite_bf` on commit `4ac677f`, with `ROUTE_OPEN_TIMING=1` as `make
signoff` sets it, ran through (T9), and its one ECO ended at -13.2 ps of setup
at SS and -3.5 ps of hold at FF on its own extraction. A second ECO by hand
on it, with make's environment and threads (T9b), passed slack (+7.9 ps of
setup, +9.3 ps of hold) and failed clocks on 3 pins at 76.0 ps at TT; the
ECO's clock slew repair has been changed for that since, and not yet run
through a route. The RTL was frozen at commit `7b76c1d`, and two assertions were
armed with reset afterwards for gate-level simulation (runs, RTL freeze).
`make ci` passed on a clean clone of commit `c2ce6ae` with HOME unset (12
checks passed, 0 failed); the later commit adds only the release runs'
record and notes. Figures of the SRAMs rest on their typical-only
views and are estimates. The closure note (`doc/closure.rst`) gives every
figure by level. Release 1.0 is not made: it waits for `make signoff` from a
clean checkout, which has not been run.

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
| top sign-off | SIGNOFF PASS | PASS, 29 checks, recorded | runs T7g |
| top setup and hold, both modes | 0 ps | +2.7 ps SS, +13.6 ps FF | runs T7g |
| top port skew, clock slew at TT | 58.8 ps, 60 ps | 26.4 ps; 40.0 ps | runs T7g |
| top data slew at SS | 150 ps | 0 pins over; worst 121.1 ps | runs T7g |
| top DRC, LVS | no class beyond a stock block's | none beyond stock; LVS pass | runs T7g |
| top static IR drop | 2.0% | 1.58% VDD, 1.47% VSS | runs T7g |
| top die area | at most 100,000 um2 | 98,446 um2 | runs T7r |
| top cells of its own | 46,500 | 45,821 at synthesis, 59,066 final | runs T7g |
| power on the workload | | 15.08 mW partition; 106.2 mW top with the partitions | runs P9, T7g |
| idle over full-load cell power | 15% | 0.14% partition; 2.49% top | runs P9, T7e |
| SLVT share | 25% | 0% at both levels | runs P9, T7g |
| scan shift through every chain, final netlists | all chains | 4 of 4 partition; 21 of 21 top, 23,158 bits | runs P9, T7g |
| clock slew at SS, own script | 80 ps | 62.5 ps partition; 63.3 ps top | runs P9, T7g |
| trunks off their layer pair | none | 68.05 um partition; 575.41 um top (both FAIL) | runs P9, T7g |
| flat timing across the hierarchy | 0 ps | +2.7 ps setup, +9.8 ps hold; +9.1 and +25.8 ps across the partition pins | runs T7g |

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

Every item below is a row of `signoff/pending`, a failing own check or a
step not run.

- The top's signed-off database (T7g) comes from three ECOs run by hand
  after T7's route, not from one `make`. `make final-cancrinite_bf` on the
  same scripts ends its one ECO at -13.2 ps of setup (T9): repair reaches
  +15 ps on the ECO's estimates, and setup still moves by 14 to 28 ps once
  the changed nets are routed (design review I12). A second round (T9b)
  passed slack and missed clock slew at TT on 3 pins (76.0 ps); make has no
  second ECO round yet. The route stage's gate
  stops `make final-cancrinite_bf` at -36.4 ps on the global route unless
  `ROUTE_OPEN_TIMING=1`, which `make signoff` sets.
- `make signoff` has not been run from a clean checkout, so there is no
  release 1.0. `signoff run --release` passed on both levels' signed-off
  databases (P9, T7g).
- The top's idle power was last measured on T7e (2.49%), not on T7g.
- Trunks leave their layer pair: 68.05 um in the partition, mostly pin
  jogs, and 575.41 um at the top, at most 3.94 um a shape, on the builder's
  nets above the leaf level.
- The final stage's own timing report takes its port reference before the
  extraction (-17.7 ps on T7g where sign-off reads +3.3 ps on that path;
  design review I15).
- The partition's setup margin fell to +6.0 ps, because two hold buffers on
  `req_valid[1]` stand ahead of its fork to the root clock gate (runs P9).
- Mutant 102 survives: it corrupts queue slot 20, which the credit loop
  never fills (design review I3).

## Release notes

Release 1.0 is not made. It is to be the commit whose notes name it, after
`make signoff` from a clean checkout has given the figures above, and that
run has not been made. What stands now, with the runs made on commits
`2bdec1d` to `dd2aa59`:

- Both levels pass sign-off and its release bars: `signoff run --release`
  gave SIGNOFF PASS with 30 checks on the partition (P9) and on the top
  (T7g), whose figures are recorded in `runs/signoff.csv` (runs, hand-off
  views and release bars).
- `make handoff` writes every view of both levels, and `make handoff-check`
  passes on them with its four faults caught (runs, hand-off views and
  release bars).
- Open before 1.0: the top's database from one `make` (runs T9), the clean
  checkout's `make signoff`, and the items under Open.
