Cancrinite-BF integration
=========================

Cancrinite-BF is handed to chip integration as one hard block, ``cancrinite_bf``,
with its four partitions ``u_partition0`` to ``u_partition3`` (cell
``bank_partition``) already merged into its layout. It runs on two clocks, is
fed through flip-chip bumps on its own M9 straps, and has every signal pin on
its west, south and east edges. This note gives what the chip needs to place,
route, time and power it. The behaviour at the ports is in the Cancrinite-BF
interface note, and the derivation of the floorplan in Top-level floorplan.

Both levels pass sign-off with the release bars on the databases of runs
T14, ``make signoff`` on commit ``b35bea6`` from a clean checkout (30 checks
each, on commit ``1577d6a``). The timing and supply figures below are
T14's, from sign-off or from the views that ``make handoff`` wrote from its
final databases. Sections that still name P9 and T7g, the earlier
signed-off databases, give figures that were not compared again with
T14's: the pin tables, the scan chain counts and the faults' messages.

Views
-----

``make handoff`` writes the views of both levels from their final databases
into ``build/handoff/LEVEL/``. It depends on the final stages
(``final-LEVEL`` and ``views-bank_partition``) and rebuilds nothing
differently. A trial names other final folders with
``HANDOFF_FROM_bank_partition``, ``HANDOFF_FROM_cancrinite_bf`` and
``PARTITION_VIEWS``, which are then read as they are.

=============================  ==================================================  ===============
file                           contents                                            corners
=============================  ==================================================  ===============
``LEVEL.gds``                  layout, the partitions' included in the top's        ,
``LEVEL.lef``                  abstract with pins and full obstructions             ,
``LEVEL_ss.lib`` and so on     timing model (``write_timing_model``)               SS, TT, FF
``LEVEL.v``                    final netlist, without taps, fill and decaps         ,
``LEVEL.spef``                 extracted parasitics                                 one extraction
``LEVEL_MODE_CORNER.sdc``      constraints of ``func`` and ``shift``                SS, TT, FF
``LEVEL_pins.rst``             the pin tables of this note                          ,
=============================  ==================================================  ===============

The cell corners are the kit's SS, TT and FF NLDM views. The SRAM macros
(``fakeram_256x128`` in the partition, ``fakeregfile_128x64`` in the top) have
a typical view only, which is read at every corner. Their GDS cells are empty.

The kit's extraction rules hold a single corner, so there is one SPEF and it
serves all three delay corners.

Every Liberty model is written in a session of its own, one corner loaded,
because with several corners loaded a fast model takes the slow corner's
clock-to-output. The models' arcs start at the pins: no driving cell is
applied when they are written, since the parent adds its own drivers. The
partition hands over the same views that the top was built and signed off
with.

The SDC files read in any SDC tool and source nothing. The flow's port
budgets are counted from the mean clock arrival at the registers through a
reference pin, which the sign-off command's ``/opt/signoff/sdc.tcl`` finds.
``make handoff`` resolves each of them, at each corner, to a plain number from
the final database with propagated clocks, so there is one SDC for each mode
and corner. An input budget adds the reference pin's arrival (late for
``-max``, early for ``-min``), and an output budget subtracts it. The arrivals
used in runs T7g and P9 are:

==================  ==========  ==========  ==========
reference (ps)      SS          TT          FF
==================  ==========  ==========  ==========
top ``clk``         388 / 486   294 / 364   240 / 286
top ``apb_clk``     100 / 127   75 / 95     62 / 74
partition ``clk``   207 / 271   154 / 197   124 / 153
==================  ==========  ==========  ==========

Each pair is early / late. ``write_sdc`` keeps one early derate of the grade
and drops the others, so the derates are recorded while the constraints are
read and written back as given, and the analysis type is written as on-chip
variation.

Timing grade
~~~~~~~~~~~~

The long-life grade of ``flow/common/longlife.tcl`` is **not** in the Liberty
tables. It must be applied by the integrator's constraints. In the partition's
final database at SS, the path to ``clear_busy`` arrives at 466.8 ps with the
grade and at 416.5 ps without it, yet ``write_timing_model`` wrote the same
Liberty file, byte for byte, in both sessions. It is also byte-identical to
the partition's view from ``views-bank_partition``. The grade is worth about
32 ps at SS: with the derates left out of the partition's SDC, its worst
setup slack reads +67.95 ps in place of +36.39 ps (the views' own check,
below).

The SDC files carry the grade as ``set_timing_derate`` lines:

