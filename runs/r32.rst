Derivative at 32 read slots
===========================

This is release 1.3's record. Release 1.4 replaced the layout: the reading of
this one is in runs/r32_reading.rst and the fix, its tries and its sign-off
in runs/r32_fix.rst. The reading counted the clock tree's path depth at 7 to 9
levels (the clock-tree log's path depth agrees), not 9 to 10 as the table
below gives.

The derivative (``peafowl_smbd_r32``) is release 1.2's RTL with the late
change's and the metal-only change's patches and ``READ_SLOTS`` at 32
(``derivative/read_slots_32_rtl.patch``), laid out by the block's stages in
the block's floorplan, outline, pins, power grid and spare lattice. Its runs
were made with ``make r32`` at 8 threads: the placement and the routing
tries with commit 6579ec5's flow and the settings on the command line, the
first signed-off layout at commit 89173d7, and the layout that was signed
off last, with its port buffers, at commit 4cc218e, whose stage hashes
follow each setting's value.

Synthesis
---------

The slot-count synthesis of release 1.0 (runs/read_slots.rst, commit e34ee95)
missed its estimate by 17 ps at 32 slots and named no path. With both
changes, the derivative's synthesis now gives:

.. code-block:: text

   Note: [FLOW-040] 58552 cells, 21021 of them registers, area 30896.0; the clock of 1000 ps is
   missed by 3 ps, at core_clk, by an estimate of the layout (wires, clock tree, buffers at the ports)

That is 58,536 cells once the constant drivers are taken out (the figure that
the floorplan check counts), against 52,427 for the metal-only change at 16
slots. The estimate's miss is its own, and it names no path either, so the
derivative was placed from the release RTL before anything was changed.

Placed paths
------------

Placed at SS with ideal clocks at the block's density target (0.62), the
derivative met setup with +54.1 ps (the block +56.3 ps). Its worst paths are
the block's, and no path of the read slots is among the ten worst of
``core_clk``:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - start
     - end
   * - +54.1
     - ``u_credit_unit.c3_op[34]``
     - ``u_credit_unit.result_outcome[14]``
   * - +54.3
     - ``smb_req_valid``
     - ``u_req_ingress.smb_req_ready``
   * - +58.4
     - ``smb_req_valid``
     - ``u_req_ingress.buffer_count[1]``
   * - +62.1
     - ``u_req_ingress.length_low[16]``
     - ``u_req_ingress.request_too_long``
   * - +64.8
     - ``smb_req_valid``
     - ``u_req_ingress.beat_buffer[1][26]``

No RTL fix was needed, so the derivative has no pipeline change and its only
RTL difference from the metal-only change is the slot count.

Clock tree
----------

The derivative's clock tree is larger than the block's by more than its
registers. Each read slot's 174 field registers sit behind the slot's own
clock gate, and placement spreads them by bit over most of the die's width:

.. list-table::
   :header-rows: 1

   * - item
     - block
     - derivative
   * - ``core_clk`` sinks
     - 17,900
     - 20,865
   * - tree buffers
     - 1,467
     - 2,700
   * - levels
     - 6 to 8
     - 9 to 10
   * - latency
     - 302.8 to 329.1 ps
     - 365.6 to 392.6 ps
   * - tree wire
     - 42,287 um
     - 80,628 um
   * - x span of one slot's registers
     - 135 to 295 um
     - 30 to 305 um
   * - buffers in the gated trees
     - 840 in 32 trees
     - 2,019 in 46 trees, over 40 in each slot's
   * - hold buffers, clock-tree stage
     - 5,918
     - 9,067
   * - hold buffers, route stage
     - 2,468
     - 5,166

Letting the tree copy the slots' clock gates (tried once at the clock-tree
stage) made 58 copies and left the tree as it was (2,623 buffers, 363.9 to
388.6 ps), so it was not kept. The larger tree and its hold buffers are
listed as a weakness of the derivative.

Routing
-------

The route stage refuses detailed routing while the last global route leaves
any overflow. At the block's settings the derivative stopped there. Every
try below ran the place, clock-tree and route stages again from the same
netlist, and the table gives the edges over their adjusted capacity with
where the congestion reports put them:

.. list-table::
   :header-rows: 1

   * - density
     - layer reserves and other settings
     - first global route
     - last global route
   * - 0.62
     - the block's (M2 0.4, M3 0.15, M4 0.25, M5 0.2, M6 0.1, M7 0.1)
     - 2, staging channel
     - 1, M2 at (82.65, 96.33) um
   * - 0.62
     - M2 0.35
     - 2
     - 3, M3, M5 and M6
   * - 0.65
     - the block's
     - 0
     - 2, M3, channel at (77 to 87, 85 to 92) um
   * - 0.65
     - M3 0.1
     - 0
     - 3, channel and (175, 16) um
   * - 0.65
     - a soft placement blockage of 40% over the channel's centre
     - 4, inner corner of the notch
     - 2, M2 under the notch floor at x 173 to 197 um
   * - 0.65
     - that blockage and one of 40% under the notch floor
     - 0
     - 4, channel inside the blockage
   * - 0.65
     - hold margin 10 ps
     - 0
     - 1, M3, channel
   * - 0.65
     - M5 0.1, M7 0.05
     - 0
     - 1, M2 at (82.65, 91.2) um, with free tracks
   * - 0.65
     - M5 0.1, M7 0.05, hold margin 10 ps
     - 0
     - 4, M3 and M7, channel
   * - 0.65
     - M2 0.35, M5 0.1, M7 0.05
     - 0
     - 1, M3
   * - 0.65
     - M2 0.35, M3 0.1, M5 0.1, M7 0.05
     - 0
     - 0
   * - 0.65
     - the same, with port buffers at the pins beyond 20 um (below)
     - 0
     - 1, M6 at (235.41, 23.94) um, a gcell edge of capacity 1 beside a
       request-table bank
   * - 0.65
     - the same, beyond 40 um
     - 0
     - 0

At 0.62 the placer had no room over the derivative's 59.5% and spread the
cells evenly, so the staging channel's centre, where the eight banks' buses
cross, filled as much as the rows around it. At 0.65, the block's headroom
over its own placed utilization, the first global route was clean in every
try, and the overflow came from the route stage's hold buffers (4,300 to
4,800 of them). The blockage tries showed that the channel overflows on
through-routes, not on the cells inside it: with its cells thinned to 40% the
channel still overflowed within the blockage. The edges that remained lay on
the gcell columns of the M5 straps' via stacks, where M2 and M3 have the
fewest tracks, and the layers with most room over the die (M2 21%, M5 17%, M7
15% of their tracks) keep smaller reserves. The last row is the setting of
``derivative/derivative.mk``, and the one before it shows how narrow the
margin is: 16 more buffers moved one edge over. The same global route came out at 4 and at 8
threads (equal totals to the track). The detailed router ended with 0 markers
after its repair passes, apart from the 1,114 notch markers that every layout
of the L carries (first routes).

.. code-block:: text

   Total          7359461       1582648           21.50%             0 /  0 /  0
   Total          7359478       1588125           21.58%             0 /  0 /  0
   post route: 0 markers left after timing repair

Routed timing by the flow's own report, functional mode, SS and FF: setup
+37.2 ps, hold +6.0 ps (into push bank 0's write data; the block +36.5 ps and
+14.0 ps). Shift mode: setup +905.3 ps, hold +6.0 ps. The layout without the
port buffers of the next section had +48.9 ps and +14.3 ps, and gave SIGNOFF
PASS too (setup +30.0 ps, hold +13.9 ps) before it was replaced.

Port buffers
------------

The first set of the derivative's views failed correlation with flat timing
(``make r32-correlation``) on 10 boundary paths, by at most 0.7 ps beyond the
bar:

.. code-block:: text

   SS: worst optimism +5.6 ps, hold u_port0/smb_req_data[127] from p0_smb_req_data[127]
   SS: worst pessimism -20.2 ps, setup u_port0/smb_req_data[33] from p0_smb_req_data[33]
   TT: worst optimism +5.7 ps, hold u_port1/smb_req_data[127] from p1_smb_req_data[127]
   correlate: 10 failures

