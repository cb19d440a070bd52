.. ============================================================================
.. hold_buffers.rst : hold buffers by class, before and after release 1.1
.. ============================================================================

======================================
Run record: hold buffers by class
======================================

1. Why
======

Release 1.0.1 signs off with 7,688 hold buffers among its 51,653 placed instances: 6,699 added
by the tree stage's hold repair (``scan_en`` free, margin 15 ps), 427 by the ``shift`` stage,
557 by the capture stage and 5 by the route stage. Each costs area, leakage and switching power
in every mode, since an SI net toggles with the QN that drives it. This record sorts them by the
path each repairs, finds the cause of each large class, and records the change that removes
them and what it cost.

2. How the table is made
========================

``make hold-classes`` runs ``scripts/hold_classes.sh`` on a build folder. It

- lists the hold buffers (cells named ``hold<n>`` by the repair, with any stage prefix) of each
  stage database present: tree ``4_1_cts.odb``, ``shift`` ``4_2_shift.odb``, capture
  ``4_cts.odb``, route ``5_1_grt.odb`` and ECO ``5_3_eco.odb``; a buffer belongs to the first
  stage whose database holds it;
- times the final database (``6_final.odb`` with its SPEF; in a trial that stopped earlier, the
  latest stage database, estimated as the flow estimated it) in each buffer's mode (tree, route
  and ECO in the flow constraints, ``shift`` and capture in their own) at SS and at FF, one corner
  a session;
- takes for each buffer the worst hold path through it: the worst of the paths to the endpoints
  that its output reaches through buffers, or, where it reaches the input of other logic, the
  worst path through its output to the endpoints of its fan-out;
