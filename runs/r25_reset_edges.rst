.. ============================================================================
.. r25_reset_edges.rst  Release 2.0 reset entry edges, runs a and b
.. ============================================================================

===============================================
r25: Reset entry edges in release 2.0's layouts
===============================================

Two faults at the edge where a domain enters reset were found in the RTL of
every release. A header and a waiting result were still transferred at the
first ``clk`` edge after the core entered reset, and ``reg_rdata`` took a
read's data at the ``reg_clk`` edge where a register-side reset withheld its
``reg_ack`` (ECF Tagger Tile Interface, sections 6 and 9.1). Release 2.0's
four layouts take the mend and are laid out and signed off again. This
record follows them from the first layouts of the mended RTL to sign-off.
Every run used 8 threads for the layout.

1. Cause and mend
=================

``jet_in_ready`` came from ``ready_q`` and ``result_valid`` from
``out_valid_q``, and the synchronous ``rst`` clears both registers only at
the edge after the one that asserts it. With ``rst_n`` falling before edge
1, ``rst`` asserts at edge 2, so both handshakes completed at edge 3.
``reg_rdata_q`` likewise loaded at ``request_finish`` on the edge that
asserts ``reg_rst`` and cleared one edge later, while ``reg_ack`` was
already gated. Clearing the registers one edge earlier would need the
synchronizers' first stages in logic, so the three outputs are gated with
the synchronized reset instead (``eco/v2/reset_rtl.patch``,
``eco/pileup/v2_reset_rtl.patch``), as ``reg_ack`` was.

The bench's ``core_reset_edge`` and ``reg_reset_edge`` tests run after
``core_reset`` and ``reg_reset`` in the release 2.0 configurations.
``make reset-edge-fault`` runs them alone on each revision's release 2.0
RTL, where they pass, and on its release 1.4 RTL, where they fail:

.. code-block:: text

   reset-edge-fault caught by core_reset_edge on the base revision's release 1.4 RTL: 33 errors shown with 'transferred at clk edge 3 after rst_n fell', BENCH FAIL: 77 errors
   reset-edge-fault caught by reg_reset_edge on the base revision's release 1.4 RTL: 6 errors shown with 'which are its data', BENCH FAIL: 7 errors
   reset-edge-fault caught by core_reset_edge on the pileup revision's release 1.4 RTL: 33 errors shown with 'transferred at clk edge 3 after rst_n fell', BENCH FAIL: 77 errors
   reset-edge-fault caught by reg_reset_edge on the pileup revision's release 1.4 RTL: 6 errors shown with 'which are its data', BENCH FAIL: 7 errors

On the release 1.4 RTL all 30 core resets transferred a beat and a result
in reset, and 6 of 36 reads, those withheld at the reset's edge, changed
``reg_rdata`` to their data with ``reg_ack`` low. On the release 2.0 RTL
none did.

2. Run a: first layouts of the mended RTL
=========================================

The four layouts were built again from synthesis with the release 2.0 flow.
Five stops came up on the way to sign-off, each on one layout, and each was
mended at its cause before the next run:

- ``ecf_tile-pileup-v2``: the downsizing's incremental route left two M5
  end-of-line markers between two nets that it had touched, and the stage
  failed. It now routes the nets that markers name again, with every other
  wire held, for up to three rounds, as the route repair does. One round
  cleared them (e1389a5).
- ``ecf_tile-v2``: the first route left three M5 markers between two bits
  of the table write bus, ``wdata_in[13]`` and ``[14]``. Both nets came
  down from M6 on the same M5 access track to adjacent M4 pins of a table,
  at two tables (x 16.4 and 82.5 um, y 76.9 um). Three rounds of the route
  repair put the same wires back (6 markers each), and so did a round with
  another seed. Rounds 4 to 6 of the repair now also route again the nets
  of every pin within 0.6, 1.2 and 2.4 um of a marker. Round 4 routed 14
  nets again and left no marker (af914c1).
- ``ecf_tile-pileup-v2``: sign-off missed hold in ``shift`` at SS by
  10.3 ps (TT -2.0 ps), from ``scan_in[0]`` to the register side's reset
  synchronizer. The register port's clock comes through eight delay cells,
  which slow more at SS than the core tree, and the ECO judged hold at FF
  only (+0.4 ps there). Release 2.0's ECO now also repairs a hold miss at
  SS (``ECO_HOLD_SLOW``); each 1.06 GHz layout's shift round then took one
  or two hold cells (e1389a5).
- ``ecf_tile-pileup-v2``: sign-off's crossing check failed where chain 1's
  register-port group ended on ``u_reg_port.u_core_reset_sync.stage1_q``,
  which then fed the chain's lockup latch beside its second stage. The
  stitcher kept only a chain's last register off a first stage. It now
  keeps every group ahead of a lockup latch off one too, and a stretch whose
  register-port registers are all first stages gives them to a neighbouring
  chain for as many core-clock registers, so the chains keep their lengths
  (e878ef4 and f5fc03c). In the pileup layout the stage moved
  to chain 0.
- All four: sign-off takes at most twelve runs of the bench, and the
  configurations listed fourteen. The reset entry tests now follow
  ``core_reset`` and ``reg_reset`` in one run each (``+then=``). In
  Verilator, ``reg_reset`` followed by ``reg_reset_edge`` then wrote
  0x0cf5ba16 into ``BIN_EDGE2``: the port took a read that a register-side
  reset was dropping at the very edge at which the bench withdrew it, with
  the random write flag and data that the bench drives once it lets go. The
  bench now withdraws such a request at the next falling edge, as it already
  did for a request released early (5e313ce).

