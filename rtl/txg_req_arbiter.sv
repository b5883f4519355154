// Round-robin arbiter
module txg_req_arbiter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_negated;
  logic [WIDTH-1:0] request_negated;
  logic             wrap;

  // pick the first request above the last grant, else the first one
  assign masked = request & above;
  assign masked_negated = ~masked + WIDTH'(1);
  assign request_negated = ~request + WIDTH'(1);
  assign wrap = masked == '0;
  assign grant = wrap ? request & request_negated : masked & masked_negated;

  // Move the pointer past the grant. A word XOR its negation is the mask of
  // the bits above its lowest one, so no second carry chain is needed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above <= '1;
    end else if (advance) begin
      above <= wrap ? request ^ request_negated : masked ^ masked_negated;
    end
  end

endmodule
