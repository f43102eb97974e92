Peafowl-SMBD verification
=========================

The block is verified at its ports by one self-checking testbench,
``tb/tb_peafowl_smbd.sv``, against the transaction-level reference model in
``model/smbd_model_pkg.sv``. Both are written from the interface manual
(Peafowl-SMBD interface) alone: the bench reads no signal inside ``dut``, sets
no parameter and uses the top as it stands (``READ_SLOTS`` 16). The model
accepts any read slot below 32 because the manual does not fix the count. Sign-off builds
it with Verilator and runs it once for each entry of ``bench.plusargs`` in
``design.json``. A run passes when its last line is ``BENCH PASS``.

Testbench
---------

``core_clk`` runs at the period given by ``+period_ns`` (1.0 ns) and ``hclk``
at 2.0 ns, with a start phase that depends on ``+seed`` so that the two clocks
have no fixed relation. Every block input is driven after a rising edge and
every output is sampled at the edge, so a beat is taken in the cycle in which
valid and ready were both 1 before the edge.

.. list-table::
   :header-rows: 1

   * - part
     - ports
     - behaviour
   * - host
     - ``smb_req_*``, ``host_cpl_*``
     - sends requests in order, holds at most 256 request credits and gets one
       back with each completion, answers completions with a random ready;
       a message above 96 bytes goes out as its whole run of fragments
   * - storage source
     - ``stor_*``
     - sends one item for each READ and SEND in request order, rejected ones
       included, payload beats packed from lane 0 and body beats with
       ``tuser`` 1, items of no bytes as one empty beat; in
       ``test=segments`` it holds its items back while requests queue up
       behind them
   * - transport
     - ``xport_wr_*``, ``xport_push_*``, ``xport_cpl_*``, ``xport_idle``
     - two work-request queues of 8 entries, an entry freed 2 to 20 cycles
       after its push data (queue 0) or 4 to 30 cycles after it arrives
       (queue 1) and returned by one ``xport_wr_credit`` pulse; push data
       taken with a random ready, held at 0 for 1,500 cycles in
       ``test=segments``; a completion for every signalled work
       request and no other, after a round trip measured from the last push
       beat (sends) or from the work request (RDMA reads); a failed RDMA
       write fails the queue pair, and the connection's next signalled send
       completes in error; ``xport_idle`` 1 when it holds no entry or
       completion
   * - client
     - ``xport_hdr_*``
     - keeps the credits granted to it in every data-transfer header it
       receives, never sends without one, and answers messages with a header
       that returns one send credit for each message received; header-only
       messages are answered after 1,500 to 2,500 cycles unless a response
       comes first (10 to 400 in the backpressure runs), so that grants do not
       bounce between the two sides
   * - AHB-Lite master
     - ``ahb_*``
     - single NONSEQ transfers with IDLE between them, ``ahb_hready`` tied to
       ``ahb_hreadyout``

On a core reset the host, the storage source and the transport reset with the
block, as the interface manual requires. The transport drops every work
request and completion and returns no credit for them, keeps ``xport_idle`` at
0 for a set time after the release, and restarts each queue with 8 credits.
In ``core_reset`` and ``reset_reads`` it also pulses ``xport_wr_credit`` at
random while the ports are closed, which the block must ignore. The model
forgets every outstanding request and marks every connection closed.

Reference model
---------------

The model follows each request from the cycle its last beat is taken. It
predicts whether the request is rejected, cuts READ and WRITE payload into
segments at each descriptor boundary and every 4 KiB inside a descriptor, and
keeps for every connection its open state, the host messages waiting in
request order, and every received header and POST since the connection was
opened.

The order in which headers, POSTs and sends of one connection reach the credit
unit cannot be seen at the ports, so the model does not predict the grant of a
message. It checks it instead. For each data-transfer header it searches the
prefixes of the headers and POSTs taken before the message's work request for
one in which the connection held a send credit and the grant rule gives the
grant seen, and it keeps every prefix that fits for the next message. The
search is exact as long as no count saturates, which the client guarantees by
never sending without a credit. When the port is quiet every header and POST
has been applied, and the model then gives the exact entry.

The model also keeps each connection's fragment state: it is set when a SEND
with a remaining length above 0 leaves and cleared when the next send leaves,
in the order of the work requests on queue 0. A header-only message while it is
set is an error, and the captured entry's bit 83 must show it.

A CLOSE cannot be placed exactly against a release, so the sends that wait on
the connection when the CLOSE transfer starts may either leave or be cancelled.
Those that leave must be a prefix of them in request order, and none may leave
after a later one has been cancelled. The counts of a closed connection are
those of its last OPEN with every header, POST and message seen before the
CLOSE, and a send that leaves after it.

Checks
------

