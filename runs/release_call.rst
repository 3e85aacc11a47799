Release call r10
================

Release 1.0 is to be one ``make signoff`` from a clean checkout and an empty
build folder. The first such call, ``make signoff RUN=r10 NUM_CORES=12
RELEASE=1``, ran on ``c1b538d`` in a fresh clone whose ``build`` was an empty
folder, from 18:40 UTC. Two earlier starts of the same call on the 1.6:1 die
were stopped at the top's tree step and global route (:doc:`aspect`).

What it made
------------

Every layout of the call is the same file as that of the call of record
(``make signoff RUN=r9``, which took its layouts by their keys from earlier
calls). The table compares MD5 sums of the results.

.. list-table::
   :header-rows: 1

   * - result
     - r10 (empty build folder)
     - r9
   * - slice, routed (``5_route.odb``, ``6_final.odb``)
     - ``6a4dd08e``, ``d2537d28``
     - the same
   * - slice ECO run (``6_final.odb``, ``6_final.v``)
     - ``adf277bc``, ``47c50764``
     - the same
   * - late change (``6_final.v``)
     - ``654dfa13``
     - the same
   * - hub (``6_final.odb``)
     - ``1fc4ac14``
     - the same
   * - top, routed (``6_final.v``, ``6_final.def``)
     - ``f22e0201``, ``3a950f49``
     - the same

The partitions took 36 min to their views (18:40 to 19:16), the top's layout
54 min beside the partitions' ECO runs (to 20:10), and flat timing before the top's first ECO
run gave the figures of r9 to the tenth of a picosecond (setup +11.1 ps, FF
hold -1.0 ps at one endpoint, clock 482.5 to 610.1 ps at SS), which that run
then mends. The late change, now made beside the top's first ECO run, took
30 min on 3 threads.

What failed
-----------

Every sign-off step ended at once with

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

because ``scripts/signoff.sh`` gave each sign-off run ``--record`` and, under
``RELEASE=1``, ``--release`` as well. A release run compares its figures with
``runs/signoff.csv`` and may not write it. ``2e48d8d`` passes ``--release`` in
place of ``--record`` under ``RELEASE=1``. The call itself went on, since
each step passes or fails on its own.

Sign-off by hand
----------------

The partitions' sign-off was run by hand in the call's clone, on its build
folder, with the release bars and without ``--record``:

.. code-block:: text

   signoff run signoff/qcu_slice.toml -j 3 -D run=r10-eco --release
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS qcu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/qcu_hub.toml -j 3 -D run=r10-eco --release
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS qcu_hub: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The late change's sign-off followed once the late change had ended beside
the top's first ECO run (which took 65 min, against 85 min in r9):

.. code-block:: text

   signoff run signoff/qcu_slice_eco.toml -j 3 -D closed_run=r10-eco -D eco_run=r10-late --release
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS qcu_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compares every figure with the row of ``runs/signoff.csv``
(slice and hub r9-eco, slice r9-late), and each was equal. The top's second
and third ECO runs, the top's two sign-offs and the project's checks had not
ended when this record was written.

Status
------

The call does not make release 1.0: its sign-off steps did not run as
written, and the ones run by hand are not part of one call. The next release
call runs on the commit that fixes the flags, again from an empty build
folder.
