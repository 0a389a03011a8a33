AXI reset at the slave
======================

A transfer shown at an idle ``axi_clk`` edge E and met by an AXI reset before
E + 1 was taken by the slave of release 2.0, although the master, reset by
``axi_rst_n``, had dropped its valid signals. The slave counted a transfer from
its ready registers alone (``accepted = write_ready || read_ready``), and the
reset reached it only through the two-stage synchronizer ``u_axi_sync_reset``,
so its handshake outputs were gated two edges late. A CONTROL write of 0x1
withdrawn at the reset set ENABLE from F1 to F3, four ``clk`` cycles in which a
start word opened a record that the host never armed, and a withdrawn zone
write was written. ``s_axi_bvalid`` and ``s_axi_rvalid`` stood high at F1 and
F2 while ``axi_rst_n`` was low.

Mend
----

The mend came in two steps.

- Step 1 (e3743f9): a transfer counts only with its valid signals high at the
  accepting edge, and a reset synchronizer of its own, ``u_axi_reset``, gives
  ``axi_arst_n``, which falls with ``axi_rst_n``, rises with ``axi_srst_n`` and
  gates the five handshake outputs. The count still took the internal ready
  registers, so that ``axi_arst_n`` stayed out of the data fan-in of the
  settings registers and ``zone_req``.
- Step 2 (be211b3): a master that resets on its own clock edge still shows
  valid at F1, and step 1 took its transfer there with no ready at the ports.
  The count now takes the ready signals as the ports show them. The
  specification's reset rule names this as its one exception, with its reason
  (*Quornet-ZTE specification*, section Reset scheme).

Both ``axi_rst_n`` crossings are listed by endpoint in the sign-off
configuration, the synchronizer scheme for ``u_axi_sync_reset`` and the reset
scheme for ``u_axi_reset``. ``signoff run --only crossings`` on the placed top of
be211b3 (a copy of the configuration pointing at ``3_place.odb``) passed with
six items.

Bench
-----

``+test=resets`` starts with the transfers met by a reset, each withdrawn as
``axi_rst_n`` falls or held until just after F1, and responses waiting with
``s_axi_bready`` or ``s_axi_rready`` low (tb/README.rst). The bus monitor holds
every ready and valid output low from the fall to R3.

.. list-table::
   :header-rows: 1

   * - RTL
     - runs that fail
     - first lines
   * - cd9ab9e (release 2.0)
     - resets seeds 1 to 3, sweep
     - ``axi outputs at F1 of an axi reset: awready 1 wready 1``, then ``bvalid 1``
       at F2, and ``zone read a190 = 22222222, expected 11111111``
   * - e3743f9 (step 1)
     - resets seeds 1 to 3
     - ``CONTROL write held to F1, ...: unexpected event``, four events from F1
       to F3, and the held zone write read back as 22222222
   * - be211b3 (step 2)
     - none: 12 of 12 runs pass, coverage 100% of lines and branches
     -

The sweep run fails on release 2.0 because its master keeps valid high until
F1. On step 1 the held ZONE_CFG, COLUMN and read cases pass, since ENABLE is 0
and F3 clears what they changed, so only the held CONTROL and zone writes tell
step 1 from step 2 (the benches of e277086 add cases that do, in
runs/bench-reset-instants.rst). The first mutants run on step 1 left a new survivor,
``u_axi_reset.reset_n`` stuck at 0 behind ``test_mode``, since no run raised
``test_mode``. A test-mode part of the resets run now catches it. Mutants on
be211b3 catch 30 of 30 and 17 of 20 in control. The bench has no delays, so a
reset that falls inside a flip-flop's setup window is not simulated.

Layout
------

The change reaches the top only. A release run of the committed flow was
started in a clean clone with an empty build folder and HOME. The partition
(at bd2e1a3, equal in its inputs to release 2.0's) took 80 minutes to its
views, and its sign-off (``make signoff-zte_channel SIGNOFF_FLAGS=--record``)
gave SIGNOFF PASS with 26 checks and release 1.4's figures (setup +0.445 ns,
hold +0.073 ns, 30.597 mW), leaving runs/signoff.csv unchanged.

The top's first run, at step 1's RTL and 10 threads, was stopped in its
route stage once step 2 changed the RTL. The top of be211b3 went from
synthesis to its global route in 10 minutes.

.. list-table::
   :header-rows: 1

   * - figure, end of the global route stage
     - release 2.0
     - be211b3
   * - overflow after the first route (routing cells)
     - 0
     - 0
   * - setup at ss, estimate (ns)
     - +0.127
     - +0.055
   * - hold at ff, estimate (ns)
     - +0.100
     - +0.102

