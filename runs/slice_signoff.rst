Slice sign-off runs
===================

Five whole sign-off runs were made on the routed slice.

.. list-table::
   :header-rows: 1

   * - On
     - Setup (SS)
     - Hold (FF)
     - Failing layout items
   * - S2
     - +20.6
     - +4.7
     - routing (M4 spacing at SRAM seams, 4 markers)
   * - S4
     - +24.4
     - +7.9
     - electrical (``up_taken`` met logic with no buffer)
   * - S6
     - +16.0
     - +12.4
     - none (function checks failed on the testbench)
   * - S6
     - +16.0
     - +12.4
     - none; SIGNOFF PASS

On S6 every layout, timing and logic check passed: routing, DRC, LVS,
placement, grid, macros, slack, electrical, clocks, SDC, constraints,
exceptions, crossings, structure, equivalence, RTL match, power and IR drop.
The figures were 57.2% utilization, 23 ps clock skew, 231 ps clock latency,
9.9 ps port skew, 28.3 ps clock slew, 54.6 mW of power on the workload and
0.147% static IR drop. The worst setup path starts at the input port
``dn_cmd_data[61]`` under its 670 ps budget.

The verdict was still FAIL, on the function group and the record. Every bench
run failed with ``ERROR: pass-through flit took 1 cycles``, and the gate-level
runs with ``ERROR: isp credit 2 returned more often than taken at 1.515 ns``.
Both came from the testbench as it stood then. It drove its inputs on the
rising edge, which the simulator let the design see one edge early, so the
pass-through measured one cycle; the bench now drives on the falling edge. Its
pass-through neighbours also counted from time 0, so a gate-level run from a
random start counted the stages' unflushed contents, which have no reset; the
neighbours now count only after the idle inputs have flushed them. The record
check failed because ``runs/signoff.csv`` had no row yet.

A fourth whole run, with the corrected and strengthened testbench and
``--record``, gave SIGNOFF PASS: 27 checks passed and the rest were not
applicable (no antenna rules in the kit, no frozen start, no hardened block,
goal or fault at this level). Gate-level simulation passed 24 of 24 items,
coverage and mutants passed, and the figures above were unchanged. Its
figures are in ``runs/signoff.csv``.

Slice outline
-------------

Run S8 is the first on the outline that the specification derives from S7's
routed utilization (Floorplan, Slice size): a die of 100.062 x 200.070 um
around a core of 98.982 x 197.370 um. The flow was otherwise unchanged. The
routed slice came out at 54.0% of the core.

.. list-table::
   :header-rows: 1

   * - Figure
     - S7
     - S8
   * - Die
     - 18,896 um2
     - 20,019 um2
   * - Utilization
     - 57.2%
     - 54.0%
   * - Setup (SS) / hold (FF)
     - +16.0 / +12.4 ps
     - +14.0 / +9.8 ps
   * - Cell area
     - 4,861 um2
     - 4,864 um2
   * - Power (workload)
     - 54.7 mW
     - 54.6 mW

The whole run with ``--record`` gave SIGNOFF PASS with 28 checks passed,
including the new goal on ``die_area_um2`` (at most 20,020 um2). Its record
check had failed first on the die and core areas of S7, which is why the
figures were recorded again. The mutant check passed its bar but listed five
survivors, which the verification document takes up.

Rebudget from flat timing
-------------------------

Run S9 takes the two budgets that the routed flat run on T11 raised (the port
budget document, section *Routed flat run*): ``up_taken`` from 400 to 490 ps
and ``scan_out`` from 603 to 685 ps. The change is in the slice's functional
SDC and its sign-off configuration, and the slice went through synthesis and
layout again on the same outline and flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - S8
     - S9
   * - ``up_taken`` input delay, max
     - 400 ps
     - 490 ps
   * - ``scan_out`` output delay, max
     - 603 ps
     - 685 ps
   * - Synthesized cells
     - 23,407
     - 23,425
   * - Utilization
     - 54.0%
     - 54.1%
   * - Setup (SS) / hold (FF)
     - +14.0 / +9.8 ps
     - +12.8 / +11.8 ps
   * - Worst output setup (SS)
     - 
     - +39.0 ps, ``scan_out[3]``
   * - Static IR drop, VDD / VSS
     - 0.19%
     - 0.166% / 0.147%
   * - Power (workload)
     - 54.6 mW
     - 54.9 mW

