Late change of the credit rule
==============================

The late change lets the last send credit go only to a message that grants
credits (Peafowl-SMBD interface, Credit rules, Late change). It is made by
``make eco`` on the signed-off routed database of run 16, from the patches in
``eco/``, and signed off under ``signoff/peafowl_smbd_eco.toml`` with the
same limits, a ``[frozen]`` table and goals of its own.

Specification and bench
-----------------------

The message model finds the credit deadlock with the frozen rule (invariant
"credit deadlock", 183 states) and passes with the late rule (7,455 states).
Its counterexample is the last-credit case of the bench, which runs first in
``test=credits``. On the frozen RTL that run ends in the deadlock
(``runs/last_credit_frozen.rst``); on the patched RTL all twelve runs pass.

The stage
---------

``eco/credit_rule_rtl.patch`` changes the next-state logic of the credit
unit and adds no register. The patched copy is synthesized with the frozen
flow's script and settings, and ``scripts/eco_cones.py`` compares every
register's next-state cone of the two netlists, reduced to AND and XOR nodes
by the cells' Liberty functions, with z3 deciding what differs in form only.

.. code-block:: text

   eco_cones: 4633 sinks differ in form only (proved equal), 0 undecided and taken as changed
   eco_cones: 50 sinks changed, 50 of them registers' cones, 0 registers added, 0 removed
   eco_cones: 433 cells to add (...), 79 frozen cells dead
   eco: 35 cells on spares, 431 cells added, 80 cells swept (79 listed dead, 0 of them still driving)
   eco: edits: 466 cells new, mapped, moved or resized; wires of 331 nets taken off
   worst slack max -749.5
   eco: repair: 1001 cells new, mapped, moved or resized; wires of 0 nets taken off
   worst slack max 24.1
   worst slack min 14.8

The spares beside the credit unit took 35 of the 433 cells; the rest were
added in place beside their fan-in. The new logic first missed setup by
750 ps on the adder chain of the grant floor, and repair, held to cells of
failing paths with every other cell locked, brought it back. Every other
placed cell kept its place. The router took the wires off 331 touched nets and
routed them again incrementally, and left no marker beyond the 1,114 notch
markers that the signed-off layout has as well.

.. code-block:: text

   make eco-share (scripts/eco_share.py, fill and taps left out)
   frozen design: 72713 placed instances
   added 1044, removed 93, resized 17, moved 9
   pass  share of changed instances: 1.59% against 2%

Before and after
----------------

``signoff run signoff/peafowl_smbd_eco.toml -j 8 --record`` (58 minutes)
judged the late change's layout against the same locked limits, with the
patched sources, the frozen table (ports, pins, pin order and outline
unchanged since the signed-off DEF) and two goals of its own: the share of
changed placed instances under 2%, and the grant of a release within its 12
cycles.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  goals        4 of 4 items passed      (eco_changed_pct=1.5791)
   PASS  mutants      2 of 2 items passed      (28 of 30, 18 of 20)
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS peafowl_smbd_eco: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - signed-off block (run 16)
     - after the change
   * - setup slack, func SS (sign-off)
     - +26.7 ps
     - +31.2 ps
   * - setup slack, func SS (flow's extraction, worst path)
     - +39.4 ps
     - +24.1 ps
   * - hold slack, worst (sign-off, FF)
     - +13.3 ps
     - +14.4 ps
   * - IR drop VDD, VSS
     - 1.34%, 1.37%
     - 1.34%, 1.37%
   * - power (workload)
     - 76.8 mW
     - 76.9 mW
   * - synthesized cells
     - 52,365
     - 52,567
   * - placed cells (sign-off)
     - 72,697
     - 73,648
   * - placed instances changed (sign-off's frozen figures)
     -
     - 1,044 added, 93 removed, 17 resized, 9 moved: 1.58%
   * - nets rerouted (sign-off)
     -
     - 1,711
   * - DRC, router markers, LVS
     - 0, 0, clean
     - 0, 0, clean

The worst setup paths after the change are still those from ``stor_tvalid``
into the staging registers (+31.2 ps; ``main_beat[99]``, the block's worst at
+26.7 ps, moved with its rerouted neighbours). The changed C3 loop of the
credit unit comes next, from ``c3_op[34]`` into ``result_outcome[15]`` at
+35.3 ps over 28 cells (890.6 ps of cell delay), and into ``result_entry``
at +38.0 and +40.1 ps (``scripts/worst_paths.py`` on the late change's
sign-off layout). The own checks passed on the changed
layout against the patched RTL: equivalence, flow gates in both modes, the
scan shift through all 16 chains, the four-state check, the SLVT share (3.3%
of the final cells) and port skew (15.1 ps at SS). ``runs/eco_routed.png`` is
the changed layout, drawn as the block's.

Re-applied to release 1.2's base
--------------------------------

``make eco`` re-applied the same patches to the base with the spare array
(runs/spare_array.rst), with the ECO stage's late mode held to the cluster
beside the credit check (``spare_cc_*``). The edit list of 434 cells came out
as before, and the stage took the same share of spares:

.. code-block:: text

   eco: 36 cells on spares, 432 cells added, 77 cells swept (76 listed dead, 0 of them still driving)
   pass  share of changed instances: 1.40% against 2%

No cell of the array was taken or moved, so every group stays free on the
late change's layout, which the metal-only change starts from. The floorplan
check on that layout (``make check-eco-final``) counts free groups only:

.. code-block:: text

   pass  spare free: 1329 of 1329 spares with open outputs; 0 named as used by the change
   pass  spare reach: worst 22.17 um at (251.40, 41.17) to the nearest of 108 free groups of 108, at most 23.49
   pass  spare flop reach: worst 37.77 um at (2.19, 227.75) to the nearest of 45 free groups with core_clk flops, at most 39.15
   pass  spare hclk reach: worst 24.33 um from u_ahb_regs.cmd_conn\[8\]$_SDFFE_PP0P_ to the nearest of 12 free groups with hclk flops, at most 39.15

The closing run (``signoff run signoff/peafowl_smbd_eco.toml -j 8
--record``) gave ``SIGNOFF PASS peafowl_smbd_eco: 30 passed``.

.. list-table::
   :header-rows: 1

   * - figure
     - on release 1.1's base
     - on release 1.2's base
   * - setup, func SS
     - +31.2 ps
     - +38.9 ps
   * - hold, worst (FF)
     - +14.4 ps
     - +12.7 ps
   * - placed instances changed (sign-off's frozen figures)
     - 1,044 added, 93 removed, 17 resized, 9 moved: 1.58%
     - 905 added, 94 removed, 15 resized, 11 moved: 1.39%
   * - nets rerouted (sign-off)
     - 1,711
     - 1,536
   * - static IR drop
     - 1.37%
     - 1.17%
   * - power (workload)
     - 76.9 mW
     - 77.4 mW
   * - grant latency (bench)
     - 11 cycles
     - 11 cycles
