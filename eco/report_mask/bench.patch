--- a/tb/bitonto_itc_tb.sv
+++ b/tb/bitonto_itc_tb.sv
@@ -45,11 +45,13 @@
   localparam int ADDR_STALE_COUNT = 'h30C;
   localparam int ADDR_OUTSIDE_COUNT = 'h30D;
   localparam int ADDR_PROTOCOL_COUNT = 'h30E;
+  localparam int ADDR_REPORT_MASK = 'h30F;
   localparam int ADDR_LANE_CORE = 'h310;
   localparam int ADDR_DISAGREE = 'h320;
 
   localparam int WATCHDOG_RESET = 65536;
   localparam int HARD_LIMIT_RESET = 1048576;
+  localparam logic [LANES-1:0] REPORT_MASK_RESET = '1;
   localparam logic [15:0] STATUS_CLEARABLE = 16'h9FF2;
 
   localparam int CASE_BASIC = 0;
@@ -323,6 +325,7 @@
   int reports_close_cycle = 0;
   int reports_seen [$];
   int extra_reports [$];
+  logic [LANES-1:0] test_report_mask = REPORT_MASK_RESET;
   int first_timeout_report = -1;
   int report_cycles [$];
 
@@ -335,6 +338,7 @@
   int reg_threshold = 0;
   int reg_watchdog = WATCHDOG_RESET;
   int reg_hard_limit = HARD_LIMIT_RESET;
+  logic [LANES-1:0] reg_report_mask = REPORT_MASK_RESET;
   int reg_lane_core [LANES] = '{default: 0};
   int expected_disagree [LANES] = '{default: 0};
   int disagree_offset [LANES] = '{default: 0};
@@ -692,6 +696,7 @@
       ADDR_STALE_COUNT: return 64'(expected_stale);
       ADDR_OUTSIDE_COUNT: return 64'(expected_outside);
       ADDR_PROTOCOL_COUNT: return 64'(expected_protocol);
+      ADDR_REPORT_MASK: return 64'(reg_report_mask);
       default: return 64'd0;
     endcase
   endfunction
@@ -727,6 +732,7 @@
     reg_threshold = 0;
     reg_watchdog = WATCHDOG_RESET;
     reg_hard_limit = HARD_LIMIT_RESET;
+    reg_report_mask = REPORT_MASK_RESET;
     for (int j = 0; j < LANES; j++) begin
       reg_lane_core[j] = j;
       expected_disagree[j] = 0;
@@ -776,6 +782,7 @@
     extra_reports.delete();
     report_cycles.delete();
     test_end_edge = -1;
+    test_report_mask = reg_report_mask;
     first_timeout_report = -1;
     timeout_reports = 0;
     reports_open = 1'b1;
@@ -812,7 +819,7 @@
 
   function automatic void model_write(int address, logic [127:0] value);
     bit test_register;
-    test_register = (address >= ADDR_GROUP && address <= ADDR_HARD_LIMIT) ||
+    test_register = (address >= ADDR_GROUP && address <= ADDR_HARD_LIMIT) || address == ADDR_REPORT_MASK ||
                     (address >= ADDR_LANE_CORE && address < ADDR_LANE_CORE + LANES);
     if (address < ADDR_SIGNATURE) begin
       if (test_active) st_write_rejected = 1'b1;
@@ -845,6 +852,7 @@
         ADDR_STALE_COUNT: expected_stale = 0;
         ADDR_OUTSIDE_COUNT: expected_outside = 0;
         ADDR_PROTOCOL_COUNT: expected_protocol = 0;
+        ADDR_REPORT_MASK: reg_report_mask = value[LANES-1:0];
         default: if (address >= ADDR_LANE_CORE && address < ADDR_LANE_CORE + LANES) reg_lane_core[address - ADDR_LANE_CORE] = int'(value[5:0]);
       endcase
     end
@@ -902,16 +910,26 @@
     endcase
   endfunction
 
+  // threshold reports of a lane masked for the test are never sent
+  function automatic bit masked_report(int code);
+    int lane;
+    if (((code >> 16) & 3) != 0) return 1'b0;
+    lane = lane_of_core((code >> 8) & 63);
+    return lane >= 0 && !test_report_mask[lane];
+  endfunction
+
   // fault reports against the expected multiset
   function automatic void compare_reports(bit completed, string what);
+    int listed [$];
     int expected [$];
     int seen [$];
     bit differ;
