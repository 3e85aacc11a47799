# Jaeger-QCU

Jaeger-QCU is the quad compaction unit of a shader cluster's front end. It
takes 2 x 2 pixel quads from the rasterizer, packs their pixels into 16-lane
warps for the cluster's four shader cores, and returns the shaded quads to the
blender in primitive order. It is built in ASAP7 at 1.0 GHz as a top level
(`qcu_top`), one hub partition (`qcu_hub`) and four copies of the slice
partition (`qcu_slice`), with 30 SRAM macros.

![routed top level](runs/qcu_top_small.png)

The hub is **signed off** (`SIGNOFF PASS`, run pass3eco, on the frozen RTL).
The slice (`SIGNOFF OPEN`, every miss on the pending list) and the top
(`SIGNOFF FAIL`) are **not signed off**; their open checks are listed under
Open below. Every level is routed to GDS.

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

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock, setup at SS with extracted parasitics | no negative slack | slice +24.9 ps, hub +34.2 ps (`signoff`); flat across the levels +14.5 ps | slice pass3eco, hub pass3eco, top pass3b | `ef97d7c`, `9df01e5` |
| hold at FF with extracted parasitics | no negative slack | slice -7.4 ps (5 return-port paths), hub +9.0 ps; flat -10.5 ps at SS and -5.3 ps at FF (slice 2 `out_quad` into the top's merge buffer) | as above, `make flat-timing` | `9df01e5` |
| quad input rate | at least 0.99 a cycle without a record | 1.0000 | top bench `test=workload` | `219a370` |
| quad output rate | at least 0.99 a cycle | 1.0003 over cycles without a record (0.9767 over all cycles) | top bench `test=workload` | `219a370` |
| write-back latency | at most 5 cycles | 5 | slice bench, worst over all runs | `1869add` |
| slice cells | about 22,000 | 22,283 after synthesis, window depth 8 | slice pass3 | `1869add` |
| hub cells | about 18,000 | 4,109 after synthesis | hub pass3 | `fdd63c8` |
| top outline | 1.6:1 | 344.00 x 214.94 um, 1.600:1 | top pass3b | `a933531` |
| utilization, routed | 54% slice, 56% hub | 52.1% and 53.3% (cells, taps and macros over the core) | `make slice-check-routed`, `hub-check-routed` | `fc7f995` |
| channels between partitions | at most 12 um | 11.664 um between the slices of a row, 4.02 and 4.08 um beside the hub | `make check-channels` on the routed top | `9624316` |
| SLVT share | at most 28% of cells | slice 0.14%, hub 0.62%, top 0.14% | `make check-vt` on the routed netlists | `9624316` |
| insertion delay, skew through both levels | at most 600 ps and 100 ps | 503.6 to 675.6 ps and 172.0 ps at SS, 324.5 to 460.0 ps and 135.4 ps at FF | `make clock-insertion` | `9624316` |
| partition insertion and skew | 250 ps and 50 ps (the plan's partition share) | slice 252.2 ps and 84.1 ps, hub 158.9 ps and 38.5 ps | `signoff` clocks | `9df01e5` |
| static IR drop | 0.5% per partition, 2.5% top | slice 0.38%, hub 0.22%, top 3.63% on VDD and 3.94% on VSS | `signoff` ir | `9df01e5` |
| mutants | 26 of 30, 14 of 20 in control | slice 29/17, hub 30/17, top 26/19 | `signoff --only mutants`, in CI | `645ec22` |
| coverage | 90% of lines and branches | every level passes `signoff` coverage, in CI | | `25d5bc4` |
| DRC, LVS | clean | slice and hub 0 DRC violations and LVS passed; top 0 DRC violations and LVS passed | `signoff` drc, lvs | `9df01e5` |

## Layout

| level | outline | macros | pictures |
|---|---|---|---|
| `qcu_slice` | 162.00 x 69.66 um | six `fakeregfile_64x64` | [placed](runs/qcu_slice_place.png) (first outline), [routed](runs/qcu_slice_route.png) (pass3) |
| `qcu_hub` | 62.21 x 55.62 um | one `fakeram_256x64` | [placed](runs/qcu_hub_place.png) (first outline), [routed](runs/qcu_hub_route.png) (pass3) |
| `qcu_top` | 344.00 x 214.94 um | five `fakeregfile_128x64`, four slices, the hub | [placed](runs/qcu_top_place.png) (first outline), [routed](runs/qcu_top_route.png) (pass3b) |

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
| `make signoff RUN=NAME` | `scripts/signoff.sh`: every level to GDS (the partitions, their routed ECO runs `NAMEeco`, then the top in `build/top/NAME`), `signoff run --record` at every level, then flat timing, clock insertion, the SLVT share, the partition channels, the routed floorplan checks and the four-state simulation; each step passes or fails on its own |
| `make slice-place`, `hub-place`, `top-place` | one level through placement; `-synth`, `-floorplan`, `-report`, `-check`, `-image` and `-early` stop elsewhere |
| `make slice-finish`, `slice-views`, `slice-eco ECO_FROM=RUN` | routing to GDS, the timing views (one session a corner), and the routed ECO stage of a partition (`hub-` likewise) |
| `make top-finish PARTITION_RUN=RUN TOP_BUILD=DIR` | the top to GDS against the views of the partitions' run `RUN`; without `PARTITION_RUN` the top uses stand-in views drawn from the partitions' outlines |
| `make flat-timing`, `clock-insertion` | flat timing of all levels in OpenSTA, and insertion and skew to every flop and macro clock pin through both levels, in both modes at SS and FF |
| `make check-vt`, `check-channels`, `slice-check-routed`, `hub-check-routed` | the SLVT share of every level, the channels between partitions, and the floorplan and scan targets on the routed partitions |
| `make sim-four-state`, `sim-scan` | the four-state reset simulation of the top and the scan shift through every chain of the placed partitions |

Build results go to `build/`, which is not committed. `make signoff` from a
clean checkout takes several hours on 8 cores. The runs of record in `runs/`
were made stage by stage with the same targets (partition runs pass3 and
pass3eco, top run pass3b); `make signoff` itself has not been run end to end.

## Documents

The specification is in `doc/` (reStructuredText, `doc/index.rst` first). The
run records are in `runs/`, with the table of runs in `runs/index.rst` and the
sign-off figures in `runs/signoff.csv`.

## Open

Every open check below is also a row of `signoff/pending`, with its figure.

- **Slice** (run pass3eco): hold misses by 7.4 ps at FF on five return-port
  paths; 15 scan enable pins are over the 320 ps slew limit; one SLVT gate is
  1 fF over its capacitance limit. The slice before its ECO (run pass3) held
  +1.5 ps but had 31 pins over the slew limit; see
  [the second pass](runs/partition_pass3.rst).
- **Top** (run pass3b, placed against the slice views of run pass3, signed
  off with those of pass3eco, whose outline and pins are the same): its own
  scan enable net is unbuffered (the top's flow reads constraints that hold
  `scan_en` constant, so `repair_design` passes it over); the routed netlist
  fails two gate-level tests (`apb_crossing`, `registers`), not diagnosed;
  IR drop is 3.6 to 3.9% against 2.5%; the reserved warp header bits of the
  slices show up as unconstrained, asynchronous outputs; 25 unread APB inputs
  are not listed; the core reset synchronizer is 58 ps off the port
  registers' mean clock; 30 clock pins behind the top's register gates reach
  152 ps of slew; the configuration lacked the `[[inserted]]` entry for the
  top's scan (added, not rerun); `levels` waits for the slice. The top's own
  slack at both corners passes against the partition views.
- **Flat timing** (`make flat-timing`): setup passes (+14.5 ps), hold misses
  by 10.5 ps at SS and 5.3 ps at FF on slice 2's `out_quad` into the top's
  merge buffer (105 and 141 endpoints), so the level balance needs a hold
  margin between levels.
- **Clock insertion through both levels** (`make clock-insertion`): 675.6 ps
  and 172 ps of skew at SS, over 600 ps and 100 ps. The top's trunk brings the
  partition pins to about 320 ps (the plan allows 275 ps), the slice adds
  about 250 ps with 84 ps of skew of its own (the plan allows 50 ps), and the
  top's latest sinks sit behind slow gated branches.
- `make signoff` has not been run end to end from a clean checkout; the runs
  of record were made stage by stage with its targets. The scan shift
  simulation covers the partitions' placed chains only, not the top's nine
  chains or routed netlists.
- The hub is about a quarter of its estimated size, so its outline is much
  smaller than planned and its east half is sparsely used.
- The top-level `quad_out_rate` goal counts quads per cycle without a
  primitive record, as the requirement's "apart from primitive records" reads;
  the figure over all cycles of the same run is 0.9767.
