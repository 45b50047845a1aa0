Port budgets
============

Every port of ``fsc_top`` and ``fsc_slice`` is timed against the mean clock
arrival at the registers of its level, so a budget is the part of the clock
period that lies outside the level. The top's budgets are the specification's
limits, with the scan ports in functional mode added. The slice's budgets are the designers' own and are derived below from
the bus plan. All figures are in picoseconds at the slow corner (SS, 0.63 V,
100 C) unless a unit is given.

Top
---

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay, max
     - Min
   * - ``depth_*``
     - ``clk``
     - 377
     - 0
   * - ``pt_*`` (west entry and east exit)
     - ``clk``
     - 424
     - 0
   * - ``m_axi_*``
     - ``clk``
     - 472
     - 0
   * - ``ahb_*``, ``irq``
     - ``hclk``
     - 1,250
     - 0
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - ``clk``, chain 35 on ``hclk``
     - 100
     - 0

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output drives 5 fF.
In functional mode the scan ports carry no data. Their 100 ps keep them timed
while leaving the slices' chain ends, up to 850 um from the west edge, room
to reach the pins within the cycle.

``rst_n`` and ``hresetn`` are asynchronous and are bounded to 943 ps from the
pin, without a hold check. Paths between ``clk`` and ``hclk`` are bounded to
943 ps in both directions, also without a hold check, which keeps a held
shadow or status word settled before the toggle that qualifies it is sampled.

In shift mode both clocks run at 10 ns and every port, the resets included,
has 4 ns on each side.

Slice
-----

Basis
~~~~~

The figures below come from the specification and the bus plan.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Clock period
     - 943
   * - Setup uncertainty
     - 30
   * - Register clock to output (SDFH)
     - up to 118
   * - Register setup (SDFH)
     - up to 57
   * - On-chip variation, late
     - 5% of the delays outside the slice
   * - West region to slice 7, about 850 um of repeated M6
     - 520
   * - Slice pin to the channel beside it, up to about 100 um of M5
     - 40
   * - Up-chain stage selection in the channel
     - 60

The slice has one clock, so each budget splits the period between the top's
wires and the slice's own logic. With an outside delay ``D`` the slice keeps
``943 - 30 - D`` for its part of the path, its setup included.

Broadcast, commands, reset and hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The broadcast launch register, the register that drives ``rst`` and the one
that drives ``up_hold`` all stand in the west region. Their wires run over the
row on M6 with a repeater and a tap in each channel, and slice 7 is the
farthest load. The arrival at its pins is (118 + 520) x 1.05 = 670.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay, max
     - Min
     - Left inside the slice
   * - ``dn_beat_*``, ``dn_cmd_*``, ``rst``, ``up_hold``
     - 670
     - 0
     - 243

The 243 ps inside cover the input buffer, the wire to the first register and
its setup. ``rst`` must therefore end at a single input register, which
then drives the synchronous reset of the whole slice a cycle later. A buffer
tree to every register does not fit in 243 ps.

``slice_id`` is tied at the top, so it is budgeted apart (see `Identity and
test`_), which leaves the lanes' arithmetic on it nearly the whole cycle.

Up chain
~~~~~~~~

Up-chain stage ``k`` stands in the channel west of slice ``k``. The up word
leaves a slice output register, and ``up_taken`` returns from the stage
without a register, in the same cycle.

The slice is allowed 250 ps from its clock to the up-word pins. Clock to
output and the output buffer take about (118 + 40) x 1.05 = 166 of it. The
output delay is then 943 - 30 - 250 = 663. The stage needs about
(40 + 60) x 1.05 + 57 = 162 of that, and the rest is kept for the return of
``up_taken``.

The stage computes ``up_taken`` from the slice's ``up_valid``, the valid of
stage ``k + 1`` and ``up_hold``. Started by the slice's own ``up_valid``, it
reaches the slice pin after 250 + (40 + 60 + 40) x 1.05 = 397, which is
rounded to 400. Started by the valid register of stage ``k + 1``, one channel
to the east, it takes about (118 + 40 + 60 + 40) x 1.05 = 271. The budget of
400 leaves 513 ps inside for ``up_taken`` to reach the queue and the output
registers.

