diff --git a/model/gen_cases.py b/model/gen_cases.py
index f6774f7..a3af313 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,3 +1,4 @@
+import argparse
 import functools
 import math
 import pathlib
@@ -13,6 +14,12 @@ PASS_RESET_WAITS = (("fit pass 1", 76), ("residual pass 1", 223),
                     ("search pass", 323), ("fit pass 2", 479),
                     ("residual pass 4", 1535))
 
+# Records at N = 1 ahead of an SSB whose passes are cut by a reset, and the
+# WAIT for that pass. The passes of the last SSB start once the report unit
+# has taken the record before it, which comes after the SSB's last beat, so
+# these waits are longer than the ones above.
+PASS_RESET_AFTER_RECORDS = ((3, "fit pass 2", 695), (1, "residual pass 4", 1607))
+
 
 def gain_at(degrees):
     return complex(math.cos(math.radians(degrees)), math.sin(math.radians(degrees)))
@@ -33,7 +40,8 @@ def good_ssb(number, cell_id=None, index=None, iterations=4, **signal_options):
 
 # SEGMENTS
 # A case is a list of items: ("beats", list), ("comment", text),
-# ("reset_wait", n), ("reset_record", b) or ("hold", n).
+# ("reset_wait", n), ("reset_record", b), ("reset_last", offset), ("hold", n)
+# or ("hold_last", n).
 
 def workload():
     items = [("comment", "16 SSBs at N = 4, back to back")]
@@ -102,6 +110,13 @@ def full():
              ("hold", 6000)]
     for number in range(7):
         items.append(("beats", good_ssb(80 + number)))
+
+    # The next SSB's passes end during the hold, so its record enters the
+    # report buffer while the last beat of record 6 still waits.
+    items.append(("comment", "last beat of record 6 held as long as the first hold, two more SSBs"))
+    items.append(("hold_last", 6000))
+    for number in range(2):
+        items.append(("beats", good_ssb(87 + number)))
     return items
 
 
@@ -181,18 +196,52 @@ def reset_pass():
         items.append(("comment", f"reset during {name}"))
         items.append(("beats", good_ssb(160 + number)))
         items.append(("reset_wait", wait))
-    items.append(("beats", good_ssb(170)))
+
+    numbers = iter((165, 166, 167, 168, 169, 171))
+    for records, name, wait in PASS_RESET_AFTER_RECORDS:
+        counted = {1: "one record", 2: "two records", 3: "three records"}[records]
+        items.append(("comment", f"{counted} at N = 1, then a reset during {name} of the next SSB"))
+        for _ in range(records):
+            items.append(("beats", good_ssb(next(numbers), iterations=1)))
+        items.append(("beats", good_ssb(next(numbers))))
+        items.append(("reset_wait", wait))
+
+    items.append(("comment", "three records after the last reset, the first at N = 4 as before"))
+    items.append(("beats", good_ssb(170)))
+    for number in (173, 174):
+        items.append(("beats", good_ssb(number, iterations=1)))
     return items
 
 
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
+            ("beats", good_ssb(186)),
+            ("comment", "rst_n sampled low on the edge that takes the last beat of record 1"),
+            ("reset_last", 0),
+            ("beats", good_ssb(250, iterations=1)),
+            ("beats", good_ssb(251, iterations=1)),
+            ("comment", "rst_n sampled low one edge before the last beat of record 1 is taken"),
+            ("reset_last", -1),
+            ("beats", good_ssb(252, iterations=1)),
+            ("beats", good_ssb(253, iterations=1)),
+            ("comment", "rst_n sampled low one edge after the last beat of record 1 is taken"),
+            ("reset_last", 1),
+            ("beats", good_ssb(254, iterations=1)),
+            ("beats", good_ssb(255, iterations=1))]
 
 
 @functools.lru_cache(maxsize=None)
