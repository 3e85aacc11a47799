Scan enable and test mode at sign-off
=====================================

Until ``b981d19`` every mode that sign-off and flat timing read held
``scan_en`` and ``test_mode`` by case analysis, at 0 in ``func`` and at 1 in
``shift``, at every level. Only the layout flow and the routed ECO timed the
scan enable tree (about 7,600 ``SE`` pins at the top), and neither gives a
verdict. The call ``make signoff RUN=r11 NUM_CORES=12`` rebuilt every level
from an empty build folder with the pins free at sign-off. Its layouts are
the same files as r9's (section Layouts).

Partitions
----------

The slice and the hub have one clock each. Their ``shift`` mode now leaves
both pins free, so every path from them is timed over the 5.0 ns shift
period with the port budget of 20%. The sign-off command's timing tables
(``sta.tsv``, rows that start at ``scan_en``) give, for r11-eco and the late
change r11-late:

.. list-table::
   :header-rows: 1

   * - configuration
     - endpoints from ``scan_en``
     - setup at SS
     - hold at FF
     - verdict
   * - ``qcu_slice`` (r11-eco)
     - 5,108
     - +3276.1 ps
     - +12.0 ps
     - ``SIGNOFF PASS``, 28 checks
   * - ``qcu_hub`` (r11-eco)
     - 1,583
     - +3328.5 ps
     - +37.4 ps
     - ``SIGNOFF PASS``, 28 checks
   * - ``qcu_slice_eco`` (r11-late)
     - 5,108
     - +3276.0 ps
     - +12.0 ps
     - ``SIGNOFF PASS``, 29 checks

``test_mode`` is read by neither partition. The other slacks are those of
r9: slice setup +33.6 ps and hold +4.3 ps, hub +20.0 and +3.6 ps.

Top: a free shift mode fails the crossing bound
-----------------------------------------------

The top's ``shift`` mode was first freed in the same way. Flat timing of the
routed top r11, before its ECO runs, then failed in that mode:

.. code-block:: text

   flat: FAIL shift slow setup worst -769.5 ps, tns -88782.1 ps, 123 violating endpoints

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: u_apb.apb_prdata[12]$_SDFF_PN0_
             (rising edge-triggered flip-flop clocked by apb_pclk)
   Path Group: path delay
   1000.00 1534.32 v input external delay
   ...
   -769.49   slack (VIOLATED)