Every port gets a buffer at the clock-tree stage unless its only load is
already a buffer, which repair after placement may have put anywhere. In the
derivative the pins ``smb_req_data[127]``, ``[8]`` and ``[33]`` drove such
buffers 93, 93 and 84 um inside, and the models lump that wire into the pin.
Nine in ten of the block's own port buffers lie within 7.8 um of their pin.
A repair buffer now stands in for the port buffer only within
``PORT_BUFFER_REACH`` (40 um in the derivative, unset in the block), and
otherwise the port gets its own buffer placed at its pin: 54 such buffers in
the derivative. Correlation then passed (below).


Unit slacks and the spare array
-------------------------------

The spare array's pitch rests on each unit's worst setup slack at SS against
the 76.8 ps that a gate at full reach adds. ``scripts/unit_slack.tcl`` on
the views' netlist, functional constraints and SS parasitics of each layout
(``sta``):

.. list-table::
   :header-rows: 1

   * - unit
     - metal-only change (ps)
     - derivative (ps)
   * - ``u_req_ingress``
     - 66.4
     - 47.1
   * - ``u_push_path``
     - 43.0
     - 37.5
   * - ``u_credit_unit``
     - 31.0
     - 43.7
   * - ``u_cpl_unit``
     - 78.5
     - 57.6
   * - ``u_read_slots``
     - 124.3
     - 89.8
   * - ``u_desc_unit``
     - 61.4
     - 74.9
   * - ``u_req_table``
     - 110.5
     - 64.4
   * - ``u_wr_sched``
     - 113.0
     - 152.8
   * - ``u_ahb_regs``
     - 239.7
     - 205.8
   * - ``u_core_reset``
     - 841.9
     - 840.7

In the derivative every unit but the register file, the work-request
scheduler and the reset synchronizer has a worst path that cannot take a gate
at full reach (76.8 ps). The read slots fell from 124.3 to 89.8 ps and the
request table from 110.5 to 64.4 ps. The same lattice gives 1.68% of the
derivative's 79,132 placed standard cells, inside 1.5% to 2%, so it was kept.

Trial and correlation
---------------------

``make r32-trial`` places and routes the trial top level unchanged with two
copies of the derivative's views, and ``make r32-correlation`` times it with
each copy as its timing model and flat, against the bar of the integration
notes (5 ps optimism, 20 ps pessimism). Both ran on the views of the signed-off
layout (commit 4cc218e's flow). The metal-only change's trial, rerun with the
same scripts, is given beside it.

.. list-table::
   :header-rows: 1

   * - item
     - metal-only change's views
     - derivative's views
   * - global-route overflow, router markers
     - 0, 0
     - 0, 0
   * - block pins reached
     - 2,338 of 2,338
     - 2,338 of 2,338
   * - setup, SS / TT / FF
     - +15.0 / +136.9 / +190.5 ps
     - +36.4 / +152.7 / +209.8 ps
   * - hold, SS / TT / FF
     - +34.6 / +26.2 / +16.5 ps
     - +37.0 / +27.9 / +15.1 ps
   * - worst optimism of the models
     - 4.4 ps (runs/correlation.rst)
     - 4.5 ps, TT hold of ``u_port1/smb_req_data[127]``
   * - worst pessimism of the models
     - 19.8 ps
     - 19.8 ps, SS hold of ``u_port1/xport_hdr_data[7]``

.. code-block:: text

   SS: 2154 setup and 2152 hold boundary paths compared, 180 setup and 182 hold untimed in both tables
   TT: worst optimism +4.5 ps, hold u_port1/smb_req_data[127] from p1_smb_req_data[127]
   correlate: every boundary path within +5 and -20 ps

The same top, the same pins and the same constraints took either set, so the
derivative drops into the top that the metal-only change's views were tried
in. ``runs/trial_r32_routed.png`` is the derivative's trial and
``runs/trial_routed.png`` the metal-only change's.

Sign-off
--------

``signoff run signoff/peafowl_smbd_r32.toml -j 8 --record`` on the layout
that ``make r32`` builds at commit 4cc218e, in 32 minutes. The frozen table
holds the ports, pins, pin order and outline of the metal-only change's
layout, and the limits are the derivative's (cells 118,000, pull rate at
least 200 Gb/s, grant within 12 cycles):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 56 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 86 s
   PASS  design       14 of 14 items passed, 216 s
   PASS  placement    4 of 4 items passed, 252 s
   PASS  frozen       4 of 4 items passed, 267 s
   PASS  coverage     3 of 3 items passed, 305 s
   PASS  lvs          7 of 7 items passed, 458 s
   PASS  bench        16 of 16 items passed, 467 s
   PASS  parasitics   3 of 3 items passed, 563 s
   PASS  electrical   13 of 13 items passed, 564 s
   PASS  slack        42 of 42 items passed, 568 s
   PASS  corners      11 of 11 items passed, 568 s
   PASS  grid         7 of 7 items passed, 586 s
   PASS  equiv        6 of 6 items passed, 602 s
   PASS  rtl          6 of 6 items passed, 605 s
   PASS  crossings    5 of 5 items passed, 634 s
   PASS  power        4 of 4 items passed, 929 s
   PASS  macros       15 of 15 items passed, 1176 s
   PASS  routing      5 of 5 items passed, 1312 s
   PASS  gatesim      24 of 24 items passed, 1322 s
   PASS  ir           2 of 2 items passed, 1331 s
   PASS  exceptions   3 of 3 items passed, 1721 s
   PASS  clocks       16 of 16 items passed, 1722 s
   PASS  constrained  19 of 19 items passed, 1722 s
   PASS  sdc          23 of 23 items passed, 1724 s
   PASS  drc          3 of 3 items passed, 1828 s
   PASS  mutants      2 of 2 items passed, 1903 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS peafowl_smbd_r32: 30 passed; not applicable: antenna, levels, faults, record

