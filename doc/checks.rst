Checks
======

Peafowl-SMBD is signed off by the sign-off command configured in ``signoff/``.
The checks in this manual cover what that command does not: the equivalence
of the placed netlist for continuous integration, the gates that the placed
database must pass, a scan shift through every chain, a four-state check of
the control outputs after reset, the SLVT share and the clock skew at the port
registers. Each is a make target. It writes its results under
``build/checks/``, prints one line for each item starting with ``pass`` or
``FAIL``, and exits non-zero on any miss. A missing input file, report section
or verdict, a line of a report that cannot be parsed, a crash, a time-out and
an undecided proof are all failures.

The checks read the results of the flow as they stand and never start a stage
of it, so ``make place`` (or the later stages) must run first. The tools that
run each check, with their options, are named in ``tools/checks.mk``.

.. list-table::
   :header-rows: 1

   * - target
     - reads
     - passes when
     - bad input
   * - ``make equiv``
     - placed netlist, RTL, synthesis stages
     - the netlist is proved equal to the RTL
     - ``make equiv-case``
   * - ``make flow-gates``
     - placed DEF, both modes' constraints, placement log
     - no unconstrained endpoint, unmatched constraint, illegal macro or
       unconnected supply
     - ``make flow-gates-case``
   * - ``make scan-sim``
     - placed netlist (``SCAN_NETLIST`` for another)
     - every chain delivers its pattern after exactly its traced length
     - ``make scan-sim-case``
   * - ``make xcheck``
     - RTL, macro models
     - no control output is unknown after reset has acted
     - ``make xcheck-case``
   * - ``make slvt``
     - synthesized netlist and placed DEF (``SLVT_NETLISTS``)
     - SLVT cells are at most 32% of the standard cells
     - ``make slvt-case``
   * - ``make skew``
     - the newest DEF with a clock tree (final, route or cts)
     - every port's registers lie within the skew limit of the mean
     - ``make skew-case``

Two more checks serve the hand-off and the late change, each with its bad
input:

.. list-table::
   :header-rows: 1

   * - target
     - reads
     - passes when
     - bad input
   * - ``make views`` (``scripts/pin_order.py``)
     - final DEF
     - every signal pin touches exactly one edge of the L and no two pins
       share a place; writes the pin-order table
     - ``make pin-order-case``
   * - ``make eco-share`` (``scripts/eco_share.py``)
     - signed-off and changed DEFs
     - under 2% of the signed-off placed instances (fill and taps left out)
       are added, removed, resized or moved
     - ``make eco-share-case``
   * - ``make metal-share`` (``scripts/eco_share.py``)
     - late change's and metal-only change's DEFs
     - no placed instance, fill and taps included, is added, removed,
       resized or moved
     - ``make eco-share-case`` (the same script)
   * - ``make check-final``, ``make check-eco-final``
       (``scripts/check_floorplan.py``)
     - routed DEF of the base or of the late change
     - the spare array's rules, the clock rule of its flops, and the reach
       of its free groups (doc/floorplan.rst, Checks)
     - ``make check-cases`` (the bad layout as routed), ``make
       check-spare-case`` (one group taken out of the placed block)
   * - metal-only mode of the ECO stage (``scripts/eco_cones.py``,
       ``flow/eco.tcl``)
     - the change's netlists and the late change's layout
     - the cone maps onto free spares of its kinds within
       ``ECO_SPARE_REACH``, else it stops and reports
     - ``make metal-stop-case`` (a cone with a flop kind the array lacks and
       more gates than are free), ``make metal-reach-case`` (the change's own
       edit list with a reach of 0)
   * - ``make check`` on the derivative (``scripts/check_floorplan.py``
       with ``--start-utilization 54.9 --start-tolerance 0.5``)
     - the derivative's placed DEF and synthesized netlist
     - the floorplan rules, with the derivative's own starting utilization
     - ``make r32-utilization-case`` (the block's 16-slot netlist in the
       derivative's layout)
   * - stage hashes (``scripts/stage_reads.py``)
     - every recipe of the flow and the scripts it runs
     - each setting that a stage reads is found, so that its value goes into
       the stage's hash (runs/stage_hashes.rst)
     - ``make stage-reads-case`` (recipes and scripts that read settings in
       ways it cannot follow)

The trial top level has three checks of its own, run by ``make trial`` and
``make correlation`` on the routed trial:

.. list-table::
   :header-rows: 1

   * - script
     - reads
     - passes when
     - bad input
   * - ``trial/check_pins.py``
     - routed trial DEF, block abstract
     - every signal pin of both copies has a routed wire of its net on it
     - ``make trial-check-case`` (one net's wire cut from the routed DEF)
   * - ``trial/check_supply.tcl``
     - routed trial database
     - every M9 supply pin shape of both copies lies under a top M9 strap of
       its own net
     - one VSS strap removed, run by hand once (not a make target)
   * - ``scripts/correlate.py``
     - model and flat tables of boundary paths at each corner
     - every key is in both tables and no path is beyond the bar of the
       integration notes
     - ``make correlation-case`` (an excerpt from a model with one arc made
       50 ps faster, in CI)

``make signoff`` runs the six checks and the floorplan check on the final
layout after its sign-off, the six and the spare check again on the late
change's layout (against its patched RTL) after that one's, the six on the
metal-only change's layout after its own, and the six with the floorplan and
spare checks on the derivative's layout (``make r32-checks``, against its own
sources) after the derivative's.

``make -k checks`` runs all six on the design, and ``make checks-cases`` runs
the six bad inputs. A case passes only when its check exits with a miss and
prints exactly the ``FAIL`` lines listed in the ``.fails`` file beside the
input in ``tests/cases/``.

Equivalence
-----------

The placed netlist, after scan stitching and timing repair, is proved equal to
the RTL at ``READ_SLOTS`` of ``flow/config.mk``. The reference is written from
the RTL by the synthesis tool, and the stages of the synthesis run are given to
the checker as hints. Registers may be merged, copied or moved, and the proof
is one way: every power-up state of the netlist must behave as some power-up
state of the RTL. Both clocks are listed. The macros are compared at their
pins.

Scan is absent from the RTL, so ``scan_en`` is held at 0 and ``scan_out`` is
taken off both sides (the RTL ties it low). Taps and other cells without pins
are left out of the netlist copy, because they have no Liberty view. Where the
reference reports an X or an undriven net, the netlist may take any value
there, as synthesis may, and the result line lists those places (the
placed block has one constant X).

With two clocks the checker's rule on glitches of clocks, clears and
crossings is off. Glitches on clocks and resets, and the crossings between
``core_clk`` and ``hclk``, are therefore not judged here. The crossings are
judged by sign-off. Shift mode is not compared. A proof must end within
600 s (``EQUIV_BUDGET_S``). Only a proof passes: a difference and no answer
within the budget are both failures.

The checker refuses a path through a symbolic link and inputs in its working
folder, so it runs in the resolved ``build/checks/equiv`` with its inputs in
``in/``.

On a layout that a change made from a signed-off one, the netlist copy first
takes the register names of the sources' synthesis
(``scripts/register_names.py``). Such a layout keeps its register names,
whose suffix tells the flop kind that synthesis inferred, and a spare
flip-flop keeps its own name, which the change's log ties to its register
(``EQUIV_SPARE_LOGS``). Without the names the checker found no relation
between the registers within the budget on the core-reset fix's layouts.

Flow gates
----------

``scripts/check_flow_gates.tcl`` reads the placed DEF with the LEF views and
the slow-corner Liberty, once for each mode. It runs in the place-and-route
tool and in OpenROAD alike.

.. list-table::
   :header-rows: 1

   * - item
     - a miss
   * - ``sdc MODE``
     - any warning or error while the mode's SDC is read, such as an object
       not found or a command that does nothing
   * - ``sdc placement log``
     - a timer warning in the placement log on an object not found or a
       command that does nothing
   * - ``constrained MODE``
     - any line from ``check_setup -verbose``: an unclocked register pin, an
       unconstrained endpoint, a port without a delay, a loop, a pin with
       several clocks or an unconnected generated clock
   * - ``placement``
     - ``check_placement`` reports a fault
   * - ``macros fixed``
     - a macro that is not fixed, or no macro at all
   * - ``macros inside the die``
     - a macro that is not wholly inside the L (so one in the notch), read
       from the DEF's ``DIEAREA``
   * - ``macro overlap``
     - two macros that overlap
   * - ``supply pins``
     - a power or ground pin of an instance that is on no net, or on a net
       that is not the special net of its kind
   * - ``power grid VDD``, ``VSS``
     - ``check_power_grid`` finds shapes of the net that are not joined

Note that ``check_power_grid`` judges only the shapes and pins that are on the
net, so a cell whose supply pins are on no net at all is found by the
``supply pins`` item alone. The placement, macro and supply items run in the
first mode's session only.

Scan shift
----------

``scripts/check_scan_shift.py`` traces each chain in the netlist from
``scan_in[k]`` through SI and QN of the scan flops, D and Q of the lockup
latch, and any buffers and inverters on the way, to ``scan_out[k]``. A chain
that forks, loops or ends elsewhere, and a scan flop on no chain, fail the
trace. The length of each chain and its polarity (one inversion for each
flop, because the ASAP7 scan flop has only QN, and one for each inverter) are
written into ``chains.svh`` for the testbench.

``tests/scan/scan_shift_tb.sv`` drives ``core_clk`` and ``hclk`` from one
200 MHz source in phase, as the tester does in shift mode, with ``scan_en`` 1
and every other input idle. The ``hclk`` flops at the head of chain 0 and the
lockup latch behind them are therefore clocked as in the design. Each chain
gets its own pseudo-random stream (a 32-bit LFSR), and the testbench finds the
first edge after which 64 bits of the stream, taken with the chain's polarity,
appear at ``scan_out[k]``. A chain passes when that is exactly its traced
length. Registers start unknown, so nothing can match before the first bit
has crossed the chain.

Cell models are written from the kit's Liberty by Yosys (``read_liberty``)
into ``build/checks/models``. Its models leave out the integrated clock gates,
whose views are state tables, and the physical-only cells, so
``tests/cells/cell_models.v`` adds them. The macros use the project's models
in ``macros/``. The simulation has no delays.

Four-state reset check
----------------------

``tests/xcheck/xcheck_tb.sv`` runs the RTL in the simulator in four states for
about 770 ``core_clk`` cycles. ``core_rst_n`` is held for 20 cycles and
``hresetn`` for 8 ``hclk`` cycles, and the check starts at the fourth edge of
each reset, once the synchronous resets have reached the registers. Inputs
rest at idle values: every valid 0, ``host_cpl_ready`` and
``xport_push_tready`` 1, ``xport_idle`` 1, no queue credit returned,
``scan_en`` 0, and the AHB-Lite bus idle with ``ahb_hready`` following
``ahb_hreadyout``. Once the core ports open, the testbench reads ID, opens
connection 5 with 4 send credits, posts 8 buffers, passes a received header and
a SEND of 16 bytes with its body, completes the send and returns its queue
credit, and makes a byte-sized AHB-Lite read that gets an ERROR response.
Then ``hresetn`` alone is asserted for 4 cycles and ID is read in the first
cycle after it, and ``core_rst_n`` alone is asserted for 10 cycles and a POST
is sent once the core ports open again. The check runs on throughout.

.. list-table::
   :header-rows: 1

   * - control output
     - sampled on
   * - ``smb_req_ready``, ``stor_tready``, ``host_cpl_valid``
     - rising ``core_clk``
   * - ``xport_push_tvalid``, ``xport_push_tlast``
     - rising ``core_clk``
   * - ``xport_wr_valid`` (the work-request strobe), ``xport_wr_last``
     - rising ``core_clk``
   * - ``xport_cpl_ready``, ``xport_hdr_ready``
     - rising ``core_clk``
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - rising ``hclk``

The check passes when none of these is X or Z at any sampled edge, the traffic
has produced a work request, push beats and a host completion, and the
testbench has printed its verdict. Data outputs are not checked.

SLVT share
----------

``scripts/check_slvt.py`` counts the standard cells of a Verilog netlist or a
DEF by flavour (the suffix ``_R``, ``_L`` or ``_SL``). Macros, taps, fill and
decap cells are not counted. A cell of any other name is a failure. The
specification's limit is 32% SLVT.

Port-register skew
------------------

``scripts/check_skew.tcl`` reads the newest of the final, routed and
clock-tree DEFs with the functional constraints and propagated clocks. A
routed layout is timed on its own extracted wires, written and read back as
SPEF; a layout without wires, on parasitics estimated from the placement. On
the final layout of run 16 the estimates put ``xport_push_tready``'s registers
52.3 ps off the mean and the extracted wires 14.8 ps. It runs once with the slow
Liberty (SS) and once with the fast (FF). It first requires a built tree, in
which no register clock pin is on a clock port's own net. Without such a
database, ``make skew`` fails with ``no clock tree database``.

The port registers are those that an input reaches on a timed path (a path
with a finite slack) and those that drive a timed output. For each clock, the
mean of their clock arrivals is the insertion delay. For each port, the offset
of its first and of its last register from that mean must be within the
plan's limit (Peafowl-SMBD plan, Clocks and modes): 5% of the period or
30 ps, whichever is larger, which is 50 ps on ``core_clk`` and 100 ps on
``hclk``. The table of every port is written to
``build/checks/skew/port_skew_SS.txt`` and ``port_skew_FF.txt``.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - case
     - input
     - how the check fails
   * - ``equiv-case``
     - ``equiv_changed_id.patch`` changes the block identifier in a copy of
       the RTL
     - a difference at ``ahb_hrdata[0]``, found against the placed netlist in
       119 and 121 s in two runs
   * - ``flow-gates-case``
     - ``flow_gates_bad.def``, ``.sdc`` and ``_place.log``: a small L with
       two overlapping macros and one reaching into the notch, an unclocked
       register, two overlapping cells, open supply pins, a VDD strap that
       joins nothing, and a port named in the constraints and the log that the
       design lacks
     - every item but ``macros fixed``
   * - ``scan-sim-case``
     - ``scan_enable_open.sed`` ties SE of the first scan flop in a copy of
       the netlist to 0, which the trace along SI cannot see
     - the trace passes, and one chain never delivers its pattern
   * - ``xcheck-case``
     - ``xcheck_unreset.patch`` drops the reset value of ``ahb_hresp`` in a
       copy of the RTL
     - ``ahb_hresp`` is X in the first six ``hclk`` cycles checked
   * - ``slvt-case``
     - ``slvt_bad.v``, two SLVT cells of five
     - 40%
   * - ``skew-case``
     - ``skew_bad.def`` and ``.sdc``: one port register behind ten more
       buffers than the other two
     - offsets of 162.5 ps at SS and 80.3 ps at FF against 50 ps

First results
-------------

The figures below are from the first run of these checks, on the databases
then in the build folder. The placed block held 70,872 instances and 18,053
scan flops (synthesis of 52,387 cells). The final DEF came from the placement
before it, routed with a clock tree. These runs have no record in ``runs/``.

.. list-table::
   :header-rows: 1

   * - check
     - database
     - result
     - time
   * - ``equiv``
     - placed netlist
     - equal
     - 26 to 28 s for the proof, about 30 s in all
   * - ``flow-gates``
     - placed DEF
     - two misses, below
     - 8 s
   * - ``scan-sim``
     - placed netlist
     - 16 chains of 1,128 and 1,129 flops pass
     - 29 s
   * - ``scan-sim``
     - final netlist
     - 16 chains of 1,128 flops pass
     - 29 s
   * - ``xcheck``
     - RTL
     - no unknown control output in 774 ``core_clk`` and 386 ``hclk`` cycles
     - 1 s
   * - ``slvt``
     - synthesized, placed, final
     - 1.7%, 3.9%, 2.0%
     - 3 s
   * - ``skew``
     - final DEF
     - SS ``core_clk``: insertion 392.2 ps, worst offset 50.8 ps at
       ``xport_push_tready`` and ``xport_push_tdata[144]``; FF 45.3 ps;
       ``hclk`` under 10 ps at both corners
     - 14 s

The two misses of the flow gates are:

* ``core_rst_n`` has no input delay in either mode, so ``check_setup``
  reports it. Sign-off requires a clean ``check_setup`` too.
* 36,108 supply pins are on no net: those of all 18,053 scan flops and of the
  lockup latch. The flops replace the plain ones after the floorplan has
  connected the supplies, and placement does not connect them again.

An earlier placement had chains of 1,139 flops, whose odd length inverts the
pattern. All of them passed the scan shift, so the polarity from the trace was
seen to be taken into account.

Limits of these checks
----------------------

* The equivalence proof is one way and allows X of the RTL to take any value.
  Glitches, crossings and shift mode are not judged, and the final netlist is
  not yet proved, only the placed one.
* The flow gates run on the placed database only, at the slow corner, and
  judge the supply grid by its connectivity, not by its drop.
* The scan shift has no delays, so it shows the order and the polarity of the
  chains, not their hold margins. Capture is not simulated, and the
  integrated clock gates use the project's own model.
* The four-state check runs on the RTL only, with one short sequence of
  transfers. Each reset alone is applied once while no transfer is in flight.
  Resets in mid-traffic are left to the main testbench.
* The skew check uses parasitics estimated from the placement on a layout
  that is not routed yet. It reads "5% of the period or 30 ps" as whichever is larger, so it is
  looser than a reading of whichever is smaller (30 ps on both clocks). Port
  registers are found through the timing graph's fan-in and fan-out, so a
  scan port counts when its path is timed in the functional mode.
* The SLVT share leaves out physical-only cells. The final DEF holds over a
  million fill cells, which would otherwise dilute the share.
