Workload over a long window
===========================

A WRITE waits in the descriptor unit's 16-entry queue until read slots cut it
into RDMA reads, and while the queue is full the request port waits, READs
included (Peafowl-SMBD units, Descriptor unit). At 16 read slots the
workload's WRITEs can ask for more RDMA reads than the slots carry, because
their descriptors of 1 byte to 12 KiB each end in a short read that holds a
slot for a whole period. The workload run measures over 30,000 cycles. This
record runs the same workload over 300,000 cycles at 16 and at 32 read slots,
to see whether the queue fills and what the READ payload does afterwards.

Bench patch
-----------

``derivative/long_workload_bench.patch`` adds lines to the testbench and
changes or removes none. It is applied to a build copy of the sources after the
patches of the configuration, so the testbench in the tree is left as it is.
It was written against the metal-only change's copy and applies to the
derivative's copy with line offsets only.

.. list-table::
   :header-rows: 1

   * - plusarg
     - default
     - effect
   * - ``+workload_cycles``
     - 30000
     - length of the workload's measuring window; the cycle limit of the run
       rises by the same amount above 30,000
   * - ``+workload_span``
     - 30000
     - length of the sub-windows; the last one runs on to the window's end
       rather than leave a short one

A value below 30,000 cycles for the window or 1,000 for a span is a bench
error. The run with ``+workload_cycles=1000`` ended with ``BENCH FAIL: 1
errors``.

The bench reads no signal inside the block, so the patch follows the queue
from the ports. A WRITE counts as waiting from its last request beat until its
first RDMA read. Every WRITE in the block's queue waits by that count, so 16
waiting is the earliest the queue can be full, and the count also holds the
WRITE being cut and any WRITE not yet passed to the queue (19 or 20 at most).
The request port waits in a cycle in which ``smb_req_valid`` is 1 and
``smb_req_ready`` is 0.

.. list-table::
   :header-rows: 1

   * - line
     - meaning
   * - ``FIGURE push_gbps``, ``pull_gbps``
     - READ payload pushed and RDMA read bytes completed over the window, as
       before, now over the long window
   * - ``FIGURE write_gbps``
     - payload of the WRITEs taken at the request port over the window
   * - ``FIGURE writes_full_us``
     - first time after the window's start at which 16 WRITEs wait, or
       ``none``
   * - ``FIGURE port_block_us``
     - start of the first wait of the request port that lasts 100 cycles
       with 16 WRITEs waiting, or ``none``
   * - ``FIGURE port_wait``
     - share of the window's cycles in which the request port waits
   * - ``FIGURE port_wait_full``
     - share of those cycles in which 16 or more WRITEs wait
   * - ``FIGURE port_wait_longest``, ``writes_waiting_peak``
     - longest wait of the request port in cycles, most WRITEs waiting
   * - ``FIGURE span<k>_...``
     - for each sub-window, its start and length, ``push_gbps``,
       ``pull_gbps``, ``write_gbps``, mean reads in flight
       (``busy_slots``), mean and peak WRITEs waiting, and ``port_wait``

Waits of 100 cycles mark a full queue because the request port's other waits
are short. At 32 slots, where the queue never filled, the longest was 5
cycles.

The patch only observes. All twelve bench runs of ``design.json`` were run
in the four-state simulator on both copies with and without the patch (48
runs, all ``BENCH PASS``). Each log with the patch is the same line for line
as the one without it, apart from 17 added FIGURE lines in the workload run,
whose ``push_gbps`` (239.8 at 16 slots, 240.5 at 32) and ``pull_gbps``
(78.7, 87.6) are unchanged.

Runs
----

``make -j 6 long-workload`` copies the sources twice with the configuration's
patches and the bench patch (``build/long_workload/slots16/src`` with the
metal-only change's patches, ``slots32/src`` with the derivative's, so with
``READ_SLOTS`` 32 and the pull-rate patch), runs ``+test=workload`` in the
four-state simulator at seeds 1 to 10 on each copy with
``+workload_cycles=300000``, one thread for each run, and
``scripts/long_workload.py`` writes ``summary.csv`` and ``spans.csv`` from the
FIGURE lines. The script fails on a run that did not exit 0 or end with
``BENCH PASS`` and on a figure that is missing or cannot be read. On a set of
damaged logs (a figure taken out, a figure of ``75.7x``, an exit code of 124,
a log without its verdict and a missing log) it failed every one and exited 1.
The target is outside continuous integration and sign-off, and it is defined
with the other tool rules in ``tools/``.

