Interface
=========

This chapter defines everything that is visible at the ports and registers of
``qcu_top``, ``qcu_hub`` and ``qcu_slice``. A testbench or a reference model can
be written from it alone. All core-domain ports are sampled on the rising edge
of ``clk``. All APB ports are sampled on the rising edge of ``apb_pclk``.
Bit 0 is the least significant bit of every field.

Conventions
-----------

A *transfer* on a valid/ready interface happens at a rising edge where both
``valid`` and ``ready`` are 1. Once ``valid`` is 1 it stays 1, and the data
stays stable, until the transfer.

A *credit* interface has no ready. The sender keeps a counter that starts at the
receiver's buffer depth, spends one credit for every cycle in which ``valid`` is
1, and regains one for every cycle in which the receiver's ``credit`` pulse is
1. The sender never asserts ``valid`` with no credit left. A receiver never
returns more credits than it has buffer entries.

Every output port of every level is driven straight from a register. Every
input port goes straight into a register, apart from ``blend_ready``, which
also drives the load enables of the output stage through one gate level.

Parameters
----------

The sizes live in the package ``qcu_pkg``. No level overrides a parameter.

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``WINDOW_DEPTH``
     - 8 (range 6 to 12)
     - quads a warp can hold, the slice window's depth
   * - ``QUEUE_DEPTH``
     - 8
     - slice input queue entries, the hub's credits for each slice
   * - ``CORE_CREDITS``
     - 4
     - descriptors that a shader core can hold, the slice's credits for it
   * - ``WARP_IDS``
     - 64
     - warps in flight for each slice
   * - ``ROB_SLOTS``
     - 128
     - reorder buffer entries, the hub's reorder credits
   * - ``HUB_INPUT_DEPTH``
     - 4
     - hub input FIFO entries, the top's credits toward the hub
   * - ``MERGE_DEPTH``
     - 4
     - merge input buffer entries for each slice, the slice's output credits
   * - ``AGE_LIMIT_RESET``
     - 32
     - reset value of the age limit, in cycles

Field layouts
-------------

Rasterizer word
~~~~~~~~~~~~~~~

``rast_kind`` selects the meaning of ``rast_data``. A primitive record
(``rast_kind`` = 1) fills one entry of the primitive table. A quad
(``rast_kind`` = 0) is a 2 x 2 pixel block inside a 32 x 32 pixel screen tile.

.. list-table:: Quad header, ``rast_kind`` = 0
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - ``coverage``
     - sample coverage, bits 4p+3 to 4p for pixel p
   * - 19:16
     - ``qx``
     - quad column in the tile, 0 to 15
   * - 23:20
     - ``qy``
     - quad row in the tile, 0 to 15
   * - 31:24
     - ``prim``
     - primitive tag, the primitive table address
   * - 39:32
     - ``state``
     - state tag, not used by the unit
   * - 55:40
     - ``seq``
     - sequence number, not used by the unit
   * - 56
     - ``sample_rate``
     - the quad is shaded at sample rate
   * - 63:57
     - reserved
     - ignored

Pixel p of a quad lies at pixel column ``2*qx + p[0]`` and row
``2*qy + p[1]`` of the tile. A pixel is *covered* when any of its four
coverage bits is 1.

.. list-table:: Primitive record, ``rast_kind`` = 1
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - ``prim``
     - primitive tag, the table entry written
   * - 23:8
     - ``program``
     - shader program of the primitive
   * - 24
     - ``derivative``
     - the program takes derivatives, so its quads keep helper lanes
   * - 63:25
     - reserved
     - ignored

Hub-to-slice quad
~~~~~~~~~~~~~~~~~

``sliceN_quad`` at the hub and ``in_quad`` at the slice, 57 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - ``coverage``
   * - 19:16
     - ``qx``
   * - 23:20
     - ``qy``
   * - 31:24
     - ``prim``
   * - 47:32
     - ``program``, from the primitive table
   * - 48
     - ``derivative``, from the primitive table
   * - 49
     - ``sample_rate``
   * - 56:50
     - ``slot``, the reorder slot

Warp descriptor
~~~~~~~~~~~~~~~

