.. ==========================================================================
.. 061-release.rst : release runs of release 1.6
.. ==========================================================================

Run 061: release runs of the three revisions
============================================

``make release`` ran in the clone of run 060 (24e2e21), with no build step
run again, and with ``runs/signoff.csv`` from run 060 as the record. Every
revision met the release bars:

::

    SIGNOFF PASS xcc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xcc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS xcc_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed 18 of 18 figures for the base and 19 of 19 for the
ECO and metal revisions. The check lines are in ``061-release-xcc.txt``,
``061-release-xcc_eco.txt`` and ``061-release-xcc_metal.txt``.
