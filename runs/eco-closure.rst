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
- Clocks (top only): flow/zte/clock_eco.tcl aligns the top's leaves and trees against the extracted parasitics
  when hold misses by more than 0.1 ns as routed (see Release 1.1 top).
- Hold (top only): each register or macro data pin with less than 0.02 ns of hold slack at ss, tt or ff against
  the extracted parasitics gets a ``dlygate4sd1_1`` of its own, beside it, between the pin and its net. Until
  release 1.0 the corners were ff and tt and macro pins stopped the stage. The first two top attempts used
  ``repair_timing -hold`` to a margin of 0.05 ns instead (see Top).
- Router markers: the nets that the detailed router's report names lose their wires.
- Placement: every cell but the new and resized ones is held in place around ``detailed_placement``.
- Routing: the global router records every change from ``global_route -start_incremental`` on; the changed nets
  lose their wires; ``detailed_route`` routes them, and antennas on the new wires are repaired and routed again,
  at most three rounds, with every routed cell held while the diodes are legalised. The top runs no antenna
  round (see Top). A route that stops on a pin without an access point (``DRT-1231``) takes the wires off that
  pin's net and runs again. Fill and supplies follow.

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
(pins and outline unchanged; the LEF is identical). Attempts 1 and 2 buffered hold at the drivers; attempts 3
and 4 put a delay cell at each failing data pin. Attempt 4 is the stage as committed, and sign-off reads its
result.

.. list-table::
   :header-rows: 1

   * - item
     - attempt 1
     - attempt 2
     - attempt 3
     - attempt 4
   * - as routed, extracted
     - setup +0.481 ns at ss; hold -0.028 ns at tt, -0.025 ns at ff
     - same
     - same
     - same
   * - hold repair
     - ``repair_timing -hold``, margin 0.05 ns: 16 endpoints, 13 buffers
     - same
     - delay cells at 9 data pins under 0.02 ns
     - same
   * - router markers
     - 2 nets (``_0135_``, ``_2288_``) lose their wires
     - none
     - 2 nets
     - 2 nets
   * - nets routed again
     - 28
     - 26
     - 20
     - 20
   * - detailed route, violations after each pass
     - 246, 153, 168, 147, 131, 115, 115, 106, 63, 46, 46; stopped
     - 259, 156, 152, 133, 112, 103, 103; stopped
     - 4,240, 1,410, 1,227, 741, 545, 459, 367, 358, 352, 260, 108, 38, 32, 28, 28, 10, 10, 48, 0
     - the same figures, pass for pass
   * - antenna rounds
     - not reached
     - not reached
     - 316 nets found, 501 diodes; the router began again at 26,894 violations, 13,345 after its second pass;
       stopped
     - none (ECO_ANTENNA_ROUNDS=0)

Attempt 1's own figures, repeated with the router's report written after each pass (``-drc_report_iter_step
1``), put its violations in two places: 107 of 153 after the first pass within 100 um of (1,500, 1,100) um, the
AXI slave's settings registers and the delay line's first settings stage north of zone 0's SRAM, and 22 near
(1,300, 600) um in the middle channel. The nets were the buffered ``cfg_source``, ``cfg_half_words`` and
``cfg_mode`` bits, their new buffer nets and the clock leaves beside them. ``repair_timing -hold`` had buffered the
drivers' nets, ``cfg_half_words`` among them, which reach across the middle channel, so whole nets went back to
the router in its two most crowded spots. The 8 hold endpoints of sign-off are the D pins of
``u_delay_line.settings[1].stage_source`` and ``stage_mode``, each fed straight from a ``u_axi.cfg_*`` register
clocked by ``axi_clk`` (slack -0.025 ns at ff, with the capture clock 0.25 ns after the launch clock). A delay
cell at the D pin leaves the driver's net and its other loads as they were, and attempts 3 and 4 inserted 9
(slack before: -0.028 to +0.019 ns).

The router's first pass still rose to 4,240 violations, and the count fell to 0 in the nineteenth pass, 25
minutes at 6 threads. Attempt 3 then ran the antenna round. ``repair_antennas`` found 316 nets and inserted 501
diodes, and the router began again at 26,894 violations, near its figure for a full route. Attempt 4 leaves
antennas to the detailed route, and the antenna nets stand as before.

