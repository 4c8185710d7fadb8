// =============================================================================
// bank_bad.v  Two-register bank with a late capture clock
// =============================================================================

module dnlc_bank (clk,
    req,
    rsp);
 input clk;
 input req;
 output rsp;

 wire clk_leaf;
 wire clk_late;
 wire [6:0] clk_delay;
 wire capture_q;
 wire [1:0] enable_delay;
 wire launch_d;
 wire [63:0] read_data;

 BUFx2_ASAP7_75t_L u_clk_buf (.A(clk),
    .Y(clk_leaf));
 BUFx2_ASAP7_75t_L u_clk_delay0 (.A(clk_leaf),
    .Y(clk_delay[0]));
 BUFx2_ASAP7_75t_L u_clk_delay1 (.A(clk_delay[0]),
    .Y(clk_delay[1]));
 BUFx2_ASAP7_75t_L u_clk_delay2 (.A(clk_delay[1]),
    .Y(clk_delay[2]));
 BUFx2_ASAP7_75t_L u_clk_delay3 (.A(clk_delay[2]),
    .Y(clk_delay[3]));
 BUFx2_ASAP7_75t_L u_clk_delay4 (.A(clk_delay[3]),
    .Y(clk_delay[4]));
 BUFx2_ASAP7_75t_L u_clk_delay5 (.A(clk_delay[4]),
    .Y(clk_delay[5]));
 BUFx2_ASAP7_75t_L u_clk_delay6 (.A(clk_delay[5]),
    .Y(clk_delay[6]));
 BUFx2_ASAP7_75t_L u_clk_delay7 (.A(clk_delay[6]),
    .Y(clk_late));
 DFFHQNx1_ASAP7_75t_L capture_reg (.CLK(clk_late),
    .D(req),
    .QN(capture_q));
 BUFx2_ASAP7_75t_L u_hold_buf0 (.A(capture_q),
    .Y(enable_delay[0]));
 BUFx2_ASAP7_75t_L u_hold_buf1 (.A(enable_delay[0]),
    .Y(enable_delay[1]));
 fakeram7_128x64 u_sram (.clk(clk_leaf),
    .ce_in(enable_delay[1]),
    .rd_out(read_data));
 INVx1_ASAP7_75t_L u_read_inv (.A(read_data[0]),
    .Y(launch_d));
 DFFHQNx1_ASAP7_75t_L launch_reg (.CLK(clk_leaf),
    .D(launch_d),
    .QN(rsp));
endmodule
