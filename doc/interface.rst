Peafowl-SMBD interface
======================

Peafowl-SMBD is the server side of SMB Direct for one 200 Gb/s port. This
manual gives every port, transfer format and register that is visible from
outside the block, with the outcome wherever two requests can meet on one
address or resource. The plan (doc/plan.rst) gives the internal structure.

All multi-byte fields are little-endian. Byte ``i`` of a data bus is bits
``8*i+7`` to ``8*i``. A field written as ``[a:b]`` is a bit range of the
beat. Reserved fields are driven 0 on outputs and ignored on inputs.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     - south
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - south
     - async
     - core reset, active low, released through a synchronizer
   * - ``hclk``
     - in
     - 1
     - south
     -
     - AHB-Lite clock, 500 MHz, asynchronous to ``core_clk``
   * - ``hresetn``
     - in
     - 1
     - south
     - ``hclk``
     - AHB-Lite reset, active low, synchronous
   * - ``scan_en``
     - in
     - 1
     - south
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - south
     - ``core_clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - ``core_clk``
     - scan chain outputs
   * - ``smb_req_valid``, ``smb_req_ready``, ``smb_req_last``
     - in, out, in
     - 1
     - west
     - ``core_clk``
     - request handshake, ``last`` on the final beat of a request
   * - ``smb_req_data``
     - in
     - 128
     - west
     - ``core_clk``
     - request beats
   * - ``stor_tvalid``, ``stor_tready``, ``stor_tlast``, ``stor_tuser``
     - in, out, in, in
     - 1
     - west
     - ``core_clk``
     - storage stream handshake; ``tuser`` marks response-body beats
   * - ``stor_tdata``, ``stor_tkeep``
     - in
     - 256, 32
     - west
     - ``core_clk``
     - storage stream data and byte enables
   * - ``host_cpl_valid``, ``host_cpl_ready``
     - out, in
     - 1
     - west
     - ``core_clk``
     - host completion handshake
   * - ``host_cpl_data``
     - out
     - 64
     - west
     - ``core_clk``
     - host completion
   * - ``xport_push_tvalid``, ``xport_push_tready``, ``xport_push_tlast``
     - out, in, out
     - 1
     - notch, west face
     - ``core_clk``
     - push stream handshake, ``tlast`` on the final beat of a work request's data
   * - ``xport_push_tdata``, ``xport_push_tkeep``
     - out
     - 256, 32
     - notch, west face
     - ``core_clk``
     - push data and byte enables
   * - ``xport_wr_valid``, ``xport_wr_last``, ``xport_wr_queue``
     - out
     - 1
     - notch, floor
     - ``core_clk``
     - work-request beat strobe, second beat, queue number
   * - ``xport_wr_data``
     - out
     - 128
     - notch, floor
     - ``core_clk``
     - work-request beats
   * - ``xport_wr_credit``
     - in
     - 2
     - notch, floor
     - ``core_clk``
     - one-cycle pulse per freed queue entry, bit ``q`` for queue ``q``
   * - ``xport_cpl_valid``, ``xport_cpl_ready``
     - in, out
     - 1
     - notch, floor
     - ``core_clk``
     - transport completion handshake
   * - ``xport_cpl_data``
     - in
     - 64
     - notch, floor
     - ``core_clk``
     - transport completion
   * - ``xport_hdr_valid``, ``xport_hdr_ready``
     - in, out
     - 1
     - notch, floor
     - ``core_clk``
     - received-header handshake
   * - ``xport_hdr_data``
     - in
     - 64
     - notch, floor
     - ``core_clk``
     - received SMB Direct header fields
   * - ``xport_idle``
     - in
     - 1
     - notch, floor
     - ``core_clk``
     - the transport holds no work request or completion of this port
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1
     - south
     - ``hclk``
     - AHB-Lite slave select, direction, bus ready
   * - ``ahb_haddr``, ``ahb_htrans``, ``ahb_hsize``
     - in
     - 12, 2, 3
     - south
     - ``hclk``
     - AHB-Lite address and control
   * - ``ahb_hwdata``
     - in
     - 32
     - south
     - ``hclk``
     - AHB-Lite write data
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1
     - south
     - ``hclk``
     - AHB-Lite slave ready and response (1 is ERROR)
   * - ``ahb_hrdata``
     - out
     - 32
     - south
     - ``hclk``
     - AHB-Lite read data

Every valid/ready and AXI4-Stream port transfers a beat in a cycle in which
valid and ready are both 1. A source never withdraws or changes a beat that it
has offered until it is taken. The block's ready outputs may rise and fall
freely. Every input and output is registered inside the block next to its pins.

Requests (``smb_req_*``)
------------------------

