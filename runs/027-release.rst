.. ==========================================================================
.. 027-release.rst : the release runs of release 1.1
.. ==========================================================================

Run 027: the release runs of release 1.1
========================================

``make release`` ran in the fresh clone of run 026 (commit 505cccd), right
after its ``make signoff``, on the same builds and with the
``runs/signoff.csv`` that run 026 wrote and that is committed. It ran
``signoff run signoff/NAME.toml --release -j 7`` for both revisions side
by side, each into its own folder, and exited 0 after 60 minutes. With
``--release`` an open item fails, and the record check compares each
recorded figure with ``runs/signoff.csv``.

The verdict lines::

  SIGNOFF PASS xcc: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults

  SIGNOFF PASS xcc_eco: 30 passed; not applicable: antenna, rebuilt,
  levels, faults

The check lines are in ``runs/027-release-xcc.txt`` and
``runs/027-release-xcc_eco.txt``. The record check passed 18 of 18 figures
for the base and 19 of 19 for the ECO, the standard-cell power goal among
them (13.97 and 13.98 mW against at most 14.8). The main figures repeat
run 026's: setup +32.3 and +32.8 ps at SS, hold +9.5 and +10.7 ps at FF,
drop 1.80%, DRC 0, 64,831 and 64,889 placed cells. Neither signoff/pending
nor tb/pending exists, so nothing was open.
