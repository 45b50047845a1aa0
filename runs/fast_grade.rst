Fast grade
==========

The fast grade runs the same RTL at 893 ps. Its runs are named FS (slice) and
FT (top) so that they stand apart from the 1.06 GHz grade's S and T runs. All
figures are in picoseconds, setup at SS and hold at FF.

First slice, FS1
----------------

The slice was first synthesized at 893 ps as the 1.06 GHz grade's was, at
medium effort. Synthesis met the clock by its estimate with 1 ps to spare, but
the flow stopped at its route gate, 119.7 ps short at global routing against
the gate's 44.7 ps. The misses fell in three groups:

.. code-block:: text

   u_up_port.g_entry[14].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)  956.8 1076.5 -119.7 (VIOLATED)
   g_lane[1].u_project.s5_u_high[35]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1126.1 1228.7 -102.6 (VIOLATED)
   scan_out[0] (output)                  463.9  560.9  -96.9 (VIOLATED)

- ``up_taken`` reached the enables of the up port's fifteen slot gates through
  nine cells. Each gate is clocked 143 ps ahead of the registers behind it and
  needs 65 ps of setup. The enable's term for a word that goes straight to the
  head was needless, because the slot at the write pointer is free whenever
  the buffer is empty, so the RTL now enables the slot on any push. All twelve
  bench runs and the slice testbench pass on the change.
- The lanes' projection stages lost up to 135 ps from the synthesis estimate
  to the tree, mostly in full adders of the RVT flavour. Synthesis at high
  effort and 50 ps inside the period (``flow/grades.mk``) routed at -39.6 ps
  on the flow's global-route estimate, against -75.2 ps at high effort alone,
  both with the slot-gate change. A
  setup margin of 25 ps in the flow's repair made it worse (-84.7 ps), and was
  dropped.
- ``scan_out[0]`` left a gated register through an RVT BUFx2, which took
  117 ps to drive the 20 fF of the port. Every slice output now gets BUFx4f.

FS1 itself, with these three changes, routed clean and its sign-off slack run
missed by 21.0 ps, on port paths alone: ``dn_cmd_valid`` to the command gate
(-21.0), ``up_taken`` to the head gate (-12.5) and ``dn_cmd_data`` to the
command registers (-6.2). Both gates were clocked about 120 ps ahead of their
registers, so the slice's gates are now SLVT, whose setup is about 40 ps
against 57 to 67 for RVT.

First top, FT1
--------------

FT1 was built on FS1's views with two changes to the top's flow, which serve
the 1.06 GHz grade too (section *Buffers and clock of the top*): the router's
crosstalk cures were turned off, and the pass-through entry's clock gate is
hung further up the west tap's tree. It routed clean and met its own sign-off
at 893 ps, setup +2.1 ps (``m_axi_rdata[4]``) and hold +9.9 ps, with one
failing item: the slice view's minimum period at ``u_slice0/clk`` (-14.1 ps),
which is FS1's own miss.

The flat run on FT1 and FS1 missed by 8.4 ps inside slice 2, on the lanes'
projection (``s4_y[3]`` to ``s5_v_low[30]``), and met every boundary path:

.. code-block:: text

   port reference clk: u_command_launch.dn_cmd_data[5]$_DFFE_PP_/CLK at 650.8, the mean of 6270 top registers 650.8
   boundary broadcast: measured budget 581.4 at u_slice6, slack 100.0
   boundary commands: measured budget 591.5 at u_slice6, slack 105.7
   boundary up_taken: measured budget 554.8 at u_slice1, slack 48.3
   boundary up_word: measured budget 313.3 at u_slice3, slack 300.2
   boundary scan_out: measured budget 573.8 at u_slice7, slack 88.9
   pass-through forward setup: slack 117.8, u_pt_west.out_data[234]$_DFF_P_/QN -> u_pt_east.out_data[234]$_DFF_P_/D
   pass-through entry setup: slack 13.2, pt_in_data[13] -> u_pt_west.out_data[13]$_DFF_P_/D
   pass-through exit setup: slack 19.4, u_pt_east.out_data[341]$_DFF_P_/QN -> pt_out_data[341]

The slice's budgets were derived from these figures once (port budget
document, section *Fast grade*).

Second slice and top, FS2 and FT2
---------------------------------

