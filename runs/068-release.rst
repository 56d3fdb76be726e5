.. ==========================================================================
.. 068-release.rst : release runs of release 1.7
.. ==========================================================================

Run 068: release runs of the three revisions
============================================

``make release`` ran in the clone of run 067 (f654bc1), with no build step
run again, and with ``runs/signoff.csv`` from run 067 as the record. Every
revision met the release bars:

::

    SIGNOFF PASS xcc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xcc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS xcc_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed 18 of 18 figures for the base and 19 of 19 for the
ECO and metal revisions. The check lines are in ``068-release-xcc.txt``,
``068-release-xcc_eco.txt`` and ``068-release-xcc_metal.txt``.

The CI script (``.ci/run``) passed in a clean clone of 52f7fd8 with an empty
home folder, run beside the metal revision's release run: bench-signoff,
bench-signoff-rev2, place, check-floorplan, equiv, early and
test-flow-checks, 766 s in all.
