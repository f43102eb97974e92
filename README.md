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

The picture is the routed layout of run 16, drawn by `scripts/picture.py` with
the supply and signal wires left out: the macros by instance name, the cells
coloured by unit, and the pins by edge. `runs/eco_routed.png` is the late
change's layout, and `runs/trial_routed.png` the trial top level with two
copies of the block (below).

**Status: release 1.1, signed off.** Both databases are signed off: the block
(`signoff/peafowl_smbd.toml`) on the layout that `make final` builds from
commit 7e62ced (run 16), and the late change of the credit rule
(`signoff/peafowl_smbd_eco.toml`) on the layout that `make eco` makes from
it with the patches of `eco/`. Each closing run (`signoff run ... -j 8
--record`) gave SIGNOFF PASS, and the project's own checks passed on each
layout (`runs/closure.rst`, `runs/eco.rst`).

Release 1.1 changes only the hand-off views, after the trial top level
(below) found three faults in release 1.0's: the abstract's M9 obstruction,
the models' clock-to-output arcs read without derates, and an untreated scan path into
an `hclk` register. The release check was `make signoff
SIGNOFF_FLAGS=--release`, run once as one command on a fresh clone of commit
1e01931 with an empty `build/`: it rebuilt every stage (the same final DEF
as run 16), wrote both sets of views, and both configurations' release runs
gave SIGNOFF PASS (block 30 passed, late change 31 passed), with
every figure within 2% of `runs/signoff.csv` and the own checks 0 failed on
both layouts (`runs/release.rst`). Release 1.1 is the commit that carries
this README; since commit 1e01931 only documents have changed. CI passed on
a fresh clone of commit ff6a5af with an empty HOME (17 steps passed,
0 failed, 21 minutes beside a sign-off run). Release 1.0 (commit b99d84a)
was checked the same way with `make signoff`: 61 minutes, both sign-offs
SIGNOFF PASS, every figure equal to the table below.
The RTL was frozen at commit ad486e4; its one change since, a clock gate in
front of each SRAM macro's clock pin (commit ef265fa), was made for the IR
drop.

## Targets

Figures are from the closing runs. Timing through the SRAMs rests on their
typical-only Liberty views with a 10% derate, and power and IR drop on their
Liberty power plus 3 mW each, so those figures are estimates.

| target | limit | block (run 16) | late change |
|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV, func | 0 ps | +26.7 ps | +31.2 ps |
| setup, shift at 5.0 ns | 0 ps | +846.8 ps | +846.8 ps |
| hold, SS, TT and FF, both modes | 0 ps | +13.3 ps (FF) | +14.4 ps (FF) |
| uncertainty, port budgets, derates | as specified | sdc, constrained, exceptions pass | pass |
| clock slew at typical | 60 ps | 32.3 ps | 32.3 ps |
| port-register skew from the mean, func (doc/plan.rst, Clocks and modes) | 50 ps `core_clk`, 100 ps `hclk` | 13.4 ps, 1.8 ps | 13.7 ps, 1.8 ps |
| static IR drop per rail, 3 mW per SRAM | 2% | 1.34% VDD, 1.37% VSS | 1.34% VDD, 1.37% VSS |
| power on the sustained workload | none | 76.8 mW, 55.0 mW in the macros | 76.9 mW |
| outline (die area as sign-off reads it) | 79,477 um2 | 79,477 um2 | 79,477 um2, outline, pins and pin order frozen |
| SLVT share of cells | 32% | 2.3% (final DEF) | 3.3% (final DEF) |
| scan chains | 16, balanced | 16 chains of 1,128 to 1,129 flops | the same chains |
| starting utilization over the L | 53% | 52.8% | not changed |
| signal layers | M1 to M7 | routing check passes | passes |
| global-route overflow before detailed routing | 0 | 0 | incremental route, 0 router markers |
| DRC, LVS, router | no marker | 0, clean, 0 | 0, clean, 0 |
| READ payload on `xport_push_*` | 200 Gb/s | 239.8 Gb/s | 239.8 Gb/s |
| grant to first work request | 12 cycles | 11 cycles | 11 cycles |
| bench, coverage, mutants, gate level | all runs; 90%; 26 of 30 and 14 of 20 | 12 of 12; 99.6% lines, 99.0% branches; 28 and 18 | 12 of 12; 99.6%, 99.0%; 28 and 18 |
| size (synthesized cells) | about 50,000 (ceiling 100,000) | 52,365 | 52,567 |
| placed instances changed by the late change | under 2% | | 1.58% (1,044 added, 93 removed, 17 resized, 9 moved) |

Every figure in the block's column is from the block's closing run and every
one in the late change's from its own, except the SLVT share, scan chains and
utilization, which come from `make checks check` on the same layouts, and the
payload and grant figures, which come from the bench's workload and
grant_latency runs inside those sign-off runs.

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
- The ECO stage's branches for new registers, output ports, tie cells and
  removed registers have not been exercised, because the credit-rule change
  needs none of them.
