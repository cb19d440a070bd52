.. ============================================================================
.. release.rst : release run from a clean clone
.. ============================================================================

==========================================
Run record: release run from a clean clone
==========================================

1. Run
======

The release run started from a clean clone of commit ``07bf3b0`` with an empty ``build/``, and
ran ``make signoff NUM_CORES=8``. The flow built every stage from the committed files in
1 h 57 min, 1 h 35 min of it in routing, with no other load on the machine.

==============  ==========
Stage           Time (s)
==============  ==========
``1_synth``     102
``2_1_scan``    11
``2_floorplan`` 12
``3_1_global``  437
``3_place``     83
``4_1_cts``     379
``4_2_shift``   93
``4_3_capture`` 125
``5_route``     5,670
``6_final``     129
==============  ==========

The first ``signoff`` run failed ``rebuilt`` only, since ``make signoff`` ran the command before
the views existed.

.. code-block:: text

   ERROR rebuilt      0 of 1 items passed, 0 s
           error run: rebuilt.built: there is no file build/views/aktau_rcd.lef
   SIGNOFF FAIL aktau_rcd (not signed off): 28 passed; failed: rebuilt

The ``signoff`` target now depends on the views, which are remade when the final database or
their scripts change (commit ``2edd87d``). The clone was moved to that commit, and ``make signoff``
was run again on the same ``build/``. No stage of the flow ran again, since none of their inputs
had changed. The views were built, and the command then failed ``rebuilt`` on 12 of 14 files.
The LEF and the pin order were equal, but every Liberty view and chip SDC differed from the
committed ones.

2. Routing is not repeated
==========================

The committed views came from the rebuilt seventh database. The release database has the same
``4_cts.odb`` byte for byte, but its global-route database differs. Both route logs agree up to
the detailed placement that follows the route stage's repair, which mirrored 23,983 instances in
the release run against 23,982 in the rebuild. Every later figure then moves by a few
picoseconds, and the SDC views name other reference registers. The cause inside the placer was
not traced. The release database gave the same slack as the first build of the seventh database
(+55.0 ps setup, +8.15 ps hold at FF), so two of three builds agree on the figures.

The views of the release database were committed (commit ``81c4d17``). The clone was moved to
that commit, and the whole ``signoff`` run and the ``--release`` run were made on the same
database beside the own checks of the second ``make signoff``. The own checks read no committed
view.

3. Results
==========

The whole run gave SIGNOFF PASS, with ``record`` 18 of 18 within 2% of ``runs/signoff.csv``.
``lock`` was not applicable in the clone, which holds no copy of the specification's lock. It
passed in the project checkout (``signoff lock``). The ``--release`` run also gave SIGNOFF PASS.

.. code-block:: text

   SIGNOFF PASS aktau_rcd: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   --release:
   SIGNOFF PASS aktau_rcd: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The release database is compared with the rebuilt seventh database, which the README quoted
before, in the table below. Slack is at SS in ``ddr7200`` unless stated.

=======================================  ===============  ===============
Figure                                   Rebuilt seventh  Release
=======================================  ===============  ===============
Setup, ``ddr7200`` SS (ps)               +54.6            +55.0
Setup, ``ddr4800`` SS (ps)               +416.9           +416.4
Hold, SS / FF, every mode (ps)           +20.8 / +8.2     +22.1 / +8.15
Port skew, ``core`` SS (ps)              29.7             30.2
Clock slew, TT (ps)                      49.0             49.0
Static drop, VDD / VSS (%)               0.863 / 0.726    0.863 / 0.726
Power on the workload, TT (mW)           52.5             52.5
Cells / cell area (um2)                  51,764 / 8,258.8 51,764 / 8,258.8
Core insertion, ``clk_phy_a`` / ``b``    332.7 / 335.2    333.2 / 335.1
Insertion match (ps)                     2.5              1.9
Core skew (ps)                           60.1             60.1
PHY port registers, latest (ps)          331.3 / 333.8    331.6 / 333.6
Capture, hold at FF (ps)                 +80.5            +81.6
=======================================  ===============  ===============

The worst hold at FF is ``rx_middle[30]_reg`` of write-checker nibble 4 to ``lane_tx[7]_reg/SI``
of read-generator lane 3 in the same nibble, a scan path. At SS it is ``scan_in[31]`` to
``slot_booked[21][9]_reg/SI``, as in the rebuild.

4. Own checks
=============

Every own check of the second ``make signoff`` ran on the release database and passed. That
``make signoff`` ended with status 2 only because its ``signoff`` run had failed ``rebuilt``.
``ir-budget`` read the drop of that run, which measured the same 0.863% and 0.726%.

.. code-block:: text

   PASS   clock-test           9 s
   PASS   four-state          18 s
   PASS   scan-shift        1195 s
   PASS   hold-crossings      85 s
   PASS   figures            106 s
   PASS   capture-timing     101 s
   PASS   ir-budget            0 s
   PASS   check-cases        338 s
   PASS   abstract-test      986 s
   PASS   grade-switch       960 s

Their main figures equal those of the rebuild or move by a few tenths of a picosecond. The grade
switch read 120 of 120 half-bursts at the pins at SS and FF, with no ``core_reset`` asserted
without its pin, and a shortest ``core`` phase of 529.3 ps at SS and 543.8 ps at FF. Scan shift
passed all 33 chains at zero delay, SS and FF. The scratch chip routed with no marker and its
worst hold was +18.4 ps at FF (``ahb``), against +18.5 ps on the rebuild. The layout picture
``runs/routed.png`` is now drawn from the release database.

5. Not checked
==============

- The release run did not build the flow again after the ``signoff`` target changed, since no
  stage input had changed. The second ``make signoff`` built only the views.
- A third build from an empty ``build/`` at the release commit was not made, so whether it
  routes like the release database or like the rebuild is not known. A build that routes
  otherwise fails ``rebuilt`` until its views are committed.
- ``lock`` is compared only in the project checkout.
- The ECO stage (``make eco``) was not run, since the release database needed no repair.
