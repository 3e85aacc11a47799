The 1.6:1 outline
=================

The signed-off top of run r9 is 319.38 x 205.76 um (1.552:1), because its
width is two slices with 4 um margins and the 12 um channel. The
specification's rectangle at the same height is 1.6 x 205.76 = 329.216 um
wide (67,740 um2, under the 69,700 um2 goal). Commit ``dccb8fa`` drew that
die with the two slice columns centred, about 8.9 um from the west and east
edges, and wrote the IR sources again for it (104 pads, 312 points a rail).
The try was stopped at global route and the outline is open again
(``c1b538d``).

Floorplan
---------

``make top-sources`` on the routed partitions of r9 (top build ``fp16``) gave
the floorplan below, and ``scripts/check_channels.tcl`` passed on it.

.. code-block:: text

   channels: ok   u_slice0 to u_slice1 in x, 11.880 um
   channels: ok   die 329.216 x 205.760 um, 1.600:1
   floorplan: reorder buffer row centred at x 200.0 um, merge outputs meet at 209.6 um

The slices stand at x = 9.072 and 170.640 um, the hub at 28.944 um. The
reorder buffer row stays at 200 um, because its centre is rounded to the
25 um bump grid, so it lies 5.2 um further west of the slices than in r9.

A trunk stage too many
----------------------

The first ``make signoff`` from an empty build folder on the new die
(``c545224``) showed every level branch of the top's tree 19 ps later than in
r9 after the tree step. The hub ends 5.2 um further east, so the trunk's run
through the channel under the hub gained a ``BUFx16f`` at 85 um, 11.7 um
ahead of the buffer at the hub's east end. The call was stopped at global
route. ``ecdcb00`` places no trunk buffer within half a step (22.5 um) of the
hub's end, which leaves the r9 trunk as it was.

.. list-table::
   :header-rows: 1

   * - branch after the tree step (SS)
     - r9 (319.38 um)
     - ``c545224`` (329.216 um)
     - ``ecdcb00`` (329.216 um)
   * - ``u_slice0``
     - 529.1 ps
     - 548.0 ps
     - 530.3 ps
   * - ``u_slice3`` (before its level buffer)
     - 519.1 ps
     - 538.8 ps
     - 521.1 ps
   * - ``u_hub``
     - 444.7 ps
     - 463.6 ps
     - 446.0 ps
   * - top registers
     - 495.3 ps
     - 519.9 ps
     - 502.2 ps
   * - trunk buffers
     - 5
     - 6
     - 5

Global route
------------

With the trunk fixed, top build ``fp16`` (3 threads) was taken through global
route. The second call from an empty build folder (``ecdcb00``) reached the
same tree step with the same branch figures and was stopped there.

.. list-table::
   :header-rows: 1

   * - after global route and its repair
     - r9
     - fp16
   * - overflow
     - 0
     - 0
   * - wire length
     - 438,695 um
     - 485,597 um
   * - worst setup (SS, flow's estimate)
     - -3.5 ps (``u_apb.apb_prdata[17]``)
     - -136.0 ps (``u_rob.read_quad[65]``)
   * - violating endpoints
     - 33
     - 53

The worst path runs from reorder bank 1's ``rdata_out[1]`` to
``u_rob.read_quad[65]``. Both runs needed the router's extra iterations
(22 and 25) to clear overflow around the bank row's pin channels, and in fp16
that pass sent this net around the south slice:

.. code-block:: text

   fp16  guides 93, x 169.9 to 322.1 um, y 3.4 to 123.1 um, flop at (265.2, 86.7) um
         79.6 fF on rdata_out[1], 777.2 ps of wire
   r9    guides 28, x 184.7 to 244.5 um, y 81.5 to 90.1 um, flop at (243.6, 89.4) um

Timing repair cannot mend it, since it buffers by the placement's estimate of
a net that is 80 um long. The flop also sits 22 um further east than in r9,
toward the output stage at the east edge, which moved 10 um away from the row.

Status
------

A second try (top build ``fp16b``, not committed) kept the row where r9 has
it relative to the slices, centred at 205.2 um. It was no better: -119.4 ps
worst setup with 105 violating endpoints after global route, again on a read
register of the row (``u_rob.read_quad[207]``), and 503,615 um of wire. The
placement pictures of r9 and fp16 show the cause more plainly than the row's
position: the output stage's cluster east of the row starts about 15 um
further east on the wider die, so the read registers between the banks and
that cluster sit far from the bank pins. A fence for the 280 read registers
(an exclusive region 22 x 53.5 um at the row's east end, top build ``fp16c``,
not committed) stopped global placement: the region's own placer diverged
on its eight bins (GPL-0304). Holding those registers beside the row in some
other way is the next step to try.

The release call is made on the r9 outline (``c1b538d``), whose layouts are
known to sign off, and ``signoff/pending`` lists the outline again.
