# Peafowl-SMBD

Peafowl-SMBD is the server side of SMB Direct over RoCEv2 for one 200 Gb/s
port of a file-storage NIC. It keeps the send and receive credits of 512
connections, turns each SMB2 READ into RDMA writes pushed from on-block
staging followed by a send-with-invalidate response, and turns each SMB2
WRITE into RDMA reads whose completion releases the request to the host. It is
one flat ASAP7 block of 52,365 synthesized cells and 16 SRAM macros at
1.0 GHz, in an L-shaped outline whose north-east notch holds the RDMA
transport engine.

![routed block](runs/routed.png)

The picture is the routed layout of release 1.2's base, drawn by
`scripts/picture.py` with the supply and signal wires left out: the macros by
instance name, the cells coloured by unit, the pins by edge, and each spare
cell as a square, black while free and red once a change has joined it.
`runs/eco_routed.png` is the late change's layout, `runs/metal_routed.png`
the metal-only change's, and `runs/trial_routed.png` the trial top level with
two copies of the block (below).

**Status: release 1.2, signed off.** Release 1.2 gives the base a spare-cell
array of 108 groups and 1,329 cells over the whole core (doc/floorplan.rst,
Spare cells), re-applies the late change of the credit rule to it, and then
makes a metal-only change on the late change's routed layout: STATUS[2]
reports an OPEN that the credit unit refused (doc/interface.rst, Registers).
That change took 30 spare gates and a spare `hclk` flip-flop and changed no
cell, fill or tap (runs/metal.rst). Each database gave SIGNOFF PASS in its
closing run (`signoff run ... -j 8 --record`): the base on the layout that
`make final` builds from commit 6f8251a (runs/spare_array.rst), the late
change on the layout that `make eco` makes from it (runs/eco.rst), and the
metal-only change, under `signoff/peafowl_smbd_metal.toml` with `base_layers`
and `clock_tree` frozen, on the layout that `make metal` makes from the late
change's (runs/metal.rst). The project's own checks passed on all three
layouts, 0 failed each. The rebuilt views correlate with flat timing with no
path beyond the bar, and the trial top level meets setup and hold at SS, TT
and FF on the metal-only change's views, which are the set to take
(doc/integration.rst, Hand-off views). Two builds of one commit now write the
same GDS byte for byte (runs/gds_repeat.rst).

The release check was `make signoff SIGNOFF_FLAGS=--release`, run once as
one command on a fresh clone of commit 4c92c0d with an empty `build/`: it
rebuilt every stage, wrote the three sets of views, and the three
configurations' release runs gave SIGNOFF PASS (base 29 passed, late change
30, metal-only change 30), each holding its figures to `runs/signoff.csv`,
with the own checks 0 failed on every layout, in 97 minutes
(`runs/release.rst`). Its final DEFs and GDS files are byte for byte those
of the closing runs. The clone lay away from the lock, so its lock check ran
separately on a clone beside it and passed for all three. Release 1.2 is the
commit that carries this README; since commit 4c92c0d only documents have
changed.

## Targets

Figures are from the closing runs. Timing through the SRAMs rests on their
typical-only Liberty views with a 10% derate, and power and IR drop on their
Liberty power plus 3 mW each, so those figures are estimates.

| target | limit | base | late change | metal-only change |
|---|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV, func | 0 ps | +41.0 ps | +38.9 ps | +38.7 ps |
| setup, shift at 5.0 ns | 0 ps | +892.1 ps | +861.9 ps | +860.6 ps |
| hold, SS, TT and FF, both modes | 0 ps | +13.6 ps (FF) | +12.7 ps (FF) | +12.7 ps (FF) |
| uncertainty, port budgets, derates | as specified | sdc, constrained, exceptions pass | pass | pass |
| clock slew at typical | 60 ps | 24.2 ps | 24.2 ps | 24.2 ps |
| port-register skew from the mean, func SS (doc/plan.rst, Clocks and modes) | 50 ps `core_clk`, 100 ps `hclk` | 28.9 ps, 2.4 ps | 28.8 ps, 2.6 ps | 28.8 ps, 2.6 ps |
| static IR drop per rail, 3 mW per SRAM | 2% | 0.97% VDD, 1.17% VSS | 1.01% VDD, 1.17% VSS | 1.01% VDD, 1.17% VSS |
| power on the sustained workload | none | 77.3 mW, 55.0 mW in the macros | 77.35 mW | 77.35 mW |
| outline (die area as sign-off reads it) | 79,477 um2 | 79,477 um2 | 79,477 um2, outline, pins and pin order frozen | the same, with base layers and clock tree frozen too |
| SLVT share of cells | 32% | 2.4% (final DEF) | 3.3% (final DEF) | 3.3% (final DEF) |
| scan chains | 16, balanced | 16 chains of 1,128 to 1,129 flops | the same chains | the same chains |
| starting utilization over the L | 53% | 52.8% | not changed | not changed |
| spare array | 1.5% to 2% of the placed cells, every region within reach | 1,329 cells (1.83%), reach 22.17 um of 23.49, flops 37.77 of 39.15 | every group free, the same reach | 30 gates and 1 flip-flop used (below) |
| signal layers | M1 to M7 | routing check passes | passes | passes |
| global-route overflow before detailed routing | 0 | 0 | incremental route | incremental route |
| DRC, LVS, router | no marker | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 |
| READ payload on `xport_push_*` | 200 Gb/s | 239.8 Gb/s | 239.8 Gb/s | 239.8 Gb/s |
| grant to first work request | 12 cycles | 11 cycles | 11 cycles | 11 cycles |
| bench, coverage, mutants, gate level | all runs; 90%; 26 of 30 and 14 of 20 | 12 of 12; 99.6% lines, 99.0% branches; 28 and 18 | 12 of 12; 99.6%, 99.0%; 28 and 18 | 12 of 12 (with the refused-OPEN case); 99.6%; 28 and 18 |
| size (synthesized cells) | about 50,000 (ceiling 100,000) | 52,365 | 52,567 | 52,427 |
| placed instances changed | under 2% (late change); none (metal-only) | | 1.39% (905 added, 94 removed, 15 resized, 11 moved) | 0 added, removed, resized or moved; 104 nets rerouted |

