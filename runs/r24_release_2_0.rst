.. ============================================================================
.. r24_release_2_0.rst  Release 2.0 layouts, runs a to e
.. ============================================================================

==========================================
r24: Release 2.0 layouts with clock gates
==========================================

Release 2.0 lays out four layouts whole from netlists with 24 new clock
gates (ECF Tagger Tile Specification, section 14): ``ecf_tile-v2``,
``ecf_tile_fast-v2``, ``ecf_tile-pileup-v2`` and
``ecf_tile_fast-pileup-v2``. The power that they save is recorded in
``r23_power.rst``. This record follows the layouts from the first trial to
the release run. Every run used 8 threads for the layout and the flow's own
extraction by sign-off's extractor on every routed stage.

1. Run a: first layouts
=======================

The first base layout (netlist of the patch before e5096c0) and the first
pileup layout were built with the release 1.4 flow plus the kept spare
clock and the downsizing stage.

The base layout met timing in the flow (+11.9 ps setup, +5.9 ps hold), and
sign-off gave 45.21 mW, so 16.21 mW in the cells against 18.45 mW. Sign-off
failed three checks:

- ``rtl``: the pair file, written element by element from 16 processes,
  was read by sign-off's RTL reader as a memory with no model
  (``$mem_v2``). Each entry now holds its own registers inside its gate's
  generate block and drives the file by assignment (e5096c0). Synthesis and
  the bench had accepted the first form.
- ``slack``: -1.4 ps at SS in ``func``, from ``result_ready`` to
  ``u_result.out_data_q[16]``. Most registers now sit behind a gate, whose
  cell adds about 45 ps, so the register nearest the mean, which the port
  budget counts from, lies 63 ps after the ungated result registers. The
  path also held a hold cell on the port's wire.
- ``record``: no row yet.

The macro clock leads after routing were 45.2 to 57.2 ps against 60 +- 10
ps, 50.2 to 64.6 ps after the tree.

The pileup layout's first detailed route circled on two M5 spacing markers
from iteration 22 on and was stopped after 20 minutes.

2. Run b: fixes of run a
========================

- The result unit's ungated registers (output register, pointers and
  transfer pulse) form the late groups of the tree (``CLOCK_LATE_GROUPS``),
  in both grades with the ratio unit as before. In the base layout every
  setting would take them more than 10 ps past the mean, so the tree left
  them. The new placement of the fixed netlist took the hold cell off the
  port's path, and the slack from ``result_ready`` became +21.2 ps.
- The router's iterations are bounded at 20 (``ROUTE_END_ITER``), and the
  repair stage routes the nets of any markers left again. The pileup layout
  then routed with no marker.

Sign-off passed every check but ``record`` on the base layout (+21.2 ps
setup, +4.7 ps hold, 45.02 mW), the pileup layout (+20.6 ps, +5.6 ps,
45.19 mW) and the pileup grade (+34.4 ps, +8.1 ps, 48.03 mW). The routed
leads of the base layout still reached down to 49.2 ps.

3. Run c: macro clock taps aimed at 65 ps
=========================================

The routed wires take 3 to 8 ps off each macro lead, so the taps of the
four layouts are aimed at 65 ps (``CLOCK_MACRO_LEAD``). After routing the
leads lie within 60 +- 10 ps in all four:

==========================  ================  =================
Layout                      after the tree    after routing, SS
==========================  ================  =================
ecf_tile-v2                 up to 70.7 ps     50.3 to 68.8 ps
ecf_tile_fast-v2            see below         50.5 to 66.9 ps
ecf_tile-pileup-v2          up to 70.3 ps     52.5 to 65.8 ps
ecf_tile_fast-pileup-v2     up to 72.0 ps     51.7 to 66.3 ps
==========================  ================  =================

After the tree the highest leads lie 0.3 to 2.0 ps above 70 ps, because
the tap settings spread each layout's clusters over about 18 ps. The
target of the window after the tree is not met (section 2 of the README).

Whole sign-off runs with ``--record`` gave SIGNOFF PASS for all four
(rows in ``runs/signoff.csv``, 696e062). The project's own floorplan and
scan checks failed on three of them: they counted the two spare flops on
the kept clock leaf as taken and wanted them on a chain. A spare flop whose
clock alone is on a clock net now counts as free (``checks/spare_cells.tcl``),
and the checks then passed.

