`timescale 1ns / 1ps

module reset_x_tb;

  localparam real PERIOD = 0.943;
  localparam int  RUN_CYCLES = 32;
  localparam logic [9:0] STATUS = 10'h301;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         noc_rx_valid = 1'b0;
  logic [25:0]  noc_rx_hdr = '0;
  logic [255:0] noc_rx_data = '0;
  wire          noc_rx_stop;
  wire          noc_tx_valid;
  wire  [25:0]  noc_tx_hdr;
  wire  [255:0] noc_tx_data;
  wire          fault_valid;
  wire  [1:0]   fault_kind;
  wire  [5:0]   fault_core;
  wire  [7:0]   fault_pattern;
  wire  [15:0]  scan_out;
  wire          mbist_done;
  wire          mbist_fail;

  bitonto_itc dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .noc_rx_valid (noc_rx_valid),
    .noc_rx_hdr   (noc_rx_hdr),
    .noc_rx_data  (noc_rx_data),
    .noc_rx_stop  (noc_rx_stop),
    .noc_tx_valid (noc_tx_valid),
    .noc_tx_hdr   (noc_tx_hdr),
    .noc_tx_data  (noc_tx_data),
    .noc_tx_stop  (1'b0),
    .fault_valid  (fault_valid),
    .fault_kind   (fault_kind),
    .fault_core   (fault_core),
    .fault_pattern(fault_pattern),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out),
    .mbist_start  (1'b0),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  always #(PERIOD / 2) clk = !clk;

  int errors = 0;
  int replies = 0;
  bit read_sent = 1'b0;

  task automatic report(string message);
    if (errors < 10) begin
      $display("%t: %s", $realtime, message);
    end
    errors++;
  endtask

  // $isunknown is only given variables. Given a concatenation, Icarus 13 also
  // reads the stale bits above its width in the last 32-bit word and can report
  // an unknown that is not there.
  task automatic expect_known(string phase);
    logic [4:0]   control;
    logic [281:0] flit;
    logic [15:0]  fault;
    control = {noc_rx_stop, noc_tx_valid, fault_valid, mbist_done, mbist_fail};
    if ($isunknown(control)) begin
      report($sformatf("%s: control outputs are %b (noc_rx_stop, noc_tx_valid, fault_valid, mbist_done, mbist_fail)",
                       phase, control));
    end
    if (noc_tx_valid === 1'b1) begin
      replies++;
      flit = {noc_tx_hdr, noc_tx_data};
      if ($isunknown(flit)) begin
        report($sformatf("%s: an egress flit has unknown bits, header %h", phase, noc_tx_hdr));
      end
    end
    fault = {fault_kind, fault_core, fault_pattern};
    if (fault_valid === 1'b1 && $isunknown(fault)) begin
      report($sformatf("%s: a fault report has unknown fields", phase));
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 10);

    // two cycles from the unknown power-up state
    repeat (2) @(posedge clk);
    #(PERIOD / 4) rst_n = 1'b0;

    // every other register resets at the first edge
    @(posedge clk);
    repeat (4) begin
      @(negedge clk);
      expect_known("in reset");
      if (noc_rx_stop !== 1'b1 || noc_tx_valid !== 1'b0 || fault_valid !== 1'b0
          || mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
        report("in reset: noc_rx_stop is not 1 or a valid, mbist_done or mbist_fail is not 0");
      end
    end

    // release, then read STATUS as soon as the ingress opens
    #(PERIOD / 4) rst_n = 1'b1;
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge clk);
      expect_known($sformatf("cycle %0d after release", cycle));
      noc_rx_valid = 1'b0;
      noc_rx_hdr = '0;
      if (noc_rx_stop === 1'b0 && !read_sent) begin
        noc_rx_valid = 1'b1;
        noc_rx_hdr = {3'd2, 6'd5, 4'd0, 2'd0, STATUS, 1'b0};
        read_sent = 1'b1;
      end
    end

    if (replies == 0) begin
      report("no status reply came back, so the egress data was not seen");
    end
    if (errors != 0) begin
      $display("FAIL: reset X: %0d unknown or wrong outputs after reset", errors);
    end else begin
      $display("PASS: reset X: control outputs known in reset and for %0d cycles after it, status reply known", RUN_CYCLES);
    end
    $finish;
  end

endmodule
