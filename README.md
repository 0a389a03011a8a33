# Quornet-ZTE

Quornet-ZTE is the zone trigger engine of a four-channel oscilloscope acquisition ASIC, in sky130 (sky130_fd_sc_hd)
at 82.5 MHz. Every cycle it takes one 16-sample word from each of four channels, draws the interpolated waveform
as 17 segments per word, tests every segment against the zones drawn on a 512-column screen, and sends one 48-bit
trigger event per record. The top level `zte` holds seven zone SRAMs, the column logic, the zone combine and an
AXI4-Lite slave. The hardened partition `zte_channel` computes one channel's midpoints, extents and zone hits, and
is placed four times. The specification is doc/plan.rst, the ports and registers are in doc/interface.rst.

![Top level](doc/images/zte_layout.png)

The picture shows the routed top (`6_final.odb` of `make top-route` at 863b0b5, cells only): the four
partitions at the ends, the bank of seven SRAMs between them with the lower row's fourth place empty, and the
top's logic in the north and south bands and the middle channel.

## Status

The design is not signed off. Both levels were routed to GDS again in this round and taken through the sign-off
command in full (partition at c916ecd's flow, top at 656826b's flow). The partition ends SIGNOFF OPEN (25 passed) with one clock leaf's slew at tt and one
diode-loaded net's slew and capacitance. The top ends with 21 checks passed and these misses in signoff/pending:
one met1 spacing marker (routing and DRC), 304 antenna nets, hold of -0.028 ns on 8 endpoints, the partition's open
run, and the outline goal, which needs partitions at 50% (runs/partition-utilization.rst: four attempts, none
routed). The budgets were revised once (doc/budgets.rst). Flat timing, the scan shift and four-state simulations
and the target script were not run again on this round's databases; their last figures are those of 863b0b5.

The RTL is frozen at 659af7e (doc/plan.rst, section Design).

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 256 cycles for a 512-column screen at 8 samples per column | 256 cycles | bench `+test=workload`, top sign-off, 656826b |
| latency, word to event | at most 10 cycles | 8 cycles | same |
| core clock, partition | 12.121 ns, setup and hold at every corner | setup +0.436 ns at ss, hold +0.077 ns at ff, extracted | runs/partition-signoff.rst, c916ecd |
| core clock, top | same | setup +0.481 ns at ss; hold -0.025 ns at ff and -0.028 ns at tt on 8 endpoints | runs/top-closure.rst, 656826b, open |
| flat timing, both levels | every mode at ss and ff | not run on this round; func ss -0.252 ns at 863b0b5 | doc/budgets.rst, open |
| partition port budgets | one set for four instances, revised once | revised from the flat run; after-figures not yet taken | doc/budgets.rst, a0fa014, open |
| partition utilization | start at 50% | 50% does not route (best 602 cells of overflow); set to 38% | runs/partition-utilization.rst, d6c330d, open |
| outline | strip about four times as long as high, at most 5,490,000 um2 | 4,742.6 by 1,253.92 um, 5,946,800 um2 | top sign-off, 656826b, open |
| routing, partition | no violation | 0, DRC and LVS pass | partition sign-off, c916ecd |
| routing, top | no violation | 1 met1 spacing marker; LVS passes | top sign-off, 656826b, open |
| antennas | no violation | partition 0, top 304 nets | sign-off runs, open |
| clocks | port skew and clock slew limits | top pass; partition 226 ps slew at tt on 12 pins | sign-off runs, open |
| static IR drop | 3% per rail (2% top, 1% partition) | pass at both levels | sign-off runs |
| power on the workload | not specified | top 229.7 mW with 10 mW per SRAM, partition 30.5 mW on its own bench | sign-off runs |
| coverage | 90% of lines and branches | top and partition pass | sign-off runs |
| mutants | 26 of 30, 14 of 20 in control | pass at both levels; partition 19 of 19 in control with its own bench | sign-off runs |
| scan shift, four-state run | every chain; no unknown control output | pass at 863b0b5, not run on this round | tests/README.rst |

Closed in this round: the partition's bench counts at a release, the budget revision, the scan-enable tree, the
partition's port skew, the top's short, slew and capacitance and setup, and its clock trees (port skew, AXI clock
slew). Open: everything in signoff/pending, and the flat, simulation and target runs on the new databases.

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
