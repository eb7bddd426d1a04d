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

`make signoff` on commit `8cd97cd`, in a fresh clone with `build/` empty, made
the databases that every figure below comes from (runs P14, T20), and
`signoff run` gives SIGNOFF PASS on both of them: the partition with 29 checks
and the top with 29. Every stage of both levels ran under make, from synthesis
to GDS, with no step by hand. The figures are recorded in `runs/signoff.csv`
from those runs (`--record`). The commits after `8cd97cd` change only
records and documents, none of them an input of a flow stage. The project's own scripts
pass at both levels, flat timing and the clock tree among them, except the
trunk check, which stays in `signoff/pending` with its figure (Open). The top's
idle power on these databases had not been measured to its end (Open).
Figures of the SRAMs rest on their typical-only views and are estimates.

How the run went: the sign-off steps inside `make signoff` failed only
`record`, which still held the figures of the earlier layouts (the partition's,
P14), and the top's step was stopped and run by hand with `--record` on the
same databases (T20). The RTL changed twice to let the run finish. In
`5bc0e55` the partition's pins `req_valid`, `clear_start` and `rst_n` reach
the root clock gate's enable through one instantiated `OR2x2_ASAP7_75t_R`, and
in `8cd97cd` the top's `fp_valid` reaches the ingress gate's enable the same
way; the logic is unchanged. `make signoff` builds with `ROUTE_OPEN_TIMING=1`,
so that a level whose global route is still open goes on to its ECO and to a
verdict, and it runs the top's idle-power bench after the top's sign-off.

Release 1.0 was signed off on the databases of `make signoff` on commit
`b35bea6` (runs T14); the closure note (`doc/closure.rst`) gives its figures
by level, and has not been written again for this run.

| target | limit | measured | run |
|---|---|---|---|
| fingerprints per 1000 cycles, random digests, cleared filter | at least 750 | 985 | top sign-off (T20) |
| uncontended latency | at most 14 cycles | 11 | top sign-off (T20) |
| throughput at `QUEUE_DEPTH` 8 | at least 750 | 915 | `make own-depth8` on `8cd97cd` (P14) |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30 and 19 of 20 at the top; 28 of 30 and 20 of 20 in the partition | T20, P14 |
| coverage over all bench runs: lines, branches | at least 90% each | 99.65%, 99.54% | top sign-off (T20) |
| partition sign-off | SIGNOFF PASS | PASS, 29 checks | P14 (`8cd97cd`) |
| partition setup, hold, clock slew at TT | 0 ps, 0 ps, 60 ps | +74.6 ps SS, +13.0 ps FF, 21.1 ps | P14 |
| partition IR drop, port skew | 0.5%, 58.8 ps | 0.12% VSS, 0.12% VDD; 32.2 ps | P14 |
| partition die area, utilization | at most 15,700 um2, 54% | 15,685 um2, 53.8% | P14 |
| partition cells | 17,000 | 17,052 at synthesis, 17,668 final | P14 |
| top sign-off | SIGNOFF PASS | PASS, 29 checks | T20 (`8cd97cd`) |
| top setup and hold, both modes | 0 ps | +15.3 ps SS, +15.7 ps FF | T20 |
| top port skew, clock slew at TT | 58.8 ps, 60 ps | 7.1 ps SS; 22.1 ps | T20 |
| top data slew at SS | 150 ps | no pin over; worst 120.0 ps | T20 |
| top DRC, LVS | no class beyond a stock block's | none beyond stock (207 of 1,032 windows); LVS pass | T20 |
| top static IR drop | 2.0% | 1.57% VDD, 1.47% VSS | T20 |
| top die area | at most 100,000 um2 | 98,446 um2 | T20 |
| top cells of its own | 46,500 | 45,675 at synthesis, 56,556 final without fill and taps | T20 |
| power on the workload | | 14.85 mW partition; 103.78 mW top with the partitions | P14, T20 |
| idle over full-load cell power | 15% | 0.14% partition; top not measured on T20 (2.49% on T19c) | P14 |
| SLVT share | 25% | 0% at both levels | P14, T20 |
| scan shift through every chain, final netlists | all chains | 4 of 4 partition, 644 bits; 21 of 21 top, 23,177 bits | P14, T20 |
| clock slew at SS, own script | 80 ps | 61.9 ps partition; 63.0 ps top | P14, T20 |
| trunks off their layer pair | none | 50.95 um partition; 223.66 um top; both FAIL | P14, T20 |
| flat timing across the hierarchy | 0 ps | +6.6 ps setup SS, +11.0 ps hold FF; +42.8 and +11.0 ps across the partition pins | T20 |
| assertions from a random power-up state | no seed fails | 0 of 128 seeds | `make own-random-init` on `8cd97cd` (P14) |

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
| `make signoff` | every level to GDS, `signoff run` on each level, and the project's own scripts, with a summary in `build/signoff/summary.txt`; the partition's sign-off and own scripts run beside the top's flow, the top's own scripts beside its sign-off, and the top's idle power after it; a level whose global route is still open routes on (`ROUTE_OPEN_TIMING=1`); about 4 hours on 8 threads (T14) and outside CI |
| `make own-physical-LEVEL` | the project's physical checks of a level: SLVT share, utilization, clock tree, trunk layers, flat timing, idle power |
| `make own-scan-LEVEL`, `make own-four-state`, `make own-random-init`, `make own-depth8` | scan shift simulation, four-state simulation, assertions from a random power-up state, throughput at depth 8 |
| `make own-fault-CHECK-LEVEL` | one of those checks on a bad input, which must make it fail |
| `make own-clock-groups` | a report of each top clock group's register clock arrivals at SS on the final database |
| `make handoff` | each level's views for chip integration in `build/handoff/LEVEL/`, from its final database |
| `make handoff-check` | reads every level's views into a fresh OpenSTA session for each mode and corner |
| `make handoff-fault` | the views' check on bad SDC, SPEF and netlist inputs, each of which must make it fail |

