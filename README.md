# Peafowl-SMBD

Peafowl-SMBD is the server side of SMB Direct over RoCEv2 for one 200 Gb/s
port of a file-storage NIC. It keeps the send and receive credits of 512
connections, turns each SMB2 READ into RDMA writes pushed from on-block
staging followed by a send-with-invalidate response, and turns each SMB2
WRITE into RDMA reads whose completion releases the request to the host. It is
one flat ASAP7 block of 52,365 synthesized cells and 16 SRAM macros at
1.0 GHz, in an L-shaped outline whose north-east notch holds the RDMA
transport engine. A derivative at 32 read slots (`peafowl_smbd_r32`, 58,536
cells) drops into the same place with the same outline, pins and pin order,
and pulls RDMA reads at 200 Gb/s as well.

![routed block](runs/routed.png)

The picture is the routed layout of release 1.2's base, drawn by
`scripts/picture.py` with the supply and signal wires left out: the macros by
instance name, the cells coloured by unit, the pins by edge, and each spare
cell as a square, black while free and red once a change has joined it.
The legend counts the spare array's 1,329 cells and the cluster of 58 that
the clock-tree stage adds beside the credit check (`spare_cc_*`) apart;
release 1.3's picture of the derivative gave their sum, 1,387.
`runs/eco_routed.png` is the late change's layout, `runs/metal_routed.png`
the metal-only change's, `runs/r32_routed.png` the derivative's, and
`runs/trial_routed.png` and `runs/trial_r32_routed.png` the trial top level
with two copies of the metal-only change and of the derivative (below).

**Status: release 1.6 in progress, the core-reset fix.** A core reset cleared
the register file's answer to a core-register transfer (`acknowledge_tag`,
`core_data`) while the fabric side, which reads it without a synchronizer,
could still see the acknowledge, so the transfer's end could split between
the `hclk` flops; in revision B it could also clear a failing memory test's
result before the register file took it. The answer, and revision B's result,
are now in no reset (doc/units.rst, Register file; runs/core_reset.rst), and
every configuration takes the fix as a change of its signed-off layout: the
base, the late change, the metal-only change (release 1.2) and the
derivative (release 1.4) in their metal layers alone (`make fix`, `make
eco-fix`, `make metal-fix`, `make r32-fix`: 3 to 5 reset pins tied, 6 or 7
pins moved, 2 to 5 spares joined, no cell added, removed, resized or
moved), revision B's run 13 with new cells (`make revb-fix`). The bench's
`core_reset` run now drives a core reset at every `core_clk` offset across a
transfer's acknowledge, and revision B's memory-test phase across a test's
end; both fail on the old reset (`make core-reset-case`, `make
mbist-reset-case`). Sign-off on the layouts that these targets build from
commit 37e0813, each run with `--record`:

| configuration | verdict | setup at SS | hold | power | IR drop VDD, VSS | mutants caught | own checks |
|---|---|---|---|---|---|---|---|
| base (`make fix`) | SIGNOFF PASS, 30 passed | +41.0 ps | +13.6 ps (FF) | 77.28 mW | 0.97%, 1.17% | 28 of 30, 18 of 20 | 67 passed, 0 failed |
| late change (`make eco-fix`) | SIGNOFF PASS, 30 passed; changed instances 1.40% | +38.9 ps | +12.7 ps (FF) | 77.35 mW | 1.01%, 1.17% | 28 of 30, 18 of 20 | 43 passed, 0 failed |
| metal-only change (`make metal-fix`) | SIGNOFF PASS, 30 passed | +38.7 ps | +12.7 ps (FF) | 77.35 mW | 1.01%, 1.17% | 28 of 30, 18 of 20 | 43 passed, 0 failed |
| derivative (`make r32-fix`) | SIGNOFF PASS, 30 passed | +26.7 ps | +13.1 ps (FF) | 77.53 mW | 1.57%, 1.65% | 28 of 30, 18 of 20 | 67 passed, 0 failed |
| revision B (`make revb-fix`) | SIGNOFF PASS, 30 passed | +41.0 ps | +13.8 ps (FF) | 78.45 mW | 1.17%, 1.20% | 27 of 30, 17 of 20 | 67 passed, 0 failed |

Release 1.6's hand-off sets are the metal-only change's and the
derivative's with the fix (doc/integration.rst, Hand-off views). Its release
check, one `make signoff SIGNOFF_FLAGS=--release` from an empty `build/` on a
fresh clone, was not run, so release 1.6 is not declared and the released
set is still release 1.4's. The Targets table below gives each layout's
figures before the fix, which changes them only as the table above shows.

