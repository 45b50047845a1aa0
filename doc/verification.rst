Verification
============

The top-level testbench ``fsc_tb`` drives one ``fsc_top`` (instance ``dut``)
at its ports and compares everything it observes with a reference model that
is written from the specification and the interface document alone. It reads
nothing inside the design, overrides no parameter, writes no file and uses no
DPI. Every run ends with the line ``BENCH PASS`` or ``BENCH FAIL``, and a
failing run also raises ``$error``.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/fsc_model_pkg.sv``
     - The reference model, with the register map, frame setup, projection,
       voxel rule, window state, scrolls and the framing rules of the ingress
   * - ``tb/fsc_bench_pkg.sv``
     - Bench types, camera poses, scene rendering and the list and tile
       checks
   * - ``tb/fsc_tb.sv``
     - Clocks, resets, the design, the monitors and the runs
   * - ``tb/fsc_ahb_master.sv``
     - AHB-Lite master with back-to-back transfers
   * - ``tb/fsc_depth_source.sv``
     - AXI4-Stream depth source
   * - ``tb/fsc_axi_memory.sv``
     - AXI4 memory with ready back-pressure, stalls, response latency, error
       injection and responses with IDs that are not in flight
   * - ``tb/fsc_pt_isp.sv``, ``tb/fsc_pt_npu.sv``, ``tb/fsc_pt_monitor.sv``
     - Pass-through neighbours with credit counting, and the end-to-end
       flit and credit check
   * - ``tests/cases/workload_poses.svh``
     - Camera poses and scrolls of the workload run
   * - ``tb/files.f``
     - Compile order of the design and the bench

``clk`` runs at the period given by ``+period_ns`` (0.943 ns by default) and
``hclk`` at 2.5 ns with a start phase taken from ``+seed``. Every bench input
changes on the falling edge of its clock, and every handshake is decided from
values sampled there. This assumes that the unit's outputs come from registers,
as the interface document states for the slice, and it keeps the bench free of
races with the design's clock edges in either simulator. Resets change 50 ps after a rising edge.
Outputs are judged in reset only after ``rst_n`` has been low for 4 ``clk``
cycles or ``hresetn`` for 8 ``hclk`` cycles, because each reset passes a
two-flop synchronizer before it reaches synchronously reset flops. One reset
in the ``reset_clk`` run checks that edge itself: with the unit idle,
``depth_tready`` must still be high after the first and second ``clk`` edges
that follow the fall of ``rst_n``, and low after the third and fourth.
At every rising edge of ``clk`` out of reset, a beat of an open frame that is
offered must find ``depth_tready`` high. This is sampled at the rising edge
rather than just after the falling one, because a sample of its own would add
a time step to every cycle and slow each run by about a tenth.

The neighbour models follow the interface document. The memory resets with
``rst_n``, checks that valids stay low in reset and that payloads are held
until accepted, counts outstanding writes and fails every burst that crosses
a 4 KB boundary. The ISP and NPU models keep running through ``rst_n``,
because the pass-through has no reset. Every flit must leave exactly two
cycles after it entered, unchanged, and every credit likewise. At the end of a
run all credits must be back at the ISP.

A watchdog ends a run that is still going after 150 us of simulated time, and
a run stops after 25 errors (``+error_limit`` changes the limit). Each run
also fails when it checked fewer frames, list entries or evicted tiles than
its scenario is built to produce, so that a scenario that stops exercising the
design cannot pass.

Reference model
---------------

The model keeps the 64 x 64 x 16 voxel bytes in physical coordinates, the
origin, the applied snapshot and a pending snapshot. The bench replays into it
exactly what the unit was given:

1. Every accepted beat goes through the model of the ingress, which keeps the
   frame copy and counts dropped frames by the framing table of the interface
   document.
2. A commit copies the bench's image of the working registers into the model's
   pending snapshot. The run calls ``model_apply`` at the frame boundary where
   the interface document says the unit applies it. The scroll runs first,
   with fill words read from the bench memory as the unit reads them.
3. Each carved frame is carved by the model with the integer formulas of the
   specification (section *Projection*) and the voxel rule. This yields the
   set of voxels whose dynamic flag rose, in window coordinates.
4. ``rst_n`` clears the window, the origin and the applied snapshot. At its end
   the shadow is committed again with its scroll bit cleared. ``hresetn``
   clears the bench's register image and its shadow.

The list written for a frame is compared with the model's set. Every listed
index must be in the set and appear only once, indices of one column must be
in ascending z, unused entries of the last beat must read 0xFFFF, and the count
must equal the size of the set, or 1,024 when the set is larger. Evicted tile
words are compared bit for bit, and each fill burst must be read once. The
register copies ``FRAME_COUNT``, ``LIST_COUNT``, ``DROP_COUNT``,
``AXI_ERRORS``, ``ORIGIN`` and ``STATUS[4]`` are compared after each frame or
scroll. The rise of ``irq`` must fall between ``PERF_DONE`` - 2 clk cycles and
``PERF_DONE`` + 4 clk cycles + 16 hclk cycles after the last beat.

