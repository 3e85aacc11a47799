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
