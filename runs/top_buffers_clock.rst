Buffers and clock of the top
============================

The routed top of T15 placed 57,009 cells besides fill, decap and taps,
against 21,581 from synthesis. Three causes were traced in it, and the fixes
went into the top's flow for both grades. The figures below count the cells
of each routed top's ECO variant by the name that the repairs give them.
T15 is the rebuild of Release 1.1 on this machine, whose layouts have the
checksums of the release record. T18 is the 1.06 GHz grade's top built with
the fixes, and FT4 the fast grade's.

.. list-table::
   :header-rows: 1

   * - Cells
     - T15
     - T18
     - FT4
     - T22
     - FT9
   * - All but fill, decap and taps
     - 57,009
     - 41,365
     - 40,965
     - 42,366
     - 42,509
   * - ``load_slew`` buffers
     - 16,385 (9,741 BUFx2, 2,914 BUFx3, 1,934 BUFx16f, 981 BUFx5, others)
     - 2,505 (1,143 BUFx3, 360 BUFx6f, 347 BUFx5, 233 BUFx2, others)
     - 2,345 (939 BUFx3, 523 BUFx5, 341 BUFx6f, 245 BUFx2, others)
     - 2,212
     - 2,778 (1,303 BUFx3, 516 BUFx2, 340 BUFx6f, 186 BUFx12f, others)
   * - ``hold`` buffers
     - 8,021 (4,426 BUFx2, 3,188 BUFx4, 402 BUFx3, others)
     - 6,212 (3,325 BUFx4, 2,885 BUFx2)
     - 5,349 (2,916 BUFx2, 2,433 BUFx4)
     - 6,749
     - 7,248 (3,834 BUFx2, 3,414 BUFx4)
   * - ``hold`` buffers ahead of ``u_pt_west``
     - 4,729
     - 1,583
     - 2,714
     - 2,891
     - 2,806
   * - ``rebuffer`` cells
     - 721
     - 1,155
     - 1,265
     - 1,947
     - 587

T22 and FT9 are the tops that the clean ``make signoff`` of commit 1259f1b
builds (their DEF and netlists were compared with the step-by-step builds).
They come with the reset's channel run, the ECO that takes hold buffers off
setup misses (234 in T22; 163 off and 9 smaller in FT9) and, in FT9, the
inverting repeaters: 6,301 INVx13, with 213 run-end inverters besides the
taps. The hold buffers grew by 537 and 1,899 over T18 and FT4; they were not
traced further.

Slew buffers
------------

The slew buffers came from the repairs at global routing. There the router's
repair found 17,162 nets into or over the hardened slices whose edges it
sharpens against crosstalk (RSZ-9972), and put 13,926 buffers on 11,914 nets.
No limit of the sign-off asks for that. On the broadcast's command bit 67,
for example, a BUFx2 or BUFx3 stood beside each of the channel repeaters
``repeater__09028__e0`` to ``e6``:

.. code-block:: text

   _23820_(INVx2_ASAP7_75t_SL@75,183) fo2
   load_slew176883(BUFx6f_ASAP7_75t_L@75,184) fo3
   load_slew155852(BUFx3_ASAP7_75t_SL@182,182) fo2
   repeater__09028__e0(BUFx16f_ASAP7_75t_SL@187,144) fo3
   ...
   repeater__09028__e4(BUFx16f_ASAP7_75t_SL@631,145) fo3
   load_slew180224(BUFx6f_ASAP7_75t_SL@637,146) fo2
   load_slew180225(BUFx2_ASAP7_75t_SL@744,146) fo2
   repeater__09028__e5(BUFx16f_ASAP7_75t_SL@743,145) fo3

With the cures off (tool notes), the repair at global routing of FT1 put one
buffer in; the ``load_slew`` cells left in T18 and FT4 come from the repair
after placement (3,773 in T15), for slew and length within the west region.

Hold buffers at the pass-through entry
--------------------------------------