The voxel state is seen only through lists and evictions. The runs therefore
scroll the planes they want to inspect out of the window. A camera at window x
50.5 looking along -x sees the plane at x 0 face on at 2,000 mm, so that one
frame and one +x scroll show the configuration that carved it. The ``readout``
run evicts all 64 planes after its frames, which compares every voxel of both
lanes in all eight slices.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Plusargs
     - Covers
     - Review rows
   * - ``+test=workload +seed=1``
     - Eight back-to-back frames at focal lengths of 40 and 80 px, voxels of
       40 and 80 mm, rolls of 45, 90, 135, 180 and 315 degrees and pitch up to
       20 degrees, over walls, a pillar and two boxes that appear and leave.
       The commit for each frame, written while the previous frame streams,
       carries its pose, a new list address and a scroll in +x, +y, -x or -y.
       Pass-through traffic runs throughout. Prints ``FIGURE carve_cycles``,
       ``lanes``, ``frame_done_cycles`` and ``passthrough_latency``, and fails
       when carve cycles x lanes / 2 exceed 4,600 or frame-done exceeds 5,000.
     - DR-02, DR-03, DR-04, R2-2, R2-6
   * - ``+test=reset_clk +seed=2``
     - ``rst_n`` alone for 24 cycles while idle, with the edge at which
       ``depth_tready`` falls, then in mid-frame and in mid-carve, each
       followed by a frame with the re-sent configuration and the eviction of
       the plane it carved. The frame after the mid-carve reset is offered
       from the first cycle after ``rst_n``. Then ``rst_n`` held low across a
       commit and a later register write, with ``STATUS[1]`` and the reset
       values of the clk-side copies read in reset. This reset starts during
       a 3,000-cycle ``m_axi_wready`` stall, while the records of 60 dynamic
       columns of plane 63 fill the up chain, and is followed by a frame with
       the latest shadow whose list must be empty. Pass-through flits and
       credits are counted across every reset.
     - DR-05, DR-07, R2-5
   * - ``+test=reset_hclk +seed=3``
     - ``hresetn`` alone for 20 cycles during a frame and register reads, with
       a write and its read-back in the first cycle after it. The working
       registers must return to their reset values, and the frame in flight
       and the next one must be carved with the applied configuration. Then
       both resets together, with no frame accepted until the first commit.
     - DR-06
   * - ``+test=reset_commit +seed=4``
     - ``rst_n`` at offsets of 0 to 11 clk cycles after a commit, and
       ``hresetn`` at offsets of 0 to 5 hclk cycles. After each, the handshake
       must finish and ``depth_tready`` must return. Frames with evictions
       check that the latest shadow was applied at offset 6 and after the last
       ``hresetn``. ``+clk_points`` and ``+hclk_points`` change the sweep.
     - DR-06
   * - ``+test=framing +seed=5``
     - Stray beats, ``tlast`` at beat 500, ``tuser`` at beat 300 of an open
       frame, a frame without ``tlast`` followed by stray beats, and a beat
       with both flags. Each group is followed by a checked frame, and
       ``DROP_COUNT`` and ``IRQ_STATUS[1]`` are checked. Then
       ``ready_in_frame``: 28 commits, each followed by a 16-beat frame cut by
       ``tlast`` whose first beat comes 0 to 6.75 cycles later in
       quarter-cycle steps. Over the sweep, some first beats must wait and
       others be taken at once. Then a frame cut at beat 40 with a snapshot pending,
       followed in the next cycle by a full frame, which is carved with that
       snapshot.
     -
   * - ``+test=axi_stall +seed=6``
     - 60 fully occupied columns filled into plane 63 (slice 7, including
       its last column), then a frame that makes all 960 voxels dynamic while
       ``m_axi_wready`` is held low for 300 cycles from the first list write.
       Then 60 columns in each of planes 62 to 59 with two occupied voxels,
       240 records of two indices, carved under a 3,000-cycle
       ``m_axi_wready`` stall. The record buffer, the chain and the slice's
       queue fill and the lanes wait, so ``PERF_CARVE`` must exceed the carve
       of the first frame by at least 500 cycles, and all 480 voxels must be
       listed. After the stall ``m_axi_wready`` is high in 3% of cycles until
       the frame is done. The records then drain more slowly than the lanes
       make them, so slice 7's queue stays nearly full and every column start
       depends on the queue's slot reservation. This frame must be the second
       carve after reset, because a reservation count that loses one slot at
       each carve start lets the queue overflow only in the first two carves.
       Then plane 58 is filled and carved as plane 63 was, with
       ``m_axi_awready`` low for 300 cycles. The lists read at ``irq`` must be
       complete, and carve and frame-done of the two 300-cycle stalls must
       stay within budget. Then
       ``list_budget``: a pose inside the envelope (80 mm voxels, 40 px,
       principal point 1.98 px off centre, camera 12 voxels high, pitch -4
       degrees), a frame that puts at each pixel the depth that hits the most
       voxels, then a frame at 60,000 mm, so that over 1,024 voxels of every
       slice turn dynamic. One 300-cycle stall of ``m_axi_awready`` and
       ``m_axi_wready`` starts 150 to 250 cycles after the last beat, and write
       responses come 1 to 4 cycles after their data. Carve and frame-done
       must stay within 4,600 and 5,000 cycles.
     - DR-01, DR-13, R2-1
   * - ``+test=axi_error +seed=7``
     - SLVERR on the second list write of a frame and on beat 37 of a fill
       (burst 2, beat 5), with read latency of 1 to 40 cycles, ``arready`` at
       50% and gaps in read data. ``AXI_ERRORS`` and ``IRQ_STATUS[3]`` are
       checked, and the filled plane is evicted again to check that the fill
       data was used as returned. Then, while idle, a write response with
       ID 5 and a read beat with ID 6, which must add 2 to ``AXI_ERRORS`` and
       set ``IRQ_STATUS[3]``.
     -
   * - ``+test=overflow +seed=8``
     - One frame that makes every voxel in view occupied, then one that makes
       them all dynamic. ``LIST_COUNT`` must read 1024, with ``STATUS[4]`` and
       ``IRQ_STATUS[2]`` set and 1,024 distinct listed voxels. Three planes are
       evicted afterwards, including voxels that were dropped from the list.
       A frame without overflow follows, after which ``STATUS[4]`` and
       ``IRQ_STATUS[2]`` must read 0.
     -
   * - ``+test=registers +seed=9``
     - Reset values, field masks and access types of every register, unmapped
       addresses, the two-cycle ERROR for sizes 0, 1 and 3, write-one-to-clear
       and the ``irq`` level, and wait states of a commit behind a commit. One
       write-one-to-clear of ``IRQ_STATUS[1]`` is issued 0 to 13 ``hclk``
       cycles after a dropped beat. The bit must end set, or ``irq`` must have
       risen before the clear, and the sweep must show both outcomes. A
       commit is followed at once by writes to the scroll addresses, the
       scroll, a rotation, a translation, the thresholds and the list address,
       starting 0 to 7 cycles after it. The scroll and the next frame must use
       the committed values. Finally, two commits during one frame, where only
       the second scroll may run.
     - DR-08
   * - ``+test=scroll +seed=10``
     - Scrolls of +3 x, +2 y, -2 x and -3 y between frames, with zero fill,
       fill from memory and a fill from the eviction buffer itself. Lists are
       checked in window coordinates, and planes filled with random states are
       evicted again after a frame. Then ``fill_boundary``: fills from
       ``FILL_ADDR`` 0x25662FD0 (+x) and 0x7FFFFE40 (-x), based on the value
       read back, each tile evicted again by the next scroll. Then
       ``scroll_overlap``: a -x scroll with a fill and, 28 or 160 cycles after
       ``depth_tready`` falls, a new ``LIST_ADDR``, ``EVICT_ADDR`` and a -y
       zero-fill scroll committed while the first runs. Both scrolls must run,
       in order. Last ``scroll_pair``: a +x scroll committed 300 cycles into a
       carve, ``STATUS`` read in consecutive ``hclk`` cycles until bits 0 and
       2 read 0, then a +y scroll. Both scrolls must run, and that frame's
       list must go to the last ``LIST_ADDR`` of ``scroll_overlap``.
     - DR-03, R2-6
   * - ``+test=rules +seed=11``
     - Hits and misses in turn on the plane at x 0 with a set threshold of 2.
       No voxel may become occupied, and the plane is evicted and compared.
       Then ``hresetn`` for 20 cycles, which restores ``THRESHOLD``, and
       ``threshold_reset``: at that reset value, a box 1.5 m ahead for ``Ts``
       frames, then ``Tc`` frames without it, with a wall behind. The box's
       voxels must be listed.
     - R2-4
   * - ``+test=readout +seed=12``
     - A distant view along +x that reaches all eight slices, rolled by -50
       degrees, with plane 12 at 1,740 mm so that all its voxels use one entry
       of the reciprocal table. Then close views of slices 6 and 4 at 40 px,
       in which the two lanes' pixels often fall in one frame bank. Depths
       come from a near and a far band, with 5% unmeasured. Then a level
       view along +x from 800 mm before plane 0, with the principal point at
       31.390625 px in u, under which ``U y`` of every voxel of column x 0,
       y 38 lies less than 2,048 above a pixel edge (a multiple of
       2^(16 + e)), and a view at 30.140625 px focal length whose column
       x 0, y 17 lies 1,432 below one. These voxels get a hit depth at their
       own pixel and no depth at either neighbour in u, so that a small error
       in the product changes their state. Before them come a view from 8 m
       with 80 mm voxels and depths of 8,200 to 16,000 mm, and two views that
       must leave every voxel outside: one with the principal point at
       1,023 px, where U of slice 6 passes 2^31, and one from 123 m, where W
       of slice 6 lies between 2^25 and 2^25 + 2^22. Then 64 +x scrolls with
       zero fill evict every plane of the window, and each tile is compared
       bit for bit.
     - DR-03, DR-04

