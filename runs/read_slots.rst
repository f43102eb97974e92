Read-slot count
===============

``READ_SLOTS`` sets the number of RDMA reads in flight (16 to 48, planned 32).
The specification sets it after the first synthesis to bring the block
nearest 50,000 cells. The RTL of commit e34ee95 was synthesized at the slow
corner with the flow's synthesis settings at three values.

.. list-table::
   :header-rows: 1

   * - ``READ_SLOTS``
     - cells
     - registers
     - area (um2)
     - clock, by the synthesis estimate
   * - 16
     - 53,303
     - 18,230
     - 29,797.7
     - missed by 25 ps
   * - 24
     - 56,157
     - 19,723
     - 30,410.8
     - met, 13 ps to spare
   * - 32
     - 59,094
     - 21,195
     - 30,995.0
     - missed by 17 ps

Each slot costs about 360 cells, most of them in the slot fields and the
32:1 select of the issued read. The block is nearest 50,000 cells at 16 slots,
so ``READ_SLOTS`` is 16. It is still 6.6% above the planned size, and no
setting in the accepted range reaches it.

Sixteen slots of 4 KiB carry 105 Gb/s of RDMA reads over a 5 us round trip,
against 210 Gb/s at 32. The push side, which carries the 200 Gb/s READ
payload, does not depend on the slot count. WRITE throughput at a 5 us round
trip is therefore about half the port rate, and the workload run's
``pull_gbps`` figure shows it.
