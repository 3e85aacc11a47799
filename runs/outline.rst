Closure at the specification's outline
======================================

The runs of record of ``d026c1c`` signed off on outlines larger than the
specification's utilization gives (slice 52.2%, hub 53.3% of the core), with
hold closed by about one delay cell a flop. This record gives the causes that
were found and fixed, the partitions built again on the new outlines, and
what is still open.

Hold cells on the scan shift paths
----------------------------------

The hold cells of the runs of record were counted by path class (Hold cell
classes). In the slice, 2,820 of 5,388 sat on scan shift paths. A shift path
from ``QN`` to the next flop's ``SI`` on the same leaf reads about 11 ps of
hold slack at FF without a cell (slice e2eeco, ``descriptor[102]`` to
``descriptor[101]``: ``QN`` 27.0 ps after the clock, ``SI`` hold 5.8 ps, 10 ps
of hold uncertainty). Two things put a cell on nearly every one:

- The chains were stitched after global placement, by the clock net then in
  force (a gate's output or the free root). The tree builder later cut those
  nets into leaves of about 20 flops by its own clustering, so 2,038 of the
  5,082 shift links crossed from one leaf to another, 1,588 of them with a
  hold cell.
- The flow repaired hold to a 15 ps margin, above the 11 ps that a same-leaf
  link has, so 1,391 of the 3,044 same-leaf links got a cell as well.

``flow/clock_post.tcl`` now stitches the chains again once the tree is built,
by leaf, with the leaves visited in columns by their mean place, and the
partitions repair hold to 8 ps (10 ps at the top). The 8 ps cover the 4 to
6 ps by which flat timing reads a partition's own hold paths worse than the
partition alone.

.. list-table::
   :header-rows: 1

   * - slice, hold cells
     - e2eeco (``d026c1c``), routed
     - r7 after the tree
     - r9-eco, routed
   * - macro input
     - 598
     - 535
     - 340
   * - partition port
     - 1,724
     - 1,462
     - 1,465
   * - scan shift
     - 2,820
     - 129
     - 163
   * - functional
     - 246
     - 86
     - 428
   * - total (area)
     - 5,388 (539.6 um2)
     - 2,212 (225.6 um2)
     - 2,396 (241.2 um2)
   * - same-leaf shift links with a cell
     - 1,391 of 3,044
     - 0 of 4,818
     - 0 of 4,819

The global-route stage adds its own hold repair on the global-route
parasitics, with plain ``BUFx2`` cells, and most of the functional class of
r9 comes from there: the clock tree reads later at global route than the
tree step estimated it (section Clock estimate below), which moves hold on
register-to-register paths. The partition port and macro input classes stay
by design. Every partition input carries the -65 ps hold budget of the
Physical Design chapter (section Port budgets), which takes two or three
cells an input at FF, and the memory macros need 50 ps of hold on every
input.

The hub, routed:

.. list-table::
   :header-rows: 1

   * - hub, hold cells
     - e2eeco (``d026c1c``)
     - r7-eco
     - r9-eco
   * - macro input
     - 47
     - 31
     - 33
   * - partition port
     - 174
     - 154
     - 136
   * - scan shift
     - 898
     - 111
     - 114
   * - functional
     - 6
     - 9
     - 7
   * - total (area)
     - 1,125 (113.3 um2)
     - 305 (30.5 um2)
     - 290 (28.8 um2)

The shift cells of the hub sit on the links that cross a leaf (190 in
r7-eco); none of the 1,360 same-leaf links of r9-eco has one.

Partition views carried a driving cell on the clock
---------------------------------------------------

The top's level balance counts a partition's registers at the partition's
clock pin plus the mean insertion that its views give. For the slice of the
runs of record the view file read 281.6 ps, and flat timing 251.8 ps behind
each slice pin. The partitions' constraints put a ``BUFx2`` driving cell on
every input, ``clk`` among them, and ``flow/write_views.tcl`` meant to remove
it with ``set_drive 0``. The timer prefers a driving cell to a drive
resistance, so the view's time zero was a ``BUFx2`` output with 51.6 ps of
slew. Removing the driving cell in the same session gave 248.4 ps over the
same 5,108 sinks (hub: 174.3 ps before, 149.2 ps after, flat 155.0 ps). The
same fault put the views' clock-to-output arcs 31.5 ps late and their hold
requirements 31.4 ps short at SS, a margin across the partition edges that
the top's own hold repair relied on and flat timing did not confirm. The
view script now clears the driving cell first. Flat timing reads no views and
was not affected.

Clock estimate
--------------

The tree step estimates clock wire on M5 (19.3 ohm/um). In the routed slice of
e2eeco, 74% of the leaf nets' wire lies on M2 and M3, because the global
router gives the clock layer range (M4 to M6) only to nets above the leaves,
and the extracted leaf wire reads 63.5 ohm a routed micron against 27.3 for
the nets above. Four uniform clock wire settings were compared against the
extracted arrival of each branch of that slice (mean of its registers, SS):

.. list-table::
   :header-rows: 1

   * - clock wire estimate
     - estimate minus extracted, by branch
     - spread
   * - M5 (the flow's)
     - -26.0 to +17.5 ps
     - 43.4 ps
   * - 55 ohm/um, 0.145 fF/um
     - -10.9 to +42.2 ps
     - 53.0 ps
   * - 40 ohm/um, 0.15 fF/um
     - -20.0 to +27.7 ps
     - 47.6 ps
   * - 27 ohm/um, 0.16 fF/um
     - -25.4 to +18.3 ps
     - 43.7 ps

No uniform setting narrows the spread: the two write-back map gates read
26 ps late against the estimate while the other gates read 14 to 17 ps early,
whatever the wire's resistance. Their leaf wire is not longer than the
others' (routed 1.57 to 1.59 times the half-perimeter, against 1.26 to 1.74
elsewhere). The cause of the map gates' lateness was not found, so the
estimate was left on M5, and the slice's skew is still closed by the routed
ECO's clock step.

Outlines
--------

The cores were sized from the area that the rebuilt flow leaves (Physical
Design chapter, section Outline at the specification's utilization).

.. list-table::
   :header-rows: 1

   * - run
     - outline (die)
     - core
     - area, cells, taps and macros
     - utilization
   * - slice e2eeco (``d026c1c``)
     - 162.00 x 69.66 um
     - 10,789 um2
     - 5,632 um2
     - 52.2%
   * - slice r7, global route
     - 147.96 x 69.66 um
     - 9,842 um2
     - 5,396 um2
     - 54.8%
   * - slice r8, global route
     - 151.04 x 69.66 um
     - 10,049 um2
     - 5,368 um2
     - 53.4%
   * - slice r9, global route
     - 149.69 x 69.66 um
     - 9,958 um2
     - 5,344 um2
     - 53.7%
   * - hub e2eeco (``d026c1c``)
     - 62.21 x 55.62 um
     - 3,210 um2
     - 1,710 um2
     - 53.3%
   * - slice r9-eco, routed
     - 149.69 x 69.66 um
     - 9,958 um2
     - 5,349 um2
     - 53.7%
   * - hub r7-eco, routed
     - 68.31 x 46.44 um
     - 2,929 um2
     - 1,627 um2
     - 55.5%
   * - hub r9-eco, routed
     - 67.77 x 46.44 um
     - 2,905 um2
     - 1,626 um2
     - 56.0%

Run r7 was stopped in detailed routing, since its global-route figure lay
over the band, and r8 was stopped there for lying under it. Both served to
size r9. The slice r8 onward carries 24 groups of spare gates (192 gates
and their tie cells, about 20 um2) for the late change.

Slice r7 also read -15.2 ps of setup at global route, from ``ret_beat`` into
the capture gates' enable. Those four gates hang straight on the gate trunk,
77 um from its ``BUFx16f``, and the trunk net read 255 ps of slew at their
clock pins at global route (86 ps in r8, 90 ps in r9, where r9 read -16.4 ps
on the same path from the logic ahead of the enable). The path is timed
against a clock gate that is clocked about 200 ps before the registers that
set the port's budget.

Sign-off of the new partitions
------------------------------

``make signoff RUN=r9 NUM_CORES=12`` ran from a clean clone of ``eea7de7``
(brought to ``8ea8126`` for the pending list before its sign-off steps) on
the build folder that held slice r9 and hub r9. It took both layouts by their
keys, wrote their views and ran their ECOs (r9-eco). The slice's ECO made
four size changes on three clock buffers of its latest paths in two rounds (latest sink 317.3 ps
to about 294 ps at SS by its own estimate). The hub's found nothing to
repair. ``signoff run`` without ``--record`` on both ECO runs, from the
project's tree at ``8ea8126``:

.. list-table::
   :header-rows: 1

   * - figure
     - slice r9-eco
     - hub r9-eco
   * - checks
     - 28 passed, ``record`` failed
     - 28 passed, ``record`` failed
   * - setup, SS
     - +33.6 ps
     - +20.0 ps
   * - hold, FF
     - +4.3 ps (``descriptor[339]`` to ``write_data[74]/SI``)
     - +3.6 ps (``rast_data[31]`` to ``entry[226]/D``)
   * - clock insertion, skew
     - 238.1 ps, 58.9 ps
     - 159.9 ps, 34.1 ps
   * - IR drop
     - 0.38%
     - 0.22%
   * - placed cells, cell area
     - 25,948, 3,910.0 um2
     - 5,014, 911.5 um2

``record`` compares the run's figures with ``runs/signoff.csv``, whose rows
are those of ``d026c1c``; the die, core and cell areas and the slice's wire
length differ by more than 2%, as they should. The slice's worst hold at FF
is a shift link that crosses a leaf. Both hold margins lie within the 4 to
6 ps by which flat timing has read a partition's own hold paths worse, and
flat timing of these partitions had not been read when this was written.

The top on the new outline
--------------------------

The same call laid the top out on the r9 partitions' views: 319.38 x
205.76 um (65,714 um2, 1.55:1, under the goal of 69,700 um2), with no
global-route overflow and -4.0 ps of setup (TNS -22.8 ps) at global route.
The hub, its 42 um table with the halo, the five reorder banks and the top's
own cells fit the 54.4 um spine (:download:`placed picture
<qcu_top_r9_place.png>`); the top's cells take about 22% of the core left
free by the partitions and banks. The level balance read the slice's
insertion from its corrected views (226.1 ps) and padded slice 3 and the
hub with ``BUFx4`` level buffers (latest branch 529.9 ps, slice 3 at
551.9 ps).

Flat timing of the routed top before its first ECO run (the call's own step,
``flat_before_eco1``), against the set of record before its first ECO run:

.. list-table::
   :header-rows: 1

   * - figure
     - top r9, before ECO
     - top e2e, before ECO (``d026c1c``)
   * - functional setup, SS
     - +11.1 ps
     -
   * - hold, FF, functional
     - -1.0 ps at one endpoint (``u_rob.g_bank[4]`` ``waddr_in[5]``), 148
       endpoints under the hold margin
     - 1,212 endpoints under the hold margin after the second ECO run
   * - shift setup, SS
     - +304.1 ps
     -
   * - clock insertion and skew, SS
     - 482.5 to 610.1 ps, 127.6 ps
     - up to 679.2 ps, 171.3 ps
   * - clock insertion and skew, FF
     - 295.9 to 403.7 ps, 107.8 ps
     -

The latest sink at SS is in slice 3 (``write_data[312]``), whose pin the
level balance's ``BUFx4`` took 22 ps past the latest branch, and the earliest
is a merge buffer register of the top. The slice's worst hold path
(``write_data[74]/SI``) reads +4.3 ps in flat
timing, as it does in the slice alone, where the set of record had seen the
flat figure 4 to 6 ps worse. The top's ECO runs follow in the next
section.

The top's clock ECO on the new outline
--------------------------------------

The first ECO runs of ``make signoff RUN=r9`` made the top's skew worse
round by round: 127.6 ps at SS before the first run, 149.7 ps after it and
153.4 ps after the second. Two faults of the balance step in
``flow/qcu_top/eco_clock.tcl`` caused it, both read from the round logs.

- The first run took its target from the partitions' window before slice 3
  lost its level buffer. The window ran to 610.1 ps, so the target came out
  at 550.8 ps, and 21 branches of the top got a pad of about 30 ps. Once
  the buffer was gone, slice 3's latest register was at 575 ps, and the
  padded branches of the top reached 624.0 ps.
- The second run then took pads away again, but its sum of what was left to
  move added each pad's delay where it should have taken it off. Every pad
  after the first looked like a gain, and branches 15 ps late lost up to
  three pads, down to 456 ps.

``27b1d01`` counts the slices' planned level-buffer removal in the window
and fixes the sum. A plan-only session on top r9 with the first flat
arrivals then set the target at 534.0 ps and planned 9 branch pads in place
of 21. The same call then made the top's ECO runs again (clone brought to
``27b1d01``, the partitions and the top's layout taken by their keys).

.. code-block:: text

   [INFO FLW-0961] eco: partitions' window 491.4 to 576.6 ps at SS, target 534.0 ps; 7481 top sinks in 28 branches, 0 outside them
   [INFO FLW-0953] eco: level buffer clkbuf_level7215 ahead of u_slice3 removed, 342.5 ps to about 306.7 ps, earliest slice 290.0 ps

.. list-table::
   :header-rows: 1

   * - flat clock at SS (``make clock-insertion``)
     - before the first ECO run
     - before the second
     - before the third
   * - first try (``8ea8126``)
     - 482.5 to 610.1 ps, 127.6 ps
     - 474.3 to 624.0 ps, 149.7 ps
     - 449.5 to 602.9 ps, 153.4 ps
   * - ``27b1d01``
     - 482.5 to 610.1 ps, 127.6 ps
     - 448.9 to 578.4 ps, 129.5 ps
     - 490.9 to 585.0 ps, 94.0 ps

After the first run the latest sink was slice 1 (578.4 ps) and the partitions
lay within 491.6 to 578.4 ps. The earliest sinks were then the top's own free
registers of the reorder buffer and merge stage, at 449 to 462 ps, below the
two free-tree drivers that the same run had sized up from ``BUFx8`` to
``BUFx16f`` (182.0 and 288.2 ps of slew at their buffer loads). The step
still does not count a driver that it sizes up as moving the leaves below it,
so those leaves waited for the second run, which gave them one to three pads.
Flat timing before the third run passed everything: functional setup
+15.5 ps, hold +4.3 ps at FF, shift setup +310.3 ps, clock 490.9 to
585.0 ps with 94.0 ps of skew at SS and 309.5 to 388.1 ps with 78.6 ps at FF.

The third run took the seven flat hold endpoints under the top's 10 ps
margin, sized 8 cells and added one delay cell. The call's own steps after it
(``27b1d01``) then read:

.. list-table::
   :header-rows: 1

   * - figure
     - top r9-eco3 with slice and hub r9-eco
   * - sign-off
     - ``SIGNOFF PASS qcu_top``, 29 checks; setup +20.5 ps, hold +10.1 ps,
       IR drop 2.34%, 24,368 placed cells, 0 DRC violations
   * - flat timing
     - functional setup +20.5 ps at SS, hold +4.3 ps at FF, shift setup
       +310.4 ps
   * - clock through both levels
     - 490.9 to 586.8 ps, 95.8 ps at SS; 309.5 to 388.0 ps, 78.5 ps at FF
   * - SLVT share
     - slice 0.13%, hub 0.52%, top 0.77%
   * - routed floorplan and scan, four-state simulation, top scan shift
     - passed (8 slice chains of 637 flops, 9 top chains)

The earliest sink at SS is a write pointer register of slice 0 and the
latest the write clock pin of reorder bank 4. ``make check-channels`` passed
in the call, whose script did not yet read the outline; at ``e603050`` it
fails on the top's 1.552:1 die.
