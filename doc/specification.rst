Specification
=============

The quad compaction unit (QCU) sits in the shader front end of each of the
GPU's four shader clusters. It takes the quads that the rasterizer produces for
its cluster, packs their pixels into 16-lane warps for the cluster's four
shader cores, and returns the shaded quads to the blender in the order in
which the rasterizer sent them. Quads on the edges of primitives often cover
fewer than four pixels. Packing only the pixels that a quad needs fills lanes
that a fixed four lanes per quad would leave idle.

The unit is built in ASAP7 at 1.0 GHz. It has three levels: the top
``qcu_top``, one hub partition ``qcu_hub`` and four copies of the slice
partition ``qcu_slice``. The hub steers each quad to the slice that serves its
tile quadrant. Each slice builds warps for one shader core and turns the
core's results back into quads. The top merges the four slices' output into
primitive order. Everything visible at the ports and registers (field layouts,
the compaction and issue rules, write-back, ordering, registers and resets) is
defined in the Interface chapter, which this chapter does not repeat.

Levels and memories
-------------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells (estimate)
     - memories
   * - top
     - ``qcu_top``
     - 1
     - 13,000 of its own, plus about 4,350 port buffers added in layout
     - five ``fakeregfile_128x64`` through ``qcu_rf_128x64`` (reorder buffer)
   * - hub
     - ``qcu_hub``
     - ``u_hub``
     - 4,200 (first estimate 18,000)
     - one ``fakeram_256x64`` through ``qcu_sram_256x64`` (primitive table)
   * - slice
     - ``qcu_slice``
     - ``u_slice0`` to ``u_slice3``
     - 22,000 each
     - six ``fakeregfile_64x64`` through ``qcu_rf_64x64`` (scoreboard)

The synthesized total is 13,000 + 4,200 + 4 x 22,000 = 105,200 cells, with
5 + 1 + 4 x 6 = 30 macros. The first estimate of the hub, 18,000 cells, gave a
total of 119,000. The hub's function is complete at 4,109 synthesized cells,
and nothing was added to it or cut from it, so its estimate was corrected to
about 4,200 rather than the function enlarged. The counts as placed are given
in the Physical design chapter. All size parameters live in the package
``qcu_pkg``, and the hardened partitions are instantiated without parameter
overrides.

Data flow
---------

The rasterizer sends primitive records and quads on one valid/ready stream.
The top takes each word into a skid buffer and passes it to the hub on
credits. The hub writes a record into its primitive table, which holds the
shader program and the derivative flag of each of 256 primitive tags. For a
quad it reads the table, drops the quad if no sample is covered, assigns the
next reorder slot, and sends the quad with its program and flag to the slice
of its tile quadrant.

A slice holds arriving quads in an input queue. Quads of one shader program
move from the queue into the window, where the slice gathers the quads of the
next warp and computes each quad's lane request and lane offset. Compaction
turns the offsets into a lane assignment and builds the 432-bit warp
descriptor, and dispatch sends it to the shader core on credits. At the same
time dispatch writes the warp's lane map and quad table into the scoreboard,
addressed by a warp id taken from 64.

