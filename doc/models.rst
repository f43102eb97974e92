Credit protocol models
======================

The credit protocol of Peafowl-SMBD is checked by two Murphi models. The
message model holds the SMB Direct credit messages between one client and the
server, with the credit rules applied atomically. The pipeline model holds the
credit unit as built, stages C0 to C3 cycle by cycle with its bank spacing, C2
forwarding, request-table link reads, release queue and release-next path.
Both are explicit-state models in ``model/murphi`` and are run by ``make
model`` (``model/model.mk``) with the Rumur checker, whose C output is compiled
with ``-O2 -mcx16``. Every run writes into ``build/model`` only (``MODEL_BUILD``
on the make command line moves it), and the target fails when the checker or
the C compiler is missing.

A model fails on an assertion or invariant (ownership, data, order) and on its
liveness property, which requires that from every reachable state a state with
all work finished can still be reached. That is the deadlock check. Starvation
under a particular schedule is not checked. Idle fields (empty channel slots,
empty pipeline stages, unused links) are undefined, so states differ only in
live data.

Message model
-------------

``credit_messages.m`` has one connection. The server side follows the credit
rules of the interface manual (section Credit rules) with send credits,
posted, granted and requested. The grant is ``g = min(posted - granted,
requested - granted)``, or 0. A send leaves only with a send credit and parks
when there is none or sends are already parked. A received header adds its
grant and takes one posted buffer and one granted credit. A release check runs
after every received header, after every release and, where enabled, after
every post. A header-only message granting ``g`` above 0 goes out when nothing
is parked, and the response-requested flag asks for one even at ``g`` equal
to 0. The host reposts each consumed buffer.

The client sends only with a credit that it holds and grants from its own
posted receive buffers. It sends its requests and header-only grants in any
order, with or without the response-requested flag, and reposts each consumed
buffer. Both directions are reliable and in order, as on one queue pair.

.. list-table:: Message model constants
   :header-rows: 1

   * - constant
     - value
     - meaning
   * - ``SENDS``
     - 2
     - sends queued at the server
   * - ``CLIENT_MESSAGES``
     - 2
     - client requests
   * - ``SERVER_BUFFERS``, ``CLIENT_BUFFERS``
     - 2, 1 or 2
     - receive buffers, the client's count chosen at the start
   * - ``CREDIT_TARGET``, ``CLIENT_TARGET``
     - 2
     - CreditsRequested of each side (2 covers every buffer, as 255 does)
   * - ``LATE_RULE``
     - true
     - the late change on the server
   * - ``POST_CHECK``
     - true
     - a post starts a release check
   * - ``CLIENT_LATE_RULE``
     - true
     - the client keeps its last credit for a message that grants
   * - ``GRANT_FLOOR``
     - true
     - at the last credit the grant is at least 1 while a posted buffer is ungranted
   * - ``CLIENT_REQUEST_MIN``
     - 2
     - lowest CreditsRequested that the client sends

Both sides start with one send credit, and the server with ``g`` equal to 0,
which is the case of the late change.

The checks are:

- ownership: every credit that the server granted is held by the client or
  travels in a message or grant, exactly once, and the same for the client's
  grants;
- data: no count leaves its range, no message arrives without a posted buffer
  or a granted credit, no side grants beyond its posted buffers, buffers are
  conserved, and under the late rule no send takes the last credit with
  ``g`` equal to 0;
- order: the server's sends leave and arrive in order;
- credit deadlock: both sides at 0 credits with no grant in flight while work
  is left (an invariant, so the run stops at the first such state);
- deadlock: every send and request can still complete.

It leaves out more than one connection, CLOSE, fragmented messages, the
keepalive timer, transport errors, counts above 2, CreditsRequested below 2
except in the runs named for it, and the credit pipeline, whose operations
are atomic here.

The grant floor is exercised only when the client's CreditsRequested is at or
below the credits it already holds. With ``CLIENT_REQUEST_MIN`` 2 the runs with
and without the floor reach the same 7,455 states.

