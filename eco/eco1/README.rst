.. ============================================================================
.. README.rst  Release 1.2 change: error jets never pass
.. ============================================================================

==================================
Release 1.2 change (eco1)
==================================

From release 1.2 ``d2_pass`` is 0 for a jet with ``error`` set, and so is
``c2_pass`` in the pileup revision (ECF Tagger Tile Specification, section
3.5). The frozen RTL and testbench keep the earlier rule. ``rtl.patch`` and
``tb.patch`` apply the change to a copy (``make eco1-source``, in
``build/eco1/source``), and the bench gains the ``error_pass`` test and the
release 1.2 reference rule. The pileup revision takes the same change as
``eco/pileup/eco1_rtl.patch`` and ``eco1_tb.patch`` at the end of its
series. There the ``error_pass`` test runs first inside the pileup run,
from the reset state, so that the pileup bench keeps its 12 runs; it can
also run alone as ``+test=error_pass``.

``make error-pass-fault`` (part of ``make ci``) runs the test on the changed
RTL, where it must pass, and on the frozen RTL, where the error jets under
their thresholds still pass and the test must fail.

The base revision and the 1.2 GHz grade take the change in metal only.
``patch.tcl`` states it as an edit of the frozen netlist, which
``flow/metal_eco.tcl`` maps onto the nearest free spare of the routed
spare-cell layout, and the sign-off configurations
``signoff/ecf_tile_eco1.toml`` and ``signoff/ecf_tile_fast_eco1.toml`` hold
the result to the changed RTL synthesized again and to the frozen base
layers. ``make REVISION=eco1`` and ``make REVISION=fast-eco1`` build them in
``build/eco1`` and ``build/fast_eco1``.
