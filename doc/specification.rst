Free-space carving unit
=======================

The free-space carving unit (``fsc_top``) keeps an occupancy window of
64 x 64 x 16 voxels centred on the robot and updates it from every depth frame
of the camera. The window is divided along x into eight identical hardened
slices (``fsc_slice``, instances ``u_slice0`` to ``u_slice7``). Slice ``s``
holds physical x-planes ``8s`` to ``8s + 7``, which is 512 z-columns or 8,192
voxels. The shared top receives the depth stream and broadcasts every beat to
all slices, holds the registers, computes the projection for each frame, moves
window-scroll tiles and the dynamic-voxel list over an AXI4 master, and carries
the ISP-to-NPU pass-through link across the die. The process is ASAP7 at
1.06 GHz (943 ps). Ports and registers are given in the interface document.

Frame sequence
--------------

1. A frame of 1,024 beats arrives on the depth stream. Each beat is written
   into the frame copy of every slice four cycles after it is accepted.
2. At the frame's first beat, frame setup computes the projection matrix from
   the applied configuration and sends it to the slices as configuration
   words, with the margin, thresholds, lane pairing and origin.
3. When the last beat has been written and the configuration has been sent,
   the top sends CARVE to all slices, and every slice carves its 512 columns.
4. Dynamic records stream to the top over the up chain. The list writer writes
   their voxel indices to memory. Each slice sends an end word behind its last
   record.
5. Frame-done is reached when all eight end words have arrived and the last
   list write has its response. ``IRQ_STATUS[0]`` is then set through the
   status crossing.
6. A pending register snapshot is applied after frame-done. If it carries a
   scroll, the scroll runs first. A snapshot that arrives while another is
   being applied is applied next, with its scroll, before the next frame.
7. ``depth_tready`` stays low from the last beat to the end of step 6.

After ``rst_n`` ends, each slice clears its voxel banks (256 cycles) and the
``hclk`` side sends the shadow of its last commit since ``hresetn`` again, if
there is one. The first frame is accepted once both have happened, or,
without such a commit, once the next commit has been applied.

Coordinates
-----------

Physical plane ``p`` (0 to 63) is ``{slice_id, x_local}``. Physical row ``y``
is 0 to 63 and z is 0 to 15. The window scrolls by toroidal addressing, so no
voxel moves in the banks. Window coordinates are

.. code-block:: text

   xw = (p - origin_x) mod 64
   yw = (y - origin_y) mod 64

A scroll by one voxel changes one origin by one. The leaving column words are
written to memory (eviction), the entering words are read from memory (fill)
into the same physical columns, and the origin moves.

.. list-table::
   :header-rows: 1

   * - Scroll
     - Leaving physical plane or row
     - New origin
   * - +x
     - ``p = origin_x``
     - ``origin_x + 1``
   * - -x
     - ``p = origin_x - 1``
     - ``origin_x - 1``
   * - +y, -y
     - the same with ``y`` and ``origin_y``
     - 

All arithmetic on origins is modulo 64. Word ``i`` of an evicted or filled
tile is the column at window coordinate ``i`` along the other axis. The leaving
columns have window coordinate 0 (+ scroll) or 63 (- scroll) before the scroll,
and the entering ones 63 (+) or 0 (-) after it.

Projection
----------

The camera sees a voxel centre through a 3 x 4 matrix ``M`` in fixed point.
All operations below are on integers. ``>>>`` is an arithmetic shift right
(floor), and every product is exact before its shift.

Frame setup
~~~~~~~~~~~

From the snapshot registers (``R`` in Q2.14, ``T`` in mm, ``FX``, ``FY``,
``CX``, ``CY`` in Q10.6, ``S`` = ``VOXEL_SIZE`` in mm):

.. code-block:: text

   A[i][j] = R[i][j] * S                                   i, j = 0..2
   c[i][j] = A[i][j] >>> 6                                 j = 0..2
   c[i][3] = ((A[i][0] + A[i][1] + A[i][2]) >>> 7) + 256 * T[i]
   M[2][j] = c[2][j]                                       j = 0..3
   M[0][j] = (FX * c[0][j] + CX * c[2][j]) >>> 6
   M[1][j] = (FY * c[1][j] + CY * c[2][j]) >>> 6

