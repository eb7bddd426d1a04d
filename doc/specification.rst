Cancrinite-BF specification
===========================

Cancrinite-BF is a 512 Kbit Bloom filter that screens chunk fingerprints of an
inline-dedup storage controller against its recent-write window. Every accepted
fingerprint tests and sets four bits of the filter, and its result carries a
maybe-duplicate flag that is the AND of the four tested bits. The block is built
in ASAP7 for 850 MHz at SS, 0.63 V, 100 C under the long-life timing grade
described below.

The design has two levels. The top level, ``cancrinite_bf``, owns the
fingerprint and result interfaces, the in-flight store, the crossbar, the
collector and the APB registers. It holds four copies of one hardened
partition, ``bank_partition``, each of which owns four filter banks. Ports,
registers and the outcome of every request that meets another are given in the
Cancrinite-BF interface note.

Normal operation
----------------

A fingerprint is accepted on a rising edge of ``clk`` where ``fp_valid`` and
``fp_ready`` are both high. It receives a 7-bit tag, which is the write pointer
of the in-flight store, and its digest and descriptor are written to that slot.
Results leave in acceptance order, so the store is a ring of 128 slots and
intake stops when all 128 tags are in flight.

Four indices are cut from the digest. Index k is ``fp_digest[19k+18:19k]`` for
k = 0 to 3 and travels on request lane k.

============  =========  ==================================================
index bits    field      use
============  =========  ==================================================
[3:0]         bank       bank 0 to 15, partition = bank[3:2]
[10:4]        bit        bit within the 128-bit word
[18:11]       word       SRAM address
============  =========  ==================================================

The flag of a fingerprint is the AND of its four tested bits, where every
fingerprint accepted earlier has already set its four bits. Two lanes of one
fingerprint that hit one bit give the same AND in either order, so the order
inside a fingerprint is free. Across fingerprints the order is strict, and the
reference model reproduces every flag exactly. Two rules keep that order:

- the crossbar dispatches fingerprints in acceptance order, and the lanes of
  one fingerprint in lane order
- every bank serves its requests in the order it received them

Pipeline
~~~~~~~~

The path of a fingerprint that meets no contention is counted in rising edges
of ``clk`` from the accepting edge.

=====  ==================================================================
edge   register
=====  ==================================================================
0      ingress register in the west column, tag allocated
1      lane register, bank numbers decoded; store write pipeline register
2      arbitration register in the middle of the band; store written
3      dispatch register beside each partition; return FIFO pushed
4      partition input register
5      bank queue written and SRAM read address applied (stage R)
6      stage T: answer and write-back registered
7      partition answer output register
8      top answer register beside the partition
9      return FIFO entry marked at the collector
10     tag retired, in-flight store read address applied
11     egress output register, ``res_valid`` high
=====  ==================================================================

The uncontended latency is therefore 11 cycles against the limit of 14.

Ingress
~~~~~~~

The ingress register loads the digest and descriptor on every edge where
``fp_ready`` was high, and its valid bit is ``fp_valid`` at that edge, so the
320 data flops load under a registered enable. From the ingress register the
digest and descriptor go east to the in-flight store through one pipeline
register, and the 76 index bits with the tag go to the lane register. An index
FIFO of four entries stands between the two for the cycles where the lane
register is held. ``fp_ready`` is a flop. It is high for the next cycle only if
the index FIFO can take every beat that may still arrive, fewer than 128 tags
are in flight once those beats are counted, intake is enabled, no clear is
pending and the core is out of reset. It is ANDed after its flop with the
synchronized core reset.

Crossbar and credits
~~~~~~~~~~~~~~~~~~~~

The lane register holds one fingerprint with a mask of the lanes not yet
dispatched. Each cycle the arbiter grants every remaining lane whose bank has a
free credit and fewer than two grants already in this cycle, taking lanes in
lane order. The grants are registered in the arbitration register. When every
lane has been granted, the next fingerprint is loaded into the lane register on
the same edge. A fingerprint whose lanes need three or four slots in one bank,
or that finds a bank without credit, therefore finishes on later cycles, and
the fingerprint behind it waits.

