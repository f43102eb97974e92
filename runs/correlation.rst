Timing models against flat timing
=================================

The timing models of Peafowl-SMBD are held to the bar of the integration
notes (Peafowl-SMBD integration notes, Accuracy of the timing models). On
every path that crosses a copy's edge in the trial top level, setup and hold,
at SS, TT and FF, the model's slack may be at most 5 ps above the slack of
flat timing and at most 20 ps below it. ``make correlation`` times
``peafowl_nic_trial`` twice at each corner in OpenSTA, once with ``u_port0``
and ``u_port1`` read as the corner's timing model and once flat, as the
block's netlist with its SPEF under each instance (``read_spef -path``). Both
timings read the top's own extracted nets and ``trial/trial.sdc``, which
sources the views' ``peafowl_smbd_top.sdc``. For each of the 2,334 signal
pins of the two copies the worst setup and the worst hold path through the
pin is kept, and ``scripts/correlate.py`` compares the two tables path by
path, matching an input by its top-side start point and an output by its
top-side end point.

Inputs
------

.. list-table::
   :header-rows: 1

   * - input
     - version
   * - trial top level
     - the trial routed by ``make trial`` at commit 9888aa4 with the trial
       and view scripts of commit 586185c, in ``build/trial/final`` (netlist SHA-256
       ``2d9ab0c2…``, top SPEF ``9844ee75…`` at SS and ``77b56961…`` at TT
       and FF)
   * - views
     - ``make eco-views`` in the same tree,
       ``build/peafowl_smbd_eco/views``
   * - models (manifest SHA-256)
     - SS ``50dc36ea…``, TT ``00bc87fb…``, FF ``9e7b5034…``, byte for byte
       those of release 1.0 and 1.1
   * - top constraint fragment
     - ``peafowl_smbd_top.sdc``, SHA-256 ``643b00e5…``

This comparison adds the bound on ``core_rst_n`` to the fragment and counts
the trial's port budgets from the neighbours' latency (runs/trial.rst, Port
budgets), so the trial is routed again. The SS SPEF differs from the TT and
FF files on two nets (``p1_ahb_hwdata[2]`` and ``[3]``) in how the same total
capacitance is split into segments and coupling; in release 1.1's trial the
three files were the same. Every hash is in
``build/correlation/inputs.sha256``. The commands were ``make eco-views``,
``make trial``, ``make correlation``, ``make correlation-bad`` and ``make
correlation-case``, with ``THREADS=4`` and ``CORRELATION_THREADS=4``. ``make
correlation-crossings`` was not run again, because it times the block alone
from its views and the block's functional constraints, none of which
changed.

Derates and constraints as read
-------------------------------

Every sixth pin's two paths are read arc by arc, and each increment must be
the arc's own delay times the derate of its class. Each check's margin must
equal its check arc.

.. list-table::
   :header-rows: 1

   * - class
     - late
     - early
     - read at SS, model
     - read at SS, flat
   * - top cells, top nets
     - 1.05
     - 0.95
     - 928 and 1,578
     - 928 and 1,182
   * - block cells, block nets
     - 1.05
     - 0.95
     -
     - 3,103 and 3,175
   * - model clock-to-output arcs
     - 1.05
     - 0.95
     - 324
     -
   * - check arcs (model, block, top)
     - 1.0
     - 1.0
     - 396 model, 266 top
     - 396 block, 266 top

None was off at any corner. The model's clock tree path arcs are no edges of
OpenSTA's timing graph. Both copies together hold 1,948 clock-to-output, 1,182
setup, 1,180 hold, 4 period and 4 width arcs, and no other kind, so no model
arc is ever timed as a clock arc and the fragment's clock derate of 1.0 acts
on nothing. A session fails when ``TRIAL_VIEWS`` is unset, and a model or
flat session also when the fragment is missing. In release 1.1's comparison,
a fragment that set 1.0 on the data arcs and 1.02 on late checks had 322 of
324 model data arcs and 193 of 396 model check arcs reported off; that was
not repeated here.

Results
-------

.. list-table::
   :header-rows: 1

   * - corner
     - paths compared (setup, hold)
     - untimed in both
     - worst optimism
     - worst pessimism
     - beyond the bar
   * - SS
     - 2,154 and 2,152
     - 180 and 182
     - +3.7 ps, hold ``u_port1/smb_req_data[76]``
     - -19.5 ps, hold ``u_port1/xport_hdr_data[14]``
     - 0
   * - TT
     - 2,154 and 2,152
     - 180 and 182
     - +4.1 ps, hold ``u_port1/smb_req_data[76]``
     - -13.9 ps, hold ``u_port1/stor_tdata[69]``
     - 0
   * - FF
     - 2,154 and 2,152
     - 180 and 182
     - +3.6 ps, hold ``u_port1/smb_req_data[76]``
     - -10.5 ps, hold ``u_port0/stor_tdata[69]``
     - 0

