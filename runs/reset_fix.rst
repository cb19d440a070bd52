.. ============================================================================
.. reset_fix.rst : clock-root reset fix, fifth to seventh routed databases
.. ============================================================================

==========================================================================
Run record: clock-root reset fix, fifth to seventh routed databases
==========================================================================

1. Cause
========

The grade-switch gate-level simulation (``make grade-switch``, SS delays) failed on the fourth
database, which had passed the whole sign-off. Every grade switch and every shift entry and exit
asserted ``core_reset`` with ``rst_core_n`` high. The running synchronizer samples each source's
running flag on ``core_clock``, which arrives about 330 ps after the source clock that launched
the flag. On the old source's last passed edge the sample already shows the flag low, the new
source is not yet seen, and ``u_core_reset_sync``, fed from ``!(|core_running_seen)``, asserts the
reset. The reset clears ``grade_select``, so the mux falls back to ``phy_a`` and the switch starts
again. The ``fabric`` root has the same structure. Zero-delay simulation does not show it, since
there the sample takes the old value.

.. code-block:: text

   fourth database, RTL of a48b3bc
   HALF_BURSTS read issued 120 seen at pins 114 counted in READS 24
   FAIL grade_switch (68 errors)
   with the reset monitor: core_reset asserted without rst_core_n, 14 times before the run
   stops at 1,000 errors

The clock-root unit simulation reproduces it once the root joins carry the tree's insertion as a
transport delay: at 150, 330 and 450 ps it fails with about 1,213 errors, and at 0 ps it passes.

2. Fix
======

This is an RTL change after the freeze, made for the failing own check. The fix was reviewed
against the requirements and the plan before the RTL was changed, and the review's cases are
rows 19 to 26 of the plan review table. The running flags now only release a root's reset. A
one-flop release, set by the first running flag seen after the pin, gates the reset
synchronizer at each root, so a later sample with no source running cannot assert the reset.
The release flop is cleared by a reset synchronizer of its own, released on the second root edge
after the restart, the first at which a running flag can be seen. A plain feedback of the reset
into its synchronizer left a 1-0-1 glitch when ``test_mode`` rose 2.4 to 4.2 ns after
``rst_core_n``, which the unit test now covers.

The bench gained a core reset in test mode, needed to catch a mutant that the fix made
harmless elsewhere, and the tester sequence after a scanning shift was set: both resets are
held across the exit.

3. Fifth database
=================

The flow of commit ``7b403de`` (``make finish FLOW=build/flow5``) held the first form of the fix,
with the release flop cleared by the pin itself. Its whole sign-off failed three checks.

.. code-block:: text

   FAIL  crossings    rst_core_n to u_clock_control.u_core_release...: stage 1 of 2 must feed one
                      flip-flop of its own clock and nothing else
   FAIL  electrical   slew/ddr7200/SS: 20 pins over; worst _67956_/B 0.3297 ns (at most 0.32)
   FAIL  clocks       slew/ddr7200/TT: 67.551 ps (at most 60), u_write_checker.align_record[38]_reg/CLK

- The raw reset pins reached the release flops, which the reset scheme forbids. The release flop
  is now cleared through its own reset synchronizer (commit ``fbdedd8``).
- The signal slew misses were all on one 85-sink buffer net, whose slew rose from under 272 ps at
  global route to 338 ps after extraction. Global-route repair now keeps 30% of slew margin, in
  place of 15%.
- The clock slew miss was on leaves of a clock gate whose 96 flops lie across the die (a
  10-flop leaf with an 81 um half-perimeter). Leaves wider than 50 um are now split after the
  tree, with a copy of the leaf buffer for the upper half of the flops (commit ``082a84f``).
- Mutant 4 (the scan lane of the core running synchronizer without a clock) survived, because
  the lane now matters only after a reset in test mode. Bench run ``test=switch`` now makes one.

Its grade-switch run, after the tester sequence was corrected, passed: 120 of 120 read
half-bursts at the pins, no reset without its pin, shortest ``core`` phase 528.4 ps.

4. Sixth database
=================

The flow of commit ``082a84f`` (``make finish FLOW=build/flow6``) held the second form of the fix
and the two flow changes above. Crossings and electrical passed, and every own check passed on
it, the grade-switch run included: 120 of 120 read half-bursts at the pins, no root reset
without its pin, shortest ``core`` phase 529.3 ps. The whole sign-off failed one check.

.. code-block:: text

   FAIL  clocks       slew/ddr7200/TT: 70.9 ps (at most 60), leaf clknet_3_5__leaf__38672_

The leaf's flops lay within 45 um of each other, but the tree builder had left its buffer 20 um
outside them, so the leaf net's own half-perimeter still exceeded what one buffer drives within
the limit. The split after the tree now also takes leaves whose flops span more than 45 um, and a
leaf buffer that stands more than 45 um from its farthest flop, its driver included, is moved to
the centre of its flops (commit ``95f8991``). On the seventh database the split took 20 leaves
and moved one buffer.

5. Seventh database
===================