The test command is `make ci`. It takes about 20 minutes on 8 threads and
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

- The top's idle power on T20's databases was not measured to its end:
  `make own-idle-power-cancrinite_bf` was still running when this was
  written (T19c, on the RTL of `c944fb1`: 2.49%).
- A second `make signoff` on a commit after the figures were recorded has not
  been run, so its passing `record` rests on the flow repeating at its pinned
  thread count. The partition built twice from the same inputs (the working
  copy and T20's clone) gave the same final netlist and extraction, but
  databases of other bytes, so a stage key is current only within one build
  folder.
- Trunks leave their layer pair: 50.95 um in the partition, longest 1.78 um
  on M4 (runs P14), and 223.66 um at the top on 105 of 114 nets, longest
  5.42 um on M5 (runs T20). Routed first on a global route of their own and
  held, the trunks keep the router's jogs at pins; a drawn trunk was tried by
  hand and left out (runs D1; design review I16).
- The held ECO's router does not see corner spacing against held wires, so
  only a sign-off run finds such misses, and each route-only round can make
  a new one (design review I20).
- Release 1.1 is not made: neither `signoff run --release` nor the hand-off
  targets ran on the current flow.
- The held ECO reruns a round whose pins lose their access points or whose
  new wires meet held ones, after five router passes so that the router's
  memory stays as it was before its stubborn-tile passes (design review
  I18). The router names one pin without access an attempt: T17's first
  round needed six attempts and routed 7,854 nets again, with no timing
  repair of the nets that the named cells freed; T18's third needed four,
  T19b's first two. Settling in at most two rounds at the top is not shown.
- Why the partition view's setup arc for `clear_start` is 39 ps shorter than
  the flat path was not traced (design review I21). The flat repair covers
  it at the top.
- The final stage's own timing report takes its port reference before the
  extraction (design review I15); both levels' ECOs no longer do.
- One control mutant survives: 103 in T20's draw, a constant in the queue's
  shift of entries (`rtl/bank_queue.sv:63`). The survivor of earlier draws
  (102) corrupts queue slot 20, which the credit loop never fills (design
  review I3); whether 103 also acts on a slot never filled was not checked.
- The bench leaves the first four clk edges after a core reset's release
  uncertain for the counters, where the interface note says stalls count
  from the third, so it checks the first counted stall more loosely than
  the note (runs H1).
- Gate-level runs of the random-start bench were not made; its checks are
  assertions that synthesis drops.

## Release notes

### 1.0

Release 1.0 is the commit that carries these notes. Its figures come from
`make signoff` on commit `b35bea6` in a fresh clone with `build/` empty
(runs T14), and from `signoff run signoff/LEVEL.toml --release` on both
levels on commit `1577d6a`, on T14's databases, which that commit's one
change (a pending row removed) leaves as they were:

- `bank_partition`: SIGNOFF PASS, 30 passed; setup +9.6 ps at SS, hold
  +9.3 ps at FF, IR drop 0.15%, 15.07 mW.
- `cancrinite_bf`: SIGNOFF PASS, 30 passed; setup +11.2 ps at SS, hold
  +16.0 ps at FF, port skew 39.1 ps, clock slew 29.3 ps at TT, IR drop
  1.58%, 106.2 mW with the partitions.
- `make handoff handoff-check handoff-fault` on T14: all 12 view sessions
  read sign-off's worst slack; all four bad inputs caught.

Known limitations of 1.0, each in Open above: the project's own trunk check
fails at both levels (1,861.14 um of top trunk wire off M6-M7), the top's
ECO settled only in its last allowed round, the top's idle power of T14 was
not measured to its end (T12: 2.65%), and SRAM figures rest on typical-only
views and are estimates.
