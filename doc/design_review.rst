.. ==========================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ==========================================================================

==========================================
Ameiva-XCC context cache: design review
==========================================

1. Scope
========

The plan was reviewed against the requirements before design work. Each
finding below was shown with a failing case. A second review of the plan
added the cases R2-1 to R2-5. The table gives each finding's severity, the
fix taken and the test or run that covers it. Test names are testbench runs
(``+test=NAME``) or flow runs recorded in the run table.

2. Findings
===========

The findings of the first review are listed in the following table.

===== ======== ================================================ ================================================ ==========================
ID    Severity Failing case                                     Fix                                              Covered by
===== ======== ================================================ ================================================ ==========================
DR-1  serious  Exchanges 0 to 127 opened in order all sit in    Data banks are two-port regfiles. Updates enter  workload
               way 0; single-port banks serve a read or a       a write queue and are written on the write
               write-back per cycle, so four saturated ports    port; S4 and S5 forward from S5, S6 and the
               get 500 lookups per 1,000 cycles.                queue.
DR-2  serious  A long fetch on one streaming exchange fills     Miss entries count distinct exchanges and        misses
               every miss entry with parked frames of that      logins. Parked lookups have their own slots,
               exchange, and replays need entries too.          replays reuse them, and with four or fewer
                                                                slots free S1 holds back the ports whose last
                                                                lookup parked (the plan named the heads whose
                                                                key is pending; the port is the cheaper test).
DR-3  serious  All 64 logins pinned; misses of other logins     A login miss that finds no evictable login is    pinned
               hold every entry and block closing frames.       answered BUSY at once and holds no entry.
DR-4  serious  A fill for a flushed login installs a freed      A bump marks the login's entries flushed. Their  flush
               exchange after the sweep has passed its set.     fills are dropped with the credit returned, and
                                                                parked lookups are answered ABORTED.
DR-5  serious  The victim chosen at miss time stays hittable,   The victim is chosen at install from ways with   misses
               and two misses to one set choose the same way.   no lookup in flight and is keyed in the miss
                                                                buffer until its evict is accepted.
DR-6  serious  A login with no open exchange is evicted while   Each login has an in-use count from the S2 hit   pinned
               an OPEN of it is in flight.                      or parking to the response; a login is
                                                                evictable only with both counts zero.
DR-7  serious  An install writes tag (s, w) while a lookup of   No tag or data write to set s while a lookup of  misses
               the old owner reads set s in S2.                 set s is in S2 or S3, nor to way (s, w) while a
                                                                lookup of it is in S4 to S6 or queued.
DR-8  serious  After a core reset, old tags hit a reused        The sweep walker clears every tag and record     core_reset
               generation; at power-up tags are unknown.        after a core reset; req_ready and fill credits
                                                                wait for it.
DR-9  moderate A reset of one clock domain alone misreads the   Each reset is synchronized into the other        core_reset, ring
               ring handshake toggles.                          domain and both halves restart together.
DR-10 moderate The outline was sized without scan-flop area.    The core is sized from the synthesized area      floorplan check
                                                                with scan flops.
DR-11 moderate The kit's regfile model has the wrong ports and  The project writes its own models of the         misses
               ORs writes, so a valid bit never clears.         regfile and the 64x256 SRAM.
===== ======== ================================================ ================================================ ==========================

The second review of the plan found the cases in the following table. Each
held for the plan as written, and each is fixed in the specification.

===== ======== ================================================ ================================================ ==========================
ID    Severity Failing case                                     Fix                                              Covered by
===== ======== ================================================ ================================================ ==========================
R2-1  serious  Sixteen misses into sets full of dirty contexts  Each fetch entry carries a second key for its    misses (case a)
               hold every entry as fetches; installing a fill   own victim, held until the evict is accepted,
               needs a free entry for the victim, so nothing    so an install never needs another entry.
               retires and the block hangs.
R2-2  serious  A lookup that read the old generation in S2      The directory read compares the record's and     flush (case b)
               misses after a bump, takes an unmarked entry     the lookup's generation with the login's
               and fetches an exchange that the sweep then      current one and answers ABORTED or UNKNOWN
               frees, so it lives on in the first level.        without a fetch; entries are marked again after
                                                                the drain.
R2-3  serious  A core reset leaves the DMA engine with old      The interface states that the engine is reset    core_reset (case c)
               requests, fills and credits, which pair with     with the block, drops its requests and fills
               new misses after the reset.                      and restores four credits.
R2-4  serious  A login fill returns after the last evictable    Such a fill is dropped, its credits returned,    pinned (case d)
               login was pinned, keeps its entry and blocks     its waiting lookups answered BUSY and its entry
               the fills that would free a login.               freed.
R2-5  serious  After a logout the sweep finds a stale record    Each CAM entry keeps its previous generation     flush, pinned (case e)
               but no login for its generation, so the abort    until its sweep ends, and a generation number
               record lacks a handle and the open count never   holds the CAM index in its upper six bits.
               falls.
===== ======== ================================================ ================================================ ==========================

3. Protocol model findings
==========================

The Murphi message model found four ordering faults in the plan, listed in
the following table with the design rule that now stands. "Ameiva-XCC
context cache: protocol models", section 5, gives each sequence.

===== ======== ================================================ ================================================ ==========================
ID    Severity Failing case                                     Fix                                              Covered by
===== ======== ================================================ ================================================ ==========================
M-1   serious  Two lookups of a login that is being fetched;    A login that has a miss entry keys its lookups,  misses
               the fill installs the login before the second    whatever the CAM says, until the entry's queue
               reaches the miss logic, so it passes the first.  has replayed.
M-2   serious  OPEN of a free exchange just before a LOGOUT of  The directory read compares the lookup's own     misses, pinned, flush
               its login allocates it with the old generation   generation too, and answers ABORTED with no
               before the drain ends.                           allocation.
M-3   serious  OPEN misses with no free entry; a later lookup   A miss with no free entry waits and replays in   misses
               of the exchange is answered UNKNOWN before it.   order; later lookups of the exchange wait too.
M-4   serious  As M-3 with the login not resident: the OPEN     Parked lookups keep arrival order, and a lookup  misses
               replays, finds no entry, and the lookup behind   parks behind any older parked or replaying
               it passes.                                       lookup of the same exchange.
===== ======== ================================================ ================================================ ==========================