The runs were made on commit dfab2b3 with the bench patch, the make rules and
the script added and not yet committed. The Makefile did not yet include the
rules, so the command was ``make -f Makefile -f tools/long_workload.mk -j 6
long-workload``, which is the same target. The work tree also held uncommitted
edits of the layout flow, which the copies and the simulation do not read.

The make command took 19 s with the two copies, and each run 2.4 to 4.2 s with
six at once. The longer window below (``LONG_WORKLOAD_CYCLES=1000000
LONG_WORKLOAD_SPAN=100000 LONG_WORKLOAD_SEEDS="1 2 3"
LONG_WORKLOAD=build/long_workload/million``) took 5.8 to 8.0 s a run.

.. code-block:: text

   pass  slots 16 seed 1: push 192.5 Gb/s, pull 75.7 Gb/s, WRITEs 79.8 Gb/s, 16 WRITEs waiting at 70.1 us, port blocked at 90.5 us, port waiting 0.299, 3.1 s
   pass  slots 32 seed 1: push 240.1 Gb/s, pull 100.9 Gb/s, WRITEs 99.2 Gb/s, never 16 WRITEs waiting, port never blocked, port waiting 0.006, 3.8 s
   long_workload: 20 passed, 0 failed

Results
-------

.. list-table:: 300,000 cycles (``build/long_workload/summary.csv``)
   :header-rows: 1

   * - slots
     - seed
     - ``push_gbps``
     - ``pull_gbps``
     - ``write_gbps``
     - busy slots
     - 16 WRITEs waiting (us)
     - port blocked (us)
     - ``port_wait``
     - with 16 waiting
     - longest wait (cycles)
   * - 16
     - 1
     - 192.5
     - 75.7
     - 79.8
     - 15.80
     - 70.1
     - 90.5
     - 29.9%
     - 99.2%
     - 3,230
   * - 16
     - 2
     - 234.7
     - 75.8
     - 79.5
     - 15.85
     - 53.4
     - 53.8
     - 5.5%
     - 91.9%
     - 2,444
   * - 16
     - 3
     - 194.0
     - 77.2
     - 80.7
     - 15.90
     - 77.1
     - 92.6
     - 30.0%
     - 99.2%
     - 3,183
   * - 16
     - 4
     - 174.9
     - 77.7
     - 79.6
     - 15.90
     - 49.9
     - 56.8
     - 39.5%
     - 99.5%
     - 4,799
   * - 16
     - 5
     - 198.4
     - 77.4
     - 81.0
     - 15.90
     - 46.6
     - 49.3
     - 33.4%
     - 99.4%
     - 4,036
   * - 16
     - 6
     - 217.9
     - 77.1
     - 79.3
     - 15.82
     - 70.7
     - 140.5
     - 15.2%
     - 97.9%
     - 4,187
   * - 16
     - 7
     - 215.4
     - 74.4
     - 80.5
     - 15.55
     - 35.6
     - 38.9
     - 21.4%
     - 98.8%
     - 3,635
   * - 16
     - 8
     - 220.1
     - 77.0
     - 79.4
     - 15.88
     - 16.0
     - 17.1
     - 13.0%
     - 97.4%
     - 4,174
   * - 16
     - 9
     - 225.0
     - 73.9
     - 80.2
     - 15.51
     - 126.1
     - 138.7
     - 11.2%
     - 96.2%
     - 3,661
   * - 16
     - 10
     - 189.1
     - 75.4
     - 80.4
     - 15.50
     - 62.1
     - 77.2
     - 34.1%
     - 99.1%
     - 4,364
   * - 32
     - 1
     - 240.1
     - 100.9
     - 99.2
     - 20.97
     - never
     - never
     - 0.6%
     - 0%
     - 4
   * - 32
     - 2
     - 240.1
     - 93.6
     - 92.2
     - 19.23
     - never
     - never
     - 0.6%
     - 0%
     - 5
   * - 32
     - 3
     - 240.6
     - 93.4
     - 93.4
     - 19.29
     - never
     - never
     - 0.5%
     - 0%
     - 4
   * - 32
     - 4
     - 240.5
     - 101.4
     - 97.7
     - 20.48
     - never
     - never
     - 0.5%
     - 0%
     - 4
   * - 32
     - 5
     - 240.5
     - 79.2
     - 78.7
     - 16.09
     - never
     - never
     - 0.5%
     - 0%
     - 4
   * - 32
     - 6
     - 240.5
     - 93.3
     - 95.8
     - 19.63
     - never
     - never
     - 0.6%
     - 0%
     - 3
   * - 32
     - 7
     - 240.4
     - 97.3
     - 99.2
     - 20.64
     - never
     - never
     - 0.6%
     - 0%
     - 4
   * - 32
     - 8
     - 240.6
     - 97.6
     - 99.4
     - 20.75
     - never
     - never
     - 0.6%
     - 0%
     - 4
   * - 32
     - 9
     - 240.3
     - 93.3
     - 93.7
     - 19.35
     - never
     - never
     - 0.6%
     - 0%
     - 4
   * - 32
     - 10
     - 240.5
     - 87.6
     - 87.6
     - 18.05
     - never
     - never
     - 0.5%
     - 0%
     - 4

