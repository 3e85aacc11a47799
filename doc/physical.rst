Physical Design
===============

The slice and the hub are hardened as partitions in ASAP7 and placed by the
top as macros. Both use LVT and SLVT cells only, route signals on M1 to M6 and
take their supply from M6 straps, which are also their supply pins. Every
partition output comes from a register and every input goes into one, so the
boundary paths are short and the port budgets below leave most of the period
to the top.

Outlines
--------

Each outline is sized from the first synthesis of the real RTL, as the cell
area times 1.3 plus the macro area, over the target utilization. The factor
covers scan flops and the growth from placement to routing. The core is inset
by 1.08 um (four rows) on every side for the pins and the row ends.

.. list-table::
   :header-rows: 1

   * - item
     - slice
     - hub
   * - cells after synthesis
     - 22,740
     - 4,110
   * - flip-flops
     - 5,096
     - 1,559
   * - cell area after synthesis
     - 3,155.2 um2
     - 682.2 um2
   * - macros
     - six ``fakeregfile_64x64``, 8.36 x 28 um, 1,404.5 um2
     - one ``fakeram_256x64``, 16.72 x 42 um, 702.2 um2
   * - target utilization
     - 54%
     - 56%
   * - core area needed
     - (1.3 x 3,155.2 + 1,404.5) / 0.54 = 10,197 um2
     - (1.3 x 682.2 + 702.2) / 0.56 = 2,838 um2
   * - first core
     - 152.44 x 67.50 um (250 rows), 10,290 um2
     - 64.10 x 44.28 um (164 rows), 2,838 um2
   * - first outline (die)
     - 154.60 x 69.66 um
     - 66.26 x 46.44 um

The shapes follow from the top's 1.6:1 outline. The hub core must hold the
primitive table's 42 um with its 1 um halo, and the spine is the hub plus a
4 um channel on each side. With slice width w, slice height h and hub height
g, the die is 4 + w + 12 + w + 4 wide and 6 + h + 4 + g + 4 + h + 6 tall. The
first outlines were 154.60 x 69.66 um for the slice and 66.26 x 46.44 um for
the hub, which gave a die of 329.20 x 205.76 um (1.600:1).

Outline at the specification's utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first full pass (run route1) came to 55.0% in the slice and 60.1% in the
hub, and the cores were then enlarged to 53% of that routed area. The runs
of record of ``d026c1c`` (slice and hub e2eeco) ended at 52.2% and 53.3%,
below the targets, partly because hold repair there placed a delay cell on
nearly every scan shift path. Once the chains were stitched by leaf and the
hold margin was set from the shift paths' own slack (section Hold repair),
each core was sized again so that its routed area, cells, taps and macros
over the core as sign-off counts them, lies at its target.

.. list-table::
   :header-rows: 1

   * - item
     - slice
     - hub
   * - routed area that sets the core
     - 5,368 um2 (run r8, global route)
     - 1,627 um2 (run r7-eco, routed)
   * - core needed at the target
     - 5,368 / 0.54 = 9,941 um2
     - 1,627 / 0.56 = 2,905 um2
   * - height
     - 69.66 um, unchanged (250 rows)
     - 46.44 um (164 core rows), the first outline's
   * - width
     - 149.69 um (core 147.53 um)
     - 67.77 um (core 65.61 um)
   * - core
     - 9,958 um2
     - 2,905 um2
   * - outline (die)
     - 149.69 x 69.66 um, 10,427 um2
     - 67.77 x 46.44 um, 3,147 um2

The slice keeps its height, and the hub returns to the height of its first
outline, which holds the primitive table's 42 um with its 1 um halo. The
specification's die-area goals (10,950 um2 for the slice and 3,320 um2 for
the hub) are ceilings, and both outlines lie under them. The routed floorplan
check holds each routed partition within half a point of its utilization, so
that an outline that is too large fails as well as one that is too small.

