diff -ruN a/tb/picrite_anc16_tb.sv b/tb/picrite_anc16_tb.sv
--- a/tb/picrite_anc16_tb.sv
+++ b/tb/picrite_anc16_tb.sv
@@ -4,6 +4,7 @@
 module picrite_anc16_tb;
 
   localparam int BUILD_NOTCHES = 2;
+  localparam logic [31:0] BUILD_ID = 32'h414E_4302;
 
 `define ANC_BENCH_DUT picrite_anc16
 `include "picrite_anc_tb_body.svh"
diff -ruN a/tb/picrite_anc_tb.sv b/tb/picrite_anc_tb.sv
--- a/tb/picrite_anc_tb.sv
+++ b/tb/picrite_anc_tb.sv
@@ -4,6 +4,7 @@
 module picrite_anc_tb;
 
   localparam int BUILD_NOTCHES = 1;
+  localparam logic [31:0] BUILD_ID = 32'h414E_4311;
 
 `define ANC_BENCH_DUT picrite_anc
 `include "picrite_anc_tb_body.svh"
diff -ruN a/tb/picrite_anc_tb_ahb.svh b/tb/picrite_anc_tb_ahb.svh
--- a/tb/picrite_anc_tb_ahb.svh
+++ b/tb/picrite_anc_tb_ahb.svh
@@ -4,7 +4,6 @@
   localparam logic [11:0] ADDR_CMD = 12'h008;
   localparam logic [11:0] ADDR_STATUS = 12'h00C;
   localparam logic [11:0] ADDR_IRQ_EN = 12'h010;
-  localparam logic [31:0] ID_BASE = 32'h414E_4300;
 
   localparam int STATE_ON = 0;
   localparam int STATE_SAVE = 1;
