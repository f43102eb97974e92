Peafowl-SMBD units
==================

The block is built of nine units, instantiated in ``rtl/peafowl_smbd.sv``,
which also declares every signal between them. This manual gives the contract
of each of those signals. The ports of the block are in doc/interface.rst.

Conventions
-----------

Every unit runs on ``core_clk`` except the fabric half of ``ahb_regs``. ``rst_n``
is the core reset after ``reset_sync``, and every flop outside ``reset_sync``
resets synchronously on it. ``core_open`` is 0 in reset, while the credit banks
are swept and until ``xport_idle`` has been seen at 1 after the sweep, then 1
until the next reset. A unit that owns a block port holds that port's ready and
valid outputs at 0 while ``core_open`` is 0.

A stream named ``x_valid``/``x_ready`` transfers in a cycle in which both are 1.
``x_valid`` never depends combinationally on ``x_ready``, and the payload stays
stable while ``x_valid`` is 1 and ``x_ready`` is 0. A signal with ``_valid`` and
no ``_ready`` is a one-cycle strobe that the receiver always takes.

Every block port is registered next to its pins: inputs are taken into a
register (or a two-entry skid buffer for a valid/ready input) before any logic,
and outputs leave from a register.

Every SRAM macro is reached through a wrapper (``sram_sp_256x128``,
``sram_sp_64x256``, ``sram_2p_128x64``) that passes the clock to the macro
through ``clock_gate``. The single-port wrappers gate the clock with
``enable``, and the two-port wrapper gates the read clock with
``read_enable`` and the write clock with ``write_enable``, so a macro sees a
clock edge only in a cycle in which it is accessed and its read data holds
between reads. The gates' test enable is tied to 0, because no macro is on a
scan chain. A unit takes a bank's read data only in the cycle after a read of
that bank.

Request table (``req_table``)
-----------------------------

Two ``sram_2p_128x64`` banks hold one 64-bit entry for each request id, in bank
``id[0]``, row ``id[7:1]``.

.. list-table:: Entry
   :header-rows: 1

   * - bits
     - field
     - written by
   * - ``[15:0]``
     - host tag
     - ``entry_wr``
   * - ``[17:16]``
     - kind
     - ``entry_wr``
   * - ``[26:18]``
     - connection
     - ``entry_wr``
   * - ``[34:27]``
     - link, the next parked send; equal to the entry's own id for none
     - ``entry_wr`` (own id), ``link_wr``
   * - ``[39:35]``
     - send slot
     - ``slot_wr``
   * - ``[46:40]``
     - body length in bytes
     - ``slot_wr``
   * - ``[63:47]``
     - remaining length
     - ``entry_wr``

- ``id_free_valid``, ``id_free``: a free id is offered whenever one exists.
  ``id_take`` (a strobe, only while ``id_free_valid``) removes it. After reset
  all 256 ids are free.
- ``id_release_valid``, ``id_release``: a strobe that returns an id.
- ``entry_wr``: writes tag, kind, connection and remaining length, and sets the
  link to the entry's own id.
- ``slot_wr``: writes the slot and body length fields only.
- ``link_wr``: a strobe that writes the link field only. It is never refused
  and goes ahead of the other writes.
- ``rel_rd``: a strobe. ``rel_rd_data`` holds the entry two cycles later. It
  goes ahead of the other reads.
- ``item_rd``, ``cpl_rd``: read requests. Each returns the entry with a
  ``_data_valid`` strobe, in request order.
- A read issued in cycle ``t`` returns the entry as left by every write taken in
  cycle ``t-1`` or earlier. A read of a row in the cycle of its write returns the
  old contents.

Descriptor unit (``desc_unit``)
-------------------------------

Four ``sram_sp_256x128`` banks hold descriptor ``k`` of request id ``i`` in bank
``k``, row ``i``. A descriptor is 128 bits as on ``smb_req_*``.

