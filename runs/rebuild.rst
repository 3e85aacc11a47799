Rebuild and the partitions' clock spread
========================================

The build folder of the runs of record was lost with the machine that held
it, so every level was built again from the committed files. This record
gives those runs, and an attempt at the open clock skew through both levels
that did not land.

Partitions from a clean checkout
--------------------------------

``make signoff RUN=r6 NUM_CORES=10`` ran from a clean clone of ``2d53a56``
with an empty build folder. Both partitions went to GDS and their views
(steps ``slice_layout`` and ``hub_layout`` passed: 7 minutes from synthesis
to detailed placement, 4 minutes of tree, 6 of global and about 25 of
detailed routing for the slice at 10 threads; the hub at 5 threads in 26
minutes). The run was then stopped at the partitions' ECO step, to use the
machine for the clock work below; the later stages ran by hand from the same
partition runs (see Runs below).

Where the partitions' spread comes from
---------------------------------------

Through both levels the partitions' registers spread over 95.1 ps at SS in
top run pass4ecod, leaving 5 ps of the specification's 100 ps for the top's
own registers and the partition pins. The slice alone accounts for it. A
probe of the routed slice of run r6 with its extracted parasitics (the
flow's OpenROAD, one session, arrival at the slow corner with the 5% late
derate) read its 5,108 register and memory clock pins at 245.4 to 337.8 ps,
92.4 ps apart. The same tree timed by the estimate that the tree step uses
(clock wire on M5) read 260.5 to 319.3 ps. The estimate was wrong by whole
branches, which the tree step's branch balance cannot see:

.. list-table::
   :header-rows: 1

   * - branch of the slice, run r6
     - mean at SS, M5 estimate after the tree
     - mean at SS, routed and extracted
   * - write-back map gates 0 and 1
     - 282.8, 281.7 ps
     - 312.5, 311.9 ps
   * - compaction word gate
     - 273.9 ps
     - 257.6 ps
   * - window entry gate
     - 279.1 ps
     - 265.0 ps
   * - write-back output gate
     - 264.2 ps
     - 256.1 ps
   * - free registers and memories
     - 288.7 ps
     - 270.6 ps

Two attempts followed, on copies of run r6 in a scratch build:

- **At the tree step**, a branch balance that measures again after
  legalization, and pads ahead of each leaf buffer up to the latest leaf.
  By the M5 estimate the slice's spread fell from 58.8 ps to 42 ps (branches
  only) and to 29.4 to 33 ps (with the leaves). The routed tree was not
  built, since the estimate's own error per branch (up to 30 ps) is as large
  as the gain.
- **At the routed ECO**, by the extracted parasitics: branches moved toward
  the mean of all sinks by removing or adding ``BUFx4`` pads ahead of their
  clock gates, then leaves padded up to the latest leaf, each move predicted
  at 25 ps a branch pad and 30 ps a leaf pad (run r6t). After the first
  round's routing the slice read 242.5 to 340.1 ps, 97.6 ps apart: worse.
  The moves do not add up. A pad ahead of a leaf buffer takes that buffer's
  large input off its clock gate's net, so the gate drives faster: the 104
  leaves of the four capture gates each took one pad and moved by -1.6 ps
  on average, while the output gate's leaves moved 34 ps for one pad and
  60 ps for two, and the word gate's 54 and 81 ps. With one pad removed
  ahead of map gate 1, the one leaf of that gate left without a pad of its
  own moved by -94.9 ps, not -25. The second round then saw a new latest
  leaf and began to undo the first.

Both were taken out of the flow; the tree step and the ECO are as they were.
A balance of the routed tree needs the timer in the loop: each move timed
with the other leaves of its gate before the next is chosen. The hub's ECO
of run r6t stopped in detailed routing on a pin without an access point
(DRT-1231) on a register beside none of the changes; the ECO now routes that
pin's cell's nets again from their global routes and runs the detailed route
again (three times at most). In r6t the second attempt went on past the first
iteration, where the first had stopped, and was ended 25 minutes later,
before it finished, when r6t was given up.

Runs
----

The partitions' ECO runs r6eco (``make slice-eco``, ``hub-eco`` from r6, at
8 and 5 threads) ran the ECO of ``bee6a54``; both are ``SIGNOFF PASS``:

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - slice r6eco
     - hub r6eco
   * - setup at SS, hold at FF
     - +25.2 ps, +9.6 ps
     - +34.2 ps, +9.0 ps
   * - clock insertion, skew
     - 262.0 ps, 86.2 ps
     - 158.9 ps, 38.5 ps
   * - IR drop
     - 0.38%
     - 0.22%
   * - cells after synthesis, cell area
     - 22,296, 4,190.4 um2
     - 4,109, 994.6 um2

