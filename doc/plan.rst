=========================
Quornet-ZTE specification
=========================

Design
======

Quornet-ZTE is the zone trigger engine of a four-channel oscilloscope
acquisition ASIC, in sky130 (``sky130_fd_sc_hd``) at 82.5 MHz. Every cycle it
takes one word of 16 samples from each of four channels, draws the interpolated
waveform of each word as straight segments, tests every segment against the
zones drawn on the 512-column screen, and sends one trigger event for each
record. A zone gives two vertical intervals for every screen column. It has a
mode (off, must intersect, must not intersect) and a source channel. The event
tells whether the record qualified, which zones were hit or violated, and at
which sample the record was decided.

The engine sits in a strip between the acquisition front end (south) and the
timebase and acquisition memory controller (north). It is built on two levels.

.. list-table::
   :header-rows: 1
   :widths: 12 16 30 21 21

   * - Level
     - Module
     - Placed as
     - Planned cells
     - Synthesized cells
   * - top
     - ``zte``
     - the strip
     - 10,000 of its own, 78,000 with the partitions
     - 3,651 of its own, 75,391 with the partitions
   * - partition
     - ``zte_channel``
     - ``u_channel_0`` to ``u_channel_3``, channel k in instance k, west to
       east
     - 17,000 each
     - 17,935 each

A partition computes the midpoints, segment extents and zone hits of one
channel. The top holds the column logic, the zone memories, the zone combine,
the event output and a 32-bit AXI4-Lite slave for settings and zone loads.

The number of zones is ``ZONES``, one ``localparam`` in the package
``zte_pkg``, which both levels import, so the partition is instantiated without
a parameter override. The rules of this document hold for any ``ZONES`` from 6
to 8, and throughput does not depend on it. ``ZONES`` is 7, set from the first
synthesis (*First synthesis and the zone count*, 659af7e) because 7 is the
only setting within 6% of both planned sizes in the table. The partition's
synthesized count is that of that run. The run estimated the top's own count
at seven zones from its 8-zone run as about 3,900, and the top's first
synthesis at seven zones measured 3,651 (*First top placement and global
route*, d1c194a). The choice holds with either figure.

Each zone has one
``sky130_sram_2kbyte_1rw1r_32x512_8`` (512 words of 32 bits, one read-write
port and one read port) behind the wrapper ``zte_zone_ram``. Word c of a zone
holds its two intervals at screen column c. Clock gates (``zte_clock_gate``
around ``sky130_fd_sc_hd__sdlclkp_1``) and synchronizers (``zte_reset_sync``
and ``zte_sync``) also sit behind wrappers, and kit cells appear only inside
these wrappers.

Ports, registers and their timing at the boundary are specified in *Quornet-ZTE
ports and registers*.

The RTL was frozen at commit 659af7e, after the first routed pass of both
levels called for no change to it. A later RTL change needs a reason from a
report, a review or a failing test, and the outline goal of the strip (section
Outline) is fixed with it. The partition's RTL is unchanged since. The top's
AXI slave was changed at commit be211b3, for failing bench cases of a transfer
met by an AXI reset (section Reset scheme).

Normal operation
================

Samples and records
-------------------

A word holds 16 unsigned 8-bit samples s0 to s15 per channel, s0 earliest. The
four channels share ``smp_valid``, ``smp_start`` and ``smp_offset``. The input
is valid-only with no back pressure, gaps in ``smp_valid`` are allowed
anywhere, and only valid words count.

A record is a run of valid words that covers the screen once. It opens at a
start word (``smp_valid`` and ``smp_start`` high) when the engine is enabled
and the core is out of reset. The engine is enabled when CONTROL.ENABLE, as the
core samples it with the start word, is 1. The record's first sample is s0 of
the start word, and ``smp_offset`` (0 to 511) gives its screen column. The
record covers the columns from its offset to 511 and ends with the last sample
of column 511. Every valid word belongs to at most one record.

The word index w counts the valid words of the record before the current one,
so the start word has w = 0. Sample si of word w has the position 16w + i, and
the record's first sample has position 0.

Column addressing
-----------------

The samples-per-column setting S (register COLUMN) is a multiple of 8 from 8 to
4096, so the lower half of a word (s0 to s7) and its upper half (s8 to s15)
each lie in one column. The half-words of a record are numbered from n = 0 at
the start word's lower half, and word w holds half-words 2w and 2w + 1. With H
= S / 8 half-words per column (1 to 512), half-word n lies in column ``offset +
floor(n / H)``.

The lower column of word w is the column of half-word 2w, and its upper column
that of half-word 2w + 1. With an even H both halves of a word always share one
column. With an odd H a column boundary falls inside word w whenever 2w + 1 is
a multiple of H.

A record has (512 - offset) * H half-words. Its last half-word is n_last = (512
- offset) * H - 1, which lies in word floor(n_last / 2). The record ends at s7
of that word when n_last is even and at s15 when it is odd. The longest record
(offset 0 at S = 4096) has 2\ :sup:`21` samples.

As an example, take S = 24 (H = 3) and offset 509. The record covers columns
509 to 511 with 9 half-words and 72 samples, and n_last = 8 is even, so it ends
at s7 of word 4 (position 71).

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 16 16 24

   * - Word
     - Half-words
     - Lower column
     - Upper column
     - Record end
     - Enabled slots
   * - 0 (start)
     - 0, 1
     - 509
     - 509
     -
     - 1 to 14
   * - 1
     - 2, 3
     - 509
     - 510
     -
     - -1 to 14
   * - 2
     - 4, 5
     - 510
     - 510
     -
     - -1 to 14
   * - 3
     - 6, 7
     - 511
     - 511
     -
     - -1 to 14
   * - 4
     - 8
     - 511
     - not read
     - at s7
     - -1 to 7

Slot 8 of word 1 joins s7 (column 509) to s8 (column 510) and is tested against
column 510, the column of its end sample. Slot -1 of word 2 is the segment
(s14, s15) of word 1 and is tested against word 1's upper column,
510. With offset 510 instead, n_last = 5 is odd and the record ends at s15 of
word 2.

At S = 8 (H = 1) the lower column of word w is offset + 2w and its upper column
offset + 2w + 1, so a full screen takes 256 words. At S = 4096 (H = 512) a
column takes 256 words and both halves of a word share it.

Zone memory ports
-----------------

The R port (``addr1``, ``csb1``) reads the lower column and the 1RW port
(``addr0``, ``csb0``) the upper column. Each port has one address shared by all
zones. ``csb1`` is active for every valid word of an open record. ``csb0`` is
active for every valid word of an open record except a word that ends the
record at s7. While no record is active the 1RW port serves the host's zone
loads and zone reads. Read data are registered at the macro pins and broadcast
to all four partitions as ``zone_data``, the lower and the upper column word of
every zone. A read register loads only after a read by its own port.

Segments and midpoints
----------------------

In each word a partition evaluates the segments that end at s-1 to s15, one per
slot. Slot j is the segment (s(j-1), sj) that ends at sample sj of the current
word. Samples s-1, s-2 and s-3 are s15, s14 and s13 of the channel's previous
valid word.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Slot
     - Segment
     - Zone column
   * - -1
     - (s-2, s-1), the previous word's last segment
     - upper column of the previous valid word
   * - 0
     - (s-1, s0), the joining segment
     - lower column
   * - 1 to 7
     - (s0, s1) to (s6, s7)
     - lower column
   * - 8 to 14
     - (s7, s8) to (s13, s14)
     - upper column
   * - 15
     - (s14, s15), only in a record's last word when it ends at s15
     - upper column

In every other word the segment (s14, s15) is evaluated as slot -1 of the next
valid word, so each segment of a record is evaluated exactly once. All taps of
a segment are in hand when the word that ends it arrives, and no segment waits
on a later word. The partition keeps the previous valid word's upper-column
zone words (32 bits per zone) for slot -1.

Slot j has the taps a = s(j-2), b = s(j-1), c = sj and d = s(j+1). Its midpoint
is the four-tap cubic ::

    m = clamp(floor((-a + 9b + 9c - d + 8) / 16), 0, 255)

Here floor rounds toward minus infinity, which is an arithmetic shift right by
four. Adding 8 rounds the cubic to the nearest integer, with halves rounded up.
The segment's vertical extent is lo = min(b, c, m) and hi = max(b, c, m). It
can reach beyond both samples where the waveform overshoots between them.

.. list-table::
   :header-rows: 1
   :widths: 22 18 40 20

   * - Taps a, b, c, d
     - -a + 9b + 9c - d
     - Midpoint
     - Extent
   * - 10, 20, 30, 40
     - 400
     - 408 >> 4 = 25
     - [20, 30]
   * - 1, 0, 1, 0
     - 8
     - 16 >> 4 = 1 (0.5 rounds up)
     - [0, 1]
   * - 0, 0, 0, 8
     - -8
     - 0 >> 4 = 0 (-0.5 rounds up)
     - [0, 0]
   * - 0, 250, 250, 0
     - 4500
     - 4508 >> 4 = 281, clamped to 255
     - [250, 255]
   * - 200, 10, 10, 200
     - -220
     - -212 >> 4 = -14, clamped to 0
     - [0, 10]

In the fourth row both samples are 250, yet a zone interval [252, 255] at that
column is hit.

Zones and hits
--------------

Each zone memory word holds two intervals, A and B, for its column, each with
an unsigned 8-bit lower and upper bound (bit layout in *Quornet-ZTE ports and
registers*, section Zone memory). An interval whose lower bound exceeds its
upper bound is empty. An interval with equal bounds holds one code, so a word
of zero is not empty and covers code 0. A column outside the zone is written
with both intervals empty (for example 0x00FF00FF).

A segment hits zone z when its slot is enabled and its extent [lo, hi] overlaps
interval A or interval B of zone z's word for the slot's column. The extent
overlaps [L, U] when L <= U, L <= hi and lo <= U. Bounds are inclusive, so a
segment that only touches an interval hits it.

For every valid word the partition returns, per zone, ``res_hit[z]`` (some
enabled slot hits zone z) and ``res_first[z]``, the lowest hitting slot plus
one (slot -1 gives 0 and slot 15 gives 16). ``res_first[z]`` is 0 when
``res_hit[z]`` is 0.