- ``desc_wr``: writes all four descriptors of a request in one cycle,
  descriptor ``k`` in ``desc_wr_data[128k+127:128k]``. Descriptors that the
  request does not have are written with length 0.
- ``write_req``: a WRITE to be cut into RDMA reads, taken into a 16-entry
  queue. While it is full, because WRITEs wait for read slots, the request port
  waits too. WRITEs need no credit, so the queue always drains.
- ``rdseg``: the RDMA reads, in request order and, within a request, in
  descriptor order. A descriptor is cut at every 4 KiB of its length: 4,096
  bytes, and so on, and the rest. A descriptor of length 0 gives nothing.
  ``rdseg_offset`` is the descriptor's offset plus the bytes before the segment
  in that descriptor, ``rdseg_req_offset`` the bytes before it in the request,
  and ``rdseg_last`` marks the request's final segment. A request whose
  descriptors are all empty gives one segment of length 0 with ``rdseg_last``.
- ``wrseg_req``: the push path names the READ whose RDMA writes it needs next.
  ``wrseg`` then gives its segments, cut by the same rule, with ``wrseg_last``
  on the final one. A new ``wrseg_req`` is taken only after the final segment of
  the previous one.
- ``tok_rd``: a strobe. ``tok_rd_token`` holds the token of descriptor 0 of
  ``tok_rd_id`` two cycles later. It goes ahead of every other access to bank 0.

Ingress (``req_ingress``)
-------------------------

It owns ``smb_req_*``, checks each request (doc/interface.rst, section
Requests) and passes it on.

- READ and WRITE: takes an id, ``entry_wr``, ``desc_wr``, and ``req_alloc``
  strobe to the completion unit. A WRITE then goes to ``write_req``; a READ to
  ``order`` with ``order_drop`` 0.
- SEND: takes an id, ``entry_wr``, ``req_alloc``, then ``order``.
- POST: ``post`` with the connection and count. It takes no id.
- A rejected request: ``reject`` to the completion unit, and for a READ or SEND
  ``order`` with ``order_drop`` 1, so that its storage item is dropped.
  ``reject_kind`` carries the whole four-bit kind code.
- ``rejected_count`` counts rejected requests.

Each request's entry and descriptors are written before its ``order`` or
``write_req`` transfer, so that a later read finds them.

Credit unit (``credit_unit``)
-----------------------------

It owns ``xport_hdr_*`` and ``xport_idle``, holds the two ``sram_sp_256x128``
credit banks (connection ``c`` in bank ``c[0]``, row ``c[8:1]``), applies the
credit rules of doc/interface.rst, and sweeps both banks to zero after reset
(256 cycles) before ``core_open`` rises.

Its pipeline: C0 picks one operation by priority (release-next, received
header, AHB command, POST, send) and reads the bank; C1 is the SRAM access; C2
registers the bank data; C3 updates the entry, decides grant, park and
release, and registers the result, which is also the bank's write-back. C0
issues no read to a bank in the cycle after it read that bank, nor while its
write-back is pending, so a bank takes at most one operation every two
cycles and a write-back always retires in the next cycle. When the operation
of highest priority waits for its bank, C0 takes the next one in priority
order whose bank is free; a connection lives in one bank, so only operations
of different connections are reordered. The newest C3 result
can then never belong to the row being read, and the entry is forwarded in C2
from the two results before it, so the C3 loop starts from a register.

The late change of the credit rule (Peafowl-SMBD interface, section Credit rules)
changes only C3's release condition, its header-only condition and the grant,
and adds no register.

- ``sendop``: a staged READ response or SEND, ready to go. ``sendop_more`` is
  1 for a SEND fragment with a remaining length above 0.
- Fragments: the entry's fragment bit is set when a send with more to follow
  leaves and cleared when the next send of the connection leaves. While it is
  set, no header-only message is made. For a parked send, ``more`` comes from
  the request-table lookup and takes effect at its release-next.
- CLOSE with a release in flight only marks the connection closed; the
  release-next of the released send then cancels from the link onward. OPEN on
  an entry with parked sends or a release in flight changes nothing.
