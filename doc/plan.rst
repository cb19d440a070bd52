.. ============================================================================
.. plan.rst : specification, floorplan and clocking
.. ============================================================================

====================================
aktau-rcd specification
====================================

1. Design
=========

``aktau_rcd`` emulates the buffered side of one DDR5 RDIMM subchannel for a memory-interface
tester. It faces the host controller under test through an abutting PHY, which delivers in each
``core`` cycle four CK of command/address, 320 DQ bits each way and 40 write-leveling samples.
The ``core`` clock is CK/4, so one cycle carries exactly one half-burst of 40 lanes by 8 UI. One
half-burst is checked or generated per cycle, which is 288 Gb/s at DDR5-7200 and 192 Gb/s at
DDR5-4800. The tester carries two instances, one per subchannel, placed unedited.

The block is one flat level, ``aktau_rcd``, on ASAP7, signed off at SS (0.63 V, 100 C) and FF in
three modes on one layout: ``ddr7200``, ``ddr4800`` and ``shift``. Ports, registers and the
outcome of every visible event are given in the interface specification. This document gives the
structure, the pipeline, the clocks, the floorplan and the budgets.

2. Units
========

2.1 Unit list
-------------

The block contains the units below, one module per file.

=========================  ==================================================================
Module                     Function
=========================  ==================================================================
``aktau_rcd``              Top level, sequencer interface, idle and grade request
``ca_receiver``            CA input register, parity per half-CK, ``alert_n``
``command_decoder``        Framing across CK and cycle boundaries, decode, latency, bus cycle
``burst_timeline``         Time wheel of ``TIMELINE_DEPTH`` descriptors, booking rules, issue
``read_generator``         Ten ``read_generator_nibble`` slices, output enables, output mux
``write_checker``          Ten ``write_checker_nibble`` slices, fail map, log entry
``leveling_responder``     Per-nibble leveling result from the 40 samples
``pattern_memory``         Five ``pattern_sram`` (fakeram_256x64), port arbitration
``fail_log``               Three ``log_sram`` (fakeram7_128x64), write pointer, fetch
``ahb_port``               AHB-Lite slave on ``fabric``, request and acknowledge crossing
``control_registers``      Register file, counters and staging line in ``core``
``clock_control``          Glitch-free muxes at both roots, reset synchronizers
``clock_gate``             Wrapper of the kit's ICG cell
``clock_mux_cell``         Wrapper of the kit's OR cell that joins gated clocks
``synchronizer``           Wrapper of a two-stage synchronizer of kit flip-flops
=========================  ==================================================================

The datapath units are built as ten nibble slices, because every UI and nibble shift stays
inside one nibble (4 lanes by 8 UI), so no data crosses between slices.

2.2 Sizing parameter
--------------------

``TIMELINE_DEPTH`` sets the number of slots of the time wheel. It is 64 by default and may be 48
to 96. It bounds the greatest latency (interface specification, section 3.4), and with 59 bits a
slot it sets about a third of the flip-flops.

3. Pipeline
===========

3.1 Command path
----------------

The command path has three stages. The CA input register captures the CA of cycle *n* at
E(n+1). In cycle *n+1* the parity of each half-CK and the decode of each framed CK work side by
side, and both are registered at E(n+2), so the parity decision falls in the cycle after the
input register. A two-CK command that starts on CK3 keeps its first CK and that CK's parity
result in the decoder until CK0 of the next cycle arrives. In the cycle after the decision the
decoder computes the bus cycle and UI offset, the time wheel checks the booking rules, and the
slots are written at E(n+3), or E(n+4) for a command that ends in the next cycle. The slot write
is gated by the registered parity decision of every CK of the command.

3.2 Time wheel
--------------

Slot *i* holds the half-burst whose bus cycle *B* has ``B mod TIMELINE_DEPTH = i``. A slot
holds the fields below, 59 bits. The pattern line is rebuilt from the command and the half.

==============  ======  ==============================================================
Field           Bits    Meaning
==============  ======  ==============================================================
valid           1       Booked
write           1       1 for a write half-burst
half            1       Burst half *h*
offset          3       UI offset *o*
source          1       0 pattern memory, 1 LFSR
command         28      ``{CB, CA}`` of the command, for the log and the line
booked          24      Bits 23:0 of the cycle counter at booking, for the log
==============  ======  ==============================================================