Zone combine and decision
-------------------------

Each zone has a mode (off, must intersect, must not intersect) and a source
channel (0 to 3). Zone z's result for a word is ``res_hit[z]`` and
``res_first[z]`` of its source channel's partition. A zone in mode off never
contributes. A zone is hit in a word when its source reports a hit and its mode
is not off, and a hit of a must-not-intersect zone is a violation.

A record is undecided when it opens. Each valid word of an undecided record is
taken in order by these rules.

1. When the word has a violation, let v be the lowest first-hit slot among the
   violating zones of the word. The record is decided in this word at slot v,
   with qualify 0. The hit mask holds the zones hit in earlier words of the
   record and the zones hit in this word with their first hit at or before
   slot v. The violation mask holds the zones whose violation in this word has
   its first hit at slot v. The position is 16w + v.
2. Otherwise, when the word holds the record's last sample, the record is
   decided at that sample. Qualify is 1 when every must-intersect zone was hit
   in some word of the record, which holds trivially when there is none, and 0
   otherwise. The hit mask holds every zone hit over the record, the violation
   mask is 0, and the position is 16w + 7 for a record that ends at s7 and
   16w + 15 for one that ends at s15.
3. Otherwise the word's hits join the record's and the record stays
   undecided.

A decided record ignores its later words, so a record sends at most one event.
The position is the sample at which the deciding segment ends. At slot -1 it is
16w - 1, the previous word's s15. Slot -1 is never enabled in a start word, so
the position is never negative. Mask bits of zones at or above ``ZONES`` read
0, which is bit 7 of each mask with seven zones. The event carries {qualify,
hit mask, violation mask, position} (bit layout in *Quornet-ZTE ports and
registers*, section Trigger event).

As an example of the masks at a violation, let zone 1 (must intersect) be hit
in word 2, and in word 5 let zone 2 (must not intersect) have its first hit at
slot 3 and zone 5 (must intersect) at slot 10. The record is decided at slot 3
of word 5 with qualify 0, hit mask 0x06 (zones 1 and 2), violation mask 0x04
and position 83. Zone 5 is left out of the hit mask because its hit comes after
the deciding sample.

Pipeline
--------

Edges are counted from E1, the clk edge that samples a word at the ports.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Top
     - Partition
   * - E1
     - ``smp_valid``, ``smp_start`` and ``smp_offset`` registered, settings
       captured at a start word
     - ``smp_data``, ``smp_valid``, ``smp_start`` registered
   * - E2
     - column logic, combinational from the E1 registers and the column
       state, drives the SRAM addresses and selects, which the macros capture,
       and ``rec_last`` is registered out
     - pair sums b + c and a + d of every slot registered (slot 1 of a start
       word with a = s0, slot 7 also with d = s7), samples delayed, previous
       word's s13 to s15 kept
   * - cycle 2
     - read data leave the macros after the falling edge
     -
   * - E3
     - read registers at the macro pins, clock-gated, loaded only when their
       port read at E2
     - ``rec_last`` registered in, midpoints registered (slot 7 both with
       d = s8 and with d = s7), taps delayed
   * - E4
     -
     - segment extents registered (slot 7 chosen by ``rec_last``), zone
       registers load ``zone_data`` for valid words, previous upper-column
       zone words kept
   * - E5
     -
     - segment-by-zone hits registered, slot enables applied
   * - E6
     -
     - ``res_hit``, ``res_first`` registered out
   * - E7
     - zone combine, which selects each zone's source by the captured sources
       and registers per-zone hit and first slot with the captured modes and
       the word's flags
     -
   * - E8
     - decision, ``evt_valid`` and ``evt_data`` registered out
     -

The top carries each word's own flags (valid in an open record, start, record
end and the settings captured at a start word) from E1 to E7, where they meet
the partitions' results, and the zone combine counts the word index itself. The
partition has no valid output, so the top qualifies the results by these flags
alone. The zone path (column logic in cycle 1, SRAM read in cycle 2, broadcast
from E3 to E4) spends exactly the cycles that the sample path spends before the
compare, because the column offset arrives with the first word and no zone read
can start earlier.

A word sampled at E1 = clk edge n that decides a record raises ``evt_valid``
after edge n + 7, and the receiver samples the event at edge n + 8. The latency
is therefore a fixed 8 cycles for every decision, at a violation and at the
last sample alike, against the limit of 10. Each word decides at most one
record, so at most one event falls due in any cycle.

Throughput is one word per channel per cycle (1.32 GS/s per channel). A
512-column screen at 8 samples per column is 4,096 samples, 256 words and 256
cycles, and records may follow each other without a gap.

Special cases
=============

Record edges
------------

A tap before the record's first sample is the first sample, and a tap past its
last sample is the last sample. Slots that would join another record or invent
a segment outside the record are disabled, and a disabled slot never hits.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Word
     - Enabled slots
     - Tap substitution
   * - start word
     - 1 to 14
     - slot 1 takes a = s0 in place of s-1
   * - last word, record ends at s7 (``rec_last[0]``)
     - -1 to 7
     - slot 7 takes d = s7 in place of s8
   * - last word, record ends at s15 (``rec_last[1]``)
     - -1 to 15
     - slot 15 takes d = s15, since there is no later sample
   * - any other word of a record
     - -1 to 14
     - none

A word that is both the start and the last word takes both rows, so a record
that ends at s7 of its start word enables slots 1 to 7 and one that ends at s15
enables slots 1 to 15. In the start word, sample s0 is still covered by slot 1.
A record that ends at s15 closes in its own last word through slot 15, and the
next start word cannot be decided by the previous record's last segment.

Start in mid-record
-------------------

A start word always closes the open record, whether or not it opens a new one.
A record closed this way before its end is cut short. It closes at the previous
valid word, without that word's segment (s14, s15), which would have been slot
-1 of the start word. It sends no event if it is still undecided. A record that
was already decided sends its event as usual. Because slots -1 and 0 are
disabled in the start word, that word decides only the new record.

Words outside a record
----------------------

Words after a record's end, and all words while no record is open, are ignored
and read no zone memory. ``smp_start`` with ``smp_valid`` low is ignored, and
``smp_offset`` is read only with a start word. A start word while the engine is
disabled closes the open record, which is cut short, and opens none.

A gap in ``smp_valid`` changes only the timing. Taps s-1 to s-3 and the zone
words of slot -1 come from the previous valid word however long ago it arrived,
and the latency counts from the deciding word.

Settings during records
-----------------------