- ``post``, ``cmd``: from ingress and from the register file. ``cmd_done`` is a
  strobe when the command has passed C3, with ``cmd_entry`` holding the entry
  after it.
- Parking: a parked send's link is written to its own id through ``link_wr``,
  and appending Y behind tail T writes T's link to Y.
- Release: C3 consumes a credit for the head, marks a release in flight and
  strobes ``rel_rd`` and ``tok_rd`` for the head's id in the next cycle. The
  outcome enters the release queue three cycles after C3, and the send leaves
  on ``send`` four cycles after C3 at the earliest (``send_kind``, ``send_tag``, ``send_slot`` and
  ``send_body_length`` from the entry, ``send_token`` from the descriptor
  bank, ``send_grant`` from C3), and a release-next operation carrying the link
  enters C0, five cycles after C3 at the earliest. Release-next moves the head, or, when the link is the released id
  itself but the tail is another send, reads the link again. A send that arrives
  during a release is appended behind the tail.
- Header-only messages leave on ``send`` with ``send_header_only`` 1, request
  id 0 and no lookup.
- On a closed connection a send, or each parked send, leaves on ``cancel``
  instead, with its slot, and takes no credit.
- Releases wait in a four-entry queue before ``send`` and ``cancel``. Every
  operation but release-next reserves a place in it at C0 and gives the place
  back when it ends with no output, or passes it to its release-next, so a
  release decided at C3 always has room. Release-next enters C0 when its send,
  cancel or re-read leaves the queue. There is one release-next register, so a
  release or re-read at the head of the queue waits while it is full, and
  every later entry waits behind it, header-only messages of other connections
  included; ``send_valid`` can then drop while the queue holds a send.

Read slots (``read_slots``)
---------------------------

``READ_SLOTS`` flop slots (16 to 48; 16 in the block, 32 in the derivative),
each holding one RDMA read from when it is cut until its completion.
Peafowl-SMBD plan, Read-slot budget, gives the slot period that follows.

- ``rdseg``: taken into the lowest free slot, which becomes pending, in any
  cycle in which a slot is free. Its work request starts on ``xport_wr_*``
  four cycles after it is taken at the earliest.
- ``rdwr``: pending slots are offered in the order in which they were filled.
  The transfer is the issue of the work request; the slot becomes issued.
- ``rdcpl``: a strobe from the completion unit. It matches when the slot is
  issued and holds that request id. A match frees the slot three cycles
  after the completion is taken on ``xport_cpl_*``; an error or a
  byte count that differs from the slot's length marks the request failed. A
  completion that does not match gives a ``rdcpl_stale`` strobe.
- ``write_done``: a WRITE is done when its final segment has been issued and no
  slot holds it any longer. The slot of the completion that finishes it stays
  held until the WRITE moves into the ``write_done`` register, one cycle later
  while that register is free, so at most one finished WRITE waits outside
  the slots and the completion backlog never exceeds the slot count. ``write_done_error`` is 1 when any of its reads
  failed.

Push path (``push_path``)
-------------------------

It owns ``stor_*`` and ``xport_push_*`` and the eight ``sram_sp_64x256``
staging banks. Staging beat ``b`` (0 to 511) is in bank ``b[2:0]``, row
``b[8:3]``. Beats 0 to 383 are the payload ring; send slot ``s`` is beats
``384+4s`` to ``387+4s``. A bank does one read or one write in a cycle, and
the read wins.

- ``order``: one entry for each READ and SEND in request order, kept in a
  256-entry queue. ``order_drop`` 1 drops the next storage item whole.
- ``item_rd``: the entry of the item's request id, for kind, connection, tag
  and remaining length.
- ``wrseg_req``, ``wrseg``: a READ's segments. Payload bytes are written
  packed into the ring. When a segment's last byte is staged it is offered on
  ``wseg`` with ``wseg_ring_beat`` and ``wseg_lane`` at its first byte. A
  segment of length 0 is not offered.
