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

Spare cells
-----------

The block carries two sets of spare cells. The cluster beside the credit
check (``spare_cc_*``, 46 cells, added in the clock-tree stage) serves the
late change, whose ECO stage maps onto it alone. The array serves changes made
in the metal layers alone, after the base layers are fixed, anywhere in the
core. It is inserted by ``flow/spare_array.tcl`` after the scan swap and
before global placement, so its flip-flops stay off the chains, the placed
DEF holds it, and the placer works round it. Every cell is FIXED and named
``spare_gNNN_KIND_K``. Gate inputs and flip-flop data pins are tied through
the group's own TIELO (at most 32 loads), outputs are left open, and
flip-flop clock pins are on their domain's clock net before the tree is
built, so each spare flop is a sink of its nearest leaf.

Size and pitch
~~~~~~~~~~~~~~

The count comes first: 1.5% to 2% of the placed standard cells, or 1,100 to
1,450 cells against the 72,713 of release 1.1. The rows outside the macros
and their halos cover about 36,000 um2, so groups of 10 to 16 cells give
about one group for every 360 um2 of rows. The groups stand on an offset
lattice of pitch ``P`` in x, with lattice rows ``P/2`` apart and every other
one shifted by ``P/2``. Any point then lies within ``P/2`` (Manhattan) of a
lattice point, and within ``P`` of one on the even lattice rows, which hold
the full groups. A point is moved by up to ``P/4`` in x and half a lattice
row in y to a free span, and is dropped where it falls on a macro, a halo or
the notch. Where that leaves a row site too far from a group, a group is
added at the nearest free span. The check therefore holds every row site
within ``0.75 P`` of a group (``SPARE_REACH``) and within ``1.25 P`` of a full
group (``SPARE_FLOP_REACH``), and every register of the register file within
``1.25 P`` of a group with ``hclk`` flops. Rows narrower than 1.08 um between a
macro's halo and the core edge (328 of them, east of the descriptor banks)
hold no group and get a placement blockage, because nothing placed there
could be reached.

.. list-table:: Array of the base (run *spare array*)
   :header-rows: 1

   * - item
     - value
   * - pitch ``P``
     - 31.32 um (580 sites); lattice rows 15.66 um apart
   * - groups
     - 108: 81 on the lattice (73 points dropped) and 27 added at holes;
       45 full, 12 of them with ``hclk`` flops as well
   * - cells
     - 1,329 (1.83% of the 72,690 standard cells of the routed base), 114 of
       them flip-flops (90 on ``core_clk``, 24 on ``hclk``)
   * - area
     - 140.8 um2 of LEF footprint, 0.25% of the L's core; placed utilization
       56.9%
   * - reach, any group
     - 22.17 um at worst, against 23.49 um
   * - reach, a group with ``core_clk`` flops
     - 37.77 um at worst, against 39.15 um
   * - reach of the register file to ``hclk`` flops
     - 24.33 um at worst, against 39.15 um

A gate taken from the nearest group adds the wire to the group and back, and
the gate itself. ``scripts/spare_detour.py`` times that detour at SS on a
register-to-register path with a NAND2x1 spare behind a BUFx2, on the flow's
signal wire estimate:

.. list-table:: Delay added by one spare gate at SS
   :header-rows: 1

   * - distance to the group
     - added delay
   * - 1 um
     - 25.7 ps (the gate itself)
   * - 10 um
     - 42.6 ps
   * - 16 um
     - 57.7 ps
   * - 23.49 um (``SPARE_REACH``)
     - 76.8 ps
   * - 39.15 um (``SPARE_FLOP_REACH``)
     - 116.1 ps