The core returns each warp as two 512-bit beats. Write-back captures them,
reads the scoreboard for the warp, selects each covered pixel's lane into its
quad, drops helper lanes and frees the warp id. The quads go to the top's
merge on credits. The merge writes one quad a cycle into the reorder buffer at
the quad's slot, and the reorder buffer releases quads in slot order through
the output stage to the blender. Each release sends a retire pulse to the hub,
which returns the slot to its pool.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - job
   * - top
     - input skid buffer
     - takes rasterizer words behind a registered ``rast_ready`` and spends
       the hub's input credits
   * - hub
     - input stage
     - writes records into the primitive table, reads it for quads, drops
       quads with no covered sample and counts them on ``stat_drop``
   * - hub
     - steering
     - picks the slice from the tile quadrant, assigns the 7-bit reorder
       slot, queues quads for each slice and spends slice and reorder credits
   * - slice
     - input queue
     - holds ``QUEUE_DEPTH`` quads ahead of the window, outside
       ``WINDOW_DEPTH``, and returns the hub's credits
   * - slice
     - window
     - holds up to ``WINDOW_DEPTH`` quads of one program with their lane
       requests and lane offsets, computed when each quad enters
   * - slice
     - compaction
     - assigns lanes and builds the descriptor and the scoreboard words in
       two pipeline stages
   * - slice
     - dispatch
     - spends core credits, takes the lowest free warp id, writes the
       scoreboard and sends the descriptor
   * - slice
     - scoreboard
     - six 64x64 banks addressed by warp id, three for the lane map and
       three for the quad table
   * - slice
     - write-back
     - captures the beats of alternate warps in two 1024-bit sets, reads the
       scoreboard, selects lanes into 280-bit quads, checks returns and frees
       warp ids
   * - top
     - merge
     - one credit-controlled buffer per slice and a round-robin arbiter that
       writes one quad a cycle into the reorder buffer
   * - top
     - reorder buffer
     - five 128x64 banks (320 bits an entry) indexed by slot, a valid bit per
       entry in flops, in-order read, retire pulse to the hub, double-write
       check
   * - top
     - output stage
     - five entries in front of ``blend_``
   * - top
     - control
     - APB registers in the ``apb_pclk`` domain, crossings to the core
       domain, counters, sticky error bits and reset synchronizers

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
     - reaches
   * - core
     - ``clk``
     - 1.0 ns
     - 5.0 ns
     - every level
   * - APB
     - ``apb_pclk``
     - 10.0 ns, asynchronous to ``clk``
     - 5.0 ns
     - the top only

In ``shift`` both ``scan_en`` and ``test_mode`` are 1. The tester changes them
only on the shift clock, so every path from them is timed over the 5.0 ns
shift period: in the partitions by ``shift``, which leaves both free, and in
the top by ``func``, which leaves both free with a multicycle path of five
``clk`` cycles. Each crossing between
the two clocks passes through ``qcu_sync`` and is held to a maximum delay of
1.0 ns, as are the paths from the asynchronous reset pins.

.. list-table::
   :header-rows: 1

   * - check
     - condition
   * - setup
     - SS corner, 0.63 V, 100 C, 30 ps uncertainty
   * - hold
     - FF corner, 10 ps uncertainty
   * - on-chip variation
     - 5% on cells and nets at both corners
   * - SRAM macros
     - 10% derate, because only a typical timing view exists

Throughput
----------

The unit accepts one rasterizer word a cycle and sends one quad a cycle to the
blender. A primitive record takes an input cycle and produces no output, and a
quad with no covered sample is dropped. The sustained workload of the
Verification chapter is held to these targets:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - counted as
   * - ``bench_quad_in_rate``
     - at least 0.99
     - quads accepted per cycle that carries no primitive record
   * - ``bench_quad_out_rate``
     - at least 0.99
     - quads sent to the blender per cycle that carries no primitive record

Quads with no coverage never reach the blender, so the output target holds
only for a workload in which they make up less than 1% of the quads, and in
which ``blend_ready`` stays high.

Input and hub
~~~~~~~~~~~~~

``rast_ready`` comes from a register, so a word can still be transferred at
the edge at which ``rast_ready`` falls. The top's two-entry skid buffer takes
that word. From the skid buffer the top sends words to the hub on
``HUB_INPUT_DEPTH`` (4) credits. The credit loop is four cycles long: a word
sent at edge 0 is in the hub's input FIFO at edge 1, leaves it at edge 2,
where ``rast_credit`` is registered, reaches the top's input register at
edge 3 and pays for a word sent at edge 4. Four credits carry one word a
cycle with no margin, so neither side may add a register to this loop.

