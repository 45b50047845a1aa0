Releases
========

Release 1.2
-----------

The design of Release 1.2 is commit 1259f1b. A clean clone of it, with an
empty ``build/`` and an empty HOME, ran ``make signoff SIGNOFF_ARGS=--release
THREADS=8`` from 08:24 UTC on 24 December 2026. Both grades' layouts were
built side by side first (S17 and T22, FS9 and FT9), then each grade's whole
sign-off runs one at a time, and its own checks.

Three earlier starts of the same target were stopped, and their layouts were
thrown away with their ``build/``: the first (commit 95ef4b9) because its fast
top FT6 stopped at the tree gate, the second (d5938de) because FT8, which it
rebuilt, had failed sign-off's port skew in a run of its own, and the third
(d1f3a9b) because its sign-off runs were refused: ``--record`` with
``--release`` gives ``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``. The tops' figures were then recorded
in sign-off runs of their own on the same layouts (commit 1259f1b), and the
clean run was started again.

The 1.06 GHz grade passed all 13 steps:

.. code-block:: text

   SIGNOFF PASS fsc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fsc_top: 31 passed; not applicable: frozen, antenna, rebuilt
   LATENCY PASS (ingress_latency 4); XCHECK PASS; scan: 4 passed, 0 failed; scan: 36 passed, 0 failed
   utilization: 53.9% (cells, taps and macros over the core)
   slvt: slice 8.9%, top 22.9%, overall 11.1% (within 28%); SLVT PASS
   mode func corner SS: setup wns 13.4, worst pt_in_data[367] -> u_pt_west.out_data[367]$_DFF_P_/D
   mode func corner FF: hold wns 9.8; mode shift corner FF: hold wns 9.8
   top SS clk: port registers 623.7 to 670.5 over 1491, worst -36.7 from the mean, limit 47.2: PASS
   top FF clk: port registers 448.7 to 492.0 over 1491, worst -27.7 from the mean, limit 47.2: PASS
   11 passed, 0 failed (and both layout steps passed)

Both record checks passed (18 and 20 figures within 2% of
``runs/signoff.csv``). The fast grade passed all 13 steps as well, and the run ended at 11:58 UTC:

.. code-block:: text

   SIGNOFF PASS fsc_slice_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fsc_top_fast: 31 passed; not applicable: frozen, antenna, rebuilt
   LATENCY PASS (ingress_latency 4); XCHECK PASS; scan: 4 passed, 0 failed; scan: 36 passed, 0 failed
   slvt: slice 7.4%, top 22.1%, overall 9.6% (within 28%)
   mode func corner SS: setup wns 13.0; mode func corner FF: hold wns 5.7; mode shift corner FF: hold wns 5.7
   top SS clk: port registers 635.9 to 689.2 over 1491, worst -30.1 from the mean, limit 44.7: PASS
   11 passed, 0 failed (and both layout steps passed)

Release 1.2 is declared on this run. ``signoff/pending`` is empty. The
layouts' checksums:

.. code-block:: text

   9a330ca7abbf6c18b504af5d6fd11027f70f688da8df8acf8215408d7b4d7a13  build/slice/out/final.def
   2b111ba5c54b3b35ae83a307f61913ea6e2cdb3c4c1cff5edd512fa0bead6edc  build/top/out/final.def
   794acf39716aa731dc2df0e53a89a0de913f6e5a5e88091046c7300a62ccb42a  build/top/out/final.v
   359dd2beb3abbb4997dbcef0d6b4f56b8060f9c7d9fdd5bb1649757fc09f2c7d  build/fast/slice/out/final.def
   6b94a9e56f978a273070234899c18b22bc9cdb96c469d1c63f20d44660c0c353  build/fast/top/out/final.def
   0f562118980f648006ed45f472b9621a5a616658bf37ee674b8f1831969db285  build/fast/top/out/final.v

The fast top's DEF and netlist equal those of the step-by-step build FT9, on
which three further DRC draws (seeds 11 to 13, DRC alone) passed with no
violation outside the stock rules; their windows were not counted into a
union. The 1.06 GHz top T22 got no further draws.

Hand-off tables
~~~~~~~~~~~~~~~

