
// =============================================================================
// dnlc_tb.sv  Self-checking top-level testbench of dnlc_top
// =============================================================================

`timescale 1ns/1fs

module dnlc_tb;

  import dnlc_ref_pkg::*;

  `include "dnlc_register_map.svh"

  localparam int     SCAN_W      = dnlc_pkg::SCAN_CHAINS;
  localparam int     HISTORY     = 2048;
  localparam int     COUNTERS    = MAP_TOP_COUNTERS + BANKS * MAP_BANK_COUNTERS;
  localparam int     COUNTER_LAG = 8;
  localparam longint NEVER       = 64'sh3FFF_FFFF_FFFF_FFFF;

  // Response bound of a lookup whose bank's misses compete with a
  // streaming bank, several times what round-robin allocation needs
  localparam int     FAIR_BOUND  = 600;

  // Response bound of a hit among its bank's fill responses while rsp_ready
  // is high one edge in four. Round robin then gives each bank a response
  // every 16 edges. At most about 23 requests and responses can be ahead of
  // the hit in its bank (skid, bank queue, miss FIFO, both response FIFOs and
  // the registers to the port), so the wait stays under about 370 edges
  // however long the misses go on.
  localparam int     HIT_WAIT_BOUND = 600;

  // Power virus
  localparam int VIRUS_HOT_KEYS     = 4;
  localparam int VIRUS_COLD_KEYS    = 8;
  localparam int VIRUS_SETTLE       = 200;
  localparam int VIRUS_WALKER_DELAY = 6;

  // Bank of each lookup in turn. Neighbours go to different banks, and every
  // bank gets two lookups in eight, three or five edges apart, so that its
  // consecutive lookups carry inverse names and the longer gap leaves its
  // name arrays free for the two writes of a fill.
  localparam int VIRUS_ORDER [8] = '{0, 1, 2, 0, 3, 2, 1, 3};

  // Register walk data, written and then inverted. It leaves the counter
  // clear fields at zero, so that the counters keep their counts through
  // the first write.
  localparam logic [31:0] WALK_PATTERN = 32'h5A5A_5A5A;

  localparam int EXPECT_AUTO = 0;
  localparam int EXPECT_HIT  = 1;
  localparam int EXPECT_MISS = 2;

  // ===========================================================================
  // Run control
  // ===========================================================================

  string  test_name       = "";
  int     seed            = 1;
  real    period_ns       = 0.9375;
  real    ring_period_ns  = 10.0;
  real    ring_phase_ns   = 3.217;
  int     bound_edges     = 132;
  longint edge_count      = 0;
  longint watchdog_limit  = 400000;
  longint stall_limit     = 4000;
  longint last_progress   = 0;
  bit     finished        = 1'b0;
  bit     verbose         = 1'b0;
  int     failing_key     = -1;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic              clk            = 1'b0;
  logic              ring_clk       = 1'b0;
  logic              rst_n          = 1'b0;
  logic              ring_rst_n     = 1'b0;
  logic              lkp_valid      = 1'b0;
  logic [311:0]      lkp_data       = '0;
  logic              lkp_ready;
  logic              inv_valid      = 1'b0;
  logic [311:0]      inv_data       = '0;
  logic              inv_ready;
  logic              rsp_valid;
  logic [79:0]       rsp_data;
  logic              rsp_ready      = 1'b0;
  logic              miss_valid;
  logic [311:0]      miss_data;
  logic              miss_ready     = 1'b0;
  logic              fill_valid     = 1'b0;
  logic [79:0]       fill_data      = '0;
  logic              fill_credit;
  logic              ring_in_valid  = 1'b0;
  logic [39:0]       ring_in_data   = '0;
  logic              ring_out_valid;
  logic [39:0]       ring_out_data;
  logic              scan_en        = 1'b0;
  logic [SCAN_W-1:0] scan_in        = '0;
  logic [SCAN_W-1:0] scan_out;

  dnlc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lkp_valid      (lkp_valid),
    .lkp_data       (lkp_data),
    .lkp_ready      (lkp_ready),
    .inv_valid      (inv_valid),
    .inv_data       (inv_data),
    .inv_ready      (inv_ready),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_ready      (rsp_ready),
    .miss_valid     (miss_valid),
    .miss_data      (miss_data),
    .miss_ready     (miss_ready),
    .fill_valid     (fill_valid),
    .fill_data      (fill_data),
    .fill_credit    (fill_credit),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  longint unsigned random_state = 64'h0123_4567_89AB_CDEF;

  // ===========================================================================
  // Keys and invalidation signatures
  // ===========================================================================

  int epoch = 0;

  typedef struct {
    logic [KEY_BITS-1:0] key;
    logic [37:0]         parent;
    logic [5:0]          length;
    logic [255:0]        name;
    int                  bank;
    int                  set;
    int                  sig;
    int                  epoch;
    int                  outstanding;
    int                  open_misses;
    int                  open_nonpositive;
    int                  last_cached;
    int                  kinds_filled;
  } key_t;

  key_t keys[$];
  int   key_index [logic [KEY_BITS-1:0]];

  typedef struct {
    logic [70:0] value;
    int          bank;
    int          set;
    int          last_inv;
    int          epoch;
    int          last_cached;
    int          first_key;
    bit          multi;
    int          kinds_filled;
  } sig_t;

  sig_t sigs[$];
  int   sig_index [logic [70:0]];

  // Distinct (signature, kind) pairs filled into each set since the reset
  int set_epoch [BANKS*SETS];
  int set_pairs [BANKS*SETS];
  int set_pair  [BANKS*SETS][3];
  // Name differences with zero hash, from Gaussian elimination of the name
  // columns; kernel vector k touches only name bits up to kernel_free[k].
  logic [255:0] kernel_vectors[$];
  int           kernel_free[$];

  // ===========================================================================
  // Scoreboard records
  // ===========================================================================

  typedef struct {
    int          key;
    logic [11:0] tag;
    longint      cycle;
    int          epoch;
    int          state;
    int          expectation;
    int          fill;
    longint      answer_edge;
    logic [3:0]  status;
    logic [63:0] child;
  } lookup_t;

  lookup_t lookups[$];
  int      tag_lookup [4096];
  bit      tag_busy [4096];
  int      tag_counter = 0;
  int      open_lookups = 0;

  typedef struct {
    int     key;
    int     sig;
    longint cycle;
    int     prev;
    int     bank;
    int     epoch;
  } inv_t;

  inv_t invs[$];
  int   epoch_first_inv = 0;

  typedef struct {
    int         key;
    int         index;
    logic [6:0] generation;
    longint     cycle;
    int         epoch;
    int         bank;
    int         position;
    int         lookup;
    int         fill;
    bit         filled;
  } miss_t;

  miss_t misses[$];
  int    bank_misses [BANKS][$];
  int    open_misses = 0;

  typedef struct {
    int          miss;
    int          key;
    int          sig;
    int          bank;
    logic [4:0]  index;
    logic [6:0]  generation;
    logic [3:0]  fill_status;
    int          kind;
    logic [63:0] child;
    longint      cycle;
    int          epoch;
    bit          stale;
    bit          ignored;
    int          word;
    bit          answered;
    longint      answer_edge;
    logic [3:0]  status;
    int          lookup;
    longint      lookup_edge;
    int          prev_cached;
    int          prev_sig_cached;
  } fill_t;

  fill_t fills[$];
  int    child_fill [logic [63:0]];
  int    fill_words[$];
  int    open_fills = 0;
  int    epoch_first_fill = 0;

  // Miss table as seen at the ports
  int         entry_miss [MISS_ENTRIES];
  bit         entry_known [MISS_ENTRIES];
  logic [6:0] entry_generation [MISS_ENTRIES];
  int         entry_resets [MISS_ENTRIES];
  int         entries_busy = 0;

  // ===========================================================================
  // Core reset and configuration timeline
  // ===========================================================================

  bit     rst_sampled    = 1'b1;
  bit     reset_active   = 1'b0;
  longint reset_f        = -100;
  longint reset_r        = -100;
  longint open_edge      = NEVER;
  int     resets_seen    = 0;
  bit     expect_open_lookup = 1'b0;
  bit     expect_open_inv    = 1'b0;

  typedef struct {
    longint     start;
    longint     finish;
    logic [2:0] value;
  } config_change_t;

  config_change_t config_changes[$];

  typedef struct {
    longint     cycle;
    logic [2:0] value;
  } control_value_t;

  // Top control values as the ring held them, and changes left open until
  // the ring reset ends
  control_value_t control_history[$];
  int             open_changes[$];

  // ===========================================================================
  // Counter models
  // ===========================================================================

  // Counters of the top's node first, then those of each bank's node, in
  // the order of the register table
  int unsigned lower_count   [COUNTERS];
  int unsigned upper_count   [COUNTERS];
  int unsigned lower_history [COUNTERS][HISTORY];
  int unsigned upper_history [COUNTERS][HISTORY];
  longint      counter_base  [COUNTERS];

  int unsigned top_lookups, top_invalidations, top_misses, top_fills, top_dropped_freed;
  int unsigned top_dropped_sent, top_responses;
  int unsigned bank_accepted [BANKS];
  int unsigned bank_answered [BANKS];
  int unsigned bank_open [BANKS];
  int unsigned bank_hits [BANKS];
  int unsigned bank_negative_hits [BANKS];
  int unsigned bank_missed [BANKS];
  int unsigned bank_invalidations [BANKS];
  int unsigned bank_inv_issued [BANKS];
  int unsigned bank_written [BANKS];
  int unsigned bank_not_cached [BANKS];
  int unsigned bank_open_fills [BANKS];
  longint      bank_latest_answered [BANKS];
  longint      bank_inv_edges [BANKS][$];
  longint      bank_inv_base [BANKS];

  longint      top_counts_since = 0;
  longint      top_hold_unsure_until = -1;
  longint      bank_counts_since [BANKS];
  longint      bank_hold_unsure_until [BANKS];
  longint      bank_released [BANKS];
  bit          top_held = 1'b0;
  longint      top_held_since = 0;
  bit          bank_held [BANKS];
  longint      bank_held_since [BANKS];
  longint      copies_uncertain_from = -1;
  longint      copies_uncertain_until = -1;
  bit          quiet_reads = 1'b0;
  int          cleared_low [BANKS];
  int          cleared_high [BANKS];

  // ===========================================================================
  // Protocol engine, walker and ring master state
  // ===========================================================================

  typedef struct {
    int     key;
    int     expectation;
    longint at_edge;
  } lookup_request_t;

  typedef struct {
    int     key;
    longint at_edge;
  } inv_request_t;

  lookup_request_t lookup_queue[$];
  inv_request_t    inv_queue[$];
  lookup_request_t wire_lookup;
  inv_request_t    wire_inv;
  lookup_request_t next_lookup;
  inv_request_t    next_inv;
  bit              next_lkp_valid;
  logic [311:0]    next_lkp_data;
  bit              next_inv_valid;
  logic [311:0]    next_inv_data;
  bit              junk_past_length = 1'b1;
  bit              idle_noise = 1'b1;

  // Key words on inv_data and a fill word on fill_data with their valid
  // low, for edges in [from, to]
  int              idle_inv_key = -1;
  longint          idle_inv_from = NEVER;
  longint          idle_inv_to = NEVER;
  logic [79:0]     idle_fill_word = '0;
  longint          idle_fill_from = NEVER;
  longint          idle_fill_to = NEVER;
  int              fill_linger = 0;
  int              fill_hold_left = 0;

  // Invalidation port edges seen at the ports
  int              idle_inv_edges = 0;
  int              idle_fill_edges = 0;
  int              inv_held_edges = 0;
  int              inv_rise_transfers = 0;
  bit              previous_inv_ready = 1'b0;

  typedef struct {
    int mode;
    int percent;
    int low_min;
    int low_max;
    int high_min;
    int high_max;
    int left;
    bit state;
  } pattern_t;

  localparam int PATTERN_HIGH   = 0;
  localparam int PATTERN_LOW    = 1;
  localparam int PATTERN_RANDOM = 2;
  localparam int PATTERN_BURSTS = 3;

  pattern_t rsp_pattern;
  pattern_t miss_pattern;
  bit       next_rsp_ready;
  bit       next_miss_ready;

  typedef struct {
    int     miss;
    longint due;
  } walker_item_t;

  typedef struct {
    int          miss;
    longint      at_edge;
    int          kind;
    logic [3:0]  fill_status;
    bit          stale;
    logic [4:0]  index;
    logic [6:0]  generation;
  } directed_fill_t;

  typedef struct {
    int          miss;
    logic [4:0]  index;
    logic [6:0]  generation;
    logic [3:0]  fill_status;
    logic [63:0] child;
    bit          stale;
  } wire_fill_t;

  walker_item_t   walker_items[$];
  directed_fill_t directed_fills[$];
  wire_fill_t     wire_fill;
  wire_fill_t     next_fill;
  bit             next_fill_valid;
  logic [79:0]    next_fill_data;
  int             walker_credits = FILL_CREDITS;
  int             words_accepted = 0;
  int             credits_returned = 0;
  int             child_serial = 1;
  int             walker_delay_min = 2;
  int             walker_delay_max = 40;
  int             walker_percent = 100;
  int             walker_negative = 0;
  int             walker_error = 0;
  int             walker_stale = 0;
  bit             walker_hold = 1'b0;
  bit             walker_return_old = 1'b0;
  int             walker_ignored = 0;
  int             key_held [int];
  int             key_kind [int];

  // Traffic sources: 0 none, 1 random pool, 2 power virus
  int             traffic_mode = 0;
  int             traffic_lookup_percent = 0;
  int             traffic_inv_percent = 0;
  int             pool[$];
  int             virus_lookup_count = 0;
  int             virus_inv_count = 0;

  // Power virus keys by name parity and bank: cached keys that always hit,
  // keys that are cleared between their lookups so that they miss, and
  // never-filled keys in the cached keys' sets for the other invalidations
  int             virus_hot [2][BANKS][$];
  int             virus_cold [2][BANKS][$];
  int             virus_decoy [2][BANKS][$];
  int             virus_cold_next [2][BANKS];
  int             virus_decoy_next [2][BANKS];
  int             virus_bank_lookups [BANKS];
  bit             virus_cleared [int];
  bit             virus_set_used [BANKS*SETS];

  // Power virus window (edges after virus_from up to virus_to) and the
  // operations counted in it
  longint         virus_from = NEVER;
  longint         virus_to = NEVER;
  int             virus_lookups [BANKS];
  int             virus_lookup_beats [BANKS];
  int             virus_invalidations [BANKS];
  int             virus_dequeued[$];
  int             virus_fill_words = 0;
  int             virus_allocations = 0;

  // Response port round robin
  int               order_last = BANKS - 1;
  logic [BANKS-1:0] order_waiting = '0;
  logic [BANKS-1:0] order_found = '0;
  int               order_hold_edges = 0;
  int               order_fixed = 0;

  // Levels of miss_ready planned for given edges, ahead of miss_pattern
  bit               miss_ready_plan [longint];

  bit           previous_rsp_stall = 1'b0;
  logic [79:0]  previous_rsp_data;
  bit           previous_miss_stall = 1'b0;
  logic [311:0] previous_miss_data;
  longint       last_inv_edge = -1000;
  int           accepted_lookups_total = 0;

  // ===========================================================================
  // Register ring master state
  // ===========================================================================

  typedef struct {
    logic [39:0] packet;
    longint      inject;
    int          node;
    bit          served;
    bit          check_data;
    logic [31:0] expect_data;
    int          counter;
    longint      serve_clk;
    bit          done;
    bit          lost;
    logic [39:0] returned;
    bit          held;
    bit          loose;
    bit          walk;
  } ring_txn_t;

  ring_txn_t   ring_txns[$];
  int          ring_pending[$];
  int          ring_inflight[$];
  logic [31:0] ring_control [RING_NODES];
  longint      ring_edge = 0;
  bit          ring_sampled = 1'b1;
  bit          ring_reset_active = 1'b0;
  longint      ring_reset_f = -100;
  longint      ring_reset_r = -100;
  longint      ring_open = NEVER;
  int          ring_reset_left = 10;
  bit          ring_inject_in_reset = 1'b0;
  int          ring_config_change = -1;
  bit          next_ring_valid;
  logic [39:0] next_ring_data;
  bit          next_ring_rst_n;
  int          ring_wire_txn = -1;
  int          next_ring_txn = -1;
  int          ring_background = 0;
  longint      ring_first_reset = NEVER;
  bit          ring_first_access = 1'b0;
  logic [2:0]  control_before_ring_reset;
  int          starve_count = 0;
  string       model_error;

  // Register values as last read by check_registers and by the walk, and
  // the values that the walk expects
  logic [31:0] register_values [RING_NODES][16];
  logic [31:0] walk_values [RING_NODES][16];
  logic [31:0] walk_expected [RING_NODES][16];
  int          walk_ids [RING_NODES][16];

  // ===========================================================================
  // Bench operations
  // ===========================================================================

  // Methods of a class are compiled once each, where module tasks and
  // functions would be copied into every caller.
  class bench;

    // =========================================================================
    // Failure report
    // =========================================================================

    static function void fail(string reason);
      if (finished) return;
      if (verbose && failing_key >= 0) dump_key(failing_key);
      finished = 1'b1;
      $display("BENCH FAIL %s [test %s, edge %0d, time %0t]", reason, test_name, edge_count, $realtime);
      $error("%s", reason);
      $finish;
    endfunction

    // =========================================================================
    // Random numbers
    // =========================================================================

    static function int unsigned random32();
      longint unsigned mix;
      random_state = random_state + 64'h9E37_79B9_7F4A_7C15;
      mix = random_state;
      mix = (mix ^ (mix >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mix = (mix ^ (mix >> 27)) * 64'h94D0_49BB_1331_11EB;
      mix = mix ^ (mix >> 31);
      return mix[31:0];
    endfunction

    static function int random_range(int low, int high);
      if (high <= low) return low;
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    static function bit chance(int percent);
      return int'(random32() % 100) < percent;
    endfunction

    static function logic [255:0] random256();
      logic [255:0] value;
      for (int i = 0; i < 8; i++) value[32*i +: 32] = random32();
      return value;
    endfunction

    static function logic [37:0] random_parent();
      logic [63:0] value;
      value = {random32(), random32()};
      return value[37:0];
    endfunction

    // =========================================================================
    // Keys and invalidation signatures
    // =========================================================================

    static function void touch_key(int kid);
      if (keys[kid].epoch != epoch) begin
        keys[kid].epoch = epoch;
        keys[kid].outstanding = 0;
        keys[kid].open_misses = 0;
        keys[kid].open_nonpositive = -1;
        keys[kid].last_cached = -1;
        keys[kid].kinds_filled = 0;
      end
    endfunction

    static function void touch_sig(int sid);
      if (sigs[sid].epoch != epoch) begin
        sigs[sid].epoch = epoch;
        sigs[sid].last_cached = -1;
        sigs[sid].first_key = -1;
        sigs[sid].multi = 1'b0;
        sigs[sid].kinds_filled = 0;
      end
    endfunction

    static function void touch_set(int slot);
      if (set_epoch[slot] != epoch) begin
        set_epoch[slot] = epoch;
        set_pairs[slot] = 0;
      end
    endfunction

    static function int make_key(logic [37:0] parent, logic [5:0] length, logic [255:0] name);
      key_t                 record;
      sig_t                 signature;
      logic [KEY_BITS-1:0]  word;
      logic [HASH_BITS-1:0] hash;
      logic [70:0]          value;
      word = key_word(parent, length, name);
      if (key_index.exists(word)) return key_index[word];
      hash = hash_key(word);
      value = {parent, length, hash};
      if (!sig_index.exists(value)) begin
        signature.value = value;
        signature.bank = hash_bank(hash);
        signature.set = hash_set(hash);
        signature.last_inv = -1;
        signature.epoch = -1;
        signature.last_cached = -1;
        signature.first_key = -1;
        signature.multi = 1'b0;
        signature.kinds_filled = 0;
        sig_index[value] = sigs.size();
        sigs.push_back(signature);
      end
      record.key = word;
      record.parent = parent;
      record.length = length;
      record.name = mask_name(name, length);
      record.bank = hash_bank(hash);
      record.set = hash_set(hash);
      record.sig = sig_index[value];
      record.epoch = -1;
      record.outstanding = 0;
      record.open_misses = 0;
      record.open_nonpositive = -1;
      record.last_cached = -1;
      record.kinds_filled = 0;
      key_index[word] = keys.size();
      keys.push_back(record);
      return keys.size() - 1;
    endfunction

    // Random key of a length range, optionally in a given bank and set
    static function int random_key(int min_length, int max_length, int bank, int set);
      logic [37:0]          parent;
      logic [5:0]           length;
      logic [255:0]         name;
      logic [HASH_BITS-1:0] hash;
      logic [KEY_BITS-1:0]  word;
      for (int attempt = 0; attempt < 100000; attempt++) begin
        parent = random_parent();
        length = 6'(random_range(min_length, max_length));
        name = random256();
        word = key_word(parent, length, name);
        if (key_index.exists(word)) continue;
        hash = hash_key(word);
        if (bank >= 0 && hash_bank(hash) != bank) continue;
        if (set >= 0 && hash_set(hash) != set) continue;
        return make_key(parent, length, name);
      end
      fail("no random key found for the requested bank and set");
      return 0;
    endfunction

    static function void kernel_init();
      logic [HASH_BITS-1:0] basis_value [HASH_BITS];
      logic [255:0]         basis_mix [HASH_BITS];
      int                   basis_pivot [HASH_BITS];
      int                   count;
      logic [HASH_BITS-1:0] value;
      logic [255:0]         mix;
      count = 0;
      for (int i = 0; i < 256; i++) begin
        value = hash_column(i);
        mix = '0;
        mix[i] = 1'b1;
        for (int k = 0; k < count; k++) begin
          if (value[basis_pivot[k]]) begin
            value ^= basis_value[k];
            mix ^= basis_mix[k];
          end
        end
        if (value == '0) begin
          kernel_vectors.push_back(mix);
          kernel_free.push_back(i);
        end else begin
          for (int p = HASH_BITS - 1; p >= 0; p--) begin
            if (value[p]) begin
              basis_pivot[count] = p;
              break;
            end
          end
          basis_value[count] = value;
          basis_mix[count] = mix;
          count++;
        end
      end
    endfunction

    // Another key with the same invalidation signature (a false match)
    static function int collision_key(int kid);
      logic [255:0] delta;
      logic [255:0] name;
      int           other;
      int           eligible;
      for (int attempt = 0; attempt < 100; attempt++) begin
        delta = '0;
        eligible = -1;
        foreach (kernel_vectors[k]) begin
          if (kernel_free[k] < 8 * int'(keys[kid].length)) begin
            eligible = k;
            if (chance(50)) delta ^= kernel_vectors[k];
          end
        end
        if (eligible < 0) fail("key too short for a hash collision");
        if (delta == '0) delta = kernel_vectors[eligible];
        name = keys[kid].name ^ delta;
        if (key_index.exists(key_word(keys[kid].parent, keys[kid].length, name))) continue;
        other = make_key(keys[kid].parent, keys[kid].length, name);
        if (keys[other].sig != keys[kid].sig) fail("collision key has another signature");
        return other;
      end
      fail("no collision key found");
      return 0;
    endfunction

    // Possible core control values (one bit a value) at any edge of [from, to]
    // =========================================================================
    // Configuration timeline
    // =========================================================================

    static function logic [7:0] config_possible(longint from_edge, longint to_edge);
      logic [7:0] mask;
      logic [2:0] current;
      current = 3'(control_reset_value(0));
      foreach (config_changes[i]) if (config_changes[i].finish <= from_edge) current = config_changes[i].value;
      mask = 8'b1 << current;
      foreach (config_changes[i]) begin
        if (config_changes[i].finish > from_edge && config_changes[i].start <= to_edge) mask |= 8'b1 << config_changes[i].value;
      end
      return mask;
    endfunction

    // Values of one control bit: bit 0 "may be off", bit 1 "may be on"
    static function logic [1:0] config_bit_values(logic [7:0] mask, int position);
      logic [1:0] values;
      values = 2'b00;
      for (int v = 0; v < 8; v++) begin
        if (mask[v]) begin
          if (v[position]) values[1] = 1'b1;
          else values[0] = 1'b1;
        end
      end
      return values;
    endfunction

    static function bit config_plain(longint from_edge, longint to_edge);
      return (config_possible(from_edge, to_edge) & ~8'b1000_1000) == 8'h00;
    endfunction

    // =========================================================================
    // Counter models
    // =========================================================================

    static function int top_counter(int number);
      return map_counter_slot(MAP_TOP, number);
    endfunction

    static function int bank_counter(int bank, int number);
      return MAP_TOP_COUNTERS + MAP_BANK_COUNTERS * bank + map_counter_slot(MAP_BANK, number);
    endfunction

    static function void clear_top_counts();
      top_counts_since = edge_count;
      top_lookups = 0;
      top_invalidations = 0;
      top_misses = 0;
      top_fills = 0;
      top_dropped_freed = 0;
      top_dropped_sent = 0;
      top_responses = 0;
    endfunction

    static function void clear_bank_counts(int b);
      bank_counts_since[b] = edge_count;
      bank_accepted[b] = 0;
      bank_answered[b] = 0;
      bank_hits[b] = 0;
      bank_negative_hits[b] = 0;
      bank_missed[b] = 0;
      bank_invalidations[b] = 0;
      bank_inv_issued[b] = 0;
      bank_written[b] = 0;
      bank_not_cached[b] = 0;
      bank_inv_edges[b].delete();
      bank_inv_base[b] = edge_count;
    endfunction

    static function void set_top_base(longint base);
      for (int c = 0; c < MAP_TOP_COUNTERS; c++) counter_base[c] = base;
    endfunction

    static function void set_bank_base(int b, longint base);
      for (int c = 0; c < MAP_BANK_COUNTERS; c++) counter_base[MAP_TOP_COUNTERS + MAP_BANK_COUNTERS * b + c] = base;
    endfunction

    static function void update_counters();
      int slot;
      lower_count[top_counter(MAP_TOP_LOOKUPS_ACCEPTED)]       = top_lookups;
      upper_count[top_counter(MAP_TOP_LOOKUPS_ACCEPTED)]       = top_lookups;
      lower_count[top_counter(MAP_TOP_INVALIDATIONS_ACCEPTED)] = top_invalidations;
      upper_count[top_counter(MAP_TOP_INVALIDATIONS_ACCEPTED)] = top_invalidations;
      lower_count[top_counter(MAP_TOP_MISSES_SENT)]            = top_misses;
      upper_count[top_counter(MAP_TOP_MISSES_SENT)]            = top_misses;
      lower_count[top_counter(MAP_TOP_FILLS_ACCEPTED)]         = top_fills;
      upper_count[top_counter(MAP_TOP_FILLS_ACCEPTED)]         = top_fills;
      lower_count[top_counter(MAP_TOP_FILLS_DROPPED)]          = top_dropped_freed;
      upper_count[top_counter(MAP_TOP_FILLS_DROPPED)]          = top_dropped_sent;
      lower_count[top_counter(MAP_TOP_RESPONSES_SENT)]         = top_responses;
      upper_count[top_counter(MAP_TOP_RESPONSES_SENT)]         = top_responses;
      for (int b = 0; b < BANKS; b++) begin
        while (bank_inv_issued[b] < bank_inv_edges[b].size() &&
               bank_inv_edges[b][bank_inv_issued[b]] <= bank_latest_answered[b]) begin
          bank_inv_issued[b]++;
        end
        lower_count[bank_counter(b, MAP_BANK_LOOKUPS)]          = bank_answered[b];
        upper_count[bank_counter(b, MAP_BANK_LOOKUPS)]          = bank_accepted[b];
        lower_count[bank_counter(b, MAP_BANK_HITS)]             = bank_hits[b];
        upper_count[bank_counter(b, MAP_BANK_HITS)]             = bank_hits[b] + bank_open[b];
        lower_count[bank_counter(b, MAP_BANK_NEGATIVE_HITS)]    = bank_negative_hits[b];
        upper_count[bank_counter(b, MAP_BANK_NEGATIVE_HITS)]    = bank_negative_hits[b] + bank_open[b];
        lower_count[bank_counter(b, MAP_BANK_MISSES)]           = bank_missed[b];
        upper_count[bank_counter(b, MAP_BANK_MISSES)]           = bank_accepted[b] - bank_hits[b] - bank_negative_hits[b];
        lower_count[bank_counter(b, MAP_BANK_INVALIDATIONS)]    = bank_inv_issued[b];
        upper_count[bank_counter(b, MAP_BANK_INVALIDATIONS)]    = bank_invalidations[b];
        lower_count[bank_counter(b, MAP_BANK_ENTRIES_CLEARED)]  = 0;
        upper_count[bank_counter(b, MAP_BANK_ENTRIES_CLEARED)]  = bank_invalidations[b];
        lower_count[bank_counter(b, MAP_BANK_FILLS_WRITTEN)]    = bank_written[b];
        upper_count[bank_counter(b, MAP_BANK_FILLS_WRITTEN)]    = bank_written[b] + bank_open_fills[b];
        lower_count[bank_counter(b, MAP_BANK_FILLS_NOT_CACHED)] = bank_not_cached[b];
        upper_count[bank_counter(b, MAP_BANK_FILLS_NOT_CACHED)] = bank_not_cached[b] + bank_open_fills[b];
      end
      slot = int'(edge_count % HISTORY);
      for (int c = 0; c < COUNTERS; c++) begin
        lower_history[c][slot] = lower_count[c];
        upper_history[c][slot] = upper_count[c];
      end
    endfunction

    // ===========================================================================
    // Invalidation queries
    // ===========================================================================

    // Any invalidation of signature sid accepted at an edge in (low, high]
    static function bit invalidated_in(int sid, longint low, longint high);
      int iid;
      iid = sigs[sid].last_inv;
      while (iid >= 0 && invs[iid].cycle > low) begin
        if (invs[iid].cycle <= high) return 1'b1;
        iid = invs[iid].prev;
      end
      return 1'b0;
    endfunction

    // Entries an invalidation may have cleared, and those it certainly cleared
    static function void cleared_bounds(int bank, output int low, output int high);
      int  fid;
      int  sid;
      bit  possible [2];
      bit  definite;
      int  slot;
      low = 0;
      high = 0;
      for (int iid = epoch_first_inv; iid < invs.size(); iid++) begin
        if (invs[iid].epoch != epoch || invs[iid].bank != bank) continue;
        if (invs[iid].cycle < bank_inv_base[bank]) continue;
        sid = invs[iid].sig;
        touch_sig(sid);
        possible[0] = 1'b0;
        possible[1] = 1'b0;
        definite = 1'b0;
        slot = sigs[sid].bank * SETS + sigs[sid].set;
        touch_set(slot);
        fid = sigs[sid].last_cached;
        while (fid >= 0) begin
          if (fills[fid].cycle < invs[iid].cycle &&
              !invalidated_in(sid, fills[fid].cycle, invs[iid].cycle - 1)) begin
            possible[fills[fid].kind] = 1'b1;
          end
          if (fills[fid].answer_edge < invs[iid].cycle &&
              !invalidated_in(sid, fills[fid].lookup_edge, invs[iid].cycle - 1) &&
              config_plain(fills[fid].lookup_edge, invs[iid].cycle) &&
              sigs[sid].kinds_filled != 3 && !sigs[sid].multi && set_pairs[slot] <= 2) begin
            definite = 1'b1;
          end
          fid = fills[fid].prev_sig_cached;
        end
        high += int'(possible[0]) + int'(possible[1]);
        low += int'(definite);
      end
    endfunction

    // ===========================================================================
    // Lookup acceptance
    // ===========================================================================

    static function void accept_lookup();
      lookup_t     record;
      logic [11:0] tag;
      int          kid;
      tag = lkp_data[311:300];
      kid = wire_lookup.key;
      touch_key(kid);
      if (tag_lookup[tag] >= 0) fail($sformatf("bench reused open tag %0d", tag));
      record.key = kid;
      record.tag = tag;
      record.cycle = edge_count;
      record.epoch = epoch;
      record.state = 0;
      record.expectation = wire_lookup.expectation;
      record.fill = -1;
      record.answer_edge = -1;
      record.status = 4'd0;
      record.child = 64'h0;
      tag_lookup[tag] = lookups.size();
      lookups.push_back(record);
      keys[kid].outstanding++;
      open_lookups++;
      bank_accepted[keys[kid].bank]++;
      bank_open[keys[kid].bank]++;
      top_lookups++;
    endfunction

    static function void accept_inv();
      inv_t record;
      int   kid;
      int   sid;
      kid = wire_inv.key;
      sid = keys[kid].sig;
      record.key = kid;
      record.sig = sid;
      record.cycle = edge_count;
      record.prev = sigs[sid].last_inv;
      record.bank = keys[kid].bank;
      record.epoch = epoch;
      sigs[sid].last_inv = invs.size();
      invs.push_back(record);
      bank_invalidations[record.bank]++;
      bank_inv_edges[record.bank].push_back(edge_count);
      top_invalidations++;
    endfunction

    // ===========================================================================
    // Miss port
    // ===========================================================================

    static function void accept_miss();
      miss_word_t          word;
      miss_t               record;
      walker_item_t        item;
      logic [KEY_BITS-1:0] key;
      int                  kid;
      int                  index;
      word = miss_data;
      index = int'(word.index);
      if (!length_legal(word.length)) fail($sformatf("miss word with length %0d", word.length));
      if (!miss_name_clean(word.name, word.length)) begin
        fail($sformatf("miss word index %0d carries name bytes past its length %0d", index, word.length));
      end
      key = {word.parent, word.length, word.name};
      if (!key_index.exists(key)) fail($sformatf("miss word index %0d for a key that was never looked up", index));
      kid = key_index[key];
      touch_key(kid);
      if (keys[kid].outstanding <= keys[kid].open_misses) begin
        fail($sformatf("miss word index %0d has no open lookup of its key left to answer (%0d open, %0d missed)",
                       index, keys[kid].outstanding, keys[kid].open_misses));
      end
      if (entry_miss[index] >= 0) fail($sformatf("miss word reuses entry %0d whose fill the walker has not sent", index));
      if (entry_known[index] && !generation_follows(entry_generation[index], word.generation, entry_resets[index])) begin
        fail($sformatf("miss entry %0d generation %0d does not follow %0d (%0d core resets between)",
                       index, word.generation, entry_generation[index], entry_resets[index]));
      end
      entry_known[index] = 1'b1;
      entry_generation[index] = word.generation;
      entry_resets[index] = 0;
      record.key = kid;
      record.index = index;
      record.generation = word.generation;
      record.cycle = edge_count;
      record.epoch = epoch;
      record.bank = keys[kid].bank;
      record.position = bank_misses[record.bank].size();
      record.lookup = -1;
      record.fill = -1;
      record.filled = 1'b0;
      entry_miss[index] = misses.size();
      entries_busy++;
      bank_misses[record.bank].push_back(misses.size());
      keys[kid].open_misses++;
      open_misses++;
      bank_missed[record.bank]++;
      top_misses++;
      item.miss = misses.size();
      item.due = edge_count + random_range(walker_delay_min, walker_delay_max);
      walker_items.push_back(item);
      misses.push_back(record);
    endfunction

    // ===========================================================================
    // Fill port and credits
    // ===========================================================================

    static function bit core_quiet_window(longint e);
      if (reset_f < 0) return 1'b0;
      if (e < reset_f + QUIET_AFTER_F) return 1'b0;
      if (reset_active) return 1'b1;
      return e <= reset_r + OPEN_AFTER_R - 1;
    endfunction

    static function void accept_fill();
      fill_t record;
      int    mid;
      int    kid;
      int    sid;
      int    slot;
      int    pair;
      bit    found;
      mid = wire_fill.miss;
      record.miss = mid;
      record.key = mid >= 0 ? misses[mid].key : -1;
      record.sig = mid >= 0 ? keys[misses[mid].key].sig : -1;
      record.bank = mid >= 0 ? misses[mid].bank : -1;
      record.index = wire_fill.index;
      record.generation = wire_fill.generation;
      record.fill_status = wire_fill.fill_status;
      record.kind = fill_kind(wire_fill.fill_status);
      record.child = wire_fill.child;
      record.cycle = edge_count;
      record.epoch = epoch;
      record.stale = wire_fill.stale || (mid >= 0 && misses[mid].epoch != epoch);
      record.ignored = core_quiet_window(edge_count);
      record.word = -1;
      record.answered = 1'b0;
      record.answer_edge = -1;
      record.status = 4'd0;
      record.lookup = -1;
      record.lookup_edge = -1;
      record.prev_cached = -1;
      record.prev_sig_cached = -1;
      child_fill[record.child] = fills.size();
      if (record.ignored) begin
        fills.push_back(record);
        return;
      end
      words_accepted++;
      record.word = words_accepted;
      fill_words.push_back(fills.size());
      top_fills++;
      if (record.stale) begin
        top_dropped_sent++;
      end else begin
        if (misses[mid].filled) fail("bench sent two fills for one miss");
        misses[mid].filled = 1'b1;
        misses[mid].fill = fills.size();
        entry_miss[misses[mid].index] = -1;
        entries_busy--;
        open_fills++;
        bank_open_fills[record.bank]++;
        kid = record.key;
        sid = record.sig;
        touch_key(kid);
        touch_sig(sid);
        if (record.kind != KIND_POSITIVE) keys[kid].open_nonpositive = fills.size();
        if (record.kind != KIND_ERROR) begin
          keys[kid].kinds_filled |= 1 << record.kind;
          sigs[sid].kinds_filled |= 1 << record.kind;
          if (sigs[sid].first_key < 0) sigs[sid].first_key = kid;
          else if (sigs[sid].first_key != kid) sigs[sid].multi = 1'b1;
          slot = keys[kid].bank * SETS + keys[kid].set;
          touch_set(slot);
          pair = 2 * sid + record.kind;
          found = 1'b0;
          for (int p = 0; p < set_pairs[slot] && p < 3; p++) if (set_pair[slot][p] == pair) found = 1'b1;
          if (!found && set_pairs[slot] < 3) begin
            set_pair[slot][set_pairs[slot]] = pair;
            set_pairs[slot]++;
          end
        end
      end
      fills.push_back(record);
    endfunction

    static function void accept_credit(bit word_this_edge);
      int fid;
      int received;
      received = words_accepted - int'(word_this_edge);
      if (credits_returned >= received) begin
        fail($sformatf("fill_credit pulse %0d with only %0d fill words received since the reset",
                       credits_returned + 1, received));
      end
      credits_returned++;
      walker_credits++;
      fid = fill_words[credits_returned - 1];
      if (fills[fid].stale) top_dropped_freed++;
      if (in_virus_window(edge_count - 1)) virus_dequeued.push_back(fid);
    endfunction

    // ===========================================================================
    // Power virus window
    // ===========================================================================

    // Each access is counted at the edge on which the array sees it. A fill
    // word is written into the fill queue one edge after its transfer, and
    // an allocation writes the name store one edge before its miss transfer
    // (miss_ready stays high in the virus). A dequeue reads the fill queue
    // and the name store one edge before its fill_credit pulse.
    static function bit in_virus_window(longint e);
      return e > virus_from && e <= virus_to;
    endfunction

    // Bank issue is not seen at the ports. Lookups and invalidations are
    // taken to issue three edges after their transfer, as in an idle bank,
    // and fills at their dequeue, so each bank's counts may be off by the
    // few operations queued in it at either end of the window.
    static function void virus_count(bit lookup_go, bit inv_go, bit miss_go);
      int kid;
      if (lookup_go && in_virus_window(edge_count + 3)) begin
        kid = wire_lookup.key;
        virus_lookups[keys[kid].bank]++;
        virus_lookup_beats[keys[kid].bank] += int'(keys[kid].length) > SHORT_NAME ? 2 : 1;
      end
      if (inv_go && in_virus_window(edge_count + 3)) virus_invalidations[keys[wire_inv.key].bank]++;
      if (miss_go && in_virus_window(edge_count - 1)) virus_allocations++;
      if (fill_valid && !core_quiet_window(edge_count) && in_virus_window(edge_count + 1)) virus_fill_words++;
    endfunction

    // Array accesses of the window, once every fill in it is answered. A
    // lookup reads both ways of every bank array, name beat 1 as well for a
    // long name, and an invalidation reads both tag words. A fill that writes
    // reads both tag words and then writes tag, child (positive fills only)
    // and each name beat into one way. Which way is not seen at the ports,
    // so each way is credited half of its bank's writes, and the true figure
    // of a way may differ from the printed one by up to that half.
    static function void virus_figures();
      real cycles;
      int  fid;
      int  beats;
      int  bank_fills;
      int  writes;
      int  positive_writes;
      int  write_beats;
      real fill_queue;
      real name_store;
      int  total_lookups;
      int  total_invalidations;
      int  total_fills;
      cycles = real'(virus_to - virus_from);
      total_lookups = 0;
      total_invalidations = 0;
      total_fills = 0;
      for (int b = 0; b < BANKS; b++) begin
        bank_fills = 0;
        writes = 0;
        positive_writes = 0;
        write_beats = 0;
        foreach (virus_dequeued[i]) begin
          fid = virus_dequeued[i];
          if (fills[fid].stale || fills[fid].bank != b) continue;
          if (!fills[fid].answered) fail("virus fill not answered before its figures");
          bank_fills++;
          if (status_is_cached(fills[fid].status)) begin
            beats = int'(keys[fills[fid].key].length) > SHORT_NAME ? 2 : 1;
            writes++;
            write_beats += beats;
            if (fills[fid].status == ST_FILLED) positive_writes++;
          end
        end
        total_lookups += virus_lookups[b];
        total_invalidations += virus_invalidations[b];
        total_fills += bank_fills;
        $display("virus: bank %0d: %0d lookups, %0d invalidations, %0d fills (%0d writing)",
                 b, virus_lookups[b], virus_invalidations[b], bank_fills, writes);
        $display("FIGURE virus_bank%0d_issue_occupancy %.3f", b,
                 (virus_lookups[b] + virus_invalidations[b] + bank_fills) / cycles);
        for (int w = 0; w < 2; w++) begin
          $display("FIGURE virus_bank%0d_way%0d_tag_accesses_per_cycle %.3f", b, w,
                   (virus_lookups[b] + virus_invalidations[b] + 1.5 * writes) / cycles);
          $display("FIGURE virus_bank%0d_way%0d_child_accesses_per_cycle %.3f", b, w,
                   (virus_lookups[b] + 0.5 * positive_writes) / cycles);
          $display("FIGURE virus_bank%0d_way%0d_name_accesses_per_cycle %.3f", b, w,
                   (virus_lookup_beats[b] + 0.5 * write_beats) / cycles);
        end
      end
      $display("FIGURE virus_lookups_per_cycle %.3f", total_lookups / cycles);
      $display("FIGURE virus_invalidations_per_cycle %.3f", total_invalidations / cycles);
      $display("FIGURE virus_fills_per_cycle %.3f", total_fills / cycles);
      name_store = (virus_allocations + virus_dequeued.size()) / cycles;
      fill_queue = (virus_fill_words + virus_dequeued.size()) / cycles;
      $display("FIGURE virus_name_store_accesses_per_cycle %.3f", name_store);
      $display("FIGURE virus_fill_queue_accesses_per_cycle %.3f", fill_queue);

      // The power figures hold only for a virus at one lookup a cycle
      if (total_lookups < int'(0.99 * cycles)) begin
        fail($sformatf("virus took %0d lookups in %0d cycles, one a cycle required", total_lookups, int'(cycles)));
      end
    endfunction

    // ===========================================================================
    // Response port
    // ===========================================================================

    // Statuses that a lookup must get where its key is certainly cached: a
    // fill of the key was answered cached before the lookup, its set never
    // held more than two tag words, no invalidation of the signature came
    // between, and the configuration stayed at 0x3. A lookup in that state
    // must hit by the first rule of section 4.1.
    static function logic [15:0] auto_expectation(int lid);
      int     kid;
      int     sid;
      int     fid;
      int     slot;
      longint a;
      kid = lookups[lid].key;
      sid = keys[kid].sig;
      touch_key(kid);
      touch_sig(sid);
      fid = keys[kid].last_cached;
      a = lookups[lid].cycle;
      while (fid >= 0 && fills[fid].answer_edge >= a) fid = fills[fid].prev_cached;
      if (fid < 0) return 16'h0;
      if (sigs[sid].multi) return 16'h0;
      slot = keys[kid].bank * SETS + keys[kid].set;
      touch_set(slot);
      if (set_pairs[slot] > 2) return 16'h0;
      if (invalidated_in(sid, fills[fid].lookup_edge, a)) return 16'h0;
      if (!config_plain(fills[fid].lookup_edge, edge_count)) return 16'h0;
      if (keys[kid].kinds_filled == 3) return (16'h1 << ST_HIT) | (16'h1 << ST_NEGATIVE_HIT);
      if (fills[fid].kind == KIND_POSITIVE) return 16'h1 << ST_HIT;
      return 16'h1 << ST_NEGATIVE_HIT;
    endfunction

    // Key history for a failure report
    static function void dump_key(int kid);
      int sid;
      sid = keys[kid].sig;
      $display("bench: key %0d bank %0d set %0d length %0d", kid, keys[kid].bank, keys[kid].set, keys[kid].length);
      foreach (lookups[i]) if (lookups[i].key == kid) begin
        $display("bench:   lookup tag %0d edge %0d state %0d status %0d answered %0d", lookups[i].tag, lookups[i].cycle,
                 lookups[i].state, lookups[i].status, lookups[i].answer_edge);
      end
      foreach (invs[i]) if (invs[i].sig == sid) $display("bench:   invalidation edge %0d key %0d", invs[i].cycle, invs[i].key);
      foreach (fills[i]) if (fills[i].key == kid) begin
        $display("bench:   fill edge %0d kind %0d child %h answered %0d status %0d lookup edge %0d", fills[i].cycle,
                 fills[i].kind, fills[i].child, fills[i].answer_edge, fills[i].status, fills[i].lookup_edge);
      end
    endfunction

    static function void check_miss_order(int mid, longint lookup_edge);
      int b;
      int position;
      int other;
      b = misses[mid].bank;
      position = misses[mid].position;
      for (int p = position - 1; p >= 0; p--) begin
        other = bank_misses[b][p];
        if (misses[other].lookup >= 0) begin
          if (lookups[misses[other].lookup].cycle >= lookup_edge) begin
            fail($sformatf("bank %0d sent the miss of the lookup at edge %0d after that of the lookup at edge %0d",
                           b, lookups[misses[other].lookup].cycle, lookup_edge));
          end
          break;
        end
      end
      for (int p = position + 1; p < bank_misses[b].size(); p++) begin
        other = bank_misses[b][p];
        if (misses[other].lookup >= 0) begin
          if (lookups[misses[other].lookup].cycle <= lookup_edge) begin
            fail($sformatf("bank %0d sent the miss of the lookup at edge %0d before that of the lookup at edge %0d",
                           b, lookups[misses[other].lookup].cycle, lookup_edge));
          end
          break;
        end
      end
    endfunction

    static function void check_hit(int lid, response_word_t word);
      int          kid;
      int          sid;
      int          fid;
      bit          legal;
      logic [7:0]  mask;
      logic [1:0]  cache_values;
      logic [1:0]  negative_values;
      kid = lookups[lid].key;
      sid = keys[kid].sig;
      mask = config_possible(lookups[lid].cycle, edge_count);
      cache_values = config_bit_values(mask, 0);
      negative_values = config_bit_values(mask, 1);
      if (!cache_values[1]) fail($sformatf("tag %0d hit while the cache was disabled", word.tag));
      if (word.status == ST_NEGATIVE_HIT && !negative_values[1]) begin
        fail($sformatf("tag %0d negative hit while negative entries were disabled", word.tag));
      end
      legal = 1'b0;
      if (word.status == ST_HIT) begin
        if (!child_fill.exists(word.child)) fail($sformatf("tag %0d hit returns child %h that no fill carried", word.tag, word.child));
        fid = child_fill[word.child];
        if (fills[fid].key != kid) fail($sformatf("tag %0d hit returns the child of a fill of another key", word.tag));
        if (!fills[fid].answered) fail($sformatf("tag %0d hit returns the child of a fill not yet answered", word.tag));
        legal = fills[fid].epoch == lookups[lid].epoch &&
                hit_source_legal(fills[fid].lookup_edge, fills[fid].answer_edge, fills[fid].status, word.status,
                                 lookups[lid].cycle, edge_count,
                                 invalidated_in(sid, fills[fid].lookup_edge, lookups[lid].cycle), 1'b0);
      end else begin
        touch_key(kid);
        fid = keys[kid].last_cached;
        while (fid >= 0 && !legal) begin
          legal = hit_source_legal(fills[fid].lookup_edge, fills[fid].answer_edge, fills[fid].status, word.status,
                                   lookups[lid].cycle, edge_count,
                                   invalidated_in(sid, fills[fid].lookup_edge, lookups[lid].cycle), 1'b0);
          fid = fills[fid].prev_cached;
        end
      end
      if (!legal) begin
        fail($sformatf("tag %0d (lookup at edge %0d) status %0d hit has no legal source fill (section 4.1)",
                       word.tag, lookups[lid].cycle, word.status));
      end
    endfunction

    static function void check_fill_answer(int lid, response_word_t word);
      int          kid;
      int          sid;
      int          fid;
      int          mid;
      int          kind;
      bit          early;
      bit          during;
      caching_t    caching;
      logic [7:0]  mask;
      kid = lookups[lid].key;
      sid = keys[kid].sig;
      touch_key(kid);
      kind = fill_kind_of_status(word.status);
      if (status_carries_child(word.status)) begin
        if (!child_fill.exists(word.child)) fail($sformatf("tag %0d status %0d child %h matches no fill", word.tag, word.status, word.child));
        fid = child_fill[word.child];
      end else begin
        fid = keys[kid].open_nonpositive;
        if (fid < 0) fail($sformatf("tag %0d status %0d but no negative or error fill of its key is open", word.tag, word.status));
      end
      if (fills[fid].ignored) fail($sformatf("tag %0d answered with a fill sent during the core reset", word.tag));
      if (fills[fid].stale) fail($sformatf("tag %0d answered with a stale fill (index %0d generation %0d)", word.tag,
                                          fills[fid].index, fills[fid].generation));
      if (fills[fid].epoch != epoch) fail($sformatf("tag %0d answered with a fill from before the core reset", word.tag));
      if (fills[fid].answered) fail($sformatf("tag %0d: fill of child %h answered twice", word.tag, fills[fid].child));
      if (fills[fid].key != kid) fail($sformatf("tag %0d answered with the fill of another key", word.tag));
      if (fills[fid].kind != kind) begin
        fail($sformatf("tag %0d status %0d for a fill of fill status %0d", word.tag, word.status, fills[fid].fill_status));
      end
      mid = fills[fid].miss;
      if (misses[mid].lookup >= 0) fail($sformatf("tag %0d answered with a miss already bound to another lookup", word.tag));
      if (misses[mid].cycle <= lookups[lid].cycle) fail($sformatf("tag %0d answered with a miss sent before the lookup", word.tag));
      check_miss_order(mid, lookups[lid].cycle);
      misses[mid].lookup = lid;

      // Coherence rule
      early = invalidated_in(sid, lookups[lid].cycle, fills[fid].cycle);
      during = invalidated_in(sid, fills[fid].cycle, edge_count);
      mask = config_possible(fills[fid].cycle, edge_count);
      caching = fill_caching(kind, early, during, config_bit_values(mask, 0), config_bit_values(mask, 1));
      if (!fill_status_legal(kind, caching, word.status)) begin
        fail($sformatf("tag %0d status %0d breaks the coherence rule of section 4.2 (lookup %0d, fill %0d, answer %0d, invalidated before fill %0d, during answer %0d, control %b)",
                       word.tag, word.status, lookups[lid].cycle, fills[fid].cycle, edge_count, early, during, mask));
      end

      fills[fid].answered = 1'b1;
      fills[fid].answer_edge = edge_count;
      fills[fid].status = word.status;
      fills[fid].lookup = lid;
      fills[fid].lookup_edge = lookups[lid].cycle;
      lookups[lid].fill = fid;
      if (keys[kid].open_nonpositive == fid) keys[kid].open_nonpositive = -1;
      keys[kid].open_misses--;
      open_misses--;
      open_fills--;
      bank_open_fills[keys[kid].bank]--;
      if (status_is_cached(word.status)) begin
        touch_sig(sid);
        fills[fid].prev_cached = keys[kid].last_cached;
        keys[kid].last_cached = fid;
        fills[fid].prev_sig_cached = sigs[sid].last_cached;
        sigs[sid].last_cached = fid;
        bank_written[keys[kid].bank]++;
      end else begin
        bank_not_cached[keys[kid].bank]++;
      end
    endfunction

    // The response at the port was granted before the banks found during its
    // hold were known, so they join the check only after it has left.
    static function void check_response_order(int b, logic [11:0] tag);
      int expected;
      expected = round_robin_next(order_last, order_waiting | (BANKS'(1) << b));
      if (expected != b) begin
        fail($sformatf("response order: tag %0d of bank %0d sent after bank %0d while bank %0d had a response waiting (round robin, section 2.3)",
                       tag, b, order_last, expected));
      end
      if (order_waiting[b]) order_fixed++;
      order_waiting[b] = 1'b0;
      order_waiting |= order_found;
      order_found = '0;
      order_last = b;
    endfunction

    // Banks with a response waiting behind a long hold (section 2.3)
    static function void find_waiting_banks();
      int lid;
      int port_bank;
      if (rsp_valid && !rsp_ready) order_hold_edges++;
      else order_hold_edges = 0;
      if (order_hold_edges < ORDER_HOLD) return;
      if (open_misses != 0 || open_fills != 0 || entries_busy != 0) return;
      for (int k = 0; k < BANKS; k++) if (bank_open[k] > ORDER_BANK_LOOKUPS) return;
      for (int t = 0; t < 4096; t++) begin
        lid = tag_lookup[t];
        if (lid < 0) continue;
        if (lookups[lid].expectation != EXPECT_HIT || edge_count - lookups[lid].cycle < ORDER_HOLD) return;
      end
      lid = tag_lookup[rsp_data[79:68]];
      if (lid < 0) return;
      port_bank = keys[lookups[lid].key].bank;
      for (int k = 0; k < BANKS; k++) begin
        if (int'(bank_open[k]) - int'(k == port_bank) > 0) order_found[k] = 1'b1;
      end
    endfunction

    static function void accept_response();
      response_word_t word;
      int             lid;
      int             kid;
      int             b;
      logic [15:0]    expected;
      word = rsp_data;
      lid = tag_lookup[word.tag];
      if (lid < 0) fail($sformatf("response with tag %0d matches no open lookup (invalidations get no response)", word.tag));
      if (!status_is_sent(word.status)) fail($sformatf("tag %0d response with status %0d, which is never sent", word.tag, word.status));
      if (!status_carries_child(word.status) && word.child != 64'h0) begin
        fail($sformatf("tag %0d status %0d with nonzero child %h", word.tag, word.status, word.child));
      end
      kid = lookups[lid].key;
      failing_key = kid;
      b = keys[kid].bank;
      expected = auto_expectation(lid);
      if (lookups[lid].expectation == EXPECT_HIT && !status_is_hit(word.status)) begin
        fail($sformatf("tag %0d lookup at edge %0d missed where a hit was required (status %0d)", word.tag, lookups[lid].cycle, word.status));
      end
    if (lookups[lid].expectation == EXPECT_MISS && status_is_hit(word.status)) begin
        fail($sformatf("tag %0d lookup at edge %0d hit (status %0d, key %0d) where it must miss", word.tag, lookups[lid].cycle, word.status, kid));
      end
      if (expected != 16'h0 && !expected[word.status]) begin
        fail($sformatf("tag %0d lookup at edge %0d of a certainly cached key got status %0d (section 4.1)",
                       word.tag, lookups[lid].cycle, word.status));
      end
      check_response_order(b, word.tag);
      if (status_is_hit(word.status)) begin
        check_hit(lid, word);
        if (word.status == ST_HIT) bank_hits[b]++;
        else bank_negative_hits[b]++;
      end else begin
        check_fill_answer(lid, word);
      end
      failing_key = -1;
      lookups[lid].state = 1;
      lookups[lid].answer_edge = edge_count;
      lookups[lid].status = word.status;
      lookups[lid].child = word.child;
      tag_lookup[word.tag] = -1;
      tag_busy[word.tag] = 1'b0;
      keys[kid].outstanding--;
      open_lookups--;
      bank_open[b]--;
      bank_answered[b]++;
      if (lookups[lid].cycle > bank_latest_answered[b]) bank_latest_answered[b] = lookups[lid].cycle;
      top_responses++;
    endfunction

    // ===========================================================================
    // Core reset flush
    // ===========================================================================

    static function void flush_core();
      walker_item_t kept[$];
      for (int t = 0; t < 4096; t++) begin
        if (tag_lookup[t] >= 0) begin
          lookups[tag_lookup[t]].state = 2;
          tag_lookup[t] = -1;
          tag_busy[t] = 1'b0;
        end
      end
      if (lkp_valid) tag_busy[lkp_data[311:300]] = 1'b1;
      if (next_lkp_valid) tag_busy[next_lkp_data[311:300]] = 1'b1;
      open_lookups = 0;
      open_misses = 0;
      open_fills = 0;
      for (int i = 0; i < MISS_ENTRIES; i++) begin
        entry_miss[i] = -1;
        entry_resets[i]++;
      end
      entries_busy = 0;
      for (int b = 0; b < BANKS; b++) begin
        bank_misses[b].delete();
        bank_open[b] = 0;
        bank_open_fills[b] = 0;
        bank_latest_answered[b] = -1;
        clear_bank_counts(b);
      end
      clear_top_counts();
      walker_credits = FILL_CREDITS;
      words_accepted = 0;
      credits_returned = 0;
      fill_words.delete();
      foreach (walker_items[i]) if (walker_return_old) kept.push_back(walker_items[i]);
      walker_items = kept;
      directed_fills.delete();
      epoch++;
      epoch_first_inv = invs.size();
      epoch_first_fill = fills.size();
      order_last = BANKS - 1;
      order_waiting = '0;
      order_found = '0;
      order_hold_edges = 0;
      resets_seen++;
    endfunction

    // =========================================================================
    // Core edge: sampling and checks
    // =========================================================================

    static function void core_edge();
      bit lookup_go;
      bit inv_go;
      bit response_go;
      bit miss_go;
      bit live;
      bit trusted;
      config_change_t change;
      edge_count++;

      // Reset edges F and R
      if (!rst_n && rst_sampled) begin
        reset_f = edge_count;
        reset_active = 1'b1;
        if (verbose) $display("bench: core reset F at edge %0d", edge_count);
        open_edge = NEVER;
        change.start = edge_count;
        change.finish = edge_count + 2;
        change.value = 3'(control_reset_value(0));
        config_changes.push_back(change);
      end
      if (rst_n && !rst_sampled) begin
        reset_r = edge_count;
        reset_active = 1'b0;
        if (verbose) $display("bench: core reset R at edge %0d", edge_count);
        open_edge = edge_count + OPEN_AFTER_R;
        // The core copy returns to the value of the ring register, or to any
        // value that was still crossing, and to the ring's reset value
        // only once a ring reset in progress has ended.
        change.start = edge_count;
        change.finish = ring_reset_active ? NEVER : edge_count + OPEN_AFTER_R + bound_edges;
        if (copies_uncertain_until > change.finish && copies_uncertain_until != NEVER) change.finish = copies_uncertain_until;
        change.value = ring_control[0][2:0];
        if (change.finish == NEVER) open_changes.push_back(config_changes.size());
        config_changes.push_back(change);
        if (ring_reset_active || edge_count < copies_uncertain_until) begin
          change.value = control_before_ring_reset;
          if (change.finish == NEVER) open_changes.push_back(config_changes.size());
          config_changes.push_back(change);
          if (change.value[2] && change.finish > top_hold_unsure_until) top_hold_unsure_until = change.finish;
        end
        foreach (control_history[i]) begin
          if (control_history[i].cycle >= edge_count - 2 * bound_edges - (reset_r - reset_f)) begin
            change.value = control_history[i].value;
            if (change.finish == NEVER) open_changes.push_back(config_changes.size());
            config_changes.push_back(change);
            if (change.value[2] && change.finish > top_hold_unsure_until) top_hold_unsure_until = change.finish;
          end
        end
        for (int b = 0; b < BANKS; b++) begin
          if (bank_held[b] || bank_released[b] >= edge_count - 2 * bound_edges - (reset_r - reset_f)) begin
            if (change.finish > bank_hold_unsure_until[b]) bank_hold_unsure_until[b] = change.finish;
          end
        end
        // Counts before the power-up reset acted are not known
        if (resets_seen == 1) begin
          set_top_base(open_edge);
          for (int b = 0; b < BANKS; b++) set_bank_base(b, open_edge);
        end
      end
      rst_sampled = rst_n;
      live = !reset_active && edge_count >= open_edge;

      // Port outputs around the core reset (section 5.1)
      if (core_quiet_window(edge_count)) begin
        if (lkp_ready || inv_ready || rsp_valid || miss_valid || fill_credit) begin
          fail($sformatf("core reset: port output high at edge F+%0d (ready %b%b, rsp_valid %b, miss_valid %b, fill_credit %b)",
                         edge_count - reset_f, lkp_ready, inv_ready, rsp_valid, miss_valid, fill_credit));
        end
      end
      if (edge_count == open_edge) begin
        if (lkp_ready !== 1'b1 || inv_ready !== 1'b1) fail("core reset: lkp_ready and inv_ready not high at edge R+4");
        if (expect_open_lookup && !lkp_valid) fail("bench offered no lookup at edge R+4");
        if (expect_open_inv && !inv_valid) fail("bench offered no invalidation at edge R+4");
        expect_open_lookup = 1'b0;
        expect_open_inv = 1'b0;
      end

      // Unknown values after reset
      if (live) begin
        if ($isunknown({lkp_ready, inv_ready, rsp_valid, miss_valid, fill_credit})) fail("control output unknown after reset");
        if (rsp_valid && $isunknown(rsp_data)) fail("rsp_data unknown while rsp_valid");
        if (miss_valid && $isunknown(miss_data)) fail("miss_data unknown while miss_valid");
      end

      // Valid held stable until the transfer
      if (live && previous_rsp_stall && (!rsp_valid || rsp_data != previous_rsp_data)) begin
        fail("rsp_valid or rsp_data changed before the transfer");
      end
      if (live && previous_miss_stall && (!miss_valid || miss_data != previous_miss_data)) begin
        fail("miss_valid or miss_data changed before the transfer");
      end

      // Quiet outputs
      if (live) begin
        if (rsp_valid && open_lookups == 0) fail("rsp_valid high with no open lookup");
        if (miss_valid && entries_busy >= MISS_ENTRIES) fail("miss_valid high while all 32 miss entries are pending");
        if (miss_valid && open_misses >= open_lookups) fail("miss_valid high with no open lookup left without a miss");
        if (!lkp_ready && open_lookups < 2) fail("lkp_ready low with fewer than two lookups in the block");
        if (!inv_ready && open_lookups == 0 && open_fills == 0 && edge_count - last_inv_edge > 64) begin
          fail("inv_ready low with the block idle");
        end
      end

      // Transfers; outputs are not judged before the power-up reset acts
      trusted = resets_seen > 0;
      lookup_go = lkp_valid && lkp_ready && trusted;
      inv_go = inv_valid && inv_ready && trusted;
      response_go = rsp_valid && rsp_ready && trusted;
      miss_go = miss_valid && miss_ready && trusted;
      if (inv_go) begin
        accept_inv();
        last_inv_edge = edge_count;
      end
      if (lookup_go) begin
        accept_lookup();
        accepted_lookups_total++;
      end
      if (fill_valid) accept_fill();
      if (response_go) accept_response();
      if (miss_go) accept_miss();
      if (fill_credit && trusted && !core_quiet_window(edge_count)) accept_credit(fill_valid && !core_quiet_window(edge_count));
      if (trusted) virus_count(lookup_go, inv_go, miss_go);
      if (live && trusted) find_waiting_banks();
      else order_hold_edges = 0;
      if (live && inv_valid && !inv_ready) inv_held_edges++;
      if (inv_go && !previous_inv_ready) inv_rise_transfers++;
      if (live && !inv_valid && inv_ready && idle_inv_key >= 0 &&
          key_word(inv_data[299:262], inv_data[261:256], inv_data[255:0]) == keys[idle_inv_key].key) begin
        idle_inv_edges++;
      end
      if (live && !fill_valid && fill_data == idle_fill_word && edge_count >= idle_fill_from && edge_count <= idle_fill_to) begin
        idle_fill_edges++;
      end
      previous_inv_ready = inv_ready;
      previous_rsp_stall = rsp_valid && !rsp_ready;
      previous_rsp_data = rsp_data;
      previous_miss_stall = miss_valid && !miss_ready;
      previous_miss_data = miss_data;

      if (edge_count == reset_f + 1) flush_core();

      // Watchdogs
      if (lookup_go || inv_go || response_go || miss_go || fill_valid || fill_credit) last_progress = edge_count;
      if (open_lookups == 0 && open_fills == 0) last_progress = edge_count;
      if (edge_count - last_progress > stall_limit) fail("watchdog: no transfer on any port while work is open");
      if (edge_count > watchdog_limit) fail("watchdog: run too long");

      update_counters();
      core_drive(lookup_go, inv_go);
    endfunction

    // ===========================================================================
    // Core edge: next drive values
    // ===========================================================================

    static function logic [255:0] past_length_mask(logic [5:0] length);
      logic [255:0] mask;
      for (int b = 0; b < MAX_NAME; b++) mask[8*b +: 8] = (b < int'(length)) ? 8'h00 : 8'hFF;
      return mask;
    endfunction

    static function logic [311:0] request_word(logic [11:0] tag, int kid);
      logic [255:0] name;
      name = keys[kid].name;
      if (junk_past_length) name |= random256() & past_length_mask(keys[kid].length);
      return pack_request(tag, keys[kid].parent, keys[kid].length, name);
    endfunction

    // Invalidation tags avoid open lookup tags, so that an answered
    // invalidation shows as a response to no lookup
    static function logic [11:0] idle_tag();
      logic [11:0] tag;
      tag = 12'(random32());
      while (tag_busy[tag] || tag_lookup[tag] >= 0) tag = tag + 12'd1;
      return tag;
    endfunction

    static function logic [11:0] free_tag();
      logic [11:0] tag;
      for (int attempt = 0; attempt < 4096; attempt++) begin
        tag_counter = (tag_counter + 1) % 4096;
        tag = 12'((tag_counter * 1367) % 4096);
        if (!tag_busy[tag] && tag_lookup[tag] < 0) return tag;
      end
      fail("bench ran out of lookup tags");
      return 12'h0;
    endfunction

    static function bit pattern_next(inout pattern_t pattern);
      case (pattern.mode)
        PATTERN_HIGH:   return 1'b1;
        PATTERN_LOW:    return 1'b0;
        PATTERN_RANDOM: return chance(pattern.percent);
        default: begin
          if (pattern.left <= 0) begin
            pattern.state = !pattern.state;
            pattern.left = pattern.state ? random_range(pattern.high_min, pattern.high_max)
                                         : random_range(pattern.low_min, pattern.low_max);
          end
          pattern.left--;
          return pattern.state;
        end
      endcase
    endfunction

    static function void traffic_step();
      int kid;
      int parity;
      int b;
      if (traffic_mode == 1) begin
        if (lookup_queue.size() < 2 && chance(traffic_lookup_percent)) begin
          lookup_queue.push_back('{pool[random_range(0, pool.size() - 1)], EXPECT_AUTO, 0});
        end
        if (inv_queue.size() < 2 && chance(traffic_inv_percent)) begin
          inv_queue.push_back('{pool[random_range(0, pool.size() - 1)], 0});
        end
      end
      if (traffic_mode == 2) begin
        // Virus: each name the inverse of the last. Half the lookups of each
        // bank miss (the first and last of every four, so that both names
        // miss), which is as many misses as the single-port name store can
        // park and read back while one lookup is accepted a cycle. Each
        // invalidation goes to the bank of the lookup one edge before it, so
        // that it issues while that lookup reads its second name beat.
        while (lookup_queue.size() < 2) begin
          parity = virus_lookup_count % 2;
          b = VIRUS_ORDER[virus_lookup_count % 8];
          if (virus_bank_lookups[b] % 4 == 0 || virus_bank_lookups[b] % 4 == 3) begin
            kid = virus_cold[parity][b][virus_cold_next[parity][b]];
            virus_cold_next[parity][b] = (virus_cold_next[parity][b] + 1) % virus_cold[parity][b].size();
            virus_cleared[kid] = 1'b0;
            lookup_queue.push_back('{kid, EXPECT_AUTO, 0});
          end else begin
            kid = virus_hot[parity][b][random_range(0, virus_hot[parity][b].size() - 1)];
            lookup_queue.push_back('{kid, EXPECT_HIT, 0});
          end
          virus_bank_lookups[b]++;
          virus_lookup_count++;
        end
        while (inv_queue.size() < 2) begin
          parity = virus_inv_count % 2;
          b = VIRUS_ORDER[(virus_inv_count + 7) % 8];
          inv_queue.push_back('{virus_inv_target(parity, b), 0});
          virus_inv_count++;
        end
      end
    endfunction

    // A missing key is cleared once after its fill is answered, ahead of
    // its next lookup, so that its fill is written and the next lookup
    // misses. The key just looked up is skipped, since it may still wait
    // at the lookup port. Other invalidations go to the never-filled keys,
    // which read and compare the tag words of a cached entry and clear nothing.
    static function int virus_inv_target(int parity, int b);
      int count;
      int kid;
      count = virus_cold[parity][b].size();
      for (int step = 0; step < count - 1; step++) begin
        kid = virus_cold[parity][b][(virus_cold_next[parity][b] + step) % count];
        touch_key(kid);
        if (!virus_cleared[kid] && keys[kid].outstanding == 0) begin
          virus_cleared[kid] = 1'b1;
          return kid;
        end
      end
      kid = virus_decoy[parity][b][virus_decoy_next[parity][b]];
      virus_decoy_next[parity][b] = (virus_decoy_next[parity][b] + 1) % virus_decoy[parity][b].size();
      return kid;
    endfunction

    static function logic [63:0] new_child();
      logic [63:0] child;
      child = {random32(), 32'(child_serial)};
      child_serial++;
      return child;
    endfunction

    static function bit key_is_held(int kid);
      return key_held.exists(kid);
    endfunction

    // Kind of a genuine fill: forced per key, else drawn, and never a second
    // negative or error fill of a key while one is open, so that an answer
    // without a child names exactly one fill.
    static function logic [3:0] draw_fill_status(int kid, int forced);
      int kind;
      touch_key(kid);
      if (forced >= 0) kind = forced;
      else if (key_kind.exists(kid)) kind = key_kind[kid];
      else if (chance(walker_error)) kind = KIND_ERROR;
      else if (chance(walker_negative)) kind = KIND_NEGATIVE;
      else kind = KIND_POSITIVE;
      if (kind != KIND_POSITIVE && keys[kid].open_nonpositive >= 0) kind = KIND_POSITIVE;
      if (kind == KIND_POSITIVE) return 4'd0;
      if (kind == KIND_NEGATIVE) return 4'd1;
      return 4'(random_range(2, 15));
    endfunction

    static function bit stale_fill(output wire_fill_t fill);
      int index;
      index = random_range(0, MISS_ENTRIES - 1);
      fill.miss = -1;
      fill.index = 5'(index);
      fill.stale = 1'b1;
      fill.fill_status = 4'(random_range(0, 15));
      fill.child = new_child();
      if (entry_miss[index] >= 0) begin
        fill.generation = entry_generation[index] ^ 7'(random_range(1, 127));
        return 1'b1;
      end
      if (entry_known[index]) begin
        fill.generation = entry_generation[index];
        return 1'b1;
      end
      return 1'b0;
    endfunction

    static function void walker_drive();
      longint       next_edge;
      int           pick;
      int           mid;
      wire_fill_t   fill;
      bit           send;
      next_edge = edge_count + 1;
      next_fill_valid = 1'b0;
      send = 1'b0;
      if (rst_n && !reset_active && next_edge >= open_edge) begin
        if (directed_fills.size() > 0 && directed_fills[0].at_edge <= next_edge) begin
          if (walker_credits <= 0) fail("directed fill planned without a walker credit");
          if (directed_fills[0].stale) begin
            fill.miss = -1;
            fill.index = directed_fills[0].index;
            fill.generation = directed_fills[0].generation;
            fill.stale = 1'b1;
            fill.fill_status = directed_fills[0].fill_status;
          end else begin
            mid = directed_fills[0].miss;
            fill.miss = mid;
            fill.index = 5'(misses[mid].index);
            fill.generation = misses[mid].generation;
            fill.stale = 1'b0;
            fill.fill_status = directed_fills[0].fill_status;
            if (directed_fills[0].kind >= 0) fill.fill_status = draw_fill_status(misses[mid].key, directed_fills[0].kind);
            foreach (walker_items[i]) begin
              if (walker_items[i].miss == mid) begin
                walker_items.delete(i);
                break;
              end
            end
          end
          fill.child = new_child();
          directed_fills.pop_front();
          send = 1'b1;
        end else if (!walker_hold && walker_credits > 0 && chance(walker_percent)) begin
          if (walker_stale > 0 && chance(walker_stale)) begin
            send = stale_fill(fill);
          end
          if (!send) begin
            pick = -1;
            foreach (walker_items[i]) begin
              if (walker_items[i].due <= next_edge && !key_is_held(misses[walker_items[i].miss].key)) begin
                pick = i;
                break;
              end
            end
            if (pick >= 0) begin
              mid = walker_items[pick].miss;
              walker_items.delete(pick);
              fill.miss = mid;
              fill.index = 5'(misses[mid].index);
              fill.generation = misses[mid].generation;
              fill.stale = misses[mid].epoch != epoch;
              fill.fill_status = draw_fill_status(misses[mid].key, -1);
              fill.child = new_child();
              send = 1'b1;
            end
          end
        end
        if (send) walker_credits--;
      end else if (walker_ignored > 0 && !rst_n && chance(walker_ignored)) begin
        fill.miss = -1;
        fill.index = 5'(random_range(0, MISS_ENTRIES - 1));
        fill.generation = 7'(random_range(0, 127));
        fill.stale = 1'b1;
        fill.fill_status = 4'(random_range(0, 15));
        fill.child = new_child();
        send = 1'b1;
      end
      if (send) begin
        next_fill = fill;
        next_fill_valid = 1'b1;
        if (fill.fill_status != 4'd0) fill.child = fill.child | 64'h1;
        next_fill_data = pack_fill(fill.index, fill.generation, fill.fill_status, fill.child);
        next_fill.child = fill.child;
        fill_hold_left = fill_linger;
      end else if (next_edge >= idle_fill_from && next_edge <= idle_fill_to) begin
        next_fill_data = idle_fill_word;
      end else if (fill_hold_left > 0) begin
        fill_hold_left--;
      end else if (idle_noise) begin
        next_fill_data = {random32(), random32(), random32()};
      end
    endfunction

    static function void core_drive(bit lookup_go, bit inv_go);
      traffic_step();

      // Lookup source
      if (lkp_valid && !lookup_go) begin
        next_lkp_valid = 1'b1;
        next_lookup = wire_lookup;
        next_lkp_data = lkp_data;
      end else begin
        next_lkp_valid = 1'b0;
        if (lookup_queue.size() > 0 && lookup_queue[0].at_edge <= edge_count + 1) begin
          next_lookup = lookup_queue.pop_front();
          next_lkp_data = request_word(free_tag(), next_lookup.key);
          tag_busy[next_lkp_data[311:300]] = 1'b1;
          next_lkp_valid = 1'b1;
        end else if (idle_noise) begin
          next_lkp_data = {random256(), random256()};
        end
      end

      // Invalidation source
      if (inv_valid && !inv_go) begin
        next_inv_valid = 1'b1;
        next_inv = wire_inv;
        next_inv_data = inv_data;
      end else begin
        next_inv_valid = 1'b0;
        if (inv_queue.size() > 0 && inv_queue[0].at_edge <= edge_count + 1) begin
          next_inv = inv_queue.pop_front();
          next_inv_data = request_word(idle_tag(), next_inv.key);
          next_inv_valid = 1'b1;
        end else if (idle_inv_key >= 0 && edge_count + 1 >= idle_inv_from && edge_count + 1 <= idle_inv_to) begin
          next_inv_data = request_word(idle_tag(), idle_inv_key);
        end else if (idle_noise) begin
          next_inv_data = {random256(), random256()};
        end
      end

      next_rsp_ready = pattern_next(rsp_pattern);
      next_miss_ready = pattern_next(miss_pattern);
      if (miss_ready_plan.exists(edge_count + 1)) begin
        next_miss_ready = miss_ready_plan[edge_count + 1];
        miss_ready_plan.delete(edge_count + 1);
      end
      walker_drive();
    endfunction

    // =========================================================================
    // Register table
    // =========================================================================

    static function map_register_t node_register(int node, int number);
      return map_register(node == 0 ? MAP_TOP : MAP_BANK, number);
    endfunction

    static function int control_number(int node);
      return node == 0 ? MAP_TOP_CONTROL : MAP_BANK_CONTROL;
    endfunction

    static function logic [31:0] control_reset_value(int node);
      return node_register(node, control_number(node)).reset;
    endfunction

    static function logic [31:0] clear_field(int node);
      return 32'h1 << (node == 0 ? MAP_TOP_CONTROL_COUNTER_CLEAR : MAP_BANK_CONTROL_COUNTER_CLEAR);
    endfunction

    // =========================================================================
    // Register ring master
    // =========================================================================

    static function int ring_request(logic write, logic [2:0] hop, int number, logic [31:0] data,
                                     bit first = 1'b0);
      ring_txn_t txn;
      txn.packet = pack_ring(write, hop, 4'(number), data);
      txn.inject = -1;
      txn.node = served_node(hop);
      txn.served = 1'b0;
      txn.check_data = 1'b0;
      txn.expect_data = 32'h0;
      txn.counter = -1;
      txn.serve_clk = -1;
      txn.done = 1'b0;
      txn.lost = 1'b0;
      txn.returned = '0;
      txn.held = 1'b0;
      txn.loose = 1'b0;
      txn.walk = 1'b0;
      ring_txns.push_back(txn);
      if (first) ring_pending.push_front(ring_txns.size() - 1);
      else ring_pending.push_back(ring_txns.size() - 1);
      return ring_txns.size() - 1;
    endfunction

    static function void ring_serve(int id);
      ring_packet_t   packet;
      int             node;
      int             number;
      map_register_t  entry;
      logic [31:0]    old_value;
      logic [31:0]    new_value;
      config_change_t change;
      packet = ring_txns[id].packet;
      node = ring_txns[id].node;
      number = int'(packet.number);
      entry = node_register(node, number);
      ring_txns[id].served = 1'b1;
      ring_txns[id].serve_clk = edge_count;
      ring_txns[id].check_data = 1'b1;
      ring_txns[id].counter = -1;
      if (packet.write) begin
        ring_txns[id].expect_data = packet.data;
        if (entry.kind == MAP_CONTROL) begin
          old_value = ring_control[node];
          new_value = packet.data & entry.writable;
          ring_control[node] = new_value;
          if (node == 0) begin
            control_history.push_back('{edge_count, new_value[2:0]});
            change.start = edge_count;
            change.finish = edge_count + bound_edges;
            change.value = new_value[2:0];
            config_changes.push_back(change);
            if ((new_value & ~old_value & clear_field(0)) != 0) begin
              top_held = 1'b1;
              top_held_since = edge_count;
              set_top_base(NEVER);
            end
            if ((~new_value & old_value & clear_field(0)) != 0) begin
              top_held = 1'b0;
              clear_top_counts();
              set_top_base(edge_count + bound_edges);
            end
          end else begin
            if ((new_value & ~old_value & clear_field(node)) != 0) begin
              bank_held[node - 1] = 1'b1;
              bank_held_since[node - 1] = edge_count;
              set_bank_base(node - 1, NEVER);
            end
            if ((~new_value & old_value & clear_field(node)) != 0) begin
              bank_held[node - 1] = 1'b0;
              bank_released[node - 1] = edge_count;
              clear_bank_counts(node - 1);
              set_bank_base(node - 1, edge_count + bound_edges);
            end
          end
        end
      end else begin
        case (entry.kind)
          MAP_CONTROL:  ring_txns[id].expect_data = ring_control[node];
          MAP_CONSTANT: ring_txns[id].expect_data = entry.reset;
          MAP_UNUSED:   ring_txns[id].expect_data = entry.reset;
          default: begin
            ring_txns[id].check_data = 1'b0;
            ring_txns[id].counter = node == 0 ? top_counter(number) : bank_counter(node - 1, number);

            // A hold that may have been in force since the counts restarted
            // leaves only the upper bound.
            ring_txns[id].held = node == 0 ? top_held && edge_count > top_held_since + 2 * bound_edges + COUNTER_LAG
                                           : bank_held[node - 1] && edge_count > bank_held_since[node - 1] + 2 * bound_edges + COUNTER_LAG;
            ring_txns[id].loose = node == 0 ? top_held || top_hold_unsure_until > top_counts_since
                                            : bank_held[node - 1] || bank_hold_unsure_until[node - 1] > bank_counts_since[node - 1];
          end
        endcase
      end
    endfunction

    static function void check_counter_read(int id, logic [31:0] value);
      int          c;
      int          node;
      int          number;
      longint      serve;
      longint      window;
      int unsigned low;
      int unsigned high;
      c = ring_txns[id].counter;
      serve = ring_txns[id].serve_clk;
      node = ring_txns[id].node;
      number = int'(ring_txns[id].packet[35:32]);
      if (ring_txns[id].held) begin
        if (value != 32'h0) fail($sformatf("ring: node %0d counter %0d reads %0d while held at zero", node, number, value));
        return;
      end
      window = serve - bound_edges - COUNTER_LAG;
      if (window < counter_base[c]) begin
        if (quiet_reads) fail($sformatf("bench read node %0d counter %0d before it settled (window %0d, base %0d)", node, number, window, counter_base[c]));
        return;
      end
      if (serve + 1 > edge_count || edge_count - window >= HISTORY - 4) return;
      if (quiet_reads) begin
        low = upper_count[c];
        high = upper_count[c];
        if (node > 0 && number == MAP_BANK_ENTRIES_CLEARED) begin
          low = cleared_low[node - 1];
          high = cleared_high[node - 1];
        end
      end else begin
        // Counters clear in a core reset, so the window's extremes bound
        // the copy rather than its ends.
        low = lower_history[c][window % HISTORY];
        high = upper_history[c][(serve + 1) % HISTORY];
        for (longint e = window; e <= serve + 1; e++) begin
          if (lower_history[c][e % HISTORY] < low) low = lower_history[c][e % HISTORY];
          if (upper_history[c][e % HISTORY] > high) high = upper_history[c][e % HISTORY];
        end
      end
      if (serve >= copies_uncertain_from && serve <= copies_uncertain_until && value == 32'h0) return;
      if (ring_txns[id].loose) begin
        if (quiet_reads) fail("bench read a counter exactly while its hold was uncertain");
        low = 0;
      end
      if (value < low || value > high) begin
        if (verbose) begin
          for (int i = epoch_first_fill; i < fills.size(); i++) begin
            $display("bench:   fill word %0d edge %0d index %0d generation %0d stale %0d ignored %0d miss %0d answered %0d",
                     fills[i].word, fills[i].cycle, fills[i].index, fills[i].generation, fills[i].stale, fills[i].ignored,
                     fills[i].miss, fills[i].answered);
          end
          $display("bench:   serve edge %0d, reset F %0d R %0d, credits returned %0d, base %0d, control %b", serve, reset_f, reset_r, credits_returned, counter_base[c], config_possible(counter_base[c], serve));
          foreach (config_changes[i]) $display("bench:   control change %0d to %0d value %0d", config_changes[i].start, config_changes[i].finish, config_changes[i].value);
        end
        fail($sformatf("ring: node %0d counter %0d reads %0d, expected %0d to %0d (section 6.4)",
                       node, number, value, low, high));
      end
    endfunction

    // Whether the ring reset window meets ring edges [first, last]
    static function bit ring_reset_meets(longint first, longint last);
      if (ring_reset_f < 0 || ring_reset_f > last) return 1'b0;
      if (ring_reset_active) return 1'b1;
      return ring_reset_r + OPEN_AFTER_R - 1 >= first;
    endfunction

    static function void ring_output_check();
      ring_packet_t sent;
      ring_packet_t back;
      int           id;
      bit           lossable;
      id = -1;
      if (ring_inflight.size() > 0 && ring_txns[ring_inflight[0]].inject + RING_LATENCY + 1 == ring_edge) begin
        id = ring_inflight.pop_front();
      end
      lossable = id >= 0 && ring_reset_meets(ring_txns[id].inject, ring_edge);
      if (ring_out_valid !== 1'b1) begin
        if (ring_out_valid !== 1'b0 && ring_sampled) fail("ring_out_valid unknown");
        if (id >= 0) begin
          if (!lossable) fail($sformatf("ring: packet injected at ring edge %0d did not return", ring_txns[id].inject));
          ring_txns[id].lost = 1'b1;
          ring_txns[id].done = 1'b1;
        end
        return;
      end
      if (id < 0) fail("ring_out_valid without an injected packet due");
      sent = ring_txns[id].packet;
      back = ring_out_data;
      ring_txns[id].returned = ring_out_data;
      ring_txns[id].done = 1'b1;
      if (lossable) begin
        if (ring_txns[id].inject >= ring_reset_f + 3 && (ring_reset_active || ring_txns[id].inject <= ring_reset_r)) begin
          fail($sformatf("ring: packet offered at ring edge %0d during the ring reset was not dropped", ring_txns[id].inject));
        end
        return;
      end
      if (back.write !== sent.write || back.number !== sent.number) fail("ring: returned packet changed its write bit or register");
      if (back.hop !== returned_hop(sent.hop)) begin
        fail($sformatf("ring: packet injected with hop %0d returned with %0d (section 6.2)", sent.hop, back.hop));
      end
      if (!ring_txns[id].served) begin
        if (back.data !== sent.data) fail("ring: packet served by no node changed its data");
        return;
      end
      if (ring_txns[id].walk) return;
      if (ring_txns[id].check_data) begin
        if (back.data !== ring_txns[id].expect_data) begin
          fail($sformatf("ring: %s of node %0d register %0d returned %h, expected %h",
                         sent.write ? "write" : "read", ring_txns[id].node, sent.number, back.data, ring_txns[id].expect_data));
        end
      end else begin
        check_counter_read(id, back.data);
      end
    endfunction

    static function void ring_step();
      int         id;
      logic [2:0] missed;
      ring_edge++;

      // Ring reset edges
      if (!ring_rst_n && ring_sampled) begin
        ring_reset_f = ring_edge;
        ring_reset_active = 1'b1;
        if (ring_first_reset == NEVER) ring_first_reset = ring_edge;
        if (verbose) $display("bench: ring reset F at ring edge %0d, clk edge %0d", ring_edge, edge_count);
        ring_open = NEVER;
        // The core keeps its configuration through the ring reset, but may
        // miss a write served in the last crossing bound before it.
        control_before_ring_reset = ring_control[0][2:0];
        foreach (control_history[i]) begin
          if (control_history[i].cycle >= edge_count - bound_edges) begin
            missed = i > 0 ? control_history[i - 1].value : 3'(control_reset_value(0));
            open_changes.push_back(config_changes.size());
            config_changes.push_back('{edge_count, NEVER, missed});
            if (missed[2] || control_history[i].value[2]) top_hold_unsure_until = NEVER;
          end
        end
        for (int n = 0; n < RING_NODES; n++) ring_control[n] = control_reset_value(n);
        control_history.push_back('{edge_count, 3'(control_reset_value(0))});
        if (top_held) top_hold_unsure_until = NEVER;
        for (int b = 0; b < BANKS; b++) begin
          if (bank_held[b] || bank_released[b] >= edge_count - bound_edges) bank_hold_unsure_until[b] = NEVER;
        end
        copies_uncertain_from = edge_count;
        copies_uncertain_until = NEVER;
        ring_config_change = config_changes.size();
        config_changes.push_back('{edge_count, NEVER, 3'(control_reset_value(0))});
      end
      if (ring_rst_n && !ring_sampled) begin
        ring_reset_r = ring_edge;
        ring_reset_active = 1'b0;
        if (verbose) $display("bench: ring reset R at ring edge %0d, clk edge %0d", ring_edge, edge_count);
        // No edge is specified for the ring; it is taken to open at R + 4
        // like the core, whose reset is built the same way.
        ring_open = ring_edge + OPEN_AFTER_R;
        copies_uncertain_until = edge_count + bound_edges + int'($ceil(OPEN_AFTER_R * ring_period_ns / period_ns));
        config_changes[ring_config_change].finish = copies_uncertain_until;
        foreach (open_changes[i]) config_changes[open_changes[i]].finish = copies_uncertain_until;
        open_changes.delete();
        if (top_held) set_top_base(copies_uncertain_until);
        top_held = 1'b0;
        if (top_hold_unsure_until == NEVER) top_hold_unsure_until = copies_uncertain_until;
        for (int b = 0; b < BANKS; b++) begin
          if (bank_held[b]) begin
            bank_released[b] = edge_count;
            set_bank_base(b, copies_uncertain_until);
          end
          bank_held[b] = 1'b0;
          if (bank_hold_unsure_until[b] == NEVER) bank_hold_unsure_until[b] = copies_uncertain_until;
        end
      end
      ring_sampled = ring_rst_n;

      // Packet sampled at ring_in
      if (ring_in_valid) begin
        ring_txns[ring_wire_txn].inject = ring_edge;
        ring_inflight.push_back(ring_wire_txn);
      end

      // Served nodes
      foreach (ring_inflight[i]) begin
        id = ring_inflight[i];
        if (ring_txns[id].node >= 0 && ring_txns[id].inject + ring_txns[id].node == ring_edge) begin
          if (!ring_reset_active) ring_serve(id);
        end
      end

      // Packet at ring_out, judged once the power-up ring reset has acted
      if (ring_reset_active && ring_edge >= ring_reset_f + 3 && ring_out_valid) fail("ring_out_valid high during the ring reset");
      if (ring_edge > ring_first_reset + 2) ring_output_check();

      // Next packet and reset level
      next_ring_valid = 1'b0;
      next_ring_txn = -1;
      if (ring_first_access && !ring_reset_active && ring_edge + 1 == ring_open) begin
        void'(ring_request(1'b0, 3'(random_range(0, RING_NODES - 1)), random_range(0, 15), random32(), 1'b1));
        ring_first_access = 1'b0;
      end else if (ring_background > 0 && ring_pending.size() == 0 && chance(ring_background)) begin
        void'(ring_request(1'b0, 3'(random_range(0, RING_NODES - 1)), random_range(0, 15), random32()));
      end
      if (ring_pending.size() > 0 && (ring_inject_in_reset || (!ring_reset_active && ring_edge + 1 >= ring_open))) begin
        next_ring_txn = ring_pending.pop_front();
        next_ring_valid = 1'b1;
        next_ring_data = ring_txns[next_ring_txn].packet;
      end else begin
        next_ring_data = {random32(), 8'(random32())};
      end
      if (ring_reset_left > 0) begin
        next_ring_rst_n = 1'b0;
        ring_reset_left--;
      end else begin
        next_ring_rst_n = 1'b1;
      end
    endfunction

    // ===========================================================================
    // Sequence helpers
    // ===========================================================================

    static task wait_edges(int count);
      repeat (count) @(negedge clk);
    endtask

    static task wait_until(longint target);
      while (edge_count < target) @(negedge clk);
    endtask

    static function void lookup(int kid, int expectation = EXPECT_AUTO, longint at_edge = 0);
      lookup_queue.push_back('{kid, expectation, at_edge});
    endfunction

    static function void invalidate(int kid, longint at_edge = 0);
      inv_queue.push_back('{kid, at_edge});
    endfunction

    static function void set_pattern(inout pattern_t pattern, input int mode, input int percent = 50,
                                        input int low_max = 20, input int high_max = 20);
      pattern.mode = mode;
      pattern.percent = percent;
      pattern.low_min = 1;
      pattern.low_max = low_max;
      pattern.high_min = 1;
      pattern.high_max = high_max;
      pattern.left = 0;
      pattern.state = 1'b1;
    endfunction

    static function bit walker_idle();
      foreach (walker_items[i]) if (walker_return_old || misses[walker_items[i].miss].epoch == epoch) return 1'b0;
      return directed_fills.size() == 0;
    endfunction

    static function bit block_idle();
      return lookup_queue.size() == 0 && inv_queue.size() == 0 && !lkp_valid && !inv_valid &&
             !next_lkp_valid && !next_inv_valid && open_lookups == 0 && open_fills == 0 &&
             walker_idle() && walker_credits == FILL_CREDITS && credits_returned == words_accepted &&
             !fill_valid && entries_busy == 0;
    endfunction

    static function string idle_report();
      return $sformatf("open lookups %0d, open misses %0d, open fills %0d, busy entries %0d, credits %0d, queued %0d/%0d",
                       open_lookups, open_misses, open_fills, entries_busy, walker_credits,
                       lookup_queue.size(), inv_queue.size());
    endfunction

    // Wait until every lookup is answered and every fill word freed
    static task drain(int timeout = 20000);
      int quiet;
      longint start;
      traffic_mode = 0;
      walker_hold = 1'b0;
      key_held.delete();
      set_pattern(rsp_pattern, PATTERN_HIGH);
      set_pattern(miss_pattern, PATTERN_HIGH);
      miss_ready_plan.delete();
      walker_delay_min = 1;
      walker_delay_max = 8;
      walker_percent = 100;
      walker_stale = 0;
      start = edge_count;
      quiet = 0;
      while (quiet < 16) begin
        @(negedge clk);
        quiet = block_idle() ? quiet + 1 : 0;
        if (edge_count - start > timeout) fail($sformatf("drain timed out: %s", idle_report()));
      end
    endtask

    static task wait_answered(int lid, int timeout = 4000);
      longint start;
      start = edge_count;
      while (lookups[lid].state == 0) begin
        @(negedge clk);
        if (edge_count - start > timeout) fail($sformatf("lookup at edge %0d never answered", lookups[lid].cycle));
      end
    endtask

    // Id of the newest lookup record of a key, waiting until it is accepted
    static task wait_accepted(int kid, int after, output int lid, input int timeout = 4000);
      longint start;
      start = edge_count;
      lid = -1;
      while (lid < 0) begin
        for (int i = lookups.size() - 1; i > after; i--) begin
          if (lookups[i].key == kid) begin
            lid = i;
            break;
          end
        end
        if (lid < 0) begin
          @(negedge clk);
          if (edge_count - start > timeout) fail("lookup never accepted");
        end
      end
    endtask

    static task wait_miss(int kid, int after, output int mid, input int timeout = 4000);
      longint start;
      start = edge_count;
      mid = -1;
      while (mid < 0) begin
        for (int i = after + 1; i < misses.size(); i++) begin
          if (misses[i].key == kid && misses[i].epoch == epoch) begin
            mid = i;
            break;
          end
        end
        if (mid < 0) begin
          @(negedge clk);
          if (edge_count - start > timeout) fail($sformatf("no miss word for key %0d", kid));
        end
      end
    endtask

    static task wait_misses(int count, int timeout = 4000);
      longint start;
      start = edge_count;
      while (entries_busy < count) begin
        @(negedge clk);
        if (edge_count - start > timeout) fail($sformatf("only %0d of %0d miss entries became pending", entries_busy, count));
      end
    endtask

    static function void directed_fill(int mid, longint at_edge, int kind);
      directed_fill_t fill;
      fill.miss = mid;
      fill.at_edge = at_edge;
      fill.kind = kind;
      fill.fill_status = 4'd0;
      fill.stale = 1'b0;
      fill.index = 5'(misses[mid].index);
      fill.generation = misses[mid].generation;
      directed_fills.push_back(fill);
    endfunction

    static function void directed_stale(logic [4:0] index, logic [6:0] generation, logic [3:0] fill_status,
                                           longint at_edge);
      directed_fill_t fill;
      fill.miss = -1;
      fill.at_edge = at_edge;
      fill.kind = -1;
      fill.fill_status = fill_status;
      fill.stale = 1'b1;
      fill.index = index;
      fill.generation = generation;
      directed_fills.push_back(fill);
    endfunction

    static function void plan_miss_ready(longint from_edge, int count, bit level);
      for (longint e = from_edge; e < from_edge + count; e++) miss_ready_plan[e] = level;
    endfunction

    // Edges from a lookup's transfer to its miss word's transfer, in an idle
    // block with miss_ready high
    static task miss_latency(int min_length, int max_length, output int edges);
      int kid;
      int lid;
      int mid;
      int first_lookup;
      int first_miss;
      drain();
      kid = random_key(min_length, max_length, -1, -1);
      first_lookup = lookups.size() - 1;
      first_miss = misses.size() - 1;
      lookup(kid, EXPECT_MISS);
      wait_accepted(kid, first_lookup, lid);
      wait_miss(kid, first_miss, mid);
      edges = int'(misses[mid].cycle - lookups[lid].cycle);
      drain();
    endtask

    // Every lookup from first_lookup on is the only lookup of a fresh key.
    // Each must have sent exactly one miss word and been answered, and the
    // words of one bank must have left in the order of their lookups.
    static function void check_miss_words(int first_lookup, int first_miss, string label);
      int words [int];
      int sent [BANKS][$];
      int looked [BANKS][$];
      int kid;
      for (int i = first_miss; i < misses.size(); i++) begin
        kid = misses[i].key;
        words[kid] = words.exists(kid) ? words[kid] + 1 : 1;
        sent[misses[i].bank].push_back(kid);
      end
      for (int i = first_lookup; i < lookups.size(); i++) begin
        kid = lookups[i].key;
        if (!words.exists(kid)) fail($sformatf("%s: lookup at edge %0d sent no miss word", label, lookups[i].cycle));
        if (words[kid] != 1) fail($sformatf("%s: lookup at edge %0d sent %0d miss words", label, lookups[i].cycle, words[kid]));
        if (lookups[i].state != 1) fail($sformatf("%s: lookup at edge %0d never answered", label, lookups[i].cycle));
        looked[keys[kid].bank].push_back(kid);
      end
      for (int b = 0; b < BANKS; b++) begin
        if (sent[b].size() != looked[b].size()) fail($sformatf("%s: bank %0d sent %0d miss words for %0d lookups", label, b,
                                                               sent[b].size(), looked[b].size()));
        foreach (sent[b][i]) begin
          if (sent[b][i] != looked[b][i]) begin
            fail($sformatf("%s: miss word %0d of bank %0d is not that of its lookup %0d (section 4.4)", label, i, b, i));
          end
        end
      end
    endfunction

    // Keys in distinct sets, count per bank
    static function void distinct_keys(int per_bank, int min_length, int max_length, int bank_only,
                                          ref int picked[$]);
      bit used [BANKS*SETS];
      int count [BANKS];
      int kid;
      int slot;
      for (int i = 0; i < BANKS * SETS; i++) used[i] = 1'b0;
      foreach (picked[i]) used[keys[picked[i]].bank * SETS + keys[picked[i]].set] = 1'b1;
      for (int b = 0; b < BANKS; b++) count[b] = (bank_only >= 0 && b != bank_only) ? per_bank : 0;
      while (count[0] < per_bank || count[1] < per_bank || count[2] < per_bank || count[3] < per_bank) begin
        kid = random_key(min_length, max_length, bank_only, -1);
        slot = keys[kid].bank * SETS + keys[kid].set;
        if (used[slot] || count[keys[kid].bank] >= per_bank) continue;
        used[slot] = 1'b1;
        count[keys[kid].bank]++;
        picked.push_back(kid);
      end
    endfunction

    // Fill keys into the cache with a given kind and check that they stay
    static task warm(ref int list[$], input int kind);
      foreach (list[i]) begin
        key_kind[list[i]] = kind;
        lookup(list[i]);
      end
      drain();
      foreach (list[i]) begin
        touch_key(list[i]);
        if (keys[list[i]].last_cached < 0) fail("warm-up fill of a key was not cached");
        key_kind.delete(list[i]);
      end
    endtask

    // Every register of every node, checked against the model
    static task check_registers(bit quiet);
      int ids[$];
      if (quiet) begin
        drain();
        wait_edges(bound_edges + COUNTER_LAG + 40);
        for (int b = 0; b < BANKS; b++) cleared_bounds(b, cleared_low[b], cleared_high[b]);
        quiet_reads = 1'b1;
      end
      for (int node = 0; node < RING_NODES; node++) begin
        for (int number = 0; number < 16; number++) ids.push_back(ring_request(1'b0, 3'(node), number, random32()));
      end
      foreach (ids[i]) begin
        while (!ring_txns[ids[i]].done) @(negedge clk);
        register_values[i / 16][i % 16] = ring_txns[ids[i]].returned[31:0];
      end
      quiet_reads = 1'b0;
    endtask

    static task ring_wait(int id);
      longint start;
      start = edge_count;
      while (!ring_txns[id].done) begin
        @(negedge clk);
        if (edge_count - start > 20000) fail("ring packet never returned");
      end
    endtask

    static task ring_write(int node, int number, logic [31:0] data);
      ring_wait(ring_request(1'b1, 3'(node), number, data));
    endtask

    static task ring_read(int node, int number, output logic [31:0] data);
      int id;
      id = ring_request(1'b0, 3'(node), number, 32'h0);
      ring_wait(id);
      data = ring_txns[id].returned[31:0];
    endtask

    static task core_reset_pulse(int length);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (length) @(negedge clk);
      rst_n = 1'b1;
    endtask

    static task ring_reset_pulse(int length);
      ring_reset_left = length;
      @(posedge ring_clk);
      while (ring_reset_left > 0 || !ring_rst_n) @(posedge ring_clk);
    endtask

    // ===========================================================================
    // Register walk
    // ===========================================================================

    // The walk judges its own packets against the register table, with the
    // core idle, so that every counter holds still.
    static function int walk_request(logic write, int node, int number, logic [31:0] data);
      int id;
      id = ring_request(write, 3'(node), number, data);
      ring_txns[id].walk = 1'b1;
      return id;
    endfunction

    static task walk_read();
      for (int node = 0; node < RING_NODES; node++) begin
        for (int number = 0; number < 16; number++) walk_ids[node][number] = walk_request(1'b0, node, number, random32());
      end
      for (int node = 0; node < RING_NODES; node++) begin
        for (int number = 0; number < 16; number++) begin
          ring_wait(walk_ids[node][number]);
          if (ring_txns[walk_ids[node][number]].lost) fail("register walk: a read was lost");
          walk_values[node][number] = ring_txns[walk_ids[node][number]].returned[31:0];
        end
      end
    endtask

    static function void walk_compare(string step);
      for (int node = 0; node < RING_NODES; node++) begin
        for (int number = 0; number < 16; number++) begin
          if (walk_values[node][number] !== walk_expected[node][number]) begin
            fail($sformatf("register walk after %s: node %0d register %0d (%s) reads %h, the register map gives %h",
                           step, node, number, node_register(node, number).name,
                           walk_values[node][number], walk_expected[node][number]));
          end
        end
      end
    endfunction

    // Each node's registers written with the pattern, then with its inverse,
    // and every node read back after each. A node's counters stay at zero
    // once its clear field has been set, since the core is idle.
    static task walk_writes(string step);
      map_register_t entry;
      logic [31:0]   data;
      int            last;
      bit            cleared;
      for (int node = 0; node < RING_NODES; node++) begin
        cleared = 1'b0;
        for (int pass = 0; pass < 2; pass++) begin
          data = pass == 0 ? WALK_PATTERN : ~WALK_PATTERN;
          for (int number = 0; number < 16; number++) last = walk_request(1'b1, node, number, data);
          ring_wait(last);
          if ((data & clear_field(node) & node_register(node, control_number(node)).writable) != 0) cleared = 1'b1;
          wait_edges(2 * bound_edges + COUNTER_LAG + 20);
          walk_expected = walk_values;
          for (int number = 0; number < 16; number++) begin
            entry = node_register(node, number);
            walk_expected[node][number] = (walk_values[node][number] & ~entry.writable) | (data & entry.writable);
            if (entry.kind == MAP_COUNTER && cleared) walk_expected[node][number] = 32'h0;
          end
          walk_read();
          walk_compare($sformatf("%s and writing %h to node %0d", step, data, node));
        end
      end
    endtask

    // After a reset every register reads its reset value if the table says
    // that this reset clears it, and the value read before the reset if not.
    static task walk_after_reset(bit core, bit ring, string step);
      map_register_t entry;
      walk_read();
      for (int node = 0; node < RING_NODES; node++) begin
        for (int number = 0; number < 16; number++) begin
          entry = node_register(node, number);
          if (entry.kind == MAP_UNUSED || entry.kind == MAP_CONSTANT ||
              (core && entry.cleared_by == MAP_CORE_RESET) || (ring && entry.cleared_by == MAP_RING_RESET)) begin
            walk_expected[node][number] = entry.reset;
          end else begin
            walk_expected[node][number] = register_values[node][number];
          end
        end
      end
      walk_compare(step);
      walk_writes(step);
    endtask

    // Every counter counting and every control register off its reset value
    // in some node, so that the walk can tell what the next reset clears. A
    // bank's only other control value holds its counters, so the banks of one
    // parity are held and the others keep their counts.
    static task walk_setup(int first);
      for (int node = 0; node < RING_NODES; node++) ring_write(node, control_number(node), control_reset_value(node));
      wait_edges(2 * bound_edges + 20);
      counter_workload();
      walker_error = 0;
      walker_negative = 0;
      walker_stale = 0;
      ring_write(0, MAP_TOP_CONTROL, 32'h1 << MAP_TOP_CONTROL_NEGATIVE_ENTRY_ENABLE);
      for (int bank = 0; bank < BANKS; bank++) begin
        ring_write(bank + 1, MAP_BANK_CONTROL, bank % 2 == first ? clear_field(bank + 1) : control_reset_value(bank + 1));
      end
      wait_edges(2 * bound_edges + COUNTER_LAG + 20);
      check_registers(1'b1);
    endtask

    static task register_walks();
      // Power-up reset
      drain();
      wait_edges(bound_edges + COUNTER_LAG + 40);
      walk_after_reset(1'b1, 1'b1, "the power-up reset");

      // Ring reset alone
      walk_setup(1);
      ring_reset_pulse(RING_RESET_MIN);
      while (ring_edge < ring_open + 2) @(negedge clk);
      wait_edges(2 * bound_edges + COUNTER_LAG + 40);
      walk_after_reset(1'b0, 1'b1, "a ring reset");

      // Core reset alone
      walk_setup(0);
      core_reset_pulse(CORE_RESET_MIN);
      while (open_edge == NEVER) @(negedge clk);
      wait_until(open_edge + bound_edges + COUNTER_LAG + 40);
      walk_after_reset(1'b1, 1'b0, "a core reset");

      // Reset values again
      for (int node = 0; node < RING_NODES; node++) ring_write(node, control_number(node), control_reset_value(node));
      wait_edges(2 * bound_edges + 20);
    endtask

    // Random pool with some false-match groups
    static function void build_pool(int count, int min_length, int max_length, int collisions);
      int kid;
      pool.delete();
      for (int i = 0; i < count; i++) pool.push_back(random_key(min_length, max_length, -1, -1));
      for (int i = 0; i < collisions; i++) begin
        kid = random_key(8, 32, -1, -1);
        pool.push_back(kid);
        pool.push_back(collision_key(kid));
        pool.push_back(collision_key(kid));
      end
    endfunction

    static function void summary();
      int statuses [16];
      int answered;
      int lost;
      int stale;
      int ring_served;
      for (int i = 0; i < 16; i++) statuses[i] = 0;
      answered = 0;
      lost = 0;
      foreach (lookups[i]) begin
        if (lookups[i].state == 1) begin
          answered++;
          statuses[lookups[i].status]++;
        end
        if (lookups[i].state == 2) lost++;
      end
      stale = 0;
      foreach (fills[i]) stale += int'(fills[i].stale || fills[i].ignored);
      ring_served = 0;
      foreach (ring_txns[i]) ring_served += int'(ring_txns[i].served);
      $display("bench: %0d edges, %0d lookups answered (%0d lost in resets), statuses 1:%0d 2:%0d 3:%0d 4:%0d 5:%0d 7:%0d 8:%0d",
               edge_count, answered, lost, statuses[1], statuses[2], statuses[3], statuses[4], statuses[5],
               statuses[7], statuses[8]);
      $display("bench: %0d invalidations, %0d misses, %0d fill words (%0d stale or ignored), %0d ring packets (%0d served), %0d core resets",
               invs.size(), misses.size(), fills.size(), stale, ring_txns.size(), ring_served, resets_seen);
    endfunction

    static task finish_test();
      drain();
      check_registers(1'b1);
      if (walker_credits != FILL_CREDITS) fail("walker credits not all returned");
      summary();
      $display("BENCH PASS");
      $finish;
    endtask

    // ===========================================================================
    // Tests
    // ===========================================================================

    // ---------------------------------------------------------------------------
    // Throughput: evenly hashed warm hits, one offered a cycle
    // ---------------------------------------------------------------------------

    static task test_throughput();
      int     list[$];
      int     per_bank [BANKS][$];
      int     start_count;
      longint start_edge;
      int     figure;
      distinct_keys(64, 1, SHORT_NAME, -1, list);
      warm(list, KIND_POSITIVE);
      foreach (list[i]) per_bank[keys[list[i]].bank].push_back(list[i]);
      for (int i = 0; i < 2700; i++) lookup(per_bank[i % BANKS][(i / BANKS) % 64], EXPECT_HIT);
      wait_edges(300);
      start_count = accepted_lookups_total;
      start_edge = edge_count;
      wait_until(start_edge + 2000);
      figure = (accepted_lookups_total - start_count) * 1000 / 2000;
      $display("FIGURE lookups_per_kcycle %0d", figure);
      if (figure < 1000) fail($sformatf("%0d lookups a kilocycle, one a cycle required (section 4.5)", figure));
    endtask

    // ---------------------------------------------------------------------------
    // Latency: single uncontended hits to every bank
    // ---------------------------------------------------------------------------

    static task measure_hit(int kid, inout int longest);
      int lid;
      int latency;
      int expected;
      wait_edges(30);
      lookup(kid, EXPECT_HIT);
      wait_accepted(kid, lookups.size() - 1, lid);
      wait_answered(lid);
      latency = int'(lookups[lid].answer_edge - lookups[lid].cycle);
      // The specified edges are taken to hold for long names as well
      expected = keys[kid].bank < 2 ? HIT_EDGE_UPPER_PAIR : HIT_EDGE_LOWER_PAIR;
      if (latency > longest) longest = latency;
      if (latency > HIT_LIMIT) fail($sformatf("hit latency %0d cycles over the limit of %0d", latency, HIT_LIMIT));
      if (latency != expected) begin
        fail($sformatf("uncontended hit in bank %0d (length %0d) took %0d cycles, %0d specified (section 4.5)",
                       keys[kid].bank, keys[kid].length, latency, expected));
      end
    endtask

    static task test_latency();
      int list[$];
      int positive[$];
      int negative[$];
      int longest;
      distinct_keys(2, 1, SHORT_NAME, -1, list);
      distinct_keys(2, SHORT_NAME + 1, MAX_NAME, -1, list);
      foreach (list[i]) positive.push_back(list[i]);
      distinct_keys(1, 1, SHORT_NAME, -1, list);
      distinct_keys(1, SHORT_NAME + 1, MAX_NAME, -1, list);
      for (int i = positive.size(); i < list.size(); i++) negative.push_back(list[i]);
      warm(positive, KIND_POSITIVE);
      warm(negative, KIND_NEGATIVE);
      longest = 0;
      for (int round = 0; round < 2; round++) begin
        foreach (list[i]) measure_hit(list[i], longest);
      end
      $display("FIGURE hit_latency_cycles %0d", longest);
    endtask

    // ---------------------------------------------------------------------------
    // Power virus
    // ---------------------------------------------------------------------------

    // Key of a virus name in a bank, in the given set or else in a set that
    // no other virus key holds
    static function int virus_key(logic [255:0] name, int bank, int set);
      logic [37:0]          parent;
      logic [KEY_BITS-1:0]  word;
      logic [HASH_BITS-1:0] hash;
      int                   slot;
      for (int attempt = 0; attempt < 100000; attempt++) begin
        parent = random_parent();
        word = key_word(parent, 6'(MAX_NAME), name);
        if (key_index.exists(word)) continue;
        hash = hash_key(word);
        slot = hash_bank(hash) * SETS + hash_set(hash);
        if (hash_bank(hash) != bank) continue;
        if (set >= 0 ? hash_set(hash) != set : virus_set_used[slot]) continue;
        virus_set_used[slot] = 1'b1;
        return make_key(parent, 6'(MAX_NAME), name);
      end
      fail("no virus key found for the requested bank and set");
      return 0;
    endfunction

    static task test_virus();
      logic [255:0] name;
      logic [255:0] parity_name;
      int           kid;
      int           hot[$];
      int           lookup_cycles;
      int           inv_cycles;
      int           fill_cycles;
      int           response_cycles;
      longint       start;

      // Keys, each cached one with a never-filled neighbour in its set
      name = random256();
      for (int i = 0; i < BANKS * SETS; i++) virus_set_used[i] = 1'b0;
      for (int parity = 0; parity < 2; parity++) begin
        parity_name = parity == 0 ? name : ~name;
        for (int b = 0; b < BANKS; b++) begin
          for (int i = 0; i < VIRUS_HOT_KEYS; i++) begin
            kid = virus_key(parity_name, b, -1);
            virus_hot[parity][b].push_back(kid);
            hot.push_back(kid);
            virus_decoy[parity][b].push_back(virus_key(parity_name, b, keys[kid].set));
          end
          for (int i = 0; i < VIRUS_COLD_KEYS; i++) begin
            kid = virus_key(parity_name, b, -1);
            virus_cold[parity][b].push_back(kid);
            virus_cleared[kid] = 1'b1;
          end
          virus_cold_next[parity][b] = 0;
          virus_decoy_next[parity][b] = 0;
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        virus_bank_lookups[b] = 0;
        virus_lookups[b] = 0;
        virus_lookup_beats[b] = 0;
        virus_invalidations[b] = 0;
      end
      warm(hot, KIND_POSITIVE);

      // A fixed walker delay keeps the fills in step with the lookup order.
      // With a random delay, fills meet lookups at the name arrays and the
      // port accepts about 4% fewer lookups. Every fill is positive, so
      // that it writes all three arrays of its way.
      walker_delay_min = VIRUS_WALKER_DELAY;
      walker_delay_max = VIRUS_WALKER_DELAY;
      walker_negative = 0;
      walker_error = 0;
      set_pattern(rsp_pattern, PATTERN_HIGH);
      set_pattern(miss_pattern, PATTERN_HIGH);
      traffic_mode = 2;
      wait_edges(VIRUS_SETTLE);

      // Measured window
      lookup_cycles = 0;
      inv_cycles = 0;
      fill_cycles = 0;
      response_cycles = 0;
      start = edge_count;
      virus_from = edge_count;
      virus_to = edge_count + 4000;
      $display("FIGURE virus_start_ns %0d", longint'($realtime / 1ns));
      while (edge_count < start + 4000) begin
        @(negedge clk);
        lookup_cycles += int'(lkp_valid && lkp_ready);
        inv_cycles += int'(inv_valid && inv_ready);
        fill_cycles += int'(fill_valid);
        response_cycles += int'(rsp_valid);
      end
      traffic_mode = 0;
      $display("FIGURE virus_end_ns %0d", longint'($realtime / 1ns));
      $display("virus: 4000 cycles, %0d lookups, %0d invalidations, %0d fills, %0d responses",
               lookup_cycles, inv_cycles, fill_cycles, response_cycles);
      drain();
      virus_figures();
    endtask

    // ---------------------------------------------------------------------------
    // Invalidation races around the arrival of a fill
    // ---------------------------------------------------------------------------

    static task race_case(int offset, bit queued, int kind, int length);
      int     kid;
      int     mid;
      int     ahead [6];
      int     ahead_miss [6];
      longint fill_edge;
      longint inv_edge;
      bit     found;
      kid = random_key(length, length, -1, -1);
      key_held[kid] = 1;
      if (queued) begin
        for (int q = 0; q < 6; q++) begin
          ahead[q] = random_key(SHORT_NAME + 1, MAX_NAME, keys[kid].bank, -1);
          key_held[ahead[q]] = 1;
          lookup(ahead[q]);
        end
        for (int q = 0; q < 6; q++) wait_miss(ahead[q], -1, ahead_miss[q]);
      end
      lookup(kid);
      wait_miss(kid, -1, mid);
      fill_edge = edge_count + 24;
      inv_edge = fill_edge + offset;
      if (queued) for (int q = 0; q < 6; q++) directed_fill(ahead_miss[q], fill_edge - 6 + q, KIND_POSITIVE);
      directed_fill(mid, fill_edge, kind);
      invalidate(kid, inv_edge);
      for (int j = -1; j < 9; j++) lookup(kid, EXPECT_AUTO, inv_edge + j);
      wait_until(inv_edge + 40);
      key_held.delete();
      if (!misses[mid].filled || fills[misses[mid].fill].cycle != fill_edge) fail("race: fill not sent at its planned edge");
      found = 1'b0;
      for (int i = invs.size() - 1; i >= 0 && invs[i].cycle >= inv_edge - 2; i--) begin
        if (invs[i].key == kid && invs[i].cycle == inv_edge) found = 1'b1;
      end
      if (!found) fail($sformatf("race: invalidation at offset %0d not accepted at its planned edge", offset));
      drain();
    endtask

    static task queue_case(int offset, bit busy);
      int     kid;
      int     mid;
      longint start;
      kid = random_key(1, MAX_NAME, -1, -1);
      key_held[kid] = 1;
      start = edge_count + 10;
      if (busy) begin
        for (int i = 0; i < 6; i++) lookup(random_key(SHORT_NAME + 1, MAX_NAME, keys[kid].bank, -1), EXPECT_AUTO, start + i);
      end
      lookup(kid, EXPECT_AUTO, start + (busy ? 6 : 0));
      invalidate(kid, start + (busy ? 6 : 0) + offset);
      wait_miss(kid, misses.size() - 1, mid);
      wait_until(start + 30);
      directed_fill(mid, edge_count + 4, offset % 2 == 0 ? KIND_POSITIVE : KIND_NEGATIVE);
      wait_edges(20);
      key_held.delete();
      drain();
      if (status_is_cached(fills[misses[mid].fill].status)) fail("invalidation behind its lookup: fill was cached");
    endtask

    // Lookups of warm keys of one bank are held in its response path until
    // the bank has no queue credit left. The depth of that path is the
    // design's own, so it is calibrated first: lookups are offered one at a
    // time until one is refused, and the two in the port's skid are not
    // counted.
    static task starve_calibrate(ref int starved[$]);
      int base;
      set_pattern(rsp_pattern, PATTERN_LOW);
      base = accepted_lookups_total;
      for (int i = 0; i < 80; i++) begin
        lookup(starved[i % starved.size()]);
        wait_edges(40);
        if (lkp_valid) break;
      end
      starve_count = accepted_lookups_total - base - 2;
      if (starve_count < 1) fail("starved bank's response path holds no lookup");
      if (verbose) $display("bench: %0d lookups starve the bank", starve_count);
      drain();
    endtask

    static task starve(ref int starved[$]);
      set_pattern(rsp_pattern, PATTERN_LOW);
      for (int i = 0; i < starve_count; i++) begin
        lookup(starved[i % starved.size()]);
        wait_edges(40);
      end
      if (lkp_valid || lookup_queue.size() > 0) fail("starving lookups still wait at the port");
    endtask

    static task overtake_cases(int starved_bank, int holder_bank);
      int     starved[$];
      int     cached[$];
      int     target;
      longint inv_edge;
      bit     found;
      distinct_keys(8, 1, SHORT_NAME, starved_bank, starved);
      warm(starved, KIND_POSITIVE);
      distinct_keys(1, 1, SHORT_NAME, holder_bank, cached);
      warm(cached, KIND_POSITIVE);
      target = cached[0];
      starve_calibrate(starved);

      // An invalidation to the starved bank waits, so does the later one of
      // K in the other bank; the lookup of K behind them must miss.
      starve(starved);
      invalidate(random_key(1, MAX_NAME, starved_bank, -1));
      wait_edges(3);
      invalidate(target);
      wait_edges(3);
      lookup(target, EXPECT_MISS);
      wait_edges(40);
      drain();

      // As above, with lookups of K at the edge of its invalidation and the
      // three edges after it
      warm(cached, KIND_POSITIVE);
      starve(starved);
      invalidate(random_key(1, MAX_NAME, starved_bank, -1));
      wait_edges(3);
      key_held[target] = 1;
      inv_edge = edge_count + 4;
      invalidate(target, inv_edge);
      for (int j = 0; j < 4; j++) lookup(target, EXPECT_MISS, inv_edge + j);
      wait_edges(40);
      found = 1'b0;
      foreach (invs[i]) if (invs[i].key == target && invs[i].cycle == inv_edge) found = 1'b1;
      if (!found) fail("overtake: invalidation behind a waiting one not accepted at its planned edge");
      drain();

      // Reverse: a lookup to the starved bank waits, the lookup of K behind
      // it must still hit although an invalidation of K follows on the
      // other port.
      warm(cached, KIND_POSITIVE);
      starve(starved);
      lookup(random_key(1, MAX_NAME, starved_bank, -1));
      wait_edges(3);
      lookup(target, EXPECT_HIT);
      wait_edges(3);
      invalidate(target);
      wait_edges(40);
      lookup(target, EXPECT_MISS);
      drain();

      // Same edge: the invalidation is ahead of the lookup
      warm(cached, KIND_POSITIVE);
      invalidate(target, edge_count + 6);
      lookup(target, EXPECT_MISS, edge_count + 6);
      wait_edges(20);
      drain();
      warm(cached, KIND_POSITIVE);
      lookup(target, EXPECT_HIT, edge_count + 6);
      invalidate(target, edge_count + 7);
      lookup(target, EXPECT_MISS, edge_count + 7);
      wait_edges(20);
      drain();
    endtask

    // Two keys in every set of every bank. The first key of even sets and
    // the second of odd ones is invalidated and must miss, and the other key
    // must still hit. The cache must be empty at the start.
    //
    // The miss refills the cleared key, so both ways are valid. Two more
    // keys are then filled one after the other into every set: the first
    // replaces the way that the replacement bit names and the second the
    // other way, whatever the bit held before, so exactly these two must hit.
    static task set_sweep();
      int     first[$];
      int     second[$];
      int     third[$];
      int     fourth[$];
      int     slot_key [4][BANKS*SETS];
      int     slot;
      int     cleared;
      int     kept;
      int     fid;
      longint refill_edge;
      distinct_keys(SETS, 1, MAX_NAME, -1, first);
      distinct_keys(SETS, 1, MAX_NAME, -1, second);
      foreach (first[i]) slot_key[0][keys[first[i]].bank * SETS + keys[first[i]].set] = first[i];
      foreach (second[i]) slot_key[1][keys[second[i]].bank * SETS + keys[second[i]].set] = second[i];
      warm(first, KIND_POSITIVE);
      warm(second, KIND_POSITIVE);
      for (slot = 0; slot < BANKS * SETS; slot++) invalidate(slot_key[slot % 2][slot]);
      while (inv_queue.size() > 0 || next_inv_valid || inv_valid) @(negedge clk);
      refill_edge = edge_count;
      for (slot = 0; slot < BANKS * SETS; slot++) begin
        cleared = slot_key[slot % 2][slot];
        kept = slot_key[1 - slot % 2][slot];
        key_kind[cleared] = KIND_POSITIVE;
        lookup(cleared, EXPECT_MISS);
        lookup(kept, EXPECT_HIT);
      end
      drain();

      // Replacement order
      for (slot = 0; slot < BANKS * SETS; slot++) begin
        key_kind.delete(slot_key[slot % 2][slot]);
        fid = keys[slot_key[slot % 2][slot]].last_cached;
        if (fid < 0 || fills[fid].lookup_edge < refill_edge) fail("refill of a cleared key was not cached");
      end
      distinct_keys(SETS, 1, MAX_NAME, -1, third);
      distinct_keys(SETS, 1, MAX_NAME, -1, fourth);
      foreach (third[i]) slot_key[2][keys[third[i]].bank * SETS + keys[third[i]].set] = third[i];
      foreach (fourth[i]) slot_key[3][keys[fourth[i]].bank * SETS + keys[fourth[i]].set] = fourth[i];
      warm(third, KIND_POSITIVE);
      warm(fourth, KIND_POSITIVE);
      for (slot = 0; slot < BANKS * SETS; slot++) begin
        lookup(slot_key[2][slot], EXPECT_HIT);
        lookup(slot_key[3][slot], EXPECT_HIT);
        lookup(slot_key[slot % 2][slot], EXPECT_MISS);
        lookup(slot_key[1 - slot % 2][slot], EXPECT_MISS);
      end
      drain();
    endtask

    // A fill waits in its bank behind three writing fills of another set
    // while an invalidation of its key is swept past it. An invalidation
    // accepted after the fill left the fill queue must still keep the key
    // out of the cache.
    static task cancel_case(int bank, int offset);
      int     blocker [3];
      int     kid;
      int     mid [4];
      int     first;
      longint fill_edge;
      blocker[0] = random_key(1, SHORT_NAME, bank, -1);
      for (int i = 1; i < 3; i++) blocker[i] = random_key(1, SHORT_NAME, bank, keys[blocker[0]].set);
      kid = random_key(1, MAX_NAME, bank, -1);
      while (keys[kid].set == keys[blocker[0]].set) kid = random_key(1, MAX_NAME, bank, -1);
      foreach (blocker[i]) key_held[blocker[i]] = 1;
      key_held[kid] = 1;
      first = misses.size() - 1;
      foreach (blocker[i]) lookup(blocker[i]);
      lookup(kid);
      foreach (blocker[i]) wait_miss(blocker[i], first, mid[i]);
      wait_miss(kid, first, mid[3]);
      fill_edge = edge_count + 6;
      for (int i = 0; i < 4; i++) directed_fill(mid[i], fill_edge + i, KIND_POSITIVE);
      invalidate(kid, fill_edge + offset);
      lookup(kid, EXPECT_MISS, fill_edge + offset + 20);
      wait_until(fill_edge + offset + 30);
      key_held.delete();
      drain();
    endtask

    // Three fills of one set arrive one or two cycles apart, two of them
    // of key A from two unmerged misses and one of key B. Two other
    // keys fill the set first, so each fill meets two valid ways: B takes
    // the replacement way, A the other, and the second fill of A rewrites
    // its own way. A must then return its last cached child, B must still
    // hit, and two later keys must evict both.
    static task fill_order_case(int bank, int order, int length, int spacing);
      int     set;
      int     key_a;
      int     key_b;
      int     others [4];
      int     single[$];
      int     miss_a [2];
      int     miss_b;
      int     plan [3];
      int     first;
      int     earlier;
      int     lid;
      int     last;
      longint fill_edge;
      longint inv_edge;
      key_a = random_key(length, length, bank, -1);
      set = keys[key_a].set;
      key_b = random_key(1, MAX_NAME, bank, set);
      for (int i = 0; i < 4; i++) others[i] = random_key(1, MAX_NAME, bank, set);

      // Both ways valid, neither with A or B
      for (int i = 0; i < 2; i++) begin
        single.delete();
        single.push_back(others[i]);
        warm(single, KIND_POSITIVE);
      end

      // Two misses of A and one of B
      key_held[key_a] = 1;
      key_held[key_b] = 1;
      first = misses.size() - 1;
      lookup(key_a);
      lookup(key_b);
      lookup(key_a);
      wait_miss(key_a, first, miss_a[0]);
      wait_miss(key_a, miss_a[0], miss_a[1]);
      wait_miss(key_b, first, miss_b);
      case (order)
        0:       plan = '{miss_b, miss_a[0], miss_a[1]};
        1:       plan = '{miss_a[0], miss_b, miss_a[1]};
        default: plan = '{miss_a[0], miss_a[1], miss_b};
      endcase
      fill_edge = edge_count + 4;
      for (int i = 0; i < 3; i++) directed_fill(plan[i], fill_edge + i * spacing, KIND_POSITIVE);
      wait_until(fill_edge + 40);
      key_held.delete();
      drain();
      foreach (plan[i]) begin
        if (!status_is_cached(fills[misses[plan[i]].fill].status)) fail("fill order: a fill into a full set was not cached");
      end

      // Last cached child of A, B kept
      last = keys[key_a].last_cached;
      earlier = lookups.size() - 1;
      lookup(key_a, EXPECT_HIT);
      lookup(key_b, EXPECT_HIT);
      drain();
      wait_accepted(key_a, earlier, lid);
      if (lookups[lid].status != ST_HIT || lookups[lid].child != fills[last].child) begin
        dump_key(key_a);
        fail($sformatf("fill order %0d: A returned child %h, its last cached fill carried %h", order,
                       lookups[lid].child, fills[last].child));
      end

      // An invalidation clears A wherever it is, and its refill takes the
      // freed way
      key_kind[key_a] = KIND_POSITIVE;
      inv_edge = edge_count + 4;
      invalidate(key_a, inv_edge);
      lookup(key_a, EXPECT_MISS, inv_edge + 1);
      lookup(key_b, EXPECT_HIT, inv_edge + 1);
      drain();
      key_kind.delete(key_a);
      last = keys[key_a].last_cached;
      if (last < 0 || fills[last].lookup_edge <= inv_edge) fail("fill order: refill of A after its invalidation was not cached");
      lookup(key_a, EXPECT_HIT);
      lookup(key_b, EXPECT_HIT);
      drain();

      // Two more keys, one after the other, replace both ways
      for (int i = 2; i < 4; i++) begin
        single.delete();
        single.push_back(others[i]);
        warm(single, KIND_POSITIVE);
      end
      lookup(others[2], EXPECT_HIT);
      lookup(others[3], EXPECT_HIT);
      lookup(key_a, EXPECT_MISS);
      lookup(key_b, EXPECT_MISS);
      drain();
    endtask

    // An invalidation of K accepted while K's miss word waits at the miss
    // port behind ahead other words with miss_ready low (step -3), or step
    // edges from the edge at which K's word can first transfer once
    // miss_ready rises. Behind three words K waits in its bank instead. K's
    // fill must not be cached (section 4.2) and a later lookup of K misses.
    static task parked_inv_case(int ahead, int step, int kind);
      int     kid;
      int     lid;
      int     mid;
      int     first_lookup;
      int     first_miss;
      bit     long_name;
      bit     found;
      longint rise;
      longint inv_edge;
      first_lookup = lookups.size() - 1;
      first_miss = misses.size() - 1;
      walker_delay_min = 4;
      walker_delay_max = 20;
      set_pattern(miss_pattern, PATTERN_LOW);
      for (int i = 0; i < ahead; i++) begin
        long_name = (i + kind) % 2 == 1;
        lookup(random_key(long_name ? SHORT_NAME + 1 : 1, long_name ? MAX_NAME : SHORT_NAME, (step + i + 8) % BANKS, -1), EXPECT_MISS);
      end
      long_name = (ahead + step + 8) % 2 == 1;
      kid = random_key(long_name ? SHORT_NAME + 1 : 1, long_name ? MAX_NAME : SHORT_NAME, (step + ahead + 9) % BANKS, -1);
      key_kind[kid] = kind;
      lookup(kid, EXPECT_MISS);
      wait_edges(40);

      if (step < -2) begin
        inv_edge = edge_count + 4;
        invalidate(kid, inv_edge);
        wait_edges(20);
        set_pattern(miss_pattern, PATTERN_HIGH);
      end else begin
        rise = edge_count + 6;
        plan_miss_ready(edge_count + 2, int'(rise - edge_count - 2), 1'b0);
        set_pattern(miss_pattern, PATTERN_HIGH);
        inv_edge = rise + ahead + step;
        invalidate(kid, inv_edge);
      end
      wait_miss(kid, first_miss, mid);
      wait_until(inv_edge + 1);
      found = 1'b0;
      foreach (invs[i]) if (invs[i].key == kid && invs[i].cycle == inv_edge) found = 1'b1;
      if (!found) fail($sformatf("parked miss: invalidation not accepted at its planned edge %0d", inv_edge));
      drain();
      key_kind.delete(kid);

      wait_accepted(kid, first_lookup, lid);
      if (fills[misses[mid].fill].cycle < inv_edge) fail("bench: fill sent before the invalidation of its key");
      if (status_is_cached(fills[misses[mid].fill].status)) begin
        fail($sformatf("invalidation at edge %0d of a key whose miss word left at edge %0d (lookup at edge %0d, %0d words ahead): fill was cached (section 4.2)",
                       inv_edge, misses[mid].cycle, lookups[lid].cycle, ahead));
      end
      lookup(kid, EXPECT_MISS);
      drain();
    endtask

    // The key of a pending miss is driven on inv_data with inv_valid low for
    // span edges, starting offset edges after the fill's planned edge
    // (offset -22 or later), or with span zero from before the lookup until
    // past the answer. No invalidation was sent, so the fill must be cached
    // and the next lookup must hit. With follow set, a real invalidation of
    // the key is accepted at the edge after the idle words, gap edges ahead
    // of the fill, which must then stay out of the cache (section 4.2).
    static task idle_inv_case(int offset, int span, bit follow, int gap, int kind, int length);
      int     kid;
      int     lid;
      int     mid;
      int     fid;
      int     first_lookup;
      int     first_miss;
      int     seen;
      int     wanted;
      longint fill_edge;
      longint inv_edge;
      bit     found;
      kid = random_key(length, length, -1, -1);
      key_held[kid] = 1;
      first_lookup = lookups.size() - 1;
      first_miss = misses.size() - 1;
      seen = idle_inv_edges;
      idle_inv_key = kid;
      if (span == 0) begin
        idle_inv_from = edge_count + 2;
        idle_inv_to = NEVER;
        lookup(kid, EXPECT_MISS, edge_count + 6);
      end else begin
        lookup(kid, EXPECT_MISS);
      end
      wait_accepted(kid, first_lookup, lid);
      wait_miss(kid, first_miss, mid);

      // Idle window, real invalidation and fill
      inv_edge = NEVER;
      if (span == 0) begin
        fill_edge = edge_count + 12;
        idle_inv_to = fill_edge + 24;
        wanted = int'(idle_inv_to - lookups[lid].cycle);
      end else if (follow) begin
        idle_inv_from = edge_count + 4;
        idle_inv_to = idle_inv_from + span - 1;
        inv_edge = idle_inv_to + 1;
        fill_edge = inv_edge + gap;
        wanted = span;
      end else begin
        fill_edge = edge_count + 24;
        idle_inv_from = fill_edge + offset;
        idle_inv_to = idle_inv_from + span - 1;
        wanted = span;
      end
      directed_fill(mid, fill_edge, kind);
      if (follow) invalidate(kid, inv_edge);
      wait_until((fill_edge > idle_inv_to ? fill_edge : idle_inv_to) + 30);
      idle_inv_key = -1;
      idle_inv_from = NEVER;
      idle_inv_to = NEVER;
      key_held.delete();
      if (idle_inv_edges - seen < wanted) begin
        fail($sformatf("idle invalidation data: the key was on inv_data with inv_ready high for %0d of %0d edges",
                       idle_inv_edges - seen, wanted));
      end
      if (follow) begin
        found = 1'b0;
        foreach (invs[i]) if (invs[i].key == kid && invs[i].cycle == inv_edge) found = 1'b1;
        if (!found) fail($sformatf("idle invalidation data: invalidation not accepted at its planned edge %0d", inv_edge));
      end
      drain();

      fid = misses[mid].fill;
      if (fid < 0 || fills[fid].cycle != fill_edge) fail("idle invalidation data: fill not sent at its planned edge");
      if (!follow && !status_is_cached(fills[fid].status)) begin
        fail($sformatf("fill of a key that was only on inv_data with inv_valid low (%0d edges from edge %0d, fill at edge %0d) was answered %0d, not cached",
                       wanted, lookups[lid].cycle, fill_edge, fills[fid].status));
      end
      if (follow && status_is_cached(fills[fid].status)) begin
        fail($sformatf("invalidation at edge %0d after %0d idle edges of its key: fill at edge %0d was cached (section 4.2)",
                       inv_edge, span, fill_edge));
      end
      lookup(kid, follow ? EXPECT_MISS : EXPECT_HIT);
      drain();
    endtask

    static task idle_inv_cases();
      int length;
      for (int offset = -14; offset <= 8; offset++) begin
        length = offset % 2 == 0 ? random_range(1, SHORT_NAME) : random_range(SHORT_NAME + 1, MAX_NAME);
        idle_inv_case(offset, 1, 1'b0, 0, (offset + 14) % 4 == 1 ? KIND_NEGATIVE : KIND_POSITIVE, length);
      end
      for (int i = 0; i < 4; i++) begin
        idle_inv_case(0, 0, 1'b0, 0, i % 2 == 0 ? KIND_POSITIVE : KIND_NEGATIVE, i < 2 ? SHORT_NAME : MAX_NAME);
        idle_inv_case(-8 - 4 * i, 6 + 4 * i, 1'b0, 0, KIND_POSITIVE, random_range(1, MAX_NAME));
      end
      for (int span = 1; span <= 16; span *= 4) begin
        for (int gap = 0; gap <= 3; gap++) begin
          idle_inv_case(0, span, 1'b1, gap, gap % 2 == 0 ? KIND_POSITIVE : KIND_NEGATIVE, random_range(1, MAX_NAME));
        end
      end
    endtask

    // Invalidations stall at the port behind one to a starved bank: two
    // wait in the skid and the third in the port register, so inv_ready
    // falls. The fourth (key T2) waits on the port with inv_valid held
    // (hold set), or is offered at the first edge at which inv_ready is high
    // again, while T2's word is on inv_data with inv_valid low before that.
    // response_mode sets rsp_ready from then on: high, in bursts, or at random.
    // Lookups accepted during the stall must see T0 and T1 invalidated and
    // T2 still cached (section 4.4). Two more invalidations to the starved
    // bank follow, with T3 between them, and every later lookup of T0 to T3
    // must miss while T4, never invalidated, hits.
    static task stalled_inv_case(ref int starved[$], input int starved_bank, input bit hold, input int response_mode);
      int     list[$];
      int     targets[$];
      int     first_inv;
      int     first_lookup;
      int     held;
      int     rises;
      int     lid;
      int     iid;
      longint start;
      distinct_keys(2, 1, MAX_NAME, -1, list);
      foreach (list[i]) if (keys[list[i]].bank != starved_bank && targets.size() < 5) targets.push_back(list[i]);
      warm(targets, KIND_POSITIVE);
      starve(starved);

      // Three words accepted, the port stalls
      first_inv = invs.size();
      held = inv_held_edges;
      rises = inv_rise_transfers;
      invalidate(random_key(1, MAX_NAME, starved_bank, -1));
      invalidate(targets[0]);
      invalidate(targets[1]);
      if (hold) begin
        invalidate(targets[2]);
      end else begin
        idle_inv_key = targets[2];
        idle_inv_from = edge_count + 1;
        idle_inv_to = NEVER;
      end
      start = edge_count;
      while (invs.size() < first_inv + 3 || inv_ready) begin
        @(negedge clk);
        if (edge_count - start > 200) fail("stalled invalidations: inv_ready never fell behind the starved bank");
      end
      if (invs.size() != first_inv + 3) fail("stalled invalidations: more than three words accepted before the stall");

      // Lookups during the stall
      first_lookup = lookups.size() - 1;
      lookup(targets[2], EXPECT_HIT);
      lookup(targets[0], EXPECT_MISS);
      lookup(targets[1], EXPECT_MISS);
      wait_edges(16);
      if (!inv_ready) begin
        case (response_mode)
          0:       set_pattern(rsp_pattern, PATTERN_HIGH);
          1:       set_pattern(rsp_pattern, PATTERN_BURSTS, 50, 4, 2);
          default: set_pattern(rsp_pattern, PATTERN_RANDOM, 30);
        endcase
      end else begin
        fail("stalled invalidations: inv_ready rose while the starved bank held its responses");
      end

      // First edge with inv_ready high again: at a falling edge inv_ready
      // already holds the value that the next rising edge samples
      if (!hold) begin
        start = edge_count;
        while (!inv_ready) begin
          @(negedge clk);
          if (edge_count - start > 2000) fail("stalled invalidations: inv_ready never rose again");
        end
        idle_inv_key = -1;
        idle_inv_from = NEVER;
        idle_inv_to = NEVER;
        inv_valid = 1'b1;
        inv_data = request_word(idle_tag(), targets[2]);
        wire_inv = '{targets[2], 0};
      end
      invalidate(random_key(1, MAX_NAME, starved_bank, -1));
      invalidate(targets[3]);
      invalidate(random_key(1, MAX_NAME, starved_bank, -1));
      start = edge_count;
      while (inv_queue.size() > 0 || inv_valid || next_inv_valid) begin
        @(negedge clk);
        if (edge_count - start > 4000) fail("stalled invalidations: words never accepted");
      end
      for (int i = 0; i < 4; i++) lookup(targets[i], EXPECT_MISS);
      lookup(targets[4], EXPECT_HIT);
      drain();

      // T2's invalidation came after its stalled lookup, on a rising inv_ready
      iid = -1;
      lid = -1;
      for (int i = first_inv; i < invs.size(); i++) if (invs[i].key == targets[2]) iid = i;
      for (int i = first_lookup + 1; i < lookups.size(); i++) begin
        if (lookups[i].key == targets[2]) begin
          lid = i;
          break;
        end
      end
      if (iid < 0 || lid < 0 || lookups[lid].cycle >= invs[iid].cycle) fail("stalled invalidations: T2's lookup was not accepted before its invalidation");
      if (hold && inv_held_edges == held) fail("stalled invalidations: no edge with inv_valid held and inv_ready low");
      if (inv_rise_transfers == rises) fail("stalled invalidations: no word transferred at the first edge of a high inv_ready");
    endtask

    static task stalled_inv_cases(int starved_bank);
      int starved[$];
      distinct_keys(8, 1, SHORT_NAME, starved_bank, starved);
      warm(starved, KIND_POSITIVE);
      starve_calibrate(starved);
      for (int mode = 0; mode < 3; mode++) begin
        stalled_inv_case(starved, starved_bank, 1'b1, mode);
        stalled_inv_case(starved, starved_bank, 1'b0, mode);
      end

      // Words held in the skid around misses and idle words
      held_inv_cases(starved, starved_bank);
    endtask

    // Edge of the first invalidation of kid from record first on, else -1
    static function longint inv_accept_edge(int kid, int first);
      for (int i = first; i < invs.size(); i++) if (invs[i].key == kid) return invs[i].cycle;
      return -1;
    endfunction

    // Invalidations wait in the skid behind a starved bank. The fresh key
    // misses at edge base, and its invalidation follows at base + 2 behind
    // a blocking request, so its miss is allocated while the invalidation
    // waits. With depth 1 a lookup to the starved bank blocks, and for 16
    // edges inv_ready must stay high while idle words (random, then the word
    // of kept) reach the free skid entry. The stall then ends with one word
    // held, or after both targets have filled the skid and the port
    // register. With depth 2 an invalidation of held_key in the starved bank
    // blocks, the fresh key's word fills the skid, target 0 the port
    // register, and target 1 waits with inv_valid held. The fresh key's fill
    // comes during the stall or after it and must not be cached (section
    // 4.2). A lookup accepted behind a waiting invalidation of its key must
    // miss, and kept, never invalidated, must hit (section 4.4).
    static task held_inv_case(ref int starved[$], input int starved_bank, input int depth, input bit fill_early,
                              input bit fill_skid, input int response_mode);
      int     list[$];
      int     others[$];
      int     warm_list[$];
      int     held_key;
      int     fresh;
      int     target [2];
      int     kept;
      int     first_inv;
      int     first_miss;
      int     mid;
      int     fid;
      int     seen;
      longint base;
      longint release_edge;
      longint inv_edge;
      bit     filled;
      filled = 1'b1;
      list = starved;
      distinct_keys(2, 1, MAX_NAME, -1, list);
      held_key = -1;
      for (int i = starved.size(); i < list.size(); i++) begin
        if (keys[list[i]].bank == starved_bank) held_key = list[i];
        else others.push_back(list[i]);
      end
      fresh = others[0];
      target[0] = others[1];
      target[1] = others[2];
      kept = others[3];
      warm_list = '{held_key, target[0], target[1], kept};
      warm(warm_list, KIND_POSITIVE);
      starve(starved);

      // Fresh miss, then the blocking request
      key_held[fresh] = 1;
      first_inv = invs.size();
      first_miss = misses.size() - 1;
      seen = idle_inv_edges;
      base = edge_count + 4;
      lookup(fresh, EXPECT_MISS, base);
      if (depth == 1) begin
        lookup(starved[0], EXPECT_AUTO, base + 1);
        invalidate(fresh, base + 2);
        idle_inv_key = kept;
        idle_inv_from = base + 10;
        idle_inv_to = base + 18;
        lookup(kept, EXPECT_HIT, base + 3);
        lookup(target[0], EXPECT_HIT, base + 4);
        wait_until(base + 2);
        for (int e = 0; e < 16; e++) begin
          if (!inv_ready) fail("held invalidation: inv_ready low with one word waiting");
          @(negedge clk);
        end
        if (inv_accept_edge(fresh, first_inv) != base + 2) fail("held invalidation: the fresh key's invalidation not accepted at its planned edge");
        if (invs.size() != first_inv + 1) fail("held invalidation: idle words were accepted");
        if (idle_inv_edges - seen < 9) fail("held invalidation: the idle word of kept did not reach the port with inv_ready high");
        if (fill_skid) begin
          invalidate(target[0]);
          invalidate(target[1]);
        end
      end else begin
        invalidate(held_key, base + 2);
        invalidate(fresh, base + 3);
        invalidate(target[0], base + 4);
        invalidate(target[1], base + 5);
        lookup(held_key, EXPECT_MISS, base + 4);
        lookup(target[0], EXPECT_MISS, base + 5);
        lookup(target[1], EXPECT_HIT, base + 6);
        wait_until(base + 16);
        filled = !inv_ready && invs.size() == first_inv + 3;
      end
      wait_miss(fresh, first_miss, mid);
      if (fill_early) directed_fill(mid, edge_count + 4, depth == 1 ? KIND_POSITIVE : KIND_NEGATIVE);
      wait_edges(24);
      if (fill_early && !misses[mid].filled) fail("held invalidation: the fresh key's fill not sent during the stall");

      // Release
      release_edge = edge_count;
      case (response_mode)
        0:       set_pattern(rsp_pattern, PATTERN_HIGH);
        1:       set_pattern(rsp_pattern, PATTERN_BURSTS, 50, 4, 2);
        default: set_pattern(rsp_pattern, PATTERN_RANDOM, 30);
      endcase
      if (depth == 1) begin
        idle_inv_key = kept;
        idle_inv_from = release_edge + 1;
        idle_inv_to = release_edge + 24;
        wait_edges(30);
        idle_inv_key = -1;
        idle_inv_from = NEVER;
        idle_inv_to = NEVER;
        if (!fill_skid) begin
          invalidate(target[0]);
          invalidate(target[1]);
        end
      end
      if (!fill_early) directed_fill(mid, edge_count + 4, depth == 1 ? KIND_NEGATIVE : KIND_POSITIVE);
      while (inv_queue.size() > 0 || inv_valid || next_inv_valid || !misses[mid].filled) begin
        @(negedge clk);
        if (edge_count - release_edge > 4000) fail("held invalidation: words never accepted");
      end
      if (depth == 1 && fill_skid && inv_accept_edge(target[0], first_inv) >= release_edge) begin
        fail("held invalidation: target 0 not accepted during the stall");
      end
      inv_edge = inv_accept_edge(fresh, first_inv);
      key_held.delete();
      for (int i = 0; i < 2; i++) lookup(target[i], EXPECT_MISS);
      lookup(fresh, EXPECT_MISS);
      lookup(kept, EXPECT_HIT);
      lookup(held_key, depth == 2 ? EXPECT_MISS : EXPECT_HIT);
      drain();
      fid = misses[mid].fill;
      if (status_is_cached(fills[fid].status)) begin
        fail($sformatf("held invalidation: the fresh key's fill at edge %0d was cached although its invalidation was accepted at edge %0d, after its lookup (section 4.2)",
                       fills[fid].cycle, inv_edge));
      end
      if (!filled) fail("held invalidation: the skid and the port register did not fill with three words");
    endtask

    static task held_inv_cases(ref int starved[$], input int starved_bank);
      for (int variant = 0; variant < 4; variant++) begin
        held_inv_case(starved, starved_bank, 1, variant[0], variant[1], variant % 3);
        held_inv_case(starved, starved_bank, 2, variant[0], 1'b0, (variant + 1) % 3);
      end
    endtask

    // Long lookups of warm keys crowd one bank while invalidations of other
    // cached keys, offered at the given rate, queue behind them in port
    // order. The head is then taken in some cycles and not in others, so
    // the skid often pops and takes the next word at one word held. Every
    // lookup is judged by the rules of section 4.1.
    static task churn_case(int bank, int inv_percent, int cycles);
      int     blockers[$];
      int     pool_keys[$];
      longint start;
      distinct_keys(6, SHORT_NAME + 1, MAX_NAME, bank, blockers);
      pool_keys = blockers;
      distinct_keys(2, 1, MAX_NAME, -1, pool_keys);
      for (int i = 0; i < blockers.size(); i++) void'(pool_keys.pop_front());
      warm(blockers, KIND_POSITIVE);
      warm(pool_keys, KIND_POSITIVE);
      start = edge_count;
      while (edge_count < start + cycles) begin
        if (lookup_queue.size() < 2) begin
          if (chance(60)) lookup(blockers[random_range(0, blockers.size() - 1)], EXPECT_HIT);
          else lookup(pool_keys[random_range(0, pool_keys.size() - 1)]);
        end
        if (inv_queue.size() == 0 && chance(inv_percent)) invalidate(pool_keys[random_range(0, pool_keys.size() - 1)]);
        @(negedge clk);
      end
      drain();
    endtask

    static task test_inv_race();
      int kid;
      int mid;
      set_sweep();
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int offset = 3; offset <= 13; offset++) cancel_case(bank, offset);
      end
      for (int queued = 0; queued < 2; queued++) begin
        for (int kind = KIND_POSITIVE; kind <= KIND_NEGATIVE; kind++) begin
          for (int offset = -3; offset <= 10; offset++) begin
            race_case(offset, queued[0], kind, (offset + 3) % 2 == 0 ? random_range(1, SHORT_NAME) : random_range(SHORT_NAME + 1, MAX_NAME));
          end
        end
      end

      // Negative fill made uncacheable right after its lookup
      for (int i = 0; i < 4; i++) begin
        kid = random_key(1, MAX_NAME, -1, -1);
        key_held[kid] = 1;
        lookup(kid);
        wait_edges(1 + i);
        invalidate(kid);
        wait_miss(kid, -1, mid);
        directed_fill(mid, edge_count + 10, KIND_NEGATIVE);
        wait_edges(30);
        drain();
        if (fills[misses[mid].fill].status != ST_NEGATIVE_UNCACHED) fail("negative fill after an invalidation not answered 8");
      end

      // Invalidation shortly behind its key's lookup, with and without other
      // lookups of the bank ahead, while the lookup is in the bank queue or
      // pipeline or in the bank's miss FIFO
      for (int busy = 0; busy < 2; busy++) begin
        for (int offset = 1; offset <= 14; offset++) begin
          queue_case(offset, busy[0]);
        end
      end

      // Random offsets, depths of fills ahead and kinds
      for (int i = 0; i < 24; i++) begin
        race_case(random_range(-3, 10), chance(60), random_range(KIND_POSITIVE, KIND_ERROR), random_range(1, MAX_NAME));
      end

      overtake_cases(0, 1);
      overtake_cases(3, 2);

      // Idle invalidation words, and words held at a stalled port
      idle_inv_cases();
      stalled_inv_cases(1);
      stalled_inv_cases(2);

      // Skid popping and taking a word at one word held
      for (int rate = 35; rate <= 95; rate += 30) begin
        churn_case(0, rate, 600);
        churn_case(3, rate, 600);
      end

      // Invalidation while the key's miss word waits at the miss port
      if (verbose) $display("bench: parked invalidation sweep from edge %0d", edge_count);
      for (int ahead = 0; ahead <= 3; ahead++) begin
        for (int step = -3; step <= 2; step++) begin
          parked_inv_case(ahead, step, KIND_POSITIVE);
          parked_inv_case(ahead, step, KIND_NEGATIVE);
        end
      end

      // Fills of one set back to back, every order, short and long names
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int order = 0; order < 3; order++) begin
          fill_order_case(bank, order, order == bank % 3 ? random_range(SHORT_NAME + 1, MAX_NAME) : random_range(1, SHORT_NAME), 1);
          fill_order_case(bank, order, random_range(1, MAX_NAME), 2);
        end
      end
    endtask

    // ---------------------------------------------------------------------------
    // Full miss table, same-key misses, invalidation behind a full table
    // ---------------------------------------------------------------------------

    static task test_miss_full();
      int kid;
      int other;
      int group[$];
      int table_misses[$];
      int mid;
      int first;
      int second;

      // 32 misses of one key, all marked by one invalidation
      kid = random_key(1, MAX_NAME, -1, -1);
      walker_hold = 1'b1;
      first = misses.size();
      for (int i = 0; i < MISS_ENTRIES; i++) lookup(kid);
      wait_misses(MISS_ENTRIES);
      other = random_key(1, MAX_NAME, -1, -1);
      lookup(other);
      wait_edges(80);
      invalidate(kid);
      wait_edges(6);
      for (int i = first; i < misses.size(); i++) if (misses[i].key == kid) directed_fill(i, edge_count + 4 + 2 * (i - first), KIND_POSITIVE);
      wait_edges(90);
      drain();
      for (int i = first; i < misses.size(); i++) begin
        if (misses[i].key == kid && fills[misses[i].fill].status != ST_FILLED_UNCACHED) fail("full table: a marked fill was cached");
      end

      // 32 keys with one invalidation signature
      kid = random_key(8, MAX_NAME, -1, -1);
      group.delete();
      for (int i = 0; i < MISS_ENTRIES; i++) group.push_back(collision_key(kid));
      walker_hold = 1'b1;
      first = misses.size();
      foreach (group[i]) lookup(group[i]);
      wait_misses(MISS_ENTRIES);
      invalidate(kid);
      wait_edges(6);
      for (int i = first; i < misses.size(); i++) directed_fill(i, edge_count + 4 + (i - first), (i % 2 == 0) ? KIND_POSITIVE : KIND_NEGATIVE);
      wait_edges(60);
      drain();
      for (int i = first; i < misses.size(); i++) begin
        if (!(fills[misses[i].fill].status inside {ST_FILLED_UNCACHED, ST_NEGATIVE_UNCACHED})) fail("false-match table: a marked fill was cached");
      end
      foreach (group[i]) lookup(group[i]);
      drain();
      invalidate(kid);
      foreach (group[i]) lookup(group[i], EXPECT_MISS);
      drain();

      // Invalidation waiting for a bank credit while its key's miss is in the
      // bank miss FIFO behind a full table
      for (int round = 0; round < 4; round++) begin
        walker_hold = 1'b1;
        for (int i = 0; i < MISS_ENTRIES; i++) lookup(random_key(1, MAX_NAME, (round + 1 + i % 3) % BANKS, -1));
        wait_misses(MISS_ENTRIES);
        kid = random_key(1, round == 1 ? SHORT_NAME : MAX_NAME, round % BANKS, -1);
        lookup(kid);
        for (int i = 0; i < 14; i++) lookup(random_key(1, SHORT_NAME, round % BANKS, -1));
        wait_edges(60);
        invalidate(kid);
        wait_edges(40);
        walker_hold = 1'b0;
        walker_percent = 20;
        walker_delay_min = 4;
        walker_delay_max = 30;
        drain(40000);
        wait_miss(kid, first, mid);
        if (fills[misses[mid].fill].status != ST_FILLED_UNCACHED) fail("invalidation behind a full table: fill was cached");
        first = misses.size() - 1;
      end

      // Invalidation around the allocation of its key's miss: one entry is
      // freed by a fill at edge f while the miss waits in the bank's FIFO
      for (int offset = -2; offset <= 14; offset++) begin
        allocation_case(offset, 1'b0);
      end

      // As above, with an earlier miss of the same key holding the entry
      // that the fill frees
      for (int offset = -2; offset <= 14; offset++) begin
        allocation_case(offset, 1'b1);
      end

      // Allocation among banks against a slow miss port
      grant_fairness(1);
      grant_fairness(2);

      // Two lookups of one key, both missing
      for (int variant = 0; variant < 3; variant++) begin
        kid = random_key(1, MAX_NAME, -1, -1);
        key_held[kid] = 1;
        first = misses.size() - 1;
        lookup(kid);
        lookup(kid);
        wait_miss(kid, first, mid);
        first = mid;
        wait_miss(kid, first, second);
        case (variant)
          0: begin
            directed_fill(second, edge_count + 5, KIND_POSITIVE);
            directed_fill(first, edge_count + 12, KIND_POSITIVE);
          end
          1: begin
            directed_fill(first, edge_count + 5, KIND_NEGATIVE);
            directed_fill(second, edge_count + 9, KIND_POSITIVE);
          end
          default: begin
            directed_fill(first, edge_count + 5, KIND_POSITIVE);
            invalidate(kid, edge_count + 7);
            directed_fill(second, edge_count + 11, KIND_POSITIVE);
          end
        endcase
        wait_edges(40);
        key_held.delete();
        drain();
        if (variant == 2 && fills[misses[second].fill].status != ST_FILLED_UNCACHED) fail("second fill after the invalidation was cached");
        for (int i = 0; i < 3; i++) lookup(kid);
        drain();
      end
    endtask

    static task allocation_case(int offset, bit twice);
      int     kid;
      int     mid;
      int     held;
      int     bank;
      int     first;
      longint fill_edge;
      bank = random_range(0, BANKS - 1);
      kid = random_key(1, MAX_NAME, bank, -1);
      walker_hold = 1'b1;
      first = misses.size();
      if (twice) lookup(kid);
      for (int i = int'(twice); i < MISS_ENTRIES; i++) lookup(random_key(1, MAX_NAME, (bank + 1 + i % 3) % BANKS, -1));
      wait_misses(MISS_ENTRIES);
      held = first;
      if (twice) wait_miss(kid, first - 1, held);
      lookup(kid);
      wait_edges(30);
      fill_edge = edge_count + 8;
      directed_fill(held, fill_edge, KIND_POSITIVE);
      invalidate(kid, fill_edge + offset);
      wait_miss(kid, twice ? held : first, mid);
      wait_until(fill_edge + offset + 4);
      walker_hold = 1'b0;
      drain();
      if (fills[misses[mid].fill].status != ST_FILLED_UNCACHED &&
          fills[misses[mid].fill].status != ST_NEGATIVE_UNCACHED &&
          fills[misses[mid].fill].status != ST_FILL_ERROR) begin
        fail($sformatf("invalidation at offset %0d around its miss's allocation: fill was cached", offset));
      end
    endtask

    // One bank keeps a miss waiting in every cycle while the other banks
    // have two misses each, and miss_ready rises for single cycles. Only the
    // busy bank takes lookups afterwards, so its backlog never drains, and
    // the other banks' lookups must still be answered within FAIR_BOUND.
    static task grant_fairness(int busy);
      int victims[$];
      int lid [6];
      int first;
      first = lookups.size() - 1;
      for (int b = 0; b < BANKS; b++) begin
        if (b != busy) begin
          victims.push_back(random_key(1, SHORT_NAME, b, -1));
          victims.push_back(random_key(1, SHORT_NAME, b, -1));
        end
      end
      foreach (victims[i]) lookup(victims[i]);
      for (int i = 0; i < 200; i++) lookup(random_key(1, SHORT_NAME, busy, -1));
      walker_delay_min = 1;
      walker_delay_max = 6;
      set_pattern(miss_pattern, PATTERN_BURSTS, 0, 10, 1);
      foreach (victims[i]) wait_accepted(victims[i], first, lid[i]);
      foreach (victims[i]) begin
        while (lookups[lid[i]].state == 0) begin
          @(negedge clk);
          if (edge_count - lookups[lid[i]].cycle > FAIR_BOUND) begin
            fail($sformatf("lookup in bank %0d unanswered after %0d cycles while bank %0d keeps missing",
                           keys[victims[i]].bank, FAIR_BOUND, busy));
          end
        end
      end
      drain(40000);
    endtask

    // ---------------------------------------------------------------------------
    // Miss port ready sweep
    // ---------------------------------------------------------------------------

    // Misses of fresh keys wait at the miss port with miss_ready low, and a
    // probe miss follows. Then miss_ready rises at the probe's latency plus
    // the offset after its lookup, so that offset 0 is the first edge at
    // which its word could transfer in an idle block. Shape 0 gives single
    // cycles of ready two cycles apart, shape 1 toggles it every cycle and
    // shape 2 holds it high.
    static task miss_port_case(int ahead, int offset, int shape, int latency_short, int latency_long);
      int     first_lookup;
      int     first_miss;
      int     latency;
      bit     long_name;
      longint probe_edge;
      longint rise;
      first_lookup = lookups.size();
      first_miss = misses.size();
      walker_delay_min = 2;
      walker_delay_max = 20;
      set_pattern(miss_pattern, PATTERN_LOW);
      for (int i = 0; i < ahead; i++) begin
        long_name = (i + shape) % 2 == 1;
        lookup(random_key(long_name ? SHORT_NAME + 1 : 1, long_name ? MAX_NAME : SHORT_NAME, (shape + i) % BANKS, -1), EXPECT_MISS);
      end
      wait_edges(40);

      long_name = (offset + ahead + 2) % 2 == 1;
      latency = long_name ? latency_long : latency_short;
      probe_edge = edge_count + 4;
      lookup(random_key(long_name ? SHORT_NAME + 1 : 1, long_name ? MAX_NAME : SHORT_NAME, (shape + ahead) % BANKS, -1),
             EXPECT_MISS, probe_edge);
      rise = probe_edge + latency + offset;
      plan_miss_ready(edge_count + 2, int'(rise - edge_count - 2), 1'b0);
      for (int i = 0; i < 36 && shape < 2; i++) plan_miss_ready(rise + i, 1, i % (shape == 0 ? 3 : 2) == 0);
      set_pattern(miss_pattern, PATTERN_HIGH);
      wait_until(rise + 40);
      drain();
      check_miss_words(first_lookup, first_miss, $sformatf("miss port, %0d ahead, offset %0d, shape %0d", ahead, offset, shape));
    endtask

    // Five misses in every bank, held until the port is full and every
    // bank's miss channel stalls, then released toggling every cycle, in
    // single cycles of ready, or at random
    static task miss_port_flood(int shape);
      int  first_lookup;
      int  first_miss;
      bit  long_name;
      first_lookup = lookups.size();
      first_miss = misses.size();
      set_pattern(miss_pattern, PATTERN_LOW);
      for (int i = 0; i < 5 * BANKS; i++) begin
        long_name = i % 3 == shape;
        lookup(random_key(long_name ? SHORT_NAME + 1 : 1, long_name ? MAX_NAME : SHORT_NAME, i % BANKS, -1), EXPECT_MISS);
      end
      wait_edges(150);
      case (shape)
        0: set_pattern(miss_pattern, PATTERN_BURSTS, 0, 1, 1);
        1: begin
          set_pattern(miss_pattern, PATTERN_BURSTS, 0, 4, 1);
          miss_pattern.low_min = 2;
        end
        default: set_pattern(miss_pattern, PATTERN_RANDOM, 50);
      endcase
      wait_edges(200);
      drain();
      check_miss_words(first_lookup, first_miss, $sformatf("miss port flood %0d", shape));
    endtask

    // Words a cycle at the miss port with miss_ready held high, from the
    // first word until all 32 miss entries are taken. The interface states
    // no miss rate, so the figure is printed and not judged.
    static task miss_port_rate(int min_length, int max_length);
      int     first_miss;
      longint span;
      drain();
      walker_hold = 1'b1;
      first_miss = misses.size();
      for (int i = 0; i < 48; i++) lookup(random_key(min_length, max_length, i % BANKS, -1), EXPECT_MISS);
      wait_misses(MISS_ENTRIES);
      span = misses[first_miss + MISS_ENTRIES - 1].cycle - misses[first_miss].cycle;
      $display("bench: miss port sent %0d words in %0d cycles with miss_ready high (%0d per 1000), names of %0d to %0d bytes",
               MISS_ENTRIES - 1, span, 1000 * (MISS_ENTRIES - 1) / span, min_length, max_length);
      drain(40000);
    endtask

    static task miss_port_sweep();
      int latency_short;
      int latency_long;
      miss_latency(1, SHORT_NAME, latency_short);
      miss_latency(SHORT_NAME + 1, MAX_NAME, latency_long);
      if (verbose) $display("bench: miss port sweep from edge %0d, miss latency %0d and %0d", edge_count, latency_short, latency_long);
      for (int ahead = 0; ahead <= 4; ahead++) begin
        for (int offset = -2; offset <= 2; offset++) begin
          for (int shape = 0; shape < 3; shape++) miss_port_case(ahead, offset, shape, latency_short, latency_long);
        end
      end
      for (int shape = 0; shape < 3; shape++) miss_port_flood(shape);
      miss_port_rate(1, SHORT_NAME);
      miss_port_rate(SHORT_NAME + 1, MAX_NAME);
    endtask

    // ---------------------------------------------------------------------------
    // Backpressure on every port
    // ---------------------------------------------------------------------------

    static task test_backpressure();
      int     bank;
      int     bank_pool[$];
      int     held[$];
      int     hot[$];
      int     cold[$];
      int     first;
      int     mid;
      int     fixed;
      longint start;
      build_pool(160, 1, MAX_NAME, 6);
      walker_negative = 20;
      walker_error = 5;
      walker_stale = 3;

      // Random ready levels
      walker_delay_min = 0;
      walker_delay_max = 120;
      set_pattern(rsp_pattern, PATTERN_RANDOM, 60);
      set_pattern(miss_pattern, PATTERN_RANDOM, 50);
      traffic_lookup_percent = 85;
      traffic_inv_percent = 20;
      traffic_mode = 1;
      wait_edges(8000);

      // Bursts and a slow walker
      set_pattern(rsp_pattern, PATTERN_BURSTS, 0, 60, 30);
      set_pattern(miss_pattern, PATTERN_BURSTS, 0, 80, 20);
      walker_percent = 30;
      walker_delay_min = 20;
      walker_delay_max = 300;
      wait_edges(8000);
      drain(40000);

      // Responses held while both ports send to one bank and its fills arrive
      bank = random_range(0, BANKS - 1);
      walker_hold = 1'b1;
      for (int i = 0; i < 12; i++) begin
        held.push_back(random_key(1, MAX_NAME, bank, -1));
        lookup(held[i]);
      end
      wait_misses(12);
      for (int i = 0; i < 24; i++) bank_pool.push_back(random_key(1, MAX_NAME, bank, -1));
      pool = bank_pool;
      set_pattern(rsp_pattern, PATTERN_LOW);
      traffic_lookup_percent = 100;
      traffic_inv_percent = 100;
      traffic_mode = 1;
      walker_stale = 0;
      walker_percent = 100;
      walker_delay_min = 1;
      walker_delay_max = 10;
      wait_edges(20);
      walker_hold = 1'b0;
      wait_edges(300);
      traffic_mode = 0;
      wait_edges(100);
      set_pattern(rsp_pattern, PATTERN_HIGH);
      drain(40000);

      // Fill queue filled: with responses held, a bank's reserved response
      // space runs out and the fill at the queue's head waits, so all 128
      // words stay in the queue until rsp_ready rises again
      drain(40000);
      bank = random_range(0, BANKS - 1);
      walker_hold = 1'b1;
      held.delete();
      for (int i = 0; i < 12; i++) begin
        held.push_back(random_key(1, MAX_NAME, bank, -1));
        lookup(held[i]);
      end
      wait_misses(12);
      set_pattern(rsp_pattern, PATTERN_LOW);
      wait_edges(4);
      for (int i = 0; i < misses.size(); i++) begin
        if (misses[i].epoch == epoch && !misses[i].filled) directed_fill(i, edge_count + 4 + directed_fills.size(), KIND_POSITIVE);
      end
      for (int word = 12; word < FILL_CREDITS; word++) begin
        directed_stale(5'(word % MISS_ENTRIES), entry_generation[word % MISS_ENTRIES] ^ 7'h2A, 4'(word % 3), edge_count + 4 + word);
      end
      wait_edges(FILL_CREDITS + 200);
      if (walker_credits > FILL_CREDITS - 100) fail("fill queue words freed while their bank had no response space");
      set_pattern(rsp_pattern, PATTERN_HIGH);
      drain(40000);

      // Hits fill a bank's response FIFO while rsp_ready is low and fills
      // of that bank arrive, hits first and then fills first
      for (int round = 0; round < 4; round++) begin
        bank = random_range(0, BANKS - 1);
        hot.delete();
        distinct_keys(8, 1, MAX_NAME, bank, hot);
        cold = hot;
        distinct_keys(6, 1, MAX_NAME, bank, cold);
        for (int i = 0; i < 8; i++) void'(cold.pop_front());
        warm(hot, KIND_POSITIVE);
        walker_hold = 1'b1;
        first = misses.size() - 1;
        foreach (cold[i]) lookup(cold[i]);
        wait_misses(cold.size());
        set_pattern(rsp_pattern, PATTERN_LOW);
        wait_edges(4);
        start = edge_count + 4;
        foreach (cold[i]) begin
          wait_miss(cold[i], first, mid);
          directed_fill(mid, start + (round % 2 == 0 ? 10 : 0) + i, round < 2 ? KIND_POSITIVE : KIND_NEGATIVE);
        end
        for (int i = 0; i < 16; i++) lookup(hot[i % hot.size()], EXPECT_HIT, start + (round % 2 == 0 ? 0 : 6) + i);
        wait_edges(200);
        set_pattern(rsp_pattern, PATTERN_HIGH);
        drain(40000);
      end

      // Response order: hits wait in every bank behind a long hold, and
      // rsp_ready then stays high, rises in short bursts or toggles at random.
      // Every bank is known to wait after the hold, so the four responses
      // after the one at the port are fixed in every round.
      for (int round = 0; round < 6; round++) begin
        fixed = order_fixed;
        hot.delete();
        distinct_keys(ORDER_BANK_LOOKUPS, 1, MAX_NAME, -1, hot);
        warm(hot, KIND_POSITIVE);
        set_pattern(rsp_pattern, PATTERN_LOW);
        foreach (hot[i]) lookup(hot[i], EXPECT_HIT);
        wait_edges(hot.size() + ORDER_HOLD + 40);
        case (round % 3)
          0: set_pattern(rsp_pattern, PATTERN_HIGH);
          1: begin
            set_pattern(rsp_pattern, PATTERN_BURSTS, 0, ORDER_HOLD + 24, 3);
            rsp_pattern.low_min = ORDER_HOLD + 4;
          end
          default: set_pattern(rsp_pattern, PATTERN_RANDOM, 50);
        endcase
        start = edge_count;
        while (open_lookups > 0) begin
          @(negedge clk);
          if (edge_count - start > 4000) fail($sformatf("response order round %0d: %0d lookups unanswered", round, open_lookups));
        end
        if (order_fixed - fixed < BANKS) fail($sformatf("response order round %0d: only %0d responses had a fixed bank", round, order_fixed - fixed));
        drain();
      end

      // Refill under a toggling rsp_ready: once the hold has fixed the order,
      // every bank gets eight more hits, so the response buffers refill
      // while rsp_ready toggles every cycle, rises one cycle in three, falls
      // one cycle in three, or is drawn at random
      for (int round = 0; round < 4; round++) begin
        fixed = order_fixed;
        hot.delete();
        distinct_keys(ORDER_BANK_LOOKUPS, 1, MAX_NAME, -1, hot);
        warm(hot, KIND_POSITIVE);
        set_pattern(rsp_pattern, PATTERN_LOW);
        foreach (hot[i]) lookup(hot[i], EXPECT_HIT);
        wait_edges(hot.size() + ORDER_HOLD + 40);
        case (round)
          0: set_pattern(rsp_pattern, PATTERN_BURSTS, 0, 1, 1);
          1: begin
            set_pattern(rsp_pattern, PATTERN_BURSTS, 0, 2, 1);
            rsp_pattern.low_min = 2;
          end
          2: begin
            set_pattern(rsp_pattern, PATTERN_BURSTS, 0, 1, 2);
            rsp_pattern.high_min = 2;
          end
          default: set_pattern(rsp_pattern, PATTERN_RANDOM, 30);
        endcase
        for (int i = 0; i < 2 * hot.size(); i++) lookup(hot[i % hot.size()], EXPECT_HIT);
        start = edge_count;
        while (open_lookups > 0 || lookup_queue.size() > 0 || lkp_valid) begin
          @(negedge clk);
          if (edge_count - start > 4000) fail($sformatf("response refill round %0d: %0d lookups unanswered", round, open_lookups));
        end
        if (order_fixed - fixed < BANKS) fail($sformatf("response refill round %0d: only %0d responses had a fixed bank", round, order_fixed - fixed));
        drain();
      end
      $display("bench: %0d responses came from the bank that round robin fixed", order_fixed);

      // Miss port held while lookups miss
      build_pool(100, 1, MAX_NAME, 0);
      set_pattern(miss_pattern, PATTERN_LOW);
      traffic_lookup_percent = 100;
      traffic_inv_percent = 10;
      traffic_mode = 1;
      wait_edges(300);
      set_pattern(miss_pattern, PATTERN_BURSTS, 0, 8, 3);
      wait_edges(600);
      drain(40000);

      miss_port_sweep();
    endtask

    // ---------------------------------------------------------------------------
    // One bank at full rate
    // ---------------------------------------------------------------------------

    static task stream_bank(ref int list[$], input int expected);
      int     start_count;
      longint start_edge;
      int     accepted;
      for (int i = 0; i < 640; i++) lookup(list[i % list.size()], EXPECT_HIT);
      wait_edges(120);
      start_count = accepted_lookups_total;
      start_edge = edge_count;
      wait_until(start_edge + 400);
      accepted = accepted_lookups_total - start_count;
      if (accepted < expected - 2 || accepted > expected + 2) begin
        fail($sformatf("bank %0d took %0d lookups in 400 cycles, %0d expected (section 4.5)", keys[list[0]].bank, accepted, expected));
      end
      drain();
    endtask

    static task test_single_bank();
      int short_keys[$];
      int long_keys[$];
      for (int b = 0; b < BANKS; b++) begin
        short_keys.delete();
        long_keys.delete();
        distinct_keys(48, 1, SHORT_NAME, b, short_keys);
        warm(short_keys, KIND_POSITIVE);
        stream_bank(short_keys, 400);
        distinct_keys(32, SHORT_NAME + 1, MAX_NAME, b, long_keys);
        warm(long_keys, KIND_POSITIVE);
        stream_bank(long_keys, 200);
      end

      // Misses at full rate to one bank
      for (int i = 0; i < 160; i++) lookup(random_key(1, SHORT_NAME, 1, -1));
      walker_delay_min = 1;
      walker_delay_max = 4;
      drain(20000);
    endtask

    // ---------------------------------------------------------------------------
    // Hits among a stream of misses under a slow response port
    // ---------------------------------------------------------------------------

    static task test_hit_starve();
      int cached[$];
      int stream[$];
      int kid;
      int first;
      int b;
      int delay;
      int overtaken;
      int slowest;
      int slowest_delay;
      int slowest_overtaken;
      int overtaken_hit;
      int overtaken_count;

      // One cached short key a bank
      walker_negative = 0;
      walker_error = 0;
      for (b = 0; b < BANKS; b++) cached.push_back(random_key(1, SHORT_NAME, b, -1));
      warm(cached, KIND_POSITIVE);
      foreach (cached[i]) begin
        if (fills[keys[cached[i]].last_cached].status != ST_FILLED) fail("hit starve: warm-up fill not answered filled");
      end

      // Fresh keys stay out of the cached keys' sets, so that their fills
      // cannot evict them.
      for (int i = 0; i < 4000; i++) begin
        b = i % BANKS;
        kid = random_key(1, SHORT_NAME, b, -1);
        while (keys[kid].set == keys[cached[b]].set) kid = random_key(1, SHORT_NAME, b, -1);
        stream.push_back(kid);
      end

      // Misses one a cycle, a hit every 250
      set_pattern(miss_pattern, PATTERN_HIGH);
      set_pattern(rsp_pattern, PATTERN_BURSTS, 0, 3, 1);
      rsp_pattern.low_min = 3;
      walker_delay_min = 1;
      walker_delay_max = 1;
      first = lookups.size();
      foreach (stream[i]) begin
        if (i >= 100 && i <= 1850 && (i - 100) % 250 == 0) lookup(cached[(i - 100) / 250 % BANKS], EXPECT_HIT);
        lookup(stream[i], EXPECT_MISS);
      end
      while (lookup_queue.size() > 0 || lkp_valid) @(negedge clk);
      drain();

      // Wait of each hit and later lookups of its bank answered first
      slowest = -1;
      slowest_delay = 0;
      slowest_overtaken = 0;
      overtaken_hit = -1;
      overtaken_count = 0;
      for (int i = first; i < lookups.size(); i++) begin
        if (lookups[i].expectation != EXPECT_HIT) continue;
        b = keys[lookups[i].key].bank;
        delay = int'(lookups[i].answer_edge - lookups[i].cycle);
        overtaken = 0;
        for (int j = i + 1; j < lookups.size(); j++) begin
          if (keys[lookups[j].key].bank == b && lookups[j].cycle > lookups[i].cycle &&
              lookups[j].answer_edge < lookups[i].answer_edge) begin
            overtaken++;
          end
        end
        if (delay > slowest_delay) begin
          slowest = i;
          slowest_delay = delay;
          slowest_overtaken = overtaken;
        end
        if (overtaken > 0 && overtaken_hit < 0) begin
          overtaken_hit = i;
          overtaken_count = overtaken;
        end
      end
      $display("bench: slowest hit answered %0d cycles after its lookup, behind %0d later lookups of its bank",
               slowest_delay, slowest_overtaken);
      if (slowest_delay > HIT_WAIT_BOUND) begin
        fail($sformatf("hit of bank %0d (lookup at edge %0d) answered %0d cycles after its lookup, behind %0d later lookups of its bank; bound %0d (section 2.3)",
                       keys[lookups[slowest].key].bank, lookups[slowest].cycle, slowest_delay, slowest_overtaken,
                       HIT_WAIT_BOUND));
      end
      if (overtaken_hit >= 0) begin
        fail($sformatf("hit of bank %0d (lookup at edge %0d) answered after %0d later lookups of its bank (section 2.3)",
                       keys[lookups[overtaken_hit].key].bank, lookups[overtaken_hit].cycle, overtaken_count));
      end
    endtask

    // ---------------------------------------------------------------------------
    // Fill errors and stale fills
    // ---------------------------------------------------------------------------

    // A well-formed fill word for a pending miss is driven on fill_data with
    // fill_valid low for span edges, and then nothing: the lookup must stay
    // unanswered and no credit may return. The same idle words then run
    // straight into the real fill, whose word stays on fill_data for span
    // edges after its transfer. It must be answered once, with its own
    // child, and return one credit, and the next lookup must hit.
    static task idle_fill_case(int span, int kind);
      int          kid;
      int          lid;
      int          mid;
      int          fid;
      int          first_lookup;
      int          credits;
      int          words;
      int          seen;
      longint      fill_edge;
      logic [3:0]  fill_status;
      drain();
      kid = random_key(1, MAX_NAME, -1, -1);
      key_held[kid] = 1;
      first_lookup = lookups.size() - 1;
      lookup(kid);
      wait_accepted(kid, first_lookup, lid);
      wait_miss(kid, -1, mid);
      fill_status = kind == KIND_POSITIVE ? 4'd0 : 4'd1;
      idle_fill_word = pack_fill(5'(misses[mid].index), misses[mid].generation, fill_status, new_child());
      credits = credits_returned;
      words = words_accepted;

      // Idle words alone
      seen = idle_fill_edges;
      idle_fill_from = edge_count + 3;
      idle_fill_to = idle_fill_from + span - 1;
      wait_until(idle_fill_to + 40);
      if (idle_fill_edges - seen != span) fail($sformatf("idle fill word on fill_data for %0d of %0d edges", idle_fill_edges - seen, span));
      if (lookups[lid].state != 0) begin
        fail($sformatf("tag %0d answered from a fill word driven with fill_valid low", lookups[lid].tag));
      end
      if (credits_returned != credits || words_accepted != words) begin
        fail($sformatf("fill_credit pulsed %0d times for %0d idle fill words and no fill", credits_returned - credits, span));
      end

      // Idle words straight into the real fill, which then lingers
      seen = idle_fill_edges;
      idle_fill_from = edge_count + 3;
      idle_fill_to = idle_fill_from + span - 1;
      fill_edge = idle_fill_to + 1;
      fill_linger = span;
      directed_fill(mid, fill_edge, kind);
      wait_until(fill_edge + span + 40);
      fill_linger = 0;
      idle_fill_from = NEVER;
      idle_fill_to = NEVER;
      key_held.delete();
      drain();
      if (idle_fill_edges - seen != span) fail($sformatf("idle fill word on fill_data for %0d of %0d edges", idle_fill_edges - seen, span));
      fid = misses[mid].fill;
      if (fid < 0 || fills[fid].cycle != fill_edge) fail("idle fill word: real fill not sent at its planned edge");
      if (lookups[lid].state != 1 || lookups[lid].status != fill_status_cached(kind) ||
          (kind == KIND_POSITIVE && lookups[lid].child != fills[fid].child)) begin
        fail($sformatf("tag %0d answered status %0d child %h after idle fill words, expected status %0d child %h",
                       lookups[lid].tag, lookups[lid].status, lookups[lid].child, fill_status_cached(kind), fills[fid].child));
      end
      if (words_accepted != words + 1 || credits_returned != credits + 1) begin
        fail($sformatf("one fill with idle words around it returned %0d credits", credits_returned - credits));
      end
      lookup(kid, EXPECT_HIT);
      drain();
    endtask

    static task test_fill_error();
      int           kid;
      int           mid;
      int           index;
      int           held[$];
      longint       start;
      directed_fill_t fill;

      // Every walker error code
      for (int status = 2; status < 16; status++) begin
        kid = random_key(1, MAX_NAME, -1, -1);
        key_held[kid] = 1;
        lookup(kid);
        wait_miss(kid, -1, mid);
        fill.miss = mid;
        fill.at_edge = edge_count + 3;
        fill.kind = -1;
        fill.fill_status = 4'(status);
        fill.stale = 1'b0;
        fill.index = 5'(misses[mid].index);
        fill.generation = misses[mid].generation;
        directed_fills.push_back(fill);
        wait_edges(30);
        key_held.delete();
        drain();
        if (fills[misses[mid].fill].status != ST_FILL_ERROR) fail($sformatf("fill status %0d not answered as a walker error", status));
        lookup(kid, EXPECT_MISS);
        drain();
      end

      // Negative fills carry a nonzero child word
      walker_negative = 100;
      for (int i = 0; i < 12; i++) lookup(random_key(1, MAX_NAME, -1, -1));
      drain();
      walker_negative = 0;

      // Fill words with fill_valid low
      for (int span = 1; span <= 64; span *= 4) begin
        idle_fill_case(span, KIND_POSITIVE);
        idle_fill_case(span + 1, KIND_NEGATIVE);
      end

      // Wrong generation on a pending entry, then the real fill
      for (int i = 0; i < 6; i++) begin
        kid = random_key(1, MAX_NAME, -1, -1);
        key_held[kid] = 1;
        lookup(kid);
        wait_miss(kid, -1, mid);
        directed_stale(5'(misses[mid].index), misses[mid].generation ^ 7'(1 << (i % 7)), 4'(i % 3), edge_count + 3);
        directed_fill(mid, edge_count + 8, KIND_POSITIVE);
        wait_edges(30);
        key_held.delete();
        drain();
      end

      // Index not pending
      for (int i = 0; i < MISS_ENTRIES; i++) begin
        if (entry_known[i] && entry_miss[i] < 0) directed_stale(5'(i), entry_generation[i], 4'(i % 3), edge_count + 3 + i);
      end
      wait_edges(60);
      drain();

      // All 128 credits spent at once: 32 real fills among 96 stale words
      walker_hold = 1'b1;
      for (int i = 0; i < MISS_ENTRIES; i++) begin
        held.push_back(random_key(1, MAX_NAME, -1, -1));
        lookup(held[i]);
      end
      wait_misses(MISS_ENTRIES);
      start = edge_count + 4;
      index = 0;
      for (int word = 0; word < FILL_CREDITS; word++) begin
        if (word % 4 == 3) begin
          for (int m = misses.size() - 1; m >= 0; m--) begin
            if (misses[m].epoch == epoch && !misses[m].filled && misses[m].key == held[index]) begin
              directed_fill(m, start + word, KIND_POSITIVE);
              break;
            end
          end
          index++;
        end else begin
          directed_stale(5'(word % MISS_ENTRIES), entry_generation[word % MISS_ENTRIES] ^ 7'h55, 4'(word % 16), start + word);
        end
      end
      wait_edges(200);
      drain();

      // Random errors and stale words
      build_pool(120, 1, MAX_NAME, 4);
      walker_error = 30;
      walker_negative = 20;
      walker_stale = 15;
      set_pattern(rsp_pattern, PATTERN_RANDOM, 70);
      traffic_lookup_percent = 70;
      traffic_inv_percent = 15;
      traffic_mode = 1;
      wait_edges(8000);
      drain();
    endtask

    // ---------------------------------------------------------------------------
    // Register ring
    // ---------------------------------------------------------------------------

    static task counter_workload();
      int list[$];
      int positive[$];
      int negative[$];
      distinct_keys(4, 1, MAX_NAME, -1, list);
      positive = list;
      distinct_keys(2, 1, MAX_NAME, -1, list);
      for (int i = positive.size(); i < list.size(); i++) negative.push_back(list[i]);
      warm(positive, KIND_POSITIVE);
      warm(negative, KIND_NEGATIVE);
      foreach (positive[i]) begin
        lookup(positive[i], EXPECT_HIT);
        lookup(positive[i], EXPECT_HIT);
      end
      foreach (negative[i]) lookup(negative[i], EXPECT_HIT);
      drain();
      for (int i = 0; i < positive.size(); i += 2) invalidate(positive[i]);
      invalidate(negative[0]);
      for (int i = 0; i < 6; i++) invalidate(random_key(1, MAX_NAME, -1, -1));
      wait_edges(30);
      for (int i = 0; i < positive.size(); i += 2) lookup(positive[i], EXPECT_MISS);
      lookup(negative[0], EXPECT_MISS);
      walker_error = 25;
      walker_negative = 25;
      for (int i = 0; i < 24; i++) lookup(random_key(1, MAX_NAME, -1, -1));
      directed_stale(5'd3, entry_generation[3], 4'd0, edge_count + 200);
      walker_stale = 5;
      wait_edges(400);
      drain();
      walker_error = 0;
      walker_negative = 0;
    endtask

    static task test_ring();
      int          list[$];
      int          positive[$];
      int          negative[$];
      logic [31:0] data;

      // Every register after each reset, written and read back
      register_walks();

      // Counts that no node serves
      for (int hop = 5; hop <= 6; hop++) begin
        for (int number = 0; number < 16; number++) begin
          void'(ring_request(1'b1, 3'(hop), number, 32'hFFFF_FFFF));
          void'(ring_request(1'b0, 3'(hop), number, random32()));
        end
      end
      check_registers(1'b0);

      // Counters against the scoreboard, read while traffic runs
      ring_background = 40;
      counter_workload();
      check_registers(1'b1);
      build_pool(100, 1, MAX_NAME, 3);
      walker_negative = 20;
      walker_error = 5;
      traffic_lookup_percent = 60;
      traffic_inv_percent = 20;
      traffic_mode = 1;
      wait_edges(1500);
      drain();
      check_registers(1'b1);

      // Cache disabled, then negative entries disabled
      distinct_keys(2, 1, MAX_NAME, -1, list);
      positive = list;
      distinct_keys(2, 1, MAX_NAME, -1, list);
      for (int i = positive.size(); i < list.size(); i++) negative.push_back(list[i]);
      warm(positive, KIND_POSITIVE);
      warm(negative, KIND_NEGATIVE);
      ring_write(0, MAP_TOP_CONTROL, 32'h2);
      wait_edges(bound_edges + 4);
      foreach (list[i]) lookup(list[i], EXPECT_MISS);
      traffic_mode = 1;
      wait_edges(600);
      drain();
      ring_write(0, MAP_TOP_CONTROL, 32'h1);
      wait_edges(bound_edges + 4);
      foreach (negative[i]) lookup(negative[i], EXPECT_MISS);
      traffic_mode = 1;
      wait_edges(600);
      drain();
      ring_write(0, MAP_TOP_CONTROL, 32'h3);
      wait_edges(bound_edges + 4);
      traffic_mode = 1;
      wait_edges(400);
      drain();
      check_registers(1'b1);

      // Counter holds: the top's, then one bank's
      ring_write(0, MAP_TOP_CONTROL, 32'h7);
      wait_edges(2 * bound_edges + 20);
      traffic_mode = 1;
      wait_edges(500);
      drain();
      check_registers(1'b1);
      ring_write(0, MAP_TOP_CONTROL, 32'h3);
      wait_edges(bound_edges + 4);
      traffic_mode = 1;
      wait_edges(500);
      drain();
      check_registers(1'b1);
      for (int bank = 0; bank < BANKS; bank += 3) begin
        ring_write(bank + 1, MAP_BANK_CONTROL, 32'h1);
        wait_edges(2 * bound_edges + 20);
        traffic_mode = 1;
        wait_edges(400);
        drain();
        check_registers(1'b1);
        ring_write(bank + 1, MAP_BANK_CONTROL, 32'h0);
        wait_edges(bound_edges + 4);
        traffic_mode = 1;
        wait_edges(400);
        drain();
        check_registers(1'b1);
      end
      ring_background = 0;
      ring_read(0, MAP_TOP_IDENTIFICATION, data);
      if (data != node_register(0, MAP_TOP_IDENTIFICATION).reset) fail("identification register");
    endtask

    // ---------------------------------------------------------------------------
    // Resets
    // ---------------------------------------------------------------------------

    static task offer_across_reset();
      lookup(pool[random_range(0, pool.size() - 1)]);
      invalidate(pool[random_range(0, pool.size() - 1)]);
      expect_open_lookup = 1'b1;
      expect_open_inv = 1'b1;
    endtask

    // Core reset while four fills of one set wait in their bank, the later
    // ones behind the earlier writes. Two pairs of fresh misses follow, the
    // second once the first is answered, and each must get one response.
    // The bank must have taken a multiple of four fills since its last reset.
    static task fill_buffer_reset(ref int group[$], input int offset);
      int     mid;
      int     first;
      int     bank;
      longint fill_edge;
      bank = keys[group[0]].bank;
      walker_hold = 1'b1;
      first = misses.size() - 1;
      foreach (group[i]) lookup(group[i]);
      wait_misses(group.size());
      fill_edge = edge_count + 4;
      foreach (group[i]) begin
        wait_miss(group[i], first, mid);
        directed_fill(mid, fill_edge + i, KIND_POSITIVE);
      end
      wait_until(fill_edge + offset);
      core_reset_pulse(CORE_RESET_MIN);
      while (open_edge == NEVER) @(negedge clk);
      wait_until(open_edge);
      walker_hold = 1'b0;
      for (int pair = 0; pair < 2; pair++) begin
        lookup(random_key(1, SHORT_NAME, bank, -1));
        lookup(random_key(1, SHORT_NAME, bank, -1));
        drain();
      end
    endtask

    // Core reset whose first low sample is at edge first. A lookup of a
    // fresh key in the bank and an invalidation of kid wait at the ports
    // through the reset, so that both are offered at R + 4.
    static task reset_at(longint first, int bank, int kid);
      if (edge_count >= first) fail("bench planned a core reset in the past");
      wait_until(first - 1);
      rst_n = 1'b0;
      wait_edges(4);
      lookup(random_key(1, MAX_NAME, bank, -1), EXPECT_MISS);
      invalidate(kid);
      expect_open_lookup = 1'b1;
      expect_open_inv = 1'b1;
      wait_edges(CORE_RESET_MIN - 4);
      rst_n = 1'b1;
      while (open_edge == NEVER) @(negedge clk);
      if (reset_f != first) fail($sformatf("bench: core reset sampled at edge %0d, planned at %0d", reset_f, first));
    endtask

    // A lookup of kid accepted by edge F + 1 is lost, and its miss word may
    // not leave after F + 1 (section 5.1)
    static function void check_reset_lost(int kid);
      bit later;
      later = 1'b0;
      foreach (lookups[i]) begin
        if (lookups[i].key != kid) continue;
        if (lookups[i].cycle > reset_f + 1) later = 1'b1;
        else if (lookups[i].state != 2) fail($sformatf("core reset at edge %0d: lookup at edge %0d not lost", reset_f, lookups[i].cycle));
      end
      foreach (misses[i]) begin
        if (!later && misses[i].key == kid && misses[i].cycle > reset_f + 1) begin
          fail($sformatf("core reset at edge %0d: miss word of a lost lookup sent at edge %0d", reset_f, misses[i].cycle));
        end
      end
    endfunction

    // Lookup of a fresh key at edge t, F + 1 at t + delay: the reset meets
    // the lookup in its bank, its miss in assembly or at the port, at its
    // transfer, or at the walker, whose fill then arrives after the reset
    static task reset_miss_case(bit long_name, int delay);
      int     kid;
      longint start;
      kid = random_key(long_name ? SHORT_NAME + 1 : 1, long_name ? MAX_NAME : SHORT_NAME, delay % BANKS, -1);
      walker_hold = 1'b1;
      start = edge_count + 4;
      lookup(kid, EXPECT_MISS, start);
      reset_at(start + delay - 1, keys[kid].bank, kid);
      wait_until(open_edge + 20);
      drain();
      check_reset_lost(kid);
    endtask

    // Position + 1 words park at the miss port with miss_ready low, which
    // rises at edge X. F + 1 is X + step, so the reset meets the last word
    // at the port with ready low, in each place of the queue, at its
    // transfer and after it.
    static task reset_parked_case(int position, int step);
      int     parked[$];
      bit     long_name;
      longint rise;
      walker_hold = 1'b1;
      set_pattern(miss_pattern, PATTERN_LOW);
      for (int i = 0; i <= position; i++) begin
        long_name = (i + step + 2) % 2 == 1;
        parked.push_back(random_key(long_name ? SHORT_NAME + 1 : 1, long_name ? MAX_NAME : SHORT_NAME,
                                    (position + step + i + 4) % BANKS, -1));
        lookup(parked[i], EXPECT_MISS);
      end
      wait_edges(40);
      rise = edge_count + 6;
      plan_miss_ready(edge_count + 2, int'(rise - edge_count - 2), 1'b0);
      set_pattern(miss_pattern, PATTERN_HIGH);
      reset_at(rise + step - 1, keys[parked[position]].bank, parked[position]);
      wait_until(open_edge + 20);
      drain();
      foreach (parked[i]) check_reset_lost(parked[i]);
    endtask

    // The fill of a sent miss arrives lead edges before F, so that the reset
    // meets it in the fill queue or on its way to the bank
    static task reset_fill_case(int lead);
      int     kid;
      int     mid;
      int     first_miss;
      longint first;
      kid = random_key(1, MAX_NAME, lead % BANKS, -1);
      walker_hold = 1'b1;
      first_miss = misses.size() - 1;
      lookup(kid, EXPECT_MISS);
      wait_miss(kid, first_miss, mid);
      first = edge_count + 12;
      directed_fill(mid, first - lead, lead % 2 == 0 ? KIND_POSITIVE : KIND_NEGATIVE);
      reset_at(first, keys[kid].bank, kid);
      wait_until(open_edge + 20);
      drain();
      check_reset_lost(kid);
    endtask

    static task reset_miss_sweep();
      int latency_short;
      int latency_long;
      miss_latency(1, SHORT_NAME, latency_short);
      miss_latency(SHORT_NAME + 1, MAX_NAME, latency_long);
      if (verbose) $display("bench: miss reset sweep from edge %0d", edge_count);
      walker_return_old = 1'b1;
      for (int delay = 0; delay <= latency_short + 2; delay++) reset_miss_case(1'b0, delay);
      for (int delay = 0; delay <= latency_long + 2; delay++) reset_miss_case(1'b1, delay);
      for (int position = 0; position < 3; position++) begin
        for (int step = -1; step <= position + 1; step++) reset_parked_case(position, step);
      end
      for (int lead = 0; lead <= 8; lead++) reset_fill_case(lead);
    endtask

    // A core reset while one or two invalidations of cached keys wait in
    // the skid behind a starved bank, with F at step + 1 edges after the
    // last of them was accepted. With depth 2 a third word is in the port
    // register and a fourth waits with inv_valid held. The held words are
    // lost (section 5.1). From R + 4 the held keys and four fresh long keys
    // of one bank are looked up at one a cycle, and three spare keys and
    // then the fresh keys are invalidated behind them, so that the skid
    // takes words at once. The held keys' fills must be cached, and a fresh
    // key's fill must be cached exactly when its invalidation was accepted
    // no later than its lookup (section 4.2).
    static task held_reset_case(ref int starved[$], input int starved_bank, input int depth, input int step);
      int     list[$];
      int     held [2];
      int     fresh[$];
      int     spare[$];
      int     warm_list[$];
      int     first_inv;
      int     first_lookup;
      int     lid;
      int     fresh_bank;
      longint last;
      longint inv_edge;
      list = starved;
      distinct_keys(1, 1, MAX_NAME, -1, list);
      held[0] = -1;
      held[1] = -1;
      for (int i = starved.size(); i < list.size(); i++) begin
        if (keys[list[i]].bank == starved_bank) held[0] = list[i];
        else if (held[1] < 0) held[1] = list[i];
      end
      warm_list = starved;
      warm_list.push_back(held[0]);
      warm_list.push_back(held[1]);
      warm(warm_list, KIND_POSITIVE);
      starve(starved);

      // Words held, then the reset
      first_inv = invs.size();
      invalidate(held[0]);
      if (depth == 2) begin
        invalidate(held[1]);
        invalidate(random_key(1, MAX_NAME, -1, -1));
        invalidate(random_key(1, MAX_NAME, -1, -1));
      end
      while (invs.size() < first_inv + (depth == 2 ? 3 : 1)) @(negedge clk);
      last = invs[invs.size() - 1].cycle;
      wait_until(last + step);
      if (invs.size() != first_inv + (depth == 2 ? 3 : 1)) fail("held reset: a word was accepted behind the held ones");
      rst_n = 1'b0;
      wait_edges(4);
      fresh_bank = (starved_bank + 1 + step) % BANKS;
      lookup(held[0], EXPECT_MISS);
      lookup(held[1], EXPECT_MISS);
      for (int i = 0; i < 4; i++) fresh.push_back(random_key(SHORT_NAME + 1, MAX_NAME, fresh_bank, -1));
      for (int i = 0; i < 3; i++) spare.push_back(random_key(1, MAX_NAME, fresh_bank, -1));
      foreach (fresh[i]) lookup(fresh[i], EXPECT_MISS);
      foreach (spare[i]) invalidate(spare[i]);
      foreach (fresh[i]) invalidate(fresh[i]);
      expect_open_lookup = 1'b1;
      expect_open_inv = 1'b1;
      wait_edges(CORE_RESET_MIN - 4);
      rst_n = 1'b1;
      while (open_edge == NEVER) @(negedge clk);
      if (reset_f != last + step + 1) fail("held reset: reset not sampled at its planned edge");
      first_inv = invs.size();
      first_lookup = lookups.size() - 1;
      drain();

      // Held words lost, fresh words kept in port order
      for (int i = 0; i < 2; i++) begin
        wait_accepted(held[i], first_lookup, lid);
        if (lookups[lid].state != 1 || !status_is_cached(lookups[lid].status)) begin
          fail($sformatf("held reset: key %0d, whose invalidation waited in the skid at the reset, was answered %0d after it, not cached",
                         i, lookups[lid].status));
        end
      end
      foreach (fresh[i]) begin
        wait_accepted(fresh[i], first_lookup, lid);
        inv_edge = inv_accept_edge(fresh[i], first_inv);
        if (inv_edge < 0) fail("held reset: invalidation after the reset not accepted");
        if (status_is_cached(lookups[lid].status) != (inv_edge <= lookups[lid].cycle)) begin
          fail($sformatf("held reset: lookup at edge %0d, invalidation at edge %0d, status %0d (section 4.2)",
                         lookups[lid].cycle, inv_edge, lookups[lid].status));
        end
      end
      lookup(held[0], EXPECT_HIT);
      lookup(held[1], EXPECT_HIT);
      foreach (fresh[i]) lookup(fresh[i]);
      drain();
    endtask

    static task held_reset_cases();
      int starved[$];
      int starved_bank;
      for (int depth = 1; depth <= 2; depth++) begin
        for (int step = 0; step < 3; step++) begin
          starved.delete();
          starved_bank = depth;
          distinct_keys(8, 1, SHORT_NAME, starved_bank, starved);
          if (step == 0) begin
            warm(starved, KIND_POSITIVE);
            starve_calibrate(starved);
          end
          held_reset_case(starved, starved_bank, depth, step);
        end
      end
    endtask

    static task test_reset_core();
      int lengths [10] = '{CORE_RESET_MIN, CORE_RESET_MIN, 47, CORE_RESET_MIN, 64, CORE_RESET_MIN, 33, CORE_RESET_MIN, 40, CORE_RESET_MIN};
      int group[$];

      // Every bank's fill buffer, the reset swept over its fills
      for (int bank = 0; bank < BANKS; bank++) begin
        group.delete();
        group.push_back(random_key(1, SHORT_NAME, bank, -1));
        for (int i = 1; i < 4; i++) group.push_back(random_key(1, SHORT_NAME, bank, keys[group[0]].set));
        for (int offset = 3; offset <= 10; offset++) fill_buffer_reset(group, offset);
      end
      reset_miss_sweep();
      held_reset_cases();

      build_pool(120, 1, MAX_NAME, 4);
      walker_negative = 15;
      walker_error = 5;
      walker_stale = 2;
      walker_return_old = 1'b1;
      walker_ignored = 40;
      ring_background = 30;
      for (int round = 0; round < 10; round++) begin
        if (round == 2) begin
          drain();
          ring_write(0, MAP_TOP_CONTROL, 32'h2);
          wait_edges(bound_edges + 4);
        end
        walker_delay_min = 10;
        walker_delay_max = 300;
        set_pattern(rsp_pattern, PATTERN_RANDOM, 70);
        set_pattern(miss_pattern, PATTERN_RANDOM, 60);
        traffic_lookup_percent = 70;
        traffic_inv_percent = 15;
        traffic_mode = 1;
        wait_edges(random_range(300, 1500));
        traffic_mode = 0;
        fork
          core_reset_pulse(lengths[round]);
          begin
            wait_edges(lengths[round] - 4);
            offer_across_reset();
          end
        join
        traffic_mode = 1;
        wait_edges(random_range(200, 800));
        if (round == 2) begin
          drain();
          ring_write(0, MAP_TOP_CONTROL, 32'h3);
          wait_edges(bound_edges + 4);
        end
      end
      drain(40000);
    endtask

    static task test_reset_ring();
      build_pool(100, 1, MAX_NAME, 2);
      walker_negative = 25;
      walker_error = 5;
      ring_background = 80;
      for (int round = 0; round < 8; round++) begin
        ring_write(0, MAP_TOP_CONTROL, round % 2 == 0 ? 32'h1 : 32'h2);
        ring_write(2, MAP_BANK_CONTROL, 32'h0);
        wait_edges(bound_edges + 4);
        set_pattern(rsp_pattern, PATTERN_RANDOM, 80);
        traffic_lookup_percent = 60;
        traffic_inv_percent = 15;
        traffic_mode = 1;
        wait_edges(random_range(200, 700));
        ring_inject_in_reset = 1'b1;
        ring_first_access = 1'b1;
        ring_reset_pulse(round == 3 ? 11 : RING_RESET_MIN + round % 2);
        while (ring_edge < ring_open + 2) @(negedge clk);
        ring_inject_in_reset = 1'b0;
        wait_edges(random_range(200, 500));
        check_registers(1'b0);
      end
      drain(40000);
      wait_edges(2 * bound_edges);
    endtask

    static task test_reset_both();
      int          id;
      int          order;
      int          gap;
      int          spot[$];
      logic [31:0] value;
      logic [31:0] values [4] = '{32'h2, 32'h1, 32'h7, 32'h3};
      build_pool(100, 1, MAX_NAME, 2);
      walker_negative = 15;
      walker_error = 5;
      walker_return_old = 1'b1;
      ring_background = 30;

      // Reset start swept over every clk cycle of a control crossing
      for (int offset = 0; offset <= bound_edges; offset++) begin
        set_pattern(rsp_pattern, PATTERN_RANDOM, 75);
        walker_delay_min = 5;
        walker_delay_max = 150;
        traffic_lookup_percent = 60;
        traffic_inv_percent = 15;
        traffic_mode = 1;
        wait_edges(random_range(40, 200));
        value = values[random_range(0, 3)];
        id = ring_request(1'b1, 3'd0, MAP_TOP_CONTROL, value);
        while (!ring_txns[id].served) @(negedge clk);
        wait_until(ring_txns[id].serve_clk + offset);
        order = random_range(0, 2);
        gap = order == 0 ? 0 : random_range(1, 40);
        ring_inject_in_reset = 1'b1;
        ring_first_access = 1'b1;
        fork
          begin
            if (order == 2) wait_edges(gap);
            core_reset_pulse(CORE_RESET_MIN);
          end
          begin
            if (order == 1) wait_edges(gap);
            ring_reset_pulse(RING_RESET_MIN);
          end
          begin
            wait_edges((order == 2 ? gap : 0) + CORE_RESET_MIN - 4);
            offer_across_reset();
          end
        join
        while (ring_edge < ring_open + 2) @(negedge clk);
        ring_inject_in_reset = 1'b0;
        wait_edges(bound_edges + 20);
        if (offset % 16 == 0) begin
          check_registers(1'b0);
        end else begin
          spot.delete();
          spot.push_back(ring_request(1'b0, 3'd0, MAP_TOP_CONTROL, 32'h0));
          spot.push_back(ring_request(1'b0, 3'(random_range(1, 4)), MAP_BANK_CONTROL, 32'h0));
          spot.push_back(ring_request(1'b0, 3'd0, random_range(MAP_TOP_LOOKUPS_ACCEPTED, MAP_TOP_RESPONSES_SENT), 32'h0));
          spot.push_back(ring_request(1'b0, 3'(random_range(1, 4)), random_range(MAP_BANK_LOOKUPS, MAP_BANK_FILLS_NOT_CACHED), 32'h0));
          foreach (spot[i]) ring_wait(spot[i]);
        end
      end

      // Last epoch without any hold, so that the final counts are exact
      drain(40000);
      ring_write(0, MAP_TOP_CONTROL, 32'h3);
      wait_edges(2 * bound_edges + 20);
      core_reset_pulse(CORE_RESET_MIN);
      wait_edges(10);
      traffic_mode = 1;
      wait_edges(300);
      drain(40000);
    endtask

    // ---------------------------------------------------------------------------
    // Dispatch
    // ---------------------------------------------------------------------------

    static task run_test();
      case (test_name)
        "throughput":   test_throughput();
        "latency":      test_latency();
        "virus":        test_virus();
        "inv_race":     test_inv_race();
        "miss_full":    test_miss_full();
        // The backpressure run also covers hit_starve, because the sign-off
        // bench allows at most twelve runs.
        "backpressure": begin
          test_backpressure();
          test_hit_starve();
        end
        "single_bank":  test_single_bank();
        "hit_starve":   test_hit_starve();
        "fill_error":   test_fill_error();
        "ring":         test_ring();
        "reset_core":   test_reset_core();
        "reset_ring":   test_reset_ring();
        "reset_both":   test_reset_both();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

  endclass

  always @(posedge clk) if (!finished) bench::core_edge();

  // Inputs change a quarter period after the edge, clear of every sampling edge
  always @(posedge clk) begin
    #(period_ns / 4.0);
    lkp_valid = next_lkp_valid;
    lkp_data = next_lkp_data;
    wire_lookup = next_lookup;
    inv_valid = next_inv_valid;
    inv_data = next_inv_data;
    wire_inv = next_inv;
    rsp_ready = next_rsp_ready;
    miss_ready = next_miss_ready;
    fill_valid = next_fill_valid;
    fill_data = next_fill_data;
    wire_fill = next_fill;
  end

  always @(posedge ring_clk) if (!finished) bench::ring_step();

  always @(posedge ring_clk) begin
    #(ring_period_ns / 4.0);
    ring_in_valid = next_ring_valid;
    ring_in_data = next_ring_data;
    ring_wire_txn = next_ring_txn;
    ring_rst_n = next_ring_rst_n;
  end

  // ===========================================================================
  // Start
  // ===========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9375;
    if (!$value$plusargs("test=%s", test_name)) test_name = "backpressure";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    random_state = 64'h0123_4567_89AB_CDEF ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    bound_edges = int'($ceil(CROSSING_RING * ring_period_ns / period_ns)) + 2;
    for (int t = 0; t < 4096; t++) begin
      tag_lookup[t] = -1;
      tag_busy[t] = 1'b0;
    end
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      entry_miss[i] = -1;
      entry_known[i] = 1'b0;
      entry_generation[i] = 7'h0;
      entry_resets[i] = 0;
    end
    for (int i = 0; i < BANKS * SETS; i++) begin
      set_epoch[i] = -1;
      set_pairs[i] = 0;
    end
    for (int n = 0; n < RING_NODES; n++) ring_control[n] = bench::control_reset_value(n);
    control_before_ring_reset = 3'(bench::control_reset_value(0));
    for (int b = 0; b < BANKS; b++) begin
      bank_held[b] = 1'b0;
      bank_held_since[b] = 0;
      bank_hold_unsure_until[b] = -1;
      bank_released[b] = -NEVER;
      bank_open[b] = 0;
      bank_open_fills[b] = 0;
      bank_latest_answered[b] = -1;
      bench::clear_bank_counts(b);
    end
    bench::clear_top_counts();
    for (int c = 0; c < COUNTERS; c++) counter_base[c] = NEVER;
    bench::set_pattern(rsp_pattern, PATTERN_HIGH);
    bench::set_pattern(miss_pattern, PATTERN_HIGH);
    next_lkp_valid = 1'b0;
    next_inv_valid = 1'b0;
    next_fill_valid = 1'b0;
    next_ring_valid = 1'b0;
    next_ring_rst_n = 1'b0;
    next_rsp_ready = 1'b1;
    next_miss_ready = 1'b1;
    next_lkp_data = '0;
    next_inv_data = '0;
    next_fill_data = '0;
    next_ring_data = '0;
    next_lookup = '{0, EXPECT_AUTO, 0};
    next_inv = '{0, 0};
    wire_lookup = next_lookup;
    wire_inv = next_inv;
    next_fill = '{-1, 5'h0, 7'h0, 4'h0, 64'h0, 1'b1};
    wire_fill = next_fill;

    hash_init();
    model_error = hash_self_check();
    if (model_error != "") bench::fail($sformatf("reference hash: %s", model_error));
    bench::kernel_init();

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(ring_phase_ns);
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
    join_none

    // Power-up reset, both domains, longer than the minimum lengths
    // The ring reset must have been low for its minimum length before rst_n
    // ends, so that the core starts with the ring's configuration.
    repeat (40) @(negedge clk);
    while (ring_edge < RING_RESET_MIN + 1) @(negedge clk);
    rst_n = 1'b1;
    while (open_edge == NEVER) @(negedge clk);
    bench::wait_until(open_edge + 2);
    while (!(ring_rst_n && ring_edge >= ring_open)) @(negedge clk);

    if (verbose) $display("bench: reset done at edge %0d, ring edge %0d", edge_count, ring_edge);
    bench::run_test();
    bench::finish_test();
  end

endmodule