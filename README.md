# Quornet-ZTE

Quornet-ZTE is the zone trigger engine of a four-channel oscilloscope acquisition ASIC, in sky130 (sky130_fd_sc_hd)
at 82.5 MHz. Every cycle it takes one 16-sample word from each of four channels, draws the interpolated waveform
as 17 segments per word, tests every segment against the zones drawn on a 512-column screen, and sends one 48-bit
trigger event per record. The top level `zte` holds seven zone SRAMs, the column logic, the zone combine and an
AXI4-Lite slave. The hardened partition `zte_channel` computes one channel's midpoints, extents and zone hits, and
is placed four times. The specification is doc/plan.rst, the ports and registers are in doc/interface.rst.

**Since release 1.4** the flow builds the top on the strip's outline, 4,372.76 by 1,253.92 um, with release 1.4's
partition kept as it is and zone 3's SRAM turned by a quarter in a column of its own at the bank's east end
(doc/plan.rst, section Length with zone 3's SRAM turned). A trial build of the flow at f3ab76e (runs/strip-turned.rst,
trial e: release 1.4's partition, the top rebuilt on the outline through its ECO stage) fits the outline goal and
passed every check of the top's sign-off but record, whose figures differ from release 1.4's recorded ones: setup
+0.060 ns at ss (at zone 3's SRAM address pin, an estimate), hold +0.013 ns at ff, port skew 0.285 ns, static drop
1.06% (zone 3's SRAM 1.01%), 0 router violations, DRC, LVS and antennas passing, 230.3 mW. Its flat timing met setup
and hold in both modes and covered every budget at every instance (doc/budgets.rst, section On the outline):
`zone_data` at `u_channel_0`, which missed at 7.622 ns against 7.5 on the first trial of the outline (trial a), is at
7.170 ns since the ECO stage sizes up the cells on the paths to partition inputs within 0.15 ns of their maximum
budget (flow/zte/max_budget_eco.tcl). Its targets passed but the partition's utilization, and its scan shift and
four-state runs passed. This is a trial build, not a release run: the release run of this flow (about five hours and
a half) has not been made, so release 2.0 is not marked, and every figure in the table below is still release 1.4's.
A release run at f3ab76e built the partition with SIGNOFF PASS, release 1.4's figures and its routed DEF, and was
stopped in the top's first route.

**Release 1.4.** The partition `zte_channel` is signed off (SIGNOFF PASS). The top `zte` is not signed off: it
ends SIGNOFF OPEN with 28 checks passed, and the one open check is the outline goal, which release 1.4's strip,
4,742.6 um long, misses. Setup, hold, port skew, slew, capacitance and antennas pass at every corner, routing, DRC
and LVS pass at both levels, and flat timing covers every partition budget. Under the release bars (`signoff run
--release`) the partition passes with 27 checks, and the top fails on the outline goal alone.

![Top level](doc/images/zte_layout.png)

The picture shows the routed top of trial (e) on the outline (`6_final.odb` of its ECO stage, cells only, drawn by
flow/zte/images.tcl at 7 um a pixel with ZTE_IMAGE_UM_PER_PIXEL=7): the four partitions at the ends, three columns of
two SRAMs and zone 3's SRAM standing turned at the bank's east end, and the top's logic spread at a density of 0.30
over the bands and the middle channel.

## Status

Every figure below comes from the release run of release 1.4, in a clean clone at 68b875e with an empty build
folder and HOME, with the partition's runs pinned at 8 threads and the top's at 6. `make channel` built the
partition from synthesis to its views. The partition's sign-off (`make signoff-zte_channel
SIGNOFF_FLAGS=--record`) then ran beside the top's build (`make top-eco`), and `make -o signoff-zte_channel signoff
SIGNOFF_FLAGS=--record` ran the top's sign-off, the simulations, flat timing and the targets. `make views` and
`signoff run --release` on both levels ran in the same clone; `make views` rebuilt no stage. `make signoff` ends
with the targets' exit status, since two targets miss (partition utilization). Both levels' routed databases
equal release 1.3's (identical DEF of the partition and of the top before its ECO stage), and every figure of
both sign-off reports equals release 1.3's. The recorded figures are in runs/signoff.csv. Since 68b875e the
flow and the project's checks have changed for the strip on its outline (above), and the table has not been
measured again by a release run.

The RTL is frozen at 659af7e (doc/plan.rst, section Design).

| target | specification | measured | result |
|---|---|---|---|
| throughput | 256 cycles for a 512-column screen at 8 samples per column | 256 cycles (bench `+test=workload`) | pass |
| latency, word to event | at most 10 cycles | 8 cycles | pass |
| core clock, partition | 12.121 ns, setup and hold at every corner | setup +0.445 ns at ss, hold +0.073 ns | pass |
| core clock, top | same | setup +0.308 ns at ss (an SRAM address pin, estimate), +3.894 ns at tt, +4.545 ns at ff; hold +0.279 ns at ss, +0.108 ns at tt, +0.054 ns at ff | pass |
| clocks, partition | port skew, clock slew | port skew 0.235 ns, clock slew 149.8 ps at tt against 150 (0.2 ps of margin, runs/partition-clock-slew.rst) | pass |
| clocks, top | same | port skew 0.316 ns at ss against 0.5; clock slew 95.0 ps | pass |
| flat timing, both levels | every mode at ss and ff | setup +0.308 ns at ss (estimate), hold +0.054 ns at ff | pass |
| partition port budgets | one set for four instances, revised once | revised once; every budget is covered at every instance, the closest `scan_in` at P1 at ff (0.012 ns against 0.0) and `smp_data` at P1 at ss (-0.174 ns against -0.2); every partition pin keeps positive slack (doc/budgets.rst) | pass |
| partition utilization | start at 50% | 50% does not route (best 602 cells of overflow, runs/partition-utilization.rst), nor 44 to 48% at the strip's outline (runs/strip-outline.rst, runs/partition-outline.rst); built at 38%, 44.3% of the core routed (`make targets`, against 38% +- 5) | open |
| outline | strip about four times as long as high, at most 5,490,000 um2 | release 1.4: 4,742.6 by 1,253.92 um, 5,946,841 um2; trial build of the flow since: 4,372.76 by 1,253.92 um, 5,483,091 um2, no release run yet | open |
| routing, DRC, LVS | no violation | 0 router violations, DRC and LVS pass at both levels | pass |
| antennas | no violation | partition 0, top 0 (22 nets in release 1.2) | pass |
| slew, capacitance, fanout | the kit's and the SDC's limits | pass at both levels | pass |
| static IR drop | 3% per rail (2% top, 1% partition) | top 1.07%, partition 0.032% | pass |
| power on the workload | not specified | top 230.3 mW with 10 mW per SRAM (estimate), partition 30.6 mW on its own bench | |
| coverage | 90% of lines and branches | top 100% and 98.4%, partition 100% and 100% | pass |
| mutants | 26 of 30, 14 of 20 in control | top 100%, control 85%; partition 100%, control 100% | pass |
| scan shift, four-state run | every chain; no unknown control output | 4 partition chains and 20 top chains shift; no unknown control output on the RTL and the final netlist | pass |

Closed in release 1.4: the top's timing views. They are now timed with both levels linked flat, each partition
instance as the partition's netlist with its SPEF of the corner, since with the partitions linked as their timing
views the model writer lost the partitions' own clock tree. The top's `clk` view gives a clock tree path of 3.282
to 5.977 ns at ss (release 1.3: 3.390 to 2.868), 1.848 to 3.316 ns at tt and 1.194 to 2.201 ns at ff. `make views`
now fails when a clock of any view has a minimum clock tree path above its maximum; the check fails on release
1.3's top view (`make views-cases`, in CI).

Open, in signoff/pending with its cause: the partition's utilization, and the `zone_data` budget at `u_channel_0`,
which trial (e) covers and no release run has covered yet. The outline goal was missed through release 1.4, because no
partition narrow enough for the outline routed: A to D at 50% (runs/partition-utilization.rst), E1 to E5 at the
strip's outline (runs/strip-outline.rst) and W1 to W10 at 322.92 um (runs/partition-outline.rst), nineteen attempts in
all. The length is now taken from the bank instead. Of two placements of zone 3's turned SRAM tried at the top's
global route, (a) at the bank's east end had no overflow at its first route, setup +0.127 ns and hold +0.100 ns, and
(b) in the middle of the bank ended its repairs with 6 routing cells over and guides over an SRAM interior. Trial (a)
was taken to GDS and through sign-off and flat timing: setup +0.355 ns at ss, hold +0.017 ns at ff, static drop 0.87%
(zone 3's SRAM 0.81%), DRC, LVS, routing, grid, macros and antennas pass once the antenna rounds give a clock input
more than one diode. The `zone_data` miss runs from zone 3's lower read registers beside the turned SRAM over about
3.4 mm and ten repeaters to P0, 5.98 ns of wire at 1.76 ns a mm against the plan's 0.75. The global route's estimate
of that path was about 1.3 ns short, so the fix is made in the ECO stage against the extracted parasitics (above). The
trial's power on the workload, 107.9 mW, is release 1.4's 230.3 mW less four times the partition's 30.6 mW: the
sign-off counts each partition copy with its own run's power (`signoff help levels`), and the trial's build held no
partition sign-off; trial (e), with release 1.4's partition sign-off in its build, read 230.3 mW. The review of the
change is in doc/design_review.rst (rows T1 to T5 and U1 to U7).

Not run: a release run of the flow since release 1.4 to its end (partition 55 minutes, the top to its first route
about 70, its ECO stage 148, sign-off, views and release bars about an hour, from trial e and the run at f3ab76e), its
views, its `--release` bars and the recorded figures.

Weaknesses: the top's routes on the outline stand at the edge of what the north band holds at the west bank gap's
mouth, where met1 to met3 are used to their full capacity at the global route among the zone words' repeaters and
their diodes. Every route of the strip leaves its last violations there; only a new route of the whole top, in trial
(a)'s ECO and in trial (e)'s first antenna round, has cleared them, and none of the changes tried at the spot did
(runs/strip-turned.rst, section North band hotspot). The ECO stage's route is capped at 44 passes with two retries,
which on trial (e) ended at 5 violations before the antenna round cleared them; a change anywhere before the ECO
stage's route gives it another course, which may not end clean. The ECO stage takes 148 minutes. Setup at ss fell from
+0.355 ns (trial a) to +0.060 ns, at zone 3's SRAM address pin (estimate), because the antenna fix gives that SRAM's
clock pin a diode where trial (a)'s ECO had put a buf_8, whose 0.28 ns of capture delay is gone. The partition's clock
slew passes by 0.2 ps at tt (149.8 against 150 ps). Two attempts at its cause, registers moved to nearer leaves at the
tree stage and a lower bound in the ECO, each broke another check (port skew 0.309 ns against 0.3, and a split zone 6
leaf at 241 ps) and were not kept (runs/partition-clock-slew.rst). In the flat top views some data arcs moved by up to
0.70 ns at ss from the views of release 1.3, the most at the partition chains' scan inputs. The moves come from the
clock ports' driving cell, the SDC's output load and the partition's own views, whose input arcs include the delay of
their SDC's driving cell, which the top's build and sign-off still link. The flat views carry no supply pins
(doc/integration.rst, section Views).

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the sign-off command's function checks on both
levels (lock, design, bench, coverage, mutants), the partition flow through placement, early sign-off on both
levels, the project's floorplan and scan checker on the placed databases and on damaged copies of them, and the
views check on release 1.3's top view, whose minimum clock tree path exceeds its maximum. Its
last line counts the steps that passed and failed. `.ci/run` installs what is missing and calls it with an empty
HOME.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the sign-off command on the partition and
then on the top, and then the project's own checks: the scan shift and four-state simulations, flat timing across
both levels, and the targets that the command does not measure. Its stages took about two hours and twenty minutes in all
in the release 1.3 run (the partition's flow 55 minutes, the rest 80), with other runs beside it; in the release
1.4 run, with the partition's sign-off beside the top's build, about two hours.
`make signoff SIGNOFF_FLAGS=--record` also writes the run's figures to runs/signoff.csv, as a release run does.

| target | result |
|---|---|
| `make kit` | run-time copies of the SRAM views under build/kit |
| `make channel-synth`, `channel-floorplan`, `channel-place`, `channel-cts`, `channel-route` | the partition by stage, to its GDS |
| `make channel-eco` | the ECO stage on the routed partition (flow/kit/eco.tcl), with its final report and GDS |
| `make channel-abstract` | the partition's LEF and its Liberty at three corners, one corner a session, from the partition after its ECO with its extracted parasitics read back |
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-grt`, `top-route` | the top by stage, to its GDS with all four partitions and seven SRAMs |
| `make top-eco` | the ECO stage on the routed top (flow/kit/eco.tcl with flow/zte/eco_edits.tcl: clock alignment, antenna edits, buffers at partition inputs under their minimum budget and cells sized up on the paths to partition inputs near their maximum budget; then the antenna rounds of flow/zte/antenna_round.tcl), with its final report, GDS and net names, which sign-off reads |
| `make views` | the hand-off views of both levels under build/views: GDS, LEF, netlist, SPEF and Liberty at ss, tt and ff (the top's timed with the partitions flat), and one SDC per mode; it fails when a view's minimum clock tree path exceeds its maximum (doc/integration.rst, section Views) |
| `make views-cases` | the views check on a bad view, which it must fail |
| `make channel-early`, `top-early` | early sign-off of each level |
| `make signoff-zte_channel`, `signoff-zte` | the sign-off command on one level, into build/signoff |
| `make scan`, `make xsim` | scan shift through every chain of both levels, and the four-state run (tests/README.rst) |
| `make flat` | flat timing of both levels at ss and ff in both modes, with the boundary table per port group |
| `make targets` | the targets that the sign-off command does not measure |

A stage is rebuilt when the content of its inputs or the thread count changes. `build/` is not part of the
repository.

Tools the project needs, as installed on the build machine: the `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts, OpenSTA, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout,
Python 3, and the sky130A kit with sky130_fd_sc_hd and sky130_sram_macros.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| tb/ | the self-checking testbench of the top, the partition's own bench, and their reference of the trigger |
| model/ | the reference model in Python and the generator of the bench's model vectors |
| tests/ | model tests, hand-worked cases, model vectors, the CI make file, the floorplan checker, the scan and four-state simulations, flat timing and targets |
| constraints/ | SDC by level and mode, and the partition's budget table |
| flow/ | flow settings and Tcl by level and stage, the run-time kit views, and `make signoff` |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, budgets and the design review |
| runs/ | the run table, the records of runs that decided something, and the recorded sign-off figures |