Its detailed route began with 35,952 violations against release 2.0's 32,734
and fell more slowly (20,318, 18,635, 10,325, 8,230, 7,254, 6,784, 6,229,
5,918, 5,523, 3,620, 2,560, 2,033, 1,564, 1,364, 1,334, 1,049, 2,893, 846, 426
and 310 in the 21st pass), in passes of 3 to 10 minutes at a processor load of
about two threads of its ten. Release 2.0's route ended at 10 after 24 passes.
The run was stopped in its route stage after those 21 passes, 2 hours 18
minutes into its detailed route.

The same clone ran the route stage again from its global route, alone on the
machine, at 1798e5c (whose flow equals be211b3's). It repeated the counts pass
for pass and ended its 25 passes (iterations 0 to 24) at 238 violations in
2 hours 30 minutes. The
ECO stage then read the routed top against the extracted parasitics:

::

   eco: as routed
   eco:   ss setup -0.693 ns, hold -0.212 ns
   eco:   tt setup 3.467 ns, hold -0.392 ns
   eco:   ff setup 4.327 ns, hold -0.123 ns
   zone[6].u_zone_read.u_upper_gate.u_gate/GCLK    1.50    4.19   -2.69 (VIOLATED)
   zone[6].u_zone_read.u_upper_gate.u_gate/GCLK    0.10    0.28   -0.18 (VIOLATED)

Its setup repair left -0.120 ns at zone 6's ``web0`` at ss, and the run was
stopped in the ECO stage's route, since the cause lay in the tree stage.

Gate output
~~~~~~~~~~~

After placement, zone 6's upper clock gate stood at (2,462, 598) um, beside
20 of its 32 registers at the SRAM's upper edge (y 579 to 582 um). The placer
put the other 12 at the SRAM's lower edge (y 144 to 152 um), among the lower
word's registers, where zones 4 and 5, in the same row, have all 32 upper
registers at the upper edge. In the placed database, the scan chain there runs
through both words in turn (``lower_word[0]`` to ``upper_word[1]`` to
``lower_word[1]``, and likewise at ``upper_word[7]`` and ``upper_word[14]``).
The tree stage left
the gate at (2,691, 152) um and the first buffer of its tree at (2,691, 576)
um, 424 um apart, where every other gate of the top stands within 8 um of its
tree's first buffer. The gate's ``sdlclkp_1`` drove that wire alone: 1.513
ns of slew at ss at the tree stage's end, 3.43 ns at the global route (its
electrical report) and 4.19 ns routed. Its tree came out at 6.857 ns at ss,
2.0 to 2.6 ns after the bank's other trees, and the alignment of the tree
stage delayed all 25 others by 10 to 14 ``clkbuf_1`` cells to meet it (report
``zte_clock_branches.rpt``):

