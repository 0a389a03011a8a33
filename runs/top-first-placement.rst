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

Open
----

- Overflow in the middle rows (901) and the north band (12); the next step is to read the met4 overflow per
  column gap and move the port 0 read registers and their buffers accordingly.
- The clock tree at the top and the -5.21 ns after it.
- Detailed routing, extraction and flat timing were not run.
