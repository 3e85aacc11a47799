Top-level Physical Design
=========================

The top ``qcu_top`` places the four slices and the hub as hardened macros,
together with its own five reorder buffer banks and its own logic: the
rasterizer skid buffer, the merge buffers, the reorder buffer control, the
output stage, the APB registers and the reset synchronizers. Slices sit in the
four corners, the hub at the west end of the horizontal spine between the two
slice rows, and the reorder buffer row in the spine between the two groups of
slice outputs. The top routes signals on M2 to M7 and uses M8 and M9 for
power alone.

Outline
-------

The outline follows from the partitions' outlines, which the partition flows
own (Physical Design chapter, section Outlines). At the specification's
utilization the slice is 149.69 x 69.66 um and the hub 67.77 x 46.44 um.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - die width
     - 4 + 149.688 + 12 + 149.688 + 4
     - 319.38 um
   * - die height
     - 6 + 69.66 + 4 + 46.44 + 4 + 69.66 + 6
     - 205.76 um
   * - aspect ratio
     - 319.38 / 205.76
     - 1.552:1
   * - core
     - die inset by 0.54 um (two rows)
     - 318.28 x 204.66 um

The 4 um margins at the west and east edges hold the clock trunk and the port
buffers, and the 6 um margins at the north and south edges hold the buffers
of the core interface ports. The 12 um channel between the two slices of a
row and the 4 um channels between the hub and the slices are plain channels.

The die misses the specification's 1.6:1 rectangle. Its height is the stack
of two slices and the hub, so 1.6:1 needs a width of 329.20 um, 9.8 um more
than two slices with their channel and margins. That width would lie under
the die-area goal (67,740 um2 against 69,700 um2), but it widens the side
margins beyond what the trunk and port buffers use, and the top was laid out
at the narrower width (run r9). The earlier outlines were 344.00 x 214.94 um
(the set of record at ``d026c1c``, 1.600:1) and, from the slices'
synthesized area, 329.20 x 205.76 um. The placed channel between the two
slices of a row is under 12 um, because partition positions are rounded to
the 0.432 um grid below.

Partition placement
-------------------

``flow/qcu_top/floorplan.tcl`` finds the partitions and banks by their
masters and places them with ``place_macro``. Positions are rounded to
0.432 um in x, where the 0.054 um sites and the 0.048 um M5 tracks coincide,
so that every partition pin on M5 stays on a top track, and to the 0.27 um
rows in y. ``place_macro`` then moves a block onto the track grid of its pins.
The script fails when a channel between partitions is wider than 12 um.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - origin (um)
     - edge toward the spine
   * - ``u_slice0``
     - MX
     - (3.888, 130.14)
     - south
   * - ``u_slice1``
     - MX
     - (165.456, 130.14)
     - south
   * - ``u_slice2``
     - R0
     - (3.888, 5.94)
     - north
   * - ``u_slice3``
     - R0
     - (165.456, 5.94)
     - north
   * - ``u_hub``
     - R0
     - (23.760, 79.68)
     -

The west slices start at 3.888 um, the nearest grid point to 4 um. The east
slices start at the last grid point that keeps the channel within 12 um,
which leaves a channel of 11.880 um and an east margin of 4.232 um. The hub
stands 20 um in from the west slices' edge. Every west port (test, APB and
rasterizer) enters the spine band beside it, and with the hub flush at 4 um
those ports and their registers reached the spine only through the 4 um
channels, which the first global route of the top could not clear. The north
pair is mirrored about the horizontal axis, so that every slice has its core
interface (``disp_``, ``ret_``) on the outer edge of the die and its hub and
merge interface (``in_``, ``out_``) on the edge that faces the spine.

Reorder buffer row
~~~~~~~~~~~~~~~~~~

The five ``fakeregfile_128x64`` banks (8.36 x 33.60 um) stand in one row. The
row is centred between the merge outputs of the west slices and those of the
east slices. The floorplan script takes the mean position of each group's
``out_`` pins and rounds their midpoint to a multiple of 25 um (225 um), so
that the row falls between two bump columns.
The row is centred vertically on the die, which lies between two bump rows.
All bank pins are on the west edge on M4, so banks 0, 2 and 4 are mirrored
(MY). Banks 0 and 1 and banks 2 and 3 face one shared pin channel each, and
bank 4 faces its own channel on its east side.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - row width
     - 5 x 8.36 + 3 x 5.40 = 58.00 um, from 196.13 to 254.13 um
   * - row height
     - 33.60 um, from 90.72 to 124.32 um
   * - pin channel
     - 5.40 um, for the write data, read data and address registers of two banks
   * - orientations, west to east
     - MY, R0, MY, R0, MY

