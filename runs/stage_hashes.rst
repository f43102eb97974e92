Stage hashes
============

Every stage of the flow runs again only when its hash changes. Up to release
1.2 the hash of every base stage, and of the late change's synthesis and
layout, held the whole of ``Makefile``, ``tools/flow.mk`` and
``flow/config.mk``, so an edit of any rule or setting reran synthesis and
every stage of every database. A value given on the make command line was
not in the hash at all, so ``make final PLACE_DENSITY=0.61`` left the old
placement standing. Both were read from release 1.2's rules, and neither was
run here.

Each stage's hash now holds what the stage reads, and nothing else:

* the value of every variable that its recipe names or its scripts read from
  the environment, wherever the value is set (``flow/config.mk``, a make
  include, the command line or the environment)
* its recipe as written, each recipe being a ``define NAME_recipe`` of its own
  in ``tools/flow.mk``, ``tools/eco.mk`` or, for the stream, the ``Makefile``
* the content of its inputs (the stage before it, the RTL, the kit's
  Liberty, LEF and GDS files that it reads) and of every script that it runs,
  sources or imports, the constraints and the kit's scripts and extraction
  rules among them

``scripts/stage_reads.py`` finds the scripts and the variables when make
starts. It reads each recipe, follows ``source`` in Tcl and local imports in
Python, and takes ``$::env(NAME)``, ``os.environ`` and the floorplan's
``setting("NAME")`` as reads. A setting that is named by an expression, the
environment taken whole, a script that cannot be found and a make function
called from a recipe each stop every stage before its hash is written, while
targets that run no stage still work (``make stage-reads-case`` holds the bad
case, in CI). The thread count is left out of the hashes, because the
routed DEF of the base with the spare array was the same at 4 and at 8
threads (Spare array in the base, Routing). A hash file is still rewritten
only when its content differs, and make now names what differs.

Contents
--------

Every stage also holds ``DESIGN`` and the paths of its inputs. The stage
before it and the kit's files are left out of the table.

.. list-table::
   :header-rows: 1

   * - stage
     - settings
     - scripts and rules
   * - synth
     - ``RTL_FILES``, ``READ_SLOTS``, ``LIB_FILES``, ``DONT_USE_CELLS``
     - ``tools/synth.tcl``, ``constraints/func.sdc`` and the sign-off SDC
       procedures that it sources
   * - floorplan
     - outline, macro grid, halo and channels, pins, power grid and bumps,
       taps, spare array, ``LEF_FILES``, ``LIB_FILES``
     - ``flow/floorplan.tcl`` with its five sourced scripts,
       ``floorplan.py``, ``pins.py``, ``power_sources.py``, the kit's track
       script
   * - place
     - ``PLACE_DENSITY``, routing layers, ``SCAN_CHAINS``, ``LOCKUP_LATCH``,
       ``DONT_USE_CELLS``
     - ``flow/place.tcl``, ``libraries.tcl``, ``scan_stitch.tcl``,
       ``reports.tcl``, the kit's RC script
   * - cts
     - the tree's buffers, clusters and bounds (``CTS_ARGS``, which holds
       ``CTS_MAX_SKEW`` and ``CTS_MAX_SLEW``), balance, margins, hold cells,
       ``FAST_LIB_FILES``
     - ``flow/cts.tcl``, ``cts_shift.tcl`` and their six sourced scripts,
       both modes' SDC
   * - route
     - ``ROUTE_LAYER_ADJUSTMENTS``, ``ROUTE_CONGESTION_ITERATIONS``,
       ``ROUTE_SETUP_MARGIN``, ``ROUTED_CLOCK_SLEW``, margins, hold cells,
       ``EXTRACT_ARGS``
     - ``flow/route.tcl``, ``route_shift.tcl``, both post-route hooks in
       ``tools/``, the kit's extraction rules
   * - final
     - ``FILL_CELLS``, ``LEF_FILES``, ``LIB_FILES``, ``GDS_FILES``
     - ``flow/finish.tcl``, ``flow/stream.py``, the kit's layer map
   * - change: sources
     - ``ECO_PATCHES``, ``ECO_TREE``
     - ``scripts/eco_design.py``, the patches and sources
   * - change: synthesis
     - as synth, on the patched copy
     - as synth
   * - change: cones
     - ``ECO_MODE``, ``ECO_START``, ``ECO_START_NETLIST``, ``LIB_FILES``
     - ``scripts/eco_cones.py``, both netlists
   * - change: layout
     - ``ECO_MODE``, ``ECO_SPARE_REACH``, both repair options, the route
       stage's layer adjustments and margins, ``FILL_CELLS``
     - ``flow/eco.tcl``, ``corners.tcl``, ``flow/stream.py``, the start
       database