![metal-only change with the core-reset fix, routed](runs/metal_fix_routed.png)

**Release 1.5 in progress, its release check passed.** Revision B (`peafowl_smbd_revb`) is the
block with both changes in its RTL, a memory test of its sixteen SRAMs run
through AHB-Lite (three registers at 0x044 to 0x04C, March C- with a solid and
a checkerboard background, 5,154 cycles for all sixteen), and the derivative's
slot array and grouped chains at 16 slots, in the block's outline with its
pins and pin order. `make revb` builds it (56,220 cells), and `signoff run
signoff/peafowl_smbd_revb.toml -j 8 --record` on the layout that `make revb`
builds from commit 140538f gave SIGNOFF PASS (30 passed, memory test 16 of 16
passed, setup +39.8 ps, hold +13.8 ps); the own checks printed 0 failed
(runs/revb.rst). Every switching pin of revision B has a port buffer within
40 um, kept through the clock-tree stage, which took its views' correlation
failures from 60 to 3. The memory test itself draws 97.1 mW at SS for 5.1 us
(`make mbist-power`, doc/integration.rst). The fault bench
(`make mbist-faults`) finds every injected fault of 28 cases with the
predicted macro, address, element and background, and misses the one that
a sequencer without its descending (r0, w1) element should miss. Three aims
are missed and its views fail correlation on 3 paths (Open items).
The release check passed: `make signoff SIGNOFF_FLAGS=--release THREADS=8`
as one command on a fresh clone of commit 140538f beside the lock, from an
empty `build/`, gave SIGNOFF PASS for all five configurations in 3 h 5 min,
with the block's three final DEFs and GDS byte for byte release 1.2's and
the derivative's release 1.4's (runs/release.rst, Release 1.5). Findings 1 and 2 of release 1.4 are in
runs/r32_ir.rst and runs/correlation_terms.rst; finding 2's fix leaves
optimistic correlation failures in the derivative's and the metal-only
change's views, so release 1.5 is not declared and the released set below
is release 1.4's.

![revision B, routed](runs/revb_routed.png)

**Release 1.4, signed off.** Release 1.4 replaces the derivative's layout and
leaves the released block and its two changes as they are. Release 1.3's
derivative (`peafowl_smbd_r32`, 32 read slots) had 2,700 clock-tree buffers
and 13,500 hold buffers for 20,865 registers. Its layout was read before any
change (runs/r32_reading.rst): placement scattered the read slots' bit slices
over the die, so each slot's gated tree spanned 260 um, and location-ordered
scan chains hopped between the slots' gated trees, so half of the route
stage's hold cells served slot scan inputs for skew. The fix places the
slots' registers, gates and readers first in a region of the east arm and
removes it before the incremental placement, and keeps each clock gate's
flops together in the chains (runs/r32_fix.rst, doc/floorplan.rst). The RTL
is release 1.3's. The new layout routes at the block's layer reserves with
no overflow before detailed routing. It has 2,037 tree buffers, 2,016 and
1,963 hold buffers at the two stages, 13,217 um2 of cells and 77.53 mW, all
below release 1.3's. It gave SIGNOFF PASS (30 passed) under its own limits
(`signoff run signoff/peafowl_smbd_r32.toml -j 8 --record` on the layout
that `make r32` builds from commit 40bfd21), with ports, pins, pin order
and outline frozen against the metal-only change's layout. The own checks
passed on it, 0 failed.

