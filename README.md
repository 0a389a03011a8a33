# Quornet-ZTE

Quornet-ZTE is the zone trigger engine of a four-channel oscilloscope acquisition ASIC, in sky130 (sky130_fd_sc_hd)
at 82.5 MHz. Every cycle it takes one 16-sample word from each of four channels, draws the interpolated waveform
as 17 segments per word, tests every segment against the zones drawn on a 512-column screen, and sends one 48-bit
trigger event per record. The top level `zte` holds seven zone SRAMs, the column logic, the zone combine and an
AXI4-Lite slave. The hardened partition `zte_channel` computes one channel's midpoints, extents and zone hits, and
is placed four times. The specification is doc/plan.rst, the ports and registers are in doc/interface.rst.

**Release 1.2.** The partition `zte_channel` is signed off (SIGNOFF PASS). The top `zte` is not signed off: it
ends SIGNOFF OPEN with 27 checks passed, and open are 22 antenna nets and the outline goal (signoff/pending).
Setup, hold, port skew, slew and capacitance pass at every corner, and routing, DRC and LVS pass at both levels.
Under the release bars (`signoff run --release`) the partition passes with 27 checks, and the top fails on exactly
the two open checks.

![Top level](doc/images/zte_layout.png)

The picture shows the routed top of the release run (`6_final.odb` of `make top-eco`, cells only, drawn by
flow/zte/images.tcl): the four partitions at the ends, the bank of seven SRAMs between them with the lower row's
fourth place empty, and the top's logic spread at a density of 0.30 over the north and south bands and the middle
channel.

## Status

Every figure below comes from the release run of release 1.2, in a clean clone with an empty build folder and
HOME, with the partition's runs pinned at 8 threads and the top's at 6. The partition was built from synthesis to
its views at 911c635. The clone was then fast-forwarded to 7e86a72, whose changes touch only the top's stages,
and `make signoff SIGNOFF_FLAGS=--record` ran there, with the pending list of 8ddb282 from the top's sign-off on.
The clone was then fast-forwarded to 80ee64d, whose change touches only the top's ECO stage. `make top-eco` ran
that stage again, and the top's sign-off (`signoff run signoff/zte.toml --record`), the simulations, flat timing
and the targets followed in the same build, each as `make signoff` runs it. `signoff run --release` ran on both
levels, the partition's at 7e86a72. The partition's views and `make top-clock-report` come from 7e86a72, whose
inputs for them equal 80ee64d's. `make views` at 80ee64d began to run the partition's flow again from its
floorplan, although git showed no change to any of its inputs. It was stopped during the partition's detailed
routing, before any database that sign-off or the views read was written, and the top's views were then written by
the commands of its recipe. The cause of that rebuild was not found. `make signoff` ends with the targets' exit
status, since two targets miss (partition utilization). The partition's routed database equals that of releases
1.0 and 1.1 (identical DEF). The recorded figures are in runs/signoff.csv. Release 1.2 is the last commit that changes this
paragraph; its flow, constraints and RTL equal those of 80ee64d.

The RTL is frozen at 659af7e (doc/plan.rst, section Design).