Note that ``up_hold`` must then reach every stage within 400 - (60 + 40) x
1.05 = 295 ps of the clock. A single ``up_hold`` register in the west region
reaches the stage of slice 7 only after 670, so ``up_taken`` would arrive at
775 and leave the slice 138 ps. The top must therefore place a copy of the
``up_hold`` register near the stages, which keeps the one register stage of
the bus plan.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Delay, max
     - Min
     - Left inside the slice
   * - ``up_valid``, ``up_kind``, ``up_tag``, ``up_data``
     - out
     - 663
     - 0
     - 250
   * - ``up_taken``
     - in
     - 400
     - 0
     - 513

Status
~~~~~~

``st_ready`` and ``st_done`` leave slice registers for top registers in the
west region, over the same M6 run as the broadcast. The outside part is
520 x 1.05 + 57 = 603.

.. list-table::
   :header-rows: 1

   * - Ports
     - Output delay, max
     - Min
     - Left inside the slice
   * - ``st_ready``, ``st_done``
     - 603
     - 0
     - 310

Identity and test
~~~~~~~~~~~~~~~~~

``slice_id`` is tied beside the slice's pins, so its budget is the channel
wire of 40 ps. The scan ports run over the row like the broadcast and the
status, and they take the same budgets in functional mode, where they carry
no data. In shift mode the clock runs at 10 ns and every port has 4 ns on
each side.

.. list-table::
   :header-rows: 1

   * - Ports
     - Functional mode, max
     - Shift mode, max
   * - ``slice_id``
     - 40
     - 4,000
   * - ``scan_en``
     - 670, held at 0
     - 4,000, held at 1
   * - ``scan_in``
     - 670
     - 4,000
   * - ``scan_out``
     - 603
     - 4,000

Drive and load
~~~~~~~~~~~~~~

Every slice input is driven by ``BUFx2_ASAP7_75t_R``, which stands for the
channel repeater at the tap. Every output drives 20 fF, which is up to 100 um
of M5 or M6 at about 0.17 fF/um to the channel plus one input pin.

The minimum delays are 0 on every port. The shortest outside path (slice 0,
beside the west region) is not counted, so hold inside the slice is met
without help from the top's wires.

Rebudgeting
~~~~~~~~~~~

The 520 ps run, the channel wire of 40 ps, the stage selection of 60 ps and
the flip-flop figures are estimates. The slice budgets will be set once more
from the flat run with extracted parasitics, where the measured arrival at
slice 7's pins and the measured stage delays replace them. The period,
uncertainty and on-chip variation are fixed by the specification.

First flat run
~~~~~~~~~~~~~~

The figures below come from the global-route run of the bus plan (section
*Runs*), which propagates the clock through the top's tree and into every
slice. The top was not routed, so every figure is an estimate. For an input,
the measured figure is the latest arrival at the first cell inside the slice,
over the eight slices, against that slice's mean clock arrival. For an
output, it is the part of the cycle that the worst path used after the
slice's pin, uncertainty aside. The new maximum is the measured figure
rounded up to 5 ps. The new minimum of an input is its earliest arrival at
FF less the 30 ps by which port registers may spread, rounded down to 5 ps.
The part needed inside is what the slice's own share of the same worst path
took, its setup or clock to output included.

.. list-table::
   :header-rows: 1

   * - Ports
     - Max, before
     - Measured (slice)
     - Max, after
     - Left inside, before
     - Left inside, after
     - Needed inside
     - Min, after
   * - ``dn_beat_*``
     - 670
     - 926.3 (7)
     - 930
     - 243
     - -17
     - 206
     - 10
   * - ``dn_cmd_*``
     - 670
     - 1,002.1 (7)
     - 1,005
     - 243
     - -92
     - 208
     - 25
   * - ``rst``
     - 670
     - 817.3 (6)
     - 820
     - 243
     - 93
     - 210
     - 145
   * - ``up_hold``
     - 670
     - 613.9 (7)
     - 615
     - 243
     - 298
     - 134
     - 115
   * - ``up_taken``
     - 400
     - 639.7 (0)
     - 640
     - 513
     - 273
     - 379
     - 75
   * - ``scan_in``
     - 670
     - 925.4 (6)
     - 930
     - 243
     - -17
     - 213
     - 15
   * - ``up_valid``, ``up_kind``, ``up_tag``, ``up_data``
     - 663
     - 438.9 (5)
     - 440
     - 250
     - 473
     - 161
     - 0
   * - ``st_ready``, ``st_done``
     - 603
     - 600.3 (6)
     - 605
     - 310
     - 308
     - 157
     - 0
   * - ``scan_out``
     - 603
     - 701.5 (7)
     - 705
     - 310
     - 208
     - 194
     - 0

