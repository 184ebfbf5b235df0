.. ============================================================================
.. r03_routed_six_lanes.rst  Six lanes in two rows, routed to GDS
.. ============================================================================

=============================================
r03  Six lanes in two rows, routed to GDS
=============================================

1. Run
======

The whole flow from synthesis to the merged GDS at six lanes, on eight
threads, followed by ``signoff run --only timing,layout``. The final DEF
(sha256 0e7a72fa) came out the same from the flow scripts committed with this
record, on the RTL before and after the assertion guards of 3b23289, which
change no gate.

2. Floorplan
============

The eighteen tables stand in two rows of nine with the pair unit between
them. The upper row (lanes 0 to 2) is flipped, so its writes come from the
middle band and its reads leave to the north band, and the lower row (lanes 3
to 5) takes its writes from the middle band and sends its reads to the south.
Each lane's logic sits in the gap that its third table faces. A review of the
first two-row placement found the north band 95% full and the lane gaps 99%
full, because 9 um side strips took a fifth of the free area (finding F1).
The strips were narrowed to the stage columns, the gaps widened, and each unit
was given a placement region for global placement. The table below gives the
rows' use in the final run.

=============  ======  ==========  ==========  ======
Region         Cells   Area um2    Rows um2    Used
=============  ======  ==========  ==========  ======
pair unit      6,131   943.1       1,369.9     68.8%
lane 0         3,376   493.3       662.6       74.4%
lane 1         3,372   493.9       650.6       75.9%
lane 5         3,392   493.2       712.9       69.2%
north band     2,627   428.7       536.3       79.9%
south band     5,270   747.5       1,134.6     65.9%
=============  ======  ==========  ==========  ======

3. Sign-off lines
=================

Every timing and layout check passed. The main lines are below.

::

    setup/func/SS     0.025301 ns, result_ready to u_result.out_data_q[6]/D
    hold/func/FF      0.001869 ns, u_seq.context_q[81] to u_lane[4].u_unit.pt_j[2]/SI
    hold/shift/FF     0.001869 ns, same path
    port_skew/func/SS/clk  0.04409 ns (at most 0.04715), 0 of 722 port registers over
    slew/func/TT      42.31 ps (at most 60), 0 of 6187 pins over
    drop/VDD          1.2639 % (at most 3), 8.85 mV
    drop/VSS          1.2277 % (at most 3), 8.59 mV
    power             47.52 mW on the workload run, mode func, corner TT
    router_violations 0

===========================  ========================  ========================
Figure                       First routed run          This run
===========================  ========================  ========================
setup WNS, func SS           +25.2 ps                  +25.3 ps
hold WNS, func FF            +2.0 ps                   +1.9 ps
hold WNS, shift              -118.6 ps (SS)            +1.9 ps (FF)
IR drop, worst rail          3.08% (VSS)               1.26% (VDD)
power, macros / total        128.8 / 147.2 mW          29.1 / 47.5 mW
===========================  ========================  ========================

4. Cause and fix
================

The first routed run missed hold in ``shift`` by 118.6 ps on a path from the
core reset synchronizer's last stage to the scan input of the echo
synchronizer in the ``reg_clk`` domain, and by 69.5 ps at ``scan_out[0]``. In
``shift`` both clocks are one, but the ``clk`` tree is about 200 ps longer
than the ``reg_clk`` tree. The ``reg_clk`` root now gets nine delay buffers,
and hold repair also runs under the ``shift`` constraints
(``flow/hold_shift.tcl``) after the ``func`` repair, with 12 more buffers.

Most tables are clocked 42 to 63 ps ahead of the registers that drive them, as
planned. The write clocks of the first two tables of the outer lanes arrive 5
to 9 ps late, because the pair unit's clock gate lies about 60 um away, and
hold buffers cover those inputs.

The first run's static drop was 3.08% on VSS beside a store bank, above the
specification's 3%. Sign-off had counted the macros' placeholder internal
power, 128.8 mW for the 22 macros. The configuration now names run-time
copies of the macro views without their power groups
(``flow/macro_views.py``), so each macro draws the specification's 1.5 or
0.5 mW, and feeds each rail only at the chip's assumed M9 crossings, every
20 um along each M8 strap. The drop fell to 1.26%.

5. Other figures
================

The die is 156.978 x 99.360 um and the core 154.818 x 97.200 um (1.59 to 1).
The layout holds 38,502 placed cells besides fill, 22 macros and 744 hold
buffers (732 after the tree and 12 for shift), against the plan's ceiling of 2,000. Clock skew at the registers is
75.6 ps and the port-register skew 44.1 ps against 47.15 ps. Global route
ended with no overflow. Its incremental pass left 47 tracks over the derated
capacity near lane 5 and the east stage column, and its reroute brought that
to 8 gcell edges over the derated capacity, all with free tracks. Detailed
routing then reached zero markers on its second seed.
