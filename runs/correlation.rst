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
     - the trial routed by ``make trial`` at commit 5730ef5, in
       ``build/trial/final`` (netlist SHA-256
       ``f08fa516…``, top SPEF ``e136d4aa…``, the same file at each corner)
   * - views
     - ``make eco-views`` at commit 5730ef5 (release 1.1),
       ``build/peafowl_smbd_eco/views``
   * - models (manifest SHA-256)
     - SS ``50dc36ea…``, TT ``00bc87fb…``, FF ``9e7b5034…``, byte for byte
       those of release 1.0
   * - top constraint fragment
     - ``peafowl_smbd_top.sdc``, SHA-256 ``53473fa0…``

Release 1.1 changes the abstract (M9 left open) and adds the fragment. The
models, netlist and SPEF are those that the first comparison used. Every
hash is in ``build/correlation/inputs.sha256``. The commands were ``make
correlation``, ``make correlation-crossings``, ``make correlation-bad`` and
``make correlation-case``.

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
     - 1,304 and 1,954
     - 1,304 and 1,558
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
flat session also when the fragment is missing. With a fragment that sets
1.0 on the data arcs and 1.02 on late checks, 322 of 324 model data arcs and
193 of 396 model check arcs were reported off (``build/correlation/checks/``).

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
     - +267.0 ps, setup ``u_port0/core_rst_n``
     - -19.5 ps, hold ``u_port0/xport_hdr_data[14]``
     - 2
   * - TT
     - 2,154 and 2,152
     - 180 and 182
     - +201.1 ps, setup ``u_port0/core_rst_n``
     - -14.0 ps, hold ``u_port0/stor_tdata[69]``
     - 2
   * - FF
     - 2,154 and 2,152
     - 180 and 182
     - +163.8 ps, setup ``u_port0/core_rst_n``
     - -10.6 ps, hold ``u_port0/stor_tdata[69]``
     - 3

``make correlation`` fails on these seven paths:

.. code-block:: text

   FAIL  optimism SS setup u_port0/core_rst_n from p0_core_rst_n: model 1103.5 ps, flat 836.5 ps, +267.0 ps against 5 ps (arrival -165.7, required +101.3)
   FAIL  optimism SS setup u_port1/core_rst_n from p1_core_rst_n: model 941.3 ps, flat 675.9 ps, +265.4 ps against 5 ps (arrival -181.9, required +83.5)
   FAIL  optimism TT setup u_port0/core_rst_n from p0_core_rst_n: model 1095.3 ps, flat 894.2 ps, +201.1 ps against 5 ps (arrival -110.7, required +90.3)
   FAIL  optimism TT setup u_port1/core_rst_n from p1_core_rst_n: model 987.4 ps, flat 787.1 ps, +200.3 ps against 5 ps (arrival -120.5, required +79.8)
   FAIL  optimism FF hold u_port1/smb_req_data[76] from p1_smb_req_data[76]: model 31.7 ps, flat 26.6 ps, +5.1 ps against 5 ps (arrival -59.6, required -64.7)
   FAIL  optimism FF setup u_port0/core_rst_n from p0_core_rst_n: model 1087.3 ps, flat 923.5 ps, +163.8 ps against 5 ps (arrival -79.8, required +84.0)
   FAIL  optimism FF setup u_port1/core_rst_n from p1_core_rst_n: model 1009.1 ps, flat 845.6 ps, +163.5 ps against 5 ps (arrival -86.2, required +77.3)

Every output path now agrees within -2.5 and +2.4 ps at SS, -1.8 and +1.1 ps
at TT, and -1.1 and +1.4 ps at FF. On inputs, leaving out ``core_rst_n``,
the model is at most 4.8, 5.0 and 5.1 ps optimistic at SS, TT and FF, always
on the hold of ``u_port1/smb_req_data[76]``. The tables, logs, path reports
of the pins named here (``*.paths.rpt``) and ``correlation.txt`` are in
``build/correlation/``.

``core_rst_n``
~~~~~~~~~~~~~~