Pipeline model
--------------

``credit_pipeline.m`` steps the credit unit one core clock cycle per rule, as
the unit manual (section Credit unit) describes it and with the timing of
``rtl/credit_unit.sv``. Connection ``c`` is in bank ``c`` modulo ``BANKS``, so
the two connections share bank 0 in one run and use both banks in the other.

C0 takes one operation a cycle by priority (release-next, received header,
POST, send) among those whose bank is free. A bank is busy in the cycle after
it was read and in the cycle of its write-back. Every operation but
release-next needs a free place among the four of the release queue. The row
is read at C0, before that cycle's write-back, and reaches C2 as registered
bank data. C2 replaces it with the newest of the two results produced since
the read (the result register, then the history register) that belongs to the
same connection. C3 updates the entry, decides the outcome (a release of the
head, a header-only message, a direct send, or a link re-read), and registers
the result, which is written to the bank in the next cycle.

A release decided at C3 in cycle T strobes the link read in cycle T+1. The read
sees link writes of cycle T and earlier, and a link write in cycle T+1 is not
seen. The outcome enters the release queue at the end of cycle T+3. A send or
header-only message leaves the queue head when ``send_ready`` is 1, and a
re-read leaves without it. When a chained outcome (release or re-read) leaves,
its release-next is loaded into the single release-next register and enters
C0 from the next cycle, so in cycle T+5 at the earliest. A chained outcome at
the queue head waits while that register is full. Release-next moves the head
to the link, empties the list when the link is none and the tail is the
released send, and otherwise re-reads the link.

The entry holds send credits, posted, granted, the parked and in-flight flags,
head and tail. CreditsRequested is fixed at 2. Received headers grant 1 credit
and are sent only while the client holds a credit. The client starts with 2
credits per connection (posted and granted at 2) and gains the grant of every
message that leaves. There are two sends, given out in order to either
connection, and one POST. ``send_ready`` is free in every cycle.

Every C3 result is compared with a reference that applies the same operations
one at a time in acceptance order, following the credit rules of the interface
manual with one release in flight per connection. The comparison covers the
counts, the flags, head and tail, and the outcome with its send id and grant.
The reference also checks that a release-next carries either none or the next
parked send. A connection with nothing in the pipeline must have a bank row
equal to the reference. Sends must leave on ``send`` once each and in
acceptance order per connection, and the queue must never hold more entries
than it has places reserved. The liveness property requires that every send
can leave and the pipeline, lookups, queue and release-next register can
drain.

.. list-table:: Pipeline model constants
   :header-rows: 1

   * - constant
     - value
     - meaning
   * - ``CONNECTIONS``
     - 2
     - connections 0 and 1
   * - ``BANKS``
     - 2 (1 in ``credit_pipeline_one_bank``)
     - connection ``c`` in bank ``c`` modulo ``BANKS``
   * - ``IDS``
     - 2
     - request ids, used once each
   * - ``POSTS``
     - 1
     - POST operations, count 1
   * - ``CLIENT_CREDITS``
     - 2
     - credits the client holds at the start, per connection
   * - ``QUEUE_DEPTH``
     - 4
     - release queue entries and places
   * - ``FORWARD_DEPTH``
     - 2
     - results forwarded at C2
   * - ``BANK_SPACING``
     - true
     - no read of a bank in the cycle after it was read
   * - ``WRITEBACK_STALL``
     - true
     - no read of a bank in the cycle of its write-back
   * - ``REREAD``
     - true
     - release-next with link none and another tail reads the link again
   * - ``SCHEDULER_STALL``
     - true
     - ``send_ready`` may be 0
   * - ``CHECK_PROGRESS``
     - true
     - the liveness property is checked

A read in the cycle of the bank's write-back is modelled as returning the row
before the write. This matters only in the run without the write-back stall.

