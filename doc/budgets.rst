Partition port budgets
======================

The channel partition ``zte_channel`` is placed four times, and one set of port
budgets serves every instance. A budget is the delay outside the partition,
counted from the mean clock arrival at the partition's registers. For an input,
max is the latest and min the earliest arrival at the pin. For an output, max
is the time that the top needs after the pin and min its hold requirement.

First set
---------

The first set was written from the floorplan estimates of *Quornet-ZTE
specification*, section Timing budgets. Both modes applied it, mode ``shift``
with the same figures against its 40 ns clock.

.. list-table::
   :header-rows: 1
   :widths: 24 10 14 52

   * - Ports
     - Direction
     - Max / min (ns)
     - Binding context
   * - ``smp_data``
     - in
     - 5.8 / 0.0
     - every instance alike, its pins just north of its own top pins
   * - ``smp_valid``, ``smp_start``
     - in
     - 7.5 / 0.0
     - P0 and P3, about 2.2 mm from the centre pins
   * - ``rec_last``
     - in
     - 4.0 / 0.3
     - setup at P0 and P3, hold at P1 and P2
   * - ``zone_data``
     - in
     - 5.5 / 0.3
     - setup from the port 0 bits of SRAM column 3 at P0, hold from the near
       bits at P1 and P2
   * - ``rst_n``
     - in
     - 6.0 / 0.0
     - P0 and P3, farthest from the top's core reset synchronizer
   * - ``scan_en``
     - in
     - 6.0 / 0.0
     - every instance alike, the enable's buffer tree
   * - ``scan_in``
     - in
     - 6.0 / 0.0
     - the instance farthest from the top's scan ports
   * - ``res_hit``, ``res_first``
     - out
     - 6.0 / 0.0
     - P0 and P3, farthest from the zone combine
   * - ``scan_out``
     - out
     - 6.0 / 0.0
     - the instance farthest from the top's scan ports

The release of ``rst_n`` is checked for recovery and removal at every
register that it clears, so it needs a budget like a data input. Its 6.0 ns
leave about 5.4 ns inside the partition for the reset's buffer tree. The scan
ports are timed in mode ``func`` as well, because the test data pins of the scan
flops carry setup and hold checks whatever ``scan_en`` holds. Each sign-off
mode holds ``scan_en`` by case analysis, while the flow leaves it free so that
its fanout of over 2,000 pins gets a buffer tree. Its budget bounds that tree.
``clk`` has no driving cell, so that the partition's timing views do not count
one into every arc.

Flat boundary figures before the revision
-----------------------------------------

``make flat`` timed both levels flat in OpenSTA, each level's final netlist
linked and each instance's parasitics read from the partition's extraction by
path, at ss with maximum RC and at ff with minimum RC, in both modes. The
netlists and parasitics are those of the sign-off runs of the routed partition
and the routed top (commit 863b0b5). Every figure through an SRAM rests on its
typical-only view and is an estimate.

For each instance and port group, the table gives the delay outside the
partition against the mean clock arrival at that instance's registers: the
latest arrival (or, for outputs, the latest time the top needs) in mode
``func`` over both corners, and the earliest. The scan rows include mode
``shift``, where the top gives its scan ports 10 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - budget max / min (ns)
     - P0 max / min (ns)
     - P1 max / min (ns)
     - P2 max / min (ns)
     - P3 max / min (ns)
   * - ``smp_data``
     - 5.8 / 0.0
     - 5.42 / -0.14
     - 5.45 / -0.12
     - 5.52 / -0.02
     - 5.53 / -0.02
   * - ``smp_valid``, ``smp_start``
     - 7.5 / 0.0
     - 9.01 / 0.61
     - 7.95 / 0.34
     - 7.10 / 0.34
     - 8.10 / 0.53
   * - ``rec_last``
     - 4.0 / 0.3
     - 3.26 / 0.46
     - 2.61 / 0.33
     - 3.34 / 0.41
     - 4.24 / 0.62
   * - ``zone_data``
     - 5.5 / 0.3
     - 7.75 / 0.27
     - 6.63 / 0.08
     - 7.51 / 0.10
     - 8.65 / 0.28
   * - ``res_hit``, ``res_first``
     - 6.0 / 0.0
     - 5.50 / 0.90
     - 4.48 / 0.71
     - 5.51 / 1.04
     - 6.35 / 1.25
   * - ``rst_n``
     - 6.0 / 0.0
     - 0.42 / -0.20
     - 0.42 / -0.20
     - 3.00 / 0.46
     - 3.75 / 0.63
   * - ``scan_in``
     - 6.0 / 0.0
     - 12.14 / 0.04
     - 12.16 / 0.05
     - 11.05 / 0.07
     - 11.09 / 0.07
   * - ``scan_out``
     - 6.0 / 0.0
     - 10.93 / 0.37
     - 10.96 / 0.35
     - 10.83 / 0.33
     - 10.85 / 0.31

