--- a/tb/vfi_stream_source.sv
+++ b/tb/vfi_stream_source.sv
@@ -33,6 +33,12 @@
     stop_index = 0;
   endtask
 
+  // Adds a word behind the last one, for streams that the top builds itself
+  task automatic append(input logic [31:0] word);
+    words[word_count] = word;
+    word_count++;
+  endtask
+
   // Abandons the word on offer. Used only while the core is held in reset.
   task automatic jump(input int new_index);
     index = new_index;
--- a/tb/myrtle_vfi_tb.sv
+++ b/tb/myrtle_vfi_tb.sv
@@ -224,6 +224,10 @@
   longint first_input_cycle = -1;
   longint last_output_cycle = -1;
   bit     core_held         = 1'b0;
+  bit     framing_only      = 1'b0;
+
+  // Run saturate checks only the number of output words and their sof, on fields of 8 x 8 blocks
+  localparam int FIELD_WORDS_SMALL = 64;
 
   function automatic string describe_word(input logic [31:0] word);
     return $sformatf("0x%08h (vx %0d, vy %0d, err %0d, label %b, sof %b)", word, $signed(word[31:21]),
@@ -249,7 +253,11 @@
       first_input_cycle = cycle;
 
     if (out_valid === 1'b1 && out_ready === 1'b1) begin
-      if (expect_index >= expect_end)
+      if (framing_only) begin
+        if (out_data[0] !== (words_checked % FIELD_WORDS_SMALL == 0))
+          bench_error($sformatf("OUT: output word %0d has sof %b at %0t, expected sof on every %0dth word",
+                                words_checked, out_data[0], $realtime, FIELD_WORDS_SMALL));
+      end else if (expect_index >= expect_end)
         bench_error($sformatf("OUT: extra word %s at %0t, segment %0d has %0d words", describe_word(out_data),
                               $realtime, segment, expect_end - segment_start(2, segment)));
       else if (out_data !== expected[expect_index])
@@ -1005,6 +1013,225 @@
     run_traffic();
   endtask
 
+  // ==========================================================================
+  // Saturating error counters
+  // ==========================================================================
+
+  // Run saturate builds its own streams of 8 x 8 fields and drives each error
+  // kind past 255, flag errors first, then phase errors, then count errors.
+  // Output words are checked for their count and sof alone.
+  localparam int ERROR_COUNT_MAX   = 255;
+  localparam int SATURATE_PAST     = 4;
+  localparam int SATURATE_LAST     = 262;
+  localparam int SNAPSHOT_CYCLES   = 200;
+
+  localparam int PREV_STREAM       = 0;
+  localparam int NEXT_STREAM       = 1;
+
+  int count_events       = 0;
+  int phase_events       = 0;
+  int flag_events        = 0;
+  int fields_queued      = 0;
+  int fields_since_reset = 0;
+  int field_phase        = 1;
+
+  task automatic clear_case();
+    foreach (meta[i])
+      meta[i] = '0;
+    settings_count = 0;
+    $display("case %s: streams built by the bench", case_name);
+  endtask
+
+  function automatic logic [31:0] stream_word(input int phase, input bit first);
+    return {11'd0, 10'd0, 8'd16, 2'(phase), first};
+  endfunction
+
+  function automatic int phase_after(input int phase);
+    return phase == 3 ? 1 : phase + 1;
+  endfunction
+
+  function automatic int phase_before(input int phase);
+    return phase == 1 ? 3 : phase - 1;
+  endfunction
+
+  function automatic logic [7:0] saturated(input int events);
+    return events > ERROR_COUNT_MAX ? 8'(ERROR_COUNT_MAX) : 8'(events);
+  endfunction
+
+  task automatic queue(input int stream, input logic [31:0] word, input int count = 1);
+    repeat (count) begin
+      if (stream == PREV_STREAM)
+        u_prev_source.append(word);
+      else
+        u_next_source.append(word);
+    end
+  endtask
+
+  // The rest of a field after both first words, counted as sent whole
+  task automatic queue_field_body();
+    queue(PREV_STREAM, stream_word(0, 1'b0), FIELD_WORDS_SMALL - 1);
+    queue(NEXT_STREAM, stream_word(0, 1'b0), FIELD_WORDS_SMALL - 1);
+    fields_queued++;
+    fields_since_reset++;
+    field_phase = phase_after(field_phase);
+  endtask
+
+  task automatic queue_field();
+    queue(PREV_STREAM, stream_word(field_phase, 1'b1));
+    queue(NEXT_STREAM, stream_word(field_phase, 1'b1));
+    queue_field_body();
+  endtask
+
+  // A first word on the previous stream against the next stream's held one.
+  // Phase 0 is a flag error. The phase before the held one is a phase error
+  // that drops the previous stream's word and keeps the next stream's.
+  task automatic queue_prev_error(input bit flag);
+    if (flag) begin
+      queue(PREV_STREAM, stream_word(0, 1'b1));
+      flag_events++;
+    end else begin
+      queue(PREV_STREAM, stream_word(phase_before(field_phase), 1'b1));
+      phase_events++;
+    end
+  endtask
+
+  // Traffic runs up to the words queued so far. Once every queued field is
+  // out, the core has taken all the words behind it, and the snapshot is
+  // left time to refresh before it is read.
+  task automatic read_error_count();
+    string when;
+
+    u_prev_source.stop_index = u_prev_source.word_count;
+    u_next_source.stop_index = u_next_source.word_count;
+    while (!(u_prev_source.done() && u_next_source.done() &&
+             words_checked >= fields_queued * FIELD_WORDS_SMALL))
+      @(posedge clk);
+    repeat (SNAPSHOT_CYCLES) @(posedge clk);
+
+    when = $sformatf("at %0d count, %0d phase and %0d flag errors", count_events, phase_events, flag_events);
+    u_apb.lock();
+    u_apb.read_check(REG_ERROR_COUNT, {8'h0, saturated(flag_events), saturated(phase_events),
+                                       saturated(count_events)}, {"ERROR_COUNT ", when});
+    u_apb.read_check(REG_FIELD_COUNT, 32'(fields_since_reset), {"FIELD_COUNT ", when});
+    u_apb.unlock();
+    $display("saturate: ERROR_COUNT read %s", when);
+  endtask
+
+  function automatic bit read_point(input int events);
+    return events == ERROR_COUNT_MAX - 1 || events == ERROR_COUNT_MAX || events == ERROR_COUNT_MAX + SATURATE_PAST;
+  endfunction
+
+  task automatic read_at_points();
+    if (read_point(count_events) || read_point(phase_events) || read_point(flag_events))
+      read_error_count();
+  endtask
+
+  // One field, with a run of dropped words on each stream behind it, then
+  // flag and phase errors on the previous stream. Each run ends on a first
+  // word, so every error of a read point is complete when it is read.
+  task automatic queue_error_block(input int flags, input int phases);
+    queue(NEXT_STREAM, stream_word(0, 1'b0), 2);
+    count_events++;
+    queue(NEXT_STREAM, stream_word(field_phase, 1'b1));
+    read_at_points();
+
+    queue(PREV_STREAM, stream_word(0, 1'b0), 2);
+    count_events++;
+    queue_prev_error(flags > 0);
+    read_at_points();
+
+    for (int i = 1; i < flags + phases; i++) begin
+      queue_prev_error(i < flags);
+      read_at_points();
+    end
+
+    queue(PREV_STREAM, stream_word(field_phase, 1'b1));
+    queue_field_body();
+  endtask
+
+  // A field that one stream ends early with the next field's first word. The
+  // other stream drops the rest of its field without counting.
+  task automatic queue_short_field(input int prev_words, input int next_words);
+    queue(PREV_STREAM, stream_word(field_phase, 1'b1));
+    queue(PREV_STREAM, stream_word(0, 1'b0), prev_words - 1);
+    queue(NEXT_STREAM, stream_word(field_phase, 1'b1));
+    queue(NEXT_STREAM, stream_word(0, 1'b0), next_words - 1);
+    fields_queued++;
+    fields_since_reset++;
+    field_phase = phase_after(field_phase);
+    count_events++;
+    queue_field();
+  endtask
+
+  // rst_n alone, in the third row of a field. The snapshot taken before the
+  // reset stays readable until the first one after it.
+  task automatic saturate_core_reset();
+    int cut_start;
+
+    cut_start = u_prev_source.word_count;
+    queue(PREV_STREAM, stream_word(field_phase, 1'b1));
+    queue(NEXT_STREAM, stream_word(field_phase, 1'b1));
+    queue(PREV_STREAM, stream_word(0, 1'b0), FIELD_WORDS_SMALL - 1);
+    queue(NEXT_STREAM, stream_word(0, 1'b0), FIELD_WORDS_SMALL - 1);
+    field_phase = phase_after(field_phase);
+    u_prev_source.stop_index = u_prev_source.word_count;
+    u_next_source.stop_index = u_next_source.word_count;
+    wait_prev_index(cut_start + 20);
+
+    @(posedge clk);
+    #(1.7);
+    rst_n = 1'b0;
+    count_events       = 0;
+    phase_events       = 0;
+    flag_events        = 0;
+    fields_since_reset = 0;
+
+    u_apb.lock();
+    u_apb.read_check(REG_ERROR_COUNT, 32'h00FF_FFFF, "ERROR_COUNT while rst_n is low");
+
+    // rst_n rises 1 ns before the falling pclk edge that starts the read's setup phase
+    @(posedge pclk);
+    #(9.0);
+    rst_n = 1'b1;
+    u_apb.read_check(REG_ERROR_COUNT, 32'h00FF_FFFF, "ERROR_COUNT in the first pclk cycle after rst_n");
+    u_apb.unlock();
+
+    wait_core_ready("after rst_n in run saturate", 2 * CLEAR_CYCLES);
+    u_apb.lock();
+    u_apb.read_check(REG_ERROR_COUNT, 32'h0, "ERROR_COUNT once the core is ready after rst_n");
+    u_apb.unlock();
+  endtask
+
+  task automatic run_saturate();
+    u_apb.lock();
+    u_apb.write(REG_FIELD_SIZE, 32'h0000_0808);
+    u_apb.write(REG_VOTE_THRESHOLD, 32'h0000_0010);
+    wait_settings_taken();
+    u_apb.unlock();
+    framing_only = 1'b1;
+
+    // counting below saturation
+    queue_field();
+    queue_short_field(21, FIELD_WORDS_SMALL);
+    queue_short_field(FIELD_WORDS_SMALL, 30);
+    read_error_count();
+
+    // flag errors saturate first, then phase errors, then count errors
+    while (count_events < SATURATE_LAST)
+      queue_error_block(flag_events < SATURATE_LAST ? 5 : 1, phase_events < SATURATE_LAST ? 3 : 1);
+    read_error_count();
+
+    // counting again from 0 after rst_n alone
+    saturate_core_reset();
+    queue_field();
+    queue_error_block(1, 1);
+    read_error_count();
+
+    if (words_checked != fields_queued * FIELD_WORDS_SMALL)
+      bench_error($sformatf("OUT: %0d output words in run saturate, expected %0d for %0d fields", words_checked,
+                            fields_queued * FIELD_WORDS_SMALL, fields_queued));
+  endtask
+
   initial begin
     $timeformat(-9, 3, " ns", 0);
     u_prev_source.seed_offset = 1;
@@ -1016,7 +1243,10 @@
       "resets":    case_name = "core_reset";
       default:     case_name = test_name;
     endcase
-    load_case();
+    if (test_name == "saturate")
+      clear_case();
+    else
+      load_case();
 
     // about twice the clk cycles each run needs
     case (test_name)
@@ -1029,6 +1259,7 @@
       "stalls":     cycle_limit = 30_000;
       "test_mode":  cycle_limit = 20_000;
       "resets":     cycle_limit = 70_000;
+      "saturate":   cycle_limit = 400_000;
       "apb_reset":  cycle_limit = 18_000;
       "tap_reset":  cycle_limit = 16_000;
       "core_reset": cycle_limit = 14_000;
@@ -1067,6 +1298,8 @@
         run_mbist();
       "test_mode":
         run_test_mode();
+      "saturate":
+        run_saturate();
       "apb": begin
         check_registers();
         run_traffic();
