.. ============================================================================
.. r11_first_route.rst  Detailed route without seed retries
.. ============================================================================

=============================================
r11  Detailed route without seed retries
=============================================

1. Run
======

The first detailed route of both revisions was repeated with seed 0 on the
global routes of run r09 (before) and run on the layouts of run r10 (after),
with eight threads. The repair stage was also run on the pileup revision's
first route of r09 to see what it clears.

2. Markers of the first route
=============================

Before the fix the router left 3 markers in the base and 30 in the pileup
revision after its own mending, and the flow destroyed every wire and routed
again with seeds 2 and 5. Every marker lay on M4 at the pin edges of copies 0
and 1 of lanes 2 and 5, the third lane of each row, at x 111.40 and 115.07 um.
They are given below by rule.

==========================  =====  ======  ======
Rule                        Layer  Base    Pileup
==========================  =====  ======  ======
Metal Spacing               M4     1       12
Lef58SpacingEndOfLine       M4     1       9
Short (to VDD or VSS)       M4     1       6
Lef58EolKeepOut             M4     0       3
==========================  =====  ======  ======

::

    Short M4 111.4200, 71.1840 net:VDD net:net9085
    Lef58SpacingEndOfLine M4 115.0680, 71.1440 net:net9085 inst:u_lane\[2\].u_unit.gen_table\[1\].u_table.u_table

3. Cause and fix
================

Each table stands so that an M5 track runs 12 nm outside its pin edge, but
the lanes started 49.266 um apart, not a whole number of M3 tracks (36 nm).
In lanes 0 and 1 the nearest M3 track lay 9 nm outside the pin edge of copy
0. In lane 2 it lay 3 nm inside, over the pin, and the router's vias there
and their M4 landings reached the tables' M4 supply bars, 24 nm inside the
pin. The lanes now start a whole number of 144 nm steps apart, the least
common step of M3 and M5, so every table's pin edge has the same tracks
beside it.

The router now runs once with its seed pinned at 0. A separate stage,
``flow/route_repair.tcl``, counts the markers by rule, takes the wires off
only the signal nets that a marker names, routes them again with the same
seed, and fails after three rounds with markers left.

4. Result
=========

The first route of both revisions ended with no marker, and the repair stage
had nothing to do. The route times are given below.

==============================  ================  ================
Figure                          Base              Pileup
==============================  ================  ================
markers, first route, before    3                 30
routes to zero, before          2 (seeds 0, 2)    3 (seeds 0, 2, 5)
router time, before             779 s             514 s
markers, first route, after     0                 0
router time, after              141 s             159 s
antenna faults, after           0                 0
setup WNS after route (SS)      +15.3 ps          +24.8 ps
hold WNS after route (FF)       +4.0 ps           +4.5 ps
==============================  ================  ================

On the pileup revision's first route of r09, the repair stage left 29, 24
and 22 markers after its three rounds and failed. Routing the named nets
again cannot move a pin's tracks, so markers that the floorplan causes need
the floorplan fixed, and the stage serves only for a few scattered ones.

5. Not checked
==============

The repair stage has not yet cleared a marker on a layout of the current
floorplan, since none was left.