=====================  ==============  ==============  ==============
derate                 SS              FF              TT
=====================  ==============  ==============  ==============
cells, late, clock     1.1235          1.0815          1.1235
cells, late, data      1.1235          1.05            1.1235
cells, early           0.95            0.95            0.95
nets, late and early   1.05 and 0.95   1.05 and 0.95   1.05 and 0.95
SRAMs, late            1.177           1.133 clock,    1.177
                                       1.10 data
SRAMs, early           0.90            0.90            0.90
=====================  ==============  ==============  ==============

TT takes the harsher figure of SS and FF. The grade also sets a transition
limit of 150 ps on data and 80 ps on clock pins.

A chip that times the top through ``cancrinite_bf_CORNER.lib`` must put the
cell derates of this table on the block's instance. A ``-cell_delay`` derate
scales the model's delay arcs only. The setup and hold constraints of the
model's input pins then stay ungraded, so they need a ``-cell_check`` derate
or a margin of their own. We have not measured how far the graded model
differs from the graded netlist. The top's SDC sets its cell derates for the
whole design, so they reach the partitions' model arcs as well, and the
partitions' model constraints stay ungraded there in the same way. The
project's flat timing across the partition pins (+3.5 ps setup and +6.6 ps
hold in runs T5) is the check that covers them.

Timing seen through the views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-check`` times every level, mode and corner from the views
alone, in a fresh ``sta`` session, and requires the flow's own figures
within 0.05 ps. From the T14 databases:

=================  ========  ========  ========  ========  ========  ========
worst slack (ps)   SS setup  SS hold   TT setup  TT hold   FF setup  FF hold
=================  ========  ========  ========  ========  ========  ========
top, func          +11.21    +47.96    +160.58   +27.26    +261.04   +16.01
top, shift         +387.23   +47.96    +624.45   +27.26    +777.21   +16.01
partition, func    +9.56     +32.00    +194.17   +19.40    +313.50   +9.29
partition, shift   +7331.71  +32.00    +7517.03  +19.40    +7636.60  +9.29
=================  ========  ========  ========  ========  ========  ========

The top's figures match its sign-off in runs T14 (+11.2 ps setup at SS,
+16.0 ps hold at FF), and the partition's its sign-off there (+9.6 ps and
+9.3 ps).

Pins
----

The tables below are written by ``flow/handoff/pins.tcl`` from the final
database (``build/handoff/LEVEL/LEVEL_pins.rst``) and are copied here from
runs T7g and P9. Positions are pin centres, in um from the die's south-west
corner, along the edge. Every signal pin is a single rectangle on the die
edge. Bits of a bus are interleaved with other buses along an edge, so the
pitch is given as the smallest and largest step between neighbouring bits.

Top
~~~

========================  =========  =====  =====  =============  ====  ==================  ================
port                      direction  edge   layer  size (um)      pins  position (um)       pitch (um)
========================  =========  =====  =====  =============  ====  ==================  ================
``fp_descriptor[0-63]``   input      west   M4     0.024 x 0.084  64    4.044 to 101.388    0.624 to 11.856
``fp_digest[0-255]``      input      west   M4     0.024 x 0.084  256   5.916 to 204.348    0.624 to 13.104
``fp_ready``              output     west   M4     0.024 x 0.084  1     28.380
``fp_valid``              input      west   M4     0.024 x 0.084  1     30.252
``scan_in[0-20]``         input      south  M5     0.024 x 0.084  21    4.044 to 337.884    0.624 to 95.472
``apb_paddr[0-11]``       input      south  M5     0.024 x 0.084  12    22.764 to 208.716   0.624 to 179.088
``apb_pwdata[0-31]``      input      south  M5     0.024 x 0.084  32    24.012 to 177.516   0.624 to 134.784
``scan_out[0-20]``        output     south  M5     0.024 x 0.084  21    87.036 to 380.316   0.624 to 95.472
``clk``                   input      south  M5     0.024 x 0.084  1     128.844
``scan_en``               input      south  M5     0.024 x 0.084  1     160.668
``apb_clk``               input      south  M5     0.024 x 0.084  1     175.020
``apb_reset_n``           input      south  M5     0.024 x 0.084  1     175.644
``apb_pwrite``            input      south  M5     0.024 x 0.084  1     176.268
``apb_pslverr``           output     south  M5     0.024 x 0.084  1     178.140
``apb_psel``              input      south  M5     0.024 x 0.084  1     178.764
``apb_pready``            output     south  M5     0.024 x 0.084  1     179.388
``apb_prdata[0-31]``      output     south  M5     0.024 x 0.084  32    180.012 to 206.844  0.624 to 5.616
``apb_penable``           input      south  M5     0.024 x 0.084  1     201.852
``rst_n``                 input      south  M5     0.024 x 0.084  1     317.292
``res_digest[0-255]``     output     east   M4     0.024 x 0.084  256   4.044 to 204.972    0.624 to 3.120
``res_descriptor[0-63]``  output     east   M4     0.024 x 0.084  64    19.020 to 125.724   0.624 to 8.112
``res_valid``             output     east   M4     0.024 x 0.084  1     27.756
``res_ready``             input      east   M4     0.024 x 0.084  1     28.380
``res_duplicate``         output     east   M4     0.024 x 0.084  1     29.004
========================  =========  =====  =====  =============  ====  ==================  ================

