Peafowl-SMBD design review
==========================

The plan was reviewed three times by reviewers who had no part in it and
worked concrete cases through it by hand. The first review (R) took the plan
against the requirements before any design work. The second (S) took the
plan again before the RTL. The third (F) took the specification as changed by
the first two, with the units' contracts, floorplan and sizing, once the RTL
existed. Two later tables hold the findings on the plan of release 1.2 (A)
and the review of its metal-only change (M), taken before that change's RTL
by a reviewer who had no part in it. The last holds the findings on the plan
of the derivative at 32 read slots (D), read for faults before the work
started. Each row is a failing case that held for
the plan it was found in, and the fix that followed. Test names are runs of the top-level testbench
(``+test=NAME``), described in doc/verification.rst.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Three sends parked on connection 7 and one grant of 3: only the first
       is released and nothing looks at the connection again. Two grants one
       cycle apart both see the same head, so one send leaves twice and the
       next is lost. A new send with credit overtakes parked ones.
     - high
     - releases are credit operations of their own, one in flight per
       connection; release-next re-enters C0 with the link; sends are appended
       behind parked ones
     - ``credits``; pipeline model
   * - R2
     - A READ response parked for credit at the read pointer of a single
       staging buffer blocks every later READ's payload, and the storage
       stream stops for every connection.
     - high
     - a payload ring read in work-request order and 32 send slots; a parked
       send holds only its slot
     - ``workload`` (one connection held at zero credits)
   * - R3
     - Operations on connections 0, 2, 4, 6 and 8 on consecutive cycles: the
       bank's one write-back buffer cannot retire while the bank is read, and
       an update is lost.
     - high
     - C0 reads a bank at most every other cycle and never while its
       write-back is pending
     - ``credits``; pipeline model (cex_read_behind_buffer)
   * - R4
     - Two sends on connection 6 two or three cycles apart: the first's
       write-back retires after the second's read and before its C3, so both
       leave on one credit.
     - high
     - every result produced since a row was read is forwarded into it
     - ``credits``; pipeline model (cex_stale_forward)
   * - R5
     - Under the late rule, server and client at one credit and a post that
       never re-checks parked sends: neither side moves.
     - high
     - posts start a release check in the frozen design
     - message model (cex_post_unchecked); the late change's bench
   * - R6
     - 256 ids held by READs whose responses wait for credit: the next READ
       blocks the request port and the POST behind it.
     - high
     - the host holds one credit per id; POST takes none
     - ``outstanding``
   * - R7
     - WRITEs that share slots with a long round trip return their in-flight
       count to zero between reads and are released after 4 KiB.
     - medium
     - a WRITE completes when its final read is issued and no slot holds it
     - ``outstanding``
   * - R8
     - A core reset in the middle of a two-beat work request, queue credits
       restarting full, and a completion for a reused slot tag.
     - medium
     - ``xport_wr_last`` frames work requests; the core reset is shared with
       the transport's interface logic; stale completions are dropped and
       counted
     - ``core_reset``, ``reset_reads``
   * - R9
     - ``hresetn`` through a synchronizer: an AHB write in the first cycle
       after its release is lost.
     - medium
     - ``hresetn`` is used directly as a synchronous reset
     - ``fabric_reset``
   * - R10
     - The south-east quarter at 82% cell density before hold buffers.
     - medium
     - read slots and register file moved to the west half
     - first placement (runs/first_placement.rst)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Connection 5 has one parked send X and no credit. A grant releases X
       in cycle 3, X's link is read in cycles 4 and 5, and a new send Y
       reaches C3 in cycle 6: its append writes X's link after the read, so
       Y never leaves.
     - high
     - sends append during a release; a parked send links to itself; a
       release-next with an empty link but another tail reads the link again
     - ``messages``; pipeline model (cex_release_append)
   * - S2
     - After a core reset, an RDMA read still in the network completes into
       a slot that a new WRITE reuses, which is released to the host before
       its data arrives.
     - high
     - the transport drops the port's work requests and their completions on
       the core reset and raises ``xport_idle`` only then; the ports stay
       closed until it does
     - ``reset_reads``
   * - S3
     - 32 sends parked for a dead client hold all send slots, and the
       storage stream stops for every connection.
     - high
     - CLOSE, written by host software on a queue-pair failure, completes the
       parked sends with status 3 and frees their slots
     - ``messages``
   * - S4
     - A READ rejected for five descriptors: its payload is taken as the
       next READ's, or the next READ's is dropped.
     - high
     - the storage source always sends a rejected READ's item, and the block
       drops it whole
     - ``segments``
   * - S5
     - A successful SMB2 CREATE response (152 bytes) does not fit the 96-byte
       body of a send slot.
     - high
     - SENDs carry RemainingDataLength; longer messages are sent as
       consecutive fragments of one connection
     - ``messages``
   * - S6
     - A READ of 1,000 and 3,096 bytes: the second RDMA write starts at lane
       8 of a beat.
     - medium
     - push beats mark the write's bytes with ``tkeep``; a shared beat is sent
       for each write with complementary ``tkeep``
     - ``segments``

