First synthesis and the zone count
==================================

The partition was synthesized at full size with the flow's settings of the time (``make channel-synth``,
sky130_fd_sc_hd at ss 100 C 1.60 V, flat, scan flops not yet swapped in), first with the flow's delay mapping
(``SYNTH_ARGS = -noabc``, ``ABC_AREA = 1``, empty adder map) and then with Yosys's own abc pass ahead of the
flow's area script. The top was synthesized with the partitions and SRAMs as black boxes (``make top-synth``).
Cell counts are the synthesized cells of ``synth_stat.txt``.

.. list-table::
   :header-rows: 1

   * - run
     - ZONES
     - partition cells
     - partition area (um2)
     - top's own cells
     - all cells (four partitions and the top)
   * - delay mapping, -noabc
     - 8
     - 27,468
     - 165,325
     - 3,954
     - 113,826
   * - Yosys abc ahead of the area script
     - 8
     - 19,599
     - 130,897
     - 3,954
     - 82,350
   * - same
     - 7
     - 17,935
     - 121,349
     - about 3,900
     - about 75,600
   * - same
     - 6
     - 16,545
     - 112,273
     - about 3,850
     - about 70,000

The delay mapping builds every comparator of the compare array as a parallel-prefix adder. The partition placed
with it at 404.8 um width and still had +3.33 ns of setup slack at ss, and its trial global route overflowed on
met2 and met4 in the compare array. With Yosys's abc pass first, the partition placed at 320.16 by 922.08 um
(52.5% utilization, 54.2% with taps), and placed setup slack at ss stayed at +3.33 ns, bound by the
``smp_valid`` input budget rather than by logic. The second mapping was kept.

``ZONES`` was then set to 7. It is the only setting that lies within 6% of both sizing figures of the
specification: 17,935 cells per partition against 17,000 (+5.5%), and about 75,600 cells in all against 78,000
(-3.1%). At 8 zones the partition is 15% over, and at 6 the whole engine is 10% under. The top's own logic is
far below the planned 10,000 cells because the AXI slave, the column logic and the zone combine need only
about 3,900; no logic was added to reach a size. The top's counts at 7 and 6 zones are estimates from the
8-zone run less the per-zone read registers and combine logic; the next top synthesis replaces them.

Not run here: placement of the 8-zone and 6-zone partitions with the second mapping, and any timing of the top
at 7 zones.
