Runs
====

Every run below was made with the committed flow, which pins 8 threads from
P5 on (4 before). Timing is at SS with the long-life derates, OCV and
uncertainty, with ideal clocks until the tree is built. Hold is not repaired
before the clock tree.

==== ============== ================ ========== ========= ========= ============= ======== ===== ================
run  level          stage            WNS (ps)   TNS (ps)  hold (ps) hold at       overflow DRC   cell area (um2)
==== ============== ================ ========== ========= ========= ============= ======== ===== ================
P1   bank_partition synthesis x3     ,          ,         ,         ,             ,        ,     see P1
P2   bank_partition placed, depth 16 +134.3     0         +1.6      FF            ,        ,     1949
P3   bank_partition placed, depth 24 +137.4     0         +1.5      FF            ,        ,     2384
T1   cancrinite_bf  global placement -368.9     -49,248   -188.9    FF            ,        ,     7350
T2   cancrinite_bf  placed           -56.7      -457.4    -189.0    FF (views)    ,        ,     7613
P4   bank_partition routed, signoff  +27.7      0         +11.8     FF            0        0     ,
P5   bank_partition stitched, final  +53.1      0         +4.1      FF            0        0     2495
P5   bank_partition signoff, full    +36.4      0         +7.9      FF            0        pass  2495
T3   cancrinite_bf  placed           -8.7       -22.6     -7.0      FF            ,        ,     7464
T4   cancrinite_bf  clock tree       -67.5      -5576.5   +7.2      SS            ,        ,     7803
T4   cancrinite_bf  global route     -80.4      -967.6    -0.9      SS            0        ,     7980
P6   bank_partition signoff, full    +36.4      0         +7.9      FF            0        pass  2495
T5   cancrinite_bf  clock tree       +10.6      0         +8.4      FF            ,        ,     7566
T5   cancrinite_bf  global route     -14.4      -1056.6   -5.8      FF            0        ,     ,
T5   cancrinite_bf  final, extracted -8.0       -28.8     -8.6      FF            0        0     7667
T5   cancrinite_bf  signoff, full    -8.0       -28.8     -204.4    SS shift      0        fail  7667
T6   cancrinite_bf  final, extracted +6.4       0         -5.2      FF            0        0     7733
T6   cancrinite_bf  signoff, full    +2.9       0         -155.0    SS shift      0        open  7733
E3   bank_partition ECO on P6        +47.7      0         +10.0     FF            ,        0     ,
E4   cancrinite_bf  ECO on T6        -117.1     -14,842.3 +3.1      FF shift      ,        0     ,
E4   cancrinite_bf  signoff, timing  -117.1     ,         +8.0      ,             ,        ,     ,
E5   bank_partition final, extracted +36.4      0         +9.3      FF            0        0     2497
E5   bank_partition signoff, partial +20.3      ,         +11.5     ,             0        fail  2497
E6   bank_partition final, extracted +38.0      0         +6.4      FF            0        0     2497
E6   bank_partition signoff, partial +22.0      ,         +7.9      ,             0        pass  2497
E7   cancrinite_bf  ECO on T6        -99.1      -5,543.2  -17.3     FF            0        0     ,
==== ============== ================ ========== ========= ========= ============= ======== ===== ================

P4's DRC column is the router's count; KLayout's deck ran in the sign-off run
and found only rules that stock blocks also break.

P1: first synthesis and queue depth
-----------------------------------

``make depths-bank_partition`` synthesized the partition from copies of the
package at three depths, with the committed script (commit ``78cebd2``).

===========  ======  ===== =====
QUEUE_DEPTH  cells   RVT   LVT
===========  ======  ===== =====
8            10,789  9685  1104
16           13,960  12519 1441
24           16,951  14989 1962
===========  ======  ===== =====

The requirements estimate about 26,000 cells. Depth 24 comes nearest and is
the largest accepted, so the package was set to 24 (commit ``b76e347``). The
partition's planned size is corrected to the measured one, and nothing was
added to reach the estimate. The top grew with it: its return FIFOs follow the
depth, and it synthesizes to 46,485 cells against an estimate of 18,000.

P2 and P3: partition through placement
--------------------------------------

``make place-bank_partition``. The outline is derived from the synthesized
area (Partition floorplan, Outline) and the partition is not macro-bound. From the
placement summary at depth 24::

    die 89.64 x 177.12 um, core 87.48 x 174.96 um (15306 um2)
    cells 16968 (2384 um2), taps 1634 (48 um2), macros 5618 um2
    utilization 52.6%
    flavours RVT 16107, LVT 861, SLVT 0 (SLVT 0.0%)
    ss, ideal clocks: setup WNS 137.4 ps, TNS 0.0 ps, hold WNS 17.5 ps, TNS 0.0 ps
    ff, ideal clocks: setup WNS 452.8 ps, TNS 0.0 ps, hold WNS 1.5 ps, TNS 0.0 ps
    worst slew 133.17 ps against 150.00 ps at place4462/A