The wheel reads two slots in every cycle *t*: slot ``(t + 5) mod D`` for the read path and slot
``t mod D`` for the write path. Every slot is cleared by the write-path read in cycle *B*,
whatever its direction, so a read holds its bus cycle after it has been issued and a write can
never be booked on it. The read issue register holds the read half-burst for bus cycle *B* from
E(B-4), and the check issue register holds the write half-burst for bus cycle *B* from E(B+1).
A booking and a clear of the same slot at one edge leave the booking. The write lead is at most
``D - 6`` so that the pattern-port check of a write (the slot 5 cycles later) never looks at a
slot held for an earlier lap.

3.3 Read path
-------------

The read path for bus cycle *B* is below.

=========  ===============================================================================
Edge       Action
=========  ===============================================================================
E(B-4)     Read issue register loaded from the slot read in cycle B-5
E(B-3)     One address register beside each pattern macro
E(B-2)     Macro captures the address (read port use)
E(B-1)     Macro data registered beside the macro
E(B)       Nibble slice places the data at shift ``o + d(n)`` into its output window, and
           the first 8 UI of the window are in ``dq_tx_data`` and ``dq_tx_oe``
=========  ===============================================================================

Each nibble slice holds an output window of 21 UI (the 8 UI at the pins and a tail of 13 UI)
for data and enables. In every cycle the window moves by 8 UI, and a new half-burst overwrites
the 8 UI from its shift. LFSR data is generated in cycle B-1 from the slice's four read LFSRs.
The write-leveling result passes through the output mux in place of the window while
``CONTROL.leveling`` is 1.

3.4 Write path
--------------

The write path for bus cycle *B* is below. ``dq_rx_data`` of cycle *c* is captured at E(c+1).

=========  ===============================================================================
Edge       Action
=========  ===============================================================================
E(B+1)     Check issue register loaded from the slot read in cycle B; receive register holds
           cycle B
E(B+2)     Expected-data address registers beside the macros
E(B+3)     Macro captures the address (write port use); the receive register and its two
           earlier copies hold cycles B+2, B+1 and B
E(B+4)     Aligned half-burst (8 UI from shift ``o + d(n)``) registered; expected data
           registered beside the macro
E(B+5)     Fail map registered, with the log entry
E(B+6)     Log entry registered beside the log macros
E(B+7)     Log macros capture the entry
=========  ===============================================================================

LFSR expected data is generated in cycle B+3 from the slice's four write LFSRs.

3.5 Pattern memory port
-----------------------

Each pattern macro serves one access per cycle. A read half-burst uses the macros at E(B-2), a
write half-burst at E(B+3). A read and a write therefore meet only when the read's bus cycle is
exactly 5 above the write's. Legal DDR5 turnaround keeps a write and a later read at least 8
cycles apart, so only illegal host timing can do so, and the booking rules drop the later
command. Fabric commits and fetches load the address registers only in a cycle in which neither
issue register holds a half-burst, so they never delay traffic.

3.6 Write-leveling path
-----------------------

Samples of cycle *n* are registered at E(n+1), the per-nibble result at E(n+2), and the output
mux loads it into ``dq_tx_data`` at E(n+3): three cycles, within the five that the
specification allows.

4. Memories
===========

The five pattern macros are fakeram_256x64. Macro *k* holds the two nibbles that the DQ pin order
places *k*-th from the left (section 8.3), so its data runs straight down to its own slices.
Address ``a`` of every pattern macro is pattern line *a*. The three log macros are
fakeram7_128x64. Log macro *k* holds bits 64k+63 to 64k of each entry, at address equal to the
entry index.

Neither macro type has a write mask, so a commit writes all five pattern macros at once from the
320-bit staging line. A macro's read data is used only in the cycle after a read with its
enable high, since its output is undefined otherwise.

5. Clocks
=========

5.1 Sources
-----------

The clocks are listed below. Setup uncertainty is 3% of the period and hold uncertainty 10 ps
for every clock.