``core_rst_n`` reaches only the reset synchronizer ``u_core_reset``, whose
two DFFASRHQNx1 registers check its release with a recovery check. The block
bounds the path with ``set_max_delay 1000 -ignore_clock_latency -from
[get_ports core_rst_n]``, and ``trial/trial.sdc`` sets the same bound on each
top pin. In flat timing the bound ends at the recovery check of
``u_core_reset.rst_n$_DFF_PN0_/RESETN`` with no clock latency counted
(required time 1,012.9 ps at SS, for a recovery time of -12.9 ps). The model
writes the recovery check as a setup arc on ``core_rst_n`` (-114.15 ps at SS
at the trial's slews), and that arc already subtracts the block's clock
latency to the synchronizer. A bound at the top cannot take out latency
that an arc holds, so the model counts it as slack. The optimism is that
latency, 267.0 ps at SS (165.7 ps data path inside the block, -12.9 ps
recovery, -114.15 ps arc), 201 ps at TT and 164 ps at FF. Flat timing still
leaves 675.9 ps of slack at SS, so the trial has no reset miss, but a top
that relies on the model for this bound reads its slack 164 to 267 ps too
large.

The first comparison listed this pin as timed in the model only. That was a
fault of ``scripts/trial_timing.tcl``, whose search for a pin's fanout ends
walked on past ``RESETN``, which has arcs on to the register's output as
well as its recovery check, and so never asked for the path into the check.
A pin with a timing check now ends the search, which changed no other row of
the tables (``build/correlation/before_reset_ends/`` holds the run before).

The fix belongs to the views. A model cannot hold a bound that ignores clock
latency, so the fragment would have to bound the top's part of the path to
each copy's ``core_rst_n`` pin itself, with the budget less the block's own
reset path, and have the model's arc left out. This was not tried in release
1.1. The integration notes give the top's part of the bound from this flat
timing instead (847 ps at SS: 1,000 ps less the block's 165.7 ps path and
-12.9 ps recovery).

FF hold of ``u_port1/smb_req_data[76]``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's hold buffer ``hold3512`` (BUFx2) drives ``p1_smb_req_data[76]``
into the block, and in flat timing the net runs on for 13.9 ps inside it to
``u_port1/rebuffer8230/A``:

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
the model is therefore 5.1 ps later than flat timing, which it reads as hold
slack. A pin-based model cannot hold a net split at the block's edge. The
path is 0.1 ps beyond the bar at FF and within it at TT (+5.0 ps) and SS
(+4.8 ps).

Input pessimism
~~~~~~~~~~~~~~~

Input paths read up to 19.5 ps pessimistic, within the bar. For the worst,
the SS hold of ``u_port0/xport_hdr_data[14]`` from ``p0_launch_50/QN``, the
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
pessimism (-17.7 ps at SS). Timing the block without ``scan_en``'s case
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
   * - failures of ``make correlation``, three corners
     - 5,863
     - 7
   * - output paths, model minus flat
     - +10.4 to +35.3 ps (every one beyond the bar)
     - -2.5 to +2.4 ps
   * - setup through ``scan_in[0]``, both copies
     - +152.5 to +275.4 ps
     - untimed in both, cut by the fragment
   * - setup of ``core_rst_n``
     - timed in the model only
     - +163.5 to +267.0 ps
   * - FF hold of ``u_port1/smb_req_data[76]``
     - +5.1 ps
     - +5.1 ps
   * - worst input pessimism
     - -19.5 ps
     - -19.5 ps

The output paths were optimistic because the models' clock-to-output arcs
hold no derate, while ``trial/trial.sdc`` set the model cell's derate to
1.0. The fragment now derates those arcs as data arcs (0.95 and 1.05) and
leaves the checks at 1.0. The input side did not change, as the models and
the top's input paths are the same.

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
-7.0 ps there), and on nothing that the real comparison passes. The excerpt
in ``tests/cases/correlation_faster_arc_{model,flat}.csv`` was written again
with the new table columns, and ``make correlation-case`` fails on it
exactly as ``tests/cases/correlation_faster_arc.fails`` lists:

.. code-block:: text

   FAIL  optimism SS setup u_port0/xport_hdr_valid from p0_launch_0/QN: model 495.3 ps, flat 452.3 ps, +43.0 ps against 5 ps (arrival -344.6, required -301.6)
   FAIL  optimism SS setup u_port1/xport_hdr_valid from p1_launch_0/QN: model 496.8 ps, flat 453.7 ps, +43.0 ps against 5 ps (arrival -344.0, required -301.0)
   correlate: the bad case fails as listed

Run time and memory
-------------------

Each session ran on 2 threads, with at most four sessions at once.

.. list-table::
   :header-rows: 1

   * - session
     - wall time
     - peak memory
   * - model, one corner
     - 24 to 28 s
     - 0.40 GB
   * - flat, one corner
     - 478 to 488 s
     - 3.4 GB
   * - block alone, one corner (crossings)
     - 251 to 254 s
     - 1.8 GB
   * - ``make correlation``, three corners, three jobs
     - 9.1 min
     -
   * - ``make correlation-bad``
     - 29 s
     -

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
- The fixes for ``core_rst_n`` and for the split net of
  ``smb_req_data[76]`` were not tried.