The merge logic is placed on the west side of the row, and the output stage
between the row and the east edge, where the ``blend_`` pins are.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - position
   * - ``clk``
     - west
     - 3.0 um from the south-west corner, M4
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``, ``rst_n``
     - west
     - 0.02 to 0.30 of the spine band
   * - ``apb_``
     - west
     - 0.34 to 0.66 of the spine band
   * - ``rast_``
     - west
     - 0.70 to 0.98 of the spine band, level with the hub's ``rast_`` pins
   * - ``blend_``
     - east
     - 0.05 to 0.95 of the spine band
   * - ``disp0_``, ``ret0_``, ``disp1_``, ``ret1_``
     - north
     - over the pin of slice 0 or 1 that each connects to
   * - ``disp2_``, ``ret2_``, ``disp3_``, ``ret3_``
     - south
     - under the pin of slice 2 or 3 that each connects to

The spine band runs from 0.5 um above the south slices to 0.5 um below the
north slices. Pins on the west and east edges are on M4 and are spread by
``flow/pins.tcl``. Each core interface port is placed by query: the script
follows the net from every ``disp_`` and ``ret_`` pin of a slice to its one
top port and puts that port on the outer edge at the same x, on the same M5
track. The wire between them is the 6 um margin with the port buffer in it.
The script fails if such a pin does not lead to exactly one port, or if any
port is left without a place.

Every port that switches has a buffer at the top. ``buffer_ports`` inserts
them at global placement (4,307 ports), and ``flow/qcu_top/port_buffers.tcl``
inserts those of ``scan_en`` and ``test_mode`` beside their pins after global
placement. The clock ports get their buffers from the clock tree. The scan
ports that the RTL ties or leaves open get their buffers when the chains are
stitched. A scan input whose chain starts at a flop gets its buffer in the
routed ECO (one in run pass4).

Routing layers
--------------

Top signals use M2 to M7. The partitions obstruct M1 to M6, so M7 is the only
signal layer over them, and outside the partitions signals are held to M2 to
M6. M8 and M9 carry power alone. ``MAX_ROUTING_LAYER`` is M7. The M7 routing
blockage outside the partitions belongs to the routing stage and is not in the
flow yet.

Power grid
----------

The grid is written in ``flow/qcu_top/pdn.tcl``.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch of a VDD and VSS pair
     - joins
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um (cell rails)
     - cells
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um
     - M2, M6, bank supply pins on M4
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
     - M5, M7
   * - M7
     - vertical
     - 0.544 um
     - 5.4 um
     - M6 in the top and the partitions' M6 supply pins
   * - M8
     - horizontal
     - 1.6 um
     - 6.25 um
     - M7, M9
   * - M9
     - vertical
     - 1.6 um
     - 8.333 um (three pairs to a 25 um bump column)
     - bumps

M1 to M6 repeat the partitions' grid, so that the top's cell rows see the same
grid as a partition's. M7 crosses every partition and lands on its M6 supply
straps through a macro grid for ``qcu_slice`` and ``qcu_hub``. The bank grid
joins the banks' M4 supply pins to the M5 straps over them. Both macro grids
keep a 0.2 um halo. With 0.5 um, the vias of the first row beside a
partition fell inside the halo and were left out, so that row's rail reached
the grid only through the channels 50 um away.

The vias from M6 to M7 and from M7 to M8 are cut on a 0.08 um pitch and those
from M8 to M9 on a 0.114 um pitch. pdngen's default arrays above M6 are denser
than the DRC deck allows.

Bumps and sources
~~~~~~~~~~~~~~~~~

The unit is fed from the GPU's bump array through M9. VDD and VSS bumps
alternate on a 25 um grid in both directions, so each rail has a bump every
50 um, and each bump has a 16 um pad. The die is placed on the array with bump
columns at x = 12.5 + 25i um and bump rows at y = 15.38 + 25j um, which puts
the die centre midway between two bump rows and the reorder buffer row over
two of them. Chip integration must keep this alignment.