The whole design met timing flat in every mode and corner but one path at ss in
mode ``func`` (-0.252 ns, from the zone 3 upper read register to
``s_axi_rdata[7]``, inside the top). The budgets that these figures leave
uncovered are ``zone_data`` at every instance (up to 8.65 ns at P3 against
5.5), ``smp_valid`` and ``smp_start`` at P0, P1 and P3 (up to 9.01 ns against
7.5), ``rec_last`` and the results at P3, the scan ports, and the minimum of
``smp_data``, ``zone_data`` at P1 and P2 and ``rst_n`` at P0 and P1. Each
instance still met its own paths flat, because the partition's registers
behind these pins had slack beyond the budgets. These figures are the input to
the one revision.

Boundary paths at ss
--------------------

The worst flat path of each group was reported through the instance's pins at
ss in mode ``func``, with the session of ``make flat`` and the same netlists and
parasitics. The table splits its delay outside the partition into four parts.
The clock part is the launch register's clock arrival against the mean arrival
at the instance's registers. For an output it is that mean less the arrival at
the capturing register, and it also holds the setup time less the clock
reconvergence credit. The port part is the top's own input or output delay,
where the path starts or ends at a port of the top. Cells include the launch
register's clock-to-output and the port's driving cell, and wire is the sum of
the net delays up to the first cell inside the instance (for an output, from the
driver inside the instance). Route is the sum of the Manhattan distances from
each driver to its load. Every delay carries the 5% late derate.

.. list-table::
   :header-rows: 1
   :widths: 15 6 8 8 8 7 8 9 31

   * - Ports
     - Worst
     - Clock (ns)
     - Port (ns)
     - Cells (ns)
     - Wire (ns)
     - Route (mm)
     - Outside (ns)
     - Pins over their limit
   * - ``smp_data``
     - P3
     - +0.26
     - 4.80
     - 0.47
     - 0.00
     - 0.18
     - 5.53
     - none
   * - ``smp_valid``, ``smp_start``
     - P0
     - +0.14
     - 4.80
     - 3.85
     - 0.22
     - 2.32
     - 9.01
     - none
   * - ``rec_last``
     - P3
     - -1.77
     -
     - 5.65
     - 0.36
     - 3.45
     - 4.24
     - none
   * - ``zone_data``
     - P3
     - -0.32
     -
     - 7.96
     - 1.01
     - 3.89
     - 8.65
     - read register output, slew 1.53 ns (limit 1.50) and 345 fF (limit 342);
       input of the first repeater, slew 1.66 ns (limit 1.50)
   * - ``res_hit``, ``res_first``
     - P3
     - +0.69
     -
     - 5.32
     - 0.34
     - 2.69
     - 6.35
     - none
   * - ``rst_n``
     - P3
     - -1.89
     -
     - 5.33
     - 0.30
     - 2.90
     - 3.75
     - none
   * - ``scan_in``
     - P1
     - +0.14
     - 6.00
     - 1.83
     - 0.20
     - 0.90
     - 8.17
     - none
   * - ``scan_out``
     - P1
     - -0.14
     - 6.00
     - 0.95
     - 0.15
     - 0.33
     - 6.96
     - output of the partition's chain 1 buffer, slew 1.58 ns (limit 1.50)
       and 208 fF (limit 199); input of the top's repeater, slew 1.59 ns
       (limit 1.50)