FS2 took the new budgets and the SLVT gates. Its sign-off slack run missed by
10.9 ps on ``up_taken`` to ``u_up_port.total[3]``, 30 ps of it in an RVT
BUFx2 that the flow had put back on the port. FT2 stopped at the top's tree
gate, 61.2 ps short on ``u_slice1``'s ``up_valid`` back to its ``up_taken``.
FS2 had taken the up word's new budget of 325 ps for ``up_valid`` as well,
while ``up_valid`` starts the path that returns as ``up_taken``, whose 554.8 ps
were measured with ``up_valid`` at 480 ps. ``up_valid`` now has a budget of
its own, 480 ps in the fast grade, and the input buffers that the flow puts
back are SLVT.

Third to ninth slice, the third and fourth top
----------------------------------------------

FS3 took ``up_valid``'s own budget and SLVT input buffers. Its flow's view
read -1.8 ps at SS for FS2 and +10.0 ps for FS3. FT3, built on it, stopped at
its route gate, 47.1 ps short, on ``rst_n`` into its synchronizer. The layout
SDC had bounded the resets to one period from the port registers' mean clock
arrival, and FT3's tree put that mean at 868 ps on the flow's estimate against
758 ps in FT1. The layout now bounds them to two periods from that arrival,
which still holds sign-off's bound of one period from the clock edge. FT4, on
the same slice, routed with setup +0.3 ps after its tree and -5.5 ps at global
routing on the flow's estimates, and went through the top's ECO.

The 1.06 GHz grade's slice of the same changes (S11, then S12 with a slew
margin of 15% in the flow's repairs) failed sign-off's electrical check on the
ten loads of one INVx1 at 343 and 353 ps, over the 320 ps limit. Neither the
margin nor a second design repair after global routing changed it, because
the net lies in the scan enable's tree, which the slice's SDC holds by case
analysis, so the flow gave it no slew at all:

.. code-block:: text

   rebuffer504/Y ^ 0.00:0.00 v 0.00:0.00       (the flow's view of the net)
   rebuffer504/Y   0.320000    0.351002   -0.031002 (VIOLATED)   (sign-off, S12)

The routed slice is now repaired on extracted wires before its database is
written, with the scan enable free of case analysis and bounded as the shift
mode bounds it (``tools/routed_repair.tcl``). That repair found the ten pins
and mended the net, and put in about 800 hold buffers at FF for paths that
the free scan enable opens (797 in S17, 830 in FS9). S17 and FS9 are the
slices that were signed off.

The tops were not built again on S17 and FS9. T19 was built on S12's views and
FT4 on FS3's, and each top's ECO stage was run again to merge the final
slices' GDS. Their sign-off runs read S17's and FS9's views, and the flat runs
time the final netlists of both levels together.

Flat runs of the final layouts
------------------------------

Both grades were timed flat on their final layouts, T19 with S17 and FT4 with
FS9, while the tops' whole sign-off runs were still in DRC. The flat target
takes the top's parasitics only when that run's report shows that it read
the layout, and the reports were not written yet. The same sessions were
therefore started by hand (``flat_timing.tcl`` with the variables that
``make flat-timing`` gives it) on the parasitics that those runs had already
extracted from the same layouts.

.. code-block:: text

   1.06 GHz, func SS: setup wns 20.9, worst u_slice5/g_lane[1].u_project.s3_correction[1] -> s4_y[7]
   1.06 GHz, func FF: hold wns 10.0; shift FF: hold wns 10.0
   fast, func SS: setup wns 1.7, worst m_axi_rid[2] -> u_axi_master.r_id[2]
   fast, func FF: hold wns 9.2; shift FF: hold wns 9.2
   fast: port reference clk at 679.1, the mean of 6270 top registers
   fast: boundary reset: measured budget 564.8 at u_slice6, slack 122.3
   fast: boundary up_taken: measured budget 506.9 at u_slice5, slack 122.9
   fast: boundary scan_in: measured budget 602.4 at u_slice7, slack 39.0
   fast: pass-through entry setup: slack 3.5, pt_in_data[317] -> u_pt_west.out_data[317]
   fast: pass-through forward setup: slack 126.9; credit setup: slack 132.3

Every boundary path of the fast grade meets timing flat. Two inputs arrive
later than the slice's budget, ``rst`` by 19.8 ps and ``scan_in`` by 22.4 ps,
and the slice keeps enough inside to meet them. ``up_taken`` arrives at
506.9 ps, inside its 560 ps. The slice's budgets were derived once, from FT1
and FS1, and were not derived again.

Tops on the final slices, FT6 to FT8
------------------------------------

The first clean ``make signoff`` of this state built both tops on the final
slices, the 1.06 GHz grade's T20 on S17 and the fast grade's FT6 on FS9, side
by side. T20 went through its ECO with the flow's setup at +4.4 ps. FT6
stopped at the tree gate, 65.7 ps short on the synchronous reset from
``u_clk_reset_sync`` to ``u_up_stage7.valid`` in the far channel:

.. code-block:: text

   u_clk_reset_sync.u_sync.stable$_DFF_P_/CLK   801.1   (west region)
   7 x load_slew BUFx6f, about 100 um and 70 ps each
   u_up_stage7.valid$_DFFE_PP_/D               1597.9   required 1532.3, slack -65.7

The reset reaches 202 sinks beside its driver in the west region and two in
each of the seven channels. With 216 sinks it was no candidate for the
channel runs of the top's repeaters (32 sinks at most), and the repairs after
placement took it across with small buffers. A net of more sinks now
qualifies by those beyond 100 um from its driver, 14 here. In both grades'
netlists the reset is the only net that this adds.

FT7, with that change, met after the tree (+0.3 ps) and stopped at the route
gate, 67.1 ps short at global routing on ``scan_in[28]`` to slice 7, where the
run crossed the row in eight BUFx16f stages of about 55 ps each (FT4 had
missed by 29.2 ps on the same kind of path there, the 1.06 GHz grade's T20 by
16.0 ps). Each stage was mostly the buffer's own two stages on an input slew
of 50 to 95 ps. FT8 repeats with INVx13 instead, and hangs the taps and a
run's end on an inverter where the run's polarity is inverted. It reached
-5.4 ps at global routing. The same repeaters in the 1.06 GHz grade (T21,
stopped after global routing) gave -29.2 ps against T20's -14.1 ps, on the
commands to slice 7 and inside the list writer, so that grade keeps buffers:
``flow/grades.mk`` holds the grade's kind.

FT8's ECO then ended at -10.4 ps in the flow's final report, on
``m_axi_rdata[35]`` behind six BUFx4 hold buffers of 41 ps each at SS, with
38.9 ps of hold at FF against the flow's margin of 10 ps. The repair before
routing had put them in against placement estimates. The shift mode held
29.8 ps at the same buffers. The ECO now takes hold buffers off paths under
30 ps of setup, from the end backwards, until the path reaches 30 ps, while
the hold that both modes keep at their outputs, less the margin, covers what
they give at FF with 2 ps to spare, and otherwise swaps them for the ECO's
delay cell (BUFx2) where that fits. Steps of this rule on FT8, each a rerun of
the ECO alone:

.. code-block:: text

   one buffer a path, under 5 ps, a quarter to spare:          218 off, flow's final -5.5 (pt_in_data[23])
   down to 20 ps:                                              589 off, -10.0 (m_axi_rdata[18], shift hold 29.8)
   2 ps to spare instead of a quarter:                         595 off, -2.9 (m_axi_bid[1], shift hold 26.1)
   down to 30 ps:                                              723 off, -2.9
   smaller delay cell where removal doesn't fit:               731 off, 155 smaller, +5.0

Sign-off's slack and clock checks alone on FT8 (``--only slack,clocks``):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   func SS setup +14.5 ps, m_axi_rdata[106] -> u_axi_master.r_data[106]
   func FF hold  +6.4 ps, m_axi_rdata[7] -> u_axi_master.r_data[7]
   shift FF hold +6.4 ps
   FAIL  clocks       15 of 16 items passed
   fail port_skew/func/SS/clk: 45.7 ps (at most 44.65), u_pt_west.out_data[221]$_DFF_P_/CLK at 632.5, mean 678.1;
        65 of 1490 port registers over

The pass-through entry's clock gate had gone one step too far up the west
tap's tree: on the flow's estimate that step took the entry's lead over the
west region from about 15 to 50.2 ps, against the 30 ps aimed at (FT4 had
36.9 ps, T19 and T20 33.5 ps). A step that takes the lead over 40 ps is now
taken back. FT9 keeps the gate one net lower, at a lead of 27.5 ps, and met
after the tree (+0.1 ps), at global routing (+0.5 ps) and after the ECO
(+17.8 ps in the flow's final report; 163 hold buffers off, 9 smaller).
