.. ============================================================================
.. r16_release_1_1.rst  Release 1.1: both revisions and the 1.2 GHz grade
.. ============================================================================

=======================================================
r16  Release 1.1: both revisions and the 1.2 GHz grade
=======================================================

1. Run
======

``make signoff`` was run once in a clean clone of commit cf28615 with an
empty build folder. It built the base revision from the RTL to GDS and its
hand-off views, then the pileup revision and the 1.2 GHz grade side by side,
eight threads each, checked the pileup revision's and the grade's abstracts
against the base's, and ran the sign-off runs with the release bars
(``--release``): the base and the grade side by side (seven jobs each), then
the pileup revision (fourteen jobs), each followed by the project's own
scripts, with the pictures of the three layouts drawn beside them. The whole
command took 2,728 s and ended with exit 0. ``signoff/pending`` was
empty.

The release bars compare each run's figures with ``runs/signoff.csv``. Its
rows of the base and pileup revisions are release 1.0's, and the grade's row
was written by a whole run with ``--record`` on the working tree of commit
1cb7851 (committed as cf28615). The three final DEFs of the release run are
byte for byte those of the record run, and the base and pileup DEFs those of
release 1.0 (r13):

==========  ==========  ==================
Layout      DEF         Manifest
==========  ==========  ==================
base        e52bf47b    cf2861581358, clean
pileup      ae68ffee    cf2861581358, clean
grade       48ada30c    cf2861581358, clean
==========  ==========  ==================

Shared scripts changed for the grade since release 1.0: the functional
constraints read the period and budgets from variables whose defaults are
the 1.06 GHz values; every stage report adds the path classes; the tree
stage gained the late groups and the register port's aim at FF, each only
where a variable names it; the ECO takes a hold margin only where a variable
names one and reports the routed macro clock leads; the router starts from
a stage that a variable may name; the hand-off step writes a grade's values
ahead of its constraints. None of them moved a cell or a wire of the two
revisions, whose DEFs above are release 1.0's.

2. Sign-off
===========

::

    SIGNOFF PASS ecf_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ecf_tile_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ecf_tile-pileup: 30 passed; not applicable: antenna, rebuilt, levels, faults

The groups of the grade and their end times in seconds from the start of its
run:

===========  ==========  ===========  ==========  ===========  ==========
Group        Grade       Group        Grade       Group        Grade
===========  ==========  ===========  ==========  ===========  ==========
lock         3 of 3, 0   placement    4 of 4, 54  size         2 of 2, 92
structure    7 of 7,     design       14 of 14,   frozen       4 of 4,
             108                      137                      219
grid         7 of 7,     parasitics   3 of 3,     electrical   13 of 13,
             243                      254                      255
slack        36 of 36,   corners      11 of 11,   lvs          7 of 7,
             259                      268                      342
equiv        6 of 6,     bench        14 of 14,   macros       11 of 11,
             490                      766                      847
power        4 of 4,     coverage     3 of 3,     crossings    6 of 6,
             904                      911                      927
routing      5 of 5,     rtl          7 of 7,     gatesim      20 of 20,
             1063                     1066                     1083
ir           2 of 2,     drc          3 of 3,     mutants      2 of 2,
             1095                     1098                     1224
sdc          21 of 21,   clocks       16 of 16,   goals,       7 of 7,
             1276                     1275        record       17 of 17
===========  ==========  ===========  ==========  ===========  ==========

The project's own scripts passed for all three layouts: floorplan, SLVT
share, scan shift and four-state reset. Both hand-off pin checks passed:

::

    handoff-check: build/pileup/flow/handoff/ecf_tile.lef against build/flow/handoff/ecf_tile.lef
    PASS  size 156.978 x 99.36 um in both
    PASS  pins 806 of 806 with the same direction, use, layers and 814 shapes in both
    handoff-check: build/fast/flow/handoff/ecf_tile.lef against build/flow/handoff/ecf_tile.lef
    PASS  size 156.978 x 99.36 um in both
    PASS  pins 806 of 806 with the same direction, use, layers and 814 shapes in both

3. Figures
==========

The base and pileup figures are r13's to the digit. Those of the grade:

====================================  ====================
Figure                                Grade
====================================  ====================
setup WNS, SS, ``func``               +48.1 ps (a lane
                                      product)
setup WNS, SS, ``shift``              +4,692.1 ps
hold WNS, FF, both modes              +8.8 ps
port skew at SS                       23.7 ps (41.65)
clock slew at TT                      40.4 ps
static IR drop, worst rail            1.30%, 9.11 mV
power on the sustained workload       50.8 mW
cells' leakage (sign-off, TT)         0.029 mW
synthesized, placed cells             34,640, 40,842
SLVT share                            2.7% (1,122 cells)
hold buffers (tree, shift, global     711, 30, 2, 18
route, ECO)
gcell edges over derated capacity     62
router markers, first route           0
macro clock lead, routed, SS and FF   52.0 to 64.4 ps,
                                      25.7 to 36.7 ps
register port before the core, FF     33.5 ps (hand-off
                                      clock report)
interval, latency (cycles)            94, 193
coverage, lines and branches          100%, 100%
mutants, all and control              27/30, 17/20
====================================  ====================

The mutant survivors are draws 1, 12 and 13 (all) and 97 (control), as in
the base revision, whose RTL the grade shares.

The routed macro clock leads of the base and pileup revisions, which the ECO
step now reports, are 52.1 to 66.7 ps and 51.2 to 66.6 ps at SS, and 25.0 to
37.8 ps and 27.2 to 37.1 ps at FF.

4. Steps
========

The time of each step of the flow, in seconds:

==================  ======  ======  ======
Step                Base    Pileup  Grade
==================  ======  ======  ======
synthesis           7       8       n/a
floorplan           1       1       2
grid, scan          2       3       3
global placement    19      25      21
detailed placement  9       8       13
clock tree          51      57      74
global route        10      14      15
SLVT stage          n/a     n/a     6
detailed route      89      105     104
repair of markers   6       7       7
fill                4       5       5
ECO, two modes      20      22      24
GDS merge           22      24      33
hand-off views      9       12      12
==================  ======  ======  ======

5. CI
=====

``.ci/run`` in a fresh clone of cf28615 with an empty HOME, side by side
with this run, passed in 1,139 s: the grade's step (lock check, flow to
global placement and the early sign-off run) took 144 s.

6. Not checked
==============

DRC ran on 36 of the 160 windows of each die, as sign-off samples a die of
this size. The lane clock-gate check ran in the record run but not in the
release, and not in gate-level simulation. The macro clock leads are the
flow's own measure on its own extraction. Figures that rest on the macros'
typical-only views (macro timing, power, IR drop) are estimates.
