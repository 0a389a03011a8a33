Partition port budgets
======================

The channel partition ``zte_channel`` is placed four times, and one set of port
budgets serves every instance. A budget is the delay outside the partition,
counted from the mean clock arrival at the partition's registers. For an input,
max is the latest and min the earliest arrival at the pin. For an output, max
is the time that the top needs after the pin and min its hold requirement.

First set
---------

The table below is the first set. The constraints of both modes read it from
``constraints/zte_channel_budgets.tcl``, and mode ``shift`` applies the same
figures against its 40 ns clock.

.. list-table::
   :header-rows: 1
   :widths: 24 10 14 52

   * - Ports
     - Direction
     - Max / min (ns)
     - Binding context
   * - ``smp_data``
     - in
     - 5.8 / 0.0
     - every instance alike, its pins just north of its own top pins
   * - ``smp_valid``, ``smp_start``
     - in
     - 7.5 / 0.0
     - P0 and P3, about 2.2 mm from the centre pins
   * - ``rec_last``
     - in
     - 4.0 / 0.3
     - setup at P0 and P3, hold at P1 and P2
   * - ``zone_data``
     - in
     - 5.5 / 0.3
     - setup from the port 0 bits of SRAM column 3 at P0, hold from the near
       bits at P1 and P2
   * - ``rst_n``
     - in
     - 6.0 / 0.0
     - P0 and P3, farthest from the top's core reset synchronizer
   * - ``scan_en``
     - in
     - 6.0 / 0.0
     - every instance alike, the enable's buffer tree
   * - ``scan_in``
     - in
     - 6.0 / 0.0
     - the instance farthest from the top's scan ports
   * - ``res_hit``, ``res_first``
     - out
     - 6.0 / 0.0
     - P0 and P3, farthest from the zone combine
   * - ``scan_out``
     - out
     - 6.0 / 0.0
     - the instance farthest from the top's scan ports

The release of ``rst_n`` is checked for recovery and removal at every
register that it clears, so it needs a budget like a data input. Its 6.0 ns
leave about 5.4 ns inside the partition for the reset's buffer tree. The scan
ports are timed in mode ``func`` as well, because the test data pins of the scan
flops carry setup and hold checks whatever ``scan_en`` holds. Each sign-off
mode holds ``scan_en`` by case analysis, while the flow leaves it free so that
its fanout of over 2,000 pins gets a buffer tree. Its budget bounds that tree.
``clk`` has no driving cell, so that the partition's timing views do not count
one into every arc.

Revision
--------

The set is revised once from flat timing with extracted parasitics across both
levels, and both levels then close on the revised set. Flat timing has not been
run yet, so the first set is the one in force.