Each ``M[i][j]`` keeps the low 32 bits, as a signed number. ``W`` is in units
of 1/256 mm, ``U`` and ``V`` in pixel millimetres / 256. Pairing is
neighbouring x (1) when ``|c[1][1]| > |c[1][0]|`` and neighbouring y (0)
otherwise, so that the two lanes' pixels move apart along u rather than v.

One shared multiplier computes the 25 products in sequence, in about 40 cycles
from the frame's first beat.

Per voxel
~~~~~~~~~

For voxel ``(xw, yw, z)``:

.. code-block:: text

   U = M[0][0] xw + M[0][1] yw + M[0][2] z + M[0][3]      modulo 2^32, signed
   V = M[1][0] xw + ...
   W = M[2][0] xw + ...

The lanes obtain these sums by adding matrix columns. Because the sums are
exact modulo 2^32, the order of additions does not change them, and a step
across a window wrap subtracts ``64 M[*][j]``.

The voxel is *outside* when any of these holds: ``W < 16384`` (64 mm),
``W >= 4194304`` (16,384 mm), ``U < 0``, ``V < 0``, ``U >= 64 W``,
``V >= 64 W``.

Otherwise the reciprocal of ``W`` is taken from a table and one Newton step:

.. code-block:: text

   e    = position of the leading one of W              (14..21)
   wn   = (2 W) >> (e - 14)                              in [32768, 65536)
   t    = RECIP[wn[14:8]]
   RECIP[k] = floor(2^31 / (32768 + 256 k + 128))        k = 0..127, 16 bits
   q    = (2^32 - wn t) >> 15
   y    = (t q) >> 16                                    about 2^31 / wn
   u    = (U y) >> (16 + e)
   v    = (V y) >> (16 + e)

The voxel is also outside when ``u > 63`` or ``v > 63``, which the
approximation allows just below ``U = 64 W``.

Voxel rule
----------

A voxel is 8 bits: hit count ``h`` [2:0], miss count ``m`` [5:3], occupied
[6], dynamic [7]. The column word of 128 bits holds voxel ``z`` in bits
``8z+7:8z``.

The depth ``d`` is pixel ``(u, v)`` of the frame, read from the frame copy.
With ``D = 256 d`` and ``G = 256 MARGIN`` the event is:

.. list-table::
   :header-rows: 1

   * - Condition
     - Event
   * - outside, or ``d = 0``
     - none
   * - ``W < D - G``
     - miss
   * - ``D - G <= W <= D + G``
     - hit
   * - ``W > D + G``
     - none

With thresholds ``Ts``, ``Tc`` and ``Td`` from ``THRESHOLD``:

.. list-table::
   :header-rows: 1

   * - Event
     - State
     - Update
   * - hit
     - any
     - ``h = min(h + 1, 7)``, ``m = 0``, dynamic = 0. If not occupied and the
       new ``h >= Ts``, occupied = 1.
   * - miss
     - not occupied
     - ``m = min(m + 1, 7)``, ``h = max(h - 1, 0)``
   * - miss
     - occupied
     - ``m = min(m + 1, 7)``. If the new ``m >= Tc``: occupied = 0,
       dynamic = 1 if ``h < Td`` and unchanged otherwise, then ``h = 0`` and
       ``m = 0``.
   * - none
     - any
     - no change

A miss on a free voxel takes one from the hit count, so that only recent hits
can make it occupied. Isolated noisy hits among misses never add up. A voxel
is listed in the frame in which its dynamic flag goes from 0 to 1.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - Frame write
     - Registers each broadcast beat and writes it into one of four 256 x 64
       frame banks in the next cycle.
   * - Slice control
     - Holds the configuration words, decodes commands, clears the voxel banks
       after reset, hands columns to the lanes in order and raises
       ``st_done``.
   * - Projection lane (``LANES`` = 2)
     - Steps ``U``, ``V``, ``W`` along the column and between columns, takes
       the reciprocal, computes ``u``, ``v`` and the frustum test, and issues
       one pixel request per voxel cycle.
   * - Gather
     - Serves the lanes' pixel requests from the four frame banks, merging
       requests for one word and serializing requests for different words of
       one bank.
   * - Voxel update
     - Reads a column word, applies the rule to z = 0 to 15 as the depths
       arrive, and writes the word back, once per column per frame.
   * - Up port
     - Queues column reads, dynamic records and the end word (16 words) and
       presents the head to the up chain.

