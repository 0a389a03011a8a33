=========================
Quornet-ZTE design review
=========================

The plan was reviewed before design work from the requirements and the plan
alone, by working concrete cases through it. Every fault that could be shown
with a failing case is listed below with the fix that the plan now carries and
the testbench run or flow run that covers it. Rows R1 to R9 come from the
review of the first plan, and rows S1 to S5 from a second review of the
revised plan, which looked at stopped acquisition, resets against zone
accesses, and settings and masks at record edges. Rows F1 and F2 come from a
review of a proposed change of the partition's pin sides, and rows G1 to G10
from a review of a proposed strip inside its outline (pins by half-word, the
partition at 46%, the upper SRAM row MX and the lower row R0, gaps of 80 and
39 um), each given the requirements and the change alone. Rows H1 to H11
come from a review of the partition's reduced compare array and its antenna
plan, given the requirements and the change, and rows P1 to P5 from a review
of the plan's revision of the partition's width to fit the outline. Rows T1 to
T5 come from a review of the plan's revision of the strip's length with zone
3's SRAM turned, and rows U1 to U7 from a second review of that revision,
given the requirements and the change alone, before any of it was built.
Rows V1 to V5 come from a review of the plan's hand-off margins (the clock pin
window, the SRAM at the corners, the antenna plan and the north band), given
the requirements and that section. Rows W1 to W7 come from a review of trial
(g)'s flow change (each SRAM clock pin behind a cell of its own, the clock
ECO's trigger within one clock, the narrowed diode rule, and the ECO's lag and
crossing hold edits), given the requirements, the plan's section and the
change, before the trial's ECO stage ran (runs/hand-off-margins.rst). Rows X1
to X7 come from a review of the margins stage that the flow adopted instead
(the top built without the clock pin window up to its ECO stage, and a stage
after it that adds the window and mends what it breaks), given the
requirements, the plan's section and the change.
Testbench runs are named by their plusargs.
The run ``+test=long`` covers the longest record and no review case. The flat
runs before and after the budget revision are recorded in *Partition port
budgets*, sections Flat boundary figures before the revision and After the
revision. In the release 1.3 run every budget, maximum and minimum, is covered
at every instance after the revision, and flat timing meets setup and hold in
both modes at ss and ff, which covers rows R4 and R8. In release 1.2 one
minimum, that of ``smp_data`` at P0 at ss, had been 1 ps short; the top's ECO
now buffers the partition inputs that come within 0.08 ns of their minimum
(*Top: the minimum budget of smp_data at P0*).

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Record A ends at s15 of its last word without a violation, and record
       B starts in the next word with a must-not hit at s3. A's final segment
       (s14, s15) fell into slot -1 of B's first word, so both records were
       decided in one word and two events fell due in one cycle on a port
       without back pressure. A one-word record after A, and a start word
       cutting A short, gave the same clash.
     - serious
     - A record that ends at s15 evaluates (s14, s15) in slot 15 of its own
       last word, with s15 as the fourth tap. A start word disables slots -1
       and 0. A record cut short closes at the previous word and sends no
       event if undecided. The zone combine uses the settings captured with
       each record's start word. Every word decides at most one record, and
       the latency is a fixed 8 cycles from the deciding word.
     - ``+test=records`` (the three back-to-back cases, both events and their
       cycles), ``+test=model``
   * - R2
     - A record starts with s0 = 100, s1 = 200, s2 = 200. The joining
       segment took the taps (s0, s0, s0, s1), giving midpoint 94 and extent
       [94, 100], below every drawn sample, so a must-not zone [90, 96] at the
       offset column raised a false violation at position 0.
     - serious
     - Slots -1 and 0 are disabled in a start word. Sample s0 is still
       covered by slot 1.
     - ``+test=records`` (joining segment masked, first sample still
       covered)
   * - R3
     - ``axi_rst_n`` falls 0.05 ns before the ``clk`` edge of a zone write to
       column 300. Address and select registers with an asynchronous clear
       could give the macro a mix of old and cleared bits (column 256 or 44)
       inside its 0.103 ns setup, and the wrong word stayed in the SRAM. A
       core reset during an AXI handshake could likewise lose a write and
       never raise BVALID.
     - serious
     - Registers that drive SRAM pins or are read by the other clock, and
       their fan-in, take a synchronous reset or none. Each domain learns of the
       other's reset through its own two-stage synchronizer. The AXI slave's
       acceptance is the one exception and takes ``axi_arst_n``
       (specification, section Reset scheme).
     - ``+test=resets`` (each reset alone and both together at minimum
       length, from a random start, in mid-traffic), ``+test=sweep`` (a reset
       in each cycle of a zone write, a zone read, a COLUMN write and a STATUS
       read). Both show only the outcome at the ports, because the
       simulation has no delays. The setup hazard itself is prevented by the
       structure, since no register that drives an SRAM pin or is read by the
       other clock has an asynchronous clear.
   * - R4
     - The first partition budgets failed on the plan's own wire figures. Port
       0 data of SRAM column 3 run about 4.0 mm to P0 up a column gap, not
       3.3 mm, which gives 4.8 to 5.3 ns against a ``zone_data`` budget of
       4.5 ns. With the first wire rate ``smp_valid`` reached P0 at 7.6 ns
       against 7.0 ns, and ``smp_data`` had no margin at 5.3 ns.
     - serious
     - Worst path restated at 4.0 mm and wire at 0.75 ns/mm (``buf_8`` every
       600 um). The first budgets of ``zone_data``, ``smp_valid``,
       ``smp_start`` and ``smp_data`` were raised above their estimates (see
       *Partition port budgets*, section First set). The ``rec_last`` hold
       case binds at P1 and P2.
     - flat timing at ss and ff, with the boundary slack of each instance
       and port group recorded before and after the revision
   * - R5
     - At x = 700 um the north band carried 468 horizontal nets (256 zone
       bits, 98 result bits and 114 AXI nets) against about 300 met3 and met5
       tracks in 170 um. The south band carried 258 nets against 264 tracks.
     - serious
     - The bands carry the broadcast alone, on met1 and met3. The AXI bus and
       the partition results run on met5 over the partitions, between the
       power straps.
     - the top's global route of 656826b, whose band report shows no
       overflow in the south band, the north band or the middle rows, with
       the north band's met1 at 72% and met3 at 52% of capacity. In the
       release 1.3 run the global route has no overflow in any band, and the
       detailed route and ECO end with no router violation and a clean DRC
       (the one met1 spacing marker of 656826b is gone)
   * - R6
     - With records back to back, a zone load held its handshake for as long
       as records came and blocked every later AXI write behind it.
     - minor
     - Zone loads and reads are carried out only while the engine is
       disabled, no record is active and the core is out of reset, and are
       otherwise refused at once with SLVERR. The host's load sequence is
       specified.
     - ``+test=access`` (a zone write during a record gets SLVERR at once and
       a following register write completes)
   * - R7
     - A record ending at s7 (8 samples per column, offset 1) was decided in
       its last word, yet latency was counted from the cycle after it, one
       cycle off.
     - minor
     - Resolved with R1. Latency counts from the word that completes the
       deciding segment.
     - ``+test=records`` (latency of records ending at s7 and at s15),
       ``+test=workload`` (longest latency under sustained records)
   * - R8
     - The stage figure of 10.5 ns and the SRAM read figure of 0.38 to
       0.53 ns left out the derates that they claimed to include.
     - minor
     - Restated as about 10.0 ns and 0.42 to 0.58 ns.
     - flat timing at ss and ff
   * - R9
     - 4,450 by 1,245 um is 3.6 to 1, not four to one, and P0's far pins lie
       about 0.75 mm beyond the bank, not one partition width.
     - minor
     - Ratio and distance restated, with the reason why the strip stays
       under four to one.
     - the top's placement and global route. The outline at RTL freeze,
       4,372.8 by 1,253.9 um, is 3.5 to 1. The routed strip of 656826b is
       4,742.6 by 1,253.9 um (3.8 to 1), wider because its partitions are
       built at 38% utilization, and misses the die area goal (open, see
       the README)
   * - S1
     - Acquisition stops in mid-record. No further word ends the record, so
       ACTIVE stays high after the host clears ENABLE, and every zone load is
       refused for good.
     - serious
     - CONTROL.ABORT, written with ENABLE clear, closes the open record
       without an event, and ACTIVE falls.
     - ``+test=access``
   * - S2
     - ``rst_n`` falls just before the ``clk`` edge of a zone write. Core
       registers that drive the SRAM pins were still cleared asynchronously,
       so the macro could capture a mix of old and cleared address bits.
     - serious
     - Every ``clk`` register that drives an SRAM pin or is read by the AXI
       side, and its fan-in, takes the synchronous core reset or none. Every
       AXI register takes the synchronous AXI reset. The synchronizer stages are
       counted in the minimum reset lengths.
     - ``+test=resets``, ``+test=sweep``. Zero-delay simulation shows only
       the outcome at the ports. What prevents the fault is the structure,
       in which no register that drives an SRAM pin or is read by the other
       clock has an asynchronous clear, and those that are reset take
       ``core_srst_n`` or ``axi_srst_n``.
   * - S3
     - A zone write is accepted just as a core reset begins. The core drops
       the request, and the AXI side either waits for an answer that never
       comes or answers OKAY for a word that was never written.
     - serious
     - The AXI side answers a zone access only after the core acknowledges
       the SRAM access, and answers SLVERR when it sees the core in reset
       first. The core reset lasts at least 8 ``clk`` cycles, so the AXI side
       always sees it before the core leaves reset.
     - ``+test=resets``, ``+test=sweep`` (a zone write and a zone read hit by
       a core reset in every cycle)
   * - S4
     - The host writes a zone's mode one cycle after a start word. The zone
       combine read the modes when the record's first word reached it, six
       cycles later, so the record ran with the old column setting and the
       new mode, against the rule that settings take effect at the next
       start.
     - minor
     - All settings are captured at E1 with the start word and carried down
       the pipeline to the zone combine.
     - ``+test=access``
   * - S5
     - A word has a must-not hit at slot 3 and a must-intersect hit of another
       zone at slot 10. The event reported the later hit in its hit mask,
       although the record was decided at slot 3.
     - minor
     - At a violation the hit mask holds only hits with their first slot at
       or before the deciding slot, besides the hits of earlier words.
     - ``+test=access`` (a later hit of another zone in the deciding word),
       ``+test=model``
   * - F1
     - The proposed pin order brings every zone's lower half-word to the
       partition's south edge. The lower half-words of zones 0 to 3 are
       registered in the north band, so each of those 128 nets would cross
       both SRAM rows through the gaps, 1,083 um more wire to every
       partition. Zone 3 to P0 would grow from 2.76 to 3.84 mm, about
       0.45 ns more at ss on the one group that already missed its budget.
     - medium
     - Not adopted, since no placement at 50% routed with the new order
       (*Partition utilization*). Had it been, the upper SRAM row would be
       placed MX like the lower row, so that its port 1 registers face the
       middle channel and each half-word crosses one row at most.
     - the partition's trial global routes at 50%
   * - F2
     - The flat figures before the revision were measured on the routes that
       the proposed order replaces, so a budget revised from them would fit
       a different top.
     - low
     - Not adopted with F1. The revision is taken from the routes that stay.
     - flat timing at ss and ff after the revision
   * - G1
     - The R port reads the lower half-word and the 1RW port the upper one.
       With the upper row MX and the lower row R0 only the lower half-words
       face the middle channel, and the upper half-words of zones 4 to 6 leave
       on the south side and climb the whole bank: 320 nets in the lower part
       of an 80 um gap, against 128 in 100 um in release 1.3. Both rows MX
       keep the load of release 1.3 (128 nets down and 96 up, one row each).
     - high
     - Both orientations were routed globally (*Strip outline*, E2 and E3).
       E2 routed with no overflow after its repairs. E3, with both rows MX
       and gaps narrowed to 60 and 32.5 um, overflowed in the gaps on met4.
       No orientation was adopted.
     - top global routes E1 to E3
   * - G2
     - The south edge carries 355 pins on 322.92 um, 0.91 um a pin, with only
       351 met4 tracks, so the pin row may not be placeable, and met2 near the
       edge keeps no track for routing.
     - high
     - The pins were placed without error on met2 at 322.92 and 337.64 um,
       and the partition routed globally in E5. Detailed routing near the
       edge was not run.
     - partition floorplans and global routes of *Strip outline*
   * - G3
     - The requirements place eight SRAMs and allow 6 to 8 zones, and the
       change is sized for seven. At eight zones the south edge needs 387
       pins and the gap 384 climbing nets.
     - medium
     - Not adopted. The design has ``ZONES`` = 7, and no run at eight zones
       was made.
     - not run
   * - G4
     - The requirements start partitions at 50%, and the change takes 46%
       without a reason.
     - medium
     - The reason is the partition's routing: at 50% the pins by half-word
       left 602 routing cells over (*Partition utilization*, attempt C).
       Not adopted.
     - partition trial global routes at 44 to 50%
   * - G5
     - The terms of the proposed strip add to 4,372.12 um, not 4,371.4, so
       0.64 um remains, and rounding to the site grid could use it up.
     - medium
     - The floorplan rounds every column start to the site grid and gave
       4,371.38 um, inside the outline. The outline check of the attempts
       stops the floorplan with the shortfall.
     - top floorplans of E1 and E2
   * - G6
     - The port groups of ``zone_data`` change edges, so the budget set would
       need a revision, of which the requirements allow one.
     - medium
     - Not adopted. The budget set of release 1.3 stays with its floorplan.
     - not run
   * - G7
     - The strip shrinks by about 370 um and P2 and P3 move, so the front
       end's sample outputs and the trigger inputs must follow.
     - medium
     - Not adopted. The pins of release 1.3 stay (*Quornet-ZTE integration*).
     - not run
   * - G8
     - Column gaps of 39 um hold the macros' halos, straps and pin access as
       well as the climbing nets, and the change gives no power grid or IR
       run.
     - low
     - Not adopted. E1 and E2 routed globally with 39 um gaps. The power grid,
       IR drop and detailed routing of those gaps were not run.
     - top global routes E1 and E2
   * - G9
     - The change does not say what slot 0 does at a record start or at
       ``rec_last``, or with a column boundary at the word boundary.
     - low
     - The change moves pins only, and the slot logic stays that of release
       1.3. Not adopted.
     - not run, since no logic changed
   * - G10
     - The broadcast's shortest wires get shorter, from the north band beside
       P1 and P2, so one minimum budget must cover both the shortest and
       the longest path.
     - low
     - Not adopted. Flat hold on the attempts was not run.
     - not run
   * - H1
     - The reduction must keep the result exactly: slot -1 gives 0, slots 0
       to 7 give 1 plus their place and slots 8 to 15 give 9 plus theirs,
       with enables applied before it. The half boundary is written in
       three places, and an encoder left at default widths would truncate.
     - low
     - The encoder takes its width from the package and derives its output
       width from it. The half boundary is HALF_SLOTS in the partition. The
       change is kept as a patch (*Partition at the outline's width*), not
       in the RTL, since no partition built with it has routed yet.
     - the partition's locked bench on the patched RTL, which compares
       ``res_hit`` and ``res_first`` with its reference on every valid word
       (9 of 9 items)
   * - H2
     - The top's bench sees ``res_first`` only through the deciding zone of
       a word, so a rank error between slot -1 and the lower half, or
       between the halves, could pass it.
     - medium
     - Mutants on the new lines must be caught. Of the 20 drawn at the
       partition, 6 fell on the reduction (a result register stuck, the
       encoder's constant inverted, slot -1's term stuck at 1) and all were
       caught, by the partition's bench.
     - partition mutants (2 of 2 items), both levels' benches and coverage
   * - H3
     - The E4 to E5 cycle now holds the comparators and an 8-input priority
       encoder, about 6.4 ns of 11.76 at ss by estimate, and the E5 to E6
       path shrinks to one gate between two clock gates, a hold risk at ff.
     - low
     - Setup was +0.382 ns at ss at W7's global route. Hold at ff after
       routing was not reached.
     - W7's global route
   * - H4
     - The partition loses 56 flops, about 14 a chain.
     - low
     - The chains are stitched by location in the flow and keep equal
       lengths. Not run, since no trial reached a routed database.
     - not run
   * - H5
     - The reduction removes at most 28 of 725 south crossings and 56 of 598
       north ones, and only if each encoder stays on the comparators' side.
     - high
     - Confirmed: 746 and 611 crossings in W2, within the placer's noise.
       The reduction alone does not make the partition route, and the
       routing measures were tried beside it (*Partition at the outline's
       width*).
     - crossing counts of W2
   * - H6
     - A diode at every input of every long net is 6,000 to 12,000 diodes,
       5 to 10% of the core.
     - high
     - Confirmed: 15,341 diodes and GRT-0232. Diodes go only to inputs
       farther than 100 um from any other pin of their net (353).
     - W4 and *Partition antennas: diodes before the global route*
   * - H7
     - The antenna ratio fails on met2 stubs over 70 to 140 um and on met3
       and met4 stubs over 30 to 60 um into a gate, and a diode joined only
       through an upper layer protects nothing.
     - medium
     - The repairs after global route stay, with their 30% margin. No
       trial has finished its detailed route, so no antenna check ran on one.
     - not run
   * - H8
     - Removing the reserve on met3 and met4 repeats E5, which needed the
       clock rules off.
     - medium
     - The clock rules stay on. W4 and W7 reached no overflow with them and
       their repairs passed.
     - W4, W7
   * - H9
     - Zone columns do not reduce a horizontal cut.
     - medium
     - Not built. Zone rows were tried instead (W3) and made the route
       worse, 1,445 routing cells over.
     - W3
   * - H10
     - Computing the upper half's extents north of the band would save about
       150 crossings.
     - medium
     - The upper extents already lie north of the southern band in W2
       (560 to 610 um), and the taps that cross it serve slots 0 to 4. Not
       built.
     - placement of W2
   * - H11
     - The change needs review rows and a check against the old RTL.
     - low
     - The RTL freeze was lifted for the compare array and result path. This
       table holds the rows, and the locked benches are the check. The
       change stays out of the RTL, as a patch, since it was not built into
       a release.
     - both levels' benches, coverage and mutants
   * - P1
     - The top's setup at global route (+0.010 ns in E1) lies inside what a
       route loses to extraction, and the gaps cannot widen.
     - high
     - The top goes through detailed route and flat timing before its
       floorplan is adopted. With W7's views from its clock tree stage the
       top's setup at global route was +0.050 ns, and its detailed route
       fell only to 19,632 violations in ten rounds, most of them north of
       zone 0's SRAM among displaced diodes. No partition at that width
       routed, so the outline floorplan was not adopted and flat timing was
       not run.
     - top on the outline die with W7's views (*Strip outline*)
   * - P2
     - W = 322.92 um is the outline's ceiling and added cells push the
       partition toward placements that never routed.
     - high
     - The placed area with diodes stays at E1's density: W2 places 881
       um\ :sup:`2` below it and the 353 diodes take 883.
     - placed area of W2 and W4
   * - P3
     - Crossings predicted from the netlist do not predict routing, and the
       38% reference had not been counted at the same cuts.
     - medium
     - The 38% partition was counted at the same cuts (cut budget in *Strip
       outline*), and each trial was judged on its placed database and its
       route.
     - cut budget, W2 to W10
   * - P4
     - One repeater on a long net leaves pieces over the antenna rule, so
       diodes stay, placed before global route.
     - medium
     - Diodes at isolated inputs before global route, repeaters only from
       the flow's repairs.
     - W4, W7
   * - P5
     - E5 reached no overflow only with the clock rules off, and the clock
       slew margin is thin.
     - medium
     - The clock rules stay, though the router dropped one trunk's rule in
       W7 (GRT-0273). Clock slew and port register arrivals were read at
       placement parasitics: slew as in release 1.4, arrivals spread wider
       (0.143 ns from their mean against 0.091).
     - W4, W7 (*Partition at the outline's width*)
   * - T1
     - Only the ends of the SRAM's supply ring are met4 bars, and its long
       sides are met3. Turned, the bars lie parallel to the met5 straps, and
       over every lower edge from 157.23 to 394.55 um at most one net gets a
       via, over three quarters of the range neither.
     - high
     - A 1.6 um met5 rail over each bar, carried over the gaps to the met4
       straps and joined there, at a height that keeps the rails clear of the
       straps (turned_grid.tcl); IR drop reported for zone 3.
     - floorplan stage of each trial (the rails' own clearance checks), IR
       drop of the adopted floorplan's sign-off
   * - T2
     - The turned SRAM covers the middle channel wherever it stands. At the
       east end the exits are less than E3's, which overflowed, and the
       clock trunk's east arm runs into the macro.
     - high
     - Exit budget per gap mouth beside each candidate; (a) and (b) both
       tried at global route; the east arm runs in the south band; met5 over
       the macro left to the router.
     - global route of trials (a) and (b), *Strip with zone 3 turned*
   * - T3
     - The keep-outs leave no room beside the turned SRAM's read pins, and at
       least 57 of zone 3's 64 read registers would land up to about 530 um
       from their pins.
     - medium
     - Read registers and their clock gates locked beside their pins by
       read_registers.tcl, keep-outs lifted over a 20 um strip along each pin
       side.
     - read register distances and zone 3's read slack in the trial record
   * - T4
     - The CI floorplan check fails the revised floorplan in every bank rule,
       its damaged case ``flip_sram`` then fails to fail, and the scripts
       derive four upright columns from ``(zones + 1) / 2``.
     - medium
     - The scripts and the check find the turned SRAM by query and hold the
       new targets; a damaged case with zone 3 set upright.
     - ``make ci`` on the adopted floorplan, with the damaged case
   * - T5
     - A budget in um left 0.06 um, under one site, and c = 15, g = 43.5 came
       out one site past the core.
     - medium
     - The budget is stated in sites, and the floorplan stops with the
       shortfall in sites.
     - floorplan stage of each trial
   * - U1
     - Candidate (b) put 122 nets on the second column gap's 105 tracks and
       left out the 60 nets around the macro and the read bits of zones 2 and
       6 on their way west (127 nets on 105 tracks in the third gap).
     - medium
     - (b) recounted with the detour: gaps beside the macro of 146 and 102
       sites, bank gaps of 134, and the prediction states the expected
       overflow.
     - global route of trial (b)
   * - U2
     - 683.1 um is 99 routing cells, so a top 1 um above a boundary puts the
       south end 5.9 um into its cell, and the long sides reach 4.14 and
       5.3 um into theirs, against 1.07 to 1.47 um for the upright rows.
     - medium
     - Lower edge half a cell above a boundary (389.85 um, 3.45 um at both
       ends), and the column moved west by whole sites until each long side
       reaches 0.5 to 1.7 um into its cell.
     - floorplan stage of each trial; pin access at global route
   * - U3
     - A check within one routing cell of the lower edge passes 393.30 um,
       where a rail comes 0.33 um from a strap.
     - minor
     - The check holds the lower edge within one site, and the flow stops
       when a rail comes within 1.6 um of a strap of the other net.
     - floorplan check; floorplan stage of each trial
   * - U4
     - The change said that ``vssd1`` has met4 plates over the macro. It has
       none (the met4 there is an obstruction), so neither net reaches the
       stock grid.
     - minor
     - Claim removed; both nets reach the grid through the rails alone.
     - floorplan stage of each trial (four rails with their vias)
   * - U5
     - The turned column is 905.52 sites, so the gap east of it cannot be a
       whole number of sites.
     - minor
     - That gap takes the 0.48 site left over, and the check measures it
       against its count as placed.
     - floorplan check
   * - U6
     - Outline, Channels and gaps, Width at the outline, Partition size and
       Clock trees still state release 1.4's floorplan, and no riser was named
       for P3's clock driver.
     - medium
     - Those sections were marked as release 1.4's until trial (a) was
       adopted. Outline now gives the floorplan in force, and Strip length
       and Channels and gaps keep release 1.4's, marked as such. The east
       arm's tap drives the drivers of P2 and P3.
     - plan text
   * - U7
     - The plan's rules hold for ``ZONES`` from 6 to 8, but at 8 the new
       budget leaves 21 sites for five gaps.
     - minor
     - The budget is stated for 6 or 7 zones, and the floorplan stops with
       the shortfall at 8.
     - plan text; the floorplan stage's length check
   * - V1
     - The SRAM clock lag must give 0.07 to 0.17 ns after routing, but
       routing moved the AXI tree's 0.40 ns lag at the tree stage to a
       0.298 ns lead at ss, and one ``buf_8`` moved zone 3's ``clk0`` by
       0.28 ns, so a lag set at the tree stage does not decide the routed
       slack.
     - high
     - The lag is a routed figure for each SRAM clock pin, measured on the
       extracted top at ss against the mean arrival of the top's ``clk``
       registers, bounded below by the sensitivity run and above by hold into
       the SRAM at ff, and trimmed in the ECO stage with delay cells at the
       pin.
     - sensitivity run and SRAM clock pin table of trial (n1) of the margins
       stage; the release run is not made
   * - V2
     - Every antenna figure since release 1.1 was taken with the diodes on
       every long net in place. Without them (release 1.0) detailed routing
       left 281 nets over the limit where the global route had seen none.
     - high
     - The rule is narrowed by a trial routed in full: diodes stay on the
       repeater inputs of long nets, on partition pins and where the global
       route's repair finds them. If the trial's ``check_antennas`` count
       after detailed routing is well above the 15 or so inputs that the
       ECO's rounds clear, the classes that violate keep their diodes.
     - counts by class of trial (g) after its route stage: the rule is kept
   * - V3
     - The mouth of the west bank gap is full of through wires on met1 to
       met3. Holding a fifth back there overflowed 49 routing cells
       elsewhere, a third over both gaps 664, and its 475 diodes take cells,
       not tracks.
     - medium
     - A per-layer track budget of the mouth from release 2.0's global route,
       and part of P0's and P1's zone words moved out of the mouth until the
       held-back fifth passes with no overflow anywhere.
     - mouth track table; global routes of trials (m1) to (m3), which
       overflowed (open)
   * - V4
     - The corner ratio of 2.0 to 2.2 came from rising arcs at the tables'
       middle entries, which lie at other slews and loads in each corner. A
       lag sized on it could fall 0.05 ns short.
     - medium
     - The ratio is measured by a committed script on a stated cell set (an
       FO4 stage and the flops' clock to output, both edges, each at its own
       slew and a common load), the largest at ss and the smallest at ff,
       and the plan gives the method and the figures.
     - the ratio script's output in *SRAM read window*, and its use in the
       sensitivity run
   * - V5
     - The window takes 0.10 ns from every crossing's hold in the ECO's
       routed measurement, while the clock ECO realigns every tree when the
       worst hold is below -0.1 ns. The crossing at +0.013 ns would then sit
       near -0.08 ns and trip it.
     - medium
     - The alignment's trip counts paths within one clock, and crossing hold
       is mended with delay cells at the endpoints, sized for the window and
       0.02 ns at ff.
     - trial (g)'s ECO log (-0.041 ns within one clock, no alignment);
       margins stage of trial (n1), hold at ff with the window +0.0004 ns
   * - W1
     - The lag cells that the ECO adds after the clock alignment are never
       legalized: they stay locked at the SRAM pin's centre, inside the
       macro, stacked on each other.
     - high
     - Each kept lag cell joins the ECO's set of changed cells, which it
       legalizes.
     - margins stage on release 2.0's top (trial (n)): placement check and
       sign-off's DRC
   * - W2
     - With the narrowed rule the SRAM inputs lose their diodes, and an
       antenna edit at an SRAM input puts a ``buf_8`` at every macro input of
       the net, 0.25 to 0.32 ns at ss each, after the lag was sized.
     - high
     - The narrowed rule is not kept, so SRAM inputs keep their diodes. The
       antenna edits themselves are unchanged, since a change would alter
       release 2.0's ECO stage; the sensitivity run after the margins stage
       decides whether a round moved an SRAM path.
     - antenna counts of trial (g); sensitivity run of trial (n)
   * - W3
     - Logic inputs lose diodes that release 2.0 showed violating, and the
       bar of about 15 inputs is a count after the ECO's rounds, while
       release 2.0's first route already left 52 with every diode in place.
     - medium
     - Each class judged at the first route against release 2.0's counts by
       class.
     - antenna counts of trial (g) (logic 9 to 41: the rule is kept)
   * - W4
     - Hold between the clocks is no longer bounded by the alignment, and
       one ``dlygate4sd1_1`` an endpoint (0.14 to 0.16 ns at ff) leaves an
       endpoint at -0.174 ns near -0.02 ns.
     - medium
     - Delay cells at each endpoint in rounds, timed again after each round,
       up to four, while setup at ss keeps 0.3 ns after the cell.
     - margins stage log of trial (n) and hold with the window at sign-off
   * - W5
     - A ``clkbuf_1`` at an SRAM clock pin (6.9 fF) gives about 0.115 ns of
       slew at tt, and nothing checks it.
     - medium
     - Lag cells are ``clkbuf_2`` (about 0.08 ns), and the lag table prints
       each pin's slew. The pins' own ``clkbuf_1`` cells of trial (g) are not
       kept.
     - margins stage log of trial (n); sign-off's clock checks
   * - W6
     - The ECO's lag is the late arrival at ss, while flat timing's clock
       table gives the arrival midway between early and late, so one pin has
       two figures.
     - minor
     - Both are stated with their definition where they are quoted. Open:
       the table is not changed.
     - integration notes, section Zone memories
   * - W7
     - A negative setup estimate stopped the ECO before its route, although
       the plan gives the decision to the sensitivity run.
     - minor
     - The estimate is reported and the sensitivity run decides.
     - margins stage log of trial (n)
   * - X1
     - The stage sizes its lag and hold cells before its route, with the new
       nets unextracted, and its antenna rounds may then buffer an SRAM
       input; nothing in the stage times its routed result.
     - high
     - Sign-off and the sensitivity run of ``make flat`` time the routed
       result, and either fails on a negative path. Open: the stage itself
       does not stop, and SRAM inputs are still mended by buffers (row W2).
     - sign-off and ``make flat`` on trial (n)
   * - X2
     - An endpoint that the crossing step skips for want of setup gets the
       kit's delay cell anyway, which has no setup guard, and endpoints left
       under the margin do not stop the stage.
     - high
     - Open. On release 2.0's top no endpoint was skipped and none was left
       (the stage's log); a route that moves the AXI tree further could
       leave more.
     - margins stage log of trial (n)
   * - X3
     - The flow's stages see no window in setup either, so a crossing with
       less than 0.10 ns of setup after the route fails sign-off, and the
       stage mends only hold.
     - medium
     - Open; sign-off's setup with the window decides. On release 2.0's top
       the worst crossing setup, ``u_axi.zone_req`` to zone 3's ``addr0[2]``,
       is captured at the clock pin that takes the lag.
     - sign-off of trial (n)
   * - X4
     - The stage reads the mode ``func`` only, so a crossing that is short
       only in mode ``shift`` is not mended.
     - medium
     - Open; sign-off and flat timing read both modes.
     - sign-off and ``make flat`` of trial (n)
   * - X5
     - ``make flat`` takes sign-off's netlist and parasitics whenever they
       exist, so a flat run after ``make top-margins`` and before sign-off
       times the older top.
     - medium
     - Open. ``make signoff`` runs sign-off before flat timing, so the release
       run reads the right files; the flat run prints its sources.
     - source line of each flat run
   * - X6
     - The guard fails open: a shell with ``ZTE_WITHOUT_WINDOW`` set drops the
       window from sign-off, flat timing and the views without a message.
     - minor
     - Open. Only ``flow/zte/config.mk`` sets it, for the flow's stages.
     - none yet
   * - X7
     - The stage's reproduction from a clean build is unproven: the edited
       constraints, ``config.mk`` and ``clock_eco.tcl`` send the top back to
       synthesis. The clock split is off because a second split would reuse
       the ECO stage's cell name, so a leaf over 150 ps at tt would stay.
     - minor
     - ``make top-margins`` on release 2.0's build, from the committed flow,
       is compared with trial (n); the full rebuild is left to the release
       run.
     - verification run of runs/hand-off-margins.rst; the release run