Each word makes exactly one access to the primitive table. A record writes
the entry of its tag and a quad reads the entry of its tag, which is what the
single port of the 256x64 macro gives at one word a cycle. A quad that
follows its record in the next cycle reads the new entry, because the write
takes place at the edge before the read. The steering stage then sends one
quad a cycle into the queue of its slice.

Slices
~~~~~~

A slice issues at most one warp every four cycles, and a warp has 16 lanes, so
a slice shades four lanes a cycle. A fully covered quad, and any quad that
keeps its helper lanes, takes four lanes, and a slice then carries one quad a
cycle. Quads that ask for fewer lanes pack more quads into each warp, up to
``WINDOW_DEPTH``. The window takes one quad a cycle, though, so a warp of n
quads is issued max(4, n) cycles after the one before it, and a slice carries
one quad a cycle at most. A stream of equal quads of one program therefore
runs at one quad a cycle at every depth:

.. list-table::
   :header-rows: 1

   * - lanes per quad
     - quads per warp at depth 6, 8, 12
     - cycles per warp at depth 6, 8, 12
   * - 4
     - 4, 4, 4
     - 4, 4, 4
   * - 3
     - 5, 5, 5
     - 5, 5, 5
   * - 2
     - 6, 8, 8
     - 6, 8, 8
   * - 1
     - 6, 8, 12
     - 6, 8, 12

In a mixed stream a warp that closes because the next quad does not fit
already uses at least 13 lanes. No quad takes more than four lanes, so such a
warp holds at least four quads, and one that closes at depth holds at least
six. One slice can therefore take the whole input stream at one quad a cycle.
Warps closed early by a change of program or by the age limit hold fewer
quads, and the issue cycles that they leave unused are not made up. The
one-slice burst of the Verification chapter (section Sustained rate of one
slice) therefore runs at 0.910 at depth 8.

The hub's credits for a slice count the eight entries of the slice's input
queue, which lies ahead of the window and outside ``WINDOW_DEPTH``. The
hub-to-slice credit loop is four cycles long, like the loop from the top to
the hub. A complete warp can wait up to four cycles in the window for its
issue slot, and four more quads arrive in that time at one quad a cycle.
Eight entries hold those four and the four whose credits are on the way back,
so a one-slice burst keeps its rate. The same entries hold the first quads of
the next program while the window finishes the current warp. When the credits
counted window entries alone, the window stood empty after each issue while
its credits travelled (finding DR-1 in the Design review chapter).

Write-back and output
~~~~~~~~~~~~~~~~~~~~~

A warp of four full quads writes back in four cycles, the same as the issue
spacing, so the next warp's beats arrive while the previous warp's quads are
still being selected. Write-back therefore captures alternate warps in two
1024-bit sets, each with a lane map register. With beats back to back,
the timing is:

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 1
     - beat 0 is registered, and its warp id in a register addresses the
       scoreboard
   * - 2
     - beat 1 is registered, and the banks sample the address
   * - 3
     - the lane map and quad table are registered
   * - 4
     - one selection stage loads the first quad into the ``out_`` register

The first quad leaves two cycles after beat 1. Selection and output may take
two stages at most, which makes three cycles. The Interface chapter (section
Write-back) allows five, and the two cycles left cover quads of an earlier
warp still waiting for the output. A warp of eight sparse quads takes eight
cycles to write back, so a return that follows it closely would break the
limit. The slice then holds ``ret_ready`` low for the next beat until the
waiting quads no longer push that warp's first quad past five cycles from its
beat 1. This slows returns only while write-back is already busy.

The slice sends quads to the merge on ``MERGE_DEPTH`` (4) credits, over a
four-cycle loop, so one slice alone can send one quad a cycle. The merge
writes one quad a cycle into the reorder buffer, which matches the input rate.

