Peafowl-SMBD verification
=========================

The block is verified at its ports by one self-checking testbench,
``tb/tb_peafowl_smbd.sv``, against the transaction-level reference model in
``model/smbd_model_pkg.sv``. Both are written from the interface manual
(Peafowl-SMBD interface) alone: the bench reads no signal inside ``dut``, sets
no parameter and uses the top as it stands (``READ_SLOTS`` 32). Sign-off builds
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
       back with each completion, answers completions with a random ready
   * - storage source
     - ``stor_*``
     - sends one item for each READ and SEND in request order, rejected ones
       included, payload beats packed from lane 0 and body beats with
       ``tuser`` 1, items of no bytes as one empty beat
   * - transport
     - ``xport_wr_*``, ``xport_push_*``, ``xport_cpl_*``, ``xport_idle``
     - two work-request queues of 8 entries, an entry freed 2 to 20 cycles
       after its push data (queue 0) or 4 to 30 cycles after it arrives
       (queue 1) and returned by one ``xport_wr_credit`` pulse; push data
       taken with a random ready; a completion for every signalled work
       request after a round trip measured from the last push beat (sends) or
       from the work request (RDMA reads); ``xport_idle`` 1 when it holds no
       entry or completion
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
request and completion, keeps ``xport_idle`` at 0 for a set time after the
release, and restarts each queue with 8 credits. The model forgets every
outstanding request and marks every connection closed.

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
   * - host completions
     - one for each READ, WRITE, SEND and rejected request, none for another;
       tag, kind, status and request id, reserved bits 0; a READ only after
       its response completed, a SEND after its send completed, a WRITE only
       after every RDMA read of it completed; a request id never held by two
       requests; never withdrawn or changed before it is taken
   * - transport completions
     - each judged in flight or stale by the model, which counts the stale
       ones for STALE_CPL
   * - registers
     - ID, STATUS, CREDIT_TARGET, CONN_SELECT, CONN_CREDITS; STALE_CPL,
       REJECTED and PUSH_BEATS against the model at quiet points; every open
       or closed connection's entry captured by CONN_CMD READ against the
       model when the port is quiet, including that no connection is left
       with a send credit and a grant above 0; STATUS[1] 0 after each CONN_CMD;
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
check of 2026-12-21 on the RTL as it stood at 14:33 that day. The runs that
fail are listed in tb/pending with their causes.

.. list-table::
   :header-rows: 1

   * - run
     - covers
     - finding or case
     - result
   * - ``test=workload``
     - 30,000 cycles of mixed traffic on 16 connections (80% READ, mostly
       4 KiB, some 512 B to 64 KiB in up to 4 descriptors; 15% WRITE; 5% SEND),
       5 us round trip, random push ready, grants from the client; one more
       connection held at zero send credits with 8 READ responses parked until
       the end
     - R2
     - passes (239.9 Gb/s)
   * - ``test=grant_latency``
     - a parked send (SEND without and with a body, READ response) on five
       connections in both credit banks, released by one header; from the
       cycle the header beat is taken to beat 0 of the send's work request at
       most 12 cycles, by an immediate assertion
     - grant budget
     - passes, every grant within 9 cycles
   * - ``test=backpressure +seed=1``, ``+seed=2``
     - random valid gaps on ``smb_req``, ``stor``, ``xport_hdr``, ``xport_cpl``;
       random ready on ``host_cpl`` and ``xport_push``; queue credits withheld
       for 100 to 600 cycles at a time; half the connections start with a
       parked send; quick answers to header-only messages
     - backpressure
     - seed 1 fails: a connection is left with a send credit and a grant
       above 0 but no header-only message; seed 2 passes
   * - ``test=core_reset``
     - core reset in mid-traffic; AHB to core registers during the reset and
       the sweep ends in ERROR, ID and STATUS are served; a request and a
       header offered from the release and taken in the first cycle their
       ports open; a stale completion after the sweep; core registers at
       their reset values and every connection closed; traffic again
     - R8
     - fails: a connection is left with a send credit and a grant above 0 but
       no header-only message
   * - ``test=fabric_reset``
     - ``hresetn`` during a core-register transfer in mid-traffic, a fabric
       write in the first cycle after release; a second reset with a
       core-register write in the first cycle; fabric registers back to reset
       values, CREDIT_TARGET kept
     - R9
     - passes
   * - ``test=errors``
     - READ and WRITE with 5 and 7 descriptors, READ with none, SEND and POST
       with descriptors, unknown kinds, body length above 96; send completion
       errors for a SEND and a READ, an RDMA write error, an RDMA read error
       and a wrong byte count; six stale completions; AHB size, alignment and
       map errors, writes to read-only registers
     - errors
     - fails: rejected requests of unknown kind set reserved completion bits;
       an RDMA write error for the READ holding request id 0 is counted as
       stale, and the READ completes with status 0
   * - ``test=credits``
     - grant of 3 with 3 parked; two grants one cycle apart; a new send while
       sends are parked with the grant 0 to 5 cycles before it; headers to
       connections 0, 2, 4, 6, 8 on consecutive cycles, then POSTs, then more
       headers; sends 1 to 4 cycles apart with one credit; a POST and a header
       -6 to 6 cycles apart, with and without a header-only message; the
       response-requested flag with grant 0; a new CREDIT_TARGET
     - R1, R3, R4
     - passes
   * - ``test=outstanding``
     - 16 parked sends and 240 READs waiting for completions, then a POST that
       must be taken within 100 cycles; 40 WRITEs of two descriptors over the
       32 read slots with a 0.8 to 2.5 us round trip
     - R6, R7
     - passes
   * - ``test=reset_reads``
     - core reset with RDMA reads in flight while the transport keeps
       ``xport_idle`` at 0 for 600 cycles; an old read completion after the
       reset is dropped and counted; new WRITEs reuse the slots and complete
       only after their own reads
     - R8, second review (b)
     - passes
   * - ``test=messages``
     - a send staged while a release of its connection is in flight (14
       offsets, grants of 1 and 2); CLOSE of a connection with 32 parked
       sends, which complete with status 3 and free the send slots for a READ
       on another connection; messages of 250 and 300 bytes in consecutive
       SENDs with RemainingDataLength, the second released one fragment per
       grant
     - second review (a), (c), (e)
     - passes
   * - ``test=segments``
     - READ of 1,000 and 3,096 bytes (the second write's first beat has
       ``tkeep`` 0xFFFFFF00); a rejected READ of five descriptors and a
       rejected SEND, each followed by a good one; empty descriptors, 4 KiB
       cuts inside descriptors, body lengths 0, 1, 32, 33, 96; WRITE with
       empty descriptors; RemainingDataLength 131,071 and above; 40 random
       READs
     - second review (d), (f)
     - fails: a SEND with RemainingDataLength 131,071 is rejected

