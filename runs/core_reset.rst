Core-reset fix
==============

A core reset cleared the register file's answer (``acknowledge_tag`` and
``core_data``) in the edge that cleared its acknowledge. The fabric side reads
the answer without a synchronizer for as long as it sees the acknowledge,
which takes two or three ``hclk`` edges to fall, so the term that ends a
core-register transfer could turn from match to no match between two
``hclk`` edges and split the flops it reaches: ``fabric_state``,
``ahb_hreadyout``, ``request``, ``ahb_hrdata``, ``conn_entry`` and
``open_refused``. The same code is in every configuration. Revision B had the
same fault in its memory-test result: the core reset cleared ``failed`` and
``failure`` while the register file could still take them behind a
synchronized done, so a failing test could read as done with failed 0.

Fix
---

The core side applies its reset after its state machine and leaves the
answer out, so the answer takes its next value in every cycle and a reset
leaves it as it is (``eco/core_reset_rtl.patch``; in revision B
``revb/core_reset_rtl.patch``, which also keeps ``failed`` and ``failure``
out of the reset and clears them when a start is taken). An ``hclk``
assertion, ``answer_held``, holds the answer stable while the synchronized
acknowledge is 1.

Holding the answer in reset would also have mended it, but it puts a
multiplexer on each of the 129 registers: the metal-only edit list of
``scripts/eco_cones.py`` for the base then needed 113 AO22 spares, one more
than the array has free, besides the other kinds, so no metal-only change
could carry it. The same script on the fix as made still rebuilt each cone
from the new synthesis (138 OAI21 needed, 112 free). With the answer in no reset the
new next-state function is the old one with the reset input at its inactive
value. ``scripts/eco_unreset.py`` finds the reset's buffer tree, ties each of
its pins in the answer's input cones to the inactive value where the cell
feeds only the answer, and moves the answer's side of a shared cell onto the
net that the cell equals with the reset inactive, or onto an AND or OR of
nets built from spares. It applies the list to the layout's netlist and
proves with z3 that each answer register's input computes what the patched
synthesis computes and every other sink what it computed before.

Layouts
-------

Each configuration takes the fix as a change of its signed-off database, in
a build folder of its own:

.. list-table::
   :header-rows: 1

   * - configuration
     - target
     - start
     - edit list
     - cells
   * - base
     - ``make fix``
     - release 1.2's base
     - 3 ties, 6 moved pins
     - 2 TIEHI spares; no cell added, removed, resized or moved
   * - late change
     - ``make eco-fix``
     - release 1.2's late change
     - 3 ties, 6 moved pins
     - 2 TIEHI spares; none changed
   * - metal-only change
     - ``make metal-fix``
     - release 1.2's metal-only change
     - 4 ties, 6 moved pins
     - 2 TIEHI spares; none changed
   * - derivative
     - ``make r32-fix``
     - release 1.4's derivative
     - 5 ties, 7 moved pins, an OR3 and its complement from 2 NOR2 and 2
       INV spares
     - 5 spares; none changed
   * - revision B
     - ``make revb-fix``
     - run 13 (runs/revb.rst)
     - 6 ties, 6 moved pins, and the result's 33 cones from
       ``scripts/eco_cones.py`` (81 cells)
     - 92 cells added, 65 swept, 146 by repair

The four metal-only changes keep every cell, fill and tap and the clock tree
of their start, which sign-off holds for the base and the metal-only change
(``base_layers`` and ``clock_tree`` frozen). The derivative's shared cell was
an OR4 of the reset and three nets that also feeds other logic; with the reset
inactive it is an OR3, which the spares of group 004 make 10 to 13 um away.
Revision B is not yet made, so its change may place cells. Its result needs
new logic (a start clears it) that spares would not reach, and the late mode
places it.

.. code-block:: text

   eco_unreset: edit list applied to the layout's netlist: 77160 sinks, 128 proved by z3, 0 different or undecided
   eco_unreset: 129 registers, 322 cells in their input cones, 3 reset pins tied, 6 pins moved off a shared cell, 0 cells from the spares
   eco: 2 spares taken, no cell added or removed; 0 cells listed dead and left in place, 0 cells with their output taken off an unloaded net
   eco: against the start, fill and taps included: added 0, removed 0, resized 0, moved 0

The lines above are the base's. The list's proof was seen to refuse a bad
list once: with the base's two ties to 1 turned to 0 (``make
unreset-case``), 128 sinks differ and the script stops.

Testbench
---------

The ``core_reset`` run now ends with the answer case (doc/verification.rst,
Runs): a CREDIT_TARGET write, a CREDIT_TARGET read and a CONN_CMD OPEN, each
carrying tag 1, with the reset at every ``core_clk`` offset from 14 cycles
before to 6 after the end of the transfer. With the fix each sweep gives 13
OKAY and 8 ERROR, every following transfer is decoded, and no command runs
after the reset. On the old reset (``make core-reset-case``) the run fails
only through ``answer_held``, 24 times, at offsets -4 to +3 of each transfer,
and the split moves to 9 OKAY and 12 ERROR: a zero-delay simulation shows
no torn transfer itself, because the tear needs unequal wire delays between
the clocks.

Revision B's memory-test phase now ends with a test of mask 0x00F0 with
inject and the reset at each of 25 offsets from 5,127 to 5,151 cycles after
the start's address phase. With the fix 15 give aborted and 10 the full
result (done, failed 0x00F0, MBIST_FAIL 0x5004). On the old sequencer (``make
mbist-reset-case``) offsets 5,142 to 5,145 read done with failed 0.