.. list-table::
   :header-rows: 1

   * - figure, tree stage at ss
     - be211b3's tree
     - with the gate's buffer (4e41be2)
   * - zone 6's upper tree before the alignment (ns)
     - 6.857
     - 5.777
   * - the bank's other trees before the alignment (ns)
     - 4.270 to 4.839
     - 4.270 to 4.840
   * - alignment target (ns)
     - 6.857
     - 5.777
   * - cells per tree
     - 10 to 14
     - 5 to 8
   * - worst clock pin slew, placement parasitics (ns)
     - 1.513 (the gate's output)
     - 0.780 (``clkbuf_leaf_5_clock_bank/A``)

The tree stage (flow/zte/clock.tcl) now gives a gate whose output net reaches
a load more than 50 um away a ``clkbuf_16`` beside it, before the alignment,
and stops on any clock pin over 1.0 ns of slew (``clock_slew_stop`` of
flow/zte/clock_procs.tcl). The stop was seen to fail on be211b3's tree: the
tree stage of 1798e5c with the stop added, run on the same placed database,
ended with ``clock pins over 1.0 ns of slew:
clkbuf_0_zone[6].u_zone_read.u_upper_gate.gated_clk/A 1.513 ns,
zone[6].u_zone_read.u_upper_gate.u_gate/GCLK 1.513 ns``. Zone 6's upper tree is
still about 1 ns later than the others before the alignment, since its
registers stand on both edges of the SRAM, 430 um apart, and its buffer and
its tree each cross that distance once; keeping the 12 registers at their pins
was not tried.

Causes at zone 6's upper word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two read probes, outside the flow, were run on the databases of the release
clone at 4e41be2, whose stages up to the tree stage equal be211b3's.

- **Registers.** runs/probes/read_word_repeaters.tcl on ``3_3_place_gp.odb``
  (global placement, which the chains follow) gives each upper read register's
  height and that of the repeaters (``place*``) that the placer's
  timing-driven repair put on its output net. Each register's D input is the
  SRAM's ``dout0`` pin at the upper edge (y 573 um), and its output goes to the
  four partitions' ``zone_data`` pins at y 156 um and the AXI read multiplexer
  at about y 600 um, through two such repeaters. In zone 6, the 12 registers
  at the lower edge are exactly the 12 whose repeaters both stand at the lower
  edge. Such a register's wire length is the same anywhere between the
  ``dout0`` pin and its repeaters, so the placer's density spreading alone sets
  its height. The repeaters allow the move and do not decide it: in zone 4, 11
  registers with both repeaters low stayed at the upper edge, and zones 0, 1,
  2 and 5 have no register with both repeaters low. The chains are stitched
  after global placement from the cells' positions (flow/zte/chains.tcl), so
  the chain through both words follows from the registers' places and did not
  draw them there.
- **Gate.** runs/probes/clock_gate_centres.tcl on ``3_place.odb`` and
  ``4_1_cts.odb`` shows that the tree builder moves every clock gate to the
  centre of the box around its output net's loads after placement: zone 0's
  upper gate from (1,043, 636) to (1,233, 645) um, for a centre of (1,239,
  651) um, and zone 2's lower gate from (2,895, 653) to (2,683, 1,085) um, for
  (2,687, 1,089) um. The move is ``clock_tree_synthesis``'s own: the
  stage's scripts (flow/zte/trunk.tcl, flow/zte/clock.tcl) place no gate,
  and the stage's log does not name the move. For zone 6's upper gate, whose loads stand at y 146 to 583 um, the
  centre (2,694, 364) um lies over the SRAM, and the gate came to the nearest
  free row, at the lower edge (2,690, 147) um, beside the lower gate.

A register lock at the upper read registers' ``dout0`` pins, as the turned
SRAM's read registers have (flow/zte/read_registers.tcl), would remove both
causes; it changes the placement and needs a new run of the top, and was not
tried.

Layout of 4e41be2
~~~~~~~~~~~~~~~~~

The same clone ran the top again from its tree stage at 4e41be2 (the stages
before it unchanged), at 10 threads, alone on the machine but for a
three-minute run of the tree stage in another folder.

.. list-table::
   :header-rows: 1

   * - figure
     - be211b3
     - 4e41be2
   * - global route: overflow after its repairs (routing cells)
     - 0
     - 0
   * - global route: setup at ss, hold at ff, estimates (ns)
     - +0.055, +0.102
     - +0.106, +0.101
   * - global route: slew, capacitance and fanout misses
     - the gate's output (3.43 ns, 0.23 pF)
     - none
   * - route stage: violations after iterations 0, 4, 9, 17 and 24
     - 35,952, 8,230, 5,523, 2,893, 238
     - 35,447, 7,547, 3,678, 2,218, 56
   * - route stage: time
     - 2 h 30 min
     - 1 h 53 min
   * - ECO stage, as routed: setup at ss (ns)
     - -0.693
     - -0.526 (zone 3's ``addr0[2]``)
   * - ECO stage, as routed: hold at ss, tt and ff (ns)
     - -0.212, -0.392, -0.123
     - +0.265, +0.049, +0.012
   * - ECO stage: setup at ss after its setup repair, estimate (ns)
     - -0.120 (zone 6's ``web0``)
     - -0.027 (zone 3's ``addr0[2]``)

At 4e41be2 the route stage's 56 violations lay at the north mouth of the west
bank gap (37, x 700 to 1,000 um, y 1,000 to 1,200 um) and at that of the gap
between zones 0 and 1 (19, x 1,500 to 1,700 um): 42 shorts and 14 spacing
violations on met1 (31) and met2 (25).

ECO stage of 4e41be2
~~~~~~~~~~~~~~~~~~~~

The same clone ran the ECO stage again from the start (``make top-margins``,
whose stamps held the stages before it), at 10 threads, alone on the machine
but for read probes of one thread. Its edits, from its log:

- clock split: one leaf (``clknet_leaf_8_clock_bank``, 0.375 ns at tt against
  0.150) split, 3 of its 5 loads to ``eco_clock_1``; the clock alignment did not
  act (worst hold as routed +0.022 ns within one clock, +0.110 ns between the
  clocks);
- antenna edits: 52 inputs over the limit (other 13, buffer 12, clock 1,
  partition 26) and 263 inputs under a minimum budget, 339 cells;
- maximum budget: 1 edge within 0.15 ns of its maximum (``smp_data`` at
  ``u_channel_2``, 5.856 ns against 6.0), 11 cells sized up or put in;
- setup repair: 10 cells sized up and 2 buffers, leaving -0.027 ns at zone 3's
  ``addr0[2]`` (estimate);
- repair of slew and capacitance and the hold step: nothing to do.

Its route (up to iteration 44, then up to two retries of 16 passes from the
nets left with a violation) read 9,529 violations after iteration 0, 1,042
after 10, 501 after 16, 1,769 after 17, 124 after 22, 70 after 31, 14 after
32, 5 after 39 and 3 after 44. The first retry (6 nets) ended at 5 after
iterations 0 to 13, and the second (7 nets) at 5 after iterations 0 to 11,
3 hours 6 minutes after the stage began. Release 2.0's ECO route left 4, 5
and 5. The stage's first antenna check then found 8 inputs over the limit (2
buffers, 6 partition pins), and its first antenna round put in 14 cells and
routed again: 2,963 after iteration 0, 382 after 16, 1,107 after 17, 135
after 19, 39 after 26, 13 after 28, 6 after 42 and 4 after 46 and 47, where
it was stopped 4 hours 58 minutes into the stage. The round's route has no
pass limit of its own (the router's default), and release 2.0's first
antenna round had routed clean.

The margins stage, sign-off, flat timing and the views have not been run on
the mended top, and the top is not signed off on its RTL. The ECO stage's
database after its route and retries (its ``6_1_fill.odb``, before the
antenna rounds, which write the database only at their end) is kept with the
build. The stage is one recipe in the flow, so ``make top-margins`` would
run it again from its start; from the kept database, the rest of the recipe
(the antenna rounds, the final report and GDS, and the net names) can be run
with its own commands.

That rest of the recipe was then run in the same clone from the kept
database, at 10 threads. The first antenna round repeated the stopped one
pass for pass (8 inputs, 14 cells; 2,963 after iteration 0, 249 after 18, 39
after 27, 4 after 46) and stood at 4 violations, all shorts on met1 and met2,
from its 46th pass to its 52nd. Its 53rd pass, a stubborn-tiles pass, had run
for over 35 minutes when the run was stopped, 2 hours 50 minutes after the
round began. The flow now stops each round's route after 30 passes and mends
what is left in a stage of its own (below).

Route mend
~~~~~~~~~~

Read probes and trials on the kept database of the ECO route (5 violations:
met1 shorts at (748.6, 1,108.2) and (758.7, 1,113.6) um, a met2 short at
(899.9, 1,080.3) um reported twice, and a met2 spacing violation to ``VSS`` at
(886.7, 1,098.7) um), each a script of its own at 4 threads, not kept in the
repository:

- The first two stand among the long nets' diodes: squares of 8 um around
  them hold 19 and 38 ``diode_2``, side by side in rows between 1,101 and
  1,116 um, and the shorted nets are long nets with diodes there
  (``net15061`` has six diodes along its run, ``net15183`` three).
- Every signal net whose global route guide meets a violation's box grown by
  2 um (177 nets, most of them long) unrouted and routed again: 6,454, 3,104,
  2,563, 2,221 and 2,128 violations after the first five passes; stopped.
- The 7 nets of the violations unrouted and routed again for up to 40 passes:
  304, 61, 13 and 13 after the first four passes; stopped in the fifth, a
  stubborn-tiles pass. The ECO's own retries of 16 passes had ended at 5.
- Every ``diode_2`` within 6 um of a violation (106) disconnected in turn and
  ``check_antennas -net`` run on its net with its present wires: all 106 nets
  stayed within the limit, so all 106 diodes were taken out, and their nets
  and the 7 nets of the violations, 70 in all, were unrouted and routed
  again: 3,273
  after iteration 0, 386 after 10, 30 after 20, 2 after 21, 1 after 27 and 0
  after iteration 29, in 33 minutes. ``check_antennas`` then found 11 inputs
  over the limit: the 8 that the ECO route had left, and 3 new ones
  (``wire13613/A``, ``zone_data[43]`` of P0 and ``zone_data[197]`` of P1), two
  of them on nets that had not been unrouted, which the router's own repair
  had moved.
- The committed script (flow/zte/route_mend.tcl) repeated that trial pass for
  pass, and the top's antenna round on its result (11 inputs, 19 cells, its
  route without a pass limit) read 4,311 violations after iteration 0, 464
  after 10, 24 after 20, 7 after 22, 3 after 27 and 1 from the 33rd pass to
  the 42nd, where it was stopped.

The flow takes this as its route mend stage (flow/zte/mend.mk, make
top-mend) after the margins stage: the diodes within 6 um of each router
violation that the margins stage leaves are taken out where their nets need
them not, those nets and the violations' nets are routed again for at most 40
passes, and the antenna rounds follow. What they leave is mended again in a
further cycle, up to three; a recipe test with stand-in commands ran the
cycles and stopped after the third when inputs were left. The stage stops on
any router violation or input over the antenna limit that is left
(flow/zte/mend_check.sh, which ``make mend-cases`` runs on bad reports and
logs). Sign-off, the views and flat timing read it. A top that the margins
stage leaves clean passes through it unchanged but for its report, GDS and
net names.

The antenna rounds of every stage now stop their route after 30 passes
(flow/zte/stage.mk), so that violations left at the mouth go on to the next
stage instead of holding the route in passes of half an hour. The ECO stage
is split in two: the ECO route stage (flow/zte/eco_route.mk, the recipe that
made the kept database, unchanged) and the ECO stage's antenna rounds and
final files (flow/zte/eco.mk). Each stage's stamp reads its own make file.

Flow at 0cd86f9
~~~~~~~~~~~~~~~

The release clone took the ECO route stage from the kept database of
4e41be2's run, which the same recipe had made (``6_1_fill.odb``, sha256
97b26a21; its log byte-equal), marked that stage done by hand, and ran
``make top-mend`` from the ECO stage's antenna rounds at 10 threads, with the
rounds' routes stopped after 30 passes:

- round 1: 8 inputs over the limit, 14 cells; its route repeated the
  uncapped one pass for pass and stopped at 13 violations after 30 passes;
- round 2: 5 inputs, 9 cells; 403 violations after iteration 0, 16 at its
  end;
- round 3: 1 input (a partition pin), 2 cells; 128 after iteration 0, 19 at
  its end; then no input over the limit.

The ECO stage thus ended 2 hours 11 minutes after it began, with 19 router
violations, 17 shorts and 2 spacing violations on met1, met2 and one on met4,
all at the north mouth of the west bank gap (x 740 to 907 um, y 1,077 to
1,108 um), 11 of them at zone 0's SRAM corner (905, 1,077 um). The margins
stage then began; it, the route mend stage and sign-off had not ended when the
run was stopped for the landing.

A recipe test of the route mend stage (flow/zte/mend.mk as committed, at 4
threads, run from a make file of its own) took the mend trial's database
(0 router violations, 11 inputs over the antenna limit) in place of a
margins stage's:

- cycle 1: no violation to mend; the antenna rounds (11 inputs and 19 cells,
  then 5 inputs and 7 cells) left 0 inputs over the limit and 4 router
  violations, on which the stage's check failed;
- cycle 2: 12 diodes within 6 um of those 4 taken out, 12 nets routed again:
  632 after iteration 0, 16 after 13, 3 after 16 and 0 after iteration 18;
  no input over the limit, so no antenna round ran, and the check passed;
- the stage's final report, GDS and net names followed, 1 hour 45 minutes
  after the stage began.

That test's database is not the top's after its margins stage, and it was
not signed off.

Sign-off after the route mend
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release clone went on at 0cd86f9 and then 1b5ee3c (10 threads):

- margins stage: the SRAM clock lag put 3 ``clkbuf_2`` at zone 3's ``clk0``
  (lag -2.111 to -1.513 ns at ss), the crossing hold 1 delay cell
  (``u_delay_line.settings[1].stage_source[3]``, +0.011 ns); its route left
  3 violations after 44 passes and 7 and 11 after its retries, and its antenna
  round (2 inputs, 2 cells) stood at 4 after its 30 passes;
- route mend stage: 4 diodes within 6 um of those 4 taken out, 9 nets routed
  again, 0 violations from the 36th pass, no input over the antenna limit, so
  its first cycle ended the stage (1 hour in each of two runs, since the pull
  to 1b5ee3c changed the stage's make file).

Sign-off of that top (``make -o signoff-zte_channel signoff
SIGNOFF_FLAGS=--record``) passed routing, DRC, LVS, antennas and slack (setup
+0.390 ns at ss, hold +0.028 ns at ff) and failed two checks:

- electrical: 4 pins at 2.763 ns of slew at ss (limit 1.5) and 151 fF on
  ``load_slew17705`` (limit 81): the setup repair of the ECO stage had split
  the diodes of ``lower_column[3]`` off behind a ``clkbuf_1`` named ``split``,
  and the margins stage's repair had put a second ``clkbuf_1`` behind that on
  a net of three diodes; a third such buffer (``split17678``) drove five
  diodes of ``u_axi.zone_ack``;
- clocks: port skew at ss, ``axi_clk`` 0.880 ns against 0.727 (11 of 132 port
  registers over) and ``clk`` 0.836 ns against 0.5 (``u_delay_line.last[3]``).
  Probes of the signed database at ss found the late registers behind four
  leaf clusters whose leaf nets had over 1 ns of slew at the clusters' inputs:
  ``clknet_4_15__leaf_axi_clock_tap`` from (893, 530) um in the west bank gap
  to clusters 33 to 35 at about (1,300 to 1,420, 1,100 to 1,145) in the north
  band, 1.18 ns, and ``clknet_2_1__leaf_clock_bank_regs`` from (1,675, 1,079)
  down the middle channel and along the middle row to x 3,080, 1.07 ns, at
  cluster 17 among others. The clock slew check, taken at registers, passed
  at 87 ps.

Trim stage
~~~~~~~~~~

The trim stage (flow/zte/trim.mk) takes the route mend stage's top. Each run
below started from that same database, in the release clone at 10 threads:

.. list-table::
   :header-rows: 1

   * - commit
     - edits
     - stage
     - sign-off
   * - 2094bd9
     - dead branches (3 buffers, 11 diodes); clusters 33, 34 and 35 fed from
       clusters 40, 41 and 32 beside them, the empty leaf buffer removed;
       cluster 17 fed from the sibling leaf ``clknet_2_0__leaf_clock_bank_regs``
       where it stood; one ECO with the hold step
     - 8 nets routed again, 0 violations after the 4th pass; 5 minutes
     - electrical and ``axi_clk`` port skew pass; ``clk`` port skew 0.539 ns
       (``u_column.word_start``), since the sibling leaf's slew rose from
       0.49 to 0.80 ns; hold -0.105 ns at tt into
       ``u_core_sync_reset.second_stage/SCD``, which the hold step, timing the
       moved pins with no wire, did not see
   * - b4f625b
     - as above, with cluster 17 placed beside cluster 7; hold mended in a
       second ECO on parasitics extracted after the first
     - 2 hold cells; 6 minutes
     - every check but electrical: the slow leaf, routed again, came to
       1.672 ns of slew at ss at its three clusters (limit 1.5)
   * - a3e080e
     - as above, with that leaf's buffer moved beside its westernmost cluster
     - after the first ECO -1.330 ns of setup and -1.593 ns of hold at ss: the
       run down the channel, now on the net above, gave 1.9 ns of slew and
       0.97 ns of wire delay at the other leaf buffer; stopped
     - not run
   * - f49a6df
     - as b4f625b, with a ``clkbuf_16`` beside that westernmost cluster taking
       the two eastern clusters
     - first ECO: 10 nets, then 1 antenna cell; second ECO: 4 hold cells
       (worst -0.057 ns at tt); no router violation, no input over the antenna
       limit; 5 minutes
     - SIGNOFF PASS, 29 checks

Release 2.1
~~~~~~~~~~~

In the release clone at f49a6df (runs/index.rst, row release 2.1): the trim
stage took 5 minutes; ``make -o signoff-zte_channel signoff
SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS for the top with 29 checks (setup
+0.361 ns at ss at zone 3's ``addr0[8]``, hold +0.024 ns at ff between the
clocks, port skew at ss 0.426 ns for ``clk`` and 0.392 ns for ``axi_clk``,
clock slew 93.8 ps, 0 antenna nets, DRC and LVS passing), then the scan shift
of 4 partition and 20 top chains and the four-state runs passed, flat timing
met every mode and corner with every partition budget covered, the SRAM
sensitivity run's worst path stood at +0.253 ns, and the targets missed only
the partition's utilization (18 minutes in all). ``make views`` passed its
check (3 minutes). The partition's sign-off, run again, gave SIGNOFF PASS
with 26 checks and release 1.4's figures (3 minutes), and ``signoff run
--release`` passed on both levels, the partition with 27 checks and the top
with 30 (11 minutes, side by side).