Six tests run inside other runs, after those runs' own checks, as the table
gives: ``ready_in_frame``, ``list_budget``, ``fill_boundary``,
``scroll_overlap``, ``scroll_pair`` and ``threshold_reset``. Each checks the
frames, list entries and tiles that it covered itself. Each can also run
alone as ``+test=NAME``, with a setup and frames of its own, for debugging.
Sign-off does not list these runs.

Running
-------

The file list ``tb/files.f`` names the design, the overwrite SRAM models
``sim/models/fakeram_256x64.v`` and ``fakeram_256x128.v``, and the bench, with
``tests/cases`` as include folder. The clock gate cell needs the platform's
model, which is passed by reference from
``$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v``
as a library file (``-v``) and never copied. With ``build/tb/cells.f``
holding that line:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal -j 4 --top-module fsc_tb \
       -f tb/files.f -f build/tb/cells.f --Mdir build/tb/vl -o Vfsc_tb
   build/tb/vl/Vfsc_tb +test=workload +seed=1 +period_ns=0.943

The same file lists run in the four-state simulator named in ``tools/``.
In Verilator, the first ``$error`` ends the run, so ``BENCH FAIL`` is printed
before it there and after it in the four-state simulator.

The twelve runs must take less than 40 s together, because the sign-off
mutant and gate-level checks repeat them many times. ``make bench`` builds the
bench as ``tests/mutants/bench.sh`` does, with the platform's clock gate
model, and runs all twelve. Sign-off's bench check builds its own, with a
plain latch for the clock gate, and sums the runs' times in the figure
``rtl_simulation_s``. The table gives one pass of each build, one run after
another with the binary built and the machine otherwise idle.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - ``bench.sh`` wall
     - ``bench.sh`` CPU
     - Sign-off wall
   * - ``workload``
     - 41 us
     - 7.5 s
     - 7.5 s
     - 3.0 s
   * - ``reset_clk``
     - 23 us
     - 4.6 s
     - 4.6 s
     - 1.9 s
   * - ``reset_hclk``
     - 17 us
     - 3.7 s
     - 3.7 s
     - 1.3 s
   * - ``reset_commit``
     - 17 us
     - 3.1 s
     - 3.1 s
     - 1.3 s
   * - ``framing``
     - 25 us
     - 4.7 s
     - 4.7 s
     - 1.8 s
   * - ``axi_stall``
     - 30 us
     - 4.8 s
     - 4.8 s
     - 2.4 s
   * - ``axi_error``
     - 11 us
     - 2.3 s
     - 2.3 s
     - 0.5 s
   * - ``overflow``
     - 16 us
     - 3.7 s
     - 3.7 s
     - 1.3 s
   * - ``registers``
     - 18 us
     - 3.7 s
     - 3.7 s
     - 1.4 s
   * - ``scroll``
     - 26 us
     - 4.6 s
     - 4.6 s
     - 2.1 s
   * - ``rules``
     - 41 us
     - 8.2 s
     - 8.2 s
     - 2.9 s
   * - ``readout``
     - 61 us
     - 9.7 s
     - 9.7 s
     - 4.5 s
   * - Total
     - 326 us
     - 60.8 s
     - 60.7 s
     - 24.4 s

