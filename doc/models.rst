Credit protocol models
======================

The credit protocol of Peafowl-SMBD is checked by two Murphi models before the
credit unit's RTL is written. The message model holds the SMB Direct credit
messages between one client and the server. The pipeline model holds the
credit unit's stages C0 to C3 cycle by cycle, with its banks, write-back
buffers, forwarding and release path. Both are explicit-state models in
``model/murphi`` and are run by ``make model`` (``model/model.mk``) with the
Rumur checker, whose C output is compiled with ``-O2 -mcx16``. Every run writes
into ``build/model`` only, and the target fails when the checker or the C
compiler is missing.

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
- deadlock: every send and request can still complete.

It leaves out more than one connection, CLOSE, fragmented messages, the
keepalive timer, transport errors, counts above 2, CreditsRequested below 2
except in the runs named for it, and the credit pipeline, whose operations
are atomic here.

Pipeline model
--------------

``credit_pipeline.m`` steps the credit unit one core clock cycle per rule.
Connections 0 and 2 are in bank 0 and connection 1 is in bank 1. Each bank is
single-port and has a one-entry write-back buffer that retires in a cycle in
which its bank is not read. C0 takes one operation a cycle by fixed priority
(release-next, received header, POST, send) and issues no read to a bank whose
buffer is full. The row read at C0 reaches C3 as registered bank data. C3
forwards from the last three C3 results, newest first, and then from the
bank's buffer, updates the entry and queues the result for write-back.

The entry holds send credits, a posted count, the parked flag, the release
flag, head and tail. A send's link in the request table points at itself,
meaning none, from its allocation on. A send that finds parked sends or a
release in flight is appended at C3 by one request-table write (link of the
old tail). When an operation leaves credit and parked sends and no release is
in flight, C3 takes a credit, hands the head to the scheduler and marks a
release in flight. The head's link is read in the next two cycles, and the
release-next operation is ready at C0 in the third. At its C3 the head moves to
the link, or the list empties when the link is none and the tail is the
released send. When the link is none but the tail is another send, the link is
read again and release-next comes back without changing the entry. A
request-table read in the cycle of a write to the same link returns the old
value.

Inputs are offered at any cycle and held until C0 takes them: received
headers granting one credit, one POST and the sends, whose ids are given out
in order to any connection. A connection's grants run at most one ahead of its
sends, so that every send can be released in the end.

Every C3 result is compared with a reference model that applies the same
operations one at a time in acceptance order (credits, posted count, release
flag, parked list, head and tail). A send handed to the scheduler must be
accepted and not yet released, and must be the next of its connection in
acceptance order. The liveness property requires that every send can be
released and the pipeline and release path can drain.

.. list-table:: Pipeline model constants
   :header-rows: 1

   * - constant
     - value
     - meaning
   * - ``CONNECTIONS``
     - 3
     - connections 0 and 2 in bank 0, 1 in bank 1
   * - ``IDS``
     - 2
     - request ids, used once each
   * - ``POSTS``
     - 1
     - POST operations
   * - ``REREAD``
     - true
     - release-next with an empty link and another tail reads the link again
   * - ``FULL_STALL``
     - true
     - C0 issues no read to a bank whose buffer is full
   * - ``FORWARD_DEPTH``
     - 3
     - C3 results forwarded
   * - ``BUFFER_FORWARD``
     - true
     - C3 also forwards from the bank's buffer
   * - ``CHECK_PROGRESS``
     - true
     - the liveness property is checked

It leaves out AHB commands (OPEN, CLOSE, READ), header-only grant messages, the
late rule and the grant computation, the posted, granted and requested
arithmetic beyond one posted count, grants above 1, closed connections,
request-table bank conflicts, and the scheduler. With three request ids the
run takes 234 s and 6.2 GB, so ``make model`` runs two. Three ids were run once
by hand without the liveness property (below).

Results
-------

