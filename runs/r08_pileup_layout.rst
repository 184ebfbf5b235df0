.. ============================================================================
.. r08_pileup_layout.rst  Pileup revision placed and routed in the frozen outline
.. ============================================================================

===================================================
r08  Pileup revision in the frozen outline
===================================================

1. Run
======

The pileup revision was built by ``make pileup`` from a copy of the frozen RTL
and testbench with ``eco/pileup/rtl.patch`` and ``eco/pileup/tb.patch``
applied, with the base revision's flow, outline (``CORE_SIZE``) and pin
script unchanged. Sign-off's logic, timing, layout and deck groups were then
run with ``signoff/ecf_tile_pileup.toml``, which holds the ports, pins, pin
order and outline frozen against the base layout, and the design and bench
checks were run in a run of their own. The files are those of the commit that
added the patches.

2. Synthesis and placement
==========================

The drop adds 6.9% of cells and 6.5% of standard-cell area, a little under
the 8% that the specification expects, and the netlist fills 53.2% of the
core less the macros against the expected 54%.

=============================  ============  ============
Figure                         Base          Pileup
=============================  ============  ============
synthesized cells              34,640        37,037
standard-cell area (um2)       4,818.6       5,130.5
registers                      6,186         6,617
utilization (netlist)          50.0%         53.2%
placed cells                   38,502        41,265
hold buffers                   744           728
=============================  ============  ============

Global placement loads the north band (input and store) to 97.1% of its rows
and the south band (ratio, sequencer, registers, result) to 86.9%, against
79.9% and 65.9% in the base. Global route then ends with no overflow, but
with 1,079 gcell edges over the derated capacity (8 in the base), all with
free tracks, the tightest at (59.3, 82.1) to (61.6, 84.4) um in the upper
lane gaps. The detailed router reached zero violations with its third seed
(30, 5 and 0 violations, 531 s).

3. Sign-off
===========

Every check of the logic, timing, layout and deck groups passed, the frozen
check among them:

::

    PASS  placement    4 of 4 items passed, 54 s
    PASS  size         2 of 2 items passed, 76 s
    PASS  frozen       4 of 4 items passed, 233 s
    PASS  slack        36 of 36 items passed, 301 s
    PASS  lvs          7 of 7 items passed, 390 s
    PASS  routing      5 of 5 items passed, 724 s
    PASS  clocks       16 of 16 items passed, 1025 s
    PASS  drc          3 of 3 items passed, 1101 s
    PASS  power        4 of 4 items passed, 1122 s
    PASS  ir           2 of 2 items passed, 1186 s
    PASS  rtl          7 of 7 items passed, 1249 s
    PASS  design       14 of 14 items passed, 34 s
    PASS  bench        16 of 16 items passed, 432 s

The figures of both revisions are compared below.

=============================  ============  ============
Figure                         Base (r07)    Pileup
=============================  ============  ============
setup WNS, func SS (ps)        +25.3         +22.3
hold WNS, FF (ps)              +1.9          +5.0
port skew (ps)                 44.1          40.7
clock slew (ps)                42.3          39.8
power (mW)                     47.5          48.3
static IR drop                 1.26%         1.21%
wire length (um)               291,449       327,225
interval, latency (cycles)     94, 193       94, 193
=============================  ============  ============

The bench's twelve runs passed on the pileup RTL, among them the pileup run
(140 constituents clipped, 5 jets emptied by the correction, both c2_pass
outcomes in every bin) and the cut written during traffic (31 writes, every
result equal to one of the two cuts for both E2 and E3).

4. Not checked
==============

This record covers separate runs of sign-off's groups on the layout of the
pileup revision. The whole run of the pileup configuration, with coverage,
mutants, gate-level simulation and the record, is in
``runs/r09_make_signoff_both.rst``.
