.. ============================================================================
.. r10_band_heights.rst  Band heights from unit areas in both revisions
.. ============================================================================

=============================================
r10  Band heights from unit areas
=============================================

1. Run
======

Both revisions were taken through the flow with the floorplan and placement
scripts of commit cfec2b3, but for the move of the stage registers to their
pins' rows, which came after these runs. The base ran to GDS and the pileup
revision to GDS, each with eight threads. The figures before are those of
runs r08 and r09.

2. Cause
========

The floorplan gave the bands fixed heights of 10 um (south) and 11 um
(middle), and the north band the rest. The pileup revision adds 6.5% of
standard-cell area in the frozen outline, most of it in the input, the store
and the ratio unit, so its north band held 97.1% of its rows after global
placement and its south band 86.9%. The lanes' slices were sized at 75% and
rounded up to whole rows, and the slices' edges fell between rows, so rows at
each slice edge and between slices of unequal height belonged to no region.
Global route then left 1,079 gcell edges over the derated capacity, mostly in
the upper lanes' channels beside the crowded north band.

3. Fix
======

``band_plan`` in the flow's setup counts the area of every unit (flops at
their scan twins' size, top-level cells in the band of most of their
neighbours, 5% added in the bands and 1% in the lanes for repair during
global placement) and solves for the one fill at which the three bands, the
banks' keep-outs and the lanes' spill fit the 30.0 um left between the table
rows. The floorplan places the macros at those heights, measures the rows
that the keep-outs leave in each band, corrects its estimate and places
again, three rounds in all. Global placement sizes each slice to the fill of
its table row and band, grows it a row at a time only while that brings the
lane nearer its share, ends it on a row boundary, and gives the strips
between shorter slices and the band edge to the band. The pass-through
columns are unchanged.

::

    bands: fill 71.7% of the rows, units north 439.3, middle 974.4, south 752.0, ...
    table rows: lower from y 10.368, upper from y 54.744; bands south 9.288, middle 10.776, north 9.936 um
    bands: fill 77.2% of the rows, units north 486.3, middle 987.5, south 930.4, ...
    table rows: lower from y 10.944, upper from y 55.032; bands south 9.864, middle 10.488, north 9.648 um

4. Result
=========

The use of each region's rows after global placement is given below, before
and after.

==========  ==============  ==============  ==============  ==============
Region      Base before     Base after      Pileup before   Pileup after
==========  ==============  ==============  ==============  ==============
north       79.9%           72.5%           97.1%           80.0%
pair        68.8%           73.0%           70.1%           76.1%
south       65.9%           72.5%           86.9%           79.3%
lanes       69.2 to 75.9%   69.7 to 70.9%   72.0 to 77.9%   72.1 to 77.0%
stage cols  49.4%           50.0, 51.2%     49.4, 49.9%     49.8, 50.8%
==========  ==============  ==============  ==============  ==============

Global route gives the gcell edges over the derated capacity below, all with
free tracks and no overflow.

==============================  ===========  ===========
Figure                          Base         Pileup
==============================  ===========  ===========
edges over derated, before      8            1,079
edges over derated, after       11           24
tightest area after             102%         102%
==============================  ===========  ===========

The density maps of the legal placement before
(``r10_pileup_density_before.png``) and after (``ecf_tile_pileup_density.png``)
show the middle and south bands as lightly filled as the lanes' gaps before,
and all bands and gaps at about one density after. The congestion maps of the
global route (``r10_pileup_congestion_before.png``,
``ecf_tile_pileup_congestion.png``) show the tables' channels as the fullest
parts in both, with no area over capacity. With the stage registers moved to
their pins' rows, a later pileup run left 92 gcell edges over the derated
capacity, the tightest at 101% in the north band, and its first route again
ended with no marker.

Every region of both revisions is at or under 80%. The pileup
revision's fill of 77% leaves 20 to 23% of the rows for the clock tree and
repair, short of the specification's 25%: its cells grew by 6.5% in an
outline that was frozen at 50% for the base, and the base's own fill is 72%.

5. Not checked
==============

The 5% and 1% added for repair during global placement were read off the
first run of the new regions and are not derived. The region figures are
those of global placement; the clock tree and repair add cells later.
