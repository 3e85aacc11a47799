Hub and top microarchitecture
=============================

The hub (``qcu_hub``) takes the rasterizer stream from the top, keeps the
primitive table, and steers each covered quad to the slice of its tile
quadrant with a reorder slot attached. The top (``qcu_top``) holds the
rasterizer skid buffer, the four merge buffers, the reorder buffer, the output
stage toward the blender, the APB registers and the reset synchronizers. The
ports, field layouts and register map are defined in the Interface chapter.
This chapter describes how the two levels are built.

In the tables below, edge 0 is the rising edge of ``clk`` at which the named
event happens, and later edges are counted from it.

Module hierarchy
----------------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - contents
   * - ``u_reset``
     - ``qcu_top_reset``
     - core and APB reset synchronizers, the test-mode bypass, the reset registers
   * - ``u_rast``
     - ``qcu_top_rast``
     - two-entry skid buffer on ``rast_``, hub credit counter, send register
   * - ``u_hub``
     - ``qcu_hub``
     - ``u_input`` (``qcu_hub_input``) and ``u_steer`` (``qcu_hub_steer``) with one ``qcu_hub_slice_queue`` per slice
   * - ``u_slice0`` to ``u_slice3``
     - ``qcu_slice``
     - the slice partitions
   * - ``u_merge``
     - ``qcu_top_merge``
     - four ``qcu_top_merge_buffer`` instances and the round-robin arbiter
   * - ``u_rob``
     - ``qcu_top_rob``
     - slot valid bits, five ``qcu_rf_128x64`` banks, the in-order read and the read register
   * - ``u_output``
     - ``qcu_top_output``
     - five-entry output stage driving ``blend_``
   * - ``u_apb``
     - ``qcu_top_apb``
     - APB-domain registers and the request side of the crossing
   * - ``u_regs``
     - ``qcu_top_regs``
     - core-domain registers, counters and sticky error bits

Hub
---

Input stage
~~~~~~~~~~~

The top sends one rasterizer word a cycle on ``HUB_INPUT_DEPTH`` credits. Each
word is written straight from the port into the next entry of the four-entry
input FIFO. The head of the FIFO is popped when it is a primitive record, a
quad with no covered sample, or a covered quad for which a reorder credit and
an entry of its slice queue are both free. Otherwise the head waits and every
word behind it waits too, which keeps the stream in order. Each pop returns a
``rast_credit`` pulse.

The primitive table is one ``qcu_sram_256x64``. An entry holds the shader
program in bits 15:0 and the derivative flag in bit 16, and the other bits are
written as zero. A record pops into a table write and a covered quad into a
table read. Both are issued from the same enable, write and address registers,
one access a cycle in stream order, so a quad reads the last record with its
tag that came before it. A quad with no covered sample does not access the
table. It is counted on ``stat_drop`` and gets no slot.

.. list-table:: Quad pipeline of the hub
   :header-rows: 1

   * - edge
     - registers loaded
   * - 0
     - input FIFO entry
   * - 1
     - pop: table enable and address, quad stage 1 with its reorder slot and slice, ``rast_credit``, ``stat_quad``, ``stat_drop``
   * - 2
     - table read at the macro, quad stage 2
   * - 3
     - table data and quad stage 3 (the 57-bit slice quad is complete)
   * - 4
     - slice queue entry
   * - 5
     - ``sliceN_valid`` and ``sliceN_quad``

A record popped at edge 1 is written into the table at edge 2.

Steering
~~~~~~~~

The slice index is ``{qy[3], qx[3]}``. Reorder slots are handed out in order 0
to 127 at the pop, to covered quads only. The hub starts with ``ROB_SLOTS``
reorder credits and regains one for each ``rob_retire`` pulse, which is
registered at the port and counted in the next cycle.

Each slice has its own four-entry queue. An entry is reserved at the pop, so
the pipeline behind the table needs no backpressure. The reservation is
released at the edge that moves the entry into the output register, and that
edge can reserve the entry again. A reservation therefore lives four edges
(edge 1 to edge 5 above), and four entries carry one quad a cycle into a
single slice. A queue sends while it holds a slice credit. The counter starts
at ``QUEUE_DEPTH``, and a ``sliceN_credit`` pulse is registered at the port and
can be spent in the cycle after it is registered. A slice that runs out of
credits stops only its own queue, and the stream stops only when the quad at
the FIFO head finds its queue reserved to the full depth.