The reorder buffer reads its head entry once it is valid and the output
stage reports room for it. The read decision uses registers alone, so
``blend_ready`` reaches only the output stage's first entry and valid bit,
through one gate level. A read loads the address register at one edge, the
banks sample it at the next, their data goes straight into a read register at
the edge after that, and the first output entry is loaded one edge later. The
earliest transfer is one edge after that, and the freed entry is counted as
free through registers at the fifth edge after the read was issued. Five
entries therefore cover the loop, and the output keeps one quad a cycle under
any pattern of ``blend_ready``. Four would give four quads in five cycles.

Quads in flight
~~~~~~~~~~~~~~~

The hub assigns reorder slots in order and holds one credit per free slot.
At one quad a cycle the time from slot assignment to retire must therefore
stay under 128 cycles, or the hub waits for reorder credits. That time is the
sum of the unit's own stages, the wait in the window (at most the age limit)
and the shader core's latency. The Integration chapter gives the figure for
the core.

Scoreboard words
----------------

The scoreboard keeps, for each of the 64 warp ids, what write-back needs to
turn two return beats into quads. Its six banks are written at dispatch and
read at beat 0, all at the warp id. Banks 0 to 2 hold the lane map as one
192-bit word, and banks 3 to 5 hold the quad table as another. Bit 0 of each
word is bit 0 of the lowest bank.

.. list-table:: Lane map, lane l at bits 12l+11 to 12l
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - ``quad``
     - index of the lane's quad in the warp, 0 to ``WINDOW_DEPTH`` - 1
   * - 5:4
     - ``pixel``
     - pixel of the quad that the lane shades
   * - 9:6
     - ``samples``
     - the pixel's four coverage bits
   * - 10
     - ``helper``
     - the pixel is not covered
   * - 11
     - ``sample_rate``
     - the quad's sample-rate flag, in the spare bit

.. list-table:: Quad table, quad q at bits 15q+23 to 15q+9
   :header-rows: 1

   * - bits
     - field
   * - 4:0
     - ``lane_count``
   * - 8:5
     - ``quad_count``
   * - 15q+15 to 15q+9
     - ``slot`` of quad q
   * - 15q+19 to 15q+16
     - ``qx`` of quad q
   * - 15q+23 to 15q+20
     - ``qy`` of quad q

The lane map takes 16 x 12 = 192 bits, exactly three banks, whatever the
window depth. The quad table takes 5 + 4 + 15 x ``WINDOW_DEPTH`` bits: 99 at
depth 6, 129 at depth 8 and 189 at depth 12. It fits three banks for any
depth from 6 to 12, and depth 13 (204 bits) would not. The quad's coverage is
not stored, because each covered pixel has a lane whose ``samples`` field
gives its four coverage bits, and a pixel without a covered lane has coverage
zero. Write-back rebuilds the 16-bit coverage from the lane map.

Window depth
------------

``WINDOW_DEPTH`` limits the quads in a warp. It changes how densely sparse
quads fill a warp, not the rate, which stays at one quad a cycle per slice
for a stream of one program at all depths from 6 to 12 (section Slices).
With one-pixel quads, for example, a warp uses 6 of its 16 lanes at depth 6,
8 at depth 8 and 12 at depth 12. The depth also sets the size of the window,
of the compaction logic over 4 x ``WINDOW_DEPTH`` pixel slots and of the quad
table word, and it moves the slice's cell count more than any other
parameter.

The depth is planned at 8, and any value from 6 to 12 is acceptable. It is
chosen to bring the synthesized slice nearest its estimate of 22,000 cells.
The chosen depth and the synthesized cell counts are recorded in the run
records.

Sizes
-----

The floorplan is described in the Physical design chapter. Its first outlines
follow from the cell estimates and the macro sizes of the kit's LEF views.

