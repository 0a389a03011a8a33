Strip with zone 3 turned
========================

Release 1.4's partition (390.08 by 922.08 um, 38%) is kept, and the strip's
length is taken from the bank: zone 3's SRAM stands turned by MXR90 in a column
of its own, 416.54 um wide, so that the top fits the outline of 4,372.76 by
1,253.92 um (*Quornet-ZTE specification*, section Length with zone 3's SRAM
turned). This record keeps the two placements of the turned SRAM that were
tried at the top's global route, (a) at the bank's east end and (b) in its
middle, and what the floorplan and placement stages needed first.

Setup
-----

Each trial is ``make top-grt`` at 4 threads from release 1.4's synthesized top
netlist (its ``1_synth.odb`` kept with make's ``-o``), linked to release 1.4's
partition views after its ECO stage. Trial (a) is the flow as committed. Trial
(b) differs only in two settings of flow/zte/setup.tcl, ``bank_columns {upright
upright turned upright}`` and ``gap_sites {134 84 146 102 134}``. The exits are
counted by flow/zte/mouth_crossings.py on the stage's route guides, at
y = 667 um (upper mouth) and y = 567 um (lower mouth) inside each gap. The
congestion maps are drawn by flow/zte/congestion_dump.tcl and
flow/zte/congestion_map.py from the stage's database: grey for the macros,
blue below 70% on the fullest of met1 to met4, green to 85%, yellow to 95%,
orange to 100% and red over.

Floorplan
---------

The floorplan stage of both trials placed every column inside the core with no
site to spare (P3 ends at 4,367.24 um, the core's east edge), zone 3's SRAM at
MXR90 with its lower edge at 389.85 um, and the turned column 8 sites west of
its place in the budget in (a), so that its long sides reach 0.92 and 1.62 um
into their routing cells. The macro placer moved the upright columns by 0.07
to 0.53 um onto their pin tracks.

The grid generator gave no shapes for a macro grid over the turned SRAM, with
stripes of either net at any pitch and offset tried, and without the strip's
straps as well::

    [WARNING PDN-0232] The grid "turned - zone\[3\].u_zone_ram.u_sram" (Instance) does not contain any shapes or vias.
    [ERROR PDN-0233] Failed to generate full power grid.

Its connections are made where layers cross, and the turned SRAM's met4 bars
lie parallel to met5. The rails are therefore drawn by flow/zte/turned_grid.tcl
after the grid: four met5 rails of 1.6 um over the bars, 128 vias onto each
bar, and each rail carried to the nearest met4 strap of its net in the gaps on
both sides::

    turned rail: zone\[3\].u_zone_ram.u_sram VDD at y 395.480 from x 3098.680 to 3534.520
    turned rail: zone\[3\].u_zone_ram.u_sram VDD at y 1067.320 from x 3098.680 to 3534.520
    turned rail: zone\[3\].u_zone_ram.u_sram VSS at y 1070.720 from x 3085.110 to 3548.090
    turned rail: zone\[3\].u_zone_ram.u_sram VSS at y 392.080 from x 3085.110 to 3548.090
    turned rails: 4 rails, 512 vias onto the bars

The script's clearance checks (met5 spacing to the straps of the other net,
1 um from a met4 strap to the macro's sides) passed in both trials. The rails'
share of the static drop is read at sign-off.

Placement
---------

Three faults stopped the detailed placement before the trials could run.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Seen
     - Cause and fix
   * - DPL-0004 and DPL-0006 on zone 3's 32 upper-word registers
     - read_registers.tcl placed them at the macro's edge minus their width,
       off the site grid. Places are now snapped to the core's sites.
   * - DPL-0004 on the same registers after the fix
     - Repair resized the locked ``sdfxtp_1`` to ``sdfxtp_4`` in place, which
       ran past the row's end at the macro. Each register now keeps six
       sites of room.
   * - DPL-0200 and DPL-0006 on 29 cells beside the turned SRAM, some moved
       into P2
     - On the placed database, ``detailed_placement`` alone was clean at
       MXR90, R90 and R270, and ``improve_placement`` after it gave DPL-0200
       and 5 edge spacing violations at each of them. The optimizer is off
       for the top (``ENABLE_DPO = 0``, 0.6% of wire length in (a)), and the
       read registers are released after global placement.

Zone 3's 64 read registers and both clock gates were locked beside their pins
before global placement, at most 9.2 um (a) and 16.1 um (b) from them. After
the detailed placement the farthest load of a zone 3 read pin lies 21.4 um
away in (a), against 25.5 to 61.2 um for the upright SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Placed, estimate
     - release 1.4
     - (a)
     - (b)
   * - setup at ss (ns)
     - +2.263
     - +2.266
     - +2.177
   * - hold at ff before repair (ns)
     - -0.908
     - -0.909
     - -0.909
   * - cells of the top
     - 8,543
     - 8,480
     - 8,405
   * - cells, taps and macros in the core
     - 60.4%
     - 65.3%
     - 65.4%

Global route
------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Global route
     - release 1.4
     - (a)
     - (b)
   * - first route, routing cells over
     - 0
     - 0
     - 0
   * - first route, demand
     - not recorded
     - 502,394 (27.49%)
     - 538,710 (29.44%)
   * - after the repairs, routing cells over
     - 0
     - 253 on met5 in one cell (see below)
     - 6 in the middle band (met1 3, met4 2, met5 1)
   * - guides over an SRAM interior below met5
     - 0
     - 0
     - 2, so the stage stopped
   * - setup at ss, hold at ff (ns)
     - +0.857, +0.101
     - +0.127, +0.100
     - +0.054, +0.102 (second run)
   * - slew, capacitance, fanout
     - 0, 0, 0
     - 0, 0, 0
     - 4, 0, 0 (second run)

The 253 of (a) are one routing cell at (400.2, 1,110.9 um) in the north band,
whose met5 usage reads 255 against a capacity of 2. The route guides hold five
nets on met5 there, and its eight neighbours read 0 to 2. The first route had
no overflow, and the reading appeared during the repairs' incremental routes
(GRT-0115 in each of them). It is taken as a count below zero in the
incremental router's bookkeeping, not as wires, and the detailed route is the
check. Release 1.4's route has no such cell.

Exits of (a), nets that cross each gap's mouths at its global route, against
the plan's 2.71 tracks an um:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Gap
     - width (um)
     - upper mouth
     - lower mouth
     - tracks
     - fullest
   * - west bank gap
     - 80.11
     - 182
     - 109
     - 217
     - 84%
   * - first column gap
     - 39.10
     - 90
     - 33
     - 106
     - 85%
   * - second column gap
     - 38.18
     - 89
     - 60
     - 103
     - 86%
   * - third column gap, beside port 0
     - 72.15
     - 67
     - 116
     - 196
     - 59%
   * - east bank gap, beside port 1
     - 46.68
     - 25
     - 29
     - 127
     - 23%

The upper mouths carry 428 nets (452 in release 1.4) and the lower ones 318
(357). The prediction held where it was tight: the west bank gap and the first
two column gaps run at 84 to 86% of their tracks, and the third column gap has
room.

.. image:: images/strip_turned_a.png

Trial (b) routed its first pass with 7% more demand than (a) and ended its
repairs with 6 routing cells over in the middle band and two guides over an
SRAM interior below met5, where the stage stops. A second run of the same
stage, with the guide check turned into a message in the trial's copy of
flow/zte/grt.tcl so that the database was written, gave the same overflow:
met1 at x 1,531.8 um and y 579.6 to 614.1 um, met4 at x 1,462.8 um and met5
at x 1,531.8 um near y 655.5 um, all in the middle channel beside the first
column gap, where the west part of the channel gathers its exits. Its exits:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Gap
     - width (um)
     - upper mouth
     - lower mouth
     - tracks
     - fullest
   * - west bank gap
     - 61.71
     - 141
     - 139
     - 167
     - 84%
   * - first column gap
     - 39.10
     - 90
     - 72
     - 106
     - 85%
   * - second column gap, beside port 0
     - 66.63
     - 139
     - 153
     - 181
     - 85%
   * - third column gap, beside port 1
     - 47.21
     - 59
     - 100
     - 128
     - 78%
   * - east bank gap
     - 61.57
     - 43
     - 48
     - 167
     - 29%

The mouths carry 472 nets upper and 512 lower, 44 and 194 more than (a), which
is the detour of the east part's addresses, write data and read bits round
the macro. The prediction had put both gaps beside the macro at or over their
tracks. They ran at 78 to 85%, and the overflow came up in the channel beside
the first column gap instead.

.. image:: images/strip_turned_b.png

Trial (a) is taken to detailed route: no overflow in its first route, one
routing cell whose reading is not wire, setup +0.127 ns and hold +0.100 ns at
global route. Trial (b) is not.

Detailed route, ECO and sign-off of (a)
---------------------------------------

Trial (a) went on with ``make top-eco`` at 8 threads, its earlier stages kept
with make's ``-o``. The detailed route converged more slowly than release
1.4's, which reached 0 in 22 rounds, and ended its 24 rounds with 10
violations, nine of them met1 and met2 shorts between two pairs of nets at
zone 0's north-west corner (903 to 904 um, 1,079 to 1,082 um) and one met2
spacing at (861.2, 1,098.7 um):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - Router violations after each round
   * - detailed route
     - 32,734, 19,129, 16,107, 8,409, 6,500, 5,688, 5,104, 4,586, 4,040,
       3,614, 1,321, 517, 319, 227, 201, 199, 199, 648, 121, 45, 22, 13, 12,
       12, 10
   * - ECO's route
     - 5,671 down to 2 after 20 rounds and 1 from the 27th, and 0 in its
       44th pass, a stubborn-tiles pass (48.5 minutes)
   * - antenna rounds
     - 0 after the route of each of the three rounds

The ECO stage's antenna rounds found 8, then 5 inputs over the limit, and left
one after their three rounds: the input of the delay buffer of zone 5's lower
read gate, on the bank's clock tree, which had its diode from the first round.
The sign-off's antenna check failed on it::

    FAIL  antenna      0 of 1 items passed, 109 s
            fail nets: 1 nets break an antenna rule: clknet_leaf_8_clock_bank on met3 at zone[5].u_zone_read.u_lower_gate.u_gate_delay_1/A (ratio 4784.90, at most 4220.08)

The rounds (flow/zte/antenna_procs.tcl) now give a clock input another diode
in each round that finds it over the limit, up to four, and treat a macro's
clock pin as a clock input: on a trial run of three more rounds, one clock
input of zone 4's SRAM had been sent to the partition kind, which puts a
buf_8 in front of it. Three rounds with the new procedures on the trial's
final database left no input over the limit and no router violation::

    antenna round 3: 0 inputs over the limit
    antenna rounds: 3 run, 0 inputs over the limit left

The full sign-off of the trial's top before that fix passed 25 checks, DRC
among them, and failed antenna (above), LVS and levels (the partition's own
sign-off was not in the trial's build folder), goals (the outline goal is met,
so its pending row must go) and record (the figures differ from release 1.4's
recorded ones). The new database, with the three rounds of the fix, then
passed the sign-off's antenna, routing, grid, macros, DRC, LVS and levels
checks (``--only``), with release 1.4's partition sign-off copied into the
trial's build folder, since the partition is the same::

    PASS  antenna      1 of 1 items passed, 48 s
    PASS  grid         7 of 7 items passed, 58 s
    PASS  macros       11 of 11 items passed, 71 s
    PASS  routing      5 of 5 items passed, 244 s
    PASS  lvs          11 of 11 items passed, 445 s
    PASS  drc          3 of 3 items passed, 774 s
    PASS  levels       1 of 1 items passed, 0 s

The other checks were not run again on it. The figures of the full run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.4 (sign-off)
     - trial (a), before the antenna fix
   * - die
     - 4,742.6 x 1,253.92 um, 5,946,841 um2
     - 4,372.76 x 1,253.92 um, 5,483,091 um2
   * - setup at ss, hold at ff
     - +0.308, +0.054 ns
     - +0.355, +0.017 ns
   * - hold at tt
     - +0.108 ns
     - +0.042 ns
   * - port skew, clock slew
     - 0.316 ns, 95.0 ps
     - 0.282 ns, 82.8 ps
   * - static drop
     - 1.07%
     - 0.87% (zone 3's SRAM 0.81%, the others 0.68 to 0.87%)
   * - wire, cell area of the top
     - 3,807,940 um, 169,476 um2
     - 3,585,316 um, 162,899 um2
   * - power on the workload
     - 230.3 mW
     - 107.9 mW, not explained (the partition's own sign-off was missing
       from the trial's build)

Flat timing of the trial (``make flat`` on the sign-off's netlists and
parasitics) met setup and hold in both modes at ss and ff (+0.355 and
+0.017 ns), and covered every budget but one: ``zone_data`` at ``u_channel_0``
at ss, whose outside delay is 7.622 ns against its maximum of 7.5 ns, with
3.380 ns of slack at the partition's pin. Traced at ss on the sign-off's
netlists and parasitics, the path starts at zone 3's lower read register
beside the turned SRAM's east side, clocked at 6.411 ns (the other zones'
lower read registers at 6.24 to 6.37 ns, all behind the three delay cells of
their clock gates), and its data take 0.911 ns to leave the register and 5.98
ns through ten ``buf_8`` repeaters and an antenna buffer over about 3.4 mm,
1.76 ns a mm, to reach P0's input buffer at 13.303 ns, against P0's mean clock
arrival of 5.681 ns. The plan's rate is 0.75 ns a mm (*Quornet-ZTE
specification*, section Zone broadcast): the repeaters drive 0.10 to 0.24 pF
each, with slews up to 0.58 ns, since every zone word branches to four
partitions.

Maximum budgets at the ECO
--------------------------

The ``zone_data`` miss was traced further at the global route, on the stage's
database with its estimated parasitics. There ``zone_data`` at P0 read 5.68 ns
outside the partition before the stage's timing repair, and the worst path of
flat timing about 6.30 ns on the stage's final database, against 7.622 ns in
flat timing: the launching register's clock grew by 0.54 ns and its data by
about 1.0 ns from the estimate to the routed and extracted top, against 0.16 ns
at P0's clock pin. A budget applied at the global route would need a margin of
some 1.5 ns for this path, and a first try with that margin for every input
group made the stage's repair chase the ``smp_data`` inputs, which come from
the ports through one buffer (529 endpoints, worst -1.418 ns); it was stopped.
The budgets are mended on the routed top instead, in the ECO stage, against the
extracted parasitics (flow/zte/max_budget_eco.tcl): each partition input edge
whose latest delay outside the partition at ss comes within a margin of its
maximum gets a maximum delay for one setup repair, by size-up and buffering
only, lifted again after it.

Each trial below is ``make top-eco`` at 6 threads on a copy of trial (a)'s
routed top, its earlier stages kept with make's ``-o``; trial (a)'s routed
top is the one that a release run of this flow reproduces. The figures before
the ECO's route are the stage's own report, at ss, counted from the clock pin
plus the partition view's mean latency.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - trial (a), no edit
     - (c), margin 0.25 ns
     - (d), margin 0.15 ns
   * - input edges constrained
     - none
     - 163
     - 20
   * - cells sized up
     - none
     - 165
     - 22
   * - ``zone_data`` at P0 and P1 before the ECO's route
     - 7.644 and 7.191 ns
     - 7.323 and 6.908 ns
     - 7.323 and 6.908 ns
   * - nets routed again by the ECO
     - 17
     - 345
     - 59
   * - ECO's route
     - 5,671 down to 1 after 27 rounds and 0 in the 44th pass, 48.5 minutes
     - 6,520 at the first iteration, 2 from the 43rd; stopped in its 53rd
       iteration (stubborn tiles), which had run 27 minutes, about 95 minutes
       after the route began
     - 5,919 at the first iteration, 4 from the 39th, 3 (met1 and met2
       shorts) from the 53rd, whose stubborn tiles took about 35 minutes;
       stopped unfinished in its 55th iteration, about 125 minutes after the
       route began

The repair could not shorten the ``smp_data`` and ``smp_valid`` paths beyond
their port buffers, so the wider margin only added reroutes, and (c) was
stopped. Trial (d) sized up 22 cells (which paths they lie on was not listed),
and its ECO's route converged more slowly than trial (a)'s; its flat timing was
not run. The stage's estimate of 7.323 ns leaves 0.177 ns to the budget for the
ECO's route and antenna rounds, against 0.022 ns between trial (a)'s estimate
at this point (7.644 ns) and its flat figure (7.622 ns).

North band hotspot
------------------

Every detailed route of the turned strip has left its last violations at one
place: the north mouth of the west bank gap, where the north band meets zone
0's SRAM (north-west corner at 905.35, 1,077.65 um) and P1's north-east corner
(825.24, 1,077.12 um). Trial (a)'s first route ended its 24 passes with all 10
of its violations there, and so did the capped ECO route of trial (e) below.
Trial (a)'s ECO route cleared it in its 44th pass, trial (d)'s had not after
55 passes, and on trial (e) the first antenna round's route cleared it.

Trial (e) is ``make top-eco`` at 6 threads on a copy of trial (a)'s routed top
with the flow of f3ab76e: the maximum budget edit of trial (d), and the ECO's
route stopped after 44 passes and routed again, up to twice for 16 passes,
from the nets that it had left with a violation, their wires removed:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Route
     - Router violations
   * - ECO's route, 44 passes
     - the same as trial (d)'s, pass for pass, down to 4 from the 40th pass;
       4 after 57 minutes: met1 shorts of ``_1460_`` with ``net14111`` at
       (904.0, 1,081.3 um) and of ``_1443_`` with ``net12779`` at (893.0,
       1,099.7 um), a met2 short of ``net16214`` with ``net16449`` at (903.6,
       1,088.3 um)
   * - first retry, those 6 nets unrouted
     - 189 at the first pass, 5 after 17 passes, 29 minutes
   * - second retry, the same 6 nets unrouted
     - 175 at the first pass, 5 after 17 passes, 18 minutes; 104 minutes for
       the ECO's route in all
   * - antenna round 1
     - 10 inputs over the limit, 13 cells inserted; its route 2,869, 1,186,
       976, 803, 767, 761, 712, 633, 629, 627, 333 and 0 in its 30th pass
   * - antenna round 2
     - 2 inputs over the limit, 3 cells inserted; its route 61 down to 0 in
       6 passes
   * - antenna round 3
     - 3 inputs over the limit, 4 cells inserted; its route 196 down to 0 in
       6 passes; then 0 inputs over the limit

The retries did not bring the count below the cap's, but the first antenna
round's route, a new route of the whole top with 13 more cells, cleared the
hotspot, and the stage ended with no router violation and no input over the
antenna limit. The ECO stage took 148 minutes: 10 before the route, 104 for
the route and its retries, 39 for the antenna rounds. The flow keeps the cap
and the retries of this trial, since with them the stage is seen to end clean
and repeats exactly: trial (e)'s first 44 passes equalled trial (d)'s.

What stands there, read on trial (a)'s databases:

- The global route's map (flow/zte/congestion_dump.tcl on ``5_1_grt.odb``)
  has some 20 routing cells between 669 and 1,021 um and 1,076 and 1,097 um
  with three or four of met1 to met4 used to their full capacity (met1 20 of
  20 tracks, met2 15 of 15, met3 10 of 10), most of them from 814 to 900 um,
  and 15 such cells at the mirrored mouth east of the bank, from 3,560 to
  3,733 um, where no violation stood. The band above them, up to its north
  edge at about 1,248 um, holds almost no cells.
- Cells between 700 and 1,000 um and 1,077 and 1,115 um (taps and fill not
  counted): 186 buffers and 72 logic cells after placement, and 274 buffers,
  75 logic cells and 475 ``diode_2`` after the global route stage, whose rule
  gives every input of a net spanning more than 100 um a diode
  (runs/antenna-diodes.rst). The buffers are the repeaters of the zone words
  on their way to P1's ``zone_data`` pins on its north edge and on to P0.
  Their cell area fills 56 to 79% of each 20 um square in the first 20 um of
  the band from 826 to 1,006 um, and less than 25% above it but for one
  square.
- The shorts stand at the inputs of the ``nand2_1`` ``_3970_``: its A is on
  ``_1460_``, a net of 22 logic inputs and 24 diodes across the corner, and its
  B on ``net14111``, ``zone_data[119]`` of P0 and P1; a diode of each net
  stands beside it.

Probes on trial (a)'s first route (``5_2_route.odb``, 10 violations), each a
``detailed_route`` at 6 or 8 threads in a script of its own, not kept in the
repository:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Probe
     - Router violations after each pass
   * - no net unrouted, 3 passes
     - 10, 10, 10
   * - the 5 signal nets of the violations unrouted
     - 152, 64, 44, 25, 25; stopped in the sixth pass, which had run over 3
       minutes
   * - the 3 cells at the violations (``_3970_`` and a diode of each net)
       legalized with 4 sites of padding, which moved them 1.8 um, and their
       6 nets unrouted
     - 149, 64, 63; stopped
   * - the same 3 cells moved 24 to 27 um north into the empty rows
     - 191, 93, 79, 63, 63; stopped
   * - of each violation's nets only the one with fewer pins unrouted (3 nets)
     - 77, 64, 13, 10, 10; stopped

Neither moving the cells at the violations nor routing their nets again
cleared the spot, since any net that is routed again crosses the same full
routing cells.

Trial (f1) kept a third of met1, met2 and met3 back over the first 35 um of
the north band at both bank gaps (``set_global_routing_region_adjustment``
0.33 over 675.24 to 1,005.35 um and 3,420.62 to 3,717.30 um), so that the
global route would take the through wires higher into the band. Its global
route from trial (a)'s tree stage ended the first route's 50 extra iterations
with 664 routing cells over (met4 424, met2 114, met3 54, met1 36, met5 36)
and 4,499,303 um of wire, against 0 and 3,708,681 um on trial (a). Where the
overflow stood was not mapped. It was stopped during the stage's repairs.

Three more trials at the global route were stopped:

- (f2) the diode rule's radius of 20 um raised to 40 um: the same 10,539
  diodes as trial (a), since the rule counts as covering only the diodes of
  its earlier calls, not those that it places in the same call, so the change
  did nothing; stopped in its first route.
- (f3) the rule counting the diodes that it places in the same call: 9,175
  diodes at first, against 10,539, but the stage's antenna rounds then added
  52 to 197 diodes in each of eight rounds (trial a: 39, 1, 2 and 0) and ended
  with 2 nets over the limit, and the window above held 534 diodes, 280
  buffers and 76 logic cells, against 475, 274 and 75; stopped in its first
  route.
- (f4) a fifth of met1 to met3 kept back over the mouth alone (825.24 to
  915.35 um, 1,077.12 to 1,098.12 um): 49 routing cells over at the first
  global route (trial a: 0); stopped.

Sign-off and flat timing of (e)
-------------------------------

Trial (e)'s ECO stage ended clean, so its top went through the full sign-off
(``signoff run signoff/zte.toml -j 8``, with release 1.4's partition sign-off
in its build folder, as for trial a), flat timing (``make flat``), the targets
(``make targets``) and the simulations of the final netlists (``make sims``).
The sign-off passed 29 checks, DRC, LVS, routing, antenna, levels and goals
among them, and failed only record, whose figures differ from release 1.4's
recorded ones (a release run with ``--record`` writes them)::

    FAIL  record       14 of 20 items passed, 0 s
            fail setup_slack_ns: 0.060282, recorded as 0.30776 (within 0.242)
    SIGNOFF FAIL zte (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - release 1.4 (sign-off)
     - trial (a), before the antenna fix
     - trial (e)
   * - die
     - 4,742.6 x 1,253.92 um
     - 4,372.76 x 1,253.92 um
     - 4,372.76 x 1,253.92 um
   * - setup at ss, tt, ff
     - +0.308, +3.894, +4.545 ns
     - +0.355 ns at ss
     - +0.060, +3.581, +4.413 ns
   * - hold at ss, tt, ff
     - +0.279, +0.108, +0.054 ns
     - +0.017 ns at ff, +0.042 ns at tt
     - +0.189, +0.038, +0.013 ns
   * - port skew, clock slew
     - 0.316 ns, 95.0 ps
     - 0.282 ns, 82.8 ps
     - 0.285 ns, 82.8 ps
   * - static drop
     - 1.07%
     - 0.87% (no partition power)
     - 1.06%; zone 3's SRAM 1.01%, the others 0.88 to 1.06%
   * - wire, cell area of the top
     - 3,807,940 um, 169,476 um2
     - 3,585,316 um, 162,899 um2
     - 3,585,223 um, 162,935 um2
   * - power on the workload
     - 230.3 mW
     - 107.9 mW
     - 230.3 mW
   * - router violations, DRC, antenna
     - 0, pass, pass
     - 0, pass, 1 net
     - 0, pass, pass

The worst setup path at ss ends at zone 3's SRAM address pin ``addr0[8]``
from ``u_column.word_start``, +0.060 ns, an estimate since the SRAM's timing
view is typical only; trial (a)'s worst was +0.355 ns on the same path. The
data arrive at 15.918 ns against 15.902 on trial (a), but the SRAM's clock pin
``clk0`` is clocked at 16.205 ns against 16.485: trial (a)'s ECO had put a
``buf_8`` in front of that pin as a partition input over the antenna limit,
and with the antenna fix it is a clock input and gets a diode instead, so the
buffer's 0.28 ns of capture delay is gone (``clkbuf_leaf_7_clock_bank``
drives the pin directly, at a slew of 0.54 ns).

Flat timing met setup and hold in both modes at ss and ff (func: +0.060 ns at
ss, hold +0.013 ns at ff) and covered every budget at every instance:
``zone_data`` at P0 is 7.170 ns outside the partition against its maximum of
7.5 ns (trial a: 7.622), at P1 6.765 ns; the closest maximum is ``smp_data``
at P1, 5.824 ns against 6.0 (ss), and the closest minimum ``scan_in`` at P3,
0.060 ns against 0.0 (ff). The targets passed but the
partition's utilization (44.3% against 38% +- 5), which is pending since
release 1.3. The simulations of the final netlists (``make sims
SIMS_STAGE=6_final``) shifted every chain of both levels (SCAN PASS; the top's 20
chains, 16 of them through the partitions, hold its 954 own scan flops) and ended the four-state run with no unknown control
output (XSIM PASS on the RTL and on the final netlist), and their damaged cases
failed as they should.

Release runs
------------

A release run at 4a34682 reproduced the trial's global route exactly (the
same band report, setup +0.127 ns and hold +0.100 ns) and its first detailed
route rounds (32,734, 19,129, 16,107, 8,409), and the partition's sign-off
passed with a routed DEF equal to release 1.4's. It was stopped when the trial
showed the antenna miss, since its top would have repeated it, and a second run
at f27648b was stopped within minutes for the clock pins of the macros. A run
at d71e270 (with the antenna fix) was stopped during its partition's route for
the run at da845ca, whose ECO carries the maximum budget edit at a margin of
0.25 ns; that run built the partition in 61 minutes and was stopped during its
top's detailed route once trial (c) showed that its ECO's route would not end
in time.

A run at f3ab76e (the maximum budget edit and the ECO's route with the cap and
retries of trial e) built the partition in 55 minutes, with a routed DEF equal
to the 4a34682 run's, and its sign-off gave SIGNOFF PASS with 27 checks and
release 1.4's figures (setup +0.445 ns, hold +0.073 ns, 30.597 mW). Its top
repeated trial (a)'s global route and first route passes (32,734, 19,129,
16,107, 8,409, 6,500) and was stopped in its first route once trial (e)'s
first retry had run slowly, on the view that its ECO would repeat trial (e)'s
and not end clean. Trial (e)'s antenna rounds then cleared the route, so that
run would most likely have ended clean; it was stopped too early.