``disp_data`` at the slice and ``dispN_data`` at the top, 432 bits: a 48-bit
header and sixteen 24-bit lane fields. Lane l occupies bits ``48 + 24*l + 23``
to ``48 + 24*l``. Lanes at and above ``lane_count`` are all zero.

.. list-table:: Header
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 5:0
     - ``warp``
     - warp id, echoed on the return beats
   * - 10:6
     - ``lane_count``
     - lanes used, 1 to 16
   * - 14:11
     - ``quad_count``
     - quads in the warp, 1 to ``WINDOW_DEPTH``
   * - 30:15
     - ``program``
     - shader program of every quad in the warp
   * - 47:31
     - reserved
     - zero

.. list-table:: Lane field
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - ``pixel``
     - pixel of the quad that the lane shades
   * - 5:2
     - ``samples``
     - the pixel's four coverage bits
   * - 6
     - ``helper``
     - the pixel is not covered, and is shaded only because its quad keeps
       its helper lanes (``derivative``, and after the late change also
       ``sample_rate``). Write-back drops its result
   * - 7
     - ``sample_rate``
     - the quad's sample-rate flag
   * - 11:8
     - ``qx``
     - quad column
   * - 15:12
     - ``qy``
     - quad row
   * - 23:16
     - ``prim``
     - primitive tag

Return beats
~~~~~~~~~~~~

A shader core returns each warp as two beats on ``ret_data`` (512 bits), beat 0
first. Beat b carries lanes 8b to 8b+7, lane l at bits ``64*(l mod 8) + 63``
to ``64*(l mod 8)``. A lane's 64 bits are RGBA in four IEEE half floats, red
in bits 15:0 and alpha in bits 63:48. The unit does not interpret them. Both
beats are sent for every warp, whatever its lane count. Data of lanes at or
above ``lane_count`` is ignored.

Output quad
~~~~~~~~~~~

``out_quad`` at the slice and ``blend_data`` at the top, 280 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 64p+63 to 64p
     - ``rgba`` of pixel p
     - the lane's returned data if pixel p is covered, else zero
   * - 259:256
     - ``qx``
     -
   * - 263:260
     - ``qy``
     -
   * - 279:264
     - ``coverage``
     - the quad's coverage as received

Compaction
----------

Every quad asks for a *lane request mask* of four bits. If the quad keeps its
helper lanes, the mask is ``4'b1111``. Otherwise bit p is 1 when pixel p is
covered. A quad keeps its helper lanes when its primitive's ``derivative`` flag
is 1 or its own ``sample_rate`` flag is 1. This is the rule after the late
change that the Specification describes (section Late change). In the closed
design a quad keeps its helper lanes only when its primitive's ``derivative``
flag is 1, and a sample-rate quad asks for its covered pixels alone. The number
of lanes that a quad asks for is the population count of its mask, 1 to 4. A
quad with no covered sample never reaches a slice.

A warp holds consecutive quads of one slice, in the order in which the slice
received them, all with the same ``program``. Lanes are assigned in that order
and, within a quad, in pixel order 0 to 3. Lane l is therefore the l-th
requested pixel of the warp, counted from zero. A pixel that is requested but
not covered is a helper lane, with ``helper`` = 1 and ``samples`` = 0 in its
lane field, whichever flag made the quad keep it. ``lane_count`` is the sum of
the requests.

A quad is never split between warps.

Issue rule
~~~~~~~~~~

The slice builds one warp at a time in its window. The quad at the head of
the input queue joins the window when the window is empty, or when it has the
window's ``program`` and its request still fits in the 16 lanes. The window
issues its warp when all of the following hold:

- one of these is true: the warp uses all 16 lanes; the window holds
  ``WINDOW_DEPTH`` quads; the quad at the head of the input queue has another
  program or does not fit; the oldest quad has been in the window for at
  least ``age_limit`` cycles;
- the slice holds a core credit and a free warp id;
- at least four cycles have passed since the previous issue.

The age limit guarantees that every quad is issued. With an age limit of 0 a
warp is issued as soon as its first quad is in the window.

