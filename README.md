# Jaeger-QCU

Jaeger-QCU is the quad compaction unit of a shader cluster's front end. It
takes 2 x 2 pixel quads from the rasterizer, packs their pixels into 16-lane
warps for the cluster's four shader cores, and returns the shaded quads to the
blender in primitive order. It is built in ASAP7 at 1.0 GHz as a top level
(`qcu_top`), one hub partition (`qcu_hub`) and four copies of the slice
partition (`qcu_slice`), with 30 SRAM macros.

![routed top level](runs/qcu_top_small.png)

Every level was **signed off** (`SIGNOFF PASS`) on the frozen RTL, with
nothing on the pending list, by one call of `make signoff` with the final
scripts at commit `d026c1c`, before the locked limits gained the die-area
goals that the next section describes: the slice and the hub in runs e2eeco and the top
in run e2eecoeco2eco3 ([Rebuild](runs/rebuild.rst), section "make signoff to
its end on the same build folder"). Flat timing across the levels passes
setup and hold in both modes (functional setup +27.6 ps at SS, hold +3.0 ps
at FF), and clock insertion through both levels meets its targets: 508.3 to
593.2 ps with 84.9 ps of skew at SS, 319.8 to 383.9 ps with 64.1 ps at FF.
Every step of that call passed (19 of 19); it took its layouts by their keys
from an earlier call on the same build folder (see Building).

## Closure at the specification's outline

The locked limits now bound every outline with a die-area goal (slice
10,950 um2, hub 3,320 um2, top 69,700 um2), and the set of record above
predates them: its three outlines are over those goals. The partitions have
been built again on outlines at the specification's utilization, with the
scan chains stitched again by leaf once the tree is built, the hold margin set
from the shift paths' own slack, spare gates in the slice, and partition
views without the clock port's driving cell
([Closure at the specification's outline](runs/outline.rst)). Their figures,
from `signoff run` without `--record` on the runs that `make signoff RUN=r9`
took by their keys (`eea7de7`):

| level | run | outline (die) | routed utilization | sign-off | setup | hold | insertion and skew (sign-off, inside the level) | hold cells | picture |
|---|---|---|---|---|---|---|---|---|---|
| `qcu_slice` | r9-eco | 149.69 x 69.66 um, 10,427 um2 (goal 10,950) | 53.7% (band 53.5 to 54.5%) | every check passed but `record` | +33.6 ps | +4.3 ps | 238.1 ps, 58.9 ps | 2,396 (5,388 in e2eeco) | [routed](runs/qcu_slice_r9eco_route.png) |
| `qcu_hub` | r9-eco | 67.77 x 46.44 um, 3,147 um2 (goal 3,320) | 56.0% (band 55.5 to 56.5%) | every check passed but `record` | +20.0 ps | +3.6 ps | 159.9 ps, 34.1 ps | 290 (1,125 in e2eeco) | [routed](runs/qcu_hub_r9eco_route.png) |

The `record` check compares a run's figures with `runs/signoff.csv`, which
still holds the rows of `d026c1c`; `make signoff` writes the new rows with
`--record`. The slice's skew (58.9 ps) is still over the plan's 50 ps
partition share, and both partitions' hold margin at FF (4.3 and 3.6 ps) is
within the 4 to 6 ps by which flat timing has read a partition's own hold
paths worse; flat timing of these partitions has not yet been read.

The top on these partitions (319.38 x 205.76 um, 65,714 um2, 1.55:1) was
laid out by the same call ([placed](runs/qcu_top_r9_place.png)); its ECO runs,
its sign-off, flat timing and clock insertion on the new outlines had not
ended when this was written, so the top's goal stays on the pending list and
the figures in the rest of this README are still those of `d026c1c`.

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

Figures are from the runs of record: slice e2eeco, hub e2eeco and top
e2eecoeco2eco3, made and signed off with `signoff run --record`
(`runs/signoff.csv`) by `make signoff` at `d026c1c`, with the project's own
checks of the same call ([Rebuild](runs/rebuild.rst)). The sets of record
before them (slice and hub r6eco2 with top r6eco5, and before those pass3ecoc
with pass4ecod) are in `runs/rebuild.rst` and `runs/closure.rst`.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock, setup at SS with extracted parasitics | no negative slack | slice +24.1 ps, hub +34.2 ps, top +29.3 ps (`signoff`); flat across the levels +27.6 ps in functional mode, +376.8 ps in shift mode | slice and hub e2eeco, top e2eecoeco2eco3 | `d026c1c` |
| hold at FF with extracted parasitics | no negative slack | slice +9.4 ps, hub +9.0 ps, top +11.5 ps (`signoff`); flat +3.0 ps at FF, +26.3 ps at SS | as above, `make flat-timing` | `d026c1c` |
| quad input rate | at least 0.99 a cycle without a record | 1.0000 | top bench `test=workload` | `109ecb6` |
| quad output rate | at least 0.99 a cycle | 1.0003 over cycles without a record (0.9767 over all cycles) | top bench `test=workload` | `109ecb6` |
| write-back latency | at most 5 cycles | 5 | slice bench, worst over all runs | `1869add` |
| slice cells | about 22,000 | 22,296 after synthesis, window depth 8 | slice r6 | `2d53a56` |
| hub cells | about 18,000 | 4,109 after synthesis | hub r6 | `2d53a56` |
| top outline | 1.6:1 | 344.00 x 214.94 um, 1.600:1 | top pass4 | `a8045a9` |
| utilization, routed | 54% slice, 56% hub | 52.2% and 53.3% (cells, taps and macros over the core) | `signoff` placement figures, slice and hub e2eeco | `d026c1c` |
| channels between partitions | at most 12 um | 11.664 um between the slices of a row, 4.02 and 4.08 um beside the hub | `make check-channels` on top e2eecoeco2eco3 | `d026c1c` |
| SLVT share | at most 28% of cells | slice 0.11%, hub 0.62%, top 1.13% | `make check-vt` on the routed netlists of e2eeco and e2eecoeco2eco3 | `d026c1c` |
| insertion delay, skew through both levels | at most 600 ps and 100 ps | 508.3 to 593.2 ps and 84.9 ps at SS, 319.8 to 383.9 ps and 64.1 ps at FF, in both modes | `make clock-insertion`, top e2eecoeco2eco3 with slice and hub e2eeco | `d026c1c` |
| partition insertion and skew | 250 ps and 50 ps (the plan's partition share) | slice 261.4 ps and **62.0 ps**, hub 158.9 ps and 38.5 ps | `signoff` clocks figures, e2eeco | `d026c1c` |
| static IR drop | 0.5% per partition, 2.5% top | slice 0.38%, hub 0.22%, top 2.07% on the worse rail (each slice at its own 44.7 mW) | `signoff` ir | `d026c1c` |
| mutants | 26 of 30, 14 of 20 in control | slice 30/17, hub 29/17, top 26/19 | `signoff` mutants, in CI | `a1b121d` |
| coverage | 90% of lines and branches | slice 100%/99.2%, hub 100%/100%, top 98.7%/97.8% | `signoff` coverage, in CI | `a1b121d` |
| DRC, LVS | clean | 0 DRC violations and LVS passed at every level (slice and hub e2eeco, top e2eecoeco2eco3) | `signoff` drc, lvs | `d026c1c` |

## Layout

| level | outline | macros | pictures |
|---|---|---|---|
| `qcu_slice` | 162.00 x 69.66 um | six `fakeregfile_64x64` | [placed](runs/qcu_slice_place.png) (first outline), [routed](runs/qcu_slice_route.png) (e2eeco) |
| `qcu_hub` | 62.21 x 55.62 um | one `fakeram_256x64` | [placed](runs/qcu_hub_place.png) (first outline), [routed](runs/qcu_hub_route.png) (e2eeco) |
| `qcu_top` | 344.00 x 214.94 um | five `fakeregfile_128x64`, four slices, the hub | [placed](runs/qcu_top_place.png) (first outline), [routed](runs/qcu_top_route.png) (e2eecoeco2eco3) |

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
| `make signoff RUN=NAME` | `scripts/signoff.sh`: every level to GDS (the partitions; then side by side their routed ECO runs `NAMEeco` and the top in `build/top/NAME` on the views of the partitions' routed run; then three routed ECO runs of the top on the views of the partitions' ECO runs, `NAMEeco`, `NAMEecoeco2` and `NAMEecoeco2eco3`, each after flat timing and clock insertion of the run before; the first two balance the top's clock branches against the partitions', the third takes the flat hold list), `signoff run --record` at every level (the partitions' beside the top's ECO runs), then flat timing, clock insertion, the SLVT share, the partition channels, the routed floorplan checks, the four-state simulation and the scan shift through the top's chains beside the top's sign-off; each step passes or fails on its own. Every stage and ECO run is keyed by the content of its inputs, so a call that ended early, repeated with the same commit and build folder, goes on from the first step whose inputs changed or that never ended |
| `make slice-place`, `hub-place`, `top-place` | one level through placement; `-synth`, `-floorplan`, `-report`, `-check`, `-image` and `-early` stop elsewhere |
| `make slice-finish`, `slice-views`, `slice-eco ECO_FROM=RUN` | routing to GDS, the timing views (one session a corner), and the routed ECO stage of a partition (`hub-` likewise); the slice's ECO also sizes up the buffers on its latest clock paths (`flow/eco_clock_latest.tcl`) |
| `make top-finish PARTITION_RUN=RUN TOP_BUILD=DIR` | the top to GDS against the views of the partitions' run `RUN`; without `PARTITION_RUN` the top uses stand-in views drawn from the partitions' outlines |
| `make top-eco TOP_ECO_FROM=DIR TOP_BUILD=DIR PARTITION_RUN=RUN` | the routed ECO stage on a copy of a routed top, with the top's clock steps; `QCU_ECO_HOLD_ENDPOINTS` names the hold endpoint files of both modes that `make flat-timing` writes, and `QCU_ECO_CLOCK_ARRIVALS` the clock arrival file of `make clock-insertion` |
| `make flat-timing`, `clock-insertion` | flat timing of all levels in OpenSTA, and insertion and skew to every flop and macro clock pin through both levels, in both modes at SS and FF |
| `make check-vt`, `check-channels`, `slice-check-routed`, `hub-check-routed` | the SLVT share of every level, the channels between partitions, and the floorplan and scan targets on the routed partitions |
| `make sim-four-state`, `sim-scan`, `sim-scan-top` | the four-state reset simulation of the top, the scan shift through every chain of the placed partitions, and through the routed top's own nine chains |

Build results go to `build/`, which is not committed. `make signoff RUN=e2e
NUM_CORES=12` ran to its end on `d026c1c` with every step passed: both
partitions' ECO runs (e2eeco) and the top's three ECO runs (e2eeco,
e2eecoeco2, e2eecoeco2eco3) from the routed top, `SIGNOFF PASS` at every
level, and flat timing, clock insertion, the SLVT share, the channels, the
routed floorplan checks, the four-state simulation and the top's scan shift
([Rebuild](runs/rebuild.rst), section "make signoff to its end on the same
build folder"). That call took its two partition layouts and the top's
layout by their keys from an earlier call on the same build folder, which had
made them and the partitions' ECO runs from an empty folder in 1 h 37 min;
from the end of the partitions' ECO runs this call took 4 h 08 min (20:58 to
01:06 UTC) on 12 threads, so a call from an empty build folder takes about
6 hours there.

Four earlier calls each found a fault in the final scripts, each fixed
before the next ([Rebuild](runs/rebuild.rst)): a flat hold endpoint that is
an output port stopped the top's ECO (`e10e188`); a scan enable net that the
ECO's slew step could not mend failed the top's electrical check
(`e13538f`, which splits such a net); the router's DRT-1231 stop left the
top's ECO with 466 violations (`f3a06e0`, which starts the round again in a
new process); and the second ECO run left two clock leaves of the top's free
registers 48 ps early, 100.7 ps of skew at SS (`d026c1c`). The earlier sets
of record (slice and hub r6eco2 with top r6eco5, and before them pass3ecoc
with pass4ecod) were reached stage by stage with the same make targets and
earlier versions of the ECO script, on machines that were later replaced;
`runs/closure.rst` and `runs/rebuild.rst` describe them.

## Documents

The specification is in `doc/` (reStructuredText, `doc/index.rst` first). The
run records are in `runs/`, with the table of runs in `runs/index.rst` and the
sign-off figures in `runs/signoff.csv`.

## Open

The records of this pass are [Closure at the specification's outline](runs/outline.rst)
and, for the set of record, [Closing the open checks](runs/closure.rst).

- **The top on the new outline is not signed off.** `make signoff RUN=r9`
  laid it out (no global-route overflow, -4.0 ps of setup at global route)
  and was in its ECO runs when this was written. Flat timing before the first
  ECO run read functional setup +11.1 ps at SS and hold -1.0 ps at FF on one
  endpoint (a reorder bank's address pin, on the ECO's list), with 148
  endpoints under the hold margin against 1,212 in the set of record. The
  slice's worst hold path read +4.3 ps in flat timing as alone. The top's
  goal stays on the pending list until its sign-off.
- **No `make signoff` from an empty build folder** has been made on the new
  outline; the call above took its partition layouts by their keys from runs
  made by hand on the same files.
- **The late change** has its patches, review, patched testbench and
  function sign-off configuration (`eco/`, `signoff/qcu_slice_eco.toml`),
  but its ECO stage on the closed slice, the top's ECO configuration, the
  hand-off target and the release are not done.

- **Clock insertion margin.** Through both levels the latest sink is at
  593.2 ps at SS (top e2eecoeco2eco3 with the e2eeco partitions), 6.8 ps
  under 600 ps; it is the write clock pin of reorder buffer bank 4 on the
  top. Skew is 84.9 ps at SS and 64.1 ps at FF; flat hold at FF has 3.0 ps
  of margin ([Rebuild](runs/rebuild.rst)).
- The slice's own clock skew is 58.9 ps (run r9-eco; 62.0 ps in e2eeco)
  against the plan's 50 ps partition share; sign-off's partition limits
  pass. The tree step still balances its branches by a placement estimate
  that routing misses by whole branches: in r9 the four capture gates, the
  latest branch by the estimate, came out earliest once routed (about
  240 ps against 268 to 285 ps for the padded gates). No uniform clock wire
  setting narrows that error on e2eeco (the leaf nets lie 74% on M2 and M3,
  since the router gives the clock layers only to the nets above the
  leaves), and the cause of the map gates' lateness was not found. The
  slice's ECO sizes up the latest paths by the routed timer, which cannot
  make early branches later.
- The top's branch balance moves branches in pads of about 30 ps at SS by
  the flat arrivals of the run before, so it takes two ECO runs, and a run
  that moves the clock leaves the flat hold list to the next one. Each pad
  ahead of a gate reroutes the net that feeds its neighbours: two gates of
  the output stage that had no pad of their own came 22 ps earlier in
  r6eco3. A leaf of the free registers waits only below a net that the
  same round repeats (`d026c1c`); a driver that the same round sizes up is
  not counted as moving its leaves, which is how two leaves came 48 ps
  early after the first ECO run of `make signoff`.
- The level balance took each partition's insertion from its views
  (272.4 ps for the slice in an earlier run, 281.6 ps in e2eeco), above what
  flat timing shows inside a slice (251.8 ps in e2eeco). The views carried
  the constraints' `BUFx2` driving cell on `clk`, which `set_drive 0` did
  not remove; `eea7de7` clears it (248.4 ps on e2eeco), which also takes
  31 ps of false hold margin out of the views' arcs. The top of record was
  balanced with the old figure, and its ECO corrected for it from the flat
  clock arrivals.
- `make signoff` at `d026c1c` ran in a clone that was started on
  `f0ba10f` and brought to `d026c1c` about twelve minutes in, before any step that
  reads the one changed file (the top's ECO clock step); every step ran on
  the content of `d026c1c`. A call from an empty build folder on this
  commit has not been made; the layouts it would make are those of an
  earlier call with the same stage inputs.
- One CI run of `d026c1c` (a clean clone with an empty HOME, beside the
  `make signoff` call) failed `function_qcu_slice`: the sign-off command's
  mutants check could not start a bench ("prlimit: failed to execute ...:
  Text file busy"), which is inside the command. The next CI run of the same
  commit passed, 11 of 11. The cause was not looked into further.
- The ECO's slew step splits a net only on the evidence of the run before
  it: a net that the last ECO round routes over the limit is seen by
  sign-off alone. The split ran in the top's first ECO run of `make signoff`
  (e2eeco), and the top's sign-off passed electrical; the loads that it
  moves are then logged once more each by the sizing loop, as "from 66.3 to
  66.3 ps", which is noise.
- The router's DRT-1231 stop (a pin with no access point inside a worker's
  box) was not explained: it struck a register next to no changed cell, in
  both rounds of the top's first ECO run before `f3a06e0`, and again, once,
  in round 1 of that run in the final call. A round that
  stops is started again with that cell's signal nets routed again; a stop
  that comes back on the same pin would repeat each start and fail the round
  after the fourth.
- The ECO's `repair_design` stops on RSZ-0074 (net `net6815`, whose global
  route reaches one of its 37 pins) in every round of the top's ECO runs,
  and is logged as a warning. After it the ECO's own slew report named no
  miss on r6eco4, while a session with the routed parasitics alone read
  336.3 ps; the slew step therefore runs before the repairs, and sign-off
  is the judge of what the repairs leave.
- The same frozen RTL synthesizes to 22,296 slice cells since the rebuild,
  against 22,283 in pass3; the cause was not looked into.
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
