Protocol model check
====================

The order in which test-and-set requests travel through the crossbar, the bank
queues, the return FIFOs and the read-modify-write pipeline decides every flag,
so we check it exhaustively in Murphi with rumur before the RTL settles. Two
models split the work. ``protocol/dispatch.m`` follows fingerprints at message
level from acceptance to retire, with each bank as an atomic test-and-set.
``protocol/bank_pipeline.m`` follows one bank edge by edge, with the SRAM port
and the write-back forward. ``make model`` generates, builds and runs both
(``rumur --threads 2``, ``cc -O2 -mcx16 -pthread``) in ``build/protocol`` and
then runs the negative variants, which must fail.

Neither model found a counterexample against the design as the Cancrinite-BF
specification states it (Normal operation, Crossbar and credits, Bank pipeline,
Collector and egress). Every counterexample below comes from a variant that
leaves out one rule of the design, and each one is a directed test.

Dispatch model
--------------

The model contains:

- acceptance in order into the lane register, with a tag from a ring and the
  reference flag computed there on an abstract filter, in acceptance order
- one arbitration cycle per step: every pending lane in lane order is granted if
  its bank has a credit and fewer than two grants in this cycle, the grant
  pushes the bank queue and the return FIFO, and the lane register frees when
  no lane is left
- bank queues served in order, each test setting its bit and answering with no
  tag, which marks the oldest unanswered entry of that bank's return FIFO
- the collector on the oldest tag: per step it pops up to two answered entries
  of that tag from each FIFO, keeps the running count and AND, and retires when
  the count reaches four
- the credit return register, filled on pop and added to the credit counts in a
  later step

Every unit moves in its own step, in any interleaving, so every relative speed
of the units is covered. Two pairs of actions are each taken as one step. A
grant pushes the return FIFO in the same step as the request, because the FIFO
is pushed from the arbitration register two edges before the request can reach
the bank. A bank test and its mark at the collector are one step, because
nothing reads the answer in between and both keep the bank's order.

============================  ==================================================
check                         form
============================  ==================================================
data                          at retire, the running AND equals the reference
                              flag of that tag
order                         at retire, no lane of the tag is left in the lane
                              register or any FIFO, FIFO entries stay in
                              acceptance order, and the collector's tag is
                              the oldest in flight
no overflow                   asserts on every queue and FIFO push and on credit
                              return, and credits + return register + FIFO
                              entries = QUEUE_DEPTH for every bank
unexpected message            an answer that finds no unanswered entry is an
                              error, and so are more popped entries than lanes
deadlock                      rumur's stuttering detection, and the liveness
                              property that every state can reach one with no
                              tag in flight and every credit home
============================  ==================================================

Sizes are 2 banks, 2 filter bits per bank, 4 lanes, QUEUE_DEPTH 2 and 2 tags.
In this model a bank is an atomic test-and-set, so word and bit collapse into
one bit position. Two banks let a fingerprint split and let answers come back
out of order across banks. Two bits per bank give both a repeat of one bit and
a different bit in the same bank. Four lanes are the real count, and at least
three lanes in one bank are needed before the two-grant limit or the
pop limit of two can bind. A depth of 2 is the least at which two grants to one
bank in one cycle can both be taken, and it makes a fingerprint with three or
four lanes in one bank wait for its own credits. With four credits in all, at
most two fingerprints can be in flight. A run with 3 tags (and the answer
registers as a separate step) explored 7,487,734 states and never had all three
in flight, so 2 tags lose nothing.

The model leaves out depths above 2, the ingress register, the index FIFO and
the in-flight store (acceptance loads the lane register directly), the digest
and descriptor data, the egress and result port (a retire is never held for an
egress slot), clear, reset and clock gating. The dispatch and partition input
registers are folded into the bank queue, which is safe because the credits
already count them. The filter is never cleared, so bits only rise, but every
reachable filter content is explored.

Bank pipeline model
-------------------

One rule is one rising edge of ``clk``, with none, one or two requests
registered at the partition pins. The model contains:

- the partition input register, two entries in lane order
- the bank queue of QUEUE_DEPTH entries, which passes its first request straight
  to stage R when it is empty and the SRAM reads on that edge