- Body beats go to the lowest free send slot, from its second beat; the first
  beat is written with the data-transfer header's fixed fields
  (RemainingDataLength, DataOffset, DataLength). After the body, ``slot_wr``
  records the slot and length, and once every ``wseg`` of the item has been
  taken, ``sendop`` passes the send to the credit unit.
- ``pcmd``: push commands in queue-0 work-request order. Kind 0 is an RDMA
  write (``pcmd_ring_beat``, ``pcmd_lane``, ``pcmd_length``), kind 1 a send with
  a body (``pcmd_slot``, ``pcmd_grant``), kind 2 a header-only message
  (``pcmd_grant``). The header takes CreditsRequested from ``credit_target``
  and CreditsGranted from ``pcmd_grant``. Ring beats are free once pushed,
  except a beat shared with the next segment; a slot is free once pushed.
- ``slot_free``: a strobe that frees a cancelled send's slot.
- ``push_beats`` counts beats taken on ``xport_push_*``.

Scheduler (``wr_sched``)
------------------------

It owns ``xport_wr_*`` and the two queue-credit counters (8 each after reset).
It starts at most one work request every two cycles, and only when the queue
has a credit and, for queue 0, ``pcmd`` can be taken.

- Queue 1: ``rdwr``. Queue 0: ``send`` goes ahead of ``wseg``. Queues 0 and 1
  alternate when both can go. Once a queue-0 work request is offered to
  ``pcmd``, the scheduler keeps it until ``pcmd`` takes it and starts no read
  meanwhile.
- The ``wseg``, ``send`` or ``rdwr`` transfer happens in the cycle the work
  request starts, never earlier. Beat 0 and beat 1 follow in the next two
  cycles from registers. For queue 0 the matching ``pcmd`` is pushed in the
  same cycle.
- ``sent`` is a strobe for each signalled send (not header-only).
- Send length on beat 1: 32 plus the body length with a body, 24 without.

Completion unit (``cpl_unit``)
------------------------------

It owns ``xport_cpl_*`` and ``host_cpl_*``, keeps for each request id whether
a signalled send is outstanding and whether it failed, and merges host
completions.

- Transport completions: reads go to ``rdcpl``; sends complete the request
  when a send is outstanding for that id. Anything else, kind 0 and 3
  included, is stale. ``stale_count`` counts stale completions.
- Host completions: ``write_done``, completed sends, ``cancel`` (status 3,
  and a ``slot_free`` strobe), and ``reject`` (status 1, no id). The first
  three read the entry through ``cpl_rd`` for tag and kind.
- After each host completion of an id is taken, ``id_release`` returns the id.

Register file (``ahb_regs``)
----------------------------

It owns the AHB-Lite port in ``hclk`` and the register map of
doc/interface.rst. Core registers are reached through a four-phase request and
acknowledge handshake, each direction through ``sync_2ff``, with the address,
data and command held stable while the request is up, and the read data held
while the acknowledge is up. The fabric side waits for both to be low before
it raises a new request, so either side's reset alone lets the handshake start
again. The core side copies the command, address and data into its own
registers when it takes a request, and echoes a one-bit transfer tag with its
acknowledge, so an acknowledge of a command abandoned by a fabric reset is
never taken for a later transfer's. The fabric side reads the tag and the read
data (``acknowledge_tag``, ``core_data``) without a synchronizer for as long as
it sees the acknowledge, which takes up to three ``hclk`` edges to fall after a
core reset clears it. Those two registers are therefore in no reset: they
change only when the core side takes the next request, and a core reset leaves
them as they are, so a transfer that the reset hits ends as a whole. An
assertion in the register file (``answer_held``) holds them stable while the
synchronized acknowledge is 1. The core side also returns a busy level
through a synchronizer, and after a fabric reset the fabric side starts no
core transfer until that level is low. A core-register transfer ends with
ERROR when the synchronized ``core_open`` is 0, and also when it falls while
the transfer waits.