Sign-off of attempt 4's result (``signoff run signoff/zte.toml`` in the working build, not recorded): routing and
DRC pass with no marker, LVS passes, and the 8 hold endpoints are met. Hold now misses by 0.011 ns at ff at two
partition pins, ``u_channel_0/scan_in[2]`` and ``u_channel_1/scan_in[2]``, from the port ``scan_in[2]``; the
port's reference register moved with the rerouted clock wires. Antennas and the outline goal stay open.

Antenna rounds on attempt 4's result
------------------------------------

A trial session read attempt 4's routed database, held every routed cell, and ran the stage's antenna round by
hand (``repair_antennas``, then ``detailed_route``) up to three times.

.. list-table::
   :header-rows: 1

   * - round
     - found
     - repair
     - detailed route, violations after each pass
   * - 1
     - 316 nets, 374 pins
     - 501 diodes; no routed cell moved; 314 nets lost their wires
     - 10,633, 1,743, 1,375, 818, 638, 535, 489, 433, 403, 374, 161, 145, 131, 100, 88, 25, 25, 25, 1, 0
   * - 2
     - 55 nets
     - diodes on the 55 nets, which lost their wires
     - 6,803, 2,426, 2,090, 1,533, 1,319, 1,300, 1,261, 1,231, 1,177, 1,177, 420, 295, 267, 208, 155, 155, 155,
       550, 81, 61, 51, 34, 34, 34, 34, 34, 34; stopped

``repair_antennas`` takes the wires off every net that it repairs, so each round routes those nets again from
the global route, and at the top they are long nets through the crowded bands. Holding the routed cells brought
the first pass from 26,894 to 10,633 violations and let the first round converge. The second round was stopped
after 27 passes at 34 violations, so the stage keeps ECO_ANTENNA_ROUNDS=0 at the top.

Clean build
-----------

A clean build of the top (empty build folder, 5368a30's flow) routed to 0 violations in 22 passes, where the
working build's top had left one marker. The two tops differ from the global route on. The working build's
global route stage had read the partition's timing views from the folder of the partition without its ECO, left
there by an earlier flow, since the stage took a fixed path; the clean build stopped on the missing folder, and the
stage now reads the views that the rest of the flow reads, those of the partition after its ECO.

The top's ECO stage on the clean build found hold misses of -0.176 ns at ss, -0.220 ns at tt and -0.107 ns at ff
against the extracted parasitics (the global route had reported +0.253 ns at ss and +0.102 ns at ff against its
estimate), and stopped on the hold endpoint ``u_channel_1/scan_in[2]`` (-0.044 ns), a partition pin, which the
stage does not mend. The first three endpoints it had listed were ``u_zone_access.zone_ack`` (-0.209 ns),
``u_axi_ready.first_stage`` (-0.220 ns) and ``u_column.word_opens`` (-0.176 ns), all on paths between ``clk``
and ``axi_clk``. The clock trees are balanced against each other at the tree stage with placement parasitics,
and routing moves them apart. Sign-off therefore reads the clean build's routed top without its ECO.

The release run's sign-off of that top (``make signoff SIGNOFF_FLAGS=--record``, 36f60a2): SIGNOFF OPEN, 25
checks passed. Routing (0 router violations), DRC and LVS pass. Open: 281 antenna nets, hold (-0.176 ns at ss,
-0.220 ns at tt, -0.107 ns at ff), port skew 0.651 ns at ss against 0.5 on 3 of 54 port registers (the latest
``u_column.word_opens``, 6.205 ns against a mean of 5.555 ns), and the outline goal. Setup +0.703 ns at ss, power
230.2 mW, static IR drop 1.07%. The partition in the same run: SIGNOFF PASS, 26 checks passed, and 27 under the
release bars (``signoff run --release``); the top under the release bars fails on its four open checks.

The hand-off view of the partition (``make views``), which reads its SPEF back, gives a maximum clock tree path of
3.149 ns at ss, where the view on which the top was built gives 2.561 ns: that view is timed after an in-session
extraction whose SPEF is not read back, so it lacks the wires' resistance, and the top's tree was balanced to it.
This is listed in the pending list; flat timing, which reads both levels' own parasitics, stands as the check.

Release 1.1 top
---------------

The partition's views for the top now read their SPEF back, with the kit's cut resistances, so the top was
rebuilt on a partition clock tree path of 2.505 to 3.149 ns at ss (internal latency 2.827 ns, against 2.230 ns
before). Its global route also places diodes at the inputs of long nets (runs/antenna-diodes.rst). The clean
build's routed top and the working build's have identical DEF files. As routed, against the extracted
parasitics, the ECO stage read:

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ns)
     - hold (ns)
   * - ss
     - -0.170
     - +0.179
   * - tt
     - +3.881
     - -0.001
   * - ff
     - +4.593
     - +0.026

