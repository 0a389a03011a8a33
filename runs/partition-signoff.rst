Partition sign-off
==================

The routed partition (``make channel-route``, 38% utilization, routing reserves of
flow/zte_channel/resources.tcl) was taken through the sign-off command in full
(``signoff run signoff/zte_channel.toml -j 6``), with the partition bench as its extra bench. The run took
9 minutes.

First run
---------

The command's last line:

::

   SIGNOFF FAIL zte_channel (not signed off): 24 passed; failed: mutants, routing, electrical, record;
   not applicable: frozen, macros, rebuilt, levels, goals, faults

Layout, decks and function passed: DRC and LVS on the GDS, antennas, the grid, equivalence, the RTL match,
crossings, the bench on the RTL and on both netlists, and coverage (100% of lines and branches). Setup slack was
+1.842 ns at ss and hold slack +0.071 ns at ss and +0.083 ns at ff, in both modes. Power on the workload was
3.48 mW and the static drop 0.24 mV (0.013% of the supply, against the partition's share of 1%).

Two of the failures were stale rows of signoff/pending, for routing and for the control mutants, which now pass
(16 of 19 control mutants with the partition bench). The third, ``record``, wants a row in runs/signoff.csv, which
is written once the run passes. The one real fault was electrical:

::

   fail slew/func/ss_100C_1v60: 121 pins over; worst _22864_/Y 1.863 ns (at most 1.491)
   fail capacitance/func/ss_100C_1v60: 15 pins over; worst _20544_/Y 249.5 fF (at most 209.7)

The repair after global routing had worked with estimated parasitics, and the extracted ones at ss are up to a
quarter higher. The route stage now repairs to three fifths of each limit (``SLEW_MARGIN`` and ``CAP_MARGIN`` of
40 in flow/zte_channel/route.mk), and the partition was routed again from its global route.

Second run
----------

The partition routed again from its global route with the margins (0 violations after detailed routing and
antenna repair, 19,967 placed cells, 154,210 um\ :sup:`2`). Capacitance now passes, and one slew fault is left:

::

   fail slew/func/ss_100C_1v60: 142 pins over; worst inner_e2[61]$_DFF_P_/SCE 1.752 ns (at most 1.5)

All 142 pins are scan-enable inputs (SCE) on one net of 181 loads, which repair drove with a single ``buf_16``
(``load_slew2791``). The estimate kept it within the margin and the extracted wire does not. The row
``zte_channel:electrical`` in signoff/pending holds it, and a fanout limit on the scan-enable tree, or an ECO
that splits the net, is the next fix. The run with ``--record`` then ended:

::

   SIGNOFF OPEN zte_channel (not signed off): 26 passed; open: electrical; not applicable: frozen, macros,
   rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup slack at ss (func)
     - +1.842 ns
     - +1.823 ns
   * - hold slack at ss / ff
     - +0.071 / +0.083 ns
     - +0.132 / +0.079 ns
   * - slew faults at ss
     - 121 pins
     - 142 pins, all on one scan-enable net
   * - capacitance faults at ss
     - 15 pins
     - 0
   * - cell area
     - 153,320 um\ :sup:`2`
     - 154,210 um\ :sup:`2`
   * - power, static drop
     - 3.48 mW, 0.013%
     - 3.48 mW, 0.013%

Revised budgets
---------------

The partition was built again from synthesis with the revised budgets (*Partition port budgets*, section Revised
set), a fanout limit of 32 in the flow and the partition's own bench as its design bench (``make channel-route``
at 6bc397a, and again at c916ecd with the clock tree balance below). The first of these runs ended:

::

   fail port_skew/func/ss_100C_1v60/clk: 0.38784 ns (at most 0.3), g_zone[2].zone_upper_e4[14]$_DFF_P_/CLK at 3.748,
        mean 3.36; 128 of 636 port registers over
   fail slew/func/tt_025C_1v80: 156.58 ps (at most 150), g_zone[6].zone_upper_e4[4]$_DFF_P_/CLK; 10 of 1993 pins over

The scan-enable slew passed, since the tree now ends in branches of at most 32 loads. The port skew came from the
tree builder, which balances each clock gate's tree on its own: the zone gates' trees ended 0.57 ns apart, with the
zone registers that take ``zone_data`` among them. flow/zte_channel/clock.tcl now delays each early branch by
``clkbuf_1`` cells until the branches' means lie within 0.16 ns (3.283 to 3.597 ns before, 3.708 to 3.855 ns
after, at ss with placement parasitics), and the leaves hold at most 12 registers. The run with those changes and
``--record``:

::

   SIGNOFF OPEN zte_channel (not signed off): 25 passed; open: clocks, electrical; not applicable: frozen, macros,
   rebuilt, levels, goals, faults, record

Port skew passed. Setup slack is +0.436 ns at ss (the revised budgets leave the partition less than the first set
did) and hold +0.077 ns at ff. Power on the partition bench's workload is 30.5 mW, against 3.48 mW for the idle
instance of the top's bench that the earlier runs used. Two items stay open in signoff/pending:

- clock slew at tt of up to 226 ps on 12 pins of one leaf of 17 registers spread over 157 by 136 um, which the
  cluster size alone did not bound;
- slew (8 pins, 1.625 ns) and capacitance (215.1 fF) on one net, a ``buf_2`` driving 430 um of met2 to four loads,
  on which the antenna repair placed three diodes after the slew and capacitance repair.

A bound on the leaves' extent and a second repair after the diodes are the next fixes. The top of this round was
built on this partition.
