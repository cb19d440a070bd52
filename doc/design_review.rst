.. ============================================================================
.. design_review.rst : plan review findings and their coverage
.. ============================================================================

=======================
aktau-rcd plan review
=======================

1. Scope
========

The plan was reviewed before design work against the requirements alone, by working concrete
cases through it. A second set of cases was worked later against the plan and the specification.
Each finding of those two reviews was shown with a failing case, and the plan or the
specification was changed before the affected unit was written. A third review, of the clock
roots after the RTL freeze, is in section 4, a fourth, of release 1.0 as a clean clone builds
it, in section 5, a fifth, of the hold buffers of release 1.0.1, in section 6, and a sixth, of
the layout of the DDR5 and shift-timing fixes, in section 7. The last
column names the test or run that covers the finding. A test marked *open* does not exist yet
or does not pass yet, and stands in the project's pending list.

2. First review
===============

The findings of the first review are listed below.

===  ====================================  ========  ===========================================  ==========================================
No.  Failing case                          Severity  Fix                                          Covered by
===  ====================================  ========  ===========================================  ==========================================
1    ``test_mode`` rising inside a         high      ``scan`` is the third source of the          Clock-control unit simulation, test-mode
     ``phy_a`` high phase passes a                   glitch-free ``core`` mux, the ``fabric``     sweep over 10 phases both ways; grade-switch
     150 ps pulse through a plain                    root has a two-source mux, and the tester    gate-level simulation at SS and FF,
                                                                                                  shortest ``core`` phase 529.3 / 543.8 ps
                                                                                                  on the rebuilt seventh routed database
     test mux                                        runs ``clk_scan`` while ``test_mode``
                                                     changes
2    Without chip select, deselect         high      ``ca_cs_n[3:0]`` frames commands; parity     Bench run ``test=parity``
     cycles raise false alerts and                   and decode act only on framed CK; a
     book phantom bursts                             failing command is blocked whole
3    Input hold at SS in ``ddr7200``       medium    PHY port registers on an early branch of     ``signoff`` hold in ``ddr7200`` on the
     misses by 40 to 55 ps at 420 ps                 at most 360 ps without a functional clock    signed-off database: met at SS and FF,
                                                                                                  port registers at most 317.2 ps
     insertion                                       gate, padding in the bottom band
4    ``alert_n`` misses 50% by 39 ps       high      ``alert_n`` register on the early branch,    ``signoff`` setup of ``alert_n`` in
     at 420 ps insertion                             a strong flip-flop at its pin                ``ddr7200`` at SS: +74.5 ps on the
                                                                                                  signed-off database
5    A RD from CK3 to CK0 of the next      medium    Parity and decode side by side, slot         Bench run ``test=latency``
     cycle needs one more CK of                      write gated by the registered decision,
     latency than an aligned one                     least latency derived from the CK3 case
                                                     (33 CK)
6    One output enable per cycle drives    high      ``dq_tx_oe[79:0]``, one bit per nibble       Bench run ``test=turnaround``
     over the host's write data at                   and UI, shifted with the data
     minimum turnaround
7    A mux reset merges the clocks or      medium    A reset only closes an ICG; synchronizers    Clock-control unit simulation, resets at
     stops them, and AHB accesses                    assert at once and release on their own      several phases; bench run ``test=resets``
     complete OKAY during core reset                 clock; ERROR until the release crosses
                                                     back; minimum lengths
8    A grade switch with reads in          medium    The request passes to the mux only while     Bench run ``test=switch``; grade-switch
     flight loses half-bursts                        idle; ``seq_idle``; latencies follow the     gate-level simulation at SS and FF, 120 of
                                                                                                  120 read half-bursts at the pins, no
                                                                                                  counter cleared (rebuilt seventh database)
                                                     enabled side
9    Insertion delay has almost no         medium    Three-source mux (root about 70 ps), no      Insertion per stage from both PHY pins at
     margin at 420 ps                                gate on port registers, trunks on M5 to M7   SS on the first clock tree (run record
                                                                                                  of the first clock tree: 361.7 ps);
                                                                                                  figures check of the signed-off
                                                                                                  database (``make figures``): 331.5 and
                                                                                                  332.3 ps, skew 64.9 ps