All settings (ENABLE, COLUMN and every zone's mode and source) are captured
together at the E1 edge that samples a start word, and the record uses them
throughout. The captured modes and sources travel down the pipeline with the
start word to the zone combine, so the last words of one record and the first
words of the next each use their own settings. A setting written during a
record takes effect at the next start word. The outcome when a write and a
start word come close together is given in *Quornet-ZTE ports and registers*,
section Collisions.

Abort
-----

CONTROL.ABORT, written together with ENABLE clear, closes the open record
without an event. It drops the record's words still in the pipeline, so none of
them gives an event, and STATUS.ACTIVE falls. The record is closed whether or
not a start word arrives at the same time, and a start word sampled in the
cycle in which ABORT reaches the column logic opens no record. An earlier
record that had already ended or been cut short still sends its event. ABORT
serves when acquisition stops in mid-record. The record would otherwise stay
open until a start word or its last column arrived, and every zone load would
be refused meanwhile.

Clocks and resets
=================

Clocks
------

``clk`` (82.5 MHz, 12.121 ns) runs the column logic, the zone memories, the
partitions, the zone combine and the event output. ``axi_clk`` (41.25 MHz,
24.242 ns) runs the AXI4-Lite slave and its registers. Both come from one
source with rising edges aligned, and ``axi_clk`` rises with every other
``clk`` rising edge. Paths between the two are timed as synchronous paths one
``clk`` period long, which is their tightest alignment. There are no
asynchronous clocks.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Constraint
     - Value
     - Applies to
   * - setup uncertainty
     - 0.36 ns
     - both clocks, both modes
   * - hold uncertainty
     - 50 ps
     - both clocks, both modes
   * - clock pin window
     - setup 0.36 + 0.10 ns, hold 0.05 + 0.10 ns
     - paths between ``clk`` and ``axi_clk``, both directions, both modes
   * - input delay
     - 4.8 ns
     - ``smp_*`` on ``clk``
   * - output delay
     - 5.5 ns
     - ``evt_*`` on ``clk``
   * - input and output delay
     - 12.1 ns of 24.242 ns
     - ``s_axi_*`` on ``axi_clk``
   * - shift clock
     - 25 MHz
     - both clocks in mode ``shift``

The block accepts an ``axi_clk`` pin edge anywhere within 0.10 ns of its
``clk`` pin edge, before or after, at every corner and in both modes. Release
2.0 was signed off with the two edges coincident, and its paths between the
clocks left an ``axi_clk`` edge 13 ps early and 191 ps late, which no chip
tree holds. The window is constrained in both modes as clock uncertainty
between the two clocks in both directions, so that sign-off holds it. The
paths that cross into ``clk`` are mostly static settings, and their hold is
mended with delay cells at their endpoints, sized for the window and 0.02 ns
more at ff. The AXI tree is not moved for them, since every ns that it moves
later comes off the setup of the ``axi_clk`` paths to the SRAM addresses. The
window takes 0.10 ns from the hold slack of every crossing in the ECO's routed
measurement, so the ECO's clock alignment, which acts on a worst hold below
-0.1 ns, counts paths within one clock only.

The top's flow builds, routes and runs its ECO stage without the window, so
that these stages give release 2.0's routed top, and a margins stage after
the ECO stage reads that top's constraints with the window
(``constraints/zte_window.sdc``). It puts the delay cells at the crossing
endpoints, in rounds timed again after each, and the SRAM clock lag (see SRAM
read window), and then runs the kit's hold step and the top's antenna rounds.
Its trial (n1) on release 2.0's top passed sign-off with the window, the worst
crossing hold at ff at +0.0004 ns (runs/hand-off-margins.rst). The flow's
trial (g), built with the window from synthesis, ended its route stage with
62 router violations against release 2.0's 10, all at the north mouth, and
was not adopted.

The AXI ports are constrained on ``axi_clk`` at the boundary. Every port budget
counts from the mean clock arrival at the registers. Ports without a budget are
driven by ``sky130_fd_sc_hd__buf_2`` and loaded with 20 fF.

Settings pass from the AXI registers to the core as plain synchronous paths. A
zone access crosses as a four-phase handshake. The AXI side raises ``zone_req``
only while ``zone_ack`` is low. The core carries out one SRAM access when it
sees ``zone_req`` high, ``zone_ack`` low and both domains out of reset, then
raises ``zone_ack``. The AXI side answers OKAY on ``zone_ack`` and lowers
``zone_req``, and the core lowers ``zone_ack`` once ``zone_req`` is low. If the
AXI side sees the core in reset while it waits, it answers SLVERR and lowers
``zone_req``. It checks ``zone_ack`` before the reset, so an access that the
core had acknowledged is answered OKAY.

Reset scheme
------------

``rst_n`` (core) and ``axi_rst_n`` (AXI) are active low, asserted
asynchronously and released synchronously. Each is turned into the resets
below. ``test_mode`` replaces each synchronized reset by its reset port
directly, through a multiplexer inside the wrapper.

.. list-table::
   :header-rows: 1
   :widths: 16 22 30 32

   * - Reset
     - Made from
     - Used by
     - Reason
   * - ``core_arst_n``
     - ``rst_n`` through ``zte_reset_sync`` on ``clk`` (asynchronous clear,
       release after two ``clk`` edges)
     - asynchronous reset of the partitions (their ``rst_n`` port), the
       top's per-word flags from E2 to E7, the zone combine and the event
       registers
     - these registers drive no SRAM pin and nothing that ``axi_clk`` reads,
       so an asynchronous clear is safe, and it stops every word in flight at
       once
   * - ``core_srst_n``
     - ``core_arst_n`` sampled by a two-stage ``zte_sync`` on ``clk``, so it
       asserts and releases only at clock edges, two edges after
       ``core_arst_n``
     - synchronous reset of the column logic (the E1 word flags, the open
       record and STATUS.ACTIVE), and the zone access side starts no SRAM
       access while it is low
     - these registers drive the SRAM selects or are read on ``axi_clk``,
       and an asynchronous clear near an edge could give a macro a mix of
       old and cleared bits inside its setup window, or change a value inside
       the other clock's setup window
   * - ``axi_srst_n``
     - ``axi_rst_n`` sampled by a two-stage ``zte_sync`` on ``axi_clk``
     - synchronous reset of every AXI register
     - every AXI register feeds the settings or the zone request that the
       core reads
   * - ``axi_arst_n``
     - ``axi_rst_n`` through ``zte_reset_sync`` on ``axi_clk`` (asynchronous
       clear, release after two ``axi_clk`` edges, with ``axi_srst_n``)
     - gates ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
       ``s_axi_bvalid`` and ``s_axi_rvalid``, and with them the slave's
       acceptance of a transfer
     - the slave must hold its valid outputs low during reset and take no
       transfer then (*AMBA AXI and ACE Protocol Specification*, section
       A3.1.2), and the synchronous reset clears the registers behind them
       only at the third ``axi_clk`` edge after the fall
   * - ``axi_ready``
     - ``axi_srst_n`` sampled by a two-stage ``zte_sync`` on ``clk``
     - the core's view of the AXI reset, during which the core takes no zone
       request
     - the core learns of the other domain's reset through its own
       synchronizer
   * - ``core_ready``
     - ``core_srst_n`` sampled by a two-stage ``zte_sync`` on ``axi_clk``
     - the AXI side's view of the core reset, read as STATUS.CORE_READY,
       during which zone accesses are refused
     - the AXI side learns of the core reset through its own synchronizer

No register that drives an SRAM pin or is read by the other clock has an
asynchronous clear, nor has any register in their data fan-in, with one
exception. ``axi_arst_n`` gates the slave's acceptance, so the settings
registers and ``zone_req`` take the fall of ``axi_rst_n`` into their data
fan-in. AXI4 asserts its reset asynchronously and takes no transfer once it is
low, and a master that resets asynchronously drops its valid signals at the
same moment, so these registers see that instant through the valid inputs in
any case. When ``axi_rst_n`` falls inside the setup window of an ``axi_clk``
edge, the transfer may or may not be taken at that edge. A register that
samples the fall there has a full ``clk`` cycle to settle before the core
reads it, and every AXI register is cleared at the third edge. Registers that
need a reset take ``core_srst_n`` or ``axi_srst_n``, which change only at
clock edges. The others take none: the start offset, the column count, the
column setting captured at a start, the SRAM read registers, and ``zone_ack``,
which falls only with ``zone_req`` so that an access finished before a core
reset is still answered. Data registers that are only read together with a
valid flag (samples, pair sums, midpoints, extents and the partition's zone
registers) take no reset either. The zone memories are never reset and keep
their contents through both resets.

Reset length and release
------------------------

``rst_n`` must stay low for at least 8 ``clk`` cycles (4 ``axi_clk`` cycles).
``core_arst_n`` falls with ``rst_n``. ``core_srst_n`` follows after the second
``clk`` edge, and the synchronous core reset acts from the third edge after
``rst_n`` falls. The AXI
side's view on ``axi_clk`` takes up to 6 ``clk`` cycles to act, and 8 cycles
make sure that it always sees a core reset, and answers a zone access in
progress, before the core leaves reset.

``axi_rst_n`` must stay low for at least 4 ``axi_clk`` cycles (8 ``clk``
cycles). The AXI ready and valid outputs fall with it through ``axi_arst_n``.
The AXI registers are cleared from the third ``axi_clk`` edge after
``axi_rst_n`` falls, after the two synchronizer stages, and ``axi_srst_n``
then stays low for at least four ``axi_clk`` cycles. The core's own view
follows ``axi_srst_n`` two ``clk`` edges later, so it sees the reset while the
AXI side is still in it.

Both resets may be asserted together, in any order and at any time. Let R1 be
the first ``clk`` edge after ``rst_n`` rises. ``core_arst_n`` rises after R2
and releases the partitions, the per-word flags, the zone combine and the event
registers. ``core_srst_n`` rises after R4 and releases the column logic, so the
word sampled at R5 is the first that is accepted. The partitions therefore
always leave reset before the column logic and never miss a word that the top
accepts. On the AXI side, ``axi_arst_n`` and ``axi_srst_n`` rise together after
the second ``axi_clk`` edge after ``axi_rst_n`` rises. The slave sees a waiting
request at the third edge and accepts it at the fourth. What each reset shows
at the ports is given in *Quornet-ZTE ports and registers*, section Reset
behaviour.

Reset of one domain
-------------------

A core reset alone clears the pipeline, the open record, the column logic and
any zone access in progress. Words in the pipeline when the reset begins give
no event, and words sampled during the reset are ignored. ``evt_valid`` falls
as soon as ``rst_n`` falls, because the event registers are cleared
asynchronously. The AXI registers
keep their values, so ENABLE stays as written. The AXI side refuses zone
accesses with SLVERR from the time it sees the core in reset until it sees the
release. A zone access in progress when it sees the reset is answered SLVERR,
unless the core had acknowledged the access, which answers OKAY.

An AXI reset alone returns every AXI register to its reset value (ENABLE 0,
COLUMN 8, every zone off with source 0) and drops any outstanding transaction.
The core goes on. An open record runs to its end with its captured settings and
sends its event, and the next start word opens no record because ENABLE is
0. A zone write whose request had reached the core is written whole or not at
all, never as a mix of old and new bits.

Test
====

Scan
----

Every flop is a scan flop. The top has 20 chains, brought to ``scan_in`` and
``scan_out``, four in each partition and four of the top's own. A chain never
mixes ``clk`` and ``axi_clk`` flops and never ends on a synchronizer's first
stage. The flow stitches the chains, and in the RTL ``scan_out`` is tied to 0.
Their numbering and the state of their stitching are given in *Quornet-ZTE
integration notes*, section Scan.

In mode ``shift`` both clocks run at 25 MHz. ``scan_en`` opens every clock gate
and forces ``csb0`` and ``csb1`` high at every SRAM, so shifting can neither
write nor read a zone memory. ``test_mode`` takes the reset synchronizers out
of the reset path, so the reset ports drive every reset directly.

The partition has no ``test_mode`` port. Its only reset is ``core_arst_n``,
which already passes through the top's bypass, and it holds no synchronizer.
Its clock gates open with ``scan_en``, so nothing inside needs ``test_mode``.

Clock gating
------------

Clock gates are ``zte_clock_gate`` cells, with the functional enable on
``GATE`` and ``scan_en`` on ``SCE``. They serve wide registers that load only
on some cycles, among them the SRAM read registers, which load only after a
read by their port, and the partition's zone registers, which load only for
valid words.

Clock trees
-----------

Each partition builds its own tree from its ``clk`` pin, which reaches its
registers 2.40 to 2.69 ns later at ss (the clock tree paths of its Liberty
view). The top's ``clk`` enters at the south edge below the bank. A trunk of
placed buffers runs up the column gap to the middle channel and east along it,
and west along the south band and up the gap beside the bank, to a driver
beside each partition's clock pin. The tree builder makes the trees of the
top's own registers, clock gates and SRAM clock pins below one tap at the
middle channel. ``axi_clk`` has a root buffer at its port, repeaters at most
500 um apart along the band that holds its port, and a tap at the centre of
its registers, since the tree builder would otherwise move the root to the
middle of its loads and leave the port's buffer driving 1.1 mm of wire.

A clock gate whose output net reaches a load more than 50 um away gets a
``clkbuf_16`` beside it, which drives that wire, since a gate's ``sdlclkp_1``
cannot, and the tree stage stops on any clock pin over 1.0 ns of slew at ss
with placement parasitics.

The tree builder balances the bank's clock gates against each other but not
against the registers hung straight off the tap, which arrived up to 1.4 ns
early (the event registers among them). The ungated registers are therefore
moved onto the net that feeds the nearest gate, so that they see the same
wire. Leaves of trees whose registers see more than 0.15 ns of clock slew at
ss are split into clusters of 80 um, each driven by a ``clkbuf_16``. Delay
cells (``clkbuf_1``) then balance each of the bank's trees at its root, each
early leaf to its clock's mean, and the bank, the ``axi_clk`` tree and the
partitions to the latest of them, where a partition's registers count with
its internal delay. Both levels' port budgets then count from the same
instant, and ``axi_clk`` rises with ``clk`` at the registers that exchange
settings. ``make top-clock-report`` gives the latency and skew of each clock
at the top's registers, at each partition and over both levels, one session a
corner.

Floorplan
=========

Outline
-------

The strip is the outline, 4,372.76 um long and 1,253.92 um high
(5.48 mm\ :sup:`2`, aspect 3.49). Its core lies 5.52 um (12 sites) inside the
die at the ends and 5.44 um (two rows) at the long edges. From north to south
it holds the north band, the upper SRAM row, the middle channel, the lower SRAM
row and the south band. The four partitions, two on each side of the bank, are
about as high as both SRAM rows and the middle channel together. The bank holds
three columns of two SRAMs and, at its east end, zone 3's SRAM turned by MXR90
in a column of its own (see Length with zone 3's SRAM turned).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Region
     - Contents, west to east
   * - north band
     - broadcast of zones 0 to 3 (port 1 read registers of the upper SRAM
       row, and port 0 data brought up the column gaps), the delay line of
       the word flags and captured settings, the zone combine and the event
       registers over the bank's centre with the ``evt_*`` pins above them,
       and part of the AXI slave's registers, towards its pins at the west
       end
   * - middle rows
     - 19.78 um channel, P0, 19.78 um channel, P1, 80.11 um gap, three SRAM
       columns with 39.10 and 38.18 um column gaps, a 72.15 um column gap,
       zone 3's turned SRAM, 46.68 um gap, P2, 19.78 um channel, P3
   * - bank
     - upper row R0 and lower row MX, so the 1RW sides of both rows face the
       middle channel, which holds the port 0 read registers, write data,
       addresses, column logic, reset synchronizers and the rest of the AXI
       registers; zone 3's read registers stand beside its long sides
   * - south band
     - broadcast of zones 4 to 6, sample port buffers, ``smp_data`` pins and
       each partition's scan pins under that partition, and ``smp_valid``,
       ``smp_start``, ``smp_offset``, ``clk``, ``rst_n``, ``scan_en``,
       ``test_mode`` and the top's own scan pins at the bank's centre; the
       232.7 um below zone 3's SRAM is open to the top's logic
   * - west end
     - ``s_axi_*``, ``axi_clk`` and ``axi_rst_n`` pins, on the north band's
       height

The outline joined the targets at RTL freeze as the strip with partitions at
their starting 50% utilization, 4,372.8 by 1,253.9 um (at most
5,490,000 um\ :sup:`2`). No placement of the partition at 50% routed (see
Partition size), and no narrower partition that the outline holds routed
either (see Width at the outline), so the partitions stay 390.08 um wide (38%)
and the length comes from the bank. Releases 1.1 to 1.4 had four upright SRAM
places with 100 and 60 um gaps, and a strip 4,742.6 um long. The tables of
Strip length and Channels and gaps give that floorplan and the runs that set
it, and Length with zone 3's SRAM turned gives the floorplan in force. The
neighbours suggest about four to one. Two SRAM rows and three channels fix the
height, and the partitions with the bank fix the length, so the strip is not
stretched to four to one, which would only lengthen the broadcast and the
sample control wires.

Strip height
------------

The plan took the middle channel as 90 um, the south band as 150 um and the
north band as 170 um (see Channels and gaps, and Bands and layers), which gives
2 x 416.54 + 90 + 150 + 170 = 1,243.08 um. The floorplan then moves each SRAM
row by up to half a global routing cell (6.9 um), so that the row's top edge
lies 1 um above a cell boundary, because a row edge a few um above a boundary
leaves too little routing capacity at the macro's pins. The core is rounded up
to whole rows of 2.72 um, and the die adds its margins.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Region, north to south
     - Planned (um)
     - As built (um)
     - From y (um)
   * - north band
     - 170
     - 170.83
     - 1,077.65
   * - upper SRAM row
     - 416.54
     - 416.54
     - 661.11
   * - middle channel
     - 90
     - 87.34
     - 573.77
   * - lower SRAM row
     - 416.54
     - 416.54
     - 157.23
   * - south band
     - 150
     - 151.79
     - 5.44
   * - core
     - 1,243.08
     - 1,243.04 (457 rows)
     - 5.44
   * - die
     - about 1,245 (estimate)
     - 1,253.92
     - 0

The partitions stand on the row grid just below the lower SRAM row, from 155.04
to 1,077.12 um, so the south band is 149.6 um high under them and the north
band 171.36 um above them. The height of 1,253.92 um was set by the top's first
floorplan (*First top placement and global route* record, d1c194a) and has not
changed since.

Strip length
------------

The outline holds 4,372.76 um. The strip's length is the sum of its columns,
and each term is a budget with the run that fixed it:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Term
     - Release 1.3 (um)
     - Fixed by
   * - die margins at both ends
     - 2 x 5.52 = 11.04
     - the core's inset of 12 sites, *First top placement and global route*
       (d1c194a)
   * - channels west of P0, P1 and P3
     - 3 x 20 = 60
     - the partitions' clock, reset and scan pins on their west edges,
       d1c194a
   * - partitions, 4W
     - 4 x 390.08 = 1,560.32
     - 38% utilization, *Partition routing* (a7e217a)
   * - gaps beside the bank, 2G
     - 2 x 100 = 200
     - met4 overflow at 60 um, where about 127 nets climb to the bands,
       second route of *First top placement and global route* (2b9d147)
   * - SRAM columns
     - 4 x 683.1 = 2,732.4
     - the macro
   * - column gaps, 3g
     - 3 x 60 = 180
     - 64 port 0 bits beside each gap, *Top closure round* (1fbccfb)
   * - strip
     - 4,743.76 (4,742.6 on the site grid)
     - 371 um over the outline

The fixed terms (margins, channels and SRAM columns) take 2,803.44 um, so the
outline leaves 4W + 2G + 3g <= 1,569.32 um. The whole miss is the partitions'
width: at 50% (W = 297.62 um) the gaps of release 1.3 fit. Each candidate of
*Strip outline* changes W, G and g as below, and each predicted that its
strip fits and that both levels route. None routed at both levels, so the
floorplan of release 1.3 stays.

.. list-table::
   :header-rows: 1
   :widths: 40 12 10 10 12 16

   * - Candidate
     - W (um)
     - G (um)
     - g (um)
     - strip (um)
     - outcome at global route
   * - E1: pins by half-word at 46%, rows as built
     - 322.92
     - 80
     - 39
     - 4,371.38
     - partition 148 over, top 0 after its repairs
   * - E2: as E1, upper row MX, lower row R0
     - 322.92
     - 80
     - 39
     - 4,371.38
     - partition 148 over, top 0 after its repairs
   * - E3: pins by half-word at 44%, both rows MX
     - 337.64
     - 60
     - 32.5
     - 4,370.46
     - partition 1,313 over, top 227
   * - E4: partitions as wide as an SRAM place, two high at each end
     - 684.48 (two columns)
     - 80
     - 39
     - 4,409.4
     - partition 576 over, top not run
   * - E5: E1's partition with no reserve on met3 and met4
     - 322.92
     - 80
     - 39
     - 4,371.38
     - partition with no overflow at its global route, then congested by
       its antenna diodes

Every 10 um of W is 40 um of strip, and every 10 um of G is 20 um. The
columns of release 1.3 lie at:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Column
     - From x (um)
     - To x (um)
     - Gap to the west (um)
   * - P0
     - 25.30
     - 415.38
     - 19.78 to the core's edge
   * - P1
     - 435.16
     - 825.24
     - 19.78
   * - SRAM column 0
     - 925.59
     - 1,608.69
     - 100.35
   * - SRAM column 1
     - 1,668.03
     - 2,351.13
     - 59.34
   * - SRAM column 2
     - 2,411.39
     - 3,094.49
     - 60.26
   * - SRAM column 3
     - 3,154.75
     - 3,837.85
     - 60.26
   * - P2
     - 3,937.14
     - 4,327.22
     - 99.29
   * - P3
     - 4,347.00
     - 4,737.08
     - 19.78

The length grew twice from the first top floorplan, once for routing at the
top and once for routing inside the partition.

.. list-table::
   :header-rows: 1
   :widths: 34 16 12 20 10 8

   * - Run
     - Partition width (um)
     - Bank gaps (um)
     - Strip (um)
     - Area (mm\ :sup:`2`)
     - Aspect
   * - *First top placement and global route*, first route (d1c194a)
     - 297.62 (50%)
     - 60
     - 4,292.72 x 1,253.92
     - 5.38
     - 3.42
   * - same record, second route (2b9d147)
     - 297.62 (50%)
     - 100
     - 4,372.76 x 1,253.92
     - 5.48
     - 3.49
   * - *Partition routing* (a7e217a), in force
     - 390.08 (38%)
     - 100
     - 4,742.6 x 1,253.92
     - 5.95
     - 3.78

With the partitions two on each side of the bank, P0's far edge lies 0.90 mm
beyond the bank's edge (2 x 390.08 + 20 + 100 = 900 um), against about 1.7 mm
(4 x 390.08 + 3 x 20 + 100 um) with the bank at one end. Every 10 um of W adds
40 um to the strip.

Length with zone 3's SRAM turned
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's width trials (*Partition at the outline's width* record) showed
that the compare array needs the vertical tracks of a partition about 390 um
wide at 922 um of height. The partition of release 1.4 (390.08 by 922.08 um,
38%, signed off) is therefore kept as it is, with its netlist, floorplan,
routed database, abstract and views, and the strip's length is taken from the
bank. The budget of release 1.3 counts the SRAM columns as a fixed 4 x 683.1
um, yet with ``ZONES`` = 7 the fourth column holds one SRAM, zone 3 in the
upper row. The macro allows a quarter turn (its LEF gives ``SYMMETRY X Y
R90``). Turned, zone 3's SRAM stands in a column of its own, 416.54 um wide and
683.1 um high, inside the bank's 920.42 um of height, which takes 266.56 um
off the strip. The RTL, the testbench and the partition do not change.

Length in sites. The die is the outline, 4,372.76 by 1,253.92 um, and its core
keeps the inset of 12 sites at each end, so the core is 9,482 sites of 0.46 um
(5.52 to 4,367.24 um). Every column start is rounded to a site, so each gap is
set in whole sites.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Term
     - Sites
     - um
   * - core
     - 9,482
     - 4,361.72
   * - partitions, 4 x 848
     - 3,392
     - 1,560.32
   * - upright SRAM columns, 3 x 1,485
     - 4,455
     - 2,049.3
   * - turned SRAM column
     - 905.52
     - 416.54
   * - left for three channels c, two bank gaps G and three column gaps g
     - 729.48, so 3c + 2G + 3g <= 729
     - 335.56

The floorplan stage computes every column start from these terms and stops
with the shortfall in sites when the columns do not fit, so a setting one site
too long fails at the floorplan, not at sign-off. Release 1.3's gaps (c = 43,
G = 100 um, g = 60 um) are 227 sites too long, and E1's bank gaps (80 and 39 um
with c = 43) are 3 sites too long. The turned column is 905.52 sites wide, so
the gap east of it takes the 0.48 site left over and is the one gap that is not
a whole number of sites. The budget holds for ``ZONES`` of 6 or 7. At 8 zones
the fourth column needs two upright SRAMs, only 21 sites remain for the five
gaps, and the floorplan stops with that shortfall.

