Release 1.0
===========

The release runs of both configurations (``signoff run ... -j 8 --release``,
which also holds every figure to ``runs/signoff.csv``), each on the layout that
``make`` builds from the release commit: the block on the layout of run 16,
the late change on the layout that ``make eco`` makes from it. Each took
about an hour; the verdict lines follow as the command printed them.

Block
-----

``signoff run signoff/peafowl_smbd.toml -j 8 --release``

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 65 s
   PASS  structure    7 of 7 items passed, 79 s
   PASS  design       14 of 14 items passed, 85 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 223 s
   PASS  crossings    5 of 5 items passed, 239 s
   PASS  coverage     3 of 3 items passed, 281 s
   PASS  grid         7 of 7 items passed, 615 s
   PASS  lvs          7 of 7 items passed, 692 s
   PASS  equiv        6 of 6 items passed, 840 s
   PASS  placement    4 of 4 items passed, 850 s
   PASS  rtl          6 of 6 items passed, 871 s
   PASS  parasitics   3 of 3 items passed, 906 s
   PASS  electrical   13 of 13 items passed, 906 s
   PASS  slack        42 of 42 items passed, 910 s
   PASS  corners      11 of 11 items passed, 910 s
   PASS  macros       15 of 15 items passed, 1274 s
   PASS  power        4 of 4 items passed, 1342 s
   PASS  ir           2 of 2 items passed, 1779 s
   PASS  routing      5 of 5 items passed, 1932 s
   PASS  gatesim      24 of 24 items passed, 1957 s
   PASS  exceptions   3 of 3 items passed, 2820 s
   PASS  constrained  19 of 19 items passed, 2821 s
   PASS  clocks       16 of 16 items passed, 2821 s
   PASS  sdc          23 of 23 items passed, 2822 s
   PASS  mutants      2 of 2 items passed, 2934 s
   PASS  drc          3 of 3 items passed, 2982 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS peafowl_smbd: 30 passed; not applicable: frozen, antenna, levels, faults

Late change
-----------

``signoff run signoff/peafowl_smbd_eco.toml -j 8 --release``

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 82 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 113 s
   PASS  bench        16 of 16 items passed, 266 s
   PASS  design       14 of 14 items passed, 286 s
   PASS  coverage     3 of 3 items passed, 367 s
   PASS  frozen       4 of 4 items passed, 437 s
   PASS  placement    4 of 4 items passed, 517 s
   PASS  grid         7 of 7 items passed, 586 s
   PASS  equiv        6 of 6 items passed, 637 s
   PASS  crossings    5 of 5 items passed, 704 s
   PASS  lvs          7 of 7 items passed, 791 s
   PASS  parasitics   3 of 3 items passed, 882 s
   PASS  electrical   13 of 13 items passed, 883 s
   PASS  slack        42 of 42 items passed, 890 s
   PASS  corners      11 of 11 items passed, 891 s
   PASS  rtl          6 of 6 items passed, 979 s
   PASS  macros       15 of 15 items passed, 1096 s
   PASS  gatesim      24 of 24 items passed, 1201 s
   PASS  power        4 of 4 items passed, 1273 s
   PASS  ir           2 of 2 items passed, 1743 s
   PASS  routing      5 of 5 items passed, 1911 s
   PASS  exceptions   3 of 3 items passed, 2656 s
   PASS  constrained  19 of 19 items passed, 2657 s
   PASS  clocks       16 of 16 items passed, 2657 s
   PASS  sdc          23 of 23 items passed, 2659 s
   PASS  drc          3 of 3 items passed, 2775 s
   PASS  mutants      2 of 2 items passed, 2829 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS peafowl_smbd_eco: 31 passed; not applicable: antenna, levels, faults

One command from an empty build folder
--------------------------------------

``make signoff`` was run once as one command on a fresh clone of release 1.0
(commit b99d84a) with an empty ``build/``. It rebuilt every stage from
synthesis, wrote the views of both layouts, and ran both sign-offs and the
project's own checks, in 61 minutes. Its lines:

.. code-block:: text

   SIGNOFF PASS peafowl_smbd: 30 passed; not applicable: frozen, antenna, levels, faults
   0 failed
   1.59% against 2%
   SIGNOFF PASS peafowl_smbd_eco: 31 passed; not applicable: antenna, levels, faults
   0 failed
   make signoff: every step passed

The first ``0 failed`` is the own checks on the final layout, the share is the
late change's, and the second ``0 failed`` is the own checks on its layout.
The block read setup +26.7 ps (func, SS), hold +13.3 ps (FF), IR drop 1.37%
and 76.8 mW; the late change setup +31.2 ps, hold +14.4 ps, IR drop 1.37%,
with 1,044 instances added, 93 removed, 17 resized and 9 moved. Every figure
equals the README's.


Release 1.1
===========

Release 1.1 changes two views and adds one, after the trial top level found
faults in them (runs/trial.rst, runs/correlation.rst): the abstract leaves M9
open, and ``peafowl_smbd_top.sdc`` gives a top the derates of the models'
clock-to-output arcs and cuts ``scan_in[0]``'s path into an ``hclk`` scan
input. The layouts, RTL and constraints are those of release 1.0; a fresh
build wrote the same final DEF as run 16.

One command from an empty build folder
--------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran once as one command on a fresh
clone of commit 1e01931, with an empty ``build/`` and the lock beside it. It
rebuilt every stage from synthesis, wrote both sets of views, and ran both
configurations' release runs and the project's own checks after each.

Block
~~~~~

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    7 of 7 items passed, 77 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 109 s
   PASS  bench        16 of 16 items passed, 209 s
   PASS  crossings    5 of 5 items passed, 236 s
   PASS  coverage     3 of 3 items passed, 253 s
   PASS  grid         7 of 7 items passed, 655 s
   PASS  lvs          7 of 7 items passed, 768 s
   PASS  equiv        6 of 6 items passed, 842 s
   PASS  rtl          6 of 6 items passed, 990 s
   PASS  placement    4 of 4 items passed, 990 s
   PASS  parasitics   3 of 3 items passed, 1219 s
   PASS  electrical   13 of 13 items passed, 1219 s
   PASS  slack        42 of 42 items passed, 1225 s
   PASS  corners      11 of 11 items passed, 1225 s
   PASS  macros       15 of 15 items passed, 1318 s
   PASS  power        4 of 4 items passed, 1373 s
   PASS  gatesim      24 of 24 items passed, 1504 s
   PASS  ir           2 of 2 items passed, 1693 s
   PASS  routing      5 of 5 items passed, 2552 s
   PASS  drc          3 of 3 items passed, 3286 s
   PASS  mutants      2 of 2 items passed, 3394 s
   PASS  exceptions   3 of 3 items passed, 3470 s
   PASS  clocks       16 of 16 items passed, 3471 s
   PASS  constrained  19 of 19 items passed, 3471 s
   PASS  sdc          23 of 23 items passed, 3473 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS peafowl_smbd: 30 passed; not applicable: frozen, antenna, levels, faults

Late change
~~~~~~~~~~~

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 108 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 146 s
   PASS  design       14 of 14 items passed, 219 s
   PASS  frozen       4 of 4 items passed, 530 s
   PASS  coverage     3 of 3 items passed, 554 s
   PASS  bench        16 of 16 items passed, 669 s
   PASS  grid         7 of 7 items passed, 720 s
   PASS  placement    4 of 4 items passed, 758 s
   PASS  crossings    5 of 5 items passed, 789 s
   PASS  lvs          7 of 7 items passed, 880 s
   PASS  electrical   13 of 13 items passed, 1008 s
   PASS  parasitics   3 of 3 items passed, 1018 s
   PASS  corners      11 of 11 items passed, 1026 s
   PASS  slack        42 of 42 items passed, 1026 s
   PASS  equiv        6 of 6 items passed, 1051 s
   PASS  rtl          6 of 6 items passed, 1177 s
   PASS  macros       15 of 15 items passed, 1648 s
   PASS  power        4 of 4 items passed, 1874 s
   PASS  routing      5 of 5 items passed, 2024 s
   PASS  gatesim      24 of 24 items passed, 2031 s
   PASS  ir           2 of 2 items passed, 2408 s
   PASS  exceptions   3 of 3 items passed, 3279 s
   PASS  constrained  19 of 19 items passed, 3281 s
   PASS  clocks       16 of 16 items passed, 3281 s
   PASS  sdc          23 of 23 items passed, 3283 s
   PASS  drc          3 of 3 items passed, 3375 s
   PASS  mutants      2 of 2 items passed, 3400 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS peafowl_smbd_eco: 31 passed; not applicable: antenna, levels, faults

