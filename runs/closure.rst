Closing the open checks
=======================

After the first full pass the slice was SIGNOFF OPEN and the top SIGNOFF FAIL
(:doc:`partition_pass3`, :doc:`top_route`). This pass went through every open
check, read its paths or maps, and made one run of each level with all the
fixes that could be justified: the slice's routed ECO run pass3ecoc, the hub's
pass3ecoc, the top's run pass4 and its routed ECO runs pass4eco and
pass4ecob. Partition runs
used 5 or 6 threads, the top 7 or 8.

Top testbench race
------------------

The gate-level tests ``registers`` and ``apb_crossing`` failed on the routed
top only. The bench drove the APB pins with non-blocking writes from a task in
an ``initial`` block, which Verilator runs as blocking writes at the sampling
edge (warning ``INITIALDLY``). In the RTL and the synthesised netlist the APB
input flops took the new value at that edge; in the routed netlist the scan
flop model of ``u_apb.select`` took it one edge later, so an unmapped address
took one wait state and a write's setup was seen one ``apb_pclk`` cycle late.

The master now changes its pins at the falling edge of ``apb_pclk``. Without
the race every netlist, the RTL included, takes one wait state for an unmapped
address, so the bench and the Interface chapter now say so, and
``apb_crossing`` judges a failed write by the clk edge at which its request
reaches the core domain (a sweep of 400 offsets: at ``core_release + 2`` or
earlier it never took effect, from ``+ 3`` it may). Bench, gate-level on the
synthesised and routed netlists, coverage (98.7% lines, 97.8% branches) and
mutants (26 of 30, 19 of 20 in control) pass.

Top scan enable
---------------

The top's flow read the ``func`` constraints, which hold ``scan_en`` and
``test_mode`` by case analysis, so ``repair_design`` never buffered the scan
enable net (7,585 pins at 516 ns). The functional constraints now apply the
case analysis only when sign-off or flat timing names a mode. In the flow both
pins are free and timed over the five-cycle shift period; at one cycle the
tree's 7,600 loads left 150 ps of setup misses after the tree step of run
pass4, which repair chased in vain.

Top supply
----------

Run pass3b dropped 3.63% on VDD and 3.94% on VSS. The same analysis, rerun on
the top's database with changed grids, showed two causes. The VSS peak did not
move when the slices' power was set to zero: the first cell row above and
below the partitions had no via from its rail to M5, because the 0.5 um halo
of the partition grid covered them, and its rail reached the grid only in the
channels, 55 um away. The VDD peak sat where each slice's 64 mA enters the
grid, and it followed the M7 and M8 pitches:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - run pass3b (halo 0.5 um, M7 10.8 um, M8 12.5 um)
     - 3.63%
     - 3.94%
   * - halo 0.2 um
     - 3.62%
     - 3.74%
   * - and M7 5.4 um
     - 2.60%
     - 2.51%
   * - and M8 6.25 um
     - 1.98%
     - 2.07%
   * - routed run pass4, ``signoff`` ir
     - 1.28%
     - 1.48%

The trial rows come from the placed database of run pass3b with the grid
rebuilt and the power and sources of the pass3b sign-off run; the last row is
the routed top with the new grid.

Top clocks, crossings and ports
-------------------------------

- The tree builder had put three register-file flops on a leaf buffer 77 um
  away (152 ps of clock slew at TT). After the tree, a sink more than 30 um
  from its leaf now moves to the nearest leaf of the same tree (34 in run
  pass4), and a port register more than 40 ps from the port registers' mean
  arrival moves to a nearby leaf nearer the mean (none moved in pass4; the
  core reset synchronizer sat 37 ps from the mean at the tree step).
- The slices' reserved descriptor bits 47:31 have no arc in their views and
  reached the dispatch ports as 68 asynchronous, unconstrained outputs. The
  top's constraints now hold those slice pins at zero, as the slices tie them.
- The unread APB inputs (``apb_paddr[1:0]``, ``apb_pwdata[31:9]``) are listed
  under ``[[allow]]``, and the reset crossing entry for the shift mode, which
  sign-off does not search, is gone.
- With the scan enable free, no hold cell landed on ``scan_in[4]``, which then
  reached its chain's first flop with no buffer. The routed ECO buffers any
  such input.

Run pass4 (placed with the partition views of run pass3) passed structure,
crossings, ir, clocks and constrained in an early ``signoff --only`` run and
failed only ``port_buffers`` (``scan_in[4]``), 16 data pins at 344 ps of
slew, and hold at FF by 1.7 ps on 20 rasterizer input paths.

Routed ECO
----------

The ECO stage (``flow/eco_timing.tcl``) changed in five ways:

- It reads the project's constraints again once the parasitics are in, so
  the port budgets follow the routed tree, as in sign-off.