The turned SRAM. Turned by MXR90, the SRAM's corner at its LEF origin stays at
the placed origin and its x and y swap. Its port 0 data (``din0``, ``dout0``,
``wmask0``, ``addr0[1:0]``) and ``addr1[8:7]`` then face west, ``dout1``,
``addr1[1:0]`` and ``clk1`` face east, the ``addr1`` and ``csb1`` end faces
north and the ``clk0``, ``csb0``, ``web0`` and ``addr0[8:2]`` end faces south,
on met3. R90 puts port 0 east and R270 and MYR90 turn the ends round; MXR90 is
chosen in both candidates because it puts port 0 towards the column logic in
the middle channel and the clock end towards the south band, where the clock
trunk runs.

The pins of an upright row reach 1.07 to 1.47 um into their routing cells of
6.9 um (see Strip height). The turned macro is 683.1 um high, exactly 99 cells,
so both its ends reach equally far into their cells when its lower edge lies
half a cell above a boundary. It stands at the highest such place in the bank
whose rails clear the straps (see Supply): lower edge at y = 389.85 um and top
at 1,072.95 um, 3.45 um into the end cells, each of which holds 8 to 10 pins on
met3. It covers the middle channel (573.77 to 661.11 um) and leaves 232.7 um
open below it (157.16 to 389.85 um) for the band around it. Its long sides hold
72 pins (port 0) and 35 pins (port 1), so the column is moved west by whole
sites, from its start in the budget, until each side reaches 0.5 to 1.7 um into
its cell, and the gap east of it grows by as much.

