REPORT queue fix of release 1.1, written by git diff -- rtl tb from a checkout that holds the fix

diff --git a/rtl/mrtt_result.sv b/rtl/mrtt_result.sv
index 7089f3e..6497830 100644
--- a/rtl/mrtt_result.sv
+++ b/rtl/mrtt_result.sv
@@ -19,6 +19,7 @@ module mrtt_result
   input logic report_command,
   input logic [5:0] report_first,
   input logic [5:0] report_last,
+  output logic report_waiting,
   output logic [63:0] rpt_data,
   output logic rpt_valid,
   input logic rpt_ready,
@@ -117,6 +118,7 @@ module mrtt_result
   logic report_clk;
 
   assign row_id = cfg.trp_id;
+  assign report_waiting = report_pending;
   assign fp_ready = !accumulating && (buffer_count != 3'd4);
   assign clear_now = (clear_command || clear_pending) && (state == IDLE);
   assign rxtx_wide = {{16{rxtx[23]}}, rxtx};
diff --git a/rtl/mrtt_ring_cdc.sv b/rtl/mrtt_ring_cdc.sv
index d888d23..a91226a 100644
--- a/rtl/mrtt_ring_cdc.sv
+++ b/rtl/mrtt_ring_cdc.sv
@@ -28,6 +28,7 @@ module mrtt_ring_cdc
   output logic core_start,
   output logic core_clear,
   output logic core_report,
+  input logic report_waiting,
   input status_t core_status
 );
 
@@ -174,6 +175,12 @@ module mrtt_ring_cdc
       start_echo <= {start_echo[ECHO_DELAY-2:0], start_copy};
       clear_echo <= {clear_echo[ECHO_DELAY-2:0], clear_copy};
       report_echo <= {report_echo[ECHO_DELAY-2:0], report_copy};
+
+      // a REPORT stays pending while the result unit holds it unstarted, so the ring refuses the next one.
+      // report_waiting rises in the cycle the toggle reaches stage 0, so stage 1 never passes it early.
+      if (report_waiting) begin
+        report_echo[1] <= report_echo[1];
+      end
     end
   end
 
diff --git a/rtl/souris_mrtt.sv b/rtl/souris_mrtt.sv
index 2220328..0248003 100644
--- a/rtl/souris_mrtt.sv
+++ b/rtl/souris_mrtt.sv
@@ -67,6 +67,7 @@ module souris_mrtt
   logic start_command;
   logic clear_command;
   logic report_command;
+  logic report_waiting;
 
   mrtt_ring_node u_ring (
     .clk(clk_ring),
@@ -118,6 +119,7 @@ module souris_mrtt
     .core_start(start_command),
     .core_clear(clear_command),
     .core_report(report_command),
+    .report_waiting(report_waiting),
     .core_status(core_status)
   );
 
@@ -524,6 +526,7 @@ module souris_mrtt
     .report_command(report_command),
     .report_first(report_first),
     .report_last(report_last),
+    .report_waiting(report_waiting),
     .rpt_data(rpt_data),
     .rpt_valid(rpt_valid),
     .rpt_ready(rpt_ready),
diff --git a/tb/souris_mrtt_tb.sv b/tb/souris_mrtt_tb.sv
index 2146395..f384471 100644
--- a/tb/souris_mrtt_tb.sv
+++ b/tb/souris_mrtt_tb.sv
@@ -909,9 +909,10 @@ module souris_mrtt_tb;
     start_end_cycle = core_cycle;
     wait_status_clear(STATUS_START_PENDING, 20000, "START not taken", value);
     if (!occasion_flags[1]) queue_beats();
-    queue_events_after();
+    if (!hold_events_after) queue_events_after();
   endtask
 
+  bit hold_events_after = 1'b0;
   logic [31:0] perf_before [3] = '{32'h0, 32'h0, 32'h0};
   longint start_begin_cycle = 0;
   longint start_end_cycle = 0;
@@ -2024,6 +2025,197 @@ module souris_mrtt_tb;
     if (counts[1] + counts[2] == 0) fail("no sweep REPORT landed inside the accumulation");
   endtask
 
