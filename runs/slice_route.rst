Slice clock tree and routing
============================

Placement (run S1) reached WNS -33.3 ps after detailed placement, inside the
5% aim of -47 ps. The worst paths ran from the ``rst`` port into the gather
and voxel update, and through the projection's reciprocal stage. The ``rst``
port then got an input register in the slice.

The clock tree is built from SLVT buffers (BUFx12 at the root and trunks) with
a 25 ps skew bound, and wire estimates on M4 and M5. The six SRAM clock pins
are taken off the net before the tree and each is then hung on a copy of the
nearest leaf buffer, so that the SRAMs are not clocked on a separate macro
tree. Latency came out at 251 to 271 ps with 19.7 ps of skew.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - After tree, setup / hold
     - Global route, setup / hold
     - Hold buffers
     - Router violations
   * - S2
     - first tree
     - +19.0 / +15.0
     - +14.4 / +15.0
     - 2,850
     - 0
   * - S3
     - one-row gap between SRAMs, hold margin 25 ps
     - +8.8 / +22.4
     - +5.6 / +25.0
     - 5,632
     - 0
   * - S4
     - hold margin back to 15 ps
     - +8.8 / +14.8
     - +25.9 / +14.9
     - 3,048
     - 0
   * - S5
     - port nets held
     - +0.6 / +15.0
     - +7.7 / +15.0
     - 3,044
     - 5
   * - S6
     - 1.08 um between SRAMs, port buffers restored
     - +25.8 / +14.8
     - +12.5 / +15.0
     - 3,056
     - 0

The first sign-off run on S2 failed routing with four M4 spacing markers where
stacked SRAMs touch (``Metal_Spacing/M4: 4``, for example at 17.248, 85.416
um). Each SRAM's lowest pin lies 0.048 um from the obstruction of the one below
it, and M4 needs 0.072 um. A one-row gap passed once but trapped wires in S5,
where the router left five markers in it, so the SRAMs now stand 1.08 um
apart. Raising the hold margin to 25 ps nearly doubled the hold buffers for no
gain at sign-off and was reverted. Timing-driven placement had replaced the
buffer of the ``up_taken`` port with an inverter, which failed the electrical
check's port-buffer item, so a buffer is put back after the tree and held.
