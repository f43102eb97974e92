Peafowl-SMBD integration notes
==============================

Peafowl-SMBD is placed twice on the NIC, once for each port, each copy in its
own L-shaped outline with the port's RDMA transport engine in the notch. These
notes give what the neighbours of the block must do for it to work, and what
chip integration receives. Ports and formats are in doc/interface.rst.

Transport engine
----------------

- It returns one credit for each freed work-request entry on
  ``xport_wr_credit``, per queue, and holds 8 entries a queue. An entry of
  queue 0 is freed once its work request and push data have been taken, never
  held for a completion.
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
bump sites at a 50 um pitch for each rail, both rails with a row 12.5 um
above the south edge and every 50 um above it. The feed points assume that
the bump grid is aligned with the block's origin; the top level must confirm
this or give the real bump positions, from which the IR-drop figure is
recomputed. The block's own static drop, on the bench's sustained workload
at SS with 3 mW for each SRAM and ideal bumps, is given below for the two
view sets that Hand-off views names. The chip's drop from its supply to the
bumps comes on top and must stay within what is left of the 2% budget.

.. list-table::
   :header-rows: 1

   * - view set
     - VDD
     - VSS
     - left of the 2% for the chip
     - run
   * - metal-only change with the core-reset fix
     - 1.01%
     - 1.17%
     - 0.83%
     - the fix's sign-off run of the metal-only change (runs/core_reset.rst)
   * - derivative (32 slots) with the core-reset fix
     - 1.57%
     - 1.65%
     - 0.35%
     - the fix's sign-off run of the derivative (runs/core_reset.rst)

