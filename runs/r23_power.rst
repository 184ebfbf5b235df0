.. ============================================================================
.. r23_power.rst  Cells' power by unit, class and register group
.. ============================================================================

==============================================
r23  Power by unit, class and register group
==============================================

1. Measured on release 1.4
==========================

Release 2.0 adds clock gates in the RTL to recover power. Before that, the
cells' power of the four shipping layouts of release 1.4 was broken down
from sign-off's power report of the record run of release 1.4, commit
0a261f4 (``build/signoff/<config>/power/instances.tsv`` at TT on the
workload, with ``power_mw`` from the same run's ``report.json``). The
tables come from ``make power-table`` (``flow/power_table.py`` and
``flow/power.mk`` of commit e7685fd), which reads that table with the
hand-off netlist of each layout and builds nothing. The macros draw a
fixed 29.0 mW (ECF Tagger Tile Specification, section 8.1), so the cells'
power is ``power_mw`` less 29.0 mW.

The classes are defined as follows:

=================  ============================================================
Class              Power counted
=================  ============================================================
flop internal      internal power of the scan flops and lockup latches
combinational      internal and switching power of every cell off the clock
                   network, the switching power of register outputs, and the
                   switching on the memories' read data (63 to 126 uW)
clock tree         internal and switching power of the buffers from ``clk``
                   and ``reg_clk`` to the clock pins, and of the clock gates
leakage            every cell
=================  ============================================================

A clock buffer at the top level is charged to the units of the registers,
memories and clock gates that it drives, split by sink count, and a buffer
that drives only clock buffers goes to the clock trunk. In the tables below
the six lanes are summed into one row, and so are the two reset
synchronizers with the pair and ratio gates. Hold buffers, spares, scan
lockups and ties make up the other top-level cells. The fill and tap cells
(59,704 to 73,787 a layout) are not in the netlist and draw nothing in the
table, so they are counted and skipped.

Every layout's classes add up to sign-off's figure within 0.001%, and the
clock-tree class agrees with sign-off's own clock group within 0.01% (3.689,
3.969, 3.729 and 4.356 mW). The report's check for ``ecf_tile-eco2`` reads::

    classes        18.454 mW
    sign-off       47.454 mW less the macros' 29.000 mW = 18.454 mW
    PASS           classes differ by +0.000% (limit 0.5%)

The script fails on a row that it cannot read, on an instance that is in
the table or the netlist but not in both (the zero-power fill and taps
aside), and on classes more than 0.5% off sign-off's figure. ``make
power-table-fault`` shows this on a small case of 15 cells
(``tests/cases/power_table.v``) whose table is cut short within a row, and
on the same case against a total 8% too high.

The totals by class are given below (mW).

=====================  =============  =============  ==========  =======  ======
Layout                 Flop internal  Combinational  Clock tree  Leakage  Total
=====================  =============  =============  ==========  =======  ======
ecf_tile-eco2          7.693          7.061          3.689       0.011    18.454
ecf_tile_fast-eco2     8.702          8.688          3.969       0.029    21.387
ecf_tile-pileup-eco2   8.135          7.493          3.729       0.013    19.370
ecf_tile_fast-pileup-  9.218          8.772          4.356       0.073    22.419
eco2
=====================  =============  =============  ==========  =======  ======

1.1 Power by unit and class
---------------------------

``ecf_tile-eco2`` draws the following by unit, in mW.

========================  =============  =============  ==========  =======  ======
Unit                      Flop internal  Combinational  Clock tree  Leakage  Total
========================  =============  =============  ==========  =======  ======
u_input                   0.163          0.018          0.054       0.000    0.234
u_store                   0.695          0.025          0.307       0.000    1.027
u_pair                    1.122          0.699          0.384       0.001    2.206
u_lane[0] to [5]          3.893          3.878          1.538       0.006    9.315
u_pass                    0.977          0.256          0.255       0.000    1.488
u_ratio                   0.029          0.115          0.008       0.001    0.153
u_result                  0.168          0.001          0.059       0.000    0.228
u_seq                     0.357          0.004          0.127       0.000    0.489
u_reg_port                0.057          0.000          0.023       0.000    0.080
u_regs                    0.227          0.000          0.078       0.000    0.305
resets and clock gates    0.003          0.000          0.013       0.000    0.016
clock trunk               0.000          0.000          0.842       0.000    0.842
top: repair cells         0.000          1.571          0.000       0.001    1.572
top: port buffers         0.000          0.240          0.000       0.000    0.240
top: logic                0.000          0.209          0.000       0.000    0.210
top: other cells          0.001          0.046          0.001       0.000    0.049
total                     7.693          7.061          3.689       0.011    18.454
========================  =============  =============  ==========  =======  ======