Every figure is from the closing sign-off run of its column, except the SLVT
share, scan chains, utilization and the spare array, which come from the own
checks (`make checks check check-final`, `make check-eco-final`) on the same
layouts, and the payload and grant figures, which come from the bench's
workload and grant_latency runs inside those sign-off runs.

The metal-only change took these spares, each the nearest free one of its
kind: in group 018 two NAND2, two NOR2, two INV, an OAI21 and the `hclk`
flip-flop `spare_g018_dffh_1` (its clock pin left on `clknet_leaf_19_hclk`);
in group 030 two INV, two NOR2, a NAND2, an AO22 and an OAI21; in group 107
two INV, a NAND2 and a NOR2; in group 106 a NAND2, an OAI21, an INV and a
NOR2; in group 023 an INV and two NAND2; in group 004 a NAND2 and a NOR2; a NAND2
in group 035, a NOR2 in group 052, and one NOR2 of the cluster beside the
credit check. Free afterwards: group 004 13 of 15, 018 7 of 15, 023 8 of
11, 030 8 of 15, 035 10 of 11, 052 8 of 9, 106 7 of 11, 107 7 of 11, the
cluster 9 of 29; the other 99 groups are untouched.

At 16 read slots, the bottom of the read-slot range (`runs/read_slots.rst`),
the WRITE side moves 78.7 Gb/s in the workload run (`pull_gbps`), about half
of what 32 slots would give. Sign-off reads the polygon die as its bounding
box, so its `utilisation_pct` (43.5%) and `die_area_um2` (79,477) include
the notch; the L's own figures are in `runs/rtl_freeze.rst`.

## Open items

Nothing fails under sign-off, and `signoff/pending` is empty. These are
left, each with its reason:

- The pull side (RDMA reads for SMB2 WRITE) moves 78.7 Gb/s at 16 read slots;
  200 Gb/s would take 32 slots and about 59,000 cells. The specification's
  owner decides whether the pull side must reach it.
- Sign-off reads the polygon die as its bounding box; the LEF abstract gives
  the bounding box as its size, and the notch is free on every layer
  (doc/integration.rst, Hand-off views).
