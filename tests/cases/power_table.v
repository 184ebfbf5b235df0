// ============================================================================
// power_table.v  Small flat netlist for the power table's fault case
// ============================================================================

module ecf_tile (clk, reg_clk, scan_en, data_in, data_out);
  input clk;
  input reg_clk;
  input scan_en;
  input data_in;
  output data_out;
  wire clknet_0_clk;
  wire clknet_leaf_0_clk;
  wire clknet_leaf_1_clk;
  wire clknet_0_reg_clk;
  wire lane_clk;
  wire net1;
  wire net2;
  wire net3;
  wire net4;
  wire net5;
  wire net6;
  wire net7;
  wire net8;
  wire net9;
  wire \u_store._101_ ;

  // Clock tree
  BUFx12f_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(clknet_0_clk));
  BUFx6f_ASAP7_75t_R clkbuf_leaf_0_clk (.A(clknet_0_clk), .Y(clknet_leaf_0_clk));
  BUFx6f_ASAP7_75t_R clkbuf_leaf_1_clk (.A(clknet_0_clk), .Y(clknet_leaf_1_clk));
  BUFx6f_ASAP7_75t_R clkbuf_0_reg_clk (.A(reg_clk), .Y(clknet_0_reg_clk));
  ICGx1_ASAP7_75t_R \u_lane[0].u_gate.u_icg  (.CLK(clknet_leaf_1_clk), .ENA(net4), .SE(scan_en),
    .GCLK(lane_clk));

  // Registers
  SDFHx1_ASAP7_75t_R \u_store.entry_tag[0]$_DFFE_PP_  (.CLK(clknet_leaf_0_clk), .D(data_in),
    .SE(scan_en), .SI(net9), .QN(net1));
  SDFHx1_ASAP7_75t_R \u_store.entry_tag[1]$_DFFE_PP_  (.CLK(clknet_leaf_0_clk), .D(net1),
    .SE(scan_en), .SI(net1), .QN(net2));
  SDFHx1_ASAP7_75t_R \u_seq.context_q[0]$_DFFE_PP_  (.CLK(clknet_leaf_1_clk), .D(net2),
    .SE(scan_en), .SI(net2), .QN(net3));
  SDFHx1_ASAP7_75t_R \u_lane[0].u_unit.e3_q[0]$_DFF_P_  (.CLK(lane_clk), .D(\u_store._101_ ),
    .SE(scan_en), .SI(net3), .QN(net7));
  SDFHx1_ASAP7_75t_R \u_reg_port.ack_q$_DFF_P_  (.CLK(clknet_0_reg_clk), .D(net6),
    .SE(scan_en), .SI(net7), .QN(net9));

  // Logic
  INVx1_ASAP7_75t_R \u_store._102_  (.A(net1), .Y(\u_store._101_ ));
  AND2x2_ASAP7_75t_R _201_ (.A(net2), .B(net3), .Y(net4));
  HB1xp67_ASAP7_75t_R hold1 (.A(net4), .Y(net5));
  OR2x2_ASAP7_75t_R \u_reg_port._301_  (.A(net5), .B(net7), .Y(net6));
  BUFx2_ASAP7_75t_R output1 (.A(net9), .Y(data_out));
endmodule