Runs
----

All runs were made in one working tree of commit 6579ec5 with the change,
with ``THREADS=4``. Run 1 built the base from an empty build folder in
289 s (peak 2.9 GB): synthesis 14 s, floorplan 7 s, placement 31 s, clock
tree 48 s, routing 89 s, final 2 s, stream 78 s. A ``make final`` with
nothing changed then took 3.5 s and ran no recipe.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stages rerun
     - result
     - time (s)
   * - 2
     - comment of ``check`` and recipe of ``clean`` in the ``Makefile``
     - none
     - nothing written
     - 2.9
   * - 3
     - ``VIEWS_CORNERS`` in ``tools/views.mk``, a comment in
       ``flow/config.mk``, ``ECO_SPARE_REACH=40`` on the command line
     - none
     - nothing written
     - 2.9
   * - 4, 5
     - ``PLACE_DENSITY=0.61``, then ``0.63``, on the command line
     - place, cts, route
     - route stopped on 4 and 3 gcell edges over capacity
     - 107, 98
   * - 6
     - the same without ``PLACE_DENSITY``
     - place, cts, route
     - place, cts and route DEFs as run 1, final not rerun
     - 140
   * - 7
     - ``CTS_MAX_SKEW=25`` on the command line
     - cts, route, final
     - new cts, route and final DEFs
     - 191
   * - 8
     - the same without ``CTS_MAX_SKEW``
     - cts, route, final
     - DEFs and GDS as run 1
     - 186
   * - 9, 10
     - ``ROUTED_CLOCK_SLEW`` 50 to 48, then 40, in ``flow/config.mk``
     - route
     - route DEF as run 1 (the clock repair was undone both times), final
       not rerun
     - 77, 83
   * - 11, 12
     - ``ROUTE_SETUP_MARGIN`` 20 to 22, then 18
     - route
     - route stopped on 1 and 3 edges over capacity
     - 25, 20
   * - 13
     - ``ROUTE_LAYER_ADJUSTMENTS``, M4 0.25 to 0.2
     - route, final
     - new route and final DEFs
     - 166
   * - 14
     - ``flow/config.mk`` as released
     - route, final
     - DEFs and GDS as run 1
     - 164
   * - 15, 16
     - the final stage's recipe (``tail -20`` to ``tail -40``), then back
     - final
     - final DEF, GDS and database as run 1
     - 77, 78

Runs 2 and 3 printed nothing, and no hash, DEF or GDS changed its date. Runs
4 to 6 show a setting of the placement that reruns placement and what
follows it, and never synthesis or the floorplan:

.. code-block:: text

   $ make final THREADS=4 PLACE_DENSITY=0.61
   build/peafowl_smbd/place: inputs changed (PLACE_DENSITY)
   build/peafowl_smbd/cts: inputs changed (peafowl_smbd.def)
   build/peafowl_smbd/route: inputs changed (peafowl_smbd.def)
   Error: route.tcl, 53 route: global routing left 4 gcell edges over capacity

The stop is the route stage's own overflow check, not the hashes, and both
densities tried failed it, so run 7 took a setting of the clock tree to show
a change that runs through to the end:

.. code-block:: text

   $ make final THREADS=4 CTS_MAX_SKEW=25
   build/peafowl_smbd/cts: inputs changed (CTS_ARGS)
   build/peafowl_smbd/route: inputs changed (peafowl_smbd.def)
   build/peafowl_smbd/final: inputs changed (peafowl_smbd.def)

``CTS_MAX_SKEW`` reaches the script only inside ``CTS_ARGS``, whose value
the hash holds. Going back reruns the stages once more, because each hash
last held the changed value, and gives the same DEFs. Note that run 6 stopped
after route, since route's DEF was that from which the final stage had been
built.

Runs 9 to 14 edit ``flow/config.mk``. Run 13 changes a setting that, of the
base's stages, only route reads (the late change's layout reads it too, and
``make final`` does not build that):

