Cancrinite-BF interface
=======================

This note gives everything that is seen at the ports and registers of
``cancrinite_bf`` and at the boundary of its hardened partition
``bank_partition``, with the outcome wherever two requests meet on one address
or resource. A testbench written from it alone can check every result exactly.

Top-level ports
---------------

=====================  ====  =====  ===========  =================================
port                   dir   width  clock        meaning
=====================  ====  =====  ===========  =================================
``clk``                in    1      ,            core clock, 1176 ps
``rst_n``              in    1      async        core reset, active low
``fp_valid``           in    1      ``clk``      fingerprint offered
``fp_ready``           out   1      ``clk``      fingerprint can be accepted
``fp_digest``          in    256    ``clk``      digest
``fp_descriptor``      in    64     ``clk``      chunk descriptor
``res_valid``          out   1      ``clk``      result offered
``res_ready``          in    1      ``clk``      result can be taken
``res_digest``         out   256    ``clk``      digest of the fingerprint
``res_descriptor``     out   64     ``clk``      its descriptor
``res_duplicate``      out   1      ``clk``      maybe-duplicate flag
``apb_clk``            in    1      ,            APB clock, 10 ns, asynchronous
``apb_reset_n``        in    1      async        APB reset, active low
``apb_psel``           in    1      ``apb_clk``  APB3 select
``apb_penable``        in    1      ``apb_clk``  APB3 enable
``apb_pwrite``         in    1      ``apb_clk``  APB3 write
``apb_paddr``          in    12     ``apb_clk``  byte address
``apb_pwdata``         in    32     ``apb_clk``  write data
``apb_prdata``         out   32     ``apb_clk``  read data
``apb_pready``         out   1      ``apb_clk``  transfer completes
``apb_pslverr``        out   1      ``apb_clk``  unmapped address
``scan_en``            in    1      ,            scan shift enable, 0 in use
``scan_in``            in    21     ,            scan chain inputs
``scan_out``           out   21     ,            scan chain outputs
=====================  ====  =====  ===========  =================================

The fingerprint port is on the west edge, the result port on the east edge, and
APB, resets, clocks and scan on the south edge. The port budgets are 450 ps for
``fp_*``, 590 ps for ``res_*`` and 4 ns for ``apb_p*``, counted from the
clock at the registers.

Fingerprint port
----------------

A fingerprint is accepted at a rising edge of ``clk`` where ``fp_valid`` and
``fp_ready`` are both high. ``fp_digest`` and ``fp_descriptor`` are sampled at
that edge only. ``fp_ready`` may be high or low in any cycle and never depends
on ``fp_valid`` in the same cycle. ``fp_valid`` may rise or fall in any cycle.
An accepted fingerprint is never lost, except by a core reset.

``fp_ready`` is low while the core is in reset and through the clear that
follows, while ``CTRL.INTAKE_EN`` is 0, and from the moment the core takes a
clear request until the clear is done. It is also low whenever the index FIFO
or the in-flight store is full. The index FIFO fills when the crossbar is held
by bank credits, and with ``res_ready`` low the credits run out well before
128 fingerprints are in flight (after about 50 at a queue depth of 16).

Result port
-----------

A result is transferred at a rising edge of ``clk`` where ``res_valid`` and
``res_ready`` are both high. While ``res_valid`` is high and ``res_ready`` is
low, ``res_valid``, ``res_digest``, ``res_descriptor`` and ``res_duplicate``
hold. Results leave in acceptance order, exactly one for every accepted
fingerprint. ``res_digest`` and ``res_descriptor`` equal the fingerprint's.
``res_valid`` is low while the core is in reset, and ``res_duplicate`` is low
whenever ``res_valid`` is low.

``res_duplicate`` is 1 exactly when each of the fingerprint's four indexed bits
was set by a fingerprint accepted earlier, since the last clear of the filter.
Index k of a digest is ``fp_digest[19k+18:19k]`` for k = 0 to 3, and it names
bank ``index[3:0]``, word ``index[18:11]`` and bit ``index[10:4]`` of that word.
The filter holds 16 x 256 x 128 bits. Every accepted fingerprint sets its four
bits.

Latency is counted from the accepting edge to the rising edge after which
``res_valid`` first shows the result. It is at most 14 cycles, and 11 in this
design, when the fingerprint meets no contention: each of its four lanes names
a different bank, each of those banks has no earlier request waiting or in its
pipeline, every earlier fingerprint's result has been transferred, at the latest on the
accepting edge, and
``res_ready`` has been high since the fingerprint was accepted. Otherwise
latency is not bounded by a figure.

