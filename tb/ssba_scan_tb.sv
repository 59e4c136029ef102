// Scan shift through every chain of a stitched netlist.
module ssba_scan_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 256;           // bits checked after each chain fills
  localparam int LENGTH_LIMIT = 8192;
  localparam int REPORT_LIMIT = 5;       // bit errors printed per chain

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

  // 200 MHz shift clock
  always #2.5 clk = !clk;

  // PATTERN
  logic [31:0] state [CHAINS];
  bit          sent [CHAINS][LENGTH_LIMIT + MARGIN + 1];

  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // EXPECTED LENGTHS
  int length [CHAINS];
  int longest;

  task automatic read_lengths();
    string path;
    int file;
    int count;
    if (!$value$plusargs("lengths=%s", path))
      $fatal(1, "scan shift: no +lengths=FILE given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan shift: %s can't be read", path);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      count = $fscanf(file, "%d", length[chain]);
      if (count != 1 || length[chain] < 1 || length[chain] > LENGTH_LIMIT)
        $fatal(1, "scan shift: no valid length for chain %0d in %s", chain, path);
      if (length[chain] > longest)
        longest = length[chain];
    end
    $fclose(file);
  endtask

  // SHIFT AND COMPARE
  bit polarity [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];

  initial begin
    int cycles;
    int index;
    logic expected;
    int failed_chains;

    read_lengths();
    cycles = longest + MARGIN;

    rst_n = 1'b1;
    re_tvalid = 1'b0;
    re_tdata = '0;
    re_tuser = 1'b0;
    re_tlast = 1'b0;
    res_tready = 1'b0;
    scan_en = 1'b1;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1234_5678 + chain * 32'h9e37_79b9;
      sent[chain][0] = state[chain][0];
      scan_in[chain] = sent[chain][0];
      checked[chain] = 0;
      errors[chain] = 0;
    end

    // scan_out is sampled mid-cycle, after cycle + 1 rising edges, and
    // holds the bit that entered a chain of length L at edge cycle + 1 - L.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      @(negedge clk);

      for (int chain = 0; chain < CHAINS; chain++) begin
        index = cycle + 1 - length[chain];
        if (index == 0) begin
          if ($isunknown(scan_out[chain])) begin
            errors[chain]++;
            $display("scan shift: chain %0d: scan_out is %b after %0d shifts", chain, scan_out[chain], length[chain]);
          end
          polarity[chain] = scan_out[chain] ^ sent[chain][0];
          checked[chain]++;
        end else if (index > 0 && index <= MARGIN) begin
          expected = sent[chain][index] ^ polarity[chain];
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= REPORT_LIMIT)
              $display("scan shift: chain %0d: bit %0d out is %b, expected %b", chain, index, scan_out[chain], expected);
          end
          checked[chain]++;
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        sent[chain][cycle + 1] = state[chain][0];
        scan_in[chain] = sent[chain][cycle + 1];
      end
    end

    // RESULT
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] != MARGIN + 1)
        errors[chain]++;
      $display("scan shift: chain %0d: %0d flops, %s, %0d bits checked, %0d errors", chain, length[chain],
               polarity[chain] ? "inverting" : "not inverting", checked[chain], errors[chain]);
      if (errors[chain] != 0)
        failed_chains++;
    end
    if (failed_chains != 0)
      $error("scan shift: FAIL, %0d of %0d chains", failed_chains, CHAINS);
    else
      $display("scan shift: PASS");
    $finish;
  end

endmodule
