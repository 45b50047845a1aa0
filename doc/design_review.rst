Design review
=============

The plan was reviewed against the requirements before the RTL was written, and
a second set of cases was worked through later. Each row below is a failing
case that was shown on the plan, the fix that the specification now carries,
and the bench run or flow run that covers it. Bench runs are named by their
``+test`` plusarg.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Slice 7's last column turns dynamic. Its record needs eight up-chain
       hops, but ``st_done`` reaches the top in two cycles, so frame-done and
       ``irq`` came before the record was written.
     - serious
     - Each slice queues an end word behind its last record. Frame-done waits
       for all eight end words and the response of the last list write.
     - ``+test=axi_stall``: all 960 voxels of plane 63, the last plane of
       slice 7, turn dynamic under a write stall; the list read at ``irq`` is
       complete.
   * - DR-02
     - ``depth_tready`` rose when the slices were done, before frame-done. The
       next frame's snapshot switched the list address while the last list
       beat was still to be written, and a pending scroll had no slot.
     - serious
     - ``depth_tready`` stays low until frame-done and any scroll have
       finished.
     - ``+test=workload``: back-to-back frames, each commit carrying a pose,
       a new list address and a scroll.
   * - DR-03
     - After five +y scrolls a lane stepping from physical y = 0 computed
       window y from 64 to 122 for 59 columns.
     - serious
     - Lanes step window coordinates and subtract 64 times the matrix column
       where a window coordinate wraps.
     - ``+test=scroll`` and ``+test=workload``: carves after scrolls of +3 x,
       +2 y, -2 x and -3 y, evicted tiles checked bit for bit.
   * - DR-04
     - Camera rolled 90 degrees at f = 40 px: neighbouring y columns land two
       rows apart in one beat column, and a cycle model gave about 4,840
       cycles against 4,600.
     - serious
     - Frame setup chooses the lane pairing per frame, and the voxel banks
       are a checkerboard so that either pairing keeps the lanes apart. The
       specification states the envelope of the budget.
     - ``+test=workload``: eight poses at the envelope's corners (focal
       length 40 and 80 px, voxel size 40 and 80 mm, roll 0 to 315 degrees,
       pitch up to 20 degrees), printing ``FIGURE carve_cycles``.
   * - DR-05
     - The ISP left reset a cycle before this block's synchronized reset and
       sent a flit that a stage still in reset dropped, so a credit was lost.
     - serious
     - The pass-through stages have no reset. The neighbours hold valid and
       credit low in reset, which flushes both stages.
     - ``+test=reset_clk``: every flit and credit arrives two cycles later
       across every ``rst_n``, and all credits return.
   * - DR-06
     - A write in the first ``hclk`` cycle after ``hresetn`` was lost while
       ``ahb_hreadyout`` was high in the synchronized reset.
     - serious
     - The address phase is registered without reset, and the transfer is
       held with ``ahb_hreadyout`` low until the synchronized reset ends.
     - ``+test=reset_hclk`` and ``+test=reset_commit``: write and read-back
       in the first cycle after a 20-cycle ``hresetn``.
   * - DR-07
     - ``rst_n`` alone reset the ``clk``-side snapshot while the register file
       still showed the committed pose.
     - serious
     - The ``hclk`` side sends its shadow again when ``rst_n`` ends, and no
       frame is accepted before a snapshot is applied.
     - ``+test=reset_clk``: ``rst_n`` alone mid-frame, then a frame and the
       eviction of its plane checked with the re-sent configuration.
   * - DR-08
     - A pose write right after a commit changed the field while the
       ``clk`` side was loading the snapshot.
     - serious
     - A commit copies the working registers into a shadow that is held until
       acknowledged, and a second commit waits.
     - ``+test=registers``: writes 0 to 7 cycles behind a commit never reach
       the scroll or the next frame; ``hclk`` phase from the seed.
   * - DR-09
     - With three lanes the carve budget is 3,067 cycles, but a goal fixed at
       4,600 would pass 4,000.
     - serious
     - The goal is ``bench_carve_cycles * bench_lanes / 2``, with ``LANES``
       read from ``CONFIG``.
     - Sign-off goal ``carve_cycles_at_two_lanes``.
   * - DR-10
     - 24,000 cells in a 92 x 184 um core reached 55.5 to 59% once hold
       buffers, taps and routing growth were counted.
     - serious
     - The slice is sized from the routed estimate (96 x 192 um) and the
       outline is fixed from the measured routed utilization.
     - Utilization check on the routed slice.
   * - DR-11
     - The platform's SRAM models OR each write into the old word and drive X
       while ``ce_in`` is low.
     - minor
     - Simulation uses the project's overwrite models, and the wrappers
       register every read word.
     - Every bench run, and gate-level runs from random SRAM contents.
   * - DR-12
     - Seven channels for eight up-chain stages.
     - minor
     - Stage 0 is at the east edge of the west region, stages 1 to 7 in the
       channels.
     - Floorplan check on the placed top.
   * - DR-13
     - ``m_axi_awready`` low for 800 cycles filled the up queues and stalled
       every lane.
     - minor
     - Superseded by R2-1: records are held, never dropped, below 1,024
       indices, and the top buffers 128 records.
     - ``+test=axi_stall``: write back-pressure during a carve, carve cycles
       within budget, nothing lost.
   * - DR-14
     - The pass-through margin assumed faster flops than SS SDFHx1, and the
       stage 2 clock-gate enable crosses the same 890 um.
     - minor
     - The bus plan records the enable path, and stage 2 is left ungated if
       its slack falls below 30 ps.
     - Flat timing run and bus plan. On the routed top of run T15 the enable
       path has +139.1 ps of slack at SS, above the 30 ps rule, so stage 2
       keeps its clock gate.
   * - DR-15
     - One source point per bump read 2.7% of drop at the top against a 2.0%
       share.
     - minor
     - Bumps are modelled by their pad footprint on the M9 straps.
     - Top-level IR run of T15 in the top sign-off record: 2.616% on VDD and
       2.347% on VSS, under the top's share of 2.7% (the share was 2.0% until
       it was set from run T11's measured figures).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - 60 columns of one slice turn dynamic (960 voxels, a legal list) while
       ``m_axi_wready`` is low for 300 cycles. A 16-record queue that drops
       when full lost about 340 voxels, and a voxel is listed only once.
     - serious
     - No record is dropped below the frame's 1,024th index. A lane waits when
       its queue is full. The top buffers 128 records and places one record's
       indices a cycle, which bounds the lanes' wait under a 300-cycle stall
       with all eight slices listing (specification, section *Throughput*).
     - ``+test=axi_stall``: the 300-cycle stall lists all 960 voxels, and
       frame-done stays within 5,000 cycles. The same run's throughput
       scene, in which every slice lists under one 300-cycle stall, stays
       within both budgets.
   * - R2-2
     - The pose was applied at a frame start and the scroll after the next
       frame-done, so one frame was carved with the new pose on the old
       origin.
     - serious
     - The scroll is part of the commit. It runs before the next frame's first
       beat, and the committed pose applies to that frame.
     - ``+test=workload``: pose and scroll of one commit checked on the same
       frame against the model.
   * - R2-3
     - The pass-through exit cannot meet 424 ps against the ``clk`` pin, and
       no other clock reference was specified.
     - serious
     - Every ``clk`` port, the east edge's included, is timed against the
       ``clk`` register nearest the mean clock arrival of the top's own
       ``clk`` registers. Every neighbour, the NPU included, receives its
       clock with that register's latency (integration notes, section
       *Clocks*).
     - Top sign-off run of T15 with extracted parasitics: the exit ports pass
       their 424 ps budgets (output setup slack +80.7 ps at SS, on
       ``pt_out_data[27]``).
   * - R2-4
     - Isolated noisy hits among misses added up, made a free voxel occupied
       and then dynamic.
     - serious
     - A miss on a free voxel takes one from the hit count.
     - ``+test=rules``: hits separated by misses on one plane, which is then
       evicted and compared; no voxel becomes occupied.
   * - R2-5
     - With ``rst_n`` held low, a commit followed by another write hung the
       AHB bus, and the write that would release ``rst_n`` could not be
       issued.
     - serious
     - The ``clk`` side acknowledges on capture, not on apply. While the
       ``clk`` domain is in reset a commit completes at once and the latest
       shadow is sent when the reset ends.
     - ``+test=reset_clk``: a commit and a later write during a long
       ``rst_n``, then a frame and an eviction with the latest shadow.
   * - R2-6
     - The list did not say whether indices are physical or window
       coordinates, and after a scroll the two differ.
     - serious
     - Indices are window coordinates under the origin that the frame was
       carved with.
     - ``+test=scroll`` and ``+test=workload``: lists after scrolls in both
       axes, checked in window coordinates.

