Partition utilization
=====================

The specification starts partitions at 50% utilization, and the strip's outline of 4,372.8 by 1,253.9 um holds
partitions of that size (297.62 by 922.08 um). The first pass placed the partition at 50% and found met2 asked at
117% of its capacity, with 15,909 routing cells of overflow, because the design asked for 714 mm of vertical wire
against 242 mm horizontal (*Partition routing*). The partition has stayed at 38% since. This record keeps four
more attempts at 50%, each judged at a trial global route after the clock tree (``make channel-trial-route``, which
takes the clock nets' non-default rules off and runs 10 congestion rounds with the flow's reserves). No attempt
routed, so the floorplan stays at 38%.

Cause
-----

Each slot's segment extent is tested against both intervals of every zone. With the zone words of zones 0 to 3 on
the north edge and those of zones 4 to 6 on the south edge, every extent must reach both edges, and every zone word
must reach every slot, across the full 922 um. Inside the compare array the lower half-word of a zone is read only
by slots 1 to 8 and the upper half-word by slots 9 to 16, while slot 0 reads the upper half-word of the previous
word. Three attempts start from a pin order that follows that split.

Attempts
--------

A. Pins by half-word. The samples and the lower half-words of all seven zones enter on the south edge, the upper
half-words on the north edge with the results, and the west edge is unchanged. Each edge's zone bits follow zone
order in sixteen columns from west to east. Placement as in the flow.

B. As A, with the compare array anchored. Zone z's half-word registers were placed in column z of their half,
next to their pins, and each slot's extent registers in a row of its own across the columns, slots 1 to 8 up the
southern half and slots 0 and 9 to 16 up the northern half. The anchors were locked during placement and released
after it, so the placer could only put the comparators between them.

C. As A, with the placer's routability mode off (``GPL_ROUTABILITY_DRIVEN = 0``). In attempt A that mode inflated
the cells of congested bins and then raised the target density from 0.61 to 0.82 to make room, which packed the
rest tighter. B also ran with the mode off.

D. As C, with every sixteenth of each zone's half-word in each column of the edge, so that no zone is tied to one
part of the edge.

A fifth setup held the registers of each half in an inclusive region covering that half of the core. The global
placer stopped at once (GPL-0301, utilization "inf"), because regions that cover the core leave the rest of the
design no area of its own. It was not pursued.

The scripts of the attempts are kept in commit d6c330d under ``flow/zte_channel/attempts/``, where
``pins_halves.tcl`` stands for ``pins.tcl`` in A to C, ``pins_interleaved.tcl`` in D, ``anchors.tcl`` ran before
global placement in B and ``release.tcl`` after detailed placement, and ``regions.tcl`` is the fifth setup. Each
ran at 4 threads with ``CHANNEL_CORE_UTILIZATION=50`` on the command line.

Results
-------

HPWL is the detailed placer's final figure. Usage and overflow are from the trial global route. The first row is
the first pin order placed again at 50% with the same flow, as the reference for the others. That run and B were
placed with the partition's fanout limit of 32, which adds buffers to the scan-enable and reset trees alone, and A,
C and D without it.

.. list-table::
   :header-rows: 1

   * - attempt
     - HPWL horizontal / vertical (mm)
     - met1 / met2 / met3 / met4 usage
     - overflow
   * - first pin order, zones by SRAM row
     - 193 / 633
     - 95 / 109 / 73 / 102%
     - 14,233
   * - A, pins by half-word
     - 243 / 515
     - 88 / 93 / 70 / 79%
     - 3,002
   * - B, A with anchors, routability mode off
     - 230 / 478
     - 80 / 87 / 68 / 73%
     - 2,741
   * - C, A with routability mode off
     - 207 / 464
     - 78 / 84 / 56 / 65%
     - 602
   * - D, C with zone bits spread over every column
     - 231 / 465
     - 81 / 86 / 66 / 66%
     - 1,326

The flow's own global route of C ran its 30 congestion rounds without clearing the overflow and began dropping
non-default rules, and a trial route of C with 60 rounds ended at 693. The pin order by half-word cut the
vertical wire from 633 to 464 mm, but C still overflows in two bands, each about a sixth of the height, inside the
halves of the compare array:

.. image:: images/partition_50_c.png
   :width: 172

(left half of each routing cell for met1 and met3, right half for met2 and met4; pale under 50%, green under
80%, yellow to 100%, red above). The cell area per 40 um band of C's placed database is 39 to 51% of the band in
those bands, against 65 to 68% along the edges and 52% over the core, so the overflow is wire that passes through between the zone registers at the edges and the
comparators, not crowded cells. The anchors of B pulled the comparators apart and lengthened that wire, and
spreading the zone bits over the edge in D tied every comparator to all columns.

Outcome
-------

The best attempt at 50% is C, with 602 routing cells of overflow on met2 and met4 in the compare array's bands.
The partition therefore stays at 38%, with its first pin order, and the strip at 4,742.6 um. The outline goal of
the top (at most 5,490,000 um\ :sup:`2`) and the partition utilization target stay open in signoff/pending with
these figures. The pin order of A to D was also reviewed for the top (*Quornet-ZTE design review*, rows F1 and
F2): it would have brought the lower half-words of zones 0 to 3 across both SRAM rows, unless the upper row were
turned.

What was not run: detailed routing of any attempt, and C at utilizations between 38% and 50%.
