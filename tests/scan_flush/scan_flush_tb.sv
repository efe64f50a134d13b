`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD = 10.0;

  logic         clk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         noc_rx_stop;
  logic         noc_tx_valid;
  logic [25:0]  noc_tx_hdr;
  logic [255:0] noc_tx_data;
  logic         fault_valid;
  logic [1:0]   fault_kind;
  logic [5:0]   fault_core;
  logic [7:0]   fault_pattern;
  logic         mbist_done;
  logic         mbist_fail;

  bitonto_itc dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .noc_rx_valid (1'b0),
    .noc_rx_hdr   (26'd0),
    .noc_rx_data  (256'd0),
    .noc_rx_stop  (noc_rx_stop),
    .noc_tx_valid (noc_tx_valid),
    .noc_tx_hdr   (noc_tx_hdr),
    .noc_tx_data  (noc_tx_data),
    .noc_tx_stop  (1'b0),
    .fault_valid  (fault_valid),
    .fault_kind   (fault_kind),
    .fault_core   (fault_core),
    .fault_pattern(fault_pattern),
    .scan_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .mbist_start  (1'b0),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  int          length [CHAINS];
  logic        invert [CHAINS];
  logic [31:0] lfsr [CHAINS];
  logic        sent [CHAINS][MAX_LENGTH * 3];
  int          compared [CHAINS];
  int          mismatches [CHAINS];

  // chain table
  initial begin
    string path;
    int    file;
    int    chain;
    int    chain_length;
    int    chain_invert;
    int    longest;
    int    cycles;
    int    failed;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL: scan flush: no +chains= table");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: scan flush: can't open %s", path);
      $finish;
    end
    for (int row = 0; row < CHAINS; row++) begin
      if ($fscanf(file, "%d %d %d\n", chain, chain_length, chain_invert) != 3 || chain != row
          || chain_length < 1 || chain_length > MAX_LENGTH) begin
        $display("FAIL: scan flush: line %0d of %s is not a chain", row + 1, path);
        $finish;
      end
      length[row] = chain_length;
      invert[row] = chain_invert[0];
    end
    $fclose(file);

    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      longest = length[i] > longest ? length[i] : longest;
      lfsr[i] = 32'h1234_5678 ^ (32'h9e37_79b9 * (i + 1));
      compared[i] = 0;
      mismatches[i] = 0;
    end

    // fill every chain, then flush 64 bits through it
    cycles = longest + 64;
    #(PERIOD / 2);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        sent[i][cycle] = lfsr[i][0];
        scan_in[i] = lfsr[i][0];
        lfsr[i] = {1'b0, lfsr[i][31:1]} ^ (lfsr[i][0] ? 32'h8020_0003 : 32'h0);
      end
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= length[i] - 1) begin
          compared[i]++;
          if (scan_out[i] !== (sent[i][cycle - length[i] + 1] ^ invert[i])) begin
            if (mismatches[i] < 4) begin
              $display("chain %0d: shift %0d: scan_out is %b, expected %b", i, cycle, scan_out[i],
                       sent[i][cycle - length[i] + 1] ^ invert[i]);
            end
            mismatches[i]++;
          end
        end
      end
    end

    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %2d: %0d flops, %0d bits compared, %0d mismatches", i, length[i], compared[i], mismatches[i]);
      failed += mismatches[i] != 0;
    end
    if (failed != 0) begin
      $display("FAIL: scan flush: %0d of %0d chains mismatch", failed, CHAINS);
    end else begin
      $display("PASS: scan flush: %0d chains flushed over %0d shift cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
