Interface
=========

This document gives everything that is seen at the ports of ``fsc_top`` and
``fsc_slice``: signals, protocols, registers and the behaviour wherever two
requests can meet on one address or resource. The arithmetic of the voxel rule
and the projection is in the specification (sections *Projection* and *Voxel
rule*), and is not repeated here.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Main clock, 943 ps (1.06 GHz). Every port except the AHB-Lite port and
       ``irq`` is synchronous to its rising edge.
   * - ``rst_n``
     - in
     - Asynchronous, active low, for the ``clk`` domain. Taken through a
       two-flop synchronizer.
   * - ``hclk``
     - in
     - Register clock, 2.5 ns (400 MHz), asynchronous to ``clk``.
   * - ``hresetn``
     - in
     - Asynchronous, active low, for the ``hclk`` domain. Taken through a
       two-flop synchronizer.

Each reset reaches its domain through two flops, so the domain's registers
take their reset values at the third rising edge of its clock after the pin
falls, and leave reset at the third rising edge after it rises. In functional
mode ``depth_tready`` and the AXI valids therefore fall at the third ``clk``
edge after ``rst_n`` falls, not earlier. ``test_mode`` bypasses both
synchronizers.

Minimum reset lengths are 24 ``clk`` cycles for ``rst_n`` and 20 ``hclk``
cycles for ``hresetn``. Each covers 16 cycles for the neighbours, the two
synchronizer stages and, for ``rst_n``, the registered reset that is sent to
the slices. Either reset may be asserted alone, at any time, with the other
domain running. The effects are listed in `Reset behaviour`_.

Depth stream (AXI4-Stream slave, ``clk``)
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``depth_tdata``
     - 64
     - in
     - Four depths in millimetres, pixel ``u mod 4 = k`` in bits
       ``16k+15:16k``. A depth of 0 means no measurement.
   * - ``depth_tvalid``
     - 1
     - in
     - Beat valid.
   * - ``depth_tready``
     - 1
     - out
     - Beat accepted when ``depth_tvalid`` and ``depth_tready`` are both high.
   * - ``depth_tuser``
     - 1
     - in
     - Start of frame, on the first beat.
   * - ``depth_tlast``
     - 1
     - in
     - End of frame, on beat 1023.

A frame is 1,024 beats. Beat ``n`` carries pixels ``u = 4(n mod 16)`` to
``4(n mod 16) + 3`` of image row ``v = n / 16``. The ingress counts accepted
beats and checks the framing:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``tuser`` on beat 0, ``tlast`` on beat 1023 and on no other beat
     - The frame is carved.
   * - A beat without ``tuser`` while no frame is open
     - The beat is discarded. It is not counted.
   * - ``tuser`` on a beat of an open frame
     - The open frame is dropped and counted, and the beat starts a new frame.
   * - ``tlast`` before beat 1023
     - The frame is dropped and counted.
   * - Beat 1023 without ``tlast``
     - The frame is dropped and counted. Beats are then discarded until the
       next ``tuser``.

``depth_tready`` is low while ``rst_n`` or its synchronized reset is active,
while the slices clear their voxel banks after reset, until a register
snapshot has been applied since ``rst_n`` ended, and from the last beat of
a carved frame until its frame-done and any scroll have finished. It is also
low while a committed register snapshot is being applied (see `Clock
crossing`_). Between frames it is high, so a frame may start in any cycle.
It stays high throughout an open frame, from the cycle that accepts the
frame's first beat to its last beat, even when a snapshot arrives meanwhile.

Edges are counted from edge 0, which starts the cycle in which a beat is
accepted at the pins. The ingress register takes the beat at edge 1, and the
frame banks of all eight slices write it at edge 4.

Registers (AHB-Lite slave, ``hclk``)
------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - 1
     - in
   * - ``ahb_haddr``
     - 12
     - in
   * - ``ahb_htrans``
     - 2
     - in
   * - ``ahb_hsize``, ``ahb_hburst``
     - 3
     - in
   * - ``ahb_hprot``
     - 4
     - in
   * - ``ahb_hwdata``, ``ahb_hrdata``
     - 32
     - in, out
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - 1
     - out
   * - ``irq``
     - 1
     - out

