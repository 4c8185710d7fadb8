// =============================================================================
// dnlc_fifo.sv  Small register FIFO with gated entries
// =============================================================================

module dnlc_fifo #(
  parameter  int WIDTH     = 8,
  parameter  int DEPTH     = 4,
  localparam int POINTER_W = $clog2(DEPTH),
  localparam int COUNT_W   = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic [WIDTH-1:0]   head_data,
  output logic [COUNT_W-1:0] count
);

  logic [POINTER_W-1:0] head;
  logic [POINTER_W-1:0] tail;
  logic [WIDTH-1:0]     entry [DEPTH];

  function automatic logic [POINTER_W-1:0] next_slot(input logic [POINTER_W-1:0] slot);
    if (slot == POINTER_W'(DEPTH - 1))
      return '0;
    return slot + 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Pointers and count
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end
    else begin
      if (push)
        tail <= next_slot(tail);
      if (pop)
        head <= next_slot(head);
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             write;
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    assign write = push && tail == POINTER_W'(i);

    dnlc_clock_gate u_gate (
      .clk     (clk),
      .en      (write),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry[i] = data;
  end

  assign head_data = entry[head];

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

  always @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!pop || count != '0);
      assert (!push || pop || count != COUNT_W'(DEPTH));
    end
  end

endmodule
