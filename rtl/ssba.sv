// SSB beam analyzer top level.
module ssba #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // RE STREAM
  input  logic         re_tvalid,
  output logic         re_tready,
  input  logic [127:0] re_tdata,
  input  logic         re_tuser,
  input  logic         re_tlast,

  // RESULT STREAM
  output logic         res_tvalid,
  input  logic         res_tready,
  output logic [63:0]  res_tdata,
  output logic         res_tlast,

  // SCAN
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // The chains are stitched after synthesis.
  assign scan_out = '0;

  // LANE COUNT
  // The store, the sequencer and the lanes read one word a cycle, which
  // serves two lanes only.
  if (LANES != 2) begin : g_lane_count
    $error("ssba: LANES is %0d, and only 2 is supported", LANES);
  end

  // RESET
  localparam int LEAF_INGEST = 0;
  localparam int LEAF_REFGEN = 1;
  localparam int LEAF_SEQ = 2;
  localparam int LEAF_REPORT = 3;
  localparam int LEAF_SEARCH = 4;
  localparam int LEAF_LANE = 5;
  localparam int LEAVES = LEAF_LANE + LANES;

  logic              rst_port;
  logic [LEAVES-1:0] rst_leaf;

  ssba_reset #(
    .LEAVES (LEAVES)
  ) u_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .rst_port (rst_port),
    .rst_leaf (rst_leaf)
  );

  // INGEST
  logic            write_enable;
  logic [2:0]      write_bank;
  logic [6:0]      write_address;
  logic [63:0]     write_data;
  logic            slot_take;
  logic            slot_release;
  logic [1:0]      slot_index;
  logic [3:0]      slot_ready;
  logic [3:0][9:0] slot_cell_id;
  logic [3:0][2:0] slot_iterations;
  logic [3:0][5:0] slot_burst;
  logic [3:0][3:0] slot_drops;

  ssba_ingest u_ingest (
    .clk             (clk),
    .rst             (rst_leaf[LEAF_INGEST]),
    .rst_port        (rst_port),
    .re_tvalid       (re_tvalid),
    .re_tready       (re_tready),
    .re_tdata        (re_tdata),
    .re_tuser        (re_tuser),
    .re_tlast        (re_tlast),
    .write_enable    (write_enable),
    .write_bank      (write_bank),
    .write_address   (write_address),
    .write_data      (write_data),
    .slot_take       (slot_take),
    .slot_release    (slot_release),
    .slot_index      (slot_index),
    .slot_ready      (slot_ready),
    .slot_cell_id    (slot_cell_id),
    .slot_iterations (slot_iterations),
    .slot_burst      (slot_burst),
    .slot_drops      (slot_drops)
  );

  // STORE
  logic        read_enable;
  logic [1:0]  read_slot;
  logic        read_odd;
  logic [6:0]  read_address;
  logic [63:0] read_data;

  ssba_store u_store (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_slot     (read_slot),
    .read_odd      (read_odd),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // SEQUENCER
  logic                    refgen_start;
  logic [9:0]              refgen_cell_id;
  logic                    refgen_ready;
  logic                    tag_valid;
  logic                    tag_pass;
  logic [1:0]              tag_kind;
  logic                    tag_last;
  logic [6:0]              tag_word;
  logic                    tag_odd;
  logic [LANES-1:0][7:0]   tag_k;
  logic [LANES-1:0][1:0]   tag_l;
  logic                    tag_spacing4;
  logic                    tag_seg_start;
  logic                    tag_cross_ok;
  logic                    cfg_load;
  logic                    cfg_copy;
  logic [23:0]             cfg_tau;
  logic [23:0]             cfg_nu;
  logic signed [17:0]      cfg_gain_i;
  logic signed [17:0]      cfg_gain_q;
  logic [LANES-1:0]        sum_valid;
  logic [LANES-1:0][1:0]   sum_kind;
  logic [LANES-1:0][383:0] sum_acc;
  logic                    search_done;
  logic [2:0]              search_index;
  logic                    record_valid;
  logic                    record_take;
  logic [47:0]             record_evm_numerator;
  logic [47:0]             record_evm_denominator;
  logic [9:0]              record_cell_id;
  logic [5:0]              record_burst;
  logic [2:0]              record_iterations;
  logic [3:0]              record_drops;
  logic [35:0]             record_power;
  logic [23:0]             record_tau;
  logic [23:0]             record_nu;

  ssba_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk                    (clk),
    .rst                    (rst_leaf[LEAF_SEQ]),
    .scan_en                (scan_en),
    .slot_ready             (slot_ready),
    .slot_cell_id           (slot_cell_id),
    .slot_iterations        (slot_iterations),
    .slot_burst             (slot_burst),
    .slot_drops             (slot_drops),
    .slot_take              (slot_take),
    .slot_release           (slot_release),
    .slot_index             (slot_index),
    .refgen_start           (refgen_start),
    .refgen_cell_id         (refgen_cell_id),
    .refgen_ready           (refgen_ready),
    .read_enable            (read_enable),
    .read_slot              (read_slot),
    .read_odd               (read_odd),
    .read_address           (read_address),
    .tag_valid              (tag_valid),
    .tag_pass               (tag_pass),
    .tag_kind               (tag_kind),
    .tag_last               (tag_last),
    .tag_word               (tag_word),
    .tag_odd                (tag_odd),
    .tag_k                  (tag_k),
    .tag_l                  (tag_l),
    .tag_spacing4           (tag_spacing4),
    .tag_seg_start          (tag_seg_start),
    .tag_cross_ok           (tag_cross_ok),
    .cfg_load               (cfg_load),
    .cfg_copy               (cfg_copy),
    .cfg_tau                (cfg_tau),
    .cfg_nu                 (cfg_nu),
    .cfg_gain_i             (cfg_gain_i),
    .cfg_gain_q             (cfg_gain_q),
    .sum_valid              (sum_valid[0]),
    .sum_kind               (sum_kind[0]),
    .sum_acc                (sum_acc),
    .search_done            (search_done),
    .record_valid           (record_valid),
    .record_take            (record_take),
    .record_evm_numerator   (record_evm_numerator),
    .record_evm_denominator (record_evm_denominator),
    .record_cell_id         (record_cell_id),
    .record_burst           (record_burst),
    .record_iterations      (record_iterations),
    .record_drops           (record_drops),
    .record_power           (record_power),
    .record_tau             (record_tau),
    .record_nu              (record_nu)
  );

  // REFERENCE GENERATOR
  logic [LANES-1:0][1:0]       ref_kind;
  logic [LANES-1:0]            ref_bit_i;
  logic [LANES-1:0]            ref_bit_q;
  logic [7:0][LANES-1:0][1:0]  hyp_bits;

  ssba_refgen u_refgen (
    .clk       (clk),
    .rst       (rst_leaf[LEAF_REFGEN]),
    .start     (refgen_start),
    .cell_id   (refgen_cell_id),
    .ready     (refgen_ready),
    .tag_valid (tag_valid),
    .tag_word  (tag_word),
    .tag_odd   (tag_odd),
    .index     (search_index),
    .ref_kind  (ref_kind),
    .ref_bit_i (ref_bit_i),
    .ref_bit_q (ref_bit_q),
    .hyp_bits  (hyp_bits)
  );

  // LANES
  // Lane 0 takes the low RE of each word read and lane 1 the high RE.
  logic [LANES-1:0]       z_valid;
  logic [LANES-1:0][17:0] z_i;
  logic [LANES-1:0][17:0] z_q;
  logic [LANES-1:0]       z_first;
  logic [LANES-1:0]       z_last;
  logic [LANES-1:0][1:0]  z_kind;
  logic [LANES-1:0][17:0] m_i;
  logic [LANES-1:0][17:0] m_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int NEIGHBOUR = lane ^ 1;

    ssba_lane #(
      .LANE (lane)
    ) u_lane (
      .clk           (clk),
      .rst           (rst_leaf[LEAF_LANE + lane]),
      .scan_en       (scan_en),
      .cfg_load      (cfg_load),
      .cfg_copy      (cfg_copy),
      .cfg_tau       (cfg_tau),
      .cfg_nu        (cfg_nu),
      .cfg_gain_i    (cfg_gain_i),
      .cfg_gain_q    (cfg_gain_q),
      .tag_valid     (tag_valid),
      .tag_pass      (tag_pass),
      .tag_kind      (tag_kind),
      .tag_last      (tag_last),
      .tag_word      (tag_word),
      .tag_k         (tag_k[lane]),
      .tag_l         (tag_l[lane]),
      .tag_spacing4  (tag_spacing4),
      .tag_seg_start (tag_seg_start),
      .tag_cross_ok  (tag_cross_ok),
      .re_i          (read_data[32 * lane +: 16]),
      .re_q          (read_data[32 * lane + 16 +: 16]),
      .ref_kind      (ref_kind[lane]),
      .ref_bit_i     (ref_bit_i[lane]),
      .ref_bit_q     (ref_bit_q[lane]),
      .nb_i          (m_i[NEIGHBOUR]),
      .nb_q          (m_q[NEIGHBOUR]),
      .z_valid       (z_valid[lane]),
      .z_i           (z_i[lane]),
      .z_q           (z_q[lane]),
      .z_first       (z_first[lane]),
      .z_last        (z_last[lane]),
      .z_kind        (z_kind[lane]),
      .m_i           (m_i[lane]),
      .m_q           (m_q[lane]),
      .sum_valid     (sum_valid[lane]),
      .sum_kind      (sum_kind[lane]),
      .sum_acc       (sum_acc[lane])
    );
  end

  // SEARCH
  ssba_search #(
    .LANES (LANES)
  ) u_search (
    .clk      (clk),
    .rst      (rst_leaf[LEAF_SEARCH]),
    .scan_en  (scan_en),
    .z_valid  (z_valid[0]),
    .z_first  (z_first[0]),
    .z_last   (z_last[0]),
    .z_kind   (z_kind[0]),
    .z_i      (z_i),
    .z_q      (z_q),
    .hyp_bits (hyp_bits),
    .done     (search_done),
    .index    (search_index)
  );

  // REPORT
  ssba_report u_report (
    .clk                    (clk),
    .rst                    (rst_leaf[LEAF_REPORT]),
    .rst_port               (rst_port),
    .scan_en                (scan_en),
    .record_valid           (record_valid),
    .record_take            (record_take),
    .record_evm_numerator   (record_evm_numerator),
    .record_evm_denominator (record_evm_denominator),
    .record_cell_id         (record_cell_id),
    .record_burst           (record_burst),
    .record_index           (search_index),
    .record_iterations      (record_iterations),
    .record_drops           (record_drops),
    .record_power           (record_power),
    .record_tau             (record_tau),
    .record_nu              (record_nu),
    .res_tvalid             (res_tvalid),
    .res_tready             (res_tready),
    .res_tdata              (res_tdata),
    .res_tlast              (res_tlast)
  );

endmodule