A transfer starts when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are
high. Only 32-bit transfers (``ahb_hsize`` = 2) are supported. Any other size
gets the two-cycle ERROR response and has no effect. ``ahb_hburst`` and
``ahb_hprot`` are not used. Every register is a 32-bit word at
``ahb_haddr[11:2]``. An unmapped address reads 0 and ignores writes, with an
OKAY response. Writes to read-only registers are ignored. Reads have no wait
state. A write to ``COMMIT`` while an earlier commit, or the re-send after
``rst_n``, is in its handshake gets wait states until that handshake ends.
The handshake takes at most 4 ``hclk`` and 4 ``clk`` cycles, or, when it
starts while the ``clk`` side applies a snapshot, until that apply and its
scroll have ended (see `Clock crossing`_). No other transfer gets wait
states, except in reset.

The address phase is registered without reset. While ``hresetn`` is low
``ahb_hreadyout`` is high. A transfer whose address phase falls in the cycles
in which the synchronized reset is still active is held with
``ahb_hreadyout`` low until the synchronized reset ends, and then completes
normally. A write in the first ``hclk`` cycle after ``hresetn`` rises therefore
takes effect.

Register map
~~~~~~~~~~~~

Snapshot registers are working copies. A write to ``COMMIT`` copies all of them
at once into a shadow, which is sent to the ``clk`` side and applied there
before the next frame (see `Clock crossing`_). Fields marked signed are two's
complement. Bits outside a register's fields read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``COMMIT``
     - W
     - 
     - Any write starts a commit. Reads 0.
   * - 0x004
     - ``STATUS``
     - R
     - 0
     - [0] commit handshake busy, also while the shadow is sent again after
       ``rst_n``, [1] ``clk`` domain in reset, not the clear of the voxel
       banks that follows, [2] snapshot not yet applied (see `Clock
       crossing`_), [3] frame in progress, from its first beat to its
       frame-done or its drop, [4] list overflow in the last frame
   * - 0x008
     - ``IRQ_STATUS``
     - R/W1C
     - 0
     - [0] frame done, [1] frame dropped, [2] list overflow, [3] AXI error
       response
   * - 0x00C
     - ``IRQ_ENABLE``
     - R/W
     - 0
     - Same bits as ``IRQ_STATUS``
   * - 0x010
     - ``CONFIG``
     - R
     - 
     - [3:0] lanes per slice (``LANES``), [7:4] slices (8)
   * - 0x020 to 0x040
     - ``R00`` ... ``R22``
     - R/W, snapshot
     - 0
     - [15:0] signed rotation element ``R[i][j]`` at 0x020 + 4(3i + j),
       Q2.14
   * - 0x044 to 0x04C
     - ``T0`` ... ``T2``
     - R/W, snapshot
     - 0
     - [23:0] signed translation ``T[i]`` in millimetres
   * - 0x050, 0x054
     - ``FX``, ``FY``
     - R/W, snapshot
     - 0
     - [15:0] focal length in pixels, unsigned Q10.6
   * - 0x058, 0x05C
     - ``CX``, ``CY``
     - R/W, snapshot
     - 0
     - [15:0] principal point in pixels, unsigned Q10.6
   * - 0x060
     - ``VOXEL_SIZE``
     - R/W, snapshot
     - 0
     - [7:0] voxel edge in millimetres
   * - 0x064
     - ``MARGIN``
     - R/W, snapshot
     - 0
     - [15:0] hit margin in millimetres
   * - 0x068
     - ``THRESHOLD``
     - R/W, snapshot
     - 0x432
     - [2:0] set ``Ts``, [6:4] clear ``Tc``, [10:8] dynamic ``Td``. Marking
       a voxel dynamic needs ``Td > Ts``, because an occupied voxel has
       ``h >= Ts``, ``h`` does not fall while the voxel is occupied, and a
       cleared voxel becomes dynamic only if ``h < Td``.
   * - 0x06C
     - ``LIST_ADDR``
     - R/W, snapshot
     - 0
     - [31:4] base of the dynamic-voxel list, 16-byte aligned
   * - 0x070
     - ``SCROLL``
     - R/W, snapshot
     - 0
     - [0] scroll requested, [1] axis (0 x, 1 y), [2] direction (0 plus, 1
       minus), [3] fill with zero words instead of reading memory
   * - 0x074
     - ``EVICT_ADDR``
     - R/W, snapshot
     - 0
     - [31:4] base of the evicted tile
   * - 0x078
     - ``FILL_ADDR``
     - R/W, snapshot
     - 0
     - [31:8] base of the entering tile, 256-byte aligned
   * - 0x080
     - ``ORIGIN``
     - R
     - 0
     - [5:0] ``origin_x``, [13:8] ``origin_y``
   * - 0x084
     - ``LIST_COUNT``
     - R
     - 0
     - [10:0] entries written for the last frame (at most 1,024)
   * - 0x088
     - ``FRAME_COUNT``
     - R
     - 0
     - [15:0] frames carved since ``rst_n``
   * - 0x08C
     - ``DROP_COUNT``
     - R
     - 0
     - [15:0] frames dropped since ``rst_n``
   * - 0x090
     - ``PERF_CARVE``
     - R
     - 0
     - [15:0] ``clk`` cycles from edge 0 of the last beat (see `Depth
       stream (AXI4-Stream slave, clk)`_) to the latest slice done, last
       frame. Saturates at 65,535.
   * - 0x094
     - ``PERF_DONE``
     - R
     - 0
     - [15:0] ``clk`` cycles from edge 0 of the last beat to frame-done,
       last frame. Saturates at 65,535.
   * - 0x098
     - ``AXI_ERRORS``
     - R
     - 0
     - [15:0] write responses and read beats that are not OKAY or whose ID
       is not in flight, one count each, since ``rst_n``

