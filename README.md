# Quornet-ZTE

Quornet-ZTE is the zone trigger engine of a four-channel oscilloscope acquisition ASIC, in sky130 (sky130_fd_sc_hd)
at 82.5 MHz. Every cycle it takes one 16-sample word from each of four channels, draws the interpolated waveform
as 17 segments per word, tests every segment against the zones drawn on a 512-column screen, and sends one 48-bit
trigger event per record. The top level `zte` holds seven zone SRAMs, the column logic, the zone combine and an
AXI4-Lite slave. The hardened partition `zte_channel` computes one channel's midpoints, extents and zone hits, and
is placed four times. The specification is doc/plan.rst, the ports and registers are in doc/interface.rst.

![Top level](doc/images/zte_layout.png)

The picture shows the routed top that sign-off reads (`6_final.odb` of `make top-route` at 656826b's flow, cells
only, drawn by flow/zte/images.tcl): the four partitions at the ends, the bank of seven SRAMs between them with
the lower row's fourth place empty, and the top's logic spread at a density of 0.30 over the north and south bands
and the middle channel.

## Status

The partition `zte_channel` is signed off: SIGNOFF PASS, 27 checks passed, after its ECO stage (commit 80897a9's
flow; runs/eco-closure.rst). The top `zte` is not signed off: it ends SIGNOFF OPEN with every miss listed in
signoff/pending (25 checks passed; open are one met1 spacing marker in routing and DRC, 304 antenna nets, hold of -0.028 ns on 8 endpoints, and the outline goal). The top's ECO stage was written and tried twice, and its detailed route did not
converge (46 and 103 violations when stopped), so sign-off reads the routed top without an ECO, with the partition
after its ECO merged into its GDS. `make signoff` was not run from a clean checkout at this commit: the figures
come from the build folder of the working copy, in which the partition was routed at c916ecd's flow (a clean
clone at a39bcac routed it again to an identical DEF) and the top at 656826b's flow. No release run
(`signoff run --release`) has been made.

The RTL is frozen at 659af7e (doc/plan.rst, section Design).

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 256 cycles for a 512-column screen at 8 samples per column | 256 cycles | bench `+test=workload`, top sign-off, 80897a9 |
| latency, word to event | at most 10 cycles | 8 cycles | same |
| core clock, partition | 12.121 ns, setup and hold at every corner | setup +0.445 ns at ss, hold +0.073 ns, extracted; pass | partition sign-off, 80897a9 |
| core clock, top | same | setup +0.481 ns at ss; hold -0.028 ns at tt and -0.025 ns at ff on 8 endpoints | top sign-off, 80897a9, open |
| flat timing, both levels | every mode at ss and ff | setup met in every mode and corner; hold -0.050 ns at ff at the event outputs | `make flat`, 80897a9, open |
| partition port budgets | one set for four instances, revised once | revised once; after the revision every maximum is covered and four minimums are not | `make flat`, doc/budgets.rst, 80897a9, open |
| partition utilization | start at 50% | 50% does not route (best 602 cells of overflow); set to 38%, 44.3% routed | runs/partition-utilization.rst, d6c330d; `make targets`, 80897a9, open |
| outline | strip about four times as long as high, at most 5,490,000 um2 | 4,742.6 by 1,253.92 um, 5,946,800 um2 | top sign-off, 80897a9, open |
| routing, partition | no violation | 0, DRC and LVS pass | partition sign-off, 80897a9 |
| routing, top | no violation | 1 met1 spacing marker; LVS passes | top sign-off, 80897a9, open |
| antennas | no violation | partition 0, top 304 nets | sign-off runs, 80897a9 |
| clocks | port skew and clock slew limits | both levels pass; partition clock slew 149.8 ps at tt against 150 | sign-off runs, 80897a9 |
| static IR drop | 3% per rail (2% top, 1% partition) | pass at both levels | sign-off runs, 80897a9 |
| power on the workload | not specified | top 230.0 mW with 10 mW per SRAM, partition 30.6 mW on its own bench | sign-off runs, 80897a9 |
| coverage | 90% of lines and branches | top and partition pass | sign-off runs, 80897a9 |
| mutants | 26 of 30, 14 of 20 in control | pass at both levels | sign-off runs, 80897a9 |
| scan shift, four-state run | every chain; no unknown control output | pass: 4 partition chains, 20 top chains; four-state run on the RTL and the final netlist | `make sims SIMS_STAGE=6_final`, 80897a9 |

Closed in this round: the partition's clock slew and its diode-loaded net, by its ECO stage, and with them the
partition's sign-off; the top's level check; the hand-off views (`make views` wrote every view of both levels in
the working copy's build folder at 9adbf23; it has not been run from a clean checkout). Open: everything in
signoff/pending, the top's ECO stage, and the clean-checkout and release runs.

The partition's clock slew passes by 0.2 ps at tt: the ECO splits only nets over the limit itself, and a leaf
split at 0.95 of it came out worse (runs/eco-closure.rst).

Every figure above names the run and commit that made it.

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the sign-off command's function checks on both
levels (lock, design, bench, coverage, mutants), the partition flow through placement, early sign-off on both
levels, and the project's floorplan and scan checker on the placed databases and on damaged copies of them. Its
last line counts the steps that passed and failed. `.ci/run` installs what is missing and calls it with an empty
HOME.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the sign-off command on the partition and
then on the top, and then the project's own checks: the scan shift and four-state simulations, flat timing across
both levels, and the targets that the command does not measure. It takes about three hours on 8 threads.

| target | result |
|---|---|
| `make kit` | run-time copies of the SRAM views under build/kit |
| `make channel-synth`, `channel-floorplan`, `channel-place`, `channel-cts`, `channel-route` | the partition by stage, to its GDS |
| `make channel-eco` | the ECO stage on the routed partition (flow/kit/eco.tcl), with its final report and GDS |
| `make channel-abstract` | the partition's LEF and its Liberty at three corners, one corner a session, from the partition after its ECO with extracted parasitics |
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-grt`, `top-route` | the top by stage, to its GDS with all four partitions and seven SRAMs |
| `make top-eco` | the ECO stage on the routed top, with its final report, GDS and net names |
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
