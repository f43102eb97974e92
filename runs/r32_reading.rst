Reading of the derivative's release 1.3 layout
===============================================

The derivative's layout of release 1.3 (commit dfab2b3, the snapshot of
``build/peafowl_smbd_r32`` kept in ``/var/cache/peafowl-smbd/r32_rel13``) was
read before any change, and the block's layout of the same release
(``build/peafowl_smbd``) was read beside it with the same scripts. Nothing was
placed, routed or repaired. The commands were run from a tree at dfab2b3 with
``tools/reading.mk`` and the scripts below added (then passed to make with
``-f``; the Makefile now includes the rule). The tree also held
uncommitted changes of other work to the placement settings, which the rule
does not read.

.. code-block:: text

   make r32-reading READING_BUILD=/var/cache/peafowl-smbd/r32_rel13 READING_OUT=build/reading/r32
   make r32-reading READING_BUILD=build/peafowl_smbd READING_SLOTS=16 READING_OUT=build/reading/block

Each took about 30 s (30.7 s and 28.9 s wall, 1.7 GB at most, 4 threads). The rule
runs ``scripts/slot_reading.py`` on the clock-tree and route stages' DEFs, two
router sessions of ``scripts/hold_reading.tcl`` (functional and shift mode) on
``route/peafowl_smbd.odb`` with the corners of ``flow/corners.tcl``, one
router session of ``scripts/channel_reading.tcl`` on
``route/global_route.odb``, and ``scripts/reading_tables.py`` on what the
sessions wrote. Every figure below comes from these two runs unless a report
of the flow or of sign-off is named. Coordinates are in um from the die's
lower-left corner, and the notch starts at (172.7, 115.0).

Slot fields
-----------

Each field bit ``b`` of ``u_read_slots.g_slot[s].fields[b]`` has 32 copies.
The copies of one bit sit together, the issue multiplexer of that bit sits
among them, and ``u_read_slots.rdwr_<field>[k]`` sits within 3 to 4 um of its
multiplexer. The bit slices themselves are scattered over the south half of
the die. ``slot_bits.csv`` gives each of the 174 bits, and
``slot_fields.txt`` the table below.

.. list-table:: Fields in the derivative (route stage)
   :header-rows: 1

   * - field
     - bits
     - box of all copies
     - centroid
     - one bit's copies (median span)
     - multiplexer cells
     - rdseg driver, centroid
     - next stage in ``u_wr_sched``, centroid
   * - id
     - 8
     - (208.7, 91.3) to (228.5, 112.3)
     - (217.3, 101.9)
     - 7 x 20
     - 143
     - ``g_segmenter[*].id``, (200.1, 82.9)
     - ``wr_low``, (207.5, 112.2)
   * - conn
     - 9
     - (86.9, 9.2) to (182.8, 118.0)
     - (137.1, 94.6)
     - 9 x 8
     - 141
     - ``read_conn``, (183.3, 87.2)
     - ``wr_low``, (155.7, 108.6)
   * - tag
     - 16
     - (72.7, 2.2) to (184.0, 109.9)
     - (144.1, 49.0)
     - 12 x 8
     - 245
     - ``read_tag``, (185.3, 44.4)
     - ``pending_high``, (156.2, 16.0)
   * - offset
     - 64
     - (36.3, 2.2) to (312.2, 111.2)
     - (212.5, 56.4)
     - 17 x 5
     - 968
     - ``g_segmenter[*].offset``, (252.1, 11.4)
     - ``wr_high``, (246.7, 78.1)
   * - token
     - 32
     - (36.4, 2.2) to (222.8, 65.9)
     - (101.9, 11.9)
     - 12 x 9
     - 494
     - ``g_segmenter[*].token``, (217.9, 13.6)
     - ``pending_low``, (175.4, 15.6)
   * - length
     - 13
     - (236.8, 89.1) to (269.1, 108.0)
     - (253.5, 97.7)
     - 12 x 8
     - 195
     - ``g_segmenter[*].remaining`` and ``fits``, (261.4, 55.5)
     - ``pending_low``, (215.0, 112.0)
   * - req_offset
     - 32
     - (83.3, 8.9) to (311.8, 111.0)
     - (240.9, 84.4)
     - 14 x 5
     - 482
     - ``g_segmenter[*].req_offset``, (242.1, 79.8)
     - ``pending_high``, (244.9, 77.8)

