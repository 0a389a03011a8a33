AXI reset at the slave
======================

A transfer shown at an idle ``axi_clk`` edge E and met by an AXI reset before
E + 1 was taken by the slave of release 2.0, although the master, reset by
``axi_rst_n``, had dropped its valid signals. The slave counted a transfer from
its ready registers alone (``accepted = write_ready || read_ready``), and the
reset reached it only through the two-stage synchronizer ``u_axi_sync_reset``,
so its handshake outputs were gated two edges late. A CONTROL write of 0x1
withdrawn at the reset set ENABLE from F1 to F3, four ``clk`` cycles in which a
start word opened a record that the host never armed, and a withdrawn zone
write was written. ``s_axi_bvalid`` and ``s_axi_rvalid`` stood high at F1 and
F2 while ``axi_rst_n`` was low.

Mend
----

The mend came in two steps.

- Step 1 (e3743f9): a transfer counts only with its valid signals high at the
  accepting edge, and a reset synchronizer of its own, ``u_axi_reset``, gives
  ``axi_arst_n``, which falls with ``axi_rst_n``, rises with ``axi_srst_n`` and
  gates the five handshake outputs. The count still took the internal ready
  registers, so that ``axi_arst_n`` stayed out of the data fan-in of the
  settings registers and ``zone_req``.
- Step 2 (be211b3): a master that resets on its own clock edge still shows
  valid at F1, and step 1 took its transfer there with no ready at the ports.
  The count now takes the ready signals as the ports show them. The
  specification's reset rule names this as its one exception, with its reason
  (*Quornet-ZTE specification*, section Reset scheme).

Both ``axi_rst_n`` crossings are listed by endpoint in the sign-off
configuration, the synchronizer scheme for ``u_axi_sync_reset`` and the reset
scheme for ``u_axi_reset``. ``signoff run --only crossings`` on the placed top of
be211b3 (a copy of the configuration pointing at ``3_place.odb``) passed with
six items.

Bench
-----

``+test=resets`` starts with the transfers met by a reset, each withdrawn as
``axi_rst_n`` falls or held until just after F1, and responses waiting with
``s_axi_bready`` or ``s_axi_rready`` low (tb/README.rst). The bus monitor holds
every ready and valid output low from the fall to R3.

.. list-table::
   :header-rows: 1

   * - RTL
     - runs that fail
     - first lines
   * - cd9ab9e (release 2.0)
     - resets seeds 1 to 3, sweep
     - ``axi outputs at F1 of an axi reset: awready 1 wready 1``, then ``bvalid 1``
       at F2, and ``zone read a190 = 22222222, expected 11111111``
   * - e3743f9 (step 1)
     - resets seeds 1 to 3
     - ``CONTROL write held to F1, ...: unexpected event``, four events from F1
       to F3, and the held zone write read back as 22222222
   * - be211b3 (step 2)
     - none: 12 of 12 runs pass, coverage 100% of lines and branches
     -

The sweep run fails on release 2.0 because its master keeps valid high until
F1. On step 1 the held ZONE_CFG, COLUMN and read cases pass, since ENABLE is 0
and F3 clears what they changed, so only the held CONTROL and zone writes tell
step 1 from step 2. The first mutants run on step 1 left a new survivor,
``u_axi_reset.reset_n`` stuck at 0 behind ``test_mode``, since no run raised
``test_mode``. A test-mode part of the resets run now catches it. Mutants on
be211b3 catch 30 of 30 and 17 of 20 in control. The bench has no delays, so a
reset that falls inside a flip-flop's setup window is not simulated.

Layout
------

The change reaches the top only. A release run of the committed flow was
started in a clean clone with an empty build folder and HOME. The partition
(at bd2e1a3, equal in its inputs to release 2.0's) took 80 minutes to its
views, and its sign-off (``make signoff-zte_channel SIGNOFF_FLAGS=--record``)
gave SIGNOFF PASS with 26 checks and release 1.4's figures (setup +0.445 ns,
hold +0.073 ns, 30.597 mW), leaving runs/signoff.csv unchanged.

The top's first run, at step 1's RTL and 10 threads, was stopped in its
route stage once step 2 changed the RTL. The top of be211b3 went from
synthesis to its global route in 10 minutes.

