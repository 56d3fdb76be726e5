.. ==========================================================================
.. 054-handoff-views.rst : hand-off views of release 1.5, read back
.. ==========================================================================

Run 054: hand-off views of release 1.5
======================================

``make handoff``, ``make check-handoff`` and ``make test-handoff-checks``
ran in the clone of run 052 at commit 10856f6 on 2026-12-23, the first
beside the metal revision's release run of run 053, and each exited 0. The
views of each corner were written in a session of their own.

The read-back (``runs/054-handoff-readback.txt``) found, for each of the
three revisions, the LEF's macro size equal to the die and 1238 of 1238
signal pins with the DEF's layers and rectangles, the Liberty arcs of the
three checked paths within 0.2 ps of flat timing at SS, TT and FF, and the
pin files of the ECO and metal revisions identical (1238 of 1238 ports).
The planted faults of ``tests/handoff_checks.sh`` were all caught (4 of 4),
among them a Liberty view of the wrong corner (260.5 ps off) and a moved
pin of each revision.
