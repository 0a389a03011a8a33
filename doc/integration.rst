=============================
Quornet-ZTE integration notes
=============================

Quornet-ZTE is delivered as one hard block, ``zte``, a strip placed between the
acquisition front end (south) and the timebase and acquisition memory
controller (north). It holds four instances of the channel partition
``zte_channel``, hardened once and placed as ``u_channel_0`` to
``u_channel_3``, seven zone SRAMs and the top's own logic. Its function is
specified in *Quornet-ZTE specification* and its ports and registers in
*Quornet-ZTE ports and registers*.

The block of these notes is release 2.1, signed off on the flow and RTL of
f49a6df (*Quornet-ZTE*, section Status): sign-off reads the routed top after
its trim stage (``6_final.odb`` of ``make top-trim``), which follows the ECO,
margins and route mend stages. Its sign-off gives setup +0.361 ns at ss,
+3.497 ns at tt and +4.353 ns at ff, hold +0.188, +0.059 and +0.024 ns with
the clock pin window, port skew at ss of 0.426 ns for ``clk`` and 0.392 ns for
``axi_clk``, 230.4 mW and 1.06% of drop. Setup, hold, port skew, slew,
capacitance, antennas, routing, DRC and LVS pass at both levels. The worst
setup path ends at an SRAM address pin, and that slack, the power and the drop
are estimates (section Zone memories). The partition is release 1.4's, rebuilt
unchanged, and its figures are those of release 1.4's partition.

The other figures of these notes come from the release run of release 2.0, a
clean build at c499105, whose top had neither the AXI reset change nor the
margins, mend and trim stages, or, where they say so, from the margins stage's
trial (n1) on release 2.0's build. Each table or paragraph names the part of
that run that gave it. They have not been measured again on release 2.1. The
outline, the pins and the floorplan are the same in both releases. Positions
are given in um from the strip's south-west corner.

Instance
========

The block is instantiated once as ``zte`` and takes no parameters. The number
of zones is fixed in the package ``zte_pkg``, which must be compiled before
the other sources. ``design.json`` lists the sources in a working order. Kit
cells appear only inside the wrappers ``zte_zone_ram``, ``zte_clock_gate``,
``zte_reset_sync`` and ``zte_sync``, so a simulation of the RTL needs the
models of ``sky130_sram_2kbyte_1rw1r_32x512_8`` and
``sky130_fd_sc_hd__sdlclkp_1`` and nothing else from the kit.

Outline
=======

The strip is 4,372.76 by 1,253.92 um (5,483,091 um\ :sup:`2`), the outline
fixed with the neighbours, with its long edges facing them. The partitions and
the SRAM bank fill the middle rows. The south band (y 5.44 to 155.04) and the
north band (y 1,077.65 to 1,248.48) hold the top's logic along the edges that
face the neighbours. The positions below were read from the routed top by
flow/zte/pin_report.tcl.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Region
     - x (um)
     - y (um)
   * - die
     - 0 to 4,372.76
     - 0 to 1,253.92
   * - core
     - 5.52 to 4,367.24
     - 5.44 to 1,248.48
   * - ``u_channel_0``
     - 25.30 to 415.38
     - 155.04 to 1,077.12
   * - ``u_channel_1``
     - 435.16 to 825.24
     - 155.04 to 1,077.12
   * - SRAMs of zones 0 to 2 (R0), west to east
     - 905.35 to 1,588.45, 1,627.55 to 2,310.65, 2,348.83 to 3,031.93
     - 661.11 to 1,077.65
   * - SRAMs of zones 4 to 6 (MX), below zones 0 to 2
     - as zones 0 to 2
     - 157.23 to 573.77
   * - SRAM of zone 3 (MXR90)
     - 3,104.08 to 3,520.62
     - 389.85 to 1,072.95
   * - ``u_channel_2``
     - 3,567.30 to 3,957.38
     - 155.04 to 1,077.12
   * - ``u_channel_3``
     - 3,977.16 to 4,367.24
     - 155.04 to 1,077.12

Zone 3's SRAM stands turned in a column of its own at the bank's east end, its
port 0 facing west and its port 1 east (see Zone memories). The outline is
derived in *Quornet-ZTE specification*, section Length with zone 3's SRAM
turned, and release 1.4's strip, 4,742.6 um long, in the sections before it.

Pins
====

Signal pins lie on the die edge, on met2 along the long edges and on met3 at
the west end. Supply pins are on met5 at both ends (see Power).

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Edge, neighbour
     - Layer
     - Pins
   * - south, acquisition front end
     - met2
     - ``smp_data``, each channel's 128 bits straight below the sample pins
       of its own partition. ``clk``, ``rst_n``, ``scan_en``,
       ``smp_offset``, ``smp_start``, ``smp_valid``, ``test_mode`` and the
       top's scan chains 16 to 19 at the centre, below the bank. The scan
       chains of each partition below that partition.
   * - north, timebase and acquisition memory controller
     - met2
     - ``evt_data`` and ``evt_valid``, above the centre of the bank
   * - west
     - met3
     - ``s_axi_*``, ``axi_clk`` and ``axi_rst_n``, within the height of the
       north band (y 1,080.18 to 1,246.10)
   * - east
     - none
     - supply pins only

Sample bus
----------

The bits of ``smp_data`` increase from west to east in every channel, and
every channel has the same pattern relative to its partition. Pins are 0.14 um
wide on met2 and reach 1.0 um into the die. The x figures below are pin
centres.

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 22 22

   * - Channel
     - Bits
     - Lowest bit, x (um)
     - Highest bit, x (um)
     - Partition above
   * - 0
     - ``[127:0]``
     - 28.75
     - 397.67
     - ``u_channel_0``
   * - 1
     - ``[255:128]``
     - 438.61
     - 807.53
     - ``u_channel_1``
   * - 2
     - ``[383:256]``
     - 3,570.75
     - 3,939.67
     - ``u_channel_2``
   * - 3
     - ``[511:384]``
     - 3,980.61
     - 4,349.53
     - ``u_channel_3``