+  // REPORTs that meet a report which streams or waits. A REPORT_RANGE write or a REPORT is refused while an
+  // acknowledged REPORT has not yet been started by the result unit, and acknowledged otherwise.
+
+  logic [63:0] entry_words [$];
+  logic [31:0] range_register = '0;
+  logic [31:0] acknowledged_ranges [$];
+  int acknowledged_numbers [$];
+  int reports_issued = 0;
+  int queue_misses = 0;
+
+  function automatic void range_words(input logic [31:0] range, inout logic [63:0] words [$]);
+    logic [5:0] id;
+    for (int k = 0; k + 1 < entry_words.size(); k += 2) begin
+      id = entry_words[k][61:56];
+      if (id >= range[5:0] && id <= range[13:8]) begin
+        words.push_back(entry_words[k]);
+        words.push_back(entry_words[k + 1]);
+      end
+    end
+  endfunction
+
+  function automatic string answer_word(input answer_t answer);
+    case (answer)
+      ANSWER_ACK: return "acknowledged";
+      ANSWER_REFUSED: return "refused";
+      default: return "error";
+    endcase
+  endfunction
+
+  function automatic void note_answer(input string what, input answer_t answer, input bit waiting);
+    answer_t expected;
+    expected = waiting ? ANSWER_REFUSED : ANSWER_ACK;
+    $display("%s: %s", what, answer_word(answer));
+    if (answer != expected) begin
+      $display("%s was %s, expected %s", what, answer_word(answer), answer_word(expected));
+      queue_misses++;
+    end
+  endfunction
+
+  task automatic queue_report(input logic [31:0] range, input bit waiting);
+    answer_t answer;
+    ring_write_answer(REG_REPORT_RANGE, range, answer);
+    note_answer($sformatf("REPORT_RANGE write %h", range[15:0]), answer, waiting);
+    if (answer == ANSWER_ACK) range_register = range;
+    reports_issued++;
+    ring_write_answer(REG_COMMAND, COMMAND_REPORT, answer);
+    note_answer($sformatf("REPORT %0d with REPORT_RANGE %h", reports_issued, range_register[15:0]), answer, waiting);
+    if (answer == ANSWER_ACK) begin
+      acknowledged_ranges.push_back(range_register);
+      acknowledged_numbers.push_back(reports_issued);
+    end
+  endtask
+
+  // a REPORT that the result unit takes at once shows as no longer pending within these reads
+  task automatic let_report_settle();
+    logic [31:0] value;
+    for (int k = 0; k < 4; k++) begin
+      read_status(value);
+      if (!value[3]) break;
+    end
+  endtask
+
+  task automatic drain_reports(input string what);
+    logic [31:0] value;
+    longint limit;
+    int previous;
+    report_hold = 1'b0;
+    wait_status_clear(STATUS_REPORT_PENDING, 40000, what, value);
+    limit = core_cycle + 40000;
+    previous = -1;
+    while (previous != report_captured.size()) begin
+      previous = report_captured.size();
+      core_cycles(1000);
+      if (core_cycle > limit) fail($sformatf("%s: the report words do not stop", what));
+    end
+  endtask
+
+  // the words of every acknowledged REPORT, exactly once and in order
+  task automatic check_report_queue(input string what);
+    logic [63:0] words [$];
+    string missing;
+    int position;
+    bit found;
+
+    drain_reports(what);
+    report_capture = 1'b0;
+    position = 0;
+    foreach (acknowledged_ranges[r]) begin
+      words.delete();
+      range_words(acknowledged_ranges[r], words);
+      found = position + words.size() <= report_captured.size();
+      for (int k = 0; found && k < words.size(); k++) found = report_captured[position + k] === words[k];
+      if (found) begin
+        position += words.size();
+      end else begin
+        missing = "";
+        for (int k = 0; k < words.size(); k += 2) missing = {missing, $sformatf(" %0d", words[k][61:56])};
+        $display("%s: REPORT %0d with REPORT_RANGE %h was acknowledged, the words of TRP IDs%s never came out", what,
+                 acknowledged_numbers[r], acknowledged_ranges[r][15:0], missing);
+        queue_misses++;
+      end
+    end
+    if (position != report_captured.size()) begin
+      $display("%s: %0d report words beyond those of the acknowledged REPORTs, the first %h", what,
+               report_captured.size() - position, report_captured[position]);
+      queue_misses++;
+    end
+    $display("%s: %0d REPORTs acknowledged, %0d report words", what, acknowledged_ranges.size(), report_captured.size());
+    if (queue_misses > 0) fail($sformatf("%s: %0d misses against the REPORT queue rule", what, queue_misses));
+  endtask
+
+  task automatic begin_report_queue();
+    for (int k = 0; k < report_count; k++) entry_words.push_back(case_report[k]);
+    range_register = report_range_value;
+    report_captured.delete();
+    report_capture = 1'b1;
+  endtask
+
+  // two or three REPORTs while the first holds a word at rpt_ready: the next is queued, every later one refused
+  task automatic test_report_queue();
+    localparam logic [31:0] RANGES [3] = '{32'h0000_0505, 32'h0000_0A0A, 32'h0000_0101};
+    logic [31:0] value;
+    longint limit;
+    int reports;
+
+    if (!$value$plusargs("reports=%d", reports)) reports = 2;
+    if (reports < 2 || reports > 3) fail($sformatf("+reports=%0d, expected 2 or 3", reports));
+    load_meta("report_queue");
+    run_occasion(0);
+    begin_report_queue();
+
+    // IDs 0 and 1 are four words, more than the output and staging registers hold
+    report_hold = 1'b1;
+    queue_report(32'h0000_0100, 1'b0);
+    limit = core_cycle + 20000;
+    while (rpt_valid !== 1'b1) begin
+      @(negedge clk_core);
+      if (core_cycle > limit) fail("no report word offered while rpt_ready is held at 0");
+    end
+    wait_status_clear(STATUS_REPORT_PENDING, 20000, "first REPORT", value);
+    for (int k = 0; k < reports; k++) begin
+      queue_report(RANGES[k], k > 0);
+      let_report_settle();
+    end
+
+    // the refused ranges again once nothing waits
+    drain_reports("report_queue");
+    for (int k = 1; k < reports; k++) begin
+      queue_report(RANGES[k], 1'b0);
+      wait_status_clear(STATUS_REPORT_PENDING, 20000, "REPORT after the queue emptied", value);
+    end
+    check_report_queue("report_queue");
+  endtask
+
+  // two REPORTs while the result unit waits for the occasion's N_TA: the first is queued, the second refused
+  task automatic test_report_advance();
+    logic [31:0] value;
+    longint limit;
+
+    load_meta("report_queue");
+    load_occasion(0);
+    configure_occasion();
+    send_events_before();
+    hold_events_after = 1'b1;
+    start_occasion('0);
+    hold_events_after = 1'b0;
+    limit = core_cycle + 200000;
+    while (beat_queue.size() > 0 || stream_offering) begin
+      @(negedge clk_core);
+      if (core_cycle > limit) fail("occasion takes no beats");
+    end
+
+    // the passes, the first path and the first row up to its wait for the N_TA
+    core_cycles((PASSES + 2) * 2048);
+    read_status(value);
+    if (!value[0]) fail($sformatf("STATUS %h: the occasion ended without its N_TA", value));
+    begin_report_queue();
+    queue_report(32'h0000_0100, 1'b0);
+    let_report_settle();
+    queue_report(32'h0000_0505, 1'b1);
+    let_report_settle();
+
+    report_outstanding = 1'b1;
+    queue_events_after();
+    finish_occasion();
+    report_outstanding = 1'b0;
+    drain_reports("report_advance");
+    queue_report(32'h0000_0505, 1'b0);
+    check_report_queue("report_advance");
+  endtask
+
   initial begin
     int seed;
     seed = 0;
@@ -2051,6 +2243,8 @@ module souris_mrtt_tb;
       "ta_queue": test_ta_queue();
       "collisions": test_collisions();
       "results": run_case("results");
+      "report_queue": test_report_queue();
+      "report_advance": test_report_advance();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
