Closure
=======

Cancrinite-BF is closed in two levels: the hardened partition
``bank_partition``, of which the top ``cancrinite_bf`` places four copies,
and the top itself. Every figure below comes from the sign-off command or one
of the project's own scripts on the final database of a level, and names its
run in ``runs/runs.rst`` and the commit that the run was made on. Timing is
aged: the long-life derates, 5% OCV and the clock uncertainty are in every
slack. SRAM figures rest on the kit's typical-only SRAM views and are
estimates.

The partition is signed off (runs P9). The top is not: its latest run, T7f
(the ECO of commit ``7112dc9`` run twice by hand on T7's routed database,
then the final stage), gave SIGNOFF FAIL with 28 checks passed, failing only
on 5 clock pins over the 60 ps bar at TT, with its record open. Its open
items are listed at the end.

Worst slack
-----------

``signoff run`` times each mode and corner in a session of its own, with the
extraction of the final database. Flat timing is the project's own script
(``make own-flat-timing-cancrinite_bf``), which reads the top's and the four
partitions' netlists and extractions together.

========================  ==========  ==========  ==========  ==========
level, mode               setup SS    setup FF    hold SS     hold FF
========================  ==========  ==========  ==========  ==========
partition, function       +6.0 ps     +310.8 ps   +30.9 ps    +9.8 ps
partition, shift          +7328 ps    +7634 ps    +30.9 ps    +9.8 ps
top, function             +23.3 ps    +271.6 ps   +16.8 ps    +6.9 ps
top, shift                +377.5 ps   +795.5 ps   +18.3 ps    +8.5 ps
flat, function            +14.4 ps    ,           ,           +8.1 ps TT
========================  ==========  ==========  ==========  ==========

The partition's worst setup path is ``req_valid[1]`` into the root clock
gate's enable. Two hold buffers for ``lane_valid[1]`` stand ahead of the
fork to the gate and cost that path 66 ps (runs P9).

The top's rows are T7f's full sign-off. Its figures of worst slack over
all checks are +8.0 ps of setup and +4.3 ps of hold (at TT, ``fp_valid``
into ``u_counters.stall_q``). Flat timing now agrees with the top's own
run: the balance takes the partitions' register latency (design review
I10). On T7r flat timing read -18.5 ps against sign-off's +4.2 ps; on T7e
both read -16.4 ps. Paths across the partition pins have +35.7 ps of setup
and +26.6 ps of hold in flat timing on T7f.

Transitions
-----------

The limits are 150 ps on data pins at SS, 80 ps on clock pins at SS (the
project's own bar on trunks and leaves) and 60 ps on clock pins at TT (the
sign-off command's bar for ASAP7).

======================  ==============  ==============  ==============
level                   data, SS        clock, SS       clock, TT
======================  ==============  ==============  ==============
partition               131.4 ps        62.5 ps         40.5 ps
top                     126.3 ps        84.4 ps         72.5 ps
======================  ==============  ==============  ==============

The partition's data figure is the ECO's extracted report and its clock
figures are the own clock-tree script (SS) and sign-off (TT). The top's are
T7f's: the final stage's report (data), the own clock-tree script (SS),
whose worst pin is the input of the slew buffer ``clock_slew_0``, and
sign-off (TT, 5 of 7,779 pins over 60 ps). T7e read 42.3 ps at TT, and
96.0 ps at SS on two head nets that drive their two branch buffers over
long wires.

Trunk layers
------------

The trunk report (``make own-trunks-LEVEL``) walks the clock from its ports
through buffers, inverters and clock gates, and counts as a trunk every net
whose loads are all such cells. Below its layer pair, a trunk may have only
the shapes of a via stack within 0.1 um of one of its own pins. Every other
shape below the pair is counted, vias and patches included.

==============  ======  ======================================================  ======
level           pair    off the pair, outside pin stacks                        result
==============  ======  ======================================================  ======
partition       M5-M6   68.05 um, 495 shapes, 34 of 39 nets, at most 3.84 um    fail
top             M6-M7   690.41 um, 4,288 shapes, 195 of 205 nets, at most 56.8  fail
==============  ======  ======================================================  ======

Nearly all of the partition's off-pair wire is pin access under 1 um, where
the detailed router leaves the via stack for a jog on M2 to M4. The report
lists every trunk net with its length on each layer in
``build/own/trunks-LEVEL.log``.

Power, area and cells
---------------------

==================================  ================  ================
figure                              partition         top
==================================  ================  ================
static IR drop, worst rail          0.15% (0.5%)      1.58% (2.0%)
idle over full-load cell power      0.14% (15%)       2.49% (15%)
SLVT share                          0% (25%)          0% (25%)
utilization                         54.0% (54%)       ,
die area                            15,685 um2        98,446 um2
cells at synthesis                  17,084            45,821
cells placed, final                 18,003            58,807
==================================  ================  ================

Limits are in brackets. The top's cells are its own, without the
partitions. In the final databases, the four partitions and the top hold
4 x 18,003 + 58,807 = 130,819 cells against the estimate of about 122,000,
with 21 SRAMs (16 in the partitions, 5 at the top). The top's figures are
T7f's (IR drop 1.58% on VDD and 1.47% on VSS, 106.1 mW on the workload),
and its idle power T7e's (1.163 mW idle, 46.795 mW at full load).

Not run, and estimates
----------------------

- ``make signoff`` has not been run from a clean checkout. Each level's
  stages were run by make, and the top's ECO and final stages by hand on the
  committed scripts, twice, on T7's routed database (runs T7e, T7f).
  ``make`` itself stopped at the route stage's timing gate (runs T8).
- Power, IR drop and the SRAMs' timing rest on the typical-only SRAM views,
  derated by 10% in timing, and are estimates.
- The deck ran on 207 of the die's 1,032 windows, as the sign-off command
  chooses them.

Open items
----------

Every open item is a row of ``signoff/pending`` with its figure and cause.

- ``cancrinite_bf:clocks:slew/*``: 5 clock pins at up to 72.5 ps at TT
  (T7f), added after the run, which therefore failed.
- ``cancrinite_bf:record``: the top has not passed.
- ``trunks_bank_partition``, ``trunks_cancrinite_bf`` and ``clock_tree_cancrinite_bf``: the project's own checks, with the figures above.