The own checks printed ``0 failed`` on the final layout, the late change's
share of changed instances was ``1.59% against 2%``, and the own checks on
its layout printed ``0 failed``. The command ended with ``make signoff: every step passed``
after 135 minutes.

Beside it, the block's release run in this checkout
(``signoff run signoff/peafowl_smbd.toml -j 8 --release`` at commit a8432f7,
whose RTL, constraints, flow scripts and sign-off configuration are those of
1e01931) also gave ``SIGNOFF PASS peafowl_smbd: 30 passed``.

The fresh build's final DEFs of the block and of the late change, and every
view but the GDS, are byte for byte those of this checkout. The two GDS
files of each set have the same size and differ in 2,312 bytes (block) and
1,800 bytes (late change), which were not examined further.

Release 1.2
===========

Release 1.2 gives the base a spare-cell array (runs/spare_array.rst),
re-applies the late change to it (runs/eco.rst), and makes the metal-only
change on the late change's layout (runs/metal.rst). It also carries the
trial's new port budgets and the views' bound on ``core_rst_n``
(runs/trial.rst, runs/correlation.rst) and a GDS stream without dates
(runs/gds_repeat.rst).

One command from an empty build folder
--------------------------------------

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran once as one command on
a fresh clone of commit 4c92c0d in a scratch folder, with an empty
``build/``. It rebuilt every stage from synthesis, wrote the three sets of
views, and ran the three configurations' release runs, each followed by the
project's own checks on its layout, in 97 minutes and at most 14.6 GB:

.. code-block:: text

   make signoff: every step passed
   time 5839.35 s, peak 14641780 kB

The clone did not lie beside the lock, so its lock check had nothing to
compare and ended N/A; that line is left out of the excerpts below. The lock check was run separately with
``--only lock`` on a clone of the same commit beside the lock, and passed
for all three configurations (2, 1 and 1 items). Every other check ran in the
release runs, and each held its figures to ``runs/signoff.csv`` (record 20,
21 and 20 items passed).

The clone's final DEFs and GDS files of all three layouts are byte for byte
those of the closing runs. Its metal-only views are those of the closing
build too; its base and late-change views differ from those left in the
working build only in ``peafowl_smbd_top.sdc`` and the manifest, because that
build's two sets were written before the reset budget tables were added.

Base
~~~~

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  design       14 of 14 items passed, 34 s
   PASS  structure    7 of 7 items passed, 37 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 104 s
   PASS  crossings    5 of 5 items passed, 107 s
   PASS  coverage     3 of 3 items passed, 285 s
   PASS  equiv        6 of 6 items passed, 296 s
   PASS  lvs          7 of 7 items passed, 335 s
   PASS  rtl          6 of 6 items passed, 412 s
   PASS  placement    4 of 4 items passed, 457 s
   PASS  grid         7 of 7 items passed, 469 s
   PASS  parasitics   3 of 3 items passed, 499 s
   PASS  electrical   13 of 13 items passed, 499 s
   PASS  slack        42 of 42 items passed, 503 s
   PASS  corners      11 of 11 items passed, 503 s
   PASS  power        4 of 4 items passed, 778 s
   PASS  macros       15 of 15 items passed, 982 s
   PASS  gatesim      24 of 24 items passed, 1012 s
   PASS  ir           2 of 2 items passed, 1072 s
   PASS  routing      5 of 5 items passed, 1135 s
   PASS  exceptions   3 of 3 items passed, 1396 s
   PASS  constrained  19 of 19 items passed, 1396 s
   PASS  clocks       16 of 16 items passed, 1396 s
   PASS  sdc          23 of 23 items passed, 1397 s
   PASS  drc          3 of 3 items passed, 1601 s
   PASS  mutants      2 of 2 items passed, 1668 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS peafowl_smbd: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Late change
