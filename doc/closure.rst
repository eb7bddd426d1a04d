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

Both levels pass sign-off from a clean checkout. ``make signoff`` on
commit ``b35bea6`` with an empty ``build/`` (runs T14) gave the partition
SIGNOFF PASS with 30 checks, and the top 29 passed checks with electrical
failing only on a pending row under which nothing failed any more; commit
``1577d6a`` removes that row and changes no input of the build; on it,
``signoff run --release`` on T14's databases gave SIGNOFF PASS at both
levels, with 30 checks each (runs T14). Earlier
clean runs are T11 (commit ``ad4db80``, the top 23.0 ps short of setup) and
P10. The tables after the first give T7g's and P9's figures where they are
so marked.

Clean-checkout run
------------------

``make signoff`` on commit ``b35bea6`` (runs T14), both levels from
synthesis, 8 threads, from 12:12; the top's sign-off ended at 15:28.

============================  ==============================  ==============================
figure                        partition                       top
============================  ==============================  ==============================
verdict                       PASS, 30 checks                 29 passed; electrical on a stale pending row
setup, worst, SS              +9.6 ps                         +11.2 ps
hold, worst, FF               +9.3 ps                         +16.0 ps
clock slew at TT; port skew   38.7 ps; 28.5 ps                29.3 ps; 39.1 ps
data slew over 150 ps at SS   none                            none
clock slew at SS (own)        62.2 ps                         74.5 ps
IR drop, worst rail           0.15% (0.5%)                    1.58% (2.0%)
power on the workload         15.07 mW                        106.2 mW with the partitions
cells: synthesis, final       17,084; 18,002                  45,821; 59,237
die area; utilization         15,685 um2; 54.0%               98,446 um2; ,
flat timing (own)             ,                               PASS, +11.2 ps setup, +9.3 ps hold
trunks off the pair (own)     68.36 um, FAIL                  1,861.14 um, FAIL
idle over full load (own)     0.14%                           2.65% on T12; T14's not ended at the time of writing
SLVT; scan                    0%; 4 chains pass               0%; 21 chains pass
============================  ==============================  ==============================

In the final databases the four partitions and the top hold 4 x 18,002 +
59,237 = 131,245 cells against the estimate of about 122,000, with 21 SRAMs.
The top's ECO rounds read -25.5, -20.5, -13.9 and +11.2 ps of setup once
routed; the fourth settled with no setup, hold, slew or capacitance miss
(design review I17). Across the partition pins flat timing read +42.1 ps of
setup and +24.1 ps of hold. The hand-off views of both levels were written
from these databases, and their check read the same worst slack as sign-off
in all 12 sessions.

Earlier runs: T11, ``make signoff`` on commit ``ad4db80`` from a clean
checkout, gave the same partition and a top 23.0 ps short of setup after
three ECO rounds. T12, on commit ``bdc0c55`` from T11's stages, gave the top
setup +7.1 ps and hold +6.8 ps, with one net at 196.1 ps of slew at SS that
its third and last round left.

Worst slack
-----------

``signoff run`` times each mode and corner in a session of its own, with the
extraction of the final database. Flat timing is the project's own script
(``make own-flat-timing-cancrinite_bf``), which reads the top's and the four
partitions' netlists and extractions together. The table gives P9's and
T7g's figures; T11's are in the clean-checkout table above.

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

- The tables above the clean-checkout one, where they name T7g, rest on
  ECOs run by hand (runs T7e, T7f, T7g).
- The top's idle power on T14 had not ended when these notes were written;
  T12's figure (2.65%) stands for it.
- Power, IR drop and the SRAMs' timing rest on the typical-only SRAM views,
  derated by 10% in timing, and are estimates.
- The deck ran on the windows that the sign-off command chooses (207 of the
  die's 1,032).

Open items
----------

Every open item is a row of ``signoff/pending`` with its figure and cause.

- ``trunks_bank_partition`` and ``trunks_cancrinite_bf``: the project's own
  trunk check, with the figures above (T14).
