Runs
====

One row per run that reached a stage worth recording. Slack is in ns at ss (setup) and ff (hold), area is the
placed standard-cell area without taps and fill.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - channel, delay mapping, ZONES 8
     - zte_channel
     - placed
     - +3.33
     - 0
     - -0.10 (before hold repair)
     - 1,317 (trial global route)
     - not run
     - about 183,000
     - first-synthesis.rst
   * - channel, abc first, ZONES 8
     - zte_channel
     - placed
     - +3.33
     - 0
     - -0.10 (before hold repair)
     - not run
     - not run
     - 151,544
     - first-synthesis.rst
   * - channel, abc first, ZONES 7
     - zte_channel
     - placed
     - +3.33
     - 0
     - -0.22 (before hold repair)
     - not run
     - not run
     - 140,880
     - first-synthesis.rst
   * - top, ZONES 7
     - zte
     - placed
     - +2.39
     - 0
     - not run
     - not run
     - not run
     - not measured
     - top-first-placement.rst
   * - top, ZONES 7
     - zte
     - clock tree, global route
     - -5.21
     - -186.5
     - not run
     - 923 (south band 0, north 12, middle 901)
     - not run
     - not measured
     - top-first-placement.rst
   * - top, ZONES 7, macros routed over, 100 um bank gaps
     - zte
     - clock tree, global route
     - not re-measured
     - not re-measured
     - not run
     - 322 (south band 0, north 6, middle 311)
     - not run
     - not measured
     - top-first-placement.rst
   * - channel, ZONES 7, 50%, trial global route
     - zte_channel
     - clock tree, global route
     - +3.33
     - 0
     - -0.22 (before hold repair)
     - 15,909 (met2 117%)
     - not run
     - 140,880
     - partition-routing.rst
   * - channel, 38%, first route
     - zte_channel
     - sign-off
     - +1.842
     - 0
     - +0.071 ss, +0.083 ff
     - 0
     - 0
     - 153,320
     - partition-signoff.rst
   * - channel, 38%, routing margins of 40%
     - zte_channel
     - sign-off, OPEN
     - +1.823
     - 0
     - +0.132 ss, +0.079 ff
     - 0
     - 0
     - 154,210
     - partition-signoff.rst
   * - top, clock trunk, partition views from clock tree stage
     - zte
     - clock tree, global route
     - met (placement parasitics)
     - 0
     - +0.45 ss, +0.10 ff (placement parasitics)
     - 25 (south 0, north 3, middle 22)
     - not run
     - not measured
     - top-clock-tree.rst
   * - top, placement density 0.50
     - zte
     - detailed route, stopped after pass 9
     - not measured
     - not measured
     - not measured
     - 34 (global route)
     - 1,734 router violations
     - not measured
     - top-routing.rst
   * - top, placement density 0.30, 6 threads
     - zte
     - sign-off
     - -0.252
     - -0.631
     - +0.071 ff
     - 34 (global route)
     - 5 router markers of one short; DRC deck clean
     - 85,103
     - top-signoff.rst
   * - channel, 50%, first pin order, reference
     - zte_channel
     - clock tree, trial global route
     - not measured
     - not measured
     - not measured
     - 14,233
     - not run
     - not measured
     - partition-utilization.rst
   * - channel, 50%, A: pins by half-word
     - zte_channel
     - clock tree, trial global route
     - not measured
     - not measured
     - not measured
     - 3,002
     - not run
     - not measured
     - partition-utilization.rst
   * - channel, 50%, B: A with anchored compare array
     - zte_channel
     - clock tree, trial global route
     - not measured
     - not measured
     - not measured
     - 2,741
     - not run
     - not measured
     - partition-utilization.rst
   * - channel, 50%, C: A with routability mode off
     - zte_channel
     - clock tree, trial global route
     - not measured
     - not measured
     - not measured
     - 602 (693 after 60 rounds)
     - not run
     - not measured
     - partition-utilization.rst
   * - channel, 50%, D: C with zone bits spread
     - zte_channel
     - clock tree, trial global route
     - not measured
     - not measured
     - not measured
     - 1,326
     - not run
     - not measured
     - partition-utilization.rst
   * - channel, 38%, revised budgets, fanout limit 32
     - zte_channel
     - sign-off, FAIL (clocks)
     - +0.417
     - 0
     - +0.090
     - 0
     - 0
     - 158,370
     - partition-signoff.rst
   * - channel, 38%, revised budgets, clock branches balanced
     - zte_channel
     - sign-off, OPEN
     - +0.436
     - 0
     - +0.077 ff
     - 0
     - 0
     - 156,172
     - partition-signoff.rst
   * - channel, ECO stage (4 clock nets split, 1 cell resized)
     - zte_channel
     - sign-off, PASS
     - +0.445
     - 0
     - +0.073
     - 0
     - 0
     - 156,280
     - eco-closure.rst
   * - top, ECO stage attempt 1 (13 hold buffers, 2 marker nets rerouted)
     - zte
     - detailed route, stopped
     - not timed
     - not timed
     - not timed
     - 0 (incremental global route)
     - 46 router violations after 11 passes
     - not measured
     - eco-closure.rst
   * - top, ECO stage attempt 2 (13 hold buffers)
     - zte
     - detailed route, stopped
     - not timed
     - not timed
     - not timed
     - 0 (incremental global route)
     - 103 router violations after 7 passes
     - not measured
     - eco-closure.rst
   * - top, routed at 0.30, partition after its ECO merged
     - zte
     - sign-off, OPEN
     - +0.481
     - 0
     - -0.025 ff (-0.028 tt)
     - 0
     - 2 m1.2 markers (one router marker)
     - 138,530
     - eco-closure.rst
   * - top, ECO stage attempt 3 (9 delay cells at data pins, antenna round)
     - zte
     - detailed route 0 after 19 passes; antenna round stopped
     - +0.481 (before the ECO)
     - 0
     - -0.025 ff before the ECO
     - 0 (incremental global route)
     - 13,345 router violations after the antenna round's second pass
     - not measured
     - eco-closure.rst
   * - top, ECO stage attempt 4 (9 delay cells, no antenna round), working build
     - zte
     - sign-off, FAIL on stale pending rows (routing and DRC pass)
     - +0.480
     - 0
     - -0.011 ff (2 partition scan pins)
     - 0
     - 0
     - 138,610
     - eco-closure.rst
   * - top, antenna rounds on attempt 4 with routed cells held
     - zte
     - detailed route, second round stopped
     - not timed
     - not timed
     - not timed
     - 0 (incremental global route)
     - round 1: 0 violations, 55 of 316 antenna nets left; round 2: 34 violations after 27 passes
     - not measured
     - eco-closure.rst
   * - top, clean build at 36f60a2 (release run)
     - zte
     - sign-off, OPEN
     - +0.703
     - 0
     - -0.107 ff (-0.220 tt, -0.176 ss)
     - 253 on met5 in the middle rows (global route)
     - 0
     - 138,180
     - eco-closure.rst
   * - channel, clean build at 36f60a2 (release run)
     - zte_channel
     - sign-off, PASS
     - +0.445
     - 0
     - +0.073
     - 0
     - 0
     - 156,280
     - eco-closure.rst
   * - top, diodes at long nets, partition views with wire resistance (working build)
     - zte
     - detailed route
     - -0.054 (global route estimate)
     - not measured
     - +0.102 ff (global route estimate)
     - 253 (north band, global route)
     - 0 router violations after 14 passes; 87 antenna nets
     - not measured
     - antenna-diodes.rst
   * - top ECO attempt 1: leaves and trees aligned, hold buffer taken out
     - zte
     - ECO detailed route, stopped
     - -0.170 as routed
     - not measured
     - -0.001 tt as routed
     - 0 (incremental global route)
     - 3,920 router violations, not falling
     - not measured
     - eco-closure.rst
   * - top ECO attempt 2: local nets only
     - zte
     - ECO detailed route, stopped
     - -0.170 as routed
     - not measured
     - -0.001 tt as routed
     - 0 (incremental global route)
     - 1,293 router violations from pass 12
     - not measured
     - eco-closure.rst
   * - top ECO attempt 3: AXI tree fixed, hold buffer shortened
     - zte
     - ECO detailed route, stopped
     - -0.170 as routed
     - not measured
     - -0.001 tt as routed
     - 0 (incremental global route)
     - 1,711 router violations after pass 6
     - not measured
     - eco-closure.rst
   * - top ECO attempt 4: no alignment, hold buffer shortened, antenna round
     - zte
     - ECO detailed route, stopped
     - -0.170 as routed
     - not measured
     - -0.001 tt as routed
     - 0 (incremental global route)
     - 3 shorts; antenna round 5,703 after 5 passes
     - not measured
     - eco-closure.rst
   * - top ECO attempt 5: hold buffer swapped in place
     - zte
     - ECO, failed placement check
     - -0.170 as routed
     - not measured
     - -0.001 tt as routed
     - 0 (incremental global route)
     - 4 router violations; DPL-0033
     - not measured
     - eco-closure.rst
   * - top ECO attempt 6: one hold cell, antenna round (working build)
     - zte
     - ECO detailed route, stopped
     - -0.170 as routed
     - not measured
     - -0.001 tt as routed
     - 0 (incremental global route)
     - 0 after the main route; antenna round 5,031 after 8 passes
     - not measured
     - eco-closure.rst
   * - top, release 1.1 (clean build, ECO at 73baa35, sign-off at 5db769a)
     - zte
     - sign-off, OPEN
     - -0.170
     - -0.278
     - +0.038 tt (+0.044 ff, +0.229 ss)
     - 253 (north band, global route)
     - 0 router violations, DRC clean; 87 antenna nets
     - 167,722
     - eco-closure.rst
   * - channel, release 1.1 (clean build, ECO at 99d06f0, sign-off at 73baa35)
     - zte_channel
     - sign-off, PASS
     - +0.445
     - 0
     - +0.073
     - 0
     - 0
     - 156,277
     - eco-closure.rst
   * - top, AXI tree lag and diodes ahead of the antenna rounds (working build, 7e86a72)
     - zte
     - sign-off; setup and electrical pass
     - +0.316
     - 0
     - +0.054 ff (+0.108 tt, +0.277 ss)
     - 0 (every band, global route)
     - 0 router violations after 24 passes; 67 antenna nets
     - 166,308
     - top-clock-tree.rst, antenna-diodes.rst
   * - top ECO: buf_8 at 51 antenna inputs (working build, 7e86a72)
     - zte
     - ECO detailed route, stopped
     - +0.316 as routed
     - 0
     - +0.054 ff as routed
     - 0 (incremental global route)
     - 8,550 router violations at pass 1, 4,975 after pass 6
     - not measured
     - antenna-diodes.rst
   * - top ECO: buf_8 at 51 antenna inputs, long nets keep their wires (working build, trial of 8 passes)
     - zte
     - ECO detailed route
     - not measured
     - not measured
     - not measured
     - 0 (incremental global route)
     - 2,386 router violations at pass 1, 0 at pass 8; 22 antenna nets
     - not measured
     - antenna-diodes.rst
   * - top, release 1.2 before its final ECO (clean build, flow at 7e86a72)
     - zte
     - sign-off, OPEN (antenna, goals)
     - +0.316
     - 0
     - +0.054 ff (+0.108 tt, +0.277 ss)
     - 0 (every band, global route)
     - 0 router violations, DRC clean; 67 antenna nets
     - 166,308
     - top-clock-tree.rst, antenna-diodes.rst
   * - top, release 1.2 (same build, ECO stage at 80ee64d)
     - zte
     - sign-off, OPEN (antenna, goals)
     - +0.313
     - 0
     - +0.054 ff (+0.108 tt, +0.277 ss)
     - 0 (every band, global route)
     - 0 router violations after 8 ECO passes, DRC clean; 22 antenna nets
     - 167,074
     - antenna-diodes.rst
   * - top ECO by kind with budget buffers, one antenna round (working build, e067333)
     - zte
     - sign-off, OPEN (goals; antenna failed only on its stale pending row)
     - +0.308
     - 0
     - +0.054 ff
     - 0 (incremental global route)
     - 3,399 router violations at pass 1, 0 at pass 15; round: 0 at pass 4; 0 antenna nets
     - 169,476
     - antenna-diodes.rst, minimum-budget.rst
   * - channel, release 1.2 (clean build at 911c635, sign-off at 7e86a72)
     - zte_channel
     - sign-off, PASS
     - +0.445
     - 0
     - +0.073
     - 0
     - 0
     - 156,277
     - eco-closure.rst
   * - top, release 1.3 (clean build, flow at e067333)
     - zte
     - sign-off, OPEN (goals)
     - +0.308
     - 0
     - +0.054 ff (+0.108 tt, +0.279 ss)
     - 0 (every band, global route)
     - 0 router violations after 15 ECO passes and 4 round passes, DRC clean; 0 antenna nets
     - 169,476
     - antenna-diodes.rst, minimum-budget.rst
   * - channel, release 1.3 (clean build at 5a2b98b, sign-off at e067333)
     - zte_channel
     - sign-off, PASS
     - +0.445
     - 0
     - +0.073
     - 0
     - 0
     - 156,277
     - eco-closure.rst
   * - channel, 46%, pins by half-word (strip E1, E2)
     - zte_channel
     - clock tree, trial global route
     - not measured
     - not measured
     - not measured
     - 148
     - not run
     - not measured
     - strip-outline.rst
   * - channel, 44%, pins by half-word (strip E3)
     - zte_channel
     - clock tree, trial global route
     - not measured
     - not measured
     - not measured
     - 1,313 (857 at density 0.50)
     - not run
     - not measured
     - strip-outline.rst
   * - channel, 48%, as wide as an SRAM place (strip E4)
     - zte_channel
     - clock tree, trial global route
     - not measured
     - not measured
     - not measured
     - 576
     - not run
     - not measured
     - strip-outline.rst
   * - channel, 46%, no reserve on met3 and met4 (strip E5)
     - zte_channel
     - flow's global route and repairs
     - not measured
     - not measured
     - not measured
     - 0 at 50 rounds, then GRT-0232 after the antenna diodes
     - not run
     - not measured
     - strip-outline.rst
   * - top, strip E1: rows as built, gaps 80 and 39 um
     - zte
     - global route and repairs
     - +0.010
     - 0
     - +0.101 (global route estimate)
     - 15, then 0 after the repairs
     - not run
     - not measured
     - strip-outline.rst
   * - top, strip E2: upper row MX, lower row R0
     - zte
     - global route and repairs
     - +0.062
     - 0
     - +0.100 (global route estimate)
     - 20, then 0 after the repairs
     - not run
     - not measured
     - strip-outline.rst
   * - top, strip E3: both rows MX, gaps 60 and 32.5 um
     - zte
     - first global route
     - not measured
     - not measured
     - not measured
     - 227
     - not run
     - not measured
     - strip-outline.rst
   * - channel, clock slew attempt 1: registers moved at the tree stage (clean build at ccfc0cb)
     - zte_channel
     - sign-off, FAIL (clocks: port skew 0.309 ns)
     - +0.204
     - 0
     - +0.035
     - 0
     - 0
     - 158,393
     - partition-clock-slew.rst
   * - channel, clock slew attempt 2: ECO bound 0.140 ns on release 1.3's route
     - zte_channel
     - sign-off, FAIL (clocks: slew 241 ps; hold -0.032 ns at ss)
     - +0.446
     - 0
     - -0.032
     - 0
     - 0
     - 156,327
     - partition-clock-slew.rst
   * - channel, release 1.4 (clean build at 68b875e)
     - zte_channel
     - sign-off, PASS
     - +0.445
     - 0
     - +0.073
     - 0
     - 0
     - 156,277
     - partition-clock-slew.rst
   * - top, release 1.4 (clean build at 68b875e)
     - zte
     - sign-off, OPEN (goals)
     - +0.308
     - 0
     - +0.054 ff (+0.108 tt, +0.279 ss)
     - 0 (every band, global route)
     - 0 router violations, DRC clean; 0 antenna nets
     - 169,476
     - strip-outline.rst
   * - channel, 46%, a diode at every input of nets over 100 um before the global route
     - zte_channel
     - flow's global route, stopped in its repairs
     - not measured
     - not measured
     - not measured
     - 0 at the first route, then GRT-0232 after repair_design
     - not run
     - 193,119 with 15,341 diodes
     - partition-diodes.rst
   * - channel, 46%, diodes at long nets with little gate before the global route
     - zte_channel
     - detailed route, stopped after 10 rounds
     - +0.542 (global route estimate)
     - 0
     - +0.047 (global route estimate)
     - 0, and 0 in a fresh route after the antenna repair
     - 8,109 router violations
     - 167,979 with 4,497 diodes
     - partition-diodes.rst
   * - channel W4 at 46%: reduced compare array, 353 diodes at isolated inputs, no reserve on met3 and met4
     - zte_channel
     - detailed route, stopped after 9 rounds
     - +0.280 (global route)
     - not read
     - not read
     - 0 (global route, after the antenna repairs)
     - 5,961 router violations
     - 140,629
     - partition-outline.rst
   * - channel W7 at 46%: W4 with seven tenths of met1 in reserve and straps every 55.2 um
     - zte_channel
     - detailed route, stopped after 13 rounds
     - +0.382 (global route)
     - not read
     - not read
     - 0 (global route, after the antenna repairs)
     - 886 router violations
     - 140,629
     - partition-outline.rst
   * - top on the outline die, E1's partition abstract (trial)
     - zte
     - global route and repairs
     - +0.053
     - 0
     - +0.094 (global route estimate)
     - 52, then 2 after the repairs
     - not run
     - not measured
     - strip-outline.rst
   * - top on the outline die, read registers held beside their SRAMs (trial)
     - zte
     - global route, stopped on 79 guides over SRAM interiors
     - +0.104 (``zone_data`` 3.37 over its budget)
     - 0
     - +0.101 (global route estimate)
     - 199, then 322 after the repairs
     - not run
     - not measured
     - strip-outline.rst
   * - channel W7 at 46%, run again alone
     - zte_channel
     - detailed route, stalled after 16 rounds
     - +0.382 (global route)
     - not read
     - not read
     - 0 (global route, after the antenna repairs)
     - 728 router violations
     - 140,629
     - partition-outline.rst
   * - channel W10 at 46%: W7 with four fifths of met1 in reserve over the compare arrays
     - zte_channel
     - global route, stopped in the incremental route after the first repair (GRT-0232)
     - not read
     - not read
     - not read
     - 0 at the first route
     - not run
     - not measured
     - partition-outline.rst
   * - top on the outline die, W7's views from its clock tree stage (trial)
     - zte
     - detailed route, stopped after 10 rounds
     - +0.050 (global route estimate)
     - 0
     - +0.101 (global route estimate)
     - 49, then 1 after the repairs
     - 19,632 router violations
     - not measured
     - strip-outline.rst
   * - top on the outline die, W7's views, a buf_8 at each far SRAM output (trial)
     - zte
     - global route, stopped on guides over SRAM interiors
     - +0.212 (``zone_data`` 1.25 over its budget)
     - 0
     - +0.100 (global route estimate)
     - 28, then 13 after the repairs
     - not run
     - not measured
     - strip-outline.rst
   * - top on the outline die, zone 3's SRAM turned at the bank's east end, trial (a)
     - zte
     - global route
     - +0.127 (global route estimate)
     - 0
     - +0.100 (global route estimate)
     - 0 at the first route; one met5 cell reading 255 against 2 after the repairs
     - see the detailed route row
     - 79,295 (placed)
     - strip-turned.rst
   * - top on the outline die, zone 3's SRAM turned in the middle of the bank, trial (b)
     - zte
     - global route, stopped on guides over an SRAM interior
     - +0.054 (global route estimate, second run)
     - 0
     - +0.102 (global route estimate, second run)
     - 0 at the first route, 6 after the repairs
     - not run
     - 79,803 (placed)
     - strip-turned.rst
   * - top on the outline die, trial (a), detailed route, ECO and sign-off, before the antenna fix
     - zte
     - sign-off (antenna failed on one clock input; LVS and levels had no partition sign-off in the build)
     - +0.355
     - 0
     - +0.017
     - 0 at the first route
     - 0 router violations, DRC pass
     - 162,899
     - strip-turned.rst
   * - top on the outline die, trial (a)'s routed top, ECO with maximum budgets at a margin of 0.25 ns, trial (c)
     - zte
     - ECO's route, stopped in its 53rd iteration
     - not run
     - not run
     - not run
     - 0 at the first route
     - 2 router violations when stopped
     - not run
     - strip-turned.rst
   * - top on the outline die, trial (a)'s routed top, ECO with maximum budgets at a margin of 0.15 ns, trial (d)
     - zte
     - ECO's route, stopped unfinished in its 55th iteration
     - not run
     - not run
     - not run
     - 0 at the first route
     - 3 router violations when stopped
     - not run
     - strip-turned.rst
   * - top on the outline die, trial (a)'s routed top, ECO as trial (d) with its route capped at 44 passes and two
       more routes of the violating nets, trial (e)
     - zte
     - signed off but record (29 checks passed); flat timing covers every budget
     - +0.060
     - 0
     - +0.013
     - 0 at the first route
     - 4 router violations after 44 passes, 5 after each retry, 0 after the first antenna round; DRC and LVS pass
     - 162,935
     - strip-turned.rst
   * - top on the outline die, a third of met1 to met3 kept back at the north band's mouths, trial (f1)
     - zte
     - first global route, stopped in the stage's repairs
     - not run
     - not run
     - not run
     - 664 at the first route
     - not run
     - not run
     - strip-turned.rst
   * - top on the outline die, the diode rule's radius at 40 um, trial (f2)
     - zte
     - first route, stopped
     - not run
     - not run
     - not run
     - 0 at the first route (the same diodes as trial a)
     - not run
     - not run
     - strip-turned.rst
   * - top on the outline die, the diode rule counting its own new diodes, trial (f3)
     - zte
     - first route, stopped
     - not run
     - not run
     - not run
     - 0 at the first route; 2 antenna nets left at the global route
     - not run
     - not run
     - strip-turned.rst
   * - top on the outline die, a fifth of met1 to met3 kept back over the west bank gap's mouth, trial (f4)
     - zte
     - first global route, stopped
     - not run
     - not run
     - not run
     - 49 at the first route
     - not run
     - not run
     - strip-turned.rst
   * - release run at f3ab76e
     - zte_channel, zte
     - partition signed off (SIGNOFF PASS, routed DEF equal to release 1.4's); top stopped in its first route
     - +0.445 (partition)
     - 0
     - +0.073 (partition)
     - 0 at the top's first route
     - not run at the top
     - not run
     - strip-turned.rst
   * - channel, release 2.0 (clean build at c499105)
     - zte_channel
     - sign-off, PASS
     - +0.445
     - 0
     - +0.073
     - 0
     - 0
     - 156,277
     - strip-turned.rst
   * - top, release 2.0 (clean build at c499105)
     - zte
     - sign-off, PASS (outline met)
     - +0.060 (estimate, SRAM address pin)
     - 0
     - +0.013 ff (+0.038 tt, +0.189 ss)
     - 0 at the first route; the global route equals trial (a)'s
     - 0 router violations, DRC clean; 0 antenna nets
     - 162,935
     - strip-turned.rst
   * - release 2.0, SRAM sensitivity run (SRAMs at the kit's corner ratio, clock pin window)
     - zte
     - flat timing, FAIL
     - -0.048 (zone 3's ``addr0[8]``, ss, ratio 2.050)
     - not measured
     - +0.435 ff (SRAM paths)
     - not run
     - not run
     - not run
     - sram-sensitivity.rst
   * - top, trial (g): window from synthesis, SRAM pins' own cells, narrowed diode rule
     - zte
     - route stage (not adopted)
     - +0.165 (global route estimate)
     - 0
     - +0.100 ff (global route estimate)
     - 0
     - 62 router violations at the route stage's end; 84 inputs over the antenna limit
     - not measured
     - hand-off-margins.rst
   * - top, trials (m1) to (m3): a fifth of met1 to met3 held back over the north mouth
     - zte
     - global route, stopped
     - not measured
     - not measured
     - not measured
     - 196, 83 and 58 routing cells over after the first route
     - not run
     - not measured
     - hand-off-margins.rst
   * - top, trial (n1): margins stage on release 2.0's top, window in
     - zte
     - sign-off, 29 passed, ``record`` failed (figures changed)
     - +0.452 (``u_axi.zone_req`` to zone 3's ``addr0[2]``)
     - 0
     - +0.0004 ff (+0.060 tt, +0.345 ss)
     - not measured
     - 0 router violations, DRC clean; 0 antenna nets
     - 163,318
     - hand-off-margins.rst
   * - top, trial (n1), SRAM sensitivity run
     - zte
     - flat timing, pass
     - +0.344 (zone 3's ``addr0[2]``, ss, ratio 2.050)
     - 0
     - +0.468 ff (SRAM paths)
     - not run
     - not run
     - not run
     - hand-off-margins.rst
   * - channel, release run at bd2e1a3 (clean clone)
     - zte_channel
     - sign-off, SIGNOFF PASS (26 checks)
     - +0.445
     - 0
     - +0.073 ff
     - 0
     - 0
     - 1.5628e+05 (sign-off's cell area)
     - axi-reset.rst
   * - top, AXI reset mend at be211b3, 10 threads
     - zte
     - detailed route, stopped in its route stage
     - +0.055 (global route estimate)
     - 0
     - +0.102 ff (global route estimate)
     - 0
     - 310 router violations after 21 passes, stopped
     - not measured
     - axi-reset.rst
   * - top, AXI reset mend at be211b3, route stage again
     - zte
     - ECO stage, stopped (zone 6's upper gate 424 um from its tree)
     - -0.693 (as routed); -0.120 after the ECO's setup repair (estimate)
     - not measured
     - -0.123 ff (as routed)
     - 0
     - 238 router violations after 25 passes
     - not measured
     - axi-reset.rst
   * - top at 4e41be2, the gate's buffer, 10 threads
     - zte
     - ECO stage, stopped in its first antenna round's route
     - -0.526 (as routed); -0.027 after the ECO's setup repair (estimate)
     - not measured
     - +0.012 ff (as routed)
     - 0
     - route stage 56 after 25 passes; ECO route 3 after iteration 44, 5 after each retry; antenna round 4 from iteration 46 in two runs, stopped in its 53rd pass
     - not measured
     - axi-reset.rst
   * - mend trial on 4e41be2's ECO route database, 4 threads
     - zte
     - route mend (106 diodes out, 70 nets routed again), then one antenna round
     - not measured
     - not measured
     - not measured
     - not run
     - mend 0 after 30 passes; antenna round (11 inputs, 19 cells) 1 from its 33rd pass, stopped in its 43rd
     - not measured
     - axi-reset.rst
   * - top at 0cd86f9 (ECO route of 4e41be2 taken up), 10 threads
     - zte
     - ECO stage, antenna rounds capped at 30 passes
     - not measured
     - not measured
     - not measured
     - 0
     - 13, 16 and 19 after rounds of 14, 9 and 2 cells; 0 inputs over the antenna limit
     - not measured
     - axi-reset.rst
   * - route mend stage, recipe test on the mend trial's database, 4 threads
     - zte
     - route mend, two cycles
     - not measured
     - not measured
     - not measured
     - not run
     - cycle 1: antenna rounds left 4; cycle 2: 0 after 19 passes, 0 inputs over the antenna limit
     - not measured
     - axi-reset.rst
   * - top at 1b5ee3c, margins and route mend stages
     - zte
     - signed (route mend)
     - +0.390
     - 0
     - +0.028
     - none
     - 0 (mend's first cycle, 36 passes); sign-off fails electrical and port skew
     - not measured
     - axi-reset.rst
   * - top at 2094bd9, trim stage, one ECO
     - zte
     - signed (trim)
     - not read
     - 0
     - -0.105 at tt
     - none
     - 0; sign-off fails slack (hold) and clk port skew (0.539 ns)
     - not measured
     - axi-reset.rst
   * - top at b4f625b, trim stage, two ECOs
     - zte
     - signed (trim)
     - +0.392
     - 0
     - +0.028
     - none
     - 0; sign-off fails electrical (1.672 ns of slew at a clock leaf)
     - not measured
     - axi-reset.rst
   * - top at a3e080e, trim stage, leaf buffer moved
     - zte
     - trim, first ECO
     - -1.330 (estimate)
     - not read
     - -1.593 at ss (estimate)
     - none
     - stopped before sign-off
     - not measured
     - axi-reset.rst
   * - release 2.1, top at f49a6df, trim stage with a clock repeater
     - zte
     - signed (trim)
     - +0.361
     - 0
     - +0.024
     - none
     - 0; SIGNOFF PASS
     - 170,494 (sign-off's cell area)
     - axi-reset.rst
   * - benches at e277086, reset instants and held transfers
     - both
     - RTL bench and mutants
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - bench-reset-instants.rst
