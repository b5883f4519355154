// Level synchronizer
module txg_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_stage;

  // No reset: the source is reset in its own domain, and the output follows it within two edges.
  always_ff @(posedge clk) begin
    first_stage <= d;
    q           <= first_stage;
  end

endmodule