Bit 0 of ``SCROLL`` is cleared in the working register when a commit copies it
into the shadow, so a scroll runs once per commit that carries it, and a scroll
written during a handshake waits for the next commit.

The read-only registers from ``ORIGIN`` to ``AXI_ERRORS``, and ``STATUS``
bits 3 and 4, are copies of ``clk``-side state returned through the status
crossing. They are updated within 12 ``hclk`` cycles of a change and read their
reset values while ``rst_n`` is in reset. They are updated together from one
status return, so at the frame-done interrupt they all describe that frame.
``STATUS[2]`` is derived from the same returns (see `Clock crossing`_).

``irq`` is a registered level in the ``hclk`` domain, high while any bit of
``IRQ_STATUS`` is set with its ``IRQ_ENABLE`` bit. A bit is set when a status
return brings a counter (``FRAME_COUNT``, ``DROP_COUNT``, ``AXI_ERRORS``) that
differs from the previous return, or the overflow flag of a newly carved
frame. The counters' return to 0 at ``rst_n`` and the first return after
``hresetn`` set no bit. Setting and a write-one-to-clear in the same cycle
leave the bit set.

Memory master (AXI4, ``clk``)
-----------------------------

128-bit data, 32-bit address, 4-bit ID, INCR bursts of full-width beats. The
signals that are not listed (size, burst, lock, cache, protection, quality of
service, region, user, write strobes) are left to their AXI4 defaults: full
width, INCR, normal access, every byte written.

.. list-table::
   :header-rows: 1

   * - Channel
     - Ports
   * - Write address
     - ``m_axi_awid[3:0]``, ``m_axi_awaddr[31:0]``, ``m_axi_awlen[7:0]``,
       ``m_axi_awvalid``, ``m_axi_awready``
   * - Write data
     - ``m_axi_wdata[127:0]``, ``m_axi_wlast``, ``m_axi_wvalid``,
       ``m_axi_wready``
   * - Write response
     - ``m_axi_bid[3:0]``, ``m_axi_bresp[1:0]``, ``m_axi_bvalid``,
       ``m_axi_bready``
   * - Read address
     - ``m_axi_arid[3:0]``, ``m_axi_araddr[31:0]``, ``m_axi_arlen[7:0]``,
       ``m_axi_arvalid``, ``m_axi_arready``
   * - Read data
     - ``m_axi_rid[3:0]``, ``m_axi_rdata[127:0]``, ``m_axi_rresp[1:0]``,
       ``m_axi_rlast``, ``m_axi_rvalid``, ``m_axi_rready``