Three of the plan's aims are missed and listed below: tree buffers (2,037
against 1,881), levels (7 to 9 against the block's 6 to 8) and setup
(+27.9 ps against release 1.3's +32.5 ps). The correlation of its new views
fails on eight paths that are pessimistic by 20.2 to 21.5 ps against the
20 ps bar. The same fix at 16 slots (`make r16-array`) would save the
block's next tape-out about 280 tree buffers and 4,300 and 3,100 hold
buffers (runs/r32_fix.rst). The block's three databases rebuild to release
1.2's final DEFs and GDS byte for byte with the new flow (its two new
settings are empty there), so their release 1.2 sign-off (below) stands. A
NIC whose ports pull under 100 Gb/s of SMB2 WRITE data takes the metal-only
change's views; one that must pull at 200 Gb/s takes the derivative's
(doc/integration.rst, Hand-off views).

Release 1.2's closing runs, each SIGNOFF PASS: the base on the layout that
`make final` builds from commit 6f8251a (runs/spare_array.rst), the late
change on the layout that `make eco` makes from it (runs/eco.rst), and the
metal-only change, under `signoff/peafowl_smbd_metal.toml` with
`base_layers` and `clock_tree` frozen, on the layout that `make metal` makes
from the late change's (runs/metal.rst).

Release 1.3's release check was `make signoff SIGNOFF_FLAGS=--release`, run once as one
command on a fresh clone of commit cb725d3 beside the lock with an empty
`build/`: it rebuilt every stage of all four databases, wrote their views,
and the four configurations' release runs gave SIGNOFF PASS (base 30 passed,
late change 31, metal-only change 31, derivative 31), each with the lock
checked and its figures held to `runs/signoff.csv`, with the own checks 0
failed on every layout, in 2 hours 11 minutes (`runs/release.rst`). The
base's, late change's and metal-only change's final DEFs and GDS files are
byte for byte release 1.2's, and the derivative's those of its closing run.
A local run of continuous integration on a fresh clone of the same commit
passed 25 steps, 0 failed.

Release 1.4's release check was the same command on a fresh clone of commit
47204cf beside the lock with an empty `build/`: every step passed in
2 hours 26 minutes, the four release runs gave SIGNOFF PASS (base 30, late
change 31, metal-only change 31, derivative 31) with the lock checked and
their figures held to `runs/signoff.csv`, and the own checks printed 0 failed
on every layout. The base's, late change's and metal-only change's final DEFs
and GDS files are byte for byte release 1.2's, and the derivative's those of
its release 1.4 closing run. A local run of continuous integration on a fresh
clone of the same commit passed 25 steps, 0 failed (runs/release.rst).
Release 1.4 is commit 2eca775 (tag v1.4); since commit 47204cf only
documents had changed there.

## Targets

Figures are from the closing runs. Timing through the SRAMs rests on their
typical-only Liberty views with a 10% derate, and power and IR drop on their
Liberty power plus 3 mW each, so those figures are estimates.

