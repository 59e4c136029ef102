module ssba_tb;

  // STIMULUS AND EXPECTED RECORD STORE

  localparam int ITEM_BEAT = 0;
  localparam int ITEM_RESET_WAIT = 1;
  localparam int ITEM_RESET_RECORD = 2;
  localparam int ITEM_HOLD = 3;

  localparam int MODE_WAIT = 0;           // waiting for a configuration beat
  localparam int MODE_SSB = 1;            // inside a configured SSB
  localparam int MODE_DISCARD_LONG = 2;   // tail of a long SSB
  localparam int MODE_DISCARD_ORPHAN = 3; // data packet without a configuration

  localparam int SSB_BEATS = 240;
  localparam int STALL_LIMIT = 6000;      // above three SSBs' passes at two lanes
  localparam int DRAIN_CYCLES = 2400;     // longer than one SSB's passes
  localparam int ERROR_LIMIT = 10;
  localparam int FIGURE_LIMIT = 2000;     // cycles per SSB at N = 4, two lanes
  localparam int SCHEDULE_CYCLES = 1647;  // passes and turnarounds of one SSB at N = 4
  localparam int STEADY_SKIP = 2;

  int item_kind[$];
  bit item_user[$];
  bit item_last[$];
  bit [127:0] item_data[$];
  int item_argument[$];

  bit [255:0] expect_record[$];
  int segment_first[$];  // index of the first expected record of each segment
  int segment_count[$];

  // PORTS

  logic clk;
  logic rst_n;
  logic re_tvalid;
  logic re_tready;
  logic [127:0] re_tdata;
  logic re_tuser;
  logic re_tlast;
  logic res_tvalid;
  logic res_tready;
  logic [63:0] res_tdata;
  logic res_tlast;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  ssba dut (
    .clk(clk),
    .rst_n(rst_n),
    .re_tvalid(re_tvalid),
    .re_tready(re_tready),
    .re_tdata(re_tdata),
    .re_tuser(re_tuser),
    .re_tlast(re_tlast),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready),
    .res_tdata(res_tdata),
    .res_tlast(res_tlast),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS

  string test_name;
  string case_name;
  string case_directory;
  int unsigned seed;
  bit random_gaps;
  bit measure_figure;
  bit expect_full;
  real period_ns;
  real drive_delay;
  int unsigned random_state;

  // SHARED STATE

  int cycle;            // rising edges so far
  int error_count;
  int hold_until;       // res_tready held low while cycle < hold_until
  int max_cycles;
  int res_low_left;     // cycles left in a random res_tready low stretch

  bit re_fire;          // RE beat transferred at the last edge
  bit in_reset;
  bit reset_seen;
  bit reset_done;
  int low_edges;
  int high_edges;
  int segment;

  int ingest_mode;
  int beat_index;
  bit span_wait;        // the last edge took a beat of a PSS or SSS span
  int completed;        // good SSBs ingested in this segment
  int started;          // records whose beat 0 was taken in this segment
  int finished;         // records fully taken in this segment
  int record_beat;
  int segment_beats;
  bit full_seen;
  int idle_cycles;

  bit held_valid;
  bit [63:0] held_data;
  bit held_last;

  int record_start[$];

  // HELPERS

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(input string message);
    error_count++;
    $display("ERROR test=%s time=%0.3f ns cycle=%0d segment=%0d: %s", test_name, $realtime, cycle, segment, message);
    if (error_count >= ERROR_LIMIT)
      finish_run();
  endtask

  task automatic abort(input string message);
    error_count++;
    $display("ERROR test=%s time=%0.3f ns cycle=%0d segment=%0d: %s", test_name, $realtime, cycle, segment, message);
    finish_run();
  endtask

  // CASE FILES

  task automatic read_stimulus(input string path);
    int file;
    string line;
    string word;
    string what;
    int user;
    int last;
    bit [127:0] data;
    int value;
    int line_number;

    file = $fopen(path, "r");
    if (file == 0)
      abort($sformatf("cannot open %s", path));
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      word = "";
      if ($sscanf(line, "%s", word) < 1 || word.len() == 0 || word[0] == "#")
        continue;
      if (word == "B") begin
        if ($sscanf(line, "B %d %d %h", user, last, data) != 3)
          abort($sformatf("%s:%0d: bad beat", path, line_number));
        item_kind.push_back(ITEM_BEAT);
        item_user.push_back(user[0]);
        item_last.push_back(last[0]);
        item_data.push_back(data);
        item_argument.push_back(0);
      end else if (word == "RESET") begin
        what = "";
        if ($sscanf(line, "RESET %s %d", what, value) != 2)
          abort($sformatf("%s:%0d: bad reset", path, line_number));
        if (what == "WAIT")
          item_kind.push_back(ITEM_RESET_WAIT);
        else if (what == "RECORD")
          item_kind.push_back(ITEM_RESET_RECORD);
        else
          abort($sformatf("%s:%0d: bad reset", path, line_number));
        item_user.push_back(1'b0);
        item_last.push_back(1'b0);
        item_data.push_back('0);
        item_argument.push_back(value);
      end else if (word == "HOLD") begin
        if ($sscanf(line, "HOLD %d", value) != 1)
          abort($sformatf("%s:%0d: bad hold", path, line_number));
        item_kind.push_back(ITEM_HOLD);
        item_user.push_back(1'b0);
        item_last.push_back(1'b0);
        item_data.push_back('0);
        item_argument.push_back(value);
      end else begin
        abort($sformatf("%s:%0d: unknown item %s", path, line_number, word));
      end
    end
    $fclose(file);
  endtask

  task automatic read_expected(input string path);
    int file;
    string line;
    string word;
    bit [63:0] beat0;
    bit [63:0] beat1;
    bit [63:0] beat2;
    bit [63:0] beat3;
    int line_number;

    file = $fopen(path, "r");
    if (file == 0)
      abort($sformatf("cannot open %s", path));
    segment_first.push_back(0);
    segment_count.push_back(0);
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      word = "";
      if ($sscanf(line, "%s", word) < 1 || word.len() == 0 || word[0] == "#")
        continue;
      if (word == "REC") begin
        if ($sscanf(line, "REC %h %h %h %h", beat0, beat1, beat2, beat3) != 4)
          abort($sformatf("%s:%0d: bad record", path, line_number));
        expect_record.push_back({beat3, beat2, beat1, beat0});
        segment_count[segment_count.size() - 1]++;
      end else if (word == "RESET") begin
        segment_first.push_back(expect_record.size());
        segment_count.push_back(0);
      end else begin
        abort($sformatf("%s:%0d: unknown item %s", path, line_number, word));
      end
    end
    $fclose(file);
  endtask

  // CLOCK

  initial begin
    real high_ns;
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk = 1'b0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle = cycle + 1;

  // DRIVER STEPS

  task automatic drive_idle();
    re_tvalid = 1'b0;
    re_tdata = {next_random(), next_random(), next_random(), next_random()};
    re_tuser = next_random() % 2 == 1;
    re_tlast = next_random() % 2 == 1;
  endtask

  task automatic update_res_ready();
    bit ready;
    ready = 1'b1;
    if (random_gaps) begin
      if (res_low_left > 0) begin
        res_low_left--;
        ready = 1'b0;
      end else if (next_random() % 256 == 0) begin
        res_low_left = 20 + next_random() % 300;
        ready = 1'b0;
      end else begin
        ready = (next_random() % 8) < 5;
      end
    end
    res_tready = ready && rst_n && cycle >= hold_until;
  endtask

  task automatic step();
    @(posedge clk);
    #(drive_delay);
    update_res_ready();
  endtask

  task automatic offer_beat(input int index);
    re_tvalid = 1'b1;
    re_tdata = item_data[index];
    re_tuser = item_user[index];
    re_tlast = item_last[index];
  endtask

  task automatic send_beat(input int index, input bit offered);
    int gap;
    if (!offered) begin
      if (random_gaps && next_random() % 4 == 0) begin
        if (next_random() % 128 == 0)
          gap = 100 + next_random() % 300;
        else
          gap = 1 + next_random() % 8;
        repeat (gap) begin
          drive_idle();
          step();
        end
      end
      offer_beat(index);
    end
    do
      step();
    while (!re_fire);
    drive_idle();
  endtask

  // Reset runs from a driver step (rising edge plus drive delay). The next
  // beat is offered from the third low cycle on, once re_tready must be low,
  // so that it is taken in the first cycle that re_tready allows.
  task automatic apply_reset(input int next_index, output bit offered);
    offered = 1'b0;
    rst_n = 1'b0;
    res_tready = 1'b0;
    drive_idle();
    step();
    drive_idle();
    step();
    if (next_index < item_kind.size() && item_kind[next_index] == ITEM_BEAT) begin
      offer_beat(next_index);
      offered = 1'b1;
    end else begin
      drive_idle();
    end
    step();
    if (!offered)
      drive_idle();
    step();
    if (!offered)
      drive_idle();
    rst_n = 1'b1;
  endtask

  // STIMULUS SEQUENCE

  initial begin
    bit offered;
    real clock_period;
    int target_beats;
    int resets;

    // Every bench variable is set here because gate-level runs may start them from ones or at random.
    rst_n = 1'b0;
    re_tvalid = 1'b0;
    re_tdata = '0;
    re_tuser = 1'b0;
    re_tlast = 1'b0;
    res_tready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    error_count = 0;
    hold_until = 0;
    res_low_left = 0;
    re_fire = 1'b0;
    in_reset = 1'b0;
    reset_seen = 1'b0;
    reset_done = 1'b0;
    low_edges = 0;
    high_edges = 0;
    segment = 0;
    ingest_mode = MODE_WAIT;
    beat_index = 0;
    span_wait = 1'b0;
    completed = 0;
    started = 0;
    finished = 0;
    record_beat = 0;
    segment_beats = 0;
    full_seen = 1'b0;
    idle_cycles = 0;
    held_valid = 1'b0;
    held_data = '0;
    held_last = 1'b0;
    max_cycles = 0;
    random_gaps = 1'b0;
    measure_figure = 1'b0;
    expect_full = 1'b0;

    // Run selection
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    case_directory = "tests/cases";
    void'($value$plusargs("cases=%s", case_directory));
    case_name = test_name;
    if (test_name == "workload_bp")
      case_name = "workload";
    random_gaps = test_name == "backpressure" || test_name == "workload_bp";
    measure_figure = test_name == "workload";
    expect_full = test_name == "full";
    random_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    if (random_state == 0)
      random_state = 1;
    clock_period = 0.941;
    void'($value$plusargs("period_ns=%f", clock_period));
    drive_delay = clock_period * 0.2;

    read_stimulus({case_directory, "/", case_name, ".stim"});
    read_expected({case_directory, "/", case_name, ".exp"});
    resets = 0;
    foreach (item_kind[index])
      if (item_kind[index] == ITEM_RESET_WAIT || item_kind[index] == ITEM_RESET_RECORD)
        resets++;
    if (resets != segment_count.size() - 1)
      abort($sformatf("%0d resets in the stimulus, %0d in the expected records", resets, segment_count.size() - 1));

    // Cycle budget for the watchdog
    max_cycles = 20000 + 4 * item_kind.size();
    foreach (item_kind[index]) begin
      if (item_kind[index] == ITEM_BEAT && item_user[index])
        max_cycles += 3000;
      if (item_kind[index] != ITEM_BEAT)
        max_cycles += item_argument[index];
    end
    if (random_gaps)
      max_cycles = max_cycles * 3;

    // Power-up reset
    drive_idle();
    update_res_ready();
    apply_reset(0, offered);

    for (int index = 0; index < item_kind.size(); index++) begin
      case (item_kind[index])
        ITEM_BEAT: begin
          send_beat(index, offered);
          offered = 1'b0;
        end
        ITEM_HOLD: begin
          hold_until = cycle + item_argument[index];
          res_tready = 1'b0;
        end
        ITEM_RESET_WAIT: begin
          repeat (item_argument[index])
            step();
          apply_reset(index + 1, offered);
        end
        ITEM_RESET_RECORD: begin
          target_beats = 4 * started + item_argument[index] + 1;
          while (segment_beats < target_beats)
            step();
          apply_reset(index + 1, offered);
        end
        default: abort("unknown stimulus item");
      endcase
    end

    // Remaining records, then a quiet stretch in which no record may appear
    while (finished < segment_count[segment])
      step();
    repeat (DRAIN_CYCLES)
      step();

    if (segment != segment_count.size() - 1)
      fail($sformatf("ended in segment %0d of %0d", segment, segment_count.size()));
    if (finished != segment_count[segment])
      fail($sformatf("%0d records of %0d in the last segment", finished, segment_count[segment]));
    if (record_beat != 0)
      fail($sformatf("record cut off after beat %0d", record_beat - 1));
    if (expect_full && !full_seen)
      fail("the case never filled all four slots while a configuration beat waited");
    $display("%s: %0d records checked in the last of %0d segments, %0d cycles",
             test_name, finished, segment_count.size(), cycle);

    if (measure_figure) begin
      if (record_start.size() < STEADY_SKIP + 2) begin
        fail("too few records for the throughput figure");
      end else begin
        real mean;
        mean = real'(record_start[record_start.size() - 1] - record_start[STEADY_SKIP])
             / real'(record_start.size() - 1 - STEADY_SKIP);
        $display("FIGURE ssb_cycles %0.1f", mean);
        if (mean > FIGURE_LIMIT)
          fail($sformatf("%0.1f cycles per SSB, above %0d", mean, FIGURE_LIMIT));

        // A late turnaround leaves every record right and the goal met, so
        // the period is also held to the schedule.
        if (mean > SCHEDULE_CYCLES)
          fail($sformatf("%0.1f cycles per SSB, slower than the schedule of %0d", mean, SCHEDULE_CYCLES));
      end
    end
    finish_run();
  end

  // MONITOR
  // Sampled at the falling edge, where every input and output is settled for
  // the next rising edge. Everything checked here is what that edge will see.

  always @(negedge clk)
    if ($time > 0)
      monitor();

  task automatic monitor();
    int coming;
    int upper;
    int lower;
    bit res_fire;
    int record_index;
    bit [63:0] expected_beat;

    // Reset window
    if (rst_n !== 1'b1) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        high_edges = 0;
        if (reset_seen)
          segment++;

        // The power-up reset is already low at the first rising edge, which comes before the first falling edge.
        low_edges = reset_seen ? 0 : cycle;
        reset_seen = 1'b1;
        ingest_mode = MODE_WAIT;
        beat_index = 0;
        span_wait = 1'b0;
        completed = 0;
        started = 0;
        finished = 0;
        record_beat = 0;
        segment_beats = 0;
        held_valid = 1'b0;
      end
      low_edges++;
      high_edges = 0;
    end else if (in_reset) begin
      high_edges++;
      if (high_edges > 3) begin
        in_reset = 1'b0;
        reset_done = 1'b1;
      end
    end
    coming = low_edges + high_edges;

    // Unknown control outputs
    if (reset_done || (in_reset && coming >= 3)) begin
      if ($isunknown(re_tready))
        fail("re_tready unknown");
      if ($isunknown(res_tvalid))
        fail("res_tvalid unknown");
    end
    if (reset_done && $isunknown(res_tlast))
      fail("res_tlast unknown");

    // RE stream ready
    if (in_reset) begin
      if (coming >= 3 && re_tready !== 1'b0)
        fail($sformatf("re_tready high at edge %0d of reset", coming));
      if (coming >= 3 && res_tvalid !== 1'b0)
        fail($sformatf("res_tvalid high at edge %0d of reset", coming));
    end else if (reset_done) begin
      upper = completed - started;
      lower = completed - finished - 2;
      if (span_wait) begin
        if (re_tready !== 1'b0)
          fail($sformatf("re_tready high after beat %0d of a PSS or SSS span", beat_index - 1));
      end else if (ingest_mode == MODE_SSB || ingest_mode == MODE_DISCARD_LONG) begin
        if (re_tready !== 1'b1)
          fail($sformatf("re_tready low before data beat %0d", beat_index));
      end else if (ingest_mode == MODE_WAIT) begin
        if (upper <= 3 && re_tready !== 1'b1)
          fail($sformatf("re_tready low with a slot free (%0d SSBs stored, %0d records started)", completed, started));
        if (lower >= 4) begin
          if (re_tready !== 1'b0)
            fail($sformatf("re_tready high with all slots full (%0d SSBs stored, %0d records sent)", completed, finished));
          if (re_tvalid === 1'b1 && re_tuser === 1'b1)
            full_seen = 1'b1;
        end
      end
    end

    // RE stream transfer and ingest model
    re_fire = re_tvalid === 1'b1 && re_tready === 1'b1;
    span_wait = 1'b0;
    if (re_fire && !in_reset) begin
      if (re_tuser) begin
        ingest_mode = MODE_SSB;
        beat_index = 0;
      end else begin
        case (ingest_mode)
          MODE_SSB: begin
            span_wait = (beat_index >= 14 && beat_index <= 45) || (beat_index >= 134 && beat_index <= 165);
            if (re_tlast) begin
              if (beat_index == SSB_BEATS - 1)
                completed++;
              ingest_mode = MODE_WAIT;
            end else if (beat_index == SSB_BEATS - 1) begin
              ingest_mode = MODE_DISCARD_LONG;
            end
            beat_index++;
          end
          MODE_WAIT: begin
            if (!re_tlast)
              ingest_mode = MODE_DISCARD_ORPHAN;
          end
          default: begin
            if (re_tlast)
              ingest_mode = MODE_WAIT;
          end
        endcase
      end
    end

    // Result stream rules
    if (!in_reset && held_valid) begin
      if (res_tvalid !== 1'b1)
        fail("res_tvalid fell before its beat was taken");
      else if (res_tdata !== held_data || res_tlast !== held_last)
        fail("res_tdata or res_tlast changed while waiting for res_tready");
    end
    res_fire = res_tvalid === 1'b1 && res_tready === 1'b1;
    held_valid = !in_reset && res_tvalid === 1'b1 && res_tready !== 1'b1;
    held_data = res_tdata;
    held_last = res_tlast;

    // Result records
    if (res_fire && !in_reset) begin
      record_index = finished;
      if (res_tlast !== (record_beat == 3))
        fail($sformatf("res_tlast is %b on beat %0d of record %0d", res_tlast, record_beat, record_index));
      if (record_beat == 0) begin
        started++;
        if (segment == 0)
          record_start.push_back(cycle + 1);
      end
      if (record_index >= segment_count[segment]) begin
        if (record_beat == 0)
          fail($sformatf("record %0d is not expected, beat 0 %h", record_index, res_tdata));
      end else begin
        expected_beat = expect_record[segment_first[segment] + record_index][64 * record_beat +: 64];
        if (res_tdata !== expected_beat)
          fail($sformatf("record %0d beat %0d is %h, expected %h", record_index, record_beat, res_tdata, expected_beat));
      end
      segment_beats++;
      record_beat++;
      if (record_beat == 4) begin
        record_beat = 0;
        finished++;
      end
    end

    // Watchdog
    if (re_fire || res_fire || in_reset || cycle < hold_until)
      idle_cycles = 0;
    else
      idle_cycles++;
    if (idle_cycles > STALL_LIMIT)
      abort($sformatf("watchdog: no transfer on either stream for %0d cycles", STALL_LIMIT));
    if (max_cycles > 0 && cycle > max_cycles)
      abort($sformatf("watchdog: run longer than %0d cycles", max_cycles));
  endtask

endmodule
