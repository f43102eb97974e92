Derivative: slot array and scan groups (release 1.4)
=====================================================

The reading of release 1.3's layout (runs/r32_reading.rst) named two causes
behind the derivative's large clock tree, its hold buffers and its thin
routing margin:

- placement lays the read slots out by bit and scatters the bit slices over the
  south half of the die, so each slot's gated tree spans 253 to 266 um and the
  32 slot trees take 1,475 buffers (the block's 16 take 530);
- the scan chains are cut by location, and in a bit-sliced array a flop's
  neighbour is the same bit of another slot, behind another clock gate: 2,230
  of the 4,560 endpoints behind the route stage's hold cells are slot-field
  scan inputs, and 4,051 of all 4,560 need their cells for skew, none for a
  short data path alone.

This record gives each run of the fix, what it changed and what it gained,
judged at the route stage's last global route, before detailed routing.
Every run was ``make r32`` from the same sources (commit
c827e66's tree with the flow changes below, uncommitted while the tries ran),
each in a build folder of its own, at 6 or 8 threads: the two counts gave the
same layouts where both were run (try o2 at 6 threads and the same settings at
8 gave the same tree, hold counts and overflow). The closing layout was built
again in ``build/peafowl_smbd_r32`` at 8 threads, and its final DEF and GDS
are byte for byte those of its try (s2).

Fixes
-----

``flow/slot_array.tcl`` (setting ``SLOT_ARRAY_REGION``, empty in the block)
puts a placement region over the boxes given and adds to it the read-slot
unit's named cells (``u_read_slots.*``: field registers, slot clock gates, slot
state, fill order, issue and completion registers), the gates on the field
registers' data pins (one per bit, shared by the 32 slots) and the whole
combinational cone that reads the field registers up to the next registers
(issue multiplexer, completion length multiplexer, identifier compares,
report multiplexer): 10,441 cells, 2,788.5 um2. The placer keeps them inside
the boxes and lays them out by bit there; every field has a reader in that
cone, so no cut by reader was tried. The region is removed after the first
global placement and the scan stitch, so the incremental placement settles the
units around the array with the routes in view, and the tree, repair and hold
buffers can stand among the slots.

``flow/scan_stitch.tcl`` (setting ``SCAN_GATE_GROUPS``, a pattern of instance
names, empty in the block) keeps the flops of one clock net together within
each chain's band: a group goes in where its first flop stands in the band's
order, every other group backwards, so that a chain leaves a gated tree once
for each group instead of once for each flop. The chains keep their lengths
and ends (the floorplan check's chain items pass on every layout below).

Neither fix changes the RTL, so the derivative keeps release 1.3's netlist
(58,536 cells) and no equivalence or bench run was added for them.

Runs
----

``first`` and ``last`` are the edges over capacity at the route stage's first
global route (after the clock-tree stage) and at its last one (after repair,
before detailed routing). ``tree`` is the clock-tree stage's log (buffers
created, deepest level, and the summary line with latency at SS and tree
wire); hold is the count of hold buffers that the hold repair of the
clock-tree stage and of the route stage inserted. ``tools/logs/r32_fix.txt``
holds those log lines of the closing layout.
All runs keep the block's layer reserves (M2 0.4, M3 0.15, M4 0.25, M5 0.2,
M6 0.1, M7 0.1) and density 0.65 unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 15 10 10 17

   * - try
     - change, from the previous reports
     - region fill
     - tree: buffers, levels, latency, wire
     - hold: tree stage / route stage
     - first / last
     - where the last overflowed
   * - 1.3
     - release 1.3 (no region, location-ordered chains, its own reserves)
     - --
     - 2,700, 7 to 9, 365.6 to 392.6 ps, 80.6 mm
     - 8,465 / 5,041
     - 0 / 0
     - --
   * - a
     - region over the field registers, gates and cone, between credit bank 1
       and descriptor bank 0 and over the bank tops, kept through every stage
     - 68.7%
     - 1,858, 9, 351.4 to 455.0 ps, 82.8 mm
     - --
     - 8,584 / --
     - the first route stopped: 2,291 nets across x 202 um for 2,008
       tracks; the region kept tree buffers out (slot 28's registers at
       477.8 ps)
   * - b2
     - region removed after placement, the same boxes
     - 68.7%
     - 1,872, 8, 299.2 to 325.6 ps, 52.4 mm
     - 7,800 / 2,417
     - 85 / 48
     - strip over credit bank 1 (x 189 to 206, y 110 to 115), with
       ``xport_wr_data`` nets: the region stood under the notch floor's pins
       and pushed the output registers of the write scheduler west
   * - b1
     - as b2, the box over the bank tops carried on to x 343 (to see a looser
       region)
     - 49.9%
     - 2,149, 8, 303.8 to 326.7 ps, 58.8 mm
     - 8,115 / 3,750
     - 339 / 419
     - as b2, more
   * - c
     - region's top at y 102.5, leaving the pins a 10 um strip; a box beside
       descriptor bank 0 (x 238 to 251, y 2 to 40); the box over the banks
       to x 297
     - 69.3%
     - 1,755, 8, 289.8 to 315.0 ps, 51.9 mm
     - 7,446 / 2,315
     - 20 / 17
     - credit channel and strip; 101 of the nets read-slot to read-slot:
       the slots' state and fill-order registers stood outside, at (165, 137)
   * - d
     - every named cell of the unit joins the region (6,179); the box over
       the banks to x 320
     - 69.8%
     - 1,819, 8, 286.2 to 312.3 ps, 53.3 mm
     - 7,915 / 3,117
     - 7 / 27
     - credit bank 1's top corners; the descriptor unit's logic moved to the
       notch's west face
   * - g, i
     - g: a denser region (78.0%); i: density 0.70 with d's region
     - 78.0%, 69.8%
     - 1,677, 8; 1,908, 9
     - 8,314 / 2,348; 8,389 / 3,228
     - 10 / 24; 9 / 10
     - credit bank 1's edges and the staging channel
   * - j1
     - chains grouped by clock net (``SCAN_GATE_GROUPS``), from the hold
       reading; d's region
     - 69.8%
     - 1,699, 7, 274.0 to 312.0 ps, 47.9 mm
     - 1,970 / 1,387
     - 11 / 7
     - credit bank 1's corners (x 189 and 205, y 103 to 114), staging
       channel
   * - j2
     - j1 at density 0.70
     - 69.8%
     - 1,765, 8, 291.7 to 319.1 ps, 49.6 mm
     - 2,196 / 965
     - 27 / 13
     - credit bank 1's east edge
   * - k1
     - j1 with the region's first box to the core's top, no box over the
       descriptor banks
     - 77.2%
     - 1,645, 8, 299.6 to 327.9 ps, 47.6 mm
     - 1,875 / 1,576
     - 129 / 10
     - credit bank 1's east edge
   * - l1, l2
     - j1 and k1 with the credit banks 4.32 um lower, to widen the strip
       over them (a floorplan setting, since removed)
     - 69.8%, 77.2%
     - 1,769, 11; 1,585, 8
     - 1,928 / 1,570; 1,881 / 1,487
     - 133 / 144; 544 / 15
     - credit bank 1's east edge: the passage under the banks narrowed, and
       it carries more than the strip gained
   * - m2
     - j1 with the region 2.4 um off credit bank 1's halo (x from 211)
     - 70.3%
     - 1,744, 8, 305.9 to 337.0 ps, 48.4 mm
     - 1,872 / 1,554
     - 6 / 3
     - the notch's inner corner (x 173, y 113 to 115) twice, staging
       channel once; 173 nets from the upper arm to the east arm (release
       1.3: 109), the descriptor unit's logic at the notch's west face
   * - n1, n2
     - a second region held the descriptor unit's named cells between and
       over its banks (a flow script, since removed)
     - 73.3%, 70.3%
     - 1,751, 9; 1,732, 9
     - 1,307; 1,379 (stopped)
     - 93,363; 42,205 (first)
     - 2,885 nets across x 205.8 um for 2,211 tracks: the descriptor unit's
       logic belongs between its banks and its partners in the west
   * - o1
     - the region's west box narrowed to x 225, the box over the descriptor
       banks carried to x 343 and y 106.5, leaving the middle to the
       descriptor unit
     - 77.1%
     - 1,740, 8, 336.5 to 355.2 ps, 49.1 mm
     - 1,688 / 1,090
     - 1 / 1
     - staging channel, M5 (x 73.5, y 96.3); 56 nets upper to east arm;
       latency 26 ps over the block's
   * - o2
     - as o1 with the west box from x 217 and the top at 102.5
     - 74.4%
     - 1,724, 8, 280.4 to 315.1 ps, 49.1 mm
     - 1,872 / 1,352
     - 1 / 3
     - the south passage under the request table's bank 0 (x 213, y 2 to 8),
       descriptor and request-table nets
   * - o2, o3
     - o2 with M2 at 0.35 (its M2 edges); then M5 at 0.15 (the next edge);
       o3: release 1.3's reserves
     - 74.4%
     - as o2
     - as o2
     - 0 / 1; 2 / 4; 3 / 2
     - staging channel M5; then other edges: a reserve moved the overflow,
       not the cause, so no reserve was kept
   * - q1, q2
     - grouping only the read slots' flops, o2's and o1's regions
     - 74.4%, 77.1%
     - 1,928, 11; 1,720, 9
     - 176 (stopped); 3,819
     - stopped at the clock-tree stage
     - the push path's chains gave back their hold cells (3,819 against
       1,688), so every flop stays grouped
   * - r1
     - o2 without the box beside descriptor bank 0, west box from x 213,
       the box over the banks to y 104.5
     - 75.7%
     - 1,598, 8, 289.2 to 326.5 ps, 46.1 mm
     - 2,162 / 1,578
     - 2 / 3
     - as o2
   * - s2
     - o2's boxes, the region removed after the scan stitch, before the
       incremental placement
     - 74.4%
     - 2,037, 9, 311.6 to 333.6 ps, 53.8 mm
     - 2,016 / 1,963
     - 5 / 0
     - none: detailed routing ran (the closing layout)
   * - s1
     - as s2 with r1's boxes
     - 75.7%
     - 2,170, 11, 366.6 to 384.4 ps, 55.9 mm
     - 2,004 / 1,752
     - 2 / 1
     - --

