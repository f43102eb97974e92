Floorplan
=========

Peafowl-SMBD is laid out as an L. Its bounding box is 3:2 wide, and the
north-east quarter is cut away for the RDMA transport engine. The die is a
polygon of six vertices, so the notch is outside the block: it has no row, tap,
cell, pin, supply strap or signal wire of the block, and needs no blockage.
The router and placer used here accept a polygon die, and sign-off reads it
from the DEF. The geometry is computed by ``flow/floorplan.py`` from the
settings in ``flow/config.mk`` and applied by the layout scripts in ``flow/``.
``scripts/check_floorplan.py`` holds every placed DEF to the rules given here.

Outline
-------

The outline is sized so that the synthesized cells and the macros fill 53% of
the L's core. The area is taken from the cells' LEF footprints, as sign-off
counts utilization. ``floorplan.py --size-for AREA`` gives the bounding box
for an area, 3:2 wide and on the row grid, and the result is written into
``BOX_WIDTH`` and ``BOX_HEIGHT``. The figures below are the outline fixed at
RTL freeze (runs/rtl_freeze.rst), from the 16-slot netlist, and it is held
from then on.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - bounding box
     - 345.492 x 230.04 um
   * - inside corner of the notch
     - (172.746, 115.02) um, half the width and half the height
   * - core margin
     - 2.16 um on every edge, the inner edges of the L included
   * - core area of the L
     - 57,140 um2
   * - synthesized cells and macros
     - 30,281 um2 (macros 21,438 um2), 53.0% of the core
   * - placed cells, taps and macros
     - 56.7% of the core

The corner of the notch lies on the site grid (0.054 um) and on the row grid
(0.27 um), because the box is a whole number of double sites wide and of
double rows high.

Macros
------

All sixteen SRAMs have their pins on the left edge, on M4. Each is placed R0
(pins west) or MY (pins east), in columns whose pin edges face a channel.
Instances are found by master and by the name of their unit
(``u_push_path``, ``u_credit_unit``, ``u_req_table``, ``u_desc_unit``) and
fill the slots of their group in name order. A macro's lower-left corner lies
on a grid of 0.432 um in x (the common multiple of the 0.054 um site and the
0.048 um M5 pitch) and 2.16 um in y (the common multiple of the 0.27 um row and
the 0.048 um M4 pitch), so its pins sit on M4 tracks and its edges on sites.
Rows are cut 2.16 um from every macro, and no cell may stand in that halo.

.. list-table::
   :header-rows: 1

   * - group
     - master
     - count
     - place
     - orientation
   * - staging (``u_push_path``)
     - fakeram7_64x256
     - 8
     - west half, two columns of four from x = 38.4 and 95.9 um, facing a
       24 um channel; rows 51.84 um apart
     - west column MY, east column R0
   * - credit banks (``u_credit_unit``)
     - fakeram_256x128
     - 2
     - under the notch floor, from x = 163.7 um, tops 3.4 um below the core's
       inner edge, facing a 12 um channel
     - MY, R0
   * - request table (``u_req_table``)
     - fakeregfile_128x64
     - 2
     - on the south edge east of the credit banks, 6 um apart, pins east
     - MY, MY
   * - descriptor banks (``u_desc_unit``)
     - fakeram_256x128
     - 4
     - against the east edge on the south edge, two pairs each facing a
       10 um channel, the middle two back to back
     - MY, R0, MY, R0

The staging channel holds the bank write fan-out and the 8:1 read
multiplexer. The credit channel holds the credit-check loop (stage C3), which
is the longest path of the placed block. Push data enters on the upper west
edge, crosses the staging columns and leaves on the notch's west face, so it
never turns the inside corner. The strip of about 36 um along the west edge
takes the registers of the west ports. The strip between the staging columns
and the notch takes the push output pipeline in its upper half, and the read
slots and register file in its lower half, near the AHB-Lite pins. No region
is fenced: the logic finds these places from the macros and pins under
timing-driven placement.

The south-east quarter (from the notch's x to the east core edge, below the
notch floor) is 40.5% macro. Channels and halos leave room for the hold
buffers that the SRAM inputs will need after the clock tree. At five buffers
for each of the 3,228 data, address and control inputs, that is 16,140
``BUFx2`` cells and 1,180 um2, or 2.0% of the core.

