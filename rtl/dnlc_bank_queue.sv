// =============================================================================
// dnlc_bank_queue.sv  Bank request queue in port order
// =============================================================================

module dnlc_bank_queue
  import dnlc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_en,
  input  logic                 req_lkp_valid,
  input  logic [REQ_LKP_W-1:0] req_lkp_data,
  input  logic                 req_inv_valid,
  input  logic [REQ_INV_W-1:0] req_inv_data,
  output logic                 req_credit,
  output logic                 head_valid,
  output logic                 head_invalidation,
  output logic [REQ_INV_W-1:0] head_key,
  output logic [TAG_W-1:0]     head_tag,
  output logic [NAME_W-1:0]    head_name,
  output logic                 head_uncacheable,
  input  logic                 head_pop,
  output logic                 probe_valid,
  output logic [REQ_INV_W-1:0] probe_key
);

  localparam int DEPTH     = BANK_QUEUE_DEPTH;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W   = $clog2(DEPTH + 1);

  logic [POINTER_W-1:0] head;
  logic [POINTER_W-1:0] tail;
  logic [COUNT_W-1:0]   count;
  logic [POINTER_W-1:0] lookup_slot;
  logic [POINTER_W-1:0] tail_next;
  logic                 probe_clk;

  logic [DEPTH-1:0]     entry_invalidation;
  logic [DEPTH-1:0]     entry_uncacheable;
  logic [DEPTH-1:0]     entry_match;
  logic [REQ_INV_W-1:0] entry_key  [DEPTH];
  logic [TAG_W-1:0]     entry_tag  [DEPTH];
  logic [NAME_W-1:0]    entry_name [DEPTH];

  function automatic logic [POINTER_W-1:0] next_slot(input logic [POINTER_W-1:0] slot);
    if (slot == POINTER_W'(DEPTH - 1))
      return '0;
    return slot + 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Pointers and count
  // ---------------------------------------------------------------------------

  // Of two requests at one edge the invalidation takes the first slot
  assign lookup_slot = req_inv_valid ? next_slot(tail) : tail;
  assign tail_next   = req_lkp_valid ? next_slot(lookup_slot) : lookup_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end
    else begin
      if (req_inv_valid || req_lkp_valid)
        tail <= tail_next;
      if (head_pop)
        head <= next_slot(head);
      count <= count + COUNT_W'(req_inv_valid) + COUNT_W'(req_lkp_valid) - COUNT_W'(head_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Credit return
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      req_credit <= 1'b0;
    else
      req_credit <= head_pop;
  end

  // ---------------------------------------------------------------------------
  // Invalidation probe
  // ---------------------------------------------------------------------------

  // An invalidation written at edge w is compared in the cycle after w with
  // every lookup ahead of it, so its flags are set at edge w+1.
  always_ff @(posedge clk) begin
    if (!rst_n)
      probe_valid <= 1'b0;
    else
      probe_valid <= req_inv_valid;
  end

  dnlc_clock_gate u_probe_gate (
    .clk     (clk),
    .en      (req_inv_valid),
    .test_en (test_en),
    .gclk    (probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    probe_key <= req_inv_data;
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                 write_inv;
    logic                 write_lookup;
    logic                 header_clk;
    logic                 payload_clk;
    logic                 invalidation;
    logic                 uncacheable;
    logic                 fresh;
    logic [REQ_INV_W-1:0] key;
    logic [TAG_W-1:0]     tag;
    logic [NAME_W-1:0]    name;

    assign write_inv    = req_inv_valid && tail == POINTER_W'(i);
    assign write_lookup = req_lkp_valid && lookup_slot == POINTER_W'(i);

    // Kind and key
    dnlc_clock_gate u_header_gate (
      .clk     (clk),
      .en      (write_inv || write_lookup),
      .test_en (test_en),
      .gclk    (header_clk)
    );

    always_ff @(posedge header_clk) begin
      invalidation <= write_inv;
      if (write_inv)
        key <= req_inv_data;
      else
        key <= req_lkp_data[NAME_W +: REQ_INV_W];
    end

    // Tag and name of a lookup
    dnlc_clock_gate u_payload_gate (
      .clk     (clk),
      .en      (write_lookup),
      .test_en (test_en),
      .gclk    (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      tag  <= req_lkp_data[NAME_W + REQ_INV_W +: TAG_W];
      name <= req_lkp_data[NAME_W-1:0];
    end

    // A lookup written at the probe's own edge is behind the invalidation
    always_ff @(posedge clk) begin
      if (!rst_n)
        fresh <= 1'b0;
      else
        fresh <= write_lookup;
    end

    assign entry_match[i] = probe_valid && !invalidation && !fresh && key == probe_key;

    always_ff @(posedge clk) begin
      if (write_inv || write_lookup)
        uncacheable <= 1'b0;
      else if (entry_match[i])
        uncacheable <= 1'b1;
    end

    assign entry_invalidation[i] = invalidation;
    assign entry_uncacheable[i]  = uncacheable;
    assign entry_key[i]          = key;
    assign entry_tag[i]          = tag;
    assign entry_name[i]         = name;
  end

  // ---------------------------------------------------------------------------
  // Head
  // ---------------------------------------------------------------------------

  assign head_valid        = count != '0;
  assign head_invalidation = entry_invalidation[head];
  assign head_key          = entry_key[head];
  assign head_tag          = entry_tag[head];
  assign head_name         = entry_name[head];
  assign head_uncacheable  = entry_uncacheable[head] || entry_match[head];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Armed by the first reset, so that the start state before it trips no
  // check. The flag has no load in the logic, so synthesis removes it.
  bit checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  // The top's credits bound the queue to DEPTH entries
  always @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (int'(count) + int'(req_inv_valid) + int'(req_lkp_valid) - int'(head_pop) <= DEPTH);
      assert (!head_pop || head_valid);
    end
  end

endmodule
