.. ============================================================================
.. second_routed.rst : second and third routed databases and their sign-off
.. ============================================================================

===================================================
Run record: second and third routed databases
===================================================

1. Runs
=======

Both runs start from the RTL of commit ``a48b3bc``, which holds the AHB port's outputs low from
the reset pin and releases register accesses only after fabric has seen the core reset end. The
second routed database (folder ``build/flow2``) was made by the flow of commit ``db31e00``,
which adds the route's slew margin. The third (``build/flow3``) was made by the flow of commit ``bffeda4``
from the placement of the second: its tree was rebuilt, and the hold repairs of ``shift`` and
capture ran before routing. Both were routed with no marker.

The ECO stage of commit ``6aef922`` was tried first on the first routed database, in capture
mode. Its first detailed-route pass reported 1.6 million markers and was stopped, so the two
mode repairs moved ahead of routing.

2. Mode repairs
===============

The repairs on placement parasitics are given below.

.. code-block:: text

   shift    before  slow   hold WNS    -32.2 ps  TNS    -8083.4 ps
   shift    after   slow   hold WNS     32.8 ps   427 buffers
   capture  before  slow   hold WNS   -234.1 ps  TNS   -10026.8 ps
   capture  after   slow   hold WNS     35.7 ps   257 buffers

3. Sign-off
===========

The second database was run with ``--only function,logic,power,ir``, with the bench of commit
``a48b3bc`` and, after it, the bench that drives the block's inputs through pin copies. Gatesim
(22 of 22), power (52.5 mW at TT on the workload) and IR passed. Structure and crossings listed
eight unread AHB inputs and the new reset crossing into fabric's view of the core reset; both
were entered in the configuration.

The third database had a whole run with ``--record`` (folder ``build/signoff/flow3``). It passed
25 checks, DRC, LVS, gatesim, equivalence, crossings, power and IR among them, and failed three.

=========  ================================================================================
Check      Miss
=========  ================================================================================
rtl        307 registers and 7 SRAM inputs unmatched or differing: synthesis recoded the
           ``ahb_port`` state one-hot and widened the time wheel's arrays by 32, so register
           names meant other bits than in the RTL
slack      hold at FF in every mode: -2.8 ps from ``scan_in[25]`` to the SI of
           ``slot_command[0][2]``, one endpoint
clocks     slew at TT: 64.5 ps against 60 ps on two clock pins of write-checker nibble 7
=========  ================================================================================

.. code-block:: text

   output_setup/ddr7200/SS  pass  0.031407 ns, alert_n_reg to alert_n
   setup/ddr7200/SS         pass  0.1913 ns
   hold/ddr7200/SS          pass  0.003606 ns
   hold/ddr7200/FF          fail  -0.00284 ns, scan_in[25] to slot_command[0][2]_reg/SI
   drop/VDD                 pass  0.86257 % (at most 2.5)
   drop/VSS                 pass  0.72586 % (at most 2.5)

4. Own checks on the third database
===================================

- Capture: both directions between the roots pass, +263.6 ps (SS) and +84.8 ps (FF) from the
  ``fabric`` root into ``core``; the whole mode misses hold by the same -2.8 ps at FF.
- Figures: skew 92.4 ps against 80 ps, insertion 274.2 to 366.6 ps, port registers at most
  339.7 ps, SLVT 10.7% of cells. The latest flip-flops (357.6 to 366.6 ps) shared the leaf that
  the log SRAM of bank 2 was hung on.
- Hold-crossing check: 7,454 buffers of the flow and ``shift`` judged, none between the roots;
  257 of capture counted.
- Scan shift simulation and the drop against the 1.5% budget passed.

5. Fixes put into the next run
==============================

- Synthesis maps arrays to one flip-flop a word before ``synth`` and keeps state encodings
  (``-nofsm``). A scanned netlist from this change passes the ``rtl`` check.
- Each SRAM clock pin gets a buffer of its own beside its nearest leaf buffer.