The bus plan's and integration notes' tables of the 1.06 GHz grade had been
written from T22 and S17, and the fast grade's bus tables were still those of
FT4, with BUFx16f repeaters where FT9 has INVx13 inverters. The fast grade had
no clock latency, pin or power table. No header named the commit of the
checkout that wrote the tables. The bus tables quoted only the flat run's own
stamp, ``1259f1b-dirty`` for T22 and ``e454b28-dirty`` for FT4.

Both table scripts now read their inputs first and then refuse a checkout with
changed or untracked files, before they write anything. Every table's header
names the commit that wrote it. ``make handoff-tables-fault`` refuses its two broken inputs by
their messages as before, then writes a clean clone's tables from complete
inputs and adds an untracked file to the clone. Run on commit c32a0c1, it gave:

.. code-block:: text

   bus_tables: FAIL dirty tree at commit c32a0c1: 0 changed and 1 untracked (notes.txt); tables are written from a committed tree only
   integration_tables: FAIL dirty tree at commit c32a0c1: 0 changed and 1 untracked (notes.txt); tables are written from a committed tree only
   handoff-tables-fault: both broken inputs and the dirty tree were refused

With the scripts as they were before c32a0c1, the same target failed with
``handoff-tables-fault: the dirty clone wrote the bus tables``. CI now runs
the target.

In a clean clone of c32a0c1, with ``build`` linked to the release build,
``make bus-tables integration-tables RUN=T22 SLICE_RUN=S17`` stopped at its
second script, because the first had just rewritten three tables:

.. code-block:: text

   integration_tables: FAIL dirty tree at commit c32a0c1: 3 changed and 0 untracked (doc/generated/bus_paths.rst, doc/generated/bus_repeaters.rst, doc/generated/bus_routing.rst); tables are written from a committed tree only

The check now leaves out a file named as one of the six tables whose first
line is a table script's stamp (commit cd60114), and every other change still
refuses. A clean clone of cd60114 then ran
``make bus-tables integration-tables RUN=T22 SLICE_RUN=S17`` and
``make bus-tables integration-tables GRADE=fast RUN=FT9 SLICE_RUN=FS9``.
Both read the flat runs that the release run left, whose copies of the tops'
DEF equal the released layouts. The flat timing and port skew were not run
again. The 1.06 GHz grade's tables kept every figure and changed in their
headers alone. The fast grade's changed as follows, in picoseconds.

.. list-table::
   :header-rows: 1

   * - Figure
     - FT4 on FS9
     - FT9 on FS9
   * - Repeaters and taps in the census
     - 6,300 and 1,380
     - 6,301 and 1,595
   * - Repeaters of the pass-through's forward runs
     - 4,224 BUFx16f
     - 4,224 INVx13
   * - Least setup slack over the buses (pass-through entry)
     - 3.5
     - 33.4
   * - Least hold slack over the buses
     - 14.0
     - 12.6
   * - Stage-2 enable, setup slack
     - 137.5
     - 136.9
   * - Worst setup slack of the run, functional mode at SS
     - 1.7
     - 13.0
   * - Worst hold slack of the run at FF
     - 9.2
     - 5.7
   * - Clock latency, pin and power tables
     - not written
     - written

The flat runs of the release build carry the stamp ``commit 1259f1b-dirty``
for both grades, from ``git describe --dirty`` in the release run's checkout,
and the bus tables quote it after their own commit. What was uncommitted in
that checkout when the flat timing ran was not found out. That checkout is
clean now.

Release 1.1
-----------

Release 1.1 is commit 745e6e9. It differs from Release 1.0 in the flat timing
script and in the top's two SDC files, which take the port reference from the
flat script's ``fsc_port_reference`` where a flat session defines it (flat run
record, section *T15 and S9, with the top's own port reference*). Outside a
flat session the SDC files behave as before.

A clean clone of that commit, with an empty ``build/`` and an empty HOME, ran
``make signoff SIGNOFF_ARGS=--release THREADS=8`` on 23 December 2026, from
15:22 to 16:16 UTC (53 min 28 s). It rebuilt both levels from the RTL to GDS,
the top's ECO stage included. The slice's and the top's ``final.def`` and the
top's ``final.v`` have the checksums of runs S9 and T15, so the SDC change
moved no cell or wire. Both whole sign-off runs passed under the release
bars, and all 13 steps of the command passed:

