// =============================================================================
// dnlc_set_state.sv  Valid and replacement bits of every set
// =============================================================================

module dnlc_set_state
  import dnlc_pkg::SET_W;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic [SET_W-1:0] read_set,
  output logic [1:0]       read_valid,
  output logic             read_replace,
  input  logic             fill_valid,
  input  logic [SET_W-1:0] fill_set,
  input  logic             fill_way,
  input  logic             clear_valid,
  input  logic [SET_W-1:0] clear_set,
  input  logic [1:0]       clear_ways
);

  localparam int SETS       = 1 << SET_W;
  localparam int GROUP_W    = 3;
  localparam int GROUP_SETS = 1 << GROUP_W;
  localparam int GROUPS     = SETS / GROUP_SETS;

  logic [SETS-1:0] valid_way0;
  logic [SETS-1:0] valid_way1;
  logic [SETS-1:0] replace;

  // ---------------------------------------------------------------------------
  // Groups of eight sets, one clock gate each
  // ---------------------------------------------------------------------------

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic group_enable;
    logic group_clk;

    assign group_enable = !rst_n
                       || (fill_valid && fill_set[SET_W-1:GROUP_W] == (SET_W-GROUP_W)'(g))
                       || (clear_valid && clear_set[SET_W-1:GROUP_W] == (SET_W-GROUP_W)'(g));

    dnlc_clock_gate u_gate (
      .clk     (clk),
      .en      (group_enable),
      .test_en (test_en),
      .gclk    (group_clk)
    );

    for (genvar s = g * GROUP_SETS; s < (g + 1) * GROUP_SETS; s++) begin : g_set
      logic fill_here;
      logic clear_here;
      logic way0;
      logic way1;
      logic replace_bit;

      assign fill_here  = fill_valid && fill_set == SET_W'(s);
      assign clear_here = clear_valid && clear_set == SET_W'(s);

      // A fill leaves the bit naming the way it did not write
      always_ff @(posedge group_clk) begin
        if (!rst_n) begin
          way0        <= 1'b0;
          way1        <= 1'b0;
          replace_bit <= 1'b0;
        end
        else begin
          if (fill_here && !fill_way)
            way0 <= 1'b1;
          else if (clear_here && clear_ways[0])
            way0 <= 1'b0;
          if (fill_here && fill_way)
            way1 <= 1'b1;
          else if (clear_here && clear_ways[1])
            way1 <= 1'b0;
          if (fill_here)
            replace_bit <= !fill_way;
        end
      end

      assign valid_way0[s] = way0;
      assign valid_way1[s] = way1;
      assign replace[s]    = replace_bit;
    end
  end

  // ---------------------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------------------

  assign read_valid   = {valid_way1[read_set], valid_way0[read_set]};
  assign read_replace = replace[read_set];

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

  // The set interlock keeps a fill and a clear of one set apart
  always @(posedge clk) begin
    if (rst_n && checks_on)
      assert (!(fill_valid && clear_valid && fill_set == clear_set));
  end

endmodule