Both pins reach ``apb_pclk`` registers too (the APB chain's scan enables and
the APB read data's reset through the ``test_mode`` bypass), and a pin whose
own delay is 1.0 ns on ``clk`` cannot meet the 1.0 ns crossing bound into
them. A delay on each clock, with false paths between the clocks through the
two pins, passed flat timing (shift setup +304.1 ps), but the sign-off
command's early run on CI's placed top refused it:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed
           fail paths: 2 of 11 exceptions match no path in any mode: set_false_path at constraints/qcu_top_shift.sdc:49, set_false_path at constraints/qcu_top_shift.sdc:51
   FAIL  constrained  18 of 19 items passed
           fail crossings/shift: clk to apb_pclk: no bound on the paths to u_apb.apb_prdata[0]$_SDFF_PN0_/SE, ... apb_pclk to clk: no bound on the paths to u_hub/scan_en, u_hub/test_mode and 7507 more

The limits allow no crossing bound above 1.0 ns.

Top: the functional mode times the pins
---------------------------------------

The top's ``func`` mode now reads the pins as the layout flow does: free,
with a multicycle path of five ``clk`` cycles from them (the shift period, on
which the tester changes them), and the 1.0 ns crossing bound into the
``apb_pclk`` registers. Sign-off also times the core-domain ``scan_in``
ports over five cycles, since with ``scan_en`` free they reach the scan
flops' ``SI`` pins, which carry data only in shift. Flat timing used to cut
those paths after proving ``SE`` at 0, and that cut is gone. ``shift`` holds
both pins at 1 again. The early run on the placed top then passed
exceptions (3 of 3), constrained (19 of 19) and sdc (23 of 23).

Flat timing with these constraints, on top r11 before its ECO runs (func
setup +11.1 ps, from ``scan_en`` +39.7 ps and from ``test_mode`` +30.5 ps)
and on top r11-eco1, with the partitions' r11-eco runs:

.. code-block:: text

   flat: FAIL func slow setup worst -11.4 ps, ..., from scan_en 43.9, from test_mode 36.4
   flat: PASS func slow hold  worst 21.1 ps, ..., from scan_en 59.5, from test_mode 127.8
   flat: FAIL func fast hold  worst -10.1 ps, ..., from scan_en 31.6, from test_mode 52.6

The two misses are functional paths in ``u_merge`` and a reorder bank's
write enable, which the same call's flat timing showed before its second
ECO run with the pins held, and which that run mends. The worst paths from
``scan_en`` and ``test_mode`` are those into ``apb_pclk`` registers under
the crossing bound. The hold endpoints that the top's ECO reads from flat
timing (top level, least slack over both modes) are the same as in the
call, 66 before the first ECO run and 20 before the second, so the call's
ECO runs are those that these constraints give.

Checks seen to fail
-------------------

Flat timing reports the worst path from each pin in the functional mode, and
fails when there is none. On top r11-eco1, with the functional constraints of
``9542926`` (pins held at 0) it failed:

.. code-block:: text

   flat: FAIL func slow setup has no path from scan_en
   flat: FAIL func slow setup has no path from test_mode
   flat: FAIL func slow setup worst -58.8 ps, tns -107.4 ps, 4 violating endpoints

(the last line is the scan inputs at one cycle, which that file did not
relieve once the cut was gone). With the multicycle path removed, so that
the tree had one cycle, a bound that it misses, it failed on the tree:

.. code-block:: text

   flat: FAIL func slow setup worst -801.4 ps, tns -4983060.6 ps, 22535 violating endpoints, ..., from scan_en -801.4, from test_mode 36.4

While the report stood in the shift mode, a pin delay of 4,500 ps there
(90% of the shift period) gave ``from scan_en -1101.6`` on top r11, at
``u_merge.g_buffer[3].u_buffer.entry[254]$_DFF_P_/SE``. The first form of
the report took the first path group's path there, and gave +230.8 ps from
``scan_en``. It now sorts over every group.

The sign-off command's slack check failed on the slice r11-eco with the same
90% delay on ``scan_en`` in ``shift``:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 190 s
           fail setup/shift/SS: -0.22388 ns (at least 0), scan_en to u_write_back.g_set[1].g_beat[0].u_capture_gate.u_icg/SE; 4825 of 15694 endpoints miss

The tree to the farthest top-level ``SE`` takes about 1.43 ns at SS, so it
misses a one-cycle bound, as run pass4 found.

The top bench asserts the protocol behind the five cycles from
``test_mode``. ``rst_n`` must hold still from the 3rd ``clk`` edge before a
change of ``test_mode`` to the 5th after the edge that launched it. Built
with Verilator as the sign-off command's bench is built, the eleven runs of
the top bench passed with the assertion in place. With the wait after
``test_mode`` rises cut from four cycles to one in ``min_resets``, it
failed:

.. code-block:: text

   ERROR cycle 60: rst_n changed 3 clk edges after test_mode, inside the five cycles of its paths
   BENCH FAIL

No bench switches ``scan_en`` or the core-domain ``scan_in`` ports while the
clocks run. Their five cycles rest on the tester's protocol alone.

Top sign-off
------------

The call's two top sign-offs ran on the constraints of ``ea5020f`` (a delay
on each clock in ``shift``, false paths between them) and failed:

.. code-block:: text

   FAIL  crossings    7 of 8 items passed
           fail unlisted/shift: 45 crossings with no [[crossing]] entry: apb_presetn (asynchronous) to u_reset.u_apb_sync.stage1 (apb_pclk), rst_n (asynchronous) to u_reset.u_core_sync.stage1 (clk)
   FAIL  exceptions   2 of 11 exceptions match no path in any mode
   FAIL  constrained  fail crossings/shift: clk to apb_pclk: no bound on the paths to u_apb.apb_prdata[0]$_SDFF_PN0_/SE ...
   SIGNOFF FAIL qcu_top (not signed off): 26 passed; failed: crossings, constrained, exceptions

Slack passed in both, with setup +20.5 ps and hold +10.1 ps, as in r9.

The sign-off of top r11-eco3 on ``c747eb3`` was then run by hand on the
call's build folder (``signoff run signoff/qcu_top.toml`` with the ``-D``
settings of ``scripts/signoff.sh``, into a folder of its own). Exceptions
(3 of 3), constrained (19 of 19), sdc (23 of 23), clocks, slack and every
other check that ended passed. Crossings failed, 4 of 6 items. With
``test_mode`` free in ``func``, the search sees the reset bypass that
``test_mode`` selects:

.. code-block:: text

   func  rst_n        asynchronous  u_reset.partition_rst_n   clk       synchroniser/rst_n
   func  apb_presetn  asynchronous  u_apb.apb_prdata[0]       apb_pclk  synchroniser/rst_n   (42 APB registers)
   func  test_mode    clk           u_apb.apb_prdata[0]       apb_pclk  UNLISTED             (the same 42)

This run was stopped during its DRC, once the crossings table had been
read. ``7b24e78`` lists these paths in the sign-off configuration, ahead of
the reset's synchronizer entry. The pins' paths into the reset register and
the APB registers are listed as ``other``, and ``test_mode``'s paths into
those registers as ``static``. The sign-off command takes both on their
written reason and prints them as not verified. The crossings check alone
then passed 9 of 9, and the synchronizers keep their entry.

``5b7f50f`` adds the top bench's assertion on ``test_mode`` (section Checks
seen to fail). Both top sign-offs on it, on the call's build folder:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS
     - hold at FF
     - from ``scan_en``, setup and hold
     - from ``test_mode``, setup and hold
   * - ``qcu_top`` (r11-eco3)
     - ``SIGNOFF PASS``, 29 checks
     - +20.5 ps
     - +10.1 ps
     - +40.7 ps, +23.2 ps (7,584 and 7,503 endpoints)
     - +33.2 ps, +44.1 ps (42 and 1)
   * - ``qcu_top_eco`` (r11-late)
     - ``SIGNOFF PASS``, 30 checks
     - +20.5 ps
     - +10.1 ps
     - +40.7 ps, +23.2 ps
     - +33.2 ps, +44.1 ps

The pin figures come from the sign-off command's timing tables (``sta.tsv``
of ``func`` at SS and FF). Each is the worst slack over the endpoints whose
worst path starts at the pin, so an endpoint whose worst path starts
elsewhere is not counted there. Hold from ``test_mode`` into the APB
registers is not timed, because the two clocks have no hold relation. Against
the call's own run on ``ea5020f``, the timed endpoints rose from 39,924 to
47,506 and the exceptions from 11 to 13 (16,048 endpoints under them, 9 of
the exceptions multicycle paths). The sign-off of ``qcu_top_eco`` on
``7b24e78``, before the bench's assertion, passed too: ``SIGNOFF PASS``,
30 checks.

Flat timing and clock insertion on ``c747eb3``, top r11-eco3 with the
partitions' r11-eco runs, and with the late slice r11-late:

.. code-block:: text

   flat: PASS func slow setup worst 20.5 ps, ..., from scan_en 44.5, from test_mode 37.0
   flat: PASS func fast hold  worst 4.3 ps, ..., from scan_en 29.0, from test_mode 49.9
   flat: PASS shift slow setup worst 310.4 ps
   flat: PASS func slow clk      29473 sinks, insertion 490.9 to 586.8 ps, skew 95.8 ps
   flat: PASS func fast clk      29473 sinks, insertion 309.5 to 388.0 ps, skew 78.5 ps
   late: func fast hold worst 4.2 ps; clock 491.0 to 586.8 ps, skew 95.8 ps at SS