``ecf_tile_fast-eco2`` draws the following by unit, in mW.

========================  =============  =============  ==========  =======  ======
Unit                      Flop internal  Combinational  Clock tree  Leakage  Total
========================  =============  =============  ==========  =======  ======
u_input                   0.184          0.020          0.070       0.000    0.274
u_store                   0.786          0.031          0.356       0.001    1.174
u_pair                    1.268          0.820          0.387       0.004    2.478
u_lane[0] to [5]          4.408          4.275          1.817       0.016    10.515
u_pass                    1.104          0.285          0.295       0.000    1.684
u_ratio                   0.033          0.126          0.011       0.001    0.172
u_result                  0.190          0.001          0.065       0.000    0.256
u_seq                     0.404          0.004          0.148       0.000    0.557
u_reg_port                0.064          0.000          0.026       0.000    0.090
u_regs                    0.257          0.000          0.095       0.000    0.352
resets and clock gates    0.003          0.000          0.015       0.000    0.019
clock trunk               0.000          0.000          0.682       0.000    0.682
top: repair cells         0.000          2.523          0.000       0.006    2.528
top: port buffers         0.000          0.274          0.000       0.000    0.274
top: logic                0.000          0.260          0.000       0.000    0.260
top: other cells          0.001          0.070          0.001       0.000    0.072
total                     8.702          8.688          3.969       0.029    21.387
========================  =============  =============  ==========  =======  ======

``ecf_tile-pileup-eco2`` draws the following by unit, in mW.

========================  =============  =============  ==========  =======  ======
Unit                      Flop internal  Combinational  Clock tree  Leakage  Total
========================  =============  =============  ==========  =======  ======
u_input                   0.167          0.013          0.058       0.000    0.238
u_store                   0.694          0.020          0.307       0.000    1.022
u_pair                    1.133          0.725          0.385       0.001    2.244
u_lane[0] to [5]          4.058          3.947          1.654       0.007    9.667
u_pass                    0.976          0.258          0.252       0.000    1.486
u_ratio                   0.035          0.113          0.009       0.001    0.158
u_result                  0.166          0.001          0.059       0.000    0.226
u_seq                     0.387          0.004          0.135       0.000    0.526
u_reg_port                0.057          0.000          0.023       0.000    0.080
u_regs                    0.457          0.000          0.160       0.000    0.618
resets and clock gates    0.003          0.000          0.015       0.000    0.018
clock trunk               0.000          0.000          0.671       0.000    0.671
top: repair cells         0.000          1.703          0.000       0.001    1.704
top: port buffers         0.000          0.237          0.000       0.000    0.237
top: logic                0.000          0.249          0.000       0.000    0.249
top: other cells          0.001          0.224          0.001       0.000    0.226
total                     8.135          7.493          3.729       0.013    19.370
========================  =============  =============  ==========  =======  ======

``ecf_tile_fast-pileup-eco2`` draws the following by unit, in mW.

========================  =============  =============  ==========  =======  ======
Unit                      Flop internal  Combinational  Clock tree  Leakage  Total
========================  =============  =============  ==========  =======  ======
u_input                   0.189          0.015          0.065       0.002    0.271
u_store                   0.786          0.024          0.348       0.002    1.161
u_pair                    1.287          0.857          0.478       0.007    2.630
u_lane[0] to [5]          4.594          4.696          1.860       0.039    11.189
u_pass                    1.105          0.367          0.299       0.000    1.771
u_ratio                   0.040          0.146          0.013       0.004    0.204
u_result                  0.191          0.001          0.099       0.001    0.291
u_seq                     0.439          0.004          0.164       0.000    0.608
u_reg_port                0.064          0.000          0.025       0.000    0.089
u_regs                    0.518          0.000          0.180       0.001    0.700
resets and clock gates    0.003          0.000          0.015       0.000    0.018
clock trunk               0.000          0.000          0.807       0.000    0.807
top: repair cells         0.000          1.950          0.000       0.011    1.962
top: port buffers         0.000          0.312          0.000       0.002    0.313
top: logic                0.000          0.340          0.000       0.002    0.343
top: other cells          0.001          0.059          0.001       0.000    0.062
total                     9.218          8.772          4.356       0.073    22.419
========================  =============  =============  ==========  =======  ======

