Integration notes
=================

The unit is delivered as one hard macro (``fsc_top``) that contains eight
copies of the hardened slice (``fsc_slice``) in one east-west row. The ISP
and the memory system connect at the west edge, and the NPU at the east edge,
where the pass-through link leaves. This document gives what the chip's
integration needs beyond the port list in the interface document. Figures
are in picoseconds unless a unit is given.

Hand-off views
--------------

The block is handed over as one set of views for each level and speed grade,
written by ``make views`` into ``build/views`` for the 1.06 GHz grade and by
``make views GRADE=fast`` into ``build/fast/views`` for the fast grade. The slice's views come from its routed
database and the top's from its ECO variant, which is the top's final layout.
Neither layout is rebuilt by the target, so the views always describe the
layouts that the flow left. The run that made each layout is given as
``VIEWS_RUN``, or as ``VIEWS_SLICE_RUN`` and ``VIEWS_TOP_RUN`` where the two
levels come from different runs.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made from
   * - ``slice/fsc_slice.gds``
     - The slice's layout. The SRAMs stand in it as empty cells.
     - A copy of the routed slice's GDS
   * - ``top/fsc_top.gds``
     - The top's layout with the eight slices merged
     - A copy of the ECO variant's GDS
   * - ``slice/fsc_slice.lef``, ``top/fsc_top.lef``
     - Abstracts with pins and blockages
     - The routed database, in the session that writes the SPEF
   * - ``slice/fsc_slice_SS.lib``, ``_TT``, ``_FF``; the same for ``fsc_top``
     - Timing models of the functional mode at the three corners
     - The routed database, the SPEF and the functional SDC, one corner a
       session
   * - ``slice/fsc_slice.v``, ``top/fsc_top.v``
     - Final netlists
     - Copies of the flow's final netlists
   * - ``slice/fsc_slice.spef``, ``top/fsc_top.spef``
     - Parasitics of each level's own nets
     - An extraction of the routed database
   * - ``constraints/``
     - The SDC of each mode as signed off, with the files that each sources
     - Copies of the committed constraints
   * - ``MANIFEST.txt``
     - Size, SHA-256, run and commit of every file
     - ``scripts/views.py``

Abstracts
~~~~~~~~~

Each abstract blocks every routing layer of its level over the whole outline,
M1 to M5 for the slice and M1 to M7 for the top. The slice's signal pins are
on its north and south edges, and its supply pins on M5. Its clock pin ``clk``
stands inside the outline at the registers' centre (x 50.03 um, y 90.44 um),
a least-width M5 bar that the top reaches from M6 through a via, as it
reaches the edge pins under the same M5 blockage. The top's 1,674
signal pins are on the west edge (1,141) and the east edge (533), on M4 and
M6. Its VDD and VSS pins are the M9 straps of its power mesh. Above M7 the
top's abstract holds only what is there, so that the M9 pins stay open. M8
carries its 38 straps as blockages, and M9 carries the pins alone. The writer
had blocked M8 and M9 over the whole outline too, and the view script puts the
straps in place of those two blockages. It stops if a signal wire lies above
M7.

Timing models
~~~~~~~~~~~~~

Every Liberty file holds one corner and is written in a session with only
that corner's libraries loaded, because with several corners loaded the fast
view took the slow clock-to-output. The functional SDC is read with
``FSC_ABSTRACT`` set, which leaves out the driving cells, since a driving cell
on a clock would be counted into every arc of the model. The clocks are
propagated with a source latency of zero. The top's models read the slice's
model of the same corner. The top instances no SRAM, so no SRAM view is
loaded for it.

The models leave out exceptions with ``-to`` or ``-through``. In the top's
functional SDC these are the bounds and hold exclusions between ``clk`` and
``hclk``. No port of the top has an arc to the other clock, so no arc of the
model is affected.

Parasitics
~~~~~~~~~~

The platform has a single set of extraction rules, and sign-off uses it for
every corner. Each level therefore has one SPEF, which stands for both the
maximum and the minimum RC corner. No scaled copy is made. The top's SPEF
holds the top's own nets. For flat timing the slice's SPEF is read once for
each of the eight instances (``read_spef -path``).

Constraints
~~~~~~~~~~~