| target | limit | base | late change | metal-only change | derivative | derivative, release 1.3 | revision B |
|---|---|---|---|---|---|---| --- |
| setup, SS 0.63 V 100 C, 5% OCV, func | 0 ps | +41.0 ps | +38.9 ps | +38.7 ps | +27.9 ps | +32.5 ps | +39.8 ps |
| setup, shift at 5.0 ns | 0 ps | +892.1 ps | +861.9 ps | +860.6 ps | +888.9 ps | +910.7 ps | +2,068.0 ps |
| hold, SS, TT and FF, both modes | 0 ps | +13.6 ps (FF) | +12.7 ps (FF) | +12.7 ps (FF) | +13.1 ps (FF) | +4.6 ps (FF) | +13.8 ps (FF, both modes) |
| uncertainty, port budgets, derates | as specified | sdc, constrained, exceptions pass | pass | pass | pass | pass | pass |
| clock slew at typical | 60 ps | 24.2 ps | 24.2 ps | 24.2 ps | 24.4 ps | 24.8 ps | 24.1 ps |
| port-register skew from the mean, func SS (doc/plan.rst, Clocks and modes) | 50 ps `core_clk`, 100 ps `hclk` | 28.9 ps, 2.4 ps | 28.8 ps, 2.6 ps | 28.8 ps, 2.6 ps | 28.4 ps, 3.0 ps | 13.6 ps, 5.6 ps | 17.9 ps, 6.5 ps |
| static IR drop per rail, 3 mW per SRAM | 2% | 0.97% VDD, 1.17% VSS | 1.01% VDD, 1.17% VSS | 1.01% VDD, 1.17% VSS | 1.57% VDD, 1.65% VSS | 1.15% VDD, 1.24% VSS | 1.17% VDD, 1.20% VSS |
| power on the sustained workload | none | 77.3 mW, 55.0 mW in the macros | 77.35 mW | 77.35 mW | 77.53 mW, 54.86 mW in the macros | 77.64 mW, 54.88 mW in the macros | 78.43 mW, 55.33 mW in the macros; 97.1 mW during the memory test |
| outline (die area as sign-off reads it) | 79,477 um2 | 79,477 um2 | 79,477 um2, outline, pins and pin order frozen | the same, with base layers and clock tree frozen too | 79,477 um2, outline, pins and pin order frozen against the metal-only change | 79,477 um2, outline, pins and pin order frozen against the metal-only change | 79,477 um2, outline, pins and pin order frozen against the metal-only change |
| SLVT share of cells | 32% | 2.4% (final DEF) | 3.3% (final DEF) | 3.3% (final DEF) | 4.4% (final DEF) | 3.0% (final DEF) | 5.5% (final DEF) |
| scan chains | 16, balanced | 16 chains of 1,128 to 1,129 flops | the same chains | the same chains | 16 chains of 1,313 to 1,314 flops, each gate's flops together | 16 chains of 1,313 to 1,314 flops | 16 chains of 1,149 to 1,150 flops, each gate's flops together |
| starting utilization over the L | 53% (the derivative: its own figure) | 52.8% | not changed | not changed | 54.9%, held to its own figure (doc/floorplan.rst) | 54.9%, held to its own figure (doc/floorplan.rst) | 53.6%, held to its own figure |
| spare array | 1.5% to 2% of the placed cells, every region within reach | 1,329 cells (1.83%), reach 22.17 um of 23.49, flops 37.77 of 39.15 | every group free, the same reach | 30 gates and 1 flip-flop used (below) | the same 1,329 cells (1.69% of 78,818 placed), the same reach | the same 1,329 cells (1.68% of 79,132 placed), the same reach | the same 1,329 cells (1.86% of 71,410 routed), the same reach |
| signal layers | M1 to M7 | routing check passes | passes | passes | passes | passes | passes |
| global-route overflow before detailed routing | 0 | 0 | incremental route | incremental route | 0, at the block's layer reserves | 0 | 0, with M3 at 0.1 (block 0.15) |
| DRC, LVS, router | no marker | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 |
| READ payload on `xport_push_*` | 200 Gb/s | 239.8 Gb/s | 239.8 Gb/s | 239.8 Gb/s | 240.5 Gb/s | 240.5 Gb/s | 239.8 Gb/s |
| grant to first work request | 12 cycles | 11 cycles | 11 cycles | 11 cycles | 11 cycles | 11 cycles | 11 cycles |
| RDMA reads over whole slot periods, WRITEs alone (`pull_rate_gbps`) | 200 Gb/s (derivative) | | | 104.7 Gb/s (bench run of the patch) | 209.3 Gb/s | 209.3 Gb/s |  |
| bench, coverage, mutants, gate level | all runs; 90%; 26 of 30 and 14 of 20 | 12 of 12; 99.6% lines, 99.0% branches; 28 and 18 | 12 of 12; 99.6%, 99.0%; 28 and 18 | 12 of 12 (with the refused-OPEN case); 99.6%; 28 and 18 | 12 of 12 (with the pull-rate phase); 99.6% lines, 99.0% branches; 28 and 18 | 12 of 12 (with the pull-rate phase); 99.6% lines, 99.0% branches; 28 and 18 | 12 of 12 (with the memory-test phase); 99.6% lines, 99.0% branches; 27 and 17 |
| size (synthesized cells) | about 50,000 (ceiling 100,000) | 52,365 | 52,567 | 52,427 | 58,536 (setting 118,000) | 58,536 (setting 118,000) | 56,220 (setting 126,000) |
| placed instances changed | under 2% (late change); none (metal-only) | | 1.39% (905 added, 94 removed, 15 resized, 11 moved) | 0 added, removed, resized or moved; 104 nets rerouted | a new layout | a new layout | a new layout |
| `core_clk` tree buffers; path depth; latency at SS | none | 1,467; 6 to 8; 302.8 to 329.1 ps | | | 2,037; 7 to 9; 311.6 to 333.6 ps | 2,700; 7 to 9; 365.6 to 392.6 ps | 1,300; 7 to 9; 324.8 to 347.7 ps |
| hold buffers, clock-tree stage; route stage | none | 5,918; 2,468 | | | 2,016; 1,963 | 8,465; 5,041 | 2,061; 1,427 |
| routed standard cells (final DEF, taps and fill aside); `cell_area_um2` | none | 72,690; 11,864.9 | | | 76,604; 13,217.4 | 86,394; 13,872.1 | 71,410; 11,957 |
| memory test of the sixteen SRAMs (`mbist_memories_passed`; `mbist_cycles`) | 16; 10,000 cycles (revision B) | | | | | | 16; 5,154 cycles |