- It runs in two rounds, the second reading the parasitics of the first
  one's routing. The slice's first round (run pass3ecob) left
  ``ret_warp[5]`` to ``read_address[5]`` 8.0 ps short of hold at FF, where
  its own estimate had passed it.
- Endpoints still short of the hold margin get a delay cell, drivers still
  over their capacitance limit (``_28793_``, an ``AOI21x1`` with no larger
  size) get a buffer for their far loads, and slew and capacitance are
  repaired once more after the last hold repair. In the slice's second round,
  hold repair had put an ``HB4xp67`` on the scan enable trunk ahead of nine
  buffers (469 ps of slew); the slice took a third round with that final
  repair.
- A block that meets every limit is left as routed. The hub's change was a
  margin-only slew buffer, and its detailed routing stopped with DRT-1231 on
  an untouched pin far from it (run pass3ecob).
- ``make top-eco`` runs the same stage on the top, and unchanged cells stay
  locked in legalization, since run pass4eco moved registers and routed their
  leaf clock nets again (61.7 ps of clock slew at TT).
- ``make flat-timing`` writes the hold endpoints within 10 ps at FF, and the
  top's ECO gives each one under 5 ps a delay cell. Flat timing of run
  pass4eco found 1,016 merge and rasterizer inputs up to 10.7 ps short of
  hold, where the slices' views had given the top's own repair a pass; run
  pass4ecob added 2,502 delay cells and flat hold passes.
- A clock net whose register pins pass 62 ps at SS gets a larger driver.

Not every round ran the final script. The slice's rounds 1 and 2 of pass3ecoc
had neither the gate nor the last slew repair, and its round 3 was run by hand
with the last slew repair added. The top's pass4eco ran two rounds without
locking, flat endpoints or the clock step; pass4ecob ran two more rounds from
it, the first without the clock step. ``make signoff`` runs two rounds of the
final script on each level.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - before (slice pass3eco, top pass3b)
     - after (slice pass3ecoc, hub pass3ecoc, top pass4ecob)
   * - slice verdict
     - OPEN: hold -7.4 ps at FF, 15 pins over slew, 1 over capacitance
     - PASS: setup +12.6 ps, hold +9.2 ps
   * - hub verdict
     - PASS
     - PASS (same layout, signed off again after the bench change)
   * - top verdict
     - FAIL in ten checks
     - one check open: 9 clock pins at 63.0 ps against 60 ps at TT
   * - top setup, hold (views)
     - pass
     - +21.8 ps, +9.8 ps
   * - top IR drop
     - 3.63% VDD, 3.94% VSS
     - 1.99% VDD, 2.07% VSS
   * - flat setup at SS
     - +14.5 ps
     - -9.8 ps (two scan input paths, functional mode)
   * - flat hold at FF
     - -5.3 ps
     - +0.3 ps
   * - insertion and skew at SS
     - 675.6 ps, 172.0 ps
     - 632.2 ps, 130.8 ps
   * - SLVT share (slice, hub, top)
     - 0.14%, 0.62%, 0.14%
     - 0.18%, 0.62%, 0.89%
   * - top scan shift
     - not simulated
     - 9 chains pass (``make sim-scan-top``)

The top's clock slew is the one open sign-off item. The first top ECO routed
the leaf of merge buffer 3's control registers again (61.7 ps); the clock step
of the second upsized its driver, which was not locked, moved and was routed
again (63.0 ps). The ECO reads the slow and fast corners only, so it sees the
leaf at 67 ps and cannot tell what typical will show. The flat setup miss is a
shift path timed at 1 ns in functional mode, where ``scan_en`` is held at 0.

Top clock at the routed ECO
---------------------------

Run pass4ecob left one open sign-off item (9 clock pins at 63.0 ps against
60 ps at TT), flat setup 9.8 ps short on two scan input paths, and clock
insertion through both levels at 632.2 ps with 130.8 ps of skew at SS. The
extracted parasitics of pass4ecob and the flat clock arrivals showed why:

- The free registers' upper tree level was two ``BUFx8`` cells driving 180
  and 257 um of M4 to M6 wire to 12 and 17 leaf buffers, whose inputs reached
  242 and 227 ps of slew at SS (216 ps at TT). The tree step judged it by
  placement estimates, on which it looked fine. Those leaves fed the west
  port registers (the top's latest sinks) and the leaf of merge buffer 3.
- That leaf sat 26 to 33 um from 13 of its 30 registers, with its wire there
  on M2 and M3.
- The level balance padded slices 1 and 3 with a ``BUFx4`` (39 ps) for a
  shortfall of 11 ps, so their registers were the latest of all levels.
- The level balance took each slice's insertion from its views (272.4 ps),
  while flat timing puts a slice's registers 225 ps behind its pin on
  average (slice 0 of pass4ecob: mean 521.5 ps, pin 296.3 ps at SS). The top's
  registers, padded to match, came 67 ps after the slices' on average. The
  cause of the views' higher figure was not found.

The top's ECO gained a clock step for each (``flow/qcu_top/eco_clock.tcl``;
the Top physical design chapter gives the rules), and flat timing cuts the
functional-mode scan input paths after proving ``SE`` at 0 at their flops
(:doc:`own_checks`). Two routed ECO runs followed:

