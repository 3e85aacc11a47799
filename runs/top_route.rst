Top clock tree and routing
==========================

The top was taken through clock tree synthesis, routing and GDS against the
routed partitions' views, first in run pass3 and then, with the hub moved, in
run pass3b (``make top-finish TOP_BUILD=build/top/pass3b PARTITION_RUN=pass3``,
8 threads). Before that, run topstub2 built the tree against the stand-in
views to try the clock scripts.

Clock tree
----------

With stand-in views the trunk of ``BUFx12`` buffers every 25 um brought the
root to 323 ps and the partition pins to about 395 ps. Each buffer with its
25 um of wire took 28 to 46 ps::

    clock_trunk_5      (  66.1,  77.8) A  171.5 Y  199.7
    clock_trunk_6      ( 119.1, 107.5) A  223.5 Y  265.9
    clock_root         ( 172.0, 107.5) A  277.4 Y  323.1

``BUFx16f`` buffers every 45 um took the pins to about 315 ps. The level
balance then padded every branch to the latest one. In run pass3b, with the
slice's views of run pass3 (272.9 ps of insertion) and the hub's (174.3 ps)::

    clock: level branch u_slice0 at 591.1 ps, padded to 591.1 ps
    clock: level branch u_slice1 at 581.0 ps, padded to 619.8 ps
    clock: level branch u_hub at 485.6 ps, padded to 593.1 ps
    clock: level branch own at 509.6 ps, padded to 591.1 ps

Hold repair after the tree added 3,311 buffers (0.8% of area). The first
buffer on a branch overshoots by up to 38 ps, since the step is taken as one
``BUFx4`` delay.

Global routing
--------------

Run pass3 stopped at global route after its 30 rounds::

    M6              417078        134917           32.35%            13 /  0 / 12146
    Total          3592190        740517           20.61%            13 /  5 / 12521
    [ERROR GRT-0116] Global routing finished with congestion.

Every west port (test, APB, rasterizer) lies in the spine band, and the hub
stood flush against the 4 um west margin. The ports and the top's registers
behind them could reach the spine only through the 4 um channels beside the
hub. A trial on the same database with 50 rounds cleared the overflow after
23, at a demand of 716,592. Run pass3b stands the hub 20 um in from the west
edge and allows 60 rounds: global routing needed 6 extra rounds, for a demand
of 610,122 and no overflow. Detailed routing took 53 minutes on 8 threads and
ended with no violation.

The final report then stopped at ``PSM-0021`` (no resistance on M8 and M9),
and the GDS merge on the partitions' empty cells. A ``PRE_FINAL_REPORT_TCL``
sets the two layers' resistance, and the merge takes the partitions' GDS.

Sign-off
--------

``signoff run signoff/qcu_top.toml --record`` with the top of run pass3b and
the partitions of runs pass3eco (slice views, GDS) and pass3 (hub views, the
same layout as pass3eco) gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack, both modes, SS, TT and FF
     - passed, against the partitions' timing views
   * - placement, grid, routing, DRC, LVS, power, macros, sdc, exceptions, bench, coverage, mutants
     - passed
   * - ir
     - 3.63% (VDD, at ``u_slice3``) and 3.94% (VSS, at a north port buffer), over 2.5%
   * - electrical
     - 7,591 scan enable pins with up to 516 ns of slew: the top's flow reads
       the func constraints, whose case analysis on ``scan_en`` keeps
       ``repair_design`` off the net
   * - clocks
     - the core reset synchronizer 58 ps off the port registers' mean clock;
       30 pins behind ``u_regs``' gates at 152 ps of slew (TT)
   * - equiv, rtl
     - every register differs: the configuration had no ``[[inserted]]``
       entry for the top's layout scan
   * - gatesim
     - ``apb_crossing`` and ``registers`` fail on the routed netlist, not
       diagnosed
   * - structure, crossings, constrained
     - 25 unread APB inputs unlisted; the slices' constant reserved header
       bits 47:31 show as 68 asynchronous crossings and unconstrained outputs

Flat timing and clock insertion
-------------------------------

``make flat-timing`` and ``make clock-insertion`` read the final netlists and
SPEF of the top (pass3b), the slice (pass3eco) and the hub (pass3)::

    flat: PASS func slow setup worst 14.5 ps, tns 0.0 ps, 0 violating endpoints
    flat: FAIL func slow hold  worst -10.5 ps, tns -355.9 ps, 105 violating endpoints
    flat: FAIL func fast hold  worst -5.3 ps, tns -292.3 ps, 141 violating endpoints
    flat: FAIL func slow clk      29473 sinks, insertion 503.6 to 675.6 ps, skew 172.0 ps
    flat: FAIL func fast clk      29473 sinks, insertion 324.5 to 460.0 ps, skew 135.4 ps

The worst hold paths run from slice 2's ``out_quad`` registers into the top's
merge buffer. The shift mode gives the same hold and clock figures. The
latest sink is ``u_regs.double_event``, behind one of the slow gated
branches. ``make check-vt`` found 0.14% SLVT at the top and
``make check-channels`` four channels of 4.02 to 11.66 um.

The top's DRC passed (0 violations, 34 minutes of the 38-minute run), and the
mutant draw passed. ``levels`` failed because the write-back RTL was edited
after the partitions' runs (``15fafc9``).