.. list-table::
   :header-rows: 1

   * - item
     - check
   * - work requests
     - two beats in consecutive cycles with ``xport_wr_last`` 0 then 1 and one
       queue; no start within two cycles of the last; a queue credit held for
       each; every field against the model (opcode, signalled, request id,
       read slot, connection, remote offset, token, length, request offset,
       host tag) and every reserved bit 0
   * - RDMA writes
     - queue 0, in segment order for each READ, all before its response
   * - RDMA reads
     - queue 1, one for each segment and no other, a read slot below 32 that
       no read in flight holds
   * - messages
     - one for each accepted READ and SEND on an open connection, in request
       order for each connection, never twice; header-only messages with
       request id 0, tag 0 and length 24
   * - push data
     - in work-request order and never before its work request; ``tkeep``,
       ``tlast`` and every byte under ``tkeep`` for every beat, including the
       leading lanes cleared where a write starts inside a storage beat; the
       24-byte data-transfer header with CreditsRequested from
       CREDIT_TARGET, RemainingDataLength, DataOffset, DataLength and zero
       padding; a beat is never withdrawn or changed before it is taken
   * - credits
     - a send credit for every message, a grant that fits the grant rule, a
       header-only message with grant 0 only after a header with the
       response-requested flag
   * - rejections
     - every rule of the manual, including a SEND whose body and remaining
       lengths add up to more than 131,072, READ and WRITE descriptor sums of
       2^32 or more, and beats that differ from the descriptor count
   * - host completions
     - one for each READ, WRITE, SEND and rejected request, none for another;
       tag, the four-bit kind (the code carried by a rejected request),
       status and request id, bits 63 to 32 at 0; a READ only after
       its response completed, a SEND after its send completed, a WRITE only
       after every RDMA read of it completed; a request id never held by two
       requests; never withdrawn or changed before it is taken
   * - transport completions
     - each judged in flight or stale by the model, which counts the stale
       ones for STALE_CPL; kinds 0 and 3 are always stale
   * - registers
     - ID, STATUS, CREDIT_TARGET, CONN_SELECT, CONN_CREDITS; STALE_CPL,
       REJECTED and PUSH_BEATS against the model at quiet points; every open
       or closed connection's entry captured by CONN_CMD READ against the
       model when the port is quiet (counts, bits 64 to 66, bit 83, bits 127
       to 84 at 0), including that no connection without an open fragment is
       left with a send credit and a grant above 0; STATUS[1] 0 after each CONN_CMD;
       two-cycle ERROR responses
   * - resets
     - every core valid and ready at 0 from the third cycle of a core reset
       until 256 cycles after its release and until ``xport_idle`` is 1; the
       ports open within 400 cycles of the release; ``xport_cpl_ready`` at 1
       whenever the ports are open; no core valid or ready unknown after reset
   * - progress
     - a run fails at its cycle limit, after 30,000 cycles without a completion
       or beat while requests are outstanding, and when the port is not quiet
       at its end

Runs
----

Each run is one ``+test`` value. The results are those of the sign-off bench
check (``--only bench``) of 2026-12-21 on the RTL of commit ef265fa (clock
gates in the SRAM wrappers) with the bench as given here, which is not yet
committed. All twelve runs pass, and tb/pending lists none. Sign-off
gives ``rtl_simulation_s`` 18.3 s for the twelve and 148 s for the whole
check.

A grant that takes more than 12 cycles is counted as a bench error. Until
this bench the assertion only called ``$error``. With mutant 102 the
four-state simulator then exited with status 1 while the run still ended with
``BENCH PASS``, the line that sign-off reads. How sign-off's Verilator build
treats that ``$error`` was not tried.

