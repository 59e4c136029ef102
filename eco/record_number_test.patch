diff --git a/model/gen_cases.py b/model/gen_cases.py
index f6774f7..40b41c1 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,3 +1,4 @@
+import argparse
 import functools
 import math
 import pathlib
@@ -186,13 +187,22 @@ def reset_pass():
 
 
 def reset_record():
+    # The wait of 4500 cycles covers the passes of both SSBs (about 3300
+    # cycles at N = 4), so that the reset clears a record number of 2.
     return [("comment", "two records held, reset after beat 1 of the first"),
             ("hold", 4500),
             ("beats", good_ssb(180)),
             ("beats", good_ssb(181)),
             ("reset_record", 1),
+            ("comment", "two records sent, reset after both"),
             ("beats", good_ssb(182)),
-            ("beats", good_ssb(183))]
+            ("beats", good_ssb(183)),
+            ("reset_wait", 4500),
+            ("comment", "first record after reset, reset after its beat 2"),
+            ("beats", good_ssb(184)),
+            ("reset_record", 2),
+            ("beats", good_ssb(185)),
+            ("beats", good_ssb(186))]
 
 
 @functools.lru_cache(maxsize=None)
@@ -351,6 +361,8 @@ Expected lines are ``REC b0 b1 b2 b3`` (one record, four beats of 16 hex digits,
 beat 0 first) and ``RESET``. Before each ``RESET`` the block sends an exact
 prefix, possibly empty, of that segment's records, and a record cut off by the
 reset is ignored. After the last ``RESET`` every record comes out in order.
+Bits [63:48] of beat 3 hold the record number, which starts at 0 in every
+segment.
 
 Signals are at -6 dBFS with 3% EVM unless stated, at 30 kHz subcarrier spacing.
 
@@ -374,8 +386,9 @@ case              contents
 ``reset_ingest``  reset after 100 data beats of an SSB, then two SSBs
 ``reset_pass``    reset during fit pass 1, residual pass 1, the search, fit
                   pass 2 and residual pass 4, each after one SSB
-``reset_record``  two held records, reset after beat 1 of the first, then two
-                  SSBs
+``reset_record``  two held records, reset after beat 1 of the first, two
+                  records and a reset after both, one record cut after its
+                  beat 2 by a reset, then two SSBs
 ``search``        SSBs without DMRS, so that every search score is zero, SSBs
                   whose DMRS carries two hypotheses with scores a few percent
                   apart or tied, at full level and 48 dB down, and SSBs with
@@ -392,10 +405,14 @@ def generate():
 
 
 def main():
-    CASES.mkdir(parents=True, exist_ok=True)
+    parser = argparse.ArgumentParser(description="Write the bench cases.")
+    parser.add_argument("folder", nargs="?", type=pathlib.Path, default=CASES,
+                        help=f"output folder (default {CASES})")
+    folder = parser.parse_args().folder
+    folder.mkdir(parents=True, exist_ok=True)
     for name, text in generate().items():
-        (CASES / name).write_text(text)
-    print(f"wrote {len(CASE_BUILDERS)} cases to {CASES}")
+        (folder / name).write_text(text)
+    print(f"wrote {len(CASE_BUILDERS)} cases to {folder}")
 
 
 if __name__ == "__main__":
diff --git a/model/ssba_model.py b/model/ssba_model.py
index 3aee4a6..7c619bc 100644
--- a/model/ssba_model.py
+++ b/model/ssba_model.py
@@ -540,14 +540,19 @@ def measure_ssb(config, data_beats, **variant):
 
 # RECORD
 
-def record_beats(record):
+RECORD_NUMBER_BITS = 16
+
+
+def record_beats(record, record_number=0):
+    """Four beats of one record, with its number since reset in beat 3."""
     mask48 = (1 << 48) - 1
     beat0 = (record["evm_numerator"] & mask48) | (record["cell_id"] << 48) \
         | (record["burst_position"] << 58)
     beat1 = (record["evm_denominator"] & mask48) | (record["index"] << 48) \
         | (record["iterations"] << 51) | (min(record["drops"], 15) << 54)
     beat2 = record["power"] & ((1 << 36) - 1)