- the SRAM port: a pending write-back is written, otherwise the queue head is
  read
- stage T: the test, the OR and the answer, taking the word from the
  write-back register when ``fwd_q`` is set and from the SRAM otherwise
- the write-back register (word, data, pending), loaded by every test, pending
  only when the bit was clear
- ``fwd_q``, registered on the read edge as (T valid and T word = read address)

No other stall or bypass is modelled. The environment keeps at most QUEUE_DEPTH
requests unanswered in the bank and gets the credit back on the answer edge,
which is earlier than the top returns it, so it covers every arrival pattern the
top can produce. The reference memory is updated at arrival, in order, and each
request carries its expected answer.

===========================  ==================================================
check                        form
===========================  ==================================================
answer                       each answer equals the in-order test-and-set on
                             the reference memory
no lost bit                  whenever the bank is drained (no input, queue
                             empty, T empty, no pending write) the SRAM equals
                             the reference memory
no overflow                  assert on every queue push
deadlock                     rumur's stuttering detection, and the liveness
                             property that every state can reach a drained one
===========================  ==================================================

The write-back word is undefined whenever neither a pending write nor a forward
needs it, and rumur stops on a read of an undefined value. This keeps the state
count down and also checks that the design never reads that word at other
times.

Sizes are 3 words, 2 bits per word and QUEUE_DEPTH 4. Two bits per word are the
least for two requests to meet on one word with different bits. A third word
lets the pending write, stage T and the read each hold a different word. A
depth of 4 lets the queue fill while both input entries wait. The model leaves
out depths above 4, the answer output register and the partition's output
(pure delay), the clear sequencer, reset, the clock gate and the 128-bit width.
It starts from a cleared SRAM.

Results
-------

Runs are with two threads. The times are from ``make model`` and include
rumur's final liveness pass, which runs on one thread and takes most of the
dispatch time. The whole target, with the C builds and the negative runs, took
4 min 33 s.

=================  ===========  =============  ========  ===========================
model              states       rules fired    time      covers hit
=================  ===========  =============  ========  ===========================
dispatch           2,129,021    6,885,825      185 s     all 6
bank_pipeline      168,371      1,590,761      19 s      all 3
=================  ===========  =============  ========  ===========================

The covers show that the cases of interest are reached: two grants to one bank
in one cycle, a fingerprint left waiting in the lane register, three lanes in
one bank, two pops from one FIFO in one cycle, a tag retired over two cycles,
every tag in flight, a forward of a word whose write is still pending, a
forward of a word that needed no write, and a full bank queue. A cover that is
never hit fails the run.

We chose the sizes from these measurements. Repeated runs of one model differed
by up to 7% in time.

=================================================  ===========  ==========
model and sizes                                    states       time
=================================================  ===========  ==========
bank, 2 words, 2 bits, depth 2                     894          0.03 s
bank, 2 words, 2 bits, depth 3                     4,894        0.2 s
bank, 2 words, 2 bits, depth 4                     20,894       1.2 s
bank, 3 words, 2 bits, depth 4 (used)              168,371      18 s
bank, 2 words, 3 bits, depth 4                     170,239      19 s
bank, 3 words, 3 bits, depth 4                     2,827,956    520 s
dispatch, 3 lanes, depth 2, 2 tags (1)             871,562      32 s
dispatch, 3 lanes, depth 2, 3 tags (1)             1,898,720    77 s
dispatch, 3 lanes, depth 3, 3 tags (1)             not done     over 600 s
dispatch, 4 lanes, depth 2, 2 tags (1)             5,113,408    460 s
dispatch, 4 lanes, depth 2, 2 tags (used)          2,129,021    182 s
=================================================  ===========  ==========

(1) With the answer registers as a separate step between the bank test and the
mark. That run at the used sizes passed too, but it takes longer than the five
minutes we allow, so the used model merges the two steps.

Negative runs
-------------

``make model`` builds each variant with ``sed`` from the model, runs it on one
thread without symmetry reduction so that the trace is the shortest one, and
fails if the variant passes or fails with another error.

