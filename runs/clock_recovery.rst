Clock and buffer recovery
=========================

Release 1.2's tops clocked their registers at 660.4 ps (T22) and 666.0 ps
(FT9) at SS on average in their flat runs' port skew reports: about 390 ps of trunk from the west clock pin to the nine
region taps, and the slices' own trees, whose mean from the clock pin was
232.4 ps (S17) and 226.2 ps (FS9) in the slices' own reports. This record
follows the slice tree first and then the top's spine. Latencies are the mean
of each register's early and late arrival under the 5% derates, at SS, from
the routed layout's extraction, as the port skew reports count them.

Slice tree
----------

S17's pin stood at the slice's north-west corner. Its tree had seven or eight
levels of BUFx12: the root at the pin, two stages down to the logic's centre
(x 52, y 91 for the register mass), and an H-tree from there that returned
north for the registers in the upper half. Each stage took 30 to 36 ps at SS.

Three attempts were made, each judged on the routed slice:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - 1.06 GHz grade
     - Fast grade
   * - S17, FS9
     - Release 1.2
     - 232.4
     - 226.2
   * - S18, FS11
     - Pin on the north edge over the logic column's middle, BUFx24 root,
       BUFx16f trunks, leaves of up to 40 registers
     - 203.7
     - 206.4
   * - S19, FS10
     - As S18, with copies of the clock gates beside their register groups
       and 0.12 um trunk wires on M4 and M5
     - 203.1
     - route gate: -50.0 ps
   * - S20, FS12
     - Pin inside the outline at the registers' centre, a 0.12 um M5 bar
     - 178.3
     - 165.3
   * - S21, FS13
     - As S20 with a pin of the least width (0.024 um) and its ends on the
       24 nm grid
     - 161.4
     - 172.9

Estimates on S17's placed database had already shown where the time went.
Fourteen variants of the tree builder's settings (root and trunk cells,
cluster size and diameter, slew aim, inverters, skew bound) all ended between
206 and 234 ps at placement, against 257.5 ps for S17's settings, while the
pin moved to the north edge's middle gave 225.2 ps and the pin at the
registers' centre 170.7 ps. From the north edge the root still stood 110 um
from the register mass, and two stages of about 35 ps each were spent before
the H-tree began.

S19's copies of the clock gates and wide trunks gained 0.7 ps, since each
stage is mostly the buffer's own delay. In the fast grade they moved the up
port's head gate to a clone whose clock came 90 ps ahead of the registers, and
``up_taken`` missed its gate by 50.0 ps at global routing, over the 44.7 ps
that detailed routing starts from. Both were taken out.

