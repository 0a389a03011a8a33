===============================
Quornet-ZTE ports and registers
===============================

Quornet-ZTE takes four channels of samples on ``clk``, sends one trigger event
per record on ``clk``, and is set up and loaded with zones through a 32-bit
AXI4-Lite slave on ``axi_clk``. The function behind these ports is specified
in *Quornet-ZTE specification*. Here ``ZONES`` is 7.

Top-level ports
===============

.. list-table::
   :header-rows: 1
   :widths: 20 7 8 11 54

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 82.5 MHz
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI clock, 41.25 MHz, ``clk`` divided by two with rising edges aligned
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI reset, active low
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - a sample word is present (valid-only, no back pressure)
   * - ``smp_start``
     - in
     - 1
     - ``clk``
     - the word starts a record, counted only with ``smp_valid``
   * - ``smp_offset``
     - in
     - 9
     - ``clk``
     - screen column of s0 of the start word, read only with ``smp_valid``
       and ``smp_start`` high
   * - ``smp_data``
     - in
     - 512
     - ``clk``
     - channel k in bits ``[128k+127:128k]``, its sample i in bits
       ``[128k+8i+7:128k+8i]``, unsigned, sample 0 earliest
   * - ``evt_valid``
     - out
     - 1
     - ``clk``
     - high for one cycle per trigger event
   * - ``evt_data``
     - out
     - 48
     - ``clk``
     - trigger event (see Trigger event)
   * - ``s_axi_awaddr``
     - in
     - 16
     - ``axi_clk``
     - write address
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - write address handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - byte strobes
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - write response
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - ``axi_clk``
     - write response handshake
   * - ``s_axi_araddr``
     - in
     - 16
     - ``axi_clk``
     - read address
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - read address handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - read response
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - ``axi_clk``
     - read data handshake
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, which opens every clock gate and deselects both
       ports of every SRAM
   * - ``test_mode``
     - in
     - 1
     -
     - takes the reset synchronizers out of the reset path, so the reset
       ports drive the resets directly
   * - ``scan_in``
     - in
     - 20
     -
     - scan chain inputs, numbered as in *Quornet-ZTE integration notes*,
       section Scan
   * - ``scan_out``
     - out
     - 20
     -
     - scan chain outputs, stitched by the flow (0 in the RTL)

The scan ports serve mode ``shift`` only. In mode ``func``, ``scan_en`` and
``test_mode`` are held low.

Partition ports
===============

Each ``zte_channel`` instance has these ports. Edges are those of the
pipeline in *Quornet-ZTE specification*, section Pipeline, counted from E1,
the edge that samples the word at the top's ports.

.. list-table::
   :header-rows: 1
   :widths: 18 7 12 63

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock from the top's tree
   * - ``rst_n``
     - in
     - 1
     - the top's synchronized core reset (asynchronous assertion,
       synchronous release)
   * - ``smp_data``
     - in
     - 128
     - this channel's 16 samples from the top's port buffers, without a top
       register, registered by the partition at E1
   * - ``smp_valid``, ``smp_start``
     - in
     - 1 each
     - from the top's port buffers, registered by the partition at E1
   * - ``rec_last``
     - in
     - 2
     - registered by the top at E2 and by the partition at E3, with the word
       that it describes, bit 0 set when the word holds the record's last
       sample at s7 and bit 1 when at s15
   * - ``zone_data``
     - in
     - 64 x ZONES
     - from the top's read registers (E3), loaded by the partition at E4 for
       valid words, with zone z's lower column word (SRAM R port) in bits
       ``[64z+31:64z]`` and its upper column word (SRAM 1RW port) in bits
       ``[64z+63:64z+32]``
   * - ``res_hit``
     - out
     - ZONES
     - registered at E6, bit z set when some enabled slot of the word hits
       zone z
   * - ``res_first``
     - out
     - 5 x ZONES
     - registered at E6, bits ``[5z+4:5z]`` hold the lowest hitting slot plus
       one (slot -1 gives 0, slot 15 gives 16), 0 when ``res_hit[z]`` is 0
   * - ``scan_en``
     - in
     - 1
     - opens the partition's clock gates
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs (0 in the RTL)

The partition has no ``test_mode`` port. Its reset arrives already bypassed by
the top in test mode, and nothing inside needs it.

Partition results
-----------------