With these fixes ``ecf_tile-pileup-v2`` gave SIGNOFF PASS, but its cells
leaked 12.0 uW at TT and 130.8 uW at SS, above release 1.4's 11.4 and
125.2 uW, against the specification's section 14.6, and ``ecf_tile-v2``
leaked 10.3 and 114.2 uW against 10.0 and 110.6 uW. Neither layout's
downsizing had resized a cell, since their worst paths sat under or just
over its 20 ps margin, so every LVT cell that the repairs had placed
stayed. The downsizing stage's flavour swap now also takes each LVT cell of
a 1.06 GHz layout to its RVT twin in place, where the worst path through it
keeps the margin (dfea757):

===========================  ===============  ===============  ===============
Layout                       LVT to RVT       TT leakage (uW)  SS leakage (uW)
===========================  ===============  ===============  ===============
``ecf_tile-v2``              5,144 of 9,150   10.3 to 7.1      114.2 to 84.3
``ecf_tile-pileup-v2``       6,807 of 11,197  12.0 to 7.7      130.8 to 91.9
===========================  ===============  ===============  ===============

The grades take the same steps as before, and their layouts were unchanged
by the new scripts.

3. Run b: sign-off of the four layouts
======================================

Each layout was signed off whole with ``--record`` (``make REVISION=...
signoff-revision SIGNOFF_FLAGS=--record``), two runs side by side. At
commit ff3d3d9, make found every stage of the four layouts up to date, so
they are the layouts that its flow builds. All four gave SIGNOFF PASS with 29 checks passed, and every own
script (floorplan, SLVT, scan, reset, spare survey) passed:

.. code-block:: text

   SIGNOFF PASS ecf_tile-v2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ecf_tile_fast-v2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ecf_tile-pileup-v2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ecf_tile_fast-pileup-v2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record; the
rows of the four layouts in ``runs/signoff.csv`` are this run's. The
figures below come from each run's report and instance table and from the
flow's leakage report of the same layout. The cells' power is sign-off's
power figure less the macros' 29.0 mW, with release 1.4's in brackets.

===========================  ========  ========================  =========  ========  ================  ===========
Layout                       DEF       Cells' power (mW)         Setup      Hold      Leakage TT / SS   Hold cells
===========================  ========  ========================  =========  ========  ================  ===========
``ecf_tile-v2``              6559a927  16.06 (18.45), -13.0%     +3.2 ps    +2.6 ps   7.1 / 84.3 uW     739
``ecf_tile_fast-v2``         d55e2448  19.32 (21.39), -9.6%      +21.9 ps   +7.9 ps   17.7 / 183.9 uW   767
``ecf_tile-pileup-v2``       75dab932  16.62 (19.37), -14.2%     +18.6 ps   +5.2 ps   7.7 / 91.9 uW     951
``ecf_tile_fast-pileup-v2``  ec4545b8  19.10 (22.42), -14.8%     +19.5 ps   +10.2 ps  31.5 / 251.2 uW   1,050
===========================  ========  ========================  =========  ========  ================  ===========

Every cells' power is under its target of the specification's section 14.6
(16.97, 19.67, 17.82 and 20.62 mW), and every leakage under release 1.4's.
The worst setup path of ``ecf_tile-v2`` runs from ``result_ready`` to the
result unit's output register (+3.2 ps at SS, against +21.1 ps in release
run e of r24). It is the port's path, whose budget counts from the mean
clock arrival, and the result unit's ungated registers again sit at the
tree's late arrival. The routed clock leads of the store banks in that
layout are 46.9 to 50.3 ps at SS, under the window of 60 +- 10 ps, while
after the tree every lead lies within 56.2 to 68.1 ps. Both pass sign-off
and are listed among the weaknesses in the README.

``make equivalence-final`` proved the routed netlist of each of the four
layouts equal to its RTL, the grades under the revision that synthesized
their netlist. Sign-off's own ``equiv`` and ``rtl`` checks passed as well.

4. Older layouts and CI
=======================

The flow changes of this run act only where a layout had stopped or failed
without them. The base revision, its grade, the pileup revision and the
pileup grade, from which release 1.4's four metal changes start, were
rebuilt with the scripts of ff3d3d9 and gave their release 1.4 DEFs byte
for byte (62074aaf, d0221532, 66185e6d, e9cebf24). The six metal-change
layouts were not rebuilt, and the ten older layouts were not signed off
again. The bench's design and bench groups passed on the older
configurations ``ecf_tile``, ``ecf_tile-eco1``, ``ecf_tile-pileup``,
``ecf_tile-eco2`` and ``ecf_tile-pileup-eco2`` with the changed bench,
which withdraws a dropped request at the falling edge; none of them lists
the reset entry tests.

``.ci/run`` passed in a clean clone of f5fc03c with an empty HOME in
1,929 s, beside the sign-off runs of run b.

On an idle machine, ``.ci/run`` passed in a clean clone of ff3d3d9 with an
empty HOME in 1,389 s, its ``v2`` step, which runs ``reset-edge-fault``,
in 311 s.

5. Run c: release bars
======================

At commit 5573902, with a clean tree, ``make REVISION=... signoff-revision``
under the release bars (the default flags) ran for the four layouts, two and
two side by side. Each gave SIGNOFF PASS with 30 checks passed, the record
check against run b's rows included, every own script passed, and the
power view rewrote each hand-off manifest, which names 5573902 with a clean
tree.

.. code-block:: text

   SIGNOFF PASS ecf_tile-v2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ecf_tile_fast-v2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ecf_tile-pileup-v2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ecf_tile_fast-pileup-v2: 30 passed; not applicable: antenna, rebuilt, levels, faults
