# Quornet-ZTE

Quornet-ZTE is the zone trigger engine of a four-channel oscilloscope acquisition ASIC, in sky130 (sky130_fd_sc_hd)
at 82.5 MHz. Every cycle it takes one 16-sample word from each of four channels, draws the interpolated waveform
as 17 segments per word, tests every segment against the zones drawn on a 512-column screen, and sends one 48-bit
trigger event per record. The top level `zte` holds seven zone SRAMs, the column logic, the zone combine and an
AXI4-Lite slave. The hardened partition `zte_channel` computes one channel's midpoints, extents and zone hits, and
is placed four times. The specification is doc/plan.rst, the ports and registers are in doc/interface.rst.

**Release 2.0.** Both levels are signed off (SIGNOFF PASS), the top on the strip's outline, 4,372.76 by 1,253.92
um (5,483,091 um2). The partition `zte_channel` is release 1.4's, unchanged, and zone 3's SRAM stands turned by a
quarter in a column of its own at the bank's east end (doc/plan.rst, section Length with zone 3's SRAM turned).
Under the release bars (`signoff run --release`) both levels pass, the partition with 28 checks and the top with 31.
Setup, hold, port skew, slew, capacitance and antennas pass at every corner, routing, DRC and LVS pass at both
levels, and flat timing covers every partition budget at every instance. One target that the sign-off command does
not measure stays open: the partition's utilization.

**Since release 2.0: hand-off margins, release 2.1 open.** Both modes' constraints now hold a clock pin window:
the block accepts an `axi_clk` pin edge within 0.10 ns of its `clk` edge (constraints/zte_window.sdc). `make flat`
adds an SRAM sensitivity run that times the SRAMs with the kit's corner ratio (2.050 at ss, 0.607 at ff) in place
of sign-off's 10% derate. The hand-off views carry `VDD` and `VSS` pins. The top's flow gains a margins stage after
its ECO stage (`make top-margins`), which puts `clkbuf_2` cells at SRAM clock pins whose setup is short against the
ratio and delay cells at the endpoints of paths between the clocks that the window breaks; the stages before it
build without the window, so that they give release 2.0's routed top. On release 2.0's own build, that stage's
trial (n1) signed off with the window in 29 checks (all but `record`, whose setup figure changed) and passed the
sensitivity run; its figures are below (runs/hand-off-margins.rst). No release run of the committed flow has been
made, so release 2.1 is not marked and the status table still gives release 2.0's figures.

**Since release 2.0: AXI reset at the slave, not yet laid out.** The AXI slave takes a transfer only at an edge at
which its valid signals and the ready signals at the ports are high, and from the fall of `axi_rst_n` to R3 it
shows no ready or response: a reset synchronizer of its own (`u_axi_reset`) gates the handshake as `axi_rst_n`
falls. Release 2.0's slave took a request that the master withdrew at the reset and answered while `axi_rst_n` was
low (runs/axi-reset.rst). The top's RTL changed at be211b3 and the partition's is unchanged. The bench's resets run
now meets single transfers with an AXI reset, which fail on release 2.0's RTL and pass on be211b3's, and `make ci`
passes at 8861195 (bench, coverage 100% of lines and branches, mutants 30 of 30 and 17 of 20 in control). The
layout and sign-off figures below are release 2.0's, whose top does not hold the change.

