First placement of the RTL
==========================

The RTL of all units was synthesized with ``READ_SLOTS`` = 32 and taken
through floorplan, scan swap, placement, scan stitching and setup repair.

.. image:: first_placement.png
   :width: 100%

Synthesis
---------

Synthesis gave 59,094 cells, 21,195 of them registers, and 30,995 um2 with
the macros, and estimated that the clock was missed by 17 ps on the
descriptor segmenter's 64-bit offset adder
(``u_desc_unit.g_segmenter[0].offset``). After placement that path has 80 ps
of slack. The log lines of both tools are in ``tools/logs/first_placement.txt``.

The file list in ``design.json`` names ``rtl/push_path.sv`` but not the four
files that it instantiates, so ``make synth`` stops at ``rtl/push_path.sv``
lines 90, 132, 181 and 219, where ``push_order``, ``push_staging``,
``push_segments`` and ``push_output`` are not found.

These runs therefore gave make the list with ``rtl/push_order.sv``,
``rtl/push_output.sv``, ``rtl/push_segments.sv`` and ``rtl/push_staging.sv``
added (``make all RTL_FILES=...``). ``design.json`` has since been given the
four files. Plain ``make`` then ran synthesis again, which wrote the same
netlist, so the floorplan and placement stages were not run again (their
input hashes were unchanged).

Outline
-------

The first outline was sized from the synthesis area figure (30,995 um2 at 53%),
which gave 349.488 x 232.74 um. The floorplan check counts LEF footprints, as
sign-off does, and read 53.8%. The outline was sized again from the LEF area
(31,479 um2).

.. list-table::
   :header-rows: 1

   * - figure
     - box 349.488 x 232.74
     - box 351.972 x 234.9
   * - L core area (um2)
     - 58,508
     - 59,492
   * - start utilization (check)
     - 53.8%
     - 52.9%
   * - placed utilization (check)
     - 58.3%
     - 57.1%
   * - WNS, TNS (ps)
     - +66.3, 0
     - +59.3, 0
   * - cells after placement
     - 78,617
     - 77,647

Placement
---------

.. code-block:: text

   wns_ps 59.3
   tns_ps 0.0
   hold_wns_ps -7.7
   cells 77647
   cell_area_um2 12506.1
   cells_R 72025 92.8%
   cells_L 4047 5.2%
   cells_SL 1575 2.0%

The worst setup path is the credit check's one-cycle loop, from the entry
register of stage C3 through the 16-bit update to the result register, in the
channel between the two credit banks:

.. code-block:: text

   Startpoint: u_credit_unit.c3_entry[37]$_SDFF_PP0_
   Endpoint: u_credit_unit.result_outcome[15]$_SDFF_PP0_
        879.6   data arrival time
        -30.0   clock uncertainty
        -31.2   library setup time
         59.3   slack (MET)

The next ones are the same loop (62.5 ps), the request table's free map
(65.6 ps), the push order queue (76.6 ps) and the descriptor segmenter
(80.0 ps). The worst ``hclk`` path has 319 ps, and the crossings, bounded at
1 ns, have 267 ps at least. The worst hold slack, -7.7 ps, is from
``scan_in[2]`` straight into the first flop of chain 2 under ideal clocks. It
is left to hold repair after the clock tree.

A trial global route on M2 to M7 ended without overflow after six rounds. Its
tightest spot, at (177.8, 33.1) um, is the pin edge of the west credit bank
(122% of capacity), and 3.8% of the die is above 100%.

Scan and floorplan check
------------------------

.. code-block:: text

   scan swap: 21193 flops replaced
   scan stitch: 20945 flops on core_clk
   scan stitch: 248 flops on hclk
   scan stitch: 16 chains of 1324 to 1325 flops
   pass  start utilization: 52.9% of the L's core (59492 um2) for the synthesized netlist, target 53 +/- 2
   pass  placed utilization: 57.1% of the L's core after placement, at most 70
   pass  empty notch: 0 instances, 0 supply shapes, 0 rows, 0 pins, 0 signal wires in the notch
   pass  macro keep-out: 0 cells within 2.16 um of a macro []
   pass  pin sides: 1169 signal pins, 0 off their edge or layer []
   pass  scan chain count: 16 chains of 16, 0 not ending on their scan_out, 21193 of 21193 scan flops in chains
   pass  scan balance: lengths 1324 to 1325, within 1% of the longest
   0 failed

The first version of the check traced chains only from flop to flop, and
failed on this run (1,273 of 21,193 flops found), because timing repair had
put buffers and clock inverters (``CKINVDCx20``) into some chain nets. The
trace now follows buffers and inverters. ``make check-cases`` showed that it
still fails on the bad case as listed.

Early sign-off
--------------

``signoff run signoff/peafowl_smbd.toml --early build/peafowl_smbd/place/peafowl_smbd.def``
(box 351.972 x 234.9 um) judged the constraints of both modes on the placed
netlist:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 28 s
   PASS  exceptions   3 of 3 items passed, 326 s
   PASS  constrained  19 of 19 items passed, 326 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n
   PASS  sdc          23 of 23 items passed, 328 s
   figures: timed_endpoints=92630 exceptions=10 excepted_endpoints=526 max_delays_ns=1
   SIGNOFF PARTIAL peafowl_smbd (not signed off): 5 passed

Not run or not met
------------------

* The clock tree, hold repair, routing, extraction, DRC, LVS and IR drop have
  not been run, and the SLVT share (2.0% here) will change with later repair.
* Every SRAM path rests on a typical-only model with a 10% derate, so the
  figures are estimates.
* The RTL was still being edited while these runs were made. The outline is
  set again at RTL freeze.
