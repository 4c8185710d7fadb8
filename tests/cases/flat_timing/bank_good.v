// =============================================================================
// bank_good.v  Two-register bank with a balanced clock
// =============================================================================

module dnlc_bank (clk,
    req,
    rsp);
 input clk;
 input req;
 output rsp;

 wire clk_leaf;
 wire capture_q;
 wire [1:0] enable_delay;
 wire launch_d;
 wire [63:0] read_data;

 BUFx2_ASAP7_75t_L u_clk_buf (.A(clk),
    .Y(clk_leaf));
 DFFHQNx1_ASAP7_75t_L capture_reg (.CLK(clk_leaf),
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