A request is one header beat followed by one beat for each buffer descriptor.
``smb_req_last`` is 1 on the final beat, which is the header itself when there
are no descriptors.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[3:0]``
     - kind
     - 0 READ, 1 WRITE, 2 SEND, 3 POST; other codes are an error
   * - ``[6:4]``
     - descriptor count
     - READ and WRITE take 1 to 4; SEND and POST take 0
   * - ``[16:8]``
     - connection
     - 0 to 511
   * - ``[47:32]``
     - host tag
     - returned in the completion
   * - ``[79:64]``
     - buffers posted
     - POST only: receive buffers added for the connection
   * - ``[102:96]``
     - body length
     - READ and SEND only, and ignored for WRITE and POST. READ: bytes of the SMB2 READ response; SEND: bytes of the message; 0 to 96
   * - ``[120:104]``
     - remaining length
     - SEND only: RemainingDataLength for the SMB Direct header, at most 131,071

.. list-table:: Descriptor beat (SMB2 buffer descriptor)
   :header-rows: 1

   * - bits
     - field
   * - ``[63:0]``
     - offset in the client's registered buffer
   * - ``[95:64]``
     - token
   * - ``[127:96]``
     - length in bytes

A READ moves the sum of its descriptor lengths from storage into the client's
buffers, in descriptor order. A WRITE moves the same sum from the client into
host memory. A descriptor of length 0 moves nothing. A WRITE whose
descriptors are all of length 0 makes one RDMA read of length 0 with
descriptor 0's offset and token. No other descriptor of length 0 makes a work
request.

A request is rejected when its kind is unknown, when a READ or WRITE has no
descriptor or more than four, when the beats sent differ from its descriptor
count, when a SEND or POST has descriptors, or when a
READ's or SEND's body length is above 96, when bits ``[127:121]`` of a SEND's header are not 0,
when a SEND's body length and remaining length add up to more than 131,072
(the smallest fragmented size that a client may negotiate), or when a READ's or
WRITE's descriptor lengths add up to 2^32 bytes or more. A rejected request takes no request id and changes no
state. It is completed on ``host_cpl_*`` with status 1. All its beats are taken.
The storage source still sends a rejected READ's and SEND's storage item, and
the block drops that item whole.

The host holds 256 request credits. A READ, WRITE or SEND, rejected or not,
takes one when its header is sent and gets it back with its completion. POST
takes none. Because every accepted READ, WRITE and SEND finds a free request id,
``smb_req_ready`` never waits for an id, and a POST is never held behind one.

A message longer than 96 bytes is sent as consecutive SENDs of at most 96
bytes on one connection, each carrying the RemainingDataLength of the bytes
that follow it. The host must issue them with no other READ or SEND of that
connection between them. The block keeps a connection's messages in request
order, so the fragments leave in order and adjacent.

Storage stream (``stor_*``)
---------------------------

The storage source sends one item for each READ and each SEND, rejected ones
included, in request order. WRITE and POST have no item. A READ's item is its
payload followed by its response body. A SEND's item is its message body.

- Payload beats have ``stor_tuser`` 0 and hold the payload bytes packed from
  lane 0 with no gap. Only the payload's last beat may be partial, with
  ``stor_tkeep`` set from lane 0 upward.
- Body beats have ``stor_tuser`` 1 and start on a new beat, from lane 0. There
  are ceil(body length / 32) of them, the last one partial where the length
  requires.
- ``stor_tlast`` is 1 on the item's last beat. An item of no bytes is one beat
  with ``tkeep`` 0, ``tuser`` 1 and ``tlast`` 1.

A descriptor boundary can fall inside a payload beat. The storage source does
not pad there. The block cuts the payload into RDMA writes at every descriptor
boundary and at every 4 KiB within a descriptor.

``stor_tready`` falls while the payload ring is full, while no send slot is free
at a body beat, for one cycle when a staging bank is read in the cycle of
its write, and while the item's request has not been taken, so an item may
start before its request.

Host completions (``host_cpl_*``)
---------------------------------

One completion is given for each READ, WRITE and SEND. The order between
requests is free.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[15:0]``
     - host tag
     - from the request
   * - ``[19:16]``
     - kind
     - 0 READ, 1 WRITE, 2 SEND; for a rejected request, the kind code it carried
   * - ``[23:20]``
     - status
     - 0 done, 1 rejected request, 2 transport error, 3 connection closed
   * - ``[31:24]``
     - request id
     - the id it held; 0 for a rejected request

A READ completes when the transport completes its send-with-invalidate, a SEND
when the transport completes its send, and a WRITE when its last RDMA read is
issued and no read slot holds it any longer. Its request id is free from the
cycle after the completion is taken.

Work requests (``xport_wr_*``)
------------------------------

A work request is two beats in consecutive cycles: beat 0 with
``xport_wr_last`` 0, then beat 1 with ``xport_wr_last`` 1. ``xport_wr_queue``
is the same on both beats. There is no ready. Each queue starts with 8 credits
after reset, the block spends one for each work request on that queue, and the
transport returns one by a one-cycle pulse on ``xport_wr_credit[q]`` when it
frees an entry. The block never sends on a queue without a credit. At most one
work request starts every two cycles.

