Landing FIFO at four chunks
===========================

The pending row ``cells`` names the spill manager's landing FIFO of eight chunks among the causes of
the excess cells. In a scratch copy of commit ad45f3f, ``CHUNKS`` in ``rtl/spill_manager.sv`` was set
to 4, and the copy was synthesized with the project's script and run through the bench by ``signoff
run --only bench``.

.. list-table::
   :header-rows: 1

   * - Landing FIFO
     - Synthesized cells
     - Registers
     - Workload, records per cycle
   * - eight chunks (the design)
     - 182,659
     - 51,087
     - 7.9922
   * - four chunks
     - 176,635
     - 46,899
     - 6.9198

Half the FIFO takes 6,024 cells off, which leaves the netlist over the 170,000 that the locked limits
call the ceiling, and costs the workload 13% of the line rate. The bench passed the copy, since its
``workload`` run reported the throughput without bounding it. It now fails below 7.99 records per
cycle, and the change is kept as the sign-off fault ``landing_fifo_half``
(``tests/faults/landing_fifo_half.patch``). At commit 6ef747e, which added both, ``signoff run
signoff/sra.toml --only bench,faults`` passed: the bench at 7.9922, and the fault caught by
``run/test=workload`` at 6.9198 records per cycle.

Decision: the FIFO stays at eight chunks.
