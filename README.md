# Quornet-ZTE

Quornet-ZTE is the zone trigger engine of a four-channel oscilloscope acquisition ASIC, in sky130 (sky130_fd_sc_hd)
at 82.5 MHz. Every cycle it takes one 16-sample word from each of four channels, draws the interpolated waveform
as 17 segments per word, tests every segment against the zones drawn on a 512-column screen, and sends one 48-bit
trigger event per record. The top level `zte` holds seven zone SRAMs, the column logic, the zone combine and an
AXI4-Lite slave. The hardened partition `zte_channel` computes one channel's midpoints, extents and zone hits, and
is placed four times. The specification is doc/plan.rst, the ports and registers are in doc/interface.rst.

**Release 1.3.** The partition `zte_channel` is signed off (SIGNOFF PASS). The top `zte` is not signed off: it
ends SIGNOFF OPEN with 28 checks passed, and the one open check is the outline goal (signoff/pending). Setup,
hold, port skew, slew, capacitance and antennas pass at every corner, routing, DRC and LVS pass at both levels,
and flat timing covers every partition budget. Under the release bars (`signoff run --release`) the partition
passes with 27 checks, and the top fails on the outline goal alone.

![Top level](doc/images/zte_layout.png)

The picture shows the routed top of the release run (`6_final.odb` of `make top-eco`, cells only, drawn by
flow/zte/images.tcl): the four partitions at the ends, the bank of seven SRAMs between them with the lower row's
fourth place empty, and the top's logic spread at a density of 0.30 over the north and south bands and the middle
channel.

## Status

Every figure below comes from the release run of release 1.3, in a clean clone with an empty build folder and
HOME, with the partition's runs pinned at 8 threads and the top's at 6. `make channel` built the partition at
5a2b98b, from synthesis to its views. The clone was then fast-forwarded to e067333, whose changes touch only the
top's ECO stage, and `make signoff SIGNOFF_FLAGS=--record` ran there: the partition's sign-off, the top from
synthesis to its ECO stage and sign-off, the simulations, flat timing and the targets. During the top's detailed
route the clone was fast-forwarded to 9888ea1, whose change removes two rows of signoff/pending and adds records,
so the top's sign-off read that pending list; the wording of its two remaining rows was brought up to date
afterwards, with the same items. `signoff run --release` on both levels and `make views` ran at
9888ea1; `make views` rebuilt no stage. `make signoff` ends with the targets' exit status, since two targets miss
(partition utilization). The partition's routed database equals that of releases 1.0 to 1.2 (identical DEF), and
so do its views; the top's routed database before its ECO stage equals release 1.2's (identical DEF). The recorded figures are in runs/signoff.csv. Release 1.3 is the last commit that changes this
paragraph. Its flow, constraints and RTL equal those of 9888ea1, except for a comment in
flow/zte/antenna_procs.tcl that corrects a figure (fad506b); since the ECO stage's inputs include that file, `make` in the
release build at this commit would run the top's ECO stage again.

The RTL is frozen at 659af7e (doc/plan.rst, section Design).

| target | specification | measured | result |
|---|---|---|---|
| throughput | 256 cycles for a 512-column screen at 8 samples per column | 256 cycles (bench `+test=workload`) | pass |
| latency, word to event | at most 10 cycles | 8 cycles | pass |
| core clock, partition | 12.121 ns, setup and hold at every corner | setup +0.445 ns at ss, hold +0.073 ns | pass |
| core clock, top | same | setup +0.308 ns at ss (an SRAM address pin, estimate), +3.894 ns at tt, +4.545 ns at ff; hold +0.279 ns at ss, +0.108 ns at tt, +0.054 ns at ff | pass |
| clocks, partition | port skew, clock slew | port skew 0.235 ns, clock slew 149.8 ps at tt against 150 | pass |
| clocks, top | same | port skew 0.316 ns at ss against 0.5; clock slew 95.0 ps | pass |
| flat timing, both levels | every mode at ss and ff | setup +0.308 ns at ss (estimate), hold +0.054 ns at ff | pass |
| partition port budgets | one set for four instances, revised once | revised once; every budget is covered at every instance, the closest `scan_in` at P1 at ff (0.012 ns against 0.0) and `smp_data` at P1 at ss (-0.174 ns against -0.2); every partition pin keeps positive slack (doc/budgets.rst) | pass |
| partition utilization | start at 50% | 50% does not route (best 602 cells of overflow, runs/partition-utilization.rst); built at 38%, 44.3% of the core routed (`make targets`, against 38% +- 5) | open |
| outline | strip about four times as long as high, at most 5,490,000 um2 | 4,742.6 by 1,253.92 um, 5,946,841 um2 | open |
| routing, DRC, LVS | no violation | 0 router violations, DRC and LVS pass at both levels | pass |
| antennas | no violation | partition 0, top 0 (22 nets in release 1.2) | pass |
| slew, capacitance, fanout | the kit's and the SDC's limits | pass at both levels | pass |
| static IR drop | 3% per rail (2% top, 1% partition) | top 1.07%, partition 0.032% | pass |
| power on the workload | not specified | top 230.3 mW with 10 mW per SRAM (estimate), partition 30.6 mW on its own bench | |
| coverage | 90% of lines and branches | top 100% and 98.4%, partition 100% and 100% | pass |
| mutants | 26 of 30, 14 of 20 in control | top 100%, control 85%; partition 100%, control 100% | pass |
| scan shift, four-state run | every chain; no unknown control output | 4 partition chains and 20 top chains shift; no unknown control output on the RTL and the final netlist | pass |

