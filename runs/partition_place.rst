Partition placement
===================

Both partitions were taken through synthesis, scan swap, floorplan, power
grid, global and detailed placement with ``make slice-report slice-check`` and
``make hub-report hub-check`` at ``NUM_CORES=4``.

First outlines
--------------

The outlines were first sized by the review finding DR-10 with the slice held
at the plan's 140 um width. The slice then needed 76.14 um of height instead
of 56 um, and the top would have become about 300 x 227 um, 1.32:1 instead of
the required 1.6:1. Timing was met in both partitions.

Reshaped outlines
-----------------

The slice and hub were reshaped so that the top keeps 1.6:1 with the same
core areas (the Physical design chapter derives the sizes). The hub's first
attempt at 44.28 um failed in the macro placer::

    [ERROR MPL-0006] Found macro that does not fit in the core.
    Height  |             44.00 |    42.12

because the primitive table's 1 um halo was not counted, so the hub became
46.44 um tall. The reshaped slice then failed the project's floorplan check::

    check: MISS supply: the VDD grid fails check_power_grid
    [WARNING PSM-0038] Unconnected shape on net VDD at (55.620um, 20.241um) - (57.564um, 20.259um), layer: M1.

Rows 1.94 um wide were left inside the 4 um pin channels between paired
scoreboard banks, and at the new width no M5 strap fell on them. The row
keep-out beside macros was raised from 1 um to 2 um, which removes the rows in
the channels. The channels carry only the banks' pin wiring, so no placement
area of use was lost. Both partitions then passed the check.

.. list-table::
   :header-rows: 1

   * - figure
     - slice before
     - slice after
     - hub before
     - hub after
   * - outline (um)
     - 140.00 x 76.14
     - 154.60 x 69.66
     - 56.16 x 55.00
     - 66.26 x 46.44
   * - utilization
     - 49.5%
     - 48.8%
     - 53.8%
     - 53.8%
   * - worst setup slack (ps)
     - +94.6
     - +80.6
     - +189.7
     - +257.2
   * - cells placed
     - 23,558
     - 23,477
     - 4,355
     - 4,348

The worst slice paths at placement run from the write-back set select
``u_write_back.out_set`` (fanout over 1,000 through six buffers) into
``out_quad``, and from the 64-bit in-flight vector of dispatch into the window
load enables. Both meet timing and were left as they are. Clock tree,
routing and hold were not run on these outlines. A trial clock tree on the
first slice outline needed about 3,100 hold cells, most of them for the
-65 ps hold margin on the partition inputs, and ended at -50 ps setup and
-20 ps hold with 205 ps of skew to the clock-gate pins. That trial is not a
record of the current design.

.. image:: qcu_slice_place.png

.. image:: qcu_hub_place.png
