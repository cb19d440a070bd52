.. ============================================================================
.. handoff.rst : hand-off views and the two-instance scratch chip
.. ============================================================================

=========================================================
Run record: hand-off views and the two-instance chip
=========================================================

1. Views
========

``make views`` wrote the views of the rebuilt seventh database (``build/flow/6_final.odb``) in
6 minutes on 4 threads. A second run into another folder gave the 14 committed files byte for
byte. The views' own summary checks passed: the pin order equals ``flow/pin_order.txt``, every
arc is slower at SS than at TT and at TT than at FF, and no port lacks an arc except the test
inputs held by case analysis, the unread AHB inputs and the supplies.

Two faults of the first views were found and fixed on the way. OpenSTA writes each cell's
``area`` without its semicolon, which the script now adds. In ``shift`` the held ``scan_en``
holds every clock gate's test enable, so OpenSTA passed no edge through the gates and 18
``scan_in`` and 18 ``scan_out`` ports had no arcs. The ``shift`` views now hold the scan flops'
enables at 1 instead.

2. Scratch chip
===============

The abstract test places subchannel 0 at R0 and subchannel 1 at MY, with the PHY stand-ins
facing each other across a 10.8 um channel and DQ stand-ins along each bottom edge. It ran in
15 minutes on 4 threads (chip 268 s, DRC about 6 minutes).

.. code-block:: text

   placement   no two instances' obstructions overlap, each PHY in its own notch,
               3,670 pins on track, 2,000 block pins joined, 0 open, 64 M7 strap pins fed
   PASS routing: 0 markers after detailed routing
   drc         144 windows of 10 um along both blocks' edges, layers from M2
               5,712 V7.M8.AUX.2 not counted (every V7 of the M8 grid)
               3 chip markers of V5.M6.AUX.2, which the blocks break 1,114 times there
   PASS abstract

The worst slacks over the seven interfaces (CA, alert, DQ in and out, AHB, sequencer, scan) of
both instances are below, in ps.

===========  ======  ====================  ===================
Mode         Corner  Setup                 Hold
===========  ======  ====================  ===================
``ddr7200``  SS      +73.3 (alert)         +44.0 (scan)
``ddr7200``  FF      +243.7 (alert)        +18.5 (AHB)
``ddr4800``  SS      +332.2 (alert)        +44.1 (scan)
``ddr4800``  FF      +503.0 (alert)        +18.5 (AHB)
``shift``    SS      +4,338.4 (AHB)        +42.7 (scan)
``shift``    FF      +4,501.9 (scan)       +23.8 (scan)
===========  ======  ====================  ===================

The clock arrives at each block's ``clk_phy_a`` and ``clk_phy_b`` pins at 20.6 to 20.8 ps,
against 20.0 ps at the PHY stand-in's output, at SS and FF and for both instances.

The planted cases failed as they must.

.. code-block:: text

   overlap:      FAIL placement_clear: obstructions of two instances overlap
   pin_off_edge: FAIL pins_on_edge: 1000 signal pins, 1 off the L's edges

3. Not checked
==============

- The slacks are optimistic against the block's own sign-off, since the views carry no derate
  and their clock to output is the late value. The chip test derates only chip nets and the
  blocks' clock-to-output arcs by 5%.
- The asynchronous inputs (``rst_core_n``, ``rst_fabric_n``, ``seq_grade``) are false paths in
  the chip test.
- The deck ran on edge windows only, and left out the layers below M2.
- The release run from a fresh clone, with ``signoff run --release``, was not made.