10   Chain balance within 10% conflicts    medium    Balance applies to ``core`` chains; the      Floorplan and scan rule check on the
     with a small ``fabric`` root                    ``fabric`` flip-flops take their own chain   stitched netlist (311 to 312 flip-flops);
                                                                                                  scan shift simulation of the routed
                                                                                                  netlist (``make scan-shift``)
11   Shift hold repair pads functional     medium    The flow's constraints keep the crossing     Hold-crossing check after hold repair
     crossings between the roots                     exceptions in every mode                     (``make hold-crossings``): of 7,523 hold
                                                                                                  buffers of the flow and ``shift`` on the
                                                                                                  signed-off database, none between the
                                                                                                  roots or ahead of a first stage
12   The kit cannot state the L as an      medium    Abstract with the bounding box as size and   Abstract read into a scratch chip with a
     OVERLAP shape                                   obstructions over the L alone                stand-in PHY macro in the notch, routed
                                                                                                  and timed (``make abstract-test``)
===  ====================================  ========  ===========================================  ==========================================

3. Second review
================

The cases of the second review are listed below. Each held for the plan as written, and each fix
was put into the specification before the unit concerned was written.

===  ====================================  ========  ===========================================  ==========================================
No.  Failing case                          Severity  Fix                                          Covered by
===  ====================================  ========  ===========================================  ==========================================
13   Leaving shift: ``scan``'s ICG         high      A source counts as off only when its         Clock-control unit simulation, shift exit
     passes the rest of its high phase               enable and a falling-edge copy of it are     with the enable falling just after a
     after ``phy_a`` has started, so                 both low                                     ``clk_scan`` edge
     ``core`` can be low for 100 ps
14   Idle ignores the CA receiver,         high      Idle also requires an empty CA receiver      Bench run ``test=switch``, request in
     decoder and read output windows,                and decoder and no read enable high or       each cycle from the last command to idle
     so a switch cuts the last read                  pending in any window
15   Parity of the second CK of a          high      Parity is checked on every half of every     Bench run ``test=parity``
     two-CK command is never checked                 CK of a command, carried across the cycle
                                                     boundary
16   Core reset stops the clock that       medium    The selected PHY clock runs for at least     Clock-control unit simulation; bench run
     its synchronous reset needs, so                 three ``core`` edges in reset before its     ``test=resets`` (``dq_tx_oe`` low at the
     DQ stays driven                                 ICG closes through flip-flops on its clock   first edge of reset)
17   The ``fabric`` copy of the core       medium    Two-stage level synchronizer on both         Bench run ``test=resets``, core reset in
     reset changes asynchronously                    edges into ``fabric``                        each cycle of an AHB transfer
     under live AHB logic
18   Scan capture between the roots is     medium    A capture timing check without the           Capture timing check at SS and FF
     timed in no mode                                crossing exceptions, with hold repair on     (``make capture-timing``), failing by
                                                     the crossings                                155.8 ps on the first routed database;
                                                                                                  capture hold repair before routing
===  ====================================  ========  ===========================================  ==========================================

4. Clock-root review
====================

The timed grade-switch simulation of the routed netlist showed ``core_reset`` asserted at every
grade switch. The fix was reviewed against the requirements and the plan before the RTL was
changed, with these cases: a switch both ways with traffic on each side, a switch request during
each reset, ``rst_core_n`` in each cycle of a switch, shift entry and exit right after a switch,
power-up from a random state, and every flag sampled across a change of source with 150 to
450 ps of tree insertion. A request during either reset and a reset in any cycle of a switch
showed no fault beyond those below, which are listed with their severity.

