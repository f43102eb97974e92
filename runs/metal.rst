Metal-only change: refused OPEN
===============================

The change reports a refused OPEN in STATUS[2] (Peafowl-SMBD interface,
Registers, Refused OPEN). Its RTL and bench are the patches
``eco/refused_open_rtl.patch`` and ``eco/refused_open_bench.patch``, applied
after the late change's. ``make metal`` applies it to the late change's
routed database of the release 1.2 base, the layout that the NIC takes,
with the ECO stage's metal-only mode. The figures below are from that run on
the late change's layout of commit 6f8251a's base.

Cone and mapping
----------------

The edit list compares the late change's synthesized netlist with that of
the patched sources. Three sinks changed and one register was added:

.. code-block:: text

   eco_cones: cone u_ahb_regs.ahb_hrdata[2]/D: patched at net _023549_ (_057655_) by mux, estimated 2 gates
   eco_cones: cone u_ahb_regs.core_data[0]/D: patched at net _024055_ (_058161_) by mux, estimated 8 gates
   eco_cones: edit list applied to the layout's netlist: 77161 sinks, 3 of them changed or rebuilt, 3 proved by z3, 0 different
   eco_cones: 4 sinks changed, 2 of them registers' cones, 1 registers added, 0 removed and left in place
   eco_cones: 30 spare gates (1 AO22, 1 DFFHQN on hclk, 8 INV, 9 NAND2, 9 NOR2, 3 OAI21), 0 layout cells dead

The read value and the core side's answer are patched at a net of their old
logic, so only the new term is built. The new register's input (the
32-bit compare of the written value against READ, the write qualifier and
the core's answer) is rebuilt from the spare kinds: its two AND3 cells took
one INV, six NAND2 and four NOR2, and its OA33 two OAI21.

Spares used
-----------

All 31 cells are taken from the array but one NOR2 of the cluster beside the
credit check, each the nearest free spare of its kind (distances from the
place the cone's neighbours ask for). The register is ``spare_g018_dffh_1``,
3.94 um away, whose clock pin stays on its leaf ``clknet_leaf_19_hclk``.

.. list-table::
   :header-rows: 1

   * - cone
     - spares (distance)
   * - ``ahb_hrdata[2]``
     - g018 INV (8.79 um), g004 NAND2 (12.91), g018 OAI21 (1.49)
   * - ``core_data[0]``
     - g030 INV (7.75), NOR2 (4.83), NOR2 (5.16), INV (3.38), AO22 (4.12);
       g107 NAND2 (5.51), INV (0.87), NOR2 (8.36), INV (10.99);
       g052 NOR2 (3.94); g035 NAND2 (9.70); g023 INV (25.52)
   * - ``open_refused``
     - g018 NAND2 (5.47), NAND2 (8.75), NOR2 (10.97), INV (15.36),
       NOR2 (7.94); g004 NOR2 (15.31); g023 NAND2 (19.20), NAND2 (23.41);
       g106 NAND2 (24.08), OAI21 (24.80), INV (22.54), NOR2 (23.67);
       g030 NAND2 (19.22), OAI21 (4.18); ``spare_cc_nor2_6`` (16.77);
       register g018 DFFHQN on ``hclk`` (3.94)

.. code-block:: text

   eco: group spare_cc: 9 of 29 spares free (AO22 3, DFFHQN 6)
   eco: group spare_g004: 13 of 15 spares free (INV 2, BUF 1, NAND2 1, NOR2 1, AOI21 1, OAI21 1, AO22 1, XOR2 1, DFFHQN 4)
   eco: group spare_g018: 7 of 15 spares free (BUF 1, AOI21 1, AO22 1, XOR2 1, DFFHQN 3)
   eco: group spare_g023: 8 of 11 spares free (INV 1, NOR2 2, AOI21 1, OAI21 1, AO22 1, DFFHQN 2)
   eco: group spare_g030: 8 of 15 spares free (BUF 1, NAND2 1, AOI21 1, XOR2 1, DFFHQN 4)
   eco: group spare_g035: 10 of 11 spares free (INV 2, NAND2 1, NOR2 2, AOI21 1, OAI21 1, AO22 1, DFFHQN 2)
   eco: group spare_g052: 8 of 9 spares free (INV 2, NAND2 2, NOR2 1, AOI21 1, OAI21 1, AO22 1)
   eco: group spare_g106: 7 of 11 spares free (INV 1, NAND2 1, NOR2 1, AOI21 1, AO22 1, DFFHQN 2)
   eco: group spare_g107: 7 of 11 spares free (NAND2 1, NOR2 1, AOI21 1, OAI21 1, AO22 1, DFFHQN 2)

The other 99 groups of the array are untouched. One inverter of the old read
logic is left in place with its output taken off its net.

Layout
------

.. code-block:: text

   eco: 63 nets rerouted, 31 of them new
   eco: 1114 router markers, 0 of them on rerouted nets
   eco: against the start, fill and taps included: added 0, removed 0, resized 0, moved 0
   pass  share of changed instances: 0.00% against 0%

Only the touched nets lost their wires and were routed again, globally and
then in detail, on M1 to M7. The stage ran no repair. Its own extracted
timing read setup +27.0 ps and hold +14.0 ps, against +27.3 ps and +14.0 ps
on the start layout; the new logic's endpoints have 239 ps
(``core_data[0]``), 344 ps (``ahb_hrdata[2]``) and 942 ps (the new
register) of setup slack at SS.

The mode's stop is shown by ``make metal-stop-case`` (a cone with a flop
kind that the array lacks and more gates of some kinds than are free) and
``make metal-reach-case`` (this change's edit list with a reach of 0 um):
each exits with an error, writes no edit list or database, and prints the
cone, the kinds it lacked and the nearest distances.

Sign-off
--------

The closing run (``signoff run signoff/peafowl_smbd_metal.toml -j 8
--record``) gave ``SIGNOFF PASS peafowl_smbd_metal: 30 passed``. Its frozen
check held every kept kind against the late change's final DEF:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
         base_layers 0 changes, clock_tree 0 changes, ports 0 changes, pins 0 changes,
         pin_order 0 changes, outline 0 changes
         cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 104
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  goals        bench_max_grant_latency_cycles 11 (at most 12)

Sign-off counts 104 rerouted nets where the stage counted 63, because the
router also moved wires of neighbouring nets, which changes no base layer.

.. list-table::
   :header-rows: 1

   * - figure
     - late change (start)
     - metal-only change
   * - setup, func SS
     - +38.9 ps
     - +38.7 ps
   * - setup, shift SS
     - +861.9 ps
     - +860.6 ps
   * - hold, worst (FF)
     - +12.7 ps
     - +12.7 ps
   * - static IR drop
     - 1.01% VDD, 1.17% VSS
     - 1.01% VDD, 1.17% VSS
   * - power (workload)
     - 77.35 mW
     - 77.35 mW
   * - placed cells (sign-off)
     - 73,501
     - 73,501
   * - timed endpoints
     - 80,082
     - 80,084
   * - coverage, mutants
     - 99.6% lines, 28 of 30 and 18 of 20
     - 99.6% lines, 28 of 30 and 18 of 20
   * - grant latency (bench)
     - 11 cycles
     - 11 cycles

``runs/metal_routed.png`` draws the layout with every spare marked, red where
a change has joined it. The own checks on this layout are in the release
record.
