// RE stream slave that keeps the PSS, SSS and DMRS REs of each SSB in its slot.
module ssba_ingest (
  input  logic            clk,
  input  logic            rst,
  input  logic            rst_port,

  // RE STREAM
  input  logic            re_tvalid,
  output logic            re_tready,
  input  logic [127:0]    re_tdata,
  input  logic            re_tuser,
  input  logic            re_tlast,

  // BANK WRITE PORT
  output logic            write_enable,
  output logic [2:0]      write_bank,
  output logic [6:0]      write_address,
  output logic [63:0]     write_data,

  // SLOTS
  input  logic            slot_take,     // ready to busy
  input  logic            slot_release,  // busy to free
  input  logic [1:0]      slot_index,
  output logic [3:0]      slot_ready,
  output logic [3:0][9:0] slot_cell_id,
  output logic [3:0][2:0] slot_iterations,
  output logic [3:0][5:0] slot_burst,
  output logic [3:0][3:0] slot_drops
);

  localparam logic [1:0] WAIT = 2'd0;
  localparam logic [1:0] DATA = 2'd1;
  localparam logic [1:0] DISCARD = 2'd2;

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_FILLING = 2'd1;
  localparam logic [1:0] SLOT_READY = 2'd2;
  localparam logic [1:0] SLOT_BUSY = 2'd3;

  localparam logic [7:0] LAST_BEAT = 8'd239;

  // ACCEPTED BEAT
  logic accept;
  logic config_beat;
  logic data_beat;

  assign accept = re_tvalid && re_tready;
  assign config_beat = accept && re_tuser;
  assign data_beat = accept && !re_tuser;

  // PACKET STATE
  logic [1:0] state;
  logic [7:0] count;      // data beats taken in this SSB
  logic [1:0] fill_slot;
  logic [3:0] drops;
  logic [1:0] next_state;
  logic [1:0] next_fill_slot;
  logic       complete;
  logic       dropped;
  logic       span_beat;

  // BEAT DECODE
  // Where a data beat goes is decoded from the beat count as it is taken.
  logic       pss_beat;
  logic       sss_beat;
  logic       lower_beat;  // symbol 1 and the lower DMRS of symbol 2
  logic       upper_beat;  // upper DMRS of symbol 2
  logic       symbol3_beat;
  logic [6:0] first_address;
  logic [8:0] count_twice;

  assign pss_beat = count >= 8'd14 && count <= 8'd45;
  assign sss_beat = count >= 8'd134 && count <= 8'd165;
  assign lower_beat = count >= 8'd60 && count <= 8'd131;
  assign upper_beat = count >= 8'd168 && count <= 8'd179;
  assign symbol3_beat = count >= 8'd180;
  assign count_twice = {count, 1'b0};

  always_comb begin
    if (pss_beat)
      first_address = 7'(count_twice - 9'd28);
    else if (sss_beat)
      first_address = 7'(count_twice - 9'd268);
    else if (symbol3_beat)
      first_address = count[7:1] - 7'd26;
    else if (upper_beat)
      first_address = count[7:1] + 7'd10;
    else
      first_address = count[7:1] + 7'd34;
  end

  // NEXT STATE
  always_comb begin
    next_state = state;
    complete = 1'b0;
    dropped = 1'b0;
    if (config_beat) begin
      next_state = DATA;
      dropped = state == DATA;
    end else if (data_beat) begin
      case (state)
        WAIT: begin
          dropped = 1'b1;
          next_state = re_tlast ? WAIT : DISCARD;
        end
        DATA: begin
          if (count == LAST_BEAT) begin
            complete = re_tlast;
            dropped = !re_tlast;
            next_state = re_tlast ? WAIT : DISCARD;
          end else if (re_tlast) begin
            dropped = 1'b1;
            next_state = WAIT;
          end
        end
        default: begin
          if (re_tlast)
            next_state = WAIT;
        end
      endcase
    end
  end

  assign next_fill_slot = complete ? fill_slot + 2'd1 : fill_slot;
  assign span_beat = data_beat && state == DATA && (pss_beat || sss_beat);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT;
      count <= '0;
      fill_slot <= '0;
      drops <= '0;
    end else begin
      state <= next_state;
      fill_slot <= next_fill_slot;
      if (config_beat)
        count <= '0;
      else if (data_beat && state == DATA)
        count <= count + 8'd1;
      if (complete)
        drops <= '0;
      else if (dropped && drops != 4'd15)
        drops <= drops + 4'd1;
    end
  end

  // CONFIGURATION
  logic [9:0] cell_id;
  logic [2:0] iterations;
  logic [5:0] burst;
  logic [2:0] iterations_field;

  assign iterations_field = re_tdata[18:16];

  always_ff @(posedge clk) begin
    if (config_beat) begin
      cell_id <= re_tdata[9:0];
      burst <= re_tdata[29:24];
      if (iterations_field == 3'd0)
        iterations <= 3'd1;
      else if (iterations_field > 3'd4)
        iterations <= 3'd4;
      else
        iterations <= iterations_field;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      slot_cell_id[fill_slot] <= cell_id;
      slot_iterations[fill_slot] <= iterations;
      slot_burst[fill_slot] <= burst;
      slot_drops[fill_slot] <= drops;
    end
  end

  // SLOT STATES
  logic [3:0][1:0] slot_state;
  logic            slot_open;
  logic            write_final;

  assign slot_open = slot_state[next_fill_slot] == SLOT_FREE || slot_state[next_fill_slot] == SLOT_FILLING;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_state <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (config_beat && fill_slot == 2'(slot))
          slot_state[slot] <= SLOT_FILLING;
        if (write_enable && write_final && write_bank[2:1] == 2'(slot))
          slot_state[slot] <= SLOT_READY;
        if (slot_take && slot_index == 2'(slot))
          slot_state[slot] <= SLOT_BUSY;
        if (slot_release && slot_index == 2'(slot))
          slot_state[slot] <= SLOT_FREE;
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++)
      slot_ready[slot] = slot_state[slot] == SLOT_READY;
  end

  // READY
  // The span beats write two words into one bank, so ready drops for the
  // cycle after each of them, and the beat register holds the beat while its
  // second word is written.
  always_ff @(posedge clk) begin
    if (rst_port || rst)
      re_tready <= 1'b0;
    else
      re_tready <= !span_beat && (next_state == DATA || slot_open);
  end

  // BEAT REGISTER
  logic         beat_valid;
  logic         beat_final;
  logic         beat_span;     // two words, PSS or SSS
  logic         beat_span_end;
  logic         beat_hold;     // first DMRS RE of a word
  logic         beat_pair;     // second DMRS RE of a word
  logic         beat_odd_bank;
  logic [6:0]   beat_address;
  logic [1:0]   beat_slot;
  logic [1:0]   beat_offset;   // DMRS offset v
  logic [127:0] beat_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_final <= 1'b0;
    end else begin
      beat_valid <= data_beat && state == DATA;
      beat_final <= complete;
    end
  end

  always_ff @(posedge clk) begin
    if (data_beat) begin
      beat_span <= pss_beat || sss_beat;
      beat_span_end <= count == 8'd45 || count == 8'd165;
      beat_hold <= (lower_beat || upper_beat || symbol3_beat) && !count[0];
      beat_pair <= (lower_beat || upper_beat || symbol3_beat) && count[0];
      beat_odd_bank <= sss_beat || upper_beat || symbol3_beat;
      beat_address <= first_address;
      beat_slot <= fill_slot;
      beat_offset <= cell_id[1:0];
      beat_data <= re_tdata;
    end
  end

  // RE SELECTION
  logic [3:0][31:0] beat_re;
  logic [31:0]      dmrs_re;
  logic [31:0]      held_re;
  logic             second_pending;

  assign beat_re = beat_data;
  assign dmrs_re = beat_re[beat_offset];

  always_ff @(posedge clk) begin
    if (beat_valid && beat_hold)
      held_re <= dmrs_re;
  end

  // WRITE PORT
  always_ff @(posedge clk) begin
    if (rst) begin
      second_pending <= 1'b0;
      write_enable <= 1'b0;
      write_final <= 1'b0;
    end else begin
      second_pending <= beat_valid && beat_span;
      write_enable <= second_pending || (beat_valid && (beat_span || beat_pair));
      write_final <= beat_final;
    end
  end

  always_ff @(posedge clk) begin
    if (second_pending) begin
      write_address <= write_address + 7'd1;
      write_data <= beat_span_end ? {32'd0, beat_re[2]} : {beat_re[3], beat_re[2]};
    end else if (beat_valid) begin
      write_bank <= {beat_slot, beat_odd_bank};
      write_address <= beat_address;
      write_data <= beat_span ? {beat_re[1], beat_re[0]} : {dmrs_re, held_re};
    end
  end

endmodule