===  ====================================  ========  ===========================================  ==========================================
No.  Failing case                          Severity  Fix                                          Covered by
===  ====================================  ========  ===========================================  ==========================================
19   With the tree's insertion, the        high      A one-flop release, set by the first         Clock-control unit simulation at tree
     running synchronizer sees no                    running flag seen after the pin and          insertions of 0, 150, 330 and 450 ps
     source running on the old                       cleared only through the pin's own reset     (1,213 errors on the old RTL at 330 ps);
     source's last edge, so every                    synchronizer, gates each root's reset        grade-switch gate-level simulation at SS
     switch and shift entry or exit                  synchronizer                                 and FF, no root reset without its pin;
     asserts the root's reset, which                                                              ``signoff`` crossings, reset scheme
     clears ``grade_select`` and
     restarts the switch in a loop
20   With the reset fed back alone,        medium    The release flop holds, so the release is    Clock-control unit simulation, shift
     ``test_mode`` rising 2.4 to                     monotone                                     entry 0 to 11.6 ns after a core reset
     4.2 ns after ``rst_core_n``                                                                  and 0 to 39 ns after a fabric reset
     (9.5 to 14.5 ns after                                                                        (12 errors with the plain feedback)
     ``rst_fabric_n``) gives a
     1-0-1 reset
21   ``grade_active`` falls one            medium    The plan gives one or two cycles; no CA      Clock-control unit simulation, one
     ``core`` cycle after the                        is sent until ``seq_grade_ack`` follows      ``grade_active`` change per switch at
     restart on ``phy_a`` at gate                                                                 every insertion; bench run
     level, against two in the plan                                                               ``test=switch``
22   A reset pin falling inside the        low       The plan names the exception; the gate       Clock-control unit simulation, pin 5 ps
     capture window of an opening                    passes four or five edges in reset, as a     before the opening edge of each source at
     enable flop can open the gate                   running source, and closes                   restart, grade switch, shift entry and
     in reset                                                                                     exit, enable deposited as 0 and as 1, the
                                                                                                  edge's other flops reset or held: at most
                                                                                                  5 edges in reset, ``fabric`` shut 20.0 ns
                                                                                                  after the pin, no phase under 555.5 ps,
                                                                                                  4 edges in reset after each restart,
                                                                                                  insertions 0 to 450 ps
23   At power-up with both PHY             low       The plan states that only logic in reset     Clock-control unit simulation from time 0
     enables waking up at 1, two                     sees them, with four whole edges after the   with both PHY enables at 1, ``phy_b``
     gates are open at once and                      restart                                      moved over 556 ps in 24 steps: shortest
     ``core`` shows phases of 22.8                                                                ``core`` phase 22.8 ps, only with
     to 205 ps in reset                                                                           ``rst_core_n`` low and the release flops
                                                                                                  held; both gates shut before the pin
                                                                                                  rises, 4 ``core`` edges in reset after
                                                                                                  the restart, none under 555.5 ps after it
24   One reset alone at power-up,          medium    Both resets are asserted together at         Integration notes, section 5; the bench
     with ``clk_scan`` stopped,                      power-up                                     and the random-start runs assert both
     leaves the other root stopped
     and uncleared
25   Leaving shift resets nothing, so      medium    After a shift that scanned data, the         Grade-switch gate-level simulation: even
     the scanned ``grade_select``                    tester drops ``scan_en``, asserts both       steps scan and hold both resets across
     picks the grade, and in                         resets, and lowers ``test_mode`` while       the exit, odd steps capture only and
     simulation an unknown scanned                   they are held                                return to the held grade; clock-control
     value reaches the root                                                                       unit simulation, resets across the exit
26   ``core_source_running`` of the        low       None; such a pulse is below the minimum      Clock-control unit simulation, resets
     stopped ``scan`` source can                     length                                       of 0.3 to 10.8 ns released once
     wake up at 1, so after a pulse
     shorter than the minimum the
     release can come before the
     restart
===  ====================================  ========  ===========================================  ==========================================

5. Release review
=================

A clean clone of release 1.0 was built as a new user would, and its figures were compared
with the README. The findings are listed below, with one from the trace of release 1.0.1's
builds (row 29).