Top
---

Rasterizer input
~~~~~~~~~~~~~~~~

``rast_data`` and ``rast_kind`` are written straight into one of two skid
entries, whose clock gate enable is ``rast_valid`` AND the registered
``rast_ready`` AND the entry's write select. ``rast_ready`` is computed as if a
word arrived in every cycle in which it is high, so it never depends on
``rast_valid``. It stays high while at most one entry would be held after the
edge, which is the case in steady flow (one word written and one sent each
cycle). The head entry moves into the send register toward the hub when a hub
credit is held. A transfer on ``rast_`` at edge 0 reaches the hub FIFO at
edge 2.

Merge and reorder buffer
~~~~~~~~~~~~~~~~~~~~~~~~

Each slice writes its ``out_`` port straight into a four-entry merge buffer.
The arbiter grants one non-empty buffer a cycle, starting after the last
buffer granted, moves its head into the merge register and sends that slice
an ``out_credit`` pulse. The merge register is checked against the slot valid
bits. A quad whose slot is free is written into the five banks (the 280-bit
quad in bits 279:0 of the 320-bit entry, the rest zero) and sets the valid
bit. A quad whose slot is already valid is dropped and pulses ``rob_double``.

The read side keeps a head pointer. A read is issued when the head slot is
valid and the output stage has a free entry for it, as described under Output
stage. The valid bit is cleared and ``rob_retire`` is pulsed one edge after the
issue, from the registered read enable. The bank outputs go straight into the
read register (``read_quad``), which is loaded one edge after the banks sample
the address and drives the output stage.

.. list-table:: Path from a slice to the blender
   :header-rows: 1

   * - edge
     - registers loaded
   * - 0
     - ``out_valid`` at the slice
   * - 1
     - merge buffer entry
   * - 2
     - merge register, ``out_credit``
   * - 3
     - bank write enable, address and data, slot valid bit, ``rob_double``
   * - 4
     - bank write at the macros, and the earliest read issue of that slot (read enable and address)
   * - 5
     - bank read at the macros, ``rob_retire``, slot valid bit cleared
   * - 6
     - read register
   * - 7
     - output stage entry 0, ``blend_valid``

Output stage
~~~~~~~~~~~~

The output stage holds five entries. Entry 0 drives ``blend_valid`` and
``blend_data``, and a four-entry buffer stands behind it. Every read result is
written from the read register into the next buffer entry in turn. Entry 0 is
loaded at every edge at which it is empty or ``blend_ready`` is high, from the
oldest buffered quad, or from the read register when the buffer is empty. In
steady flow each quad therefore moves from the read register straight into
entry 0, and its buffer entry is released at the next edge.

``blend_ready`` drives the clock gate enable of entry 0 and the next value of
``blend_valid``, each through one gate level, and it is sampled into
``last_ready`` with no logic in front. Nothing else in the stage or in the
reorder buffer sees it. The buffer learns one edge late that entry 0 took its
oldest quad, from ``last_ready`` and ``last_valid`` (the previous
``blend_valid``), and only then moves its read pointer and clears the entry's
valid bit. The same two registers give ``blend_transfer``, from which
``QUADS_OUT`` counts.

.. list-table:: Output stage registers
   :header-rows: 1

   * - register
     - reset
     - loaded
   * - ``blend_data``
     - none
     - when ``blend_ready`` is high or ``blend_valid`` is low
   * - ``blend_valid``
     - 0
     - every edge
   * - ``last_ready``
     - none
     - every edge, from ``blend_ready``
   * - ``last_valid``
     - 0
     - every edge, from ``blend_valid``
   * - buffer entries 0 to 3
     - none
     - from the read register, at the write pointer, when it holds a read
   * - write and read pointers
     - buffer entry 0
     - on a write, and one edge after entry 0 takes a buffered quad
   * - buffer valid bits
     - 0
     - every edge

``last_ready`` has no reset, so that no gate stands between the pin and the
flop. It is used only together with ``last_valid`` or ``blend_valid``, which
are 0 in reset.

