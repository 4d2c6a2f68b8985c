First clock tree
================

The first tree was built on the placed database of the full netlist (``cts1``) with a first version
of the flow's clock stage. The root clock gates and their stage gates were moved to the
middle of the pins they drive, since placement had left them in one cluster by the descriptor
ingress, up to 199 um from the registers they clock. ``scan_en`` got a buffer tree of its own in
place of the 20 levels of buffers and inverter pairs that the placer's repairs had grown, whose slew
reached 370 ps and whose arrival spread over 1.7 ns (no repair saw it, since case analysis holds
``scan_en``). The tree used LVT ``BUFx12f`` cells with a ``BUFx24`` root, clock wires priced on M5
and a skew bound of 40 ps. The SRAM clock pins were taken off the tree and put back on their wrapper
gates after it.

The tree itself came out balanced, with a latency of 395 to 425 ps and 30 ps of skew. Two things
went wrong around it.

* Every SRAM is clocked through the ``ICGx2`` of its wrapper, which drives the macro's 25 fF clock
  pin alone. The gate took 104 ps and gave a slew of 200 ps, so the macros were clocked 91 to 127 ps
  after the registers' mean latency (397 ps). Hold repair put in 18,836 buffers, 4,865 more than
  with the gates sized up and a tree of SLVT cells.
* With derates, registers in different gated branches lay up to 92 ps apart, against 30 ps of
  nominal skew. The long latency makes the 5% derates cost more.

.. code-block:: text

   slow  setup worst    -61.6 total  -119384.4
   slow  hold  worst     12.9 total        0.0
   fast  hold  worst      1.2 total        0.0
   slow macro clock u_spill_manager.g_macro\[0\].u_sram.u_macro 487.5:560.3

The macro gates are now sized to ``ICGx5`` before the tree is built, and the tree is built of SLVT
cells, which cut the latency by 60 ps (see the run record on the SRAM clock pins).

.. list-table::
   :header-rows: 1

   * - Run
     - Tree cells
     - Latency (ps)
     - WNS (ps)
     - TNS (ns)
     - Hold buffers
     - Macro clock vs. mean (ps)
   * - placement
     - ideal clocks
     - 0
     - -23.2
     - -1.4
     - 0
     - 0
   * - ``cts1``
     - LVT, ``ICGx2`` at the macros
     - 395 to 425
     - -61.6
     - -119.4
     - 18,836
     - +91 to +127

Timing is that of the stage's own repair on placement estimates at the slow corner. The clock slew
at the registers, the port registers' spread around the mean latency and the clock-gating checks
were not looked at separately in this run.