In mode ``shift`` the scan paths are the same, and the top's port delay of
10 ns gives 12.17 ns for ``scan_in`` and 10.96 ns for ``scan_out`` at P1.

The long nets of the top are repeated by ``buf_2`` and ``buf_4`` cells about
550 to 720 um apart, and the ``buf_4`` stages take 1.51 ns/mm at the median
(0.84 to 2.06 ns/mm). Only the zone word path carries faults. Its read
register drives 449 um of wire itself (1.63 ns with 0.36 ns of wire), and the
``buf_2`` behind it takes 1.47 ns at its input slew of 1.66 ns. The
``scan_out`` fault lies at the boundary, because the partition's ``buf_2``
chain buffer drives 295 um of the top's wire. The column logic and the reset
synchronizer are clocked 1.77 to 2.00 ns before the partitions' registers, so
``rec_last`` and ``rst_n`` arrive well inside their budgets.

The flat session takes the top's port delays from the register nearest the
mean arrival over all registers, which is a partition register
(``u_channel_1/lower_e4[83]``). At ss its mean arrival is 0.54 ns later than
that of the top's own reference register
(``zone[1].u_zone_read.upper_word[22]``), so the flat figures of the sample
and scan inputs hold these 0.54 ns.

Repeated wire
-------------

The stages of the zone word path load their drivers with 0.28 fF per um of
route and give a net delay of 0.42 ns/mm\ :sup:`2` times the square of the
stage length. With these figures and the kit's ss tables, a
``sky130_fd_sc_hd__buf_12`` every 600 um takes 0.70 ns per stage, 1.17 ns/mm
with derate (estimate). A ``buf_8`` every 500 um gives 1.34 ns/mm. The median
figures of all long stages of the top (0.27 fF/um, 0.21 ns/mm\ :sup:`2`) give
0.94 ns/mm with ``buf_12``, so the estimate lies on the slow side.

The longest zone word routes run 4.10 mm (an upper half-word of zone 4 from
the middle channel to the north edge of P3) and 3.69 mm (zone 0 to P3),
counted from each read register to the farther end of the partition's edge.
With repeaters at 1.17 ns/mm, the longest zone word path becomes -0.25 ns of
clock (as measured for these registers at P0), 0.85 ns of clock-to-output into
a near repeater and 4.10 x 1.17 = 4.80 ns of wire, 5.4 ns in all (estimate,
6.1 ns with ``buf_8``). The sample controls at P3 become 0.26 + 4.80 + 0.18 +
2.33 x 1.17 = 8.0 ns (estimate).

Partition figures
-----------------

The partition alone was timed on its sign-off netlist and parasitics with its
own constraints of mode ``func``. The internal figure of a group is the part of
the 12.121 ns period that its worst path behind the pins needs at ss, the period
less the largest budget at which the path still closes (the budget plus the
slack). It holds the 0.36 ns uncertainty, the setup time, the skew of the
capturing register against the mean and the partition's delay cells from hold
repair (1.20 ns on ``smp_start``, 1.08 ns on ``rst_n`` and 1.60 ns on
``scan_in``). On the minimum side, the partition's hold and removal slack under
the first set binds at ff for every group but ``zone_data``, which binds at ss
(0.13 ns).

Revised set
-----------

The set is revised once from the flat figures above, and both levels are
built and signed off on the revised set. Where a flat figure holds a fault or a
stage that the top's repeater plan replaces, the maximum is set from the path
as it will be. The flat figures after the revision are those of the latest
release run, recorded beside the figures before it. Each margin is given
for the top (against the flat figure or the estimate) and for the partition
(against its internal figure, or its hold slack for the minimum), in ns.