Third review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - CLOSE on connection 3 three cycles after a grant released parked send
       X: CLOSE still sees X at the head and cancels it while X is leaving,
       and its slot is reused under its push.
     - high
     - CLOSE with a release in flight only marks the connection closed; the
       release-next cancels from the link onward
     - ``messages`` (CLOSE from 12 cycles before to 11 after the grant)
   * - F2
     - OPEN reaches C0 while CLOSE's cancel chain still runs, drops the
       remaining parked sends, and their ids and slots are never freed.
     - high
     - OPEN changes nothing while sends are parked or a release is in flight
     - ``messages``
   * - F3
     - A fabric reset while the core holds a CLOSE: the next core-register
       transfer takes the CLOSE's acknowledge, and its write is lost.
     - high
     - the core copies the command when it takes it, a tag is echoed with the
       acknowledge, and the fabric waits for the core's busy level after its
       reset
     - ``fabric_reset``
   * - F4
     - A cancelled READ's id is reused while its RDMA writes are still in the
       transport; a late write error marks the new READ failed.
     - high
     - the transport reports only signalled work requests; an unsignalled
       write's error fails the queue pair and shows in the next signalled
       one
     - ``errors`` (kind-0 and kind-3 completions are stale)
   * - F5
     - A failed header-only send reports request id 0, which a live READ can
       hold.
     - medium
     - as F4: header-only sends are unsignalled and never reported
     - ``errors``
   * - F6
     - 300 malformed SENDs while storage waits for a READ: their credits come
       back at once but their order entries stay, and the 256-entry order
       queue fills.
     - medium
     - none in the block; the host keeps at most 256 READs and SENDs,
       rejected ones included, whose items are not sent (doc/integration.rst)
     - not tested
   * - F7
     - The transport returns credits for work requests it discarded on a core
       reset, and the block's queue counter passes 8.
     - medium
     - the transport returns no credit for discarded entries, and the block
       ignores credit pulses while its ports are closed
     - ``reset_reads``
   * - F8
     - A connection index is closed and rebound to a new queue pair while an
       old READ's writes are queued, which then run on the new queue pair.
     - medium
     - none in the block; host software waits for the transport to finish the
       connection's work requests before it rebinds the index
     - not tested
   * - F9
     - A POST between two fragments of a SEND makes a header-only message with
       RemainingDataLength 0, which ends the client's reassembly.
     - medium
     - a fragment bit in the entry holds header-only messages back until the
       next send leaves
     - ``credits`` (a POST and headers between two fragments)
   * - F10
     - The plan's bank-spacing rule, the contention table and the pipeline
       model each state a different stall.
     - medium
     - one rule, written in doc/units.rst; the model's pipeline differs from
       the built one, which is said in doc/plan.rst
     - ``credits``; credit unit assertions
   * - F11
     - A rejected request of kind 4 to 6 reports the low two bits of its
       kind and looks like a rejected READ, WRITE or SEND.
     - low
     - the completion carries the whole four-bit kind
     - ``errors`` (kinds 4 to 15)
   * - F12
     - A 96-byte fragment with RemainingDataLength 131,071 exceeds the
       smallest fragmented size a client may negotiate.
     - low
     - SENDs whose body and remaining lengths exceed 131,072 are rejected
     - ``segments`` (131,072 accepted, 131,073 rejected)
   * - F13
     - A READ of 8 and 0 bytes: a beat kept for a next segment that is never
       offered.
     - low
     - none: the held beat is freed by the next write, and the ring loses at
       most one beat
     - ``segments``
   * - F14
     - Four descriptors that add up to 2^32 bytes or more wrap the 32-bit
       request offset.
     - low
     - such requests are rejected
     - ``segments`` (2^32 - 1 accepted, 2^32 rejected)
   * - F15
     - The plan still gave 32 read slots after 16 were chosen, and the
       outline came from the 32-slot netlist.
     - low
     - plan updated; the outline is set again at RTL freeze
     - floorplan check
   * - F16
     - Two rules for ``xport_cpl_ready``.
     - low
     - one rule: ready while the core ports are open
     - ``core_reset``

