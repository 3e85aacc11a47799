Partition clock tree and routing
================================

Both partitions were taken from the placed databases of the reshaped outlines
(:doc:`partition_place`) through clock tree synthesis, global routing and
detailed routing in runs of their own (``RUN=route1``), with ``make
slice-cts slice-grt slice-finish`` at ``NUM_CORES=4`` and the same ``hub-``
targets at ``NUM_CORES=2``. The placed databases were copied from the base
runs, whose inputs are unchanged except for the later-stage settings, so
placement was not run again. Tree options were first tried in scratch
sessions that build the tree on the placed slice and report it without timing
repair (about a minute each).

Unless stated otherwise, arrivals are the late clock arrivals at the slow
corner with the 5% derate and the clock port's driving cell included, from
placement parasitics with clock wires on M5. Skew is the spread of those
arrivals over all register and macro clock pins.

Stock tree
----------

The stock tree was tried first on the current slice. The tree builder puts
the twelve clock gates on a tree of their own, three buffers deep, and builds
a separate tree below each gate. The gates' clock pins then arrived between
158 and 234 ps, and the registers between 299 and 369 ps::

    Clock net "clk" for macros has 12 sinks
      Average sink wire length 127.69 um, Path depth 3 - 3
     335.1 source latency u_write_back.read_address[3]$_DFF_P_/CLK ^
    -136.8 target latency u_write_back.g_set[0].g_beat[1].u_capture_gate.u_icg/CLK ^
     228.3 setup skew

The spread came from the branches, not from inside them: the free registers
arrived at 276 to 312 ps and the window's entry branch at 339 to 354 ps,
while no branch spread by more than 16 ps. ``-balance_levels`` changed
nothing, and a single cluster for the gates (``-macro_clustering_size 12``)
took only 5 to 20 ps off.

The scoreboard banks were 76 ps later than their registers. The hook hung each
bank's two clock pins (25 fF each) on the nearest register leaf, which then
drove 116 fF with a slew of 143 ps. The nearest leaf was also a gated one
(``u_compaction.u_word_gate``), so the banks would have been clocked only while
that gate was open. The banks must stay on the ungated clock.

Trunk and balanced branches
---------------------------