The figures are from one ``make model`` run with four checker threads, and two
runs by hand with the same files and settings, marked as such.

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
     - deadlock, cex_frozen_last_credit
     - 10,686
     - under 1 s
   * - ``credit_messages_post_unchecked``
     - ``POST_CHECK`` false
     - deadlock, cex_post_unchecked
     - 7,124
     - under 1 s
   * - ``credit_messages_client_last_credit``
     - ``CLIENT_LATE_RULE`` false
     - deadlock, cex_client_last_credit
     - 10,953
     - under 1 s
   * - ``credit_messages_low_request``
     - ``CLIENT_REQUEST_MIN`` 1, ``GRANT_FLOOR`` false
     - deadlock, cex_low_request
     - 19,905
     - under 1 s
   * - ``credit_messages_low_request_floor``
     - ``CLIENT_REQUEST_MIN`` 1
     - deadlock, cex_low_request_floor (a miss of the model, see below)
     - 27,340
     - under 1 s
   * - ``credit_pipeline``
     - as listed
     - pass
     - 6,120,505
     - 91 s
   * - ``credit_pipeline_no_reread``
     - ``REREAD`` false
     - parked flag differs, cex_release_append
     - 1,750,099
     - 11 s
   * - ``credit_pipeline_no_stall``
     - ``FULL_STALL`` false
     - credit count differs, cex_read_behind_buffer
     - 113,576
     - under 1 s
   * - ``credit_pipeline_short_forward``
     - ``FORWARD_DEPTH`` 2
     - credit count differs, cex_stale_forward
     - 39,730
     - under 1 s
   * - pipeline, by hand
     - ``IDS`` 3, ``CHECK_PROGRESS`` false
     - pass
     - 81,121,636
     - 234 s
   * - pipeline, by hand
     - ``BUFFER_FORWARD`` false
     - pass
     - 6,120,505
     - 76 s

The whole target took 2 min 34 s. The expected failures run on one thread, so
that their traces are the shortest, and ``make model`` fails when one of them
passes or stops on another error. Every assertion, invariant and liveness
property was seen to fail at least once, either in the runs above or on a
model changed by hand for the purpose (a grant not added to granted, the last
parked send released first, a release-next that leaves the head in place).

Decisions for the specification
-------------------------------

These rules were needed for the models to pass, or were chosen where the
interface manual left a choice. Each belongs in the interface manual or the
plan.

#. Under the late change, a header-only message that answers the
   response-requested flag with ``g`` equal to 0 needs two send credits. With
   one credit the flag is not kept, and the next message that grants answers
   it. Otherwise the answer spends the last credit on a message that grants
   nothing, which is the start of cex_frozen_last_credit.
#. Under the late change, when the server holds one send credit and posted is
   above granted, the grant is at least 1 even where the client's
   CreditsRequested is already covered. Without it a client that requests no
   more than it holds leaves ``g`` at 0, and the last credit is never spent
   (cex_low_request). [MS-SMBD] (SMB2 Remote Direct Memory Access Transport
   Protocol) section 3.1.5.9 grants in the same case.
#. Freedom from deadlock holds only for a client that keeps its own last
   credit for a message that grants ([MS-SMBD] section 3.1.5.1) and posts a
   receive when it has nothing left to grant (section 3.1.5.9). The server
   cannot prevent cex_client_last_credit, and the integration notes must state
   the assumption.
#. A POST starts a release check, as the plan has it. Without it the late
   change deadlocks (cex_post_unchecked, design review finding R5).
#. A send's link is written to itself when its request entry is allocated, so
   an append at C3 writes only the old tail's link. A release-next whose link
   is none while the tail is another send does not move the head. It reads
   the link again and comes back to C0, and the release stays in flight
   (cex_release_append). A request-table read and write of one link in the
   same cycle return the old value, which the re-read covers.
#. While a release is in flight, head stays at the released send until
   release-next moves it, and the parked flag stays set. CONN_ENTRY reads show
   this state.
#. When the highest-priority operation at C0 is held because its bank's buffer
   is full, C0 takes the next one in priority order for the other bank. This
   reorders only operations of different connections, because a connection
   lives in one bank.
