Partition clock slew margin
===========================

The partition's clock-pin slew at tt passes sign-off's limit of 150 ps by
0.2 ps in release 1.3 (149.8 ps). This record keeps two attempts to give it a
margin at its cause. Neither kept the partition at SIGNOFF PASS, so release 1.3's
tree stage and ECO bound stay, and the thin margin stays listed as a weakness.

Cause
-----

Read with OpenSTA on release 1.3's routed partition before its ECO stage, with
the extracted parasitics at tt (an interactive session, not a committed
script), the worst register clock pin was at 226 ps. Two kinds of register
are behind it, and neither has a weak leaf buffer (every leaf is a
``clkbuf_16``):

.. list-table::
   :header-rows: 1

   * - register
     - slew at tt before the ECO
     - net and driver
   * - ``midpoint_chosen_e3[62]``
     - 226 ps
     - ``clknet_2_1__leaf_clock_e3``, a ``clkbuf_16`` that drives 16 loads, one
       of them a register, over 157 by 136 um
   * - ``taps_e3[73]``
     - 207 ps
     - ``clknet_2_0__leaf_clock_e3``, 13 loads, three registers
   * - ``g_zone[6].zone_upper_e4[3]``
     - 157 ps
     - a zone 6 leaf 443 um from the register

Sink clustering left seven registers of the ``clock_e3`` tree on its branch
nets, where one buffer drives the leaf buffers, and the zone trees, with 96
sinks each, were not clustered at all, so zone 6's registers at the south edge
got leaf buffers near the middle of the partition. The ECO stage splits each
net over the bound, and in release 1.3 it split three branch nets and one zone
6 net and left ``taps_e3[91]`` at 149.8 ps.

Attempt 1: registers moved at the tree stage
---------------------------------------------

The tree stage (flow/zte_channel/clock.tcl) moved each register whose clock
slew at ss on placement parasitics exceeded 0.17 ns to the nearest leaf net of
its own tree, ahead of the branch balance, and the ECO's bound went from 0.150
to 0.140 ns at tt. It was built in a clean clone at ccfc0cb with an empty build
folder (``make signoff SIGNOFF_FLAGS=--record``, partition at 8 threads):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - attempt 1
   * - registers moved at the tree stage
     - none
     - 24, worst left 0.180 ns at ss with 22 over 0.170
   * - hold buffers at the tree stage / global route
     - 345 / 30
     - 371 / 212
   * - nets split by the ECO
     - 4
     - 0
   * - clock slew at tt (sign-off)
     - 149.8 ps
     - 122.0 ps
   * - setup at ss / hold at ff
     - +0.445 / +0.073 ns
     - +0.204 / +0.035 ns
   * - port skew at ss
     - 0.235 ns
     - 0.309 ns against 0.3, ``res_first[10]`` at 4.02 ns against a mean of
       3.711
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (clocks)

The moves fixed the slew, but the port registers' clock arrivals spread, and
42 of the 636 ended over the skew limit. Which moves or branch delays spread
them was not traced. The change was reverted before the release run.

Attempt 2: a lower bound in the ECO
-----------------------------------

The tree stage of release 1.3 with the ECO's bound at 0.140 ns in place of
0.150 ns, run as the ECO stage alone on release 1.3's routed partition
(``make channel-eco`` at 8 threads, then ``signoff run`` on the partition):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - attempt 2
   * - nets split by the ECO
     - 4
     - 6, the two more being ``clknet_2_2__leaf_clock_e3`` and a second zone 6
       leaf
   * - clock slew at tt (sign-off)
     - 149.8 ps
     - 241.3 ps at ``g_zone[6].zone_previous_e4[8]``, 5 pins over 150
   * - hold at ss
     - positive
     - -0.032 ns, ``zone_data[426]`` to ``g_zone[6].zone_upper_e4[10]``
   * - port skew at ss
     - 0.235 ns
     - 0.236 ns
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (slack, clocks)

Splitting the second zone 6 leaf put the new buffer beside the driver, so its
half of the registers, 400 um away, kept the long wire and lost the drive of
the original buffer, as in the split at 0.95 of the limit recorded in *ECO stages*.

Outcome
-------

Neither attempt holds sign-off, so the partition keeps release 1.3's tree stage
and ECO bound, and its clock slew passes by 0.2 ps. The cause points to the
fix that neither attempt made: a leaf buffer of its own for the zone 6
registers at the south edge and for the registers that sink clustering leaves
on ``clock_e3``'s branch nets, placed at their centre, with the port registers'
arrivals checked before routing.
