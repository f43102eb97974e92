Trial top level
===============

``make trial`` builds ``peafowl_nic_trial``, a top level with two copies of
the block read from the late change's views as hard macros (``u_port0`` and
``u_port1``, abstract and timing models), and routes it with the block's own
router settings. In each notch a stand-in for the port's transport engine
holds one register on every notch port: 134 launch registers that drive the
block's inputs and 423 capture registers that take its outputs, clocked by the
top's ``core_clk``. The west- and south-edge ports of both copies go to
top-level pins (``p0_*``, ``p1_*``), constrained by ``trial/trial.sdc`` with
the block's own budgets, counted from the top's clock at the latency that the
NIC gives the neighbours on those ports (Port budgets, below). The figures
below are from ``make trial`` in commit 9888aa4 with the trial and view scripts of commit 586185c,
on 4 threads in under a minute, on the late change's views as ``make
eco-views`` writes them there: abstract, pin table and models byte for byte
those of release 1.1, and ``peafowl_smbd_top.sdc`` with the bound on
``core_rst_n`` (runs/correlation.rst). The before case is ``make trial`` on
commit 9888aa4 as it stood, on release 1.1's views with their own
``peafowl_smbd_top.sdc``, which repeated the figures of the routing at commit
5730ef5 exactly. The first routing, on
release 1.0's views, differed in the top's timing only (worst SS setup
-34.7 ps, 2,962 hold buffers), because the models' clock-to-output arcs were
then read without derates.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 362.88 x 495.72 um
   * - ``u_port0``
     - (6.912, 9.024) um, R0
   * - ``u_port1``
     - (6.912, 259.200) um, R0, 250.176 um above ``u_port0``
   * - channel between the copies
     - 20.136 um; ``u_port1``'s 121 south-edge signal ports leave by it to
       top pins on the west edge
   * - top pins
     - in line with each block pin on the same layer; ``core_clk`` and
       ``hclk`` below ``u_port0``'s clock pins

Both copies are R0, so that one copy's pin table serves both. The copies
stand one above the other, five bump pitches apart, so that both bump grids
fall on one top grid. The x of a copy is a multiple of 1.728 um, on the
sites and the M5 and M7 tracks. Its M4 and M6 pins are on the top's tracks
only at a y that is a multiple of 0.192 um, so 250 um itself cannot be used:
at 249.984 um the global router's 0.57 um cells left ``u_port0``'s 266
notch-floor pins in cells that the block closes (capacity 0), and at
250.176 um both notch floors lie 0.35 and 0.30 um into their cells and
overflow is 0. ``u_port1``'s bump grid is therefore 0.176 um north of
``u_port0``'s, which a 16 um bump pad over a 2 um M9 strap absorbs.

The abstract as written
-----------------------

With the abstract as released (``SIZE 345.492 BY 230.04``, obstructions cut
to the L), the top's tools read each copy as its bounding box and put nothing
in the notch (``make trial-notch-probe``, on the final floorplan):

.. code-block:: text

   [INFO TAP-0005] Inserted 595 tapcells.
   notch u_port0: rows 0.0 of 19869.2 um2, stand-ins 0 inside, 0 outside, 557 unplaced
   [INFO GPL-1003] Available Free Area         12852.4483
   notch u_port0: rows 0.0 of 19869.2 um2, stand-ins 23 inside, 534 outside, 0 unplaced, pin distance mean 84.9 max 263.7 um
   [INFO DPL-0008] Fixed instances area within core: 159270.75 um^2
   notch u_port0: rows 0.0 of 19869.2 um2, stand-ins 0 inside, 557 outside, 0 unplaced, pin distance mean 93.1 max 263.6 um

The tap step cut every row around the bounding box, global placement counted
the whole box as taken, and legalization moved the last stand-ins out of the
notch. Keeping the notch rows changed nothing, because legalization still
treats the box as occupied. An OVERLAP layer added to a run-time copy of the
technology LEF, with the L as an OVERLAP obstruction in a copy of the
abstract, gave a byte-identical DEF with this router. On an earlier
floorplan (copy 0 at y = 8.64 um), OpenROAD's own legalizer honoured it and
kept 102 stand-ins in the notch, but its global
placement still saw only 18,990 um2 free, and its placement check then
failed (``DPL-0011``, ``DPL-0033``).

What works is a run-time copy of the abstract (``trial/abstract_lef.py
--cut-size``) that gives ``SIZE 172.746 BY 230.040``, the L's west part, with
the top removing its rows, and so every cell, under the rest of the L with
the block's 2.16 um halo (``trial/rows.tcl``). The notch-floor pins and three
south pins then lie outside the stated size; routing and the pin check had no
trouble with that. The stand-ins are then all in their own notch:

.. code-block:: text

   notch u_port0: rows 19225.7 of 19869.2 um2, stand-ins 557 inside, 0 outside, 0 unplaced, pin distance mean 15.2 max 50.5 um
   notch u_port1: rows 19252.3 of 19869.2 um2, stand-ins 557 inside, 0 outside, 0 unplaced, pin distance mean 15.5 max 44.9 um