Spare-cell array and metal-only change
--------------------------------------

The plan of release 1.2 was read for faults before the work started.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The ECO stage cannot make a metal-only change as built: it adds a
       cell where no spare lies within 25 um, makes tie cells and inverters,
       takes the first free flop of any domain and reconnects its clock, and
       runs repair.
     - high
     - a metal-only mode: the cone remapped onto the spare kinds, the nearest
       free spare of the same clock domain with its clock pin left on its
       leaf, ties and inverters from the groups, no repair and no new
       instance, and a stop with a report where the cone cannot be mapped
     - the metal-only mode's stop case under ``tests/cases/``; the
       metal-only sign-off (``base_layers``, ``clock_tree``)
   * - A2
     - Re-applying the late change to a base with an array takes the array's
       gates round the credit banks, because the stage takes any cell named
       ``spare_*``.
     - medium
     - the cluster beside the credit check is named ``spare_cc_*`` and the
       late change maps onto it alone
     - the floorplan check's coverage of free groups on the late change's
       final layout
   * - A3
     - At the pitch that 1.5% to 2% of the cells allow, a gate taken from the
       nearest group costs more delay than the credit check's setup margin.
     - medium
     - the pitch derivation in doc/floorplan.rst (Spare cells) states the
       detour delay against each unit's slack and which paths need a spare
       flop to re-time
     - ``scripts/spare_detour.py``, ``scripts/unit_slack.tcl``
   * - A4
     - An array inserted where the present spares are (in the clock-tree
       stage) is missed by the check on the placed DEF, and one inserted
       before the scan swap is swapped onto the chains.
     - medium
     - the array is inserted after the scan swap and before global
       placement, FIXED, with plain flops off the chains
     - the floorplan check's spare rules on the placed DEF and its bad input
       with a group removed

The review of the metal-only change took the interface manual with the
change (Refused OPEN), the requirements and the register file's RTL as it
stood. Its findings are folded into the interface manual's Registers and
Contention sections.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The change is called metal-only, but release 1.1 has no ``hclk`` spare
       flop within reach of the register file.
     - medium
     - the change lands on the late change's layout of the base with the
       spare array, whose ``hclk`` flops stand around the register file
     - the floorplan check (``spare hclk reach``); the metal-only sign-off
   * - M2
     - A part without the change reads STATUS[2] as 0 and has the same ID, so
       a driver concludes that every OPEN was taken.
     - medium
     - the manual gives the portable check, bit 64 of a READ after the OPEN
     - ``refused_open`` (entry read after each refusal)
   * - M3
     - ``hresetn`` during a CONN_CMD of OPEN: the table sent an abandoned
       transfer to "unchanged" and ``hresetn`` to 0.
     - medium
     - an abandoned transfer gives 0, which says nothing of the OPEN
     - ``refused_open`` (fabric reset after a refusal, first access after it)
   * - M4
     - A core reset just after the core has answered: the transfer can end
       OKAY with a torn value, where Contention promised ERROR.
     - medium
     - Contention says ERROR or OKAY, with the value, the captured entry and
       STATUS[2] not defined, and every connection closed after the reset
     - ``core_reset`` with the core-reset fix's answer case, which drives
       the reset at every ``core_clk`` offset across the acknowledge; the
       register file's answer is in no reset, so the transfer ends as a whole
   * - M5
     - The model keeps no parked or in-flight state, so an OPEN that meets
       the last release or cancel cannot be predicted.
     - medium
     - either outcome is correct there, and the bench takes it from the entry
       read afterwards
     - ``messages`` (OPEN during the cancel chain)
   * - M6
     - Under the late change a send can stay parked at one credit, so waiting
       for bits 65 and 66 before a re-OPEN may never end.
     - medium
     - the procedure is CLOSE, READ until bits 65 and 66 are 0, then OPEN
     - ``refused_open`` (CLOSE, poll and re-OPEN after the fabric reset)
   * - M7
     - "Its next requests are rejected" is wrong: they complete with status 3.
     - low
     - wording
     - none needed
   * - M8
     - "Exactly when the entry was left unchanged" fails both ways: two equal
       OPENs leave the entry identical and are taken.
     - low
     - refused exactly when the OPEN finds parked sends or a release in
       flight
     - ``refused_open`` (an OPEN taken after a refusal reads 0)
   * - M9
     - The read value of CONN_CMD was not given, and a read must not update
       STATUS[2].
     - low
     - reads return 0; the update is qualified by a write
     - ``refused_open`` (read of CONN_CMD keeps the bit)
   * - M10
     - Two agents, and a CONN_CMD ending ERROR after a refusal.
     - low
     - STATUS[2] describes the last CONN_CMD write that ended OKAY since
       ``hresetn``; agents hold the register file from CONN_SELECT to the
       STATUS read
     - ``refused_open`` (ERROR keeps the bit)