Sign-off's runs stay within the 40 s, and the ``bench.sh`` build does not. A
second ``bench.sh`` pass took 61.5 s, and the same build of the bench and RTL
of commit e3e9afe, whose twelve runs simulate about 275 us, took 45.9 s in the
same quiet period. Most of the 50 us added since then is the five frames of
``threshold_reset`` and the two of ``list_budget``. Single runs of the
``bench.sh`` build varied by up to a fifth between passes.

Scan shift
----------

The scan chains are checked on the routed netlists by shifting a
pseudo-random pattern through them in the four-state simulator, with the
platform's RVT cell models and the overwrite SRAM models.
``scripts/scan_chains.py`` traces every chain from its ``scan_in`` port to its
``scan_out`` port through buffers, inverters and scan flops and writes each
chain's length and end-to-end inversion for the testbench. ``make scan-slice``
flushes 256 bits through each of the routed slice's four chains.

``make scan-top`` shifts all 36 chains of the routed top, with each slice
instance taken from the routed slice netlist, so that chains 0 to 31 pass from
the top's ports through the top's buffers and repeaters into a slice and back.
The trace follows each slice's ``scan_in`` pin into the chain of the same
index in the slice netlist. The testbench ``tests/scan/fsc_top_scan_tb.sv``
holds ``test_mode`` and ``scan_en`` high and both resets inactive, and runs
``clk`` and ``hclk`` at 10 ns with ``hclk`` a quarter period later. Each chain
is driven and sampled on the falling edge of its own clock. The resets do not
take part in the shift, because every flop resets synchronously through its
data input, which ``scan_en`` deselects. Every chain takes a pattern 256 bits
longer than the longest chain (2,346 bits), and its ``scan_out`` must return
that pattern after exactly the chain's length, with its inversion. A wrong bit
or an X fails the chain, and a run that has not finished after twice its
length fails as well. The run ends with ``SCAN PASS`` or ``SCAN FAIL``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Path
     - Flops
     - ``scan_out``
   * - 4s (s = 0 to 7)
     - chain 0 of ``u_slice<s>``
     - 1,728
     - true
   * - 4s + 1 to 4s + 3
     - chains 1 to 3 of ``u_slice<s>``
     - 1,729
     - inverted
   * - 32 to 34
     - the top's ``clk`` flops
     - 2,090
     - true
   * - 35
     - the top's ``hclk`` flops
     - 998
     - true

The chains hold all 62,588 scan flops of the top and its eight slices, and the
top adds no inverter to a slice's chain. On the routed top every chain passed,
in 6 to 9 s of wall time with the build. ``make scan-top-fault`` ties low the
scan input of one of the top's flops (``u_frame_control.timer[8]``), which
cuts chain 33, and must see ``SCAN FAIL``. That chain then returned 1,164 of
its 2,346 bits wrong.

Surviving mutants
-----------------

The sign-off mutant check draws 30 mutants over all modules and 20 in control
logic at each level. In the slice's run the mutated slice stands in all eight
slice instances of the top bench, and in the top's run each mutant lies in the
one instance that its text names. ``scripts/mutants.py NAME --out DIR`` writes a
copy of ``rtl/`` with one survivor written back into the source, gated to its
instance by ``slice_id`` and ``lane``, and ``make mutant-bench-NAME`` runs the
twelve runs on that copy in Verilator. The target passes only when a run fails,
so it fails on a copy whose mutant survives, as it does on ``config_load``.