After the late change a sample-rate quad asks for four lanes, as a fully
covered quad does, and the issue rule treats the two alike. The quad joins
the window only while four lanes are free. Otherwise it does not fit, which
closes the warp in the window, and the quad becomes the first quad of the
next warp. Four such quads use all 16 lanes, which closes their warp once
the fourth has joined, unless the age limit or another cause has closed it
earlier. The age limit still counts from the first quad in the window,
whatever lanes its quads take. The same quads then need more warps, but no
quad is split, skipped or moved, so the descriptors still carry the quads in
the order in which the slice received them. Write-back still drops the helper
lanes, so an output quad carries data for its covered pixels alone, and the
blender still receives the quads in the order in which the rasterizer sent
them.

Warp ids are taken lowest free id first. An id is free from reset and from
the cycle after write-back has accepted the warp's beat 1, until it is taken
again.

Write-back
~~~~~~~~~~

For every warp the slice produces ``quad_count`` output quads, in warp order,
one a cycle when output credits allow. Quad q takes its reorder slot, ``qx``,
``qy`` and ``coverage`` from the warp, and for each covered pixel the
returned data of the lane that shaded it. Helper lanes are dropped.

The first quad of a warp leaves ``out_quad`` at most 5 cycles after the edge at
which beat 1 of that warp was transferred, as long as the slice holds output
credits. Output credits count here from the cycle after an ``out_credit``
pulse, because the slice registers that input. The slice keeps the promise by
holding ``ret_ready`` low while quads of earlier warps that are still waiting
would delay the next warp's first quad past it. It also holds ``ret_ready``
low while the capture set that the next beat would fill still holds quads to
be sent. ``ret_ready`` is low for no other reason than reset or these two
rules.

Return checks
~~~~~~~~~~~~~

The slice drops a return beat, and raises its ``stat_bad_return`` pulse, in
these cases:

- beat 0 whose ``ret_warp`` is not in flight;
- beat 1 that does not follow a beat 0 of the same warp, with no other beat
  between them;
- beat 0 that follows a beat 0 with no beat 1 between them. The earlier
  beat 0 is dropped and the new one is checked by the first rule. The
  earlier warp stays in flight, and unless the new beat 0 is of the same
  warp its id is lost until reset.

A beat that breaks more than one rule raises one pulse.

A ``disp_credit`` pulse while the slice already holds ``CORE_CREDITS``
credits is ignored and raises ``stat_credit_error``.

The top drops a quad whose reorder slot is already valid in the reorder
buffer, keeps the earlier one and sets the error bit ``rob_double``.

Ordering
--------

.. list-table::
   :header-rows: 1

   * - resource
     - requests that can meet
     - outcome
   * - primitive table entry
     - a record and a quad with that tag, in the same stream
     - in stream order: a quad uses the last record with its tag that came
       before it. A record may overwrite an entry while earlier quads of the
       old primitive are still in the unit, since each quad carries its
       program and flag from the hub onward.
   * - primitive table after reset
     - a quad whose tag has had no record since reset
     - undefined program and flag. The rasterizer sends a record for every
       tag before its first quad.
   * - reorder slot
     - retire of slot s and the hub assigning s again
     - the hub assigns slots in order 0, 1, ... 127, 0 and holds one credit
       per free slot. A slot is reused only after its ``rob_retire`` pulse, so
       the new quad never meets the old one.
   * - warp id
     - free at beat 1 and a new issue in the same cycle
     - the id is not free until the next cycle. The scoreboard read of the old
       warp is issued at beat 0, before the new warp's write.
   * - blender output
     - quads from four slices
     - quads leave in the order in which the rasterizer sent them, less the
       quads with no coverage
   * - core credit counter
     - issue and ``disp_credit`` in the same cycle
     - both count, the counter is unchanged
   * - hub credits for a slice
     - send and ``sliceN_credit`` in the same cycle
     - both count
   * - APB register
     - an APB write and an event from the core domain in the same cycle
     - for ``ERROR``, a bit that is set and cleared in the same cycle stays
       set. Counters take their increment and ignore writes.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - core-domain reset, active low, asynchronous at the pin
   * - ``rast_valid``, ``rast_ready``
     - in, out
     - 1
     - rasterizer handshake
   * - ``rast_kind``
     - in
     - 1
     - 1 for a primitive record, 0 for a quad
   * - ``rast_data``
     - in
     - 64
     - record or quad header
   * - ``blend_valid``, ``blend_ready``
     - out, in
     - 1
     - blender handshake
   * - ``blend_data``
     - out
     - 280
     - output quad
   * - ``dispN_valid``
     - out
     - 1
     - descriptor to core N, credit controlled
   * - ``dispN_data``
     - out
     - 432
     - warp descriptor
   * - ``dispN_credit``
     - in
     - 1
     - core N has freed one descriptor buffer
   * - ``retN_valid``, ``retN_ready``
     - in, out
     - 1
     - return beat handshake of core N
   * - ``retN_warp``
     - in
     - 6
     - warp id
   * - ``retN_beat``
     - in
     - 1
     - beat number
   * - ``retN_data``
     - in
     - 512
     - eight lanes of RGBA
   * - ``apb_pclk``, ``apb_presetn``
     - in
     - 1
     - APB clock (100 MHz) and reset, asynchronous to ``clk``
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - byte address
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - APB response
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 49
     - scan chains