The worst setup paths run from the clear sequencer's busy flop and from the
lane registers into the queue heads and the one-hot test select. The SRAM read
path into stage T has over 400 ps to spare. Utilization is 1.4 points under
the 54% target before the tree and hold buffers; it is judged on the final
database. The floorplan target script passes on this database.

T1 and T2: top through placement
--------------------------------

``make place-cancrinite_bf`` against the partition's views from P3. The record
of each failed attempt and its fix is in Top-level floorplan, Placed
result: the placer diverged until tie cells were made after placement and
routability mode was dropped, port buffers left among the registers gave
444 ps of slew until they were moved to their pins, and a second setup repair
took the slack from -105.3 ps to -56.7 ps.

The 18 failing endpoints all lie on one path, from the collector's read
pointers through the retire decision to the store SRAMs' read enable and
address. The collector's 3,840 return-FIFO flops spread over the whole band,
because each FIFO is written from the arbitration register in the middle and
marked from the answer register beside its partition. That is the first RTL
and floorplan item for the clock-tree run.

The hold figures of T1 and T2 are not real. The partition's views were
written from the placed database with its tree unbuilt, so they carry a
clock latency that the top, with ideal clocks, subtracts. The top's own hold
paths read +37.5 ps at SS and -11.7 ps at FF, at the store SRAMs' 50 ps hold
on ``wdata_in``, which hold repair after the tree must cover.

P4: partition clock tree, routing and GDS
-----------------------------------------

``make final-bank_partition ROUTE_THREADS=6`` on the P3 placement. The tree
stage took about 1 minute, routing 9.7 minutes (6.6 in detailed routing), the
final stage under 1 minute. Two more runs gave byte-identical databases.

==============================  ========  ========  ========  ========
stage                           SS setup  SS hold   FF setup  FF hold
==============================  ========  ========  ========  ========
tree built, before repair       -53.9     -66.6     +277.8    -49.1
tree stage, repaired            +17.5     +46.1     +303.4    +9.7
global route, repaired          +11.3     +53.8     +300.6    +10.4
routed, extracted               +43.7     +38.4     +319.5    +5.2
sign-off, func                  +27.7     +38.4     +329.5    +11.8
==============================  ========  ========  ========  ========

Before repair the worst setup path was the root gate's enable from
``req_valid``, the margin left open at placement. Setup repair closed it. Hold
repair added 371 buffers at the tree stage and 49 at global route. Hanging each
SRAM clock pin on its own buffer, one level ahead of its registers, had cut the
tree stage's hold buffers from 1,034 to under 400.

The sign-off command gave an insertion delay of 240.6 ps, a skew of 30.4 ps, a
port skew of 19.5 ps and a clock slew of 30.2 ps at TT. Trunks ran 763 um on
M5 and 318 um on M6, with 35 um on M2 to M4 at pin access. Global route had no
overflow, with M3 the busiest layer at 30.9%. Detailed routing went from
7,270 violations through 2,980, 2,704 and 23 to 0.

``signoff run --only timing,layout`` passed all 14 checks that it ran, with
antenna not applicable on ASAP7. ``--only drc,lvs,equiv,structure`` passed
drc (36 of 162 windows, every marker in a stock-broken rule), lvs and equiv.
It failed structure on the unread ``scan_in`` and constant ``scan_out`` ports,
which stays until the chains are stitched.

P5: partition with stitched chains
----------------------------------

``make final-bank_partition views-bank_partition`` on commit ``1d1daac`` with
8 threads, from synthesis. The scan flops are stitched into four chains after
global placement by ``flow/common/stitch.tcl``: the flops are cut into four
equal bands along the partition's long side and walked in 10 um stripes. Hold
repair now runs with ``scan_en`` free, so the shift paths get their buffers.
The first final stage stopped on its own chain trace, which gave up after six
buffers on the repeater string that carries chain 3 down to its south pin.
The trace now follows up to 64.

The final stage's own figures, with the extraction read for each corner:

==============================  ========  ========  ========  ========
stage                           SS setup  SS hold   FF setup  FF hold
==============================  ========  ========  ========  ========
tree stage, repaired            +13.4     +33.2     +302.5    +5.9
routed, extracted               +53.1     +25.9     +321.7    +4.1
==============================  ========  ========  ========  ========

