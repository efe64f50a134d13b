module voter #(
  parameter int LANES = 7
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [LANES*256-1:0] buffer_rdata,
  input  logic [255:0]         bypass_data,
  input  logic [LANES-1:0]     bypass_lane,
  input  logic                 read_valid,
  input  logic                 read_counted,
  input  logic                 read_pattern_last,
  input  logic [7:0]           read_pattern,
  input  logic                 flush,
  input  logic                 clear_counts,
  input  logic                 config_strobe,
  input  logic [23:0]          threshold,
  output logic                 voted_valid,
  output logic [255:0]         voted_slice,
  output logic                 voted_counted,
  output logic                 voted_pattern_last,
  output logic [7:0]           voted_pattern,
  output logic [LANES*24-1:0]  disagree_count,
  output logic [LANES-1:0]     threshold_hit,
  output logic [7:0]           threshold_pattern
);

  logic                         read_clk;
  logic                         vote_clk;
  logic                         group_clk;
  logic                         sum_clk;
  logic                         count_clk;

  logic [LANES-1:0][255:0]      read_data;
  logic                         read_loaded;
  logic                         loaded_counted;
  logic                         loaded_last;
  logic [7:0]                   loaded_pattern;

  logic [255:0]                 majority;
  logic [LANES-1:0][255:0]      flags;

  logic [LANES-1:0][7:0][5:0]   group_count;
  logic                         group_valid;
  logic [7:0]                   group_pattern;

  logic [LANES-1:0][8:0]        group_sum;
  logic [LANES-1:0][8:0]        slice_count;
  logic                         sum_valid;
  logic [7:0]                   sum_pattern;

  logic [LANES-1:0][24:0]       raised;
  logic [LANES-1:0][23:0]       count;
  logic [7:0]                   count_pattern;
  logic [LANES-1:0]             above;
  logic [LANES-1:0]             reported;

  function automatic logic [5:0] ones_in_group(input logic [31:0] bits);
    logic [5:0] total;
    total = '0;
    for (int index = 0; index < 32; index++) begin
      total = total + 6'(bits[index]);
    end
    return total;
  endfunction

  // read registers
  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_valid),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      read_data[lane] <= bypass_lane[lane] ? bypass_data : buffer_rdata[lane*256 +: 256];
    end
    loaded_counted <= read_counted;
    loaded_last <= read_pattern_last;
    loaded_pattern <= read_pattern;
  end

  // a flush drops slices that an aborted test left in the pipeline
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      read_loaded <= 1'b0;
    end else begin
      read_loaded <= read_valid;
    end
  end

  // majority and disagreement flags
  always_comb begin
    for (int position = 0; position < 256; position++) begin
      logic [3:0] ones;
      ones = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        ones = ones + 4'(read_data[lane][position]);
      end
      majority[position] = ones > 4'(LANES / 2);
    end
  end

  clock_gate u_vote_gate (
    .clk        (clk),
    .enable     (read_loaded),
    .test_enable(scan_en),
    .gated_clk  (vote_clk)
  );

  always_ff @(posedge vote_clk) begin
    voted_slice <= majority;
    for (int lane = 0; lane < LANES; lane++) begin
      flags[lane] <= read_data[lane] ^ majority;
    end
    voted_pattern_last <= loaded_last;
    voted_pattern <= loaded_pattern;
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      voted_valid <= 1'b0;
      voted_counted <= 1'b0;
    end else begin
      voted_valid <= read_loaded;
      voted_counted <= read_loaded && loaded_counted;
    end
  end

  // popcount in 32-bit groups, because a 128-bit count does not fit one cycle at the slow corner
  clock_gate u_group_gate (
    .clk        (clk),
    .enable     (voted_counted),
    .test_enable(scan_en),
    .gated_clk  (group_clk)
  );

  always_ff @(posedge group_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int group = 0; group < 8; group++) begin
        group_count[lane][group] <= ones_in_group(flags[lane][group*32 +: 32]);
      end
    end
    group_pattern <= voted_pattern;
  end

  // popcount, sum of groups
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      group_sum[lane] = '0;
      for (int group = 0; group < 8; group++) begin
        group_sum[lane] = group_sum[lane] + 9'(group_count[lane][group]);
      end
    end
  end

  clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (group_valid),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    slice_count <= group_sum;
    sum_pattern <= group_pattern;
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      group_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      group_valid <= voted_counted;
      sum_valid <= group_valid;
    end
  end

  // saturating counters
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      raised[lane] = {1'b0, count[lane]} + 25'(slice_count[lane]);
    end
  end

  // the gate also opens in reset and for every register write, which is when a start clears the counts,
  // because a stopped clock would keep the old counts
  clock_gate u_count_gate (
    .clk        (clk),
    .enable     (sum_valid || config_strobe || rst),
    .test_enable(scan_en),
    .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst || clear_counts) begin
        count[lane] <= '0;
      end else if (sum_valid) begin
        count[lane] <= raised[lane][24] ? '1 : raised[lane][23:0];
      end
    end
    count_pattern <= sum_pattern;
  end

  assign disagree_count = count;

  // threshold, once per lane until the next clear
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      above[lane] = count[lane] > threshold;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear_counts) begin
      reported <= '0;
      threshold_hit <= '0;
    end else begin
      reported <= reported | above;
      threshold_hit <= above & ~reported;
    end
  end

  always_ff @(posedge clk) begin
    threshold_pattern <= count_pattern;
  end

endmodule
