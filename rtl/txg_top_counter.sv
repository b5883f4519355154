// Saturating event counter
module txg_top_counter #(
  parameter int AMOUNT_BITS = 1
) (
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   clear,
  input  logic [AMOUNT_BITS-1:0] amount,
  output logic [15:0]            count
);

  logic [16:0] sum;

  assign sum = {1'b0, count} + 17'(amount);

  // a clear wins over an event in the same cycle
  always_ff @(posedge core_clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else if (sum[16]) begin
      count <= 16'hFFFF;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