~~~~~~~~~~~

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 37 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 63 s
   PASS  design       14 of 14 items passed, 199 s
   PASS  frozen       4 of 4 items passed, 261 s
   PASS  bench        16 of 16 items passed, 302 s
   PASS  grid         7 of 7 items passed, 342 s
   PASS  placement    4 of 4 items passed, 351 s
   PASS  coverage     3 of 3 items passed, 395 s
   PASS  equiv        6 of 6 items passed, 398 s
   PASS  lvs          7 of 7 items passed, 411 s
   PASS  parasitics   3 of 3 items passed, 427 s
   PASS  electrical   13 of 13 items passed, 428 s
   PASS  slack        42 of 42 items passed, 431 s
   PASS  corners      11 of 11 items passed, 431 s
   PASS  crossings    5 of 5 items passed, 442 s
   PASS  rtl          6 of 6 items passed, 655 s
   PASS  macros       15 of 15 items passed, 697 s
   PASS  power        4 of 4 items passed, 851 s
   PASS  routing      5 of 5 items passed, 934 s
   PASS  gatesim      24 of 24 items passed, 1004 s
   PASS  ir           2 of 2 items passed, 1101 s
   PASS  exceptions   3 of 3 items passed, 1405 s
   PASS  clocks       16 of 16 items passed, 1406 s
   PASS  constrained  19 of 19 items passed, 1406 s
   PASS  sdc          23 of 23 items passed, 1407 s
   PASS  drc          3 of 3 items passed, 1511 s
   PASS  mutants      2 of 2 items passed, 1567 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS peafowl_smbd_eco: 30 passed; not applicable: lock, antenna, levels, faults
   pass  share of changed instances: 1.40% against 2%

Metal-only change
~~~~~~~~~~~~~~~~~

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 54 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 84 s
   PASS  design       14 of 14 items passed, 180 s
   PASS  frozen       6 of 6 items passed, 245 s
   PASS  bench        16 of 16 items passed, 277 s
   PASS  crossings    5 of 5 items passed, 407 s
   PASS  placement    4 of 4 items passed, 475 s
   PASS  lvs          7 of 7 items passed, 491 s
   PASS  equiv        6 of 6 items passed, 534 s
   PASS  coverage     3 of 3 items passed, 542 s
   PASS  grid         7 of 7 items passed, 585 s
   PASS  parasitics   3 of 3 items passed, 594 s
   PASS  electrical   13 of 13 items passed, 594 s
   PASS  slack        42 of 42 items passed, 598 s
   PASS  corners      11 of 11 items passed, 598 s
   PASS  rtl          6 of 6 items passed, 792 s
   PASS  power        4 of 4 items passed, 904 s
   PASS  gatesim      24 of 24 items passed, 1272 s
   PASS  routing      5 of 5 items passed, 1318 s
   PASS  macros       15 of 15 items passed, 1356 s
   PASS  ir           2 of 2 items passed, 1405 s
   PASS  exceptions   3 of 3 items passed, 1420 s
   PASS  constrained  19 of 19 items passed, 1420 s
   PASS  clocks       16 of 16 items passed, 1421 s
   PASS  sdc          23 of 23 items passed, 1422 s
   PASS  drc          3 of 3 items passed, 1694 s
   PASS  mutants      2 of 2 items passed, 1754 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS peafowl_smbd_metal: 30 passed; not applicable: lock, antenna, levels, faults
   pass  share of changed instances: 0.00% against 0%

