Top placement
=============

The top was synthesized with the partitions as black boxes, floorplanned and
placed with ``make top-place top-report top-image top-sources top-early`` at
``TOP_CORES=4``. The partitions enter as stand-in views that
``flow/qcu_top/partition_stubs.py`` writes from the partition outlines and pin
plans, with arcs that assume 250 ps of clock insertion inside a partition. All
timing below therefore rests on estimated partition views and ideal clocks.

A first run on the partitions' first outlines (slice 140 x 76.14 um, hub
56.16 x 55 um) gave a 300 x 227.28 um die, 1.32:1. With the reshaped
partitions the die is 329.20 x 205.76 um, 1.600:1.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 329.20 x 205.76 um
   * - partitions (lower left, um)
     - u_slice2 R0 (3.89, 5.94), u_slice3 R0 (170.21, 5.94), u_slice0 MX
       (3.89, 130.14), u_slice1 MX (170.21, 130.14), u_hub R0 (3.89, 79.68)
   * - channel between the slices of a row
     - 11.72 um
   * - reorder buffer row
     - x 171.07 to 229.07 um, y 86.16 to 119.76 um
   * - cells after synthesis
     - 15,700 including ten macro instances (estimate 13,000)
   * - cells after placement
     - 20,136 without macros and taps, of which about 4,300 are port buffers
   * - cell area
     - 3,207.1 um2, 0% SLVT
   * - setup WNS and TNS at SS
     - 0 and 0, worst slack +66.1 ps

After the output stage was changed so that ``blend_ready`` no longer reaches
the reorder buffer read (``714fc3d``), the top synthesized to 16,898 cells and
placed with 21,219 cells (3,497.0 um2) and a worst slack of +145.6 ps. The
previous worst path, ``blend_ready`` to ``u_rob.read_address[4]`` at
+66.1 ps, no longer exists. That run was made by ``make top-report`` in a
clean clone after the CI run below.

The early sign-off run on the placed database ended ``SIGNOFF PARTIAL`` with
lock, placement, exceptions, constrained and sdc passing (23,290 timed
endpoints, 10 exceptions). Hold, the clock tree, routing and IR drop were not
run at the top.

.. image:: qcu_top_place.png

CI on a clean clone
-------------------

``.ci/run`` on a fresh clone of ``714fc3d`` with an empty build folder took
26 minutes and ended ``9 passed, 0 failed``: lock, the model's self-test, the
slice through placement with its floorplan check, ``signoff --early`` on all
three levels, and lock, design, bench and mutants at each level.

A second clean run on ``ca0700c``, with the four-state and scan shift
simulations added, took 20 minutes and ended ``11 passed, 0 failed``.