==========  ===============  ========  ====================================================
Clock       Source           Period    Relation
==========  ===============  ========  ====================================================
``phy_a``   ``clk_phy_a``    1.111 ns  Runs in every mode
``phy_b``   ``clk_phy_b``    1.667 ns  Runs in every mode
``core``    ``core`` mux     1.111 or  Generated at the mux output, master chosen by mode
                             1.667 ns
``fabric``  ``clk_fabric``   4.0 ns    Asynchronous to every other clock
``scan``    ``clk_scan``     10.0 ns   Shift, a source of the muxes at both roots
==========  ===============  ========  ====================================================

5.2 Clock muxes
---------------

The ``core`` root is a glitch-free mux of ``phy_a``, ``phy_b`` and ``scan``, and the ``fabric``
root one of ``fabric`` and ``scan``. Each source has an ICG and its own flip-flops on its own
clock, and the gated clocks are joined by an OR3 and an OR2. The ICG test enables are tied low,
because ``scan_en`` would open every source at once. ``test_mode`` selects ``scan`` at both roots.
Otherwise ``grade_select`` 1 selects ``phy_b`` and 0 selects ``phy_a``, and the mux takes 0 while
``core`` is in reset. A source opens its gate only after it has seen every other source off in two
successive cycles of its own clock. A source counts as off when its enable and the copy of the
enable taken on its falling edge are both low, because the ICG passes the high phase in which the
enable falls. ``core`` therefore shows only whole phases of one source, at least 500 ps at the
roots, once the power-up reset has closed the gates that woke up open.
A grade switch stops ``core`` for 6 to 10 ns. Entering shift stops it for 41 to 51 ns, since
``clk_scan`` is slow, and leaving shift for 14.5 to 18.3 ns (bench run ``test=switch``). Stops are measured from the
last ``core`` edge of the old source to the first of the new.
``core_reset`` and ``fabric_reset`` stay low through every switch and through shift entry and
exit. ``grade_active`` is 1 while ``phy_b`` drives ``core`` and follows the mux one or two ``core``
cycles after the restart. Its running flag is sampled on ``core`` after the tree, so the fall
from ``phy_b`` to ``phy_a`` can already be seen on the last ``phy_b`` edge. ``grade_select`` and ``test_mode`` must not change again until the
switch is complete. The tester runs ``clk_scan`` while ``test_mode`` changes and holds both
resets high while ``scan_en`` is 1. Outside test mode ``clk_scan`` may be stopped low. The mux
flip-flops are not scanned. The ``fabric`` root after its mux is timed as the clock
``fabric_root``, since in shift it carries the scan period.

5.3 Grade switch
----------------

``seq_grade`` is synchronized into ``core``. The grade request passes to the ``core`` mux only
while the block is idle, which means no valid slot in the time wheel, no framed CK in the CA
input register, no held first CK and no RD or WR in the decoder waiting to be booked, no enable high or pending in the read output windows,
and no half-burst in the write checker or the log pipeline. ``seq_idle`` reports the same state,
registered. Once the request has passed, the running source drops its enable and the other
source starts after the interlock, so ``core`` has no pulse shorter than the shorter source's
half period, and no cycle is lost or repeated for booked work because none is in flight. The
grade that selects latencies is the mux's enabled side (``STATUS.grade``), and ``seq_grade_ack``
follows it four cycles later.
The sequencer changes ``seq_grade`` only while ``seq_grade_ack`` equals it, and sends no CA
between a change of ``seq_grade`` and ``seq_grade_ack`` following it.

6. Resets
=========