``scan_en`` is held at 0 in functional mode and was not timed, and
``slice_id`` is tied, so both keep their budgets. The placement run of the
bus plan, with ideal clocks, measured 72 to 259 ps less on every input.

Five of the new maxima leave the slice less than its own share of the path
took. ``dn_beat_*`` falls short by 223 ps, ``dn_cmd_*`` by 300, ``rst`` by
117, ``up_taken`` by 106 and ``scan_in`` by 230. These five must not be taken
into the slice's constraints as they stand, because the slice cannot absorb
them. The time has to come back from the top's runs, where the bus plan shows
it is lost. The up word can give the slice 223 ps more than today, and
``up_hold``, the status and ``scan_out`` keep what their paths need.

The new minima would let the slice shed part of the hold buffers on its input
paths. Four of them take 149 ps of the commands' path inside slice 7.

Routed flat run
~~~~~~~~~~~~~~~

The flat run on the routed top of run T11 with the slice of run S8 measured
the same figures with extracted wires on both levels. Against the budgets in
force, two ports are over.

.. list-table::
   :header-rows: 1

   * - Ports
     - Max in force
     - Measured, global routes
     - Measured, routed (slice)
     - Flat slack, routed, at that slice
     - Max from the routed run
   * - ``dn_beat_*``
     - 670
     - 926.3
     - 642.7 (6)
     - 75.5
     - 670
   * - ``dn_cmd_*``
     - 670
     - 1,002.1
     - 649.2 (7)
     - 80.1
     - 670
   * - ``rst``
     - 670
     - 817.3
     - 604.0 (5)
     - 109.9
     - 670
   * - ``up_hold``
     - 670
     - 613.9
     - 586.5 (0)
     - 179.4
     - 670
   * - ``up_taken``
     - 400
     - 639.7
     - 486.3 (5)
     - 54.8
     - 490
   * - ``scan_in``
     - 670
     - 925.4
     - 641.8 (7)
     - 82.9
     - 670
   * - ``up_valid``, ``up_kind``, ``up_tag``, ``up_data``
     - 663
     - 438.9
     - 454.1 (4)
     - 278.8
     - 663
   * - ``st_ready``, ``st_done``
     - 603
     - 600.3
     - 577.6 (7)
     - 148.3
     - 603
   * - ``scan_out``
     - 603
     - 701.5
     - 683.1 (6)
     - 66.7
     - 685

Every boundary path of the routed top meets timing, with at least 51.9 ps
(``up_taken`` at slice 7, the worst over the eight slices), so the time that
the global routes lost was found again in the top. The routed run therefore
keeps seven budgets as they are and raises two: ``up_taken`` to 490 ps and
``scan_out`` to 685 ps. These are the final values in the slice's functional
SDC and its sign-off configuration. The slice was closed on them in run S9
(setup +12.8 ps at SS, hold +11.8 ps at FF), and the top was built again on
its views as run T15.

After the rebudget
~~~~~~~~~~~~~~~~~~

The flat run on the routed top of run T15 and the slice of run S9 measured the
same figures again. The flat slack is the worst over the eight slices.

.. list-table::
   :header-rows: 1

   * - Ports
     - Max in the slice's SDC
     - Measured, T11 and S8 (slice)
     - Measured, T15 and S9 (slice)
     - Flat slack, T15 and S9
   * - ``dn_beat_*``
     - 670
     - 642.7 (6)
     - 660.6 (6)
     - 63.6
   * - ``dn_cmd_*``
     - 670
     - 649.2 (7)
     - 652.8 (7)
     - 70.7
   * - ``rst``
     - 670
     - 604.0 (5)
     - 547.8 (6)
     - 156.8
   * - ``up_hold``
     - 670
     - 586.5 (0)
     - 619.8 (0)
     - 153.7
   * - ``up_taken``
     - 490
     - 486.3 (5)
     - 552.7 (7)
     - 40.1
   * - ``scan_in``
     - 670
     - 641.8 (7)
     - 617.4 (6)
     - 59.7
   * - ``up_valid``, ``up_kind``, ``up_tag``, ``up_data``
     - 663
     - 454.1 (4)
     - 424.3 (1)
     - 307.9
   * - ``st_ready``, ``st_done``
     - 603
     - 577.6 (7)
     - 534.1 (7)
     - 176.9
   * - ``scan_out``
     - 685
     - 683.1 (6)
     - 669.2 (6)
     - 61.6