The slice's ECO changed 48 cells in its first round and 4 in its second; the
hub's found nothing to repair in either round, and its sign-off figures are
those of pass3ecoc. The same frozen RTL gave 22,296 slice cells after
synthesis against 22,283 in pass3; the cause was not looked into.

The top's run r6 (``make top-finish`` at 6 threads, 2 hours) was laid out
with the views of slice and hub r6, since it started before their ECO runs
had ended; its ECO runs read the views of r6eco. Flat timing of top r6 with
the r6eco partitions (``make flat-timing clock-insertion``): functional setup
+29.6 ps at SS, hold -5.1 ps at SS and -12.6 ps at FF (433 endpoints), shift
setup +355.9 ps. Clock insertion at SS ran from 507.6 to 679.2 ps (171.5 ps
of skew), at FF from 321.3 to 462.6 ps (141.2 ps):

.. list-table::
   :header-rows: 1

   * - level, top r6 at SS
     - earliest
     - mean
     - latest
   * - slices 0 and 2
     - 507.6, 509.1 ps
     - 544.4, 545.9 ps
     - 599.6, 601.0 ps
   * - slices 1 and 3
     - 550.4, 544.6 ps
     - 587.2, 581.4 ps
     - 642.3, 636.5 ps
   * - hub
     - 533.4 ps
     - 550.1 ps
     - 575.9 ps
   * - top
     - 532.0 ps
     - 601.8 ps
     - 679.2 ps

These are the faults that the top's clock ECO steps were written for
(Closing the open checks, Top clock at the routed ECO): slices 1 and 3 behind
a level buffer each, the top's registers behind a level buffer too many and
its west port registers behind the slow upper net.

Top run r6eco (``make top-eco`` from r6 at 12 threads, given the flat hold
lists and clock arrivals of r6) took the same clock steps as pass4ecoc: both
upper drivers of the free tree to ``BUFx16f`` (180.9 and 260.6 ps at their
buffer loads), one leaf split (13 registers, 62.1 ps), the level buffer ahead
of the top's registers removed (latest top register 679.2 ps, about 650.8 ps
without it) and those ahead of slices 1 and 3 removed. The clock moved, so
the 3,124 flat hold endpoints waited for the next flat run. Flat timing of
r6eco: functional setup +43.8 ps and hold +19.0 ps at SS, hold -8.2 ps at FF
(112 endpoints); shift setup +375.1 ps. Clock insertion at SS 488.4 to
655.9 ps (167.5 ps of skew), at FF 303.4 to 449.6 ps (146.2 ps):

.. list-table::
   :header-rows: 1

   * - level, top r6eco at SS
     - earliest
     - mean
     - latest
   * - slices 0 to 3
     - 508.0 to 512.9 ps
     - 544.8 to 549.7 ps
     - 599.9 to 604.8 ps
   * - hub
     - 533.8 ps
     - 550.5 ps
     - 576.3 ps
   * - top
     - 488.4 ps (merge buffer 2's credit register)
     - 577.2 ps
     - 655.9 ps (the rasterizer's west port registers)

The four slices now sit within 5 ps of each other, and each spreads over
92 ps by itself. 317 of the top's registers pass 600 ps. The latest are the
west port registers behind the upper net of the free tree whose buffer loads
read 260.6 ps of slew before its driver was upsized; in pass4ecob that net
was 257 um of wire, which a larger driver does not cure (Closing the open
checks, Top clock at the routed ECO). Its length in r6 was not measured. The top's
sign-off of r6eco (``signoff run`` with the r6eco views and partition GDS,
not recorded) is SIGNOFF FAIL on two checks: clock port skew, where 130 of
433 port registers lie more than 50 ps from the mean at every corner (the
rasterizer's port registers, 75.8 ps at SS), and slew, one pin at 334 ps
against 320 at SS (``place6967/A``). Setup +22.3 ps at SS, hold +11.1 ps at
FF, clock slew 39.7 ps at TT, IR drop 2.07%, DRC and LVS clean, cell area
4,902.7 um2. The top's second ECO run (r6ecoeco2, with the flat lists of
r6eco) was started; its results are not in this record.