The region placements cost some signal wire and saved more clock wire. The
router's wire at the last global route was 1,117.4 mm for the closing layout,
1,098.4 mm for release 1.3 and 976.3 mm for the block; the tree's wire fell
from 80.6 mm to 53.8 mm. Keeping each slot in a cluster of its own was not
tried: the array stays bit-sliced inside the region, and each bit's copies
sit within a few um of each other (slot_bits.csv of the new reading).

What limits the region is the east arm's room, not the array's wiring: no
last global route overflowed inside a region. A fence of 3,600 to 4,000 um2
in the east arm moves the units that lived there (the descriptor unit's and
the request table's logic, the credit unit's) west of the credit banks or up
to the notch's west face, and their nets then cross the credit banks' column,
which M2 and M4 can pass only above the banks (5 um), below them (22 um) or
at the notch's corner. Removing the fence before the incremental placement
lets those units settle back with the routes in view (the last global route
at 0), and lets the array relax: each slot's registers then span 113 to 141 um
by 83 to 92 um (o2, with the fence: 98 to 120 by 79 to 96; release 1.3: 253
to 266 by 109 to 115).

The closing layout, read again
------------------------------

``make r32-reading READING_OUT=build/reading/r32_fix`` on the closing layout
(commit 40bfd21), beside release 1.3's reading:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3
     - release 1.4
   * - field slices (centroids of the copies)
     - x 102 to 254 um; 25 token bits west of x 140
     - x 190 to 272 um, all east of x 179
   * - slot trees: span; buffers; wire
     - 253 to 266 x 109 to 115 um; 1,475; 42.4 mm
     - 113 to 141 x 83 to 92 um; 1,144; 28.3 mm
   * - other gated trees (288 gates): buffers
     - --
     - 266
   * - path depth, root to sink (clock-tree log)
     - 7 to 9
     - 7 to 9 (slot fields 8 and 9, push path 7 to 9)
   * - cells added at the route stage; hold cells
     - 5,230; 5,222
     - 2,521; 2,425
   * - endpoints behind them; slot-field scan inputs among them
     - 4,560; 2,230
     - 2,081; 117 read-slot endpoints in all
   * - staging channel, gcell layers at capacity; over
     - 10,687 of 115,344; 0
     - 14,684 of 115,344; 0 (the block's: 13,084)
   * - staging channel, worst gcell (usage over capacity)
     - M3 16 over 16, 22 nets
     - M3 16 over 16, 24 nets
   * - nets across the credit banks' column (x 205.8 um, clock-tree stage)
     - 1,051
     - 1,249 (the block's: 923)
   * - nets from the upper arm to the east arm
     - 109
     - 154 (the block's: 99)

The route stage's hold cells now serve the push path first (1,231
endpoints), mostly for skew as before; the read slots keep 117.

Against the aims
----------------

Each figure is from the closing layout: sign-off's record for slacks, cell
area and power, the clock-tree and route logs for the tree and hold counts,
and the reading above. Per sink, the aims scale the block's counts (17,900
``core_clk`` sinks) to the derivative's 20,865.

.. list-table::
   :header-rows: 1

   * - aim
     - release 1.3
     - release 1.4
     - met
   * - tree buffers, at most 1,881 (1,467 per 17,900 sinks plus 10%)
     - 2,700
     - 2,037
     - no: 1,585 to 1,724 at 8 levels in tries k1, l2, o2 and r1, whose
       last global routes kept 3 to 15 edges over
   * - levels no deeper than the block's (6 to 8)
     - 7 to 9
     - 7 to 9
     - no: 6 to 8 in tries c, d, g, k1, l2, o2, r1, j1 5 to 7, all with
       overflow left
   * - latency within 20 ps of the block's at SS (302.8 to 329.1 ps)
     - 365.6 to 392.6 ps
     - 311.6 to 333.6 ps
     - yes
   * - hold buffers, clock-tree stage, at most 8,278
     - 8,465
     - 2,016
     - yes
   * - hold buffers, route stage, at most 3,452
     - 5,041
     - 1,963
     - yes
   * - routed standard cells below release 1.3's (final DEF, taps and fill
       aside)
     - 86,394
     - 76,604
     - yes
   * - ``cell_area_um2`` below release 1.3's
     - 13,872.1
     - 13,217.4
     - yes
   * - power on the workload run below release 1.3's
     - 77.64 mW
     - 77.53 mW
     - yes
   * - the block's layer reserves, density from the placed utilization,
       overflow 0 before detailed routing
     - own reserves, 0.65
     - the block's reserves, 0.65 (59.5% placed), 0
     - yes
   * - setup at SS no worse than +32.5 ps
     - +32.5 ps
     - +27.9 ps
     - no (below)
   * - hold at FF at least +12.7 ps
     - +4.6 ps
     - +13.1 ps
     - yes
   * - pull rate 200 Gb/s, push 200 Gb/s, grant within 12 cycles
     - 209.3, 240.5, 11
     - 209.3, 240.5, 11 (the RTL is unchanged)
     - yes

