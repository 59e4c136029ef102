// DMRS index search: eight hypothesis correlators and a score compare.
module ssba_search #(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // DEROTATED RES AT A4
  input  logic                        z_valid,
  input  logic                        z_first,
  input  logic                        z_last,
  input  logic [1:0]                  z_kind,
  input  logic [LANES-1:0][17:0]      z_i,
  input  logic [LANES-1:0][17:0]      z_q,
  input  logic [7:0][LANES-1:0][1:0]  hyp_bits,  // [h][lane] = {bit_q, bit_i}

  // RESULT
  output logic                        done,
  output logic [2:0]                  index
);

  localparam logic [1:0] KIND_SEARCH = 2'd3;

  localparam int SUM_BITS = 48;
  localparam logic signed [SUM_BITS-9:0] SCORE_MAX = 2 ** 17 - 1;
  localparam logic signed [SUM_BITS-9:0] SCORE_MIN = -(2 ** 17);

  // CLOCK GATE
  logic       gated_clk;
  logic       gate_enable;
  logic       take;
  logic [6:5] valid;
  logic [6:5] first;
  logic [6:5] last;
  logic       selecting;
  logic [3:1] score_valid;

  assign take = z_valid && z_kind == KIND_SEARCH;
  assign gate_enable = rst | take | (|valid) | selecting | (|score_valid) | done;

  ssba_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // CONTROL
  logic [2:0]      select;
  logic [3:1][2:0] score_hypothesis;
  logic            finish;

  assign finish = score_valid[3] && score_hypothesis[3] == 3'd7;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid <= '0;
      first <= '0;
      last <= '0;
      selecting <= 1'b0;
      select <= '0;
      score_valid <= '0;
      score_hypothesis <= '0;
      done <= 1'b0;
    end else begin
      valid <= {valid[5], take};
      first <= {first[5], z_first};
      last <= {last[5], z_last};
      if (valid[6] && last[6])
        selecting <= 1'b1;
      else if (select == 3'd7)
        selecting <= 1'b0;
      if (selecting)
        select <= select + 3'd1;
      score_valid <= {score_valid[2:1], selecting};
      score_hypothesis <= {score_hypothesis[2:1], select};
      done <= finish;
    end
  end

  // A5 LANE SUM AND DIFFERENCE
  logic signed [18:0]          lane_sum [LANES];
  logic signed [18:0]          lane_difference [LANES];
  logic [7:0][LANES-1:0][1:0]  bits;

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_sum[lane] <= 19'(signed'(z_i[lane])) + 19'(signed'(z_q[lane]));
      lane_difference[lane] <= 19'(signed'(z_i[lane])) - 19'(signed'(z_q[lane]));
    end
    bits <= hyp_bits;
  end

  // A6 HYPOTHESIS TERMS
  // z (a - jb) takes the lane sum or difference for each component, with a
  // sign. Negations become inversions plus a count of carries.
  localparam int TERM_BITS = 22;

  logic signed [TERM_BITS-1:0] term_i [8];
  logic signed [TERM_BITS-1:0] term_q [8];
  logic signed [TERM_BITS-1:0] total_i [8];
  logic signed [TERM_BITS-1:0] total_q [8];
  logic signed [TERM_BITS-1:0] part_i [8][LANES];
  logic signed [TERM_BITS-1:0] part_q [8][LANES];
  logic [2:0]                  carries_i [8];
  logic [2:0]                  carries_q [8];

  always_comb begin
    for (int h = 0; h < 8; h++) begin
      carries_i[h] = '0;
      carries_q[h] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (bits[h][lane][0] ^ bits[h][lane][1]) begin
          part_i[h][lane] = TERM_BITS'(lane_difference[lane]) ^ {TERM_BITS{bits[h][lane][0]}};
          part_q[h][lane] = TERM_BITS'(lane_sum[lane]) ^ {TERM_BITS{~bits[h][lane][1]}};
        end else begin
          part_i[h][lane] = TERM_BITS'(lane_sum[lane]) ^ {TERM_BITS{bits[h][lane][0]}};
          part_q[h][lane] = TERM_BITS'(lane_difference[lane]) ^ {TERM_BITS{~bits[h][lane][1]}};
        end
        carries_i[h] = carries_i[h] + 3'(bits[h][lane][0]);
        carries_q[h] = carries_q[h] + {2'b00, ~bits[h][lane][1]};
      end
    end
  end

  always_comb begin
    for (int h = 0; h < 8; h++) begin
      total_i[h] = TERM_BITS'(carries_i[h]);
      total_q[h] = TERM_BITS'(carries_q[h]);
      for (int lane = 0; lane < LANES; lane++) begin
        total_i[h] = total_i[h] + part_i[h][lane];
        total_q[h] = total_q[h] + part_q[h][lane];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int h = 0; h < 8; h++) begin
      term_i[h] <= total_i[h];
      term_q[h] <= total_q[h];
    end
  end

  // A7 CORRELATORS
  logic signed [SUM_BITS-1:0] correlation_i [8];
  logic signed [SUM_BITS-1:0] correlation_q [8];

  logic restart;

  assign restart = valid[6] && first[6];

  always_ff @(posedge gated_clk) begin
    for (int h = 0; h < 8; h++) begin
      correlation_i[h] <= (restart ? '0 : correlation_i[h]) + (valid[6] ? SUM_BITS'(term_i[h]) : '0);
      correlation_q[h] <= (restart ? '0 : correlation_q[h]) + (valid[6] ? SUM_BITS'(term_q[h]) : '0);
    end
  end

  // SCORE OPERANDS
  logic signed [SUM_BITS-9:0] shifted_i;
  logic signed [SUM_BITS-9:0] shifted_q;
  logic signed [17:0]         operand_i;
  logic signed [17:0]         operand_q;

  assign shifted_i = correlation_i[select][SUM_BITS-1:8];
  assign shifted_q = correlation_q[select][SUM_BITS-1:8];

  always_ff @(posedge gated_clk) begin
    operand_i <= saturate(shifted_i);
    operand_q <= saturate(shifted_q);
  end

  // SQUARES
  logic signed [35:0] square_i;
  logic signed [35:0] square_q;

  always_ff @(posedge gated_clk) begin
    square_i <= operand_i * operand_i;
    square_q <= operand_q * operand_q;
  end

  // SCORE
  logic [35:0] score;

  always_ff @(posedge gated_clk) begin
    score <= 36'(square_i) + 36'(square_q);
  end

  // COMPARE
  // A later hypothesis replaces the best only with a larger score, so the
  // lowest index wins a tie.
  logic [35:0] best_score;
  logic [2:0]  best_index;
  logic        better;

  assign better = score_hypothesis[3] == 3'd0 || score > best_score;

  always_ff @(posedge gated_clk) begin
    if (score_valid[3] && better) begin
      best_score <= score;
      best_index <= score_hypothesis[3];
    end
    if (finish)
      index <= better ? score_hypothesis[3] : best_index;
  end

  function automatic logic signed [17:0] saturate(input logic signed [SUM_BITS-9:0] value);
    if (value > SCORE_MAX)
      return 18'(SCORE_MAX);
    if (value < SCORE_MIN)
      return 18'(SCORE_MIN);
    return value[17:0];
  endfunction

endmodule
