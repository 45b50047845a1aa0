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
   * - All but fill, decap and taps
     - 57,009
     - 41,365
     - 40,965
   * - ``load_slew`` buffers
     - 16,385 (9,741 BUFx2, 2,914 BUFx3, 1,934 BUFx16f, 981 BUFx5, others)
     - 2,505 (1,143 BUFx3, 360 BUFx6f, 347 BUFx5, 233 BUFx2, others)
     - 2,345 (939 BUFx3, 523 BUFx5, 341 BUFx6f, 245 BUFx2, others)
   * - ``hold`` buffers
     - 8,021 (4,426 BUFx2, 3,188 BUFx4, 402 BUFx3, others)
     - 6,212 (3,325 BUFx4, 2,885 BUFx2)
     - 5,349 (2,916 BUFx2, 2,433 BUFx4)
   * - ``hold`` buffers ahead of ``u_pt_west``
     - 4,729
     - 1,583
     - 2,714
   * - ``rebuffer`` cells
     - 721
     - 1,155
     - 1,265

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
