Design review
=============

The table holds the result of the design review, which worked concrete cases
through the plan and recomputed its budgets before design work. Each row is a
fault that could be shown, with its failing case, the fix that the
specification now carries and the test or run that covers it. Findings R2-1
and R2-2 come from a second reading of the plan. None of the tests or runs
named here has been run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - The hub's slice credits counted window entries only. One slice fed
       2-pixel quads at one a cycle ran at 0.73 quad a cycle at depth 8 (0.67
       at depth 6), because the window stood empty after each issue while its
       credits travelled, and quads of the next program had nowhere to wait.
     - An eight-entry input queue ahead of the window, outside
       ``WINDOW_DEPTH``, counted by the hub's slice credits.
     - top bench ``test=burst`` at the built depth, and the reference model's
       rate for every depth from 6 to 12
   * - DR-2
     - serious
     - Write-back had one capture register. With 4-quad warps returned every
       four cycles, the next warp's beat 1 overwrote lanes that the last quad
       of the previous warp still needed, and the slice fell to 0.8 quad a
       cycle.
     - Two capture sets, each with a map register, used by alternate
       warps.
     - slice bench ``test=back_to_back``
   * - DR-3
     - serious
     - A ``blend_ready`` that reaches only a register is seen a cycle late, so
       the output either loses a quad when the blender stalls or runs at half
       rate.
     - A valid or ready input may drive its own stage's load enables through
       one gate level. The reorder buffer read is decided from registers
       alone, and the output stage holds five entries to cover that loop.
     - top bench ``test=stalls``, with single-cycle stalls, and
       ``test=workload`` at full rate
   * - DR-4
     - minor
     - A warp that already used all 16 lanes waited for a fifth quad or the
       age limit, and held up the reorder head at the end of a quadrant
       burst.
     - Issue as soon as all 16 lanes are used.
     - slice bench ``test=issue_rules``
   * - DR-5
     - serious
     - A quad with no covered sample took no lane, was never written to its
       reorder slot, and the in-order read waited for it forever. A
       derivative quad with no coverage did the same.
     - The hub drops such a quad before it takes a slot, and counts it.
     - top bench ``test=zero_coverage``
   * - DR-6
     - serious
     - After a reset of the core domain alone, returns and credits of warps
       sent before it met free warp ids and stale scoreboard words, wrote
       stale quads into reorder slots and overflowed the credit counter.
     - ``rst_n`` only together with the cores' reset. The slice keeps an
       in-flight vector, drops returns that are not in flight or out of beat
       order and saturates its credit counter, and the reorder buffer flags a
       double write. Each sets a sticky APB error bit.
     - slice bench and top bench ``test=faulty_core``
   * - DR-7
     - serious
     - From a scanned or power-up state, a valid bit behind a closed clock
       gate saw no reset edge and left reset as a phantom quad.
     - ``qcu_clock_gate`` ORs the synchronous reset into its enable.
     - top bench ``test=min_resets`` from a random start state, its
       gate-level runs from random states and from all ones, and the
       four-state simulation
   * - DR-8
     - minor
     - Spare flops with ``dont_touch`` stop the clock tree builder.
     - Spare gates keep ``dont_touch``, and spare flops stay free.
     - the slice clock tree stage
   * - DR-9
     - minor
     - The synchronized reset reached the slices three cycles after the pin,
       and they went on trading with the cores in the meantime.
     - The specification gives each port's reset latency and counts the
       minimum reset length from the slowest level.
     - top bench ``test=core_reset`` and ``test=apb_reset`` in mid-traffic,
       and ``test=min_resets``
   * - DR-10
     - serious
     - Outlines sized from synthesis at exactly 54% and 56% reach 58% after
       scan and 61 to 68% after routing, but are frozen before routing.
     - Size each outline from 1.3 times the synthesized cell area plus the
       macros, and correct it from the first routed pass before freeze.
     - the project's floorplan check on the routed design
   * - DR-11
     - serious
     - Hold from the hub's output register to slice 0's input register at FF
       had about 64 ps of data delay against about 90 ps required, a slack of
       about -26 ps.
     - Partition input budgets carry a hold margin, and delay cells may stand
       between a partition input and its first register.
     - flat timing across the levels at FF
   * - DR-12
     - serious
     - A stage that ends at a macro input keeps about 570 ps of logic at SS,
       not 750 ps.
     - Every macro input comes straight from a register.
     - placed timing at SS at each level
   * - DR-13
     - serious
     - With the 7.5 mW reorder buffer row inside one bump cell, the top's
       drop estimate rose from 1.3% to about 2.4%, over the 2.0% share that
       the top then had.
     - The drop is shared as 2.5% for the top and 0.5% for each partition,
       and the row straddles two bumps of each rail.
     - sign-off ir at each level
   * - DR-14
     - minor
     - Six scoreboard banks, each with its own pin channel, need about 74 um,
       more than the middle third of the slice.
     - Alternate banks are flipped (MY) so that pairs share a channel, about
       62 um.
     - the slice floorplan picture
   * - DR-15
     - minor
     - The write-back timing was stated wrongly. The lane map is registered
       one edge after the last beat, not with it.
     - The specification states the cycle count, and selection plus output
       take two stages at most.
     - the ``writeback_cycles`` figure of the slice bench
   * - DR-16
     - minor
     - Insertion of 300 + 250 ps with the 5% late derate and the 25 ps port
       driver gives 602 ps, over 600.
     - 275 ps to the partition clock pins, which gives 576 ps.
     - the project's clock insertion script
   * - DR-17
     - minor
     - The top's 13,000 cells leave out about 4,350 port buffers that the
       flow adds after synthesis.
     - None needed in the design. The synthesized count is held to the
       estimate, and the port buffers are counted in layout.
     - the cell counts in the run records
   * - R2-1
     - serious
     - At depth 8, with the merge always holding credits, warps A and B each
       carry eight 2-pixel quads and the core returns them back to back. A's
       quads leave one a cycle, so B's first quad would leave 8 cycles after
       B's last beat, with no backpressure to excuse it.
     - The slice holds ``ret_ready`` low for a warp's beat while quads
       waiting ahead would delay that warp's first quad past 5 cycles. The
       limit counts from the beat's transfer.
     - slice bench ``test=back_to_back`` and its ``writeback_cycles`` figure
   * - R2-2
     - serious
     - Top-level IR analysis loaded with only the top's five reorder buffer
       macros would pass 2.5% with most of its load missing.
     - At the top each partition is loaded with the power from its
       signed-off run, cells and macros, as sign-off does for a hardened
       block, and the top's IR run is checked to carry a non-zero power for
       every partition.
     - sign-off ir at the top