.. code-block:: text

   SIGNOFF PASS fsc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fsc_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   mode func corner SS: setup wns 7.7, worst pt_in_data[194] -> u_pt_west.out_data[194]$_DFF_P_/D
   mode func corner FF: hold wns 9.5, worst ahb_hwdata[28] -> u_register_file.list_base[24]$_DFFE_PP_/D
   mode shift corner FF: hold wns 9.5
   top FF clk: port registers 509.3 to 546.2 over 1492, worst +35.4 from the mean at u_pt_east.out_data[1]$_DFF_P_/CLK (pt_out_data[1]), limit 47.2: PASS
   SLVT PASS
   13 passed, 0 failed

The slice's figures equal those of Release 1.0 (setup +12.8 ps, hold
+11.8 ps, 23,425 cells, 54.858 mW), as do the top's (setup +7.7 ps, hold
+9.5 ps, 21,581 cells, 465.26 mW). The mutant checks' survivors were the same
as in Release 1.0: 0, 100 and 108 in the slice, 31, 92 and 96 in the top.
``signoff/pending`` is empty. This run is the one that the closure criterion
asks for: SIGNOFF PASS at both levels and every own check passing, from one
``make signoff`` in a clean checkout.

``make views VIEWS_SLICE_RUN=S9 VIEWS_TOP_RUN=T15`` and ``make views-check``
then ran in the same clone (2 minutes). The manifest names commit 745e6e9, and
the check printed ``GDS PASS`` and ``VIEWS PASS`` for both levels and exited
0. The views' SDC copies hold the port reference change.

Rebuild on a replaced machine
-----------------------------

The machine was replaced after Release 1.1, and ``build/`` started empty.
``make signoff THREADS=8`` of commit 837ec1b, which holds the design of
Release 1.1 and later documents only, ran there from 17:08 to 18:08 UTC on
23 December 2026. It rebuilt both levels from the RTL, passed all 13 steps
and gave the figures of Release 1.1 again:

.. code-block:: text

   SIGNOFF PASS fsc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fsc_top: 31 passed; not applicable: frozen, antenna, rebuilt
   mode func corner SS: setup wns 7.7, worst pt_in_data[194] -> u_pt_west.out_data[194]$_DFF_P_/D
   mode func corner FF: hold wns 9.5, worst ahb_hwdata[28] -> u_register_file.list_base[24]$_DFFE_PP_/D
   mode shift corner FF: hold wns 9.5
   13 passed, 0 failed

The lock check ran here and passed, which is why each level counts one check
more than in the release clone. The top's 18 figures in ``runs/signoff.csv``
came out equal to their recorded digits, and the slice's equal those of run S9
in the slice's sign-off record. The earlier layouts did not survive the replacement, so no
checksum comparison was possible. The checksums of this build are kept for the
next one:

.. code-block:: text

   bf0ad8495662a05d9503a16d73ef7f6fb94d315b34ccfcafe4f66bd30df1d758  build/slice/out/final.def
   a78bbb757d5a189c06ccdfd0bdd44f322d193854dcc74ce70ac273b048a88aab  build/top/out/final.def
   a144c662228986b5f1444852f6b49c93d5589b72108d33bce0134d8189d90da0  build/top/out/final.v

Release 1.0
-----------

Release 1.0 is commit d752f37. A clean clone of that commit, with an empty
``build/``, ran ``make signoff SIGNOFF_ARGS=--release THREADS=8`` on
23 December 2026. Every level was built again from the RTL to GDS, the top's
ECO stage included, and each level's whole sign-off run applied the release
bars, under which an open item fails, in its own output folder
(``build/signoff/fsc_slice`` and ``build/signoff/fsc_top``). The project's
own checks followed in the same command.

The rebuilt layouts equal those of runs S9 and T15 byte for byte: the slice's
and the top's ``final.def`` and the top's ``final.v`` have the same checksums
as the layouts of those runs. The figures of the README and the documents
therefore hold for the release.

Slice
~~~~~

