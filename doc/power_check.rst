Power at three loads
====================

The accumulator must spend little standard-cell power when it has no traffic or only part of it. This
check measures the standard-cell power of the routed ``sra`` at three loads, from activity that the
testbench ``tests/power_tb.sv`` drives through the final netlist, and compares idle and quarter load
with full load. It also confirms that no SRAM macro is enabled or clocked while the block is idle.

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

Each window is a run of its own, chosen by ``+load``, with the same reset and the same case data
(``tests/cases/workload``). Both resets are held for 16 cycles and released together. ``csr_clk_en``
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
``Macro`` row, which holds exactly the 20 fakeram instances. The power of the full-load window is also
listed per instance, and the sum over the standard cells must agree with the report within 0.5%.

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
   * - ``full_instances.tsv``
     - full-load power of each standard cell, in W, for the static IR analysis. The first row names the
       columns ``instance`` and ``total_w``. Names are those of the netlist without escapes, and the
       macros are not listed.

``check-power-test`` runs the full-load and quarter-load windows into ``build/checks/power/swapped`` and
gives the full-load activity to the idle window. It passes only when the script exits with 1 and
reports idle at 100.0% of full load and macros clocked at idle.

What is left out
----------------

The simulation has no delays, so glitches are not counted and combinational power is low by their
share. The macros' own power is left out of every figure and of the instance list. Time that a net spent
unknown counts as neither high nor low. Only one workload is measured, in one window for each load, at
TT only. The testbench does not read the block's registers, so stalls inside the block are seen only
through the record rate.

Measured figures
----------------

Run on ``FINAL_RESULTS=/tmp/cirun4/main/build/pnr/results/asap7/sra/base`` (226,854 standard cells,
20 macros), with powers in mW:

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
     - 3.909
     - 0.431
     - 0.340
     - 3.138
     - 2.578
   * - quarter
     - 2.000
     - 32.997
     - 12.960
     - 9.130
     - 10.908
     - 4.349
   * - full
     - 7.979
     - 103.589
     - 46.016
     - 31.730
     - 25.843
     - 8.783

Idle is 0.038 of full load and quarter load 0.319, and no macro was active at idle, so the check
passed. On 4 threads the check took 4 min 22 s (simulations of 144, 48 and 5 s, power run of 37 s),
and the test 4 min 51 s. Most of the time goes to the full-load simulation, which varied from 120 to
144 s between runs. On the same full-load pin activity, OpenSTA 3.1.0 (``sta``) gave the same
group figures to three digits, in 16 minutes.
