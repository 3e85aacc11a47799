# Jaeger-QCU

Jaeger-QCU is the quad compaction unit of a shader cluster's front end. It
takes 2 x 2 pixel quads from the rasterizer, packs their pixels into 16-lane
warps for the cluster's four shader cores, and returns the shaded quads to the
blender in primitive order. It is built in ASAP7 at 1.0 GHz as a top level
(`qcu_top`), one hub partition (`qcu_hub`) and four copies of the slice
partition (`qcu_slice`), with 30 SRAM macros.

![routed top level](runs/qcu_top_small.png)

Every level is **signed off** (`SIGNOFF PASS`) on the frozen RTL, with
nothing on the pending list: the slice and the hub in runs r6eco2 and the
top in run r6eco5, all rebuilt from the committed files after the machine
that held the earlier signed-off set (slice and hub pass3ecoc, top
pass4ecod) was replaced ([Rebuild](runs/rebuild.rst)). Flat timing across
the levels passes setup and hold in both modes, and clock insertion through
both levels meets its targets: 509.1 to 592.1 ps with 83.0 ps of skew at SS,
320.4 to 381.2 ps with 60.8 ps at FF. The runs of record were reached stage
by stage. `make signoff` with the final scripts has not yet run to its end:
from an empty build folder it takes both partitions to `SIGNOFF PASS` and
the top through its first ECO run, whose sign-off then failed only its slew
check, on a scan enable net that the ECO's slew step could not mend.
`e13538f` lets that step split such a net, and `f3a06e0` starts an ECO round
again in a new process when the router stops on a pin without an access
point. With both, the top's first ECO run routes clean and its sign-off
passes every check but slack, on one hold path 1.2 ps short at FF, and
record, which compares with the set of record; the later ECO runs and the
top's sign-off had not run at this commit (see Building and Open).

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

