// =============================================================================
// dnlc_bank_fill.sv  Bank fill buffer between the fill pins and issue
// =============================================================================

module dnlc_bank_fill
  import dnlc_pkg::*;
#(
  localparam int DEPTH     = FILL_RSP_CREDITS,
  localparam int POINTER_W = $clog2(DEPTH)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_en,
  input  logic                   fill_valid,
  input  logic                   fill_last,
  input  logic [BANK_FILL_W-1:0] fill_data,
  output logic                   head_waiting,
  output logic [POINTER_W-1:0]   head_index,
  output logic [REQ_INV_W-1:0]   head_key,
  output logic [1:0]             head_kind,
  output logic                   head_cacheable,
  input  logic                   head_issue,
  input  logic                   cancel_valid,
  input  logic [REQ_INV_W-1:0]   cancel_key,
  input  logic [POINTER_W-1:0]   write_index,
  output logic [TAG_W-1:0]       write_tag,
  output logic [CHILD_W-1:0]     write_child,
  output logic [HALF_W-1:0]      write_name_low,
  input  logic [POINTER_W-1:0]   high_index,
  output logic [HALF_W-1:0]      high_name,
  input  logic                   free_valid,
  input  logic [POINTER_W-1:0]   free_index
);

  // Fill beat fields
  localparam int CACHEABLE_BIT = HALF_W;
  localparam int KIND_LSB      = HALF_W + 1;
  localparam int CHILD_LSB     = KIND_LSB + 2;
  localparam int KEY_LSB       = CHILD_LSB + CHILD_W;
  localparam int TAG_LSB       = KEY_LSB + REQ_INV_W;

  logic                 expect_high;
  logic [POINTER_W-1:0] high_slot;
  logic [POINTER_W-1:0] alloc_slot;
  logic [POINTER_W-1:0] issue_slot;
  logic                 allocate;
  logic                 write_high;

  logic [DEPTH-1:0]     entry_allocated;
  logic [DEPTH-1:0]     entry_issued;
  logic [DEPTH-1:0]     entry_cancelled;
  logic [DEPTH-1:0]     entry_cacheable;
  logic [1:0]           entry_kind      [DEPTH];
  logic [REQ_INV_W-1:0] entry_key       [DEPTH];
  logic [TAG_W-1:0]     entry_tag       [DEPTH];
  logic [CHILD_W-1:0]   entry_child     [DEPTH];
  logic [HALF_W-1:0]    entry_name_low  [DEPTH];
  logic [HALF_W-1:0]    entry_name_high [DEPTH];

  function automatic logic [POINTER_W-1:0] next_slot(input logic [POINTER_W-1:0] slot);
    if (slot == POINTER_W'(DEPTH - 1))
      return '0;
    return slot + 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Beat tracking and pointers
  // ---------------------------------------------------------------------------

  // The first beat takes an entry, the second beat of a long fill completes it
  assign allocate   = fill_valid && !expect_high;
  assign write_high = fill_valid && expect_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_high <= 1'b0;
      alloc_slot  <= '0;
      issue_slot  <= '0;
    end
    else begin
      if (fill_valid)
        expect_high <= allocate && !fill_last;
      if (allocate)
        alloc_slot <= next_slot(alloc_slot);
      if (head_issue)
        issue_slot <= next_slot(issue_slot);
    end
  end

  always_ff @(posedge clk) begin
    if (allocate)
      high_slot <= alloc_slot;
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                 allocate_here;
    logic                 high_here;
    logic                 cancel_here;
    logic                 low_clk;
    logic                 high_clk;
    logic                 allocated;
    logic                 issued;
    logic                 cancelled;
    logic                 cacheable;
    logic [1:0]           kind;
    logic [REQ_INV_W-1:0] key;
    logic [TAG_W-1:0]     tag;
    logic [CHILD_W-1:0]   child;
    logic [HALF_W-1:0]    name_low;
    logic [HALF_W-1:0]    name_high;

    assign allocate_here = allocate && alloc_slot == POINTER_W'(i);
    assign high_here     = write_high && high_slot == POINTER_W'(i);
    assign cancel_here   = cancel_valid && allocated && !issued && key == cancel_key;

    // Entry state
    always_ff @(posedge clk) begin
      if (!rst_n)
        allocated <= 1'b0;
      else if (allocate_here)
        allocated <= 1'b1;
      else if (free_valid && free_index == POINTER_W'(i))
        allocated <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (allocate_here) begin
        issued    <= 1'b0;
        cancelled <= 1'b0;
      end
      else begin
        if (head_issue && issue_slot == POINTER_W'(i))
          issued <= 1'b1;
        if (cancel_here)
          cancelled <= 1'b1;
      end
    end

    // First beat
    dnlc_clock_gate u_low_gate (
      .clk     (clk),
      .en      (allocate_here),
      .test_en (test_en),
      .gclk    (low_clk)
    );

    always_ff @(posedge low_clk) begin
      tag       <= fill_data[TAG_LSB +: TAG_W];
      key       <= fill_data[KEY_LSB +: REQ_INV_W];
      child     <= fill_data[CHILD_LSB +: CHILD_W];
      kind      <= fill_data[KIND_LSB +: 2];
      cacheable <= fill_data[CACHEABLE_BIT];
      name_low  <= fill_data[HALF_W-1:0];
    end

    // Second beat
    dnlc_clock_gate u_high_gate (
      .clk     (clk),
      .en      (high_here),
      .test_en (test_en),
      .gclk    (high_clk)
    );

    always_ff @(posedge high_clk) begin
      name_high <= fill_data[HALF_W-1:0];
    end

    assign entry_allocated[i] = allocated;
    assign entry_issued[i]    = issued;
    assign entry_cancelled[i] = cancelled;
    assign entry_cacheable[i] = cacheable;
    assign entry_kind[i]      = kind;
    assign entry_key[i]       = key;
    assign entry_tag[i]       = tag;
    assign entry_child[i]     = child;
    assign entry_name_low[i]  = name_low;
    assign entry_name_high[i] = name_high;
  end

  // ---------------------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------------------

  assign head_index     = issue_slot;
  assign head_waiting   = entry_allocated[issue_slot] && !entry_issued[issue_slot];
  assign head_key       = entry_key[issue_slot];
  assign head_kind      = entry_kind[issue_slot];
  assign head_cacheable = entry_cacheable[issue_slot] && !entry_cancelled[issue_slot];

  assign write_tag      = entry_tag[write_index];
  assign write_child    = entry_child[write_index];
  assign write_name_low = entry_name_low[write_index];
  assign high_name      = entry_name_high[high_index];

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

  // The top's fill-response credits bound the fills in the bank to DEPTH
  always @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!allocate || !entry_allocated[alloc_slot]);
      assert (!head_issue || head_waiting);
      assert (!(cancel_valid && head_issue));
    end
  end

endmodule
