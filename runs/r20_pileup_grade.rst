.. ============================================================================
.. r20_pileup_grade.rst  Pileup revision at 1.2 GHz, correlation, closure
.. ============================================================================

=====================================================
r20  The pileup revision at 1.2 GHz (fast-pileup)
=====================================================

1. Runs
=======

The pileup netlist (36,903 cells, with release 1.2's change and its spares)
laid out at ``clk`` 0.833 ns in the base outline and pins, eight threads a
layout, on a build folder that held release 1.2's layouts. Every sign-off
run below is a whole run of ``signoff/ecf_tile_fast_pileup.toml``.

=====  ==========================================  ========  =================================
Run    What                                        Commit    Result
=====  ==========================================  ========  =================================
p      correlation on release 1.2's pileup layout  eae4755   flow 7.3 ps pessimistic on the
       (DEF 66185e6d), flow against sign-off                 mean, -23.0 to +1.6 ps (2)
a      the grade's settings unchanged, the flow's  working   sign-off: 29 passed, only
       own extraction                              tree      ``record`` failed; setup +47.7,
                                                             hold +8.5 ps; DEF b7200325
b      as a, routed stages extracted as sign-off   3f6b48a   sign-off as a, hold +10.2 ps;
       extracts them                                         placed density 66.4%, over the
                                                             floorplan check's 65% (4)
x1     as b, every repair may choose SLVT          working   64.1% placed; flow setup
                                                   tree      +23.6 ps, hold +10.1 ps
c      x1 from the committed Makefile              see 5     DEF e9cebf24, equal to x1;
                                                             sign-off in section 5
=====  ==========================================  ========  =================================

2. Correlation
==============

On release 1.2's pileup layout the flow's final timing and sign-off's
disagreed by up to 23 ps on single endpoints (run p). ``make correlation``
times the final layout in the flow's timer three ways, each mode in a
session of its own, setup at SS and hold at FF, over sign-off's 200 worst
endpoints of each mode: on the flow's parasitics, on sign-off's parasitics,
and as sign-off timed it. With sign-off's SPEF the flow's timer gives
sign-off's slack within 3 ps at three endpoints in four, so the gap is the
extraction, not the timer:

::

    mode   check   ends  sign-off      flow   flow@so    flow - sign-off: mean     min     max  <=3ps    flow@so - sign-off: mean     min     max  <=3ps
    func   setup    200      18.2      13.1      22.1                     -7.3   -23.0     1.6    15%                         0.2    -7.0     5.3    76%
    func   hold     200       2.5       0.2       2.5                      0.5    -4.3     6.2    96%                        -0.1    -2.9     0.6   100%

The parasitics were compared net by net (``flow/parasitics_compare.py``),
with each net's routed length on each layer and its vias read from the DEF.
Both extractions use the platform's rules file, and resistance agrees within
2% on every class of net. Capacitance does not. The layout tool's extraction
splits a wire's capacitance into ground and coupling differently, with 38%
more to ground and a third less coupling, and prices the lower layers
heavier and M6 and M7 lighter than sign-off's. Short nets on M2 and M3 read
heavier in the flow and long upper-layer nets lighter, which is the 15% of
release 1.2's open list:

::

    Totals (sign-off / flow): C total, coupling, ground, R
    all routed nets                         46345 nets  C flow    1.292 fF  sign-off/flow C  0.927  Cc  1.484  Cg  0.623  R  1.019
    clock nets                                299 nets  C flow    5.061 fF  sign-off/flow C  0.870  Cc  2.170  Cg  0.696  R  1.024
    length 0 to 5 um                        36207 nets  C flow    0.275 fF  sign-off/flow C  0.835  Cc  7.487  Cg  0.497  R  1.023
    length over 80 um                         769 nets  C flow   18.284 fF  sign-off/flow C  0.981  Cc  1.186  Cg  0.769  R  1.010
    mostly M2                                 113 nets  C flow    3.654 fF  sign-off/flow C  0.801  Cc  1.053  Cg  0.607  R  1.013
    mostly M6                                 647 nets  C flow    8.715 fF  sign-off/flow C  1.006  Cc  1.176  Cg  0.811  R  1.010
    mostly M7                                  69 nets  C flow    9.294 fF  sign-off/flow C  1.033  Cc  1.189  Cg  0.908  R  1.009

    total (fF per um)       M2       M3       M4       M5       M6       M7
    flow                0.2044   0.1526   0.2019   0.1624   0.1642   0.1433
    sign-off            0.1630   0.1405   0.1948   0.1496   0.1676   0.1489

The layout tool's coupling threshold, neighbour reach, context depth, exact
pricing and its three older extraction engines each left these ratios within
1.5% of the above, so no setting of its own extraction matches sign-off's.
Via resistance is not the cause (fits of 17.1 and 17.7 ohm for V1), nor is
the clock nets' layer, whose pre-route estimate stays on M5.

The pileup grade therefore has its routed stages extracted by the open
extractor with the platform's rules, as sign-off extracts them
(``flow/extract.tcl``, ``EXTRACTOR`` in the Makefile). The stage's DEF is
read beside the LEFs, each cut layer takes the platform's via resistance,
and the SPEF is read back into the flow's session. This costs about 13 s
an extraction, five extractions a layout. The other five layouts keep their
extraction, so that their stages do not move. On run b the two files are
the same net for net (every ratio 1.000), and the flow's final slack lies
within 1.4 ps of sign-off's worst setup slack and equals its worst hold:

::

    mode   check   ends  sign-off      flow   flow - sign-off: mean     min     max  <=3ps
    func   setup    200      47.7      46.3                      0.3    -9.2     5.0    82%
    func   hold     200      10.2      10.2                     -0.4    -3.4     0.3    88%

What stays apart is the timers' own spread on the same parasitics. The flow
reads single endpoints up to 9.2 ps worse and 5.0 ps better than sign-off at
setup, and 3.4 ps worse to 0.3 ps better at hold. Setup in ``shift``, whose
200 worst endpoints hold 4.6 ns of slack, differs by up to 53 ps at output
ports on either extraction, which decides nothing.

3. Measurement
==============

Run a laid out the pileup netlist with the grade's settings as they stand
(clock groups at the mean arrival, the SLVT stage at a 40 ps margin, the
``reg_clk`` aim of 50 ps, a hold margin of 10 ps in the ECO). It met timing
at every stage and was signed off whole with only the ``record`` item
failing, as the grade's first layout did in r14:

==========================  ==========  ========  ========================
Stage                       Setup WNS   Hold FF   Note
==========================  ==========  ========  ========================
global placement            -82.4 ps    -4.2 ps   before repair, 307 ends
detailed placement          +26.2 ps    -4.2 ps   after setup repair
clock tree                  +3.9 ps     +7.1 ps   744 hold buffers
global route                +1.3 ps     +5.5 ps   5 hold buffers
SLVT stage                  +40.3 ps    n/a       3.3% SLVT
detailed route and ECO      +43.2 ps    +10.0 ps  0 markers
sign-off                    +47.7 ps    +8.5 ps   29 of 30 checks
==========================  ==========  ========  ========================

The classes at global placement (``make REVISION=fast-pileup
global-classes``, placement wires, ideal clocks) beside the base grade's of
r14, and after the tree beside the release 1.2 grade's, in ps at SS, with
the endpoints within a fifth of the period:

=======================================================  =============  =============  =============  =============
Class (start -> end)                                     Base, global   Pileup,        Base, tree     Pileup, tree
                                                         (r14)          global         (release 1.2)  (run a)
=======================================================  =============  =============  =============  =============
lane ``mantissa_d`` -> ``product_t``                     -72.6 (83)     -82.4 (78)     +14.2 (99)     +14.8 (97)
lane ``w_ik`` -> ``product_a``                           -78.6 (72)     -77.9 (86)     +12.4 (97)     +15.7 (89)
lane ``w_jk_q3`` -> ``product_c``                        -74.6 (99)     -77.3 (100)    +12.8 (92)     +13.8 (92)
lane ``a_i`` -> ``product_b``                            -65.0 (52)     -60.8 (47)     +16.8 (51)     +21.2 (42)
lane ``a_k_q3`` -> ``product_d``                         -28.9 (97)     -55.3 (97)     +14.3 (96)     +15.4 (79)
pair engine ``pair_w`` -> ``term_low``                   n/a            -55.7 (19)     +16.8 (36)     +23.0 (35)
ratio ``u_pt_log`` -> ``log_tail_q``                     -62.8 (8)      -54.6 (10)     n/a            +36.9 (10)
lane ``e3`` -> ratio ``e3_sum_q``                        -55.3 (35)     -52.3 (35)     +14.9 (35)     +3.9 (36)
``result_ready`` -> ``out_data_q``                       +24.6 (32)     -6.4 (32)      +24.9 (32)     +31.2 (32)
input ``beat_q`` -> ``correction_q`` (pileup)            n/a            -61.2 (9)      n/a            +17.3 (10)
``u_regs.area`` -> ``correction_q`` (pileup)             n/a            -49.7 (1)      n/a            n/a
lane ``stage_accumulate_enable`` -> ``e3``               n/a            -18.8 (163)    +16.7 (60)     +25.8 (58)
input ``correction_q`` -> store ``entry_pt_sum``         n/a            -11.6 (190)    n/a            +41.1 (178)
(pileup)
``u_regs.bin_edge`` -> ratio ``stage_c2_threshold``      n/a            n/a            n/a            +29.4 (10)
(pileup)
ratio ``u_e2_log`` -> ``c2_tail_q`` (pileup)             n/a            +61.0 (6)      n/a            +41.3 (6)
sequencer ``context_q`` -> ratio ``u_e2_log`` (pileup)   n/a            +71.7 (7)      n/a            +43.6 (7)
=======================================================  =============  =============  =============  =============

The pileup patches add the pT correction's multiply (``beat_q`` and the area
register into ``correction_q``), its subtract and clip into the store's
``entry_pt_sum``, the dR2 cut, which lengthens the lanes' and the pair
unit's accumulate enables (``w_ik`` and ``pair_w`` into
``stage_accumulate_enable``, and on into ``e3``), and the C2 ratio (its
threshold compare and the E2 log's second tail). None of these is among the
worst at either stage. The worst classes are the base revision's, the lane
products and the pair engine, which the grade's flow closes as in r15: at
logic through 15 to 20 gates, they take repair at placement and the SLVT
stage's margin after the global route. Lane ``e3`` into the ratio sum is the
nearest after the tree (+3.9 ps), clock and distance as in r14, and the SLVT
stage takes it past 40 ps.

4. Fix: the area that closing took
==================================

Run b, with the extraction of section 2, met timing as run a did, but the
floorplan check failed its placed-density item:

::

    FAIL  placed density       66.4% (cells and taps 6403.3 um2 over core less macros 9641.1 um2), at most 65%

Against the pileup revision at 1.06 GHz (6,226.6 um2) the cells grew by
177 um2: 151 um2 of larger logic cells and 82 um2 of repair buffers, less
57 um2 of hold cells. The setup repair at detailed placement alone added
199 um2 (1,907 buffers removed, 2,276 inserted, 7,796 cells sized up),
to reach a slack that the SLVT stage, which costs no area, then raised by
another 39 ps. Giving that slack back after the SLVT stage
(``repair_timing -recover_power`` at a 25 ps margin, a scratch script on run b's
global routes) recovered 22 um2 only, since it resizes and keeps the
buffers.

The cause is the order: the repairs at placement, after the tree and on the
global routes meet 0.833 ns by area, because only the SLVT stage may choose
SLVT. In the pileup grade every repair may choose SLVT as well (run x1,
then c). The repair at detailed placement then meets the period by the
threshold alone, with no area added, and the SLVT stage runs as before on
what is left under its margin. The idea was judged on x1's global routes
(64.1% placed, +12.4 ps before the SLVT stage) before x1 was routed:

===============================  ==================  ==================
Figure (flow, SS setup)          b, SLVT stage only  c, SLVT in repairs
===============================  ==================  ==================
cells after detailed placement   6,289.7 um2         6,090.5 um2
setup WNS, detailed placement    +26.2 ps            +31.5 ps
cells, final                     6,403.3 um2         6,177.2 um2
placed density, final            66.4%               64.1%
setup WNS, clock tree            +3.9 ps             +19.0 ps
setup WNS, global route          +1.3 ps             +12.4 ps
setup WNS after the SLVT stage   +40.3 ps            +27.4 ps
SLVT share of the cells          3.3%                17.9%
leakage at TT, cells             28.2 uW             65.1 uW
leakage at SS, cells             240.4 uW            440.4 uW
hold cells, final                818 (60.5 um2)      851 (63.5 um2)
setup WNS, final                 +46.3 ps            +23.6 ps
hold FF WNS, final               +10.2 ps            +10.1 ps
===============================  ==================  ==================

The SLVT share stays well under the specification's 32%, which stands for
the chip's leakage budget, and the cells' leakage is 0.13% of the tile's
power on the workload. After the SLVT stage 43 endpoints stay under its
40 ps margin, whose cones are all SLVT already. The final setup slack is
lower than run b's because the repairs stop at their target and the SLVT
stage no longer finds every cone in RVT or LVT.

5. Hold
=======

The ECO repairs hold at FF up to 10 ps on the extracted wires, as in the
base revision's grade. The margin holds two allowances. With the extraction
of section 2 the flow's hold slack lies within 3.4 ps of sign-off's on the
200 worst endpoints of run b and within 3.8 ps on those of run c, where the
flow reads the two scan inputs' first registers 3.8 ps better than sign-off
(chains 7 and 4, +10.3 against +6.5 ps); on release 1.2's pileup layout,
with the layout tool's extraction, the spread was 4.3 ps worse to 6.2 ps
better. The rest, about 6 ps, is kept for the chip's flat timing, where a
block's hold can read a few ps worse than alone. The shift round keeps the
cells that input ports drive, as in the pileup revision
(``ECO_KEEP_PORT_LOADS``).

===========================  ================  ================  ================
Hold buffers (cells)         Base grade        Pileup grade,     Pileup grade,
                             (release 1.2)     run b             run c
===========================  ================  ================  ================
clock tree stage             769               744               764
shift round after the tree   31                18                32
global route                 5                 5                 15
ECO, ``func``                53                33                18
ECO, ``shift``               0                 4                 1
all (flow logs)              858               804               830
===========================  ================  ================  ================

6. Sign-off of run c
====================

Run c rebuilt the layout of run x1 from commit 1dd5d33 (the same final DEF,
e9cebf24) and signed it off whole with ``make REVISION=fast-pileup
signoff-revision SIGNOFF_FLAGS=``, without the release bars, since
``runs/signoff.csv`` held no row for it yet:

::

    PASS  frozen       4 of 4 items passed, 122 s
    PASS  slack        36 of 36 items passed, 137 s
    PASS  lvs          7 of 7 items passed, 206 s
    PASS  equiv        6 of 6 items passed, 296 s
    PASS  bench        16 of 16 items passed, 422 s
    PASS  drc          3 of 3 items passed, 498 s
    PASS  ir           2 of 2 items passed, 580 s
    PASS  mutants      2 of 2 items passed, 672 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF FAIL ecf_tile_fast-pileup (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

    floorplan    passed       2 s
    slvt         passed       0 s
    scan         passed       2 s
    reset        passed       0 s
    spares       passed       4 s

The only failed item is the missing record row, which the record run of
r21 writes. Sign-off's figures: setup +33.0 ps at SS (+129.2 at TT, +174.2
at FF), hold +6.5 ps at FF and +13.2 ps at SS in both modes, port skew 26.1
ps, clock slew at TT 40.8 ps, interval 94 and latency 193 cycles, 36,903
cells synthesized and 42,818 placed, static drop 10.5 mV (1.51%), 51.4 mW on
the workload, 0 DRC markers, mutants 29 of 30 and 17 of 20. The floorplan
check passed all 37 items, the placed density at 64.1%, and the SLVT check
counted 17.9%.

The flow's final slack and sign-off's on this layout (``make
REVISION=fast-pileup correlation``), over sign-off's 200 worst endpoints:

::

    mode   check   ends  sign-off      flow   flow - sign-off: mean     min     max  <=3ps
    func   setup    200      33.0      23.6                     -1.3    -6.1     0.1    82%
    func   hold     200       6.5      10.1                      0.3    -1.2     3.8    91%

The flow's worst setup endpoint lies 9.4 ps below sign-off's worst, at an
endpoint that sign-off reads better, so the flow is the pessimistic side at
setup.

7. Pictures
===========

The global route of run c left 36 gcell edges over the adjusted capacity,
all with free tracks, and 19 after its repair (the pileup revision at
1.06 GHz: 103 and 22). Its tightest area lies at the east edge of the south
band (149.3, 16.0 um, 108% of what detailed routing can fill, 0.4% of the
die over 100%), and the first detailed route ended at 0 markers. The
congestion map of ``make signoff`` shows the load over the tables and in
the middle band between the table rows, where the pair unit sits.

The final layout with the 31 spare clusters marked (``make
REVISION=fast-pileup spare-picture``), the layout picture and the
congestion map of ``make signoff``:

.. image:: ecf_tile_fast_pileup_spares.png
   :width: 600

.. image:: ecf_tile_fast_pileup_layout.png
   :width: 480

.. image:: ecf_tile_fast_pileup_congestion.png
   :width: 480

8. Not done
===========

The SLVT stage was not run with a lower margin or share, and no run tried a
smaller setup target for the repairs with SLVT open, so the leakage of this
layout is not the least that meets timing. No RTL change was needed, so the
locked bench ran on the pileup revision's RTL as it stands.