Frame banks
~~~~~~~~~~~

Pixel ``(u, v)`` lies in bank ``{v[0], u[2]}`` at address
``{v[5:1], u[5:3]}``, bits ``16 u[1:0] + 15 : 16 u[1:0]``. Neighbouring pixels
in u fall in one word or in the other bank of the row, and neighbouring rows
fall in different banks.

Voxel banks and lanes
~~~~~~~~~~~~~~~~~~~~~

Column ``{x_local[2:0], y[5:0]}`` lies in voxel bank ``x_local[0] xor y[0]``
at address ``{x_local[2:0], y[5:1]}``. With ``LANES`` = 2, lane ``b`` carves
the 256 columns of bank ``b``, so the lanes never meet on a voxel bank. With
neighbouring-y pairing, lane ``b`` takes ``x_local`` = 0 to 7 in turn and, for
each, ``y = 2k + (b xor x_local[0])`` for k = 0 to 31. With neighbouring-x
pairing it takes ``y`` = 0 to 63 in turn and, for each, ``x_local = 2k +
(b xor y[0])`` for k = 0 to 3. In both orders the two lanes work on adjacent
columns of a pair at the same z.

Each lane reads a column word, applies the rule to the 16 voxels over 16
cycles as their depths arrive, and writes the word back. The read of the next
column and the write of the last one share the bank port, two accesses in 16
cycles. No column is read again before it is written, because every column is
carved once in a frame.

The SRAM wrappers register every read word in the cycle after the read. The
platform's behavioural SRAM model ORs each write into the old word and drives X
when ``ce_in`` is low, so simulation uses an overwrite model of the same ports
instead.

Throughput
~~~~~~~~~~

Two lanes need 4,096 voxel cycles for a slice's 8,192 voxels. The carve budget
is 4,600 cycles from the last beat to ``st_done`` of the last slice
(``4,600 x 2 / LANES`` in general), so frame-bank conflicts, pipeline fill and
the final write-back may take 504 cycles. Frame-done is due within 5,000
cycles of the last beat.

The budget holds over this envelope of camera poses and optics:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Range
   * - Focal length ``FX = FY``
     - 40 to 80 pixels
   * - Principal point
     - at most 2 pixels from (32, 32)
   * - Voxel size
     - 40 to 80 mm
   * - Camera position
     - inside the window, z from 4 to 12 voxels
   * - Optical axis
     - within 20 degrees of horizontal, any heading
   * - Roll about the optical axis
     - any
   * - Memory write stall
     - at most one period of up to 300 consecutive cycles of
       ``m_axi_awready`` or ``m_axi_wready`` low in a carve
   * - Memory write response
     - within 3 cycles after both its address and its data have been
       accepted

Records from all eight slices must fit this budget. The up chain moves one
word a cycle into the top, and eight slices at their highest record rate (two
records in 16 cycles each) bring one record a cycle, so the list writer takes
a record every cycle into a buffer of 128 records. It moves the indices of one
record a cycle from the buffer into a pack of 16 index slots. A record that
finds too few free slots leaves its lowest indices and places the rest in the
next cycle. Full beats of eight indices leave the pack for two beat registers,
and the AXI master issues a list write every second cycle, so the list drains
four indices a cycle.

The buffer therefore fills only while the writes stall, or while the records
carry more than four indices a cycle, and in both cases only until the
frame's 1,024th index, after which records are dropped at the chain's rate.
Without a stall, records of 16 indices arriving every cycle reach the 1,024th
index after 64 records and 256 cycles of writes. Of the 256 records that the
chain could bring in that time, 64 are placed and 128 wait in the buffer, so
the chain stops for at most 64 cycles. A slice makes
at most 8 records in that time, which its queue (16 words, 14 of them
reserved for records) takes without holding a lane.