.. code-block:: text

   $ make final THREADS=4
   build/peafowl_smbd/route: inputs changed (ROUTE_LAYER_ADJUSTMENTS ROUTE_SETUP_MARGIN)
   build/peafowl_smbd/final: inputs changed (peafowl_smbd.def)

The list names ``ROUTE_SETUP_MARGIN`` too, because the failed run 12 had left
18 in route's hash. A hash is written before its stage runs, so a stage that
fails runs again on the next call with the same settings. Runs 9 and 10 show
the other case: the route stage reran on its setting, wrote the DEF of run 1,
and the final stage stayed as it was. Run 14 printed the two lines of run 13
with ``ROUTE_LAYER_ADJUSTMENTS`` alone.

Results
-------

The final DEF and GDS of the base, the late change and the metal-only change
are byte for byte those of release 1.2's build.

.. list-table::
   :header-rows: 1

   * - database
     - command
     - time (s)
     - same as release 1.2
   * - base
     - ``make final``
     - 289
     - synthesis netlist, every stage's DEF, final netlist and GDS
   * - late change
     - ``make eco``
     - 148
     - netlist, edit list, final DEF and GDS (share 1.40% against 2%)
   * - metal-only change
     - ``make metal``
     - 132
     - netlist, edit list, final DEF and GDS (0 instances changed)

A second ``make final``, ``make eco`` and ``make metal`` ran no stage (3.1,
7.3 and 11.1 s, the shares' checks included). A synthesis hash made with
``BUILD=build/r32_probe READ_SLOTS=32`` differed from the base's in the line
``READ_SLOTS=32`` alone. With ``puts $::env($name)`` added to the final
stage's script, ``make final`` stopped at the first stage, and ``make
check-cases`` still passed:

.. code-block:: text

   FAIL  env read: flow/finish.tcl:14: puts $::env($name)
   stage_reads: 1 reads not understood
   build/peafowl_smbd/synth: scripts/stage_reads.py failed, so the stage cannot be hashed
   make: *** [Makefile:73: build/peafowl_smbd/synth/inputs.sha256] Error 1

Not covered
-----------

* The tools themselves: a new version of the synthesis or layout tool, the
  Python interpreter, the stream's layout library or the solver that the
  cones script starts reruns nothing.
* Variables that a tool reads from the environment by itself, which no
  script names. The synthesis tool's manual lists a Liberty cache folder
  (results the same), a profile switch, a run identifier and a switch that
  leaves the version line out of the files it writes, which changes the
  netlist's bytes. The layout tool takes run-record switches from the
  environment. None of these is in any hash.
* The content of a file that a setting names is hashed only for
  ``RTL_FILES``, ``LIB_FILES``, ``FAST_LIB_FILES``, ``LEF_FILES`` and
  ``GDS_FILES``, which the rules list, and for the files found under
  ``FLOW_DIR``, ``PLATFORM_DIR``, ``SDC_FUNC``, ``SDC_SHIFT`` and
  ``CURDIR``. A new file-valued setting holds its name only until it is
  added to a rule.
* A script is followed only where the recipe names it, or a ``source`` or
  an import reaches it. One started from within a script (``exec``, a
  Python subprocess), or named inside the value of a make variable (as
  ``PICTURE`` names the picture script), is neither followed nor reported.
  A script path that holds an unmapped make variable is reported.
* A stage reads the previous stage's database, and its hash holds that
  stage's DEF in its place, as before.
* Values that hold the checkout's path (``CURDIR``, ``FLOW_DIR``, the SDC
  paths) are in the hashes, so a checkout in another folder reruns every
  stage.
* The trial's stages still hash the whole ``Makefile``, ``tools/flow.mk``
  and ``flow/config.mk`` (``tools/trial.mk``), and were not run here. The
  views, the pictures and the correlation keep their own rules.
* ``make -n`` writes the ``.new`` file of every hash it passes, as does a
  stage stopped because its reads could not be listed. The next real run
  replaces it.
* The thread count is left out on the strength of one earlier comparison
  (4 against 8 threads, routed DEF), not of a run made here. Every run here
  used 4 threads.
* ``SCAN_FLOP`` in ``flow/config.mk`` is read by no stage and no script.
