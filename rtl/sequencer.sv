module sequencer #(
  parameter int LANES = 7
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                cfg_write,
  input  logic                cfg_read,
  input  logic [9:0]          cfg_addr,
  input  logic [23:0]         cfg_data,
  input  logic [5:0]          cfg_core,
  input  logic                stale_drop,
  input  logic                outside_drop,
  input  logic                bad_kind,
  input  logic                protocol_error,
  input  logic [LANES-1:0]    protocol_lane,
  input  logic                vote,
  input  logic                read_valid,
  input  logic [LANES-1:0]    lane_pending,
  input  logic [9:0]          vote_slice,
  input  logic [LANES*24-1:0] disagree_count,
  input  logic [LANES-1:0]    threshold_hit,
  input  logic [7:0]          threshold_pattern,
  input  logic                mismatch,
  input  logic [7:0]          mismatch_pattern,
  input  logic                compactor_idle,
  input  logic [9:0]          stim_index,
  input  logic [9:0]          sent_count,
  input  logic                tx_stopped,
  input  logic                reply_take,
  input  logic                reply_left,
  input  logic                bist_start,
  input  logic                bist_busy,
  input  logic                bist_active,
  input  logic [LANES+2:0]    bist_result,
  input  logic                mbist_done,
  input  logic                mbist_fail,
  output logic                start,
  output logic                flush,
  output logic                queue_flush,
  output logic                running,
  output logic                issue_allow,
  output logic [1:0]          test_tag,
  output logic [3:0]          group,
  output logic [9:0]          length,
  output logic [7:0]          patterns,
  output logic [8:0]          seed_base,
  output logic [7:0]          signature_base,
  output logic [23:0]         threshold,
  output logic [LANES*6-1:0]  lane_core,
  output logic                read_counted,
  output logic                read_pattern_last,
  output logic [7:0]          read_pattern,
  output logic                reply_valid,
  output logic [5:0]          reply_core,
  output logic [9:0]          reply_index,
  output logic [23:0]         reply_data,
  output logic                fault_valid,
  output logic [1:0]          fault_kind,
  output logic [5:0]          fault_core,
  output logic [7:0]          fault_pattern
);

  localparam logic [9:0] ADDR_CONTROL = 10'h300;
  localparam logic [9:0] ADDR_STATUS = 10'h301;
  localparam logic [9:0] ADDR_GROUP = 10'h302;
  localparam logic [9:0] ADDR_LENGTH = 10'h303;
  localparam logic [9:0] ADDR_PATTERNS = 10'h304;
  localparam logic [9:0] ADDR_SEED_BASE = 10'h305;
  localparam logic [9:0] ADDR_SIGNATURE_BASE = 10'h306;
  localparam logic [9:0] ADDR_THRESHOLD = 10'h307;
  localparam logic [9:0] ADDR_WATCHDOG = 10'h308;
  localparam logic [9:0] ADDR_HARD_LIMIT = 10'h309;
  localparam logic [9:0] ADDR_LANE_COUNT = 10'h30A;
  localparam logic [9:0] ADDR_MBIST_RESULT = 10'h30B;
  localparam logic [9:0] ADDR_DROP_COUNT = 10'h30C;
  localparam logic [9:0] ADDR_LANE_CORE = 10'h310;
  localparam logic [9:0] ADDR_DISAGREE = 10'h320;

  localparam int DONE = 1;
  localparam int ABORTED = 4;
  localparam int BIST_ABORT = 5;
  localparam int START_REJECTED = 6;
  localparam int WRITE_REJECTED = 7;
  localparam int READ_DROPPED = 8;
  localparam int SILENT_TIMEOUT = 9;
  localparam int SIGNATURE_FAIL = 10;
  localparam int LANE_FAIL = 11;
  localparam int BAD_KIND = 12;
  localparam int HARD_TIMEOUT = 15;

  localparam logic [15:0] RESULT_FLAGS = 16'((1 << DONE) | (1 << ABORTED) | (1 << BIST_ABORT) | (1 << SILENT_TIMEOUT)
                                             | (1 << SIGNATURE_FAIL) | (1 << LANE_FAIL) | (1 << HARD_TIMEOUT));

  localparam logic [1:0] KIND_THRESHOLD = 2'd0;
  localparam logic [1:0] KIND_SIGNATURE = 2'd1;
  localparam logic [1:0] KIND_TIMEOUT = 2'd2;
  localparam logic [1:0] KIND_PROTOCOL = 2'd3;

  logic             config_clk;
  logic [23:0]      watchdog;
  logic [23:0]      hard_limit;
  logic             seeds_loaded;
  logic             signatures_loaded;
  logic [15:0]      flags;
  logic [15:0]      flag_set;
  logic [15:0]      flag_clear;
  logic [15:0]      status_value;
  logic [15:0]      drop_count [3];
  logic [2:0]       drop_event;
  logic             voted_all;
  logic             read_loaded;
  logic [9:0]       vote_position;
  logic [8:0]       vote_pattern;
  logic [8:0]       vote_pattern_next;
  logic             last_vote_position;
  logic             outstanding;
  logic             count_clear;
  logic [23:0]      watchdog_count;
  logic [23:0]      watchdog_next;
  logic [23:0]      hard_count;
  logic [23:0]      hard_next;
  logic             watchdog_hit;
  logic             hard_hit;
  logic             limit_hit;
  logic             expire;
  logic             silent;
  logic             end_test;
  logic             abort_request;
  logic             abort_now;
  logic             ending;
  logic             control_write;
  logic             start_write;
  logic             seed_write;
  logic             signature_write;
  logic             test_register;
  logic             test_busy;
  logic             test_write;
  logic             reply_queued;
  logic             reply_busy;
  logic             read_accept;
  logic [23:0]      read_value;
  logic             signature_pending;
  logic [LANES-1:0] threshold_pending;
  logic [LANES-1:0] timeout_pending;
  logic [LANES-1:0] protocol_pending;
  logic [LANES-1:0] protocol_reported;
  logic [LANES-1:0] protocol_new;
  logic [LANES-1:0] threshold_grant;
  logic [LANES-1:0] timeout_grant;
  logic [LANES-1:0] protocol_grant;
  logic [LANES-1:0] lane_grant;
  logic             any_pending;
  logic [7:0]       threshold_patterns [LANES];
  logic [7:0]       protocol_patterns [LANES];
  logic [7:0]       timeout_pattern;
  logic [7:0]       signature_pattern;
  logic [1:0]       report_kind;
  logic [5:0]       report_core;
  logic [7:0]       report_pattern;

  // configuration pipe decode
  assign control_write = cfg_write && cfg_addr == ADDR_CONTROL;
  assign start_write = control_write && cfg_data[0] && !cfg_data[1];
  assign abort_request = running && ((control_write && cfg_data[1]) || bist_start);
  assign seed_write = cfg_write && !cfg_addr[9];
  assign signature_write = cfg_write && cfg_addr[9:8] == 2'b10;
  assign test_register = (cfg_addr >= ADDR_GROUP && cfg_addr <= ADDR_HARD_LIMIT)
                         || (cfg_addr >= ADDR_LANE_CORE && cfg_addr < ADDR_LANE_CORE + 10'(LANES));
  // test registers stay closed until an expired test's reports have left, because a report reads LANE_CORE
  assign test_busy = running || any_pending;
  assign test_write = cfg_write && !test_busy;
  assign start = start_write && !test_busy && !bist_busy && seeds_loaded && signatures_loaded
                 && length >= 10'd4;

  // an expiry or the natural end wins over an abort at the same edge
  assign abort_now = abort_request && !expire && !end_test;
  assign ending = abort_request || expire || end_test;

  // a flush empties the vote pipeline when a test starts or ends, and the egress queue at an abort or expiry
  assign flush = start || ending;
  assign queue_flush = abort_request || expire;

  // test registers
  clock_gate u_config_gate (
    .clk        (clk),
    .enable     (cfg_write || rst),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      test_tag <= '0;
      group <= '0;
      length <= '0;
      patterns <= '0;
      seed_base <= '0;
      signature_base <= '0;
      threshold <= '0;
      watchdog <= 24'd65536;
      hard_limit <= 24'd1048576;
      for (int j = 0; j < LANES; j++) begin
        lane_core[j*6 +: 6] <= 6'(j);
      end
    end else begin
      if (start) begin
        test_tag <= cfg_data[3:2];
      end
      if (test_write && cfg_addr == ADDR_GROUP) begin
        group <= cfg_data[3:0];
      end
      if (test_write && cfg_addr == ADDR_LENGTH) begin
        length <= cfg_data[9:0];
      end
      if (test_write && cfg_addr == ADDR_PATTERNS) begin
        patterns <= cfg_data[7:0];
      end
      if (test_write && cfg_addr == ADDR_SEED_BASE) begin
        seed_base <= cfg_data[8:0];
      end
      if (test_write && cfg_addr == ADDR_SIGNATURE_BASE) begin
        signature_base <= cfg_data[7:0];
      end
      if (test_write && cfg_addr == ADDR_THRESHOLD) begin
        threshold <= cfg_data;
      end
      if (test_write && cfg_addr == ADDR_WATCHDOG) begin
        watchdog <= cfg_data;
      end
      if (test_write && cfg_addr == ADDR_HARD_LIMIT) begin
        hard_limit <= cfg_data;
      end
      for (int j = 0; j < LANES; j++) begin
        if (test_write && cfg_addr == ADDR_LANE_CORE + 10'(j)) begin
          lane_core[j*6 +: 6] <= cfg_data[5:0];
        end
      end
    end
  end

  // stores loaded
  always_ff @(posedge clk) begin
    if (rst || bist_active) begin
      seeds_loaded <= 1'b0;
      signatures_loaded <= 1'b0;
    end else begin
      if (seed_write && !running) begin
        seeds_loaded <= 1'b1;
      end
      if (signature_write && !running) begin
        signatures_loaded <= 1'b1;
      end
    end
  end

  // test state
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (ending) begin
      running <= 1'b0;
    end
  end

  // compactor idle covers the tail from voted_valid on, and the two voter stages ahead of it are tracked
  // here, so the last compare and threshold check have reported before the test ends. A protocol error
  // on its way to a report holds the end in the same way.
  always_ff @(posedge clk) begin
    read_loaded <= read_valid;
  end

  assign end_test = running && !any_pending && protocol_new == '0 && voted_all && !read_valid && !read_loaded
                    && compactor_idle;

  // issue window, closed in the cycle of an expiry
  assign issue_allow = running && !abort_request && !(outstanding && limit_hit) && stim_index - vote_slice < 10'd64;

  // vote positions, with the pattern held as window minus one so that window 0 reads as -1
  assign last_vote_position = vote_position == length - 10'd1;
  assign vote_pattern_next = vote && last_vote_position ? vote_pattern + 9'd1 : vote_pattern;

  always_ff @(posedge clk) begin
    if (start) begin
      vote_position <= '0;
      vote_pattern <= '1;
    end else begin
      vote_pattern <= vote_pattern_next;
      if (vote) begin
        vote_position <= last_vote_position ? 10'd0 : vote_position + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      voted_all <= 1'b0;
    end else if (vote && last_vote_position && vote_pattern == {1'b0, patterns}) begin
      voted_all <= 1'b1;
    end
  end

  // these load in every cycle and are aligned with read_valid, one stage after vote, and pattern_last
  // is left set at the end of window 0 because the compactor takes it only from counted slices
  always_ff @(posedge clk) begin
    read_counted <= !vote_pattern[8];
    read_pattern_last <= last_vote_position;
    read_pattern <= vote_pattern[7:0];
  end

  // watchdog and hard limit
  // The limits are compared with the counters' next values and the hits are registered, which keeps the
  // compares off the stimulus issue and the pipeline flush. WATCHDOG and HARD_LIMIT change only while no
  // test runs, so the registered hits equal the compares of the counters.
  assign outstanding = sent_count != vote_slice;
  assign count_clear = !outstanding || vote;
  assign watchdog_next = count_clear ? '0 : tx_stopped ? watchdog_count : watchdog_count + 24'd1;
  assign hard_next = count_clear ? '0 : hard_count + 24'd1;

  always_ff @(posedge clk) begin
    watchdog_count <= watchdog_next;
    hard_count <= hard_next;
    watchdog_hit <= watchdog_next == watchdog;
    hard_hit <= hard_next == hard_limit;
  end

  assign limit_hit = watchdog_hit || hard_hit;
  assign expire = running && outstanding && limit_hit;
  assign silent = &lane_pending;

  // fault reports
  assign protocol_new = protocol_lane & ~protocol_reported & {LANES{running}};
  assign any_pending = signature_pending || |threshold_pending || |timeout_pending || |protocol_pending;

  always_ff @(posedge clk) begin
    if (rst || abort_now) begin
      signature_pending <= 1'b0;
      threshold_pending <= '0;
      timeout_pending <= '0;
      protocol_pending <= '0;
    end else begin
      signature_pending <= mismatch && running;
      threshold_pending <= (threshold_pending & ~threshold_grant) | (threshold_hit & {LANES{running}});
      timeout_pending <= (timeout_pending & ~timeout_grant) | (lane_pending & {LANES{expire && !silent}});
      protocol_pending <= (protocol_pending & ~protocol_grant) | protocol_new;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      protocol_reported <= '0;
    end else begin
      protocol_reported <= protocol_reported | protocol_new;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      if (threshold_hit[j]) begin
        threshold_patterns[j] <= threshold_pattern;
      end
      if (protocol_new[j]) begin
        protocol_patterns[j] <= vote_pattern_next[7:0];
      end
    end
    if (expire) begin
      timeout_pattern <= vote_pattern_next[7:0];
    end
    if (mismatch) begin
      signature_pattern <= mismatch_pattern;
    end
  end

  // one report per cycle, signature first and then the lowest lane of each kind
  assign threshold_grant = signature_pending ? '0 : threshold_pending & -threshold_pending;
  assign timeout_grant = signature_pending || |threshold_pending ? '0 : timeout_pending & -timeout_pending;
  assign protocol_grant = signature_pending || |threshold_pending || |timeout_pending ? '0
                          : protocol_pending & -protocol_pending;
  assign lane_grant = threshold_grant | timeout_grant | protocol_grant;

  always_comb begin
    if (signature_pending) begin
      report_kind = KIND_SIGNATURE;
    end else if (|threshold_pending) begin
      report_kind = KIND_THRESHOLD;
    end else if (|timeout_pending) begin
      report_kind = KIND_TIMEOUT;
    end else begin
      report_kind = KIND_PROTOCOL;
    end
  end

  always_comb begin
    report_core = '0;
    report_pattern = timeout_pattern;
    for (int j = 0; j < LANES; j++) begin
      if (lane_grant[j]) begin
        report_core = lane_core[j*6 +: 6];
      end
      if (threshold_grant[j]) begin
        report_pattern = threshold_patterns[j];
      end
      if (protocol_grant[j]) begin
        report_pattern = protocol_patterns[j];
      end
    end
    if (signature_pending) begin
      report_pattern = signature_pattern;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fault_valid <= 1'b0;
    end else begin
      fault_valid <= any_pending && !abort_now;
    end
  end

  always_ff @(posedge clk) begin
    if (any_pending) begin
      fault_kind <= report_kind;
      fault_core <= report_core;
      fault_pattern <= report_pattern;
    end
  end

  // status flags
  // The last report of a test ended by expiry can still be on the pins at the edge at which the next test
  // starts, and its fail bit must not land in the new test.
  always_comb begin
    flag_set = '0;
    flag_set[DONE] = end_test;
    flag_set[ABORTED] = abort_now || expire;
    flag_set[BIST_ABORT] = abort_now && bist_start;
    flag_set[START_REJECTED] = start_write && !start;
    flag_set[WRITE_REJECTED] = (running && (seed_write || signature_write)) || (test_busy && cfg_write && test_register);
    flag_set[READ_DROPPED] = cfg_read && reply_busy;
    flag_set[SILENT_TIMEOUT] = expire && silent;
    flag_set[SIGNATURE_FAIL] = fault_valid && fault_kind == KIND_SIGNATURE && !start;
    flag_set[LANE_FAIL] = fault_valid && fault_kind != KIND_SIGNATURE && !start;
    flag_set[BAD_KIND] = bad_kind;
    flag_set[HARD_TIMEOUT] = expire && hard_hit;
  end

  assign flag_clear = (cfg_write && cfg_addr == ADDR_STATUS ? cfg_data[15:0] : '0) | (start ? RESULT_FLAGS : '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      flags <= '0;
    end else begin
      flags <= (flags & ~flag_clear) | flag_set;
    end
  end

  assign status_value = flags | {1'b0, mbist_fail, mbist_done, 9'd0, signatures_loaded, seeds_loaded, 1'b0, running};

  // drop counters
  assign drop_event = {protocol_error, outside_drop, stale_drop};

  for (genvar i = 0; i < 3; i++) begin : drop
    always_ff @(posedge clk) begin
      if (rst || (cfg_write && cfg_addr == ADDR_DROP_COUNT + 10'(i))) begin
        drop_count[i] <= '0;
      end else if (drop_event[i] && drop_count[i] != '1) begin
        drop_count[i] <= drop_count[i] + 16'd1;
      end
    end
  end

  // register read
  always_comb begin
    case (cfg_addr)
      ADDR_CONTROL: read_value = {20'd0, test_tag, 1'b0, running};
      ADDR_STATUS: read_value = 24'(status_value);
      ADDR_GROUP: read_value = 24'(group);
      ADDR_LENGTH: read_value = 24'(length);
      ADDR_PATTERNS: read_value = 24'(patterns);
      ADDR_SEED_BASE: read_value = 24'(seed_base);
      ADDR_SIGNATURE_BASE: read_value = 24'(signature_base);
      ADDR_THRESHOLD: read_value = threshold;
      ADDR_WATCHDOG: read_value = watchdog;
      ADDR_HARD_LIMIT: read_value = hard_limit;
      ADDR_LANE_COUNT: read_value = 24'(LANES);
      ADDR_MBIST_RESULT: read_value = 24'(bist_result);
      ADDR_DROP_COUNT: read_value = 24'(drop_count[0]);
      ADDR_DROP_COUNT + 10'd1: read_value = 24'(drop_count[1]);
      ADDR_DROP_COUNT + 10'd2: read_value = 24'(drop_count[2]);
      default: read_value = '0;
    endcase
    for (int j = 0; j < LANES; j++) begin
      if (cfg_addr == ADDR_LANE_CORE + 10'(j)) begin
        read_value = 24'(lane_core[j*6 +: 6]);
      end
      if (cfg_addr == ADDR_DISAGREE + 10'(j)) begin
        read_value = disagree_count[j*24 +: 24];
      end
    end
  end

  // reply slot, busy until the reply is on the pins
  assign reply_busy = reply_valid || reply_queued;
  assign read_accept = cfg_read && !reply_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      reply_valid <= 1'b0;
    end else if (read_accept) begin
      reply_valid <= 1'b1;
    end else if (reply_take) begin
      reply_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reply_queued <= 1'b0;
    end else if (reply_take) begin
      reply_queued <= 1'b1;
    end else if (reply_left) begin
      reply_queued <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_accept) begin
      reply_core <= cfg_core;
      reply_index <= cfg_addr;
      reply_data <= read_value;
    end
  end

endmodule
