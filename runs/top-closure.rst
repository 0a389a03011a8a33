Top closure round
=================

The top's first sign-off (*Top sign-off*) left a short, 1,391 antenna nets, 271 slew and 65 capacitance pins on
long nets, one setup path of -0.252 ns, port skew of 1.49 ns and clock slew of up to 484 ps. This round took each
class to its cause at the clock tree and global route stages, judged with estimated parasitics on the partition's
views of the first pass, and then routed the top on the partition of the revised budgets.

Clock trees
-----------

Three causes were found in the tree's database.

- The bank's ungated registers, the event registers among them, hung straight off the bank's tap, while the gated
  ones sat behind two levels of long wire and the gate. The tree builder does not balance the two when it is given
  its nets, so the ungated ones arrived 1.4 to 1.6 ns early.
- The tree builder moves the driver of every net that it is given to the middle of that net's loads. That pulled
  ``axi_clock_root`` 1.1 mm from its port, whose buffer then drove 1.1 mm of wire.
- The builder clusters sinks only on nets of more than 200 of them, so leaves of the sparse trees spread up to
  1.2 mm (0.44 ns of slew at tt).

flow/zte/trunk.tcl now gives ``axi_clk`` a root at its port, repeaters at most 500 um apart and a tap at the centre
of its registers. flow/zte/clock.tcl moves the ungated tree onto the net that feeds the nearest gate, splits leaves
into 80 um clusters wherever a register sees over 0.15 ns of slew at ss, and balances with ``clkbuf_1`` cells as
doc/plan.rst describes (section Clock trees). One frozen placement, before and after, at ss unless stated:

.. list-table::
   :header-rows: 1

   * - figure
     - before, tree
     - after, tree
     - before, global route
     - after, global route
   * - ``clk`` at the top's registers, mean / skew (ns)
     - 4.71 / 1.73
     - 5.00 / 0.22
     - 4.63 / 1.76
     - 4.98 / 0.45
   * - ``clk`` port skew, ss / ff (ns)
     - 1.47 / 0.54
     - 0.10 / 0.07
     - 1.40 / 0.52
     - 0.20 / 0.07
   * - ``evt_valid`` against the port registers' mean (ns)
     - -1.42
     - +0.09
     - not measured
     - +0.04
   * - worst clock pin slew at tt (pins over 150 ps)
     - 438 ps (125)
     - 93 ps (0)
     - 368 ps (132)
     - 106 ps (0)

Global route
------------

- Short. The guide of ``u_zone_access.upper_words[22]`` ran up a column gap on met4, west on met5 inside zone 0's
  top 8 um and back down to met4 through the macro's edge. The SRAM's met4 obstructions cover 97.8% of it in 143
  rectangles, and the global router counted tracks in the gaps: 33 guide boxes of 12 nets crossed SRAM interiors
  below met5. Every routing cell wholly inside an SRAM, less its pins' depth, is now closed on met1 to met4 for the
  global route only, and the stage stops if a guide still crosses one.
- Antennas. The placement's repeaters were some 4,200 ``buf_2`` and ``buf_4`` cells, whose inputs (0.16 to
  0.25 um\ :sup:`2` of gate) break the rule behind more than 300 to 450 um of met3 even with a diode. They are taken
  out and the nets buffered again with ``buf_8`` at most 1 mm apart. A pin beyond one diode's reach gets a ``buf_8``
  in front of it, and the rest a diode (``repair_antennas -ratio_margin 30``), so that detailed routing starts
  clean.
- Slew and capacitance, and the setup path. The -0.252 ns path ran through a ``buf_2`` driving 298 fF (2.26 ns of
  slew) and a ``nand4_4`` driving 247 fF. The same repeater plan and a repair against the global route's
  parasitics cured it without an exception.
- Density. The global placer ignores padding of single instances, so the combine is spread by the detailed
  placer, at 4 sites a side, and the rest of the top is placed at 0.50 instead of 0.30.

On the same partition views, by the global route's estimates:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - overflow south / north / middle
     - 0 / 11 / 24
     - 0 / 0 / 0
   * - guides over SRAM interiors below met5
     - 33 in 12 nets
     - 0
   * - antenna nets (check_antennas on the global route)
     - 1,541
     - 0
   * - slew / capacitance pins at the limits, and with the 40% margins
     - 41 / 16, 518 / 122
     - 0 / 0, 0 / 0
   * - setup at ss, WNS
     - +0.803 (-0.252 extracted)
     - +0.922
   * - hold at ff
     - +0.056
     - +0.102
   * - ``s_axi_rdata[7]`` path, data delay / slack (ns)
     - 9.19 / +1.85
     - 5.51 / +5.60
   * - top's own cells / area
     - 8,912 / 85,103 um\ :sup:`2`
     - 11,115 / 136,963 um\ :sup:`2`

Buffers grew from 38,000 to 84,500 um\ :sup:`2` and 1,085 diodes were placed. The global route's wire length barely
changed (3.94 to 3.92 m), so the denser placement did not shorten the long nets as expected.

Routing
-------

The top was routed on the partition of the revised budgets (commit 1fbccfb's global route, placed at 0.30) in ``make top-route`` at 6 threads. A first run at 0.50 with the padded combine left 37,118,
23,476, 22,610 and 12,361 violations after its first four passes and was stopped. At 0.30 the passes went 33,607,
19,310, 18,027, 6,493, 3,999 and down to 1 after pass 21, which stayed through pass 24: one met1 spacing marker
between ``_0135_`` and ``_2288_`` in the north band. The global route before it had no overflow, no antenna net and
no guide over an SRAM below met5, setup +0.535 ns at ss and hold +0.100 ns at ff (estimates).

The sign-off run (``signoff run signoff/zte.toml -j 10 --record``, 15 minutes) ended:

::

   SIGNOFF FAIL zte (not signed off): 21 passed; failed: drc, lvs, clocks, electrical; open: routing, antenna,
   slack, levels, goals

The failures of lvs, clocks and electrical are pending rows that no longer fail: LVS is clean with the short
gone, every slew and capacitance limit is met, and port skew and clock slew pass. Setup is +0.481 ns at ss. Left
open, each in signoff/pending: the one met1 spacing marker (routing, and DRC m1.2 at the same spot), 304 antenna
nets made by the detailed router's own wires (1,391 before), hold of -0.028 ns at tt and -0.025 ns at ff on 8
endpoints from ``u_axi.cfg_source`` to the delay line's settings, the partition's OPEN run and the outline goal.
Power on the top's workload is 229.7 mW, with the partitions' instances now active in it.

Not run on these databases: flat timing, the scan shift and four-state simulations and the target script, and the
ECO round for the last markers.
