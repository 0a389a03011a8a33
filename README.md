# Quornet-ZTE

Quornet-ZTE is the zone trigger engine of a four-channel oscilloscope acquisition ASIC, in sky130 (sky130_fd_sc_hd)
at 82.5 MHz. Every cycle it takes one 16-sample word from each of four channels, draws the interpolated waveform
as 17 segments per word, tests every segment against the zones drawn on a 512-column screen, and sends one 48-bit
trigger event per record. The top level `zte` holds seven zone SRAMs, the column logic, the zone combine and an
AXI4-Lite slave. The hardened partition `zte_channel` computes one channel's midpoints, extents and zone hits, and
is placed four times. The specification is doc/plan.rst, the ports and registers are in doc/interface.rst.

![Top level after placement and global route](doc/images/zte_layout.png)

The picture shows the top from the placed and globally routed database of the run in runs/top-first-placement.rst:
the four partitions, the SRAM bank between them, the north and south bands.

## Status

The design is not signed off. Both levels are synthesized at full size and placed on the designed floorplan.
The top is globally routed once. Clock trees at the top, detailed routing, GDS, flat timing, power, IR drop and
the full sign-off runs are not done yet. Every miss that the sign-off command reports stands in signoff/pending.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 256 cycles for a 512-column screen at 8 samples per column | 256 cycles | bench `+test=workload`, 9caba0c |
| latency, word to event | at most 10 cycles | 8 cycles | bench `+test=workload`, 9caba0c |
| core clock at ss, partition placed | 12.121 ns, WNS no worse than -0.6 ns at this stage | +3.33 ns (ideal clock) | partition placement, e237c55 |
| core clock at ss, top placed | same | +2.39 ns (ideal clock) | runs/top-first-placement.rst, 0bc249f |
| partition port budgets at the top | one set for four instances | zone_data 5.81 ns against 5.5, rec_last 6.33 ns against 4.0 (P3) | runs/top-first-placement.rst, 0bc249f, open |
| core clock at ss, top after its first clock tree | same | -5.21 ns | open: the tree is not yet balanced against the partitions and SRAMs |
| hold at ff | no violation | not measured after repair | open |
| cells | about 78,000 in all, 17,000 per partition | 75,391 synthesized (4 x 17,935 and 3,651 at the top) | runs/first-synthesis.rst, 530b750 |
| zones | 6 to 8 | 7 | runs/first-synthesis.rst, 659af7e |
| partition utilization | start at 50% | 52.6% of the core (54.3% with taps) | partition placement, e237c55 |
| channels between partitions | at most 30 um | 19.8 um | floorplan checker in CI, 530b750 |
| outline | strip about four times as long as high | 4,372.8 by 1,253.9 um (3.49) | top floorplan, 0bc249f |
| global route of the top | no overflow in the bands | south band 0, north band 6, middle rows 311 | runs/top-first-placement.rst, 0bc249f, open |
| static IR drop | 3% per rail (2% top, 1% partition) | not run | open |
| mutants, top | 26 of 30, 14 of 20 in control | pass on two draws (17 of 20 in control) | CI, 9caba0c |
| mutants, partition | same | all-modules draw passes, control 10 of 19 | signoff/pending, 9caba0c, open |

Closed: the specification and review table, the reference model, the RTL of both levels at full size with
`ZONES` set to 7, the testbench (12 runs, all passing), placement of both levels on the designed floorplan at
82.5 MHz within 5% of the period, one global route of the top, and CI. Open: the top's clock tree and the slack
after it, the routing overflow of the middle rows and the north band, the zone_data and rec_last budget misses, detailed routing, GDS, flat timing at both corners, the budget
revision, IR drop, coverage, the scan shift and four-state simulations, and the partition's control mutants.
Every figure above names the commit of the run that made it.

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the sign-off command's function checks on both
levels (lock, design, bench, mutants), the partition flow through placement, early sign-off on both levels, and the
project's floorplan and scan checker on the placed databases and on damaged copies of them. Its last line counts
the steps that passed and failed. `.ci/run` installs what is missing and calls it with an empty HOME.

Other targets:

| target | result |
|---|---|
| `make kit` | run-time copies of the SRAM views under build/kit |
| `make channel-synth`, `channel-floorplan`, `channel-place`, `channel-cts`, `channel-abstract` | the partition by stage, and its LEF and Liberty at three corners |
| `make top-synth`, `top-floorplan`, `top-place`, `top-grt` | the top by stage, the global route with its congestion map and pictures |
| `make channel-early`, `top-early` | early sign-off of each level |

A stage is rebuilt when the content of its inputs or the thread count changes. `build/` is not part of the
repository.

Tools the project needs, as installed on the build machine: the `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts, Yosys with read_slang, Verilator 5, Icarus Verilog, Python 3, and the
sky130A kit with sky130_fd_sc_hd and sky130_sram_macros.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| tb/ | the self-checking testbench and its own reference of the trigger |
| model/ | the reference model in Python and the generator of the bench's model vectors |
| tests/ | model tests, hand-worked cases, model vectors, the CI make file and the floorplan checker |
| constraints/ | SDC by level and mode, and the partition's budget table |
| flow/ | flow settings and Tcl by level, and the run-time kit views |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, budgets and the design review |
| runs/ | the run table and the records of runs that decided something |
