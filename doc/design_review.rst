Design review
=============

The table holds the result of the design review, which worked concrete cases
through the plan and recomputed its budgets before design work. Each row is a
fault that could be shown, with its failing case, the fix that the
specification now carries and the test or run that covers it. Findings R2-1
and R2-2 come from a second reading of the plan.

The results were taken on commit ``1d8656f``. The bench tests, the reference
model and the four-state simulation were run on it, and the layout figures
are read from the runs of record (slice and hub e2eeco, top e2eecoeco2eco3),
which were made at ``d026c1c`` on the same RTL. No layout was run again.
Every test and run named in the table passed. The checks named for DR-8 and
R2-1 cannot show their findings, and DR-6 and R2-2 are covered only in part.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 22 16 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - result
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
     - Top bench ``burst`` passed, with ``burst_quad_rate`` 0.9965, which the
       bench prints and does not judge. ``python3 model/qcu.py --rates`` gives
       0.908 at depths 6 and 7 and 0.910 at 8 to 12 (0.992 and 0.999 with one
       program).
   * - DR-2
     - serious
     - Write-back had one capture register. With 4-quad warps returned every
       four cycles, the next warp's beat 1 overwrote lanes that the last quad
       of the previous warp still needed, and the slice fell to 0.8 quad a
       cycle.
     - Two capture sets, each with a map register, used by alternate
       warps.
     - slice bench ``test=back_to_back``
     - Slice bench ``back_to_back`` passed, with 1.000 quads out a cycle
       against the 0.99 it requires, and 0.250 warps issued a cycle.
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
     - Top bench ``stalls`` and ``workload`` passed. ``quad_out_rate`` was
       1.0003 against the 0.99 goal, and 0.9767 over all cycles.
   * - DR-4
     - minor
     - A warp that already used all 16 lanes waited for a fifth quad or the
       age limit, and held up the reorder head at the end of a quadrant
       burst.
     - Issue as soon as all 16 lanes are used.
     - slice bench ``test=issue_rules``
     - Slice bench ``issue_rules`` passed, so four full quads issued within 16
       cycles under age limit 255.
   * - DR-5
     - serious
     - A quad with no covered sample took no lane, was never written to its
       reorder slot, and the in-order read waited for it forever. A
       derivative quad with no coverage did the same.
     - The hub drops such a quad before it takes a slot, and counts it.
     - top bench ``test=zero_coverage``
     - Top bench ``zero_coverage`` passed, with 234 of 1,147 quads dropped and
       ``QUADS_DROPPED`` read exactly.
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
     - ``faulty_core`` passed in both benches. No run sets the reorder buffer's
       double-write bit, which is only read as zero.
   * - DR-7
     - serious
     - From a scanned or power-up state, a valid bit behind a closed clock
       gate saw no reset edge and left reset as a phantom quad.
     - ``qcu_clock_gate`` ORs the synchronous reset into its enable.
     - top bench ``test=min_resets`` from a random start state, its
       gate-level runs from random states and from all ones, and the
       four-state simulation
     - Top bench ``min_resets`` passed from the bench's zero start, and also
       from three random starts (``+verilator+rand+reset+2``, seeds 1 to 3) and
       from all ones. In the sign-off of top e2eecoeco2eco3 its gate-level runs
       passed on both netlists from three random starts and from all ones.
       ``make sim-four-state`` passed.
   * - DR-8
     - minor
     - Spare flops with ``dont_touch`` stop the clock tree builder.
     - Spare gates keep ``dont_touch``, and spare flops stay free.
     - the slice clock tree stage
     - Cannot show the fault, because the slice holds no spare gates or flops,
       neither in the flow nor in the routed netlist of slice e2eeco. The clock
       tree stage of slice e2e completed.
   * - DR-9
     - minor
     - The synchronized reset reached the slices three cycles after the pin,
       and they went on trading with the cores in the meantime.
     - The specification gives each port's reset latency and counts the
       minimum reset length from the slowest level.
     - top bench ``test=core_reset`` and ``test=apb_reset`` in mid-traffic,
       and ``test=min_resets``
     - Top bench ``core_reset``, ``apb_reset`` and ``min_resets`` passed, with
       the reset port checks of every run.
   * - DR-10
     - serious
     - Outlines sized from synthesis at exactly 54% and 56% reach 58% after
       scan and 61 to 68% after routing, but are frozen before routing.
     - Size each outline from 1.3 times the synthesized cell area plus the
       macros, and correct it from the first routed pass before freeze.
     - the project's floorplan check on the routed design
     - The routed floorplan checks of slice and hub e2eeco passed, at 52.2% and
       53.3% of the core against 54% and 56%.
   * - DR-11
     - serious
     - Hold from the hub's output register to slice 0's input register at FF
       had about 64 ps of data delay against about 90 ps required, a slack of
       about -26 ps.
     - Partition input budgets carry a hold margin, and delay cells may stand
       between a partition input and its first register.
     - flat timing across the levels at FF
     - Flat timing of top e2eecoeco2eco3 with slice and hub e2eeco passed, with
       worst hold slack +3.0 ps at FF and +128.1 ps on the paths from the hub
       into a slice.
   * - DR-12
     - serious
     - A stage that ends at a macro input keeps about 570 ps of logic at SS,
       not 750 ps.
     - Every macro input comes straight from a register.
     - placed timing at SS at each level
     - The flow's reports after detailed placement of slice, hub and top e2e
       show no negative setup slack at SS (worst +128.8, +210.0 and +109.7 ps).
   * - DR-13
     - serious
     - With the 7.5 mW reorder buffer row inside one bump cell, the top's
       drop estimate rose from 1.3% to about 2.4%, over the 2.0% share that
       the top then had.
     - The drop is shared as 2.5% for the top and 0.5% for each partition,
       and the row straddles two bumps of each rail.
     - sign-off ir at each level
     - Sign-off ir passed at every level. The drop is 0.38% in slice e2eeco and
       0.22% in hub e2eeco against 0.5%, and 2.07% on VSS in top e2eecoeco2eco3
       against 2.5%.
   * - DR-14
     - minor
     - Six scoreboard banks, each with its own pin channel, need about 74 um,
       more than the middle third of the slice.
     - Alternate banks are flipped (MY) so that pairs share a channel, about
       62 um.
     - the slice floorplan picture
     - The routed slice picture of e2eeco shows the six banks as three pairs in
       a row of about 62 um. Its routed floorplan check reads orientations MY
       R0 MY R0 MY R0 and three pin channels of 3.996 um.
   * - DR-15
     - minor
     - The write-back timing was stated wrongly. The lane map is registered
       one edge after the last beat, not with it.
     - The specification states the cycle count, and selection plus output
       take two stages at most.
     - the ``writeback_cycles`` figure of the slice bench
     - The worst ``writeback_cycles`` over the ten slice bench runs was 5,
       which is the limit.
   * - DR-16
     - minor
     - Insertion of 300 + 250 ps with the 5% late derate and the 25 ps port
       driver gives 602 ps, over 600.
     - 275 ps to the partition clock pins, which gives 576 ps.
     - the project's clock insertion script
     - ``make clock-insertion`` on top e2eecoeco2eco3 with slice and hub e2eeco
       passed, with insertion of 508.3 to 593.2 ps at SS.
   * - DR-17
     - minor
     - The top's 13,000 cells leave out about 4,350 port buffers that the
       flow adds after synthesis.
     - None needed in the design. The synthesized count is held to the
       estimate, and the port buffers are counted in layout.
     - the cell counts in the run records
     - Top e2eecoeco2eco3 has 16,888 cells after synthesis against the 13,000
       estimate, and sign-off's size check passed. The top placement run
       counted about 4,300 port buffers.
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
     - ``back_to_back`` does not run this case, since its warps hold four quads
       or one. Slice bench ``hold8`` runs it and passed, with eight quads a
       warp and ``writeback_cycles`` 5.
   * - R2-2
     - serious
     - Top-level IR analysis loaded with only the top's five reorder buffer
       macros would pass 2.5% with most of its load missing.
     - At the top each partition is loaded with the power from its
       signed-off run, cells and macros, as sign-off does for a hardened
       block, and the top's IR run is checked to carry a non-zero power for
       every partition.
     - sign-off ir at the top
     - Sign-off ir of top e2eecoeco2eco3 passed at 2.07%, with each slice
       loaded at 44.71 mW and the hub at 5.89 mW in its IR run. No check fails
       a top IR run that leaves out a partition's power.