The tree, hold-buffer and cell counts come from each layout's clock-tree and
route logs and its final DEF (runs/r32_fix.rst). Every other figure is from the closing sign-off run of its column, except the SLVT
share, scan chains, utilization and the spare array, which come from the own
checks (`make checks check check-final`, `make check-eco-final`, `make
r32-checks`) on the same layouts, and the payload, pull-rate and grant
figures, which come from the bench's workload, reset_reads and grant_latency
runs inside those sign-off runs. The metal-only change's pull rate is from
the patch's bench run on its 16-slot sources (doc/verification.rst).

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

Read slots bind the pull side only where they are busy. In the workload run
(80% READs, 15% WRITEs of reads of 3 KiB on average), 16 slots are 15.82 busy
on average and pull 78.7 Gb/s, so the slots bind; 32 slots are 17.97 busy and
pull 87.6 Gb/s, so the mix binds, and the workload shows no rate that the
slot count would double. With WRITEs alone, in pages of 4 KiB at a 5 us
round trip, 16 slots pull 104.7 Gb/s (15.97 busy) and 32 pull 209.3 Gb/s
(31.94 busy), each slot held 9.8 and 10.5 cycles beyond the round trip
against a budget of 243 at 32 slots (doc/plan.rst, Read-slot budget). The
earlier statement that 16 slots give about half of what 32 would rested on
capacity alone; it holds for WRITEs alone and not for the workload's mix. Sign-off reads the polygon die as its bounding
box, so its `utilisation_pct` (43.5%) and `die_area_um2` (79,477) include
the notch; the L's own figures are in `runs/rtl_freeze.rst`.

## Open items

Nothing fails under sign-off, and `signoff/pending` is empty. These are
left, each with its reason:

- The block and its changes pull at most 104.7 Gb/s of RDMA reads (16 read
  slots, WRITEs alone) and 78.7 Gb/s in the mixed workload, where the slots
  bind (15.82 of 16 busy). A NIC that must pull at 200 Gb/s takes the
  derivative, which also needs a transport that frees each queue-1 entry
  well before the read completes (doc/interface.rst, Work requests).
- At 16 slots the workload's WRITEs ask for more RDMA reads than the slots
  carry (74 to 78 Gb/s with 15.5 to 15.9 of 16 busy). Over 300,000 cycles
  the 16-entry WRITE queue filled and blocked the request port, READs
  included, at every seed from 1 to 10, first at 17 to 141 us, and the READ
  payload fell to 174.9 to 234.7 Gb/s (192.5, 234.7 and 194.0 at seeds 1 to
  3; `make long-workload`, runs/long_workload.rst). The workload's
  30,000-cycle window ends before that, so its 239.8 Gb/s holds for the
  window only. With the derivative's 32 slots the queue never filled and the
  payload held 240.1 to 240.6 Gb/s.
- The derivative misses three aims of release 1.4's plan (runs/r32_fix.rst,
  Against the aims): 2,037 tree buffers against 1,881 (the block's count per
  register plus 10%), path depth 7 to 9 against the block's 6 to 8, and
  setup +27.9 ps against release 1.3's +32.5 ps. Eleven tries that kept the
  slot array fenced through placement met the tree aims (1,585 to 1,819
  buffers, 7 or 8 levels) but left 1 to 27 gcell edges over at the block's
  layer reserves, around the credit banks and the notch's inner corner; the
  closing layout lifts the fence before the incremental placement, which
  closes the route and relaxes the array. The setup loss is an input port's
  budget counted from the tree's latest registers, now the slots'. Its route
  closes with margin at the last global route only: the route stage's first
  global route left 5 edges over, which repair then cleared.
- The derivative's views fail the correlation on eight paths that are
  pessimistic by 20.2 to 21.5 ps against the 20 ps bar (setup into
  `stor_tdata[64]`, `[65]` and `[68]`, hold of `xport_hdr_data[32]`, both
  copies); no path is beyond the 5 ps optimism bar (worst 3.4 ps). The
  models' `core_clk` input tables read up to 19.8 ps pessimistic in release
  1.3 already, for a reason in the model writer that was not found. The bar
  was not moved.
- The derivative's IR drop rose to 1.57% on VDD and 1.65% on VSS (release
  1.3: 1.15% and 1.24%; limit 2%), worst at a hold buffer in the staging
  channel; its cause was not read.
- The derivative's own draw of mutants leaves 12 and 19 (besides 95 and
  106), 28 of 30 and 18 of 20 caught: both are argued unobservable from the
  RTL (a send's ring beat that is stored and never read, and a reset write
  of an entry that is always written before it is read), not proved, and
  no test was added (runs/r32.rst, Sign-off); release 1.4's layout leaves
  the same four.