An entry of queue 0 is freed once its work request and push data have been
taken, never held for a completion. An entry of queue 1 should be freed once
the transport has taken the RDMA read into its own state, not at the read's
completion. Eight reads in flight
carry 52 Gb/s over a 5 us round trip, so the derivative's 200 Gb/s of RDMA
reads needs each queue-1 entry freed within about 1,310 cycles of its work
request on average (Peafowl-SMBD plan, Read-slot budget).

Queue 0 carries RDMA writes and sends, in the order in which their push data
follows. Queue 1 carries RDMA reads only, so reads never wait behind a write
or a response, and a response is never queued behind reads. The order between
the two queues is free.

.. list-table:: Beat 0
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[3:0]``
     - opcode
     - 0 RDMA write, 1 send with invalidate, 2 send, 3 RDMA read
   * - ``[4]``
     - signalled
     - 1 if the transport must return a completion
   * - ``[15:8]``
     - request id
     - the owning request; 0 for a message that only grants credits
   * - ``[21:16]``
     - read slot
     - RDMA read only
   * - ``[32:24]``
     - connection
     - the transport maps it to the connection's queue pair
   * - ``[127:64]``
     - remote offset
     - RDMA write and read; 0 for a send

.. list-table:: Beat 1
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[31:0]``
     - remote token
     - RDMA write and read; for send with invalidate, the token to invalidate
   * - ``[63:32]``
     - length
     - bytes moved or sent
   * - ``[95:64]``
     - request offset
     - RDMA write and read: the segment's first byte within the request's data
   * - ``[111:96]``
     - host tag
     - of the owning request

RDMA writes and sends that only grant credits are unsignalled. Sends of a READ
response or SEND, and RDMA reads, are signalled. A send with invalidate names
the token of the READ's first descriptor. An RDMA read places its data in host
memory at the request offset of the WRITE named by its host tag.

Push data (``xport_push_*``)
----------------------------

Every RDMA write and send on queue 0 has push data, sent in the order of the
work requests and never before the work request's first beat. ``tlast`` is 1
on the final beat of each work request's data. ``tkeep`` marks the bytes that
belong to it. A write that starts inside a storage beat has its leading lanes
cleared in ``tkeep`` (null bytes in AXI4-Stream terms), and the beat that two
writes share is sent once for each, with complementary ``tkeep``. Only the
first and last beat of a work request can be partial.

A send's first beat is the 24-byte SMB Direct data-transfer header
([MS-SMBD] section 2.2.3). With a body, the header is padded to 32 bytes with
zeros (``tkeep`` all ones) and the body follows from the next beat. Without a
body, the beat has ``tkeep`` 0x00FFFFFF.

.. list-table:: Data-transfer header
   :header-rows: 1

   * - bytes
     - field
     - value
   * - 0 to 1
     - CreditsRequested
     - register CREDIT_TARGET
   * - 2 to 3
     - CreditsGranted
     - the grant computed with the send credit (see below)
   * - 4 to 5
     - Flags
     - 0
   * - 6 to 7
     - Reserved
     - 0
   * - 8 to 11
     - RemainingDataLength
     - SEND: from the request; otherwise 0
   * - 12 to 15
     - DataOffset
     - 32 with a body, 0 without
   * - 16 to 19
     - DataLength
     - body length
   * - 20 to 23
     - Padding
     - 0

Transport completions (``xport_cpl_*``)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[3:0]``
     - status
     - 0 success, any other value an error
   * - ``[5:4]``
     - kind
     - 1 send, 2 RDMA read
   * - ``[13:6]``
     - request id
     -
   * - ``[19:14]``
     - read slot
     - RDMA read only
   * - ``[51:20]``
     - bytes
     - RDMA read: bytes placed; must equal the work request's length

The transport returns a completion for every signalled work request and for
no other. An error of an unsignalled RDMA write or header-only send is not
reported by itself: as on any reliable connection, the queue pair then fails,
and the next signalled work request of the connection (the READ's send with
invalidate, behind its writes on queue 0) completes with an error.

A completion is in flight, and taken, when its request id holds a request of
the matching state: for a read, the slot holds an issued read of that request
id; for a send, the request's response or message was sent and not yet
completed. Any other completion, kind 0 and 3 included, is dropped and counted
in STALE_CPL. An error, or a read whose byte count differs, completes the
request with status 2. A WRITE with a failed read completes once all its reads
have completed.

``xport_cpl_ready`` is 1 whenever the core ports are open (see Resets), so
completions never wait for host completions.

Received headers (``xport_hdr_*``)
----------------------------------

The transport gives the fields of each data-transfer header that it receives
on this port, one beat a message, after mapping its queue pair to a
connection.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[15:0]``
     - CreditsRequested from the client
   * - ``[31:16]``
     - CreditsGranted by the client
   * - ``[40:32]``
     - connection
   * - ``[41]``
     - SMB_DIRECT_RESPONSE_REQUESTED flag

