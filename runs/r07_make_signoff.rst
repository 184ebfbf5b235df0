.. ============================================================================
.. r07_make_signoff.rst  Whole sign-off from a clean checkout
.. ============================================================================

=============================================
r07  Whole sign-off from a clean checkout
=============================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
0e6ea35 with an empty build folder. It rebuilt the base revision from the RTL
to the merged GDS (about 18 minutes, 15 of them in detailed routing with its
second seed), ran the whole sign-off on it (about 23 minutes) and then the
project's own scripts. The final DEF is byte for byte the one of r03, so the
layout figures of r03 stand.

The sign-off command gave SIGNOFF PASS. Mutants were caught at 90% of all
and 85% of the control draw, and coverage reached 100% of lines and
branches. The figures were written to ``runs/signoff.csv``, which the record
check compares from now on.

::

    PASS  slack        36 of 36 items passed, 285 s
    PASS  lvs          7 of 7 items passed, 344 s
    PASS  equiv        6 of 6 items passed, 356 s
    PASS  bench        14 of 14 items passed, 962 s
    PASS  clocks       16 of 16 items passed, 1118 s
    PASS  coverage     3 of 3 items passed, 1242 s
    PASS  gatesim      20 of 20 items passed, 1266 s
    PASS  ir           2 of 2 items passed, 1277 s
    PASS  drc          3 of 3 items passed, 1325 s
            note: the deck ran on 36 of the die's 160 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1457 s
    PASS  rtl          7 of 7 items passed, 1465 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       4 of 4 items passed, 9 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ecf_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

2. Timing by mode and corner
============================

The worst slack of each mode and corner is listed below, from extracted
parasitics with 5% OCV. Flat timing is the level's own timing, because the
design has one level.

======  ======  ============  ===========
Mode    Corner  Setup (ps)    Hold (ps)
======  ======  ============  ===========
func    SS      +25.3         +7.7
func    TT      +140.9        +6.6
func    FF      +205.1        +1.9
shift   SS      +4,813.3      +7.7
shift   TT      +4,863.8      +3.4
shift   FF      +4,892.2      +1.9
======  ======  ============  ===========

The clock reaches the ``clk`` registers 318.8 ps after the port at SS and the
``reg_clk`` registers 358.2 ps after it, with 75.6 ps of skew over all
registers, 44.1 ps at the port registers (limit 47.15 ps) and a slew of
42.3 ps. Power is 47.5 mW (29.1 mW in the macros) and the static drop
1.26% (8.8 mV), both estimates because the macros have typical views only.

3. Own scripts
==============

The first pass of the own scripts failed one item:

::

    FAIL  placed density       80.9% (cells and taps 7799.5 um2 over core less macros 9641.1 um2), at most 65%

The floorplan check was written for the placed design, which CI reads, and
counted the fillers of the routed layout as cells. It now leaves out every
cell of class ``CORE_SPACER`` (commit f39d9e3). Run again on the same layout,
every own script passed:

::

    PASS  placed density       59.5% (cells and taps 5739.2 um2 over core less macros 9641.1 um2), at most 65%
    PASS  netlist density      50.0% (synthesized cells 4818.6 um2), within 48 to 52%
    PASS  SLVT share 0.0% of 38502 cells (78224 taps and other physical cells left out), at most 32%
    PASS  chains       8 chains, 6187 of 6187 scan flops and lockup latches on them
    PASS  shift 0      774 flops, marker after 774 shifts, 0 of 1646 bits wrong
    PASS  both resets in traffic             jet_in_ready result_valid reg_ack scan_out known in every cycle

    floorplan    passed
    slvt         passed
    scan         passed
    reset        passed

The hand-off views (``make handoff``: LEF, netlist, SPEF, SDC, GDS and a
timing view at SS and FF) were written from the same layout in the same
checkout.

4. Earlier attempt
==================

A whole run on the layout of r03 in the working tree, started through a dry
run of make, passed every check but faults. Make passes its ``-n`` flag to
every make that a recipe starts, so each fault's command only printed itself
and said nothing. The clean run above has no such flag and its faults passed.

5. Not checked
==============

DRC ran on 36 of the die's 160 windows, as sign-off samples a die of this
size. The macros are black boxes in DRC and LVS, and the kit has no LVS deck,
so LVS traced the metal to the cells' pins without extracting devices. The
rtl check rests on random cycles at 741 of 21,728 compare points inside the
lane multipliers. The crossings check did not search the shift mode.
