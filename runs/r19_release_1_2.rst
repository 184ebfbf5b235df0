.. ============================================================================
.. r19_release_1_2.rst  Pileup closure, five-layout sign-off, release 1.2
.. ============================================================================

=======================================================
r19  Pileup closure and the five layouts of release 1.2
=======================================================

1. Runs
=======

This record holds the runs that decided release 1.2 after r18, on a machine
whose build folder started empty: every layout was rebuilt from the
committed files, eight threads a layout, and the base and grade came out
byte for byte as in r18 (final DEFs 62074aaf and d0221532).

=====  ==========================================  ========  ===========================
Run    What                                        Commit    Result
=====  ==========================================  ========  ===========================
a      pileup rebuilt as in r18, sign-off's        e6992ba   setup -6.67 ps at func SS,
       slack group alone                                     as in r18
b      the failing path in the flow's timing,      e6992ba   flow +20.6 ps, sign-off
       final database and parasitics                         -6.7 ps (section 2)
c      three shift ECO variants on a copy of the   e6992ba   two unchanged, one +77.1 ps
       pileup's filled database                              (section 2)
d      the kept port loads in every revision       working   base DEF changed (6311b88f),
                                                   tree      rule made pileup-only
e      base rebuilt with the pileup-only rule      26c8d74   base DEF 62074aaf again
f      pileup rebuilt and signed off whole         26c8d74   all checks pass but the two
                                                             pending rows, which no
                                                             longer fail
g      CI step of both metal-change configs        5fa1b32   passed, 219 s at 4 jobs
h      make signoff SIGNOFF_FLAGS=--record, five   4f1ea46   SIGNOFF PASS for all five,
       layouts                                     (note)    every own script passing
i0     make signoff from a clean clone in a        39ba3dc   lock not applicable (no
       folder without the locked limits beside               locked copy to compare);
       it                                                    base and grade PASS;
                                                             stopped, run again as i
j0     .ci/run in the same kind of clone, empty    39ba3dc   842 s; every step passed
       HOME                                                  but ci-fast, whose lock-only
                                                             run judged nothing and
                                                             failed; ci-fast alone in a
                                                             clone beside the lock
                                                             passed in 115 s
i      make signoff from a clean clone beside      39ba3dc   see section 5
       the locked limits, five layouts, release
       bars
j      .ci/run in a clean clone beside the         39ba3dc   see section 6
       locked limits, empty HOME
=====  ==========================================  ========  ===========================

Run h started on 4f1ea46. The fix of the source copies (facf942) and the
text of the specification's section 7.7 (04140ea) landed while the base and
the grade were being signed off, so the sign-offs of the metal changes and
the pileup revision ran on the tree of 04140ea. Neither commit moves a
layout. Run h wrote the rows of ``runs/signoff.csv`` (39ba3dc), which run i
compares against.

2. The pileup revision's setup miss
===================================

Run a gave the miss of r18 again, on one endpoint:

::

    Startpoint: scan_in[0] (input port clocked by clk)
    Endpoint: u_reg_port.request_address[7]$_DFFE_PP_ (clocked by reg_clk)
    Path Group: path delay
      0.3495 ^ u_lane[5].u_unit.cut[6]$_DFFE_PP_/CLK   (reference pin)
      0.7295 ^ input external delay
      0.8701 ^ input3549/Y (HB1xp67_ASAP7_75t_R)   cap 11.89 fF, slew 275 ps
      0.8792 ^ u_reg_port.request_address[7]$_DFFE_PP_/SI
      0.8725   data required time (max_delay 0.943, setup 70.5 ps)
     -0.0067   slack (VIOLATED)

The path is the functional crossing from a ``clk`` input into the register
port's first chain register, bounded to one period by the constraints. The
flow's timing of the same database (run b) counted the reference pin's
latency as sign-off does (0.7263 against 0.7295 ns), but gave the net
10.18 fF against sign-off's 11.89, so the weak cell's delay was 123.7 ps
against 139.6 and the slack +20.6 ps. The cell was put there by the ECO's
shift round: the filled database had a ``BUFx6f_ASAP7_75t_L``, and the
shift hold repair turned it into an ``HB1xp67`` to mend a 17.5 ps hold miss
on this path, driving the whole 10 fF wire. The shift round does not time
the functional mode again, and the check after the ECO reads the flow's own
parasitics.

Run c tried the shift round on a copy:

=====================================  ================  ======================
Shift hold repair                      Cell at the port  Functional slack, flow
=====================================  ================  ======================
as released                            HB1xp67           +20.6 ps
with ``-skip_size_down``               HB1xp67           +20.6 ps
with ``-match_cell_footprint``         HB1xp67           +20.6 ps
port loads kept (dont_touch)           BUFx6f, and one   +77.1 ps
                                       HB3xp67 at SI
=====================================  ================  ======================

Keeping the cells that input ports drive lets the hold cell go in at the
sink, where it drives 0.6 fF, and leaves the wire strongly driven. Applied
to every revision (run d), the rule moved one of the base's shift hold
cells, which gave two cells in place of one and a new base DEF. The base
revision's and the grade's base layers are fixed, so the rule is set for
the pileup revision alone (``ECO_KEEP_PORT_LOADS`` in the Makefile), and
run e gave the base's DEF 62074aaf again.

3. The pileup bench
===================

The error-jet test was a run of its own in the pileup bench, 13 runs
against the bound of 12. It now runs first inside the pileup run, from the
reset state, and the reset values go out before the area part
(``eco/pileup/eco1_tb.patch``). In the simulator the pileup run passed with
2 jets checked for each cause in each pT bin, 489 jets in all. Run f's
bench group passed with 12 runs.

