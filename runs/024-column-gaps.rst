.. ==========================================================================
.. 024-column-gaps.rst : wider gaps in the regfile columns
.. ==========================================================================

Run 024: wider gaps in the regfile columns
==========================================

Run 023b's netlist and settings, with the gaps between the regfiles of
each column widened from 3.5 to 4.0 um and the columns moved up to 2 um
under the core's top (their halo). Over the regfiles M1 to M4 are blocked,
so the gaps are the only places where M2 and M4 cross a column, and the
edges of run 023 that ran over lay in the two upper gaps of the east
column.

Global route improved but did not end clean. Its first routes ended 3
tracks over (against 16 and 27 in run 023), and after the repairs of the
stage one edge stayed one track over, again in the gap between the second
and third regfile of the east column::

  Horizontal congestion, capacity 19, usage 20
  bbox = (71.8200, 167.0100) - (72.3900, 167.5800)

The layout was not taken further. The gaps were widened again, to 4.5 um,
in run 025; the tag regfile at the south end of each column then stays
0.8 um clear of the login SRAM's halo, and no more room is left there.
