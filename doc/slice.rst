Slice microarchitecture
=======================

``qcu_slice`` turns the quads of one tile quadrant into warps for one shader
core and turns the core's results back into quads. Quads arrive from the hub
on ``in_``, wait in an input queue, gather in a window of ``WINDOW_DEPTH``
quads of one shader program and leave as a 432-bit descriptor on ``disp_``.
The core returns each warp as two beats on ``ret_``. Write-back reads the
warp's lane map from the scoreboard, selects the lanes back into quads and
sends them on ``out_``. The ports and every rule that is visible at them are
in the Interface chapter. This chapter describes how the RTL meets them.

Every input port goes straight into a register and every output port is
driven from one. The partition reset ``rst_n`` is registered once at the
slice input, and that register is the reset of all slice logic, so the slice
enters and leaves reset one edge after its port changes.

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - contents
   * - ``u_queue``
     - ``qcu_slice_queue``
     - ``in_`` port register, ``QUEUE_DEPTH`` entries of 57 bits, pointers
       and the ``in_credit`` register
   * - ``u_window``
     - ``qcu_slice_window``
     - window input register, ``WINDOW_DEPTH`` entries, lane and quad counts,
       age counter, close and insert decisions
   * - ``u_compaction``
     - ``qcu_slice_compaction``
     - lane assignment stage and the descriptor and scoreboard word stage
   * - ``u_dispatch``
     - ``qcu_slice_dispatch``
     - core credit counter, in-flight vector of 64 warp ids, issue spacing,
       ``disp_valid`` and the ``stat_warp`` and ``stat_credit_error`` pulses
   * - ``u_scoreboard``
     - ``qcu_slice_scoreboard``
     - six ``qcu_rf_64x64`` banks addressed by warp id
   * - ``u_write_back``
     - ``qcu_slice_write_back``
     - return checks, two capture sets and map registers, lane selection,
       output register, output credits and ``ret_ready``

Input and issue
---------------

Edges are counted from the edge at which the ``in_`` port register samples a
quad (edge 0).

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 0
     - ``in_valid`` and ``in_quad`` are registered
   * - 1
     - the quad is written into the queue
   * - 2
     - at the earliest, the quad moves into the window input register, its
       lane request mask and lane count are registered with it, and
       ``in_credit`` is set for one cycle
   * - 3
     - at the earliest, the quad is inserted into the window with its lane
       offset
   * - I
     - the window issues: its entries and the lane assignment are registered
       in compaction stage 1, the core credit is spent and the warp id is
       marked in flight
   * - I + 1
     - the descriptor and the six scoreboard words are registered, and
       ``disp_valid`` and ``stat_warp`` are high in the following cycle
   * - I + 2
     - the scoreboard banks write the words at the warp id

The window input register stands for the head of the input queue in the
issue rule. Its contents have left the queue, so the hub's credit for it has
already been returned, and it adds one quad of storage beyond
``QUEUE_DEPTH``. The lane request mask is built as the quad enters this
register, from a single signal ``keep_helpers`` that is the quad's
``derivative`` flag. A change of that one assignment changes which quads keep
their helper lanes, and nothing else in the slice depends on the flag.

The window issues at edge I when it is not empty, one of the close
conditions of the Interface chapter (section Issue rule) holds, a core credit
and a free warp id are held, and at least four cycles have passed since the
previous issue (``I`` is at least four edges after the previous issue). At
the issue edge the quad in the window input register, if any, becomes the
first entry of the next window, so a new warp starts without a gap.
Whether the candidate has the window's program is registered beside the
candidate, so the 16-bit compare is not on the issue path.

The age counter is loaded with ``cfg_age_limit`` (registered at the port)
when the first quad of a warp is inserted at edge k, and counts down to zero.
The warp is aged from the cycle that follows edge k + ``age_limit``, so an
age limit alone issues it at edge k + ``age_limit`` + 1. With an age limit
of 0 it is issued at the edge after its first quad arrives in the window.

The core credit counter starts at ``CORE_CREDITS``. A ``disp_credit`` pulse
registered at edge c is counted at edge c + 1. A pulse that finds
``CORE_CREDITS`` credits held and no issue in the same cycle is dropped and
raises ``stat_credit_error``. Issue and a pulse in the same cycle leave the
counter unchanged and raise no error.