=====================================  ===================================  =========  ========
variant                                expected error                       states     trace
=====================================  ===================================  =========  ========
bank, no forward                       answer differs                       23,864     4 edges
bank, no forward, no answer check      no bit lost after draining           161,527    5 edges
bank, write-back loaded only on write  answer differs                       1,138,741  8 edges
dispatch, window collector             deadlock                             13,025     4 steps
dispatch, pop without tag compare      tag retired with a lane outstanding  728,602    11 steps
=====================================  ===================================  =========  ========

Each trace gives a directed test. Index k of a digest is written as
(bank, word, bit). Unless stated, the other indices name banks that no other
digest of the test uses, and ``res_ready`` stays high.

Back-to-back repeat without the forward
  Requests A and B to one word and bit are registered on consecutive edges.
  B's read issues on the edge that loads the write-back register with A's
  word, the SRAM still holds the old word, and B answers 0. Directed test: two
  identical digests with indices (0, 0x10, 5), (1, 0x10, 5), (2, 0x10, 5),
  (3, 0x10, 5), accepted on consecutive edges into a cleared filter. The flags
  must be 0 and 1.

Lost bit without the forward
  A and B set two different bits of one word, back to back. B's test starts from
  the stale word, and its write-back overwrites A's bit one edge after A's
  write. Directed test: digest A with index 0 = (0, 0x10, 5) and digest B with
  index 0 = (0, 0x10, 6), accepted on consecutive edges, then A and B again
  after both results have left. All four flags are checked, and the repeats
  must show 1.

Write-back register loaded only on a write
  A writes one word and B another word of the same bank, and later C and D test
  A's bit back to back.
  C writes nothing, so a register that loads only on writes still holds B's
  word when D's ``fwd_q`` selects it, and D answers 0. Directed test: digest P
  with index 0 = (0, 0x10, 5) and digest Q with index 0 = (0, 0x20, 6), accepted
  back to back, then after both results P twice on consecutive edges. The
  flags must be 0, 0, 1, 1.

Window collector
  A collector that retires only when its pop window of two entries per FIFO
  holds every lane of the oldest tag never retires a fingerprint with three or
  four lanes in one bank, and credits and intake stop. Directed test: one digest
  with all four indices in bank 5 and one with three indices in bank 5, each
  from idle. Both results must leave and ``fp_ready`` must return.

Pop without tag compare
  F1 has two lanes in bank 0 and two in bank 1, and F2 has all four lanes in
  bank 0. When F1's bank 1 answers are late, F2's answered entries reach the
  head of bank 0's FIFO, and a collector that pops answered entries of any tag
  counts them for F1 and retires it with a lane outstanding. Directed test:
  first load bank 1 with a run of digests whose four indices all name bank 1 at
  words other than 0x30, so that every test writes, then F1 with indices
  (0, 0x10, 5), (0, 0x10, 6), (1, 0x30, 5), (1, 0x30, 6) and F2 with all four
  indices (0, 0x10, 5). Results must leave in order with flags 0 for F1 and 1
  for F2.

Decisions the specification does not state
-------------------------------------------

- The write-back register loads on every test, with pending set only when the
  bit was clear. The specification says it holds the newest tested word, and
  the third negative run shows that loading it only on a write gives a wrong
  answer through the forward.
- The queue's bypass to stage R applies only on an edge where the SRAM reads.
  When a write-back is pending, the first request goes into the queue like the
  others.
- A bank sees its requests of one cycle as first and second in lane order, and
  only the first can take the bypass.
- The return FIFO entry exists before its request can be answered. The model
  relies on the two edges between the arbitration register and the bank queue.
  The RTL should assert that a mark always finds an unanswered entry.
- The collector pops only entries whose tag is the oldest in flight. An
  answered entry of a younger tag at a FIFO head waits.
- The collector pops and retires in the same cycle. The running AND starts
  from the first popped hit.
- The credit return register carries up to two credits per bank in one cycle,
  so a bank's credit count takes up to two back and gives up to two grants in
  the same cycle. For every bank, credits, returned credits in flight and
  return FIFO entries add up to QUEUE_DEPTH. This sum is a good RTL assertion.
