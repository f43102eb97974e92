Spare array in the base
=======================

Release 1.2's base is release 1.1's RTL, constraints and floorplan with the
spare-cell array of doc/floorplan.rst (Spare cells) inserted by
``flow/spare_array.tcl`` after the scan swap. The runs below were made from
commit 6f8251a's flow with ``make final`` at 8 threads, and the closing
sign-off with ``signoff run signoff/peafowl_smbd.toml -j 8 --record``.

Array
-----

The first trial (runs/spare_array_trial.rst) left holes of up to 43 um. The
floorplan check, once it held every row site, found two more causes: row
slivers of eight sites between a descriptor bank's halo and the east core
edge, with no room for a group within 24 um, and row ends that the
generator's coarse sampling skipped. Groups now split into up to four pieces
on nearby rows where a channel is narrower than the group, slivers narrower
than 1.08 um are blocked, the generator samples every other row at 1.08 um
with each row's last site, and holes are filled to the reach less 0.9 um.
At a pitch of 27.54 um the array came to 1,745 cells and at 29.16 um to
1,450, so the pitch was set to 31.32 um.

.. code-block:: text

   spare array: 328 row slivers blocked
   spare array: 108 groups (81 on the lattice, 73 lattice points dropped, 27 added for reach),
     1329 cells, 45 full groups; worst reach 22.17 um to any group, 37.56 um to one with flops
   pass  spare reach: worst 22.17 um at (251.40, 41.17) to the nearest of 108 groups of 108,
     at most 23.49; 0 of 2044596 sites in 4290 rows beyond
   pass  spare flop reach: worst 37.77 um at (2.19, 227.75) to the nearest of 45 groups with
     core_clk flops, at most 39.15; 0 of 2044596 sites in 4290 rows beyond
   pass  spare hclk reach: worst 24.33 um from u_ahb_regs.cmd_conn\[8\]$_SDFFE_PP0P_ to the
     nearest of 12 groups with hclk flops, at most 39.15; 0 of 467 u_ahb_regs registers beyond

Routing
-------

The route stage refuses detailed routing while the last global route leaves
any overflow. With the array, that route left one gcell edge one track over
its adjusted capacity, with free tracks, in the staging channel between the
two columns of push banks, run after run:

.. list-table::
   :header-rows: 1

   * - array pitch
     - placement and layer reserves
     - last global route
   * - 30.24 um
     - as release 1.1
     - M5 at (75.2, 89.5) um one track over
   * - 30.24 um
     - M5 0.15
     - M3 at (80.4, 99.2) um one track over
   * - 30.24 um
     - M5 0.15, M3 0.1
     - no overflow; the first sign-off's layout
   * - 31.32 um, slivers blocked
     - M5 0.15, M3 0.1
     - M2 at (77.5, 144.8) um one track over
   * - 31.32 um
     - M2 0.35, M3 0.1, M5 0.15
     - the same edge
   * - 31.32 um
     - routability-driven placement, reserves of release 1.1, and again
       with M3 0.1 and M5 0.15
     - the same edge, on M4 and on M2
   * - 31.32 um
     - routability-driven placement, M4 0.25, the rest as release 1.1
     - no overflow
   * - 31.32 um
     - routability-driven placement, M2 0.35, M3 0.1, M4 0.25, M5 0.15
     - no overflow

Cutting the reserve of the layer that overflowed only moved the edge to
another layer, and at the new pitch one edge stayed over whatever the
reserves, which showed that the channel as a whole was full there. Placement
now spreads cells for routability in both global placements, and M4, the
fullest layer (31% used), keeps 0.25 of its tracks back instead of 0.3. The
other layers are as in release 1.1. Its routed DEF was the same at 4 and at
8 threads, and ``make final`` made it again byte for byte after a later
rebuild.

Sign-off
--------

The first sign-off of the base with the array failed one crossing item:

.. code-block:: text

   fail synchroniser/u_ahb_regs.request: u_credit_unit.core_open to u_ahb_regs.u_open_sync.stage1:
     stage 1 of 2 (u_ahb_regs.u_open_sync.stage1) must feed one flip-flop of its own clock and
     nothing else, and feeds scan_lockup_0, u_ahb_regs.u_open_sync.q

The new placement had put a synchronizer's first stage last among chain 0's
``hclk`` flops, so it fed the lockup latch, whose data input is not cut off
by ``scan_en``. The stitch already kept such a stage from ending a chain; it
now also keeps it from standing ahead of the lockup latch. The closing run
gave SIGNOFF PASS with 29 checks passed:

.. code-block:: text

   PASS  crossings    5 of 5 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS peafowl_smbd: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: The base before and after the array (sign-off figures)
   :header-rows: 1

   * - figure
     - release 1.1 (run 16)
     - release 1.2 base
   * - setup, func, SS
     - +26.7 ps
     - +41.0 ps
   * - hold, worst corner
     - +13.3 ps
     - +13.6 ps
   * - static IR drop
     - 1.37%
     - 0.97% VDD, 1.17% VSS
   * - cell area (sign-off, without taps)
     - 11,734 um2
     - 11,788 um2
   * - placed utilization of the L's core (floorplan check)
     - 56.7%
     - 56.9%
   * - overflow of the last global route
     - 0
     - 0
   * - wire length
     - 824,850 um
     - 814,768 um
   * - power, workload
     - 76.8 mW
     - 77.3 mW
   * - router markers
     - 1,114 (notch)
     - 1,114 (notch)

The setup figure moves with the placement: the first sign-off with the array,
on the placement before the routability change and a pitch of 30.24 um, read
+56.5 ps. Its worst path is the push path's ``stor_tvalid`` input, as in
release 1.1.
