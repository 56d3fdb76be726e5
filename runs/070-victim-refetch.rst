.. ==========================================================================
.. 070-victim-refetch.rst : a lookup of the victim after its evict
.. ==========================================================================

Run 070: a lookup of the victim after its evict
===============================================

A fault in the miss buffer that sets an exchange entry's victim flag, in
place of clearing it, at the edge where the entry's evict is accepted
passed every test of CI at 52d22d8. The entry then keeps its victim key
until it retires. A lookup of the victim taken in that time parks at the
tail of the entry's list, and its replay ignores its own entry, misses and
fetches the context, so in that shape every answer stays correct and
only the time of the victim's fetch and answer changes. Where another
entry then holds the miss of the victim's exchange, the lookups of that
exchange are split between the two lists, which delays and reorders them
and can leave them unanswered; this run did not drive that case. The
DR-5 case of the misses run looks the victims up only while their evicts
are held, where the key is meant to hold them, so it could not see the
fault.

The test ``victim_refetch`` (fcca339, closing the misses run, alone by
``+test=victim_refetch``; verification document, sections 2, 4 and 7)
checks the order that the specification fixes. The key is dropped when
the evict is accepted (specification, section 4.5), and an entry has at
most one replay between the replay stage and S4 (section 4.6), so a
lookup of the victim taken after the evict must have its fetch taken
before the installing entry has answered its list. In each of sets 0x0a,
0x30, 0x51 and 0x77 one login opens five exchanges, four cached and
dirty and one in host memory. In each of four rounds the cached four are
framed in a new order, the fifth is looked up with ``dma_evict`` held, 11
more lookups of it follow (9 at 8 entries, so that six parking slots stay
free), the evict is let go, and 2 to 6 cycles after it is taken one
lookup of the victim is sent. Each round's miss is the exchange that the
previous round wrote back.

The fault is ``tests/cases/miss_victim_key_kept.patch``, applied to each
copy of the RTL by ``tests/fault_tests.sh --fault`` (080ac44). The runs
of the test alone and of the misses run gave the following margins, the
cycles by which the victim's fetch came before the last answer of the
installing entry's list.

======= ======== ========================= ========================================
Entries Lookups  RTL of f654bc1            with the victim key kept
======= ======== ========================= ========================================
8       10       pass, 37 to 44 cycles     fails in 16 of 16 rounds, fetch taken at
                                           evict + 61, last answer at evict + 54
16      12       pass, 48 to 55 cycles     fails in 16 of 16 rounds, fetch taken at
                                           evict + 71, last answer at evict + 64
24      12       pass, 48 to 55 cycles     as at 16 entries
======= ======== ========================= ========================================

The figures are the same at revisions 1 and 2. The misses run passes on
the RTL at 16 and 24 entries at both revisions, ending at cycle 87,484 at
16 entries (84,278 before the test) and 87,794 at 24, against its limit of
140,000. With the fault it fails there in the same 16 rounds. At 8
entries it fails on the RTL as before (``only 642 of 643 fetches within
4000 cycles``) and stops at cycle 65,244, before ``reinstall`` and
``victim_refetch``.

``tests/fault_tests.sh`` on the working tree of 080ac44 passed all seven
tests in all six builds (``070-fault-tests-080ac44.txt``). With the fault
applied, ``victim_refetch`` failed in all six builds and the other six
tests passed (``070-fault-tests-080ac44-victim-key-kept.txt``):

.. code-block:: text

   PASS  reinstall  revision 2, 24 entries
   FAIL  victim_refetch  revision 2, 24 entries  ERROR [victim_refetch] cycle 2356: victim_refetch:
         set 0x0a round 0: the fetch of the victim x=2442 was taken at evict + 71, after the last
         of the 12 lookups of ...

CI passed in a clean clone of de4f4cb with an empty home folder
(bench-signoff, bench-signoff-rev2, place, check-floorplan, equiv, early
and test-flow-checks, 792 s of steps). Mutants and coverage of both
revisions were unchanged: 28 of 30 and 20 of 20, lines 99.86% and branches
99.83%, with survivors 25 and 27 as before.

Not covered: a victim looked up after its installing entry retired, where a
kept key changes nothing at the ports; an entry that goes back to its head
after its evict, which then fetches nothing again (verification document,
section 8). The victims of the test were only the first or second context
framed before the miss (9 and 7 rounds alone, 8 and 8 within the misses
run). The check is an order, not a cycle count, and a miss path about 40
cycles slower would fail it without a fault. The reference model was not
changed.