-    beat3 = (record["tau"] & PHASE_MASK) | ((record["nu"] & PHASE_MASK) << 24)
+    beat3 = (record["tau"] & PHASE_MASK) | ((record["nu"] & PHASE_MASK) << 24) \
+        | ((record_number % (1 << RECORD_NUMBER_BITS)) << 48)
     return [beat0, beat1, beat2, beat3]
 
 
@@ -564,6 +569,7 @@ def unpack_record(beats):
         "power": beat2 & ((1 << 36) - 1),
         "tau": wrap(beat3 & PHASE_MASK, 24),
         "nu": wrap((beat3 >> 24) & PHASE_MASK, 24),
+        "record_number": beat3 >> 48,
     }
 
 
@@ -612,12 +618,12 @@ def ingest(beats):
 
 
 def process_stream(beats, **variant):
-    """Records, in order, for a list of (tuser, tlast, tdata) beats."""
+    """Records, in order, for the beats that follow a reset."""
     records = []
-    for config, data, drops in ingest(beats):
+    for record_number, (config, data, drops) in enumerate(ingest(beats)):
         record = measure_ssb(config, data, **variant)["record"]
         record["drops"] = min(drops, 15)
-        records.append(record_beats(record))
+        records.append(record_beats(record, record_number))
     return records
 
 
diff --git a/model/test_model.py b/model/test_model.py
index bccf436..105c90d 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -371,6 +371,58 @@ def test_wrong_expectation_is_caught():
         model.compare_records(records + records, records)
 
 
+# RECORD NUMBER
+
+@pytest.mark.parametrize("number", [0, 1, 0x1234, 65535, 65536, 65538])
+def test_record_number_in_beat3(number):
+    record = measure(101, 3, iterations=1, seed=5, evm=0.03)["record"]
+    plain = model.record_beats(record)
+    beats = model.record_beats(record, number)
+    assert beats[:3] == plain[:3]
+    assert beats[3] & ((1 << 48) - 1) == plain[3]
+    assert beats[3] >> 48 == number % 65536
+    fields = model.unpack_record(beats)
+    assert fields["record_number"] == number % 65536
+    assert (fields["tau"], fields["nu"]) == (model.wrap(record["tau"], 24), model.wrap(record["nu"], 24))
+
+
+def test_record_number_counts_records_only():
+    good = [signal.ssb_beats(30 + n, n, iterations=1, seed=n, evm=0.03) for n in range(3)]
+    short = [(tuser, int(b == 50), tdata) for b, (tuser, _, tdata) in enumerate(good[1][:51])]
+    beats = stream_of(good[0], short, good[1][:1], good[1], good[2])
+    records = [model.unpack_record(r) for r in model.process_stream(beats)]
+    assert [r["record_number"] for r in records] == [0, 1, 2]
+    assert [r["drops"] for r in records] == [0, 2, 0]
+
+
+def case_segments(name):
+    segments = [[]]
+    for line in (gen_cases.CASES / f"{name}.exp").read_text().splitlines():
+        if line.startswith("RESET"):
+            segments.append([])
+        elif line.startswith("REC "):
+            segments[-1].append(model.unpack_record([int(beat, 16) for beat in line.split()[1:]]))
+    return segments
+
+
+@pytest.mark.parametrize("name", gen_cases.CASE_BUILDERS)
+def test_case_record_numbers_restart_at_reset(name):
+    for segment in case_segments(name):
+        assert [r["record_number"] for r in segment] == list(range(len(segment))), name
+
+
+def test_reset_record_cuts_first_record_after_reset():
+    segments = [{"ssbs": 0, "end": None}]
+    for kind, _ in gen_cases.reset_record():
+        if kind == "beats":
+            segments[-1]["ssbs"] += 1
+        elif kind in ("reset_wait", "reset_record"):
+            segments[-1]["end"] = kind
+            segments.append({"ssbs": 0, "end": None})
+    assert {"ssbs": 1, "end": "reset_record"} in segments[1:]
+    assert {"ssbs": 2, "end": "reset_wait"} in segments
+
+
 # T2: EARLY RELOAD OF THE REFERENCE GENERATOR
 # Two lanes read even word w and odd word w in consecutive cycles. A generator
 # that reloads its registers on the even read of word 63 or word 99 gives the
