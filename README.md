# Jaeger-QCU

Jaeger-QCU is the quad compaction unit of a shader cluster's front end. It
takes 2 x 2 pixel quads from the rasterizer, packs their pixels into 16-lane
warps for the cluster's four shader cores, and returns the shaded quads to the
blender in primitive order. It is built in ASAP7 at 1.0 GHz as a top level
(`qcu_top`), one hub partition (`qcu_hub`) and four copies of the slice
partition (`qcu_slice`), with 30 SRAM macros.

![routed top level](runs/qcu_top_small.png)

Every level is **signed off** (`SIGNOFF PASS`) on the frozen RTL: the slice
and the hub in runs pass3ecoc, the top in run pass4ecod, with nothing on the
pending list. Their databases were lost with the machine that held them; the
partitions were built again and signed off (runs r6eco); the rebuilt top
(run r6eco) is `SIGNOFF FAIL` on clock port skew and one slew pin
([Rebuild](runs/rebuild.rst)). Flat timing across the levels passes setup and hold in both
modes. Clock insertion through both levels meets 600 ps, but its skew misses
100 ps at SS (117.7 ps) and at FF (100.2 ps); see Open below.

## RTL freeze

The RTL is frozen at commit `15fafc9`. Its last two changes came from these
runs: the write-back lane matches are decided before the set select
(`1869add`, a setup miss at global route), and they are built so that Icarus
can elaborate them (`15fafc9`, the four-state simulation failed in CI;
signoff's equiv and rtl checks find that text equal to the routed slice of run
pass3eco). From freeze on, an RTL change needs a reason from a report, a
review or a failing test. The outlines were corrected from the routed area of
the first full pass before the freeze (slice 162.00 x 69.66 um, hub
62.21 x 55.62 um, die 344.00 x 214.94 um).

## Targets and results

