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

4. Not checked
==============

Saturation of ERROR_COUNT[15:0] and the wrap of JET_COUNT and RESULT_COUNT
need more cycles than the bench's time budget. ``scan_out`` is not judged by
the bench, since it is tied low in the RTL and carries chain data in the
netlist. Gate-level simulation (gatesim) was not run on this bench.