- VSS on M9, 1.600 um wide, y = 1.52 to 228.97 um, at x = 2.96, 52.36, 101.76, 151.16, 200.56, 249.96, 299.36, 348.76, 398.16 um
- VDD on M9, 1.600 um wide, y = 2.15 to 228.97 um, at x = 27.66, 77.06, 126.46, 175.86, 225.26, 274.66, 324.06, 373.46, 422.86 um

The die is 425.952 x 231.120 um.

Partition
~~~~~~~~~

The partition's pins face the top's band and matter only inside the top. They
are listed for a chip that reuses the partition alone.

==================  =========  =====  =====  =============  ====  ================  ===============
port                direction  edge   layer  size (um)      pins  position (um)     pitch (um)
==================  =========  =====  =====  =============  ====  ================  ===============
``scan_in[0-3]``    input      south  M5     0.024 x 0.240  4     21.948 to 23.388  0.480
``scan_en``         input      south  M5     0.024 x 0.240  1     23.868
``ans_valid[0-3]``  output     south  M5     0.024 x 0.240  4     24.348 to 63.708  0.960 to 37.440
``ans_hit[0-3]``    output     south  M5     0.024 x 0.240  4     24.828 to 64.188  0.960 to 37.440
``req_valid[0-3]``  input      south  M5     0.024 x 0.240  4     26.268 to 54.108  8.640 to 10.560
``req_bank[0-7]``   input      south  M5     0.024 x 0.240  8     26.748 to 55.068  0.480 to 10.080
``req_word[0-31]``  input      south  M5     0.024 x 0.240  32    27.708 to 58.908  0.480 to 7.200
``req_bit[0-27]``   input      south  M5     0.024 x 0.240  28    31.548 to 62.268  0.480 to 7.680
``rst_n``           input      south  M5     0.024 x 0.240  1     43.548
``clear_start``     input      south  M5     0.024 x 0.240  1     44.028
``clk``             input      south  M5     0.024 x 0.240  1     44.508
``clear_busy``      output     south  M5     0.024 x 0.240  1     44.988
``scan_out[0-3]``   output     south  M5     0.024 x 0.240  4     64.668 to 66.108  0.480
==================  =========  =====  =====  =============  ====  ================  ===============

- VSS on M6, 0.288 um wide, x = 1.08 to 88.02 um, at y = 1.59, 6.99, 12.39, 17.79, 23.19, 28.59, 33.99, 39.39, 44.79, 50.19, 55.59, 60.99, 66.39, 71.79, 77.19, 82.59, 87.99, 93.39, 98.79, 104.19, 109.59, 114.99, 120.39, 125.79, 131.19, 136.59, 141.99, 147.39, 152.79, 158.19, 163.59, 168.99, 174.39 um
- VDD on M6, 0.288 um wide, x = 1.08 to 88.03 um, at y = 1.98, 7.38, 12.78, 18.18, 23.58, 28.98, 34.38, 39.78, 45.18, 50.58, 55.98, 61.38, 66.78, 72.18, 77.58, 82.98, 88.38, 93.78, 99.18, 104.58, 109.98, 115.38, 120.78, 126.18, 131.58, 136.98, 142.38, 147.78, 153.18, 158.58, 163.98, 169.38, 174.78 um

The die is 89.100 x 176.040 um.

Clocks
------

==========  ===========  ============  ============  =======================
clock       port         func          shift         relation
==========  ===========  ============  ============  =======================
core        ``clk``      1176 ps       10 ns         asynchronous to APB
APB         ``apb_clk``  10 ns         10 ns         asynchronous to core
==========  ===========  ============  ============  =======================