Figures are from the runs of record: slice pass3ecoc, hub pass3ecoc and top
pass4ecod, each signed off with `signoff run --record` (`runs/signoff.csv`),
and the project's own checks on them.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock, setup at SS with extracted parasitics | no negative slack | slice +12.6 ps, hub +34.2 ps, top +39.8 ps (`signoff`); flat across the levels +36.0 ps in functional mode, +390.0 ps in shift mode | slice pass3ecoc, hub pass3ecoc, top pass4ecod | `a1b121d`, top `e10e188` |
| hold at FF with extracted parasitics | no negative slack | slice +9.2 ps, hub +9.0 ps, top +10.6 ps (`signoff`); flat +3.1 ps at FF, +13.6 ps at SS | as above, `make flat-timing` | `a1b121d`, top `e10e188` |
| quad input rate | at least 0.99 a cycle without a record | 1.0000 | top bench `test=workload` | `109ecb6` |
| quad output rate | at least 0.99 a cycle | 1.0003 over cycles without a record (0.9767 over all cycles) | top bench `test=workload` | `109ecb6` |
| write-back latency | at most 5 cycles | 5 | slice bench, worst over all runs | `1869add` |
| slice cells | about 22,000 | 22,283 after synthesis, window depth 8 | slice pass3 | `1869add` |
| hub cells | about 18,000 | 4,109 after synthesis | hub pass3 | `fdd63c8` |
| top outline | 1.6:1 | 344.00 x 214.94 um, 1.600:1 | top pass4 | `a8045a9` |
| utilization, routed | 54% slice, 56% hub | 52.2% and 53.3% (cells, taps and macros over the core) | `signoff` placement figures | `a1b121d` |
| channels between partitions | at most 12 um | 11.664 um between the slices of a row, 4.02 and 4.08 um beside the hub | `make check-channels` on the routed top | `9624316` |
| SLVT share | at most 28% of cells | slice 0.18%, hub 0.62%, top 0.87% | `make check-vt` on the routed netlists | `e10e188` |
| insertion delay, skew through both levels | at most 600 ps and 100 ps | 480.6 to 598.4 ps and **117.7 ps** at SS, 299.6 to 399.8 ps and **100.2 ps** at FF | `make clock-insertion`, top pass4ecod | `e10e188` |
| partition insertion and skew | 250 ps and 50 ps (the plan's partition share) | slice 252.2 ps and 83.4 ps, hub 158.9 ps and 38.5 ps | `signoff` clocks figures | `a1b121d` |
| static IR drop | 0.5% per partition, 2.5% top | slice 0.38%, hub 0.22%, top 1.99% on VDD and 2.07% on VSS (each slice at its own 44.7 mW) | `signoff` ir | `a1b121d`, top `e10e188` |
| mutants | 26 of 30, 14 of 20 in control | slice 30/17, hub 29/17, top 26/19 | `signoff` mutants, in CI | `a1b121d` |
| coverage | 90% of lines and branches | slice 100%/99.2%, hub 100%/100%, top 98.7%/97.8% | `signoff` coverage, in CI | `a1b121d` |
| DRC, LVS | clean | 0 DRC violations and LVS passed at every level | `signoff` drc, lvs | `a1b121d`, top `e10e188` |

## Layout

| level | outline | macros | pictures |
|---|---|---|---|
| `qcu_slice` | 162.00 x 69.66 um | six `fakeregfile_64x64` | [placed](runs/qcu_slice_place.png) (first outline), [routed](runs/qcu_slice_route.png) (pass3ecoc) |
| `qcu_hub` | 62.21 x 55.62 um | one `fakeram_256x64` | [placed](runs/qcu_hub_place.png) (first outline), [routed](runs/qcu_hub_route.png) (pass3, the same layout as pass3ecoc) |
| `qcu_top` | 344.00 x 214.94 um | five `fakeregfile_128x64`, four slices, the hub | [placed](runs/qcu_top_place.png) (first outline), [routed](runs/qcu_top_route.png) (pass4ecod) |

## Building

The project needs the machine's installed tools: OpenROAD-flow-scripts at
`$FLOW_HOME` with its asap7 platform, OpenROAD and OpenSTA (`sta`), Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, ImageMagick for the run
pictures, Python 3 and the sign-off command `signoff`, which is the project's
sign-off and is required.

| command | what it does |
|---|---|
| `.ci/run` | the test command: runs `make ci` |
| `make ci` | `scripts/ci.sh`: lock, bench, coverage and mutants at every level, the reference model's self-test, the slice through placement with the floorplan check, `signoff --early` on every level, and the four-state and scan shift simulations |
| `make signoff RUN=NAME` | `scripts/signoff.sh`: every level to GDS (the partitions, their routed ECO runs `NAMEeco`, the top in `build/top/NAME`, and two routed ECO runs of the top, `NAMEeco` and `NAMEecoeco2`, each after flat timing and clock insertion of the run before), `signoff run --record` at every level, then flat timing, clock insertion, the SLVT share, the partition channels, the routed floorplan checks, the four-state simulation and the scan shift through the top's chains; each step passes or fails on its own |
| `make slice-place`, `hub-place`, `top-place` | one level through placement; `-synth`, `-floorplan`, `-report`, `-check`, `-image` and `-early` stop elsewhere |
| `make slice-finish`, `slice-views`, `slice-eco ECO_FROM=RUN` | routing to GDS, the timing views (one session a corner), and the routed ECO stage of a partition (`hub-` likewise) |
| `make top-finish PARTITION_RUN=RUN TOP_BUILD=DIR` | the top to GDS against the views of the partitions' run `RUN`; without `PARTITION_RUN` the top uses stand-in views drawn from the partitions' outlines |
| `make top-eco TOP_ECO_FROM=DIR TOP_BUILD=DIR PARTITION_RUN=RUN` | the routed ECO stage on a copy of a routed top, with the top's clock steps; `QCU_ECO_HOLD_ENDPOINTS` names the hold endpoint files of both modes that `make flat-timing` writes, and `QCU_ECO_CLOCK_ARRIVALS` the clock arrival file of `make clock-insertion` |
| `make flat-timing`, `clock-insertion` | flat timing of all levels in OpenSTA, and insertion and skew to every flop and macro clock pin through both levels, in both modes at SS and FF |
| `make check-vt`, `check-channels`, `slice-check-routed`, `hub-check-routed` | the SLVT share of every level, the channels between partitions, and the floorplan and scan targets on the routed partitions |
| `make sim-four-state`, `sim-scan`, `sim-scan-top` | the four-state reset simulation of the top, the scan shift through every chain of the placed partitions, and through the routed top's own nine chains |

Build results go to `build/`, which is not committed. `make signoff` from a
clean checkout takes several hours on 8 cores. The runs of record in `runs/`
were made stage by stage with the same targets, and some of their ECO rounds
ran with earlier versions of the ECO script (`runs/closure.rst` lists them).
`make signoff RUN=e2e NUM_CORES=6` ran once from a clean clone of commit
`c7dbace`: both partitions went to GDS, through their ECO runs and to
`SIGNOFF PASS` (slice setup +21.8 ps and hold +9.4 ps, the hub exactly as
pass3ecoc), and the top to GDS; the top's ECO then stopped on a flat hold
endpoint that is an output port, which `e10e188` fixes. The later steps ran
on the routed top without its ECO, whose sign-off failed on 10 data pins at
361.8 ps of slew at SS and 4 clock pins at 61.3 ps at TT (setup +1.3 ps, hold
+12.6 ps), flat hold missed by 5.2 ps at FF, and insertion reached 631.8 ps
with 131.0 ps of skew at SS. The run ended with 13 steps passed and 4 failed
(top ECO, top sign-off, flat timing, clock insertion). It was not run again
after the fix.

The build folder of the runs of record was later lost with the machine that
held it, and every level was built again ([Rebuild](runs/rebuild.rst)).
`make signoff RUN=r6 NUM_CORES=10` from a clean clone of `2d53a56` took both
partitions to GDS and their views (steps `slice_layout` and `hub_layout`
passed) and was then stopped; the partitions' ECO runs r6eco, the top's run
r6 and its ECO runs followed by hand with the same make targets, the top's
layout with the views of r6 rather than r6eco. Both partitions' r6eco runs
are `SIGNOFF PASS` (slice setup +25.2 ps, hold +9.6 ps; the hub with the same
sign-off figures as pass3ecoc).

## Documents

The specification is in `doc/` (reStructuredText, `doc/index.rst` first). The
run records are in `runs/`, with the table of runs in `runs/index.rst` and the
sign-off figures in `runs/signoff.csv`.

## Open

The record of this pass is [Closing the open checks](runs/closure.rst).

- **Clock skew through both levels** (`make clock-insertion`, top
  pass4ecod): 117.7 ps at SS and 100.2 ps at FF against 100 ps; insertion
  meets 600 ps (598.4 ps at SS). The partitions' registers span 498.8 to
  593.9 ps at SS and the top's own 480.6 to 598.4 ps: the top's free tree has
  a slow upper level (leaf inputs up to 242 ps of slew at SS) and its level
  balance overshoots (`runs/closure.rst`, Top clock at the routed ECO). The
  partitions alone spread over 95 ps: a routed slice's registers span 92.4 ps
  at SS (run r6), because the tree step balances its branches by an estimate
  that routing misses by up to 30 ps a branch. Two balances of the slice's
  tree, at the tree step and at the routed ECO, were tried and taken out
  again ([Rebuild](runs/rebuild.rst)); a balance of the routed tree needs the
  timer in the loop. In the rebuilt top (run r6eco) insertion also misses
  600 ps again (655.9 ps at SS, the west port registers behind the slow upper
  net), with 167.5 ps of skew; the same registers fail sign-off's port skew
  there (75.8 ps from the mean against 50 ps), which pass4ecod passed. A
  repeater on that upper net is the next step; it was not written.
- The slice's own clock skew is 83 ps against the plan's 50 ps partition
  share (86.2 ps in the rebuilt run r6eco; sign-off's partition limits pass).
- The level balance takes each partition's insertion from its views
  (272.4 ps for the slice), 47 ps above what flat timing shows inside a slice;
  the cause was not found. The top's ECO corrects for it from the flat clock
  arrivals.
- The runs of record did not all run the final ECO script: the slice's first
  two ECO rounds and the top's earlier runs ran earlier versions, and the
  second round of top run pass4ecod ran by hand with the hold lists of flat
  timing after its first round (`runs/closure.rst`). `make signoff` ran from
  a clean checkout up to the top's ECO only (see Building).
- The ECO's `repair_design` stopped on RSZ-0074 three times in the second
  round of pass4ecod and was logged as a warning each time; sign-off found no
  slew or capacitance miss afterwards.
- Flat timing cuts the functional-mode paths from `scan_in` into the scan
  flops' `SI` pins after proving `SE` at 0 there; the two scan inputs that
  missed setup by 9.8 and 0.9 ps in functional mode are timed in shift mode
  only.
- The top's port-register balance averages the `clk` and `apb_pclk` port
  registers together; it moved nothing in run pass4.
- The hub is about a quarter of its estimated size, so its outline is much
  smaller than planned and its east half is sparsely used.
- The top-level `quad_out_rate` goal counts quads per cycle without a
  primitive record, as the requirement's "apart from primitive records" reads;
  the figure over all cycles of the same run is 0.9767.