Supply (review rows T1 and U4). The SRAM's supply pins are two met4 bars at
each end (``vccd1`` at 4.76 to 6.5 and 676.6 to 678.34 um of its width,
``vssd1`` 3.4 um outside them) and met3 bars along its long sides. The met4
over its interior is an obstruction. Turned, the bars lie parallel to the
strip's met5 straps (8.4 um wide, 54.4 um apart, centres at 45.9 + 54.4n um,
VSS at even n), so the stock grid reaches a bar at few heights or none, and at
the height chosen below at none. The turned SRAM therefore gets rails of its
own: a 1.6 um met5 rail over each of its four met4 bars, joined to the bar by a
via every 3.2 um and carried over the gaps on both sides to the nearest met4
strap of its net (1.6 um, one of each net every 27.14 um), where it is joined.
The grid generator's macro grid gave no shapes for the turned macro (PDN-0232),
so the rails are drawn by the flow's own script after the grid, which stops the
flow when a rail comes within met5's 1.6 um spacing of a strap of the other
net, or a met4 strap within 1 um of the macro's sides. The spacing allows a
lower edge in nine windows between 157.23 and 394.55 um, among them 159.08 to
174.43 and 376.68 to 392.03 um. At 389.85 the rails lie at 392.08 and
395.48 um (VSS, VDD) and 1,067.32 and 1,070.72 um (VDD, VSS), 14.8 um and
3.8 um clear of the nearest straps. Both supplies of zone 3 reach the grid only
through these rails, and the IR check reports zone 3's ``vccd1`` and ``vssd1``
on their own.

Middle channel and its exits (review row T2). A macro 683.1 um high covers the
middle channel wherever it stands in the bank. The zone words of the channel's
read registers and the column logic's addresses and write data then leave the
channel only through the gaps open to it. In the routed top of release 1.4 the
channel's mouths, counted as nets that cross y = 667 um (upper mouth) and
y = 567 um (lower mouth) inside each gap, carried 452 and 357 nets (flat
count of the routed DEF, script in the *Strip with zone 3 turned* record). A
gap of w um holds about 2.71 w usable vertical tracks (met2 and met4, a tenth
in reserve, less three met4 tracks for each strap of the top's grid). Two
placements are tried at the top's global route, each with its gaps in sites:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Term
     - (a) zone 3 at the bank's east end
     - (b) zone 3 in the middle of the bank
   * - columns, west to east
     - zones 0/4, 1/5, 2/6, turned zone 3
     - zones 0/4, 1/5, turned zone 3, 2/6
   * - channels c (three)
     - 43 sites (19.78 um)
     - 43 sites (19.78 um)
   * - gaps in the budget, west to east (sites)
     - 174, 84, 84, 165, 93
     - 134, 84, 146, 102, 134
   * - gaps as placed, west to east (sites)
     - 174, 84, 84, 157, 101.48 (the turned column moved 8 sites west)
     - 134, 84, 146, 102.48, 134
   * - gaps as placed (um)
     - 80.04, 38.64, 38.64, 72.22, 46.68
     - 61.64, 38.64, 67.16, 47.14, 61.64
   * - column starts (um)
     - P0 25.30, P1 435.16, SRAMs 905.28, 1,627.02, 2,348.76, turned
       3,104.08, P2 3,567.30, P3 3,977.16
     - P0 25.30, P1 435.16, SRAMs 886.88, 1,608.62, turned 2,358.88,
       SRAM 2,822.56, P2 3,567.30, P3 3,977.16
   * - gaps open to the channel
     - west bank gap and the three column gaps, 229.5 um a side
     - all five gaps, 276.2 um a side, the channel split in two
   * - exit load, upper mouth
     - 452 nets on about 622 tracks, 73%
     - 452 nets on about 749 tracks, 60%
   * - exit load, lower mouth
     - 357 nets, 57%
     - 357 nets, 48%
   * - gap beside zone 3's port 0
     - the third column gap: 40 port 0 inputs, 32 read words and about 18
       end pins' nets beside the pins, and half of zones 2 and 6's words,
       about 122 nets on 196 tracks
     - the second column gap: the same 90 nets of zone 3, half of zones 1
       and 5's words, and the 60 nets around the macro, about 182 nets on
       182 tracks, and 64 more if the read bits of zones 2 and 6 return west
       to the zone access this way
   * - gap beside zone 3's port 1
     - the east bank gap: 32 read words, ``addr1[1:0]``, ``clk1`` and P2's
       clock, reset and test wires, about 45 nets on 126 tracks
     - the third column gap: 35 nets, half of zones 2 and 6's words and the
       60 nets around the macro, about 127 nets on 128 tracks
   * - around the macro
     - none: the channel is whole
     - the addresses, write data and selects of zones 2 and 6 (about 60 nets)
       pass the macro through the 232.7 um below it
   * - prediction
     - tight at the west bank gap and the first column gap, which carried
       1.8 and 2.0 nets an um in release 1.4 (66 and 73% of their tracks)
       and now take the east part's share as well; the third column gap
       has room
     - at or over the tracks in both gaps beside the macro, so overflow is
       expected there unless the read bits of zones 2 and 6 reach the zone
       access through the bands

The shares of the gaps beside zone 3 are counts of its pins, and the rest are
release 1.4's loads spread over the open mouths by width; the trials measure
them. The clock trunk's arm along the middle channel (y = 616.08 um) would run
into the turned macro in (a) and cross it in (b), so the east arm runs in the
south band as the west arm does, and rises in the east bank gap to its tap
there. That tap drives the clock drivers beside the west edges of P2 and P3,
as the west arm's tap drives those of P0 and P1. Met5 over the turned macro is
left to the router, with the turned SRAM's rails at its ends only, so the
tracks between the straps stay free for the wires to P2's west edge pins.

Read registers (review row T3). The soft keep-outs over the gaps leave no
room for zone 3's 64 read registers beside its read pins, which span about
388 um of each long side, and the placer would put them in the middle channel
up to about 530 um from their pins, the case that cost the read path its
margin in *Strip outline*. Zone 3's read registers (the upper word from
``dout0``, the lower word from ``dout1``) are therefore placed by script
before global placement, each in the first free row place at its pin's height
beside the long side, and their two clock gates beside the middle of each
column of registers. The keep-out over each gap beside the macro is lifted
over a strip 20 um wide along the pin side, from the lowest to the highest
read pin. The registers stay locked through global placement and are released
for the repairs and the detailed placement, which could not legalize the cells
around them while they stayed locked and left cells off the site grid. The
registers' pins count in the gap's tracks above.

