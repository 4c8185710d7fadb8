// =============================================================================
// scan_sim_icg.sv  ASAP7 clock gate models for the scan simulation
// =============================================================================

// The enable latch is open while CLK is low, so the gated clock passes whole
// pulses only. SE opens the gate as ENA does.
`define scan_sim_icg(name) \
module name ( \
  input  logic CLK, \
  input  logic ENA, \
  input  logic SE, \
  output logic GCLK \
); \
  logic enable; \
  always_latch begin \
    if (!CLK) begin \
      enable = ENA | SE; \
    end \
  end \
  assign GCLK = CLK & enable; \
endmodule

`scan_sim_icg(ICGx1_ASAP7_75t_L)
`scan_sim_icg(ICGx1_ASAP7_75t_R)
`scan_sim_icg(ICGx1_ASAP7_75t_SL)
`scan_sim_icg(ICGx2_ASAP7_75t_L)
`scan_sim_icg(ICGx2_ASAP7_75t_R)
`scan_sim_icg(ICGx2_ASAP7_75t_SL)
`scan_sim_icg(ICGx2p67DC_ASAP7_75t_L)
`scan_sim_icg(ICGx2p67DC_ASAP7_75t_R)
`scan_sim_icg(ICGx2p67DC_ASAP7_75t_SL)
`scan_sim_icg(ICGx3_ASAP7_75t_L)
`scan_sim_icg(ICGx3_ASAP7_75t_R)
`scan_sim_icg(ICGx3_ASAP7_75t_SL)
`scan_sim_icg(ICGx4_ASAP7_75t_L)
`scan_sim_icg(ICGx4_ASAP7_75t_R)
`scan_sim_icg(ICGx4_ASAP7_75t_SL)
`scan_sim_icg(ICGx4DC_ASAP7_75t_L)
`scan_sim_icg(ICGx4DC_ASAP7_75t_R)
`scan_sim_icg(ICGx4DC_ASAP7_75t_SL)
`scan_sim_icg(ICGx5_ASAP7_75t_L)
`scan_sim_icg(ICGx5_ASAP7_75t_R)
`scan_sim_icg(ICGx5_ASAP7_75t_SL)
`scan_sim_icg(ICGx5p33DC_ASAP7_75t_L)
`scan_sim_icg(ICGx5p33DC_ASAP7_75t_R)
`scan_sim_icg(ICGx5p33DC_ASAP7_75t_SL)
`scan_sim_icg(ICGx6p67DC_ASAP7_75t_L)
`scan_sim_icg(ICGx6p67DC_ASAP7_75t_R)
`scan_sim_icg(ICGx6p67DC_ASAP7_75t_SL)
`scan_sim_icg(ICGx8DC_ASAP7_75t_L)
`scan_sim_icg(ICGx8DC_ASAP7_75t_R)
`scan_sim_icg(ICGx8DC_ASAP7_75t_SL)
