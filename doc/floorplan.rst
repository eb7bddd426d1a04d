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

- the synthesized cell area, 1744 um2 in 13,960 cells (LEF footprints)
- the scan flops exactly: 2180 flops grow by 0.073 um2 each from DFFHQNx1 to
  SDFHx1, 159 um2 in all
- 10% of the synthesized area for repair, the clock tree and hold buffers
- taps at two end taps a row and one tap every 50 um, about 68 um2
- four SRAMs of 16.72 x 84 um, 5618 um2

That is 7763 um2, which at 54% needs 14,375 um2 of core. The core width steps
by 0.54 um so that a 2:1 core is a whole number of rows (0.27 um) and sites
(0.054 um). The first step, 84.24 x 168.48 um, would reach 54.7%, so the
outline is the second one.

============================  ==================================
item                          value
============================  ==================================
core                          84.78 x 169.56 um (14,375 um2)
die                           86.94 x 171.72 um (1.08 um margin)
estimated final utilization   54.0%
measured after placement      53.0% (cells 1949 um2, taps 46 um2)
============================  ==================================

The partition is not macro-bound: at the minimum outline the macros fill
39.6% and the cells bring it past 54%. Placement adds 2.4% to the scan
netlist's cell area, and the tree and hold repair are still to come, so we
expect the final database to land near 54%.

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
``u_bank1.u_sram.u_macro``  1     1.08, 85.32      R180
``u_bank2.u_sram.u_macro``  2     69.12, 1.08      MX
``u_bank3.u_sram.u_macro``  3     69.12, 85.32     MX
==========================  ====  ===============  ===========

Macro positions are on a 2.16 um step from the core origin, where the rows
(0.27 um) and the M4 tracks (0.048 um) meet, so every SRAM pin is on an M4
track and every macro edge on a row boundary. The rows are cut 2 um around
each SRAM, which keeps cells out of the pin access area.

Pins
----

The 93 signal pins are on vertical M5 tracks along the south edge, 0.48 um
apart, between the two SRAM columns (20.9 to 65.1 um). From west to east:

=================================  ===========================================
group                              pins
=================================  ===========================================
scan, west                         ``scan_in[0..3]``, ``scan_en``
answers of the west banks          ``ans_valid``, ``ans_hit`` of banks 0 and 1
lanes 0 and 1                      ``req_valid[l]``, ``req_bank``, ``req_word``,
                                   ``req_bit`` bits of each lane together
reset and clear start              ``rst_n``, ``clear_start``
clock                              ``clk`` at 43.45 um, the die centre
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
busy terms. That path has 1176 - 35 - 500 = 641 ps for the OR and the gate's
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
