.. ==========================================================================
.. spec_model.rst : protocol models of the miss and flush logic
.. ==========================================================================

==========================================
Ameiva-XCC context cache: protocol models
==========================================

1. Models
=========

The miss, fill, write-back, replay and flush protocol of ``xcc`` is checked
with three Murphi models, run by rumur. Each model is compiled to C and built
with ``gcc -O2 -mcx16``. All use rumur's stuck-state deadlock check and a
liveness property (from every reachable state, a state with no lookup, miss
entry or sweep outstanding can be reached), so a circular wait fails the run
even where new requests could still arrive.

1.1 Message model
-----------------

``model/xcc_msg.m`` follows lookups from the login CAM at S2 to their
response. A lookup takes its login's generation at S2 and reaches the miss
logic later, in pipeline order, so a generation bump can fall in between. The
model holds the login CAM with open and in-use counts, the exchange cache, the
directory (FREE, RESIDENT, HOST), miss entries with parking and replay, the
DMA engine (fetch requests by tag, fills under credit, write-back requests
paired in order with evicts, host memory), the flush logic (bump, marking,
drain, sweep of tags and records) and the core reset of both sides. Opcodes
are FRAME, OPEN, CLOSE and LOGOUT. Every message that arrives in a state that
does not expect it is an error, for example a fill beat for an entry that waits
for none, or an evict without its write-back request.

1.2 Pipeline model
------------------

``model/xcc_pipe.m`` is cycle accurate. One rule is one ``core_clk`` edge, and
every register of S2 to S6, the write queue, the tag and data regfiles, the
parking slots and the miss state of each exchange are held. A read of a
regfile word at the edge where it is written gives an undefined word, which
fails the run if it is used. S1 takes replays first and applies the parking
reservation. S3 compares tags and parks misses and lookups of a pending
exchange. S4 reads the hit way's bank and forwards. S5 selects the forwarded
word. S6 updates with the bypass from the previous result. Installs honour the
set guard and the way guard and read the victim in the install cycle. Fills
and evict acceptance are events of the miss buffer at any edge.

1.3 Keys part of the pipeline model
-----------------------------------

The pipeline model has a second start state for the lists and keys of the
miss entries. The two parts share no state, so their state counts add. The
keys part is cycle accurate from S1 to S4 for one login and one exchange ID.
It holds the parking slots with the exchange chain (newest held lookup,
previous lookup), the held LOGOUT, an exchange entry keyed by its exchange ID
and a logout entry keyed by the handle, each with its list in arrival order,
and the replay stage, which takes the lowest entry with a replay ready and
allows one replay per entry in flight. A replay reads the login's generation
at S2 and is decided at S4 two edges later in the order of the S4 decision
(Ameiva-XCC context cache: specification, section 4.2). The directory read of
an exchange entry answers the head or fetches, the fill installs the tag with
the entry's generation, and an entry retires when its list is empty and no
replay of it is in flight. A LOGOUT takes a logout entry and requests the
bump. The bump advances the generation, marks the exchange entries and parked
lookups of the old generation and turns the logout entry's head into
LOGGED_OUT. The second marking follows at any later edge once no operation in
S2 to S4 carries the old generation.

1.4 Pin model
-------------

``model/xcc_pin.m`` checks the way pins of the exchange entries for the
exchanges of one set (Ameiva-XCC context cache: specification, section 4.4,
and rule 4.17). It holds the ways with their tags (valid bit, exchange ID,
dirty bit), the directory record of each exchange (FREE, RESIDENT, HOST) and
one exchange entry per exchange. Each entry has a state (directory read,
fetch, install, evict, replay), its list of lookups in arrival order, the
answer fixed for its head and its pin. The lookups held in all lists share the
parking slots. Opcodes are READ, CLOSE and OPEN. Exchange IDs and ways are
scalarsets, so states that differ only in their numbering are counted once.

A new lookup of any opcode and exchange arrives at any step while a slot is
free. It parks at the tail of the list of the entry that holds its
exchange's key, which is the exchange's own entry or the entry that waits
for the evict of that exchange as its victim. Otherwise it is served if its
exchange hits, and on a miss it takes a new entry as the head of its list.
The head's directory read is made at any later step and gives the outcome
below (Ameiva-XCC context cache: specification, section 4.3, without
generations).