Three aims are missed, each by more than three attempts:

- Tree buffers and levels. Eleven tries whose fence lasted through the
  incremental placement met both (c, d, g, j1, j2, k1, l2, m2, o1, o2 and r1:
  1,585 to 1,819 buffers, 7 or 8 levels), and none of them routed at the
  block's reserves: their last global routes kept 1 to 27 edges over, at
  credit bank 1's edges, the notch's inner corner, the south passage under
  the request table's banks and the staging channel. Removing the fence
  before the incremental placement closed the route and let the slots relax
  to 133 um spans, which costs 313 buffers against try o2, which has the same
  boxes, and one level (the push path's registers behind the queue gates
  reach 9).
- Setup at SS, +27.9 ps against release 1.3's +32.5 ps. The worst path is
  the input ``stor_tvalid`` into the push path's staging registers: the
  port's budget counts from the virtual clock that follows the tree, so the
  path pays the spread between the tree's latest registers (now the slots',
  333.6 ps) and the staging registers' 300 ps. The route stage's log gave
  +27.5 ps on that path; release 1.3's +37.2 ps. The limit (0 ps) is met by
  27.9 ps.

Sign-off
--------

``signoff run signoff/peafowl_smbd_r32.toml -j 8 --record --out
build/signoff/peafowl_smbd_r32`` on the layout that ``make r32`` builds from
commit 40bfd21, with ports, pins, pin order and outline frozen against the
metal-only change's layout:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 324 s
   PASS  slack        42 of 42 items passed, 626 s
   PASS  ir           2 of 2 items passed, 1521 s
   PASS  mutants      2 of 2 items passed, 2076 s
   SIGNOFF PASS peafowl_smbd_r32: 30 passed; not applicable: antenna, levels, faults, record
   figures: ... cell_area_um2=13217 wire_length_um=9.2874e+05 power_mw=77.534 ... setup_slack_ns=0.027898 hold_slack_ns=0.01306 ...