Four draws were run, the default draw of runs S8 and T11 and a second draw of
each level with ``--seed 7``. Run S8 came before readout frame 3 and the long
stall over plane 61 were added, and run T11 and the first seed-7 runs before
the four readout frames that the seed-7 survivors asked for. The release runs
of Release 1.0, on the layouts of S9 and T15 with the final bench, drew the
default mutants again: 29 of 30 and 18 of 20 were caught at each level, and
the survivors were 0, 100 and 108 in the slice and 31, 92 and 96 in the top,
the same as below.

The up port's slot gates later took a push alone as their enable (README,
*RTL freeze*). The default draws of both grades' slice runs on that RTL, S17
and FS9, caught 29 of 30 and 18 of 20 again, and left the same three
survivors, 0, 100 and 108.
The tops' default draws in the runs of T19 and FT4 passed with the same
survivors as before, 31, 92 and 96, and so did those of T22 in the clean
``make signoff`` of commit 1259f1b, whose slice run S17 again left 0, 100 and
108.

Commit 4e99dd3 moved six checks into the twelve runs. The slice's default
draw on that bench left mutants 1 and 22 as well. Both make the up port's
count of reserved slots run short, which overflows the queue under the long
stall of ``axi_stall`` when the stall is the first or second carve after
reset, but not as the third, where it was. It is now the second, and both are
caught (table below).

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - All modules
     - Control logic
     - Survivors
   * - S8, slice, default draw
     - without frame 3 and the long stall
     - 27 of 30
     - 18 of 20
     - 0, 25, 28, 100, 108
   * - Slice, default draw
     - current
     - 29 of 30
     - 18 of 20
     - 0, 100, 108
   * - Slice, default draw
     - six checks moved into the twelve runs (4e99dd3)
     - 27 of 30
     - 18 of 20
     - 0, 1, 22, 100, 108
   * - Slice, ``--seed 7``
     - without the seed-7 frames
     - 29 of 30
     - 19 of 20
     - 12, 94
   * - Slice, ``--seed 7``
     - current
     - 30 of 30
     - 19 of 20
     - 94
   * - T11, top, default draw
     - without the seed-7 frames
     - 29 of 30
     - 18 of 20
     - 31, 92, 96
   * - Top, default draw
     - current
     - 29 of 30
     - 18 of 20
     - 31, 92, 96
   * - Top, ``--seed 7``
     - without the seed-7 frames
     - 27 of 30
     - 17 of 20
     - 1, 7, 30, 91, 101, 110
   * - Top, ``--seed 7``
     - current
     - 30 of 30
     - 17 of 20
     - 91, 101, 110

Mutants that the check proved equivalent, or set aside by its own rules, are
replaced by new draws and are not among the 30 and 20. Each mutant below is
given as the sign-off command prints it, with the name of its copy.

