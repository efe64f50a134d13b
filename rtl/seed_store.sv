module seed_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [8:0]   seed_base,
  input  logic         cfg_write,
  input  logic [9:0]   cfg_addr,
  input  logic [127:0] cfg_data,
  input  logic         store_write_enable,
  input  logic         seed_take,
  output logic         seed_ready,
  output logic [127:0] seed,
  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_clear,
  output logic [1:0]   bist_fail
);

  logic         write;
  logic [8:0]   read_address;
  logic         read_request;
  logic         read_return;
  logic         return_bank;
  logic [127:0] bank_rdata [2];

  assign write = cfg_write && !cfg_addr[9] && store_write_enable;

  // prefetch of the next seed
  always_ff @(posedge clk) begin
    if (start) begin
      read_address <= seed_base;
    end else if (seed_take) begin
      read_address <= read_address + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_request <= 1'b0;
    end else begin
      read_request <= start || seed_take;
    end
  end

  // a read still in flight from an aborted test must not fill the buffer of the next one
  always_ff @(posedge clk) begin
    if (rst) begin
      read_return <= 1'b0;
    end else begin
      read_return <= read_request && !start;
    end
    return_bank <= read_address[0];
  end

  always_ff @(posedge clk) begin
    if (rst || start || seed_take) begin
      seed_ready <= 1'b0;
    end else if (read_return) begin
      seed_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_return) begin
      seed <= bank_rdata[return_bank];
    end
  end

  // even and odd banks
  for (genvar b = 0; b < 2; b++) begin : bank
    logic       ce;
    logic [7:0] addr;

    // a configuration write wins over a prefetch, which can only be left over from an abort
    assign ce = write ? cfg_addr[0] == b[0] : read_request && read_address[0] == b[0];
    assign addr = write ? cfg_addr[8:1] : read_address[8:1];

    sram_256x128 u_sram (
      .clk        (clk),
      .ce         (ce),
      .we         (write),
      .addr       (addr),
      .wdata      (cfg_data),
      .rdata      (bank_rdata[b]),
      .bist_active(bist_active),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_check (bist_check),
      .bist_clear (bist_clear),
      .bist_fail  (bist_fail[b])
    );
  end

endmodule
