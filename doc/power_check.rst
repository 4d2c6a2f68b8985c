Power at three loads
====================

The accumulator must spend little standard-cell power when it has no traffic or only part of it. This
check measures the standard-cell power of the routed ``sra`` at three loads, from activity that the
testbench ``tests/power_tb.sv`` drives through the final netlist, and compares idle and quarter load
with full load. It also confirms that no SRAM macro is enabled or clocked while the block is idle.

Full load is the line-rate ``workload`` case, whose spilled vertices are few and short. The same
check also measures the ``peak`` case, line-rate input whose spilled vertices keep compaction passes
in the chunk slots that fresh input leaves free, where the block draws the most. The budgets of idle
and quarter load are shares of the ``workload`` figure. The peak figure has no budget of its own, and
its per-instance power is the load of the static IR check at 1.25 times. Sign-off's own power and IR
checks take their activity from the bench's ``peak`` run as well, between its first and last
measuring window.

Running
-------

``make check-power`` runs the check and ``make check-power-test`` shows it failing once. Both read the
routed design from ``FINAL_RESULTS`` and start neither synthesis nor layout.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``FINAL_RESULTS``
     - ``build/pnr/results/asap7/sra/base``
     - folder of ``6_final.v``, ``6_final.spef`` and ``6_final.sdc``
   * - ``CHECK_THREADS``
     - 4
     - threads of the simulator and of the power run
   * - ``SIM``, ``SIM_ACTIVITY``, ``PNR``
     - ``tools/tools.mk``
     - the simulator, its options that write a SAIF file of one scope from a start time, and the layout
       tool that runs the power commands

``SIM_ACTIVITY`` is a pattern with the fields ``{file}``, ``{scope}`` and ``{start}`` (in ps), which
``scripts/power_loads.py`` fills in for each window. The cell models come from the rule of
``build/checks/cells/asap7_cells.v`` in ``scripts/checks.mk``.

Windows
-------

Each window is a run of its own, chosen by ``+load``, with the same reset and the case data of
``tests/cases/workload``, except the peak window, which runs at full load on ``tests/cases/peak``. Both resets are held for 16 cycles and released together. ``csr_clk_en``
alternates, ``res_tready`` stays high, and the test inputs stay low. No register is written, because
the workload needs no configuration. The descriptors of a batch are sent before its
records, as in the bench. A new beat may start only in the cycles of the load's spacing, and a beat that
is offered is held until it is taken.

.. list-table::
   :header-rows: 1

   * - Window
     - Spacing of both streams
     - Cycles measured
     - Accepted records per cycle
   * - idle
     - no traffic
     - 200 to 2,200
     - exactly 0
   * - quarter
     - one beat in 4 cycles
     - 4,800 to 7,800
     - 1.8 to 2.2
   * - full
     - every cycle
     - 1,600 to 3,600
     - 7.5 to 8.0
   * - peak
     - every cycle
     - 1,120 to 4,520
     - 7.5 to 8.0

At quarter load the records of the first batch wait about 4,100 cycles for its descriptors, and at full
load about 1,050, so each window opens several hundred cycles after the records begin. A window that
carries a record rate outside its range, or a run that returns a wrong or unknown result, cannot be
judged.

Method
------

The simulator writes the activity of ``power_tb.dut`` from the window's first falling edge to the end
of the run, and the driver checks that the file lasts exactly the window. The file holds the nets of the
flat netlist, but the power commands annotate pins, so the driver writes a second SAIF in which every
pin of every instance and every port carries the activity of its net. The names are written without
escapes, because the power commands do not match escaped dots and dollar signs. The number of pins
annotated must equal the number written.

The power run uses OpenROAD commands only (``read_liberty``, ``read_verilog``, ``read_sdc``,
``read_spef``, ``read_saif``, ``report_power``), at the typical corner with the TT Liberty of the LVT,
RVT and SLVT cells and the two fakeram views. The SDC names the slow library in ``set_driving_cell``,
so a copy without the ``-library`` option is read. Standard-cell power is the ``Total`` row less the
``Macro`` row, which holds exactly the 20 fakeram instances. The power of the full-load and peak
windows is also listed per instance, and the sum over the standard cells must agree with the report within 0.5%.

