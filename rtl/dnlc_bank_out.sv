// =============================================================================
// dnlc_bank_out.sv  Bank response merge and miss channel
// =============================================================================

module dnlc_bank_out
  import dnlc_pkg::*;
#(
  parameter  int LOOKUP_RSP_DEPTH = 5,
  parameter  int MISS_DEPTH       = 4,
  localparam int MISS_ENTRY_W     = TAG_W + REQ_INV_W + 1 + NAME_W,
  localparam int LOOKUP_COUNT_W   = $clog2(LOOKUP_RSP_DEPTH + 1),
  localparam int MISS_COUNT_W     = $clog2(MISS_DEPTH + 1)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_en,

  // From the pipeline
  input  logic                      result_valid,
  input  logic                      result_fill,
  input  logic [RSP_W-1:0]          result_data,
  input  logic                      miss_write,
  input  logic                      miss_commit,
  input  logic [MISS_ENTRY_W-1:0]   miss_entry,
  input  logic                      probe_valid,
  input  logic [REQ_INV_W-1:0]      probe_key,
  output logic [LOOKUP_COUNT_W-1:0] lookup_rsp_count,
  output logic [MISS_COUNT_W-1:0]   miss_count,

  // Response channel
  output logic                      rsp_valid,
  output logic [RSP_W-1:0]          rsp_data,
  input  logic                      rsp_ready,
  output logic                      fill_rsp_credit,

  // Miss channel
  output logic                      miss_valid,
  output logic                      miss_last,
  output logic [BANK_MISS_W-1:0]    miss_data,
  input  logic                      miss_ready
);

  localparam int FILL_COUNT_W    = $clog2(FILL_RSP_CREDITS + 1);
  localparam int ORDER_DEPTH     = LOOKUP_RSP_DEPTH + FILL_RSP_CREDITS;
  localparam int ORDER_POINTER_W = $clog2(ORDER_DEPTH);
  localparam int MISS_POINTER_W  = $clog2(MISS_DEPTH);
  localparam int HEADER_W        = TAG_W + REQ_INV_W;
  localparam int LENGTH_LSB      = SIG_W + SET_W;
  localparam int SHORT_NAME      = HALF_W / 8;
  localparam int UNCACHEABLE_BIT = NAME_W;

  // Response merge
  logic                      lookup_in;
  logic                      fill_in;
  logic                      lookup_queued;
  logic                      lookup_offer;
  logic                      fill_offer;
  logic                      rsp_free;
  logic                      grant_lookup;
  logic                      grant_fill;
  logic                      lookup_push;
  logic                      lookup_pop;
  logic [RSP_W-1:0]          lookup_head;
  logic [RSP_W-1:0]          fill_head;
  logic [FILL_COUNT_W-1:0]   fill_rsp_count;
  logic                      rsp_clk;

  // Response order
  logic [ORDER_DEPTH-1:0]     order_fill;
  logic [ORDER_POINTER_W-1:0] order_head;
  logic [ORDER_POINTER_W-1:0] order_tail;
  logic                       order_push;
  logic                       order_pop;
  logic                       fill_turn;

  // Miss FIFO
  logic [MISS_POINTER_W-1:0] miss_head;
  logic [MISS_POINTER_W-1:0] miss_tail;
  logic [MISS_POINTER_W-1:0] first_slot;
  logic [MISS_POINTER_W-1:0] source_slot;
  logic [MISS_DEPTH-1:0]     entry_uncacheable;
  logic [MISS_DEPTH-1:0]     entry_match;
  logic [HEADER_W-1:0]       entry_header [MISS_DEPTH];
  logic [NAME_W-1:0]         entry_name   [MISS_DEPTH];

  // Miss beat register
  logic                      transfer;
  logic                      miss_pop;
  logic                      load_first;
  logic                      load_second;
  logic                      beat_uncacheable;
  logic [HEADER_W-1:0]       beat_header;
  logic [HALF_W-1:0]         beat_half;
  logic [HEADER_W-1:0]       source_header;
  logic [NAME_W-1:0]         source_name;
  logic                      source_long;
  logic                      header_clk;
  logic                      half_clk;

  function automatic logic [MISS_POINTER_W-1:0] next_slot(input logic [MISS_POINTER_W-1:0] slot);
    if (slot == MISS_POINTER_W'(MISS_DEPTH - 1))
      return '0;
    return slot + 1'b1;
  endfunction

  function automatic logic [ORDER_POINTER_W-1:0] next_order(input logic [ORDER_POINTER_W-1:0] slot);
    if (slot == ORDER_POINTER_W'(ORDER_DEPTH - 1))
      return '0;
    return slot + 1'b1;
  endfunction

  // ===========================================================================
  // Responses
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Lookup and fill response FIFOs
  // ---------------------------------------------------------------------------

  // A hit goes straight from edge 6 into the response register when nothing
  // waits ahead of it, which gives the uncontended hit its edge 7.
  assign lookup_in     = result_valid && !result_fill;
  assign fill_in       = result_valid && result_fill;
  assign lookup_queued = lookup_rsp_count != '0;
  assign lookup_offer  = lookup_queued || lookup_in;
  assign fill_offer    = fill_rsp_count != '0;
  assign lookup_push   = lookup_in && !(grant_lookup && !lookup_queued);
  assign lookup_pop    = grant_lookup && lookup_queued;

  dnlc_fifo #(
    .WIDTH (RSP_W),
    .DEPTH (LOOKUP_RSP_DEPTH)
  ) u_lookup_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .push      (lookup_push),
    .push_data (result_data),
    .pop       (lookup_pop),
    .head_data (lookup_head),
    .count     (lookup_rsp_count)
  );

  dnlc_fifo #(
    .WIDTH (RSP_W),
    .DEPTH (FILL_RSP_CREDITS)
  ) u_fill_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .push      (fill_in),
    .push_data (result_data),
    .pop       (grant_fill),
    .head_data (fill_head),
    .count     (fill_rsp_count)
  );

  // ---------------------------------------------------------------------------
  // Response order
  // ---------------------------------------------------------------------------

  // One bit for every queued response, set for a fill, in the order in which
  // the two FIFOs were written. A hit can only find an entry after the fill
  // that wrote it has reached the fill FIFO, so that fill's answer leaves
  // first, and a stream of fill answers cannot hold a hit back.
  assign order_push = lookup_push || fill_in;
  assign order_pop  = lookup_pop || grant_fill;
  assign fill_turn  = fill_offer && order_fill[order_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= '0;
      order_tail <= '0;
    end
    else begin
      if (order_push)
        order_tail <= next_order(order_tail);
      if (order_pop)
        order_head <= next_order(order_head);
    end
  end

  always_ff @(posedge clk) begin
    if (order_push)
      order_fill[order_tail] <= fill_in;
  end

  // ---------------------------------------------------------------------------
  // Merge
  // ---------------------------------------------------------------------------

  assign rsp_free     = !rsp_valid || rsp_ready;
  assign grant_fill   = rsp_free && fill_turn;
  assign grant_lookup = rsp_free && lookup_offer && !fill_turn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid       <= 1'b0;
      fill_rsp_credit <= 1'b0;
    end
    else begin
      if (grant_lookup || grant_fill)
        rsp_valid <= 1'b1;
      else if (rsp_ready)
        rsp_valid <= 1'b0;
      fill_rsp_credit <= grant_fill;
    end
  end

  dnlc_clock_gate u_rsp_gate (
    .clk     (clk),
    .en      (grant_lookup || grant_fill),
    .test_en (test_en),
    .gclk    (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    if (grant_fill)
      rsp_data <= fill_head;
    else if (lookup_queued)
      rsp_data <= lookup_head;
    else
      rsp_data <= result_data;
  end

  // ===========================================================================
  // Misses
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Miss FIFO
  // ---------------------------------------------------------------------------

  // The pipeline writes the tail entry for every lookup and commits it only
  // for a miss. An entry stays until its last beat transfers, and every
  // invalidation probe marks it while it waits.
  assign transfer = miss_valid && miss_ready;
  assign miss_pop = transfer && miss_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_head  <= '0;
      miss_tail  <= '0;
      miss_count <= '0;
    end
    else begin
      if (miss_commit)
        miss_tail <= next_slot(miss_tail);
      if (miss_pop)
        miss_head <= next_slot(miss_head);
      miss_count <= miss_count + MISS_COUNT_W'(miss_commit) - MISS_COUNT_W'(miss_pop);
    end
  end

  for (genvar i = 0; i < MISS_DEPTH; i++) begin : g_miss_entry
    logic                write_here;
    logic                entry_clk;
    logic                uncacheable;
    logic [HEADER_W-1:0] header;
    logic [NAME_W-1:0]   name;

    assign write_here = miss_write && miss_tail == MISS_POINTER_W'(i);

    dnlc_clock_gate u_gate (
      .clk     (clk),
      .en      (write_here),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      header <= miss_entry[MISS_ENTRY_W-1 -: HEADER_W];
      name   <= miss_entry[NAME_W-1:0];
    end

    assign entry_match[i] = probe_valid && header[REQ_INV_W-1:0] == probe_key;

    always_ff @(posedge clk) begin
      if (write_here)
        uncacheable <= miss_entry[UNCACHEABLE_BIT];
      else if (entry_match[i])
        uncacheable <= 1'b1;
    end

    assign entry_uncacheable[i] = uncacheable;
    assign entry_header[i]      = header;
    assign entry_name[i]        = name;
  end

  // ---------------------------------------------------------------------------
  // Beat register
  // ---------------------------------------------------------------------------

  // The first beat of the next miss follows the last beat of the one before
  // at the same edge, and a second beat follows its first.
  assign load_first  = (!miss_valid && miss_count != '0)
                    || (miss_pop && miss_count > MISS_COUNT_W'(1));
  assign load_second = transfer && !miss_last;
  assign first_slot  = miss_valid ? next_slot(miss_head) : miss_head;
  assign source_slot = load_first ? first_slot : miss_head;

  assign source_header = entry_header[source_slot];
  assign source_name   = entry_name[source_slot];
  assign source_long   = source_header[LENGTH_LSB +: LENGTH_W] > LENGTH_W'(SHORT_NAME);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
      miss_last  <= 1'b0;
    end
    else if (load_first) begin
      miss_valid <= 1'b1;
      miss_last  <= !source_long;
    end
    else if (load_second) begin
      miss_valid <= 1'b1;
      miss_last  <= 1'b1;
    end
    else if (transfer) begin
      miss_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_first || load_second)
      beat_uncacheable <= entry_uncacheable[source_slot] || entry_match[source_slot];
    else
      beat_uncacheable <= beat_uncacheable || entry_match[miss_head];
  end

  dnlc_clock_gate u_header_gate (
    .clk     (clk),
    .en      (load_first),
    .test_en (test_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk) begin
    beat_header <= source_header;
  end

  dnlc_clock_gate u_half_gate (
    .clk     (clk),
    .en      (load_first || load_second),
    .test_en (test_en),
    .gclk    (half_clk)
  );

  always_ff @(posedge half_clk) begin
    beat_half <= load_second ? source_name[NAME_W-1:HALF_W] : source_name[HALF_W-1:0];
  end

  assign miss_data = {beat_header, beat_uncacheable, beat_half};

  // ===========================================================================
  // Checks
  // ===========================================================================

  // Armed by the first reset, so that the start state before it trips no
  // check. The flag has no load in the logic, so synthesis removes it.
  bit checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!miss_write || miss_count != MISS_COUNT_W'(MISS_DEPTH));
      assert (!lookup_push || lookup_pop || lookup_rsp_count != LOOKUP_COUNT_W'(LOOKUP_RSP_DEPTH));
      assert (!fill_in || grant_fill || fill_rsp_count != FILL_COUNT_W'(FILL_RSP_CREDITS));
      assert (!lookup_queued || fill_offer || !order_fill[order_head]);
      assert (!fill_offer || lookup_queued || order_fill[order_head]);
    end
  end

endmodule