Checks (review rows T4, T5 and U3). The project's floorplan and scan check
finds the turned SRAM by its orientation and holds: zone 3's SRAM turned by
MXR90 in a column of its own, with its lower edge at 389.85 um (within one
site, inside the rails' window of 376.68 to 392.03 um); the six upright SRAMs
in three aligned columns, upper row R0 and lower row MX; each gap in sites
against its count as placed (within two sites, because the macro placer moves
an upright SRAM by up to 0.53 um onto its pin tracks);
the three columns of the middle channel between
the upright rows; and the keep-outs, with the lifted strips. A damaged copy
with zone 3 set upright fails it. The flow's scripts find the upright columns
from the SRAMs that stand upright and the turned one from its orientation,
not from ``(ZONES + 1) / 2``.

A trial passes at the top's global route with no overflow after its repairs,
setup and hold inside their margins at ss and ff, every pin of the turned SRAM
reached, both its supplies joined, and the floorplan check. It is then taken
through detailed route, extraction and flat timing at ss and ff in both modes
before the floorplan is adopted. The revised budget set stays, and every
instance is covered at its new position. The partition's utilization target
stays 50%, and stays open. Trial (a), zone 3's SRAM at the bank's east end,
passed and was adopted (*Strip with zone 3 turned* record). Release 2.0 is
built on it, and its release run (a clean build at c499105) signs off both
levels with the outline met.

Channels and gaps
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 16 44 22

   * - Channel
     - Width (um), planned / as built
     - Reason
     - Fixed by
   * - west of P0, P1 and P3
     - 20 / 19.78
     - The partitions' clock, reset and scan pins are on their west edges.
       Each channel holds the wires to them and the clock driver beside the
       clock pin (see Clock trees). The specification allows at most 30 um
       for a plain channel between partitions.
     - *First top placement and global route* (d1c194a), unchanged since
   * - beside the bank
     - 60, then 100 / 100.35 west and 99.29 east
     - The gaps carry the zone words of the middle channel's read registers
       up and down to the bands on their way to the outer partitions. At
       60 um the gap west of the bank overflowed on met4, where about 127
       vertical nets climb to the bands.
     - *First top placement and global route*, second route (2b9d147),
       overflow from 923 to 322
   * - between SRAM columns
     - 60 / 59.34 and 60.26
     - A 60 um gap holds 130 met2 and 65 met4 tracks, enough for the 64
       port 0 data bits of the two macros beside it.
     - planned, with no overflow at the global route of *Top closure round*
       (1fbccfb)
   * - middle channel
     - 90 / 87.34
     - The port 0 sides of both SRAM rows face it. West of the bank the zone
       access gathers the 224 read bits of the upper read registers, and
       with the platform's routing reserve of a fifth the channel overflowed
       by 185 routing cells there. With a tenth 7 were left.
     - *Top routing* (863b0b5), reserve of a tenth on met1 to met4, and no
       overflow at *Top closure round* (1fbccfb)

The middle channel is narrower than planned only because the SRAM rows are
moved onto the global routing grid (see Strip height).

Partition size
--------------

Each partition is 390.08 by 922.08 um (0.360 mm\ :sup:`2`) and is placed at
38% utilization. The specification starts partitions at 50%, and the
partition was first built at that figure.

The partition's die is as high as the planned bank. Two SRAM rows and the 90 um
middle channel give 923.08 um, which holds 339 whole rows of 2.72 um, so the
die is 922.08 um high in every run since *First synthesis and the zone count*
(659af7e). Its core, one row inside the die at the top and bottom and six sites
(2.76 um) at the sides, is 916.64 um high (337 rows). The core width follows
from the standard cell area A_cells and the utilization U, and is rounded up to
the site grid (0.46 um) ::

    W_core = A_cells / (U x 916.64 um)
    W      = W_core + 2 x 2.76 um

The plan started from 17,000 cells at about 9 um\ :sup:`2` each, which gave W
= 330 um (estimate). The floorplan counts the cells of the first synthesis at
seven zones (*First synthesis and the zone count* record, 659af7e) with every
flop taken as its scan flop, which gives A_cells = 133,817 um\ :sup:`2` with
1,993 flops. The partition's floorplan in force (c916ecd's flow) counts the
same area.

.. list-table::
   :header-rows: 1
   :widths: 8 12 18 18 10 34

   * - U
     - W_core (um)
     - On the site grid (um)
     - Partition (um)
     - Area (mm\ :sup:`2`)
     - Global route (*Partition routing*, a7e217a)
   * - 50%
     - 291.97
     - 292.10 (635 sites)
     - 297.62 x 922.08
     - 0.274
     - met2 at 117%, 15,909 routing cells of overflow
   * - 38%
     - 384.17
     - 384.56 (836 sites)
     - 390.08 x 922.08
     - 0.360
     - met2 at 81%, 2 cells of overflow, none with the routing reserves

At 50% every data path of the partition runs north or south across its full
height, and the design asked for 714 mm of vertical wire against 242 mm
horizontal. On a partition as high as the strip only a wider core adds vertical
tracks. Settings of 44% and 40% still overflowed by 2,538 and 542 cells, and
38% left 2, which the routing reserves cleared. Four more attempts at 50%
changed the pin order, anchored the compare array, turned off the placer's
routability mode or spread the zone bits over the edge (*Partition utilization*
record, d6c330d). The best left 602 routing cells of overflow on met2 and met4
inside the compare array, so the partition stays at 38%. The 4 x 92.46 um that
this adds to the strip is the whole of the miss against the outline (see
Outline).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Run
     - Cells
     - Cell area (um\ :sup:`2`)
     - Utilization
     - Setup slack at ss
   * - placed at 38% (*Partition routing*, a7e217a)
     - 18,754
     - 141,259
     - 40.1% (41.7% with taps)
     - +3.33 ns, placed, first budget set
   * - routed after its ECO (*ECO stages*, 80897a9)
     - 20,133
     - 156,277
     - 44.3%
     - +0.445 ns, extracted, revised set

The flow's buffers, hold cells and antenna diodes add 22,460 um\ :sup:`2` to
the synthesized area. The floorplan check holds the partition to 38% within 5
points. The routed figure misses it, at 43.7% in *Top sign-off and flat
timing* (863b0b5) and at 44.3% after the ECO (80897a9), and the miss stays
open.

All four partitions are placed R0 with the same pins. The pins of each edge
are spread evenly over the core's width, one to a track, on met2 on the long
edges and on met3 on the west edge. The zones are split between the long edges
by SRAM row.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Pins
   * - south
     - ``smp_data`` and the ``zone_data`` bits of zones 4 to 6, in sixteen
       columns from west to east. Column i holds the bits of sample i and an
       equal share of the zone words, the lower column words in the west
       half and the upper column words in the east half. ``smp_valid``,
       ``smp_start`` and ``rec_last`` sit between the halves.
   * - north
     - the ``zone_data`` bits of zones 0 to 3 in the same sixteen columns,
       and ``res_hit`` and ``res_first`` between the halves
   * - west
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out``, within
       30 um of mid height, level with the bank's middle channel, so that the
       partition's clock tree starts beside the middle of its long axis

Samples thus enter under the channel's own top pins, and results leave on the
north edge towards the zone combine. Inside, extents flow north through the
compare array, whose rows for zones 4 to 6 can sit near the south edge and
those for zones 0 to 3 near the north edge, each beside its zone pins.

Width at the outline
~~~~~~~~~~~~~~~~~~~~

The outline leaves each partition 322.92 um (see Strip length), a core of
317.40 by 916.64 um at 46%. Two budgets hold a partition at that width, and
each candidate states which of their counts it changes, so that each run tests
a prediction (*Partition at the outline's width* record).

The cut budget is that of the partition that routes. A horizontal cut of the
38% partition, 180 or 740 um from the south edge, is crossed by at most 850
nets, on 1.33 vertical tracks a net (met2 and met4, a tenth in reserve). At
46% a cut has 931.5 such tracks, or 966 with no reserve on met4, so it holds
at most 700 nets, or 726. The pins by half-word at 46% put 725 nets across the
southern cut and 598 across the northern one.

The area budget is E1's placed density, 146,175 um\ :sup:`2` with taps or
50.24% of the core. Cells that a change adds are paid for by cells that it
removes, and diodes placed before global route count.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Candidate
     - Prediction
     - Outcome
   * - W2: each half of the compare array reduced to a hit and first slot
       per zone (63 result registers in place of 119), encoder kept as a
       module
     - 56 fewer registers and at most 28 (south) and 56 (north) fewer
       crossing nets; placed area below E1's
     - 145,294 um\ :sup:`2` (49.94%); 746 and 611 crossing nets, within
       the placer's noise; trial route 144 routing cells over against 148
   * - W3: W2 with each zone's half-word registers in a row of their own
     - zone bits off the vertical layers, comparators where zone rows meet
       slot columns
     - trial route 1,445 over, 714 of them on met3
   * - W4: W2 with 353 diodes at inputs more than 100 um from their net's
       other pins, no reserve on met3 and met4, clock rules kept
     - 883 um\ :sup:`2` of diodes, within the area budget; no overflow at
       global route and no GRT-0232 after the antenna repairs
     - as predicted, but detailed routing left 5,961 violations after nine
       rounds, most of them met1 shorts in the compare arrays
   * - W7: W4 with seven tenths of met1 in reserve and the met4 straps
       every 55.2 um
     - horizontal wires off met1 onto met3 (18 to 74% used), three tracks
       of met2 and met4 back at each strap removed
     - no overflow at global route after the repairs; detailed routing
       stalled, 728 violations after 16 rounds
   * - W8: W7 with a site kept free beside every cell
     - met1 room at the comparators' pins
     - 2,177 routing cells over at global route
   * - W9: W7 with the met4 straps every 110.4 um
     - another 1.4% of routing capacity, mostly vertical
     - no overflow at global route; detailed routing 2,678 violations
       after 10 rounds, no faster than W7
   * - W10: W7 with four fifths of met1 in reserve over the compare arrays
     - horizontal wires off met1 onto met3 where the met1 shorts lay
     - met1 demand down 28% and met3 up 16%, but met2 and met4 up 5 and
       10%; the incremental route after the first repair stopped
       (GRT-0232)

No candidate routed, and the last three missed in a row, each built on the
previous one's map, so the partition stays at 38%, release 1.4's RTL keeps its
compare array, and the strip stays 4,742.6 um long. The southern cut carries
746 nets in W2 and 756 in W7 against its budget of 700. The reduction and
W7's flow are kept as a patch (flow/zte_channel/attempts/outline_w7.patch). The compare arrays need
more vertical tracks than 317.40 um of core gives: at W7's global route met2
and met4 are 90 to 97% used in their bands, against 56 to 74% and 24 to 42%
over the sample pipeline between them.

The strip of 5.95 mm\ :sup:`2` holds four partitions of 0.360 mm\ :sup:`2`
(1.44 mm\ :sup:`2`) and seven SRAMs of 0.285 mm\ :sup:`2` (1.99
mm\ :sup:`2`). Of the 2.52 mm\ :sup:`2` left for the bands, channels, gaps and
the empty SRAM place, the top's own cells take 0.139 mm\ :sup:`2` (138,530
um\ :sup:`2` as routed, sign-off at 80897a9). The height is set by the SRAM
rows and the bands' tracks, not by the top's cell area.