- sorts the buffer by that path at the corner with the lower slack (``scripts/hold_classes.py``):
  into an SRAM (endpoint on a macro); PHY and other ports (a port at either end); crossings and
  capture (start and end clocks differ); scan hop within one clock leaf or across leaves (SI
  endpoint, flop start, the two flops' clock pins on the same net or not); from an SRAM; other
  register to register.

A line that does not parse, a buffer of the final database that no stage added, a buffer with
no line in its mode's path files or a scan hop without a leaf fails the run, and so does a count
above the bar of 3,800 (``HOLD_BUFFERS_MAX`` may tighten it). ``make check-cases`` runs
``tests/cases/hold_classes_must_fail.sh``: the small case in ``tests/cases/hold_classes`` must
give its known table, and five broken copies of it (a short line, a missing path, a buffer of no
stage, a scan hop without a leaf, a bar of 5) must each fail. A wrong expected row in that script
was seen to fail it.

The corner is the one with the lower slack on the final database, after every repair; it is
not a record of which corner each repair session was answering.

3. Before: release 1.0.1
========================

Build C of the release run of 1.0.1 (commit ``5517d12``), final database with its SPEF, 6
sessions in 86 s:

==========================================  ======  ======  ========  ======  ======  ====  ====
Class                                       tree    shift   capture   route   all     SS    FF
==========================================  ======  ======  ========  ======  ======  ====  ====
Scan hop within one clock leaf              450     0       0         0       450     0     450
Scan hop across leaves                      5,269   0       0         0       5,269   0     5,269
Into an SRAM                                736     0       0         3       739     0     739
PHY and other ports                         19      427     336       2       784     0     784
Crossings and capture                       0       0       221       0       221     0     221
Register to register, from an SRAM          0       0       0         0       0       0     0
Other register to register                  225     0       0         0       225     0     225
All                                         6,699   427     557       5       7,688   0     7,688
==========================================  ======  ======  ========  ======  ======  ====  ====

Every buffer is an ``HB4xp67_ASAP7_75t_R``, and every one is held by FF.

Where the large classes come from:

- **Scan hops (5,719, 74%).** ``flow/stitch.tcl`` stitches the chains at placement along
  5.4 um bands across the die, before any clock leaf exists. Of the placement's 10,035
  flop-to-flop hops only 2,445 join two flops of one leaf (``flow/restitch.tcl`` counts them on
  the placement's stitch, ``reports/4_cts_scan_chains.txt``); the other 7,590 join flops whose
  clocks differ by up to the tree's 44 ps skew at FF, and 5,269 buffers sit on them. A hop within
  a leaf needs one only where the 15 ps margin of the tree stage, over the 10 ps uncertainty,
  asks more than clock to QN and the wire give (450).
- **Into an SRAM (739).** The SRAM clock buffers hung beside the nearest leaf buffer, fed from
  the same net, so the SRAMs were clocked 306 to 324 ps at SS (226.6 to 247.0 at FF), late among
  the flops (266 to 328 ps), while their typical-only views ask 50 ps of hold on every input.
  529 SRAM inputs carry them, 319 with one buffer and 210 with two.
- **PHY and other ports (784).** The ``shift`` and capture constraints give the PHY inputs
  (``dq_rx_data``, ``ca_data``, ``dq_wl_sample``) no budget, referred to the mean register
  arrival, so each register later than that mean needs delay: ``dq_rx_data`` 565,
  ``ca_data`` 107, ``dq_wl_sample`` 70, ``ca_par`` 16, ``ca_cs_n`` 4 and ``scan_in`` 22. These are set by the specification's port constraints and left.
- **Crossings and capture (221)** lie between the two roots in capture, on the AHB request
  registers into the control registers; the constraints ask for them.
- **Other register to register (225)**: ``log_entry`` into the fail log's write data (80),
  the checker's record pipeline (67), the pattern banks into the staging line (25) and others.

The margins stacked: the tree stage repaired to 15 ps, the two test modes and the route stage to
10 ps, all over the constraints' 10 ps hold uncertainty.

4. The change
=============

- **Chains stitched again by leaf after the tree** (``flow/restitch.tcl``, sourced by
  ``flow/cts.tcl`` once the trees are built). The placement's stitch is undone (every SI pin
  leaves its net; buffers left driving nothing go, port buffers stay). Each root's leaves are
  ordered along a serpentine of bands by their flops' centre, and each leaf's flops form a short
  open path from the previous leaf's last flop towards the next leaf's centre (nearest neighbour,
  then 2-opt). The band height is the one of a fixed list (5.4 to 43.2 um) that gives the
  shortest hops; 5.4 um for ``core``. The chain rules stay: 32 ``core`` chains cut at equal
  length (311 or 312 flops), the 96 fabric flops as chain 32, no chain ending on a synchronizer's
  first stage, and the order file ``4_cts_chains.txt``, which the shift simulations now read.
  Hops: 8,749 within a leaf and 1,286 across leaves (the leaves' boundaries and the chain cuts),
  44.8 mm in all against the placement's 21.7 mm.
- **SRAM clock buffers one level up** (``flow/cts.tcl``): each SRAM's BUFx12f is fed from the
  net that feeds the nearest leaf buffer's driver, one buffer earlier. The SRAMs are clocked 286
  to 306 ps at SS, inside the flops' spread, so the skew over every sink does not grow.
- **One hold margin** (``HOLD_MARGIN = 10`` in the Makefile) for every repair on estimated
  parasitics, the tree, ``shift``, capture and route stages: sign-off keeps 5 ps of hold at FF
  over the 10 ps uncertainty, and extraction took up to 4.3 ps from the global-route estimate in
  release 1.0.1 (+10.4 ps at global route, +6.08 ps extracted). The ECO on the extracted database
  keeps its 5 ps.
- No Vt or size swap: the cells are the repair's own ``HB4xp67``, and setup is left as it was.

5. Trials at the tree stage
===========================

Each trial ran the tree, ``shift`` and capture stages from release 1.0.1's ``3_place.odb``
(4 threads) with the margin of 10 ps.

==========================================  ======  ======  ========  ======  ============
Trial                                       tree    shift   capture   all     core hops
==========================================  ======  ======  ========  ======  ============
Release 1.0.1 (margin 15 at the tree)       6,699   427     557       7,683   21.7 mm
a: restitch, flops of a leaf by x           1,159   427     568       2,154   59.6 mm
b: a, with the SRAM feed one level up       1,006   427     570       2,003   59.6 mm
c: b, with the leaf paths (the change)      1,190   427     566       2,183   44.8 mm
==========================================  ======  ======  ========  ======  ============

The leaf paths cost 184 hold buffers against b, since shorter hops carry less wire delay, and
save 14.8 mm of scan wire; the wire was kept. Trial c's classes on its ``4_cts.odb``
(placement estimate): scan hops within a leaf 0, across leaves 567, into an SRAM 529, ports 784,
crossings and capture 220, other register to register 83. Trials a and b were stopped in their
global routes once c was chosen.

6. Build I: the change with a margin of 10 ps
=============================================

A clean clone of ``e64de86`` with an empty ``build/`` ran ``make finish NUM_CORES=8`` from
22:06. Its ``3_place.odb`` is byte-equal to release 1.0.1's, so the tree stage onward repeats
trial c; the stage databases up to ``5_1_grt.odb`` gave trial c's figures. A second clone (J)
was stopped in its tree stage to make room for trial K below.

=================  ========
Stage              I (s)
=================  ========
``4_1_cts``        348
``4_2_shift``      126
``4_3_capture``    160
``5_route``        6,815
``6_final``        232
=================  ========

- Global route: no overflow on any layer; 485,658 um of global routes against release 1.0.1's
  470,212 (the longer chains), 45,777 nets against 51,310, 22.7% of the resources against 21.7%.
  The route stage's ``repair_design`` inserted 122 buffers on 50 nets (39 on 21 in release
  1.0.1) and its hold repair 36 buffers (5).
- After the route stage's repair, legalization and incremental route, hold at FF was +8.1 ps
  (a scan hop, ``slot_booked[23][14]`` to ``slot_command[33][23]``, with no buffer): three
  endpoints fell under the 10 ps margin after the repair had met it. A probe on trial c's
  ``5_1_grt.odb`` repaired them with 3 buffers in one more round.
- Detailed routing: 0 violations. The finish stage's two-corner report: setup +51.3 ps at SS,
  hold +15.6 ps at SS and **+3.8 ps at FF**, on ``staging_line[256]`` into pattern SRAM 2
  (``wd_in[0]``), 1.2 ps under the 5 ps that the plan keeps at FF (sign-off asks 0).
- Hold buffers, ``make hold-classes`` on the final database with its SPEF:

==========================================  ======  ======  ========  ======  ======
Class                                       tree    shift   capture   route   all
==========================================  ======  ======  ========  ======  ======
Scan hop within one clock leaf              0       0       0         0       0
Scan hop across leaves                      566     0       1         16      583
Into an SRAM                                528     0       1         7       536
PHY and other ports                         13      427     344       7       791
Crossings and capture                       0       0       220       0       220
Register to register, from an SRAM          0       0       0         0       0
Other register to register                  83      0       0         6       89
All                                         1,190   427     566       36      2,219
==========================================  ======  ======  ========  ======  ======

Every one is held by FF. 2,219 is 29% of release 1.0.1's 7,688, under the bar of 3,800.

7. The margin, from build I's drift
===================================

Two probe sessions at FF alone, in the flow constraints, listed the hold slack of every endpoint
within 30 ps on build I's ``5_1_grt.odb`` (estimated from the global routes, as the route stage
repaired) and on its ``6_final.odb`` with the SPEF. Of the 2,089 endpoints under 15 ps in the
final database, the median moved by -0.6 ps from the estimate to the extraction, and the SRAM
inputs among them by -4.2 ps (138 endpoints). The worst endpoints moved the most:

==========================================  ===========  ========  ========
Endpoint                                    Global       Final     Drift
                                            route (ps)   (ps)      (ps)
==========================================  ===========  ========  ========
pattern SRAM 2 ``wd_in[0]``                 +11.50       +3.83     -7.67
pattern SRAM 4 ``wd_in[0]``                 +12.73       +5.07     -7.66
pattern SRAM 2 ``wd_in[37]``                +10.68       +5.24     -5.44
``slot_write[15]`` SI                       +10.33       +5.25     -5.08
``lane_tx[2]`` SI (read generator)          +10.21       +5.52     -4.69
==========================================  ===========  ========  ========

One endpoint lay under 5 ps and six under 6. The margin of 10 ps had been set from release
1.0.1's worst path alone (+10.4 to +6.08 ps), which under-reads the drift on SRAM write data.
Commit ``620b896`` sets ``HOLD_MARGIN`` to 13 ps (the 5 ps kept at FF and the 7.7 ps drift) and
adds to the route stage the second hold round that the probe showed, run only when its own
rerouting leaves hold under the margin.

Two further trials, stopped once their answer was read:

- K: the margin at 12 ps, without the second round, from the same placement (7 threads): the
  tree stage added 1,383, ``shift`` 435 and capture 570; after the route stage's repair (54
  buffers for 55 endpoints) hold at FF was +9.0 ps, 3 ps under its margin, so a larger margin
  alone does not carry through the route stage's rerouting.
- L: build I's ``4_cts.odb`` with the second round (7 threads): after the first round +8.1 ps,
  after the second (3 buffers) +10.1 ps at FF. It was stopped in detailed routing, since the
  drift to extraction, not the round, set build I's miss.

8. Before and after
===================