The release run of release 2.0 at c499105 (whose flow differs from f3ab76e only
in a comment) ran to its end in a clean clone with an empty build folder and
HOME. The partition took 47 minutes, with a routed DEF equal to release 1.4's
and SIGNOFF PASS on release 1.4's figures. The top's routed DEF before the ECO
stage equals trial (a)'s, and the ECO stage's route passes repeated trial (e)'s
one for one: 4 violations after 44 passes, 5 after each retry, and 0 after the
first antenna round's route. After the ECO stage the top's DEF equals trial
(e)'s, so every figure of its sign-off and of flat timing equals trial (e)'s
(below), and the top gave SIGNOFF PASS with 30 checks, the outline goal among
them. The top took 73 minutes to its first route's end and 178 minutes in its
ECO stage.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 313 s
   PASS  clocks       16 of 16 items passed, 368 s
   PASS  lvs          11 of 11 items passed, 487 s
   PASS  drc          3 of 3 items passed, 820 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS zte: 30 passed; not applicable: frozen, rebuilt, faults, record

Outcome
-------

Trial (a) is adopted as the flow's floorplan, and trial (e)'s ECO stage as the
flow's: the maximum budget edit at a margin of 0.15 ns, and the route capped
at 44 passes with up to two retries of 16 passes. The release run of release
2.0 at c499105 repeated both and signed off both levels with the outline met,
every budget covered in flat timing and every target kept but the partition's
utilization. Its setup at ss is +0.060 ns, at an SRAM address pin (estimate).
The north band hotspot is a weakness of the strip: only a new route of the
whole top, in trial (a)'s ECO and in the first antenna round of trial (e) and
of the release run, has cleared it, and none of the changes tried at the spot
did.