Scan is inserted in the layout: 16 chains from ``scan_in[i]`` to
``scan_out[i]``, of 1,128 or 1,129 flops each, with a lockup latch where
chain 0 passes from the ``hclk`` flops to the ``core_clk`` flops. The chains
invert (ASAP7's scan flop has only QN), and their order follows placement.
The SRAMs are on no chain; their clock gates have the test enable tied low.

Memory test
~~~~~~~~~~~

The released block (release 1.4 and earlier) has no memory built-in
self-test and no test access to its sixteen SRAMs, and scan does not reach
them or the logic that only they observe. On the NIC its macros can be
exercised only through the block's function, which gives no stated fault
coverage:

.. list-table::
   :header-rows: 1

   * - macros
     - reached through
   * - credit banks (2, ``u_credit_unit``)
     - ``CONN_CMD`` OPEN writes an entry and READ returns it in
       ``CONN_ENTRY0`` to ``3``, so every row can be written and read back,
       with the patterns that OPEN can write (send credits, requested counts
       and the state bits it sets)
   * - staging (8, ``u_push_path``)
     - READ payload from ``stor_*`` leaves unchanged on ``xport_push_*``, so
       a pattern in the payload passes every ring row that it fills
   * - descriptor banks (4, ``u_desc_unit``) and request table (2,
       ``u_req_table``)
     - request traffic only, with no way to read a row back

No test of this kind has been written or run for the released block.

Revision B carries a memory test of all sixteen macros, run through the
register file (Peafowl-SMBD interface, section Memory test). The NIC runs it
after a core reset and before the port carries any traffic:

1. Release ``core_rst_n`` and wait until STATUS[0] reads 1, which is after
   the credit banks' sweep and ``xport_idle``. The host's request and storage
   sources and the transport engine must offer nothing on the core ports
   until the test has ended, because a request, header or completion taken
   before the start makes the core refuse it.
2. Write MBIST_CTRL with the mask of the macros to test (0xFFFF for all) and
   [16] set. The write ends OKAY, or with ERROR when the core is not open.
3. Poll MBIST_STATUS until busy ([16]) reads 0.
4. Read MBIST_STATUS. Done ([17]) with failed ([15:0]) at 0 is a pass.
   Failed bits name the macros that failed, and MBIST_FAIL gives the first
   failure. Refused ([18]) means that the core had accepted traffic, and
   aborted ([19]) that a core reset ended the test.
5. Assert ``core_rst_n``, release it and wait until STATUS[0] reads 1 again.
   The port then starts as after any core reset, with every connection
   closed, and connections are opened with OPEN.

A test is taken only once after each core reset, so macros tested in
several parts take a core reset between the parts. The test takes 5,120
operation cycles and its pipeline's few, about 5,145 ``core_clk`` cycles
(5.1 us) from the start's write to the register file's capture with both
handshakes (Peafowl-SMBD interface, Memory test, Handshake timing), and the
poll interval comes on top. The core reset after it adds the sweep of 256
cycles and the wait for ``xport_idle``.

Each tested macro is accessed in every cycle in which the address lies
within its depth, far more often than under the workload, so the block's
power and static IR drop on the workload, given above, do not bound the
test. Its own power was computed on revision B's routed netlist at SS, with
the activity of a gate-level simulation of a full test (all sixteen macros,
core ports idle) over the 5,150 ``core_clk`` cycles from the start's write
to the first MBIST_STATUS read that shows done (``make mbist-power``,
runs/revb.rst, Memory test power):

.. list-table::
   :header-rows: 1

   * - part
     - memory test
     - workload (sign-off)
   * - logic, clock tree and ports
     - 22.9 mW
     - 23.1 mW
   * - macros, from their Liberty views
     - 26.2 mW
     - 7.3 mW
   * - macros, fixed 3.0 mW a macro
     - 48.0 mW
     - 48.0 mW
   * - total
     - 97.1 mW
     - 78.4 mW

The NIC's budget must allow about 97 mW for the block during the 5.1 us of
the test, 19 mW above the workload, and about 0.5 uJ for a whole test. The
macros' Liberty views charge a fixed energy for each clock edge that reaches
the macro and nothing for a read or a write, so the macro part follows the
test's clock gating and not its access rate. It is a lower bound until the
SRAMs' own figures replace it. The static IR drop was not computed at this
power.

Hand-off views
--------------

The transport team receives the block as a set of views written from one
routed database. Release 1.2 has three: the base with its spare-cell array,
the late change made on it, and the metal-only change made on the late
change's layout. ``make views`` writes the base's set to
``build/peafowl_smbd/views``, ``make eco-views`` the late change's to
``build/peafowl_smbd_eco/views`` and ``make metal-views`` the metal-only
change's to ``build/peafowl_smbd_metal/views``. The metal-only change's set is
the one to take for release 1.2; it replaces any earlier set whole. Both
changes keep the outline and the pins, so the abstract and the pin table are
those of the base, and the metal-only change keeps every cell, fill and tap
of the late change's layout where it was. Each set holds
``manifest.txt`` with the size and SHA-256 of every view. Views of two sets
must never be mixed, because the models, parasitics and netlist describe one
layout.

Every set is now written from its layout with the core-reset fix (Core-reset
fix, below): ``make metal-fix-views`` writes the metal-only change's to
``build/peafowl_smbd_metal_fix/views`` and ``make r32-fix-views`` the
derivative's to ``build/peafowl_smbd_r32_fix/views`` (``make fix-views``,
``make eco-fix-views`` and ``make revb-fix-views`` the others'). These two
replace the sets named below whole. The fix changes metal alone, so the
abstract and the pin table stay as they were.

Release 1.3 adds a fourth set, the derivative at 32 read slots
(``peafowl_smbd_r32``), which ``make r32-views`` writes to
``build/peafowl_smbd_r32/views``. It is a new layout of both changes' RTL in the
same outline, with the same pins and pin order (sign-off holds them against
the metal-only change's layout), so its abstract and pin table are those of
the base and either set drops into the same top. The choice is the port's
rate of RDMA reads, which carry the data of SMB2 WRITEs:

.. list-table::
   :header-rows: 1

   * - set
     - READ payload (push)
     - RDMA reads (pull), WRITEs alone
     - for
   * - metal-only change (16 slots)
     - 239.8 Gb/s
     - 104.7 Gb/s
     - a port whose WRITE traffic stays under 100 Gb/s
   * - derivative (32 slots)
     - 240.5 Gb/s
     - 209.3 Gb/s
     - a port that must pull at 200 Gb/s

The figures are those of the workload run and the pull-rate phase at a 5 us
round trip (Peafowl-SMBD plan, Read-slot budget). The derivative reaches its
rate only with a transport that frees each queue-1 entry well before the
read completes (Peafowl-SMBD interface, Work requests).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - size (bytes)
   * - layout
     - ``peafowl_smbd.gds``
     - 147,418,822
   * - abstract
     - ``peafowl_smbd.lef``
     - 192,447
   * - netlist
     - ``peafowl_smbd.v``
     - 10,286,764
   * - pin order
     - ``peafowl_smbd.pins.csv``
     - 64,355
   * - timing model, SS 0.63 V 100 C
     - ``peafowl_smbd_SS.lib``
     - 2,971,919
   * - timing model, TT 0.70 V 25 C
     - ``peafowl_smbd_TT.lib``
     - 3,019,381
   * - timing model, FF 0.77 V 0 C
     - ``peafowl_smbd_FF.lib``
     - 3,018,295
   * - parasitics, one file for each corner
     - ``peafowl_smbd_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - 117,797,215 to 117,797,306
   * - constraints, functional mode
     - ``peafowl_smbd_func.sdc``
     - 560,403
   * - constraints, shift mode
     - ``peafowl_smbd_shift.sdc``
     - 561,094
   * - constraints that a top level adds for each copy
     - ``peafowl_smbd_top.sdc``
     - 4,472

Sizes and the latencies below are from ``make views`` on the signed-off
layout of run 16 (``make final`` at commit 7e62ced); the late change's set
differs in the GDS (148,890,332 bytes), the netlist (10,393,843), the models
(within 0.1%) and the parasitics (119,331,175 to 119,331,266). The size of
``peafowl_smbd_top.sdc`` is that of the late change's set from ``make
eco-views`` in commit 9888aa4 with the trial and view scripts of commit 586185c, which added the
bound on ``core_rst_n``. Three runs of the views on an earlier layout wrote
every view with the same SHA-256.

Layout and abstract
~~~~~~~~~~~~~~~~~~~

The GDS is the one that the flow streams, copied unchanged. The SRAMs have no
layout in the kit and are placed as empty cells.

The abstract gives ``SIZE 345.492 BY 230.04``, the bounding box of the L. Every
layer from the implants to M8 is closed over the L by an obstruction, and the
notch is free on every layer. The kit's technology LEF defines no OVERLAP
layer, so the L itself cannot be stated in the abstract. The DEF's polygon die
and the GDS give the true outline. The signal pins stand on M4 to M7 as
placed, 0.5 um deep from the edge and inside the obstruction of their layer,
so they are reached from outside the outline. VDD and VSS are the M9 straps of
the grid, 2.0 um wide on a 50 um pitch, starting 2.151 um inside the edge.
M9 holds nothing else, so it has no obstruction and the top's own M9 straps
can be laid over the pins. The Pad layer is left open for the bumps over the
block.

A top built with OpenROAD's placer and legalizer reads a block as its SIZE
rectangle, and then places nothing in the notch, even with an OVERLAP layer
added (runs/trial.rst). The top must therefore read a copy of the abstract
whose SIZE is the west part of the L and remove its own rows under the rest
of the L:

.. list-table::
   :header-rows: 1

   * - setting of the top
     - value
   * - SIZE in the top's copy of the abstract
     - ``SIZE 172.746 BY 230.040`` (``trial/abstract_lef.py --cut-size``)
   * - rows removed under the east part of the L
     - from x = 172.746 - 2.16 to 345.492 + 2.16 um and from y = -2.16 to
       115.02 + 2.16 um of the copy's origin, as the placer's halo of
       2.16 um around the rest of the copy
   * - copy's origin
     - x a multiple of 1.728 um and y a multiple of 0.192 um of the top's
       origin, so that every pin is on the top's tracks

The notch-floor pins and three south pins then lie outside the stated SIZE,
which the router and the pin check accept.

The pin table lists every signal pin with its direction, edge, order along
the edge, layer and position. The edges are ``south``, ``notch_floor``,
``notch_west_face`` and ``west`` (``east`` and ``north`` hold no pin). Order
counts from 1 at the west end of a horizontal edge and at the south end of a
vertical one. The position (``x_um``, ``y_um``) is the middle of the pin's
side on the edge. Supply pins are not listed. The table is generated from
the DEF by ``scripts/pin_order.py``, which fails on a pin that touches no
edge, on one that touches two, and on two pins at one place
(``make pin-order-case``). The committed copy is
``views/peafowl_smbd.pins.csv``.

Timing models and parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each timing model is written in a session with only its own corner's
Liberty loaded, because a session with several corners gives the fast model
the slow clock-to-output. The models are written from the functional
constraints without ``set_driving_cell``, so that the delay of the assumed
input driver is not counted into the arcs as well as by the top's real
driver. They describe functional mode only.

The SRAM macros have a typical Liberty view only, which serves every corner
under a 10% derate. Every arc whose path passes an SRAM is therefore an
estimate, and so are the SS and FF models as a whole. The setup and hold
arcs include the block's derates (5% on cells and nets, 10% on the SRAMs):
at SS the setup arc of ``xport_hdr_valid`` is 191.8 ps with them, and 160.2 ps
in a trial model written without them. The clock-to-output arcs and the clock
tree path arcs hold no derate. A single delay table cannot hold both the
early and the late derate, so the top derates the clock-to-output arcs as it
derates its own cells, and leaves the check arcs and the clock tree path arcs
as written. ``peafowl_smbd_top.sdc`` sets exactly this for the model cell
(data arcs 0.95 and 1.05, clock arcs and checks 1.0). Without it, in the
trial top of release 1.0's views, every output path read 10 to 35 ps
optimistic against flat timing.

The model writer leaves out path exceptions that name a ``-to``. Those of the
functional constraints are the bounds between ``core_clk`` and ``hclk`` and
their hold exclusions. Timed alone with those four lines taken out, the block
has exactly one port path whose launch and capture clocks differ at SS, TT
and FF: ``scan_in[0]``, which a ``core_clk`` budget drives into the scan input
of the first flop of chain 0, an ``hclk`` register. In functional mode
``scan_en`` is 0 and that input is never selected, but the scan flop's check
has no condition on it. ``peafowl_smbd_top.sdc`` cuts this path for each
instance, from ``core_clk`` through ``scan_in[0]`` to ``hclk``. No other
boundary path depends on the left-out exceptions. The file names the top's
clocks ``core_clk`` and ``hclk``; a top whose clocks have other names edits
those two names.

The block bounds ``core_rst_n`` to its reset synchronizer by 1.0 ns with
clock latency ignored. The model holds the synchronizer's recovery check as
a setup arc on ``core_rst_n`` with the block's clock latency already
subtracted, and no bound at the top can take that latency out again, so a
top that repeats the block's bound on the model reads 164 to 267 ps more
slack than there is (runs/correlation.rst). ``peafowl_smbd_top.sdc``
therefore bounds the top's own part of the path, from wherever the reset
comes to the copy's ``core_rst_n`` pin, by what the block's own path leaves
of the 1.0 ns. That budget follows the rising slew at the pin, because the
block's reset path and the recovery time do, so the views write a table of
it for each corner (``reports/reset_budget_*.txt``, from the block's netlist
and parasitics with the functional constraints), and the file interpolates
it at the slew that the top's timing gives the pin. The late change's set
from ``make eco-views`` in commit 9888aa4 with the trial and view scripts of commit 586185c holds:

.. list-table::
   :header-rows: 1

   * - rising slew at the pin (ps)
     - 0
     - 20
     - 40
     - 80
     - 160
   * - budget at SS (ps)
     - 857.4
     - 849.5
     - 842.3
     - 831.0
     - 815.2
   * - budget at TT (ps)
     - 907.1
     - 899.8
     - 894.0
     - 885.9
     - 874.8
   * - budget at FF (ps)
     - 932.3
     - 926.0
     - 922.0
     - 916.6
     - 909.6

The bound is a ``set_max_delay -ignore_clock_latency -rise_to`` the pin of
the budget plus the model's setup arc at the pin's slews, so that the arc
cancels and the top's part alone is held to the budget. Only the release is
bounded, as only it has the recovery check. With several corners' models
loaded, as in a layout session that repairs SS and FF together, the least
budget binds and the arc is taken off at one corner's value, so the bound is
approximate there; the timing of each corner alone is exact. The file takes the table by the model's library name
(``peafowl_smbd_SS`` and so on) and stops with an error on a library that it
does not hold. The top's own bound on its reset, if it states one from its
reset source through the copy's pin, must rank below this one, for example
as a ``-through`` of the pin (``trial/trial.sdc``). Times are in ps, the unit
of the kit's Liberty. The slew is read when the file is read, so a top reads
its constraints after its parasitics.

OpenSTA reads each model back (``read_liberty``) and times paths through it.
Each model has 591 setup, 590 hold and 974 clock-to-output arc sets. OpenSTA's
``report_lib_cell`` stops with a segmentation fault at the clock tree path
arcs of these models, while reading and timing work.

The kit has one set of extraction rules, so the three SPEF files hold the
same parasitics. They differ only in the sixth significant digit, on at most
1,125 of their 4.2 million lines. The corners differ in cell delays alone.

Constraints and netlist
~~~~~~~~~~~~~~~~~~~~~~~

The SDC of each mode is written from the database after the mode's
constraints are read, with the port budgets resolved to a reference register
of the built clock tree (``-reference_pin``). It needs no procedure from
outside the file. Its ``set_driving_cell`` lines name the slow-corner library.

The netlist is the final one of the flow, with the tap cells and without the
fillers.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The port registers are the registers that an input reaches and those that
drive an output on a timed path. Their clock latency is taken midway between
early and late arrival, as the port budgets count it, on the extracted
parasitics with the block's derates. The top's clock tree must reach the
transport engine's registers on these ports near the block's mean, because
the block's port budgets (350 ps of the 1.0 ns period at the notch) count from the mean latency of
its own port registers.

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - port registers
     - min (ps)
     - mean (ps)
     - max (ps)
   * - SS
     - ``core_clk``
     - 1,497
     - 272.0
     - 279.0
     - 293.7
   * - SS
     - ``hclk``
     - 251
     - 285.5
     - 286.7
     - 287.5
   * - TT
     - ``core_clk``
     - 1,497
     - 204.5
     - 211.9
     - 225.3
   * - TT
     - ``hclk``
     - 251
     - 203.7
     - 204.8
     - 205.8
   * - FF
     - ``core_clk``
     - 1,497
     - 165.8
     - 174.0
     - 187.6
   * - FF
     - ``hclk``
     - 251
     - 156.5
     - 158.1
     - 159.3

The ``hclk`` tree is lengthened at its root by six buffers to arrive with
``core_clk``'s, so that shift mode, which clocks both in phase, needs no hold
delay on the paths between them.

Port budgets at a top level
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A top that times the block from its models and has no neighbour registers of
its own on a port counts the port's budget from its clock at the latency of
the neighbours, which the NIC clocks with the block's port registers: the
mean of early and late arrival at the copy's clock pin plus the mean above
for that clock and corner. A budget counted from a reference pin is not the
same. OpenSTA takes the reference pin's late arrival in setup checks and its
early one in hold checks, with no reconvergence credit against the copy's
own clock path. Such a budget is therefore counted from a point half the
spread between early and late arrival later in setup checks and earlier in
hold checks, which makes inputs pessimistic and outputs optimistic, and the
spread grows with the top's trunk. The trial top level counts every budget from the
buffer that drives the copy's clock pin and takes that half back
(``trial/trial.sdc``). Counted from a stand-in's clock pin without it, the
trial missed setup by up to 19.9 ps at SS on the west inputs of ``u_port1``
and needed hold buffers on them (runs/trial.rst). The latencies differ by
corner, so a session that times several corners at once reads such
constraints once for each corner, as a mode of its own.

Accuracy of the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A top level that times the block from its models must see, on every path
that crosses the block's edge, nearly the slack that flat timing of the
block's netlist and parasitics gives. The models are held to this bar, at
SS, TT and FF, setup and hold, on both copies of the trial top level:

.. list-table::
   :header-rows: 1

   * - difference, model slack minus flat slack
     - limit
     - reason
   * - optimism (model slack higher)
     - 5 ps
     - half of the block's smallest hold margin at release 1.0 (+13.3 ps)
       less the 4 to 6 ps by which hold inside a block is known to read worse
       in flat timing than alone
   * - pessimism (model slack lower)
     - 20 ps
     - 2% of the ``core_clk`` period, below the block's worst setup margin
       at release 1.0 (+26.7 ps), so that a model never turns a met path
       into a miss that the flat top does not have

A path beyond either limit is a fault of the view, to be fixed in its
generator or listed with its cause.

Trial top level
~~~~~~~~~~~~~~~

``make trial`` builds ``peafowl_nic_trial`` from the late change's views:
two copies one above the other, R0, 250.176 um apart, with a stand-in for
each port's transport engine in its notch, one register on every notch port
(runs/trial.rst). It places, builds the clock tree and the power grid, and
routes with no overflow and no router marker, and every signal pin of both
copies is reached. The top's M9 straps lie over every supply pin of both
copies. The stand-ins are clocked within 9.9 ps of each copy's pin arrival
plus the mean latency above. With the budgets of the west and south edges
counted as the section Port budgets at a top level describes, the trial
meets setup and hold at SS, TT and FF (worst setup +36.8 ps at SS and worst
hold +14.4 ps at FF, in the run of runs/trial.rst).

``make correlation`` times the routed trial at SS, TT and FF with each copy
as its model and flat, from its netlist and parasitics, and compares every
boundary path against the bar above (runs/correlation.rst). Of 2,154 setup
and 2,152 hold paths at each corner, none is beyond it. The setup of
``core_rst_n``, under the bound of ``peafowl_smbd_top.sdc``, reads 0.2 to
0.5 ps pessimistic. Output paths agree within 2.2 ps. Inputs read up to
19.5 ps pessimistic, because some of the models' hold and setup tables of
``core_clk`` inputs stand up to 20 ps above what the block alone gives at the
same slews; the cause in the model writer was not found. The worst optimism
is the hold of ``smb_req_data[76]``, 3.6 to 4.1 ps: the net from the pin
runs on for some 14 ps inside the block to its first cell, which a pin-based
model cannot hold, so that a top driving the pin with a cell weaker than a
BUFx4 reads its hold more optimistic still (5.1 ps with a BUFx2 in release
1.1's trial). A buffer at the pin in the block's layout would end that net at
the edge; it has not been added.

Not checked
~~~~~~~~~~~

No GDS of a top was merged, and no DRC deck or LVS was run on one. A
mirrored copy was not tried. The shift-mode constraints were not tried at a
top.

Late change
-----------

After sign-off the last send credit goes only to a message that grants
credits (Peafowl-SMBD interface, Credit rules, Late change). It is made as a
change on the signed-off routed database by ``make eco``, so the outline,
the pins and their order are those of the signed-off block, and the late
change's views replace the first set once it has passed sign-off. The change
is confined to the credit unit's next-state logic, adds no register and
changes no port or format. On release 1.1's base, 1,155 of the 72,713 placed
instances (fill and taps left out) were added, removed, resized or moved
(1.59%); re-applied to release 1.2's base, which has the spare array, it
changed 1.39% (runs/eco.rst). A transport
engine that relied on the block sending on its last credit with nothing to
grant will now see such a send wait until the host posts a receive buffer.

Metal-only change
-----------------

After the late change, STATUS[2] reports an OPEN that the credit unit
refused (Peafowl-SMBD interface, Registers, Refused OPEN). It is made on the
late change's routed layout with the spare cells alone, in its metal layers:
no cell, fill or tap is added, removed, moved or resized, and the clock tree
keeps its cells and sinks (runs/metal.rst). A driver that reads STATUS after
each OPEN can now tell a refused one and retry after a CLOSE. Nothing else
that the transport engine sees changes.

Core-reset fix
--------------

A core reset that starts while a core-register transfer is answered now
ends that transfer as a whole, with ERROR, or with OKAY and the value that
the core answered (Peafowl-SMBD interface, Contention). Before, the register
file could split its own state and go on to skip the next transfer's decode
or run the transfer's command again after the reset. In revision B a core
reset between a test's done and the register file's capture now reports the
full result or aborted, never a failing test as passed. Nothing else that
the transport engine or the host sees changes, and a NIC needs no rule on
when it asserts ``core_rst_n``. Every configuration takes the fix as a
change of its signed-off layout: the base, both changes and the derivative
in their metal layers alone, revision B with new cells (runs/core_reset.rst).

Revision B
----------

Revision B (``peafowl_smbd_revb``) adds the memory test above and keeps the
block's ports, pins, pin order and outline, so it drops into the same top.
In normal operation nothing that the transport engine or the host sees
changes. While a test runs the port is closed as in reset, and the core
reset that must follow the test also resets the transport engine's
interface logic for the port, as every core reset does. The port carries no
work request during the test, so the transport has nothing of it to
discard. Revision B's views are written from its layout with the core-reset
fix by ``make revb-fix-views``. Their correlation against the flat trial top
was run on the views before the fix (runs/revb.rst).