``rst_core_n`` and ``rst_fabric_n`` are asynchronous at the pins. The logic is reset
synchronously. A reset pin asserts its reset synchronizers at once, and each is released by two
flip-flops on its own clock. ``core_reset`` is asserted when ``rst_core_n`` falls. The PHY source
that drives ``core`` keeps running for five more of its own edges, so ``core`` logic sees at least
four edges in reset, and then closes its gate through its own flip-flops. The ``scan`` gates close
at once. A reset never opens a gate, except where the pin falls inside the capture window of a
source's enable flip-flop as it opens. That gate then passes four or five edges in reset, no more
than a running source, and closes. After
``rst_core_n`` rises the mux restarts on ``phy_a`` (``scan`` in test mode), and the block then
moves to the grade that ``seq_grade`` requests once idle, as at a switch. ``core_reset`` is
released on the fourth ``core`` edge after the restart, 7.8 to 9.3 ns after the pin. The release is
set by the first running flag that ``core`` sees after the pin, in a flip-flop that the pin
clears through a reset synchronizer of its own, released on the second ``core`` edge after the
restart, the first at which a running flag can be seen. The running flags can therefore release the reset but never assert it again. At a change
of source the flag sample taken on the old source's last edge, after the tree insertion, may
already show every source stopped, and a reset taken from the flags alone would fire at each
switch. ``core_reset_in_fabric`` follows ``core_reset`` through two
``fabric`` flip-flops on both edges. While ``fabric_reset`` and ``core_reset`` are both 1 it is
set at once, because with both resets from power-up the ``fabric`` root may not run before the
``core`` reset ends, and the port must still clear its request toggle. ``rst_fabric_n`` acts in the same way on the ``fabric`` root
and ``fabric_reset``.

The effect of each reset alone and its minimum low time are below. The minimum covers the close
of the running source and three cycles of every clock that the reset clears.

=================  ===========  ==============================================================
Reset              Min. low     Effect
=================  ===========  ==============================================================
``rst_core_n``     12 ns        Clears every ``core`` register but those named in section 11.5,
                                the time wheel, both LFSR sets, the counters, the staging line
                                and the fail log's pointer, and restarts the ``core`` mux.
                                Pattern and log macro contents are kept. ``dq_tx_oe`` goes low
                                and ``alert_n`` high at the first ``core`` edge of the reset.
                                CA is ignored until the reset ends. AHB accesses to ``core``
                                registers get ERROR until the release has crossed back to
                                ``fabric``. Six ``phy_b`` cycles (10.0 ns) close the mux, and
                                three ``fabric`` cycles pass the reset to the AHB port.
``rst_fabric_n``   24 ns        Clears the AHB-Lite port (section 11.5). A transfer in its data
                                phase gets no response, so the AHB master is reset with it.
                                A register access already passed to ``core`` completes there
                                exactly once. Six ``fabric`` cycles close the mux.
=================  ===========  ==============================================================

A ``core`` reset also clears the decoder's held first CK, and the CK after the reset ends is
never taken as a second CK.

At power-up both resets must be asserted together. The mux flip-flops wake up at random, and a
root whose reset is not asserted may stay stopped while ``clk_scan`` is stopped, with its logic
never cleared. Before the gates close in the power-up reset, two ``core`` gates may be open at
once and ``core`` may show phases under 500 ps. Only logic in reset sees them, and four whole
edges follow the restart.

Leaving shift resets neither root, so the mux returns to the grade held in the ``grade_select``
register. After a shift that scanned data (``scan_en`` high), that register and every other
scanned register hold scan data, so the tester lowers ``scan_en``, asserts both resets, lowers
``test_mode`` while they are held and then releases them. The ``scan`` gates close at once in
reset, the mux takes 0 while ``core`` is in reset, and ``core`` restarts on ``phy_a``.
``scan_en`` falls before ``test_mode`` does, so that no chain shifts on a PHY clock.

7. Modes
========

The modes are listed below. All three are timed on one layout.

===========  ====================================  ================================================
Mode         Case analysis                         Clocks timed
===========  ====================================  ================================================
``ddr7200``  ``test_mode`` 0, ``scan_en`` 0,       ``phy_a``, ``phy_b``, ``core`` from ``phy_a``,
             mux selects ``phy_a``                 ``fabric``
``ddr4800``  ``test_mode`` 0, ``scan_en`` 0,       ``phy_a``, ``phy_b``, ``core`` from ``phy_b``,
             mux selects ``phy_b``                 ``fabric``
``shift``    ``test_mode`` 1, ``scan_en`` 1,       ``scan`` at both roots (``core`` and
             mux enables hold ``scan``             ``fabric_root``), ``phy_a``, ``phy_b`` and
                                                   ``fabric`` at the mux flip-flops
===========  ====================================  ================================================

8. Floorplan
============

8.1 Outline
-----------

