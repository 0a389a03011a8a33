Reset instants and held transfers in the benches
================================================

Up to ae8b647 both benches changed a reset a quarter period after a ``clk``
rising edge, so ``zte_tb`` had its AXI reset fall at two instants of an
``axi_clk`` cycle and its core reset at one, always while ``clk`` was high.
Three gaps followed from this. The held ZONE_CFG and COLUMN writes of the AXI
reset cases changed only registers that the synchronous reset clears again at
F3, so a write taken at F1 left no trace. A held read taken at F1 showed only
on ``s_axi_rdata`` and ``s_axi_rresp`` while ``s_axi_rvalid`` was low, which
the bench did not judge. Read values were compared only over the listed fields,
so a ZONE_CFG read with bit 2 set passed.

Changes
-------

- Every reset falls and rises at 1, 4, 9, 12 or 15 sixteenths of the ``clk``
  period after a rising edge. In the AXI reset cases and in the sweep each
  instant is taken in turn, and everywhere else it is drawn. The partition
  bench uses 1, 4, 7, 9, 12 and 15 for falls and 1, 4 and 7 for rises, which
  stay inside the 6.0 ns budget of its ``rst_n``.
- In a cycle with a change at 15/16, after the sample point, both benches and
  the AXI master sample at 31/32, so the edge at which the design first sees
  the new level is counted right.
- The handshake outputs are checked 1 ps after ``axi_rst_n`` falls, and
  ``evt_valid`` and ``evt_data`` 1 ps after ``rst_n`` falls. The partition's
  results are compared 1 ps after every fall.
- *Quornet-ZTE ports and registers*, section Reset behaviour, now states that
  ``s_axi_bresp``, ``s_axi_rresp`` and ``s_axi_rdata`` keep their values up to
  F3, unless a zone access was unanswered at the fall, and read 0 from F3 until
  a transfer is accepted. The bench checks both.
- After ``axi_rst_n`` falls, the reference keeps the settings up to F3 and
  takes the reset values after it. Before, it left them undecided until the
  release.
- Each held case first reads an unmapped address, which leaves DECERR on the
  response outputs. The ZONE_CFG and COLUMN cases also run with ENABLE at 1,
  where the one-word records opened up to F3 show zone 3's mode and the column
  setting in their events.
- Every read value is compared over all 32 bits, and CONTROL and ZONE_CFG are
  also written with random values in their unlisted bits.

The first run of the new bench failed in the sweep. When a core reset fell at
1/16, before the drive point, the bench judged a zone access answered at that
edge against the live ``rst_n`` and not against the level that its last sample
saw. The zone access rule and the STATUS check now take the sampled level.

Faults
------

Each fault is a one-line change in a copy of the RTL outside the repository,
run with ``signoff run signoff/zte.toml --only bench`` once with the bench of
ae8b647 and once with the new one. The repository's RTL is unchanged. The
second to fourth faults take the acceptance of step 1 (e3743f9, in
runs/axi-reset.rst) one register group at a time, since step 1 as a whole is
already caught by the held CONTROL and zone writes.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - fault
     - bench of ae8b647
     - new bench
   * - ZONE_CFG read data ``2'b00`` made ``2'b01`` (``rtl/zte_axi.sv``)
     - passes 12 runs
     - fails 12 runs: ``read 0040 = 00000004, expected 00000000``
   * - ``read_accepted`` from ``read_ready`` in place of ``s_axi_arready``
     - passes 12 runs
     - fails resets 1 to 3 and the sweep: ``CONTROL read held to F1, reset at
       4/16 of the first clk cycle: at F2 of an axi reset rdata 00000000 rresp
       00 ... held ... since the fall``
   * - ZONE_CFG registers load on ``write_ready`` with both valid signals in
       place of ``write_accepted``
     - passes 12 runs
     - fails resets 1 to 3: ``ZONE_CFG 3 write with ENABLE 1 held to F1 ...
       event {qualify 0, ...``
   * - COLUMN loads on ``write_ready`` with both valid signals in place of
       ``write_accepted``
     - passes 12 runs
     - fails resets 1 to 3: ``COLUMN write with ENABLE 1 held to F1 ...
       missing event``
   * - clock gate without its latch (``clk | !(enable | scan_en)``)
     - passes 12 runs
     - passes 12 runs
   * - the same clock gate, partition bench
     - passes 6 runs
     - fails resets 1 to 3: ``results changed as rst_n fell at 9/16``

The latchless gate gives a false clock edge only when an enable falls while
``clk`` is low. In the top only the partition's enables fall then, as its
asynchronous reset clears them, and the top's ports do not show the
partition's results while the core is in reset. The partition bench sees it
through the falls at 9 and 12 sixteenths.

Function checks
---------------

``signoff run --only lock,design,bench,coverage,mutants`` ran on both levels at
e277086 with 3 jobs each.

.. list-table::
   :header-rows: 1

   * - check
     - top
     - partition
   * - bench (CPU seconds of all runs)
     - 12 runs pass (about 13 s, against 14 s before)
     - 6 runs pass (about 2 s)
   * - coverage, lines and branches
     - 100% and 100% (305 lines, 122 branches)
     - 100% and 100%
   * - mutants, all and control
     - 30 of 30, 17 of 20
     - 30 of 30, 19 of 19

The resets runs of the top grew from about 26,700 to 44,200 cycles. The top's
three control survivors are those of release 2.1: ``!stage_kill`` stuck at 1 in
``u_combine.live`` (rtl/zte_combine.sv), ``valid_e5`` of ``u_channel_3`` with no
reset (rtl/zte_channel.sv), and ``!read_pending`` stuck at 1 in
``u_zone_access.launch`` (rtl/zte_zone_access.sv). No test was added for them
in this change.

Not run
-------

The gate-level runs of the sign-off command (``gatesim``) need both levels'
final netlists. Release 2.1's were made with the bench of ae8b647 and have not
been made with this one. The partition flow was started again from an empty build folder to give the
partition's netlists, and its gate-level runs had not ended at this record's commit.