Figures are from the runs of record: slice r6eco2, hub r6eco2 and top
r6eco5, each signed off with `signoff run --record` (`runs/signoff.csv`),
and the project's own checks on them ([Rebuild](runs/rebuild.rst)). The
signed-off set before them (slice and hub pass3ecoc, top pass4ecod) is in
`runs/closure.rst`; its databases were lost with the machine that held them.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock, setup at SS with extracted parasitics | no negative slack | slice +26.0 ps, hub +34.2 ps, top +36.5 ps (`signoff`); flat across the levels +31.6 ps in functional mode, +381.1 ps in shift mode | slice r6eco2, hub r6eco2, top r6eco5 | `712c72a`, top `2f3bbd1` |
| hold at FF with extracted parasitics | no negative slack | slice +9.5 ps, hub +9.0 ps, top +10.1 ps (`signoff`); flat +9.1 ps at FF, +33.5 ps at SS | as above, `make flat-timing` | `712c72a`, top `2f3bbd1` |
| quad input rate | at least 0.99 a cycle without a record | 1.0000 | top bench `test=workload` | `109ecb6` |
| quad output rate | at least 0.99 a cycle | 1.0003 over cycles without a record (0.9767 over all cycles) | top bench `test=workload` | `109ecb6` |
| write-back latency | at most 5 cycles | 5 | slice bench, worst over all runs | `1869add` |
| slice cells | about 22,000 | 22,296 after synthesis, window depth 8 | slice r6 | `2d53a56` |
| hub cells | about 18,000 | 4,109 after synthesis | hub r6 | `2d53a56` |
| top outline | 1.6:1 | 344.00 x 214.94 um, 1.600:1 | top pass4 | `a8045a9` |
| utilization, routed | 54% slice, 56% hub | 52.2% and 53.3% (cells, taps and macros over the core) | `signoff` placement figures, slice and hub r6eco2 | `712c72a` |
| channels between partitions | at most 12 um | 11.664 um between the slices of a row, 4.02 and 4.08 um beside the hub | `make check-channels` on top r6eco5 | `2f3bbd1` |
| SLVT share | at most 28% of cells | slice 0.11%, hub 0.62%, top 1.16% | `make check-vt` on the routed netlists of r6eco2 and r6eco5 | `2f3bbd1` |
| insertion delay, skew through both levels | at most 600 ps and 100 ps | 509.1 to 592.1 ps and 83.0 ps at SS, 320.4 to 381.2 ps and 60.8 ps at FF, in both modes | `make clock-insertion`, top r6eco5 with slice and hub r6eco2 | `2f3bbd1` |
| partition insertion and skew | 250 ps and 50 ps (the plan's partition share) | slice 261.1 ps and **61.3 ps**, hub 158.9 ps and 38.5 ps | `signoff` clocks figures, r6eco2 | `712c72a` |
| static IR drop | 0.5% per partition, 2.5% top | slice 0.38%, hub 0.22%, top 2.07% on the worse rail (each slice at its own 44.7 mW) | `signoff` ir | `712c72a`, top `2f3bbd1` |
| mutants | 26 of 30, 14 of 20 in control | slice 30/17, hub 29/17, top 26/19 | `signoff` mutants, in CI | `a1b121d` |
| coverage | 90% of lines and branches | slice 100%/99.2%, hub 100%/100%, top 98.7%/97.8% | `signoff` coverage, in CI | `a1b121d` |
| DRC, LVS | clean | 0 DRC violations and LVS passed at every level (slice and hub r6eco2, top r6eco5) | `signoff` drc, lvs | `712c72a`, top `2f3bbd1` |

## Layout

| level | outline | macros | pictures |
|---|---|---|---|
| `qcu_slice` | 162.00 x 69.66 um | six `fakeregfile_64x64` | [placed](runs/qcu_slice_place.png) (first outline), [routed](runs/qcu_slice_route.png) (r6eco2) |
| `qcu_hub` | 62.21 x 55.62 um | one `fakeram_256x64` | [placed](runs/qcu_hub_place.png) (first outline), [routed](runs/qcu_hub_route.png) (r6eco2) |
| `qcu_top` | 344.00 x 214.94 um | five `fakeregfile_128x64`, four slices, the hub | [placed](runs/qcu_top_place.png) (first outline), [routed](runs/qcu_top_route.png) (r6eco5) |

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
passed) and was then stopped; everything after it ran by hand with the same
make targets, and the runs of record came out of that chain: partition ECO
runs r6eco and then r6eco2 (from r6eco, with the slice's clock step), top r6
(laid out with the views of r6), and five top ECO runs, r6eco and r6ecoeco2
with an earlier clock step that removed level buffers, r6eco3 and r6eco4
with the branch balance, and r6eco5 with the slew step and the views of
r6eco2. That chain is not the one that `make signoff` takes with the final
scripts, which is three top ECO runs from the routed top.

`make signoff RUN=e2e NUM_CORES=9` then ran with the final scripts from a
clean clone of `550bfe0`, on a build folder that held only the two partition
layouts of the same stage inputs, made by hand in a clean clone of
`77e9df0` ([Rebuild](runs/rebuild.rst), section "make signoff end to end").
Its partition ECO runs e2eeco are `SIGNOFF PASS` (slice setup +24.1 ps,
hold +9.4 ps, skew 62.0 ps; hub +34.2 ps and +9.0 ps), and its top was laid
out and through its first ECO run (flat functional setup +1.2 ps, hold
-6.7 ps at FF on 579 endpoints that the third ECO run takes, clock insertion
494.0 to 594.9 ps with 100.9 ps of skew at SS). The second ECO run was
still running when that machine was replaced, and its build folder was
lost.

On the next machine `make signoff RUN=e2e NUM_CORES=10` ran from a clean
clone of `2d50913` with an empty build folder and repeated those figures
exactly, up to the top's first ECO run ([Rebuild](runs/rebuild.rst),
section "make signoff from an empty build folder, on the next machine").
The sign-off command on that run's top, run beside the chain, failed only
the slew check of all the checks that ended (drc and eleven more had not):
two buffers on the top's scan enable net `net7372` at 343.8 ps and a
configuration net at 329.2 ps, against 320 ps. The second ECO run sized the
scan enable net's driver to `BUFx24`, which left 324.8 ps, since the net
crosses the hub with 117 um of wire; that run was then ended by the kernel
for want of memory, beside a second routed ECO run and a sign-off run that
were started as probes. `e13538f` makes the ECO's slew
step split a net that its largest driver leaves over the limit, and the
same call was started again on it in the same build folder: the layouts
were taken by their keys, and the partitions' ECO runs ran again, since the
ECO script is one of their inputs. Their ECO runs were `SIGNOFF PASS`
again with the same figures (slice setup +24.1 ps, hold +9.4 ps; hub
+34.2 ps, +9.0 ps); the top's first ECO run was still routing when that
machine was replaced too.

