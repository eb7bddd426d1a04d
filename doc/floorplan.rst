Partition floorplan
===================

``bank_partition`` is a 2:1 block, taller than wide, with one SRAM in each
corner and the standard cells in the column between them. Every signal pin is
on the south edge, the clock at its centre. The outline is derived from the
first synthesis as described in the Cancrinite-BF specification, Floorplan,
and every figure below comes from the flow with ``make place-bank_partition``,
run at a ``QUEUE_DEPTH`` of 16 (runs P2) unless the Queue depth section says
otherwise.

Outline
-------

The core is sized from the synthesized netlist and is never smaller than the
84 x 168 um that two stacked SRAMs need. We count:

- the synthesized cell area, 2,128 um2 in 16,970 cells (LEF footprints)
- the scan flops exactly: 2,660 flops grow by 0.073 um2 each from DFFHQNx1 to
  SDFHx1, 194 um2 in all
- 7.3% of that netlist for repair, the clock tree and hold buffers, 169 um2
- taps at two end taps a row and one tap every 50 um, 70 um2
- four SRAMs of 16.72 x 84 um, 5,618 um2

The growth is measured. Runs P6 allowed 10% of the synthesized area, which
took the core to 87.48 x 174.96 um, and the final database then held
2,495 um2 of cells against 2,326 um2 in the netlist with scan flops, a 7.3%
growth, and stood at 53.3%. The tap estimate stays high, because the SRAM
columns leave each row a single short segment (47 um2 of taps are placed).

The core width steps by 0.54 um so that a 2:1 core is a whole number of rows
(0.27 um) and sites (0.054 um). The final utilization is judged as a whole
percent, so the first width from the minimum whose estimate rounds to 54% is
taken. At 86.40 um the estimate is 54.8%, and at 86.94 um it is 54.1%.

============================  ==================================
item                          value
============================  ==================================
core                          86.94 x 173.88 um (15,117 um2)
die                           89.10 x 176.04 um (15,685 um2, 1.08 um margin)
estimated final utilization   54.1%
measured after floorplan      52.8% (cells 2,322 um2, taps 47 um2)
measured on the final         54.0% (cells and taps 2,546 um2)
============================  ==================================

The die stays under the 15,700 um2 goal. The partition is not macro-bound: at
the minimum outline the macros fill 39.6% and the cells bring it past 54%.

SRAMs
-----

All pins of ``fakeram_256x128`` are on the left edge of its LEF, on M4. In its
own orientation the read data occupy the lower 37 um, the write data the next
37 um, and the address, enables and clock the top 6 um. The SRAMs sit flush
with the core edges, so that no short rows form beside them:

- the west pair is mirrored so that its pins face east, and the east pair
  keeps them facing west, towards the cell column
- all four are flipped upside down, so that the address and enable pins face
  the south edge, where the queues and the lane inputs are placed
- each bank's test and write-back registers then sit in front of its read and
  write data pins, in the column beside its SRAM

==========================  ====  ===============  ===========
instance                    bank  lower left (um)  orientation
==========================  ====  ===============  ===========
``u_bank0.u_sram.u_macro``  0     1.08, 1.08       R180
``u_bank1.u_sram.u_macro``  1     1.08, 89.64      R180
``u_bank2.u_sram.u_macro``  2     71.28, 1.08      MX
``u_bank3.u_sram.u_macro``  3     71.28, 89.64     MX
==========================  ====  ===============  ===========

Macro positions are on a 2.16 um step from the core origin, where the rows
(0.27 um) and the M4 tracks (0.048 um) meet, so every SRAM pin is on an M4
track and every macro edge on a row boundary. The rows are cut 2 um around
each SRAM, which keeps cells out of the pin access area.

Pins
----

The 93 signal pins are on vertical M5 tracks along the south edge, 0.48 um
apart, between the two SRAM columns (21.9 to 66.1 um). From west to east:

