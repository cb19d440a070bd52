.. ============================================================================
.. release_1_0_1.rst : release run of 1.0.1 from clean clones
.. ============================================================================

==================================================
Run record: release run of 1.0.1 from clean clones
==================================================

1. Run
======

Release 1.0.1 is commit ``5517d12``. Two clean clones of it, C and D, each with an empty
``build/``, ran side by side on the 15 cores from 07:45: C ran ``make signoff NUM_CORES=8``, D
ran ``make views NUM_CORES=8``. The stage times are from ``build/flow/reports/runtime.txt``.

=================  ========  ========
Stage              C (s)     D (s)
=================  ========  ========
``1_synth``        122       122
``2_1_scan``       14        13
``2_floorplan``    15        15
``3_1_global``     588       585
``3_place``        90        91
``4_1_cts``        372       372
``4_2_shift``      89        89
``4_3_capture``    114       111
``5_route``        5,483     5,497
``6_final``        159       158
=================  ========  ========

Both flows ended at 09:40 and both views at 09:46. In C the whole ``signoff`` run took 25 minutes
and the own checks followed. Once D's views were written, D ran ``signoff run
signoff/aktau_rcd.toml -D flow=build/flow -j 7 --release`` beside them.

2. Two builds compared
======================

``make compare-builds`` (``scripts/compare_builds.sh``) compared C with D. Stage databases are
compared by bytes, and where the bytes differ, by their DEF, global-route guides and the
preferred access point of every pin, written from each database. The route logs were compared
line by line without the lines of elapsed time and memory. Every result was equal:

- every stage database from ``2_1_scan.odb`` to ``6_final.odb``: equal bytes, apart from
  ``5_1_grt.odb``, whose DEF, guides and access points are equal (section 3);
- ``1_synth.v``, ``6_final.v``, ``6_final.def`` and the SPEF (its ``*DATE`` aside): equal;
- ``6_final.gds`` and the views' GDS: equal records, the header dates aside;
- the views' netlist, LEF, nine Liberty views, three SDCs, three SPEF files and pin order:
  equal;
- the two route logs, 824 lines each without time and memory: equal, with ``mirror_cells:
  23960 of 49509 candidates mirrored`` in both.

The same comparison of C with build B of the repeat-build record (commit ``5af48f3``, views
written at ``6a1e2c5``) found every result equal too, so three builds from empty folders now
agree. The committed views are B's, and ``rebuilt`` passed in C and in D.

3. Stage databases after the route stage
========================================

Two builds write route-stage databases that can differ in about 1 KB (``5_1_grt.odb`` of C and
D here, all three route-stage databases of builds A and B). Dumps of A and B showed that only the
pin-access data of ``BUFx4f_ASAP7_75t_L``, pins A and Y, differs. ``repair_design`` at global
route inserts 20 such buffers (``wire12236`` to ``wire12261``, ``load_slew12257``), which form
three new instance classes. Within the incremental global route (``global_route
-start_incremental`` to ``-end_incremental``) the router's pin-access update numbered those
classes 5, 6 and 7 in A and 6, 7 and 5 in B, in an order the run decides. The access-point lists
of the two pins then hold the same ids grouped differently, and ``detailed_route``, which
computes pin access afresh with equal class indices, reuses the freed access-point ids in the
order in which they were freed.

.. code-block:: text

   BUFx4f_ASAP7_75t_L/A access points 19519..19594, grouped  A: 8 6 6   B: 6 8 6
   load_slew12257 preferred access point ids                 A: A:19527 Y:19571
                                                             B: A:19533 Y:19583

Every instance has the same preferred access points (pin, point, layer and directions) in both
builds, and each class has the same ordered list of access-point geometry. Routes, DEF and GDS
do not depend on the ids. The cause lies inside the router, so the item stays open in
``signoff/pending`` as ``stage_databases``, and ``make compare-builds`` stands in. Its bad case
(``tests/cases/compare_builds_must_fail.sh``, one cell moved by a site in ``5_2_route.odb`` and
one Liberty value changed) was rejected on builds B and C:

.. code-block:: text

   PASS DIFFER        flow/5_2_route.odb ( def )
   PASS DIFFER        views/aktau_rcd_ddr7200_ff.lib

4. Sign-off
===========

The whole run in C gave SIGNOFF PASS with ``rebuilt`` and ``record`` passing. ``lock`` was not
applicable in a clone, which holds no copy of the specification's lock. It passed in the project
checkout (``signoff lock``).

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed, 5 s
   PASS  slack        72 of 72 items passed, 490 s
   PASS  clocks       24 of 24 items passed, 1337 s
   PASS  mutants      2 of 2 items passed, 1471 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS aktau_rcd: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The ``--release`` run in D also gave SIGNOFF PASS (``release`` true in its report), with the
same 29 checks passing. Of the 147 figures in the two reports, C and D differ only in the wall
time of the RTL simulation, and so do C and the sign-off report of build B.

CI: a clean clone of ``de2e6be``, the commit that recorded this release, ran ``.ci/run`` with an
empty ``HOME``: status 0 in 26 minutes.

5. Own checks
=============

``scripts/own_checks.sh`` ran in C after the whole run, on the same database, and every check
passed. ``ir-budget`` read C's own sign-off report.