The flow of commit ``95f8991`` (``make finish FLOW=build/flow7``) gave SIGNOFF PASS in the whole
run with ``--record``, 28 checks passed, and its main figures were written to ``signoff.csv``.
That machine was replaced before the own checks had ended, and the build folder went with it.
The same flow was then built again from the committed files on the new machine
(``make finish``, 8 threads), and the whole sign-off and the own checks ran on that database.

The rebuilt database gave SIGNOFF PASS in all three modes at SS, TT and FF, 29 checks passed,
with the ``record`` check holding its 18 main figures within 2% of the seventh database's. The
flow's own final report read setup +54.6 ps at SS and hold +0.7 ps at FF, against +55.0 and
+1.2 ps on the seventh database. Synthesis, placement and the clock tree gave
the same cell area, so the small difference arose in routing. Its cause was not traced.

.. code-block:: text

   PASS  slack        72 of 72 items passed, 482 s
   PASS  clocks       24 of 24 items passed, 1303 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=8258.8 wire_length_um=3.7402e+05 power_mw=52.504 period_ns=1.111
            setup_slack_ns=0.054585 hold_slack_ns=0.008242 ...
   SIGNOFF PASS aktau_rcd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The whole run was made a second time at commit ``7161d57``, once the hand-off views were
committed and listed under ``[[rebuilt]]``. It gave SIGNOFF PASS with 30 checks passed, the
views equal to the rebuilt ones (14 of 14) and the same figures.

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed, 4 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS aktau_rcd: 30 passed; not applicable: frozen, antenna, levels, faults

Detailed routing took 123 minutes of the build's 180, in 8 threads beside other runs, and
ended with no violation after seven stubborn-tile iterations.

6. Before and after
===================

The table compares the fourth database, signed off before the fix, with the rebuilt seventh.
Slacks are at SS unless stated, and insertion and skew are at SS in ``ddr7200``.

=====================================  =================  =================  ==========================
Figure                                 Fourth             Seventh, rebuilt   Source
=====================================  =================  =================  ==========================
Setup, ``ddr7200`` / ``ddr4800``       +74.5 / +335.1 ps  +54.6 / +416.9 ps  ``signoff`` slack
Hold, SS / FF (every mode)             +8.8 / +6.6 ps     +20.8 / +8.2 ps    ``signoff`` slack
Core insertion, ``phy_a`` / ``phy_b``  331.5 / 332.3 ps   332.7 / 335.2 ps   ``make figures``
Insertion match at each flop           under 1 ps         2.5 ps             ``make figures``
Skew at the flops                      64.9 ps            60.1 ps            ``make figures``
Clock slew, TT                         57.6 ps            49.0 ps            ``signoff`` clocks
Port registers, insertion              at most 317.2 ps   at most 331.3 ps   ``make figures``
Port register skew                     36.3 ps            29.7 ps            ``signoff`` clocks
Capture, fabric root to core, FF hold  +79.2 ps           +80.5 ps           ``make capture-timing``
Hold buffers (flow and shift, capture) 7,523              7,242 and 557      ``make hold-crossings``
Cells after synthesis / placed         41,861 / 51,569    41,929 / 51,764    ``signoff`` size, figures
Cell area                              8,138.4 um2        8,258.8 um2        ``signoff`` figures
Utilization of the L, start / final    52.3 / 58.3%       52.4 / 58.9%       floorplan, ``make figures``
SLVT share of cells                    8.5%               9.2%               ``make figures``
Wire length                            not recorded       374,020 um         ``signoff`` figures
Power on the workload, TT              52.3 mW            52.5 mW            ``signoff`` power
Static drop, VDD / VSS                 0.863 / 0.726%     0.863 / 0.726%     ``signoff`` ir
=====================================  =================  =================  ==========================

The port registers' insertion rose by 14 ps, since the split leaves add a buffer level on a few
branches, and stays 29 ps inside the 360 ps budget.

7. Hold
=======

Hold at FF is +8.2 ps in every mode, above the 5 ps that the closure keeps. The worst hold
endpoints are below, with their places on the die (lower-left corner of the cell, um).

=========  ======  =========================================================  ================
Mode       Corner  Path                                                       Place
=========  ======  =========================================================  ================
every      FF      ``u_burst_timeline.slot_offset[55][2]_reg/QN`` to          (67.3, 103.7)
                   ``slot_offset[34][2]_reg/SI``, a scan hop of 2.4 um
every      SS      ``scan_in[31]`` (left edge, y 90.0) to                     (37.8, 160.7)
                   ``u_burst_timeline.slot_booked[21][9]_reg/SI``
``ddr*``   FF      output hold, ``u_fail_log.g_bank[0].write_data[8]_reg``    (10.7, 77.0)
                   to ``scan_out[14]``, +59.8 ps
``shift``  FF      output hold, ``u_read_generator.g_nibble[9]...tx_oe[3]``   (91.9, 4.6)
                   to ``dq_tx_oe[75]``, +55.0 ps
=========  ======  =========================================================  ================

Both worst paths are scan hops into the time wheel, in the upper arm of the L.

8. Own checks
=============