The lanes draw half of the cells' power in every layout. Lane 0 draws the
most and lane 5 the least (1.613 against 1.459 mW in ``ecf_tile-eco2``).
Lane 5 takes 90 triples of a jet against 94 (ECF Tagger Tile
Specification, section 2.4), and the steady fall from lane 0 was not
traced. Repair buffers and gates that the layout tool added carry no unit
in their names, so their 1.6 to 2.5 mW stands in its own row and the
units' combinational power is short by that much.

1.2 Registers by unit
---------------------

The table below gives each unit's registers with their mean power in uW,
internal and then internal with output switching. Where the revisions
differ, the base's count comes first and the pileup revision's second. Gated
registers take their clock through one of the RTL's clock gates, and still
registers switch their output by less than 1 nW (``ecf_tile-eco2`` and
``ecf_tile-pileup-eco2``).

================  ===========  ===========  =========  ===========  ===========  ===========  ============
Unit              Registers    Clock        Still      eco2         fast-eco2    pileup-eco2  fast-pileup-
                                                                                              eco2
================  ===========  ===========  =========  ===========  ===========  ===========  ============
u_input           126 / 130    clk          21 / 29    1.29 / 1.34  1.46 / 1.51  1.28 / 1.32  1.45 / 1.49
u_store           560          clk          482 / 480  1.24 / 1.25  1.40 / 1.41  1.24 / 1.25  1.40 / 1.41
u_pair            1058 / 1070  gated        85 / 97    1.06 / 1.15  1.20 / 1.30  1.06 / 1.15  1.20 / 1.31
u_lane[0] to [5]  2838 / 2982  gated        485 / 631  1.37 / 1.54  1.55 / 1.69  1.36 / 1.51  1.54 / 1.72
u_pass            640          clk          0 / 0      1.53 / 1.72  1.72 / 1.94  1.52 / 1.74  1.73 / 1.99
u_ratio           261 / 328    gated        79 / 117   0.11 / 0.12  0.13 / 0.14  0.11 / 0.12  0.12 / 0.13
u_result          134          clk          94 / 76    1.25 / 1.26  1.42 / 1.42  1.24 / 1.24  1.42 / 1.42
u_seq             287 / 311    clk          148 / 170  1.25 / 1.25  1.41 / 1.41  1.25 / 1.25  1.41 / 1.41
u_reg_port        100          61 reg_clk,  97 / 97    0.57 / 0.57  0.64 / 0.64  0.57 / 0.57  0.64 / 0.64
                               39 clk
u_regs            178 / 358    clk          170 / 350  1.28 / 1.28  1.44 / 1.44  1.28 / 1.28  1.45 / 1.45
u_core_reset      2            clk          2 / 2      1.28 / 1.28  1.45 / 1.45  1.28 / 1.28  1.45 / 1.45
u_reg_reset       2            reg_clk      2 / 2      0.12 / 0.12  0.12 / 0.12  0.12 / 0.12  0.12 / 0.12
================  ===========  ===========  =========  ===========  ===========  ===========  ============

Most registers of the register bank (``u_regs``), the store (``u_store``),
the result unit (``u_result``) and the sequencer (``u_seq``) are clocked in
every cycle of ``clk`` with their data still (894 registers in the base
revision, 1,076 in the pileup revision). Each such register draws 1.16 to
1.29 uW at 1.06 GHz and 1.32 to 1.48 uW at 1.2 GHz, which is the clock
pin's own internal power with no output switching beside it. The lanes'
gates stay open from jet to jet on the sustained workload (ECF Tagger Tile
Specification, section 2.5), so the lane registers draw more than the still
ones, since their data toggles. The pair unit's registers draw 1.06 uW at
1.06 GHz, and only the ratio unit's gate is closed for most cycles (0.11 uW
a register). Outside the units, 31 spare flops (30 free, with their clocks
tied) and 1 or 2 scan lockups hold the rest, for 6,219 registers in the
base revision and 6,649 in the pileup revision.

1.3 Register groups that release 2.0 can gate
----------------------------------------------

