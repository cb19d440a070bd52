.. ============================================================================
.. repeat_builds.rst : two builds of one commit from empty build folders
.. ============================================================================

=======================================================================
Run record: two builds of one commit from empty build folders
=======================================================================

1. Why
======

A clean clone of release 1.0 (commit ``9c7a3c6``) with an empty ``build/`` gave SIGNOFF FAIL on
``rebuilt`` alone: its Liberty views and chip SDCs differed from the committed ones, since its
routing differed from the release database's. The same build's ``make figures`` printed the SRAM
clock pins 8 to 22 ps after the latest flop, 82.6 ps of skew over the ``core`` tree's sinks, while
the figure that the README quoted counted flops alone. Both are rows 27 and 28 of the plan review.

2. First difference between two runs
====================================

The route stage writes checkpoints when ``FLOW_PROBE_DIR`` is set (``checkpoint`` in
``flow/report.tcl``): after each command, every instance with its master, origin, orientation and
status, every net with its pins and wires, the global-route guides and the worst slack of each
corner, each with its sha256. Two route-stage runs of the old flow (``ROUTE_STAGE=global_only``,
4 threads each, side by side) started from one ``4_cts.odb``:

==================================  ================================================
Step                                Result
==================================  ================================================
load, ``pin_access``                equal
``global_route``, estimate          equal (guides too)
``repair_design``                   equal
``repair_timing -setup``            equal
``repair_timing -hold``             equal
``legalize``                        one instance differs: ``_52177_`` MY against R0
``global_route -end_incremental``   guides differ
==================================  ================================================

The two logs read ``Mirrored 23983 instances`` and ``Mirrored 23982 instances`` from
``optimize_mirroring``, after equal detailed placements. The command collects nets from a map
keyed by the net's address and sorts them by length with an unstable sort, so the order of nets of
equal length, and with it the greedy choice of which cells to mirror, follows the memory layout of
the run. That is the difference the release run record traced to one mirrored instance.

The flow now mirrors cells by its own step, ``mirror_cells`` in ``flow/report.tcl``, in place of
``optimize_mirroring`` at placement and at each legalization: nets longest first and by name, a
candidate for each unfixed core cell with a pin on its net's box edge, each candidate kept
mirrored unless the length of its nets grows. Two runs on the old ``4_cts.odb`` gave the same
23,958 mirrored cells (8,194 um shorter nets, against 8,212 um from the command) in 18 s (commit
``5af48f3``).

3. Two builds
=============

Two clean clones of commit ``5af48f3``, each with an empty ``build/``, ran ``make views
NUM_CORES=8`` side by side on the 15 cores, from 02:51 to about 05:30. The same commit carries the
SRAM clock-buffer change (section 5).

=================  ========  ========
Stage              A (s)     B (s)
=================  ========  ========
``1_synth``        125       124
``2_1_scan``       16        15
``2_floorplan``    16        16
``3_1_global``     750       753
``3_place``        110       112
``4_1_cts``        602       637
``4_2_shift``      152       145
``4_3_capture``    159       158
``5_route``        7,304     7,200
``6_final``        205       179
=================  ========  ========

What was compared, byte for byte unless stated:

- every stage database from ``1_synth.v`` to ``4_cts.odb``: equal;
- ``5_1_grt.odb``, ``5_2_route.odb`` and ``6_final.odb``: 937, 875 and 1,193 bytes differ in files
  of equal size. In ``5_1_grt.odb`` the checkpoint dump of both (instances, nets, guides, slack)
  is equal. The bytes lie in the library part, after the cells' names, where the same ids are
  grouped differently (8 and 6 against 6 and 8), which suggests the pin-access data that
  ``pin_access`` stores on 8 threads. This was read from the bytes and not traced further;
- the route logs, line by line without the lines of elapsed time and memory: equal;
- ``6_final.def``: equal, with no line excepted;
- ``6_final.gds``: every one of 9,343,320 records equal apart from the dates of the library and
  structure headers;
- ``6_final.v`` and the views' netlist, LEF, nine Liberty views, three SDCs and pin order: equal;
- the three SPEF files: equal apart from the ``*DATE`` line.

The chip SDCs were then written again with the reference registers of section 4, from build B,
and committed (``6a1e2c5``). Build A's views, from the same commit, were not written a second
time.

4. Reference registers
======================

The register nearest a clock's mean arrival is picked afresh in each build, so a small change of
routing changes the pin that the chip SDCs name. ``make reference-pins`` measured, on build A,
every register's rising arrival against its clock's mean in each mode at SS, FF and TT, and wrote
``constraints/reference_pins.txt``. One register for each clock in every mode was tried first:
the best ``core`` register was 5.3 ps from the mean somewhere, since ``core`` reaches 4,197
registers in ``shift`` and 9,983 in the DDR modes. Each mode now has its own, and every named
register lies within 0.1 ps of its mean (``core`` 0.089 ps in the DDR modes and 0.092 ps in
``shift``, ``fabric_root`` 0.063 ps, ``scan`` 0.075 ps). The views summary of build B shows every
reference pin of the three SDCs as named.