The partition has no valid output. A word is taken at an edge at which
``smp_valid`` is high and ``rst_n`` is high. A word taken at edge n (its E1)
loads its results into ``res_hit`` and ``res_first`` at edge n + 5 (its E6),
whether or not it belongs to an open record, and the top qualifies them with
its own per-word flags. At every other edge both outputs keep their value, so
between words, however long the gap, they hold the results of the last word
that reached E6. A word's ``smp_data`` and ``smp_start`` are read at its E1
edge, its ``rec_last`` at E3 and its ``zone_data`` at E4, and these inputs are
ignored at every other edge.

Slots -1 and 0 of a word that is not a start word read two items kept from
earlier words. A start word reads neither.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Kept item
     - Taken from
     - Read by
   * - s-3 to s-1
     - s13 to s15 of the last word taken whose E2 edge came before this
       word's E2 edge
     - slots -1 and 0
   * - upper-column zone words
     - ``zone_data`` bits ``[64z+63:64z+32]`` of the last word taken whose E4
       edge came before this word's E4 edge
     - slot -1

Without a reset between them, both items come from the previous word taken.
After power-up the outputs are unknown until the first word taken reaches E6,
and a word that is not a start word gives unknown results unless some other
word passed its E4 edge before this word's E4 edge.

Partition reset
---------------

``rst_n`` is asserted asynchronously. As it falls, the valid and start flags of
every stage clear, and while it is low no word is taken. It has no minimum
length in cycles, because a pulse that falls and rises between two ``clk``
edges drops the words in flight exactly as a long reset does. It can fall at
any time, and a fall inside the setup window of an edge counts either before
or after that edge. It rises within its port budget after a ``clk`` edge, and
a word at the next edge is taken as usual.

Let F be the last ``clk`` edge before ``rst_n`` falls. For a word taken at
edge n, a reset has this outcome.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Word when ``rst_n`` falls
     - Results
     - Kept for later words
   * - past E6 (n + 5 <= F)
     - loaded at E6
     - as without a reset
   * - past E4, not E6 (n + 3 <= F < n + 5)
     - never loaded
     - its s13 to s15 and its upper-column zone words
   * - past E2, not E4 (n + 1 <= F < n + 3)
     - never loaded
     - its s13 to s15 only
   * - at E1 (n = F)
     - never loaded
     - nothing

``res_hit`` and ``res_first`` have no reset. Through the reset and after it
they hold the results of the last word that reached E6 before ``rst_n`` fell,
up to the E6 edge of the first word taken after the release. That word can be
any word, start word or not. A start word gives the same results as without a
reset. A word that is not a start word reads the items kept by the table
above, which can come from two different words and from words that never
loaded their results. At the top such a word lies outside every record, so its
results are not used.

AXI4-Lite slave
===============

Transactions
------------

The slave has a 16-bit byte address, 32-bit data and no protection signals.
Address bits [1:0] are ignored. It serves one transaction at a time.

The slave accepts a write at an ``axi_clk`` edge at which ``s_axi_awvalid``,
``s_axi_wvalid``, ``s_axi_awready`` and ``s_axi_wready`` are all high, and a
read at an edge at which ``s_axi_arvalid`` and ``s_axi_arready`` are both
high. It never takes the address of a write without its data, or the data
without the address. While idle and out of reset, it raises ``s_axi_awready``
and ``s_axi_wready`` for one cycle after an edge at which ``s_axi_awvalid``
and ``s_axi_wvalid`` are both high. It raises ``s_axi_arready`` for one cycle
after an edge at which ``s_axi_arvalid`` is high and ``s_axi_awvalid`` and
``s_axi_wvalid`` are not both high. A transaction is therefore accepted at the
second edge at which its valid signals are seen, and ready is never high
before valid. When a write and a read wait at such an edge, the write is taken
first and the read waits for the next transaction.

A register write takes effect at the edge that accepts it. A read returns the
value that the register or status bit holds at the edge that accepts it.

Every access is answered at a fixed ``axi_clk`` edge, counted in ``axi_clk``
edges from the edge A that accepts it, with ``s_axi_bvalid`` or
``s_axi_rvalid`` high from that edge on.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Access
     - Answered at
     - SRAM access
   * - register access, refused access, unmapped address
     - A
     - none
   * - zone write, carried out
     - A + 1
     - the macro captures the write at the first ``clk`` edge after A, and
       the core acknowledges it at that edge
   * - zone read, carried out
     - A + 2
     - the macro captures the read at the first ``clk`` edge after A, and the
       core registers the data and acknowledges at the second