``make correlation`` passes:

.. code-block:: text

   SS: worst optimism +3.7 ps, hold u_port1/smb_req_data[76] from p1_smb_req_data[76]
   SS: worst pessimism -19.5 ps, hold u_port1/xport_hdr_data[14] from p1_launch_50/QN
   TT: worst optimism +4.1 ps, hold u_port1/smb_req_data[76] from p1_smb_req_data[76]
   TT: worst pessimism -13.9 ps, hold u_port1/stor_tdata[69] from p1_stor_tdata[69]
   FF: worst optimism +3.6 ps, hold u_port1/smb_req_data[76] from p1_smb_req_data[76]
   FF: worst pessimism -10.5 ps, hold u_port0/stor_tdata[69] from p0_stor_tdata[69]
   correlate: every boundary path within +5 and -20 ps

Every output path agrees within -2.2 and +0.8 ps at SS, -1.7 and +1.0 ps at
TT, and -1.2 and +1.5 ps at FF. The new port budgets count from the same
buffer output in both timings, whose arrival the two agree on. The tables,
logs, path reports of the pins named here (``*.paths.rpt``) and
``correlation.txt`` are in ``build/correlation/``.

``core_rst_n``
~~~~~~~~~~~~~~

``core_rst_n`` reaches only the reset synchronizer ``u_core_reset``, whose
two DFFASRHQNx1 registers check its release with a recovery check. The block
bounds the path with ``set_max_delay 1000 -ignore_clock_latency -from
[get_ports core_rst_n]``. In flat timing the bound ends at the recovery check
of ``u_core_reset.rst_n$_DFF_PN0_/RESETN`` with no clock latency counted
(required time 1,012.9 ps at SS, for a recovery time of -12.9 ps). The model
writes the recovery check as a setup arc on ``core_rst_n`` (-114.15 ps at SS
at the trial's slews), and that arc already subtracts the block's clock
latency to the synchronizer. A bound at the top cannot take out latency that
an arc holds, so in release 1.1, with ``trial/trial.sdc`` repeating the
block's bound from each top pin, the model counted that latency as slack:
+267.0 ps at SS, +201.1 ps at TT and +163.8 ps at FF.

The fix is in the views. For each corner ``make views`` times the block's
reset path on its own netlist and parasitics with the functional constraints,
at rising slews of 0 to 320 ps at the port, and writes what the block's path
and recovery time leave of the 1.0 ns (``flow/views_reset.tcl``,
``reports/reset_budget_*.txt``: 857.4 ps at SS for a sharp edge, 842.3 ps at
40 ps). ``peafowl_smbd_top.sdc`` carries these tables and, for each model,
bounds the rising path to its ``core_rst_n`` pin by the budget at the slew
that the top's timing gives the pin, plus the model's own setup arc at the
pin's slews, so that the arc cancels. The top's own part of the path is then
held to what the block leaves, with no latency counted. ``trial/trial.sdc``
now states its whole-path bound through each copy's pin (``-through``),
which ranks below the fragment's bound to the pin and still times the flat
path to the synchronizer.

.. code-block:: text

   model         27.96    0.00   10.65 ^ u_port0/core_rst_n (peafowl_smbd)
                        732.47  732.47   max_delay
                        114.15  846.62   library setup time
                                835.97   slack (MET)
   flat          49.15    2.81  176.36 ^ u_port0/u_core_reset.rst_n$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_SL)
                       1000.00 1000.00   max_delay
                         12.87 1012.87   library recovery time
                                836.51   slack (MET)

.. list-table::
   :header-rows: 1

   * - corner
     - ``u_port0`` model, flat (ps)
     - ``u_port1`` model, flat (ps)
     - model minus flat (ps)
   * - SS
     - 835.97, 836.51
     - 694.75, 695.15
     - -0.54, -0.40
   * - TT
     - 893.73, 894.20
     - 797.51, 797.81
     - -0.48, -0.29
   * - FF
     - 923.01, 923.47
     - 851.91, 852.11
     - -0.46, -0.20

