Bus plan
========

The long buses of ``fsc_top`` run east and west over the row of eight slices.
The slices route on M1 to M5, and M8 and M9 carry the top's power mesh, so a
wire that crosses a slice has M6 and M7. Every such net runs at a height of
its own and gets one repeater (BUFx16f, SLVT, in the 1.06 GHz grade, INVx13,
SLVT, in the fast grade) at the centre of each channel that it passes, and one
at the east edge of the west region when it starts further west. A net of more
than 32 sinks gets a run for the sinks beyond 100 um from its driver when they
are 32 or fewer; the synchronous reset, with 202 sinks in the west region and
two in each channel, is the only such net. The heights are spread evenly, in
the order of the runs' sources, between a 30 um band along the south edge and
a 25 um band along the north edge, which are left to the slices' outputs and
the up chain and to the taps to the slices' north pins. The repeaters are held
at their size through the repairs. A slice pin takes its wire from a tap
buffer beside the last repeater on the driver's side. All figures are in
picoseconds, setup at SS and hold at FF, unless a unit is given.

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
     - 12.26 um wide, repeaters within 3 um of 73.86 + 112.32 k um (within
       3.6 um in T32, 4.0 um in FT16)
   * - East strip
     - 966.22 to 978.48 um, no repeaters
   * - Run heights
     - 31.35 to 181.4 um, as planned. The repeaters' rows lie at 31.3 to
       185.0 um in T32 and at 31.3 to 204.4 um in FT16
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

A stop is left out where it lies within 20 um of the run's last sink or
within 5 um of its source. This is why the broadcast has fewer repeaters in
channel 7, and why the broadcast and command runs whose registers stand east
of the west region's repeater column start at channel 1. An inverter or buffer
that drives a run is placed at its register or port. The up chain's words need
no runs, because a stage's word goes to the next stage one channel away with
no channel between them, and a slice's word goes to the stage beside it. The
census gives each net the bus of the pins that it reaches, so a run from the
west region's logic to the stages' registers is counted under the up chain's
words. T32 has ten such repeaters and FT16 twelve, each on one run that crosses
channels 1 to 6.

The repeaters keep their cell through the repairs, but the taps do not. The
repairs size each tap for the pins that it drives, so the taps of one bus
differ in size and threshold voltage. A chain is one run from its source
towards one side, and the channel columns give the repeaters in channels 1 to
7 from west to east.

.. include:: generated/bus_repeaters.rst

Routing
-------

The router keeps every net longer than 100 um with up to 32 loads on M6 and
M7. M6 is the platform's horizontal layer and M7 its vertical one, so M6
carries the runs and M7 their moves between heights. The lower layers take the
stubs at pins, registers and taps.

.. include:: generated/bus_routing.rst

Worst paths
-----------

The routed run times the top with its sign-off parasitics and each slice with
its own, with the clock propagated through the top's tree and into every slice.
Setup slack is from SS and hold slack from FF. Every row is from the
functional mode unless it names the shift mode. A row for a slice pin gives
the worst of the eight slices, and its path names that slice. ``scan_en`` is a
constant in both modes, so it has no row.

.. include:: generated/bus_paths.rst

Runs
----

The tables are written by ``scripts/bus_tables.py`` from the census and the
reports of ``make flat-timing``, which reads the top's routed DEF with the
parasitics of its sign-off run and, for each of the eight instances, the
routed slice with its own sign-off parasitics at SS and FF. Every net with
loads must be annotated, and the top's wires must be extracted, or the script
writes nothing. It also writes nothing from a checkout with changed or
untracked files other than the tables themselves, and the first line of every
table names the commit that wrote it and the runs.
``make bus-tables RUN=<top run> SLICE_RUN=<slice run>`` rewrites these tables
from the flat run in ``build/``, and ``make handoff-tables`` runs the flat
timing and port skew again first and rewrites the integration notes' tables
too. The tables here were written from the flat runs of the layouts of the
mended ports, T32 on S22 and FT16 on FS14, at the commits that their first
lines name. Where the flat folder keeps the flat
run on the global routes of T2, which the first rebudget used, the worst-path
table shows that run's setup slack in a column of its own. The release build
has no such run. Paths through the slices' SRAMs rest on the
typical-only SRAM views, so their slack is an estimate.

Fast grade
----------

The fast grade has the same buses, stages and layers, but its repeaters are
inverters (INVx13, SLVT), whose stage across a channel is shorter than the
buffer's two. Each inverter flips the run's polarity, so where the run is
inverted the channel's tap is an inverter too, and a run that ends inverted
gets an inverter beside its last repeater for the sinks beyond it. Both are
placed as INVx6, and the taps that see the driver's own polarity as BUFx6f.
The repairs then size them as they size every tap. The census counts the
inverters at the runs' ends among the taps. A pass-through run passes eight
inverters and so ends in its own polarity with no tap. Inverters were taken
after the fast top FT7 had missed by 67.1 ps at global routing on
``scan_in[28]`` to slice 7 with buffers, and FT8 by 5.4 ps with inverters
(fast grade run record, section *Tops on the final slices*).

The tables below are from the flat run of FT16 on FS14, written with
``make bus-tables GRADE=fast`` into ``generated/fast``. In both tops some
repeaters of the broadcast and command runs stand in the north band, above
the planned 181.4 um, up to 204.4 um in FT16.

.. include:: generated/fast/bus_repeaters.rst

.. include:: generated/fast/bus_routing.rst

.. include:: generated/fast/bus_paths.rst