Credit rules
------------

Each connection has an entry with these counts, all 16 bits and saturating at
0 and 65,535:

- send credits: granted by the client and not yet used by the server;
- posted: receive buffers posted by the host and not yet consumed;
- granted: credits granted to the client and not yet used by it;
- requested: the client's last CreditsRequested.

The grant that goes with a send is ``g = min(posted - granted,
requested - granted)``, or 0 where either difference is not positive.

- A received header adds CreditsGranted to send credits, takes 1 from posted
  and from granted, and sets requested.
- A POST adds its count to posted.
- A send of a READ response or SEND leaves only with a send credit. It takes
  one send credit and adds ``g`` to granted. A send that finds no send credit,
  or finds sends already parked on its connection, is parked behind them.
- Whenever an operation leaves a connection with a send credit and parked
  sends, the first parked send is released in the same way. Releases continue
  one by one while credit remains.
- Whenever an operation leaves a connection with a send credit, ``g`` above 0
  and no parked send, a header-only message grants ``g`` and takes one send
  credit. A received header with the response-requested flag does so even with
  ``g`` equal to 0. A send's own pass makes no header-only message.
  Release-next and every other operation, CONN_CMD included, do.
- No header-only message is sent between the fragments of a message: after a
  SEND with a remaining length above 0 has left, and until the connection's
  next send has left, the connection sends none. The next fragment carries the
  grant.

Operations on one connection take effect one at a time, in the order in which
they are accepted at the credit unit. In one cycle the credit unit accepts at
most one operation, by fixed priority: release-next, received header, AHB
command, POST, send. The others wait, but where the operation first in
priority waits for its credit bank, the next one whose bank is free goes
ahead; it is always of another connection. A send that enters while an earlier send
of its connection is being released keeps its place behind it.

A connection is closed after reset and after a CLOSE command. Operations on a
closed connection change no count. A send on it completes to the host with
status 3 and is never sent. A READ's RDMA writes still go. Parked sends are
completed the same way when the connection is closed. Received headers of a closed connection are dropped.

Late change
~~~~~~~~~~~

The rules above are those of the frozen RTL, under which any message may take
the last send credit. After the ECO the last send credit goes only to a
message that grants credits, as [MS-SMBD] section 3.1.5.1 requires, so that
the server and the client never both hold one credit with nothing to grant.
In the rules below ``c`` is the connection's send credits after the
operation's own update, and posted and granted are also taken after it.

- A send of a READ response or SEND leaves with ``c`` of two or more, as
  before. With ``c`` equal to 1 it leaves only when posted is above granted,
  and is parked otherwise.
- At ``c`` equal to 1 with posted above granted, the grant is at least 1: it
  is ``g`` where ``g`` is above 0, and 1 where ``g`` is 0 because the client
  has requested no more than it holds. This follows [MS-SMBD] section
  3.1.5.9, under which a sender with one send credit and a message waiting
  posts at least one receive. With ``c`` of two or more the grant is ``g``.
- The same floor makes header-only messages: at ``c`` equal to 1 with posted
  above granted and no parked send, a header-only message takes the last
  credit and grants ``g``, or 1. Where ``g`` is above 0 this is the frozen
  behaviour.
- A header-only message made only for the response-requested flag, with
  nothing to grant, needs ``c`` of two or more. Otherwise no message is made
  and the response request is not held for later, just as one that finds no
  credit is dropped under the frozen rule. The next message of the connection
  answers it.

Releases, parking and the order of operations are unchanged. A parked send is
checked against the rule by every operation on its connection, so a POST
that lifts posted above granted releases it at once. The client is assumed to
keep its own last credit for a message that grants, because the server
cannot enforce it.

.. list-table:: Outcomes at the last credit
   :header-rows: 1

   * - requests that meet
     - frozen rule
     - after the ECO
   * - send at ``c`` = 1, posted not above granted
     - leaves with ``g`` (0), ``c`` becomes 0
     - parked
   * - POST while a send is parked at ``c`` = 1
     - a send waits at ``c`` = 1 only behind a release in flight, and leaves at
       its release-next
     - the POST's check releases the send with ``g``, or 1 where ``g`` is 0
   * - received header while a send is parked at ``c`` = 1
     - as for a POST
     - the send leaves if CreditsGranted is 1 or more. Otherwise it stays parked,
       because a header takes 1 from posted and from granted together and so
       never lifts posted above granted
   * - POST or received header at ``c`` = 1 with nothing parked, posted above granted
     - a header-only message only where ``g`` is above 0
     - a header-only message granting ``g``, or 1, and ``c`` becomes 0
   * - response-requested header that leaves ``c`` = 1, posted not above granted
     - header-only message granting 0
     - no message
   * - operations during a release in flight
     - the credit was taken when the release was decided
     - the same; the next parked send is checked at its release-next with the
       counts then
   * - next SEND fragment at ``c`` = 1
     - leaves with ``g``
     - waits like any send, with no header-only message meanwhile. It leaves
       granting at least 1 once a buffer is posted, or when the client's grants
       bring ``c`` to two
   * - CLOSE while sends wait at ``c`` = 1
     - parked sends are cancelled (status 3)
     - the same; they take no credit, and the last credit stays in the entry
       until an OPEN sets the counts