Sixteen more seeds of ``test=backpressure`` (3 to 18) were run on the same
build outside sign-off. Seeds 6, 8, 9, 14 and 15 fail in the same way as seed 1,
on one or two connections each, and the other eleven pass.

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

On 2026-12-21 ``test=workload`` gave these figures, at a 1.0 ns period:

.. list-table::
   :header-rows: 1

   * - RTL
     - push_gbps
     - pull_gbps
     - window
   * - as of 13:59
     - 239.1
     - 76.3
     - 29,479 cycles
   * - as of 14:25
     - 186.0
     - 81.5
     - 29,833 cycles
   * - as of 14:33
     - 239.9
     - 82.8
     - 30,069 cycles

The workload's stimulus and seed were the same for all three, so the changes
follow the RTL. The second figure missed the target. Its cause was not traced
before the third build, which meets it.

Limits
------

These are not checked by the bench:

- the alternation of queue 1 and queue 0 when both have work requests ready,
  because readiness is not visible at the ports;
- the moment at which a header-only message must leave. The rule that a
  connection is never left with a send credit, a grant above 0 and no parked
  send is checked only at quiet points, from the captured entries;
- the grant carried by each message is checked against every order of the
  headers and POSTs taken before its work request, not against the one order
  the credit unit used;
- a returned queue credit counts for work requests sampled two edges after
  its pulse is driven, which is one cycle earlier than a block with registered
  inputs and outputs can spend it;
- ``stor_*`` is not offered before a request is taken, so the storage port's
  first open cycle after a core reset carries no transfer;
- a READ on a closed connection, a CLOSE racing a send, and saturation of the
  16-bit counts are not exercised;
- ``scan_out`` is not checked, because the chains are stitched in the layout.

The manual does not say how a WRITE whose descriptors are all of length 0
completes. The bench expects one RDMA read of length 0 for it, from the first
descriptor, so that the WRITE completes by the rule for its last RDMA read, as
the RTL does. A zero-length descriptor among others gives no RDMA read or
write.

Four-state run
--------------

The bench also runs in the four-state simulator, which compiles and runs it in
about two seconds for each run. That run is a quick check outside sign-off.

On 2026-12-21 all twelve runs were also run in four states on the RTL as of
14:33. ``test=errors`` and ``test=segments`` fail there as in the two-state
runs, and the other ten pass, ``test=core_reset`` and
``test=backpressure +seed=1`` included. On the RTL as of 14:25 the four-state
runs had also shown the credit unit's own assertions on its queue counts
failing while traffic ran, with ``xport_wr_valid`` unknown after them, and
bits 127 to 83 of a captured entry at high impedance. Neither shows on the
later RTL.
