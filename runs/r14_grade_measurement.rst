.. ============================================================================
.. r14_grade_measurement.rst  The 1.06 GHz netlist laid out at 0.833 ns
.. ============================================================================

==================================================
r14  The 1.06 GHz netlist laid out at 0.833 ns
==================================================

1. Run
======

The first measurement of the 1.2 GHz grade, before any change to the flow.
At commit 7058a30 the base revision's netlist (``build/flow/1_synth.v``,
34,640 cells, synthesized at 0.943 ns) was laid out with the grade's
constraints, the same SDC files read with a period of 833 ps and the port
budgets of the specification's section 12::

    make REVISION=fast GIVEN_NETLIST=build/flow/1_synth.v gds handoff
    signoff run signoff/ecf_tile_fast.toml -j 7 --out build/signoff/fast_r14

Eight threads, RVT and LVT cells only, the base revision's floorplan, tree
and repair settings unchanged. The path classes at global placement were
read with ``flow/path_classes.tcl`` on ``5_global.odb`` with placement
wires; every later stage writes them itself.

2. Stage by stage
=================

Worst setup slack at SS and hold at FF as each stage reports it:

==========================  ==========  ========  ===============
Stage                       Setup WNS   Hold FF   Note
==========================  ==========  ========  ===============
global placement            -88.6 ps    n/a       before repair
detailed placement          +21.0 ps    -4.4 ps   after setup repair
clock tree                  -8.6 ps     +5.5 ps   609 hold buffers
global route                +8.5 ps     +5.4 ps   3 hold buffers
detailed route and ECO      +7.7 ps     +3.4 ps   0 markers
sign-off                    +4.4 ps     +3.0 ps   see section 4
==========================  ==========  ========  ===============

3. Path classes
===============

A class joins the paths whose start and end have the same stem, with every
index folded, so that the six lanes, both engines and all bits of a bus fall
into one. Slack in ps at SS, the endpoints of the class within 166.6 ps (a
fifth of the period), and those failing. In the excerpts below ``table``
stands for ``u_lane[*].u_unit.gen_table[*].u_table.u_table``, ``bank`` for
``u_store.u_bank[*].u_ram.u_ram`` and ``...`` for the engine's path
``u_pair.gen_engine[*].u_engine``; the reports give the full names.

At global placement, before any repair (placement wires, ideal clocks):

::

   slack   ends failing  class (start -> end)
   -88.6     30     16  u_lane[*].u_unit.w_ij[*] -> u_lane[*].u_unit.product_a[*]
   -78.6     72     40  u_lane[*].u_unit.w_ik[*] -> u_lane[*].u_unit.product_a[*]
   -74.9      5      2  u_store.head_q[*] -> u_store.load_total_q[*]
   -74.6     99     59  u_lane[*].u_unit.w_jk_q3[*] -> u_lane[*].u_unit.product_c[*]
   -72.6     83     46  u_lane[*].u_unit.mantissa_d[*] -> u_lane[*].u_unit.product_t[*]
   -65.0     52     16  u_lane[*].u_unit.a_i[*] -> u_lane[*].u_unit.product_b[*]
   -62.8      8      5  u_ratio.u_pt_log.fraction_out[*] -> u_ratio.log_tail_q[*]
   -61.6     20      5  u_lane[*].u_unit.mantissa_c[*] -> u_lane[*].u_unit.product_t[*]
   -56.6     18      7  u_pair.gen_engine[*].u_engine.pair_w[*] -> ...term_high[*]
   -55.3     35     17  u_lane[*].u_unit.e3[*] -> u_ratio.e3_sum_q[*]
   -42.0     12      7  u_pair.gen_engine[*].u_engine.eta_square_q[*] -> ...pair_w[*]
   -39.0     19      7  u_pair.gen_engine[*].u_engine.pt_product_q3[*] -> ...term_low[*]
   -28.9     97     18  u_lane[*].u_unit.a_k_q3[*] -> u_lane[*].u_unit.product_d[*]
   -22.6      5      2  u_store.head_q[*] -> u_store.queued_q[*]
    +8.9      5      0  u_pair.index_i[*] -> u_pair.gen_engine[*].u_engine.eta_difference_q[*]
   +11.1    320      0  u_pass.stage2_q[*] -> port pass_out[*]
   +24.6     32      0  port result_ready -> u_result.out_data_q[*]
  +202.1      4      0  u_input.write_index[*] -> bank ce_in (fakeram7_64x28)
  +249.8     24      0  u_input.write_index[*] -> bank addr_in
  +330.8    432      0  u_pair...pair_w[*] -> table wdata_in (fakeregfile_128x64)
  +338.6     16      0  port jet_in_data[*] -> u_input.beat_q[*]
  +367.8    320      0  port pass_in[*] -> u_pass.stage1_q[*]
  +391.0    108      0  u_pair.stage_word[*] -> table waddr_in
  +424.6     21      0  table rdata_out -> u_lane[*].u_unit.w_ij[*]
  +506.4    126      0  u_lane[*].u_unit.read_address[*] -> table raddr_in

