.. ==========================================================================
.. 069-handoff-views.rst : hand-off views of release 1.7, read back
.. ==========================================================================

Run 069: hand-off views of the three revisions, read back
=========================================================

``make handoff``, ``make check-handoff`` and ``make test-handoff-checks``
ran in the clone of run 067 (f654bc1), after the release runs of run 068.
The views of each revision (GDS, LEF, netlist, Liberty and SPEF at SS, TT
and FF, pin table, constraints) were built from the final databases of run
067 (final DEFs 256b4761, a9a8d92d and 2b067d66 for base, ECO and metal).

The read-back gave, for each revision: LEF pins 1238 of 1238 with the
DEF's layers and rectangles and the macro size equal to the die; Liberty
arcs within 0.5 ps of flat timing at SS, TT and FF (tolerance 5 ps); the
pin tables of base and ECO differ in the 331 ``dma_`` ports only, and
those of ECO and metal are identical. The four planted faults (a moved LEF
pin, a Liberty of the wrong corner, a moved tx pin, a moved metal-revision
pin) were each caught. The lines are in ``069-handoff-readback.txt``.
