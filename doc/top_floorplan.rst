Top-level floorplan
===================

The top level ``cancrinite_bf`` places four copies of the hardened partition
``bank_partition`` in one row, west to east, above a band of standard cells
that holds the crossbar, the collector, the in-flight store and the APB logic.
A column on the west holds the fingerprint pins and the ingress registers, and
one on the east holds the result pins and the egress. This note derives the
die from the partition's outline and records the placed result. The layout is
built by ``make place-cancrinite_bf`` with the scripts in
``flow/cancrinite_bf``.

Outline
-------

Every size is snapped upward to a grid of 0.432 um in x (8 sites, 9 M5
tracks) and 2.16 um in y (8 rows, 45 M4 tracks). The partitions' signal pins
are on M5 at their south edge and on the partition's own track grid, so with
origins on this grid they stay on the top's tracks, and the rows line up with
every macro edge.

The partition's outline is read from its LEF. The run below used the view of
89.64 x 177.12 um.

=====================  ==============  ===================  ==================================
item                   planned         placed               derivation
=====================  ==============  ===================  ==================================
core margin            2.16 um         2.16 um              one y grid step on every side
west and east column   20 um           20.304 um            47 x 0.432
partition pitch        width + 8 um    98.064 um            89.64 + 8, up to 227 x 0.432
channel                8 um            8.424 um             pitch less partition width
band                   40 um           41.04 um             19 x 2.16
core width                             424.656 um           2 columns, 3 pitches, 1 partition
core height                            218.16 um            band + 177.12
die                    near 400 x 230  428.98 x 222.48 um   core + 2 margins
=====================  ==============  ===================  ==================================

With the partition's smallest outline of 84 x 168 um the same rules give a die
of 405.2 x 213.8 um. The die grows about 4 um in x and 1 um in y for every um
that the partition grows.

Partitions sit at the top of the band, their south edges on y = 43.2 um, so
that every pin faces the band. The channels carry no rows. They take power
straps and routing only, and keep the placer from spreading logic into narrow
strips far from the pins that it serves.

Band and columns
----------------

The band is 41.04 um high. Each partition's pins lie 22 to 66 um from its
west edge, and the dispatch registers are placed along the top of the band.
Those of ``u_partition1`` and ``u_partition2`` stand right under their pins.
Those of ``u_partition0`` spread up to 70 um east, toward the crossbar, and
those of ``u_partition3`` stand 12 to 65 um west of its pins, beside the
store SRAMs. The five SRAMs (8.36 x 33.6 um) stand on the core's south edge
at the east end of the band, slice 0 westmost, with their pins facing west.
Each has a 6.3 um channel on its pin side for the address and data buffers,
and the strip of 7.4 um above them holds 1,852 cells.

The ingress registers (``u_ingress.ingress_*``, ``write_pointer_q``,
``fp_ready_q``), the cells that drive their D pins and the fingerprint port
buffers are held in the west column by a region during global placement. The
region is removed before repair, so that repair buffers can go anywhere. The
egress needs no region, because the placer keeps it at the east end of the
band and in the lower east column, beside the store SRAMs, where the
``res_ready`` load select over 321 output register bits stays compact.

Rows exist only in the band and the columns. Taps (``TAPCELL_ASAP7_75t_R``)
are placed every 25 um in those rows, with a 2 um halo beside the macros and
0.54 um under the partitions.

Pins
----

========================================  =====  =====  =============================
ports                                     edge   layer  span
========================================  =====  =====  =============================
``fp_*``                                  west   M4     whole edge, 0.6 um apart
``res_*``                                 east   M4     whole edge, 0.6 um apart
``apb_p*``, ``apb_clk``, ``apb_reset_n``  south  M5     under the two west partitions
``clk``, ``rst_n``, ``scan_*``            south  M5     whole edge
========================================  =====  =====  =============================

Pins are placed after a first global placement without them, so that they
follow the cells that they serve, and the final global placement then pulls
the cells to the pins. Each port's buffer is moved to the core edge beside its
pin before repair. Left among the registers, a buffer drove a long wire to its
pin, and the slew at ``res_digest[7]`` reached 444 ps, since repair does not
check slew at ports.

Power grid
----------

The grid is built by ``flow/cancrinite_bf/grid.tcl`` at the end of the
floorplan. Every strap position is computed from the core, the partitions'
places and the partition's own pins, so a new partition outline moves the
grid without an edit. Each via joins two neighbouring layers, and no via stack
leaves a pad on a layer in between.

=====  ==========  ======================  ==================================================
layer  width (um)  pitch (um)              where
=====  ==========  ======================  ==================================================
M1,M2  0.018       0.54                    rails in the band and the columns
M5     0.12        5.4 per net             band, columns and channels, over the store SRAMs
M5     0.12        1.08 per net            over each store SRAM, clear of its pin edge
M6     0.544       10.8 per net            band, columns and channels
M7     0.544       10.896 per net          the whole core, over the partitions too
M7     0.544       5.4 per net             over each store SRAM
M8     1.96        7.2 per net             the whole core
M9     1.6         49.76 per net           the whole core, VDD and VSS alternating 24.88 apart
=====  ==========  ======================  ==================================================