=============== ================================ ==========================
Record          OPEN                             READ, CLOSE
=============== ================================ ==========================
FREE            allocate (RESIDENT), install     UNKNOWN
                zeros, OPENED
HOST            EXISTS                           fetch
RESIDENT        error: the head missed           error: the head missed
=============== ================================ ==========================

A fill arrives at any step after the fetch. The install chooses its victim
among the ways that no live entry pins. An invalid way is taken first,
otherwise any way, which covers every state of the pseudo-LRU bits. While
every way is pinned the install is not taken, which stands for its retry.
The install writes the tag, pins its way and sets the victim's record to
HOST. A dirty victim (a zero install) goes to an evict, which the DMA engine
accepts at any later step, and a clean one is dropped. The entry's list then
replays, head first, one lookup per step. A head with a fixed answer is
given it, and a lookup of another exchange moves to the list that holds that
exchange's key or takes a new entry. A hit is served (READ answers FILLED,
CLOSE frees the record and clears the tag, OPEN answers EXISTS). A miss of
the entry's own exchange takes the entry back to its head, which reads the
directory again, and clears the entry's pin at that step. An entry retires
when its list is empty and it waits for no evict.

2. Size and results
===================

The models run at the smallest size at which requests collide. The message
model runs with one way, so two exchanges compete for it. The size of each is
given below. The keys part of the pipeline model is sized separately in the
second table.

=============================== ========= ==========
Parameter                       Message   Pipeline
=============================== ========= ==========
logins (resident slots)         2 (1)     --
exchange IDs, all in one set    2         3
ways                            1         2
miss entries                    2         per exchange
parking slots                   2         2
parking reserve                 1         1
lookups between S2 and response 2         any
fill credits                    2         --
generation numbers              4         --
write queue depth               --        2
context values (update count)   modulo 2  modulo 2
=============================== ========= ==========

The keys part runs at the size below.

=============================== ==========
Parameter                       Keys part
=============================== ==========
logins                          1
exchange IDs                    1
miss entries                    2
parking slots (lookups)         4
LOGOUTs in a run                1
generation numbers              2
=============================== ==========

Two entries always suffice with one login and one exchange ID, because a
lookup that finds the exchange entry is keyed by it and only one LOGOUT is
sent. A new lookup is a FRAME or the LOGOUT, and a slot is used again once its
lookup is answered. With five slots the keys part explored 7,370,000 states
in 29 s without an error (run 056), but its liveness proof was stopped
unfinished after about three minutes, which is not a pass.

The pin model runs at the three sizes below. Only the first two are part of
``make model``.

=============================== ============= ============= =============
Parameter                       xcc_pin       xcc_pin_w2    xcc_pin_w4
=============================== ============= ============= =============
ways                            1             2             4
exchange IDs, all in one set    2             3             5
parking slots (lookups held)    3             4             6
miss entries                    per exchange  per exchange  per exchange
records at the start            FREE          FREE          FREE
=============================== ============= ============= =============

An install can wait for a pin only when every way is pinned. With the pins of
rule 4.17 these are entries that replay or wait for an evict, and with a
pin held until the entry retires (fault 1 below) they can also be entries
that wait themselves. An entry installs a second time only after a replay misses its
own exchange and takes it back to its head. While the entry pins its way only
a CLOSE in its own list takes the exchange out of the cache, and from a FREE
record only an OPEN installs. The entry therefore holds OPEN, CLOSE and OPEN
in its list at once, three slots. With one way a single such entry waits for
its own pin, so one way, one exchange ID and three slots is the smallest size
at which the wait occurs. The second exchange ID of ``xcc_pin`` lets an
install of another exchange wait behind a pin in the clean model, and it
gives one more exchange than ways. With W ways the wait needs W entries, each
pinning a way. An entry that waits holds one slot, and the last one needs
three, so the wait needs W exchange IDs and W + 2 slots. ``xcc_pin_w2`` has
two ways, one more exchange than ways, and the four slots of its wait.
``xcc_pin_w4`` has the design's four ways, five exchanges of one set and
the six slots of its wait.

With the parking reservation, every lookup from S2 to its response holds a
parking slot or a reservation, so no more lookups than slots can be active. A
model with three lookups and two slots gave the same 1,439,190 states.

