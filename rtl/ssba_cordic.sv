// Vectoring CORDIC giving the angle of a 48-bit complex sum in turn units.
module ssba_cordic (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic signed [47:0] x,
  input  logic signed [47:0] y,
  output logic               done,
  output logic [23:0]        angle
);

  localparam logic [23:0] HALF_TURN = 24'h800000;
  localparam logic [23:0] STEP_ANGLE [20] = '{
    24'd2097152, 24'd1238021, 24'd654136, 24'd332050, 24'd166669,
    24'd83416, 24'd41718, 24'd20860, 24'd10430, 24'd5215,
    24'd2608, 24'd1304, 24'd652, 24'd326, 24'd163,
    24'd81, 24'd41, 24'd20, 24'd10, 24'd5
  };

  // CONTROL
  // Steps: 1 bit length, 2 normalize, 3 to 22 one micro-rotation each.
  logic        busy;
  logic [4:0]  step;
  logic        rotating;
  logic [19:0] round;  // one-hot, round r shifts by r
  logic        final_round;

  assign rotating = busy && step >= 5'd3;
  assign final_round = busy && step == 5'd22;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= '0;
      round <= '0;
      done <= 1'b0;
    end else begin
      done <= final_round;
      if (start && !busy) begin
        busy <= 1'b1;
        step <= 5'd1;
      end else if (final_round) begin
        busy <= 1'b0;
        step <= '0;
      end else if (busy) begin
        step <= step + 5'd1;
      end
      if (rotating)
        round <= round << 1;
      else
        round <= 20'd1;
    end
  end

  // INPUT
  logic signed [47:0] input_x;
  logic signed [47:0] input_y;

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      input_x <= x;
      input_y <= y;
    end
  end

  // BIT LENGTH
  // The magnitude of -2^47 is 2^47, which the unsigned 48-bit form keeps.
  logic [47:0] magnitude_x;
  logic [47:0] magnitude_y;
  logic [47:0] magnitude;
  logic [5:0]  length_now;
  logic [5:0]  length;

  assign magnitude_x = input_x[47] ? 48'(-input_x) : 48'(input_x);
  assign magnitude_y = input_y[47] ? 48'(-input_y) : 48'(input_y);
  assign magnitude = magnitude_x | magnitude_y;

  always_comb begin
    length_now = '0;
    for (int bit_index = 0; bit_index < 48; bit_index++) begin
      if (magnitude[bit_index])
        length_now = 6'(bit_index + 1);
    end
  end

  always_ff @(posedge clk) begin
    if (step == 5'd1)
      length <= length_now;
  end

  // NORMALIZE AND PRE-ROTATE
  // (v * 2^30) >>> length is v shifted left by 30 - length or right by
  // length - 30, so one right shifter serves both directions.
  logic signed [77:0] extended_x;
  logic signed [77:0] extended_y;
  logic signed [77:0] scaled_x;
  logic signed [77:0] scaled_y;
  logic signed [33:0] normal_x;
  logic signed [33:0] normal_y;
  logic               zero;

  assign extended_x = {input_x, 30'd0};
  assign extended_y = {input_y, 30'd0};
  assign scaled_x = extended_x >>> length;
  assign scaled_y = extended_y >>> length;
  assign normal_x = scaled_x[33:0];
  assign normal_y = scaled_y[33:0];

  // MICRO-ROTATIONS
  logic signed [33:0] work_x;
  logic signed [33:0] work_y;
  logic [23:0]        work_angle;
  logic signed [33:0] next_x;
  logic signed [33:0] next_y;
  logic               down;
  logic [23:0]        next_angle;

  assign down = !work_y[33];
  assign next_x = down ? work_x + shifted(work_y, round) : work_x - shifted(work_y, round);
  assign next_y = down ? work_y - shifted(work_x, round) : work_y + shifted(work_x, round);
  assign next_angle = down ? work_angle + step_angle(round) : work_angle - step_angle(round);

  always_ff @(posedge clk) begin
    if (step == 5'd2) begin
      work_x <= normal_x[33] ? -normal_x : normal_x;
      work_y <= normal_x[33] ? -normal_y : normal_y;
      work_angle <= normal_x[33] ? HALF_TURN : '0;
      zero <= length == '0;
    end else if (rotating) begin
      work_x <= next_x;
      work_y <= next_y;
      work_angle <= next_angle;
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (final_round)
      angle <= zero ? '0 : next_angle;
  end

  // ONE-HOT SELECTS
  // The round is kept one-hot so that each shift is a wide AND-OR rather
  // than a decoder in front of a shifter.
  function automatic logic signed [33:0] shifted(input logic signed [33:0] value,
                                                 input logic [19:0] onehot);
    shifted = '0;
    for (int r = 0; r < 20; r++) begin
      if (onehot[r])
        shifted = shifted | (value >>> r);
    end
  endfunction

  function automatic logic [23:0] step_angle(input logic [19:0] onehot);
    step_angle = '0;
    for (int r = 0; r < 20; r++) begin
      if (onehot[r])
        step_angle = step_angle | STEP_ANGLE[r];
    end
  endfunction

endmodule