The entry's input delay counts from the register nearest the mean clock
arrival, here ``u_frame_setup.matrix_u[3][15]`` at FF in T15. The path
reports of T15 at FF show no reconvergence credit between that register's
clock path and the entry's, so the 5% derate applies to both whole, and the
entry's registers sat behind their clock gate 82 ps after the reference:

.. code-block:: text

   538.7 ^ clkbuf_leaf_115_clock_tap_0_net/Y   (reference, early)
   569.6 ^ u_pt_west.u_data_gate.u_icg/GCLK     (entry, late)
   621.7 ^ u_pt_west.out_data[194]$_DFF_P_/CLK
     7.8   library hold time
    57.1   slack (MET), with seven hold buffers on pt_in_data[194]

The flow's repair at FF therefore put seven to nine buffers on each bit,
which cost the entry its setup at SS. ``flow/top/clock_spine.tcl`` now hangs
the entry's clock gate further up the west tap's tree, a net at a time, until
its registers lead the west region's mean by 30 ps on the placement estimate,
inside the skew that port registers may have. The entry's hold buffers fell
to 1,583 in T18 and 2,714 in FT4, about three and five a bit.

Clock insertion delay
---------------------

The top's registers are balanced against the slices' registers, which sit
about 260 ps at SS below each slice's clock pin, and the tree from the clock
pin to the nine taps is built by the tree builder as one balanced trunk. On
the flow's estimates at SS, that trunk reached its sinks at 490 to 800 ps,
and the registers' mean came to 823 ps in T15, 797 ps in T18 and 811 ps in
FT4, 868 ps in the fast grade's third top FT3. The clock structure itself,
trunk and taps, was not redesigned here: a spine driven from the row's middle
would take the trunk's latency down by about 200 ps, and it is the next step
for the fast grade. The latencies by interface at sign-off are given in the
integration notes for each grade.

The trunk of FT9
~~~~~~~~~~~~~~~~

The trunk of the fast grade's final top FT9 was traced at SS on the
parasitics of its sign-off slack run (``try_FT9``), from the clock pin
(x = 1 um, at the north-west corner) to each region's tap:

.. code-block:: text

   tap      0     1     2     3     4     5     6     7     8
   x (um)   40   186   298   411   523   635   748   860   972
   A (ps)  395.5 388.3 382.0 397.9 388.8 389.8 396.9 412.5 484.4

   clkbuf_0_clk        (   1, 206)  out  42.2
   clkbuf_1_0_0_clk    (  77, 165)  out  80.6
   clkbuf_2_0_0_clk    ( 189, 145)  out 117.9
   clkbuf_3_0_0_clk    ( 301, 125)  out 162.2
   clkbuf_4_0_0_clk    ( 411, 104)  out 205.5
   ... eastwards, one BUFx16f about every 110 um
   clkbuf_12_0__f_clk  ( 970, 104)  in 444.1

The tree builder balanced the nine taps to about 390 ps (tap 8, whose region
has no slice and a shallower tree below it, to 484 ps). Along the row the
trunk runs almost straight, at about 0.44 ps a micron with BUFx16f every
110 um on the clock layers M4 and M5; it reaches tap 7, 860 um from the pin,
at 412 ps. A spine of the same buffers and wires from the west pin reaches the
far taps no sooner, and the near taps would then need the same delay added to
stay balanced, so it would save little. Tap 0 is reached through the trunk's
first 411 um and back, but its arrival is set by balance, not by that detour.

Below the taps, the regions' registers are balanced against the slices'
registers, which sit about 260 ps below each slice's clock pin, so the top's
registers see 666 ps at SS on average in FT9's sign-off slack run (701 ps in T15's sign-off), with
53 ps of skew and 30 ps of port skew. What would shorten the latency is
the trunk's speed on wider wires of M6 and M7 (in the platform's wire model their
resistance is about 60% of M4's and M5's), or a shallower tree inside the slices.
Neither was tried, and finding 3 stays open: the latencies by interface of
the final tops are in the integration notes' tables.