.. list-table::
   :header-rows: 1
   :widths: 16 11 10 39 24

   * - Ports
     - Max / min (ns)
     - Internal figure (ns)
     - Derivation
     - Margin, top / partition
   * - ``smp_data``
     - 6.0 / -0.2
     - 2.82
     - flat 5.53 at P3 without a fault, flat minimum -0.14 at P0 at ss
     - max 0.47 / 3.30, min 0.06 / 0.06
   * - ``smp_valid``, ``smp_start``
     - 8.5 / 0.25
     - 2.80
     - flat 9.01 at P0 on ``buf_4`` repeaters, 8.0 with the repeater plan
       (estimate), flat minimum 0.34 at P2 at ff
     - max 0.5 / 0.82, min 0.09 / 0.54
   * - ``rec_last``
     - 6.0 / 0.2
     - 1.75
     - flat 4.24 at P3, which still meets 6.0 without the 1.77 ns of early
       launch clock, flat minimum 0.33 at P1 at ff
     - max 1.76 / 4.37, min 0.13 / 0.14
   * - ``zone_data``
     - 7.5 / 0.2
     - 1.65
     - flat 8.65 at P3 with faults at the read register, 5.4 with the
       repeater plan (estimate), flat minimum 0.08 at P1 at ff
     - max 2.1 / 2.97, min -0.12 / 0.03
   * - ``res_hit``, ``res_first``
     - 7.0 / 0.0
     - 1.72
     - flat 6.35 at P3 without a fault, flat minimum 0.71 at P1 at ff
     - max 0.65 / 3.40, min 0.71 / 0.29
   * - ``rst_n``
     - 6.0 / -0.25
     - 3.27
     - flat 3.75 at P3, which still meets 6.0 without the 1.89 ns of early
       launch clock, flat minimum -0.20 at P0 at ss
     - max 2.25 / 2.85, min 0.05 / -0.12
   * - ``scan_en``
     - 6.0 / 0.0
     - not timed
     - unchanged, since case analysis holds it in both modes, and the figure
       bounds the flow's buffer tree
     -
   * - ``scan_in``
     - 8.4 / 0.0
     - 3.35
     - flat 8.17 at P1 from the top's 6.0 ns port delay, flat minimum 0.04 at
       P0 at ff
     - max 0.24 / 0.37, min 0.04 / 0.12
   * - ``scan_out``
     - 7.5 / 0.0
     - 2.02
     - flat 6.96 at P1 with the boundary fault, flat minimum 0.31 at P3 at ff
     - max 0.54 / 2.60, min 0.31 / 0.25

Two minimums cannot be met by both levels as they stand, and each is assigned
to the level with room for it. The earliest ``zone_data`` bits at ff arrive up
to 0.12 ns before 0.2 ns, on 43 pins of P1 and P2, and the top delays them. The
partition's ``rst_n`` removal slack at ff is 0.13 ns under a minimum of 0.0, so
it adds about 0.12 ns on its reset input against the minimum of -0.25 ns. Its
recovery margin of 2.85 ns covers that delay.

In mode ``shift`` the scan ports have their own budgets against the 40 ns
clock, and every other port keeps its budget from mode ``func``. The internal
figures are those of mode ``func``, because the paths are the same.

.. list-table::
   :header-rows: 1
   :widths: 16 11 10 39 24

   * - Ports
     - Max / min (ns)
     - Internal figure (ns)
     - Derivation
     - Margin, top / partition
   * - ``scan_in``
     - 16.0 / 0.0
     - 3.35
     - flat 12.17 at P1 from the top's 10 ns port delay
     - max 3.84 / 20.65
   * - ``scan_out``
     - 16.0 / 0.0
     - 2.02
     - flat 10.96 at P1 from the top's 10 ns port delay
     - max 5.04 / 21.98
   * - ``scan_en``
     - 16.0 / 0.0
     - not timed
     - the figure of the other scan inputs, since it only bounds the flow's
       buffer tree
     -

After the revision
------------------