===  ====================================  ========  ===========================================  ==========================================
No.  Failing case                          Severity  Fix                                          Covered by
===  ====================================  ========  ===========================================  ==========================================
27   A clean clone built with an           high      ``optimize_mirroring`` orders nets of        Route-stage checkpoints of two runs from
     empty ``build/`` failed                         equal length as they lie in memory; the      one ``4_cts.odb`` (first difference at the
     ``rebuilt``: from a byte-identical              flow mirrors cells by its own step           legalization); two builds from empty
     ``4_cts.odb`` the route stage's                 (``mirror_cells``), nets longest first and   ``build/`` folders of commit ``5af48f3``
     legalization mirrored 23,983                    by name. The chip SDCs name reference        side by side: equal DEF, GDS records and
     instances in one build and 23,982               registers from ``reference_pins.txt``,       views, run record ``repeat_builds``
     in another (``_52177_`` MY against              kept while within 1 ps of the mean           Release run of 1.0.1: two clean clones of
     R0), and every later figure and                                                              ``5517d12`` side by side, compared by
     view moved by a few ps                                                                       ``make compare-builds``: equal results,
                                                                                                  ``rebuilt`` passing, run record
                                                                                                  ``release_1_0_1``
28   The eight SRAM clock pins arrived     medium    Each SRAM clock pin (25 fF) is driven        ``make figures`` on the repeat build,
     at 325.5 to 339.4 ps at SS against              by a BUFx12f beside its leaf in place        with the late-SRAM bad case of
     256.8 to 317.7 ps at the flops:                 of a BUFx4 (47.7 ps, 77 ps slew into         ``make check-cases`` (a hold buffer in
     82.6 ps of skew over the ``core``               it); ``make figures`` judges skew over       place of one SRAM's clock buffer), run
     tree's sinks, while the figure                  flops and SRAM clock pins at SS and FF       record ``repeat_builds``;
     counted flops alone (60.1 ps)                                                                ``make figures`` in the release run of
                                                                                                  1.0.1: 62.0 ps at SS, 46.9 at FF, run
                                                                                                  record ``release_1_0_1``
29   Two builds of release 1.0.1 wrote     low       The route stage runs ``pin_access`` over     Two global-route runs from one
     route-stage databases that                      every instance ahead of ``global_route       ``4_cts.odb``: byte-equal ``5_1_grt.odb``;
     differed in about 1 KB: the                     -end_incremental``, so the update numbers    two route-onward builds E and F of
     router's incremental pin-access                 no class and every class has the same        ``6e9e75c``: every stage database, DEF,
     update numbered three new                       number in each run                           GDS record and view equal, run record
     ``BUFx4f`` classes in an order                                                               ``stage_databases``
     that differed between runs
===  ====================================  ========  ===========================================  ==========================================

6. Hold-buffer review
=====================

The hold buffers of release 1.0.1 were sorted by the path each repairs (``make hold-classes``,
run record ``hold_buffers``). Each large class was traced to its cause; the findings are listed
below.

===  ====================================  ========  ===========================================  ==========================================
No.  Failing case                          Severity  Fix                                          Covered by
===  ====================================  ========  ===========================================  ==========================================
30   5,719 of release 1.0.1's 7,688 hold   medium    The tree stage stitches the chains again     ``make hold-classes`` on release 1.0.1's
     buffers sat on scan hops: the                   leaf by leaf (``flow/restitch.tcl``): each   build C and on the trial and builds of
     chains were stitched at placement,              root's leaves along a serpentine of bands,   the change; ``make scan-rules`` and
     along bands, before any clock leaf              each leaf's flops as a short path; 8,749     ``make scan-shift`` on the restitched
     existed, so only 2,445 of 10,035                hops within a leaf, 1,286 across; the        chains, run record ``hold_buffers``
     hops joined two flops of one leaf               chain rules and the order file kept
31   739 hold buffers sat on SRAM          low       Each SRAM clock buffer is fed one level      ``make hold-classes`` (529 into SRAMs at
     inputs: the SRAM clock buffers,                 up the tree, from the net that feeds the     the tree stage in place of 736);
     fed beside the nearest leaf                     nearest leaf buffer's driver, so the SRAMs   ``make figures`` (skew over flops and SRAM
     buffer, clocked the SRAMs late                  are clocked inside the flops' spread         pins), run record ``hold_buffers``
     among the flops (306 to 324 ps at
     SS against 266 to 328), while
     their typical-only views ask 50 ps
     of hold on every input
32   The hold margins stacked: 15 ps at    low       One margin, ``HOLD_MARGIN`` = 13 ps, for     Tree-stage trials and the builds of the
     the tree stage, 10 ps in the test               every repair on estimated parasitics: the    change, run record ``hold_buffers``;
     modes and at the route stage, over              5 ps that sign-off keeps at FF and the       hold at FF in the whole ``signoff`` run
     the constraints' 10 ps uncertainty              drift from the global-route estimate to
                                                     extraction (up to 7.7 ps in build I), and
                                                     a second route-stage round; the ECO on the
                                                     extracted database keeps 5 ps
===  ====================================  ========  ===========================================  ==========================================

7. Layout review of the DDR5 and shift-timing fixes
===================================================

Build A of ``0ae5b6c`` laid out the RTL with the DDR5 ``MRW_LAST`` fields and CA1 framing and
the shift constraints that clock every gate (run record "layout of the DDR5 and shift-timing
fixes"). Its sign-off and own checks gave findings 33 to 35; build A2, the layout of the fixes
for 34 and 35 (run record "layout of the early-leaf clock tree"), gave finding 36.

===  ====================================  ========  ===========================================  ==========================================
No.  Failing case                          Severity  Fix                                          Covered by
===  ====================================  ========  ===========================================  ==========================================
33   ``shift`` held ``scan_en`` on the     high      The scan flops' SE pins are held in place    ``make shift-clocks`` on the placed and
     port, so OpenSTA passed no edge                 of the port (``shift.sdc``)                  final databases, with its bad case
     through the functional clock gates:                                                          (``scan_en`` held on the port: 4,282 of
     about 5,800 scan flops had no clock                                                          10,068 scan flops clocked, FAIL)
     in the shift hold repair, sign-off
     and the shift view
34   A new placement gave a tree with      medium    The tree stage delays every net that         ``make figures`` on the final database
     83.8 ps of ``core`` skew at SS:                 clocks flops more than 62 ps under the       (build A2: 76.1 ps at SS, 55.6 ps at
     flops on second-level buffers at                latest sink, one buffer a round              FF); the late-SRAM case of ``make
     279.7 ps, gated time-wheel slots at                                                          check-cases``; the tree stage's own
     363.5 ps                                                                                     estimate in ``4_cts.txt``
35   Hold at FF fell 9 to 14 ps from the   medium    The route stage gives the SRAM clock pins    Hold at FF in the whole ``signoff`` run
     last repair's estimate to                       10 ps more hold uncertainty in its           (build A2: +5.28 ps in every mode); the
     extraction on an SRAM write-data                repairs; the ECO stage repairs hold of       ECO stage's report ``5_3_eco.txt``
     input (+4.4 ps) and a PHY input in              sign-off's ``shift`` constraints to 5 ps
     ``shift`` (+3.83 ps), under the                 on the routed database (row 36)
     5 ps kept at FF
36   The flow's sessions take the port     high      The ECO stage reads ``shift.sdc`` with the   ``signoff`` slack on build A2 before
     budgets from the register nearest               registers of ``reference_pins.txt``, as      (FAIL, -9.7 ps) and after the ECO stage
     the mean, which in build A2 shared              sign-off does, after its own extraction,     (PASS, +18.5 ps at SS); the stage's own
     the tree with a scan chain's first              and fails when the session cannot keep       failure when it could not keep the
     flop down to its delay chain (45.5              them                                         registers (read before the parasitics)
     ps of hold credit at FF) where
     sign-off's register shares it only
     to the root join: ``scan_in[28]``
     missed hold by 9.7 ps at SS in every
     mode, unseen by the flow
===  ====================================  ========  ===========================================  ==========================================