.. list-table::
   :header-rows: 1

   * - level
     - macro area
     - outline (estimate)
     - utilization
     - cell area that fits after routing
   * - slice
     - 6 x 8.36 x 28 um = 1,404 um2
     - 140 x 56 um = 7,840 um2
     - 54%
     - 0.54 x 7,840 - 1,404 = 2,830 um2
   * - hub
     - 16.72 x 42 um = 702 um2
     - 100 x 55 um = 5,500 um2
     - 56%
     - 0.56 x 5,500 - 702 = 2,378 um2
   * - top
     - 5 x 8.36 x 33.6 um = 1,404 um2
     - 300 x 187.5 um
     -
     -

Scan adds 11 to 13% of cell area and routing another 8 to 24% on comparable
ASAP7 blocks, so an outline holds about 1.3 times the synthesized cell area.
The slice outline then fits 2,830 / 1.3 = 2,177 um2 of synthesized cells,
about 0.099 um2 per cell for 22,000 cells, and the hub's fits 1,829 um2, about
0.102 um2 per cell for 18,000. Both outlines therefore assume about 0.1 um2 of
synthesized area per cell. ``SDFHx1`` alone takes 0.36 um2, so a slice with
more registers than expected needs a larger outline. Each outline is set at
the first synthesis from 1.3 times the synthesized cell area plus the macros,
over the target utilization, and corrected from the routed area of the first
full pass before it is frozen.

With these estimates the die would be 4 + 140 + 12 + 140 + 4 = 300 um wide
and 6 + 56 + 4 + 55.5 + 4 + 56 + 6 = 187.5 um tall, a 1.6:1 rectangle. The
first synthesis gave a larger slice and a much smaller hub than estimated, so
the outlines were set from the synthesized areas and reshaped to keep 1.6:1.
The die is 344.00 x 214.94 um, and the Physical design chapter derives it.

The top's port buffers are counted in layout, not in synthesis. Each port
that switches gets one: 67 rasterizer, 282 blender, 4 x 434 dispatch,
4 x 521 return, 82 APB besides ``apb_pclk``, ``rst_n`` and 100 test ports,
which makes 4,352.

Timing plan
-----------

A register-to-register stage in the core domain keeps about 750 ps of logic at
SS. The cell figures below are read from the kit's LVT Liberty at SS for
typical slews and loads, so they are estimates.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - clock period
     - 1000
   * - setup uncertainty
     - -30
   * - ``SDFHx1`` clock-to-output at SS, with 5% late derate
     - -100
   * - ``SDFHx1`` setup at SS
     - -40
   * - 5% OCV on the logic and on unshared clock branches, and local skew
     - about -80
   * - logic
     - about 750

A macro's 218 ps clock-to-output becomes 240 ps with its 10% derate. Its
inputs need 50 ps of setup (55 ps derated) and 50 ps of hold at both corners.
The hold takes about five delay cells on each input, and at SS they cost about
165 ps (about 33 ps each with their load, derated). A stage that ends at a
macro input would then keep only 750 - 15 - 165 = about 570 ps of logic,
since the macro's setup is 15 ps longer than a flop's. Each macro input
(address, enables, data and mask) therefore comes straight from a register.
The macro outputs go straight into registers too, because their 240 ps
rests on a typical model, and a stage with over 600 ps of slack absorbs the
model's error.

Long paths are cut in the RTL until placed timing at SS, with scan flops,
clock gates, OCV and uncertainty in, is within 5% of the period.

Hold across a partition boundary is seen only in flat timing. At FF the path
from the hub's output register to slice 0's input register has about 64 ps of
data delay against about 90 ps of required hold once both levels' skew and
OCV are counted. The partition input budgets therefore carry a hold margin.
The partition treats each input as arriving as early as about 65 ps before
its mean clock at FF, and delay cells may stand between a partition input and
its first register. The partition port budgets are derived in the Physical
design chapter.

Clock plan
----------

