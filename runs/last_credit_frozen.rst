Last-credit case on the frozen RTL
==================================

The late change of the credit rule keeps the last send credit for a message
that grants credits. Its bench patch (``eco/credit_rule_bench.patch``) adds
``test=last_credit`` and gives the model the late rule. This run applies the
bench patch alone to a copy of the tree, whose RTL is that of commit ef265fa
with the credit unit as frozen, and runs the bench in sign-off's bench check
(``--only bench``, Verilator) on 2026-12-21. The
four-state simulator gave the same two errors at the same cycles, and its
``+trace`` output is quoted below.

The case starts from the state of the message model's frozen-rule
counterexample (Credit protocol models, run ``credit_messages_frozen``).
Connection 21 is opened with 2 send credits and requested 2, and a POST of one
buffer makes a header-only message that grants 1. The block then holds one
credit with posted and granted both 1, and the client holds one credit.

Result
------

::

   fail run/test=last_credit: BENCH FAIL: cycle 601: conn 21 message 1 grant 0 fits no order:
     with all 0 headers and 1 posts send credits 1 posted 1 granted 1 requested 2
     grant none, no message may leave; ...
   BENCH FAIL: cycle 6431: credit deadlock on conn 21: 1 of 3 SENDs still waiting 4000 cycles
     after the last POST; block send credits 0 posted 3 granted 0 parked 1, client credits 0
     with 1 answers owed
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
parked, and the bench's bounded wait ends the run at cycle 6431.

With the RTL patch applied as well, each SEND waits at the last credit until
the next POST lifts posted above granted, and then leaves granting 1.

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
   * - run
     - fails (2 errors)
     - passes

Not covered
-----------

The same run on the frozen RTL also fails eight of the other twelve runs
(``workload``, both ``backpressure`` seeds, ``core_reset``, ``fabric_reset``,
``credits``, ``outstanding`` and ``messages``). Each first error is the
model's grant check on a message that took the last credit with grant 0,
which the late rule forbids. They show the rule change, not a deadlock, and
are not analysed further here. The coverage and mutant checks were not run
with the patch.
