Top sign-off runs
=================

Whole sign-off runs were made on three routed tops. A first run on T6 was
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