.. list-table::
   :header-rows: 1

   * - run
     - covers
     - finding or case
     - result
   * - ``test=workload``
     - 30,000 cycles of mixed traffic on 16 connections (80% READ, mostly
       4 KiB, some 512 B to 64 KiB in up to 4 descriptors; 15% WRITE; 5% SEND,
       a fifth of them messages of 97 to 400 bytes in fragments), 5 us round
       trip, random push ready, grants from the client; one more connection
       held at zero send credits with 8 READ responses parked until the end
     - R2
     - passes (239.8 Gb/s)
   * - ``test=grant_latency``
     - a parked send (SEND without and with a body, READ response) on five
       connections in both credit banks, released by one header; in the last
       two of five rounds the header comes right behind a header of grant 0
       from each of the other four connections; from the cycle the header
       beat is taken to beat 0 of the send's work request at most 12 cycles,
       by an immediate assertion
     - grant budget, mutant 102
     - passes, every grant within 11 cycles (9 without headers ahead)
   * - ``test=backpressure +seed=1``, ``+seed=2``
     - random valid gaps on ``smb_req``, ``stor``, ``xport_hdr``, ``xport_cpl``;
       random ready on ``host_cpl`` and ``xport_push``; queue credits withheld
       for 100 to 600 cycles at a time; half the connections start with a
       parked send; quick answers to header-only messages; fragmented
       messages
     - backpressure, F9
     - pass
   * - ``test=core_reset``
     - core reset in mid-traffic; a WRITE and a READ of 2^32 - 1 bytes
       accepted and moving before it; credit pulses while the ports are
       closed; AHB to core registers during the reset and the sweep ends in
       ERROR, ID and STATUS are served; a request and a header offered from
       the release and taken in the first cycle their ports open; a stale
       completion after the sweep; core registers at their reset values and
       every connection closed; traffic again. With the core-reset fix's
       patch, the answer case after it: a CREDIT_TARGET write, a
       CREDIT_TARGET read and a CONN_CMD OPEN, each carrying tag 1, with
       ``core_rst_n`` asserted at every ``core_clk`` offset from 14 cycles
       before to 6 after the end of the same transfer without a reset; each
       must end OKAY or in a two-cycle ERROR, both outcomes must occur, the
       next CONN_SELECT and CONN_CREDITS writes must read back, and after the
       sweep STATUS shows no command, CREDIT_TARGET reads its reset value, the
       OPEN's connection is closed and opens again
     - R8, F7, F14, F16
     - passes
   * - ``test=fabric_reset`` (with ``+refused_open`` after the metal-only
       change's patch, see Metal-only change)
     - ``hresetn`` during a core-register transfer in mid-traffic, a fabric
       write in the first cycle after release; a second reset with a
       core-register write in the first cycle; fabric registers back to reset
       values, CREDIT_TARGET kept; a reset while the core holds an OPEN that
       the credit unit cannot take (queue-0 credits withheld), then a
       CREDIT_TARGET write in the first cycle after it, which must end OKAY,
       read back and appear in later headers, while the OPEN opens its own
       connection and not connection 0
     - R9, F3
     - passes
   * - ``test=errors``
     - READ and WRITE with 5 and 7 descriptors, READ with none, SEND and POST
       with descriptors, kinds 4 to 15, beats that differ from the descriptor
       count, body length above 96; send completion errors for a SEND and a
       READ, an RDMA write whose queue-pair failure shows on its READ's
       send with invalidate, an RDMA read error and a wrong byte count; ten
       stale completions, among them kinds 0 and 3 for a READ whose response
       is still in flight; 30 WRITEs, 10 rejected requests of odd kind codes
       and 6 rejected WRITEs completing while ``host_cpl_ready`` is 0 three
       cycles in four; AHB size, alignment and map errors, writes to
       read-only registers
     - F4, F5, F11
     - passes
   * - ``test=credits``
     - grant of 3 with 3 parked; two grants one cycle apart; a new send while
       sends are parked with the grant 0 to 5 cycles before it; headers to
       connections 0, 2, 4, 6, 8 on consecutive cycles, then POSTs, then more
       headers; sends 1 to 4 cycles apart with one credit; a POST and a header
       -6 to 6 cycles apart, with and without a header-only message; the
       response-requested flag with grant 0; a POST, a header and a header
       with the response-requested flag between two fragments of a SEND, with
       no header-only message before the second fragment, which carries the
       grant, and entry bit 83 set between them; a new CREDIT_TARGET
     - R1, R3, R4, F9, F10
     - passes
   * - ``test=outstanding``
     - 16 parked sends and 240 READs waiting for completions, then a POST that
       must be taken within 100 cycles; 900 READs with up to 248 outstanding
       and a round trip of 1 to 5 us, so that they complete out of order and
       ids are freed while others are held; the first case again, which needs
       all 256 ids; a send completion for each of the 256 ids once all have
       completed, every one stale; 40 WRITEs of two descriptors over the read
       slots with a 0.8 to 2.5 us round trip
     - R6, R7
     - passes
   * - ``test=reset_reads``
     - core reset with RDMA reads in flight while the transport keeps
       ``xport_idle`` at 0 for 600 cycles and pulses ``xport_wr_credit`` while
       the ports are closed; an old read completion after the reset is dropped
       and counted; new WRITEs reuse the slots and complete only after their
       own reads
     - R8, S2, F7
     - passes
   * - ``test=messages``
     - a send staged while a release of its connection is in flight (14
       offsets, grants of 1 and 2); CLOSE of a connection with 32 parked
       sends, which complete with status 3 and free the send slots for a READ
       on another connection; CLOSE started from 12 cycles before to 11
       cycles after the grant of parked send X with Y behind it (24
       connections); OPEN written right after CLOSE of 24 parked sends, with
       host completions held in one round, then OPEN once bits 65 and 66
       read 0; messages of 250 and 300 bytes in consecutive SENDs with
       RemainingDataLength, the second released one fragment per grant
     - S1, S3, S5, F1, F2
     - passes. X left and completed after its transport completion in all
       24 cases, 21 of them with the CLOSE transfer ending within 24 cycles
       of X's work request, and Y was cancelled in each. No case put the
       CLOSE ahead of the release
   * - ``test=segments``
     - READ of 1,000 and 3,096 bytes (the second write's first beat has
       ``tkeep`` 0xFFFFFF00); a rejected READ of five descriptors and a
       rejected SEND, each followed by a good one; empty descriptors, 4 KiB
       cuts inside descriptors, body lengths 0, 1, 32, 33, 96; WRITE with
       empty descriptors; body and remaining lengths adding up to 131,072
       (accepted) and 131,073 (rejected), RemainingDataLength 131,072 and
       above; WRITE and READ descriptor sums of 2^32 and more; 40 random READs;
       12 small READs with ``xport_push_tready`` held at 0 for 1,500 cycles;
       storage items held back for 2,000 cycles while READs, SENDs and
       rejected SENDs queue up behind them, more than 256 in all
     - S4, S6, F12, F13, F14
     - passes

Sixteen more seeds of ``test=backpressure`` (3 to 18) were run on the previous
bench, before these changes, and were not run again.

Throughput
----------

``test=workload`` prints ``FIGURE push_gbps``: the READ payload bytes under
``tkeep`` on RDMA-write beats taken on ``xport_push_*`` in the measurement
window, times 8, divided by the window's length in cycles times the bench
period in ns. The window opens 4,000 cycles after the first request, once the
5 us round trip has filled, and lasts 30,000 cycles. ``FIGURE pull_gbps`` is
the same for the bytes of RDMA reads completed in the window. The target for
``push_gbps`` is at least 200, and sign-off judges it as the goal
``bench_push_gbps``. The bench itself does not fail on it.

.. list-table::
   :header-rows: 1

   * - run
     - push_gbps
     - pull_gbps
     - window
   * - sign-off bench check, 2026-12-21, RTL of commit ef265fa, this bench
     - 239.8
     - 78.7
     - 30,137 cycles
   * - sign-off bench check, 2026-12-21, commit a97e614, the bench before the
       grant-burst rounds
     - 239.8
     - 78.7
     - 30,137 cycles
   * - the same in the four-state simulator
     - 239.8
     - 78.7
     - 30,137 cycles
   * - sign-off bench check, 2026-12-21, RTL of 14:33, previous bench
     - 239.9
     - 82.8
     - 30,069 cycles

The workload's stimulus changed with this bench, because fragmented messages
are now sent whole, so the figures differ slightly from the previous ones on
the same RTL.

Limits
------

These are not checked by the bench:

- the alternation of queue 1 and queue 0 when both have work requests ready,
  because readiness is not visible at the ports;
- the moment at which a header-only message must leave. The rule that a
  connection is never left with a send credit, a grant above 0, no parked
  send and no open fragment is checked only at quiet points, from the
  captured entries;
- the grant carried by each message is checked against every order of the
  headers and POSTs taken before its work request, not against the one order
  the credit unit used;
- a returned queue credit counts for work requests sampled two edges after
  its pulse is driven, which is one cycle earlier than a block with registered
  inputs and outputs can spend it;
- ``stor_*`` is not offered before a request is taken, so the storage port's
  first open cycle after a core reset carries no transfer;
- a CLOSE that reaches the credit unit before a release. The CLOSE transfer
  is too slow to overtake the grant in ``test=messages``, so that branch of
  the F1 case was not reached;
- a header-only message that leaves up to 200 cycles after a CLOSE transfer
  ends is taken as decided before the CLOSE;
- a READ on a closed connection and saturation of the 16-bit counts are not
  exercised;
- how long a WRITE or POST may wait behind READs and SENDs whose storage items
  are held back, on which the interface manual is silent;
- a rejected READ of 2^32 bytes or more gets a storage item of its length
  modulo 2^32, which the block drops in the same way, and the accepted
  requests of 2^32 - 1 bytes are ended by the core reset after their first
  segments;
- a rejected request's host completion is not required before its storage
  item has been dropped;
- ``scan_out`` is not checked, because the chains are stitched in the layout;
- the grant budget has no margin when headers arrive back to back. In a probe
  outside the bench with one to seven headers of other connections right
  before the grant, in the four-state simulator, the RTL took up to 12 cycles
  (with three, five and seven headers ahead). The bench checks the case of
  four headers ahead, in which the RTL took 10 and 11 cycles.

The manual does not say how a WRITE whose descriptors are all of length 0
completes. The bench expects one RDMA read of length 0 for it, from the first
descriptor, so that the WRITE completes by the rule for its last RDMA read, as
the RTL does. A zero-length descriptor among others gives no RDMA read or
write.

Coverage and mutants
--------------------

The coverage and mutant figures are those of the closing sign-off runs of
2026-12-21: the block's on the RTL of commit ef265fa (clock gates in the
SRAM wrappers) with this bench, and the late change's on the patched copy with
the patched bench, which gave the same figures (99.62% of lines, 98.98% of
branches, 28 of 30 and 18 of 20 mutants). The draw is the same as before
except for the four mutants in the SRAM wrappers and the clock gate (15 to
18), whose lines and source names moved with the new gates. All four hit the
same cells as before and keep their outcome.

