.. ============================================================================
.. r22_tag_enable.rst  Release 1.4's tag enable in metal only
.. ============================================================================

==============================================
r22  The tag enable in metal, wires kept
==============================================

1. Runs
=======

Release 1.4 adds ``CONTROL`` (0x05, bit 0 ``TAG_ENABLE``) to the four
shipping layouts of release 1.3 in metal only (ECF Tagger Tile
Specification, section 13). The change needs a routing step that keeps
every existing wire, since release 1.2's stage routed each changed net whole
on M2 to M7 and changed eight masks (r18). All runs used eight threads for
the layout tool.

=====  ==============================================  ========  ==============================
Run    What                                            Commit    Result
=====  ==============================================  ========  ==============================
a      ``make metal-trial``: release 1.2's change by   cee7426   6 layers changed (M2 to M4,
       the kept-wire stage from the base layout                  V1 to V3), against 8
b      first layouts of the four changes, one fault    53b3cd6   see section 3
       at a time                                       to
                                                       cee7426
c      whole sign-off of ``ecf_tile-eco2`` and         a030c66   SIGNOFF PASS for both, own
       ``ecf_tile_fast-eco2`` with ``--record``                  scripts passing
d      whole sign-off of the two pileup changes with   a030c66   electrical failed: slew at the
       ``--record``, then again                                  flop's SI, 432 and 405 ps
                                                       cee7426   SIGNOFF PASS for both, own
                                                                 scripts passing
e      ``make signoff SIGNOFF_FLAGS=--record``, ten    6e832d5   SIGNOFF PASS for all ten,
       layouts, on the build folder of run d, at                 every own script passing,
       lower priority beside runs f and g                        rows unchanged, 160 min
f      ``make signoff`` from a clean clone beside the  6e832d5   SIGNOFF PASS for all ten
       locked limits, empty build folder, release                under --release, 107 min
       bars
g      ``.ci/run`` in a clean clone beside the locked  f6e6aa0   passed in 1,656 s, beside
       limits, empty HOME                                        runs e and f
=====  ==============================================  ========  ==============================

2. The kept-wire stage and the trial (a)
========================================

``flow/metal_change.sh`` patches the spares on the routed start layout
(``flow/metal_change.tcl`` with ``flow/spare_patch.tcl``), and a pin that
moves to a new net is cut from its old one: the pieces of the old net's
wire that overlap the pin go, and so do the pieces that then lead nowhere
(a cluster's tie net, and a net cut down to the vias on its pins, are
routed again whole within M2 to M4). A scratch layout is then read from the
DEF in which every other net's wiring is special wiring, so the router
keeps it and routes around it (``flow/metal_route.tcl``). Each net that
gains pins keeps only its new pins, its held wiring goes to a held net of
its own, and one straight piece of that wiring on M2 to M4, the nearest to
the new pins, becomes a pin of the net, so that the router joins the new
branch to the existing wire there. ``flow/metal_splice.py`` appends the new
pieces to the layout's DEF and cuts the joined piece at the join, since the
extractor joins paths only at shared points. ``flow/metal_merge.tcl`` checks
the spliced layout whole with the router's checker and the antenna check,
and compares every other net with the start. The open extractor that
sign-off runs must then find every pin of every net in its resistors
(``flow/spef_opens.py``).

