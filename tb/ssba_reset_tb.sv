// Four-state reset from an unknown start with the ports idle.
module ssba_reset_tb;

  localparam int MINIMUM_RESET = 4;
  localparam int RUN_CYCLES = 400;       // cycles checked after reset
  localparam int FIRST_CHECKED_EDGE = 3;
  localparam int REPORT_LIMIT = 10;

  // DESIGN
  logic         clk = 1'b0;
  logic         rst_n;
  logic         re_tvalid;
  logic         re_tready;
  logic [127:0] re_tdata;
  logic         re_tuser;
  logic         re_tlast;
  logic         res_tvalid;
  logic         res_tready;
  logic [63:0]  res_tdata;
  logic         res_tlast;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  ssba dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .re_tvalid  (re_tvalid),
    .re_tready  (re_tready),
    .re_tdata   (re_tdata),
    .re_tuser   (re_tuser),
    .re_tlast   (re_tlast),
    .res_tvalid (res_tvalid),
    .res_tready (res_tready),
    .res_tdata  (res_tdata),
    .res_tlast  (res_tlast),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #0.5 clk = !clk;

  // OPTIONS
  int reset_cycles = MINIMUM_RESET;
  bit result_ready;
  bit watch_data;                        // also res_tdata, which reset leaves unknown

  // CHECKS
  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("reset: %s", message);
  endtask

  // Edge 1 is the first rising edge that samples rst_n low. The outputs are
  // read in the middle of the cycle after each edge.
  task automatic check_edge(int edge_number);
    if ($isunknown(re_tready))
      fail($sformatf("re_tready is %b after edge %0d", re_tready, edge_number));
    if ($isunknown(res_tvalid))
      fail($sformatf("res_tvalid is %b after edge %0d", res_tvalid, edge_number));
    if ($isunknown(res_tlast))
      fail($sformatf("res_tlast is %b after edge %0d", res_tlast, edge_number));
    if (watch_data && $isunknown(res_tdata))
      fail($sformatf("res_tdata is %h after edge %0d", res_tdata, edge_number));

    // re_tready and res_tvalid stay low while rst_n is sampled low and for
    // two edges after it is sampled high. No record leaves without input.
    if (edge_number <= reset_cycles + 2 && re_tready !== 1'b0)
      fail($sformatf("re_tready is %b after edge %0d, inside the reset window", re_tready, edge_number));
    if (edge_number > reset_cycles + 2 && re_tready !== 1'b1)
      fail($sformatf("re_tready is %b after edge %0d with every slot free", re_tready, edge_number));
    if (res_tvalid !== 1'b0)
      fail($sformatf("res_tvalid is %b after edge %0d without input", res_tvalid, edge_number));
  endtask

  // STIMULUS
  initial begin
    result_ready = $test$plusargs("result_ready");
    watch_data = $test$plusargs("watch_data");
    void'($value$plusargs("reset_cycles=%d", reset_cycles));

    rst_n = 1'b1;
    re_tvalid = 1'b0;
    re_tdata = '0;
    re_tuser = 1'b0;
    re_tlast = 1'b0;
    res_tready = result_ready;
    scan_en = 1'b0;
    scan_in = '0;

    // A few cycles out of reset leave the state unknown.
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = reset_cycles == 0;

    for (int edge_number = 1; edge_number <= reset_cycles + RUN_CYCLES; edge_number++) begin
      @(posedge clk);
      @(negedge clk);
      if (edge_number == reset_cycles)
        rst_n = 1'b1;
      if (edge_number >= FIRST_CHECKED_EDGE)
        check_edge(edge_number);
    end

    // RESULT
    if (errors != 0)
      $error("reset: FAIL, %0d errors (%0d cycles of reset, res_tready %b%s)", errors, reset_cycles, result_ready,
             watch_data ? ", res_tdata watched" : "");
    else
      $display("reset: PASS, %0d cycles after %0d of reset (res_tready %b%s)", RUN_CYCLES, reset_cycles, result_ready,
               watch_data ? ", res_tdata watched" : "");
    $finish;
  end

endmodule
