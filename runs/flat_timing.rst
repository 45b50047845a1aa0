Flat timing of the routed top
=============================

``make flat-timing`` timed the routed top of run T11, after its ECO, with the
parasitics of its sign-off run, and each of the eight slices as the routed
netlist of run S8 with its own sign-off parasitics, by instance path. The
clock was propagated through the top's tree and into every slice, with 5% OCV
and the specification's uncertainty. Every net with loads was annotated.

.. code-block:: text

   mode func corner SS   setup wns 6.5,   worst m_axi_rdata[82] -> u_axi_master.r_data[82]$_DFF_P_/D
                         hold wns 26.3,   worst u_up_stage3.valid$_DFFE_PP_/QN -> u_up_stage3.data[23]$_DFF_P_/SI
   mode shift corner SS  setup wns 676.8, worst u_status_tx.status_q[9]$_DFFE_PP_/QN -> u_register_file.status_copy[9]$_DFFE_PP_/D
                         hold wns 26.3
   mode func corner FF   setup wns 226.0
                         hold wns 9.6,    worst ahb_hwdata[7] -> u_register_file.evict_base[3]$_DFFE_PP_/D
   mode shift corner FF  setup wns 818.1
                         hold wns 9.6

No path misses in either mode at either corner, and the total negative slack
is 0 in all four. The registers' mean clock arrival at SS was 664.1 ps in the
top and 652.2 to 670.2 ps in the slices. The worst path of each bus and the
measured budget at each slice port are in the bus plan (section *Worst
paths*) and the budget document (section *Routed flat run*).

On T8, before the ECO and with the 1 um centre straps, the same run gave
+3.9 ps of setup at SS on ``pt_out_credit[3]`` and +8.4 ps of hold at FF in
shift mode on ``rst_n`` into its synchronizer. The first flat run, on the
global routes of T2, had missed setup by 297.4 ps.


T15 and S9, with the top's own port reference
---------------------------------------------

On the routed top of run T15 and the slice of run S9, the flat run first
missed hold in shift mode at FF by 2.0 ps, on ``rst_n`` into
``u_clk_reset_sync.u_sync.meta``, where the top's sign-off run kept +9.5 ps.
The cause lay in the flat session, not in the layout. The top's SDC takes the
reference of its port delays from ``at_mean_arrival``, which in the top's own
sessions leaves the slices out, because they are blocks there. With the
slices' netlists loaded, the mean was taken over the slices' 55,320 registers
as well as the top's 6,270, and at FF it came out about 13 ps earlier than the
top's 510.8 ps. An input launched that much earlier needs as much more hold.

Since commit 745e6e9 the flat script defines ``fsc_port_reference``, which
picks the top register nearest the mean of the top's own registers, and the
top's SDC uses it in place of ``at_mean_arrival`` where it is defined. The
top's sign-off and layout sessions are unchanged. ``make flat-timing`` at
that commit gave:

.. code-block:: text

   mode func corner SS   setup wns 7.7,   worst pt_in_data[194] -> u_pt_west.out_data[194]$_DFF_P_/D
                         hold wns 26.0
   port reference clk: u_frame_setup.c_high[0][9]$_DFFE_PP_/CLK at 700.8, the mean of 6270 top registers 700.8
   mode shift corner SS  setup wns 675.4, hold wns 26.0
   mode func corner FF   setup wns 207.9
                         hold wns 9.5,    worst ahb_hwdata[28] -> u_register_file.list_base[24]$_DFFE_PP_/D
   port reference clk: u_frame_setup.matrix_u[1][15]$_DFFE_PP_/CLK at 510.8, the mean of 6270 top registers 510.8
   mode shift corner FF  setup wns 808.8, hold wns 9.5

.. list-table::
   :header-rows: 1

   * - Figure
     - Reference over all registers
     - Top's own reference
     - Top's sign-off run T15
   * - Setup, func, SS
     - +15.4 ps
     - +7.7 ps (``pt_in_data[194]``)
     - +7.7 ps (``pt_in_data[194]``)
   * - Hold, func, FF
     - +3.7 ps (``pt_out_credit[3]``)
     - +9.5 ps
     - +9.5 ps
   * - Hold, shift, FF
     - -2.0 ps (``rst_n``)
     - +9.5 ps
     - +9.5 ps

The flat figures on the top's port paths now equal the top's sign-off run,
and no path misses. Setup at SS reads 7.7 ps less than before, because the
port reference now lies later. Paths between registers were unchanged. The
scan ports' measured budgets moved by 2 to 8 ps (port budget document,
section *After the rebudget*).
