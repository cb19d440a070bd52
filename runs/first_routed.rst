.. ============================================================================
.. first_routed.rst : first routed database and its layout sign-off
.. ============================================================================

===================================================
Run record: first routed database
===================================================

1. Run
======

The flow of commit ``0149dd4`` ran from the floorplan to GDS on 8 threads with ``make finish``
(RTL of commit ``de586e5``). It was the first run with the scan chains stitched by placement
and with the log macros parted by 2.16 um. Stage times were 6 minutes for global placement, 4
for the tree, 36 for routing (global and detailed) and 1.5 for the finish.

The chains came out as 32 ``core`` chains of 311 and 312 flip-flops and one ``fabric`` chain of
100. Hold repair with ``scan_en`` free added 6,893 buffers after the tree, against 3,758 before
stitching, since every SI now takes a neighbour's QN.

2. Flow figures
===============

The flow's own timer, with the kit's extraction at the finish, gave the figures below.

.. code-block:: text

   final      slow   setup WNS     23.5 ps  TNS        0.0 ps   hold WNS     26.6 ps  TNS        0.0 ps
   final      fast   setup WNS    199.4 ps  TNS        0.0 ps   hold WNS      6.3 ps  TNS        0.0 ps
   final      slow     registers     9978    256.1    324.8    292.5     68.7      36.4
   final      slow     ports          824    283.8    306.8    295.7     23.0      11.9
   final      cells   50745   cell area    8129.9 um2
   router violations                 0

The detailed router ended with no marker, so the 2.16 um gap cured the two M4 spacing markers at
the seams of the log macros.

3. Sign-off of layout, decks and timing
=======================================

``signoff run --only layout,decks,timing`` ran on this database (folder ``build/signoff/first``),
with the RTL and bench of commit ``a48b3bc``. It passed placement, macros, grid, routing, DRC,
LVS, parasitics, corners, clocks, constrained, exceptions and sdc. The kit has no antenna rules.
DRC ran on 65 of the die's 324 windows and left 23,796 markers of 15 rules that stock blocks
also break unjudged. LVS traced the GDS's metal and vias to the cells' pins, since the kit has
no LVS deck.

The fails are listed below.

=============  ===============================================================================
Check          Miss
=============  ===============================================================================
electrical     92 pins at SS, 39 at FF over the 320 ps slew limit (worst 336.5 ps), all on
               high-fanout buffer nets of repair
slack          hold in ``shift`` at SS, TT and FF: -33.2 ps, 425 endpoints, all from the PHY data
               and CA inputs, which take no PHY budget in ``shift``
power, ir      the workload bench failed on the final netlist from cycle 3,967 (``seq_idle``,
               ``alert_n``, then DQ), so no power and no drop were measured
=============  ===============================================================================

Setup and hold in the functional modes passed at every corner.

.. code-block:: text

   output_setup/ddr7200/SS  pass  0.023468 ns, tx_oe[6]_reg of nibble 9 to dq_tx_oe[78]
   setup/ddr7200/SS         pass  0.18657 ns
   hold/ddr7200/SS          pass  0.023735 ns, scan_in[7] to an SI pin
   hold/ddr7200/FF          pass  0.00629 ns
   hold/shift/SS            fail  -0.033195 ns, dq_rx_data[10] to rx_latest[10]_reg/D of nibble 0

4. Own checks on this database
==============================

- Scan shift simulation: every chain shifts as traced (10,070 flip-flops).
- Figures: insertion 270.8 to 339.4 ps from either PHY pin, match 0.3 ps, skew 68.7 ps, port
  registers at most 321.4 ps, SLVT 9.5% of cells, 58.3% of the L in cells and macros.
- Capture timing: the 44 endpoints from the ``fabric`` root into ``core`` missed hold by up to
  155.8 ps at SS and 114.2 ps at FF; the other direction had +212.9 ps.
- Hand-off views and the abstract test in a scratch chip passed.

5. Fixes put into the next run
==============================

- Route: ``repair_design`` keeps 15 ps of slew margin and 10% of capacitance margin at global
  route.
- ECO stage between route and finish, one mode a session: hold in ``shift`` from the PHY
  inputs, then hold in capture between the roots.
- RTL of commit ``a48b3bc``: the AHB port and the register crossing after a random power-up.
