Revision B: memory test and layout (release 1.5)
=================================================

Revision B (``peafowl_smbd_revb``) is the metal-only change's sources at 16
read slots with the memory test of the sixteen SRAMs (doc/units.rst, Memory
test), laid out again in the block's floorplan with the derivative's slot
array and grouped chains. The RTL is ``revb/mbist_rtl.patch`` on a build copy
of the metal-only change's sources, and the bench adds the memory-test phase to
the core-reset run with ``revb/mbist_bench.patch``, which adds lines only.
``make revb`` builds it in ``build/peafowl_smbd_revb``. Every run below was
at 8 threads unless it says otherwise; the diagnostic tries ran at 4 threads
in build folders of their own.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - registers
     - area (um2)
   * - metal-only change
     - 52,443
     - 18,056
     - 29,693.8
   * - revision B, compare bit by bit (first patch)
     - 59,579
     - 18,391
     - 30,348.9
   * - revision B, compare by halves of a word (closing)
     - 56,236
     - 18,391
     - 30,128.4

The plan counted about 63,000 cells, 10,000 to 11,000 of them for the test.
The first patch compared every read-data bit with an XOR and an OR tree
(+7,136 cells). Every even bit of a word expects one value and every odd bit
the other, so the closing collar compares each half of the word by an AND and
an OR of its bits (+3,793 cells at the closing netlist). Synthesis then moves
the compare's enable behind the first level of those trees, so in the
netlist the first-level gates of a collar take the macro's read data
directly and switch on function reads; the inputs are not held still as the
plan asks. The workload power below shows what that costs. Sign-off's size
item counts 56,084 cells against the setting of 126,000.

Macro paths
-----------

``make revb-macro-paths`` (``scripts/macro_paths.tcl``, OpenSTA at SS on
each routed netlist with its SPEF) gives the worst setup slack into and out of
every SRAM of revision B beside the metal-only change's.

.. list-table:: Worst setup slack at SS, ps (routed netlists)
   :header-rows: 1

   * - macro
     - in, metal-only
     - in, revision B
     - out, metal-only
     - out, revision B
   * - ``u_credit_unit.g_bank[0]``
     - 170.0
     - 62.0
     - 557.4
     - 171.6
   * - ``u_credit_unit.g_bank[1]``
     - 171.4
     - 195.9
     - 555.5
     - 180.1
   * - ``u_desc_unit.g_bank[0]``
     - 183.4
     - 115.6
     - 527.3
     - 184.3
   * - ``u_desc_unit.g_bank[1]``
     - 224.9
     - 146.0
     - 551.2
     - 177.1
   * - ``u_desc_unit.g_bank[2]``
     - 217.0
     - 128.3
     - 519.9
     - 160.5
   * - ``u_desc_unit.g_bank[3]``
     - 214.1
     - 104.5
     - 520.1
     - 210.2
   * - ``u_push_path.g_bank[0]``
     - 313.7
     - 112.3
     - 520.1
     - 183.3
   * - ``u_push_path.g_bank[1]``
     - 295.4
     - 177.4
     - 553.4
     - 204.0
   * - ``u_push_path.g_bank[2]``
     - 270.3
     - 127.7
     - 544.8
     - 215.2
   * - ``u_push_path.g_bank[3]``
     - 292.0
     - 114.3
     - 502.4
     - 189.3
   * - ``u_push_path.g_bank[4]``
     - 234.5
     - 112.5
     - 544.3
     - 143.3
   * - ``u_push_path.g_bank[5]``
     - 364.4
     - 187.6
     - 542.4
     - 119.8
   * - ``u_push_path.g_bank[6]``
     - 269.8
     - 118.1
     - 565.6
     - 213.7
   * - ``u_push_path.g_bank[7]``
     - 270.4
     - 107.4
     - 519.8
     - 211.0
   * - ``u_req_table.g_bank[0]``
     - 145.1
     - 106.2
     - 539.4
     - 304.1
   * - ``u_req_table.g_bank[1]``
     - 130.8
     - 109.8
     - 536.0
     - 310.5