The outline is an L around the CA PHY, which takes the upper-right quarter of the bounding box.
The die is the bounding box. The notch is a full placement blockage and an obstruction on M1 to
M7 with no supply straps. The outline is sized at the first synthesis so that standard cells and
macros fill 53% of the L (section 10).

8.2 Regions
-----------

The regions follow the data flow.

==============================  =============================================================
Region                          Contents
==============================  =============================================================
Bottom band, full width         DQ input and output registers, the ten nibble slices of the
                                write checker, read generator and leveling responder, each
                                under its own pins
Macro row above it              Five pattern macros at a pitch of one fifth of the width, pins
                                facing their own slices, tops at least 10 um below the notch
Upper-left quadrant             CA receiver along the notch's vertical edge, decoder and time
                                wheel in the middle, log macros on the left edge with pins
                                facing right, AHB port and registers under the top edge
Inner corner of the notch       The ``core`` clock mux, beside ``clk_phy_a`` and ``clk_phy_b``
==============================  =============================================================

8.3 Pin order
-------------

DQ takes the full bottom edge in the PHY's nibble order, left to right: nibbles 0, 1, 2, 3, 8, 9,
4, 5, 6, 7. Each nibble's pins are grouped, ``dq_rx_data``, ``dq_tx_data``, ``dq_tx_oe`` and
``dq_wl_sample`` of that nibble together, lane by lane. Pattern macro *k* holds the *k*-th pair
from the left: nibbles 0-1, 2-3, 8-9, 4-5 and 6-7. CA, chip select and ``alert_n`` stand on
the notch's vertical inner edge, and ``clk_phy_a`` and ``clk_phy_b`` side by side within 5 um of
its inner corner. AHB-Lite, ``clk_fabric``, the sequencer and the resets stand on the top edge,
and the test ports on the left edge.

9. Clock tree and timing budgets
================================

The ``core`` tree starts at the mux at the inner corner. Insertion delay must stay within 420 ps
from either PHY clock pin at SS, the two arrivals within 40 ps at every flip-flop, and skew
within 80 ps. The two PHY clock pins and the mux inputs are placed and routed alike, because only
the segment ahead of the mux differs between grades.

The PHY port registers (DQ, CA, ``alert_n``) hang on an early branch of at most 360 ps at SS,
with no functional clock gate, and lie within 55 ps of their mean arrival. In ``ddr7200`` the
input data arrives 400 ps after the pin edge (36% of the period), so a capture clock at 420 ps
with 5% derate, 10 ps uncertainty and the flip-flop's hold would miss by about 50 ps at SS. At
360 ps the margin is about 15 ps. A DQ output has 1,111 ps less 400 ps outside, 33 ps
uncertainty and the derated launch (378 ps), which leaves about 300 ps for clock-to-output,
buffer and wire. ``alert_n`` has 50% outside and leaves about 145 ps, so its register is a strong
flip-flop at its pin.

10. Size and margins
====================

10.1 Cells and outline
----------------------

The first synthesis of the whole RTL at ``TIMELINE_DEPTH`` 64 gave 41,885 standard cells with
10,173 flip-flops. The clock tree and repair brought the count to 47,185, close to the
specification's 48,000, so the depth stays at 64. The area figures that set the outline are
below.

=====================================  ==================
Figure                                 Value
=====================================  ==================
Standard cells after the scan swap     6,821 um2
Pattern macros (5 x 16.72 x 42.0)      3,511 um2
Log macros (3 x 16.72 x 21.6)          1,083 um2
Cells and macros                       11,416 um2
L at 53%                               21,540 um2
L area, die side 170.64 um             21,838.5 um2
Utilization of the L                   52.3%
=====================================  ==================

The die side follows from the L being three quarters of the square, and is rounded up to the
2.16 um grid of rows and tracks, which can only lower the utilization.

10.2 Bottom band and macro row
------------------------------

The bottom band is 32.4 um high and holds the ten nibble slices, each 17.06 um wide under its
own 76 pins, with the fan-in gates of its flip-flops. The pattern macros stand above it at a
pitch of one fifth of the die side, 42 um tall, so their tops lie at 74.4 um, 10.9 um below the
notch at 85.3 um and so outside the 10 um margin that the floorplan check holds.

