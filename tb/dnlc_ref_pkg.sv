// =============================================================================
// dnlc_ref_pkg.sv  Reference model of the DNLC port behaviour
// =============================================================================

package dnlc_ref_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int BANKS        = 4;
  localparam int SETS         = 128;
  localparam int MISS_ENTRIES = 32;
  localparam int FILL_CREDITS = 128;
  localparam int KEY_BITS     = 300;
  localparam int HASH_BITS    = 27;
  localparam int SHORT_NAME   = 16;
  localparam int MAX_NAME     = 32;

  // ---------------------------------------------------------------------------
  // Timing at the ports
  // ---------------------------------------------------------------------------

  // Uncontended hit, lookup transfer to response transfer
  localparam int HIT_EDGE_UPPER_PAIR = 10;
  localparam int HIT_EDGE_LOWER_PAIR = 11;
  localparam int HIT_LIMIT           = 13;

  // Core reset, counted from F (first edge sampling rst_n low) and R (first
  // edge sampling it high): outputs are low from the sample at F + 2 up to
  // the sample at R + 3, and the first transfer is at R + 4.
  localparam int CORE_RESET_MIN     = 32;
  localparam int QUIET_AFTER_F      = 2;
  localparam int OPEN_AFTER_R       = 4;

  // Response order after a hold
  localparam int ORDER_HOLD         = 32;
  localparam int ORDER_BANK_LOOKUPS = 4;

  localparam int RING_RESET_MIN     = 8;
  localparam int RING_NODES         = 5;
  localparam int RING_LATENCY       = 4;
  localparam int CROSSING_RING      = 12;

  // ---------------------------------------------------------------------------
  // Port words
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [11:0]  tag;
    logic [37:0]  parent;
    logic [5:0]   length;
    logic [255:0] name;
  } request_word_t;

  typedef struct packed {
    logic [11:0] tag;
    logic [3:0]  status;
    logic [63:0] child;
  } response_word_t;

  typedef struct packed {
    logic [4:0]   index;
    logic [6:0]   generation;
    logic [37:0]  parent;
    logic [5:0]   length;
    logic [255:0] name;
  } miss_word_t;

  typedef struct packed {
    logic [4:0]  index;
    logic [6:0]  generation;
    logic [3:0]  fill_status;
    logic [63:0] child;
  } fill_word_t;

  typedef struct packed {
    logic        write;
    logic [2:0]  hop;
    logic [3:0]  number;
    logic [31:0] data;
  } ring_packet_t;

  // ---------------------------------------------------------------------------
  // Status codes and fill kinds
  // ---------------------------------------------------------------------------

  localparam logic [3:0] ST_HIT                 = 4'd1;
  localparam logic [3:0] ST_NEGATIVE_HIT        = 4'd2;
  localparam logic [3:0] ST_FILLED              = 4'd3;
  localparam logic [3:0] ST_FILLED_NEGATIVE     = 4'd4;
  localparam logic [3:0] ST_FILLED_UNCACHED     = 4'd5;
  localparam logic [3:0] ST_FILL_ERROR          = 4'd7;
  localparam logic [3:0] ST_NEGATIVE_UNCACHED   = 4'd8;

  localparam int KIND_POSITIVE = 0;
  localparam int KIND_NEGATIVE = 1;
  localparam int KIND_ERROR    = 2;

  function automatic bit status_is_sent(logic [3:0] status);
    return status inside {ST_HIT, ST_NEGATIVE_HIT, ST_FILLED, ST_FILLED_NEGATIVE,
                          ST_FILLED_UNCACHED, ST_FILL_ERROR, ST_NEGATIVE_UNCACHED};
  endfunction

  function automatic bit status_is_hit(logic [3:0] status);
    return status == ST_HIT || status == ST_NEGATIVE_HIT;
  endfunction

  function automatic bit status_carries_child(logic [3:0] status);
    return status == ST_HIT || status == ST_FILLED || status == ST_FILLED_UNCACHED;
  endfunction

  function automatic bit status_is_cached(logic [3:0] status);
    return status == ST_FILLED || status == ST_FILLED_NEGATIVE;
  endfunction

  // Fill status values 3 to 15 are walker errors
  function automatic int fill_kind(logic [3:0] fill_status);
    if (fill_status == 4'd0) return KIND_POSITIVE;
    if (fill_status == 4'd1) return KIND_NEGATIVE;
    return KIND_ERROR;
  endfunction

  function automatic int fill_kind_of_status(logic [3:0] status);
    if (status == ST_FILLED || status == ST_FILLED_UNCACHED) return KIND_POSITIVE;
    if (status == ST_FILLED_NEGATIVE || status == ST_NEGATIVE_UNCACHED) return KIND_NEGATIVE;
    if (status == ST_FILL_ERROR) return KIND_ERROR;
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Key hash
  // ---------------------------------------------------------------------------

  logic [HASH_BITS-1:0] hash_columns [KEY_BITS];
  bit                   hash_ready = 1'b0;

  function automatic logic [HASH_BITS-1:0] hash_column(int i);
    logic [63:0] product;
    product = 64'(i + 1) * 64'h9E37_79B1;
    return product[31:5];
  endfunction

  function automatic void hash_init();
    for (int i = 0; i < KEY_BITS; i++) hash_columns[i] = hash_column(i);
    hash_ready = 1'b1;
  endfunction

  function automatic logic [255:0] mask_name(logic [255:0] name, logic [5:0] length);
    logic [255:0] masked;
    for (int b = 0; b < MAX_NAME; b++) masked[8*b +: 8] = (b < int'(length)) ? name[8*b +: 8] : 8'h00;
    return masked;
  endfunction

  function automatic logic [KEY_BITS-1:0] key_word(logic [37:0] parent, logic [5:0] length,
                                                  logic [255:0] name);
    return {parent, length, mask_name(name, length)};
  endfunction

  function automatic logic [HASH_BITS-1:0] hash_key(logic [KEY_BITS-1:0] key);
    logic [HASH_BITS-1:0] hash;
    if (!hash_ready) hash_init();
    hash = '0;
    for (int i = 0; i < KEY_BITS; i++) if (key[i]) hash ^= hash_columns[i];
    return hash;
  endfunction

  function automatic int hash_bank(logic [HASH_BITS-1:0] hash);
    return int'(hash[26:25]);
  endfunction

  function automatic int hash_set(logic [HASH_BITS-1:0] hash);
    return int'(hash[24:18]);
  endfunction

  function automatic logic [17:0] hash_signature(logic [HASH_BITS-1:0] hash);
    return hash[17:0];
  endfunction

  // Parent, length and the 27 hash bits
  function automatic logic [70:0] invalidation_signature(logic [KEY_BITS-1:0] key);
    return {key[299:256], hash_key(key)};
  endfunction

  // Checks the worked examples and the row properties stated with the matrix
  function automatic string hash_self_check();
    int                  weight;
    int                  count;
    int                  pivot [HASH_BITS];
    logic [KEY_BITS-1:0] basis [HASH_BITS];
    logic [KEY_BITS-1:0] row;
    if (hash_column(0) != 27'h4F1BBCD) return "W(0) differs from 0x4F1BBCD";
    if (hash_column(1) != 27'h1E3779B) return "W(1) differs from 0x1E3779B";
    if (hash_column(299) != 27'h34814DB) return "W(299) differs from 0x34814DB";
    count = 0;
    for (int j = 0; j < HASH_BITS; j++) begin
      weight = 0;
      for (int i = 0; i < KEY_BITS; i++) begin
        row[i] = hash_column(i)[j];
        weight += int'(row[i]);
      end
      if (weight < 143 || weight > 154) return $sformatf("hash row %0d has weight %0d", j, weight);

      // Gaussian elimination over GF(2)
      for (int k = 0; k < count; k++) if (row[pivot[k]]) row ^= basis[k];
      if (row == '0) return $sformatf("hash row %0d is dependent", j);
      for (int p = KEY_BITS - 1; p >= 0; p--) begin
        if (row[p]) begin
          pivot[count] = p;
          break;
        end
      end
      basis[count] = row;
      count++;
    end
    return "";
  endfunction

  // ---------------------------------------------------------------------------
  // Word packing
  // ---------------------------------------------------------------------------

  function automatic logic [311:0] pack_request(logic [11:0] tag, logic [37:0] parent,
                                                logic [5:0] length, logic [255:0] name);
    request_word_t word;
    word.tag = tag;
    word.parent = parent;
    word.length = length;
    word.name = name;
    return word;
  endfunction

  function automatic logic [79:0] pack_fill(logic [4:0] index, logic [6:0] generation,
                                            logic [3:0] fill_status, logic [63:0] child);
    fill_word_t word;
    word.index = index;
    word.generation = generation;
    word.fill_status = fill_status;
    word.child = child;
    return word;
  endfunction

  function automatic logic [39:0] pack_ring(logic write, logic [2:0] hop, logic [3:0] number,
                                            logic [31:0] data);
    ring_packet_t packet;
    packet.write = write;
    packet.hop = hop;
    packet.number = number;
    packet.data = data;
    return packet;
  endfunction

  // Bytes at and past the length must be zero in a miss word
  function automatic bit miss_name_clean(logic [255:0] name, logic [5:0] length);
    return name == mask_name(name, length);
  endfunction

  function automatic bit length_legal(logic [5:0] length);
    return length >= 6'd1 && length <= 6'd32;
  endfunction

  // ---------------------------------------------------------------------------
  // Coherence rule and windows
  // ---------------------------------------------------------------------------

  typedef enum int {
    INV_BEFORE_LOOKUP,
    INV_BEFORE_FILL,
    INV_DURING_ANSWER,
    INV_AFTER_ANSWER
  } inv_window_t;

  // Lookup accepted at a, its fill at f, answered at r, invalidation at e
  function automatic inv_window_t inv_window(longint a, longint f, longint r, longint e);
    if (e <= a) return INV_BEFORE_LOOKUP;
    if (e <= f) return INV_BEFORE_FILL;
    if (e <= r) return INV_DURING_ANSWER;
    return INV_AFTER_ANSWER;
  endfunction

  typedef enum int {
    CACHING_NEVER,
    CACHING_EITHER,
    CACHING_ALWAYS
  } caching_t;

  // The enable arguments hold the values each control bit may have had while
  // the fill was in the block: bit 0 set means "may be off", bit 1 "may be on".
  function automatic caching_t fill_caching(int kind, bit inv_before_fill, bit inv_during_answer,
                                            logic [1:0] cache_values, logic [1:0] negative_values);
    if (kind == KIND_ERROR) return CACHING_NEVER;
    if (inv_before_fill) return CACHING_NEVER;
    if (!cache_values[1]) return CACHING_NEVER;
    if (kind == KIND_NEGATIVE && !negative_values[1]) return CACHING_NEVER;
    if (inv_during_answer) return CACHING_EITHER;
    if (cache_values[0]) return CACHING_EITHER;
    if (kind == KIND_NEGATIVE && negative_values[0]) return CACHING_EITHER;
    return CACHING_ALWAYS;
  endfunction

  function automatic logic [3:0] fill_status_cached(int kind);
    if (kind == KIND_POSITIVE) return ST_FILLED;
    if (kind == KIND_NEGATIVE) return ST_FILLED_NEGATIVE;
    return 4'd15;
  endfunction

  function automatic logic [3:0] fill_status_uncached(int kind);
    if (kind == KIND_POSITIVE) return ST_FILLED_UNCACHED;
    if (kind == KIND_NEGATIVE) return ST_NEGATIVE_UNCACHED;
    return ST_FILL_ERROR;
  endfunction

  function automatic bit fill_status_legal(int kind, caching_t caching, logic [3:0] status);
    if (status == fill_status_cached(kind)) return caching != CACHING_NEVER;
    if (status == fill_status_uncached(kind)) return caching != CACHING_ALWAYS;
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Hit legality
  // ---------------------------------------------------------------------------

  // A hit of lookup L may return fill F only if F was answered cached before
  // L's answer, F's lookup was accepted before L, no invalidation of the key
  // lies after F's lookup up to L, and no core reset lies between them.
  function automatic bit hit_source_legal(longint source_lookup, longint source_answer,
                                          logic [3:0] source_status, logic [3:0] hit_status,
                                          longint lookup, longint answer,
                                          bit invalidated_between, bit reset_between);
    if (hit_status == ST_HIT && source_status != ST_FILLED) return 1'b0;
    if (hit_status == ST_NEGATIVE_HIT && source_status != ST_FILLED_NEGATIVE) return 1'b0;
    return source_answer < answer && source_lookup < lookup && !invalidated_between && !reset_between;
  endfunction

  // ---------------------------------------------------------------------------
  // Response order
  // ---------------------------------------------------------------------------

  // First bank after the last one served that has a response waiting, or -1
  function automatic int round_robin_next(int last, logic [BANKS-1:0] waiting);
    int bank;
    for (int step = 1; step <= BANKS; step++) begin
      bank = (last + step) % BANKS;
      if (waiting[bank]) return bank;
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Generations and stale fills
  // ---------------------------------------------------------------------------

  // Each core reset can hide one allocation whose miss word was lost
  function automatic bit generation_follows(logic [6:0] previous, logic [6:0] next, int resets_between);
    logic [6:0] step;
    step = next - previous;
    return step >= 7'd1 && int'(step) <= 1 + resets_between;
  endfunction

  function automatic bit fill_dropped(bit pending, logic [6:0] entry_generation,
                                      logic [6:0] fill_generation);
    return !pending || entry_generation != fill_generation;
  endfunction

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------

  // One node: serve at count zero, pass seven, decrement the rest
  function automatic logic [2:0] node_hop(logic [2:0] hop_in);
    if (hop_in == 3'd0) return 3'd7;
    if (hop_in == 3'd7) return 3'd7;
    return hop_in - 3'd1;
  endfunction

  // Node that serves a packet injected with this count, or -1
  function automatic int served_node(logic [2:0] injected_hop);
    logic [2:0] hop;
    hop = injected_hop;
    for (int node = 0; node < RING_NODES; node++) begin
      if (hop == 3'd0) return node;
      hop = node_hop(hop);
    end
    return -1;
  endfunction

  function automatic logic [2:0] returned_hop(logic [2:0] injected_hop);
    logic [2:0] hop;
    hop = injected_hop;
    for (int node = 0; node < RING_NODES; node++) hop = node_hop(hop);
    return hop;
  endfunction

endpackage
