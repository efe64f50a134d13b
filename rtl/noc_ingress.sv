module noc_ingress #(
  parameter int LANES = 7
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               noc_rx_valid,
  input  logic [25:0]        noc_rx_hdr,
  input  logic [255:0]       noc_rx_data,
  output logic               noc_rx_stop,
  input  logic               stop_request,
  input  logic               running,
  input  logic               flush,
  input  logic [1:0]         test_tag,
  input  logic [LANES*6-1:0] lane_core,
  output logic               resp_valid,
  output logic [LANES-1:0]   resp_lane,
  output logic [9:0]         resp_index,
  output logic [255:0]       rx_data,
  output logic               stale_drop,
  output logic               outside_drop,
  output logic               bad_kind,
  output logic               cfg_write,
  output logic               cfg_read,
  output logic [9:0]         cfg_addr,
  output logic [127:0]       cfg_data,
  output logic [5:0]         cfg_core
);

  localparam logic [2:0] KIND_WRITE = 3'd1;
  localparam logic [2:0] KIND_READ = 3'd2;
  localparam logic [2:0] KIND_RESPONSE = 3'd5;

  logic             rx_valid;
  logic [2:0]       rx_kind;
  logic [5:0]       rx_core;
  logic [1:0]       rx_tag;
  logic [9:0]       rx_index;
  logic             is_write;
  logic             is_read;
  logic             is_response;
  logic             tag_match;
  logic [LANES-1:0] core_match;

  // pin registers
  always_ff @(posedge clk) begin
    noc_rx_stop <= rst | stop_request;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= noc_rx_valid;
    end
  end

  // group and last are not used on ingress
  always_ff @(posedge clk) begin
    rx_kind <= noc_rx_hdr[25:23];
    rx_core <= noc_rx_hdr[22:17];
    rx_tag <= noc_rx_hdr[12:11];
    rx_index <= noc_rx_hdr[10:1];
    rx_data <= noc_rx_data;
  end

  assign resp_index = rx_index;

  // kind decode
  assign is_write = rx_valid && rx_kind == KIND_WRITE;
  assign is_read = rx_valid && rx_kind == KIND_READ;
  assign is_response = rx_valid && rx_kind == KIND_RESPONSE;
  assign tag_match = running && rx_tag == test_tag;

  // lane lookup, lowest lane first
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      core_match[lane] = lane_core[lane*6 +: 6] == rx_core;
    end
  end

  assign resp_lane = core_match & -core_match;
  assign resp_valid = is_response && tag_match && core_match != '0;

  // drop counts and config pipe, with a response in decode at the end of a test counted as stale
  always_ff @(posedge clk) begin
    if (rst) begin
      stale_drop <= 1'b0;
      outside_drop <= 1'b0;
      bad_kind <= 1'b0;
      cfg_write <= 1'b0;
      cfg_read <= 1'b0;
    end else begin
      stale_drop <= is_response && (!tag_match || flush);
      outside_drop <= is_response && tag_match && !flush && core_match == '0;
      bad_kind <= rx_valid && !is_write && !is_read && !is_response;
      cfg_write <= is_write;
      cfg_read <= is_read;
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr <= rx_index;
    cfg_data <= rx_data[127:0];
    cfg_core <= rx_core;
  end

endmodule