Power grid
----------

The grid generator keeps its straps off the copies and stops on their M9 pins
(``PDN-0179 Unable to repair all channels``). The copies therefore leave the
supply nets while it runs, and one 2 um M9 strap of the top is drawn over the
whole core at each x where a copy has a supply pin. The abstract of release
1.0 closed M9 over the L, so that any top strap reaching the pins, which start
2.151 um inside the edge, overlapped an obstruction; release 1.1 leaves M9
open, since it holds only the supply pins. ``trial/check_supply.tcl`` finds
every pin shape under a top strap of its own net, and fails with one VSS
strap removed:

.. code-block:: text

   supply: 28 pin shapes covered, 0 missed

``check_power_grid`` reports every shape of VDD and VSS connected.

Clock tree
----------

The tree builder takes a copy as its size, and its wires crossed the
south-east part of the L, where global routing could not pass them (1,276
cells over capacity). The trunks are therefore placed by script round the
east margin (13 buffers on ``core_clk``, 9 on ``hclk``), with one tree below a
root in each notch. Delay buffers ahead of a notch root or a copy's pin set
the stand-ins' arrival to the copy's pin arrival plus the block's mean
port-register latency, first on estimates and again on extracted wires after
detailed routing. On the extracted top (mean of early and late arrival, ps):

.. list-table::
   :header-rows: 1

   * - corner
     - copy
     - pin
     - stand-ins mean (min, max)
     - offset mean (min, max)
     - block's mean latency
   * - SS
     - 0
     - 228.7
     - 507.1 (503.6, 509.9)
     - 278.3 (274.9, 281.1)
     - 279.2
   * - SS
     - 1
     - 334.6
     - 623.7 (620.3, 627.2)
     - 289.1 (285.7, 292.6)
     - 279.2
   * - TT
     - 0
     - 159.4
     - 372.1
     - 212.7 (209.2, 215.9)
     - 212.1
   * - TT
     - 1
     - 254.6
     - 466.9
     - 212.2 (208.2, 216.2)
     - 212.1
   * - FF
     - 0
     - 119.6
     - 294.9
     - 175.3 (171.2, 178.8)
     - 174.1
   * - FF
     - 1
     - 208.8
     - 376.2
     - 167.3 (162.8, 171.6)
     - 174.1

The block's mean latencies are those of the late change's views
(``reports/port_latency_*.txt``). The stand-ins come within 9.9 ps of them at
SS and 6.8 ps at FF. ``hclk`` is a buffered net with no register at the top.
It reaches ``u_port0`` between 31.7 and 36.2 ps and ``u_port1`` between 297.0
and 334.4 ps at SS (early and late), and the AHB-Lite budgets follow each
copy's pin (Port budgets, below).

Routing
-------

Global routing ends with no gcell edge over capacity, and detailed routing
with no marker (the DRC report is empty), on M2 to M7 as in the block. Every
signal pin of both copies is reached by a routed wire
(``trial/check_pins.py``):

.. code-block:: text

   route: global routing overflow 0
   check_pins: 2 copies, 1169 signal pins each, 2338 reached, 0 failed

With ``p0_xport_hdr_valid``'s wire removed from the routed DEF
(``make trial-check-case``), the check fails with ``FAIL unreached
u_port0/xport_hdr_valid``, as before the change. The top
holds 1,114 stand-ins, 100 clock buffers, 2,393 hold buffers and 115 other
repair cells, and 52,612 um of signal wire, where the before case held 102,
3,517, 152 and 53,092 um (cells counted by instance name in the routed
netlist, wire from the router's log). No GDS was merged and no DRC deck was
run on the top; the router's markers are the only DRC figure.

Port budgets
------------

Before the change the budgets of the west and scan ports counted from the
first stand-in's clock pin (``-reference_pin``). OpenSTA takes a reference
pin's late arrival in setup checks and its early one in hold checks, and gives
a port's path no reconvergence credit against the copy's own clock path, so
the 5% derates acted on the whole trunk at both ends. At SS the launch of
``p1_stor_tvalid`` counted from 658.2 ps, where the stand-ins' mean is
623.0 ps, and its capture from 314.9 ps at the copy's pin, where the mean is
334.8 ps. The same pessimism at FF asked for hold buffers on the west inputs,
which are slower at SS (18.7 ps on ``p1_stor_tvalid``, 35.5 ps on
``p0_stor_tvalid``). The AHB-Lite budgets counted from the source plus the
block's ``hclk`` latency, so they ignored the 280 ps between the two copies'
``hclk`` pins, and hold repair gave ``u_port1``'s AHB-Lite inputs up to five
delay cells each.

In the NIC the neighbours on these ports are clocked with the block's own port
registers. Every budget of the west and south edges now counts from the top's
clock at that latency: the mean of early and late arrival at the copy's clock
pin plus the block's mean port-register latency of that clock at the corner,
from the views' report. The reference pin is the buffer that drives the copy's
clock pin, so that the budget follows the tree at every corner and is the same
in both timings of ``make correlation``, and half the spread between its early
and late arrival is taken out of each budget (``port_budgets`` in
``trial/trial.sdc``). The budgets themselves are the block's (550 ps on the
west edge, 400 ps on scan, 1,000 ps on AHB-Lite and 800 ps on ``hresetn``,
minimum 0). For ``p1_ahb_hrdata[7]`` at SS the output delay is 731.94 ps,
counted from the late arrival of 333.70 ps at ``p1_hclk_pin_1`` (early
296.42 ps). The output is then required at 1,601.76 ps before uncertainty:
the next edge at 2,000 ps, plus the mean of 315.06 ps and the block's
286.7 ps, less the 1,000 ps budget.