The model leaves out AHB commands (OPEN, CLOSE, READ) and with them cancels,
fragments and the fragment bit, the response-requested flag, headers granting
0 or more than 1, CreditsRequested other than 2, the token read, the sweep,
the header skid buffer (one header is offered at a time), counts above 3
(they saturate), request-table bank conflicts and the scheduler beyond
``send_ready``. It has two connections and two sends. Three connections did
not finish within 400 s on four threads (``CONNECTIONS`` 3, run by hand), so
``make model`` runs the two bank layouts instead. The late rule is not in the
pipeline model.

Results
-------

The figures are from one ``make model`` run with four checker threads and
``MODEL_BUILD`` set to a scratch folder. The whole target took 2 min 1 s.
Times are exploration times as the checker prints them.

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - outcome
     - states
     - time
   * - ``credit_messages``
     - as listed
     - pass
     - 7,455
     - under 1 s
   * - ``credit_messages_frozen``
     - ``LATE_RULE`` false
     - credit deadlock, cex_frozen_last_credit
     - 183
     - under 1 s
   * - ``credit_messages_post_unchecked``
     - ``POST_CHECK`` false
     - deadlock, cex_post_unchecked
     - 7,124
     - under 1 s
   * - ``credit_messages_client_last_credit``
     - ``CLIENT_LATE_RULE`` false
     - credit deadlock, cex_client_last_credit
     - 246
     - under 1 s
   * - ``credit_messages_low_request``
     - ``CLIENT_REQUEST_MIN`` 1, ``GRANT_FLOOR`` false
     - deadlock, cex_low_request
     - 19,905
     - 1 s
   * - ``credit_messages_low_request_floor``
     - ``CLIENT_REQUEST_MIN`` 1
     - deadlock, cex_low_request_floor (a miss of the model, see below)
     - 27,340
     - under 1 s
   * - ``credit_pipeline``
     - as listed
     - pass
     - 725,094
     - 20 s
   * - ``credit_pipeline_one_bank``
     - ``BANKS`` 1
     - pass
     - 328,260
     - 8 s
   * - ``credit_pipeline_no_forward``
     - ``FORWARD_DEPTH`` 0
     - posted count differs, cex_no_forward
     - 2,395
     - under 1 s
   * - ``credit_pipeline_short_forward``
     - ``FORWARD_DEPTH`` 1
     - credit count differs, cex_stale_forward
     - 6,057
     - under 1 s
   * - ``credit_pipeline_no_spacing``
     - ``BANK_SPACING`` false
     - posted count differs, cex_back_to_back
     - 1,474
     - under 1 s
   * - ``credit_pipeline_no_writeback_stall``
     - ``WRITEBACK_STALL`` false
     - credit count differs, cex_read_behind_buffer
     - 14,850
     - under 1 s
   * - ``credit_pipeline_no_reread``
     - ``REREAD`` false
     - release flag differs, cex_release_append
     - 311,662
     - 4 s

The expected failures run on one thread, so that their traces are the
shortest, and ``make model`` fails when one of them passes or stops on another
error. The pipeline model's grant check, idle-row invariant, leave-order check
and liveness property were each seen to fail on a copy of the model changed by
hand for the purpose (grant forced to 0, no write-back after a header-only
outcome, a send pushed ahead of the queue head, release-next of id 1 never
taken). The queue-place invariant, the queue overflow assertion and the
release-next assertions have not been seen to fail. The message model's checks
were seen to fail as recorded with its earlier version.

Three runs were made by hand on copies of the models.

.. list-table::
   :header-rows: 1

   * - model
     - settings
     - outcome
     - states
   * - messages, one thread
     - ``GRANT_FLOOR`` false, ``CLIENT_REQUEST_MIN`` 2
     - pass
     - 7,455
   * - messages, one thread
     - floor on sends only (header-only messages changed by hand to take
       the unfloored grant), ``CLIENT_REQUEST_MIN`` 1
     - deadlock
     - 24,213
   * - pipeline, four threads
     - ``CONNECTIONS`` 3
     - stopped unfinished after 400 s
     - not reported

Findings on the built credit unit
---------------------------------