The ``xport_wr_data`` pins that the fields reach lie on the notch floor at x
225.7 (id) to 282.6 (tag). Besides ``rdwr_*``, the copies of ``length`` feed
``cpl_length`` (the completion slot multiplexer), and every copy of an ``id``
bit reaches all 32 registers of ``match`` (the id compare), ``done`` and
``failed`` (through ``holders``) and its bit of ``write_done_id`` (the report
chain).
The other fields have no reader but ``rdwr_*``.

In the derivative 25 of the 32 token bits, 16 of the 64 offset bits, 8 of
the 16 tag bits and 6 of the 9 conn bits sit west of x = 140, where no driver,
reader or pin of theirs lies. The token and offset bits among them are in the
rows along the south edge under the staging banks (y 2 to 18), and the tag and
conn bits mostly around x 135. The block kept every slice within reach of its
reader:

.. list-table:: Median (largest) distance of a bit's slice from what drives and reads it, um
   :header-rows: 1

   * - field
     - driver to copies, block
     - driver to copies, derivative
     - ``rdwr`` to next stage, block
     - ``rdwr`` to next stage, derivative
   * - id
     - 90 (98)
     - 29 (81)
     - 41 (82)
     - 15 (58)
   * - conn
     - 28 (73)
     - 57 (130)
     - 6 (74)
     - 20 (155)
   * - tag
     - 34 (74)
     - 53 (124)
     - 6 (110)
     - 67 (98)
   * - offset
     - 74 (135)
     - 104 (207)
     - 11 (119)
     - 46 (250)
   * - token
     - 79 (129)
     - 138 (174)
     - 13 (49)
     - 86 (128)
   * - length
     - 71 (82)
     - 50 (71)
     - 35 (95)
     - 66 (89)
   * - req_offset
     - 19 (66)
     - 32 (221)
     - 4 (11)
     - 16 (74)

Placement thus keeps a slice whole (32 copies, multiplexer and ``rdwr``
together) and moves it as a unit to wherever rows are free, and the
``u_wr_sched`` beat registers follow the slices instead of the notch-floor
pins. Because every slot holds one copy of every slice, each slot's 174
registers span the whole spread.

.. list-table:: Gated trees of the slots (``g_slot[s].u_gate`` to its 174 registers)
   :header-rows: 1

   * - item
     - block, 16 slots
     - derivative, 32 slots
   * - width x height of one slot's registers
     - 151 to 160 x 102 to 109
     - 253 to 266 x 109 to 115
   * - buffers in one tree
     - 30 to 37 (530 in all)
     - 36 to 65 (1,475 in all)
   * - levels below the gate
     - 3
     - 3 (18 slots), 4 (9 slots), 3 or 4 (5 slots)
   * - routed wire of one tree
     - 938 to 1,037 um (15,637 in all)
     - 1,172 to 1,475 um (42,402 in all)

The wire is summed from the route stage's DEF over the gate's output net and
the nets of the buffers below it. The gates themselves sit near the middle of
the spread (x 153 to 186, y 44 to 71), and every tree's sinks have their
centroid at about (190, 60).

Clock-tree depth
----------------

Levels count every buffer and gate from ``core_clk`` to the sink's clock pin.
The tree builder's own log agrees with the count: path depth 6 to 8 in the
block and 7 to 9 in the derivative (the path depth line of ``cts/cts.log``;
``tools/logs/r32_fix.txt``).

.. list-table:: Levels by sink group (route stage)
   :header-rows: 1

   * - sinks
     - block
     - derivative
   * - slot field registers
     - 8: 4 buffers, slot gate, 3 buffers (2,784)
     - 8 (3,742) or 9 (1,826): 4 buffers, slot gate, 3 or 4 buffers
   * - push registers behind the queue gates (``u_order.g_queue``)
     - 7: 6 buffers, gate (2,088)
     - 9: 8 buffers, gate (1,863)
   * - push registers behind the FIFO gates (``u_output.g_fifo``)
     - 8: 4, gate, 3 (1,445)
     - 9: 5, gate, 3 (1,445)
   * - push registers behind the bank gates (``u_output.g_bank``)
     - 7 or 8: 4 or 5, gate, 2 (1,536)
     - 8: 5, gate, 2 (1,536) or 9: 7, gate, 1 (512)
   * - ungated registers of every unit
     - 6 or 7
     - 7 or 8
   * - SRAM clock pins behind the wrapper gates
     - 6 or 7
     - 7 or 8