The results of ``make model`` on four threads in run 056 are listed below.
The pipeline model's figures include the keys part. Its state space is
explored in 4 s, and the rest of the time is the liveness proof. Before the
keys part was added the pipeline model had 168,685 states (7 s in run 056).

========== ============ ============= ======== ========== =========
Model      States       Rules fired   Time     Memory     Result
========== ============ ============= ======== ========== =========
xcc_msg    1,439,190    6,189,047     48 s     121 MB     no error
xcc_pipe   858,180      3,223,253     66 s     107 MB     no error
========== ============ ============= ======== ========== =========

The message model with three exchange IDs and two ways did not finish. It
explored 7,250,000 states in 280 s without an error, which is not a pass.

The results of the pin model on four threads in run 063 are listed below.
The state space of ``xcc_pin_w2`` is explored in 4 s, and the rest of the
time is the liveness proof.

============ ============ ============= ======== ========== ============
Model        States       Rules fired   Time     Memory     Result
============ ============ ============= ======== ========== ============
xcc_pin      7,117        19,307        < 1 s    2 MB       no error
xcc_pin_w2   493,149      1,736,351     13 s     41 MB      no error
xcc_pin_w4   7,670,000    --            300 s    759 MB     not finished
============ ============ ============= ======== ========== ============

``xcc_pin_w4`` was stopped at the 300 s limit with its state space still
being explored (about 400,000 states queued) and without an error, which is
not a pass. With three ways, four exchange IDs and five slots the model
explored 16,420,000 states in 297 s without finishing, which is not a pass
either.

3. Properties
=============

The properties below are checked in every reachable state or at the step
named.

==================================== ============== ====================================
Property                             Model          Checked
==================================== ============== ====================================
one live copy of an exchange         message, pin   invariant over tags
live tag has its RESIDENT record     message, pin   invariant
RESIDENT record has its tag          message, pin   invariant (pin: or its zero install
                                                    waits)
context holds the latest update      message,       invariant (message), every S6 and
                                     pipeline       victim read (pipeline)
host copy holds the latest update    message        invariant, and at every fill
exchange order                       message,       every response (message), every
                                     pipeline       update at S6 (pipeline)
open count matches the records       message        invariant, with previous generations
no open exchange answered UNKNOWN    message        at every UNKNOWN or ABORTED
or ABORTED
fresh generation                     message        at every bump and login install
fill credits conserved               message        invariant
parking never overflows              all            at every park
no undefined regfile word used       pipeline       at S3 tag compare and S6 update
keyed into another list at most      pipeline       at every key match of a replay
once after the login's bump                         (``HOP_MAX`` = 1)
unexpected message                   message        fill beat, evict, fetch tag
no waiting entry holds a pin         pin            invariant (directory read, fetch
                                                    and install)