Requests carry no tag. The crossbar keeps a credit count of QUEUE_DEPTH for
every bank. A grant takes a credit, and the collector returns it when it pops
that request's entry from the bank's return FIFO. A bank therefore never holds
more than QUEUE_DEPTH requests anywhere between the arbitration register and
the return FIFO, so neither its queue nor its return FIFO can overflow. Credits
are returned through one register, since the collector lies east of the
crossbar.

From the arbitration register the grants go to four dispatch registers, one
beside each partition's pins, which drive the partition's ``req_*`` ports. Lane
l of partition p is valid when lane l was granted and its bank lies in p.

Bank pipeline
~~~~~~~~~~~~~

Each bank has a queue of QUEUE_DEPTH entries (word and bit), a
read-modify-write pipeline and one ``fakeram_256x128`` single-port SRAM behind
the wrapper ``sram_256x128``. The queue takes up to two requests a cycle, in
lane order, and the crossbar never sends more than two to one bank in a cycle.
An empty queue passes its first request straight to stage R.

=======  ==============================================================
stage    work
=======  ==============================================================
R        the queue head's word address is applied to the SRAM (read)
T        the bit is tested, the set bit is ORed into the word, the answer
         and the new word are registered
W        the pending write-back is written to the SRAM
=======  ==============================================================

The SRAM does one access a cycle. On each edge it writes the write-back
register if that holds a pending write, and otherwise reads for the queue head
if there is one. A pending write is therefore always written on the edge after
it was registered, and a bank serves one request every two cycles when every
test sets a bit, or one a cycle when every bit is already set. A test whose bit
was already set writes nothing.

The write-back register holds the newest tested word of the bank, its address
and whether its write is pending. The only case where the SRAM output is stale
is a read issued on the edge that loads the write-back register, because the
previous request's new word is not yet in the SRAM. Stage T then takes the word
from the write-back register instead of the SRAM output. The match is computed
in the cycle before, from the read address being issued and the word of the
request in stage T, and is registered, so the select of that forward mux is a
flop. That forward is exactly one cycle and is the only bypass. It sits beside
the SRAM's output pins and is the bank's critical path.

Ordering rules settled by the model check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The protocol models (Cancrinite-BF protocol check) settled these points, which
the RTL follows:

- The write-back register loads on every test, and its pending flag is set only
  when the tested bit was clear. Loading it only on a write gives a wrong flag
  for a word tested, then another word, then the first word twice.
- The queue's bypass to stage R acts only on an edge where the SRAM reads. With
  a write pending, the first request is stored.
- Of two requests to one bank in a cycle, the lower lane is first, and only the
  first can take the bypass.
- A return-FIFO entry is pushed before its answer can arrive, since two edges
  lie between the arbitration register and the bank.
- The collector pops only entries of the oldest tag in flight, and it can pop
  and retire in one cycle.
- For every bank, free credits, credits in the return register, grants in the
  arbitration register and return-FIFO entries always add up to QUEUE_DEPTH.

Collector and egress
~~~~~~~~~~~~~~~~~~~~

For every bank the top keeps a return FIFO of QUEUE_DEPTH entries (tag,
answered, hit), pushed in dispatch order from the arbitration register. A bank
answers with one bit and no tag. The answer is registered beside the partition
and marks the oldest unanswered entry of that bank one edge later at the
collector.

The collector works on the oldest tag in flight with a running AND. Each
return-FIFO entry also holds its lane number. Each cycle the collector pops the
answered entries of that tag, up to two from each return FIFO, and it retires
the tag once all four lanes have been popped. Keeping a mask of popped lanes in
place of a lane count keeps an adder over sixteen FIFOs out of the one-cycle
retire loop. A
fingerprint with two lanes in one bank still retires in one cycle, and one with
three or four lanes in one bank takes one more. The oldest tag is always the
in-flight store's read address, and the read port is enabled whenever a return
FIFO holds an entry, so the slot of a retiring tag is read on the edge that
retires it. The store's read data and the flag are loaded into the egress on
the next edge. The retire decision then drives no SRAM pin, which kept
it from crossing the band to the five store SRAMs in the cycle that makes it.