The own checks printed ``0 failed`` on each layout: the floorplan and spare
checks on the placed and routed base and on the late change's layout, and the
six checks (equivalence, flow gates, scan shift, four-state, SLVT share, port
skew) on all three.

Release 1.4
===========

Release 1.4 replaces the derivative's layout with the slot array and the
grouped chains (runs/r32_fix.rst); the block's three databases stay as
release 1.2 made them.

One command from an empty build folder
--------------------------------------

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran once as one command on
a fresh clone of commit 47204cf beside the lock, with an empty ``build/``. It
rebuilt every stage of all four databases from synthesis, wrote their views,
and ran the four configurations' release runs, each followed by the project's
own checks on its layout:

.. code-block:: text

   make signoff: every step passed
   Elapsed (wall clock) time (h:mm:ss or m:ss): 2:25:59
   Maximum resident set size (kbytes): 15873412

The clone lay beside the lock, so every release run checked the lock, and
each held its figures to ``runs/signoff.csv`` (record 20, 21, 20 and 25 items
passed; the derivative's against the figures that its closing run of release
1.4 recorded). The own checks printed ``0 failed`` nine times. A local run of
continuous integration ran beside its first stages.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS peafowl_smbd: 30 passed; not applicable: frozen, antenna, levels, faults
   pass  share of changed instances: 1.40% against 2%
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS peafowl_smbd_eco: 31 passed; not applicable: antenna, levels, faults
   pass  share of changed instances: 0.00% against 0%
   PASS  frozen       6 of 6 items passed, 278 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS peafowl_smbd_metal: 31 passed; not applicable: antenna, levels, faults
   PASS  frozen       4 of 4 items passed, 326 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS peafowl_smbd_r32: 31 passed; not applicable: antenna, levels, faults

