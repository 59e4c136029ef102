// Pass sequencer with the read address generator, the gain and the CORDIC.
module ssba_seq #(
  parameter int LANES = 2
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // SLOTS
  input  logic [3:0]               slot_ready,
  input  logic [3:0][9:0]          slot_cell_id,
  input  logic [3:0][2:0]          slot_iterations,
  input  logic [3:0][5:0]          slot_burst,
  input  logic [3:0][3:0]          slot_drops,
  output logic                     slot_take,
  output logic                     slot_release,
  output logic [1:0]               slot_index,

  // REFERENCE GENERATOR
  output logic                     refgen_start,
  output logic [9:0]               refgen_cell_id,
  input  logic                     refgen_ready,

  // READ PORT AT A0
  output logic                     read_enable,
  output logic [1:0]               read_slot,
  output logic                     read_odd,
  output logic [6:0]               read_address,

  // WORD TAGS AT A0
  output logic                     tag_valid,
  output logic                     tag_pass,
  output logic [1:0]               tag_kind,
  output logic                     tag_last,
  output logic [6:0]               tag_word,
  output logic                     tag_odd,
  output logic [LANES-1:0][7:0]    tag_k,
  output logic [LANES-1:0][1:0]    tag_l,
  output logic                     tag_spacing4,
  output logic                     tag_seg_start,
  output logic                     tag_cross_ok,

  // PER-PASS CONSTANTS
  output logic                     cfg_load,
  output logic                     cfg_copy,
  output logic [23:0]              cfg_tau,
  output logic [23:0]              cfg_nu,
  output logic signed [17:0]       cfg_gain_i,
  output logic signed [17:0]       cfg_gain_q,

  // LANE SUMS
  input  logic                     sum_valid,
  input  logic [1:0]               sum_kind,
  input  logic [LANES-1:0][383:0]  sum_acc,

  // SEARCH
  input  logic                     search_done,

  // RECORD
  output logic                     record_valid,
  input  logic                     record_take,
  output logic [47:0]              record_evm_numerator,
  output logic [47:0]              record_evm_denominator,
  output logic [9:0]               record_cell_id,
  output logic [5:0]               record_burst,
  output logic [2:0]               record_iterations,
  output logic [3:0]               record_drops,
  output logic [35:0]              record_power,
  output logic [23:0]              record_tau,
  output logic [23:0]              record_nu
);

  localparam logic [1:0] KIND_FIT = 2'd1;
  localparam logic [1:0] KIND_RESIDUAL = 2'd2;
  localparam logic [1:0] KIND_SEARCH = 2'd3;

  // SSB CONTROL
  // Steps: 0 fit 1, 1 residual 1, 2 search, then fit i at 2i - 1 and
  // residual i at 2i for i = 2 to N.
  logic       active;
  logic [1:0] slot;
  logic [2:0] iterations;
  logic [3:0] step;         // next pass to load and issue
  logic [3:0] final_step;
  logic [2:0] iteration;    // iteration of the latest fit pass
  logic [2:0] corrections;  // timing and frequency updates done
  logic [2:0] residuals;    // residual sums received
  logic       searched;
  logic       start_ssb;
  logic       passes_issued;
  logic       record_ready;
  logic [4:0] gain_stage;
  logic       power_busy;

  assign start_ssb = !active && slot_ready[slot];
  assign passes_issued = step > final_step;
  assign record_ready = active && passes_issued && searched && corrections == iterations && residuals == iterations && gain_stage == '0 && !power_busy;

  // STEP DECODE
  logic       step_fit;
  logic       step_residual;
  logic       step_search;
  logic       step_wide;
  logic [1:0] step_kind;
  logic [6:0] step_first_word;
  logic [6:0] step_last_word;

  assign step_search = step == 4'd2;
  assign step_residual = step == 4'd1 || (step >= 4'd4 && !step[0]);
  assign step_fit = !step_search && !step_residual;
  assign step_wide = step >= 4'd3;
  assign step_kind = step_search ? KIND_SEARCH : step_residual ? KIND_RESIDUAL : KIND_FIT;
  assign step_first_word = step_search ? 7'd64 : 7'd0;
  assign step_last_word = step_wide || step_search ? 7'd99 : 7'd63;

  // CONSTANTS LOAD
  // A copy is written only once the pass before the current one has left
  // the lanes, which the age of the current pass shows.
  logic [23:0]        tau;
  logic [23:0]        nu;
  logic [23:0]        tau_next;
  logic [23:0]        nu_next;
  logic               tau_next_valid;
  logic signed [17:0] gain_i;
  logic signed [17:0] gain_q;
  logic               gain_valid;
  logic               loaded;
  logic               copy;
  logic [3:0]         pass_age;
  logic               constants_ready;
  logic               commit;
  logic               load;
  logic               issue;

  assign commit = step_search || (step_fit && step >= 4'd5);

  always_comb begin
    if (step == 4'd0)
      constants_ready = refgen_ready && !refgen_start;
    else if (step_residual)
      constants_ready = gain_valid;
    else if (step == 4'd3)
      constants_ready = searched;
    else
      constants_ready = tau_next_valid;
  end

  assign load = active && !passes_issued && !loaded && constants_ready && pass_age == 4'd15;

  always_ff @(posedge clk) begin
    if (rst)
      cfg_load <= 1'b0;
    else
      cfg_load <= load;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      cfg_copy <= copy;
      cfg_tau <= commit ? tau_next : tau;
      cfg_nu <= commit ? nu_next : nu;
      cfg_gain_i <= gain_i;
      cfg_gain_q <= gain_q;
    end
  end

  // WORD ISSUE
  logic       next_valid;
  logic [6:0] next_word;
  logic       next_odd;
  logic [1:0] next_kind;
  logic       next_pass;
  logic [6:0] next_last_word;
  logic       final_pass;
  logic [6:0] pass_last_word;

  assign issue = loaded && (!tag_valid || tag_last);

  always_comb begin
    next_valid = 1'b0;
    next_word = tag_odd ? tag_word + 7'd1 : tag_word;
    next_odd = !tag_odd;
    next_kind = tag_kind;
    next_pass = tag_pass;
    next_last_word = pass_last_word;
    if (issue) begin
      next_valid = 1'b1;
      next_word = step_first_word;
      next_odd = 1'b0;
      next_kind = step_kind;
      next_pass = copy;
      next_last_word = step_last_word;
    end else if (tag_valid && !tag_last) begin
      next_valid = 1'b1;
    end
  end

  // SSB AND PASS STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      slot <= '0;
      step <= '0;
      loaded <= 1'b0;
      copy <= 1'b0;
      pass_age <= 4'd15;
      final_pass <= 1'b0;
      iteration <= '0;
      searched <= 1'b0;
      slot_take <= 1'b0;
      refgen_start <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      slot_take <= start_ssb;
      refgen_start <= start_ssb;
      record_valid <= record_ready && !record_take;
      if (start_ssb) begin
        active <= 1'b1;
        step <= '0;
        searched <= 1'b0;
      end else if (record_valid && record_take) begin
        active <= 1'b0;
        slot <= slot + 2'd1;
      end
      if (load)
        loaded <= 1'b1;
      if (issue) begin
        loaded <= 1'b0;
        copy <= !copy;
        step <= step + 4'd1;
        pass_age <= '0;
        final_pass <= step == final_step;
        if (step_fit)
          iteration <= iteration + 3'd1;
      end else if (pass_age != 4'd15) begin
        pass_age <= pass_age + 4'd1;
      end
      if (start_ssb)
        iteration <= '0;
      if (search_done && active)
        searched <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_ssb) begin
      iterations <= slot_iterations[slot];
      final_step <= slot_iterations[slot] == 3'd1 ? 4'd2 : {slot_iterations[slot], 1'b0};
      record_cell_id <= slot_cell_id[slot];
      record_burst <= slot_burst[slot];
      record_drops <= slot_drops[slot];
      refgen_cell_id <= slot_cell_id[slot];
    end
  end

  assign record_iterations = iterations;
  assign slot_index = slot;

  // A0 REGISTERS
  logic [7:0] k_low;
  logic [7:0] k_high;
  logic [1:0] even_symbol;
  logic [1:0] odd_symbol;
  logic [4:0] dmrs_pair;
  logic [1:0] offset;

  assign offset = record_cell_id[1:0];
  assign dmrs_pair = 5'(next_word >= 7'd94 ? next_word - 7'd94 : next_word - 7'd64);

  always_comb begin
    if (next_word <= 7'd63) begin
      k_low = 8'd56 + {next_word, 1'b0};
      even_symbol = 2'd0;
      odd_symbol = 2'd2;
    end else begin
      k_low = {dmrs_pair, 3'd0} + 8'(offset);
      even_symbol = next_word >= 7'd94 ? 2'd2 : 2'd1;
      odd_symbol = next_word >= 7'd94 ? 2'd2 : 2'd3;
    end
    k_high = k_low + (next_word <= 7'd63 ? 8'd1 : 8'd4);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= 1'b0;
      tag_last <= 1'b0;
      read_enable <= 1'b0;
      slot_release <= 1'b0;
    end else begin
      tag_valid <= next_valid;
      tag_last <= next_valid && next_odd && next_word == next_last_word;
      read_enable <= next_valid;
      slot_release <= tag_valid && tag_last && final_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (next_valid) begin
      read_slot <= slot;
      read_odd <= next_odd;
      read_address <= next_word;
      tag_word <= next_word;
      tag_odd <= next_odd;
      tag_kind <= next_kind;
      tag_pass <= next_pass;
      pass_last_word <= next_last_word;
      tag_spacing4 <= next_word >= 7'd64;
      tag_seg_start <= next_word == 7'd0 || next_word == 7'd64 || next_word == 7'd94;
      tag_cross_ok <= next_odd && next_word <= 7'd93;
      tag_k[0] <= next_odd && next_word >= 7'd94 ? k_low + 8'd192 : k_low;
      tag_k[1] <= next_odd && next_word >= 7'd94 ? k_high + 8'd192 : k_high;
      tag_l[0] <= next_odd ? odd_symbol : even_symbol;
      tag_l[1] <= next_odd ? odd_symbol : even_symbol;
    end
  end

  // CORDIC AND GAIN CLOCK GATE
  logic       unit_clk;
  logic       unit_enable;
  logic       capture;
  logic       sums_valid;
  logic [1:0] sums_kind;
  logic       fit_sums;
  logic       fit_sums_q;   // second gain component enters
  logic       gain_enter;
  logic       residual_sums;
  logic       cordic_start;
  logic       cordic_wait;
  logic       cordic_done;
  logic       angles_ready;
  logic       blend_ready;
  logic       steps_ready;

  assign capture = sum_valid && (sum_kind == KIND_FIT || sum_kind == KIND_RESIDUAL);
  assign unit_enable = rst | capture | sums_valid | gain_enter | (|gain_stage) | power_busy | cordic_start | cordic_wait | angles_ready | blend_ready;

  ssba_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // LANE SUMS
  // The two lanes are added in the capture cycle. The gain, the CORDIC and
  // the record read the sums in place, because the next sums arrive only
  // after a whole pass.
  logic [7:0][47:0] sums;

  always_ff @(posedge clk) begin
    if (rst) begin
      sums_valid <= 1'b0;
      fit_sums <= 1'b0;
      residual_sums <= 1'b0;
    end else begin
      sums_valid <= capture;
      fit_sums <= sums_valid && sums_kind == KIND_FIT;
      residual_sums <= sums_valid && sums_kind == KIND_RESIDUAL;
    end
  end

  always_ff @(posedge clk) begin
    if (capture)
      sums_kind <= sum_kind;
  end

  always_ff @(posedge unit_clk) begin
    if (capture)
      for (int n = 0; n < 8; n++)
        sums[n] <= sum_acc[0][48*n +: 48] + sum_acc[1][48*n +: 48];
  end

  assign record_evm_numerator = sums[0];
  assign record_evm_denominator = sums[1];

  // GAIN
  // R has three set bits after a fit over words 0 to 63 and seven after one
  // over words 0 to 99, so C R is a sum of shifted copies of C. They are
  // added in pairs over two stages, then g is rounded and saturated. The two
  // components take the pipeline one after the other.
  logic               wide;
  logic [4:0]         gain_component;  // 1 for the Q component
  logic signed [26:0] correlation;
  logic [3:0][45:0]   part;
  logic [1:0][45:0]   part_sum;
  logic signed [45:0] product;

  assign wide = iteration != 3'd1;
  assign gain_enter = fit_sums || fit_sums_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      fit_sums_q <= 1'b0;
      gain_stage <= '0;
      gain_component <= '0;
    end else begin
      fit_sums_q <= fit_sums;
      gain_stage <= {gain_stage[3:0], gain_enter};
      gain_component <= {gain_component[3:0], fit_sums_q};
    end
  end

  always_ff @(posedge unit_clk) begin
    if (gain_enter)
      correlation <= saturate27(fit_sums_q ? sums[1] : sums[0]);
    if (gain_stage[0])
      part <= reciprocal_parts(correlation, wide);
    if (gain_stage[1]) begin
      part_sum[0] <= part[0] + part[1];
      part_sum[1] <= part[2] + part[3];
    end
    if (gain_stage[2])
      product <= part_sum[0] + part_sum[1];
    if (gain_stage[3] && !gain_component[3])
      gain_i <= round_gain(product);
    if (gain_stage[3] && gain_component[3])
      gain_q <= round_gain(product);
  end

  // POWER
  // |g|^2 is formed bit-serially, 18 steps for each component, while the
  // residual pass runs.
  logic [5:0]  power_count;
  logic [17:0] magnitude_i;
  logic [17:0] magnitude_q;
  logic [35:0] multiplicand;
  logic [17:0] multiplier;

  assign magnitude_i = gain_i[17] ? 18'(-gain_i) : 18'(gain_i);
  assign magnitude_q = gain_q[17] ? 18'(-gain_q) : 18'(gain_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      power_busy <= 1'b0;
      power_count <= '0;
    end else if (gain_stage[4] && gain_component[4]) begin
      power_busy <= 1'b1;
      power_count <= '0;
    end else if (power_busy) begin
      power_busy <= power_count != 6'd35;
      power_count <= power_count + 6'd1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (gain_stage[4] && gain_component[4]) begin
      multiplicand <= 36'(magnitude_i);
      multiplier <= magnitude_i;
      record_power <= '0;
    end else if (power_busy) begin
      record_power <= record_power + (multiplier[0] ? multiplicand : '0);
      if (power_count == 6'd17) begin
        multiplicand <= 36'(magnitude_q);
        multiplier <= magnitude_q;
      end else begin
        multiplicand <= multiplicand << 1;
        multiplier <= multiplier >> 1;
      end
    end
  end

  // VECTORING OF S1, S4 AND X
  logic [1:0]         cordic_sum;
  logic signed [47:0] cordic_x;
  logic signed [47:0] cordic_y;
  logic [23:0]        cordic_angle;
  logic signed [23:0] angle_1;
  logic signed [23:0] angle_4;
  logic signed [23:0] angle_x;

  always_comb begin
    case (cordic_sum)
      2'd0: begin
        cordic_x = sums[2];
        cordic_y = sums[3];
      end
      2'd1: begin
        cordic_x = sums[4];
        cordic_y = sums[5];
      end
      default: begin
        cordic_x = sums[6];
        cordic_y = sums[7];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cordic_start <= 1'b0;
      cordic_wait <= 1'b0;
      cordic_sum <= '0;
      angles_ready <= 1'b0;
    end else begin
      cordic_start <= fit_sums || (cordic_done && cordic_sum != 2'd2);
      if (cordic_start)
        cordic_wait <= 1'b1;
      else if (cordic_done)
        cordic_wait <= 1'b0;
      if (fit_sums)
        cordic_sum <= '0;
      else if (cordic_done)
        cordic_sum <= cordic_sum + 2'd1;
      angles_ready <= cordic_done && cordic_sum == 2'd2;
    end
  end

  ssba_cordic u_cordic (
    .clk   (unit_clk),
    .rst   (rst),
    .start (cordic_start),
    .x     (cordic_x),
    .y     (cordic_y),
    .done  (cordic_done),
    .angle (cordic_angle)
  );

  always_ff @(posedge unit_clk) begin
    if (cordic_done) begin
      case (cordic_sum)
        2'd0: angle_1 <= cordic_angle;
        2'd1: angle_4 <= cordic_angle;
        default: angle_x <= cordic_angle;
      endcase
    end
  end

  // TIMING AND FREQUENCY STEPS
  logic signed [27:0] blend_1;
  logic signed [27:0] blend_4;
  logic signed [27:0] blend;
  logic signed [24:0] half_cross;
  logic [23:0]        tau_step;
  logic [23:0]        nu_step;

  assign blend = blend_1 + blend_4;
  assign half_cross = 25'(angle_x) + 25'sd1;

  always_ff @(posedge unit_clk) begin
    if (angles_ready) begin
      blend_1 <= 28'(angle_1) * 28'sd4 + 28'sd8;
      blend_4 <= 28'(angle_4) * 28'sd3;
      nu_step <= 24'(half_cross >>> 1);
    end
    if (blend_ready)
      tau_step <= wide ? 24'(blend >>> 4) : angle_1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      blend_ready <= 1'b0;
      steps_ready <= 1'b0;
    end else begin
      blend_ready <= angles_ready;
      steps_ready <= blend_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (steps_ready) begin
      tau_next <= tau + tau_step;
      nu_next <= nu + nu_step;
    end
    if (start_ssb) begin
      tau <= '0;
      nu <= '0;
    end else if (load && commit) begin
      tau <= tau_next;
      nu <= nu_next;
    end
  end

  assign record_tau = tau_next;
  assign record_nu = nu_next;

  // PROGRESS COUNTS
  always_ff @(posedge clk) begin
    if (rst) begin
      gain_valid <= 1'b0;
      tau_next_valid <= 1'b0;
      corrections <= '0;
      residuals <= '0;
    end else begin
      if (gain_stage[4] && gain_component[4])
        gain_valid <= 1'b1;
      else if (start_ssb || (load && step_residual))
        gain_valid <= 1'b0;
      if (steps_ready)
        tau_next_valid <= 1'b1;
      else if (start_ssb || (load && commit))
        tau_next_valid <= 1'b0;
      if (start_ssb) begin
        corrections <= '0;
        residuals <= '0;
      end else begin
        if (steps_ready)
          corrections <= corrections + 3'd1;
        if (residual_sums)
          residuals <= residuals + 3'd1;
      end
    end
  end

  // ARITHMETIC FUNCTIONS
  // 84308 = 2^16 + 2^14 + 2^11 + 2^8 + 2^6 + 2^4 + 2^2 and
  // 132104 = 2^17 + 2^10 + 2^3.
  function automatic logic [3:0][45:0] reciprocal_parts(input logic signed [26:0] value, input logic all_words);
    logic [45:0] extended;
    extended = {{19{value[26]}}, value};
    if (all_words) begin
      reciprocal_parts[0] = (extended << 16) + (extended << 14);
      reciprocal_parts[1] = (extended << 11) + (extended << 8);
      reciprocal_parts[2] = (extended << 6) + (extended << 4);
      reciprocal_parts[3] = extended << 2;
    end else begin
      reciprocal_parts[0] = extended << 17;
      reciprocal_parts[1] = extended << 10;
      reciprocal_parts[2] = extended << 3;
      reciprocal_parts[3] = '0;
    end
  endfunction

  function automatic logic signed [26:0] saturate27(input logic signed [47:0] value);
    if (value > 48'sd67108863)
      return 27'sd67108863;
    if (value < -48'sd67108864)
      return -27'sd67108864;
    return value[26:0];
  endfunction

  function automatic logic signed [17:0] round_gain(input logic signed [45:0] value);
    logic signed [21:0] quotient;
    logic               round_up;
    quotient = value[45:24];
    round_up = value[23] && (value[22:0] != '0 || quotient[0]);
    quotient = quotient + 22'(round_up);
    if (quotient > 22'sd131071)
      return 18'sd131071;
    if (quotient < -22'sd131072)
      return -18'sd131072;
    return quotient[17:0];
  endfunction

endmodule
