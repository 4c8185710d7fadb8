// =============================================================================
// dnlc_miss_table.sv  Miss entries, allocation, invalidation match, miss port
// =============================================================================

module dnlc_miss_table
  import dnlc_pkg::*;
#(
  parameter  int MATCH_GROUPS = 4,
  localparam int SIGNATURE_W  = PARENT_W + LENGTH_W + HASH_W
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic                                     port_open,

  // Bank miss channels
  input  logic [3:0]                               bank_miss_valid,
  input  logic [3:0]                               bank_miss_last,
  input  logic [3:0][BANK_MISS_W-1:0]              bank_miss_data,
  output logic [3:0]                               bank_miss_ready,

  // Invalidation in its port register, and those not yet in a bank queue
  input  logic                                     inv_match_valid,
  input  logic [SIGNATURE_W-1:0]                   inv_match_signature,
  input  logic [MATCH_GROUPS-1:0][SIGNATURE_W-1:0] inv_group_signature,
  input  logic [1:0]                               inv_waiting_valid,
  input  logic [1:0][SIGNATURE_W-1:0]              inv_waiting_signature,
  input  logic [3:0]                               req_inv_valid,
  input  logic [1:0][REQ_INV_W-1:0]                req_inv_data,

  // Miss port
  output logic                                     miss_valid,
  output logic [PORT_W-1:0]                        miss_data,
  input  logic                                     miss_ready,

  // Fill queue
  output logic                                     name_busy,
  input  logic                                     name_read,
  input  logic [INDEX_W-1:0]                       name_read_index,
  output logic [NAME_W-1:0]                        name_read_data,
  input  logic [INDEX_W-1:0]                       read_select,
  input  logic                                     head_advance,
  input  logic [INDEX_W-1:0]                       head_select,
  input  logic [MISS_ENTRIES-1:0]                  head_entry,
  output logic [TAG_W-1:0]                         head_tag,
  output logic [SIGNATURE_W-1:0]                   head_key,
  output logic [1:0]                               head_bank,
  output logic                                     head_long,
  input  logic [MISS_ENTRIES-1:0]                  check_entry,
  output logic                                     check_pending,
  output logic [GEN_W-1:0]                         check_generation,
  output logic                                     check_uncacheable,
  input  logic                                     release_valid
);

  // Assertions hold from the first reset on. The flag has no load in the
  // logic, so synthesis removes it, and its initial value keeps a random
  // start state from arming the checks.
  bit checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  // Bank miss beat fields
  localparam int BEAT_HALF   = 0;
  localparam int BEAT_UNCACH = HALF_W;
  localparam int BEAT_SIG    = BEAT_UNCACH + 1;
  localparam int BEAT_SET    = BEAT_SIG + SIG_W;
  localparam int BEAT_LENGTH = BEAT_SET + SET_W;
  localparam int BEAT_PARENT = BEAT_LENGTH + LENGTH_W;
  localparam int BEAT_TAG    = BEAT_PARENT + PARENT_W;

  localparam int GROUP_ENTRIES = MISS_ENTRIES / MATCH_GROUPS;
  localparam int PORT_DEPTH    = 3;

  // Entry state
  logic [MISS_ENTRIES-1:0]   pending;
  logic [MISS_ENTRIES-1:0]   used;
  logic [MISS_ENTRIES-1:0]   uncacheable;
  logic [MISS_ENTRIES-1:0]   match;
  logic [GEN_W-1:0]          entry_generation [MISS_ENTRIES];
  logic [TAG_W-1:0]          entry_tag        [MISS_ENTRIES];
  logic [SIGNATURE_W-1:0]    entry_key        [MISS_ENTRIES];

  // Grant and reservation
  logic [3:0]                request;
  logic [3:0]                grant;
  logic [1:0]                grant_index;
  logic [1:0]                grant_last;
  logic [1:0]                grant_candidate;
  logic                      grant_ready;
  logic                      grant_go;
  logic                      port_room;
  logic [3:0]                ready_keep;
  logic [MISS_ENTRIES-1:0]   used_next;
  logic [MISS_ENTRIES-1:0]   used_keep;
  logic                      channel_busy;
  logic                      beat_transfer;
  logic                      beat_last;
  logic                      free_any;
  logic [INDEX_W-1:0]        free_index;
  logic [INDEX_W-1:0]        reserved_index;
  logic [1:0]                outstanding;

  // Assembly register
  logic [BANK_MISS_W-1:0]    beat;
  logic [1:0]                beat_bank;
  logic                      second_beat;
  logic                      assembly_complete;
  logic                      header_clk;
  logic                      upper_clk;
  logic [INDEX_W-1:0]        assembly_index;
  logic [1:0]                assembly_bank;
  logic [TAG_W-1:0]          assembly_tag;
  logic [PARENT_W-1:0]       assembly_parent;
  logic [LENGTH_W-1:0]       assembly_length;
  logic [SET_W-1:0]          assembly_set;
  logic [SIG_W-1:0]          assembly_sig;
  logic                      assembly_uncacheable;
  logic [HALF_W-1:0]         assembly_lower;
  logic [HALF_W-1:0]         assembly_upper;
  logic [SIGNATURE_W-1:0]    assembly_signature;

  // Allocation
  logic                      allocate;
  logic [GEN_W-1:0]          generation_next;
  logic [PORT_W-1:0]         miss_word;
  logic                      port_equal;
  logic                      port_match;
  logic                      late_match;
  logic [INDEX_W-1:0]        late_index;
  logic [1:0]                waiting_match;
  logic [1:0]                request_match;
  logic [1:0]                history_match;
  logic                      allocate_uncacheable;
  logic [SIGNATURE_W-1:0]    request_signature [2];

  // Invalidation history
  logic [1:0]                history_valid;
  logic [SIGNATURE_W-1:0]    history_signature [2];
  logic [SIGNATURE_W-1:0]    history0;
  logic [SIGNATURE_W-1:0]    history1;
  logic [SIGNATURE_W-1:0]    history_input;
  logic                      history0_clk;
  logic                      history1_clk;

  // Head entry's bank and length class
  logic                      allocate_read;
  logic                      allocate_held;
  logic [1:0]                read_entry_bank;
  logic [1:0]                held_entry_bank;
  logic                      read_entry_long;
  logic                      held_entry_long;

  // Miss port queue
  logic [PORT_DEPTH-1:0]     read_pointer;
  logic [PORT_DEPTH-1:0]     write_pointer;
  logic [1:0]                queue_count;
  logic [PORT_W-1:0]         queue_word [PORT_DEPTH];
  logic                      miss_transfer;
  logic                      transfer_seen;

  // ===========================================================================
  // Allocation from the bank miss channels
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Free entry
  // ---------------------------------------------------------------------------

  assign free_any = !(&used);

  always_comb begin
    free_index = '0;
    for (int i = MISS_ENTRIES - 1; i >= 0; i--) begin
      if (!used[i])
        free_index = INDEX_W'(i);
    end
  end

  // ---------------------------------------------------------------------------
  // Channel grant
  // ---------------------------------------------------------------------------

  // One channel is granted at a time, from a reserved free entry until its
  // miss's last beat. A new grant may be made at the edge of that last beat,
  // so short misses from different banks follow each other without a gap.
  // Every granted miss is counted until its transfer on the miss port has
  // been registered, and at most three are let in, which is what the port
  // queue holds. The count sees a transfer one edge late, so that miss_ready
  // stays out of the grant and the reservation.
  assign beat_transfer = |(bank_miss_ready & bank_miss_valid);
  assign beat_last     = |(bank_miss_ready & bank_miss_valid & bank_miss_last);
  assign channel_busy  = |bank_miss_ready;
  assign request       = bank_miss_valid & ~bank_miss_ready;

  assign port_room   = outstanding != 2'(PORT_DEPTH) || transfer_seen;
  assign grant_ready = (!channel_busy || beat_last) && free_any && request != '0;
  assign grant_go    = grant_ready && port_room;

  // Round-robin search from the bank after the one granted last
  always_comb begin
    grant           = '0;
    grant_index     = grant_last;
    grant_candidate = '0;
    for (int step = 1; step <= 4; step++) begin
      grant_candidate = grant_last + 2'(step);
      if (request[grant_candidate] && grant == '0) begin
        grant[grant_candidate] = 1'b1;
        grant_index            = grant_candidate;
      end
    end
  end

  assign ready_keep = bank_miss_ready & ~(bank_miss_valid & bank_miss_last);

  for (genvar i = 0; i < MISS_ENTRIES; i++) begin : g_used_keep
    assign used_keep[i] = used[i] && !(release_valid && check_entry[i]);
  end

  assign used_next = used_keep | ({MISS_ENTRIES{grant_go}} & (MISS_ENTRIES'(1) << free_index));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_miss_ready <= '0;
      outstanding     <= 2'd0;
      grant_last      <= 2'd3;
    end
    else begin
      bank_miss_ready <= ready_keep | (grant & {4{grant_go}});
      outstanding     <= outstanding + 2'(grant_go) - 2'(transfer_seen);
      if (grant_go)
        grant_last <= grant_index;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_go)
      reserved_index <= free_index;
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) outstanding >= 2'(transfer_seen));

  // ---------------------------------------------------------------------------
  // Assembly register
  // ---------------------------------------------------------------------------

  always_comb begin
    beat      = '0;
    beat_bank = '0;
    for (int b = 0; b < 4; b++) begin
      if (bank_miss_ready[b]) begin
        beat      = beat | bank_miss_data[b];
        beat_bank = beat_bank | 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat       <= 1'b0;
      assembly_complete <= 1'b0;
    end
    else begin
      if (beat_transfer)
        second_beat <= !beat_last;
      assembly_complete <= beat_last;
    end
  end

  dnlc_clock_gate u_header_gate (
    .clk     (clk),
    .en      (beat_transfer && !second_beat),
    .test_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk) begin
    assembly_index  <= reserved_index;
    assembly_bank   <= beat_bank;
    assembly_tag    <= beat[BEAT_TAG +: TAG_W];
    assembly_parent <= beat[BEAT_PARENT +: PARENT_W];
    assembly_length <= beat[BEAT_LENGTH +: LENGTH_W];
    assembly_set    <= beat[BEAT_SET +: SET_W];
    assembly_sig    <= beat[BEAT_SIG +: SIG_W];
    assembly_lower  <= beat[BEAT_HALF +: HALF_W];
  end

  // The upper half is cleared by a first beat, for short names
  dnlc_clock_gate u_upper_gate (
    .clk     (clk),
    .en      (beat_transfer),
    .test_en (scan_en),
    .gclk    (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    assembly_upper <= second_beat ? beat[BEAT_HALF +: HALF_W] : '0;
  end

  always_ff @(posedge clk) begin
    if (beat_transfer)
      assembly_uncacheable <= beat[BEAT_UNCACH] || (second_beat && assembly_uncacheable);
  end

  assign assembly_signature = {assembly_parent, assembly_length, assembly_bank, assembly_set, assembly_sig};

  // ---------------------------------------------------------------------------
  // Allocation compare
  // ---------------------------------------------------------------------------

  // Allocation is at the edge after the last beat. Its miss is compared with
  // every invalidation not yet written into a bank queue (port register,
  // skid and pair request registers) and with those written at the edge of
  // the last beat and the edge before it, which the bank can no longer mark
  // in the miss it is sending. All of them were accepted after the lookup.
  assign allocate = assembly_complete;

  // The port register's compare ends behind the hash, so its result is
  // registered and sets the new entry's flag one edge after allocation. No
  // fill can reach the entry's check before its miss word has left.
  dnlc_key_match u_port_match (
    .key       (assembly_signature),
    .signature (inv_match_signature),
    .equal     (port_equal)
  );

  assign port_match = inv_match_valid && port_equal;

  always_ff @(posedge clk) begin
    if (!rst_n)
      late_match <= 1'b0;
    else
      late_match <= allocate && port_match;
  end

  always_ff @(posedge clk) begin
    late_index <= assembly_index;
  end

  for (genvar k = 0; k < 2; k++) begin : g_waiting_match
    logic equal;

    dnlc_key_match u_match (
      .key       (assembly_signature),
      .signature (inv_waiting_signature[k]),
      .equal     (equal)
    );

    assign waiting_match[k] = inv_waiting_valid[k] && equal;
  end

  for (genvar p = 0; p < 2; p++) begin : g_request_match
    logic [1:0] bank;
    logic       equal;

    assign bank                 = {1'(p), req_inv_valid[2*p+1]};
    assign request_signature[p] = {req_inv_data[p][REQ_INV_W-1:SET_W+SIG_W], bank, req_inv_data[p][SET_W+SIG_W-1:0]};

    dnlc_key_match u_match (
      .key       (assembly_signature),
      .signature (request_signature[p]),
      .equal     (equal)
    );

    assign request_match[p] = req_inv_valid[2*p+1 -: 2] != 2'b00 && equal;
  end

  for (genvar k = 0; k < 2; k++) begin : g_history_match
    logic equal;

    dnlc_key_match u_match (
      .key       (assembly_signature),
      .signature (history_signature[k]),
      .equal     (equal)
    );

    assign history_match[k] = history_valid[k] && equal;
  end

  assign allocate_uncacheable = assembly_uncacheable || waiting_match != '0 || request_match != '0 || history_match != '0;

  // ---------------------------------------------------------------------------
  // Invalidation history
  // ---------------------------------------------------------------------------

  // Invalidations written into a bank queue at the last two edges
  assign history_input = req_inv_valid[1:0] != 2'b00 ? request_signature[0] : request_signature[1];

  always_ff @(posedge clk) begin
    if (!rst_n)
      history_valid <= '0;
    else
      history_valid <= {history_valid[0], req_inv_valid != '0};
  end

  dnlc_clock_gate u_history0_gate (
    .clk     (clk),
    .en      (req_inv_valid != '0),
    .test_en (scan_en),
    .gclk    (history0_clk)
  );

  always_ff @(posedge history0_clk) begin
    history0 <= history_input;
  end

  dnlc_clock_gate u_history1_gate (
    .clk     (clk),
    .en      (history_valid[0]),
    .test_en (scan_en),
    .gclk    (history1_clk)
  );

  always_ff @(posedge history1_clk) begin
    history1 <= history0;
  end

  assign history_signature[0] = history0;
  assign history_signature[1] = history1;

  // ===========================================================================
  // Entries
  // ===========================================================================

  assign generation_next = entry_generation[assembly_index] + GEN_W'(1);

  for (genvar i = 0; i < MISS_ENTRIES; i++) begin : g_entry
    logic                   entry_clk;
    logic                   allocate_here;
    logic [GEN_W-1:0]       generation;
    logic [TAG_W-1:0]       tag;
    logic [SIGNATURE_W-1:0] key;
    logic [SIGNATURE_W-1:0] group_signature;
    logic                   key_hit;

    assign allocate_here = allocate && assembly_index == INDEX_W'(i);

    // Fields, written at allocation. The generation has no reset, so that it
    // keeps counting across a core reset.
    dnlc_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (allocate_here),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      generation <= generation_next;
      tag        <= assembly_tag;
      key        <= assembly_signature;
    end

    assign entry_generation[i] = generation;
    assign entry_tag[i]        = tag;
    assign entry_key[i]        = key;

    // Invalidation match, the path that sets the cycle time behind the port
    // register: the last hash level, this compare and the flag below. Each
    // group of entries has its own copy of the port register.
    assign group_signature = inv_group_signature[i / GROUP_ENTRIES];

    dnlc_key_match u_match (
      .key       (key),
      .signature (group_signature),
      .equal     (key_hit)
    );

    assign match[i] = inv_match_valid && key_hit;

    // Flags
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[i]     <= 1'b0;
        used[i]        <= 1'b0;
        uncacheable[i] <= 1'b0;
      end
      else begin
        if (allocate_here)
          pending[i] <= 1'b1;
        else if (release_valid && check_entry[i])
          pending[i] <= 1'b0;

        used[i] <= used_next[i];

        if (allocate_here)
          uncacheable[i] <= allocate_uncacheable;
        else if (match[i] || (late_match && late_index == INDEX_W'(i)))
          uncacheable[i] <= 1'b1;
      end
    end

    // Every invalidation in the port register during e..e+1 has marked each
    // pending entry of its signature by edge e+1. The implication is written
    // with $past, which four-state simulators without temporal operators
    // also parse.
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      !$past(rst_n && inv_match_valid && pending[i] && key == group_signature) || uncacheable[i]);
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !allocate || (!pending[assembly_index] && used[assembly_index]));

  // ===========================================================================
  // Miss name store
  // ===========================================================================

  // The name of each pending miss, by entry. The 64-row macro is the kit's
  // size for 256-bit words; rows 32 to 63 are never addressed. The fill
  // queue reads only in cycles without an allocation write, which name_busy
  // announces one cycle ahead.
  assign name_busy = assembly_complete;

  dnlc_sram_64x256 u_name_store (
    .clk   (clk),
    .ce    (allocate || name_read),
    .we    (allocate),
    .addr  ({1'b0, allocate ? assembly_index : name_read_index}),
    .wdata ({assembly_upper, assembly_lower}),
    .rdata (name_read_data)
  );

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(allocate && name_read));

  // ===========================================================================
  // Miss port
  // ===========================================================================

  assign miss_word = {assembly_index, generation_next, assembly_parent, assembly_length, assembly_upper, assembly_lower};

  assign miss_valid    = queue_count != 2'd0 && port_open;
  assign miss_transfer = miss_valid && miss_ready;

  // Registered transfer for the grant's count
  always_ff @(posedge clk) begin
    if (!rst_n)
      transfer_seen <= 1'b0;
    else
      transfer_seen <= miss_transfer;
  end

  // ---------------------------------------------------------------------------
  // Port queue
  // ---------------------------------------------------------------------------

  // Each word stays in the entry that its allocation wrote, and the read
  // pointer selects the oldest onto miss_data. miss_ready moves only the
  // pointer and the count and reaches no data flop or gate enable.
  for (genvar q = 0; q < PORT_DEPTH; q++) begin : g_queue
    logic              entry_clk;
    logic [PORT_W-1:0] word;

    dnlc_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (allocate && write_pointer[q]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= miss_word;
    end

    assign queue_word[q] = word;
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= PORT_DEPTH'(1);
      write_pointer <= PORT_DEPTH'(1);
      queue_count   <= 2'd0;
    end
    else begin
      if (miss_transfer)
        read_pointer <= {read_pointer[PORT_DEPTH-2:0], read_pointer[PORT_DEPTH-1]};
      if (allocate)
        write_pointer <= {write_pointer[PORT_DEPTH-2:0], write_pointer[PORT_DEPTH-1]};
      queue_count <= queue_count + 2'(allocate) - 2'(miss_transfer);
    end
  end

  // One-hot pointers keep the output select to one AND-OR level behind the
  // entry registers.
  always_comb begin
    miss_data = '0;
    for (int q = 0; q < PORT_DEPTH; q++) begin
      if (read_pointer[q])
        miss_data = miss_data | queue_word[q];
    end
  end

  // Queue checks
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) $onehot(read_pointer) && $onehot(write_pointer));

  // Write pointer leads the read pointer by the count
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    write_pointer == PORT_DEPTH'(({read_pointer, read_pointer} << queue_count) >> PORT_DEPTH));

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(allocate && queue_count == 2'(PORT_DEPTH)));

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !$past(rst_n && miss_valid && !miss_ready) || (queue_count != 2'd0 && miss_data == $past(miss_data)));

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    32'(outstanding) - 32'(transfer_seen) >= 32'(queue_count) + 32'(allocate));

  // ===========================================================================
  // Fill-queue reads
  // ===========================================================================

  // Head of the fill queue. Its fields are taken into the check stage at
  // dequeue, a cycle before the check, and cannot change in between because
  // no allocation writes at a dequeue edge. Key, tag and the check's flags
  // are selected by decoded entry numbers.
  always_comb begin
    head_tag          = '0;
    head_key          = '0;
    check_pending     = 1'b0;
    check_generation  = '0;
    check_uncacheable = 1'b0;
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      if (head_entry[i]) begin
        head_tag = head_tag | entry_tag[i];
        head_key = head_key | entry_key[i];
      end
      if (check_entry[i]) begin
        check_pending     = check_pending | pending[i];
        check_generation  = check_generation | entry_generation[i];
        check_uncacheable = check_uncacheable | uncacheable[i];
      end
    end
  end

  // The head's bank and length class are registered for the dequeue
  // decision. At each edge they are taken for the entry that the head
  // register holds after that edge, from the fill queue's read stage when
  // the head advances, and an allocation of that entry at the same edge is
  // forwarded, so that they equal the entry's own fields in every cycle.
  assign allocate_read = allocate && assembly_index == read_select;
  assign allocate_held = allocate && assembly_index == head_select;

  assign read_entry_bank = allocate_read ? assembly_bank : entry_key[read_select][HASH_W-1 -: 2];
  assign held_entry_bank = allocate_held ? assembly_bank : entry_key[head_select][HASH_W-1 -: 2];
  assign read_entry_long = allocate_read ? assembly_length > LENGTH_W'(HALF_W / 8) : entry_key[read_select][HASH_W +: LENGTH_W] > LENGTH_W'(HALF_W / 8);
  assign held_entry_long = allocate_held ? assembly_length > LENGTH_W'(HALF_W / 8) : entry_key[head_select][HASH_W +: LENGTH_W] > LENGTH_W'(HALF_W / 8);

  always_ff @(posedge clk) begin
    head_bank <= head_advance ? read_entry_bank : held_entry_bank;
    head_long <= head_advance ? read_entry_long : held_entry_long;
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    head_bank === entry_key[head_select][HASH_W-1 -: 2] && head_long === (entry_key[head_select][HASH_W +: LENGTH_W] > LENGTH_W'(HALF_W / 8)));

endmodule