Busy slots is the mean of the sub-windows' reads in flight, weighted by their
length. At 32 slots at most 14 WRITEs waited (seed 9), and at 16 slots 19 or
20. At seeds 1 to 3 the payload figures equal those of the earlier probe,
which used a changed copy of the same bench.

The sub-windows of seeds 1 to 3 (``build/long_workload/spans.csv``) show when
the payload falls. Each is 30 us long, and the last runs 27.4 to 31.6 us.

.. list-table:: ``push_gbps`` by sub-window, and ``port_wait`` and mean WRITEs waiting at 16 slots
   :header-rows: 1

   * - from (us)
     - 16, seed 1
     - 16, seed 2
     - 16, seed 3
     - 32, seed 1
     - 32, seed 2
     - 32, seed 3
   * - 0
     - 239.8 (0.5%, 4.7)
     - 239.2 (0.5%, 5.6)
     - 239.9 (0.5%, 6.4)
     - 240.5
     - 239.5
     - 237.4
   * - 30
     - 239.3 (0.5%, 3.3)
     - 219.8 (13.4%, 10.5)
     - 239.0 (0.6%, 9.5)
     - 239.3
     - 238.5
     - 241.1
   * - 60
     - 241.1 (0.6%, 13.1)
     - 205.6 (37.1%, 16.9)
     - 242.5 (0.5%, 13.4)
     - 240.7
     - 242.7
     - 241.7
   * - 90
     - 232.7 (13.6%, 15.4)
     - 240.7 (0.5%, 13.2)
     - 220.2 (22.7%, 16.4)
     - 240.0
     - 240.2
     - 240.5
   * - 120
     - 218.4 (13.3%, 14.3)
     - 240.9 (0.4%, 13.8)
     - 163.2 (43.8%, 16.3)
     - 239.7
     - 238.0
     - 241.2
   * - 150
     - 150.5 (55.8%, 17.2)
     - 239.9 (0.6%, 12.0)
     - 189.0 (33.8%, 16.2)
     - 239.8
     - 241.1
     - 241.7
   * - 180
     - 196.5 (32.1%, 15.5)
     - 239.8 (0.5%, 11.6)
     - 109.2 (84.7%, 18.1)
     - 238.1
     - 240.7
     - 237.8
   * - 210
     - 151.8 (50.6%, 17.3)
     - 241.1 (0.5%, 8.5)
     - 139.9 (64.4%, 17.9)
     - 241.4
     - 240.1
     - 240.6
   * - 240
     - 155.2 (56.8%, 17.6)
     - 241.7 (0.4%, 6.3)
     - 157.0 (43.3%, 16.4)
     - 239.8
     - 240.0
     - 241.9
   * - 270
     - 103.4 (72.9%, 17.8)
     - 238.9 (0.5%, 10.2)
     - 239.8 (5.6%, 15.7)
     - 241.4
     - 239.9
     - 241.5