The scan ports' figures are from the flat run at commit 745e6e9, whose top
ports count from the top's own registers as in the top's sign-off run. The
earlier flat run on the same layouts had taken that reference over the slices'
registers too, and read 609.7 ps and 665.9 ps for them. The other figures come
from paths that start and end in registers and did not change.

Every port but one now lies inside its budget. ``up_taken`` arrives at
slice 7 at 552.7 ps, 62.7 ps over its 490, and at slices 0, 1, 4 and 5 at
498 to 513 ps. Its path starts at the slice's own ``u_up_port.hold`` register,
leaves on ``up_valid``, passes the up-chain stage in the channel and returns,
so the measured figure holds the slice's output path as well as the stage.
The slice keeps more than its budget asks on the return, and the flat slack is
40.1 ps at slice 7, the least of any boundary path. The top's own setup slack
in its sign-off run is +7.7 ps, on ``pt_in_data[194]`` under its port budget.
No second rebudget was made, and ``up_taken``'s excess is listed among the
known weaknesses in the integration notes.

Fast grade
~~~~~~~~~~

The fast grade runs the same slice at 893 ps. The top's budgets are the
specification's and do not change with the period. The slice's budgets were
derived once from the fast grade's own flat run, on the top of run FT1 and the
slice of run FS1, in the same way as above: the measured figure of each group,
the worst over the eight slices, and 10 ps over it, rounded to 5 ps. The 10 ps
leave room for the top to move when it is built again on the new slice.

``up_valid`` has a budget of its own. It starts the path that returns as
``up_taken``, and ``up_taken``'s figure was measured with ``up_valid`` at
480 ps. The slice of run FS2 took the up word's new 325 ps for ``up_valid``
too, and the top built on it missed by 61.2 ps on that path at its clock tree.
``up_taken`` keeps 5 ps over its figure, because the slice's own sign-off
times its path against the gates and the queue count with less than 60 ps to
spare.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - First budget
     - Measured, FT1 and FS1 (slice)
     - Flat slack, FT1 and FS1
     - Budget
     - Left inside the slice
   * - ``dn_beat_*``
     - in
     - 670
     - 581.4 (6)
     - 100.0
     - 595
     - 268
   * - ``dn_cmd_*``
     - in
     - 670
     - 591.5 (6)
     - 105.7
     - 605
     - 258
   * - ``rst``
     - in
     - 670
     - 534.5 (6)
     - 163.8
     - 545
     - 318
   * - ``up_hold``
     - in
     - 670
     - 534.6 (0)
     - 184.4
     - 545
     - 318
   * - ``up_taken``
     - in
     - 560
     - 554.8 (1)
     - 48.3
     - 560
     - 303
   * - ``scan_en``, ``scan_in``
     - in
     - 670
     - 569.9 (7)
     - 88.9
     - 580
     - 283
   * - ``up_valid``
     - out
     - 480
     - 313.3 (3), with the up word
     - 300.2
     - 480
     - 383
   * - ``up_kind``, ``up_tag``, ``up_data``
     - out
     - 480
     - 313.3 (3)
     - 300.2
     - 325
     - 538
   * - ``st_ready``, ``st_done``
     - out
     - 603
     - 562.1 (7)
     - 118.7
     - 575
     - 288
   * - ``scan_out``
     - out
     - 685
     - 573.8 (7)
     - 88.9
     - 585
     - 278
   * - ``slice_id``
     - in
     - 40
     - tied
     - 
     - 40
     - 823

The first budgets were those of the 1.06 GHz grade, with ``up_taken`` at
560 ps after its 552.7 ps in the flat run on T15 and S9, and the up word at
480 ps after its 424.3 ps there. Every budget now lies in
``constraints/grades.tcl`` under the grade's name, beside the period.

Layouts of the mended ports
---------------------------