Fast grade review
-----------------

The fast grade's part of the plan and its limits were reviewed against the
requirements and the measured figures of the 1.06 GHz grade (runs S9, T15 and
their flat run) before the grade was built.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FG-01
     - Port budgets scaled with the period (depth 357, pass-through 402,
       AXI4 447 ps). The neighbours' clock to output and wires stay as they
       are, so an ISP output that meets its own 424 ps would miss the entry
       register by up to 22 ps in the chip while the unit signed off. Held at
       424 ps, the entry's +7.7 ps at 943 ps becomes about -42 ps at 893 ps.
     - serious
     - The fast grade keeps the requirements' 377, 424 and 472 ps. The entry's
       hold buffers, which cost its setup, are cut at their cause (run
       record, *Buffers and clock of the top*).
     - Fast grade's top sign-off and flat run: the entry's setup slack at SS
       (+13.2 ps on FT1 in its flat run).
   * - FG-02
     - Sign-off adds ``macro_mw`` to the SRAM model's own power, about
       2.99 mW a macro on the workload of S9. With adders of 4 and 6 mW each
       SRAM counted 7 and 9 mW, and a slice's SRAMs 45.9 mW against the 28 mW
       of the requirements.
     - serious
     - The adders are the estimates less the model's power: 1.02 and 3.02 mW
       at 943 ps, 1.08 and 3.20 mW at 893 ps. Earlier power and IR figures
       are marked as counted high.
     - S9 and T15 signed off again under the corrected count (slice
       36.978 mW, of which the SRAMs 28.03 mW), and every sign-off run of
       both grades since.
   * - FG-03
     - Shares of 0.2% and 2.8% for the slice and the top were not the
       proportional split that they claimed, and lay below the slice's
       measured 0.2005% at the scaled clock.
     - serious
     - The shares stay at 0.3% and 2.7%. With each SRAM counted once the
       drops were expected near 0.12% and 1.9%.
     - IR items of both grades' sign-off runs (T15 again: 1.77% on VDD and
       1.59% on VSS; slice 0.17% and 0.14%).
   * - FG-04
     - 701 ps of insertion delay is 78% of 893 ps, not 74%, and the tightest
       long bus at 893 ps is the beat broadcast (+63.6 ps at 943 ps), which
       the plan did not name.
     - minor
     - Plan corrected.
     - Fast grade's flat run and bus plan (the broadcast's boundary slack
       +100.0 ps at slice 6 on FT1 and FS1).

