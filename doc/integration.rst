Integration
===========

``qcu_top`` is delivered to the shader cluster as one hardened block with the
hub and the four slices inside it. The cluster connects it to its rasterizer,
its blender, its four shader cores, the APB control bus, the clock spine, the
bump array and the test ports. The port list and the protocol rules are in
the Interface chapter. This chapter gives what the cluster needs beyond them.

Two sets of runs stand behind the figures below. The set of record (slice
and hub e2eeco, top e2eecoeco2eco3, commit ``d026c1c``) passed sign-off at
every level, but its outlines lie over the specification's die-area goals.
The design has since been built again on outlines at the specification's
utilization (slice and hub r9-eco, top r9-eco3), and every level passed
sign-off again. The figures below are those of the new outline unless a
column names the set of record.

.. list-table::
   :header-rows: 1

   * - level
     - set of record, signed off
     - new outline
     - state of the new outline
   * - ``qcu_top``
     - 344.00 x 214.94 um (73,939.4 um2, over the 69,700 um2 goal)
     - 319.38 x 205.76 um (65,715 um2, run r9-eco3)
     - signed off, 1.552:1 against the specification's 1.6:1
   * - ``qcu_slice``
     - 162.00 x 69.66 um
     - 149.69 x 69.66 um (r9-eco)
     - signed off
   * - ``qcu_hub``
     - 62.21 x 55.62 um
     - 67.77 x 46.44 um (r9-eco)
     - as the slice

Both sets implement the closed design. The late change of the
Specification (section Late change), which keeps the helper lanes of
sample-rate quads, is delivered as slice run r9-late, a change of metal and
vias only on slice r9-eco inside the closed top r9-eco3.

Pins
----

Every pin lies on the die edge. Pins on the west and east edges are on M4,
those on the north and south edges on M5. The spine band runs from 0.5 um
above the south slices to 0.5 um below the north slices, and positions in it
are fractions of its height counted from the south. Within a group the pins
are spread evenly, at least two routing tracks apart, in the order given,
each bus in bit order from bit 0.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - position
     - order, from the south or west end
   * - ``clk``
     - west
     - centred 2.988 um above the south-west corner
     -
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``, ``rst_n``
     - west
     - 0.02 to 0.30 of the spine band
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``, ``rst_n``
   * - ``apb_``
     - west
     - 0.34 to 0.66 of the spine band
     - by name: ``apb_paddr``, ``apb_pclk``, ``apb_penable``,
       ``apb_prdata``, ``apb_pready``, ``apb_presetn``, ``apb_psel``,
       ``apb_pslverr``, ``apb_pwdata``, ``apb_pwrite``
   * - ``rast_``
     - west
     - 0.70 to 0.98 of the spine band, level with the hub's own ``rast_`` pins
     - ``rast_valid``, ``rast_ready``, ``rast_kind``, ``rast_data``
   * - ``blend_``
     - east
     - 0.05 to 0.95 of the spine band
     - ``blend_valid``, ``blend_ready``, ``blend_data``
   * - ``disp0_``, ``ret0_``, ``disp1_``, ``ret1_``
     - north
     - over slice 0 (west half of the die) and slice 1 (east half)
     - as the slice's pins below
   * - ``disp2_``, ``ret2_``, ``disp3_``, ``ret3_``
     - south
     - under slice 2 (west half) and slice 3 (east half)
     - as the slice's pins below

Each ``dispN_`` and ``retN_`` pin stands on the die edge at the x of the
slice pin that it connects to, on the same M5 track, with the port buffer in
the 6 um margin between them. Across the slice's width, ``dispN_valid``,
``dispN_data`` and ``dispN_credit`` take 0.02 to 0.48 from its west end, and
``retN_valid``, ``retN_ready``, ``retN_warp``, ``retN_beat`` and
``retN_data`` take 0.52 to 0.98. The north slices are mirrored about the
horizontal axis, which keeps this order along both edges. The positions of
the new outline are in its LEF abstract in the hand-off folder.

Clock
-----