The sustained rate on random digests from a cleared filter, with ``res_ready``
held high and ``fp_valid`` high in every cycle, is at least 750 fingerprints in
1000 cycles.

Requests that meet
------------------

================================  ==============================================
case                              outcome
================================  ==============================================
two fingerprints on one bit       the later one tests the bit as set, even when
                                  the earlier one is still in flight or was
                                  accepted on the previous edge
two fingerprints on one word,     neither bit is lost: each later test of either
different bits                    bit sees it set
two to four lanes of one          the order inside the fingerprint is free and
fingerprint in one bank           gives the same flag; retire may take one cycle
                                  more, and dispatch may take more cycles
two lanes of one fingerprint      counts as one bit: the flag is 1 only if the
on one bit                        bit was set before the fingerprint
a fingerprint and an earlier one  results still leave in acceptance order
held by contention
``res_ready`` low for long        results wait in order and intake stops,
                                  at the latest when 128 fingerprints are in
                                  flight (accepted and not yet transferred);
                                  nothing is lost or repeated
================================  ==============================================

Registers
---------

The APB3 slave has no wait states: ``apb_pready`` is high in the access phase
of every transfer while the APB domain is out of reset. ``apb_paddr[1:0]`` are
ignored. An access to an address not listed below completes with
``apb_pslverr`` high and reads 0. A write to a read-only register is ignored
without an error. Bits not listed read 0 and ignore writes.

=======  ===========  ======  ============  ====================================
offset   name         access  reset         contents
=======  ===========  ======  ============  ====================================
0x000    ID           RO      0x4342_4631   block identity
0x004    CTRL         RW      0x0000_0003   bit 0 INTAKE_EN, bit 1 COUNT_EN
0x008    COMMAND      WO      0             bit 0 CLEAR, bit 1 SNAPSHOT; reads 0
0x00C    STATUS       RO      see below     bit 0 CLEAR_BUSY, bit 1
                                            SNAPSHOT_BUSY, bit 2 CORE_RESET
0x010    ACCEPTED     RO      0             snapshot: fingerprints accepted
0x014    RETURNED     RO      0             snapshot: results transferred
0x018    DUPLICATES   RO      0             snapshot: results transferred with
                                            ``res_duplicate`` = 1
0x01C    STALLS       RO      0             snapshot: ``clk`` cycles with
                                            ``fp_valid`` high and ``fp_ready``
                                            low
=======  ===========  ======  ============  ====================================

Control
~~~~~~~

``INTAKE_EN`` at 0 holds ``fp_ready`` low. Fingerprints already accepted
complete and their results leave as usual. Filter contents are untouched.
``COUNT_EN`` at 0 stops all four counters, which keep their values. Both reset
to 1, so that an APB reset alone leaves a running core running. A block that
software had disabled is therefore enabled again by an APB reset alone.

A change of either bit acts in the core from at most 5 rising edges of ``clk``
after the ``apb_clk`` edge that completes the write: ``fp_ready`` and the
counters registered on the fifth rising edge of ``clk`` after that edge already
follow the new value. Before that the old value holds. A value written over
within that time may never act.

Commands
~~~~~~~~

Writing 1 to ``COMMAND.CLEAR`` requests a filter clear, and ``STATUS.CLEAR_BUSY``
reads 1 from the next transfer until the clear is done and its handshake has
returned. Writing 1 to ``COMMAND.SNAPSHOT`` requests a counter snapshot, and
``STATUS.SNAPSHOT_BUSY`` reads 1 until the four counter registers hold it. A
command bit written while its busy bit reads 1 is ignored. Both bits may be
written together.

The core takes a clear request at most 5 rising edges of ``clk`` after the
write completes, or, if it is in reset or running a clear then, once that
clear has ended. A clear runs on after an APB reset withdraws its request, and
so does the clear that follows a core reset. From then on
``fp_ready`` is low. The core waits until every accepted fingerprint has
retired, which may take as long as ``res_ready`` holds results back, clears all
256 words of every bank in 256 cycles, and then lets ``fp_ready`` rise again if
``INTAKE_EN`` is 1. Every fingerprint accepted before the core takes the
request sees the old contents. Every fingerprint accepted after it sees a
cleared filter. ``fp_ready`` is low for at least 256 cycles between the two
groups.

A snapshot copies the four core counters on one ``clk`` edge between the write
and the fall of ``SNAPSHOT_BUSY``. It holds every event counted before that
edge and none after it. The counter registers then hold the copy until the next
snapshot.

Counters
~~~~~~~~

