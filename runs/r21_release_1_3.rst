.. ============================================================================
.. r21_release_1_3.rst  Six-layout record run and release 1.3
.. ============================================================================

==============================================
r21  The six layouts of release 1.3
==============================================

1. Runs
=======

Release 1.3 adds the pileup revision at 1.2 GHz (r20) to the five layouts
of release 1.2, which ``make signoff`` now builds and signs off together
with it. The changes since release 1.2 that touch the flow of the other
layouts are the extraction switch in ``flow/setup.tcl``, which they leave
unset, and the own checks of the spares (review findings E4 and E7), which
read layouts and change none. Eight threads a layout, seven sign-off jobs a
layout, two sign-offs side by side.

=====  ==========================================  ========  ===========================
Run    What                                        Commit    Result
=====  ==========================================  ========  ===========================
h      make signoff SIGNOFF_FLAGS=--record, six    2e309eb   SIGNOFF PASS for all six,
       layouts, on the build folder of r20         (note)    every own script passing,
                                                             56 min
i      make signoff from a clean clone beside      5df55b1   SIGNOFF PASS for all six
                                                             under --release, 55 min
       the locked limits, empty build folder,
       release bars
j      .ci/run in a clean clone beside the         5df55b1   passed in 838 s, with the
                                                             pileup grade's step
       locked limits, empty HOME
=====  ==========================================  ========  ===========================

Run h started on 2e309eb, and the README and run record r20 were edited
while it ran; no edit touched a file that the flow or sign-off reads. It
wrote the pileup grade's rows of ``runs/signoff.csv`` and its pictures
(5df55b1), which run i compares against. Every stage of the five older
layouts was redone, since ``flow/setup.tcl`` changed, and each came out
byte for byte as in release 1.2.

2. Record run (h)
=================

Every layout gave SIGNOFF PASS, with the floorplan, SLVT, scan and reset
scripts and the spare survey passing on each, and the hand-off pin check at
806 of 806 pins for the pileup revision, the grade, both metal changes and
the pileup grade against the base.

=============================  ==========  ==========  ==========  ===========  ==========  ===========
Figure                         base        grade       eco1        fast-eco1    pileup      fast-pileup
=============================  ==========  ==========  ==========  ===========  ==========  ===========
period of ``clk``              0.943 ns    0.833 ns    0.943 ns    0.833 ns     0.943 ns    0.833 ns
setup, worst of both modes     +28.0 ps    +45.6 ps    +28.0 ps    +45.6 ps     +18.2 ps    +33.0 ps
hold, worst of both modes      +3.4 ps     +7.6 ps     +3.4 ps     +7.6 ps      +2.5 ps     +6.5 ps
port-register skew             29.3 ps     24.7 ps     29.3 ps     24.7 ps      24.2 ps     26.1 ps
clock slew at registers        40.2 ps     46.2 ps     40.1 ps     46.2 ps      40.8 ps     40.8 ps
static IR drop, worst rail     1.39%       1.23%       1.39%       1.23%        1.33%       1.51%
power on the workload          47.4 mW     50.4 mW     47.4 mW     50.4 mW      48.4 mW     51.4 mW
cells synthesized              34,640      34,640      34,687      34,687       36,903      36,903
cells placed                   39,704      40,985      39,704      40,985       42,956      42,818
wire length                    277,816 um  293,472 um  277,861 um  293,514 um   323,196 um  333,768 um
mutants, all / control         29 / 18     29 / 17     29 / 17     29 / 17      29 / 17     29 / 17
final DEF, sha256              62074aaf    d0221532    114ab4e9    32df0950     66185e6d    e9cebf24
=============================  ==========  ==========  ==========  ===========  ==========  ===========

The free-spare reach of the metal changes, which the floorplan check now
reports, is 24.9 um (eco1) and 25.0 um (fast-eco1) for the AND2s, with 4 and
2 registers beyond the plan's 24 um. The spare survey's trial gate passes
over the taken ``spare_r0c1_and2_0`` there and uses ``spare_r0c2_and2_0``.

3. Release run (i)
==================

One ``make signoff`` ran in a clean clone of commit 5df55b1 beside the
locked limits, with an empty build folder, from 00:56 to 01:51 UTC (55
minutes). It ended with exit status 0, and the clone's tree was still clean:

::

    handoff-check: build/fast_pileup/flow/handoff/ecf_tile.lef against build/flow/handoff/ecf_tile.lef
    PASS  size 156.978 x 99.36 um in both
    PASS  pins 806 of 806 with the same direction, use, layers and 814 shapes in both
    base:
    SIGNOFF PASS ecf_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    fast:
    SIGNOFF PASS ecf_tile_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    eco1:
    SIGNOFF PASS ecf_tile-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    fast-eco1:
    SIGNOFF PASS ecf_tile_fast-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    pileup:
    SIGNOFF PASS ecf_tile-pileup: 30 passed; not applicable: antenna, rebuilt, levels, faults
    fast-pileup:
    SIGNOFF PASS ecf_tile_fast-pileup: 30 passed; not applicable: antenna, rebuilt, levels, faults
    floorplan    passed       1 s
    slvt         passed       1 s
    scan         passed       1 s
    reset        passed       0 s
    spares       passed       4 s

The own scripts passed on every layout as on the last one shown. The six
final DEFs are those of run h (62074aaf, d0221532, 114ab4e9, 32df0950,
66185e6d, e9cebf24), and so are the slack, skew, drop and power of the table
above, which the release bars compared with ``runs/signoff.csv``. Under the
release bars the mutant survey counts 27 of 30 and 17 of 20 in every layout
(18 of 20 in the base and the grade), as in release 1.2. The pileup grade's
hand-off folder holds the GDS, LEF, netlist, SPEF, both SDC files, the
timing views at SS and FF and their clock reports, each written in a session
of its own, and a manifest that names commit 5df55b1 with a clean tree and
the layout e9cebf24.

4. CI (j)
=========

``.ci/run`` ran in a clean clone of 5df55b1 beside the locked limits, with
HOME an empty folder, after run i had ended. It passed in 838 s:

::

    tools        passed       1 s
    model        passed       4 s
    signoff      passed     247 s
    pileup       passed     104 s
    eco1         passed     145 s
    reset        passed       0 s
    flow         passed      19 s
    equivalence  passed      12 s
    early        passed      60 s
    floorplan    passed       1 s
    slvt         passed       1 s
    scan         passed       0 s
    faults       passed      59 s
    fast         passed      93 s
    fast-pileup  passed      93 s

The ``fast-pileup`` step holds the pileup grade's lock check, its flow
through global placement on the pileup netlist and sign-off's early run on
that placement (5 passed, the rest not run, as ``--early`` gives). The
``faults`` step showed both new spare faults caught:

::

    fault spare_flop caught: FAIL  chains               8 chains of 773 to 774 flops, 6186 of 6187 flops and 2 of 2 lockup latches on them, off the chains: spare_r2c3_flop_0
    fault spare_kind caught: FAIL  free reach core      5556 registers, each within 22.7 um of a free spare of every kind (the worst: xor2), 0 beyond 24.0, no free and2 left
    check-scan-fault caught by the trace: FAIL  chains       8 chains, 6188 of 6189 scan flops and lockup latches on them, 30 spare flops free and 1 taken, off the chains: spare_r2c3_flop_0

5. Not done
===========

The release run and CI ran one after the other on this machine, not on a
second one. DRC ran on the windows that sign-off samples at this die size,
as in every earlier release.
