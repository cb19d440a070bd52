.. ============================================================================
.. interface.rst : ports, registers and visible behaviour
.. ============================================================================

=====================================
aktau-rcd interface specification
=====================================

1. Overview
===========

``aktau_rcd`` is one subchannel of the buffered side of a DDR5 RDIMM, as a memory-interface
tester presents it to a host controller under test. It receives command/address (CA) from the
PHY, checks parity, books every read and write half-burst on a time wheel, plays read data from
a pattern memory or per-lane LFSRs, checks write data against the same patterns and logs every
failing half-burst. The fabric loads patterns and reads the log over AHB-Lite.

This document states what is seen at the ports and registers. Cycle numbers count ``core``
cycles. Edge *E(n)* is the rising ``core`` edge that starts cycle *n*. A value "registered at
E(n)" is visible at the flip-flop output during cycle *n*.

2. Ports
========

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below. All resets are active low and asynchronous at
the pin. They are synchronized inside the block.

==================  =====  =========  ==========================================================
Port                Dir    Width      Function
==================  =====  =========  ==========================================================
``clk_phy_a``       in     1          PHY PLL output, CK/4 at DDR5-7200, 900 MHz
``clk_phy_b``       in     1          PHY PLL output, CK/4 at DDR5-4800, 600 MHz
``clk_fabric``      in     1          SoC fabric clock, 250 MHz, asynchronous to the others
``clk_scan``        in     1          Tester scan clock, 100 MHz, used only while ``test_mode`` is 1
``rst_core_n``      in     1          Reset of the ``core`` domain and of the clock muxes
``rst_fabric_n``    in     1          Reset of the ``fabric`` domain (AHB-Lite port)
``test_mode``       in     1          1 selects ``clk_scan`` at both clock roots
``scan_en``         in     1          1 shifts every scan chain
``scan_in``         in     33         Scan chain inputs, chains 0 to 31 on ``core``, 32 on ``fabric``
``scan_out``        out    33         Scan chain outputs, same numbering
==================  =====  =========  ==========================================================

2.2 PHY command/address
-----------------------

The CA ports carry four CK of the host's command bus in each ``core`` cycle. They are sampled
by the CA input register at every ``core`` edge.

==================  =====  =========  ==========================================================
Port                Dir    Width      Function
==================  =====  =========  ==========================================================
``ca_data``         in     56         CA of CK *k* (k = 0 earliest) in bits 14k+13 to 14k
``ca_par``          in     8          Parity, bit 2k for the rising half of CK *k*, 2k+1 falling
``ca_cs_n``         in     4          Chip select of the emulated rank, bit *k* for CK *k*
``alert_n``         out    1          Parity alert, low for 4 cycles after each blocked command
==================  =====  =========  ==========================================================

Within CK *k*, ``ca_data[14k+6:14k]`` is the rising half (DCA[6:0] before the clock's rising
edge) and ``ca_data[14k+13:14k+7]`` the falling half. The two halves form the 14-bit command
word CA[13:0] of that CK, rising half in CA[6:0].

2.3 PHY data
------------

Each ``core`` cycle carries one half-burst slot of the DQ bus: 40 lanes (ten nibbles of four
lanes) by 8 UI. Bit ``32n + 8l + u`` of a data bus is lane *l* (0 to 3) of nibble *n* (0 to 9)
in UI *u* (0 first in time). Nibbles 0 to 7 are DQ0 to DQ31, nibbles 8 and 9 are CB0 to CB7.

=================  =====  =========  ==========================================================
Port               Dir    Width      Function
=================  =====  =========  ==========================================================
``dq_rx_data``     in     320        Write data from the host, one cycle of 8 UI
``dq_tx_data``     out    320        Read data to the host, 0 in every UI whose enable is low
``dq_tx_oe``       out    80         Output enable, bit ``8n + u`` for nibble *n*, UI *u*
``dq_wl_sample``   in     40         Write-leveling samples, four per nibble (bit ``4n + i``)
=================  =====  =========  ==========================================================

2.4 AHB-Lite
------------

The AHB-Lite slave runs on ``clk_fabric`` and decodes a 4 KB window.