A write stall of 300 cycles is taken by the pack and beat registers (32
indices), the buffer (128 records) and the chain's eight stages. The chain
then stops for at most 164 cycles, in which a slice at its highest rate makes
21 records. Its queue takes 14, so its lanes wait for at most the other
7 records, 56 cycles. The allowance of 504 cycles above covers these waits
with the frame-bank conflicts, pipeline fill and write-back. The throughput
scene with records from all eight slices and a 300-cycle stall (in
``+test=axi_stall``) gives the carve and frame-done figures that the
verification plan lists.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - Reset synchronizers
     - Two-flop synchronizers for ``rst_n`` and ``hresetn``, bypassed by
       ``test_mode``. The slices' ``rst`` is a register after the ``clk``
       synchronizer.
   * - Ingress
     - Registers each beat at the pins, checks the framing, counts beats and
       drives the broadcast launch register.
   * - Registers
     - AHB-Lite slave, working registers, shadow, interrupt.
   * - Clock crossing
     - Shadow handshake from ``hclk`` to ``clk`` and status handshake back.
   * - Frame control
     - Applies snapshots, sequences the frame, the carve and scrolls, drives
       ``depth_tready`` and the performance counters.
   * - Frame setup
     - One shared multiplier computes ``M`` and the pairing per frame.
   * - Up chain
     - Eight stages. Stage ``k`` takes the word of stage ``k + 1`` if there is
       one, else slice ``k``'s word, and tells the slice by ``up_taken``.
       ``up_hold`` stops every stage and every slice output.
   * - Record buffer and list writer
     - 128 records. Expands records to window indices, packs eight to a beat
       and writes the list. Holds the chain with ``up_hold`` until the frame's
       1,024th index, and drops and flags records after it.
   * - Scroll engine
     - Evicts and fills tiles of 64 column words through READ and WRITE
       commands, with at most eight READs outstanding.
   * - AXI master
     - Shares the channels between the list writer and the scroll engine.
   * - Pass-through
     - Two register stages each way, without reset. Data and sideband stages
       are clock-gated by valid.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle edge
     - Depth beat
   * - 0
     - beat valid and ready at the pins
   * - 1
     - ingress register (west region)
   * - 2
     - broadcast launch register (west region)
   * - 3
     - input register of every slice
   * - 4
     - write into the frame bank (the limit is 5)

The pass-through data leaves two cycles after it enters. Stage 1 is at the
entry pins in the west region and stage 2 at the exit pins in the east strip.
The credit return uses the same two places in the other order. The clock gate
of stage 2 takes its enable from stage 1 over the same run.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 943 ps (1.06 GHz grade), 893 ps (fast grade)
     - everything except the register file
   * - ``hclk``
     - 2.5 ns, asynchronous
     - register file and interrupt
   * - both, scan shift
     - 10 ns
     - 

The unit comes in two speed grades of the same RTL and floorplan, the
1.06 GHz grade and the fast grade at 1.12 GHz. Only ``clk`` and the
``clk``/``hclk`` crossing bound of one ``clk`` period differ between them, and
the slice's port budgets, which each grade derives from its own flat run (port
budget document). The ports' budgets, the throughput in cycles, both latencies
and the slice outline are the same in both. The layouts differ in two settings
of the flow (``flow/grades.mk``): the fast grade is synthesized at high effort
50 ps inside its period, and its top repeats the runs across the slice row
with inverters where the 1.06 GHz grade uses buffers (bus plan, section *Fast
grade*).

The modes are ``func`` and ``shift``. Timing is signed off at SS (0.63 V,
100 C) with 5% on-chip variation and at FF for hold. Setup uncertainty is
30 ps and hold uncertainty 8 ps. The SRAMs have a typical view only, so they
carry a 10% derate and every SRAM figure is an estimate.

Both resets are asynchronous inputs, taken through two-flop synchronizers. All
other flops reset synchronously, because no ASAP7 scan flop has an asynchronous
reset. Reset lengths and the effect of each reset alone are in the interface
document. The only signals that cross between ``clk`` and ``hclk`` are the two
handshakes (a toggle each way, each with a two-flop synchronizer, and the held
shadow or status words that they qualify) and the reset indications, each
through a two-flop synchronizer.

Test
~~~~

