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

Congestion along the slice edges
--------------------------------

Runs T3 to T7 took the top from global route to a clean detailed route. The
congestion maps of T2 showed that nearly all of the overflow lay in the north
half of the row, with the south half almost empty. The pass-through entry sat
high on the west edge, and every repeated run took its height in the half
that held its sinks, so the pass-through, the broadcast and the commands all
shared the north half with the taps to the slices' north pins.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow, first pass
     - WNS at global route
   * - T2
     - as above
     - 1,523
     - -232
   * - T3
     - pass-through entry at the south end of the west edge (S7 slice views)
     - 5,864
     - not judged
   * - T4
     - S8 slice views; only runs with repeaters take a height, spread over
       the whole core in their drivers' order
     - 1,934
     - -263.8
   * - T5
     - runs kept out of a 30 um south band and a 25 um north band; scan
       ports repeated; M6 and M7 reserve 10% of their tracks at global route
     - 25
     - -134.1
   * - T6
     - drivers of runs moved to their sources, which order the runs; first
       repeater allowed 5 um from the driver
     - 17
     - -31.1
   * - T7
     - clock tap nets renamed, rerun from the tree
     - 17
     - -31.1

In T3 the overflow moved to the south edge. The runs of the half had been
spread in the order of their drivers, but the up-chain nets, which get no
repeater, had been counted among them, so the pass-through took the south
60 um, where the slices' outputs and the up chain also leave. T4 spread only
the repeated runs over the whole core, which left 1,318 tracks of overflow
within 20 um of the south edge and 300 within the north edge's taps. There the
router took runs around on detours of twice their length, and the repair put
a pair of buffers into every channel of the pass-through (120 ps a channel).

T5 kept the runs out of both edge bands and left the slices' outputs, the up
chain and the taps to them. Global routing then came within 25 tracks of the
derated capacity. Its worst paths started at registers whose inverter global
placement had put elsewhere. ``slice_rst`` went 60 um north to its inverter
and then 120 um to its first repeater in channel 1, because the stop in
channel 0 lay within 20 um of the inverter, and the pass-through's inverters
lay piled at the foot of their fence, which also left the runs' heights in no
useful order. T6 moves each driving inverter or buffer to its register or
port before the runs are found and ordered. Its global route missed by
31.1 ps on seven endpoints, inside the route gate's 47 ps. Detailed routing
reached no violations after nine passes.

.. list-table::
   :header-rows: 1

   * - Stage (T7)
     - Result
   * - After the tree
     - setup +24.6 ps, hold +10.0 ps
   * - Global route
     - 17 tracks over the derated capacity, 1,609 mm of wire, setup
       -31.1 ps, hold +10.1 ps
   * - Detailed route
     - no violations
   * - Finish (the flow's own report)
     - setup -3.5 ps at SS (TNS -10.2 ps, 7 endpoints), hold clean, no
       slew, capacitance or fanout violation

T6's first netlist from the layout named a net and a buffer ``clock_tap_0``
alike, which the sign-off run could not read, so T7 renamed the tap nets and
ran again from the tree with the same results.

Sign-off runs T8 to T11
-----------------------

T8 added three changes to T7. The layout flow reads its own SDC, which leaves
``scan_en`` free so that its tree is repaired for slew, and keeps the resets'
hold checks, which shift mode makes. Frame control is fenced beside the
broadcast registers. A pair of 1 um M6 straps runs along the slices' centre
line. Its whole sign-off run passed timing in every mode and corner (setup
+56.4 ps at SS, hold +11.4 ps at FF), electrical, routing and LVS, and failed
on two items:

.. code-block:: text

   FAIL  drc    rule/M6.W.2: 2 of 'Max. vertical width of M6 : 640nm' at (487.36, 103.48)
   OPEN  ir     drop/VDD: 4.0257 % (at most 2), 28.2 mV at u_slice7 (916.008, 104.092)
                drop/VSS: 2.7487 % (at most 2), 19.2 mV at u_slice1 (241.896, 104.08)

The IR run feeds each slice's current in at the midpoints of its M5 supply
pins, along the slices' centre line, and the wire currents showed the
straps from the bump rows, 25 um away, carrying it there. T7 had read 6.51%
and 4.24% before the centre straps.

T9 widened M8 to 2 um and put M9, or M8 and M9, at 2 um on a 6 um pitch. In
all three runs global routing missed by 75 to 80 ps, against 25 to 45 ps for
the grids with M8 as in T8, so M8 stays at 1.6 um on 10.8 um. T10 keeps T8's
M8 and M9, with the centre straps at 0.6 um. T11 is T10 with M9 at 4 um on the
same pitch, which left every stage of the flow unchanged up to the finish.

T10's global route missed setup by 24.4 ps, and a sign-off run of its slack
alone read -2.4 ps at SS on six memory-read inputs and -24.8 ps of hold in
shift mode from ``rst_n`` through the test bypass to ``slice_rst``. The
flow never times that bypass, because ``test_mode`` stays held at 0 there. The
ECO stage (``make eco-top``) times shift mode on the routed database, puts
delay buffers before each hold end that is under 10 ps, repairs the
functional setup by sizing and buffering alone, and routes the touched nets
again.

.. list-table::
   :header-rows: 1

   * - Stage (T11)
     - Result
   * - Global route
     - 2 tracks over the derated capacity, 1,616 mm of wire, setup -24.4 ps,
       hold -19.5 ps
   * - Detailed route and finish
     - no violations; setup -2.2 ps (TNS -6.8 ps) in the flow's report
   * - ECO
     - 7 shift-mode hold ends under 10 ps, 11 delay buffers, 44 nets routed
       again with no violations; the flow's report then shows no setup, hold,
       slew or load miss
   * - Sign-off, after the ECO
     - setup +3.9 ps at SS, hold +10.3 ps at FF; see the top sign-off record
