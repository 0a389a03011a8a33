Top: the minimum budget of smp_data at P0
=========================================

Cause
-----

In release 1.2, flat timing (``make flat``) covered every budget but one:
``smp_data`` reached P0 at ss as early as -0.201 ns against its minimum of
-0.2 ns, and P1 at -0.195 ns. The figure counts from the mean clock arrival at
the instance's registers. Routed, the top's tree clocks the registers of P0 and
P1 0.30 ns later than those of P2 and P3 at ss (5.850 and 5.849 ns against
5.549). The same sample bits therefore arrive earlier relative to P0 and P1,
where the minimum lay at 0.109 and 0.095 ns for P2 and P3. The tree stage aligns
the branches with placement parasitics (*Top clock tree*, section Trunk and
branch alignment), and routing moved them apart. Realigning the partition
branches means running the tree stage and the top's route again, which was not
tried.

Fix
---

The top's ECO edits (flow/zte/antenna_eco.tcl) now give a ``buf_8`` to each
partition input whose earliest arrival at ss falls short of its group's minimum
budget (constraints/zte_channel_budgets.tcl) by less than 0.08 ns. Within the
ECO session the arrival counts from the instance's clock pin plus the mean of
the minimum and maximum clock tree path of the partition's slow view
(2.827 ns), so it misses the delay from the pin to the first cells. On the
release 1.2 databases that estimate was 0.044 ns (P0 and P1) to 0.059 ns (P2
and P3) earlier than flat timing's figure; the margin covers that. The buffers
are legalized with every other cell held, and the long nets keep their wires,
as for the antenna edits. ``buf_8`` was taken because it also gives the long
net the gate area of the antenna edits.

The ECO prints the estimate for every instance and group. In the working build
at e067333 on the release 1.2 route it gave ``smp_data`` -0.155 ns at P0 and
-0.149 ns at P1, and buffered 43 of P0's 128 ``smp_data`` pins and 49 of P1's.
No other group came within the margin. The closest was ``scan_in`` at P0 in
mode ``func`` (0.083 ns against 0.0).

Result
------

Flat timing on the sign-off run of that trial (figures in ns at ss):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - trial at e067333
   * - ``smp_data`` earliest at P0 / P1 (budget -0.2)
     - -0.201 / -0.195
     - -0.173 / -0.174
   * - ``smp_data`` latest at P0 / P1 (budget 6.0)
     - 5.422 / 5.432
     - 5.490 / 5.661
   * - setup slack through ``smp_data`` at P0 / P1
     - 3.045 / 3.015
     - 2.904 / 2.887
   * - whole design, setup at ss / hold at ff
     - +0.313 / +0.054
     - +0.308 / +0.054

Every budget is covered in that trial. The figures of the release run are in
*Partition port budgets*, section After the revision.