The latencies differ by corner, so a layout session that repairs SS and FF
together reads the constraints once for each corner, as a mode of its own
(``read_trial_sdc`` in ``trial/libraries.tcl``). The stages read them again
wherever a delay buffer goes ahead of a copy's clock pin, which makes that
buffer the new reference, and ``trial/extract.tcl`` reads them after the
parasitics. ``tools/trial.mk`` now reruns every stage that times the top when
``trial/trial.sdc`` or the views' ``peafowl_smbd_top.sdc`` changes.

Timing of the top
-----------------

The router's own report on the extracted top, each corner in a session of
its own, with each copy as its timing model and ``peafowl_smbd_top.sdc``
applied:

.. list-table::
   :header-rows: 1

   * - corner
     - worst setup before (ps)
     - worst setup after (ps)
     - TNS before, after (ps)
     - worst hold before (ps)
     - worst hold after (ps)
   * - SS
     - -19.9 (``p1_stor_tvalid``)
     - +36.8 (``p1_stor_tvalid``)
     - -49.7, 0
     - +47.1
     - +41.1
   * - TT
     - +117.9
     - +151.5
     - 0, 0
     - +21.7
     - +28.4
   * - FF
     - +186.5
     - +210.9
     - 0, 0
     - +8.5 (``p1_stor_tvalid``)
     - +14.4 (``p0_cap_65`` to ``p0_launch_65``)

Five ends missed setup at SS before the change, all west inputs, and none
does now. The worst setup at SS is still on ``p1_stor_tvalid``, now with no
hold buffer on it:

.. code-block:: text

    0.0    0.0   clock core_clk (rise edge)
  353.6  353.6   clock network delay (propagated)
  809.4 1163.0 v input external delay
    5.9 1168.9 v p1_stor_tvalid (in)
    0.4 1169.3 v u_port1/stor_tvalid (peafowl_smbd)
        1169.3   data arrival time

 1000.0 1000.0   clock core_clk (rise edge)
  314.7 1314.7   clock network delay (propagated)
  -30.0 1284.7   clock uncertainty
    0.0 1284.7   clock reconvergence pessimism
        1284.7 ^ u_port1/core_clk (peafowl_smbd)
  -78.6 1206.1   library setup time
        1206.1   data required time
         36.8   slack (MET)

Hold cells on the copies' input nets, counted back from each block pin
through the buffers that drive it:

.. list-table::
   :header-rows: 1

   * - copy and edge
     - before
     - after
   * - ``u_port0``, west
     - 685
     - 471
   * - ``u_port1``, west
     - 1,088
     - 448
   * - ``u_port0``, AHB-Lite
     - 100
     - 203
   * - ``u_port1``, AHB-Lite
     - 297
     - 62
   * - both, scan
     - 52
     - 95

The rest of the 2,393 hold buffers are on the notch paths between stand-ins.
The repair keeps some slack in hand on ends that meet hold narrowly, so most
of these are padding: at FF the west input ``p0_stor_tdata[238]`` has
67.1 ps of hold slack with one hold buffer of 31.7 ps, and
``p0_ahb_hwdata[3]`` 149.3 ps with four of 109.6 ps together.

On release 1.2's views
----------------------

``make trial`` and ``make correlation`` were run again on the metal-only
change's views of release 1.2 (``make metal-views``, from the layout of
runs/metal.rst, commit 586185c's scripts), the set that the integration notes
tell the transport team to take. The top routed with no overflow and met
setup and hold at every corner, each timed in a session of its own:

.. list-table::
   :header-rows: 1

   * - corner
     - worst setup (ps)
     - TNS (ps)
     - worst hold (ps)
   * - SS
     - +15.0
     - 0
     - +34.6
   * - TT
     - +136.9
     - 0
     - +26.2
   * - FF
     - +190.5
     - 0
     - +16.5

The top holds 2,743 hold buffers. Its worst SS setup is 21.8 ps below the
run on release 1.1's views; the copies' abstracts and pin tables are the
same, and the paths were not compared one by one.

Not done
--------

- No GDS of the top was merged and no DRC deck or LVS was run on it; the
  router's markers are the DRC figure.
- The router's post-route steps beyond repair and incremental routing, and
  antenna checks, were not run.
- The hold padding of the repair was not reduced; the settings of the
  trial's repair are as they were.