Every path into and out of a macro keeps at least 62 ps at SS. Out of the
macros, revision B's worst paths end at the collars' mismatch registers (120
to 311 ps) rather than at the function's read registers (502 to 566 ps in
both netlists). Into the macros, the worst paths fall from 131 to 364 ps to
62 to 196 ps. The lowest is credit bank 0's, from ``header_present`` through
the C0 pick into the bank (62.0 ps; the metal-only change's worst into that
bank started at ``sweeping`` with 170.0 ps). The function's read address
still passes one multiplexer whose select comes from registers, so the loss
is placement and wire rather than a new level, but the path was not taken
apart. The worst paths into staging and the request table now start at the
group stages' registers.
The credit check's loop from C2 to C3 was not read apart from the sign-off's
worst paths (below).

Layout
------

``first`` and ``last`` are the edges over capacity at the route stage's first
and last global route. The reserves are the block's (M2 0.4, M3 0.15, M4
0.25, M5 0.2, M6 0.1, M7 0.1) where the row does not say otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - first, last
     - where
   * - 1
     - first patch (bit-by-bit compare), density 0.62
     - 0, 1
     - M3 in the staging channel at (74.1, 95.8) um
   * - 2
     - compare by halves, density 0.63 (57.7% placed, 0.62 / 0.569 x 0.577)
     - 3, 2
     - M3 in the staging channel at y 116 um
   * - va, vb (4 threads)
     - bit-by-bit compare at 0.63; halved compare at 0.62
     - 1, 1; 1, 1
     - M3 in the staging channel at y 115 um, both
   * - 3
     - 2 with the staging group stage and the collars' registers held in the channel between the bank columns for the first placement
     - 2, 1
     - M3 in the staging channel at (83.8, 104.3) um
   * - m3, m35 (4 threads)
     - 3 with M3 at 0.1; with M3 0.1 and M5 0.15
     - 0, 0; 0, 0
     - routed
   * - 4, 6
     - 3 with M3 at 0.1 (6 repeats 4 exactly)
     - 0, 0
     - routed
   * - 5
     - 4 with the repair buffers that stand in for port buffers kept
     - 1, 1
     - M6 over the west bank column at (65.0, 98.6) um; dropped
   * - 7
     - 4 with the macros' enables held low in shift inside the wrappers (below)
     - 2, 1
     - M6 over descriptor bank 0, a gcell edge of capacity 1, at (269.6, 23.9) um
   * - 8
     - 7 with M6 at 0.05
     - 2, 1
     - the same edge; M6's capacity there did not change; dropped
   * - 9
     - 7 with every group's stage and collar registers held in its macros' pin channel, M3 at 0.1
     - 0, 0
     - routed
   * - 10
     - 9 at the block's reserves
     - 0, 1
     - M6 at (266.8, 106.6) um; dropped
   * - 11
     - 9 again (SIGNOFF PASS, below, release 1.5's first closing layout)
     - 0, 0
     - routed, the same layout as 9
   * - 12
     - 11 with the repair buffers that stand in for port buffers kept, wherever they lay
     - 0, 1
     - M6 over the west bank column at (65.0, 100.3) um, carrying ``smb_req_data[49]``; dropped
   * - 13 (closing)
     - 11 with a port buffer within 40 um of every pin, kept (``PORT_BUFFER_REACH`` 40 as in the derivative, ``PORT_BUFFER_KEEP``)
     - 0, 0
     - routed

The staging channel is the block's known hot spot: in the block's own
16-slot trial (``make r16-array``) the first global route already left one
M3 edge over at (72.4, 95.8) um. The edges over in runs 1 to 3 carried the
eight banks' read multiplexer (its AND-OR cells and the wires between its
levels) and a few read-data nets that also reach a collar. The cell density
of the channel's middle (x 67.8 to 93.7, y 85 to 125 um) was 34% to 49%
against the block's 51% in its final layout, so spreading cells was not the
cause and no density change was tried beyond the derivation. Holding the
staging group's registers in the channel (run 3) moved the group's command
off the gap between two banks, where it had crossed the east column, but
still left one edge. Run 7 came from an RTL change made for the project's own
shift check (below), and its edge over a descriptor bank came from collar
gates of bank 0 placed west of the bank, so that read data crossed over the
macro on M6; holding every group's registers in its pin channel (run 9)
cleared it. At the block's reserves the last global route still left one
edge in every try, so revision B keeps M3 at 0.1, the one setting that closed
the staging channel in every run that had it. This misses the plan's aim of
the block's layer reserves (README, Open items).

