.. ============================================================================
.. r18_spares_and_metal_change.rst  Spare-cell layouts and the metal change
.. ============================================================================

====================================================
r18  Spare-cell layouts and the change in metal only
====================================================

1. Run
======

The base revision and the 1.2 GHz grade were laid out again from the frozen
netlist with the spare-cell stage (``flow/spares.tcl``) between scan
insertion and global placement, eight threads each, side by side. The
metal-only change (``flow/metal_eco.tcl`` with ``eco/eco1/patch.tcl``) was
then run on both routed layouts, and the pileup revision was laid out again
in full with the change in its patch series. Sign-off ran on each layout in
its own run. The layouts, checks and figures below come from the working
tree of commit 4d04811 and its successors up to the commit that adds this
record. They are not yet a release run from a clean checkout.

2. Spare-cell layouts
=====================

The stage placed 31 clusters of 18 cells (558 cells, 1.61% of the base
netlist's cells) in both layouts, at the same sites. Every register lies
within 22.7 um of each kind of spare gate in the core and within 34.6 um in
the pass-through columns (floorplan check at global placement).

==========================  =================  =================
Figure                      Base (r16)         Base with spares
==========================  =================  =================
setup SS, sign-off          +20.3 ps           +28.0 ps
hold FF, sign-off           +6.9 ps            +3.4 ps
cell area                   5,689 um2          5,759 um2
wire length                 292,902 um         277,816 um
power on the workload       47.3 mW            47.4 mW
final DEF, sha256           e52bf47b           62074aaf
==========================  =================  =================

The grade with spares closed at +38.7 ps setup and +10.2 ps hold in the
flow's own check (sign-off: +45.6 ps and +7.6 ps), 3.0% SLVT cells, final
DEF d0221532. The base's first sign-off run failed only its record check,
since the recorded wire length was the 1.1 layout's (292,902 um, now
277,816 um). The record run that followed (``--record``, a run of its own,
since sign-off refuses ``--release`` with it) gave SIGNOFF PASS and wrote
the base's rows of ``runs/signoff.csv``. The grade's run gave SIGNOFF PASS
against its 1.1 rows, which its figures still meet.

3. Metal change
===============

The first try of the ECO stage limited the router to M2 to M4 so that the
change would touch few masks. The detailed router then took every net that
already reached above M4 as its own work:

::

    [WARNING DRT-9675] 5411 nets have wire above the top routing layer and are routed anew.
    metal eco: 16237 violations, 0 antenna faults

The stage now routes with the flow's layers (M2 to M7), and only the four
changed nets lose their wires. The run took 8 s:

::

    metal eco: and2 takes spare_r0c1_and2_0, 18.3 um from its farthest load, 47.0 um of wire to its pins
    metal eco: 4 nets changed: u_ratio._0004_, u_ratio._0210_, spare_r0c1_low, eco1_spare_r0c1_and2_0
    metal eco: 0 violations, 0 antenna faults
    metal eco: 113513 cells, 0 changed or removed
    metal eco: 0 other nets rerouted

Slack through the spare taken:

==================  =====  ======  =========  ========
Layout              Mode   Corner  Setup ps   Hold ps
==================  =====  ======  =========  ========
ecf_tile-eco1       func   SS      260.2      126.3
ecf_tile-eco1       func   FF      603.3      53.8
ecf_tile-eco1       shift  SS      9317.2     126.3
ecf_tile-eco1       shift  FF      9660.3     53.8
ecf_tile_fast-eco1  func   SS      184.8      127.8
ecf_tile_fast-eco1  func   FF      506.8      53.3
ecf_tile_fast-eco1  shift  SS      9351.8     127.8
ecf_tile_fast-eco1  shift  FF      9673.8     53.3
==================  =====  ======  =========  ========

The per-layer XOR of the base's GDS files found eight changed layers, all
of them metal and via:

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

Sign-off of both metal-change layouts passed every group but ``record``,
frozen (base layers, pins, pin order, outline), equivalence with the changed
RTL and the patched bench among them. ``record`` failed because
``runs/signoff.csv`` had no rows for the two new configurations yet:

::

    SIGNOFF FAIL ecf_tile-eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL ecf_tile_fast-eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

A record run of each followed; its result is in the README.

4. Pileup revision
==================

The pileup revision with spares and the change closed the flow at +13.1 ps
setup and +0.2 ps hold. Sign-off failed on two items:

::

    fail bench/runs: 13 runs (at most 12)
    fail setup/func/SS: -0.00667 ns (at least 0), scan_in[0] to u_reg_port.request_address[7]$_DFFE_PP_/SI; 1 of 14815 endpoints miss

The change's bench test was added as a run of its own, which takes the
pileup bench past the bound on runs. The setup miss is a port path that the
flow's own timing does not see, as in r17. Both stand in ``signoff/pending``
and were not worked on in this run.