Derivative at 32 read slots
---------------------------

The plan of release 1.3 was read for faults before it was filed. Its five
findings, and one taken from its own work, are below.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - With a fixed round trip the slots refill in bursts, so a window of
       fixed length reads 175 or 210 Gb/s by its phase alone.
     - high
     - the pull rate is taken over whole slot periods, from one read
       completion to the one 32 x N reads later (N = 4), and the phase fails
       without a figure on a span that is not whole periods
     - ``reset_reads`` with ``+pull_rate`` (``FIGURE pull_rate_gbps``); its
       late-transport input reads 193.9 and fails the goal
   * - D2
     - A pull phase in the workload run would dilute the activity on which
       power and IR drop are judged, and the block's and the derivative's
       power would no longer be compared on the same traffic.
     - medium
     - the phase runs in ``reset_reads``; the workload run keeps its stimulus
       and gains one observed line (``FIGURE busy_slots``)
     - the workload log equal line for line with and without the patch, but
       for that line; sign-off's power on the workload run of both layouts
   * - D3
     - The derivative's starting utilization (54.9%) lands on the edge of the
       check's 53% +/- 2 bound, where the bound says nothing.
     - medium
     - the derivative is held to its own derived figure, 54.9% +/- 0.5, and
       the block to 53% +/- 2 as before
     - ``make r32-utilization-case`` (the 16-slot netlist fails the
       derivative's figure)
   * - D4
     - The slot-count synthesis missed by 17 ps at 32 slots and named no
       path, and a generate in a shared source would change the block.
     - medium
     - the derivative was placed from the release RTL and its worst paths at
       SS read before any change; none is in the read slots, so no RTL
       changed; the slot count is a patch on the build copy
     - runs/r32.rst (Placed paths); the block rebuilt byte for byte
   * - D5
     - The ``cells`` setting's meaning: sign-off allows 1.5 times the
       setting, so 118,000 admits 177,000 cells.
     - low
     - the setting is twice the derivative's estimate, as the block's is
       twice its plan; the derivative's count is stated against it
     - sign-off's size check on the derivative
   * - D6
     - The slots' clock gates put each slot's 174 registers on a tree of its
       own across the die, so the derivative's tree doubles and its hold
       buffers rise by half.
     - low
     - release 1.3: listed, and closed with a density target and layer
       reserves of its own; release 1.4: the slot array is placed first in a
       region and the chains keep each gate's flops together (S1 to S5)
     - runs/r32.rst (Clock tree, Routing); runs/r32_fix.rst

Slot array of release 1.4
-------------------------

The plan of release 1.4 (the derivative's clock tree, hold buffers and routing
margin recovered at their cause) was read for faults before it was filed. Its
five findings were folded into the plan; each is below with the run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A fix judged at the first global route would not see the failure:
       release 1.3's failing tries were clean there and overflowed after the
       route stage's hold repair.
     - high
     - every try is judged at the route stage's last global route, with that
       stage's hold-buffer count
     - runs/r32_fix.rst (Runs: first and last global route of each try; try
       d left 7 and 27 edges over, s2 5 and 0)
   * - S2
     - The fields' readers were misstated: every field goes to the issue
       multiplexer, ``length`` also to the completion's slot multiplexer and
       ``id`` to every slot's compare and the report chain, so a gate split
       by reader separates nothing.
     - medium
     - no gate split; the region holds the whole cone that reads the field
       registers
     - runs/r32_reading.rst (Slot fields); ``flow/slot_array.tcl`` (4,088
       reader cells)
   * - S3
     - A cluster for each slot stretches each bit's write fan-out and
       multiplexer over 32 clusters, about 90 mm more signal wire against 38
       mm of excess tree wire.
     - medium
     - a compact array that stays bit-sliced; placement options judged by
       clock and signal wire together
     - runs/r32_fix.rst (tree wire of each try; signal wire of the closing
       layout against release 1.3 and the block)
   * - S4
     - Sink clustering (20 sinks, 20 um) is already on, and letting the tree
       copy the slot gates was tried in release 1.3, so neither is an
       attempt.
     - low
     - neither counted; the attempts are the region, its boxes and timing,
       and the grouped chains
     - runs/r32_fix.rst (Runs)
   * - S5
     - Hold aims in absolute counts would not follow the added registers.
     - low
     - the aims are counts per ``core_clk`` sink against the block's
     - runs/r32_fix.rst (Against the aims)


Revision B memory test
----------------------

The plan of revision B's memory test was read for faults before its RTL was
written. Its eleven findings were folded into the specification, and each is
below with the test or run that covers it. The testbench's memory-test
phase runs in ``test=core_reset +mbist``, and the fault bench is ``make
mbist-faults`` (Peafowl-SMBD verification, section Memory test of revision
B).

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The registers planned at 0x038 to 0x040 fill offsets at which
       ``test=errors`` expects ERROR for an address outside the map, so the
       locked bench fails on revision B.
     - high
     - the registers are placed at 0x044 to 0x04C, and 0x038 to 0x040 stay
       outside the map
     - ``test=errors`` on revision B
   * - B2
     - A test write to a register file takes the write mask that the
       request table gives when it has no write of its own, the slot write's
       12 of the 64 bits, so the other 52 bits are never written and the
       test passes over faults in them.
     - high
     - the collar sets every write-mask bit for a test write
     - ``test=core_reset +mbist`` (the test of all sixteen macros); the
       fault bench on macros 14 and 15
   * - B3
     - The start's acknowledge and the core's closing cross to ``hclk``
       through separate synchronizers, the register file sees the core
       closed first, and the start ends with ERROR while the test runs.
     - high
     - the test flag closes the ports at once, the register file sees the
       core closed only after the start's handshake, and the acknowledge
       carries taken or refused
     - ``test=core_reset +mbist``: the start, the refused starts and the
       core-register transfers during the test
   * - B4
     - A compare of the units' registered read data sees stale data, because
       those registers load only on function enables, and the credit banks'
       test address taken straight from the C0 pick adds a gate level to the
       credit check.
     - high
     - the test enters at existing input multiplexers (the credit unit's
       sweep and write-back), the compare takes the data at the macros'
       pins, and no pipeline stage is added
     - timing of the macro paths before and after the collars;
       ``test=grant_latency``, ``test=credits``
   * - B5
     - Correct macro models never make a compare mismatch, so the failure
       logic is never exercised and a fault in it goes unseen.
     - high
     - inject (MBIST_CTRL[17]) inverts the expected data of element E5
     - ``test=core_reset +mbist``: the tests with inject; mutants and
       coverage on revision B
   * - B6
     - One 8-bit address drives macros of 64, 128 and 256 rows, so addresses
       beyond a macro's depth wrap onto its low rows.
     - low
     - a collar ignores every address at or above its macro's depth
     - ``test=core_reset +mbist``; the fault bench's faults at the top rows
       of each macro kind
   * - B7
     - The plan gave revision B no cell estimate that counts the memory test,
       so the specification's cell limit had no planned size to be set from.
     - low
     - about 63,000 cells planned, the limit set at 126,000 (Peafowl-SMBD
       plan, Revision B)
     - revision B's synthesis
   * - B8
     - Comparators fed by the macros' read data toggle on every functional
       read, and a test multiplexer in front of each staging bank's write
       data repeats the shared bus eight times, both at a cost in the
       workload's power.
     - low
     - the comparators' inputs are held still outside a test read, and one
       multiplexer joins the shared staging write bus; the workload's power
       is to stay within 0.5 mW of the metal-only change's
     - revision B's sign-off power, 78.43 mW, misses it by 0.58 mW; read by
       instance, 0.35 mW of the excess is the macros' read-data nets loaded
       by the compare gates, which holding the comparators' inputs still
       does not remove (Revision B: memory test and layout, Aims)
   * - B9
     - A core reset clears the core's done and result, so a test that a core
       reset ends leaves the register file busy.
     - low
     - the register file follows the synchronized running level, which
       reports done or aborted
     - ``test=core_reset +mbist``: the core reset during the test
   * - B10
     - The element and background of the sequencer's counters lead the
       compare by four cycles, so a failure at the start of an element is
       reported under the next one.
     - low
     - the first failure's element and background are delayed with the
       compare
     - the elements reported by the fault bench
   * - B11
     - The test's own power is never stated, though every tested macro is
       accessed in every cycle.
     - low
     - the power from the memory-test run's activity goes into the hand-off
       notes (Peafowl-SMBD integration notes, Memory test)
     - ``make mbist-power``: 97.1 mW at SS over the test's 5,150 cycles, from
       a gate-level run of the project's own bench with the core ports idle