Each chain is 665 flops long and ends at its own ``scan_out`` pin, traced
again on the final database (``build/bank_partition/scan_chains.txt``). The
mean register clock arrival is 237.5 ps at SS and 139.9 ps at FF, the worst
clock slew 52.2 ps, and the trunks run 763 um on M5 and 317 um on M6, with
37 um on M2 to M4 at the pins of the root gate and its drivers. The cell area
is 2,495 um2 and the utilization 53.3% without fill. Detailed routing ended
with no violations. Two runs from the same inputs gave the same figures.

The views are now written from this database with its SPEF and propagated
clocks, one corner a session, and without the SDC's driving cell.

``signoff run signoff/bank_partition.toml`` on this database passed 28
checks and failed only ``record``, since ``runs/signoff.csv`` had no row yet.
The run again with ``--record`` wrote the row and gave SIGNOFF PASS, with
frozen, antenna, rebuilt, levels and goals not applicable. Its figures, in
both modes:

==========================================  ==========================
item                                        figure
==========================================  ==========================
setup, func, SS                             +36.4 ps, ``req_valid[2]`` to the root gate's enable
hold, func and shift, FF                    +7.9 ps, a queue entry to a test select SI
clock slew at TT                            28.5 ps (bar 60 ps)
port skew at SS                             19.6 ps (bar 58.8 ps)
static IR drop, VDD and VSS                 0.13% (bar 1%)
power on the workload, TT                   15.03 mW
==========================================  ==========================

The chains' own shift simulation (``make own-scan-bank_partition``) shifted
a distinct pattern through each of the four chains of ``6_final.v`` and saw
each come out after 665 clocks, inverted. Swapping two scan outputs in a copy
of the netlist made it fail, as it should.

T3: top placed with the collector change and routed views
---------------------------------------------------------

``make place-cancrinite_bf`` on commit ``f452c3d``'s RTL (the collector's
read port enabled while entries are held) against the views of runs P5, with
its four chains on ``clk`` and chain 20 on ``apb_clk`` stitched after global
placement. The first attempt stopped in the stitcher: the second stage of a
synchronizer has its SI on its own D net, which the search for the second
stage counted as a second load. Seven synchronizer pairs now stand together
in the chains, which are 1,820 or 1,821 flops long, and 172 on ``apb_clk``.

==============================  ===========  ===========
figure                          T2           T3
==============================  ===========  ===========
SS setup WNS                    -56.7 ps     -8.7 ps
SS setup TNS                    -457.4 ps    -22.6 ps
cells                           58,910       57,037
cell area                       7,613 um2    7,464 um2
==============================  ===========  ===========

The store SRAMs' read enables are off the failing list. The three failing
endpoints are the collector's ``held_q`` counters, fed from the read
pointers through the pop decision, all on the FIFOs of bank 1. Clocks are
still ideal here, and the egress change of the next commit (``res_duplicate``
gated by ``res_valid``) makes this placement one netlist old.

Not run yet: the top's clock tree, routing and GDS, its full sign-off, flat
timing across the hierarchy, and the idle power ratio.

T4: top through the clock tree to the global route
--------------------------------------------------

``make final-cancrinite_bf`` on commit ``8219520`` (8 threads), with the
partition rebuilt as in P5 (same figures: +53.1 ps SS, +4.1 ps FF).

Global placement first stopped::

    [WARNING GPL-0999] Revert to iter:  379 overflow: 0.186 HPWL: 300331217
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,...

The band's rows were 71% full once timing-driven repair had added its
buffers (8,117 um2 of padded cells and 957 um2 of repair in about 12,800 um2
next to the logic), and the second pass diverged at the target density of
0.70. A trial at 0.78 diverged the same way. The band is now 48 um (49.68 um
placed), the die 428.98 x 231.12 um. Both passes still revert to their best
snapshot near an overflow of 0.16, but no longer stop, and the placed top
reached -4.1 ps at SS with ideal clocks.

The tree stage then gave these figures (SS unless named):

==================================  ==================
figure                              T4, clock tree
==================================  ==================
register insertion delay            482 ps, spread 87 ps
store SRAMs' clock                  241 to 265 ps
worst clock slew                    226.7 ps (``clk`` port)
setup after repair                  -67.5 ps
hold after repair, SS and FF        +7.2 ps, +8.0 ps
==================================  ==================

Global routing had no overflow. After repair on the global route the route
stage stopped at its gate::

    Error: run_late.tcl, 16 timing open at global route: setup -80.4 ps, hold -0.9 ps

Five causes were read from the paths and the placement:

- ``fp_valid`` was placed at y = 204 um, beside its port buffer at the top of
  the west column, 170 um from the ingress logic. Its path to the ingress
  gate's enable (-67.5 ps) spent 130 ps in wire buffers. The handshake pins
  now stay beside the band.
