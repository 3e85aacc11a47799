Integration
===========

``qcu_top`` is delivered to the shader cluster as one hardened block with the
hub and the four slices inside it. The cluster connects it to its rasterizer,
its blender, its four shader cores, the APB control bus, the clock spine and
the test ports. The port list and the protocol rules are in the Interface
chapter. This chapter gives what the cluster needs beyond them.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - layout of the top with the hub and slices merged in
   * - LEF
     - abstract with the outline, pins and routing blockages
   * - Liberty
     - timing model at SS (0.63 V, 100 C) for setup and at FF for hold
   * - netlist
     - Verilog of all levels after scan stitching and layout
   * - SPEF
     - extracted parasitics of all levels, one file for each corner
   * - SDC
     - constraints of the top for ``func`` and ``shift``

The Liberty views are written from an SDC without the port driver and with one
corner loaded at a time, because the timing model otherwise adds the driver's
25 ps to every arc or mixes the corners. The SRAM macros are the kit's
``fakeram`` and ``fakeregfile`` abstracts. Their cells in the GDS hold no
layout, and any timing figure that passes through them rests on a typical
model with a 10% derate, so it is an estimate. A set of views counts as signed
off only when every level has passed sign-off on the same databases, and the
run records say which runs have done so.

Clocks
------

``clk`` enters at the southwest corner of the die, where the cluster's clock
spine ends. From that pin the unit's tree reaches all flop and macro
clock pins within 600 ps, including the port driver, with at most 100 ps of
skew. The Liberty view carries that latency, and the cluster balances its
spine against it. ``apb_pclk`` (100 MHz) enters on the west edge and is
asynchronous to ``clk``. In ``shift`` mode both clocks run at 200 MHz.

Resets
------

``rst_n`` may be asserted only together with the reset of the cluster's four
shader cores and of the rasterizer and blender interfaces. A reset of the
unit alone would leave warps and credits in the cores that the unit can no
longer match. ``apb_presetn`` may be asserted alone at any time, and the core
domain keeps running through it. Both pins may be asserted asynchronously. The
minimum lengths and the latency from each pin to each port are given in the
Interface chapter (section Resets), and the cluster must hold each reset at
least that long.

Port placement
--------------

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - position
   * - ``clk``
     - west
     - at the southwest corner
   * - ``rst_n``, ``rast_``, ``apb_``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
     - west
     - in the spine band
   * - ``blend_``
     - east
     - in the spine band
   * - ``disp0_``, ``ret0_``, ``disp1_``, ``ret1_``
     - north
     - above slice 0 and slice 1
   * - ``disp2_``, ``ret2_``, ``disp3_``, ``ret3_``
     - south
     - below slice 2 and slice 3

Above or below each slice the dispatch pins take the west half of the slice's
width and the return pins the east half. The die is a 344.00 x 214.94 um
rectangle, and the floorplan is described in the Physical design chapter.

Boundary budgets
----------------

A budget is the part of the cycle that belongs to the cluster's side of the
pin. An input budget is the latest time after the clock edge at which the
input may arrive, and an output budget is the time that the cluster needs
from the pin to its capturing register. Both are counted from the mean clock
arrival at the unit's port registers.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
   * - ``rast_``
     - 500 ps
     - 500 ps
   * - ``blend_``
     - 450 ps
     - 450 ps
   * - ``dispN_``, ``retN_``
     - 400 ps
     - 400 ps
   * - ``apb_``
     - 4 ns, against ``apb_pclk``
     - 4 ns, against ``apb_pclk``
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 20% of the period
     - 20% of the period

All minimum input and output delays are 0 ns. Each input is assumed to be
driven by a ``BUFx2_ASAP7_75t_R``, and each output drives 4 fF.

Power
-----

The unit takes power only from the cluster's bump array through M9, with
VDD and VSS bumps alternating on a 25 um grid. The unit's grid and its static
IR analysis assume that bump grid over the whole die. The 3% drop limit per
rail is counted from the bumps, so any drop in the bump array and the package
is the cluster's. The unit's power at each corner comes from its sign-off
runs.

Scan
----

The unit has 49 scan chains, each with a pair of top-level ports. Their
assignment to ``scan_in`` and ``scan_out`` bits is given in the Interface
chapter (section Top-level ports). The chain on bit 8 is clocked by
``apb_pclk`` and the others by ``clk``. In ``shift`` mode ``scan_en`` and
``test_mode`` are 1, and both clocks shift at 200 MHz. The scan flops have
inverted outputs, so a bit that passes an odd number of flops comes out
inverted. The chain lengths follow from the stitched netlist.

Rules for the cluster
---------------------

The cluster must keep these rules. The unit detects some breaches and reports
them in the ``ERROR`` register, but it cannot recover the quads involved.

- After every reset, the rasterizer sends a primitive record for a tag before
  the first quad that uses it.
- Each shader core starts from reset with ``CORE_CREDITS`` (4) free
  descriptor buffers and pulses ``dispN_credit`` once for each buffer that it
  frees, never more.
- A core returns both beats of every warp, beat 0 first, whatever the warp's
  lane count.
- A warp's two beats are sent back to back or separated by idle cycles, but
  never with a beat of another warp between them.
- The age limit in ``CONTROL`` is written only while no quads are in the unit.

Two further figures decide whether the unit keeps its full rate of one quad a
cycle. Both are estimates from the stage counts of the design.

A slice issues at most one warp every four cycles, so its core's four
descriptor buffers cover 16 cycles. The core keeps the full issue rate if it
frees each buffer within about 12 cycles of receiving it, since the credit
loop takes the other four.

The reorder buffer holds 128 quads, so the time from a quad's slot assignment
to its retire must stay under 128 cycles. The unit's stages take about 20
cycles of that, and a quad may wait up to the age limit (32 cycles after
reset) in its window. A core that returns beat 1 of each warp within about
75 cycles of receiving its descriptor therefore keeps the full rate. A slower
core lowers the rate but not the function.
