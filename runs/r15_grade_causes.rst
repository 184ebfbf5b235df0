.. ============================================================================
.. r15_grade_causes.rst  The 1.2 GHz grade's classes fixed at their causes
.. ============================================================================

======================================================
r15  The 1.2 GHz grade's classes fixed at their causes
======================================================

1. Runs
=======

Each idea was laid out on the base revision's netlist with the grade's
constraints, eight threads, and judged at global route (setup at SS with
global-route wires, after that stage's repair), in the order placement,
clock, threshold flavour, then sizing and restructuring, with an RTL change
only where a path could not close at the cell level. The runs were made from working copies of commits 60995bd
to 37cd0db with the settings named, each in a build folder of its own. The
runs marked *kept* make up the flow of commit 37cd0db; the others are
recorded because they decided something.

==========  ================================================  ===========  ========  ====================
Run         Settings (on top of r14)                          GRT setup    Hold FF   Outcome
==========  ================================================  ===========  ========  ====================
r14         none (the 1.06 GHz flow at 0.833 ns)              +8.5 ps      +5.4 ps   reference
E1          SLVT stage after the tree, margin 40 ps           +10.5 ps     +6.1 ps   see 4
E2          tree builder's useful skew, 40 ps                 -3.1 ps      +5.9 ps   dropped
E3          synthesis at 0.833 ns (35,191 cells, +551)        +8.4 ps      +7.5 ps   dropped
E5          late groups and E1                                +4.0 ps      +5.9 ps   see 4
E6          late groups alone                                 +3.3 ps      +5.5 ps   kept, see 3
E7          tree skew bound 40 ps, late groups, E1            +9.1 ps      +6.8 ps   see 5
E8          tree skew bound 40 ps, E1                         +8.9 ps      +5.4 ps   see 5
E9          E7 with the SLVT stage after global route         +40.1 ps     +6.7 ps   dropped, see 5
E10         late groups, SLVT stage after global route        +9.7 ps      +5.5 ps   kept
E12         E10, register port aimed 20 ps early at SS        +19.8 ps     +7.1 ps   see 7
E13         E10, register port aimed 45 ps early at SS        +21.1 ps     +6.0 ps   see 7
E15         E10, register port aimed 50 ps early at FF        +23.4 ps     +6.0 ps   kept, see 7
E16         E15 with the ECO's hold margin at 10 ps           (E15's)      (E15's)   kept, see 7
==========  ================================================  ===========  ========  ====================

The GRT figure of E9, E10 and E12 to E15 is taken after the SLVT stage,
on the same global routes; that of the other runs after the global route's
repair. E16 ran only the ECO stage again on E15's routed layout.
With SLVT loaded, the placement of the same netlist moved slightly (RVT and
LVT at 35.6% against 37.1% LVT in r14), and the tree with it: E2's tree was
E1's, cell for cell, so the builder's useful skew changed nothing here.

2. Placement, read first
========================

The placement of r14 gave no class a cause of its own: the pass-through
stage registers lay 3.1 and 5.1 um from their pins, the lane and pair
regions held 70.5 to 73.5% of their rows after global placement, and the
router's report put 15 to 35 ps of wire on the lane and pair classes,
against about 600 ps of logic. The two classes with a long wire were the
lanes' E3 into the ratio sum (36 um, 34.6 ps) and the scan inputs into the
first register of chains 0 and 1 (41 and 105 um). The first is taken up by
the clock below; the second is a path of a pin, a buffer and a wire,
settled by the register port's clock in section 7. No placement was
changed.

3. Clock: result and ratio registers at the mean
================================================

In r14 the registers of the ungated tree (result, ratio, store, sequencer,
pass-through) were clocked 25 to 45 ps before those behind the lanes' and
the pair unit's gates. ``result_ready`` counts from the mean arrival, so
its capture registers lost that much, and the ratio sum captured the lanes'
E3 that much early. The tree stage now brings each named group to the core
mean with one delay buffer on each of its leaf nets (``CLOCK_LATE_GROUPS``):

::

    cts: late group u_result.*, 134 registers on 7 leaf nets, 1 x BUFx12f, 356.6 ps to 376.1 ps against 367.2 ps
    cts: late group u_ratio.*, 261 registers on 11 leaf nets, 1 x BUFx12f, 352.9 ps to 368.1 ps against 367.5 ps

At global route (E6 against E2, the same placement and tree without the
groups) ``result_ready`` to the result register went from +13.0 to +20.9 ps
and the lanes' E3 to the ratio sum from -3.1 to +8.9 ps. The smallest
buffer overshoots the mean by up to 9 ps, inside the port-register window
of 41.65 ps.

4. Threshold flavour: after the global route's repair
=====================================================

After the tree (E1, E5), the SLVT stage lifted every named class above
+40 ps on placement wires, but the repair on the global routes then sized
about half of the SLVT cells back to LVT and RVT, which it may choose:

==========  ==================  =====================
Run         SLVT after stage    SLVT after global route
==========  ==================  =====================
E5          1,476               790
E7          1,207               537
E8          1,216               457
==========  ==================  =====================

The stage therefore runs after that repair, on the global routes' wires,
and before the router, which keeps every cell (E9, E10). In E10 it named
329 endpoints under 40 ps and swapped 1,098 cells in five rounds (2.7% of
the cells); 2 endpoints stayed under 40 ps, the ``scan_in`` crossings to
the register port, whose path holds only the input buffer. In the final
flow (E15, and the record and release runs of r16) it named 310 endpoints
and swapped 1,122 cells (2.7%), from +8.6 to +23.4 ps on the global routes,
and one ``scan_in`` crossing stayed under the margin.

Leakage of the cells, each corner in a session of its own
(``vt_leakage.txt`` of the stage):

==========================  ===========  ===========  ===========  ===========
Layout                      E10 TT       E10 SS       Final TT     Final SS
==========================  ===========  ===========  ===========  ===========
global route, before        16.1 uW      168.1 uW     16.2 uW      168.9 uW
after the SLVT stage        25.1 uW      219.2 uW     25.6 uW      222.5 uW
==========================  ===========  ===========  ===========  ===========

The base revision's final layout has 9.8 uW at TT and 108.8 uW at SS
(``make leakage``). Hold buffers at FF in the final flow are 761 (711 at the
tree, 30 in shift, 2 at global route, 18 at the ECO), against 711 in the
base revision.

5. Clock: a lower tree, dropped
===============================

The tree builder, bounded to 25 ps of skew, keeps back 58 ps for routing
and balances by chains of single buffers; it reported that about 74 ps
would leave it room. Bounded to 40 ps (E7 to E9) it built a tree with
12.7 ps of skew at 281 ps of latency against 331 ps, 209 tree cells
against 282, and 590 hold buffers against 711. E9 then routed at +41.0 ps
setup and +7.0 ps hold. But the pair unit's gate, clocked from the root,
then led its registers by too little for its outer write-clock taps, 50 um
away: ten write clock pins of the outer tables led by 2.9 to 5.8 ps at SS
and lagged by up to 5.8 ps at FF after routing, against 60 +- 10 ps in the
specification's section 6.2. The grade keeps the base revision's tree
bound and macro clocking.

6. Restructuring, dropped
=========================

Synthesis at 0.833 ns (E3) gave 35,191 cells (+1.6%) and no gain at global
route (+8.4 ps against +8.5 ps), and its tree put the pair unit's registers
35 ps after the core mean, with a port register 55.9 ps off the mean, over
the port-register window. The grade lays out the base revision's netlist,
which the base revision's equivalence proof already covers. No class
needed an RTL change.

7. First sign-off of the grade, failed
======================================

The flow of commit 5855dc3 (late groups, SLVT stage after global route,
ECO hold margin 5 ps) was run whole with ``make REVISION=fast gds
handoff`` and ``signoff run signoff/ecf_tile_fast.toml -j 12``. The flow
ended at +39.8 ps setup and +5.9 ps hold, and sign-off failed ``slack``
(and ``record``, which has no row yet) and passed the 28 other checks:

::

    fail setup/func/SS: -0.080262 ns (at least 0), scan_in[0] to u_reg_reset.stage1_q$_DFF_P_/SI;
         2 of 13943 endpoints miss, by 0.1582 ns in all

The first register of chains 0 and 1 is a ``reg_clk`` register that takes
``scan_in`` straight from its pin. In ``func`` the path counts from the
core's mean arrival (about 370 ps at SS) plus the 335.7 ps budget, and the
bound of the crossing to ``reg_clk`` ignores the capture clock, which
leaves about 70 ps for the input buffer and the wire. In ``shift`` the same
path must meet hold at FF against the register port's clock, which routed
16 ps after the core's reference register:

::

    scan_in[0] -> u_reg_reset.stage1_q/SI, shift, FF:  data 182.4 ps, required 198.2 ps, -15.8 ps
      core reference register (clk)          168.1 ps
      u_reg_reset.stage1_q (reg_clk)         184.2 ps  after eight BUFx2 at the pin

The shift-mode hold repair of the tree stage and of the ECO padded the
input with a delay cell (HB2 to HB4, 98 to 156 ps at SS), which the
functional bound could not take. The tree stage had aimed the register
port's chain at SS, where the clock estimate put it 17.7 ps early, but the
chain of small buffers slows less from FF to SS than the core's tree, and
the estimate reads the core's tree about 26 ps slower at FF than routed
(195.0 ps against 169.4 ps in the final layout) and the register port's
about 7 ps slower (143.0 against 135.9 ps), so a lead aimed at FF ends
about 18 ps shorter once routed.

Aiming the chain 20 ps (E12) or 45 ps (E13) before the core's mean at SS
left the same conflict (shift hold -15.8 and -2.3 ps before the ECO, and
the ECO's padding or down-sizing then failed ``func`` by 32.9 and 55.9 ps).
The tree stage now aims the chain at FF (``CLOCK_REG_LEAD``). Aimed 50 ps
before the core's mean there (E15: five buffers, 143.0 ps against
195.0 ps), the routed layout met both modes without padding:

::

    func, SS:   scan_in[1] -> u_reg_port.request_data[3]/SI   +58.3 ps
                scan_in[0] -> u_reg_reset.stage1_q/SI         +66.8 ps
    shift, FF:  scan_in[0] -> u_reg_reset.stage1_q/SI         +18.5 ps
                scan_in[1] -> u_reg_port.request_data[3]/SI   +26.6 ps

The register port's registers then hold 30 more shift-mode hold buffers
on the paths from the register port to the core (30 against 3 at the tree
stage), which have the whole functional bound of 833 ps.

E15 ended at +39.4 ps setup and +5.1 ps hold at FF in the flow. With the
ECO's hold margin at 10 ps on the same routed layout (E16), the ECO added
18 hold buffers, routed 46 nets again, and ended at +39.4 ps setup and
+10.4 ps hold, without a marker. Sign-off's hold at FF read 3.9 ps less
than the flow's in the failed run above, so the grade keeps the margin at
10 ps.