.. list-table:: Transactions
   :header-rows: 1

   * - Source
     - ID
     - Kind
     - Address
   * - List writer
     - 0
     - single-beat write (``awlen`` 0)
     - ``LIST_ADDR + 16 j`` for list beat ``j``
   * - Scroll eviction
     - 1
     - single-beat write (``awlen`` 0)
     - ``EVICT_ADDR + 16 i`` for tile word ``i``, in any order
   * - Scroll fill
     - 2
     - four 16-beat reads (``arlen`` 15)
     - ``FILL_ADDR + 256 k``, burst ``k``

``FILL_ADDR`` is 256-byte aligned, so no fill burst crosses a 4 KB boundary.
Addresses wrap modulo 2^32 only between bursts, never within one.

The master keeps at most eight writes outstanding. Write data follows the order
of the write addresses. Responses with other IDs than those in flight are an
error of the slave and are counted in ``AXI_ERRORS``. A response other than OKAY
is counted in ``AXI_ERRORS`` and raises ``IRQ_STATUS[3]``; the transfer is not
repeated and read data is used as returned. ``m_axi_bready`` and
``m_axi_rready`` are high whenever ``rst_n`` has ended, so responses are never
back-pressured. All valids are low in reset, and the neighbours on this link
share ``rst_n``.

List writes and scroll transfers never overlap, because a scroll starts only
after frame-done, which waits for the response of the last list write. Fill
reads start only after the responses of all 64 eviction writes, so
``EVICT_ADDR`` and ``FILL_ADDR`` may name the same buffer.

Dynamic-voxel list
~~~~~~~~~~~~~~~~~~

Each voxel whose dynamic flag rises in a frame is listed once, as a 16-bit
index ``{x[5:0], y[5:0], z[3:0]}`` in window coordinates under the origin that
the frame was carved with. Eight indices form a 128-bit beat, index ``k`` of
the beat in bits ``16k+15:16k``. The unused indices of the last beat read
0xFFFF. 0xFFFF is also the index of voxel (63, 63, 15), so the length of the
list is ``LIST_COUNT``. A frame lists at most 1,024 indices. Later ones are
dropped, the frame's overflow flag is set and ``LIST_COUNT`` reads 1024. The
order of the indices in the list is free, except that indices of one z-column
are listed in ascending z. A frame with no dynamic voxel writes nothing.

Pass-through link (``clk``)
---------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Edge
   * - ``pt_in_data``
     - 512
     - in
     - west
   * - ``pt_in_valid``
     - 1
     - in
     - west
   * - ``pt_in_sb``
     - 16
     - in
     - west
   * - ``pt_in_credit``
     - 4
     - out
     - west
   * - ``pt_out_data``
     - 512
     - out
     - east
   * - ``pt_out_valid``
     - 1
     - out
     - east
   * - ``pt_out_sb``
     - 16
     - out
     - east
   * - ``pt_out_credit``
     - 4
     - in
     - east

Data, valid and sideband entering in cycle 0 leave in cycle 2. A credit
entering on ``pt_out_credit`` in cycle 0 leaves on ``pt_in_credit`` in cycle 2.
The two register stages in each direction have no reset. The ISP and NPU must
hold valid and credit low while in reset, which flushes both stages within two
cycles. Data and sideband are held, not cleared, in cycles without valid, so
they must be qualified by ``pt_out_valid``.

The east-edge ports are timed against the same reference as every other
``clk`` port, the ``clk`` register nearest the mean clock arrival of the top's
own ``clk`` registers, not against the ``clk`` pin or the exit registers. The
NPU must receive its clock with that register's latency, as the ISP does
(integration notes, section *Clocks*).

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``test_mode``
     - 1
     - in
     - Bypasses both reset synchronizers. Low in functional mode.
   * - ``scan_en``
     - 1
     - in
     - Shift enable of every chain and test enable of every clock gate.
   * - ``scan_in``, ``scan_out``
     - 36
     - in, out
     - Chains 0 to 31 are the slices' (slice ``s`` chain ``c`` is chain
       ``4s + c``), 32 to 34 the top's ``clk`` chains, 35 the top's ``hclk``
       chain.

Chains are built from the scan flops' inverting outputs, so a chain's bit
emerges inverted once for every flop that it passed through. The chain lengths
and inversion counts are written by the layout flow.

Reset behaviour
---------------

