Bus plan
========

The long buses of ``fsc_top`` run east and west over the row of eight slices.
The slices route on M1 to M5, and M8 and M9 carry the top's power mesh, so a
wire that crosses a slice has M6 and M7. Every such net runs at a height of
its own and gets one repeater (BUFx16f, SLVT) at the centre of each channel
that it passes, and one at the east edge of the west region when it starts
further west. The heights are spread evenly, in the order of the runs'
sources, between a 30 um band along the south edge and a 25 um band along the
north edge, which are left to the slices' outputs and the up chain and to the
taps to the slices' north pins. The repeaters are held at their size through the repairs. A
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
     - 978.48 x 208.07 um
   * - Slice ``k``, west edge
     - 79.92 + 112.32 k um (100.062 um wide)
   * - West region
     - 0 to 79.92 um, repeaters at about 74 um
   * - Channel ``k``, west of slice ``k`` (``k`` = 1 to 7)
     - 12.26 um wide, repeaters within 3 um of 73.86 + 112.32 k um
   * - East strip
     - 966.22 to 978.48 um, no repeaters
   * - Run heights
     - 31.35 to 181.4 um; pass-through entry and exit pins 3 to 95 um
   * - Nets longer than 100 um with up to 32 loads
     - M6 and M7, with M2 to M5 closed beside the slices

The west region is about 870 um from slice 7's pins, and the pass-through
stages stand about 960 um apart.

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

The counts are read from the routed top of run T11 (see `Runs`_).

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
     - 545
     - 470
     - 51
     - 75, and 44 in channel 7
   * - Commands
     - 145
     - 1,062
     - 917
     - 47
     - 145
   * - Slice reset
     - 1
     - 7
     - 3
     - 0
     - 1
   * - Hold of the up chain
     - 2
     - 7
     - 4
     - 0
     - 1
   * - Status
     - 14
     - 56
     - 0
     - 0
     - 14 in channel 1, down to 2 in channel 7
   * - Scan
     - 73
     - 372
     - 0
     - 64
     - 68 in channel 1, down to 20 in channel 7

The run has 6,314 repeaters and 1,394 taps. A stop is left out where it lies
within 20 um of the last sink or within 5 um of the run's source, which is
why the broadcast has fewer repeaters in channel 7, and why the broadcast and
command runs whose registers stand east of the west region's repeater column
start at channel 1. An
inverter or buffer that drives a run stands at its register or port. The up
chain needs no repeaters, because a stage's word goes to the next stage one
channel away with no channel between them, and a slice's word goes to the
stage beside it.

Worst paths
-----------

The routed run times the top with its sign-off parasitics and each slice with
its own, the clock propagated through the top's tree and into every slice.
Setup slack is from the functional mode at SS, and hold slack from the
functional mode at FF.

.. list-table::
   :header-rows: 1

   * - Bus
     - Setup, global routes (T2)
     - Setup, routed (T11)
     - Hold, routed (T11)
     - Worst setup path, routed
   * - Pass-through forward
     - -209.2
     - 45.7
     - 259.5
     - ``u_pt_west.out_data[36]`` to ``u_pt_east.out_data[36]``
   * - Stage-2 clock-gate enable
     - -185.0
     - 73.7
     - 377.5
     - ``u_pt_west.out_valid`` to the gate's ``ENA``
   * - Credit return
     - 143.3
     - 155.6
     - 315.5
     - ``u_pt_east.out_credit[2]`` to ``u_pt_west.out_credit[2]``
   * - Beat broadcast
     - -226.7
     - 75.5
     - 
     - to slice 6
   * - Commands
     - -297.4
     - 80.1
     - 
     - to slice 7
   * - Slice reset
     - -114.7
     - 109.9
     - 
     - to slice 5
   * - ``up_hold``, stage to slice
     - 164.7
     - 179.4
     - 
     - to slice 0
   * - ``up_taken``
     - -106.1
     - 54.8
     - 
     - to slice 5
   * - Up word, slice to stage
     - 313.1
     - 278.8
     - 
     - slice 4 to its stage
   * - Up chain, stage to stage
     - 21.2
     - 77.5
     - 13.6
     - ``u_up_stage3.valid`` to ``u_up_stage2.data[0]``
   * - Hold of the up chain, list writer to the stages
     - -47.8
     - 135.2
     - 154.1
     - ``u_list_writer.up_hold`` to ``u_up_stage5.hold``
   * - Status
     - 155.8
     - 148.3
     - 
     - slice 7 to frame control
   * - Scan in, functional mode
     - -225.6
     - 82.9
     - 
     - to slice 7
   * - Scan out, functional mode
     - 18.0
     - 66.7
     - 
     - slice 6 to ``scan_out``

The routed top's worst setup slack in the functional mode is +6.5 ps at SS,
on ``m_axi_rdata[82]`` into its register under the port budget, and its worst
hold slack +26.3 ps at SS and +9.6 ps at FF. In shift mode setup keeps at least
676.8 ps and hold at least 9.6 ps. Every bus keeps at least 45 ps. The
stage-2 enable keeps 73.7 ps, above the 30 ps that the design review asks
for, so stage 2 stays gated.

Runs
----

The routed run is ``make flat-timing`` of 23 December 2026 on the top of run
T11 after its ECO (``build/top/out/final.def``) with the parasitics of its
sign-off run, and, for each of the eight instances, the routed slice of run S8
(``build/slice/out/final.v``) with its sign-off parasitics at SS and FF.
Every net with loads was annotated. The global-route figures are from the
flat run on the global routes of run T2, which the first rebudget used. Paths through the slices' SRAMs
rest on the typical-only SRAM views.