Every flop is an SDFH scan flop after layout. Each slice has four chains, and
the top has three ``clk`` chains and one ``hclk`` chain. No chain mixes clock
domains. Clock gates are ``ICGx1_ASAP7_75t_R`` behind a wrapper whose test
enable is ``scan_en``. Layout swaps the slice's gates for the SLVT cell of the
same size before the clock tree, because a gate is clocked well ahead of the
registers behind it and the SLVT cell needs about 20 ps less setup on its
enable. SRAMs, clock gates and synchronizers each have a wrapper
module.

Floorplan
---------

The die is one east-west row of the eight slices with 12 um channels, a west
region for the top's logic and pins, and an east strip for the pass-through
exit. Every port except the pass-through exit (``pt_out_*``) is on the west
edge, on M4 and M6. Slices route on M1 to M5 with supply pins on M5, the top on
M1 to M7, and M8 and M9 carry the top's power mesh.

Slice size
~~~~~~~~~~

Six macros take 5,618 um2 (four 16.72 x 42.0 um, two 16.72 x 84.0 um). The
outline is derived from the routed slice of run S7 (the run records), whose
cells, taps and macros took 10,542 um2 (4,861 um2 of cells, 63 of taps, 5,618
of macros) on a 96.12 x 191.70 um core, or 57.2%. At the 54% target that area
needs a core of 19,523 um2. Kept at the same 1:2 aspect and rounded up to the
0.054 um site and the 0.27 um row, the core is 1,833 sites by 731 rows, 98.982
x 197.370 um (19,536 um2). With margins of 0.54 um east and west and 1.35 um
north and south, the die is 100.062 x 200.070 um, or 20,019 um2; the slice's
sign-off holds the die area to at most 20,020 um2 as a goal. Run S8, the first
on this outline, routed at 54.0% (10,547 um2 of cells, taps and macros).

The four frame banks stand in a column on the slice's west side, mirrored so
that their pins face east. The two voxel banks stand in a column on the east
side with their pins facing west. The logic column between them holds the
frame write and gather next to the frame-bank pins, the lanes in the middle
and the voxel update next to the voxel-bank pins. Inputs are on the north edge
and outputs on the south edge, on M5.

.. figure:: images/fsc_slice.png
   :width: 250px

   The routed slice of run S22 (1.06 GHz grade), north up, with wires, fill and taps left out
   (drawn by ``make pictures``). The frame banks stand on the west side and
   the voxel banks on the east side.

Top size
~~~~~~~~

Eight slices of 100.062 um at a pitch of 112.32 um, an 80 um west region and a
12 um east strip give a die of 978.48 x 208.07 um (4.7:1), with 4 um between
each slice and the die's north and south edges. The up-chain stage 0 sits at
the east edge of the west region, and stages 1 to 7 in the seven channels.
Every run that crosses a slice is on M6 and M7, with a repeater in each
channel that it passes. The runs take heights of their own between a 30 um
band along the south edge, which the slices' outputs and the up chain use,
and a 25 um band along the north edge, which the taps to the slices' north
pins use. The pass-through entry closes the west edge, so the pass-through
runs in the south of the row and the broadcast and command runs in the north.

.. figure:: images/fsc_top.png

   The routed top of run T32 (1.06 GHz grade), with wires, fill and taps left
   out and each slice's SRAMs drawn from the slice of run S22
   (``make pictures``). The west
   region holds the top's logic, each channel its repeaters and up-chain
   stage, and the east strip the pass-through exit.