.. list-table::
   :header-rows: 1

   * - item
     - result
     - limit
   * - lines
     - 99.62% (1,838 of 1,845), passes
     - 90%
   * - branches
     - 98.98% (677 of 684), passes
     - 90%
   * - mutants, all modules
     - 28 of 30 caught (one more proved equivalent and replaced), passes
     - 26
   * - mutants, control logic
     - 18 of 20 caught, passes (17 in the run before)
     - 14

Every branch left uncovered can be reached from the ports, so none is a
candidate for an exclusion:

- ``ahb_regs`` line 321, a fabric reset within the three settle cycles after
  the core takes a transfer;
- ``credit_unit`` lines 435, 436 and 442, send credits and posted counts
  saturating at 65,535, and line 475, a header applied with granted at 0;
- ``read_slots`` line 284, a failed read completion while its WRITE is still
  being cut into reads. The case in ``test=errors`` meant for it does not
  reach it, and why has not been traced;
- ``req_table`` line 114, an id offered from a release while the offer queue
  holds one id.

The CONN_CMD values other than 1 to 3 (``ahb_regs`` lines 310 and 349), the
request of nine beats (``req_ingress`` line 263) and the full storage order
queue (``req_ingress`` line 328) are now covered.

The table gives each mutant that survived one of the two runs before the
latest, the test added for it and the outcome in the latest run. Each new
case was first run in the four-state simulator against a copy of the RTL with
the mutant written in by hand, and in each of the four that are now caught the
run failed there too.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - test
     - result
   * - 4
     - ``req_table`` line 106, the free-map compare for id 223 takes id 159
       (bit 6 of the constant inverted)
     - ``test=outstanding``: 900 READs completing out of order with up to
       248 outstanding, then a second wave of 256
     - caught
   * - 11
     - ``wr_sched`` line 157, ``use_send`` stuck at 0 in the ring-beat field
       of a push command
     - none
     - survives. The push output reads a command's ring beat only for an
       RDMA write and starts a send at its send slot, so the mutant changes
       no output. Sign-off's proof did not finish within its time
   * - 15
     - ``clock_gate`` clock inverted at entry 29 of the push order queue
     - none
     - survives. The entry is then written at the falling edge before the
       rising edge at which it would be written, with the same enable and
       data, which come from ``core_clk`` registers. It is never read in the
       cycle of its write, because that needs all 256 entries queued, when no
       write is taken. Without delays no output changes
   * - 26
     - ``cpl_unit`` line 136, the compare for id 4 never matches, so a send
       completion does not end the id's send state
     - ``test=outstanding``: a send completion for each of the 256 ids once
       all have completed
     - caught
   * - 30
     - ``cpl_unit`` line 371, bit 0 of the spare completion's kind stuck at 0
     - ``test=errors``: WRITE and rejected completions backed up behind
       ``host_cpl_ready``
     - caught
   * - 95
     - ``req_ingress`` line 207, the order queue's hold inverted in the move
       condition
     - ``test=segments``: storage items held back while more than 256 READs,
       SENDs and rejected SENDs queue up; the order queue fills
     - survives. With the mutant a request is lost only if a READ or SEND
       is finished while the order register holds an entry and the queue is
       full, and the cycle that the request path waits after every move keeps
       that from happening. What remains is that a WRITE or POST that follows
       the READ or SEND that filled the queue waits for the storage items.
       The interface manual sets no bound on that wait, so no check of the
       bench can fail on it
   * - 102
     - ``credit_unit`` line 578, ``outcome_present`` stuck at 1
     - ``test=grant_latency``: in two rounds the grant header comes right
       behind a header of grant 0 from each of the other four connections
     - caught. Every operation without an outcome then sends a re-read
       outcome through the release queue and keeps its queue place about three
       cycles longer, until that outcome leaves. Four operations in a row fill
       the four places, and the next header waits at C0. In the four-state
       simulator the grant took 13 cycles on connections 6 and 200 in both
       rounds, against 10 and 11 cycles without the mutant
   * - 106
     - ``push_staging`` line 179, ``read_item_full`` stuck at 0
     - none
     - survives, and no port can show it, because ``read_item_full`` is
       never 1. A READ item enters the four-entry segment queue when its
       staging starts and leaves it when its last segment is offered, which
       must happen before its send passes to the credit unit. The staging
       starts an item only after the item before has issued its header,
       and it takes a header only while the two-entry send queue and the
       write register hold at most one header between them. At most three
       READ items are therefore in the queue. A probe that asserted this bound
       in a copy of the RTL held in all twelve runs in the four-state
       simulator, and the queue reached three entries in seven of them