.. code-block:: text

   signoff 1.6d: fsc_slice (block, asap7); logs in build/signoff/fsc_slice
   PASS  slack        36 of 36 items passed, 75 s
   PASS  drc          3 of 3 items passed, 289 s
           note: the deck ran on 47 of the die's 231 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 422 s
   PASS  ir           2 of 2 items passed, 495 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=23425 die_area_um2=20019 ... power_mw=54.858 period_ns=0.943 setup_slack_ns=0.01277 hold_slack_ns=0.011755 ...
   SIGNOFF PASS fsc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in the clone, which has no locked limits
beside it to compare with; the limits that the clone reads are the committed
copies in ``signoff/``.

Top
~~~

.. code-block:: text

   signoff 1.6d: fsc_top (block, asap7); logs in build/signoff/fsc_top
   PASS  equiv        6 of 6 items passed, 58 s
   PASS  coverage     3 of 3 items passed, 65 s
   PASS  slack        36 of 36 items passed, 113 s
   PASS  ir           2 of 2 items passed, 463 s
   PASS  lvs          7 of 7 items passed, 492 s
   PASS  mutants      2 of 2 items passed, 926 s
   PASS  drc          3 of 3 items passed, 1223 s
           note: the deck ran on 412 of the die's 2058 windows; --seed draws others
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=21581 ... power_mw=465.26 period_ns=0.943 setup_slack_ns=0.007691 hold_slack_ns=0.009474 ...
   SIGNOFF PASS fsc_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt

Own checks
~~~~~~~~~~

The same command then ran the project's own checks. Of its 13 steps, 12
passed: the layouts, both sign-off runs, the latency probe, the four-state
check, scan shift of the slice and of the top, utilization, the floorplan
check, the SLVT share and flat timing. ``port-skew`` failed, and
``flat-timing`` had passed on estimated wires:

.. code-block:: text

   port-skew: no sign-off parasitics of the top's routed layout build/top/out/final.def at SS
   failed steps: port-skew
   12 passed, 1 failed

Both took the sign-off parasitics as current only if they were newer than the
layout's DEF. The SLVT step reaches the top's utilization through the ECO
target, which ran the ECO again and copied the same ``final.def`` over the one
that sign-off had read, so the DEF became newer than the parasitics. Flat
timing then estimated the top's wires and printed a setup slack of -104.6 ps,
which it did not count as a failure. Commit ccb4783 and dd1c400 correct this:
a file is current when the sign-off report holds its checksum, flat timing
fails on a negative slack, and the top's outputs are copied only when their
content changes. Both checks were run again on the release build at dd1c400
(``make flat-timing port-skew``, 48 s):

.. code-block:: text

   top FF clk: port registers 509.3 to 546.2 over 1492, worst +35.4 from the mean at u_pt_east.out_data[1]$_DFF_P_/CLK (pt_out_data[1]), limit 47.2: PASS
   mode func corner SS: setup wns 15.4, hold wns 26.0
   mode func corner FF: setup wns 221.2, hold wns 3.7
   mode shift corner FF: setup wns 808.8, hold wns -2.0 tns -2.0, worst rst_n -> u_clk_reset_sync.u_sync.meta$_DFF_P_/D
   flat-timing: negative slack

Port skew passes at both levels. Flat timing fails by 2.0 ps of hold in shift
mode at FF, from ``rst_n`` into its synchronizer, where the top's own sign-off
run keeps at least +9.5 ps. The same figure stands in the flat run of T15 in
the working build, where it was not noticed before the check failed on it.
The 11.5 ps between the two analyses come from the input's reference. The
flat session sources the top's shift SDC with the slices' registers loaded,
so the mean clock arrival that the port delays count from is taken over the
top's 6,270 registers and the slices' 55,320 together. At FF the slices' means
lie between 483.9 and 506.5 ps and the top's at 510.8 ps, which puts the flat
reference about 13 ps earlier than the top's own, and an input launched that
much earlier needs as much more hold. The port budgets count from the top's
own registers, as the top's sign-off run does, so the flat check is the more
pessimistic of the two here. It was not changed in this session, and the
miss stays listed.

Hand-off views
~~~~~~~~~~~~~~

``make views VIEWS_SLICE_RUN=S9 VIEWS_TOP_RUN=T15`` then wrote both levels'
views from the release build, and ``make views-check`` read them back and
passed (``GDS PASS`` and ``VIEWS PASS`` for both levels, exit 0). The
manifest names commit dd1c400, the checkout that wrote the views. The views
themselves are not committed.
