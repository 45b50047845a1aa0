Slice synthesis and the lane count
==================================

The first synthesis of the full slice at SS, with two lanes, gave 23,592 cells
(6,914 registers) and 9,350 um2 including 5,618 um2 of SRAM macros. SLVT was
7.8% of the cells, LVT 17.1% and RVT 75.1%.

``LANES`` was to be set to the count that brings the slice nearest 24,000
cells. A synthesis of the slice with its hierarchy kept (26,457 cells, an
earlier RTL) split the lane's share as about 4,700 cells of projection
pipeline, 1,900 of stepper, 950 of request FIFO and 1,140 of voxel update,
about 8,700 a lane. The projection pipeline alone synthesized to 5,175 cells.
A third lane would therefore bring the slice to about 32,000 cells, against
23,592 with two, so ``LANES`` stays at 2. The three-lane variant was not
synthesized, because its voxel-bank arbitration is specified but not built;
the 32,000 is the sum above, not a measurement.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells
     - Distance from 24,000
   * - 2
     - 23,592 (measured)
     - 408
   * - 3
     - about 32,300 (estimated from the per-lane split)
     - about 8,300

Later RTL changes (the reset input register and rebalanced stepper) gave
23,407 cells in the sign-off run S7.
