Spare-cell array: first trial (not in the flow)
===============================================

What was run
------------

``flow/spare_array.tcl`` was sourced once, by hand, in the floorplan stage
after the scan swap (into a scratch build folder; the committed flow does not
source it), on the netlist of release 1.1's RTL. The placed stages, the clock
tree and sign-off were not run with it.

Design tried
------------

- Offset lattice: x pitch 27.54 um (510 sites), lattice rows 13.77 um apart,
  every other row shifted by half a pitch; each point moved to the nearest
  free row span within a quarter pitch and half a lattice row, else dropped.
- Full groups (even lattice rows): 2 INVx2, 1 BUFx2, 2 NAND2x1, 2 NOR2x1,
  1 AOI21x1, 1 OAI21x1, 2 AO22x1, 1 XOR2x1, 2 DFFHQNx1 on ``core_clk``,
  1 TIEHIx1, 1 TIELOx1 (17 cells). Light groups (odd rows): no XOR2, no flop,
  one AO22 (13 cells). Groups in x 100 to 165 um, y 5 to 100 um add
  2 DFFHQNx1 on ``hclk``.
- Inputs tied through the group's TIELO (at most 32 loads), outputs open,
  cells FIXED, names ``spare_gNNN_KIND_K``.

Result
------

98 groups (43 full, 11 with ``hclk`` flops), 1,370 cells (98 ties), 102
lattice points dropped (notch, macros and halos). 1,370 is 1.88% of the
72,713 instances of release 1.1.

Coverage, measured by a throw-away script over every 20th site of every row
(Manhattan distance to the nearest group's centre): 43.2 um at worst, at the
south-east corner (342.9, 2.16) um; 99.2 um to the nearest group with flops.
Dropping lattice points that fall on macros leaves the narrow channels and
the east strips without a group, so the array as tried does not meet a
pitch-derived bound. Not yet done: points snapped into the channels, a bound
derived from each unit's slack, the floorplan check's rules and its bad
case, the cluster's own prefix, and a closed base.
