Static IR drop check
====================

The supply grid of the block must hold the static drop on each rail, VDD and VSS, to 3% of the supply
at 1.25 times full-load power. Full load here is the peak draw, the ``peak`` case of line-rate input
whose spill passes fill the free sorter slots. On the layout of the RTL of commit 3390163 it draws 1.256 times the
standard-cell power of the ``workload`` case (document "Power at three loads", section "Measured
figures"). The check solves both rails of the final layout with OpenROAD's power grid analysis, fed
from the bumps that sign-off also uses, and draws a map of each rail. Sign-off judges the drop at the
peak case's power on its own. This check is the 1.25 times analysis, with the pictures.

Running the check
-----------------

``scripts/ir.mk`` holds two targets:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``check-ir``
     - the analysis of both rails, a result line per rail and a final ``ir_check: PASS`` or
       ``ir_check: FAIL`` line
   * - ``check-ir-test``
     - the same grid fed from a single bump per rail, which must fail on both rails

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``FINAL_RESULTS``
     - ``build/pnr/results/asap7/sra/base``
     - folder of ``6_final.def``
   * - ``INSTANCE_POWER``
     - ``build/checks/power/peak_instances.tsv``
     - power of each instance at peak load, tab separated: instance name, watts
   * - ``IR_THREADS``
     - 4
     - threads of ``openroad``

Neither target starts synthesis or layout. ``scripts/ir_check.py`` runs the analysis and exits with 0
when both rails meet the limit, 1 when a rail misses it, and 2 when the check cannot run. A missing
input, a crash of ``openroad``, a missing or unreadable report section, a power that differs from the
one set, a grid resistance outside the range of the platform, or a missing map gives 2 and never a pass.

Load
----

Every standard cell draws 1.25 times its peak power from ``INSTANCE_POWER``. The SRAM macros draw
fixed estimates of their power at full access, scaled by the same factor, whatever the power file lists
for them:

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Full access (mW)
     - Load in the check (mW)
   * - ``fakeram7_128x64``
     - 16
     - 2.5
     - 3.125
   * - ``fakeram_256x128``
     - 4
     - 5.0
     - 6.25

The macros draw 75 mW together. Fill, decap and tap cells draw nothing. A cell with signal pins that is
missing from the power file, or a name in the file that is not in the layout, stops the check, because
it points to a power file of another netlist. Names are compared without the backslashes that escape
brackets, so either form is accepted.

The analysis reads the LEF views and the DEF, and no Liberty file. With Liberty loaded, the solver adds
its own power estimate of every cell that has a model, at default switching activity, to the power
given by ``set_pdnsim_inst_power``, and the total power in its report does not always show the
difference. The load of the check is therefore exactly the power file and the macro estimates, and the
current of each instance is its power divided by the supply.

A cell's current enters the grid at its M1 supply pins. A macro's current enters at a terminal node
that is tied with 1 mOhm links to one node on each M4 stripe of its supply pin, at the stripe node
closest to the macro centre. The voltage file lists that terminal on M1 at the macro centre, which is
only its name. The solver reports the worst drop over all grid nodes, and the check compares that
figure with the limit. The solver prints three significant digits, so the total power that it reports
may differ from the power set by 0.6% at most.

Supply and sources
------------------

VDD is set to the ``nom_voltage`` of the typical-corner Liberty files, read by the check itself, which
is 0.7 V for every library in use. VSS is held at 0 V, and its drop is the rise above 0 V. The
percentage is taken of 0.7 V on both rails.

``flow/power_sources.toml`` lists three source points on each M9 strap under each bump.
``scripts/ir_sources.py`` writes them as ``analyze_power_grid`` source squares of 1.6 um, which lie
inside the 1.8 um M9 straps, at the rail's voltage. Bumps are taken as ideal sources: no bump, package or board
resistance is modelled.

Grid resistance
---------------

M1 to M7 and the vias take the ``set_layer_rc`` lines of the platform's ``setRC.tcl``, in its units of
kOhm and um, which the script sets with ``set_cmd_units`` because no Liberty file sets them. The rest of
``setRC.tcl`` sets signal wire values that the analysis does not use. The platform gives M8 and M9 no
resistance, so they take the per-length values of the platform's extraction rules at the layers'
minimum width of 0.04 um:

.. list-table::
   :header-rows: 1

   * - Layer
     - ``set_layer_rc -resistance``
     - Sheet resistance (ohm/sq)
   * - M1
     - 7.04175E-02
     - 1.268
   * - M7
     - 1.25311E-02
     - 0.401
   * - M8
     - 8.44656E-03
     - 0.338
   * - M9
     - 8.89465E-03
     - 0.356

The rule values are in the same units as ``setRC.tcl``, whose M6 and M7 figures match the rules to
within 0.2%, so they are resistance per unit length and not per square. The sheet resistances in the
table are those that the tool derives. The analysis log lists them for M1, M2 and M5 to M9, with the
resistance of a V1 and a V8 cut (17.2 and 6.3 ohm). The check stops with exit 2 when a listed metal lies
outside 0.1 to 5 ohm/sq or a via outside 1 to 100 ohm, because a slip in the units scales the whole
grid by powers of ten.

Outputs
-------

All outputs go to ``build/checks/ir``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``VDD.vsrc``, ``VSS.vsrc``
     - source squares of each rail
   * - ``VDD_voltage.csv``, ``VSS_voltage.csv``
     - voltage at every instance supply terminal
   * - ``sra_ir_vdd.png``, ``sra_ir_vss.png``
     - drop on the M1 rails with its scale, macros outlined, under 300 kB
   * - ``ir_drop.log``
     - the analysis log with the solver's report per rail
   * - ``one_bump/``
     - the same files from ``check-ir-test``

Measured results
----------------

The routed layout of the RTL of commit 3390163 was measured by ``make check-ir`` inside ``make
signoff`` started at that commit, with the peak power of ``make check-power`` (229,853 cells, 0.1664 W
at 1.25 times, with the macros 0.2414 W) and the 17 ``VDD`` and 16 ``VSS`` bumps at a 50 um pitch of
``flow/power_sources.toml`` (138 and 129 source points). The solver reported the drops below (in mV),
beside those of the layouts of commits 7c6c914 and fd208b1, with the same bumps and each its own peak
power:

.. list-table::
   :header-rows: 1

   * - Layout
     - Power set (W)
     - VDD worst
     - VDD average
     - VSS worst
     - VSS average
     - Result
   * - 7c6c914
     - 0.2462
     - 14.5 (2.07%)
     - 5.0
     - 16.7 (2.39%)
     - 5.0
     - PASS
   * - fd208b1
     - 0.2402
     - 15.7 (2.24%)
     - 4.8
     - 17.0 (2.43%)
     - 4.9
     - PASS
   * - 3390163
     - 0.2414
     - 14.6 (2.09%)
     - 4.8
     - 16.3 (2.33%)
     - 4.9
     - PASS

The check's result lines of the 3390163 run:

.. code-block:: text

   ir_check: VDD worst 14.6 mV (2.09% of 0.70 V), average 4.8 mV, worst of 484700 cell terminals 14.6 mV at FILLER_470_4846 (264.0060, 129.3300), limit 3%: pass
   ir_check: VSS worst 16.3 mV (2.33% of 0.70 V), average 4.9 mV, worst of 484700 cell terminals 16.3 mV at clkbuf_2_2__f__052998_ (344.4660, 140.9400), limit 3%: pass
   ir_check: PASS VDD 2.09%, VSS 2.33% against 3% at 1.25x load, all bumps, analysis 402 s

The fd208b1 run took 414 s and the 7c6c914 run 394 s for the analysis.

The maps of the 3390163 run are runs/sra_ir_vdd.png and runs/sra_ir_vss.png. Both worst points lie in
the south-east arm under the notch. The block uses about 70% and 78% of the 3% budget, and the chip's
own drop adds to it. The mesh was made denser for these bumps (M8 and M9 1.8 um wide at a 6 um pitch, from 1.6 um at
10 um), since with the old mesh the same check failed on the layout of commit 7e0954a (run record
"Batch ends at line rate, bumps at 50 um, and the new layout", section "Bumps and grid").

``check-ir-test`` fed each rail from its first bump (9 source points) in the same run and failed on
both rails as required, with ``VDD`` at 60.43% and ``VSS`` at 45.29%, in an analysis of 371 s.

Earlier runs, on the 1,014-row layout of commit 449bc9a with the workload's full-load power and the 55
bumps per rail that were then written for the first outline, found and removed a fault of the analysis
itself. The runs below use the final layout ``6_final.def`` of the stable design (483,299 instances
with fill), the power file ``build/checks/power/full_instances.tsv`` (0.1295 W of cells at 1.25 times,
with the macros 0.2045 W), and ``flow/power_sources.toml`` as it then stood (55 bumps and 252 source points
per rail).

The check before and after the analysis stopped reading Liberty, from ``check-ir`` and
``check-ir-test`` (drops in mV):

.. list-table::
   :header-rows: 1

   * - Run
     - VDD worst
     - VDD average
     - VSS worst
     - VSS average
     - Result
   * - all bumps, TT Liberty read
     - 670 (95.7%)
     - 191
     - 483 (69.0%)
     - 184
     - FAIL
   * - all bumps, no Liberty
     - 10.8 (1.54%)
     - 2.22
     - 8.90 (1.27%)
     - 2.09
     - PASS
   * - one bump per rail, TT Liberty read
     - 44,200
     - 36,400
     - 39,100
     - 31,600
     - FAIL
   * - one bump per rail, no Liberty
     - 666 (95.1%)
     - 526
     - 593 (84.7%)
     - 458
     - FAIL, as required

The worst VDD node is the supply terminal of ``u_vertex_table.buffers[0].banks[0].u_sram.u_macro``
at (10.52, 259.20) um, and the worst VSS node that of ``u_vertex_table.buffers[0].banks[2].u_sram.u_macro``
at (95.52, 258.82) um. The old figures are 62 times (VDD, all bumps) and 66 times (VDD, one bump) the
new ones, so the old runs solved roughly 60 times the current that was set.

Separate VDD solves without Liberty, with all bumps, show that the solve is linear in the power set:

.. list-table::
   :header-rows: 1

   * - Load
     - Power set (W)
     - Reported (W)
     - Worst (mV)
     - Average (mV)
   * - cells only
     - 0.1295
     - 0.129
     - 9.26
     - 1.96
   * - macros only
     - 0.075
     - 0.075
     - 10.5
     - 0.263
   * - cells and macros
     - 0.2045
     - 0.204
     - 10.8
     - 2.22
   * - cells and macros, doubled
     - 0.4090
     - 0.409
     - 21.5
     - 4.44

At every one of the 483,299 terminals, the drop of the combined load equals the sum of the two partial
drops, and the doubled load gives twice the drop, both to within 1 uV, the resolution of the voltage
file. ``write_pg_spice`` of the combined load, with every instance given a power (it stops with
``map::at`` when any is left unset), holds 225,669 current sinks that add up to 0.29212 A. At 0.7 V
this is 0.20448 W, the power set.

The same VDD solves with only ``asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz`` read give:

.. list-table::
   :header-rows: 1

   * - Load set
     - Reported (W)
     - Worst (mV)
     - Average (mV)
   * - macros only, cells left unset
     - 0.667
     - 58.7
     - 8.72
   * - cells and macros
     - 0.204
     - 60.5
     - 10.7

Terminal by terminal, the second row equals the first plus the cells-only solve without Liberty, to
within 1 uV. The cells of the library drew their default-activity power in both runs, with or without
a power set for them, and the report showed it only when they were left unset. With the full TT set
the extra current was not measured directly. The factor of about 60 between the old and new figures
fits the same cause.

Without Liberty, the analysis of both rails with the maps took 614 s in ``check-ir`` (``IR_THREADS``
of 4) and 682 s in ``check-ir-test`` (``IR_THREADS`` of 1), against 1408 s for ``check-ir`` with
Liberty, all on a shared machine. Reading the DEF takes about 30 s and setting the power of every
instance about 10 s. The solve of each rail takes 4 to 5.5 minutes on a single core, whatever
``IR_THREADS`` is, and the maps a few seconds.

Not covered
-----------

The check is static only. It leaves out dynamic drop and decoupling, electromigration, the bump and
package resistance, temperature, and any resistance inside the standard cells and macros. The result is
only as good as ``INSTANCE_POWER``, whose activity the check takes as given, and as the fixed macro
estimates.

Known limits
------------

The macro current enters each M4 stripe at one node near the macro centre instead of along the whole
stripe, so the drop at the macro terminal includes some stripe resistance that the silicon spreads out.
On the layout of commit 449bc9a the worst node of each rail was such a terminal. On that of fd208b1 the
worst macro terminal took 11.9 mV on ``VDD`` and 8.0 mV on ``VSS``, below the worst cell terminals; it
was not read on the layout of 3390163. Of
the macros inspected in ``write_pg_spice`` on the layout of 449bc9a,
``u_vertex_table.buffers[0].banks[0].u_sram.u_macro`` has links to all 28 VDD stripes, and
``u_spill_manager.g_macro[0].u_sram.u_macro`` to 109 of its 110. The other macros and the VSS pins were
not inspected.

The total power in the solver's report is compared with the power set, but it is not proof of the
current that was solved, because with Liberty loaded the two differed without the report showing it.
The check guards against this only by reading no Liberty file. Any later change that loads Liberty
into the same run brings the extra current back.

Only the ``set_layer_rc`` lines of ``setRC.tcl`` are taken, matched by their first word. A value that
the platform sets in another form would be left out without notice, unless it moves a listed layer
outside the checked range.

One run of ``check-ir`` stopped in the map step, after both solves, with ``GUI-0070`` (invalid command
name ``gui::setheatmap``) and gave exit 2. The script file was changed while that run was in progress,
and the two checks run since then drew both maps without error, so the cause is not settled.