N runs from 0 to 3. Core N is served by slice N, which takes the quads of
tile quadrant N: bit 0 of N is ``qx[3]`` and bit 1 is ``qy[3]``.

.. list-table:: Scan chains at the top
   :header-rows: 1

   * - ``scan_in`` bits
     - chains
   * - 7:0
     - the top's own core-domain registers
   * - 8
     - the top's APB-domain registers
   * - 16:9
     - ``u_hub``
   * - 24 + 8N to 17 + 8N
     - ``u_sliceN``

Partition ports
---------------

Both partitions have ``clk``, ``rst_n`` (synchronous, active low, already
registered in the core domain by the top), ``scan_en``, ``test_mode``,
``scan_in[7:0]`` and ``scan_out[7:0]``.

.. list-table:: ``qcu_hub``
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``rast_valid``, ``rast_kind``, ``rast_data``
     - in
     - 1, 1, 64
     - rasterizer words from the top, credit controlled
   * - ``rast_credit``
     - out
     - 1
     - one hub input FIFO entry freed
   * - ``sliceN_valid``, ``sliceN_quad``
     - out
     - 1, 57
     - quads to slice N, credit controlled
   * - ``sliceN_credit``
     - in
     - 1
     - one slice N input queue entry freed
   * - ``rob_retire``
     - in
     - 1
     - one reorder slot retired
   * - ``stat_quad``
     - out
     - 1
     - a quad was accepted from the rasterizer
   * - ``stat_drop``
     - out
     - 1
     - a quad with no covered sample was dropped

.. list-table:: ``qcu_slice``
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``cfg_age_limit``
     - in
     - 8
     - age limit in cycles, static while traffic flows
   * - ``in_valid``, ``in_quad``
     - in
     - 1, 57
     - quads from the hub, credit controlled
   * - ``in_credit``
     - out
     - 1
     - one input queue entry freed
   * - ``out_valid``, ``out_slot``, ``out_quad``
     - out
     - 1, 7, 280
     - output quads to the top's merge, credit controlled
   * - ``out_credit``
     - in
     - 1
     - one merge buffer entry freed
   * - ``disp_valid``, ``disp_data``, ``disp_credit``
     - out, out, in
     - 1, 432, 1
     - as ``dispN_`` at the top
   * - ``ret_valid``, ``ret_ready``, ``ret_warp``, ``ret_beat``, ``ret_data``
     - in, out, in, in, in
     - 1, 1, 6, 1, 512
     - as ``retN_`` at the top
   * - ``stat_warp``
     - out
     - 1
     - a warp was issued
   * - ``stat_bad_return``
     - out
     - 1
     - a return beat was dropped
   * - ``stat_credit_error``
     - out
     - 1
     - a core credit beyond ``CORE_CREDITS`` was ignored

A ``stat_`` output is a one-cycle pulse for each event.

Registers
---------

