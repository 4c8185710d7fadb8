// =============================================================================
// dnlc_xcheck_tb.sv  Four-state check of dnlc_top outputs after reset
// =============================================================================

`timescale 1ns/1fs

module dnlc_xcheck_tb;

  import dnlc_pkg::*;

  localparam real CLK_PERIOD  = 0.9375;
  localparam real RING_PERIOD = 10.0;
  localparam int  IDLE_CYCLES = 300;
  localparam int  TAIL_CYCLES = 300;
  localparam int  KEYS        = 8;
  localparam int  FILL_DELAY  = 20;

  // ===========================================================================
  // Run control
  // ===========================================================================

  // A length of 0 leaves that reset out, which the self-test uses
  int core_reset_cycles = 32;
  int ring_reset_cycles = 8;

  bit released = 1'b0;
  int cycle    = 0;

  // ===========================================================================
  // Ports
  // ===========================================================================

  // Every input stays X until the bench drives it
  logic                   clk;
  logic                   rst_n;
  logic                   lkp_valid;
  logic [PORT_W-1:0]      lkp_data;
  logic                   lkp_ready;
  logic                   inv_valid;
  logic [PORT_W-1:0]      inv_data;
  logic                   inv_ready;
  logic                   rsp_valid;
  logic [RSP_W-1:0]       rsp_data;
  logic                   rsp_ready;
  logic                   miss_valid;
  logic [PORT_W-1:0]      miss_data;
  logic                   miss_ready;
  logic                   fill_valid;
  logic [FILL_W-1:0]      fill_data;
  logic                   fill_credit;
  logic                   ring_clk;
  logic                   ring_rst_n;
  logic                   ring_in_valid;
  logic [RING_W-1:0]      ring_in_data;
  logic                   ring_out_valid;
  logic [RING_W-1:0]      ring_out_data;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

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
  // Clocks
  // ===========================================================================

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  // Offset, so that no ring edge meets a clk edge
  initial begin
    ring_clk = 1'b0;
    #0.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // ===========================================================================
  // Registers without reset
  // ===========================================================================

  // The miss entries' generation counts are left out of rst_n on purpose
  // (Interface specification, section 2.4). Silicon holds some value in
  // them when the reset ends, and the fill compare then matches its own
  // echo, so they take random known values as rst_n rises. Before that,
  // unknown inputs clock them with unknown data. Every other register keeps
  // what the reset gave it.
  for (genvar entry = 0; entry < dnlc_pkg::MISS_ENTRIES; entry++) begin : g_seed
    initial begin
      @(posedge rst_n);
      dut.u_miss_table.g_entry[entry].generation = $urandom;
    end
  end

  // ===========================================================================
  // Output checks
  // ===========================================================================

  // Control outputs, checked at every clk edge after reset:
  //   lkp_ready       lookup handshake
  //   inv_ready       invalidation handshake
  //   rsp_valid       response handshake
  //   miss_valid      miss handshake
  //   fill_credit     walker credit return
  //   ring_out_valid  ring packet qualifier
  //   scan_out        scan chain outputs, every bit
  // Data outputs, checked only at edges where their valid is high:
  //   rsp_data        payload of rsp_valid, status field included
  //   miss_data       payload of miss_valid
  //   ring_out_data   payload of ring_out_valid
  localparam int CONTROL_OUTPUTS  = 7;
  localparam int CONTROL_BITS     = 6 + SCAN_CHAINS;
  localparam int OUTPUTS          = CONTROL_OUTPUTS + 3;
  localparam int REPORTS_PER_PORT = 3;

  string output_name [OUTPUTS] = '{"lkp_ready", "inv_ready", "rsp_valid", "miss_valid", "fill_credit",
                                   "ring_out_valid", "scan_out", "rsp_data", "miss_data", "ring_out_data"};
  int    unknown_edges [OUTPUTS];
  int    first_unknown [OUTPUTS];
  int    payload_samples = 0;

  // Unknown bits as ranges, most significant first
  function automatic string unknown_bits(input logic [PORT_W-1:0] value, input int width);
    string text;
    int    high;
    text = "";
    high = -1;
    for (int i = width - 1; i >= -1; i--) begin
      if (i >= 0 && value[i] !== 1'b0 && value[i] !== 1'b1) begin
        if (high < 0)
          high = i;
      end
      else if (high >= 0) begin
        if (text != "")
          text = {text, ","};
        if (high == i + 1)
          text = {text, $sformatf("%0d", high)};
        else
          text = {text, $sformatf("%0d:%0d", high, i + 1)};
        high = -1;
      end
    end
    return text;
  endfunction

  task automatic check_output(input int port, input logic [PORT_W-1:0] value, input int width);
    if (^value === 1'bx) begin
      if (unknown_edges[port] == 0)
        first_unknown[port] = cycle;
      unknown_edges[port]++;
      if (unknown_edges[port] <= REPORTS_PER_PORT)
        $display("ERROR cycle %0d: %s is unknown in bits %s", cycle, output_name[port], unknown_bits(value, width));
    end
  endtask

  task automatic check_payload(input int port, input logic valid, input logic [PORT_W-1:0] value, input int width);
    if (valid === 1'b1) begin
      payload_samples++;
      check_output(port, value, width);
    end
  endtask

  // Outputs are read at the edge before it updates them, as the receiver
  // samples them
  always @(posedge clk) begin
    if (released) begin
      check_output(0, PORT_W'(lkp_ready), 1);
      check_output(1, PORT_W'(inv_ready), 1);
      check_output(2, PORT_W'(rsp_valid), 1);
      check_output(3, PORT_W'(miss_valid), 1);
      check_output(4, PORT_W'(fill_credit), 1);
      check_output(5, PORT_W'(ring_out_valid), 1);
      check_output(6, PORT_W'(scan_out), SCAN_CHAINS);

      check_payload(7, rsp_valid, PORT_W'(rsp_data), RSP_W);
      check_payload(8, miss_valid, PORT_W'(miss_data), PORT_W);
      check_payload(9, ring_out_valid, PORT_W'(ring_out_data), RING_W);

      cycle++;
    end
  end

  // ===========================================================================
  // Activity counts
  // ===========================================================================

  int lookups_sent       = 0;
  int invalidations_sent = 0;
  int responses          = 0;
  int misses             = 0;
  int fills_sent         = 0;
  int fill_credits       = 0;
  int ring_sent          = 0;
  int ring_returned      = 0;

  logic [PORT_W-1:0] miss_words [64];
  int                miss_due   [64];

  always @(posedge clk) begin
    if (released) begin
      if (rsp_valid === 1'b1 && rsp_ready === 1'b1)
        responses++;
      if (fill_credit === 1'b1)
        fill_credits++;
      if (miss_valid === 1'b1 && miss_ready === 1'b1 && misses < 64) begin
        miss_words[misses] = miss_data;
        miss_due[misses]   = cycle + FILL_DELAY;
        misses++;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (released && ring_out_valid === 1'b1)
      ring_returned++;
  end

  // ===========================================================================
  // Walker
  // ===========================================================================

  // One positive fill for each miss, with the index and generation that the
  // miss carried. The 128 credits after reset cover every fill of the run.
  initial begin
    wait (released);
    forever begin
      @(negedge clk);
      fill_valid = 1'b0;
      fill_data  = 'x;
      if (fills_sent < misses && cycle >= miss_due[fills_sent]) begin
        fill_valid = 1'b1;
        fill_data  = {miss_words[fills_sent][311:300], FILL_POSITIVE, 48'h0000_C41D_0000, 16'(fills_sent)};
        fills_sent++;
      end
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  // Short and long names, bytes past the length zero
  function automatic logic [PORT_W-1:0] key_word(input int key, input int tag);
    logic [5:0]   length;
    logic [255:0] name;
    length = (key % 2 == 0) ? 6'd5 : 6'd24;
    name   = '0;
    for (int i = 0; i < 32; i++)
      if (i < length)
        name[8 * i +: 8] = 8'(8'h61 + key + 3 * i);
    return {12'(tag), 38'(64'h1_0000 + key * 64'h3_1337), length, name};
  endfunction

  // A port that stays closed ends the stimulus instead of the run
  int stalled = 0;

  task automatic wait_ready(input bit invalidation, output bit taken);
    int waited;
    waited = stalled > 0 ? 64 : 0;
    do begin
      @(posedge clk);
      taken = invalidation ? inv_ready === 1'b1 : lkp_ready === 1'b1;
      waited++;
    end while (!taken && waited < 64);
    if (!taken)
      stalled++;
  endtask

  task automatic send_lookup(input int key);
    bit taken;
    @(negedge clk);
    lkp_valid = 1'b1;
    lkp_data  = key_word(key, lookups_sent);
    wait_ready(1'b0, taken);
    lookups_sent += int'(taken);
    @(negedge clk);
    lkp_valid = 1'b0;
    lkp_data  = 'x;
  endtask

  task automatic send_invalidation(input int key);
    bit taken;
    @(negedge clk);
    inv_valid = 1'b1;
    inv_data  = key_word(key, 0);
    wait_ready(1'b1, taken);
    invalidations_sent += int'(taken);
    @(negedge clk);
    inv_valid = 1'b0;
    inv_data  = 'x;
  endtask

  // Read of the identification register of the top's node
  task automatic send_ring_read();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = {1'b0, 3'd0, 4'd0, 32'h0};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 'x;
    ring_sent++;
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Both resets end together at their minimum lengths. The core reset starts
  // late enough that the ring reset has been low for its full length before
  // the core reset ends, as power-up requires.
  task automatic apply_resets();
    fork
      if (ring_reset_cycles > 0) begin
        ring_rst_n = 1'b0;
        repeat (ring_reset_cycles) @(posedge ring_clk);
        @(negedge ring_clk);
      end
      if (core_reset_cycles > 0) begin
        if (core_reset_cycles * CLK_PERIOD < ring_reset_cycles * RING_PERIOD)
          #(ring_reset_cycles * RING_PERIOD - core_reset_cycles * CLK_PERIOD);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (core_reset_cycles) @(posedge clk);
        @(negedge clk);
      end
    join
    ring_rst_n = 1'b1;
    rst_n      = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("ring_reset_cycles=%d", ring_reset_cycles));
    $display("xcheck: core reset %0d clk cycles, ring reset %0d ring_clk cycles", core_reset_cycles, ring_reset_cycles);

    // All inputs X for a few cycles, then idle. Data inputs and scan_in stay
    // X whenever their valid is low, and the ring is never written, so the
    // configuration keeps its reset value.
    repeat (4) @(negedge ring_clk);
    lkp_valid     = 1'b0;
    inv_valid     = 1'b0;
    rsp_ready     = 1'b1;
    miss_ready    = 1'b1;
    fill_valid    = 1'b0;
    ring_in_valid = 1'b0;
    scan_en       = 1'b0;

    apply_resets();
    released = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);

    // Misses, then invalidations racing their fills
    for (int k = 0; k < KEYS; k++)
      send_lookup(k);
    send_invalidation(0);
    send_invalidation(3);
    send_ring_read();
    repeat (4 * FILL_DELAY) @(posedge clk);

    // Hits, misses of invalidated keys, and a cleared entry
    for (int k = 0; k < KEYS; k++)
      send_lookup(k);
    send_invalidation(1);
    send_lookup(1);
    send_ring_read();

    repeat (TAIL_CYCLES) @(posedge clk);
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  task automatic finish_run();
    bit driven;
    int failed;
    driven = stalled == 0 && responses == lookups_sent && fills_sent == misses && fill_credits == fills_sent && ring_returned == ring_sent && misses > 0;
    $display("xcheck: lookups %0d, invalidations %0d, misses %0d, fills %0d, fill credits %0d, responses %0d, ring packets %0d of %0d",
             lookups_sent, invalidations_sent, misses, fills_sent, fill_credits, responses, ring_returned, ring_sent);

    failed = 0;
    for (int port = 0; port < OUTPUTS; port++) begin
      if (unknown_edges[port] > 0) begin
        $display("FAIL xcheck: %s unknown at %0d clk edges, first at cycle %0d", output_name[port], unknown_edges[port], first_unknown[port]);
        failed++;
      end
    end
    if (!driven) begin
      $display("FAIL xcheck: traffic did not complete (%0d requests refused), so the bench did not drive the design", stalled);
      failed++;
    end

    if (failed > 0) begin
      $display("FAIL xcheck: %0d faults in %0d clk edges", failed, cycle);
      $fatal(1, "xcheck failed");
    end
    $display("PASS xcheck: %0d control outputs (%0d bits) known at each of %0d clk edges, %0d payload samples known under their valids",
             CONTROL_OUTPUTS, CONTROL_BITS, cycle, payload_samples);
    $finish;
  endtask

  // Watchdog
  initial begin
    #3000;
    $display("FAIL xcheck: watchdog at cycle %0d", cycle);
    $fatal(1, "watchdog");
  end

endmodule