At 16 slots every sub-window that starts after 16 WRITEs first waited (74 of
the 100 sub-windows of the ten seeds) had 15.81 to 15.97 reads in flight and
pulled 67.5 to 85.8 Gb/s. In the sub-windows before, WRITEs were taken at up
to 132.5 Gb/s. At 32 slots every sub-window of the ten seeds pushed 237.1 to
243.3 Gb/s with the port waiting 0.4% to 0.7% of its cycles. Their reads in
flight ranged from 9.3 to 29.9, and WRITEs were taken at up to 159.8 Gb/s in
one sub-window (seed 3, 60 us), so the derivative's slots are near full in the
bursts of the mix.

Over 1,000,000 cycles in sub-windows of 100 us the picture is the same
(``build/long_workload/million/summary.csv``):

.. list-table:: 1,000,000 cycles
   :header-rows: 1

   * - slots
     - seed
     - ``push_gbps``
     - lowest sub-window
     - ``pull_gbps``
     - ``write_gbps``
     - ``port_wait``
   * - 16
     - 1
     - 202.2
     - 140.1
     - 76.4
     - 77.6
     - 26.8%
   * - 16
     - 2
     - 219.4
     - 180.9
     - 75.3
     - 77.0
     - 17.6%
   * - 16
     - 3
     - 180.8
     - 142.5
     - 77.4
     - 78.9
     - 40.1%
   * - 32
     - 1
     - 240.4
     - 239.4
     - 100.6
     - 100.8
     - 0.6%
   * - 32
     - 2
     - 240.5
     - 239.6
     - 93.7
     - 93.3
     - 0.6%
   * - 32
     - 3
     - 240.9
     - 239.8
     - 91.7
     - 91.4
     - 0.5%

Reading
-------

At 16 slots the queue fills because the mix's WRITEs need more RDMA reads than
16 slots carry. The slots hold 15.50 to 15.90 reads of 16 on average over each
run and pull 73.9 to 77.7 Gb/s, while the same mix with 32 slots and a port
that never blocks takes its WRITEs at 78.7 to 99.4 Gb/s. The excess builds up
in the queue until 16 WRITEs wait, 16 to 126 us into the window, and the port
then waits in stretches of up to 4,799 cycles. From then on the WRITEs are
taken only as fast as the slots pull them (77.0 to 78.9 Gb/s over 1 ms). Of
the cycles in which the port waits, 91.9% to 99.5% have 16 or more WRITEs
waiting, so it is the queue that holds the port.

Since the port takes requests in order, the READs behind a waiting WRITE wait
too, and the READ payload falls as low as 103.4 Gb/s in a 30 us sub-window
and to 174.9 to 234.7 Gb/s over 300 us. When a stretch of the stream carries
fewer WRITEs the queue drains and the payload comes back (seed 2 from 90 us),
so how much is lost depends on the recent WRITE share of the stream. The port
blocked at all ten seeds within 141 us.

The derivative's 32 slots avoid it at every seed run. The queue never held 16
waiting WRITEs, the port never waited longer than 5 cycles, and the payload
held 240.1 to 240.6 Gb/s over 300 us and 240.4 to 240.9 Gb/s over 1 ms.

Not run or not checked
----------------------

- Only ``+test=workload`` was run with the long window, at seeds 1 to 10
  (300,000 cycles) and 1 to 3 (1,000,000 cycles). The patched bench was run in
  the four-state simulator only. Sign-off's bench check, which builds the bench
  with Verilator, was not run on it. A Verilator lint of both patched copies
  passed with the same 42 warnings as the copies without the patch.
- The bench cannot see the queue's own count. ``writes_full_us`` is the
  earliest time the queue can have filled, and ``port_block_us`` rests on the
  100-cycle threshold.
- The 16-slot and 32-slot runs of a seed draw one random stream for both the
  requests and the transport's timing, so their request streams part after the
  first cycles. They compare as two samples of the same mix, not request by
  request.
- The connection held at zero send credits keeps its 8 READ responses parked
  for the whole window, 300 us or 1 ms instead of 30 us, and no check of the
  bench failed on it. Its effect on the payload was not separated.
- Coverage and mutants were not run on the patched copies.