10.3 Clock budget
-----------------

The first clock tree gave the insertion below at SS, from either PHY clock pin.

=====================================  ============  ============
Figure                                 ``ddr7200``   ``ddr4800``
=====================================  ============  ============
Insertion, least to greatest           295.8-361.7   294.8-360.7
Port registers, least to greatest      324.9-347.6   324.0-346.7
Skew                                   65.9          65.9
=====================================  ============  ============

The two grades differ by 1 ps at every flip-flop, because only the pin to mux segment differs.

11. Unit interfaces
===================

The signals between units are listed below. All are in ``core`` and registered at their source
unless marked. A pulse is high for one cycle. Widths in brackets.

11.1 Time wheel to datapath
---------------------------

The time wheel issues one read and one write half-burst at most per cycle.

==========================  =========  =========================================================
Signal                      From       Meaning
==========================  =========  =========================================================
``read_valid``              timeline   Read half-burst for bus cycle B, held in cycle B-4 only
``read_line`` [8]           timeline   Pattern line
``read_source``             timeline   0 pattern, 1 LFSR
``read_offset`` [3]         timeline   UI offset *o*
``check_valid``             timeline   Write half-burst for bus cycle B, held in cycle B+1 only
``check_line`` [8]          timeline   Pattern line
``check_source``            timeline   0 pattern, 1 LFSR
``check_offset`` [3]        timeline   UI offset *o*
``check_half``              timeline   Burst half *h*
``check_command`` [28]      timeline   ``{CB, CA}``
``check_booked`` [24]       timeline   Bits 23:0 of the cycle counter at booking
``cycle_count`` [48]        timeline   Free-running cycle counter, 0 in reset
``timeline_empty``          timeline   No valid slot and no booking in progress
==========================  =========  =========================================================

11.2 Pattern memory
-------------------

==========================  =========  =========================================================
Signal                      From       Meaning
==========================  =========  =========================================================
``read_data`` [320]         pattern    Line for the read of bus cycle B, valid in cycle B-1
``expected_data`` [320]     pattern    Line for the check of bus cycle B, valid in cycle B+4
``pattern_busy``            pattern    A commit or fetch is pending
``fetch_valid``             pattern    Pulse, ``fetch_data`` is to be loaded into staging
``fetch_data`` [320]        pattern    Fetched line
==========================  =========  =========================================================

11.3 Write checker and fail log
-------------------------------

==========================  =========  =========================================================
Signal                      From       Meaning
==========================  =========  =========================================================
``log_write``               checker    Pulse, failing half-burst, with ``log_entry``
``log_entry`` [192]         checker    Entry as in the interface specification, section 5
``write_checked``           checker    Pulse, one write half-burst compared
``write_failed``            checker    Pulse, that half-burst failed
``checker_empty``           checker    No half-burst in the checker pipeline
``log_count`` [8]           log        Entries held, 0 to 128
``log_overflow``            log        A failing half-burst found the log full
``log_busy``                log        A fetch is pending
``log_data`` [192]          log        Fetched entry, held until the next fetch
``log_empty``               log        No entry in the log write pipeline
==========================  =========  =========================================================

11.4 Registers
--------------

==========================  =========  =========================================================
Signal                      From       Meaning
==========================  =========  =========================================================
``read_source_select``      registers  ``CONTROL.read_source``
``write_source_select``     registers  ``CONTROL.write_source``
``leveling``                registers  ``CONTROL.leveling``
``latency_a`` [24]          registers  ``LATENCY_A[23:0]``
``latency_b`` [24]          registers  ``LATENCY_B[23:0]``
``read_delay`` [30]         registers  ``READ_DELAY[29:0]``
``write_delay`` [30]        registers  ``WRITE_DELAY[29:0]``
``lfsr_seed`` [15]          registers  ``LFSR_SEED[14:0]``
``lfsr_load``               registers  Pulse on a write of ``LFSR_SEED``
``pattern_line`` [8]        registers  ``PATTERN_LINE[7:0]``
``pattern_commit``          registers  Pulse, commit requested and not busy
``pattern_fetch``           registers  Pulse, fetch requested and not busy
``staging_line`` [320]      registers  ``STAGING0..9``
``log_clear``               registers  Pulse on ``LOG_CONTROL.clear``
``log_fetch``               registers  Pulse on a write of ``LOG_FETCH`` while not busy
``log_index`` [7]           registers  Index written to ``LOG_FETCH``
``read_played``             timeline   Pulse, one read half-burst issued
``parity_error_count`` [3]  decoder    Commands blocked in this cycle, 0 to 4
``command_dropped_count``   decoder    Commands dropped by the booking rules, 0 to 2 [2]
``command_decoded_count``   decoder    Framed commands decoded in this cycle, 0 to 4 [3]
``mrw_valid``               decoder    Pulse, with ``mrw_address`` [8] and ``mrw_data`` [8]
``grade_active``            clocks     Grade whose PHY clock drives ``core``
==========================  =========  =========================================================