Within a channel each sample occupies 8.28 um, with its bits 0.92 or 1.38 um
apart and bit 0 at the west end. The samples start 23.46 to 23.92 um apart,
with a step of 28.52 um between samples 7 and 8, where the partition has its
``smp_valid``, ``smp_start`` and ``rec_last`` pins. For sample i of channel k,
bits ``[128k+8i+7:128k+8i]``, the x range runs from bit 0 to bit 7 of the
sample.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Sample
     - Channel 0, x (um)
     - Channel 1, x (um)
     - Channel 2, x (um)
     - Channel 3, x (um)
   * - s0
     - 28.75 to 37.03
     - 438.61 to 446.89
     - 3,570.75 to 3,579.03
     - 3,980.61 to 3,988.89
   * - s1
     - 52.21 to 60.49
     - 462.07 to 470.35
     - 3,594.21 to 3,602.49
     - 4,004.07 to 4,012.35
   * - s2
     - 76.13 to 84.41
     - 485.99 to 494.27
     - 3,618.13 to 3,626.41
     - 4,027.99 to 4,036.27
   * - s3
     - 100.05 to 108.33
     - 509.91 to 518.19
     - 3,642.05 to 3,650.33
     - 4,051.91 to 4,060.19
   * - s4
     - 123.51 to 131.79
     - 533.37 to 541.65
     - 3,665.51 to 3,673.79
     - 4,075.37 to 4,083.65
   * - s5
     - 147.43 to 155.71
     - 557.29 to 565.57
     - 3,689.43 to 3,697.71
     - 4,099.29 to 4,107.57
   * - s6
     - 170.89 to 179.17
     - 580.75 to 589.03
     - 3,712.89 to 3,721.17
     - 4,122.75 to 4,131.03
   * - s7
     - 194.81 to 203.09
     - 604.67 to 612.95
     - 3,736.81 to 3,745.09
     - 4,146.67 to 4,154.95
   * - s8
     - 223.33 to 231.61
     - 633.19 to 641.47
     - 3,765.33 to 3,773.61
     - 4,175.19 to 4,183.47
   * - s9
     - 247.25 to 255.53
     - 657.11 to 665.39
     - 3,789.25 to 3,797.53
     - 4,199.11 to 4,207.39
   * - s10
     - 270.71 to 278.99
     - 680.57 to 688.85
     - 3,812.71 to 3,820.99
     - 4,222.57 to 4,230.85
   * - s11
     - 294.63 to 302.91
     - 704.49 to 712.77
     - 3,836.63 to 3,844.91
     - 4,246.49 to 4,254.77
   * - s12
     - 318.09 to 326.37
     - 727.95 to 736.23
     - 3,860.09 to 3,868.37
     - 4,269.95 to 4,278.23
   * - s13
     - 342.01 to 350.29
     - 751.87 to 760.15
     - 3,884.01 to 3,892.29
     - 4,293.87 to 4,302.15
   * - s14
     - 365.93 to 374.21
     - 775.79 to 784.07
     - 3,907.93 to 3,916.21
     - 4,317.79 to 4,326.07
   * - s15
     - 389.39 to 397.67
     - 799.25 to 807.53
     - 3,931.39 to 3,939.67
     - 4,341.25 to 4,349.53

Event bus and centre pins
-------------------------

The pins of each centre group follow each other at a pitch of 0.92 um, and
every bus in them increases from west to east.

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - Edge
     - x (um)
     - Pins, west to east
   * - north
     - 2,185.23 to 2,229.39
     - ``evt_data[0]`` to ``evt_data[47]`` (bit 47 at 2,228.47), then
       ``evt_valid``
   * - south
     - 2,176.03 to 2,188.91
     - ``clk``, ``rst_n``, ``scan_en``, ``smp_offset[0]`` to
       ``smp_offset[8]``, ``smp_start``, ``smp_valid``, ``test_mode``
   * - south
     - 2,189.83 to 2,196.27
     - ``scan_in[16]``, ``scan_out[16]`` and so on to ``scan_in[19]``,
       ``scan_out[19]``

AXI pins
--------

The west end carries the AXI port, its clock and its reset at a pitch of
1.36 um on met3. The pin placer put the buses in the character order of their
names (bit 10 before bit 2), not in bit order.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - y (um)
     - Pins, south to north
   * - 1,080.18
     - ``axi_rst_n``
   * - 1,081.54 to 1,099.22
     - ``s_axi_araddr`` bits 10 to 15, then bits 2 to 9
   * - 1,100.58 to 1,101.94
     - ``s_axi_arready``, ``s_axi_arvalid``
   * - 1,103.30 to 1,120.98
     - ``s_axi_awaddr`` bits 10 to 15, then bits 2 to 9
   * - 1,122.34 to 1,129.14
     - ``s_axi_awready``, ``s_axi_awvalid``, ``s_axi_bready``,
       ``s_axi_bresp[0]``, ``s_axi_bresp[1]``, ``s_axi_bvalid``
   * - 1,130.50 to 1,172.66
     - ``s_axi_rdata`` bits 0, 10 to 19, 1, 20 to 29, 2, 30, 31, 3 to 9
   * - 1,174.02 to 1,178.10
     - ``s_axi_rready``, ``s_axi_rresp[0]``, ``s_axi_rresp[1]``,
       ``s_axi_rvalid``
   * - 1,179.46 to 1,221.62
     - ``s_axi_wdata`` in the bit order of ``s_axi_rdata``
   * - 1,222.98 to 1,231.14
     - ``s_axi_wready``, ``s_axi_wstrb[0]`` to ``s_axi_wstrb[3]``,
       ``s_axi_wvalid``, ``axi_clk``
   * - 1,242.02 to 1,246.10
     - ``s_axi_awaddr[1]``, ``s_axi_awaddr[0]``, ``s_axi_araddr[1]``,
       ``s_axi_araddr[0]``

