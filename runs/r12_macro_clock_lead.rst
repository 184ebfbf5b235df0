.. ============================================================================
.. r12_macro_clock_lead.rst  Write clocks of the outer tables on time
.. ============================================================================

==============================================
r12  Write clocks of the outer tables on time
==============================================

1. Run
======

Both revisions were run from the clock tree to sign-off's rtl, clocks and
slack groups on the floorplan of run r09, once with the tree of that run
(before) and once with the new macro clocking of ``flow/cts.tcl`` (after),
each with four threads. A first attempt with cloned clock gates was run to
the clock tree and through the equivalence step.

2. Cause
========

All 18 tables take their write clock from the pair unit's gate, which also
clocks the unit's 1,058 registers. The write pins form three clusters, one at
each lane position, about 50 um apart, and the placement put the gate at
their common centroid. The middle cluster was clocked straight from the gate
with 56 to 60 ps of lead, but the outer clusters were reached only through a
feed buffer and about 60 um of wire, and their write clocks arrived 5 to 9 ps
after the registers that drive them. Hold buffers covered their inputs.

::

    macro pin                tree net   registers   arrival   lead
    u_lane[0][0]/wclk        _1289_         390.8     397.4   -6.6
    u_lane[1][0]/wclk        _1289_         390.8     332.0   58.7
    u_lane[2][2]/wclk        _1289_         390.8     399.7   -9.0

3. Cloned gates
===============

A copy of the gate beside each cluster, sharing its enable and test enable,
gave the planned lead, and sign-off's rtl check passed the layout (7 of 7).
The project's equivalence step on the same netlist did not:

::

    Verdict: NOT-EQUIVALENT (exit 1)
    Found difference for PO: u_lane[4].u_unit.gen_table[1].u_table.u_table.wclk
    registers without partner (clock gates): candidate u_pair_gate.u_icg_clone_1, ...

Each clone's latch can start in another state than the original gate's, so
the clones were dropped.

4. Fix
======

A gate whose macro pins form several clusters is clocked from the earliest
net of the ungated tree within 25 um of it, and a chain of BUFx6f delay
buffers between its output and its register tree holds the registers at
their arrival from the tree builder (342.9 ps against 341.4 ps in the base).
The gate's output then leads its registers by the chain's delay, and every
cluster's tap takes the latest tree net that is not late, the tap size and up
to four delay buffers that bring its lead nearest 60 ps. The same tuning
brings the read clocks and the banks to the planned lead.

5. Result
=========

The leads of all 40 macro clock pins (22 macros) after the tree, at SS, and
the hold buffers on the macros' inputs are given below.

==================================  ==============  ==============  ==============  ==============
Pins                                Base before     Base after      Pileup before   Pileup after
==================================  ==============  ==============  ==============  ==============
wclk, lanes 0, 2, 3, 5, copies 0-1  -9.0 to -5.0    55.2 to 62.6    -2.5 to 2.9     57.4 to 62.5
wclk, lanes 1 and 4, copies 0-1     56.4 to 60.3    58.2 to 61.9    63.6 to 67.4    62.9 to 66.8
wclk, copy 2 of lanes 3 to 5        43.6 to 53.5    58.2 to 61.2    50.0 to 60.0    59.4 to 62.2
rclk, all 18                        41.9 to 59.2    54.1 to 61.0    48.8 to 64.1    55.6 to 64.3
bank clk, all 4                     60.5 to 63.3    56.9 to 60.1    49.7 to 59.3    58.9 to 60.8
all 40 pins, routed                 -7.4 to 66.6    49.2 to 62.2    0.6 to 64.4     51.8 to 67.2
hold buffers on macro inputs        30              4               7               0
all hold buffers, final             755             769             748             810
==================================  ==============  ==============  ==============  ==============

Timing, in ps, is given below.

==============================  ============  ============  ============  ============
Figure                          Base before   Base after    Pileup before Pileup after
==============================  ============  ============  ============  ============
setup WNS after the tree (SS)   +8.1          +25.7         +29.4         +30.7
setup WNS, sign-off             +25.3         +27.4         +22.3         +25.9
hold WNS, sign-off (FF)         +1.9          +3.5          +5.0          +5.7
port skew, sign-off             44            35            41            28
==============================  ============  ============  ============  ============

The gate's enable keeps 116.0 ps of setup at SS and 241.8 ps of hold at FF on
the routed base, less setup than before (149.2 ps), since the gate is now
clocked about 60 ps earlier. The clock tree stage takes 100 to 120 s, against
about 40 s. Equivalence of the clock tree's netlist with the RTL passed for
both revisions, and sign-off's rtl (7 of 7), clocks (16 of 16) and slack (36
of 36) checks passed.

6. Not checked
==============

These runs were on the floorplan of run r09 and routed with the seed retries
of that flow. The release run (``runs/r13_release_1_0.rst``) repeats the
figures on the final floorplan. The other sign-off groups were not run here.