Closed in release 1.3: the top's antennas and the last partition budget. The top's ECO stage now mends each
input over the antenna limit by its kind: a `buf_8` at every partition input of the net, a `buf_16` at a buffer's
input, a diode at a clock buffer's input and a `buf_8` at any other input, with the long nets keeping their
wires. One round of the same edits after the ECO's route mends the three inputs that the route leaves over the
limit, and none is left (runs/antenna-diodes.rst, section Edits by kind). The same stage gives a `buf_8` to each
partition input whose earliest arrival falls within 0.08 ns of its minimum budget, which took 43 `smp_data` pins
of P0 and 49 of P1; `smp_data` now reaches P0 at -0.173 ns at ss against -0.2, where it was -0.201 ns
(runs/minimum-budget.rst). The rebuild that `make views` began in the release 1.2 run came from the partition's
thread count: its synthesis stamp recorded NUM_CORES, so a make with another count on its command line took every
partition stage for changed. The partition's runs are now pinned at 8 threads like the top's at 6, and the
stamp records the pinned count; in the release 1.3 build, make with NUM_CORES=6 left every partition stamp as it
was. The command line of the release 1.2 make is not on record, so that cause is inferred from the stamps.

Open, in signoff/pending with its cause and the attempts made: the outline goal and the partition's
utilization, which both depend on partitions at the starting 50%; four attempts at 50% are recorded and none
routed (runs/partition-utilization.rst). One weakness is listed too. The top's own timing view for `clk` gives a
maximum clock tree path below its minimum (2.868 against 3.390 ns at ss), both below the mean arrival at the
top's registers (5.519 ns at ss in the top's sign-off), so the chip takes the insertion delay from the integration notes (doc/integration.rst,
section Views). A probe points to the view writer, which picks the latest sink with the partitions' internal
latency but writes only the delay to the partition's clock pin.

The partition's clock slew passes by 0.2 ps at tt: the ECO splits only nets over the limit itself, and a leaf
split at 0.95 of it came out worse (runs/eco-closure.rst).

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the sign-off command's function checks on both
levels (lock, design, bench, coverage, mutants), the partition flow through placement, early sign-off on both
levels, and the project's floorplan and scan checker on the placed databases and on damaged copies of them. Its
last line counts the steps that passed and failed. `.ci/run` installs what is missing and calls it with an empty
HOME.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the sign-off command on the partition and
then on the top, and then the project's own checks: the scan shift and four-state simulations, flat timing across
both levels, and the targets that the command does not measure. Its stages took about two hours and twenty minutes in all
in the release 1.3 run (the partition's flow 55 minutes, the rest 80), with other runs beside it.
`make signoff SIGNOFF_FLAGS=--record` also writes the run's figures to runs/signoff.csv, as a release run does.

| target | result |
|---|---|
| `make kit` | run-time copies of the SRAM views under build/kit |
| `make channel-synth`, `channel-floorplan`, `channel-place`, `channel-cts`, `channel-route` | the partition by stage, to its GDS |
| `make channel-eco` | the ECO stage on the routed partition (flow/kit/eco.tcl), with its final report and GDS |
| `make channel-abstract` | the partition's LEF and its Liberty at three corners, one corner a session, from the partition after its ECO with its extracted parasitics read back |
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-grt`, `top-route` | the top by stage, to its GDS with all four partitions and seven SRAMs |
| `make top-eco` | the ECO stage on the routed top (flow/kit/eco.tcl with flow/zte/eco_edits.tcl: clock alignment, antenna edits and buffers at partition inputs under their minimum budget; then the antenna rounds of flow/zte/antenna_round.tcl), with its final report, GDS and net names, which sign-off reads |
| `make views` | the hand-off views of both levels under build/views: GDS, LEF, netlist, SPEF and Liberty at ss, tt and ff, and one SDC per mode (doc/integration.rst, section Views) |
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
