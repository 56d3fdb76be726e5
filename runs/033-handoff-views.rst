.. ==========================================================================
.. 033-handoff-views.rst : hand-off views of the three revisions, release 1.2
.. ==========================================================================

Run 033: hand-off views of the three revisions
==============================================

``make handoff`` ran in the clone of run 031 and wrote the hand-off folders
of ``xcc``, ``xcc_eco`` and ``xcc_metal`` under build/handoff: the sign-off
command's SPEF of each corner, the Liberty of each corner written in a
session of its own, the LEF, GDS, netlist, pin file and constraints, with a
checksum list. Its first call stopped at the metal revision's folder,
because that rule named the metal revision's folder variable before the
make include defined it; df764e2 moved the variables ahead, and the second
call built the metal revision's folder (the other two were already built
and were not remade). ``make check-handoff test-handoff-checks`` then read
all three back and exited 0. The read-back lines stand in
``runs/033-handoff-readback.txt``.

=============================== ========================================================
Read-back                       Result
=============================== ========================================================
LEF against the routed DEF      1,238 of 1,238 signal pins, macro size equal to the die,
                                in each of the three
Liberty against flat timing     three port paths at SS, TT and FF in each revision, all
                                within 0.2 ps (tolerance 5 ps)
pin files, base against ECO     331 of 331 ``dma_`` ports differ, 907 of 907 others
                                unchanged
pin files, ECO against metal    1,238 of 1,238 ports unchanged
planted faults                  4 of 4 caught: a LEF pin moved, the fast Liberty as the
                                slow one, a receive pin moved in the ECO's pin file, a
                                ``dma_`` pin moved in the metal revision's pin file
=============================== ========================================================

The three SPEF files of each folder are equal, because the kit has one set
of extraction rules.