One cycle can complete up to four commands, so the decoder gives counts, not pulses.

11.5 Crossing between fabric and core
-------------------------------------

``ahb_port`` in ``fabric`` passes each register access to ``control_registers`` in ``core`` by a
toggle handshake. The request fields are held stable from before the toggle until the
acknowledge returns, so they cross as qualified data.

==============================  =========  =====================================================
Signal                          From       Meaning
==============================  =========  =====================================================
``request_toggle``              fabric     Changes once for each access
``request_write``               fabric     1 for a write
``request_address`` [10]        fabric     Word address
``request_wdata`` [32]          fabric     Write data
``acknowledge_toggle``          core       Follows ``request_toggle`` when the access is done
``acknowledge_rdata`` [32]      core       Read data, stable while the toggles are equal
``acknowledge_error``           core       1 for an address that is not listed
``core_released``               core       1 once ``core`` has left reset and seen
                                           ``core_reset_in_fabric`` low
==============================  =========  =====================================================

The handshake runs as follows.

1. With no access outstanding (synchronized acknowledge equal to ``request_toggle``), the port
   loads the request fields, and inverts ``request_toggle`` one ``fabric`` cycle later.
2. ``core`` synchronizes the toggle in two stages. When it differs from ``acknowledge_toggle`` and
   ``core_released`` is 1, ``core`` captures the fields, decodes them in the next cycle and
   performs the access in the one after, registering ``acknowledge_rdata`` and
   ``acknowledge_error`` and copying the toggle into ``acknowledge_toggle``.
3. The port synchronizes ``acknowledge_toggle`` and ``core_released``. It waits one more cycle
   after the two toggles are equal, and answers OKAY, or ERROR for ``acknowledge_error``, only
   if the release is still seen and ``core_reset_in_fabric`` is 0.

A ``core`` reset clears ``acknowledge_toggle`` and ``core_released`` at the same edge.
``core_released`` rises only after ``core`` has seen ``core_reset_in_fabric`` low through two
flip-flops of its own, so that a toggle from a port that has not run since power-up is never
taken. The port
ends an outstanding access with ERROR as soon as it sees either, and while
``core_reset_in_fabric`` is 1 it holds the toggle and the fields at 0, to match. A ``fabric``
reset returns the port to idle but keeps the toggle and the fields, so an access already passed
to ``core`` completes there exactly once and its response is dropped. The next access waits for
that acknowledge. The acknowledge synchronizers are cleared by ``core_reset_in_fabric`` only.
``acknowledge_rdata``, ``acknowledge_error``, the captured request fields and the registered
address selects are not reset, so a response is never sampled while a reset changes it. At 900
MHz an access takes at most 9 wait states.

11.6 Clock control
------------------

==============================  =========  =====================================================
Signal                          From       Meaning
==============================  =========  =====================================================
``core_clock``                  clocks     ``core`` root, mux output
``fabric_clock``                clocks     ``fabric`` root, mux output
``core_reset``                  clocks     Synchronous reset of ``core`` logic, active high
``fabric_reset``                clocks     Synchronous reset of ``fabric`` logic, active high
``core_reset_in_fabric``        clocks     ``core`` reset as seen in ``fabric``, level synchronized
``grade_select``                top        Grade passed to the mux (``core``)
``grade_active``                clocks     Enabled side of the mux, stable while ``core`` runs
==============================  =========  =====================================================
