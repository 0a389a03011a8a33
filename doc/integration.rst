=============================
Quornet-ZTE integration notes
=============================

Quornet-ZTE is delivered as one block, ``zte``, a strip placed between the
acquisition front end (south) and the timebase and acquisition memory
controller (north). It holds four instances of the channel partition
``zte_channel``, hardened once and placed as ``u_channel_0`` to
``u_channel_3``, seven zone SRAMs and the top's own logic. Its function is
specified in *Quornet-ZTE specification* and its ports and registers in
*Quornet-ZTE ports and registers*.

Instance
========

The block is instantiated once as ``zte`` and takes no parameters. The number
of zones is fixed in the package ``zte_pkg``, which must be compiled before
the other sources. ``design.json`` lists the sources in a working order. Kit
cells appear only inside the wrappers ``zte_zone_ram``, ``zte_clock_gate``,
``zte_reset_sync`` and ``zte_sync``, so a simulation of the RTL needs the
models of ``sky130_sram_2kbyte_1rw1r_32x512_8`` and
``sky130_fd_sc_hd__sdlclkp_1`` and nothing else from the kit.

Clocks
======

``clk`` (82.5 MHz) and ``axi_clk`` (41.25 MHz) must come from one source.
``axi_clk`` is ``clk`` divided by two, and its rising edges are aligned with
every other rising edge of ``clk`` at the strip's pins. Paths between the two
clocks are timed as synchronous paths one ``clk`` period long, so the chip's
clock tree must balance the two clocks against each other like one clock.
The AXI ports are timed against ``axi_clk`` at the boundary, and the sample
and event ports against ``clk``. Uncertainty and port delays are given in
*Quornet-ZTE specification*, section Clocks.

Resets
======

Both reset ports are active low and pass through synchronizers inside the
block, so in functional operation they can be asserted and released at any
time, without regard to the clocks. Each must be held low for at least its
minimum length, which covers every synchronizer, pipeline and handshake that
it clears.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Port
     - Minimum low time
     - First transfer after release
   * - ``rst_n``
     - 8 ``clk`` cycles
     - the sample word sampled at the fifth ``clk`` rising edge after
       ``rst_n`` rises
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - a transfer waiting from the third ``axi_clk`` rising edge after
       ``axi_rst_n`` rises, accepted at the fourth

The two resets may be asserted together or alone, in any order. A core reset
keeps the AXI registers, and an AXI reset lets an open record run to its end.
``evt_valid`` falls as soon as ``rst_n`` falls. What each reset shows at the
ports is given in *Quornet-ZTE ports and registers*, section Reset behaviour.

With ``test_mode`` high the synchronizers are bypassed and the reset ports
drive every internal reset directly, which serves scan test only. The zone
memories are not initialized at power-up, so the host must load every zone
that it enables.

Pins
====

The pins of the strip are placed by the top's floorplan on these edges. Their
exact positions follow from the top's placement.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Pins
   * - south
     - ``smp_data``, with each channel's 128 bits straight below the sample
       pins of its own partition. ``smp_valid``, ``smp_start``,
       ``smp_offset``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and the
       top's own scan chains sit at the centre, below the bank. Each
       partition's scan chains sit below that partition.
   * - north
     - ``evt_valid`` and ``evt_data``, above the centre of the bank
   * - west
     - ``s_axi_*``, ``axi_clk`` and ``axi_rst_n``, within the height of the
       north band
   * - east
     - none

The outline and the order of partitions and SRAMs along the strip are given in
*Quornet-ZTE specification*, section Floorplan. Power enters on the top's
horizontal met5 straps, which the chip grid continues at the strip's west and
east ends (same document, section Power).

Partition constraints
=====================

The four partition instances share one abstract and one constraint set. The
mode ``func`` constraints (``constraints/zte_channel_func.sdc``) and the mode
``shift`` constraints (``constraints/zte_channel_shift.sdc``) both read the
port budgets from ``constraints/zte_channel_budgets.tcl``, which holds the
table of *Partition port budgets*, section Revised set. A budget counts from the
mean clock arrival at the partition's registers, and the top must meet it at
every instance, the nearest and the farthest alike. The partition's timing
views are written with no driving cell on ``clk`` and with its clock tree
built, so that the top sees the tree's own insertion delay.

Views
=====

``make views`` writes the hand-off views of both levels under
``build/views/LEVEL`` from the databases that sign-off reads, which are the
routed databases after their ECO stage (``make channel-eco``, ``make
top-eco``). Nothing of it is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Source and state
   * - ``LEVEL.gds``
     - the level's final GDS; the top's holds the four partition instances
       and the seven SRAMs, merged by the flow, and the sign-off command's
       DRC and LVS read that merged GDS
   * - ``LEVEL.lef``
     - for the partition, the abstract on which the top was built, with the
       antenna areas of its pins; for the top, the abstract of the routed top
   * - ``LEVEL.v``
     - the final netlist without physical-only cells
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - parasitics extracted with the kit's rules for that corner
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing view of mode ``func``, one corner a session, with the clock
       tree propagated and no driving cell on the clock
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the committed constraints of each mode, read on the final database
       and written out whole: for the partition, the one constraint set of
       all four placed instances, with the revised budgets in it

The timing views of the partition that the top reads are those of ``make
channel-abstract``, written from the same database one corner a session.

Scan
====

The scan ports are ``scan_en``, ``test_mode``, ``scan_in[19:0]`` and
``scan_out[19:0]``. Every flop is a scan flop, and the flow swaps each flop for
its scan twin before placement and stitches the chains by location.

.. list-table::
   :header-rows: 1
   :widths: 16 22 12 50

   * - Chains
     - Flops of
     - Clock
     - Stitching
   * - 4k to 4k + 3
     - ``u_channel_k``
     - ``clk``
     - in the partition after global placement, 1,993 flops in chains of
       499, 499, 499 and 496, chain 4k the southernmost
   * - 16 to 18
     - the top
     - ``clk``
     - at the top after global placement, 820 flops in chains of 274, 274
       and 272, snaked along the bands
   * - 19
     - the top
     - ``axi_clk``
     - at the top after global placement, 134 flops

In the RTL ``scan_out`` is tied to 0. The chains are shifted end to end in a
gate-level simulation of each level (``make scan``). In functional operation
``scan_en`` and
``test_mode`` must be held low. Scan shift is described in *Quornet-ZTE
specification*, section Scan.

Zone memories
=============

Each zone memory is a ``sky130_sram_2kbyte_1rw1r_32x512_8`` from
``sky130_sram_macros``. The kit gives its Liberty view at the typical corner
only (1.8 V, 25 C). Timing at ss and ff uses that view with a 10% derate on
the macro's delays, so every figure of a path through an SRAM at those corners
is an estimate. The build also adjusts two kit views at run time.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Adjustment
   * - LEF
     - The kit states no antenna values. Each input pin is given the gate
       area of a small cell input (0.06 um\ :sup:`2`), so that antenna repair
       protects it. The macro's real gate areas are not known.
   * - Liberty
     - The kit's 0.04 ns maximum transition on the address and mask pins,
       which no kit cell can drive, is dropped. The slew at those pins is then
       bounded only by the design-wide transition limit of the top's
       constraints.