The egress holds three results: its output register and two buffer entries.
The store read cannot be held, so the collector retires a tag only when a slot
is free counting the read in flight. It counts transfers one cycle late, from a
registered copy of ``res_valid`` and ``res_ready``, and three slots still
sustain one result a cycle. The output register loads when it is empty or when
``res_ready`` is high, so ``res_ready`` acts in the same cycle on the output
register's load select and the next ``res_valid``. That path starts at the
590 ps port budget and has about 550 ps after uncertainty. Its control is
buffered along the east column.

Clear and reset
---------------

The filter is cleared by writing zero to all 256 words of every bank, all banks
at once, in 256 cycles.

- A clear from APB stops intake, waits until every accepted fingerprint has
  retired, clears, and resumes. Results of fingerprints accepted before the
  clear see the old contents. A clear waits for the result port as long as
  ``res_ready`` holds results back.
- A core reset (``rst_n``) loses every fingerprint in flight and every result
  not yet transferred. The SRAMs hold random data after power-up, so a clear
  always follows a core reset. It starts 8 cycles after the release, because
  the partitions leave reset two edges after the top. ``fp_ready`` and ``res_valid`` stay low during
  the reset and that clear.
- An APB reset (``apb_reset_n``) alone returns the registers to their reset
  values. The core keeps running, and a clear or snapshot request that the core
  has already taken completes.
- An APB access never waits on a core domain that is in reset.
- ``fp_ready``, ``res_valid`` and ``apb_pready`` are ANDed after their flops
  with their domain's synchronized reset, which asserts asynchronously. No
  transfer is offered or taken from the edge where a reset asserts.

Clear and snapshot commands cross to the core as four-phase handshakes. The
APB side holds its request until it sees the core's synchronized acknowledge,
and the core holds its acknowledge until it sees the request fall. The
acknowledge flops have no reset, so a core reset in the middle of a handshake
leaves a raised acknowledge up and the core never answers one request twice.
The core loads its counter snapshot out of reset on every edge until it sees
the request, and once more if a core reset came before the acknowledge. The
snapshot acknowledge rises on the next edge, only out of reset, and that edge
loads nothing. A load that an asserting core reset may have cut is therefore
never acknowledged, and the snapshot stands still from two ``apb_clk`` edges
before the APB copy until after it. A clear whose request an
APB reset withdraws still runs to its end, but raises no acknowledge.

The bound on commands across an APB reset (``clk`` at least twice as fast as
``apb_clk``, Cancrinite-BF interface, Resets) comes from this handshake. A
request written one ``apb_clk`` cycle before the reset stays visible for two
``apb_clk`` cycles, and the core raises its acknowledge on the third ``clk``
edge after the request rises and drops it on the third edge after it falls,
while the first read after the reset samples the acknowledge no earlier than
two ``apb_clk`` cycles after the write, so three ``clk`` cycles must fit in
two ``apb_clk`` cycles with room for the synchronizers.

Only the reset synchronizers have asynchronous resets. Every other flop resets
synchronously or not at all, because ASAP7's scan flop has no asynchronous
reset. The partitions receive the synchronized core reset as a synchronous
input and register it at their pins.

Clocking
--------

==========  ===========  ========================  ==========
clock       port         func                      shift
==========  ===========  ========================  ==========
core        ``clk``      1176 ps (850 MHz)         10 ns
APB         ``apb_clk``  10 ns, asynchronous       10 ns
==========  ===========  ========================  ==========

The modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1). Both
clocks carry 35 ps of setup and 8 ps of hold uncertainty. The constraints are
written in ps and fF.

Clock gating
~~~~~~~~~~~~

