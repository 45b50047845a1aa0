Top clock tree and global route
===============================

The first trial of the stock clock tree at the top gave insertion delays of
575 to 1,018 ps and 443 ps of skew, setup WNS -859 ps and a hold repair that
added 9,550 buffers and still failed. The tree is now built as a spine: one
tap buffer for each region (west region, seven channels, east strip), each
slice's clock pin on the tap west of it, the top's own sinks on their
region's tap, and trees below the taps. The placement fences were removed
before the tree, because they kept clock buffers out of the channel stages and
left slews of up to 200 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result (run T2)
   * - Placement
     - WNS +20.3 ps, 6,115 repeaters on 820 nets
   * - After the tree
     - setup +7.6 ps, hold +10.0 ps at SS, TNS 0; 1,161 setup and 3,406 hold
       buffers
   * - Clock
     - top registers at 728 to 761 ps (32 ps spread); slice pins at 479 to
       506 ps, about 250 ps ahead as the slices' views ask
   * - Global route
     - WNS -545 ps before repair, -232 ps after, TNS -115 ns; 1,523 tracks
       over the derated capacity on the first pass and 5,724 after repair,
       hottest near slice 0's north-east corner (130%)

Detailed routing was not started, because the route gate holds it back below
-47 ps. At global route the runs across the row take 70 to 100 ps a channel
against 45 to 50 ps in the placement estimate: over the slices only M6 runs
east-west for the top, and the router detours through crowded cells with M7
jogs where the broadcast taps drop to the slices' north pins. The broadcast to
slices 6 and 7 arrives after about 700 ps against the 520 ps of the bus plan,
and the pass-through forward path fails too.

The fix needs room rather than settings. The candidates are a second launch
register for the broadcast and command bus halfway along the row, which the
latency limit of five cycles allows, a track plan that keeps the pass-through
on M6 tracks of its own, and slice input pins spread along the north edge so
that the taps do not crowd one corner. None of them was run in this session.
