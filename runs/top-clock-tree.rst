Top clock tree
==============

The top's clock was first built by the flow's tree builder over every sink of ``clk``: four partition clock
pins, fourteen SRAM clock pins, 25 clock gates and the top's own registers. Arrivals at ss with placement
parasitics (``report_clock_latency -include_internal_latency`` on ``4_cts.odb``):

::

   3.36         network latency u_channel_2/clk
           8.60 network latency u_delay_line.settings[2].stage_mode[6]$_DFF_P_/CLK
   2.40    0.00 internal clock latency

The port's driving cell alone took 2.1 ns to reach the root buffer 655 um away, the SRAM clock pins got chains
of up to 14 balancing buffers and arrived from 6.83 to 8.46 ns, and the partitions' clock pins were reached at
3.7 to 4.2 ns, so their own registers, 2.4 to 2.8 ns further in, ran up to 2.8 ns ahead of the top's.

Trunk and branch alignment
--------------------------

flow/zte/trunk.tcl now builds the trunk before the tree builder runs. A root buffer sits at the ``clk`` port,
a second at the SRAMs' middle channel above it, and from there one arm runs west and one east along the channel,
each with a repeater, to a buffer in each gap beside the bank and a driver beside each partition's clock pin.
The tree builder gets only the bank's tap, the root of ``axi_clk`` and every gated clock below them.

After the tree, flow/zte/clock.tcl compares the mean arrival at each branch's registers: the top's ``clk``
registers and macro pins below the bank's tap, the ``axi_clk`` registers, and each partition, whose registers
are reached at its clock pin's arrival plus its view's mean internal delay (2.55 ns at ss). Each early branch
takes ``clkbuf_1`` cells at its driver's input until it lies within 0.08 ns of the latest. The first version
measured one cell's delay on the earliest branch (0.067 ns, where the cell also unloaded the port's driver) and
applied it everywhere, and the AXI branch overshot by 2 ns with 26 cells. Each branch now measures its own
cells' delay from round to round.

.. list-table::
   :header-rows: 1

   * - branch
     - before (ns)
     - after (ns)
     - cells
   * - top's ``clk`` registers
     - 4.902
     - 5.265
     - 2
   * - ``axi_clk`` registers
     - 3.556
     - 5.406
     - 13
   * - partition 0
     - 5.342
     - 5.332
     - 0
   * - partition 1
     - 5.338
     - 5.328
     - 0
   * - partition 2
     - 5.176
     - 5.416
     - 1
   * - partition 3
     - 5.179
     - 5.419
     - 1

These figures come from ``zte_clock_branches.rpt`` of the run on the partition's clock-tree views. After the
repair that follows, setup slack at ss was met with placement parasitics and the worst hold slack was +0.45 ns
at ss and +0.10 ns at ff. Inside the top's own branch the registers' arrivals still spread from 3.45 to 5.83 ns,
because the tree builder balances the gated branches against the free ones only coarsely.

AXI tree lag
------------

In the release 1.1 top the hold repair at the global route put a ``dlygate4sd3_1`` (``hold12524``, 1.33 ns at
ss) on the net of ``u_axi.zone_req``. The register feeds ``u_zone_access.zone_ack`` in the ``clk`` domain, whose
hold slack at ff was about -0.02 ns without the cell, and the same net leads through the SRAM port select to the
address pins. Those paths then missed setup by up to 0.170 ns at ss. With the cell replaced by a ``buf_2`` in a
trial timing run on the routed database, the worst path from an ``axi_clk`` register into ``clk`` had +0.74 ns.

The tree stage aligns the branches with placement parasitics, and the routed tree drifted from it. Mean arrivals
at the top's registers, from the tree stage's estimate and from the routed database with sign-off's SPEF:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` estimated
     - ``axi_clk`` estimated
     - ``clk`` routed
     - ``axi_clk`` routed
   * - ss
     - 5.380
     - 5.349
     - 5.835
     - 5.451
   * - ff
     - 2.083
     - 2.046
     - 2.099
     - 1.981

Routed, the AXI registers were 0.38 ns (ss) and 0.12 ns (ff) ahead of the core registers. The hold slack of the
paths from ``clk`` into ``axi_clk`` was at least +0.42 ns at ff, and the setup slack of those paths at least
+1.62 ns at ss, so the AXI side can take a later clock. The tree stage now aims the AXI tree 0.40 ns after the
latest branch (``ZTE_AXI_CLOCK_LAG`` in flow/zte/route.mk). The tree stage then gave the AXI root 14 delay cells
where it had given 12.

Routed in the working build at 7e86a72, the two clocks came out level (mean arrivals with sign-off's SPEF):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` routed
     - ``axi_clk`` routed
     - ``zone_req`` to ``zone_ack`` clock skew
   * - ss
     - 5.820
     - 5.835
     - 0.214 (was 0.534)
   * - ff
     - 2.100
     - 2.108
     - 0.123 (was 0.216)

The global route's hold repair left ``u_axi.zone_req`` without a delay cell. Its worst setup path to an SRAM
address pin had +0.857 ns at the global route's estimate (was -0.054 ns), and the routed top's sign-off had
setup +0.316 ns at ss and hold +0.054 ns at ff, with no ECO edit needed.