The M9 straps sit at 6.25 + 4.1665k um, VSS and VDD alternating. A pad centred
on a column at x covers the straps at x - 6.25, x - 2.08, x + 2.08 and
x + 6.25 um, two of each rail, whatever the bump's rail. The sign-off
sources are points on the two straps of the bump's rail under each pad, at
the pad centre and 6 um above and below it, clipped to the die.
``flow/qcu_top/bump_sources.tcl`` reads them from the database and writes the
``power.sources`` entries, and fails if a pad has no strap of its rail under
it.

The reorder buffer row draws 7.5 mW (five banks at 1.5 mW). It spans x = 171.1
to 229.1 um and y = 86.2 to 119.8 um, which covers the bumps at x = 187.5 and
212.5 um on the rows at y = 90.38 and 115.38 um: two VDD and two VSS
bumps.
The top's share of the static drop is 2.5% per rail (the partitions keep
0.5%), judged by ``signoff`` with each partition at its own signed-off power
(44.7 mW a slice, most of it the fakeregfile Liberty's internal power). With
M7 every 10.8 um and M8 every 12.5 um the routed top dropped 3.6% on VDD,
where a slice's current enters the grid, and 3.9% on VSS in the first row
above the north slices. At the pitches in the table and the smaller halo it
dropped 1.3% on VDD and 1.5% on VSS (run pass4).

Clock plan
----------

``clk`` enters at the south-west corner, where the GPU clock spine ends. A
trunk of ``BUFx16f`` buffers about every 45 um runs north in the west margin
to the channel under the hub, east along that channel to the hub's east edge
and on to a root buffer at the die centre (172.0, 107.5) um. At a 25 um pitch
the buffers' own delay brought the root to 320 ps, and five buffers at 45 um
brought it to about 240 ps. From the root:

- four equal branches, one to the clock pin of each slice at the middle of its
  inner edge, each with one buffer in the spine, clear of the hub and the
  reorder buffer row, and one in the channel beside the pin. The four pins
  lie at the same distance from the root, so equal branches give the
  north-east slice the same arrival as the south-west one;
- one branch to the hub's clock pin at the middle of its east edge;
- one net for the top's own registers and clock gates, which the shared trunk
  script splits into a free root and a gate trunk, as in the partitions, and
  on whose nets the tree builder builds the trees. The reorder buffer banks'
  clock pins are taken off the tree before it is built and hung on the
  nearest register leaf afterwards.

After the tree, ``flow/qcu_top/level_balance.tcl`` evens the levels out. Each
partition's views carry its mean insertion at the slow corner, measured when
they are written. A partition branch counts as its pin's arrival plus that
insertion, and the top's own registers as their mean arrival. Every branch
that falls short of the latest gets ``BUFx4`` buffers ahead of its pin or
ahead of the top's register root.

The routed top's ECO (``flow/qcu_top/eco_clock.tcl``, sourced by the shared
ECO script) corrects four faults that the extracted parasitics and flat
timing of runs pass4ecob and pass4ecoc showed and the placement estimates of
the tree step did not:

- the tree builder drove the upper level of the free registers' tree from
  two ``BUFx8`` cells over 180 and 257 um of wire to 12 and 17 leaf buffers,
  whose inputs reached 242 and 227 ps of slew at SS. A clock net whose clock
  buffer loads see more than 150 ps at SS gets a ``BUFx16f`` driver, the size
  of the trunk and root buffers. The wire dominates: the larger driver took
  the worst of those inputs from 216 to 204 ps at TT only;
- one leaf sat 26 to 33 um from 13 of its registers, with its wire there on
  M2 and M3, and those clock pins passed the 60 ps limit at TT whatever the
  driver (67.2 ps behind a ``BUFx24`` with a 22.8 ps edge at its output). A
  leaf whose registers pass 58 ps at SS gives those more than 15 um away a
  ``BUFx12`` of their own beside them, fed from the leaf's own parent net so
  that they keep the leaf's depth;
- the level balance's first step is 20 ps, and a ``BUFx4`` ahead of a slice
  pin gave 39 ps, so slices 1 and 3 were padded for a shortfall of 11 ps
  and their pins were clocked 35 to 40 ps after those of slices 0 and 2.
  The four slices are one hardened block, so the level buffer nearest a
  slice pin goes when the pin's arrival without it lies nearer the earliest
  slice pin;
