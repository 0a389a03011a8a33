ECO stages
==========

The closure round (*Top closure round*, *Partition sign-off*) left misses that each touch a few cells or nets of a
routed database: at the partition, clock slew at tt on 12 register clock pins and one diode-loaded net over its
slew and capacitance limits; at the top, hold on 8 endpoints, one met1 spacing marker and 304 antenna nets. Each
level now ends in an ECO stage on its routed database (flow/kit/eco.tcl, ``make channel-eco`` and ``make
top-eco``), written as the flow's variant ``eco``, from which the flow's final report, GDS and the views follow.

Stage
-----

- Parasitics: the routed database is extracted at ss, tt and ff with the kit's rules and contact resistances
  (flow/kit/extract.tcl), in a session of its own. Extracting in the ECO's own session reordered the database's
  wires, and the detailed router then stopped on them (DRT-1010, non-orthogonal wires on untouched nets).
- Clock slew: every clock net driven by a ``clkbuf_8`` or ``clkbuf_16`` whose register or clock gate pins see more
  than 0.95 of the sign-off's limit of 150 ps at tt is split in two. A second buffer of the driver's cell beside the
  driver takes the loads of one half, cut across the longer side of the loads' extent. The SRAMs' clock pins keep
  the limits of their own views and are not counted.
- Slew and capacitance at ss: ``repair_design`` against the extracted parasitics.
- Hold (top only): ``repair_timing -hold`` to a margin of 0.05 ns against the extracted parasitics.
- Router markers: the nets that the detailed router's report names lose their wires.
- Placement: every cell but the new and resized ones is held in place around ``detailed_placement``.
- Routing: the global router records every change from ``global_route -start_incremental`` on; the changed nets
  lose their wires; ``detailed_route`` routes them, and antennas on the new wires are repaired and routed again,
  at most three rounds. Fill and supplies follow.

Two partition runs before the recorded one each found a cause:

- The split buffers were created before ``global_route -start_incremental``, and two of the six new clock nets came
  out open (sign-off: routing, LVS and parasitics failed on ``eco_clock_2_net`` and ``eco_clock_6_net``). The
  incremental global route now starts before the first change.
- With a bound of 0.95 of the limit, six nets were split. Sign-off then passed electrical, but one split leaf of
  zone 6's gated tree, which had been at 145 ps, spread its half over 470 um and came out at 241 ps on 5 pins, and
  the one register far from the others missed hold by 0.032 ns at ss from ``zone_data[426]``. The bound is now the
  limit itself, and only the four nets over it are split.

Partition
---------

ECO log (build/zte_channel/logs/sky130hd/zte_channel/eco/6_0_eco.log) on the routed partition of c916ecd's flow:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - clock nets split
     - 4: three ``clk`` nets of stage e3 (1 to 3 register pins over 0.150 ns each, worst 0.226 ns at tt) and one
       leaf of zone 6's gated tree (7 pins, worst 0.157 ns)
   * - repair_design
     - 1 slew violation, 1 cell resized (``place2093``, the buf_2 of the diode-loaded net)
   * - new or resized cells, nets routed again
     - 5, 12
   * - detailed route
     - 339 violations after the first pass, 0 after the sixth
   * - antenna rounds
     - 1 net found, 1 diode, routed again to 0 violations; 0 antenna nets after

Sign-off of the partition after the ECO (``signoff run signoff/zte_channel.toml``, recorded at 80897a9):
SIGNOFF PASS, 27 checks passed. Setup +0.445 ns at ss, hold +0.073 ns, clock slew at tt 149.8 ps against 150
(0 of 1,993 pins over; the margin is 0.2 ps), electrical 0 pins over at every corner, 0 antenna nets, DRC and LVS
pass, power 30.6 mW on the partition's own workload, static IR drop 0.032% (VDD).

Top
---

The same stage on the routed top of 656826b's flow (``make top-eco``), with the partition's views after its ECO
(pins and outline unchanged; the LEF is identical). Two attempts, both stopped because the detailed router did not
converge; neither is used, and sign-off reads the routed top without an ECO.

.. list-table::
   :header-rows: 1

   * - item
     - attempt 1
     - attempt 2
   * - as routed, extracted
     - setup +0.481 ns at ss; hold -0.028 ns at tt, -0.025 ns at ff
     - same
   * - clock nets split
     - none (the SRAMs' clock pins are not counted; with them, 7 bank leaves were split in a first try, stopped)
     - none
   * - repair_timing -hold
     - 16 endpoints found, 13 hold buffers inserted
     - same
   * - router markers
     - 2 nets (``_0135_``, ``_2288_``) lose their wires
     - none
   * - nets routed again
     - 28
     - 26
   * - detailed route, violations after each pass
     - 246, 153, 168, 147, 131, 115, 115, 106, 63, 46, 46; stopped in the twelfth pass, about 4 minutes a pass
     - 259, 156, 152, 133, 112, 103, 103; stopped

Both attempts began near 250 violations and fell slowly, where the partition's began near 340 and cleared in six
passes. The marker nets are not the cause, since attempt 2 left them alone. The violations (met1 and met2 shorts
and spacing, attempt 1 at its tenth pass: 25 met1, 21 met2) were not located by position in this round; the next
step is to read the router's marker report at a fixed pass (``-droute_end_iter``) and see whether they lie at the 13
hold buffers, in the dense rows of the delay line, or elsewhere.

Sign-off of the top (``signoff run signoff/zte.toml``, recorded at 80897a9) on the routed top of 656826b's flow,
its GDS merged again with the partition after its ECO: SIGNOFF OPEN, 25 checks passed (21 before, with the
partition's OPEN run). The level check now passes on the partition's PASS run. Open, as before: the met1 spacing
marker (routing, DRC), 304 antenna nets, hold -0.028 ns at tt and -0.025 ns at ff on 8 endpoints, and the outline
goal. Setup +0.481 ns at ss; power 230.0 mW on the workload.