Late change
-----------

The ECO of the credit rule (Peafowl-SMBD interface, Credit rules, Late
change) leaves the bench in the tree as it is. Its bench changes are the
patch ``eco/credit_rule_bench.patch``, applied with ``patch -p1`` to a copy of
the tree together with the RTL patch. The bench keeps its 12 runs, which is
the most that sign-off's design check allows. The patch changes three things.

- The model takes the late rule. A message may leave with two or more send
  credits and then carries ``g``. With one credit it may leave only while
  posted is above granted, and it then carries ``g``, or 1 where ``g`` is 0.
  At a quiet point a connection left with one credit and posted above granted
  fails, as one left with a higher count and ``g`` above 0 did before.
- ``test=credits``, in the case of a new send while sends are parked: a
  header-only message can now take the last credit before the new send
  arrives. The client then answers it with one credit, so that the send
  leaves.
- ``test=credits`` starts with a new last-credit case. Connection 21 is
  opened with 2 send credits and requested 2, and a POST of one buffer makes
  a header-only message that grants 1. The block then holds one credit with
  posted equal to granted, and the client holds one credit. The host sends
  two SENDs at once and a third after 1,300 cycles, and posts one buffer 600,
  1,200 and 1,800 cycles after the first two. The client answers each message
  within 200 cycles, returning one credit for it. The run fails and ends when
  a SEND has not completed 4,000 cycles after the last POST, and names the
  connection's counts on both sides. Otherwise the case ends with the usual
  quiet-point checks, closes connection 21, and the other cases of
  ``test=credits`` follow. The case follows the frozen-rule counterexample of
  the message model (Credit protocol models, run ``credit_messages_frozen``).

