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
the block's own budgets. The figures below are from ``make trial`` at commit
5730ef5, on the views of release 1.1 (abstract with M9 open,
``peafowl_smbd_top.sdc``), about two minutes on 8 threads. The first routing,
on release 1.0's views, differed in the top's timing only (worst SS setup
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
     - 228.9
     - 506.9 (503.0, 509.1)
     - 278.0 (274.2, 280.2)
     - 279.2
   * - SS
     - 1
     - 334.8
     - 623.0 (620.2, 626.2)
     - 288.2 (285.4, 291.4)
     - 279.2
   * - TT
     - 0
     - 159.5
     - 371.6
     - 212.0 (208.2, 214.4)
     - 212.1
   * - TT
     - 1
     - 254.8
     - 466.5
     - 211.7 (208.9, 215.1)
     - 212.1
   * - FF
     - 0
     - 119.9
     - 294.3
     - 174.4 (170.7, 177.0)
     - 174.1
   * - FF
     - 1
     - 209.1
     - 376.1
     - 167.0 (163.9, 170.5)
     - 174.1

The block's mean latencies are those of the late change's views
(``reports/port_latency_*.txt``). The stand-ins come within 9.0 ps of them at
SS and 7.1 ps at FF. ``hclk`` is a buffered net with no register at the top;
it reaches ``u_port0`` at 31.7 ps and ``u_port1`` at 334.1 ps at SS, which
the AHB-Lite budgets, counted from the source, do not follow.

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
u_port0/xport_hdr_valid``. The top holds 1,114 stand-ins, 95 clock buffers,
3,517 hold buffers and 159 other repair cells, and 53,092 um of signal wire.
No GDS was merged and no DRC deck was run on the top; the router's markers
are the only DRC figure.

Timing of the top
-----------------

The router's own report on the extracted top, with each copy as its timing
model and ``peafowl_smbd_top.sdc`` applied:

.. list-table::
   :header-rows: 1

   * - corner
     - worst setup (ps)
     - worst hold (ps)
   * - SS
     - -19.9 (``p1_stor_tvalid``)
     - +47.1
   * - TT
     - +117.9
     - +21.7
   * - FF
     - +186.5
     - +8.5

The SS miss is the trial's constraint model, not the block. The budgets of
the west and south ports count from a stand-in's clock pin
(``-reference_pin``), and OpenSTA gives a port's input delay no clock
reconvergence credit, so the 5% derates act on both the stand-in's 620 ps
and the copy pin's 335 ps of trunk, about 48 ps at SS for ``u_port1``. The
same pessimism at FF asks for hold buffers on the west inputs, and those are
slower at SS. ``stor_tvalid`` has about 5 ps between its 550 ps budget and
the block's pin (setup arc 75.5 ps at SS). In the NIC the host and storage
neighbours' registers hang on the same tree as the block, and a flat timing
of those paths gives the shared trunk its credit.

Not done
--------

- No GDS of the top was merged and no DRC deck or LVS was run on it; the
  router's markers are the DRC figure.
- The router's post-route steps beyond repair and incremental routing, and
  antenna checks, were not run.
- The SS setup miss above was left as it is.
