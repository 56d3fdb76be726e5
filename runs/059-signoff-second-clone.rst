.. ==========================================================================
.. 059-signoff-second-clone.rst : second fresh-clone sign-off of the mend
.. ==========================================================================

Run 059: second sign-off from a fresh clone, and an open join
=============================================================

``make signoff`` ran in a fresh clone of 760e16a, with nothing else on the
machine. The base and the ECO revision were signed off, and the metal
revision missed on one net:

::

    SIGNOFF PASS xcc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xcc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    fail SS: 1 of 70269 loaded nets have no or partial parasitics (unrouted or open?): _011515_
    SIGNOFF FAIL xcc_metal (not signed off): 28 passed; failed: parasitics

The net is ``cmd_wdata[2]``'s QN, which runs up to M7 and had no cut and no
copy at or below M4, so the new load (the inverter of write data bit 2 for
FREEZE) joined it at a point of its own M2 wire. The stage takes the M2
segment through the landing off the net for the route, which for a net
without a cut opens it: the router then connected the two parts on M3, and
the segment put back afterwards was not in the final database, leaving the
join's start open.

The mend (24e2e21) joins only at cuts. A net with wire above M4 and no copy
at or below M4 gives its driver a new net, which also takes the new load,
and a spare buffer beside the driver drives the old net; the driver's cut
is the buffer's landing, as for the DONE and BUSY registers. On the main
build, ``signoff --only parasitics,slack,equiv,frozen,routing,lvs,electrical``
passed every check (setup +23.1 ps, hold +11.2 ps), the GDS comparison
passed and scan shift passed. Run 060 signs off all three from a fresh clone
of it.
