// Reference generator for PSS, SSS and the DMRS of all eight hypotheses.
module ssba_refgen
  import ssba_tables_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // SSB SET-UP
  input  logic                 start,
  input  logic [9:0]           cell_id,
  output logic                 ready,

  // WORD TAGS AT A0
  input  logic                 tag_valid,
  input  logic [6:0]           tag_word,
  input  logic                 tag_odd,

  // CHOSEN HYPOTHESIS
  input  logic [2:0]           index,

  // REFERENCE AT A4
  output logic [1:0][1:0]      ref_kind,
  output logic [1:0]           ref_bit_i,
  output logic [1:0]           ref_bit_q,
  output logic [7:0][1:0][1:0] hyp_bits   // [hypothesis][lane] = {bit_q, bit_i}
);

  localparam logic [1:0] REF_PAD = 2'd0;
  localparam logic [1:0] REF_BPSK = 2'd1;
  localparam logic [1:0] REF_QPSK = 2'd2;

  // SHIFT REGISTER STEPS
  function automatic logic [6:0] pss_step2(logic [6:0] state);
    for (int n = 0; n < 2; n++)
      state = {state[4] ^ state[0], state[6:1]};
    return state;
  endfunction

  function automatic logic [6:0] sss_x1_step2(logic [6:0] state);
    for (int n = 0; n < 2; n++)
      state = {state[1] ^ state[0], state[6:1]};
    return state;
  endfunction

  function automatic logic [30:0] gold_x1_step4(logic [30:0] state);
    for (int n = 0; n < 4; n++)
      state = {state[3] ^ state[0], state[30:1]};
    return state;
  endfunction

  function automatic logic [30:0] gold_x2_step4(logic [30:0] state);
    for (int n = 0; n < 4; n++)
      state = {state[3] ^ state[2] ^ state[1] ^ state[0], state[30:1]};
    return state;
  endfunction

  function automatic logic [30:0] gold_x2_jump(logic [30:0] c_init, int offset);
    logic [30:0] state;
    state = '0;
    for (int b = 0; b < 31; b++)
      if (c_init[b])
        state = state ^ GOLD_X2_JUMP[offset][b];
    return state;
  endfunction

  function automatic logic [6:0] pss_window(logic [1:0] sector);
    pss_window = PSS_WINDOW[0];
    for (int n = 1; n < 3; n++)
      if (sector == 2'(n))
        pss_window = PSS_WINDOW[n];
  endfunction

  function automatic logic [6:0] sss_x0_window(logic [5:0] shift);
    sss_x0_window = SSS_X0_WINDOW[0];
    for (int m = 1; m < 64; m++)
      if (shift == 6'(m))
        sss_x0_window = SSS_X0_WINDOW[m];
  endfunction

  function automatic logic [6:0] sss_x1_window(logic [6:0] shift);
    sss_x1_window = SSS_X1_WINDOW[0];
    for (int m = 1; m < 127; m++)
      if (shift == 7'(m))
        sss_x1_window = SSS_X1_WINDOW[m];
  endfunction

  // CELL ID SPLIT
  // N_ID1 = floor(N_ID / 3) is taken as (N_ID * 683) >> 11, exact for every
  // 10-bit N_ID. The product is summed over two stages.
  logic [5:0]  setup;
  logic [9:0]  cell_identity;
  logic [19:0] product_high;
  logic [19:0] product_low;
  logic [19:0] group_product;
  logic [8:0]  group;      // N_ID1
  logic [9:0]  group_triple;
  logic [1:0]  sector;     // N_ID2
  logic [1:0]  group_high; // floor(N_ID1 / 112)
  logic [6:0]  group_low;  // N_ID1 mod 112
  logic [5:0]  sss_shift;  // m0, at most 55

  assign group_product = product_high + product_low;
  assign group_triple = 10'(group) * 10'd3;

  always_ff @(posedge clk) begin
    if (rst)
      setup <= '0;
    else
      setup <= {setup[4:0], start};
  end

  always_ff @(posedge clk) begin
    if (start)
      cell_identity <= cell_id;
    if (setup[0]) begin
      product_high <= 20'(cell_identity) * 20'd672;
      product_low <= 20'(cell_identity) * 20'd11;
    end
    if (setup[1])
      group <= group_product[19:11];
    if (setup[2]) begin
      sector <= 2'(cell_identity - group_triple);
      if (group >= 9'd336) begin
        group_high <= 2'd3;
        group_low <= 7'(group - 9'd336);
      end else if (group >= 9'd224) begin
        group_high <= 2'd2;
        group_low <= 7'(group - 9'd224);
      end else if (group >= 9'd112) begin
        group_high <= 2'd1;
        group_low <= 7'(group - 9'd112);
      end else begin
        group_high <= 2'd0;
        group_low <= 7'(group);
      end
    end
    if (setup[3])
      sss_shift <= 6'(4'd15 * group_high) + 6'(3'd5 * sector);
  end

  // PSS AND SSS START STATES
  logic [6:0] pss_start;
  logic [6:0] sss_x0_start;
  logic [6:0] sss_x1_start;

  always_ff @(posedge clk) begin
    if (setup[4]) begin
      pss_start <= pss_window(sector);
      sss_x0_start <= sss_x0_window(sss_shift);
      sss_x1_start <= sss_x1_window(group_low);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      ready <= 1'b0;
    else if (start)
      ready <= 1'b0;
    else if (setup[5])
      ready <= 1'b1;
  end

  // TAG PIPELINE TO A3
  // The word is decoded at A2, so that the wide register enables at A3
  // start from flops. The registers hold four REs, an even and odd word
  // pair, and step after the odd word, so they reload only between pairs.
  logic [2:1]      valid;
  logic [2:1][6:0] word;
  logic [2:1]      odd;
  logic            odd_half;
  logic            pss_word;
  logic            pss_step;
  logic            pss_pad;
  logic            dmrs_word;
  logic            dmrs_step;
  logic            upper_word;
  logic            pss_end;
  logic            dmrs_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      pss_word <= 1'b0;
      pss_step <= 1'b0;
      dmrs_word <= 1'b0;
      dmrs_step <= 1'b0;
      pss_end <= 1'b0;
      dmrs_end <= 1'b0;
    end else begin
      valid <= {valid[1], tag_valid};
      pss_word <= valid[2] && word[2] <= 7'd63;
      pss_step <= valid[2] && odd[2] && word[2] <= 7'd63;
      dmrs_word <= valid[2] && word[2] >= 7'd64;
      dmrs_step <= valid[2] && odd[2] && word[2] >= 7'd64;
      pss_end <= valid[2] && odd[2] && word[2] == 7'd63;
      dmrs_end <= valid[2] && odd[2] && word[2] == 7'd99;
    end
  end

  always_ff @(posedge clk) begin
    word <= {word[1], tag_word};
    odd <= {odd[1], tag_odd};
    odd_half <= odd[2];
    pss_pad <= word[2] == 7'd63;
    upper_word <= word[2] >= 7'd94;
  end

  // PSS AND SSS SHIFT REGISTERS
  logic [6:0] pss;
  logic [6:0] sss_x0;
  logic [6:0] sss_x1;

  always_ff @(posedge clk) begin
    if (setup[5] || pss_end) begin
      pss <= pss_start;
      sss_x0 <= sss_x0_start;
      sss_x1 <= sss_x1_start;
    end else if (pss_step) begin
      pss <= pss_step2(pss);
      sss_x0 <= pss_step2(sss_x0);
      sss_x1 <= sss_x1_step2(sss_x1);
    end
  end

  // DMRS START STATES
  // After set-up and after each pass over the DMRS words, the x2 registers
  // of the eight hypotheses are loaded one hypothesis a cycle. The next DMRS
  // word follows at least 64 words later, after the PSS and SSS words.
  logic        loading;
  logic [2:0]  load_hypothesis;
  logic [7:0]  jump_load;  // one bit a hypothesis
  logic [30:0] c_init;
  logic [3:0]  hypothesis_plus_one;
  logic [8:0]  group_of_four;
  logic [12:0] c_init_product;

  assign hypothesis_plus_one = {1'b0, load_hypothesis} + 4'd1;
  assign group_of_four = {1'b0, cell_identity[9:2]} + 9'd1;
  assign c_init_product = 13'(hypothesis_plus_one) * 13'(group_of_four);

  always_ff @(posedge clk) begin
    if (rst) begin
      loading <= 1'b0;
      load_hypothesis <= '0;
      jump_load <= '0;
    end else begin
      if (setup[0] || dmrs_end) begin
        loading <= 1'b1;
        load_hypothesis <= '0;
      end else if (loading) begin
        loading <= load_hypothesis != 3'd7;
        load_hypothesis <= load_hypothesis + 3'd1;
      end
      for (int h = 0; h < 8; h++)
        jump_load[h] <= loading && load_hypothesis == 3'(h);
    end
  end

  always_ff @(posedge clk) begin
    if (loading) begin
      c_init <= 31'({c_init_product, 11'd0}) + 31'({hypothesis_plus_one, 6'd0}) + 31'(cell_identity[1:0]);
    end
  end

  // DMRS SHIFT REGISTERS
  // Even stream: symbol 1, then the lower part of symbol 2, from c(0).
  // Odd stream: symbol 3 from c(168). Upper stream: upper part of symbol 2
  // from c(144).
  logic [30:0]      x1_even;
  logic [30:0]      x1_odd;
  logic [30:0]      x1_upper;
  logic [7:0][30:0] x2_even;
  logic [7:0][30:0] x2_odd;
  logic [7:0][30:0] x2_upper;

  always_ff @(posedge clk) begin
    if (setup[0] || dmrs_end) begin
      x1_even <= GOLD_X1_STATE[0];
      x1_upper <= GOLD_X1_STATE[1];
      x1_odd <= GOLD_X1_STATE[2];
    end else if (dmrs_step) begin
      x1_even <= gold_x1_step4(x1_even);
      if (upper_word)
        x1_upper <= gold_x1_step4(x1_upper);
      else
        x1_odd <= gold_x1_step4(x1_odd);
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 8; h++) begin
      if (jump_load[h]) begin
        x2_even[h] <= gold_x2_jump(c_init, 0);
        x2_upper[h] <= gold_x2_jump(c_init, 1);
        x2_odd[h] <= gold_x2_jump(c_init, 2);
      end else if (dmrs_step) begin
        x2_even[h] <= gold_x2_step4(x2_even[h]);
        if (upper_word)
          x2_upper[h] <= gold_x2_step4(x2_upper[h]);
        else
          x2_odd[h] <= gold_x2_step4(x2_odd[h]);
      end
    end
  end

  // A4 OUTPUTS
  logic [7:0][3:0] even_bits;
  logic [7:0][3:0] odd_bits;

  always_comb begin
    for (int h = 0; h < 8; h++) begin
      even_bits[h] = x1_even[3:0] ^ x2_even[h][3:0];
      odd_bits[h] = upper_word ? x1_upper[3:0] ^ x2_upper[h][3:0] : x1_odd[3:0] ^ x2_odd[h][3:0];
    end
  end

  logic [7:0][3:0] half_bits;
  logic [1:0]      sss_bits;

  assign half_bits = odd_half ? odd_bits : even_bits;
  assign sss_bits = sss_x0[1:0] ^ sss_x1[1:0];

  always_ff @(posedge clk) begin
    if (dmrs_word) begin
      ref_kind <= {REF_QPSK, REF_QPSK};
      ref_bit_i <= {half_bits[index][2], half_bits[index][0]};
      ref_bit_q <= {half_bits[index][3], half_bits[index][1]};
    end else if (pss_word) begin
      ref_kind[0] <= REF_BPSK;
      ref_kind[1] <= pss_pad ? REF_PAD : REF_BPSK;
      ref_bit_i <= odd_half ? sss_bits : pss[1:0];
      ref_bit_q <= '0;
    end else begin
      ref_kind <= {REF_PAD, REF_PAD};
    end
  end

  always_ff @(posedge clk) begin
    if (dmrs_word) begin
      for (int h = 0; h < 8; h++) begin
        hyp_bits[h][0] <= half_bits[h][1:0];
        hyp_bits[h][1] <= half_bits[h][3:2];
      end
    end
  end

endmodule