.. code-block:: text

   PASS   clock-test          29 s
   PASS   four-state          20 s
   PASS   scan-shift        1493 s   33 of 33 chains at zero delay, SS and FF
   PASS   hold-crossings     118 s
   PASS   figures            143 s   skew over flops and SRAM pins 62.0 ps SS, 46.9 ps FF
   PASS   capture-timing     135 s   fabric root to core, hold +79.2 ps at FF
   PASS   ir-budget            1 s   VDD 0.863%, VSS 0.726% against 1.5%
   PASS   check-cases        679 s   late-SRAM case: skew 333.9 ps FAIL, flops alone 62.0 ps
   PASS   abstract-test     1216 s   0 markers, worst chip hold +15.8 ps at FF
   PASS   grade-switch      1391 s   120 of 120 reads at SS and FF, core phases 529.6 / 543.8 ps

Every planted case of ``check-cases`` was rejected, the drop budget of 0.5% among them (0.863%
and 0.726%).

6. Figures against the README
=============================

Every figure of the README's table of targets was read again from build C: from the sign-off
report, ``build/figures/6_final/figures.txt``, the capture and drop reports and the own checks'
logs. Each equals the README's, which came from build B, as the table below shows.

==========================================  ==================  ==================
Figure                                      README (build B)    Build C
==========================================  ==================  ==================
Throughput, DDR5-7200 / DDR5-4800 (Gb/s)    288.03 / 192.08     288.03 / 192.08
Cells after synthesis / placed              41,929 / 51,653     41,929 / 51,653
Utilization of the L, signed off (%)        58.8                58.81
SLVT share of cells (%)                     9.24                9.24
Setup, ``ddr7200`` / ``ddr4800`` SS (ps)    +51.7 / +314.4      +51.7 / +314.4
Hold, SS / FF (ps)                          +21.7 / +6.06       +21.7 / +6.06
Core insertion, SS, A / B (ps)              335.8 / 334.5       335.8 / 334.5
Core insertion, FF, A / B (ps)              223.8 / 223.7       223.8 / 223.7
Insertion match, SS / FF (ps)               1.3 / 0.0           1.3 / 0.0
Skew, flops and SRAM pins, SS / FF (ps)     62.0 / 46.9         62.0 / 46.9
SRAM clock pins, SS (ps)                    317.8 to 332.1      317.8 to 332.1
PHY port registers, latest (ps)             332.3               332.3
Capture, fabric root to core, FF (ps)       +79.2               +79.2
Static drop, VDD / VSS (%)                  0.863 / 0.726       0.863 / 0.726
Power on the workload, TT (mW)              52.5                52.54
Coverage, lines / branches (%)              99.5 / 99.3         99.48 / 99.26
Mutants, all / control (%)                  100 / 95            100 / 95
Scan chains, core                           311 to 312          311 to 312
Scan shift, zero delay, SS, FF              33 of 33            33 of 33
Grade switch, reads at the pins, SS, FF     120 of 120          120 of 120
Core phases, SS / FF (ps)                   529.6 / 543.8       529.6 / 543.8
Scratch chip, markers / worst hold FF       0 / +15.8           0 / +15.8
==========================================  ==================  ==================

7. Before and after
===================

Release 1.0 against release 1.0.1. Slack is at SS in ``ddr7200`` unless stated.

==========================================  ================  ================
Figure                                      Release 1.0       Release 1.0.1
==========================================  ================  ================
Setup, ``ddr7200`` SS (ps)                  +55.0             +51.7
Setup, ``ddr4800`` SS (ps)                  +416.4            +314.4
Hold, SS / FF, every mode (ps)              +22.1 / +8.15     +21.7 / +6.06
Port skew, ``core`` SS (ps)                 30.2              28.6
Clock slew, TT (ps)                         49.0              43.6
Static drop, VDD / VSS (%)                  0.863 / 0.726     0.863 / 0.726
Power on the workload, TT (mW)              52.5              52.5
Cells / cell area (um2)                     51,764 / 8,258.8  51,653 / 8,248.9
Wire length (um)                            374,029           373,747
Hold buffers, clock-tree stage              not kept          6,699
Hold buffers, ``shift`` / capture stages    not kept          427 / 557
Core insertion, latest sink, ``clk_phy_a``  333.2             335.8
Core insertion, latest sink, ``clk_phy_b``  335.1             334.5
Insertion match, SS / FF (ps)               1.9 / not run     1.3 / 0.0
Skew, flops alone, SS / FF (ps)             60.1 / not run    62.0 / 46.9
Skew with the SRAM clock pins, SS / FF      82.6 (rebuild) /  62.0 / 46.9
                                            not run
SRAM clock pins, SS (ps)                    325.5 to 339.4    317.8 to 332.1
                                            (rebuild)
PHY port registers, latest (ps)             331.6 / 333.6     332.3 / 331.0
Capture, hold at FF (ps)                    +81.6             +79.2
==========================================  ================  ================

Release 1.0's SRAM figures are those of its clean-clone rebuild, since its own database did not
report them. Setup at SS lost 3.3 ps and hold at FF 2.1 ps, on the ``alert_n`` output and on the
path from ``u_control_registers.staging_line[94]_reg`` into pattern SRAM 1. Both still meet their
bars, and the SRAM clock pins now lie inside the flops' spread.

8. Not done
===========

- The stage databases of the route stage are not byte-equal between builds (section 3), a
  difference inside the router. After the release, the route stage's full pin access ahead of
  the incremental update removed it (run record ``stage_databases``).
- ``make compare-builds`` at commit ``5517d12`` did not exist yet. It was written afterwards and
  run on builds B, C and D, and its bad case was rejected on builds B and C.
- Mutant 96 still survives the bench, and the scripted ECO on a routed database is still slow.
  Both stay open as before.
