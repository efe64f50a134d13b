module realign #(
  parameter int LANES = 7
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             flush,
  input  logic             resp_valid,
  input  logic [LANES-1:0] resp_lane,
  input  logic [9:0]       resp_index,
  input  logic [255:0]     rx_data,
  input  logic [9:0]       sent_count,
  output logic             protocol_error,
  output logic [LANES-1:0] protocol_lane,
  output logic             vote,
  output logic [LANES-1:0] buffer_ce,
  output logic             buffer_we,
  output logic [5:0]       buffer_addr,
  output logic [255:0]     buffer_wdata,
  output logic [255:0]     bypass_data,
  output logic [LANES-1:0] bypass_lane,
  output logic             read_valid,
  output logic [LANES-1:0] lane_pending,
  output logic [9:0]       vote_slice
);

  logic [LANES-1:0][9:0] progress;
  logic [LANES-1:0]      lane_hit;
  logic [LANES-1:0]      index_match;
  logic [LANES-1:0]      accept_lane;
  logic                  accept;
  logic                  complete;
  logic [LANES-1:0]      issue_lane;
  logic                  bypass_clk;

  // slice check
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_hit[lane] = resp_valid && resp_lane[lane];
      index_match[lane] = resp_index == progress[lane] && progress[lane] != sent_count;
      lane_pending[lane] = progress[lane] == vote_slice;
    end
  end

  assign accept_lane = lane_hit & index_match;
  assign accept = accept_lane != '0;

  // a slice completes on the flit of the one lane that still owes it
  assign complete = accept && lane_pending == resp_lane;

  // progress table
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      for (int lane = 0; lane < LANES; lane++) begin
        progress[lane] <= '0;
      end
      vote_slice <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (accept_lane[lane]) begin
          progress[lane] <= resp_index + 10'd1;
        end
      end
      if (complete) begin
        vote_slice <= vote_slice + 10'd1;
      end
    end
  end

  // protocol errors, with a flush dropping the response in decode
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      protocol_lane <= '0;
    end else begin
      protocol_lane <= lane_hit & ~index_match;
    end
  end

  assign protocol_error = protocol_lane != '0;

  // buffer access, write or vote read, with a flush dropping the response in decode
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      buffer_ce <= '0;
      vote <= 1'b0;
    end else begin
      buffer_ce <= complete ? ~resp_lane : accept_lane;
      vote <= complete;
    end
  end

  // the write address r_j mod 64 equals the vote address v mod 64 on completion
  always_ff @(posedge clk) begin
    buffer_we <= !complete;
    buffer_addr <= resp_index[5:0];
    buffer_wdata <= rx_data;
    issue_lane <= resp_lane;
  end

  // bypass register, with a flush dropping a read left in flight by an aborted test
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= vote;
    end
  end

  clock_gate u_bypass_gate (
    .clk        (clk),
    .enable     (vote),
    .test_enable(scan_en),
    .gated_clk  (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_data <= buffer_wdata;
    bypass_lane <= issue_lane;
  end

  // assertion guard
  // From a random start rst can be low and the registers hold anything until
  // the first reset, which the assertions therefore wait for.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
  end

  // single-port rule
  vote_excludes_bypass_lane: assert property (
    @(posedge clk) disable iff (rst || !reset_seen) !vote || (!buffer_we && (buffer_ce & issue_lane) == '0)
  );

  complete_at_vote_slice: assert property (
    @(posedge clk) disable iff (rst || !reset_seen) !complete || resp_index == vote_slice
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : window
    write_within_window: assert property (
      @(posedge clk) disable iff (rst || !reset_seen) !accept_lane[lane] || 10'(progress[lane] - vote_slice) < 10'd64
    );
  end

endmodule
