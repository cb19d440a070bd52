.. ============================================================================
.. stage_databases.rst : stage databases that repeat byte for byte
.. ============================================================================

=====================================================
Run record: stage databases that repeat byte for byte
=====================================================

1. Why
======

After release 1.0.1, two builds of one commit still wrote route-stage databases (``5_1_grt.odb``,
``5_2_route.odb``, ``6_final.odb``) that differed in about 1 KB, while their DEF, GDS, netlist,
SPEF and views were equal (run record ``release_1_0_1``, section 3). The difference lay in the
ids of the stored pin-access data. Inside the route stage's incremental global route, the
router's pin-access update gave the three instance classes of the ``BUFx4f_ASAP7_75t_L``
buffers that ``repair_design`` adds their numbers in an order that differed between runs, and
``detailed_route`` reused the freed access-point ids in that order. The item stood open in
``signoff/pending`` as ``stage_databases``, with ``make compare-builds`` comparing databases by
content in its place.

2. The change
=============

``flow/route.tcl`` now runs ``pin_access`` over every instance after the repair's
legalization and ``global_connect``, ahead of ``global_route -end_incremental`` (commit
``6e9e75c``). A full pin access numbers every class in the same order in each run, as the
stage's first ``pin_access`` always did (800 classes at the start, 803 after the repair, in
every log read), so the incremental update that follows finds the new buffers' classes already
made and numbers none. The pin access costs about 6 minutes on 8 threads.

3. Global route, two runs
=========================

Two runs of the changed route stage up to its saved global routes (``ROUTE_STAGE=global_only``,
8 threads each, side by side) started from the ``4_cts.odb`` of build C of the release run of
1.0.1. They took 1,117 and 1,110 s.

- The two ``5_1_grt.odb`` files are equal byte for byte. Every earlier pair of builds had
  differed in this file (A and B, C and D).
- Against build C's ``5_1_grt.odb`` the bytes differ, while the DEF, the global-route guides and
  the preferred access point of every pin, as ``scripts/compare_builds.tcl`` writes them, are
  equal. The new pin access changes the stored numbering and nothing the global router uses.

4. Two builds from the route stage on
=====================================

Two clones of ``6e9e75c``, E and F, each got a ``build/flow`` holding build C's stage databases
up to ``4_cts.odb`` with their content stamps. These files are the same in every build from an
empty folder recorded so far (A, B, C and D), and the content stamps left every stage up to
``4_cts.odb`` as it was. ``make finish NUM_CORES=8`` then ran the route and finish stages in
both, side by side on the 15 cores from 15:47, and ``make views NUM_CORES=8`` followed.

=================  ========  ========
Stage              E (s)     F (s)
=================  ========  ========
``5_route``        6,675     6,610
``6_final``        154       168
=================  ========  ========

``scripts/compare_builds.sh`` compared E with F. Every stage database, from ``2_1_scan.odb`` to
``6_final.odb``, is now equal byte for byte, and so are the netlists, DEF, SPEF, GDS records
and every view:

.. code-block:: text

   same          flow/5_1_grt.odb
   same          flow/5_2_route.odb
   same          flow/6_final.odb
   same          flow/6_final.def
   same          flow/6_final.gds
   same          views/aktau_rcd_ddr7200_ff.lib
   ... (34 lines, all "same")

``make compare-builds`` now asks for equal bytes in every stage database and, where they
differ, says whether their DEF, guides and access points differ too (``scripts/compare_builds.sh``
at the commit of this record). Run on builds C and D of the release run of 1.0.1, whose
``5_1_grt.odb`` differ in their pin-access ids alone, it now fails, where it passed before:

.. code-block:: text

   DIFFER        flow/5_1_grt.odb (bytes differ; DEF, guides and access points equal)

The two route logs, 944 lines each without the lines of time and memory, are equal. Both
detailed routes read 19,007, 2,860 and 2,166 violations after the first three iterations and
0 at the end.

Against build C the detailed routing differs from its first iteration (19,007 against 19,020
violations), though the global routes, guides and preferred access points it starts from are
equal: the stored pin-access data that ``detailed_route`` starts from steers it. This was not
traced further. The layout therefore differs from release 1.0.1 by a few wires: the Liberty
views moved by less than 0.001 ps in each value (2,022 changed lines in each), the LEF, pin
order and the three chip SDCs, with the same reference registers, are unchanged. The Liberty
views of E were committed (``7571c56``); ``rebuilt`` had failed on them at ``6e9e75c`` (5 of 14
items), as it should. The layout picture in ``runs/routed.png`` is now E's
(``6_final.png``).

5. A clean clone
================

A clean clone of ``7571c56``, G, with an empty ``build/``, ran ``make views NUM_CORES=8`` from
17:37, beside the sign-off run of F and the own checks of E, so its stages took longer:

=================  ========
Stage              G (s)
=================  ========
``1_synth``        167
``2_1_scan``       17
``2_floorplan``    20
``3_1_global``     1,245
``3_place``        104
``4_1_cts``        451
``4_2_shift``      106
``4_3_capture``    136
``5_route``        5,791
``6_final``        196
=================  ========

``scripts/compare_builds.sh`` (as committed in ``f7162d8``, equal bytes asked of every stage
database) compared G with E: all 34 items equal, every stage database from ``1_synth.v`` to
``6_final.odb`` byte for byte, and the route logs equal without the lines of time and memory.
G's LEF, nine Liberty views, three SDCs and pin order equal the committed ones. So a build from
an empty folder, at a load other than E's, repeats the databases of the route-onward builds.

