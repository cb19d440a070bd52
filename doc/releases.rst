.. ============================================================================
.. releases.rst : every release, its commit, its run record and what changed
.. ============================================================================

==================
aktau-rcd releases
==================

A clone of the repository holds no tags, so each release is listed here with the commit that
its tag names, the run record that signs it off and what changed since the one before.

=======  ===========  ====================  ============================================================
Release  Commit       Run record            What changed
=======  ===========  ====================  ============================================================
1.0      ``9e9477e``  ``runs/release.rst``  First release: the frozen RTL with the clock roots' reset
                                            release fixed, the flow to GDS, the hand-off views of
                                            the release database, SIGNOFF PASS in the whole run and
                                            the ``--release`` run, every own check passing. Tag
                                            ``v1.0``.
=======  ===========  ====================  ============================================================

Release 1.0.1 is under way and not yet released: its fixes (a repeatable route stage, skew over
every sink of the ``core`` tree, named reference registers) and the two builds that show them are
in ``runs/repeat_builds.rst``. It is listed here once ``make signoff`` from a clean clone of its
commit passes.