The last-credit case comes first in ``test=credits`` because, under the frozen
rule, the later cases of that run reach the bench's limit of 30 errors before
a last phase would start. It has no ``+test`` of its own.

Under the late rule each SEND of the case waits for the next POST and leaves
granting 1. Under the frozen rule the first two SENDs leave on the last
credits with grant 0, the second one on the credit of the client's answer,
and both sides end at 0 credits while the third SEND stays parked. The record
*last-credit case on the frozen RTL* gives that run. The coverage and mutant
checks were not run on the patched copy.

.. list-table::
   :header-rows: 1

   * - bench
     - RTL
     - simulator
     - result
   * - with the patch
     - with the RTL patch
     - sign-off design and bench checks (Verilator), 2026-12-21
     - passes, design 14 of 14 items, bench 16 of 16 items (12 runs) in
       160 s; grant latency 11 cycles, ``push_gbps`` 239.8
   * - with the patch
     - with the RTL patch
     - four-state
     - all 12 runs pass
   * - with the patch
     - as in the tree (frozen rule)
     - sign-off design and bench checks (Verilator), 2026-12-21
     - design passes (12 runs), bench fails with 8 of 16 items passing.
       ``test=credits`` ends on the credit deadlock at cycle 6431.
       ``workload``, both ``backpressure`` seeds, ``core_reset``,
       ``fabric_reset``, ``outstanding`` and ``messages`` fail at the model's
       grant check, where the frozen rule sends on the last credit with
       grant 0
   * - with the patch
     - as in the tree (frozen rule)
     - four-state
     - ``test=credits`` fails with the same two errors at the same cycles,
       and the same seven other runs fail

Metal-only change
-----------------

The refused-OPEN report (Peafowl-SMBD interface, Registers, Refused OPEN) is
tested by ``eco/refused_open_bench.patch``, applied after both patches of the
late change. It was written from the specification before the RTL patch and
seen to fail on release 1.1's RTL. The model keeps the expected STATUS[2] and
every STATUS read of every run is compared with it, including reads in the
first cycle after a reset. Where an OPEN meets a cancel chain or a release,
the model cannot tell the outcome, and the bench takes it from the entry
that it reads afterwards.

