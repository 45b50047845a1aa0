Hold buffers of the tops
========================

The routed tops of Release 1.2 carry 6,749 hold buffers in T22 and 7,308 in FT9. In FT9, 7,248 of them
were put in by the layout flow's repair (``hold*``) and 60 by the top's ECO for shift mode
(``eco_hold*``), 57 of those in the scan links of the pass-through exit. Of these buffers, 2,891 (T22) and
2,806 (FT9) sit ahead of the pass-through entry ``u_pt_west``. They were traced on the clean release
build of commit 1259f1b, with its sign-off parasitics and slice views, by ``scripts/hold_trace.tcl``
(``make hold-trace``, ``GRADE=fast`` for FT9). The design was not changed. T18 and FT4, over which the
buffers grew by 537 and 1,899, no longer exist, so that growth could not be traced.

Trace
-----

Every hold buffer is followed forward through further hold buffers to the pins that it feeds, and
back to the driver that starts its chain. It is then given to the endpoint and launch of the worst hold
path through it, so that the buffers of one endpoint group and one launch group form an interface path
class. The paths are timed at FF and SS in both sign-off modes, and in the layout's own constraints
(``constraints/top/flow.sdc``), under which the repair put the buffers in. The two sign-off modes time
the same hold paths, because the scan flops' hold checks at D and SI do not depend on ``scan_en``. They
differ only at the resets, and every buffer that one mode needs is needed by both, except those on the
reset paths that only shift mode times (8 in T22 ahead of the ``rst_n`` synchronizer, 13 in FT9).

For each path the delay of its hold buffers and of the wires between them is taken off the data path.
The wire into the first buffer is kept, since that net would remain. A path needs as many buffers as bring
its slack without them back to the repair's margin of 10 ps, counted at the mean delay of its own
buffers. The buffers over that count are listed as beyond the margin. The clock skew of each path is
split by timing it again without derates, into the nominal skew, the OCV on the clock paths that the
launch and capture do not share, and the pessimism on the shared path that no reconvergence credit
returns. Each run writes these figures by class (``groups.tsv``), by instance (``units.tsv``), by
endpoint and by cause, with a summary and the report of each class's worst path.

The corner that binds is FF. No class needs buffers at SS alone, and in T22 the entry's bits keep 3.2 ps
of slack on average at SS without their buffers, against -21.4 ps at FF.

Results
-------

Both tops by interface path class. Needed is the count that the arithmetic asks for in the worse
sign-off mode and corner, which is FF throughout, and the per-endpoint figures are mean and largest.

.. list-table:: T22
   :header-rows: 1

   * - Interface path class
     - Buffers
     - Endpoints
     - Per endpoint
     - Needed
     - Cause of the needed buffers
   * - Pass-through entry (``pt_in_*`` to ``u_pt_west``)
     - 2,891
     - 536
     - 5.4, 9
     - 1,367
     - input delay without reference credit, and 16 in the entry's scan links
   * - Up-chain stages from the slices (``up_*``)
     - 1,869
     - 804
     - 2.3, 4
     - 0
     - 
   * - AXI master inputs (``m_axi_*``)
     - 803
     - 145
     - 5.5, 10
     - 643
     - input delay without reference credit
   * - Depth stream inputs (``depth_*``)
     - 592
     - 85
     - 7.0, 9
     - 402
     - input delay without reference credit
   * - Scan links between top registers
     - 408
     - 377
     - 1.1, 3
     - 291
     - scan link
   * - Other top register paths
     - 90
     - 87
     - 1.0, 2
     - 10
     - tree skew
   * - Scan inputs, pass-through exit credit, resets, AHB
     - 64
     - 11
     - 5.8, 9
     - 44
     - input delay without reference credit
   * - Up-chain stage to stage, pass-through exit outputs, ``scan_en``
     - 32
     - 24
     - 1.3, 3
     - 0
     - 
   * - Total
     - 6,749
     - 2,069
     - 3.3, 10
     - 2,757
     - 

