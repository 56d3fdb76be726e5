.. ==========================================================================
.. 036-route-overflow.rst : overflow of the global route handed to detailing
.. ==========================================================================

Run 036: the overflow of the global route that detailed routing follows
=======================================================================

Run 029 said that the base's global route had no overflow "after the
stage's repairs". The routing stage's log of a fresh clone at 8f4b442 has no
figure to support that. After hold repair had inserted 982 buffers and
resized 10,385 cells, the stage printed::

   [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 119.
   Rerouting them with the nets around the congestion, in up to 50 passes.

and no final figure followed. The congestion report that it wrote held the
first route's single marker, and the router warned that this route had
stored none. The "none" of run 029 therefore rested on a missing marker.

Cause
-----

The repairs of the stage time on global-route parasitics, and the router
routes the nets that a repair creates or changes as it goes. The
incremental session that the stage opens after hold repair wraps only the
detailed placement that follows it, which moved no cell (displacement 0),
so the session found no net to route. What it did find was the overflow
that the repair's own routes had left, 119 tracks, and it rerouted those
nets with their neighbours without printing the outcome.

A probe in a scratch copy of the stage's inputs (the stage run again from
the clock-tree database with a hook at its end) read the final database
before it was written:

* every one of the 66,751 routed nets had a global route, the 4,361 nets
  on hold buffers among them, so detailed routing had guides for all the
  new buffers' nets;
* an empty incremental session closed with ``-verbose`` printed the
  congestion table of the routes held at that point, and wrote guides
  identical to the stage's ``route.guide``, so it changes nothing;
* a full global route of the final netlist from scratch, by contrast, ended
  one track over on one M2 edge, and would have replaced the routes that
  the repairs had settled.

Fix
---

The stage now ends with that empty session (``flow/route_overflow.tcl`` as
the global-route stage's end hook), so its log holds the congestion of the
routes that detailed routing follows, and ``scripts/check_overflow.py``
fails the route step if that table is missing, cut off or shows any
overflow. The check was seen to fail on two planted tables, one with a
track over on M4 and one cut off (``make test-flow-checks``), and to pass on
the stage's own table.

The base's route stage ran again in the main checkout on the clock-tree
database of 8f4b442 (``make route``, eight threads). Its routed DEF and its
guides are byte for byte those of the earlier build, so the layout of every
revision is unchanged. The log holds::

   route_overflow: congestion of the global route that detailed routing follows
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              696285        117455           16.87%             0 /  0 /  0
   M3             1015989        315394           31.04%             0 /  0 /  0
   M4              749889        234740           31.30%             0 /  0 /  0
   M5              994356        220845           22.21%             0 /  0 /  0
   M6              918454        255070           27.77%             0 /  0 /  0
   M7              739468        208865           28.25%             0 /  0 /  0
   Total          5114441       1352369           26.44%             0 /  0 /  0
   check_overflow: passed, the global route for detailing has no overflow

The following table gives the base's overflow at each point of the stage.

======================================== ===================================
Point of the routing stage               Overflow
======================================== ===================================
first global route                       1 track on 1 edge (M4), all edges
                                         with free tracks
after repair_design                      1 track on 1 edge
left by the repairs' own routes          119 tracks
routes handed to detailed routing        0 on every layer
======================================== ===================================

The first route's single track stays as run 029 gives it; the figure that
detailed routing follows is now printed and checked. The ECO and metal
revisions' route steps keep their own incremental sessions, whose logs
were not changed in this run.
