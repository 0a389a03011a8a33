Partition antennas: diodes before the global route
==================================================

At 46% with the pins by half-word (run E5 in *Strip outline*) the partition
routed globally with no overflow, but the antenna repair after the route then
added 487 diodes and 19 jumpers, and the incremental route after the
partition's own antenna round stopped with GRT-0232 (routing congestion too
high). Those diodes came after the route had spent the vertical tracks of the
compare array's bands. In the runs below the partition placed a ``diode_2``
beside each input of a long net before its first global route, as the top
does after its own (*Top antennas: diodes at the inputs of long nets*), and
legalized them, so that the route counted their cells and pins from the
start. Neither rule below was kept: the candidates of *Partition at the
outline's width* place diodes only at inputs far from the rest of their net,
which fits the area budget.

Setup
-----

Each run is the flow's global route stage of the same clock tree database:
release 1.4's RTL, synthesized, placed and given its tree by the flow at 46%
(core 317.40 by 916.64 um, die 322.92 by 922.08 um), with the pins by
half-word, the placer's routability mode off and 4 threads
(``CHANNEL_NUM_CORES=4``). The stage runs 50 congestion rounds with the clock
trunks' double-spacing rules kept, a tenth of met2 in reserve and none on met3
and met4 (as in the patch of *Partition at the outline's width*), and then the
flow's repairs:
``repair_design``, ``repair_timing``, the flow's own antenna repair and the
partition's round at a 30% margin (flow/zte_channel/route.tcl).

A trial global route of the same database without reserves on met3 and met4
left one routing cell over, against 82 on those layers with a tenth in reserve
(and 148 on all layers), so neither layer keeps one. Neither holds a cell pin.

Rule for a long net
-------------------

The top's rule, a diode at every input of a signal net whose pins span more
than 100 um, took 15,341 diodes in the partition (38,389 um2), since 1,819
of its 19,765 signal nets span more than 100 um, most of them north and south
across the compare array. A trial route of the same
database (50 rounds, clock rules off) showed where the antenna check after
the route finds its violations. Of the 139 signal nets that it flagged, most
have few inputs for their length (62 have one), since the ratio grows with
wire per gate area. The narrower rule therefore takes a net as long
when its pins span more than 100 um and more than 25 um for each input:

.. list-table::
   :header-rows: 1

   * - rule
     - diodes
     - flagged nets reached
   * - span over 100 um (the top's)
     - 15,341
     - 128 of 139
   * - span over 100 um and over 25 um an input
     - 3,797
     - 113 of 139
   * - span over 100 um and over 50 um an input
     - 1,537
     - 93 of 139

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - E5 (no diodes before, clock rules off, 8 threads)
     - every input of nets over 100 um
     - over 100 um and 25 um an input
   * - diodes before the route
     - none
     - 15,341, 38,389 um2
     - 3,797, 9,502 um2
   * - cells without taps, share of the core
     - not measured
     - 53.2%, 66.4% with the diodes
     - 53.2%, 56.4% with the diodes
   * - first global route
     - 0 overflow at round 50
     - 0 overflow after 46 extra rounds, one clock rule dropped
     - 0 overflow after 38 extra rounds, one clock rule dropped
   * - wirelength of the first route
     - 1,268,164 um
     - 1,355,367 um
     - 1,290,955 um
   * - ``repair_design``
     - 43 buffers in 49 nets
     - GRT-0232 in its reroute
     - 58 buffers in 59 nets
   * - ``repair_timing``
     - 36 hold buffers
     - not reached
     - 33 hold buffers
   * - flow's antenna repair
     - 193 violations, 19 jumpers, 487 diodes, 5 nets left
     - not reached
     - 87 violations, 3 jumpers, 275 diodes, none left
   * - partition's round at a 30% margin
     - 37 violations, then GRT-0232
     - not reached
     - 85 violations, 7 jumpers, 425 diodes
   * - antenna nets at the rule after the stage
     - not reached
     - not reached
     - 3 (3 pins)

The first global route with the narrower rule met its demand in 38 extra
rounds, with the rule of the clock net ``clknet_0_clk_regs`` dropped on the
way (GRT-0273):

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1             28862         21460           74.35%             0 /  0 /  0
   met2             74580         56824           76.19%             0 /  0 /  0
   met3             59078         30744           52.04%             0 /  0 /  0
   met4             43428         23236           53.50%             0 /  0 /  0
   Total           205948        132264           64.22%             0 /  0 /  0

The incremental routes after the repairs and in both antenna rounds finished
without GRT-0232, and a second clock rule (``clknet_0_g_zone[4].clock_zone``)
was dropped during ``repair_timing``. In all, the stage placed 4,497 diodes
(11,253 um2), and the cells without taps fill 57.7% of the core. A fresh
global route of the stage's database (50 rounds, the same reserves) ended with
no overflow on any layer, at 77.40% of met2 and 52.71% of met4, so the route
after the antenna repair has room for its diodes.

The three nets left at the rule are ``zone_data[179]`` at the input of a hold
buffer (met3, ratio 622.10 against 400), ``net231`` at the D pin of a zone
register (423.70) and ``net3053`` at an input buffer (632.00).

With every input of nets over 100 um, the diodes loaded their nets. In a
second run with ``-allow_congestion`` on the first route, ``repair_design``
found 578 slew, 93 fanout and 38 capacitance violations (each diode counts
against the partition's fanout limit of 32) and inserted 522 buffers in 167
nets, and the flow's incremental route after it stopped with GRT-0232, since
the flow calls it without that option.

Timing and electrical checks at global route, with the global route's
parasitics in mode ``func`` (reports/.../grt_summary.rpt):

::

   slow  worst setup slack   0.542 ns, tns     0.000 ns, worst hold slack   0.044 ns, tns     0.000 ns
   fast  worst setup slack   2.442 ns, tns     0.000 ns, worst hold slack   0.047 ns, tns     0.000 ns

After the antenna rounds 59 pins are over their slew limit and 7 drivers over
their capacitance limit (``_23875_/C1`` at 3.36 ns against 1.50, ``_23874_/Y``
at 0.17 pF against 0.07), since ``repair_design`` runs before those rounds.

Usage map of the stage's database (colours as in *Partition utilization*,
against the routing cells' full track count, so that a cell can show red
where the router counts no overflow):

.. image:: images/partition_46_diodes.png
   :width: 184

Detailed route
--------------

The flow's detailed route of the narrower rule's database (4 threads, beside
other runs) converged slowly and was stopped after ten rounds, when the
candidates of *Partition at the outline's width* were further along:

.. list-table::
   :header-rows: 1

   * - round
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - violations
     - 29,911
     - 24,150
     - 22,839
     - 19,319
     - 16,334
     - 13,754
     - 12,357
     - 11,099
     - 9,544
     - 8,109

W7 of that record, with 353 diodes before the route in place of 3,797, had
2,752 after its tenth round.

What was not run
----------------

Clock slew and port skew at placement parasitics: the flow reports neither,
only the tree's branch means (28 branches from 3.694 to 3.820 ns after three
rounds of delay buffers). The early sign-off of the placed database
(``signoff run signoff/zte_channel.toml --early``) ended SIGNOFF PARTIAL with
placement (taps), constrained, exceptions and sdc passed. Not run: the stage
with the top's rule beyond its GRT-0232, fill, the partition's ECO and views,
its sign-off, and the top with the 46% partition.
