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

Release 1.0 was signed off at both levels on the databases of `make signoff`
on commit `b35bea6` (runs T14). Its RTL lost the clear and snapshot
handshakes across a reset of one domain alone: a core reset could tear the
APB copy of the counters and make the core answer a snapshot twice, and a
clear cut off by an APB reset could make CLEAR_BUSY read 1 after 0. Commit
`c144c71` mends the RTL (event_counters, clear_control, an assertion in
apb_registers), and the bench runs `snapshot_reset` and `clear_apb_reset`
(commit `83b10c9`) fail before it and pass after (runs H1). The partition's
RTL is unchanged, and it signed off again on `c144c71` (SIGNOFF PASS, 30
checks, runs T16); its route, ECO, final and views stages on the current
flow give the same DEF, SPEF and views byte for byte (runs P12).

Commit `cf8363a` mends one more instant of the snapshot handshake: a core
reset asserting at the edge that loaded the snapshot and raised its
acknowledge could have the acknowledge rise over a partial copy. The
acknowledge now rises on the edge after the last load, only out of reset, and
an assertion checks that no edge both loads and raises it; the bench fails on
the RTL before and passes after (runs H2). Only the top's `event_counters`
changed; the partition signed off again on the current commit (SIGNOFF PASS,
30 checks, runs T19b), since that file is among its sign-off's inputs.

The top on the current RTL is laid out (runs T19, T19b): every stage from
synthesis ran under make in one clone on the flow of `ddb40ed`, and the ECO
settled in its second round. It is not yet signed off. Sign-off on that
database read six corner-spacing misses of 20 nm beside held wires; a third,
route-only round by hand mended those six (its scripts are in `runs/t19b/`),
and sign-off on its database then read one new such miss on M3, with setup,
hold, DRC, LVS, equivalence and the rest passing (Open). The project's own
flat timing fails by 15.7 ps on one path from a top register into a
partition's root clock gate, which sign-off times on the partition's views and
passes, and the trunk check fails at both levels (Open). Figures of the SRAMs
rest on their typical-only views and are estimates. The closure note
(`doc/closure.rst`) gives the figures of release 1.0 by level.

T18 signed off the RTL of `c144c71` (SIGNOFF PASS, 30 checks) on a database
that took four ECO rounds, three of them by hand (runs T17, T18). The current
layout needs none of those steps but a route-only round, which it runs on the
round script of its own flow. They are kept in `runs/t18/`, outside
the build and CI: patches of the round script `flow/common/eco_rounds.sh` as
it stood at commit `aa06589`, and the seed lists of the cells that rounds 3
and 4 routed again. Round 2 ran with the flow of `cf76392`, round 3 with the
top's ECO script of `aa06589` and the common scripts of `ad30695`, and round 4
(route only) with the flow of `aa06589`.