S20 and S21 place the clock pin inside the outline, at x = 50.03 um (a free
M5 track in the middle of the logic column) and y = 90.44 um (the registers'
centre, 90.5 um, and the middle of a gap between the top's M6 straps). The top
reaches it from M6 through a via, as it reaches the edge pins, which also lie
under the slice's M5 obstruction in its abstract. S20's 0.12 um bar needed
wide vias that the deck's V4.M5.AUX.2 rule asks for, and its ends were off the
24 nm grid; S21's bar has the least width. No signal pin moved.

Top spine
---------

The trunk of T22 was the tree builder's: BUFx16f every 110 um on M4 and M5,
about 0.44 ps a micron, reaching the nine taps at about 390 ps. The spine that
replaced it is built by script ahead of the tree step. Its root stands beside
the clock port, and BUFx24 stages stand in channels 1, 3, 5 and 7 and the east
strip, all on one row in the gap between two M6 straps at the slices' pin
height. Its nets are routed on M6 and M7 at 0.16 um with the wide-wire spacing.
Each region has a register tap, and each channel a slice tap that drives the
slices' clock pins directly. Every tap takes a chain of BUFx2 cells from the
spine, sized at the tree step so that each group's registers arrive with the
latest group's. A slice counts the late clock tree path of its view at the
pin's slew. The tree builder builds only below the register taps.

Each row below is a routed top after its ECO. Latency is the mean over the
top's 6,270 ``clk`` registers. Port skew is the worst port register's distance
from that mean. Entry buffers are the hold buffers in the chains into the
pass-through entry, whose 533 registers take one bit each.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Latency SS
     - Latency FF
     - Port skew SS, FF
     - Hold buffers
     - Entry buffers
   * - T22
     - Release 1.2
     - 660.4
     - 476.4
     - -36.7, -27.7
     - 6,749
     - 2,891
   * - T23
     - Spine at the north edge, slices S18, slice pins under the channels'
       trees
     - 503.4
     - 317.6
     - -24.9, -24.2
     - 2,326
     - 895
   * - T26
     - Slices S20 with the interior pin, slice taps, spine at the pins'
       height, root on the spine's row
     - 507.2
     - 313.0
     - -39.6, +34.1
     - 2,813
     - 413
   * - T27
     - Root beside the clock port
     - 461.1
     - 295.2
     - -41.9, +36.5
     - 2,763
     - 341
   * - T28
     - Slices S21
     - 445.2
     - 285.2
     - +20.0, +40.6
     - 2,789
     - 1,231
   * - T29
     - East strip 20 ps early, entry gate on the west tap's input
     - 482.3
     - 298.6
     - -32.1, +19.9
     - 3,968
     - 2,034
   * - FT9
     - Release 1.2
     - 666.0
     - 477.0
     - -30.1, +25.1
     - 7,308
     - 2,806
   * - FT10
     - Slices FS12, root beside the port
     - 445.5
     - 286.4
     - +28.8, +43.4
     - 2,709
     - 1,442
   * - FT11
     - Entry gate one chain cell above the west tap's input
     - 468.0
     - 290.3
     - -41.2, -32.7
     - 1,276
     - 232
   * - FT12
     - Slices FS13, entry gate on the west tap's input
     - 481.4
     - 300.8
     - -37.9, +44.7 (miss)
     - 2,233
     - 1,181
   * - FT13
     - East strip 20 ps early
     - 483.1
     - 301.9
     - -32.6, +33.0
     - 2,174
     - 1,133

Two tries between T23 and T26 were judged at the tree step and not routed.
Slice taps of their own took the estimated latest arrival from 541.7 to
523.6 ps, since under a channel's tree a slice pin stood two buffers and 41 ps
below the tap. Register taps at their registers' centres in every channel
loaded the spine with seven drops and slowed it by 55 ps to the last channel,
so only the west region and the east strip keep theirs there.

T28 and FT13 are the final tops. The extracted spine of T28 (flow extraction):

.. code-block:: text

   stage         SS in   SS out   FF in   FF out
   root           10.5    41.9     5.6    23.7
   channel 1      73.1   116.1    54.3    80.9
   channel 3     133.9   172.3    98.2   121.7
   channel 5     190.5   229.1   139.5   163.4
   channel 7     245.4   281.7   179.2   202.3
   east strip    287.8   315.1   208.3   226.1

Each 225 um stage takes about 57 ps at SS, of which the BUFx24 is about 38 ps
and the wide wire about 15 ps. A longer stage costs its wire quadratically and
saves a buffer; at 450 um the estimate gives about 0.21 ps a micron against
0.23, so the stage stays at two channels. The slices' clock pins arrive between
299.0 and 318.0 ps at SS and between 193.5 and 222.7 ps at FF in T28: the
spread grows from 19 ps to 29 ps at FF, since the chains shrink with the
cells and the spine's wire does not (review finding CR-06). The east strip's
port registers, at the spine's end, stand 20.0 ps after the mean at SS and
40.6 ps after it at FF in T28, within the 47.2 ps of the 1.06 GHz grade. In the
fast grade FT12 missed its 44.7 ps by the same cause, and FT13 balances the
east strip 20 ps early at SS.

The entry's clock gate hangs above the west region's tree by a rule of the
grade. On the west tap's output (T28) it led the region by 15 ps at SS and the
entry took 2.3 hold buffers a bit. On the tap's input (T29) the latency had
risen by the fast grade's east setting as well, and the entry took 3.8. In the
fast grade the gate on the tap's input (FT13) takes 2.1 a bit, and one chain
cell higher (FT11, on FS12) took 0.4 but led the port registers by 41.2 ps at
SS, against 44.7. Neither grade reaches two a bit with a port skew margin
that the release can keep.

.. figure:: images/top_T30.png

   Routed top of T30 after its ECO, wires hidden, drawn by ``make pictures``
   from the build of commit 997da03's flow.

.. figure:: images/top_FT14.png

   Routed top of FT14 after its ECO, drawn the same way with ``GRADE=fast``.

Hold buffers
------------

The hold buffers of T22 and FT9 were traced by cause first (run record,
*Hold buffers of the tops*). Most of the count was input paths timed against a
reference register without credit for the clock path that it shares with the
capture register, whose early and late spread grows with the latency, and the
repair's padding of paths that already met the margin. The spine lowers the
latency and so the spread, and the tree step's repair then pads less.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold buffers
     - Ahead of the entry
     - A bit
   * - T22
     - 6,749
     - 2,891
     - 5.4
   * - T30
     - 2,791
     - 1,231
     - 2.3
   * - FT9
     - 7,308
     - 2,806
     - 5.3
   * - FT14
     - 2,391
     - 1,116
     - 2.1

T30 is T28 with the ECO's trim of hold buffers limited to paths that miss
setup (``FSC_ECO_TRIM_SLACK`` 0 in place of 30 ps). T28's ECO had taken one
hold buffer off each of three credit inputs of the pass-through exit whose
setup lay under 30 ps, and sign-off then missed hold at FF on two of them by
up to 8.2 ps. T30 takes one off ``out_credit[0]`` alone, whose setup missed by
1.7 ps in the flow, and its sign-off slack check passes in both modes at
every corner. FT14 is FT13 with the same ECO and the east strip 40 ps early;
it misses hold at FF on four credit inputs, by up to 30.6 ps.

FT14's hold report at FF shows where the time goes. Sign-off's port reference
at FF is ``u_up_stage1.hold`` in channel 1, under 15 chain cells of 8.3 ps
each, and it arrives at 317.4 ps, while on sign-off's parasitics the east
strip's register arrives about 60 ps later, behind four spine stages of about
62 ps each at FF. The same timing in a session of FF alone, on the flow's
extraction (``make hold-ff-top GRADE=fast``), holds these ends at +33.2 ps and
the whole top at +10.2 ps. Given sign-off's FF parasitics instead, it lists
the four credit inputs at -30.6 ps, as sign-off does. The miss therefore
follows the spine's extraction (next section). The flow's session of both
corners takes another register as the reference, and read these ends 4 ps
lower than the session of FF alone.

The pass-through entry's hold arithmetic at FF, for the worst bit before and
after (T22 from the hold trace, ``pt_in_data[135]``):

.. code-block:: text

                                        T22          T30
   reference clock, early             443.2        290.9
   entry register clock, late         481.7        303.1
   of which the entry's lead          -20.0        -18.8
   uncertainty                          8.0          8.0
   library hold                         7.6          3.5
   input delay                          0.0          0.0
   data path without hold buffers      10.5         19.4
   slack without hold buffers         -43.6         -4.2
   hold buffers needed at 10 ps           4            1
   hold buffers in place                  7            3

T30's figures come from ``make hold-trace`` on its sign-off parasitics (worst
bit ``pt_in_data[82]``). Of T30's 2,791 hold buffers the arithmetic at the
10 ps margin asks for 594: 396 on inputs timed without reference credit and
198 on scan links. The other 2,197 stand on paths that meet the margin without
them, where the repair padded ends that already met it. The hold target (60%
of Release 1.2) is met in both grades, but neither reaches two buffers a bit
ahead of the entry: the entry needs one a bit in T30 and has 2.3.