Pins
----

Pins are placed by ``flow/pins.py`` from the netlist's ports, in declaration
order with bus bits rising along the edge, evenly over each segment. Pins on
vertical edges alternate between M4 and M6, and pins on horizontal edges
between M5 and M7, each on a routing track of its layer, 0.5 um long and of
the layer's least width.

.. list-table::
   :header-rows: 1

   * - segment
     - ports, in order along the edge
     - pins
     - length (um)
     - pins per um
   * - west edge, north to south
     - ``stor_*``, ``smb_req_*``, ``host_cpl_*``
     - 489
     - 226.6
     - 2.16
   * - notch west face, north to south
     - ``xport_push_*``
     - 291
     - 109.1
     - 2.67
   * - notch floor, west to east
     - ``xport_hdr_*``, ``xport_wr_*``, ``xport_cpl_*``, ``xport_idle``
     - 266
     - 167.7
     - 1.59
   * - south edge, x = 30 to 100 um
     - ``scan_in``, ``scan_out``
     - 32
     - 70.0
     - 0.46
   * - south edge, x = 104 um to 6 um short of the notch's x
     - ``ahb_*``, ``hresetn``, ``hclk``
     - 88
     - 66.0
     - 1.33
   * - south edge, below the inside corner
     - ``core_clk``, ``core_rst_n``, ``scan_en``
     - 3
     - 8.0
     - 0.38

The densest segment has a pin every 0.37 um. With the layers alternating,
pins on one layer stand 0.75 um apart, which is 15 M4 tracks or 11 M6
tracks. Received headers enter above the
credit banks, and ``core_clk`` enters on the south edge below the inside
corner.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
   * - M5
     - straps, vertical
     - 0.12
     - 5.4
   * - M6
     - straps, horizontal
     - 0.288
     - 5.4
   * - M7
     - straps, vertical, joining M6 to M8
     - 0.544
     - 10.8
   * - M8
     - mesh, horizontal
     - 2.0
     - 6.25, VDD and VSS 3.125 apart
   * - M9
     - mesh, vertical, supply pins of the block
     - 2.0
     - 50, VDD and VSS 25 apart
   * - M5 over each 256x128 and 64x256 SRAM
     - straps joining the macro's M4 supply pins to M6
     - 0.12
     - 2.7
   * - M5 over each register file
     - the same, denser on the 8.36 um wide macro
     - 0.12
     - 0.9

M6 and M8 run the same way, so the M7 straps carry the current between them.
M8 and M9 carry no signals, so their straps take the kit's widest wire
(2.0 um). Vias from M6 to M7 are cut at a 0.078 um pitch and from M8 to M9 at
0.114 um, because the default via arrays break the kit's V6 and V8 spacing.
The core grid keeps 1.08 um from each SRAM, so that the rails beside a macro
still meet an M5 strap.

The chip feeds each rail from bump sites at a 50 um pitch. Each bump lies on
an M9 strap of its rail, and both rails have their rows 12.5 um above a
multiple of 50, so that the first row of each lies over the macros on the
south edge. A bump is taken as five feed points spread over a 16 um pad on
the strap. ``flow/power_sources.py`` reads the bump sites off the
floorplan's DEF and writes them as the ``[power]`` sources of the sign-off
configuration into ``build/peafowl_smbd/floorplan/power_sources.toml`` (26
bumps of each rail at this outline). That bump sites are aligned to the
block's origin is an assumption to be confirmed with chip integration.

The static IR-drop target is 2% per rail (12.6 mV) at the slow corner,
counting 3 mW for each SRAM on top of its Liberty power. The budget below
gives, for the instance with the largest drop, the share of each level from
the bump to the pin. It is measured by ``scripts/ir_layers.py`` on sign-off's
layout and power, as the fall in that instance's drop when the levels from
the bumps down to that one are made nearly ideal, so the shares add up to the
whole.

