Partition second pass
=====================

The first routed pass (run route1, :doc:`partition_route`) left four faults
in the partitions: both were over their utilization targets, the slice
dropped 1.43% of its supply at the scoreboard banks, both missed setup by a
few picoseconds, and no ``scan_out`` port had a buffer. Runs pass2 and pass3
took both partitions through the whole flow again with the fixes below, at
``NUM_CORES=8`` for the slice and 4 for the hub. Figures are from
``signoff run`` on the routed database unless a stage is named.

Outlines
--------

Counting cells, taps and macros but no fill, route1 routed the slice to 55.0%
of its core and the hub to 60.1%. Both cores were sized again for 53% of that
area (Physical Design chapter, section Outlines): the slice became 162.00 x
69.66 um and the hub 62.21 x 55.62 um. On the new outlines the slice routed
to 52.1% and the hub to 53.3% (``make slice-check-routed``,
``hub-check-routed``, which also found all 8 chains whole at each level).

Supply grid
-----------

The slice's drop sat on ``u_scoreboard.g_bank[3]``. The VDD current of each
8.36 um bank left through one M5 strap of the 5.4 um core pitch, about 1.8 mA
through a single via stack to M6::

    fail drop/VDD: 1.4263 % (at most 0.5), 9.98 mV at u_scoreboard.g_bank[3].u_bank.u_macro

Each memory now gets M5 straps every 1.08 um over its M4 rails. In pass2 the
hub's worst point moved to its memory clock buffer, beside the macro's halo,
where the core straps stop 3.5 um short::

    fail drop/VDD: 0.57071 % (at most 0.5), 3.99 mV at clkbuf_memory_0 (19.386, 42.93)

Pass3 halves the core M5 pitch to 2.7 um. Both partitions then passed.

Write-back timing
-----------------

At global route of pass2 the slice still missed setup on the write-back
output, by 38 ps against the flow's 20 ps margin, on 339 endpoints::

       0* | ... |  -83.990 | -665.4 | -3298.7 | 339 | u_write_back.out_quad\[160\]$_DFF_P_/D
      35* | ... |  -37.940 | -577.2 |  -696.5 | 339 | u_write_back.out_quad\[160\]$_DFF_P_/D

The path ran from ``out_set`` through the select of a whole scoreboard map
into every lane compare, about 450 ps of it in fanout buffering. The RTL now
decides each set's lane matches from its own map, and ``out_set`` selects 64
match bits and the data. The slice bench passed unchanged. Pass2's slice was
stopped in detailed routing, and pass3 was built from the new RTL.

Clock trees
-----------

A trial in pass2 gave the gates' trunk net a tree of its own. The latest
branch rose from 310.9 to 340.0 ps, so the change was dropped. In pass3 the
slice's latest branch is 279.9 ps in the flow, and sign-off measures 252.7 ps
of insertion and 83.9 ps of skew, over the plan's 250 ps and 50 ps partition
share. The hub has 158.9 ps and 38.5 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slice route1
     - slice pass3
     - hub route1
     - hub pass3
   * - outline (um)
     - 154.60 x 69.66
     - 162.00 x 69.66
     - 66.26 x 46.44
     - 62.21 x 55.62
   * - routed utilization
     - 55.0%
     - 52.1%
     - 60.1%
     - 53.3%
   * - setup slack, SS
     - -12.6 ps
     - +10.8 ps
     - -2.65 ps
     - +34.2 ps
   * - hold slack, FF
     - +3.2 ps
     - +1.5 ps
     - +12.3 ps
     - +9.0 ps
   * - IR drop, VDD
     - 1.43%
     - 0.38%
     - 0.517%
     - 0.22%
   * - clock insertion, skew
     - 261 ps, 75.5 ps
     - 252.7 ps, 83.9 ps
     - 163 ps, 34.6 ps
     - 158.9 ps, 38.5 ps
   * - hold delay cells (HB)
     - 5,294
     - 4,886
     -
     - 1,068
   * - SLVT share
     -
     - 0.13%
     -
     - 0.62%
   * - DRC
     - not run
     - 0
     - not run
     - 0

Sign-off of pass3 passed at the hub except ``record``, and at the slice
except ``structure``, ``electrical`` and ``record``. ``structure`` flagged the
slice's 17 reserved warp header bits (47:31), which the Interface chapter
drives to zero, and the hub's unused rasterizer bits and both partitions'
``test_mode``. They are now listed under ``[[allow]]`` with their reasons.
``electrical`` found 31 pins over the 320 ps slew limit, most of them hold
delay cells driving long wires, and one pin 1 fF over its capacitance limit::

    fail slew/func/SS: 31 pins over; worst _20878_/A 0.4225 ns (at most 0.32), hold6564/Y 0.4197 ns (at most 0.32)
    fail capacitance/func/SS: 1 pins over; worst _28793_/Y 24.02 fF (at most 23.04)

The routed ECO stage (``make slice-eco``, run pass3eco) repairs these by the
extracted parasitics and routes the changed nets again. The flow's own
constraints leave ``scan_en`` free, and with them the ECO stage saw hold
misses of up to 21.6 ps that neither sign-off mode has; it added 16 hold
buffers for them.