Warp ids are taken lowest free first from the in-flight vector at the issue
edge. A warp whose beat 1 is transferred at edge t leaves the vector at edge
t + 1, and its id can be taken by an issue at edge t + 2 or later.

Compaction
----------

Stage 1 turns the lane offsets into a lane assignment. Lane l belongs to the
last quad whose offset is at most l, and its pixel is the
(l - offset)-th requested pixel of that quad. Because every quad takes one to
four lanes, lane l can only belong to quads l/4 to l, and the selections look
at those quads alone. A quad with no requested lane would break this, and
the Interface chapter rules it out (section Compaction).

Stage 2 selects each lane's quad fields, picks the pixel's four coverage
bits, sets the helper bit for a lane with no covered sample, and builds the
descriptor and the scoreboard words. Lanes at and above ``lane_count`` are
zero in both.

Scoreboard
----------

The six banks are written at dispatch, one warp id per address, with the
write mask all ones, and read at beat 0. Banks 0 to 2 hold the lane map as
one 192-bit word {bank 2, bank 1, bank 0}, with lane l at bits 12l + 11 to
12l.

.. list-table:: Lane word
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - quad index in the warp
   * - 5:4
     - pixel
   * - 9:6
     - sample mask, zero for a helper lane
   * - 10
     - helper
   * - 11
     - sample-rate flag of the quad, written and read back, not used by
       write-back

Banks 3 to 5 hold the quad table as one 192-bit word {bank 5, bank 4, bank 3}.

.. list-table:: Quad table
   :header-rows: 1

   * - bits
     - field
   * - 4:0
     - lane count
   * - 8:5
     - quad count
   * - 9 + 15q + 14 to 9 + 15q
     - quad q: {``qy``, ``qx``, ``slot``}, with ``slot`` in the low seven
       bits

Unused bits are written as zero. The quad table needs 9 + 15 x 12 = 189 bits
at the largest window depth, so the layout holds for every depth from 6 to
12. The output coverage is rebuilt from the lane sample masks, which equals
the coverage received because every covered pixel has a lane.

Write-back
----------

A warp uses one of two capture sets, each holding both beats (1024 bits), and
one of two map registers (384 bits). Alternate complete warps use alternate
sets. Edges are counted from the transfer of beat 0 (t0) and beat 1 (t1).

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - t0
     - beat 0 is registered into half 0 of the set, and its warp id into the
       register that addresses the banks
   * - t0 + 1
     - the banks sample the address, and the beat has been checked against
       the in-flight vector
   * - t0 + 2
     - the lane map and quad table are registered into the set's map register
   * - t1
     - beat 1 is registered into half 1 of the set
   * - t1 + 1
     - beat 1 has been checked, the warp is complete and its id is free
   * - t1 + 2
     - with no quads waiting ahead and an output credit held, the first quad
       is registered into ``out_quad`` and ``out_slot``

One selection stage, whose output register is the port register, builds an
output quad. For pixel p of quad q it takes the lane below ``lane_count``
whose quad index is q, whose pixel is p and whose helper bit is 0, and a
pixel with no such lane gets zero colour and zero coverage. Quads leave one a
cycle in warp order while output credits are held. The credit counter starts
at ``MERGE_DEPTH``, and an ``out_credit`` pulse is usable in the cycle after
it is registered.

Return checks follow the Interface chapter (section Return checks). Every
beat ends a pending beat 0, so a beat 1 is accepted only directly after the
beat 0 of its warp. ``stat_bad_return`` is one pulse for every cycle in which
a beat is dropped. A beat 0 that both ends a pending beat 0 and fails the
in-flight check raises a single pulse.

Return flow control
-------------------

``ret_ready`` is a register, so the value computed in the cycle before edge e
governs a transfer at edge e + 1. It is low in reset and otherwise high
unless one of two conditions below holds. Counts are taken after edge e - 1.
A is the number of quads of the draining warp not yet registered, and B the
quad count of the complete warp waiting behind it.

