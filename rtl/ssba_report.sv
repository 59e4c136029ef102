// Record buffer and result stream master, four beats per SSB.
module ssba_report (
  input  logic               clk,
  input  logic               rst,
  input  logic               rst_port,
  input  logic               scan_en,

  // RECORD FROM THE SEQUENCER
  input  logic               record_valid,
  output logic               record_take,
  input  logic [47:0]        record_evm_numerator,
  input  logic [47:0]        record_evm_denominator,
  input  logic [9:0]         record_cell_id,
  input  logic [5:0]         record_burst,
  input  logic [2:0]         record_index,
  input  logic [2:0]         record_iterations,
  input  logic [3:0]         record_drops,
  input  logic [35:0]        record_power,
  input  logic [23:0]        record_tau,
  input  logic [23:0]        record_nu,

  // RESULT STREAM
  output logic               res_tvalid,
  input  logic               res_tready,
  output logic [63:0]        res_tdata,
  output logic               res_tlast
);

  // CONTROL
  logic       full;
  logic [1:0] beat;
  logic       advance;

  assign record_take = record_valid && !full;
  assign advance = !res_tvalid || res_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      full <= 1'b0;
      beat <= '0;
    end else begin
      if (record_take) begin
        full <= 1'b1;
        beat <= '0;
      end else if (full && advance) begin
        full <= beat != 2'd3;
        beat <= beat + 2'd1;
      end
    end
  end

  // RECORD REGISTER
  logic               record_clk;
  logic [47:0]        evm_numerator;
  logic [47:0]        evm_denominator;
  logic [9:0]         cell_id;
  logic [5:0]         burst;
  logic [2:0]         index;
  logic [2:0]         iterations;
  logic [3:0]         drops;
  logic [35:0]        power;
  logic [23:0]        tau;
  logic [23:0]        nu;

  ssba_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst | record_take),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (record_take) begin
      evm_numerator <= record_evm_numerator;
      evm_denominator <= record_evm_denominator;
      cell_id <= record_cell_id;
      burst <= record_burst;
      index <= record_index;
      iterations <= record_iterations;
      drops <= record_drops;
      power <= record_power;
      tau <= record_tau;
      nu <= record_nu;
    end
  end

  // OUTPUT REGISTER
  logic [63:0] beat_data;

  always_comb begin
    case (beat)
      2'd0: beat_data = {burst, cell_id, evm_numerator};
      2'd1: beat_data = {6'd0, drops, iterations, index, evm_denominator};
      2'd2: beat_data = {28'd0, power};
      default: beat_data = {16'd0, nu, tau};
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst_port || rst) begin
      res_tvalid <= 1'b0;
      res_tlast <= 1'b0;
    end else if (advance) begin
      res_tvalid <= full;
      res_tlast <= full && beat == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && full)
      res_tdata <= beat_data;
  end

endmodule