``clk`` is the core clock, 1.0 ns in ``func`` and 5.0 ns in ``shift``. It
enters at the south-west corner, where the cluster's clock spine ends. A trunk
of ``BUFx16f`` buffers runs north in the west margin and east along the
channel under the hub to a root at the die centre. From the root, four equal
branches reach the slices' clock pins, one branch the hub's, and one net the
top's own registers. ``apb_pclk`` (100 MHz) enters on the west edge among the
APB pins, is asynchronous to ``clk``, and reaches the top alone. In ``shift``
both clocks run at 5.0 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - set of record
     - top r9-eco3 with slice r9-late
   * - insertion at SS, ``clk`` pin to every flop and macro clock pin
     - at most 600 ps
     - 508.3 to 593.2 ps
     - 491.0 to 586.8 ps
   * - skew at SS
     - at most 100 ps
     - 84.9 ps
     - 95.8 ps
   * - insertion at FF
     -
     - 319.8 to 383.9 ps
     - 309.5 to 388.1 ps
   * - skew at FF
     - at most 100 ps
     - 64.1 ps
     - 78.6 ps

The figures come from flat timing through both levels (``make
clock-insertion``) with the partitions of the same set, and those of the set
of record hold in both modes. In both sets the latest sink is the write clock pin of
reorder buffer bank 4, 13.2 ps under the limit on the new outline. With the
closed slice r9-eco in place of r9-late the figures are the same to 0.1 ps.

The top's Liberty views present the insertion at each corner as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk`` and
``apb_pclk``, and every setup, hold and clock-to-output arc counts from the
pin with the tree propagated. The clock ports' driving cell is removed before
the views are written, so the cluster's timer adds its own spine driver. The
top's timer sees each partition through the partition's views, whose
insertion lay within 4 ps (slice) and 6 ps (hub) of flat timing in run
e2eeco.

Port budgets
------------

A budget is the part of the cycle that belongs to the cluster's side of the
pin. An input budget is the latest time after the clock edge at which the
input may arrive, and an output budget is the time that the cluster needs
from the pin to its capturing register. Both count from the mean clock
arrival at the unit's registers of the port's clock.