- The pull-rate phase offers every WRITE at once (a backlogged port), in
  multiples of 4 KiB, on seed 1 only; a fixed-rate offer, host-completion
  backpressure on a WRITE's last slot and a slot that is never used are not
  exercised (doc/verification.rst, Derivative at 32 read slots).
- While the push path refuses a queue-0 command, the work-request scheduler
  starts no read, so RDMA reads do wait behind a write in the scheduler,
  though never in the transport's queues (doc/units.rst).
- The trial stages still hash the whole of `Makefile`, `tools/flow.mk` and
  `flow/config.mk`, so any edit there reruns the trial (about a minute);
  the stages of the four databases hash what they read (runs/stage_hashes.rst).
- Sign-off reads the polygon die as its bounding box; the LEF abstract gives
  the bounding box as its size, and the notch is free on every layer
  (doc/integration.rst, Hand-off views).
- Four mutants survive in the block, 28 of 30 and 18 of 20 caught
  (doc/verification.rst): 11 and 15 change no output by the arguments given
  there (15 only without delays), 95 only delays a WRITE or POST behind held
  storage items, on which the interface manual sets no bound, and 106 is
  argued unobservable because the segment queue never fills (a probe's
  finding, not a proof).
- The grant budget of 12 cycles has no margin when headers arrive back to
  back: a probe with 3, 5 and 7 headers ahead reached exactly 12 cycles; the
  bench checks the case of 4 ahead.
- A gate taken from the nearest spare group costs up to 76.8 ps at SS, more
  than the worst setup slack of most units (doc/floorplan.rst, Spare cells;
  the derivative's in runs/r32.rst), so a metal-only change on their
  tightest paths needs a spare flip-flop to re-time, which adds a cycle.
  Spare flip-flops are off the scan chains, so a change that uses one adds
  an untested register.
- The metal-only mode has not mapped a new `core_clk` register, nor retried
  a router failure (DRT-1231), because no change needed them; the
  core-reset fix is the first to take a group's TIELO net and TIEHI spares.
  The late mode's branches for output ports, tie cells and removed
  registers are still unexercised.
- The refused-OPEN bench cannot tell a refusal seen in entry bit 66 alone
  from one in bit 65, because the RTL never sets 66 without 65. A core reset
  across a CONN_CMD's acknowledge is now driven cycle by cycle by the
  core-reset fix's answer case.
- The timing models rest on typical-only SRAM views, and the three SPEF
  files hold nearly the same parasitics, because the kit has one set of
  extraction rules. Some `core_clk` input tables of the models read up to
  20 ps pessimistic for a reason in the model writer that was not found (the
  derivative's now beyond the bar, above). The worst optimism is 4.4 ps in
  the metal-only change's models and 3.4 ps in the derivative's, inside the
  5 ps bar.
- A top built with OpenROAD's placer reads the block as its bounding box; it
  must cut the abstract's SIZE to the L's west part in its own copy and
  remove its rows under the rest of the L (doc/integration.rst, Layout and
  abstract). No GDS of a top was merged and no DRC deck or LVS was run on one.
- The released block, its two changes and the derivative have no memory
  test: their SRAMs can be exercised only through the block's function
  (doc/integration.rst, Memory test). Revision B carries one (below).
- Release 1.5's release check ran on commit 140538f (runs/release.rst);
  later commits change only documents and log excerpts. The views of the
  base, the late change, the metal-only change and the derivative that it
  wrote carry finding 2's tables (below). No local run of continuous
  integration was made for release 1.5.
- Revision B misses three aims (runs/revb.rst, Aims): tree depth 7 to 9
  against 6 to 8; workload power 78.43 mW, 1.08 mW above the metal-only
  change's against 0.5 mW, of which 0.35 mW is the macros' read-data nets
  switching into the collars' compare gates and 0.34 mW repair inverters,
  read by instance from the two sign-off runs (a compare behind the units'
  read registers was not tried); and the reserve: it routes with M3 at 0.1
  (block 0.15), since at the block's reserves every try left one or two
  edges over at the last global route. Setup (+39.8 ps) and hold (+13.8 ps)
  are met; the first closing layout (run 11, +29.3 ps) missed setup.
- Revision B's views fail the correlation on 3 paths: hold of the output
  `smb_req_ready` in the trial's copy 1, +8.0 ps at SS and +6.4 ps at TT
  optimistic against the 5 ps bar (setup there reads 8.2 ps pessimistic, so
  the model's clock-to-output into the top's long wire reads late both
  ways; not taken apart), and `xport_push_tdata[220]` at TT, +5.0 ps
  (runs/revb.rst).
- Finding 2's fix of the model writer (runs/correlation_terms.rst) changes
  every configuration's `.lib` views. With it the derivative's correlation
  (`make r32-correlation` in the work tree at commit b20d988, trial top
  routed again) no longer fails on pessimism (worst -6.8 ps) but fails on 23
  optimistic paths, worst +6.2 ps at SS (`smb_req_data[10]`); the
  metal-only change's views (`make metal-views correlation`, on the trial top
  as it stood) fail on 4, +5.0 to +5.3 ps at `smb_req_data[80]`, worst
  pessimism -6.2 ps. Both are the stand-in port-buffer cause. The released
  layouts were not changed.
- Revision B's memory test: its own power (97.1 mW at SS with sign-off's
  3 mW a macro, 49.1 mW from Liberty alone) comes from a bench of the
  project's own with the core ports idle, one seed, over the test's 5,150
  cycles; the macros' Liberty views have no access energy, so the figure
  is a lower bound; its IR drop was not computed. Storage beats do not count as traffic
  that refuses a start; the ports close one cycle after a start is taken,
  before its acknowledge. Sign-off's mutants leave
  six survivors on revision B (10, 15, 20, 96, 100, 106), none given a new
  test (runs/revb.rst, Sign-off).
