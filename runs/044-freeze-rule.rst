.. ==========================================================================
.. 044-freeze-rule.rst : revision 2 counts by the interface's FREEZE rule
.. ==========================================================================

Run 044: revision 2 counts every event by the FREEZE rule
=========================================================

Run 039 showed that the RTL at revision 2 counted a DONE or BUSY answer if
FREEZE was 0 in the cycle in which the answer reached the ports, one cycle
before the rule of the interface (section 6.3), which fetches and abort
records follow. The two answer events come from stage S6 and were
registered once, in the same cycle in which the port's response register
raised ``rsp_valid``. Commit 6438d1f gives them a second register at
revision 2 (``hit_late``, ``busy_late`` in ``xcc_csr``, without reset, since
they take the first register's 0 in the first cycle of a core reset), and
the counters add ``hit_counted`` and ``busy_counted``. Revision 1 keeps the
first register. The bench gained the reads of ``freeze_read`` and mutants M5 to
M9 (merged at 3a3f395, folded into the freeze run at d9155b4). Everything below ran in the main checkout on
2026-12-22, except where a clone is named.

Revision 1 unchanged
--------------------

Synthesis of revision 1 from the corrected RTL (the synthesis script with
the project's constraint file and RTL list, into a separate folder) gave a
netlist byte for byte that of the RTL before the change, which the build of
the same morning had made::

   f83d957558c8684dfcf6fc047f9efa3d3dfc4d4f9e314ed3cfc06977a8bf848b  build/flow/synth/xcc.v
   f83d957558c8684dfcf6fc047f9efa3d3dfc4d4f9e314ed3cfc06977a8bf848b  (corrected RTL)/xcc.v

The base and ECO final DEFs of that build were those of run 041 (SHA-256
94e67c1f... and 4a820855...). The fresh-clone sign-off of run 046 builds
them again from the corrected RTL.

Bench at revision 2
-------------------

``tests/freeze_mutants.sh tests/cases/unchanged_rtl.patch`` built the bench
at revision 2 on the corrected RTL, before ``freeze_read`` was added, and
every one of the 12 runs passed. ``freeze_cut`` logged::

   FREEZE set: cut admitted by HITS 8071 to 8072, MISSES 8071 to 8071, ABORTS 8071 to 8071, BUSIES 8070 to 8071, window 8071 to 8073
   FREEZE set: common cut 8071 to 8071
   FREEZE cleared: cut admitted by HITS 23839 to 23840, MISSES 23840 to 23840, ABORTS 23840 to 23840, BUSIES 23840 to 23841, window 23840 to 23842
   FREEZE cleared: common cut 23840 to 23840

The following table compares the ranges with run 039's.

========= ========= ============= ============= ============= ============= ==========
Write     RTL       HITS          MISSES        ABORTS        BUSIES        Common
========= ========= ============= ============= ============= ============= ==========
set       run 039   8071-8072     8071          8071          8072-8073     none
set       corrected 8071-8072     8071          8071          8070-8071     8071
cleared   run 039   23841-23842   23840         23840         23840-23841   none
cleared   corrected 23839-23840   23840         23840         23840-23841   23840
========= ========= ============= ============= ============= ============= ==========

The run ``freeze_read`` (verification document, section 9.4) was first
added as a thirteenth run of both revisions, and passed at both, ending at
cycle 37,407. The first fresh-clone sign-off (run 046) then failed the
design check of the base and the ECO revision (``fail bench/runs: 13 runs
(at most 12)``), a bar of the locked limits. Since d9155b4 the freeze run
goes on with the same reads after its own steps and a core reset, and
``+test=freeze_read`` selects them alone. The freeze run passes at both
revisions (the sign-off bench of revision 1, 16 of 16 items, and every run
of revision 2 by ``tests/freeze_mutants.sh``) and ends at cycle 76,933 at
revision 2. Its 32 reads held the snapshot of cycle 47825 (HITS 95, MISSES
106, ABORTS 4, BUSIES 31) while 1690 DONE answers, 13 fetches, 31 abort
records and 1701 BUSY answers were logged, and its totals after the clear
at cycle 64972 were 145, 112, 41 and 81.

FREEZE mutants
--------------

``tests/freeze_mutants.sh`` with all 25 patches, on the bench of d9155b4,
caught every mutant and exited 0 (24 minutes on four jobs,
``runs/044-freeze-mutants.txt``); the table is in the verification
document, section 9.6. The unchanged control (``unchanged_rtl.patch``)
survived and the script exited 1. Seven patches of release 1.3 no longer
applied to the corrected RTL and were written again with the same change.
M5, M7, M8 and M9 (a read while frozen that adds the event about to be
counted) are caught by the freeze run alone, each at one of its reads of
``freeze_read``; the freeze run's own steps and the other eleven runs pass
on them. M7 rests on one read.

Netlist faults
--------------

The routed netlist of the metal revision (run 045) and two edited copies
were run with ``make sim-bench-on``. The true netlist passed ``freeze``
(with its reads, ending at cycle 76,943), ``freeze_cut`` and
``freeze_reset``. The copy whose FREEZE flop of MISSES lags one cycle
failed ``freeze_cut``::

   FREEZE set: the four counters and the window share no cycle (HITS 8080 to 8081, MISSES 8082 to 8082, ABORTS 8081 to 8081, BUSIES 8081 to 8082, window 8081 to 8083)

and ``freeze`` at one of its reads (``ABORTS read 4 while FREEZE is set
(window 48231 to 48233), which no cut in cycles 47836 to 47836 gives; it
gives 5 there``), and passed ``freeze_reset``. The copy whose FREEZE flop
of HITS and BUSIES takes no write failed all three; ``freeze`` first at
cycle 4,273 (``register 04 read 0000002c, expected 00000004``). Before the
reads joined the freeze run, ``+test=freeze_read`` alone gave the same
verdicts on the three netlists.

Not checked
-----------

The mutant runs use the sign-off bench's Verilator build, not the
simulator of the flow. ``freeze_read`` was run at seeds 1 to 3 only.
