.. ==========================================================================
.. 016-release.rst : the release runs of both revisions
.. ==========================================================================

Run 016: the release runs of both revisions
===========================================

``make release`` ran in the fresh clone of run 015 (commit 3b9ad35), right
after its ``make signoff``, on the same builds and with the
``runs/signoff.csv`` that run 015 wrote and that is committed. It ran
``signoff run signoff/NAME.toml --release -j 7`` for both revisions side
by side, each into its own folder, and exited 0 after 56.7 minutes. With
``--release`` an open item fails, and the record check compares each
recorded figure with ``runs/signoff.csv``.

The verdict lines::

  SIGNOFF PASS xcc: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults

  SIGNOFF PASS xcc_eco: 30 passed; not applicable: antenna, rebuilt,
  levels, faults

The check lines are in ``runs/016-release-xcc.txt`` and
``runs/016-release-xcc_eco.txt``. The record check passed 17 of 17
figures for the base and 18 of 18 for the ECO; the main figures repeat run
015's: setup +77.2 and +66.6 ps at SS, hold +3.9 and +12.5 ps at FF, drop
1.75%, power 110.1 mW, DRC 0, 70,226 and 70,307 placed cells. Neither
signoff/pending nor tb/pending exists, so nothing was open.

The not-applicable checks are the same as in run 015 but for the record
check: the base freezes nothing (the ECO does), the kit has no antenna
rules, no view is rebuilt, no macro is a hardened block without a
netlist, and no fault is listed.

An earlier release run
----------------------

Before the global-route change of run 014, ``make release`` was started in
the clone of run 012 at commit 744e54d, on the layouts of 1ea0e03. Its
base run ended ``SIGNOFF PASS xcc: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``, and its ECO run was stopped unfinished
once the new layout had passed its partial sign-off. That layout is no
longer the release's, and the run is given here only as it happened.