With these outlines the die is 4 + 149.69 + 12 + 149.69 + 4 = 319.38 um wide
and 6 + 69.66 + 4 + 46.44 + 4 + 69.66 + 6 = 205.76 um tall, 1.552:1. The
slice kept its height while its width fell, so the die no longer meets the
specification's 1.6:1 rectangle (Top-level Physical Design, section Outline).

Slice floorplan
---------------

The slice is drawn in R0, the orientation of the south pair. Its outer edge
(toward the shader core) is south and its inner edge (toward the spine) is
north. The north pair of slices is placed MX at the top, which keeps the pin
order along the edges. Data flows west to east: the input queue, window and
compaction fill the west third, the scoreboard row stands in the middle and
write-back fills the east third.

The six scoreboard banks stand in one row across the middle of the slice,
vertically centred. All bank pins lie on the west edge of the bank on M4, so
banks 0, 2 and 4 are mirrored (MY) and each pair faces one shared pin channel.
The backs of neighbouring pairs abut.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - row width
     - 6 x 8.36 + 3 x 4.0 = 62.2 um
   * - row origin
     - (38.88, 24.05) um, centred on the core (``place_macro`` aligns the
       bank pins with the M4 tracks)
   * - pin channel
     - 4.0 um, on the 54 nm site grid 3.996 um
   * - orientations, west to east
     - MY, R0, MY, R0, MY, R0
   * - keep-out around a bank
     - 1.0 um (rows are cut there)

