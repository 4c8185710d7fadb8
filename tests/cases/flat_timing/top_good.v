// =============================================================================
// top_good.v  Top with two bank copies and a tap cell
// =============================================================================

module dnlc_top (clk,
    lkp,
    rsp);
 input clk;
 input lkp;
 output rsp;

 wire clk_trunk;
 wire clk_tap;
 wire request_early;
 wire [1:0] request_delay;
 wire request;
 wire response0;
 wire response1;
 wire response_d;

 BUFx4_ASAP7_75t_L u_clk_trunk (.A(clk),
    .Y(clk_trunk));
 BUFx4_ASAP7_75t_L u_clk_tap (.A(clk_trunk),
    .Y(clk_tap));
 DFFHQNx1_ASAP7_75t_L lkp_reg (.CLK(clk_tap),
    .D(lkp),
    .QN(request_early));
 BUFx2_ASAP7_75t_L u_hold_buf0 (.A(request_early),
    .Y(request_delay[0]));
 BUFx2_ASAP7_75t_L u_hold_buf1 (.A(request_delay[0]),
    .Y(request_delay[1]));
 BUFx2_ASAP7_75t_L u_hold_buf2 (.A(request_delay[1]),
    .Y(request));
 dnlc_bank u_bank0 (.clk(clk_trunk),
    .req(request),
    .rsp(response0));
 dnlc_bank u_bank1 (.clk(clk_trunk),
    .req(request),
    .rsp(response1));
 INVx1_ASAP7_75t_L u_rsp_inv (.A(response0),
    .Y(response_d));
 DFFHQNx1_ASAP7_75t_L rsp_reg (.CLK(clk_tap),
    .D(response_d),
    .QN(rsp));
 DFFHQNx1_ASAP7_75t_L spare_reg (.CLK(clk_tap),
    .D(response1));
 TAPCELL_ASAP7_75t_L PHY_TAP_0 ();
endmodule