Run 7's RTL change: the first patch held each macro's enable low in shift in
front of its wrapper, so the clock gate's enable was constant in shift and
the project's shift constraint check found the sixteen macro clocks
unclocked (``constrained shift``: 16 unclocked pins, 3,210 unconstrained
endpoints). The wrappers now take ``scan_en`` and hold the macro's enable pins
low inside, behind the clock gate, which keeps the unit's enable. The check
then passed, and no gate stands between the credit unit's C0 pick and its
banks' clock gates.

Runs 12 and 13 came from the views' correlation on run 11 (below). Its 60
failures sat at pins whose stand-in repair buffer the clock-tree stage's
repair had taken out. At placement 200 pins had a single repair buffer that
stood in for a port buffer, 116 of them more than 40 um from the pin and up
to 190 um (``xport_push_tdata``, ``smb_req_data``). Keeping those buffers as
they lay (run 12) kept long wires from the pins across the west bank column,
and one M6 edge there went over. With the derivative's reach of 40 um a port
buffer goes to each of the 116 pins, and the other 84 stand-in buffers,
within the reach, are kept (run 13). It routed and took the correlation's
failures from 60 to 3.

The closing layout (``make revb``, run 13): 0 and 0 edges over at
the route stage's two global routes, with M3 at 0.1; density 0.63; the slot
array of ``make r16-array`` (5,489 cells, 1,450.1 um2 in 2,045.2 um2 of
boxes); 16 chains with each clock gate's flops together; starting
utilization 53.6% (held to that figure by the floorplan check), 57.8%
placed.

Aims
----

Each figure is from the closing layout: the clock-tree and route logs, the
project's own scripts (``scripts/slot_reading.py --stage route`` for levels
and hold cells) and the sign-off run below.