Bands and layers
----------------

Partitions route met1 to met4, with their power pins on met4 straps. The top
routes met1 to met5. Horizontal tracks are 0.34 um apart on met1, 0.68 um on
met3 and 3.4 um on met5.

The band heights come from the broadcast. Each band carries the zone words of
its SRAM row to all four partitions on met1 and met3, 4 x 64 = 256 nets in the
north band and 3 x 64 = 192 nets in the south band. The 150 um south band has
220 met3 tracks and 441 met1 tracks. The band's own cells (read registers,
sample port buffers) take about half of the met1 tracks (estimate), so some
440 tracks serve 192 nets. The north band has 250 met3 and 500 met1 tracks for
256 nets, and its extra 20 um hold the zone combine and the event registers
over the bank's centre. The sample bits cross the south band vertically on
met2 and met4.

The top's global routes bore the band heights out. A taller north band, tried
at the second route of *First top placement and global route*, raised its
overflow from 6 to 9 routing cells and was dropped. The table gives the
routing cells of overflow by band.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Global route of the top
     - South band
     - North band
     - Middle rows
     - Total
     - Commit
   * - *First top placement and global route*, 60 um gaps
     - 0
     - 12
     - 901
     - 923
     - d1c194a
   * - same record, macros routed over on met5, 100 um gaps
     - 0
     - 6
     - 311
     - 322
     - 2b9d147
   * - *Top routing*, reserve of a tenth on met1 to met4
     - 0
     - 11
     - 23
     - 34
     - 863b0b5
   * - *Top closure round*, repeaters and SRAM interiors closed, and the
       route of the routed top
     - 0
     - 0
     - 0
     - 0
     - 1fbccfb, 656826b

In the global route of the routed top (656826b) the south band's met1 and met3
are 56% and 22% used, and the north band's 72% and 52%, so the bands keep a
margin. The middle rows are the fullest, with met1, met2 and met4 at 87 to 89%.
The last two routes close every routing cell wholly inside an SRAM on met1 to
met4, after a guide through zone 0's obstructions had made a short at the
first sign-off. The partition's global route keeps a tenth of met2 and met4
and three fifths of met1 in reserve (*Partition routing*, a7e217a), and the
partition's repair works to three fifths of each slew and capacitance limit
(*Partition sign-off* record, 271531f).

The top's cells are placed at a density of 0.30 (*Top routing*, 863b0b5). At
0.50 the zone combine's pins were packed at 1,356 to a 50 by 50 um square in
the north band above the bank's centre, and the detailed router stalled with
1,734 violations. At 0.30 the densest square held 899 pins. A second run at
0.50 with the combine padded was stopped with 12,361 violations after four
passes, against 6,493 at 0.30 (*Top closure round*, 656826b). That record's
detailed route at 0.30 leaves one met1 spacing marker in the north band at
(1,502.31, 1,110.78 um), which stays open.

The bands have no routing room left for other buses. The AXI bus (114 nets)
and the partition results (42 nets per partition) are therefore planned to
cross the partitions on met5, between the power straps. The busiest cut, west
of the bank, carries the AXI bus and the results of P0 and P1, 198 nets. Over
the 922 um of a partition met5 has 271 tracks, and the straps, one every
54.4 um, take three each, which leaves about 220 (estimate). The router kept
met5 closed over every macro until the second route of *First top placement
and global route* (2b9d147), which routes with the macros treated as core
cells. As placed, the AXI slave's registers lie partly in the middle channel
and partly in the north band towards its pins (see Outline).

Antennas
--------