diff --git a/tb/ssba_record_wrap_tb.sv b/tb/ssba_record_wrap_tb.sv
new file mode 100644
index 0000000..8ec404f
--- /dev/null
+++ b/tb/ssba_record_wrap_tb.sv
@@ -0,0 +1,199 @@
+module ssba_record_wrap_tb;
+
+  localparam logic [15:0] FIRST_NUMBER = 16'd65533;
+  localparam int RECORDS = 5;
+  localparam int RESET_CYCLES = 4;
+  localparam int CYCLE_LIMIT = 20000;    // five SSBs of the case take about 4800
+  localparam int READY_PERIOD = 3;       // res_tready low one cycle in three
+
+  // DESIGN
+  logic         clk = 1'b0;
+  logic         rst_n;
+  logic         re_tvalid;
+  logic         re_tready;
+  logic [127:0] re_tdata;
+  logic         re_tuser;
+  logic         re_tlast;
+  logic         res_tvalid;
+  logic         res_tready;
+  logic [63:0]  res_tdata;
+  logic         res_tlast;
+  logic         scan_en;
+  logic [7:0]   scan_in;
+  logic [7:0]   scan_out;
+
+  ssba dut (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .re_tvalid  (re_tvalid),
+    .re_tready  (re_tready),
+    .re_tdata   (re_tdata),
+    .re_tuser   (re_tuser),
+    .re_tlast   (re_tlast),
+    .res_tvalid (res_tvalid),
+    .res_tready (res_tready),
+    .res_tdata  (res_tdata),
+    .res_tlast  (res_tlast),
+    .scan_en    (scan_en),
+    .scan_in    (scan_in),
+    .scan_out   (scan_out)
+  );
+
+  always #0.5 clk = !clk;
+
+  // STIMULUS FROM A CASE FILE
+  string case_directory = "tests/cases";
+  string case_name = "backpressure";
+  bit beat_user[$];
+  bit beat_last[$];
+  bit [127:0] beat_data[$];
+
+  int cycle = 0;
+  int errors = 0;
+  int records = 0;
+  int record_beat = 0;
+  string failure = "";
+
+  always @(posedge clk)
+    cycle++;
+
+  task automatic fail(string message);
+    errors++;
+    if (failure == "")
+      failure = message;
+    $display("wrap: %s", message);
+  endtask
+
+  task automatic finish_run();
+    if (errors == 0 && records != RECORDS)
+      fail($sformatf("%0d records of %0d", records, RECORDS));
+    if (errors != 0) begin
+      $error("record number wrap failed: %s", failure);
+      $display("wrap: FAIL %s (%0d errors)", failure, errors);
+    end else begin
+      $display("wrap: PASS, record numbers %0d to %0d", FIRST_NUMBER, 16'(FIRST_NUMBER + RECORDS - 1));
+    end
+    $finish;
+  endtask
+
+  // Beats of the first RECORDS SSBs. The case must hold good SSBs only,
+  // because every one of them has to give a record.
+  task automatic read_case(string path);
+    int file;
+    string line;
+    string word;
+    int user;
+    int last;
+    bit [127:0] data;
+    int configurations = 0;
+
+    file = $fopen(path, "r");
+    if (file == 0) begin
+      fail($sformatf("cannot open %s", path));
+      finish_run();
+    end
+    while ($fgets(line, file) > 0) begin
+      word = "";
+      if ($sscanf(line, "%s", word) < 1 || word.len() == 0 || word[0] == "#")
+        continue;
+      if (word != "B") begin
+        fail($sformatf("%s holds a %s line, which this bench does not drive", path, word));
+        finish_run();
+      end
+      if ($sscanf(line, "B %d %d %h", user, last, data) != 3) begin
+        fail($sformatf("%s: bad beat", path));
+        finish_run();
+      end
+      if (user != 0) begin
+        if (configurations == RECORDS)
+          break;
+        configurations++;
+      end
+      beat_user.push_back(user[0]);
+      beat_last.push_back(last[0]);
+      beat_data.push_back(data);
+    end
+    $fclose(file);
+    if (configurations != RECORDS) begin
+      fail($sformatf("%s holds %0d SSBs, %0d needed", path, configurations, RECORDS));
+      finish_run();
+    end
+  endtask
+
+  // RESULT MONITOR
+  // Read at the falling edge, for the transfer at the next rising edge.
+  logic [15:0] expected_number;
+
+  always @(negedge clk) begin
+    if (rst_n === 1'b1 && res_tvalid === 1'b1 && res_tready === 1'b1) begin
+      if (record_beat == 3) begin
+        expected_number = FIRST_NUMBER + 16'(records);
+        if (res_tlast !== 1'b1)
+          fail($sformatf("res_tlast is %b on beat 3 of record %0d", res_tlast, records));
+        if (res_tdata[63:48] !== expected_number)
+          fail($sformatf("record %0d carries record number %0d, expected %0d", records, res_tdata[63:48],
+                         expected_number));
+        records++;
+        record_beat = 0;
+      end else begin
+        record_beat++;
+      end
+    end
+    if (records == RECORDS)
+      finish_run();
+    if (cycle > CYCLE_LIMIT) begin
+      fail($sformatf("watchdog: %0d records after %0d cycles", records, cycle));
+      finish_run();
+    end
+  end
+
+  int ready_phase = 0;
+
+  always @(posedge clk) begin
+    ready_phase <= (ready_phase + 1) % READY_PERIOD;
+    res_tready <= rst_n === 1'b1 && ready_phase != 0;
+  end
+
+  // SEQUENCE
+  initial begin
+    void'($value$plusargs("cases=%s", case_directory));
+    void'($value$plusargs("case=%s", case_name));
+
+    rst_n = 1'b0;
+    re_tvalid = 1'b0;
+    re_tdata = '0;
+    re_tuser = 1'b0;
+    re_tlast = 1'b0;
+    scan_en = 1'b0;
+    scan_in = '0;
+
+    read_case({case_directory, "/", case_name, ".stim"});
+
+    repeat (RESET_CYCLES) @(posedge clk);
+    @(negedge clk);
+    rst_n = 1'b1;
+    repeat (4) @(negedge clk);
+
+    // Start the count near the wrap. Counting 65,536 records would take
+    // about 25 million cycles. A netlist carries other names for these
+    // flops, so this bench runs on the RTL alone and equivalence carries
+    // the wrap to the netlists.
+    force dut.u_report.record_number = FIRST_NUMBER;
+    @(negedge clk);
+    release dut.u_report.record_number;
+
+    // re_tready is a register output, so its value at a falling edge
+    // decides the transfer at the next rising edge.
+    foreach (beat_data[index]) begin
+      re_tvalid = 1'b1;
+      re_tuser = beat_user[index];
+      re_tlast = beat_last[index];
+      re_tdata = beat_data[index];
+      while (re_tready !== 1'b1)
+        @(negedge clk);
+      @(negedge clk);
+    end
+    re_tvalid = 1'b0;
+  end
+
+endmodule
diff --git a/tb/ssba_tb.sv b/tb/ssba_tb.sv
index 85556d9..8a1c2a1 100644
--- a/tb/ssba_tb.sv
+++ b/tb/ssba_tb.sv
@@ -640,6 +640,12 @@ module ssba_tb;
         if (res_tdata !== expected_beat)
           fail($sformatf("record %0d beat %0d is %h, expected %h", record_index, record_beat, res_tdata, expected_beat));
       end
+
+      // Record number, counted here from the records taken since reset
+      if (record_beat == 3 && res_tdata[63:48] !== finished[15:0])
+        fail($sformatf("record %0d carries record number %0d in beat 3 [63:48], expected %0d (records since reset, mod 65536)",
+                       record_index, res_tdata[63:48], finished[15:0]));
+
       segment_beats++;
       record_beat++;
       if (record_beat == 4) begin
