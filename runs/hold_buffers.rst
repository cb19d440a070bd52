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
