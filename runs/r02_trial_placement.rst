.. ============================================================================
.. r02_trial_placement.rst  Trial placement at five lanes, one table row
.. ============================================================================

===================================================
r02  Trial placement at five lanes, one table row
===================================================

1. Run
======

The flow through detailed placement from commit 8c1fc41 (``LANES`` = 5), on
eight threads, with ideal clocks at SS, 5% derates and 30 ps of setup
uncertainty. The whole flow took about 35 s.

2. Result
=========

The fifteen tables stand in one row of mirrored pairs on 3 um channels, with
its lower edge at 47% of the core height. The core width was held at the
narrowest row that keeps 3 um channels, which made the outline 1.67 to 1.

===========================  ====================
Figure                       Value
===========================  ====================
die                          151.578 x 91.530 um
core                         149.418 x 89.370 um
utilization, synthesized     49.8%
utilization, placed          57.7%
placed instances             35,793
setup WNS / TNS (func, SS)   +42.7 ps / 0
hold WNS (ideal clocks)      +22.4 ps
trial global route overflow  0
===========================  ====================

The worst paths all lie in the lane multipliers (12 x 12 products of the E3
pipeline, +42.7 to +60 ps), the lane partials into the ratio unit (+50.3 ps)
and the E2 term in the pair unit (+54.9 ps). ``result_ready`` reaches the
output registers with +68.3 ps.

3. Outcome
==========

Placed timing meets the goal of -47 ps with room to spare, so the RTL needed
no timing change. The run was superseded by the choice of six lanes (r01),
which needs two table rows.