- **pass4ecoc** (from pass4ecob, ``make top-eco``, two rounds): both upper
  drivers went to ``BUFx16f``, the slice 1 and 3 level buffers were removed,
  the leaf of merge buffer 3 went to ``BUFx24`` and 300 delay cells went in
  for the old flat hold list. The larger upper drivers took the leaf inputs
  only from 216 to 204 ps at TT, since the wire dominates. Sign-off failed:
  the 13 registers of that leaf read 67.2 ps at TT, and ``repair_design`` had
  driven 70 um of wire with an ``HB1xp67`` as a repeater (320.5 ps against
  320 at four pins). Flat hold at FF missed by 14.9 ps at 2,089 inputs of
  merge buffers 1 and 3, now that slices 1 and 3 launched 25 ps earlier.
- **pass4ecod** (from pass4ecoc): round 1 (``make top-eco``, with the flat
  clock arrivals of pass4ecoc) split the merge buffer 3 leaf, giving the 13
  far registers a ``BUFx12`` of their own, and removed the level buffer
  ahead of the top's register root (latest top register 624.2 ps, about
  595.8 ps without it, latest partition register 594.1 ps). Flat timing of
  round 1 left one hold endpoint at -0.1 ps. Round 2 stopped three times:
  in ``repair_timing``'s buffer removal (signal 11), its rebuffering and
  then ``repair_design`` (RSZ-0074 on a routed net). With setup repair
  limited to sizing and each stopped repair turned into a warning, round 2
  ran by hand as the two flow calls of ``make top-eco``'s second round
  (``RUN_SCRIPT=flow/eco_timing.tcl RUN_LOG_NAME_STEM=6_eco2 run``, then
  ``do-6_report do-gds``, with ``QCU_ECO_CLOCK_TCL`` set), given the hold
  lists of round 1's flat timing and no clock arrivals; its three ``repair_design``
  calls each stopped on RSZ-0074 and were logged as warnings. It added 596
  delay cells for flat hold; 599 cells changed and 8,537 nets were routed
  again, to zero violations.

.. list-table::
   :header-rows: 1

   * - check
     - pass4ecob
     - pass4ecoc
     - pass4ecod
   * - sign-off verdict
     - OPEN (clock slew)
     - FAIL (data slew), clock slew open
     - PASS, nothing pending
   * - sign-off setup at SS, hold at FF
     - +21.8, +9.8 ps
     - pass
     - +39.8, +10.6 ps
   * - clock slew at TT, worst register
     - 63.0 ps
     - 67.2 ps
     - 42.2 ps
   * - flat setup, ``func`` at SS
     - -9.8 ps (scan inputs, not cut)
     - +34.8 ps
     - +36.0 ps
   * - flat hold at SS / FF (``func``)
     - +9.0 / +0.3 ps
     - +1.0 / -14.9 ps
     - +30.0 / +3.1 ps
   * - flat ``shift`` setup, hold at SS / FF
     - +369 ps, pass
     - +385.4, -3.7 / -14.9 ps
     - +390.0, +13.6 / +3.1 ps
   * - insertion at SS, ``clk``
     - 501.4 to 632.2 ps
     - 498.3 to 624.2 ps
     - 480.6 to 598.4 ps
   * - skew at SS / FF
     - 130.8 / 96.4 ps
     - 126.0 / 104.8 ps
     - 117.7 / 100.2 ps

In pass4ecod the partitions' registers span 498.8 to 593.9 ps at SS and the
top's own 480.6 to 598.4 ps, so the skew is the top's own spread: the
earliest sinks are 33 control registers of merge buffers 0 and 2 and the
reorder buffer (480.6 to 492 ps), the latest the west port registers of the
rasterizer behind the slow upper net (598.4 ps). Insertion now meets 600 ps
at both corners; skew misses by 17.7 ps at SS and 0.2 ps at FF. A delay
buffer ahead of the early leaves would bring those 33 registers into the
window that the slices' earliest register opens (498.8 to 598.8 ps), with
0.4 ps to spare at the latest top sink; that round was not run in this pass.
The robust repair is to build the top's tree again: the upper level with
repeaters, the level balance with a measured ``BUFx4`` step and the
partitions' insertion taken from flat timing.
