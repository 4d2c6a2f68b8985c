SRAM clock pins on the tree
===========================

The usual cure for SRAMs that the tree builder clocks early is to take their clock pins off the tree
and hang them on the register tree after it is built. Here every SRAM is already behind a clock gate
of its own, the ``u_macro_gate`` of its wrapper, and that gate is a sink of the register tree. Two
runs from the same placement, both with SLVT tree cells and the macro gates sized to ``ICGx5``,
settled which way is better.

* ``cts2`` left the clock pins connected. The tree builder counts the time behind the design's own
  gates, so it balanced each macro pin with the registers.
* ``cts3`` took the pins off their gates before the tree and put them back after it. The gates were
  then balanced as if they were registers, and the macros came a gate delay later.

.. code-block:: text

   cts2  slow mean register latency of clk 335.4
   cts2  slow macro clock u_vertex_table.buffers\[0\].banks\[5\].u_sram.u_macro 311.5:360.5
   cts3  slow mean register latency of clk 339.5
   cts3  slow macro clock u_vertex_table.buffers\[0\].banks\[5\].u_sram.u_macro 372.1:426.0

.. list-table::
   :header-rows: 1

   * - Run
     - SRAM clock pins
     - Macro clock vs. mean, slow (ps)
     - Macro clock vs. mean, fast (ps)
     - Hold buffers
     - WNS (ps)
     - TNS (ns)
   * - ``cts2``
     - on the tree
     - -6 to +11
     - -2 to +13
     - 13,971
     - -57.5
     - -66.2
   * - ``cts3``
     - off, put back after
     - +51 to +82
     - +30 to +51
     - 15,054
     - -49.6
     - -52.0

The pins stay on the tree. With them on it the SRAMs take 1,083 fewer hold buffers, and the read
path out of the spill buffer keeps 17 ps of slack against none in ``cts3``. The better setup result
of ``cts3`` does not come from the macros: its worst paths lie between registers (``u_vertex_best``
compares and ``u_reducer`` stages), where the two trees differ by chance, and the SRAM write data of
the spill buffer missed setup by 11 to 19 ps in both runs.

The SLVT tree cut the latency from about 410 ps (LVT, first run) to about 350 ps, and the spread of
the registers with derates from 92 to 79 ps. A tree that spends skew on the failing paths was tried
next, with the bound raised to 100 ps and 50 ps allowed for it. The tree builder declined, since
hold at a clock gate or a port is not checked or cannot be mended, and built the same tree as
``cts2``. That run was stopped after the tree.

What was not checked: the clock slew at the SRAM pins after routing, and the spread of the port
registers against sign-off's limit of 30 ps or 5% of the period.
