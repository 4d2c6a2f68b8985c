Hold in both modes
==================

Sign-off's timing of the 1,015-row trial layout (outline_1015.rst) found one input hold path of the
scan shift mode short at FF:

.. code-block:: text

   fail hold/shift/FF: -0.000214 ns (at least 0), csr_wdata[1] to u_csr_regs.write_data_q[1]$_DFF_P_/D

The layout flow had read and repaired hold under the func constraints only. The shift constraints
give every port a hold budget of zero from the core clock's mean arrival, while func gives the
AXI4-Lite ports theirs from the register clock, so the same path has less hold slack in shift. The
routing stage and the final report now time the shift mode beside func at both corners
(flow/shift_mode.tcl, read by the route repair hook), and the route repair holds both modes to the
same margin. The route gate reads setup and hold of all four scenes.

With a margin of 10 ps, sign-off read 8.6 ps of hold at FF in both modes, 1.5 ps below the flow's
own extraction. The route repair margin was raised to 12 ps. The flow then reads 12.1 ps at FF in
both modes and 10.1 ps of setup at SS, and inserts 7,884 hold buffers where it had inserted 5,920.

Each row is sign-off's ``slack`` check (``signoff run signoff/sra.toml --only slack,...`` with an
output folder of its own) on the routed layout, in ps:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, func SS
     - Hold, func SS
     - Hold, func FF
     - Hold, shift SS
     - Hold, shift FF
     - Worst AXI4-Lite input hold, shift FF
   * - trial, func repaired to 10 ps (commit 0987c92)
     - +15.3
     - not recorded
     - +8.6
     - not recorded
     - -0.0002
     - -0.0002 (``csr_wdata[1]``)
   * - both modes repaired to 10 ps (commit 73be5af)
     - +15.3
     - +20.5
     - +8.6
     - +20.5
     - +8.6
     - +10.6 (``csr_wdata[3]``)
   * - both modes repaired to 12 ps (commit 015a355)
     - +15.3
     - +24.1
     - +10.5
     - +24.1
     - +9.5
     - +9.5 (``csr_awaddr[0]``)

In the last run the worst hold at FF is in the shift mode, from ``csr_awaddr[0]`` to
``u_csr_regs.write_select_q[1]``, and the worst in func a scan path inside the sorter's first rank.
Setup at SS is met by 15.3 ps, from the reducer to the candidate queue. All 36 items of the check
passed.

The flow's own timing reads the AXI4-Lite input paths of the shift mode more generously than
sign-off. On the layout of commit 73be5af it read ``csr_wdata[1]`` at +18.2 ps at FF, where the worst
such path in sign-off's report was +10.6 ps. The constraints' helper chooses the reference register
for the mean clock arrival over every scene loaded in the flow, and over one corner in each of
sign-off's timing runs, which may account for the gap; it was not traced further. The margin at
these ports therefore comes from the general 12 ps, not from a figure that the flow sees.
