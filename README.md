# Cancrinite-BF

Cancrinite-BF is the fingerprint Bloom filter of an inline-dedup storage
controller. It accepts a 256-bit digest and a 64-bit descriptor a cycle, tests
and sets four bits of a 512 Kbit filter held in sixteen 256x128 SRAM banks, and
returns each fingerprint with a maybe-duplicate flag in acceptance order. It is
built in ASAP7 for 850 MHz at SS, 0.63 V, 100 C under a long-life timing grade,
as a top level `cancrinite_bf` with four copies of the hardened partition
`bank_partition`.

![placed partition](runs/bank_partition_placed.png)

The design is described in the Cancrinite-BF specification, and everything
seen at its ports and registers in the Cancrinite-BF interface note, both in
`doc/`.

## Status

The RTL, the bench, the protocol models and both levels through placement are
in. The partition is routed to GDS with its four scan chains stitched (runs
P5), and its views are written from that routed database. The top's clock
tree, routing and GDS and the full sign-off at both levels are not finished,
so nothing is signed off. The bench, coverage and mutant figures come from
`make ci` on a clean clone of commit `f661768` (12 passed, 0 failed), the
partition's from runs P5, the top's placement from
runs T2 on commit `a3356de` (the runs table in `runs/`). Timing after
placement uses ideal clocks.

| target | limit | measured | run |
|---|---|---|---|
| fingerprints per 1000 cycles, random digests, cleared filter | at least 750 | 985 | bench `+test=workload` |
| uncontended latency | at most 14 cycles | 11 | bench `+test=latency` |
| partition setup slack after placement, SS, aged derates | at least -59 ps (trial target) | +137.4 ps | runs P3 |
| top setup slack after placement, SS, aged derates | at least -59 ps (trial target) | -8.7 ps (one netlist before the last egress change) | runs T3 |
| partition cells (synthesis) | about 26,000 (estimate) | 16,951 | runs P1 |
| top cells of its own (placement) | about 18,000 (estimate) | 46,300 at synthesis, 57,037 placed | runs T3 |
| partition utilization | 54% | 52.6% after placement, judged on the final database | runs P3 |
| SLVT share | at most 25% | 0% at both levels | runs P3, T2 |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30 and 19 of 20 | CI |
| idle power over full load | at most 15% | not measured yet | |
| static IR drop | 1.0% partition, 1.5% top | not measured yet | |
| partition after routing, sign-off func: setup, hold, clock slew | 0 ps, 0 ps, 80 ps | +27.7 ps SS, +11.8 ps FF, 30.2 ps TT | runs P4 |
| partition after routing with stitched chains, flow's extracted timing: setup, hold, clock slew | 0 ps, 0 ps, 80 ps | +53.1 ps SS, +4.1 ps FF, 52.2 ps | runs P5 |
| coverage over all bench runs: lines, branches | at least 90% each | 99.6%, 99.5% | CI |
| top after routing | sign-off | not built yet | |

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
| `protocol/` | the rumur models of the ordering protocol |
| `flow/` | the Tcl flow library, per-block set-up, floorplan and constraints |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `doc/` | specification, interface, design review, floorplan, protocol check |
| `runs/` | the runs table, run records and layout pictures |

## Open

- The top's clock tree, routing and GDS, and the full sign-off at both levels.
- Own scripts in: scan shift simulation (partition passes; the top needs its
  final netlist), four-state simulation (passes), throughput at depth 8 (915
  per 1000 cycles). Not in yet: flat timing, idle power, SLVT share, skew and
  trunk-layer reports.
- The top's worst placed path ran from the collector's retire decision into
  the store SRAMs' read enables (runs T2). With the read port enabled while
  entries are held, the top placed at -8.7 ps (runs T3), on the collector's
  occupancy counters.
- The top's clock tree stage (flow/cancrinite_bf/clock.tcl) has not yet run
  to its end; RTL freeze is not declared.
- The partition's FF hold slack is 4.1 ps in the flow's own extracted timing,
  less than the 4 to 6 ps that flat timing is known to lose inside a block.
- CI's early run of the top uses partition views from the placed database
  (`make early-views-bank_partition`), with an ideal clock.
- The top's own cell count is far above the 18,000 estimate, and the
  partition's far below 26,000 (see runs P1 and T2).
- The locked `cells` limits (52,000 and 36,000) are twice the requirements'
  estimates; this is listed in `signoff/pending`.