The release run of release 1.3, a clean build whose flow equals e067333, timed
both levels flat again with the revised set (``make flat``). It read the
netlists and parasitics of that build's two sign-off runs, the partition after
its ECO stage (SIGNOFF PASS) and the top after its ECO stage (SIGNOFF OPEN on
the outline goal alone). Both modes were timed at ss with maximum RC and at ff
with minimum RC. The partition's floorplan is the one of the figures before the
revision (38%, first pin order). Every figure through an SRAM rests on its
typical-only view and is an estimate. The rows of the table below were written
by tests/flat/rst_table.py from that run's ``flat.csv``. Release 1.2's figures
differ only where the top's last ECO stage changed the paths: chiefly
``smp_data`` at P0 and P1, which now pass through the buffers of
*Top: the minimum budget of smp_data at P0*.

The mean clock arrival at each instance's registers, against which the figures
below are measured, is the same in both modes.

.. list-table::
   :header-rows: 1

   * - Corner
     - P0 (ns)
     - P1 (ns)
     - P2 (ns)
     - P3 (ns)
     - Top's own registers (ns)
   * - ss
     - 5.850
     - 5.849
     - 5.549
     - 5.549
     - 5.496
   * - ff
     - 2.158
     - 2.157
     - 2.063
     - 2.063
     - 1.984

For each instance, port group and corner, the table gives the delay outside the
partition against the mean clock arrival at that instance's registers, latest
and earliest, and the worst setup and hold slack of the paths through its pins.
The two modes are combined by taking the worse figure of each. The scan ports
take their maximum from mode ``shift`` and their minimum from mode ``func``, and
the budget column shows the revised set in the same way. The figures of
``rst_n`` are those of mode ``func``, because in mode ``shift`` the test mode
brings the reset straight from its port under a maximum delay and without a
hold check. ``smp_control`` stands for ``smp_valid`` and ``smp_start``, and
``results`` for ``res_hit`` and ``res_first``. ``scan_en`` is held by case
analysis in both modes and has no timed path.

The figures before the revision are given only over both corners together and
without slack figures, so each of them compares with the worse of the two
corners here.

