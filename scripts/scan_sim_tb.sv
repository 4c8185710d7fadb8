// =============================================================================
// scan_sim_tb.sv  Scan shift testbench around one level's netlist
// =============================================================================

module scan_sim_tb;

  timeunit 1ns;
  timeprecision 1ps;

`include "scan_sim_size.svh"

  localparam int EXTRA          = 32;
  localparam int SIGNATURE_BITS = $clog2(CHAINS * LONGEST + 1);
  localparam int ORDER          = 0;
  localparam int CLOCK          = 1;

  logic               clk      = 1'b0;
  logic               ring_clk = 1'b0;
  logic               scan_en  = 1'b1;
  logic [CHAINS-1:0]  scan_in  = '0;
  wire  [CHAINS-1:0]  scan_out;
  logic [LONGEST-1:0] state [CHAINS];

`include "scan_sim_dut.svh"

  // ---------------------------------------------------------------------------
  // Expected chain contents
  // ---------------------------------------------------------------------------

  bit        model [CHAINS][LONGEST];
  bit        known [CHAINS][LONGEST];
  bit        stream_bad [CHAINS];
  int        bad_position [2][CHAINS];
  string     bad_phase [2][CHAINS];
  bit        bad_value [2][CHAINS];
  int        stream_bits [CHAINS];
  int        failures = 0;
  int        cycles = 0;
  bit [31:0] random_state = 32'h2545_f491;

  function automatic bit random_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[0];
  endfunction

  // Each flop gets its own number, one bit of which a signature load places
  function automatic bit signature(int chain, int position, int index);
    int number;
    number = chain * LONGEST + position;
    return number[index];
  endfunction

  // ---------------------------------------------------------------------------
  // Shift cycle
  // ---------------------------------------------------------------------------

  // Data changes with the falling edge, both clocks rise at 5 ns and scan_out
  // is read at 9 ns. QN takes the inverse of SI, so every stage inverts.
  task automatic shift_cycle(input logic [CHAINS-1:0] data, input bit pulse_clk,
                             input bit pulse_ring, input string phase);
    scan_in = data;
    #5;
    clk      = pulse_clk;
    ring_clk = pulse_ring;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > 0 && (ON_RING[chain] ? pulse_ring : pulse_clk)) begin
        for (int position = LENGTH[chain] - 1; position > 0; position--) begin
          model[chain][position] = !model[chain][position - 1];
          known[chain][position] = known[chain][position - 1];
        end
        model[chain][0] = !data[chain];
        known[chain][0] = 1'b1;
      end
    end
    #4;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > 0 && known[chain][LENGTH[chain] - 1]) begin
        if (scan_out[chain] !== model[chain][LENGTH[chain] - 1] && !stream_bad[chain]) begin
          $display("FAIL chain:stream chain %0d stream bit %0d (cycle %0d, %s): scan_out %b, expected %b",
                   chain, stream_bits[chain], cycles, phase, scan_out[chain],
                   model[chain][LENGTH[chain] - 1]);
          stream_bad[chain] = 1'b1;
          failures++;
        end
        stream_bits[chain]++;
      end
    end
    #1;
    clk      = 1'b0;
    ring_clk = 1'b0;
    cycles++;
  endtask

  // ---------------------------------------------------------------------------
  // Loads
  // ---------------------------------------------------------------------------

  // The flop at position p holds its input inverted p + 1 times. Inputs that
  // leave the chain before the last cycle are random.
  typedef enum {RANDOM, SIGNATURE, ZERO} fill_t;

  task automatic load(input fill_t fill, input int index, input int count, input string phase);
    logic [CHAINS-1:0] data;
    int                position;
    bit                value;
    for (int cycle = 0; cycle < count; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = count - 1 - cycle;
        value    = random_bit();
        if (fill != RANDOM && position < LENGTH[chain]) begin
          value = fill == SIGNATURE ? signature(chain, position, index) : 1'b0;
          value = value ^ !position[0];
        end
        data[chain] = value;
      end
      shift_cycle(data, 1'b1, 1'b1, phase);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Flop states in table order
  // ---------------------------------------------------------------------------

  // The mismatch nearest to scan_in over all loads is kept for each chain,
  // since a break shows from there on.
  task automatic check_state(input int kind, input string phase);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        if (known[chain][position] && state[chain][position] !== model[chain][position]) begin
          if (bad_position[kind][chain] < 0 || position < bad_position[kind][chain]) begin
            bad_position[kind][chain] = position;
            bad_phase[kind][chain]    = phase;
            bad_value[kind][chain]    = state[chain][position];
          end
          break;
        end
      end
    end
  endtask

  task automatic report_states();
    for (int kind = ORDER; kind <= CLOCK; kind++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (bad_position[kind][chain] >= 0) begin
          $display("FAIL %s chain %0d position %0d after %s: flop holds %b, expected %b",
                   kind == ORDER ? "chain:order" : "chain:clock", chain, bad_position[kind][chain],
                   bad_phase[kind][chain], bad_value[kind][chain], !bad_value[kind][chain]);
          failures++;
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // After a load of zeros, a pulse of one clock alone must set every flop of
  // its chains and leave the other clock's chains at zero.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      bad_position[ORDER][chain] = -1;
      bad_position[CLOCK][chain] = -1;
    end

    load(RANDOM, 0, LONGEST + EXTRA, "random load");
    check_state(ORDER, "random load");

    for (int index = 0; index < SIGNATURE_BITS; index++) begin
      load(SIGNATURE, index, LONGEST, $sformatf("signature load %0d", index));
      check_state(ORDER, $sformatf("signature load %0d", index));
    end

    load(ZERO, 0, LONGEST, "zero load");
    check_state(ORDER, "zero load");
    shift_cycle('0, 1'b1, 1'b0, "clk alone");
    check_state(CLOCK, "a clk pulse alone");
    shift_cycle('0, 1'b0, 1'b1, "ring_clk alone");
    check_state(CLOCK, "a ring_clk pulse alone");

    load(RANDOM, 0, LONGEST, "unload");
    report_states();

    $display("SCAN DONE %0d chains, %0d shift cycles at 10 ns, %0d failures", CHAINS, cycles, failures);
    $finish;
  end

endmodule
