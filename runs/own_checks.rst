Reset and scan simulations
==========================

Two short simulations cover what the sign-off command does not: that no
control output of ``qcu_top`` is unknown after reset, and that every scan
chain of the placed partitions shifts. Both run from the repository root and
write only to ``build/simchecks``.

.. list-table::
   :header-rows: 1

   * - target
     - simulator
     - sources
     - run time
   * - ``make sim-four-state``
     - Icarus Verilog 13 (``-g2012``)
     - RTL of ``designs/qcu_top.json``, macro models, ``tests/icg_model.v``,
       ``tests/four_state_tb.sv``
     - under 1 s
   * - ``make sim-scan``
     - OpenROAD, Yosys, Icarus Verilog 13
     - ``3_place.odb`` and ``scan_chains.txt`` of each partition's run,
       ``tests/scan_shift.tcl``, ``tests/scan_shift_tb.sv``
     - about 5 s (hub) and 30 s (slice)

Each prints one line starting with ``PASS`` or ``FAIL`` and exits non-zero on
failure. A missing database, a tool error or a run without a verdict also
fails. The RTL was that of commit ``1aa388b``. The placed databases were the
ones present in ``build/flow`` at the time, so the chain lengths below belong
to that placement.

Four-state reset
----------------

Every register starts unknown, as Icarus leaves it. ``clk`` runs at 1 ns and
``apb_pclk`` at 10 ns. ``rst_n`` is held low across 6 rising edges of ``clk``
and ``apb_presetn`` across 3 rising edges of ``apb_pclk``, the minimum lengths
of the Interface chapter, section Resets, and each is released on a falling
edge. All other inputs are held at idle values (valids and credits 0,
``blend_ready`` 1, ``scan_en`` and ``test_mode`` 0, data 0).

Outputs are sampled on every falling edge of ``clk`` for 400 cycles:

.. list-table::
   :header-rows: 1

   * - outputs
     - checked from
   * - ``rast_ready``, ``blend_valid``, ``disp0_valid`` to ``disp3_valid``,
       ``ret0_ready`` to ``ret3_ready``
     - the 5th ``clk`` edge after ``rst_n`` is released
   * - ``apb_pready``, ``apb_pslverr``
     - the 3rd ``apb_pclk`` edge after ``apb_presetn`` is released
   * - ``apb_prdata``
     - the end of the first APB read

``ID`` and then ``CONTROL`` are read. The first read starts 6 ``apb_pclk``
cycles after the APB outputs are first checked, to keep clear of the early
``apb_pslverr`` window after the core domain leaves reset. The reads must return their reset
values without ``apb_pslverr``. The current design passes::

    read of 0x000 returned 51435501 after 1 wait cycles
    read of 0x004 returned 00000020 after 4 wait cycles
    samples: 400 core, 356 apb response, 266 apb_prdata
    PASS four-state reset

Icarus builds the RTL with no change and no workaround. It prints 24 notes,
six for each slice from five source lines, that a constant select in
``always_comb`` makes the process sensitive to the whole vector. Such a process
only wakes more often and computes the same values.

The clock-gate cell ``ICGx1_ASAP7_75t_L`` has Verilog in the kit only under
its RVT name, so ``tests/icg_model.v`` is a simulation model of the kit cell.
Its enable latch is transparent while ``CLK`` is low and holds
``ENA | SE``, and ``GCLK`` is ``CLK`` and the latch.

Scan shift
----------

For each partition, OpenROAD reads ``3_place.odb`` and writes its netlist
without the tap cells. The script first checks that the number of SDFH flops
in the database equals the sum of the chain lengths in ``scan_chains.txt``,
so no flop is left off a chain. Cell models are generated at run time by Yosys
from the LVT and SLVT Liberty files of the TT corner (SLVT buffers are placed
by timing repair). The macros use the models in ``rtl/macros``, and the clock
gate uses the model above.

The testbench holds ``scan_en``, ``test_mode`` and ``rst_n`` at 1, leaves the
functional inputs open and shifts at 5 ns. Each ``scan_in`` bit gets its own
pseudo-random sequence, 256 bits longer than the longest chain. Each
``scan_out`` must return its sequence after exactly the chain's length,
inverted when the length is odd, since SDFH has only the ``QN`` output. Every
bit after the chain has filled is compared.

.. list-table::
   :header-rows: 1

   * - partition
     - scan flops
     - chain lengths (0 to 7)
     - output
     - result
   * - ``qcu_hub``
     - 1,559
     - 194, then 195 on chains 1 to 7
     - chain 0 not inverted, chains 1 to 7 inverted
     - PASS
   * - ``qcu_slice``
     - 5,096
     - 637 on every chain
     - inverted
     - PASS

Failures on bad inputs
----------------------

Each check was run once on a bad input and failed as required.

.. list-table::
   :header-rows: 1

   * - command
     - bad input
     - result
   * - ``make sim-four-state FOUR_STATE_ARGS=+reset_cycles=0``
     - ``rst_n`` never asserted
     - FAIL, 4,010 unknown samples and a ``CONTROL`` read of ``000000xx``
   * - ``make sim-scan-slice SCAN_BREAK="open 3"``
     - scan input of the middle flop of chain 3 left open
     - FAIL, chain 3 wrong in 256 of 256 bits, no delay matches
   * - ``make sim-scan-hub SCAN_BREAK="bypass 5"``
     - chain 5 skips its middle flop
     - FAIL, chain 5 matches 194 flops, not inverted, instead of 195 inverted
   * - ``make sim-scan-hub RUN=missing``
     - no placed database
     - FAIL, the partition could not be simulated

``SCAN_BREAK`` changes only the netlist copy ``*_broken.v``, never the
database. From the slice run::

    scan: chain 3 broken (open) at u_write_back.g_map\[0\].map_word\[45\]$_DFF_P_
    chain 3: 256 of 256 bits wrong for 637 flops, and no delay matches
    FAIL scan shift: 1 of 8 chains of qcu_slice broken

Not covered
-----------

* RTL simulation is optimistic for unknowns, because an ``if`` or ``case`` on
  an unknown value takes a known branch. A four-state run of the gate netlist
  was not made.
* Only one reset sequence is run, with both pins asserted from time zero.
  Reset during traffic, ``apb_presetn`` alone and ``test_mode`` = 1 are not
  covered here. The design also leaves reset with every control output known
  after a ``rst_n`` pulse of 1 cycle, so this check cannot show the need for
  the 6-cycle minimum.
* Data outputs (``blend_data``, ``dispN_data``) and ``scan_out`` of the top
  are not checked for unknowns.
* The scan run covers the partitions after placement only. The top's own
  chains (``scan_in`` bits 8 to 0) and the netlists after clock tree and
  routing are not simulated.
* The shift is simulated without delays, so shift hold and setup are left to
  static timing. Capture with ``scan_en`` = 0 is not simulated.
