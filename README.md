# Quornet-ZTE

Quornet-ZTE is the zone trigger engine of a four-channel oscilloscope acquisition ASIC, in sky130 (sky130_fd_sc_hd)
at 82.5 MHz. Every cycle it takes one 16-sample word from each of four channels, draws the interpolated waveform
as 17 segments per word, tests every segment against the zones drawn on a 512-column screen, and sends one 48-bit
trigger event per record. The top level `zte` holds seven zone SRAMs, the column logic, the zone combine and an
AXI4-Lite slave. The hardened partition `zte_channel` computes one channel's midpoints, extents and zone hits, and
is placed four times. The specification is doc/plan.rst, the ports and registers are in doc/interface.rst.

**Release 2.1.** Both levels are signed off (SIGNOFF PASS) on the flow and RTL of f49a6df, the top on the strip's
outline, 4,372.76 by 1,253.92 um (5,483,091 um2). The partition `zte_channel` is release 1.4's, unchanged, and zone
3's SRAM stands turned by a quarter in a column of its own at the bank's east end (doc/plan.rst, section Length with
zone 3's SRAM turned). Setup, hold, port skew, slew, capacitance and antennas pass at every corner, routing, DRC and
LVS pass at both levels, and flat timing covers every partition budget at every instance. Under the release bars
(`signoff run --release`) both levels pass, the partition with 27 checks and the top with 30; the lock check,
which needs the specification's lock beside the checkout, was not applicable in the release clone, and `signoff
lock` passes in the working checkout. Release 2.1 holds, over release 2.0:

- the AXI slave's reset: the slave takes a transfer only at an edge at which its valid and ready signals are both
  high, and from the fall of `axi_rst_n` to R3 it shows no ready and no response; a reset synchronizer of its own
  (`u_axi_reset`) gates the handshake as `axi_rst_n` falls (doc/interface.rst, sections Reset behaviour and Zone
  access and AXI reset; runs/axi-reset.rst). The top's RTL changed at be211b3;
- hand-off margins: both modes' constraints hold a clock pin window, within which the block accepts an `axi_clk`
  pin edge against its `clk` edge (0.10 ns, constraints/zte_window.sdc); `make flat` times the SRAMs with the
  kit's corner ratio in an SRAM sensitivity run; the hand-off views carry `VDD` and `VSS` (runs/hand-off-margins.rst);
- the top's flow after its route: the ECO stage, split at its route (`make top-eco-route`, `make top-eco`), the
  margins stage (`make top-margins`), the route mend stage (`make top-mend`) and the trim stage (`make top-trim`),
  which sign-off, the views and flat timing read.

Two targets stay open: the partition's utilization, which the sign-off command does not measure, and the route's
convergence at the west bank gap's north mouth (below).

![Top level](doc/images/zte_layout.png)

The picture shows the signed-off top of release 2.1 (`6_final.odb` of its trim stage at f49a6df, cells only, drawn
by flow/zte/images.tcl at 7 um a pixel with ZTE_IMAGE_UM_PER_PIXEL=7): the four partitions at the ends, three
columns of two SRAMs and zone 3's SRAM standing turned at the bank's east end, and the top's logic over the bands
and the middle channel.

## Status

Every figure of this section comes from the release run of release 2.1 in one clone at f49a6df, with
the partition's runs pinned at 8 threads and the top's at 10, unless it names another run. The clone's build folder
was kept from run to run, and each stage was made at the commit at which its inputs last changed; at f49a6df `make`
found every stage up to the route mend stage current, so each of their databases is what f49a6df's files make, with
one exception: the ECO route stage was marked done by hand with the database that the same recipe made at 4e41be2
in the same clone (sha256 97b26a21, runs/axi-reset.rst, section Flow at 0cd86f9). The partition was built at
be211b3 and signed off again at f49a6df (`signoff run signoff/zte_channel.toml --record`). `make top-trim`, `make -o
signoff-zte_channel signoff SIGNOFF_FLAGS=--record` (the top's sign-off, the simulations, flat timing and the
targets) and `make views` ran at f49a6df, then `signoff run --release` on both levels. `make signoff` ends with the
targets' exit status, since two targets miss (partition utilization). The recorded figures are in runs/signoff.csv.
No run of f49a6df from an empty build folder has been made.

The partition's RTL is frozen at 659af7e, and the top's changed at be211b3 (doc/plan.rst, section Design). Both
benches changed at e277086, after the release run; their figures in the table below name the run that gave them.

| target | specification | measured | result |
|---|---|---|---|
| throughput | 256 cycles for a 512-column screen at 8 samples per column | 256 cycles (bench `+test=workload`) | pass |
| latency, word to event | at most 10 cycles | 8 cycles | pass |
| core clock, partition | 12.121 ns, setup and hold at every corner | setup +0.445 ns at ss, hold +0.073 ns | pass |
| core clock, top | same, with the clock pin window | setup +0.361 ns at ss (zone 3's SRAM `addr0[8]`, an estimate: the SRAM has typical views only), +3.497 ns at tt, +4.353 ns at ff; hold +0.188 ns at ss, +0.059 ns at tt, +0.024 ns at ff | pass |
| clock pin window | `axi_clk` within 0.10 ns of `clk`, held by sign-off in both modes | the worst hold between the clocks +0.024 ns at ff (`u_axi.cfg_source[2]` to `u_delay_line.settings[1].stage_source[2]`), against the margins stage's aim of 0.02 ns | pass |
| clocks, partition | port skew, clock slew | port skew 0.235 ns, clock slew 149.8 ps at tt against 150 (0.2 ps of margin, runs/partition-clock-slew.rst) | pass |
| clocks, top | same | port skew at ss 0.426 ns for `clk` (limit 0.5) and 0.392 ns for `axi_clk` (limit 0.727); clock slew 93.8 ps at tt | pass |
| flat timing, both levels | every mode at ss and ff | setup +0.361 ns at ss (estimate), hold +0.024 ns at ff, in mode `func`; mode `shift` +18.297 ns and +0.024 ns | pass |
| partition port budgets | one set for four instances, revised once | revised once; every budget is covered at every instance, the closest `smp_data` at P2 at ss (5.948 ns against 6.0), `zone_data` at P3 at ss (6.904 ns against 7.5), `scan_in` at P0 at ff (0.098 ns against 0.0) and `zone_data` at P1 at ff (0.214 ns against 0.2) | pass |
| SRAM sensitivity run | every SRAM path positive at ss and ff, both modes, with the window and the kit's corner ratio (2.050 at ss, 0.607 at ff) | worst +0.253 ns, zone 3's `addr0[8]` at ss | pass |
| SRAM clock lag | a routed lag per pin, trimmed at the pin | three `clkbuf_2` at zone 3's `clk0` (-1.375 ns at ss against the top's `clk` registers); every other pin as the tree left it, -1.944 to -2.540 ns | pass |
| partition utilization | start at 50% | 50% does not route (best 602 cells of overflow, runs/partition-utilization.rst), nor 44 to 48% at the strip's outline (runs/strip-outline.rst, runs/partition-outline.rst); built at 38%, 44.3% of the core routed (`make targets`, against 38% +- 5) | open |
| outline | strip about four times as long as high, at most 5,490,000 um2 | 4,372.76 by 1,253.92 um, 5,483,091 um2, 3.49 to 1 | pass |
| routing, DRC, LVS | no violation | 0 router violations, DRC and LVS pass at both levels | pass |
| route convergence | no router violation at the route stage's end, the ECO's route without a retry | route stage 56 violations after 25 passes; ECO route 3 after 44 passes and 5 after each retry; ECO antenna rounds 19; margins stage 3, then 7 and 11 on its retries, and 4 after its antenna round; the route mend stage's first cycle 0 after 36 passes (runs/axi-reset.rst) | open |
| antennas | no violation | partition 0, top 0 | pass |
| slew, capacitance, fanout | the kit's and the SDC's limits | pass at both levels | pass |
| static IR drop | 3% per rail (2% top, 1% partition) | top 1.06% on `VDD` (zone 5's SRAM) and 0.97% on `VSS`, zone 3's SRAM 1.01%; partition 0.032% | pass |
| power on the workload | not specified | top 230.4 mW with 10 mW per SRAM (estimate), partition 30.6 mW on its own bench | |
| coverage | 90% of lines and branches | top 100% and 100%, partition 100% and 100%; the same with the benches of e277086 (runs/bench-reset-instants.rst) | pass |
| mutants | 26 of 30, 14 of 20 in control | top 30 of 30, control 17 of 20; partition 100%, control 100%; the same with the benches of e277086 | pass |
| scan shift, four-state run | every chain; no unknown control output | 4 partition chains and 20 top chains shift; no unknown control output on the RTL and the final netlist | pass |
| views with supply pins | `VDD`, `VSS` and `pg_pin` in both levels' views | `make views` and its check: 22,786 cells in 4 views with their supply pins; the top's `clk` view 1.874 to 4.288 ns at tt | pass |

The stages after the top's route, at f49a6df (runs/axi-reset.rst, sections ECO stage of 4e41be2, Flow at 0cd86f9,
Sign-off after the route mend and Trim stage):

- ECO stage: clock alignment, the split of one leaf over the clock slew bound, antenna edits with buffers at
  partition inputs under their minimum budget, sizing on paths near a maximum budget and setup repair; its route
  left 5 violations after its retries, and its three antenna rounds (14, 9 and 2 cells) 19;
- margins stage: three SRAM lag cells at zone 3's `clk0` and one crossing hold cell; its route and antenna round
  left 4 violations;
- route mend stage: 4 diodes taken out and 9 nets routed again, 0 violations after 36 passes;
- trim stage, two ECOs of 5 minutes in all: three buffers that drove only antenna diodes (2.76 ns of slew at ss),
  which the ECO stage's setup repair and the margins stage's repair had left, are removed with their 11 diodes;
  three `axi_clk` leaf clusters are fed from clusters beside them and their empty leaf buffer is removed; one
  `clk` cluster moves to the sibling leaf beside that leaf's nearest cluster, and a `clkbuf_16` takes the two
  eastern clusters of its old leaf; the second ECO, on parasitics extracted after the first, puts 4 hold cells. The
  route mend stage's top had failed sign-off on those slews and on port skew at ss (`axi_clk` 0.880 ns against
  0.727, `clk` 0.836 ns against 0.5), from leaf nets with over 1 ns of slew at their clusters. Three other trials
  of the trim stage are recorded with their reasons.

Every ECO, margins, mend and trim script of the flow runs in the flow at f49a6df; none has been set aside. The
scripts in flow/zte/attempts are earlier trials, outside the build and CI, each named with its run in runs/.

Open, in signoff/pending with its cause: the partition's utilization and the route's convergence.

Weaknesses:

- Route convergence. The top's routes stand at the edge of what the north band holds at the west bank gap's
  mouth, where met1 to met3 are used to their full capacity at the global route among the zone words' repeaters and
  their diodes. Every route of the strip leaves its last violations there, and the route mend stage cleared them
  in this run. A change anywhere before the ECO stage's route gives it another course, which may not end clean;
  the route mend stage's later cycles have run only in a recipe test, and its diodes are judged on the wires
  before its route, so its route can put inputs over the limit again, which its antenna rounds then mend with
  buffers in the full mouth.
- The trim stage's edits name cells and nets of this layout: four leaf clusters, their nets, the cluster to stand
  beside and the leaf for the repeater, found by probes of the route mend stage's signed database. It stops when
  a named cell is missing, is not on the expected net or has no more than 0.9 ns of input slew at ss, so a new run
  of any stage before it stops there until the table is made anew. `clk`'s leaf from the north band down the
  middle channel still runs to the middle row, now to one cluster and the repeater.
- Run time: the stages of this build took 1 hour 53 minutes for the route, 3 hours 6 minutes for the ECO route,
  2 hours 11 minutes for the ECO stage's antenna rounds, about 1 hour 30 minutes for the margins stage, 1 hour for
  the route mend stage and 5 minutes for the trim stage; a run from an empty build folder is expected to exceed
  eight hours. A run stopped inside the margins stage or the route mend stage starts that stage again at its
  beginning.
- Hold between the clocks is +0.024 ns at ff with the window. The margins stage sizes its cells before its route,
  mends hold only (a crossing with less than 0.10 ns of setup after a route would fail sign-off), reads mode `func`
  only, and its antenna rounds would still mend an SRAM input with buffers after the lag was sized. The flow leaves
  the window out of its stages up to the ECO's through an environment variable, which set in a shell would drop
  the window from sign-off too.
- The SRAM clock pins that hang on long leaves see up to 0.75 ns of slew at ss in the margins stage's extraction,
  which sign-off's clock slew figure, taken at registers, leaves out.
- The tree stage's alignment delays the bank's other trees by 5 to 8 cells to meet zone 6's upper tree, which is
  still about 1 ns later than the others with its gate's buffer (target 5.777 ns at ss, against 6.857 ns without
  the buffer). 12 of zone 6's 32 upper read registers stand at the SRAM's lower edge, 430 um from the other 20,
  where the placer's timing repair put both their output repeaters, and the tree builder moved their clock gate to
  the lower edge (runs/axi-reset.rst, section Causes at zone 6's upper word). Locking the registers at their pins
  would remove both causes and needs a new run of the top.
- The AXI slave's acceptance takes `axi_arst_n`, so the settings registers and `zone_req` see the fall of
  `axi_rst_n` in their data fan-in, which the specification allows as one exception to its reset rule (doc/plan.rst,
  section Reset scheme). A fall inside an edge's setup window is not simulated, since the bench has no delays, and
  leaves that edge's transfer open.
- The benches changed after release 2.1 (runs/bench-reset-instants.rst): resets at five instants of the cycle,
  the held ZONE_CFG, COLUMN and read cases able to tell a transfer taken at F1 or F2, and every bit of each register
  read compared. The sign-off command's gate-level runs (`gatesim`) of release 2.1 used the benches of f49a6df, and
  the new benches have not run on the final netlists, which need the full flow.
- The partition bench raises `rst_n` only inside its 6.0 ns budget after an edge (1, 4 or 7 sixteenths of the
  period), and the top's ports do not show the partition's results while the core is in reset, so a clock gate
  that makes a false edge as its enable falls with `clk` low is caught by the partition bench only.
- The partition's clock slew passes by 0.2 ps at tt (149.8 against 150 ps); two attempts at its cause each broke
  another check and were not kept (runs/partition-clock-slew.rst).
- In the flat top views some data arcs moved by up to 0.70 ns at ss from the views of release 1.3, the most at the
  partition chains' scan inputs, from the clock ports' driving cell, the SDC's output load and the partition's own
  views, whose input arcs include the delay of their SDC's driving cell, which the top's build and sign-off still
  link (doc/integration.rst, section Views).
- The narrowed diode rule (diodes only on repeater inputs, partition pins and where repair finds them) was tried
  and not kept: 84 inputs over the limit after detailed routing against 52 (runs/hand-off-margins.rst, trial (g)).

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
both levels, and the targets that the command does not measure. A run from an empty build folder has not been
timed on the current flow. In release 2.1's build the partition took 80 minutes (at be211b3) and the top's stages
the times under Status, Weaknesses; at f49a6df the top's sign-off, the simulations, flat timing and the targets
took 18 minutes, `make views` 3, the partition's sign-off 3 and the release bars of both levels 11. `make signoff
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
| `make top-mend` | the route mend stage on the top after its margins stage (flow/zte/mend.mk): the diodes near each router violation that their nets do not need taken out and those nets routed again (flow/zte/route_mend.tcl), then the antenna rounds; it stops on any router violation or input over the antenna limit left |
| `make top-trim` | the trim stage on the top after its route mend stage (flow/zte/trim.mk): two ECOs (flow/kit/eco.tcl), the first with flow/zte/trim_edits.tcl (dead diode branches removed, slow leaf clusters moved, a clock repeater), the second with flow/zte/trim_hold.tcl and the hold step on parasitics extracted after the first; then the antenna rounds and the route mend stage's cycles; sign-off, the views and flat timing read it |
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
