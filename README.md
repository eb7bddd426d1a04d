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

Both levels are routed to GDS. The partition is signed off (SIGNOFF PASS, runs
P6). The top has had two full sign-offs (runs T5 and T6) and misses, so the
design as a whole is not signed off. The RTL is frozen at commit `7b76c1d`.
The bench, coverage and mutant figures come from the sign-off runs of T5 on
commit `737dbde`, the partition's from runs P6 and the top's from runs T6,
made with the flow of commit `311a64e` (the runs table in `runs/`). `make ci` passed on a clean clone of commit
`311a64e` with HOME unset (12 checks passed, 0 failed). Figures of the SRAMs
rest on their typical-only views and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| fingerprints per 1000 cycles, random digests, cleared filter | at least 750 | 985 | bench `+test=workload` |
| uncontended latency | at most 14 cycles | 11 | bench `+test=latency` |
| throughput at `QUEUE_DEPTH` 8 | at least 750 | 915 | `make own-depth8` |
| partition sign-off | SIGNOFF PASS | PASS, 29 checks | runs P6 |
| partition setup, hold, clock slew (sign-off) | 0 ps, 0 ps, 60 ps at TT | +36.4 ps SS, +7.9 ps FF, 28.5 ps | runs P6 |
| top sign-off | SIGNOFF PASS | 22 checks pass; gatesim, ir, drc, slack, clocks, electrical miss | runs T6 |
| top setup, function mode, SS (sign-off) | 0 ps | +2.9 ps | runs T6 |
| top hold, function and shift mode (sign-off) | 0 ps | +5.4 ps FF function, -155.0 ps SS shift | runs T6 |
| top clock slew at TT, port skew (sign-off) | 60 ps, 58.8 ps | 144.3 ps, 106 ps | runs T6 |
| flat timing across the hierarchy | 0 ps | -8.6 ps setup, -207.4 ps shift hold; +3.5 and +6.6 ps across the partition pins | runs T5 |
| static IR drop | 1.0% partition, 1.5% top | 0.13% partition; 3.70% VDD and 2.90% VSS at the top | runs P6, T6 |
| idle power over full load, standard cells | at most 15% | 0.14% partition, 2.46% top (1.07 of 43.6 mW) | `make own-idle-power-LEVEL`, runs P6, T5 |
| SLVT share | at most 25% | 0% at both levels | runs P6, T5 |
| partition utilization | 54% | 53.3% | runs P6 |
| scan shift through every chain, final netlists | all chains | 4 of 4 partition, 21 of 21 top (23,158 bits) | runs T5 |
| partition cells (synthesis) | about 26,000 (estimate) | 16,951 | runs P1 |
| top cells of its own | about 18,000 (estimate) | 45,821 at synthesis, 55,334 placed | runs T5 |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30 and 19 of 20 | runs T5 |
| coverage over all bench runs: lines, branches | at least 90% each | 99.6%, 99.5% | runs T5 |
| power on the workload | | 15.03 mW partition, 104.3 mW top with the partitions | runs P6, T6 |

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

Every item below is also a row of `signoff/pending`.

- Top gatesim: runs from all ones stop at time 0 on the overflow assertion
  in `bank_queue`, which is evaluated before the partition's reset. Arming it
  with the first reset changes the partition's synthesized netlist, so it
  waits for the next partition build.
- Top IR drop: 3.70% on VDD and 2.90% on VSS against 1.5%. The core's edges
  lie beyond the last M9 strap of their rail, and the band is fed through M5
  straps alone.
- Top DRC: the power grid's via stacks (M6 and M7 pads wider than 640 nm,
  V8 cuts too close, V7 enclosure). The routing itself is clean.
- Top clock tree: one leaf branch of the ingress tree is about 110 ps late,
  which breaks port skew, clock slew and shift hold from `scan_in[16]`
  (-155.0 ps), and the register spread is 129 ps at SS. Trunk wire runs below
  M6-M7 for 1,745 um (runs T5).
- 58 data pins exceed the 150 ps slew limit at SS, worst 356.4 ps.
- The own physical scripts ran on T5, not yet on T6.
- The partition's utilization is 53.3% against 54%, and 16 um of its trunk
  wire lies on M4.
- The top's own cell count is far above the 18,000 estimate, and the
  partition's below 26,000 (runs P1). The locked `cells` limits (52,000 and
  36,000) are twice the requirements' estimates; this is listed in
  `signoff/pending`.
- `make signoff` has not been run end to end; its steps were run one by one
  for runs P6 and T5.
- Mutant 102 survives: it corrupts queue slot 20, which the credit loop
  never fills (design review I3).
