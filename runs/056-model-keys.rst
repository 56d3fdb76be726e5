.. ==========================================================================
.. 056-model-keys.rst : keys part of the pipeline model and fault 5
.. ==========================================================================

Run 056: keying of logout entries in the pipeline model
=======================================================

Release 1.5 let a logout entry key every replay of its login that was not a
head that allocated. After the bump, lookups of the logged-out login passed
between an exchange entry and the logout entry without end. The RTL mend
(4e5a122) keys such a replay only when it carries the generation that the
entry's bump retires. The pipeline model had no miss entries, so it could
not see the loop.

The pipeline model now has a keys part, from a start state of its own, with
the lists and keys of two miss entries for one login and one exchange ID
(Ameiva-XCC context cache: protocol models, section 1.3). It counts the key
matches that move a replay into another list after its login's bump and
asserts at most one per lookup. Fault 5 restores the release 1.5 rule. The
lines below are from ``make model`` and ``make model-faults`` on four
threads.

::

    xcc_msg: exit 0, 1439190 states, 6189047 rules fired in 48s., 48 s
    xcc_pipe: exit 0, 858180 states, 3223253 rules fired in 66s., 66 s
    xcc_pipe.4: caught: liveness property "every lookup completes" violated:
    xcc_pipe.5: caught: Assertion failed: build/model/fault/xcc_pipe.5.m:847.9-95:
                lookup keyed from list to list after its login's bump

The figures before and after are compared in the table below.

================================= ================ ====================
Figure                            Before           After
================================= ================ ====================
``xcc_pipe`` states               168,685          858,180
``xcc_pipe`` time, four threads   7 s              66 s
faults caught                     8 of 8           9 of 9
release 1.5 keying                not modelled     caught, 203,137 states
================================= ================ ====================

With the hop check taken out, fault 5 fails the liveness property instead
(1,051,157 states, 160 s). Both cover properties of the keys part are hit in
the clean run. With five parking slots the keys part explored 7,370,000
states in 29 s without an error, and its liveness proof was stopped
unfinished, so that size is unchecked. The message model's fault 2 was
caught by the credit invariant on four threads rather than the fill beat
check seen on two.
