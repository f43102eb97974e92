Runs
====

Each row is one run of the flow, on the netlist and settings that its record
names. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and
10% on the SRAMs, by placement parasitics and ideal clocks, so it is an
estimate: the SRAMs have only a typical view, and the clock tree is not built.
Hold is given for information only, because it is repaired after the clock
tree. Overflow is that of a trial global route after placement. No detailed
route has been run, so there is no DRC count yet.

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

Cell area counts standard cells, taps and end caps. The stand-in netlist is a
scratch design with the real ports and macros and generated logic, used only
while the units were being written. It is not kept in the repository.