.. list-table::
   :header-rows: 1
   :widths: 14 6 12 17 17 17 17

   * - Ports
     - Corner
     - Budget max / min (ns)
     - P0 outside max / min, setup / hold (ns)
     - P1
     - P2
     - P3
   * - ``smp_data``
     - ss
     - 6.0 / -0.2
     - 5.490 / -0.173, 2.904 / 0.953
     - 5.661 / -0.174, 2.887 / 0.956
     - 5.693 / 0.107, 2.735 / 1.220
     - 5.721 / 0.094, 2.764 / 1.211
   * - ``smp_data``
     - ff
     - 6.0 / -0.2
     - 5.045 / -0.065, 5.658 / 0.267
     - 5.095 / -0.065, 5.654 / 0.265
     - 5.095 / 0.022, 5.620 / 0.353
     - 5.104 / 0.019, 5.629 / 0.351
   * - ``smp_control``
     - ss
     - 8.5 / 0.25
     - 7.412 / 1.325, 2.560 / 1.584
     - 7.370 / 1.284, 2.596 / 1.538
     - 8.192 / 1.769, 1.762 / 2.081
     - 8.198 / 1.819, 1.754 / 2.160
   * - ``smp_control``
     - ff
     - 8.5 / 0.25
     - 5.672 / 0.512, 5.458 / 0.514
     - 5.656 / 0.485, 5.487 / 0.500
     - 5.939 / 0.645, 5.192 / 0.681
     - 5.942 / 0.668, 5.188 / 0.716
   * - ``rec_last``
     - ss
     - 6.0 / 0.2
     - 2.745 / 1.336, 8.053 / 1.739
     - 2.684 / 1.283, 8.125 / 1.655
     - 4.291 / 2.731, 6.596 / 3.070
     - 4.358 / 2.813, 6.514 / 3.153
   * - ``rec_last``
     - ff
     - 6.0 / 0.2
     - 0.932 / 0.483, 10.548 / 0.547
     - 0.904 / 0.459, 10.583 / 0.520
     - 1.441 / 0.991, 10.050 / 1.041
     - 1.472 / 1.032, 10.005 / 1.071
   * - ``zone_data``
     - ss
     - 7.5 / 0.2
     - 5.170 / 1.008, 5.037 / 1.236
     - 5.085 / 0.964, 5.028 / 1.189
     - 6.487 / 0.874, 3.621 / 1.209
     - 6.513 / 0.914, 3.595 / 1.247
   * - ``zone_data``
     - ff
     - 7.5 / 0.2
     - 1.588 / 0.283, 9.634 / 0.324
     - 1.572 / 0.265, 9.631 / 0.297
     - 2.026 / 0.246, 9.120 / 0.315
     - 2.052 / 0.269, 9.081 / 0.335
   * - ``results``
     - ss
     - 7.0 / 0.0
     - 4.279 / 2.318, 5.576 / 2.825
     - 3.824 / 1.942, 6.384 / 2.506
     - 4.833 / 2.410, 5.048 / 3.054
     - 5.169 / 2.755, 4.530 / 3.405
   * - ``results``
     - ff
     - 7.0 / 0.0
     - 1.298 / 0.773, 9.772 / 0.954
     - 1.196 / 0.645, 10.030 / 0.854
     - 1.554 / 0.871, 9.579 / 1.061
     - 1.653 / 1.033, 9.403 / 1.188
   * - ``rst_n``
     - ss
     - 6.0 / -0.25
     - 2.825 / 1.948, 5.463 / 3.225
     - 2.825 / 1.947, 5.464 / 3.224
     - 5.042 / 3.717, 3.322 / 5.334
     - 5.044 / 3.720, 3.320 / 5.336
   * - ``rst_n``
     - ff
     - 6.0 / -0.25
     - 0.933 / 0.599, 9.623 / 1.037
     - 0.933 / 0.599, 9.623 / 1.037
     - 1.651 / 1.286, 8.900 / 1.751
     - 1.652 / 1.287, 8.899 / 1.752
   * - ``scan_in``
     - ss
     - 16.0 / 0.0
     - 10.897 / 0.042, 2.275 / 0.374
     - 10.908 / 0.040, 2.332 / 0.381
     - 11.251 / 0.351, 2.005 / 0.724
     - 11.196 / 0.362, 1.957 / 0.721
   * - ``scan_in``
     - ff
     - 16.0 / 0.0
     - 10.336 / 0.019, 4.652 / 0.066
     - 10.340 / 0.012, 4.671 / 0.068
     - 10.448 / 0.111, 4.569 / 0.177
     - 10.428 / 0.117, 4.552 / 0.173
   * - ``scan_out``
     - ss
     - 16.0 / 0.0
     - 10.891 / 1.042, 2.236 / 1.825
     - 10.839 / 1.053, 2.231 / 1.852
     - 10.577 / 0.756, 2.563 / 1.565
     - 10.615 / 0.750, 2.521 / 1.601
   * - ``scan_out``
     - ff
     - 16.0 / 0.0
     - 10.298 / 0.334, 4.709 / 0.581
     - 10.277 / 0.333, 4.708 / 0.588
     - 10.192 / 0.239, 4.811 / 0.497
     - 10.206 / 0.240, 4.799 / 0.507

Every maximum is covered at both corners. The closest are ``smp_data`` at P2
and P3 (5.693 and 5.721 ns against 6.0) and ``smp_control`` at P2 and P3
(8.192 and 8.198 ns against 8.5), all at ss, and ``zone_data`` reaches
6.513 ns at P3 against 7.5. The buffers at P0 and P1 took ``smp_data`` there
from 5.422 and 5.432 ns to 5.490 and 5.661 ns.

Every minimum is covered at both corners. ``smp_data`` reaches P0 at ss at
-0.173 ns and P1 at -0.174 ns against -0.2; in release 1.2 P0 was at
-0.201 ns, 1 ps under the budget, and in release 1.1 at -0.216 ns. The
registers of P0 and P1 are still clocked 0.30 ns later than those of P2 and P3
at ss. The closest minimum is ``scan_in`` at P1 at ff (0.012 ns against 0.0),
3 ps closer than in release 1.2.

