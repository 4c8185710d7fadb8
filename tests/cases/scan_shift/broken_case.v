// =============================================================================
// broken_case.v  Self-test netlist with one chain link skipping a flop
// =============================================================================

module broken_case (clk,
    data_out,
    ring_clk,
    rst_n,
    scan_en,
    data_in,
    scan_in,
    scan_out);
 input clk;
 output data_out;
 input ring_clk;
 input rst_n;
 input scan_en;
 input [1:0] data_in;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire _00_;
 wire _01_;
 wire _02_;
 wire _03_;
 wire _04_;
 wire _05_;
 wire _06_;
 wire _07_;
 wire _08_;
 wire clknet_0_clk;
 wire clknet_0_ring_clk;
 wire \u_count/gclk ;
 wire \u_count/count_n[0] ;
 wire \u_count/count_n[1] ;
 wire \u_count/count_n[2] ;
 wire \data_n[0] ;
 wire \data_n[1] ;
 wire \u_ring/stage_n[0] ;
 wire \u_ring/stage_n[1] ;
 wire \u_ring/stage_n[2] ;
 wire net1;
 wire net2;
 wire net3;

 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_0_Left_0 ();
 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx4_ASAP7_75t_L clkbuf_0_ring_clk (.A(ring_clk),
    .Y(clknet_0_ring_clk));
 ICGx1_ASAP7_75t_R \u_count/u_gate/u_icg  (.CLK(clknet_0_clk),
    .ENA(_05_),
    .SE(scan_en),
    .GCLK(\u_count/gclk ));
 BUFx2_ASAP7_75t_R input1 (.A(data_in[1]),
    .Y(_05_));
 AND2x2_ASAP7_75t_R _10_ (.A(rst_n),
    .B(\u_count/count_n[0] ),
    .Y(_00_));
 XNOR2x2_ASAP7_75t_SL _11_ (.A(\u_count/count_n[0] ),
    .B(\u_count/count_n[1] ),
    .Y(_06_));
 AND2x2_ASAP7_75t_R _12_ (.A(rst_n),
    .B(_06_),
    .Y(_01_));
 OR2x2_ASAP7_75t_L _13_ (.A(\u_count/count_n[0] ),
    .B(\u_count/count_n[1] ),
    .Y(_07_));
 XNOR2x2_ASAP7_75t_SL _14_ (.A(_07_),
    .B(\u_count/count_n[2] ),
    .Y(_08_));
 AND2x2_ASAP7_75t_R _15_ (.A(rst_n),
    .B(_08_),
    .Y(_02_));
 SDFHx1_ASAP7_75t_L \u_count/count[0]$_SDFFE_PN0P_  (.CLK(\u_count/gclk ),
    .D(_00_),
    .QN(\u_count/count_n[0] ),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx2_ASAP7_75t_R \u_count/count[1]$_SDFFE_PN0P_  (.CLK(\u_count/gclk ),
    .D(_01_),
    .QN(\u_count/count_n[1] ),
    .SE(scan_en),
    .SI(\u_count/count_n[0] ));
 BUFx2_ASAP7_75t_SL hold1 (.A(\u_count/count_n[1] ),
    .Y(net1));
 SDFHx1_ASAP7_75t_L \u_count/count[2]$_SDFFE_PN0P_  (.CLK(\u_count/gclk ),
    .D(_02_),
    .QN(\u_count/count_n[2] ),
    .SE(scan_en),
    .SI(net1));
 SDFHx1_ASAP7_75t_L \data_q[0]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(data_in[0]),
    .QN(\data_n[0] ),
    .SE(scan_en),
    .SI(\u_count/count_n[1] ));
 SDFHx3_ASAP7_75t_L \data_q[1]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(\data_n[0] ),
    .QN(\data_n[1] ),
    .SE(scan_en),
    .SI(\data_n[0] ));
 NAND2x1_ASAP7_75t_R _16_ (.A(\data_n[0] ),
    .B(\data_n[1] ),
    .Y(_03_));
 BUFx2_ASAP7_75t_L output2 (.A(_03_),
    .Y(data_out));
 BUFx2_ASAP7_75t_L output3 (.A(\data_n[1] ),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_SL \u_ring/stage[0]$_DFF_P_  (.CLK(clknet_0_ring_clk),
    .D(_04_),
    .QN(\u_ring/stage_n[0] ),
    .SE(scan_en),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_R hold2 (.A(\u_ring/stage_n[0] ),
    .Y(net2));
 INVx1_ASAP7_75t_R hold3 (.A(net2),
    .Y(net3));
 SDFHx1_ASAP7_75t_SL \u_ring/stage[1]$_DFF_P_  (.CLK(clknet_0_ring_clk),
    .D(\u_ring/stage_n[0] ),
    .QN(\u_ring/stage_n[1] ),
    .SE(scan_en),
    .SI(net3));
 SDFHx1_ASAP7_75t_SL \u_ring/stage[2]$_DFF_P_  (.CLK(clknet_0_ring_clk),
    .D(\u_ring/stage_n[1] ),
    .QN(\u_ring/stage_n[2] ),
    .SE(scan_en),
    .SI(\u_ring/stage_n[1] ));
 INVx1_ASAP7_75t_R _17_ (.A(\u_ring/stage_n[2] ),
    .Y(_04_));
 BUFx2_ASAP7_75t_L output4 (.A(\u_ring/stage_n[2] ),
    .Y(scan_out[1]));
endmodule