Against it stands each unit's worst setup slack at SS on the routed base
(``scripts/unit_slack.tcl``, the views' SS parasitics, 5% derate):

.. list-table:: Worst setup slack of each unit's endpoints, func, SS
   :header-rows: 1

   * - unit
     - slack
     - worst path
   * - ``u_credit_unit``
     - 36.9 ps
     - stage C3 into the result registers (the credit check's loop)
   * - ``u_push_path``
     - 43.0 ps
     - ``stor_tvalid`` into the staging beat registers
   * - ``u_desc_unit``
     - 61.4 ps
     - segment offset adder
   * - ``u_req_ingress``
     - 66.5 ps
     - ``smb_req_valid`` into the beat buffer
   * - ``u_cpl_unit``
     - 79.0 ps
     - send completion into the pending state
   * - ``u_req_table``
     - 109.8 ps
     - free map into the offer head
   * - ``u_wr_sched``
     - 113.6 ps
     - queue count into the pending work requests
   * - ``u_read_slots``
     - 125.0 ps
     - queue count into the slot offsets
   * - ``u_ahb_regs``
     - 261.2 ps
     - ``ahb_haddr`` into ``ahb_hrdata`` (``hclk``, 2 ns)
   * - ``u_core_reset``
     - 892.3 ps
     - reset input

A gate at the full reach costs 76.8 ps, more than the worst slack of the
credit unit, the push path, the descriptor unit and request ingress. A
metal-only change can add one gate within one cycle on any path of the
register file, the request table, the work-request scheduler, the read slots
and the completion unit, and on paths of the other units whose own slack
exceeds the detour to the group it uses (for example 36.9 ps in the credit
check allows a gate within about 5 um). Anything else, and any change of two
gates or more in series on the slowest units, takes a spare flip-flop to
re-time the new logic, which moves it a cycle later and must be allowed by
the unit's protocol. A flip-flop at the full flop reach adds 116.1 ps on its
way in, so it is taken from the nearest full group.

Mix
~~~

The mix follows what a change needs, with the late change's cone as the
first evidence. Its 434 cells fall into these kinds:

.. list-table:: Kinds of the late change's cone (``make eco``, edit list)
   :header-rows: 1

   * - kind
     - cells
     - onto the spare kinds
   * - INV
     - 55
     - INV
   * - AND2, OR2, NAND2, NOR2
     - 67
     - NAND2 or NOR2, with an INV for AND2 and OR2
   * - AND3 to AND5, OR3
     - 30
     - trees of NAND2 and NOR2
   * - AO21, AOI21, OA21, OAI21, AO22, AOI22, OA22, OAI22
     - 88
     - AOI21, OAI21 or AO22, with an INV where the polarity differs
   * - AO32, AO33, AO221, AO222, AO331, AO332, OA211, OA222, OA33, OA331, OA332
     - 152
     - AO22 and AOI21/OAI21 with NAND2 and NOR2 for the wider terms
   * - XOR2, XNOR2
     - 16
     - XOR2, with an INV for XNOR2
   * - MAJ, FA
     - 26
     - XOR2 for the sum, AOI21/OAI21 or AO22 for the carry

It added no register. Inverters, two-input NAND and NOR and the
and-or/or-and kinds carry almost all of it, so every group holds two INVx2,
two NAND2x1, two NOR2x1, an AOI21x1, an OAI21x1 and an AO22x1 (a two-input
multiplexer, which the library lacks) and a TIELO. Full groups, on alternate
lattice rows, add a BUFx2, an XOR2x1, a TIEHI and two plain DFFHQNx1 on
``core_clk``, and groups within the register file's region (x 85 to 165 um,
y 5 to 100 um) add two DFFHQNx1 on ``hclk``. A full group has 16 cells and a
light one 10.

The spare flip-flops are plain flops kept off the chains, so a change that
uses one adds a register with no scan access. Its cone's faults are then
covered only through the chains' other flops, where they reach one, and the
register itself is not tested. The metal-only change reports which spares it
took.

Checks
------

``scripts/check_floorplan.py`` reads a placed DEF, the synthesized netlist
and ``flow/config.mk`` and fails on any of the following:

* the die is not the planned L
* an instance is unplaced
* the synthesized cells and macros fill more or less than 53% +/- 2 points of
  the L's core (the derivative: 54.9% +/- 0.5), or the placed cells more than
  70%
* an instance, row, supply shape, pin or signal wire lies in the notch
* a macro is not R0 or MY, is off the macro grid, overlaps another, leaves the
  core, or has a cell within its 2.16 um halo, or there are not 16 macros
* a pin lies off its planned segment, or on a layer other than M4 to M7
* the flow's top routing layer is above M7, or a signal wire is
* the chains are not exactly 16 from ``scan_in[k]`` to ``scan_out[k]`` holding
  every scan flop, differ in length by more than 1% of the longest, or one
  ends on a synchronizer's first stage
* a spare group lacks a number or a kind of its mix, a spare is not FIXED,
  a spare input is off its group's tie net, a spare output is connected, a
  spare flop is on a chain or clocked from another domain's tree
* a row site lies beyond ``SPARE_REACH`` of every group or beyond
  ``SPARE_FLOP_REACH`` of every full group, or a register of the register file
  beyond ``SPARE_FLOP_REACH`` of every group with ``hclk`` flops

``make check`` runs it on the placed block. ``make check-final`` runs the
spare and scan rules on the routed block, where the clock rule traces each
spare flop's clock net back to its port, and ``make check-eco-final`` on the
late change's routed block, where only groups none of whose cells is used
count towards the reach. ``make check-cases`` runs it on
``tests/cases/floorplan_bad.def``, a small layout that breaks each rule, as
placed and as routed, and requires exactly the misses listed in
``tests/cases/floorplan_bad.fails`` and ``floorplan_bad_final.fails``.
``make check-spare-case`` takes one full group out of the placed block
(``tests/cases/spare_group_removed.sed``) and requires the misses in
``spare_group_removed.fails``. ``make r32-utilization-case`` holds the
block's 16-slot netlist to the derivative's figure and requires the single
miss in ``tests/cases/r32_start_utilization.fails``.

Derivative at 32 read slots
---------------------------

The derivative (``peafowl_smbd_r32``) takes the block's outline, macros, pins,
power grid, scan plan and spare lattice unchanged, so that either layout drops
into the same top level. Only its netlist is new.

Starting utilization
~~~~~~~~~~~~~~~~~~~~

The outline was sized for 53% at RTL freeze, for die cost. In that outline the
derivative's starting utilization is whatever its own netlist gives, and it is
taken from the synthesized netlist as for the block (LEF footprints over the
L's core of 57,140 um2):

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - cell area
     - with macros
     - of the core
   * - block, 16 slots
     - 52,365
     - 8,745 um2
     - 30,183 um2
     - 52.8%
   * - metal-only change, 16 slots
     - 52,427
     - 8,749 um2
     - 30,186 um2
     - 52.8%
   * - derivative, 32 slots with both changes
     - 58,536
     - 9,951 um2
     - 31,388 um2
     - 54.9%

The derivative lands 0.1 point inside the block's 53% +/- 2 bound, where the
bound says nothing, so the floorplan check holds the derivative to its own
figure, 54.9% +/- 0.5, set in ``derivative/derivative.mk``. The tolerance
covers a resynthesis after a fix that only the derivative needs, and a
netlist of the other slot count fails it (``make r32-utilization-case``). The
block stays at 53% +/- 2.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

The derivative's 6,100 added cells fill 59.5% of the L's core when placed,
against 56.9% for the block, and the density target keeps the block's headroom
over that figure (0.65). The layer reserves are the block's.

Left to itself, the placer lays the read slots out by bit: each bit's 32
copies and its issue multiplexer sit together, but the 174 slices scatter over
the south half of the die, so each slot's gated tree spans 253 to 266 um and
the 32 slot trees take 1,475 buffers (runs/r32_reading.rst). Release 1.4
places the array first inside a region of three boxes (``SLOT_ARRAY_REGION``
in ``derivative/derivative.mk``, ``flow/slot_array.tcl``):

.. list-table::
   :header-rows: 1

   * - box, um
     - where
   * - (217.0, 40.1) to (251.4, 102.5)
     - between credit bank 1 and descriptor bank 0, 10 um below the notch
       floor, whose pin strip keeps the write scheduler's output registers
       under their ``xport_wr_data`` pins, and 8 um east of credit bank 1's
       halo
   * - (238.2, 2.2) to (251.4, 40.1)
     - beside descriptor bank 0, east of the request table's banks
   * - (251.4, 90.5) to (343.3, 102.5)
     - over the descriptor banks

The region holds the unit's named cells, the gates on the field registers'
data pins and the whole cone that reads the field registers up to the next
registers, 2,788.5 um2 in 3,749.6 um2 (74.4%). It is removed after the first
global placement and the scan stitch: a fence that stays moves the units that
live in the east arm (the descriptor unit's, the request table's and the
credit unit's logic) west of the credit banks or up to the notch's west face,
and their nets then cross the credit banks' column, which M2 and M4 pass only
over the banks (5 um), under them (22 um) or at the notch's corner; the
incremental placement lets them settle back with the routes in view, and lets
tree, repair and hold buffers stand among the slots. Each slot's registers
then span about 133 by 88 um. The chains keep the flops behind one clock gate
together within each band (``SCAN_GATE_GROUPS``), where location order chained
one bit across the slots' gated trees. runs/r32_fix.rst gives every try, with
the route stage's first and last global route of each.

A port whose only load is a repair buffer more than 40 um inside gets its own
buffer at the pin (``PORT_BUFFER_REACH``), so that the timing models see no
long wire behind a pin (runs/r32.rst, Port buffers); the closing layout still
has 49 such pins.

Spare array
~~~~~~~~~~~

The lattice is kept: 108 groups and 1,329 cells are 1.69% of the
derivative's 78,818 placed standard cells (1.73% of the 76,604 routed ones,
taps and fill aside; release 1.3: 1.68% of 79,132 and 1.54% of 86,394), inside the
1.5% to 2% that the array is sized for, with the same reach. The clock-tree
stage adds the spare cluster's 58 cells (``spare_cc_*``), which the pictures
count beside the array's 1,329. The detour that a gate at full reach adds
(76.8 ps at SS) is set against the derivative's own unit slacks in
runs/r32.rst.

Revision B
----------

Revision B (``peafowl_smbd_revb``) keeps the block's outline, the places and
orientations of its sixteen macros, and its pins and pin order, so that its
layout drops into the same top. Its added logic stands near the macros that
it serves.

.. list-table::
   :header-rows: 1

   * - logic
     - place
   * - sequencer (``u_mbist``)
     - below the inside corner of the notch, beside the register file, in the
       strip between the staging columns and the south-east macros
   * - group stage of the credit banks
     - beside the credit banks, under the notch floor
   * - group stage of the descriptor banks
     - beside the descriptor banks, against the east edge
   * - group stage of the request table
     - beside the request table's banks, on the south edge
   * - group stage of the staging banks
     - beside the staging columns, in the west half

From the sequencer the command reaches each group stage in one cycle and
the macros' pins in the next, so the group farthest from it, the descriptor
banks against the east edge, has a whole cycle for the leg across the south
half. The mismatch bits come back the same way.

The collars compare the read data at the macros' pins, 2,048 bits of it in
the staging columns, whose channel already holds the banks' write fan-out
and the 8:1 read multiplexer. Left free, the staging group's registers
settled east of the east bank column and some collar gates on the far side
of their macro, so that the command and read data crossed the columns and
the macros. Each group's command and mismatch registers and its collars'
registers are therefore held in the pin channel of its macros for the first
global placement (``flow/test_stages.tcl``, setting ``TEST_STAGE_REGIONS``,
empty in the block) and set free before the incremental placement, as the
slot array is:

.. list-table::
   :header-rows: 1

   * - group
     - boxes (um)
   * - staging banks
     - (67.8, 13.0) to (93.7, 218.0), the channel between the columns
   * - credit banks
     - (179.6, 25.9) to (187.4, 109.9), between banks 0 and 1
   * - request table
     - (223.5, 4.3) to (225.5, 37.9) and (238.2, 4.3) to (251.4, 37.9), east
       of each register file
   * - descriptor banks
     - (272.5, 4.3) to (278.2, 88.3) and (316.1, 4.3) to (321.8, 88.3),
       between banks 0 and 1 and between banks 2 and 3

Revision B's own netlist fills 53.6% of the L's core, and the floorplan check
holds it to that figure; it fills 57.8% when placed, so its density target
keeps the block's headroom (0.62 / 0.569 x 0.577 = 0.63). The slot array is
the 16-slot trial's (``make r16-array``). At the block's layer reserves the
last global route left one edge over in every try, in the staging channel on
M3 or over a descriptor bank on M6, so revision B routes with M3 at 0.1
(runs/revb.rst, Layout).

Every switching port of revision B has a buffer within 40 um of its pin: a
port buffer at the pin where the only load lies farther in, as in the
derivative, and the repair buffer itself where it lies within 40 um. Both
are kept through the clock-tree stage (``PORT_BUFFER_KEEP``, empty in the
block and the derivative), whose repair had taken out stand-in buffers and
left pins driving cells up to 93 um inside, which the timing models read
optimistic. At placement 116 of the 200 pins with a single repair buffer had
it beyond 40 um, up to 190 um in.