.. list-table:: Drop from bump to pin (mV)
   :header-rows: 1

   * - level
     - second sign-off, VDD
     - second sign-off, VSS
     - run 12, VDD
     - run 12, VSS
   * - worst instance
     - register file 1
     - register file 0
     - hold buffer
     - hold buffer
   * - bump and M9
     - 2.32
     - 8.36
     - 0.99
     - 1.53
   * - M8 and V7
     - 9.18
     - 10.21
     - 0.95
     - 0.77
   * - M7 and V6
     - 2.07
     - 2.00
     - 0.15
     - 0.11
   * - M6 and V5
     - 0.96
     - 1.81
     - 0.86
     - 1.16
   * - M5 and V4
     - 1.35
     - 1.36
     - 1.33
     - 1.15
   * - M4 and V3, macro pins
     - 0.00
     - 0.00
     - 0.48
     - 0.51
   * - M1 to M3 rails
     - 0.00
     - 0.00
     - 2.82
     - 2.78
   * - total
     - 15.89 (2.52%)
     - 23.75 (3.77%)
     - 7.57 (1.20%)
     - 8.01 (1.27%)

In the second sign-off the drop built up at the two register files on the
south edge, in the M8 mesh (1.6 um straps at 12.5 um) and, for VSS, between
the nearest bumps and the macros, because the VSS rows then started 25 um
further north than the VDD rows. The macros drew 99.0 of the block's
121.1 mW, most of it clock energy charged on every edge whether the macro was
accessed or not. Three changes followed at once: a clock gate in front of
every macro clock pin (a macro's Liberty power fell from 2.8 mW, 5.5 mW for a
register file, to between 0.16 and 0.73 mW, and the block's to 76.8 mW), the M8 mesh at twice the
density and 2.0 um wide with M9 at 2.0 um, and the VSS rows moved to those of
VDD. The worst drop then lies at standard cells in the rails and the M5
straps, and no longer at a macro.

Scan
----

After the floorplan, every plain flip-flop (``DFFHQNx1`` to ``x3``) is
replaced by the scan flip-flop of the same drive and flavour (``SDFHx1`` to
``x3``), which keeps D, CLK and QN. The two flops of ``reset_sync`` have an
asynchronous reset and no scan equivalent, and stay out of the chains, as do
the clock gates. Synthesis never uses ``DFFHQx4``, which has no scan
equivalent.

After the first global placement the flops are cut into 16 chains by
location. Flops sorted by x form one band for each chain, and each chain runs
up the west half of its band and down the east half, so that both of its ends
lie near the scan pins on the south edge. The 248 ``hclk`` flops come first in chain 0,
followed by a lockup latch (``DLLx1``, transparent while ``hclk`` is low) and
then ``core_clk`` flops. No chain ends on the first stage of a synchronizer.
``scan_en`` reaches the flops through the buffer tree that timing repair
builds.

.. list-table::
   :header-rows: 1

   * - item
     - value (run *first placement*)
   * - scan flops
     - 21,193
   * - chains
     - 16, of 1,324 and 1,325 flops (0.08% apart)
   * - lockup latches
     - 1, in chain 0

Checks
------

``scripts/check_floorplan.py`` reads a placed DEF, the synthesized netlist
and ``flow/config.mk`` and fails on any of the following:

* the die is not the planned L
* an instance is unplaced
* the synthesized cells and macros fill more or less than 53% +/- 2 points of
  the L's core, or the placed cells more than 70%
* an instance, row, supply shape, pin or signal wire lies in the notch
* a macro is not R0 or MY, is off the macro grid, overlaps another, leaves the
  core, or has a cell within its 2.16 um halo, or there are not 16 macros
* a pin lies off its planned segment, or on a layer other than M4 to M7
* the flow's top routing layer is above M7, or a signal wire is
* the chains are not exactly 16 from ``scan_in[k]`` to ``scan_out[k]`` holding
  every scan flop, differ in length by more than 1% of the longest, or one
  ends on a synchronizer's first stage

``make check`` runs it on the placed block, and ``make check-cases`` runs it
on ``tests/cases/floorplan_bad.def``, a small layout that breaks each rule,
and requires exactly the misses listed in ``tests/cases/floorplan_bad.fails``.