Every pin of every instance keeps positive setup and hold slack at both
corners. The worst setup slack is +1.754 ns (``smp_control`` at P3, ss) and the
worst hold slack +0.066 ns (``scan_in`` at P0, ff, and 0.068 ns at P1).

The whole design meets setup and hold flat in all four sessions.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - TNS (ns)
     - Hold (ns)
   * - ``func``
     - ss
     - +0.308
     - 0.000
     - +0.330
   * - ``func``
     - ff
     - +4.552
     - 0.000
     - +0.054
   * - ``shift``
     - ss
     - +20.550
     - 0.000
     - +0.330
   * - ``shift``
     - ff
     - +19.581
     - 0.000
     - +0.054

The worst setup path is the top's own, from ``u_column.word_start`` to
``addr0[5]`` of the zone 3 SRAM, the same +0.308 ns that the top's sign-off
reports (+0.313 ns in release 1.2), and an estimate, because it ends at an SRAM pin. In release 1.1 the
whole design missed setup by -0.170 ns at SRAM address pins behind a hold cell
on ``u_axi.zone_req``, which the AXI tree's new phase removed
(*Top clock tree*, section AXI tree lag).

On the outline
--------------

The floorplan of the strip on its outline (zone 3's SRAM turned at the bank's
east end, *Quornet-ZTE specification*, section Length with zone 3's SRAM
turned) changes where every instance stands. The figures below come from the
release run of release 2.0, a clean build at c499105, where ``make flat`` read
the top's and the partition's sign-off netlists and parasitics. The partition
is release 1.4's, unchanged. The rows were written by tests/flat/rst_table.py
from that run's ``flat.csv``, in the same way as the table above.

.. list-table::
   :header-rows: 1

   * - Corner
     - P0 (ns)
     - P1 (ns)
     - P2 (ns)
     - P3 (ns)
     - Top's own registers (ns)
   * - ss
     - 5.690
     - 5.689
     - 5.794
     - 5.797
     - 5.859
   * - ff
     - 2.106
     - 2.105
     - 2.132
     - 2.134
     - 2.098

