RTL freeze
==========

The RTL is frozen at commit ad486e4, after the third plan review's changes
and the last fault that the testbench found (the length of a send with an
empty body). Later RTL changes need a reason from a report, a review or a
failing test, named in their commit.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - synthesized cells
     - 52,387, of them 18,055 registers
     - synthesis of ad486e4 at the slow corner
   * - area of cells and macros
     - 29,686.9 um2, of it 21,437.5 um2 of macros
     - the same run
   * - area by LEF footprints
     - 30,281 um2
     - floorplan check
   * - bounding box
     - 345.492 x 230.04 um (3:2)
     - ``floorplan.py --size-for 30281`` at 53%
   * - notch
     - north-east quarter, from (172.746, 115.02) um
     - the same
   * - die area of the L
     - 59,607.7 um2
     - box less the notch
   * - core area of the L
     - 57,140.1 um2
     - the floorplan stage
   * - start utilization
     - 53.0% of the L's core
     - ``make check`` on the placed block

The flow uses this outline from here on (``BOX_WIDTH`` and ``BOX_HEIGHT`` in
``flow/config.mk``). Sign-off's placement check reads the die as its bounding
box (die_area_um2 79,477 and utilisation_pct 43.2 in the first whole run),
because it does not take the notch out; the floorplan check measures over the
L.
