Reset and scan simulations
==========================

Two short simulations cover what the sign-off command does not: that no
control output of ``qcu_top`` is unknown after reset, and that every scan
chain of the placed partitions shifts. Both run from the repository root and
write only to ``build/simchecks``.

.. list-table::
   :header-rows: 1

   * - target
     - simulator
     - sources
     - run time
   * - ``make sim-four-state``
     - Icarus Verilog 13 (``-g2012``)
     - RTL of ``designs/qcu_top.json``, macro models, ``tests/icg_model.v``,
       ``tests/four_state_tb.sv``
     - under 1 s
   * - ``make sim-scan``
     - OpenROAD, Yosys, Icarus Verilog 13
     - ``3_place.odb`` and ``scan_chains.txt`` of each partition's run,
       ``tests/scan_shift.tcl``, ``tests/scan_shift_tb.sv``
     - about 5 s (hub) and 30 s (slice)

Each prints one line starting with ``PASS`` or ``FAIL`` and exits non-zero on
failure. A missing database, a tool error or a run without a verdict also
fails. The RTL was that of commit ``1aa388b``. The placed databases were the
ones present in ``build/flow`` at the time, so the chain lengths below belong
to that placement.

Four-state reset
----------------

Every register starts unknown, as Icarus leaves it. ``clk`` runs at 1 ns and
``apb_pclk`` at 10 ns. ``rst_n`` is held low across 6 rising edges of ``clk``
and ``apb_presetn`` across 3 rising edges of ``apb_pclk``, the minimum lengths
of the Interface chapter, section Resets, and each is released on a falling
edge. All other inputs are held at idle values (valids and credits 0,
``blend_ready`` 1, ``scan_en`` and ``test_mode`` 0, data 0).

Outputs are sampled on every falling edge of ``clk`` for 400 cycles:

.. list-table::
   :header-rows: 1

   * - outputs
     - checked from
   * - ``rast_ready``, ``blend_valid``, ``disp0_valid`` to ``disp3_valid``,
       ``ret0_ready`` to ``ret3_ready``
     - the 5th ``clk`` edge after ``rst_n`` is released
   * - ``apb_pready``, ``apb_pslverr``
     - the 3rd ``apb_pclk`` edge after ``apb_presetn`` is released
   * - ``apb_prdata``
     - the end of the first APB read

``ID`` and then ``CONTROL`` are read. The first read starts 6 ``apb_pclk``
cycles after the APB outputs are first checked, to keep clear of the early
``apb_pslverr`` window after the core domain leaves reset. The reads must return their reset
values without ``apb_pslverr``. The current design passes::

    read of 0x000 returned 51435501 after 1 wait cycles
    read of 0x004 returned 00000020 after 4 wait cycles
    samples: 400 core, 356 apb response, 266 apb_prdata
    PASS four-state reset

Icarus builds the RTL with no change and no workaround. It prints 24 notes,
six for each slice from five source lines, that a constant select in
``always_comb`` makes the process sensitive to the whole vector. Such a process
only wakes more often and computes the same values.

The clock-gate cell ``ICGx1_ASAP7_75t_L`` has Verilog in the kit only under
its RVT name, so ``tests/icg_model.v`` is a simulation model of the kit cell.
Its enable latch is transparent while ``CLK`` is low and holds
``ENA | SE``, and ``GCLK`` is ``CLK`` and the latch.

Scan shift
----------

For each partition, OpenROAD reads ``3_place.odb`` and writes its netlist
without the tap cells. The script first checks that the number of SDFH flops
in the database equals the sum of the chain lengths in ``scan_chains.txt``,
so no flop is left off a chain. Cell models are generated at run time by Yosys
from the LVT and SLVT Liberty files of the TT corner (SLVT buffers are placed
by timing repair). The macros use the models in ``rtl/macros``, and the clock
gate uses the model above.

The testbench holds ``scan_en``, ``test_mode`` and ``rst_n`` at 1, leaves the
functional inputs open and shifts at 5 ns. Each ``scan_in`` bit gets its own
pseudo-random sequence, 256 bits longer than the longest chain. Each
``scan_out`` must return its sequence after exactly the chain's length,
inverted when the length is odd, since SDFH has only the ``QN`` output. Every
bit after the chain has filled is compared.