.. list-table::
   :header-rows: 1

   * - Event
     - ``clk`` domain
     - ``hclk`` domain
   * - ``rst_n`` alone
     - Slices reset and then clear their voxel banks (256 cycles). Origin,
       counters and the applied configuration return to reset values. An open
       frame is lost. ``depth_tready`` and the AXI valids are low.
     - Registers keep their values. ``STATUS[1]`` is high. A commit completes
       at once, without a handshake. When ``rst_n`` ends, the shadow of the
       last commit since ``hresetn``, if there is one, is sent again, with its
       scroll request cleared, and it is applied before the first frame is
       accepted.
   * - ``hresetn`` alone
     - Carving and frames go on with the applied configuration. A pending
       snapshot stays pending. Status returns are held until ``hresetn`` ends
       and then sent again.
     - Registers and ``IRQ_STATUS`` return to reset values and ``irq`` is low.
       Nothing is sent to the ``clk`` side until the next commit.
   * - Both
     - As for ``rst_n`` alone.
     - As for ``hresetn`` alone. The first shadow sent after both have ended
       is the one of the first commit.

The pass-through stages are in neither domain's reset.

Clock crossing
--------------

A commit copies every snapshot register into the ``hclk`` shadow and toggles a
request. The shadow is held until the ``clk`` side acknowledges. The ``clk``
side takes the request through a two-flop synchronizer, copies the shadow into
its pending snapshot and toggles the acknowledge. It does so at once, unless
it is applying a snapshot, scroll included. A request that arrives then waits,
unacknowledged, until that apply has ended, so ``STATUS[0]`` stays high for
that time. A second commit before the pending snapshot is applied replaces
it, and a scroll that the replaced snapshot carried is not run. Every snapshot
that is applied runs the scroll that it carries.

The ``clk`` side applies a pending snapshot only between frames: when no frame
is open and the previous frame, if any, has reached frame-done. It lowers
``depth_tready``, runs the scroll if one is requested, moves the origin, and
then makes the snapshot's other fields the applied configuration. The first
frame whose first beat is accepted after that uses the new configuration and
the new origin together. A commit that reaches the ``clk`` side while an
earlier snapshot is being applied, including during its scroll, is captured
when that apply ends and is applied next, with its scroll, before the next
frame is accepted. Between frames, ``depth_tready`` is low from the cycle in
which a request reaches the ``clk`` side until its snapshot is applied. The
beat that opens a frame counts as an open frame in the cycle in which it is
accepted, so a snapshot captured in that cycle or later waits for that frame's
frame-done.

Status returns the other way through the same kind of handshake. Each side
ignores the other's toggle while it sees the other domain in reset. The status
word carries the ``clk`` side's acknowledge toggle and its pending flag.
``STATUS[2]`` is high while the returned toggle differs from the request, or
while the ``clk`` side reports a pending snapshot. It therefore reads 1 from a
commit until the ``clk`` side has applied or replaced that snapshot, so
software that waits for ``STATUS[2]`` low between two scroll commits gets both
scrolls.

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Frame bank word
     - Two lanes ask for pixels of one 64-bit word in one cycle
     - One read serves both.
   * - Frame bank
     - Two lanes ask for different words of one bank
     - The older request goes first. With equal age, lane 0 goes first. The
       other lane waits a cycle.
   * - Voxel bank
     - ``LANES`` = 2
     - Each lane owns one voxel bank, so the lanes never meet there.
   * - Voxel bank
     - ``LANES`` = 3 (not built)
     - Round-robin between lanes, each needing two accesses every 16 cycles.
   * - Up chain stage ``k``
     - A word from stage ``k + 1`` and a word from slice ``k``
     - The word from stage ``k + 1`` goes first, the slice word waits.
   * - Top record buffer
     - Records after the 1,024th index of a frame
     - Dropped and flagged, never held. Before that, records are held with
       ``up_hold`` and never dropped.
   * - Voxel column
     - Scroll and carve
     - Never together: a scroll runs only between frames.
   * - AXI write channel
     - List and scroll writes
     - Never together: see `Memory master (AXI4, clk)`_.
   * - Clock crossing
     - Commit during a handshake
     - Wait states until the acknowledge. The newer shadow replaces the
       pending snapshot.

Slice ports
-----------