On a third machine `make signoff RUN=e2e NUM_CORES=12` ran from a clean
clone of `e4fbc7f` with an empty build folder ([Rebuild](runs/rebuild.rst),
section "make signoff on a third machine: the router's stop in the top's
ECO"). It repeated the earlier figures up to the top's first ECO run, whose
detailed route stopped with DRT-1231 (a register's scan enable pin with no
access point, next to no changed cell). The old retry, a second detailed
route in the same process, kept 466 violations through 60 iterations and the
round wrote its database with them; the call was stopped there. `f3a06e0`
starts such a round again in a new process from its unchanged input and ends
a round whose route leaves violations. The first ECO run made again with it
by the same make call stopped once on the same pin, started again and routed
both rounds with no violation. Its sign-off, run as a probe, passed
electrical (the split mended the scan enable nets), drc, routing, lvs, ir,
clocks and 22 more checks; it failed slack on one hold path, `scan_in[0]` to
a reset synchronizer's `SI`, by 1.2 ps at FF, and record, as a run without
`--record` must (setup +2.7 ps against the set of record's +36.5 ps). The
hold path is what the later ECO runs are there to repair. The second ECO
run, made after it by the same make call, routed with no violation and no
stop, and left flat timing at setup +24.4 ps and hold -2.8 ps at FF on 21
endpoints, with 100.7 ps of clock skew at SS; the third, the top's sign-off
and the project's checks did not run at this commit, so `make signoff` has
still not run to its end with the final scripts.

## Documents

The specification is in `doc/` (reStructuredText, `doc/index.rst` first). The
run records are in `runs/`, with the table of runs in `runs/index.rst` and the
sign-off figures in `runs/signoff.csv`.

## Open

The record of this pass is [Closing the open checks](runs/closure.rst).

- **Clock insertion margin.** Through both levels the latest sink is at
  592.1 ps at SS (top r6eco5 with the r6eco2 partitions), 7.9 ps under
  600 ps; it is the clock pin of reorder buffer bank 4 on the top, and the
  slices' latest registers are at 579.8 ps. Skew is 83.0 ps at SS and
  60.8 ps at FF ([Rebuild](runs/rebuild.rst)).
- The slice's own clock skew is 61.3 ps (run r6eco2) against the plan's
  50 ps partition share; sign-off's partition limits pass. The tree step
  still balances its branches by a placement estimate that routing misses
  by up to 43 ps a branch, and global-route parasitics missed by as much;
  the slice's ECO then sizes up the latest paths by the routed timer, which
  cannot make early branches later.
- The top's branch balance moves branches in pads of about 30 ps at SS by
  the flat arrivals of the run before, so it takes two ECO runs, and a run
  that moves the clock leaves the flat hold list to the next one. Each pad
  ahead of a gate reroutes the net that feeds its neighbours: two gates of
  the output stage that had no pad of their own came 22 ps earlier in
  r6eco3.
- The level balance takes each partition's insertion from its views
  (272.4 ps for the slice), 47 ps above what flat timing shows inside a slice;
  the cause was not found. The top's ECO corrects for it from the flat clock
  arrivals.
- The runs of record did not all run the final ECO script: the slice's
  r6eco2 ran before the ECO's slew step was added (it had no slew miss), and
  the top reached r6eco5 through r6eco and r6ecoeco2, whose clock step
  removed level buffers and has since been replaced. `make signoff` with
  the final scripts had not ended at this commit (see Building).
- The ECO's slew step splits a net only on the evidence of the run before
  it: a net that the last ECO round routes over the limit is seen by
  sign-off alone. The split has been through one routed ECO run (the top's
  e2eeco at `f3a06e0`), whose sign-off passed electrical; the loads that it
  moves are then logged once more each by the sizing loop, as "from 66.3 to
  66.3 ps", which is noise.
- The router's DRT-1231 stop (a pin with no access point inside a worker's
  box) was not explained: it struck a register next to no changed cell, in
  both rounds of the top's first ECO run before `f3a06e0`. A round that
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