The response is held until the master takes it. A transaction that waits
meanwhile is accepted no earlier than the second ``axi_clk`` edge after the one
at which the response is taken. A zone access that meets a core reset is
answered as given in section Zone access and core reset.

Write strobes
-------------

Registers honour the byte strobes, so bytes with a strobe of 0 keep their
value. Legal values are judged on the merged 32-bit word. Zone writes pass
``s_axi_wstrb`` to the SRAM's byte write mask. A write with every strobe 0 is
answered as usual and changes nothing.

Responses
---------

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Response
     - Code
     - Given for
   * - OKAY
     - 0b00
     - an access that was carried out
   * - SLVERR
     - 0b10
     - a refused access, that is an illegal register value, a write to a
       read-only register, or a zone access that is not allowed at that time
   * - DECERR
     - 0b11
     - an address with no register or zone memory behind it

A refused or unmapped write changes nothing. A refused or unmapped read
returns 0 on ``s_axi_rdata``.

Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 19 14 9 9 14 10 25

   * - Address
     - Name
     - Access
     - Bits
     - Field
     - Reset
     - Description
   * - 0x0000
     - CONTROL
     - RW
     - [0]
     - ENABLE
     - 0
     - records may open
   * -
     -
     - W
     - [1]
     - ABORT
     - 0
     - command, reads 0
   * - 0x0004
     - STATUS
     - RO
     - [0]
     - ACTIVE
     - live
     - a record is open or its SRAM read is in flight
   * -
     -
     - RO
     - [1]
     - CORE_READY
     - live
     - the core is out of reset, as the AXI side sees it
   * - 0x0008
     - COLUMN
     - RW
     - [12:0]
     - SAMPLES
     - 8
     - samples per column
   * - 0x000C
     - PARAM
     - RO
     - [3:0]
     - ZONES
     - ``ZONES``
     - number of zones, 7
   * - 0x0040 + 4z
     - ZONE_CFG z
     - RW
     - [1:0]
     - MODE
     - 0
     - 0 off, 1 must intersect, 2 must not intersect
   * -
     -
     - RW
     - [5:4]
     - SOURCE
     - 0
     - source channel
   * - 0x8000 + 0x800z + 4c
     - zone z, column c
     - RW
     - [31:0]
     - zone word
     - none
     - see Zone memory