The straps of each layer alternate between the nets, so on M6 a strap lies
every 5.4 um and on M8 every 3.6 um. No signal routes above M7, so M8 takes
straps close to its 2 um maximum width, 1.64 um apart, which is the deck's
1 um spacing for wide metal with some margin. The partitions' M6 rails
(0.288 um, 5.4 um per net) are their supply pins, and every M7 strap that crosses
them is joined to them by a V6 array. The partitions' obstructions stop the
top's M5 and M6 at their edges.

The M7 pitch is the partition pitch divided by nine (98.064 / 9), so the
straps stand at the same place over every partition. The cut pitches of the
via arrays are the deck's cut width plus its spacing, rounded up:

========  =================  ==========
via       deck minimum (nm)  used (nm)
========  =================  ==========
V5        57                 pdngen's
V6, V7    77                 78
V8        97                 114
========  =================  ==========

M9 straps
~~~~~~~~~

Each rail has a strap at one core edge and the other rail at the other edge,
so no point of the core lies further than one step from a strap of either
rail. With a core width W and a strap width w, the number of straps of a rail
is n = ceil(((W - w) / 25 + 1) / 2), the smallest that keeps the step at
25 um, half the bump pitch of a rail. The step is (W - w) / (2n - 1). For
W = 424.656 um this gives 9 straps a rail, 24.88 um apart, from 2.96 to
425.92 um.

The bump feed points in the ``[power]`` table of ``signoff/cancrinite_bf.toml``
are written by ``signoff/bumps.py`` from the M9 straps of the top's DEF. A
16 um bump stands on every strap in rows 50 um apart, centred on the straps'
length (5 rows at 15.56 to 215.56 um on this floorplan), and feeds its strap
at five points under its pad, 90 bumps and 450 points in all. The script
must be run again after every change of the floorplan, once the final stage
has written the DEF::

    python3 signoff/bumps.py build/cancrinite_bf/6_final.def

Clock trunks
~~~~~~~~~~~~

The top's clock trunk runs on M6 across the band at mid-height and about
4 um under the partitions (27.0 and 48.0 um here), and rises on M7 to the
partitions' clock pins (x = 67.26, 165.32, 263.39 and 361.45 um). The phase
of the M6 straps is the one on the 5.4 um pitch that leaves the trunk rows
the widest gap, among those that stay 0.2 um clear of the partitions' M6
rails where the straps meet them in the columns and channels. The trunk rows
are then 2.1 um from the nearest strap edge. Each M7 pair stands a quarter
pitch on either side of a clock pin, so the tap has 2.45 um of free M7 on
each side.

The straps take 12.7% of the band's M6 track length and 11.7% of its M7
track length, counted as every 64 nm track whose wire would come within one
spacing of a strap. ``grid.tcl`` prints both figures.

Store SRAMs
~~~~~~~~~~~

Each store SRAM draws about 8.5 mA (5.9 mW) over 8.36 x 33.6 um, six times
the density of the band's logic, and the five together draw 42 mA from a
70 um stretch of the band. With one core M5 strap of each net over an SRAM,
the nearest M7 straps up to 5 um away and 1.6 um M8 straps every 10.8 um, the
drop at the SRAMs was 3.9% on VDD (runs G1). The SRAM grid therefore adds a
pair of M5 straps every 1.08 um over each SRAM, from 1.2 um off its pin
edge, and M7 straps every 2.7 um, and the M8 straps are the wide ones above.
The SRAMs' M4 rails are joined to every M5 strap over them. Above the SRAMs
the SRAM grid's halo is 0.54 um, the rows' own cut, where a halo of 2 um had
cut the rails of the first row of cells over each SRAM.

Every placement session gives M8 and M9 the extraction rules' resistance
(8.4e-3 and 8.9e-3), which the platform leaves out.

Signals route on M2 to M7. The partitions' obstructions cover M1 to M6, so
only M7 crosses them.

Clock tree
----------

The tree of ``clk`` is drawn by ``flow/cancrinite_bf/clock.tcl`` from the
floorplan, and finds its sinks by walking from the clock port. Its taps stand
under the four partition clock pins (x = 67, 165, 263 and 361 um), which
divide the band into four regions of about 98 um. Every branch of one level
has the same wire, so the taps differ only in the leaf trees below them.

======================  ============  ===============================================
level                   cell          place and load
======================  ============  ===============================================
root                    BUFx24        at the ``clk`` pin, drives both branches
partition head          BUFx24        band centre, 4 um under the partitions
partition branches      BUFx16f       midway between two partition pins
partition taps          BUFx16f       top row of the band, under each M5 clock pin
band root               BUFx16f       band centre, drives the gates and the free buffer
gates                   ICGx1         band centre, one per gated group
group heads             BUFx24        band centre, at the group's trunk height
group branches          BUFx16f       midway between two partition pins
group taps              BUFx16f       under a partition pin, in each region with registers
store tap               BUFx16f       among the store SRAMs, on the free group's east branch
SRAM buffers            BUFx12f       beside each SRAM's clock pins
tap branches            BUFx24        centre of up to 16 leaf buffers within 60 um
leaves                  BUFx12f       centre of up to 24 registers within 24 um
======================  ============  ===============================================

