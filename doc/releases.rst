.. ============================================================================
.. releases.rst : every release, its commit, its run record and what changed
.. ============================================================================

==================
aktau-rcd releases
==================

A clone of the repository holds no tags, so each release is listed here with the commit that
its tag names, the run record that signs it off and what changed since the one before.

=======  ===========  ==========================  ============================================================
Release  Commit       Run record                  What changed
=======  ===========  ==========================  ============================================================
1.0      ``9e9477e``  ``runs/release.rst``        First release: the frozen RTL with the clock roots' reset
                                                  release fixed, the flow to GDS, the hand-off views of
                                                  the release database, SIGNOFF PASS in the whole run and
                                                  the ``--release`` run, every own check passing. Tag
                                                  ``v1.0``.
1.0.1    ``5517d12``  ``runs/release_1_0_1.rst``  A route stage that repeats (``mirror_cells`` in place of
                                                  ``optimize_mirroring``), a BUFx12f on each SRAM clock pin
                                                  and core skew judged over flops and SRAM clock pins,
                                                  reference registers named per mode and clock in the chip
                                                  SDCs, views from a build that clean clones repeat. Two
                                                  clean clones built side by side gave equal results,
                                                  SIGNOFF PASS in the whole run and the ``--release`` run,
                                                  every own check passing. Tag ``v1.0.1``.
=======  ===========  ==========================  ============================================================