The plan estimated the top's own logic at about 12,000 cells. Synthesis of
the RTL of runs T31 and FT15 gives 28,777 cells besides the eight slices,
10,273 of them registers, against the 24,000 cells that the specification's
limits plan for it and the 36,000 (1.5 times the plan) that sign-off accepts.
The record buffer of 128 records and its list writer take 9,932 of them. The
table counts these cells by unit (``make units-top``). The count comes from a
synthesis of the same RTL with the units kept as modules, in which logic is
still optimised over their borders, and it holds the same cells, type by
type, as the netlist that is laid out.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Registers
   * - Reset synchronizers
     - ``u_clk_reset_sync``, ``u_hclk_reset_sync``
     - 6
     - 4
   * - Ingress
     - ``u_ingress``
     - 398
     - 166
   * - Registers
     - ``u_register_file``
     - 2,662
     - 989
   * - Clock crossing, shadow
     - ``u_snapshot_rx``
     - 829
     - 403
   * - Clock crossing, status
     - ``u_status_tx``
     - 396
     - 116
   * - Frame control
     - ``u_frame_control``
     - 879
     - 491
   * - Frame setup
     - ``u_frame_setup``
     - 4,155
     - 862
   * - Command launch
     - ``u_command_launch``
     - 606
     - 145
   * - Up chain
     - ``u_up_stage0`` to ``u_up_stage7``, 431 cells each, and 146 in
       stage 7, whose inputs from a next stage are tied to zero
     - 3,163
     - 1,152
   * - Record buffer and list writer
     - ``u_list_writer``
     - 9,932
     - 4,270
   * - Scroll engine
     - ``u_scroll_engine``
     - 746
     - 246
   * - AXI master
     - ``u_axi_master``
     - 777
     - 362
   * - Pass-through, stage 1 and credit stage 2
     - ``u_pt_west``
     - 538
     - 533
   * - Pass-through, stage 2 and credit stage 1
     - ``u_pt_east``
     - 1,063
     - 533
   * - Between the units
     - the top module
     - 2,619
     - 1
   * - Total
     - 
     - 28,769
     - 10,273

The cells between the units are those that synthesis left in the top module.
Most of them (2,187) are inverters at the units' borders, and the register is
the one that drives the slices' ``rst``.

The estimate fell short of what the registers alone take. Every register of
the top is a DFFHQN flop, whose only output is inverted (DFFHQx4 has no scan
twin and is not used), and 5,500 of the netlist's 6,721 inverters are driven
directly by a register. The registers and these inverters come to 15,773
cells, more than the whole estimate. Most registers hold wide words that the
function needs: two pass-through stages of 533 bits, eight up-chain stages of
144 bits, the 128 records of the list writer, the registers themselves with
their 399-bit shadow held again on the ``clk`` side, and the matrix and the
multiplier's partial sums in frame setup. The top's own logic therefore comes
to 28,777 cells, 4,777 over the plan of the limits and within sign-off's
bound on size.

Power
-----

Static IR drop may take 3% of the supply on each rail, from the bumps to any
cell. The top's analysis ends at the slices' M5 supply pins and the slice's
starts there, so the drops of the two levels add. The limit is shared out as
0.3% of the supply inside a slice, fed at its M5 pins, and 2.7% at the top,
which is fed at bumps on M9 modelled by their pad footprint. These are the
specification's limits (``ir_drop_pct``) of the two levels. The SRAMs are
counted at 4 mW (256 x 64) and 6 mW (256 x 128), 28 mW a slice, in the
1.06 GHz grade, and at 4.22 and 6.34 mW in the fast grade, where they scale
with the clock. Sign-off adds the specification's ``macro_mw`` to the power of
the SRAM model, which is about 2.99 mW a macro on the workload at 943 ps and
3.14 mW at 893 ps, so the adders are the estimates less that power: 1.02 and
3.02 mW at 943 ps, 1.08 and 3.20 mW at 893 ps.

Up to Release 1.1 the adders were the whole estimates, so each SRAM was
counted at about 7 and 9 mW and a slice's SRAMs at 45.9 mW. Every power and IR
figure of those runs is high by that much. The runs of Release 1.1, S9 and
T15, were signed off again with the corrected count, and the slice's power
fell from 54.858 mW to 36.978 mW (slice sign-off record).

The shares were first 1.0% and 2.0%, and were moved once, from measured
figures. The slice of run S8 read 0.19% at most (on VSS), so it used less
than a fifth of its 1.0%. The routed top of run T11, with each slice's current
(78 mA) drawn at the midpoints of its M5 supply pins, read 2.60% on VDD and
2.34% on VSS, over its 2.0%. Added rail by rail, the two levels took 2.76% on
VDD and 2.53% on VSS, inside the 3%. The slice's share was therefore cut to
0.3%, which still holds its measured drop, and the top took the remaining
2.7%. The margin that each share keeps at these runs is given in the port
budget document (section *Static IR drop*).