.. list-table::
   :header-rows: 1
   :widths: 14 6 12 17 17 17 17

   * - Ports
     - Corner
     - Budget max / min (ns)
     - P0 outside max / min, setup / hold (ns)
     - P1
     - P2
     - P3
   * - ``smp_data``
     - ss
     - 6.0 / -0.2
     - 5.647 / 0.033, 2.814 / 1.143
     - 5.824 / 0.040, 2.649 / 1.158
     - 5.582 / -0.059, 2.867 / 1.057
     - 5.743 / -0.076, 2.710 / 1.004
   * - ``smp_data``
     - ff
     - 6.0 / -0.2
     - 5.078 / -0.003, 5.646 / 0.324
     - 5.148 / -0.001, 5.577 / 0.328
     - 5.063 / -0.026, 5.658 / 0.303
     - 5.130 / -0.031, 5.589 / 0.291
   * - ``smp_control``
     - ss
     - 8.5 / 0.25
     - 8.001 / 1.646, 1.960 / 1.858
     - 7.962 / 1.607, 2.000 / 1.819
     - 7.713 / 1.412, 2.245 / 1.744
     - 7.721 / 1.423, 2.235 / 1.762
   * - ``smp_control``
     - ff
     - 8.5 / 0.25
     - 5.846 / 0.594, 5.301 / 0.597
     - 5.829 / 0.572, 5.318 / 0.575
     - 5.786 / 0.524, 5.360 / 0.568
     - 5.788 / 0.530, 5.358 / 0.577
   * - ``rec_last``
     - ss
     - 6.0 / 0.2
     - 3.262 / 1.895, 7.594 / 2.388
     - 3.237 / 1.889, 7.602 / 2.300
     - 3.879 / 2.354, 6.955 / 2.792
     - 3.883 / 2.357, 6.950 / 2.855
   * - ``rec_last``
     - ff
     - 6.0 / 0.2
     - 1.032 / 0.605, 10.472 / 0.711
     - 1.023 / 0.602, 10.475 / 0.685
     - 1.259 / 0.807, 10.238 / 0.884
     - 1.261 / 0.808, 10.236 / 0.907
   * - ``zone_data``
     - ss
     - 7.5 / 0.2
     - 7.170 / 1.416, 3.353 / 1.725
     - 6.765 / 1.364, 3.415 / 1.656
     - 6.292 / 1.114, 3.764 / 1.401
     - 6.343 / 1.178, 3.714 / 1.477
   * - ``zone_data``
     - ff
     - 7.5 / 0.2
     - 2.333 / 0.425, 9.101 / 0.493
     - 2.209 / 0.400, 9.125 / 0.470
     - 1.940 / 0.325, 9.216 / 0.373
     - 1.958 / 0.348, 9.192 / 0.407
   * - ``results``
     - ss
     - 7.0 / 0.0
     - 4.236 / 1.840, 5.665 / 2.537
     - 4.041 / 1.404, 6.015 / 2.136
     - 4.153 / 2.148, 5.689 / 2.785
     - 4.657 / 2.475, 5.540 / 3.190
   * - ``results``
     - ff
     - 7.0 / 0.0
     - 1.283 / 0.632, 9.870 / 0.847
     - 1.230 / 0.465, 9.973 / 0.701
     - 1.361 / 0.742, 9.824 / 0.979
     - 1.497 / 0.897, 9.712 / 1.093
   * - ``rst_n``
     - ss
     - 6.0 / -0.25
     - 3.396 / 2.302, 4.923 / 3.762
     - 3.396 / 2.302, 4.923 / 3.762
     - 4.242 / 3.006, 4.072 / 4.511
     - 4.241 / 3.005, 4.073 / 4.510
   * - ``rst_n``
     - ff
     - 6.0 / -0.25
     - 1.047 / 0.725, 9.489 / 1.174
     - 1.047 / 0.725, 9.489 / 1.175
     - 1.363 / 1.000, 9.180 / 1.449
     - 1.363 / 0.999, 9.181 / 1.448
   * - ``scan_in``
     - ss
     - 16.0 / 0.0
     - 11.143 / 0.251, 2.010 / 0.567
     - 11.152 / 0.279, 2.087 / 0.646
     - 10.996 / 0.177, 2.108 / 0.503
     - 11.008 / 0.173, 2.155 / 0.501
   * - ``scan_in``
     - ff
     - 16.0 / 0.0
     - 10.411 / 0.092, 4.571 / 0.123
     - 10.413 / 0.085, 4.595 / 0.147
     - 10.376 / 0.061, 4.590 / 0.114
     - 10.374 / 0.060, 4.614 / 0.111
   * - ``scan_out``
     - ss
     - 16.0 / 0.0
     - 10.627 / 0.830, 2.413 / 1.622
     - 10.653 / 0.834, 2.548 / 1.647
     - 10.869 / 0.874, 2.172 / 1.700
     - 10.722 / 0.925, 2.442 / 1.775
   * - ``scan_out``
     - ff
     - 16.0 / 0.0
     - 10.215 / 0.269, 4.766 / 0.516
     - 10.221 / 0.266, 4.804 / 0.523
     - 10.274 / 0.279, 4.688 / 0.537
     - 10.242 / 0.293, 4.775 / 0.568

Every budget is covered at every instance. ``zone_data`` at P0 is 7.170 ns
against 7.5 (7.622 ns on the first trial of the outline, *Strip with zone 3
turned*, trial a, before the ECO stage sized up the cells on the paths to
partition inputs within 0.15 ns of their maximum). The
closest maximum is ``smp_data`` at P1 (5.824 ns against 6.0, ss), and the
closest minimum ``scan_in`` at P3 (0.060 ns against 0.0, ff). The whole design
meets setup and hold flat in all four sessions: +0.060 ns at ss in mode
``func``, at the zone 3 SRAM's address pin (an estimate), and hold +0.013 ns
at ff.
