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
