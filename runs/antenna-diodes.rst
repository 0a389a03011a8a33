Top antennas: diodes at the inputs of long nets
===============================================

Cause
-----

The release 1.0 top (clean build at 36f60a2) ended sign-off with 281 antenna nets and 323 pins, although the
global route's own check had found none at a ratio margin of 30%. Of the 330 violating pin-layers in the
sign-off report, 314 had no diode (required side-area ratio 400), 223 were on met3 and 86 on met2. 157 were
``buf_8`` repeater inputs and 120 partition pins. The detailed router lays long stubs on one layer that the
global route did not foresee::

   Net: net676
     Pin:   output677/A (sky130_fd_sc_hd__buf_6)
       Layer: met2
         Partial area ratio:  741.26
         Required ratio:  400.00 (Side area) (VIOLATED)

A repair at the global route with a margin of 75% (``repair_antennas -diode_only -ratio_margin 75`` on that
build's ``5_1_grt.odb`` with its guides) inserted 341 diodes, but on only 15 of the 281 nets.

Fix
---

After the global route's antenna rounds, every input of a signal net whose pins span more than 100 um gets a
``diode_2`` of its own beside it (flow/zte/grt.tcl), as the heuristic diode insertion of other flows does. One
diode lifts the allowed side-area ratio from 400 to 2,774. On the release 1.0 top the rule would have reached 234
of the 281 nets (span over 100 um, no diode, ratio under 2,774). Tried on that build's global route, it placed
10,917 diodes, legalized with an average displacement of 0.7 um and at most 17.1 um.

Result
------

The release 1.1 top, whose routed database is the same in the working build and the clean build of the release
run, placed 10,950 such diodes, about 27,400 um2 of cell area, and holds 12,236 diodes in all after the global
route's own repair. The global route's overflow stayed at 253 routing cells in the north band, as before.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 top
     - with the diodes
   * - detailed route
     - 0 violations after 22 passes
     - 0 violations after 14 passes
   * - antenna nets after detailed routing (``check_antennas``)
     - 281 (sign-off)
     - 87: 42 at partition pins that already have a diode (ratios over 2,774), 20 at ``buf_8`` inputs, 41 with
       no diode; the release run's sign-off finds the same 87

The ECO stage runs no antenna round at the top: a round with every routed cell held began at 17,505 router
violations and had 5,703 left after five passes (runs/eco-closure.rst, section Release 1.1 top), so the 87 nets
stand in the pending list. The 42 partition pins want more than one diode or a ``buf_8`` in front, which the
global route's rounds give only to pins that they see over the limit.

Diodes ahead of the antenna rounds
----------------------------------

In release 1.1 the diodes came after the global route's antenna rounds. Their legalization rerouted every net
that got one, the jumpers of those nets were lost, and the global route's own check after the step found 77
nets (82 pins) where it had found none before it. The last repair of slew and capacitance had also run before
the step, which left 21 pins over the slew limit and 3 over the capacitance limit at sign-off.

The diodes are now placed right after the global route's timing repair (flow/zte/grt.tcl). The antenna rounds
and their repairs follow, and each round gives a diode to every new input of a long net, so that the step can
run again without doubling a diode that legalization moved up to 17 um. In the working build at 7e86a72 the first
pass placed 10,978 diodes and the eight rounds 7 to 55 more each.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 top
     - diodes first (working build, 7e86a72)
   * - antenna nets at the global route's last check
     - 77
     - 1 (``zone_data[208]`` of partitions 2 and 3)
   * - slew, capacitance and fanout faults at the global route
     - 0 (before the diodes)
     - 0 (after the last round)
   * - detailed route
     - 0 violations after 14 passes
     - 0 violations after 24 passes
   * - antenna nets after detailed routing (``check_antennas``)
     - 87
     - 67 (68 pins)
   * - slew and capacitance at sign-off
     - 21 and 3 pins over the limits at ss
     - pass

Of the 68 pins, 41 are partition inputs on met3 whose ratio (up to 6,592) passes the limit of one or two diodes
(2,774 or 3,487). The global route sees these nets within the limit, and the detailed router reaches each such
pin by a single met3 run of several hundred microns from the repeater that drives it. For example, ``net15411``
runs from ``wire15415`` at x = 816 um to ``u_channel_0/zone_data[207]`` at x = 172 um. The rest are 12 ``buf_8``
and 2 ``buf_4`` inputs, 5 flop inputs and 4 other gates, mostly on met1 without a diode, 3 clock buffer inputs,
and the SRAM pin ``din0[24]`` of zone 3 on met5. Several of the met1 cases have their diode within a few microns (for
example ``long_net_diode_5961`` 3 um from the scan input of ``zone[3].u_zone_read.upper_word[6]``), but the router
joined the diode above met1, so the check gives the met1 island no diode.

ECO buffers at the remaining inputs
-----------------------------------

A first ECO round on the working build's routed top put a ``buf_8`` beside each of the 51 violating inputs that
are neither a buffer nor a clock pin, whose gate area is over four times a partition pin's, and rerouted the 102
nets concerned. The detailed router began at 8,550 violations (5,219 met1 shorts), had 4,975 left after six
passes of about two and a half minutes, and was stopped. A second try that stopped after the first pass wrote the
router's report: 3,471 of the 8,550 violations lay in one 250 um square of the north band (x 750 to 1,000 um, y
above 1,000 um) and 1,677 in the square west of it, on the rerouted ``zone_data`` nets of partitions 0 and 1 and
their neighbours. The ECO stage destroys the whole wire of every net with a changed cell, so each of these nets
of several hundred microns was routed anew through the most crowded stretch of the band.