The tree is now built in three steps. Before the tree builder runs, one
``BUFx16f`` at the centroid of the gates drives all twelve gate clock pins
directly, and a second one drives the free registers. Only the nets below
those (the free net and each gate's output) are handed to the tree builder
with ``-clk_nets``, so the gates are no longer buffered three deep. After the
tree is built, each bank gets its own ``BUFx12`` beside its pins, fed from the
net above the nearest free leaf buffer. Then each branch (a gate's or the
free root's) whose mean arrival falls short of the latest branch gets
``BUFx4`` buffers ahead of its root pin until it is within half a buffer.

.. list-table::
   :header-rows: 1

   * - slice, before timing repair
     - stock tree
     - trunk and balance
   * - register arrivals (ps)
     - 299 to 369
     - 273 to 317
   * - bank arrivals (ps)
     - 345 to 387
     - 308 to 315
   * - gate clock pins (ps)
     - 158 to 234
     - 89 to 184
   * - skew (ps)
     - 89
     - 44
   * - setup WNS, slow (ps)
     - +26.2
     - +22.3
   * - endpoints failing hold
     - 2,860
     - 3,053
   * - balance buffers
     - 9
     - 20

The latest branch is the window's entry branch (392 registers over
69 x 31 um), at a mean of 294 ps. Its subtree of three levels sets the
insertion delay. Cluster sizes of 30 and automatic clustering were tried and
gave no shorter tree.

Hold
----

Most hold repair is on the partition inputs. Of the 3,038 endpoints failing
hold at the fast corner before repair, 2,048 are the ``ret_data`` registers
(eight for each input bit) at a median of -85 ps and a worst of -122 ps. The
-65 ps input margin, the 10 ps uncertainty and the derate on the capture
clock add up to that. Next come 400 register paths (worst -42 ps), 217 scan
enable pins and the bank write-data inputs, which need 50 ps of hold.

Timing repair after the tree re-reads the constraints with
``::clock_tree_built`` set, so that the port budgets follow the tree, frees
the ``HB`` delay cells and repairs with a 15 ps hold margin. On the slice it
inserted 3,338 hold buffers, almost all ``HB4xp67``, and met hold. It also
stacked up to four ``HB4xp67`` on a ``ret_data`` input (95 ps each at the slow
corner against 37 ps at the fast one), which left the slow corner 35 ps short
of setup on those inputs::

    ret_data[335] (in) ... hold5218 hold5158 hold5219 input826 hold5159
    -35.1 slack (VIOLATED)    setup, slow
     84.7 slack (MET)         hold, fast

Repair after global routing removed 21 buffers and met setup at its own estimate.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slice after tree
     - slice after global route
     - slice routed
     - hub after tree
     - hub after global route
     - hub routed
   * - insertion, latest register (ps)
     - 317
     -
     - 332
     - 209
     -
     - 201
   * - skew (ps)
     - 52
     -
     - 81
     - 35
     -
     - 37
   * - setup WNS / TNS, slow (ps)
     - -35.1 / -537
     - +0.8 after repair
     - -12.6 / -33.7
     - -1.9 / -7.6
     - +0.4 after repair
     - -6.1 / -22.3
   * - hold WNS / TNS, slow (ps)
     - +32.8 / 0
     - +15.0 after repair
     - +35.3 / 0
     - +40.0 / 0
     - +15.0 after repair
     - +37.3 / 0
   * - setup WNS, fast (ps)
     - +210.5
     -
     - +225.4
     - +202.1
     -
     - +202.0
   * - hold WNS / TNS, fast (ps)
     - +8.9 / 0
     -
     - -0.9 / -1.5
     - +13.8 / 0
     -
     - +12.3 / 0
   * - hold buffers inserted
     - 3,338
     - 245
     -
     - 918
     - 18
     -
   * - global route overflow
     -
     - 0 (M2 43%, M3 38%)
     -
     -
     - 0 (16% overall)
     -
   * - detailed route violations
     -
     -
     - 0
     -
     -
     - 0

The figures after the tree come from a session of their own on
``4_cts.odb`` with placement parasitics. Those after global routing are the
flow's repair log. Those after routing come from a session on ``6_final.odb``
with the flow's extracted parasitics, read for each corner. Both partitions
streamed to GDS with the banks and the primitive table left empty
(``GDS_ALLOW_EMPTY = fake.*``). The slice's routed cells contain 5,294
``HB4xp67`` and the hub's 1,039.

With routed parasitics the slice's skew grew from 52 to 81 ps. The branch
subtrees, which spread by at most 16 ps on the M5 estimate, now spread by up
to 40 ps inside themselves (``u_compaction.u_word_gate`` 266 to 306 ps). The
layers that the router gave the clock nets were not examined. The two map branches also came out 15 to 25 ps late, because
their last balance buffer overshot (the first buffer was assumed to add 20 ps
and added about 30).

.. image:: qcu_slice_route.png

Views
-----

``make slice-views`` and ``make hub-views`` write the abstract LEF and one
Liberty model for each corner into ``build/flow/BLOCK/RUN/views/``. Each
model is written in a session with only its own corner loaded, from the
routed database and its extracted parasitics, with an ideal drive on the clock
port in place of the constraints' driving cell, which the model would
otherwise count into every arc. The clock-to-output of ``rast_credit`` in the
hub's models is 163 ps in the fast one and 291 ps in the slow one.

Sign-off
--------

``signoff run --only timing,layout`` was run on both routed partitions from
copies of the configurations whose ``[files]`` name the ``route1`` results.

.. list-table::
   :header-rows: 1

   * - check
     - slice
     - hub
   * - setup, ``func`` at SS
     - -12.6 ps, 8 endpoints, ``u_write_back.out_set`` to ``out_quad[139]``
     - -2.65 ps, 4 endpoints, ``rast_data[21]`` to ``u_input.entry[216]``
   * - hold, worst (FF)
     - +3.2 ps
     - +12.3 ps
   * - clock latency, skew (sign-off's figures)
     - 261 ps, 75.5 ps
     - 163 ps, 34.6 ps
   * - ``port_buffers``
     - fail, ``scan_out`` ports without a buffer
     - fail, ``scan_out`` ports without a buffer
   * - IR drop, VDD
     - fail, 1.43% at bank 3
     - fail, 0.517% at ``clkbuf_memory_0``
   * - routing, placement, grid, macros, clocks, sdc, constrained, exceptions
     - pass
     - pass

The slice's drop follows from the banks' power in their Liberty view
(40.3 mW of sign-off's 44.7 mW, against 7.2 mW in the grid's estimate).
Sign-off finds no buffer between the ``scan_out`` ports and the last flop of
each chain.
The ``drc`` and ``lvs`` checks and the logic checks were not run.

Open points
-----------

Routed, the slice misses the partition's clock budgets. Its latest register
is clocked 332 ps after the edge at the port (about 297 ps without the port's
driving cell and the derate) against 250 ps, and its registers spread by 81 ps
against 50 ps. The gated subtrees are three buffers deep and the gate adds
about 50 ps, so a shorter tree needs a second gate for the widest branches or
a subtree built for fewer levels. The balance should also be measured on
clock wires of the layers that the router uses, and its first buffer counted
at 30 ps.

The slice misses setup by 12.6 ps on the write-back set select
(``u_write_back.out_set``, fanout over 1,000) into ``out_quad``, the path that
was already the worst after placement, and the hub by 2.65 ps on a
``rast_data`` input. Neither was repaired after routing.

The inputs' hold margin and their 500 ps setup budget leave a narrow window
at the slow corner once the delay cells are counted, because an ``HB4xp67``
is 2.6 times slower at the slow corner than at the fast one. Plain buffers
for the first part of the margin would keep more setup slack.

The stock final report reads one set of parasitics for both corners, so its
fast-corner hold is only an estimate. Sign-off extracts its own.