The SDC files are those that the sign-off configurations name for the modes
``func`` and ``shift`` of each level, with the shared derates, the driving
cells and the top's port lists that they source. They find these through
``FSC_ROOT``, which must name the views' folder. Both grades share the SDC
files, and ``constraints/grades.tcl`` takes the period and the slice's budgets
of the grade that ``FSC_GRADE`` names: ``fast`` for the fast grade's views,
and the 1.06 GHz grade when it is not set. The manifest of the fast grade's
views says so. The helper that
places the port budgets at the mean clock arrival belongs to the sign-off
installation and is sourced from ``/opt/signoff/sdc.tcl`` where it lies. It is
not copied, and the manifest gives its checksum. In a flat session of the
top with the slices' netlists, the top's SDC takes its port reference from a
procedure ``fsc_port_reference`` when the session defines one, because the
sign-off helper would then average the slices' registers in with the top's.
The flat timing script defines it as the top register nearest the mean of the
top's own registers, which is what the top's sign-off run counts from.

Manifest
~~~~~~~~

The manifest lists each view with its size, its SHA-256, the run that made
its layout and the commit of the checkout that wrote the views, with
``+changes`` where that checkout had uncommitted changes. The commit is that of
the views, not that of the layouts, which are named by their run.

Read-back
~~~~~~~~~

``make views-check`` reads every view back once, and ``make views-check-fault``
shows it refusing a copy of the views whose TT slice model is cut in half. On
the views of runs S9 and T15, written from the release build, it gave the
following.

.. list-table::
   :header-rows: 1

   * - Reader
     - What is read
     - Result
   * - KLayout
     - Both GDS files
     - One top cell each. The top places ``fsc_slice`` eight times, and the
       merged slice has the same shapes in every cell as the slice's own GDS. The only
       empty cells are the two SRAMs.
   * - OpenROAD
     - The slice netlist linked to the platform and the SRAM views, with its
       SPEF, both SDC files, its LEF and its three models
     - Every loaded driver annotated (17 unloaded drivers without
       parasitics). LEF and models have the netlist's 381 ports, and each
       model has 762 arc sets. Functional slack at SS with the driving cells,
       12.1 ps setup and 31.1 ps hold.
   * - OpenROAD
     - The top netlist linked to the platform and the slice's LEF and SS
       model, with its SPEF, both SDC files, its LEF and its three models
     - Eight slice instances. Every loaded driver annotated (24 unloaded).
       LEF and models have the netlist's 1,674 ports, and each model has
       3,260 arc sets. The pins, supply pins and blockages are as above.
       Functional slack at SS with the driving cells, 6.2 ps setup and
       28.5 ps hold.

The read-back does not time the top's models in a parent design, and reads
the TT and FF models only for their pins and arcs. The SPEF files are timed at
SS alone. The abstracts are not compared with the GDS, and the GDS files get
no DRC or LVS here, which the sign-off runs of the two layouts cover. The
SRAMs have no layout in either GDS.

Clocks
------

``clk`` and ``hclk`` are asynchronous. No path between them needs timing at the
chip level, because the only crossings are the two handshakes and the reset
indications inside the block, which the block's own constraints bound to one
``clk`` period.

Every ``clk`` port is timed against the ``clk`` register nearest the mean
clock arrival of the top's own ``clk`` registers, and the AHB-Lite port
against the ``hclk`` register nearest the mean of the ``hclk`` registers.
Each neighbour receives its clock with that register's latency. The one
``clk`` reference serves the depth stream, the memory master and both edges
of the pass-through, so the NPU takes the same latency as the ISP, although
its registers face the east-edge stage about 890 um from the ``clk`` pin.
The interface budgets of the port budget document (section *Top*) hold only
with this latency, at every corner.

The reference register's latency from the ``clk`` pin, in the layouts of
this state, is given below in picoseconds, as the mean of the top's own
``clk`` registers (the reference register lies nearest it). Sign-off times
the ports with its own parasitics, and the block's clock is balanced on the
layout flow's extraction, which prices the clock spine's 0.16 um M6 wire at
its width. The neighbours' clocks should follow the flow's figures, as the
block's own hold and port skew checks do (``make port-skew-top-flow``).

.. list-table::
   :header-rows: 1

   * - Layout
     - Extraction
     - SS
     - FF
   * - T32 (1.06 GHz grade)
     - layout flow
     - 466.3
     - 295.5
   * - T32 (1.06 GHz grade)
     - sign-off
     - 480.9
     - 314.5
   * - FT16 (fast grade)
     - layout flow
     - 475.4
     - 301.6
   * - FT16 (fast grade)
     - sign-off
     - 493.6
     - 323.6

These latencies are about 180 ps shorter than Release 1.2's (660.4 ps at SS
in T22), so a chip built to Release 1.2's figures must move the neighbours'
clocks. ``hclk`` is unchanged.