Each pin channel carries 416 nets of two banks. They leave the channel on M5
at its ends and on M6 over the banks, which obstruct only M1 to M4. Rows above
and below the banks are the full width of the core. The rows inside a pin
channel are 2 um long once the keep-out is taken off, and each holds a tap at
both ends (the kit's end cap is a tap cell), so cells placed there also meet
the tap rule.

Hub floorplan
-------------

The primitive table stands in the south-west corner of the core, flush with
the west and south core edges and mirrored (MY), so that its pins face the
input stage east of it. Flush edges leave no short rows beside the macro. The
rasterizer and test ports enter in the 10 um band above the table, and the
steering logic and the four slice queues fill the east part of the core.

Pin plan
--------

Pins are placed by ``flow/pins.tcl``, which spreads the ports that match a
list of patterns evenly over a stretch of one edge, in pattern order and then
in bit order. Pins on the north and south edges are on M5, those on the east
and west edges on M4, with at least two routing tracks between pins. The
positions below are fractions of the edge, counted from its west or south end.

.. list-table:: ``qcu_slice``
   :header-rows: 1

   * - ports
     - edge
     - from
     - to
   * - ``in_valid``, ``in_quad``, ``in_credit``
     - north
     - 0.02
     - 0.20
   * - ``rst_n``, ``cfg_age_limit``
     - north
     - 0.22
     - 0.34
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - north
     - 0.36
     - 0.47
   * - ``clk``
     - north
     - 0.49
     - 0.51
   * - ``stat_``
     - north
     - 0.53
     - 0.60
   * - ``out_valid``, ``out_slot``, ``out_quad``, ``out_credit``
     - north
     - 0.62
     - 0.98
   * - ``disp_``
     - south
     - 0.02
     - 0.48
   * - ``ret_``
     - south
     - 0.52
     - 0.98

.. list-table:: ``qcu_hub``
   :header-rows: 1

   * - ports
     - edge
     - from
     - to
   * - ``rast_``, ``rst_n``, ``stat_``, scan and test
     - west
     - 0.80
     - 0.99
   * - ``slice0_``
     - north
     - 0.04
     - 0.46
   * - ``slice1_``
     - north
     - 0.54
     - 0.96
   * - ``slice2_``
     - south
     - 0.36
     - 0.66
   * - ``slice3_``
     - south
     - 0.69
     - 0.99
   * - ``rob_retire``
     - east
     - 0.40
     - 0.45
   * - ``clk``
     - east
     - 0.49
     - 0.51

The hub's slice ports for slices 0 and 2 lie at the west end of its north and
south edges, under and above the ``in_`` pins of those slices. The ports for
slices 1 and 3 take the east end, toward the far slices. The clock pin faces
the clock root at the die centre.

Power grid
----------

The grid has VDD and VSS rails on M1 and M2 along every row, straps on M5
(0.12 um wide, 2.7 um pitch) and M6 (0.288 um wide, 5.4 um pitch), and vias at
every crossing. The M6 straps are the partition's supply pins, which the top
joins from M7. Over each macro and its halo the M5 straps stand every
1.08 um, and the macros' M4 supply pins are joined to every M5 strap that
crosses them.

The pitch follows from the static drop that a partition may have, 0.5% of
0.70 V or 3.5 mV. The slice draws about 15 mW in its cells at 1 GHz (placed
netlist at the slow corner, with the timer's default activity) and 7.2 mW in
its six banks (1.2 mW each), 22 mW in all, or 32 mA over 10,197 um2 of core
(3.1 uA/um2). The hub draws less than a third of that.

.. list-table::
   :header-rows: 1

   * - segment
     - resistance
     - current
     - drop
   * - M1 and M2 rails in parallel, fed every 5.4 um
     - 27.9 ohm/um
     - 1.7 uA/um (0.54 um of row height)
     - 1.7e-6 x 27.9 x 5.4\ :sup:`2` / 8 = 0.17 mV
   * - M5 strap, fed by M6 every 5.4 um
     - 3.9 ohm/um
     - 16.7 uA/um (5.4 um of core width)
     - 16.7e-6 x 3.9 x 5.4\ :sup:`2` / 8 = 0.24 mV

The wire resistances are the platform's per-micron values scaled to the
strap widths. With the vias the drop stays under 1 mV, well inside 3.5 mV. A
pitch of 10.8 um on both layers would give about 2.6 mV before the vias, too
close to the limit for a power figure that is still an estimate. The straps
take 7% of
the M5 tracks and 14% of the M6 tracks at these pitches.

The first routed pass showed that the estimate missed the macros and the
edges of the macro halos. Each 8.36 um bank crossed only one VDD strap of the
5.4 um pitch, and its current went up one via stack, so the slice dropped
1.43% at a bank. Beside the hub's memory, where the core straps stop at the
halo, a clock buffer dropped 0.57%. The memory straps and the 2.7 um M5 pitch
took the drop to 0.38% in the slice and 0.22% in the hub (run pass3), at
14% of the M5 tracks.

Taps are placed by the kit's script every 25 um in each row and at both ends
of every row segment, within the kit's 30 um rule.

Clock plan
----------

``clk`` enters at the middle of the slice's north edge and of the hub's east
edge. Each partition builds its own tree from LVT buffers (``BUFx12``,
``BUFx8``, ``BUFx4``) with the clock wire estimated on M5, within an insertion
budget of 250 ps and a skew of 50 ps. Before the tree is built, one
``BUFx16f`` drives every clock gate's clock pin directly and a second one
drives the ungated registers, and only the nets below those are handed to the
tree builder, so the gates are not buffered three deep. The macro clock pins
are taken off the clock net first, and afterwards each bank gets its own
``BUFx12`` fed from the net above the nearest ungated leaf buffer. A bank must
never hang on a gated leaf, because it would then be clocked only while that
gate is open. Branches whose mean arrival is short of the latest one get
``BUFx4`` pads ahead of their gate. The port constraints
are then read again against the built tree, and setup and hold are repaired.
Hold repair may use the ``HB`` delay cells, which the platform otherwise
excludes, because the 65 ps hold margin of every input would take several
plain buffers an input at the fast corner.

Hold repair
~~~~~~~~~~~

The flow repairs hold with a margin of 8 ps in the partitions and 10 ps at the
top. A shift path from one scan flop to the next on the same leaf has about
11 ps of hold slack at FF (``QN`` at 27 ps, the ``SI`` hold time 6 ps and the
10 ps hold uncertainty), so with the chains stitched by leaf it needs no delay
cell. Flat timing reads a partition's own hold paths up to 6 ps worse than
the partition alone, and 8 ps covers that. Paths across a partition edge are
repaired again by the top's ECO from flat timing. With the former 15 ps
margin and chains stitched before the tree, about half of the slice's
shift paths crossed a leaf and nearly every one got a delay cell.

Two classes of delay cells stay by design. Every partition input has the
-65 ps hold budget of section Port budgets, which takes two or three cells
between the port and its first register at the fast corner. The memory
macros require 50 ps of hold on every input. The run records (Hold cell
classes) count each class before and after.

Port budgets
------------

Port delays count from the mean clock arrival at the partition's registers
(``at_mean_arrival clk``). With a driving partition's output delay ``out``, a
receiving partition's input delay ``in``, the period ``T`` and the setup
uncertainty ``u``, the two partitions may use ``T - out - u`` and
``T - in - u`` inside, so the top keeps ``out + in - T + u`` for its buffers
and wire between them.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay (min, max)
     - output delay (min, max)
     - reason
   * - slice ``in_``, ``out_``, ``cfg_``, ``stat_``, ``rst_n``; hub
       ``rast_``, ``sliceN_``, ``rob_retire``, ``stat_``, ``rst_n``
     - -65, 550 ps
     - 0, 550 ps
     - leaves 550 + 550 - 1000 + 30 = 130 ps for the top between two
       partitions, and 420 ps inside each
   * - slice ``disp_``, ``ret_``
     - -65, 500 ps
     - 0, 500 ps
     - the top adds a port buffer and a short wire (at most 100 ps) to its own
       400 ps budget
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - -65 ps, 20% of the period
     - 0, 20% of the period
     - test ports (200 ps in ``func``, 1000 ps in ``shift``)

Every input carries a hold margin of -65 ps, the earliest arrival at the fast
corner relative to the mean clock once the skew and variation of both levels
are counted, so that hold cells can be placed between an input and its first
register. Outputs keep a minimum of 0 ps because the receiving input carries
the margin. Inputs are driven by ``BUFx2_ASAP7_75t_L`` (the LVT twin of the
top's port driver, as the partitions load no RVT library), and outputs see
2 fF, the input of such a buffer (0.52 fF) and about 8 um of wire.

The constraints are ``constraints/qcu_slice.sdc`` and
``constraints/qcu_hub.sdc``. Each serves both modes. ``SIGNOFF_MODE`` selects
the mode's case analysis and period (``func``: 1.0 ns, ``scan_en`` and
``test_mode`` held at 0; ``shift``: 5.0 ns, both free, so that every path from
them is timed over the shift period). Without it the
flow times both modes' paths together at 1.0 ns with the test inputs free,
so that shift paths also get hold repair. Setup uncertainty is 30 ps and hold
uncertainty 10 ps. Cells and nets carry a 5% derate, and the macros, which
have only a typical view, carry 10%.

Scan
----

Synthesis maps every register to ``DFFHQNx1`` to ``x3``. At the floorplan,
``flow/scan_swap.tcl`` rebuilds each of them as the ``SDFHx1`` to ``x3`` LVT
scan flop of the same drive, under the same name, and ties its ``SE`` to
``scan_en``. The swap fails on any register or latch that would stay outside
the chains. After global placement, ``flow/scan_stitch.tcl`` sorts the flops
by the clock net that reaches them (the root or a clock gate's output) and then
by place, and cuts the list into eight chains of equal length. Once the tree
is built, ``flow/clock_post.tcl`` stitches the chains again in the same way,
when the clock nets are the leaves. A chain then crosses from one leaf to
another only a few times, and a shift path within a leaf needs no hold cell.
Clock nets are visited in columns 20 um wide by their mean place, and within a
chain the flops of each clock net in columns 10 um wide, alternately south
and north. Chain i
runs from ``scan_in[i]`` to ``scan_out[i]`` and takes over the output buffer
from the tie cell that the RTL left there. ``SDFH`` has only ``QN``, so every
stage inverts. No chain ends on a synchronizer's first stage. The order depends
only on the placement and the instance names, and is written to
``scan_chains.txt`` in the run's results folder.

Flow
----

The flow drives OpenROAD-flow-scripts with the platform ``asap7`` from the
root ``Makefile``. Each partition has a folder under ``flow/`` with
``config.mk`` (sources, libraries, synthesis), ``layout.mk`` (floorplan,
placement, clock and routing settings), ``floorplan.tcl`` (pins),
``macros.tcl`` and ``clock.tcl``. The shared scripts are ``pins.tcl``,
``pdn.tcl``, ``scan_swap.tcl``, ``scan_stitch.tcl``, ``place_post.tcl``,
``clock_pre.tcl``, ``clock_post.tcl``, ``report_place.tcl`` and
``save_image.tcl``.

Synthesis reads the RTL with ``read_slang``, maps with an empty adder map and
``-noabc``, at the slow corner, from LVT cells only, so that SLVT enters
through timing repair alone. ``DFFHQx4`` is excluded because it has no scan
twin. Later stages time the slow and fast corners together.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make slice-synth``, ``hub-synth``
     - ``1_synth.odb`` and ``1_2_yosys.v``
   * - ``make slice-floorplan``, ``hub-floorplan``
     - pins, macros, taps, grid and scan swap, ``2_floorplan.odb``
   * - ``make slice-place``, ``hub-place``
     - global placement, scan stitching, repair and detailed placement,
       ``3_place.odb``
   * - ``make slice-report``, ``hub-report``
     - ``reports/place_timing.rpt`` at the slow corner; fails on an
       unconstrained endpoint or a constraint problem
   * - ``make slice-check``, ``hub-check``
     - ``scripts/check_floorplan.tcl`` on the placed design
   * - ``make slice-image``, ``hub-image``
     - a picture of the placed partition
   * - ``make slice-early``, ``hub-early``
     - ``signoff run --early`` on the placed database
   * - ``make ci``
     - ``ci-place`` (slice report and check) and ``ci-early`` (both
       partitions)
   * - ``make slice-cts``, ``slice-finish``, ``signoff``
     - later stages

Results go to ``build/flow/BLOCK/RUN/`` (``RUN`` defaults to ``base``) and a
database is kept after every step. Each stage has a key file that holds the
hash of its inputs (sources, settings, scripts and the previous stage's key or
netlist), and it is rewritten only when that hash changes, so a stage is
redone when the content of its inputs changes and never for a new date alone.
The timing views, the routed ECO runs of the partitions and of the top, and
the top's stages are keyed in the same way; an ECO run's key lies beside its
folder (``RUN.eco.key``), since the run starts as a copy of the run that it
repairs, and holds the content of that run's routed database, the ECO
scripts and, at the top, the partitions' views and the flat lists that it is
given. A ``make signoff`` that ends early can therefore be called again with
the same commit and build folder, and it goes on from the first step whose
inputs changed or that never ended. ``NUM_CORES`` (default 8) sets the thread
count.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` holds a placed partition and its flow
settings to the targets of this chapter and fails on any miss: every name in
the constraints matches, no endpoint is unconstrained, the die area under
the specification's goal, the utilization (under the target once placed, and
within half a point of it once routed), legal placement, the macro count, orientations, row and pin
channel widths, the 1 um keep-out, the pin edges, nothing above M6 and
``MAX_ROUTING_LAYER`` = M6, every supply pin on its net with a connected grid,
and eight scan chains that run from ``scan_in`` to ``scan_out`` and hold
every scan flop.

The check was seen to fail on bad inputs. A copy of the slice with bank 1
flipped to MY, a constraint naming a port ``disp_credits`` that does not
exist, output delays removed from a copied SDC and ``MAX_ROUTING_LAYER`` set
to M7 failed with nine misses, among them the unmatched name, the
unconstrained endpoints, the orientation, the overlap and pin channel, the
keep-out and the routing layer. A second copy with one flop's VDD pin taken
off its net failed on the supply. On the reshaped slice the check itself
found rows left in the bank pin channels with no strap over them (see the run
records, Partition placement). The routed slice of run e2eeco, whose outline
predates the utilization band, fails it with two misses: 11,284.9 um2 over
the die-area goal of 10,950 um2, and 52.2% of the core outside 53.5% to 54.5%.