- The timing models rest on typical-only SRAM views, and the three SPEF
  files hold the same parasitics, because the kit has one set of extraction
  rules. Against flat timing in the trial top level, seven paths are beyond
  the bar (Trial top level, below): the models cannot carry the block's
  `core_rst_n` bound, which ignores clock latency, and the views do not yet
  carry the top's replacement bound; and some `core_clk` input tables of the
  models read up to 20 ps pessimistic for a reason in the model writer that
  was not found.
- A top built with OpenROAD's placer reads the block as its bounding box; it
  must cut the abstract's SIZE to the L's west part in its own copy and
  remove its rows under the rest of the L (doc/integration.rst, Layout and
  abstract). No GDS of a top was merged and no DRC deck or LVS was run on one.
- Release 1.2 (spare-cell array and a metal-only change) is not done. A
  first trial of the array script (`flow/spare_array.tcl`, not sourced by the
  flow) placed 98 groups and 1,370 cells but left coverage holes of up to
  43 um to any group and 99 um to a group with flops (runs/spare_array_trial.rst).
  The base, the late change and the views are still those of release 1.1.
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

`make trial` places and routes `peafowl_nic_trial`, two copies of the late
change's views one above the other with a register on every notch port in
each notch, and `make correlation` times it at SS, TT and FF with each copy
as its timing model and flat (runs/trial.rst, runs/correlation.rst). The
trial routes with no overflow and no router marker, every one of the 2,338
block pins is reached, the top's M9 lies over every supply pin, and the
stand-ins are clocked within 9 ps of each copy's pin arrival plus the block's
mean port-register latency. The trial found three faults in release 1.0's
views, fixed in release 1.1: the abstract closed M9 over the supply pins, the
models' clock-to-output arcs hold no derate although the integration notes
said the top must not derate them (every output path read 10 to 35 ps
optimistic), and the left-out clock bounds let `scan_in[0]` be timed into an
`hclk` scan input. The views now carry `peafowl_smbd_top.sdc` for the top.
Of 2,154 setup and 2,152 hold boundary paths at each corner, seven are
beyond the bar and listed with their causes in runs/correlation.rst: the
setup of `core_rst_n` on both copies at each corner, where the model's
recovery arc holds the block's clock latency that the block's reset bound
ignores (164 to 267 ps optimistic; the integration notes give the top's own
bound instead), and the FF hold of `u_port1/smb_req_data[76]`, 5.1 ps
optimistic against 5 ps. Output paths agree within 2.5 ps.
The top's own worst setup is -19.9 ps at SS, on a west input whose budget
counts from a stand-in's clock pin without clock reconvergence credit.

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, the flow's gates, equivalence of the placed netlist with the RTL, sign-off's early check on the placed layout, the floorplan, X, SLVT and scan-shift checks, every own check on its bad input, and the late change's patches with its bench |
| `make` | every stage to GDS, the floorplan check, the hand-off views, the late change and its views |
| `make signoff` | the whole sign-off of the block and then of the late change, each followed by the project's own checks on its layout (`SIGNOFF_FLAGS=--release` for a release) |
| `make views` | the hand-off views of the signed-off layout (`make eco-views` for the late change's) |
| `make eco` | the late change on the signed-off database: patched sources, synthesis, cones, layout, share of changed instances |
| `make checks` | the project's own checks beside sign-off |
| `make trial` | the trial top level with two copies of the late change's views, placed and routed |
| `make correlation` | the trial timed with the copies as timing models and flat, path by path against the bar |
| `make model` | the Murphi models of the credit protocol (outside CI; needs the rumur package) |

Sign-off is the machine's `signoff` command, configured in `signoff/`; it is
a required tool. The synthesis, layout, simulation and equivalence tools, their
versions, and which of them runs each step are listed in `tools/README.rst`.
The late change also needs z3. Build results go to `build/`, which each stage
redoes only when the content of its inputs changes.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification: operation, sizes, credit pipeline, clocks, floorplan |
| `doc/interface.rst` | ports, formats, registers, credit rules (the late change among them), resets and contention outcomes |
| `doc/units.rst` | the contracts between the units |
| `doc/floorplan.rst` | outline, macros, pins, power grid with its drop budget, and scan |
| `doc/integration.rst` | what the transport engine, host and chip must provide, and the hand-off views |
| `doc/design_review.rst` | the plan reviews and what covers each finding |
| `doc/models.rst` | the Murphi models and their findings |
| `doc/verification.rst` | the testbench's runs, checks and results |
| `doc/checks.rst` | the project's own checks beside sign-off |
| `runs/README.rst` | the run table and a record of each run that decided something |
| `runs/trial.rst`, `runs/correlation.rst` | the trial top level and the timing models against flat timing |