Registers (AHB-Lite)
--------------------

The slave answers 32-bit transfers (``ahb_hsize`` 2) to word-aligned
addresses. Any other size, an unaligned address or an address outside the map
ends with a two-cycle ERROR response. Writes to read-only registers are
ignored. Registers marked core are held in the ``core_clk`` domain and reached
through a handshake, which stretches the transfer by wait states. While the
core is in reset, or sweeping the credit banks afterwards, a transfer to a core
register ends with ERROR.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - domain
     - reset
     - contents
   * - 0x000
     - ID
     - RO
     - fabric
     - 0x534D4244
     - block identifier
   * - 0x004
     - STATUS
     - RO
     - fabric
     - 0
     - [0] core ports open, [1] command busy, [2] OPEN refused (metal-only
       change, see below)
   * - 0x008
     - CREDIT_TARGET
     - RW
     - core
     - 255
     - [15:0] CreditsRequested sent in every header
   * - 0x00C
     - CONN_SELECT
     - RW
     - fabric
     - 0
     - [8:0] connection for CONN_CMD
   * - 0x014
     - CONN_CREDITS
     - RW
     - fabric
     - 0
     - [15:0] send credits for OPEN, [31:16] requested for OPEN
   * - 0x018
     - CONN_CMD
     - WO
     - core
     -
     - 1 OPEN, 2 CLOSE, 3 READ; other values are ignored, and reads return 0
   * - 0x01C to 0x028
     - CONN_ENTRY0 to 3
     - RO
     - fabric
     - 0
     - the 128-bit entry captured by READ, word 0 lowest
   * - 0x02C
     - STALE_CPL
     - RO
     - core
     - 0
     - completions dropped as not in flight
   * - 0x030
     - REJECTED
     - RO
     - core
     - 0
     - requests rejected
   * - 0x034
     - PUSH_BEATS
     - RO
     - core
     - 0
     - beats taken on ``xport_push_*``, wrapping

OPEN writes the connection entry with the send credits and requested counts,
posted and granted 0, no parked send, and marks it open. OPEN clears bit 83.
On a closed connection bit 83 is not defined. OPEN on a connection
that still has parked sends or a release in flight changes nothing, so
software reads the entry after CLOSE and waits for bits 65 and 66 to be 0
before it opens the connection again. CLOSE marks the connection closed and
cancels its parked sends one by one from the head. When a release is in
flight, the released send still leaves, and cancelling starts after it. READ
captures the entry.
A CONN_CMD transfer ends when the command has passed the credit unit, so
STATUS[1] reads 0 again by the next transfer. The captured entry layout is:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[15:0]``
     - send credits
   * - ``[31:16]``
     - posted
   * - ``[47:32]``
     - granted
   * - ``[63:48]``
     - requested
   * - ``[64]``
     - open
   * - ``[65]``
     - parked sends present
   * - ``[66]``
     - release in flight
   * - ``[74:67]``
     - head parked request id
   * - ``[82:75]``
     - tail parked request id
   * - ``[83]``
     - a SEND fragment with more to follow has left

Refused OPEN (metal-only change)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the frozen RTL an OPEN that finds parked sends or a release in flight
ends OKAY like any other command and leaves no trace. A driver that opens too
early keeps a closed connection, and its next READs and SENDs on it complete
with status 3. The metal-only change, applied to the late change's layout,
reports the refusal in STATUS[2], which belongs to the fabric domain and is
read with no wait state.

An OPEN is refused exactly when it finds parked sends or a release in flight
on its connection, and it then changes nothing. The register file learns this
from bits 65 and 66 of the entry that the credit unit returns for the OPEN.
STATUS[2] changes in the cycle in which a CONN_CMD transfer ends, so a
STATUS read as the next transfer sees the outcome. It describes the last
CONN_CMD write that ended OKAY since ``hresetn``.

.. list-table:: STATUS[2]
   :header-rows: 1

   * - event
     - STATUS[2] afterwards
   * - CONN_CMD write of OPEN that ends OKAY and is refused
     - 1
   * - CONN_CMD write of OPEN that ends OKAY and takes effect
     - 0
   * - any other CONN_CMD write that ends OKAY (CLOSE, READ, an ignored value)
     - 0
   * - CONN_CMD write that ends ERROR (core in reset or sweeping)
     - unchanged
   * - CONN_CMD transfer abandoned by ``hresetn``
     - 0, which says nothing of the OPEN; the core may still finish it
   * - reads of CONN_CMD, and transfers to any other register
     - unchanged
   * - ``hresetn``
     - 0, like the other fabric registers
   * - ``core_rst_n``
     - unchanged