The tables below give the clock arrival at each interface's own port
registers in the flat runs with sign-off's parasitics (T32 on S22, and FT16 on
FS14). They describe the layouts and are not latencies for the neighbours.
Sign-off's extraction places the east edge's registers later than the
layout flow's extraction does, and sign-off's clocks check stays open on that
difference.

.. include:: generated/clock_latency.rst

The fast grade's table comes from its own final flat run in the same way.

.. include:: generated/fast/clock_latency.rst

On the flow's extraction the port registers of every interface lie within the
sign-off rule for skew at the port registers, which allows each of them 5% of
the period or 30 ps from the mean of the top's registers, whichever is wider.
For ``clk`` that is 47.2 ps in the 1.06 GHz grade and 44.7 ps in the fast
grade.

Pins
----

Every port except the pass-through exit (``pt_out_*``) is on the west edge,
on M4 and M6, and the exit is on the east edge on the same two layers. The
pass-through's pins span the same heights on both edges.

.. include:: generated/pin_map.rst

The fast grade's top FT9 has the same pins, at the same places and on the same
layers.

Resets
------

``rst_n`` and ``hresetn`` are asynchronous, active low, and each is taken
through a two-flop synchronizer on its own clock. Either may be asserted alone,
at any time, with the other domain running. ``test_mode`` bypasses both
synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Alone, effect in its own domain
     - Alone, effect in the other domain
   * - ``rst_n``
     - 24 ``clk`` cycles
     - The slices reset and clear their voxel banks (256 cycles). Origin,
       counters and the applied configuration return to their reset values,
       an open frame is lost, and ``depth_tready`` and the AXI valids are low
       from the third ``clk`` edge after the pin falls.
     - The registers keep their values and ``STATUS[1]`` is high. A commit
       completes at once. When ``rst_n`` ends the shadow of the last commit
       since ``hresetn``, if there is one, is sent again, without its scroll
       request, and is applied before the first frame.
   * - ``hresetn``
     - 20 ``hclk`` cycles
     - The registers and ``IRQ_STATUS`` return to their reset values and
       ``irq`` is low. Nothing is sent to the ``clk`` side until the next
       commit.
     - Carving and frames go on with the applied configuration, and a pending
       snapshot stays pending. Status returns wait for ``hresetn`` to end.

With both resets asserted, each domain behaves as under its own reset, and
the first shadow sent after both have ended is the one of the first commit.
Each minimum covers 16 cycles for the neighbours, the two synchronizer stages
and, for ``rst_n``, the registered reset that goes to the slices. The memory
on the AXI4 link shares ``rst_n``. The pass-through stages are in neither
reset.

Pass-through
------------

The link has two register stages each way and no reset. Stage 1 of the
forward path stands at the west entry pins and stage 2 in the east strip,
so data, valid and sideband that enter in cycle 0 leave in cycle 2. A credit
takes the same two places in the other order and also leaves two cycles after
it enters. The data and sideband stages are clock-gated by valid, and stage 2
takes its enable from stage 1 over the same run as the data. Data and sideband
are held, not cleared, in cycles without valid, so the NPU must qualify them
with ``pt_out_valid``.

The NPU's credit count relies on the two stages being fixed and lossless.
Every flit and every credit is delayed by two cycles and is never stalled,
dropped or repeated. The ISP's credits, the flits and credits inside the
block and the entries held in the NPU therefore always add up to the NPU's
buffer. The block adds four cycles to the credit
loop, two each way, which the NPU's buffer must cover for full rate. The ISP
and the NPU must hold valid and credit low while they are in reset, which
flushes both stages within two cycles. A stage with a reset would drop a flit
that the ISP sent before the block's reset ended, and a credit would be lost.

Power
-----

