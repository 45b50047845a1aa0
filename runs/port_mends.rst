Mends at the top's ports
========================

Six defects were seen at the top's ports of the Release 1.2 RTL, and the
layout flow bounded the resets more loosely than sign-off. Each was mended at
its cause in the RTL or the constraints, with a check in the testbench that
fails on the RTL of commit e3e9afe, and both grades were laid out again from
synthesis. The slices' RTL and flow did not change, so S22 and FS14 are
rebuilt from the same RTL and scripts as S21 and FS13. Building the slice at
4 and at 8 threads gave the same DEF, and so did the 1.06 GHz top.

Record path
-----------

The list writer held the up chain until the frame's 1,024th index, took two
indices a cycle out of its 32-record buffer, and the chain brings one word a
cycle. With records from all eight slices the buffer filled and the lanes
waited. The writer now takes all indices of one record a cycle into a pack of
16 slots (a record that finds too few free slots leaves its lowest indices
and places the rest in the next cycle), with two beat registers ahead of the
AXI master, and buffers 128 records. The specification (section
*Throughput*) gives the argument.

.. list-table::
   :header-rows: 1

   * - Figure
     - e3e9afe
     - Mended
   * - Carve, every slice listing, 300-cycle stall (``+test=list_budget`` alone)
     - 5,021 cycles
     - 4,379 cycles
   * - Frame-done, same frame
     - 5,023 cycles
     - 4,382 cycles
   * - The top's own cells, synthesized
     - 21,581
     - 28,777 (9,932 in the list writer)

Inside the ``axi_stall`` run, where the scene follows the run's own frames,
the same frame took 4,951 cycles to carve on e3e9afe and 4,316 on the
mended RTL in sign-off's bench run of T32 (frame-done 4,320).

The first version of the pack waited for room for a whole record. A record
of 16 indices then never fitted a pack that held 6 and could not send a beat,
and ``readout`` frame 4 hung without frame-done. The writer now places part
of a record. Its first synthesis put the path from the pack count through the
free slots and the buffer's pop into the fill count at +3.8 ps of slack at
943 ps. The fill count now selects between precomputed values, and the slots
that a record's indices take no longer wait for the count placed. In the
fast grade the fill address, formed by an adder from the burst number, was
the worst path (-26 ps by the synthesis estimate); a counter of 256-byte
blocks now holds it.

Tops
----

T31 and FT15 were the first tops on the mended RTL. The flow met timing, but
the project's port skew check on the flow's extraction failed at SS:

.. code-block:: text

   T31  top SS clk: port registers 394.7 to 476.9 over 1492, worst -53.7 from the mean at
        u_pt_west.out_data[233]$_DFF_P_/CLK (pt_in_data[233]), limit 47.2: MISS
   FT15 top SS clk: port registers 457.4 to 518.8 over 1492, worst -50.6 from the mean at
        u_pt_west.out_data[351]$_DFF_P_/CLK (pt_in_data[351]), limit 44.7: MISS

The 128 gated record entries deepened the west tap's tree. The entry's clock
gate, which climbs the tap's tree until it leads the west region by an aim
judged on placement estimates, had climbed to the tap in T31 (26 ps ahead
there, 54 ps in the routed top), and FT15's stood on the tap's input by the
grade's setting. T32 and FT16 aim at 10 ps and keep the gate below the tap in
both grades. With the entry lower, T32's trial build put the east strip
53.3 ps after the mean at FF, so the 1.06 GHz grade now balances the east
strip 30 ps early, as the fast grade does by 40 ps.

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction)
     - T31
     - T32
     - FT15
     - FT16
   * - Port skew at SS, worst from the mean
     - -53.7 (miss)
     - -27.8
     - -50.6 (miss)
     - -18.1
   * - Port skew at FF, worst from the mean
     - not reached
     - +35.0
     - not reached
     - +31.1
   * - Hold at FF alone (``make hold-ff-top``)
     - +10.0
     - +10.5
     -
     - +10.3

The fast top's chain 34 leaves a register over the repeaters across the slice
row, whose last stage is a CKINVDCx20, and the scan check's tracer stopped
there. It now takes clock inverters as inverters, and all 36 chains of FT16
shift clean.

Sign-off
--------

The whole sign-off runs, each with ``--record``:

.. code-block:: text

   SIGNOFF PASS fsc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL fsc_top (not signed off): 27 passed; failed: slack, faults; open: clocks
   SIGNOFF PASS fsc_slice_fast: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN fsc_top_fast (not signed off): 27 passed; open: slack, clocks

.. list-table::
   :header-rows: 1

   * - Figure
     - T32
     - FT16
   * - Setup slack, SS
     - +59.5
     - +29.8
   * - Hold slack, FF (credit inputs, sign-off's parasitics)
     - -5.5
     - -26.5
   * - Port skew at SS and FF (sign-off's parasitics)
     - +61.4, +100.8
     - +56.8, +102.0
   * - Power, mW
     - 317.73
     - 338.38
   * - Static IR drop
     - 1.91%
     - 1.87%

Both misses are the spine's extraction (run record *Clock and buffer
recovery*): the hold miss is on credit inputs whose hold buffer the ECO takes
off because their setup misses on the flow's extraction. T32's slack failed
instead of standing open because its ``signoff/pending`` row was written
after the run began, and its ``faults`` check could not apply the planted
sticky-ready patch to the mended ingress line. With both mended, ``--only
faults,slack`` on T32 gave ``faults`` PASS and ``slack`` OPEN. The lock
check of the fast runs had no shared lock in their checkout.

The fast flat run (FT16 on FS14) also misses setup at SS by 7.2 ps on
``pt_out_data[83]``, an output of the east strip, on sign-off's parasitics.

The slice's mutant draw left survivors 1 and 22 besides 0, 100 and 108. Both
slip the up port's count of reserved slots and overflow a held queue only in
an early carve, so the long write stall became ``axi_stall``'s second carve,
which catches both (``make mutant-bench-record_valid`` and
``make mutant-bench-release_start``).

The hold trace (``make hold-trace``) on the sign-off parasitics:

.. list-table::
   :header-rows: 1

   * - Run
     - Hold buffers
     - Ahead of the entry
     - A bit
     - Entry's lead at FF
   * - T30
     - 2,791
     - 1,231
     - 2.3
     -
   * - T32
     - 3,053
     - 925
     - 1.75
     - 16.7 ps
   * - FT16
     - 2,927
     - 1,082
     - 2.05
     - 7.4 ps

Not checked
-----------

The tops' DRC draws beyond the whole runs' own were not run, the hand-off
views were not written from these layouts, and ``make proofs`` was not run.