The case ``refused_open`` runs on its own with ``+test=refused_open`` and, to
keep the list at twelve runs, behind ``test=fabric_reset`` with the flag
``+refused_open``. In about 24,000 cycles it refuses OPENs on connections
with three parked sends, in mid-traffic, and on one with a release in flight
(queue 0 held without credit, entry bit 66 checked), and reads STATUS and the
entry back. It holds the bit through transfers to other registers, a read of
CONN_CMD and a CONN_CMD that ends ERROR, and clears it with an ignored value,
a taken OPEN and a CLOSE. After a refusal it applies ``hresetn`` alone
(STATUS[2] 0 in the first ``hclk`` cycle after release, then CLOSE, polling
and a re-OPEN that is taken) and ``core_rst_n`` alone (STATUS[2] kept during
the reset, the sweep and after), with an AHB access in the first cycle after
each reset, and ends with traffic on the reopened connections.

.. list-table::
   :header-rows: 1

   * - bench
     - RTL
     - simulator
     - result
   * - with both changes' patches
     - late change only (release 1.1)
     - four-state and sign-off bench (Verilator), 2026-12-22
     - ``refused_open`` fails with 19 errors, each a STATUS[2] read as 0;
       ``messages`` fails twice where its OPEN during a cancel chain is
       refused; the other ten runs pass with the cycle counts of release 1.1
   * - with both changes' patches
     - with ``eco/refused_open_rtl.patch``
     - sign-off design and bench checks (Verilator), 2026-12-22
     - passes, design 14 of 14 items, bench 16 of 16 items (12 runs)

Not covered: a core reset started cycle by cycle after the core has answered
a CONN_CMD (design review M4), a bench that tells a refusal seen only in bit
66 from one seen in bit 65 (the RTL never sets 66 without 65), and coverage
and mutants on the patched copy, which the metal-only sign-off runs.

Derivative at 32 read slots
---------------------------

The bench is fixed for every configuration, so the derivative's additions are
``derivative/pull_rate_bench.patch``, applied to the build copy after the
patches of both changes. The patch adds lines only: a pull-rate phase, an
observing count of the reads in flight, and one counter in the model. No check
of the bench is taken out or loosened, and the list stays at twelve runs.

The phase runs behind ``test=reset_reads`` with the flag ``+pull_rate`` (or
alone with ``+test=pull_rate``). It opens eight connections and offers WRITEs
alone, of 1, 2, 4, 8 or 16 pages of 4 KiB, some in two descriptors cut at a
page, all at once, which is beyond 200 Gb/s of RDMA reads. The transport
returns every completion exactly 5,000 cycles after its work request. With a
fixed round trip the slots refill in bursts, so the rate is taken over whole
slot periods, from read completion 32 to completion 160 (32 x 4 reads after
one period of fill). Every RDMA read is checked against the model as in the
other runs, and each must be 4,096 bytes. The phase fails, and prints no
figure, when fewer completions arrive within 100,000 cycles, or when the span
is not whole slot periods.

.. list-table::
   :header-rows: 1

   * - line
     - meaning
   * - ``FIGURE pull_rate_gbps``
     - bytes completed in the span over its cycles; sign-off's goal is at
       least 200
   * - ``FIGURE pull_rate_held_cycles``
     - mean slot period (a read to the next read on the same slot) minus
       5,000
   * - ``FIGURE pull_rate_busy_slots``
     - mean reads in flight over the span
   * - ``FIGURE busy_slots``
     - mean reads in flight over the workload's window, printed by the
       workload run, whose stimulus is unchanged

.. list-table:: Runs of the patch (sign-off design and bench checks, seed 1)
   :header-rows: 1

   * - copy
     - ``pull_rate_gbps``
     - held
     - busy slots, phase
     - busy slots, workload
     - workload ``pull_gbps``
   * - 16 slots
     - 104.7
     - 9.8 cycles
     - 15.97
     - 15.82
     - 78.7
   * - 32 slots
     - 209.3
     - 10.5 cycles
     - 31.94
     - 17.97
     - 87.6

The workload's log is the same line for line with and without the patch, at
both slot counts, but for the added line. At 32 slots the phase lengthens
``reset_reads`` from 8,875 to 45,301 cycles, and the twelve runs took about 10
s together. The longest run is still ``backpressure +seed=2`` (66,751 cycles).
With every completion 400 cycles late (``+pull_late=400``, outside the list)
the figure falls to 193.9 Gb/s and sign-off's goal fails; at 20,000 cycles late
the phase's watchdog fails the run. Not covered: an offer at a fixed rate
rather than all at once, WRITEs of other sizes in the phase (the workload has
them), seeds other than 1, host-completion backpressure holding a WRITE's last
slot, and a slot that is never used (the whole-period check takes the peak
reads in flight as the slot count).

Memory test of revision B
-------------------------

Testbench phase
~~~~~~~~~~~~~~~