Release 1.0.1 is build D of its release run (``signoff run --release``, commit ``5517d12``);
build I is the whole ``signoff run`` at ``e64de86``'s flow (run from ``620b896``'s tree, whose
``signoff`` inputs are the same, with ``-D flow=`` on I's folder). Power is the ``signoff`` power
check's, on the workload at TT. Skew, insertion and match are ``scripts/figures.sh`` on each
final database.

==========================================  ==================  ==================
Figure                                      Release 1.0.1 (D)   Build I
==========================================  ==================  ==================
Hold buffers, all stages                    7,688               2,219
Placed instances                            51,653              46,267
Cell area (um2)                             8,248.9             7,700.3
Utilization, ``signoff`` (%)                45.59               43.66
Utilization of the L (%)                    58.8                56.3
Wire length (um)                            373,747             393,347
Vias                                        564,787             564,394
Power on the workload, TT (mW)              52.54               52.48
- clock                                     6.858               6.873
- sequential (registers)                    5.191               5.186
- combinational                             1.369               1.300
- macros                                    39.124              39.124
Leakage, TT (mW)                            1.2185              1.2186
Energy of the workload (nJ)                 511.40              510.83
Setup, ``ddr7200`` / ``ddr4800`` SS (ps)    +51.7 / +314.4      +51.3 / +312.7
Hold, SS / FF, every mode (ps)              +21.8 / +6.06       +25.7 / +3.83
Skew over flops and SRAM pins, SS / FF      62.0 / 46.9         63.4 / 47.5
Insertion, latest sink, SS (ps)             335.8 / 334.5       336.6 / 336.7
Insertion, latest sink, FF (ps)             223.8 / 223.8       223.3 / 223.8
Match of the grades, SS / FF (ps)           1.3 / 0.0           0.1 / 0.5
PHY port registers, latest, SS (ps)         332.3               332.8
Static drop, VDD (%)                        0.863               0.863
Router and DRC markers                      0 / 0               0 / 0
==========================================  ==================  ==================

The hold buffers fell by 71% and the placed instances by 10%, but the power on the workload by
0.1% alone: the macros take 39.1 of the 52.5 mW, the buffers were ``HB4xp67`` cells of small
leakage, and the combinational share, where they sat, fell by 5%. The longer scan chains cost
19.6 mm of wire (5%) and no via. In build I's ``signoff`` run 28 checks passed; ``rebuilt``
failed (the committed views are release-era, 4 of 14 items passed) and ``record`` failed (cell
area and wire length beyond 2% of ``runs/signoff.csv``); both stand in ``signoff/pending`` until
release 1.1 commits its views and record. Of the own checks, build I ran the figures, the hold classes, the
floorplan and scan rules on its ``4_cts.odb`` (``scripts/check_floorplan.tcl``: every rule
passed, 10,068 of 10,068 scan flops on a chain, core chains 311 to 312) and the scan shift at
zero delay on its final netlist against ``4_cts_chains.txt`` (``tests/scan_shift/run.sh``: 33
of 33 chains pass, each in the order of the file, 345 s). The scan shift at SS and FF, the grade
switch, hold on crossings, capture timing, the planted cases and the abstract test were not run
on build I, since its flow was superseded before they could be.

CI: a clean clone of ``cab1e49`` ran ``.ci/run`` with an empty ``HOME``: status 0 in 44
minutes, beside build M. The commits after it change the run records and the README alone.

Build I's routed layout, as its finish stage drew it:

.. image:: hold_buffers_build_i.png
   :width: 600

9. Not done
===========

- Build M of ``620b896`` (margin 13 ps, second round) was started from release 1.0.1's placement
  at 00:29 (8 threads). Its tree stage added 1,538, ``shift`` 449 and capture 563 hold buffers,
  and its route stage 51 in the first round and 4 in the second: 2,605 in all at global route,
  with 46,656 cells and 7,739.6 um2. The global routes have no overflow (486,456 um). Hold at FF
  after the first round was +12.2 ps and after the second +13.0 ps, at the margin. It was
  stopped in its third detailed-routing iteration (3,060 markers) at 02:31 to end the work
  between runs, so whether M keeps 5 ps at FF after extraction is not known yet.
- Release 1.1 (two builds from empty folders, views, ``--record``, a clean-clone sign-off and the
  ``--release`` run) is not made.
- The cross-leaf hops were chosen by the leaves' serpentine order alone; ordering them so that
  each goes from a later leaf to an earlier one was not tried.
- The PHY input buffers of ``shift`` and capture (763) are asked by the specification's port
  constraints and were left.