===================  =====  =====  ==========================================================
Port                 Dir    Width  Function
===================  =====  =====  ==========================================================
``ahb_hsel``         in     1      Slave select
``ahb_haddr``        in     12     Byte address within the window
``ahb_htrans``       in     2      Transfer type, BUSY answered as IDLE (only bit 1 is read)
``ahb_hwrite``       in     1      1 for a write
``ahb_hsize``        in     3      Transfer size, only 3'b010 (word) is accepted
``ahb_hburst``       in     3      Burst type, not used (every beat is decoded alone)
``ahb_hprot``        in     4      Protection, not used
``ahb_hwdata``       in     32     Write data, in the data phase
``ahb_hready``       in     1      Bus ready, ends the previous data phase
``ahb_hreadyout``    out    1      Slave ready, low while the port is in reset
``ahb_hresp``        out    1      1 for ERROR (two-cycle response)
``ahb_hrdata``       out    32     Read data
===================  =====  =====  ==========================================================

2.5 Test sequencer
------------------

The sequencer ports are below. ``seq_grade`` is asynchronous and is synchronized into ``core``.
The outputs are registered on ``core``. ``seq_grade_ack`` follows a switch at the fifth or sixth
``core`` edge of the new PHY clock, once the decoder uses the new grade's latencies
(``STATUS.grade`` at the first or second), and the sequencer sends no CA until it equals
``seq_grade``. A grade switch leaves every register, counter and the fail log as they were.

===================  =====  =====  ==========================================================
Port                 Dir    Width  Function
===================  =====  =====  ==========================================================
``seq_grade``        in     1      Requested grade, 0 DDR5-7200 (``clk_phy_a``), 1 DDR5-4800
``seq_idle``         out    1      1 while no command, half-burst or log write is in flight
``seq_grade_ack``    out    1      Grade whose PHY clock drives ``core``
``seq_fail``         out    1      1 while the fail log holds an entry or has overflowed
===================  =====  =====  ==========================================================

3. Command/address
==================

3.1 Framing and parity
----------------------

A command starts on a CK whose ``ca_cs_n`` bit is 0. CA1 of its command word gives its length,
as in the DDR5 command truth table: a word with CA1 = 0 (ACT, WRP, MRW, MRR, WR, RD and the
reserved two-cycle codes) takes two CK, and a word with CA1 = 1 takes one. The CK after the
first is its second CK whatever ``ca_cs_n`` says, and this may be CK0 of the next ``core``
cycle. CK that
belong to no command (deselect) are ignored, including their parity.

Parity is even per half-CK: the XOR of the seven CA bits of a half and its parity bit must be 0.
Every half of every CK of a command is checked. A command with any failing half is blocked whole:
it books nothing, changes no register and counts once in ``PARITY_ERRORS``. ``alert_n`` falls at
E(n+3) for a command whose last CK is in cycle *n*, and stays low for 4 cycles. A further
blocked command restarts the 4 cycles.

The parity decision of each CK is registered in the cycle after the CA input register: CA of
cycle *n* is captured at E(n+1) and its parity decision at E(n+2).

3.2 Commands
------------

The decoded commands are below. ``CA`` is the first CK's word and ``CB`` the second's.

=========  ================================  ==========================================================
Command    First-CK code                     Action
=========  ================================  ==========================================================
RD         CA[4:0] = 5'b11101                Books a read burst
WR         CA[4:0] = 5'b01101                Books a write burst
MRW        CA[4:0] = 5'b00101                Records ``CA[12:5]`` as the mode register address and
                                             ``CB[7:0]`` as the data in ``MRW_LAST``
other      any other code                    Counted in ``COMMANDS`` only
=========  ================================  ==========================================================

RD and WR carry the burst index in ``CB[6:0]`` and the burst length in ``CA[5]`` (1 for BL16,
two half-bursts; 0 for burst chop BC8, one half-burst). Half-burst *h* of a burst uses pattern
line ``{CB[6:0], h}``. Every decoded command, blocked or not, counts once in ``COMMANDS``.

A ``core`` cycle can complete two RD or WR commands. Only the first (earlier first CK) is booked.
A command blocked by parity does not count as the first. The second is dropped, counted in
``DROPPED`` and flagged in ``STATUS.dropped``. Legal DDR5 timing keeps RD and WR at least 8 CK
apart.

3.3 Latency and bus cycle
-------------------------

The read and write latencies of each grade are programmed in CK in ``LATENCY_A`` and
``LATENCY_B``. A command whose first CK is CK *p* of cycle *n* has its data start at UI

    start = 8 n + 2 p + 2 (L + RCD + DB)

