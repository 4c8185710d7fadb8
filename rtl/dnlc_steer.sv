// =============================================================================
// dnlc_steer.sv  Bank credits, port order and pair request registers
// =============================================================================

module dnlc_steer
  import dnlc_pkg::*;
#(
  localparam int SIGNATURE_W = PARENT_W + LENGTH_W + HASH_W,
  localparam int CREDIT_W    = $clog2(BANK_QUEUE_DEPTH + 1)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      lkp_accept,
  input  logic                      lkp_head_valid,
  input  logic [PORT_W-1:0]         lkp_head_word,
  input  logic [HASH_W-1:0]         lkp_head_hash,
  output logic                      lkp_head_taken,

  input  logic                      inv_accept,
  input  logic                      inv_head_valid,
  input  logic [SIGNATURE_W-1:0]    inv_head_signature,
  output logic                      inv_head_taken,

  input  logic [3:0]                req_credit,
  output logic [3:0]                req_lkp_valid,
  output logic [1:0][REQ_LKP_W-1:0] req_lkp_data,
  output logic [3:0]                req_inv_valid,
  output logic [1:0][REQ_INV_W-1:0] req_inv_data
);

  // Assertions hold from the first reset on. The flag has no load in the
  // logic, so synthesis removes it, and its initial value keeps a random
  // start state from arming the checks.
  bit checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  localparam int ORDER_DEPTH = 6;

  logic [1:0]                 lkp_bank;
  logic [1:0]                 inv_bank;
  logic [REQ_LKP_W-1:0]       lkp_request;
  logic [REQ_INV_W-1:0]       inv_request;

  logic [3:0][CREDIT_W-1:0]   credit;
  logic [3:0]                 credit_one;
  logic [3:0]                 credit_two;
  logic                       inv_contending;
  logic                       inv_taken;
  logic                       lkp_order_free;
  logic                       lkp_credit_free;
  logic                       lkp_taken;

  logic [ORDER_DEPTH-1:0]     order;
  logic [2:0]                 order_count;
  logic [ORDER_DEPTH-1:0]     order_next [3];
  logic [2:0]                 order_count_next [3];

  // ---------------------------------------------------------------------------
  // Request fields
  // ---------------------------------------------------------------------------

  assign lkp_bank = lkp_head_hash[HASH_W-1 -: 2];
  assign inv_bank = inv_head_signature[HASH_W-1 -: 2];

  assign lkp_request = {lkp_head_word[PORT_W-1:NAME_W], lkp_head_hash[HASH_W-3:0], lkp_head_word[NAME_W-1:0]};
  assign inv_request = {inv_head_signature[SIGNATURE_W-1:HASH_W], inv_head_signature[HASH_W-3:0]};

  // ---------------------------------------------------------------------------
  // Steering decision
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < 4; b++) begin : g_credit_level
    assign credit_one[b] = credit[b] != '0;
    assign credit_two[b] = credit[b] > CREDIT_W'(1);
  end

  // Order entry 0 is the oldest waiting request, 1 marks an invalidation.
  // A lookup may steer beside an older invalidation only when that
  // invalidation steers in the same cycle, and a bank that takes both writes
  // the invalidation first. The lookup's credit test does not wait for the
  // invalidation's: with one credit left, a contending invalidation to the
  // same bank either takes it or cannot steer, and the lookup then waits for
  // the order anyway.
  assign inv_contending  = inv_head_valid && order[0];
  assign inv_taken       = inv_contending && credit_one[inv_bank];
  assign lkp_order_free  = !order[0] || (!order[1] && inv_taken);
  assign lkp_credit_free = credit_one[lkp_bank] && (credit_two[lkp_bank] || !(inv_contending && inv_bank == lkp_bank));
  assign lkp_taken       = lkp_head_valid && lkp_order_free && lkp_credit_free;

  assign lkp_head_taken = lkp_taken;
  assign inv_head_taken = inv_taken;

  // ---------------------------------------------------------------------------
  // Bank credits
  // ---------------------------------------------------------------------------

  // The three possible counts are formed ahead of the late steering
  // decision, which only selects one of them
  for (genvar b = 0; b < 4; b++) begin : g_credit
    logic [CREDIT_W-1:0] returned;
    logic                lkp_here;
    logic                inv_here;

    assign returned = credit[b] + CREDIT_W'(req_credit[b]);
    assign lkp_here = lkp_taken && lkp_bank == 2'(b);
    assign inv_here = inv_taken && inv_bank == 2'(b);

    always_ff @(posedge clk) begin
      if (!rst_n)
        credit[b] <= CREDIT_W'(BANK_QUEUE_DEPTH);
      else if (lkp_here && inv_here)
        credit[b] <= returned - CREDIT_W'(2);
      else if (lkp_here || inv_here)
        credit[b] <= returned - CREDIT_W'(1);
      else
        credit[b] <= returned;
    end

    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) credit[b] <= CREDIT_W'(BANK_QUEUE_DEPTH));
  end

  // ---------------------------------------------------------------------------
  // Acceptance order across the ports
  // ---------------------------------------------------------------------------

  // Both ports accept at most three words each, so six entries hold every
  // waiting request. Of two words accepted at one edge the invalidation is
  // entered first. The next state is formed for none, one and two requests
  // steered, and the steering decision selects it at the end of the cycle.
  for (genvar p = 0; p < 3; p++) begin : g_order_option
    logic [ORDER_DEPTH-1:0] entries;
    logic [2:0]             position;

    always_comb begin
      entries  = order >> p;
      position = order_count - 3'(p);
      if (inv_accept) begin
        entries[position] = 1'b1;
        position          = position + 3'd1;
      end
      if (lkp_accept) begin
        entries[position] = 1'b0;
        position          = position + 3'd1;
      end
    end

    assign order_next[p]       = entries;
    assign order_count_next[p] = position;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order       <= '0;
      order_count <= 3'd0;
    end
    else if (lkp_taken && inv_taken) begin
      order       <= order_next[2];
      order_count <= order_count_next[2];
    end
    else if (lkp_taken || inv_taken) begin
      order       <= order_next[1];
      order_count <= order_count_next[1];
    end
    else begin
      order       <= order_next[0];
      order_count <= order_count_next[0];
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) order_count <= 3'(ORDER_DEPTH));

  // ---------------------------------------------------------------------------
  // Request valid bits
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_lkp_valid <= '0;
      req_inv_valid <= '0;
    end
    else begin
      for (int b = 0; b < 4; b++) begin
        req_lkp_valid[b] <= lkp_taken && lkp_bank == 2'(b);
        req_inv_valid[b] <= inv_taken && inv_bank == 2'(b);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pair request registers
  // ---------------------------------------------------------------------------

  // A pair's data register takes the head of each port bound for the pair,
  // whether or not it steers, so that its enable does not wait for the
  // credit and order decision. The valid bits carry the decision.
  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic                 lkp_clk;
    logic                 inv_clk;
    logic [REQ_LKP_W-1:0] lkp_data;
    logic [REQ_INV_W-1:0] inv_data;

    dnlc_clock_gate u_lkp_gate (
      .clk     (clk),
      .en      (lkp_head_valid && lkp_bank[1] == 1'(p)),
      .test_en (scan_en),
      .gclk    (lkp_clk)
    );

    always_ff @(posedge lkp_clk) begin
      lkp_data <= lkp_request;
    end

    dnlc_clock_gate u_inv_gate (
      .clk     (clk),
      .en      (inv_head_valid && inv_bank[1] == 1'(p)),
      .test_en (scan_en),
      .gclk    (inv_clk)
    );

    always_ff @(posedge inv_clk) begin
      inv_data <= inv_request;
    end

    assign req_lkp_data[p] = lkp_data;
    assign req_inv_data[p] = inv_data;
  end

endmodule