@@ -297,6 +346,9 @@ CASE_BUILDERS = {
 
 # FILE TEXT
 
+RESET_WORDS = {"reset_wait": "WAIT", "reset_record": "RECORD", "reset_last": "LAST"}
+
+
 def case_text(items):
     stim = [f"# {BANNER}"]
     expected = [f"# {BANNER}"]
@@ -315,10 +367,12 @@ def case_text(items):
             stim.append(f"# {value}")
         elif kind == "hold":
             stim.append(f"HOLD {value}")
+        elif kind == "hold_last":
+            stim.append(f"HOLD LAST {value}")
         else:
             close_segment()
             expected.append("RESET")
-            stim.append(f"RESET WAIT {value}" if kind == "reset_wait" else f"RESET RECORD {value}")
+            stim.append(f"RESET {RESET_WORDS[kind]} {value}")
     close_segment()
     return "\n".join(stim) + "\n", "\n".join(expected) + "\n"
 
@@ -343,14 +397,29 @@ line                 meaning
                      hold ``rst_n`` low for 4 cycles
 ``RESET RECORD b``   wait until beat b of the next record is transferred, then
                      reset as above
+``RESET LAST o``     once every earlier beat is accepted, wait until the last
+                     beat of the segment's latest record is offered, then reset
+                     as above with ``rst_n`` first sampled low o edges after
+                     the edge that takes that beat (o is -1, 0 or 1)
 ``HOLD n``           hold ``res_tready`` low for n cycles from the previous
                      accepted beat while beats keep flowing
+``HOLD LAST n``      once every earlier beat is accepted, wait until the last
+                     beat of the segment's latest record is offered, then hold
+                     ``res_tready`` low for n cycles while beats keep flowing
 ===================  ===========================================================
 
+For ``RESET LAST`` the bench holds ``res_tready`` high at the edge that is to
+take the last beat and low at every other edge of the reset. With o = -1 the
+beat therefore waits over the first edge of the reset and is taken at the
+second.
+
 Expected lines are ``REC b0 b1 b2 b3`` (one record, four beats of 16 hex digits,
 beat 0 first) and ``RESET``. Before each ``RESET`` the block sends an exact
 prefix, possibly empty, of that segment's records, and a record cut off by the
 reset is ignored. After the last ``RESET`` every record comes out in order.
+A ``RESET LAST`` is stricter: every record of its segment must come out whole,
+the last one taken at the edge that o gives. Bits [63:48] of beat 3 hold the
+record number, which starts at 0 in every segment.
 
 Signals are at -6 dBFS with 3% EVM unless stated, at 30 kHz subcarrier spacing.
 
@@ -365,7 +434,9 @@ case              contents
 ``malformed``     data without a configuration, a configuration without
                   data, a short SSB, a long SSB, a configuration inside an
                   SSB and two short SSBs in a row, each followed by a good SSB
-``full``          7 SSBs with ``res_tready`` held low for 6000 cycles
+``full``          7 SSBs with ``res_tready`` held low for 6000 cycles, then
+                  the last beat of record 6 held for 6000 cycles while two
+                  more SSBs arrive
 ``offsets``       timing offsets up to 2.3 us and frequency offsets up to
                   1500 Hz, every DMRS index
 ``lowlevel``      -24 dBFS at 1% EVM, gain phases of 0, 90, 180 and 270
@@ -373,9 +444,16 @@ case              contents
                   phasor entries on both sides of every quadrant edge
 ``reset_ingest``  reset after 100 data beats of an SSB, then two SSBs
 ``reset_pass``    reset during fit pass 1, residual pass 1, the search, fit
-                  pass 2 and residual pass 4, each after one SSB
-``reset_record``  two held records, reset after beat 1 of the first, then two
-                  SSBs
+                  pass 2 and residual pass 4, each after one SSB, then three
+                  records and a reset during fit pass 2 of the next SSB, one
+                  record and a reset during residual pass 4 of the next SSB,
+                  and three records after the last reset
+``reset_record``  two held records, reset after beat 1 of the first, two
+                  records and a reset after both, one record cut after its
+                  beat 2 by a reset, then three times two records with
+                  ``rst_n`` sampled low on the edge that takes the last beat
+                  of the second, one edge before it and one edge after it,
+                  and two records after the last reset
 ``search``        SSBs without DMRS, so that every search score is zero, SSBs
                   whose DMRS carries two hypotheses with scores a few percent
                   apart or tied, at full level and 48 dB down, and SSBs with
@@ -392,10 +470,14 @@ def generate():
 
 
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
index bccf436..f5d571e 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -371,6 +371,100 @@ def test_wrong_expectation_is_caught():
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
+def item_segments(items):
+    """SSBs sent in each segment of a case, and the reset item that ends it."""
+    segments = [{"ssbs": 0, "end": None}]
+    for kind, value in items:
+        if kind == "beats":
+            segments[-1]["ssbs"] += 1
+        elif kind.startswith("reset_"):
+            segments[-1]["end"] = (kind, value)
+            segments.append({"ssbs": 0, "end": None})
+    return segments
+
+
+def test_reset_record_cuts_first_record_after_reset():
+    segments = [{"ssbs": s["ssbs"], "end": s["end"] and s["end"][0]}
+                for s in item_segments(gen_cases.reset_record())]
+    assert {"ssbs": 1, "end": "reset_record"} in segments[1:]
+    assert {"ssbs": 2, "end": "reset_wait"} in segments
+
+
+# Each reset at a last beat comes after two records, so that the record it
+# meets carries number 1, and is followed by a segment with records.
+def test_reset_record_meets_last_beats_at_three_offsets():
+    segments = item_segments(gen_cases.reset_record())
+    ends = [(s["end"][1], s["ssbs"], after["ssbs"]) for s, after in zip(segments, segments[1:])
+            if s["end"][0] == "reset_last"]
+    assert sorted(offset for offset, _, _ in ends) == [-1, 0, 1]
+    assert all(ssbs >= 2 and following >= 1 for _, ssbs, following in ends)
+    stim = gen_cases.case_text(gen_cases.reset_record())[0]
+    assert [line for line in stim.splitlines() if line.startswith("RESET LAST")] == \
+        ["RESET LAST 0", "RESET LAST -1", "RESET LAST 1"]
+
+
+# Every SSB of reset_pass but the last of a segment gives a record before the
+# reset, and the counts before the resets include 1 and 3.
+def test_reset_pass_sends_records_on_both_sides_of_a_reset():
+    segments = item_segments(gen_cases.reset_pass())
+    before = [s["ssbs"] - 1 for s in segments if s["end"]]
+    assert {1, 3} <= set(before)
+    assert segments[-1]["end"] is None and segments[-1]["ssbs"] >= 3
+    records = [len(segment) for segment in case_segments("reset_pass")]
+    assert records == [s["ssbs"] for s in segments]
+
+
+def test_full_holds_a_numbered_last_beat_for_the_longest_hold():
+    items = gen_cases.full()
+    holds = [int(line.split()[1]) for name in gen_cases.CASE_BUILDERS
+             for line in (gen_cases.CASES / f"{name}.stim").read_text().splitlines()
+             if line.startswith("HOLD ") and not line.startswith("HOLD LAST")]
+    kinds = [kind for kind, _ in items]
+    place = kinds.index("hold_last")
+    assert items[place][1] >= max(holds)
+    assert kinds[:place].count("beats") >= 2 and kinds[place:].count("beats") >= 1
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
index 85556d9..61bc2b6 100644
--- a/tb/ssba_tb.sv
+++ b/tb/ssba_tb.sv
@@ -6,6 +6,8 @@ module ssba_tb;
   localparam int ITEM_RESET_WAIT = 1;
   localparam int ITEM_RESET_RECORD = 2;
   localparam int ITEM_HOLD = 3;
+  localparam int ITEM_HOLD_LAST = 4;
+  localparam int ITEM_RESET_LAST = 5;
 
   localparam int MODE_WAIT = 0;           // waiting for a configuration beat
   localparam int MODE_SSB = 1;            // inside a configured SSB
@@ -92,6 +94,9 @@ module ssba_tb;
   int low_edges;
   int high_edges;
   int segment;
+  bit closing;          // the segment that a reset ends, open on the result stream for two edges
+  int exact_edge;       // -1, or the edge of reset (0 for before) that takes the segment's last record
+  int last_edge;        // edge of reset (0 for before) that completed the latest record
 
   int ingest_mode;
   int beat_index;
@@ -178,6 +183,8 @@ module ssba_tb;
           item_kind.push_back(ITEM_RESET_WAIT);
         else if (what == "RECORD")
           item_kind.push_back(ITEM_RESET_RECORD);
+        else if (what == "LAST" && value >= -1 && value <= 1)
+          item_kind.push_back(ITEM_RESET_LAST);
         else
           abort($sformatf("%s:%0d: bad reset", path, line_number));
         item_user.push_back(1'b0);
@@ -185,9 +192,13 @@ module ssba_tb;
         item_data.push_back('0);
         item_argument.push_back(value);
       end else if (word == "HOLD") begin
-        if ($sscanf(line, "HOLD %d", value) != 1)
+        what = "";
+        if ($sscanf(line, "HOLD %s %d", what, value) == 2 && what == "LAST")
+          item_kind.push_back(ITEM_HOLD_LAST);
+        else if ($sscanf(line, "HOLD %d", value) == 1)
+          item_kind.push_back(ITEM_HOLD);
+        else
           abort($sformatf("%s:%0d: bad hold", path, line_number));
-        item_kind.push_back(ITEM_HOLD);
         item_user.push_back(1'b0);
         item_last.push_back(1'b0);
         item_data.push_back('0);
@@ -316,13 +327,15 @@ module ssba_tb;
 
   // Reset runs from a driver step (rising edge plus drive delay). The next
   // beat is offered from the third low cycle on, once re_tready must be low,
-  // so that it is taken in the first cycle that re_tready allows.
-  task automatic apply_reset(input int next_index, output bit offered);
+  // so that it is taken in the first cycle that re_tready allows. res_tready
+  // is high only at the edge of reset that ready_edge names (1 or 2).
+  task automatic apply_reset(input int next_index, input int ready_edge, output bit offered);
     offered = 1'b0;
     rst_n = 1'b0;
-    res_tready = 1'b0;
+    res_tready = ready_edge == 1;
     drive_idle();
     step();
+    res_tready = ready_edge == 2;
     drive_idle();
     step();
     if (next_index < item_kind.size() && item_kind[next_index] == ITEM_BEAT) begin
@@ -340,6 +353,20 @@ module ssba_tb;
     rst_n = 1'b1;
   endtask
 
+  // Steps until the last beat of the segment's latest record is on the
+  // result stream, not yet taken. res_tready for the next edge is then the
+  // caller's.
+  task automatic await_last_beat();
+    int beats_before;
+    if (completed == 0)
+      abort("no record in this segment to wait for");
+    beats_before = 4 * completed - 1;
+    if (segment_beats > beats_before)
+      abort($sformatf("the last beat of record %0d was taken before the stimulus waited for it", completed - 1));
+    while (segment_beats != beats_before || res_tvalid !== 1'b1)
+      step();
+  endtask
+
   // STIMULUS SEQUENCE
 
   initial begin
@@ -363,6 +390,9 @@ module ssba_tb;
     res_low_left = 0;
     re_fire = 1'b0;
     in_reset = 1'b0;
+    closing = 1'b0;
+    exact_edge = -1;
+    last_edge = 0;
     reset_seen = 1'b0;
     reset_done = 1'b0;
     low_edges = 0;
@@ -410,7 +440,8 @@ module ssba_tb;
     read_expected({case_directory, "/", case_name, ".exp"});
     resets = 0;
     foreach (item_kind[index])
-      if (item_kind[index] == ITEM_RESET_WAIT || item_kind[index] == ITEM_RESET_RECORD)
+      if (item_kind[index] == ITEM_RESET_WAIT || item_kind[index] == ITEM_RESET_RECORD
+          || item_kind[index] == ITEM_RESET_LAST)
         resets++;
     if (resets != segment_count.size() - 1)
       abort($sformatf("%0d resets in the stimulus, %0d in the expected records", resets, segment_count.size() - 1));
@@ -420,7 +451,7 @@ module ssba_tb;
     foreach (item_kind[index]) begin
       if (item_kind[index] == ITEM_BEAT && item_user[index])
         max_cycles += 3000;
-      if (item_kind[index] != ITEM_BEAT)
+      if (item_kind[index] != ITEM_BEAT && item_kind[index] != ITEM_RESET_LAST)
         max_cycles += item_argument[index];
     end
     if (random_gaps)
@@ -429,7 +460,7 @@ module ssba_tb;
     // Power-up reset
     drive_idle();
     update_res_ready();
-    apply_reset(0, offered);
+    apply_reset(0, 0, offered);
 
     for (int index = 0; index < item_kind.size(); index++) begin
       case (item_kind[index])
@@ -441,16 +472,39 @@ module ssba_tb;
           hold_until = cycle + item_argument[index];
           res_tready = 1'b0;
         end
+        ITEM_HOLD_LAST: begin
+          await_last_beat();
+          hold_until = cycle + item_argument[index];
+          res_tready = 1'b0;
+        end
         ITEM_RESET_WAIT: begin
           repeat (item_argument[index])
             step();
-          apply_reset(index + 1, offered);
+          apply_reset(index + 1, 0, offered);
         end
         ITEM_RESET_RECORD: begin
           target_beats = 4 * started + item_argument[index] + 1;
           while (segment_beats < target_beats)
             step();
-          apply_reset(index + 1, offered);
+          apply_reset(index + 1, 0, offered);
+        end
+
+        // With offset 1 the beat is taken at the edge before the reset. Else
+        // res_tready is high only at the edge that must take it, edge 1 for
+        // offset 0 and edge 2 for offset -1.
+        ITEM_RESET_LAST: begin
+          await_last_beat();
+          if (item_argument[index] == 1) begin
+            res_tready = 1'b1;
+            step();
+            if (finished != completed)
+              fail($sformatf("the last beat of record %0d was not taken on the edge before the reset", completed - 1));
+            exact_edge = 0;
+            apply_reset(index + 1, 0, offered);
+          end else begin
+            exact_edge = 1 - item_argument[index];
+            apply_reset(index + 1, exact_edge, offered);
+          end
         end
         default: abort("unknown stimulus item");
       endcase
@@ -510,24 +564,17 @@ module ssba_tb;
     bit [63:0] expected_beat;
 
     // Reset window
+    // res_tvalid falls only at the second edge of a reset, so the segment
+    // that the reset ends stays open on the result stream until then.
     if (rst_n !== 1'b1) begin
       if (!in_reset) begin
         in_reset = 1'b1;
         high_edges = 0;
-        if (reset_seen)
-          segment++;
+        closing = reset_seen;
 
         // The power-up reset is already low at the first rising edge, which comes before the first falling edge.
         low_edges = reset_seen ? 0 : cycle;
         reset_seen = 1'b1;
-        ingest_mode = MODE_WAIT;
-        beat_index = 0;
-        span_wait = 1'b0;
-        completed = 0;
-        started = 0;
-        finished = 0;
-        record_beat = 0;
-        segment_beats = 0;
         held_valid = 1'b0;
       end
       low_edges++;
@@ -623,7 +670,7 @@ module ssba_tb;
     held_last = res_tlast;
 
     // Result records
-    if (res_fire && !in_reset) begin
+    if (res_fire && (!in_reset || closing)) begin
       record_index = finished;
       if (res_tlast !== (record_beat == 3))
         fail($sformatf("res_tlast is %b on beat %0d of record %0d", res_tlast, record_beat, record_index));
@@ -640,12 +687,41 @@ module ssba_tb;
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
         record_beat = 0;
         finished++;
+        last_edge = in_reset ? coming : 0;
+      end
+    end
+
+    // Close of the segment after the second edge of its reset
+    if (closing && coming == 2) begin
+      if (exact_edge >= 0) begin
+        if (finished != segment_count[segment] || record_beat != 0)
+          fail($sformatf("%0d whole records and %0d beats before the reset, expected all %0d records whole",
+                         finished, record_beat, segment_count[segment]));
+        else if (last_edge != exact_edge)
+          fail($sformatf("the last record ended at edge %0d of the reset, expected edge %0d", last_edge, exact_edge));
       end
+      closing = 1'b0;
+      exact_edge = -1;
+      segment++;
+      ingest_mode = MODE_WAIT;
+      beat_index = 0;
+      span_wait = 1'b0;
+      completed = 0;
+      started = 0;
+      finished = 0;
+      record_beat = 0;
+      segment_beats = 0;
     end
 
     // Watchdog
