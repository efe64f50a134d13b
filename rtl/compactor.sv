module compactor (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         voted_valid,
  input  logic [255:0] voted_slice,
  input  logic         voted_counted,
  input  logic         voted_pattern_last,
  input  logic [7:0]   voted_pattern,
  input  logic         start,
  input  logic         flush,
  input  logic [7:0]   signature_base,
  input  logic         cfg_write,
  input  logic [9:0]   cfg_addr,
  input  logic [63:0]  cfg_data,
  input  logic         store_write_enable,
  output logic         mismatch,
  output logic [7:0]   mismatch_pattern,
  output logic         idle,
  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_clear,
  output logic         bist_fail
);

  logic        fold_clk;
  logic        misr_clk;
  logic        expected_clk;

  logic [63:0] folded;
  logic        fold_counted;
  logic        fold_last;
  logic [7:0]  fold_pattern;
  logic [63:0] misr;
  logic [63:0] misr_shifted;
  logic        pattern_first;
  logic        compare_pending;
  logic [3:0]  in_flight;

  logic        signature_write;
  logic        prefetch;
  logic [7:0]  prefetch_addr;
  logic        store_ce;
  logic [7:0]  store_addr;
  logic [63:0] store_rdata;
  logic        expected_load;
  logic [63:0] expected;

  // fold
  clock_gate u_fold_gate (
    .clk        (clk),
    .enable     (voted_counted),
    .test_enable(scan_en),
    .gated_clk  (fold_clk)
  );

  always_ff @(posedge fold_clk) begin
    folded <= voted_slice[63:0] ^ voted_slice[127:64] ^ voted_slice[191:128] ^ voted_slice[255:192];
    fold_last <= voted_pattern_last;
    fold_pattern <= voted_pattern;
  end

  // misr, restarted by the first slice of each pattern
  assign misr_shifted = {misr[62:0], 1'b0} ^ ({64{misr[63]}} & 64'h1B);

  clock_gate u_misr_gate (
    .clk        (clk),
    .enable     (fold_counted),
    .test_enable(scan_en),
    .gated_clk  (misr_clk)
  );

  always_ff @(posedge misr_clk) begin
    misr <= (pattern_first ? 64'd0 : misr_shifted) ^ folded;
    if (fold_last) begin
      mismatch_pattern <= fold_pattern;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      fold_counted <= 1'b0;
      pattern_first <= 1'b1;
      compare_pending <= 1'b0;
      mismatch <= 1'b0;
    end else begin
      fold_counted <= voted_counted;
      if (fold_counted) begin
        pattern_first <= fold_last;
      end
      compare_pending <= fold_counted && fold_last;
      mismatch <= compare_pending && misr != expected;
    end
  end

  // the chain spans the voter's count and threshold stages, so a threshold hit is seen before idle rises
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      in_flight <= '0;
    end else begin
      in_flight <= {in_flight[2:0], voted_valid};
    end
  end

  assign idle = !voted_valid && in_flight == '0;

  // expected signatures
  assign signature_write = cfg_write && cfg_addr[9:8] == 2'b10 && store_write_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch <= 1'b0;
      expected_load <= 1'b0;
    end else begin
      prefetch <= start || compare_pending;
      expected_load <= prefetch;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      prefetch_addr <= signature_base;
    end else if (prefetch) begin
      prefetch_addr <= prefetch_addr + 8'd1;
    end
  end

  // a write after an abort can meet a prefetch, and the write wins because the next start prefetches again
  assign store_ce = signature_write || prefetch;
  assign store_addr = signature_write ? cfg_addr[7:0] : prefetch_addr;

  sram_256x64 u_sram (
    .clk        (clk),
    .ce         (store_ce),
    .we         (signature_write),
    .addr       (store_addr),
    .wdata      (cfg_data),
    .rdata      (store_rdata),
    .bist_active(bist_active),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail)
  );

  clock_gate u_expected_gate (
    .clk        (clk),
    .enable     (expected_load),
    .test_enable(scan_en),
    .gated_clk  (expected_clk)
  );

  always_ff @(posedge expected_clk) begin
    expected <= store_rdata;
  end

endmodule