The issue rule uses registers only. The held entries are ``blend_valid`` plus
the buffered quads that entry 0 has not taken, and the stage reports the free
entries to the reorder buffer (``output_space``, 0 to 5). A read is issued when
the reads in flight (read enable, landing at the banks, read register, 0 to 3)
are fewer than the free entries. Every read therefore finds an entry even if
the blender stalls from that cycle on, so no quad is lost or repeated under
any pattern of ``blend_ready``.

.. list-table:: Output stage loop, from a read issue
   :header-rows: 1

   * - edge
     - event
   * - 0
     - read issued (read enable and address)
   * - 1
     - bank read at the macros
   * - 2
     - read register
   * - 3
     - entry 0 and ``blend_valid``
   * - 4
     - earliest transfer to the blender
   * - 5
     - the entry is counted free, and the next read can be issued on it

A free entry that is spent on a read at edge 0 can be spent again at edge 5,
so one quad a cycle needs five entries (C = R = 5 in the terms of section
Credit loops). Four entries would carry 0.8 quad a cycle. When ``blend_ready``
stays low, the reads already issued fill the buffer, and the stage holds at
most entry 0 and four buffered quads.

Credit loops
------------

A loop with C credits and a round trip of R edges, from the edge that spends
a credit to the edge that can spend it again, carries C/R words a cycle. Each
loop below has C = R or more.

.. list-table::
   :header-rows: 1

   * - loop
     - credits
     - round trip
   * - top to hub input FIFO
     - ``HUB_INPUT_DEPTH`` (4)
     - 4 edges: send at edge 0, FIFO write at 1, pop and ``rast_credit`` at 2, registered at the top at 3, spent again at 4
   * - hub slice queue reservation
     - 4 entries
     - 4 edges, from the pop to the send
   * - hub to slice
     - ``QUEUE_DEPTH`` (8)
     - the slice's own delay from ``in_valid`` to ``in_credit`` plus 2 edges in the hub (register and spend)
   * - slice to merge
     - ``MERGE_DEPTH`` (4)
     - 2 edges in the top (buffer write, grant with ``out_credit``) plus the slice's own 2 (register and spend)
   * - reorder slots
     - ``ROB_SLOTS`` (128)
     - from the pop to the registered retire pulse at the hub, set by the slices and the shader cores
   * - output stage
     - 5 entries
     - 5 edges: read issued at edge 0, entry 0 loaded at 3, transfer at 4, counted free for the next issue at 5

The merge loop is full only when the slice spends a returned credit in the
cycle after it registers the pulse. The hub-to-slice loop leaves the slice six
edges between ``in_valid`` and its ``in_credit`` pulse at one quad a cycle.

Control registers and the APB crossing
--------------------------------------

The APB inputs are registered on ``apb_pclk``, and ``apb_prdata``,
``apb_pready`` and ``apb_pslverr`` come from registers. An access is decoded
when the registered ``apb_psel`` is high and the registered ``apb_penable`` is
low, that is once per transfer, in the cycle after the setup phase. ``ID`` is
held in the APB domain. An unmapped address, and a core-domain register while
the core domain is not ready, complete with ``apb_pslverr`` from the same
decode.

Every other register is in the core domain, reached through a four-phase
handshake. The APB side latches the register index, the write flag and the
write data, then raises ``core_request``. The core side synchronizes it with
``qcu_sync``, performs the access in one cycle, loads the read data register
and raises ``acknowledge``, which it holds until the request falls. The APB
side synchronizes the acknowledge, drops the request and completes the
transfer with the held read data. The index, write data and read data are
stable for the whole time that their request or acknowledge is high, so they
cross without synchronizers. A new request is raised only after the
acknowledge of the previous one has been seen low.

.. list-table:: Wait states with both clocks running
   :header-rows: 1

   * - access
     - wait states
   * - ``ID``, unmapped address, core register while the core domain is not ready
     - 1
   * - core register
     - 4 (request at the second ``apb_pclk`` edge of the access, acknowledge through two synchronizer edges, ``apb_pready`` at the fifth), 5 when the acknowledge lands just after an ``apb_pclk`` edge