4. Record run (h)
=================

Every layout gave SIGNOFF PASS, with the floorplan, SLVT, scan and reset
scripts passing on each and the hand-off pin check at 806 of 806 pins for
the pileup revision, the grade and both metal changes against the base.

=================================  ==========  ==========  ==========  ===========  ==========
Figure                             base        grade       eco1        fast-eco1    pileup
=================================  ==========  ==========  ==========  ===========  ==========
setup, worst of both modes         +28.0 ps    +45.6 ps    +28.0 ps    +45.6 ps     +18.2 ps
hold, worst of both modes          +3.4 ps     +7.6 ps     +3.4 ps     +7.6 ps      +2.5 ps
port-register skew                 29.3 ps     24.7 ps     29.3 ps     24.7 ps      24.2 ps
clock slew at registers            40.2 ps     46.2 ps     40.1 ps     46.2 ps      40.8 ps
static IR drop, worst rail         1.39%       1.23%       1.39%       1.23%        1.33%
power on the workload              47.4 mW     50.4 mW     47.4 mW     50.4 mW      48.4 mW
cells synthesized                  34,640      34,640      34,687      34,687       36,903
cells placed                       39,704      40,985      39,704      40,985       42,956
wire length                        277,816 um  293,472 um  277,861 um  293,514 um   323,196 um
final DEF, sha256                  62074aaf    d0221532    114ab4e9    32df0950     66185e6d
=================================  ==========  ==========  ==========  ===========  ==========

The metal changes' frozen checks found 0 changes in base layers, pins, pin
order and outline; equivalence proved every output, register and macro
input of each layout equal to the changed RTL's netlist. The metal ECO
stage took ``spare_r0c1_and2_0`` in both (18.3 and 16.7 um from its load),
rerouted the 4 changed nets and no other, and changed M2 to M5 and V1 to V4
(8 of 40 GDS layers), as in r18.

The spare survey (``make check-spares``), which ``make signoff`` does not
run, was run by hand afterwards on the base, grade and pileup layouts of run
h and passed on each: 558 spares on 31 tie nets of 36 sinks, no spare of
another cell, 31 spare flops unclocked and off the chains. On the pileup
revision, whose RTL already holds the change, its trial gate is only a
measure of reach.

The mutant survivors are those of ``runs/r04_function_signoff.rst``
(operand cap, e3 update while idle, lane 1 read address, bit 2 of
triple_i), each changing no port in a cycle that a test can observe.

5. Release run (i)
==================

One ``make signoff`` ran in a clean clone of commit 39ba3dc beside the
locked limits, with an empty build folder, from 21:07 to 21:52 UTC (45
minutes, with run j on the same machine for 15 of them). It ended with exit
status 0:

::

    handoff-check: build/eco1/flow/handoff/ecf_tile.lef against build/flow/handoff/ecf_tile.lef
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

(Excerpt. The pin check printed the same two PASS lines for the pileup,
grade and fast-eco1 abstracts, and the floorplan, slvt, scan and reset
scripts printed "passed" under each of the five layouts.) The lock check
compared both locked limit files in every run. The five final DEFs are those
of run h, byte for byte, and every sign-off figure of section 4 came out the
same. At the release bars, which count the design's own bench alone, the
mutant figures are 27 of 30 (all) in each layout, and 18 of 20 (control) in
the base and the grade against 17 of 20 in the metal changes and the pileup
revision, whose RTL holds the change. The survivors are those named in
section 4. The clone's tree stayed clean: the pictures that the run drew
equal the committed ones.

The hand-off folders of the three shipping layouts hold manifests that name
the clean commit, for example:

::

    ecf_tile hand-off views, eco1 revision

    revision    eco1
    commit      39ba3dc533f1 (39ba3dc533f1236ee22b008e4df1f7a95f773ff6)
    tree        clean
    run         make REVISION=eco1 gds handoff, 2026-12-22 21:13:24 UTC
    layout      build/eco1/flow/11_eco.def sha256 114ab4e9df570ada...

and the ECO report and the changed-layer list, the latter for both metal
changes:

::

    layer      name                   shapes   area um2
     20/0      M2 drawing                 30     0.1599
     21/0      V1 drawing                  7     0.0023
     25/0      V2 drawing                 16     0.0052
     30/0      M3 drawing                 36     0.2765
     35/0      V3 drawing                  8     0.0035
     40/0      M4 drawing                 18     0.6221
     45/0      V4 drawing                  4     0.0023
     50/0      M5 drawing                  6     0.0091

    8 of 40 layers changed

6. CI (j)
=========

``.ci/run`` ran in a clean clone of 39ba3dc beside the locked limits, with
HOME an empty folder, while run i signed off the base and the grade on
the same machine. It passed in 874 s:

::

    tools        passed       0 s
    model        passed       5 s
    signoff      passed     288 s
    pileup       passed     119 s
    eco1         passed     147 s
    reset        passed       1 s
    flow         passed      32 s
    equivalence  passed      24 s
    early        passed      96 s
    floorplan    passed       1 s
    slvt         passed       0 s
    scan         passed       2 s
    faults       passed      73 s
    fast         passed      86 s

The ``eco1`` step holds the lock, design and bench groups of both
metal-change configurations and ``error-pass-fault``, which printed
"16 error jets passed on the frozen RTL, BENCH FAIL: 40 errors". The flow
step places through global placement, the spare stage included, and the
floorplan step's spare items passed on that placement.

Run j0 shows that a lock-only run finds nothing to judge where the locked
limits are not beside the clone, and fails; CI is meant to run where they
are.
