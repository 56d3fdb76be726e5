.. ==========================================================================
.. 053-release.rst : release runs of the three revisions, release 1.5
.. ==========================================================================

Run 053: release runs of release 1.5
====================================

``make release`` (``signoff run signoff/NAME.toml --release -j 7``, two at
a time) ran in the clone of run 052 at commit 10856f6, with no build step
run again, from 09:48 to 10:42 UTC on 2026-12-23, and compared with the
``runs/signoff.csv`` that run 052 had recorded there. It exited 0.

::

  SIGNOFF PASS xcc: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults
  SIGNOFF PASS xcc_eco: 30 passed; not applicable: antenna, rebuilt,
  levels, faults
  SIGNOFF PASS xcc_metal: 30 passed; not applicable: antenna, rebuilt,
  levels, faults

All three revisions meet the release bars. Their record checks passed 18
of 18, 19 of 19 and 19 of 19 items. The check lines stand in
``runs/053-release-xcc.txt``, ``runs/053-release-xcc_eco.txt`` and
``runs/053-release-xcc_metal.txt`` (the clone's build path shortened to
build/).
