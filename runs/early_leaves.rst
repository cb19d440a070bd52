.. ============================================================================
.. early_leaves.rst : layout of the early-leaf clock tree, build A2
.. ============================================================================

=====================================================
Run record: layout of the early-leaf clock tree
=====================================================

1. Why
======

Build A, the layout of ``0ae5b6c`` (run record "layout of the DDR5 and shift-timing fixes"),
had SIGNOFF PASS with a ``core`` skew of 83.8 ps at SS over its flops and SRAM clock pins,
against the specification's 80 ps: ``make figures`` failed, and so did the late-SRAM case of
``make check-cases``. Its earliest flops (279.7 ps) hung on the tree's second-level buffers,
its latest were the time wheel's gated slots (363.5 ps), and the tree stage's estimate had read
82.1 ps after its repair.

The flow of commit ``95de246`` mends the cause at the tree stage: every net of the ``core``
tree that clocks flops more than 62 ps under the latest sink at SS gets a delay, a BUFx4 in
front of a leaf buffer that drives flops alone, or else a BUFx8 leaf buffer that takes the net's
flops over, in up to four rounds. The route stage's hold repairs give the SRAM clock pins
10 ps more hold uncertainty than the constraints. This record lays that flow out once,
extracts it, mends its last hold misses by the ECO stage, and signs it off.

2. Builds A2 and C
==================

- A2 is a clone whose ``build/flow`` took build A's databases up to ``3_place.odb``, whose
  stamps equal those of the flow of ``95de246``; ``make finish NUM_CORES=8`` ran from the tree
  stage. Its route stage was stopped once in detailed routing and ran again from its saved
  global routes (``ROUTE_STAGE=detailed``): 6,696 s at 8 threads, then ``6_final`` in 156 s.