Both clocks carry 35 ps of setup and 8 ps of hold uncertainty in both modes.
Every crossing between them goes through a two-flop synchronizer or carries
data held by a synchronized handshake. The constraints bound each crossing to
1176 ps without clock latency and remove the hold check between the clocks.
The chip may run ``apb_clk`` at any phase to ``clk`` but no faster than
10 ns, and ``clk`` no faster than 1176 ps. Commands across an APB reset need
``clk`` at least twice as fast as ``apb_clk`` (Cancrinite-BF interface,
Resets).

Port budgets
~~~~~~~~~~~~

Each budget is the time that belongs to the chip, counted from the mean clock
arrival at the block's registers. That arrival is the block's mean insertion
delay, given as the reference arrival in Views, and the chip's own launch and
capture registers must be balanced against it.

=================================  =====  ========  ========  ===========  ==========
ports                              mode   input     output    driver       load
=================================  =====  ========  ========  ===========  ==========
``fp_*``                           func   450 ps    450 ps    BUFx4 (R)    5 fF
``res_*``                          func   590 ps    590 ps    BUFx4 (R)    10 fF
``apb_p*``                         func   4 ns      4 ns      BUFx2 (R)    5 fF
``clk``, ``apb_clk``, resets,      func   ,         ,         BUFx2 (R)    ,
``scan_en``
``scan_in``, ``scan_out``          func   2 ns      2 ns      BUFx2 (R)    5 fF
every port                         shift  2 ns      2 ns      BUFx2 (R)    5 fF
=================================  =====  ========  ========  ===========  ==========

Minimum delays are 0 on every port. In function mode the scan ports are
false paths, and ``rst_n`` and ``apb_reset_n`` are bounded to 1176 ps to
their synchronizers with no removal check. The drivers are the kit's
``BUFx4_ASAP7_75t_R`` and ``BUFx2_ASAP7_75t_R``.

Resets
------

``rst_n`` resets the core domain and ``apb_reset_n`` the APB domain. Both are
active low, asserted asynchronously and released through a reset synchronizer
on their own clock. The outcome of each is defined with the other domain in
reset or running, so no order of release is required.

=====================  =============================================================
event                  outcome
=====================  =============================================================
``rst_n`` released     two ``clk`` edges of synchronization, then a filter clear of
                       256 cycles. ``fp_ready`` rises on the 274th rising edge of
                       ``clk`` after the release.
``apb_reset_n``        two ``apb_clk`` edges of synchronization, after which APB
released               transfers complete. The core keeps running through an APB
                       reset.
APB access, core in    completes without waiting, and ``STATUS.CORE_RESET`` reads 1
reset
=====================  =============================================================

Each domain's clock must run for its release to take effect. The partitions
receive the synchronized core reset from the top, so the chip sees only the
two ports. In shift mode both resets stay asynchronous, and the
synchronizers are not on any chain. The full list of reset cases is in the
Cancrinite-BF interface note, Resets.

Scan
----

There are 21 chains, each with its own ``scan_in`` and ``scan_out`` port,
and one ``scan_en`` for all of them. Shift runs with ``scan_en`` high and both
clocks at 10 ns. Every flop is ``SDFHx1_ASAP7_75t_R``, whose QN output feeds
the next stage, so a chain with an odd count of inversions delivers its data
inverted. Lengths from the final databases' chain traces:

============  ===============================  ===========  ==========  ===========
chains        flops                            length       inversions  shift clock
============  ===============================  ===========  ==========  ===========
0 to 15       partition ``p``, chains 4p to    665 each     665         ``clk``
              4p+3
16            top core                         1,901        1,902       ``clk``
17            top core                         1,900        1,903       ``clk``
18, 19        top core                         1,901 each   1,901       ``clk``
20            APB domain                       172          175         ``apb_clk``
============  ===============================  ===========  ==========  ===========

That is 18,415 flops in all (partition figures from runs P9, top from runs
T7g). The reset synchronizers are not on any chain, and no chain ends on a
synchronizer's first stage.

Supply
------

The block has one supply, VDD, and its return, VSS. Both are fed only
through the top's M9 straps, which are the supply pins of
``cancrinite_bf.lef``. The straps of the bump array run the
full height of the die, 49.4 um apart on each rail, nine on each, with VSS
first at x = 2.96 um and VDD 24.7 um further, as listed under the pin table
(runs T7g).