=================================  ===========================================
group                              pins
=================================  ===========================================
scan, west                         ``scan_in[0..3]``, ``scan_en``
answers of the west banks          ``ans_valid``, ``ans_hit`` of banks 0 and 1
lanes 0 and 1                      ``req_valid[l]``, ``req_bank``, ``req_word``,
                                   ``req_bit`` bits of each lane together
reset and clear start              ``rst_n``, ``clear_start``
clock                              ``clk`` at 44.51 um, the die centre
clear busy                         ``clear_busy``
lanes 2 and 3                      as lanes 0 and 1
answers of the east banks          ``ans_valid``, ``ans_hit`` of banks 2 and 3
scan, east                         ``scan_out[0..3]``
=================================  ===========================================

``rst_n`` and ``clear_start`` stand beside the clock because they enter the
root gate's enable with the ``req_valid`` pins.

Power grid
----------

The grid has M1 rails doubled on M2 for the via stack, M5 straps (0.12 um,
VDD and VSS pairs every 5.4 um) across the rows and the SRAMs, and M6 straps
(0.288 um, every 5.4 um) that are also the supply pins of the partition. The
SRAMs' VDD and VSS run across them on M4, and every M5 strap over an SRAM is
joined to them. The partition routes signals on M2 to M6. The top reaches the
M6 pins from M7.

Taps (``TAPCELL_ASAP7_75t_R``) stand at both ends of every row and in a
checkerboard 25 um apart. The sign-off tool's early run on the placed
database finds every cell within the kit's 30 um of a tap.

Port budgets
------------

The top owns 500 ps of each cycle at every input and output, counted from the
mean clock arrival at the partition's registers, and the minimum delay is 0.
Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs load 5 fF, one register
input and a short wire, because the top's dispatch and answer registers stand
beside the pins.

Every pin is registered inside the partition except the root gate's enable,
which ORs ``req_valid``, ``clear_start`` and ``rst_n`` with the partition's
busy terms. The RTL ORs the pins apart and joins them to the busy terms in an
instantiated ``OR2x2_ASAP7_75t_R`` (``u_root_enable``), the last gate ahead of
the clock gate, because synthesis times every input from the start of the
cycle and would otherwise place a pin anywhere in the OR tree. That path has 1176 - 35 - 500 = 641 ps for the OR and the gate's
setup. After placement the OR takes 367 ps and the setup 53 ps, which leaves
221 ps with ideal clocks. The gate sits at the clock pin, ahead of the
registers that set the mean arrival, so the insertion delay below the gate
comes out of those 221 ps once the tree is built.

Timing after placement
----------------------

Placement is timing-driven and is followed by design repair, setup repair and
detailed placement. Timing is read with ideal clocks, both corners loaded and
the long-life grade applied at the harsher corner for every figure.

=================================  ============  ============
figure                             SS            FF
=================================  ============  ============
setup WNS                          +134.3 ps     +437.7 ps
setup TNS                          0             0
hold WNS                           +17.5 ps      +1.6 ps
=================================  ============  ============

The worst slew is 147 ps against the 150 ps limit. The cells are 13,405 RVT
and 566 LVT, with no SLVT. The worst setup paths, of 14 to 16 cells, run from
the clear sequencer's busy flop through the pop select into the queue head,
and from the lane registers through the lane steering and the empty-queue
bypass into the one-hot test select. The SRAM read path into the test stage
has over 400 ps of slack.

Queue depth
-----------

The trial depths were synthesized from a copy of the package, with the same
script. The specification plans about 26,000 cells for the partition.

===========  ==========  =========================
QUEUE_DEPTH  cells       placed outline and slack
===========  ==========  =========================
8            10,789
16           13,960      84.78 x 169.56 um, +134 ps
24           16,951      87.48 x 174.96 um, +137 ps
===========  ==========  =========================

Depth 24 is the nearest to the estimate and the largest accepted, so the
package now holds 24 (runs P3). It places at 52.6% with the same margin as
depth 16. The outline and timing figures above are from the depth-16 run.

