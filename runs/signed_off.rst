.. ============================================================================
.. signed_off.rst : fourth routed database, signed off; RTL freeze
.. ============================================================================

===================================================
Run record: fourth routed database, signed off
===================================================

1. Run
======

The flow of commit ``da222f3`` ran from synthesis to GDS on 8 threads with
``make finish FLOW=build/flow4`` (RTL of commit ``a48b3bc``). Against the third database it
changed two things: synthesis maps arrays to one flip-flop a word and keeps state encodings,
and each SRAM clock pin has a buffer of its own beside its nearest leaf. Stage times were 1.4
minutes for synthesis, 4.3 for global placement, 3.6 for the tree, 1.7 for the two mode
repairs, 44 for routing and 1.6 for the finish.

The whole sign-off, ``signoff run signoff/aktau_rcd.toml -D flow=build/flow4 -j 10 --record``
from commit ``1e31b36`` (same RTL, bench and constraints as the flow's commit), ended as follows.

.. code-block:: text

   SIGNOFF PASS aktau_rcd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``.

2. Figures
==========

The main figures of the run are below.

==========================================  =========================================
Figure                                      Value
==========================================  =========================================
Setup, ``ddr7200`` SS / FF                  +74.5 / +245.7 ps (``alert_n``)
Setup, ``ddr4800`` SS                       +335.1 ps
Hold, every mode, SS / FF                   +8.8 / +6.6 ps (``scan_in[26]`` to an SI)
Clock skew / worst clock slew               64.9 ps / 57.6 ps
Port skew at the PHY registers, SS          36.3 ps
Power on the workload, TT                   52.3 mW, 39.1 mW of it in the SRAMs
Static drop, VDD / VSS                      0.863% / 0.726%
Router markers / DRC markers judged         0 / 0 (23,431 stock-block markers not judged)
Placed cells / cell area                    51,569 / 8,138.4 um2
Wire length / vias                          362,185 um / 552,984
Coverage, lines / branches                  99.5% / 99.3%
Mutants, all / control                      30 of 30 / 19 of 20
==========================================  =========================================

3. Own checks
=============

``FLOW=build/flow4 bash scripts/own_checks.sh`` ran every own check on this database. The
clock-root unit test failed in that pass on its check of fabric's view of the core reset, which
commit ``a48b3bc`` allows to set between fabric edges while fabric is in reset; commit
``f07e5e6`` corrects the check, and the test then passes. The drop check ran after the sign-off
run had written its report. The grade-switch simulation had no make target yet.

==================  ======  =====================================================================
Check               Result  Figures
==================  ======  =====================================================================
scan-shift          pass    33 chains, 10,068 flip-flops, every ``scan_out`` bit as traced
hold-crossings      pass    7,523 buffers of the flow and ``shift``, none between the roots
figures             pass    insertion 331.5 / 332.3 ps, skew 64.9 ps, ports at most 317.2 ps,
                            SLVT 8.5% of cells, 58.3% of the L in cells and macros
capture-timing      pass    fabric root to core +256.2 / +79.2 ps, core to fabric root +219.7 /
                            +126.9 ps, whole mode +8.8 / +6.6 ps (SS / FF)
ir-budget           pass    0.863% and 0.726% against 1.5%
check-cases         pass    every planted bad input fails its check
abstract-test       pass    views of this database, stand-in PHY in the notch routed and timed
four-state          pass    no control output unknown after reset (blind spot listed)
clock-test          pass    after commit ``f07e5e6``
grade-switch        fail    run on the first routed database only: each grade switch asserts
                            ``core_reset`` for about two cycles (see the pending list)
==================  ======  =====================================================================

4. RTL freeze
=============

The RTL is frozen at commit ``a48b3bc`` with ``TIMELINE_DEPTH`` 64. Synthesis gives 41,861 cells
(37,211 without buffers and ties). The placed database before the tree holds 40,995 cells,
350 spare cells among them, and 3,351 tap cells, and the signed-off database holds 51,569 cells,
taps and fillers aside. The die is
a square of 170.64 um (29,118.0 um2), the core 168.48 um, and the L measures 21,838.5 um2, the
notch being the upper-right quarter. Later RTL changes need a reason from a report, a review
finding or a failing test.

5. ECO trial
============

The ECO of ``flow/eco.tcl`` was tried on this database's routed stage in capture mode with a
hold margin of 11 ps, where it added 32 hold buffers and routed 64 nets again. Two faults of the
first ECO stage were found on the way. The extraction of the input in the ECO's own session
rewrote every wire and dropped the router's patches (86,173 RECT patches to none), which gave
the 1.6 million markers; the input is now extracted in a session of its own. The router then
stopped on ``DRT-1231`` at the SE pin of a flip-flop on the untouched scan-enable net
``net3872``, and ran clean once that net's wire was removed too (``ECO_REROUTE_NETS``).

.. code-block:: text

   before   slow   setup WNS    405.0 ps   hold WNS   10.6 ps   (capture)
   after    slow   setup WNS    405.0 ps   hold WNS   24.8 ps
   after    fast   setup WNS    463.5 ps   hold WNS   11.0 ps
   detailed route: 70 markers after pass 0, 0 after pass 1, about 24 minutes on 6 threads

The signed-off database needed no ECO, so this result was not carried into it.

6. Not checked
==============

- The ECO needs the nets that the router finds without pin access to be named by hand.

- The grade-switch gate-level simulation ran on the first routed database only, and failed
  there on a fault of the clock roots' RTL that the sign-off run cannot see: a grade switch
  asserts ``core_reset``. The fault applies to this database too, since the RTL is the same.
- No ECO was applied to the signed-off database.
- DRC judged 65 sampled windows of the die's 324 and left 23,431 markers of 16 rules that stock
  blocks also break unjudged; the kit has no LVS deck, so LVS traced metal and vias to the cells' pins.
