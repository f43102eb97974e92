Last-credit case on the frozen RTL
==================================

The late change of the credit rule keeps the last send credit for a message
that grants credits. Its bench patch gives the model the late rule and adds
the last-credit case as the first phase of ``test=credits``. The case has no
run of its own, because the design check of sign-off allows at most 12 bench
runs. This run applies the bench patch alone to a copy of the tree at commit
bff94ff, so the credit unit is as frozen (the RTL has not changed since commit
ef265fa). The copy was run through sign-off's design and bench checks
(``--only design,bench``, Verilator) on 2026-12-21. The four-state simulator
gave the same two errors at the same cycles, and its ``+trace`` output is
quoted below.

The case starts from the state of the message model's frozen-rule
counterexample (Credit protocol models, run ``credit_messages_frozen``).
Connection 21 is opened with 2 send credits and requested 2, and a POST of one
buffer makes a header-only message that grants 1. The block then holds one
credit with posted and granted both 1, and the client holds one credit.

The case runs before the other cases of ``test=credits`` because they fail
under the frozen rule as well. In the four-state simulator they reach the
bench's limit of 30 errors at cycle 8105, which would end the run before a
last phase could start.

Result
------

The design check passes all 14 of its items, and its run count reads
``12 runs (at most 12)``. The bench check passes 8 of its 16 items. The run
carrying the case fails as follows (sign-off's line, then the run's log).

::

   fail run/test=credits: BENCH FAIL: cycle 601: conn 21 message 1 grant 0 fits no order:
     with all 0 headers and 1 posts send credits 1 posted 1 granted 1 requested 2
     grant none, no message may leave; ...
   BENCH FAIL: cycle 6431: credit deadlock on conn 21: 1 of 3 SENDs still waiting 4000 cycles
     after the last POST; block send credits 0 posted 3 granted 0 parked 1, client credits 0
     with 1 answers owed
   FIGURE cycles 6431
   BENCH FAIL: 2 errors

The trace of the four-state run:

::

   573 request tag 0x2 kind 2 conn 21 id -1 desc 0 body 40
   574 request tag 0x3 kind 2 conn 21 id -1 desc 0 body 20
   595 wr q0 op 2 sig 1 id 0 slot 0 conn 21 roff 0x0 token 0x0 len 72 reqoff 0 tag 0x2
   633 header 0x0000001500010002
   643 wr q0 op 2 sig 1 id 1 slot 0 conn 21 roff 0x0 token 0x0 len 52 reqoff 0 tag 0x3
   1172 request tag 0x4 kind 3 conn 21 id -1 desc 0 body 0
   1772 request tag 0x5 kind 3 conn 21 id -1 desc 0 body 0
   1872 request tag 0x6 kind 2 conn 21 id -1 desc 0 body 0
   2372 request tag 0x7 kind 3 conn 21 id -1 desc 0 body 0

Cause
-----

The first SEND (tag 0x2) reaches the credit unit with one credit and nothing
to grant, and the frozen rule lets it leave on that credit with grant 0 (work
request at cycle 595). The model, which follows the late rule, fails it when
its header is checked at cycle 601. The client answers it at cycle 633 with
its own last credit, granting 1 and requesting 2. That header takes posted and
granted to 0, so the second SEND (tag 0x3), parked until then, leaves on the
returned credit with grant 0 at cycle 643. Both sides now hold no credit. The
client owes an answer that it cannot send, and the three POSTs raise posted to
3 without any message that could carry a grant. The third SEND (tag 0x6) stays
parked, and the bounded wait ends the run at cycle 6431.

With the RTL patch applied as well, each SEND waits at the last credit until
the next POST lifts posted above granted, and then leaves granting 1. The
case then closes connection 21 and ``test=credits`` goes on with its other
cases, which end at cycle 33523.

.. list-table::
   :header-rows: 1

   * - item
     - frozen RTL
     - with the RTL patch
   * - SEND tag 0x2
     - leaves at cycle 595, grant 0
     - parked, leaves at cycle 1184 after the first POST, grant 1
   * - SEND tag 0x3
     - leaves at cycle 643 on the client's returned credit, grant 0
     - leaves at cycle 1784 after the second POST, grant 1
   * - SEND tag 0x6
     - parked until the end
     - leaves at cycle 2384 after the third POST, grant 1
   * - end state of connection 21
     - block 0 credits, posted 3, granted 0, one send parked; client 0
       credits with one answer owed
     - block 1 credit, posted 1, granted 1; client 1 credit
   * - ``test=credits``
     - fails (2 errors) and ends at the deadlock
     - passes

Not covered
-----------

On the frozen RTL the run ends at the deadlock, so the other cases of
``test=credits`` are not run there. The same copy also fails seven of the
other eleven runs (``workload``, both ``backpressure`` seeds, ``core_reset``,
``fabric_reset``, ``outstanding`` and ``messages``). Each first error is the
model's grant check on a message that took the last credit with grant 0,
which the late rule forbids. They show the rule change, not a deadlock, and
are not analysed further here.

The case can no longer be run alone, since the bench has no
``test=last_credit``. A deadlock in the case ends the whole run, so on any RTL
that fails it the later cases of ``test=credits`` give no result. The coverage
and mutant checks were not run with the patch.
