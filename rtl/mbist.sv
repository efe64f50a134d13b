module mbist #(
  parameter int LANES = 7
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             mbist_start,
  output logic             mbist_done,
  output logic             mbist_fail,
  output logic             run_start,
  output logic             busy,
  output logic             stop_request,
  output logic             bist_active,
  output logic             lane_ce,
  output logic             store_ce,
  output logic             bist_we,
  output logic [7:0]       bist_addr,
  output logic             bist_data,
  output logic             lane_check,
  output logic             store_check,
  output logic             bist_clear,
  input  logic [LANES+2:0] bist_fail,
  output logic [LANES+2:0] result
);

  // the router can still present a flit in the cycle in which it first sees noc_rx_stop and in the two
  // after it, and the lane-buffer access and vote read of the last one end six edges after stop_request
  // rises, so the march starts one edge later
  localparam logic [2:0] DRAIN_CYCLES = 3'd6;

  // the request register in each wrapper delays the last read by one edge, so its compare lands in the
  // sticky fail bits two edges after the march ends
  localparam logic [2:0] TAIL_CYCLES = 3'd2;

  logic       start_pin;
  logic       start_previous;
  logic       marching;
  logic [2:0] wait_count;
  logic [2:0] element;
  logic [7:0] count;
  logic       phase;
  logic       has_read;
  logic       has_write;
  logic       is_read;
  logic       down;
  logic       waiting;
  logic       address_done;
  logic       march_end;
  logic       finish;

  // start pin
  always_ff @(posedge clk) begin
    if (rst) begin
      start_pin <= 1'b1;
      start_previous <= 1'b1;
    end else begin
      start_pin <= mbist_start;
      start_previous <= start_pin;
    end
  end

  assign run_start = start_pin && !start_previous && !stop_request;
  assign busy = stop_request || run_start;
  assign waiting = wait_count != 3'd0;
  assign finish = bist_active && !marching && !waiting;

  // drain, march, tail
  always_ff @(posedge clk) begin
    if (rst) begin
      stop_request <= 1'b0;
      bist_active <= 1'b0;
      marching <= 1'b0;
    end else if (run_start) begin
      stop_request <= 1'b1;
    end else if (stop_request && !bist_active && !waiting) begin
      bist_active <= 1'b1;
      marching <= 1'b1;
    end else if (march_end) begin
      marching <= 1'b0;
    end else if (finish) begin
      stop_request <= 1'b0;
      bist_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (run_start) begin
      wait_count <= DRAIN_CYCLES;
    end else if (marching) begin
      wait_count <= TAIL_CYCLES;
    end else if (waiting) begin
      wait_count <= wait_count - 3'd1;
    end
  end

  assign bist_clear = stop_request && !bist_active;

  // march c- sequence
  assign has_read = element != 3'd0;
  assign has_write = element != 3'd5;
  assign is_read = marching && has_read && !phase;
  assign down = element == 3'd3 || element == 3'd4;
  assign address_done = !(has_read && has_write && !phase);
  assign march_end = marching && address_done && count == 8'd255 && element == 3'd5;

  always_ff @(posedge clk) begin
    if (!marching) begin
      element <= '0;
      count <= '0;
      phase <= 1'b0;
    end else if (!address_done) begin
      phase <= 1'b1;
    end else begin
      phase <= 1'b0;
      count <= count + 8'd1;
      if (count == 8'd255) begin
        element <= element + 3'd1;
      end
    end
  end

  // descending elements walk the counter backwards and the 64-word lane buffers take the low quarter,
  // and their check strobe is gated with their own enable because the wrapper compares on the strobe alone
  assign bist_addr = count ^ {8{down}};
  assign store_ce = marching;
  assign lane_ce = marching && bist_addr[7:6] == 2'd0;
  assign bist_we = !is_read;
  assign lane_check = lane_ce && is_read;
  assign store_check = is_read;
  assign bist_data = element[0] ^ is_read;

  // results
  always_ff @(posedge clk) begin
    if (rst || run_start) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else if (finish) begin
      mbist_done <= 1'b1;
      mbist_fail <= |bist_fail;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result <= '0;
    end else if (finish) begin
      result <= bist_fail;
    end
  end

endmodule