Open items
----------

- The clock tree, hold repair, routing and the views from the routed database
  are not built yet. The timing models written by ``views-bank_partition`` come
  from the placed database with ideal clocks.
- The scan chains are not stitched. Each scan flop's SI is joined to its own D
  net until then.
- The root gate's enable margin has to be read again once the tree is built.

Clock tree and routing
----------------------

The tree, the repairs after it, routing, fill and the GDS are built by
``make final-bank_partition ROUTE_THREADS=6`` from the placed database of the
depth-24 package. ROUTE_THREADS sets the threads of these three stages alone,
so the database placed on 4 threads is not rebuilt. The tree stage took about
1 minute, routing 9.7 minutes (6.6 of them in detailed routing) and the final
stage under one. Timing is read with propagated clocks, both corners loaded and
the long-life grade at the harsher corner, so FF hold in the flow carries the
SS clock derate and is more pessimistic than sign-off's.

Clock plan
~~~~~~~~~~

The plan finds the gates by the netlist: the root gate is the one on ``clk``,
and the bank gates are the gates it clocks.

- The root gate stands in the first row over the clock pin, the four bank
  gates in the second row, the west banks' gates west of the pin.
- An ICGx1 output slews 110 ps into 7 fF, above the grade's 80 ps, so every
  gate drives one ``BUFx12f`` (LVT) beside it that takes the gate's whole load.
  The root gate's 92 registers get a driver of their own, which leaves the
  root net with five loads a few microns apart, and the tree builder does not
  buffer it.
- The plan builds the whole tree from LVT buffers, because the root gate's
  enable pays the whole insertion delay (Port budgets). Each driver's
  registers get a ``BUFx16f`` head at their centre, with one ``BUFx16f``
  repeater for each 100 um from the pin, then ``BUFx16f`` branches over
  groups of at most 16 leaf buffers within 60 um, and ``BUFx12f`` leaf
  buffers over clusters of at most 24 registers within 24 um, split at the
  median of their wider spread. Clock wires are estimated on M5.
- The heads are balanced by measurement at SS on the placement estimate: an
  early bank head gets a ``BUFx4`` (about 25 ps) in front of it, one a
  round, until it lies within half a delay of the latest bank head. The root
  gate's registers have neither a bank gate nor a bank driver, and are held
  40 ps ahead of the banks. Left 87 ps ahead, their port registers failed
  sign-off's port skew; balanced with the banks, the root gate's enable and
  the port path into ``rst_n_q`` failed setup and hold (runs P11).
- The trunks, every net above the leaf buffers, route on M5 and M6 and carry
  a non-default rule of double spacing there. Double width is not in the
  width tables of M5 and M6.
- The routing stage reads the pair from the database property
  ``clock_trunk_layers``, gives it to the global router as the clock layers,
  and routes the trunks alone before any other net, then holds them while
  the rest is routed. The detailed router still leaves the pair near the
  pins, in steps of a few tenths of a micron to a free track (runs P11).
- The SRAM clock pins are taken off before the tree and hung on their bank's
  tree afterwards, each on its own buffer, one level ahead of the registers.
  Clocked at the leaf level, the write data missed hold at FF by up to 13 ps
  with 170 ps of setup to spare. One level ahead, the tree stage needed under
  400 hold buffers in place of 1,034.

The SDC is read again once the tree stands, so that the port budgets count
from the built tree. After the tree, the timer kept zero delays on the tree
builder's latency balancing buffers until every delay was computed again. The
root gate's registers then looked 120 ps early, so the stage recomputes all
delays before any repair.

=================================  ===================  ================
figure                             tree stage           final, extracted
=================================  ===================  ================
mean register clock arrival, SS    253.1 ps             237.2 ps
mean register clock arrival, FF    149.2 ps             139.8 ps
register arrivals, SS              233.8 to 265.6 ps
register arrivals, FF              138.2 to 161.8 ps
SRAM clock arrival, SS             222.2 to 230.4 ps
worst clock slew                   72.8 ps              52.9 ps
clock buffers, dummy loads         167, 109
trunk wire                                              763 um M5, 318 um
                                                        M6, 35 um on M2 to
                                                        M4 at the pins