- The top's clock gates are clocked about 250 ps ahead of their registers, and
  the ingress gate stood 80 um from its enable logic. Each gate is now placed
  beside the cell that drives its enable.
- The store SRAMs hung from the net under the root, 230 ps ahead of the
  registers, because the search for a leaf stopped at the macro tree. Trials
  on the placed database of T4 (build folder of their own, tree stage only)
  gave:

  =====================================  ==================  ================================
  SRAM clock                             SRAMs at SS         result
  =====================================  ==================  ================================
  nearest ungated register leaf, 200 um  162 to 531 ps       328 ps slew at the SRAM buffers
  with the nearest partition clock pin   165 to 212 ps       -196.1 ps, collector to SRAM pins
  shared trunk from the register leaf    567 ps              hold -205 ps at SRAM data pins
  partition's branch and a delay chain   387 ps              registers 379 to 444 ps
  =====================================  ==================  ================================

  The last is kept. Repair took the chain out again as buffers on the
  SRAMs' launch paths, so the chain and the SRAM buffers are now marked
  don't-touch.
- The ``clk`` port drove 28 fF to the tree's root, with 220 ps of slew. A
  buffer now stands beside each clock pin.
- The collector's retire loop began at the read pointers, through a 24-way
  multiplexer and a tag compare, and after repair on the global route it
  missed by 80.4 ps (``u_collector.read_q`` to ``store_read_address``). The
  head entries are now held in registers (design review I4).

The trials also showed branches of the tree driving up to 16 leaf buffers
with 131 ps of slew at SS, against the 80 ps limit. The tree's buffers now
stand at most 50 um apart.

P6 and T5: both levels to GDS and the first full sign-off of the top
--------------------------------------------------------------------

``make final-bank_partition views-bank_partition`` rebuilt the partition on
commit ``8219520`` with the same figures as P5, and ``signoff run
signoff/bank_partition.toml`` gave SIGNOFF PASS with 29 checks (setup +36.4 ps
at SS, hold +7.9 ps, clock slew 28.5 ps at TT, port skew 19.6 ps, IR drop
0.13%, 15.03 mW).

``ROUTE_OPEN_TIMING=1 make final-cancrinite_bf`` then took the top on commit
``737dbde`` (with the SRAM clock net names fixed, see below) from synthesis to
GDS on 8 threads. The head registers of design review I4 moved the top's
worst path at global placement from -292 ps to -10.4 ps, and for the first
time the clock tree stage met setup:

================================  =============  ==============
figure                            T4             T5
================================  =============  ==============
setup after the tree, SS          -67.5 ps       +10.6 ps
setup after global route repair   -80.4 ps       -14.4 ps
hold after global route repair    -0.9 ps (SS)   -5.8 ps (FF)
register insertion delay, SS      482 ps         411 ps
store SRAMs' clock, SS            241 to 265 ps  405 ps
register spread, SS               87 ps          129 ps
worst clock slew, SS              226.7 ps       144.4 ps
================================  =============  ==============

Global routing had no overflow and detailed routing ended with no violation.
The first final stage stopped in its own extraction::

    [ERROR STA-1670] build/cancrinite_bf/6_final.spef line 52068, syntax error

The SRAM clock nets had kept the backslashes of the instance names
(``u_store_g_slice\_0\__u_sram_u_macro_clock``). The name is now built
without them, and the rerun from the tree stage repeated every figure above.
From the final summary::

    ss, extracted: setup WNS -8.0 ps, TNS -28.8 ps, hold WNS 26.2 ps, TNS 0.0 ps
    ff, extracted: setup WNS 245.3 ps, TNS 0.0 ps, hold WNS -8.6 ps, TNS -22.2 ps
    trunk nets 61, routed on M2 61 um, M3 100 um, M4 431 um, M5 299 um, M6 1479 um, M7 547 um

``signoff run signoff/cancrinite_bf.toml`` (8 threads, about 30 minutes, most
of it in drc) then gave SIGNOFF FAIL, 21 checks passed and 9 failed. After the
crossings were listed (the seven synchronizers, the counter snapshot as
qualified data, scan_in as static in function mode) and the unread APB bits
allowed, the failures are:

- gatesim: every run from all ones stops at time 0 on the overflow assertion
  in ``bank_queue``, which the partition's RTL evaluates before its reset.
- grid and ir: the SRAM clock chain was marked don't-touch before
  ``global_connect``, which then skipped its supply pins.