Idle macros are counted from the idle window's own activity. A macro counts when the net on its
``clk`` or ``ce_in`` pin toggled, was high or was unknown for any part of the window.

Limits and results
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
   * - idle standard-cell power / full-load standard-cell power
     - at most 0.15
   * - quarter-load standard-cell power / full-load standard-cell power
     - at most 0.40
   * - macros with ``clk`` or ``ce_in`` active at idle
     - 0

The script prints one line for each figure and ends with ``power_loads: PASS`` or ``power_loads:
FAIL``. It exits with 0 on a pass, 1 when a limit is missed and 2 when the check cannot run (a missing
input or variable, a simulation without its summary, a time-out, a window of the wrong load, a report
line that cannot be read, or pins left unannotated).

.. list-table:: Files in ``build/checks/power``
   :header-rows: 1

   * - File
     - Contents
   * - ``idle.log``, ``quarter.log``, ``full.log``
     - simulation logs, with the traffic of each window
   * - ``idle.saif``, ``quarter.saif``, ``full.saif``
     - net activity from the simulator
   * - ``*.pins.saif``
     - pin activity for the power run
   * - ``power.tcl``, ``power.log``, ``*.power.txt``, ``*.annotation.txt``
     - the power run and its reports
   * - ``full_instances.tsv``, ``peak_instances.tsv``
     - full-load and peak power of each standard cell, in W. The peak file is the load of the static IR
       analysis. The first row names the columns ``instance`` and ``total_w``. Names are those of the
       netlist without escapes, and the macros are not listed.

``check-power-test`` runs the full-load and quarter-load windows into ``build/checks/power/swapped`` and
gives the full-load activity to the idle window. It passes only when the script exits with 1 and
reports idle at 100.0% of full load and macros clocked at idle.

What is left out
----------------

The simulation has no delays, so glitches are not counted and combinational power is low by their
share. The macros' own power is left out of every figure and of the instance list. Time that a net spent
unknown counts as neither high nor low. Two cases are measured, in one window for each load, at
TT only. The testbench does not read the block's registers, so stalls inside the block are seen only
through the record rate.

Measured figures
----------------

The routed layout of commit fd208b1 (229,298 standard cells, 20 macros) was measured by ``make
check-power`` inside ``make signoff`` at that commit, with powers in mW:

.. list-table::
   :header-rows: 1

   * - Window
     - Records per cycle
     - Standard cells
     - Sequential
     - Combinational
     - Clock
     - Macros, left out
   * - idle
     - 0.000
     - 3.484
     - 0.431
     - 0.343
     - 2.710
     - 2.578
   * - quarter
     - 2.000
     - 33.375
     - 13.251
     - 8.817
     - 11.308
     - 4.348
   * - full
     - 7.979
     - 105.028
     - 46.851
     - 30.811
     - 27.367
     - 8.751
   * - peak
     - 7.676
     - 132.141
     - 61.436
     - 35.740
     - 34.965
     - 10.603

Idle is 0.033 of full load and quarter load 0.318, and none of the 20 macros had ``clk`` or ``ce_in``
active at idle, so the check passed (``power_loads: PASS idle 3.3% and quarter load 31.8% of full load
(105.028 mW), no macro enabled at idle``). The peak window draws 1.258 times the full-load standard-cell power. The share
of each unit was not broken down.

The layout of commit 7c6c914 (233,658 standard cells) drew 4.303, 35.241, 109.329 and 136.948 mW in the
same windows, at the same record rates. This layout has 1.9% fewer cells and draws 19.0% less at idle
and 3.5% to 5.3% less under load. Of the 0.82 mW saved at idle, 0.46 mW is in the clock group and
0.34 mW in the combinational group. At full load and peak the clock group rose by 0.15 and 0.35 mW,
while the sequential and combinational groups fell in every window. How much of the change is due to the RTL
and how much to the layout was not separated, and the threshold-voltage mix of the cells is not among
the check's outputs.

On 4 threads the check took 336 s, and ``check-power-test`` took 305 s and failed as required, with idle
at 100.0% of full load and 17 of the 20 macros enabled or clocked at idle.