- the level balance counts a partition's registers at its pin's arrival plus
  the insertion that its views give (272.4 ps for the slice), while flat
  timing puts them 225 ps behind the pin on average. The top's registers
  therefore came 67 ps after the slices' on average, and held the latest
  sinks of both levels (624.2 ps at SS, run pass4ecoc). Given the clock
  arrivals of ``make clock-insertion`` (``QCU_ECO_CLOCK_ARRIVALS``), the ECO
  removes the level buffer nearest the top's register root while the top's
  latest register is later than every partition register and would lie
  nearer the latest one without it. A round that moves the clock in this way
  leaves the flat hold endpoints to the next flat run, since their slacks
  predate the move, and ``make signoff`` runs the top's ECO three times, with
  flat timing before each.

The views' insertion was found later to carry the BUFx2 driving cell that
the partitions' constraints put on every input, ``clk`` among them, because
the timer prefers a driving cell to the ``set_drive 0`` that the view script
gave. On the routed slice of run e2eeco the view read 281.6 ps, and flat
timing 251.8 ps behind each slice pin (252 ps in all four slices). With the
driving cell cleared, ``flow/write_views.tcl`` gives 248.4 ps for the slice
and 149.2 ps for the hub, within 4 and 6 ps of flat timing (the real top
driver's edge adds the rest). The same fault put the views' clock-to-output
31.5 ps late and their hold requirements 31.4 ps short at SS, which gave the
top's own hold repair a margin across the partition edges that flat timing
did not confirm. The level balance of a new top run reads the corrected
figure. The level balance script itself is left as it built the runs of
record, and a new top run should start the ``BUFx4`` step at its measured
39 ps.
Neither the upper net's wire nor the spread of the top's own registers
(123 ps at SS) can be mended by these ECO steps: both need the tree built
again.

.. list-table::
   :header-rows: 1

   * - budget
     - value
   * - insertion delay, ``clk`` pin to each partition clock pin
     - 275 ps
   * - skew between partition clock pins, after their own insertion
     - 40 ps
   * - insertion delay inside a partition
     - 250 ps
   * - insertion delay to any flop or macro clock pin, both levels
     - at most 600 ps, with derates and the port driver
   * - top registers
     - the partition pin arrival plus the partition's own insertion, so that
       the top's registers meet the partitions' registers

``flow/qcu_top/clock.tcl`` builds the trunk, the root and the branches and
passes the top's register nets, its gated nets and ``apb_pclk`` to the tree
builder. The run records give the arrivals that it reached.

Constraints
-----------

The constraints are ``constraints/qcu_top_func.sdc`` and
``constraints/qcu_top_shift.sdc``, one for each mode, which both read
``constraints/qcu_top_common.sdc``. Times are in ps and loads in fF.

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
   * - ``clk``
     - 1000 ps
     - 5000 ps
   * - ``apb_pclk``
     - 10000 ps
     - 5000 ps

Setup uncertainty is 30 ps and hold uncertainty 10 ps. ``func`` leaves
``scan_en`` and ``test_mode`` free, so that the scan enable tree is built and
timed and the shift paths get hold repair, and times their paths over the
five-cycle shift period by a multicycle path. Into the ``apb_pclk`` registers
the 1.0 ns crossing bound applies instead. Sign-off also times the
core-domain ``scan_in`` ports over five cycles, while the layout flow, which
reads ``func`` without a mode, times them at one. ``shift`` holds both pins
at 1, because a pin whose own delay is 1.0 ns on ``clk`` cannot meet the
1.0 ns crossing bound into the ``apb_pclk`` registers. Cells and nets
carry a 5% derate, early and late, and the reorder buffer banks, which have
only a typical view, 10%. Every input is driven by ``BUFx2_ASAP7_75t_R`` and
every output loads 4 fF. The RVT buffer library is loaded for that driver
alone, and no RVT cell is used.

Every port delay counts from the mean clock arrival at the registers of its
clock (``at_mean_arrival``). All minimum delays are 0.

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - ports
     - clock
     - maximum delay, in and out
   * - ``rast_``
     - ``clk``
     - 500 ps
   * - ``blend_``
     - ``clk``
     - 450 ps
   * - ``dispN_``, ``retN_``
     - ``clk``
     - 400 ps
   * - ``apb_`` (but ``apb_pclk``, ``apb_presetn``)
     - ``apb_pclk``
     - 4000 ps
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` but bit 8
     - ``clk``
     - 200 ps (20%)
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``apb_pclk``
     - 2000 ps (20%)

In ``shift`` every port has 20% of the 5000 ps period, against ``clk`` or,
for the APB ports and scan chain 8, against ``apb_pclk``.

``rst_n`` and ``apb_presetn`` are asynchronous. Each is given an input delay
of 0 against its own clock only so that it is clocked, and every path from
them is held to 1.0 ns by ``set_max_delay -ignore_clock_latency`` with a
``set_false_path -hold``. The paths from ``apb_pclk`` to ``clk`` and back
carry the same pair of constraints. They are the APB request and acknowledge
handshake, the core domain's ``armed`` flag, and the address, write data and
read data that the handshake holds stable. No clock groups and no full false
paths are used.

The sign-off configuration lists each crossing with its scheme. The
synchronizers and the held data are checked for their structure. The last
two rows of the table are listed as a bypass (``rst_n`` and ``apb_presetn``)
and as a static select (``test_mode``). The check takes these on their
written reason alone, since they carry a reset only in scan test.

.. list-table:: Crossings
   :header-rows: 1

   * - from
     - to
     - scheme
   * - ``rst_n``
     - ``u_reset.u_core_sync``
     - two-stage synchronizer (``func``); bypassed by ``test_mode`` in ``shift``
   * - ``apb_presetn``
     - ``u_reset.u_apb_sync``
     - two-stage synchronizer (``func``); bypassed by ``test_mode`` in ``shift``
   * - ``rst_n``
     - ``u_reset.partition_rst_n``
     - the bypass, seen in ``func`` because ``test_mode`` is free there
   * - ``apb_presetn``, ``test_mode``
     - the APB registers in ``u_apb``
     - the bypass and its select, seen in ``func`` for the same reason
   * - ``u_apb.core_request``
     - ``u_regs.u_request_sync``
     - two-stage synchronizer
   * - ``u_regs.acknowledge``, ``u_regs.armed``
     - ``u_apb.u_acknowledge_sync``, ``u_apb.u_armed_sync``
     - two-stage synchronizers
   * - ``u_apb.core_index``, ``core_write``, ``core_write_data``
     - core-domain registers
     - held stable, sampled behind the synchronized request
   * - ``u_regs.read_data``
     - ``apb_prdata``
     - held stable, sampled behind the synchronized acknowledge

Partition views
---------------

The top reads each partition as a LEF abstract and a Liberty view for each of
the slow, typical and fast corners. Until the partition flows deliver them,
``flow/qcu_top/partition_stubs.py`` writes stand-in views into the build
folder, with the outline, pin plan and M6 supply straps of the Physical Design
chapter. Their timing arcs are estimates that assume 250 ps of clock insertion
inside the partition. At the slow corner an output changes 330 ps after the
partition's clock pin and an input must arrive 190 ps before it, and the
typical and fast views scale these by 0.75 and 0.6. Every figure measured with
them is an estimate. ``SLICE_LEF``, ``SLICE_SLOW_LIB``, ``SLICE_FAST_LIB`` and
the ``HUB_`` equivalents in ``flow/qcu_top/config.mk`` point the flow at the
real views once they exist.

For synthesis, the partitions enter the top as port lists that ``make`` cuts
from their own RTL (``build/topflow/shells/``), because ``read_slang`` keeps
the local parameters of a black box's body as parameters that the Liberty
cell does not have.

Flow
----

``flow/qcu_top/rules.mk`` is included by the root ``Makefile`` and drives
OpenROAD-flow-scripts with ``flow/qcu_top/config.mk`` from the project root.
Synthesis maps LVT cells only, with an empty adder map and ``-noabc``, and
later stages time the slow and fast corners together with LVT and SLVT cells.
Results go to ``build/topflow/orfs/``. ``TOP_CORES`` (default 4) sets the
thread count.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make top-synth``
     - stand-in views, partition port lists, ``1_2_yosys.v`` and ``1_synth.odb``
   * - ``make top-floorplan``
     - partitions, banks, pins, taps and grid, ``2_floorplan.odb``
   * - ``make top-place``
     - port buffers, global placement, repair and detailed placement,
       ``3_place.odb``
   * - ``make top-report``
     - ``place_timing.rpt`` at the slow corner; fails on an unconstrained
       endpoint or a constraint problem
   * - ``make top-image``
     - a picture of the placed top
   * - ``make top-sources``
     - the bump sources for the sign-off configuration
   * - ``make top-early``
     - ``signoff run --early`` on the placed database
