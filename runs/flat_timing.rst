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
