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

The top's branches against the partitions' window
-------------------------------------------------

Flat timing of top r6ecoeco2 (``make flat-timing clock-insertion`` with the
r6eco partitions) passed setup and hold in both modes (functional setup
+7.3 ps at SS, hold +11.4 ps at FF), but clock insertion through both levels
ran from 432.8 to 605.9 ps at SS (173.0 ps of skew) and from 271.4 to
417.5 ps at FF (146.1 ps). Its second ECO round had removed the last two
level buffers ahead of the top's root, which moved all of the top's branches
alike: the latest top registers (the rasterizer's) came from 655.9 to
600.2 ps, and the earliest (the free registers) from 488.4 to 432.8 ps.

A probe of the routed top (extracted parasitics, slow corner, each clock
buffer's input arrival and slew and the arrivals of the registers that it
drives) showed where the top's own 167 ps came from:

.. list-table::
   :header-rows: 1

   * - sinks, top r6ecoeco2 at SS
     - earliest
     - mean
     - latest
     - cause
   * - free registers (root ``clktrunk_free``)
     - 432.8 ps
     - 482.1 ps
     - 497.5 ps
     - two upper nets of the tree builder (180 and 118 um of wire, 18 and 12
       leaf buffers, 249.5 and 164.5 ps of slew at the leaves' inputs)
   * - gated registers of the merge buffers, the output stage and the
       reorder buffer
     - 493.3 ps
     - 504.1 to 540.1 ps a gate
     - 548.6 ps
     - gates balanced by the placement estimate at the tree step
   * - the rasterizer's gated registers
     - 472.8 ps
     - 591.5 ps
     - 600.2 ps
     - one ``BUFx16f`` (a repair buffer) drives 144 um of wire to the three
       gates' pads at the west edge, 261.3 ps of slew there, and each pad
       then took 65 ps
   * - partitions
     - 509.2 ps
     - 546 to 551 ps a slice, 551.7 ps the hub
     - 605.9 ps
     -

The slices alone span 96.7 ps at SS (83.3 ps at FF), so the top's registers
can only meet the 100 ps if they lie inside the slices' window. The top's
ECO (``flow/qcu_top/eco_clock.tcl``) now balances each of the top's
branches, a clock gate or the free root, against the middle of the
partitions' window at SS (557.5 ps), by the flat clock arrivals of the run
before: a branch gets ``BUFx4`` pads ahead of its root (30 ps each at SS),
or loses pads there, until its mean lies within half a pad of the target,
and a leaf of the free registers still a pad short gets pads of its own. A
slow net whose driver is already ``BUFx16f`` gets a repeater halfway to its
loads more than 40 um away, one on each side of the driver; a branch behind
such a net waits for the next flat run.

Two ECO runs from r6ecoeco2 took these steps, each after flat timing and
clock insertion of the run before:

- **r6eco3** (one ECO round and the final report, 10 threads): repeaters on
  the rasterizer's pad net and on the two upper nets of the free tree (five
  ``BUFx16f``), and 1 or 2 pads ahead of 18 gates. The free root and the
  gates behind the repeated nets waited. The rasterizer's gated registers
  came from a mean of 591.5 to 544.1 ps, the merge buffers' from 518.7 to
  544.3 ps; the free registers, still unpadded, spread from 413.2 to
  498.0 ps. Flat timing passed (functional setup +61.5 ps, hold +4.5 ps at
  FF).
- **r6eco4** (``make top-eco``, two rounds, 12 threads): three pads ahead of
  the free root, two ahead of each of the two earliest free leaves, one
  ahead of each of the four gates of merge buffer 0, which had waited behind
  the rasterizer's repeated net, and one ahead of two gates of the output
  stage, which had no pad in r6eco3 and yet came 22 ps earlier there (the
  ECO routes a changed cell's nets again, so a pad ahead of one gate
  reroutes the net that feeds its neighbours too).

.. list-table::
   :header-rows: 1

   * - sinks at SS, flat, top r6eco4
     - earliest
     - mean
     - latest
   * - top, all but the rasterizer
     - 515.8 ps (merge buffer 2's credit register)
     - 546.1 to 561.0 ps by unit
     - 592.0 ps (clock pin of reorder buffer bank 4)
   * - top, the rasterizer's gated registers
     - 545.4 ps
     - 548.6 ps
     - 550.2 ps
   * - hub
     - 535.7 ps
     - 552.5 ps
     - 578.2 ps
   * - slices 0 to 3
     - 509.2 to 514.0 ps
     - 546.0 to 550.7 ps
     - 601.1 to 605.9 ps

Through both levels the skew is now 96.7 ps at SS and 83.3 ps at FF, both
within 100 ps: every sink of the top lies inside the slices' own window.
Insertion still reaches 605.9 ps at SS, at the slices' latest registers
(the write-back lane maps behind the map gates), 5.9 ps over 600. Flat
timing of r6eco4: functional setup +20.0 ps at SS, hold +9.0 ps at FF,
shift setup and hold met.

The slice's latest clock paths
------------------------------

Three probes of the routed slice of r6 and r6eco looked for a balance that
routing would keep:

- **Global-route parasitics.** The tree of r6 (``4_cts.odb``) was routed
  globally in a scratch session and timed with ``estimate_parasitics
  -global_routing``. Against the routed and extracted slice, the branch means
  were off by -43 to +2 ps (the capture gates within 2 ps, the window,
  queue and compaction gates and the free registers 27 to 43 ps late), no
  better than the M5 estimate. A balance at global route would not hold
  either.
- **The stock tree builder** on the whole clock net (no trunk, no
  ``-clk_nets``, memories hung on the register tree as before), with and
  without ``-balance_levels`` (the two gave the same database): by the M5
  estimate after the tree, 290.7 to 342.4 ps, about 30 ps later than the
  project's tree and not narrower. It was not routed.
- **Why routed moves did not add up in r6t.** A ``BUFx4`` put ahead of the
  word gate in a session with the slice's SPEF, read again after the edit,
  moved that gate's registers by +18.1 ps and no other branch. The ECO,
  however, routes every net of a changed cell again, and the net ahead of a
  gate is the trunk net that feeds all twelve gates; rerouted, it moves
  every branch. The ECO's later changes therefore keep off the trunk nets.

The slice's latest registers are the write-back lane maps behind the two map
gates (up to 337.1 ps inside the slice). In a session with the routed
parasitics, sizing up buffers of the map gates' own trees moved them
earlier without touching any other branch (a larger master keeps its nets,
so the timer reads the same wires), while a larger map gate (``ICGx2``)
gave 4.6 ps and is left out, since its input is the trunk net. The slice's
ECO (``flow/eco_clock_latest.tcl``) now tries each buffer on the path to
the latest sink one size up, keeps the best while the earliest sink holds,
and goes on to the next latest path.

Slice run **r6eco2** (``make slice-eco`` from r6eco, 6 threads): round 1
took four buffers of the map trees from ``BUFx12`` to ``BUFx16f``
(estimate 337.1 to 324.5 ps; routed and extracted 245.4 to 312.7 ps), round
2 one more (estimate 312.7 to 311.0 ps) and two hold cells. The hub was run
through the same target as r6eco2 and found nothing to repair. A first
attempt at the slice's views started to lay the slice out again from the
floorplan, because the ECO's setting had been put in the block's settings,
which key every stage; it was stopped at the tree step, the routed results
were untouched, the stage files were restored from r6eco, and the setting
moved to the ECO recipe (``32c3555``).

Flat timing and clock insertion of top r6eco4 with slice and hub r6eco2:

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - FF
   * - clock insertion through both levels (``clk``, both modes)
     - 509.1 to 592.0 ps, skew 83.0 ps: PASS
     - 320.4 to 381.2 ps, skew 60.8 ps: PASS
   * - slices 0 to 3
     - 509.1 to 579.8 ps
     - 320.4 to 381.2 ps
   * - top's own sinks
     - 515.8 to 592.0 ps
     - 320.7 to 378.1 ps
   * - flat timing, functional mode
     - setup +19.9 ps, hold +33.5 ps
     - hold +9.1 ps
   * - flat timing, shift mode
     - setup +381.1 ps, hold +33.5 ps
     - hold +9.1 ps

The top's sign-off of r6eco4 (with the views of r6eco) was SIGNOFF FAIL on
one check, electrical: ``place6967/A`` at 336.3 ps of slew against 320 at
SS, in both modes. Clock port skew, setup, hold, DRC, LVS and IR drop passed.
The pin sits on a configuration net that an ``INVx3`` drives to every slice;
the ECO's ``repair_design`` had reported three slew misses in both rounds
and changed nothing, since with routed parasitics it reads no estimate
(EST-0027). The ECO now sizes up such a driver by the timer (a scratch
session on r6eco4: ``INVx3`` to ``INVx5``, 305.8 ps).

The signed-off set of the rebuild
---------------------------------

Top run **r6eco5** (``make top-eco`` from r6eco4 with ``PARTITION_RUN=r6eco2``
and no clock arrivals, 10 threads) took the driver of ``place6967/A``'s net
from ``INVx3`` to ``INVx5`` in its first round (336.3 to 305.8 ps of slew
by the ECO's timer) and found nothing to repair in its second. A first
attempt at the same run had the slew step after the repairs, found nothing,
and was stopped; the step was moved ahead of them (``2f3bbd1``).

The top's sign-off of r6eco5 (``signoff run --record`` with the views and
GDS of slice and hub r6eco2) is **SIGNOFF PASS**: 29 checks passed, with
setup +36.5 ps at SS and hold +10.1 ps at FF, clock port skew 30.1 ps,
electrical limits met, 0 DRC violations, LVS passed, IR drop 2.07% on the
worse rail and 4,910.9 um2 of cell area. With slice and hub r6eco2 (both
``SIGNOFF PASS``, recorded) this is the signed-off set of the rebuild, in
``runs/signoff.csv``.

Flat timing and clock insertion of top r6eco5 with slice and hub r6eco2
(``make flat-timing clock-insertion RUN=r6eco2``): functional setup
+31.6 ps at SS, hold +33.5 ps at SS and +9.1 ps at FF, shift setup +381.1 ps with the same hold figures; clock
insertion 509.1 to 592.1 ps with 83.0 ps of skew at SS and 320.4 to
381.2 ps with 60.8 ps at FF, in both modes. The latest sink is the clock
pin of reorder buffer bank 4 (592.1 ps), the slices' latest registers are
at 579.8 ps. The project's checks on the same set: SLVT share 0.11%
(slice), 0.62% (hub) and 1.16% (top); four channels between partitions,
none over 12 um (11.664 um); the routed floorplan and scan targets of
slice and hub r6eco2 met (8 chains of 637 and of 194 to 195 flops); the
scan shift through the top's nine chains passed (7,552 flops).

The partitions' sign-offs of r6eco2 ran twice: the first pair was ended with
the process group of the top's ECO run that had started them, when that run
was stopped; the second pair ran to the end (slice: setup +26.0 ps, hold
+9.5 ps, clock latency 261.1 ps and skew 61.3 ps, IR drop 0.38%; hub as in
r6eco).

``make signoff`` end to end, run e2e
------------------------------------

The stages of the flow, the timing views and the ECO runs of every level are
now keyed by the content of their inputs (``eb3b00d``), so that
``make signoff`` can go on from where an earlier call ended, and it lays
the top out beside the partitions' ECO runs. ``make signoff RUN=e2e
NUM_CORES=9`` ran from a clean clone of ``550bfe0`` with a new, empty build
folder, except for the two partition layouts: those had been started by
hand (``make RUN=e2e slice-views`` and ``hub-views``, 10 and 5 threads) in a
clean clone of ``77e9df0`` on the same build folder, since their stage
inputs were the same in both commits, and the call took them by their keys
and wrote their views again. A first call on ``eb3b00d`` failed its slice
ECO step within seconds: the top's layout call, made with ``RUN`` set to the
partitions' routed runs, rewrote their view keys while the slice's ECO
copied the same folder, and the copy met a temporary key file. That call
was stopped; ``550bfe0`` gives the top's call the ECO runs' name instead.

The steps, with their times of day (UTC, 26 December) on the 15 cores:

.. list-table::
   :header-rows: 1

   * - step
     - ran
     - result
   * - ``slice_layout``, ``hub_layout``
     - 01:58 to 02:36, by hand; views again at 02:38
     - pass; the slice's synthesized netlist is the same file as r6's
       (22,296 cells)
   * - ``hub_eco``
     - 02:38 to 02:40, 2 threads
     - pass; nothing to repair, as in r6eco
   * - ``slice_eco``
     - 02:38 to 03:59, 4 threads
     - pass; round one sized four buffers of the write-back map gates'
       trees (latest register 337.8 to about 325.1 ps by the ECO's timer),
       round two two more and six hold cells
   * - ``top_layout``
     - 02:38 to 03:47, 9 threads, on the views of slice and hub e2e
     - pass; the routed top reads as top r6 did at the ECO's first
       timing (setup -30.8 ps, hold +3.8 ps)
   * - ``signoff_slice``, ``signoff_hub`` (e2eeco)
     - 04:00 to 04:30 and 04:14, 2 threads each
     - **SIGNOFF PASS** both; slice setup +24.1 ps, hold +9.4 ps, clock
       latency 261.4 ps, skew 62.0 ps, IR drop 0.38%; hub setup +34.2 ps,
       hold +9.0 ps
   * - flat timing before ``top_eco``
     - 04:00 to 04:15
     - functional setup +30.4 ps, hold -5.9 ps at SS and -12.9 ps at FF
       (473 endpoints); insertion 507.9 to 679.2 ps, skew 171.3 ps at SS
   * - ``top_eco`` (e2eeco)
     - 04:15 to 05:47, 9 threads
     - pass; its first round made 21 clock changes (two drivers of the
       free tree's upper level to ``BUFx16f``, one repeater, one leaf
       split, 15 gate pads and two slice level buffers removed) and added
       26 slew buffers and 823 hold buffers of the top's own repair, with
       186 cells sized or swapped for setup; its second round added four
       repeaters on the free tree's upper nets, 8 hold buffers and 6 slew
       buffers, and its detailed route needed the retry on a pin without an
       access point once
   * - flat timing before ``top_eco2``
     - 05:47 to 06:02
     - functional setup +1.2 ps, hold +13.3 ps at SS and -6.7 ps at FF
       (579 endpoints, left by round one to this run); insertion 494.0 to
       594.9 ps, skew 100.9 ps at SS; 306.8 to 384.3 ps, 77.5 ps at FF
   * - ``top_eco2`` (e2eecoeco2)
     - from 06:02, 9 threads
     - its first round had planned its changes by 06:32: the partitions'
       window was 504.7 to 579.1 ps at SS, and 12 clock changes (8 gate pads
       removed, 5 pads added ahead of two gates and two free leaves) with 47
       cells changed in all. Its detailed route stopped on a pin without an
       access point (DRT-1231), and the retry was routing at this commit

The top's third ECO run, its sign-off, flat timing, clock insertion and the
project's other checks had not started at this commit. Each finished step
is keyed, so ``make signoff RUN=e2e`` on the same build folder goes on from
the second ECO run, which starts again from its copy of the first. For the top's ECO runs that holds only if flat timing
writes the same lists again: flat timing and clock insertion of top e2e,
run again into a separate folder, wrote hold endpoint and clock arrival
files equal byte for byte to those that the first ECO run was given.

The top's first ECO run reached flat setup of +1.2 ps only. Its setup
repair ended both rounds with RSZ-0062 (not all setup violations repaired),
32 endpoints left by its own count and the worst at an APB read data
register, ``u_apb.apb_prdata``. The runs of record reached +31.6 ps by
other ECO runs (see above); whether the later ECO runs of e2e recover the
margin was not known at this commit.

``make signoff`` from an empty build folder, on the next machine
------------------------------------------------------------------

The machine that held run e2e was replaced before it ended, and its build
folders were lost with it. ``make signoff RUN=e2e NUM_CORES=10`` then ran
from a clean clone of ``2d50913`` with an empty build folder, from 08:01 UTC
(26 December). It repeated the first run e2e figure for figure wherever
both reached, so the steps are deterministic at these thread counts:

.. list-table::
   :header-rows: 1

   * - step
     - ran
     - result
   * - ``slice_layout``, ``hub_layout``
     - 08:01 to 08:45 and 08:27, 10 and 5 threads
     - pass
   * - ``hub_eco``, ``slice_eco``, ``top_layout``
     - to 08:47, 09:47 and 09:44; 2, 5 and 10 threads
     - pass
   * - ``signoff_slice``, ``signoff_hub`` (e2eeco)
     - to 10:11 and 09:57, 2 threads each
     - **SIGNOFF PASS** both, with the first run's figures: slice setup
       +24.1 ps, hold +9.4 ps, cell area 4,191.5 um2; hub +34.2 ps and
       +9.0 ps
   * - flat timing before ``top_eco``
     - 09:44 to 09:58
     - as the first run: functional setup +30.4 ps, hold -12.9 ps at FF on
       473 endpoints, insertion 507.9 to 679.2 ps at SS
   * - ``top_eco`` (e2eeco)
     - 09:58 to 11:06, 10 threads
     - pass; flat timing after it as the first run's: setup +1.2 ps, hold
       -6.7 ps at FF on 579 endpoints
   * - ``top_eco2`` (e2eecoeco2)
     - from 11:19
     - ended by the kernel at 12:01 (exit 137, out of memory) in its first
       round's detailed route; see below

Sign-off of the top's first ECO run was tried beside it, as
``signoff run signoff/qcu_top.toml`` with the same settings as
``make signoff`` into folders of its own (``--only slack,electrical,clocks``,
then a whole run, which was stopped before it ended). Slack passed (setup
+1.2 ps, hold +5.2 ps by the partitions' views), clocks passed, and so did
lock, placement, size, structure, design, grid, equiv, parasitics, bench,
corners, crossings, power, coverage, routing, lvs and ir. drc, mutants,
gatesim, rtl, sdc, constrained, exceptions, macros, levels, goals, faults and
record had not ended when it was stopped. Electrical failed on three pins
over the 320 ps slew limit, in both modes: ``place7372/A`` at 343.8 ps and
``place7240/A`` at 343.4 ps at SS, on the top's scan enable net ``net7372``,
and ``place6967/A`` at 329.2 ps on the configuration net
``age_limit[5]``. ``net7372`` is driven by a ``BUFx8`` at (12.5, 108.0) um,
west of the hub, and runs 117 um across the hub to the two buffers at
x = 124.5 and 129.3 um. The second ECO run's slew step sized that driver to
``BUFx24``, which left both pins at 324.8 and 324.4 ps by its own timer, and
its ``repair_design`` left them there too (its report after the repairs names
both as violated). The old step sizes drivers only, so the later ECO runs
could not have mended that net, and the top's sign-off would have failed on
it.

``e13538f`` adds a split to the slew step: a net that its largest driver
still leaves within 10 ps of the limit has its far loads (those nearer the
farthest load than the driver) put behind a ``BUFx12f`` repeater at the
middle of the way to them, or at the nearest point of that way outside every
macro and partition. On e2eeco's database, with the driver at ``BUFx24``,
it put the two buffers behind a repeater at (92.9, 108.1) um, 2 um east of
the hub's edge. A routed ECO run from e2eeco with the new step was started
in a build folder of its own, and reached its first round's detailed route;
it was stopped with the others (see below), so no sign-off ran on it.

The second ECO run of the chain was ended by the kernel's out-of-memory
killer: it ran beside that routed ECO run (17 GB) and the whole sign-off run
(6.4 GB in the sign-off command and three DRC processes), and the machine's
47 GB were not enough for the three. The sign-off run and the other ECO run
were then stopped by their process groups, and so was the ``make signoff``
call, whose later steps were timing the unfinished second run's folder.

``make signoff RUN=e2e NUM_CORES=12`` was then started again at 12:07 in
the same clone, updated to ``e13538f``, on the same build folder. Both
partitions' layouts and the top's were taken by their keys. The ECO script
is an input of the partitions' ECO runs as well, so those ran again (slice
12:07 to 13:05 at 6 threads, with no split, since its slew misses are on
delay cells that the step does not size), and their timing views came out
equal byte for byte to those of the first call. Flat timing before the
top's first ECO run gave the same figures as before. In that run's first
round the slew step sized the driver of the top's scan enable net
``net7366`` (76 loads, among them the reorder buffer's ``slot_valid``
registers) from ``BUFx10`` to ``BUFx24``, which still left 339.3 ps, and
then put 55 of its loads behind a repeater at (202.5, 127.2) um; the
timer's figure for the split-off loads, 66.3 ps, has no routed parasitics
behind it. Both partitions'
sign-off runs (e2eeco) were **SIGNOFF PASS** again with the same figures
(slice 13:05 to 13:21, hub to 13:11, 3 threads each). At 13:36 the top's
first ECO run was in its first round's detailed route, with 1,054 cells
changed and 14,323 nets to route again. Its second round, the second and
third ECO runs, the top's sign-off and the project's checks had not
started at this commit; the partitions' ``--record`` rows went into the
clone's ``runs/signoff.csv``, not into this repository's, which keeps the
set of record.

``make signoff`` on a third machine: the router's stop in the top's ECO
-----------------------------------------------------------------------

The machine was replaced again and the build folder was lost.
``make signoff RUN=e2e NUM_CORES=12`` ran from a clean clone of ``e4fbc7f``
with an empty build folder, from 14:01 UTC (26 December). It repeated the
earlier calls' figures wherever they were read:

.. list-table::
   :header-rows: 1

   * - step
     - ran
     - result
   * - ``slice_layout``, ``hub_layout``
     - 14:01 to 14:36 and 14:21, 12 and 6 threads
     - pass
   * - ``hub_eco``, ``slice_eco``, ``top_layout``
     - to 14:38, 15:32 and 15:38; 3, 6 and 12 threads
     - pass
   * - ``signoff_slice``, ``signoff_hub`` (e2eeco)
     - to 15:53 and 15:45, 3 threads each
     - **SIGNOFF PASS** both, with the earlier figures: slice setup
       +24.1 ps, hold +9.4 ps, cell area 4,191.5 um2; hub +34.2 ps and
       +9.0 ps
   * - flat timing before ``top_eco``
     - 15:38 to 15:49
     - as before: functional setup +30.4 ps, hold -12.9 ps at FF on 473
       endpoints, insertion 507.9 to 679.2 ps at SS
   * - ``top_eco`` (e2eeco)
     - from 15:49, 12 threads
     - stopped at 17:00 in its second round; see below

The top's first ECO run changed 1,054 cells in its first round, with the
split of the scan enable net ``net7366`` as before (55 of 76 loads behind a
repeater at (202.5, 127.2) um), and gave 14,323 nets to the router. In the
detailed route's third iteration the router stopped with DRT-1231: pin
``u_merge.g_buffer[3].u_buffer.entry[547]$_DFF_P_/SE`` has no access point.
No cell within 3 um or one row of that register had changed (a comparison of
the instances of the routed top and of the round's result). The router
raises this error when none of a pin's access points lies in the box that
one of its workers routes. The script's retry then destroyed that cell's
wires and ran the detailed route again in the same process: it began with
10,664 violations, reached 466 in its fifth iteration, the count at which
the first route had stopped, and kept exactly 466 through the 64th. The
round then wrote its database with them (236 metal spacing, most of them to
the power rails, 96 end-of-line keep-out, 67 to be checked again, 29 shorts,
19 cut spacing and 19 end-of-line spacing). Its second round, which changed
20 cells, stopped with DRT-1231 again in its first iteration, on
``u_regs.quads_in[6]$_SDFF_PN0_/SE``, and its retry began with 10,248
violations. The call was stopped at 17:00: every later step would have
worked on a database with violations that sign-off's drc check fails.

``f3a06e0`` changes the step. On DRT-1231 the round now ends: it names the
pin's cell in a file beside its results, and ``flow/eco_round.sh`` starts
the round again, in a new process, from its unchanged input, with the signal
nets of every cell so named routed again, three times at most. The clock
step and the flat hold step write the checksums by which a later round
skips them only with the round's database, so a round started again takes
them again. A detailed route that ends with violations, or writes no report,
now ends the round (FLW-0977) instead of handing its database on.

The top's first ECO run was then made again with ``f3a06e0``, by the same
``make top-eco`` call that ``make signoff`` makes, on the same routed top,
partition views and flat timing files (17:02 to 18:26, 12 threads):

- Round 1 stopped with DRT-1231 on the same pin, in the same iteration, and
  started again; the second start changed the same 1,054 cells, gave 14,326
  nets to the router (the register's three other signal nets besides) and
  ended its detailed route with 0 violations in the fifth iteration.
- Round 2 changed 20 cells (the clock step's repeaters), gave 1,231 nets to
  the router and ended with 0 violations, without a stop.

The new check was seen to fail on a bad input: a slice ECO run from e2e with
the route cut after two iterations (``DETAILED_ROUTE_END_ITERATION=1``)
ended its first round with FLW-0977 on 1,245 violations. ``eco_round.sh``
was run on stand-in commands: one that fails without naming a cell ends at
once with its status, one that names a cell twice and then passes is
started three times and passes, and one that always names a cell fails on
its fourth start.

Sign-off of that first ECO run was run as a probe, ``signoff run
signoff/qcu_top.toml`` with the settings of ``make signoff`` and a folder of
its own (10 jobs, 18:26 on). Electrical passed: the split mended the scan
enable nets that had failed it on the earlier machine. So did lock,
placement, size, structure, grid, design, parasitics, equiv, corners,
crossings, bench, coverage, macros, power, gatesim, rtl, routing, ir, lvs,
clocks, exceptions, constrained, sdc and mutants. Slack failed on one hold
path in both modes at FF, ``scan_in[0]`` to
``u_reset.u_core_sync.stage1$_DFF_P_/SI``, by 1.2 ps (setup passed).
DRC passed too (the deck on 154 of the die's 770 windows, as the command
draws them), and so did levels and goals. Record failed, as it must for a
run without ``--record``: its setup slack, +2.7 ps, is not within 2% of the
period of the +36.5 ps of top r6eco5, the set of record. The verdict was
SIGNOFF FAIL on slack and record, with 28 checks passed.

Flat timing after it (``make flat-timing`` and ``make clock-insertion``, as
``make signoff`` runs them before the second ECO run) read functional setup
+2.7 ps, hold +15.8 ps at SS and -4.9 ps at FF on 166 endpoints (-5.5 ps on
167 in shift mode; the earlier first ECO run, without the split and the
clean route, left -6.7 ps on 579), and clock insertion 494.1 to 598.6 ps
with 104.5 ps of skew at SS, 307.0 to 387.5 ps with 80.5 ps at FF. The
second ECO run was then started by the same make call as ``make signoff``
makes (10 threads, from 18:39): its first round changed 44 cells and gave
2,215 nets to the router. Its first round routed with no violation and no
stop (0 violations in the fifth iteration); its clock step moved branch pads
and repeated one clock net, and its hold step left the 1,311 flat hold
endpoints to the next flat run, since the clock moved. Its second round
found no slack, slew or capacitance miss and left the database as it stood;
the run ended at 19:25. Flat timing after it read functional setup
+24.4 ps, hold +18.3 ps at SS and -2.8 ps at FF on 21 endpoints (the same
in shift mode), which the third ECO run takes as its hold list, and
functional clock insertion 494.2 to 594.9 ps with 100.7 ps of skew at SS,
0.7 ps over the target, and 307.1 to 384.0 ps with 76.9 ps at FF. The third
ECO run, the top's sign-off and the project's checks did not run. The partitions' ECO runs were not made again
with ``f3a06e0``, whose ECO script is one of their inputs; the next ``make
signoff`` on this build folder runs them again.

``make signoff`` to its end on the same build folder
----------------------------------------------------

The third machine kept its build folder. ``make signoff RUN=e2e
NUM_CORES=12`` ran again in the same clone and build folder, from 19:58 UTC
(26 December), on ``f0ba10f``. At about 20:10, before any step that reads it had
started, the clone was brought to ``d026c1c``, which changes only the top's
ECO clock step (``flow/qcu_top/eco_clock.tcl``, below); no running step and
no step that had ended reads that file, and the call's own script
(``scripts/signoff.sh``) and the Makefile are the same in both commits. Every
step therefore ran on the content of ``d026c1c``.

The change. In the previous call's second ECO run (e2eecoeco2, above) the
clock step repeated one clock net on one half of the free registers' tree
(``eco_clock_repeat_1``), and the whole free branch waited for the next
flat run. Nothing then moved two leaves on the other half,
``clkbuf_leaf_10`` and ``clkbuf_leaf_14``, whose driver the first ECO run had
sized up from ``BUFx8`` to ``BUFx16f``: their 40 registers were the
earliest sinks through both levels at 494.2 to 499.7 ps, 48 ps short of the
target, and the skew was 100.7 ps at SS. The third ECO run takes no clock
arrivals, so nothing would have moved them. With ``d026c1c`` a free leaf
waits only if a repeated net lies above it. A plan-only session on the
first ECO run's database with the flat arrivals after it listed two pads
ahead of each of those leaves and the same 13 other changes as before; the
first ECO run's plan is the same as before, since its free branch did not
wait. Setup slack from those 40 registers was at least +136.5 ps in the
top's own timer on e2eecoeco2, so 60 ps of later launch leaves it positive.

.. list-table::
   :header-rows: 1

   * - step
     - ran
     - result
   * - ``slice_layout``, ``hub_layout``, ``top_layout``
     - kept by their keys
     - pass
   * - ``slice_eco``, ``hub_eco`` (again: ``f3a06e0`` changed their ECO
       script)
     - 19:58 to 20:58 and 20:01; 6 and 3 threads
     - pass
   * - ``signoff_slice``, ``signoff_hub`` (e2eeco)
     - to 21:18 and 21:08, 3 threads each
     - **SIGNOFF PASS** both, with the earlier figures: slice setup
       +24.1 ps, hold +9.4 ps; hub +34.2 ps and +9.0 ps
   * - flat timing before ``top_eco``
     - to 21:14
     - as before: functional setup +30.4 ps, hold -12.9 ps at FF on 473
       endpoints, insertion 507.9 to 679.2 ps at SS
   * - ``top_eco`` (e2eeco)
     - 21:14 to 22:27, 12 threads
     - pass; as the same run made by hand with ``f3a06e0``: round 1 stopped
       once with DRT-1231 on the same pin, started again and routed with 0
       violations; round 2 routed clean
   * - flat timing before ``top_eco2``
     - to 22:42
     - as before: setup +2.7 ps, hold -4.9 ps at FF on 166 endpoints,
       insertion 494.1 to 598.6 ps with 104.5 ps of skew at SS
   * - ``top_eco2`` (e2eecoeco2)
     - 22:42 to 23:13
     - pass; 15 clock changes, the 13 of before and 2 pads each ahead of
       ``clkbuf_leaf_10`` and ``clkbuf_leaf_14``; 58 cells changed, 2,832
       nets routed again with 0 violations; round 2 found nothing to repair
   * - flat timing before ``top_eco3``
     - to 23:27
     - functional setup +27.3 ps, hold +18.3 ps at SS and -2.8 ps at FF on
       21 endpoints; insertion 508.3 to 592.8 ps with **84.5 ps** of skew at
       SS (was 100.7), 319.9 to 383.9 ps with 64.0 ps at FF
   * - ``top_eco3`` (e2eecoeco2eco3)
     - 23:27 to 00:30
     - pass; no clock arrivals given and no clock change; round 1 put 593
       delay cells on the 1,212 top-level endpoints of the flat hold lists
       (those within 10 ps at either corner, 21 of them short at FF) and
       routed 7,774 nets with 0 violations; round 2 changed 1 cell and routed 153
       nets with 0 violations
   * - ``flat_timing``, ``clock_insertion`` (e2eecoeco2eco3)
     - beside ``signoff_top``, to 00:53
     - pass: functional setup +27.6 ps, hold +26.3 ps at SS and +3.0 ps at
       FF (shift mode the same for hold, setup +376.8 ps); insertion 508.3
       to 593.2 ps with 84.9 ps of skew at SS, 319.8 to 383.9 ps with
       64.1 ps at FF, in both modes
   * - ``vt``, ``channels``, ``slice_routed``, ``hub_routed``,
       ``four_state``, ``scan_top``
     - beside ``signoff_top``, to 00:58
     - pass: SLVT slice 0.11%, hub 0.62%, top 1.13%; channels 11.664 um
       between the slices of a row, 4.020 and 4.080 um beside the hub;
       the nine chains of the top shifted
   * - ``signoff_top`` (e2eecoeco2eco3, ``--record``)
     - 00:30 to 01:06, 12 jobs
     - **SIGNOFF PASS**, 29 checks passed: setup +29.3 ps at SS, hold
       +11.5 ps at FF, drc 0 (the deck on 154 of the die's 770 windows, as
       the command draws them), lvs, electrical, clocks, ir 2.07% on the
       worse rail; cell area 5,021.5 um2, 30,864 placed cells

The call ended at 01:06 with 19 steps passed and none failed. Every level
is ``SIGNOFF PASS`` with ``--record``, so the clone's ``runs/signoff.csv``,
copied here, makes slice and hub e2eeco and top e2eecoeco2eco3 the set of
record. The pictures ``qcu_slice_route.png``, ``qcu_hub_route.png``,
``qcu_top_route.png`` and ``qcu_top_small.png`` are of these runs
(``flow/save_image.tcl`` and ``flow/qcu_top/image.tcl`` on their final
databases, scaled with ImageMagick). Against the set of record before (top
r6eco5) the top's setup slack is 7.2 ps less and its hold slack 1.4 ps
more; flat setup is 4.0 ps less, flat hold at FF 6.1 ps less, and the skew
through both levels 1.9 ps more at SS.