where *L* is RL for RD and WL for WR, and RCD and DB are the adders of the grade in use. The
half-burst *h* has bus cycle ``B = floor(start / 8) + h`` and UI offset ``o = start mod 8``
(0, 2, 4 or 6). Nibble *n* then carries its data from UI ``8B + o + d(n)`` for 8 UI, where
*d(n)* is the nibble's delay (``READ_DELAY`` or ``WRITE_DELAY``, 0 to 7 UI). A half-burst takes
d(n) as the register holds it at E(B-1) for a read and at E(B+3) for a write.

3.4 Booking rules
-----------------

A RD or WR is booked at E(c) where *c* is the cycle after its parity decision (E(n+3) for a
command whose last CK is in cycle *n*). It is booked whole or not at all. It is dropped, counted
once in ``DROPPED`` and flagged in ``STATUS.dropped``, when any of its half-bursts:

- has a lead ``B - c`` outside 5 to ``TIMELINE_DEPTH - 1`` for a read, or outside 0 to
  ``TIMELINE_DEPTH - 6`` for a write;
- finds a half-burst of either direction already booked on its bus cycle;
- would use the pattern memory in the same cycle as a booked half-burst of the other direction,
  which happens when a read's bus cycle is exactly 5 above a write's.

A booked half-burst holds its bus cycle until the end of that cycle, also after a read has been
issued from it, so a read and a write can never share a bus cycle. A half-burst whose bus cycle
ends at the booking edge no longer holds it.

The least total read latency follows from the latest possible command, which starts on CK3 and
ends on CK0 of the next cycle. Its parity decision is at E(n+3), so it books at E(n+4), and its
slot is read at cycle ``B - 5``, which must be at least ``n + 4``. So ``RL + RCD + DB`` must be at
least 33 CK in every grade. Commands on CK0, CK1 and CK2 need 32, 31 and 30 CK. For writes the
same reasoning with a least lead of 0 gives 13 CK (12, 11 and 10 CK from CK0, CK1 and CK2).
The greatest latencies follow from the upper leads. Registers accept any value, and a command
outside these bounds is dropped.

Two half-bursts on neighbouring bus cycles can still overlap in UI when their offsets differ,
which legal host timing never does. A read half-burst then overwrites the UI that it shares with
the earlier one at the pins. Each write half-burst takes its own 8 UI, so a shared UI is
compared twice.

4. Data
=======

4.1 Reads
---------

Half-burst *h* of a booked RD drives ``dq_tx_data`` and ``dq_tx_oe`` of nibble *n* for the 8 UI
from ``8B + o + d(n)``. The data is pattern line ``{CB[6:0], h}`` when ``CONTROL.read_source``
was 0 at booking, or the next 8 UI of each lane's read LFSR when it was 1. In a UI where no
half-burst drives a nibble, its enable is 0 and its data 0. ``dq_tx_data`` and ``dq_tx_oe`` of
cycle *B* change at E(B).

4.2 Writes
----------

Half-burst *h* of a booked WR is taken from ``dq_rx_data`` for nibble *n* over the 8 UI from
``8B + o + d(n)`` and compared bit by bit with pattern line ``{CB[6:0], h}`` or with the next 8 UI
of each lane's write LFSR, as ``CONTROL.write_source`` was at booking. Bit ``8n + u`` of the fail
map is 1 when any lane of nibble *n* differs in UI *u* of the half-burst. Each checked half-burst
counts in ``WRITES``. One with any fail bit counts in ``FAILS`` and is written to the fail log.

4.3 LFSRs
---------

Each lane has a read LFSR and a write LFSR of 15 bits, polynomial x^15 + x^14 + 1. A UI takes
bit 14 of the state and then shifts the state left by one, with bit 0 becoming the XOR of bits 14
and 13. A write to ``LFSR_SEED`` loads every lane *i* = 4n + l (0 to 39) of both sets with
``SEED ^ (i + 1)``. The read set advances 8 UI for each LFSR read half-burst played, the write
set 8 UI for each LFSR write half-burst checked. A state of 0 stays 0. Every state is 0 after a
``core`` reset, so LFSR patterns need a write of ``LFSR_SEED`` first. A seed write that meets an
advance in the same cycle loads the seed, and the half-burst of that cycle uses the old state.