- drc: the grid's via stacks. M5 to M8 stacks leave M6 and M7 pads as tall
  as the 1.6 um M8 straps (M6.W.2, 593), the partition grid's M6 to M9 stacks
  have M7 pads as wide as the M9 straps (M7.W.2, 20) and V8 cuts at the 78 nm
  pitch that V6 needed (V8.S.1-2, 3559, against a 97 nm minimum pitch), and
  131 V7 cuts lack enclosure. No routing rule failed.
- slack: -8.0 ps at SS on 5 endpoints into the collector's head registers,
  and -204.4 ps of shift hold from ``scan_in[16]``.
- clocks and electrical: one leaf branch of the ingress tree, lengthened by
  two wire buffers that the tree's own repair added after balancing, is
  clocked 190 ps after the mean. It holds the port register
  ``core_reset_sync_n`` and the first flop of chain 16, and its 13 sinks see
  up to 119.5 ps of slew at TT. 78 data pins exceed 150 ps at SS, worst
  275.6 ps on a 116 um net, and ``scan_in[16]`` and ``scan_in[20]`` have no
  port buffer.

Function-mode hold passes at every corner (+1.6 ps at FF). Power is
104.3 mW, of which 89.8 mW is the SRAMs' and the partitions'. LVS, routing,
equivalence, crossings, placement and the bench pass.

