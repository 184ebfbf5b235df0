.. ============================================================================
.. README.rst  Patches of the pileup revision
.. ============================================================================

=======================
Pileup revision patches
=======================

The pileup revision is built from a copy of the frozen ``rtl/`` and ``tb/``
with the patches of this folder applied by ``patch -p1`` from the root of the
copy (``make pileup-source``). ``rtl.patch`` holds the RTL changes described
below, and the testbench patch holds the bench changes. The ports and their
order, ``LANES`` = 6 and the macros and wrappers are those of the base.

1. Changes by unit
==================

``ecf_pkg``
  The ID becomes 0xECF00002. The package gains the width, count and shift of
  the area correction and the reset values of ``C2_THR``, ``DR2_CUT`` and
  ``AREA``.

``ecf_regs``
  ``C2_THR0`` to ``C2_THR3`` (reset 16), ``DR2_CUT`` (reset 4095) and
  ``AREA0`` to ``AREA15`` (reset 0) become read-write registers, reset with
  the other settings and read back without sign extension. They drive the
  input unit, the sequencer and the ratio unit.

``ecf_input``
  Each constituent's area is read by eta[7:4] in the cycle after the edge
  register and multiplied there by the rho of the open jet, which is taken
  from its header. The product, shifted right by 6, is registered and
  subtracted with a clip at zero in the store-write cycle, so the store, the
  bypass write into the pair unit and the pT sum all take the corrected pT.
  The pT sum is kept on the store writes and reaches the close event without
  a register, so every store event keeps its base cycle.

``ecf_sequencer``
  The cut is taken from ``DR2_CUT`` at the pair-unit start, by the pair unit
  and by the register of the table buffer at the same edge. It goes to the
  lanes with the buffer's count and pT scale.

``ecf_pair_unit``
  The unit keeps the cut of its jet and enables a pair for E2 only when both
  constituents are present and w_ij is at most the cut. Every table word is
  still written.

``ecf_lane``
  The lane keeps the cut of its slice and compares the three w fields of each
  triple with it in stage 1. The cut in use changes with the first triple of
  a slice, because a start in the last read comes while the last triples of
  the previous slice are still in flight.

``ecf_ratio``
  C2 is formed beside D2 in stages 3 and 4, with the same offset, clamp and
  EMPTY rule. The C2 thresholds are read in the same cycle as the bin edges
  and the D2 thresholds, and result bits 13:4 and 2 carry c2 and c2_pass.

``ecf_tile``
  The top wires the new signals between the units. Its ports are unchanged.

2. Figures
==========

The patch adds no pipeline cycle, since the subtract shares the store-write
cycle and the compares and the C2 terms share existing stages. The figures
below compare the base with the patched RTL. Cells and area come from
synthesis alone, before placement.

===============================  ============  ============
Figure                           Base          Pileup
===============================  ============  ============
interval (cycles)                94            94
latency, idle jet (cycles)       177           177
latency, rated spacing (cycles)  193           193
synthesized cells                34,640        37,037
synthesized area (um2)           4,818.6       5,130.5
===============================  ============  ============