5. SRAM clock pins
==================

The SRAM clock pin is 25 fF (0.025 in the macro's pF units), as much as a leaf of about 30 flops.
The BUFx4 that the flow hung beside the nearest leaf took 47.7 ps with a 77 ps slew into it (the
placement estimate of the first SRAM), so the SRAMs arrived 14 to 21 ps after the latest flop.
A BUFx12f, the trunk's buffer, now drives each pin. At the clock-tree stage, at SS:

==============================  ===============  ===============
Figure (placement estimate)     BUFx4            BUFx12f
==============================  ===============  ===============
Flops, tree (ps)                270.2 to 328.3   270.2 to 328.3
SRAM clock pins, tree (ps)      334.7 to 349.3   309.3 to 323.5
Hold buffers of the stage       6,809            6,698
==============================  ===============  ===============

``make figures`` now judges the skew over flops and SRAM clock pins together, at SS and at FF, and
reports the flops' own spread beside it. Its bad case in ``make check-cases`` puts a hold buffer in
place of one SRAM's clock buffer: on the clock-tree database the skew read 344.6 ps and failed,
while the flops alone read 62.3 ps.

6. Sign-off of the build
========================

Build B, at commit ``6a1e2c5``, ran the whole ``signoff run signoff/aktau_rcd.toml -D flow=build/flow
-j 8 --record``: SIGNOFF PASS, 28 passed, ``record`` not applicable since the run renewed
``runs/signoff.csv``; ``lock`` not applicable in a clone.

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed, 6 s
   PASS  slack        72 of 72 items passed, 546 s
   PASS  clocks       24 of 24 items passed, 2004 s
   PASS  sdc          32 of 32 items passed, 2008 s
   SIGNOFF PASS aktau_rcd: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The own checks ran on build A at commit ``f14c6c9`` (``scripts/own_checks.sh``), whose flow is that
of ``5af48f3``. ``ir-budget`` failed there since that folder held no sign-off report, and passed
when run on the report of build B (0.863% and 0.726%).

.. code-block:: text

   PASS   clock-test          58 s
   PASS   four-state          32 s
   PASS   scan-shift        1852 s   33 of 33 chains at zero delay, SS and FF
   PASS   hold-crossings     135 s
   PASS   figures            218 s   skew over flops and SRAM pins 62.0 ps SS, 46.9 ps FF
   PASS   capture-timing     171 s   fabric root to core, hold +79.2 ps at FF
   FAIL   ir-budget            1 s   no sign-off report in that folder
   PASS   check-cases        938 s   late-SRAM case: skew 333.9 ps FAIL, flops alone 62.0 ps
   PASS   abstract-test     1265 s   0 markers, worst chip hold +15.8 ps at FF
   PASS   grade-switch      1337 s   120 of 120 reads at SS and FF, core phases 529.6 / 543.8 ps

Run on the report of build B, ``ir-budget`` passed (VDD 0.863%, VSS 0.726% against 1.5%), and its
bad case in ``check-cases``, which had been rejected there only for the missing report, failed
as it should with the budget set to 0.5% (0.863% and 0.726%).

CI: a clean clone of ``c5727eb`` ran ``.ci/run`` with an empty ``HOME``: status 0 in 32 minutes,
beside the own checks.

7. Before and after
===================

Release database (1.0) against the repeat build. Slack is at SS in ``ddr7200`` unless stated.

==========================================  ================  ================
Figure                                      Release 1.0       Repeat build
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
Hold buffers of the clock-tree stage        not kept          6,699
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

The worst ``ddr4800`` setup path is now the ``alert_n`` output, whose budget is half the period
from the PHY clock pin: +314.4 ps, which follows from the ``ddr7200`` figure of the same path
(+51.7 ps) with 278 ps more budget and 16.7 ps more uncertainty. The release database's
+416.4 ps came from a report that was not kept, so the path behind it was not compared. The
hold at FF fell from +8.15 to +6.06 ps, still above the 5 ps kept at FF. The worst hold path
at FF, the same in every mode, runs from ``u_control_registers.staging_line[94]_reg`` into
pattern SRAM 1, whose 50 ps hold comes from its typical-only view; at SS it is ``scan_in[7]`` to
a read-generator LFSR flop (+21.8 ps). The SRAM figures of release 1.0 are those of
its clean-clone rebuild, as row 28 of the plan review gives them.

8. Not done
===========

The release run of 1.0.1, made afterwards from two clean clones of ``5517d12``, and the trace of
the route stage's pin-access bytes are in the run record of that release run. At the time of
this record:

- ``make signoff`` from a clean clone of the release commit had not been made. The later commits
  change the sign-off path of ``constraints/ports.tcl``, a flow input by its content stamp, so
  that clone builds every stage again;
- ``signoff run --release`` was not run on this build;
- the pin-access bytes in the stage databases after ``4_cts.odb`` were not traced to their cause.