.. list-table::
   :header-rows: 1

   * - aim
     - target
     - revision B
     - met
   * - setup at SS
     - at least +30 ps
     - +39.8 ps (``u_credit_unit.c3_entry[64]`` to ``result_outcome[15]``, inside the credit check's C3 stage); run 11 gave +29.3 ps on the same stage
     - yes
   * - hold at FF
     - at least +12.7 ps
     - +13.8 ps at FF in both modes (``u_req_ingress.request_desc[1][20]`` to a scan input), the worst of all corners and modes; run 11 gave +14.2 ps at FF and +6.7 ps at SS in shift
     - yes
   * - ``core_clk`` tree buffers
     - at most 1,467
     - 1,300 (1,262 and 38 created)
     - yes
   * - path depth (cells from the root to a sink)
     - no deeper than 6 to 8
     - 7 to 9 (1,566 cells in the tree by the same count, the block's 1,771)
     - no
   * - hold buffers, clock-tree stage; route stage
     - below 5,918; below 2,468
     - 2,061 (the clock-tree log's two counts); 1,427 (``hold`` cells by the script)
     - yes
   * - workload power
     - within 0.5 mW of 77.35 mW
     - 78.43 mW, 1.08 mW above (run 11: 78.30)
     - no
   * - push rate; grant
     - at least 200 Gb/s; at most 12 cycles
     - 239.8 Gb/s; 11 cycles
     - yes
   * - memory test
     - 16 macros passed; at most 10,000 cycles
     - 16; 5,154 cycles
     - yes
   * - overflow at the route stage's last global route
     - 0 at the block's reserves
     - 0 with M3 at 0.1 (block 0.15)
     - no (reserve)

Three aims are missed: depth, power and the reserve. Setup, missed by 0.7
ps in run 11, is met in run 13 on the same C3 path, which the test does not
enter. Nothing in run 13 was aimed at that path, so the 10 ps gained are the
placement's variation from the added port buffers, not a fix. Depth is 7 to 9
against the block's 6 to 8, as in the derivative with the same slot array and
chain grouping (runs/r32_fix.rst).

Power was read by instance from the two sign-off runs' power tables
(``scripts/power_split.py``, ``build/reading/revb_power``). Of the 1.08 mW
above the metal-only change, 0.35 mW is switching power of the macros'
read-data outputs, whose nets now also reach the collars' compare gates, and
0.34 mW is inverters outside the units (671 more, most of them repair cells
on those nets). The sequencer takes 0.13 mW, and the clock tree's buffers
0.23 mW less than the block's. The read data's extra load is the price of
comparing at the macro, which the plan chose because the units' read
registers load only on their function's enable. Only a compare behind the
units' own read registers, with a load strobed by the test, would remove it,
and that is a change of the RTL that was not tried:

.. code-block:: text

   instances total: 29.351 mW, 30.432 mW, +1.081 mW
   group                    before_mw  cells  after_mw  cells  delta_mw  internal switching   leakage
   macros                       6.977     16     7.325     16    +0.348    +0.000    +0.348    +0.000
   top cells INV                1.419  13915     1.759  14586    +0.340    +0.020    +0.237    +0.083
   top cells BUF                9.165   6400     8.937   5962    -0.229    -0.150    -0.069    -0.009
   u_mbist                      0.000      0     0.133    138    +0.133    +0.133    +0.000    +0.000

Sign-off
--------

``signoff run signoff/peafowl_smbd_revb.toml -j 8 --record`` on the closing
layout (run 13, commit 140538f) gave SIGNOFF PASS, 30 passed, antenna, levels, faults and record not
applicable (lock, size, structure, design, frozen, grid, placement, bench,
equiv, macros, power, rtl, routing, gatesim, ir, exceptions, constrained,
clocks, sdc, drc, crossings, coverage, lvs, electrical, parasitics, slack,
corners, mutants, goals). Its figures went to ``runs/signoff.csv``:

.. code-block:: text

   figures: bench_push_gbps=239.8 bench_grant_latency_cycles=11
     bench_mbist_memories_passed=16 bench_mbist_cycles=5154 synth_cells=56220
     cell_area_um2=11957 power_mw=78.432 setup_slack_ns=0.039774 hold_slack_ns=0.013759
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed  (1.20%)
   PASS  mutants      2 of 2 items passed  (27 of 30 caught; control 17 of 20)
   PASS  coverage     3 of 3 items passed  (lines 99.6%, branches 99.0%)
   SIGNOFF PASS peafowl_smbd_revb: 30 passed; not applicable: antenna, levels, faults, record

The own checks (``make revb-checks``) printed 0 failed: equivalence of the
final netlist with revision B's RTL, both modes constrained, the scan trace
and shift of all 16 chains (1,149 to 1,150 flops, every test register on
them), the X check, SLVT share 5.5% of the final DEF, port-register skew
17.9 ps (``core_clk``) and 6.5 ps (``hclk``) at SS, starting utilization
53.6% against its own figure, and the spare array (1,329 cells, reach 22.17
um, flop reach 37.77 um).

Run 11 was signed off the same way (SIGNOFF PASS, 30 passed, setup +29.3 ps,
hold +6.7 ps at SS in shift, 78.3 mW) and replaced; its figures in
``runs/signoff.csv`` were overwritten by run 13's. The mutants and coverage
are the RTL's and came out the same in both.

Mutant survivors of sign-off's draw on revision B, none given a new test:

- 10: staging bank 3's function address bit 1 inverted in front of the
  macro. Reads and writes of that bank see the same permutation of rows, so
  no run can tell it; argued unobservable, not proved.
- 15 and 96: the write scheduler's ``use_send`` and the request ingress's
  ``move`` condition, the block's own survivors of earlier releases.
- 20: one clock gate's clock inverted; the bench's zero-delay simulation
  does not see the half-cycle shift.
- 100: the staging enable during a test stuck at 1, which adds reads of rows
  above the banks' depth and no writes; correct models and the fault bench's
  models give the same result, so it is listed as a survivor that neither
  bench shows.
- 106: the reset value of the sequencer's background delay line inverted;
  the line is filled by four shifts before any mismatch can reach it, so it
  is argued unobservable.

Views, trial and correlation (``make revb-views``, ``make revb-correlation``,
two copies in the trial top, the views written with the timer setting of
finding 2): on run 11 the trial top routed and timed, and the correlation
failed on 60 paths, every one optimistic by 5.0 to 8.3 ps against the 5 ps
bar (holds into ``smb_req_data`` bits 0, 4, 5, 7, 14, 19, 24, 28, 43, 44 and
48, ``stor_tkeep[31]`` and ``smb_req_ready``, both copies). These were the
pins whose stand-in repair buffer the clock-tree stage took out
(runs/correlation_terms.rst), which runs 12 and 13 answer.

On run 13 the trial top routed (2,338 pins reached) and the correlation
fails on 3 paths; the bar was not moved:

.. code-block:: text

   SS: worst optimism +8.0 ps, hold u_port1/smb_req_ready to p1_smb_req_ready
   SS: worst pessimism -9.6 ps, setup u_port0/xport_hdr_valid from p0_launch_0/QN
   FAIL  optimism SS hold u_port1/smb_req_ready to p1_smb_req_ready: model 180.5 ps, flat 172.4 ps, +8.0 ps against 5 ps
   FAIL  optimism TT hold u_port0/xport_push_tdata[220] to p0_cap_201/D: model 204.9 ps, flat 199.9 ps, +5.0 ps against 5 ps
   FAIL  optimism TT hold u_port1/smb_req_ready to p1_smb_req_ready: model 121.1 ps, flat 114.8 ps, +6.4 ps against 5 ps
   FF: worst optimism +4.9 ps, hold u_port1/smb_req_ready to p1_smb_req_ready
   correlate: 3 failures

``smb_req_ready`` is an output driven by a kept BUFx2 28 um from its pin. In
copy 1 it drives the trial's long wire to the top's port, and the model's
clock-to-output reads 8.0 ps late for hold and 8.2 ps late for setup at SS,
the same error both ways; in copy 0, with a short wire, it agrees. The
likely cause is the model's table, which takes the top's wire as a lumped
load where flat timing sees its resistance, but this was not taken apart.
``xport_push_tdata[220]`` at TT is at the bar (+5.0 ps).

Static IR drop
--------------

Read as finding 1 read the derivative's (runs/r32_ir.rst), with
``scripts/ir_reading.py`` on the sign-off runs of the metal-only change and
run 11 (``build/reading/revb_ir``) and again on run 13
(``build/reading/revb_ir13``):

.. list-table::
   :header-rows: 1

   * - layout
     - VDD
     - VSS
     - worst staging-channel rail end
   * - metal-only change
     - 6.38 mV (1.01%)
     - 7.35 mV (1.17%)
     - 50.7 uA (VSS, y 141.5 um)
   * - revision B, run 11
     - 6.62 mV (1.05%)
     - 7.24 mV (1.15%)
     - 57.7 uA (VSS, y 139.3 um)
   * - revision B, run 13
     - 7.39 mV (1.17%)
     - 7.57 mV (1.20%)
     - 54.2 uA (VSS, y 137.2 um)

In run 13 the worst instance is a ``core_clk`` leaf buffer (BUFx12, 24.6 uA)
at the channel's west rail ends, (68.4, 152.5) um, on the same one-sided
rails. Run 11's worst drop sat at the same one-sided rail ends on push bank
1's face of the staging channel (68.5, 139.6 um) as the derivative's, but its
worst rail end carries 57.7 uA against the derivative's 87 to 94 uA, and the
drop is the block's to within 0.24 mV. The grid there is the block's, and no
rail-end change was made for revision B: joining the rail ends to the halo
straps (runs/r32_ir.rst) is left for a layout whose drop needs it.

Memory test power
-----------------

``make mbist-power`` on run 13 (commit 140538f, ``build/mbist_power``, 4
threads, 3 min 49 s): the simulator runs ``tests/mbist_power/mbist_power_tb.sv``
on the routed netlist from X with the cell models of the scan check and the
macro models, core ports idle, and writes a VCD of the whole block from the
start's write (MBIST_CTRL 0x0001FFFF once STATUS[0] reads 1) to the first
MBIST_STATUS read that shows done (0x00020000). ``scripts/mbist_power.tcl``
reads it in OpenSTA with the SS libraries, the views' SS parasitics and the
functional constraints:

.. code-block:: text

   mbist_power_tb: window start_ns 275.240 end_ns 5425.240 window_ns 5150.000 core_cycles 5150 status_reads 855
   mbist_power_x_at_start 41124 of 638330 VCD values
   mbist_power total_mw 49.140 internal_mw 37.662 switching_mw 8.793 leakage_mw 2.686 macro_liberty_mw 26.235
     sequential_mw 9.430 combinational_mw 6.648 clock_mw 6.830 macro_add_mw 48.0 total_with_macro_add_mw 97.140
     annotated_pins 303862 of 303862 activity vcd window_ns 5150.000 energy_nj 253.071

With sign-off's fixed 3.0 mW a macro the test draws 97.1 mW, against 78.4 mW
on the workload. The macros' Liberty part rises from 7.3 to 26.2 mW because
the credit and descriptor banks' clocks run through the whole test. Those
views charge energy per clock edge and none per access, so the figure is a
lower bound for real SRAMs (doc/integration.rst, Memory test).

The script was compared once with sign-off, on run 11, by reading sign-off's
workload activity file in place of the VCD: 77.92 mW against sign-off's
78.30. The 0.38 mW are two known differences. Sign-off's copies of the macro
views time the read data as combinational, where the kit's views give it a
clock edge and OpenSTA then gives those nets no switching power (-0.66 mW),
and sign-off extracts its own parasitics (+0.28 mW). With both, the test's
activity gives 97.85 mW on run 11. These comparison runs were made once by
hand and are not a make target. The script stops when the VCD annotates
fewer than 95% of the pins (seen with a wrong scope, 0 of 303,301) and the
bench stops on any other end status (seen with inject set, 0x0002ffff).

Not covered: the 6.4% of VCD values still X at the window's start (mostly
registers fed by macro outputs before their first read), the sources'
traffic that sign-off's bench offers during the test, one seed only, and no
glitches (zero-delay simulation). The static IR drop at this power was not
computed.

Benches
-------

Sign-off's bench (``revb/mbist_bench.patch``, the core-reset run with
``+mbist``) runs the full test (16 passed, ``FIGURE mbist_memories_passed
16`` and ``FIGURE mbist_cycles 5154``), the test with the inject bit (every
tested macro failed, MBIST_FAIL 0x5000), partial masks with and without
inject, a core-register transfer and a second start during the test (ERROR),
every core port quiet while the sources offer data, a core reset during the
test (aborted, then a clean test), an ``hresetn`` during the test, and a
start refused after each kind of accepted traffic, before the run's own
traffic and checks. It was seen to fail on four changed copies of the RTL
(inject ignored, a refused start taken, a ready left open, aborted never
set); none of them is kept. The other eleven runs' logs are the metal-only
change's.

The fault bench (``make mbist-faults``, ``tests/mbist``, faulty models in
``macros_fault/``) runs 28 cases on the block with the simulator: for each
macro kind stuck-at-0 and stuck-at-1 bits, a transition fault, two addresses
on one word, an address that reaches no word, inversion and idempotent
coupling between two words and a short between neighbouring bits, with
the fault-free run and two inject cases. Each gave the failed mask and the
first failure (macro, address, element, background) that
``tests/mbist/march_reference.py`` predicts, in 7 s. Its bad case
(``make mbist-faults-case``, ``tests/cases/mbist_no_element.patch``) runs
element E3 upward, so the sequencer has no descending (r0, w1) element, and
the bench then misses the idempotent coupling fault with the aggressor above
the victim in descriptor bank 2, as listed beside the case. Dropping E3
outright was tried first and fails every case, the fault-free one too,
because E4 then reads 1 where E2 left 0.

Not done or not checked
-----------------------

- The release check passed after this record (runs/release.rst, Release
  1.5): ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a fresh clone
  of commit 140538f, every step passed in 3 h 5 min.
- The memory test's power comes from a bench of the project's own with the
  core ports idle, not from the sign-off bench's core-reset run, whose
  sources offer beats during the test.
- The views' correlation still fails on 3 paths (above); the cause at
  ``smb_req_ready`` was not taken apart.
