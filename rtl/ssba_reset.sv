// Reset port register and one registered level of fan-out.
module ssba_reset #(
  parameter int LEAVES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic              rst_port,  // active high, straight from the port register
  output logic [LEAVES-1:0] rst_leaf   // one register per unit
);

  always_ff @(posedge clk) begin
    rst_port <= !rst_n;
  end

  always_ff @(posedge clk) begin
    rst_leaf <= {LEAVES{rst_port}};
  end

endmodule