The sign-off's IR analysis assumes a 16 um bump on every bump-array strap
every 50 um in y, at y = 15, 65, 115, 165 and 215 um, each feeding its strap
at five points from 8 um below to 8 um above its centre. These feed points are
written into the top's sign-off configuration by ``signoff/bumps.py``. The
chip's bump plan is not fixed yet, and the script will follow it.

The static-drop budget is 2.5% of the supply on each rail, 0.5% in a
partition and 2.0% at the top, counted from the bump feed points. The block
keeps the whole 2.5%. The drop in the package, the bumps and the chip's own
distribution down to the feed points is outside it and must be covered from
the chip's share of the supply tolerance.

=======================  ======  ===================  ======
figure                   limit   measured             run
=======================  ======  ===================  ======
static drop, partition   0.5%    0.15%                T14
static drop, top         2.0%    1.58% VDD,           T14
                                 1.47% VSS
power on the workload    ,       15.07 mW partition   T14
power on the workload    ,       106.2 mW top,        T14
                                 partitions included
=======================  ======  ===================  ======

Both levels are within their shares (runs T14).

Layers and keep-outs
--------------------

=========  =================================================================
layers     use
=========  =================================================================
M1 to M7   signals: the partitions route on M1 to M6, the top on M2 to M7,
           and only M7 crosses the partitions
M1, M2     cell rails
M5         partition and top straps
M6         partition straps and supply pins
M8, M9     the top's supply mesh; M9 holds the bump straps and the supply pins
=========  =================================================================

The top's LEF obstructs M1 to M9 over the whole width of the die and up to
y = 228.983 um of its 231.120 um, so the chip must route nothing across the
block below the bump layer. Signal pins are 24 nm wide and reach 84 nm into
the die, on M4 at the west and east edges and on M5 at the south edge,
0.624 um apart at the closest, and the chip's wires must meet them at the
edge. The north edge has no pins. The partition's LEF obstructs M1 to M6 from x = 1.08 to 88.032 um and
y = 0 to 174.983 um.

The die is 425.952 x 231.120 um, and the partition 89.100 x
176.040 um (runs T14).

The views' own check
--------------------

``make handoff-check`` reads each level's views into a fresh OpenSTA
session for every mode and corner, sourcing nothing from the project: the
kit's cell Liberty in R and L flavours at the corner, the SRAM Liberty that
the level places, and for the top the partition's model, then the netlist,
the SPEF and the SDC. It fails on any read error or warning, any SDC object
that matches nothing, any loaded net without parasitics, and any worst slack
that differs from the flow's own by more than 0.05 ps. It reads the kit's
Liberty from the run-time copies in ``build/kit/lib``, whose clock gate view
is amended as described in ``flow/flow.mk``. Without that amendment OpenSTA
passes no rising edge through a gate held open by its test enable, and shift
mode is not timed. A chip that times the block in OpenSTA needs the same
change.

Drivers without parasitics are kept apart only where there is no wire:
outputs left open, such as those of the clock tree's dummy loads (118 in the
partition and 768 in the top on the P9 and T7g views), and the 32 unread APB
address and data bits, which drive no load. On those views the check passed
for both levels in both modes at all three corners, with 0 loaded nets
without parasitics.

``make handoff-fault`` feeds the check four bad inputs on the partition's
function SDC at SS, and each must fail it with its own message. The results
on the P9 views (``make handoff-fault``, this session's hand-off):

=====================================  ==============================================
bad input                              the check's message
=====================================  ==============================================
SDC naming a removed port              port 'clear_begin' not found
(``clear_start`` renamed)
SDC without the grade's derates        all setup 39.67 ps here, 6.02 ps in the flow
SPEF with one net's section dropped    1 nets without parasitics (``_27351_/Y``)
netlist with a cell of no library      module BUFx2_ASAP7_75t_X not found
=====================================  ==============================================

Known limitations
-----------------

- The top's ECO stage settled in the fourth and last round that it allows
  (runs T14); a build whose rounds do not settle leaves the last round's
  database for sign-off to judge.
- The trunks of the top's and the partition's clock trees leave their layer
  pairs (M6-M7, M5-M6): 68.36 um in the partition, mostly pin-access jogs,
  and 1,861.14 um at the top, up to 49.28 um a shape on M4 (runs T14).
- The SRAMs have typical views only, so every figure that rests on their
  timing is an estimate, and they have no layout in the GDS.
- The Liberty models carry no grade (see Timing grade), and the graded model
  has not been compared with the graded netlist at the chip's boundary.
- The bump plan is an assumption of the IR analysis and may change.