6. Sign-off and own checks
==========================

F ran the whole ``signoff run signoff/aktau_rcd.toml -D flow=build/flow -j 7`` at ``7571c56``:
SIGNOFF PASS, 29 passed, with ``rebuilt`` (14 of 14) and ``record`` (18 of 18, against
``runs/signoff.csv``) passing; ``lock`` was not applicable in a clone.

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS aktau_rcd: 29 passed; not applicable: lock, frozen, antenna, levels, faults

CI: a clean clone of ``f7162d8`` ran ``.ci/run`` with an empty ``HOME``: status 0 in 30
minutes, beside G's build.

E ran ``make signoff NUM_CORES=8`` at ``6e9e75c``, before its views were committed: the whole
run failed ``rebuilt`` alone (5 of 14 items, the Liberty views of section 4) and every other
check passed. Its own checks followed on the same database:

.. code-block:: text

   PASS   clock-test          33 s
   PASS   four-state          22 s
   PASS   scan-shift        1537 s   33 of 33 chains at zero delay, SS and FF
   PASS   hold-crossings     127 s
   PASS   figures            161 s   skew over flops and SRAM pins 62.0 ps SS, 46.9 ps FF
   PASS   capture-timing     148 s   fabric root to core, hold +79.2 ps at FF
   PASS   ir-budget            1 s   VDD 0.863%, VSS 0.726% against 1.5%
   PASS   check-cases        703 s   late-SRAM case: skew 333.9 ps FAIL, flops alone 62.0 ps
   PASS   abstract-test     1076 s   0 markers, worst chip hold +15.8 ps at FF
   PASS   grade-switch      1319 s   120 of 120 reads at SS and FF, core phases 529.6 / 543.8 ps

``ir-budget`` read E's own sign-off report. ``check-cases`` ran the comparison of builds as it
stood at ``6e9e75c``, whose bad case (a moved cell, a changed Liberty value) it rejected. In the
scratch chip two interface setup slacks moved by up to 1.8 ps against build C (``dq_out`` in
``ddr7200`` at SS, +157.2 against +159.0 ps); its worst figures are unchanged.

7. Before and after
===================

Build C of release 1.0.1 against build F. Of the 147 figures of the sign-off reports, 60
differ, each by a small amount; the table gives those that the README quotes and the largest
changes. Slack is at SS in ``ddr7200`` unless stated.

==========================================  ================  ================
Figure                                      Release 1.0.1     Build F
==========================================  ================  ================
Setup, ``ddr7200`` SS (ps)                  +51.689           +51.688
Hold, every mode, FF (ps)                   +6.059            +6.076
Hold, every mode, TT (ps)                   +15.63            +15.49
Skew, ``core`` (ps)                         62.04             61.98
Port skew, ``core`` (ps)                    28.56             28.56
Latest ``core`` arrival, ``shift`` SS (ps)  358.62            358.62
Power on the workload, TT (mW)              52.542            52.542
Cells / cell area (um2)                     51,653 / 8,248.9  51,653 / 8,248.9
Wire length (um)                            373,747           373,740
Vias                                        564,787           564,735
Wire capacitance (pF)                       64.514            64.508
==========================================  ================  ================

The own checks' figures of E equal build C's in every line of ``figures.txt`` and of the
capture report, apart from the latest ``core`` sink from ``clk_phy_b`` at FF (223.8 against
223.7 ps) and two capture setup figures at FF that moved by 0.1 ps out of more than 9 ns.
Insertion at SS (335.8 and 334.5 ps), match (1.3 ps), skew over flops and SRAM clock pins
(62.0 ps at SS, 46.9 at FF), the SRAM clock pins (317.8 to 332.1 ps), the port registers
(332.3 ps), capture hold (+79.2 ps at FF) and the drop (0.863% and 0.726%) are unchanged.

8. Two corners in one session
=============================

With both corners loaded in one OpenROAD session, as the flow's repair and reports load them,
the ``core`` and ``fabric_root`` generated clocks take the slow corner's delays up to their
roots at the fast corner too. On build C's ``6_final.odb`` with the flow's constraints, the
worst hold path at FF shows the capture clock reaching the ``core`` mux at 96.9 ps with both
corners loaded against 58.0 ps with the fast corner alone:

.. code-block:: text

   both corners   26.8   96.9 ^ u_clock_control.u_core_join.join3.u_cell/Y (OR3x4_ASAP7_75t_SL)
                 -46.8  207.5   clock reconvergence pessimism
   fast alone     16.5   58.0 ^ u_clock_control.u_core_join.join3.u_cell/Y (OR3x4_ASAP7_75t_SL)
                  -7.9  207.5   clock reconvergence pessimism

The clock reconvergence pessimism removal takes the excess back on the common part of the
clock paths. Every endpoint with less than 30 ps of hold at FF was listed in both sessions
(``report_checks -path_delay min -slack_max 30``): 5,165 endpoints in each, the same ones, with
slacks that differ by at most 0.01 ps, and the worst +5.19 ps in both. So the flow's hold repair
at two corners sees the fast corner as a session of its own does, and repairs no hold miss that
sign-off would not see. The hand-off views are written in one session a corner
(``scripts/views.tcl``), and the final report reads the SPEF into each corner
(``flow/finish.tcl``); both were read for this record.

9. Not done
===========

- Why detailed routing from equal guides differs with the pin-access numbering was not traced.
- No release was made from this change: release 1.0.1 stays the latest, and its run record
  holds its figures. G, the clean clone, ran no ``signoff`` run and no own check of its own;
  its results equal those of E and F, on which they ran.