Sign-off's parasitics and the flat runs
---------------------------------------

The flow's extraction and the GDS agree on the spine: its M6 shapes are
0.16 um wide (for example from x 412.25 to 521.66 um at y 94.46 to 94.62 um in
T30's GDS). Sign-off's extraction prices them as least-width wires.
``clock_spine_3_net`` of T30 has 3,246 ohm and 22.5 fF in sign-off's SS
parasitics, against 1,101 ohm and 44.0 fF in the flow's. On sign-off's
parasitics the spine's far end is slower, and the port skew reports read:

.. code-block:: text

   T30, flow's extraction:     top SS clk: insertion mean 445.2, worst +20.0 from the mean, limit 47.2: PASS
   T30, sign-off's:            top SS clk: insertion mean 463.4, worst +79.1 from the mean at u_pt_east.out_data[386]$_DFF_P_/CLK (pt_out_data[386]), limit 47.2: MISS
   FT14, flow's extraction:    top SS clk: insertion mean 498.6; FF worst +34.7, limit 44.7: PASS
   FT14, sign-off's:           top SS clk: insertion mean 520.2; FF worst +99.8 from the mean, limit 44.7: MISS

The cause lies in the kit's rule set, which sign-off's extraction reads. It
tabulates each layer at one width, M6 and M7 at their least width
(0.032 um), so a wider wire is priced per micron as a least-width wire. Both
extractions of T30's routed layout were made again on 24 December with
signoff 1.6d, with the same figures for ``clock_spine_3_net`` (3,246 ohm and
22.5 fF against 1,101 ohm and 44.0 fF). Sign-off can take a corner's rule set
from the project, but none with the wider widths was written, since the kit
gives data for the least widths alone.

No setting of the design meets both readings. In FT14 the east strip's port
registers stand between 39.4 ps before the mean at SS and 34.7 ps after it at
FF on the flow's extraction, and up to 40.6 ps (SS) and 99.8 ps (FF) after it
on sign-off's. Bringing sign-off's FF reading inside 44.7 ps would take about
55 ps off the strip at FF. With chain cells of 17.1 ps at SS and 9.6 ps at FF,
that is about 98 ps more lead at SS, which would put the flow's SS reading
near -137 ps. On the data side, the ECO was tried once with its hold
timed on both extractions (a third SPEF extracted by OpenROAD with the kit's
rule set). On FT14's routed top before the ECO the credit inputs read
-9.7 ps at FF there, and the delay buffers for the 10 ps margin took their
worst setup at SS from +17.5 ps to -43.8 ps on the flow's extraction. The
ECO therefore times hold on the flow's extraction alone.

The three items stand in ``signoff/pending`` with reasons that start with
``tool:``: the clocks check of both grades and the fast grade's slack. Two
checks of the project stand in for them, each on the flow's extraction and in
a session of one corner: ``make port-skew-top-flow`` and ``make hold-ff-top``.
Both fail when given sign-off's parasitics of FT14:

.. code-block:: text

   make port-skew-top-flow GRADE=fast PORT_SKEW_FLOW_SPEF=<sign-off FF.spef>
     top FF clk: port registers 295.5 to 436.0 over 1491, worst +99.8 from the mean at
       u_pt_east.out_credit[1]$_DFF_P_/CLK (pt_out_credit[1]), limit 44.7: MISS
     port_skew: FAIL top_port_skew missed at FF
   make hold-ff-top GRADE=fast TOP_HOLD_FF_SPEF=<sign-off FF.spef>
     [INFO FLW-1011] eco: functional hold at FF: worst -30.6 ps, 4 ends under 0 ps
     hold-ff-top: FAIL
   make hold-ff-top                    worst 10.5 ps, 0 ends under 0 ps: PASS
   make hold-ff-top GRADE=fast         worst 10.2 ps, 0 ends under 0 ps: PASS

The ECO stage now also times the functional mode's hold at FF in a session of
that corner alone (commit 3bddcb2). On T30 and FT14 it listed the same ends
as the shift mode's session, so the rebuilt tops are T30 and FT14 again:
sign-off's export of the rebuilt top's DEF equals T30's line for line. The
flat run of T30 on S21 (sign-off's parasitics at both levels) passes in both
modes: setup +24.5 ps at SS, hold +0.6 ps at FF (``pt_out_credit[0]``), and
every boundary path meets its slice budget. The status path from slice 7 keeps
171.2 ps at SS and the broadcast into slice 7 483.1 ps of hold at FF. On
those parasitics the slices' registers spread from 445.5 ps (slice 0) to
511.7 ps (slice 7) at SS.

The fast grade's flat run on FT14 and FS13 meets setup at SS (+14.8 ps) and
every boundary path, and misses hold at FF on the four credit inputs of the
exit, by 30.6 ps, as FT14's sign-off run does. On sign-off's parasitics its
slices' registers spread from 482.4 ps (slice 0) to 555.7 ps (slice 7) at SS.

Whole sign-off runs
-------------------

Both tops had a whole sign-off run on 24 and 25 December, with their
``clocks`` and slack items open on the spine's extraction:

.. code-block:: text

   T30:  fail port_skew/func/SS/clk: 0.079033 ns (at most 0.04715), u_pt_east.out_data[386]$_DFF_P_/CLK
         fail port_skew/func/FF/clk: 0.10542 ns (at most 0.04715), u_pt_east.out_valid$_DFF_P_/CLK
         SIGNOFF OPEN fsc_top (not signed off): 30 passed; open: clocks
   FT14: fail hold/func/FF: -0.030551 ns (at least 0), pt_out_credit[3] to u_pt_east.out_credit[3]$_DFF_P_/D
         fail port_skew/func/FF/clk: 0.099865 ns (at most 0.04465), u_pt_east.out_credit[1]$_DFF_P_/CLK
         SIGNOFF OPEN fsc_top_fast (not signed off): 28 passed; open: slack, clocks

Every other check passed, DRC in each run's window draw included, and T30's
figures matched the record. FT14's run wrote its figures, 337.43 mW with
each slice at its own run's 39.03 mW.

What was not checked
--------------------

- No clean ``make signoff SIGNOFF_ARGS=--release`` of this design was run.
  It would fail on the items in ``signoff/pending``.
- The spine is fed from the west pin, so its far taps slow less from SS to FF
  than the chains (review finding CR-06). A spine fed from the row's middle,
  or chains built of the spine's own cells, was not tried.
- The deck's self-aligned via rules (V5.M6.AUX.2, V6.M7.AUX.2) mark every via
  onto the 0.16 um spine, as they mark the grid's; sign-off does not judge
  those rules (CR-08).
- The new tops have their whole runs' draws, clean, and T30 one further draw
  (seed 11, clean): T30's two cover 611 of 2,058 windows (lists in
  ``runs/drc_windows/top_T30`` and ``top_FT14``). Seeds 12 and 13 on T30 and
  11 to 13 on FT14 were not run, since a top's draw took about two hours on a
  shared machine. S21 and FS13 got three further draws each of the
  DRC check alone (``--only drc --seed N``, N = 11 to 13), counted with their
  whole runs' by ``scripts/drc_windows.py`` (lists in
  ``runs/drc_windows/slice_S21`` and ``slice_FS13``):

  .. code-block:: text

     build/signoff/fsc_slice: PASS 3 of 3 items passed, 3047 s, 21115 stock markers in 8 rules; 47 windows, 47 not in an earlier draw
     build/signoff/drc_fsc_slice_seed11: PASS 3 of 3 items passed, 3471 s, 20790 stock markers in 8 rules; 47 windows, 30 not in an earlier draw
     build/signoff/drc_fsc_slice_seed12: PASS 3 of 3 items passed, 3475 s, 21083 stock markers in 8 rules; 47 windows, 17 not in an earlier draw
     build/signoff/drc_fsc_slice_seed13: PASS 3 of 3 items passed, 3454 s, 21209 stock markers in 8 rules; 47 windows, 10 not in an earlier draw
     union: 104 of 231 windows (45.0%)

     build/signoff/fsc_slice_fast: PASS 3 of 3 items passed, 3808 s, 21169 stock markers in 9 rules; 47 windows, 47 not in an earlier draw
     build/signoff/drc_fsc_slice_fast_seed11: PASS 3 of 3 items passed, 1425 s, 20912 stock markers in 9 rules; 47 windows, 27 not in an earlier draw
     build/signoff/drc_fsc_slice_fast_seed12: PASS 3 of 3 items passed, 1144 s, 20943 stock markers in 8 rules; 47 windows, 18 not in an earlier draw
     build/signoff/drc_fsc_slice_fast_seed13: PASS 3 of 3 items passed, 1300 s, 21013 stock markers in 9 rules; 47 windows, 12 not in an earlier draw
     union: 104 of 231 windows (45.0%)