The core side also drives ``armed``, which is cleared by the core reset and set
once the synchronized request has been seen low. Only an armed core side
serves a request. ``armed`` crosses to the APB domain through ``qcu_sync`` and
is the core-domain-in-reset flag of the Interface chapter. When it is low, a
new access to a core register completes with ``apb_pslverr``, and an access
waiting for its acknowledge withdraws the request and completes with
``apb_pslverr``. The core reset clears ``acknowledge`` together with
``armed``. An acknowledge that an ``apb_pclk`` edge sampled before the reset
therefore reaches the APB side ahead of the low ``armed``, and its access
completes without an error, although the reset then returns the register to
its reset value. An acknowledge that the reset clears before any
``apb_pclk`` edge samples it is never seen, and its access completes with
``apb_pslverr`` although the core side served it. At 100 MHz this is the case
for every access served after ``rst_n`` falls, because the request is raised
at an ``apb_pclk`` edge, served two to three ``clk`` edges later, and the
acknowledge is cleared at most four ``clk`` edges after the pin, before the
next ``apb_pclk`` edge. Because ``armed`` stays low until the request falls, a
request raised before a core reset is never served after it, even when the
reset is shorter than an ``apb_pclk`` period. Note that the APB domain sees
the end of a core reset up to three ``apb_pclk`` edges late, and an access
decoded in that window still completes with ``apb_pslverr``.

``apb_presetn`` resets the APB side alone. The request falls, the core side
drops its acknowledge, and the first access after the reset waits in the
``START`` state until the acknowledge is seen low. The core registers and the
traffic are not affected.

Counters and error bits take their events from registers that capture the
``stat_`` pulses of the partitions, ``rob_double`` and the blender transfer,
so they follow the events by two edges. ``WARPS`` adds the four ``stat_warp``
pulses of a cycle. An error bit is set when its event and a write of 1 meet in
the same cycle. ``CONTROL.age_limit`` is one register that drives the
``cfg_age_limit`` port of every slice.

Resets
------

.. list-table:: Reset tree
   :header-rows: 1

   * - register
     - input
     - drives
     - asserted after edge
   * - ``u_reset.u_core_sync``
     - ``rst_n`` through two flops
     - the test-mode select
     - 2
   * - ``partition_rst_n``
     - ``rst_n`` in test mode, else the synchronizer
     - ``rst_n`` of ``u_hub`` and ``u_slice0`` to ``u_slice3``
     - 3
   * - internal reset of each partition
     - its ``rst_n`` port
     - the partition's logic
     - 4
   * - ``core_rst_n``
     - ``partition_rst_n``
     - the top's core-domain logic
     - 4
   * - ``apb_rst_n``
     - ``apb_presetn`` in test mode, else two flops on ``apb_pclk``
     - the APB-domain logic
     - 2, on ``apb_pclk``

The edges are counted from the pin change and hold for assertion and release
alike. Every core-domain register of every level therefore sees reset from
the 4th edge, and the registered ports (``rast_ready``, ``blend_valid``,
``dispN_valid``, ``retN_ready``) are 0 from the 5th. The APB-domain registers
are cleared at the 3rd ``apb_pclk`` edge. In test mode the select after each
synchronizer passes the pin, so scan test controls reset directly. This is
the only use of ``test_mode`` in the hub and the top.

While a level is in reset, its credit counters and input registers are held
at their reset values. ``rast_ready`` is 0, the FIFO and buffer valid bits are
cleared, and credit pulses that arrive are ignored. ``qcu_clock_gate`` opens
every gate during reset, so entries behind a closed gate also see the reset
edges. Wide data registers carry no reset.

Clock gates
-----------

.. list-table::
   :header-rows: 1

   * - level
     - registers
     - gates
     - enable
   * - hub
     - input FIFO entries
     - 4
     - ``rast_valid`` AND write select
   * - hub
     - slice queue entries
     - 16
     - queue write AND write select
   * - hub
     - slice output registers
     - 4
     - send
   * - top
     - skid entries
     - 2
     - ``rast_valid`` AND ``rast_ready`` AND write select
   * - top
     - send register toward the hub
     - 1
     - send
   * - top
     - merge buffer entries
     - 16
     - ``out_valid`` AND write select
   * - top
     - merge register
     - 1
     - any buffer not empty
   * - top
     - bank write address and data
     - 1
     - merge register valid
   * - top
     - read register
     - 1
     - a read landing at the banks
   * - top
     - output stage buffer entries
     - 4
     - read register valid AND write select
   * - top
     - output stage entry 0
     - 1
     - ``blend_ready`` OR ``blend_valid`` low

Every gate is a ``qcu_clock_gate`` with ``scan_en`` on its test enable.