These are the figures of the call's own flat run on ``ea5020f``, now with
the pins timed. The hold lists that flat timing on ``c747eb3`` writes for top
r11-eco2, which the third ECO run reads, are the same files as the call's
(89 endpoints in each mode), as they were for the first two runs. The layout
flow reads the same commands from ``qcu_top_func.sdc`` on ``b981d19`` as on
``5b7f50f``. The text differs: the sign-off branch, the comments and the
``SIGNOFF_MODE`` test. So the r11 layouts are the ones that these
constraints give. The stage keys hash the text, so a call on ``5b7f50f``
lays the top out again. On ``61a106b`` the top's layout stage was run once
more as r12 (``make RUN=r11-eco TOP_CORES=12 TOP_BUILD=build/top/r12
PARTITION_RUN=r11 top-finish``, 54 min, on the call's routed partitions).
Its synthesis netlist, ``3_place.odb`` and ``4_cts.odb`` are the same files
as r11's, and so are ``6_final.v`` (``f22e0201``) and ``6_final.def``
(``3a950f49``). Flat timing before its first ECO run wrote the same hold
lists and clock arrivals as the call's. Its first ECO run, r12-eco1 (67 min,
as ``scripts/signoff.sh`` runs it), gave the same ``6_final.v``
(``b33b24a7``) and ``6_final.def`` (``441584b5``) as r11-eco1, and the
second, r12-eco2 (47 min), the same ``6_final.v`` (``30cf9fdb``) and
``6_final.def`` (``fa3ab825``) as r11-eco2. The third, r12-eco3 (22 min),
gave the same ``6_final.v`` (``75ed0979``) and ``6_final.def``
(``3459bec3``) as r11-eco3, the top of record. Flat timing on the
constraints of ``61a106b`` wrote the same hold lists before each of the
three runs as the call, and the same clock arrivals before the first two.
The sign-offs of this section therefore judge the layout that this commit's
flow makes. The sign-off steps and the late change were not run again on
r12.

Late change in CI
-----------------

CI now runs ``make eco-sources``, ``make eco-model-test`` and the bench,
coverage, mutants and lock of ``qcu_slice_eco`` and ``qcu_top_eco`` beside
those of the closed levels, each of the five sign-off runs on a fifth of the
cores. With a context line under ``eco/rtl.patch`` changed
(``head_covered`` renamed in ``rtl/slice/qcu_slice_window.sv``) the new steps
failed:

.. code-block:: text

   ci: FAIL eco_sources (log build/ci_bad/eco_sources.log)
   Hunk #1 FAILED at 33.
   eco-sources: FAIL /work/ci_eco/eco/rtl.patch does not apply
   ci: FAIL eco_model (log build/ci_bad/eco_model.log)

and the late-change configuration then stops at its design check
("there is no file build/eco/src/designs/qcu_slice_eco.json"). On
``ea5020f`` a clean clone with an empty HOME, beside the r11 call, passed
every new step: ``function_qcu_slice_eco`` and ``function_qcu_top_eco``
ended within about nine minutes of the start, ahead of the layout steps.
That run failed ``top_early`` on the shift constraints described above. On
``c747eb3`` a clean clone passed all 15 steps in 30 min 42 s, beside the
call.
On ``d5c28d5``, with the top bench's assertion, a clean clone with an empty
HOME passed all 15 steps in 20 min 9 s.

Layouts
-------

MD5 sums of r11's results equal r9's and r10's: slice ``5_route.odb``
``6a4dd08e`` and ``6_final.odb`` ``d2537d28``, slice ECO ``6_final.odb``
``adf277bc`` and ``6_final.v`` ``47c50764``, hub ``6_final.odb``
``1fc4ac14``, top r11 ``6_final.v`` ``f22e0201`` and ``6_final.def``
``3a950f49``.