The trial made release 1.2's change (``eco/eco2/trial_eco1.tcl``, the gate
and connections of ``eco/eco1/patch.tcl``) from the base layout. It took
``spare_r0c2_and2_0`` (the stage weighs the distance to a gate's load four
times, so the AND2 10 um from the register beat release 1.2's 18 um one),
routed its three nets and the cluster's tie net, and left no marker and no
unjoined pin.

=========  =====================================  =================================
Layer      release 1.2 (eco1, r18)                trial (a)
=========  =====================================  =================================
M2         30 shapes                              118 shapes
V1         7                                      47
V2         16                                     24
M3         36                                     88
V3         8                                      33
M4         18                                     52
V4         4                                      unchanged
M5         6                                      unchanged
layers     8 of 40                                6 of 40
=========  =====================================  =================================

The trial changes more shapes on M2 to M4, because the tie net of the
spare's cluster is routed again whole, and no shape above M4.

3. Faults found on the way (b)
==============================

Every try was judged on the spliced layout and, once it passed there, on
sign-off. Each fault below was found once and fixed at its cause.

=====================================  =====================================  ==================================
Fault                                  Cause                                  Fix
=====================================  =====================================  ==================================
no access to a pin where a branch      the held via and wire of the pin's     the branch joins a straight
joined an existing pin (DRT-0073)      own net, now another net in the        piece of the held wire, made a
                                       scratch layout, covered it             pin of the net
the cut of the eco1 gate's net         release 1.2 routed that net up to M6   each pass bit is gated at the
would take M5 and M6 pieces            in the grade                           error (or empty) term of the
(``fast-eco1``)                                                               gate that drives its register
setup -108 and then -52 ps at the      a gate at the read-data register's D   the read-back enters a product
pileup's read-data register            on a path with 122 ps, and new loads   term of read bit 0 with 311 ps
                                       on the address bits                    (240 ps in the grade)
markers between new nets at one        two spares of one cluster side by      the next try passes over the
cluster                                side                                   nearest spare, or joins a branch
                                                                              elsewhere (``next-try``)
12 nets with a pin out of their        the router drew the branch over the    such pieces and duplicates are
resistor tree at sign-off              joined piece, and the extractor could  dropped; the stage checks every
(``ecf_tile-eco2``)                    not order two paths on one metal       join with the open extractor
slew 373 ps at loads of the flop       the flop's weak QN drove the scan      a spare buffer beside the flop
(limit 320 ps)                         wire and the read-back                 drives the chain, a NOR3 beside
                                                                              the register bank the read-back
setup -40.5 ps in a lane of the        the scan link's 94 um branch on a      a spare buffer beside the flop
pileup grade                           lane register's QN (27 fF)             ahead takes the long wire
chains 774/57/223/... in the patch     the forward trace took functional      chains traced back from
                                       inverters for chain cells              ``scan_out``: 774/774/773x6
slew 432 ps at the flop's SI in the    the shortest chains' nearest link lies spare repeaters split scan
pileup layouts                         158 to 166 um away                     wires over 120 um
=====================================  =====================================  ==================================

4. The four changes
===================

Each change takes a spare scan flop for ``TAG_ENABLE``, clocked from the
nearest leaf of the free ``clk`` tree among those of ``u_regs`` (the report
names it), and stitched into a shortest chain, which then holds as many
flops as the longest. The decode, write, reset, read-back and pass terms
take spare gates. The figures below are the stage's own, on its own
extraction; section 5 gives sign-off's.

=================================  ============  ============  ============  ============
Figure                             eco2          fast-eco2     pileup-eco2   fast-pileup-
                                                                             eco2
=================================  ============  ============  ============  ============
start                              eco1          fast-eco1     pileup        fast-pileup
spares taken (flop, gates,         17            17            20            19
buffers)
nets changed                       41            41            49            46
clock leaf of the flop             clknet_       clknet_       clknet_       clknet_
                                   leaf_79_clk   leaf_48_clk   leaf_18_clk   leaf_67_clk
chain joined, flops after          7, 774        7, 774        7, 828        7, 828
scan wire repeaters                0             0             2             2
tries of the stage                 1             1             4             1
markers on the spliced layout      0             0             0             0
unjoined pins (open extractor)     0             0             0             0
slack through the spares, setup    +131.8 ps     +66.3 ps      +56.2 ps      +85.3 ps
at SS (least of both modes)
slack through the spares, hold     +76.2 ps      +28.7 ps      +67.4 ps      +46.5 ps
at FF (least of both modes)
layers changed (GDS XOR)           M2-M4,        M2-M4,        M2-M4,        M2-M4,
                                   V1-V3         V1-V3         V1-V3         V1-V3
=================================  ============  ============  ============  ============

No path through the new logic is short at FF, so no delay spare was taken.
The reach of the remaining spares, the floorplan check and the spare survey
pass on all four (section 5).

.. image:: ecf_tile_eco2_change.png
   :width: 600

The picture shows ``ecf_tile-eco2`` with its changed nets: the register
bank's decode along the south edge and the scan wire north to the lane
register ahead of the flop in its chain. The other three are
``ecf_tile_fast_eco2_change.png``, ``ecf_tile_pileup_eco2_change.png`` and
``ecf_tile_fast_pileup_eco2_change.png``.

5. Sign-off
===========

Runs c and d signed off each new layout whole with ``--record`` and wrote
its rows of ``runs/signoff.csv`` (0dc0597). Run d's first pass, on layouts
of a030c66, failed only the electrical group on the pileup layouts (the
scan wire's slew, section 3); the layouts of cee7426 passed. In every
whole run the floorplan, SLVT, scan and reset scripts and the spare survey
passed, and the scan trace found the chains at 774/774/773x6 (base) and
828/828/827x6 (pileup) flops after the change.

=================================  ============  ============  ============  ============
Figure (sign-off)                  eco2          fast-eco2     pileup-eco2   fast-pileup-
                                                                             eco2
=================================  ============  ============  ============  ============
setup, worst of both modes         +28.0 ps      +45.6 ps      +18.2 ps      +34.6 ps
  (start)                          (+28.0)       (+45.6)       (+18.2)       (+33.0)
hold, worst of both modes          +3.5 ps       +7.7 ps       +2.5 ps       +6.6 ps
  (start)                          (+3.4)        (+7.6)        (+2.5)        (+6.5)
port-register skew                 29.4 ps       24.8 ps       24.4 ps       26.5 ps
static IR drop, worst rail         1.39%         1.23%         1.33%         1.51%
power on the workload              47.5 mW       50.4 mW       48.4 mW       51.4 mW
frozen (base layers, pins, M5-M9,  pass          pass          pass          pass
V4-V8)
equiv with the changed RTL         pass          pass          pass          pass
crossings                          pass          pass          pass          pass
bench and gatesim                  pass          pass          pass          pass
coverage, lines and branches       100% / 100%   100% / 100%   100% / 100%   100% / 100%
mutants, all / control             29 / 17       29 / 17       29 / 17       29 / 17
DRC, LVS                           pass          pass          pass          pass
verdict                            SIGNOFF PASS  SIGNOFF PASS  SIGNOFF PASS  SIGNOFF PASS
=================================  ============  ============  ============  ============

Setup and hold of each layout are within 0.1 ps of its start's, except
the pileup grade's setup, which is 1.6 ps better. Which path sets the
pileup grade's worst setup after the change was not read.

The release run (f), one ``make signoff`` from a clean clone of 6e832d5
beside the locked limits with an empty build folder, built the ten layouts
from the RTL to GDS and gave SIGNOFF PASS under ``--release`` for each (30
checks passed each, the figures within the bar of ``runs/signoff.csv``),
with the floorplan, SLVT, scan and reset scripts and the spare survey
passing on every layout and the hand-off pin check at 806 of 806 pins for
all nine abstracts against the base. It took 107 minutes, beside runs e and
g. Every final DEF equals that of the working build:

==================  ========  ==================  ========
Layout              DEF       Layout              DEF
==================  ========  ==================  ========
ecf_tile            62074aaf  ecf_tile-eco2       eac3ea3b
ecf_tile_fast       d0221532  ecf_tile_fast-eco2  eeed451b
ecf_tile-eco1       114ab4e9  ecf_tile-pileup-    eb97415c
                              eco2
ecf_tile_fast-eco1  32df0950  ecf_tile_fast-      7855e1a7
                              pileup-eco2
ecf_tile-pileup     66185e6d
ecf_tile_fast-      e9cebf24
pileup
==================  ========  ==================  ========

The record run (e) gave SIGNOFF PASS for the same ten layouts with every
own script passing, and rewrote ``runs/signoff.csv`` with rows equal to the
committed ones, those of runs c and d and of release 1.3. It ran at lower
priority beside runs f and g, so its 160 minutes are no measure of its
length alone. The six layouts of release 1.3 came out byte for byte. The mutants at the
release, without the lane clock-gate bench, are 27 of 30 and 17 of 20 on
each new layout. The hand-off folder of each new layout holds its views,
its ECO report and changed layers, and a manifest that names commit
6e832d5 with a clean tree.

6. Not run or open
==================

- The router's checker counts a branch lying on the piece that it joins as
  an overlap of one net, and a stub left by a cut that closes a loop as a
  dead end (7 in the pileup grade). Both are counted apart and not
  removed. Sign-off's DRC passed on all four layouts.
- The stage's retries are rules, not a search: a try that leaves markers
  passes over the spare nearest to the first marker, or joins the branch
  of that marker's net elsewhere. The pileup revision needed four tries.
- The pileup revision's read-back names a product term of the read
  multiplexer by its cell (``u_reg_port._0501_/E``), chosen from release
  1.3's slack; a netlist synthesized again would need the term found anew.
- The scan wires of the new registers run 104 to 166 um on M2 to M4 with
  two to four spare buffers. Shift timing through them meets hold by
  +28.7 ps at FF at least, at 100 MHz.
- DRC ran on 36 of the die's 160 windows, as sign-off samples a die of this
  size, so most of each change's new wiring was checked by the router's
  checker alone.
