.. ==========================================================================
.. 047-release.rst : release runs of the three revisions, release 1.4
.. ==========================================================================

Run 047: release runs of release 1.4
====================================

The release runs (``signoff run signoff/NAME.toml --release -j 7``) ran in
the clone of run 046 at commit d9155b4, with no build step run again, and
compared with the ``runs/signoff.csv`` that run 046 had recorded there. To
keep two runs at a time on the machine, they were started by the targets
``make release-xcc``, ``make release-xcc_eco`` and ``make
release-xcc_metal``: the base's beside the metal revision's recorded run
(18:46 UTC), the ECO revision's when the metal revision's recorded run had
ended, and the metal revision's after ``make signoff`` had ended (19:15).
All three had ended at 19:46, each target with exit 0.

The verdict lines::

  SIGNOFF PASS xcc: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults
  SIGNOFF PASS xcc_eco: 30 passed; not applicable: antenna, rebuilt,
  levels, faults
  SIGNOFF PASS xcc_metal: 30 passed; not applicable: antenna, rebuilt,
  levels, faults

All three revisions meet the release bars. Their record checks passed 18
of 18, 19 of 19 and 19 of 19 items, with every figure equal to run 046's.
The metal revision has a passing release run again, for the first time
since release 1.2's whole-route patch (run 032).

The check lines stand in ``runs/047-release-xcc.txt``,
``runs/047-release-xcc_eco.txt`` and ``runs/047-release-xcc_metal.txt``
(the clone's build path shortened to build/). The metal revision's
recorded run beside the base's release run peaked at 32.5 GB, and the ECO
and metal release runs together at 35.8 GB (19:21).
