# Jaeger-QCU

Jaeger-QCU is the quad compaction unit of a shader cluster's front end. It
takes 2 x 2 pixel quads from the rasterizer, packs their pixels into 16-lane
warps for the cluster's four shader cores, and returns the shaded quads to the
blender in primitive order. It is built in ASAP7 at 1.0 GHz as a top level
(`qcu_top`), one hub partition (`qcu_hub`) and four copies of the slice
partition (`qcu_slice`), with 30 SRAM macros.

![placed top level](runs/qcu_top_small.png)

The design is **not signed off**. Every level has been placed, and the slice
and the hub have been routed to GDS. No level has had a full `signoff` run
yet, and the routed partitions miss setup by a few picoseconds and their IR
drop share.

## Targets and results

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock | 1.0 GHz at SS, 5% OCV, 30 ps uncertainty | setup met at placement at every level: slice +80.6 ps, hub +257.2 ps, top +145.6 ps worst slack (ideal clocks, stand-in partition views at the top) | `make slice-report`, `hub-report`, `top-report` | `f545b5b`, `714fc3d` |
| quad input rate | at least 0.99 a cycle without a record | 1.0000 | top bench `test=workload` under `signoff --only bench` | `219a370` |
| quad output rate | at least 0.99 a cycle | 1.0003 over cycles without a record (0.9767 over all cycles) | top bench `test=workload` | `219a370` |
| write-back latency | at most 5 cycles | 5 | slice bench, worst over all runs | `219a370` |
| slice cells | about 22,000 | 22,843 after synthesis, window depth 8 | `make slice-synth` | `219a370` |
| hub cells | about 18,000 | 4,110 after synthesis | `make hub-synth` | `be7d646` |
| top cells of its own | about 13,000 | 16,898 after synthesis with ten macro instances | `make top-synth` | `714fc3d` |
| top outline | 1.6:1 | 329.20 x 205.76 um, 1.600:1 | `make top-place` | `7d95bba` |
| utilization | 54% slice, 56% hub | 48.8% and 53.8% after placement | `make slice-check`, `hub-check` | `f545b5b` |
| SLVT share | at most 28% of cells | 0% at every level after placement | placement reports | `714fc3d` |
| mutants | 26 of 30, 14 of 20 in control | slice 29/17, hub 30/17, top 26/19 | `signoff --only mutants` | `645ec22` |
| coverage | 90% of lines and branches | slice 100/99.2%, hub 100/100%, top 98.6/97.8% | `signoff --only coverage` | `645ec22` |
| partition insertion delay, skew | 250 ps and 50 ps (the plan's partition share) | slice 261 ps and 75.5 ps, hub 163 ps and 34.6 ps (`signoff` clocks, routed) | `signoff --only timing,layout` on route1 | `ca0700c` |
| insertion delay, skew through both levels | at most 600 ps and 100 ps | not measured (top not routed) | | |
| setup and hold at SS and FF with extracted parasitics | no negative slack | slice setup -12.6 ps (8 endpoints), hold +3.2 ps; hub setup -2.65 ps (4 endpoints), hold +12.3 ps; top not routed | `signoff --only timing,layout` on route1 | `ca0700c` |
| static IR drop | 0.5% per partition, 2.5% top | slice 1.43% (VDD), hub 0.517% | `signoff --only timing,layout` on route1 | `ca0700c` |
| routing | no violation | 0 router violations and no overflow in both partitions | `make slice-finish`, `hub-finish` (RUN=route1) | `ca0700c` |
| DRC, LVS | clean | not run | | |

## Layout

| level | outline | macros | pictures |
|---|---|---|---|
| `qcu_slice` | 154.60 x 69.66 um | six `fakeregfile_64x64` | [placed](runs/qcu_slice_place.png), [routed](runs/qcu_slice_route.png) |
| `qcu_hub` | 66.26 x 46.44 um | one `fakeram_256x64` | [picture](runs/qcu_hub_place.png) |
| `qcu_top` | 329.20 x 205.76 um | five `fakeregfile_128x64`, four slices, the hub | [picture](runs/qcu_top_place.png) |

## Building

The project needs the machine's installed tools: OpenROAD-flow-scripts at
`$FLOW_HOME` with its asap7 platform, OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout, Python 3 and the sign-off command
`signoff`, which is the project's sign-off and is required.

| command | what it does |
|---|---|
| `.ci/run` | the test command: runs `make ci` |
| `make ci` | `scripts/ci.sh`: lock, bench and mutants at every level, the reference model's self-test, the slice through placement with the floorplan check, `signoff --early` on every level, and the two simulations below |
| `make slice-place`, `hub-place`, `top-place` | one level through placement; `-synth`, `-floorplan`, `-report`, `-check`, `-image` and `-early` stop elsewhere |
| `make slice-cts`, `slice-finish` | clock tree, and routing to GDS, of a partition |
| `make sim-four-state`, `sim-scan` | the four-state reset simulation of the top and the scan shift through every chain of the placed partitions |

Build results go to `build/`, which is not committed.

## Documents

The specification is in `doc/` (reStructuredText, `doc/index.rst` first). The
run records are in `runs/`, with the table of runs in `runs/index.rst`.

## Open

- The top's clock tree and routing, the hand-off views of the top, and a full
  `signoff` run at every level are not done. The slice's tree misses its
  250 ps and 50 ps budget, both partitions miss setup by a few picoseconds
  after routing, the slice's IR drop is 1.43% against its 0.5% share (the
  bank macros' Liberty power is 40 mW, far above the 1.2 mW per bank that the
  grid was sized for), and the scan outputs of both partitions have no port
  buffer.
- The top is placed against stand-in partition views, not abstracts of the
  routed partitions.
- The hub is about a quarter of its estimated size, so its outline is much
  smaller than planned.
- The top-level `quad_out_rate` goal counts quads per cycle without a
  primitive record, as the requirement's "apart from primitive records" reads;
  the figure over all cycles of the same run is 0.9767.
- Flat timing across the levels is not written yet. The scan shift
  simulation covers the placed partitions only, not the top's own chains or
  routed netlists.
