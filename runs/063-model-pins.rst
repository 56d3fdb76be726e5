.. ==========================================================================
.. 063-model-pins.rst : model of the way pins of the exchange entries
.. ==========================================================================

Run 063: model of the way pins
==============================

Neither protocol model held the way pins of the exchange entries. The
message model chooses its victim by a rule of its own and has one way, and
the pipeline model has no pins, so neither could show an install that waits
for a way that its own entry, or another waiting entry, pins. The pin model
``model/xcc_pin.m`` holds the ways, tags and records of one set, one
exchange entry per exchange with its state, list and pin, lookups READ,
CLOSE and OPEN, fills and evict acceptance at any step, and the install's
choice among the ways that no live entry pins (protocol models document,
sections 1.4, 2 and 4.17). Its fault 1 holds the pin until the entry
retires, the rule of the RTL before c947069. Fault 2 drops the pin once the
head is answered, which would let another install take the way before the
list has replayed.

``make -f model/model.mk model model-faults MODEL_BUILD=build/model36
MODEL_THREADS=4`` on the model of the working tree at c947069 (4 min 21 s):

============ ============ ============= ======== ========== ============
Model        States       Rules fired   Time     Memory     Result
============ ============ ============= ======== ========== ============
xcc_msg      1,439,190    6,189,047     43 s     --         no error
xcc_pipe     858,180      3,223,253     54 s     --         no error
xcc_pin      7,117        19,307        < 1 s    2 MB       no error
xcc_pin_w2   493,149      1,736,351     13 s     41 MB      no error
============ ============ ============= ======== ========== ============

All 13 faulted copies were caught: the 9 of the message and pipeline models
as in run 056, and faults 1 and 2 of the pin model at one way (``xcc_pin``)
and two ways (``xcc_pin_w2``). Fault 1 fails the invariant "no waiting entry
holds a pin" (991 states at one way, 2,913 at two). With the two pin
invariants taken out of the model it fails rumur's stuck-state check
instead (1,800 and 114,456 states): at one way, OPEN, CLOSE and OPEN of one
exchange in one entry, whose second install waits for the way that the
entry still pins. Fault 2 fails the assertion that a head goes back only
after a CLOSE of its own list (1,481 and 6,339 states); with that assertion
taken out the run finds no error, since the lookups are still answered
after a second fetch.

``xcc_pin`` (one way, two exchange IDs, three slots) is the smallest size at
which the wait can occur: an entry installs a second time only after OPEN,
CLOSE and OPEN of its exchange sit in its list. ``xcc_pin_w2`` has two ways,
one more exchange than ways, and the four slots of a two-entry wait. The
design's four ways with five exchanges and six slots (``xcc_pin_w4``) did
not finish: 7,670,000 states in 300 s with about 400,000 still queued and no
error, which is not a pass; three ways with four exchanges reached
16,420,000 states in 297 s, not a pass either. Both cover properties were
hit in both clean runs: a second install after a return to the head (268
and 32,445 hits) and every way pinned while an install waits (352 and
9,664).

The model leaves out other sets, logins, generations, bumps and the sweep,
the pipeline's cycle timing, FRAME and FIRST and the context data, fill
credits, the evict queue's size, the directory's queue of frees, the limit
on miss entries and the list without an entry, core reset, and the exchange
chain across entries (a new lookup is not taken while an older lookup of
its exchange waits in a list that no longer holds its key). A lookup of
another login that misses the tag, and so takes the entry back to its head
with a RESIDENT record, cannot occur in it.