- C is a clean clone of ``e3832d3`` with an empty ``build/``, run at 8 threads beside A2 from
  16:06. Its ``3_place.odb``, ``4_1_cts.odb``, ``4_cts.odb`` and ``5_1_grt.odb`` equalled A2's
  byte for byte (and A's ``3_place.odb``). C was stopped in its detailed routing at 18:28 to give
  the ECO stage the cores; it has no routed database.

3. Build A2 before the ECO
==========================

- Tree stage: 148 delay buffers in four rounds, 67.7 ps estimated after repair; hold buffers
  added by the tree, ``shift`` and capture stages 1,476, 439 and 254 (stage reports).
- Global route: no overflow; ``core`` skew 72.6 ps at SS estimated (A: 85.1 ps there).
- Detailed route: 0 violations after the stubborn-tiles pass.
- ``make figures`` on its ``6_final.odb``: ``core`` skew **76.1 ps at SS** over flops and SRAM
  clock pins (290.7 to 366.8 ps; SRAM pins 309.7 to 329.5 ps) and **55.6 ps at FF** (187.9 to
  243.5 ps). The earliest flops are write-checker registers (nibble 5 lane 3 ``compare_data``,
  ``compare_record``), the latest the time wheel's slot 10. Insertion at most 366.8 and
  367.0 ps from ``clk_phy_a`` and ``clk_phy_b`` (FF 243.5 and 243.7), PHY port registers at
  most 345.2 ps, the two insertions within 0.2 ps at every sink, SLVT 9.69% of cells, 46,558
  cells, 7,742.7 um2, 56.49% of the L. FIGURES PASS.
- ``make reference-pins`` on it chose new reference registers (``da506f6``): build A's
  ``core`` register lay 2.5 ps from A2's mean.
- ``signoff run ... --only slack`` (folder ``slack_probe``): **FAIL**, 63 of 72 items. Hold
  failed in every mode and corner on one endpoint, ``scan_in[28]`` into the SI pin of
  ``slot_booked[22][17]``, the first flop of chain 28, on the latest gated branch: -9.7 ps at
  SS, -8.8 ps at FF. Setup passed with +1.6 ps. With the new reference registers, the same
  path read -9.8 ps at SS and -8.2 ps at FF, and at FF in ``shift`` the PHY input
  ``ca_cs_n[3]`` into ``select_captured[3]`` read +0.38 ps (build A: +3.83 ps), with
  ``slot_command[35][5]`` and ``slot_booked[10][8]`` (also scan inputs) at +1.99 and
  +2.63 ps.

The flow's own final session had read that path at +5.1 ps at FF. Both take the input's budget
from one register's clock pin, and an input's hold takes credit for the clock path that the
register shares with the capture flop. The flow's register nearest the mean, in a session of two
corners, shared the tree with ``slot_booked[22][17]`` down to the delay chain above its leaf
(45.5 ps of credit at FF); sign-off's shares it only to the root join (14.0 ps at SS). So the
flow's repairs could not see this miss, and the ECO as it stood (``::reference_nearest`` set)
would not have seen it either.

4. ECO stage
============

Commits ``793d2fa`` and ``e4e4fc1`` put the ECO into the chain as stage ``5_3_eco``, between
route and finish. It reads ``shift.sdc`` as sign-off does, with the registers of
``reference_pins.txt``, after its own extraction, and fails if the session cannot keep those
registers (its first run did so: read before the parasitics, the register lay 7.33 ps from the
estimated mean). ``shift`` times the scan inputs as the DDR modes do, and the PHY inputs against
the mean register arrival. It repairs hold to 5 ps at SS and FF and routes again; with nothing
to mend it writes the routed database on unchanged. ``e20bd7b`` sorts its buffers in
``shift`` for ``make hold-classes``.

On A2 it read hold -9.8 ps at SS and -8.2 ps at FF before its edits, as sign-off did.
After them it had added 4 hold buffers and routed 8 nets again in one round of 1,430 s at 8
threads, with 0 violations (the stage: 1,746 s), and read +18.5 ps at SS and +5.3 ps at FF on its
own extraction of the result. ``6_final`` took 202 s. ``make figures`` on the new final database
gave the figures of section 3 again (76.1 ps at SS, 55.6 ps at FF), with 46,562 cells and
7,743.1 um2.

Build A2's routed layout after the ECO stage, as its finish stage drew it:

.. image:: early_leaves_build_a2.png
   :width: 600

5. Sign-off of build A2
=======================

``make views`` wrote the views of the final database; the chip SDCs kept the registers of
``reference_pins.txt`` in every mode, and ``make views-commit`` gave ``7fdbbc4``, which also
removed the rows ``core_skew_80ps``, ``aktau_rcd:rebuilt`` and ``aktau_rcd:record``.

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at ``7fdbbc4`` ran the whole command
(folder ``build/signoff/aktau_rcd``) and then the own checks. The command gave **SIGNOFF PASS**:
28 checks passed; ``lock`` (the clone lies outside the project's folder, and ``signoff lock`` in
the project gives LOCK PASS), ``frozen``, ``antenna``, ``levels``, ``faults`` and ``record``
(written, not compared) were not applicable. ``a70783c`` committed the record and removed the
row ``hold_ff_5ps``. Every mode was timed at SS, TT and FF:

.. code-block:: text

   setup/ddr7200/SS          pass  0.22219 ns  book_slot[4] to slot_valid[61]
   output_setup/ddr7200/SS   pass  0.001639 ns tx_oe[7] of nibble 9 to dq_tx_oe[79]
   output_setup/ddr4800/SS   pass  0.31192 ns  alert_n_reg to alert_n
   hold/ddr7200/SS           pass  0.018462 ns scan_in[7] to tail_data[2] SI (nibble 8)
   hold/<every mode>/FF      pass  0.005277 ns check_booked[10] to slot_booked[49][16] SI
   drop/VDD, drop/VSS        pass  0.863 %, 0.726 % (at most 2.5)
   power                     52.49 mW on test=workload at TT (macros 39.13 mW)
   clocks port_skew core SS  pass  36.8 ps (at most 55.6 in ddr7200)
   coverage                  lines 99.475 %, branches 99.265 %
   mutants                   30 of 30, control 19 of 20 (survivor 96)

The output setup of ``dq_tx_oe[79]`` fell from build A's +30.9 ps to +1.6 ps: its launch
register is clocked at 350.4 ps (A: 352.0), but the routed net of the INVx1 between it and the
output buffer carries 5.2 fF (A: 3.2), and the inverter is 20 ps slower.

The whole run at ``a70783c`` (``-j 5``, folder ``build/signoff/aktau_rcd_x``), with the record
committed, gave **SIGNOFF PASS**: 29 checks passed, ``record`` with 18 of 18 figures within 2%;
``lock``, ``frozen``, ``antenna``, ``levels`` and ``faults`` were not applicable.

6. Own checks
=============

The own checks of ``make signoff`` ran on A2 after the first whole run
(``scripts/own_checks.sh``; ``ir-budget`` read that run's report):

.. code-block:: text

   PASS   clock-test          41 s
   PASS   four-state          21 s
   PASS   scan-rules          18 s   floorplan and scan rules on 4_cts.odb
   PASS   shift-clocks        35 s   scan flops with a rising clock in shift
   PASS   scan-shift        1142 s   33 of 33 chains at zero delay, SS and FF; chains of 311 and 312, fabric 96
   PASS   hold-crossings     116 s   1,338 flop endpoints judged, none between clocks
   PASS   hold-classes        86 s   2,334 hold buffers, bar 3,800
   PASS   figures            121 s   core skew 76.1 ps at SS, 55.6 ps at FF
   PASS   capture-timing     117 s   fabric root to core, hold +78.3 ps at FF
   PASS   ir-budget            0 s   VDD 0.863 %, VSS 0.726 % against 1.5 %
   PASS   check-cases        620 s   late-SRAM case: 310.5 ps with the SRAM moved, flops alone 76.1 ps
   PASS   abstract-test      944 s   R0 and MY, 0 markers, worst chip hold +19.7 ps at FF
   PASS   grade-switch      1038 s   120 of 120 reads at SS and FF, core phases 528.7 / 543.5 ps

Hold buffers by stage (``make hold-classes``): tree 1,476, ``shift`` 439, capture 254, route
161, ECO 4; 2,334 in all (build A: 2,318). The ECO's 4 are on ports: ``scan_in`` paths into the
first flops of chains and the PHY input ``ca_cs_n[3]``.

CI ran ``.ci/run`` on a clean clone of ``a70783c`` with an empty ``HOME``: status 0 in 20 minutes (20:29 to 20:49), beside the own checks.

7. Not done
===========

- A2 took its databases up to placement from build A and ran its route stage in two sessions.
  Clean clone C repeated its databases through global routing byte for byte but was stopped in
  detailed routing, so no second routed database of main's flow was compared, and no
  ``--release`` run was made; the layout is signed off, not released.
- The flow's sessions still take the port budgets from the register nearest the mean; only the
  ECO stage reads sign-off's registers. Moving the route stage's hold repair onto them would let
  it see input misses before detailed routing, but changes every stage from the tree on, and
  was not tried.
- The comment in ``constraints/ports.tcl`` that calls the reference register file no input of
  the flow, and the early-leaf comment in ``flow/cts.tcl`` that gives build A's figures as its
  reason, were left as they are: each file is an input of the stamps of every stage from global
  placement (or the tree) on, so editing either reruns the flow from there.
- Setup of the DDR modes is not repaired after extraction; ``dq_tx_oe[79]`` keeps 1.6 ps at SS.
