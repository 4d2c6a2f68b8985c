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

The routed layout of the RTL of commit 3390163 (229,853 standard cells, 20 macros) was measured by
``make check-power`` inside ``make signoff`` started at that commit, with powers in mW:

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
     - 4.008
     - 0.433
     - 0.364
     - 3.211
     - 2.578
   * - quarter
     - 2.000
     - 33.999
     - 13.258
     - 8.962
     - 11.779
     - 4.349
   * - full
     - 7.979
     - 105.978
     - 46.954
     - 31.435
     - 27.589
     - 8.759
   * - peak
     - 7.676
     - 133.127
     - 61.544
     - 36.518
     - 35.065
     - 10.610

Idle is 0.038 of full load and quarter load 0.321, and none of the 20 macros had ``clk`` or ``ce_in``
active at idle, so the check passed (``power_loads: PASS idle 3.8% and quarter load 32.1% of full load
(105.978 mW), no macro enabled at idle``). The peak window draws 1.256 times the full-load
standard-cell power. The share of each unit was not broken down.

The layout of commit fd208b1 (229,298 standard cells) drew 3.484, 33.375, 105.028 and 132.141 mW in
the same windows, at the same record rates. This layout has 555 more cells and draws 0.52 mW more at
idle, 0.50 mW of it in the clock group, and 0.7% to 1.9% more under load. How much of the change is
due to the RTL (one register and the drop logic of the memory BIST hold) and how much to the new
layout was not separated.

The check's own run took 303 s on 4 threads, and ``check-power-test`` failed as required, with idle at
100.0% of full load and 17 of the 20 macros enabled or clocked at idle.