The clock enters at the southwest corner, where the GPU's clock spine ends.
A trunk runs north in the west margin to the spine and east along the spine
to a root at the die center, about 245 um of wire. From the root, balanced
branches reach the clock pin of each partition, which sits in the middle of
the partition's inner edge, and the sinks of the top itself. A slice's
branch is about 110 um long. The four slices are identical, so equal branches
give the northeast slice the same arrival as the southwest one. Each level
hangs its SRAM clock pins on its register tree, not on a separate macro tree.

.. list-table::
   :header-rows: 1

   * - budget
     - top
     - partition
     - whole
   * - insertion delay
     - 275 ps to each partition clock pin
     - 250 ps
     - at most 600 ps to every flop and macro clock pin
   * - skew
     - 40 ps between partition pins, after each partition's internal latency
     - 50 ps
     - at most 100 ps

The whole insertion counts both levels with the 5% late derate and the 25 ps
of the port driver: (275 + 250) x 1.05 + 25 = 576 ps, which leaves 24 ps
under 600. A top share of 300 ps would give (300 + 250) x 1.05 + 25 = 602 ps.
The skews add to 40 + 50 = 90 ps, within 100.

Power plan
----------

The GPU's bump array feeds the unit through M9. VDD and VSS bumps alternate on
a 25 um grid, so each rail has a bump every 50 um along a row or column. The
die holds about 12 by 7 bump sites, about 42 of each rail. The IR sources are
the M9 strap points under each bump's 16 um pad, not all straps. The top
uses M8 and M9 for power alone, and each partition takes its supply on M6
straps.

.. list-table::
   :header-rows: 1

   * - item
     - limit or figure
   * - static IR drop, whole
     - at most 3% per rail
   * - static IR drop, top
     - 2.5%, from the bumps to each partition's supply straps
   * - static IR drop, partition
     - 0.5%, from its straps to its cells
   * - ``fakeregfile_64x64``
     - 1.2 mW (estimate)
   * - ``fakeregfile_128x64``, ``fakeram_256x64``
     - 1.5 mW each (estimate)

A cell inside a partition sees the top's drop at the partition's straps plus
the partition's, so the 3% is shared out as 2.5 + 0.5. The reorder buffer
row draws 5 x 1.5 = 7.5 mW, and is placed to straddle two bumps of each rail
so that its current divides between them. At the top each partition is
loaded with the power from its signed-off run, cells and macros together,
at its supply connections. A top IR run that carries no power for a partition
is not valid.

Cell mix
--------

Standard cells are LVT and SLVT, with LVT first so that flops and clock
buffers are LVT. The clock gate wrapper uses the LVT ``ICGx1``. SLVT cells
are at most 28% of the cells at every level.

Test
----

All registers are scanned. The scan flop is ``SDFHx1``, whose output is
inverted, so each flop inverts the bit that it passes on. A bit shifted through
a chain of n flops comes out inverted when n is odd. Chains stay within one
level and one clock domain, and each has a pair of top-level ports:

.. list-table::
   :header-rows: 1

   * - level and domain
     - chains
   * - each slice
     - 8
   * - hub
     - 8
   * - top, core domain
     - 8
   * - top, APB domain
     - 1
   * - total
     - 4 x 8 + 8 + 8 + 1 = 49

The assignment of chains to ``scan_in`` and ``scan_out`` bits is given in the
Interface chapter (section Top-level ports). The chains are stitched in the
layout flow, so ``scan_out`` is tied to zero in the RTL. All clock gates
take ``scan_en`` on their test enable. No chain ends on the first stage of a
synchronizer, because that stage can capture an asynchronous value and would
then drive ``scan_out`` directly.

Special cases
-------------

A quad with no covered sample asks for no lane, so it would never reach its
reorder slot, and the in-order read would wait for it forever. The same holds
for a quad with no coverage that keeps its helper lanes, for derivatives or
for sample-rate shading, whose lanes would all be helpers. The hub drops every
quad with no covered sample on its coverage alone, before it reads the
primitive table or takes a slot, and counts it in ``QUADS_DROPPED``.