Reads of CONN_CMD return 0. Where an OPEN meets the last release or cancel of
its connection, the crossing's latency decides whether it is refused, and
either outcome is correct. In every case, an OPEN of a closed connection that
is read back at once has STATUS[2] equal to the inverse of entry bit 64. The
reference model (``smbd_model_pkg``) keeps no copy of bits 65 and 66. It
predicts STATUS[2] from the sends that it still expects on the connection and
their credit, or from the entry last read back, and where the outcome is free
the testbench takes it from the entry that it reads afterwards.

Software opens a connection by writing OPEN and reading STATUS. With
STATUS[2] at 1 it writes CLOSE, which completes parked sends with status 3,
reads the entry until bits 65 and 66 are 0, and writes OPEN again. Nothing
parks on a closed connection, so that OPEN takes effect. Under the late
change a send can stay parked on an open connection at one credit for as long
as the client posts nothing, so waiting without the CLOSE may not end. Agents
that share the register file must hold it from the CONN_SELECT write to the
STATUS read. A part without the change reads STATUS[2] as 0 and has the same
ID, so portable software checks bit 64 of a READ after the OPEN instead.

Memory test
-----------

Revision B adds a memory test of the sixteen SRAMs (Peafowl-SMBD plan,
Revision B). The NIC starts it with a write to MBIST_CTRL and reads its
outcome from MBIST_STATUS and MBIST_FAIL, three fabric registers that follow
PUSH_BEATS in the map. A test is taken only from a core that has carried no
traffic since its last core reset, and the core stays closed from the start
of a test until the next core reset. The released block and its changes do
not have these registers and end every transfer to them with ERROR.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - domain
     - reset
     - contents
   * - 0x044
     - MBIST_CTRL
     - RW
     - fabric
     - 0
     - [15:0] mask of the macros to test, [16] start (reads 0), [17] inject
   * - 0x048
     - MBIST_STATUS
     - RO
     - fabric
     - 0
     - [15:0] failed, the tested macros that failed, [16] busy, [17] done,
       [18] refused, [19] aborted
   * - 0x04C
     - MBIST_FAIL
     - RO
     - fabric
     - 0
     - first failure: [3:0] macro, [11:4] address, [14:12] element, [15]
       background

Bit ``k`` of the mask and of the failed field is the macro of test index
``k`` (Peafowl-SMBD units, section Memory test). Offsets 0x038 to 0x040 stay
outside the map and end with ERROR. Writes to MBIST_STATUS and MBIST_FAIL
are ignored and end OKAY, as a write to ID does. Bits not listed read 0, and
every transfer must be a word, as for the other registers.

With inject set, the expected data of every read of element E5 is inverted
in both backgrounds. A test of correct macros then fails on every tested
macro, and its first failure is the lowest tested macro at address 0,
element 5, background 0. Inject exists so that the compare and the failure
report can be seen to work on macros that have no fault.

Start
~~~~~

A write to MBIST_CTRL always stores the mask and inject. With [16] at 0 it
ends OKAY after one wait state, because only the data phase shows whether
the write starts a test. With [16] at 1 it is then passed to the core as a
core-register transfer over the four-phase handshake, and its outcome is:

.. list-table::
   :header-rows: 1

   * - core when the start arrives
     - transfer
     - outcome
   * - in reset, sweeping the credit banks, or closed by an earlier test
     - ERROR
     - nothing else changes; MBIST_STATUS and MBIST_FAIL keep their values
   * - open, with nothing accepted and no test run since its last core reset
     - OKAY
     - taken: MBIST_STATUS and MBIST_FAIL are cleared and busy is set
   * - open, otherwise
     - OKAY
     - refused: MBIST_STATUS and MBIST_FAIL are cleared and refused is set;
       no memory is touched and the core carries on

Accepted means a request beat taken on ``smb_req_*``, a header on
``xport_hdr_*``, a completion on ``xport_cpl_*``, or a CONN_CMD command
passed to the credit unit. Transfers to CREDIT_TARGET and the counters do
not count. The reason is that the test overwrites every row that it tests,
and only a core reset puts the units back into a state that owes nothing to
the macros' contents. The core's acknowledge carries the decision in
``core_data[0]``, 0 for taken and 1 for refused, and MBIST_STATUS changes in
the cycle in which the start's transfer ends, so a read as the next transfer
sees busy or refused.

The core side decides at the end of the four settle cycles of the handshake.
When it takes a start that it could still take, it holds the core ports
closed from the next cycle, so that nothing is accepted while the start
settles. The ports' ready outputs are registered, so a beat can still be
taken at the take's edge and the next one. Such a beat makes the start
refused at the end of the settle, and the ports then open again. A start
that the core would refuse at the take does not close the ports.

During the test
~~~~~~~~~~~~~~~