The built pipeline passes both pipeline runs. These behaviours of
``rtl/credit_unit.sv`` were not stated in the unit manual (section Credit unit)
and were modelled as the RTL has them. The unit manual and the interface
manual's table of meeting requests now state them.

#. When the highest-priority operation waits for its bank, C0 takes the next
   one in priority order whose bank is free. The interface manual (section
   Credit rules) says that the others wait. Because a connection lives in one
   bank, only operations of different connections are reordered.
#. The release lookup is one cycle later than the unit manual states. The link
   read is strobed in the cycle after C3, the outcome enters the release queue
   three cycles after C3, and the send can leave four cycles after C3 at the
   earliest, not two. Release-next reaches C0 five cycles after C3 at the
   earliest.
#. There is one release-next register. A chained outcome (a release or
   re-read) at the head of the release queue waits while it is full, and every
   later entry, header-only messages of other connections included, waits
   behind it. ``send_valid`` can therefore drop while the queue holds a send.

Decisions for the specification
-------------------------------

These rules were needed for the models to pass, or were chosen where the
interface manual left a choice. Each belongs in the interface manual or the
plan.

#. Under the late change, a header-only message that answers the
   response-requested flag with ``g`` equal to 0 needs two send credits. This
   is the late rule itself applied to header-only messages. With one credit
   the flag is not kept, and the next message that grants answers it. The
   frozen RTL evaluates the flag once at the header's C3 and stores nothing
   for it.
#. Under the late change, when the server holds one send credit and posted is
   above granted, the grant is at least 1 even where the client's
   CreditsRequested is already covered. Without it a client that requests no
   more than it holds leaves ``g`` at 0, and the last credit is never spent
   (cex_low_request). [MS-SMBD] (SMB2 Remote Direct Memory Access Transport
   Protocol) section 3.1.5.9 grants in the same case. The floor applies to
   every message that takes the last credit, header-only messages included.
   With the floor on sends only the model deadlocks with the server at one
   credit, posted 2, granted 1 and CreditsRequested 1, and the client at one
   credit with its only buffer granted. After a floored grant, granted is the
   old count plus 1. It is not ``min(posted, requested)``, which the frozen RTL
   writes when it grants. With the floor, a grant at one credit is possible
   exactly when posted is above granted, so the late condition is two or more
   credits, or one credit and posted above granted, both after the
   operation's own update.
#. Freedom from deadlock holds only for a client that keeps its own last
   credit for a message that grants ([MS-SMBD] section 3.1.5.1) and posts a
   receive when it has nothing left to grant (section 3.1.5.9). The server
   cannot prevent cex_client_last_credit, and the integration notes must state
   the assumption.
#. A POST starts a release check. Without it the late change deadlocks
   (cex_post_unchecked, design review finding R5). The frozen RTL checks for a
   release after every operation, POST included.
#. A send's link is written to itself when its request entry is allocated, so
   an append at C3 writes only the old tail's link. A release-next whose link
   is none while the tail is another send does not move the head. It reads
   the link again and comes back to C0, and the release stays in flight
   (cex_release_append). A request-table read and write of one link in the
   same cycle return the old value, which the re-read covers.
#. While a release is in flight, head stays at the released send until
   release-next moves it, and the parked flag stays set. CONN_ENTRY reads show
   this state.
#. A bank is read at most every other cycle and never in the cycle of its
   write-back, so every result that a row read can miss is one of the two
   results before it at C2. Each of the three parts is needed
   (cex_back_to_back, cex_read_behind_buffer, cex_stale_forward,
   cex_no_forward).

Counterexamples
---------------

Each counterexample is a testbench case. In the message model counts are given
as server and client send credits. In the pipeline model cycle 0 is the cycle
in which the first operation is at C0 with the pipeline idle, all operations
are on connection 0 in bank 0, and the entry starts at send credits 0, posted
2 and granted 2.

