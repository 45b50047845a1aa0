Bus plan
========

The long buses of ``fsc_top`` run east and west over the row of eight slices.
The slices route on M1 to M5, and M8 and M9 carry the top's power mesh, so a
wire that crosses a slice has M6 and M7. Every such net runs at a height of
its own and gets one repeater (BUFx16f, SLVT) at the centre of each channel
that it passes, and one at the east edge of the west region when it starts
further west. The repeaters are held at their size through the repairs. A
slice pin takes its wire from a tap buffer beside the last repeater on the
driver's side. All figures are in picoseconds, setup at SS and hold at FF,
unless a unit is given.

Geometry
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 954.3 x 202.4 um
   * - Slice ``k``, west edge
     - 79.9 + 109.3 k um (97.2 um wide)
   * - West region
     - 0 to 79.9 um, repeaters at 71 to 77 um
   * - Channel ``k``, west of slice ``k`` (``k`` = 1 to 7)
     - 12.1 um wide, repeaters within 3 um of 74.9 + 109.3 k um
   * - East strip
     - 942.2 to 954.3 um, no repeaters
   * - Nets longer than 100 um with up to 32 loads
     - M6 and M7, with M2 to M5 closed beside the slices

The west region is about 850 um from slice 7's pins, and the pass-through
stages stand about 940 um apart.

Stages
------

.. list-table::
   :header-rows: 1

   * - Bus
     - Bits
     - Launch
     - Capture
   * - Pass-through forward
     - 529 (data 512, sideband 16, valid)
     - stage 1 at the west entry pins
     - stage 2 in the east strip
   * - Stage-2 clock-gate enable
     - the forward valid
     - stage-1 valid
     - the gate of the stage-2 data and sideband, on the valid's wire
   * - Credit return
     - 4
     - stage 1 in the east strip
     - stage 2 at the west pins
   * - Beat broadcast
     - 75 (valid, index 10, data 64)
     - broadcast launch register, west region
     - the input registers of all eight slices
   * - Commands
     - 145 (valid, op 3, slice 3, all, address 9, data 128)
     - command launch register, west region
     - the input registers of all eight slices
   * - Up chain
     - 143 a stage (valid, kind 2, tag 12, data 128), and ``up_taken`` and
       ``up_hold`` to each slice
     - stage ``k`` in the south half of channel ``k``, stage 0 at the east
       edge of the west region
     - stage ``k - 1``, one slice pitch west
   * - Hold of the up chain
     - 1
     - list writer, west region
     - the hold copy in each of the eight stages
   * - Slice reset
     - 1
     - ``slice_rst``, west region
     - ``rst`` of all eight slices
   * - Status
     - 16 (``st_ready`` and ``st_done`` of each slice)
     - slice output registers
     - frame control, west region
   * - Scan
     - 32 chains in and out, and ``scan_en``
     - west pins
     - the slices' chain ends and the top's own chains

Repeaters
---------

The counts are read from the top's placement of 01:06 UTC (see `Runs`_).

.. list-table::
   :header-rows: 1

   * - Bus
     - Chains
     - Repeaters
     - Taps
     - West region
     - Each channel
   * - Pass-through forward, data and sideband
     - 528
     - 4,224
     - 0
     - 528
     - 528
   * - Forward valid and stage-2 enable
     - 1
     - 8
     - 0
     - 1
     - 1
   * - Credit return
     - 4
     - 32
     - 0
     - 4
     - 4
   * - Beat broadcast
     - 75
     - 493
     - 418
     - 0
     - 75, and 43 in channel 7
   * - Commands
     - 145
     - 1,015
     - 870
     - 0
     - 145
   * - Slice reset
     - 1
     - 7
     - 6
     - 0
     - 1
   * - Hold of the up chain
     - 1
     - 7
     - 6
     - 1
     - 1 in channels 1 to 6
   * - Status
     - 12
     - 40
     - 0
     - 0
     - 6 to 8 in channels 1 to 5, 4 and 2 in channels 6 and 7
   * - Scan
     - 51
     - 285
     - 0
     - 22
     - 45 or 46 in channels 1 and 2, down to 28 in channel 7

The run has 6,115 repeaters and 1,300 taps. A stop is left out where it lies
within 20 um of the driver or of the last sink, which is why the broadcast
has fewer repeaters in channel 7. The up chain needs no repeaters, because a
stage's word goes to the next stage one channel away with no channel between
them, and a slice's word goes to the stage beside it.

Worst paths
-----------

The placement run has estimated wires and ideal clocks. The global-route run
has the wires estimated along the global routes and the clock tree of the
same placement, propagated through the top and into every slice. Setup slack
is from the functional mode at SS, and hold slack from the functional mode of
the global-route run at FF.

