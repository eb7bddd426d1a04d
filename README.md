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
in, and the partition is routed to GDS (runs P4). The top's clock tree and
routing and the full sign-off are not built yet, so nothing is signed off. The bench and mutant figures come from `make ci` on a
clean clone of commit `c466245`, the placement figures from the runs named, on commit `a3356de`
(the runs table in `runs/`). Timing after placement uses ideal clocks.

| target | limit | measured | run |
|---|---|---|---|
| fingerprints per 1000 cycles, random digests, cleared filter | at least 750 | 985 | bench `+test=workload` |
| uncontended latency | at most 14 cycles | 11 | bench `+test=latency` |
| partition setup slack after placement, SS, aged derates | at least -59 ps (trial target) | +137.4 ps | runs P3 |
| top setup slack after placement, SS, aged derates | at least -59 ps (trial target) | -56.7 ps | runs T2 |
| partition cells (synthesis) | about 26,000 (estimate) | 16,951 | runs P1 |
| top cells of its own (placement) | about 18,000 (estimate) | 46,485 at synthesis, 58,910 placed | runs T2 |
| partition utilization | 54% | 52.6% after placement, judged on the final database | runs P3 |
| SLVT share | at most 25% | 0% at both levels | runs P3, T2 |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30 and 19 of 20 | CI |
| idle power over full load | at most 15% | not measured yet | |
| static IR drop | 1.0% partition, 1.5% top | not measured yet | |
| partition after routing, sign-off func: setup, hold, clock slew | 0 ps, 0 ps, 80 ps | +27.7 ps SS, +11.8 ps FF, 30.2 ps TT | runs P4 |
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
| `make views-bank_partition` | the partition's abstract and timing views |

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

- The top's clock tree, routing and GDS, views from the routed partition and
  the full sign-off at both levels.
- Scan chains are swapped but not stitched.
- The partition's timing views come from its placed database with the tree
  unbuilt. They carry a clock latency that the top subtracts with ideal
  clocks, so the answer paths into the top were not timed at placement and
  the request paths read 236 ps pessimistic (runs T2).
- The top's worst placed path, the collector's retire decision into the store
  SRAMs, is only 2.3 ps inside the trial target.
- The top's own cell count is far above the 18,000 estimate, and the
  partition's far below 26,000 (see runs P1 and T2).
- The locked `cells` limits (52,000 and 36,000) are twice the requirements'
  estimates; this is listed in `signoff/pending`.