The age limit guarantees progress. The reorder buffer bounds the quads in
flight to 128, so a quad left in a window would stall the whole unit. A warp
is issued once its oldest quad has waited ``age_limit`` cycles, whatever its
fill.

The slice checks what its core returns and the top checks for a second write
to a valid reorder slot, as the Interface chapter describes (section Return
checks). The offending beat, credit or quad is dropped, a sticky bit in
``ERROR`` is set, and traffic continues.

``rst_n`` is asserted only together with the reset of the shader cores, the
rasterizer and the blender, because warps and credits that outlive a reset of
the unit cannot be matched again. ``apb_presetn`` may be asserted alone at any
time. The latency from each pin to each port and the minimum reset lengths,
counted from the slowest level, are given in the Interface chapter (section
Resets). ``qcu_clock_gate`` ORs the level's synchronous reset into its enable.
A register behind a closed gate then still sees reset edges after scan or
power-up, and no valid bit leaves reset set.

Late change
-----------

Quads flagged for sample-rate shading must keep their helper lanes, as
derivative quads do. The keep-helpers term becomes ``derivative`` OR
``sample_rate``. ``derivative`` comes from the quad's primitive record through
the hub (bit 48 of ``in_quad``), and ``sample_rate`` is the quad's own header
flag (bit 49). The rule as seen at the ports is given in the Interface chapter
(section Compaction). Nothing else at the ports changes.

The slice forms the lane request mask and its lane count once, as the quad
moves from the head of the input queue into the window input register, and
the same mask serves the fit check, the lane offset and the lane assignment.
A term formed later, at insertion, would let a one-pixel sample-rate quad join
a window that already holds 13 lanes on its old request of one lane, and the
warp would reach 17 lanes.

A sample-rate quad with one covered pixel therefore takes four lanes. The
covered pixel's lane has helper 0 and the pixel's coverage bits, and the other
three lanes have helper 1 and samples zero. All four carry ``sample_rate`` 1.
Write-back drops the helper lanes by their helper bit, so the output quad does
not change. A quad with both flags set is shaded as before. The flag is stored
in each window entry, sent in each lane of the descriptor and written into the
spare bit of the lane map as before, so the change needs no new storage or
wiring across the slice. Write-back does not use that bit.

Sample-rate quads take four lanes, like full quads, so a warp of them holds
four quads at most. A stream of one program still carries one quad a cycle
per slice. Where the program changes often, more warps close with fewer than
four quads, and each of them still takes four issue cycles. The reference
model gives these rates at depth 8 for the one-slice burst of the Verification
chapter, with the sample-rate flag drawn once for each run of one program.

.. list-table::
   :header-rows: 1

   * - runs that are sample-rate
     - burst rate
   * - none
     - 0.905
   * - 10%
     - 0.899
   * - 50%
     - 0.874
   * - all
     - 0.848

With every run sample-rate the rate equals that of full quads, 75 quads in 88
cycles over runs of 3 to 12 quads. The sustained workload of the Verification
chapter, in which 10% of primitives are sample-rate shaded, is held to the
targets of section Throughput on the changed slice.

The change is made as patches to copies of the slice's RTL, the reference
model and the benches, whose request rule and generated case files change with
it. The frozen design keeps its own, so that the closed database can still be
rebuilt and checked. The patched copy is synthesized, and the ECO is the
logical difference between the closed slice's netlist and the synthesized
copy, which is an OR gate on the keep-helpers net and any sizing around it.
The window unit is not replaced as a whole, because its entry and input
registers alone come to about 2% of the slice. The changed layout is checked
for equivalence with the patched RTL. The ECO must touch fewer than 3% of the
standard cells of the closed slice's routed database, fill, tap and decap
cells not counted. A cell is touched when it is added, removed, resized or
moved.

The outline, the pins and the databases of the hub and the top stay as they
are. Flat timing, the top's IR drop with the changed slice's power, DRC, LVS
and the top bench are run again with the changed slice's views.