The slot gate is the fifth cell from the root in both layouts. What the slots add is the fourth level below the gate in 14 of the 32
trees, which the derivative's wider spread needs. Every other branch is one
level deeper, and the queue gates two, which is the tree builder balancing
those branches against the later slot sinks. That last step is an inference
from the counts: this reading does not time the tree's insertion delay by
branch.

The table of the derivative's run record gives 9 to 10 levels. The release 1.3
layout has 7 to 9 by both this count and the tree builder's log, so that
figure does not describe the layout read here.

Hold cells of the route stage
-----------------------------

Hold cells are the cells named ``hold*`` that are in the route stage's DEF
and not in the clock-tree stage's. Most are ``HB1xp67`` to ``HB4xp67``, and
the rest are buffers that the same repair used. Each cell's endpoint is found
by following its output to the first register, macro or port. The endpoints
were then timed at FF in the mode whose repair added the cells: data pins in
functional mode, scan inputs in shift mode, both on ``route/shift.spef``. That
is the only extraction made after the shift-mode cells went in, and
extraction does not depend on the mode.

.. list-table::
   :header-rows: 1

   * - item
     - block
     - derivative
   * - cells added at the route stage
     - 2,925
     - 5,230
   * - hold cells among them (HB masters, buffers named ``hold*``)
     - 2,902 (2,453, 449)
     - 5,222 (5,061, 161)
   * - endpoints they reach
     - 2,981
     - 4,560
   * - of which scan inputs (shift mode)
     - 1,747
     - 3,479
   * - hold cells reaching scan inputs alone
     - 1,882
     - 3,903
   * - slot field scan inputs (``g_slot[*].fields[*]/SI``)
     - 616
     - 2,230

Three in four of the derivative's route-stage hold cells serve the scan
chains alone, and 2,230 of the 3,479 scan inputs that the cells reach belong
to slot field registers. Stitching by
location puts the copies of one bit in different slots next to each other on
a chain, so the shift path runs from one slot's gated tree into another's. In
the sample below, slot 5 (3 levels below its gate) launches at 177.8 ps and
slot 7 (4 levels) captures at 213.2 ps.

.. code-block:: text

   Startpoint: u_read_slots.g_slot[5].fields[103]$_SDFF_PP0_
   Endpoint: u_read_slots.g_slot[7].fields[103]$_SDFF_PP0_
     0.3  177.8 ^ u_read_slots.g_slot[5].fields[103]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
    34.6  212.4 v u_read_slots.g_slot[5].fields[103]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
    14.3  226.8 v hold22495/Y (HB1xp67_ASAP7_75t_R)
    12.8  239.5 v hold29712/Y (HB1xp67_ASAP7_75t_R)
     0.0  239.6 v u_read_slots.g_slot[7].fields[103]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)
    ...
    20.9  212.8 ^ clkbuf_leaf_3__024253_/Y (BUFx12_ASAP7_75t_L)
     0.4  213.2 ^ u_read_slots.g_slot[7].fields[103]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
          21.8   slack (MET)

For every endpoint, ``hold_endpoints.csv`` holds the launch and capture clock
times, the data path with and without its hold cells, and the hold time,
uncertainty and CRPR. An endpoint's need is put down to skew when its path
without the hold cells would meet the route stage's 15 ps hold margin at zero
skew but does not meet it with its own. It is put down to data when the path
misses even at zero skew and the capture clock is not later, and to both when
it misses at zero skew and the capture clock is later. For ports, the launch
time is the clock time that the input delay counts from.

.. list-table:: Derivative's endpoints by unit, FF (median skew, data path without hold cells, hold-cell delay in ps)
   :header-rows: 1

   * - unit
     - endpoints
     - skew
     - both
     - met without them at FF
     - medians
   * - ``u_read_slots``
     - 2,411
     - 2,279
     - 6
     - 126
     - 30.2, 36.5, 29.0
   * - ``u_push_path``
     - 1,554
     - 1,322
     - 6
     - 226
     - 31.0, 36.6, 34.2
   * - ``u_credit_unit``
     - 250
     - 187
     - 0
     - 63
     - 29.4, 47.8, 29.5
   * - ``u_desc_unit``
     - 117
     - 95
     - 16
     - 6
     - 46.3, 52.5, 58.1
   * - ``u_req_ingress``
     - 67
     - 41
     - 0
     - 26
     - 29.1, 44.7, 26.6
   * - ``u_cpl_unit``
     - 57
     - 52
     - 0
     - 5
     - 30.5, 30.9, 54.3
   * - ``u_req_table``
     - 36
     - 20
     - 16
     - 0
     - 49.0, 53.6, 66.8
   * - ``u_wr_sched``
     - 36
     - 27
     - 0
     - 9
     - 32.1, 37.6, 30.5
   * - ``u_ahb_regs``
     - 32
     - 28
     - 0
     - 4
     - 23.6, 40.9, 23.9

