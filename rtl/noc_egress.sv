module noc_egress (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic         flush,
  output logic         noc_tx_valid,
  output logic [25:0]  noc_tx_hdr,
  output logic [255:0] noc_tx_data,
  input  logic         noc_tx_stop,
  output logic         tx_stopped,
  input  logic         reply_valid,
  input  logic [5:0]   reply_core,
  input  logic [9:0]   reply_index,
  input  logic [23:0]  reply_data,
  output logic         reply_take,
  output logic         reply_left,
  input  logic         issue_allow,
  input  logic         stim_valid,
  input  logic [255:0] stim_data,
  input  logic [9:0]   stim_index,
  input  logic         stim_last,
  input  logic [3:0]   group,
  input  logic [1:0]   tag,
  output logic         stim_take,
  output logic [9:0]   sent_count
);

  localparam logic [2:0] KIND_STATUS = 3'd3;
  localparam logic [2:0] KIND_STIMULUS = 3'd4;

  logic [1:0]   count;
  logic         head;
  logic         tail;
  logic         pop;
  logic         space;
  logic         push;
  logic [25:0]  slot_hdr [2];
  logic [255:0] slot_data [2];
  logic [1:0]   discard;

  // stop is registered at its pin, so two flits can still leave after the router raises it
  always_ff @(posedge clk) begin
    tx_stopped <= noc_tx_stop;
  end

  assign pop = count != 2'd0 && !tx_stopped;
  assign space = count != 2'd2 || pop;

  // a waiting reply goes ahead of stimulus
  assign reply_take = reply_valid && space;
  assign stim_take = stim_valid && issue_allow && space && !reply_valid;
  assign push = reply_take || stim_take;

  // two-entry queue
  assign tail = head ^ count[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 1'b0;
    end else if (pop) begin
      head <= !head;
    end
  end

  always_ff @(posedge clk) begin
    if (reply_take) begin
      slot_hdr[tail] <= {KIND_STATUS, reply_core, 4'd0, 2'd0, reply_index, 1'b0};
      slot_data[tail] <= {232'd0, reply_data};
    end else if (stim_take) begin
      slot_hdr[tail] <= {KIND_STIMULUS, 6'd0, group, tag, stim_index, stim_last};
      slot_data[tail] <= stim_data;
    end
  end

  // a flush marks queued stimulus to be discarded, a stimulus flit pushed in the same cycle included, and a
  // marked flit leaves its slot without being presented, so the cores never see stimulus of an ended test
  // after the next start
  for (genvar slot = 0; slot < 2; slot++) begin : queue
    always_ff @(posedge clk) begin
      if (rst) begin
        discard[slot] <= 1'b0;
      end else if (push && tail == 1'(slot)) begin
        discard[slot] <= flush && stim_take;
      end else if (flush && slot_hdr[slot][25]) begin
        discard[slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      sent_count <= '0;
    end else if (pop && slot_hdr[head][25] && !discard[head] && !flush) begin
      sent_count <= sent_count + 10'd1;
    end
  end

  // kind 3 is the only egress kind with bit 25 clear
  assign reply_left = pop && !slot_hdr[head][25];

  // pin registers
  always_ff @(posedge clk) begin
    if (rst) begin
      noc_tx_valid <= 1'b0;
    end else begin
      noc_tx_valid <= pop && !discard[head] && !(flush && slot_hdr[head][25]);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      noc_tx_hdr <= slot_hdr[head];
      noc_tx_data <= slot_data[head];
    end
  end

endmodule
