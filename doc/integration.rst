Peafowl-SMBD integration notes
==============================

Peafowl-SMBD is placed twice on the NIC, once for each port, each copy in its
own L-shaped outline with the port's RDMA transport engine in the notch. These
notes give what the neighbours of the block must do for it to work, and what
chip integration receives. Ports and formats are in doc/interface.rst.

Transport engine
----------------

- It returns one credit for each freed work-request entry on
  ``xport_wr_credit``, per queue, and holds 8 entries a queue.
- It takes push data in the order of the queue-0 work requests and treats
  lanes with ``tkeep`` 0 as null bytes. A write that starts inside a storage
  beat arrives with its leading lanes null.
- It maps the connection index in a work request to the connection's queue
  pair, as it maps queue pairs to connections for received headers.
- It reports a completion for every signalled work request and for no other.
  An unsignalled work request that fails moves the queue pair to error, so the
  next signalled one of the connection completes with an error.
- It takes ``core_rst_n`` with the block. On that reset it discards every work
  request of the port, delivers none of their completions or credit returns afterwards, and
  holds ``xport_idle`` at 0 until it has done so. The block's core ports stay
  closed until then, so an old RDMA read completion can never free a slot that
  a new WRITE reuses.

Host
----

- The host holds 256 request credits and spends one for each READ, WRITE and
  SEND, rejected ones included, getting it back with the completion.
- The storage source sends an item for every READ and SEND, in request order,
  rejected ones included. The block drops a rejected request's item whole.
  Because a rejected request is completed at once, its host credit no longer
  bounds the block's 256-entry storage order queue, so the host keeps at most
  256 READs and SENDs, rejected ones included, whose storage items have not
  been sent.
- A message longer than 96 bytes is sent as consecutive SENDs of one
  connection, with no other READ or SEND of that connection between them.
- When a connection's queue pair fails or the client goes away, host software
  writes CLOSE for the connection. Its parked sends then complete with status
  3 and free their send slots. Without CLOSE, a dead client's parked sends hold
  their slots, and once all 32 are held the storage stream waits at the next
  send body.
- Connections are opened by OPEN with the credits from the SMB Direct
  negotiation, after every core reset. After CLOSE, host software waits until
  the entry shows no parked send and no release in flight, and until the
  transport has finished every work request of the connection, before it
  binds the connection index to a new queue pair and opens it again. Work
  requests carry the index, not the queue pair, so an index rebound earlier
  would send an old READ's writes on the new queue pair.

Clients
-------

Deadlock freedom under the late rule holds for clients that keep their last
credit for a message that grants credits and post a receive when they have
nothing to grant, as [MS-SMBD] sections 3.1.5.1 and 3.1.5.9 require. The
message model in doc/models.rst shows the deadlock with a client that does
not.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - pin
     - requirement
   * - ``core_clk``
     - 1.0 GHz, entering on the south edge below the inside corner
   * - ``hclk``
     - 500 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - asynchronous assertion; shared with the transport engine's interface
       logic for the port and the host's request and storage sources
   * - ``hresetn``
     - released in step with ``hclk``, as AMBA requires
   * - ``scan_en``
     - 0 in functional mode; 1 in shift, with both clocks at 5.0 ns
   * - ``scan_in``, ``scan_out``
     - 16 chains, balanced within 1%

Physical
--------

The outline, pin placement and power grid are described in doc/floorplan.rst.
Signals use M1 to M7, and the power mesh on M8 and M9 is fed from the chip's
bump sites at a 50 um pitch for each rail. The feed points assume that the bump
grid is aligned with the block's origin; the top level must confirm this or
give the real bump positions, from which the IR-drop figure is recomputed.