@@ -343,8 +342,8 @@
     ahb_transfer(1'b0, ADDR_ID, 32'h0, 3'd2, data, resp, waits);
     if (resp != RESP_OKAY) fail($sformatf("ID read: %s", resp_name(resp)));
     else if (waits != 0) fail($sformatf("ID read took %0d wait states", waits));
-    else if (data !== (ID_BASE | BUILD_NOTCHES))
-      fail($sformatf("ID reads %h, expected %h", data, ID_BASE | BUILD_NOTCHES));
+    else if (data !== BUILD_ID)
+      fail($sformatf("ID reads %h, expected %h", data, BUILD_ID));
   endtask
 
   task automatic power_up(input bit keep_done);
diff -ruN a/tb/picrite_anc_tb_body.svh b/tb/picrite_anc_tb_body.svh
--- a/tb/picrite_anc_tb_body.svh
+++ b/tb/picrite_anc_tb_body.svh
@@ -166,6 +166,8 @@
   localparam int SRC_VECTOR = 1;
   localparam int SRC_TONE = 2;
   localparam int SRC_RANDOM = 3;
+  localparam int SRC_CLIP = 4;
+  localparam int SRC_BURST = 5;
   localparam int VEC_MAX = 32768;
   localparam real PI = 3.14159265358979323846;
 
@@ -327,6 +329,8 @@
       next_in = {1'b1, tone_group(smp_edge + 1)};
     end else if (src_mode == SRC_RANDOM) begin
       next_in = {($urandom % 4) != 0, 16'($urandom), $urandom};
+    end else if (src_mode == SRC_CLIP || src_mode == SRC_BURST) begin
+      next_in = clip_group();
     end else if (pulse_request) begin
       next_in = {1'b1, pulse_group};
       pulse_request = 0;
@@ -497,6 +501,7 @@
   end
 
   `include "picrite_anc_tb_ahb.svh"
+  `include "picrite_anc_tb_clip.svh"
   `include "picrite_anc_tb_runs.svh"
 
   initial begin : dispatch
@@ -511,6 +516,8 @@
     else if (test_name == "power_cycle") run_power_cycle();
     else if (test_name == "mbist") run_mbist();
     else if (test_name == "long_gap") run_long_gap();
+    else if (test_name == "clip_count") run_clip_count();
+    else if (test_name == "clip_resets") run_clip_resets();
     else fail($sformatf("unknown run %s", test_name));
     finish_run();
   end
diff -ruN a/tb/picrite_anc_tb_clip.svh b/tb/picrite_anc_tb_clip.svh
--- a/tb/picrite_anc_tb_clip.svh
+++ b/tb/picrite_anc_tb_clip.svh
@@ -0,0 +1,433 @@
+  // output clip count
+  localparam logic [11:0] ADDR_CLIP_COUNT = 12'h014;
+  localparam int CLIP_LIMIT = 65535;
+  localparam int CLIP_RING = 1 << 17;
+
+  int clip_sum [0:CLIP_RING-1];
+  int clip_running = 0;
+  int clip_marks [$];
+  int clip_base = 0;
+  int clip_read_sum = 0;
+  int clip_lost = 0;
+  bit clip_unknown = 0;
+  bit clip_passthrough = 0;
+  int clip_sent = 0;
+  int clip_sent_base = 0;
+  int clip_left = 0;
+  int clip_reads = 0;
+  int clip_steps = 0;
+  bit clip_poll = 0;
+  int clip_corrected = 0;
+
+  initial begin
+    foreach (clip_sum[i]) clip_sum[i] = 0;
+    clip_marks.push_back(0);
+  end
+
+  function automatic int full_scale_lanes(input logic [47:0] group);
+    int count;
+    count = 0;
+    for (int k = 0; k < 4; k++) count = count + (group[12*k +: 12] === 12'h7FF || group[12*k +: 12] === 12'h800);
+    return count;
+  endfunction
+
+  // full-scale samples that have left after each edge
+  always @(negedge clk_smp) begin : clip_tally
+    if (smp_out_valid === 1'b1) clip_running = clip_running + full_scale_lanes(smp_out_data);
+    clip_sum[smp_edge & (CLIP_RING - 1)] = clip_running;
+    if (smp_out_valid === 1'b1 && smp_out_data !== in_hist[(smp_edge - 2) & 15][47:0])
+      clip_corrected = clip_corrected + 1;
+  end
+
+  // input groups around a reset never leave
+  always @(negedge rst_smp_n) clip_passthrough = 0;
+
+  // The count restarts at the release, and the output stays zero from the
+  // fall until well after it, so any edge of the reset serves as the mark.
+  always @(posedge rst_smp_n) begin
+    clip_marks.delete();
+    clip_marks.push_back(smp_edge);
+    clip_base = clip_running;
+    clip_read_sum = 0;
+    clip_lost = 0;
+    clip_unknown = 0;
+  end
+
+  // Invalid groups carry full-scale data too, since they must not count. A
+  // burst sends exactly clip_left full-scale samples and then idles.
+  function automatic logic [48:0] clip_group();
+    logic [47:0] group;
+    int          full;
+    bit          valid;
+    if (src_mode == SRC_BURST) begin
+      full = clip_left > 4 ? 4 : clip_left;
+      clip_left = clip_left - full;
+      valid = full > 0;
+      for (int k = 0; k < 4; k++)
+        if (!valid) group[12*k +: 12] = 12'h800;
+        else if (k < full) group[12*k +: 12] = k % 2 ? 12'h800 : 12'h7FF;
+        else group[12*k +: 12] = k % 2 ? 12'h801 : 12'h7FE;
+    end else begin
+      valid = ($urandom % 4) != 0;
+      for (int k = 0; k < 4; k++)
+        case ($urandom % 8)
+          0, 1: group[12*k +: 12] = 12'h7FF;
+          2, 3: group[12*k +: 12] = 12'h800;
+          4: group[12*k +: 12] = 12'h7FE;
+          5: group[12*k +: 12] = 12'h801;
+          default: group[12*k +: 12] = 12'($urandom);
+        endcase
+    end
+    if (valid) clip_sent = clip_sent + full_scale_lanes(group);
+    return {valid, group};
+  endfunction
+
+  function automatic int clip_between(input int mark, input int sample_edge);
+    int total;
+    total = clip_sum[(sample_edge - 1) & (CLIP_RING - 1)] - clip_sum[(mark - 1) & (CLIP_RING - 1)];
+    return total > CLIP_LIMIT ? CLIP_LIMIT : total;
+  endfunction
+
+  // A read samples the count at some edge s inside its transfer and returns
+  // what left from the last such edge up to s - 1. We keep every s that fits
+  // the value, so that the next read is judged from all of them.
+  task automatic clip_judge(input logic [31:0] value, input int first, input int last, input string what);
+    int next [$];
+    int low;
+    int high;
+    int between;
+    bit fits;
+    low = CLIP_LIMIT + 1;
+    high = -1;
+    if (value[31:16] !== 16'h0) fail($sformatf("%s: CLIP_COUNT reads %h, bits 31:16 not zero", what, value));
+    if (last - clip_marks[0] >= CLIP_RING) fail($sformatf("%s: too long since the last read to judge it", what));
+    for (int s = first; s <= last; s++) begin
+      fits = 0;
+      foreach (clip_marks[i]) begin
+        if (clip_marks[i] >= s) continue;
+        between = clip_between(clip_marks[i], s);
+        if (between < low) low = between;
+        if (between > high) high = between;
+        if (between == value[15:0]) fits = 1;
+      end
+      if (fits) next.push_back(s);
+    end
+    if (next.size() == 0) begin
+      fail($sformatf("%s: CLIP_COUNT reads %0d, which no edge from %0d to %0d gives (the output gives %0d to %0d)",
+                     what, value[15:0], first, last, low, high));
+      for (int s = first; s <= last; s++) next.push_back(s);
+    end
+    clip_marks = next;
+  endtask
+
+  // A read that hresetn cuts may or may not have sampled the count. If it
+  // did, it sampled within a few edges of the reset, well before we see it.
+  task automatic clip_cut(input int first);
+    for (int s = first; s <= smp_edge + 10; s++)
+      if (s > clip_marks[$]) clip_marks.push_back(s);
+    clip_unknown = 1;
+  endtask
+
+  task automatic clip_read(input string what, output logic [31:0] value, output int resp);
+    int waits;
+    ahb_transfer(1'b0, ADDR_CLIP_COUNT, 32'h0, 3'd2, value, resp, waits);
+    if (resp == RESP_ABORT) begin
+      clip_cut(op_start_edge[0] + 1);
+      return;
+    end
+    if (resp != RESP_OKAY) begin
+      fail($sformatf("%s: CLIP_COUNT read ended %s", what, resp_name(resp)));
+      return;
+    end
+    clip_reads = clip_reads + 1;
+    clip_read_sum = clip_read_sum + value[15:0];
+    clip_judge(value, op_start_edge[0] + 1, op_end_edge[0], what);
+  endtask
+
+  // back-to-back reads, with a write to CLIP_COUNT in every eighth slot
+  task automatic clip_step(input string what, input bit writes);
+    logic [31:0] value;
+    int          resp;
+    clip_steps = clip_steps + 1;
+    if (writes && clip_steps % 8 == 0) reg_write(ADDR_CLIP_COUNT, $urandom);
+    else clip_read(what, value, resp);
+  endtask
+
+  task automatic clip_burst(input int samples);
+    clip_left = samples;
+    src_mode = SRC_BURST;
+    wait (clip_left == 0);
+    wait_cycles(6);
+  endtask
+
+  // Input stopped, so the read takes the count to zero. Unless a read was
+  // cut, the reads since the last settle add up to the output's full-scale
+  // samples less what was lost, and with the tiles passing the input they
+  // equal the input's full-scale samples too.
+  task automatic clip_settle(input string what, output logic [31:0] value, output int sum);
+    int resp;
+    src_mode = SRC_BURST;
+    clip_left = 0;
+    wait_cycles(6);
+    clip_read(what, value, resp);
+    sum = clip_read_sum;
+    if (!clip_unknown && clip_read_sum + clip_lost != clip_running - clip_base)
+      fail($sformatf("%s: reads add up to %0d with %0d lost, %0d full-scale samples left", what, clip_read_sum,
+                     clip_lost, clip_running - clip_base));
+    if (!clip_unknown && clip_passthrough && clip_running - clip_base != clip_sent - clip_sent_base)
+      fail($sformatf("%s: %0d full-scale samples left, %0d went in with the input passed through", what,
+                     clip_running - clip_base, clip_sent - clip_sent_base));
+    clip_base = clip_running;
+    clip_sent_base = clip_sent;
+    clip_read_sum = 0;
+    clip_lost = 0;
+    clip_unknown = 0;
+  endtask
+
+  task automatic clip_expect(input string what, input int expected);
+    logic [31:0] value;
+    int          sum;
+    clip_settle(what, value, sum);
+    if (value !== 32'(expected)) fail($sformatf("%s: CLIP_COUNT reads %h, expected %h", what, value, expected));
+  endtask
+
+  // saturation case with notches converging, then the tiles off and cycled
+  task automatic run_clip_count();
+    logic [1:0]  lo_delay;
+    logic [31:0] value;
+    real         start_ns;
+    int          model_total;
+    int          sum;
+    int          resp;
+    int          save_polls;
+
+    load_vectors(case_name("saturation"), lo_delay);
+    if (errors > 0) return;
+    model_total = 0;
+    for (int i = 0; i < vec_len; i++)
+      if (vec_out[i][48]) model_total = model_total + full_scale_lanes(vec_out[i][47:0]);
+    $display("FIGURE clip_model_total %0d", model_total);
+    if (model_total == 0) fail("saturation: the model leaves no sample at full scale");
+    watchdog_ns = 120000.0;
+    start_up();
+    clip_expect("first read after start-up", 0);
+
+    // back-to-back reads while the notches converge
+    power_up(0);
+    clip_steps = 0;
+    clip_reads = 0;
+    clip_poll = 1;
+    stream_vectors(case_name("saturation"), lo_delay, start_ns);
+    clip_poll = 0;
+    $display("FIGURE clip_stream_reads %0d", clip_reads);
+    clip_settle("after the stream", value, sum);
+    $display("saturation: reads during the stream and one after it add up to %0d, the model gives %0d", sum,
+             model_total);
+    if (sum != model_total) fail($sformatf("CLIP_COUNT reads add up to %0d, the model gives %0d", sum, model_total));
+
+    // random full-scale input, notches still on
+    src_mode = SRC_CLIP;
+    clip_corrected = 0;
+    repeat (40) clip_step("notches on, random input", 1);
+    clip_settle("notches on, random input", value, sum);
+    $display("notches on: %0d output groups differ from the input", clip_corrected);
+    if (clip_corrected == 0) fail("notches on: no output group corrected, so the clamps are not put to the test");
+
+    // a power cycle with no read between, the notches still correcting
+    src_mode = SRC_CLIP;
+    power_down(0);
+    power_up(0);
+    clip_settle("across a power cycle", value, sum);
+    $display("FIGURE clip_power_cycle %0d", value[15:0]);
+    if (value[15:0] < 1000) fail($sformatf("only %0d full-scale samples across the power cycle", value[15:0]));
+
+    // The clamps alone keep the notches' estimates off the output once the
+    // tiles are off, so from then on the output is the input.
+    src_mode = SRC_CLIP;
+    reg_write(ADDR_CMD, CMD_POWER_DOWN);
+    save_watch(0, 0, 1, save_polls);
+    clip_settle("into tiles off", value, sum);
+    clip_passthrough = 1;
+    src_mode = SRC_CLIP;
+    repeat (40) clip_step("tiles off", 1);
+    clip_settle("tiles off", value, sum);
+
+    // writes change nothing
+    clip_burst(77);
+    reg_write(ADDR_CLIP_COUNT, 32'hFFFF_FFFF);
+    reg_write(ADDR_CLIP_COUNT, 32'h0);
+    clip_expect("after two writes", 77);
+
+    // 0xFFFF and the restart
+    clip_burst(CLIP_LIMIT - 1);
+    clip_expect("one short of the limit", CLIP_LIMIT - 1);
+    clip_burst(CLIP_LIMIT + 1001);
+    clip_lost = 1001;
+    clip_expect("past the limit", CLIP_LIMIT);
+    clip_expect("after the read at the limit", 0);
+    clip_left = CLIP_LIMIT + 4;
+    wait (clip_left == 0);
+    src_mode = SRC_CLIP;
+    clip_read("at the limit, input running", value, resp);
+    if (value !== 32'(CLIP_LIMIT)) fail($sformatf("CLIP_COUNT reads %h at the limit, expected %h", value, CLIP_LIMIT));
+    clip_unknown = 1;
+    repeat (16) clip_step("after the limit, input running", 0);
+    clip_settle("after the limit", value, sum);
+    pass_check = 0;
+  endtask
+
+  int clip_cut_outcomes [0:2];
+
+  // The count holds `stored` samples when the read starts and `during` more
+  // leave while hclk is in reset. The first read after the release then
+  // tells whether the cut read had sampled the count.
+  task automatic clip_cut_case(input real delay, input bit with_read, input int stored, input int during);
+    logic [31:0] value;
+    logic [31:0] first;
+    int          resp;
+    int          first_resp;
+    int          done_before;
+    real         fall_ns;
+    int          sum;
+    clip_settle("before hresetn", value, sum);
+    clip_burst(stored);
+    done_before = ahb_pulse_done;
+    ahb_pulse_delay = delay;
+    ahb_pulse_go = 1;
+    fall_ns = $realtime + delay;
+    resp = RESP_ABORT;
+    if (with_read) clip_read("read cut by hresetn", value, resp);
+    if ($realtime < fall_ns + 12.0) #(fall_ns + 12.0 - $realtime);
+    clip_left = during;
+    wait (ahb_pulse_done != done_before);
+    if (clip_left != 0) fail("samples for the hclk reset still left at its release");
+
+    // first cycle after the release
+    clip_read("first read after hresetn", first, first_resp);
+    if (first_resp != RESP_OKAY) return;
+    clip_unknown = 0;
+    if (resp == RESP_OKAY) begin
+      clip_cut_outcomes[0] = clip_cut_outcomes[0] + 1;
+      if (value != stored || first != during)
+        fail($sformatf("hresetn after a read: %0d, then %0d, expected %0d, then %0d", value, first, stored, during));
+    end else if (with_read && first == during) begin
+      clip_cut_outcomes[1] = clip_cut_outcomes[1] + 1;
+      clip_lost = stored;
+    end else if (first == stored + during) begin
+      if (with_read) clip_cut_outcomes[2] = clip_cut_outcomes[2] + 1;
+    end else begin
+      fail($sformatf("hresetn %0.2f ns into a read: first read after it %0d, expected %0s%0d", delay, first,
+                     with_read ? $sformatf("%0d or ", during) : "", stored + during));
+    end
+  endtask
+
+  // rst_smp_n released at one phase of the 5 ns pattern of the two clocks,
+  // then reads from `offset` hclk cycles on until one is served. Edges are
+  // counted in hclk from the release.
+  task automatic clip_smp_reset(input int offset, output int last_error, output int first_served);
+    logic [31:0] value;
+    int          resp;
+    int          waits;
+    int          release_edge;
+    int          accepted;
+    real         fall_ns;
+    do @(posedge hclk); while (hclk_edge % 2 != 0);
+    #0.3;
+    fall_ns = $realtime;
+    rst_smp_n = 1'b0;
+    repeat (4) @(negedge hclk);
+    expect_error(1'b0, ADDR_CLIP_COUNT, 32'h0, 3'd2, "CLIP_COUNT read while rst_smp_n is asserted");
+    expect_error(1'b1, ADDR_CLIP_COUNT, 32'h0, 3'd2, "CLIP_COUNT write while rst_smp_n is asserted");
+    check_id();
+    if ($realtime > fall_ns + 60.0) fail("rst_smp_n pulse longer than planned");
+    #(fall_ns + 60.0 - $realtime);
+    rst_smp_n = 1'b1;
+    release_edge = hclk_edge;
+    repeat (offset) @(posedge hclk);
+    last_error = -1;
+    first_served = -1;
+    for (int i = 0; i < 20 && first_served < 0; i++) begin
+      ahb_transfer(1'b0, ADDR_CLIP_COUNT, 32'h0, 3'd2, value, resp, waits);
+      accepted = hclk_edge - waits - release_edge;
+      if (resp == RESP_ERROR) begin
+        last_error = accepted;
+      end else if (resp == RESP_OKAY) begin
+        first_served = accepted;
+        clip_read_sum = clip_read_sum + value[15:0];
+        clip_judge(value, op_start_edge[0] + 1, op_end_edge[0], "first read after rst_smp_n");
+      end else begin
+        fail($sformatf("CLIP_COUNT read after rst_smp_n: %s", resp_name(resp)));
+        break;
+      end
+    end
+    if (first_served < 0) fail("CLIP_COUNT not served after rst_smp_n");
+  endtask
+
+  task automatic run_clip_resets();
+    logic [31:0] value;
+    int          resp;
+    int          sum;
+    int          done_before;
+    int          last_error [0:3];
+    int          first_served [0:3];
+    int          latest_error;
+    int          earliest_served;
+    watchdog_ns = 40000.0;
+    start_up();
+    pass_check = 1;
+    clip_expect("first read after start-up", 0);
+
+    // hresetn alone, then across one read
+    clip_passthrough = 1;
+    foreach (clip_cut_outcomes[i]) clip_cut_outcomes[i] = 0;
+    clip_cut_case(0.0, 0, 61, 9);
+    for (int i = 0; i < 40; i++) clip_cut_case(0.5 * i, 1, 40 + 3 * i, 5 + i % 7);
+    $display("hresetn across a CLIP_COUNT read: %0d finished, %0d cut in clk_smp, %0d cut before", clip_cut_outcomes[0],
+             clip_cut_outcomes[1], clip_cut_outcomes[2]);
+    $display("FIGURE clip_cut_in_smp %0d", clip_cut_outcomes[1]);
+    $display("FIGURE clip_cut_before %0d", clip_cut_outcomes[2]);
+    if (clip_cut_outcomes[1] == 0 || clip_cut_outcomes[2] == 0)
+      fail("hresetn sweep did not cut a read both before and after it reached clk_smp");
+    clip_expect("after the hresetn sweep", 0);
+
+    // hresetn with the input running and reads back to back
+    for (int i = 0; i < 3; i++) begin
+      src_mode = SRC_CLIP;
+      done_before = ahb_pulse_done;
+      ahb_pulse_delay = 3.0 + 4.7 * i;
+      ahb_pulse_go = 1;
+      while (ahb_pulse_done == done_before) begin
+        clip_read("reads around hresetn", value, resp);
+        if (hresetn !== 1'b1) wait (ahb_pulse_done != done_before);
+      end
+      clip_read("first read after hresetn, input running", value, resp);
+      repeat (6) clip_read("reads after hresetn", value, resp);
+      clip_settle("after hresetn with the input running", value, sum);
+    end
+
+    // rst_smp_n with a count standing, input stopped
+    clip_burst(123);
+    clip_smp_reset(0, last_error[0], first_served[0]);
+    clip_expect("after rst_smp_n with the input stopped", 0);
+
+    // rst_smp_n with the input running, read from each phase of the poll
+    for (int j = 0; j < 4; j++) begin
+      src_mode = SRC_CLIP;
+      clip_smp_reset(j, last_error[j], first_served[j]);
+      repeat (6) clip_read("reads after rst_smp_n", value, resp);
+      clip_settle("after rst_smp_n with the input running", value, sum);
+    end
+    latest_error = -1;
+    earliest_served = 1000;
+    for (int j = 0; j < 4; j++) begin
+      if (last_error[j] > latest_error) latest_error = last_error[j];
+      if (first_served[j] >= 0 && first_served[j] < earliest_served) earliest_served = first_served[j];
+    end
+    $display("rst_smp_n: last ERROR accepted %0d hclk edges after the release, first read served %0d", latest_error,
+             earliest_served);
+    $display("FIGURE clip_first_served_hclk %0d", earliest_served);
+    if (latest_error < 0 || earliest_served != latest_error + 1)
+      fail($sformatf("no CLIP_COUNT read served in the first cycle after rst_smp_n (last ERROR %0d, first served %0d)",
+                     latest_error, earliest_served));
+    pass_check = 0;
+  endtask
diff -ruN a/tb/picrite_anc_tb_runs.svh b/tb/picrite_anc_tb_runs.svh
--- a/tb/picrite_anc_tb_runs.svh
+++ b/tb/picrite_anc_tb_runs.svh
@@ -239,6 +239,7 @@
     vec_done = 0;
     vec_start = 1;
     src_mode = SRC_VECTOR;
+    while (clip_poll && !vec_done) clip_step("during the stream", 1);
     wait (vec_done);
     src_mode = SRC_QUIET;
     $display("%s: %0d lines, %0d mismatches", name, vec_len, vec_mismatches);
@@ -1403,7 +1404,7 @@
       expect_error(1'b0, 12'h800 + 12'(200 * a) + 12'(a % 3 + 1), 32'h0, 3'd2, "unaligned");
     end
     for (int a = 0; a < 8; a++) begin
-      value = (a < 4) ? 12'h014 + 12'(a * 332) : 12'h600 + 12'((a - 4) * 124);
+      value = (a < 4) ? 12'h018 + 12'(a * 332) : 12'h600 + 12'((a - 4) * 124);
       expect_error(1'b0, value[11:0], 32'h0, 3'd2, "hole");
       expect_error(1'b1, value[11:0], 32'hFFFF_FFFF, 3'd2, "hole");
     end
@@ -1441,7 +1442,7 @@
     op_write[3] = 0; op_addr[3] = ADDR_ID;          op_wdata[3] = 32'h0;         op_size[3] = 3'd2;
     ahb_run(4);
     if (op_resp[0] != RESP_OKAY || op_resp[1] != RESP_OKAY || op_resp[2] != RESP_OKAY || op_resp[3] != RESP_OKAY
-        || op_rdata[2] !== 32'hAAAA_0001 || op_rdata[3][31:4] !== ID_BASE[31:4])
+        || op_rdata[2] !== 32'hAAAA_0001 || op_rdata[3][31:4] !== BUILD_ID[31:4])
       fail($sformatf("pipelined transfers: %0d %0d %0d %0d, %h %h", op_resp[0], op_resp[1], op_resp[2], op_resp[3],
                      op_rdata[2], op_rdata[3]));
     op_write[0] = 0; op_addr[0] = 12'h020;   op_size[0] = 3'd2;
