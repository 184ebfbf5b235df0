.. ============================================================================
.. r04_function_signoff.rst  Bench, coverage and mutants at six lanes
.. ============================================================================

=================================================
r04  Bench, coverage and mutants at six lanes
=================================================

1. Run
======

``signoff run signoff/ecf_tile.toml --only lock,design,bench,coverage,mutants``
at commit 3b23289. The report's lines are below.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 35 s
    PASS  bench        14 of 14 items passed, 194 s
    PASS  coverage     3 of 3 items passed, 223 s
    PASS  mutants      2 of 2 items passed, 323 s
    figures: bench_jet_interval_cycles=94 bench_result_latency_cycles=193

2. Cause and fix
================

The first mutant run caught 26 of 30 over all modules and 16 of 20 in
control logic, with eight survivors. Two were answered by new tests. A
normalization shift bit stuck in a lane is now caught by jets whose only pT
sits on three constituents of one lane's slice, so E3 is a single term and any
operand error shows in d2. A register-port request start stuck high is caught
by requests whose fields change in the cycle after the request starts, at the
rated clock and with the core clock slowed to 6.25 ns.

The latency run had spaced headers 112 cycles apart, the five-lane interval,
so at six lanes no jet ever waited for the lanes. It now spaces them one slice
(94 cycles) apart, and the longest latency rose from 177 to 193 cycles, within
the six-lane bound of 202.

=====================  ===========  ===========
Figure                 Before       After
=====================  ===========  ===========
mutants, all modules   26 of 30     27 of 30
mutants, control       16 of 20     17 of 20
lines, branches        100%, 100%   100%, 100%
longest latency        177          193
=====================  ===========  ===========

3. Survivors
============

The survivors below change no port in any cycle that a test could observe,
so no test catches them. None was removed by a change to the design.

==========  ==============================================  =====================================================
Draw        Survivor                                        Why no port shows it
==========  ==============================================  =====================================================
1           operand cap 255 becomes 254                     the cap acts only when the other operands all round
                                                            to 0, so the capped operand is multiplied by zero
12          lane 3 clock gate always enabled                power only
13          table read enable stuck at 1                    the extra reads fall in start and drain cycles and
                                                            are never accumulated
97          e3 updates when its stage is not valid          adds 0, since no accumulate flag is set while idle
99          lane 1 read address advances while idle         the read enable is low and the next start reloads it
105         bit 2 of triple_i + 1 stuck at 0 in lane 1      lane 1 only has i of 0 or 1
seed 2, 3   lane 1 stage_valid resets with bit 2 set        the value is cleared by the next first triple
seed 2, 10  pair-unit clock inverted                        the pair path runs a cycle earlier, within bounds
seed 2, 25  words_pending_q inverted                        delays a start by at most one cycle; the term is
                                                            redundant, since E2 follows the last table word
seed 2, 96  lane 2 slot adder bit stuck                     lane 2 is restarted in step with the others, so its
                                                            handed-over E3 is right
==========  ==============================================  =====================================================

Draws 12 and 13 are caught since the rerun of section 5.

4. Not checked
==============

Saturation of ERROR_COUNT[15:0] and the wrap of JET_COUNT and RESULT_COUNT
need more cycles than the bench's time budget. ``scan_out`` is not judged by
the bench, since it is tied low in the RTL and carries chain data in the
netlist. Gate-level simulation (gatesim) was not run on this bench.

5. Rerun with the lane gate and cut checks
==========================================

5.1 Cause and fix
-----------------

Draws 12 (lane 3's gate enable held at 1) and 13 (the read enable of lane 4's
table 1 stuck at 1) survived because no test looked at a clock gate or a table
read enable, and neither reaches a port. A checker is now bound to every pair
table (``tb/ecf_lane_gate_check.sv``). It holds each lane to the rule of the
specification's section 6.1. The lane clock stops after the tenth edge that
follows the last-read cycle and gives no edge while the lane is idle, and a
table is read only in the cycles of a slice that hold a triple, in runs of
whole slices. The checker is bound to the macro because sign-off flattens the
design for the mutant runs, where no ``ecf_lane`` instance is left.

The first try bound the checker from the bench of ``design.json``, and the
design check refused it::

    FAIL  design       13 of 14 items passed, 11 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/ecf_lane_gate_check.sv:160 bind fakeregfile_128x64

The checker therefore runs in an ``[[extra_bench]]`` of both sign-off
configurations, which repeats the workload run and both random runs with the
checker bound. An extra bench counts for coverage and mutants but not at a
release, so at a release draws 12 and 13 stand as survivors again and the bars
are still met (27 of 30, 17 of 20). The bench of ``design.json`` compiles only
the checker's package, and its workload and random runs print that the check
is off. A gate-level netlist whose table names give no lane runs the same way.

5.2 Mutants made by hand
------------------------

Both mutants were made by hand in a scratch copy of the base RTL, at the
places that sign-off's ``mutants/mutants.csv`` gives (``rtl/ecf_tile.sv:244``
and ``rtl/ecf_pair_table.sv:17``), and the three runs of the extra bench
failed on each. Lines from the workload run and the first random run are
below.