The slice (``fsc_slice``) is the hardened partition. Its inputs are on the
north edge and its outputs on the south edge, on M5.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk``, ``rst``
     - 1
     - in
     - Clock, and synchronous active-high reset from a top register
   * - ``slice_id``
     - 3
     - in
     - Tied at the top to the instance number
   * - ``dn_beat_valid``, ``dn_beat_index``, ``dn_beat_data``
     - 1, 10, 64
     - in
     - Frame beat broadcast
   * - ``dn_cmd_valid``, ``dn_cmd_op``, ``dn_cmd_slice``, ``dn_cmd_all``,
       ``dn_cmd_addr``, ``dn_cmd_data``
     - 1, 3, 3, 1, 9, 128
     - in
     - Command broadcast
   * - ``up_valid``, ``up_kind``, ``up_tag``, ``up_data``
     - 1, 2, 12, 128
     - out
     - Up-chain word, from a register
   * - ``up_taken``, ``up_hold``
     - 1
     - in
     - Up-chain handshake
   * - ``st_ready``, ``st_done``
     - 1
     - out
     - Status, from registers
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 4, 4
     - in, in, out
     - Four scan chains

Beat broadcast
~~~~~~~~~~~~~~

When ``dn_beat_valid`` is high, the slice registers the beat and writes it in
the next cycle. Beat ``n`` (``dn_beat_index``) goes to frame bank
``{v[0], n[0]}`` at address ``{v[5:1], n[3:1]}``, with ``v = n[9:4]``.

Commands
~~~~~~~~

A command is taken when ``dn_cmd_valid`` is high and either ``dn_cmd_all`` is
high or ``dn_cmd_slice`` equals ``slice_id``. There is no back-pressure. The top
sends configuration only while the slice is not carving, and READ and WRITE
only while it is idle.

.. list-table::
   :header-rows: 1

   * - ``dn_cmd_op``
     - Name
     - Action
   * - 1
     - CFG
     - Write configuration word ``dn_cmd_addr[1:0]`` (below) from
       ``dn_cmd_data``.
   * - 2
     - CARVE
     - Carve all 512 columns with the current configuration and frame copy.
   * - 3
     - READ
     - Read voxel column ``dn_cmd_addr`` (``{x_local[2:0], y[5:0]}``) and
       queue it as an up word of kind 0.
   * - 4
     - WRITE
     - Write ``dn_cmd_data`` to voxel column ``dn_cmd_addr``.
   * - 0, 5 to 7
     - 
     - No effect.

.. list-table:: Configuration words
   :header-rows: 1

   * - Word
     - Bits
   * - 0
     - U row: [31:0] ``M[0][0]``, [63:32] ``M[0][1]``, [95:64] ``M[0][2]``,
       [127:96] ``M[0][3]``
   * - 1
     - V row, the same for ``M[1][*]``
   * - 2
     - W row, the same for ``M[2][*]``
   * - 3
     - [15:0] margin (mm), [18:16] set threshold, [22:20] clear threshold,
       [26:24] dynamic threshold, [32] pairing (0 neighbouring y, 1
       neighbouring x), [45:40] ``origin_x``, [53:48] ``origin_y``

Up port
~~~~~~~

The slice presents the head of its 16-word queue on ``up_valid``,
``up_kind``, ``up_tag`` and ``up_data``, and holds it until ``up_taken`` is
high in a cycle. ``up_valid`` is low in every cycle that follows a cycle with
``up_hold`` high. The tag is the
physical column ``{slice_id, x_local[2:0], y[5:0]}``.

.. list-table::
   :header-rows: 1

   * - ``up_kind``
     - Word
     - ``up_data``
   * - 0
     - Column read for a READ command
     - The 128-bit column word
   * - 1
     - Dynamic record of one column
     - [15:0] mask, bit ``z`` set where voxel ``z``'s dynamic flag rose
   * - 2
     - End word, behind the last record of a carve
     - 0 (tag ``{slice_id, 9'd0}``)

No record is dropped in the slice. A lane waits while the queue cannot take its
record.

Status
~~~~~~

``st_ready`` rises when the voxel banks have been cleared after ``rst`` and
stays high. ``st_done`` is high for one cycle when the end word of a carve is
queued.