4. Run d: leakage of the 1.2 GHz grade
======================================

The grade's leakage rose above release 1.4's, from 1,563 SLVT cells that
the threshold stage put on whole cones (3.8%) against 1,217:

===================  ==============  ==============  ==============
Layout               TT              SS              SLVT cells
===================  ==============  ==============  ==============
ecf_tile_fast-eco2   0.0257 mW       0.2225 mW       2,204
ecf_tile_fast-v2     0.0279 mW       0.2344 mW       2,863
===================  ==============  ==============  ==============

Letting the downsizing stage's repair swap flavours left it with no change
at all (0 cells resized), so that try was dropped. Instead each SLVT cell
whose worst path keeps the 20 ps margin with its LVT twin takes the twin in
place after the downsizing, with no wire changed (``flow/downsize.tcl``,
``SIZE_VT_SWAP`` in both grades, bd4bb8f). The grade then ends with 382
SLVT cells and 0.0174 mW at TT, 0.1746 mW at SS, and the pileup grade with
0.0249 and 0.2115 mW against release 1.4's 0.0649 and 0.4397 mW. Both
grades end with +20.0 ps of setup in the flow, the margin of the stage.

5. Run e: release 2.0
=====================

One ``make signoff`` from a clean clone of commit 94bc5e9, beside the
locked limits, with an empty build folder, built all fourteen layouts from
the RTL to GDS and signed each off under the release bars. It ended with
exit 0 after 8,635 s (144 minutes). ``.ci/run`` ran beside it at low
priority in another clean clone with an empty HOME and passed in 1,513 s.
The run's last lines for each layout:

.. code-block:: text

   base:             SIGNOFF PASS ecf_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   eco2:             SIGNOFF PASS ecf_tile-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   v2:               SIGNOFF PASS ecf_tile-v2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   fast-v2:          SIGNOFF PASS ecf_tile_fast-v2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   pileup-v2:        SIGNOFF PASS ecf_tile-pileup-v2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   fast-pileup-v2:   SIGNOFF PASS ecf_tile_fast-pileup-v2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  spare clock trace of spare_r0c5_flop_0: clknet_leaf_22_clk reaches the clk port through 6 buffers and 0 inverters

The other eight layouts gave SIGNOFF PASS with 30 passed as well, every
own script (floorplan, SLVT, scan, reset, spare survey) passed on all
fourteen, and the hand-off pin checks of thirteen abstracts against the
base passed at 806 of 806 pins. The ten DEFs of release 1.4 were rebuilt
byte for byte (base 62074aaf, grade d0221532, eco1 114ab4e9, fast-eco1
32df0950, pileup 66185e6d, fast-pileup e9cebf24, eco2 eac3ea3b, fast-eco2
eeed451b, pileup-eco2 eb97415c, fast-pileup-eco2 7855e1a7), and the four
new DEFs equal those of runs c and d:

===========================  ========  ============  =========  ========  ===========
Layout                       DEF       power_mw      Setup      Hold      Mutants
===========================  ========  ============  =========  ========  ===========
ecf_tile-v2                  41af0708  45.041        +21.1 ps   +1.6 ps   27 / 16
ecf_tile_fast-v2             cc68c8f7  48.127        +20.1 ps   +10.2 ps  27 / 16
ecf_tile-pileup-v2           e1b39d20  45.189        +21.0 ps   +6.4 ps   27 / 17
ecf_tile_fast-pileup-v2      7f6bbaab  47.798        +20.1 ps   +9.5 ps   27 / 17
===========================  ========  ============  =========  ========  ===========

Each release 2.0 hand-off folder holds the views, the clock reports and
``ecf_tile_power.txt``. Their four manifests name 94bc5e9 as dirty, since
the power view rewrote them after the run had drawn the four layouts'
pictures, which were not yet in that commit. The pictures equal the ones
committed since. A whole ``make signoff SIGNOFF_FLAGS=--record`` run over
all fourteen layouts was not made, and CI was not timed on an idle
machine.
