# Peafowl-SMBD

Peafowl-SMBD is the server side of SMB Direct over RoCEv2 for one 200 Gb/s
port of a file-storage NIC. It keeps the send and receive credits of 512
connections, turns each SMB2 READ into RDMA writes pushed from on-block
staging followed by a send-with-invalidate response, and turns each SMB2
WRITE into RDMA reads whose completion releases the request to the host. It is
one flat ASAP7 block of 52,371 synthesized cells and 16 SRAM macros at
1.0 GHz, in an L-shaped outline whose north-east notch holds the RDMA
transport engine.

![routed block](runs/routed.png)

The picture is the routed layout of flow run 11, drawn by `flow/picture.tcl`
with the supply wires left out.

**Status: not signed off.** The last whole sign-off run (`signoff run
signoff/peafowl_smbd.toml -j 8 --record`, on the layout that `make` builds
from commit 05d032e, run record `runs/second_signoff.rst`) passed 27 checks
and left the static IR drop open: 2.52% on VDD and 3.77% on VSS against 2%,
at the register files on the south edge. That item stands in
`signoff/pending`. The RTL is frozen at commit ad486e4 (`runs/rtl_freeze.rst`).

## Targets

Figures are from the second sign-off unless the run column says otherwise.
Timing through the SRAMs rests on their typical-only Liberty views with a 10%
derate, and power and IR drop on their Liberty power plus 3 mW each, so
those figures are estimates.

| target | limit | measured | status | run |
|---|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV, func | 0 ps | +3.0 ps | met | second sign-off |
| setup, shift at 5.0 ns | 0 ps | +905.8 ps | met | second sign-off |
| hold, SS, TT and FF, both modes | 0 ps | +8.3 ps (FF) | met | second sign-off |
| uncertainty, port budgets, derates | as specified | sdc, constrained, exceptions pass | met | second sign-off |
| clock slew at typical | 60 ps | 24.2 ps | met | second sign-off |
| port-register skew | 30 ps | 14.4 ps | met | second sign-off |
| static IR drop per rail, 3 mW per SRAM | 2% | 2.52% VDD, 3.77% VSS | **open** | second sign-off |
| SLVT share of cells | 32% | 1.6% (final netlist) | met | `make slvt`, flow run 11 |
| scan chains | 16, balanced | 16 chains of 1,128 to 1,129 flops | met | `make check`, flow run 11 |
| starting utilization over the L | 53% | 52.8% (53.0% at RTL freeze) | met | `make check`, flow run 11 |
| signal layers | M1 to M7 | routing check passes | met | second sign-off |
| DRC, LVS, router | no marker | 0, clean, 0 | met | second sign-off |
| READ payload on `xport_push_*` | 200 Gb/s | 239.8 Gb/s | met | workload run of the bench |
| grant to first work request | 12 cycles | 9 cycles | met | grant_latency run of the bench |
| bench, coverage, mutants, gate level | all runs; 90%; 26 of 30 and 14 of 20 | 12 of 12; 99.6% lines, 99.0% branches; 28 and 17 | met | second sign-off |
| size | about 50,000 cells | 52,371 synthesized | 4.7% over | second sign-off |

The size is the smallest that the read-slot range allows (`runs/read_slots.rst`).
At 16 read slots the WRITE side moves 78.7 Gb/s in the workload run
(`pull_gbps`), about half of what 32 slots would give.

Sign-off reads the polygon die as its bounding box, so its
`utilisation_pct` (43.5%) and `die_area_um2` (79,477) include the notch; the
L's own figures are in `runs/rtl_freeze.rst`.

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, the flow's gates, equivalence of the placed netlist with the RTL, sign-off's early check on the placed layout, the floorplan, X, SLVT and scan-shift checks, and every own check on its bad input |
| `make` | every stage to GDS (synthesis, floorplan, placement, clock tree, routing, final) and the floorplan check |
| `make signoff` | the whole sign-off run on the final layout |
| `make checks` | the project's own checks beside sign-off |
| `make model` | the Murphi models of the credit protocol (outside CI; needs the rumur package) |

Sign-off is the machine's `signoff` command, configured in `signoff/`; it is
a required tool. The synthesis, layout, simulation and equivalence tools, their
versions, and which of them runs each step are listed in `tools/README.rst`.
Build results go to `build/`, which each stage redoes only when the content of
its inputs changes.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification: operation, sizes, credit pipeline, clocks, floorplan |
| `doc/interface.rst` | ports, formats, registers, credit rules, resets and contention outcomes |
| `doc/units.rst` | the contracts between the units |
| `doc/floorplan.rst` | outline, macros, pins, power grid and scan |
| `doc/integration.rst` | what the transport engine, host and chip must provide |
| `doc/design_review.rst` | the plan reviews and what covers each finding |
| `doc/models.rst` | the Murphi models and their findings |
| `doc/verification.rst` | the testbench's runs, checks and results |
| `doc/checks.rst` | the project's own checks beside sign-off |
| `runs/README.rst` | the run table and a record of each run that decided something |

## Not done

The late change of the credit rule (an ECO on the signed-off database, with
its own sign-off configuration) and the hand-off views (LEF, Liberty, SPEF,
pin order) are not built yet. Spare gates and flops for the change are placed
beside the credit unit.