At SS the rising slew at the pin is 28.0 ps on ``u_port0``, driven by the
top's port, and 66.8 ps on ``u_port1``, behind two buffers, and the block's
path in flat timing is 165.7 and 177.7 ps. The budgets at the two slews are
846.6 and 834.7 ps, so one budget for both, taken at the sharper slew, would
have left ``u_port1`` 11.9 ps optimistic. ``scripts/trial_timing.tcl`` is
unchanged: the fragment's bound ends at the model's check, as before.

The first comparison listed this pin as timed in the model only. That was a
fault of ``scripts/trial_timing.tcl``, whose search for a pin's fanout ends
walked on past ``RESETN``, which has arcs on to the register's output as
well as its recovery check, and so never asked for the path into the check.
A pin with a timing check now ends the search, which changed no other row of
the tables.

FF hold of ``u_port1/smb_req_data[76]``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.1's trial the top's hold buffer ``hold3512`` (BUFx2) drove
``p1_smb_req_data[76]`` into the block, and in flat timing the net runs on
for 13.9 ps inside it to ``u_port1/rebuffer8230/A``:

.. code-block:: text

   flat   1   17.07   52.51   24.12  376.48 v hold3512/Y (BUFx2_ASAP7_75t_R)
                      66.76   13.92  390.40 v u_port1/rebuffer8230/A (BUFx2_ASAP7_75t_L)
   model  1   17.07   48.46   30.75  383.11 v hold3512/Y (BUFx2_ASAP7_75t_R)
                      48.63    1.59  384.70 v u_port1/smb_req_data[76] (peafowl_smbd)

Both timings load the buffer with the same 17.1 fF. In flat timing the net's
resistance shields part of it, so the buffer takes 24.12 ps and the wire
13.92 ps to the first cell inside. The model sees the whole load at its pin,
so the buffer takes 30.75 ps and the wire 1.59 ps, and the arc adds the inner
wire as driven from the pin. From the buffer's input to the register's D pin
the model was therefore 5.1 ps later than flat timing, which it read as hold
slack, 0.1 ps beyond the bar at FF.

In the trial routed again the pin needs no hold buffer, and the top's input
port (``set_driving_cell`` BUFx4) drives it straight:

.. code-block:: text

   model  1   17.44   29.74   13.30  395.29 v p1_smb_req_data[76] (in)
                      30.22    0.00  395.29 v u_port1/smb_req_data[76] (peafowl_smbd)
   flat   1   17.44   32.46   20.07  402.04 v p1_smb_req_data[76] (in)
                      52.95    0.00  402.04 v u_port1/rebuffer8230/A (BUFx2_ASAP7_75t_L)

The error is the same in kind and now 3.6 ps at FF, 4.1 ps at TT and 3.7 ps
at SS, inside the bar only because the driver is stronger. ``smb_req_data[44]``
and ``[30]`` read up to 3.7 and 3.4 ps optimistic on hold; their paths were
not read. The pin was not fixed. A
pin-based model cannot hold a net split at the block's edge, so the fix is in
the block's layout: a buffer at the pin, as its other inputs have, so that
the net that a top drives ends at the edge. That is a change to the routed
block and its sign-off, and was not made. Until then a top that drives these
pins with a cell weaker than the trial's BUFx4 reads their hold up to some
5 ps optimistic.

Input pessimism
~~~~~~~~~~~~~~~

Input paths read up to 19.5 ps pessimistic, within the bar, in this
comparison as in release 1.1's, from which the analysis below is. For the
worst, the SS hold of ``u_port0/xport_hdr_data[14]`` from ``p0_launch_50/QN``
(-19.5 ps on both copies here), the
model's falling hold arc is 174.98 ps at the pin's slews (21.3 ps on
``core_clk``, 63.6 ps on the data pin). Flat timing amounts to 155.5 ps
there, as 302.6 ps of late clock latency inside the block, less 152.5 ps of
early data path, plus 5.37 ps hold time at
``u_credit_unit.header_head[14]``. The block timed alone in OpenSTA from the
same netlist, SPEF and model constraints gives 168.48 ps at the table's
first index (both slews 0), where the table holds 187.94 ps, and 151.49 ps at
the slews of the first comparison's path (78.9 ps on the data pin), where
the table holds 170.95 ps (``checks/hold_arc_block_alone.log``). The error is
therefore a constant 19.5 ps in the table itself. It is not the slew
indexing, not a derate of the top (the check arcs read 1.0), and not clock
reconvergence, since the path is launched at the top and both timings give
the same credit for the common trunk (4.23 ps).

