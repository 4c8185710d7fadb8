// =============================================================================
// dnlc_rsp_channel.sv  Response buffer of one bank ahead of the arbiter
// =============================================================================

module dnlc_rsp_channel
  import dnlc_pkg::*;
#(
  parameter bit DISTANCE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [RSP_W-1:0] in_data,
  output logic             in_ready,

  output logic             head_valid,
  output logic [RSP_W-1:0] head_data,
  input  logic             head_pop
);

  // Assertions hold from the first reset on. The flag has no load in the
  // logic, so synthesis removes it, and its initial value keeps a random
  // start state from arming the checks.
  bit checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  logic             in_transfer;
  logic             push;
  logic [RSP_W-1:0] push_data;
  logic             next_valid;
  logic             head_clk;
  logic             next_clk;
  logic [RSP_W-1:0] next_data;
  logic             head_valid_next;
  logic             next_valid_next;

  assign in_transfer = in_valid && in_ready;

  // ---------------------------------------------------------------------------
  // Distance register
  // ---------------------------------------------------------------------------

  // in_ready is a register, so the buffer takes one word more than it holds
  // when in_ready falls: two entries without the distance register, three
  // with it. Either way a bank can send one word a cycle.
  if (DISTANCE) begin : g_distance
    logic             distance_valid;
    logic             distance_valid_next;
    logic             distance_clk;
    logic [RSP_W-1:0] distance_data;

    assign push                = distance_valid && !next_valid;
    assign push_data           = distance_data;
    assign distance_valid_next = in_transfer || (distance_valid && !push);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        distance_valid <= 1'b0;
        in_ready       <= 1'b0;
      end
      else begin
        distance_valid <= distance_valid_next;
        in_ready       <= !(distance_valid_next && head_valid_next && next_valid_next);
      end
    end

    dnlc_clock_gate u_distance_gate (
      .clk     (clk),
      .en      (in_transfer),
      .test_en (scan_en),
      .gclk    (distance_clk)
    );

    always_ff @(posedge distance_clk) begin
      distance_data <= in_data;
    end
  end
  else begin : g_direct
    assign push      = in_transfer;
    assign push_data = in_data;

    always_ff @(posedge clk) begin
      if (!rst_n)
        in_ready <= 1'b0;
      else
        in_ready <= !(head_valid_next && next_valid_next);
    end
  end

  // ---------------------------------------------------------------------------
  // Two-entry buffer
  // ---------------------------------------------------------------------------

  // A push never meets a full buffer, so the second entry is loaded only
  // while the head stays. head_pop carries rsp_ready, so it selects load or
  // hold at the D inputs and is kept out of both gate enables.
  assign head_valid_next = push || next_valid || (head_valid && !head_pop);
  assign next_valid_next = (next_valid && !head_pop) || (push && head_valid && !head_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end
    else begin
      head_valid <= head_valid_next;
      next_valid <= next_valid_next;
    end
  end

  dnlc_clock_gate u_head_gate (
    .clk     (clk),
    .en      (push || next_valid),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!head_valid || head_pop)
      head_data <= next_valid ? next_data : push_data;
  end

  // A push that meets a pop goes to the head, and the copy written here is
  // left unused, so this entry needs no hold path.
  dnlc_clock_gate u_next_gate (
    .clk     (clk),
    .en      (push && head_valid),
    .test_en (scan_en),
    .gclk    (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_data <= push_data;
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(push && next_valid));

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !$past(rst_n && head_valid && !head_pop) || (head_valid && head_data == $past(head_data)));

endmodule