Bits not listed read 0, and writes to them are ignored except in COLUMN. The
ZONE_CFG registers exist for z < ``ZONES``, at 0x0040 to 0x0058 with seven
zones. Every other address, including 0x0040 + 4z and the zone memory of z >=
``ZONES`` (zone 7's ZONE_CFG at 0x005C and its memory at 0xB800 to 0xBFFC), is
unmapped and answered DECERR.

CONTROL.ENABLE allows records to open. A write of CONTROL with ABORT = 1 and
ENABLE = 0 in the same write closes the open record without an event (see
Collisions). With ENABLE = 1, ABORT does nothing. Both fields lie in byte 0, so
a CONTROL write with ``s_axi_wstrb[0]`` low changes neither.

STATUS.ACTIVE is high while a record is open at the column logic or an SRAM
read of a record is still in flight. For a record whose start word is sampled
at ``clk`` edge s, a read accepted at edge s + 2 or later sees ACTIVE = 1 until
the record ends. Unless another record is open, a read sees 0 from edge e + 3
after the record's last word at edge e, from edge c + 2 after a start word at
c that closes the record and opens none, and from F4 of a core reset (see
Reset behaviour). STATUS.CORE_READY is the AXI side's synchronized view of the
core reset. A write to STATUS or PARAM is refused with SLVERR.

COLUMN holds the samples per column, a multiple of 8 from 8 to 4096. A write
whose merged value is anything else is refused with SLVERR, and bits [2:0]
read 0.

ZONE_CFG.MODE 3 is illegal, and a write that would set it is refused with
SLVERR. ZONE_CFG.SOURCE selects the channel (0 to 3) whose hits the zone takes.

Every setting (ENABLE, COLUMN and each ZONE_CFG) can be written at any time.
The core captures all of them at a record's start word, and the record keeps
them to its end.

Zone memory
===========

Map and word format
-------------------

Zone z, column c is the word at 0x8000 + 0x800 x z + 4 x c, for z < ``ZONES``
and c from 0 to 511. With seven zones this is 0x8000 to 0xB7FC. Address bits
[14:11] give the zone and bits [10:2] the column.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - A lower
     - lower bound of interval A
   * - [15:8]
     - A upper
     - upper bound of interval A
   * - [23:16]
     - B lower
     - lower bound of interval B
   * - [31:24]
     - B upper
     - upper bound of interval B

Bounds are unsigned sample codes and inclusive. An interval whose lower bound
exceeds its upper bound is empty, so 0x00FF00FF leaves a column outside the
zone, while 0x00000000 covers code 0. The zone memories are not initialized and
keep their contents through both resets.

Access rules
------------

A zone read or write is carried out only when, at the edge that accepts it,
ENABLE is 0, ACTIVE is 0 and CORE_READY is 1. Otherwise it is refused at once
with SLVERR and the SRAM is not accessed. An access that is carried out uses
the SRAM's read-write port, and its response follows the SRAM access. If the
AXI side sees the core go into reset before the core has acknowledged the
access, the answer is SLVERR.

Loading zones
-------------

The host loads zones in this order.

1. Write CONTROL with ENABLE = 0. When acquisition has stopped, or the open
   record need not finish, set ABORT in the same write (CONTROL = 0x2).
2. Read STATUS until ACTIVE = 0 and CORE_READY = 1.
3. Write the zone words. Each is answered OKAY after its SRAM write, and zone
   words can be read back in the same way.
4. Write CONTROL with ENABLE = 1.

A zone access refused at once changed nothing and is repeated from step 2. A
record that is still open in step 2 without further words arriving keeps
ACTIVE high until ABORT is written.

Trigger event
=============

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - [47]
     - qualify
     - 1 when the record ended with every must-intersect zone hit and no
       violation
   * - [46:39]
     - hit mask
     - bit z set when zone z was hit up to the deciding sample
   * - [38:31]
     - violation mask
     - bit z set when zone z was violated at the deciding sample
   * - [30:0]
     - position
     - the deciding sample, counted from the record's first sample

Mask bits of zones at or above ``ZONES`` read 0, which is bit 7 of each mask
(bits 46 and 38), and position bits [30:21] read 0. The decision rules are
given in *Quornet-ZTE specification*, section Zone combine and decision.

A word sampled at ``clk`` edge n that decides a record drives ``evt_valid``
high after edge n + 7, and the receiver samples the event at edge n + 8. This
latency of 8 cycles holds for every decision. ``evt_valid`` is high for exactly
one cycle per event, and at most one event falls due in a cycle. Events of two
records can come in consecutive cycles. ``evt_data`` changes only with an
event and holds its value until the next one, and it reads 0 after a core
reset.

Reset behaviour
===============

For each reset, F1 is the first edge of its own clock after it falls and R1
the first after it rises. The minimum reset lengths are given in *Quornet-ZTE
specification*, section Reset length and release. Either reset can be asserted
alone or together with the other, in any order and at any time.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Seen at the ports
     - ``rst_n`` (``clk`` edges)
     - ``axi_rst_n`` (``axi_clk`` edges)
   * - refused while in reset
     - every word sampled from F1 to R4 is ignored and gives no event
     - ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` fall as soon
       as ``axi_rst_n`` falls and are low at every edge from F1 to R3, so no
       transfer is taken at those edges, whatever the valid signals show
   * - first accepted
     - the word sampled at R5
     - a transfer waiting from R3, accepted at R4
   * - outputs
     - ``evt_valid`` and ``evt_data`` fall to 0 as soon as ``rst_n`` falls
       and stay 0 until an event of a record opened at R5 or later
     - ``s_axi_bvalid`` and ``s_axi_rvalid`` fall as soon as ``axi_rst_n``
       falls and are low at every edge from F1 to R3, so a response not taken
       before the fall is dropped and a transaction not answered before it
       gets no response. ``s_axi_bresp``, ``s_axi_rresp`` and
       ``s_axi_rdata`` keep their values up to F3 unless a zone access was
       still unanswered at the fall, and read 0 from F3 until a transfer is
       accepted
   * - registers
     - AXI registers keep their values, so ENABLE stays as written
     - every AXI register keeps its value up to F3 and returns to its reset
       value at F3 (ENABLE 0, COLUMN 8, every zone off with source 0)
   * - the other side
     - zone accesses refused or answered SLVERR (below), register accesses
       served as usual
     - an open record runs to its end with its captured settings and sends
       its event, and a start word sampled at a ``clk`` edge after F3 opens no
       record

Words in the pipeline when ``rst_n`` falls give no event either.

During a core reset the AXI side refuses zone accesses. A STATUS read or a zone
access accepted from the fourth ``axi_clk`` edge after ``rst_n`` falls up to
the fourth after it rises sees CORE_READY = 0, and the zone access is refused
with SLVERR. At the first three edges CORE_READY may still read 1. A zone
access accepted from the fifth ``axi_clk`` edge after ``rst_n`` rises is
carried out when ENABLE and ACTIVE are 0. ACTIVE reads 0 after a core reset,
because the open record is closed without an event.

Collisions
==========

Zone access and record start
----------------------------

They cannot meet. A zone access is carried out only when ENABLE is 0 and
ACTIVE is 0, and no record opens while the core sees ENABLE at 0. A start word
sampled at or before the edge that accepts the write clearing ENABLE can still
open a record. ACTIVE shows that record to every STATUS read and zone access
accepted after the write's response, and a write that also sets ABORT closes
it (see ABORT and words in flight). Because the slave serves one
transaction at a time, ENABLE cannot be set again while a zone access is in
progress.

Setting written during a record or just after a start
-----------------------------------------------------

A start word sampled at or before the ``axi_clk`` edge that accepts the write
uses the old value. A start word sampled at any later ``clk`` edge uses the new
one. This holds for ENABLE, COLUMN and every ZONE_CFG. A record keeps the
settings captured at its start word to its end, so a write that lands one
cycle after a start takes effect at the next start word, in the zone combine
as well as in the column logic.

Read and write of one address in one cycle
------------------------------------------

The write is taken first. The read is accepted after the write's response and
returns the value after the write, that is the written value as stored (with
ABORT reading 0 and COLUMN bits [2:0] reading 0), or the old value when the
write was refused. For a zone word the read returns the written word, merged
by the byte strobes, when both accesses are allowed.

SRAM write and read of one address
----------------------------------

A write on the read-write port and a read on the R port of one address in one
cycle cannot happen. The R port reads only for words of an open record, and
the read-write port writes only while ENABLE and ACTIVE are 0, when no record
is open and no read is in flight. Both ports read one address in one cycle
whenever both halves of a word lie in one column, which the macro allows.

ABORT and words in flight
-------------------------

Let X be the ``axi_clk`` edge that accepts a CONTROL write with ABORT = 1 and
ENABLE = 0. The ABORT closes the record that is open at X, whether or not a
start word is sampled at X, and drops its words still in the pipeline. A
record whose last word is sampled at X counts as open at X. A start word
sampled at X opens no record, whatever value of ENABLE it sees. An event
sampled at ``clk`` edge X + 1 or earlier is sent. No event of a closed record
is sampled at edge X + 3 or later, and one due at edge X + 2 may or may not be
sent. A record that had ended or been cut short before X is not affected and
sends its event as usual. No record opens after X either, because ENABLE is 0.
A STATUS read accepted after the write's response returns ACTIVE = 0. With no
record open, ABORT has no effect.

Zone access and core reset
--------------------------

A zone access accepted while CORE_READY is 0 is refused at once with SLVERR.
When the AXI side sees the core go into reset while it waits for an access, it
answers SLVERR at the latest at the fourth ``axi_clk`` edge after ``rst_n``
falls, unless the core had acknowledged the access, which answers OKAY. A
write answered SLVERR this way may or may not have been written, but it is
never written in part. A read answered SLVERR returns 0. The host reads back
or writes again any zone word whose write was answered SLVERR.

Zone access and AXI reset
-------------------------

A zone access whose response has not been taken when ``axi_rst_n`` falls never
gets one. The core sees the AXI reset later than the ports do, so a zone write
accepted before the fall whose request had reached the core can still be
carried out. It is written whole or not at all, never as a mix of old and new
bits. The host reloads any zone word whose write response it has not taken.