.. list-table:: The block against the derivative (closing sign-off runs)
   :header-rows: 1

   * - figure
     - metal-only change, 16 slots
     - derivative, 32 slots
   * - synthesized cells
     - 52,427
     - 58,536
   * - routed standard cells (final DEF, taps and fill aside)
     - 73,503
     - 86,396
   * - setup, SS, func
     - +38.7 ps
     - +32.5 ps
   * - hold, worst corner
     - +12.7 ps (FF)
     - +4.6 ps (FF)
   * - static IR drop, VDD and VSS
     - 1.01%, 1.17%
     - 1.15%, 1.24%
   * - power on the workload run
     - 77.35 mW
     - 77.64 mW, 54.88 mW in the macros
   * - port-register skew, ``core_clk`` and ``hclk``, SS
     - 28.8 ps, 2.6 ps
     - 13.6 ps, 5.6 ps
   * - READ payload, workload (``push_gbps``)
     - 239.8 Gb/s
     - 240.5 Gb/s
   * - RDMA reads, workload (``pull_gbps``)
     - 78.7 Gb/s
     - 87.6 Gb/s
   * - RDMA reads, WRITEs alone (``pull_rate_gbps``)
     - 104.7 Gb/s (bench run of the patch)
     - 209.3 Gb/s
   * - mutants caught
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

Power is compared on the same workload run, whose stimulus the pull-rate
patch does not change: the derivative draws 0.3 mW more. Its hold slack at FF
(+4.6 ps, push bank 0's write data) is the thinnest of the four layouts.

The derivative's own draw of mutants left 12 and 19 besides 95 and 106. Mutant
12 holds ``pcmd_ring_beat`` at the WRITE's ring beat for a send, which
``push_output`` stores but never reads for a send (it loads the send's cursor
from its slot). Mutant 19 moves one of the reset writes of ``fill_order`` to
another entry, and every entry is written by an allocation before
``fill_count`` lets it be read. Both are argued unobservable from the RTL;
neither is proved, and no test was added for them.

The project's own checks on the same layout (``make r32-checks``): 0 failed.
Equivalence of the routed netlist with the derivative's sources passed, the
16 chains shift (1,313 to 1,314 flops), SLVT is 3.0% of the routed cells, the
port-register skew is 17.9 ps (``core_clk``) and 5.7 ps (``hclk``) at SS on
the routed parasitics, and the floorplan and spare rules pass on the placed
and routed layouts with the derivative's starting utilization (54.9%).