It took 34 min 51 s and 15.4 GB. IR drop is 1.57% on VDD and 1.65% on VSS
(release 1.3: 1.15% and 1.24%), both at a hold buffer in the staging channel
at (68.0, 138.5) um, inside the 2% limit. The mutant survivors are release
1.3's (12 and 19 of the derivative's draw, 95 and 106). The own checks passed
on the layout, 0 failed (``make r32-checks``): floorplan, chains (16 of 1,313
to 1,314 flops), spare array (the same 1,329 cells, 1.69% of 78,818 placed,
reach 22.17 and 37.77 um), SLVT share 4.4%, port-register skew 28.4 ps
(``core_clk``, SS) and 3.0 ps (``hclk``), equivalence, the X check and the
scan shift.

Trial and correlation
---------------------

``make r32-correlation`` (which builds ``make r32-trial`` first) on the new
views, against the same bar (5 ps optimism, 20 ps pessimism):

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3's views
     - release 1.4's views
   * - global-route overflow, router markers; block pins reached
     - 0, 0; 2,338 of 2,338
     - 0, 0; 2,338 of 2,338
   * - setup, SS / TT / FF (worst in the top's reports)
     - +36.4 / +152.7 / +209.8 ps
     - +26.7 / +142.7 / +203.4 ps
   * - hold, SS / TT / FF
     - +37.0 / +27.9 / +15.1 ps
     - +56.0 / +34.5 / +19.3 ps
   * - worst optimism of the models
     - 4.5 ps
     - 3.4 ps (TT hold of ``u_port1/smb_req_data[123]``)
   * - worst pessimism of the models
     - 19.8 ps
     - 21.5 ps (SS setup of ``u_port0/stor_tdata[65]``)

.. code-block:: text

   SS: worst pessimism -21.5 ps, setup u_port0/stor_tdata[65] from p0_stor_tdata[65]
   FAIL  pessimism SS setup u_port0/stor_tdata[65] from p0_stor_tdata[65]: model 44.7 ps, flat 66.2 ps, -21.5 ps against 20 ps
   correlate: 8 failures

The correlation fails on eight paths, all pessimistic (the model slower than
flat timing) by 20.2 to 21.5 ps against the 20 ps bar: setup at SS into
``stor_tdata[64]``, ``[65]`` and ``[68]`` of both copies, and hold at SS of
``xport_hdr_data[32]`` of both. No path is beyond the optimism bar. The
models' input tables of ``core_clk`` already read up to 19.8 ps pessimistic in
release 1.3, for a reason in the model writer that was not found; the
staging registers behind ``stor_tdata`` sit where the tree's latency is 30 ps
below its latest registers, and those inputs now cross the bar. The miss is
listed; the bar was not moved. ``runs/trial_r32_routed.png`` is the new trial.

Settings against the block's
----------------------------

Of the settings in which the derivative differed from the block in release
1.3, the layer reserves are gone (the block's now). The density target keeps
its derivation from the placed utilization (59.5% now, 59.6% then, 0.65 both
times). The port-buffer reach of 40 um keeps its reason from the correlation
of release 1.3's views, and the closing layout's clock-tree log shows it
still acting at 49 pins (the block's log: 0). The two new settings, the slot
array region and the grouped chains, are empty in the block.

The same fix at 16 slots
------------------------

``make r16-array`` takes the metal-only change's sources (16 slots) through
synthesis and the route stage with the block's settings, the chains grouped
as in the derivative and a region sized for 16 slots (boxes (217.0, 60.0) to
(251.4, 102.5) and (251.4, 90.5) to (300.0, 102.5), 2,045.2 um2 for the
array's cells at 70.9%), in ``build/peafowl_smbd_r16_array``. The same target
with the region and the grouping left empty gives the comparison on the same
sources (``R16_BUILD=build/peafowl_smbd_r16_plain R16_SLOT_ARRAY_REGION=
R16_SCAN_GATE_GROUPS=``); the released block's own layout (base sources,
release 1.2) is beside them. Gated-tree figures come from
``scripts/slot_reading.py --stage cts`` on each clock-tree stage DEF. The
released base is not changed.

.. list-table::
   :header-rows: 1

   * - item
     - released block
     - 16 slots, no fix
     - 16 slots, fix
   * - ``core_clk`` tree buffers; levels
     - 1,467; 8
     - 1,477; 8
     - 1,200; 8
   * - latency at SS; tree wire
     - 302.8 to 329.1 ps; 42.3 mm
     - 307.0 to 328.6 ps; 43.0 mm
     - 289.5 to 315.3 ps; 34.9 mm
   * - slot trees: buffers; levels below the gate; span
     - 530 (route stage)
     - 551; 2 to 3; 130 to 141 x 98 to 108 um
     - 287; 2; 86 to 91 x 44 to 58 um
   * - other gated trees (288 gates): buffers
     - --
     - 322
     - 328
   * - hold buffers, clock-tree stage; route stage
     - 5,918; 2,468
     - 6,287; 3,920
     - 2,013; 826
   * - route stage's global routes, first / last
     - 0 / 0
     - 0 / 3 (stopped)
     - 1 / 0

At 16 slots the fix would save the block's next tape-out about 280 tree
buffers (264 of them in the slot trees), 13 ps of latency, 8 mm of tree wire
and about 4,300 and 3,100 hold buffers at the two stages. The metal-only
change's sources laid out from scratch with the block's settings stopped at
the route stage's last global route with 3 edges over; with the fix the route
stage went on through detailed routing.