No endpoint needs its hold cells for a short data path alone: 4,051 of the
4,560 need them for skew, 44 for both, and 465 meet the margin at FF without
them (their cells were placed for another path into the same endpoint, for
the slow corner, or for the 5 ps margin of the post-route repair, which this
reading does not separate). The block splits the same way (2,320 skew, 74
both, 587 met). The largest groups of the derivative besides the slot scan
inputs are the push FIFO entries' scan inputs (453), the staging beat
registers ``main_beat`` and ``skid_beat`` from ``stor_tdata`` (205 and 202,
median skew 32 ps against a bare data path of 28 ps), and the staging banks'
``wd_in`` (126, skew 52.6 ps, because the capture clock passes the SRAM
wrapper's gate). ``hold_causes.txt`` lists the 20 largest groups with their
launch groups.

Worst hold at FF
~~~~~~~~~~~~~~~~

Sign-off's worst FF hold is +4.6 ps from ``u_push_path.u_staging.write_data[83]``
into ``u_push_path.g_bank[0].u_bank.u_macro/wd_in[83]``
(``build/signoff/peafowl_smbd_r32/timing/func/FF/hold.rpt``). The router
session on the route stage's layout finds the same path at +6.0 ps
(``hold_bank0.rpt``). In the block the worst path into bank 0's write data
is ``write_data[102]`` at +20.2 ps.

.. list-table:: Bank 0 write data at FF (router session, ps)
   :header-rows: 1

   * - item
     - block, ``write_data[102]``
     - derivative, ``write_data[83]``
   * - launch clock at the register
     - 168.4 (7 buffers)
     - 176.3 (7 buffers)
   * - capture clock at the SRAM, through the bank's gate
     - 217.8 (5 buffers, gate 51.4)
     - 229.3 (6 buffers, gate 60.0)
   * - skew
     - 49.4
     - 53.0
   * - data path
     - 116.2: clock to Q 53.8, INVx1 22.9, BUFx2 32.2, wire 7.4
     - 100.6: clock to Q 53.6, INVx2 20.1, BUFx2 ``hold19132`` 21.5, wire 5.4
   * - SRAM hold time, uncertainty, CRPR
     - 50.0, 8.0, -11.4
     - 50.0, 8.0, -16.4
   * - slack
     - +20.2
     - +6.0

.. code-block:: text

     4   28.8   22.2   33.8  134.3 ^ clkbuf_leaf_11_core_clk/Y (BUFx12_ASAP7_75t_L)
    16   56.4   37.9   31.2  165.5 ^ clkbuf_leaf_13_core_clk/Y (BUFx12_ASAP7_75t_L)
     1   25.4   58.4   60.0  225.5 ^ u_push_path.g_bank[0].u_bank.u_clock_gate.u_cell/GCLK (ICGx3_ASAP7_75t_R)
                44.3    3.8  229.3 ^ u_push_path.g_bank[0].u_bank.u_macro/clk (fakeram7_64x256)
                         8.0  237.3   clock uncertainty
                       -16.4  220.9   clock reconvergence pessimism
                        50.0  270.9   library hold time

The path is thin because the SRAM's 50 ps hold time (its typical view) and a
capture clock 53 ps later than the launch, most of it the bank's clock gate
(60 ps into a 58 ps slew), leave only 6 ps over the data path. The gate's
input comes from ``clkbuf_leaf_13_core_clk``, which drives 16 loads at a
38 ps slew. The launch register sits in the west strip at (26.2, 182.8), the
bank's pins face the channel at x 65.7, and the hold buffer ``hold19132``
(placed at the clock-tree stage) sits across the channel at (92.5, 191.7).
Against the block, the data path is 15.6 ps shorter, the skew 3.6 ps larger
and the CRPR credit 5 ps larger.

Staging channel
---------------

The channel runs from (65.65, 12.96) to (95.90, 215.28), between the two
columns of staging banks. The route stage's ``congestion_final.rpt`` is not
the last global route's: the router's log says that this route stored no
congestion markers and that the report holds those of an earlier global route
(9 markers, the same file as ``congestion_repair.rpt``). The reading therefore
takes the usage and capacity that the last global route stored in
``route/global_route.odb`` for every gcell (0.57 um) and layer, and the nets'
route guides from the same database. The stored capacity counts every track,
and the usage counts the reserved and blocked tracks as well as the nets, so
a gcell whose usage equals its capacity has no track left. No gcell of the
channel is over, as the route stage's zero overflow requires.

.. list-table:: Gcells at capacity in the staging channel (19,224 per layer)
   :header-rows: 1

   * - layer
     - block
     - derivative
     - where most lie in the derivative
   * - M2
     - 1,732
     - 1,639
     - x 95.2 and 95.8 (east banks' pin edge), 325 each
   * - M3
     - 2,340
     - 1,143
     - columns x 72.4, 78.1, 88.4 and 88.9, about 90 each
   * - M4
     - 1,043
     - 1,145
     - x 95.2 and 95.8, 281 and 325
   * - M5
     - 3,734
     - 2,586
     - spread over x 65.6 to 83.2
   * - M6
     - 1,447
     - 1,416
     - x 77.5 to 86.1
   * - M7
     - 2,788
     - 2,758
     - x 74.7 and 85.5 (the M7 straps' columns), 356 each

The two layouts were routed with different layer reserves (the block's and
``derivative/derivative.mk``'s), so the counts of full gcells compare their
free tracks, not their nets. The fullest gcells of the derivative are on M3
in the channel centre (x 71 to 88, y 83 to 112), with 20 to 22 nets each, for
example (86.07, 102.60) and (87.21, 99.75). The 7,812 nets that have a guide
on a full gcell of the channel run as follows:

.. list-table:: Nets on the derivative's full channel gcells
   :header-rows: 1

   * - source registers
     - sink registers
     - nets
   * - staging banks (``g_bank[*].u_bank.u_macro``, read data)
     - ``u_output.g_bank[*].hold``
     - 1,852
   * - ``u_output.g_bank[*].hold``
     - ``u_output.g_bank[*].hold`` and ``u_output.g_fifo[*].entry``
     - 1,258
   * - ``u_staging.write_data``
     - staging banks (write data)
     - 777
   * - ``u_output.c_select`` and ``u_output.g_bank[*].hold``
     - ``u_output.g_fifo[*].entry``
     - 726
   * - ``u_output.g_bank[*].hold``
     - ``u_output.g_fifo[*].entry``
     - 514
   * - ``u_output.g_fifo[*].entry``
     - ``u_output.xport_push_tdata``
     - 365
   * - clock tree
     - clock tree
     - 284
   * - ``smb_req_data`` pins
     - ``u_req_ingress.beat_buffer``
     - 68
   * - slot field copies, ``u_desc_unit`` and the credit unit
     - ``u_read_slots`` (``rdwr_token`` 53, ``rdwr_tag`` 19 and other issue registers)
     - 135

By unit, 6,417 of the 7,812 nets run from ``u_push_path`` to
``u_push_path``. Of the 219 nets on the 12 worst M3 gcells, 193 run within the
push path (the banks' read data into the output hold registers, the hold
registers into the FIFO entries, and the staging write data into the banks),
14 carry the push output's controls (``xport_push_tready``,
``u_credit_unit.core_open``) to ``xport_push_tdata``, and 5 are clock nets.
The read slots' 135 nets are the west token and tag slices reaching their
issue registers across the channel's south end. Units of unnamed cells were
found by following each net back and forward to the first registers.
``channel_worst_nets.csv`` lists the worst gcells' nets with their driver
cell and sinks, and ``channel_full_nets.csv`` every net on a full gcell.

Not done
--------

* The guides and stored usage were read, not ``write_guides`` output, and the
  usage per gcell was not checked against the router's per-layer totals, which
  count resources differently (the log's M2 demand is 149,735 against a
  stored usage of 2,997,442 over the die).
* The hold classification uses each endpoint's worst FF path only. Hold cells
  that serve another startpoint into the same endpoint, or the slow corner,
  are counted with the endpoint but not timed on their own path.
* The clock tree's latency by branch was not timed, so the balancing
  explanation of the extra levels is not measured.
* The scripts were seen to fail with exit 1 on a missing build folder, a DEF
  with a garbled line in its nets, a hold report with an unparsed line, a
  missing gcell table, and (the router sessions) a missing endpoint list and
  a missing global-route database. No test case was added to CI for them.
