Hold cell classes
=================

Hold at every level of Jaeger-QCU was closed with delay cells, and the rebuild
fixes hold where it arises instead. This record counts the hold cells of the
runs of record (slice e2eeco, hub e2eeco and top e2eecoeco2eco3, all made at
``d026c1c``) by the kind of path they sit on, so that the rebuild can be held
against the same figures.

What was counted
----------------

``make hold-classes`` runs ``scripts/hold_classes.tcl`` on a final database.
It reads the netlist only, with no timing. A hold cell is an instance whose
name starts with ``hold`` (the hold repair of the flow and of the ECO rounds,
which name their cells alike), ``eco_hold`` (the ECO's delay cells for hold
misses that the repair left) or ``eco_flat`` (the top ECO's delay cells for
flat hold misses). Its master must be an ``HB*xp67`` or ``BUFx*`` cell, and a
delay cell under any other name is an error. From each cell the net is
followed forward through other hold cells, buffers and inverters (``BUF*``,
``INV*``, ``HB*``) to the endpoint pins, and backward through the same cells
to the driver that starts the chain.

.. list-table::
   :header-rows: 1

   * - class
     - rule
   * - macro input
     - an endpoint is an input of a memory macro (``fake*``)
   * - partition port (top port at the top)
     - the chain starts at an input port, or an endpoint is an output port
   * - flat across a boundary (top only)
     - the chain starts at an output pin of a ``qcu_slice`` or ``qcu_hub``
       instance, or an endpoint is an input pin of one
   * - scan shift
     - the endpoint is the SI pin of an ``SDFH`` flop
   * - functional
     - any other endpoint, which is D or SE of a flop, ENA or SE of a clock
       gate, or a logic gate input

A cell that matches more than one class is counted once, in the first class
of the table's order. Endpoint pins on any other cell or pin (a latch, a clock
pin, an unknown macro), an open net or a chain without a driver fail the run,
and no table is written. Area is the master's outline. The top's database
holds the partitions as masters of its own, so it was read without the views'
LEF.

Results
-------

Slice e2eeco:

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - area (um2)
   * - macro input
     - 598
     - 60.42
   * - partition port
     - 1,724
     - 174.38
   * - scan shift
     - 2,820
     - 283.73
   * - functional
     - 246
     - 21.05
   * - total
     - 5,388
     - 539.58

Hub e2eeco:

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - area (um2)
   * - macro input
     - 47
     - 4.80
   * - partition port
     - 174
     - 16.74
   * - scan shift
     - 898
     - 91.15
   * - functional
     - 6
     - 0.61
   * - total
     - 1,125
     - 113.30

Top e2eecoeco2eco3:

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - area (um2)
   * - macro input
     - 1,030
     - 104.66
   * - top port
     - 668
     - 55.55
   * - flat across a boundary
     - 3,169
     - 241.62
   * - scan shift
     - 3,162
     - 316.15
   * - functional
     - 718
     - 72.35
   * - total
     - 8,747
     - 790.32

.. list-table::
   :header-rows: 1

   * - master
     - slice
     - hub
     - top
   * - ``HB4xp67_ASAP7_75t_L``
     - 5,033
     - 1,068
     - 5,393
   * - ``HB1xp67_ASAP7_75t_L``
     - 0
     - 0
     - 593
   * - ``BUFx2_ASAP7_75t_L``
     - 354
     - 52
     - 2,559
   * - ``BUFx2_ASAP7_75t_SL``
     - 0
     - 0
     - 57
   * - ``BUFx3_ASAP7_75t_SL``
     - 0
     - 0
     - 12
   * - ``BUFx4_ASAP7_75t_SL``
     - 1
     - 5
     - 133

No level holds an ``eco_hold`` cell. The 593 ``HB1xp67`` cells of the top are
its ``eco_flat`` cells, and every one of them is in the boundary class. All
3,169 boundary cells of the top start at a partition output and end on the
top's own flops and logic. Only 5 hold cells of the top reach a partition
input pin, and they start at an input port, so they are counted as top port.
Every top port cell starts at an input port and none reaches an output port.

