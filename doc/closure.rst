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

The partition is signed off (runs P9). The top is not: its latest ECO run,
T7e (commit ``71f5641``, on T7's routed database), misses setup by 16.4 ps
and hold by 6.4 ps. Every other class that sign-off judged on it passes.
Its open items are listed at the end.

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
top, function             -16.4 ps    +262.9 ps   +19.0 ps    -6.4 ps
top, shift                +372.7 ps   +786.5 ps   +19.0 ps    -6.4 ps
flat, function            -16.4 ps    ,           ,           -6.4 ps
========================  ==========  ==========  ==========  ==========

The partition's worst setup path is ``req_valid[1]`` into the root clock
gate's enable. Two hold buffers for ``lane_valid[1]`` stand ahead of the
fork to the gate and cost that path 66 ps (runs P9).

The top's rows are T7e's sign-off (``--only timing,layout``). Its worst setup
path runs from ``u_crossbar.credit_q[1][16]`` to
``u_ingress.fifo_index_q[2][14]`` (30 endpoints miss, -148.3 ps in all), and
its worst hold path from ``u_collector.write_q[0][4]`` into the scan input of
``u_crossbar.lane_tag_q[6]`` (27 endpoints at FF, -1.1 ps at TT). Flat timing
now gives the same figures as the top's own run: the balance takes the
partitions' register latency (design review I10), where on T7r flat timing
read -18.5 ps against sign-off's +4.2 ps. Paths across the partition pins
have +29.2 ps of setup and +25.5 ps of hold in flat timing.

Transitions
-----------

The limits are 150 ps on data pins at SS, 80 ps on clock pins at SS (the
project's own bar on trunks and leaves) and 60 ps on clock pins at TT (the
sign-off command's bar for ASAP7).

======================  ==============  ==============  ==============
level                   data, SS        clock, SS       clock, TT
======================  ==============  ==============  ==============
partition               131.4 ps        62.5 ps         40.5 ps
top                     132.8 ps        96.0 ps         42.3 ps
======================  ==============  ==============  ==============

The partition's data figure is the ECO's extracted report and its clock
figures are the own clock-tree script (SS) and sign-off (TT). The top's are
T7e's sign-off (data, TT) and the own clock-tree script (SS), whose worst
net is ``clock_crossbar_head_net``: a head buffer that drives its two branch
buffers over long wires.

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
top             M6-M7   624.24 um, 4,436 shapes, 201 of 208 nets, at most 7.68  fail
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
idle over full-load cell power      0.14% (15%)       see below
SLVT share                          0% (25%)          0% (25%)
utilization                         54.0% (54%)       ,
die area                            15,685 um2        98,446 um2
cells at synthesis                  17,084            45,821
cells placed, final                 18,003            58,353
==================================  ================  ================

Limits are in brackets. The top's cells are its own, without the
partitions. In the final databases, the four partitions and the top hold
4 x 18,003 + 58,353 = 130,365 cells against the estimate of about 122,000,
with 21 SRAMs (16 in the partitions, 5 at the top). The top's figures are
T7e's (IR drop 1.58% on VDD and 1.47% on VSS, 106.1 mW on the workload).

Not run, and estimates
----------------------

- ``make signoff`` has not been run from a clean checkout. Each level's
  stages were run by make, and the top's ECO and final stages by hand on the
  committed scripts, on T7's routed database (runs T7e). ``make`` itself
  stopped at the route stage's timing gate (runs T8).
- Power, IR drop and the SRAMs' timing rest on the typical-only SRAM views,
  derated by 10% in timing, and are estimates.
- T7e was judged with ``--only timing,layout``: the decks (DRC, LVS), the
  function and logic checks and the record were not run on it. T7r's full
  run passed DRC beyond the stock rules, size, equiv and gatesim.

Open items
----------

Every open item is a row of ``signoff/pending`` with its figure and cause.

- The top's slack: setup -16.4 ps at SS and hold -6.4 ps at FF (T7e).
  Sign-off's slack check has no pending row for it, so the top fails.
- ``cancrinite_bf:record``: the top has not passed.
- ``trunks_bank_partition``, ``trunks_cancrinite_bf``, ``clock_tree_cancrinite_bf`` and ``flat_timing_cancrinite_bf``: the project's own checks, with the figures above.