::

    draw 12, +test=workload
    ERROR at 42.906 ns: lane 3 table ecf_tile_tb.dut.u_lane[3].u_unit.gen_table[0].u_table.u_table.u_read_check: clock still running 1001 edges after the last read, with the lane idle
    ERROR at 3678.171 ns: lane 3 table ecf_tile_tb.dut.u_lane[3].u_unit.gen_table[0].u_table.u_table.u_read_check: clock still running 11 edges after the last read, with the lane idle

    draw 13, +test=workload
    ERROR at 122.118 ns: lane 4 table ecf_tile_tb.dut.u_lane[4].u_unit.gen_table[1].u_table.u_table.u_read_check: read enable 1 at the first clock edge after the gate opened
    ERROR at 3968.615 ns: lane 4 ecf_tile_tb.dut.u_lane[4].u_unit.gen_table[1].u_table.u_table.u_read_check: last lane clock edge 0 cycles after the last read, expected 9
    BENCH FAIL: 2 errors

    draw 13, +test=random +seed=1
    ERROR at 3067.107 ns: lane 4 table ecf_tile_tb.dut.u_lane[4].u_unit.gen_table[1].u_table.u_table.u_read_check: read 1326 times in a row, not a whole number of slices of 94

The checker's messages were reworded before the sign-off rerun, which caught
both draws in the extra bench's workload run (``mutants/runs/12.log`` and
``13.log``)::

    ERROR at 42.906 ns: lane 3 table ecf_tile_tb.dut.u_lane[3].u_unit.gen_table[0].u_table.u_table: clock running before the first read, with the lane idle
    ERROR at 122.118 ns: lane 4 table ecf_tile_tb.dut.u_lane[4].u_unit.gen_table[1].u_table.u_table: read enable 1 at the first clock edge after the gate opened

5.3 When a cut write takes effect
---------------------------------

The pileup bench held a ``DR2_CUT`` write to a derived bound of 372 cycles
after its ``reg_ack``, which the RTL does not guarantee, because a jet can wait
in the store for as long as results are held. The rule is now the one of the
ECF Tagger Tile Interface, section 10. Every jet whose header is transferred
after ``reg_ack`` rises takes the new cut, and an earlier jet takes the old or
the new one for both E2 and E3. The bench places ``reg_ack`` at the
``reg_clk`` edge before the one that sees it, and cut_traffic adds twelve
writes with a header placed from about five cycles before to five after the
acknowledge. The closest headers came 963 ps after and 37 ps before a rise.

A scratch copy of the pileup RTL that delays the cut into the sequencer's
capture by a given number of cycles showed the check failing. Delays of 56
cycles or more fail, and 48 or fewer pass, because the core performs the write
about 28 cycles before ``reg_ack`` rises and a 16-constituent jet enters the
pair unit some 20 cycles after its header.

::

    delay 64, +test=cut_traffic
    ERROR at 9404.067 ns: result fb000002 (tag fb d2 0 c2 0 d2_pass 0 c2_pass 0 empty 1 error 0), expected fb035408 (tag fb d2 13 c2 320 d2_pass 1 c2_pass 0 empty 0 error 0) (n 16, E2 936663305, E3 6164226011, pT sum 1103, cut 4095)
    BENCH FAIL: 1 errors

5.4 Rerun
---------

``signoff run CONFIG --only mutants`` for both revisions, with the working
tree on commit 423a540, before and after the change. The draw is the same in
both revisions, with other numbers in the pileup revision for the lane's
survivors. The counts are below.

=================================  ===========  ==========  =============  ============
Figure                             Base before  Base after  Pileup before  Pileup after
=================================  ===========  ==========  =============  ============
mutants, all modules               27 of 30     29 of 30    27 of 30       29 of 30
mutants, control                   17 of 20     17 of 20    17 of 20       17 of 20
by the design's own bench alone    27, 17       27, 17      27, 17         27, 17
mutant check time (s)              357          646         464            821
bench check, design.json runs (s)  n/a          149         n/a            210
=================================  ===========  ==========  =============  ============

The longer mutant check comes from compiling the extra bench. The simulated
runs took 2.4 s (base) and 3.6 s (pileup) for the bench of ``design.json`` and
0.7 s for the extra bench, against the 40 s budget. ``--only lock,design,bench``
passed design and bench for both revisions. Its lock check failed on
``signoff/ecf_tile.limits.toml`` alone, the copy of the locked limits that is
being brought up to date.

The survivors after the rerun are below. Each changes no port in a cycle
that a test can observe.

===========================  ==============================================  =====================================================
Draw (base, pileup)          Survivor                                        Why no port shows it
===========================  ==============================================  =====================================================
1, 1                         operand cap 255 becomes 254                     the cap acts only when the other operands all round
                                                                             to 0, so the capped operand is multiplied by zero
97, 98                       e3 updates when its stage is not valid          adds 0, since no accumulate flag is set while idle
99, 101                      lane 1 read address advances while idle         the read enable is low and the next start reloads it
105, 108                     bit 2 of triple_i + 1 stuck at 0 in lane 1      lane 1 only has i of 0 or 1
===========================  ==============================================  =====================================================

The seed 2 survivors of section 3 were not drawn again.

5.5 Not checked
---------------

Gate-level simulation was not run with either bench. Whether a netlist's
table names give the lane, and so whether the extra bench checks the gates
there, is unknown. The bench of ``design.json`` is unchanged in its port
checks and prints that the lane check is off.
