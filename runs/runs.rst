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
P7   bank_partition signoff, full    +35.9      0         +7.0      FF            0        pass  2499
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

P7: partition outline, trunk rule and the armed overflow check
---------------------------------------------------------------

``make final-bank_partition views-bank_partition`` rebuilt the partition from
synthesis on commit ``66a91f9`` (8 threads, build folder
``/var/cache/cancrinite-partition``), and ``signoff run
signoff/bank_partition.toml -j 8`` gave SIGNOFF PASS with 30 checks against
the new locked limits (0.5% IR drop, 17,000 planned cells, a 15,700 um2 die
area goal). Three things changed since P6.

- The overflow assertion of ``bank_queue`` is armed by the first reset (RTL
  freeze, below). The flag has no load, but any new signal reorders the
  logic that ABC maps, so synthesis gives 16,970 cells in place of 16,951.
  With the flag behind a ``SYNTHESIS`` switch the netlist stayed the same,
  but the sign-off design check rejects a tool switch outside an assertion.
- The outline is sized with the growth measured in P6 (7.3% over the
  netlist with scan flops) and the first width whose estimate rounds to 54%
  (Partition floorplan, Outline). The core is 86.94 x 173.88 um.
- The trunk rule goes on all 38 trunk nets. It missed the ten level-2 nets
  that drive the tree builder's dummy loads, which have no output net.

=====================================  ==================  ==================
figure                                 P6                  P7
=====================================  ==================  ==================
core                                   87.48 x 174.96 um   86.94 x 173.88 um
die area                               15,877 um2          15,685 um2
utilization, final database            53.3%               54.0%
cells, synthesis and final             16,951, 17,827      16,970, 17,908
cell area, sign-off                    2,495 um2           2,499 um2
setup, func, SS                        +36.4 ps            +35.9 ps
hold, func and shift, FF               +7.9 ps             +7.0 ps
clock slew at TT                       28.5 ps             26.5 ps
port skew at SS                        19.6 ps             17.1 ps
static IR drop, VDD and VSS            0.13%               0.12%, 0.11%
power on the workload, TT              15.03 mW            15.03 mW
trunk wire off M5-M6, old report       16.3 um, 14 nets    20.1 um, 14 nets
trunk shapes off M5-M6, new report     55.7 um, 397        58.6 um, 442
=====================================  ==================  ==================

The worst setup path is still ``req_valid`` into the root gate's enable, and
the worst hold path a queue entry into a test select SI. The final stage read
+51.8 ps setup at SS and +3.2 ps hold at FF on its own extraction.

The trunk report now allows below M5 only the shapes of a via stack within
0.1 um of a pin of the net, and counts every other wire, via and patch. The
old report passed any wire within 0.5 um of a pin and never saw the
minimum-area patches, which the path iterator skips. The new figures::

    38 trunk nets, 134 leaf nets; trunk wire M2 8.3 um, M3 27.7 um, M4 43.3 um, M5 960.7 um, M6 407.0 um
    trunks bank_partition: FAIL 442 shapes, 58.61 um of trunk wire off M5-M6 outside pin stacks on 35 of 38 nets, longest 3.12 um on M3 (none)

Of the 206 wire pieces, 200 are under 1 um, most of them steps of 0.1 to
0.3 um from a pin's stack to a free track. The global router already holds
clock nets to M5-M6 through the ``-clock`` layers, except nets into clock
gates. Two routes were tried with every trunk guide below M5 moved onto the
pair and a one-gcell stack kept at each pin: with the rule on 28 nets the old
report read 40.3 um, and with all 38 nets 19.7 um, no better than P6. The
detailed router leaves its guides at pin access and in its repair passes, so
the guide rewrite was withdrawn and the trunks stay open.

With the armed assertion, ``signoff run signoff/cancrinite_bf.toml -j 8
--only gatesim -D top=/var/cache/cancrinite-build/t6/cancrinite_bf`` runs
the top's netlists of T6 with the partitions from RTL. Every run now stops
on the lane count assertion of ``bank`` (``$countones(lane_valid) <= 2``),
which has the same unarmed form and fails from all ones and from a random
start. Armed the same way in a scratch copy, all 18 gatesim runs of the top
passed. That change is in ``rtl/bank.sv`` and is not made here.