The groups are the registers that hold their value over many cycles. The
table below gives, in mW, each group's own power (internal and output
switching) and its share of the leaf clock buffers that drive it, split by
sink count. Output switching is at most 3 uW a group. In the metal-change
layouts ``TAG_ENABLE`` is a taken spare flop (``spare_r0c5_flop_0`` in all
four), so the register bank finds it by the net ``eco_tag_enable`` that it
drives. The pileup revision adds ``buffer_cut_q`` to the sequencer's context
and ``c2_threshold``, ``dr2_cut`` and ``area`` to the register bank.

==================  ===========  ===============  ===============  ===============  ===============
Group               Registers    eco2             fast-eco2        pileup-eco2      fast-pileup-eco2
                                 regs / leaf      regs / leaf      regs / leaf      regs / leaf
==================  ===========  ===============  ===============  ===============  ===============
store queue         464          0.575 / 0.198    0.651 / 0.228    0.574 / 0.200    0.651 / 0.226
store jet header    28           0.034 / 0.012    0.038 / 0.017    0.034 / 0.012    0.038 / 0.015
sequencer context   268 / 292    0.334 / 0.119    0.378 / 0.138    0.365 / 0.127    0.413 / 0.155
register bank       83 / 263     0.106 / 0.036    0.120 / 0.049    0.337 / 0.118    0.382 / 0.134
counters            96           0.122 / 0.042    0.138 / 0.047    0.122 / 0.042    0.138 / 0.047
result waiting      96           0.121 / 0.043    0.137 / 0.046    0.120 / 0.042    0.138 / 0.069
pair file           416          0.379 / 0.152    0.429 / 0.152    0.379 / 0.151    0.431 / 0.188
total               1451 / 1655  1.673 / 0.603    1.891 / 0.677    1.931 / 0.693    2.191 / 0.834
both, share of the               2.276 (12.3%)    2.568 (12.0%)    2.624 (13.5%)    3.025 (13.5%)
cells' power
==================  ===========  ===============  ===============  ===============  ===============

A free-running register of these groups costs 1.64 to 1.73 uW with its leaf
share at 1.06 GHz and 1.89 to 2.16 uW at 1.2 GHz. The pair file already
sits behind the pair unit's gate and costs 1.28 uW a register at 1.06 GHz.
The groups draw 2.3 to 3.0 mW, 12 to 13.5% of the cells' power, which
bounds what gating them can recover. A gate keeps its own power, the clock
trunk above it and the cycles in which its group is written, so the saving
will be smaller.

Not checked: the workload's activity is sign-off's, taken as it stands, and
the power of the memories beyond the specification's fixed figure (the
switching on their read data) is counted with the combinational cells. The
repair cells were not traced to the units that they serve.

2. Estimate of the gated netlists
=================================

Release 2.0 puts 24 clock gates (``ecf_clock_gate``, an ICGx1 each) on the
groups of section 1.3. The store queue, the jet header, the sequencer
context, the register bank and the waiting results have one gate each, the
counters three and the pair file one on each of its 16 entries. Before the
new layouts were judged, their saving was estimated group by group from the
first gated netlists, those of commit e5096c0 (``build/v2/flow/1_synth.v``
and ``build/pileup_v2/flow/1_synth.v``, whose SHA-256 sums begin 3fad09de
and 82491adc). The estimate was made after a first trial layout of the base
revision had been laid out. That layout is not a deliverable.

Each gated netlist and release 1.4's synthesized netlist of the same
revision (``build/eco2/flow/1_synth.v`` and
``build/pileup_eco2/flow/1_synth.v``) ran the testbench's workload test at
0.943 ns and at 0.833 ns in the simulator, with the kit's cell models and
the macros' models. The kit models only its RVT cells, so the simulation
read a copy of each netlist in which every LVT cell is named as its RVT
twin. A dump of every net was then read in the layout tool with the TT
views of the netlist's own flavours and the SDC of the period, and every
connected pin took its activity from the dump or the clock. The runs lasted
3,968.6 ns at 0.943 ns and 3,508.2 ns at 0.833 ns, as sign-off's workload
runs did, and each instance's power was written in the format of sign-off's
``instances.tsv``.

The columns of the group tables are defined as follows:

==============  ==============================================================
Column          Meaning
==============  ==============================================================
Registers       registers behind the group's gates, the same count in the
                gated netlist, release 1.4's netlist and its layout