.. list-table::
   :header-rows: 1

   * - Bus
     - Setup, placement
     - Setup, global routes
     - Hold
     - Worst setup path on the global routes
   * - Pass-through forward
     - 77.3
     - -209.2
     - 394.1
     - ``u_pt_west.out_data[359]`` to ``u_pt_east.out_data[359]``
   * - Stage-2 clock-gate enable
     - 182.6
     - -185.0
     - 576.1
     - ``u_pt_west.out_valid`` to the gate's ``ENA``
   * - Credit return
     - 220.0
     - 143.3
     - 331.9
     - ``u_pt_east.out_credit[2]`` to ``u_pt_west.out_credit[2]``
   * - Beat broadcast
     - -23.4
     - -226.7
     - 102.5
     - ``u_ingress.dn_beat_index[6]`` to slice 6
   * - Commands
     - -35.5
     - -297.4
     - 119.3
     - ``u_command_launch.dn_cmd_data[101]`` to slice 7
   * - Slice reset
     - 130.2
     - -114.7
     - 242.5
     - ``slice_rst`` to slice 6
   * - Hold of the up chain, list writer to the stages
     - -26.9
     - -47.8
     - 96.3
     - ``u_list_writer.list_count[2]`` to ``u_up_stage7.hold``
   * - ``up_hold``, stage to slice
     - 222.3
     - 164.7
     - 198.0
     - ``u_up_stage7.hold`` to slice 7
   * - ``up_taken``
     - 17.2
     - -106.1
     - 155.3
     - slice 0's own ``up_valid`` through stage 0 and back
   * - Up word, slice to stage
     - 505.7
     - 313.1
     - 34.1
     - slice 5 to ``u_up_stage5``
   * - Up chain, stage to stage
     - 240.6
     - 21.2
     - 13.9
     - ``u_up_stage7.valid`` to ``u_up_stage6.data[32]``
   * - Status
     - 302.3
     - 155.8
     - 57.5
     - slice 6's ``st_done`` to frame control
   * - Scan in, functional mode
     - -117.8
     - -225.6
     - 69.2
     - ``scan_in[25]`` to slice 6
   * - Scan out, functional mode
     - 172.7
     - 18.0
     - 80.0
     - slice 7 to ``scan_out[31]``

The worst setup slack of the functional mode was -117.8 ps (TNS -1,235 ps)
on the placement and -297.4 ps (TNS -149,033 ps) on the global routes, and
the worst hold slack at FF 6.7 and 1.6 ps. In shift mode setup kept at least
599 ps. Hold in shift mode failed on the global routes by 94.3 ps at SS and
84.2 ps at FF, from ``rst_n`` to the first stage of its synchronizer. That
register is clocked 111 ps after the register nearest the mean arrival, from
which the port's delays count.

Where the time goes
~~~~~~~~~~~~~~~~~~~

On the commands to slice 7, the placement run spent 280 ps between the
launch register's clock and the first repeater, 55 ps a channel over six
channels, and 60 ps from the last repeater to the slice's input buffer. The
launch register drives two buffers and an inverter in the west region before
the run starts.

On the global routes the same bus took 90 ps a channel on average (56 to
127 ps), with a pair of buffers added in two of the channels. The west region
took 365 ps, through ten buffers and the inverter. The clock works against
the path as well, because the launch register is clocked at 746 ps and slice
7's input register at 644 ps, of which 25 ps come back as common-path credit.

The hold of the up chain still passes about 270 ps of logic in the list
writer before it crosses the row, so the copy of the hold register in each
stage leaves the run to slice 7 in the same cycle.

The stage-2 enable is 185 ps short on the global routes, well below the
30 ps of slack that the design review requires for keeping the gate. By that
rule stage 2 is left ungated unless the routed run recovers the enable.

Runs
----

Both runs are ``make flat-timing`` of 23 December 2026 on commit 64cc937 with
uncommitted changes, and both read, for each of the eight instances, the
routed slice (``build/slice/out/final.v``) with its extracted parasitics at
SS and FF. Every net with loads was annotated.

.. list-table::
   :header-rows: 1

   * - Run
     - Top layout
     - Top wires
     - Clocks
   * - Placement
     - ``build/top/out/placed.def`` of 01:06 UTC
     - the platform's estimates from the placement (``set_wire_rc``, long
       nets on M6 and M7)
     - ideal
   * - Global routes
     - the flow's global-route database of 01:08 UTC, made from the same
       placement (``FLAT_TOP_DB``)
     - the same estimates along the global routes
     - propagated through the top's tree and the slices' trees

Every figure is an estimate, since the top was not routed. The routed layers
of each bus are not known before detailed routing. Paths through the slices'
SRAMs rest on the typical-only SRAM views.
