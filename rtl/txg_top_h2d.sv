// H2D input register and tag decode
module txg_top_h2d
  import txg_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,

  // link
  input  logic                 h2d_valid,
  input  logic [TAG_BITS-1:0]  h2d_tag,
  input  logic                 h2d_retry,
  input  logic [LINE_BITS-1:0] h2d_data,

  // engine number
  input  logic [1:0]           cfg_engine,

  // data responses, one valid per slice
  output logic [SLICES-1:0]    slice_valid,
  output logic [SLOT_BITS-1:0] slot,
  output logic [LINE_BITS-1:0] data,

  // retries
  output logic                 rty_valid,
  output logic [9:0]           rty_tag,

  // response for another engine
  output logic                 drop_engine
);

  logic              engine_match;
  logic              response_valid;
  logic [SLICES-1:0] slice_select;
  logic [9:0]        tag;

  // compare engine number and decode slice
  assign engine_match   = h2d_tag[11:10] == cfg_engine;
  assign response_valid = h2d_valid && engine_match;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_select[s] = h2d_tag[9:8] == 2'(s);
    end
  end

  // response valids
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slice_valid <= '0;
      rty_valid   <= 1'b0;
      drop_engine <= 1'b0;
    end else begin
      slice_valid <= {SLICES{response_valid && !h2d_retry}} & slice_select;
      rty_valid   <= response_valid && h2d_retry;
      drop_engine <= h2d_valid && !engine_match;
    end
  end

  // tag and line
  always_ff @(posedge core_clk) begin
    if (h2d_valid) begin
      tag  <= h2d_tag[9:0];
      data <= h2d_data;
    end
  end

  assign slot    = tag[SLOT_BITS-1:0];
  assign rty_tag = tag;

endmodule
