// Derotation lane: one RE a cycle through phasor, reference and accumulators.
module ssba_lane #(
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // PER-PASS CONSTANTS
  input  logic               cfg_load,
  input  logic               cfg_copy,
  input  logic [23:0]        cfg_tau,
  input  logic [23:0]        cfg_nu,
  input  logic signed [17:0] cfg_gain_i,
  input  logic signed [17:0] cfg_gain_q,

  // WORD TAGS AT A0
  input  logic               tag_valid,
  input  logic               tag_pass,
  input  logic [1:0]         tag_kind,
  input  logic               tag_last,
  input  logic [6:0]         tag_word,
  input  logic [7:0]         tag_k,
  input  logic [1:0]         tag_l,
  input  logic               tag_spacing4,
  input  logic               tag_seg_start,
  input  logic               tag_cross_ok,

  // RE AT A2
  input  logic signed [15:0] re_i,
  input  logic signed [15:0] re_q,

  // REFERENCE AT A4
  input  logic [1:0]         ref_kind,
  input  logic               ref_bit_i,
  input  logic               ref_bit_q,

  // OTHER LANE AT A6
  input  logic signed [17:0] nb_i,
  input  logic signed [17:0] nb_q,

  // DEROTATED RE AT A4
  output logic               z_valid,
  output logic signed [17:0] z_i,
  output logic signed [17:0] z_q,
  output logic               z_first,
  output logic               z_last,
  output logic [1:0]         z_kind,

  // REFERENCE REMOVED AT A6
  output logic signed [17:0] m_i,
  output logic signed [17:0] m_q,

  // FINISHED SUMS
  output logic               sum_valid,
  output logic [1:0]         sum_kind,
  output logic [383:0]       sum_acc  // accumulator n in bits [48n+47:48n]
);

  localparam logic [1:0] KIND_FIT = 2'd1;
  localparam logic [1:0] KIND_RESIDUAL = 2'd2;
  localparam logic [1:0] REF_BPSK = 2'd1;
  localparam logic [1:0] REF_QPSK = 2'd2;
  localparam logic signed [32:0] BPSK_LEVEL = 33'sd23170;
  localparam logic signed [33:0] ROUND_HALF_15 = 34'sd16384;
  localparam logic signed [32:0] ROUND_HALF_14 = 33'sd8192;
  localparam bit SLOPE_FROM_PREVIOUS = LANE == 0;

  // CLOCK GATE
  logic       gated_clk;
  logic       gate_enable;
  logic [7:1] valid;
  logic       fit;
  logic       residual;
  logic       slope1;
  logic       slope4;
  logic       restart;
  logic       pass_end;

  assign gate_enable = rst | cfg_load | tag_valid | (|valid) | fit | residual | sum_valid;

  ssba_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // TAG PIPELINE
  logic            expect_first;
  logic [7:1]      first;
  logic [7:1]      last;
  logic [7:1][1:0] kind;
  logic [4:1]      pass;
  logic [7:1]      spacing4;
  logic [6:1]      seg_start;
  logic [6:1]      cross_ok;
  logic            accumulate;

  assign accumulate = valid[7] && (kind[7] == KIND_FIT || kind[7] == KIND_RESIDUAL);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      expect_first <= 1'b1;
      valid <= '0;
      first <= '0;
      last <= '0;
      kind <= '0;
      pass <= '0;
      spacing4 <= '0;
      seg_start <= '0;
      cross_ok <= '0;
      fit <= 1'b0;
      residual <= 1'b0;
      slope1 <= 1'b0;
      slope4 <= 1'b0;
      restart <= 1'b0;
      pass_end <= 1'b0;
      sum_valid <= 1'b0;
      sum_kind <= '0;
    end else begin
      if (tag_valid)
        expect_first <= tag_last;
      valid <= {valid[6:1], tag_valid};
      first <= {first[6:1], tag_valid & expect_first};
      last <= {last[6:1], tag_last};
      kind <= {kind[6:1], tag_kind};
      pass <= {pass[3:1], tag_pass};
      spacing4 <= {spacing4[6:1], tag_spacing4};
      seg_start <= {seg_start[5:1], tag_seg_start};
      cross_ok <= {cross_ok[5:1], tag_cross_ok};
      fit <= valid[7] && kind[7] == KIND_FIT;
      residual <= valid[7] && kind[7] == KIND_RESIDUAL;
      slope1 <= valid[7] && kind[7] == KIND_FIT && !spacing4[7];
      slope4 <= valid[7] && kind[7] == KIND_FIT && spacing4[7];
      restart <= accumulate && first[7];
      pass_end <= accumulate && last[7];
      sum_valid <= pass_end;
      sum_kind <= {residual, fit};
    end
  end

  // PER-PASS CONSTANTS, TWO COPIES
  logic [1:0][23:0]   tau;
  logic [1:0][23:0]   nu;
  logic signed [17:0] gain_i [2];
  logic signed [17:0] gain_q [2];

  always_ff @(posedge gated_clk) begin
    if (cfg_load) begin
      tau[cfg_copy] <= cfg_tau;
      nu[cfg_copy] <= cfg_nu;
      gain_i[cfg_copy] <= cfg_gain_i;
      gain_q[cfg_copy] <= cfg_gain_q;
    end
  end

  // A1 PHASE
  logic [23:0] phase_sum;
  logic [11:0] phase;

  assign phase_sum = tau[tag_pass] * tag_k + nu[tag_pass] * tag_l;

  always_ff @(posedge gated_clk) begin
    phase <= phase_sum[23:12];
  end

  // A2 PHASOR
  logic signed [15:0] phasor_c;
  logic signed [15:0] phasor_s;
  logic signed [15:0] table_c;
  logic signed [15:0] table_s;

  ssba_phasor u_phasor (
    .phase (phase),
    .c     (table_c),
    .s     (table_s)
  );

  always_ff @(posedge gated_clk) begin
    phasor_c <= table_c;
    phasor_s <= table_s;
  end

  // A2 READ REGISTER
  logic signed [15:0] read_i;
  logic signed [15:0] read_q;

  always_ff @(posedge gated_clk) begin
    read_i <= re_i;
    read_q <= re_q;
  end

  // A3 DEROTATION PRODUCTS
  logic signed [31:0] product_ic;
  logic signed [31:0] product_qs;
  logic signed [31:0] product_qc;
  logic signed [31:0] product_is;

  always_ff @(posedge gated_clk) begin
    product_ic <= read_i * phasor_c;
    product_qs <= read_q * phasor_s;
    product_qc <= read_q * phasor_c;
    product_is <= read_i * phasor_s;
  end

  // A4 DEROTATED RE
  // The phasor magnitude stays below 32768, so both sums fit in 32 bits.
  logic signed [32:0] derotated_i;
  logic signed [32:0] derotated_q;

  assign derotated_i = product_ic + product_qs + ROUND_HALF_14;
  assign derotated_q = product_qc - product_is + ROUND_HALF_14;

  always_ff @(posedge gated_clk) begin
    z_i <= derotated_i[31:14];
    z_q <= derotated_q[31:14];
  end

  assign z_valid = valid[4];
  assign z_first = first[4];
  assign z_last = last[4];
  assign z_kind = kind[4];

  // A5 REFERENCE PRODUCTS
  // Both reference components share one magnitude, so two products serve
  // z conj(r) and g r, and the signs are applied in the next stage.
  logic signed [17:0] operand_i;
  logic signed [17:0] operand_q;
  logic signed [32:0] level_i;
  logic signed [32:0] level_q;
  logic signed [32:0] scaled_i;
  logic signed [32:0] scaled_q;
  logic               negate_direct;
  logic               use_cross;
  logic               negate_cross;
  logic signed [17:0] z_delay_i [5:6];
  logic signed [17:0] z_delay_q [5:6];

  assign operand_i = kind[4] == KIND_RESIDUAL ? gain_i[pass[4]] : z_i;
  assign operand_q = kind[4] == KIND_RESIDUAL ? gain_q[pass[4]] : z_q;

  always_comb begin
    case (ref_kind)
      REF_BPSK: begin
        level_i = operand_i * BPSK_LEVEL;
        level_q = operand_q * BPSK_LEVEL;
      end
      REF_QPSK: begin
        level_i = 33'(operand_i) <<< 14;
        level_q = 33'(operand_q) <<< 14;
      end
      default: begin
        level_i = '0;
        level_q = '0;
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    scaled_i <= level_i;
    scaled_q <= level_q;
    negate_direct <= ref_bit_i;
    use_cross <= ref_kind == REF_QPSK;
    negate_cross <= ref_bit_q ^ (kind[4] == KIND_RESIDUAL);
    z_delay_i[5] <= z_i;
    z_delay_q[5] <= z_q;
    z_delay_i[6] <= z_delay_i[5];
    z_delay_q[6] <= z_delay_q[5];
  end

  // A6 M OR Q
  // Each negation is an inversion here and a carry in the rounding constant.
  logic signed [33:0] direct_i;
  logic signed [33:0] direct_q;
  logic signed [33:0] cross_i;
  logic signed [33:0] cross_q;
  logic               carry_cross_i;
  logic               carry_cross_q;
  logic signed [33:0] carry_i;
  logic signed [33:0] carry_q;
  logic signed [33:0] rounded_i;
  logic signed [33:0] rounded_q;
  logic signed [18:0] mq_i;  // m in a fit pass, q in a residual pass
  logic signed [18:0] mq_q;

  assign direct_i = 34'(scaled_i) ^ {34{negate_direct}};
  assign direct_q = 34'(scaled_q) ^ {34{negate_direct}};
  assign cross_i = use_cross ? 34'(scaled_q) ^ {34{negate_cross}} : '0;
  assign cross_q = use_cross ? 34'(scaled_i) ^ {34{~negate_cross}} : '0;
  assign carry_cross_i = use_cross & negate_cross;
  assign carry_cross_q = use_cross & ~negate_cross;
  assign carry_i = ROUND_HALF_15 + 34'(negate_direct) + 34'(carry_cross_i);
  assign carry_q = ROUND_HALF_15 + 34'(negate_direct) + 34'(carry_cross_q);
  assign rounded_i = direct_i + cross_i + carry_i;
  assign rounded_q = direct_q + cross_q + carry_q;

  always_ff @(posedge gated_clk) begin
    mq_i <= rounded_i[33:15];
    mq_q <= rounded_q[33:15];
  end

  assign m_i = mq_i[17:0];
  assign m_q = mq_q[17:0];

  // A7 OPERANDS
  // Reads alternate between the even and odd bank, so the low RE's slope
  // partner, the high RE of the word before in the same bank, is the other
  // lane's value of two cycles ago. The cross partner of an odd word is the
  // even word of the cycle before, in this lane.
  logic signed [17:0] previous_nb_i [2];
  logic signed [17:0] previous_nb_q [2];
  logic signed [17:0] previous_m_i;
  logic signed [17:0] previous_m_q;
  logic signed [17:0] partner_i;
  logic signed [17:0] partner_q;
  logic               partner_zero;
  logic signed [18:0] error_i;
  logic signed [18:0] error_q;
  logic signed [18:0] left [4];
  logic signed [18:0] right [4];
  logic signed [17:0] cross_left_i;
  logic signed [17:0] cross_left_q;

  assign partner_i = SLOPE_FROM_PREVIOUS ? previous_nb_i[1] : nb_i;
  assign partner_q = SLOPE_FROM_PREVIOUS ? previous_nb_q[1] : nb_q;
  assign partner_zero = SLOPE_FROM_PREVIOUS && seg_start[6];
  assign error_i = z_delay_i[6] - mq_i;
  assign error_q = z_delay_q[6] - mq_q;

  always_ff @(posedge gated_clk) begin
    previous_nb_i[0] <= nb_i;
    previous_nb_q[0] <= nb_q;
    previous_nb_i[1] <= previous_nb_i[0];
    previous_nb_q[1] <= previous_nb_q[0];
    previous_m_i <= m_i;
    previous_m_q <= m_q;
    if (kind[6] == KIND_RESIDUAL) begin
      left[0] <= error_i;
      right[0] <= error_i;
      left[1] <= error_q;
      right[1] <= error_q;
      left[2] <= mq_i;
      right[2] <= mq_i;
      left[3] <= mq_q;
      right[3] <= mq_q;
    end else begin
      left[0] <= mq_i;
      right[0] <= partner_zero ? '0 : 19'(partner_i);
      left[1] <= mq_q;
      right[1] <= partner_zero ? '0 : 19'(partner_q);
      left[2] <= mq_q;
      right[2] <= partner_zero ? '0 : 19'(partner_i);
      left[3] <= mq_i;
      right[3] <= partner_zero ? '0 : 19'(partner_q);
    end
    cross_left_i <= cross_ok[6] ? previous_m_i : '0;
    cross_left_q <= cross_ok[6] ? previous_m_q : '0;
  end

  // A8 SECOND-LEVEL PRODUCTS
  logic signed [37:0] product [4];
  logic signed [35:0] cross_product [4];
  logic signed [17:0] m_operand_i;  // m of a fit pass, held in the left operands
  logic signed [17:0] m_operand_q;
  logic signed [17:0] m_delay_i;
  logic signed [17:0] m_delay_q;

  assign m_operand_i = left[0][17:0];
  assign m_operand_q = left[1][17:0];

  always_ff @(posedge gated_clk) begin
    for (int n = 0; n < 4; n++)
      product[n] <= left[n] * right[n];
    m_delay_i <= m_operand_i;
    m_delay_q <= m_operand_q;
  end

  // X takes the odd word times the conjugate of the even one.
  always_ff @(posedge gated_clk) begin
    cross_product[0] <= cross_left_i * m_operand_i;
    cross_product[1] <= cross_left_q * m_operand_q;
    cross_product[2] <= cross_left_i * m_operand_q;
    cross_product[3] <= cross_left_q * m_operand_i;
  end

  // A9 ACCUMULATORS
  // Slots hold C, S1, S4 and X in a fit pass, E and P in a residual pass.
  localparam logic [7:0] SUBTRACT = 8'b1010_1000;

  logic signed [47:0] addend_a [8];
  logic signed [47:0] addend_b [8];
  logic signed [47:0] accumulator [8];

  always_comb begin
    addend_a[0] = fit ? 48'(m_delay_i) : residual ? 48'(product[0]) : '0;
    addend_b[0] = residual ? 48'(product[1]) : '0;
    addend_a[1] = fit ? 48'(m_delay_q) : residual ? 48'(product[2]) : '0;
    addend_b[1] = residual ? 48'(product[3]) : '0;
    addend_a[2] = slope1 ? 48'(product[0]) : '0;
    addend_b[2] = slope1 ? 48'(product[1]) : '0;
    addend_a[3] = slope1 ? 48'(product[2]) : '0;
    addend_b[3] = slope1 ? 48'(product[3]) : '0;
    addend_a[4] = slope4 ? 48'(product[0]) : '0;
    addend_b[4] = slope4 ? 48'(product[1]) : '0;
    addend_a[5] = slope4 ? 48'(product[2]) : '0;
    addend_b[5] = slope4 ? 48'(product[3]) : '0;
    addend_a[6] = fit ? 48'(cross_product[0]) : '0;
    addend_b[6] = fit ? 48'(cross_product[1]) : '0;
    addend_a[7] = fit ? 48'(cross_product[2]) : '0;
    addend_b[7] = fit ? 48'(cross_product[3]) : '0;
  end

  for (genvar n = 0; n < 8; n++) begin : g_accumulator
    always_ff @(posedge gated_clk) begin
      if (SUBTRACT[n])
        accumulator[n] <= (restart ? '0 : accumulator[n]) + addend_a[n] - addend_b[n];
      else
        accumulator[n] <= (restart ? '0 : accumulator[n]) + addend_a[n] + addend_b[n];
    end
  end

  always_comb begin
    for (int n = 0; n < 8; n++)
      sum_acc[48*n +: 48] = accumulator[n];
  end

endmodule