The block is fed at M9 bumps over an M8 and M9 mesh. Each rail's bumps are
16 um pads 50 um apart, in three rows, one on the slices' centre line
(104.09 um from the die's south edge) and one 50 um either side of it. The
columns are centred on the die, VDD from 14.24 um and VSS from 39.24 um, so
that the rails alternate along a row. The sign-off IR run feeds each pad at
points on the M9 straps under it.

.. include:: generated/power.rst

The fast grade's table is written in the same way from the IR runs of FT9 and
FS9.

.. include:: generated/fast/power.rst

Static IR drop is shared out as 0.3% of the supply inside a slice and 2.7%
at the top, 3% in all. These shares were set from measured figures. The
slice's sign-off run S8 gave 0.19%, fed at its own M5 supply pins. The routed
top of run T11 gave 2.60% on VDD and 2.34% on VSS, with each slice's current
drawn at the midpoints of its M5 supply pins rather than spread through the
slice's own grid. The two levels are therefore measured apart, and the drop
from a bump to a cell is taken as their sum. In the runs of Release 1.2 the
slice reads 0.17% on VDD and 0.15% on VSS in S17 and 0.13% and 0.14% in FS9,
and the top 1.75% and 1.57% in T22 and 2.00% and 1.67% in FT9. The sum is
1.92% in the 1.06 GHz grade and 2.14% in the fast grade.

Test
----

The block has 36 scan chains. Chains 0 to 31 belong to the slices (chain
``c`` of slice ``s`` is chain ``4s + c``), chains 32 to 34 are the top's
``clk`` chains and chain 35 the top's ``hclk`` chain. No chain mixes clock
domains. The chains are built from the scan flops' inverting outputs, and
their lengths and inversions are given in the verification document (section
*Scan shift*).

In shift mode ``test_mode`` and ``scan_en`` are high, both clocks run at
10 ns, and every port has 4 ns on each side. Chain 35 shifts on ``hclk`` and
every other chain on ``clk``. The resets take no part in the shift, because every flop
resets synchronously through its data input, which ``scan_en`` deselects. In
functional mode ``test_mode`` and ``scan_en`` must be held low. ``scan_en``
also enables every clock gate.

Estimates
---------

The SRAMs have a typical view only. The figures below rest on it and are
estimates:

- every timing path that starts or ends at an SRAM, in the slice's sign-off
  run and the flat run, which carry a 10% derate on the SRAMs
- the SRAMs' power, counted at 4 mW (256 x 64) and 6 mW (256 x 128), 28 mW a
  slice, and so the slice's current and every IR figure above

Known weaknesses and open items
-------------------------------

- The fast grade's top FT9 meets hold at FF by 6.2 ps on the memory master's
  read data (``m_axi_rdata[106]``), and setup at SS by 22.1 ps
  (``m_axi_rdata[97]``), in its sign-off slack run. Those inputs and the
  pass-through entry still carry hold buffers ahead of their registers
  (2,806 at the entry, about five a bit); the top's ECO takes off only those
  that setup needs and that both modes' hold can spare.
- The fast grade repeats the runs across the slice row with inverters, the
  1.06 GHz grade with buffers (bus plan, section *Fast grade*). A run's
  polarity is restored at each tap and at its end, and the equivalence check
  of sign-off covers it.
- The top's clock reaches its registers at 666 ps at SS on average in FT9
  (the trunk to the taps about 390 ps of it). The trunk was not redesigned
  (run record, *Buffers and clock of the top*, section *The trunk of FT9*).
- The top's IR drop is measured with each slice's current drawn at its M5
  pin midpoints. In T22 the worst drop lies at ``u_slice4``'s centre on VDD
  and at ``u_slice3``'s on VSS, in the 0.6 um M6 straps along that line. In
  FT9 it lies at ``u_slice3``'s centre on VSS, and on VDD at a clock buffer in
  the south of the east strip. The VDD drops of 1.75% in T22 and 2.00% in FT9
  leave 0.95% and 0.70% of the supply under the top's share. More centre-line
  straps were not tried, because the three runs that changed M8 missed setup
  by 35 ps more at global routing.
- ``up_taken`` reaches slice 3 at 513.1 ps in the flat run on T22 and S17,
  23.1 ps after the 1.06 GHz grade's slice budget of 490 ps, and every other
  slice within it. The path runs from the slice's own ``u_up_port.hold``
  register through ``up_valid`` and the up-chain stage and back, and its flat
  slack is 119.4 ps. In FT9 the latest arrival is 510.8 ps at slice 1, inside
  the fast grade's budget of 560 ps. No second rebudget was made (port budget
  document, section *After the rebudget*).
- Of the survivors of the sign-off mutant check, mutants 0, 92 and 96 of the
  default draws and 110 of the top's seed-7 draw are proved equal to the RTL at
  a scope of the design, and 94 is caught by the slice testbench
  (verification document, section *Not caught*). Mutants 100 and 108 are
  proved at their lane under an assumption on the rest of the slice whose own
  proof ended undecided. Mutants 91 and 101 change the order of the gather's
  reads, which the interface document leaves free, and no weaker property was
  proved for them. Mutant 31 (the gather's depth select) changes the ports
  only in a four-state simulator, and the sign-off check runs the bench in
  Verilator, which like every two-state run reads the mutant as the design.
- The router's crosstalk repairs are off on the nets into and over the
  slices, and coupling on the long buses and the unshielded clock spine was
  not analysed.
- The bench samples every output on the falling edge of its clock, which
  assumes that the unit's outputs come from registers.