Endpoints of different classes behind one cell were found on 565 cells of the
slice (263 scan shift and functional, 302 with a macro input among them), 13
of the hub and 833 of the top (549 macro input and scan shift, 273 scan shift
and functional). These are counted in the first of their classes as above.

Scan shift is the largest class in the slice (52%) and the hub (80%). In the
top it is level with the boundary class, at 36% each. The slice's partition
port class holds 32% of its hold cells. Of those, 1,708 start at an input port
and 16 end only on an output port.

Scan shift links of the slice
-----------------------------

A link is an SI pin driven by the QN of the previous flop, directly or
through hold cells only. Two flops share a clock leaf when their CLK pins are
on one net. The slice (e2eeco) has 5,096 scan flops in 8 chains:

.. list-table::
   :header-rows: 1

   * - leaf
     - links
     - with hold cells
     - without
     - hold cells on them
   * - same leaf
     - 3,044
     - 1,391
     - 1,653
     - 1,394
   * - cross leaf
     - 2,038
     - 1,588
     - 450
     - 1,597
   * - total
     - 5,082
     - 2,979
     - 2,103
     - 2,991

The other 14 SI pins are not links: 8 are chain heads on the ``scan_in``
ports, and 6 are driven through a buffer of another repair (``wire*``,
``load_slew*``, ``rebuffer*``). Of the cross-leaf links 78% carry hold cells,
against 46% of the same-leaf links. The counts do not show why, since no
timing was read.

Failure check
-------------

A scratch copy of the hub database had the SI pin behind ``hold851`` replaced
by the D pin of a new latch. OpenROAD ended with status 1, the target failed
and no table was written::

    hold classes: UNKNOWN sink scratch_latch/D (DHLx1_ASAP7_75t_L)
    hold classes: UNKNOWN hold851 reaches no known endpoint
    hold classes: UNKNOWN sink scratch_latch/D (DHLx1_ASAP7_75t_L)
    hold classes: UNKNOWN hold1814 reaches no known endpoint
    hold classes: FAIL 4 unknown patterns in qcu_hub (.../hub_latch.odb)

``hold1814`` drives ``hold851``, so both chains end on the latch.

A missing database or a missing ``HOLD_DB`` or ``HOLD_OUT`` fails the target
as well.

Not checked
-----------

The classes are structural. A cell's class says where its chain leads, not
which hold check it was inserted for, and a cell ahead of a wide buffer tree
is counted once however many pins the tree reaches (``hold5985`` of the slice
reaches the SE pins of 5,096 flops and 12 clock gates). The flow's and the
ECO's ``hold`` cells cannot be told apart by name, so they are counted
together. The slice's routed database before its ECO (``5_route.odb``) holds
5,360 of them, 28 fewer than the final one.

Commands
--------

Each table was made on the databases as they are, with 2 threads::

    make hold-classes HOLD_DB=build/flow/qcu_slice/e2eeco/results/6_final.odb \
      HOLD_OUT=slice_e2eeco.txt HOLD_RUN="slice e2eeco (commit d026c1c)"
    make hold-classes HOLD_DB=build/flow/qcu_hub/e2eeco/results/6_final.odb \
      HOLD_OUT=hub_e2eeco.txt HOLD_RUN="hub e2eeco (commit d026c1c)"
    make hold-classes \
      HOLD_DB=build/top/e2eecoeco2eco3/orfs/results/asap7/qcu_top/base/6_final.odb \
      HOLD_OUT=top_e2eecoeco2eco3.txt HOLD_RUN="top e2eecoeco2eco3 (commit d026c1c)"

After the rebuild
-----------------

The counts of the rebuilt partitions, with the cause of each class that
changed, are in :doc:`outline`.
