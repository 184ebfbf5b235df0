.. ============================================================================
.. README.rst  Release 1.4 change: tag enable in metal only
.. ============================================================================

====================================
Release 1.4 change (eco2)
====================================

1. Function
===========

Release 1.4 adds the register ``CONTROL`` at address 0x05. Its bit 0,
``TAG_ENABLE``, is set by a reset of the core, and while it is 0 every
result leaves with ``d2_pass`` 0, and with ``c2_pass`` 0 in the pileup
revision (ECF Tagger Tile Specification, section 13, and the interface
document, sections 5, 9 and 10). ``rtl.patch`` applies the change to a copy
of the base revision's sources after release 1.2's patch (``make
eco2-source``, in ``build/eco2/source``), and ``eco/pileup/eco2_rtl.patch``
does the same for the pileup revision after its series (``make
pileup-eco2-source``, in ``build/pileup_eco2/source``). The released copies
stay as they are. The bench change is ``tb.patch`` and
``eco/pileup/eco2_tb.patch`` on the same copies.

2. Metal change
===============

The four shipping layouts of release 1.3 take the change on their spares:

=====================  =======================  ==================================
Layout                 Start                    Configuration
=====================  =======================  ==================================
``ecf_tile-eco2``      ``ecf_tile-eco1``        ``signoff/ecf_tile_eco2.toml``
``ecf_tile_fast-eco2`` ``ecf_tile_fast-eco1``   ``signoff/ecf_tile_fast_eco2.toml``
``ecf_tile-pileup-     ``ecf_tile-pileup``      ``signoff/ecf_tile_pileup_eco2.toml``
eco2``
``ecf_tile_fast-       ``ecf_tile_fast-pileup`` ``signoff/ecf_tile_fast_pileup_eco2.toml``
pileup-eco2``
=====================  =======================  ==================================

``patch.tcl`` states the change as connections of spares to the registers,
ports and pins of the start layout, and ``eco/pileup/eco2_patch.tcl`` adds
the pileup revision's second pass bit and its read-back point. The register
is a spare scan flop, clocked from the leaf of the free ``clk`` tree nearest
to it among those that clock registers of ``u_regs``, and stitched into one
of the shortest chains at its nearest link between two core-clock flops, so
that the chains stay within one flop of each other. That link lies 104 to
166 um away, so spare buffers drive the scan wires: one beside the flop,
one beside the flop ahead in the chain, and repeaters on a wire over
120 um. The address decode, the write and reset terms, the read-back and
the gates of the pass bits take spare gates. Each pass bit is gated at the error
term (or the empty term) of the gate that drives its register, so the
compare's critical path and the wire of the register's input stay as they
were. In the pileup revision the read-back enters a product term of bit 0
of the read multiplexer, since a gate at the read-data register left that
path 52 ps short at SS.

``flow/metal_change.sh`` makes the change without touching any existing
wire. It cuts each pin that moves from its net, with the pieces that then
lead nowhere, and routes only the new branches on M2 to M4, in a scratch
layout where every other wire is held as special wiring and each branch
joins a straight piece of its own net. The new pieces are spliced into the
layout, which is checked whole. ``make metal-trial`` makes release 1.2's
change in the same way from its start layout and changes six layers
against release 1.2's eight.

The ECO report in each hand-off folder (``ecf_tile_eco_report.txt``) lists
every taken spare with its place and the distance to its farthest load, the
flop's clock net and chain, every connection made or cut, the new routing by
net, the slack through each spare at SS and FF in both modes, and the layers
changed against the start.