Both cases run inside ``core_reset``, because sign-off takes at most twelve
runs. The case is measured against the bench's own view of the transfer's
length and of the test's end, since the bench cannot see the acknowledge or
done, and it runs on seed 1 only.

Equivalence
-----------

The fix keeps the layout's register names, whose suffix is the flop kind
that synthesis inferred: the 129 registers are ``$_SDFFE_PP0P_`` in the
layout and ``$_DFFE_PP_`` in the new synthesis. Sign-off's equivalence pairs
registers by name and ran for over 45 minutes on the metal-only change's
fixed layout without a verdict, and the own check (eqcheck) gave
INCONCLUSIVE after 600 s, in mode replace and in mode strict. Renaming the
registers in the layout was tried on the base's: the base layers passed,
but the frozen clock tree failed with 258 changes, because its sinks are
compared by name. So the layouts keep their names. Sign-off compares each
layout with a copy of its synthesized netlist under the layout's register
names (``build/*_fix/names``, ``scripts/register_names.py``), and the own
check renames its copy of the layout's netlist to the synthesized names
first. With that the own check proved the base's fixed layout equal to its
RTL in 22 s, and sign-off's equivalence of the metal-only change's passed in
483 s.

Sign-off
--------

Each configuration was signed off on its fixed layout with ``signoff run
signoff/NAME.toml -j 8 --record``, one run at a time, on the layouts that the
targets above build from commit 37e0813. Each run was followed by the own
checks on the same layout (``make fix-checks``, ``make eco-fix-checks``,
``make metal-fix-checks``, ``make r32-fix-checks``, ``make revb-fix-checks``).

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS (before)
     - hold, worst
     - power
     - IR drop VDD, VSS
     - own checks
   * - base
     - SIGNOFF PASS, 30 passed
     - +41.0 ps (+41.0)
     - +13.6 ps at FF
     - 77.28 mW
     - 0.97%, 1.17%
     - 67 passed, 0 failed
   * - late change
     - SIGNOFF PASS, 30 passed
     - +38.9 ps (+38.9)
     - +12.7 ps at FF
     - 77.35 mW
     - 1.01%, 1.17%
     - 43 passed, 0 failed
   * - metal-only change
     - SIGNOFF PASS, 30 passed
     - +38.7 ps (+38.7)
     - +12.7 ps at FF
     - 77.35 mW
     - 1.01%, 1.17%
     - 43 passed, 0 failed
   * - derivative
     - SIGNOFF PASS, 30 passed
     - +26.7 ps (+27.9)
     - +13.1 ps at FF
     - 77.53 mW
     - 1.57%, 1.65%
     - 67 passed, 0 failed
   * - revision B
     - SIGNOFF PASS, 30 passed
     - +41.0 ps (+39.8)
     - +13.8 ps at FF
     - 78.45 mW
     - 1.17%, 1.20%
     - 67 passed, 0 failed

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 210 s
   PASS  equiv        6 of 6 items passed, 304 s
   SIGNOFF PASS peafowl_smbd: 30 passed; not applicable: antenna, levels, faults, record
   PASS  equiv        6 of 6 items passed, 290 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS peafowl_smbd_eco: 30 passed; not applicable: antenna, levels, faults, record
   PASS  frozen       6 of 6 items passed, 274 s
   PASS  equiv        6 of 6 items passed, 483 s
   SIGNOFF PASS peafowl_smbd_metal: 30 passed; not applicable: antenna, levels, faults, record
   PASS  equiv        6 of 6 items passed, 555 s
   SIGNOFF PASS peafowl_smbd_r32: 30 passed; not applicable: antenna, levels, faults, record
   PASS  equiv        6 of 6 items passed, 720 s
   SIGNOFF PASS peafowl_smbd_revb: 30 passed; not applicable: antenna, levels, faults, record

The late change's share of changed placed instances against the signed-off
base stays 1.40% (goal ``eco_changed_pct``, at most 2%), because the fix
changes no instance. The bench passed all twelve runs in each (16 of 16 items), with coverage of
99.6% of lines and 99.0% of branches, push 239.8 Gb/s (derivative 240.5),
grant 11 cycles, the derivative's pull rate 209.3 Gb/s and revision B's memory
test 16 of 16 in 5,154 cycles, as before the fix. The mutant survivors are
those of the released layouts (11, 15, 95, 106; derivative 12, 19, 95, 106;
revision B 10, 15, 20, 96, 100, 106). Sign-off counts the metal-only change's
two joined TIEHI spares as 2 cells added (``cells_added``) while its frozen
base layers show 0 changes; it rerouted 117 nets (104 for the change itself
before). The synthesized netlists that sign-off compares hold more cells than
before (52,974 against 52,427 for the metal-only change), because synthesis
of the patched sources restructures the answer's logic; the layouts keep
their cells. The derivative's worst setup path lost 1.2 ps. ``runs/signoff.csv``
holds the new figures.

Not checked
-----------

- No release check (``make signoff SIGNOFF_FLAGS=--release`` from an empty
  ``build/`` on a fresh clone) was made for the fix. A local run of
  continuous integration (scripts/ci.sh with an empty HOME, on a fresh clone
  of commit 26d32c8) passed 33 steps, 0 failed, in 22.7 minutes.
- The answer case sees the old fault in a zero-delay run only through
  ``answer_held``; no timing simulation shows a torn transfer, and the
  gate-level runs carry no assertion. It drives tag-1 transfers on seed 1
  only.
- The views of the fixed layouts were written (``make metal-fix-views`` and
  the like) but their trial top and correlation were not run again.
- The spare-array check on the routed block (``make check-final``) is not
  part of the fixed layouts' checks, because the fix joins spares, as the
  metal-only change's checks never held it.
