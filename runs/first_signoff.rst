First sign-off
==============

The layout of run 3 of *first routes* (both request-table banks MY, delay
cells for hold) was signed off whole in both modes with
``signoff run signoff/peafowl_smbd.toml -j 8``. The run took 87 minutes. Its
verdict was SIGNOFF FAIL, with 17 checks passed. The layout was then mended in
flow runs 4 to 10 below, and runs 5, 8 and 10 were judged again by partial
sign-offs of the checks that the mends touch. Run 10 is the delivered
database.

Whole run
---------

.. list-table::
   :header-rows: 1

   * - group
     - passed
     - failed
   * - function
     - design, size, equiv, rtl
     - bench, coverage, mutants, gatesim
   * - logic
     - lock
     - structure, crossings
   * - timing
     - corners, parasitics, sdc, constrained, exceptions
     - slack, clocks, electrical
   * - layout
     - placement, grid, macros, routing, power
     - ir
   * - decks
     - drc, lvs
     -
   * - project
     -
     - goals, record

The main figures of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (func, SS)
     - -1.5 ps, one endpoint
   * - setup slack (func, FF and TT)
     - +191.0 ps and +126.5 ps
   * - hold slack, worst of both modes (FF)
     - +11.5 ps
   * - clock latency, skew, slew (TT)
     - 271 ps at SS, 46.4 ps, 69.2 ps
   * - port-register skew
     - 32.1 ps
   * - router violations, DRC, LVS
     - 0, 0 (97,428 markers of stock classes), clean
   * - wire length
     - 856,829 um
   * - power (workload, SS)
     - 117.9 mW, 98.9 mW of it in the macros
   * - static IR drop
     - 5.31% VDD, 7.92% VSS
   * - placed cells, cell area
     - 72,430, 11,558 um2

DRC ran on 168 of the die's 840 windows, as the command draws them.

Failures and their causes
-------------------------

**structure.** 53 outputs are constant and 35 inputs are unread. All are
reserved bits of the interface formats (host completion bits 22, 23 and 32 to
63, work-request bits 45 to 63, transport completion bits 52 to 63,
received-header bits 42 to 63) and ``ahb_htrans[0]``, which an AHB-Lite slave
that serves NONSEQ and SEQ alike does not read. They are now listed under
``[[allow]]`` with that reason.

**crossings.** 425 crossings had no entry. They are the register file's
request and acknowledge levels, the core's open and idle levels, and the data
that each side holds until the other answers. They are now listed as one
synchroniser entry and one qualified entry.

**slack.** One path missed setup at SS by 1.5 ps, from ``stor_tvalid`` to
``u_push_path.u_staging.skid_beat[77]``. The flow's own report gave the
layout +16 ps, on global-route parasitics, and three delay cells for hold
(122 ps) sat on the endpoint's D pin, where the enable path and the short data
path meet. The route stage now reads its own extraction back and ends with a
timing repair on extracted wires, with a setup margin of 20 ps.

**electrical.** 18 scan-enable pins in ``u_push_path.u_output`` saw 344 ps of
slew against 320 ps, at SS in both modes, behind one inverter of the scan-enable
tree. The repair of limits left that net alone because ``scan_en`` is under
case analysis. It now takes case-analysis nets too, with a 10% slew and load
margin. Also, 103 ports met logic with no buffer. Every switching port except
the clocks and ``scan_en`` now gets a ``BUFx4`` at the start of the tree stage
(982 in run 5), kept from repair.

**clocks.** 101 of 18,057 clock pins saw up to 69.2 ps of slew at TT, against
60 ps. The tree builder estimated 37.6 ps at SS on clusters of up to 43 sinks,
and routing made the leaf nets far slower. The clusters are now limited to 20
sinks over 20 um, and the routed tree is evened out again after routing.

**ir.** The drop is regional, 47 to 50 mV on VSS over x = 200 to 250 um and
y = 0 to 50 um, around the request table, with the worst point at
``u_req_table.g_bank[0]``. The macros draw 98.9 mW by their Liberty power
plus the 3 mW each that the limits add. Not mended yet.