The setup miss runs from ``u_axi.zone_req`` (``axi_clk``) through ``hold12524``, a ``dlygate4sd3_1`` of
1.33 ns that the global route's hold repair put on the register's net, to the address pins of the zone 3 and
zone 6 SRAMs, which are clocked at 3.40 ns at ss, about 2.5 ns before the registers::

   0.000    0.000   clock axi_clk (rise edge)
   5.329    5.329   clock network delay (propagated)
   1.162    6.491 ^ u_axi.zone_req$_SDFF_PN0_/Q (sky130_fd_sc_hd__sdfxtp_1)
   1.330    7.821 ^ hold12524/X (sky130_fd_sc_hd__dlygate4sd3_1)
   ...
   0.049   15.232 ^ zone[3].u_zone_ram.u_sram/addr0[8] (sky130_sram_2kbyte_1rw1r_32x512_8)
  12.121   12.121   clock clk (rise edge)
   3.404   15.525   clock network delay (propagated)
          -0.170   slack (VIOLATED)

Clock alignment after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's ECO sources flow/zte/clock_eco.tcl before its own repairs. It measures every leaf and every tree at ss
against the extracted parasitics and moves it by ``clkbuf_1`` cells at its root, inserted, or taken out of the
chain that the tree stage left there. Read on the release 1.0 top, before routing, it took hold from -0.176,
-0.220 and -0.107 ns (ss, tt, ff) to +0.415, +0.154 and +0.072 ns, with setup +0.224 ns at ss, by 385 cells.
On the new top each form of the step, and of the repair of the stale hold buffer, was routed in the ECO stage:

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - detailed route
   * - 1
     - leaves and trees aligned (152 cells, 263 nets), hold buffer taken out
     - stopped at 3,920 violations, most in the middle channel between x = 800 and 1,600 um
   * - 2
     - only nets with pins within 50 um changed (66 cells, 109 nets)
     - 2,870 after the first pass, 1,293 from the twelfth on, at (1,000 to 1,200, 600) um; stopped
   * - 3
     - as 2, with the AXI tree left in place and the hold buffer shortened to ``dlygate4sd1_1``
     - 3,407 after the first pass, 1,711 after the sixth; stopped
   * - 4
     - no alignment, since hold missed by 0.001 ns only; hold buffer shortened
     - 3 shorts at the shortened buffer's pins from the fourth pass on; one antenna round then began at 17,505
       and had 5,703 left after five passes; stopped
   * - 5
     - hold buffer swapped in place for ``clkdlybuf4s15_1``, of the same width
     - 4 violations at its pins; the placement check failed on the padding of attempt 4
   * - 6
     - one hold cell only (working build)
     - 0 after the second pass; an antenna round had 5,031 left after eight passes; stopped

The stage now aligns the clocks only when hold misses by more than 0.1 ns as routed, leaves the hold buffer in
place and runs no antenna round at the top. Every attempt first stopped on ``DRT-1231`` at
``u_combine.event_violations[6]/RESET_B``, a pin that no change touched; the stage then takes the wires off that
pin's net (``net16295``, 77 pins) and routes again. In the release run the stage added one ``dlygate4sd1_1`` at
``u_column.half_limit[1]/D`` (-0.001 ns at tt), and its route ended with 0 violations after the second pass.