| target | limit | measured | run |
|---|---|---|---|
| fingerprints per 1000 cycles, random digests, cleared filter | at least 750 | 985 | bench on commit `83b10c9` (T14 the same) |
| uncontended latency | at most 14 cycles | 11 | bench on commit `83b10c9` |
| throughput at `QUEUE_DEPTH` 8 | at least 750 | 915 | `make own-depth8`, T16 |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30 and 19 of 20 | commit `cf8363a`, `make ci` |
| coverage over all bench runs: lines, branches | at least 90% each | 99.64%, 99.53% | commit `cf8363a`, `make ci` |
| partition sign-off | SIGNOFF PASS | PASS, 30 checks | T16, commit `c144c71` |
| partition setup, hold, clock slew at TT | 0 ps, 0 ps, 60 ps | +3.1 ps SS, +11.5 ps FF, 24.6 ps | T16 |
| partition IR drop, port skew | 0.5%, 58.8 ps | 0.13%, 36.6 ps | T16 |
| partition die area, utilization | at most 15,700 um2, 54% | 15,685 um2, 53.8% | T16 |
| partition cells | 17,000 | 17,084 at synthesis, 17,762 final | T16 |
| top sign-off | SIGNOFF PASS | PASS, 30 checks, on the RTL of `c144c71` (T18); FAIL on the current RTL, routing alone failing on one corner-spacing miss after the route-only round (T19b) | T18, commit `aa06589`'s flow on T17's databases; T19b, the flow of `ddb40ed` and a route-only round by hand |
| top setup and hold, both modes | 0 ps | +2.9 ps SS, +13.7 ps FF (T18); +1.3 ps SS, +13.0 ps FF on the current RTL (T19b, sign-off's slack check) | T18, T19b |
| top port skew, clock slew at TT | 58.8 ps, 60 ps | 40.0 ps; 27.2 ps | T18 |
| top data slew at SS | 150 ps | no pin over (sign-off); worst 123.3 ps on the ECO's extraction | T18 |
| top DRC, LVS | no class beyond a stock block's | none beyond stock (207 of 1,032 windows); LVS pass | T18 |
| top static IR drop | 2.0% | 1.57% VDD, 1.47% VSS | T18 |
| top die area | at most 100,000 um2 | 98,446 um2 | T18 |
| top cells of its own | 46,500 | 45,577 at synthesis, 56,458 final without fill and taps (T19b; 58,096 final on T18) | T19, T19b |
| power on the workload | | 14.85 mW partition (T16); 104.2 mW top with the partitions (T18) | T16, T18 |
| idle over full-load cell power | 15% | 0.14% partition (T16); 2.49% top (T19b; 2.80% on T18) | T16, T19b |
| SLVT share | 25% | 0% at both levels | T16, T18, T19b |
| scan shift through every chain, final netlists | all chains | 4 of 4 partition (T16); 21 of 21 top, 23,157 bits (T19b; 23,158 on T18) | T16, T19b |
| clock slew at SS, own script | 80 ps | 63.3 ps partition (T16); 63.8 ps top (T19b; 82.5 ps, FAIL, on T18) | T16, T19b |
| trunks off their layer pair | none | 40.12 um partition (T16); 398.16 um top (T19b); both FAIL | T16, T19b |
| flat timing across the hierarchy | 0 ps | -15.7 ps setup, FAIL, +11.5 ps hold; -15.7 and +13.3 ps across the partition pins (T19b; T18 passed at +2.9 and +8.0 ps) | T19b |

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
| `make signoff` | every level to GDS, `signoff run` on each level, and the project's own scripts, with a summary in `build/signoff/summary.txt`; the partition's sign-off and own scripts run beside the top's flow, and the top's own scripts beside its sign-off; about 4 hours on 8 threads (T14, 12:12 to the top's own checks at about 16:00) and outside CI |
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

- The top is not signed off on the current RTL, whose `event_counters`
  acknowledges a snapshot one edge after its last load (runs H2); T18, the
  top's last sign-off, is on the RTL of `c144c71`. On T19b's final database
  sign-off read six corner-spacing misses of 20 nm between nets that the ECO
  routed again and held ones (design review I20). A route-only third round
  by hand mended them, and sign-off on its database read one new miss on M3
  at (195.507, 24.517) um, between `_33649_` and `net29211`. Another
  route-only round on that miss, then sign-off, is the next step. The held
  ECO's own router does not see these misses; only a sign-off run finds them.
- Flat timing across the hierarchy, own script, fails on T19b's final
  database: -15.7 ps of setup at SS from the top's `partition_clear_start[0]`,
  clocked at 546.3 ps on a crossbar leaf, into the enable of a partition's
  root clock gate, which the partition's clock pin clocks at 210.7 ps.
  Sign-off times the partitions by their views, and its slack check passed.
- A clean `make` from an empty `build/` has not been run on the current
  flow. T19 and T19b ran every stage of the top under make in one clone, and
  every key there is current for `ddb40ed`.
- The top's setup margin is thin: +1.3 ps at SS in sign-off's slack check
  on T19b's database after the route-only round (+2.9 ps on T18).
- Trunks leave their layer pair: 40.12 um in the partition, none longer
  than 0.82 um (runs T16), and 398.16 um at the top on T19b's final
  database, longest 36.00 um on M4 (runs T19b). Routed first on a global route of their
  own and held, the trunks keep the router's jogs at pins; a drawn trunk was
  tried by hand and left out (runs D1; design review I16).
- Release 1.1 is not made: neither `signoff run --release` nor the hand-off
  targets ran on the current flow.
- The held ECO reruns a round whose pins lose their access points or whose
  new wires meet held ones, after five router passes so that the router's
  memory stays as it was before its stubborn-tile passes (design review
  I18). The router names one pin without access an attempt: T17's first
  round needed six attempts and routed 7,854 nets again, with no timing
  repair of the nets that the named cells freed; T18's third needed four,
  T19b's first two.
  Settling in at most two rounds at the top is not shown. Sign-off read
  within 0.2 ps of the ECO's own extraction on T17's second round and
  T18's third and fourth.
- The final stage's own timing report takes its port reference before the
  extraction (design review I15); both levels' ECOs no longer do.
- One mutant survives (102, 103 on `c144c71` to `4e79e9a`): it
  corrupts queue slot 20, which the credit loop never fills (design review
  I3).
- The bench leaves the first four clk edges after a core reset's release
  uncertain for the counters, where the interface note says stalls count
  from the third, so it checks the first counted stall more loosely than
  the note (runs H1).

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
