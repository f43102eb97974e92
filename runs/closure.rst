Closure
=======

The second sign-off left the static IR drop open (2.52% on VDD and 3.77% on
VSS against 2%), global routing handed 35 tracks of overflow to the detailed
router, and setup at SS had 3.0 ps to spare. Runs 12 to 16 took each of these
to its cause. Run 16 is ``make final`` at commit 7e62ced, and its DEF is
byte for byte that of run 15. Its whole sign-off passed.

IR drop
-------

``scripts/ir_layers.py`` reruns the solver on sign-off's layout and power and
reproduces its figures exactly (15.89 and 23.75 mV). Its budget of the worst
instance's drop, level by level from bump to pin, is in doc/floorplan.rst
(Power grid). In the second sign-off the drop built up at the two register
files on the south edge: 58% (VDD) and 43% (VSS) of it in the M8 mesh and its
vias, and for VSS another 35% between the nearest bumps and the macros,
because the VSS bump rows started 25 um further north than the VDD rows.

.. code-block:: text

   power_mw=121.091  macro_power_mw=98.975   (second sign-off)
   u_req_table.g_bank[0].u_bank.u_macro  fakeregfile_128x64  total 5.51 mW (+3 mW allowance)
   u_push_path.g_bank[0].u_bank.u_macro  fakeram7_64x256     total 2.90 mW (+3 mW allowance)

The macros drew 99.0 of 121.1 mW, because their Liberty charges 1.345 pJ on
every clock edge whether the macro is enabled or not. Three changes went into
run 12 together:

- a clock gate in every SRAM wrapper, enabled by the port's access (commit
  ef265fa; bench, coverage and mutants were run again and passed), with the
  layout hanging each gate on the register tree as a leaf driver;
- the M8 mesh at twice the density (6.25 um) and M8 and M9 straps at the
  kit's widest 2.0 um, because neither layer carries signals;
- both rails' bump rows 12.5 um from the south edge.

.. code-block:: text

   signoff run signoff/peafowl_smbd.toml --only power,ir (run 12)
   PASS  power  4 of 4 items passed, 819 s          figures: power_mw=76.847
   Worstcase IR drop: 7.56e-03 V   Percentage drop  : 1.20 %   (VDD)
   Worstcase IR drop: 7.99e-03 V   Percentage drop  : 1.27 %   (VSS)

The macros' Liberty power fell to between 0.16 and 0.73 mW each. The worst
drop now lies at standard cells, in the rails and M5 straps, and no longer at
a macro. The effects of the three changes were not measured one at a time.

Global-route overflow
---------------------

In run 11 global routing ended at 11 tracks, timing repair then added
buffers and incremental routing left 35 tracks (``GRT-1276``), which only
the detailed router cleared. The overflow lay in the staging channel between
the two columns of push banks (x 70 to 96 um, y 60 to 117 um), which carries
both columns' 256-bit write and read buses.

.. code-block:: text

   run 11, after repair (congestion_repair.rpt, first lines)
   Horizontal congestion  capacity:8 usage:9   bbox = (70.68, 92.91) - (71.25, 93.48)
   Vertical congestion    capacity:24 usage:26 bbox = (75.24, 66.12) - (75.81, 66.69)
   Vertical congestion    capacity:26 usage:27 bbox = (95.19, 65.55) - (95.76, 66.12)

Every net is now routed again after repair, the channel is 30 um wide (the
west strip gave up 6 um, which its port logic did not fill), and the global
router's reserve on M2, M3 and M7, where the last edges over lay, is lower.
The route stage stops before detailed routing if the global router's summary
shows any edge over capacity. That gate was seen to stop a session with the
M3 and M4 capacity cut to a tenth (12,777 edges). Placement in the
placer's routability mode was also tried, in a run stopped after placement:
its placement log equalled run 12's line for line, so it was taken out again.

.. list-table:: Edges over capacity
   :header-rows: 1

   * - run
     - change
     - first global route
     - after repair
     - before detailed route
   * - 11
     - none
     - 11
     - 35
     - 35
   * - 12
     - full route after repair
     - 4
     - 13
     - 6
   * - 13
     - staging channel 30 um
     - 6
     - 26
     - 3
   * - 14
     - reserve M2 0.4, M3 0.2, M7 0.1
     - 2
     - 23
     - 1
   * - 15, 16
     - reserve M3 0.15
     - 2
     - 11
     - 0

Setup margin
------------