The core sets its test flag in the ``core_clk`` cycle in which it
acknowledges a taken start, and the flag keeps the ports closed from there
on as in reset: ``smb_req_ready``, ``stor_tready``, ``xport_cpl_ready`` and
``xport_hdr_ready`` are 0, and ``host_cpl_valid``, ``xport_push_tvalid`` and
``xport_wr_valid`` are 0, as they already were with nothing accepted. The
block ignores ``xport_wr_credit`` meanwhile. Only ``core_rst_n`` clears the
flag.

The register file sees the core closed only after the start's handshake has
ended, because the core drops the open level that the register file takes
one cycle after the start's acknowledge falls. The start itself therefore
never ends with ERROR. From a few cycles after it (Handshake timing, below)
STATUS[0] reads 0 and every core-register transfer ends with ERROR, until the
sweep after the next core reset has ended. Fabric registers are served throughout. Software follows
the test by MBIST_STATUS busy, not by STATUS[0].

End of the test
~~~~~~~~~~~~~~~

When the sequencer finishes, the core sets its done level and holds the
failed mask and the first failure still until ``core_rst_n``. Its running
level rose with the flag, and falls 4 ``core_clk`` cycles after done is set,
or at ``core_rst_n``. The register file takes both levels through
synchronizers. While busy, it notes running at 1. The test has ended when
running is 0 and either running was seen at 1 or the core's open level is 0.
Busy then falls, and done is set with failed and MBIST_FAIL copied from the
core, or aborted is set when the core's done level is 0.

.. list-table::
   :header-rows: 1

   * - end of the test
     - MBIST_STATUS afterwards
     - MBIST_FAIL
   * - the sequencer finished with no mismatch
     - done 1, failed 0
     - 0
   * - the sequencer finished with mismatches
     - done 1, failed holds every tested macro that mismatched in any read
     - the first failure
   * - ``core_rst_n`` during the test
     - aborted 1
     - 0
   * - ``hresetn`` during the test
     - 0; the core's end is ignored
     - 0

The first failure is taken in the first cycle in which a tested macro
mismatches. Where several mismatch in that cycle, it names the lowest
index. Its address, element and background are those of the failing read.

After the test the core stays closed until the next ``core_rst_n``. That
reset's sweep clears the credit banks, and the core opens as after any core
reset (Resets, below). The other macros keep the test's last data, which no
unit reads before it has written it. MBIST_STATUS and MBIST_FAIL hold until
the next start that reaches the core, or ``hresetn``, and ``core_rst_n`` does
not clear them. A start after the core reset is taken as long as nothing has
been accepted.

Resets during the test
~~~~~~~~~~~~~~~~~~~~~~

- ``core_rst_n`` stops the sequencer and clears the flag. The credit banks
  are swept, and the core opens again as after any core reset. MBIST_STATUS
  shows aborted 1 and busy 0. A new start is taken, because nothing has been
  accepted since the reset.
- ``hresetn`` resets the register file alone, and MBIST_CTRL, MBIST_STATUS
  and MBIST_FAIL read 0. The core finishes the test, but the register file is
  no longer busy and ignores its end, so the result is lost. The core stays
  closed until a core reset, and a start ends with ERROR until then.
- ``hresetn`` during the start's transfer abandons it, as for any
  core-register transfer. If the request falls before the settle has ended,
  the core side drops its hold and the ports open again. A start that the
  core has already acknowledged as taken runs as above, and the core stays
  closed until a core reset.
- A core reset after done is set and before the register file's capture
  (8 to 10 ns, in the table End of a test below) gives either the full result
  (done, failed and MBIST_FAIL as without the reset) or aborted. The core
  keeps failed and the first failure through the reset.

Handshake timing
~~~~~~~~~~~~~~~~

``hclk`` edges are named H and ``core_clk`` edges C. C1 is the
``core_clk`` edge after C0, and H0 + n the ``hclk`` edge n cycles after H0,
where n, m and p stand for the cycles that the crossings take. A level that
changes after an edge of one clock reaches the other clock's logic through
``sync_2ff``. Its output changes at the second edge of the other clock after
the change, or at the third when the first edge falls within the flop's
setup window. The tables give the second, so each crossing can take one more
cycle of its destination clock.