- The core-reset fix (runs/core_reset.rst): in a zero-delay run the answer
  case shows the old fault only through the register file's assertion
  `answer_held`, not as a torn transfer, and the gate-level runs carry no
  assertion; it drives tag-1 transfers only, on seed 1, and finds the
  acknowledge from the transfer's measured length, as the memory-test case
  finds done from the test's. The fix's release check was not made; a local
  run of continuous integration (scripts/ci.sh with an empty HOME, on a
  fresh clone of commit 26d32c8) passed 33 steps, 0 failed, in 22.7 minutes. The derivative's setup slack at SS
  is +26.7 ps with the fix against +27.9 ps before. Sign-off compares each
  fixed layout with its synthesis under the layout's register names, and
  the own equivalence check renames its copy of the layout to the
  synthesized names, because the fix keeps the layouts' names and neither
  check found a relation without that.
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
picture is that trial, drawn from the routed top of commit 016e17e's scripts
with the views that release 1.2 hands off. The trial routes with no overflow
and no router marker, every block pin is reached, and the top's M9 lies over
every supply pin. Its west and south ports are constrained as the NIC will
clock their neighbours: each budget counts from the top's clock at the
neighbours' latency, with half the early to late spread taken back because
the timer gives a reference pin no reconvergence credit. The top meets setup
and hold at every corner: +15.0 ps setup at SS, +136.9 ps at TT and
+190.5 ps at FF, and hold +34.6, +26.2 and +16.5 ps. Of 2,154 setup and
2,152 hold boundary paths at each corner, none is beyond the bar: the worst
optimism is 4.4 ps (hold of `smb_req_data[11]`) and the worst pessimism
19.8 ps.