-    expected = extra_reports;
+    listed = extra_reports;
     if (completed) begin
-      for (int r = 0; r < case_report_count(test_case); r++) expected.push_back(int'(case_expect[test_case][1 + r]));
+      for (int r = 0; r < case_report_count(test_case); r++) listed.push_back(int'(case_expect[test_case][1 + r]));
       for (int j = 0; j < LANES; j++) expected_disagree[j] = case_disagree(test_case, j) + disagree_offset[j];
     end
+    foreach (listed[i]) if (!masked_report(listed[i])) expected.push_back(listed[i]);
     seen = reports_seen;
     expected.sort();
     seen.sort();
@@ -1055,6 +1073,7 @@
     if (!reports_open && cycle > reports_close_cycle) fail($sformatf("fault report %s outside a test", report_text(code)));
     if (fault_kind == 2'd1 && fault_core != 6'd0) fail($sformatf("signature report %s names a core", report_text(code)));
     if (fault_kind != 2'd1 && lane_of_core(int'(fault_core)) < 0) fail($sformatf("fault report %s names a core of no lane", report_text(code)));
+    if (masked_report(code)) fail($sformatf("threshold report %s of a masked lane", report_text(code)));
     if (fault_pattern != 8'd255 && int'(fault_pattern) >= test_patterns) fail($sformatf("fault report %s names a pattern beyond the test", report_text(code)));
     foreach (reports_seen[i]) begin
       if (fault_kind == 2'd1 && reports_seen[i] == code) fail($sformatf("signature report %s sent twice", report_text(code)));
@@ -1594,6 +1613,38 @@
     wait_cp();
   endtask
 
+  // the mask written in the cycle before the start holds for the test
+  task automatic begin_masked_test(int id, int tag, logic [LANES-1:0] mask);
+    wait_cp();
+    prepare_case(id);
+    cp_send_cycle.delete();
+    write_reg(ADDR_REPORT_MASK, 128'(mask));
+    write_reg(ADDR_CONTROL, 1 | (tag << 2));
+    wait_cp();
+    if (!test_active) fail("bench: start was not accepted by the bench model");
+    if (cp_send_cycle.size() != 2 || cp_send_cycle[1] - cp_send_cycle[0] != 1) fail("bench: REPORT_MASK and start not in consecutive cycles");
+  endtask
+
+  // STATUS polled from a fixed offset after the last slice is delivered; the offsets returned are those of the
+  // last read that found the test running (-1 for none) and of the first that found it ended
+  task automatic poll_end(int offset, output int running, output int ended);
+    int last;
+    logic [63:0] value;
+    allow_cycles(60000, "waiting for the last slice");
+    wait (votes == test_total);
+    deadline = 0;
+    last = cycle;
+    wait (cycle >= last + offset);
+    running = -1;
+    do begin
+      cp_send_cycle.delete();
+      read_value(ADDR_STATUS, value);
+      if (value[0]) running = cp_send_cycle[0] - last;
+      else ended = cp_send_cycle[0] - last;
+    end while (value[0]);
+    if (!value[1]) fail($sformatf("STATUS 0x%04h without done after the last slice", value[15:0]));
+  endtask
+
   // an ended test whose reports and status bits the caller has set
   task automatic close_test(string what);
     wait_cycles(16);
@@ -1858,6 +1909,10 @@
       write_reg(address, 128'h5A_5A5A);
       check_reg(address, "register written with a pattern");
     end
+    write_reg(ADDR_REPORT_MASK, 128'hFF_FFFF);
+    check_reg(ADDR_REPORT_MASK, "register written with ones");
+    write_reg(ADDR_REPORT_MASK, 128'h5A_5A5A);
+    check_reg(ADDR_REPORT_MASK, "register written with a pattern");
     for (int j = 0; j < LANES; j++) write_reg(ADDR_LANE_CORE + j, 128'hFFFF_FFC0 | (63 - 5 * j));
 
     // read-only registers ignore writes
@@ -1962,6 +2017,7 @@
     write_reg(ADDR_THRESHOLD, 7);
     write_reg(ADDR_WATCHDOG, 1);
     write_reg(ADDR_HARD_LIMIT, 1);
+    write_reg(ADDR_REPORT_MASK, 128'h1A5);
     write_reg(ADDR_LANE_CORE, 63);
     check_reg(ADDR_STATUS, "test registers written during a test");
     clear_sticky(16'h0080);
@@ -2045,6 +2101,7 @@
     logic [63:0] value;
     int last;
     program_case(CASE_BASIC, PROGRAM_REGISTERS | PROGRAM_STORES);
+    write_reg(ADDR_REPORT_MASK, 128'h0F0);
     begin_test(CASE_BASIC, 1);
     wait_votes(20);
 
@@ -2091,7 +2148,9 @@
 
     // a reset pulse shorter than a cycle
     write_reg(ADDR_GROUP, 9);
+    write_reg(ADDR_REPORT_MASK, 128'h10F);
     check_reg(ADDR_GROUP, "GROUP before the short reset");
+    check_reg(ADDR_REPORT_MASK, "REPORT_MASK before the short reset");
     wait_cp();
     assert_reset(0, 1'b1);
     wait_reset_done();
@@ -2212,10 +2271,12 @@
     // BIST between load and start, with a seed and a signature written in the two flits after noc_rx_stop
     // and a second rising edge of mbist_start
     program_case(CASE_BASIC, PROGRAM_REGISTERS | PROGRAM_STORES);
+    write_reg(ADDR_REPORT_MASK, 128'h0C3);
     check_reg(ADDR_STATUS, "stores loaded");
     wait_cp();
     run_bist(1'b1, 1'b0, 1'b1);
     check_reg(ADDR_STATUS, "stores cleared by BIST");
+    check_reg(ADDR_REPORT_MASK, "REPORT_MASK after a BIST run");
     prepare_case(CASE_BASIC);
     write_reg(ADDR_CONTROL, 1 | (1 << 2));
     check_reg(ADDR_STATUS, "start after BIST");
@@ -2254,6 +2315,7 @@
     wait_router_idle();
     macro(OP_COUNTERS, 0, 0, 0, "BIST in mid-test");
     check_reg(ADDR_MBIST_RESULT, "after BIST in mid-test");
+    check_reg(ADDR_REPORT_MASK, "after BIST in mid-test");
 
     // reset in mid-run, then a test and a full run
     // mbist_start stays high through the reset, which must not start a run because the pin register resets to 1.
@@ -2265,6 +2327,7 @@
     mbist_level = 1'b0;
     check_reg(ADDR_MBIST_RESULT, "after a reset in mid-run");
     check_reg(ADDR_STATUS, "after a reset in mid-run");
+    check_reg(ADDR_REPORT_MASK, "after a reset in mid-run");
     program_case(CASE_BASIC, PROGRAM_REGISTERS | PROGRAM_STORES);
     begin_test(CASE_BASIC, 3);
     finish_test("test after a reset in mid-run");
@@ -2990,6 +3053,247 @@
     ask(REQ_FINISH);
   endtask
 
+  task automatic run_mask();
+    logic [63:0] value;
+    int lane;
+
+    // reset value, each bit on its own, bits above the lanes
+    check_reg(ADDR_REPORT_MASK, "REPORT_MASK after reset");
+    for (int j = 0; j < LANES; j++) begin
+      write_reg(ADDR_REPORT_MASK, 128'(REPORT_MASK_RESET ^ (1 << j)));
+      check_reg(ADDR_REPORT_MASK, $sformatf("REPORT_MASK with lane %0d masked", j));
+    end
+    write_reg(ADDR_REPORT_MASK, ~128'(REPORT_MASK_RESET));
+    check_reg(ADDR_REPORT_MASK, "REPORT_MASK written with ones above its lanes");
+    write_reg(ADDR_REPORT_MASK, '1);
+    check_reg(ADDR_REPORT_MASK, "REPORT_MASK written with ones");
+    write_reg(ADDR_REPORT_MASK, 128'h0AA);
+    macro(OP_REGISTERS, 0, 0, 0, "REPORT_MASK 0x0AA");
+
+    // writes during a test dropped, the first right behind the start
+    // lane 1 is the faults case's only lane over THRESHOLD, so a write that got through brings its report back
+    lane = 1;
+    program_case(CASE_FAULTS, PROGRAM_REGISTERS | PROGRAM_STORES);
+    write_reg(ADDR_REPORT_MASK, 128'(REPORT_MASK_RESET ^ (1 << lane)));
+    wait_cp();
+    prepare_case(CASE_FAULTS);
+    cp_send_cycle.delete();
+    write_reg(ADDR_CONTROL, 1 | (1 << 2));
+    write_reg(ADDR_REPORT_MASK, 128'(REPORT_MASK_RESET));
+    check_reg(ADDR_STATUS, "REPORT_MASK written right behind the start");
+    wait_cp();
+    if (!test_active || cp_send_cycle[1] - cp_send_cycle[0] != 1) fail("bench: start and REPORT_MASK not in consecutive cycles");
+    clear_sticky(16'h0080);
+    check_reg(ADDR_STATUS, "write_rejected cleared");
+    // the result bits of this case change mid-test, so only write_rejected is read
+    wait_votes(5 * case_length(CASE_FAULTS));
+    write_reg(ADDR_REPORT_MASK, 128'(REPORT_MASK_RESET));
+    read_value(ADDR_STATUS, value);
+    if (!value[7]) fail($sformatf("REPORT_MASK written during a test: STATUS 0x%04h without write_rejected", value[15:0]));
+    check_reg(ADDR_REPORT_MASK, "REPORT_MASK written during a test");
+    clear_sticky(16'h0080);
+    finish_test("faults with lane 1 masked");
+    if (st_lane_fail || expected_disagree[lane] <= case_params[CASE_FAULTS][3]) fail("bench: masked lane not over THRESHOLD");
+    check_reg(ADDR_REPORT_MASK, "after a test");
+
+    // abort leaves the mask
+    program_case(CASE_BASIC, PROGRAM_REGISTERS | PROGRAM_STORES);
+    write_reg(ADDR_REPORT_MASK, 128'h155);
+    begin_test(CASE_BASIC, 2);
+    wait_votes(20);
+    freeze_responses = 1'b1;
+    write_reg(ADDR_CONTROL, 2);
+    wait_cp();
+    wait_cycles(12);
+    close_test("abort with REPORT_MASK 0x155");
+    freeze_responses = 1'b0;
+    wait_router_idle();
+    macro(OP_COUNTERS, 0, 0, 0, "abort with REPORT_MASK 0x155");
+    check_reg(ADDR_REPORT_MASK, "after an abort");
+
+    // reset in mid-test, REPORT_MASK read in the first cycle after it
+    begin_test(CASE_BASIC, 3);
+    wait_votes(20);
+    freeze_responses = 1'b1;
+    assert_reset(4, 1'b0);
+    cp_send_edges.delete();
+    read_value(ADDR_REPORT_MASK, value);
+    if (cp_send_edges.size() == 0 || cp_send_edges[0] != 3) fail("bench: first access after reset not in the first cycle");
+    if (value !== 64'(REPORT_MASK_RESET)) fail($sformatf("REPORT_MASK reads 0x%0h in the first cycle after reset", value));
+    macro(OP_REGISTERS, 0, 0, 0, "after reset in mid-test with REPORT_MASK 0x155");
+    freeze_responses = 1'b0;
+    wait_router_idle();
+    macro(OP_COUNTERS, 0, 0, 0, "stale responses after reset");
+
+    // reset in mid-test, REPORT_MASK written in the first cycle after it
+    program_case(CASE_BASIC, PROGRAM_REGISTERS | PROGRAM_STORES);
+    write_reg(ADDR_REPORT_MASK, 0);
+    begin_test(CASE_BASIC, 0);
+    wait_votes(30);
+    freeze_responses = 1'b1;
+    assert_reset(4, 1'b0);
+    cp_send_edges.delete();
+    write_reg(ADDR_REPORT_MASK, 128'h1DD);
+    check_reg(ADDR_REPORT_MASK, "REPORT_MASK written in the first cycle after reset");
+    wait_cp();
+    if (cp_send_edges.size() == 0 || cp_send_edges[0] != 3) fail("bench: first access after reset not in the first cycle");
+    freeze_responses = 1'b0;
+    wait_router_idle();
+    macro(OP_COUNTERS, 0, 0, 0, "stale responses after the second reset");
+
+    // that mask holds in the next test: of the odd lanes outvoted, 1 and 5 stay unreported
+    program_case(CASE_BASIC, PROGRAM_REGISTERS | PROGRAM_STORES);
+    for (int j = 1; j < LANES; j += 2) begin
+      invert_response[j] = 1'b1;
+      disagree_offset[j] = 256 * case_length(CASE_BASIC) * case_patterns(CASE_BASIC);
+    end
+    begin_test(CASE_BASIC, 1);
+    for (int j = 1; j < LANES; j += 2) extra_reports.push_back(report_code(0, case_lane_core(CASE_BASIC, j), 0));
+    finish_test("odd lanes outvoted, REPORT_MASK 0x1DD since reset");
+    if (reports_seen.size() != 2) fail("bench: REPORT_MASK 0x1DD not modelled");
+    reset_knobs();
+    check_reg(ADDR_REPORT_MASK, "after a test");
+  endtask
+
+  task automatic run_mask_reports();
+    int running;
+    int ended;
+    int end_running;
+    int end_done;
+    int phase_count;
+    int total;
+    logic [LANES-1:0] mask;
+
+    // outvoted lanes 1, 3, 5 and 7, with 3 and 7 masked
+    program_case(CASE_BASIC, PROGRAM_REGISTERS | PROGRAM_STORES);
+    for (int j = 1; j < LANES; j += 2) begin
+      invert_response[j] = 1'b1;
+      disagree_offset[j] = 256 * case_length(CASE_BASIC) * case_patterns(CASE_BASIC);
+    end
+    mask = REPORT_MASK_RESET;
+    mask[3] = 1'b0;
+    mask[7] = 1'b0;
+    begin_masked_test(CASE_BASIC, 0, mask);
+    for (int j = 1; j < LANES; j += 2) extra_reports.push_back(report_code(0, case_lane_core(CASE_BASIC, j), 0));
+    finish_test("odd lanes outvoted, lanes 3 and 7 masked");
+    reset_knobs();
+
+    // every lane masked, each passing THRESHOLD alone from its own slice
+    rotate_flips = 1'b1;
+    for (int j = 0; j < LANES; j++) begin
+      flip_from[j] = case_length(CASE_BASIC) + j;
+      for (int n = flip_from[j]; n < case_total(CASE_BASIC); n++) disagree_offset[j] += $countones(rotation_mask(j, n));
+    end
+    begin_masked_test(CASE_BASIC, 1, '0);
+    for (int j = 0; j < LANES; j++) extra_reports.push_back(report_code(0, case_lane_core(CASE_BASIC, j), pattern_of(flip_from[j])));
+    finish_test("every lane masked, rotating disagreement");
+    reset_knobs();
+
+    // every lane masked on the faults case: signature reports alone
+    program_case(CASE_FAULTS, PROGRAM_REGISTERS | PROGRAM_STORES);
+    begin_masked_test(CASE_FAULTS, 2, '0);
+    finish_test("faults with every lane masked");
+    if (st_lane_fail || !st_signature_fail) fail("bench: faults case with every lane masked not modelled");
+
+    // end of the basic case with nothing over THRESHOLD, found to the cycle
+    // each test polls STATUS from one cycle later, until a read finds it running one cycle before another finds it ended
+    program_case(CASE_BASIC, PROGRAM_REGISTERS | PROGRAM_STORES);
+    end_running = -1;
+    end_done = 1 << 30;
+    phase_count = 0;
+    while (end_done - end_running != 1) begin
+      if (phase_count > 16) fail("bench: end of the basic test not found within 16 offsets");
+      begin_masked_test(CASE_BASIC, phase_count % 4, REPORT_MASK_RESET);
+      poll_end(phase_count, running, ended);
+      if (running > end_running) end_running = running;
+      if (ended < end_done) end_done = ended;
+      if (end_running >= end_done) fail($sformatf("basic test ended %0d cycles after its last slice in one test and ran at %0d in another", end_done, end_running));
+      finish_test($sformatf("end of the basic test, offset %0d", phase_count));
+      phase_count++;
+    end
+    $display("basic test ends %0d cycles after its last slice, found in %0d tests", end_done, phase_count);
+
+    // every lane over THRESHOLD in the last slice, unmasked: the reports fall due as the test ends
+    total = case_total(CASE_BASIC);
+    rotate_flips = 1'b1;
+    for (int j = 0; j < LANES; j++) begin
+      flip_from[j] = total - 1;
+      disagree_offset[j] = $countones(rotation_mask(j, total - 1));
+    end
+    begin_masked_test(CASE_BASIC, 2, REPORT_MASK_RESET);
+    for (int j = 0; j < LANES; j++) extra_reports.push_back(report_code(0, case_lane_core(CASE_BASIC, j), pattern_of(total - 1)));
+    finish_test("every lane over THRESHOLD in the last slice");
+
+    // the same masked: running one cycle before the normal end, done at it
+    for (int offset = 0; offset < 2; offset++) begin
+      begin_masked_test(CASE_BASIC, 3 - offset, '0);
+      for (int j = 0; j < LANES; j++) extra_reports.push_back(report_code(0, case_lane_core(CASE_BASIC, j), pattern_of(total - 1)));
+      poll_end(end_done - 2 + offset, running, ended);
+      if (offset == 0 && running < end_done - 1)
+        fail($sformatf("every lane masked over THRESHOLD in the last slice: test ended %0d cycles after it, before the normal end at %0d", ended, end_done));
+      if (offset == 1 && running >= 0)
+        fail($sformatf("every lane masked over THRESHOLD in the last slice: test still running %0d cycles after it, the normal end", end_done));
+      finish_test($sformatf("every lane masked over THRESHOLD in the last slice, probe %0d", offset));
+    end
+    reset_knobs();
+
+    // masked lane silent: timeout report as before
+    use_watchdog = 400;
+    program_case(CASE_BASIC, PROGRAM_REGISTERS);
+    mask = REPORT_MASK_RESET;
+    mask[2] = 1'b0;
+    begin_masked_test(CASE_BASIC, 0, mask);
+    wait (lane_next[2] >= 40);
+    lane_hold[2] = 1'b1;
+    wait_sent(test_total);
+    allow_cycles(4000, "waiting for the lanes beside the masked silent one");
+    while (!(others_reached(2, test_total))) @(negedge clk);
+    deadline = 0;
+    expect_timeout(1'b0, 400, 1'b0, "masked lane silent");
+    close_test("masked lane silent");
+    if (!st_lane_fail || st_silent) fail("bench: masked silent lane not modelled");
+    lane_hold[2] = 1'b0;
+    wait_router_idle();
+    macro(OP_COUNTERS, 0, 0, 0, "masked lane silent");
+
+    // masked lane with a missing flit: protocol error, then timeout
+    drop_seq[5] = stimulus_seq + 45;
+    mask = REPORT_MASK_RESET;
+    mask[5] = 1'b0;
+    begin_masked_test(CASE_BASIC, 1, mask);
+    wait_sent(test_total);
+    allow_cycles(4000, "waiting for the lanes beside the masked one with a missing flit");
+    while (!(others_reached(5, test_total) && core_output[5].size() == 0 && core_input[5].size() == 0)) @(negedge clk);
+    deadline = 0;
+    if (!protocol_reported[5] || votes != 45) fail("bench: missing flit not modelled");
+    expect_timeout(1'b0, 400, 1'b0, "masked lane with a missing flit");
+    close_test("masked lane with a missing flit");
+    drop_seq[5] = -1;
+    wait_router_idle();
+    macro(OP_COUNTERS, 0, 0, 0, "masked lane with a missing flit");
+
+    // every lane masked, an outvoted lane sending an extra flit: protocol error alone
+    invert_response[4] = 1'b1;
+    disagree_offset[4] = 256 * case_length(CASE_BASIC) * case_patterns(CASE_BASIC);
+    duplicate_seq[4] = stimulus_seq + 30;
+    begin_masked_test(CASE_BASIC, 2, '0);
+    extra_reports.push_back(report_code(0, case_lane_core(CASE_BASIC, 4), 0));
+    finish_test("every lane masked, outvoted lane with an extra flit");
+    if (!st_lane_fail || !protocol_reported[4]) fail("bench: extra flit not modelled");
+    reset_knobs();
+
+    // every lane masked and silent
+    for (int j = 0; j < LANES; j++) lane_hold[j] = 1'b1;
+    begin_masked_test(CASE_BASIC, 3, '0);
+    wait_sent(test_total);
+    expect_timeout(1'b0, 400, 1'b0, "every lane masked and silent");
+    close_test("every lane masked and silent");
+    for (int j = 0; j < LANES; j++) lane_hold[j] = 1'b0;
+    wait_router_idle();
+    macro(OP_COUNTERS, 0, 0, 0, "every lane masked and silent");
+    use_watchdog = WATCHDOG_RESET;
+  endtask
+
   // the block and the bench back to their state after reset, between the tests of one run
   task automatic restart();
     wait_cp();
@@ -3050,6 +3354,8 @@
         "two_endings": run_two_endings();
         "expiry_write": run_expiry_write();
         "stale_decode": run_stale_decode();
+        "mask": run_mask();
+        "mask_reports": run_mask_reports();
         default: fail({"unknown test ", tests[i]});
       endcase
 