no install blocked by a waiting pin  pin            invariant (its own pin or another
                                                    waiting entry's)
one pin per way                      pin            invariant
pinned way holds its own exchange    pin            invariant (or the way is invalid)
allocation hits at the head's replay pin            at the replay of a head that
                                                    allocated
head returns only after a CLOSE      pin            at every return to the head of an
                                                    entry that installed: the record
                                                    is FREE
no deadlock                          all            stuck states and liveness
==================================== ============== ====================================

The keys part also holds two cover properties, and a run in which either is
not hit fails. One is a replay that read the CAM before the bump and reaches
S4 after it (3,279 hits in run 056), the other a replay keyed from the logout
entry into the exchange entry after the bump (27,564 hits). The bound of one
key match per lookup after the bump is tight. With the release 1.5 rule the
second such match fails it.

The pin model holds two cover properties as well. One is an entry that
installs again after its head went back to the directory (268 hits in
``xcc_pin`` and 32,445 in ``xcc_pin_w2``, run 063), the other a state in
which every way is pinned while an install waits (352 and 9,664 hits).

4. Rules of the design
======================

The rules below are part of the specification. Rules 4.1 to 4.5 complete the
architecture plan's miss and flush description (section 3). Rules 4.6 to 4.17
settle points where the plan is silent or, as found by the models, not enough.

4.1 Every fetch entry carries a second key for its own victim, held until the
victim's evict is accepted. Installing a fill never needs another free entry.

4.2 At each directory read the record's generation is compared with the
login's current generation. On a mismatch the lookup is answered ABORTED (the
record holds the login's previous generation) or UNKNOWN (any other), without
a fetch or an allocation. The login's entries are marked flushed at the bump
and marked again when the drain ends (every entry of the login whose
generation is not the current one).

4.3 A core reset also resets the DMA engine's side: outstanding fetches and
write-backs are dropped and the four fill credits are restored.

4.4 A login fill that finds no evictable login is dropped. Its credits are
returned, its parked lookups are answered BUSY and its entry is freed.

4.5 Each login keeps its previous generation until its sweep ends. The sweep
frees a stale record and decrements the open count of the login whose
previous generation the record holds.

4.6 The lookup's own generation is compared with its login's current
generation at the directory read as well. A lookup that took its generation
before a bump is answered ABORTED there, without a fetch or an allocation.
This is the fix of counterexample 5.2.

4.7 A lookup of a login that has a miss entry parks behind that entry until
its queue has replayed, whatever its S2 CAM result. A lookup whose CAM missed
at S2 and whose login was installed since then takes the login's current
generation at the miss logic. This is the fix of counterexample 5.1.

4.8 A miss that finds no free miss entry parks without an entry and replays,
in arrival order, when an entry frees. While such a lookup waits, every later
miss waits behind it, and so does every lookup of an exchange that has a
waiting lookup. This is the fix of counterexample 5.3.

4.9 Parking slots record arrival order. A lookup parks behind any older lookup
of the same login and exchange that holds a parking slot, parked or replaying,
on that lookup's entry. Replays of one exchange therefore keep arrival order
across a second parking. This is the fix of counterexample 5.4.

4.10 An OPEN of a FREE exchange takes a miss entry and installs a zeroed
context through the fill path, with no fetch. It is answered OPENED at the
install, and lookups parked behind it replay after it.

4.11 The install chooses its victim among the ways that no live entry pins
(rule 4.17): an invalid way first, else the pseudo-LRU way, else the first way
not pinned. This pin rule of the design (Ameiva-XCC context cache:
specification, section 4.4) is checked by the pin model. The message model,
which has one way, uses a rule of its own. Its victim is an invalid way if
there is one, otherwise a way whose exchange has no lookup in flight and no
miss entry, either its own fetch queue still replaying or its write-back. A
victim of a stale generation is dropped without a write-back. A clean victim
is dropped and its record becomes HOST.

4.12 A fill's credits return when it is installed or dropped. A login fill
needs two credits and takes them back to back.

4.13 One sweep runs at a time. The arbiter holds no LOGOUT back. A LOGOUT of a
resident login takes its logout entry when one is free, its bump waits for the
next sweep by its pending bit, and the lookups of other logins on its port go
on. A login is not evictable while it has a previous generation. A LOGOUT of a
login that is not resident is answered LOGGED_OUT and bumps nothing, because
such a login has no open exchange.

4.14 A generation number is free when it is no resident login's current or
previous generation and no miss entry's. The pool needs at most
2 x 64 + ``OUTSTANDING_MISSES`` numbers (152 at 24 entries), well within 12
bits.

4.15 In the pipeline, an install waits while a lookup of its set is in S2 or
S3, and S1 holds new lookups to that set while an install waits, so a stream
of hits cannot starve it. An exchange stays keyed until its last replay has
passed S3, and a new lookup that finds it keyed parks even when its tag hits.
The victim read uses the bank's read port in the install cycle. Within one set
the way guard keeps S4 off that bank, but with other sets the install must
also wait for a cycle in which S4 reads another bank. The model has one set
and does not cover that wait.

4.16 A logout entry keys a replay whose login hits only when the replay
carries the entry's generation, the one that its bump retires. Release 1.5
keyed every replay of the login that was not a head that allocated. In the
keys part, a replay that read the CAM before the bump is decided at S4 within
three edges of the bump. The LOGOUT stays held until its own replay, loaded
after the bump, is decided at S4 five or more edges after it. Such a replay
therefore parks behind the held LOGOUT, and once the LOGOUT is answered no
replay carries the old generation. The logout entry's key then never moves a
replay, and each lookup is keyed into another list at most once after the
bump (by the exchange entry's key).

4.17 An exchange entry pins the way of its install from the install until the
entry retires, or until a replay takes the entry back to its head, at the edge
of that replay. An entry that waits for its directory record, a fill or an
install therefore pins no way. The pins are held only by entries that replay
their lists or wait for their evict, and these retire without another
install, so no install waits for a way that its own entry or another waiting
entry pins. A second install of an entry may choose any way that no other live
entry pins, including the way of its first install. While the pin is held,
a head also goes back to the directory after a CLOSE in its own list frees
the exchange, or when a lookup of another login misses the tag of the
exchange, since the tag holds the generation of the login that owns it. In
the pin model, which has one login and no generations, only the first
happens, so there a head goes back only to find a FREE record.

5. Counterexamples
==================

Each counterexample below was found in a model of the plan as first read, and
each is a case that the testbench must run. Handles, exchange IDs and the
order of requests are the model's. The checks name what the model asserted.

5.1 Login installed while a lookup is in flight
-----------------------------------------------

Login L0 is not resident. FRAME(L0, X1) is taken and misses the CAM, so a
login fetch is sent. A second FRAME(L0, X1) is taken on another port in the
next cycle and also misses the CAM at S2. Both login beats return before the
second lookup reaches the miss logic. Found: the second lookup saw L0
resident, went on and was answered UNKNOWN before the first. The testbench
returns the login fill within four cycles of the second request and checks
that the two responses leave in request order.

5.2 OPEN arbitrated just before LOGOUT
--------------------------------------

Login L1 is resident and X0 is FREE. OPEN(L1, X0) is followed by LOGOUT(L1)
in the next cycle. The OPEN reaches the directory after the bump, allocates an
entry with the old generation and installs a zeroed context at once, before
the drain ends and the entries are marked again. Found: a tag and a record of
a dead generation, OPENED for it, and an open count that the sweep can miss.
The testbench sends OPEN and LOGOUT of one login on consecutive cycles and
checks that the OPEN is answered ABORTED, that no abort record or later hit
refers to X0, and that the login can be evicted afterwards.

5.3 Lookup passes a miss that waits for an entry
------------------------------------------------

Every miss entry is busy (fetches that the DMA engine holds back). OPEN(L1,
X0) misses and finds no free entry. FRAME(L1, X0) follows. Found: the FRAME
was answered UNKNOWN before the OPEN was answered OPENED. The testbench holds
``OUTSTANDING_MISSES`` fetches, sends OPEN then FRAME of one exchange,
releases the fetches and checks OPENED then DONE or FILLED, in order.

5.4 Replay passes a miss that waits for an entry
------------------------------------------------

Login L1 is not resident. OPEN(L1, X0) and FRAME(L1, X0) both park behind the
login fetch. After the login install the OPEN replays first, finds every
entry busy and waits. Found: the FRAME then replayed from the login queue and
was answered UNKNOWN before the OPEN. The testbench runs case 5.3 with L1 not
resident at the start and checks the same order.

The pipeline model found no fault in the plan's pipeline rules.

6. Fault runs
=============

Each model carries a constant ``FAULT``, zero in ``make model``.
``make model-faults`` builds one copy per fault and passes only when each copy
fails. The results are listed below.

===== ======== ================================================= ===================================== ========
Fault Model    Fault                                             Caught by                             States
===== ======== ================================================= ===================================== ========
1     message  victim exchange not keyed in the miss buffer      fill returns a stale context          20,205
2     message  DMA engine's side kept over a core reset          fill credits conserved                90
3     message  lookup generation not compared at directory read  OPEN installs with a dead generation  1,676
4     message  sweep does not decrement the open count           open count matches the records        4,977
1     pipeline set guard off in S2 and S3                        tag read of a word written at the     182
                                                                 same edge
2     pipeline no forwarding at S4                               update reads an undefined word        1,287
3     pipeline way guard off in S4 to S6 and the queue           victim read misses an update          766
4     pipeline parked lookups never replay                       liveness violated                     689,631
5     pipeline release 1.5 keying: logout entry keys every       lookup keyed from list to list after  203,137
               replay of its login                               its login's bump
1     pin      pin held until the entry retires                  no waiting entry holds a pin          991
1     pin (w2) pin held until the entry retires                  no waiting entry holds a pin          2,913
2     pin      pin held only until the head is answered          head goes back before its list        1,481
                                                                 closed the exchange
2     pin (w2) pin held only until the head is answered          head goes back before its list        6,339
                                                                 closed the exchange
===== ======== ================================================= ===================================== ========

The figures above are from run 056, on four threads, and those of the pin
model from run 063. Each fault of the pin model runs at the sizes of
``xcc_pin`` and ``xcc_pin_w2``. A faulted run stops at
the first error that a thread finds, so its state count and, where several
checks fail, its catch depend on the thread count. Fault 2 of the message
model was caught by the fill beat check on two threads and by the credit
invariant on four. Fault 4 of the pipeline model is caught by the liveness
proof, which runs after both parts have been explored.

The counterexample of fault 5, from a run on one thread, is the release 1.5
loop with two FRAMEs of one exchange. The first FRAME (slot 0) fetches and
installs its exchange, the LOGOUT takes the logout entry, and the second
FRAME (slot 2) follows slot 0 into the exchange entry. Slot 0's replay reads
the CAM after the bump, misses the old tag and parks behind the held LOGOUT,
which is then answered LOGGED_OUT. Slot 2 parked after the bump, so it was
not marked, and it follows slot 0 into the logout entry. Slot 0 is keyed back
into the exchange entry by the exchange ID and, replayed from there with the
new generation, into the logout entry again by the handle, where the hop
check fails at the 21st edge. Slot 2 follows slot 0 each time, so neither
entry is ever empty with no replay in flight, and neither retires. With the
hop check taken out, the same fault fails the liveness property (1,051,157
states, 160 s, run 056).

Fault 1 of the pin model is caught at the first return of a pinned entry to
its head. With the two pin invariants taken out, it fails the stuck-state
check (1,800 states with one way and 114,456 with two, run 063). In the
one-way counterexample, OPEN, CLOSE and OPEN of one exchange wait in one
entry. The first OPEN allocates and installs zeros, the CLOSE frees the
exchange and the second OPEN misses, goes back to the head and allocates
again. Its install then waits for the way that its own entry still pins, and
once the lookups that arrive later have filled the slots no rule is enabled.
In the two-way counterexample two entries each pin one way in this manner.

Fault 2 loses an install to another entry's install before the list has
replayed. In its counterexample the head OPEN of X0 is answered and its pin
dropped, an OPEN of X1 installs over X0, and the READ of X0 behind the head
misses and goes back to a HOST record. The lookups are still answered after
a second fetch, so with the assertion taken out the run finds no error
(12,138 states with one way and 1,518,110 with two, run 063). The liveness
property cannot catch a fault of this kind, because it asks only that a state
with no lookup outstanding can be reached, not that every path reaches one.

7. Not covered
==============

The message model leaves out link-down and logout by register (the same bump
without a lookup in the pipeline), READ and FIRST (the path of FRAME),
TOO_LONG and BAD_OPCODE, back-pressure on the miss request and abort queues
(both take a transfer at once, while evicts are accepted at any later point),
login context data, the register ring, and more than two exchange IDs and one
way. The pipeline part leaves out logins, generations, the directory, flush
and reset, the limit on miss entries, more than one set, the DMA channels
(a fill and an evict acceptance are single events) and the port FIFOs. The
keys part leaves out login entries and login misses, OPEN and its
allocation (and so the head that allocated), victims and their second key,
the list without an entry, a second LOGOUT and the bump of a LOGOUT that
waits behind another, link-down and register logouts, the sweep, the tag and
data path beyond one tag with its generation, and the length check. Its
directory answers or fetches at will, but only a live lookup of the first
generation can fetch. The pin model leaves out other sets, logins,
generations, bumps and the sweep, the pipeline's cycle timing (a decision at
S4, a directory read, an install and a replay are single steps), FRAME,
FIRST and the context data (only a zero install sets a dirty bit), fill
credits, the evict queue's size and the install's wait for room in it, the
directory's queue of frees, the limit on miss entries and the list without
an entry, and core reset. It leaves out the exchange chain across entries as
well. A new lookup of an exchange is not taken while an older lookup of it
waits in the list of an entry that no longer holds its key. The RTL
testbench covers these.

8. Running
==========

``make model`` runs the models and fails on an error, a deadlock, a liveness
violation or a run longer than 300 s. The sized copies of the pin model are
made from ``model/xcc_pin.m`` in the build folder by changing its sizes.
``xcc_pin_w4`` is made by the same rules but is not part of ``make model``
(``make -f model/model.mk build/model/xcc_pin_w4.pass``).
``make model-faults`` runs the faulted copies. Logs are kept in
``build/model``. Neither target runs in CI.