cex_frozen_last_credit
  Frozen rule. Both sides hold one credit and the server has nothing to grant
  (posted 1, granted 1). Send S0 leaves on the server's last credit with a
  grant of 0. The client sends a request granting 1 on its last credit. The
  server, at 1 credit with posted and granted at 0, sends S1 on its last
  credit with a grant of 0. Both sides are at 0 credits with no grant in
  flight and a client request left. Expected with the late change: S0 waits
  at one credit until the host posts a buffer, and then leaves with a grant
  of 1.

cex_post_unchecked
  Late change without the post check. Both sides hold one credit and the
  server has no buffer posted beyond its grants. The client grants 1 with the
  flag on its last credit. The server, at 2 credits, answers with a header-only
  message of ``g`` equal to 0 and keeps 1. S0 and S1 park, because the last
  credit needs a grant. The host posts one buffer, which would give ``g``
  equal to 1, but nothing checks the connection. Expected: the post releases
  S0 with a grant of 1.

cex_client_last_credit
  Late change with a client that ignores its own last-credit rule, one client
  buffer. The host posts a buffer and S0 leaves on the server's last credit
  with a grant of 1. The client sends a request with a grant of 0 on its last
  credit, receives S0 (1 credit) and sends its second request with a grant of
  0 on that credit. Both sides are at 0 with S1 still to send. This is a
  client fault. The testbench must use a conforming client, and can use this
  case to check that the server stays consistent and sends nothing without
  credit.

cex_low_request
  Late change without the grant floor, a client with one receive buffer and
  CreditsRequested 1. S0 leaves on the server's last credit with a grant of 1.
  After one more exchange the client holds 1 credit, has granted its only
  buffer, and requests 1. The server holds 1 credit, and ``g`` is 0 however
  many buffers the host posts, so S1 parks for good. Expected with the floor:
  S1 leaves with a grant of 1.

cex_low_request_floor
  Listed miss of the model. With the floor and CreditsRequested 1, the client
  ends with 1 credit, both its buffers posted and granted and a request still
  to send, while the server holds 2 credits and ``g`` is 0 because the client
  asked for no more. The client is the stuck party. A conforming client posts
  another receive ([MS-SMBD] section 3.1.5.9), which the model's fixed buffer
  count does not allow, so this run does not show a fault of the server.

cex_no_forward
  C2 forwarding removed. A header enters C0 in cycle 0 and a POST in cycle 2,
  the earliest that the bank allows. The POST's row is read before the
  header's write-back in cycle 4. Expected at the POST's C3 in cycle 5: credits
  1, posted 2 and granted 1, so a header-only message grants 1 and leaves the
  entry at credits 0, posted 2 and granted 2. Without the forward the header
  is lost.

cex_stale_forward
  Only the newest result forwarded. Headers enter C0 in cycles 0 and 3. At the
  second header's C2 in cycle 5 the first header's result is in the history
  register. Expected after the second C3: credits 2, posted 0, granted 0.

cex_back_to_back
  Bank spacing removed. A header enters C0 in cycle 0 and a POST in cycle 1.
  The POST's C2 in cycle 3 comes before the header's result exists. The built
  unit takes the POST in cycle 2, and the case checks that it still sees the
  header.

cex_read_behind_buffer
  Write-back stall removed. A header enters C0 in cycle 0, its write-back is in
  cycle 4, and a second header is read in cycle 4. At its C2 in cycle 6
  neither forward register holds the first result. The built unit takes the
  second header in cycle 5. Expected after it: credits 2, posted 0, granted 0.

cex_release_append
  Re-read removed. Send 0 enters C0 in cycle 0 and parks at C3 in cycle 3. A
  header enters C0 in cycle 2 and releases send 0 at C3 in cycle 5, and the
  link read in cycle 6 returns none. Send 1, offered from cycle 1, enters C0
  in cycle 5 and is appended at C3 in cycle 8, so the link is written in cycle
  9. Send 0 leaves in cycle 9, release-next enters C0 in cycle 10 carrying
  none and reaches C3 in cycle 13 with tail 1. Expected: the link is read
  again, release-next comes back with link 1, and send 1 stays parked until
  the next header. Without the re-read send 1 is dropped from the list.