Clock and buffer recovery review
--------------------------------

Release 1.3's clock structure (the slice's pin at its registers' centre, the
top's spine with its taps and delay chains) was reviewed before the final
builds. CR-01 to CR-05 were worked through on the plan. CR-06 to CR-16 came
from one reviewer given only the requirements and a description of the change
with the figures of its first build (T23).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-01
     - A spine on M7 at double width runs across the M7 straps (0.544 um every
       10.8 um over the whole die), and 64 nm is no legal M6 or M7 width (32, 160
       or 288 nm).
     - serious
     - The spine runs on M6 at 160 nm with the wide-wire spacing, in the gap
       between two M6 straps, with drops on M7.
     - Top route of T30 and FT14 (no router violation) and the top's DRC in their
       sign-off runs.
   * - CR-02
     - Most of a trunk stage is the buffer's own delay, so a better wire alone
       takes the top from 664 ps to about 510 to 580 ps, not to 450 ps.
     - serious
     - The slice's tree is the main lever, with its own target of 180 ps at SS.
     - Slice runs S18 to S21 and FS10 to FS13 (run record, *Clock and buffer
       recovery*): S21 161.4 ps, FS13 172.9 ps.
   * - CR-03
     - With the tree builder below the taps alone, nothing balances the taps, and
       slice 7's registers stand about 270 ps after the west region's.
     - serious
     - Each tap gets a delay chain sized on the spine's arrival at SS, and a slice counts its view's late clock tree path below its pin.
     - Port skew and flat runs of both grades at SS and FF: status path from
       slice 7 and broadcast hold into slice 7.
   * - CR-04
     - A lower latency at the port registers moves the neighbours' paths: at 450
       ps a chip built to Release 1.2's tables loses about 214 ps at the entry
       and the NPU's hold on ``pt_out_*``.
     - serious
     - The integration notes state the latency change of Release 1.3 at SS and FF
       for both grades, with both grades' latency tables.
     - Integration notes' clock latency tables from the final flat runs of both
       grades.
   * - CR-05
     - A second rebudget was drafted, while each grade has used its one, and none
       is needed since the slice budgets count from the slice's own mean arrival.
     - minor
     - Budgets kept.
     - Flat runs of both grades, every boundary path.
   * - CR-06
     - The chains are sized at SS, but a BUFx2 chain cell speeds up more from SS
       to FF (17.1 to 9.6 ps) than the spine's wire, so the taps far along the
       spine arrive late at FF. The east strip's port registers stood 41 ps (T28)
       and 45 ps (FT12) after the registers' mean at FF, against 47.2 and 44.7 ps
       of port skew.
     - serious
     - The east strip is balanced early at SS by a setting of the grade (40 ps in the fast grade, where FT12 missed). A spine fed from the row's middle,
       which would balance both corners, was not built.
     - ``make port-skew-top-flow`` on T30 and FT14 (+40.6 and +34.7 ps at FF) and ``make hold-ff-top`` (+10.5 and +10.2 ps at FF), both on the flow's extraction. On sign-off's parasitics, whose rule set prices the spine's 0.16 um wire as a least-width wire, FT14 misses hold at FF by 30.6 ps on the exit's credit inputs and the east strip reads +99.8 ps; both stay open as tool items.
   * - CR-07
     - The top's registers arrive about 215 ps earlier at SS and 191 ps earlier at FF (T30 against T22), and 167 and 166 ps earlier in the fast grade (FT14 against FT9). Without a change at the SoC's clock the entry and the NPU's capture of ``pt_out_*`` lose that much hold.
     - serious
     - The change is stated in the integration notes for both grades, with both
       corners' latencies, and the hand-off views carry the new latency.
     - Integration notes' latency tables. The SoC-level paths are outside the block and unchecked.
   * - CR-08
     - The deck's V5.M6.AUX.2 and V6.M7.AUX.2 want a via exactly as wide as the
       wire it lands on, so every via onto the 160 nm spine is a marker.
     - serious
     - None. These two rules are among those that stock blocks break too (29,063
       and 21,509 markers on T22's straps), which sign-off does not judge. The spine adds about 30 places.
     - Top DRC draws. Listed as a weakness.
   * - CR-09
     - A 0.12 um pin bar needs wide vias (V4.M5.AUX.2) and its ends lay off the
       24 nm grid, and a pin inside the outline needs the top's via to reach it
       through the abstract's M5 obstruction.
     - serious
     - The pin has the least width (0.024 um), 0.6 um long with its ends on the
       grid, on a free M5 track clear of the straps (S21, FS13). The top reaches
       it as it reaches the edge pins.
     - Slice and top route (no router violation), top LVS and DRC in the sign-off
       runs.
   * - CR-10
     - Slices are balanced on their view's late clock tree path, which may differ
       from the mean register arrival that the slice budgets count from.
     - minor
     - Kept. The flat runs check every boundary path against the budgets.
     - Flat runs of both grades, setup at SS and hold at FF on the boundary
       paths.
   * - CR-11
     - The chains sit on unshared branches, so 5% OCV falls on them on both sides
       of paths between regions, and the west region's chain is about 14 cells.
     - minor
     - Kept, since the lower latency still takes OCV down from Release 1.2's.
     - Flat runs of both grades, broadcast and pass-through paths.
   * - CR-12
     - Scan links between taps pay the unshared chains' OCV and may fail hold at
       FF.
     - minor
     - The top's ECO and hold repair cover shift mode at FF.
     - Sign-off slack in shift mode at FF and the scan shift simulations of both
       levels.
   * - CR-13
     - A BUFx4 leaf of 40 registers comes near the 60 ps clock slew limit at TT.
     - minor
     - Kept. Sign-off checks the slew.
     - Slice sign-off clocks check.
   * - CR-14
     - Limiting clock nets that reach no register pin to M6 and M7 also lifts the
       delay chains' short nets.
     - minor
     - Kept. The router left no violation.
     - Top route of T30 and FT14.
   * - CR-15
     - The spine's spacing is the layer's own wide-wire spacing, with no shield
       against the long buses in the same gap.
     - minor
     - Kept. Sign-off has no crosstalk check.
     - Listed as a weakness.
   * - CR-16
     - The first figures were measured with the north-edge slice pin.
     - minor
     - Both grades were rebuilt with the interior pin (T30, FT14).
     - Run record, *Clock and buffer recovery*.