Partition scan pins
-------------------

Each partition's chains enter and leave through eight pins below its west end,
0.92 um apart. Under ``u_channel_0`` and ``u_channel_2`` the first two are
1.84 um apart, with bit 7 of the channel's first sample between them.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Partition
     - x (um)
     - Pins, west to east
   * - ``u_channel_0``
     - 36.11 to 43.47
     - ``scan_out[2]``, ``scan_in[3]``, ``scan_in[1]``, ``scan_out[3]``,
       ``scan_in[2]``, ``scan_out[0]``, ``scan_out[1]``, ``scan_in[0]``
   * - ``u_channel_1``
     - 446.43 to 452.87
     - the order of ``u_channel_0`` with 4 added to every index
   * - ``u_channel_2``
     - 3,578.11 to 3,585.47
     - ``scan_out[8]``, ``scan_in[9]``, ``scan_in[11]``, ``scan_out[9]``,
       ``scan_in[8]``, ``scan_out[10]``, ``scan_out[11]``, ``scan_in[10]``
   * - ``u_channel_3``
     - 3,988.43 to 3,994.87
     - the order of ``u_channel_0`` with 12 added to every index

Pins out of bit order
---------------------

``smp_data``, ``evt_data``, ``smp_offset``, ``s_axi_wstrb``,
``s_axi_bresp``, ``s_axi_rresp`` and the top's scan chains 16 to 19 are in
bit order. These pins are not:

- ``s_axi_araddr`` and ``s_axi_awaddr``. Bits 10 to 15 lie south of bits 2
  to 9, and bits 1 and 0 lie apart at the north end of the west edge, beyond
  ``axi_clk``.
- ``s_axi_rdata`` and ``s_axi_wdata``, in the character order of the names
  (0, 10 to 19, 1, 20 to 29, 2, 30, 31, 3 to 9).
- ``scan_in[15:0]`` and ``scan_out[15:0]``, mixed under each partition as
  given above.

Clocks
======

``clk`` (82.5 MHz) and ``axi_clk`` (41.25 MHz) must come from one source.
``axi_clk`` is ``clk`` divided by two, and its rising edges are aligned with
every other rising edge of ``clk`` at the strip's pins. Paths between the two
clocks are timed as synchronous paths one ``clk`` period long, so the chip's
clock tree must balance the two clocks against each other like one clock. The
``clk`` pin is at x 2,176.03 on the south edge and the ``axi_clk`` pin at
y 1,231.14 on the west end, 2.18 mm apart along the strip and 1.23 mm across
it. Uncertainty, port delays, drivers and loads are given in *Quornet-ZTE
specification*, section Clocks.

The port delays count from the clock arrival at the block's own registers,
not from the clock pin. Each is referred to the register nearest the mean
arrival of its clock at the top's registers, ``clk`` for the sample and event
ports and scan chains 0 to 18, and ``axi_clk`` for the AXI port and scan chain
19. A chip register that exchanges data with the block is therefore timed
against an edge that reaches the block's registers one insertion delay after
the pin.

Insertion delay
---------------

The table gives the delay from each clock pin to the clock pins inside, in ns,
with extracted parasitics, each pin's arrival taken midway between its early
and late arrival under the 5% OCV derates. The top's registers are taken from
the clock arrival of every register clock pin in the top sign-off's timing
runs. The partitions' registers are taken from flat timing across both levels,
which gives the mean of each instance's registers at ss and ff only.

.. list-table::
   :header-rows: 1
   :widths: 26 20 18 18 18

   * - Clock pins
     - ss
     - tt
     - ff
     - Run
   * - ``clk`` registers of the top (820), min / mean / max
     - 5.697 / 5.925 / 6.246
     - 3.157 / 3.272 / 3.470
     - 2.051 / 2.120 / 2.243
     - top sign-off
   * - ``axi_clk`` registers of the top (134), min / mean / max
     - 5.433 / 5.627 / 5.912
     - 2.978 / 3.080 / 3.233
     - 1.960 / 2.024 / 2.132
     - top sign-off
   * - registers of ``u_channel_0`` to ``u_channel_3``, mean
     - 5.690, 5.689, 5.794, 5.797
     - not run
     - 2.106, 2.105, 2.132, 2.134
     - ``make flat``

The SRAM clock pins lie on the trunk, ahead of the register trees, and are
clocked earlier than the registers, at 3.813 to 4.381 ns at ss. Zone 3's
``clk0``, the capture clock of the worst setup path, is reached at 4.299 ns at
ss. The table gives each pin as timed in OpenROAD on the routed top with
sign-off's SPEF and constraints, one corner a session, in ns.

.. list-table::
   :header-rows: 1

   * - SRAM
     - ``clk0``, ``clk1`` at ss
     - at tt
     - at ff
   * - zone 0
     - 4.201, 3.813
     - 2.331, 2.134
     - 1.504, 1.384
   * - zone 1
     - 4.197, 4.381
     - 2.328, 2.481
     - 1.501, 1.616
   * - zone 2
     - 4.347, 4.357
     - 2.452, 2.464
     - 1.600, 1.605
   * - zone 3 (turned)
     - 4.299, 4.376
     - 2.427, 2.478
     - 1.583, 1.614
   * - zone 4
     - 3.944, 4.212
     - 2.220, 2.363
     - 1.446, 1.540
   * - zone 5
     - 3.825, 4.324
     - 2.142, 2.447
     - 1.390, 1.596
   * - zone 6
     - 4.251, 4.281
     - 2.392, 2.415
     - 1.558, 1.574