``make own-physical-bank_partition`` on P7: SLVT 0.0% of 17,908 cells,
utilization 54.0%, clock slew 49.6 ps with 33.3 ps of register skew at SS,
idle power 0.14% of full load (0.006 of 4.517 mW), and trunks failing as
above. ``make own-fault-trunks-bank_partition`` rerouted the largest trunk
on M3 and the report read 177.1 um off the pair, longest 16.7 um. Because the
report also fails on the real database, that fault shows only that a long
reroute is counted. ``make own-scan-bank_partition`` shifted all four chains
of 665 flops with the expected inversions.

G1 to G6: the top's power grid
------------------------------

The grid of T6 broke four deck rules in its via stacks and dropped 3.70% on
VDD and 2.90% on VSS (T6). We rebuilt the grid alone on copies of the T6
databases instead of running the whole flow. The trial script removes a
database's supply wires and pins and sources ``grid.tcl``. It became
``flow/cancrinite_bf/grid_trial.tcl``, which makes the same grid::

    IN_DB=build/t6/cancrinite_bf/6_final.odb OUT_DIR=build/trial/t6grid4 \
        openroad -no_init -threads 4 -exit flow/cancrinite_bf/grid_trial.tcl

Each copy was judged by sign-off's own ir check, which runs its activity,
extraction and power steps first. The top folder holds the copy as
``final.odb`` beside T6's ``synth.v`` and ``final.gds``::

    signoff run signoff/cancrinite_bf.toml --only ir -D top=build/trial/t6grid4 \
        -D views=build/bank_partition/views -j 4 --out build/signoff/g4_ir

T6's signal wiring is left as it was and crosses the new straps, which does
not change the drop. A run took about 12 minutes, most of it in the activity
and power steps. A proxy was tried first: OpenROAD's ``analyze_power_grid``
on T6's final database, with T6's instance power and the bump points as
voltage sources. It read 82.7% on VDD and 63.0% on VSS against sign-off's
3.70% and 2.90%, and still 81.7% with the partitions' and SRAMs' power left
out, so it could not be calibrated and was not used. Its cause was not found.

=====  =======================================================  ======  ======  ==========================
run    grid                                                     VDD     VSS     worst point, VDD and VSS
=====  =======================================================  ======  ======  ==========================
T6     M5 to M8 and M6 to M9 stacks, M9 every 50 um a rail      3.70%   2.90%   east column, store SRAM 3
G1     M6 and M7 straps of 0.288 um, M9 from edge to edge       3.94%   2.97%   store SRAMs 1 and 0
G2     M6 and M7 of 0.544 um, M5 every 1.08 um over the SRAMs   1.98%   2.14%   store SRAMs 1 and 2
G3     M7 every 2.7 um over the SRAMs, halo 0.54 um above them  1.98%   2.02%   store SRAMs 1 and 2
G4     M8 of 1.96 um every 3.6 um                               1.56%   1.49%   store SRAMs 1 and 2
G5     G4 with the bump points of its own DEF                   1.56%   1.49%   store SRAMs 1 and 2
=====  =======================================================  ======  ======  ==========================

G1 is commit ``f99eb29``, with six bump rows 41.8 um apart. From G2 on the
rows are 50 um apart, as the bump array is. G2 and G3 were working states
between the two commits. G4 has the grid of commit ``5d1f0b6``, but its bump
points came from G3's DEF, where the westmost VSS strap ended 0.22 um lower.
G5 is ``5d1f0b6`` as committed, on G4's database. Each run's report is in
``build/signoff/gN_ir``. From G5::

    drop/VDD pass 1.5556 % (at most 2), 10.9 mV at u_store.g_slice[1].u_sram.u_macro (358.42, 19.104)
    drop/VSS pass 1.4914 % (at most 2), 10.4 mV at u_store.g_slice[2].u_sram.u_macro (373.108, 18.72)

