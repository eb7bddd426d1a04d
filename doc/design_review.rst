Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below has its failing case, the fix now in the
specification, and the bench run or flow run that covers it. Bench runs are
named by their plusargs (``+test=NAME``).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two identical digests accepted on consecutive cycles. The second read
       of the bank issues on the edge that loads the write-back register with
       the first result, so a forward decided at read issue misses it, the
       flag is wrong, and with different bits in one word the second
       write-back drops the first bit.
     - serious
     - Stage T compares its word with the word that the write-back register
       holds while T runs. The match is computed a cycle early and
       registered, so the forward select is a flop.
     - ``directed`` (back-to-back identical, same word with different bits);
       bank pipeline model check
   * - R2
     - Lanes 0, 1 and 2 decode to one bank (1.49% of bank patterns). A
       collector that looks at only two return-FIFO entries never counts
       four answers, retire stops and intake stops for good.
     - serious
     - Running lane count and AND for the oldest tag. Answered entries of
       that tag are popped, up to two per FIFO a cycle, and the tag retires
       at a count of four.
     - ``directed`` (three and four lanes in one bank); ``workload``,
       ``random``; dispatch model check
   * - R3
     - Clock-gate enables missed wake, clear and reset. A wake flop behind the
       root gate never wakes an idle partition, ``clear_start`` and the
       synchronous reset reach flops behind closed gates, and a gate that
       closes when internal busy falls leaves a stale ``ans_valid``.
     - serious
     - Every gate's enable is the OR of the inputs captured behind it, its
       domain's reset, and busy including boundary output registers and the
       pending write-back. ``req_wake`` is dropped.
     - ``directed`` (idle partition, clear from idle, burst after an idle
       gap); gate-level simulation from random starts
   * - R4
     - A two-entry egress caps results at two in three cycles (0.667 a
       cycle), because the store read cannot be held and transfers are
       counted one cycle late.
     - serious
     - Three entries counting the egress output register.
     - ``workload`` (measured rate); ``backpressure`` (``res_ready``
       toggling)
   * - R5
     - ``fp_ready`` is a flop with a synchronous reset, so it is still high on
       the edge after reset asserts and a beat is taken into logic that is in
       reset.
     - serious
     - ``fp_ready``, ``res_valid`` and ``apb_pready`` are ANDed after their
       flops with the synchronized reset, which asserts asynchronously.
     - ``core_reset``, ``apb_reset`` (beat on the asserting edge, transfer
       in the first cycle after release)
   * - R6
     - The partition outline assumed 26,000 cells, where the listed units
       give about 11,000, and two stacked SRAMs need 168 um of height.
     - serious
     - The outline is sized from the first synthesis and never below
       84 x 168 um. A macro-bound partition lists its utilization as a miss
       and no logic is added.
     - first synthesis cell counts in the runs table; placed utilization
   * - R7
     - The return FIFOs were marked in the cycle the answer left the
       partition, putting a 300 um wire twice in the one-cycle retire loop.
     - minor
     - Answers are registered beside the partition and marked one edge later;
       requests get a dispatch register beside each partition. Latency is
       11 cycles.
     - placed timing of the top
   * - R8
     - ``req_wake`` could not be known a cycle before dispatch.
     - minor
     - Dropped with R3. The root enable uses the ``req_valid`` pins.
     - as R3
   * - R9
     - With all four lanes in one bank the last answer retires at edge 13,
       so counting that case as uncontended leaves no margin under 14.
     - minor
     - Two lanes of one fingerprint in one bank count as contention.
     - ``latency``

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - ``res_ready`` reached only a flop, so the output register could not
       know of a transfer at the edge where it happened. With ``res_ready``
       held high the index engine takes the same result twice.
     - serious
     - ``res_ready`` controls the output register's load and the next
       ``res_valid`` in the same cycle. The path has about 550 ps after the
       590 ps budget, and its control is buffered along the east column. The
       two buffer entries stay, and the collector still counts transfers one
       cycle late.
     - ``backpressure`` and every run's scoreboard (a repeated result
       fails); placed timing of ``res_ready``
   * - S2
     - The APB enables had no defined effect or reset value, so the RTL and
       the reference model could disagree, and an APB reset alone could stop
       a running core.
     - serious
     - ``CTRL.INTAKE_EN`` holds ``fp_ready`` low and ``CTRL.COUNT_EN`` stops
       the counters. Both reset to 1, so an APB reset alone leaves the core
       running. They act within 5 core edges of the write.
     - ``registers``, ``apb_reset``
   * - S3
     - Results leave in order, so a fingerprint behind one whose four lanes
       share a bank leaves 16 cycles after acceptance while meeting no
       contention itself. A bench written from the plan reports 16 against
       the limit of 14.
     - serious
     - No contention also requires that every earlier result has left and
       that ``res_ready`` has not held results back. The 14-cycle limit
       stands.
     - ``latency``