Sign-off checks the skew of the port registers against the mean of their
clock, and it passes at every corner. For ``clk`` the figure is 0.216 ns at
ss against a limit of 0.5 ns, the latest port register being
``zone[5].u_zone_read.upper_word[10]`` at 6.141 ns, and 0.104 ns at tt and
0.066 ns at ff. For ``axi_clk`` it is 0.285 ns at ss against 0.727 ns, the
latest being ``u_axi.zone_wdata[13]`` at 5.912 ns, and 0.153 ns at tt and
0.108 ns at ff.

At the clock tree stage (flow/zte/clock_report.tcl as ``make
top-clock-report`` runs it, on the tree stage's database with placement
parasitics) the ``clk`` registers of the top are reached at 5.325 to 5.674 ns
at ss, those of the partitions at 5.198 to 5.929 ns, counting the partition's
own tree from its timing view (2.505 to 3.149 ns at ss), and the ``axi_clk``
registers at 5.587 to 5.904 ns, 0.313 ns after the top's ``clk`` registers on
average. Routed and extracted, the top's ``clk`` registers are reached 0.502
ns later on average than at the tree stage and the ``axi_clk`` registers
0.109 ns earlier. The ECO
stage reads the routed clocks against the extracted parasitics and aligns them
only where hold misses by more than 0.1 ns. The routed top's worst hold before
the ECO was -0.074 ns, so it aligned none.

Phase of ``axi_clk``
--------------------

The block is signed off with the rising edges of the two clocks coincident at
their pins. Inside, the ``axi_clk`` registers are clocked ahead of the ``clk``
registers, by 0.298 ns at ss, 0.191 ns at tt and 0.096 ns at ff between the
means above, and sign-off times the paths between the clocks with that offset.
The tree stage aims the AXI tree 0.40 ns after the latest ``clk`` branch,
because routing brings it forward (*Top clock tree*, section AXI tree lag). On
this strip routing brought it forward by 0.61 ns at ss against the top's
``clk`` registers, more than the lag. Any skew between the two pins adds to the
offset. Timed in OpenROAD on the release run's final top with sign-off's SPEF
and constraints, one corner a session, the paths between the clocks keep these
slacks:

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup at ss (ns)
     - Hold at ff (ns)
   * - ``axi_clk`` to ``clk``
     - +0.191 (``u_axi.zone_req`` to ``addr0[2]`` of zone 3's SRAM, an
       estimate)
     - +0.013 (``u_axi.cfg_mode[4]`` to
       ``u_delay_line.settings[1].stage_mode[4]``)
   * - ``clk`` to ``axi_clk``
     - +2.184 (to ``u_axi.s_axi_rdata[20]``)
     - +0.284 (to ``u_axi.s_axi_rdata[10]``)

Clock pin window
   The block requires the ``axi_clk`` pin edge within 0.10 ns of the ``clk``
   pin edge, before or after, at every corner and in both modes. Both modes'
   constraints hold that window as clock uncertainty between the two clocks
   (setup 0.46 ns and hold 0.15 ns in place of 0.36 and 0.05 ns), so a block
   that passes sign-off keeps every crossing's setup and hold anywhere in the
   window. The chip's clock tree must keep the two pin edges within it.

The slacks in the table above are release 2.0's, timed with the edges
coincident. In that release the ``axi_clk`` to ``clk`` hold path was the worst
hold path of the whole block at ff, and an ``axi_clk`` edge early by more than
0.013 ns broke it. The top's margins stage mends the paths that the window
breaks (*Quornet-ZTE specification*, section Clocks). On trial (n1) of that
stage, release 2.0's top after the stage (runs/hand-off-margins.rst), the
paths between the clocks keep these slacks with the window in, timed by
``tests/flat/crossings.tcl`` on its sign-off netlist and parasitics, one corner
and mode a session (ns):

.. list-table::
   :header-rows: 1

   * - Paths, mode
     - Setup at ss, tt, ff
     - Hold at ss, tt, ff
   * - ``axi_clk`` to ``clk``, ``func``
     - +0.452, +5.771, +7.823
     - +0.345, +0.060, +0.000
   * - ``clk`` to ``axi_clk``, ``func``
     - +2.053, +6.517, +8.504
     - +1.034, +0.435, +0.173
   * - ``axi_clk`` to ``clk``, ``shift``
     - +28.331, +33.650, +35.765
     - +0.345, +0.060, +0.000
   * - ``clk`` to ``axi_clk``, ``shift``
     - +29.932, +34.396, +36.383
     - +1.078, +0.435, +0.173

The worst setup at ss is ``u_axi.zone_req`` to ``addr0[2]`` of zone 3's SRAM
(an estimate), captured at the SRAM clock pin that the stage gave its lag.
The worst hold at ff, +0.0004 ns in sign-off, is ``u_axi.cfg_source[9]`` to
``u_delay_line.settings[1].stage_source[9]``, a setting behind the stage's
delay cells: the window holds there, with no margin left beyond it.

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

The reset ports are timed only by a maximum delay from the pin, one ``clk``
period (12.121 ns) in mode ``func`` and 40 ns in mode ``shift``, and their
hold is not checked. With ``test_mode`` high the synchronizers are bypassed
and the reset ports drive every internal reset directly, which serves scan
test only. The zone memories are not initialized at power-up, so the host must
load every zone that it enables.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, in one voltage domain. The
SRAMs' ``vccd1`` and ``vssd1`` and the partitions' supplies are joined to these
nets inside the strip. The top's grid is built by ``flow/zte/pdn.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Layer
     - Shapes
     - Joins
   * - met1
     - 0.48 um rails along the standard cell rows
     - the top's cells
   * - met4
     - 1.6 um vertical straps at a pitch of 27.14 um, kept 2 um clear of
       every SRAM and partition
     - the met1 rails
   * - met5
     - 8.4 um horizontal straps from the west edge to the east edge,
       ``VDD`` and ``VSS`` alternating 54.4 um apart (108.8 um per net)
     - the met4 straps, and the met4 supply pins of the SRAMs and the
       partitions