.. list-table:: FT9
   :header-rows: 1

   * - Interface path class
     - Buffers
     - Endpoints
     - Per endpoint
     - Needed
     - Cause of the needed buffers
   * - Pass-through entry (``pt_in_*`` to ``u_pt_west``)
     - 2,806
     - 533
     - 5.3, 7
     - 2,028
     - input delay without reference credit, and 8 in the entry's scan links
   * - Pass-through exit outputs (``pt_out_*``)
     - 2,009
     - 526
     - 3.8, 6
     - 0
     - 
   * - AXI master inputs (``m_axi_*``)
     - 990
     - 145
     - 6.8, 9
     - 984
     - input delay without reference credit
   * - Depth stream inputs (``depth_*``)
     - 509
     - 79
     - 6.4, 9
     - 404
     - input delay without reference credit
   * - Scan links between top registers
     - 371
     - 320
     - 1.2, 4
     - 257
     - scan link
   * - Up-chain stages from the slices (``up_*``)
     - 295
     - 167
     - 1.8, 3
     - 0
     - 
   * - Up-chain stage to stage
     - 254
     - 189
     - 1.3, 2
     - 0
     - 
   * - Scan inputs, pass-through exit credit, resets, AHB
     - 63
     - 24
     - 2.6, 8
     - 52
     - input delay without reference credit
   * - Other top register paths, ``scan_en``
     - 11
     - 8
     - 1.4, 4
     - 0
     - 
   * - Total
     - 7,308
     - 1,991
     - 3.7, 9
     - 3,725
     - 

On the pass-through entry the data bits carry 5.4 buffers a bit in T22 (2,788 on 512 bits) and 5.3 in
FT9 (2,699), where the arithmetic asks for 2.6 and 3.8. The entry's class includes its own scan links
(20 buffers in T22, 8 in FT9). No hold buffer in either top feeds a slice input pin, so the slices' view
hold requirements at their inputs cost no buffers. By cause:

.. list-table::
   :header-rows: 1

   * - Cause
     - T22
     - FT9
   * - Input delay without reference credit
     - 2,439
     - 3,460
   * - Scan link
     - 308
     - 265
   * - Tree skew
     - 10
     - 0
   * - Beyond the margin, on paths that need buffers
     - 1,919
     - 921
   * - Beyond the margin, on paths that no sign-off mode or corner needs buffered
     - 2,073
     - 2,662
   * - Total
     - 6,749
     - 7,308

Input delays without reference credit
-------------------------------------

Every input port counts its budget from the clock arrival at one register, the one nearest the mean
arrival, and its hold budget is 0 ps. The timer credits no reconvergence pessimism between that
reference register's clock path and the capture register's, although both run through the same trunk.
The early and late arrivals at the point where the two paths part then count in full. In T22 at FF the
reference is ``u_list_writer.g_entry[5].record[25]`` on the west region's tap, and the entry's path
parts from it at ``clkbuf_3_0_0_clock_tap_0_net``, 340.8 ps early and 389.5 ps late:

.. code-block:: text

   14.838  340.788 ^ clkbuf_3_0_0_clock_tap_0_net/Y (BUFx16f_ASAP7_75t_SL)     (reference, early)
    0.263  443.245 ^ u_list_writer.g_entry[5].record[25]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.000  443.245 v input external delay
   16.700  389.464 ^ clkbuf_3_0_0_clock_tap_0_net/Y (BUFx16f_ASAP7_75t_SL)     (entry, late)
    1.977  481.676 ^ u_pt_west.out_data[135]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    8.000  489.676   clock uncertainty
    0.000  489.676   clock reconvergence pessimism
    7.602  497.278   library hold time