Both runs also fail the item ``pending/*``, because nothing fails any more
under the row ``cancrinite_bf:ir`` of ``signoff/pending``. That row has to go
once a full run confirms the drop.

G1 moved the worst points from the columns to the store SRAMs. The columns
then dropped at most 0.29% and the band west of x = 330 um at most 0.91%
(0.29% and 0.65% in G4), and the rest of the work went into the SRAMs, which
draw 42 mA a rail from 70 um of the band. The sign-off currents of G1
showed one M5 strap of each net over an SRAM carrying 2.6 mA at each
M6 crossing, and M6 carrying it 5 um sideways to the nearest M7 strap. G2's
SRAM grid and wider straps fixed the first, G3's M7 straps over the SRAMs
the second, and G4's wide M8 straps then carried the current to the M9
straps. The drop map (``runs/cancrinite_bf_ir.png``, drawn by
``flow/cancrinite_bf/ir_map.py`` from sign-off's pin voltages of G5) has VDD
above and VSS below, blue for no drop, red at 2.0% and white beyond.

The via rules were checked with the kit's KLayout deck on grid-only layouts:
the T6 floorplan database with the old and the new grid, streamed by
``def2stream.py`` with the arguments of the final stage and the partition's
P6 GDS, with the layers below M4 removed, and the deck run on the whole die.
The run-time files are in ``build/trial`` (the deck is a copy with 4
threads), and a deck run took about 2 minutes::

    IN_DB=build/t6/cancrinite_bf/2_floorplan.odb OUT_DIR=build/trial/fp7 \
        openroad -no_init -threads 4 -exit flow/cancrinite_bf/grid_trial.tcl
    klayout -zz -rd in_def=build/trial/fp7/grid.def ... -r $FLOW_HOME/util/def2stream.py
    klayout -b -r build/trial/kit_deck.lydrc -rd in_gds=grid_upper.gds -rd report_file=drc.lyrdb

================  ========  ========  ================
rule              T6 grid   G4 grid   stock blocks too
================  ========  ========  ================
M6.W.2            1111      0         no
M7.W.2            396       0         no
V8.S.1-2          262       0         no
V5.M6.AUX.2       38        33        yes
V6.M7.AUX.2       0         77        yes
V7.M8.AUX.2       131       175       yes
M9.S.8            1         0         yes
M4.S.3, .4, .5    354       354       yes
M5.S.5, V4.M5     4         4         yes
================  ========  ========  ================

No rule beyond the stock ones is left. V7.M7.EN.1 (135 in T6's sign-off)
did not show on the grid-only layout of either grid, so this check does not
prove it gone. Every V7 cut now sits on an M7 strap that runs on past it.

G6 ran sign-off's own drc check on the same grid-only layout of ``5d1f0b6``
(``signoff run ... --only drc -D top=build/trial/fp7top --out
build/signoff/g_drc``, 22 minutes on 207 of 1032 windows). It found no rule
beyond the stock ones (``drc_violations`` 0), and nothing under the four
pending rows of the grid's rules::

    fail pending/rule/M6.W.2: nothing fails under the pending row cancrinite_bf:drc:rule/M6.W.2: remove the row
    note: 146483 markers lie in 13 rules that stock blocks break too, and are not judged

Of the stock markers, 85,459 are V7.M8.AUX.2 on the V7 arrays under the wide
M8 straps (13,311 in T6). Its gds/cells item failed only because the
floorplan database holds the netlist's cells unplaced.
The grid was also built on a floorplan with a partition LEF cut to the coming
86.94 x 173.88 um core (89.10 x 176.04 um outline). The M7 pitch became
10.8 um, the M9 step 24.70 um, and no supply strap overlapped a pin of the
other net.

Not checked yet: routing with the new straps, the full sign-off DRC with
signal wiring and LVS, and the clock trunks themselves.

RTL freeze
----------

The RTL is frozen at commit ``7b76c1d`` (the collector's head registers,
design review I4). Coverage runs in CI from then on. A later RTL change needs
a reason from a report, a review finding or a failing test, named in its
commit and here.

- ``bank_queue``, commit ``202a82b``: the overflow assertion is armed by
  the first reset. Reason: the top's gatesim check failed in runs T5 and T6,
  every run from all ones stopping at time 0 on this assertion. Bench,
  mutants (30 of 30, 19 of 20) and coverage (99.6% of lines, 99.5% of
  branches) are unchanged.
