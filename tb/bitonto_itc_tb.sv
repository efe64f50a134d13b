`timescale 1ns/1ps

module bitonto_itc_tb;

  localparam int LANES = 9;
  localparam int SLOTS = LANES + 1;
  localparam int OUTSIDE_SLOT = LANES;
  // the router queues are declared over a power of two of slots, because Verilator popped an empty copy of a
  // queue from an array of 10 of them (LANES = 9)
  localparam int QUEUE_SLOTS = 1 << $clog2(SLOTS);
  localparam int WINDOW = 64;
  localparam int MAX_LENGTH = 64;
  localparam int MAX_SLICES = 2048;
  localparam int MAX_FAULTS = 64;
  localparam int CORE_LATENCY = 4;
  localparam int RETURN_LATENCY = 12;
  localparam int REPLY_LIMIT = 48;
  localparam int QUEUED_STIMULUS = 4;
  localparam int ABORT_GRACE = 2;
  localparam int WRITE_EDGES = 2;
  localparam int BIST_GRACE = 5;
  localparam int CP_CORE = 62;
  localparam int MARCH_CYCLES = 10 * 256;
  localparam int BIST_EDGES = 2571;

  localparam int KIND_WRITE = 1;
  localparam int KIND_READ = 2;
  localparam int KIND_STATUS = 3;
  localparam int KIND_STIMULUS = 4;
  localparam int KIND_RESPONSE = 5;

  localparam int ADDR_SIGNATURE = 'h200;
  localparam int ADDR_CONTROL = 'h300;
  localparam int ADDR_STATUS = 'h301;
  localparam int ADDR_GROUP = 'h302;
  localparam int ADDR_LENGTH = 'h303;
  localparam int ADDR_PATTERNS = 'h304;
  localparam int ADDR_SEED_BASE = 'h305;
  localparam int ADDR_SIGNATURE_BASE = 'h306;
  localparam int ADDR_THRESHOLD = 'h307;
  localparam int ADDR_WATCHDOG = 'h308;
  localparam int ADDR_HARD_LIMIT = 'h309;
  localparam int ADDR_LANE_COUNT = 'h30A;
  localparam int ADDR_MBIST_RESULT = 'h30B;
  localparam int ADDR_STALE_COUNT = 'h30C;
  localparam int ADDR_OUTSIDE_COUNT = 'h30D;
  localparam int ADDR_PROTOCOL_COUNT = 'h30E;
  localparam int ADDR_LANE_CORE = 'h310;
  localparam int ADDR_DISAGREE = 'h320;

  localparam int WATCHDOG_RESET = 65536;
  localparam int HARD_LIMIT_RESET = 1048576;
  localparam logic [15:0] STATUS_CLEARABLE = 16'h9FF2;

  localparam int CASE_BASIC = 0;
  localparam int CASE_FAULTS = 1;
  localparam int CASE_WORKLOAD = 2;
  localparam int CASE_LONG = 3;
  localparam int CASES = 4;

  localparam int BIST_IDLE = 0;
  localparam int BIST_RUNNING = 1;
  localparam int BIST_DONE = 2;

  localparam int TIE_LANE_ORDER = 0;
  localparam int TIE_ROTATE = 1;
  localparam int TIE_REVERSE = 2;
  localparam int TIE_RANDOM = 3;
  localparam int TIE_OUTSIDE_FIRST = 4;

  // control processor commands
  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_RAW = 2;
  localparam int OP_PROGRAM = 3;
  localparam int OP_REPORTS = 4;
  localparam int OP_STATE = 5;
  localparam int OP_COUNTERS = 6;
  localparam int OP_REGISTERS = 7;

  localparam int CHECK_NONE = 0;
  localparam int CHECK_VALUE = 1;
  localparam int CHECK_MODEL = 2;

  localparam int PROGRAM_REGISTERS = 1;
  localparam int PROGRAM_STORES = 2;

  localparam int SHORT_GROUP = 6;
  localparam int SHORT_SEED_BASE = 40;
  localparam int SHORT_SIGNATURE_BASE = 90;
  localparam int NONE = -100000;

  // who answers in a short test
  localparam int SCENE_SILENT = 0;
  localparam int SCENE_LAST = 1;
  localparam int SCENE_LANE_STOP = 2;
  localparam int SCENE_ALL = 3;
  localparam int SCENE_REPORTS = 4;
  localparam int SCENE_LEAD = 5;

  // wait conditions
  localparam int UNTIL_CYCLE = 0;
  localparam int UNTIL_IDLE = 1;
  localparam int UNTIL_SENT = 2;
  localparam int UNTIL_VOTES = 3;
  localparam int UNTIL_REPLY = 4;
  localparam int UNTIL_REPORT = 5;
  localparam int UNTIL_BIST_DONE = 6;

  // requests of the end-of-test runs to the falling-edge process
  localparam int REQ_PROGRAM = 1;
  localparam int REQ_LIMIT = 2;
  localparam int REQ_STORES = 3;
  localparam int REQ_START = 4;
  localparam int REQ_ANSWER = 5;
  localparam int REQ_SCHEDULE = 6;
  localparam int REQ_BIST = 7;
  localparam int REQ_BIST_OFF = 8;
  localparam int REQ_READ = 9;
  localparam int REQ_JUDGE = 10;
  localparam int REQ_CLOSE = 11;
  localparam int REQ_AFTER_ACT = 12;
  localparam int REQ_AFTER_END = 13;
  localparam int REQ_WRITE = 14;
  localparam int REQ_FINISH = 15;
  localparam int REQ_WRITE_PLAN = 16;
  localparam int REQ_WRITE_ACT = 17;
  localparam int REQ_WRITE_END = 18;

  typedef struct packed {
    logic [25:0] hdr;
    logic [255:0] data;
    int seq;
    int ready;
    bit quiet;
  } flit_t;

  typedef struct packed {
    int op;
    int address;
    logic [127:0] value;
    int check;
    int id;
    bit overlap;
    logic [25:0] hdr;
    logic [255:0] data;
  } command_t;

  typedef struct packed {
    logic [25:0] hdr;
    logic [255:0] data;
    int due;
    bit modelled;
  } timed_t;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic noc_rx_valid = 1'b0;
  logic [25:0] noc_rx_hdr = '0;
  logic [255:0] noc_rx_data = '0;
  logic noc_rx_stop;
  logic noc_tx_valid;
  logic [25:0] noc_tx_hdr;
  logic [255:0] noc_tx_data;
  logic noc_tx_stop = 1'b0;
  logic fault_valid;
  logic [1:0] fault_kind;
  logic [5:0] fault_core;
  logic [7:0] fault_pattern;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic mbist_start = 1'b0;
  logic mbist_done;
  logic mbist_fail;

  bitonto_itc dut (
    .clk(clk),
    .rst_n(rst_n),
    .noc_rx_valid(noc_rx_valid),
    .noc_rx_hdr(noc_rx_hdr),
    .noc_rx_data(noc_rx_data),
    .noc_rx_stop(noc_rx_stop),
    .noc_tx_valid(noc_tx_valid),
    .noc_tx_hdr(noc_tx_hdr),
    .noc_tx_data(noc_tx_data),
    .noc_tx_stop(noc_tx_stop),
    .fault_valid(fault_valid),
    .fault_kind(fault_kind),
    .fault_core(fault_core),
    .fault_pattern(fault_pattern),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // run settings
  string test_name = "";
  real period_ns = 0.943;
  int period_ps = 943;
  int cycle = 0;
  int cycle_limit = 150000;
  int deadline = 0;
  string phase = "";
  int unsigned random_state = 32'h2545_f491;
  bit noisy = 1'b0;

  // case files
  logic [31:0] case_params [CASES][256];
  logic [127:0] case_seeds [CASES][256];
  logic [63:0] case_signatures [CASES][256];
  logic [255:0] case_stimulus [CASES][MAX_SLICES];
  logic [31:0] case_expect [CASES][512];
  logic [31:0] file_words [512];
  logic [127:0] file_seeds [256];
  logic [63:0] file_signatures [256];
  logic [255:0] file_slices [MAX_SLICES];

  // reset tracking
  int release_edges = 0;
  int edges_since_assert = 0;
  bit reset_glitch = 1'b0;
  bit power_up = 1'b1;
  bit reset_done_once = 1'b0;
  bit outputs_valid = 1'b0;

  // core wrappers
  logic [255:0] chain [SLOTS][MAX_LENGTH];
  int slot_core [SLOTS] = '{default: 0};
  int core_length = 8;
  int fault_total = 0;
  int fault_core_number [MAX_FAULTS] = '{default: 0};
  int fault_chain [MAX_FAULTS] = '{default: 0};
  int fault_position [MAX_FAULTS] = '{default: 0};
  int fault_value [MAX_FAULTS] = '{default: 0};

  // router
  flit_t core_input [QUEUE_SLOTS][$];
  flit_t core_output [QUEUE_SLOTS][$];
  flit_t inject_queue [$];
  bit core_stall [SLOTS] = '{default: 1'b0};
  bit lane_hold [SLOTS] = '{default: 1'b0};
  bit random_hold [SLOTS] = '{default: 1'b0};
  int lane_delay [SLOTS] = '{default: 0};
  int drop_seq [SLOTS] = '{default: -1};
  int duplicate_seq [SLOTS] = '{default: -1};
  bit next_quiet [SLOTS] = '{default: 1'b0};
  bit invert_response [SLOTS] = '{default: 1'b0};
  bit rotate_flips = 1'b0;
  int flip_from [SLOTS] = '{default: 0};
  bit outside_member = 1'b0;
  int core_queue_limit = 4096;
  bit force_tx_stop = 1'b0;
  int tx_stop_percent = 0;
  int core_stall_percent = 0;
  int hold_percent = 0;
  int jitter = 0;
  int tie_mode = TIE_LANE_ORDER;
  bit freeze_responses = 1'b0;
  int quiet_until = 0;
  int last_delivery_cycle = -100;
  int rx_stop_run = 0;
  logic [1:0] tx_stop_history = 2'b00;
  int stimulus_seq = 0;
  int egress_flits = 0;
  bit flood_reset = 1'b0;
  int flood_sent = 0;
  bit stream_group = 1'b0;
  bit stream_stores = 1'b0;
  int stream_value = 0;
  int stream_after_stop = 0;
  bit mbist_level = 1'b0;
  bit cores_idle = 1'b1;
  bit cp_idle = 1'b1;
  bit router_idle = 1'b1;

  // control processor
  command_t commands [$];
  string command_texts [$];
  int cp_send_cycle [$];
  int cp_send_edges [$];
  int read_count = 0;
  bit read_waiting = 1'b0;
  int read_id = 0;
  int read_core = 0;
  int read_address = 0;
  int read_check = CHECK_NONE;
  logic [63:0] read_expected = '0;
  string read_text = "";
  int read_sent = 0;
  int read_wait = 0;
  int read_stimulus_after = 0;
  int reply_id = 0;
  logic [63:0] reply_value = '0;

  // test in progress
  bit test_active = 1'b0;
  int test_case = 0;
  logic [1:0] test_tag = 2'd0;
  logic [1:0] last_tag = 2'd0;
  int test_group = 0;
  int test_length = 8;
  int test_patterns = 1;
  int test_total = 0;
  int test_sent = 0;
  int votes = 0;
  int lane_next [LANES] = '{default: 0};
  bit protocol_reported [LANES] = '{default: 1'b0};
  logic [255:0] test_stimulus [MAX_SLICES];
  int prepared_total = 0;
  int stim_cycle [MAX_SLICES];
  real stim_time [MAX_SLICES];
  int vote_cycle [MAX_SLICES];
  int grace_left = 0;
  int grace_until = 0;
  bit reports_open = 1'b0;
  int reports_close_cycle = 0;
  int reports_seen [$];
  int extra_reports [$];
  int first_timeout_report = -1;
  int report_cycles [$];

  // register and status model
  int reg_group = 0;
  int reg_length = 0;
  int reg_patterns = 0;
  int reg_seed_base = 0;
  int reg_signature_base = 0;
  int reg_threshold = 0;
  int reg_watchdog = WATCHDOG_RESET;
  int reg_hard_limit = HARD_LIMIT_RESET;
  int reg_lane_core [LANES] = '{default: 0};
  int expected_disagree [LANES] = '{default: 0};
  int disagree_offset [LANES] = '{default: 0};
  bit st_done = 1'b0;
  bit st_seeds = 1'b0;
  bit st_signatures = 1'b0;
  bit st_aborted = 1'b0;
  bit st_bist_abort = 1'b0;
  bit st_start_rejected = 1'b0;
  bit st_write_rejected = 1'b0;
  bit st_read_dropped = 1'b0;
  bit st_silent = 1'b0;
  bit st_signature_fail = 1'b0;
  bit st_lane_fail = 1'b0;
  bit st_bad_kind = 1'b0;
  bit st_hard = 1'b0;
  int expected_stale = 0;
  int expected_outside = 0;
  int expected_protocol = 0;
  int timeout_reports = 0;

  // memory bist
  int bist_state = BIST_IDLE;
  int bist_start_cycle = 0;
  int bist_done_cycle = 0;
  int bist_duration = 0;
  bit bist_done_fell = 1'b0;
  int bist_stop_low = 0;

  // test programming
  int use_seed_base = -1;
  int use_signature_base = -1;
  int use_watchdog = WATCHDOG_RESET;
  int use_hard_limit = HARD_LIMIT_RESET;

  // end-of-test runs
  // Edge c is the rising edge after the falling edge at which cycle becomes c. An input driven in cycle c is
  // sampled at edge c, and an output registered at edge c is seen in cycle c + 1.
  timed_t timed_flits [$];
  int test_end_edge = -1;
  string test_end_what = "";
  int short_patterns = 1;
  bit short_hard = 1'b0;
  int short_limit = WATCHDOG_RESET;
  int short_anchor = 0;
  int short_latest = 0;
  bit sweep_found = 1'b0;
  bit sweep_stop = 1'b0;
  int sweep_offset = 0;
  int expiry_anchor = 0;
  int expiry_lead = 0;
  int expiry_lane = -1;
  int expiry_core = 0;
  int expiry_reports = 0;
  int expiry_write_edge = 0;
  int request_op = 0;
  int request_args [6] = '{default: 0};
  string request_text = "";
  int request_result = 0;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (cycle %0d, %0.3f ns)", reason, cycle, $realtime);
    $fatal(1, "%s", reason);
  endfunction

  function automatic logic [25:0] header(int kind, int core, int group, int tag, int index, int last);
    logic [25:0] value;
    value[25:23] = kind[2:0];
    value[22:17] = core[5:0];
    value[16:13] = group[3:0];
    value[12:11] = tag[1:0];
    value[10:1] = index[9:0];
    value[0] = last[0];
    return value;
  endfunction

  function automatic string describe(logic [25:0] value);
    return $sformatf("kind %0d core %0d group %0d tag %0d index %0d last %0d",
                     value[25:23], value[22:17], value[16:13], value[12:11], value[10:1], value[0]);
  endfunction

  function automatic int report_code(int kind, int core, int pattern);
    return (kind << 16) | (core << 8) | pattern;
  endfunction

  function automatic string report_text(int code);
    return $sformatf("(kind %0d core %0d pattern %0d)", (code >> 16) & 3, (code >> 8) & 63, code & 255);
  endfunction

  function automatic int saturate16(int value);
    return (value > 65535) ? 65535 : value;
  endfunction

  // random numbers
  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  function automatic logic [255:0] random_slice();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32 * i +: 32] = random_word();
    return value;
  endfunction

  function automatic int noise(int bits);
    if (!noisy) return 0;
    return int'(random_word() % (32'd1 << bits));
  endfunction

  // decompressor reference
  function automatic logic [127:0] lfsr_step(logic [127:0] state);
    return {state[126:0], state[127] ^ state[125] ^ state[100] ^ state[98]};
  endfunction

  function automatic logic [255:0] phase_shift(logic [127:0] state);
    logic [255:0] slice;
    for (int j = 0; j < 256; j++) slice[j] = state[j % 128] ^ state[(5 * j + 17 + 64 * (j / 128)) % 128] ^ state[(13 * j + 70) % 128];
    return slice;
  endfunction

  // lane j flips the bits i of slice n with (i + n) mod LANES = j, so no bit loses its majority
  function automatic logic [255:0] rotation_mask(int lane, int slice);
    logic [255:0] mask;
    for (int i = 0; i < 256; i++) mask[i] = (i + slice) % LANES == lane;
    return mask;
  endfunction

  // case files
  function automatic int case_length(int id);
    return int'(case_params[id][1]);
  endfunction

  function automatic int case_patterns(int id);
    return int'(case_params[id][2]);
  endfunction

  function automatic int case_total(int id);
    return (case_patterns(id) + 1) * case_length(id);
  endfunction

  function automatic int case_lane_core(int id, int lane);
    return int'(case_params[id][8 + lane]);
  endfunction

  function automatic int case_fault_count(int id);
    return int'(case_params[id][8 + LANES]);
  endfunction

  function automatic int case_report_count(int id);
    return int'(case_expect[id][0]);
  endfunction

  function automatic int case_disagree(int id, int lane);
    return int'(case_expect[id][1 + case_report_count(id) + lane]);
  endfunction

  function automatic void require_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) fail({"missing case file ", path});
    $fclose(handle);
  endfunction

  function automatic void load_case(int id, string name);
    string folder;
    int length;
    int patterns;
    int reports;
    int status_word;
    logic [127:0] state;
    folder = {"tests/cases/", name, "/"};
    require_file({folder, "params.hex"});
    require_file({folder, "seeds.hex"});
    require_file({folder, "signatures.hex"});
    require_file({folder, "stimulus.hex"});
    require_file({folder, "expect.hex"});

    for (int i = 0; i < 512; i++) file_words[i] = '1;
    $readmemh({folder, "params.hex"}, file_words);
    for (int i = 0; i < 256; i++) case_params[id][i] = file_words[i];
    length = case_length(id);
    patterns = case_patterns(id);
    if (case_params[id][0] != LANES) fail($sformatf("case %s is for %0d lanes, the bench has %0d", name, case_params[id][0], LANES));
    if (length < 4 || length > MAX_LENGTH) fail($sformatf("case %s: pattern length %0d out of range", name, length));
    if (patterns < 1 || patterns > 256 || case_total(id) > MAX_SLICES) fail($sformatf("case %s: %0d patterns out of range", name, patterns));
    if (case_fault_count(id) > MAX_FAULTS) fail($sformatf("case %s: too many faults", name));
    if (case_params[id][8 + LANES + 4 * case_fault_count(id)] === '1) fail($sformatf("case %s: params.hex is short", name));
    for (int j = 0; j < LANES; j++) begin
      if (case_lane_core(id, j) > 63) fail($sformatf("case %s: lane core %0d out of range", name, j));
      for (int k = 0; k < j; k++)
        if (case_lane_core(id, j) == case_lane_core(id, k)) fail($sformatf("case %s: lanes %0d and %0d share a core", name, k, j));
    end

    for (int i = 0; i < 256; i++) file_seeds[i] = '1;
    $readmemh({folder, "seeds.hex"}, file_seeds);
    for (int i = 0; i < 256; i++) case_seeds[id][i] = file_seeds[i];

    for (int i = 0; i < 256; i++) file_signatures[i] = '1;
    $readmemh({folder, "signatures.hex"}, file_signatures);
    for (int i = 0; i < 256; i++) case_signatures[id][i] = file_signatures[i];
    if (case_signatures[id][patterns - 1] === '1) fail($sformatf("case %s: signatures.hex is short", name));

    for (int i = 0; i < MAX_SLICES; i++) file_slices[i] = '1;
    $readmemh({folder, "stimulus.hex"}, file_slices);
    for (int i = 0; i < MAX_SLICES; i++) case_stimulus[id][i] = file_slices[i];

    // the stimulus must follow from the seeds
    for (int p = 0; p < patterns; p++) begin
      state = case_seeds[id][p];
      for (int k = 0; k < length; k++) begin
        if (case_stimulus[id][p * length + k] !== phase_shift(state))
          fail($sformatf("case %s: stimulus slice %0d does not follow from seed %0d", name, p * length + k, p));
        state = lfsr_step(state);
      end
    end
    for (int k = 0; k < length; k++)
      if (case_stimulus[id][patterns * length + k] !== '0) fail($sformatf("case %s: unload slice %0d is not zero", name, patterns * length + k));

    for (int i = 0; i < 512; i++) file_words[i] = '1;
    $readmemh({folder, "expect.hex"}, file_words);
    for (int i = 0; i < 512; i++) case_expect[id][i] = file_words[i];
    reports = case_report_count(id);
    if (reports > 400) fail($sformatf("case %s: expect.hex is malformed", name));
    status_word = 2;
    for (int r = 0; r < reports; r++) begin
      if (((case_expect[id][1 + r] >> 16) & 3) == 1) status_word |= 1 << 10;
      else status_word |= 1 << 11;
    end
    if (case_expect[id][1 + reports + LANES] !== status_word)
      fail($sformatf("case %s: expected STATUS 0x%0h does not match its reports (0x%0h)", name, case_expect[id][1 + reports + LANES], status_word));
  endfunction

  function automatic string case_name(int id);
    case (id)
      CASE_BASIC: return "basic";
      CASE_FAULTS: return "faults";
      CASE_WORKLOAD: return "workload";
      default: return "long";
    endcase
  endfunction

  // core wrappers
  function automatic void core_reset(int slot);
    for (int k = 0; k < core_length; k++)
      for (int i = 0; i < 256; i++)
        chain[slot][k][i] = ((i + 3 * k + 5 * slot_core[slot]) % 7) == 0;
  endfunction

  function automatic void core_capture(int slot);
    logic [255:0] previous [MAX_LENGTH];
    logic [255:0] here;
    logic [255:0] after;
    for (int k = 0; k < core_length; k++) previous[k] = chain[slot][k];
    for (int k = 0; k < core_length; k++) begin
      here = previous[k];
      after = previous[(k + 1) % core_length];
      chain[slot][k] = here ^ ({here[0], here[255:1]} & {after[1:0], after[255:2]});
    end
    for (int f = 0; f < fault_total; f++)
      if (fault_core_number[f] == slot_core[slot]) chain[slot][fault_position[f]][fault_chain[f]] = fault_value[f][0];
  endfunction

  function automatic logic [255:0] core_shift(int slot, logic [255:0] stimulus, bit last);
    logic [255:0] response;
    response = chain[slot][core_length - 1];
    for (int k = core_length - 1; k > 0; k--) chain[slot][k] = chain[slot][k - 1];
    chain[slot][0] = stimulus;
    if (last) core_capture(slot);
    return response;
  endfunction

  function automatic void use_case_cores(int id);
    int outside;
    bit taken;
    for (int j = 0; j < LANES; j++) slot_core[j] = case_lane_core(id, j);
    outside = 63;
    do begin
      taken = 1'b0;
      for (int j = 0; j < LANES; j++) if (slot_core[j] == outside) taken = 1'b1;
      if (taken) outside--;
    end while (taken);
    slot_core[OUTSIDE_SLOT] = outside;
    fault_total = case_fault_count(id);
    for (int f = 0; f < fault_total; f++) begin
      fault_core_number[f] = int'(case_params[id][9 + LANES + 4 * f]);
      fault_chain[f] = int'(case_params[id][10 + LANES + 4 * f]);
      fault_position[f] = int'(case_params[id][11 + LANES + 4 * f]);
      fault_value[f] = int'(case_params[id][12 + LANES + 4 * f]);
      if (fault_chain[f] > 255 || fault_position[f] >= case_length(id)) fail($sformatf("case fault %0d out of range", f));
    end
  endfunction

  function automatic int lane_of_core(int core);
    for (int j = 0; j < LANES; j++) if (reg_lane_core[j] == core) return j;
    return -1;
  endfunction

  function automatic int pattern_of(int slice);
    if (slice / test_length == 0) return 255;
    return (slice / test_length - 1) % 256;
  endfunction

  function automatic int seed_address(int id, int pattern);
    return ((use_seed_base >= 0 ? use_seed_base : int'(case_params[id][6])) + pattern) % 512;
  endfunction

  function automatic int signature_address(int id, int pattern);
    return ADDR_SIGNATURE + ((use_signature_base >= 0 ? use_signature_base : int'(case_params[id][7])) + pattern) % 256;
  endfunction

  // register model
  function automatic logic [15:0] expected_status();
    logic [15:0] value;
    value = '0;
    value[0] = test_active;
    value[1] = st_done;
    value[2] = st_seeds;
    value[3] = st_signatures;
    value[4] = st_aborted;
    value[5] = st_bist_abort;
    value[6] = st_start_rejected;
    value[7] = st_write_rejected;
    value[8] = st_read_dropped;
    value[9] = st_silent;
    value[10] = st_signature_fail;
    value[11] = st_lane_fail;
    value[12] = st_bad_kind;
    value[13] = bist_state == BIST_DONE;
    value[15] = st_hard;
    return value;
  endfunction

  function automatic logic [63:0] model_register(int address);
    if (address >= ADDR_LANE_CORE && address < ADDR_LANE_CORE + LANES) return 64'(reg_lane_core[address - ADDR_LANE_CORE]);
    if (address >= ADDR_DISAGREE && address < ADDR_DISAGREE + LANES) return 64'(expected_disagree[address - ADDR_DISAGREE]);
    case (address)
      ADDR_CONTROL: return 64'({last_tag, 1'b0, test_active});
      ADDR_STATUS: return 64'(expected_status());
      ADDR_GROUP: return 64'(reg_group);
      ADDR_LENGTH: return 64'(reg_length);
      ADDR_PATTERNS: return 64'(reg_patterns);
      ADDR_SEED_BASE: return 64'(reg_seed_base);
      ADDR_SIGNATURE_BASE: return 64'(reg_signature_base);
      ADDR_THRESHOLD: return 64'(reg_threshold);
      ADDR_WATCHDOG: return 64'(reg_watchdog);
      ADDR_HARD_LIMIT: return 64'(reg_hard_limit);
      ADDR_LANE_COUNT: return 64'(LANES);
      ADDR_STALE_COUNT: return 64'(expected_stale);
      ADDR_OUTSIDE_COUNT: return 64'(expected_outside);
      ADDR_PROTOCOL_COUNT: return 64'(expected_protocol);
      default: return 64'd0;
    endcase
  endfunction

  function automatic void clear_status(logic [15:0] bits);
    logic [15:0] cleared;
    cleared = bits & STATUS_CLEARABLE;
    if (cleared[1]) st_done = 1'b0;
    if (cleared[4]) st_aborted = 1'b0;
    if (cleared[5]) st_bist_abort = 1'b0;
    if (cleared[6]) st_start_rejected = 1'b0;
    if (cleared[7]) st_write_rejected = 1'b0;
    if (cleared[8]) st_read_dropped = 1'b0;
    if (cleared[9]) st_silent = 1'b0;
    if (cleared[10]) st_signature_fail = 1'b0;
    if (cleared[11]) st_lane_fail = 1'b0;
    if (cleared[12]) st_bad_kind = 1'b0;
    if (cleared[15]) st_hard = 1'b0;
  endfunction

  function automatic void on_block_reset();
    test_active = 1'b0;
    reports_open = 1'b0;
    reports_close_cycle = 0;
    grace_left = 0;
    grace_until = 0;
    last_tag = 2'd0;
    reg_group = 0;
    reg_length = 0;
    reg_patterns = 0;
    reg_seed_base = 0;
    reg_signature_base = 0;
    reg_threshold = 0;
    reg_watchdog = WATCHDOG_RESET;
    reg_hard_limit = HARD_LIMIT_RESET;
    for (int j = 0; j < LANES; j++) begin
      reg_lane_core[j] = j;
      expected_disagree[j] = 0;
    end
    st_done = 1'b0;
    st_seeds = 1'b0;
    st_signatures = 1'b0;
    st_aborted = 1'b0;
    st_bist_abort = 1'b0;
    st_start_rejected = 1'b0;
    st_write_rejected = 1'b0;
    st_read_dropped = 1'b0;
    st_silent = 1'b0;
    st_signature_fail = 1'b0;
    st_lane_fail = 1'b0;
    st_bad_kind = 1'b0;
    st_hard = 1'b0;
    expected_stale = 0;
    expected_outside = 0;
    expected_protocol = 0;
    timeout_reports = 0;
    read_waiting = 1'b0;
    bist_state = BIST_IDLE;
  endfunction

  function automatic void activate_test(logic [1:0] tag);
    int total;
    total = (reg_patterns + 2) * reg_length;
    if (total != prepared_total) fail($sformatf("bench: start with %0d slices but %0d prepared", total, prepared_total));
    for (int s = 0; s < SLOTS; s++)
      if (core_input[s].size() != 0) fail("bench: a core still holds stimulus at the start");
    test_active = 1'b1;
    test_tag = tag;
    last_tag = tag;
    test_group = reg_group;
    test_length = reg_length;
    test_patterns = reg_patterns + 1;
    test_total = total;
    test_sent = 0;
    votes = 0;
    for (int j = 0; j < LANES; j++) begin
      lane_next[j] = 0;
      protocol_reported[j] = 1'b0;
      expected_disagree[j] = 0;
    end
    reports_seen.delete();
    extra_reports.delete();
    report_cycles.delete();
    test_end_edge = -1;
    first_timeout_report = -1;
    timeout_reports = 0;
    reports_open = 1'b1;
    grace_left = 0;
    grace_until = 0;
    st_done = 1'b0;
    st_aborted = 1'b0;
    st_bist_abort = 1'b0;
    st_silent = 1'b0;
    st_signature_fail = 1'b0;
    st_lane_fail = 1'b0;
    st_hard = 1'b0;
    core_length = test_length;
    for (int s = 0; s < SLOTS; s++) core_reset(s);
  endfunction

  function automatic void abort_test(bit by_bist);
    test_active = 1'b0;
    st_aborted = 1'b1;
    if (by_bist) st_bist_abort = 1'b1;
    grace_left = QUEUED_STIMULUS;
    grace_until = cycle + (by_bist ? BIST_GRACE : ABORT_GRACE);
    reports_open = 1'b0;
    reports_close_cycle = grace_until;
  endfunction

  // A write driven in cycle c takes effect at edge c + WRITE_EDGES. The last timeout report of an expiry is
  // registered at edge first_timeout_report + timeout_reports - 2, and the block stays closed through it.
  function automatic bit reports_leaving();
    if (timeout_reports == 0) return 1'b0;
    if (first_timeout_report < 0) return 1'b1;
    return cycle + WRITE_EDGES <= first_timeout_report + timeout_reports - 2;
  endfunction

  function automatic void model_write(int address, logic [127:0] value);
    bit test_register;
    test_register = (address >= ADDR_GROUP && address <= ADDR_HARD_LIMIT) ||
                    (address >= ADDR_LANE_CORE && address < ADDR_LANE_CORE + LANES);
    if (address < ADDR_SIGNATURE) begin
      if (test_active) st_write_rejected = 1'b1;
      else st_seeds = 1'b1;
    end else if (address < ADDR_CONTROL) begin
      if (test_active) st_write_rejected = 1'b1;
      else st_signatures = 1'b1;
    end else if (test_register && (test_active || reports_leaving())) begin
      st_write_rejected = 1'b1;
    end else begin
      case (address)
        ADDR_CONTROL: begin
          if (value[1]) begin
            if (test_active) abort_test(1'b0);
          end else if (value[0]) begin
            if (test_active || reports_leaving() || bist_state == BIST_RUNNING || !st_seeds || !st_signatures || reg_length < 4)
              st_start_rejected = 1'b1;
            else activate_test(value[3:2]);
          end
        end
        ADDR_STATUS: clear_status(value[15:0]);
        ADDR_GROUP: reg_group = int'(value[3:0]);
        ADDR_LENGTH: reg_length = int'(value[9:0]);
        ADDR_PATTERNS: reg_patterns = int'(value[7:0]);
        ADDR_SEED_BASE: reg_seed_base = int'(value[8:0]);
        ADDR_SIGNATURE_BASE: reg_signature_base = int'(value[7:0]);
        ADDR_THRESHOLD: reg_threshold = int'(value[23:0]);
        ADDR_WATCHDOG: reg_watchdog = int'(value[23:0]);
        ADDR_HARD_LIMIT: reg_hard_limit = int'(value[23:0]);
        ADDR_STALE_COUNT: expected_stale = 0;
        ADDR_OUTSIDE_COUNT: expected_outside = 0;
        ADDR_PROTOCOL_COUNT: expected_protocol = 0;
        default: if (address >= ADDR_LANE_CORE && address < ADDR_LANE_CORE + LANES) reg_lane_core[address - ADDR_LANE_CORE] = int'(value[5:0]);
      endcase
    end
  endfunction

  function automatic bit others_reached(int skip, int count);
    for (int j = 0; j < LANES; j++) if (j != skip && lane_next[j] != count) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void update_votes();
    int lowest;
    lowest = lane_next[0];
    for (int j = 1; j < LANES; j++) if (lane_next[j] < lowest) lowest = lane_next[j];
    if (lowest > votes) begin
      vote_cycle[votes] = cycle;
      votes = lowest;
    end
  endfunction

  // ingress checks in the order of the interface
  function automatic void classify_response(logic [25:0] hdr);
    int core;
    int index;
    int lane;
    core = int'(hdr[22:17]);
    index = int'(hdr[10:1]);
    if (!test_active || hdr[12:11] != test_tag) begin
      expected_stale = saturate16(expected_stale + 1);
      return;
    end
    lane = lane_of_core(core);
    if (lane < 0) begin
      expected_outside = saturate16(expected_outside + 1);
      return;
    end
    if (index != lane_next[lane] % 1024 || lane_next[lane] >= test_sent) begin
      expected_protocol = saturate16(expected_protocol + 1);
      if (!protocol_reported[lane]) begin
        protocol_reported[lane] = 1'b1;
        extra_reports.push_back(report_code(3, reg_lane_core[lane], pattern_of(votes)));
      end
      return;
    end
    lane_next[lane]++;
    update_votes();
  endfunction

  function automatic void model_ingress(logic [25:0] hdr, logic [255:0] data);
    case (int'(hdr[25:23]))
      KIND_WRITE: model_write(int'(hdr[10:1]), data[127:0]);
      KIND_READ: if (read_waiting) st_read_dropped = 1'b1;
      KIND_RESPONSE: classify_response(hdr);
      default: st_bad_kind = 1'b1;
    endcase
  endfunction

  // fault reports against the expected multiset
  function automatic void compare_reports(bit completed, string what);
    int expected [$];
    int seen [$];
    bit differ;
    expected = extra_reports;
    if (completed) begin
      for (int r = 0; r < case_report_count(test_case); r++) expected.push_back(int'(case_expect[test_case][1 + r]));
      for (int j = 0; j < LANES; j++) expected_disagree[j] = case_disagree(test_case, j) + disagree_offset[j];
    end
    seen = reports_seen;
    expected.sort();
    seen.sort();
    differ = expected.size() != seen.size();
    if (!differ) foreach (seen[i]) if (seen[i] != expected[i]) differ = 1'b1;
    if (differ) begin
      foreach (seen[i]) $display("  seen     %s", report_text(seen[i]));
      foreach (expected[i]) $display("  expected %s", report_text(expected[i]));
      fail($sformatf("%s: %0d fault reports seen, %0d expected, or they differ", what, seen.size(), expected.size()));
    end
    foreach (expected[i]) begin
      if (((expected[i] >> 16) & 3) == 1) st_signature_fail = 1'b1;
      else st_lane_fail = 1'b1;
    end
  endfunction

  // output checks
  function automatic void check_bist_outputs();
    int age;
    age = cycle - bist_start_cycle;
    case (bist_state)
      BIST_IDLE: begin
        if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) fail("mbist_done or mbist_fail set with no BIST run since reset");
        if (noc_rx_stop !== 1'b0) fail("noc_rx_stop set outside reset and BIST");
      end
      BIST_RUNNING: begin
        if (mbist_fail !== 1'b0 && age > 4) fail("mbist_fail set during a BIST run");
        if (mbist_done === 1'b0) bist_done_fell = 1'b1;
        if (age > 4 && !bist_done_fell) fail("mbist_done did not fall when the BIST run started");
        if (age == 4 && noc_rx_stop !== 1'b1) fail("noc_rx_stop did not rise within 4 cycles of mbist_start");
        if (bist_done_fell && mbist_done === 1'b1) begin
          bist_state = BIST_DONE;
          bist_done_cycle = cycle;
          bist_duration = age;
          st_seeds = 1'b0;
          st_signatures = 1'b0;
          if (mbist_fail !== 1'b0) fail("mbist_fail set at the end of a BIST run on fault-free memories");
        end else if (age > 4 && noc_rx_stop !== 1'b1) begin
          bist_stop_low++;
          if (bist_stop_low > 1) fail("noc_rx_stop fell before mbist_done rose");
        end
      end
      default: begin
        if (mbist_done !== 1'b1 || mbist_fail !== 1'b0) fail("mbist_done or mbist_fail changed after a passing BIST run");
        if (cycle > bist_done_cycle + 1 && noc_rx_stop !== 1'b0) fail("noc_rx_stop still set after the BIST run ended");
      end
    endcase
  endfunction

  function automatic void check_outputs();
    bit in_reset;
    in_reset = edges_since_assert >= (power_up ? 2 : 1) && release_edges <= 2;
    outputs_valid = 1'b0;
    if (in_reset) begin
      if (noc_rx_stop !== 1'b1) fail("noc_rx_stop is not 1 during reset");
      if (noc_tx_valid !== 1'b0) fail("noc_tx_valid is not 0 during reset");
      if (fault_valid !== 1'b0) fail("fault_valid is not 0 during reset");
      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) fail("mbist_done or mbist_fail is not 0 during reset");
      return;
    end
    if (release_edges >= 3 && !reset_done_once) begin
      reset_done_once = 1'b1;
      power_up = 1'b0;
    end
    if (!reset_done_once) return;
    outputs_valid = 1'b1;
    if ($isunknown({noc_rx_stop, noc_tx_valid, fault_valid, mbist_done, mbist_fail})) fail("unknown value on a control output");
    if (noc_tx_valid && $isunknown({noc_tx_hdr, noc_tx_data})) fail("unknown value in an egress flit");
    if (fault_valid && $isunknown({fault_kind, fault_core, fault_pattern})) fail("unknown value in a fault report");
    if (release_edges == 3 && noc_rx_stop !== 1'b0) fail("noc_rx_stop did not fall at the third edge after rst_n rose");
    check_bist_outputs();
  endfunction

  // egress side of the router
  function automatic void take_stimulus();
    int n;
    logic [25:0] expected;
    flit_t flit;
    n = test_sent;
    if (test_end_edge >= 0 && cycle > test_end_edge)
      fail($sformatf("stimulus flit with index %0d left at edge %0d, after the test ended at edge %0d (%s)", noc_tx_hdr[10:1], cycle - 1, test_end_edge, test_end_what));
    if (!test_active) begin
      if (grace_left == 0 || cycle > grace_until) fail($sformatf("stimulus flit with no test running (%s)", describe(noc_tx_hdr)));
      grace_left--;
    end
    if (n >= test_total) fail($sformatf("stimulus flit %0d beyond the %0d of the test", n, test_total));
    if (n >= votes + WINDOW) fail($sformatf("stimulus flit %0d sent with only %0d slices voted", n, votes));
    expected = header(KIND_STIMULUS, 0, test_group, test_tag, n % 1024,
                      int'((n % test_length == test_length - 1) && (n / test_length < test_patterns)));
    if (noc_tx_hdr !== expected)
      fail($sformatf("stimulus flit %0d header %s, expected %s", n, describe(noc_tx_hdr), describe(expected)));
    if (noc_tx_data !== test_stimulus[n])
      fail($sformatf("stimulus flit %0d payload %h, expected %h", n, noc_tx_data, test_stimulus[n]));
    stim_cycle[n] = cycle;
    stim_time[n] = $realtime;
    if (read_waiting && cycle >= read_sent + 3) read_stimulus_after++;
    flit = '0;
    flit.hdr = noc_tx_hdr;
    flit.data = noc_tx_data;
    flit.seq = stimulus_seq;
    flit.ready = cycle + CORE_LATENCY;
    for (int s = 0; s < SLOTS; s++) begin
      if (s < LANES || outside_member) begin
        core_input[s].push_back(flit);
        if (core_input[s].size() > core_queue_limit) fail($sformatf("router queue of core %0d overflowed", slot_core[s]));
      end
    end
    stimulus_seq++;
    test_sent++;
  endfunction

  function automatic void take_reply();
    logic [25:0] expected;
    if (!read_waiting) fail($sformatf("status packet with no register read waiting (%s)", describe(noc_tx_hdr)));
    expected = header(KIND_STATUS, read_core, 0, 0, read_address, 0);
    if (noc_tx_hdr !== expected) fail($sformatf("status header %s, expected %s", describe(noc_tx_hdr), describe(expected)));
    if (noc_tx_data[255:64] !== '0) fail($sformatf("status packet for 0x%03h has payload above bit 63", read_address));
    if (read_stimulus_after > QUEUED_STIMULUS) fail($sformatf("reply to 0x%03h left after %0d waiting stimulus flits", read_address, read_stimulus_after));
    if (read_check != CHECK_NONE && noc_tx_data[63:0] !== read_expected)
      fail($sformatf("%s: register 0x%03h reads 0x%0h, expected 0x%0h", read_text, read_address, noc_tx_data[63:0], read_expected));
    reply_value = noc_tx_data[63:0];
    reply_id = read_id;
    read_waiting = 1'b0;
  endfunction

  function automatic void take_egress();
    if (!outputs_valid || noc_tx_valid !== 1'b1) return;
    egress_flits++;
    if (tx_stop_history[1]) fail("egress flit in the second cycle after noc_tx_stop");
    case (int'(noc_tx_hdr[25:23]))
      KIND_STIMULUS: take_stimulus();
      KIND_STATUS: take_reply();
      default: fail($sformatf("egress flit of kind %0d", noc_tx_hdr[25:23]));
    endcase
  endfunction

  function automatic void take_fault();
    int code;
    if (!outputs_valid || fault_valid !== 1'b1) return;
    code = report_code(int'(fault_kind), int'(fault_core), int'(fault_pattern));
    if (!reports_open && cycle > reports_close_cycle) fail($sformatf("fault report %s outside a test", report_text(code)));
    if (fault_kind == 2'd1 && fault_core != 6'd0) fail($sformatf("signature report %s names a core", report_text(code)));
    if (fault_kind != 2'd1 && lane_of_core(int'(fault_core)) < 0) fail($sformatf("fault report %s names a core of no lane", report_text(code)));
    if (fault_pattern != 8'd255 && int'(fault_pattern) >= test_patterns) fail($sformatf("fault report %s names a pattern beyond the test", report_text(code)));
    foreach (reports_seen[i]) begin
      if (fault_kind == 2'd1 && reports_seen[i] == code) fail($sformatf("signature report %s sent twice", report_text(code)));
      if (fault_kind != 2'd1 && (reports_seen[i] >> 8) == (code >> 8)) fail($sformatf("lane reported twice with one kind %s", report_text(code)));
    end
    reports_seen.push_back(code);
    report_cycles.push_back(cycle);
    if (fault_kind == 2'd2 && first_timeout_report < 0) first_timeout_report = cycle;
  endfunction

  // cores
  function automatic void run_cores();
    flit_t flit;
    flit_t response;
    bit stalled;
    for (int s = 0; s < SLOTS; s++) begin
      if (hold_percent > 0 && s < LANES && chance(hold_percent)) random_hold[s] = !random_hold[s];
      stalled = core_stall[s] || (core_stall_percent > 0 && chance(core_stall_percent));
      if (core_input[s].size() == 0 || stalled) continue;
      if (core_input[s][0].ready > cycle) continue;
      flit = core_input[s].pop_front();
      response = '0;
      response.data = core_shift(s, flit.data, flit.hdr[0]);
      if (invert_response[s]) response.data = ~response.data;
      if (rotate_flips && s < LANES && int'(flit.hdr[10:1]) >= flip_from[s]) response.data ^= rotation_mask(s, int'(flit.hdr[10:1]));
      response.hdr = header(KIND_RESPONSE, slot_core[s], noise(4), int'(flit.hdr[12:11]), int'(flit.hdr[10:1]), noise(1));
      response.seq = flit.seq;
      response.ready = cycle + RETURN_LATENCY + lane_delay[s] + (jitter > 0 ? int'(random_word() % jitter) : 0);
      if (flit.seq == drop_seq[s]) begin
        next_quiet[s] = 1'b1;
        continue;
      end
      response.quiet = next_quiet[s];
      next_quiet[s] = 1'b0;
      core_output[s].push_back(response);
      if (flit.seq == duplicate_seq[s]) begin
        response.quiet = 1'b1;
        core_output[s].push_back(response);
      end
    end
  endfunction

  // ingress side of the router
  function automatic bit eligible(int slot);
    if (lane_hold[slot] || random_hold[slot]) return 1'b0;
    if (core_output[slot].size() == 0) return 1'b0;
    return core_output[slot][0].ready <= cycle;
  endfunction

  function automatic int pick_response();
    int oldest;
    int first;
    int slot;
    bit found;
    found = 1'b0;
    oldest = 0;
    for (int s = 0; s < SLOTS; s++)
      if (eligible(s) && (!found || core_output[s][0].seq < oldest)) begin
        oldest = core_output[s][0].seq;
        found = 1'b1;
      end
    if (!found) return -1;
    case (tie_mode)
      TIE_ROTATE: first = oldest % SLOTS;
      TIE_RANDOM: first = int'(random_word() % SLOTS);
      TIE_OUTSIDE_FIRST: first = OUTSIDE_SLOT;
      default: first = 0;
    endcase
    for (int i = 0; i < SLOTS; i++) begin
      slot = (tie_mode == TIE_REVERSE) ? (SLOTS - 1 - (i + oldest) % SLOTS) : (first + i) % SLOTS;
      if (eligible(slot) && core_output[slot][0].seq == oldest) return slot;
    end
    return -1;
  endfunction

  function automatic void present(logic [25:0] hdr, logic [255:0] data);
    noc_rx_valid = 1'b1;
    noc_rx_hdr = hdr;
    noc_rx_data = data;
  endfunction

  function automatic void present_flood();
    logic [25:0] hdr;
    logic [255:0] data;
    data = random_slice();
    if (release_edges == 1) begin
      hdr = header(KIND_WRITE, CP_CORE, 0, 0, ADDR_GROUP, 0);
      data = 256'hF;
    end else begin
      case (flood_sent % 4)
        0: hdr = header(KIND_WRITE, CP_CORE, 0, 0, seed_address(test_case, 0), 0);
        1: hdr = header(KIND_WRITE, CP_CORE, 0, 0, signature_address(test_case, 0), 0);
        2: begin
          hdr = header(KIND_WRITE, CP_CORE, 0, 0, ADDR_CONTROL, 0);
          data = 256'hD;
        end
        default: hdr = header(KIND_RESPONSE, slot_core[0], 0, test_tag, 0, 0);
      endcase
    end
    present(hdr, data);
    flood_sent++;
  endfunction

  function automatic void push_front_read(int address, string text);
    command_t command;
    read_count++;
    command = '0;
    command.op = OP_READ;
    command.address = address;
    command.check = CHECK_MODEL;
    command.id = read_count;
    commands.push_front(command);
    command_texts.push_front($sformatf("%s, register 0x%03h", text, address));
  endfunction

  function automatic void push_front_write(int address, logic [127:0] value);
    command_t command;
    command = '0;
    command.op = OP_WRITE;
    command.address = address;
    command.value = value;
    commands.push_front(command);
    command_texts.push_front("");
  endfunction

  // Macro commands expand here, at the head of the queue, because Verilator inlines every task call into the
  // calling process and a test thread that expanded them itself would take many minutes to compile.
  function automatic void expand_command(command_t command, string text);
    int id;
    int seed_base;
    int signature_base;
    id = command.address;
    case (command.op)
      OP_PROGRAM: begin
        seed_base = int'(command.value[8:0]);
        signature_base = int'(command.value[16:9]);
        if (command.check & PROGRAM_STORES) begin
          for (int p = case_patterns(id) - 1; p >= 0; p--)
            push_front_write(ADDR_SIGNATURE + (signature_base + p) % 256, {64'd0, case_signatures[id][p]});
          for (int p = case_patterns(id) - 1; p >= 0; p--)
            push_front_write((seed_base + p) % 512, case_seeds[id][p]);
        end
        if (command.check & PROGRAM_REGISTERS) begin
          for (int j = LANES - 1; j >= 0; j--) push_front_write(ADDR_LANE_CORE + j, case_lane_core(id, j));
          push_front_write(ADDR_HARD_LIMIT, command.value[92:69]);
          push_front_write(ADDR_WATCHDOG, command.value[68:45]);
          push_front_write(ADDR_THRESHOLD, case_params[id][3]);
          push_front_write(ADDR_SIGNATURE_BASE, signature_base);
          push_front_write(ADDR_SEED_BASE, seed_base);
          push_front_write(ADDR_PATTERNS, case_patterns(id) - 1);
          push_front_write(ADDR_LENGTH, case_length(id));
          push_front_write(ADDR_GROUP, case_params[id][4]);
        end
      end
      OP_REPORTS: compare_reports(command.value[0], text);
      OP_COUNTERS: begin
        push_front_read(ADDR_PROTOCOL_COUNT, text);
        push_front_read(ADDR_OUTSIDE_COUNT, text);
        push_front_read(ADDR_STALE_COUNT, text);
      end
      OP_STATE: begin
        for (int j = LANES - 1; j >= 0; j--) push_front_read(ADDR_DISAGREE + j, text);
        push_front_read(ADDR_CONTROL, text);
        push_front_read(ADDR_STATUS, text);
      end
      default: begin
        push_front_read('h3FF, text);
        for (int address = ADDR_DISAGREE + 'hF; address >= ADDR_CONTROL; address--) push_front_read(address, text);
        push_front_read('h2FF, text);
        push_front_read(ADDR_SIGNATURE, text);
        push_front_read('h1FF, text);
        push_front_read('h000, text);
      end
    endcase
  endfunction

  function automatic bit run_control_processor(bit dropped);
    command_t command;
    string text;
    logic [25:0] hdr;
    logic [255:0] data;
    while (commands.size() != 0 && commands[0].op >= OP_PROGRAM) begin
      command = commands.pop_front();
      text = command_texts.pop_front();
      expand_command(command, text);
    end
    if (commands.size() == 0 || rx_stop_run != 0 || dropped) return 1'b0;
    if (commands[0].op == OP_READ && read_waiting && !commands[0].overlap) return 1'b0;
    command = commands.pop_front();
    text = command_texts.pop_front();
    data = noisy ? random_slice() : '0;
    case (command.op)
      OP_WRITE: begin
        hdr = header(KIND_WRITE, CP_CORE, noise(4), noise(2), command.address, noise(1));
        data[127:0] = command.value;
      end
      OP_READ: hdr = header(KIND_READ, command.id % 64, noise(4), noise(2), command.address, noise(1));
      default: begin
        hdr = command.hdr;
        data = command.data;
      end
    endcase
    present(hdr, data);
    cp_send_cycle.push_back(cycle);
    cp_send_edges.push_back(release_edges);
    if (command.op == OP_READ && !read_waiting) begin
      read_waiting = 1'b1;
      read_id = command.id;
      read_core = command.id % 64;
      read_address = command.address;
      read_check = command.check;
      read_expected = command.check == CHECK_MODEL ? model_register(command.address) : command.value[63:0];
      read_text = text;
      read_sent = cycle;
      read_wait = 0;
      read_stimulus_after = 0;
    end else begin
      model_ingress(hdr, data);
    end
    return 1'b1;
  endfunction

  function automatic void drive_ingress();
    flit_t flit;
    timed_t timed;
    logic [25:0] hdr;
    logic [255:0] data;
    bit dropped;
    bit allowed;
    int slot;
    dropped = !rst_n || reset_glitch || release_edges <= 1;
    if (noc_rx_stop === 1'b1) rx_stop_run++;
    else rx_stop_run = 0;
    allowed = rx_stop_run <= 2;
    noc_rx_valid = 1'b0;
    noc_rx_hdr = noisy ? 26'(random_word()) : '0;
    noc_rx_data = noisy ? random_slice() : '0;

    if (timed_flits.size() != 0 && timed_flits[0].due <= cycle) begin
      timed = timed_flits.pop_front();
      if (timed.due != cycle || dropped || !allowed) fail($sformatf("bench: flit due in cycle %0d could not be sent", timed.due));
      present(timed.hdr, timed.data);
      if (timed.modelled) model_ingress(timed.hdr, timed.data);
      return;
    end

    if (flood_reset && dropped) begin
      present_flood();
      return;
    end

    if (run_control_processor(dropped)) return;

    if (stream_stores && !dropped && (rx_stop_run == 1 || rx_stop_run == 2)) begin
      if (rx_stop_run == 1) begin
        hdr = header(KIND_WRITE, CP_CORE, 0, 0, seed_address(CASE_BASIC, 0), 0);
        data = 256'(case_seeds[CASE_BASIC][0]);
      end else begin
        hdr = header(KIND_WRITE, CP_CORE, 0, 0, signature_address(CASE_BASIC, 0), 0);
        data = 256'(case_signatures[CASE_BASIC][0]);
      end
      present(hdr, data);
      stream_after_stop++;
      model_ingress(hdr, data);
      return;
    end

    if (stream_group && allowed && !dropped) begin
      stream_value = stream_value % 15 + 1;
      hdr = header(KIND_WRITE, CP_CORE, 0, 0, ADDR_GROUP, 0);
      present(hdr, 256'(stream_value));
      if (rx_stop_run > 0) stream_after_stop++;
      model_ingress(hdr, 256'(stream_value));
      return;
    end

    if (freeze_responses || !allowed || cycle < quiet_until) return;

    if (inject_queue.size() != 0 && inject_queue[0].ready <= cycle) begin
      if (cycle - last_delivery_cycle > 4) begin
        flit = inject_queue.pop_front();
        present(flit.hdr, flit.data);
        last_delivery_cycle = cycle;
        quiet_until = cycle + 5;
        if (!dropped) model_ingress(flit.hdr, flit.data);
      end
      return;
    end

    // a faulty flit is set apart by idle cycles, so that no vote is in flight when it is decoded
    slot = pick_response();
    if (slot < 0) return;
    if (core_output[slot][0].quiet && cycle - last_delivery_cycle <= 4) return;
    flit = core_output[slot].pop_front();
    present(flit.hdr, flit.data);
    last_delivery_cycle = cycle;
    if (flit.quiet) quiet_until = cycle + 5;
    if (!dropped) model_ingress(flit.hdr, flit.data);
  endfunction

  function automatic void drive_egress_stop();
    bit stop;
    stop = force_tx_stop || (tx_stop_percent > 0 && chance(tx_stop_percent));
    for (int s = 0; s < SLOTS; s++)
      if ((s < LANES || outside_member) && core_input[s].size() >= core_queue_limit - 2) stop = 1'b1;
    noc_tx_stop = stop;
    tx_stop_history = {tx_stop_history[0], stop};
    if (read_waiting && !stop) begin
      read_wait++;
      if (read_wait > REPLY_LIMIT) fail($sformatf("no reply to the read of 0x%03h", read_address));
    end
  endfunction

  function automatic void drive_mbist();
    if (mbist_level && !mbist_start && bist_state != BIST_RUNNING) begin
      bist_state = BIST_RUNNING;
      bist_start_cycle = cycle;
      bist_done_fell = 1'b0;
      bist_stop_low = 0;
      if (test_active) abort_test(1'b1);
    end
    mbist_start = mbist_level;
  endfunction

  function automatic void update_idle();
    cores_idle = 1'b1;
    router_idle = inject_queue.size() == 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (core_input[s].size() != 0) cores_idle = 1'b0;
      if (core_output[s].size() != 0) router_idle = 1'b0;
    end
    cp_idle = commands.size() == 0 && !read_waiting;
    router_idle = router_idle && cores_idle && cp_idle;
  endfunction

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps / 2) / 1000.0);
      clk = 1'b1;
      #((period_ps - period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  // reset synchronizer as seen from outside
  always @(negedge rst_n) begin
    reset_glitch = 1'b1;
    edges_since_assert = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) release_edges = 0;
    else if (reset_glitch) release_edges = 1;
    else if (release_edges < 1000) release_edges++;
    if (edges_since_assert < 1000) edges_since_assert++;
    reset_glitch = 1'b0;
  end

  // Everything below runs on the falling edge, half a cycle away from the edge at which the block samples its
  // inputs and updates its outputs, so the models never race the design.
  always @(negedge clk) begin
    cycle++;
    if (cycle > cycle_limit) fail({"run exceeded its cycle limit while ", phase});
    if (deadline != 0 && cycle > deadline) fail({"timed out while ", phase});
    check_outputs();
    take_egress();
    take_fault();
    if (!rst_n || reset_glitch) on_block_reset();
    if (request_op != 0) serve_request();
    run_cores();
    drive_ingress();
    drive_egress_stop();
    drive_mbist();
    update_idle();
  end

  // test thread helpers
  task automatic allow_cycles(int cycles, string what);
    deadline = cycle + cycles;
    phase = what;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sent(int count);
    allow_cycles(20000, $sformatf("waiting for stimulus flit %0d", count));
    wait (test_sent >= count);
    deadline = 0;
  endtask

  task automatic wait_votes(int count);
    allow_cycles(20000, $sformatf("waiting for slice %0d", count));
    wait (votes >= count);
    deadline = 0;
  endtask

  task automatic wait_cp();
    allow_cycles(20000, "waiting for register traffic");
    wait (cp_idle);
    deadline = 0;
  endtask

  task automatic wait_router_idle();
    allow_cycles(20000, "waiting for the router to empty");
    wait (router_idle);
    deadline = 0;
    wait_cycles(8);
  endtask

  task automatic cp_push(int op, int address, logic [127:0] value, int check, bit overlap);
    command_t command;
    command = '0;
    command.op = op;
    command.address = address;
    command.value = value;
    command.check = check;
    command.overlap = overlap;
    if (op == OP_READ) begin
      read_count++;
      command.id = read_count;
    end
    commands.push_back(command);
    cp_idle = 1'b0;
    router_idle = 1'b0;
  endtask

  task automatic write_reg(int address, logic [127:0] value);
    cp_push(OP_WRITE, address, value, CHECK_NONE, 1'b0);
    command_texts.push_back("");
  endtask

  task automatic check_reg(int address, string what);
    cp_push(OP_READ, address, '0, CHECK_MODEL, 1'b0);
    command_texts.push_back(what);
  endtask

  task automatic expect_reg(int address, logic [63:0] value, string what);
    cp_push(OP_READ, address, {64'd0, value}, CHECK_VALUE, 1'b0);
    command_texts.push_back(what);
  endtask

  task automatic overlapping_read(int address);
    cp_push(OP_READ, address, '0, CHECK_NONE, 1'b1);
    command_texts.push_back("");
  endtask

  task automatic macro(int op, int address, logic [127:0] value, int parts, string what);
    cp_push(op, address, value, parts, 1'b0);
    command_texts.push_back(what);
  endtask

  task automatic send_raw(logic [25:0] hdr, logic [255:0] data);
    command_t command;
    command = '0;
    command.op = OP_RAW;
    command.hdr = hdr;
    command.data = data;
    commands.push_back(command);
    command_texts.push_back("");
    cp_idle = 1'b0;
    router_idle = 1'b0;
  endtask

  task automatic read_value(int address, output logic [63:0] value);
    int id;
    cp_push(OP_READ, address, '0, CHECK_NONE, 1'b0);
    command_texts.push_back("");
    id = read_count;
    allow_cycles(20000, $sformatf("waiting for the reply from 0x%03h", address));
    wait (reply_id == id);
    deadline = 0;
    value = reply_value;
  endtask

  task automatic clear_sticky(logic [15:0] bits);
    write_reg(ADDR_STATUS, {112'd0, bits});
  endtask

  // test setup
  task automatic program_case(int id, int parts);
    logic [127:0] settings;
    settings = '0;
    settings[8:0] = use_seed_base >= 0 ? use_seed_base : case_params[id][6];
    settings[16:9] = use_signature_base >= 0 ? use_signature_base : case_params[id][7];
    settings[68:45] = use_watchdog;
    settings[92:69] = use_hard_limit;
    macro(OP_PROGRAM, id, settings, parts, "");
  endtask

  task automatic prepare_case(int id);
    allow_cycles(20000, "waiting for the cores to take their stimulus");
    wait (cores_idle);
    deadline = 0;
    use_case_cores(id);
    for (int n = 0; n < case_total(id); n++) test_stimulus[n] = case_stimulus[id][n];
    prepared_total = case_total(id);
    test_case = id;
  endtask

  task automatic begin_test(int id, int tag);
    prepare_case(id);
    write_reg(ADDR_CONTROL, 1 | (tag << 2));
    wait_cp();
    if (!test_active) fail("bench: start was not accepted by the bench model");
  endtask

  task automatic await_end(string what);
    logic [63:0] value;
    int polls;
    polls = 0;
    do begin
      wait_cycles(8);
      read_value(ADDR_STATUS, value);
      polls++;
      if (polls > 60) fail({what, ": the test did not end"});
    end while (value[0]);
    test_active = 1'b0;
    reports_open = 1'b0;
  endtask

  // a test whose case reports do not apply is expected to end with the bench's own reports alone
  task automatic finish_test(string what, bit case_reports = 1'b1);
    allow_cycles(60000, {what, ": waiting for the last slice"});
    wait (votes == test_total);
    deadline = 0;
    await_end(what);
    st_done = 1'b1;
    macro(OP_REPORTS, 0, 128'(case_reports), 0, what);
    wait_router_idle();
    macro(OP_STATE, 0, 0, 0, what);
    macro(OP_COUNTERS, 0, 0, 0, what);
    wait_cp();
  endtask

  // an ended test whose reports and status bits the caller has set
  task automatic close_test(string what);
    wait_cycles(16);
    reports_open = 1'b0;
    macro(OP_REPORTS, 0, 0, 0, what);
    macro(OP_STATE, 0, 0, 0, what);
    wait_cp();
  endtask

  // the lanes that owe the oldest slice are reported when the limit expires
  task automatic expect_timeout(bit hard, int limit, bit reads_blocked, string what);
    int oldest;
    int due;
    int owing;
    logic [63:0] value;
    oldest = votes;
    if (oldest >= test_sent) fail({"bench: ", what, ": no slice outstanding"});
    due = stim_cycle[oldest];
    if (oldest > 0 && vote_cycle[oldest - 1] > due) due = vote_cycle[oldest - 1];
    due += limit;
    owing = 0;
    for (int j = 0; j < LANES; j++) if (lane_next[j] == oldest) owing++;
    if (owing < LANES)
      for (int j = 0; j < LANES; j++)
        if (lane_next[j] == oldest) extra_reports.push_back(report_code(2, reg_lane_core[j], pattern_of(oldest)));
    if (cycle > due - 24) fail({"bench: ", what, ": called too late"});
    if (!reads_blocked) begin
      wait (cycle >= due - 16);
      read_value(ADDR_STATUS, value);
      if (!value[0] || first_timeout_report >= 0) fail($sformatf("%s: the test ended before its limit of %0d cycles", what, limit));
    end
    wait (cycle >= due + 40);
    if (owing < LANES) begin
      if (first_timeout_report < 0) fail({what, ": no timeout report"});
      if (first_timeout_report < due - 2 || first_timeout_report > due + 20)
        fail($sformatf("%s: timeout reported at cycle %0d, expected near %0d", what, first_timeout_report, due));
    end
    test_active = 1'b0;
    timeout_reports = owing < LANES ? owing : 0;
    st_aborted = 1'b1;
    st_silent = owing == LANES;
    st_hard = hard;
  endtask

  function automatic void discard_router();
    for (int s = 0; s < SLOTS; s++) begin
      core_input[s].delete();
      core_output[s].delete();
      next_quiet[s] = 1'b0;
    end
    inject_queue.delete();
  endfunction

  task automatic reset_knobs();
    for (int s = 0; s < SLOTS; s++) begin
      core_stall[s] = 1'b0;
      lane_hold[s] = 1'b0;
      random_hold[s] = 1'b0;
      lane_delay[s] = 0;
      drop_seq[s] = -1;
      duplicate_seq[s] = -1;
      invert_response[s] = 1'b0;
      flip_from[s] = 0;
    end
    rotate_flips = 1'b0;
    for (int j = 0; j < LANES; j++) disagree_offset[j] = 0;
    outside_member = 1'b0;
    force_tx_stop = 1'b0;
    tx_stop_percent = 0;
    core_stall_percent = 0;
    hold_percent = 0;
    jitter = 0;
    tie_mode = TIE_LANE_ORDER;
    freeze_responses = 1'b0;
  endtask

  task automatic assert_reset(int low_cycles, bit glitch);
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    if (glitch) begin
      #(0.1 * period_ns);
    end else begin
      repeat (low_cycles) @(posedge clk);
      #(0.3 * period_ns);
    end
    rst_n = 1'b1;
  endtask

  task automatic wait_reset_done();
    wait (release_edges >= 4);
  endtask

  task automatic run_bist(bit retrigger, bit stream, bit stores);
    wait_cp();
    stream_after_stop = 0;
    stream_stores = stores;
    if (stream) begin
      stream_group = 1'b1;
      wait_cycles(4);
    end
    mbist_level = 1'b1;
    wait_cycles(2);
    if (bist_state != BIST_RUNNING) fail("bench: BIST run did not start");
    if (stream || stores) begin
      wait (rx_stop_run >= 4);
      stream_group = 1'b0;
      stream_stores = 1'b0;
      if (stream_after_stop != 2) fail("bench: router did not send two flits after noc_rx_stop");
    end
    if (retrigger) begin
      wait_cycles(MARCH_CYCLES / 2);
      mbist_level = 1'b0;
      wait_cycles(3);
      mbist_level = 1'b1;
    end
    allow_cycles(8 * MARCH_CYCLES, "waiting for mbist_done");
    wait (bist_state == BIST_DONE);
    deadline = 0;
    mbist_level = 1'b0;
    // the run is timed from the falling edge that drives mbist_start, one cycle before the edge that samples it
    if (bist_duration != BIST_EDGES + 1)
      fail($sformatf("mbist_done rose %0d edges after mbist_start was sampled, expected %0d", bist_duration - 1, BIST_EDGES));
    wait_cycles(4);
  endtask

  // runs
  task automatic run_workload();
    int hold = 3;
    int first = 80;
    int last = 144;
    int stall_at = 150;
    int drain_first;
    real sustained;
    real drain;
    if (case_total(CASE_WORKLOAD) < stall_at + 2 * WINDOW + 8) fail("workload case is too short for the stall");
    program_case(CASE_WORKLOAD, PROGRAM_REGISTERS | PROGRAM_STORES);
    begin_test(CASE_WORKLOAD, 1);

    // sustained, then one lane held until the window is full
    wait_sent(stall_at);
    lane_hold[hold] = 1'b1;
    allow_cycles(4000, $sformatf("waiting for %0d unvoted slices with lane %0d stalled", WINDOW, hold));
    while (!(test_sent - votes == WINDOW && others_reached(hold, test_sent))) @(negedge clk);
    deadline = 0;
    wait_cycles(16);
    if (test_sent - votes != WINDOW) fail("stimulus left with the window full");

    // drain with stimulus streaming
    drain_first = test_sent;
    lane_hold[hold] = 1'b0;
    allow_cycles(WINDOW + 2, "delivering the held backlog back to back");
    wait (lane_next[hold] >= drain_first);
    deadline = 0;
    wait_sent(drain_first + WINDOW);

    finish_test("workload");
    sustained = real'(stim_cycle[last] - stim_cycle[first]) / real'(last - first);
    drain = real'(stim_cycle[drain_first + WINDOW - 1] - stim_cycle[drain_first]) / real'(WINDOW - 1);
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE sustained_cycles_per_slice %0.3f", sustained);
    $display("FIGURE drain_cycles_per_slice %0.3f", drain);
    $display("FIGURE drain_start_ns %0.3f", stim_time[drain_first]);
    $display("FIGURE drain_end_ns %0.3f", stim_time[drain_first + WINDOW - 1]);
    if (sustained != real'(LANES)) fail($sformatf("sustained %0.3f cycles per slice, expected %0d", sustained, LANES));
    if (drain > 1.0) fail($sformatf("backlog drained at %0.3f cycles per slice", drain));
  endtask

  task automatic run_faults();
    logic [63:0] value;
    program_case(CASE_FAULTS, PROGRAM_REGISTERS | PROGRAM_STORES);
    begin_test(CASE_FAULTS, 2);
    finish_test("faults");

    // the odd lanes return inverted slices and are outvoted on every bit
    program_case(CASE_BASIC, PROGRAM_REGISTERS | PROGRAM_STORES);
    for (int j = 1; j < LANES; j += 2) begin
      invert_response[j] = 1'b1;
      disagree_offset[j] = 256 * case_length(CASE_BASIC) * case_patterns(CASE_BASIC);
    end
    begin_test(CASE_BASIC, 0);
    for (int j = 1; j < LANES; j += 2) extra_reports.push_back(report_code(0, case_lane_core(CASE_BASIC, j), 0));
    finish_test("three lanes outvoted");

    // a register write leaves the counts alone
    write_reg(ADDR_THRESHOLD, case_params[CASE_BASIC][3]);
    macro(OP_STATE, 0, 0, 0, "three lanes outvoted, after a register write");

    // abort at every offset around the threshold reports of the first counted slice
    for (int offset = 0; offset <= 12; offset++) begin
      begin_test(CASE_BASIC, offset % 4);
      wait_votes(case_length(CASE_BASIC) + 1);
      freeze_responses = 1'b1;
      wait_cycles(offset);
      write_reg(ADDR_CONTROL, 2);
      wait_cp();
      wait_cycles(16);
      read_value(ADDR_DISAGREE + 1, value);
      if (value % 256 != 0 || value > 256 * (votes - case_length(CASE_BASIC)) || (value == 0 && reports_seen.size() != 0))
        fail($sformatf("abort %0d cycles after the first counted vote: DISAGREE 1 reads %0d", offset, value));
      for (int j = 0; j < LANES; j++) expected_disagree[j] = invert_response[j] ? int'(value) : 0;
      foreach (reports_seen[i]) begin
        bit outvoted_lane;
        outvoted_lane = 1'b0;
        for (int j = 1; j < LANES; j += 2) if (reports_seen[i] == report_code(0, case_lane_core(CASE_BASIC, j), 0)) outvoted_lane = 1'b1;
        if (!outvoted_lane) fail($sformatf("abort %0d cycles after the first counted vote: report %s", offset, report_text(reports_seen[i])));
      end
      extra_reports = reports_seen;
      close_test($sformatf("abort %0d cycles after the first counted vote", offset));
      discard_router();
      freeze_responses = 1'b0;
    end
    reset_knobs();

    // every lane outvoted on rotating bits, lane j from slice L + j on so that each lane passes the threshold alone
    rotate_flips = 1'b1;
    for (int j = 0; j < LANES; j++) begin
      flip_from[j] = case_length(CASE_BASIC) + j;
      for (int n = flip_from[j]; n < case_total(CASE_BASIC); n++) disagree_offset[j] += $countones(rotation_mask(j, n));
    end
    begin_test(CASE_BASIC, 1);
    for (int j = 0; j < LANES; j++) extra_reports.push_back(report_code(0, case_lane_core(CASE_BASIC, j), pattern_of(flip_from[j])));
    finish_test("rotating disagreement");
    reset_knobs();

    // start and abort in one write stop a test inside window 0
    program_case(CASE_FAULTS, PROGRAM_REGISTERS | PROGRAM_STORES);
    begin_test(CASE_FAULTS, 3);
    wait_votes(3);
    freeze_responses = 1'b1;
    wait_cycles(6);
    write_reg(ADDR_CONTROL, 3);
    wait_cp();
    if (test_active) fail("bench: abort not modelled");
    wait_cycles(16);
    close_test("faults abort");
    freeze_responses = 1'b0;
    wait_router_idle();
    macro(OP_COUNTERS, 0, 0, 0, "faults abort");

    // abort with no test does nothing
    write_reg(ADDR_CONTROL, 2);
    check_reg(ADDR_STATUS, "abort with no test");
    check_reg(ADDR_CONTROL, "abort with no test");
  endtask

  task automatic run_config();
    logic [63:0] value;
    int flits_at_abort;
    int length;
    logic [127:0] seed;
    logic [127:0] state;
    int last;

    // reset values, unmapped and write-only addresses
    macro(OP_REGISTERS, 0, 0, 0, "after reset");

    // widths of the test registers
    for (int address = ADDR_GROUP; address <= ADDR_HARD_LIMIT; address++) begin
      write_reg(address, 128'hFF_FFFF);
      check_reg(address, "register written with ones");
      write_reg(address, 128'h5A_5A5A);
      check_reg(address, "register written with a pattern");
    end
    for (int j = 0; j < LANES; j++) write_reg(ADDR_LANE_CORE + j, 128'hFFFF_FFC0 | (63 - 5 * j));

    // read-only registers ignore writes
    write_reg(ADDR_LANE_COUNT, 0);
    write_reg(ADDR_MBIST_RESULT, 128'h3FF);
    write_reg(ADDR_DISAGREE, 128'hFF_FFFF);
    write_reg(ADDR_STATUS, 128'hFFFF);
    macro(OP_REGISTERS, 0, 0, 0, "after writes to read-only registers");

    // start needs seeds, signatures and a length of at least 4
    write_reg(ADDR_LENGTH, 8);
    write_reg(ADDR_CONTROL, 1);
    check_reg(ADDR_STATUS, "start with empty stores");
    clear_sticky(16'h0040);
    check_reg(ADDR_STATUS, "start_rejected cleared");
    write_reg(ADDR_SIGNATURE + 17, 1);
    write_reg(ADDR_CONTROL, 1);
    check_reg(ADDR_STATUS, "start with signatures only");
    clear_sticky(16'h0040);
    write_reg(100, 1);
    write_reg(ADDR_LENGTH, 3);
    write_reg(ADDR_CONTROL, 1);
    check_reg(ADDR_STATUS, "start with LENGTH 3");
    clear_sticky(16'h0040);
    write_reg(ADDR_CONTROL, 3);
    write_reg(ADDR_CONTROL, 2);
    check_reg(ADDR_STATUS, "start and abort with no test");
    check_reg(ADDR_CONTROL, "start and abort with no test");

    // shortest legal test, aborted once its stimulus is out
    length = 4;
    seed = 128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210;
    write_reg(ADDR_LENGTH, length);
    write_reg(ADDR_PATTERNS, 0);
    write_reg(ADDR_GROUP, 9);
    write_reg(ADDR_SEED_BASE, 300);
    write_reg(300, seed);
    for (int j = 0; j < LANES; j++) write_reg(ADDR_LANE_CORE + j, case_lane_core(CASE_BASIC, j));
    prepare_case(CASE_BASIC);
    state = seed;
    for (int k = 0; k < length; k++) begin
      test_stimulus[k] = phase_shift(state);
      test_stimulus[length + k] = '0;
      state = lfsr_step(state);
    end
    prepared_total = 2 * length;
    freeze_responses = 1'b1;
    write_reg(ADDR_CONTROL, 1 | (2 << 2));
    check_reg(ADDR_CONTROL, "LENGTH 4 test running");
    wait_cp();
    if (!test_active) fail("bench: LENGTH 4 start not modelled");
    wait_sent(2 * length);
    write_reg(ADDR_CONTROL, 2);
    wait_cp();
    wait_cycles(12);
    close_test("LENGTH 4 test aborted");
    freeze_responses = 1'b0;
    wait_router_idle();
    macro(OP_COUNTERS, 0, 0, 0, "LENGTH 4 test aborted");
    write_reg(ADDR_STALE_COUNT, 0);
    macro(OP_COUNTERS, 0, 0, 0, "counters cleared");

    // patterns longer than 32 slices
    program_case(CASE_LONG, PROGRAM_REGISTERS | PROGRAM_STORES);
    begin_test(CASE_LONG, 0);
    finish_test("long patterns");

    // basic test, the stores of pattern 0 written last and start right behind them
    use_seed_base = 510;
    use_signature_base = 253;
    last = case_patterns(CASE_BASIC) - 1;
    program_case(CASE_BASIC, PROGRAM_REGISTERS | PROGRAM_STORES);
    write_reg(seed_address(CASE_BASIC, 0), ~case_seeds[CASE_BASIC][0]);
    write_reg(signature_address(CASE_BASIC, 0), {64'd0, ~case_signatures[CASE_BASIC][0]});
    wait_cp();
    prepare_case(CASE_BASIC);
    cp_send_cycle.delete();
    write_reg(signature_address(CASE_BASIC, 0), {64'd0, case_signatures[CASE_BASIC][0]});
    write_reg(seed_address(CASE_BASIC, 0), case_seeds[CASE_BASIC][0]);
    begin_test(CASE_BASIC, 1);
    if (cp_send_cycle.size() != 3 || cp_send_cycle[2] - cp_send_cycle[0] != 2) fail("bench: last stores and start not in consecutive cycles");

    // a read during the opening burst leaves ahead of waiting stimulus
    check_reg(ADDR_CONTROL, "CONTROL during the opening burst");

    // second start rejected
    write_reg(ADDR_CONTROL, 1 | (2 << 2));
    check_reg(ADDR_STATUS, "second start");
    clear_sticky(16'h0040);

    // writes to stores and test registers rejected
    write_reg(seed_address(CASE_BASIC, last), 0);
    check_reg(ADDR_STATUS, "seed written during a test");
    clear_sticky(16'h0080);
    check_reg(ADDR_STATUS, "write_rejected cleared");
    write_reg(signature_address(CASE_BASIC, last), 0);
    write_reg(ADDR_GROUP, 15);
    write_reg(ADDR_LENGTH, 5);
    write_reg(ADDR_PATTERNS, 1);
    write_reg(ADDR_SEED_BASE, 0);
    write_reg(ADDR_SIGNATURE_BASE, 0);
    write_reg(ADDR_THRESHOLD, 7);
    write_reg(ADDR_WATCHDOG, 1);
    write_reg(ADDR_HARD_LIMIT, 1);
    write_reg(ADDR_LANE_CORE, 63);
    check_reg(ADDR_STATUS, "test registers written during a test");
    clear_sticky(16'h0080);
    write_reg(ADDR_STALE_COUNT, 0);

    // second read before the reply left
    check_reg(ADDR_GROUP, "first of two reads");
    overlapping_read(ADDR_LENGTH);
    wait_cp();
    wait_cycles(REPLY_LIMIT + 16);
    check_reg(ADDR_STATUS, "read dropped");
    clear_sticky(16'h0100);

    finish_test("config basic");
    macro(OP_REGISTERS, 0, 0, 0, "after rejected writes");

    // a reply held by noc_tx_stop still counts as waiting
    wait_cp();
    force_tx_stop = 1'b1;
    wait_cycles(2);
    check_reg(ADDR_THRESHOLD, "read under noc_tx_stop");
    wait_cycles(20);
    overlapping_read(ADDR_GROUP);
    wait_cycles(20);
    force_tx_stop = 1'b0;
    wait_cp();
    wait_cycles(REPLY_LIMIT + 16);
    check_reg(ADDR_STATUS, "read dropped under noc_tx_stop");
    clear_sticky(16'h0102);
    check_reg(ADDR_STATUS, "done and read_dropped cleared");
    read_value(ADDR_STATUS, value);
    if (value[8] || value[1]) fail("bench: sticky bits not cleared");

    // abort of stimulus held by noc_tx_stop, with a reply pushed behind it
    // The egress queue head has no reset, so the second pass makes the number of flits presented since the first
    // abort odd, which puts the flit left behind in the other slot. The two discarded flits of the first pass leave
    // unseen and do not change the parity.
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1 && (egress_flits - flits_at_abort) % 2 == 0) check_reg(ADDR_CONTROL, "read between the aborts");
      wait_cp();
      force_tx_stop = 1'b1;
      wait_cycles(4);
      begin_test(CASE_BASIC, 3);
      wait_cycles(20);
      if (test_sent != 0) fail("bench: stimulus left under noc_tx_stop");
      flits_at_abort = egress_flits;
      write_reg(ADDR_CONTROL, 2);
      check_reg(ADDR_CONTROL, "reply pushed behind discarded stimulus");
      allow_cycles(100, "sending the abort and the read");
      wait (commands.size() == 0);
      deadline = 0;
      wait_cycles(8);

      // one queued flit let go
      force_tx_stop = 1'b0;
      wait_cycles(1);
      force_tx_stop = 1'b1;
      wait_cycles(8);

      // the second pass starts the next test with the same tag before the discarded flit has left
      if (pass == 1) begin
        prepare_case(CASE_BASIC);
        write_reg(ADDR_CONTROL, 1 | (3 << 2));
        allow_cycles(100, "sending the start");
        wait (commands.size() == 0);
        deadline = 0;
        if (!test_active) fail("bench: start behind discarded stimulus not modelled");
        wait_cycles(8);
      end
      force_tx_stop = 1'b0;
      if (pass == 1) begin
        finish_test("test after discarded stimulus");
      end else begin
        wait_cp();
        close_test("stimulus discarded under noc_tx_stop");
      end
    end
  endtask

  task automatic run_reset();
    logic [63:0] value;
    int last;
    program_case(CASE_BASIC, PROGRAM_REGISTERS | PROGRAM_STORES);
    begin_test(CASE_BASIC, 1);
    wait_votes(20);

    // reset in mid-traffic, with writes arriving all through it
    lane_hold[6] = 1'b1;
    flood_reset = 1'b1;
    flood_sent = 0;
    assert_reset(6, 1'b0);
    freeze_responses = 1'b1;
    cp_send_edges.delete();
    read_value(ADDR_GROUP, value);
    flood_reset = 1'b0;
    if (cp_send_edges.size() == 0 || cp_send_edges[0] != 3) fail("bench: first access after reset not in the first cycle");
    if (flood_sent < 6) fail("bench: too few flits sent during reset");
    if (value !== 0) fail($sformatf("GROUP reads 0x%0h in the first cycle after reset", value));
    macro(OP_REGISTERS, 0, 0, 0, "after reset in mid-test");

    // stale responses of the reset test
    freeze_responses = 1'b0;
    allow_cycles(20000, "waiting for the stale responses");
    wait (cores_idle && core_output[0].size() == 0 && core_output[1].size() == 0 && core_output[2].size() == 0 &&
          core_output[3].size() == 0 && core_output[4].size() == 0 && core_output[5].size() == 0);
    deadline = 0;
    wait_cycles(8);
    if (expected_stale == 0) fail("bench: no stale responses after the reset");
    macro(OP_COUNTERS, 0, 0, 0, "stale responses after reset");

    // stores kept, loaded bits cleared
    program_case(CASE_BASIC, PROGRAM_REGISTERS);
    prepare_case(CASE_BASIC);
    write_reg(ADDR_CONTROL, 1 | (2 << 2));
    check_reg(ADDR_STATUS, "start after reset with the stores not written");
    clear_sticky(16'h0040);
    last = case_patterns(CASE_BASIC) - 1;
    write_reg(seed_address(CASE_BASIC, last), case_seeds[CASE_BASIC][last]);
    write_reg(signature_address(CASE_BASIC, last), {64'd0, case_signatures[CASE_BASIC][last]});
    check_reg(ADDR_STATUS, "one seed and one signature written");

    // the next test with another tag, while stale flits still arrive
    begin_test(CASE_BASIC, 2);
    wait_sent(10);
    lane_hold[6] = 1'b0;
    finish_test("test after reset");

    // a reset pulse shorter than a cycle
    write_reg(ADDR_GROUP, 9);
    check_reg(ADDR_GROUP, "GROUP before the short reset");
    wait_cp();
    assert_reset(0, 1'b1);
    wait_reset_done();
    macro(OP_REGISTERS, 0, 0, 0, "after a short reset pulse");
  endtask

  task automatic run_errors();
    flit_t flit;
    int lane;
    noisy = 1'b1;
    use_watchdog = 400;
    program_case(CASE_BASIC, PROGRAM_REGISTERS | PROGRAM_STORES);

    // silent lane
    begin_test(CASE_BASIC, 1);
    wait (lane_next[2] >= 40);
    lane_hold[2] = 1'b1;
    wait_sent(test_total);
    allow_cycles(4000, "waiting for the lanes beside the silent one");
    while (!(others_reached(2, test_total))) @(negedge clk);
    deadline = 0;
    expect_timeout(1'b0, 400, 1'b0, "silent lane");
    close_test("silent lane");
    lane_hold[2] = 1'b0;
    wait_router_idle();
    macro(OP_COUNTERS, 0, 0, 0, "silent lane");

    // every lane silent
    for (int j = 0; j < LANES; j++) lane_hold[j] = 1'b1;
    begin_test(CASE_BASIC, 2);
    wait_sent(test_total);
    expect_timeout(1'b0, 400, 1'b0, "every lane silent");
    close_test("every lane silent");
    for (int j = 0; j < LANES; j++) lane_hold[j] = 1'b0;
    wait_router_idle();
    macro(OP_COUNTERS, 0, 0, 0, "every lane silent");

    // extra flit, with a flit of an unknown kind in the same test
    duplicate_seq[4] = stimulus_seq + 30;
    begin_test(CASE_BASIC, 3);
    send_raw(header(6, slot_core[1], 0, 3, 5, 0), random_slice());
    finish_test("extra flit");
    duplicate_seq[4] = -1;
    clear_sticky(16'h1000);

    // missing flit
    drop_seq[5] = stimulus_seq + 45;
    begin_test(CASE_BASIC, 0);
    wait_sent(test_total);
    allow_cycles(4000, "waiting for the lanes beside the one with a missing flit");
    while (!(others_reached(5, test_total) && core_output[5].size() == 0 && core_input[5].size() == 0)) @(negedge clk);
    deadline = 0;
    if (!protocol_reported[5] || votes != 45) fail("bench: missing flit not modelled");
    expect_timeout(1'b0, 400, 1'b0, "missing flit");
    close_test("missing flit");
    drop_seq[5] = -1;
    wait_router_idle();
    macro(OP_COUNTERS, 0, 0, 0, "missing flit");

    // misnumbered flits, the first for a slice not sent yet
    lane = 1;
    begin_test(CASE_BASIC, 1);
    wait_sent(20);
    force_tx_stop = 1'b1;
    wait_router_idle();
    if (votes != test_sent) fail("bench: responses outstanding under noc_tx_stop");
    send_raw(header(KIND_RESPONSE, slot_core[lane], 0, 1, test_sent, 0), random_slice());
    wait_cp();
    wait_cycles(10);
    force_tx_stop = 1'b0;
    wait_votes(30);
    flit = '0;
    flit.hdr = header(KIND_RESPONSE, slot_core[lane], 0, 1, 1000, 0);
    flit.data = random_slice();
    inject_queue.push_back(flit);
    finish_test("misnumbered flits");

    // core outside the group, and a response with another tag, with the outside flit first in each slice so that
    // none arrives after the last vote
    outside_member = 1'b1;
    tie_mode = TIE_OUTSIDE_FIRST;
    begin_test(CASE_BASIC, 2);
    send_raw(header(KIND_RESPONSE, slot_core[OUTSIDE_SLOT], 0, 3, 0, 0), random_slice());
    finish_test("core outside the group");
    if (expected_outside != test_total) fail("bench: outside core not modelled");
    reset_knobs();

    // two lanes with one core number, the lower lane takes the responses
    write_reg(ADDR_WATCHDOG, 1000);
    write_reg(ADDR_LANE_CORE + 5, case_lane_core(CASE_BASIC, 2));
    begin_test(CASE_BASIC, 3);
    wait_sent(test_total);
    wait_router_idle();
    expect_timeout(1'b0, 1000, 1'b0, "two lanes with one core number");
    close_test("two lanes with one core number");
    macro(OP_COUNTERS, 0, 0, 0, "two lanes with one core number");
    write_reg(ADDR_LANE_CORE + 5, case_lane_core(CASE_BASIC, 5));

    // every kind the block does not take
    write_reg(ADDR_GROUP, 3);
    for (int kind = 0; kind < 8; kind++) begin
      if (kind == KIND_WRITE || kind == KIND_READ || kind == KIND_RESPONSE) continue;
      send_raw(header(kind, CP_CORE, 0, 0, ADDR_GROUP, 0), 256'd9);
      check_reg(ADDR_STATUS, $sformatf("ingress flit of kind %0d", kind));
      clear_sticky(16'h1000);
    end
    check_reg(ADDR_GROUP, "GROUP after flits of unknown kinds");
    noisy = 1'b0;
  endtask

  task automatic run_mbist();
    // passing run, with register writes streaming into the stop
    run_bist(1'b0, 1'b1, 1'b0);
    check_reg(ADDR_MBIST_RESULT, "after a passing BIST run");
    check_reg(ADDR_STATUS, "after a passing BIST run");
    check_reg(ADDR_GROUP, "GROUP written in the two flits after noc_rx_stop");

    // BIST between load and start, with a seed and a signature written in the two flits after noc_rx_stop
    // and a second rising edge of mbist_start
    program_case(CASE_BASIC, PROGRAM_REGISTERS | PROGRAM_STORES);
    check_reg(ADDR_STATUS, "stores loaded");
    wait_cp();
    run_bist(1'b1, 1'b0, 1'b1);
    check_reg(ADDR_STATUS, "stores cleared by BIST");
    prepare_case(CASE_BASIC);
    write_reg(ADDR_CONTROL, 1 | (1 << 2));
    check_reg(ADDR_STATUS, "start after BIST");
    clear_sticky(16'h0040);

    // test on words left at zero by BIST
    // The seeds and signatures that it reads were last written by the March run, in both seed banks and the
    // signature memory. Zero seeds give zero stimulus and responses, so every signature matches and nothing
    // is reported.
    if (case_fault_count(CASE_BASIC) != 0) fail("bench: the test on BIST words needs a case without faults");
    write_reg(seed_address(CASE_BASIC, 0), case_seeds[CASE_BASIC][0]);
    write_reg(signature_address(CASE_BASIC, 0), {64'd0, case_signatures[CASE_BASIC][0]});
    write_reg(ADDR_SEED_BASE, (case_params[CASE_BASIC][6] + 256) % 512);
    write_reg(ADDR_SIGNATURE_BASE, (case_params[CASE_BASIC][7] + 128) % 256);
    prepare_case(CASE_BASIC);
    for (int n = 0; n < case_total(CASE_BASIC); n++) test_stimulus[n] = '0;
    write_reg(ADDR_CONTROL, 1 | (3 << 2));
    wait_cp();
    if (!test_active) fail("bench: start on BIST words was not accepted by the bench model");
    finish_test("test on BIST words", 1'b0);
    write_reg(ADDR_SEED_BASE, case_params[CASE_BASIC][6]);
    write_reg(ADDR_SIGNATURE_BASE, case_params[CASE_BASIC][7]);

    program_case(CASE_BASIC, PROGRAM_STORES);
    begin_test(CASE_BASIC, 1);
    finish_test("test after BIST");

    // BIST in mid-test
    begin_test(CASE_BASIC, 2);
    wait_votes(25);
    freeze_responses = 1'b1;
    wait_cycles(8);
    run_bist(1'b0, 1'b0, 1'b0);
    close_test("BIST in mid-test");
    freeze_responses = 1'b0;
    wait_router_idle();
    macro(OP_COUNTERS, 0, 0, 0, "BIST in mid-test");
    check_reg(ADDR_MBIST_RESULT, "after BIST in mid-test");

    // reset in mid-run, then a test and a full run
    // mbist_start stays high through the reset, which must not start a run because the pin register resets to 1.
    wait_cp();
    mbist_level = 1'b1;
    wait_cycles(MARCH_CYCLES / 2);
    assert_reset(3, 1'b0);
    wait_reset_done();
    mbist_level = 1'b0;
    check_reg(ADDR_MBIST_RESULT, "after a reset in mid-run");
    check_reg(ADDR_STATUS, "after a reset in mid-run");
    program_case(CASE_BASIC, PROGRAM_REGISTERS | PROGRAM_STORES);
    begin_test(CASE_BASIC, 3);
    finish_test("test after a reset in mid-run");
    run_bist(1'b0, 1'b0, 1'b0);
    check_reg(ADDR_MBIST_RESULT, "after a run that followed a reset in mid-run");

    // reset clears the BIST outputs
    wait_cp();
    assert_reset(3, 1'b0);
    wait_reset_done();
    check_reg(ADDR_STATUS, "after reset following BIST");
  endtask

  task automatic run_stalls();
    noisy = 1'b1;

    // random stalls on every lane and on the egress
    core_queue_limit = 6;
    core_stall_percent = 20;
    hold_percent = 5;
    tx_stop_percent = 5;
    jitter = 8;
    tie_mode = TIE_RANDOM;
    use_seed_base = 506;
    use_signature_base = 250;
    program_case(CASE_FAULTS, PROGRAM_REGISTERS | PROGRAM_STORES);
    begin_test(CASE_FAULTS, 1);
    finish_test("random stalls");
    reset_knobs();
    core_queue_limit = 8;

    // noc_tx_stop held far longer than WATCHDOG
    use_seed_base = -1;
    use_signature_base = -1;
    use_watchdog = 256;
    use_hard_limit = 4096;
    program_case(CASE_BASIC, PROGRAM_REGISTERS | PROGRAM_STORES);
    begin_test(CASE_BASIC, 2);
    wait_votes(20);
    freeze_responses = 1'b1;
    force_tx_stop = 1'b1;
    wait_cycles(700);
    freeze_responses = 1'b0;
    force_tx_stop = 1'b0;
    finish_test("long noc_tx_stop");

    // a core that stops taking stimulus
    use_watchdog = 300;
    use_hard_limit = 1000;
    program_case(CASE_BASIC, PROGRAM_REGISTERS);
    begin_test(CASE_BASIC, 3);
    wait_sent(12);
    core_stall[4] = 1'b1;
    allow_cycles(4000, "waiting for the lanes beside the stalled core");
    while (!(core_output[4].size() == 0 && others_reached(4, test_sent) && noc_tx_stop)) @(negedge clk);
    deadline = 0;
    if (votes != lane_next[4]) fail("bench: stalled core not modelled");
    expect_timeout(1'b1, 1000, 1'b1, "hard limit");
    core_stall[4] = 1'b0;
    close_test("hard limit");
    wait_router_idle();
    macro(OP_COUNTERS, 0, 0, 0, "hard limit");
    noisy = 1'b0;
  endtask

  task automatic run_order();
    noisy = 1'b1;
    program_case(CASE_FAULTS, PROGRAM_REGISTERS | PROGRAM_STORES);
    for (int mode = 0; mode < 3; mode++) begin
      tie_mode = (mode == 0) ? TIE_ROTATE : (mode == 1) ? TIE_REVERSE : TIE_RANDOM;
      for (int j = 0; j < LANES; j++) lane_delay[j] = (mode == 0) ? 0 : (j * (mode + 4)) % 11;
      jitter = (mode == 2) ? 6 : 0;
      begin_test(CASE_FAULTS, mode);
      finish_test($sformatf("lane order %0d", mode));
    end
    reset_knobs();
    noisy = 1'b0;
  endtask

  // short tests of the end-of-test runs
  // They take seeds of their own and signatures of 0, which the all-zero responses sent by the runs meet.
  // Every call is inlined by Verilator, so the test thread only waits and passes requests, and the falling-edge
  // process serves them below.
  function automatic logic [127:0] short_seed(int pattern);
    return 128'hC3A5_0F96_1E2D_B487_7B3C_95E1_0A6F_D248 ^ 128'(pattern * 32'h9E37_79B9);
  endfunction

  function automatic void queue_command(command_t command, string what);
    commands.push_back(command);
    command_texts.push_back(what);
    cp_idle = 1'b0;
    router_idle = 1'b0;
  endfunction

  function automatic void queue_write(int address, logic [127:0] value);
    command_t command;
    command = '0;
    command.op = OP_WRITE;
    command.address = address;
    command.value = value;
    queue_command(command, "");
  endfunction

  function automatic int queue_read(int address, int check, string what, logic [63:0] value = '0);
    command_t command;
    read_count++;
    command = '0;
    command.op = OP_READ;
    command.address = address;
    command.value = {64'd0, value};
    command.check = check;
    command.id = read_count;
    queue_command(command, what);
    return read_count;
  endfunction

  function automatic void queue_response(int lane, int index, logic [255:0] data);
    command_t command;
    command = '0;
    command.op = OP_RAW;
    command.hdr = header(KIND_RESPONSE, reg_lane_core[lane], 0, test_tag, index, 0);
    command.data = data;
    queue_command(command, "");
  endfunction

  // zero responses of each scene
  function automatic void queue_answers(int scene);
    bit wanted;
    for (int n = 0; n < test_total; n++)
      for (int j = 0; j < LANES; j++) begin
        case (scene)
          SCENE_LANE_STOP: wanted = n < test_length && (j > 0 || n < 2);
          SCENE_LAST: wanted = n < test_total - 1 || j < LANES - 1;
          SCENE_ALL: wanted = 1'b1;
          SCENE_LEAD: wanted = n < test_length || j == LANES - 1;
          default: wanted = n < test_length || (n == test_length && j == LANES - 1);
        endcase
        if (wanted) queue_response(j, n, '0);
      end
  endfunction

  // reports, registers and counters of an ended test
  function automatic void queue_close(string what);
    command_t command;
    test_active = 1'b0;
    reports_open = 1'b0;
    reports_close_cycle = cycle;
    command = '0;
    for (int op = OP_REPORTS; op <= OP_COUNTERS; op++) begin
      command.op = op;
      queue_command(command, what);
    end
  endfunction

  function automatic void store_short();
    for (int p = 0; p < short_patterns; p++) begin
      queue_write((SHORT_SEED_BASE + p) % 512, short_seed(p));
      queue_write(ADDR_SIGNATURE + (SHORT_SIGNATURE_BASE + p) % 256, 0);
    end
  endfunction

  // the other limit stays at its reset value
  function automatic void set_limit(bit hard, int limit);
    short_hard = hard;
    short_limit = limit;
    queue_write(ADDR_WATCHDOG, hard ? WATCHDOG_RESET : limit);
    queue_write(ADDR_HARD_LIMIT, hard ? limit : HARD_LIMIT_RESET);
  endfunction

  function automatic void program_short(int length, int patterns);
    logic [127:0] state;
    short_patterns = patterns;
    queue_write(ADDR_GROUP, SHORT_GROUP);
    queue_write(ADDR_LENGTH, length);
    queue_write(ADDR_PATTERNS, patterns - 1);
    queue_write(ADDR_SEED_BASE, SHORT_SEED_BASE);
    queue_write(ADDR_SIGNATURE_BASE, SHORT_SIGNATURE_BASE);
    queue_write(ADDR_THRESHOLD, 0);
    store_short();
    for (int p = 0; p <= patterns; p++) begin
      state = short_seed(p);
      for (int k = 0; k < length; k++) begin
        test_stimulus[p * length + k] = p < patterns ? phase_shift(state) : '0;
        state = lfsr_step(state);
      end
    end
    prepared_total = (patterns + 1) * length;
    freeze_responses = 1'b1;
  endfunction

  function automatic int outside_core();
    for (int core = 63; core >= 0; core--) if (lane_of_core(core) < 0) return core;
    return 0;
  endfunction

  function automatic logic [25:0] probe_header(int core, int index);
    return header(KIND_RESPONSE, core, 0, test_tag, index, 0);
  endfunction

  // requests are served ahead of the ingress, so a flit may be due in the cycle that schedules it
  function automatic void send_at(int due, logic [25:0] hdr, logic [255:0] data, bit modelled);
    timed_t timed;
    int place;
    if (due < cycle) fail($sformatf("bench: flit for cycle %0d scheduled in cycle %0d", due, cycle));
    timed.hdr = hdr;
    timed.data = data;
    timed.due = due;
    timed.modelled = modelled;
    place = timed_flits.size();
    while (place > 0 && timed_flits[place - 1].due > due) place--;
    if (place > 0 && timed_flits[place - 1].due == due) fail($sformatf("bench: two flits for cycle %0d", due));
    timed_flits.insert(place, timed);
  endfunction

  function automatic void write_at(int due, int address, logic [127:0] value);
    send_at(due, header(KIND_WRITE, CP_CORE, 0, 0, address, 0), 256'(value), 1'b0);
  endfunction

  // STATUS after an ending
  function automatic logic [15:0] ended_status(bit done, bit aborted, bit bist_abort, bit silent, bit hard, bit lane_fail);
    logic [15:0] value;
    value = expected_status();
    value[0] = 1'b0;
    value[1] = done;
    value[4] = aborted;
    value[5] = bist_abort;
    value[9] = silent;
    value[11] = lane_fail;
    value[15] = hard;
    return value;
  endfunction

  function automatic void model_ending(bit done, bit aborted, bit bist_abort, bit silent, bit hard);
    test_active = 1'b0;
    st_done = done;
    st_aborted = aborted;
    st_bist_abort = bist_abort;
    st_silent = silent;
    st_hard = hard;
  endfunction

  // lanes owing the oldest slice
  function automatic void expect_lane_timeouts();
    int owing;
    owing = 0;
    for (int j = 0; j < LANES; j++) if (lane_next[j] == votes) owing++;
    if (owing == LANES) fail("bench: every lane owes the oldest slice");
    for (int j = 0; j < LANES; j++)
      if (lane_next[j] == votes) extra_reports.push_back(report_code(2, reg_lane_core[j], pattern_of(votes)));
    timeout_reports = owing;
  endfunction

  function automatic void check_one_per_cycle(string what);
    for (int i = 1; i < report_cycles.size(); i++)
      if (report_cycles[i] != report_cycles[i - 1] + 1)
        fail($sformatf("%s: fault reports in cycles %0d and %0d, expected one per cycle", what, report_cycles[i - 1], report_cycles[i]));
  endfunction

  // a ternary of string literals would pad the shorter one
  function automatic string limit_name(bit hard);
    if (hard) return "HARD_LIMIT";
    return "WATCHDOG";
  endfunction

  function automatic string scene_text(int scene);
    case (scene)
      SCENE_SILENT: return $sformatf("%s %0d with no lane answering", limit_name(short_hard), short_limit);
      SCENE_LAST: return "the last response";
      default: return $sformatf("%s %0d with lane 0 silent from slice 3", limit_name(short_hard), short_limit);
    endcase
  endfunction

  // The anchor is the edge of stimulus flit 0 when nobody answers, otherwise the sampling edge of the last
  // response, sent here: lane LANES-1 for the last slice, or lane 0 for slice 2. The other edges are given from
  // it, NONE where absent.
  function automatic void schedule_short(int scene, int end_at, int abort_at, int probe_at, int probe_core);
    short_anchor = scene == SCENE_SILENT ? stim_cycle[0] - 1 : cycle + 4;
    if (scene != SCENE_SILENT)
      send_at(short_anchor, probe_header(reg_lane_core[scene == SCENE_LAST ? LANES - 1 : 0], scene == SCENE_LAST ? test_total - 1 : 2), '0, 1'b1);
    short_latest = short_anchor;
    if (end_at != NONE) begin
      test_end_edge = short_anchor + end_at;
      test_end_what = scene_text(scene);
      for (int n = 0; n < test_sent; n++)
        if (stim_cycle[n] > test_end_edge)
          fail($sformatf("stimulus flit %0d left at edge %0d, after the test ended at edge %0d (%s)", n, stim_cycle[n] - 1, test_end_edge, test_end_what));
      if (test_end_edge > short_latest) short_latest = test_end_edge;
    end
    if (abort_at != NONE) begin
      write_at(short_anchor + abort_at - 2, ADDR_CONTROL, 2);
      if (short_anchor + abort_at > short_latest) short_latest = short_anchor + abort_at;
    end
    if (probe_at != NONE) begin
      send_at(short_anchor + probe_at - 1, probe_header(probe_core, 5), '0, 1'b0);
      if (short_anchor + probe_at > short_latest) short_latest = short_anchor + probe_at;
    end
  endfunction

  // The interface ties an expiry to the oldest slice's send or the last vote, and a natural end to the last
  // vote, none of which is seen at the ports, so the edge of such an ending is found with an abort swept
  // across it. An abort that takes effect before the edge ends the test alone, and one at the edge or later
  // leaves the other ending alone. The sweep stops one edge past the first such outcome.
  function automatic void judge_sweep(int scene, bit first, int abort_at, logic [15:0] status);
    logic [15:0] by_abort;
    logic [15:0] by_ending;
    bit ended;
    string what;
    what = $sformatf("%s and an abort %0d edges from it", scene_text(scene), abort_at);
    by_abort = ended_status(0, 1, 0, 0, 0, 0);
    by_ending = ended_status(scene == SCENE_LAST, scene != SCENE_LAST, 0, scene == SCENE_SILENT, scene != SCENE_LAST && short_hard,
                             scene == SCENE_LANE_STOP);
    if (status === by_ending) ended = 1'b1;
    else if (status === by_abort) ended = 1'b0;
    else if (scene == SCENE_LAST) fail($sformatf("%s: STATUS 0x%04h, expected 0x%04h (abort alone) or 0x%04h (natural end alone)", what, status, by_abort, by_ending));
    else fail($sformatf("%s: STATUS 0x%04h, expected 0x%04h (abort alone) or 0x%04h (expiry alone)", what, status, by_abort, by_ending));
    if (ended && first) fail($sformatf("%s: the test ended before the abort, too soon for the sweep", what));
    if (!ended && sweep_found) fail($sformatf("%s: the abort ended the test one edge after the other ending", what));
    if (ended && scene == SCENE_LANE_STOP) expect_lane_timeouts();
    model_ending(ended && scene == SCENE_LAST, !ended || scene != SCENE_LAST, 0, ended && scene == SCENE_SILENT,
                 ended && short_hard && scene != SCENE_LAST);
    queue_close(what);
    if (sweep_found) begin
      sweep_stop = 1'b1;
      $display("%s: ends %0d edges from it", scene_text(scene), sweep_offset);
    end else if (ended) begin
      sweep_found = 1'b1;
      sweep_offset = abort_at;
    end
  endfunction

  function automatic string after_text(int variant);
    string what;
    case (variant)
      0, 1: what = "responses after the expiry";
      2, 3: what = "abort after the expiry";
      4: what = "BIST start after the expiry";
      5: what = "start while the timeout reports leave";
      default: what = "start one edge after the last timeout report";
    endcase
    return $sformatf("%s of %s 100", what, limit_name(variant == 1 || variant == 3));
  endfunction

  // actions in the cycle after the first kind 2 report
  // The last report is sent at edge seen + LANES - 3.
  function automatic void after_act(int variant, int seen);
    if (cycle != seen + 1) fail($sformatf("bench: %s: scheduled in cycle %0d, due in %0d", after_text(variant), cycle, seen + 1));
    expect_lane_timeouts();
    model_ending(0, 1, 0, 0, short_hard);
    st_lane_fail = 1'b1;
    case (variant)
      0, 1: begin
        void'(queue_read(ADDR_STATUS, CHECK_MODEL, {after_text(variant), ", STATUS read 2 edges after the first report"}));
        for (int j = 0; j < LANES - 1; j++) send_at(seen + 2 + j, probe_header(reg_lane_core[j], test_length), '1, 1'b1);
      end
      2, 3: write_at(seen + 1, ADDR_CONTROL, 2);
      4: mbist_level = 1'b1;
      5: begin
        write_at(seen + 1, ADDR_CONTROL, 1 | (1 << 2));
        st_start_rejected = 1'b1;
      end
      default: write_at(seen + LANES - 4, ADDR_CONTROL, 1 | (2 << 2));
    endcase
  endfunction

  // reports checked, and the new test of the last variant started
  function automatic void after_end(int variant);
    string what;
    what = after_text(variant);
    check_one_per_cycle(what);
    if (variant == 6) begin
      if (report_cycles.size() != LANES - 1)
        fail($sformatf("%s: %0d timeout reports by cycle %0d, expected %0d", what, report_cycles.size(), cycle, LANES - 1));
      what = $sformatf("%s, STATUS of the test started at edge %0d, the last report sent at edge %0d", what, cycle, report_cycles[LANES - 2] - 1);
      compare_reports(1'b0, what);
      discard_router();
      activate_test(2);
      void'(queue_read(ADDR_STATUS, CHECK_MODEL, what));
    end
  endfunction

  // LANE_CORE writes around the timeout reports of an expiry
  // Variant 0 writes nothing and gives the lane reported last, the number of reports and the cycles from the
  // last answer to the first report. The other variants write that lane with the edge of effect taken from them.
  function automatic int write_offset(int variant);
    case (variant)
      1: return 0;
      2: return -1;
      3: return expiry_reports - 1;
      default: return expiry_reports;
    endcase
  endfunction

  function automatic string write_text(int variant);
    string when;
    case (variant)
      0: return $sformatf("timeout reports of %s 100 with no register write", limit_name(short_hard));
      1: when = "the first timeout report";
      2: when = "the expiry";
      3: when = "the last timeout report";
      default: when = "the edge after the last timeout report";
    endcase
    return $sformatf("LANE_CORE %0d written to take effect at %s of %s 100", expiry_lane, when, limit_name(short_hard));
  endfunction

  // The write that is taken is sent unmodelled and modelled once the reports have left, because the model
  // changes LANE_CORE when the write is sent and would judge the last report against the new core.
  function automatic void plan_write(int variant);
    expiry_anchor = cp_send_cycle[cp_send_cycle.size() - 1];
    if (variant == 0) return;
    expiry_write_edge = expiry_anchor + expiry_lead - 1 + write_offset(variant);
    send_at(expiry_write_edge - WRITE_EDGES, header(KIND_WRITE, CP_CORE, 0, 0, ADDR_LANE_CORE + expiry_lane, 0),
            256'(outside_core()), variant < 4);
  endfunction

  function automatic void act_write(int variant, int seen);
    if (cycle != seen + 1) fail($sformatf("bench: %s: scheduled in cycle %0d, due in %0d", write_text(variant), cycle, seen + 1));
    if (variant > 0 && seen != expiry_anchor + expiry_lead)
      fail($sformatf("%s: first timeout report %0d cycles after the last answer, %0d in the test without a write",
                     write_text(variant), seen - expiry_anchor, expiry_lead));
    expect_lane_timeouts();
    model_ending(0, 1, 0, 0, short_hard);
    st_lane_fail = 1'b1;
  endfunction

  function automatic void end_write(int variant);
    string what;
    int last;
    int expected;
    int core;
    what = write_text(variant);
    check_one_per_cycle(what);
    if (report_cycles.size() != timeout_reports)
      fail($sformatf("%s: %0d timeout reports by cycle %0d, expected %0d", what, report_cycles.size(), cycle, timeout_reports));
    last = reports_seen[reports_seen.size() - 1];

    // the lane reported last, from the test without a write
    if (variant == 0) begin
      expiry_lead = first_timeout_report - expiry_anchor;
      expiry_reports = timeout_reports;
      expiry_core = (last >> 8) & 63;
      expiry_lane = lane_of_core(expiry_core);
      $display("%s: lane %0d reported last, %0d reports from %0d cycles after the last answer", what, expiry_lane, expiry_reports, expiry_lead);
      queue_close(what);
      return;
    end

    expected = report_code(2, expiry_core, pattern_of(votes));
    if (last != expected) fail($sformatf("%s: last timeout report %s, expected %s", what, report_text(last), report_text(expected)));
    if (variant == 4) begin
      core = outside_core();
      model_write(ADDR_LANE_CORE + expiry_lane, core);
      if (reg_lane_core[expiry_lane] != core || st_write_rejected) fail({"bench: ", what, ": write not taken by the model"});
    end else if (reg_lane_core[expiry_lane] != expiry_core || !st_write_rejected) begin
      fail({"bench: ", what, ": write not dropped by the model"});
    end
    queue_close(what);
    void'(queue_read(ADDR_LANE_CORE + expiry_lane, CHECK_VALUE, what, 64'(reg_lane_core[expiry_lane])));

    // back to the lane's own core
    if (variant == 4) queue_write(ADDR_LANE_CORE + expiry_lane, expiry_core);
    else queue_write(ADDR_STATUS, 16'h0080);
    void'(queue_read(ADDR_STATUS, CHECK_MODEL, {what, ", after the write"}));
  endfunction

  function automatic void serve_request();
    int a;
    int b;
    int c;
    int d;
    int e;
    a = request_args[0];
    b = request_args[1];
    c = request_args[2];
    d = request_args[3];
    e = request_args[4];
    case (request_op)
      REQ_PROGRAM: program_short(a, b);
      REQ_LIMIT: set_limit(a, b);
      REQ_STORES: store_short();
      REQ_START: begin
        discard_router();
        queue_write(ADDR_CONTROL, 1 | (a << 2));
      end
      REQ_ANSWER: queue_answers(a);
      REQ_SCHEDULE: schedule_short(a, b, c, d, e);
      REQ_BIST: begin
        // the model leaves the BIST start to the run, so it must not abort the test itself
        if (cycle != a) fail($sformatf("bench: mbist_start due in cycle %0d raised in cycle %0d", a, cycle));
        if (test_sent != test_total) fail("bench: stimulus still leaving at the BIST start");
        test_active = 1'b0;
        mbist_level = 1'b1;
      end
      REQ_BIST_OFF: begin
        mbist_level = 1'b0;
        if (bist_start_cycle != a) fail($sformatf("bench: BIST run started in cycle %0d, due in %0d", bist_start_cycle, a));
      end
      REQ_READ: request_result = queue_read(a, b, request_text);
      REQ_JUDGE: judge_sweep(a, b, c, d);
      REQ_CLOSE: begin
        if (request_args[5]) expect_lane_timeouts();
        model_ending(a, b, c, d, e);
        queue_close(request_text);
      end
      REQ_AFTER_ACT: after_act(a, b);
      REQ_AFTER_END: after_end(a);
      REQ_WRITE: queue_write(a, b);
      REQ_WRITE_PLAN: plan_write(a);
      REQ_WRITE_ACT: act_write(a, b);
      REQ_WRITE_END: end_write(a);
      default: begin
        discard_router();
        freeze_responses = 1'b0;
      end
    endcase
    request_op = 0;
  endfunction

  task automatic ask(int op, int a = 0, int b = 0, int c = 0, int d = 0, int e = 0, int f = 0);
    request_args = '{a, b, c, d, e, f};
    request_op = op;
    while (request_op != 0) @(posedge clk);
  endtask

  function automatic bit reached(int kind, int value);
    case (kind)
      UNTIL_CYCLE: return cycle >= value;
      UNTIL_IDLE: return cp_idle;
      UNTIL_SENT: return test_sent >= value;
      UNTIL_VOTES: return votes >= value;
      UNTIL_REPLY: return reply_id == value;
      UNTIL_REPORT: return first_timeout_report >= 0;
      default: return bist_state == BIST_DONE;
    endcase
  endfunction

  // returns at the rising edge after the falling edge at which the condition was met
  task automatic hold(int kind, int value, string what);
    deadline = cycle + (kind == UNTIL_CYCLE ? value - cycle : 0) + 2 * BIST_EDGES;
    phase = what;
    while (!reached(kind, value)) @(posedge clk);
    deadline = 0;
  endtask

  // one short test, STATUS read at its end
  task automatic trial(int scene, int tag, int end_at, int abort_at, int bist_at, int probe_at, int probe_core,
                       output logic [15:0] status);
    ask(REQ_START, tag);
    hold(UNTIL_IDLE, 0, "starting a short test");
    if (!test_active) fail("bench: start of a short test not modelled");
    hold(UNTIL_SENT, scene == SCENE_SILENT ? 1 : scene == SCENE_LAST ? test_total : test_length, "waiting for stimulus");
    if (scene != SCENE_SILENT) begin
      ask(REQ_ANSWER, scene);
      hold(UNTIL_IDLE, 0, "answering");
    end
    ask(REQ_SCHEDULE, scene, end_at, abort_at, probe_at, probe_core);
    if (bist_at != NONE) begin
      hold(UNTIL_CYCLE, short_anchor + bist_at - 2, "waiting to raise mbist_start");
      ask(REQ_BIST, short_anchor + bist_at - 1);
      hold(UNTIL_BIST_DONE, 0, "waiting for mbist_done");
      ask(REQ_BIST_OFF, short_anchor + bist_at - 1);
    end
    hold(UNTIL_CYCLE, short_latest + 24, "waiting for the end of a short test");
    ask(REQ_READ, ADDR_STATUS, CHECK_NONE);
    hold(UNTIL_REPLY, request_result, "reading STATUS");
    status = reply_value[15:0];
  endtask

  // the edge of an expiry or natural end from the scene's anchor
  task automatic locate(int scene, int first, int last, output int offset);
    logic [15:0] status;
    int base;
    base = scene == SCENE_LAST ? 0 : short_limit;
    sweep_found = 1'b0;
    sweep_stop = 1'b0;
    for (int step = first; step <= last && !sweep_stop; step++) begin
      trial(scene, step & 3, NONE, base + step, NONE, NONE, 0, status);
      ask(REQ_JUDGE, scene, step == first, base + step, status);
      hold(UNTIL_IDLE, 0, "closing a short test");
    end
    if (!sweep_found) fail($sformatf("%s: no ending within %0d edges of it", scene_text(scene), base + last));
    offset = sweep_offset;
  endtask

  task automatic run_expiry_flits();
    logic [15:0] status;
    int offset;
    ask(REQ_PROGRAM, 10, 2);
    for (int hard = 0; hard < 2; hard++) begin
      ask(REQ_LIMIT, hard, 100);
      locate(SCENE_SILENT, -3, 8, offset);

      // a limit of 3 ends the test while stimulus still streams
      ask(REQ_LIMIT, hard, 3);
      trial(SCENE_SILENT, hard + 1, offset - 97, NONE, NONE, NONE, 0, status);
      request_text = scene_text(SCENE_SILENT);
      $display("%s: %0d stimulus flits before the expiry", request_text, test_sent);
      if (test_sent >= test_total) fail({"bench: ", request_text, ": every stimulus flit left before the expiry"});
      ask(REQ_CLOSE, 0, 1, 0, 1, hard);
      hold(UNTIL_IDLE, 0, request_text);
    end
    ask(REQ_FINISH);
  endtask

  task automatic run_after_expiry();
    int seen;
    ask(REQ_PROGRAM, 4, 1);
    for (int variant = 0; variant < 7; variant++) begin
      ask(REQ_LIMIT, variant == 1 || variant == 3, 100);
      ask(REQ_START, variant % 4);
      hold(UNTIL_IDLE, 0, "starting a short test");
      if (!test_active) fail("bench: start of a short test not modelled");
      hold(UNTIL_SENT, test_length + 1, "waiting for stimulus");
      ask(REQ_ANSWER, SCENE_REPORTS);
      hold(UNTIL_IDLE, 0, "answering");
      hold(UNTIL_REPORT, 0, "waiting for the first timeout report");
      seen = first_timeout_report;
      ask(REQ_AFTER_ACT, variant, seen);
      if (variant == 4) begin
        hold(UNTIL_BIST_DONE, 0, "waiting for mbist_done");
        ask(REQ_BIST_OFF, seen + 1);
      end
      hold(UNTIL_CYCLE, variant == 6 ? seen + LANES - 3 : seen + LANES + 24, "waiting for the timeout reports");
      ask(REQ_AFTER_END, variant);
      if (variant == 6) begin
        hold(UNTIL_SENT, test_total, "waiting for stimulus");
        ask(REQ_ANSWER, SCENE_ALL);
        hold(UNTIL_VOTES, test_total, "waiting for the last slice");
        for (int polls = 0; polls == 0 || reply_value[0]; polls++) begin
          if (polls > 20) fail({after_text(variant), ": the new test did not end"});
          ask(REQ_READ, ADDR_STATUS, CHECK_NONE);
          hold(UNTIL_REPLY, request_result, "waiting for the end of the new test");
        end
      end
      request_text = variant == 6 ? {after_text(variant), ", the new test"} : after_text(variant);
      ask(REQ_CLOSE, variant == 6, variant != 6, 0, 0, variant != 6 && short_hard);
      if (variant == 4) ask(REQ_STORES);
      if (variant == 5) ask(REQ_WRITE, ADDR_STATUS, 16'h0040);
      hold(UNTIL_IDLE, 0, request_text);
    end
    ask(REQ_FINISH);
  endtask

  task automatic run_expiry_write();
    int seen;
    ask(REQ_PROGRAM, 6, 1);
    ask(REQ_LIMIT, 0, 100);
    for (int variant = 0; variant < 5; variant++) begin
      ask(REQ_START, variant % 4);
      hold(UNTIL_IDLE, 0, "starting a short test");
      if (!test_active) fail("bench: start of a short test not modelled");
      hold(UNTIL_SENT, test_total, "waiting for stimulus");
      ask(REQ_ANSWER, SCENE_LEAD);
      hold(UNTIL_IDLE, 0, "answering");
      ask(REQ_WRITE_PLAN, variant);
      hold(UNTIL_REPORT, 0, "waiting for the first timeout report");
      seen = first_timeout_report;
      ask(REQ_WRITE_ACT, variant, seen);
      hold(UNTIL_CYCLE, seen + LANES + 24, "waiting for the timeout reports");
      ask(REQ_WRITE_END, variant);
      hold(UNTIL_IDLE, 0, write_text(variant));
    end
    ask(REQ_FINISH);
  endtask

  task automatic run_two_endings();
    logic [15:0] status;
    int scene;
    int offset;
    ask(REQ_PROGRAM, 4, 1);

    // last vote, then hard limit, against CONTROL.abort and then mbist_start
    for (int part = 0; part < 2; part++) begin
      scene = part ? SCENE_LANE_STOP : SCENE_LAST;
      ask(REQ_LIMIT, part, part ? 60 : WATCHDOG_RESET);
      locate(scene, part ? -1 : 3, part ? 20 : 40, offset);
      for (int step = -1; step <= 1 - part; step++) begin
        trial(scene, step + 2, NONE, NONE, offset + step, NONE, 0, status);
        request_text = $sformatf("%s and mbist_start taking effect %0d edges from it", scene_text(scene), offset + step);
        ask(REQ_CLOSE, step >= 0 && part == 0, step < 0 || part == 1, step < 0, 0, step >= 0 && part == 1, step >= 0 && part == 1);
        ask(REQ_STORES);
        hold(UNTIL_IDLE, 0, request_text);
      end
    end
    ask(REQ_FINISH);
  endtask

  // a response in decode at the edge at which a test ends, from a lane's core with a wrong index or from a
  // core outside the group
  task automatic run_stale_decode();
    logic [15:0] status;
    int scene;
    int offset;
    int core;
    ask(REQ_PROGRAM, 4, 1);

    ask(REQ_LIMIT, 0, WATCHDOG_RESET);
    for (int variant = 0; variant < 4; variant++) begin
      core = variant % 2 ? outside_core() : reg_lane_core[0];
      trial(SCENE_SILENT, variant, 30, variant < 2 ? 30 : NONE, variant < 2 ? NONE : 30, 30, core, status);
      if (variant < 2) request_text = $sformatf("response from core %0d in decode as CONTROL.abort takes effect", core);
      else request_text = $sformatf("response from core %0d in decode as mbist_start takes effect", core);
      expected_stale++;
      ask(REQ_CLOSE, 0, 1, variant >= 2, 0, 0);
      if (variant >= 2) ask(REQ_STORES);
      hold(UNTIL_IDLE, 0, request_text);
    end

    // in decode at a watchdog expiry and at the natural end, and one edge before each from outside the group
    for (int part = 0; part < 2; part++) begin
      scene = part ? SCENE_LAST : SCENE_SILENT;
      ask(REQ_LIMIT, 0, part ? WATCHDOG_RESET : 60);
      locate(scene, part ? 3 : -3, part ? 40 : 8, offset);
      for (int variant = 0; variant < 3; variant++) begin
        core = variant == 0 ? reg_lane_core[0] : outside_core();
        trial(scene, variant, offset, NONE, NONE, offset - variant / 2, core, status);
        request_text = $sformatf("%s, response from core %0d in decode %0d edges before the test ends", scene_text(scene), core, variant / 2);
        if (variant < 2) expected_stale++;
        else expected_outside++;
        ask(REQ_CLOSE, part, !part, 0, !part, 0);
        hold(UNTIL_IDLE, 0, request_text);
      end
    end
    ask(REQ_FINISH);
  endtask

  // the block and the bench back to their state after reset, between the tests of one run
  task automatic restart();
    wait_cp();
    reset_knobs();
    discard_router();
    noisy = 1'b0;
    use_seed_base = -1;
    use_signature_base = -1;
    use_watchdog = WATCHDOG_RESET;
    use_hard_limit = HARD_LIMIT_RESET;
    core_queue_limit = 4096;
    mbist_level = 1'b0;
    assert_reset(4, 1'b0);
    wait_reset_done();
  endtask

  initial begin : main
    int seed;
    int from;
    string tests [$];
    for (int s = 0; s < SLOTS; s++) begin
      core_input[s].delete();
      core_output[s].delete();
    end
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h2545_f491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    if (!$value$plusargs("test=%s", test_name)) fail("no +test= given");
    for (int id = 0; id < CASES; id++) load_case(id, case_name(id));

    // one test, or several separated by commas, each after a reset
    from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end

    // power-up reset
    repeat (6) @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    wait_reset_done();
    expect_reg(ADDR_LANE_COUNT, LANES, "LANE_COUNT against the bench");

    foreach (tests[i]) begin
      if (i > 0) restart();
      case (tests[i])
        "workload": run_workload();
        "faults": run_faults();
        "stalls": run_stalls();
        "config": run_config();
        "reset": run_reset();
        "errors": run_errors();
        "mbist": run_mbist();
        "order": run_order();
        "expiry_flits": run_expiry_flits();
        "after_expiry": run_after_expiry();
        "two_endings": run_two_endings();
        "expiry_write": run_expiry_write();
        "stale_decode": run_stale_decode();
        default: fail({"unknown test ", tests[i]});
      endcase

      wait_router_idle();
      if (test_active) fail("bench: a test is still running at the end of the run");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