The counters are 32 bits wide and wrap. They count while the core is out of
reset and ``COUNT_EN`` is 1, and a core reset sets them to 0. Cycles of the
clear that follows a core reset count as stalls when ``fp_valid`` is high, from
the third rising edge of ``clk`` after the release. An APB reset does not touch
the counters, but it sets the four counter registers to 0 until a snapshot
written after the reset.

Status
~~~~~~

``CORE_RESET`` is 1 while the core domain is in reset, seen through a
synchronizer, and reads the true state within 3 ``apb_clk`` cycles of a change.
``CLEAR_BUSY`` and ``SNAPSHOT_BUSY`` are the OR of the APB request and the
core's synchronized acknowledge. The core raises its acknowledge once for each
request and holds it, through a core reset too, until it sees the request
fall. After an APB reset the core drops its acknowledge within 3 ``clk`` edges
of the reset's first ``apb_clk`` edge, and the busy bits read 0 within 3
``apb_clk`` cycles after that. A busy bit that has read 0 stays 0 until the
next command.

Resets
------

===============================  ===============================================
event                            outcome
===============================  ===============================================
``rst_n`` low, in traffic        ``fp_ready`` and ``res_valid`` fall at once,
                                 asynchronously. Every fingerprint in flight and
                                 every result not yet transferred is lost. No
                                 transfer happens on the edge where reset
                                 asserts or while it is held.
``rst_n`` released               two ``clk`` edges of synchronization, then a
                                 clear of 256 cycles with ``fp_ready`` low.
                                 ``fp_ready`` rises on the 274th rising edge of
                                 ``clk`` after the release (if ``INTAKE_EN`` is
                                 1 and no clear request is pending). The first
                                 fingerprint accepted then sees an empty filter.
                                 Counters start from 0.
``apb_reset_n`` low, in traffic  ``apb_pready`` falls at once. Registers return
                                 to their reset values at the next ``apb_clk``
                                 edges. The core keeps running, and a clear or
                                 snapshot that it has taken completes.
``apb_reset_n`` released         two ``apb_clk`` edges of synchronization. A
                                 transfer begun in that time waits with
                                 ``apb_pready`` low and completes on the fourth
                                 ``apb_clk`` edge after the release.
APB access, core in reset        completes without waiting. ``STATUS.CORE_RESET``
                                 reads 1, the counter registers read what they
                                 hold, and commands wait for the core.
clear pending at core reset      carried out after the reset's own clear.
                                 A clear or snapshot that the core had already
                                 answered is not carried out again.
===============================  ===============================================

A request counts as taken by the core once it has been visible to the core for
one ``clk`` edge. A command written in a transfer that completed at least one
``apb_clk`` cycle before ``apb_reset_n`` asserts has been taken, as long as the
core is out of reset and running no clear. A clear command written while a
clear runs is taken once it ends, and an APB reset before then drops it. A
command written later may or may not be carried out. This, and the busy bits
after an APB reset (Status), hold while ``clk`` runs at least twice as fast as
``apb_clk``.

Partition boundary
------------------

``bank_partition`` has all its pins on its south edge. Lane l of a request bus
occupies bits 2l, 8l and 7l upward of ``req_bank``, ``req_word`` and
``req_bit``. Bank b of the partition is ``u_partition(p)`` bank
``req_bank`` = b, global bank 4p + b.

=================  ====  =====  ==============================================
pin                dir   width  meaning
=================  ====  =====  ==============================================
``clk``            in    1      core clock, gated inside by the root gate
``rst_n``          in    1      synchronous reset, active low
``req_valid``      in    4      lane l carries a request
``req_bank``       in    8      bank within the partition
``req_word``       in    32     word address
``req_bit``        in    28     bit within the word
``ans_valid``      out   4      bank b answers in this cycle
``ans_hit``        out   4      the tested bit was set
``clear_start``    in    1      one-cycle pulse: clear every word
``clear_busy``     out   1      clear in progress
``scan_en``        in    1      scan shift
``scan_in``        in    4      chain inputs
``scan_out``       out   4      chain outputs
=================  ====  =====  ==============================================

The top guarantees, and the partition relies on:

- at most two valid lanes name one bank in a cycle
- a bank never holds more than QUEUE_DEPTH requests that it has not answered
- no request arrives from a ``clear_start`` until ``clear_busy`` has fallen

Requests to one bank are served in arrival order, and two in one cycle in lane
order. Each bank gives one answer for every request, in that order, at most one
a cycle. With an idle bank the answer leaves the output register three edges
after the request is registered at the pins. ``clear_busy`` rises two edges
after ``clear_start`` is registered and falls once all 256 words of the four
banks are zero. During reset ``ans_valid`` and ``clear_busy`` are 0, and the
SRAM contents are unknown until the next clear.
