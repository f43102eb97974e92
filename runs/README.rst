Runs
====

Each row is one run of the flow, on the netlist and settings that its record
names. Timing is with 5% derates and 10% on the SRAMs, which have only a
typical view, so every figure is an estimate. Up to placement it is at the
slow corner (SS, 0.63 V, 100 C) by placement parasitics and ideal clocks, and
hold is given for information only, because it is repaired after the clock
tree. Overflow is that of a trial global route after placement. For routed
runs, timing is the flow's own report after routing, functional mode, SS and
FF together, and overflow is what the global route left before detailed
routing. The DRC column gives the router's markers after its last pass, not
counting the notch markers described in *first routes*, and the shorts that
extraction found. Rows marked sign-off give the command's own figures: setup
and hold at the worst corner of both modes, and its DRC count. Sign-off counts
cell area without taps.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
   * - stand-in netlist (`polygon die <polygon_die.rst>`_)
     - placement
     - +53.9
     - 0
     - -9.2
     - not run
     - not run
     - 9,680 cells, 21,438 macros
   * - RTL, box 349.488 x 232.74 um (`first placement <first_placement.rst>`_)
     - placement
     - +66.3
     - 0
     - +0.5
     - not run
     - not run
     - 12,656 cells, 21,438 macros
   * - RTL, box 351.972 x 234.9 um (`first placement <first_placement.rst>`_)
     - placement
     - +59.3
     - 0
     - -7.7
     - 0 tracks (6 rounds)
     - not run
     - 12,506 cells, 21,438 macros
   * - 16 read slots, box 345.492 x 230.04 um, request table MY and R0
       (`first routes <first_route.rst>`_, run 1)
     - detailed route, stopped at extraction
     - not extracted
     - not extracted
     - not extracted
     - 70 tracks
     - 356 markers, 85 shorts
     - not written
   * - as run 1, delay cells for hold, request-table channel 14 um
       (`first routes <first_route.rst>`_, run 2)
     - detailed route
     - +21.4
     - 0
     - +13.0
     - not kept
     - 360 markers, 85 shorts
     - 11,940 cells, 21,438 macros
   * - both request-table banks MY, channel 6 um
       (`first routes <first_route.rst>`_, run 3)
     - GDS
     - +16.0
     - 0
     - +15.0
     - not kept
     - 0 markers
     - 11,848 cells, 21,438 macros
   * - run 3, whole sign-off (`first sign-off <first_signoff.rst>`_)
     - sign-off, FAIL
     - -1.5
     - -1.5
     - +11.5
     - not kept
     - 0 router, 0 DRC
     - 11,558 cells, 21,438 macros
   * - port buffers, smaller clock clusters, repair margins
       (`first sign-off <first_signoff.rst>`_, run 4)
     - detailed route
     - -5.1
     - -6.0
     - +9.0
     - not kept
     - 0 markers
     - 12,147 cells, 21,438 macros
   * - run 4 with timing repair on extracted wires
       (`first sign-off <first_signoff.rst>`_, run 5)
     - GDS
     - +21.2
     - 0
     - +13.8
     - not kept
     - 0 markers
     - 12,167 cells, 21,438 macros
   * - denser M8, own SRAM clock buffers, scan_en tree repaired
       (`first sign-off <first_signoff.rst>`_, run 8)
     - GDS
     - +22.4
     - 0
     - +9.8
     - 76 tracks
     - 0 markers
     - 12,062 cells, 21,438 macros
   * - M6 adjustment 0.1 (`first sign-off <first_signoff.rst>`_, run 9)
     - GDS
     - +43.0
     - 0
     - +10.4
     - 9 tracks
     - 0 markers
     - 12,049 cells, 21,438 macros
   * - run 9 with shift-mode hold repair after routing
       (`first sign-off <first_signoff.rst>`_, run 10)
     - GDS
     - +36.4 (sign-off)
     - 0
     - +10.4 (sign-off)
     - 9 tracks
     - 0 markers
     - 12,078 cells, 21,438 macros
   * - rebuilt by ``make`` from commit 05d032e, register-file straps three
       times denser (`second sign-off <second_signoff.rst>`_, run 11)
     - GDS, whole sign-off
     - +3.0 (sign-off)
     - 0
     - +8.3 (sign-off, FF)
     - 35 tracks
     - 0 markers, DRC 0, LVS clean
     - 11,750 cells, 21,438 macros
   * - macro clock gates, denser M8, bump rows on the south edge
       (`closure <closure.rst>`_, run 12)
     - GDS, sign-off power and IR
     - +22.5
     - 0
     - +9.5
     - 6 tracks
     - 0 markers; IR 1.20% VDD, 1.27% VSS
     - 12,128 cells, 21,438 macros
   * - hclk root balanced, staging channel 30 um (`closure <closure.rst>`_, run 13)
     - GDS
     - +34.8
     - 0
     - +13.2
     - 3 tracks
     - 0 markers
     - 12,011 cells, 21,438 macros
   * - lower reserves on M2, M3 and M7 (`closure <closure.rst>`_, run 14)
     - GDS
     - +38.7
     - 0
     - +13.8
     - 1 track
     - 0 markers
     - 12,010 cells, 21,438 macros
   * - M3 reserve 0.15 (`closure <closure.rst>`_, runs 15 and 16; 16 is
       ``make final`` at commit 7e62ced, the same DEF as 15)
     - GDS
     - +39.4
     - 0
     - +13.6
     - 0
     - 0 markers
     - 12,019 cells, 21,438 macros
   * - run 16, whole sign-off (`closure <closure.rst>`_)
     - GDS, SIGNOFF PASS
     - +26.7 (sign-off)
     - 0
     - +13.3 (sign-off, FF)
     - 0
     - 0 markers, DRC 0, LVS clean
     - 11,734 cells, 21,438 macros
   * - late change of the credit rule on run 16 (`late change <eco.rst>`_)
     - GDS, SIGNOFF PASS
     - +31.2 (sign-off)
     - 0
     - +14.4 (sign-off, FF)
     - incremental route
     - 0 markers, DRC 0, LVS clean
     - 11,826 cells, 21,438 macros
   * - trial top level, two copies of the late change's views
       (`trial top level <trial.rst>`_, `correlation <correlation.rst>`_)
     - detailed route and extraction of the top
     - -19.9 (SS, extracted)
     - -49.7
     - +8.5 (FF, extracted)
     - 0
     - 0 markers
     - 1,114 stand-ins, 3,517 hold buffers, 2 copies
   * - the same trial with the budgets counted from the top's clock and the
       reset bound in the views, release 1.1's views (`trial top level
       <trial.rst>`_)
     - detailed route and extraction of the top
     - +36.8 (SS, extracted)
     - 0
     - +14.4 (FF, extracted)
     - 0
     - 0 markers
     - 1,114 stand-ins, 2,393 hold buffers, 2 copies
   * - release 1.2 base, spare array at a pitch of 30.24 um, M5 and then M3
       reserves lowered (`spare array <spare_array.rst>`_, three runs)
     - global route, one edge a track over in the first two
     - +56.5 (sign-off of the third)
     - 0
     - +9.1 (sign-off)
     - 1 track, 1 track, 0
     - one crossing item failed at sign-off
     - 
   * - array at 31.32 um, slivers blocked, reserves and placement tried
       (`spare array <spare_array.rst>`_, four runs)
     - global route, one staging-channel edge a track over each time
     - 
     - 
     - 
     - 1 track
     - 
     - 
   * - routability-driven placement, M4 reserve 0.25 (`spare array
       <spare_array.rst>`_)
     - GDS
     - +36.5
     - 0
     - +14.0
     - 0
     - 1,114 notch markers only
     - 
   * - release 1.2 base, whole sign-off, ``make final`` at commit 6f8251a
       (`spare array <spare_array.rst>`_)
     - GDS, SIGNOFF PASS
     - +41.0 (sign-off)
     - 0
     - +13.6 (sign-off)
     - 0
     - 0 markers, DRC 0, LVS clean
     - 11,788 cells, 21,438 macros
   * - late change re-applied to the release 1.2 base (`late change <eco.rst>`_)
     - GDS, SIGNOFF PASS
     - +38.9 (sign-off)
     - 0
     - +12.7 (sign-off, FF)
     - incremental route
     - 0 markers, DRC 0, LVS clean
     - 11,865 cells, 21,438 macros
   * - metal-only change on the late change's layout (`metal-only change
       <metal.rst>`_)
     - GDS, SIGNOFF PASS
     - +38.7 (sign-off)
     - 0
     - +12.7 (sign-off, FF)
     - incremental route, 0 cells changed
     - 0 markers, DRC 0, LVS clean
     - 11,865 cells, 21,438 macros
   * - trial top level on the metal-only change's views (`trial top level
       <trial.rst>`_, `correlation <correlation.rst>`_)
     - detailed route and extraction of the top
     - +15.0 (SS, extracted)
     - 0
     - +16.5 (FF, extracted)
     - 0
     - 0 markers
     - 1,114 stand-ins, 2,743 hold buffers, 2 copies
   * - derivative at 32 read slots, block's settings (`derivative <r32.rst>`_)
     - placement
     - +54.1
     - 0
     - -8.7
     - 2 edges (first route of the route stage)
     - not run
     - 12,604 cells, 21,438 macros
   * - derivative, density 0.65 and its own layer reserves (`derivative
       <r32.rst>`_)
     - GDS, SIGNOFF PASS, then replaced
     - +30.0 (sign-off)
     - 0
     - +13.9 (sign-off, FF)
     - 0
     - 0 markers, DRC 0, LVS clean
     - 13,931 cells, 21,438 macros
   * - derivative with port buffers beyond 40 um (`derivative <r32.rst>`_)
     - GDS, SIGNOFF PASS
     - +32.5 (sign-off)
     - 0
     - +4.6 (sign-off, FF)
     - 0
     - 0 markers, DRC 0, LVS clean
     - 13,872 cells, 21,438 macros
   * - trial top level on the derivative's views (`derivative <r32.rst>`_)
     - detailed route and extraction of the top
     - +36.4 (SS, extracted)
     - 0
     - +15.1 (FF, extracted)
     - 0
     - 0 markers
     - 2 copies
   * - derivative, slot array tries a to s1 (`slot array <r32_fix.rst>`_)
     - route stage's last global route (detailed route for none)
     - +34.1 to +69.0 (placed)
     - 0
     - --
     - 1 to 419 edges (first routes of tries a, n1 and n2, stopped there: 8,584, 93,363 and 42,205)
     - not run
     - 2,788.5 um2 of slot-array cells in 3,573 to 5,161 um2
   * - derivative, slot array lifted before the incremental placement and
       grouped chains, the block's reserves (`slot array <r32_fix.rst>`_)
     - GDS, SIGNOFF PASS
     - +27.9 (sign-off)
     - 0
     - +13.1 (sign-off, FF)
     - 0 (first route of the route stage: 5 edges)
     - 0 markers, DRC 0, LVS clean
     - 13,217 cells, 21,438 macros
   * - the same fix at 16 slots, metal-only change's sources (`slot array
       <r32_fix.rst>`_)
     - route stage, detailed route
     - --
     - --
     - --
     - 0 (without the fix: 3, stopped)
     - not read
     - 2,045.2 um2 of region
   * - trial top level on the derivative's release 1.4 views (`slot array
       <r32_fix.rst>`_)
     - detailed route and extraction of the top
     - +26.7 (SS, extracted)
     - 0
     - +19.3 (FF, extracted)
     - 0
     - 0 markers
     - 2 copies; correlation: 8 paths beyond the 20 ps pessimism bar
   * - workload over 300,000 cycles, 16 and 32 slots, seeds 1 to 10
       (`long workload <long_workload.rst>`_)
     - simulation
     - --
     - --
     - --
     - --
     - --
     - 16 slots: WRITE queue full at every seed, push 174.9 to 234.7 Gb/s
   * - revision B, runs 1 to 10 and tries va, vb, m3, m35 (`revision B
       <revb.rst>`_)
     - route stage's last global route
     - --
     - --
     - --
     - 1 or 2 at the block's reserves; 0 with M3 at 0.1
     - --
     - --
   * - revision B, run 11, first closing layout (`revision B <revb.rst>`_)
     - GDS, SIGNOFF PASS, replaced
     - +29.3 (sign-off)
     - 0
     - +6.7 (sign-off, SS shift); +14.2 at FF
     - 0 (M3 at 0.1)
     - DRC 0, LVS clean
     - 11,918 cells, 21,438 macros
   * - revision B, run 12, stand-in port buffers kept as they lay
       (`revision B <revb.rst>`_)
     - route stage's last global route
     - --
     - --
     - --
     - 1 (M6 over the west bank column)
     - --
     - --
   * - revision B, run 13, closing: a kept port buffer within 40 um of every
       pin (`revision B <revb.rst>`_)
     - GDS, SIGNOFF PASS
     - +39.8 (sign-off)
     - 0
     - +13.8 (sign-off, FF, both modes)
     - 0 (M3 at 0.1)
     - DRC 0, LVS clean
     - 11,957 cells, 21,438 macros
   * - trial top level on revision B's views (`revision B <revb.rst>`_)
     - detailed route and extraction of the top
     - --
     - --
     - --
     - --
     - --
     - 2 copies; correlation: 60 paths beyond the 5 ps optimism bar on run
       11, 3 on run 13
   * - memory-test power, run 13 (`revision B <revb.rst>`_)
     - gate-level simulation and power at SS
     - --
     - --
     - --
     - --
     - --
     - 97.1 mW with 3 mW a macro, 49.1 mW from Liberty, over 5,150 cycles
   * - memory-test fault bench, 28 cases (`revision B <revb.rst>`_,
       doc/verification.rst)
     - simulation
     - --
     - --
     - --
     - --
     - --
     - 28 of 28 as predicted; the bad case misses its fault
   * - base with the core-reset fix (`core-reset fix <core_reset.rst>`_)
     - metal-only change of release 1.2's layout, SIGNOFF PASS
     - +41.0 (sign-off)
     - 0
     - +13.6 (sign-off, FF)
     - --
     - DRC 0, LVS clean
     - 11,788 cells, 21,437 macros; 2 spares joined
   * - late change with the core-reset fix (`core-reset fix <core_reset.rst>`_)
     - metal-only change of release 1.2's layout, SIGNOFF PASS
     - +38.9 (sign-off)
     - 0
     - +12.7 (sign-off, FF)
     - --
     - DRC 0, LVS clean
     - 11,865 cells, 21,437 macros; 2 spares joined
   * - metal-only change with the core-reset fix (`core-reset fix
       <core_reset.rst>`_)
     - metal-only change of release 1.2's layout, SIGNOFF PASS
     - +38.7 (sign-off)
     - 0
     - +12.7 (sign-off, FF)
     - --
     - DRC 0, LVS clean
     - 11,865 cells, 21,437 macros; 2 spares joined
   * - derivative with the core-reset fix (`core-reset fix
       <core_reset.rst>`_)
     - metal-only change of release 1.4's layout, SIGNOFF PASS
     - +26.7 (sign-off)
     - 0
     - +13.1 (sign-off, FF)
     - --
     - DRC 0, LVS clean
     - 13,217 cells, 21,437 macros; 5 spares joined
   * - revision B with the core-reset fix (`core-reset fix
       <core_reset.rst>`_)
     - change of run 13, SIGNOFF PASS
     - +41.0 (sign-off)
     - 0
     - +13.8 (sign-off, FF)
     - --
     - DRC 0, LVS clean
     - 11,965 cells, 21,437 macros; 92 cells added

Cell area counts standard cells, taps and end caps. The stand-in netlist is a
scratch design with the real ports and macros and generated logic, used only
while the units were being written. It is not kept in the repository.

``signoff.csv`` holds the main figures of the closing runs of the block, of
its late change, of the metal-only change, of the derivative and of revision
B, each on its layout with the core-reset fix, written by the sign-off
command's ``--record`` option; its later runs are held to them.