The worst setup path of the second sign-off ran from ``core_open`` of the
credit unit to ``cmd_conn[4]`` of the register file, both on ``core_clk``,
with five hold buffers (HB2 and HB3, 359 ps) at the endpoint. They were
there for the ``hclk`` paths into the same D pin: shift mode clocks both
clocks in phase, the scan flops' D timing arcs stay live with ``scan_en``
high, and ``hclk``'s tree reached its registers about 190 ps before
``core_clk``'s. The ``hclk`` root now takes buffers until the two trees'
mean arrivals are within 15 ps (six BUFx4, 0.8 ps apart in run 13).

.. list-table:: Ten worst setup paths, func, SS, second sign-off (ps)
   :header-rows: 1

   * - slack
     - stages
     - cell
     - wire
     - path
   * - 3.0
     - 13
     - 879.4
     - 30.4
     - ``u_credit_unit.core_open`` to ``u_ahb_regs.cmd_conn[4]``
   * - 30.5 to 37.1
     - 9 to 11
     - 278.4 to 309.0
     - 12.7 to 18.9
     - ``stor_tvalid`` to nine registers of ``u_push_path.u_staging``
       (``main_beat`` and ``skid_beat``)

In shift mode the worst setup paths of the second sign-off were the reset
input into ``u_core_reset`` (905.8 ps) and the AHB address into
``ahb_hrdata`` (2,213.8 ps and up), against a 5 ns shift clock.

.. list-table:: Ten worst setup paths, func, SS, closing run (ps)
   :header-rows: 1

   * - slack
     - stages
     - cell
     - wire
     - path
   * - 26.7
     - 10
     - 302.8
     - 16.1
     - ``stor_tvalid`` to ``u_push_path.u_staging.main_beat[99]``
   * - 30.8 to 37.3
     - 9 to 11
     - 282.9 to 290.3
     - 15.0 to 20.0
     - ``stor_tvalid`` to nine more registers of ``u_push_path.u_staging``
       (``main_beat`` and ``skid_beat``)

The ``cmd_conn`` path has left the list. Every one of the ten now starts at
``stor_tvalid``, whose budget of the specification leaves 450 ps of the
period inside the block; its valid fans out through the staging skid buffer
to the beat registers, 9 to 11 cells with a few ps of wire each, so they are
bound by logic depth, not by detours. In shift mode the worst paths are the
reset input into ``u_core_reset`` (846.8 ps), the lockup latch into the
first ``core_clk`` flop of chain 0 (2,054.5 ps) and the AHB address into
``ahb_hrdata`` (2,341.8 ps and up). ``scripts/worst_paths.py`` wrote both
lists from sign-off's layout and SS parasitics, one endpoint a path; its
stage counts include the launching register.

Closing run
-----------

``signoff run signoff/peafowl_smbd.toml -j 8 --record`` on the layout of
run 16 (49 minutes), which wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed       (VDD 1.34%, VSS 1.37%, 8.65 mV)
   PASS  routing      5 of 5 items passed
   PASS  clocks       16 of 16 items passed     (slew 32.3 ps, port skew 13.4 ps)
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed       (28 of 30, 18 of 20)
   SIGNOFF PASS peafowl_smbd: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - second sign-off (run 11)
     - closing run (run 16)
   * - setup slack, func SS
     - +3.0 ps
     - +26.7 ps
   * - setup slack, shift SS
     - +905.8 ps
     - +846.8 ps
   * - hold slack, worst (FF)
     - +8.3 ps
     - +13.3 ps
   * - IR drop VDD, VSS
     - 2.52%, 3.77%
     - 1.34%, 1.37%
   * - power (workload), of it in the macros
     - 121.1 mW, 99.0 mW
     - 76.8 mW, 55.0 mW
   * - clock slew, port skew, latency
     - 24.2 ps, 14.4 ps, 274 ps
     - 32.3 ps, 13.4 ps, 298 ps
   * - global-route overflow before detailed routing
     - 35 tracks
     - 0
   * - DRC, router markers, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - synthesized cells, cell area
     - 52,371, 11,750 um2
     - 52,365, 11,734 um2

The own checks on the final layout (``make checks check`` with the final
netlist and DEF, as ``make signoff`` runs them) passed: equivalence, flow
gates in both modes, the scan shift through all 16 chains, the four-state
check, the SLVT share (2.3% of the final cells), port skew (14.8 ps at SS)
and the floorplan check. The port-skew check first failed there (52.3 ps on
placement estimates) and was changed to time a routed layout on its
extracted wires.
