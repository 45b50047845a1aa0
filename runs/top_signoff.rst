Top sign-off runs
=================

Whole sign-off runs were made on four routed tops. A first run on T6 was
stopped, because its netlist named a net and a cell alike and could not be
read.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (SS)
     - Hold (FF)
     - IR drop, VDD and VSS
     - Failing items
   * - T7
     - -1.8 ps
     - -55.3 ps (shift mode)
     - 6.51%, 4.24%
     - loops through ``scan_out``, scan-enable slew, setup and shift-mode
       hold, the shift-mode reset crossing entry, a reason missing on an
       exception, IR
   * - T8
     - +56.4 ps
     - +11.4 ps
     - 4.03%, 2.75%
     - DRC (M6.W.2, two markers on the 1 um centre straps), IR
   * - T11
     - +3.9 ps
     - +10.3 ps
     - 2.60%, 2.34%
     - IR
   * - T15
     - +7.7 ps
     - +9.5 ps
     - 2.62%, 2.35%
     - none under the shares of 0.3% and 2.7% (the stale open-items row for IR)

T11 is the routed top of the record on the top's routing, after its ECO. Its
first whole run with ``--record`` passed 27 checks, and failed only where
the open-items file still named slack and electrical checks from T8 that now
passed. The second whole run, with the open items of this record, is the one
that the README quotes:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 2.604 % (at most 2), 18.2 mV at u_slice4 (579.048, 104.092)
           fail drop/VSS: 2.3373 % (at most 2), 16.4 mV at u_slice7 (915.816, 104.08)
   PASS  drc          3 of 3 items passed
           note: the deck ran on 412 of the die's 2058 windows; --seed draws others
   PASS  goals        3 of 3 items passed

Setup slack at SS is +3.9 ps in the functional mode (a crossing path from
the status word into the register file, under its 943 ps bound) and +676.8 ps
in shift mode. Hold slack is +10.3 ps at FF in both modes. The run counted
462.2 mW at TT on the workload, 54.6 mW of it in each slice. The DRC deck ran
on a fifth of the die's windows, as it does by default, so the other windows
were not checked.

The IR run draws each slice's current at the midpoints of its 34 M5 supply
pins, all on the slices' centre line. Top cells near that line read 8 to
12 mV of drop and the slices' nodes 16 to 18 mV. The bump rows now stand on
that line, and M9 is 4 um wide, which took VDD from 4.03% to 2.60%. The rest
of the drop lies in the lateral run of the 0.6 um M6 centre straps between
the M7 crossings and the pin midpoints, and in the M8 mesh between the bump
columns. Widening or doubling M8 was tried in the three runs of T9, and
doubling the M7 straps in run T12, but each of them left global routing 35 to
77 ps further behind (T12 missed by 101.5 ps), so the item stays open.

Rebuilt on the slice of S9
--------------------------

The top was built again on the views of run S9, whose ``up_taken`` and
``scan_out`` budgets came from the flat run on T11. Its own RTL, floorplan and
grid were unchanged, and synthesis gave 21,581 cells of its own (21,570 on
T11's views).

Run T13, the first such layout, failed one endpoint in a timing-only run
(``--only slack,electrical``):

.. code-block:: text

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.025518 ns (at least 0), rst_n to u_clk_reset_sync.u_sync.meta$_DFF_P_/D; 1 of 16397 endpoints miss, by 0.02552 ns in all

The reset's input delay took the mean clock arrival of the port registers
(748.6 ps at SS) as its reference, and the timer counts that ahead of the
``set_max_delay -ignore_clock_latency 943`` bound. The reset therefore had
194 ps of wire, not the one period from the pin that the port budget document
gives. The ECO's five shift-mode hold buffers on the same pin (shift mode
still times both resets from that mean arrival, with a hold check) then took
the path 25.5 ps past it. The functional SDC now gives both resets their zero
input delay at the clock's own edge. With that SDC alone, T13 as routed passed
setup at +7.7 ps and hold at +9.5 ps, and ``sdc``, ``constrained``,
``exceptions`` and ``clocks`` passed.

Run T14 rebuilt the top with the corrected SDC. The layout flow keeps the
resets' hold check, because shift mode needs it, and it now timed that check
from the clock's edge too: 189 ps that no mode asks for, mended with 23 hold
buffers on ``rst_n``, which left the reset's bound 11.4 ps of slack. The flow
SDC now sets both resets' input delay back to the mean arrival, so that the
layout times them as shift mode does and keeps them within one period of that
arrival, stricter than the functional bound. Run T15 is that flow. The layout
steps then saw T13's constraints again, and T15 repeated T13's ECO figures
and sign-off slacks to the picosecond.

