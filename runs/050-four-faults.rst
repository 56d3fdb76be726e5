.. ==========================================================================
.. 050-four-faults.rst : four faults at the ports, before and after the mends
.. ==========================================================================

Run 050: four faults at the ports, tested before and after the mends
====================================================================

Four faults were seen at the ports of the RTL of release 1.4 (commit
76fde2f for the RTL), each breaking a rule of the interface or the
requirements with legal input. Each was mended at its cause, in a commit of
its own, and each has a test of its own in the bench:

============== ======== ==================================================================
Test           Mend     Cause and mend
============== ======== ==================================================================
logout_entry   158191a  A LOGOUT that found no free miss entry waited in the list without
                        an entry, and one whose xid field matched a held lookup followed
                        that exchange's chain. No entry carried its handle, so the next
                        lookup of its login was served from the cache with the generation
                        that the bump retired. Now a LOGOUT takes no part in exchange
                        chains or exchange and victim keys, every held LOGOUT keys the
                        later lookups of its login into its own list, and a logout entry
                        keys replays too.
abort_stall    a2aec6b  A sweep step on a stale record stayed in the directory's evaluate
                        phase until the abort queue had room. It now gives up its turn
                        unwritten and reads the record again at the sweep's next turn.
reset_ready    f776175  ``req_ready`` was cleared by the registered reset, one edge after
                        the domain entered reset. Its register now also samples
                        ``core_rst_n``.
reset_command  2b4a29f  The ring node left WAIT when it saw the core reset, late, and
                        dropped the answer of a command that the register unit, live again
                        after a short reset, had run. The node now waits for the answer,
                        which the register unit gives every command, with code 0x00 for one
                        that it dropped.
============== ======== ==================================================================

The tests were written from the interface and the issue's cases, each
folded into an existing run, since the locked limits allow twelve runs, and
each selectable alone (``logout_entry`` into pinned, ``abort_stall`` into
flush, both after a core reset; ``reset_ready`` into core_reset;
``reset_command`` into freeze_reset). They are described in the
verification document, sections 4 and 7.

Before and after
----------------

``tests/fault_tests.sh COMMIT`` builds the bench of the working tree in
Verilator with the RTL of COMMIT at 8, 16 and 24 entries and both
revisions, and runs the four tests alone. On the RTL of 76fde2f every test
fails at every size and revision, except ``reset_command`` at revision 1
(``build/fault_tests/76fde2f``)::

   FAIL  logout_entry  revision 1, 16 entries  ERROR [logout_entry] cycle 17222: case a: FRAME
         h=1201 x=291 behind LOGOUT with every miss entry busy: taken at t + 1, answered DONE at t + 9
   FAIL  abort_stall  revision 1, 16 entries  ERROR [abort_stall] cycle 4884: READ h=1501 x=2049 of
         a free exchange not answered within 200 cycles while abt_ready is low and the abort queue full
   FAIL  reset_ready  revision 1, 16 entries  ERROR [reset_ready] cycle 4221: reset of 2 edges:
         req_ready 1111 at E0 + 1 (cycle 2171), the first edge in reset, with req_valid 1111
   PASS  reset_command  revision 1, 16 entries
   FAIL  reset_command  revision 2, 8 entries  ERROR [reset_command] cycle 11154: write of CONTROL
         0 core cycles after its last flit, core reset of 5 edges (in reset 9009 to 9014): no answer
         packet, yet CONTROL reads 4 after the reset

On the RTL of 2b4a29f, with all four mends, the 24 runs pass
(``build/fault_tests/tree``). The results are given in the following table.

============== ================================ ================================
Test           RTL of 76fde2f (6 builds)        RTL of 2b4a29f (6 builds)
============== ================================ ================================
logout_entry   fails in 6 of 6                  passes in 6 of 6
abort_stall    fails in 6 of 6                  passes in 6 of 6
reset_ready    fails in 6 of 6                  passes in 6 of 6
reset_command  fails at revision 2 (3 of 3),    passes in 6 of 6
               passes at revision 1
============== ================================ ================================

At revision 1 no effect of a write outlives a core reset and the
initialization, so ``reset_command`` cannot see a command that ran without
an answer there. It stands as a listed gap of the bench.

The twelve runs of sign-off's bench pass on the mended RTL at 16 entries
at both revisions, in a Verilator build of the whole bench. At 8 entries three runs fail on the mended RTL:
misses at both revisions (``only 642 of 643 fetches within 4000 cycles``)
and freeze and freeze_cut at revision 2 (``no HITS event on one side of
the cut``). The same three fail in the same way on the RTL of 76fde2f,
so they come from assumptions of those runs that hold at 16 entries, and
are listed in the verification document, section 8.

FREEZE mutants and the sign-off draw
------------------------------------

``tests/freeze_mutants.sh`` on the mended RTL with the bench of 1bea351
caught 24 of the 25 FREEZE mutants; M7 (a read of MISSES that adds the
event about to be counted) survived. A note added to the freeze run showed
the two fetches let go beside each read of MISSES falling at the end of the
read's window (``fetches in cycles 8849 to 8859: 00000011000``), while the
reads execute at its start. Commit c4679f0 lets them go a cycle earlier
(``00000110000``). With the bench of c4679f0 the script caught all 25
(M7 by seven reads of the eight of MISSES), and the unchanged control
survived, as it should.

The first fresh-clone sign-off (the attempt of run 052, at c4679f0) drew
its mutants from the mended RTL, and control mutant 96 survived::

   survivor 96 (control): rtl/xcc_dir.sv:288: 'phase == PHASE_EVAL' inverted in
   'phase == PHASE_EVAL && job == JOB_SWEEP', in the logic of u_dir.sweep_done

It reports the sweep's end while the last record waits to be read again,
so the flush engine clears the previous generation and that record is
never aborted. It shows only when the last record must wait, and no run
held the abort queue full there. Commit af4fdd5 adds to ``abort_stall`` a
login at exchange IDs 4091 to 4095 logged out with ``abt_ready`` low for
16,000 cycles. With the mutant applied to a copy of the RTL, the flush run
fails (``register 03 read 00090001, expected 00000003 under mask
00000003``, then the watchdog); the true RTL passes it at both revisions in
about 170,000 of its 200,000 cycles. The other survivor of the draw, number
25 (a victim key bit on clean installs), is the mutant proved unobservable
in the verification document, section 6.2. ``make mutant-proof`` ran again
on the mended RTL and ended with exit 0 and the verdict EQUIVALENT, its
certificate checked.
