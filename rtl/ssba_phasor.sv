// Derotation phasor from the top twelve bits of an RE phase.
module ssba_phasor
  import ssba_tables_pkg::*;
(
  input  logic [11:0]        phase,  // phi[23:12]
  output logic signed [15:0] c,
  output logic signed [15:0] s
);

  logic [1:0]  quadrant;
  logic [9:0]  index;
  logic [9:0]  index_c;
  logic [9:0]  index_s;
  logic [14:0] magnitude_c;
  logic [14:0] magnitude_s;
  logic signed [15:0] value_c;
  logic signed [15:0] value_s;
  logic        negate_c;
  logic        negate_s;

  assign quadrant = phase[11:10];
  assign index = phase[9:0];

  // TABLE LOOKUPS
  // Entry 1023 - i is entry i with every index bit inverted.
  assign index_c = quadrant[0] ? index : ~index;
  assign index_s = quadrant[0] ? ~index : index;
  assign magnitude_c = QUARTER_SINE[index_c];
  assign magnitude_s = QUARTER_SINE[index_s];

  // QUADRANT SIGNS
  assign negate_c = quadrant[0] ^ quadrant[1];
  assign negate_s = quadrant[1];
  assign value_c = {1'b0, magnitude_c};
  assign value_s = {1'b0, magnitude_s};
  assign c = negate_c ? -value_c : value_c;
  assign s = negate_s ? -value_s : value_s;

endmodule
