.. ============================================================================
.. ddr5_fixes.rst : layout of the DDR5 and shift-timing fixes
.. ============================================================================

===========================================================
Run record: layout of the DDR5 and shift-timing fixes
===========================================================

1. What the layout carries
==========================

Three faults of the laid-out block were mended together and laid out once, in commit
``0ae5b6c``:

- ``MRW_LAST`` took the mode register address from CB[7:0] and the data from CA[12:5]; it now
  takes the address from CA[12:5] of the first CK and the data from CB[7:0] of the second, as
  the DDR5 command truth table gives them.
- Commands with CA1 low and CA2 low (WRP and the reserved codes with CA[2:0] = 3'b001) were
  framed as one CK, so their second CK was never checked and could be decoded as a command of
  its own. Every command with CA1 low now takes two CK.
- ``shift.sdc`` held ``scan_en`` on the port, which holds the test enable of every functional
  clock gate at 1; OpenSTA passes no rising edge through such a gate, so in ``shift`` ``core``
  reached 4,197 registers and about 5,800 scan flops had no clock in the shift hold repair,
  sign-off's ``shift`` mode and the handed-over shift view. The scan flops' SE pins are now held
  in place of the port.

The locked bench and reference model follow DDR5. On the RTL before the mend five of the
eleven bench runs failed (``MRW_LAST`` in ``workload``, ``collisions``, ``patterns`` and
``registers``; ``PARITY_ERRORS`` in ``parity``); after it all 17 items of ``bench`` pass. The
own check ``make shift-clocks`` (``scripts/shift_clocks.tcl``) fails when a scan flop has no
rising clock in ``shift``: on this flow's floorplan database it counts 10,068 of 10,068 scan
flops and 9,991 ``core`` registers, as in ``ddr7200``; with ``scan_en`` held on the port as
before (``tests/cases/shift_clocks_port_held.sdc``) 4,282 of 10,068, FAIL.

2. Builds A and B
=================

Two clean clones of ``0ae5b6c``, A and B, each with an empty ``build/``, ran ``make finish``
and ``make views`` side by side at 8 threads from 09:56. The stage times are from
``build/flow/reports/runtime.txt``.

=================  ========  ========
Stage              A (s)     B (s)
=================  ========  ========
``1_synth``        154       146
``2_1_scan``       18        14
``2_floorplan``    18        16
``3_1_global``     552       555
``3_place``        100       102
``4_1_cts``        267       272
``4_2_shift``      126       130
``4_3_capture``    109       108
``5_route``        7,220     7,236
``6_final``        161       167
=================  ========  ========

``make compare-builds`` found every stage database from ``2_1_scan.odb`` to ``6_final.odb``
equal byte for byte, ``5_1_grt.odb`` included, and ``1_synth.v``, ``6_final.v``, the DEF, SPEF,
GDS and every view equal.

3. Build A
==========

- Hold buffers: tree 1,560, ``shift`` 436, capture 254, route 64 and 4 in its second round:
  2,318 in all (build I of the hold-buffer run: 2,219). The ``shift`` stage, which now times
  every gated flop, added 436 where build M had added 449: the scan hops behind the gates had
  been repaired in the flow's own constraints, which leave ``scan_en`` free.
- Global route: no overflow. The route stage's ``repair_design`` inserted 280 buffers on 148
  nets. Setup at SS +4.9 ps at global route and +11.3 ps after repair; detailed routing ended
  with 0 violations.
- Whole ``signoff`` run (section 4): 46,393 placed cells, 7,725.7 um2 of cells, 419,275 um of
  wire and 571,830 vias, 52.45 mW on the workload at TT (macros 39.13 mW), setup +30.9 ps at SS
  (``tx_oe[7]`` of nibble 9 to ``dq_tx_oe[79]``), hold +15.6 ps at SS and **+3.83 ps at FF**,
  in ``shift`` on the PHY input ``ca_cs_n[3]`` into ``select_captured[3]``; in the DDR modes
  +4.4 ps at FF on ``staging_line[280]`` into pattern SRAM 2 ``wd_in[24]``. Both are above
  sign-off's 0 and under the 5 ps that the plan keeps at FF.
- ``make figures`` (``scripts/figures.sh``): **core skew 83.8 ps at SS** over flops and SRAM
  clock pins, against the specification's 80 (61.4 ps at FF): the read generator's flops hung
  straight on second-level buffers ``clkbuf_2_0`` and ``clkbuf_2_3`` were clocked from
  279.7 ps and the time wheel's gated slots up to 363.5 ps. Insertion at most 363.5 and
  365.7 ps from ``clk_phy_a`` and ``clk_phy_b``, PHY port registers at most 346.1 ps, match of
  the grades 2.2 ps, SLVT 9.41% of cells. The tree stage's estimate had read 82.1 ps after its
  repair, so the miss was visible before routing.

Build A's routed layout, as its finish stage drew it:

.. image:: ddr5_fixes_build_a.png
   :width: 600

4. Sign-off of build A
======================

``make reference-pins`` chose the reference registers of the port budgets on A (commit
``404bd80``; within 0.05 to 0.2 ps of the mean at SS, FF and TT), ``make views`` wrote the views
again and ``make views-commit`` gave ``2d856f0``.

The whole run ``signoff run signoff/aktau_rcd.toml -D flow=build/flow -j 8 --record`` (from
``make signoff`` at ``2d856f0``) passed 27 checks; ``rebuilt`` and ``record`` failed only
because the pending rows ``aktau_rcd:rebuilt`` and ``aktau_rcd:record`` named them while they
passed. ``d87ed1f`` removed those rows and committed the record that the run wrote. The whole
run at ``d87ed1f`` (``-j 5``, folder ``build/signoff/aktau_rcd_x``) gave **SIGNOFF PASS**: 29
checks passed; ``lock`` (the clone lies outside the project's folder, and ``signoff lock`` in
the project gives LOCK PASS), ``frozen``, ``antenna``, ``levels`` and ``faults`` were not
applicable. Every mode was timed at SS, TT and FF:

.. code-block:: text

   setup/ddr7200/SS          pass  0.2206 ns   book_slot[4] to slot_valid[61]
   output_setup/ddr7200/SS   pass  0.030932 ns tx_oe[7] of nibble 9 to dq_tx_oe[79]
   output_setup/ddr4800/SS   pass  0.30798 ns  alert_n_reg to alert_n
   hold/ddr7200/SS           pass  0.015606 ns scan_in[7] to tail_data[2] SI (nibble 8)
   hold/ddr7200/FF           pass  0.004415 ns staging_line[280] to pattern SRAM 2 wd_in[24]
   hold/shift/FF             pass  0.00383 ns  ca_cs_n[3] to select_captured[3]
   drop/VDD, drop/VSS        pass  0.863 %, 0.726 % (at most 2.5)
   power                     52.45 mW on test=workload at TT (macros 39.13 mW)
   coverage                  lines 99.475 %, branches 99.265 %
   mutants                   30 of 30, control 19 of 20 (survivor 96)

The own checks of ``make signoff`` ran on A after the first whole run (``scripts/own_checks.sh``;
``ir-budget`` read that run's report):

.. code-block:: text

   PASS   clock-test          27 s
   PASS   four-state          13 s
   PASS   scan-rules          21 s   floorplan and scan rules on 4_cts.odb
   PASS   shift-clocks        39 s   10,068 of 10,068 scan flops with a rising clock in shift
   PASS   scan-shift        1160 s   33 of 33 chains at zero delay, SS and FF
   FAIL   hold-crossings     109 s   22,707 scan-enable endpoints without a timed hold path
   PASS   hold-classes       117 s   2,318 hold buffers, bar 3,800
   FAIL   figures            140 s   core skew 83.8 ps at SS against 80
   PASS   capture-timing     123 s   fabric root to core, hold +78.0 ps at FF
   PASS   ir-budget            1 s   VDD 0.863 %, VSS 0.726 % against 1.5 %
   FAIL   check-cases        348 s   late-SRAM case: the flops' own spread is 83.8 ps
   PASS   abstract-test      966 s   R0 and MY, 0 markers, worst chip hold +18.8 ps at FF
   PASS   grade-switch      1067 s   120 of 120 reads at SS and FF, core phases 528.8 / 543.5 ps

- ``hold-crossings``: with every gate clocked in ``shift``, ``scan_en`` is timed into the clock
  gates' test enables there, and the ``shift`` stage put three hold buffers on the ``scan_en``
  tree (one at the port). Their loads are the scan flops' SE pins, to which the flow's
  constraints hold no hold path, so the check could not decide and failed. Commit ``1295262``
  counts SE endpoints of scan flops apart; run from it on A's final database the check passed:
  22,707 SE endpoints counted, 1,327 flop endpoints judged, none between clocks, and its planted
  buffer ahead of a first stage still failed.
- ``check-cases``: the late-SRAM case needs the flops' own spread under 80 ps to isolate the SRAM,
  and stopped the target at its first line. The later lines were run by hand on A: the capture,
  drop, four-state, ECO-route, build-comparison, hold-class and shift-clock cases each failed as
  they must (the shift-clock case: 4,282 of 10,068 scan flops clocked with ``scan_en`` held on
  the port).

CI ran ``.ci/run`` on clean clones with an empty ``HOME``: at ``f767780`` status 0 in 23
minutes, and at ``a9c303b`` (at low priority beside build A2) status 0 in 25 minutes. The
commits after it change the run records, the README and the integration notes alone.

5. Fixes put into the next run
==============================

- Skew (commit ``95de246``): the tree stage gives every net of the ``core`` tree that clocks
  flops more than 62 ps under the latest sink at SS a delay, one buffer a round: a BUFx4 in front
  of a leaf buffer that drives flops alone, else a BUFx8 leaf buffer that takes the net's flops
  over. A trial of the tree stage on A's placement (T, 4 threads) added 148 delay buffers in four
  rounds; the estimate read 61.9 ps before repair and 67.7 ps after it (82.1 in A), with 1,476
  tree-stage hold buffers (1,560). A first version that delayed only leaf buffers found no early
  leaf, since the earliest flops hung on second-level buffers that also feed the tree.
- SRAM inputs (``95de246``): the route stage estimated pattern SRAM 2 ``wd_in[24]`` at +18.0 ps
  at FF and extraction gave +4.4: the flop's output and the inverter into the pin were 9.2 ps
  faster and the common clock path 3.6 ps shorter. Its hold repairs now give the SRAM clock
  pins 10 ps more hold uncertainty than the constraints (checked on A's ``5_1_grt.odb``: a
  pin's uncertainty replaces the clock's, so the path read 13.0 ps in place of 18.0).
- Test modes, tried and withdrawn (``284c70b``, ``a6435bc``): the ``shift`` stage left +13.0 ps
  on placement parasitics, and no later stage repairs the test modes' constraints; extraction
  took ``ca_cs_n[3]`` to +3.83 ps. With the ``shift`` and capture stages at 18 ps, on the tree of
  ``95de246``, ``shift`` added 4,358 hold buffers (439 at 13 ps) and still ended at +16.2 ps at
  FF: in ``shift`` every scan hop is timed, and thousands lie between 13 and 18 ps, where the
  flow's constraints had left them. That run was stopped at the start of its route stage and
  the margin set back to 13 ps; the PHY inputs in ``shift`` need a repair aimed at them.

6. Build A2
===========

A2 is a clone of ``a6435bc`` (the flow of ``95de246``) whose ``build/flow`` took A's stage
databases up to ``3_place.odb``, so ``make finish NUM_CORES=8`` ran from the tree stage. Its
tree stage equalled trial T (148 delay buffers, 1,476 hold buffers, 67.7 ps estimated); its
``shift`` and capture stages added 439 and 254 hold buffers.

At global route (``5_1_grt.txt``, estimated from the global routes): no overflow; setup +3.1 ps
at SS, +10.8 ps after repair; hold at FF +13.0 ps after repair, the SRAM inputs read with their
10 ps guard (197 endpoints under the margin, 27 hold buffers; +10.4 ps after the first round,
so a second round added 3); ``repair_design`` inserted 285 buffers on 149 nets; 2,199 hold
buffers in all; 46,558 cells and
7,742.7 um2; ``core`` skew 72.6 ps at SS over 294.6 to 367.2 ps (A: 85.1 ps at global route,
83.8 ps extracted) and 53.3 ps at FF.

Detailed routing started at about 14:20; its first pass left 18,989 markers, as A's 19,297 had.
A2 was stopped at 15:09, 80% through the second pass, to end the work between runs. Its
``5_1_grt.odb`` is kept in the build folder, and the route stage restarts from it with
``ROUTE_STAGE=detailed``, so whether the skew and the SRAM hold hold after extraction is not
known yet.

Its route stage was finished, extracted, mended by the ECO stage and signed off later: run
record "layout of the early-leaf clock tree".


7. Not done
===========

- Build A2 was not finished (section 6). Release 1.1 (two clean builds of main's flow, its
  views and record, a clean-clone ``make signoff`` and the ``--release`` run) was not made.
- The PHY inputs in ``shift`` have no fix: their hold is repaired once, on placement
  parasitics, and a blanket test-mode margin costs thousands of buffers on scan hops. A repair
  of the ``shift`` constraints on global-route parasitics, in a session of its own between the
  route stage's global and detailed routing, or a guard on the PHY input registers alone, was
  not tried.
- The early-leaf target of 62 ps and the SRAM guard of 10 ps rest on build A's placement and
  drift alone.