.. list-table::
   :header-rows: 1

   * - Figure
     - T11
     - T13
     - T14
     - T15
   * - Setup (SS), functional SDC as then committed
     - +3.9 ps
     - -25.5 ps
     - +11.4 ps
     - +7.7 ps
   * - Hold (FF)
     - +10.3 ps
     - +9.5 ps
     - +9.6 ps
     - +9.5 ps
   * - Worst setup path
     - status word into the register file
     - ``rst_n`` into its synchronizer
     - ``rst_n`` into its synchronizer
     - ``pt_in_data[194]`` into stage 1
   * - ECO hold buffers, shift mode
     - 
     - 21
     - 8
     - 21

The whole run on T15 with ``--record`` passed 29 checks and failed only on the
open-items row for IR, which the new shares left with nothing to cover:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 197 s
   FAIL  ir           2 of 3 items passed, 693 s
           fail pending/*: nothing fails under the pending row fsc_top:ir: remove the row
   PASS  mutants      2 of 2 items passed, 1695 s
   PASS  drc          3 of 3 items passed, 2244 s
           note: the deck ran on 412 of the die's 2058 windows; --seed draws others
   SIGNOFF FAIL fsc_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, record

Static IR drop read 2.616% on VDD (18.3 mV at ``u_slice4``) and 2.347% on VSS,
against the top's share of 2.7%. The row was removed. Power on the workload
was 465.3 mW at TT, the clock latency 700.8 ps and the skew 65.0 ps.

DRC draws
---------

A whole run checks 412 of the top's 2,058 DRC windows. Four further draws of
the DRC check alone (``--only drc --seed N``, N = 11 to 14, each in its own
output folder) were run on the routed top of run T15, seeds 11 to 13 on four
cores each and seed 14 on eight, and ``scripts/drc_windows.py`` counted the
windows that the draws covered:

.. code-block:: text

   build/signoff/fsc_top: PASS 3 of 3 items passed, 2244 s, 282245 stock markers in 14 rules; 412 windows, 412 not in an earlier draw
   build/signoff/drc_fsc_top_seed11: PASS 3 of 3 items passed, 2905 s, 272825 stock markers in 14 rules; 412 windows, 207 not in an earlier draw
   build/signoff/drc_fsc_top_seed12: PASS 3 of 3 items passed, 2842 s, 275392 stock markers in 14 rules; 412 windows, 145 not in an earlier draw
   build/signoff/drc_fsc_top_seed13: PASS 3 of 3 items passed, 2825 s, 274793 stock markers in 14 rules; 412 windows, 113 not in an earlier draw
   build/signoff/drc_fsc_top_seed14: PASS 3 of 3 items passed, 1686 s, 278524 stock markers in 14 rules; 412 windows, 102 not in an earlier draw
   union: 979 of 2058 windows (47.6%)

No draw found a violation outside the rules that stock blocks break too. The
five draws covered 979 of the 2,058 windows, and the other 1,079 were not
checked. The further draws read a GDS that differs from the record run's only
in its date fields: the top's layout was merged again later from the same
``final.def``, and a comparison of the two files record by record, dates left
out, found them equal (15,776,408 records each).

After the machine was replaced, the top was rebuilt from commit 837ec1b (release
record, section *Rebuild on a replaced machine*) and the draws were run again
on that build, seeds 11 to 16 on four cores each, two at a time.
``scripts/drc_windows.py --save runs/drc_windows/top`` counted them and kept
each draw's window list in ``runs/drc_windows/top``, so that later draws can
be counted against these without their output folders:

.. code-block:: text

   build/signoff/fsc_top: PASS 3 of 3 items passed, 2052 s, 282245 stock markers in 14 rules; 412 windows, 412 not in an earlier draw
   build/signoff/drc_fsc_top_seed11: PASS 3 of 3 items passed, 3711 s, 272825 stock markers in 14 rules; 412 windows, 207 not in an earlier draw
   build/signoff/drc_fsc_top_seed12: PASS 3 of 3 items passed, 3823 s, 275392 stock markers in 14 rules; 412 windows, 145 not in an earlier draw
   build/signoff/drc_fsc_top_seed13: PASS 3 of 3 items passed, 3647 s, 274793 stock markers in 14 rules; 412 windows, 113 not in an earlier draw
   build/signoff/drc_fsc_top_seed14: PASS 3 of 3 items passed, 3749 s, 278524 stock markers in 14 rules; 412 windows, 102 not in an earlier draw
   build/signoff/drc_fsc_top_seed15: PASS 3 of 3 items passed, 3824 s, 279678 stock markers in 14 rules; 412 windows, 96 not in an earlier draw
   build/signoff/drc_fsc_top_seed16: PASS 3 of 3 items passed, 3818 s, 281169 stock markers in 14 rules; 412 windows, 98 not in an earlier draw
   union: 1173 of 2058 windows (57.0%)

Seeds 11 to 14 drew the same windows and found the same stock markers as
before, which also shows that the rebuilt top's layout matches the one they
first read. No draw found a violation outside the rules that stock blocks
break too. The seven draws covered 1,173 of the 2,058 windows, and the other
885 were not checked.
