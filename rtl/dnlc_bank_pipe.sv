// =============================================================================
// dnlc_bank_pipe.sv  Bank issue, array access, compare and write back
// =============================================================================

module dnlc_bank_pipe
  import dnlc_pkg::*;
#(
  parameter  int LOOKUP_RSP_DEPTH = 5,
  parameter  int MISS_DEPTH       = 4,
  localparam int MISS_ENTRY_W     = TAG_W + REQ_INV_W + 1 + NAME_W,
  localparam int LOOKUP_COUNT_W   = $clog2(LOOKUP_RSP_DEPTH + 1),
  localparam int MISS_COUNT_W     = $clog2(MISS_DEPTH + 1),
  localparam int FILL_POINTER_W   = $clog2(FILL_RSP_CREDITS)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_en,
  input  logic                      cfg_cache_enable,
  input  logic                      cfg_negative_enable,

  // Queue head and invalidation probe
  input  logic                      head_valid,
  input  logic                      head_invalidation,
  input  logic [REQ_INV_W-1:0]      head_key,
  input  logic [TAG_W-1:0]          head_tag,
  input  logic [NAME_W-1:0]         head_name,
  input  logic                      head_uncacheable,
  output logic                      head_pop,
  input  logic                      probe_valid,
  input  logic [REQ_INV_W-1:0]      probe_key,

  // Fill channel
  input  logic                      fill_valid,
  input  logic                      fill_last,
  input  logic [BANK_FILL_W-1:0]    fill_data,

  // Arrays
  output logic [SET_W-1:0]          set_addr,
  output logic [1:0]                tag_ce,
  output logic [1:0]                tag_we,
  output logic [63:0]               tag_wdata,
  input  logic [1:0][63:0]          tag_rdata,
  output logic [1:0]                child_ce,
  output logic [1:0]                child_we,
  output logic [CHILD_W-1:0]        child_wdata,
  input  logic [1:0][CHILD_W-1:0]   child_rdata,
  output logic [SET_W:0]            name_addr,
  output logic [1:0]                name_ce,
  output logic [1:0]                name_we,
  output logic [HALF_W-1:0]         name_wdata,
  input  logic [1:0][HALF_W-1:0]    name_rdata,

  // Results toward the response and miss FIFOs
  output logic                      result_valid,
  output logic                      result_fill,
  output logic [RSP_W-1:0]          result_data,
  output logic                      miss_write,
  output logic                      miss_commit,
  output logic [MISS_ENTRY_W-1:0]   miss_entry,
  input  logic [LOOKUP_COUNT_W-1:0] lookup_rsp_count,
  input  logic [MISS_COUNT_W-1:0]   miss_count,

  // Counter increments, in register map order
  output logic [7:0][1:0]           count_inc
);

  localparam int SET_LSB    = SIG_W;
  localparam int LENGTH_LSB = SIG_W + SET_W;
  localparam int PARENT_LSB = SIG_W + SET_W + LENGTH_W;
  localparam int SHORT_NAME = HALF_W / 8;
  localparam int ROOM_W     = 5;

  // Fill buffer
  logic                      fill_head_waiting;
  logic [FILL_POINTER_W-1:0] fill_head_index;
  logic [REQ_INV_W-1:0]      fill_head_key;
  logic [1:0]                fill_head_kind;
  logic                      fill_head_cacheable;
  logic [TAG_W-1:0]          fill_write_tag;
  logic [CHILD_W-1:0]        fill_write_child;
  logic [HALF_W-1:0]         fill_write_name_low;
  logic [HALF_W-1:0]         fill_high_name;

  // Issue
  logic                      write_edge;
  logic                      high_write_edge;
  logic                      high_read_edge;
  logic                      name_busy;
  logic                      e3_writer;
  logic                      e4_writer;
  logic                      fill_positive;
  logic                      fill_negative;
  logic                      fill_writes;
  logic [SET_W-1:0]          fill_set;
  logic                      fill_long;
  logic                      fill_set_busy;
  logic                      fill_ready;
  logic [3:0]                fill_status;
  logic [SET_W-1:0]          head_set;
  logic                      head_long;
  logic                      head_set_busy;
  logic [ROOM_W-1:0]         lookups_in_flight;
  logic                      miss_room;
  logic                      rsp_room;
  logic                      lookup_ready;
  logic                      inv_ready;
  logic                      issue_fill;
  logic                      issue_queue;
  logic                      issue_lookup;
  logic                      issue_invalidation;
  logic                      issue_fill_read;
  logic                      issue_any;
  logic [SET_W-1:0]          issue_set;

  // Edge 3: issue
  logic                      e3_lookup;
  logic                      e3_invalidation;
  logic                      e3_fill;
  logic [REQ_INV_W-1:0]      e3_key;
  logic                      e3_long;
  logic                      e3_fill_write;
  logic                      e3_fill_positive;
  logic                      e3_fill_negative;
  logic [3:0]                e3_fill_status;
  logic [FILL_POINTER_W-1:0] e3_fill_index;
  logic [TAG_W-1:0]          e3_tag;
  logic [NAME_W-1:0]         e3_name;
  logic                      e3_uncacheable;
  logic                      e3_any;
  logic                      e3_tag_read;
  logic                      e3_probe_match;
  logic                      e3_control_clk;
  logic                      e3_lookup_clk;

  // Edge 4: array outputs
  logic                      e4_lookup;
  logic                      e4_invalidation;
  logic                      e4_fill;
  logic [REQ_INV_W-1:0]      e4_key;
  logic                      e4_long;
  logic                      e4_fill_write;
  logic                      e4_fill_positive;
  logic                      e4_fill_negative;
  logic [3:0]                e4_fill_status;
  logic [FILL_POINTER_W-1:0] e4_fill_index;
  logic [TAG_W-1:0]          e4_tag;
  logic [NAME_W-1:0]         e4_name;
  logic                      e4_uncacheable;
  logic [1:0][63:0]          e4_tag_word;
  logic [1:0][CHILD_W-1:0]   e4_child_word;
  logic [1:0][HALF_W-1:0]    name_word;
  logic [1:0]                set_valid;
  logic                      set_replace;
  logic [1:0]                e4_valid_ways;
  logic                      e4_replace;
  logic                      e4_any;
  logic                      e4_probe_match;
  logic                      e4_control_clk;
  logic                      e4_lookup_clk;
  logic                      e4_tag_clk;
  logic                      e4_child_clk;
  logic                      name_clk;

  // Compare
  logic [1:0]                tag_equal;
  logic [1:0]                tag_negative;
  logic [1:0]                way_match;
  logic [1:0]                name_equal;
  logic                      compare_high;
  logic [HALF_W-1:0]         compare_name;
  logic [LENGTH_W-1:0]       compare_length;
  logic                      fill_way;

  // Edge 5: tag and name beat 0 results
  logic                      e5_lookup;
  logic                      e5_invalidation;
  logic                      e5_fill;
  logic [REQ_INV_W-1:0]      e5_key;
  logic                      e5_long;
  logic                      e5_fill_write;
  logic                      e5_fill_positive;
  logic                      e5_fill_negative;
  logic [3:0]                e5_fill_status;
  logic [FILL_POINTER_W-1:0] e5_fill_index;
  logic [TAG_W-1:0]          e5_tag;
  logic [NAME_W-1:0]         e5_name;
  logic                      e5_uncacheable;
  logic [1:0]                e5_way_match;
  logic [1:0]                e5_low_equal;
  logic [CHILD_W-1:0]        e5_child;
  logic                      e5_hit_negative;
  logic                      e5_way;
  logic [1:0]                e5_cleared;
  logic                      e5_probe_match;
  logic                      e5_control_clk;
  logic                      e5_lookup_clk;

  // Way select
  logic [1:0]                way_hit;
  logic                      lookup_hit;

  // Edge 6: result
  logic                      e6_lookup;
  logic                      e6_fill;
  logic                      e6_result_valid;
  logic                      e6_high_write;
  logic                      e6_hit;
  logic                      e6_negative;
  logic                      e6_written;
  logic [RSP_W-1:0]          e6_result_data;
  logic [SET_W-1:0]          e6_set;
  logic                      e6_way;
  logic [FILL_POINTER_W-1:0] e6_fill_index;
  logic                      e6_result_clk;
  logic                      e6_fill_clk;

  // ===========================================================================
  // Fill buffer
  // ===========================================================================

  dnlc_bank_fill u_fill (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (test_en),
    .fill_valid     (fill_valid),
    .fill_last      (fill_last),
    .fill_data      (fill_data),
    .head_waiting   (fill_head_waiting),
    .head_index     (fill_head_index),
    .head_key       (fill_head_key),
    .head_kind      (fill_head_kind),
    .head_cacheable (fill_head_cacheable),
    .head_issue     (issue_fill),
    .cancel_valid   (issue_invalidation),
    .cancel_key     (head_key),
    .write_index    (e5_fill_index),
    .write_tag      (fill_write_tag),
    .write_child    (fill_write_child),
    .write_name_low (fill_write_name_low),
    .high_index     (e6_fill_index),
    .high_name      (fill_high_name),
    .free_valid     (e6_fill),
    .free_index     (e6_fill_index)
  );

  // ===========================================================================
  // Issue
  // ===========================================================================

  // Registers are named by the edge that loads them, counting the issue edge
  // as edge 3 for every kind of operation. A writing fill reads both tag words
  // at edge 3, writes tag, child and name beat 0 of one way at edge 6 and name
  // beat 1 at edge 7.

  // ---------------------------------------------------------------------------
  // Array use at the coming edge
  // ---------------------------------------------------------------------------

  assign write_edge      = e5_fill && e5_fill_write;
  assign high_write_edge = e6_high_write;
  assign high_read_edge  = e3_lookup && e3_long;
  assign name_busy       = write_edge || high_write_edge || high_read_edge;

  // ---------------------------------------------------------------------------
  // Set interlock
  // ---------------------------------------------------------------------------

  // An operation does not issue while an earlier operation of its set still
  // has a write to make, so that no write of the set falls between its reads
  // and its use of them. Behind an invalidation this costs one edge, since
  // the clear lands before the valid bits are read; behind a writing fill it
  // lasts until the fill's write edge.
  assign e3_writer = e3_invalidation || (e3_fill && e3_fill_write);
  assign e4_writer = e4_fill && e4_fill_write;

  assign fill_set      = fill_head_key[SET_LSB +: SET_W];
  assign head_set      = head_key[SET_LSB +: SET_W];
  assign fill_set_busy = (e3_writer && e3_key[SET_LSB +: SET_W] == fill_set)
                      || (e4_writer && e4_key[SET_LSB +: SET_W] == fill_set);
  assign head_set_busy = (e3_writer && e3_key[SET_LSB +: SET_W] == head_set)
                      || (e4_writer && e4_key[SET_LSB +: SET_W] == head_set);

  // ---------------------------------------------------------------------------
  // Fill
  // ---------------------------------------------------------------------------

  assign fill_positive = fill_head_kind == KIND_POSITIVE;
  assign fill_negative = fill_head_kind == KIND_NEGATIVE;
  assign fill_writes   = fill_head_cacheable
                      && cfg_cache_enable
                      && (fill_positive || (fill_negative && cfg_negative_enable));
  assign fill_long     = fill_head_key[LENGTH_LSB +: LENGTH_W] > LENGTH_W'(SHORT_NAME);

  always_comb begin
    if (fill_positive)
      fill_status = fill_writes ? STATUS_FILLED : STATUS_FILLED_UNCACHED;
    else if (fill_negative)
      fill_status = fill_writes ? STATUS_FILLED_NEGATIVE : STATUS_FILLED_NEG_UNCACHED;
    else
      fill_status = STATUS_FILL_ERROR;
  end

  // A fill that writes nothing uses no array and may take any edge. A writing
  // fill behind a long writing fill waits one edge, so that its write does not
  // meet the other fill's name beat 1.
  assign fill_ready = fill_head_waiting
                   && (!fill_writes
                       || (!write_edge
                           && !fill_set_busy
                           && !(e3_fill && e3_fill_write && e3_long)));

  // ---------------------------------------------------------------------------
  // Queue head
  // ---------------------------------------------------------------------------

  // Every lookup in flight holds room in both FIFOs, except that a lookup at
  // edge 6 already knows which one it needs.
  assign head_long         = head_key[LENGTH_LSB +: LENGTH_W] > LENGTH_W'(SHORT_NAME);
  assign lookups_in_flight = ROOM_W'(e3_lookup) + ROOM_W'(e4_lookup) + ROOM_W'(e5_lookup);
  assign miss_room         = ROOM_W'(miss_count) + lookups_in_flight < ROOM_W'(MISS_DEPTH);
  assign rsp_room          = ROOM_W'(lookup_rsp_count) + lookups_in_flight
                           + ROOM_W'(e6_lookup && e6_result_valid) < ROOM_W'(LOOKUP_RSP_DEPTH);

  // A long lookup reads name beat 1 at the edge after its issue, which must
  // not be the write edge of the fill at edge 4
  assign lookup_ready = head_valid
                     && !head_invalidation
                     && !name_busy
                     && !head_set_busy
                     && !(head_long && e4_writer)
                     && miss_room
                     && rsp_room;

  assign inv_ready = head_valid
                  && head_invalidation
                  && !write_edge
                  && !head_set_busy;

  // ---------------------------------------------------------------------------
  // Selection
  // ---------------------------------------------------------------------------

  assign issue_fill         = fill_ready;
  assign issue_queue        = !fill_ready && (lookup_ready || inv_ready);
  assign issue_lookup       = issue_queue && !head_invalidation;
  assign issue_invalidation = issue_queue && head_invalidation;
  assign issue_fill_read    = issue_fill && fill_writes;
  assign issue_any          = issue_fill || issue_queue;
  assign issue_set          = fill_ready ? fill_set : head_set;
  assign head_pop           = issue_queue;

  // ===========================================================================
  // Array ports
  // ===========================================================================

  assign set_addr = write_edge ? e5_key[SET_LSB +: SET_W] : issue_set;

  assign name_addr = write_edge      ? {e5_key[SET_LSB +: SET_W], 1'b0}
                   : high_write_edge ? {e6_set, 1'b1}
                   : high_read_edge  ? {e3_key[SET_LSB +: SET_W], 1'b1}
                   :                   {issue_set, 1'b0};

  for (genvar w = 0; w < 2; w++) begin : g_way_port
    logic write_way;
    logic high_write_way;

    assign write_way      = write_edge && e5_way == 1'(w);
    assign high_write_way = high_write_edge && e6_way == 1'(w);

    assign tag_ce[w]   = issue_lookup || issue_invalidation || issue_fill_read || write_way;
    assign tag_we[w]   = write_way;
    assign child_ce[w] = issue_lookup || (write_way && e5_fill_positive);
    assign child_we[w] = write_way && e5_fill_positive;
    assign name_ce[w]  = issue_lookup || high_read_edge || write_way || high_write_way;
    assign name_we[w]  = write_way || high_write_way;
  end

  assign tag_wdata   = {1'b0,
                        e5_fill_negative,
                        e5_key[LENGTH_LSB +: LENGTH_W],
                        e5_key[PARENT_LSB +: PARENT_W],
                        e5_key[SIG_W-1:0]};
  assign child_wdata = fill_write_child;
  assign name_wdata  = write_edge ? fill_write_name_low : fill_high_name;

  // ===========================================================================
  // Edge 3: issue registers
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e3_lookup       <= 1'b0;
      e3_invalidation <= 1'b0;
      e3_fill         <= 1'b0;
    end
    else begin
      e3_lookup       <= issue_lookup;
      e3_invalidation <= issue_invalidation;
      e3_fill         <= issue_fill;
    end
  end

  dnlc_clock_gate u_e3_control_gate (
    .clk     (clk),
    .en      (issue_any),
    .test_en (test_en),
    .gclk    (e3_control_clk)
  );

  always_ff @(posedge e3_control_clk) begin
    e3_key           <= fill_ready ? fill_head_key : head_key;
    e3_long          <= fill_ready ? fill_long : head_long;
    e3_fill_write    <= fill_writes;
    e3_fill_positive <= fill_positive;
    e3_fill_negative <= fill_negative;
    e3_fill_status   <= fill_status;
    e3_fill_index    <= fill_head_index;
  end

  dnlc_clock_gate u_e3_lookup_gate (
    .clk     (clk),
    .en      (issue_lookup),
    .test_en (test_en),
    .gclk    (e3_lookup_clk)
  );

  always_ff @(posedge e3_lookup_clk) begin
    e3_tag  <= head_tag;
    e3_name <= head_name;
  end

  always_ff @(posedge clk) begin
    e3_uncacheable <= head_uncacheable;
  end

  assign e3_any         = e3_lookup || e3_invalidation || e3_fill;
  assign e3_tag_read    = e3_lookup || e3_invalidation || (e3_fill && e3_fill_write);
  assign e3_probe_match = probe_valid && e3_key == probe_key;

  // ===========================================================================
  // Edge 4: array output registers
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e4_lookup       <= 1'b0;
      e4_invalidation <= 1'b0;
      e4_fill         <= 1'b0;
    end
    else begin
      e4_lookup       <= e3_lookup;
      e4_invalidation <= e3_invalidation;
      e4_fill         <= e3_fill;
    end
  end

  dnlc_clock_gate u_e4_control_gate (
    .clk     (clk),
    .en      (e3_any),
    .test_en (test_en),
    .gclk    (e4_control_clk)
  );

  always_ff @(posedge e4_control_clk) begin
    e4_key           <= e3_key;
    e4_long          <= e3_long;
    e4_fill_write    <= e3_fill_write;
    e4_fill_positive <= e3_fill_positive;
    e4_fill_negative <= e3_fill_negative;
    e4_fill_status   <= e3_fill_status;
    e4_fill_index    <= e3_fill_index;
  end

  dnlc_clock_gate u_e4_lookup_gate (
    .clk     (clk),
    .en      (e3_lookup),
    .test_en (test_en),
    .gclk    (e4_lookup_clk)
  );

  always_ff @(posedge e4_lookup_clk) begin
    e4_tag  <= e3_tag;
    e4_name <= e3_name;
  end

  always_ff @(posedge clk) begin
    e4_uncacheable <= e3_uncacheable || e3_probe_match;
  end

  // Tag words
  dnlc_clock_gate u_e4_tag_gate (
    .clk     (clk),
    .en      (e3_tag_read),
    .test_en (test_en),
    .gclk    (e4_tag_clk)
  );

  always_ff @(posedge e4_tag_clk) begin
    e4_tag_word <= tag_rdata;
  end

  // Child words
  dnlc_clock_gate u_e4_child_gate (
    .clk     (clk),
    .en      (e3_lookup),
    .test_en (test_en),
    .gclk    (e4_child_clk)
  );

  always_ff @(posedge e4_child_clk) begin
    e4_child_word <= child_rdata;
  end

  // Name beats: beat 0 at edge 4, beat 1 of a long lookup at edge 5
  dnlc_clock_gate u_name_gate (
    .clk     (clk),
    .en      (e3_lookup || (e4_lookup && e4_long)),
    .test_en (test_en),
    .gclk    (name_clk)
  );

  always_ff @(posedge name_clk) begin
    name_word <= name_rdata;
  end

  // Valid and replacement bits of the set read at edge 3
  dnlc_set_state u_set_state (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .read_set     (e3_key[SET_LSB +: SET_W]),
    .read_valid   (set_valid),
    .read_replace (set_replace),
    .fill_valid   (write_edge),
    .fill_set     (e5_key[SET_LSB +: SET_W]),
    .fill_way     (e5_way),
    .clear_valid  (e4_invalidation),
    .clear_set    (e4_key[SET_LSB +: SET_W]),
    .clear_ways   (way_match)
  );

  always_ff @(posedge clk) begin
    e4_valid_ways <= set_valid;
    e4_replace    <= set_replace;
  end

  assign e4_any         = e4_lookup || e4_invalidation || e4_fill;
  assign e4_probe_match = probe_valid && e4_key == probe_key;

  // ===========================================================================
  // Compare
  // ===========================================================================

  // The name compare serves beat 0 of the lookup at edge 4, or beat 1 of a
  // long lookup at edge 5. The two never meet, since a long lookup holds the
  // name arrays for two edges.
  assign compare_high   = e5_lookup && e5_long;
  assign compare_name   = compare_high ? e5_name[NAME_W-1:HALF_W] : e4_name[HALF_W-1:0];
  assign compare_length = compare_high ? e5_key[LENGTH_LSB +: LENGTH_W] : e4_key[LENGTH_LSB +: LENGTH_W];

  for (genvar w = 0; w < 2; w++) begin : g_way_compare
    dnlc_tag_compare u_tag_compare (
      .tag_word  (e4_tag_word[w]),
      .length    (e4_key[LENGTH_LSB +: LENGTH_W]),
      .parent    (e4_key[PARENT_LSB +: PARENT_W]),
      .signature (e4_key[SIG_W-1:0]),
      .equal     (tag_equal[w]),
      .negative  (tag_negative[w])
    );

    dnlc_name_compare u_name_compare (
      .stored    (name_word[w]),
      .requested (compare_name),
      .length    (compare_length),
      .beat      (compare_high),
      .equal     (name_equal[w])
    );
  end

  // A valid matching tag word also selects the way that an invalidation
  // clears and that a fill writes
  assign way_match = e4_valid_ways & tag_equal;

  assign fill_way = way_match[0]      ? 1'b0
                  : way_match[1]      ? 1'b1
                  : !e4_valid_ways[0] ? 1'b0
                  : !e4_valid_ways[1] ? 1'b1
                  :                     e4_replace;

  // ===========================================================================
  // Edge 5: tag and name beat 0 results
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e5_lookup       <= 1'b0;
      e5_invalidation <= 1'b0;
      e5_fill         <= 1'b0;
      e5_cleared      <= '0;
    end
    else begin
      e5_lookup       <= e4_lookup;
      e5_invalidation <= e4_invalidation;
      e5_fill         <= e4_fill;
      e5_cleared      <= e4_invalidation ? 2'(way_match[0]) + 2'(way_match[1]) : 2'd0;
    end
  end

  dnlc_clock_gate u_e5_control_gate (
    .clk     (clk),
    .en      (e4_any),
    .test_en (test_en),
    .gclk    (e5_control_clk)
  );

  always_ff @(posedge e5_control_clk) begin
    e5_key           <= e4_key;
    e5_long          <= e4_long;
    e5_fill_write    <= e4_fill_write;
    e5_fill_positive <= e4_fill_positive;
    e5_fill_negative <= e4_fill_negative;
    e5_fill_status   <= e4_fill_status;
    e5_fill_index    <= e4_fill_index;
    e5_way           <= fill_way;
  end

  // At most one way holds a given tag word, so the child is chosen here
  dnlc_clock_gate u_e5_lookup_gate (
    .clk     (clk),
    .en      (e4_lookup),
    .test_en (test_en),
    .gclk    (e5_lookup_clk)
  );

  always_ff @(posedge e5_lookup_clk) begin
    e5_tag          <= e4_tag;
    e5_name         <= e4_name;
    e5_way_match    <= way_match;
    e5_low_equal    <= name_equal;
    e5_child        <= way_match[1] ? e4_child_word[1] : e4_child_word[0];
    e5_hit_negative <= way_match[1] ? tag_negative[1] : tag_negative[0];
  end

  always_ff @(posedge clk) begin
    e5_uncacheable <= e4_uncacheable || e4_probe_match;
  end

  assign e5_probe_match = probe_valid && e5_key == probe_key;

  // ===========================================================================
  // Way select and miss
  // ===========================================================================

  assign way_hit    = e5_way_match & e5_low_equal & (e5_long ? name_equal : 2'b11);
  assign lookup_hit = (|way_hit)
                   && cfg_cache_enable
                   && (!e5_hit_negative || cfg_negative_enable);

  // Every lookup at edge 5 writes the miss FIFO's free tail entry, and only a
  // miss advances the tail
  assign miss_write  = e5_lookup;
  assign miss_commit = e5_lookup && !lookup_hit;
  assign miss_entry  = {e5_tag, e5_key, e5_uncacheable || e5_probe_match, e5_name};

  // ===========================================================================
  // Edge 6: result
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e6_lookup       <= 1'b0;
      e6_fill         <= 1'b0;
      e6_result_valid <= 1'b0;
      e6_high_write   <= 1'b0;
    end
    else begin
      e6_lookup       <= e5_lookup;
      e6_fill         <= e5_fill;
      e6_result_valid <= (e5_lookup && lookup_hit) || e5_fill;
      e6_high_write   <= e5_fill && e5_fill_write && e5_long;
    end
  end

  always_ff @(posedge clk) begin
    e6_hit      <= lookup_hit;
    e6_negative <= e5_hit_negative;
    e6_written  <= e5_fill_write;
  end

  dnlc_clock_gate u_e6_result_gate (
    .clk     (clk),
    .en      (e5_lookup || e5_fill),
    .test_en (test_en),
    .gclk    (e6_result_clk)
  );

  always_ff @(posedge e6_result_clk) begin
    if (e5_fill)
      e6_result_data <= {fill_write_tag,
                         e5_fill_status,
                         e5_fill_positive ? fill_write_child : CHILD_W'(0)};
    else if (e5_hit_negative)
      e6_result_data <= {e5_tag, STATUS_NEGATIVE_HIT, CHILD_W'(0)};
    else
      e6_result_data <= {e5_tag, STATUS_HIT, e5_child};
  end

  dnlc_clock_gate u_e6_fill_gate (
    .clk     (clk),
    .en      (e5_fill),
    .test_en (test_en),
    .gclk    (e6_fill_clk)
  );

  always_ff @(posedge e6_fill_clk) begin
    e6_set        <= e5_key[SET_LSB +: SET_W];
    e6_way        <= e5_way;
    e6_fill_index <= e5_fill_index;
  end

  assign result_valid = e6_result_valid;
  assign result_fill  = e6_fill;
  assign result_data  = e6_result_data;

  // ===========================================================================
  // Counter increments
  // ===========================================================================

  assign count_inc[0] = {1'b0, e6_lookup};
  assign count_inc[1] = {1'b0, e6_lookup && e6_hit && !e6_negative};
  assign count_inc[2] = {1'b0, e6_lookup && e6_hit && e6_negative};
  assign count_inc[3] = {1'b0, e6_lookup && !e6_hit};
  assign count_inc[4] = {1'b0, e5_invalidation};
  assign count_inc[5] = e5_cleared;
  assign count_inc[6] = {1'b0, e6_fill && e6_written};
  assign count_inc[7] = {1'b0, e6_fill && !e6_written};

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
      assert (!(write_edge && high_write_edge));
      assert (!(write_edge && high_read_edge));
      assert (!(high_write_edge && high_read_edge));
      assert (!(issue_lookup && name_busy));
      assert (!(e4_lookup && compare_high));
      assert (!((e4_lookup || e4_invalidation || e4_writer) && (&way_match)));
    end
  end

endmodule