#. The full-buffer stall makes the forward from the bank's buffer redundant. A
   read is issued only while the buffer is empty, so every result missing from
   the row is among the next three C3 results. The run without it passed with
   the same state count. The plan may drop the buffer from the C3 forward
   multiplexer, which shortens the one-cycle credit loop, provided that the
   RTL asserts that no read is issued to a bank with a full buffer.

Counterexamples
---------------

Each counterexample is a testbench case. Cycles count from the first
operation's cycle at C0, and counts are given as server and client send
credits.

cex_frozen_last_credit
  Frozen rule. Both sides hold one credit. The host posts a buffer and send S0
  leaves with a grant of 1, leaving the server at 0. The client sends a request
  with the response-requested flag and a grant of 1 on its last credit. The
  server, now at 1 credit with ``g`` equal to 0, answers the flag with a
  header-only message on its last credit. The client receives S0 (1 credit),
  reposts, and sends its second request with the flag and a grant of 1. The
  server answers again with ``g`` equal to 0. Both sides end at 0 credits with
  S1 still to send. Expected with the late change: the answers wait, and S1
  and both requests complete.

cex_post_unchecked
  Late change without the post check. Both sides hold one credit and the
  server has no buffer posted beyond its grants. The client grants 1 with the
  flag on its last credit. The server, at 2 credits, answers with a header-only
  message of ``g`` equal to 0 and keeps 1. S0 and S1 park, because the last
  credit needs a grant. The host posts one buffer, which would give ``g``
  equal to 1, but nothing checks the connection. Expected: the post releases
  S0 with a grant of 1.

cex_client_last_credit
  Late change with a client that ignores its own last-credit rule. The client
  grants 1 with the flag on its last credit. The server answers with ``g``
  equal to 0 (1 credit left), the host posts two buffers and the server grants
  2 on its last credit. S0 and S1 park at 0 credits. The client sends its two
  requests with grants of 0, the second on its last credit. Both sides are at
  0. This is a client fault. The testbench must use a conforming client, and
  can use this case to check that the server stays consistent and sends
  nothing without credit.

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

cex_release_append
  Re-read removed. Connection 0 has no send credit. Send X enters C0 in cycle
  0, a header granting 1 in cycle 1, and send Y in cycle 2. X parks at C3 in
  cycle 3 (head and tail X). The header's C3 in cycle 4 releases X and marks a
  release in flight. X's link is read in cycles 5 and 6. Y appends at C3 in
  cycle 5 (link of X becomes Y, tail Y), in the cycle of the link read, which
  returns the old value. Release-next enters C0 in cycle 7 carrying none and
  reaches C3 in cycle 10, where the list is taken as empty and Y is lost.
  Expected: release-next reads X's link again, re-enters C0 and moves the head
  to Y, which leaves when credit arrives. The case with the grant in cycle 0,
  X released in cycle 3, Y entering C0 in cycle 3 and release-next in cycle 6
  is covered by the same run.

cex_read_behind_buffer
  Full-buffer stall removed. A header for connection 0 enters C0 in cycle 0
  and its result enters bank 0's buffer at the end of cycle 3. A POST for
  connection 0 enters C0 in cycle 4 and reads bank 0 while the buffer is full,
  so the buffer cannot retire and the row read lacks the header's credit. The
  buffer retires in cycle 5. At the POST's C3 in cycle 7 neither the last three
  results nor the buffer hold the header's result, and the write-back loses
  the credit. Expected: the POST waits one cycle and sees the credit.

cex_stale_forward
  Forwarding cut to the last two results. A header for connection 0 enters C0
  in cycle 0 and a POST for connection 0 in cycle 3. The POST's row is read
  before the header's result is written, the result retires from the buffer in
  cycle 4, and at the POST's C3 in cycle 6 it is three results back. The credit
  is lost (design review finding R4). Expected: the POST forwards from the
  third result.