=================================  ===================  ================

Arrivals are taken midway between early and late, as the port budgets take
them. Sign-off reads a latency of 240.6 ps, 30.4 ps of skew, 19.5 ps of port
skew and 30.2 ps of clock slew at TT.

Timing
~~~~~~

==============================  ============  ===========  ============  ===========
stage                           SS setup      SS hold      FF setup      FF hold
==============================  ============  ===========  ============  ===========
placed, ideal clocks            +137.4 ps     +17.5 ps     +452.8 ps     +1.5 ps
tree built, before repair       -53.9 ps      -66.6 ps     +277.8 ps     -49.1 ps
tree stage, repaired            +17.5 ps      +46.1 ps     +303.4 ps     +9.7 ps
global route                    +29.9 ps      +40.6 ps     +306.3 ps     +2.4 ps
global route, repaired          +11.3 ps      +53.8 ps     +300.6 ps     +10.4 ps
routed, extracted               +43.7 ps      +38.4 ps     +319.5 ps     +5.2 ps
sign-off, func                  +27.7 ps      +38.4 ps     +329.5 ps     +11.8 ps
==============================  ============  ===========  ============  ===========

No repaired stage has negative slack, and TNS is 0 throughout. The tree stage
repairs setup with a 10 ps margin and hold with 10 ps, and the routing stage
repeats both on the global route (5 and 10 ps). After the tree, the worst setup
path is the root gate's enable from ``req_valid``, because the pins' 500 ps now
count from a mean arrival of 253 ps while the gate samples at 3 ps. Setup
repair sized the OR tree from -53.9 to +17.5 ps, and sign-off reads +27.7 ps,
which settles the enable margin left open at placement. The tree stage added 371
hold buffers on 157 endpoints, most of them on the lane inputs, whose 0 ps
minimum delay counts from the mean arrival, and on SRAM write data. The
routing stage added 49 more. Repair after the tree also buffered the enables
of banks 1 and 3, which now run from the north banks to the clock pin and
slewed 240 and 200 ps before.

Routing
~~~~~~~

The global route is derated 0.5 on M2, which carries the doubled rails and the
pin access, 0.35 on M3 and 0.25 on M4 to M6. It has no overflow, at 25.6% of
M2, 30.9% of M3, 6.4% of M4, 7.5% of M5 and 0.5% of M6. Decaps and fillers
(38,344 cells) are placed before detailed routing, because a decap's M1 can
break spacing to wires routed before it. Detailed routing went from 7,270
violations after the first pass to 2,980, 2,704, 23 and 0. The routed design
has 104,786 um of signal wire and 185,496 vias, and utilization without fill is
53.2%.

The GDS is streamed by KLayout from the DEF with the platform's layer map and a
run-time copy of its technology file that names the LEFs from the DEF's folder.
The SRAMs have no layout in the kit and stay empty cells.

Sign-off on this layout
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/bank_partition.toml --only timing,layout`` passes all 14
checks it runs (placement, grid, macros, parasitics, routing, electrical,
corners, slack, power, constrained, clocks, exceptions, sdc, ir), and antenna
is not applicable. A second run, ``--only drc,lvs,equiv,structure``, passes
drc, lvs and equiv. The drc deck ran on 36 of the die's 162 windows, and its
11,683 markers all lie in rules that stock blocks break too. Structure fails on
the unread ``scan_in`` and constant ``scan_out`` ports, which stay so until the
chains are stitched.

Still open after routing:

- The timing views are still written from the placed database.
- The scan chains are not stitched.
- FF hold is 11.8 ps at sign-off, and the partition's hold may read a few ps
  worse from the top.
