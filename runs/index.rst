Runs
====

One line for each layout run that reached a stage worth comparing. Timing is at
SS for setup and FF for hold, in picoseconds. For runs S2 to S6 it is the
flow's own figure at global route, and for S7 to S9, T8, T11 and T13 to T15 the sign-off
figure on the extracted layout. Overflow is the global router's count of tracks
over the derated capacity after its repairs, or on its first pass where marked. Area is the standard-cell and
macro area over the core. Runs of the fast grade are named FS (slice) and FT (top), and their timing is
at 893 ps. Records of the runs that decided something follow the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - Router DRC
     - Area
   * - S1
     - slice
     - global placement
     - -39.8
     - -947
     - 
     - 
     - 
     - 55%
   * - S1
     - slice
     - detailed placement
     - -33.3
     - -702
     - 
     - 
     - 
     - 55%
   * - S2
     - slice
     - detailed route
     - +14.4
     - 0
     - +15.0
     - 0
     - 0
     - 10,542 um2, 57%
   * - S3
     - slice
     - detailed route
     - +5.6
     - 0
     - +25.0
     - 0
     - 0
     - 10,803 um2, 59%
   * - S4
     - slice
     - detailed route
     - +25.9
     - 0
     - +14.9
     - 0
     - 0
     - 10,550 um2, 57%
   * - S5
     - slice
     - detailed route
     - +7.7
     - 0
     - +15.0
     - 0
     - 5
     - 
   * - S6
     - slice
     - detailed route
     - +10.7
     - 0
     - +15.0
     - 0
     - 0
     - 10,539 um2, 57%
   * - S7
     - slice
     - sign-off
     - +16.0
     - 0
     - +12.4
     - 0
     - 0
     - 57.2%
   * - S8
     - slice
     - sign-off
     - +14.0
     - 0
     - +9.8
     - 0
     - 0
     - 54.0%
   * - S9
     - slice
     - sign-off
     - +12.8
     - 0
     - +11.8
     - 3
     - 0
     - 54.1%
   * - T1
     - top
     - detailed placement
     - -35.1
     - -92
     - 
     - 
     - 
     - 
   * - T0
     - top
     - detailed placement
     - -230
     - 
     - 
     - 
     - 
     - 
   * - T2
     - top
     - clock tree
     - +7.6
     - 0
     - +10.0
     - 
     - 
     - 
   * - T2
     - top
     - global route
     - -232
     - -115,325
     - 
     - 5,724
     - 
     - 
   * - T3
     - top
     - global route
     - 
     - 
     - 
     - 5,864 (first pass)
     - 
     - 
   * - T4
     - top
     - global route
     - -263.8
     - 
     - 
     - 1,934 (first pass)
     - 
     - 
   * - T5
     - top
     - global route
     - -134.1
     - 
     - 
     - 25 (first pass)
     - 
     - 
   * - T6
     - top
     - detailed route
     - -31.1 (global route)
     - 
     - +10.1
     - 17
     - 0
     - 
   * - T8
     - top
     - sign-off
     - +56.4
     - 0
     - +11.4
     - 16
     - 0
     - 84.5%
   * - T9
     - top
     - global route (three runs)
     - -75.5 to -80.3
     - 
     - 
     - 
     - 
     - 
   * - T10
     - top
     - detailed route and ECO
     - -24.4 (global route)
     - 
     - -19.5
     - 2
     - 0
     - 
   * - T11
     - top
     - sign-off
     - +3.9
     - 0
     - +10.3
     - 2
     - 0
     - 84.6%
   * - T12
     - top
     - global route
     - -101.5
     - 
     - -35.5
     - 
     - 
     - 
   * - T13
     - top
     - detailed route and ECO
     - -25.5
     - -26
     - +9.5
     - 12
     - 0
     - 84.6%
   * - T14
     - top
     - detailed route and ECO
     - +11.4
     - 0
     - +9.6
     - 5
     - 0
     - 
   * - T15
     - top
     - sign-off
     - +7.7
     - 0
     - +9.5
     - 12
     - 0
     - 84.6%
   * - S9
     - slice
     - sign-off again, SRAMs counted once
     - +12.8
     - 0
     - +11.8
     - 
     - 0
     - 54.1%
   * - T15
     - top
     - sign-off again, SRAMs counted once
     - +7.7
     - 0
     - +9.5
     - 
     - 0
     - 84.6%
   * - FS1
     - slice, fast
     - global route
     - -119.7 (global route)
     - 
     - 
     - 
     - 
     - 
   * - FT1
     - top, fast
     - sign-off slack on FS1's views
     - +2.1
     - 
     - +9.9
     - 13
     - 0
     - 
   * - FS3
     - slice, fast
     - detailed route
     - +10.0 (flow's view)
     - 
     - 
     - 
     - 0
     - 
   * - FT3
     - top, fast
     - global route, stopped at the gate
     - -47.1 (global route)
     - 
     - 
     - 
     - 
     - 
   * - FT4
     - top, fast
     - sign-off
     - +0.1
     - 0
     - +9.2
     - 
     - 0
     - 83.7%
   * - S17
     - slice
     - sign-off
     - +18.2
     - 0
     - +14.8
     - 
     - 0
     - 53.9%
   * - FS9
     - slice, fast
     - sign-off
     - +15.9
     - 0
     - +14.1
     - 
     - 0
     - 54.1%
   * - T19
     - top
     - sign-off
     - +31.7
     - 0
     - +10.0
     - 
     - 0
     - 83.7%
   * - FT6
     - top, fast
     - tree, stopped at the gate
     - -65.7 (after the tree)
     - 
     - 
     - 
     - 
     - 
   * - T20
     - top
     - ECO, flow's final report
     - +4.4 (flow's view)
     - 0
     - 
     - 
     - 0
     - 
   * - FT7
     - top, fast
     - global route, stopped at the gate
     - -67.1 (global route)
     - 
     - 
     - 
     - 
     - 
   * - T21
     - top
     - global route, inverting repeaters, stopped
     - -29.2 (global route)
     - 
     - 
     - 
     - 
     - 
   * - FT8
     - top, fast
     - sign-off slack and clocks, port skew failed
     - +14.5
     - 0
     - +6.4
     - 
     - 0
     - 
   * - FT9
     - top, fast
     - ECO, flow's final report
     - +17.8 (flow's view)
     - 0
     - 
     - 
     - 0
     - 
   * - S18
     - slice
     - routed, pin on the north edge's middle
     - 
     - 
     - 
     - 
     - 0
     - 
   * - S19
     - slice
     - routed, clock gate copies and wide trunks
     - 
     - 
     - 
     - 
     - 0
     - 
   * - S20
     - slice
     - routed, pin inside the outline (0.12 um bar)
     - 
     - 
     - 
     - 
     - 0
     - 
   * - S21
     - slice
     - whole sign-off run, pin inside the outline
     - +26.7
     - 0
     - +11.2
     - 
     - 0
     - 
   * - FS10
     - slice, fast
     - global route, clock gate copies, stopped at the gate
     - -50.0 (global route)
     - 
     - 
     - 
     - 
     - 
   * - FS11
     - slice, fast
     - routed, pin on the north edge's middle
     - 
     - 
     - 
     - 
     - 0
     - 
   * - FS12
     - slice, fast
     - routed, pin inside the outline (0.12 um bar)
     - 
     - 
     - 
     - 
     - 0
     - 
   * - FS13
     - slice, fast
     - sign-off slack, power and layout checks
     - +3.3
     - 0
     - +11.9
     - 
     - 0
     - 
   * - T23
     - top
     - ECO, first spine (slices S18)
     - +27.7 (flow's view)
     - 
     - +9.7 (flow's view)
     - 
     - 0
     - 
   * - T26
     - top
     - ECO, spine at the pins' height (slices S20)
     - +54.2 (flow's view)
     - 
     - +3.0 (flow's view)
     - 
     - 0
     - 
   * - T27
     - top
     - ECO, spine's root beside the port
     - +81.9 (flow's view)
     - 
     - +9.5 (flow's view)
     - 
     - 0
     - 
   * - T28
     - top
     - sign-off slack, hold failed at FF (slices S21)
     - 
     - 
     - -8.2
     - 
     - 0
     - 
   * - T29
     - top
     - ECO, east strip early and entry gate on the tap's input
     - -8.1 (flow's view, before the ECO)
     - 
     - 
     - 
     - 0
     - 
   * - T30
     - top
     - whole sign-off run: SIGNOFF OPEN, clocks open on the spine's extraction (tool item)
     - +41.0
     - 0
     - +0.6
     - 
     - 0
     - 
   * - FT10
     - top, fast
     - ECO, spine (slices FS12)
     - +19.4 (flow's view)
     - 
     - +10.1 (flow's view)
     - 
     - 0
     - 
   * - FT11
     - top, fast
     - ECO, entry gate one chain cell higher
     - 
     - 
     - +6.7 (flow's view)
     - 
     - 0
     - 
   * - FT12
     - top, fast
     - ECO, slices FS13, port skew missed at FF
     - 
     - 
     - 
     - 
     - 0
     - 
   * - FT13
     - top, fast
     - sign-off slack, hold failed at FF
     - 
     - 
     - -28.1
     - 
     - 0
     - 
   * - FT14
     - top, fast
     - sign-off slack, hold failed at FF
     - 
     - 
     - -30.6
     - 
     - 0
     - 
   * - S22
     - slice
     - whole sign-off run, S21's RTL and scripts
     - +26.7
     - 0
     - +11.2
     - 
     - 0
     - 
   * - T31
     - top
     - ECO, mended RTL, port skew missed at SS on the flow's extraction
     - 
     - 
     - +10.0 (flow's view, FF alone)
     - 
     - 0
     - 
   * - T32
     - top
     - whole sign-off run, hold failed at FF on sign-off's parasitics
     - +59.5
     - 0
     - -5.5
     - 
     - 0
     - 
   * - FS14
     - slice, fast
     - whole sign-off run, FS13's RTL and scripts
     - +3.3
     - 0
     - +11.9
     - 
     - 0
     - 
   * - FT15
     - top, fast
     - ECO, mended RTL, port skew missed at SS on the flow's extraction
     - 
     - 
     - 
     - 
     - 0
     - 
   * - FT16
     - top, fast
     - whole sign-off run, hold open at FF on sign-off's parasitics
     - +29.8
     - 0
     - -26.5
     - 
     - 0
     - 
