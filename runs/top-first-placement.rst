First top placement and global route
====================================

The top was synthesized with seven zone SRAMs and the partition's abstract from its clock-tree stage, then
floorplanned, placed, given its first clock tree and globally routed once (``make top-grt`` at 8 threads).

Floorplan and placement
-----------------------

The die is 4,292.72 by 1,253.92 um (aspect 3.42), the core 5.52 um inside it. The partitions are R0 from west to
east, 19.8 um apart in each pair. The upper SRAM row (zones 0 to 3) is R0 and the lower row (zones 4 to 6) MX;
the lower row's fourth place is empty. The top's own logic is 3,651 synthesized cells.

Placed setup slack at ss, with an ideal clock, 0.36 ns uncertainty and 5% derates, is +2.39 ns. After the first
clock tree the worst setup slack at ss is -5.21 ns (TNS -186.5 ns), and paths from scan inputs into the SRAM
read registers fail by several nanoseconds. The tree is built with the flow's defaults and is not yet balanced
against the partitions' insertion delay and the SRAM clock pins; that work belongs to the clock tree stage.

Global route
------------

The flow's own route stage ran 30 congestion iterations for each clock net whose non-default rule it dropped, one
net at a time, and had not ended after an hour:

::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_axi_clk
   [INFO GRT-0102] Start extra iteration 1/30

A trial route of the same database with the rules taken off every net ended in 12 s. Its overflow lay almost
all in routing cells of zero capacity (6,289 of 7,271), inside the partitions and the SRAMs. The stage now runs
as its own script (flow/zte/grt.tcl) with the rules taken off, because the flow's incremental reroute after
power recovery also stopped on congestion (GRT-0116). The result, from ``zte_band_overflow.rpt`` and the
router's final report:

::

   band     layer    gcells   capacity      usage  overflow
   south    all                                           0
   north    met3      15550     162342     114967         9
   north    met4      15550     116650      51834         3
   middle   met1      83348    1691840    1522117        47
   middle   met2      83348    1250488    1114088        58
   middle   met3      83348     845920     733114        93
   middle   met4      83348     625244     555161       676
   middle   met5      83348     169184      47685        27

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met4            217264         25065           11.54%             0 /  2 / 679
   Total          1795047        526437           29.33%             8 /  6 / 923

The south band is clean and the north band has 12 cells of overflow, so the plan's split of the broadcast onto the
bands holds at this stage. The middle rows carry 901, most of it on met4, where the vertical wires of the middle
channel climb the column gaps to the bands. The viewer's congestion heat map came out empty, because it reads the
database, which keeps only the route guides; the band table above stands in for it.

Second route: macros as core cells, wider bank gaps
----------------------------------------------------

The router kept met5 closed over every macro whose obstructions reach met4, so nothing could cross the partitions
or the SRAMs, although the plan puts the AXI bus and the partition results there. flow/zte/grt.tcl now routes
with the macros' class set to CORE, which keeps their obstructions and pins, and sets it back to BLOCK before the
database is written. The gap west of the bank then still overflowed on met4, where about 127 vertical nets climb
to the bands, so both gaps beside the bank were widened from 60 to 100 um. The die grew to 4,372.76 by
1,253.92 um (aspect 3.49). Rerun at 8 threads (``make top-grt``):

::

   south    all                                           0
   north    all                                           6
   middle   all                                         311
   Total          1860851        526886           28.31%             6 /  5 / 322

.. list-table::
   :header-rows: 1

   * - run
     - south band
     - north band
     - middle rows
     - total
   * - rules on clock nets, flow's stage
     - not finished
     - not finished
     - not finished
     - not finished
   * - rules off, 60 um gaps
     - 0
     - 12
     - 901
     - 923
   * - macros routed over on met5, 100 um gaps
     - 0
     - 6
     - 311
     - 322

Placed setup slack at ss stayed at +2.39 ns. A taller north band (6 to 9), a density blockage over the north band
(detailed placement failed), a region for the AXI slave (global placement diverged) and 30 route iterations
instead of 10 (no change) were tried and dropped. The AXI slave still sits in the north band next to its pins,
not on met5 over the partitions as planned.

At the partitions' pins, placed arrivals at ss exceed two budgets: ``zone_data`` reaches 5.75 ns at P0 and
5.81 ns at P3 against 5.5, and ``rec_last`` 5.60 ns at P2 and 6.33 ns at P3 against 4.0, because the
``rec_last`` register sits in the column logic about 3 mm from P3. The partition's Liberty does not carry the
budgets, so nothing in the top's flow pulls these paths in.

Open
----

- Overflow in the middle rows (311, mostly met4 at SRAM column 0 and the middle channel beside it) and the north
  band (6, on met3 above P1).
- The ``zone_data`` and ``rec_last`` budget misses at P0, P2 and P3.
- The clock tree at the top and the -5.21 ns after it.
- Detailed routing, extraction and flat timing were not run.