Ungated, Gated  the registers' own power (internal, switching and leakage) in
                the estimate of release 1.4's netlist and of release 2.0's
Duty            share of ``clk`` cycles in which the group's gates pass the
                clock, weighted by registers
Tree share      each register's leaf clock in release 1.4's layout
                (section 1.3) times one less the share of cycles that its
                gate passes
Gate            the gates' own power in the gated estimate
Saving          Ungated less Gated, plus Tree share, less Gate
==============  ==============================================================

A gate passes the clock in the cycles in which its ENA is high, and the
script fails where the two shares differ by more than 0.2%. The pair file's
entries sit below the pair unit's gate, whose leaf buffers in release 1.4
ran only with ``pair_clk``, so their tree share takes the share of
``pair_clk`` cycles that each entry's gate passes (2.31% against 1.76% of
``clk`` cycles at 0.943 ns). Every gate is open while ``rst`` is asserted,
so at 0.943 ns the jet header's gate passes about 74 cycles for the 40
jets, because the reset at the start of the run holds it open for another
33. The counters' gates pass 1.76% (jet and result counts) and 0.81% (error
counts) of the cycles.

``make power-estimate REVISION=v2`` (or ``fast-v2``, ``pileup-v2`` and
``fast-pileup-v2``) makes the estimate of one layout from the existing
netlists, benches and release 1.4's sign-off run, and ``make
power-estimates`` makes all four (``flow/power_estimate.mk``,
``flow/power_estimate.tcl`` and ``flow/power_estimate.py``). They build
nothing. They fail on a missing input, a workload that does not pass, a pin
without activity, an unread table, and a gate whose registers are not the
group of section 1.3 in any of the three netlists. ``make
power-estimate-fault`` shows three failures on the last estimate, with no
dump, with a dump of the clock alone and with a gates' activity table that
lacks the store queue's gate::

    FAIL  activity: no dump in build/power_estimate/v2/fault/missing/workload.vcd
    FAIL  activity: 1015 of 142742 connected pins from the dump or the clock, 0 open, ...
    FAIL  build/power_estimate/v2/fault/gate/gates.tsv: no activity for u_store.u_queue_gate.u_icg

2.1 Group tables
----------------

``ecf_tile-v2`` (base netlist at 0.943 ns) saves the following by group, in
mW.

==================  =========  =======  =====  =====  ==========  =====  ======
Group               Registers  Ungated  Gated  Duty   Tree share  Gate   Saving
==================  =========  =======  =====  =====  ==========  =====  ======
store queue         464        0.579    0.016  2.71%  0.193       0.004  0.753
store jet header    28         0.034    0.001  1.76%  0.012       0.001  0.045
sequencer context   268        0.335    0.014  3.66%  0.115       0.003  0.433
register bank       83         0.108    0.001  0.86%  0.036       0.001  0.142
counters            96         0.124    0.002  1.44%  0.042       0.002  0.162
result waiting      96         0.109    0.002  1.76%  0.042       0.001  0.148
pair file           416        0.378    0.013  1.76%  0.148       0.007  0.506
total               1451       1.667    0.049         0.588       0.017  2.189
==================  =========  =======  =====  =====  ==========  =====  ======

``ecf_tile_fast-v2`` (base netlist at 0.833 ns) saves the following by
group, in mW.

==================  =========  =======  =====  =====  ==========  =====  ======
Group               Registers  Ungated  Gated  Duty   Tree share  Gate   Saving
==================  =========  =======  =====  =====  ==========  =====  ======
store queue         464        0.656    0.019  2.78%  0.222       0.004  0.855
store jet header    28         0.038    0.001  1.83%  0.016       0.001  0.053
sequencer context   268        0.379    0.016  3.73%  0.133       0.003  0.493
register bank       83         0.122    0.001  0.93%  0.049       0.001  0.169
counters            96         0.140    0.002  1.51%  0.046       0.002  0.182
result waiting      96         0.124    0.002  1.83%  0.046       0.001  0.166
pair file           416        0.429    0.015  1.83%  0.148       0.008  0.553
total               1451       1.887    0.057         0.659       0.020  2.470
==================  =========  =======  =====  =====  ==========  =====  ======

``ecf_tile-pileup-v2`` (pileup netlist at 0.943 ns) saves the following by
group, in mW.