- Four mutants survive, 28 of 30 and 18 of 20 caught (doc/verification.rst):
  11 and 15 change no output by the arguments given there (15 only without
  delays), 95 only delays a WRITE or POST behind held storage items, on which
  the interface manual sets no bound, and 106 is argued unobservable because
  the segment queue never fills (a probe's finding, not a proof).
- The grant budget of 12 cycles has no margin when headers arrive back to
  back: a probe with 3, 5 and 7 headers ahead reached exactly 12 cycles; the
  bench checks the case of 4 ahead.
- A gate taken from the nearest spare group costs up to 76.8 ps at SS, more
  than the worst setup slack of the credit unit (36.9 ps), the push path,
  the descriptor unit and request ingress, so a metal-only change on their
  tightest paths needs a spare flip-flop to re-time, which adds a cycle
  (doc/floorplan.rst, Spare cells). Spare flip-flops are off the scan chains,
  so a change that uses one adds an untested register.
- The metal-only mode has not mapped a constant (a group's tie cells) or a
  new `core_clk` register, nor retried a router failure (DRT-1231), because
  this change needed none of them. The late mode's branches for output
  ports, tie cells and removed registers are still unexercised.
- The refused-OPEN bench does not drive a core reset cycle by cycle after the
  core has answered a CONN_CMD (design review M4), and cannot tell a
  refusal seen in entry bit 66 alone from one in bit 65, because the RTL
  never sets 66 without 65.
- The timing models rest on typical-only SRAM views, and the three SPEF
  files hold nearly the same parasitics, because the kit has one set of
  extraction rules. Some `core_clk` input tables of the models read up to
  20 ps pessimistic for a reason in the model writer that was not found. The
  worst optimism, 4.4 ps on the hold of `smb_req_data[11]`, is 0.6 ps inside
  the bar; a buffer at such pins in the block's layout would end their nets
  at the edge, and none was added.
- A top built with OpenROAD's placer reads the block as its bounding box; it
  must cut the abstract's SIZE to the L's west part in its own copy and
  remove its rows under the rest of the L (doc/integration.rst, Layout and
  abstract). No GDS of a top was merged and no DRC deck or LVS was run on one.
- The sixteen SRAMs have no memory test: no BIST, no test access, and
  scan does not reach them. On the NIC they can be exercised only through
  the block's function (doc/integration.rst, Memory test), which gives no
  stated fault coverage; no such test has been written.
- Known weaknesses of the design, kept as they are: the 16-entry WRITE queue
  can hold a POST behind WRITEs waiting for read slots; more than 256
  rejected requests ahead of a stalled storage item, and rebinding a
  connection index early, are host obligations not blocked in hardware;
  `push_path` and `cpl_unit` take `xport_push_tready` and `host_cpl_ready`
  straight into their output register enables.

## Trial top level

![trial top level](runs/trial_routed.png)

`make trial` places and routes `peafowl_nic_trial`, two copies of the
metal-only change's views one above the other with a register on every notch
port in each notch, and `make correlation` times it at SS, TT and FF with each
copy as its timing model and flat (runs/trial.rst, runs/correlation.rst). The
trial routes with no overflow and no router marker, every block pin is
reached, and the top's M9 lies over every supply pin. Its west and south
ports are now constrained as the NIC will clock their neighbours: each budget
counts from the top's clock at the neighbours' latency, with half the early
to late spread taken back because the timer gives a reference pin no
reconvergence credit. The top meets setup and hold at every corner: +15.0 ps
setup at SS, +136.9 ps at TT and +190.5 ps at FF, and hold +34.6, +26.2 and
+16.5 ps. The views' top fragment now bounds the top's own part of the path
to each copy's `core_rst_n` by the budget that the block's reset path leaves
at the pin's slew, so the model's recovery arc no longer reads 164 to 267 ps
optimistic. Of 2,154 setup and 2,152 hold boundary paths at each corner, none
is beyond the bar: the worst optimism is 4.4 ps (hold of `smb_req_data[11]`)
and the worst pessimism 19.8 ps. The picture is the trial of release 1.1's
views; the routing of release 1.2's was not drawn.

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, the flow's gates, equivalence of the placed netlist with the RTL, sign-off's early check on the placed layout, the floorplan, X, SLVT and scan-shift checks, every own check on its bad input, the late change's and the metal-only change's patches with their benches, and the metal-only mode's stop case |
| `make` | every stage to GDS, the floorplan check, the hand-off views, the late change, the metal-only change and their views |
| `make signoff` | the whole sign-off of the base, then of the late change, then of the metal-only change, each followed by the project's own checks on its layout (`SIGNOFF_FLAGS=--release` for a release) |
| `make views` | the hand-off views of the base (`make eco-views` for the late change's, `make metal-views` for the metal-only change's, the set to take) |
| `make eco` | the late change on the signed-off base: patched sources, synthesis, cones, layout, share of changed instances |
| `make metal` | the metal-only change on the late change's layout, mapped onto spares alone, and the check that no placed instance changed |
| `make checks` | the project's own checks beside sign-off; `make check`, `make check-final` and `make check-eco-final` hold the floorplan and the spare array |
| `make trial` | the trial top level with two copies of the metal-only change's views, placed and routed |
| `make correlation` | the trial timed with the copies as timing models and flat, path by path against the bar |
| `make model` | the Murphi models of the credit protocol (outside CI; needs the rumur package) |

Sign-off is the machine's `signoff` command, configured in `signoff/` (the
base, `_eco` for the late change and `_metal` for the metal-only change); it
is a required tool. The synthesis, layout, simulation and equivalence tools,
their versions, and which of them runs each step are listed in
`tools/README.rst`. The late and metal-only changes also need z3. Build
results go to `build/`, which each stage redoes only when its inputs or
scripts, the values of the settings that it reads, or its recipe change.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification: operation, sizes, credit pipeline, clocks, floorplan |
| `doc/interface.rst` | ports, formats, registers (the refused-OPEN report of the metal-only change among them), credit rules (the late change among them), resets and contention outcomes |
| `doc/units.rst` | the contracts between the units |
| `doc/floorplan.rst` | outline, macros, pins, power grid with its drop budget, scan, and the spare-cell array with its pitch derivation and mix |
| `doc/integration.rst` | what the transport engine, host and chip must provide, and the hand-off views |
| `doc/design_review.rst` | the plan reviews, the findings on release 1.2's plan and the review of the metal-only change, and what covers each finding |
| `doc/models.rst` | the Murphi models and their findings |
| `doc/verification.rst` | the testbench's runs, checks and results |
| `doc/checks.rst` | the project's own checks beside sign-off |
| `runs/README.rst` | the run table and a record of each run that decided something |
| `runs/trial.rst`, `runs/correlation.rst` | the trial top level and the timing models against flat timing |