**bench, coverage, mutants, gatesim, goals.** Every bench run fails on the
RTL (for example a header of 32 bytes where the model expects 24), and the
netlists fail in the same way. The equivalence and RTL comparisons pass. These
belong to the testbench work. ``bench_push_gbps`` read 186 against 200 from a
failing workload run.

**record.** ``runs/signoff.csv`` does not exist yet. Figures are to be recorded
once the layout and timing groups pass.

Flow runs 4 and 5
-----------------

Run 4 took all the mends above except the timing repair on extracted wires.
It was the first whose report rests on the extraction, and it missed setup by
5.1 ps at SS on the ``stor_tvalid`` path, now with the new port buffer
(42 ps) in it, and kept a routed ``core_clk`` slew of 79.2 ps at SS after the
tree was evened out again. Run 5 added the timing repair on extracted wires,
which kept one round. The log lines are in ``tools/logs/first_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - figure (flow's report, func, SS and FF)
     - run 3
     - run 4
     - run 5
   * - setup WNS, TNS (ps)
     - +16.0, 0 (global-route parasitics)
     - -5.1, -6.0
     - +21.2, 0
   * - hold WNS (ps)
     - +15.0
     - +9.0
     - +13.8
   * - cells, cell area (um2)
     - 82,393, 11,848
     - 84,675, 12,147
     - 84,929, 12,167
   * - SLVT share
     - 1.8%
     - 3.2%
     - 3.2%
   * - router markers after the last pass
     - 0
     - 0
     - 0
   * - fillers
     - 1,231,961 (one site)
     - 617,004
     - 617,004

Hold repair put about 12,000 delay cells into run 5: 6,026 in the tree stage,
333 in shift mode, 5,412 at global route and 254 after routing. Most of them
serve the SRAM inputs (50 ps of hold) and the port registers, whose input
delays have a minimum of 0 at the mean clock arrival.

Partial sign-off of run 5
-------------------------

``signoff run signoff/peafowl_smbd.toml -j 8 --only slack,electrical,clocks,structure,crossings,placement,routing,grid,drc,lvs``
passed structure, crossings, slack (all 42 items, both modes and all three
corners), placement, grid, routing, drc and lvs. Electrical failed again on
slew alone, now with the port buffers in place:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1019 s
           fail slew/func/SS: 33 pins over; worst rebuffer531/A 0.3563 ns (at most 0.32), rebuffer15121/A 0.3563 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 1022 s

The 33 pins are again on the scan-enable tree in ``u_push_path.u_output``. The
timer gives a net under case analysis no slew, so the flow's repair never sees
them, whatever its margin. The clocks check had not reported after 45 minutes,
and the run was stopped by hand, because run 7 below had changed the tree by
then.

Runs 6 to 9
-----------

Run 6 set the M8 straps four times as dense as the bumps (12.5 um for each
rail). M7 has 0.74 ohm/um at its 0.544 um width, and with M8 straps only 50 um
apart the current of the south rows ran up to 25 um along M7 to reach one.

Run 7 gave each SRAM a leaf buffer of its own. The routed ``core_clk`` slew was
85.5 ps at SS in run 6, and the four slowest leaf nets were the ones that
carried SRAM clock pins (25 fF each, two on each of those nets). Each SRAM now
has a ``BUFx12`` fed from the branch of the nearest register's leaf buffer,
so it keeps the register tree's latency. The flow then read 50.2 ps at SS.

Run 8 lifts the case analysis on ``scan_en`` while limits are repaired at
global route and while timing is repaired on extracted wires. The flow then
read 272 ps of slew at worst on a scan-enable pin, against 320 ps.

Run 9 gave the global router an iteration count and cut the M6 adjustment
from 0.2 to 0.1. The router of runs 1 to 8 had stopped early with overflow
left (76 tracks on 75 gcell edges in run 8, 51 of them on M6) and gone on
without an error. Run 9 still left 9 tracks on 9 gcell edges, in the staging
channel at x = 70 to 92 um, y = 84 to 96 um, and the router again went on.

.. list-table::
   :header-rows: 1

   * - figure (flow's report, func, SS and FF)
     - run 8
     - run 9
   * - setup WNS, TNS (ps)
     - +22.4, 0
     - +43.0, 0
   * - hold WNS (ps)
     - +9.8
     - +10.4
   * - routed ``core_clk`` slew at SS, skew (ps)
     - 50.2, 64.2
     - 50.2, 60.8
   * - global route overflow (tracks)
     - 76
     - 9
   * - cells, cell area (um2)
     - 83,138, 12,062
     - 82,898, 12,049
   * - SLVT share
     - 3.4%
     - 3.1%

``signoff run signoff/peafowl_smbd.toml -j 8 --only slack,electrical,clocks,power,ir``
on run 8 passed electrical (13 of 13), power (121.4 mW) and clocks (16 of 16:
clock slew 24.9 ps at TT, skew 50.2 ps, port-register skew 13.7 ps, latency
299 ps at SS), and failed hold in shift mode:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 925 s
   FAIL  slack        39 of 42 items passed, 927 s
           fail hold/shift/SS: -0.12295 ns (at least 0), u_ahb_regs.conn_credits[5]$_SDFFE_PP0P_/QN to u_ahb_regs.cmd_send_credits[5]$_SDFFE_PP0P_/D; 41 of 39534 endpoints miss, by 3.553 ns in all

The 41 endpoints are the register file's crossings from ``hclk`` to
``core_clk``. In shift mode both clocks come from the tester in phase, and
those paths are timed as synchronous. The functional constraints bound them by
length alone, with no hold check, and the repairs after routing run in the
functional mode, so nothing there kept the hold that the tree stage had
repaired in shift mode.

The denser M8 straps of run 6 halved the static drop, from 5.31% to 2.77% on
VDD (17.4 mV) and from 7.92% to 4.14% on VSS (26.1 mV). The worst points are
still the request-table macros, and both rails remain over the 2% target.

Run 10 adds a session after routing with the shift-mode constraints, which
repairs hold on extracted wires and routes what it adds
(``flow/route_shift.tcl``). On run 9 it took the flow's shift-mode hold from
-50.5 ps to +14.0 ps. The session and the final stage were run by hand on
run 9's routed database, with the commands and settings of the make rules,
without the full rebuild that the changed scripts start. The next ``make``
rebuilds every stage from its rules.

Partial sign-off of run 10
--------------------------

``signoff run signoff/peafowl_smbd.toml -j 8 --only slack,electrical,clocks,routing``
on run 10 passed slack in both modes at all three corners (42 of 42 items)
and electrical (13 of 13):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS, TT, FF (ps)
     - hold SS, TT, FF (ps)
   * - func
     - +36.4, +149.5, +205.9
     - +40.5, +23.6, +10.4
   * - shift
     - +910.2, +942.8, +958.1
     - +40.5, +23.6, +10.4

Routing passed (5 of 5: no router marker, open, short or wire outside the
die). The clocks check had not reported when this record was written. Run 10 has
the tree of run 8, which passed it.

Run 10 is the delivered database: ``build/peafowl_smbd/final/`` holds its
DEF, GDS (1,596,304 instances in the top cell, the SRAMs as black boxes from
their LEF) and netlist, and ``runs/routed.png`` is its picture. Its netlist has
83,367 cells with taps, 3.1% of them SLVT, and 9,866 delay cells from hold
repair. 620,127 fillers fill the rows.

Not run or not met
------------------

* On run 10, sign-off ran slack, electrical, clocks and routing only. IR drop
  and power were judged on run 8, which has the same grid. Structure,
  crossings, placement, grid, DRC and LVS were last judged on run 5, and the
  function group and the timing audits (sdc, constrained, exceptions) on run
  3. None of these has been run on run 10's GDS.
* Global routing left 9 tracks of overflow in run 10, in the staging channel,
  and detailed routing was started on it.
* Shift mode is repaired for hold in the tree stage only. Sign-off found it
  met (+11.5 ps at FF) on run 3.
* The flow's own routed timing does not match sign-off's: on run 3 it read
  +16 ps where sign-off read -1.5 ps.
