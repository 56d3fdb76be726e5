.. ==========================================================================
.. 055-logout-loop.rst : lookups passed between two miss entries
.. ==========================================================================

Run 055: lookups passed between a logout entry and an exchange entry
====================================================================

On the RTL of release 1.5 (10856f6), a logout entry keyed every replay of
its login that was not a head that allocated. After the bump, a lookup of
the logged-out login that had left the logout entry for the exchange entry
of its xid was keyed back into the logout entry, and from there back into
the exchange entry by its xid. The lookups behind it in arrival order
followed it, neither list emptied and neither entry retired, so the
lookups were never answered.

The mend (4e5a122) limits the logout entry's handle key for replays to the
generation that the bump retires. A replay reads the CAM again at each
pass, so before the bump every replay of the login is keyed, and after it
only a replay that read the CAM before the bump, once. The specification,
sections 4.1, 4.2 and 6.2, gives the keys that a replay meets and the bound
on its moves.

The test ``logout_loop`` (folded into pinned, alone by ``+test=logout_loop``)
drives the case of the report on port 0 with xid 0x200 from a core reset:
four fill seeds (11 to 14), fills 2 to 60 cycles late, and the LOGOUT of
0x100 last or at offsets of 0, 40, 100, 175 and 320 cycles from the take of
the second OPEN. Every request must be answered within 16,000 cycles of the
last take (one sweep of about 14,100 cycles and margin), the LOGOUT with
LOGGED_OUT, and a READ, FRAME, FIRST or CLOSE of 0x100 taken after the
LOGOUT with ABORTED or UNKNOWN.

``tests/fault_tests.sh`` ran the five tests at 8, 16 and 24 entries and both
revisions, with the bench of 5bc5ba9:

=========== ============================================ =====================
RTL         logout_loop                                  other four tests
=========== ============================================ =====================
10856f6     fails in all six builds; at 8 entries 11 of  pass in all six
            24 variants hang (6 to 12 requests           builds
            unanswered, STATUS shows 2 entries in use),
            at 16 and 24 entries seed 11 at offset 100
            (20 unanswered)
4e5a122     passes in all six builds; every variant      pass in all six
            answered within about 480 cycles of its      builds
            first request
=========== ============================================ =====================

The lines of both runs are in ``055-fault-tests-10856f6.txt`` and
``055-fault-tests-4e5a122.txt``. The pinned run with the test folded in
passes at 16 entries and revision 1 in 160,328 cycles.

For this case the bench matches a LOGGED_OUT answer to the LOGOUT rather
than to the oldest request of its xid (interface, section 3.5), and the
reference model accepts ABORTED for a miss taken before the LOGOUT was
answered where another login holds the exchange, and for opcodes 6 to 15
(interface, section 3.6).

Not covered: a LOGOUT taken before the OPENs of 0x100, since the model
cannot tell an OPEN that the sweep will abort from one that allocated after
the bump; the report's exact edges (at 8 entries the LOGOUT is taken 199 to
225 cycles after the first request, against 185); that the hang at 16 and
24 entries on 10856f6 is the same two-entry loop is inferred from the ports
and STATUS only. The 16,000-cycle bound rests on the sweep time measured at
16 entries (run 049). The other runs of the bench were run again only in
the sign-off of run 058.