.. list-table::
   :header-rows: 1

   * - figure, end of the global route stage
     - release 2.0
     - be211b3
   * - overflow after the first route (routing cells)
     - 0
     - 0
   * - setup at ss, estimate (ns)
     - +0.127
     - +0.055
   * - hold at ff, estimate (ns)
     - +0.100
     - +0.102

Its detailed route began with 35,952 violations against release 2.0's 32,734
and fell more slowly (20,318, 18,635, 10,325, 8,230, 7,254, 6,784, 6,229,
5,918, 5,523, 3,620, 2,560, 2,033, 1,564, 1,364, 1,334, 1,049, 2,893, 846, 426
and 310 in the 21st pass), in passes of 3 to 10 minutes at a processor load of
about two threads of its ten. Release 2.0's route ended at 10 after 24 passes.
The run was stopped in its route stage after those 21 passes, 2 hours 18
minutes into its detailed route.

The same clone ran the route stage again from its global route, alone on the
machine, at 1798e5c (whose flow equals be211b3's). It repeated the counts pass
for pass and ended its 24 passes at 238 violations in 2 hours 30 minutes. The
ECO stage then read the routed top against the extracted parasitics:

::

   eco: as routed
   eco:   ss setup -0.693 ns, hold -0.212 ns
   eco:   tt setup 3.467 ns, hold -0.392 ns
   eco:   ff setup 4.327 ns, hold -0.123 ns
   zone[6].u_zone_read.u_upper_gate.u_gate/GCLK    1.50    4.19   -2.69 (VIOLATED)
   zone[6].u_zone_read.u_upper_gate.u_gate/GCLK    0.10    0.28   -0.18 (VIOLATED)

Its setup repair left -0.120 ns at zone 6's ``web0`` at ss, and the run was
stopped in the ECO stage's route, since the cause lay in the tree stage.

Gate output
~~~~~~~~~~~

After placement, zone 6's upper clock gate stood at (2,462, 598) um, beside
the half of its 32 registers at the SRAM's upper edge (y 579 um); the other
half stand at its lower edge (y 150 um), at their pins. The tree stage left
the gate at (2,691, 152) um and the first buffer of its tree at (2,691, 576)
um, 424 um apart, where every other gate of the top stands within 8 um of its
tree's first buffer. The gate's ``sdlclkp_1`` drove that wire alone: 1.513
ns of slew at ss at the tree stage's end, 3.43 ns at the global route (its
electrical report) and 4.19 ns routed. Its tree came out at 6.857 ns at ss,
2.0 to 2.6 ns after the bank's other trees, and the alignment of the tree
stage delayed all 25 others by 10 to 14 ``clkbuf_1`` cells to meet it (report
``zte_clock_branches.rpt``):

.. list-table::
   :header-rows: 1

   * - figure, tree stage at ss
     - be211b3's tree
     - with the gate's buffer (4e41be2)
   * - zone 6's upper tree before the alignment (ns)
     - 6.857
     - 5.777
   * - the bank's other trees before the alignment (ns)
     - 4.270 to 4.839
     - 4.270 to 4.840
   * - alignment target (ns)
     - 6.857
     - 5.777
   * - cells per tree
     - 10 to 14
     - 5 to 8
   * - worst clock pin slew, placement parasitics (ns)
     - 1.513 (the gate's output)
     - 0.780 (``clkbuf_leaf_5_clock_bank/A``)

The tree stage (flow/zte/clock.tcl) now gives a gate whose output net reaches
a load more than 50 um away a ``clkbuf_16`` beside it, before the alignment,
and stops on any clock pin over 1.0 ns of slew (``clock_slew_stop`` of
flow/zte/clock_procs.tcl). The stop was seen to fail on be211b3's tree: the
tree stage of 1798e5c with the stop added, run on the same placed database,
ended with ``clock pins over 1.0 ns of slew:
clkbuf_0_zone[6].u_zone_read.u_upper_gate.gated_clk/A 1.513 ns,
zone[6].u_zone_read.u_upper_gate.u_gate/GCLK 1.513 ns``. Zone 6's upper tree is
still about 1 ns later than the others before the alignment, since its
registers stand on both edges of the SRAM, 430 um apart, and its buffer and
its tree each cross that distance once; a tree stage that split such a gate's
registers by edge was not tried. What moved the gate inside the tree builder
was not traced.