The project's own scripts on the same database (``make
own-physical-cancrinite_bf``): SLVT 0.0% of 55,334 cells; trunks 1,745 um off
M6-M7 on 59 of 88 nets; clock slew 162.0 ps and register skew 204.6 ps at
SS; flat timing -8.6 ps setup at SS and -207.4 ps shift hold, with the paths
across the partition pins at +3.5 ps setup and +6.6 ps hold; idle power over
full load 2.46% (1.072 of 43.610 mW of standard cells, the bench's two
windows). Their fault targets were seen to fail for SLVT, trunks, the clock
tree (472.9 ps of slew with the tree's buffers cut to BUFx2) and flat timing
(-1,236.6 ps across the partition pins with their capacitances twenty times
larger). The scan shift
simulation first failed chain 20, whose three synchronizer pairs add three
inverters that the script did not expect; it now takes the count from the
order file, which the final stage traces from the netlist. With that, all 21
chains of the top (23,158 bits compared) and the partition's four shift
exactly their length, and the copy with two scan outputs swapped still fails
on chain 16.

The fixes for grid, port buffers (``scan_in`` buffered after stitching) and
data slew (a 20 ps margin in the global-route repair) are in the flow and
were started as a separate run from global placement. The via stacks, the
late leaf branch and the assertion are not fixed yet.

T6: the sign-off fixes of T5
----------------------------

``ROUTE_OPEN_TIMING=1 make BUILD=build/t6
PARTITION_VIEWS=build/bank_partition/views final-cancrinite_bf`` took the
committed flow of ``311a64e`` (the SRAM chain's supplies joined before it is
marked don't-touch, buffers on the top's ``scan_in`` ports, a 20 ps slew
margin for the repair on the global route) from synthesis to GDS against the
partition views of P6, and ``signoff run signoff/cancrinite_bf.toml -D
top=build/t6/cancrinite_bf`` judged it. The first attempt stopped in the tree
stage with ``EST-0104`` (inconsistent parasitics), because ``global_connect``
ran between the chain's parasitic estimate and the next ``insert_buffer``;
the don't-touch marking now follows the clock port buffers.

=====================================  ==============  ==============
sign-off figure                        T5              T6
=====================================  ==============  ==============
setup, function, SS                    -8.0 ps         +2.9 ps
hold, function, FF                     +1.6 ps         +5.4 ps
hold, shift, SS                        -204.4 ps       -155.0 ps
port skew, SS                          122 ps          106 ps
clock-pin slew, TT                     119.5 ps        144.3 ps
data pins over 150 ps, SS              78              58
worst data slew, SS                    275.6 ps        356.4 ps
supply pins unconnected                24              0
static IR drop, VDD and VSS            not run         3.70%, 2.90%
checks passed                          21              22
=====================================  ==============  ==============

Grid, port buffers and setup now pass. The slew margin lowered the count of
slow pins but not the worst one. IR drop ran for the first time at the top
and misses 1.5% on both rails: the worst VDD point lies in the east column
(426, 197 um), 40 um beyond the last VDD strap on M9, and the worst VSS point
at store SRAM 3. With the pending rows of T6, the remaining misses are
gatesim, IR, the grid's via stacks in DRC, shift hold, the late ingress leaf
branch in clocks, and data slew; the verdict would read OPEN. The own
physical scripts were not rerun on T6.

E1: both modes in one timing session
------------------------------------

The E runs were trials on 6 threads (``-threads 6``, ``NUM_THREADS=6
ROUTE_THREADS=6``), where the committed flow pins 8, on a machine shared with
other runs, so their times are longer than a quiet machine's. Their stage
scripts were run by hand on copies of earlier databases, except where a make
command is named.

Hold was repaired in one session with the function SDC, which false-paths
``scan_in`` and ``scan_out``, so the shift paths from the scan ports were
never repaired. We looked at two ways to time both modes in the repair
sessions of this OpenROAD: each mode as its own set of scenes, or the shift
SDC read over the function SDC in turn. Reading in turn would leave the
function mode's false paths on ``scan_in`` and ``scan_out`` in force, since
OpenSTA has no command that clears the constraints, and each repair would see
one mode only. We chose the scenes, so that ``repair_timing -hold`` sees both
modes at once and cannot undo either. The reading in turn was not tried.

Probe sessions on the partition's routed database (P6, 6 threads) showed
these traps, now handled in ``flow/common/modes.tcl``:

- ``set_mode`` on a session whose only mode is still ``default`` renames it,
  and ``set_mode`` alone does not move the command scene. Commands follow the
  command scene, so the constraints are read after ``sta::set_cmd_scene``.
- Scenes added after ``define_corners`` and ``read_db`` broke the session.
  The function scenes lost their paths (no slack at all), and
  ``estimate_parasitics -placement`` stopped on an assertion in the parasitics
  estimator. All four scenes (``ss``, ``ff``, ``ss_shift``, ``ff_shift``) are
  now defined from the Liberty files before the database is read.
- The port budgets' guard in the signoff SDC helper refused the shift mode's
  input delays (``req_bank[7] already has an input delay with a reference
  pin``), because it keeps one record of referenced ports for the session.
  Each mode now keeps its own record, since no mode replaces the other's
  delays.

With the extraction of P6 read at every scene, the session gives the final
stage's figures exactly in function mode, and shift mode with its 10 ns
clock:

====================  ========  ========  ========  ========
P6, extracted         setup SS  setup FF  hold SS   hold FF
====================  ========  ========  ========  ========
final stage (func)    +53.1 ps  +321.7    +25.9     +4.1
two-mode session      +53.1 ps  +321.7    +25.9     +4.1
same, shift mode      +7368.3   +7641.2   +25.9     +4.1
====================  ========  ========  ========  ========

E2: first ECO attempts on the partition
---------------------------------------

The ECO script ran on a copy of P6's ``6_routed.odb``
(``BLOCK=bank_partition ... openroad -threads 6 -exit
flow/bank_partition/eco.tcl``, build folder ``/var/cache/cancrinite-eco``).
Four attempts failed before the stage routed clean:

- With ``est::set_parasitics_src detailed_routing``, repair stopped at once
  with ``RSZ-0074`` (no global route for ``_11019_``), because the routed
  database keeps no global route. Repair now runs on the extraction, and a net
  that it changes is estimated without wire (``EST-0027``), so the new nets are
  judged by the second extraction.
- ``optimize_mirroring`` after legalization mirrored 8,272 cells that no
  repair had touched. It is left out.
- With the wires of the touched nets alone removed, the global route's
  ``-end_incremental`` wrote guides for every net, and detailed routing laid
  them over the kept wires: 213,927 violations at 30% of the first iteration,
  547,724 at its end, then a crash. Restoring the old fill instead of new
  decaps gave the same 213,927, so the fill was not the cause. Every signal
  wire is now removed and the block is routed again on the new guides, which
  the closing notes found to keep slack within a few ps. The ``DRT-1231``
  stop of those notes was not met.

E3: partition ECO on P6
-----------------------

The same command on P6's routed database, on commit ``77d6476``'s script
before its report lines were reworded. The 10 ps hold margin covers the
partition's hold as the top reads it. From ``6_eco_before.rpt`` and
``6_eco.rpt``:

==============================  =============  =============
P6 routed, extracted            before         after ECO
==============================  =============  =============
function setup, SS              +53.1 ps       +47.7 ps
function hold, SS and FF        +25.9, +4.1    +37.0, +10.0
shift hold, SS and FF           +25.9, +4.1    +37.0, +10.0
pins over the slew limit        0              0
capacitance violations          0              0
worst data slew, SS             128.5 ps       128.4 ps
cells changed or added                         36 hold buffers
detailed route violations       0              0
run time, 6 threads                            12.0 min (9.2 in routing)
==============================  =============  =============

The fill went back for 38,407 of 38,457 cells, and 197 plain fillers closed
the gaps. The worst setup path is still the root gate's enable from
``req_valid``, 5.4 ps worse after the route was drawn again.

E4: top ECO on T6, parasitics of new nets left out
--------------------------------------------------

The ECO script ran on a copy of T6's ``6_routed.odb`` against P6's views
(``BLOCK=cancrinite_bf ... PARTITION_VIEWS=build/bank_partition/views
openroad -threads 6 -exit flow/cancrinite_bf/eco.tcl``), with a maximum wire
length of 60 um, 0 ps of setup margin and 5 ps of hold margin.

The cause of the slow data pins was read from T6's extraction first. Every
pin over 150 ps lay on a net of 67 to 158 um (its bounding box), and on the
same placement the estimate of each of those nets gave 1.2 to 2.2 times less
slew than the extraction (``net19556``, 158.5 um, 203.4 against 356.4 ps).
Of the 1,089 signal nets over 60 um, 19 broke the limit after extraction, and
none of the 54,772 shorter ones did. The nets over the limit at the ``crossbar_clk``
tree's leaf buffers are clock nets, which repair leaves to the clock plan.

Repair split 851 long wires and 49 slow nets with 871 buffers, and put 156
hold buffers on 90 endpoints, most of them on the shift paths from
``scan_in[16]``. From ``6_eco_before.rpt`` and ``6_eco.rpt``:

==============================  ==================  ==================
T6 routed, extracted            before              after ECO (E4)
==============================  ==================  ==================
function setup, SS              +6.4 ps             -117.1 ps
function hold, SS and FF        +26.1, -5.2 ps      +27.0, +3.2 ps
shift hold, SS and FF           -167.9, -127.7 ps   +27.0, +3.1 ps
data pins over 150 ps, SS       50                  0
clock pins over 150 ps, SS      8                   9
worst data slew, SS             356.4 ps            under 150 ps
detailed route violations       0                   0
run time, 6 threads                                 54.7 min (41.0 in routing)
==============================  ==================  ==================

``signoff run signoff/cancrinite_bf.toml -D top=build/e4_top -D
views=build/p6_views --only timing --out build/signoff_e4_top``, after the
final stage on this database, confirmed every figure. Setup at SS read
-117.1 ps on the same path (602 of 16,247 endpoints, and ``fp_ready`` from
``core_reset_sync_n`` by 24.7 ps), hold +8.0 ps over both modes and all
corners, with nothing left under the shift hold row of the open items. Data
slew passed, and only the ``crossbar_clk`` leaf buffers (9 pins at SS) and the
port skew of the late ingress leaf branch (101.6 ps at SS) stayed open::

    fail setup/func/SS: -0.11711 ns (at least 0), transfer$_DFF_P_/QN to store_read_address[6]$_SDFFE_PN0P_/D
    fail pending/hold/shift/*: nothing fails under the pending row cancrinite_bf:slack:hold/shift/*: remove the row
    figures: period_ns=1.176 setup_slack_ns=-0.11711 hold_slack_ns=0.007997

Hold in both modes and data slew closed, and setup broke. Repair had judged
each new net without wire (``EST-0027``), so the long-wire buffers came out as
``BUFx2`` cells driving 50 um or more. The worst path, ``transfer`` to
``store_read_address[6]``, passes three of them (``wire30594`` alone takes
67.7 ps at 92.5 ps of slew). Repair now estimates every net that it makes or
changes from placement (``est::set_parasitics_src placement``). A probe on
P6 showed that the extraction stays on every other net with this setting: FF
hold read +4.09 ps before and after it, the same 36 endpoints were repaired,
and only a full placement estimate moved the figures.

E5: partition from global placement on the two-mode flow
--------------------------------------------------------

``make NUM_THREADS=6 ROUTE_THREADS=6 final-bank_partition`` on commit
``b48667c``, in a build folder seeded with P6's stages. Synthesis and the
floorplan were kept, and every later stage ran again, since the thread count
is part of their keys. The tree and route stages ran with both modes loaded.

==============================  =============  =============
partition                       P6             E5
==============================  =============  =============
tree stage, setup SS            +13.4 ps       +13.4 ps
tree stage, hold SS and FF      +33.2, +5.9    +33.2, +5.9
tree stage, shift hold FF                      +5.9 ps
insertion delay SS, spread      253.1, 32.1    253.1, 32.1
global route repair, setup SS   +23.9 ps       +23.1 ps
same, hold FF, both modes       +9.6 ps        +9.7 ps
detailed route violations       0              0
ECO, extracted setup SS         ,              +54.5 to +36.4
ECO, hold FF, both modes        ,              +4.0 to +9.3
ECO hold buffers                ,              37
final stage, setup and hold     +53.1, +4.1    +36.4, +9.3
==============================  =============  =============

The tree itself did not change with the shift scenes loaded, and the shift
hold that the tree stage now reports is the function mode's. Stage times on
the shared machine were 2.6 min for the tree, 17.6 for routing and 12.7 for
the ECO.

The final stage first stopped on two KLayout warnings (``Joining path ...
because of short-edged begin or end segments`` on M2). The final stage was
run again with those warnings let through (commit ``8f0d8ca``), and ``signoff
run signoff/bank_partition.toml --only timing,layout,decks,equiv,structure``
on its database and GDS showed them to be real: two M2 wires at (26.80, 22.19) and (61.00, 128.03) um were missing from
the GDS (lvs and drc, ``gds/wires``). The same run failed routing and drc on
7,868 M2 minimum-area markers, 9,131 V1 enclosures and corner spacing on M2 to
M4, and noted that no wire had a patch. The ECO had written its database after
its own extraction, which drops the router's patches. It now writes the
database before the extraction, and the stream check is strict again. Timing,
equivalence, structure, grid, placement, power and IR passed in that run
(setup +20.3 ps, hold +11.5 ps at sign-off).

E6: partition ECO with the database written before extraction
--------------------------------------------------------------

``make NUM_THREADS=6 ROUTE_THREADS=6 final-bank_partition`` on commit
``005c678`` reran the ECO and final stages on E5's routed partition. The ECO
now removes every signal wire before a fresh global route, and writes its
database before its extraction.

==============================  =============  =============
E5 routed, extracted            before ECO     after ECO
==============================  =============  =============
function setup, SS              +54.5 ps       +38.0 ps
hold FF, function and shift     +4.8, +4.0     +6.4, +6.4
hold SS, both modes             +26.2 ps       +35.3 ps
pins over the slew limit        0              0
hold buffers                                   37
global route overflow                          0
detailed route violations                      0
run time, 6 threads                            12.6 min
==============================  =============  =============

The final stage repeated the ECO's figures (+38.0 ps setup, +6.4 ps hold at
FF) and streamed the GDS with no warning beyond the DEF units. ``signoff run
signoff/bank_partition.toml -j 4 --only timing,layout,decks --out
build/signoff_e6_partition`` passed all 16 checks that it ran, routing, drc
and lvs among them, with setup +22.0 ps and hold +7.9 ps::

    PASS  routing      6 of 6 items passed, 152 s
    PASS  drc          3 of 3 items passed, 569 s
    figures: ... setup_slack_ns=0.022026 hold_slack_ns=0.0079 ...
    SIGNOFF PARTIAL bank_partition (not signed off): 16 passed

The sign-off setup is 16 ps under the flow's own extraction, as it was for P6
(+53.1 against +36.4 ps). Bench, coverage, mutants, gatesim, equivalence and
the other logic checks were not run on this database, and its views were not
written.

E7: top ECO on T6 with estimated new nets
-----------------------------------------

The script of commit ``005c678`` on a copy of T6's ``6_routed.odb``, against
P6's views, with 20 ps of slew margin, 10 ps of setup margin, 5 ps of hold
margin and no wire cap. Repair found 126 pins within the slew margin and put
140 buffers on 116 nets, took setup from -30.5 to +10.3 ps on the placement
estimates of the new nets with 11 resized cells, and took hold from -167.9 ps
(``scan_in[16]`` into ``u_ingress.ingress_data_q[130]``) to +5.0 ps with 39
hold buffers. The fresh global route needed 13 extra passes and ended with no
overflow, and detailed routing ended clean. From ``6_eco.rpt``:

==============================  ==================  ==================
T6 routed, extracted            before              after ECO (E7)
==============================  ==================  ==================
function setup, SS              +6.4 ps             -99.1 ps
function hold, SS and FF        +26.1, -5.2 ps      +4.7, -17.3 ps
shift hold, SS and FF           -167.9, -127.7 ps   +4.7, -17.3 ps
pins over the slew limit, SS    58                  96
worst slew, SS                  356.4 ps            253.4 ps
detailed route violations       0                   0
run time, 6 threads                                 53.6 min
==============================  ==================  ==================

The route drawn again from a fresh global route differs from T6's on every
net, and the repairs made on T6's extraction do not hold on it. E4 and E7
show that on the top the ECO must keep the wires of the nets that it does not
touch. Until detailed routing can be made to keep them (E2), the ECO closes
the partition (E6) and not the top. The final stage and sign-off were not run
on this database.

RTL freeze
----------

The RTL is frozen at commit ``7b76c1d`` (the collector's head registers,
design review I4). Coverage runs in CI from then on. A later RTL change needs
a reason from a report, a review finding or a failing test, named in its
commit and here.