The whole run gave SIGNOFF PASS with 29 checks passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 137 s
   PASS  ir           2 of 2 items passed, 844 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS fsc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst setup path is the reset input ``rst`` into its register, and the
slice absorbed both new budgets without a change to its RTL or floorplan. The
IR figure is judged against the share of 0.3%.

The S9 run was not written to ``runs/signoff.csv``, which still held S8's
figures (23,407 cells, setup +14.0 ps). A whole run with ``--record`` on S9,
rebuilt from commit 837ec1b on 23 December 2026 with 2 cores, wrote them:

.. code-block:: text

   synth_cells=23425 die_area_um2=20019 core_area_um2=19536 cell_area_um2=4891 wire_length_um=2.0467e+05 power_mw=54.858 setup_slack_ns=0.01277 hold_slack_ns=0.011755
   SIGNOFF PASS fsc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record, which is
why this run counts 28 checks passed and not 29.

DRC draws
---------

A whole run checks a sample of the die's DRC windows, 47 of the slice's 231.
Eight further draws of the DRC check alone (``--only drc --seed N``, N = 11 to
18, each in its own output folder) were run on the routed slice of run S9.
``scripts/drc_windows.py`` counts the windows that the draws covered, from
the clipped GDS that each draw keeps.

.. code-block:: text

   build/signoff/fsc_slice: PASS 3 of 3 items passed, 611 s, 21155 stock markers in 8 rules; 47 windows, 47 not in an earlier draw
   build/signoff/drc_fsc_slice_seed11: PASS 3 of 3 items passed, 351 s, 20566 stock markers in 9 rules; 47 windows, 29 not in an earlier draw
   build/signoff/drc_fsc_slice_seed12: PASS 3 of 3 items passed, 341 s, 21029 stock markers in 8 rules; 47 windows, 19 not in an earlier draw
   build/signoff/drc_fsc_slice_seed13: PASS 3 of 3 items passed, 355 s, 20841 stock markers in 9 rules; 47 windows, 12 not in an earlier draw
   build/signoff/drc_fsc_slice_seed14: PASS 3 of 3 items passed, 334 s, 20857 stock markers in 8 rules; 47 windows, 7 not in an earlier draw
   build/signoff/drc_fsc_slice_seed15: PASS 3 of 3 items passed, 346 s, 20668 stock markers in 8 rules; 47 windows, 3 not in an earlier draw
   build/signoff/drc_fsc_slice_seed16: PASS 3 of 3 items passed, 383 s, 19976 stock markers in 8 rules; 47 windows, 8 not in an earlier draw
   build/signoff/drc_fsc_slice_seed17: PASS 3 of 3 items passed, 346 s, 20792 stock markers in 8 rules; 47 windows, 5 not in an earlier draw
   build/signoff/drc_fsc_slice_seed18: PASS 3 of 3 items passed, 388 s, 19548 stock markers in 8 rules; 47 windows, 6 not in an earlier draw
   union: 136 of 231 windows (58.9%)

Every draw found no violation outside the rules that stock blocks break too,
which the check does not judge. The nine draws covered 136 of the 231
windows. Each new draw added fewer windows, so the draws are not uniform over
the die. The other 95 windows were not checked, and why the draws return to
the same windows was not found out.

After the machine was replaced, the slice was rebuilt from commit 837ec1b and
the draws were run again on that build with six more seeds (19 to 24), all
fourteen on two cores each. ``scripts/drc_windows.py --save runs/drc_windows/slice`` kept
each draw's window list in ``runs/drc_windows/slice``:

.. code-block:: text

   build/signoff/fsc_slice: PASS 3 of 3 items passed, 396 s, 21155 stock markers in 8 rules; 47 windows, 47 not in an earlier draw
   build/signoff/drc_fsc_slice_seed11: PASS 3 of 3 items passed, 914 s, 20566 stock markers in 9 rules; 47 windows, 29 not in an earlier draw
   build/signoff/drc_fsc_slice_seed12: PASS 3 of 3 items passed, 809 s, 21029 stock markers in 8 rules; 47 windows, 19 not in an earlier draw
   build/signoff/drc_fsc_slice_seed13: PASS 3 of 3 items passed, 735 s, 20841 stock markers in 9 rules; 47 windows, 12 not in an earlier draw
   build/signoff/drc_fsc_slice_seed14: PASS 3 of 3 items passed, 743 s, 20857 stock markers in 8 rules; 47 windows, 7 not in an earlier draw
   build/signoff/drc_fsc_slice_seed15: PASS 3 of 3 items passed, 847 s, 20668 stock markers in 8 rules; 47 windows, 3 not in an earlier draw
   build/signoff/drc_fsc_slice_seed16: PASS 3 of 3 items passed, 834 s, 19976 stock markers in 8 rules; 47 windows, 8 not in an earlier draw
   build/signoff/drc_fsc_slice_seed17: PASS 3 of 3 items passed, 780 s, 20792 stock markers in 8 rules; 47 windows, 5 not in an earlier draw
   build/signoff/drc_fsc_slice_seed18: PASS 3 of 3 items passed, 757 s, 19548 stock markers in 8 rules; 47 windows, 6 not in an earlier draw
   build/signoff/drc_fsc_slice_seed19: PASS 3 of 3 items passed, 868 s, 21778 stock markers in 8 rules; 47 windows, 4 not in an earlier draw
   build/signoff/drc_fsc_slice_seed20: PASS 3 of 3 items passed, 906 s, 20532 stock markers in 8 rules; 47 windows, 4 not in an earlier draw
   build/signoff/drc_fsc_slice_seed21: PASS 3 of 3 items passed, 799 s, 20415 stock markers in 8 rules; 47 windows, 3 not in an earlier draw
   build/signoff/drc_fsc_slice_seed22: PASS 3 of 3 items passed, 801 s, 21021 stock markers in 8 rules; 47 windows, 0 not in an earlier draw
   build/signoff/drc_fsc_slice_seed23: PASS 3 of 3 items passed, 789 s, 19968 stock markers in 8 rules; 47 windows, 2 not in an earlier draw
   build/signoff/drc_fsc_slice_seed24: PASS 3 of 3 items passed, 907 s, 21015 stock markers in 8 rules; 47 windows, 3 not in an earlier draw
   union: 152 of 231 windows (65.8%)

Seeds 11 to 18 drew the same windows and found the same stock markers as
before. The fifteen draws covered 152 of the 231 windows, all without a
violation outside the stock rules, and the other 79 windows were not checked.
The last six seeds added 16 windows between them.

DRC draws of S17 and FS9
------------------------

The slices of Release 1.2's state, S17 (1.06 GHz grade) and FS9 (fast grade),
each got three further draws of the DRC check alone (``--only drc --seed N``,
N = 11 to 13, on two cores each, beside other runs), counted with the window
of their whole run by ``scripts/drc_windows.py --save``, which kept the window
lists in ``runs/drc_windows/slice_S17`` and ``runs/drc_windows/slice_FS9``.
The clean ``make signoff`` rebuilt both slices with the same DEF and netlist
(the GDS differ only in their time stamps), so the draws hold for its layouts.

.. code-block:: text

   S17
   build/signoff/fsc_slice: PASS 3 of 3 items passed, 2863 s, 21115 stock markers in 9 rules; 47 windows, 47 not in an earlier draw
   build/signoff/drc_fsc_slice_seed11: PASS 3 of 3 items passed, 1489 s, 20869 stock markers in 9 rules; 47 windows, 27 not in an earlier draw
   build/signoff/drc_fsc_slice_seed12: PASS 3 of 3 items passed, 1551 s, 21088 stock markers in 8 rules; 47 windows, 16 not in an earlier draw
   build/signoff/drc_fsc_slice_seed13: PASS 3 of 3 items passed, 1504 s, 21019 stock markers in 9 rules; 47 windows, 12 not in an earlier draw
   union: 102 of 231 windows (44.2%)

   FS9
   build/signoff/fsc_slice_fast: PASS 3 of 3 items passed, 3179 s, 21365 stock markers in 8 rules; 47 windows, 47 not in an earlier draw
   build/signoff/drc_fsc_slice_fast_seed11: PASS 3 of 3 items passed, 1611 s, 20880 stock markers in 8 rules; 47 windows, 28 not in an earlier draw
   build/signoff/drc_fsc_slice_fast_seed12: PASS 3 of 3 items passed, 1598 s, 21027 stock markers in 8 rules; 47 windows, 17 not in an earlier draw
   build/signoff/drc_fsc_slice_fast_seed13: PASS 3 of 3 items passed, 1648 s, 21106 stock markers in 8 rules; 47 windows, 11 not in an earlier draw
   union: 103 of 231 windows (44.6%)

No draw found a violation outside the rules that stock blocks break too. The
four draws of each slice covered 102 and 103 of the 231 windows; the other
windows of S17 and FS9 were not checked.
