Second sign-off
===============

Flow run 11 rebuilt every stage with ``make final`` from commit 05d032e, so
the layout is the one that the committed scripts make. Its one change from
run 10 is the power grid over the register files. The voltage map of the
first sign-off showed 26 mV at the two request-table banks against 8 to 10 mV
at the other macros. A register file is 8.36 um wide, so the 2.7 um pitch of
the SRAM straps gave it three M5 straps across 45 rails of each supply (135
vias), where a 256x128 macro gets six across 110 (660 vias). The register
files now have their own macro grid at a 0.9 um pitch.

The block was then signed off whole in both modes with
``signoff run signoff/peafowl_smbd.toml -j 8 --record``, which took 48
minutes and wrote ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL peafowl_smbd (not signed off): 27 passed; failed: record; open: ir
   OPEN  ir  drop/VDD: 2.5219 % (at most 2), 15.9 mV at u_req_table.g_bank[1].u_bank.u_macro
             drop/VSS: 3.7697 % (at most 2), 23.7 mV at u_req_table.g_bank[0].u_bank.u_macro
   FAIL  record  nothing fails under the pending row peafowl_smbd:record:run

The record row was stale once the run had recorded its figures, and was
removed; with it gone the run's items are all passed or open, which sign-off
reports as SIGNOFF OPEN. That verdict was not run again.

.. list-table::
   :header-rows: 1

   * - figure
     - first sign-off (run 3)
     - second sign-off (run 11)
   * - setup slack, func SS
     - -1.5 ps
     - +3.0 ps
   * - setup slack, func FF
     - +191.0 ps
     - +204.8 ps
   * - hold slack, worst (FF)
     - +11.5 ps
     - +8.3 ps
   * - clock slew (TT), skew, latency
     - 69.2 ps, 46.4 ps, 271 ps
     - 24.2 ps, 42.3 ps, 274 ps
   * - port-register skew
     - 32.1 ps
     - 14.4 ps
   * - IR drop VDD, VSS
     - 5.31%, 7.92%
     - 2.52%, 3.77%
   * - power (workload)
     - 117.9 mW
     - 121.1 mW, 99.0 mW of it in the macros
   * - bench, coverage, mutants, gate-level
     - failing
     - pass (mutants 28 of 30 and 17 of 20)
   * - push throughput
     - 186 Gb/s
     - 239.8 Gb/s
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0

The IR drop is still over 2%, and still worst at the register files on the
south edge, where the south row of M9 bumps is about 12 um away and the two
macros draw from the same thin M5 and M6 straps as the cells around them. The
next changes are wider M7 straps over the south-east quarter and a check of
how the register files' current reaches M9. Global routing still ends with 35
tracks of overflow before detailed routing, which the detailed router clears
with no marker left. DRC ran on 168 of the die's 840 windows, as the command
draws them.