.. list-table::
   :header-rows: 1

   * - partition
     - scan flops
     - chain lengths (0 to 7)
     - output
     - result
   * - ``qcu_hub``
     - 1,559
     - 194, then 195 on chains 1 to 7
     - chain 0 not inverted, chains 1 to 7 inverted
     - PASS
   * - ``qcu_slice``
     - 5,096
     - 637 on every chain
     - inverted
     - PASS

Failures on bad inputs
----------------------

Each check was run once on a bad input and failed as required.

.. list-table::
   :header-rows: 1

   * - command
     - bad input
     - result
   * - ``make sim-four-state FOUR_STATE_ARGS=+reset_cycles=0``
     - ``rst_n`` never asserted
     - FAIL, 4,010 unknown samples and a ``CONTROL`` read of ``000000xx``
   * - ``make sim-scan-slice SCAN_BREAK="open 3"``
     - scan input of the middle flop of chain 3 left open
     - FAIL, chain 3 wrong in 256 of 256 bits, no delay matches
   * - ``make sim-scan-hub SCAN_BREAK="bypass 5"``
     - chain 5 skips its middle flop
     - FAIL, chain 5 matches 194 flops, not inverted, instead of 195 inverted
   * - ``make sim-scan-hub RUN=missing``
     - no placed database
     - FAIL, the partition could not be simulated

``SCAN_BREAK`` changes only the netlist copy ``*_broken.v``, never the
database. From the slice run::

    scan: chain 3 broken (open) at u_write_back.g_map\[0\].map_word\[45\]$_DFF_P_
    chain 3: 256 of 256 bits wrong for 637 flops, and no delay matches
    FAIL scan shift: 1 of 8 chains of qcu_slice broken

Not covered
-----------

* RTL simulation is optimistic for unknowns, because an ``if`` or ``case`` on
  an unknown value takes a known branch. A four-state run of the gate netlist
  was not made.
* Only one reset sequence is run, with both pins asserted from time zero.
  Reset during traffic, ``apb_presetn`` alone and ``test_mode`` = 1 are not
  covered here. The design also leaves reset with every control output known
  after a ``rst_n`` pulse of 1 cycle, so this check cannot show the need for
  the 6-cycle minimum.
* Data outputs (``blend_data``, ``dispN_data``) and ``scan_out`` of the top
  are not checked for unknowns.
* The scan run covers the partitions after placement only. The top's own
  chains (``scan_in`` bits 8 to 0) and the netlists after clock tree and
  routing are not simulated.
* The shift is simulated without delays, so shift hold and setup are left to
  static timing. Capture with ``scan_en`` = 0 is not simulated.

Level checks
------------

Three more checks hold each level to figures of the specification that the
sign-off command does not measure: the SLVT share of the cells, the width of
the plain channels between partitions, and utilization on the routed
database. Each is a make target in ``scripts/level_checks.mk``. The targets
were run with that file given as a second makefile
(``make -f Makefile -f scripts/level_checks.mk``), which is the same as
including it at the end of the Makefile.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - input (variable)
   * - ``make check-vt``
     - ``scripts/check_vt.py``
     - ``6_final.v`` of each level (``SLICE_NETLIST``, ``HUB_NETLIST``,
       ``TOP_NETLIST``), limit ``VT_LIMIT`` = 28
   * - ``make check-channels``
     - ``scripts/check_channels.tcl``
     - the top's placed database (``CHANNEL_DB``)
   * - ``make slice-check-routed``, ``make hub-check-routed``
     - ``scripts/check_floorplan.tcl``
     - ``6_final.odb`` of the partition (``SLICE_ROUTED_DB``,
       ``HUB_ROUTED_DB``)

A missing input fails the target with a line naming the file. OpenROAD runs
with ``CHECK_CORES`` = 2 threads. The route1 netlists and databases of the
partitions were the ones present in ``build/flow`` at the time.

SLVT share
----------

The Specification chapter, section Cell mix, allows SLVT for at most 28% of
the cells at every level. ``check_vt.py`` reads the final netlist and counts
the instances of each standard cell by the suffix of its name (``_SL``,
``_L``, ``_R``). The share is SLVT over all three. Macros and partitions
(``fakeregfile*``, ``fakeram*``, ``qcu_slice``, ``qcu_hub``) are left out,
and so are fillers, decaps, taps and tie cells. Tie cells are left out
because their number follows how the flow splits constant nets, and leaving
them out can only raise the share. The script fails on a share over the
limit, a netlist that cannot be read, has no standard cell, holds more than
one module or ends before ``endmodule``, a statement it cannot parse, and a
master with no known threshold voltage.