- Core side: ``credit_target`` (CREDIT_TARGET, 255 after reset), ``cmd``
  (CONN_CMD, with CONN_SELECT and CONN_CREDITS, which are fabric registers held
  stable during the transfer), and the counters ``stale_count``,
  ``rejected_count`` and ``push_beats``.

Memory test (revision B)
------------------------

Revision B tests its sixteen SRAMs with March C- under the control of the
register file (Peafowl-SMBD interface, section Memory test). ``mbist_seq``
(instance ``u_mbist`` in ``peafowl_smbd``) runs the algorithm and keeps the
result. Each unit that holds macros has one group stage (``mbist_group``,
instance ``u_mbist_group``), which registers the sequencer's command on its
way to the unit's macros and the group's mismatch bits on their way back.
Each macro has a collar (``mbist_collar``, instance ``u_collar`` in the
macro's ``g_bank``), which filters the command by the macro's mask bit and
depth and compares the read data.

.. list-table:: Test index
   :header-rows: 1

   * - index
     - instance under ``peafowl_smbd``
     - wrapper
     - macro
     - rows tested
   * - 0, 1
     - ``u_credit_unit.g_bank[0..1].u_bank``
     - ``sram_sp_256x128``
     - fakeram_256x128
     - 256
   * - 2 to 5
     - ``u_desc_unit.g_bank[0..3].u_bank``
     - ``sram_sp_256x128``
     - fakeram_256x128
     - 256
   * - 6 to 13
     - ``u_push_path.g_bank[0..7].u_bank``
     - ``sram_sp_64x256``
     - fakeram7_64x256
     - 64
   * - 14, 15
     - ``u_req_table.g_bank[0..1].u_bank``
     - ``sram_2p_128x64``
     - fakeregfile_128x64
     - 128

Algorithm
~~~~~~~~~

The test runs the six elements of March C- over addresses 0 to 255, first
with background 0 (solid) and then with background 1 (checkerboard).

.. list-table::
   :header-rows: 1

   * - element
     - address order
     - operations at each address
   * - E0
     - up
     - w0
   * - E1
     - up
     - r0, w1
   * - E2
     - up
     - r1, w0
   * - E3
     - down
     - r0, w1
   * - E4
     - down
     - r1, w0
   * - E5
     - up
     - r0

Up runs from 0 to 255 and down from 255 to 0. The sequencer issues one
operation a cycle with no gap, within an element, between elements and
between the backgrounds, and the two operations of an element at one
address fall in consecutive cycles. One background is 2,560 operations, and
the test 5,120.

Bit ``i`` of the word at address ``a`` for data value ``v`` is ``v ^
(background & (i[0] ^ a[0]))``. A read expects the same pattern with its own
value. With inject set, every bit of the expected data of element E5 is
inverted, in both backgrounds.

Every collar gets the same address. A macro of 64 or 128 rows ignores every
address at or above its depth, with no enable and no compare, so its up
elements run its rows first and then idle, and its down elements idle first.
All sixteen macros therefore finish in the same cycle.

Pipeline
~~~~~~~~

The latency from command to result is fixed and the same for all sixteen
macros.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - registers
   * - 0
     - sequencer
     - the command: read, write, address[7:0], value, background, invert
   * - 1
     - group stage
     - the command in the macro's unit, which drives the macro's pins
       through the collar and the unit's multiplexers
   * - 2
     - collar
     - the macro's read data is valid at its pins; the collar compares it with
       the expected data, delayed with it, and registers one mismatch bit
   * - 3
     - group stage
     - the group's mismatch bits, on their way back to the sequencer
   * - 4
     - sequencer
     - failed[15:0] takes the OR of the tested macros' bits; in the first
       cycle that any is set, the first failure takes the lowest set index
       with the address, element and background of cycle 0, delayed by the
       same four cycles

The sequencer sets done once the last read of the test has reached cycle 4.
From then failed and the first failure are held still until the next start,
through a core reset too, and the running level falls 4 cycles later.

Sequencer (``mbist_seq``)
~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer holds the background, element, address and operation
counters, the command register, the running and done levels, failed, the
first failure and the test flag (``testing``). Every register of it but
failed and the first failure is cleared only by the core reset. Those two are
in no reset, because the register file copies them without a synchronizer while
the synchronized done level can still read 1 after a core reset has cleared
done. They are cleared when a start is taken. Outside a test its counters,
command register and delay registers hold still.

It also notes whether the core has accepted anything since the reset: a beat
on ``smb_req_*``, ``xport_hdr_*`` or ``xport_cpl_*``, taken at the pins, or a
command passed from the register file to the credit unit (``cmd_valid`` with
``cmd_ready``). ``allowed`` is 1 while nothing has been noted and no test has
run. The register file's core side asks it at the end of the settle and
raises ``mbist_start`` for a start that it takes, in the cycle of the
acknowledge, which sets the flag and running and loads the mask and inject.

The core ports are closed through ``ports_open``, which is ``core_open``
with the flag and the register file's settle hold (``mbist_hold``) removed.
The request ingress, the push path, the scheduler, the completion unit and
the credit unit's received-header port take it in place of ``core_open``, so
each one drops its port's ready and valid outputs as in reset. The hold is
raised in the cycle after the core side takes a start that ``allowed``
permits and dropped at the acknowledge, so that no beat arrives between the
decision and the flag. When a taken start's acknowledge falls, the core side
raises ``core_close``, and the credit unit drops ``core_open`` in the next
cycle and keeps it at 0 until the core reset. The register file thus sees the
core closed only after the start's own transfer has ended OKAY
(Peafowl-SMBD interface, section Memory test).

Collars and group stages
~~~~~~~~~~~~~~~~~~~~~~~~

The group stage registers the command and the flag. Its copy of the flag
(``test``) selects the test's side of the unit's multiplexers from the cycle
after the flag is set. It also forms the write data of even and odd bits
from the registered value, background and address.

A collar passes a test operation only to a macro whose mask bit is set and
whose depth holds the address. On a single-port macro a write drives enable
and write, and a read enable alone. On the two-port register file a write
goes through the write port with every write-mask bit set, and a read
through the read port. With one operation a cycle the two ports never meet
at one address in one cycle.

The compare takes each macro's read data at its pins, in the cycle after the
read. The units' read registers load only on their function's enables, so
they never hold the test's data. Outside a test read the read data is ANDed
with the compare's enable, and the comparators hold still through the
function's reads.

The test adds no pipeline stage to a function path. In the credit unit it
enters where the unit already chooses between registered sources, and in
the other units through one multiplexer in front of each macro input:

.. list-table::
   :header-rows: 1

   * - unit
     - where the test enters
   * - credit unit
     - the sweep's place in the bank address and write-data multiplexers,
       selected by ``bank_override``, a register that is set while sweeping
       or testing, so that the C0 pick and the write-back meet the test's
       address and data in the multiplexer level that they already pass;
       the test's write joins the bank's write and the test's read its
       enable; the forwarding from C2 to C3 and the grant's 12-cycle path do
       not move
   * - descriptor unit
     - a multiplexer on each bank's enable, write, address and write data,
       after the unit's own choice between the write, the segment load and
       the token read
   * - push path
     - a multiplexer on each staging bank's enable, write and address, and
       one on the shared write bus, which the test's data join once for all
       eight banks
   * - request table
     - a multiplexer on each bank's read enable and address and write
       enable, address, data and mask, with the mask all set for a test
       write

Every select of these multiplexers comes from a register reset by the core
reset (the group stage's ``test``, or ``bank_override`` in the credit unit),
so it is known after reset. In shift mode (``scan_en`` 1) every macro's
enable pins are held low inside its wrapper, so that shifting never accesses
a macro. The wrapper's clock gate still takes the unit's enable, so the
macro's clock stays timed in shift, and no gate is added between the C0 pick
and the clock gate of a credit bank.