The clone's final DEFs and GDS files of the base, the late change and the
metal-only change are byte for byte those of release 1.2's closing runs
(sha256 of the base's DEF 346ccda5...), and the derivative's DEF and GDS are
byte for byte those of its closing run of release 1.4 (DEF 9153402e...). Since
commit 47204cf only documents have changed.

A local run of continuous integration (``.ci/run`` on a fresh clone of
47204cf with an empty ``HOME`` and an empty ``build/``) passed 25 steps, 0
failed, in 16.7 minutes.

Release 1.3
===========

Release 1.3 adds the derivative at 32 read slots (runs/r32.rst) beside the
block, whose three databases stay as release 1.2 made them, and the flow's
stage hashes on what each stage reads (runs/stage_hashes.rst).

One command from an empty build folder
--------------------------------------

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran once as one command on
a fresh clone of commit cb725d3 beside the lock, with an empty ``build/``. It
rebuilt every stage of all four databases from synthesis, wrote their views,
and ran the four configurations' release runs, each followed by the project's
own checks on its layout:

.. code-block:: text

   make signoff: every step passed
   Elapsed (wall clock) time (h:mm:ss or m:ss): 2:10:44
   Maximum resident set size (kbytes): 14519388

The clone lay beside the lock, so every release run checked the lock (the
limits and the locked testbench), and each held its figures to
``runs/signoff.csv`` (record 20, 21, 20 and 25 items passed). The own checks
printed ``0 failed`` nine times: the floorplan and spare checks on the base,
the late change and the derivative, and the six checks on all four layouts.

The clone's final DEFs and GDS files of the base, the late change and the
metal-only change are byte for byte those of release 1.2's closing runs, and
the derivative's are byte for byte those of its closing run. Since commit
cb725d3 only documents have changed.

A local run of continuous integration (``.ci/run`` on a fresh clone of
cb725d3 with an empty ``HOME`` and an empty ``build/``) passed 25 steps, 0
failed, in 16.6 minutes, beside the release run's first stages.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS peafowl_smbd: 30 passed; not applicable: frozen, antenna, levels, faults
   pass  share of changed instances: 1.40% against 2%
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 255 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS peafowl_smbd_eco: 31 passed; not applicable: antenna, levels, faults
   pass  share of changed instances: 0.00% against 0%
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 223 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS peafowl_smbd_metal: 31 passed; not applicable: antenna, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 247 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS peafowl_smbd_r32: 31 passed; not applicable: antenna, levels, faults

Derivative
~~~~~~~~~~

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 53 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 79 s
   PASS  design       14 of 14 items passed, 168 s
   PASS  frozen       4 of 4 items passed, 247 s
   PASS  lvs          7 of 7 items passed, 412 s
   PASS  parasitics   3 of 3 items passed, 545 s
   PASS  electrical   13 of 13 items passed, 545 s
   PASS  slack        42 of 42 items passed, 550 s
   PASS  corners      11 of 11 items passed, 550 s
   PASS  equiv        6 of 6 items passed, 563 s
   PASS  placement    4 of 4 items passed, 572 s
   PASS  grid         7 of 7 items passed, 582 s
   PASS  coverage     3 of 3 items passed, 635 s
   PASS  crossings    5 of 5 items passed, 689 s
   PASS  bench        16 of 16 items passed, 696 s
   PASS  rtl          6 of 6 items passed, 733 s
   PASS  power        4 of 4 items passed, 803 s
   PASS  macros       15 of 15 items passed, 824 s
   PASS  ir           2 of 2 items passed, 986 s
   PASS  gatesim      24 of 24 items passed, 1111 s
   PASS  routing      5 of 5 items passed, 1447 s
   PASS  drc          3 of 3 items passed, 1772 s
   PASS  mutants      2 of 2 items passed, 1867 s
   PASS  exceptions   3 of 3 items passed, 1888 s
   PASS  constrained  19 of 19 items passed, 1888 s
   PASS  clocks       16 of 16 items passed, 1888 s
   PASS  sdc          23 of 23 items passed, 1889 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS peafowl_smbd_r32: 31 passed; not applicable: antenna, levels, faults

Release 1.5
===========

Release 1.5 adds revision B (``peafowl_smbd_revb``, runs/revb.rst) as a fifth
configuration; the block's three databases stay as release 1.2 made them and
the derivative as release 1.4 made it.

One command from an empty build folder
--------------------------------------

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran once as one command on
a fresh clone of commit 140538f beside the lock, with an empty ``build/``. It
rebuilt every stage of all five databases from synthesis, wrote their views,
and ran the five configurations' release runs, each followed by the
project's own checks on its layout:

.. code-block:: text

   make signoff: every step passed
   Elapsed (wall clock) time (h:mm:ss or m:ss): 3:05:00
   Maximum resident set size (kbytes): 15930040

The clone lay beside the lock, so every release run checked the lock, and
each held its figures to ``runs/signoff.csv`` (record 20, 21, 20, 25 and 22
items passed; revision B's against the figures that its closing run, run 13,
recorded). The own checks printed ``0 failed`` twelve times.

.. code-block:: text

   SIGNOFF PASS peafowl_smbd: 30 passed; not applicable: frozen, antenna, levels, faults
   pass  share of changed instances: 1.40% against 2%
   SIGNOFF PASS peafowl_smbd_eco: 31 passed; not applicable: antenna, levels, faults
   pass  share of changed instances: 0.00% against 0%
   SIGNOFF PASS peafowl_smbd_metal: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS peafowl_smbd_r32: 31 passed; not applicable: antenna, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS peafowl_smbd_revb: 31 passed; not applicable: antenna, levels, faults

The clone's final DEFs and GDS files of the base, the late change and the
metal-only change are byte for byte those of release 1.2's closing runs (DEF
346ccda5..., e77ea602..., 58204e13...; GDS 73cf0885..., 25725652...,
3edc0a3d...), the derivative's those of its closing run of release 1.4 (DEF
9153402e..., GDS 7e30b5d4...), and revision B's those of run 13 in the work
tree (DEF 0edc0770..., GDS 6acdfe09...). Since commit 140538f only documents
and log excerpts have changed. No local run of continuous integration was
made for this release.
