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

The partition is signed off (runs P9). The top is not (runs T7r): its open items are
listed at the end.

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
top, function             +4.2 ps     +258.6 ps   +24.6 ps    +7.3 ps
top, shift                +373.4 ps   +787.5 ps   +24.6 ps    +7.3 ps
flat, function            -18.5 ps    ,           ,           +7.3 ps
========================  ==========  ==========  ==========  ==========

The partition's worst setup path is ``req_valid[1]`` into the root clock
gate's enable. Two hold buffers for ``lane_valid[1]`` stand ahead of the
fork to the gate and cost that path 66 ps (runs P9).

Transitions
-----------

The limits are 150 ps on data pins at SS, 80 ps on clock pins at SS (the
project's own bar on trunks and leaves) and 60 ps on clock pins at TT (the
sign-off command's bar for ASAP7).

======================  ==============  ==============  ==============
level                   data, SS        clock, SS       clock, TT
======================  ==============  ==============  ==============
partition               131.4 ps        62.5 ps         40.5 ps
top                     217.6 ps        114.6 ps        104.6 ps
======================  ==============  ==============  ==============

The partition's data figure is the ECO's extracted report and its clock
figures are the own clock-tree script (SS) and sign-off (TT).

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
top             M6-M7   1,633 um, 4,525 shapes, 187 of 196 nets, at most 49 um  fail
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
idle over full-load cell power      0.14% (15%)       not run on T7
SLVT share                          0% (25%)          0% (25%)
utilization                         54.0% (54%)       ,
die area                            15,685 um2        98,446 um2
cells at synthesis                  17,084            45,821
cells placed, final                 18,003            57,992
==================================  ================  ================

Limits are in brackets. The top's cells are its own, without the
partitions. As placed, the four partitions and the top hold 4 x 18,003 + 57,992 = 130,004 cells against the estimate of about 122,000, with 21 SRAMs (16 in the partitions, 5 at the top).

Not run, and estimates
----------------------

- ``make signoff`` has not been run from a clean checkout. Each level's
  stages were run by make, and the top's last stages by hand on the same
  scripts (runs T7).
- Power, IR drop and the SRAMs' timing rest on the typical-only SRAM views,
  derated by 10% in timing, and are estimates.
- The top's ECO stage stopped on ``DRT-1231`` (runs T7), so the top's figures are those of its routed database through the final stage (T7r). Its IR drop is from T7s, which joins the tree stage's delay buffers to the supplies as the ECO would. The top's idle power was not measured on T7 (2.46% on T5).

Open items
----------

Every open item is a row of ``signoff/pending`` with its figure and cause.

- ``cancrinite_bf:clocks:slew/*``: one clock pin at 104.6 ps at TT.
- ``cancrinite_bf:electrical:slew/*``: 62 data pins over 150 ps at SS, worst 217.6 ps.
- ``cancrinite_bf:grid:pins`` and ``cancrinite_bf:ir``: the tree stage's delay buffers without supply nets on T7r.
- ``cancrinite_bf:record``: the top has not passed.
- ``trunks_bank_partition``, ``trunks_cancrinite_bf``, ``clock_tree_cancrinite_bf`` and ``flat_timing_cancrinite_bf``: the project's own checks, with the figures above.