`make r32-trial` and `make r32-correlation` take the same top, unchanged,
with two copies of the derivative's release 1.4 views
(`runs/trial_r32_routed.png`): no overflow, 2,338 of 2,338 pins reached,
setup +26.7, +142.7 and +203.4 ps and hold +56.0, +34.5 and +19.3 ps at SS,
TT and FF, worst optimism 3.4 ps and worst pessimism 21.5 ps, beyond the
20 ps bar on eight paths (runs/r32_fix.rst, Trial and correlation).

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, the flow's gates, equivalence of the placed netlist with the RTL, sign-off's early check on the placed layout, the floorplan, X, SLVT and scan-shift checks, every own check on its bad input, the late change's, the metal-only change's, the derivative's and revision B's patches with the core-reset fix's and their benches, the metal-only mode's stop case, the derivative's starting utilization, the memory test's fault bench, and the fix's two bench cases on their bad inputs |
| `make` | every stage to GDS, the floorplan check, the hand-off views, the late change, the metal-only change, the derivative and their views |
| `make signoff` | the whole sign-off of the base, then of the late change, of the metal-only change, of the derivative and of revision B, each on its layout with the core-reset fix and followed by the project's own checks on it (`SIGNOFF_FLAGS=--release` for a release) |
| `make fix` | the core-reset fix on the signed-off base, in its metal layers (`make eco-fix`, `make metal-fix`, `make r32-fix` and `make revb-fix` on the others' layouts; `make fix-views` and the like for their hand-off views, `make fix-checks` and the like for their own checks) |
| `make views` | the hand-off views of the base before the fix (`make eco-views` for the late change's, `make metal-views` for the metal-only change's, `make r32-views` for the derivative's) |
| `make r32` | the derivative at 32 read slots: patched sources, synthesis and every stage to GDS in the block's floorplan with its slot array and grouped chains (`make r32-checks` for its own checks) |
| `make r32-reading` | readings of a derivative layout: slot fields and gated trees, clock depth, the route stage's hold cells by endpoint and cause, the staging channel's gcells (`READING_BUILD`, `READING_OUT`) |
| `make r16-array` | the slot array and grouped chains tried at 16 slots on the metal-only change's sources, through the route stage, in a build folder of its own |
| `make long-workload` | the workload over 300,000 cycles at 16 and 32 read slots, seeds 1 to 10, outside CI and sign-off |
| `make eco` | the late change on the signed-off base: patched sources, synthesis, cones, layout, share of changed instances |
| `make metal` | the metal-only change on the late change's layout, mapped onto spares alone, and the check that no placed instance changed |
| `make checks` | the project's own checks beside sign-off; `make check`, `make check-final` and `make check-eco-final` hold the floorplan and the spare array; `make core-reset-case`, `make mbist-reset-case` and `make unreset-case` show the fix's bench cases and its edit list's proof failing on a bad input |
| `make trial` | the trial top level with two copies of the metal-only change's views, placed and routed (`make r32-trial` with the derivative's) |
| `make correlation` | the trial timed with the copies as timing models and flat, path by path against the bar (`make r32-correlation` for the derivative's) |
| `make model` | the Murphi models of the credit protocol (outside CI; needs the rumur package) |

Sign-off is the machine's `signoff` command, configured in `signoff/` (the
base, `_eco` for the late change, `_metal` for the metal-only change,
`_r32` for the derivative and `_revb` for revision B, each on its layout with
the core-reset fix); it
is a required tool. The synthesis, layout, simulation and equivalence tools,
their versions, and which of them runs each step are listed in
`tools/README.rst`. The late and metal-only changes and the core-reset fix
also need z3. Build
results go to `build/`, which each stage redoes only when its inputs or
scripts, the values of the settings that it reads, or its recipe change.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification: operation, sizes, read-slot budget, credit pipeline, clocks, floorplan |
| `doc/interface.rst` | ports, formats, registers (the refused-OPEN report of the metal-only change among them), credit rules (the late change among them), resets and contention outcomes |
| `doc/units.rst` | the contracts between the units |
| `doc/floorplan.rst` | outline, macros, pins, power grid with its drop budget, scan, and the spare-cell array with its pitch derivation and mix |
| `doc/integration.rst` | what the transport engine, host and chip must provide, and the hand-off views |
| `doc/design_review.rst` | the plan reviews, the findings on release 1.2's and 1.3's plans and the review of the metal-only change, and what covers each finding |
| `doc/models.rst` | the Murphi models and their findings |
| `doc/verification.rst` | the testbench's runs, checks and results |
| `doc/checks.rst` | the project's own checks beside sign-off |
| `runs/README.rst` | the run table and a record of each run that decided something |
| `runs/trial.rst`, `runs/correlation.rst` | the trial top level and the timing models against flat timing |
| `runs/r32.rst` | the derivative of release 1.3: synthesis, placed paths, clock tree, routing tries, port buffers, unit slacks, sign-off, trial and correlation |
| `runs/r32_reading.rst` | release 1.3's derivative read before any change: slot fields, clock depth, hold cells, staging channel |
| `runs/r32_fix.rst` | release 1.4's derivative: the slot array and grouped chains, every try, the aims, sign-off, trial and correlation, and the same fix at 16 slots |
| `runs/long_workload.rst` | the workload over a long window at 16 and 32 read slots |
| `runs/core_reset.rst` | the core-reset fix: cause, RTL, the edit lists on the five layouts, the bench cases, equivalence and sign-off |
| `runs/stage_hashes.rst` | what each stage's hash holds, and the runs that show which edits rerun which stages |