Findings from implementation
----------------------------

These came from layout runs, the four-state simulation and the mutant run,
after the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - The store SRAMs' read enable was the collector's retire decision, so
       the read pointers, the retire logic and a buffer tree over the five
       SRAMs formed one path of 14 gates and 10 buffers. The top missed
       setup by 56.7 ps at placement (runs T2).
     - moderate
     - The store's read port is enabled whenever the collector holds
       entries. A read with nothing to retire is harmless, since its data is
       taken only with the retire decision.
     - runs T3 (-8.7 ps at placement); every bench run
   * - I2
     - ``res_duplicate`` was the output register's flag bit, loaded only with
       a result, so it stayed unknown from reset to the first result. The
       four-state simulation saw it unknown at the port.
     - minor
     - ``res_duplicate`` is gated by ``res_valid``, so it is low between
       results.
     - four-state simulation (``make own-four-state``)
   * - I3
     - A bank queue of depth 24 never holds more than 20 requests. A grant
       reaches the queue 3 edges after it takes a credit and a pop returns
       the credit 6 edges later, and a queue with requests pops at least
       twice in any 4 cycles, the longest stall being the 2-cycle
       write-back. Slots 20 to 23 are never filled, so a mutant that
       corrupts slot 20 of one bank survives every test.
     - minor
     - No change. The credits equal the depth, so the queue stays safe even
       if a bank stopped popping, and the depth was set from the size
       estimate. The survivor is listed with this reason.
     - probe of the highest queue count over every bench run and five
       stress patterns: 20
   * - I4
     - The retire loop began at the return FIFOs' read pointers, which
       selected each FIFO's head tag through a 24-way multiplexer before the
       compare with the oldest tag. With the FIFOs spread along the band, the
       loop of 22 gates missed setup by 80.4 ps at SS after repair on the
       global route (runs T4).
     - serious
     - The entries at ``read_q`` and ``read_next_q`` are kept in head
       registers, loaded each edge with the entries that the pops bring to
       the head, including one written at the same edge. The loop now starts
       at the head registers' compare.
     - every bench run (985 per 1000 cycles, latency 11, unchanged);
       mutants; runs T4
   * - I5
     - The overflow check of ``rtl/bank_queue.sv`` and the lane count check
       of ``rtl/bank.sv`` were evaluated before any reset. A gate-level run
       from all ones stopped at time 0 on the first and then on the second
       (runs T5, T6, P7).
     - minor
     - Each check is armed by the first reset. The flag has no load and
       synthesis drops it. This is an RTL change after the freeze.
     - sign-off gatesim; bench, mutants and coverage unchanged
   * - I6
     - The stock tree builder, given the whole top, put one ingress leaf
       branch 190 ps after the mean and drove 10 to 16 leaf loads from single
       trunk nets, with 162 ps of clock slew at SS (runs T5, T6).
     - serious
     - A tree drawn from the floorplan, with gates at the band root, matched
       taps under the partition pins and the builder for the leaf level
       only. Taps are balanced by measurement at the tree stage, on the
       global route and on the ECO's extraction, since the leaf wires came
       out up to 80 ps slower on the global route than the placement
       estimate.
     - runs T7; sign-off clocks; ``make own-clock-tree-cancrinite_bf``
   * - I7
     - Hold was repaired with the function constraints alone, which
       false-path the scan ports, so shift-mode paths from ``scan_in`` were
       never repaired (-155 ps at SS, runs T6).
     - serious
     - Both modes stand in one session as scenes, each with its own SDC, at
       the tree stage, the global route and the ECO.
     - runs E4, T7; sign-off slack in shift mode
   * - I8
     - The top's grid stacked vias from M5 to M8 and from M6 to M9, which
       left M6 and M7 pads as wide as the M8 and M9 straps and V8 cuts at
       V6's pitch, and its core edges lay 40 um beyond the last M9 strap:
       3.70% drop on VDD (runs T6).
     - serious
     - Every connection joins two neighbouring layers, M6 and M7 straps in
       the band and columns, M9 straps from edge to edge with bumps on each.
     - runs G1 to G6, T7; sign-off drc and ir
   * - I9
     - The partition's Liberty views carry no long-life grade. The derates
       are set by the SDC, and a cell derate does not reach a timing model's
       setup and hold arcs.
     - moderate
     - The integration note says that the integrator applies the grade, and
       the top's flat timing across the partition pins covers it here.
     - ``make handoff-check`` and its fault; flat timing
   * - I10
     - The top balanced its registers against the partitions' pins plus
       halfway between the shortest and longest tree paths of the
       partition's view (206.7 ps at SS), while the partition's registers
       sit about 230 ps inside. Sign-off of the top takes its port
       reference among the top's registers, and flat timing among all
       registers, so the two differed by about 23 ps: the top passed setup
       at +4.2 ps and flat timing missed it by 18.5 ps at ``res_ready``
       (runs T7r).
     - serious
     - The views' session writes the partition's mean register latency at
       each corner beside the views, and the balance reads it (230.2 ps at
       SS on P9).
     - runs T8; ``make own-flat-timing-cancrinite_bf``
   * - I11
     - The ECO stopped twice in detailed routing with ``DRT-1231`` on a
       delay buffer that the clock balance had put in on the global route
       and then renamed. The router is loaded at pin access, before that
       route, and kept the buffer's first name, under which no cell was
       left (runs T7, T7e).
     - serious
     - Buffers added on the global route keep the name that
       ``insert_buffer`` gives them. A cell that the router names in
       ``DRT-1231`` is mirrored on its site and routed again, at most
       twice, and a name that matches no cell stops the stage.
     - runs T7e, T8
   * - I12
     - Each run of the ECO routed every net again from a fresh global route,
       so each run moved the top's slack and clock slew by 10 to 20 ps:
       T7e went from -1.5 to -16.4 ps of setup, and T7f, from T7e, took
       clock slew at TT from 42.3 to 72.5 ps on a leaf net of
       ``store_write_data`` whose five far registers stand 55 um from their
       buffer (runs T7e, T7f).
     - serious
     - The top's ECO keeps the global route of every net that repair leaves
       alone: its guides are recorded before repair and given back after
       the new global route (``eco(incremental)``). On T7g, which kept them
       by an incremental global route, hold moved by 7.6 ps from repair to
       the routed extraction, where T7e's moved by 22.7 ps; setup still
       moved by 13.8 ps. The partition keeps the full reroute of its
       closing ECO (P9), which a rerun reproduces byte for byte.
     - runs T7g, T9
   * - I13
     - Three ways of keeping the old wires in the top's ECO failed. An
       incremental global route started before repair reads the database's
       guides and reroutes only the changed nets, but the detailed router
       then draws every net that has guides, beside the kept wires (628,077
       violations 20% into its first pass, T7g's first run). With the
       untouched nets' guides cleared, it stopped with ``DRT-1231`` on a pin
       of an untouched net. The incremental global route itself stopped
       with ``GRT-0703`` where the clock balance removed a delay buffer
       (T9's first ECO). A fourth way, the untouched nets' wires kept with
       their guides cleared and a net named by ``DRT-1231`` routed again,
       stopped in the router's post-processing with ``DRT-0206``: 12,396
       kept nets no longer reached 1 or 2 of their pins (T13).
     - moderate
     - Mended. The ECO of both levels holds every wire that it does not
       change as special wires in its own session, routes the changed nets
       alone, and writes the recorded wires back opcode for opcode
       (``flow/common/hold.tcl``). Pin access runs before the wires are
       held, the extraction in a session of its own (runs E9). The
       recorded guides (``eco(incremental)``) and the full reroute are
       gone.
     - runs T7g, T9, T13, E9, E10, P11
   * - I14
     - The ECO's clock slew repair acted from 75 ps at SS, while sign-off
       judges 60 ps at TT, which these nets reach at about 67 ps at SS. A
       leaf net of ``store_write_data`` stayed under 75 ps in T7f's ECO and
       read 72.5 ps at TT once routed, and nets with one or two buffer loads
       up to 104 um away had no load that the repair could split (84.4 ps
       and 96.0 ps at SS, runs T7e, T7f).
     - serious
     - Nets are mended from 60 ps at SS: a buffer load beyond 60 um gets a
       repeater halfway, and registers alone on a net get a buffer for those
       beyond the widest gap in distance from the driver. On T7g the
       sign-off's clock slew at TT and the own clock tree check pass. On
       T9b, two ECOs after T9's route, 3 clock pins of ``store_write_data``
       read 76.0 ps at TT: T9's ECO had put one buffer at the centre of two
       groups of registers 76 um apart, and T9b's split them by distance
       from that buffer, which mixed both groups again. Registers are now
       split by position, each group with a buffer at its centre; that
       rule has not yet been through a routed run.
     - runs T7g, T9b; sign-off clocks; ``make own-clock-tree-cancrinite_bf``
   * - I15
     - The final stage reads the SDC before the extraction, so its port
       budgets take their reference register from arrivals without the
       routed wires. On T7g its report read -17.7 ps of setup at SS on
       ``res_ready`` into ``res_digest[13]``, against a reference register
       at 507.3 ps, where sign-off took one at 486.3 ps and read +3.3 ps on
       the same path (runs T7g).
       The top's ECO had the same fault: its third round in T12 read
       -10.3 ps on a port path where sign-off read +7.1 ps.
     - minor
     - Partly mended. The top's ECO reads the SDC after the extraction of
       its input (commit ``b35bea6``); on T12's final database it then read
       +5.8 ps (T13). The partition's ECO does the same since P11, where
       it had read +18.7 ps of setup and sign-off -13.7 ps on the root
       gate's enable. Open: the final stage's report, which is not a
       sign-off figure.
     - runs T7g, T12, T13, P11
   * - I16
     - The top's trunk rule (double spacing on M6 and M7) stood on every
       clock net that drives only buffers, the tree builder's upper nets in
       the band among them. On T10 the global route needed 30 extra passes
       to clear overflow, then dropped the rule on 11 of those nets, and the
       incremental route after the clock balance stopped with ``GRT-0232``
       (runs T10).
     - serious
     - The rule stands on the clock plan's own nets only (commit
       ``ad4db80``); T11 routed globally in 40 s and balanced cleanly. Open
       side effect: without the rule the builder's upper nets left M6-M7
       for 1,835 um of wire, up to 49 um at a stretch on M4, against 575 um
       on T7g. The global router's clock layers do not hold them. A read
       of T14's guides put three quarters of the top's off-pair length on
       the global router's own guides, 1,273 um of it on the builder's nets.
       The plans now build every level below the taps themselves, and the
       route stage routes the trunks alone first and holds them: 43.32 um
       off M5-M6 in the partition, longest 0.61 um, against 68.36 um and
       3.60 um (P11). The detailed router still jogs below the pair at pins
       whatever its layer range. A drawn trunk (D1) is the next attempt.
     - runs T10, T11, trunk origin on T14, P11, D1;
       ``make own-trunks-cancrinite_bf``
   * - I17
     - The top's ECO rounds do not converge. In T11 each round repaired
       setup to its 15 ps margin on its estimates, and its routed
       extraction read 38 to 46 ps less: -25.9, -30.8 and -23.0 ps at SS
       after three rounds, from -3.2 ps after the route. Round 2's clock
       balance changed 17 delay buffers and its worst path ran between two
       taps; a trial round without the balance read -21.9 ps (runs T11).
     - serious
     - Partly mended. Later rounds keep the routed clock and repair setup
       to 40 ps (commit ``bdc0c55``): in T12 the second and third rounds
       read -9.2 and -10.3 ps on the ECO's own extraction, and sign-off read
       +7.1 ps of setup and +6.8 ps of hold, with one net over the data
       slew limit that the last round left. The fall itself comes from the
       new detailed route of every net (I12, I13): keeping the untouched
       nets' wires is the cure that the ECO does not yet have, and T13's
       way of keeping them failed. Later rounds also repair slew to a 30%
       margin, and the stage allows four rounds (commit ``b35bea6``). In
       T14, from a clean checkout, the rounds read -25.5, -20.5, -13.9 and
       +11.2 ps, and the fourth settled; sign-off read +11.2 ps of setup,
       +16.0 ps of hold and no slew miss. Still open: the settling is not
       assured, since each round moves setup by up to 60 ps, and the worst
       path (``transfer`` into ``store_read_address``) has about 100 ps of
       clock skew against it. Since commit ``ca96e11`` each round holds every
       wire that it does not change (I13), so that a round moves only its
       own nets; later rounds repair setup to the first round's 15 ps. The
       plan's own tree took the top's register spread at the tree stage from
       57.9 to 44.8 ps at SS, and its routed extraction read -4.3 ps of
       setup and +3.9 ps of hold at FF (T15). Not yet shown: settling in at
       most two rounds, and sign-off within 5 ps of the ECO's own figures.
     - runs T11, T12, T13, T14, T15; sign-off slack and electrical
   * - I18
     - Held wires cannot move, and a changed net's pin can find its access
       point under one. The top's first held round stopped with
       ``DRT-1231`` on a flop's scan pin that pin access had served, a
       second pin access in the session stopped with ``DRT-0300``, and a
       partition round left 8 violations on M2 beside held wires (runs
       E10, P11).
     - moderate
     - A round that stops on ``DRT-1231`` or leaves violations runs again,
       at most twice, with the cells within 1 um of them routed with the
       changed nets (``flow/common/eco_rounds.sh``). The partition's second
       attempt routed clean in 4.0 minutes. At the top the router kept 44 to
       46 violations and went on into its stubborn-tile passes, whose memory
       rose from 13 to 40 GB until the round was killed out of memory (T15).
       The route now ends after five passes, before those, and a round may
       run four times. At the top (T16) that did not close: the first two
       attempts each stopped on ``DRT-1231`` at one more scan pin (an SE,
       then an SI), the third routed with 17 shorts left after five passes,
       and the fourth, with 420 cells' neighbourhoods freed and 3,788 nets
       routed again, left 5 violations at one place on M2 and M3 beside a
       held clock branch. The router names one pin without access per
       attempt, so the retry needs the pins of a whole attempt at once, and
       the five-pass cap ends a route that is still falling. From commit
       ``7a93f56`` an attempt after the first resumes from the first one's
       repaired database, and a round at the top may run eight attempts. In
       T17 the first round routed clean in its sixth: DRT-1231 stopped the
       first, second and fourth attempts at one scan pin each (the first two
       at T16's pins), the third left 45 violations and the fifth 3, and the
       named cells' neighbourhoods grew the nets routed again from 1,724 to
       7,854. Those nets are routed anew with no timing repair after them,
       and the round's hold at FF read -3.4 ps once extracted. The second
       round also needed six attempts (one ``DRT-1231``, four ending with 3
       to 23 violations), and the third four (T18). Still open: the pins
       without access of a whole attempt at once, and violations beside held
       wires that outlast five passes.
     - runs E10, P11, T15, T16, T17, T18
   * - I19
     - The top's worst paths are set by the clock plan's leaves as much as
       by their logic: the credit loop's ingress leaves sat 10 to 29 ps
       ahead of the registers' mean at SS, and ``res_ready`` reaches the
       egress enables through 458 ps against a budget that counts from that
       mean. The ECO's repair alone stopped at -20.8 ps (T16).
     - serious
     - The top's ECO moves a failing capture leaf later by a BUFx2 in front
       of its buffer when its registers' launch paths and hold checks keep
       the step and its mean stays within 40 ps of the registers' mean,
       never the leaf of the port budgets' reference (commits ``7a93f56``,
       ``c853f3b``). In T17's first round repair then reached -2.8 ps on the
       estimates (T16: -20.8 ps). A BUFx2 takes load off the leaf's branch,
       so the leaves left on it arrive earlier: one capture lost 8.0 ps in
       the first pass, and the second pass moved its leaf. The first round
       read -10.7 ps once extracted, on ``res_ready``, and the second, with
       the limit at 50 ps, -8.8 ps on two ``fp_valid`` paths into the
       ingress, with ``res_ready`` met. Still open: ``fp_valid`` into the
       ingress clock gate's enable, whose clock pin no leaf move reaches
       (the third round's repair stopped there at -6.8 ps); each round's
       repair ended worse on ``res_ready`` than it began; and port skew,
       judged by sign-off, is not measured after the moves. From commit
       ``aa06589`` a clock gate whose enable fails moves later on the
       leaves' terms, taken over every register below it, or else takes its
       LVT twin, whose enable setup at SS is about 13 ps shorter and whose
       pins and obstructions match. The twin keeps its wires, so the round
       does not route the gate's nets again. In T18 the ingress gate could
       not move (launch 13.3 ps, hold 5.2 ps, latest register +37.5 ps from
       the mean) and took the twin; the third round read +2.1 ps of setup
       once extracted, and sign-off the same, with port skew at 40.0 ps
       (T17's second round: 39.9 ps). The margin is thin: the worst path is
       now ``grant_bank[3]`` into the collector.
     - runs T16, T17, T18
   * - I20
     - The held ECO's router does not see corner spacing against held
       wires. Sign-off read corner-to-corner misses of 20 nm (M2 and M4)
       between a net that a round had routed and a held one: four on T17's
       second round, three more on T18's third, six on T19b's second, none
       reported by the router. Rerouting also gave ``clock_ingress_head_net``, a neighbour
       of named cells in T18's third round, a detour to the die's edge:
       82.5 ps of slew at SS at ``clock_ingress_left/A``, over the 80 ps of
       the clock nets' limit (the project's own check; sign-off's 60 ps at
       TT is judged at register clock pins and passed).
     - serious
     - ``ECO_ROUTE_ONLY=1`` with ``ECO_SEED`` runs a round that changes no
       cell and routes again the nets of the named cells and their
       neighbours (commit ``aa06589``). T18's route-only fourth round named
       the 18 cells within 2 um of the three misses on their nets, and
       routed 518 nets again in one attempt, and sign-off then passed
       routing and DRC with setup at +2.9 ps. The attempts freed the nets
       of every cell within 1 um of a named cell, clock trunks among them,
       and these were routed again off their layer pair: in T19's first
       round two collector branches left M6-M7 by 42.1 and 82.9 um, one of
       them 33 ps slower at SS. A trunk net that the round did not change
       now stays held (commit ``ddb40ed``). Still open: the cause of the
       spacing misses, which was not traced in the router (held wires reach
       it as special wires); a check in the round itself, so that only
       sign-off now finds these misses; and changed signal nets routed
       again longer and lower: in T19b a net whose driver the round
       resized went from 84.4 um with 44.5 um on M6 to 125.9 um on M2 to
       M5, and its path from +1.2 to -38.4 ps.
       T19c's route-only fourth round named the 3 cells on the one M3 miss
       that T19b's third round had made, routed 95 nets again, and sign-off
       then passed routing.
     - runs T17, T18, T19, T19b, T19c
   * - I21
     - Flat timing across the hierarchy, the project's own check, reads
       -15.7 ps of setup at SS on T19b's final database where sign-off,
       which times the partitions by their views, passes. The path runs
       from the top's ``partition_clear_start[0]``, clocked at 546.3 ps on
       a crossbar leaf, through about 500 ps of top buffers and five gates
       inside the partition into the enable of the partition's root clock
       gate, which the partition's clock pin clocks at 210.7 ps. The top's
       ECO repairs on the views, so it does not see the miss.
     - serious
     - The view's setup arc for ``clear_start`` gives 304.5 ps where the flat
       path needs 343.7 ps inside the partition (T19c); why the arc is 39 ps
       short was not traced. The top's ECO stage now ends with a repair on
       flat timing (commit ``9327cb2``): the top's combinational cells on the
       worst path through the partitions' pins take their LVT twins, which
       keep every wire, until that path has 10 ps. On T19c it swapped 7 cells
       and read +55.4 ps through the pins, with no corner's worst setup or
       hold changed.
     - runs T19b, T19c