The APB interface follows AMBA APB with wait states. Addresses are byte
addresses of 32-bit words, and ``apb_paddr[1:0]`` is ignored. Every register
but ``ID`` lives in the core domain. An access to one is carried across by a
request and acknowledge handshake through two-stage synchronizers in each
direction, so ``apb_pready`` stays low for several ``apb_pclk`` cycles (at most
6 with both clocks running). Either clock may stop while the other runs. A
core-register access then waits until ``clk`` runs. A counter read while
traffic flows returns its count at one ``clk`` edge during the access, so it
is exact only when the unit is idle. An access to an address not in the table
completes after one wait state with ``apb_pslverr`` = 1 and read data zero.
While the core domain is in reset, an access to a core-domain register
completes in the same way and has no effect, once the APB domain has seen the
reset through its synchronizer, which takes up to 4 ``apb_pclk`` cycles.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5143_5501
     - identification and revision
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x0000_0020
     - [7:0] ``age_limit`` for every slice; other bits read zero
   * - 0x008
     - ``ERROR``
     - RW1C
     - 0
     - [3:0] ``bad_return`` of slice 0 to 3; [7:4] ``credit_error`` of slice 0
       to 3; [8] ``rob_double``; sticky, cleared by writing 1
   * - 0x00C
     - ``QUADS_IN``
     - RO
     - 0
     - quads accepted from the rasterizer, dropped ones included, wrapping
   * - 0x010
     - ``QUADS_DROPPED``
     - RO
     - 0
     - quads dropped for no coverage, wrapping
   * - 0x014
     - ``QUADS_OUT``
     - RO
     - 0
     - quads sent to the blender, wrapping
   * - 0x018
     - ``WARPS``
     - RO
     - 0
     - warps issued by all slices, wrapping

A write to a read-only register is ignored and completes without error.

Resets
------

``rst_n`` resets the core domain of every level. It is asserted together with
the reset of the four shader cores, the rasterizer and the blender, because
warps and credits that outlive it cannot be matched again. ``apb_presetn``
resets the APB domain alone and may be asserted at any time.

Both pins may be asserted asynchronously. Each is taken into its own domain by
a two-stage synchronizer. The top registers the synchronized core reset once
more and drives it to the partitions, which register it again. The top's own
core-domain logic uses a copy at the same depth, so that every level leaves
reset at the same edge.

.. list-table:: Reset latency, in rising edges of the port's clock
   :header-rows: 1

   * - event
     - rising edge after the pin changes
   * - core-domain logic of every level enters or leaves reset
     - 4th
   * - ``rast_ready``, ``blend_valid``, ``dispN_valid``, ``retN_ready`` are 0
     - from the 5th after assertion until the 5th after release
   * - ``apb_pready`` is 0 and APB-domain logic is in reset
     - from the 3rd ``apb_pclk`` edge after assertion until the 3rd after release

The minimum length of ``rst_n`` is 6 cycles of ``clk``, so that every
output is quiet before the pin is released, and of
``apb_presetn`` 3 cycles of ``apb_pclk``. No port accepts a transfer while the
logic behind it is in reset: ``rast_ready`` and ``retN_ready`` are 0, no
``dispN_valid`` or ``blend_valid`` is raised, and credits that arrive are
ignored.

After ``rst_n`` the configuration registers take their reset values, all
counters and error bits are zero, every warp id is free and the slice holds
``CORE_CREDITS`` core credits. An APB access to a core-domain register that
the core domain has not served when ``rst_n`` is asserted completes with
``apb_pslverr`` = 1, unless its request reaches the core domain only after the
reset. An access that the core domain served before the pin fell may complete
without an error, with the read data from before the reset, and the reset
then returns the register to its reset value. After ``apb_presetn`` alone
the core domain keeps its registers and traffic continues. An access that was
in progress is abandoned, and the first access after the reset is served
normally, even one whose setup phase fell while the APB domain was still in
reset.

The APB domain learns that the core domain has left reset through a
two-stage synchronizer, so an access to a core-domain register that starts
within 4 ``apb_pclk`` cycles after the core domain leaves reset may still
complete with ``apb_pslverr`` = 1. Such an access may nevertheless have taken
effect, so software repeats a write that failed in that window. An access whose
request reaches the core domain while it is in reset never takes effect. The
request needs two ``clk`` edges to cross, so with a reset shorter than one
``apb_pclk`` period an access whose setup phase fell inside the reset may
still arrive after it and take effect.
