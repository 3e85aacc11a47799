Late change on the closed slice
===============================

Sample-rate quads keep their helper lanes (Specification, section Late
change). The change is one term of the window, ``keep_helpers``, which becomes
the head quad's derivative bit OR its sample-rate bit. It is taken on the
closed slice r9-eco by ``make slice-late-eco`` (run r9-late), with the
slice's outline, pins and placement unchanged and the hub and top untouched.

Finding the term
----------------

A first draft of the stage synthesized the patched RTL, took the register
pins at which a proof found the two netlists different, and copied their
whole fan-in cones into the routed database. On the closed slice it found 7
changed register inputs in the window (``next_lanes[2:0]``,
``next_request[3:0]``), copied 271 cells, removed 29 and used 7 spare gates.
That is far more than the one gate that the design review's LC-4 finding
expects, and each copied gate needs a place and a route.

Synthesis had merged ``keep_helpers`` into the derivative bit's read
multiplexer of the input queue, whose output net feeds the four lane-request
``OR`` gates directly. The stage therefore finds that net, and the
sample-rate bit's, by what drives them: the first net, going forward from the
queue's entries, whose registers are every entry's copy of the bit and the
read pointer and nothing else. It then moves the derivative net's loads onto
a free spare ``OR2x2`` whose inputs are the two bits. The stage fails if a bit
is found on more or fewer than one net, or if the derivative bit reaches a
register directly. Sign-off's equivalence check proves the result against the
patched RTL's synthesis, which the stage makes beside it.

.. code-block:: text

   [INFO FLW-0982] late: derivative bit on _20353_ with 4 loads, sample-rate bit on head_quad\[49\]
   [INFO FLW-0984] late: spare spare_2_0_or2x2 takes the term, 10.6 um from its nets' center
   [INFO FLW-0986] late: 0 cells added, 1 spare gates used, 4 pins moved onto the term
   [INFO FLW-0992] late: 138 nets to route again

Result
------

The stage ran as ``make slice-late-eco RUN=r9-late ECO_FROM=r9-eco
NUM_CORES=3`` at ``beb8865`` in 43 minutes, most of it the detailed route of
the 138 nets, which began at 374 violations and ended at 0. The timing rounds
found nothing to repair (setup +33.7 ps, hold +4.2 ps at the flow's own
corners), so the database left the stage as the route wrote it. Sign-off of
the changed slice (``signoff/qcu_slice_eco.toml`` with ``--record``, at
``edc2e44``) gave ``SIGNOFF PASS qcu_slice_eco``, 29 checks passed.

.. list-table::
   :header-rows: 1

   * - figure
     - closed slice r9-eco
     - changed slice r9-late
   * - cells added, removed, resized, moved (sign-off ``frozen``)
     - 
     - 0, 0, 0, 0, with base layers unchanged
   * - cells reconnected (``flow/touched_share.tcl``)
     - 
     - 5 (the spare and the four request gates), 0.019% of 25,948
   * - nets routed again (sign-off)
     - 
     - 143
   * - equivalence
     - with the frozen RTL's synthesis
     - with the patched RTL's synthesis (22,244 cells), passed
   * - setup, hold (sign-off, worst of both modes)
     - +33.6 ps, +4.3 ps
     - +33.7 ps, +4.2 ps
   * - clock insertion, skew
     - 238.1 ps, 58.9 ps
     - 238.2 ps, 58.8 ps
   * - power, IR drop
     - 44.55 mW, 0.38%
     - 44.66 mW, 0.38%
   * - mutants, in control
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20
   * - DRC, LVS
     - clean
     - clean

The patched testbench ran its eleven runs on the changed RTL and netlist,
among them ``test=sample_rate`` with the eight cases of the design review,
and measured the same write-back latency (5 cycles) and rates as before.

The share check was seen to fail once: with a limit of 0.01% it stopped on
FLW-0964 ("0.019% of the cells touched or reconnected, not below the limit
of 0.01%").

The closed top with the changed slice
------------------------------------

``make top-late-gds`` copied the closed top r9-eco3 to run r9-late and
merged the r9-late slice into its GDS. Sign-off of the top on the changed
slice's views and GDS (``signoff/qcu_top_eco.toml``, at ``2ed1ead``) gave
``SIGNOFF PASS qcu_top_eco``, 30 checks. Its ``frozen`` check, from the closed
top's DEF, found the netlist, placement, pins and outline unchanged. The
first try named the closed top's database as the start, and sign-off stopped
that check with "frozen.start is the final layout itself", since the copy is
the same database.

.. list-table::
   :header-rows: 1

   * - figure
     - closed top r9-eco3
     - with slice r9-late
   * - setup, hold (sign-off)
     - +20.5 ps, +10.1 ps
     - +20.5 ps, +10.1 ps
   * - IR drop, power
     - 2.34%, 231.9 mW
     - 2.35%, 232.4 mW
   * - top bench quad output rate, without records and over all cycles
     - 1.0003, 0.9767
     - 0.9997, 0.976
   * - flat setup, hold at FF
     - +20.5 ps, +4.3 ps
     - +20.5 ps, +4.2 ps
   * - clock through both levels at SS
     - 490.9 to 586.8 ps, 95.8 ps
     - 491.0 to 586.8 ps, 95.8 ps
   * - clock through both levels at FF
     - 309.5 to 388.0 ps, 78.5 ps
     - 309.5 to 388.1 ps, 78.6 ps

The patched top bench draws sample-rate quads at random, and its output
rate is 0.0006 lower, as the design review's LC-7 expects from quads that
take four lanes.

These steps are those of ``scripts/signoff.sh`` after the closed design, run
by hand on the same build folder while the closed top's sign-off ran, since
the call in progress had been started from an earlier commit.

Not run here
------------

- The stage finds this one term. Another change would need its own edit;
  the stage then fails on a bit that it cannot find rather than guessing.