| target | specification | measured | result |
|---|---|---|---|
| throughput | 256 cycles for a 512-column screen at 8 samples per column | 256 cycles (bench `+test=workload`) | pass |
| latency, word to event | at most 10 cycles | 8 cycles | pass |
| core clock, partition | 12.121 ns, setup and hold at every corner | setup +0.445 ns at ss, hold +0.073 ns | pass |
| core clock, top | same | setup +0.313 ns at ss (an SRAM address pin, estimate), +3.908 ns at tt, +4.553 ns at ff; hold +0.277 ns at ss, +0.108 ns at tt, +0.054 ns at ff | pass |
| clocks, partition | port skew, clock slew | port skew 0.235 ns, clock slew 149.8 ps at tt against 150 | pass |
| clocks, top | same | port skew 0.318 ns at ss against 0.5; clock slew 95.0 ps | pass |
| flat timing, both levels | every mode at ss and ff | setup +0.313 ns at ss (estimate), hold +0.054 ns at ff | pass |
| partition port budgets | one set for four instances, revised once | revised once; every partition pin keeps positive slack and every maximum is covered; the minimum of `smp_data` is not, -0.201 ns against -0.2 at P0 at ss (doc/budgets.rst) | open |
| partition utilization | start at 50% | 50% does not route (best 602 cells of overflow, runs/partition-utilization.rst); built at 38%, 44.3% of the core routed (`make targets`, against 38% +- 5) | open |
| outline | strip about four times as long as high, at most 5,490,000 um2 | 4,742.6 by 1,253.92 um, 5,946,841 um2 | open |
| routing, DRC, LVS | no violation | 0 router violations, DRC and LVS pass at both levels | pass |
| antennas | no violation | partition 0, top 22 nets (87 in release 1.1) | open |
| slew, capacitance, fanout | the kit's and the SDC's limits | pass at both levels | pass |
| static IR drop | 3% per rail (2% top, 1% partition) | top 1.07%, partition 0.032% | pass |
| power on the workload | not specified | top 230.2 mW with 10 mW per SRAM (estimate), partition 30.6 mW on its own bench | |
| coverage | 90% of lines and branches | top 100% and 98.4%, partition 100% and 100% | pass |
| mutants | 26 of 30, 14 of 20 in control | top 100%, control 85%; partition 100%, control 100% | pass |
| scan shift, four-state run | every chain; no unknown control output | 4 partition chains and 20 top chains shift; no unknown control output on the RTL and the final netlist | pass |

Closed in release 1.2: setup at the top and in flat timing, and slew and capacitance at the top. The tree stage now aims the AXI clock tree 0.40 ns after the latest `clk` branch, so
that the routed AXI registers are clocked level with the core registers, and the global route's hold repair no
longer delays the AXI request on its way to the SRAM address pins (runs/top-clock-tree.rst, section AXI tree
lag). The diodes at the inputs of long nets now come ahead of the global route's antenna rounds and repairs, which
took the global route's overflow in the north band from 253 routing cells to 0 and the antenna nets after detailed
routing from 87 to 67. The top's ECO stage then puts a `buf_8` beside each of the 51 remaining inputs over the
limit that are not buffers, leaving the long nets their wires, and 22 nets remain (runs/antenna-diodes.rst). The
partition's scripts had their style pass, with no command changed. The constraints were read for it and left as
they were.

Open, each in signoff/pending with its cause and the attempts made: 22 antenna nets (23 pins) at the top, 17
buffer inputs with no diode on their metal island and 6 partition inputs; the outline goal and the
partition's utilization; and the minimum budget of `smp_data` at P0, which flat timing misses by 1 ps (-0.216 ns
in release 1.1). Two weaknesses are listed too. The top's own timing view for `clk` gives a maximum clock
tree path below its minimum, so the chip takes the insertion delay from the integration notes (doc/integration.rst,
section Views). And the release run's `make views` began to rebuild the partition with no change to its inputs, as
told above.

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
both levels, and the targets that the command does not measure. Its stages took about two and a half hours in all in the
release 1.2 run, with other runs beside it.
`make signoff SIGNOFF_FLAGS=--record` also writes the run's figures to runs/signoff.csv, as a release run does.

| target | result |
|---|---|
| `make kit` | run-time copies of the SRAM views under build/kit |
| `make channel-synth`, `channel-floorplan`, `channel-place`, `channel-cts`, `channel-route` | the partition by stage, to its GDS |
| `make channel-eco` | the ECO stage on the routed partition (flow/kit/eco.tcl), with its final report and GDS |
| `make channel-abstract` | the partition's LEF and its Liberty at three corners, one corner a session, from the partition after its ECO with its extracted parasitics read back |
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-grt`, `top-route` | the top by stage, to its GDS with all four partitions and seven SRAMs |
| `make top-eco` | the ECO stage on the routed top (flow/kit/eco.tcl with flow/zte/eco_edits.tcl: clock alignment and antenna buffers), with its final report, GDS and net names, which sign-off reads |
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
