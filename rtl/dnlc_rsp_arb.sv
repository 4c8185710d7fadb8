// =============================================================================
// dnlc_rsp_arb.sv  Round-robin of bank responses onto the response port
// =============================================================================

module dnlc_rsp_arb
  import dnlc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  port_open,

  input  logic [3:0]            bank_rsp_valid,
  input  logic [3:0][RSP_W-1:0] bank_rsp_data,
  output logic [3:0]            bank_rsp_ready,

  output logic                  rsp_valid,
  output logic [RSP_W-1:0]      rsp_data,
  input  logic                  rsp_ready
);

  logic [3:0]            head_valid;
  logic [3:0][RSP_W-1:0] head_data;
  logic [3:0]            head_pop;
  logic [3:0]            pick;
  logic [RSP_W-1:0]      pick_data;
  logic                  port_valid;
  logic                  port_free;
  logic                  advance;
  logic                  port_clk;

  // ---------------------------------------------------------------------------
  // Bank channels
  // ---------------------------------------------------------------------------

  // The lower pair, at the far end of the spine, has one distance register
  // ahead of its buffer
  for (genvar b = 0; b < 4; b++) begin : g_channel
    dnlc_rsp_channel #(
      .DISTANCE (b >= 2)
    ) u_channel (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .in_valid   (bank_rsp_valid[b]),
      .in_data    (bank_rsp_data[b]),
      .in_ready   (bank_rsp_ready[b]),
      .head_valid (head_valid[b]),
      .head_data  (head_data[b]),
      .head_pop   (head_pop[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Arbiter
  // ---------------------------------------------------------------------------

  assign rsp_valid = port_valid && port_open;
  assign port_free = !port_valid || (rsp_valid && rsp_ready);
  assign advance   = port_free && head_valid != '0;
  assign head_pop  = advance ? pick : '0;

  dnlc_round_robin u_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (head_valid),
    .advance (advance),
    .grant   (pick)
  );

  always_comb begin
    pick_data = '0;
    for (int b = 0; b < 4; b++) begin
      if (pick[b])
        pick_data = pick_data | head_data[b];
    end
  end

  // ---------------------------------------------------------------------------
  // Response port register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      port_valid <= 1'b0;
    else if (port_free)
      port_valid <= advance;
  end

  // The gate opens whenever a bank has a word, and port_free, which carries
  // the late rsp_ready, picks load or hold at the D inputs.
  dnlc_clock_gate u_port_gate (
    .clk     (clk),
    .en      (head_valid != '0),
    .test_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    rsp_data <= port_free ? pick_data : rsp_data;
  end

endmodule
