.. ============================================================================
.. r13_release_1_0.rst  Release 1.0 of both revisions
.. ============================================================================

=====================================
r13  Release 1.0 of both revisions
=====================================

1. Run
======

``make signoff`` was run once in a clean clone of commit f2a2064 with an
empty build folder. It built the base revision and then the pileup revision
from the RTL to GDS and their hand-off views with eight threads, checked that
both abstracts have the same pins, and then ran both sign-off runs with the
release bars (``--release``, seven jobs each) side by side with the pictures
of both layouts, each run followed by the project's own scripts. The whole
command took 2,483 s and ended with exit 0. ``signoff/pending`` was empty.

The release bars compare each run's figures with ``runs/signoff.csv``. That
file was written by a whole run with ``--record`` on the same layouts in the
working tree before the commit (commit 333a878), and both DEFs of the release
run are byte for byte those of the record run (base e52bf47b, pileup
ae68ffee).

2. Sign-off
===========

Both revisions gave SIGNOFF PASS under the release bars.

::

    SIGNOFF PASS ecf_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ecf_tile-pileup: 30 passed; not applicable: antenna, rebuilt, levels, faults

The groups and their end times in seconds from the start of each run are
given below.

===========  ==============  ==============
Group        Base            Pileup
===========  ==============  ==============
lock         2 of 2, 0       1 of 1, 0
placement    4 of 4, 46      4 of 4, 59
size         2 of 2, 58      2 of 2, 88
grid         7 of 7, 60      7 of 7, 250
structure    7 of 7, 64      7 of 7, 105
design       14 of 14, 90    14 of 14, 238
frozen       n/a             4 of 4, 301
lvs          7 of 7, 319     7 of 7, 463
crossings    6 of 6, 342     6 of 6, 468
equiv        6 of 6, 532     6 of 6, 927
rtl          7 of 7, 679     7 of 7, 1107
slack        36 of 36, 750   36 of 36, 314
electrical   13 of 13, 749   13 of 13, 304
macros       11 of 11, 814   11 of 11, 995
power        4 of 4, 909     4 of 4, 1283
coverage     3 of 3, 1135    3 of 3, 1247
ir           2 of 2, 1163    2 of 2, 1635
routing      5 of 5, 1185    5 of 5, 1244
bench        14 of 14, 1324  16 of 16, 1115
gatesim      20 of 20, 1412  24 of 24, 1591
clocks       16 of 16, 1464  16 of 16, 1068
sdc          21 of 21, 1465  21 of 21, 1069
drc          3 of 3, 1477    3 of 3, 1629
mutants      2 of 2, 1590    2 of 2, 1756
goals        7 of 7          7 of 7
faults       4 of 4, 33      n/a
record       17 of 17        17 of 17
===========  ==============  ==============

The project's own scripts passed for both revisions: floorplan (2 s), SLVT
share (1 s), scan shift (2 s, 3 s) and four-state reset (0 s, 1 s). The
hand-off pin check passed:

::

    PASS  size 156.978 x 99.36 um in both
    PASS  pins 806 of 806 with the same direction, use, layers and 814 shapes in both

3. Figures
==========

The main figures of both revisions are given below.

====================================  ==============  ==============
Figure                                Base            Pileup
====================================  ==============  ==============
setup WNS, SS, both modes             +20.3 ps        +28.7 ps
hold WNS, FF, both modes              +6.9 ps         +5.8 ps
port skew                             22.2 ps         24.9 ps
clock slew at TT                      39.9 ps         47.0 ps
static IR drop, worst rail            1.18%           1.29%
power on the sustained workload       47.3 mW         48.2 mW
synthesized, placed cells             34,640, 39,352  37,037, 42,017
hold buffers (tree, global route)     689, 22         231, 2
regions after global placement        69.7 to 73.0%   72.1 to 80.0%
gcell edges over derated capacity     23              98
router markers, first route           0               0
macro clock lead after the tree, SS   55.9 to 62.7    53.5 to 68.5
stage registers from their pins       9.6 um at most  4.3 um at most
interval, latency (cycles)            94, 193         94, 193
coverage, lines and branches          100%, 100%      100%, 100%
mutants, all and control              27/30, 17/20    27/30, 17/20
====================================  ==============  ==============

The mutant figures are those of the release, which leaves the extra bench
of the lane clock-gate check out. Its three survivors in each revision are
draws 1, 12 and 13. The record run, which counts the extra bench, caught
draws 12 and 13 as well.

4. Steps
========

The time of each step of the flow, in seconds, is given below.

==================  ======  ======
Step                Base    Pileup
==================  ======  ======
synthesis           12      10
floorplan           3       2
grid, scan          3       3
global placement    29      28
detailed placement  11      11
clock tree          67      74
global route        16      16
detailed route      128     130
repair of markers   8       8
fill                6       7
ECO, two modes      24      25
GDS merge           26      25
hand-off views      10      13
pictures            122     487
==================  ======  ======

5. Hand-off
===========

Each revision's views stand in ``build/flow/handoff`` and
``build/pileup/flow/handoff`` with their manifests, which name commit
f2a2064 and a clean tree. The base manifest begins as below.

::

    commit      f2a20641d363 (f2a20641d3633d5c444979009bf0b9977016256b)
    tree        clean
    layout      build/flow/11_eco.def sha256 e52bf47b76eba46b0fcfed1b78370ea14a0d9968e9c5cfb5295bb0f68ad27715

6. Not checked
==============

DRC ran on 36 of the 160 windows of each die, as sign-off samples a die of
this size. The macro clock leads are reported after the clock tree only, not
after routing. The lane clock-gate check ran in the record run but not in the
release, and not in gate-level simulation. Figures that rest on the macros'
typical-only views (macro timing, power, IR drop) are estimates.
