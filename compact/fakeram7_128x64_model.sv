// Behavioural model of the fakeram7_128x64 macro with plain writes and a check of the store's word range.
module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  localparam int USED_WORDS = 100;   // words 0 to 99 of each bank
  localparam int UNCHECKED_EDGES = 3;

  logic [63:0] memory [128];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

  // RANGE CHECK
  // The first three rising edges at clk are not checked, because the reset
  // reaches the store's enable registers only at the third edge after power-up
  // and gate-level runs start them at random. A real access among a bank's
  // first three goes unchecked, and a bench that clocks the design before it
  // asserts rst_n will see false errors.
  bit check_off;   // scan shift drives the SRAM pins from scanned state
  int edges;

  initial begin
    check_off = $test$plusargs("no_sram_range_check");
    edges = 0;
  end

  always @(posedge clk) begin
    if (edges < UNCHECKED_EDGES)
      edges <= edges + 1;
    else if (ce_in === 1'b1 && !check_off && addr_in >= USED_WORDS)
      $error("%s of word %0d, beyond the %0d words that the store uses", we_in ? "write" : "read", addr_in, USED_WORDS);
  end

endmodule
