module decompressor (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic         running,
  input  logic [9:0]   length,
  input  logic [7:0]   patterns,
  input  logic [127:0] seed,
  input  logic         seed_ready,
  output logic         seed_take,
  input  logic         stim_take,
  output logic         stim_valid,
  output logic [255:0] stim_data,
  output logic [9:0]   stim_index,
  output logic         stim_last
);

  function automatic logic [127:0] lfsr_step(input logic [127:0] state);
    return {state[126:0], state[127] ^ state[125] ^ state[100] ^ state[98]};
  endfunction

  function automatic logic [255:0] phase_shift(input logic [127:0] state);
    logic [255:0] slice;
    for (int j = 0; j < 256; j++) begin
      slice[j] = state[j % 128] ^ state[(5 * j + 17 + 64 * (j / 128)) % 128] ^ state[(13 * j + 70) % 128];
    end
    return slice;
  endfunction

  logic         active;
  logic [9:0]   position;
  logic [7:0]   window;
  logic         unload;
  logic [127:0] lfsr;
  logic [127:0] source;
  logic         window_start;
  logic         last_position;
  logic         seed_needed;
  logic         load;
  logic         bank_clk;

  assign window_start = position == 10'd0;
  assign last_position = position == length - 10'd1;
  assign seed_needed = window_start && !unload;
  assign load = active && (!stim_valid || stim_take) && (!seed_needed || seed_ready);
  assign seed_take = load && seed_needed;

  // window positions of the next slice to load
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (!running || (load && last_position && unload)) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      position <= '0;
      window <= '0;
      unload <= 1'b0;
    end else if (load) begin
      if (last_position) begin
        position <= '0;
        window <= window + 8'd1;
        unload <= window == patterns;
      end else begin
        position <= position + 10'd1;
      end
    end
  end

  // stimulus register control
  always_ff @(posedge clk) begin
    if (rst || start) begin
      stim_valid <= 1'b0;
    end else if (load) begin
      stim_valid <= 1'b1;
    end else if (stim_take) begin
      stim_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      stim_index <= '1;
    end else if (load) begin
      stim_index <= stim_index + 10'd1;
    end
  end

  // lfsr and stimulus bank
  clock_gate u_bank_gate (
    .clk        (clk),
    .enable     (active),
    .test_enable(scan_en),
    .gated_clk  (bank_clk)
  );

  // the unload window reloads with zero, which the lfsr and phase shifter keep at zero
  assign source = window_start ? (unload ? '0 : seed) : lfsr;

  always_ff @(posedge bank_clk) begin
    if (load) begin
      lfsr <= lfsr_step(source);
      stim_data <= phase_shift(source);
      stim_last <= last_position && !unload;
    end
  end

endmodule
