.. ============================================================================
.. runs.rst : table of flow and sign-off runs
.. ============================================================================

==============
aktau-rcd runs
==============

Every run that decided something is listed below, failed ones too. Slacks are at SS in
``ddr7200`` unless stated. Each run has a record of its own in this folder.

=====  ======================  ===================  ========  =======  =======  ========  =====  ===========  ====================
No.    Run                     Stage reached        WNS (ps)  TNS      Hold     Overflow  DRC    Cell area    Record
                                                                       (ps)                      (um2)
=====  ======================  ===================  ========  =======  =======  ========  =====  ===========  ====================
1      First placement         global route trial   n/a       n/a      n/a      72,064    n/a    6,820        trial_placement
2      Trial placement         detailed placement   +226.5    0        +28.8    0         n/a    6,820        trial_placement
3      First clock tree        clock tree, repair   +38.7     0        +39.4    n/a       n/a    7,756        first_clock_tree
4      First global route      global route         +18.0     0        +32.3    1 tile    n/a    7,808        first_clock_tree
5      First detailed route    stopped at iter. 9   n/a       n/a      n/a      n/a       268    7,808        first_clock_tree
6      Second detailed route   iteration 64, lost   n/a       n/a      n/a      n/a       2      7,808        first_clock_tree
7      First routed database   GDS, signoff run     +23.5     0        -33.2    0         0      8,130        first_routed
8      Second routed database  GDS, logic run       n/a       n/a      n/a      0         0      n/a          second_routed
9      Third routed database   GDS, whole run       +31.4     0        -2.8     0         0      8,180        second_routed
10     Fourth routed database  SIGNOFF PASS         +74.5     0        +6.6     0         0      8,138        signed_off
11     Fifth routed database   SIGNOFF FAIL         lost      lost     lost     0         0      lost         reset_fix
12     Sixth routed database   SIGNOFF FAIL         lost      lost     lost     0         0      lost         reset_fix
13     Seventh database        SIGNOFF PASS         +55.0     0        +8.2     0         0      8,259        reset_fix
14     Seventh, rebuilt        SIGNOFF PASS         +54.6     0        +8.2     0         0      8,259        reset_fix
15     Release database        SIGNOFF PASS         +55.0     0        +8.15    0         0      8,259        release
16     Repeat builds (two)     SIGNOFF PASS         +51.7     0        +6.06    0         0      8,249        repeat_builds
17     Release 1.0.1 (two)     SIGNOFF PASS         +51.7     0        +6.06    0         0      8,249        release_1_0_1
18     Route-onward (two)      SIGNOFF PASS         +51.7     0        +6.08    0         0      8,249        stage_databases
19     Leaf-stitch trials a-c  tree stage, one GRT  +33.1     0        +8.1     0         n/a    7,700        hold_buffers
20     Build I (margin 10)     SIGNOFF FAIL         +51.3     0        +3.83    0         0      7,700        hold_buffers
21     Trials K and L          global route         +33.1     0        +10.1    0         n/a    n/a          hold_buffers
22     Build M (margin 13)     global route         +33.1     0        +13.0    0         n/a    7,740        hold_buffers
23     Builds A and B (two)    SIGNOFF PASS         +30.9     0        +3.83    0         0      7,726        ddr5_fixes
24     Early-leaf trial T      tree stage, repair   +10.5     0        +12.8    n/a       n/a    7,602        ddr5_fixes
25     Test margin 18 (A2)     shift stage          n/a       n/a      +16.2    n/a       n/a    8,075        ddr5_fixes
26     Build A2 (95de246)      stopped in DR        +10.8     0        +13.0    0         n/a    7,743        ddr5_fixes
27     Clean clone C           stopped in DR        +10.8     0        +13.0    0         n/a    7,743        early_leaves
28     Build A2, routed        slack check FAIL     +1.6      0        -9.8     0         0      7,743        early_leaves
29     Build A2, ECO stage     SIGNOFF PASS         +1.6      0        +5.28    0         0      7,743        early_leaves
=====  ======================  ===================  ========  =======  =======  ========  =====  ===========  ====================

Builds A and B, clean clones of ``0ae5b6c``, were equal in every stage database; A's whole run
at ``d87ed1f`` used A's own views and record. Its hold at FF (+3.83 ps) and its ``core`` skew
(83.8 ps, ``make figures``) miss the plan's 5 ps and the specification's 80 ps. Run 25 was
stopped at the start of its route stage once its ``shift`` stage had added 4,358 hold buffers.
Build A2 was stopped in its second detailed-routing pass (run 26) and routed later from its saved
global routes (run 28); clean clone C equalled its databases through global routing and was
stopped in detailed routing. Run 28's figures are those of ``signoff --only slack``; run 29 is
the same layout after the ECO stage, signed off with its own views and record.

Build I failed ``rebuilt`` and ``record`` alone, both expected of a changed flow before its
views and record are committed; its hold at FF (+3.83 ps) was under the 5 ps kept at FF. Build M's
figures are those of its global routes; it was stopped in its third detailed-routing iteration.

The fifth and sixth databases failed ``crossings``, ``electrical`` and ``clocks``, and ``clocks``
alone. Their slack and area figures were kept only in the build folder of a machine that was
later replaced, so they are marked lost. The function runs are recorded in ``bench``.
