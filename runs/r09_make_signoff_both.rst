.. ============================================================================
.. r09_make_signoff_both.rst  Both revisions signed off from a clean checkout
.. ============================================================================

==================================================
r09  Both revisions from a clean checkout
==================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
72b275f with an empty build folder. It built the base revision and then the
pileup revision from the RTL to GDS and the hand-off views, and ran both
sign-off configurations side by side, each followed by the project's own
scripts. The base layout came out byte for byte as in r03 and r07, and the
pileup layout as in the runs of r08.

The testbench patch changed after that commit (da9a442), which changes the
pileup bench and nothing that the flow reads. In the same clone, updated to
da9a442, ``make pileup-signoff SIGNOFF_FLAGS=--record`` then made the patched
copy again and ran the whole pileup sign-off and its own scripts once more,
on the unchanged pileup layout. The first pileup run was stopped, since its
bench was out of date. The base results below come from the first run and
the pileup results from the second.

2. Base revision
================

The base revision gave SIGNOFF PASS, and every own script passed in the same
run:

::

    PASS  slack        36 of 36 items passed, 452 s
    PASS  bench        14 of 14 items passed, 1060 s
    PASS  coverage     3 of 3 items passed, 1171 s
    PASS  drc          3 of 3 items passed, 1399 s
    PASS  gatesim      20 of 20 items passed, 1416 s
    PASS  clocks       16 of 16 items passed, 1482 s
    PASS  mutants      2 of 2 items passed, 1550 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       4 of 4 items passed, 30 s
    SIGNOFF PASS ecf_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    floorplan    passed       3 s
    slvt         passed       0 s
    scan         passed       3 s
    reset        passed       1 s

Its figures equal those of r07 and ``runs/signoff.csv``.

3. Pileup revision
==================

The pileup revision gave SIGNOFF PASS in its run at da9a442, with the frozen
check holding its ports, pins, pin order and outline to the base layout, and
every own script passed in the same run:

::

    PASS  slack        36 of 36 items passed, 269 s
    PASS  frozen       4 of 4 items passed, 283 s
    PASS  bench        16 of 16 items passed, 351 s
    PASS  coverage     3 of 3 items passed, 378 s
    PASS  gatesim      24 of 24 items passed, 1002 s
    PASS  clocks       16 of 16 items passed, 1009 s
    PASS  drc          3 of 3 items passed, 1019 s
    PASS  power        4 of 4 items passed, 1105 s
    PASS  mutants      2 of 2 items passed, 1109 s
    PASS  ir           2 of 2 items passed, 1183 s
    PASS  rtl          7 of 7 items passed, 1262 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF PASS ecf_tile-pileup: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    floorplan    passed       2 s
    slvt         passed       1 s
    scan         passed       2 s
    reset        passed       1 s

The own scripts are the base's, with the netlist's utilization held to 52 to
56% instead of 48 to 52%. Their fault demonstrations run on the base layout,
so the pileup configuration lists no fault of its own.

The worst slack of each mode and corner of the pileup revision is listed
below.

======  ======  ============  ===========
Mode    Corner  Setup (ps)    Hold (ps)
======  ======  ============  ===========
func    SS      +22.3         +17.0
func    TT      +133.8        +7.9
func    FF      +196.0        +5.0
shift   SS      +4,795.8      +17.0
shift   TT      +4,851.7      +7.9
shift   FF      +4,879.9      +5.0
======  ======  ============  ===========

Coverage reached 100% of lines and branches, and mutants were caught at 90%
of all and 85% of the control draw. The six survivors are the base's
survivors 1, 12, 13, 97, 99 and 105 of ``runs/r04_function_signoff.rst``
under new draw numbers (1, 12, 13, 98, 101, 108), where the patch moved their
lines, and the reasons given there hold. The pileup figures were added to
``runs/signoff.csv``. Power is 48.3 mW (29.1 mW in the macros) and the static
drop 1.21%, both estimates on the macros' typical views.

4. Not checked
==============

DRC ran on 36 of the 160 windows of each die, as sign-off samples a die of
this size. The macros are black boxes in DRC and LVS, and LVS traced metal to
the cells' pins without extracting devices. The rtl check rests on random
cycles inside the lane multipliers. The first pileup run of the clean
checkout, with the earlier testbench patch, was stopped before it ended, and
its bench, layout and logic checks had passed up to then.