Since release 1.1 every input of a signal net that spans more than 100 um
gets a diode after the global route (``flow/zte/grt.tcl``), about 10,500 on
the outline (10,539 in trial (a) of *Length with zone 3's SRAM turned*), some
26,000 um\ :sup:`2` of cells. The rule dates from a time when no antenna round
after detailed routing could run at the top: release 1.1's first round began
at 17,505 router violations. The ECO stage's rounds now run, and in release
2.0 they mended 10, 2 and 3 inputs, each routed clean. Meanwhile 475 of those
diodes stand with the zone words' repeaters in the north mouth of the west bank
gap (x 669 to 1,021 um, y 1,076 to 1,097 um), where met1 to met3 are full at the
global route and every route of the strip has left its last violations. The
ECO's route needed its retries there, and the stage took 178 minutes.

The one top routed without the rule (release 1.0) had no violation at the
global route's check with a 30% margin, yet 281 nets and 323 pins after
detailed routing, mostly long met3 (223 of 330 pin layers) and met2 (86) stubs
into ``buf_8`` repeater inputs (157) and partition pins (120). The router makes
the stubs, so the global route alone cannot settle the rule, and it is
narrowed by a trial routed in full:

- Diodes stay on the inputs of repeaters on long nets, on the partitions'
  input pins, and wherever the global route's repair finds a violation.
- Other inputs of long nets lose their diodes.
- The trial's ``check_antennas`` count after detailed routing must be of the
  size that the ECO's rounds have been seen to clear, about 15 inputs. Where it
  is larger, the classes that violate keep their diodes.
- Diode count, cell area, power and the router's violations after each pass
  are recorded before and after.

The mouth is full of through wires, not of cells. Holding back a fifth of
met1 to met3 over the mouth alone (trial (f4)) left 49 routing cells over
elsewhere, and a third over both bank gaps (trial (f1)) 664, most on met4.
Removing the mouth's diodes frees cells, not tracks. A track budget of the
mouth therefore comes first: for each of met1 to met4, the nets that cross
each routing cell edge of the mouth against its tracks, from release 2.0's
global route (``runs/mouth-tracks.rst``). Part of P0's and P1's zone words
then leave the mouth, for example on met5 over P1, until the global route
passes with f4's held-back fifth and no overflow anywhere. Every such change
is judged at the global route and its congestion map before a detailed
route starts.

Outcome. Trial (g) routed the narrowed rule in full and left 84 inputs over
the limit after its route stage, against 52 in release 2.0's, and the logic
inputs that had lost their diodes made 40 of them (release 2.0: no logic input
without a diode over the limit). The logic and SRAM classes violate, so they
keep their diodes, and the flow keeps release 2.0's rule. The mouth's global
route with a fifth of met1 to met3 held back overflowed in three trials, each
built on the one before: 196 routing cells over (m1), 83 with the global route
stage's cells kept out of the mouth (m2), and 58 with the placement's logic
kept out too (m3), all of it then in the held-back region. What is left is the
vertical demand of the zone words that climb the gap to P1's and P0's north
pins; their only other way, up the next column gap, adds about 0.5 ns to
``zone_data`` at P0, which has 0.33 ns left. The route's convergence stays
open (runs/hand-off-margins.rst).

Power
-----

The top's grid has met1 rails along the standard cell rows, met4 straps of
1.6 um every 27.14 um, and met5 straps of 8.4 um over the whole strip, one
every 54.4 um, VDD and VSS in turn. The met5 straps join the partitions' and
the SRAMs' met4 pins. They reach the strip's west and east ends, where the
chip grid continues and feeds them. A gap between two met5 straps is centred
on the partitions' west edge pins, whose wires cross the partitions on met5.

The static drop limit of 3% per rail is shared as 2% for the top and 1% for a
partition, because the drops of the two levels add. Each SRAM is taken at
10 mW.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Power on the workload
     - Static drop
     - Share
   * - partition, first run of *Partition sign-off* (271531f)
     - 3.48 mW, idle instance of the top's bench
     - 0.013%
     - 1%
   * - partition after its ECO, *ECO stages* (80897a9)
     - 30.6 mW, partition bench
     - 0.032% (VDD)
     - 1%
   * - top, *Top sign-off and flat timing* (863b0b5)
     - 120.6 mW
     - 0.90% (16.2 mV)
     - 2%
   * - top, sign-off at 80897a9 (*ECO stages*)
     - 230.0 mW, partitions active
     - 1.07% (19.3 mV)
     - 2%

The drops together stay under 1.2% against the limit of 3%.

Timing budgets
==============

Stage
-----

A ``clk`` stage at ss (1.60 V, 100 C) has 12.121 ns. Less 0.36 ns of
uncertainty, a scan flop's clock-to-output of about 0.8 ns and setup of about
0.45 ns (``sky130_fd_sc_hd__sdfxtp_1`` at a moderate load and slew), 10.51 ns
remain. The 5% derate leaves 10.51 / 1.05 = about 10.0 ns of logic and wire per
stage.
A path between ``clk`` and ``axi_clk`` has 0.10 ns less, for the clock pin
window (see Clocks), and its hold needs 0.10 ns more.

SRAM read window
----------------

The macros capture address and select at E2, and their read data leave after
the falling edge, half a cycle (6.06 ns) later. The kit gives only a typical
view (1.8 V, 25 C), with 0.38 to 0.53 ns from the falling edge to read data
and a setup of 0.103 ns at the address pins. Sign-off times the macro at ss
and ff with that view and a 10% derate on its delays, and keeps that rule, so
its SRAM figures are estimates.

The kit's standard cells are far slower at ss (``ss_100C_1v60``) than in the
typical view (``tt_025C_1v80``), and the macro's periphery is built of the
same devices, so 10% covers little of the corner. The project therefore
measures the kit's corner ratio and times the macro with it in a sensitivity
run beside sign-off.

Corner ratio
   ``flow/kit/corner_ratio.py`` reads the kit's Liberty files at tt, ss and
   ff for a stated set of cells: an FO4 stage of ``sky130_fd_sc_hd__inv_1``
   at its own slew (the stage's output slew fed back to its input), and the
   clock to output of the design's flops, both edges of Q, with the clock at
   that corner's FO4 slew and a common load. Each arc's ratio is its delay at
   the corner over its delay at tt. The run takes the largest ratio at ss and
   the smallest at ff. The first figures, taken by hand from the tables, were
   1.71 at ss and 0.69 at ff for the FO4 stage, and up to 2.67 for single
   falling arcs read at the tables' middle entries, which lie at other slews
   and loads in each corner. Measured on the stated set at a common load of
   9.208 fF, the FO4 stage of ``inv_1`` gives 1.713 at ss and 0.677 at ff,
   the flops' clock to output 1.941 to 2.050 at ss, and the run takes 2.050
   at ss (``sdfrbp_2``, Q falling) and 0.607 at ff (``inv_4`` stage,
   falling).

Sensitivity run
   ``make flat`` times both modes at ss and ff with the clock pin window, and
   with the macro's delays and timing checks scaled by the ratio of that
   corner in each check's pessimistic direction: late delays by the larger of
   1.10 (sign-off's derate) and the ratio, early delays by the smaller of 0.90
   and the ratio, and each check value towards the larger requirement, so the
   positive setup values by the larger of 1 and the ratio and the negative
   hold values (-0.056 ns) by the smaller. Every path to or from an SRAM pin
   must keep positive slack, and the run fails on any negative one.

The read side keeps most of its margin. At the ratio of 2.050 the latest read
data leave 6.06 + 2.050 x 0.53 = 7.15 ns after the launching edge, against
11.31 ns at the read registers beside the pins, which leaves about 4.2 ns
before the lag below. The write side is tight: the top's worst path in
release 2.0, ``u_column.word_start`` to ``addr0[8]`` of zone 3's SRAM at
+0.060 ns at ss, loses 0.103 x (2.050 - 1) = 0.108 ns of setup, and
``u_axi.zone_req`` to ``addr0[2]`` keeps +0.091 ns after the window and before
the ratio. The sensitivity run on release 2.0's sign-off databases gave
-0.048 and -0.02 ns at those two pins (*SRAM sensitivity on release 2.0*).

A lag at the SRAM clock pins pays for it. It moves time from the read side,
which has about 4 ns, to the write side. At ff the SRAM clocks led the
registers that launch into them by about 0.4 ns in release 2.0, so hold into
the macro has room for a lag of a few tenths of a ns. Routing moves clock
branches far more than that, so the lag is a routed figure for each SRAM clock
pin, not a tree-stage setting: the arrival at ss on the extracted top less the
mean arrival of the top's ``clk`` registers. In release 2.0 that figure was
already -1.54 to -2.11 ns at ss for every SRAM clock pin, since the bank's
SRAMs hang on short branches of the tree, so the lag is designed as a change
from the arrival that the tree gives: each pin sits behind a ``clkbuf_1`` of
its own from the tree stage, and the ECO stage adds ``clkbuf_1`` cells on that
short net. Its lower bound is the lag at
which the sensitivity run's setup into that macro is positive with the window,
and its upper bound the lag at which hold into the macro at ff is used up. The
ECO stage trims it with delay cells at the pin, as the clock ECO trims trees.
The sensitivity run decides pass or fail.

As built, the lag is trimmed in the top's margins stage (see Clocks), not
behind cells of each pin's own: a port whose setup at ss, less
0.103 x (2.050 - 1) ns, is under +0.15 ns gets ``clkbuf_2`` cells at its
clock pin, one at a time, while hold into it keeps +0.10 ns at every corner.
The first cell joins the leaf's net at the pin. On release 2.0's top (trial
(n1)) only zone 3's ``clk0`` was short; one cell moved it from -1.707 to
-1.415 ns at ss, and the sensitivity run passed with +0.344 ns at zone 3's
``addr0[2]``. Trial (g) had put a ``clkbuf_1`` of its own at every SRAM clock
pin at the tree stage, which lowered those pins' slew at ss from up to 0.74 ns
to about 0.22 ns, but its route was not adopted (runs/hand-off-margins.rst).

Zone broadcast
--------------

The broadcast runs from the read registers (E3) to the partitions' zone
registers (E4). The plan took repeated met3 wire at about 0.75 ns/mm at ss,
with a ``sky130_fd_sc_hd__buf_8`` every 600 um (estimate). The longest path was
taken from the port 0 read register of SRAM column 3 up a column gap and west
along the north band to the far pins of P0, about 4.0 mm. That is 3.0 ns of
wire after 0.8 ns of clock-to-output, and the branches to the nearer
partitions and the derate bring the estimate at P0 to 4.8 to 5.3 ns.

Flat timing with extracted parasitics (*Top sign-off and flat timing*,
863b0b5) measured 7.75 ns at P0, and 8.65 ns over 3.89 mm of route at P3. The
placement's ``buf_2`` and ``buf_4`` repeaters, 550 to 720 um apart, took
1.51 ns/mm at the median, twice the plan's rate, and the read register driving
449 um of wire itself exceeded its slew and capacitance limits. With a
``buf_12`` every 600 um the rate is 1.17 ns/mm and the longest path 5.4 ns
(estimate, *Partition port budgets*, section Repeated wire). The closure round
buffered the long nets again with ``buf_8`` at most 1 mm apart (*Top closure
round*, 1fbccfb). Flat timing in the release run of release 1.3 (a clean build
whose flow equals e067333) measures ``zone_data`` at 6.513 ns at most, at P3 at
ss, against its revised budget of 7.5 ns. Figures that rest on the SRAM's
typical-only view are estimates.

On the strip with zone 3's SRAM turned (section Length with zone 3's SRAM
turned), zone 3's lower word leaves from port 1 on the SRAM's east side, and
flat timing of the strip's trial (a) measured 7.622 ns at P0 (*Strip with
zone 3 turned* record): ten ``buf_8`` stages over about 3.4 mm, each driving
0.10 to 0.24 pF, from a read register clocked 0.73 ns after P0's registers.
The global route's estimate of that path was 1.3 ns short, so the top's ECO
stage mends the maximum budgets against the extracted parasitics: each
partition input edge within 0.15 ns of its maximum at ss is given a maximum
delay for one setup repair by size-up and buffering, which is lifted again
after it. On trial (a)'s routed top the repair sized up 22 cells and took
P0 to 7.323 ns before the ECO's route (estimate). Flat timing in the release
run of release 2.0 (a clean build at c499105) measures ``zone_data`` at
7.170 ns at P0 at ss after the ECO's route, and 6.765 ns at P1.

Partition port budgets
----------------------

One set of partition port budgets serves all four instances. The first set
was written from the floorplan estimates below, and it was revised once from
flat timing with extracted parasitics. Both sets, their binding contexts and
the flat figures of every instance before and after the revision are given in
*Partition port budgets*, and the set in force is the one in section Revised
set.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Group
     - Estimate at the binding context, for the first set
   * - ``smp_data``
     - 5.3 ns at every instance, from the 4.8 ns input delay, the port buffer
       and 0.2 mm of wire with derate
   * - ``smp_valid``, ``smp_start``
     - 4.8 + (0.3 + 2.2 x 0.75) x 1.05 = 6.9 ns at P0 and P3, about 2.2 mm
       from the centre pins
   * - ``rec_last``
     - (0.8 + 2.5 x 0.75) x 1.05 = 2.8 ns at P0 and P3, about 2.5 mm from the
       column logic
   * - ``zone_data``
     - 4.8 to 5.3 ns from the port 0 bits of SRAM column 3 at P0 (see Zone
       broadcast)
   * - ``res_hit``, ``res_first`` (outputs)
     - 3.2 ns at P0 and P3 for about 2.2 mm of met5, the source selection and
       setup at E7, with derate

Every figure in this table is an estimate. The minimum budgets of ``rec_last``
and ``zone_data`` bind at the nearest instances, P1 and P2. At ff a port 1 read
register of an outer SRAM column reaches them in little more than its
clock-to-output of about 0.2 ns, so the top adds delay on those bits. Within a
partition an input leaves 12.121 - 0.36 - 0.45 - max for the path from the pin
to the first register, and an output leaves 12.121 - 0.36 - max from the E6
register to the pin.

The first set (commit b0a2c7f) added a margin to each estimate (``zone_data``
5.5 ns, ``smp_valid`` and ``smp_start`` 7.5 ns). Flat timing before the
revision (*Top sign-off and flat timing*, 863b0b5) left ``zone_data`` uncovered
at every instance and the sample controls at three, mainly because repeated
wire cost about twice the plan's rate. The revision (commit a0fa014) set each
maximum from the flat figure, or from the repeater plan where the flat path
held a fault, so ``zone_data`` rose to 7.5 ns and the sample controls to 8.5
ns. In the release run of release 1.3 (a clean build whose flow equals
e067333) every budget, maximum and minimum, is covered at every instance, and
every partition pin keeps positive setup and hold slack (at least +1.754 ns and
+0.066 ns). The minimum of ``smp_data`` at P0 at ss, -0.201 ns against -0.2 in
release 1.2 and -0.216 ns in release 1.1, is -0.173 ns, since the top's ECO now
buffers the partition inputs within 0.08 ns of their minimum (*Top: the minimum
budget of smp_data at P0*). On the outline, in the release run of release
2.0 (a clean build at c499105), every budget is again covered at every
instance, the closest maximum ``smp_data`` at P1 (5.824 ns against 6.0) and the
closest minimum ``scan_in`` at P3 at ff (0.060 ns against 0.0), and every
partition pin keeps at least +1.960 ns of setup and +0.111 ns of hold slack
(*Partition port budgets*, section On the outline).