Idle power must stay under 15% of full-load power, so gates sit near the root.
Each partition has a root gate at its clock pin and one gate per bank. The top
gates four groups: ingress, crossbar, collector and egress. Every gate is the
wrapper ``clock_gate`` around ``ICGx1_ASAP7_75t_R``, with its test enable tied
to ``scan_en``. The APB domain runs at 10 ns and is not gated.

An ICG samples its enable before the rising edge, so an enable launched at edge
k opens edge k+1. Every gate's enable is the OR of:

- the valid or start inputs that will be captured behind it (for a partition,
  the ``req_valid`` and ``clear_start`` pins themselves, and ``rst_n``)
- its domain's reset, so that a synchronous reset reaches every flop
- busy, meaning any flop behind the gate that holds a valid, a busy or a
  pending write, boundary output registers (``ans_valid``, ``clear_busy``)
  included

The partition's root enable comes straight from its pins. The top's dispatch
registers sit beside those pins, so the enable reaches the gate early in the
cycle. This is the one combinational path from a partition pin.

Long-life timing grade
~~~~~~~~~~~~~~~~~~~~~~

The controller is sold for a ten-year continuous-duty life, so the block closes
on a grade derived from the installed kit at build time by
``flow/common/longlife.tcl``. Every SDC sources it. The grade only tightens the kit.

=====================  =============  =============  ===============
derate                 SS late        SS early       FF
=====================  =============  =============  ===============
standard cells         1.05 x 1.07    0.95           late 1.05, early 0.95
clock cells            1.05 x 1.07    0.95           late 1.05 x 1.03, early 0.95
SRAMs (typical view)   1.10 x 1.07    0.90           late 1.10 x 1.03 on clock pins, early 0.90
nets                   1.05           0.95           1.05 and 0.95
=====================  =============  =============  ===============

The single late cell derate at SS also covers the capture clock of hold at SS,
which is harsher than the 3% that the grade asks. The SRAMs have only a typical
view, so they take 10% in place of 5%, with the aging factor on top, and every
figure that rests on their timing is an estimate. The grade also sets a
maximum transition of 150 ps on data nets and 80 ps on clock nets, and puts
clock trunks above the final buffer level on M5 and M6 in a partition and on
M6 and M7 at the top.

Scan
----

Each partition has four chains on ``clk``, brought straight to the top ports
``scan_in[4p+j]`` and ``scan_out[4p+j]``. The top's own core flops form chains
16 to 19, and the APB domain is chain 20 on ``apb_clk``. Flops are swapped to
``SDFHx1_ASAP7_75t_R`` (QN, so every stage inverts) and stitched by location.
Reset synchronizers are left out, and no chain ends on a synchronizer's first
stage. The scan ports are declared in the RTL with their outputs tied low.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a 2:1 rectangle, taller than wide, at 54% utilization,
counted as standard cells, taps and macros over the core on the final database
without fill. Four SRAMs of 16.72 x 84 um cover 5618 um2. The smallest 2:1
outline that holds two stacked SRAMs is 84 x 168 um (14112 um2), where the
macros alone fill 39.8%, so 54% needs about 2000 um2 of standard cells and
taps. The outline is sized from the first synthesis and never below that. If
the partition is macro-bound, its utilization is a listed miss and no logic is
added.

Two SRAMs stand on the west edge, mirrored so that their pins face east, and
two on the east edge with their pins facing west. Each bank's pipeline sits in
front of its SRAM's pins, and the queues and lane inputs lie between the banks
near the south edge, where every signal pin is placed. The clock enters at the
south edge centre. The partition routes on M1 to M6, with power straps on M5
and M6 and supply pins on M6.

Top
~~~

The top places the partitions in one row, west to east (``u_partition0`` to
``u_partition3``), with 8 um channels. Under them a band about 40 um high
carries the dispatch and crossbar in the middle, the five in-flight SRAMs and
the collector toward the east, and the APB, reset and scan logic by their south
pins. A column about 20 um wide on the west holds the fingerprint pins and
ingress registers, and one on the east holds the result pins and egress
registers. The digest and descriptor cross the band once, pipelined, from the
ingress to the store. With an 84 um partition that gives a die near
400 x 230 um. The top routes signals on M1 to M7, over the partitions only on
M7, and power on M8 and M9.