The tables of twelve pins were compared with the block alone at their first
index (``checks/model_arcs_compare.txt``). All four tables of ``xport_idle``,
``smb_req_data[76]`` and the four ``hclk`` pins agree within 0.9 ps. The
falling hold tables of ``xport_hdr_data[14]``, ``xport_hdr_data[13]``,
``stor_tdata[69]`` and ``smb_req_data[12]`` read 15.8 to 20.0 ps high and
their rising setup tables 6.8 to 14.3 ps high, while their other two tables
agree within 0.5 ps. ``xport_hdr_valid``'s setup tables read 5.3 and 7.8 ps
high and ``smb_req_valid``'s rising hold table 5.4 ps high. The setup error of
``xport_hdr_valid`` shows in the bad case below (-7.0 ps in the real
comparison), and that of ``smb_req_data[12]`` gives the worst setup
pessimism (-17.7 ps at SS in release 1.1's comparison, -17.4 ps here). Timing the block without ``scan_en``'s case
analysis changes none of these values. The cause lies in the router's model
writer and was not found. OpenSTA's own ``write_timing_model`` on the block
alone writes the arcs without derates (147.37 ps for the same falling hold
arc, which is 168.48 ps with 5% taken off the clock and data paths), so it
cannot stand in for it as it is.

Before and after
----------------

The first comparison timed the trial routed by ``make trial`` from the
working tree of 2026-12-22 02:13 UTC on release 1.0's views, with the model
cell's derate set to 1.0 by ``trial/trial.sdc`` and no top fragment
(``build/correlation/round1/``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0's views
     - release 1.1's views
     - with the reset bound and the new port budgets
   * - failures of ``make correlation``, three corners
     - 5,863
     - 7
     - 0
   * - output paths, model minus flat
     - +10.4 to +35.3 ps (every one beyond the bar)
     - -2.5 to +2.4 ps
     - -2.2 to +1.5 ps
   * - setup through ``scan_in[0]``, both copies
     - +152.5 to +275.4 ps
     - untimed in both, cut by the fragment
     - untimed in both, cut by the fragment
   * - setup of ``core_rst_n``
     - timed in the model only
     - +163.5 to +267.0 ps
     - -0.54 to -0.20 ps
   * - FF hold of ``u_port1/smb_req_data[76]``
     - +5.1 ps
     - +5.1 ps
     - +3.6 ps, with a stronger driver
   * - worst input pessimism
     - -19.5 ps
     - -19.5 ps
     - -19.5 ps

The output paths were optimistic because the models' clock-to-output arcs
hold no derate, while ``trial/trial.sdc`` set the model cell's derate to
1.0. The fragment now derates those arcs as data arcs (0.95 and 1.05) and
leaves the checks at 1.0. From release 1.0's views to release 1.1's the
input side did not change, as the models and the top's input paths were the
same. The last column is a new routing of the trial, so its top paths
differ from the first two.

Exceptions with a ``-to``
-------------------------

The model writer leaves out the exceptions that name a ``-to``, which in the
functional constraints are the bounds between ``core_clk`` and ``hclk`` and
their hold exclusions. ``make correlation-crossings`` times the block alone
at each corner with those four lines taken out of a run-time copy of its
functional constraints (exactly four lines, or the rule fails), and lists
every port path whose launch and capture clocks differ. An input is
searched once for each capture clock and an output once from each launch
clock. At SS, TT and FF the list holds ``scan_in[0]`` alone, into the scan
input of ``u_ahb_regs.held_select[1]``, the first flop of chain 0 on
``hclk``:

.. code-block:: text

   setup,scan_in[0],input,scan_in[0],u_ahb_regs.held_select[1]$_SDFFE_PP0P_/SI,core_clk,hclk,check,315.365,...
   hold,scan_in[0],input,scan_in[0],u_ahb_regs.held_select[1]$_SDFFE_PP0P_/SI,core_clk,hclk,check,86.439,...

Each of the 487 timed outputs has one launch clock only.
``core_rst_n`` has no launch clock and is left out of the list. The fragment
cuts ``scan_in[0]`` from ``core_clk`` to ``hclk`` at each instance, and both
timings now report its setup as cut by an exception and leave it untimed:

.. code-block:: text

   trial_timing: setup path cut by an exception through u_port0/scan_in[0] from p0_scan_in[0] (core_clk) to u_port0/u_ahb_regs.held_select[1]$_SDFFE_PP0P_/SI

No other boundary path depends on the left-out exceptions. The list keeps
the worst path of each pair of clocks through a pin, so it names every pin
that a crossing passes, though not every path behind that pin.

Bad case
--------

``make correlation-bad`` lowers every value of ``xport_hdr_valid``'s setup
tables in a copy of the SS model by 50 ps (16 table lines) and times it as
the real model. Its comparison fails on exactly the setup of
``xport_hdr_valid`` on both copies, by +43.0 ps each (the real model reads
-7.0 ps there), and on nothing that the real comparison passes:

.. code-block:: text

   FAIL  optimism SS setup u_port0/xport_hdr_valid from p0_launch_0/QN: model 490.5 ps, flat 447.5 ps, +43.0 ps against 5 ps (arrival -343.8, required -300.7)
   FAIL  optimism SS setup u_port1/xport_hdr_valid from p1_launch_0/QN: model 495.8 ps, flat 452.8 ps, +43.0 ps against 5 ps (arrival -343.9, required -300.9)

The rule also writes the excerpt in
``tests/cases/correlation_faster_arc_{model,flat}.csv`` again, whose rows of
``ahb_*``, ``smb_req_valid`` and ``stor_tvalid`` now differ by the new port
budgets. The committed excerpt, from release 1.1's tables, was kept, and
``make correlation-case`` fails on it exactly as
``tests/cases/correlation_faster_arc.fails`` lists (``correlate: the bad
case fails as listed``).

Run time and memory
-------------------

Each session ran on 4 threads, one at a time. The block-alone sessions are
from release 1.1's comparison, on 2 threads with at most four sessions at
once.

.. list-table::
   :header-rows: 1

   * - session
     - wall time
     - peak memory
   * - model, one corner
     - 12 to 13 s
     - 0.39 GB
   * - flat, one corner
     - 183 to 211 s
     - 3.4 GB
   * - block alone, one corner (crossings)
     - 251 to 254 s
     - 1.8 GB
   * - ``make correlation``, three corners, one job
     - 10.6 min
     -
   * - ``make correlation-bad``
     - 12 s
     -

On release 1.2's views
----------------------

``make correlation`` on the trial routed from the metal-only change's views
of release 1.2 (runs/trial.rst, On release 1.2's views) compared the same
2,154 setup and 2,152 hold boundary paths at each corner and found every one
within the bar:

.. code-block:: text

   SS: worst optimism +4.4 ps, hold u_port0/smb_req_data[11] from p0_smb_req_data[11]
   SS: worst pessimism -19.8 ps, hold u_port0/xport_hdr_data[32] from p0_launch_32/QN
   TT: worst optimism +4.4 ps, hold u_port1/smb_req_data[11] from p1_smb_req_data[11]
   TT: worst pessimism -13.9 ps, hold u_port0/xport_hdr_data[32] from p0_launch_32/QN
   FF: worst optimism +3.9 ps, hold u_port1/smb_req_data[11] from p1_smb_req_data[11]
   FF: worst pessimism -10.4 ps, hold u_port0/xport_hdr_data[32] from p0_launch_32/QN
   correlate: every boundary path within +5 and -20 ps

The worst optimism has moved from ``smb_req_data[76]`` to
``smb_req_data[11]``, another west input whose net runs on inside the block
past its pin; it stays 0.6 ps inside the bar, and no buffer was added at
those pins.

Not checked
-----------

- The fragment's clock derate of 1.0 on the model cell could not be
  observed. No model arc is a clock arc in OpenSTA, and its clock latency
  report takes the clock tree path arcs without any derate (the reported
  internal latency did not change with 1.10 and 0.90 set on the model cell).
- The cause of the model writer's errors in the falling hold and rising
  setup tables was not found, and only twelve pins' tables were compared
  with the block alone, at SS.
- Only the worst setup and hold path through each pin is compared. A second
  path through the same pin with a larger error is not seen.
- A setup path is taken as cut by an exception when it runs from a clocked
  start to an end with a setup check and is still unconstrained. The
  exception itself is not named.
- Shift mode has no models and was not compared. The SS and FF models rest
  on the SRAMs' typical view, as the flat timing does.
- The split net of ``smb_req_data[76]`` was not fixed; it needs a buffer at
  the pin in the block's layout. ``smb_req_data[44]`` and ``[30]`` come
  within 1.4 and 1.6 ps of the bar, and their paths were not read.
- The reset budget was checked on this trial's two pins only, at slews of
  28 and 67 ps at SS, and the budget tables were not compared with a
  second way of timing the block's reset path.
- ``make correlation-crossings`` was not run again (Inputs, above).