4.4 Write leveling
------------------

While ``CONTROL.leveling`` is 1, nibble *n* drives its leveling result on all four lanes in every
UI with every enable high. The result is 1 when at least three of the nibble's four samples are
1. Samples presented in cycle *n* reach ``dq_tx_data`` at E(n+3), within the specification's
five cycles. Reads booked while leveling is on are played into the wheel as usual but the
leveling result replaces them at the pins.

5. Fail log
===========

The log holds 128 entries of 192 bits in three 128x64 macros. A failing half-burst is written at
the write pointer, which then advances. When 128 entries are held, further failing half-bursts
are counted in ``FAILS`` but not written, and ``STATUS.log_overflow`` is set. Writing
``LOG_CONTROL.clear`` empties the log and clears the overflow flag. A clear that meets a log write
in the same cycle acts first, so the entry is kept at index 0. The cycle counter is 0 in the
first ``core`` cycle after ``core_reset`` ends and adds one in every ``core`` cycle, across grade
switches. The entry is laid out as below.

=============  ===========================================================================
Bits           Field
=============  ===========================================================================
79:0           Fail map, bit ``8n + u``
127:80         Timestamp, the ``core`` cycle counter in cycle B+5, when the fail map is registered
155:128        Command, ``{CB, CA}`` of the WR
163:156        Pattern line
166:164        UI offset *o*
167            Burst half *h*
191:168        Bits 23:0 of the cycle counter in cycle *c*, which the booking edge E(c) starts
=============  ===========================================================================

6. Registers
============

6.1 Access
----------

``ahb_hreadyout`` and ``ahb_hresp`` are low from the fall of ``rst_fabric_n`` until the port has
left reset, which is the fourth edge of its restarted clock after ``rst_fabric_n`` rises:
``ahb_hreadyout`` rises at the ninth ``clk_fabric`` edge after ``rst_fabric_n`` rises (the tenth
where the rise meets an edge). They are
held low by the port's reset synchronizer, which asserts at the pin, because the ``fabric`` root
is stopped during the reset and, from power-up, the port's own flip-flops hold unknown values. A
master released with the port therefore waits in its first address phase.

Every register is 32 bits wide and is reached by word transfers only. A transfer with another
``ahb_hsize``, to an address not listed, or to any address while the ``core`` domain is in reset
or has not yet reported its release to the ``fabric`` domain, gets a two-cycle ERROR response and
has no effect. Writes to read-only registers are ignored with an OKAY response. Every register
lies in the ``core`` domain and is reached through a request and acknowledge crossing, which
adds wait states but never waits on DQ or CA traffic. While ``core`` runs, a transfer has at most
9 wait states. A transfer whose address is not word aligned gets ERROR. Write-only registers
read 0. Reserved bits read 0. A transfer that meets a ``core`` reset gets ERROR, except one that
completes within three ``fabric`` cycles of the fall of ``rst_core_n``, before the reset has
reached the port, which may get OKAY. In either case its effect on registers is cleared by the
reset, but a pattern commit that has already reached the macros keeps its line.

6.2 Register map
----------------

The registers are listed below with their reset values.

=======  =================  ======  ===========  ===================================================
Offset   Name               Access  Reset        Fields
=======  =================  ======  ===========  ===================================================
0x000    ``ID``             RO      0x41524301   Block identifier and version
0x004    ``STATUS``         RO      see below    Idle, grade, busy flags, log count
0x008    ``CONTROL``        RW      0x00000000   [0] read_source, [1] write_source, [2] leveling
0x00C    ``LATENCY_A``      RW      0x0022383A   DDR5-7200: [7:0] RL, [15:8] WL, [19:16] RCD, [23:20] DB
0x010    ``LATENCY_B``      RW      0x00222628   DDR5-4800: same fields
0x014    ``READ_DELAY``     RW      0x00000000   Nibble *n* read delay in bits 3n+2 to 3n
0x018    ``WRITE_DELAY``    RW      0x00000000   Nibble *n* write delay in bits 3n+2 to 3n
0x01C    ``LFSR_SEED``      RW      0x00007FFF   [14:0] seed; a write reloads every LFSR
0x020    ``PATTERN_LINE``   RW      0x00000000   [7:0] line for commit and fetch
0x024    ``PATTERN_CMD``    WO      0            [0] commit staging to line, [1] fetch line to staging
0x028    ``LOG_CONTROL``    WO      0            [0] clear the log
0x02C    ``LOG_FETCH``      WO      0            [6:0] entry to copy into ``LOG_DATA``
0x030    ``READS``          RO      0            Read half-bursts played
0x034    ``WRITES``         RO      0            Write half-bursts checked
0x038    ``FAILS``          RO      0            Failing write half-bursts
0x03C    ``PARITY_ERRORS``  RO      0            Blocked commands
0x040    ``DROPPED``        RO      0            Commands dropped by the booking rules
0x044    ``COMMANDS``       RO      0            Framed commands decoded
0x048    ``MRW_LAST``       RO      0            [7:0] address, [15:8] data of the last MRW
0x04C    ``COUNT_CLEAR``    WO      0            [0] clears the seven counters above
0x080    ``STAGING0..9``    RW      0            Staging line (0x080 + 4w): word *w* is nibble *w*,
                                                    bit 8l + u lane *l* in UI *u*, as on the data buses