Supply pins
-----------

Every met5 strap ends in a supply pin at both ends of the strip, 23 at each
end and none on the long edges. The chip grid must join every one of them on
met5 at both ends, because the drop below was computed with ideal supplies at
all 46 pin shapes. Each pin is 8.4 um high and reaches 1.6 um into the die
(x 0 to 1.6 at the west end and 4,371.16 to 4,372.76 at the east end).

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Net
     - Pins per end
     - Centres, y (um)
   * - ``VSS``
     - 12
     - 45.9 + 108.8 n for n = 0 to 11 (45.9 to 1,242.7)
   * - ``VDD``
     - 11
     - 100.3 + 108.8 n for n = 0 to 10 (100.3 to 1,188.3)

IR drop and power
-----------------

The specification allows the block a static drop of 3% per rail and takes
10 mW for each SRAM (*Quornet-ZTE specification*, section Power). The locked
sign-off limits share the 3% as 2% for the top level and 1% for each
partition, because the drop inside a partition adds to the top's drop at its
pins. Both runs compute the static drop at tt (1.8 V) from the power of the
bench's workload run (``+test=workload``), each level with ideal supplies at
its own supply pins. The chip's drop up to the strip's pins therefore comes on
top of these figures, and it is the chip's own budget.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level, run
     - Power
     - ``VDD`` drop
     - ``VSS`` drop
     - Limit
   * - top, top sign-off
     - 230.3 mW (estimate)
     - 19.1 mV, 1.06% (estimate)
     - 17.4 mV, 0.97% (estimate)
     - 2%
   * - partition, partition sign-off
     - 30.6 mW per instance
     - 0.57 mV, 0.032%
     - 0.33 mV, 0.018%
     - 1%
   * - both levels added
     -
     - 1.09%
     - 0.98%
     - 3%

