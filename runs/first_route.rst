First routes
============

The block was taken from placement through the clock tree, routing and the
final stage three times on the netlist with ``READ_SLOTS`` = 16. The first two
runs stopped with shorts at the request table. The third routed clean and was
streamed to GDS for the first whole sign-off (see *first sign-off*).

Outline
-------

With 16 read slots the synthesized cells and macros take 30,281 um2 by their
LEF footprints, and the floorplan check read 50.9% of the old L's core
(59,492 um2), outside 53 +/- 2. ``floorplan.py --size-for 30281`` gave a box of
345.492 x 230.04 um, whose L core is 57,140 um2. The macros, pins and bump
sites follow from the settings, and the check then passed at 52.9% (run 3,
after the RTL changes of that day: 53,915 cells).

Clock tree
----------

The tree is built with the SRAM clock pins taken off the net. Each pin is
then joined to the leaf net of the nearest register that the same clock
reaches through buffers alone, 2.7 to 3.8 um away. In run 3 the ``core_clk``
tree (17,988 sinks, 880 buffers, 7 levels) had a latency of 278.5 to
308.8 ps and a skew of 30.3 ps, and the ``hclk`` tree (249 sinks) 95.5 to
100.4 ps and 4.9 ps, by placement estimates with clock wires at M5's
resistance. The largest clock slew at a register was 37.6 ps at SS. The log
lines of these runs are in ``tools/logs/first_route.txt``.

Hold buffers
------------

Run 1 repaired hold with buffers alone and put 7,794 into the functional
session and 480 into the shift session, most of them in front of SRAM inputs,
which need 50 ps of hold. Runs 2 and 3 free the delay cells ``HB1xp67`` to
``HB4xp67`` (RVT) for hold repair alone. They stay barred for synthesis and
setup repair. Run 3 then took 5,505 hold cells in the tree stage, 370 in
shift and about 4,900 more at global route, where the clock wires first get
their layers.

Shorts at the request table
---------------------------

Run 1 left 356 markers after the router's last pass, and extraction refused
the layout for 85 shorts between signal nets. Apart from the notch markers (below), 323 of the markers lay at x = 225 to
230 um, on the pin edge of ``u_req_table.g_bank[1]``, and 35 at the staging
channel. Run 2 widened the request-table channel from 6 to 14 um and the
markers moved with the macro (x = 235 um), while the MY bank beside it stayed
clean. The markers are M4 spacing and end-of-line faults between the signal
pins and the macro's own M4 supply pins, which start 48 nm inside its edge
(from the router's report of run 2):

.. code-block:: text

   Lef58EolKeepOut | srcs: net:_018536_ net:VSS | bbox = (235.4880, 9.6960) - (235.5130, 9.6960) on Layer M4
   Corner Spacing | srcs: net:_018541_ net:VSS | bbox = (235.4750, 10.4400) - (235.4880, 10.4640) on Layer M4

The cause is track alignment. On the 0.432 um macro grid an R0 regfile's
24 nm pins span x + 0 to x + 0.024, and the M3 and M5 tracks fall at x + 0.009
and x + 0.012, on the pins. The router drops its vias there, and their M4
enclosure reaches into the macro within spacing of the supply pins. For an MY
regfile the pin edge lies at x + 8.36, and the nearest tracks fall 4 and 6 nm
outside the macro. The fakeram macros have their M4 obstruction from the edge
and no such supply pins, so R0 serves them.

Both request-table banks are now placed MY, with the 6 um channel again. The
bank pins then face east, each towards the next macro's back edge.

Notch markers
-------------

Every run counts 1,114 markers at the pins on the notch's two edges, two for
each pin (a short and an end-of-line spacing on M4 to M7). The router treats
the notch of the polygon die as an obstruction, which the pins touch. These
markers are not in the layout: OpenROAD's checker, run on the routed DEF of
run 1 over the notch floor from x = 172 to 260 um, reported none, while it
reported 47 over the staging pins at (66, 84) to (76, 97) um. The notch's west
face was not checked that way. Sign-off's routing check is the measure.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
     - run 3
   * - request table
     - MY, R0, 6 um
     - MY, R0, 14 um
     - MY, MY, 6 um
   * - hold cells
     - buffers
     - delay cells
     - delay cells
   * - cells after routing
     - not written
     - 83,859
     - 82,393
   * - global route overflow (tracks)
     - 70
     - not kept
     - not kept
   * - markers after the last pass (notch aside)
     - 356
     - 360
     - 0
   * - shorts found by extraction
     - 85
     - 85
     - 0
   * - setup WNS, routed (ps)
     - not extracted
     - +21.4
     - +16.0
   * - hold WNS, routed (ps)
     - not extracted
     - +13.0
     - +15.0

Routed slack is the flow's own report after detailed routing, in the
functional mode at SS and FF together, with the SRAMs' 10% derate. In these
runs the route stage extracted the routed wires but did not read the result
back, so the report still rested on global-route parasitics. The stage has
read its extraction back (as SPEF) since the runs in *first sign-off*. Shift
mode was repaired for hold after the tree and not timed again after routing.

The global router of these runs stopped early with overflow left (70 tracks on
70 gcell edges in run 1) and went on without an error, and detailed routing
was started on it. The logs of runs 2 and 3 were not kept. The route stage now
gives the router an iteration count, with which an overflow stops the stage
(see *first sign-off*).
