.. ==========================================================================
.. 064-reinstall.rst : exchange entries that install a second time
.. ==========================================================================

Run 064: exchange entries that install a second time
====================================================

On the RTL of release 1.6 (24e2e21) an exchange entry pinned the way of its
install until it retired. When a replay of its head missed its own exchange
and took the entry back to its head, for example an OPEN behind a CLOSE of
the same exchange, the entry read the directory, allocated or fetched
again and needed a second install while it still pinned the first way.
Four entries of one set, each pinning one of the four ways, then retried
their installs without end, and their lookups were never answered.

The mend (c947069) clears the pin at the edge where the replay takes the
entry back to its head, in both revisions, so an entry that waits for its
directory record, a fill or an install pins no way (specification,
sections 4.2, 4.4 and 4.6). The pin model checks the rule (run 063).

The test ``reinstall`` (closing the misses run, alone by
``+test=reinstall``; verification document, sections 3 and 4) has login
0x95 open and frame exchanges 0x3ee, 0x56e, 0x6ee and 0x86e of set 0x6e
(and 0xa6e with five) and four more of the set push them out to host
memory. Each port then takes a READ, a CLOSE and an OPEN of one of them on
three successive edges, with the fills held until the fourth fetch is out
(seeds 21, 22; 41 with five exchanges) or 2 to 60 cycles after their fetch
(seeds 31 to 36; 42 and 43 with five). Every request must be answered
within 2,000 cycles of the last take, READ FILLED, CLOSE CLOSED and OPEN
OPENED, and the set then reads back with the model's contexts.

``tests/fault_tests.sh`` ran the six port-fault tests at 8, 16 and 24
entries and both revisions with the bench of 95dd4d0, on the RTL of
24e2e21 and of c947069:

=========== ============================================ =====================
RTL         reinstall                                    other five tests
=========== ============================================ =====================
24e2e21     fails in all six builds: seeds 21, 22, 31,   pass in all six
            33, 36, 41 and 42 stop at every size and     builds
            revision, 43 at 16 and 24 entries (4 of 12,
            or 4 or 7 of 15, requests unanswered: the
            OPENs, and with seed 41 also the fifth
            exchange's READ and CLOSE)
c947069     passes in all six builds; at 16 entries      pass in all six
            every variant is answered within 95 to 144   builds
            cycles of its first request
=========== ============================================ =====================

The lines of both runs are in ``064-fault-tests-24e2e21.txt`` and
``064-fault-tests-c947069.txt``. The misses run with the test folded in
passes at 16 entries at both revisions in 84,278 cycles (57,156 without
it), and on the RTL of 24e2e21 it fails by the test's bound at cycle
101,711, inside its cycle limit of 140,000.

Not covered: other sets and logins, and the edges of the report, since the
setup before the burst is the bench's own; seeds 32, 34 and 35 of the late
fills pass on the old RTL too. At 8 entries the fifth READ of the held
five-exchange variant waits at its port while 12 lookups are parked
(specification, section 2.2), so its fetch follows the release of the other
four fills. A probe outside the bench (8 READs of 8 exchanges of one set,
fills held and let go together, 16 entries) was answered in full on both
RTLs, so the install retries of four waiting entries did not starve the
replays of the four pinned ones there; no test of the bench holds that case.