Late change review
------------------

This review covers the late change that makes quads flagged for sample-rate
shading keep their helper lanes. It was made from the requirements, the
specification, the Interface chapter and the ECO plan, with the Slice
microarchitecture, Hub and top microarchitecture and Verification chapters and
the reference model for the cases. The RTL, the testbenches and the flow were
not read. Slice rates come from the reference model's one-slice rate loop
(model run). Rates at the top come from a four-slice extension of that loop
that was written for this review and is not kept in the project. It adds the
hub's in-order pop, its four-entry slice queues and the 128 reorder slots, and
leaves out ``ret_ready``, the merge credits and the skid buffer. On a
one-quadrant burst of two-pixel quads, with primitives of 3 to 12 quads
assumed, it gives 0.9963 where the Verification chapter reports 0.9965 for
``burst_quad_rate``. Its figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 22 16 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - LC-1
     - serious
     - A sample-rate quad with one covered pixel (coverage 0x0F00, program
       0x1234) asks for one lane in the reference model, whose known answers
       expect the mask ``4'b0100`` and a 5-lane warp together with the
       derivative quad. The new rule gives ``4'b1111`` and 8 lanes. In the
       model's directed case 44 of the 96 quads carry the flag and 28 of them
       change their request. At depth 8 the warps go from 21 to 26 and every
       descriptor after the first differs (model run). The ECO plan changes
       neither the model, nor the case files, nor the request rule of the
       benches' core models. The changed slice then fails the ``directed`` run
       and the descriptor check of every run with sample-rate quads, at RTL
       and on the netlist, and the ECO cannot pass sign-off.
     - The Late change section lists the reference model, the generated case
       files and both benches' request rule as part of the change. The model
       carries both rules behind an option. The ECO's patch carries the
       changed benches and the case files generated under the new rule, and
       the frozen design keeps its own.
     - model self-test with the new known answers (``4'b1111``, 8 lanes),
       slice bench ``directed`` and ``random`` on the changed slice at RTL
       and netlist, top bench ``workload``
     - ``make eco-model-test`` passed on the patched model, whose known
       answers now expect ``4'b1111`` and a 9-lane warp of three quads. The
       patched slice bench (``eco/tb.patch``) passed 11 of 11 runs on the
       patched RTL with the case files of the patched model, and failed 8 of
       11 on the frozen RTL. The top bench was not run on the patched copy.

   * - LC-2
     - moderate
     - The Specification (section Late change) computes the term "when a
       quad enters the window". The ECO plan and the Slice microarchitecture
       chapter compute it at the window input register, which stands for the
       head of the input queue. At depth 8 the window holds three full quads
       and a one-pixel quad (13 lanes), and the head is a one-pixel
       sample-rate quad of the same program. Taken at the head, its request
       is 4 lanes and does not fit, so the warp issues with 4 quads and 13
       lanes and the sample-rate quad opens the next warp with 4 (model run).
       Taken at insertion, the fit check sees the old 1-lane request and the
       window reaches 17 lanes, which no descriptor can carry.
     - The request is computed once, before the fit check of the issue rule,
       and that value is used for the fit check, the lane offset and the
       lane assignment.
     - directed slice bench case of this sequence, expecting descriptors of
       13 and 4 lanes
     - Patched slice bench ``test=sample_rate``, case ``thirteen_lanes``,
       passed with warps of 13 and 4 lanes, and failed on the frozen RTL.

   * - LC-3
     - moderate
     - For the one-pixel sample-rate quad of a primitive without
       derivatives, the lanes of pixels 0, 1 and 3 carry helper 1, samples 0
       and ``sample_rate`` 1. The Interface chapter (section Warp
       descriptor) defines helper as "shaded only for derivatives". A core
       that skips helper lanes of a program without derivatives meets that
       definition and undoes the change, while another core shades them.
     - Helper means that the pixel is not covered and is shaded only because
       its quad keeps its helper lanes, for derivatives or for sample-rate
       shading. Its samples field is zero and write-back drops its result.
     - descriptor check of both benches' core models on the three helper
       lanes; the core's own use is left to integration
     - The Interface chapter (section Warp descriptor) now defines helper
       as a pixel that is not covered, whichever flag kept it. Case
       ``lane_sweep`` of the patched bench checks the helper bit of every lane
       and passed.

   * - LC-4
     - moderate
     - The ECO plan copies the synthesized patch into the closed database
       without saying how the changed logic is found. A stage that replaces
       the resynthesized window unit, where the term sits, replaces at least
       its 8 x 49 entry bits and the 57-bit window input register. That is
       449 flops, 2.0% of 22,000 cells, before the unit's insert, offset and
       close logic, which takes it past 3% (hand estimate). The logical
       difference is one OR gate on the keep-helpers net.
     - The ECO is taken as the logical difference between the closed netlist
       and the synthesized patched copy, expected at a few cells, and the
       changed netlist is checked for equivalence with the patched RTL.
     - the ECO stage's instance difference against the closed database, and
       the ECO's equivalence check
     - ``make slice-late-eco`` finds the head quad's derivative and
       sample-rate bits in the routed slice by their register support and
       puts one spare ``OR2x2`` between them and the four gates that read the
       derivative bit. On slice r9-eco (run r9-late) it added, removed,
       resized and moved no cell and reconnected 5, and sign-off's
       equivalence check proved the changed layout against the patched RTL's
       synthesis.

   * - LC-5
     - minor
     - The 3% limit is given as about 660 instances for a slice of 22,000,
       but the Specification (section Sizes) records that the first
       synthesis gave a larger slice than estimated. "Instances" can also be
       read with or without fill, tap and decap cells, and with or without
       the cells that legalization moves. Two flows would set different
       limits.
     - Touched instances are standard cells added, removed, resized or
       reconnected, counted against the standard cells of the closed
       slice's routed database, with fill, tap and decap cells left out.
     - the ECO's own sign-off target, computed from the closed database
     - ``flow/touched_share.tcl`` counts the four kinds and the reconnected
       cells against the closed slice's 25,948 placed cells and fails at 3%.
       Sign-off's goal ``touched_share_pct`` takes the four kinds that its
       ``frozen`` check counts. Run r9-late: 0 touched, 5 reconnected
       (0.019%). The script failed as it should with a limit of 0.01%.

   * - LC-6
     - minor
     - The ECO plan leaves the top as it is. The Specification (section
       Power plan) loads each partition at the top with the power of its
       signed-off run, and flat timing spans both levels. A top IR or flat
       timing run on the frozen slice's views does not describe the changed
       design.
     - The top's database stays unchanged. Flat timing, the top's IR drop
       with the changed slice's power, DRC, LVS and the top bench are run
       again with the changed slice's views.
     - ECO sign-off at the top level
     - The top's database stayed unchanged (sign-off ``frozen`` from the
       closed top's DEF). Sign-off of top r9-late, the closed top with the
       changed slice's views and GDS, passed every check, among them the top
       bench, IR drop (2.35%), DRC and LVS. Flat timing with the changed
       slice passed (+20.5 ps setup, +4.2 ps hold at FF).

   * - LC-7
     - minor
     - The Late change section says that the slice "still carries one quad a
       cycle". That holds for a stream of one program (0.999, model run). On
       the one-slice burst of the Verification chapter, 4000 two-pixel quads
       with a new program every 3 to 12 quads, the model gives 0.905 quad a
       cycle at depth 8 with no sample-rate runs, 0.899 with 10%, 0.874 with
       50% and 0.848 with all (model run, depths 6 to 12 within 0.003). The
       burst draws one more number per run than the model's own, so the
       first figure is 0.905 where the Verification chapter gives 0.910.
       Runs of 3 to 12 four-lane quads take 88 cycles for 75 quads, 0.852
       (hand calculation), the rate that full quads already give. A
       one-quadrant burst at the top falls from 0.996 to 0.994 with 10%
       sample-rate primitives and to 0.955 with all (estimate). No stated
       target is missed (see the workload below).
     - The Late change section states these rates, and the model's rate
       table gains a column for the share of sample-rate runs.
     - the model's rate table, top bench ``burst`` with 10% sample-rate
       primitives printing ``burst_quad_rate``, ``workload`` figures
       measured on the changed design
     - The rates are in the specification (section Late change), from the
       reference model. The top bench was not run with a share of
       sample-rate runs.

These cases were worked with no fault found:

- A quad with both flags set asks for ``4'b1111`` before and after the
  change, and its descriptor and output quad do not change (model known
  answer of the derivative quad).
- The one-pixel sample-rate quad leaves write-back as before. Its helper
  lanes are dropped by their helper bit, the coverage 0x0F00 is rebuilt from
  the lane sample masks, and pixel 2 carries 0xC8FDFC272EAA3CDB, because the
  lane field does not depend on the lane number (model run).
- The hub drops a quad with no covered sample on its coverage alone, at the
  pop, before the table read and the slot, and reads no flag. A sample-rate
  quad with no coverage is counted in ``QUADS_IN`` and ``QUADS_DROPPED`` and
  never reaches a slice. Had it reached one, it would have taken four helper
  lanes and sent a quad with no coverage to the blender. The Specification
  (section Special cases) names only derivative quads, and the proposed text
  adds sample-rate quads.
- Warps of four four-lane quads issued and returned every 4 cycles send
  their first quad 2 cycles after beat 1. At the edge before the next beat 1
  the draining warp has at most 3 quads left and none waits behind it,
  against the limit of 6, so ``ret_ready`` stays high and the output carries
  one quad a cycle. The change cannot raise a warp above ``WINDOW_DEPTH``
  quads, and the ``ret_ready`` rules depend on quad counts alone, so two
  warps of eight quads remain the worst case (5 cycles).
- At depth 8, four one-pixel sample-rate quads make 16 lanes and issue
  under the 16-lane rule. A sample-rate quad, six one-pixel quads and a
  second sample-rate quad make 8 quads and 14 lanes and issue at depth (at
  depth 6 they split as 6 quads with 9 lanes and 2 with 5). A lone
  sample-rate quad inserted at edge k issues at edge k + ``age_limit`` + 1,
  edge k + 33 at the reset value (model run and the Slice
  microarchitecture chapter). ``lane_count`` stays within 16 and
  ``quad_count`` within ``WINDOW_DEPTH``.
- The sustained workload of the Verification chapter, with 10% sample-rate
  primitives, keeps ``quad_in_rate`` at 1.0000 over 20 draws at depths 6, 8
  and 12. The same holds with 25%, 50% and all primitives sample-rate. The mean
  output rate moves by less than 0.0005 (estimate). Only 2.1% of covered
  quads change their request at 10%, and quads of one primitive reach one
  slice at a time while the other three drain.
- A core reset in mid-traffic meets no new state. The change adds no
  register, and the term is formed from flags that the queue entry stores
  with a valid quad. Reset clears the queue, window, credits and warp ids as
  before, and the scan chains and clock gates are unchanged.
- ``QUADS_IN``, ``QUADS_DROPPED`` and ``QUADS_OUT`` count as before.
  ``WARPS`` rises faster with sample-rate traffic, but each slice still
  issues at most one warp every 4 cycles, so the shortest wrap of the 32-bit
  register stays 2^32 cycles, about 4.3 s.
- The lane map's sample-rate bit is written and read back as before, and
  write-back does not need it, because the helper bit already marks every
  uncovered pixel. After the change the lane map has no spare bit left.
- Both flags already reach the slice in ``in_quad`` (bits 48 and 49), so
  the change needs no new port and leaves the outline and pins as they are.

Not checked: the timing of the added gate on the path from the queue head to
the window input register, the closed slice's real instance count, the
absolute output rate of the workload (the extension leaves out the stages
named above), the 128-slot reorder bound under sample-rate traffic, the
shader core's handling of helper lanes, and power.