0x0C0    ``LOG_DATA0..5``   RO      0            Fetched log entry, word *w* is bits 32w+31 to 32w
=======  =================  ======  ===========  ===================================================

``STATUS`` holds: [0] idle, as on ``seq_idle``; [1] grade in use; [2] pattern busy; [3] log
busy; [4] log_overflow; [5] dropped, sticky since the last ``COUNT_CLEAR``; [15:8] entries held
in the log (0 to 128). Counters are 32 bits and wrap. ``COUNT_CLEAR`` clears the six counters,
``MRW_LAST`` and ``STATUS.dropped``. An action bit (``COUNT_CLEAR``, ``LOG_CONTROL``,
``PATTERN_CMD``) acts when written 1. For a half-burst of bus cycle *B* and a command whose last
CK is in cycle *n*, ``READS`` counts at E(B-2), ``WRITES`` and ``FAILS`` at E(B+7),
``PARITY_ERRORS`` and ``COMMANDS`` at E(n+4), and ``DROPPED`` and ``STATUS.dropped`` at E(n+5);
``MRW_LAST`` changes at E(n+3), and the log count and overflow at E(B+6); a count taken at the
edge of a clear is kept. Two MRW in one cycle record the later one.

The reset latencies are RL 58, WL 56, RCD 2 and DB 2 for DDR5-7200 (62 CK of total read
latency), and RL 40, WL 38, RCD 2 and DB 2 for DDR5-4800 (44 CK). The grade in use selects the
set, so each command takes the latencies of the PHY clock that drives ``core`` when it is booked.

6.3 Pattern and log access
--------------------------

The pattern memory holds 256 lines of 320 bits. A line is written by filling ``STAGING0..9`` and
writing ``PATTERN_CMD.commit``, which copies the staging line into the line named by
``PATTERN_LINE`` in one cycle. ``PATTERN_CMD.fetch`` copies a line into the staging line. Both
are posted: ``STATUS.pattern_busy`` is 1 from the write until the copy is done, and a further
``PATTERN_CMD`` write while busy is ignored. A write with both bits set starts the commit only.
Software reads ``pattern_busy`` as 0 before every ``PATTERN_CMD`` write. A fetched line that
arrives in the same cycle as an AHB write of a staging word wins. The copy takes the first cycle in which no booked
half-burst uses the pattern memory, which means a cycle in which neither issue register holds a
half-burst. Each half-burst of unbroken traffic delays it by one cycle, so under continuous
traffic it waits until the traffic pauses, and software commits between test steps. A write to
``PATTERN_LINE`` or to the staging line while busy has an undefined effect on the copy. A ``core`` reset
abandons a pending commit or fetch and clears the staging line.

A log entry is read by writing its index to ``LOG_FETCH`` and polling ``STATUS.log_busy``, after
which ``LOG_DATA0..5`` hold it. A ``LOG_FETCH`` write while ``log_busy`` is 1 is ignored, and
``LOG_DATA0..5`` hold the previous entry until ``log_busy`` falls. The fetch takes the first cycle in which no failing half-burst is
being written into the log macros. Reading an index at or above the count of held entries returns the stale contents
of that entry.

7. Resets
=========

See the specification, section on resets, for each reset's effect and minimum length.