The sign-off testbench starts the memory test over AHB-Lite in a phase that
``+mbist`` turns on. It runs in ``test=core_reset`` before that run's own
test, so the list stays at twelve runs, and it prints the figures
``mbist_memories_passed`` and ``mbist_cycles`` for its test of all sixteen
macros only. Its cases are:

- the three registers after reset, a write of MBIST_CTRL without start (one
  wait state), ignored writes to MBIST_STATUS and MBIST_FAIL, a halfword
  start and a byte read (ERROR), and offsets 0x038 to 0x040 outside the map;
- the test of all sixteen macros, with and without inject, and of masks
  0x00F0 and 0x820A (with inject), each read back as done with the failed
  mask and first failure that inject predicts;
- every core port closed during each test while the sources offer a beat
  on every port, fabric registers served, and core-register transfers and a
  second start ending with ERROR during the full test and after every test;
- a core reset during the test (aborted), followed by a test that is taken;
- ``hresetn`` during the test (the register file's values 0, the result
  dropped, a start ending with ERROR until a core reset);
- a start refused after a CONN_CMD OPEN, a rejected request, a header of a
  closed connection, a stale transport completion and the run's own
  traffic, with the core working on afterwards;
- MBIST_STATUS and MBIST_FAIL held across each core reset;
- with the core-reset fix's patch, a test of mask 0x00F0 with inject and a
  core reset at each of 25 ``core_clk`` offsets from 5,127 to 5,151 cycles
  after the start's address phase, around done and the register file's
  capture; each must read back the full result (done, failed 0x00F0,
  MBIST_FAIL 0x5004) or aborted, the first offset aborted and the last done.

Both cases are checked on a bad input (``make core-reset-case``, ``make
mbist-reset-case``): with the answer, or the result, cleared by the core
reset again, the answer case fails on the register file's assertion
``answer_held`` (a zero-delay run shows no torn transfer itself), and the
memory-test case fails at offsets 5,142 to 5,145 with done and failed 0.

Fault model
~~~~~~~~~~~

The memory test (Peafowl-SMBD units, section Memory test) is March C-, run
once with a solid background and once with a checkerboard. The tables give
the algorithm's known coverage for a memory of words, with the limits that
the block's collars add. Only the faults that the fault bench injects (Fault
bench, below) are checked by a run. The rest of the tables is not the result
of a run.

.. list-table:: Faults found
   :header-rows: 1

   * - fault
     - found by
   * - stuck-at 0 or 1 of a bit
     - the reads of both values at every address
   * - transition fault (a bit that cannot rise, or cannot fall)
     - each bit is written both ways and read back in each direction
   * - address-decoder fault: an address that reaches no word
     - its reads return a fixed value, which fails the read that expects
       the other one
   * - address-decoder fault: two addresses on one word
     - the up and down elements write one address and then read the other
       with the opposite value expected
   * - inversion or idempotent coupling between two words
     - every word is read after each transition of the words below it (up
       elements) and above it (down elements), with both values
   * - short between neighbouring bits of a word
     - the checkerboard, which puts opposite values on bits ``i`` and
       ``i+1`` in every write

.. list-table:: Faults left
   :header-rows: 1

   * - fault
     - reason
   * - data-retention faults, and any fault that needs a pause
     - the elements follow each other with no gap
   * - read-disturb faults that need back-to-back reads
     - every element reads an address once before it writes it
   * - coupling between bits of one word, beyond a short between
       neighbours
     - a write changes the whole word at once, the solid background gives
       every bit of a word the same value, and the checkerboard gives
       opposite values only to bits whose indices differ in parity
   * - multi-port faults of the register file
     - its read and write ports are never used in one cycle
   * - linked faults
     - March C- detects faults that occur alone, and two faults can mask
       each other

The same holds for each macro kind. The 64-row staging banks and the 128-row
register files are covered over their own depth, because the collars ignore
the addresses above it and keep the order of the rows within an element. The
register file is written only through its write port with every write-mask
bit set and read only through its read port, so a fault that needs both
ports at once, or a write-mask bit that never masks, is not found.

Fault bench
~~~~~~~~~~~

The fault bench (``make mbist-faults``) runs the memory test of revision B's
RTL over AHB-Lite, as the NIC would, with models of the three macros in
which one fault is chosen at run time, and predicts every report from a
reference model of the test. For each macro kind it injects stuck-at 0,
stuck-at 1, a transition fault, the two address-decoder faults above,
inversion and idempotent coupling between two words, and a short between
neighbouring bits of a word, and it runs the test once with no fault. Each
case must report the faulty macro alone in failed, and the first failure's
macro, address, element and background as predicted.

Four-state run
--------------

The bench also runs in the four-state simulator, which compiles and runs it in
about two seconds for each run. That run is a quick check outside sign-off.
On 2026-12-21 all twelve runs passed there on the RTL of commit ef265fa with
the bench as given here.