The buffers now come from the top's own ECO edits (flow/zte/antenna_eco.tcl), which legalize them and leave the
long nets their wires, so that the router only mends the ends where the buffers were spliced in. The net's diode
stays on the long side, beside the buffer's input.

.. list-table::
   :header-rows: 1

   * - figure
     - long nets rerouted (working build, stopped)
     - long nets keep their wires (release 1.2 run)
   * - buffers inserted
     - 51
     - 51
   * - router violations
     - 8,550 at pass 1, 4,975 at pass 6
     - 2,386 at pass 1, 54 at pass 7, 0 at pass 8
   * - antenna nets after the ECO (``check_antennas``)
     - not reached
     - 22 (23 pins)

Of the 23 pins left, 17 are buffer inputs that the round leaves alone (12 ``buf_8``, 2 ``buf_4`` and 3
``clkbuf_16``), on met1 to met3 with no diode on their metal island, and 6 are partition inputs on met3 past the
limit of their diode.

Edits by kind, and rounds after the ECO's route
-----------------------------------------------

The 22 nets left by release 1.2 fell into three kinds that its ECO edit did not reach (sign-off's
``antenna.rpt`` of that release run):

- 14 buffer inputs (12 ``buf_8``, 2 ``buf_4``), at side-area ratios of 407 to 630 against 400 and one of
  1,259, 11 of them on met1, 2 on met2 and 1 on met3, each with no diode on its island. A ``buf_8`` beside a
  ``buf_8`` would not have lowered the ratio.
- 3 ``clkbuf_16`` inputs on met3, at 556 and 864. The largest clock buffer has a gate of 0.852 um2, so no
  larger cell brings 864 under 400.
- 6 partition inputs on met3 past the limit of their diode. Four of them (``zone_data[179]``, ``[43]``, ``[41]``
  of partition 3 and ``[93]`` of partition 1) share their net with a partition pin that the ECO had buffered,
  and the long wire was left with half its gate area; the routed database before the ECO had reported the
  buffered sibling pins, not these.

The ECO now mends each input over the limit by its kind (flow/zte/antenna_procs.tcl): every partition input of
the net gets a ``buf_8``, a buffer input gets a ``buf_16`` (gate 1.485 um2, twice a ``buf_8``'s), a clock
buffer input gets a ``diode_2`` beside it, and any other input a ``buf_8``, as before. Where the ECO's own route
leaves new inputs over the limit, rounds of the same edits follow it (flow/zte/antenna_round.tcl, at most
three), each with an incremental global route, a detailed route and fill; the long nets keep their wires
throughout.

Run in the working build at e067333 on the release 1.2 route (the same routed database as that release):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 ECO (80ee64d)
     - ECO by kind, before its round
     - after one round
   * - inputs edited
     - 51 (``buf_8``)
     - 68: 42 partition, 14 buffer, 9 other, 3 clock; 196 cells with the budget buffers below
     - 3: 2 partition, 1 buffer; 5 cells
   * - largest legalization move
     - not recorded
     - 39.5 um
     - 17.1 um
   * - router violations
     - 2,386 at pass 1, 0 at pass 8
     - 3,399 at pass 1, 175 at pass 10, 0 at pass 15
     - 153 at pass 1, 0 at pass 4
   * - antenna nets (``check_antennas``)
     - 22 (23 pins)
     - 3 (``zone_data[406]`` of P0, ``[346]`` of P3, the input of ``antenna_buffer17478``, a buffer of the
       global route's repair)
     - 0

Sign-off of that trial (``signoff run signoff/zte.toml`` on the working build) found no antenna violation; its
antenna check failed only on the pending row for the 22 nets, which no longer applied and has been removed, and
every other check passed except the outline goal. Flat timing of the same trial met setup and hold in every mode
and corner, with every budget covered (*Partition port budgets*, section After the revision).