Caught by the bench
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Mutant
     - Copy
     - Failing run
   * - S8 25: ``rtl/slice/fsc_project.v:155: g_lane[0].u_project.s5_u_high[5]
       inverted (Yosys's $dff, pin Q, bit 5 of 36)``
     - ``u_high``
     - ``readout``, frame 3, where column x 0, y 38 lies 1,840 above a pixel
       edge and the mutant takes 8,192 from its product
   * - S8 28: ``rtl/slice/fsc_voxel_update.v:154:
       g_lane[0].u_voxel_update.last stuck at 1 in 'if (last) begin', in the
       logic of g_lane[0].u_voxel_update.column_release``
     - ``column_release``
     - ``axi_stall``, the 3,000-cycle stall over planes 62 to 59 with
       ``m_axi_wready`` high in 3% of cycles after it, whose frame-done
       interrupt never comes
   * - Slice, default draw on the bench of 4e99dd3, 1:
       ``rtl/slice/fsc_voxel_update.v:158: the value after 'record_valid <=
       1'b0;' stuck at 1 in 'record_valid <= 1'b1;', in the logic of
       g_lane[0].u_voxel_update.record_valid``
     - ``record_valid``
     - ``axi_stall``, the same stall, whose frame-done interrupt never comes.
       Lane 0 then queues a record with an empty mask for every column in
       which no flag rose, and also releases the column's slot, so the count
       of reserved slots loses one at each such column. A lane can then start
       a column while its record has no free slot, and a held queue
       overflows. The top's list writer adds no index for an empty mask, so
       the list alone does not show it. The run fails with seeds 1 to 4, 6,
       7 and 9 and passes with 5 and 8. At the slice's ports
       ``config_order`` of the slice testbench fails on the 256 empty records
       (``make mutant-slice-bench-record_valid``).
   * - Slice, default draw on the bench of 4e99dd3, 22:
       ``rtl/slice/fsc_voxel_update.v:140: bit 0 of a constant inverted in
       'end else if (carve_start) begin', in the logic of
       g_lane[1].u_voxel_update.column_release``
     - ``release_start``
     - ``axi_stall``, the same stall, whose frame-done interrupt never comes.
       Lane 1 then releases a slot in the cycle after every carve start, so
       after k carves the count of reserved slots is short by k modulo 8. A
       count short by one or two lets the held queue overflow, after which
       its count of words stays high and the lanes never start again. With
       a larger shortfall the count wraps high and the lanes only wait
       longer, which is why the stall, formerly the third carve after reset,
       missed it. The run fails with every seed from 1 to 9.
   * - Slice, seed 7, 12: ``rtl/slice/fsc_frame_write.v:22:
       u_frame_write.write_data[45] stuck at 0 (Yosys's $dff, pin Q, bit 45
       of 64)``
     - ``beat_bit``
     - ``readout``, the view from 8 m, whose depths all have bit 13 set
   * - Top, seed 7, 1: ``rtl/slice/fsc_lane_step.v:113: bit 31 of the value
       after 'if (load_column) begin' stuck at 0, in the logic of
       u_slice6.g_lane[1].u_step.u_sum (Yosys's $mux, pin Y, bit 31 of 32)``
     - ``u_sum_sign``
     - ``readout``, the view with the principal point at 1,023 px, where
       ``LIST_COUNT`` read 121 against 0
   * - Top, seed 7, 7: ``rtl/slice/fsc_project.v:33:
       u_slice6.g_lane[0].u_project.in_w_sum[25] stuck at 0 in
       '~|in_w_sum[30:22]', in the logic of
       u_slice6.g_lane[0].u_project.w_in_range (Yosys's $reduce_or, pin A, bit
       3 of 9)``
     - ``w_range``
     - ``readout``, the view from 123 m, where ``LIST_COUNT`` read 82
       against 0
   * - Top, seed 7, 30: ``rtl/slice/fsc_project.v:155:
       u_slice0.g_lane[1].u_project.s5_u_low[11] stuck at 1 (Yosys's $dff,
       pin Q, bit 11 of 36)``
     - ``u_low``
     - ``readout``, frame 4, where column x 0, y 17 lies 1,432 below a pixel
       edge and the mutant adds 2,048 to its product

Not caught
~~~~~~~~~~

Every copy named below passes all twelve runs of its ``make mutant-bench-NAME``,
as its mutant does in the sign-off check. A mutant counts as settled when a
proof shows its copy equal to the RTL at some scope of the design, with a
control found at the same scope (section *Mutant proofs*), or when a test now
fails on it. The others remain weaknesses of the mutant record, and the table
gives what was tried on each. Mutants 91 and 101 reorder the gather's reads and
so cannot be equal at the ports, and mutant 31 changes the ports only in four
states.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Status
   * - S8 0: ``rtl/slice/fsc_slice_control.v:140: u_control.clear_address[6]
       inverted (Yosys's $dff, pin Q, bit 6 of 8)``, copy ``clear_address``
     - Proved in two parts. The counter then presents count n with bit 6
       inverted when n is even, so the banks are zeroed in another order and
       the pins of the voxel banks differ during the clear.
       ``make proof-clear_address`` shows that slice control of the copy
       equals the RTL's at every output except the clear address, and that in
       both every clear which runs to its end presents each of the 256
       addresses. ``make proof-clear_order`` shows that the voxel updates,
       given any clear address, write zeros at it in every clear cycle, read
       nothing while the clear lasts and otherwise behave as with the RTL's
       address. Both banks therefore hold only zeros when a clear ends, and
       agree from then on.
   * - S8 100: ``rtl/slice/fsc_project.v:26: reset_q stuck at 0 as the
       condition of 'valid <= {LATENCY{1'b0}};', in the logic of
       g_lane[1].u_project.valid``, copy ``project_valid``
     - Proved at the lane with the lane's outputs compared out of reset only
       (``make proof-project_valid``). The six-stage valid pipeline then
       shifts in zeros from the first cycle of reset, because ``voxel_valid``
       is reset. The assumption that the gather ignores the requests it is
       offered in reset (``make proof-gather_reset``) is not discharged. A
       request pushed in reset is written into the queue's entry at the write
       pointer, which stays unread until a push after reset overwrites it.
       The proof ended undecided after 900 s and after 600 s of PDR behind
       signal correspondence. With the queue entries and the read stages
       compared only while they hold a live request, it ended undecided after
       900 s and after 1,500 s of PDR alone. The request queue by itself
       ended undecided after 600 s, with its live entries compared and
       without. The mutant stays a weakness until this proof closes.
   * - S8 108: ``rtl/slice/fsc_lane_step.v:131: u_control.carve_start stuck
       at 0 as the condition of 'end else if (carve_start) begin', in the
       logic of g_lane[0].u_step.base_ready``, copy ``base_ready``
     - Proved at lane 0's step under the assumption that, out of the lane's
       reset, a carve starts only while the lane is idle, with
       ``next_column`` at 256 and ``base_ready`` low
       (``make proof-base_ready``). The assumption is not discharged. It rests
       on a count, because slice control starts a carve only after the last
       one ended, which needs both voxel updates to have taken all 4,096
       events of their lane, and so lane 0 to have issued all 4,096 voxels.
       ``make proof-carve_idle`` checks it on the whole slice together with
       that count as a lemma (voxels issued equal events taken plus those in
       the projection, the queue and the read stages, and nothing in flight
       out of a carve). It ended undecided after 1,500 s, as did the check
       without the lemma after 1,200 s. The mutant stays a weakness until this
       proof closes.
   * - T11 31: ``rtl/slice/fsc_gather.v:137: bit 6 of a constant inverted in
       'word[16*s2_slot +: 16]', in the logic of
       u_slice7.u_gather.g_lane[0].depth (Yosys's $shiftx, pin B, bit 6 of
       7)``, copy ``depth_select``
     - Changes behaviour that the specification defines, and is caught in
       four states only. Yosys reads the select as a shift by the signed 7-bit
       offset {0, ``s2_slot``, 0000}. With bit 6 set, the offset becomes 16
       times ``s2_slot`` minus 64, so every bit of ``depth`` falls outside the
       64-bit word and reads X, and a netlist of the mutant may give any value
       there. ``make mutant-four-state-depth_select`` runs the copy in the
       four-state simulator, where ``axi_stall`` fails with ``LIST_COUNT`` at
       496 against 960 and ``readout`` with 8 against 11 in frame 1. No
       two-state run can see it. Verilator and the simulator's two-state mode
       both keep only the six index bits that a 64-bit vector needs, and
       those bits of the mutated offset select the design's slot, whatever
       value the two-state mode is told to draw for X (section *Two-state
       runs of the depth-select mutant* of the tool notes). The sign-off
       check runs only Verilator, so this mutant stays a survivor there.
   * - T11 92: ``rtl/top/fsc_up_stage.v:44: u_axi_master.rst stuck at 0 as
       the condition of 'valid <= 1'b0;', in the logic of
       u_up_stage0.valid``, copy ``up_stage_valid``
     - Proved at the up chain with the list writer, the scroll engine and the
       memory master (``make proof-up_stage_valid``). Stage 0 then offers a
       stray word in the first cycles of a reset, which can load two
       registers without reset, the first record entry of the list writer and
       the scroll engine's eviction address and data. The proof compares
       these only while they can be read, and finds them written again
       before that. Without this the proof ended undecided after 900 s, at
       this scope and at a wider one with slice 0's up port, and after 600 s
       of PDR behind signal correspondence.
   * - T11 96: ``rtl/slice/fsc_voxel_update.v:116:
       u_slice1.g_lane[0].u_voxel_update.event_valid stuck at 1 in
       'event_valid & (first | z == i)', in the logic of
       u_slice1.g_lane[0].u_voxel_update.g_byte[12].u_gate.enable``, copy
       ``byte_enable``
     - Proved at both voxel updates with the gather and all six banks, with
       slice control's settings and commands free and a clear of free length
       after each reset (``make proof-byte_enable``). Byte 12 of the column
       word then also loads in cycles without an event, but only with a value
       that is either its own or overwritten before the word is next read.
   * - Slice, seed 7, 94: ``rtl/slice/fsc_slice_control.v:81: 'cmd_addr[1:0]
       == i' stuck at 1 in 'taken & cmd_op == OP_CFG & cmd_addr[1:0] == i', in
       the logic of u_control.config_load``, copy ``config_load``
     - Caught by the slice testbench at the slice's own ports, which sends CFG
       word 3 before the matrix rows as the slice's command table allows
       (``make mutant-slice-bench-config_load``). Every CFG command then also
       loads the settings word. The top's frame setup sends words 0 to 3 in
       order, so the top bench cannot see it.
   * - Top, seed 7, 91: ``rtl/slice/fsc_gather.v:37: bit 4 of 'stamp + 7'd1'
       stuck at 1, in the logic of u_slice2.u_gather.stamp (Yosys's $add, pin
       Y, bit 4 of 7)``, copy ``stamp_next``, and 101: ``rtl/slice/fsc_gather.v:33:
       u_slice1.u_gather.stamp[4] stuck at 0 (Yosys's $dff, pin Q, bit 4 of
       7)``, copy ``stamp_bit``
     - Not equal at the gather, and not settled. The stamp decides which lane
       reads first when both want different words of one frame bank. With
       bit 4 stuck at 0 the stamp counts modulo 16, and with bit 4 of the next
       value stuck at 1 it skips every value whose bit 4 is clear, so the
       younger of two heads wins whenever they were pushed far enough apart.
       At the gather, ``make proof-stamp_bit`` finds a difference 64 cycles
       after power-up, 40 after the held reset. ``make proof-stamp_next``
       ended undecided after 900 s, and BMC found no difference within 56
       cycles, because its stamp misjudges only heads pushed about 32 cycles
       apart. The records then reach the list in another order and at other
       times, which the interface document allows, so no test from the
       specification can fail on them. Equal voxel banks, the property that
       matters, needs each lane's events compared in order but not in time,
       over the slice's own feedback of column and queue credits, and was
       not tried.
   * - Top, seed 7, 110: ``rtl/top/fsc_command_launch.v:54:
       u_command_launch.carve_valid inverted as the condition of 'end else
       if (carve_valid) begin', in the logic of u_command_launch.dn_cmd_data``
     - Proved at the command path, from command launch through slice control
       to both voxel updates and their banks (``make proof-command_data``).
       ``dn_cmd_data`` then clears in idle cycles and keeps the previous
       command's data with a CARVE command, which uses no data.

Mutant proofs
~~~~~~~~~~~~~

``make proof-NAME`` writes the sequential miter of a check scope
(``tests/equiv/SCOPE.v``) on the RTL and on the copy of the mutant, or on the
RTL twice with a change in the scope, and proves it with ABC's ``dprove``
(signal correspondence, induction, interpolation and PDR). The miter is built
by ``scripts/miter.py``:

- Both copies share their inputs, with ``scan_en`` at 0, and power up in one
  shared arbitrary state in the first cycle of the scope's reset. What a copy
  does before reset reaches the scope is not covered. A register without a twin
  in the other copy starts from its own free value.
- ``reset_request`` is held for the first 24 cycles, and ``fsc_reset_hold``
  stretches every later request to a reset of at least 24 cycles, as the
  interface document requires.
- Every output of the scope must agree in every cycle, reset included. A scope
  may name an output (``--quiet-while``) in whose cycles the other outputs are
  not compared. The named output itself is always compared, and the mask is an
  assumption that the table states.
- The SRAM macros leave the miter. Both copies read one free word a cycle, and
  the enable, write, address and write data of each macro must agree in every
  cycle from the first. In a clear window (``--clear-while``) the address may
  differ, but each copy must write zeros and read nothing.
- X bits become free values, separately in each copy, before any
  optimization. An undriven net stops the build, because it is most often a
  tap that missed its register.
- Taps (``--tap``) let a scope read a register deep inside it. A scope can use
  them in an assumption on its inputs, in an output that must stay low in both
  copies (``--must-stay-low``), or in an output that shows a register only
  while it can be read. Such outputs only add to what is proved, and they
  give the engines the invariant that a register without reset is rewritten
  before it is read.

``tests/equiv/prove.sh`` exits 0 only when ABC prints ``Networks are
equivalent``, 1 when it finds a difference and 2 when no answer came within
the budget (``PROOF_SECONDS``, 1,200 s by default) or the miter could not be
built. A target fails on 2 as on 1. ``make proof-fault-NAME`` runs a control,
a copy that the bench catches, and passes only when its miter reports a
difference. A control first takes a bounded search of 60 cycles for up to
120 s, which reaches past the held reset sooner than the full engine.
``make proofs`` runs every proof below that passed and every control, and
fails if any of them fails or is undecided. With ``make -j 2`` it took 8 min
59 s of wall time, and the times below come from that run.

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Target
     - Scope and assumptions
     - Verdict
     - Time
   * - ``proof-command_data``
     - ``fsc_command_check``: command launch, slice control, both voxel
       updates and their banks
     - equivalent
     - 20 s
   * - ``proof-byte_enable``
     - ``fsc_update_check``: both voxel updates, the gather and all six banks.
       Slice control's settings, commands and carve start are free, and the
       banks are cleared from each reset until a free end.
     - equivalent
     - 189 s
   * - ``proof-clear_address``
     - ``fsc_clear_cover_check``: slice control, with every output but the
       clear address compared. A probed address, free and taken in reset,
       must be presented in every clear that runs to its end, in both copies.
     - equivalent
     - 151 s
   * - ``proof-clear_order``
     - ``fsc_clear_check`` on the RTL twice, the second copy's voxel updates
       given a free clear address: slice control, both voxel updates and
       their banks. In the clear both banks must be written at the clear
       address.
     - equivalent
     - 7 s
   * - ``proof-project_valid``
     - ``fsc_lane_check``: lane 1's step and projection, with the outputs
       compared out of reset only
     - equivalent
     - 6 s
   * - ``proof-gather_reset``
     - ``fsc_gather_check`` on the RTL twice, the second copy offered other
       requests in reset: the gather and its frame banks, with the queue
       entries and read stages compared while they hold a live request
     - undecided after 900 s, and after 1,500 s of PDR alone
     - 
   * - ``proof-base_ready``
     - ``fsc_step_check``: lane 0's step. Out of reset, a carve starts only
       while the lane is idle.
     - equivalent
     - 1 s
   * - ``proof-carve_idle``
     - ``fsc_carve_check`` on the RTL twice: the whole slice. From the second
       cycle and out of the slice's reset, a carve starts only while lane 0
       is idle, with lemmas on the count of voxels issued and consumed.
     - undecided after 1,500 s
     - 
   * - ``proof-up_stage_valid``
     - ``fsc_up_chain_check``: the eight up stages, the list writer, the
       scroll engine and the memory master. Each slice's up valid is a
       register that the slice's reset clears, and is free otherwise. The
       first record entry and the eviction word are compared while they can
       be read.
     - equivalent
     - 110 s
   * - ``proof-stamp_bit``
     - ``fsc_gather_check``: the gather and its frame banks
     - NOT EQUIVALENT, frame 64
     - 594 s
   * - ``proof-stamp_next``
     - ``fsc_gather_check``: the gather and its frame banks
     - undecided after 900 s, no difference in 56 frames of BMC (850 s)
     - 
   * - ``proof-fault-lane``
     - ``u_sum_sign`` at ``fsc_lane_check``
     - found, frame 47
     - 9 s
   * - ``proof-fault-command``
     - ``config_load`` at ``fsc_command_check``
     - found, frame 1
     - 1 s
   * - ``proof-fault-step``
     - ``u_sum_sign`` at ``fsc_step_check`` with lane 1
     - found, frame 1
     - 0 s
   * - ``proof-fault-update``
     - ``column_release`` at ``fsc_update_check``
     - found, frame 53
     - 220 s
   * - ``proof-fault-clear_address``
     - ``clear_twice`` at ``fsc_clear_cover_check``
     - found, frame 303
     - 55 s
   * - ``proof-fault-clear_order``
     - ``clear_data`` at ``fsc_clear_check``
     - found, frame 0
     - 0 s
   * - ``proof-fault-up``
     - ``up_stage_drop`` at ``fsc_up_chain_check``
     - found, frame 51
     - 18 s
   * - ``proof-fault-gather``
     - ``event_miss`` at ``fsc_gather_check``
     - found, frame 51
     - 37 s

The controls were written for the scopes that no caught mutant reaches.
``up_stage_drop`` drops the words that stage 0 takes from slice 0,
``event_miss`` drops the misses of lane 1 of slice 3, ``clear_twice`` clears
the even addresses twice and the odd ones never in the same 256 cycles, and
``clear_data`` clears lane 0's bank with its column word. Each fails every run
of ``make mutant-bench-NAME`` but ``event_miss``, which fails seven of the
twelve.