Every own check of ``make signoff`` was run on the rebuilt database with ``make``, at the commit
that last changed it (``e2a63c7`` for the timed simulations, ``d90dd3f`` for the views and the
abstract test, ``912518e`` for ``check-cases`` and ``ir-budget``). The results are below.

=================  =======  =================================================================  =======
Check              Verdict  Figures                                                            Time
=================  =======  =================================================================  =======
clock-test         PASS     clock roots at tree insertions of 0 to 450 ps                      6 s
four-state         PASS     RTL and synthesized netlist, 488 core samples each                 14 s
hold-crossings     PASS     6,558 flop endpoints, no hold buffer ahead of a first stage         105 s
figures            PASS     see section 6                                                      94 s
capture-timing     PASS     worst hold at FF +8.2 ps, fabric root to core +80.5 ps             83 s
ir-budget          PASS     0.863% VDD, 0.726% VSS against 1.5%                                0 s
check-cases        PASS     bad inputs of figures, capture, drop, four-state and ECO parser    345 s
grade-switch       PASS     SS and FF, below                                                   949 s
scan-shift         PASS     33 of 33 chains at zero delay, SS and FF, scan clock 100 MHz       1057 s
abstract-test      PASS     views rebuilt, two instances routed, no marker, bad cases fail     995 s
=================  =======  =================================================================  =======

The grade-switch runs switch ``ddr7200`` to ``ddr4800`` and back 15 times with traffic on each
side, and enter and leave ``shift`` 32 times with the ``test_mode`` and ``scan_en`` edges swept
over the phases of both PHY clocks and ``clk_scan``.

.. code-block:: text

   corner SS
   RESETS core_reset asserted without its pin 0, fabric_reset 0
   ROOT core root    shortest high    581.7 ps  shortest low    529.3 ps  under 500 ps 0  unknown 0
   ROOT fabric root  shortest high   2014.0 ps  shortest low   1986.0 ps  under 500 ps 0  unknown 0
   HALF_BURSTS read issued 120 seen at pins 120 counted in READS 120
   HALF_BURSTS write issued 120 counted in WRITES 120 failed 0
   corner FF
   RESETS core_reset asserted without its pin 0, fabric_reset 0
   ROOT core root    shortest high    567.2 ps  shortest low    543.8 ps  under 500 ps 0  unknown 0
   ROOT fabric root  shortest high   2007.1 ps  shortest low   1992.9 ps  under 500 ps 0  unknown 0
   HALF_BURSTS read issued 120 seen at pins 120 counted in READS 120

The delays of each corner come from an SDF that OpenSTA writes in a session with that corner
alone loaded, with the database's SPEF. The annotation covers every cell arc (99,348 arcs on
50,351 cells, as rise and fall path delays of the cell models) and every wire delay to a cell
input (132,149). Wire delays to flop, latch and clock-gate inputs are applied at those inputs,
so each register samples at its own clock pin. It leaves out every timing check (setup, hold,
width, recovery and removal entries are not read), the wire delays to output ports, and the
macros' arcs except the clock to read data, taken from their typical view at both corners.

9. ECO trial
============

The ECO stage (``flow/eco.tcl``) now finds the nets that the router leaves without pin access
itself. Each route runs in a session of its own, and when one stops on DRT-1231 the named pin's
net loses its wires and the route runs again, up to three rounds. Any other error, or a
DRT-1231 line in another form, fails the stage (``tests/cases/eco_route_must_fail.sh``). It ran
once on a copy of the rebuilt seventh database, in the flow's constraints with a hold margin of
5 ps, on 4 threads beside other runs.

.. code-block:: text

   route round 1                  1839 s   1 pins without access
     u_burst_timeline.slot_booked\[43\]\[18\]_reg/D u_burst_timeline.cycle_next\[18\] 72.18 um from a changed cell
   route round 2                  3343 s   routed
   router violations                 0

It added 2 hold buffers and routed 4 nets again. Hold at FF in the flow's report rose from
+0.7 to +7.2 ps, and setup at SS stayed at +54.6 ps. The stopped pin lies 72 um from either new
buffer, so clearing the wires near changed cells would not have caught it. Its M2 shape
crosses the edge of a first-pass routing worker, the likely cause, which was not confirmed in
the router's code. The stage took 5,413 s, with 10 to 12 minutes of
pin access in each round, since every session visits the whole die. No sign-off was run on the
ECO's database, and the signed-off database needed no ECO.

10. Not checked
===============

- The whole ``signoff`` run and the own checks ran on the rebuilt database as separate calls
  (``signoff run`` first, then ``make`` for each own check once the timed simulations at two
  corners had been committed), not as one ``make signoff``. No flow input changed between them.
- The planted faults of the timed simulations (``make sim-cases``) were each seen failing on the
  rebuilt database by direct calls of the two scripts, not through the new target.
- The timed simulations apply no timing checks, take the macros' clock-to-output only, and use
  one SPEF for both corners, since the kit has one RC corner.
- Review rows 22 and 23 are not simulated.
- The own checks of the first build of the seventh database had not all ended when its machine
  was replaced, and their results were lost.
- DRC ran on 65 of the 324 windows, and LVS traced metal and vias only.