The top's worst drops lie at the SRAMs in the middle of the strip, farthest
from both ends (``VDD`` at zone 5's SRAM, x 1,969.1, y 365.5, and ``VSS`` at
zone 1's, x 1,969.1, y 869.38). Zone 3's turned SRAM, which takes its supply
through its own met5 rails, drops 18.2 mV (1.01%) on ``VDD`` and 17.2 mV
(0.95%) on ``VSS``, within the range of the upright SRAMs (15.8 to 19.1 mV on
``VDD``, 13.9 to 17.4 mV on ``VSS``). Of the top's 230.3 mW, the four
partitions count 122.4 mW (30.6 mW each, from the partition's own workload
run), the seven SRAMs about 102 mW (4.58 mW each from their typical view plus
the specification's 10 mW each), and the top's own cells 5.9 mW.

Keep-outs
=========

The hand-off abstract of the top obstructs li1 and met1 to met5 over the whole
outline. The top routes signals on met1 to met5 and its clock trees on met3 to
met5, and met5 carries both the supply straps and the wires that cross the
partitions (146 mm of signal wire on met5 in the top sign-off). Because met5
is the kit's top routing layer, the chip may route on no layer over the strip
and must reach every pin from outside the outline. The block's DRC was run on the
strip alone, and spacing between its edge pins and the neighbours' shapes is
left to the chip's DRC.

The floorplan step sets only the die and the core. The areas below are kept
free inside the strip and need nothing from the chip.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Keep-out
     - Where
     - Made by
   * - soft placement blockage, which admits repair buffers only
     - the 19.78 um channel west of ``u_channel_0`` and between the
       partitions of each pair, the gaps beside the bank (80.11 um west,
       46.68 um east) over the height of the middle rows, and the column gaps
       (39.10, 38.18 and 72.15 um) beside the SRAMs on either side, less the
       read register strips
     - ``flow/zte/blockages.tcl``
   * - read register strips, open to placement
     - 20 um along each long side of zone 3's SRAM, beside its read pins
       (x 3,084.08 to 3,104.08 and 3,520.62 to 3,540.62), where its 64 read
       registers and their two clock gates are placed by script
     - ``flow/zte/blockages.tcl``, ``flow/zte/read_registers.tcl``
   * - no standard cell rows
     - 2.19 to 2.87 um around every upright SRAM, 2.06 (east) to 4.17 um
       (north) around zone 3's, and 2.30 um at the west and east edges and
       2.72 um at the north and south edges of every partition, as measured on
       the routed top
     - the flow's row cutting around macros
   * - no met1 rail or met4 strap of the top's grid
     - 2 um around every upright SRAM and partition, and at least 1 um from
       the long sides of zone 3's SRAM
     - ``flow/zte/pdn.tcl``, ``flow/zte/turned_grid.tcl``
   * - met5 supply rails of zone 3's SRAM
     - four 1.6 um rails over its met4 supply bars (y 392.08, 395.48,
       1,067.32 and 1,070.72 um), from x 3,085.11 or 3,098.68 to 3,534.52
       or 3,548.09 um
     - ``flow/zte/turned_grid.tcl``
   * - met1 to met4 over each SRAM's interior, and met5 over one row of
       routing cells along the edges that carry its data pins (north and
       south upright, west and east for zone 3)
     - during the global route only, removed before detailed routing
     - ``flow/zte/grt.tcl``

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
built, so that the top sees the tree's own insertion delay, and they are
timed on the partition's extracted parasitics read back from SPEF.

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
gate-level simulation of each level (``make scan``), which passed on the
final netlists of the release run. In mode ``func`` the scan ports are timed
with input and output delays of 6.0 ns, and in mode ``shift`` (both clocks at
25 MHz) with 10.0 ns, against the mean arrival of their chain's clock. In
functional operation ``scan_en`` and ``test_mode`` must be held low. Scan shift is
described in *Quornet-ZTE specification*, section Scan.

Zone memories
=============

Each zone memory is a ``sky130_sram_2kbyte_1rw1r_32x512_8`` from
``sky130_sram_macros``. Zones 0 to 2 stand at R0 and zones 4 to 6 at MX, so
that the port 0 sides of both rows face the middle channel. Zone 3 stands
turned at MXR90: its port 0 data, ``addr0[1:0]`` and ``addr1[8:7]`` face west,
``dout1``, ``addr1[1:0]`` and ``clk1`` face east, the end with ``addr1`` and
``csb1`` faces north and the end with ``clk0``, ``csb0``, ``web0`` and
``addr0[8:2]`` faces south. Its supply reaches the grid only through its own
met5 rails (see Keep-outs). The kit gives its Liberty view at the typical corner
only (1.8 V, 25 C). Timing at ss and ff uses that view with a 10% derate on
the macro's delays. These figures rest on that view and are estimates:

- the setup and hold slack at ss and ff of every path that starts or ends at
  an SRAM pin, in sign-off and in flat timing, among them the top's worst
  setup path (+0.060 ns at ss, ``u_column.word_start`` to ``addr0[8]`` of
  zone 3's SRAM) and the ``zone_data`` rows of *Partition port budgets*
- the SRAMs' share of the top's power, 4.58 mW each from the typical view
  plus the 10 mW that the specification assumes for each, and with it the
  top's 230.3 mW
- the top's static drop, which follows from that power
- the arcs through the SRAMs in the top's timing views at ss and ff

Beside sign-off, ``make flat`` runs a sensitivity run that scales the macro's
delays and checks by the kit's corner ratio, measured on the kit's own cells
(*Quornet-ZTE specification*, section SRAM read window), with the clock pin
window in. Every path to or from an SRAM pin must keep positive slack there.
The SRAM clock pins are given a designed lag against the top's ``clk``
registers, trimmed in the top's ECO stage with delay cells at each pin. In
release 2.0 no lag was designed: zone 3's ``clk0`` had lost the 0.28 ns that a
``buf_8`` of an antenna round had given it, and the sensitivity run failed at
its ``addr0[8]`` (-0.048 ns at ss). On trial (n1) of the top's margins stage
(runs/hand-off-margins.rst) one ``clkbuf_2`` at zone 3's ``clk0`` gave it
0.29 ns, the stage's estimate, and the sensitivity run passed with +0.344 ns
at its ``addr0[2]``. The arrivals at the SRAM clock pins, from that run's
flat timing in mode ``func``, midway between the early and the late arrival,
and their lag behind the mean of the top's own ``clk`` registers (5.917,
3.269 and 2.120 ns at ss, tt and ff), in ns:

.. list-table::
   :header-rows: 1

   * - Pin
     - Arrival at ss, tt, ff
     - Lag at ss, tt, ff
   * - zone 0 ``clk0``, ``clk1``
     - 4.112, 2.276, 1.471; 3.803, 2.133, 1.384
     - -1.806, -0.993, -0.649; -2.114, -1.137, -0.736
   * - zone 1 ``clk0``, ``clk1``
     - 4.108, 2.273, 1.468; 4.380, 2.481, 1.616
     - -1.809, -0.996, -0.651; -1.537, -0.789, -0.504
   * - zone 2 ``clk0``, ``clk1``
     - 4.347, 2.452, 1.600; 4.356, 2.463, 1.604
     - -1.570, -0.818, -0.520; -1.561, -0.806, -0.515
   * - zone 3 ``clk0``, ``clk1``
     - 4.682, 2.630, 1.700; 4.375, 2.478, 1.614
     - -1.235, -0.639, -0.420; -1.542, -0.792, -0.506
   * - zone 4 ``clk0``, ``clk1``
     - 3.898, 2.195, 1.433; 4.211, 2.363, 1.540
     - -2.019, -1.075, -0.687; -1.706, -0.906, -0.580
   * - zone 5 ``clk0``, ``clk1``
     - 3.779, 2.117, 1.376; 4.334, 2.454, 1.601
     - -2.139, -1.153, -0.744; -1.583, -0.815, -0.518
   * - zone 6 ``clk0``, ``clk1``
     - 4.251, 2.392, 1.558; 4.314, 2.439, 1.590
     - -1.667, -0.878, -0.561; -1.603, -0.831, -0.529

The stage's own figure for zone 3's ``clk0`` is the late arrival at ss:
-1.707 ns before it and -1.415 ns after, against -1.235 ns midway here.

The build also adjusts two kit views at run time.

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

Views
=====

``make views`` writes the hand-off views of both levels under
``build/views/LEVEL`` from the databases that sign-off reads. For the
partition that is the routed database after its ECO stage (``make
channel-eco``). For the top it is the routed top after its margins stage
(``make top-margins``; release 2.0's after its ECO stage, ``make top-eco``),
with the partition after its ECO merged into its GDS. In the
release run of release 2.0 both levels' views were written by ``make views``
at c499105 (*Quornet-ZTE*, section Status). The views with supply pins, and
every figure of this section, come from ``make views`` run again on release
2.0's databases, with the release's partition abstract, which took 3 minutes
48 seconds at 4 threads. Nothing of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Source and state
   * - ``LEVEL.gds``
     - the level's final GDS. The top's holds the four partition instances
       and the seven SRAMs, merged by the flow, and the sign-off command's
       DRC and LVS read that merged GDS.
   * - ``LEVEL.lef``
     - for the partition, the abstract on which the top was built, with the
       antenna areas of its pins, and for the top, the abstract of the routed
       top
   * - ``LEVEL.v``
     - the final netlist without physical-only cells, with the supply ports
       ``VDD`` and ``VSS`` under the routed database's own net names. Every
       cell has its supply pins connected: ``VPWR`` and ``VPB`` of the
       standard cells on ``VDD``, ``VGND`` and ``VNB`` on ``VSS``, the SRAMs'
       ``vccd1`` and ``vssd1``, and ``VDD`` and ``VSS`` of each partition
       instance.
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - parasitics extracted with the kit's rules and via resistances for that
       corner
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing view of mode ``func``, one corner per tool run, timed on that
       corner's SPEF as read back from the file, with the clock tree
       propagated and no driving cell on the clock. The top's is timed flat,
       with the partition's netlist and SPEF at each instance. Each has
       ``pg_pin VDD`` (``primary_power``) and ``pg_pin VSS``
       (``primary_ground``), a ``voltage_map`` of ``VDD`` at the corner's
       voltage (1.60, 1.80 and 1.95 V at ss, tt and ff) and of ``VSS`` at
       0 V, and ``VDD`` and ``VSS`` as the related power and ground pins of
       every signal pin.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the committed constraints of each mode, read on the final database
       and written out whole. The partition's are the one constraint set of
       all four placed instances, with the revised budgets in it.

The top's timing views are written with both levels linked flat
(``flow/kit/flat_view.tcl``, with the linking of ``make flat``). Each
instance ``u_channel_k`` is the partition's hand-off netlist with the
partition's SPEF of the same corner read at that instance, beside the top's
own SPEF. The SDC of mode ``func`` is read with the driving cell left off
``clk`` and ``axi_clk``. With the partitions linked as their timing views,
OpenSTA's timing-model writer kept only the delay to a partition's clock pin
for the latest ``clk`` sink and lost the partition's own tree, so the ``clk``
view of release 1.3 gave a maximum clock tree path of 2.868 ns against a
minimum of 3.390 ns at ss. ``make views`` now fails when a clock of any
timing view has a minimum clock tree path above its maximum
(``flow/kit/check_views.py``).

The netlist is written with the supply pins by OpenROAD's ``write_verilog
-include_pwr_gnd``. Both routed databases name their supply nets ``VDD`` and
``VSS``, with a port of the same name. OpenSTA's timing-model writer gives
no supply groups, and in the partition's view it lists ``VDD`` and ``VSS`` as
plain inputs. ``flow/kit/supply_pins.py`` therefore replaces any such pins
with the ``pg_pin`` groups and adds the voltage map and the related pins,
after each corner's view is written. The same check then fails ``make
views`` when a netlist lacks the ``VDD`` or ``VSS`` port, when a supply pin
of any instance is not on its net, or when a timing view lacks the
``pg_pin`` groups, its voltage map or the related pins of a signal pin.

.. list-table:: Supplies of the views in the run on release 2.0's databases
   :header-rows: 1

   * - Level
     - Instances in ``LEVEL.v``
     - Supply pins connected
     - Signal pins in each ``.lib``
   * - partition
     - 20,133
     - 80,532
     - 633
   * - top
     - 21,809, of them 4 partitions and 7 SRAMs
     - 87,214
     - 732

Apart from the supply groups, each timing view is equal line for line to the
one of the release run, and each netlist has the same instances and signal
connections. The partition's SDC files and LEF are equal too. The top's SDC
files differ only by the 0.10 ns of uncertainty each way between ``clk`` and
``axi_clk`` that both modes' constraints gained after the release. The
netlists read back in yosys (``hierarchy -check`` with the kit's blackbox
cells with supply pins and the SRAM's model with ``USE_POWER_PINS``) and in
OpenSTA, which linked the top with the partition's netlist at each instance.
Every timing view reads back in OpenSTA.

The flat timing session of the top checks that every loaded net has
parasitics. The supply ports are bidirectional and load only themselves,
since OpenSTA keeps the cells' supply pins off the net, and that check lets
them pass.

Note that the content stamps of the build hash the paths of the build's own
files along with their contents. A build folder given by another ``BUILD``
therefore counts the partition from its floorplan and the whole top as
changed, and the top's synthesis stamp also hashes ``constraints/zte_func.sdc``.
The run on release 2.0's databases kept them with ``make -o`` on the
partition's final GDS, its abstract and the top's ``eco_names.done``, and no
flow stage ran.

.. list-table:: Clock tree paths (ns, rising edge) of the top's views in the
                release 2.0 run
   :header-rows: 1

   * - Corner
     - ``clk`` min, max
     - ``axi_clk`` min, max
     - ``clk`` in release 1.4
     - ``clk`` in release 1.3
   * - ss
     - 3.703, 6.137
     - 5.386, 5.866
     - 3.282, 5.977
     - 3.390, 2.868
   * - tt
     - 2.075, 3.411
     - 2.953, 3.209
     - 1.848, 3.316
     - 1.907, 1.606
   * - ff
     - 1.345, 2.204
     - 1.945, 2.117
     - 1.194, 2.201
     - 1.233, 1.060

The partition's views give release 1.4's clock tree paths (2.505 to 3.149 ns
at ss), since its routed database is release 1.4's.

Data arcs against release 1.3
-----------------------------

This comparison was made on release 1.4's strip, 4,742.6 um long, and was not
repeated on the outline. Release 1.3's top views were written again by that release's
``flow/kit/views.tcl`` on the release 1.4 databases, which are release 1.3's,
and gave the clock tree paths of release 1.3 in the table above. Compared with
release 1.4's views arc by arc, each by the largest difference in its table,
222 of the 2,843 arcs at ss, 74 at tt and 24 at ff moved by more than 0.1 ns.
The pin capacitances are equal. The largest move is 0.70 ns at ss, at the
rising scan inputs of the partition chains (0.41 ns for falling ones). Every
move is the sum of three changes to the session that writes the view. They
were applied one at a time to the same databases, and with all three the
session gave release 1.4's views exactly.

Clock driver
   Release 1.3 kept the SDC's ``buf_2`` driving cell on ``clk`` and
   ``axi_clk``, so its delay stood in every arc of that clock, on top of
   the driver that the integrator puts on the clock pin. Without it, setup arcs
   rise and hold arcs and clock-to-output delays fall by 0.108, 0.058 and
   0.039 ns for ``clk`` and by 0.046, 0.025 and 0.016 ns for ``axi_clk`` at
   ss, tt and ff.

Output load
   Release 1.3 read the SPEF before the SDC, and the 20 fF ``set_load`` of
   the SDC stayed in the delay to each output port. The model writer sets
   port loads aside and its tables add the load that the integrator gives, so
   that load was counted twice. Release 1.4 reads the parasitics again after
   the SDC. Release 1.3's session with the ``set_load`` left out gave release
   1.4's output tables exactly.

Partition internal paths
   The partition's timing views include, in the arcs of each data input, the
   delay of the ``buf_2`` that its SDC sets as the driving cell, into that
   input's own wire inside the partition. That wire is 0.11 to 0.12 pF at the
   scan inputs of chains 0 and 1, 0.055 and 0.035 pF at chains 2 and 3, and
   under 0.01 pF at ``smp_data``. Linked as views, the partitions added this
   delay to the top's own driver. Timed flat, the delay is gone. The chain's
   input buffer then sees the real slew of the top's wire (0.45 ns at
   ``scan_in[1]`` at ss), which gives back up to 0.25 ns, and the
   partition's tree is timed with the real slew at its ``clk`` pin.

.. list-table:: Groups of arcs of the top's views with moves over 0.1 ns
                from release 1.3 to release 1.4 (ns at ss over every arc of
                the group, by cause)
   :header-rows: 1

   * - Arcs
     - Moved over 0.1 ns at ss, tt, ff
     - Change at ss
     - Clock driver
     - Output load
     - Partition internal paths
   * - hold of ``scan_in[0]`` to ``scan_in[15]`` (partition chains)
     - 20, 20, 10
     - -0.029 to +0.702
     - -0.108
     - 0
     - +0.079 to +0.810
   * - setup of the same
     - 20, 20, 10
     - -0.702 to +0.029
     - +0.108
     - 0
     - -0.810 to -0.079
   * - hold of ``smp_offset``, ``smp_valid``, ``smp_start``,
       ``scan_in[16]`` to ``scan_in[18]``
     - 26, 0, 0
     - -0.108 to -0.004
     - -0.108
     - 0
     - 0 to +0.103 (``smp_start``)
   * - setup of the same and of ``rst_n``
     - 28, 0, 0
     - +0.004 to +0.108
     - +0.108
     - 0
     - -0.104 to 0 (``smp_valid``)
   * - clock to ``evt_data``, ``evt_valid``
     - 74, 18, 0
     - -0.193 to -0.143
     - -0.108
     - -0.085 to -0.035
     - 0
   * - clock to ``scan_out[0]`` to ``scan_out[15]``
     - 16, 16, 4
     - -0.124 to -0.077
     - -0.108
     - -0.092 to -0.054
     - +0.066 to +0.087
   * - clock to ``scan_out[16]`` to ``scan_out[19]``
     - 6, 0, 0
     - -0.152 to -0.073
     - -0.108 (-0.046 for chain 19)
     - -0.045 to -0.024
     - 0
   * - ``axi_clk`` to ``s_axi_*`` outputs
     - 32, 0, 0
     - -0.130 to -0.065
     - -0.046
     - -0.083 to -0.018
     - 0

The other arcs moved by less: ``smp_data`` by -0.075 to +0.075 ns at ss
(clock driver 0.108 ns, partition internal paths 0.033 to 0.139 ns the other
way) and the ``s_axi_*`` inputs by 0.046 ns. Release 1.4's views are the
more accurate in all three respects. Release 1.3's views asked up to 0.70 ns
less hold at ss, and 0.24 ns at ff, at the partition chains' scan inputs than
flat timing does. The partition's own views, which the top's build and
sign-off link (next section), still carry the driving cell's delay in their
input arcs, 0.417 ns at ``scan_in[1]`` falling at ss. Flat timing (``make
flat``) links the partitions' netlists and is not affected.

Partition views of the top's build
----------------------------------

The top's clock tree, global route and sign-off read the timing views of
``make channel-abstract`` (``flow/zte_channel/abstract.tcl``), written from
the same database as the hand-off views, one corner per tool run. Each view is
timed on the corner's extracted SPEF as read back, with the kit's contact
resistances, so its clock tree path equals the hand-off view's, 2.505 to
3.149 ns at ss. Until release 1.0 the SPEF was not read back, the view lacked
the wires' resistance and gave 1.900 to 2.561 ns, and the top was balanced to
that figure.

Flat timing (``make flat``) reads the final netlists and the extracted
parasitics of both levels. On the release run its worst setup slack is the top
sign-off's, +0.060 ns at ss in mode ``func`` at an SRAM address pin, an
estimate (section Zone memories), and hold is met in every mode and corner
(worst +0.013 ns at ff). Every path through a partition pin keeps positive
setup and hold slack. Every budget of *Partition port budgets*, section
Revised set, is covered at every instance. The closest maximum is ``smp_data``
at ``u_channel_1`` at ss, 5.824 ns against 6.0 ns, and ``zone_data`` reaches
``u_channel_0`` at 7.170 ns against its maximum of 7.5 ns. The closest minimum
is ``scan_in`` at ``u_channel_3`` at ff, 0.060 ns against 0.0. Flat timing was
run at ss and ff only.