Every budget is kept. They count from the slice's own mean register arrival,
to which the top balances its registers. The flat run of T32 on S22 (1.06 GHz
grade) measured what the top delivers against each budget. The figures are
the latest arrival at the slice's pins (the slice index in brackets) and the
worst flat slack over the eight slices, at SS.

.. list-table::
   :header-rows: 1

   * - Ports
     - Max in the slice's SDC
     - Measured, T32 and S22
     - Flat slack, T32 and S22
   * - ``dn_beat_*``
     - 670
     - 563.7 (7)
     - 165.4
   * - ``dn_cmd_*``
     - 670
     - 553.6 (7)
     - 160.2
   * - ``rst``
     - 670
     - 548.4 (7)
     - 188.2
   * - ``up_hold``
     - 670
     - 449.7 (5)
     - 312.4
   * - ``up_taken``
     - 490
     - 492.1 (3)
     - 109.5
   * - ``scan_in``
     - 670
     - 567.2 (6)
     - 162.8
   * - ``up_valid``, ``up_kind``, ``up_tag``, ``up_data``
     - 663
     - 288.1 (7)
     - 426.8
   * - ``st_ready``, ``st_done``
     - 603
     - 614.7 (7)
     - 141.6
   * - ``scan_out``
     - 685
     - 627.4 (7)
     - 117.5

Two ports lie past their budgets in this layout: ``up_taken`` by 2.1 ps and
``st_ready`` and ``st_done`` by 11.7 ps (slices 3 and 7), where T30 on
S21 had measured 434.4 and 586.9 ps. The flat run still meets them with
109.5 and 141.6 ps of slack, so the misses are in the budgets' split and not
in the timing. The budgets were not derived again.

In the fast grade's flat run of FT16 on FS14 every port lies inside the
fast grade's budgets, the closest being ``scan_out`` (559.1 ps against 585)
and ``up_taken`` (519.9 ps against 560, 65.9 ps of flat slack). That flat run
misses setup by 7.2 ps at SS on the exit's output ``pt_out_data[83]`` and hold
at FF by 26.5 ps on the exit's credit inputs, both on sign-off's parasitics of
the clock spine, as FT16's own sign-off run does for hold.

Static IR drop
--------------

Static IR drop is budgeted like the clock period. The top's analysis ends at
the slices' M5 supply pins and the slice's starts there, so the two drops add
on each rail. The specification (section *Power*) gives 0.3% of the 0.7 V
supply to the slice and 2.7% to the top, 3% in all, and derives the split. At
the runs that set it, each share keeps the margin below.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Worst drop measured
     - Margin
   * - Slice (run S8)
     - 0.3% (2.10 mV)
     - 0.189% (1.32 mV) on VSS, 0.158% (1.11 mV) on VDD
     - 0.111% (0.77 mV)
   * - Top (run T11)
     - 2.7% (18.9 mV)
     - 2.604% (18.2 mV) on VDD, 2.337% (16.4 mV) on VSS
     - 0.096% (0.67 mV)
   * - Both, VDD
     - 3.0% (21.0 mV)
     - 2.762% (19.3 mV)
     - 0.238% (1.67 mV)
   * - Both, VSS
     - 3.0% (21.0 mV)
     - 2.526% (17.7 mV)
     - 0.473% (3.31 mV)

Both runs were judged against the earlier shares of 1.0% and 2.0% and have
not been run again under these.

Constraint files
----------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``constraints/grades.tcl``
     - Each grade's clock period and slice budgets, chosen by ``FSC_GRADE``
       (``standard`` unless set, or ``fast``)
   * - ``constraints/slice/func.sdc``, ``constraints/slice/shift.sdc``
     - The slice in each mode
   * - ``constraints/top/func.sdc``, ``constraints/top/shift.sdc``
     - The top in each mode
   * - ``constraints/top/ports.sdc``
     - The top's ports by interface
   * - ``constraints/derate.sdc``
     - On-chip variation of 5% on cells and nets
   * - ``constraints/sram_derate.sdc``
     - 10% on the SRAM macros, which have a typical view only
   * - ``constraints/drivers.sdc``
     - The driving cell of every input

The files are read from the repository root. A flow that runs elsewhere sets
``FSC_ROOT`` to the root. The block views of the slice are written with
``FSC_ABSTRACT`` set, which leaves out the driving cells. A driving cell on
``clk`` would otherwise be counted into every arc of a view, and the top would
read hold at the slice pins better than flat timing does.
