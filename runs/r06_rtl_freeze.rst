.. ============================================================================
.. r06_rtl_freeze.rst  RTL freeze and the frozen outline
.. ============================================================================

=====================================
r06  RTL freeze and the frozen outline
=====================================

1. Freeze
=========

The base revision's RTL is frozen at commit 3b23289, the last commit that
changed ``rtl/``. The routed layout of r03, the function checks of r04 and the
logic and deck checks of r05 were all made from it, and coverage reached 100%
of lines and branches. From here on an RTL change needs a reason from a
report, a review or a failing test. The pileup revision is built from a copy of
this RTL with a patch from ``eco/``, and the frozen files stay as they are.

The outline is frozen at commit 480232e, which writes the derived core size
into ``CORE_SIZE`` of the Makefile so that later netlists no longer move it.

2. Figures
==========

The synthesized base netlist and the outline derived from it are listed below.
Utilization is the synthesized standard-cell area over the core less the
tables and banks, as the specification defines it.

=============================  ===================
Figure                         Value
=============================  ===================
synthesized cells              34,640
standard-cell area             4,818.6 um2
registers                      6,186
macro area                     5,407.2 um2
core width x height            154.818 x 97.200 um
core area                      15,048.3 um2
die width x height             156.978 x 99.360 um
die area                       15,597.3 um2
aspect (die)                   1.58 to 1
utilization (netlist)          50.0%
=============================  ===================

The core height is a whole number of 2.16 um macro steps (45), and the width
then follows from 50% at about 1.6 to 1. The floorplan check of the CI reads
these figures from the placed DEF and holds the netlist's share to 48 to 52%.

3. Macro rows
=============

The plan's single row of 15 tables did not fit (review finding R1), and six
lanes need 18. The frozen core holds two rows of nine tables with 3.51 um
side strips, which the floorplan check confirms on the placed design:

::

    PASS  outline              156.978 x 99.360 um, aspect 1.580, long side east-west
    PASS  netlist density      50.0% (synthesized cells 4818.6 um2), within 48 to 52%
    PASS  table rows           2 rows of 9/9 tables at y 11.088/55.704 um
    PASS  row upper            lanes 0 1 2 west to east, copies R180 MX R180
    PASS  row lower            lanes 3 4 5 west to east, copies MY R0 MY
    PASS  keep-out rows        0 rows within 1.08 x 1.35 um of a macro
