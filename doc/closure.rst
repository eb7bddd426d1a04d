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

Both levels are signed off. The partition passed with 29 checks (runs P9).
The top passed with 29 checks and its figures are recorded (runs T7g): T7g is
the ECO of commit ``71b6be5`` run by hand on T7f's database, which came from
two earlier ECOs by hand on T7's routed database, then the final stage. The
open items are listed at the end.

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
top, function             +2.7 ps     +246.9 ps   +33.6 ps    +13.6 ps
top, shift                +375.1 ps   +794.3 ps   +33.1 ps    +13.6 ps
flat, function            +2.7 ps     ,           ,           +9.8 ps
========================  ==========  ==========  ==========  ==========

The partition's worst setup path is ``req_valid[1]`` into the root clock
gate's enable. Two hold buffers for ``lane_valid[1]`` stand ahead of the
fork to the gate and cost that path 66 ps (runs P9).

The top's rows are T7g's full sign-off. Its worst setup path runs from
``grant_bank[2]`` into ``u_collector.head_lane_q[0][15]``, and its worst hold
path from ``u_collector.entry_tag_q[0][136]`` into ``u_crossbar.credit_q``.
Flat timing agrees with the top's own run since the balance takes the
partitions' register latency (design review I10). Paths across the partition
pins have +9.1 ps of setup and +25.8 ps of hold in flat timing on T7g.

Transitions
-----------

The limits are 150 ps on data pins at SS, 80 ps on clock pins at SS (the
project's own bar on trunks and leaves) and 60 ps on clock pins at TT (the
sign-off command's bar for ASAP7).

======================  ==============  ==============  ==============
level                   data, SS        clock, SS       clock, TT
======================  ==============  ==============  ==============
partition               131.4 ps        62.5 ps         40.5 ps
top                     121.1 ps        63.3 ps         40.0 ps
======================  ==============  ==============  ==============

The data figures are each level's extracted ECO report; the clock figures
are the own clock-tree script (SS, every clock pin, buffers' inputs too) and
sign-off (TT, the registers' and macros' clock pins). The top's are T7g's.
T7f had read 72.5 ps at TT on a leaf net of ``store_write_data`` and 84.4 ps
at SS at the input of a slew buffer; T7g's clock slew repair acts from 60 ps
at SS and puts repeaters on buffer loads beyond 60 um (design review I14).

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
top             M6-M7   575.41 um, 4,420 shapes, 212 of 222 nets, at most 3.94  fail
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
cells placed, final                 18,003            59,066
==================================  ================  ================

Limits are in brackets. The top's cells are its own, without the
partitions. In the final databases, the four partitions and the top hold
4 x 18,003 + 59,066 = 131,078 cells against the estimate of about 122,000,
with 21 SRAMs (16 in the partitions, 5 at the top). The top's figures are
T7g's (IR drop 1.58% on VDD and 1.47% on VSS, 106.2 mW on the workload),
and its idle power T7e's (1.163 mW idle, 46.795 mW at full load), which has
not been measured again since.

Not run, and estimates
----------------------

- ``make signoff`` has not been run from a clean checkout. Each level's
  stages up to routing were run by make; the top's ECO and final stages were
  run by hand on committed scripts, three times in a row from T7's routed
  database (runs T7e, T7f, T7g). ``make final-cancrinite_bf`` on commit
  ``4ac677f`` ran through with ``ROUTE_OPEN_TIMING=1`` (runs T9), and its one
  ECO ended at -13.2 ps of setup and -3.5 ps of hold on its own extraction.
- ``signoff run --release`` passed on both levels' signed-off databases, P9
  and T7g, with 30 checks each (runs, hand-off views and release bars).
- The top's idle power was last measured on T7e, not on T7g. The scan shift
  simulation passed on T7g's netlist: 21 chains, 23,158 bits.
- Power, IR drop and the SRAMs' timing rest on the typical-only SRAM views,
  derated by 10% in timing, and are estimates.
- The deck ran on the windows that the sign-off command chooses (207 of the
  die's 1,032 on T7g).

Open items
----------

Every open item is a row of ``signoff/pending`` with its figure and cause.

- ``trunks_bank_partition`` and ``trunks_cancrinite_bf``: the project's own
  trunk check, with the figures above.