Latency condition. A warp W whose beat 1 is transferred at edge e + 1
completes at e + 2, and its first quad can be registered at e + 3. The quads
ahead of it are registered one an edge from edge e onwards when credits are
held, the last at edge e + A + B - 1, so W's first quad follows at
max(e + 3, e + A + B). The Interface chapter (section Write-back) allows
edge e + 6, which gives

    A + B <= 6

If a warp V completes at edge e (its beat 1 was transferred at e - 1), its
quads can be registered from edge e + 1 only, and the condition becomes

    max(A, 1) + n(V) <= 6

where n(V) is the quad count of V. When V's beat 0 was transferred at e - 2,
its map register loads only at edge e, so n(V) is taken as ``WINDOW_DEPTH``
and ``ret_ready`` is low for that one cycle. The condition is applied only
when a beat 1 can be transferred at e + 1, that is when a beat 0 is pending
or ``ret_ready`` is high in the current cycle. Otherwise the next beat can
only be a beat 0, which the latency limit does not concern.

Capture set condition. A beat transferred at e + 1 is written into the set
that takes the next beats, which may still hold quads of the warp two places
back. That set must have no quad left after edge e + 1, counting only the
output loads that credits held now already guarantee. If a beat 0 is pending
and ``ret_ready`` is high, a beat 1 at edge e may complete the pending warp,
and the other set is checked as well. The latency condition alone does not
protect the sets: with a warp of eight quads, then a warp of one quad and a
third warp returned without gaps, the third warp's beat 0 would arrive while
the first warp still has quads to send.

Both conditions only ever hold while quads are waiting, so ``ret_ready`` does
not slow returns when write-back is idle. With warps of four full quads
issued and returned every four cycles, the output carries one quad a cycle
and every first quad is registered two edges after its beat 1. The case
below (depth 8, two warps A and B of eight 2-pixel quads, credits returned
four cycles after each quad, the merge always ready) shows both conditions at
work.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 70, 71
     - beats 0 and 1 of A are transferred
   * - 72
     - beat 0 of B is transferred. A completes with its count not yet
       registered, so ``ret_ready`` is low in the cycle after this edge
   * - 73, 74
     - ``ret_ready`` stays low in the cycles after these edges, because A + B
       is 8 and then 7
   * - 73 to 80
     - the quads of A are registered, one an edge
   * - 75
     - A + B is 6, and ``ret_ready`` is high in the cycle after this edge
   * - 76
     - beat 1 of B is transferred
   * - 76 to 79
     - ``ret_ready`` is low in the cycles after these edges under the capture
       set condition, because a third warp would write the set of A
   * - 81
     - the first quad of B is registered, five edges after its beat 1 and
       directly behind the last quad of A. ``ret_ready`` is low for one cycle
       after this edge under the latency condition, after a cycle in which a
       beat 0 could have arrived

Clock gates
-----------

Wide data registers sit behind ``qcu_clock_gate`` cells whose test enable is
``scan_en``. Each gate also opens in reset, as the wrapper ORs the reset into
the enable. Control registers are not gated.

.. list-table::
   :header-rows: 1

   * - instance
     - registers
     - enable
   * - ``u_queue.u_entry_gate``
     - queue entries (8 x 57)
     - a quad is in the ``in_`` port register
   * - ``u_window.u_next_gate``
     - window input register
     - a quad leaves the queue
   * - ``u_window.u_entry_gate``
     - window entries (``WINDOW_DEPTH`` x 49)
     - a quad is inserted
   * - ``u_compaction.u_stage_gate``
     - compaction stage 1
     - issue
   * - ``u_compaction.u_word_gate``
     - descriptor and scoreboard write words
     - stage 1 holds a warp
   * - ``u_write_back.g_set[s].g_beat[b].u_capture_gate``
     - half b of capture set s (512 bits each, four gates)
     - a beat b is transferred into set s
   * - ``u_write_back.g_map[s].u_map_gate``
     - map register s (384 bits, two gates)
     - a scoreboard read for set s returns
   * - ``u_write_back.u_output_gate``
     - ``out_quad`` and ``out_slot``
     - an output quad is loaded

The capture gates take ``ret_valid`` and ``ret_beat`` from the port through
one gate level, beside the registered ``ret_ready`` and set pointer, because
a beat must be stored at the edge of its transfer.