A register-to-register path of the same length gets that pessimism back, as the up-chain stage does
below (40.9 ps). The AXI and depth inputs part from the reference where the same tap divides
(``clkbuf_leaf_2_clock_tap_0_net``), and keep 53.0 ps of it in T22. In FT9 at FF the reference is a
register of the pass-through exit (``u_pt_east.out_data[510]``, the east strip), whose path parts from
the west region's at the root of the trunk (``clkbuf_4_0_0_clk``). The OCV then moves from the shared
path to the unshared ones, and on the entry's worst bit the sum stays about the same (58.5 ps in T22,
51.7 ps in FT9). The capture registers of the AXI and depth inputs also sit 9 to 22 ps later than the
reference, where the entry's registers sit 6 to 20 ps earlier. With the uncertainty and the capture
register's hold time, these terms make up the hold requirement of every port class, and it is paid in
hold buffers of about 16 ps each at FF.

The pass-through entry
~~~~~~~~~~~~~~~~~~~~~~

The entry's clock gate ``u_pt_west.u_data_gate.u_icg`` is hung to lead the west region (run record
*Buffers and clock of the top*, section *Hold buffers at the pass-through entry*), and its 528
registers arrive 28.9 ps (T22) and 25.9 ps (FT9) ahead of the other 4,201 registers of the west tap at FF,
on the mean of their late arrivals (40.4 and 33.2 ps at SS). The worst data bit of each top, at FF in functional mode (shift mode gives the
same figures), in picoseconds:

.. list-table::
   :header-rows: 1

   * - Term
     - T22, ``pt_in_data[135]``
     - FT9, ``pt_in_data[417]``
   * - Reference register
     - ``u_list_writer.g_entry[5].record[25]``
     - ``u_pt_east.out_data[510]``
   * - Reference register, early arrival (launch)
     - 443.2
     - 444.0
   * - Entry register, late arrival (capture)
     - 481.7
     - 490.0
   * - Reconvergence credit
     - 0.0
     - 0.0
   * - Clock skew
     - 38.4
     - 46.0
   * - Of the skew, nominal (the entry leads the reference)
     - -20.0
     - -5.7
   * - Of the skew, OCV on the unshared clock paths
     - 9.8
     - 32.9
   * - Of the skew, pessimism on the shared path
     - 48.7
     - 18.8
   * - Clock uncertainty
     - 8.0
     - 8.0
   * - Library hold time
     - 7.6
     - 7.8
   * - Input delay (min)
     - 0.0
     - 0.0
   * - Requirement (skew, uncertainty and hold less the input delay)
     - 54.0
     - 61.8
   * - Data path without hold buffers
     - 10.5
     - 13.4
   * - Slack without hold buffers
     - -43.6
     - -48.4
   * - Hold buffers on the path, and their delay
     - 7, 108.6
     - 5, 84.1
   * - Slack
     - 65.1
     - 35.7
   * - Buffers needed for the 10 ps margin
     - 4
     - 4

The entry's lead takes 20 ps off the requirement in T22, but the pessimism on the shared trunk puts back
more than twice that, and the worst bit still needs four buffers.

Scan links and tree skew
------------------------

A scan link from one register's output to the next one's SI has a short data path (31 to 37 ps at FF).
Against it stand 16 to 25 ps of skew between neighbours of the same tap, of which 8 to 16 ps are nominal,
with 8 ps of uncertainty and up to 9.5 ps of hold time. The worst link of T22
(``u_list_writer.g_entry[7].record[15]`` to ``u_list_writer.write_pointer[0]``) lacks 6.1 ps without its
buffers and needs two. Most links need one buffer and have one or two. The only other register paths
that need buffers are 10 from the up-chain's last stage into the scroll engine in T22, on 19.6 ps of
nominal skew.

Beyond the margin
-----------------

More than half of T22's buffers and nearly half of FT9's are beyond what the arithmetic asks for at the
repair's margin. Three causes were found.

The repair keeps slack in hand at ends that already meet its margin. On copies of both tops' databases
after global routing, with all their hold buffers taken out (6,983 in T22, 7,411 in FT9), the repair was
run again at 10 ps with both corners on global-route estimates and the flow's list of cells not to use,
once as the flow runs it and once for the misses alone. Every run reached a worst hold slack of 10.0 ps:

.. list-table::
   :header-rows: 1

   * - Repair on the database after global routing
     - T22
     - FT9
   * - As the flow runs it
     - 6,001
     - 6,742
   * - On the misses alone
     - 3,524
     - 4,883
   * - Up-chain stages from the slices, as the flow runs it
     - 1,692
     - 264
   * - Up-chain stages from the slices, on the misses alone
     - 0
     - 0

The up-chain's paths need no buffers. On the worst of them, a slice's ``up_data`` output into its stage,
the capture register sits 163 ps after the slice's clock pin because the top's registers are balanced
against the slices' registers, and the slice's own clock-to-output arc (189.1 ps at FF) covers that. The
path keeps 20.8 ps of slack without its three hold buffers:

.. code-block:: text

      1.005  299.413 ^ u_slice6/clk (fsc_slice)
    189.121  488.534 v u_slice6/up_data[39] (fsc_slice)
      0.784  512.586 ^ u_up_stage6.data[39]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    -40.922  479.665   clock reconvergence pessimism
     65.438   slack (MET)

By slice, the up-chain's buffers and the least slack that any of its paths keeps without them, at FF:

.. list-table::
   :header-rows: 1

   * - Slice to stage
     - T22 buffers
     - T22 slack without
     - FT9 buffers
     - FT9 slack without
   * - 0
     - 66
     - 39.4
     - 25
     - 38.2
   * - 1
     - 362
     - 21.8
     - 0
     - 
   * - 2
     - 232
     - 25.1
     - 0
     - 
   * - 3
     - 355
     - 22.5
     - 8
     - 50.5
   * - 4
     - 107
     - 28.8
     - 11
     - 46.9
   * - 5
     - 198
     - 26.1
     - 3
     - 45.9
   * - 6
     - 373
     - 20.8
     - 11
     - 51.1
   * - 7
     - 176
     - 32.6
     - 237
     - 23.9

The repair after the clock tree works on placement estimates, and its buffers stay through routing:
2,709 of T22's buffers and 4,429 of FT9's come from it (the names that exist in the tree stage's
database). Each pass buffers for its own estimates, and neither takes buffers off. In T22 at FF the
entry's lead is 29 ps on the extracted layout, against 18 ps on the global-route estimates, so the flow saw
more skew at the entry than sign-off does.

The reference register moves. The constraints choose it in each session anew, and the flow's sessions
time both corners at once. On FT9's database after global routing the reference was
``u_frame_setup.c_high[1][10]``, whose clock path parts from the exit's in the trunk
(``clkbuf_4_0_0_clk``). The exit's outputs (``pt_out_*``) lacked up to 27.7 ps there without buffers, so
even the repair on the misses alone put 1,311 buffers on them. In the sign-off
session at FF the reference is a register of the exit itself, whose outputs then share their clock path
with it down to the gated branch and keep 32.9 ps of slack without their 2,009 buffers:

.. code-block:: text

      1.169  438.271 ^ u_pt_east.out_data[341]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)    (launch)
      1.760  509.941 ^ u_pt_east.out_data[510]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)    (reference)
    -60.075  457.866   clock reconvergence pessimism
    116.513   slack (MET)

These 2,009 buffers are about as many as FT9 gained over FT4, but FT4 can no longer be checked.

Not checked
-----------

- The trace's own sessions choose their reference registers as the constraints do. At FF they sit in the
  same gated group as sign-off's (``u_list_writer.g_entry[5].record[23]`` in T22,
  ``u_pt_east.out_data[301]`` in FT9), within 0.1 ps of early arrival. At SS they are other registers than
  sign-off's, 3 ps apart in T22, so the SS figures of the port classes are not sign-off's.
- The needed count assumes buffers of the path's own mean delay. The repair's choice of cells, and its
  two passes after the tree and after global routing, were not repeated. The trials are one pass on the
  database after global routing.
- Why the repair's view at global routing differed from the extracted layout at each endpoint was not
  traced further than the entry's lead and the reference register.