After the ECO on the routed layout (extracted wires, the tree built):

::

   slack   ends failing  class (start -> end)
    +7.7     32      0  port result_ready -> u_result.out_data_q[*]
    +9.6     96      0  u_lane[*].u_unit.a_k_q3[*] -> u_lane[*].u_unit.product_d[*]
   +10.7     93      0  u_lane[*].u_unit.w_jk_q3[*] -> u_lane[*].u_unit.product_c[*]
   +11.2     73      0  u_lane[*].u_unit.mantissa_d[*] -> u_lane[*].u_unit.product_t[*]
   +12.5     48      0  u_lane[*].u_unit.a_i[*] -> u_lane[*].u_unit.product_b[*]
   +15.2     96      0  u_lane[*].u_unit.w_ik[*] -> u_lane[*].u_unit.product_a[*]
   +17.8      2      0  port result_ready -> u_result.count_q[*]
   +18.8     26      0  u_pair...pt_i_q1[*] -> u_pair...pt_product_q2[*]
   +19.6     35      0  u_lane[*].u_unit.e3[*] -> u_ratio.e3_sum_q[*]
   +26.0     32      0  u_pair...pair_w[*] -> u_pair...term_high[*]
   +45.8    320      0  u_pass.stage2_q[*] -> port pass_out[*]
   +80.6      1      0  port scan_in[*] -> u_reg_port.request_data[*]
  +154.2     32      0  u_result.out_data_q[*] -> port result_data[*]
  +160.1     12      0  u_input.write_index[*] -> bank addr_in
  +162.3     30      0  port jet_in_data[*] -> u_input.beat_q[*]
  +167.6    320      0  port pass_in[*] -> u_pass.stage1_q[*]
  +178.8    432      0  u_pair...pair_w[*] -> table wdata_in
  +247.0    108      0  u_pair.stage_word[*] -> table waddr_in
  +426.7    126      0  u_lane[*].u_unit.read_address[*] -> table raddr_in
  +463.2      1      0  table rdata_out -> u_lane[*].u_unit.w_ij[*]

The macro classes and the port classes other than ``result_ready`` keep
more than 150 ps at every stage. Of the classes that the 0.943 ns layout put
nearest, the lane products, the pair engine's index to eta difference,
``result_ready`` to the result register, lane ``e3`` to the ratio sum, the
ratio unit's log and the pair unit to the store all stand within 80 ps of
failing before repair, and within 20 ps at the end.

The router's timing report (``report_failing_paths``, 40 ps window, routed)
gives the cause of each:

- **Lane products and the pair engine**: logic. About 600 ps of the 833 is
  logic through 15 to 20 gates, full adders of 70 to 80 ps among them, all
  LVT after repair; the skew is -10 ps and the wire 15 to 30 ps.
- **result_ready to the result register**: clock. The capture registers are
  clocked 88 ps before the mean arrival that the port budget counts from
  (skew -88 ps, logic 187 ps). The ungated tree reaches the result and ratio
  units 25 to 45 ps before the gated lanes and the pair unit.
- **Lane e3 to the ratio sum**: clock and distance. The ratio registers are
  clocked 72 ps before the lanes' (skew), over 36 um.
- **scan_in to the first register of a chain** (functional mode): the port
  budget counts from the mean clock arrival (about 330 ps) while the bound
  of the crossing to ``reg_clk`` ignores the capture clock, so the wire from
  the pin has about 70 ps.

4. Sign-off
===========

``signoff run signoff/ecf_tile_fast.toml`` passed 29 checks and failed only
``record`` (no row in ``runs/signoff.csv`` yet). Setup +4.4 ps and hold
+3.0 ps at FF, power 50.6 mW, IR drop 1.20%, 34,640 cells synthesized and
40,890 placed, 0 DRC markers.

5. Outcome
==========

The 1.06 GHz netlist meets 0.833 ns with the flow as it stands, by 4.4 ps.
Every class is fixed at its cause in r15: the clock for the port and
ratio classes, the threshold flavour for the logic classes.