==================  =========  =======  =====  =====  ==========  =====  ======
Group               Registers  Ungated  Gated  Duty   Tree share  Gate   Saving
==================  =========  =======  =====  =====  ==========  =====  ======
store queue         464        0.579    0.016  2.71%  0.195       0.004  0.754
store jet header    28         0.034    0.001  1.76%  0.012       0.001  0.045
sequencer context   292        0.366    0.015  3.66%  0.122       0.003  0.470
register bank       263        0.342    0.003  0.86%  0.117       0.001  0.455
counters            96         0.123    0.002  1.44%  0.041       0.002  0.161
result waiting      96         0.108    0.002  1.76%  0.042       0.001  0.147
pair file           416        0.379    0.013  1.76%  0.148       0.007  0.506
total               1655       1.931    0.052         0.677       0.018  2.538
==================  =========  =======  =====  =====  ==========  =====  ======

``ecf_tile_fast-pileup-v2`` (pileup netlist at 0.833 ns) saves the following
by group, in mW.

==================  =========  =======  =====  =====  ==========  =====  ======
Group               Registers  Ungated  Gated  Duty   Tree share  Gate   Saving
==================  =========  =======  =====  =====  ==========  =====  ======
store queue         464        0.656    0.019  2.78%  0.220       0.004  0.853
store jet header    28         0.038    0.001  1.83%  0.014       0.001  0.051
sequencer context   292        0.414    0.017  3.73%  0.149       0.004  0.542
register bank       263        0.387    0.004  0.93%  0.132       0.001  0.514
counters            96         0.140    0.002  1.51%  0.047       0.002  0.182
result waiting      96         0.122    0.003  1.83%  0.068       0.001  0.187
pair file           416        0.429    0.015  1.83%  0.183       0.008  0.589
total               1655       2.186    0.061         0.814       0.021  2.919
==================  =========  =======  =====  =====  ==========  =====  ======

2.2 Against the targets
-----------------------

The targets are those of the ECF Tagger Tile Specification, section 14.6.
The table below sets each layout's estimated saving against the saving that
its target needs, in mW.

===========================  ===========  ======  =======  =========  ======
Layout                       Release 1.4  Target  Needed   Estimated  Margin
===========================  ===========  ======  =======  =========  ======
``ecf_tile-v2``              18.454       16.97   1.484    2.189      +0.705
``ecf_tile_fast-v2``         21.387       19.67   1.717    2.470      +0.753
``ecf_tile-pileup-v2``       19.370       17.82   1.550    2.538      +0.988
``ecf_tile_fast-pileup-v2``  22.419       20.62   1.799    2.919      +1.120
===========================  ===========  ======  =======  =========  ======

The estimated saving of the groups is 11.5 to 13.1% of release 1.4's cells'
power, and no layout falls short of its target on this estimate. The store
queue, the sequencer context and the pair file make 77% of it in the base
revision, and the register bank adds 0.46 and 0.51 mW in the pileup
revision, where it holds 263 registers.

2.3 What the estimate leaves out
--------------------------------

The synthesized netlists have no wires, no clock tree and no repair
buffers. The gated estimate's cells draw 11.92 mW in the base revision at
0.943 ns against sign-off's 18.454 mW for release 1.4's layout, so only
differences between the two netlists are used, and the tree enters only
through release 1.4's leaf buffers. The following are not counted:

- The clock tree above the gates, which keeps running (the clock trunk drew
  0.842 mW in ``ecf_tile-eco2``, section 1.1), and the clock gates' new
  leaf buffers, any buffers that balance gated against ungated leaves, and
  hold buffers that the gates' skew may need.
- Repair buffers and wires on the gates' enables, which the layout will add.
- Differences outside the groups. The gated netlist as a whole draws 1.66 to
  2.22 mW less than release 1.4's in the estimate, of which the groups'
  registers and gates make 1.60 to 2.10 mW. The other 0.06 to 0.12 mW comes
  from the rest of synthesis and is left out of the table.

Two columns lean the other way. The gates' own figure includes the clock
pins that each gate drives at its duty, which the layout's leaf buffers
also carry, so the gates' cost is counted twice by at most 0.021 mW. The
synthesized netlists hold plain flops where the layouts hold scan flops,
but the ungated estimate of the groups' registers lies within 0.4% of the
layouts' own figures of section 1.3 (1.667 against 1.673 mW in the base
revision).

Not checked: the workload runs one seed, as sign-off's does, and the
estimate has not yet been compared with a gated layout that ships.
