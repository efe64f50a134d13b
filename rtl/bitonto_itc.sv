module bitonto_itc #(
  parameter int LANES = 9
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         noc_rx_valid,
  input  logic [25:0]  noc_rx_hdr,
  input  logic [255:0] noc_rx_data,
  output logic         noc_rx_stop,
  output logic         noc_tx_valid,
  output logic [25:0]  noc_tx_hdr,
  output logic [255:0] noc_tx_data,
  input  logic         noc_tx_stop,
  output logic         fault_valid,
  output logic [1:0]   fault_kind,
  output logic [5:0]   fault_core,
  output logic [7:0]   fault_pattern,
  input  logic         scan_mode,
  input  logic         scan_en,
  // the chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail
);

  if (LANES != 5 && LANES != 7 && LANES != 9) begin : lanes_check
    $error("LANES must be 5, 7 or 9");
  end

  logic                 rst;

  // ingress and config pipe
  logic                 resp_valid;
  logic [LANES-1:0]     resp_lane;
  logic [9:0]           resp_index;
  logic [255:0]         rx_data;
  logic                 stale_drop;
  logic                 outside_drop;
  logic                 bad_kind;
  logic                 cfg_write;
  logic                 cfg_read;
  logic [9:0]           cfg_addr;
  logic [127:0]         cfg_data;
  logic [5:0]           cfg_core;

  // realign and lane buffers
  logic                 protocol_error;
  logic [LANES-1:0]     protocol_lane;
  logic                 vote;
  logic [LANES-1:0]     buffer_ce;
  logic                 buffer_we;
  logic [5:0]           buffer_addr;
  logic [255:0]         buffer_wdata;
  logic [LANES*256-1:0] buffer_rdata;
  logic [255:0]         bypass_data;
  logic [LANES-1:0]     bypass_lane;
  logic                 read_valid;
  logic [LANES-1:0]     lane_pending;
  logic [9:0]           vote_slice;

  // voter and compactor
  logic                 voted_valid;
  logic [255:0]         voted_slice;
  logic                 voted_counted;
  logic                 voted_pattern_last;
  logic [7:0]           voted_pattern;
  logic [LANES*24-1:0]  disagree_count;
  logic [LANES-1:0]     threshold_hit;
  logic [7:0]           threshold_pattern;
  logic                 mismatch;
  logic [7:0]           mismatch_pattern;
  logic                 compactor_idle;

  // sequencer
  logic                 start;
  logic                 flush;
  logic                 queue_flush;
  logic                 running;
  logic                 issue_allow;
  logic [1:0]           test_tag;
  logic [3:0]           group;
  logic [9:0]           length;
  logic [7:0]           patterns;
  logic [8:0]           seed_base;
  logic [7:0]           signature_base;
  logic [23:0]          threshold;
  logic [LANES*6-1:0]   lane_core;
  logic                 read_counted;
  logic                 read_pattern_last;
  logic [7:0]           read_pattern;
  logic                 reply_valid;
  logic [5:0]           reply_core;
  logic [9:0]           reply_index;
  logic [23:0]          reply_data;

  // stimulus and egress
  logic                 seed_take;
  logic                 seed_ready;
  logic [127:0]         seed;
  logic                 stim_valid;
  logic [255:0]         stim_data;
  logic [9:0]           stim_index;
  logic                 stim_last;
  logic                 stim_take;
  logic                 reply_take;
  logic                 reply_left;
  logic                 tx_stopped;
  logic [9:0]           sent_count;

  // memory bist
  logic                 bist_start;
  logic                 bist_busy;
  logic                 stop_request;
  logic                 bist_active;
  logic                 lane_ce;
  logic                 store_ce;
  logic                 bist_we;
  logic [7:0]           bist_addr;
  logic                 bist_data;
  logic                 lane_check;
  logic                 store_check;
  logic                 bist_clear;
  logic [LANES+2:0]     bist_fail;
  logic [LANES+2:0]     bist_result;

  assign scan_out = '0;

  reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_mode(scan_mode),
    .rst      (rst)
  );

  noc_ingress #(
    .LANES(LANES)
  ) u_ingress (
    .clk         (clk),
    .rst         (rst),
    .noc_rx_valid(noc_rx_valid),
    .noc_rx_hdr  (noc_rx_hdr),
    .noc_rx_data (noc_rx_data),
    .noc_rx_stop (noc_rx_stop),
    .stop_request(stop_request),
    .running     (running),
    .flush       (flush),
    .test_tag    (test_tag),
    .lane_core   (lane_core),
    .resp_valid  (resp_valid),
    .resp_lane   (resp_lane),
    .resp_index  (resp_index),
    .rx_data     (rx_data),
    .stale_drop  (stale_drop),
    .outside_drop(outside_drop),
    .bad_kind    (bad_kind),
    .cfg_write   (cfg_write),
    .cfg_read    (cfg_read),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .cfg_core    (cfg_core)
  );

  realign #(
    .LANES(LANES)
  ) u_realign (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .flush         (flush),
    .resp_valid    (resp_valid),
    .resp_lane     (resp_lane),
    .resp_index    (resp_index),
    .rx_data       (rx_data),
    .sent_count    (sent_count),
    .protocol_error(protocol_error),
    .protocol_lane (protocol_lane),
    .vote          (vote),
    .buffer_ce     (buffer_ce),
    .buffer_we     (buffer_we),
    .buffer_addr   (buffer_addr),
    .buffer_wdata  (buffer_wdata),
    .bypass_data   (bypass_data),
    .bypass_lane   (bypass_lane),
    .read_valid    (read_valid),
    .lane_pending  (lane_pending),
    .vote_slice    (vote_slice)
  );

  for (genvar j = 0; j < LANES; j++) begin : lane
    lane_buffer u_buffer (
      .clk        (clk),
      .ce         (buffer_ce[j]),
      .we         (buffer_we),
      .addr       (buffer_addr),
      .wdata      (buffer_wdata),
      .rdata      (buffer_rdata[j*256 +: 256]),
      .bist_active(bist_active),
      .bist_ce    (lane_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr[5:0]),
      .bist_data  (bist_data),
      .bist_check (lane_check),
      .bist_clear (bist_clear),
      .bist_fail  (bist_fail[j])
    );
  end

  voter #(
    .LANES(LANES)
  ) u_voter (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .buffer_rdata      (buffer_rdata),
    .bypass_data       (bypass_data),
    .bypass_lane       (bypass_lane),
    .read_valid        (read_valid),
    .read_counted      (read_counted),
    .read_pattern_last (read_pattern_last),
    .read_pattern      (read_pattern),
    .flush             (flush),
    .clear_counts      (start),
    .config_strobe     (cfg_write),
    .threshold         (threshold),
    .voted_valid       (voted_valid),
    .voted_slice       (voted_slice),
    .voted_counted     (voted_counted),
    .voted_pattern_last(voted_pattern_last),
    .voted_pattern     (voted_pattern),
    .disagree_count    (disagree_count),
    .threshold_hit     (threshold_hit),
    .threshold_pattern (threshold_pattern)
  );

  compactor u_compactor (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .voted_valid       (voted_valid),
    .voted_slice       (voted_slice),
    .voted_counted     (voted_counted),
    .voted_pattern_last(voted_pattern_last),
    .voted_pattern     (voted_pattern),
    .start             (start),
    .flush             (flush),
    .signature_base    (signature_base),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data[63:0]),
    .store_write_enable(!running),
    .mismatch          (mismatch),
    .mismatch_pattern  (mismatch_pattern),
    .idle              (compactor_idle),
    .bist_active       (bist_active),
    .bist_ce           (store_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_check        (store_check),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[LANES+2])
  );

  seed_store u_seed_store (
    .clk               (clk),
    .rst               (rst),
    .start             (start),
    .seed_base         (seed_base),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .store_write_enable(!running),
    .seed_take         (seed_take),
    .seed_ready        (seed_ready),
    .seed              (seed),
    .bist_active       (bist_active),
    .bist_ce           (store_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_check        (store_check),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[LANES+1:LANES])
  );

  decompressor u_decompressor (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .start     (start),
    .running   (running),
    .length    (length),
    .patterns  (patterns),
    .seed      (seed),
    .seed_ready(seed_ready),
    .seed_take (seed_take),
    .stim_take (stim_take),
    .stim_valid(stim_valid),
    .stim_data (stim_data),
    .stim_index(stim_index),
    .stim_last (stim_last)
  );

  noc_egress u_egress (
    .clk         (clk),
    .rst         (rst),
    .start       (start),
    .flush       (queue_flush),
    .noc_tx_valid(noc_tx_valid),
    .noc_tx_hdr  (noc_tx_hdr),
    .noc_tx_data (noc_tx_data),
    .noc_tx_stop (noc_tx_stop),
    .tx_stopped  (tx_stopped),
    .reply_valid (reply_valid),
    .reply_core  (reply_core),
    .reply_index (reply_index),
    .reply_data  (reply_data),
    .reply_take  (reply_take),
    .reply_left  (reply_left),
    .issue_allow (issue_allow),
    .stim_valid  (stim_valid),
    .stim_data   (stim_data),
    .stim_index  (stim_index),
    .stim_last   (stim_last),
    .group       (group),
    .tag         (test_tag),
    .stim_take   (stim_take),
    .sent_count  (sent_count)
  );

  sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .cfg_write        (cfg_write),
    .cfg_read         (cfg_read),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data[23:0]),
    .cfg_core         (cfg_core),
    .stale_drop       (stale_drop),
    .outside_drop     (outside_drop),
    .bad_kind         (bad_kind),
    .protocol_error   (protocol_error),
    .protocol_lane    (protocol_lane),
    .vote             (vote),
    .read_valid       (read_valid),
    .lane_pending     (lane_pending),
    .vote_slice       (vote_slice),
    .disagree_count   (disagree_count),
    .threshold_hit    (threshold_hit),
    .threshold_pattern(threshold_pattern),
    .mismatch         (mismatch),
    .mismatch_pattern (mismatch_pattern),
    .compactor_idle   (compactor_idle),
    .stim_index       (stim_index),
    .sent_count       (sent_count),
    .tx_stopped       (tx_stopped),
    .reply_take       (reply_take),
    .reply_left       (reply_left),
    .bist_start       (bist_start),
    .bist_busy        (bist_busy),
    .bist_active      (bist_active),
    .bist_result      (bist_result),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .start            (start),
    .flush            (flush),
    .queue_flush      (queue_flush),
    .running          (running),
    .issue_allow      (issue_allow),
    .test_tag         (test_tag),
    .group            (group),
    .length           (length),
    .patterns         (patterns),
    .seed_base        (seed_base),
    .signature_base   (signature_base),
    .threshold        (threshold),
    .lane_core        (lane_core),
    .read_counted     (read_counted),
    .read_pattern_last(read_pattern_last),
    .read_pattern     (read_pattern),
    .reply_valid      (reply_valid),
    .reply_core       (reply_core),
    .reply_index      (reply_index),
    .reply_data       (reply_data),
    .fault_valid      (fault_valid),
    .fault_kind       (fault_kind),
    .fault_core       (fault_core),
    .fault_pattern    (fault_pattern)
  );

  mbist #(
    .LANES(LANES)
  ) u_mbist (
    .clk         (clk),
    .rst         (rst),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .run_start   (bist_start),
    .busy        (bist_busy),
    .stop_request(stop_request),
    .bist_active (bist_active),
    .lane_ce     (lane_ce),
    .store_ce    (store_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .lane_check  (lane_check),
    .store_check (store_check),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail),
    .result      (bist_result)
  );

endmodule