.. list-table:: ``func``
   :header-rows: 1

   * - ports
     - clock
     - input and output delay
   * - ``rast_``
     - ``clk``
     - 500 ps
   * - ``blend_``
     - ``clk``
     - 450 ps
   * - ``dispN_``, ``retN_``
     - ``clk``
     - 400 ps
   * - ``apb_`` but ``apb_pclk`` and ``apb_presetn``
     - ``apb_pclk``
     - 4000 ps
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` but bit 8
     - ``clk``
     - 200 ps (20% of the period)
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``apb_pclk``
     - 2000 ps (20% of the period)

In ``shift`` every port has 1000 ps, 20% of the 5.0 ns period, against
``clk`` or, for the APB ports and chain 8, against ``apb_pclk``. All minimum
input and output delays are 0 ps. Each input is timed as driven by a
``BUFx2_ASAP7_75t_R``, and each output drives 4 fF.

``rst_n`` and ``apb_presetn`` are asynchronous. Every path from them is held
to 1.0 ns by a maximum delay without clock latency and has no hold check, and
the crossings between ``apb_pclk`` and ``clk`` carry the same bound.

Power
-----

The unit takes power only from the cluster's bump array through M9. VDD and
VSS bumps alternate on a 25 um grid in both directions, so each rail has a
bump every 50 um, and each bump has a 16 um pad. The unit's grid and its IR
analysis assume that array over the whole die, aligned to it as below. The
top uses M8 and M9 for power alone.

.. list-table::
   :header-rows: 1

   * - item
     - plan
   * - M9 straps
     - vertical, 1.6 um wide, three VDD and VSS pairs to each 25 um bump
       column (8.333 um pitch), at 6.25 + 4.1665k um
   * - M8 straps
     - horizontal, 1.6 um wide, 6.25 um pitch of a VDD and VSS pair
   * - bump columns
     - x = 12.5 + 25i um from the die's west edge
   * - bump rows
     - the die centre midway between two rows, y = 15.38 + 25j um on a
       205.76 um tall die
   * - reorder buffer row
     - centred at a multiple of 25 um in x and at the die centre in y, so
       that it covers two bumps of each rail, which share its 7.5 mW

A pad on column x covers the M9 straps at x - 6.25, x - 2.08, x + 2.08 and
x + 6.25 um, two of each rail, whatever its own rail. The sign-off IR
sources are points on the two straps of the bump's rail under each pad. The
cluster must keep this alignment.

.. list-table::
   :header-rows: 1

   * - static IR drop, per rail
     - limit
     - measured
   * - whole unit
     - 3%
     -
   * - top, from the bumps to each partition's supply straps
     - 2.5%
     - 2.34% on the worse rail (r9-eco3)
   * - slice, from its straps to its cells
     - 0.5%
     - 0.38% (r9-eco)
   * - hub, from its straps to its cells
     - 0.5%
     - 0.22% (r9-eco)

The 3% is counted from the bumps, so any drop in the bump array and the
package is the cluster's. The top's IR analysis loads each partition with the
power of its own sign-off run. In the set of record the sign-off power was
44.7 mW a slice, 5.9 mW for the hub and 232.4 mW for the top.

Resets
------

The sequence and the limits are those of the Interface chapter (section
Resets). Each reset pin enters its own domain through a two-stage
synchronizer, which counts edges of its clock, so the clock must run while
the pin is asserted.

#. Assert ``rst_n`` together with the reset of the four shader cores, the
   rasterizer and the blender. The unit's core-domain logic enters reset at
   the 4th ``clk`` edge, and ``rast_ready``, ``blend_valid``,
   ``dispN_valid`` and ``retN_ready`` are 0 from the 5th.
#. Hold ``rst_n`` low for at least 6 ``clk`` cycles.
#. Release ``rst_n``. The logic leaves reset at the 4th ``clk`` edge and the
   ports may leave 0 from the 5th. An APB access to a core-domain register
   that starts within 4 ``apb_pclk`` cycles of that may complete with
   ``apb_pslverr`` = 1, and software repeats a write that failed there.

``apb_presetn`` may be asserted alone at any time for at least 3
``apb_pclk`` cycles. The APB domain is in reset from the 3rd ``apb_pclk``
edge after assertion, and the core domain keeps running through it. A reset
of the unit alone would leave warps and credits in the cores that the unit
can no longer match. In ``shift`` ``test_mode`` bypasses both synchronizers,
so the pins reach the registers directly.

Scan
----

The unit has 49 scan chains, each with a pair of top-level ports. In
``shift`` ``scan_en`` and ``test_mode`` are 1 and both clocks shift at
5.0 ns. The tester must change ``scan_en``, ``test_mode`` and ``scan_in``
only on the shift clock, so that each has a full shift period to reach its
loads, and sign-off times their paths over that period. The scan flop ``SDFH`` has only an inverted output, so a bit that
passes a chain of odd length comes out inverted.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - chains
     - clock
     - flops
   * - 7:0
     - the top's own core-domain registers
     - ``clk``
     - 933 on bit 0, 934 on bits 1 to 7 (top r9)
   * - 8
     - the top's APB-domain registers
     - ``apb_pclk``
     - 81 (top r9)
   * - 16:9
     - ``u_hub``
     - ``clk``
     - 194 in the hub's chain 0, 195 in chains 1 to 7 (hub r9-eco)
   * - 24 + 8N to 17 + 8N
     - ``u_sliceN``
     - ``clk``
     - 637 in each chain (slice r9-eco)

The set of record has the same lengths, 29,495 scan flops in all. The order
of every chain is in the scan chain list of each level in the hand-off folder.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - level and use
     - count in the unit
   * - ``fakeram_256x64``
     - hub, primitive table
     - 1
   * - ``fakeregfile_64x64``
     - slice, scoreboard
     - 24
   * - ``fakeregfile_128x64``
     - top, reorder buffer
     - 5

The memories are the kit's ``fakeram`` and ``fakeregfile`` models. Each has a
typical timing view alone, which every corner uses with a 10% derate early
and late, and its cell in the GDS holds no layout. The following rest on
those models and are therefore estimates:

- every setup and hold check at a macro pin, at SS and at FF (a macro's
  218 ps clock-to-output is timed as 240 ps, and its 50 ps setup as 55 ps)
- the delay cells on the macro inputs, which were sized against the models'
  50 ps hold
- the power and IR figures, of which the macros' internal power is the
  largest part (most of a slice's 44.7 mW)
- DRC and LVS, which see empty macro cells

Every macro input comes straight from a register. The macro outputs go
straight into registers too, so a stage that starts at a macro keeps over
600 ps of slack to absorb the model's error.

Hand-off folder
---------------

``make handoff`` collects every view of the top and of both partitions into
``build/handoff/RUN`` (``HANDOFF_DIR`` to change it), with a manifest. The
partitions come from run ``RUN`` and the top from its build folder
``TOP_BUILD``. The build folders do not record their commits, so the call
names them::

   make handoff RUN=r9-eco TOP_BUILD=build/top/r9-eco3 \
     PARTITION_COMMIT=eea7de7 TOP_COMMIT=<commit of the top's ECO runs>

Once the inputs are checked, the target writes the top's own LEF abstract and
Liberty views from the routed top (``make top-own-views``, one session a
corner), and then copies the files. Each level has a folder of its own:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``LEVEL.gds``
     - layout, with the hub and slices merged into the top's
   * - ``LEVEL.lef``
     - abstract with the outline and pins, obstructing every layer that the
       level uses (the top's supply pins are its M7 to M9 strap ends at the
       die edge)
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typ.lib``
     - timing model at SS (0.63 V, 100 C), FF and TT, written from the
       routed database with the layout flow's constraints
   * - ``LEVEL.v``
     - netlist after scan stitching and layout
   * - ``LEVEL.spef``
     - extracted parasitics of the level
   * - ``constraints/*.sdc``
     - the constraints of ``func`` and ``shift`` at the given commit
   * - ``LEVEL_scan_chains.txt``
     - the flops of every chain in shift order

The platform has one RC set, so each level has one SPEF, which serves every
corner. The partitions' constraints serve both modes and take the mode from
``SIGNOFF_MODE``. The top's mode files read the common file by its path in
the folder, and every mode file sources the sign-off command's ``sdc.tcl``
for the mean clock arrival.

``manifest.toml`` names, for every file, its level, view, corner or modes,
size, sha256, run, commit and source. It also gives each level's run, commit,
outline, chain lengths and sign-off report, with the report's verdict, its
release flag and the checks that it did not run, and lists what the target
checks and what it does not.

Every delivered layout must have passed sign-off. The target reads the
``report.json`` of each level's report in ``build/signoff``
(``SIGNOFF_REPORTS`` to change it), and the report's verdict must be
``PASS``. The sha256 that the report's inputs give for the level's GDS, by the
same path, must equal that of the delivered file. The report's release flag
and its list of checks not run are copied into the manifest. Nothing else of
the report is read, and no sign-off check is run again.

.. list-table::
   :header-rows: 1

   * - level
     - report
     - used when
   * - ``qcu_slice``
     - ``qcu_slice``
     - ``SLICE_RUN`` is a routed or ECO run
   * - ``qcu_slice``
     - ``qcu_slice_eco``
     - ``SLICE_RUN`` is a late change
   * - ``qcu_hub``
     - ``qcu_hub``
     - always
   * - ``qcu_top``
     - ``qcu_top``
     - ``TOP_BUILD`` is a routed top
   * - ``qcu_top``
     - ``qcu_top_eco``
     - ``TOP_BUILD`` is a copy made by ``make top-late-gds``

The ``qcu_slice`` and ``qcu_hub`` cells in the top's GDS must also be the
delivered partition layouts. The target reads both files in KLayout and
compares each cell with the top cell of the partition's GDS on every layer
and datatype that either file uses. The XOR of the two cells' shapes, taken
through the hierarchy, must be empty, and both must carry the same labels at
the same positions. The top's merge writes each standard cell's shapes into
that cell once for every GDS that holds it (twice or three times in top
r9-late), so shapes and labels that are repeated count once. Like the other
checks, the comparison runs before the top's views are written and again
before the copy. It took 36 s for both cells of top r9-late, and it fails
after 900 s.

The late change of the closed slice (``make slice-late-eco``) is delivered
with the hub and the top as they were closed, and the top's GDS is merged
again with the changed slice by ``make top-late-gds``. ``SLICE_RUN`` names
the late change's run and ``SLICE_COMMIT`` its commit, while ``RUN`` and
``PARTITION_COMMIT`` stay those of the closed partitions. ``TOP_BUILD`` names
the copy of the closed top that ``make top-late-gds`` wrote. ``HUB_RUN`` and
``HUB_COMMIT`` exist in the same way. The folder is then named after the late
change's run::

   make handoff RUN=r9-eco SLICE_RUN=r9-late TOP_BUILD=build/top/r9-late \
     PARTITION_COMMIT=eea7de7 SLICE_COMMIT=<commit of the late change> \
     TOP_COMMIT=<commit of the top's ECO runs>

The closed top itself (``TOP_BUILD=build/top/r9-eco3``) cannot be delivered
with the late change, because its ``qcu_slice`` cell is the layout of the
closed slice, which differs from r9-late on M1 to M6 and V1 to V5.

The late change's views are written inside its own recipe and have no views
key. The target makes the late change's key again instead, from the routed
slice of ``RUN`` and the patched sources, constraints, settings and scripts
of ``SLICE_COMMIT``. The change is in metal and vias only, so the slice's LEF
must equal the one that the top was built on, while its Liberty views differ
from the top's copies. The top's own views are then written from the
delivered partition views into a folder beside the hand-off folder, with
``.top_views`` added to its name, and the closed top's folder is only read.
The manifest gives, for the top, the partition runs that its database was
built on, those that its views were written with, and those whose GDS its
layout merged, as named in its merge log.

The delivery of record is ``make handoff RUN=r9-eco SLICE_RUN=r9-late
TOP_BUILD=build/top/r9-late PARTITION_COMMIT=eea7de7 SLICE_COMMIT=beb8865
TOP_COMMIT=27b1d01``. It wrote 29 files into ``build/handoff/r9-late``: the
top r9-eco3 with the r9-late slice merged into its GDS, the slice r9-late
and the hub r9-eco, and the top's views written with slice r9-late and hub
r9-eco. That folder was written before the target read the sign-off reports
and compared the partition cells. The same call with both checks passed
into another folder, on reports ``qcu_top_eco``, ``qcu_slice_eco`` and
``qcu_hub``, and wrote the same files except the top's Liberty views. In
those, the ``clk`` and ``apb_pclk`` arcs of some pins stand in the other
order (48 lines in each view, with the same arcs), so their sha256 differ
from those of ``build/handoff/r9-late``. Two such calls with ``TOP_CORES=2``
wrote the same views.

The target fails with a message, and writes nothing, when any of these
holds:

- a file is missing or empty, or a commit is not given or not in the
  repository
- an ECO run or a late change has no marker of its end, a GDS or view is
  older than the routed database of its run, or a late change's view is
  newer than its marker
- a partition's views key cannot be made again from the view script and
  settings of its commit, or a late change's key from its commit and the
  routed slice of ``RUN``
- the constraints of a given commit differ from the copy that the run read
- the top's copies of the partition views differ from the delivered ones,
  except a late change's Liberty views where the top's copies are those of
  ``RUN``
- the top's own views would be written into ``TOP_BUILD`` while a delivered
  view differs from the top's copy, or their key does not hold the delivered
  partition views
- the top's merge log is missing or does not name one GDS of each partition
- a level's sign-off report is missing, cannot be read or does not list the
  level's GDS, its verdict is not ``PASS``, or the sha256 that it lists
  differs from the delivered GDS
- a partition cell in the top's GDS differs from the delivered partition GDS
  in area or labels on any layer (the message names the first), or the
  comparison does not end

Not checked
-----------

- The top is 1.552:1, not the specification's 1.6:1, so a cluster floorplan
  drawn for a 1.6:1 unit must allow for a die 9.8 um narrower.
- The top's LEF and Liberty views are read by no sign-off check, and their
  arcs have not been compared with flat timing. The Liberty views of every
  level are written with the layout flow's constraints, which time both
  modes' paths at 1.0 ns (at the top, the paths from ``scan_en`` and
  ``test_mode`` over five cycles).
- The partitions' hold margins at FF (+4.3 ps slice, +3.6 ps hub, r9-eco)
  lie within the 4 to 6 ps by which flat timing has read a partition's own
  hold paths worse than the partition alone.
- The sign-off reports of the delivery of record ran without ``--release``,
  so none of its levels has been held to the release bars.
- Of each sign-off report, only the GDS is compared with the delivered file.
  The netlists, views and constraints that a report also lists are not.
- Everything that rests on the memory models, as listed above.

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