.. list-table::
   :header-rows: 1

   * - level
     - netlist
     - SLVT
     - LVT
     - left out
     - SLVT share
     - result
   * - ``qcu_slice``
     - route1 ``6_final.v``
     - 20
     - 28,904
     - 6 macros, 487 tie cells
     - 0.07%
     - PASS
   * - ``qcu_hub``
     - route1 ``6_final.v``
     - 18
     - 5,717
     - 1 macro, 47 tie cells
     - 0.31%
     - PASS
   * - ``qcu_top``
     - stand-in, see below
     - 0
     - 19,767
     - 5 macros, 5 partitions, 5,863 taps, 369 tie cells
     - 0.00%
     - PASS

No RVT cell was found at any level. The flow writes ``6_final.v`` without
fillers, decaps and taps, so only the top's stand-in had taps to leave out.
The top has no routed netlist yet, so
``make check-vt`` with the default ``TOP_NETLIST`` fails
(``check-vt: FAIL .../qcu_top/base/6_final.v is missing``) after counting
both partitions. The top's figures come from a stand-in that OpenROAD wrote
with ``write_verilog`` from the top's placed ``3_place.odb``, given as
``TOP_NETLIST``. They say nothing about the SLVT that the top's clock tree
and timing repair will add.

.. list-table::
   :header-rows: 1

   * - command
     - bad input
     - result
   * - ``make check-vt RUN=route1 SLICE_NETLIST=<copy> TOP_NETLIST=<stand-in>``
     - copy of the slice netlist with every third LVT logic cell renamed to
       SLVT
     - FAIL, ``qcu_slice SLVT share 33.38% over 28%``, the other two levels
       pass
   * - ``check_vt.py <hub 6_final.v> 0.25``
     - limit under the real share
     - FAIL, ``qcu_hub SLVT share 0.31% over 0.25%``
   * - ``check_vt.py <copy>``
     - one ``INVx1`` renamed to ``INVx1_ASAP7_75t_SRAM``
     - FAIL, ``1 masters ... have no known threshold voltage``
   * - ``check_vt.py <copy>``
     - the hub netlist cut off after 400,000 bytes
     - FAIL, ``cannot parse the statement 'unterminated HB4xp67_ASAP7_75t_L
       hold1644 ( . A'``
   * - ``check_vt.py <empty file>``, then a module with no cell
     - empty netlist
     - FAIL, ``no module``, then ``no standard cell``
   * - ``check_vt.py <missing file>``
     - no netlist
     - FAIL, ``cannot read ...: No such file or directory``

The script counts instance statements only. A netlist with parameter
overrides, a compiler directive or hierarchy is not parsed and fails.

Channels between partitions
---------------------------

The plain channels between partitions must be at most 12 um wide
(Top-level Physical Design chapter, section Outline). ``check_channels.tcl``
reads the top's database, requires exactly four ``qcu_slice`` and one
``qcu_hub``, all placed, and takes every pair of partitions whose boxes
overlap in x or in y. Such a pair faces across the other axis. It forms a
channel when no other partition or macro reaches into the space between
them, and the gap is then measured. Overlapping partitions are a miss.

On the top's placed database (``build/topflow``, ``base`` run), as a
stand-in for the routed top:

.. list-table::
   :header-rows: 1

   * - pair
     - axis
     - gap (um)
     - result
   * - ``u_slice0`` and ``u_slice1``
     - x
     - 11.718
     - ok
   * - ``u_slice2`` and ``u_slice3``
     - x
     - 11.718
     - ok
   * - ``u_hub`` and ``u_slice0``
     - y
     - 4.020
     - ok
   * - ``u_hub`` and ``u_slice2``
     - y
     - 4.080
     - ok
   * - ``u_slice0`` and ``u_slice2``
     - y
     - not a channel, ``u_hub`` between
     -
   * - ``u_slice1`` and ``u_slice3``
     - y
     - not a channel, reorder buffer bank 0 between
     -

The result is ``channels: PASS 4 channels between partitions, none over
12.0 um``. The spine between ``u_slice1`` and ``u_slice3`` (54.54 um) is not
taken for a channel only because the reorder buffer banks reach into it.
The banks cover 171.07 to 223.71 um of the 170.21 to 324.81 um that the two
slices share in x, so a floorplan that moved the row out of that range would
make the spine fail as a 54.54 um channel.

.. list-table::
   :header-rows: 1

   * - command
     - bad input
     - result
   * - ``make check-channels CHANNEL_DB=<copy>``
     - ``u_slice1`` moved 1.296 um east by odb (placement status set to
       ``PLACED`` for the move and back to ``FIRM``)
     - FAIL, ``u_slice0 to u_slice1 in x, 13.014 um over 12.0 um``
   * - ``make check-channels CHANNEL_DB=<copy>``
     - ``u_slice3`` deleted by odb
     - FAIL, ``3 qcu_slice and 1 qcu_hub, expected 4 and 1``
   * - ``make check-channels CHANNEL_DB=<missing>``
     - no database
     - FAIL, ``check-channels: FAIL ... is missing``

Routed utilization
------------------

The utilization targets (54% in the slice and 56% in the hub, cells and
macros over the core) hold for the routed design. ``slice-check-routed`` and
``hub-check-routed`` run the floorplan check unchanged on ``6_final.odb``,
through the same flow call as ``make slice-check``. The check adds the area
of every instance of the block, so on a routed database the fillers and
decaps that fill the rows count toward utilization. Both targets therefore
fail on the route1 databases, and their utilization figure is not the one
that the specification means.

.. list-table::
   :header-rows: 1

   * - level
     - check (every instance)
     - cells and macros
     - with taps
     - fillers and decaps
     - target
   * - ``qcu_slice`` route1
     - 94.2%, MISS
     - 54.67%
     - 55.03%
     - 39.16%
     - 54%
   * - ``qcu_hub`` route1
     - 97.7%, MISS
     - 59.66%
     - 60.09%
     - 37.61%
     - 56%

The last four columns came from a one-off OpenROAD query over the same
databases, which sorted the instances by master name (``FILLER*``,
``DECAP*``, ``TAPCELL*``, macros, the rest). It is not part of the
repository. Without the fill, both partitions are over their targets after
routing: the slice by 0.7 points and the hub by 3.7 points.

The routed runs also miss on two other items:

* No scan chain can be traced at either level, because hold repair put
  ``HB4xp67`` buffers on the scan paths and the trace passes only ``SDFH*``
  and ``BUFx*`` cells. Chain 0 of the hub stops at ``hold1073`` and that of
  the slice at ``hold9608``. Whether the routed chains are whole was not
  checked here.
* The hub's width limit in the check, 62.3 um, is under the 66.258 um
  outline of the route1 hub.

Every other item passed at both levels: constraints, legal placement, macro
orientations and pin channels, keep-out, pin edges, layers and both supply
grids. The slice took 56 s and the hub 18 s. A missing database fails with
``slice-check-routed: FAIL build/flow/qcu_slice/missing/results/6_final.odb is missing``.
No routed database was planted with a bad value for these targets, since
they already fail on the route1 data.

After these runs the floorplan check leaves fill and decap cells out of
utilization (taps still count) and traces a chain through ``HB`` delay cells
as well as buffers. On the same route1 databases it then reads 55.0% for the
slice and 60.1% for the hub, both misses, and 8 whole chains at each level
(5,096 and 1,559 flops). The hub's width miss remains, since the check's
limit already belongs to the corrected outlines of run pass2.

Flat timing and clock insertion
-------------------------------

Two OpenSTA scripts time the whole hierarchy flat, with the top's netlist
linked to the final netlists of ``qcu_slice`` and ``qcu_hub``. Each level's
SPEF is read at both corners, the slice's once for each of ``u_slice0`` to
``u_slice3``. The top's constraints of the mode are read last, with clocks
propagated. ``make flat-timing`` reports setup at the slow corner and hold at
both, and ``make clock-insertion`` reports the late clock arrival at every
flop and macro clock pin. Both run ``func`` and ``shift``, write to
``build/flat`` and exit non-zero on a miss.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - inputs
     - a missing netlist or SPEF fails
   * - warnings
     - more than 10 while linking, reading the SPEF or reading the constraints fail
   * - parasitics
     - more than 10 drivers with loads and without parasitics fail, at each corner
   * - slack
     - any negative setup or hold slack fails
   * - crossings
     - no timed path from the hub into a slice's registers, or back, fails
   * - insertion
     - over 600 ps fails (``QCU_INSERTION_LIMIT``), at each corner and clock
   * - skew
     - over 100 ps fails (``QCU_SKEW_LIMIT``), at each corner and clock
   * - levels
     - a level without a ``clk`` sink fails
   * - scan inputs, ``func``
     - paths from the ``scan_in`` ports are cut only if every one ends on a
       scan flop's ``SI`` whose ``SE`` the timer's constant propagation holds
       at 0; any other endpoint or value fails

Insertion is the late arrival, with the 5% late derate and the port driver in,
as the specification counts it. Skew is the spread of those late arrivals, so
early and late derates are not mixed. Macro clock pins get the 10% derate of
a typical-only view at both levels, since the top's constraints name only the
top's own macros.

In functional mode ``scan_en`` is held at 0, every scan flop then captures
``D`` (its next state is ``SE ? SI : D``), and the paths from the ``scan_in``
ports into ``SI`` carry no data; the shift constraints time them over the
five-cycle shift period. Flat timing of the routed top (run pass4ecob) missed
setup on two of them by 9.8 and 0.9 ps, where three hold cells stand behind
each slice scan input. ``flat_timing.tcl`` cuts them in ``func`` only after
reading ``SE`` at 0 on each of the 49 flops that they reach. With that cut,
run pass4ecob passed ``func`` setup by 27.9 ps, hold by 11.4 ps at SS and
0.3 ps at FF (``build/flat_scantest``). A copy of the scripts that reads the
functional constraints without a mode, so that ``scan_en`` is free, failed as
it should: ``SE of u_apb.index[3]$_DFF_P_ is 'X' in functional mode, not 0``.

Two behaviours of OpenSTA 3.1 needed a workaround. A ``read_spef`` with a
corner and no name starts that corner's parasitics afresh, so each later read
of the corner names it. The clock gates' falling arcs carry the condition
``(ENA) + (!ENA * SE)``, and with ``scan_en`` held at 1 the clock stopped at
every gate (1,631 sinks in ``shift`` instead of 28,621). The sequential
libraries are therefore copied to ``build/flat/liberty`` without that line.

Development data
~~~~~~~~~~~~~~~~

No routed top exists yet. The top's netlist was written from the placed
``3_place.odb`` of ``build/topflow``, which has no clock tree, and the
partitions were those of run route1. With no top SPEF, the scripts were run
with ``QCU_FLAT_NO_TOP_SPEF=1``, which reads no parasitics for the top's own
nets. The make targets clear that variable. Loading took 145 to 180 s with
2 threads. The numbers below show that the scripts work, not the design's
timing, because the top's clock is one unbuffered net.

.. list-table::
   :header-rows: 1

   * - run
     - slow
     - fast
   * - ``clk`` insertion, ``func``
     - 1,701.9 to 2,575.5 ps
     - 761.1 to 1,154.3 ps
   * - ``clk`` skew, ``func``
     - 873.6 ps
     - 393.2 ps
   * - ``clk`` sinks (top, each slice, hub)
     - 6,629, 5,108, 1,560
     - same
   * - ``apb_pclk`` insertion and skew
     - 127.7 ps, 0 ps (81 sinks)
     - 61.7 ps, 0 ps
   * - ``shift``
     - as ``func``
     - as ``func``

The 28,621 ``clk`` sinks include 59 macro clock pins (the read and write
clocks of the 24 slice banks and 5 reorder banks, and the hub's table).
Collecting the arrivals at both corners took about 68 s after loading.

.. list-table::
   :header-rows: 1

   * - check
     - worst slack
     - violating endpoints
     - hub to slice, slice to hub
     - time
   * - ``func`` setup, slow
     - -1,303.9 ps
     - 13,371
     - 158.4 ps, 3.1 ps
     - 117 s
   * - ``func`` hold, slow
     - -1,117.7 ps
     - 25,777
     - -363.1 ps, -126.2 ps
     - 124 s
   * - ``func`` hold, fast
     - -482.7 ps
     - 22,575
     - -113.6 ps, 0.7 ps
     - 126 s
   * - ``shift`` setup, slow
     - -1,327.0 ps
     - 2
     - 4,158.4 ps, 4,003.1 ps
     - 106 s
   * - ``shift`` hold, slow
     - -1,117.7 ps
     - 25,776
     - -363.1 ps, -126.2 ps
     - 111 s
   * - ``shift`` hold, fast
     - -482.7 ps
     - 22,574
     - -113.6 ps, 0.7 ps
     - 121 s

The misses come from the missing clock tree. The top's registers are clocked
up to 2.6 ns late at the slow corner, and the mean arrival that the
constraints give the ports moves with them. The two ``shift`` setup misses
are the ``rst_n`` paths under their 1 ns bound, whose input delay starts at
that mean arrival (2,266.8 ps). The scripts run through in both modes, find
paths across the partitions in both directions and fail as they should.

The arrival extraction was checked on the route1 slice alone, with its own
constraints in ``func``. The mean of the early and late arrivals came out at
261.2 ps (slow) and 156.4 ps (fast). The slice's own sign-off report gives
261.1 ps and 156.4 ps. The late arrivals there span 250.8 to 331.8 ps at the
slow corner (81.1 ps), over the partition's 250 ps share of insertion. Inside
the flat run each slice spreads over 123.3 ps, because its clock pin is
driven by the top's unbuffered net.

Failures on bad input
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - bad input
     - result
   * - ``make -f scripts/flat.mk flat-timing RUN=route1``
       ``QCU_TOP_NETLIST=build/flat/dev/qcu_top_place.v``
     - no top SPEF
     - FAIL in both modes, ``QCU_TOP_SPEF: .../6_final.spef does not exist``
   * - the same for ``clock-insertion``
     - no top SPEF
     - FAIL in both modes, the same message
   * - ``clock_insertion.tcl`` with ``QCU_SKEW_LIMIT=1`` and
       ``QCU_INSERTION_LIMIT=100000``, ``shift``
     - limit that no tree meets
     - FAIL, ``clk`` skew 873.6 ps (slow) and 393.2 ps (fast), ``skew over 1 ps``,
       with insertion not flagged

Both make runs were given ``QCU_FLAT_NO_TOP_SPEF=1`` too and still asked for
the SPEF, since the targets clear it. The slack and insertion failures above
are failures on bad input of their own, as the placed top has no tree.

Not run
~~~~~~~

* Nothing was run on a routed top, and no run passed. Every figure above
  belongs to a placed top without a tree and without parasitics.
* The pass2 partitions were not read, as their runs are still in progress.
* The make targets were run only to the missing-SPEF failure.
* A partition alone was timed only for its clock arrivals, not for slack.
* The typical corner is not timed.

Scan shift through the top's chains
-----------------------------------

``make sim-scan-top`` shifts patterns through the routed top's eight core
chains on ``clk`` and its APB chain on ``apb_pclk``, with the partitions as
port-only stand-ins whose outputs are low.

.. list-table::
   :header-rows: 1

   * - run
     - input
     - result
   * - ``TOP_BUILD=build/top/pass4``
     - the routed top
     - ``PASS scan shift: 9 chains of qcu_top`` (chain 0 933 flops, chains
       1 to 7 934, chain 8 81 on ``apb_pclk``)
   * - the same with ``SCAN_BREAK="open 8"``
     - the middle flop of chain 8 left without scan input
     - FAIL, 256 of 256 bits wrong on ``scan_in[8]``
   * - the same with ``SCAN_BREAK="bypass 3"``
     - chain 3 one flop short
     - FAIL, 141 of 256 bits wrong, the output matches 933 flops
   * - chain 8 shifted on ``clk``
     - wrong clock
     - FAIL, 578 of 1,109 bits wrong
   * - ``TOP_BUILD=build/top/pass4ecob``
     - the top of record
     - ``PASS scan shift: 9 chains of qcu_top``

The simulation uses zero-delay cell models, so it checks order and
connectivity, not shift timing. The partitions' chains are not exercised
through the top.

The ECO's use of flat timing was seen to act: the endpoint list of run
pass4eco named 3,640 top-level endpoints within 10 ps, the ECO added 2,502
delay cells and flat hold at FF went from -10.7 ps to +0.3 ps. A list with an
endpoint that the top does not have stops the ECO (message FLW-943); that case
was not run.
