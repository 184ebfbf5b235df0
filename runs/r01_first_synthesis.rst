.. ============================================================================
.. r01_first_synthesis.rst  First synthesis and the choice of LANES
.. ============================================================================

=======================================
r01  First synthesis and the lane count
=======================================

1. Run
======

Synthesis at the SS corner with RVT and LVT cells at 943 ps, from commit
7fd1502 with ``LANES`` = 5, and from the same commit with ``LANES`` = 6 set in
a copy of the package. Cells are counted by unit from the netlist, ties and
clock gates included.

2. Cells by unit
================

The table below gives the synthesized cells of each unit at five lanes and the
totals at both counts.

================  ========  ==========  ==========
Unit              Cells     Registers   Area um2
================  ========  ==========  ==========
lane (each)       3,365     474         462
pair unit         5,979     1,058       848.3
store             2,186     560         313.7
ratio unit        1,672     261         224.2
sequencer         1,020     287         152.0
pass-through      960       640         200.6
register bank     662       178         97.1
result queue      433       134         71.3
register port     378       100         57.6
input             320       126         54.2
top glue          852       7           48.9
total, 5 lanes    31,446                4,378.3
total, 6 lanes    34,640                4,818.6
================  ========  ==========  ==========

Every unit came in below the plan's estimate (lane 5,000, pair unit 7,000,
store 3,000). The netlist is 78% RVT and 22% LVT, with no SLVT.

3. Decision
===========

Six lanes come nearest the specification's 46,000 cells, at 34,640
synthesized and an estimated 40,000 placed with taps, the clock tree and
hold buffers. ``LANES`` is set to 6. The interval becomes 94 cycles (five
slices of 94 triples and one of 90) and the idle latency drops by 18 cycles.

Eighteen tables need a row of about 182 um, against a core of about 155 um at
50% utilization and 1.6 to 1, so the tables go in two rows of nine. Five
lanes would not have kept the plan's single row either: at 4,378 um2 the core
is 146 um wide at 1.6 to 1, and fifteen tables with eight 3 um channels need
149.4 um, which the trial placement (r02) met only at 1.67 to 1.

The locked goals on the interval (112) and the latency (220) are the
specification's five-lane figures. The configuration adds the six-lane
figures as its own goals (94 and 202).