.. list-table:: Start of a test
   :header-rows: 1

   * - edge
     - step
     - event
   * - H0
     - address phase
     - the write to MBIST_CTRL is taken and ``ahb_hreadyout`` falls
   * - H1
     - data phase
     - the write data is sampled and mask and inject are stored; with [16]
       at 0 ``ahb_hreadyout`` rises and the write ends at H2, and with [16]
       at 1 the write is passed to the core side
   * - H2
     - request
     - the request rises with a new tag, once the core side's busy level and
       the last acknowledge have been seen low; a core seen closed ends the
       transfer with ERROR here instead
   * - C0
     - request seen in ``core_clk``
     - the second ``core_clk`` edge after H2
   * - C1
     - take
     - the core side copies the request while the core is open; for a start
       that the core could take it raises the hold on the core ports
   * - C2
     - ports closed
     - the ports' ready outputs are 0 from this edge
   * - C2 to C5
     - settle
     - the request must stay up for four cycles
   * - C5
     - acknowledge and flag
     - the acknowledge rises with ``core_data[0]``; a taken start sets the
       test flag and running, which keep the ports closed in place of the
       hold, and a refused start drops the hold
   * - C6
     - first command
     - the sequencer's command register holds the first operation (cycle 0
       of the pipeline)
   * - H0 + n
     - acknowledge seen in ``hclk``
     - the second ``hclk`` edge after C5
   * - H1 + n
     - transfer ends
     - the request falls, ``ahb_hreadyout`` rises with OKAY, and
       MBIST_STATUS and MBIST_FAIL are cleared with busy or refused set;
       the data phase ends at H2 + n
   * - C0 + m
     - request's fall seen in ``core_clk``
     - the second ``core_clk`` edge after H1 + n
   * - C1 + m
     - acknowledge falls
     - the core side returns to idle and marks the core closed
   * - C2 + m
     - core's view closes
     - the open level that the register file takes falls, and stays low
       until the core reset
   * - H0 + p
     - open level seen low in ``hclk``
     - the second ``hclk`` edge after C2 + m; from the next edge STATUS[0]
       reads 0 and a core-register transfer ends with ERROR

.. list-table:: End of a test
   :header-rows: 1

   * - edge
     - step
     - event
   * - C0
     - done
     - the compare of the last read of element E5 in the checkerboard
       background enters failed, done is set, and the result is held still
       from here; this is 5,125 cycles after the flag
   * - C4
     - running falls
     - 4 ``core_clk`` cycles after done
   * - H0
     - running seen low in ``hclk``
     - the second ``hclk`` edge after C4; done was seen at 1 at an earlier
       edge
   * - H1
     - capture
     - busy falls and done is set, and failed and the first failure are
       copied from the core's held registers

The result registers cross without a synchronizer. They are still from C0,
four ``core_clk`` cycles and at least two ``hclk`` edges before the capture,
which the synchronized done level qualifies. From the start's address phase
to the capture a test takes about 5,145 ``core_clk`` cycles: 10 to 11 ns to
the flag, 5,125 cycles to done and 8 to 10 ns to the capture, and each
crossing can add one cycle of its destination clock.

Resets
------

``core_rst_n`` is the reset of the whole port. It is asserted asynchronously
and released through a two-stage synchronizer. The transport engine's
interface logic for this port and the host's request and storage sources take
the same reset. While the core is in reset, and after it until the credit
banks are swept clear (256 cycles) and ``xport_idle`` is 1, every core input
port holds its ready at 0 and every core output its valid at 0. The transport
must discard, on this reset, every work request of the port and never deliver
their completions or credit returns, and holds ``xport_idle`` at 0 until it
has. The block ignores ``xport_wr_credit`` while its ports are closed. Queue credits
restart at 8 each. A completion whose tag is not in flight is dropped and
counted. Every connection is closed after a core reset.

``hresetn`` resets the register file alone. It is used as a synchronous reset
in ``hclk``, so an AHB transfer in the first cycle after its release is served.
A fabric reset during a core-register transfer abandons it. The core side
finishes the command it had taken, and the handshake between the domains
starts again from its idle state on both sides, whichever domain was reset.
Fabric registers return to their reset values, and core registers keep theirs.

Contention
----------

.. list-table::
   :header-rows: 1

   * - resource
     - meeting requests
     - outcome
   * - credit entry
     - received header, send, release, POST and AHB command on one connection in one cycle
     - accepted one a cycle by the priority above; each sees the result of the ones before
   * - credit bank
     - an operation for a bank read in the cycle before, or with its write-back pending
     - it waits, and an operation of another connection whose bank is free may
       go ahead of it; a bank takes at most one operation every two cycles
   * - staging bank
     - read and write of one bank in one cycle
     - the read goes ahead; the write waits a cycle with ``stor_tready`` 0
   * - request id
     - completion taken and a new request in the next cycle
     - the id can be taken again from the cycle after the completion
   * - read slot
     - read completion and a new read in one cycle
     - the slot is free from the cycle after the completion
   * - queue credit
     - credit return and a work request in one cycle
     - both count; the count never goes below 0
   * - work-request queues
     - work requests ready on both queues
     - queue 1 and queue 0 alternate when both are ready
   * - AHB
     - core-register transfer while a core reset starts
     - ERROR, or OKAY where the reset starts after the core has answered; the
       command may or may not have taken effect, and the value read, a captured
       entry and STATUS[2] are not defined. Every connection is closed after
       the reset
   * - memory test (revision B)
     - a beat taken on a core port at the edge at which the core side takes a
       start, or at the next
     - the start is refused at the end of the settle, and the ports open
       again
   * - memory test (revision B)
     - core reset between done and the register file's capture
     - the full result, or aborted (Memory test, Resets during the test)