The four clock gates (collector, crossbar, ingress, egress) stand at the band
root, so that the whole tree of a group stops with it. The registers that no
gate serves form a fifth group with a plain buffer in the gate's place. Each
group's trunk runs along the band at the mean height of its registers, at
least 3 um from the others, on M6, with M7 for the rises. The partitions'
branch leaves the root first, because the partitions' own trees add their
insertion delay (206 ps at SS by their view's shortest and longest tree
paths). The plan also builds the levels below each tap: the registers are
split at the median of their wider spread into clusters for the leaf
buffers, and the leaf buffers into groups for the branches, so that every
trunk is a net of the plan. Below the taps the tree builder had made H trees
of up to four levels whose nets left M6-M7 (runs T14).

Taps are balanced by measurement. An early tap gets a BUFx2 or BUFx4 in front
of it, until every tap lies within 12 ps of the latest tap without such a
buffer. The band is then delayed against the partitions, or the partitions
against the band, until the registers' mean arrival lies within 15 ps of the
partitions' pins plus their insertion delay. Both steps run after the leaf
level, again on the global route and again on the ECO's extraction, since the
leaf wires route below the trunk layers and came out up to 80 ps slower than
the placement estimate on the global route (trial on the T6 placement).

Trunk nets, those whose loads are all buffers or gates, are routed on M6 and
M7 alone, before any other net, and held while the rest is routed. The plan's
nets above the branches take double spacing there. The branch nets and the
nets into the partition pins have the default rule: the pins' nets are 0.3 um
long, and with double spacing there the global router could not clear its
overflow at the pins.

The APB clock has a root buffer at its pin and the plan's branches and
leaves below it.

Placed result
-------------

We ran ``make place-cancrinite_bf`` on 4 threads, with the partition's views
current (an earlier call had rebuilt them through ``views-bank_partition`` in
1 min 44 s). The top's floorplan took 10 s, global placement 3 min 33 s, and
repair with detailed placement 12 min 2 s, 15 min 50 s in all. The top's
synthesis (46,485 cells, of which 7,459 are flops) was current and did not
run.

===================  =========  ====================  ====================
figure               floorplan  global placement      placed
===================  =========  ====================  ====================
standard cells       46,485     57,213                58,910
cell area            6,325 um2  7,350 um2             7,613 um2
LVT cells            4,675      1,697                 3,484
setup WNS, SS                   -368.9 ps             -56.7 ps
setup TNS, SS                   -49,248 ps            -457.4 ps
setup WNS, FF                   193.7 ps              253.6 ps
hold WNS, SS and FF             -123.7 and -188.9 ps  -123.7 and -189.0 ps
worst slew                      before repair         135.3 ps
===================  =========  ====================  ====================

Timing is with ideal clocks and the long-life derates, and scan flops already
swapped. Utilization over the core is 78.5%, of which the macros are 70.1%.
The band and columns hold 7,613 um2 of cells and 153 um2 of taps in
21,600 um2 of rows. No cell is SLVT.

The worst setup paths run from the collector's read pointers
(``u_collector.read_q``) through the retire decision to the store SRAMs'
``ren_in`` and to the ``store_read_address`` flops, 14 gates and 10 buffers
that end in a buffer tree over the five SRAMs. All 18 failing endpoints are
on this path (the D and SI pins of a flop count apart). The
collector's 3,840 return FIFO flops spread over the whole band, because each
bank's FIFO is written from the arbitration register in the middle and marked
from the answer register beside its partition, so the retire logic gathers
its inputs from 300 um.

Hold is not repaired before the clock tree. The top's own worst hold is
+37.5 ps at SS and -11.7 ps at FF, at the store SRAMs' ``wdata_in``, which
need 50 ps. The figures in the table are set by the partitions' answers
(``ans_hit`` into ``u_collector.answer_hit_q``). The partition's views carry
a clock-tree delay from its unbuilt tree (236 ps early and 2.4 ns late at
SS), which the top subtracts with ideal clocks. Its answers then arrive up to
1.9 ns before the edge, so those hold figures are not real and the answer
setup paths are not timed at all. The request paths into the partitions are
236 ps pessimistic for the same reason.

Each change below was made after a run failed or missed.

====================================  ============================  ====================
change                                before                        after
====================================  ============================  ====================
tie cells made after placement        placer diverged (GPL-0305)    converged
timing-driven placement only          diverged with routability     converged
target density 0.70 (46,000 cells)    diverged at 0.60              converged
port buffers moved to their pins      444 ps slew at res_digest[7]  159 ps at a cell pin
slew margin, repair after legalizing  159 ps                        135 ps
second setup repair                   -105.3 ps                     -56.7 ps
====================================  ============================  ====================

With SLVT allowed in repair the same run reached -16.6 ps, with 581 SLVT
cells (1.0%), but repair then chose LVT for 12,300 of its buffers. We keep
the project's RVT and LVT flavours.

Not checked yet: the clock tree, routing and congestion, hold repair, IR drop
on the grid, and the scan chains, which are not stitched.