Budgets
-------

Throughput
~~~~~~~~~~

At 0.75 fingerprints a cycle the banks see three requests a cycle, or 0.19 per
bank. From a cleared filter nearly every test sets a bit and costs two SRAM
cycles, so each bank is busy 37.5% of the time. A bank queue accepts two
requests a cycle, so two lanes of one fingerprint in one bank do not stall
dispatch. The collector retires one tag a cycle and the egress sustains one
result a cycle, so neither limits the target. The bench measures the sustained
rate on random digests from a cleared filter, at the chosen depth and at a depth
of 8.

Latency
~~~~~~~

Latency is counted in rising edges from the accepting edge to the edge after
which ``res_valid`` first shows the result. It is 11 cycles without contention
against the limit of 14. A fingerprint meets no contention when every one of
its four lanes finds its bank's queue and pipeline empty, no two of its lanes
share a bank, every earlier fingerprint has left the result port, and
``res_ready`` has not held results back. The last two conditions are needed
because results leave in order: a fingerprint behind one whose four lanes share
bank 0 would otherwise leave 16 cycles after its acceptance with no bank
contention of its own.

Power and IR drop
~~~~~~~~~~~~~~~~~

Idle power (clocks running, no traffic) must be at most 15% of full-load
standard-cell power. It is measured from the bench's sustained workload, which
marks a full-load window and a following idle window.

Static IR drop is 2.5% per rail in all, split as 1.0% inside a partition and
1.5% at the top, since the two levels' drops add. The analysis assumes 2.0 mW
per 256x128 SRAM and 1.2 mW per 128x64 SRAM. The top is fed by flip-chip bumps
over M9, each rail's bumps 50 um apart, fed along the strap under each bump.

Cell budget
~~~~~~~~~~~

The first synthesis of the partition gave 10,789 cells at a queue depth of 8,
13,960 at 16 and 16,951 at 24, against the planned 26,000. Depth 24 comes
nearest, so it is the design's depth, and the partition's planned size is
corrected to the measured one. No logic is added to reach 26,000.

===============  ===============================  ===========================
item             budget                           basis
===============  ===============================  ===========================
partition cells  about 26,000                     requirements' estimate
top cells        about 18,000 of its own          requirements' estimate
SLVT             at most 25% of each level        requirements
QUEUE_DEPTH      24, from 8 to 24 accepted        nearest the planned size
===============  ===============================  ===========================

Units
-----

===================  ==========================================================
unit                 job
===================  ==========================================================
fp_ingress           ingress register, index FIFO, tag allocation, ``fp_ready``
inflight_store       five ``sram_128x64`` wrappers of ``fakeregfile_128x64``,
                     64 of the 320 bits each
bank_crossbar        lane register, arbiter, credits, dispatch registers
collector            return FIFOs, running count and AND, retire, credit return
result_egress        three-entry egress and the result port
apb_registers        APB3 slave, control and status, snapshot copies
event_counters       core-domain counters and their snapshot
clear_control        clear after reset and on request, intake hold and drain
reset_synchronizer   asynchronous assert, synchronous release
bit_synchronizer     two-flop synchronizer
clock_gate           wrapper of ``ICGx1_ASAP7_75t_R``
bank_partition       four banks, input and output registers, root gate
bank                 queue, read-modify-write pipeline and SRAM of one bank
bank_queue           QUEUE_DEPTH entries, two pushes a cycle
bank_rmw             stages R, T and W with the write-back forward
clear_sequencer      256-cycle zero write of all four banks
sram_256x128         wrapper of ``fakeram_256x128``
sram_128x64          wrapper of ``fakeregfile_128x64``
===================  ==========================================================

The event counters live in the core domain and are read over APB as a
snapshot, requested and acknowledged through synchronizers.