In the release run at be211b3 the partition, whose RTL is unchanged, signed off again with release 1.4's figures.
The top's route stage ended at 238 router violations after 25 passes, and its ECO stage read -0.693 ns of setup at
ss and 4.19 ns of slew at zone 6's upper clock gate, which the tree builder had left 424 um from its tree: the tree
came out about 2 ns late, and the tree stage's alignment delayed every other tree of the bank by 10 to 14 cells to
meet it. The tree stage now gives such a gate a `clkbuf_16` beside it and stops on any clock pin over 1.0 ns of slew
(4e41be2; runs/axi-reset.rst, section Gate output). In the same clone, the top of 4e41be2 reached its global route
with no overflow, +0.106 ns of setup at ss and +0.101 ns of hold at ff (estimates), and its route stage ended at 56
violations after 25 passes in 1 hour 53 minutes. Its ECO stage read -0.526 ns of setup at ss as routed, at zone 3's
`addr0[2]`, and hold of +0.265, +0.049 and +0.012 ns at ss, tt and ff, with no slew miss; its setup repair brought
the estimate to -0.027 ns. Every edit of the ECO stage acted but the clock alignment, which found hold within its
bounds: the clock split, the antenna edits with the buffers at partition inputs under their minimum budget, the
sizing on paths near a maximum budget, and the setup repair (runs/axi-reset.rst, section ECO stage of 4e41be2). Its
route left 3 violations after iteration 44 and 5 after each of its two retries (release 2.0's: 4, 5 and 5), 3 hours
6 minutes into the stage. Its first antenna round (8 inputs over the limit, 14 cells), run twice from that route's
database, stood at 4 violations from the 46th pass of its own route, which had no pass limit, and its 53rd pass
had run for over 35 minutes when it was stopped.

The flow therefore gained a route mend stage after the margins stage (`make top-mend`, 0cd86f9 and 75eb809), which
sign-off, the views and flat timing now read. Around each router violation that the margins stage leaves, it takes
out the diodes that `check_antennas` finds the nets do not need, routes those nets and the violations' nets again,
and runs the antenna rounds; it repeats this up to three times and stops on anything left. On the saved database
of 4e41be2's ECO route, the mend took out all 106 diodes within 6 um of the 5 violations and routed 70 nets clean
in 30 passes, and left 3 more inputs over the antenna limit. The antenna round after it then stood at 1 violation
from its 33rd pass (runs/axi-reset.rst, section Route mend). The ECO stage is split at its route (`make
top-eco-route`, the same recipe), so that a stop after that route no longer redoes its three hours, and every
antenna round's route now stops after 30 passes, leaving what is left to the next stage.

At 0cd86f9 the release clone took up the ECO route stage from the saved database of 4e41be2's run, made by the same
recipe (sha256 97b26a21), and went on from the ECO stage's antenna rounds, whose three rounds (14, 9 and 2 cells)
ended with no input over the limit and 19 router violations at the west gap's north mouth, 2 hours 11 minutes into
the stage. A recipe test of the route mend stage on the mend trial's database ran two cycles: the first's antenna
rounds left 4 violations, and the second's mend (12 diodes, 12 nets) routed clean in 19 passes and left no input
over the limit, so the stage's check passed (runs/axi-reset.rst, section Flow at 0cd86f9). The margins stage had
begun and not ended when the run was stopped. The margins stage, the route mend stage, sign-off, flat timing and the
views have not been run on the current RTL, and the top is not signed off on it. The
margins stage's edits have not run on it. Every ECO and margins script of release 2.0's flow still runs in the
flow, and none has been set aside.

![Top level](doc/images/zte_layout.png)

The picture shows the routed top of the release 2.0 run (`6_final.odb` of its ECO stage, cells only, drawn by
flow/zte/images.tcl at 7 um a pixel with ZTE_IMAGE_UM_PER_PIXEL=7): the four partitions at the ends, three columns
of two SRAMs and zone 3's SRAM standing turned at the bank's east end, and the top's logic spread at a density of
0.30 over the bands and the middle channel.

## Status

Every figure of the first table below comes from the release run of release 2.0, in a clean clone at c499105 with an empty build
folder and HOME, with the partition's runs pinned at 8 threads and the top's at 6. `make channel` built the
partition from synthesis to its views. The partition's sign-off (`make signoff-zte_channel
SIGNOFF_FLAGS=--record`) then ran beside the top's build (`make top-eco`), and `make -o signoff-zte_channel signoff
SIGNOFF_FLAGS=--record` ran the top's sign-off, the simulations, flat timing and the targets. `make views` and
`signoff run --release` on both levels ran in the same clone. `make signoff` ends with the targets' exit status,
since two targets miss (partition utilization). The partition's routed DEF equals release 1.4's, and every figure
of its sign-off report equals release 1.4's. The recorded figures are in runs/signoff.csv. The top of the release
run repeats the trials of runs/strip-turned.rst exactly: its routed top before the ECO stage has a DEF equal to trial
(a)'s, and after the ECO stage one equal to trial (e)'s, a trial build of the same flow.

The partition's RTL is frozen at 659af7e, and the top's changed at be211b3 (doc/plan.rst, section Design).

| target | specification | measured | result |
|---|---|---|---|
| throughput | 256 cycles for a 512-column screen at 8 samples per column | 256 cycles (bench `+test=workload`) | pass |
| latency, word to event | at most 10 cycles | 8 cycles | pass |
| core clock, partition | 12.121 ns, setup and hold at every corner | setup +0.445 ns at ss, hold +0.073 ns | pass |
| core clock, top | same | setup +0.060 ns at ss (an SRAM address pin, estimate), +3.581 ns at tt, +4.413 ns at ff; hold +0.189 ns at ss, +0.038 ns at tt, +0.013 ns at ff | pass |
| clocks, partition | port skew, clock slew | port skew 0.235 ns, clock slew 149.8 ps at tt against 150 (0.2 ps of margin, runs/partition-clock-slew.rst) | pass |
| clocks, top | same | port skew 0.285 ns at ss against 0.5; clock slew 82.8 ps | pass |
| flat timing, both levels | every mode at ss and ff | setup +0.060 ns at ss (estimate), hold +0.013 ns at ff | pass |
| partition port budgets | one set for four instances, revised once | revised once; every budget is covered at every instance, the closest `smp_data` at P1 at ss (5.824 ns against 6.0), `zone_data` at P0 at ss (7.170 ns against 7.5) and `scan_in` at P3 at ff (0.060 ns against 0.0); every partition pin keeps positive slack, at least +1.960 ns of setup and +0.111 ns of hold (doc/budgets.rst, section On the outline) | pass |
| partition utilization | start at 50% | 50% does not route (best 602 cells of overflow, runs/partition-utilization.rst), nor 44 to 48% at the strip's outline (runs/strip-outline.rst, runs/partition-outline.rst); built at 38%, 44.3% of the core routed (`make targets`, against 38% +- 5) | open |
| outline | strip about four times as long as high, at most 5,490,000 um2 | 4,372.76 by 1,253.92 um, 5,483,091 um2, 3.49 to 1 | pass |
| routing, DRC, LVS | no violation | 0 router violations, DRC and LVS pass at both levels | pass |
| antennas | no violation | partition 0, top 0 | pass |
| slew, capacitance, fanout | the kit's and the SDC's limits | pass at both levels | pass |
| static IR drop | 3% per rail (2% top, 1% partition) | top 1.06% (zone 3's SRAM 1.01%), partition 0.032% | pass |
| power on the workload | not specified | top 230.3 mW with 10 mW per SRAM (estimate), partition 30.6 mW on its own bench | |
| coverage | 90% of lines and branches | top 100% and 98.4%, partition 100% and 100% | pass |
| mutants | 26 of 30, 14 of 20 in control | top 100%, control 85%; partition 100%, control 100% | pass |
| scan shift, four-state run | every chain; no unknown control output | 4 partition chains and 20 top chains shift; no unknown control output on the RTL and the final netlist | pass |

Closed in release 2.0: the outline goal, missed through release 1.4 because no partition narrow enough for the
outline routed (A to D at 50% in runs/partition-utilization.rst, E1 to E5 in runs/strip-outline.rst and W1 to W10 in
runs/partition-outline.rst, nineteen attempts in all). The length is taken from the bank instead. Of two placements
of zone 3's turned SRAM tried at the top's global route, (a) at the bank's east end had no overflow at its first
route, and (b) in the middle of the bank ended its repairs with 6 routing cells over and guides over an SRAM
interior (runs/strip-turned.rst). On (a), flat timing missed `zone_data` at `u_channel_0` at 7.622 ns against 7.5,
from zone 3's lower read registers beside the turned SRAM over about 3.4 mm and ten repeaters. The global route's
estimate of that path was about 1.3 ns short, so the fix is made in the ECO stage against the extracted parasitics,
which sizes up the cells on the paths to partition inputs within 0.15 ns of their maximum budget
(flow/zte/max_budget_eco.tcl), and the release run measures 7.170 ns. The ECO stage's route stops after 44 passes
and routes again, up to twice for 16 passes, from the nets that it left with a violation (flow/kit/eco.tcl). In the
release run that route left 4 violations after 44 passes and 5 after each retry, pass for pass as in trial (e),
whose last violations lay at the north band hotspot (below), and the first of three antenna rounds routed clean. The
review of the change is in doc/design_review.rst (rows T1 to T5 and U1 to U7).

Hand-off margins since release 2.0, from trial (n1) of the margins stage on a copy of release 2.0's build
(runs/hand-off-margins.rst), with the constraints and the flat timing of dd59636. `make top-margins` at dd59636,
run on another copy of that build with the stages before it left standing, gave a `6_final.def` and netlist
byte-equal to (n1)'s:

| target | aim | trial (n1) | result |
|---|---|---|---|
| clock pin window | `axi_clk` within 0.10 ns of `clk`, held by sign-off in both modes | sign-off with the window: setup +0.452 ns at ss, +3.586 at tt, +4.415 at ff; hold +0.345, +0.060 and +0.0004 ns (release 2.0 without the window: +0.013 ns at ff, -0.087 ns with it) | pass, thin at ff |
| crossing hold | delay cells at the endpoints, sized for the window and 0.02 ns at ff | 28 cells at 23 endpoints; 0.02 ns at the stage's estimate, +0.0004 ns in sign-off (`u_axi.cfg_source[9]` to `u_delay_line.settings[1].stage_source[9]`) | open |
| SRAM sensitivity run | every SRAM path positive at ss and ff, both modes, with the window | worst +0.344 ns (zone 3's `addr0[2]` at ss); release 2.0: -0.048 ns at zone 3's `addr0[8]` | pass |
| SRAM clock lag | a routed lag per pin, trimmed at the pin | one `clkbuf_2` at zone 3's `clk0`: -1.707 to -1.415 ns at ss against the top's `clk` registers; every other pin as the tree left it | pass |
| views with supply pins | `VDD`, `VSS` and `pg_pin` in both levels' views | `make views` and its check on release 2.0's databases, and on the top after `make top-margins` at dd59636 (21,846 cells with their supply pins; the top's `clk` view 3.669 to 6.245 ns at ss, against 3.703 to 6.137 in release 2.0) | pass |
| narrowed diode rule | diodes only on repeater inputs, partition pins and where repair finds them | trial (g): 84 inputs over the limit after detailed routing against 52 in release 2.0, logic inputs 41 against 9; the rule stays | open |
| margins kept | release 2.0's figures that the margins do not aim at | `zone_data` at P0 7.214 ns against 7.5 (release 2.0: 7.170; the stage's antenna rounds put buffers at `zone_data[98]` of P0 and P1, and which pin now sets the figure was not traced); port skew 0.280 ns, clock slew 82.7 ps, drop 1.06%, 230.3 mW, flat timing covering every budget (`make flat` on the repeat at dd59636, equal to (n1)'s) | pass |
| route convergence | no router violation at the route stage's end, the ECO's route without a retry, the mouth's global route passing with a fifth held back | release 2.0: 10 at the route's end and retries in the ECO; trial (g): 62, all at the west gap's north mouth; mouth trials (m1) to (m3): 196, 83 and 58 routing cells over; the margins stage's own route ended clean in 17 passes | open |

Open, in signoff/pending with its cause: the partition's utilization, the SRAM sensitivity run and the route's
convergence.

Weaknesses: the top's routes on the outline stand at the edge of what the north band holds at the west bank gap's
mouth, where met1 to met3 are used to their full capacity at the global route among the zone words' repeaters and
their diodes. Every route of the strip leaves its last violations there, and only a new route of the whole top has
cleared them (trial (a)'s ECO, and the first antenna round of trial (e) and of the release run). None of the changes
tried at the spot did (runs/strip-turned.rst, section North band hotspot). A change anywhere before the ECO stage's
route gives it another course, which may not end clean. The ECO stage took 178 minutes in the release run. Setup at
ss fell from +0.355 ns (trial a) to +0.060 ns, at zone 3's SRAM address pin (estimate), because the antenna fix
gives that SRAM's clock pin a diode where trial (a)'s ECO had put a buf_8, whose 0.28 ns of capture delay is gone.
The block's worst hold, +0.013 ns at ff, is a path from `axi_clk` to `clk` (`u_axi.cfg_mode[4]` to
`u_delay_line.settings[1].stage_mode[4]`), because routing brought the AXI tree 0.61 ns forward at ss, more than the
0.40 ns lag that the tree stage builds in. An `axi_clk` pin edge that arrives more than 13 ps early against its
`clk` edge breaks it (doc/integration.rst, section Phase of `axi_clk`; the release 1.2 run measured 0.10 ns). The
partition's clock slew passes by 0.2 ps at tt (149.8 against 150 ps). Two attempts at its cause, registers moved to
nearer leaves at the tree stage and a lower bound in the ECO, each broke another check (port skew 0.309 ns against
0.3, and a split zone 6 leaf at 241 ps) and were not kept (runs/partition-clock-slew.rst). In the flat top views
some data arcs moved by up to 0.70 ns at ss from the views of release 1.3, the most at the partition chains' scan
inputs. The moves come from the clock ports' driving cell, the SDC's output load and the partition's own views,
whose input arcs include the delay of their SDC's driving cell, which the top's build and sign-off still link. The
hand-off netlists carry the `VDD` and `VSS` ports and every cell's supply pins, and the timing views their `pg_pin`
groups at each corner's voltage (doc/integration.rst, section Views).

Weaknesses of the hand-off margins, from trial (n1) and the reviews of doc/design_review.rst (rows W1 to W7 and X1
to X7): the worst hold between the clocks at ff is +0.0004 ns in sign-off, where the margins stage's estimate had
0.02 ns; a margin of 0.05 ns gave 40 cells whose 70 nets stopped the stage's global route on congestion at the
north mouth (GRT-0232). The stage sizes its cells before its route and does not stop on what its route leaves; its
antenna rounds would still mend an SRAM input with buffers after the lag was sized; it mends hold only, so a
crossing with less than 0.10 ns of setup after a route would fail sign-off; and it reads mode `func` only. The flow
leaves the window out of its stages up to the ECO's through an environment variable, which set in a shell would
drop the window from sign-off too. The SRAM clock pins that hang on long leaves see up to 0.74 ns of slew at ss in
the stage's extraction, which sign-off's clock slew figure, taken at registers, leaves out. The committed stage has
been run on release 2.0's build only, not from a clean checkout.

Weaknesses of the AXI reset mend: the slave's acceptance takes `axi_arst_n`, so the settings registers and
`zone_req` see the fall of `axi_rst_n` in their data fan-in, which the specification allows as one exception to its
reset rule (doc/plan.rst, section Reset scheme); a fall inside an edge's setup window is not simulated, since the
bench has no delays, and leaves that edge's transfer open. In the bench, the reset falls at two instants of the
cycle only. A ZONE_CFG or COLUMN write, or a read, held to F1 leaves nothing at the ports or in the registers after
F3 with ENABLE at 0, so those cases could not tell the first step of the mend (e3743f9, internal ready) from the
second; the held CONTROL and zone writes did. In the layout of 4e41be2, 12 of zone 6's 32 upper read registers stand
at the SRAM's lower edge, 430 um from the other 20, where zones 4 and 5 have all 32 at the upper edge. Read probes
on the placed databases (runs/axi-reset.rst, section Causes at zone 6's upper word) show that these are the 12
whose two output repeaters from the placer's timing-driven repair both stand at the lower edge, so that their wire
length is the same anywhere between the SRAM's `dout0` pin and the repeaters, and that the tree builder moves every
clock gate to the centre of its loads, which for that gate lies over the SRAM; the gate came to the lower edge.
Locking the registers at their pins would remove both causes and needs a new run of the top. With the gate's
buffer, that tree is
still about 1 ns later than the bank's other trees before the alignment, which therefore delays them by 5 to 8
cells (target 5.777 ns at ss, against 6.857 ns without the buffer). The route mend stage has been run only on
the mend trial's database, in a recipe test of its own make file, not in the flow after a margins stage; its third
cycle has run only in a recipe test with stand-in commands. The diodes that it takes out are
judged on the nets' wires before its route, so its route can put inputs over the limit again, which its antenna
rounds then mend with buffers that move cells in the full mouth. A run stopped inside the margins stage or the route
mend stage still starts that stage again at its beginning.

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the sign-off command's function checks on both
levels (lock, design, bench, coverage, mutants), the partition flow through placement, early sign-off on both
levels, the project's floorplan and scan checker on the placed databases and on damaged copies of them, and the
views check on bad views (release 1.3's top view, whose minimum clock tree path exceeds its maximum, and views
without their supply pins), and the route mend stage's last check on bad reports and logs. Its
last line counts the steps that passed and failed. `.ci/run` installs what is missing and calls it with an empty
HOME.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the sign-off command on the partition and
then on the top, and then the project's own checks: the scan shift and four-state simulations, flat timing across
both levels, and the targets that the command does not measure. In the release 2.0 run, with the partition's
sign-off beside the top's build, it took five hours and twenty minutes: the partition's flow 47 minutes, the top to
its first route's end 73, the top's ECO stage 178, and the top's sign-off, the simulations, flat timing and the
targets 21. `make views` then took 4 minutes and the release bars of both levels 18. The margins stage, added
since, took about an hour more on release 2.0's top (trial (n1)), so a release run of the committed flow is
expected to take about six and a half hours. In the release run at be211b3 the partition took 80 minutes and the top's route
stage 2 hours 30 minutes; at 4e41be2 the top's route stage took 1 hour 53 minutes, and its ECO stage had not ended
after 4 hours 58 minutes (its route and retries 3 hours 6 minutes, then its first antenna round's route). With the
antenna rounds' routes now stopped after 30 passes and the route mend stage added, the time of a full run has not
been measured; it is expected to exceed eight hours (runs/axi-reset.rst). `make signoff
SIGNOFF_FLAGS=--record` also writes the run's figures to runs/signoff.csv, as a release run does.

| target | result |
|---|---|
| `make kit` | run-time copies of the SRAM views under build/kit |
| `make channel-synth`, `channel-floorplan`, `channel-place`, `channel-cts`, `channel-route` | the partition by stage, to its GDS |
| `make channel-eco` | the ECO stage on the routed partition (flow/kit/eco.tcl), with its final report and GDS |
| `make channel-abstract` | the partition's LEF and its Liberty at three corners, one corner a session, from the partition after its ECO with its extracted parasitics read back |
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-grt`, `top-route` | the top by stage, to its GDS with all four partitions and seven SRAMs |
| `make top-eco` | the ECO stage on the routed top (flow/kit/eco.tcl with flow/zte/eco_edits.tcl: clock alignment, antenna edits, buffers at partition inputs under their minimum budget and cells sized up on the paths to partition inputs near their maximum budget; then the antenna rounds of flow/zte/antenna_round.tcl), with its final report, GDS and net names, which the margins stage reads |
| `make top-margins` | the margins stage on the top after its ECO stage (flow/kit/eco.tcl with flow/zte/margin_edits.tcl and the clock pin window: SRAM clock lag cells and hold cells between the clocks; then the antenna rounds) |
| `make top-mend` | the route mend stage on the top after its margins stage (flow/zte/mend.mk): the diodes near each router violation that their nets do not need taken out and those nets routed again (flow/zte/route_mend.tcl), then the antenna rounds; it stops on any router violation or input over the antenna limit left, and sign-off, the views and flat timing read it |
| `make views` | the hand-off views of both levels under build/views: GDS, LEF, netlist, SPEF and Liberty at ss, tt and ff (the top's timed with the partitions flat), and one SDC per mode; it fails when a view's minimum clock tree path exceeds its maximum, or when a netlist or timing view lacks its `VDD` and `VSS` supply pins (doc/integration.rst, section Views) |
| `make views-cases` | the views check on bad views, each of which it must fail |
| `make channel-early`, `top-early` | early sign-off of each level |
| `make signoff-zte_channel`, `signoff-zte` | the sign-off command on one level, into build/signoff |
| `make scan`, `make xsim` | scan shift through every chain of both levels, and the four-state run (tests/README.rst) |
| `make flat` | flat timing of both levels at ss and ff in both modes, with the boundary table per port group, and the SRAM sensitivity run: every SRAM path with the SRAM scaled by the kit's corner ratio, and the SRAM clock pins' lag at ss, tt and ff (tests/README.rst) |
| `make kit-cases`, `make flat-sram-cases` | the corner ratio script and the SRAM table on bad inputs, which they must fail |
| `make mend-cases` | the route mend stage's last check on bad router reports and antenna logs, which it must fail |
| `make targets` | the targets that the sign-off command does not measure |

A stage is rebuilt when the content of its inputs or the thread count changes. The flow pins the partition's runs
at 8 threads and the top's at 10 (release 2.0's run had the top at 6), because the router's result depends on the
count. `build/` is not part of the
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
